..
   ==================================================================
   r18_release.rst   Hand-off views and the release run
   ==================================================================

=======================================
r18: Hand-off views and release run
=======================================

1. Runs
=======

In the clean checkout of r17, brought up to commit a7b64f0, which changes
only records and documents, ``make handoff`` and then
``signoff run signoff/dmttx_lane.toml --release --out build/signoff-release``
ran on the layout of r17. Every flow stage was kept, since no input had
changed.

2. Hand-off views
=================

``make handoff`` took 209 s. It reused the pointer-skew report of r17,
which had passed on the same DEF after it was written. The stand-alone
constraints of both modes set the same constraints as the project's, and
timed port by port in fresh ``sta`` sessions they agree with the project's
within 0.197 ps at SS and FF (the DAC ports, whose reference register
differs by a fraction of a ps between the two files).

.. code-block:: text

   func at SS: PASS, 246 ports, tolerance 1.0 ps
   func at FF: PASS, 246 ports, tolerance 1.0 ps
   shift at SS: PASS, 246 ports, tolerance 1.0 ps
   shift at FF: PASS, 246 ports, tolerance 1.0 ps
   handoff: dmttx_lane.lef                      40753 bytes
   handoff: dmttx_lane_func_SS.lib             653938 bytes
   handoff: dmttx_lane_func_FF.lib             646302 bytes
   handoff: dmttx_lane_shift_SS.lib            660883 bytes
   handoff: dmttx_lane_shift_FF.lib            654293 bytes
   handoff: final.gds                        98206296 bytes
   handoff: final.v                           8782519 bytes
   handoff: final.spef                      102107421 bytes
   handoff: func.sdc                             9141 bytes
   handoff: shift.sdc                            7645 bytes
   handoff: pointer_skew.rpt                    10463 bytes
   handoff: views in build/handoff

3. Release run
==============

The release run took 883 s. The record check compared the figures with
runs/signoff.csv of r17 and passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 636 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=56767 die_area_um2=22160 cell_area_um2=9761.2
            power_mw=77.555 setup_slack_ns=0.16403 hold_slack_ns=0.015052
   SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

4. Not covered
==============

The release run's DRC drew the same 46 windows as r17. The hand-off views
were read back only by ``sta`` and the layout tool; no chip-level tool has
loaded them. The timing models leave out the ``set_max_delay`` bounds on the
reset and scan ports and the pointer crossings, which doc/integration.rst
hands to the chip's constraints.
