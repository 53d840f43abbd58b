..
   ==================================================================
   r73_release_2_4.rst   Layout, sign-off, hand-off and CI of release 2.4
   ==================================================================

=============================================================
r73 to r76: layout, sign-off, hand-off and CI of release 2.4
=============================================================

1. Layout (r73)
===============

A clean clone of commit 2d6b816, with build/ linked to an empty cache
folder, built the layout with ``make final THREADS=8`` in 14 minutes
(stages of 13, 3, 66, 279, 107, 47, 225 and 115 s). The final DEF has
SHA-256 0494946f6e0f0b0c.... The flow's final report gave the figures of
the following table at 900 MHz, against release 2.3's layout (r68).

=========================  ============  ============
Figure (ps)                r68 (2.3)     r73
=========================  ============  ============
setup, func SS             +91.1         +75.4
hold, func FF              +15.6         +15.6
setup, shift SS            +842.0        +842.1
=========================  ============  ============

The worst setup end is the frame-sync input port in both. The eight more
queue rows added 520 flip-flops (13,513 sequential cells, 12,993 in r68)
and 16 clock gates (231). The clock gates' enables keep +110.1 ps of setup
at SS and +29.3 ps of hold at FF. The eight chains hold 1,678 or 1,679
flip-flops each.

2. Sign-off (r74)
=================

Commit 64adcc4 adds the testbench part, the planted fault, documents and
the floorplan step's change to 2d6b816 and changes no input of the
layout. In the same clone, ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` kept every stage of the flow and ended::

    SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dmttx_lane-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    18 passed, 0 failed

The 800 MHz command took 3,823 s and the 900 MHz one 3,042 s, side by
side. The faults check caught each of the seven planted faults::

    PASS  faults       7 of 7 items passed, 708 s

A first run of the same command at cb0d261 was stopped after its
floorplan and spare-fault steps had failed::

    FAIL utilization: 56.7% (cells 10494 um2, macros 1520 um2, core 21180 um2), target 52% +- 4

Both ran the floorplan check on the final DEF, which holds the clock tree
and the hold repair, while doc/plan.rst section 9.1 measures utilization
on the placement before the clock tree. Commit 64adcc4 gives the check the
placement for that item (53.8%, with 56.7% on the final DEF beside it),
and the run above is the second one, from the start. The sign-off's
figures are given in the following table.

==============================  ==================  ==================
Figure                          800 MHz             900 MHz
==============================  ==================  ==================
setup func SS / TT / FF (ps)    +214.9 / +277.5 /   +76.0 / +138.6 /
                                +307.4              +168.5
hold func SS / TT / FF (ps)     +38.0 / +24.1 /     the same
                                +15.6
setup shift SS (ps)             +842.1              +842.1
power at TT (mW)                58.93               64.25
IR drop                         1.28%               1.37%
mutants caught                  90.0%, control 95%  90.0%, control 95%
clock-pin slew (ps)             51.1                51.1
==============================  ==================  ==================

The worst setup end at both grades is the frame-sync input, now through
three hold buffers (two in release 2.3): its data path is 137.4 ps
against 122.8 ps. Between registers the worst is +98.4 ps at 900 MHz in
matcher 1's decode loop. The rtl check noted "428 of 41388 compare points
rest on 20000 random cycles", the drc check ran 46 of 228 windows with 0
violations and 51,831 stock markers, and the bench's twelve runs took
30.6 s of simulation. The mutant survivors were:

* 8, u_lane_read3.rd_gray_q[2] stuck at 1, the survivor numbered 9 in
  release 2.3;
* 13, bit 2 of 37 - length inverted in the start reserve of bank 1, which
  moves that bank's reserve by 2 rows;
* 21, the row_first bit of queue row 43 inverted, which matters only
  while the gearbox hunts for a start;
* 100, the shadow clip address decode stuck at 0, as in releases 1.1 to
  2.3.

Release 2.3's survivor 2 (an entry of the reserve table) is gone with the
table. The project's steps gave: latency 83 cycles at n = 1, 20, 35 and 36
at both periods; four-state reset 0 unknown outputs; SLVT 4.16%; scan
chains shifted with 0 mismatches; the final netlist proved equal to the
RTL (1,849 compare points, 49 s); the reserve between registers +237.0 ps
at 800 MHz and +98.1 ps at 900 MHz (floor 60 ps); the core tree 250.4 ps
insertion and 26.6 ps skew at SS over 13,050 sinks; the Gray pointers at
most 122.1 ps and 13.2 ps of spread at SS; floorplan utilization 53.8% on
the placement.

3. Hand-off (r75)
=================

``make handoff THREADS=8`` in the same clone, after the sign-off, wrote
every view in 362 s and compared the constraints in 767 s, ending::

    handoff: 900 MHz, shift at FF: PASS, 246 ports (237 timed, 8 held, 1 unconnected), largest difference setup 0.000 ps, hold 0.000 ps, tolerance 1.0 ps
    handoff: PASS, views in build/handoff

All eight comparisons (two grades, two modes, SS and FF) gave 0.000 ps.
The abstract, 40,768 bytes, is equal byte for byte to release 2.3's of
r70 (cmp), and the Liberty models list the same 260 pins and buses with
the same directions as release 2.3's, with new timing values.

4. CI (r76)
===========

.. code-block:: text

    ci-function-800: passed in 1128 s
    ci-function-900: passed in 189 s
    ci-flow: passed in 141 s
    ci-model: passed in 49 s
    ci-clip-proof: passed in 7 s
    check-floorplan-bad: passed in 1 s
    equivalence: passed in 49 s
    ci-early-800: passed in 345 s
    ci-early-900: passed in 353 s
    check-floorplan-spares-bad: passed in 159 s
    10 passed, 0 failed

.ci/run from a fresh clone of 64adcc4 with an empty HOME took 1,487 s
(24 minutes 47 seconds), side by side with r75, over CI's 20-minute
limit; run alone it has not been timed in this release.

5. Not run
==========

No other DRC seed was drawn on this layout. The four-state simulator was
not run on the bench parts of releases 2.3 and 2.4. No test was added for
mutants 13 and 21.
