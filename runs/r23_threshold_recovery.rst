..
   ==================================================================
   r23_threshold_recovery.rst   Why the SLVT share rose, and its recovery
   ==================================================================

=================================================
r23: Why the SLVT share rose, and its recovery
=================================================

1. Cause
========

Release 1.0 (r17) ended with 10.48% SLVT cells where r13 had 4.51%. The
SLVT cells of r17 were counted after each stage, from the synthesis
netlist and each stage's database.

==============================  ===============  ======  ======
Point in r17                    Standard cells   SLVT    Share
==============================  ===============  ======  ======
synthesis netlist               56,767           3,085   5.43%
placement, first global         59,279           2,477   4.18%
placement, chains stitched      59,950           3,233   5.39%
placement, after repair         60,384           6,702   11.10%
clock tree                      62,861           6,626   10.54%
ECO and final                   63,199           6,626   10.48%
==============================  ===============  ======  ======

The share doubled in the placement stage's setup repair. Its log names one
failing end, the scan data pin of ``u_lane_rx0.word_q[2]`` at -205.8 ps,
which no sizing can mend. With an end still failing, the repair resized
the whole design (26,339 instances, 22,684 of them to another threshold),
and moved 3,558 synthesized cells from LVT to SLVT.

The failing path starts at the lock-up latch ``scan_lockup_7_1``. The func
constraints give the latches their bound of one core period and no hold
check through ``get_cells -quiet scan_lockup_*``, which is evaluated when
the file is read, and the placement stage read the constraints before the
scan stitching made the latches. The latch's path into hrx0 was therefore
timed as an axi to hrx0 crossing with 50 ps between the nearest edges.
The clock-tree stage reads the constraints again, so no later stage and
no sign-off run saw the path. r13 had no latches. On a copy of the
stitched placement, reading the constraints after the latches exist left
no failing end and 5.29% SLVT; dropping the latch exceptions gave the
-205.8 ps path back and 12.87%.

2. Fix
======

The placement stage reads both modes' constraints again after the
stitching. Its setup repair then aims 150 ps past the clock
(``place_setup_margin``), and after the repairs of the tree and ECO stages
``flow/vt_recovery.tcl`` swaps SLVT cells to their RVT twin, or else LVT,
where every scene keeps the stage's margin (80 ps at the tree on
estimated wires, 50 ps at the ECO on extracted ones) and hold keeps the
flow's 15 ps. A twin has the same footprint and pins, so placement and
routing stand; cells that drive a clock net keep their threshold. A swap
that leaves a path under its floor is undone, and if a scene still ends
under its floor, every swap is.

3. Before and after
===================

The runs below were made on copies of the layouts, with the flow's own
timing on extracted parasitics at the final stage (setup at SS, hold at
FF, func mode, in ps) and leakage from ``report_power`` at TT. Standard
cells leak a small part of the total: the SRAM macros' typical views
give 1.289 mW.

=============================================  ======  ============  ==========  =======  =====
Layout                                         SLVT    Cells (uW)    Total (mW)  Setup    Hold
=============================================  ======  ============  ==========  =======  =====
r13                                            4.51%   -             1.3285      -        -
r17, release 1.0                               10.48%  81.5          1.3705      +162.5   +15.0
r17 with the constraint fix alone              5.22%   41.3          1.3303      +33.0    +15.0
r17 with fix, margin and recovery              1.29%   27.2          1.3162      +50.0    +15.1
commit ff75e5f, clock gates, plain             9.03%   67.2          1.3562      +135.1   +15.1
commit ff75e5f with fix, margin and recovery   1.39%   27.6          1.3166      +50.2    +15.1
=============================================  ======  ============  ==========  =======  =====

Most of r17's setup slack of +164 ps came from the accidental whole-design
sizing; with the fix alone it is +33 ps. The recovery keeps 50 ps at SS on
purpose, and the standard cells leak a third of what they did. The
whole-chip leakage falls by 3 to 4% only, because the macros dominate it.

4. What was not run
===================

These layouts were judged by the flow's timer at its four scenes; TT was
measured but is not a scene of the flow, and sign-off ran only on the
release layout of this change. Each margin comes from one run, and the
swaps' effect on the implant boundaries between neighbouring cells was not
checked apart from the sign-off DRC of the release layout.
