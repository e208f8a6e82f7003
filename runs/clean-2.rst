Clean rebuild of releases 1.0 and 1.1
=====================================

One ``make signoff SIGNOFF_FLAGS=--release`` was started at 03:43 from a
fresh clone of commit e0dd256, whose ``build/`` was a link to a new, empty
folder. The thread counts were those the Makefiles pin: 8 for synthesis and
layout, 6 for each of the two sign-off runs, which go side by side. It ran
synthesis, the layout and hand-off views of 1.0, the ECO and hand-off views
of 1.1, both sign-off runs with the release bars, and the own checks of both
layouts.

Rebuilt files
-------------

=======================================  ====================  ===================================
file                                     sha256 (first 16)     equal to
=======================================  ====================  ===================================
1.0 netlist, ``build/syn/itic.synth.v``  ``98315abd426557a1``  route-12 and clean-1
1.0 final DEF, ``build/pnr/final.def``   ``287f13645417f794``  route-12 and clean-1
1.1 netlist, ``build/eco/syn/...``       ``312d29f09fe4777a``  eco1-1
1.1 final DEF, ``build/eco/pnr/...``     ``3842374ba9be1adf``  eco1-1
=======================================  ====================  ===================================

Own checks
----------

Every own check of both layouts passed in the same command
(``own-checks: all passed`` and ``own-checks-eco1: all passed``): the loop
study, the four-state run, the layout and SLVT checks and their failing copy,
clocks, the scan shift and its failing copies, the view checks and their
failing copies, the SRAM read check, and for 1.1 the routed-netlist proofs
against the new netlist and the patched RTL, the floorplan and scan checks on
its DEF, the scan shift through its eight chains, the view check against
1.0's pins with the LEF equal to 1.0's, the list of removed cells and the
SLVT share.

Sign-off
--------

At 05:46, when this record was written, both sign-off runs were still
going. Every check that had ended had passed; none had failed.
The checks not listed below had not ended. The session ended with the runs,
so the release verdicts of this build were not obtained. The same command
was run again from commit 950554a as clean-3 (``runs/clean-3.rst``), and
gave SIGNOFF PASS for both releases.

Release 1.0, ``signoff run signoff/itic.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 389 s
    PASS  macros       7 of 7 items passed, 855 s
    PASS  parasitics   3 of 3 items passed, 1034 s
    PASS  electrical   13 of 13 items passed, 1034 s
    PASS  slack        42 of 42 items passed, 1037 s
    PASS  corners      11 of 11 items passed, 1037 s
    PASS  constrained  19 of 19 items passed, 2100 s
    PASS  clocks       16 of 16 items passed, 2100 s
    PASS  exceptions   3 of 3 items passed, 2100 s
    PASS  sdc          21 of 21 items passed, 2100 s
    PASS  crossings    9 of 9 items passed, 2841 s
    PASS  coverage     3 of 3 items passed, 2923 s
    PASS  power        4 of 4 items passed, 3470 s
    PASS  routing      6 of 6 items passed, 3828 s
    PASS  ir           2 of 2 items passed, 3907 s
    PASS  bench        16 of 16 items passed, 3911 s
    PASS  gatesim      24 of 24 items passed, 4241 s
    PASS  drc          3 of 3 items passed, 4300 s
    PASS  mutants      2 of 2 items passed, 4469 s
    PASS  rtl          7 of 7 items passed, 4785 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s

Release 1.1, ``signoff run signoff/itic_eco1.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  size         2 of 2 items passed, 129 s
    PASS  structure    7 of 7 items passed, 143 s
    PASS  frozen       7 of 7 items passed, 350 s
    PASS  macros       7 of 7 items passed, 411 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  slack        42 of 42 items passed, 438 s
    PASS  corners      11 of 11 items passed, 440 s
    PASS  crossings    9 of 9 items passed, 491 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  lvs          7 of 7 items passed, 522 s
    PASS  constrained  19 of 19 items passed, 1317 s
    PASS  exceptions   3 of 3 items passed, 1317 s
    PASS  clocks       16 of 16 items passed, 1317 s
    PASS  sdc          21 of 21 items passed, 1317 s
    PASS  routing      6 of 6 items passed, 3988 s
    PASS  bench        16 of 16 items passed, 4093 s
    PASS  power        4 of 4 items passed, 4481 s
    PASS  coverage     3 of 3 items passed, 4621 s
    PASS  ir           2 of 2 items passed, 5105 s
    PASS  gatesim      24 of 24 items passed, 5498 s
    PASS  rtl          7 of 7 items passed, 5609 s
    PASS  drc          3 of 3 items passed, 5672 s
    PASS  mutants      2 of 2 items passed, 5814 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s

