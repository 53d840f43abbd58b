..
   ==================================================================
   r57_drc_windows.rst   DRC windows of the release 2.1 layout by seed
   ==================================================================

==============================================
r57: DRC windows of the release 2.1 layout
==============================================

1. Layout and method
====================

The sign-off's drc check runs the flow's KLayout deck on a sample of the
die's 10 um windows. The die of 187.38 x 118.26 um has 228 of them (19
columns by 12 rows), and each run checks 46, a fifth. ``--seed N`` draws
another sample. Every run of this record judged the release 2.1 layout,
built in this record's working build by ``make final THREADS=8`` at
820d919, whose layout inputs are those of 131b44a: its final DEF has
SHA-256 3be2816e414cc389..., the DEF of r52f and r53, and its GDS has
97,977,826 bytes (SHA-256 583aeb5de156026d...).

The command names each window by its number only. Where a window lies
was read from its clip with ``tests/drc_windows/locate_windows.py``: the
shapes that a clip keeps touch its window, and each of the 46 clips of
every run fell on one grid place, with no place taken twice within a run.
``tests/drc_windows/coverage.py`` counts the runs that drew each window.
``tests/drc_windows/bad_inputs.sh`` was run on seed 0's clips: a missing
clip, one clip copied over another, an empty folder, a place file
without its PASS line, a place file with a FAIL line and one of another
grid each failed its script with the expected line ("PASS every planted
fault failed its script").

Each seed ran as ``signoff run signoff/dmttx_lane.toml --only drc --seed N
-j 2`` with an output folder of its own, at most six side by side, in 919
to 1,097 s each (the deck's time in the report). The seeds were picked
from the windows that they draw. The first 25 were picked from draws of
seeds 0 to 99 read in an earlier working build of this layout, which was
not kept, so those draws are not part of this record; the full runs below
give their windows again. In this record, the clips of seeds 100 to
420 were written and read without running the deck to its end (the run
was stopped once its 46 clips were written), and the seeds that drew a
window that no full run had drawn were then run in full: 102 for column
10, row 5, 149 for (18, 2), 124 for (18, 8), 213 for (0, 0), 171 for
(4, 0) and 419 for (8, 11). For each of these six seeds the full run drew
the same 46 windows as its clips alone. The first read of seed 307's
clips failed when the cache disk filled with the folders of earlier
draws, and the draws of 70 seeds from 308 to 420 stopped at the same
time; seed 307's clips were read again and placed all 46, and the 70
seeds were drawn again, after the folders were removed.

2. Full runs
============

Every full run gave ``PASS drc 3 of 3 items passed`` with 0 violations.

=====  ==========  =============  =====  ==========  =============
Seed   Violations  Stock markers  Seed   Violations  Stock markers
=====  ==========  =============  =====  ==========  =============
0      0           51,785         46     0           52,522
2      0           54,289         49     0           52,080
3      0           50,342         58     0           51,121
5      0           53,391         65     0           53,662
7      0           51,754         69     0           54,202
9      0           52,600         78     0           52,189
10     0           54,002         79     0           51,419
12     0           52,442         87     0           51,417
13     0           52,103         97     0           51,736
22     0           53,633         102    0           53,931
23     0           51,652         124    0           52,859
24     0           53,676         149    0           52,651
26     0           53,407         171    0           51,412
29     0           51,608         213    0           52,083
36     0           52,260         419    0           52,265
38     0           52,621
=====  ==========  =============  =====  ==========  =============

Stock markers lie in the 15 to 17 rules that stock blocks break too,
which the command counts and does not judge.

3. Windows drawn
================

The 31 full runs drew every one of the 228 windows at least once. The
number of full runs that drew each window is given below, top row first,
with the columns numbered from the die's west edge and the rows from its
south edge.

.. code-block:: text

     11  3  2  1 10  5  8  9  1  1  1  6  6  3  6 13 15  7  2  2
     10  2  6  6  9 12  8  9 15  7  5  9 12  9  9  9 12 15  5  1
      9  1  4  9 15 12 14 10 12  3  4  8  8  6  6  6 15 10  4  1
      8  1 11 14  7  6  6  5  6  2  2  8  7  4  4 11  7 10  6  1
      7  1  2  4  5  7  8 11  3  1  4  9  7  9  5  7  4  2  7  2
      6  1  5  4  9  6  7  7  6  4  3  8 11  7  8  8  7  6 10  1
      5  1  5  8  8 10  5  6  8  2  1  1  4  9  9  4  7  5  7  3
      4  1  6  7 11  8  2  6  3  1  1  5  6  4  8 10  5 11  2  1
      3  1  4  9  7  8 13  8  7  2  8 11 10 11  8  9  6 11  8  2
      2  2  5  9 11 10 11  7  7  6  8 10  8  2  6  4  5  8  2  1
      1  1  3  7  7  4 11 13 11  9  3  8 12 12  4 15  9  7  4  1
      0  1  2  1  3  1  3  6  7 11  4  3  4  4  4  5  8  5  3  1
         0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18

Window (8, 11), on the die's north edge (x 78.90 to 88.76 um, y 108.41 to
118.26 um), was the last to be drawn: by seed 419 alone of the 346 seeds
whose draws were read here (the 25 full runs of seeds 0 to 99 and the
clips of seeds 100 to 420). The east half of its lower part lies under the
SRAM macro u_loading0.u_ram, a black box without layout; the rest holds 30
tap cells, fill and five logic cells (an OAI22x1, an INVx1, a BUFx4 of the
scan-enable tree, the clock gate of u_loading0 and one scan flip-flop of
u_matcher0). The draw favours logic (cells counted in the final DEF by the
window that holds each cell's origin, leaving out taps, fill and macros):
over those 346 seeds, the 112 windows with 300 logic cells or more came up
60 to 171 times, the 16 windows without a logic cell 2 to 9 times, and
window (4, 0), with two logic cells, twice.

Release 2.0's record (r51) left windows (0, 0) and (18, 10) undrawn on that
layout. On this one, (0, 0) was drawn by seed 213 and (18, 10) by seed 79;
the draw depends on the layout as well as the seed (r51, section 1).

So every window of the release 2.1 layout has been checked by the
sign-off's deck, each in at least one run, and no run found a violation.
No DRC error was found, so no change to the flow followed.

4. Not run
==========

The draws of seeds 0 to 99 that chose the first 25 seeds are not part of
this record. No run was made on release 2.0's layout here, and the deck
was not run on the whole die in one piece.
