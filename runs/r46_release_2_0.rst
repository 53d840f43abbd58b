..
   ==================================================================
   r46_release_2_0.rst   Release 2.0: one layout at two speed grades
   ==================================================================

=============================================
r46 to r50: release 2.0, the 900 MHz grade
=============================================

1. Runs
=======

Release 2.0 builds the lane once at the 900 MHz grade, with release 1.3's
RTL, floorplan, pins, power grid, trees, clock gates and layout scripts,
and signs that one layout off at 800 MHz and at 900 MHz (doc/plan.rst,
section 15). No flow script, constraint or RTL file changed from release
1.3. The Makefile builds the stages at LAYOUT_GRADE (900), and the
sign-off has a second configuration, signoff/dmttx_lane_900.toml.

The runs are listed in the following table. r46 ran in the working build.
r47 to r49 ran in one fresh clone whose build/ folder was linked to an
empty cache folder, at 8 threads, and r50 in a clone of its own.

=====  =======  ===================================================  ==============================================
Run    Commit   Command                                              Verdict
=====  =======  ===================================================  ==============================================
r46    b20a195  ``make final THREADS=8``, then ``signoff run`` of    every check passed at both grades but
                working copies of both configurations, -j 4          record: release 1.3's setup figure at 800
                                                                     MHz had moved, and 900 MHz had no rows
r47    da40bb0  ``make signoff SIGNOFF_FLAGS=--record THREADS=8``    SIGNOFF PASS dmttx_lane, 28 passed;
                                                                     SIGNOFF PASS dmttx_lane-900, 28 passed;
                                                                     15 of 15 steps
r48    557f38c  ``signoff run signoff/dmttx_lane.toml --release``    SIGNOFF PASS dmttx_lane, 29 passed;
                and ``signoff run signoff/dmttx_lane_900.toml        SIGNOFF PASS dmttx_lane-900, 29 passed;
                --release``, side by side at -j 6                    record 19 of 19 each
r49    7df2ab5  ``make handoff THREADS=8``                           PASS, every view of both grades; 8 of 8
                                                                     comparisons passed, 0.000 ps
r50    dd75a2d  .ci/run (``make ci``), empty HOME                    9 passed, 0 failed, 739 s
=====  =======  ===================================================  ==============================================

r47 built the same final DEF as r46 (SHA-256 9ff14573...), so the layout
that r46 judged is the release layout. The DRC windows and the four-state
runs of the testbench are recorded in runs/r51_drc_windows.rst.

2. Layout at 900 MHz
====================

The flow met the 900 MHz period at every stage without a change. The
flow's own summaries at SS and FF are given in the following table
(build/flow/STAGE/summary.rpt, r46 and r47 alike).

=========================  ===========  ===========  ===========  ===========
Stage (func mode)          Setup SS     Hold SS      Setup FF     Hold FF
=========================  ===========  ===========  ===========  ===========
tree, after repair         +80.0        +34.5        +169.6       +15.0
global route, repaired     +55.1        +34.9        +173.2       +15.0
final, extracted           +49.5        +37.0        +168.9       +15.7
=========================  ===========  ===========  ===========  ===========

The +80.0 ps after the tree is the floor of threshold recovery, as in the
trial r34. Routing took 30 ps of it, and the routed ECO left setup at
+49.5 ps.

The layout is compared with release 1.3's (r42, built at 800 MHz) in the
following table. Cells, wire and slack come from the sign-off runs, hold
and repair buffers from the final DEF (instances named hold* and
rebuffer*), and SLVT from tests/slvt.

==============================  ===============  ===============  ===============
Figure                          r42 (1.3)        r47 at 800 MHz   r47 at 900 MHz
==============================  ===============  ===============  ===============
cells synthesized               51,815           52,605           52,605
standard cells placed           59,918           61,212           61,212
cell area (um2)                 9,545.4          9,641.6          9,641.6
hold buffers                    4,969            5,340            5,340
setup repair buffers            2,148            2,333            2,333
SLVT share                      1.11%            2.76%            2.76%
wire length (um)                272,602          277,327          277,327
vias                            582,244          592,075          592,075
setup func SS / TT / FF (ps)    +50.3 / +271.7   +188.9 / +278.9  +50.0 / +140.0
                                / +303.4         / +308.3         / +169.4
hold func SS / TT / FF (ps)     +36.9 / +25.3    +37.0 / +23.8    +37.0 / +23.8
                                / +16.0          / +15.7          / +15.7
setup shift SS / TT / FF (ps)   +835.8 / +892.9  +832.0 / +891.2  +832.0 / +891.2
                                / +922.7         / +922.5         / +922.5
hold shift SS / TT / FF (ps)    +36.9 / +25.4    +37.0 / +23.8    +37.0 / +23.8
                                / +16.0          / +15.7          / +15.7
clock-pin slew at TT (ps)       47.9             56.7             56.7
==============================  ===============  ===============  ===============

Synthesis at the faster period gave 790 more cells, and the repairs 371
more hold buffers and 185 more setup buffers. The SLVT share rose from
1.11% to 2.76%, against a limit of 25%. The clock-pin slew at TT rose to
56.7 ps, at u_matcher0.u_block_input.g_block[1].shaped_low_q[41], against
the limit of 60 ps. The tree builder chose a shallower core tree at this
placement: 1, 2 and 8 buffers on its upper levels above 228 leaf buffers,
against 1, 4, 12 and 13 above 211 in r42 (counted by the buffers' names in
the final DEF). This is the thinnest margin of the release.

3. Sign-off at both grades
==========================

Both configurations judge the one layout, each with its grade's
constraints. The verdicts of r47 were::

   SIGNOFF PASS dmttx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmttx_lane-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 900 MHz run's goals passed 10 of 10, among them::

   period_core_clk_ns 1.1111, period_axi_clk_ns 2.2222, period_hrx0_clk_ns to period_hrx3_clk_ns 5.078
   power_mw 63.349 (at most 72.2)

The worst setup path at 900 MHz lies in matcher 0's decode loop
(block3_q[0] to value1_q[4], +50.0 ps). The worst hold, +15.7 ps at FF,
runs from axi_bready to u_axi_slave.axi_bvalid in func and from a matcher
staging register to u_matcher0.u_decode_loop.recip1_q[6] on the scan path
in shift, at both grades. The project's steps of r47 are given in
the following table.

===========================  =============================================  =============================================
Step                         800 MHz                                        900 MHz
===========================  =============================================  =============================================
clock trees (tests/          core 239.4 ps insertion, 30.8 ps skew at SS    the same figures, constraints at 900 MHz
clock_tree)                  over 11,855 sinks (5,001 gated); axi 245.8
                             ps, 21.2 ps to core; hrx 73.9 to 78.7 ps;
                             FF core 141.9 / 21.7 ps; PASS
pointers (tests/             143.1 ps delay, 32.3 ps spread at SS; 65.3 /   the same figures; PASS
pointer_skew)                13.8 at FF; PASS
latency (tests/latency)      83 cycles at n = 1, 20, 35, 36; PASS           83 cycles at 1.1111 ns; PASS
four-state reset (tests/     0 unknown outputs, seeds 1 and 2; PASS         0 unknown outputs, seeds 1 and 2; PASS
reset_x)
scan shift                   8 chains of 1,527, every bit shifted; PASS     run once, not period-dependent
SLVT                         2.76%, limit 25%; PASS                         run once
floorplan check              every check, released pins included; PASS      run once
final-netlist proof          1,753 compare points, 199 clock gates,         run once, one netlist
                             proved in 39 s
clip proof                   every property proved by k-induction           run once, on the RTL
===========================  =============================================  =============================================

Trees and pointers give the same figures at both grades because neither
measurement depends on the period. Each grade's run reads its own
constraints and parasitics, and the reports name the grade.

The figures that change with the grade are given in the following
table, from the sign-off runs of r47.

==============================  =============  =============
Figure                          800 MHz        900 MHz
==============================  =============  =============
setup func SS (ps)              +188.9         +50.0
DAC output setup SS (ps)        +234.0         +95.1
frame-sync input setup SS (ps)  +217.4         +78.5
IR drop, worst rail             1.28%          1.36%
workload power (mW)             58.12          63.35
==============================  =============  =============

4. Paths nearest the period at 900 MHz
======================================

The setup endpoints between registers within 150 ps of the 900 MHz period
at SS are given by class in the following table. They come from a timing
of the final database in the layout tool on r47's SS parasitics at 900 MHz
(worst +49.5 ps there, 0.5 ps under the sign-off's), with the class read
from the endpoint's unit and the path's start. Port paths are left out,
since that timing did not take the port budgets' reference pins as the
sign-off does and read the DAC ports 28 ps low. The trial r34 had 882 such
endpoints after the tree, ports included.

================================================  ==========  ===========  ==========
Class                                             0 to 100    100 to 150   Worst (ps)
================================================  ==========  ===========  ==========
u_gearbox block select into matcher staging       51          377          +53.3
matcher decode loop                               195         65           +49.5
IFFT butterfly products                           104         65           +50.1
u_cyclic_prefix, clip stage into sample_q         64          6            +50.2
u_symbol_timer into u_reassembly_queue            29          26           +57.7
u_gearbox, inside                                 14          38           +57.2
into u_tone_mapper                                7           8            +51.4
matcher configuration from u_lane_regs            4           8            +50.9
others (u_ifft_input, u_ifft, u_symbol_timer)     0           30           +118.3
total                                             468         623
================================================  ==========  ===========  ==========

The DAC output and frame-sync ports keep +95.1 ps and +78.5 ps in the
sign-off (section 3).

No class fails, so none of the RTL changes that r34 proposed was made.

5. Power
========

The workload power at TT of each grade on this layout is given by part in
the following table, from the sign-off's power check (r47), beside
release 1.3's 800 MHz figure (r42) and the 900 MHz estimate of the trial
(r34, section 6).

==================  ===========  ===========  ===========  ===========
Part (mW)           r42, 800     r47, 800     r34, 900     r47, 900
                                              (estimate)
==================  ===========  ===========  ===========  ===========
clock network       3.40         3.24         3.82         3.65
sequential          10.20        10.33        11.47        11.62
combinational       10.24        10.61        11.52        11.93
SRAM macros         33.94        33.94        36.14        36.15
total, sign-off     57.79        58.12        62.96        63.35
of which leakage    1.31         1.33         1.31         1.33
goal                66.0         66.0         72.2         72.2
==================  ===========  ===========  ===========  ===========

The r34 column is its estimate without the macro access that the limits
leave out, so that it counts as the sign-off counts.

The limits fix each macro's access power at 1.5 mW, the 800 MHz figure, so
the 900 MHz sign-off leaves out 15 mW x 1/8 = 1.88 mW. With it the 900 MHz
workload comes to an estimated 65.23 mW, against r34's estimate of 64.84
mW and the goal of 72.2 mW. The SRAM part rests on the macros'
typical-only views and is an estimate. At 800 MHz this layout draws 0.33
mW more than release 1.3's, 0.50 mW in combinational and sequential cells
less 0.16 mW in the shallower clock tree.

6. Hand-off and CI
==================

r49 wrote one abstract, GDS, netlist and SPEF and, for each grade, the
models and stand-alone constraints of both modes at SS and FF and the
pointer report, in 164 s for the views and 344 s for the comparisons. Its
summary lines were::

   handoff: 800 MHz, func at SS: PASS, 246 ports (235 timed, 10 held, 1 unconnected), largest difference setup 0.000 ps, hold 0.000 ps, tolerance 1.0 ps
   handoff: 900 MHz, shift at FF: PASS, 246 ports (237 timed, 8 held, 1 unconnected), largest difference setup 0.000 ps, hold 0.000 ps, tolerance 1.0 ps
   handoff: PASS, views in build/handoff

and the six lines between them read the same. ``cmp`` found the abstract
equal to release 1.3's (r43) byte for byte, so no byte of the LEF needed
explaining. The two grades' Liberty models differ only in two values at
the 0.0001 ps level, since the grade acts only through the constraints,
and the shift views differ only in their banner.

r50 ran the nine CI steps in two groups side by side: the function runs
of both configurations (561 s with coverage and mutants at 800 MHz, 79 s
for the bench at 1.1111 ns), the flow to placement at 900 MHz (64 s), the
model, the clip proof and the planted floorplan faults, then the
equivalence proof (22 s) and the early runs of both configurations on the
placed layout (173 s and 175 s, SIGNOFF PARTIAL with 5 passed each). In
all it took 739 s.

7. Not run
==========

The gate mutants were not run again, since the RTL is release 1.3's (r45).
The clock-pin slew was not traced below the worst pin that the sign-off
names.

