..
   ==================================================================
   r29_eco_trials.rst   Trials of the clip counter ECO on release 1.1
   ==================================================================

==============================================
r29: Trials of the clip counter ECO
==============================================

1. Runs
=======

The ECO stage (plan section 13.3) was run on release 1.1's routed
database in the working build, which make final had rebuilt with a final
DEF equal to r26's (SHA-256 50bac3a6...). Each trial reran ``make
eco-layout THREADS=8`` after a change to the scripts, in 81 to 127 s. The
figures are those of the stage's final report, on parasitics extracted as
sign-off extracts them, and of its changes.rpt.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 10 18

   * - Trial
     - Change before it
     - SS setup
     - FF hold
     - Added
     - Outcome
   * - 1
     - first script; patch logic synthesized at the flow's 37.5 ps of
       setup uncertainty, hold repaired once before routing, 1 ps past
       the margin
     - +16.0
     - +14.2
     - 492
     - hold under the 15 ps margin
   * - 2
     - patch synthesized with 137.5 ps of uncertainty, hold aimed 4 ps
       past the margin
     - +34.1
     - +12.7
     - 494
     - hold under the margin
   * - 3
     - a second hold round on the layout tool's own extraction
     - -
     - -
     - -
     - stopped: release cell _058252_ moved one site
   * - 4
     - release cells locked from the first edit; the hold round moved to
       its own session on OpenROAD's extraction
     - +26.1
     - +15.0
     - 497
     - sign-off trial s1, below
   * - 5, 6
     - scan enables from the nearest branches, two a branch; the first
       round repairs no hold
     - +27.3
     - +15.0
     - 483
     - electrical, slack and frozen pass
   * - 7
     - no branch above the tree's fanout and one
     - +23.6
     - +15.0
     - 483
     - floorplan check passes

2. Causes and fixes
===================

The patch's counter is a carry chain from the flags register to 32
flip-flops. Synthesized at the flow's uncertainty, it came within 36 ps
of the clock by synthesis' estimate and 16 ps after routing; with 100 ps
more uncertainty for the wires of cells spread into free sites, its
synthesis kept the same 469 cells and the routed slack rose to +23.6 to
+34.1 ps.

The worst hold of trial 1 ran along a new scan link between two new
registers on different leaves, and in trial 2 a release path ended on a
leaf that had taken new sinks:

.. code-block:: text

   Startpoint: u_lane_regs.clip_count_q[18]$_DFF_P_ (leaf_80, 114.0 ps)
   Endpoint:   u_lane_regs.clip_count_q[23]$_DFF_P_ (leaf_103, 136.3 ps)
   ...          12.7   slack (MET)

The first repair timed these leaves with parasitics that the release's
SPEF annotates without the new pins, so it could not see either. A second
round in the same session, on the layout tool's extraction, found release
scan paths at 10.3 ps that the sign-off extraction gives as 15 ps or
more, and padded them. The hold round therefore runs in a session of its
own on the routed patch, extracted by OpenROAD as the final report and
sign-off extract it (eco/clip_hold.tcl). It added 1 to 7 buffers.

In trial 3 a repair moved release cell _058252_ (an INVx1) by one site.
Only the legalizer's own calls had been locked; now every release cell is
LOCKED from the first edit until the views are written.

3. Sign-off trial s1
====================

``signoff run signoff/dmttx_lane_eco.toml`` on trial 4's layout failed on
two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 384 s
         fail slew/func/SS: 119 pins over; worst
              u_cyclic_prefix.clip_flags_q[0]$_DFF_P_/SE 0.3604 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dmttx_lane-eco
   figures: power_mw=57.818 setup_slack_ns=0.036394 hold_slack_ns=0.015029
   SIGNOFF FAIL dmttx_lane-eco (not signed off): 28 passed; failed: electrical, record

Every other check passed, frozen (7 of 7, "frozen.except allows 69
changes"), equiv, rtl, gatesim (24 of 24), mutants (survivors 9 and 100,
as in release 1.1) and goals among them. Each group of new registers had
taken the scan enable of the one release register that its chain link
left, so two branches of the scan-enable tree drove 36 and 33 more pins.
Each new register now takes the branch of its nearest release register,
two new registers a branch at most, and no branch more than the tree's
fanout of 24 and one pins, which the floorplan check holds (it had found
26 in trial 6). With 69 branches used, a quick run of electrical, slack,
clocks, frozen and goals passed on trial 6. The record row is written by
the clean run with ``--record``.

4. Other checks on the trials
=============================

The final netlist of trial 1 was proved equal to the patched RTL in 32 s
(``make eco-equivalence``). ``make handoff-views`` on trial 4's layout
passed the constraint comparison at SS and FF in both modes and the
pointer-skew check. The clip count run of the patched testbench passed on
the patched RTL in 60 s with 624 reads (tests/clip_run). The floorplan
check did not read a routed DEF, whose route points it took for
connections, and it missed the frame-sync register behind the input and
hold buffers; both were mended in the script, and the planted faults are
still all found.
