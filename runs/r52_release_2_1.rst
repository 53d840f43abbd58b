..
   ==================================================================
   r52_release_2_1.rst   Release 2.1: spare cells and the reserve
   ==================================================================

==================================================
r52 to r56: release 2.1, spare cells and reserve
==================================================

1. Runs
=======

Release 2.1 lays the lane out again at the 900 MHz grade with 68 groups
of spare cells (doc/plan.rst, section 16) and with setup margins that
leave a reserve for changes in metal alone. No RTL, constraint, pin or
sign-off configuration changed from release 2.0.

r52 is the series of layout runs in the working build that decided the
scripts and settings, r52a to r52f, each ``make final`` from the stage
that its change touched. r53 to r55 ran in one fresh clone whose build/
folder was linked to an empty cache folder, at 8 threads, and r56 and
r58 each in a clone of its own. The DRC windows of the release layout are recorded in
runs/r57_drc_windows.rst.

=====  =======  ===================================================  ==============================================
Run    Commit   Command                                              Verdict
=====  =======  ===================================================  ==============================================
r52a   57f3b79  ``make final THREADS=8``: spares, release 2.0's      built; sign-off at 900 MHz, -j 4: the netlist
                margins                                              checks stopped and parasitics failed on the
                                                                     spare tie nets
r52b   ae116d8  ``make final THREADS=4`` in a second checkout:       built, setup +100.1 ps at SS, hold -0.6 ps at
                stage setup margins 140, 110 and 100 ps              FF on the frame-sync input
r52c   848f6d9  ``make final THREADS=8``: new grid, hold repair at   routed ECO stopped in threshold recovery
                50 ps of setup
r52d   63a1b4d  the same after a fix of the recovery                 routed ECO stopped again
r52e   b845508  hold repair in two passes, recovery skips ports      built, reg-to-reg +95.8 ps, hold +16.0 ps
r52f   7b58339  every clock gets a spare group                       built, reg-to-reg +99.3 ps, hold +15.8 ps;
                                                                     netlist checks and parasitics passed
r53    131b44a  ``make signoff SIGNOFF_FLAGS=--record THREADS=8``    SIGNOFF PASS dmttx_lane, 28 passed;
                                                                     SIGNOFF PASS dmttx_lane-900, 28 passed;
                                                                     17 of 17 steps
r54    493d153  ``signoff run signoff/dmttx_lane.toml --release``    SIGNOFF PASS dmttx_lane, 29 passed;
                and ``signoff run signoff/dmttx_lane_900.toml        SIGNOFF PASS dmttx_lane-900, 29 passed;
                --release``, side by side at -j 6                    record 19 of 19 each
r55    493d153  ``make handoff THREADS=8``                           PASS, every view of both grades and the
                                                                     spare report; 8 of 8 comparisons, 0.000 ps
r56    5dbd7d5  .ci/run (``make ci``), empty HOME                    10 passed, 0 failed, 668 s
r58    8eb2e03  .ci/run (``make ci``), empty HOME                    10 passed, 0 failed, 989 s
=====  =======  ===================================================  ==============================================

2. Layout runs
==============

2.1 Spares with release 2.0's margins (r52a)
--------------------------------------------

The floorplan placed 67 groups of 18 cells on a grid of 23 by 19.2 um,
and the place stage clocked the 134 spare flip-flops (126 core, 2 each of
axi, hrx0, hrx2 and hrx3) and stitched them into the chains. With release
2.0's margins the flow gave +80.0 ps after the tree, +55.0 ps after
global routing and +49.9 ps at SS after extraction, hold +15.9 ps at FF:
release 2.0's figures, so the spares cost no slack.

A sign-off run of the 900 MHz configuration on that layout (-j 4, every
check) stopped the checks that read the final netlist, where Yosys
reported ``Cannot add cell `\spare_0_tie' because a signal with the same
name was already created``. The tie net had its tie cell's name. Its parasitics
check failed with "67 of 66654 loaded nets have no or partial parasitics
... spare_0_tie, spare_10_tie ...", the same name clash. placement, lvs,
grid, routing, macros, electrical, slack, sdc, exceptions and drc passed.
The tie nets were named spare_K_low, and the settings name the suffix.

2.2 Stage margins (r52b)
------------------------

Release 2.0's stages repaired setup to 0 ps after the placement, and
threshold recovery stopped at 80 ps after the tree and 50 ps after
routing. r52b set the repair margins and the recovery floors to 140 ps at
the tree, 110 ps at global routing and 100 ps at the routed ECO, and hold
repair kept the same margins. Its figures, from the flow's summaries, are
given in the following table.

=========================  ==========  ==========
Stage (func mode)          Setup SS    Hold FF
=========================  ==========  ==========
tree, before repair        +132.6      -24.9
tree, after repair         +140.0      -9.1
global route, repaired     +112.9      +0.7
routed, extracted          +117.2      -0.1
final, extracted           +100.1      -0.6
=========================  ==========  ==========

The sign-off's slack and electrical checks on that layout at 900 MHz gave
setup +100.5 ps at SS and hold +0.4 ps at FF, and its clocks check a
clock-pin slew of 49.2 ps at TT (at most 60), at
u_matcher0.u_block_input.g_block[2].shaped_low_q[19]. The SLVT share, read
from the final DEF, was 4.5% by cell count.

Hold repair left two ends short. After the tree, axi_wdata[18] into
u_axi_slave.w_data_q[18] missed hold at FF by 9.1 ps; the repair reported
"1 endpoints that miss hold take setup slack, which setup repair has to
win back" and took its buffers back. After routing, the frame-sync input
dac_frame_sync into u_symbol_timer.dac_frame_sync_q missed by 0.6 ps: its
port budget leaves it near +80 ps at SS, under the 100 ps margin, so no
hold buffer could be added.

The floorplan check measured the grid's reach on r52a's placement at
15.17 um, at (92.31, 22.28) um between three groups, over the 15 um aim:
half the diagonal of a 23 by 19.2 um cell is 14.98 um, and the moves
round the halos added the rest. The grid became 22.6 by 19.2 um from
(12.6, 11.1) um, with dense points over the IFFT from x = 88 um and over
the gearbox, two points beside the DAC strip and one at each east corner.

2.3 Hold repair at 50 ps of setup (r52c, r52d)
----------------------------------------------

r52c let hold repair take setup slack down to 50 ps at every stage. Its
routed ECO stopped in threshold recovery with ``invalid command name
"NULL"``: the recovery's scene check looked up a path's registers by name
in the database, which holds names with escaped brackets. After a fix
that takes the instance from the timer (r52d), it stopped again, on a path
that starts at the frame-sync input port, whose cell is the top. The
check now skips port ends. r52d's ECO also showed the cost of a single
hold pass at 50 ps: setup fell from +94.2 ps before the ECO to +71.1 ps
after its hold repair.

2.4 Hold repair in two passes (r52e, r52f)
------------------------------------------

Hold repair now runs at the stage's margin first and then at 50 ps on the
ends that are left. r52e ended at +73.5 ps at SS on the frame-sync input
and +95.8 ps on the worst path between registers (an IFFT butterfly
product), with hold +16.0 ps at FF. No spare flip-flop took hrx1 or axi,
since no group's 12 nearest registers were mostly of either. r52f gives a
clock that no group wins to the group nearest its registers' centre
(spare_44 took axi_clk 11.6 um from it, spare_24 hrx1_clk 10.5 um), and
gave the figures in the following table.

=========================  ==========  ==========
Stage (func mode)          Setup SS    Hold FF
=========================  ==========  ==========
tree, after repair         +95.6       +15.0
global route, repaired     +85.7       +15.0
final, extracted           +88.9       +15.8
=========================  ==========  ==========

The worst setup end is the frame-sync input at each stage; between
registers the worst is +99.3 ps (u_ifft.g_stage[4] into its butterfly's
rotated_im_q[12]). The floorplan check passed every item, with 68 groups,
1,224 cells, 136 spare flip-flops (126 core, 2 of each other clock) and the
largest distance from a site to a group 14.91 um. Every planted spare
fault failed its item. The placed netlist with its spares and chains was
proved equal to the RTL in 20 s (1,753 compare points). The sign-off's
structure, crossings, equiv and parasitics checks passed at 900 MHz, and
its early run on the placement gave PARTIAL with 5 passed. r52f's
layout is the one that r53 builds from a clean clone.

3. Sign-off at both grades (r53)
================================

r53 built the layout from synthesis in a fresh clone of 131b44a with an
empty build folder, at 8 threads, to the same final DEF as r52f (SHA-256
3be2816e...). The sign-off command judged it with each grade's
configuration::

   SIGNOFF PASS dmttx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmttx_lane-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the rows of runs/signoff.csv for both configurations.
The project's steps gave "17 passed, 0 failed". They are listed in the
following table.

===========================  =============================================  =============================================
Step                         800 MHz                                        900 MHz
===========================  =============================================  =============================================
sign-off command             SIGNOFF PASS, 28 passed, 1,621 s               SIGNOFF PASS, 28 passed, 1,611 s
clock trees (tests/          core 241.3 ps insertion, 29.7 ps skew at SS    the same figures, constraints at 900 MHz
clock_tree)                  over 11,981 sinks (5,001 gated, 126 spares);
                             FF 141.3 / 15.3 ps; axi 241.7 ps, 14.1 ps to
                             core; hrx 75.0 to 80.2 ps; spare sinks core
                             126, axi 2, hrx0 to hrx3 2 each; PASS
pointers (tests/             130.7 ps delay, 10.5 ps spread at SS; 59.6 /   the same figures; PASS
pointer_skew)                5.3 ps at FF; PASS
reserve (tests/reserve)      +238.2 ps between registers at SS; PASS        +99.3 ps between registers at SS, no class
                                                                            under 60 ps; PASS
latency (tests/latency)      83 cycles at n = 1, 20, 35, 36; PASS           83 cycles at 1.1111 ns; PASS
four-state reset (tests/     0 unknown outputs, seeds 1 and 2; PASS         0 unknown outputs, seeds 1 and 2; PASS
reset_x)
scan shift                   8 chains of 1,544 (136 spare flip-flops),      run once, not period-dependent
                             every bit shifted; PASS
SLVT                         4.03%, limit 25%; PASS                         run once
floorplan check              every item, the six spare items and released   run once
                             pins included; PASS
final-netlist proof          1,753 compare points, 199 clock gates,         run once, one netlist
                             12,939 and 12,636 registers, proved in 30 s
clip proof                   every property proved by k-induction           run once, on the RTL
===========================  =============================================  =============================================

The figures of both grades are given in the following table, from the
sign-off runs.

==============================  ===============  ===============
Figure                          800 MHz          900 MHz
==============================  ===============  ===============
setup func SS / TT / FF (ps)    +228.0 / +281.7  +89.1 / +142.8
                                / +313.8         / +174.9
hold func SS / TT / FF (ps)     +34.6 / +24.7    the same
                                / +15.8
setup shift SS / TT / FF (ps)   +837.0 / +894.4  the same
                                / +924.9
clock-pin slew at TT (ps)       50.0             the same
IR drop, worst rail             1.28%            1.36%
workload power (mW)             58.55            63.83
standard cells placed           62,174           the same
cell area (um2), utilization    9,774.0, 53.7%   the same
wire length (um), vias          278,877,         the same
                                597,812
==============================  ===============  ===============

The layout is compared with release 2.0's (r47) in the following table.
Cells, area, wire and slack come from the sign-off runs, hold and repair
buffers from the final DEF (instances named hold* and rebuffer*), spare
cells from the final DEF (named spare_*), and SLVT from tests/slvt.

==============================  =====================  =====================
Figure                          r47 (2.0)              r53 (2.1)
==============================  =====================  =====================
cells synthesized               52,605                 52,605
standard cells placed           61,212                 62,174
of which spare cells            0                      1,224
others                          61,212                 60,950
cell area (um2)                 9,641.6                9,774.0
utilization                     53.1%                  53.7%
hold buffers                    5,340                  5,014
setup repair buffers            2,333                  2,231
SLVT share                      2.76%                  4.03%
wire length (um)                277,327                278,877
vias                            592,075                597,812
setup func SS / TT / FF, 800    +188.9 / +278.9        +228.0 / +281.7
                                / +308.3               / +313.8
setup func SS / TT / FF, 900    +50.0 / +140.0         +89.1 / +142.8
                                / +169.4               / +174.9
hold func SS / TT / FF          +37.0 / +23.8 / +15.7  +34.6 / +24.7 / +15.8
setup shift SS / TT / FF        +832.0 / +891.2        +837.0 / +894.4
                                / +922.5               / +924.9
hold shift SS / TT / FF         +37.0 / +23.8 / +15.7  +34.6 / +24.7 / +15.8
clock-pin slew at TT (ps)       56.7                   50.0
power 800 / 900 MHz (mW)        58.12 / 63.35          58.55 / 63.83
IR drop 800 / 900 MHz           1.28% / 1.36%          1.28% / 1.36%
==============================  =====================  =====================

The worst setup end at both grades is the frame-sync input
(dac_frame_sync into u_symbol_timer.dac_frame_sync_q). The worst hold,
+15.8 ps at FF, is the same in both modes. The clock-pin slew at TT is
50.0 ps at u_matcher1.u_block_input.g_block[1].shaped_low_q[49], 10 ps
under the limit; at SS tests/clock_tree reads 76.6 ps at the same pin,
where no limit applies. The core tree has 1, 4, 13 and 17 buffers on its
upper levels above 223 leaf buffers, counted by the buffers' names in the
final DEF (release 2.0: 1, 2 and 8 above 228), so the margin at TT did not
need the tree stage's settings to change. The sign-off's rtl check gave
"433 of 38159 compare points rest on 20000 random cycles", as in release
2.0 (432 of 38089); the final-netlist proof of the project covers it.

4. Reserve by path class
========================

The setup endpoints between registers within 150 ps of the period at SS
are given by class in the following table, from tests/reserve in r53 (the
layout tool on the sign-off run's SS parasitics at each grade), beside
release 2.0's figures at 900 MHz (runs/r46_release_2_0.rst, section 4).
The 150 ps window is empty at 800 MHz, where the worst between registers
is +238.2 ps.

================================================  ===================  ===================  ==========
Class                                             2.0, 900 MHz         2.1, 900 MHz         2.1, 800
                                                  0-100 / 100-150,     0-100 / 100-150,     worst (ps)
                                                  worst (ps)           worst (ps)
================================================  ===================  ===================  ==========
u_gearbox block select into matcher staging       51 / 377, +53.3      0 / 83, +101.2       +240.1
matcher decode loop                               195 / 65, +49.5      0 / 210, +100.0      +238.9
IFFT butterfly products                           104 / 65, +50.1      2 / 109, +99.3       +238.2
u_cyclic_prefix, clip stage into sample_q         64 / 6, +50.2        0 / 39, +100.5       +239.4
u_symbol_timer into u_reassembly_queue            29 / 26, +57.7       0 / 9, +108.3        +247.2
into u_tone_mapper                                7 / 8, +51.4         0 / 13, +101.7       +240.6
matcher configuration from u_lane_regs            4 / 8, +50.9         0 / 5, +100.6        +239.5
others                                            14 / 68              0 / 24, +101.9       +240.8
total                                             468 / 623            2 / 492, +99.3       +238.2
================================================  ===================  ===================  ==========

Release 2.0's "u_gearbox, inside" (14 / 38) is counted under others here;
tests/reserve finds no path inside the gearbox within 150 ps, and its
others are u_lane_regs' composition registers into u_gearbox (24
endpoints, worst +101.9 ps). The two endpoints under 100 ps are IFFT
butterfly products, the worst at +99.3 ps. One spare gate 15 um away costs
about 50 to 60 ps at SS, and every class keeps more than that, so a
change in metal alone on any class can be signed off at both grades. A
change of two or more spare levels, about 90 ps, would still meet the
900 MHz period on every class but leave it with under 10 ps.

The reserve cost: SLVT rose from 2.76% to 4.03% of cells (limit 25%), hold
buffers fell from 5,340 to 5,014 and setup repair buffers from 2,333 to
2,231, and the workload power rose by 0.43 mW at 800 MHz and 0.48 mW at
900 MHz, most of it in the clock network (section 5).

5. Power
========

The workload power at TT of each grade on this layout is given by part in
the following table, from the sign-off's power check (r53), beside release
2.0's (r47).

==================  ===========  ===========  ===========  ===========
Part (mW)           r47, 800     r53, 800     r47, 900     r53, 900
==================  ===========  ===========  ===========  ===========
clock network       3.24         3.65         3.65         4.10
sequential          10.33        10.39        11.62        11.68
combinational       10.61        10.57        11.93        11.89
SRAM macros         33.94        33.94        36.15        36.15
total               58.12        58.55        63.35        63.83
of which leakage    1.33         1.34         1.33         1.34
goal                66.0         66.0         72.2         72.2
==================  ===========  ===========  ===========  ===========

The clock network takes 0.41 mW more at 800 MHz: the core tree is deeper
(258 buffers against 239) and drives the 136 spare flip-flops. The 1.88 mW
of macro access that the limits leave out at 900 MHz gives an estimated
65.71 mW. The spare gates' inputs are held, so they draw leakage only.

6. Release runs and hand-off (r54, r55)
=======================================

In r53's clone, brought to commit 493d153 (runs/signoff.csv from r53
and the documents), ``signoff run signoff/dmttx_lane.toml --release`` and
``signoff run signoff/dmttx_lane_900.toml --release``, side by side at
-j 6, gave (r54)::

   SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx_lane-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check 19 of 19 in each and the lock check 3 of 3 and 2 of
2. ``make handoff THREADS=8`` at the same commit found every stage up to
date and wrote the views in 155 s; the constraint comparison of both
grades took 328 s (r55)::

   handoff: 900 MHz, func at SS: PASS, 246 ports (235 timed, 10 held, 1 unconnected), largest difference setup 0.000 ps, hold 0.000 ps, tolerance 1.0 ps
   handoff: 900 MHz, shift at FF: PASS, 246 ports (237 timed, 8 held, 1 unconnected), largest difference setup 0.000 ps, hold 0.000 ps, tolerance 1.0 ps
   handoff: PASS, views in build/handoff

All eight comparisons (two grades, two modes, SS and FF) passed at
0.000 ps. The abstract dmttx_lane.lef (40,768 bytes) equals release 2.0's
byte for byte: ``cmp`` against a copy of release 1.3's hand-off abstract,
which r49 found equal to release 2.0's, reported no difference. The
spare-cell report dmttx_lane_spares.rpt (114,030 bytes) ends with ``end
groups 68 cells 1224``; its group beside the DAC strip reads::

   group spare_64 centre 173.394 52.920 threshold LVT cells 18
   cell spare_64 spare_64_dff0 SDFHx1_ASAP7_75t_R 171.288 52.650 FS FIXED dont_touch 0 clock core_clk chain 5 position 1413
   net spare_64_low dont_touch 1 loads 33

Its flip-flops are on core_clk (126) and on axi_clk and hrx0_clk to
hrx3_clk (2 each). The models of the two grades differ in two values of
func at SS (1011.75348 against 1011.75354 ps) and nowhere else, and the
shift constraints of the two grades only in their banners.

7. CI (r56, r58)
================

.ci/run from a fresh clone of 5dbd7d5 with an empty HOME passed "10
passed, 0 failed" in 668 s, side by side with r55. Its steps took:
ci-function-800 502 s, ci-function-900 76 s, ci-flow 63 s, ci-model 19 s,
ci-clip-proof 4 s, check-floorplan-bad 0 s, equivalence 20 s, ci-early-800
and ci-early-900 163 s each, check-floorplan-spares-bad 37 s. The last
passed the six spare items on the placement and found every planted
fault: group_removed (spare_groups, spare_reach 15.74 um), cell_unfixed
(spare_places), dont_touch_cleared (spare_dont_touch),
scan_enable_floating and scan_enable_tied (scan_enable_tree and
spare_flops or spare_ties).

r58 ran .ci/run again from a fresh clone of 8eb2e03, which adds the
scripts of tests/drc_windows (not part of CI) and records, with an empty
HOME, side by side with the drc run of seed 419 (r57): "10 passed, 0
failed" in 989 s. Its steps took: ci-function-800 752 s, ci-function-900
134 s, ci-flow 98 s, ci-model 26 s, ci-clip-proof 6 s,
check-floorplan-bad 1 s, equivalence 27 s, ci-early-800 230 s,
ci-early-900 231 s, check-floorplan-spares-bad 57 s.

8. Not run
==========

The gate mutants were not run again, since the RTL is release 1.3's
(r45). No change in metal alone was made on this layout; the spare cells'
use is release 2.2's. The four-state runs of the testbench were not
repeated, since the RTL and the testbench are unchanged since r51.
