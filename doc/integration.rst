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
uncertainty is 8 ps on both. These budgets apply in the functional mode. In
scan shift both clocks run at 10.0 ns, and the limits give the ports only
their driver and load. Clocks, resets and test ports have no delay budget in
either mode.

Every stream port is registered next to the pin, and the AHB-Lite slave
registers its write check, so no path runs from ``HWDATA`` to ``HRESP``.

Resets
------

Each domain has its own reset input and its own synchronizer. Assertion is
asynchronous, release comes two edges of the domain's own clock later, and
``test_mode`` bypasses the synchronizer in scan test. The flip-flops behind it
are reset synchronously, so the domain's clock must run while its reset is
low. The outcome of every reset case is tabled in :doc:`interface`, Resets,
and you should release each reset only with its clock running.

When ``rst_rd_n`` alone is asserted, the frame in progress ends. Taps, loops,
the role index and the sets' complete flags are cleared, the read domain
drops its configuration copy, and ACTIVE falls. Stream inputs are ignored and
``smp_out_valid`` is 0 from the assertion until two ``clk_rd`` edges after
release. The fabric keeps its registers, sets RD_RESET in STATUS and ends an
open snapshot request with SNAP_INVALID. With RUN still 1 the read domain
copies the configuration again. Because every set has lost its complete flag,
each side stays disabled (UP_STALE or LO_STALE) until its set has been
captured again, so cancellation resumes only after the neighbour tracks have
been read once more.

When ``HRESETn`` alone is asserted, the registers return to their reset values
and RUN is 0. The read domain finishes its current frame on the copy it holds
and then stops. While ``HRESETn`` is low, ``HREADYOUT`` is 1 and any transfer
in progress is abandoned. A transfer whose address phase falls in the first
cycle after release is held with ``HREADYOUT`` low until the fabric logic is
out of reset, and then completes. The synchronized ACTIVE resets to 1, so
configuration writes and RUN = 1 are refused for about three ``HCLK`` cycles,
until the real value has crossed.

Clock-domain crossings
----------------------

``clk_rd`` and ``clk_fab`` are asynchronous. Every crossing below is to be
constrained with ``set_max_delay -ignore_clock_latency`` of 1.0 ns and
``set_false_path -hold``, so the bits of one crossing arrive within 1.0 ns of
each other. The classes are those of *CDC classification: finding classes,
severity and typical fixes* (the finding-class table), and the verdicts (fix,
waive with evidence, or accept with a reason) follow *CDC & RDC course,
Capstone: Sign Off a Multi-clock Peripheral*, "Classify the Report" (Severity,
and Answer key). Apart from the read reset of the snapshot bank, no crossing
needs a fix. The structural crossing
check of sign-off has not run yet, because the RTL of the crossings is not yet
written, so the table gives the expected finding for each crossing, not a
report.

.. list-table::
   :header-rows: 1
   :widths: 15 25 17 43

   * - crossing
     - scheme
     - class and verdict
     - reason
   * - RUN, fabric to read
     - ``itic_sync`` in ``clk_rd``, reset value 0, fed straight from the CTRL
       flip-flop
     - synchronized single-bit level, accept
     - RUN is a register output with no logic before the synchronizer. It
       changes at most once per AHB write, and every write has a wait state,
       so it holds for at least 8 ns, many ``clk_rd`` periods.
   * - ACTIVE, read to fabric
     - ``itic_sync`` in ``clk_fab``, reset value 1
     - synchronized single-bit level, accept
     - ACTIVE is a register output. The fabric uses it to refuse writes and
       shows it in STATUS. Between back-to-back frames it can be low for only
       a few ``clk_rd`` cycles, which the fabric may miss, but that happens
       only while the read domain still sees RUN = 1. The reset value 1 makes
       a fabric reset refuse writes until the real value has crossed.
   * - configuration copy, fabric to read
     - FRAME_LEN, LAGS, GAINS, ROLE_LEN, ROLE0 to ROLE3 and LOCK_THR are
       sampled without a synchronizer by the read domain's copy registers,
       whose load is qualified by the synchronized RUN
     - multi-bit crossing without a synchronizer, waived with evidence as a
       qualified, quasi-static crossing ("Classify the Report", Common
       pitfall)
     - Written reason. Configuration is written only while RUN = 0 and the
       synchronized ACTIVE = 0, and it is copied only at a synchronized RUN
       edge with no frame open. The last configuration write ends at least
       one write, 8 ns, before RUN rises, and the next can start only after
       RUN has been written to 0 again, at least 8 ns after it rose. The copy
       is taken within about 3 ns of the rise (1.0 ns of path and two
       ``clk_rd`` edges), so the sampled values have been stable for longer
       than the 1.0 ns skew bound. Evidence: the fabreset and reconfig runs
       and the max-delay constraint. The reason no longer holds if a
       configuration field is ever written with RUN = 1 or read by the read
       domain outside the copy.
   * - snapshot request, fabric to read
     - toggle in ``clk_fab`` on each accepted SNAP write, ``itic_sync`` and
       an edge detector in ``clk_rd``
     - event carried by a toggle, accept
     - A SNAP write is refused while SNAP_BUSY is 1, so the toggle changes
       at most once per completed handshake and holds for its whole round
       trip.
   * - snapshot acknowledge, read to fabric
     - toggle in ``clk_rd`` after the bank has loaded, ``itic_sync`` and an
       edge detector in ``clk_fab``
     - event carried by a toggle, accept
     - The read domain toggles it once per request, and no new request can
       arrive before the fabric has seen this edge.
   * - snapshot bank, read to fabric
     - taps, offset, frequency and state of both sides loaded at one
       ``clk_rd`` edge behind a clock gate, read by the fabric only while
       SNAP_VALID is 1
     - multi-bit data qualified by a handshake, waive with evidence
     - The bank loads only on a request, and SNAP_VALID is set only from the
       synchronized acknowledge, after the load. The bank therefore holds
       still whenever the fabric can read it, until the next request, which
       first sets SNAP_BUSY and makes the words read 0. A read-domain reset
       is the exception: as :doc:`spec` stands, the reset reaches the bank
       through its clock gate and clears it while SNAP_VALID may still be 1.
       This is a reset-domain crossing ("Reset crossing" in the finding-class
       table) and stays open until the bank is kept out of the read reset or
       the fabric stops reading it first.
   * - frame start and frame end events, read to fabric
     - one toggle each in ``clk_rd``, ``itic_sync`` and an edge detector in
       ``clk_fab``, counted in EVENTS
     - event carried by a toggle, accept
     - Frames start at least about 76 ``clk_rd`` cycles apart (one group,
       the 7-cycle pipeline, 64 cycles of drain and the prefetch), so each
       toggle level lasts many ``HCLK`` periods and no edge is lost.
   * - read-reset flag, read to fabric, with its acknowledge back
     - flag set in ``clk_rd`` while the read domain is in reset, synchronized
       into ``clk_fab``, cleared when the fabric's acknowledge has crossed
       back
     - reset crossing closed by a handshake, accept
     - The flag is held until the fabric acknowledges it, so a read reset
       shorter than one ``HCLK`` period is still seen. RD_RESET in STATUS
       records it until software clears it.
   * - toggles against the read-reset flag, in the fabric
     - each received toggle edge is delayed until the flag, crossing on its
       own synchronizer, is sure to have arrived, and an edge that arrives
       while the reset is being handled is discarded
     - reconvergence of two synchronized signals, accept with the skew bound
     - A read reset clears the toggles, and the two synchronizers can resolve
       a cycle apart. Delaying the toggle edge bounds the skew, so the flag is
       always seen first and the reset makes no false count or false
       acknowledge. Evidence: the rdreset_sweep run, which moves resets of 1
       to 3 cycles across the ``HCLK`` phase.
   * - ``rst_rd_n`` and ``HRESETn``
     - ``itic_rst_sync`` in each domain: asynchronous assertion, release
       after two edges of the domain's clock, bypassed by ``test_mode``
     - reset synchronizer present, accept as a confirmed negative ("Classify
       the Report", Answer key)
     - This is the structure that the "Reset crossing" class asks for. The
       synchronizer flip-flops are not scanned, and no scan chain ends on
       them.

Hand-off views
--------------

The views below are to be built by ``make`` from the final routed database. None
has been built yet. The Liberty views take the SRAM timing from the kit's
typical-only model, so their SRAM arcs are estimates.

======================================  ==================  ===============
view                                    make target         status
======================================  ==================  ===============
GDS, merged with the cells and SRAMs    ``make gds``        not yet built
LEF abstract                            ``make lef``        not yet built
Liberty at SS and at FF                 ``make lib``        not yet built
gate-level netlist with scan            ``make netlist``    not yet built
SPEF                                    ``make spef``       not yet built
SDC, functional and scan shift          ``make sdc``        not yet built
all of the above                        ``make handoff``    not yet built
======================================  ==================  ===============

The written pin order (``pins/west.txt`` and ``pins/south.txt``) is part of the
hand-off and is already committed.
