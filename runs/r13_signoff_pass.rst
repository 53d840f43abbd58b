..
   ==================================================================
   r13_signoff_pass.rst   Whole sign-off run and the project's checks
   ==================================================================

==========================================
r13: Whole sign-off run and own checks
==========================================

1. Run
======

``signoff run signoff/dmttx_lane.toml --record --out build/signoff-run`` ran
every check on the layout of r11, with the twelve-run bench, and wrote
runs/signoff.csv. It took 13 minutes. The project's checks of
``make signoff`` then ran on the same layout and parasitics.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 734 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 786 s
   figures: bench_symbol_cycles=36 synth_cells=56767 die_area_um2=22160
            core_area_um2=21180 cell_area_um2=9693.5 power_mw=76.723
            setup_slack_ns=0.041482 hold_slack_ns=0.009082
   SIGNOFF PASS dmttx_lane: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The placed design holds 62,367 standard cells without taps and fill, at
53.3% of the core with taps and macros after the clock tree and repair.

2. Project's checks
===================

The results of the project's own checks are listed below.

=================  =========================================================
Check              Result
=================  =========================================================
pointer skew       slow: worst delay 125.5 ps, spread 18.9 ps; fast: 57.5 ps,
                   8.3 ps (limits 1,000 ps and 150 ps)
clock trees, SS    core insertion 250.0 ps, skew 28.5 ps; axi 240.4 ps; hrx
                   70.9 to 75.6 ps; axi against core at the crossings -17.4 ps
clock trees, FF    core 143.9 ps, skew 17.0 ps; axi 136.2 ps; hrx 42.2 to
                   45.1 ps; axi against core -7.3 ps
SLVT share         4.51% of standard cells
floorplan          0 of 15 checks failed
latency            83 cycles at n = 1, 20, 35 and 36
reset_x            0 unknown output samples, seeds 1 and 2
scan shift         8 chains shift (3,912, 3,912, 3,911, 156 and 4 x 64)
=================  =========================================================

3. Not covered
==============

The DRC deck ran on 46 of the die's 228 windows. Timing of paths through
the SRAMs rests on their typical-only views with a 10% derate, and their
power on the Liberty figure plus 1.5 mW each, so those figures are
estimates. Hold at FF is +9.1 ps.
