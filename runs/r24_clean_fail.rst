..
   ==================================================================
   r24_clean_fail.rst   Clean rebuild of the gated lane, slew miss
   ==================================================================

===============================================
r24: Clean rebuild of the gated lane, slew miss
===============================================

1. Run
======

A fresh clone of commit 97e333e, with build/ linked to an empty cache
folder, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. The flow
rebuilt synthesis to GDS with a final DEF equal to that of the working
build, and the sign-off command ended in SIGNOFF FAIL on one check.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 248 s
         fail slew/func/SS: 5 pins over; worst _060251_/A 0.3495 ns (at most 0.32),
              _075352_/A 0.349 ns (at most 0.32)
         fail slew/shift/SS: 5 pins over; ...
   figures: synth_cells=51055 power_mw=57.663 setup_slack_ns=0.050769
            hold_slack_ns=0.015029
   SIGNOFF FAIL dmttx_lane (not signed off): 27 passed; failed: electrical

The run was stopped after the sign-off command; the project's checks did
not run.

2. Cause and fix
================

The five pins are the loads and the driver of ``net2788``: an INVx1 that
the placement repair put on a branch of scan_mode, at (102, 23) um, with
its four loads at x = 11 um, 20 fF of wire. scan_mode (and scan_en) is a
constant in each mode, so the flow's timer gave the net no slew and no
repair saw it; sign-off limits its slew all the same. With the case
analysis of the two ports lifted, the flow's timer showed the same five
pins (349.0 ps against 320). The placement repair of commit 42d4b41,
aiming 150 ps past the clock, had rebuffered that branch.

The ECO stage now runs ``repair_design`` with the case analysis of
scan_mode and scan_en lifted, and sets it again afterwards; in the next
layout it resized one driver, and no pin is over the limit with the case
analysis lifted. The threshold recovery also leaves every cell on no timed
path at its threshold, since it has no slack to judge a swap there
(commit 658990e).

3. Other figures of the run
===========================

Every other check passed, among them slack (setup +50.8 ps at SS, hold
+15.0 ps at FF), clocks (worst clock-pin slew 56.4 ps at TT, skew
20.9 ps), power (57.66 mW), ir (1.27%) and mutants (29 of 30, 19 of 20).
