Scan enable tree
================

Route-10 signed off with the worst scan_en transition close to the Liberty's
default_max_transition of 320 ps, which sign-off applies. The buffers on
scan_en were left to placement and repair. While ``func.sdc`` holds scan_en
at 0 by case analysis, the placement estimate gives its nets no slew, so
repair most likely never saw them, and the next change of parasitics could
have failed the limit.

``flow/scan_tree.tcl`` now builds the tree after global placement and scan
stitching, ahead of the first repair (``PRE_RESIZE_TCL``). It removes what
placement had put on scan_en and places BUFx12 stages at the centroids of
their loads: leaves of at most 48 pins in 15 um tiles, branches over tiles
that double at each level, and a root at the pin with one repeater on the way
to the top of the tree. The sizes are derived in the script's header from the
SS Liberty. The tree's cells and nets are kept out of repair, and the script
stops the flow if its own estimate of the worst slew exceeds 200 ps.

Both layouts below were run from the route-10 netlist with 4 threads, in
separate build folders, and measured with ``signoff run --only
electrical,slack`` on each.

==================================  =====================  ======================
figure                              without the tree       with the tree
==================================  =====================  ======================
scan_en worst transition, SS        274.4 ps               95.2 ps
buffers on scan_en                  675                    314
depth from the pin                  18                     7
largest fanout                      48                     48
insertion delay, SS                 36.5 to 1431.0 ps      365.9 to 478.9 ps
setup / hold, sign-off              +27.7 / +8.7 ps        +28.7 / +8.9 ps
standard cells                      55,091                 54,743
==================================  =====================  ======================

The 308 to 314 ps quoted for route-10 came from an earlier sign-off timing run
whose netlist differs from the one that route-10 was built from, so the
first column, 274.4 ps, is the figure measured on the same netlist. The layout
with the tree was run twice from a clean folder and gave the same DEF.

On route-11, the first layout of the final RTL, the flow's report gives a
worst scan_en slew of 107.7 ps and 324 buffers in 7 levels.
