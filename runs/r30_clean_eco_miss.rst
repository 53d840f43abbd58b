..
   ==================================================================
   r30_clean_eco_miss.rst   Clean rebuild of release 1.2, a step's miss
   ==================================================================

=================================================
r30: Clean rebuild of release 1.2, a step's miss
=================================================

1. Run
======

A fresh clone of commit e4d4e29, with build/ linked to an empty cache
folder, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. make final
rebuilt release 1.1's database in about 12 minutes, with a final DEF equal
to r26's (the release-1.1-def step passed), and the ECO stage gave a final
DEF equal to trial 7 of r29, with 483 cells added and none removed,
resized or moved. The sign-off command passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 282 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=51815 power_mw=57.817 setup_slack_ns=0.033912
            hold_slack_ns=0.015031
   SIGNOFF PASS dmttx_lane-eco: 28 passed; not applicable: lock, antenna,
            rebuilt, levels, faults, record

The lock check was not applicable in this run. The clone could not reach
the locked files, so the lock check had nothing to compare, and its line
is left out of the excerpt above. The next run, r31, was made in a clone
that reaches them, and its lock check passed.

2. Miss and fix
===============

The project's steps that followed passed up to the latency probe, which
did not build:

.. code-block:: text

   sh: 1: make SIGNOFF_RELEASE=1.2: not found
   FAIL latency: the latency probe does not build
   signoff-latency: FAILED in 2 s

make signoff handed the release to its steps inside the MAKE variable,
which the steps export, and the simulator's --binary builds run $MAKE as a
command. The release now goes to the steps as an environment variable of
its own (commit 36be4f3). The run was stopped in the scan step, which
builds with the same simulator; the steps after it did not run.

3. Figures of the run
=====================

The steps that ran gave the figures below; the clean run r31 repeats
them.

==========================  ===========================================
Step                        Result
==========================  ===========================================
release-1.1-def             equal, 50bac3a6...
signoff-command             SIGNOFF PASS, 1,052 s
signoff-pointers            124.4 ps, 11.2 ps at SS (limit 1,000, 150)
signoff-trees               core 249.1 ps, skew 31.9 ps at SS, 11,855
                            sinks (69 new), axi to core -28.0 ps
signoff-slvt                1.39%
signoff-floorplan           every check passed, chains 1,518 to 1,554
signoff-latency             did not build
signoff-reset-x             passed, 0 unknown outputs
==========================  ===========================================
