Banjul-ITIC verification
========================

The testbench (``tb/itic_tb.sv``) drives the block from case files that the
reference model writes into ``tests/cases/``, and compares every output bit in
every cycle. Directed runs for resets and the AHB-Lite slave are written in the
testbench itself from :doc:`interface`.

Case files
----------

A case file is plain text, one command per line. Lines that begin with ``#``
are comments; the first of them names the generator command and the seeds.
All numbers are hexadecimal.

===========================  ====================================================================
line                         action of the testbench
===========================  ====================================================================
``C addr data``              AHB-Lite write of data to addr; OKAY expected
``E addr data``              AHB-Lite write; ERROR expected
``Q addr data``              AHB-Lite read; data expected
``N``                        request a snapshot, poll STATUS until SNAP_BUSY is 0, expect
                             SNAP_VALID 1
``W n``                      n clk_rd cycles with every stream valid 0; smp_out_valid 0 expected
``K n``                      rst_rd_n low for n cycles; the next n+2 ``S`` lines run during and
                             after it as the spec's read-domain reset timing says
``S v s smp ev err dv dec``  one clk_rd cycle: drive smp_in_valid v, smp_in_sync s,
``ov out``                   smp_in_data smp (8 digits), err_in_valid ev, err_in_data err,
                             dec_in_valid dv, dec_in_data dec (1 digit); expect
                             smp_out_valid ov and, when ov is 1, smp_out_data out
===========================  ====================================================================

``C``, ``E``, ``Q`` and ``N`` lines stand only where the read domain is idle
(no frame active); the testbench holds every stream valid at 0 while it runs
them, and the ``W`` line after a RUN write gives the read domain time to copy
the configuration and prefetch (at least 16 cycles).

A fabric command with the prefix ``B`` (for example ``B C 004 00000001``)
is started in the background: the testbench goes on with the following ``S``
lines while the command runs on HCLK, and checks its response when it ends.
``A`` polls STATUS until ACTIVE reads 0; as ``B A`` it polls in the
background. A background command waits for the one before it to end.
