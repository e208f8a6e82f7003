Routed ECO trial
================

``make eco`` was tried once on the routed route-7 database, to prove the
stage before it is needed. Route-7 meets timing, so the trial asked for a
setup margin of 30 ps (``make eco SETUP_SLACK_MARGIN=30``), which turns the
60 endpoints under +30 ps into work for the repair.

The stage extracts the routed wires, repairs setup and then hold on them,
legalizes the changed cells, drops the wires of every net on a new, resized
or moved cell, and routes those nets again, before filling the rows and
writing the fill stage of an ``eco`` variant that the flow then finishes.

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
worst setup slack, SS (flow)       +17.5 ps    +30.2 ps
total negative slack               0           0
worst hold slack (flow)            +9.7 ps     +12.5 ps
cells resized                                  104
hold buffers added                             412
nets routed again                              1,611
router markers                     0           0
run time, ECO and finish           55 s
=================================  ==========  ==========

Setup repair resized 104 cells, and the router closed its 67 first markers
in three rounds. The hold pass that follows found four ends under the 10 ps
margin and added 411 buffers, because the repair also pads ends that meet
hold narrowly. A real ECO with hold misses alone should be run with the
margin that sign-off needs and no more.

The route-7 base run stays the hand-off, and ``make finish`` was run after
the trial to export it again.
