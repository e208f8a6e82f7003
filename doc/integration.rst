Banjul-ITIC integration notes
=============================

Banjul-ITIC is a flat ASAP7 hard block with a 1:2 outline, its long edge to the
west. The equalizer and the detector abut that edge, and every data interface
and the AHB-Lite slave have their pins there. Clocks, resets and scan are on
the south edge. Signals use M1 to M7, and M8 and M9 carry only power, with the
block's power pins on M9. The ports and registers are specified in
:doc:`interface` and the floorplan in :doc:`plan`.

Pin order
---------

The pin order is committed in two files, which the pin script reads and checks
against the netlist. ``pins/west.txt`` lists the west pins from north to
south, on M4. ``pins/south.txt`` lists the south pins from west to east, on M5.
Bit 0 of every bus comes first in its group, which puts it at the north end on
the west edge.

==============================  ================================================================  ====
group (north to south)          ports                                                             pins
==============================  ================================================================  ====
sample in                       ``smp_in_valid``, ``smp_in_sync``, ``smp_in_data[0:31]``          34
canceled sample out             ``smp_out_valid``, ``smp_out_data[0:31]``                         33
detector error in               ``err_in_valid``, ``err_in_data[0:31]``                           33
decisions in                    ``dec_in_valid``, ``dec_in_data[0:3]``                            5
AHB-Lite inputs                 ``HSEL``, ``HTRANS``, ``HWRITE``, ``HSIZE``, ``HADDR``,           52
                                ``HREADY``, ``HWDATA``
AHB-Lite outputs                ``HREADYOUT``, ``HRESP``, ``HRDATA``                              34
==============================  ================================================================  ====

The south edge carries, from west to east, ``HCLK``, ``HRESETn``,
``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``clk_rd``, ``rst_rd_n`` and
``scan_out[0:7]``, 22 pins in all, with ``clk_rd`` at the middle of the edge.

Port timing
-----------

The port budgets come from the locked limits in
``signoff/itic.limits.toml``. Delays are given as minimum and maximum, in ns,
against the clock of the port, and are measured from the mean clock arrival
at the block's port registers. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

=============================  =========  ==============  ===============
ports                          clock      input delay     output delay
=============================  =========  ==============  ===============
``smp_in_*``                   clk_rd     0.0 / 0.4
``smp_out_*``                  clk_rd                     0.0 / 0.4
``err_in_*``, ``dec_in_*``     clk_rd     0.0 / 0.5
AHB-Lite inputs                clk_fab    0.0 / 2.0
AHB-Lite outputs               clk_fab                    0.0 / 2.0
=============================  =========  ==============  ===============

``clk_rd`` has a period of 1.0 ns and ``clk_fab`` (on ``HCLK``) 4.0 ns. Setup
uncertainty is 30 ps on ``clk_rd`` and 100 ps on ``clk_fab``, and hold
uncertainty is 8 ps on both. The table applies in the functional mode. The
scan ports take their budgets from ``signoff/itic.toml``, on the clock of
their chain (``clk_rd`` for chains 0 to 6, ``clk_fab`` for chain 7).

=============================  =====  ==============  ===============
scan ports                     mode   input delay     output delay
=============================  =====  ==============  ===============
``scan_in*``, ``scan_out*``    func   0.0 / 0.5       0.0 / 0.5
``scan_in*``, ``scan_out*``    shift  0.0 / 4.0       0.0 / 4.0
=============================  =====  ==============  ===============

In scan shift both clocks run at 10.0 ns. The tester must hold the
functional inputs still through shift, and the functional outputs are bounded
to one shift period only. Clocks, resets and ``test_mode`` have no delay
budget in either mode.

Every stream port is registered next to the pin, and the AHB-Lite slave
registers its write check, so no path runs from ``HWDATA`` to ``HRESP``.
``HREADYOUT`` also follows ``HRESETn`` directly (see `Resets`_).

The routed design (route-7) measured the clock figures below, from the
parasitics that sign-off extracts, with each corner timed alone.

=======================  ==========  ==========  ==========
figure                   SS          TT          FF
=======================  ==========  ==========  ==========
clk_rd mean arrival      275.5 ps    203.2 ps    163.2 ps
clk_rd port skew         5.0 ps      4.5 ps      4.9 ps
clk_fab port skew        0.9 ps      0.9 ps      1.0 ps
=======================  ==========  ==========  ==========

The register skew is 13.9 ps and the clock slew at most 30.8 ps at TT. ``make clocks`` reports the latency and skew of the final design again.

Resets
------

Each domain has its own reset input and its own synchronizer. Assertion is
asynchronous, release comes two edges of the domain's own clock later, and
``test_mode`` bypasses the synchronizer in scan test. The flip-flops behind it
are reset synchronously, so the domain's clock must run while its reset is
low. Release each reset only with its clock running, and release ``HRESETn``
from a flip-flop on ``HCLK``, because the AHB-Lite slave reads it directly as
well. The outcome of every reset case is tabled in :doc:`interface`, Resets.

When ``rst_rd_n`` alone is asserted, the frame in progress ends. Taps, loops,
the role index and the sets' complete flags are cleared, the read domain
drops its configuration copy, and ACTIVE falls. Stream inputs are ignored and
``smp_out_valid`` is 0 from the assertion until two ``clk_rd`` edges after
release. The fabric keeps its registers, sets RD_RESET in STATUS and ends an
open snapshot request with SNAP_INVALID. A snapshot that completed before the
reset stays readable, and the EVENTS counts go on, because neither the
snapshot bank nor the event toggles are cleared by a read reset. With RUN
still 1 the read domain copies the configuration again. Because every set has
lost its complete flag, each side stays disabled (UP_STALE or LO_STALE) until
its set has been captured again, so cancellation resumes only after the
neighbour tracks have been read once more.

When ``HRESETn`` alone is asserted, the registers return to their reset values
and RUN is 0. The read domain finishes its current frame on the copy it holds
and then stops. While ``HRESETn`` is low, ``HREADYOUT`` is 1 and any transfer
in progress is abandoned. A transfer whose address phase falls in the first
cycle after release is taken and held with wait states until the synchronized
reset has released. A write there has two wait states, and a write one cycle
later the usual one (the ``fabreset`` run checks both). The synchronized
ACTIVE resets to 1, so configuration writes and RUN = 1 are refused for about
three ``HCLK`` cycles, until the real value has crossed.

Clock-domain crossings
----------------------

``clk_rd`` and ``clk_fab`` are asynchronous. Every path between them is
constrained with ``set_max_delay -ignore_clock_latency`` of 1.0 ns and
``set_false_path -hold``, so the bits of one crossing arrive within 1.0 ns of
each other. The table follows the ``[[crossing]]`` entries of
``signoff/itic.toml``, one row per signal or group, and gives the scheme of
that entry. The classes are those of *CDC classification: finding classes,
severity and typical fixes* (the finding-class table), and the verdicts (fix,
waive with evidence, or accept with a reason) follow *CDC & RDC course,
Capstone: Sign Off a Multi-clock Peripheral*, "Classify the Report"
(Severity, Common pitfall and Answer key). No crossing is left for a fix.
The sign-off crossing check reads the same entries. See the README for its
current result.

.. list-table::
   :header-rows: 1
   :widths: 15 25 17 43

   * - crossing
     - structure (scheme)
     - class and verdict
     - reason
   * - RUN, fabric to read (``u_regs.run``)
     - ``itic_sync`` in ``clk_rd`` without reset, fed straight from the CTRL
       flip-flop (synchroniser)
     - synchronized single-bit level, accept
     - RUN is a register output with no logic before the synchronizer. It
       changes at most once per AHB write, and every write has a wait state,
       so it holds for at least 8 ns. The synchronizer has no reset, so that
       RUN is known in the first cycle after a read-domain reset.
   * - ACTIVE, read to fabric (``u_ctrl.active``)
     - ``itic_sync`` in ``clk_fab``, reset value 1 (synchroniser)
     - synchronized single-bit level, accept
     - ACTIVE is a register output. The fabric uses it to refuse writes and
       shows it in STATUS. The reset value 1 makes a fabric reset refuse
       writes until the real value has crossed. Between back-to-back frames
       ACTIVE can be low for only a few ``clk_rd`` cycles, which the fabric
       may miss. The case in which that matters is W1 in
       :doc:`design_review`.
   * - snapshot request, fabric to read (``u_regs.snap_req``)
     - toggle in ``clk_fab`` on each accepted SNAP write, ``itic_sync`` and
       an edge detector in ``clk_rd`` (synchroniser)
     - event carried by a toggle, accept
     - A SNAP write is refused while SNAP_BUSY is 1, so the toggle changes at
       most once per handshake. The read domain loads no snapshot while its
       read-reset flag is up, and its acknowledge follows the synchronized
       request in every cycle, so a request left over from before a read
       reset is absorbed unanswered.
   * - snapshot acknowledge, read to fabric (``u_cdc.ack_rd``)
     - toggle in ``clk_rd`` set at the bank load, ``itic_sync`` without
       reset and two more ``HCLK`` stages in ``clk_fab`` (synchroniser)
     - event carried by a toggle, accept. Reconvergence with the read-reset
       flag, accept with the skew bound
     - A read reset clears the acknowledge and raises the flag at one
       ``clk_rd`` edge. The two synchronizers can resolve one ``HCLK`` cycle
       apart, so the two added stages make the flag always arrive first, and
       the fabric completes no snapshot while it handles a read reset. After
       a fabric reset the acknowledge must differ from the request once
       before it can complete one, because an answer to the cleared request
       can still be on its way. Evidence: the rdreset_sweep run, which moves
       read resets of 1 to 3 cycles across the ``HCLK`` phase, and the
       snapshot check of the fabreset run.
   * - frame start and frame end, read to fabric (``u_cdc.start_toggle``,
       ``u_cdc.end_toggle``)
     - one toggle each in ``clk_rd``, ``itic_sync`` without reset and an
       edge detector in ``clk_fab``, counted in EVENTS (synchroniser)
     - event carried by a toggle, accept
     - Frames start at least about 76 ``clk_rd`` cycles apart (one group,
       the 7-cycle pipeline, 64 cycles of drain and the arming), so each
       toggle level lasts many ``HCLK`` periods and no edge is lost. The
       toggles are cleared only while both domains are in reset, so a reset
       of one domain alone makes no false edge. The edge detectors follow
       the levels through a fabric reset and count only outside it.
   * - read-reset flag, read to fabric (``u_cdc.rd_flag``), and its
       acknowledge, fabric to read (``u_cdc.flag_ack``)
     - flag set in ``clk_rd`` during reset, held for 32 cycles after release
       and until the acknowledge has crossed back. ``itic_sync`` in each
       direction (synchroniser)
     - reset crossing closed by a handshake, accept
     - The flag is held until the fabric acknowledges it, so a read reset
       shorter than one ``HCLK`` period is still seen. RD_RESET in STATUS
       records it until software clears it. The flag's synchronizer in
       ``clk_fab`` has no reset, so a read reset that overlaps a fabric
       reset is acknowledged without being reported.
   * - configuration copy, fabric to read (``u_regs.frame_len``,
       ``err_lag``, ``dec_lag``, ``gains``, ``role_len``, ``roles``,
       ``lock_thr``, ``role_restart``, ``tap_clear`` to ``u_cdc.copy_*``)
     - sampled without a synchronizer by the read domain's copy registers,
       whose load is qualified by the synchronized RUN with no frame active
       and no copy held (qualified)
     - multi-bit crossing without a protocol, waived with evidence as a
       qualified, quasi-static crossing ("Classify the Report", Common
       pitfall)
     - Written reason. Configuration is written only while RUN = 0 and the
       synchronized ACTIVE = 0, and ROLE_RESTART and TAP_CLEAR are written
       in the same write as RUN. The read domain copies only while the
       synchronized RUN is 1, with no frame active and no copy held. The
       copy follows a RUN = 1 write within about 3 ns (1.0 ns of path and two
       ``clk_rd`` edges), and no write can change a field sooner than 8 ns
       after it, so the sampled values have been stable for longer than the
       1.0 ns skew bound.
       Evidence: the fabreset, reconfig and runcycle runs and the max-delay
       constraint. The reason no longer holds if a configuration field is
       ever written with RUN = 1 or read by the read domain outside the copy.
   * - snapshot bank, read to fabric (``u_ctrl.snap_*`` to
       ``u_ahb.HRDATA``)
     - taps, offset, frequency and state of both sides loaded at one
       ``clk_rd`` edge behind a clock gate, without reset, and read by the
       fabric only while SNAP_VALID is 1 (qualified)
     - multi-bit data qualified by a handshake, waived with evidence
     - The bank loads only on a request, and SNAP_VALID is set only from the
       synchronized acknowledge matching the request, after the load. The
       bank therefore holds still whenever the fabric can read it, until the
       next request, which first sets SNAP_BUSY and makes the words read 0.
       The bank has no reset and its gate does not open on reset, so a
       read-domain reset leaves a completed snapshot readable. Evidence: the
       workload, roles and rdreset_sweep runs.
   * - ``rst_rd_n`` and ``HRESETn``
     - ``itic_rst_sync`` in each domain: asynchronous assertion, release
       after two edges of the domain's clock, bypassed by ``test_mode``
       (reset)
     - reset synchronizer present, accept as a confirmed negative ("Classify
       the Report", Answer key)
     - This is the structure that the "Reset crossing" class asks for. The
       synchronizer flip-flops are not scanned, and no scan chain ends on
       them.
   * - fabric reset into the read domain (``u_rst_fab.stage2_n``)
     - the fabric's synchronized reset, synchronized again by ``itic_sync``
       without reset in ``clk_rd`` (reset)
     - reset crossing with a synchronizer in the destination, accept
     - It is used only to clear the event toggles while the read domain is
       in reset as well, which happens at power-up. A read reset alone
       leaves the toggles as they are.
   * - ``HRESETn`` at the AHB-Lite slave (``HRESETn`` to ``u_ahb.phase``)
     - read directly, without the synchronizer (other)
     - reset crossing, waived with evidence
     - Written reason. ``HRESETn`` is released on an ``HCLK`` edge by the
       reset controller. While it is low the slave only forces
       ``HREADYOUT`` high and clears the pending transfer. No flip-flop is
       reset or released by ``HRESETn`` directly.
       Evidence: the fabreset run, which releases ``HRESETn`` 0.1 ns after
       an ``HCLK`` edge. The reason no longer holds if the reset controller
       releases ``HRESETn`` off the ``HCLK`` edge.

Hand-off views
--------------

The views are built by ``make`` from the final design into
``build/handoff/``. The final design is the routed route-7 database, or the
last ECO variant if ``make eco`` has been run since (``build/pnr/final.source``
names it). The Liberty views take the SRAM timing from the kit's typical-only
model, so their SRAM arcs are estimates.

==================================================  ==================  ===========================
view                                                make target         file in ``build/handoff/``
==================================================  ==================  ===========================
GDS, merged with the cells and SRAMs                ``make gds``        ``itic.gds``
LEF abstract                                        ``make lef``        ``itic.lef``
Liberty at SS and at FF, each corner timed alone    ``make lib``        ``itic_ss.lib``,
on the extracted wires                                                  ``itic_ff.lib``
gate-level netlist with scan                        ``make netlist``    ``itic.v``
SPEF of the routed wires                            ``make spef``       ``itic.spef``
SDC of the functional mode, as written by the flow  ``make sdc``        ``itic.sdc``
all of the above                                    ``make handoff``
==================================================  ==================  ===========================

The scan-shift constraints are not among the views. You take them from
``constraints/shift.sdc``. The written pin order (``pins/west.txt`` and
``pins/south.txt``) is part of the hand-off and is committed.
