..
   ==================================================================
   r68_release_2_3.rst   Layout, sign-off, hand-off and CI of release 2.3
   ==================================================================

=============================================================
r68 to r71: layout, sign-off, hand-off and CI of release 2.3
=============================================================

1. Layout (r68)
===============

A clean clone of commit f07b01c, with build/ linked to an empty cache
folder, built the layout with ``make final THREADS=8`` in about 18 minutes.
The final DEF has SHA-256 01b9141aa2a32b99.... The flow's final report gave
the figures of the following table at 900 MHz, against the trial layouts
of r67 (runs/r66_mends_2_3.rst).

=========================  ============  ============  ============
Figure (ps)                r67, 2.2 RTL  r67, f4ed680  r68
=========================  ============  ============  ============
setup, func SS             +60.1         +87.7         +91.1
hold, func FF              +15.7         +16.0         +15.6
setup, shift SS            +835.4        +832.2        +842.0
=========================  ============  ============  ============

The clock gates' enables keep +127.2 ps of setup at SS and +34.8 ps of
hold at FF over 215 gates. The layout holds 12,993 sequential cells, 215
clock gates and 10 macros; the eight chains hold 1,613 or 1,614 flip-flops
each.

2. Sign-off (r69)
=================

Commit 870e7c8 adds the testbench and the planted faults to f07b01c and
changes no input of the layout. In the same clone, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` kept every stage of the flow and ended::

    SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dmttx_lane-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    18 passed, 0 failed

The 800 MHz command took 3,947 s and the 900 MHz one 3,394 s, side by
side. The faults check caught each of the six planted faults::

    PASS  faults       6 of 6 items passed, 425 s

with the first errors given in runs/r66_mends_2_3.rst, section 3. Release
2.2's planted fault of the clip interrupt is not in the configuration, so
it was not planted. The sign-off's figures are given in the following
table.

==============================  ==================  ==================
Figure                          800 MHz             900 MHz
==============================  ==================  ==================
setup func SS / TT / FF (ps)    +227.7 / +281.1 /   +88.8 / +142.2 /
                                +313.6              +174.7
hold func SS / TT / FF (ps)     +36.4 / +24.3 /     the same
                                +15.2
setup shift SS (ps)             +842.1              +842.1
power at TT (mW)                58.72               64.02
IR drop                         1.28%               1.37%
mutants caught                  93.3%, control 95%  93.3%, control 95%
clock-pin slew (ps)             48.1                48.1
==============================  ==================  ==================

The rtl check noted "431 of 39825 compare points rest on 20000 random
cycles", the drc check ran 46 of 228 windows with 0 violations and 52,009
stock markers, and the mutant survivors were 2 (the start-reserve entry
for lengths 12 to 15, bank 1), 9 and 100. The project's steps gave: latency
83 cycles at n = 1, 20, 35 and 36 at both periods; four-state reset 0
unknown outputs; SLVT 4.01%; scan chains shifted with 0 mismatches; the
final netlist proved equal to the RTL in 64 s; the reserve between
registers +237.6 ps at 800 MHz and +98.7 ps at 900 MHz (floor 60 ps), at
u_matcher1.u_decode_loop.quotient2_q[15]; the core tree 245.4 ps insertion
and 28.2 ps skew at SS over 12,530 sinks; the Gray pointers at most
129.9 ps and 19.6 ps of spread at SS.

3. Hand-off (r70)
=================

``make handoff THREADS=8`` in the same clone, started while the sign-off
commands ran, wrote every view in 596 s and ended::

    handoff: 900 MHz, shift at FF: PASS, 246 ports (237 timed, 8 held, 1 unconnected), largest difference setup 0.000 ps, hold 0.000 ps, tolerance 1.0 ps
    handoff: PASS, views in build/handoff

All eight comparisons (two grades, two modes, SS and FF) gave 0.000 ps.
The abstract is 40,768 bytes, the size of release 2.1's; it was not
compared byte for byte, since no earlier release was rebuilt here.

4. CI (r71)
===========

.. code-block:: text

    ci-function-800: passed in 1134 s
    ci-function-900: passed in 190 s
    ci-flow: passed in 162 s
    ci-model: passed in 51 s
    ci-clip-proof: passed in 7 s
    check-floorplan-bad: passed in 1 s
    equivalence: passed in 69 s
    ci-early-800: passed in 428 s
    ci-early-900: passed in 435 s
    check-floorplan-spares-bad: passed in 210 s
    10 passed, 0 failed

.ci/run from a fresh clone of 5c7fd74 with an empty HOME took 26 minutes
15 seconds, side by side with r69 and r70, over CI's 20-minute limit; run
alone it has not been timed in this release.

5. Not run
==========

No other DRC seed was drawn on this layout. The four-state simulator was
not run on the new bench parts. No earlier release was rebuilt, so the
abstract and the Liberty models were not compared with release 2.2's.
