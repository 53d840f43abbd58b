..
   ==================================================================
   r61_drc_change.rst   DRC windows of the clip interrupt's nets
   ==================================================================

==========================================
r61: DRC windows of the changed nets
==========================================

1. Windows
==========

The sign-off's drc check runs the deck on 46 of the die's 228 windows of
about 10 um, and ``--seed N`` draws another sample (r57). The changed
layout of the working build (r60, final DEF SHA-256 d1d9622ad633bab0...)
was judged here. tests/drc_windows/change_windows.py read the wiring of the
46 changed nets of the change list and found that they touch 18 windows,
given below as column and row, counted from the die's south-west corner,
with the number of changed nets in each.

.. code-block:: text

    (5, 11) 1   (6, 10) 1   (6, 11) 1   (7, 10) 1   (8, 10) 1   (9, 10) 1
    (10, 8) 9   (10, 9) 7   (10, 10) 3  (11, 8) 1   (11, 9) 29  (11, 10) 7
    (12, 8) 17  (12, 9) 6   (12, 10) 2  (13, 9) 2   (14, 9) 2   (14, 10) 1

The windows in rows 10 and 11 west of column 10 hold the routes of the tie
and scan nets of the used flip-flops and of net1095 towards their far
loads.

2. Seeds
========

The clips of seeds 0 to 20 were written and placed with
tests/drc_windows/locate_windows.py, each run stopped once its 46 clips
were written (about 2.6 minutes each, four side by side). Every draw placed
its 46 clips on 46 grid places. Seeds 9, 5, 0, 15, 2 and 6 together draw
all 18 windows, and were then run in full, six side by side, as
``signoff run signoff/dmttx_lane_metal.toml --only drc --seed N -j 2`` with
an output folder each. The results are listed in the following table.

====  ==========  ==========  =============  ========  =================================
Seed  Verdict     Violations  Stock markers  Time (s)  Windows of the change drawn
====  ==========  ==========  =============  ========  =================================
9     PASS        0           52,606         1,250     (5, 11) (6, 10) (10, 9) (11, 10)
                                                        (12, 8) (12, 9) (12, 10)
5     PASS        0           53,630         1,337     (6, 10) (7, 10) (10, 10) (11, 9)
                                                        (14, 10)
0     PASS        0           51,788         1,280     (8, 10) (10, 8) (12, 9) (14, 9)
15    PASS        0           54,118         1,299     (6, 11) (9, 10) (11, 9) (12, 8)
                                                        (12, 9) (14, 10)
2     PASS        0           54,300         1,290     (6, 10) (11, 8) (11, 9) (12, 10)
                                                        (14, 10)
6     PASS        0           53,105         1,318     (5, 11) (7, 10) (11, 10) (12, 9)
                                                        (13, 9)
====  ==========  ==========  =============  ========  =================================

change_windows.py failed, as it must, on the placements of seed 0 alone
("FAIL 14 of 18 windows of the change undrawn by 1 runs") and on the
places file of a draw that was still being written ("no grid or no PASS
line"). Each full run gave "PASS drc 3 of 3 items passed". The clips of each full
run were placed again after it ended, 46 on 46 places each, and
change_windows.py on those six placements printed "PASS all 18 windows of
the change drawn by 6 runs". Stock markers lie in the 15 to 17 rules that
stock blocks break too, which the command counts and does not judge.

The clean sign-off run (r62) rebuilt the same layout; its own drc check
ran at the default seed, as every sign-off run does.
