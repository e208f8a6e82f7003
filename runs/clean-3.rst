Clean release build of releases 1.0 and 1.1 (run clean-3)
=========================================================

One ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_THREADS=6`` was started at 06:25 from a fresh clone of commit
950554a, whose ``build/`` was a link to a new, empty folder. It ran
synthesis, the layout and hand-off views of 1.0, the scan netlist, the ECO
and hand-off views of 1.1, both sign-off runs with the release bars side by
side, and the own checks of both layouts. It ended at 08:48 after 142
minutes with exit status 0.

This is the same command as clean-2 (``runs/clean-2.rst``), which the
session's end cut off in its last sign-off checks.

Rebuilt files
-------------

=======================================  ====================  ===================================
file                                     sha256 (first 16)     equal to
=======================================  ====================  ===================================
1.0 netlist, ``build/syn/itic.synth.v``  ``98315abd426557a1``  route-12, clean-1 and clean-2
1.0 final DEF, ``build/pnr/final.def``   ``287f13645417f794``  route-12, clean-1 and clean-2
1.1 netlist, ``build/eco/syn/...``       ``312d29f09fe4777a``  eco1-1 and clean-2
1.1 final DEF, ``build/eco/pnr/...``     ``3842374ba9be1adf``  eco1-1 and clean-2
=======================================  ====================  ===================================

The netlist and final DEF of release 1.0 are rebuilt byte for byte.

Sign-off
--------

Both runs gave SIGNOFF PASS with the release bars, and each report.json
says ``"release": true``. The verdict lines of both are in
``runs/signoff-clean-3.txt``.

=====================  ================  =====================================================
configuration          verdict           checks
=====================  ================  =====================================================
``signoff/itic.toml``  SIGNOFF PASS      30 passed; not applicable: frozen, antenna, rebuilt,
                                         levels; faults 10 of 10, record 18 of 18
``itic_eco1.toml``     SIGNOFF PASS      31 passed; not applicable: antenna, rebuilt, levels;
                                         frozen 7 of 7, goals 8 of 8, faults 1 of 1,
                                         record 18 of 18
=====================  ================  =====================================================

Every figure of the two reports equals the figure of the same name in
``runs/signoff.csv`` (16 recorded for each configuration), and the other
figures equal those of route-12 and eco1-1 apart from the RTL simulation
time. A few of them:

==============================  ==============  ==============
figure                          1.0             1.1
==============================  ==============  ==============
setup slack, SS, func           +24.8 ps        +24.6 ps
hold slack, FF, func            +6.8 ps         +6.9 ps
static IR drop                  1.163 %         1.163 %
DRC violations                  0               0
placed cells                    49,799          50,044
power (estimate)                60.85 mW        60.88 mW
line / branch coverage          97.4 / 94.8 %   98.7 / 97.5 %
mutants, all / control          100 / 95 %      100 / 95 %
clk_rd register skew            14.0 ps         20.1 ps
clk_rd port skew                8.5 ps          14.6 ps
cells added / removed / moved                   475 / 230 / 0
nets rerouted                                   1,286
==============================  ==============  ==============

Notes that the runs printed and that stand as they are:

* The mutants check of both releases names survivor 102 (control),
  ``u_up.u_window.fetching`` stuck at 1; ``make sram-reads`` catches it
  (design review, W3).
* The fault copies lack 110 (1.0) and 112 (1.1) built files over 1 MB.
* The rtl check is not a full proof: 1,453 compare points (the FIR
  estimates) rest on 20,000 random cycles, in both releases.

Own checks
----------

Every own check of both layouts passed in the same command
(``own-checks: all passed`` and ``own-checks-eco1: all passed``):

* 1.0: the loop study (every loop figure within its bound), the four-state
  run (651 comparisons, 0 mismatches), the layout check and its failing
  copy (2 checks failed, as planted), the SLVT share (4.2 % of the placed
  DEF), clock skew and insertion, the scan shift and its failing copy (one
  of eight chains fails, as planted), the view checks (16 passed) and their
  failing copies (1 and 2 failed, as planted), the SRAM read check (twelve
  runs passed).
* 1.1: the routed netlist proved equivalent to the new netlist and to the
  patched RTL, the layout check of its DEF, the scan shift through all
  eight chains (11,265 of 11,265 scan flops), the view check against 1.0's
  pins and DEF with the LEF equal to 1.0's, the 230 removed cells listed,
  and the SLVT share (7.5 % of the final DEF; 1.0's final DEF is also
  7.5 %).

Time
----

Synthesis and the layout of 1.0 ended at 06:31, the ECO's final DEF at
06:37 and the hand-off views of both at 06:39, when both sign-off runs
started side by side with the own checks. Release 1.0's sign-off ended at
08:32 (113 minutes) and release 1.1's at 08:48 (130 minutes), the faults
check last in each (2,408 and 2,198 s).
