First sign-off timing
=====================

Route-6 (45,524 netlist cells, scan chains walked by nearest group) was
signed off for timing alone with
``signoff run signoff/itic.toml --only slack,electrical,clocks``, which took
15 minutes. Slack and clocks passed, and electrical failed on one item::

    FAIL  electrical   12 of 13 items passed, 338 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between:
            scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[5] and 1 more

Cause and fix
-------------

Scan stitching at placement connects each ``scan_out`` port straight to the
QN net of the last flop of its chain, which also drives functional logic, and
the scan reorder kept that connection. The scan reorder after the tree now
drives each such port from a buffer of its own (``scan_out_buffer_N``, a
BUFx4 at the port), on a net named like the port. Route-7 carries the fix.

Figures
-------

All slacks come from extracted wires, with each corner timed alone.

=====================  ==========  ==========  ==========
figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +25.6 ps    +230.5 ps   +281.5 ps
hold, func             +25.3 ps    +14.6 ps    +8.5 ps
setup, shift           +5.646 ns   +5.724 ns   +5.768 ns
hold, shift            +25.3 ps    +14.6 ps    +8.5 ps
clk_rd mean arrival    275.5 ps    203.1 ps    163.1 ps
clk_rd port skew       4.9 ps      3.9 ps      4.3 ps
=====================  ==========  ==========  ==========

The worst setup path at SS runs from ``u_lo.u_tracker.total[9]`` to
``u_lo.u_tracker.centre[4]``, inside the offset loop of the lower side. Clock
slew at TT is at most 31.4 ps (limit 60), and clock skew 15.5 ps. The worst
slew on a signal pin is 313.8 ps at an SE pin at SS, against the library
limit of 320 ps, so the scan enable tree that repair builds has little room.
The flow's own report of the same database read +14.7 ps of setup and
+8.7 ps of hold at FF, so it was 10.9 ps pessimistic on setup and 0.2 ps
optimistic on hold.
