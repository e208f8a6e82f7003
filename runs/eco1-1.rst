ECO eco1-1: the saturation count on the routed release 1.0
===========================================================

Release 1.1 adds SAT_COUNT to the routed 1.0 block without placing or
routing it again. ``make eco1`` starts from the 1.0 database that the clean
build rebuilds (``build/pnr/results/asap7/itic/base/6_final.odb``), writes
each step as a database of the ``eco1`` variant, and exports
``build/eco/pnr/final.def`` and ``final.gds`` beside the 1.0 exports, which
stay as they are.

How the patch is found
----------------------

The patched copy (``make eco-src``) is synthesized with the script and
settings of 1.0. Its netlist has 46,936 cells against 45,475, because
synthesis maps much of the design anew around any change, so a structural
comparison marks 7,631 register pins as changed. The equivalence checker
therefore compares the two synthesized netlists register by register, with
the new registers added to a copy of the old one, holds each pin that it
finds different and runs again. The second round proves every other pin
equal, which leaves the 32 new registers and the data pins of
``u_ahb.HRDATA[15:0]``.

``scripts/eco_cones.py`` then copies the cones of those 48 registers from
the new netlist. It gives every register output, input port and SRAM output
the same random values in the new netlist and in the routed 1.0 netlist,
simulates 4,096 states, and stops a cone at each net whose values equal
those of a net of the routed netlist, unless the net reads a new register.
Gates of the old cones that are left without a load are removed on the
database. The routed result is proved equal to the new netlist in sign-off,
so a wrong match cannot pass unseen.

===============================================  ======
patch                                            count
===============================================  ======
new flops                                        32
new gates, counter and snapshot word             78
new gates, read data HRDATA[15:0]                361
nets of 1.0 that the new cones read              411
cells of 1.0 removed by the sweep                230
cells added by repair                            5
cells of the ECO resized by repair               57
cells of 1.0 resized or moved                    0
cells added in all (flow count)                  475
nets routed again (flow count)                   998
===============================================  ======

Steps
-----

=====  ====================  ==============================================================
step   database              work
=====  ====================  ==============================================================
a      ``eco1_1_clean``      read the routed 1.0 block, take the fill out, note every cell
                             and net
b      ``eco1_2_patch``      apply the patch and the sweep, put each new cell at the centroid
                             of its nets
c      ``eco1_3_scan``       swap the new flops to SDFH, take the scan_en leaf of the nearest
                             flop, insert each flop in the chain ahead of the nearest flop of
                             its clock
d      ``eco1_4_clock``      move each new flop's clock from the root to the nearest leaf net
                             of the clk_rd tree or of the snapshot gate's tree
e      ``eco1_5_place``      legalize the new cells with every cell of 1.0 locked
f      ``eco1_6_repair``     repair setup and hold on the ECO's own cells only
g      ``eco1_7_route``      drop and route the changed nets, incrementally, then in detail
h      ``6_1_fill``          fill, connect the supplies, hand over to the flow's finish
=====  ====================  ==============================================================

The flops keep the names that synthesis gave them (``u_out.sat_count[*]``,
``u_ctrl.snap_sat_count[*]``), so that the register checks pair them with
the RTL, and every other new cell is named ``eco1_*``. 28 flops went into
chain 1 and 4 into chain 2. Repair worked on the ECO's cells alone, so no
cell of 1.0 was resized or moved.

Every cell that repair touched is one of the ECO's own. It added five
cells and resized 57 ECO cells (copied from ``eco1_repair.txt`` of the eco1
results):

::

  added    eco1_rebuffer6102  BUFx3_ASAP7_75t_R
  added    eco1_rebuffer6103  BUFx3_ASAP7_75t_R
  added    eco1_rebuffer6104  BUFx3_ASAP7_75t_R
  added    eco1_rebuffer6105  BUFx3_ASAP7_75t_R
  added    eco1_remap6106  OR5x1_ASAP7_75t_SL
  resized  eco1_21  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_35  OR3x1_ASAP7_75t_R -> OR3x2_ASAP7_75t_R
  resized  eco1_41  OR3x1_ASAP7_75t_R -> OR3x2_ASAP7_75t_R
  resized  eco1_27  OA331x1_ASAP7_75t_R -> OA331x1_ASAP7_75t_L
  resized  eco1_26  OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
  resized  eco1_53  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_61  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_L
  resized  eco1_69  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_19  NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
  resized  eco1_80  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_84  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_86  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_89  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_90  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_94  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_99  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_100  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_101  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_104  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_106  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_107  NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
  resized  eco1_113  NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R
  resized  eco1_115  OR3x1_ASAP7_75t_R -> OR3x2_ASAP7_75t_R
  resized  eco1_118  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_120  INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
  resized  eco1_204  OA331x1_ASAP7_75t_R -> OA331x1_ASAP7_75t_L
  resized  eco1_203  OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
  resized  eco1_198  NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
  resized  eco1_340  OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_R
  resized  eco1_379  OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_R
  resized  eco1_383  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
  resized  eco1_385  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
  resized  eco1_388  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
  resized  eco1_387  AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
  resized  eco1_390  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
  resized  eco1_389  AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
  resized  eco1_386  FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
  resized  eco1_381  FAx1_ASAP7_75t_R -> FAx1_ASAP7_75t_SL
  resized  eco1_402  INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
  resized  eco1_401  FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
  resized  eco1_400  NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_SL
  resized  eco1_399  OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
  resized  eco1_398  OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
  resized  eco1_397  OR2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_L
  resized  eco1_408  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
  resized  eco1_406  AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
  resized  eco1_410  AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
  resized  eco1_411  OR3x1_ASAP7_75t_L -> OR3x1_ASAP7_75t_SL
  resized  eco1_416  OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
  resized  eco1_415  INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
  resized  eco1_414  AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
  resized  eco1_413  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
  resized  eco1_417  AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_R
  resized  eco1_428  AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
  resized  eco1_433  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
  resized  eco1_431  AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
  resized  u_out.sat_count\[0\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R

Results
-------

``signoff run signoff/itic_eco1.toml --record`` on this layout gave
**SIGNOFF PASS**: 30 checks passed, antenna, rebuilt and levels had nothing
to judge, and the record check wrote the figures of ``itic_eco1`` into
``runs/signoff.csv`` (``runs/signoff-eco1-1.txt``). The 1.0 column is the
clean build of release 1.0 (``runs/clean-1.rst``); the flow rows are the
flow's own final report on its extracted wires.

==========================================  ==============  ==============
figure                                      1.0             1.1 (eco1-1)
==========================================  ==============  ==============
setup, func, SS (sign-off)                  +24.8 ps        +24.6 ps
hold, func, FF (sign-off)                   +6.8 ps         +6.9 ps
setup, shift, SS (sign-off)                 +5,639.4 ps     +5,639.0 ps
setup, clk_fab, SS (flow)                   +698.9 ps       +327.4 ps
clk_rd to clk_fab max delay, SS (flow)      +439.7 ps       +173.0 ps
clk_rd register skew (sign-off)             14.0 ps         20.1 ps
clk_rd port skew (sign-off)                 8.5 ps          14.6 ps
clock slew (sign-off)                       31.6 ps         39.9 ps
static IR drop, worst rail (est.)           1.163 %         1.163 %
power, workload (est.)                      60.85 mW        60.88 mW
DRC violations / router markers             0 / 0           0 / 0
placed cells                                49,799          50,044
cell area                                   8,583.4 um2     8,616.7 um2
utilization                                 55.98 %         56.11 %
SLVT share of the final DEF                 7.5 %           7.5 %
line and branch coverage                    97.4 / 94.8 %   98.7 / 97.5 %
mutants caught, all / control               100 / 95 %      100 / 95 %
==========================================  ==============  ==============

==================  =======  =====  =================================================
frozen figure       result   goal   check
==================  =======  =====  =================================================
cells_added         475      520    ports, pins, pin order and outline unchanged
cells_removed       230      260    the 230 removed cells are listed under except
cells_resized       0
cells_moved         0        0      placement of every other cell unchanged
nets_rerouted       1,286    1,450  clock tree unchanged but for its 32 new sinks
==================  =======  =====  =================================================

The two counts of nets differ because they count different things. The
flow's 998 are the nets that the routing stage chose to route again: the 478
new nets and the 520 nets of 1.0 that gained or lost a pin or reach a new
cell. Sign-off's 1,286 compare the final DEF with 1.0's and count every net
that is new (478), removed (230) or whose wires differ (578). The 578 are the
520 above and 58 nets whose pins did not change but whose wires the detailed
router moved to make room. The split comes from a comparison of the NETS
sections of the two final DEFs, rebuilt for release 1.2 byte for byte as in
clean-3.

The new read-data cone is deeper than the old one, which costs the clk_fab
paths 372 ps and the crossing into HRDATA 267 ps, both with wide margins left.
The new sinks on the leaf nets of the clock tree raise the register and port
skew by about 6 ps, and the tree was not rebalanced, because its cells and
places are frozen. Routed equivalence (``make eco1-check``) proves the ECO
netlist equal to the new synthesis and to the patched RTL, the floorplan and
scan checks pass on its DEF, and the scan shift passes through all eight
chains (1,604 flops in chain 1, the longest).

What failed on the way
----------------------

A comparison of the cones by structure alone gave a patch of about 27,000
gates, and a second synthesis that followed the operator choices of 1.0 still
left 7,495 changed pins. The equivalence rounds above replaced it.

A first patch reused gates of the 1.0 synthesized netlist by name. The
routed netlist then failed equivalence at HRDATA[15:0], because layout repair
had put inverters around some of those gates. Matching by simulated values
on the routed netlist itself replaced it, and took the new gates from 541 to
439 and the removed ones from 338 to 230.

The first sweep removed nothing, because it counted the supply pins of a
gate as live outputs. It now looks at signal outputs only.

Repair first freed the gates of 1.0 that drive the new cones too. It resized
17 of them, and the legalization then moved two, which the frozen placement
forbids. Repair now touches the ECO's own cells only. It also ran without the
flow's dont_use list at first and chose ``xp`` cells; the list is now set.

The new flops were first made with the bracketed names of the synthesized
netlist, while the database of 1.0 holds its names with escaped brackets.
Sign-off then found 96 nets at the new flops with no or partial parasitics,
because the DEF and the netlist named those flops differently. The patch now
writes the names as the database holds them, and the parasitics check
passes.

The routing step first stopped at ODB-0372, taking pins off and on the
dont_touch nets of the scan_en tree; the flag is lifted around that. The scan
tracer stopped at a hold buffer of 1.0 that an early repair had resized to a
delay cell, and it now passes through delay cells as through buffers.
DRT-1231 was not met.
