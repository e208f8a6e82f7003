Banjul-ITIC integration notes
=============================

Banjul-ITIC is a flat ASAP7 hard block of 117.45 by 234.90 um that cancels
inter-track interference between the equalizer and the detector of the read
channel. Its sample path runs on ``clk_rd`` at 1.0 GHz and its AHB-Lite slave
on ``HCLK`` at 250 MHz. Nine ``fakeram_256x64`` SRAMs stand in two columns at
its east edge, and all flip-flops outside the reset synchronizers are on
scan chains. The ports and registers are specified in :doc:`interface` and the
floorplan in :doc:`plan`.

Measured figures come from layout route-12 and from the whole sign-off run of
that layout (``signoff run signoff/itic.toml``, report in
``build/signoff/itic/report.json``), and each table names its run. A few
figures that no report of route-12 gives are still those of route-10, and are
marked so. Figures that rest on the SRAM's typical-only view, for timing or
for power, are estimates and are marked (est.).

Pins and abutment
-----------------

The block is placed with its long edge to the west, where the equalizer and
the detector abut. Every data and AHB-Lite pin is on that edge on M4, and the
clock, reset and scan pins are on the south edge on M5. The order is committed
in ``pins/west.txt`` (north to south) and ``pins/south.txt`` (west to east),
and the pin script checks it against the netlist. Bit 0 of every bus comes
first in its group, so it lies at the north end of the group on the west edge.

=====================  ===============================================  ====  ===============  =================
west group             ports, north to south                            pins  connects to      pin centres, y
                                                                                               (um, route-12)
=====================  ===============================================  ====  ===============  =================
sample in              ``smp_in_valid``, ``smp_in_sync``,               34    equalizer        231.90 to 192.16
                       ``smp_in_data[0:31]``
canceled sample out    ``smp_out_valid``, ``smp_out_data[0:31]``        33    detector         190.96 to 152.36
detector error in      ``err_in_valid``, ``err_in_data[0:31]``          33    detector         151.16 to 112.62
decisions in           ``dec_in_valid``, ``dec_in_data[0:3]``           5     detector         111.42 to 106.62
AHB-Lite inputs        ``HSEL``, ``HTRANS[0:1]``, ``HWRITE``,            52    fabric           105.42 to 43.98
                       ``HSIZE[0:2]``, ``HADDR[0:11]``, ``HREADY``,
                       ``HWDATA[0:31]``
AHB-Lite outputs       ``HREADYOUT``, ``HRESP``, ``HRDATA[0:31]``        34    fabric           42.78 to 2.99
=====================  ===============================================  ====  ===============  =================

West pins are 1.200 or 1.248 um apart. The south edge carries, from west to
east, ``HCLK``, ``HRESETn``, ``test_mode``, ``scan_en``, ``scan_in[0:7]``,
``clk_rd``, ``rst_rd_n`` and ``scan_out[0:7]``, 22 pins from x = 2.99 um to
x = 100.52 um at 4.608 or 4.656 um. ``clk_rd`` sits at x = 58.72 um, the
middle of the edge. Positions are the pin centres in the final DEF of
route-12 (``build/pnr/final.def``), in which every signal pin is 0.024 by
0.084 um.

Signals inside the block use M1 to M7. M8 and M9 carry only its power grid,
in straps 1.6 um wide at a 21.6 um pitch, and ``VDD`` and ``VSS`` each have
six pin shapes on M9 that run the full height of the block. Route the top
over the block only around those straps.

Port timing
-----------

Port budgets are minimum and maximum delays in ns against the clock of the
port. They are measured from the mean clock arrival at the block's own port
registers, not from its clock pin. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. The budgets of the data and
AHB-Lite ports are locked in ``signoff/itic.limits.toml``, and those of the
scan ports are added in ``signoff/itic.toml``.

=====  =================================  =======  ===========  ============  ======================
mode   ports                              clock    input        output        from
=====  =================================  =======  ===========  ============  ======================
func   ``smp_in_*``                       clk_rd   0.0 / 0.4                  limits
func   ``smp_out_*``                      clk_rd                0.0 / 0.4     limits
func   ``err_in_*``, ``dec_in_*``         clk_rd   0.0 / 0.5                  limits
func   AHB-Lite inputs                    clk_fab  0.0 / 2.0                  limits
func   AHB-Lite outputs                   clk_fab               0.0 / 2.0     limits
func   ``scan_in[0:6]``,                  clk_rd   0.0 / 0.5    0.0 / 0.5     ``signoff/itic.toml``
       ``scan_out[0:6]``
func   ``scan_in[7]``, ``scan_out[7]``    clk_fab  0.0 / 0.5    0.0 / 0.5     ``signoff/itic.toml``
shift  ``scan_in[0:6]``,                  clk_rd   0.0 / 4.0    0.0 / 4.0     ``signoff/itic.toml``
       ``scan_out[0:6]``
shift  ``scan_in[7]``, ``scan_out[7]``    clk_fab  0.0 / 4.0    0.0 / 4.0     ``signoff/itic.toml``
=====  =================================  =======  ===========  ============  ======================

Clocks, resets, ``test_mode`` and ``scan_en`` have no delay budget. In the
functional mode ``scan_en`` and ``test_mode`` are held at 0. ``rst_rd_n`` and
``HRESETn`` are bounded to 1.0 ns into their synchronizers, and the path from
``HRESETn`` to ``HREADYOUT`` to 4.0 ns with the 2.0 ns output budget included.
The shift mode is described under `Scan test`_.

The clock arrival that the budgets count from is given below. It is the
block's insertion delay from its clock pin to the mean of its port registers.

=====================================  ========  ========  ========  ========
figure (report.json name)              SS        TT        FF        run
=====================================  ========  ========  ========  ========
clk_rd mean arrival                    278.4 ps  204.4 ps  162.8 ps  route-12
(``clock_arrival_clk_rd_func_*_ns``)
clk_fab mean arrival                   145.7 ps  107.6 ps  86.1 ps   route-12
(``clock_arrival_clk_fab_func_*_ns``)
clk_rd port register skew              8.4 ps    8.5 ps    7.7 ps    route-12
clk_fab port register skew             0.8 ps    1.0 ps    1.1 ps    route-12
=====================================  ========  ========  ========  ========

Hold at the ports
~~~~~~~~~~~~~~~~~

Every input budget has a minimum of 0.0 ns (the lower ``input_ns`` of each
``[[timing.port]]`` in the limits). Data at an input pin therefore may change
no sooner than the mean clock arrival at the port registers, which comes
162.8 ps (FF) to 278.4 ps (SS) after the edge at ``clk_rd`` and 86.1 ps to
145.7 ps after the edge at ``HCLK``. You meet this in one of two ways. You
either give the block's ``clk_rd`` and ``HCLK`` pins these insertion delays in
the top's clock tree, so that the launching registers of the equalizer, the
detector and the AHB-Lite master are balanced with the block's port
registers, or you add delay on each input until its earliest change follows
the clock edge at the block's pin by at least the insertion delay of that
corner.

Within that budget the block holds the margins below, with the 8 ps hold
uncertainty and the skew of its own port registers included. Outputs are
budgeted with a 0.0 ns minimum too, and each changes no sooner than its
output hold slack after the mean arrival. A receiving register in the top
needs hold delay only if its clock edge, plus its hold time, comes later than
the block's port registers by more than that slack and its wire delay.

=========================  =====================  ====================  ========
ports                      worst setup slack, SS  worst hold slack, FF  run
=========================  =====================  ====================  ========
``smp_in_*``               +135.0 ps              +20.5 ps              route-12
``err_in_*``               +132.4 ps              +17.4 ps              route-12
``dec_in_*``               +236.9 ps              +15.2 ps              route-12
AHB-Lite inputs            +727.5 ps              +11.8 ps              route-12
``smp_out_*``              +278.3 ps              +65.4 ps              route-12
AHB-Lite outputs           +1,442.9 ps            +87.0 ps              route-12
``scan_in*``, func         +264.4 ps              +6.8 ps               route-12
``scan_out*``, func        +209.1 ps              +62.6 ps              route-12
``HRESETn`` to             +1,762.1 ps                                  route-12
``HREADYOUT``
=========================  =====================  ====================  ========

These slacks are taken from the sign-off timing reports of the run
(``build/signoff/itic/timing/``), per port group. Each is the worst of the
paths that start or end at a port of the group.

Clocks and resets
-----------------

=======  =======  ============  =============  ===========  ===========
clock    port     period,       period,        setup        hold
                  func          shift          uncertainty  uncertainty
=======  =======  ============  =============  ===========  ===========
clk_rd   clk_rd   1.0 ns        10.0 ns        30 ps        8 ps
clk_fab  HCLK     4.0 ns        10.0 ns        100 ps       8 ps
=======  =======  ============  =============  ===========  ===========

The two clocks are asynchronous. On route-12 the register skew is 14.0 ps and
the clock slew at most 31.6 ps at TT. ``make clocks`` reports the latency and
skew of the final design again.

Each domain has its own reset synchronizer. Assertion is asynchronous, and
release follows two edges of the domain's own clock. The flip-flops behind it
reset synchronously, so the domain's clock must run while its reset is low.
``test_mode`` bypasses both synchronizers in scan test.

Bring the block up as follows, which is the sequence that the testbench uses
in each run:

#. Start ``clk_rd`` and ``HCLK`` with ``rst_rd_n`` and ``HRESETn`` low.
#. Hold both resets low together for at least four ``HCLK`` cycles.
#. Release ``HRESETn`` from a flip-flop on ``HCLK``. The AHB-Lite slave reads
   ``HRESETn`` directly to hold ``HREADYOUT`` high, so a release off the
   ``HCLK`` edge would reach the bus unsynchronized.
#. Release ``rst_rd_n``. Its synchronizer times the release.
#. Read STATUS until ACTIVE is 0 before the first configuration write.

A transfer whose address phase falls in the first ``HCLK`` cycle after
``HRESETn`` rises is taken and held with wait states until the synchronized
reset releases, so a write there has two wait states and a write one cycle
later the usual one. The synchronized ACTIVE resets to 1, and configuration
writes and RUN = 1 are refused with ERROR for about three ``HCLK`` cycles,
until the real value has crossed. RD_RESET reads 0 after power-up
(:doc:`interface`, Resets).

Either reset can also be asserted alone. :doc:`interface`, Resets, tables
all cases, and the two that matter for integration are these.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - reset
     - effect
     - first access after it
   * - ``rst_rd_n`` alone
     - The frame in progress ends. Taps, loops, the role index and the sets'
       complete flags clear, the configuration copy is dropped and ACTIVE
       falls. Stream inputs are ignored and ``smp_out_valid`` is 0 from the
       assertion until two ``clk_rd`` edges after release. The fabric keeps
       its registers, sets RD_RESET and ends an open snapshot request with
       SNAP_INVALID. A completed snapshot stays readable and EVENTS goes on
       counting, and a frame cut short has its start counted and no end.
     - If ``rst_rd_n`` is low in cycles c to c+n-1, inputs of cycle c+n+2
       are the first taken (:doc:`spec`, Read-domain reset timing). With
       RUN still 1 the read domain copies the configuration in the first
       cycle out of reset, but each side stays disabled (UP_STALE or
       LO_STALE) until its set has been captured again. Write 1 to RD_RESET
       to clear it, and request a new snapshot if the open one ended invalid.
   * - ``HRESETn`` alone
     - The registers return to their reset values, EVENTS clears and RUN is
       0. The read domain finishes its current frame on the copy it holds and
       then stops. EVENTS counts the frame's end only if the read domain makes
       it after it has seen the fabric reset end.
       While ``HRESETn`` is low, ``HREADYOUT`` is 1 and a transfer in
       progress is abandoned with nothing written.
     - As at power-up. Read STATUS until ACTIVE is 0, write the
       configuration again, then CTRL with RUN = 1.

Note that ``smp_out_valid`` falls as soon as ``rst_rd_n`` falls, and that
``HREADYOUT`` rises and ``HRESP`` falls as soon as ``HRESETn`` falls, without
waiting for a clock edge. The detector and the AHB-Lite master must not
sample them in that cycle, for example by being reset together with the
block.

Clock-domain crossings
----------------------

Every path between ``clk_rd`` and ``clk_fab`` is bounded with
``set_max_delay -ignore_clock_latency`` of 1.0 ns and ``set_false_path
-hold`` (``constraints/func.sdc``), so the bits of one crossing arrive within
1.0 ns of each other. Each crossing below is classified by the finding-class
table of *CDC classification: finding classes, severity and typical fixes*,
and its verdict follows *CDC & RDC course, Capstone: Sign Off a Multi-clock
Peripheral*, "Classify the Report" (sections Severity, Common pitfall and
Answer key). The sign-off crossing check reads the ``[[crossing]]`` entries of
``signoff/itic.toml``. On route-12 it found 1,169 crossings, all under
an entry, but it checks structure only, so the stability of the data rests on
the testbench runs named in the table.

.. list-table::
   :header-rows: 1
   :widths: 17 22 15 12 34

   * - crossing
     - structure
     - class
     - verdict
     - reason and evidence
   * - RUN, fabric to read (``u_regs.run``)
     - ``itic_sync`` in ``clk_rd`` without reset, fed straight from the CTRL
       flip-flop
     - single-bit level, synchronized
     - accept, confirmed negative
     - No logic before the synchronizer. Every write has a wait state, so a
       RUN value holds for at least 8 ns. The synchronizer has no reset, so
       RUN is known in the first cycle after a read-domain reset.
   * - ABORT, fabric to read (``u_regs.abort``, CTRL bit 3)
     - its own ``itic_sync`` in ``clk_rd`` without reset, fed straight from
       the CTRL flip-flop, as RUN
     - single-bit level, synchronized
     - accept, confirmed negative
     - No logic before the synchronizer. ABORT holds until the next accepted
       CTRL write, at least 8 ns. A frame that starts before ABORT has
       crossed is not missed, because STATUS.ACTIVE reads 1 for four ``HCLK``
       cycles after the write. The abort part of the handshake run sweeps a
       sync across the write.
   * - ACTIVE, read to fabric (``u_ctrl.active``)
     - ``itic_sync`` in ``clk_fab``, reset value 1
     - synchroniser misuse considered (a low between back-to-back frames can
       be shorter than ``HCLK``)
     - accept with a reason
     - The fabric uses ACTIVE only to refuse writes and to show it in STATUS,
       so a missed low only refuses writes that could have been taken. Frame
       events travel by toggles instead. Because the fabric's copy lags, a
       RUN = 1 write can be accepted just after a frame has started, and the
       run-drop flag makes it act from the next frame (W1 under `Known
       weaknesses`_).
   * - snapshot request, fabric to read (``u_regs.snap_req``)
     - toggle in ``clk_fab``, ``itic_sync`` and edge detector in ``clk_rd``
     - event carried by a toggle
     - accept
     - A SNAP write is refused while SNAP_BUSY is 1, so the toggle changes
       once per handshake. A request left over from before a read reset is
       absorbed unanswered. After a fabric reset the request is sent only
       once the fabric counts events again, by the RTL at the eighth
       ``HCLK`` edge after the edge that releases ``HRESETn`` or later.
   * - snapshot acknowledge, read to fabric (``u_cdc.ack_rd``), with the
       read-reset flag
     - toggle in ``clk_rd``, ``itic_sync`` without reset and two more
       ``HCLK`` stages
     - reconvergence with the read-reset flag
     - accept with a proven bound
     - A read reset clears the acknowledge and raises the flag at one edge.
       The two added stages make the flag arrive first, so no snapshot
       completes while the fabric handles a read reset. The sweep part of the
       rdreset run (resets of 1 to 3 cycles across the ``HCLK`` phase) and
       the fabreset snapshot check show it.
   * - frame start, frame end and read reset, read to fabric
       (``u_cdc.event_toggle[0]``, ``[1]``, ``[2]``)
     - one toggle each in ``clk_rd``, ``itic_sync`` without reset and edge
       detector in ``clk_fab``
     - event carried by a toggle
     - accept
     - Frames start about 76 ``clk_rd`` cycles apart at the least, so each
       frame toggle level lasts many ``HCLK`` periods. The read-reset toggle
       steps once per reset, three edges after ``rst_rd_n`` falls, and then
       rests for eight ``clk_rd`` cycles, so each level lasts longer than one
       ``HCLK`` period and a reset in the rest waits for its end. It steps
       two ``clk_rd`` edges after the flag rises, so RD_RESET is never set
       before the flag has crossed. A read reset does not touch the toggles.
       The resetcross trials of the grade's rdreset run sweep a second read
       reset across the first one's flag.
   * - read-reset flag and its acknowledge (``u_cdc.rd_flag``,
       ``u_cdc.flag_ack``)
     - flag held 32 cycles after release and until the acknowledge returns,
       ``itic_sync`` each way
     - reset event stretched into a handshake
     - accept
     - The flag marks the handling of a read reset (``rd_reset_busy`` in the
       fabric), during which a new snapshot request waits and none
       completes. A read reset shorter than one ``HCLK`` period is still
       seen. The flag's synchronizer has no reset, so the handling of a read
       reset that overlaps a fabric reset still ends. ``rd_reset_busy`` is
       also high after a fabric reset until the fabric counts events again
       (``u_cdc.count_en``). The read domain drops the report of a read
       reset that it sees while it still sees the fabric in reset; that
       reset's flag rises before the end of the fabric reset reaches the read
       domain, and the count starts only after that end has come back, so
       the fabric sees the flag first and never sends a request into it. The
       flag of every later read reset comes with its report, which ends the
       request with SNAP_INVALID. The resetcross trials of the grade's
       rdreset run sweep such a read reset across the fabric's release.
   * - configuration copy, fabric to read (``u_regs.frame_len``,
       ``err_lag``, ``dec_lag``, ``gains``, ``role_len``, ``roles``,
       ``lock_thr``, ``role_restart``, ``tap_clear`` to ``u_cdc.copy_*``)
     - sampled without a synchronizer by copy registers whose load is
       qualified by the synchronized RUN
     - multi-bit crossing without a protocol
     - waive with evidence, quasi-static ("Classify the Report", Common
       pitfall)
     - Configuration registers are written only while RUN = 0 and the
       synchronized ACTIVE = 0, and the read domain copies only with the
       synchronized RUN at 1, no frame active, no copy held and no prefetch
       in flight. The copy follows a RUN = 1 write by about 3 ns, or follows
       the end of a frame in which RUN = 0 was seen. Only CTRL can change
       near the second kind of copy, so ROLE_RESTART and TAP_CLEAR are the
       only fields at risk, and the restart rule under `Programming`_ covers
       them. The fabreset, reconfig and runcycle runs, the runpair part of
       the handshake run and the 1.0 ns bound are the evidence. The waiver
       lapses if a configuration field is ever written with RUN = 1 or read
       outside the copy.
   * - snapshot bank, read to fabric (``u_ctrl.snap_*`` to
       ``u_ahb.HRDATA``)
     - loaded at one ``clk_rd`` edge behind a clock gate, without reset, and
       read only while SNAP_VALID is 1
     - multi-bit data under a handshake
     - waive with evidence
     - The gate enable (``u_cdc.snap_load``) is held low by the read reset
       itself and by the flag after it, so the bank loads only when the read
       domain answers a request, also when the reset net reaches the request
       synchronizer, the acknowledge and the flag at different edges. A
       request that the read domain answers without a load, while its flag
       is up, ends with SNAP_INVALID, because the fabric sends no request
       into the flag of a read reset that is not reported (see the row of
       the read-reset flag).
       SNAP_VALID is set only from the synchronized acknowledge, after the
       load, and the next request first sets SNAP_BUSY, which makes the
       words read 0. The bank holds still whenever it can be read, as the
       workload, roles and rdreset runs show.
   * - ``rst_rd_n`` and ``HRESETn``
     - ``itic_rst_sync`` in each domain
     - reset crossing
     - accept, confirmed negative (Answer key)
     - Asynchronous assertion and release after two edges of the domain's
       clock is the structure that the class asks for. The synchronizer
       flip-flops are not scanned.
   * - fabric reset into the read domain (``u_rst_fab.stage2`` to
       ``u_cdc.u_fab_reset_sync``), and the counting enable back
       (``u_cdc.u_fab_back_sync``, ``u_cdc.count_en`` to
       ``u_cdc.u_count_en_sync``)
     - ``itic_sync`` without reset in ``clk_rd``; back to ``clk_fab`` through
       ``itic_sync`` and two more stages, then to ``clk_rd`` again through
       ``itic_sync``
     - reset crossing, with a handshake back
     - accept
     - While the read domain sees the fabric in reset, it clears the event
       toggles and drops events. The fabric counts again only after the end
       of its reset has crossed to the read domain and back. The two extra
       stages cover a toggle cleared at the same edge that resolves one
       ``HCLK`` cycle later, and the edge detectors follow the toggles in
       every cycle, so the clear is never counted. Events made until the read
       domain sees the counting enable wait in pending bits, so none after
       the reset end is lost. The resetcross trials reset the read domain
       across the release of a fabric reset.
   * - ``HRESETn`` to ``HREADYOUT``
     - combinational, no flip-flop (no ``[[crossing]]`` entry, because no
       register captures it)
     - reset crossing
     - waive with evidence
     - ``HRESETn`` is released on an ``HCLK`` edge, and the path is bounded to
       4.0 ns with the output budget. The fabreset run releases ``HRESETn``
       0.1 ns after an ``HCLK`` edge and checks the response. The waiver lapses
       if the reset controller releases ``HRESETn`` off the edge.
   * - ``test_mode`` bypass of both reset synchronizers, shift mode
     - reset ports drive their domains directly (entry of scheme
       ``other``)
     - test-only structure
     - accept out of scope (Answer key)
     - The shift constraints hold both resets inactive and bound them to one
       10 ns period. The sign-off lists this entry without verifying it, and
       it does not search the shift mode.

Power and IR drop
-----------------

Power comes from the activity of the workload run (three frames of 10,240
groups, both sides active in the last), at TT on the extracted wires. The
activity was simulated without cell delays, so glitch power is left out. Each
SRAM is counted at its Liberty power plus the 2.5 mW of the limits. The IR
drop is static, with ideal supplies on the six M9 pin shapes of each rail.

=========================================  ===================  ========
figure                                     value                run
=========================================  ===================  ========
total power (est.)                         60.85 mW             route-12
nine SRAMs (est.)                          47.89 mW             route-12
clock network                              2.05 mW              route-12
sequential cells                           5.58 mW              route-12
combinational cells                        5.33 mW              route-12
leakage, included above                    1.22 mW              route-12
workload energy over 31,603.5 ns (est.)    1,923.1 nJ           route-12
supply current at 0.7 V (est.)             about 87 mA          route-12
static IR drop, VDD (est.)                 1.163 % (8.14 mV)    route-12
static IR drop, VSS (est.)                 1.039 % (7.27 mV)    route-12
=========================================  ===================  ========

The worst point of each rail lies at an SRAM of set 2
(``u_nbuf.g_set[2].g_bank[0]`` for VDD and ``g_bank[1]`` for VSS, route-12),
because the SRAMs draw most of the current.

Drops in the hierarchy add, so the block's drop comes out of the chip's 3 %.
The block spends 1.163 % on VDD, 39 % of the budget, and 1.039 % on VSS,
35 % of it. That leaves the top 1.837 % (12.9 mV at 0.7 V) on VDD and
1.961 % (13.7 mV) on VSS between the supply and the block's M9 pins. The
block's own limit (``ir_drop_pct = 3``) is the whole chip budget, so it does
not keep the top's share by itself. Plan the top's grid on the measured
figures, and note that they are estimates.

Scan test
---------

Every flip-flop but the four of the reset synchronizers is a scan flip-flop.
The chains were stitched after placement. Chains 0 to 6 cut the read domain
into strips from west to east, and chain 7 holds the fabric domain. No chain
crosses a domain or ends on the first stage of a synchronizer.

=====  =======  ===============  ================  =====  ========  ========
chain  clock    in               out               flops  polarity  run
=====  =======  ===============  ================  =====  ========  ========
0      clk_rd   ``scan_in[0]``   ``scan_out[0]``   1,575  inverted  route-12
1      clk_rd   ``scan_in[1]``   ``scan_out[1]``   1,576  true      route-12
2      clk_rd   ``scan_in[2]``   ``scan_out[2]``   1,576  true      route-12
3      clk_rd   ``scan_in[3]``   ``scan_out[3]``   1,576  true      route-12
4      clk_rd   ``scan_in[4]``   ``scan_out[4]``   1,576  true      route-12
5      clk_rd   ``scan_in[5]``   ``scan_out[5]``   1,576  true      route-12
6      clk_rd   ``scan_in[6]``   ``scan_out[6]``   1,576  true      route-12
7      HCLK     ``scan_in[7]``   ``scan_out[7]``     202  true      route-12
=====  =======  ===============  ================  =====  ========  ========

An inverted chain delivers the complement of the bits shifted in. The
lengths are those of the placement check (``make check-layout``), and the
polarity that of the chain trace of the routed netlist. ``make scan-shift``
traces the chains, prints these figures and shifts through all chains in
simulation.

=============  ======================================================================
port           use
=============  ======================================================================
``test_mode``  1 through scan test. The reset synchronizers are bypassed, so
               ``rst_rd_n`` and ``HRESETn`` act directly on their domains.
``scan_en``    1 to shift. It also drives the test enable of the clock gates.
=============  ======================================================================

``scan_en`` reaches its 11,300 pins through a tree of 318 buffers and
inverters in 7 levels, which ``flow/scan_tree.tcl`` builds after placement
and scan stitching and keeps out of repair (``runs/scan-tree.rst``). On
route-12 the flow's final report gives a worst ``scan_en`` slew of 92.2 ps
and an insertion delay of 368.2 to 455.2 ps, both at the worst corner.

The shift mode (``constraints/shift.sdc``) runs both clocks at 10.0 ns with
``scan_en`` and ``test_mode`` at 1. The tester holds the functional inputs at
0 and both resets inactive through shift. The functional outputs toggle with
shift data and are bounded only to one shift period, with no hold check, and
the paths between the clocks are bounded to 10 ns. On route-12 the shift mode
has a worst setup slack of +5,639.4 ps (SS, into ``scan_out[7]``) and a worst
hold slack of +6.8 ps (FF, from ``scan_in[6]``).

Capture has no mode of its own. Its data paths are the functional ones, timed
at 1.0 ns with ``scan_en`` at 0, while the reset ports, which drive the
flip-flops directly with ``test_mode`` at 1, are timed only in the shift mode
at 10 ns. No test patterns have been generated, so fault coverage is not
measured.

Programming
-----------

CTRL (0x004) controls the run. Its bits reset to 0.

===  ==============  ===============================================================
bit  field           effect
===  ==============  ===============================================================
0    RUN             1 runs frames on the read domain's copy of the configuration
1    ROLE_RESTART    at the copy, sets the role index to 0
2    TAP_CLEAR       at the copy, clears the taps of both sides
3    ABORT           1 ends the current frame early and starts no other, written only
                     with RUN = 0, and kept until the next accepted CTRL write
===  ==============  ===============================================================

Configuration registers are written only while RUN is 0 and ACTIVE is 0, and
other writes to them are refused with ERROR. Start a run by writing CTRL with
RUN = 1. ROLE_RESTART and TAP_CLEAR act only when the read domain copies the
configuration, and the copy takes them from the last CTRL write, so write both
bits as you need them with every RUN = 1. A CTRL write with RUN = 1 is refused
with ERROR while ACTIVE is 1, and also when it sets ROLE_RESTART or TAP_CLEAR
while RUN is already 1, because no copy follows it. To change the
configuration, write CTRL = 0, read STATUS until ACTIVE is 0 (the current
frame runs to its end on its copy), write the configuration and write CTRL
with RUN = 1 again.

A RUN = 0 that the read domain sees while it holds a copy always drops that
copy, at the end of the current frame if one is active. Every CTRL write has a
wait state, so a RUN = 0 holds for at least 8 ns and is always seen. The copy
is dropped even when RUN is 1 again before the frame ends, which happens when
RUN = 0 and RUN = 1 are written just as a sync starts a frame, before ACTIVE
has risen. The read domain then takes a new copy after the frame end, with the
ROLE_RESTART and TAP_CLEAR of the last CTRL write, before the next frame can
start. A sync that arrives while the read domain sees RUN = 0 starts no frame
and sets SYNC_MISSED.

To end a frame that will not end by itself, abort it:

#. Write CTRL = 0x8 (ABORT = 1, RUN = 0). The write is accepted also while
   ACTIVE is 1. A CTRL write with ABORT = 1 and RUN = 1 is refused with ERROR.
#. Read STATUS until ACTIVE is 0, which takes at most 74 ``clk_rd`` cycles
   and three ``HCLK`` cycles after the write ends (86 ns at 1.0 GHz), and one
   ``HCLK`` cycle more in silicon. ACTIVE reads 1 for four ``HCLK`` cycles
   after the write, so that a frame which started just before the read domain saw ABORT
   is not missed. The frame takes no further groups, drains for 70 cycles so
   that the errors of the groups already taken still adapt, and ends as usual.
   EVENTS counts its end, the role index steps and the configuration copy is
   dropped.
#. Write the configuration as needed, then CTRL with RUN = 1 and ABORT = 0,
   with ROLE_RESTART and TAP_CLEAR as you need them.

ABORT keeps its value until the next accepted CTRL write. While the read
domain sees it, no frame starts and a sync sets SYNC_MISSED, and groups after
the abort pass with both estimates 0. An abort clears no taps, loop states,
role index or complete flags. If the aborted frame's capture had not
completed, its set stays incomplete, so a side that reads that set is
disabled (UP_STALE or LO_STALE) until the set has been captured again. A
read-domain reset also ends the frame, and it clears all of these.

Known weaknesses
----------------

W1 to W4 are the weaknesses found in the finished design
(:doc:`design_review`). W1, W2 and W4 are fixed, and W3 needed no design
change.
The others are the residual behaviour listed in the README and in
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 6 36 32 26

   * - id
     - weakness
     - programming rule
     - evidence
   * - W1
     - RUN = 0 and RUN = 1 written within the few nanoseconds before a sync
       starts a frame got OKAY, but the read domain kept its copy, so a
       ROLE_RESTART or TAP_CLEAR in the second write did not act. Fixed by the
       run-drop flag, which drops the copy at the frame end and takes it again
       with the last CTRL write.
     - Write ROLE_RESTART and TAP_CLEAR with every RUN = 1 (`Programming`_).
       A pair accepted as a frame starts acts from the next frame.
     - handshake run, runpair part, which fails on the frozen RTL
       (``runs/w1-w2-frozen.rst``). Fault ``run_drop_lost`` caught
       (sign-off, route-12).
   * - W2
     - The decisions of a frame stop before FRAME_LEN groups have been
       captured. The frame stays active, no further frame starts and
       configuration writes are refused. Fixed by ABORT.
     - If ACTIVE stays 1 after the sector has passed, follow the abort
       procedure under `Programming`_.
     - handshake run, abort part, which fails on the frozen RTL. Fault
       ``abort_ignored`` caught (sign-off, route-12).
   * - W3
     - The window's prefetch flag (``u_up.u_window.fetching``) stuck at 1
       survived mutation until release 1.2's testbench. Its extra reads go
       past the frame, where the mask sets every A[p] to 0. The one place
       the ports show it is the copy taken again after a frame that dropped
       it: with a side on a set of one word, the earliest sync that starts
       the next frame comes a cycle later.
     - None. The gap was in verification, and the RTL is correct.
     - The recopy part of the handshake run, and ``make sram-reads``. Faults
       ``prefetch_stuck_recopy`` and ``prefetch_stuck``.
   * - W4
     - The window took the last word to fetch from the capture length one
       cycle after the arm, so the first request after an arm compared
       against the previous frame's length. A side that read a set of 16
       groups or fewer after a longer one read word 1, past the capture. A
       side that read a longer set after one of 16 groups or fewer stopped
       after word 0 and took its later neighbour bits from stale buffer
       slots. Fixed, the last word now follows the capture length in the same
       cycle.
     - None.
     - fabreset and rdreset under ``make sram-reads``, whose read checks
       failed on it. The short-then-long case was seen only in a scratch run,
       and no committed run compares its outputs.
   * - centre
     - Just before a slip the centre of the tap magnitudes reaches 0.51 to
       0.61 bit from the span centre at single groups, although its 64-group
       average stays within 0.46 bit.
     - Do not read one snapshot with its centre past 0.5 bit as lost
       tracking. Judge tracking over several snapshots.
     - ``make model-loop``, 0.45 and 0.46 bit against the 0.5 bit bound
   * - LOCK
     - The last dozen groups of a frame carry crosstalk from neighbour bits
       past the captured frame, so LOCK read after a frame at full drift can
       be 0 on one side.
     - Do not take LOCK = 0 after such a frame as a fault.
     - :doc:`spec`, Loop figures
   * - events
     - A frame cut short by a read-domain reset has its start counted in
       EVENTS and no end.
     - After an RD_RESET that cut a frame short, expect EVENTS to show one
       more start than ends.
     - specified in :doc:`interface`, Events

Sign-off evidence
-----------------

The evidence below is checked against *Signoff Is an Evidence-Based Release
Decision* (ASIC sign-off checklist), section by section. Unless a row says
otherwise, it comes from the whole sign-off run of route-12 (sign-off command
version 1.6d), which passed 29 checks and found nothing to judge in 5. "Not
provided" means that no check or run gives the item.

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - section
     - item
     - check and figure
     - run
   * - introduction
     - explicit baseline
     - Digests of the synthesized netlist, the DEF, the GDS, both SDC files,
       ``design.json``, the RTL, the testbench and the fault patches, in the
       report's inputs. Not provided for the kit's Liberty, LEF, RC rules and
       DRC deck, whose digests the report does not record.
     - route-12
   * - introduction
     - several verification domains
     - bench, 12 of 12 runs bit-exact. Gate-level simulation of the
       synthesized and final netlists, 24 of 24 from four initial states.
       Coverage 97.4 % of lines and 94.8 % of branches. Mutants 30 of 30,
       control 19 of 20.
     - route-12
   * - introduction
     - several verification domains
     - ``make xcheck``, no unknown control output after reset (651
       comparisons, 0 mismatches) on the released RTL.
     - route-12
   * - introduction
     - checks seen to fail
     - faults, 9 of 9. Each planted fault below made its check fail.
     - route-12
   * - Freeze Inputs and Prove Configuration Consistency
     - frozen inputs and manifest
     - lock, 2 of 2 (the locked limits file is unchanged). Nothing else is
       frozen (check frozen not applicable).
     - route-12
   * - Freeze Inputs and Prove Configuration Consistency
     - netlist and layout belong together
     - equiv, final netlist against the synthesized one, 67 of 67 outputs,
       11,237 of 11,237 registers and 675 of 675 SRAM inputs proved, with
       ``scan_en`` at 0. rtl, synthesized netlist against the RTL, proved
       except 1,453 of 34,477 compare points, which rest on 64 random runs of
       20,000 cycles with no difference.
     - route-12
   * - Freeze Inputs and Prove Configuration Consistency
     - parasitics match the layout
     - parasitics, 0 of 54,789 loaded nets without full parasitics at SS, TT
       and FF. One set of RC rules serves the slow and the fast corner
       (55.60 pF of wire at both).
     - route-12
   * - Freeze Inputs and Prove Configuration Consistency
     - views and black boxes
     - macros, 7 of 7, the SRAM's LEF, Liberty and model agree.
       ``fakeram_256x64`` is taken as its LEF pins in DRC and LVS. No
       hardened sub-block (check levels not applicable).
     - route-12
   * - Close Timing Across Required Scenarios
     - required scenarios
     - func and shift at SS, TT and FF. Setup, func, +24.8 ps (SS). Hold,
       func, +6.8 ps (FF). Setup, shift, +5,639.4 ps (SS). Hold, shift,
       +6.8 ps (FF). Paths through the SRAMs are estimates.
     - route-12
   * - Close Timing Across Required Scenarios
     - constraint quality and exceptions
     - constrained 19 of 19 (46,591 timed endpoints, none unconstrained), sdc
       21 of 21, exceptions 26 over 4,400 endpoints, each with a written
       reason and none blanket.
     - route-12
   * - Close Timing Across Required Scenarios
     - crossings under constraints
     - every path between the clocks timed or bounded. crossings, 9 of 9
       entries, 1,169 crossings, structure only. The shift mode is not
       searched.
     - route-12
   * - Close Timing Across Required Scenarios
     - recovery, removal, pulse width
     - recovery +812.0 ps (SS, ``rst_rd_n``). Removal is not checked, by
       design, because the synchronizers time the release. Pulse width
       +416.7 ps (SS). SRAM minimum period +843 ps (est.).
     - route-12
   * - Close Timing Across Required Scenarios
     - transition and capacitance
     - electrical, 13 of 13. Worst slew 201.6 ps of 320 ps (SS), worst load
       7.3 fF of 23.04 fF (FF). Fanout is not limited.
     - route-12
   * - Close Timing Across Required Scenarios
     - ECO in both views
     - No ECO was made on route-12.
     - route-12
   * - Complete Physical and Electrical Verification
     - DRC
     - 0 violations of 258 rules, but on 58 of the die's 288 windows only.
       30,372 markers in 16 rules that stock blocks also break are not
       judged.
     - route-12
   * - Complete Physical and Electrical Verification
     - LVS
     - The kit has no LVS deck. Metal and vias were traced to the cells'
       pins, with 0 shorts, 0 of 54,848 nets open and 215 of 215 port labels.
       No device was extracted.
     - route-12
   * - Complete Physical and Electrical Verification
     - routing and grid
     - routing, 0 violations, opens or shorts, no signal above M7. grid, 7 of
       7, both rails fed and connected.
     - route-12
   * - Complete Physical and Electrical Verification
     - antenna, density, electrical reliability
     - Not provided. The kit has no antenna rules, and no density,
       current-density or electromigration check is run.
     -
   * - Validate Parasitics, Power, and Integrity Assumptions
     - activity and power
     - power, 100 % of 229,048 pins annotated from the workload run,
       60.85 mW at TT (est.). Glitch power is left out.
     - route-12
   * - Validate Parasitics, Power, and Integrity Assumptions
     - voltage drop
     - ir, static, 1.163 % on VDD and 1.039 % on VSS (est.). Dynamic drop
       and drop-aware timing are not provided.
     - route-12
   * - Treat Waivers as Controlled Engineering Records
     - waivers with reasons
     - Nine unread inputs under ``[[allow]]``, the crossings waived under
       `Clock-domain crossings`_ and the 26 timing exceptions each carry a
       written reason. The 30,372 DRC markers have no disposition of their
       own. Owner, reviewer and approval are not provided for any of them.
     - route-12
   * - Assemble a Reproducible Final Handoff
     - deliverables
     - ``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, netlist
       and SPEF (see `Hand-off views`_). ``make scan-shift`` passed on all
       eight chains, and ``make scan-shift-bad`` passed, which it does only
       when both broken copies of chain 3 fail. These views have not been
       written from route-12.
     - route-10
   * - Assemble a Reproducible Final Handoff
     - deliverables
     - ``make sdc`` wrote the SDC of both modes. ``make check-views`` passed
       16 of 16 on them with the route-10 views above, and ``make
       check-views-bad`` passed, which it does only when the check fails on
       a swapped LEF pin, on a copy of the SDC that sources a file and on
       one that names a file outside the hand-off.
     - route-12
   * - Assemble a Reproducible Final Handoff
     - reproducible build
     - ``make signoff`` has not been run as one command from a clean
       checkout. Its parts were run one by one.
     - route-10
   * - Assemble a Reproducible Final Handoff
     - checksums and review record
     - Not provided. No digest of the hand-off files and no record of a
       sign-off review exist.
     -

The planted faults are the ``[[fault]]`` entries of ``signoff/itic.toml``.
Seven of them patch out one fix of :doc:`design_review` in a copy of the
project, ``prefetch_stuck`` and ``prefetch_stuck_recopy`` plant the mutant
of W3, ``rate_wraps`` breaks a saturation that only the clip case reaches
(T8), and the last two break a copy of the scan netlist or of the placed
design. ``prefetch_stuck_recopy`` and ``rate_wraps`` were added with
release 1.2's testbench. In the release run clean-6 every one made its
check fail as listed (faults 12 of 12).

=========================  ==============================================  =====================================
fault                      what it breaks                                  check that must fail
=========================  ==============================================  =====================================
``gap_slip``               the window pointer takes a slip only with a     bench run gaps
                           valid group (P2)
``early_frame_end``        ACTIVE falls without waiting for the capture    bench run reconfig
                           (P3)
``rdreset_snapshot``       a read reset no longer ends an open snapshot    bench run rdreset
                           request as invalid (L3, P4)
``fabreset_transfer``      ``HREADYOUT`` is no longer held high while      bench run fabreset
                           ``HRESETn`` is low (P5)
``run_drop_lost``          the copy is dropped only while the              bench run handshake
                           synchronized RUN is 0 (W1)
``abort_ignored``          frame control never sees ABORT (W2)             bench run handshake
``w4_last_word``           the window takes its last word from the         bench run reconfig
                           previous arm's capture length (W4)
``prefetch_stuck``         the window's prefetch flag stuck at 1 (W3)      ``make sram-reads``, a read past the
                                                                           last word captured
``prefetch_stuck_recopy``  the same                                        bench run handshake, its recopy part
``rate_wraps``             the tracker's rate wraps past +255 instead of   bench run edges, its clip case
                           saturating (T8)
``scan_stuck_se``          SE of the middle flip-flop of chain 5 tied low  ``make scan-shift``, chain 5
``layout_sram_turned``     the first SRAM of the placed design turned, so  ``make check-layout``, macro
                           that its pins face east                         orientation
=========================  ==============================================  =====================================

Hand-off views
--------------

The views are built by ``make`` from the final design into
``build/handoff/``. The final design is the routed route-12 database, or the
last ECO variant if ``make eco`` has been run since
(``build/pnr/final.source`` names it). The Liberty views take the SRAM timing
from the kit's typical-only model, so their SRAM arcs are estimates.

==================================================  ==================  ===========================
view                                                make target         file in ``build/handoff/``
==================================================  ==================  ===========================
GDS, merged with the cells and SRAMs                ``make gds``        ``itic.gds``
LEF abstract                                        ``make lef``        ``itic.lef``
Liberty at SS and at FF, each corner timed alone    ``make lib``        ``itic_ss.lib``,
on the extracted wires                                                  ``itic_ff.lib``
gate-level netlist with scan                        ``make netlist``    ``itic.v``
SPEF of the routed wires                            ``make spef``       ``itic.spef``
SDC of each mode, resolved for the final design     ``make sdc``        ``itic_func.sdc``,
                                                                        ``itic_shift.sdc``
all of the above                                    ``make handoff``
==================================================  ==================  ===========================

The SDC files are written from ``constraints/func.sdc`` and
``constraints/shift.sdc``, which sign-off reads. Those source the sign-off
helper, whose ``at_mean_arrival`` refers each port budget to the mean clock
arrival at the registers (see `Port timing`_). The hand-off files need no
helper, because ``flow/handoff_sdc.tcl`` reads each mode on the final design
in the router, with the slow and fast corners loaded and the clocks
propagated, and writes every budget with the register that the helper picks
there as its ``-reference_pin``. The header of each file names the constraint
file and the layout that it was written for. The pin order files
``pins/west.txt`` and ``pins/south.txt`` are part of the hand-off.

=======  ========================================  ========
clock    reference pin of every budget             run
=======  ========================================  ========
clk_rd   ``u_up.u_lms.grad[0][0]$_DFFE_PP_/CLK``   route-12
clk_fab  ``u_ahb.HRDATA[6]$_DFF_P_/CLK``           route-12
=======  ========================================  ========

In a router session with both corners, the hand-off files and the
constraint files give the same worst setup and hold slack at every port, at
both corners and in both modes. Sign-off reads the constraint files in one
session per corner, so its helper picks the register at each corner alone.
With the slow corner alone the router's helper picks other registers, and
single port slacks then differ from those of the hand-off files by up to
10.5 ps (3.9 ps with the fast corner alone). Allow for this when you compare
your port slacks with the sign-off table under `Hold at the ports`_. The ECO
variant has reference pins of its own, and ``make sdc`` writes the files
again after ``make eco``.

``make check-views`` (``scripts/check_views.py``) checks the views against
each other. The LEF, both Liberty files, the netlist and the final DEF must
have the same ports and directions, every pin must lie on its edge in the
order of the pin files, the LEF must have the size of the die, and the
Liberty must have setup, hold and clock-to-output arcs for every port with a
budget. The check also fails when a hand-off SDC sources a file, calls a
procedure of the sign-off helper or names a file outside the hand-off folder
(an absolute path, or a path with a slash that leads to no file in that
folder). ``make check-views-bad`` swaps two west pins in a copy of the LEF,
sources the helper in a copy of the functional SDC and reads a project file
in a copy of the shift SDC, and passes only if the check fails on each.

Release 1.1
-----------

Release 1.1 adds one read-only register, SAT_COUNT at 0x1D0, a snapshot word
that counts the output samples of the current frame that the output stage
saturated to 127 or -128 (:doc:`interface`, Snapshot, and :doc:`spec`,
Saturation count, in the release 1.1 sources). Use it to set the gains: take
a snapshot after a frame and read SAT_COUNT with the net slips. No port,
pin, timing budget or other register changes.

Release 1.1 is an ECO on the routed database of release 1.0, so the block
keeps its outline, pins, macros, power grid and the place of every cell of
1.0. The sources of 1.1 are the released ones with the patches in ``eco/``
applied (``make eco-src`` writes them to ``build/eco/src``), and ``make
eco1`` builds the layout from the rebuilt 1.0 database. ``make
handoff-eco1`` writes its views into ``build/handoff-eco1``, and ``make
eco1-views`` checks them against the pins and the DEF of 1.0 and checks that
the LEF equals the LEF of 1.0. The ECO's steps and figures are recorded in
``runs/eco1-1.rst``.

=================  ==============================================================
view               change from release 1.0
=================  ==============================================================
GDS                475 cells added and 230 removed in the west band of logic, and
                   the wires of 998 nets; every other shape is that of 1.0
LEF                none (``make eco1-views`` compares the two files)
pin order          none (``pins/west.txt`` and ``pins/south.txt`` are checked)
Liberty            the setup arcs of HADDR and HREADY, which feed the read
                   multiplexer, grow by up to 391 ps at SS and 191 ps at FF;
                   every other arc moves by at most 24 ps
netlist            32 new scan flops (``u_out.sat_count[*]``,
                   ``u_ctrl.snap_sat_count[*]``), 28 of them on chain 1 and 4 on
                   chain 2, which now hold 1,604 and 1,580 flops; the other
                   chains are unchanged
SPEF               the parasitics of the rerouted nets
SDC                the same constraints; the clk_rd budgets count from
                   ``u_up.u_lms.grad[7][7]$_DFFE_PP_/CLK``, the register nearest
                   the mean arrival of this layout
=================  ==============================================================

The scan patterns of 1.0 do not fit 1.1, because chains 1 and 2 are longer.
Regenerate them from the netlist in ``build/handoff-eco1``.

Release 1.2
-----------

Release 1.2 is release 1.1 with the read clock at 1,100 MHz (909 ps,
4.4 GS/s) and with the read-reset crossings repaired (``grade/rtl/itic_cdc.sv``
in place of 1.1's ``itic_cdc``). Its registers and ports are those of 1.1,
and its outline, pins and pin order are those of 1.0, so it drops into the
same slot. Only 1.2 behaves as the crossing rows above say for the read-reset
flag, the event toggles, the snapshot bank and the fabric reset. Releases
1.0 and 1.1 keep the earlier crossings, with the three faults that the README
lists under Known faults.
Every port budget is unchanged in ns, so the read-domain budgets now leave
the block 509 ps of the 909 ps period on the sample inputs (400 ps outside)
and 409 ps on the error and decision inputs (500 ps outside). Give the block
``clk_rd`` at 909 ps with the uncertainty of 1.0 (30 ps setup, 8 ps hold).
The layout is new, built from a synthesis of the grade's sources at 909 ps
(``runs/grade-2.rst``), so nothing inside it is 1.1's. ``make
g1100-handoff`` writes its views into ``build/handoff-1100``, and ``make
own-checks-1100`` checks them against the pins and the DEF of the grade and
checks that the LEF equals the LEF of 1.0.

=================  ==============================================================
view               change from release 1.1
=================  ==============================================================
GDS                a new layout of 49,392 cells in the same outline, with the
                   SRAMs, pins and power grid where 1.0 has them
LEF                none (``make views-1100-lef`` compares it with 1.0's)
pin order          none (``pins/west.txt`` and ``pins/south.txt`` are checked)
Liberty            clk_rd minimum period 896.0 ps at SS (983.5 in 1.1) and
                   515.0 ps at FF (568.4); clk_rd setup and hold arcs move by
                   up to 129 ps at SS (setup of ``smp_in_valid``), its
                   clock-to-output arcs by up to 179 ps at SS and 64 ps at FF
                   (``scan_out[6]`` and ``[0]``, both shorter); the HCLK setup
                   arcs of HADDR shrink by up to 503 ps at SS, and the HCLK
                   clock-to-output of ``scan_out[7]`` grows by 223 ps at SS;
                   the clk_rd insertion falls from 305 to 297 ps at SS
netlist            a new netlist with 1.1's register names but for the new
                   flip-flops of the crossing module; the eight scan chains
                   are stitched anew, seven of 1,582 or 1,583 flops on clk_rd
                   and one of 210 on HCLK
SPEF               new, for the new layout
SDC                ``itic_func.sdc`` sets ``read_period`` to 909 ps once; the
                   bounds of one read period on ``rst_rd_n`` and on both
                   crossings follow it, the ``HRESETn`` bound stays 1,000 ps;
                   the clk_rd budgets count from
                   ``u_up.u_fir.est[63]$_DFFE_PP_/CLK`` and the clk_fab
                   budgets from ``u_ahb.HRDATA[26]$_DFF_P_/CLK``;
                   ``itic_shift.sdc`` is 1.1's but for those pins
=================  ==============================================================

The Liberty figures compare each arc's largest table value in the two views
(``scripts/lib_arcs.py``). Regenerate the scan patterns from the netlist in
``build/handoff-1100``, because every chain is new. Software that starts a
frame and then polls STATUS.ACTIVE for 0 must first see it read 1, because
ACTIVE reaches the fabric domain through a synchronizer and a poll in the
first HCLK cycles after the sync can still read 0.
