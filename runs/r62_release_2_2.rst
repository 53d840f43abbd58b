..
   ==================================================================
   r62_release_2_2.rst   Clean sign-off of release 2.2 and its hand-off
   ==================================================================

=============================================
r62 to r65: sign-off of release 2.2
=============================================

1. Runs
=======

Release 2.2 is release 2.1's layout with the clip interrupt made in metal
alone (doc/plan.rst, section 17). The runs of this record are listed in
the following table. r62 to r64 ran in one clean clone of the repository
with its build folder linked to an empty cache folder, at 8 threads.

======  ========  ==============================================================  =====================
Run     Commit    Command                                                         Result
======  ========  ==============================================================  =====================
r62     aea2fa0   ``make signoff SIGNOFF_FLAGS=--record THREADS=8``               22 passed, 0 failed
r63     1f00bb6   ``signoff run signoff/dmttx_lane_metal.toml --release``, and    section 4
                  the same with signoff/dmttx_lane_metal_900.toml
r64     1f00bb6   ``make handoff THREADS=8``                                      section 5
r65     see 6     .ci/run (``make ci``), fresh clone, empty HOME                  section 6
======  ========  ==============================================================  =====================

Commit 1f00bb6 adds to aea2fa0 the rows that r62 recorded in
runs/signoff.csv, the records r59 to r61 and documents, and changes no
input of a layout stage.

2. Layout
=========

r62 built release 2.1's layout from the empty build folder and then the
change. Both final DEFs are those of the working build: release 2.1's has
SHA-256 3be2816e414cc389... (r53, r57; the step release-2.1-def checks it)
and the changed one d1d9622ad633bab0... (r60, r61). The stages took 12 s
(synthesis), 2 s (floorplan), 53 s (placement), 217 s (tree), 99 s and 38
s (global and detailed routing), 139 s (ECO), 96 s (final), and then 31 s
for the change, 84 s for its final stage, 1 s for the spare report of the
changed database and 10 s for the synthesis of the patched copy.

3. Sign-off and project steps (r62)
===================================

The sign-off command gave::

    SIGNOFF PASS dmttx_lane-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dmttx_lane-metal-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 2,810 s and 2,396 s, side by side. frozen passed 6 of 6 items at both
grades, with cells added, removed, resized and moved all 0 (the goals of
0 passed). The planted fault axi_reset_clears_clip was caught by the
resets run ("faults 1 of 1 items passed"), and mutants passed with 29 of
30 and 19 of 20, survivors 9 and 100 as before. The sign-off's rtl check
notes "not a full proof: 431 of 38167 compare points rest on 20000 random
cycles" (IFFT butterfly registers), as in release 2.1; equiv passed 6 of
6. The figures that the runs recorded are compared with release 2.1's
(r53) in the following table.

===============================  =====================  =====================
Figure                           2.1 (r53)              2.2 (r62)
===============================  =====================  =====================
setup, func SS / TT / FF, 800    +228.0 / +281.7 /      +227.5 / +282.4 /
MHz (ps)                         +313.8                 +313.9
setup, func SS / TT / FF, 900    +89.1 / +142.8 /       +88.6 / +143.5 /
MHz (ps)                         +174.9                 +175.0
hold, func SS / TT / FF (ps)     +34.6 / +24.7 / +15.8  +34.6 / +24.7 / +15.8
worst setup end                  dac_frame_sync input   the same
cells synthesized (reference)    52,605                 52,578
cell area (um2)                  9,773.97               9,773.97
wire length (um)                 278,877                279,102
timed endpoints                  51,248                 51,254
power at TT, 800 / 900 MHz (mW)  58.55 / 63.83          58.55 / 63.83
IR drop, worst rail, 800 / 900   1.28% / 1.36%          1.28% / 1.36%
clock-pin slew at TT (ps)        50.0                   50.0
bench clip reads / samples       882 / 14,018           892 / 16,230
===============================  =====================  =====================

The worst setup end at SS is the frame-sync input at both grades, 0.5 ps
lower than in release 2.1, and the reserve step's own timing of that end
(section 3.2) is 1.2 ps lower. None of the changed nets is on that path,
so the shift comes from the parasitics around it or at its clock, which
was not traced further. The synthesized cell count is the reference
netlist's, the patched copy's; the layout's cells are release 2.1's.

3.1 Project steps
-----------------

Every one of the 22 steps passed. Their results are listed in the
following table.

==========================  ==========================================================
Step                        Result
==========================  ==========================================================
release-2.1-def             release 2.1's final DEF, SHA-256 3be2816e...
metal-paths                 24 cells; setup +378.4 ps (800 MHz) and +239.5 ps (900 MHz)
                            at SS, hold +35.7 ps at FF
latency (both grades)       83 cycles at n = 1, 20, 35 and 36 (limit 88), patched RTL
reset-x (both grades)       0 unknown output samples at seeds 1 and 2, events enabled
                            0x7F, EVENTS read 0x44 (bits 2 and 6), irq high in 906
                            and 946 cycles
slvt                        4.03% (limit 25%)
floorplan                   every item passed; spare_usage 24 cells in 3 of 68 groups,
                            spare_dont_touch 999 gates, 68 tie cells and 68 tie nets
                            dont_touch, 136 flip-flops and 21 used gates without it
spare faults                the changed layout passed, every planted fault found
scan                        8 chains shift (1,544 each), used flip-flops in place
equivalence                 changed final.v against the patched RTL proved: 1,753
                            compare points, 12,942 and 12,636 registers, 50 s
clip proof                  every property of tests/clip_count proved
trees (both grades)         core 241.3 ps insertion, 29.7 ps skew at SS over 11,981
                            sinks (126 spare), slew 76.6 ps at SS; axi 241.7 ps
pointers (both grades)      130.7 ps and 10.5 ps at SS, 59.6 ps and 5.3 ps at FF
reserve (both grades)       +238.2 ps at 800 MHz and +99.3 ps at 900 MHz, 0 of 9
                            classes short of a spare gate
reserve-change              section 3.2
==========================  ==========================================================

3.2 Reserve before and after
----------------------------

tests/reserve timed release 2.1's layout and the changed one at SS on the
parasitics that the flow extracted from each (final.spef), and
tests/reserve/compare.py set them side by side. At 900 MHz it gave::

    Class                                       Endpoints     Under 100  100 to 150       Worst ps
                                              before  after before after before after before   after  change
    matcher decode loop                         1878   1878     0     1   210   209  +100.0   +99.9    -0.1
    IFFT butterfly products                      457    457     2     2   109   109   +99.3   +99.3    +0.0
    matcher configuration from u_lane_regs       118    118     0     0     5     5  +100.6  +100.2    -0.4
    others                                     20649  20652     0     0    24    24  +101.9  +101.8    -0.1
    ports                                        243    243     1     2    40    39   +88.9   +87.7    -1.2
    register to register                       25385  25388     2     3   492   491   +99.3   +99.3    +0.0

The other five classes did not move. At 800 MHz the same three classes
fell by the same amounts, and the worst path between registers stayed at
+238.2 ps. The change spent at most 0.4 ps of any class's reserve, and
its own paths keep +239.5 ps at 900 MHz.

4. Release runs (r63)
=====================

At 1f00bb6, in the same clone, ``signoff run signoff/dmttx_lane_metal.toml
--release -j 6`` and the same with dmttx_lane_metal_900.toml ran side by
side, each with an output folder of its own::

    SIGNOFF PASS dmttx_lane-metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dmttx_lane-metal-900: 30 passed; not applicable: antenna, rebuilt, levels, faults

record passed 19 of 19 items at both grades, so every recorded figure of
r62 was met again, and drc, mutants and the planted fault passed as in
r62.

5. Hand-off (r64)
=================

``make handoff THREADS=8`` ran beside r63 in the same clone. It kept every
stage of r62, wrote the views in 296 s and compared the constraints of both
grades in 629 s, and ended with "handoff: PASS, views in build/handoff".
Each of the 8 comparisons (two grades, two modes, SS and FF) passed with
0.000 ps of largest difference over the 246 ports. The abstract LEF
(40,768 bytes) is byte for byte the one written from release 2.1's final
database in the same run. The spare report marks 24 cells used and counts
each group's free cells, and the floorplan check passed on it with the
change list. The mask list passed in 16 s, with new geometry on V1 to V6
and M2 to M7 and M1's merged geometry unchanged (listing below), and its
planted faults each behaved as they must: a standard cell moved by one
site failed on 14 layers below M1, an added layer, a renamed top cell, a
cut file, a missing file and a time-out failed, and one added M3 shape
passed with M3 alone listed ("PASS mask_list self-test").

.. code-block:: text

    Layer    Name               Class   Shapes A  Shapes B  Placed A  Placed B     XOR um2
    19/0     M1 drawing         metal          0         0        73        94    0.000000
    20/0     M2 drawing         metal        176       209       178       262    1.153188
    21/0     V1 drawing         metal          0         0        73        94    0.054108
    30/0     M3 drawing         metal        109       182       148       264    1.899738
    40/0     M4 drawing         metal         50        91        74       148    4.595544
    50/0     M5 drawing         metal         29        67        39        78    3.689376
    60/0     M6 drawing         metal          4        19         8        38    3.713728
    70/0     M7 drawing         metal          0         6         0        12    0.301184
    PASS mask_list: 13 layers differ, all in the metal stack from M1 up

(V2 to V6 are listed in the report as well, each with new geometry.)

6. CI (r65)
===========

.ci/run from a fresh clone of 1f00bb6, with an empty HOME and only PATH,
PYTHON_EXE and FLOW_HOME in its environment, printed "11 passed, 0 failed"
and ended with exit 0 after 1,130 s. Its first steps ran beside the last
minutes of r63's 800 MHz run. The steps took: ci-function-800 843 s,
ci-function-900 151 s, ci-function-metal 158 s (metal-src, then lock,
design and bench of the patched copy at 800 MHz), ci-flow 102 s, ci-model
25 s, ci-clip-proof 6 s, check-floorplan-bad 1 s, equivalence 31 s,
ci-early-800 274 s, ci-early-900 282 s and check-floorplan-spares-bad
107 s (the changed-layout copy with its planted faults included). The
20-minute limit leaves about 70 s.

7. Not run
==========

``make signoff-2.1`` was not run in this release. Its steps are r53's,
with a reserve floor of 60 ps at 900 MHz, which passed on release 2.1's
layout and failed with a floor of 100 ps when the target was written, each
step run alone. ``make handoff-2.1`` was not run. The gate mutants were
not run again.
