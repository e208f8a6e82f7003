Sign-off of releases 1.0 and 1.1 on clean-9's build (run signoff-10)
====================================================================

The release runs of itic and itic_eco1 in clean-9 were ended by the end of
that session in their planted faults. Both were run again with the release
bars on the same build, from a clone of commit e68786b, which differs from
clean-9's commit 945fa1c only in records, documents and ``tb/pending``,
whose one 'tool:' row (itic_eco1's rtl check) it takes out. The clone's
``build/`` was a link to clean-9's build folder, whose six netlists and
final DEFs have the hashes in ``runs/clean-9.rst``; nothing was rebuilt.
From 15:11, side by side, nothing else on the machine but two testbench
builds and 96 phase runs at low priority (``doc/verification.rst``,
Read-reset crossings)::

    signoff run signoff/itic.toml -j 7 --release --out ...
    signoff run signoff/itic_eco1.toml -j 7 --release --out ...

=========================  ===================================================
configuration              verdict
=========================  ===================================================
``signoff/itic.toml``      SIGNOFF PASS at 19:29, 30 passed: rtl 7 of 7,
                           mutants (30 of 30, control 20 of 20), faults 12
                           of 12, record 18 of 18
``itic_eco1.toml``         SIGNOFF PASS at 20:24, 31 passed: frozen 7 of
                           7, rtl 7 of 7, mutants (30 of 30, control 20 of
                           20), faults 3 of 3, record 18 of 18
=========================  ===================================================

The rtl check of itic_eco1 passed all 7 items in 7,720 s without the
'tool:' row, on the netlist that failed it in clean-8 under the load of
three sign-off runs. The report.json of itic says ``"release": true`` and
version 1.6d, with setup +24.8 ps at SS, hold +6.8 ps at FF, power
60.85 mW (estimate), 49,799 placed cells and coverage 98.78 % of lines and
97.80 % of branches, as in clean-6; that of itic_eco1 says setup +24.6 ps,
hold +6.9 ps, 60.88 mW, 50,044 placed cells and 99.03 / 98.37 %. The
verdict lines are in
``runs/signoff-10.txt``.
