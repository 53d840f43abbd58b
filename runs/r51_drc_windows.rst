..
   ==================================================================
   r51_drc_windows.rst   DRC windows by seed, four-state bench runs
   ==================================================================

==============================================
r51: DRC windows of the release layout
==============================================

1. DRC windows
==============

The sign-off's drc check runs the flow's KLayout deck on a sample of the
die's 10 um windows. The die of 187.38 x 118.26 um has 228 of them (19
columns by 12 rows), and each run checks 46, a fifth. ``--seed N`` draws
another sample. Every run of this record judged the release layout of
r46 and r47, whose final DEF has SHA-256 9ff14573... and whose GDS is the
one that the working build or r47 merged from it (97,339,732 bytes
either way).

The command names each window by its number only (drc/windowK.lyrdb and
its log). Where a window lies was therefore read from its clip: the
extent of the shapes that the clip keeps bounds the window, and each of
the 46 clips of every run fell on one grid place. No window was placed
twice within a run.

Each seed ran as ``signoff run signoff/dmttx_lane.toml --only drc --seed N
-j 2`` (3 or 4 for seeds 171 and 179) with an output folder of its own, at
most three side by side, in 488 to 1,109 s each. Seeds 171, 179 and 419,
and a second run of 149, ran in the clean checkout of r47 on its own GDS of
the same DEF, the others in a second checkout on the working build's GDS.
The seeds were picked from the windows that they would draw: for 281 seeds
the clips were written and read without running the deck, and the seeds
that added undrawn windows were then run in full. The full runs are listed
in the following table. Every one gave ``PASS drc 3 of 3 items passed``
with 0 violations.

=====  ==========  =================  =====  ==========  =================
Seed   Violations  Stock markers      Seed   Violations  Stock markers
=====  ==========  =================  =====  ==========  =================
0      0           51,426             65     0           53,061
3      0           49,612             68     0           50,306
5      0           52,617             73     0           52,325
9      0           51,716             78     0           52,217
11     0           52,647             81     0           51,447
13     0           51,410             87     0           51,063
18     0           53,529             97     0           51,051
21     0           52,601             112    0           51,475
22     0           52,752             124    0           53,102
24     0           52,645             149    0           52,281
26     0           53,277             171    0           50,694
36     0           51,797             179    0           52,277
39     0           52,881             419    0           51,798
49     0           51,711
56     0           52,723
58     0           51,177
=====  ==========  =================  =====  ==========  =================

Stock markers lie in the 14 to 16 rules that stock blocks break too,
which the command counts and does not judge.

The 29 seeds drew 226 of the 228 windows at least once. The number of
runs that drew each window is given below, top row first, with the
columns numbered from the die's west edge and the rows from its south
edge.

.. code-block:: text

   11  1  1  1  9  8  7 10  2  1  1  6  9  4  3 11 11  3  1  2
   10  2  7  6  9 13 11 10 13  7  4  8 12 10  8  8 10 13  5  0
    9  1  3  5  9 11 11 11  8  2  3  8  9  7  4  7 12 10  9  1
    8  2  7 15  9  4  6  9  6  3  2  7  9  6  4 10  8  8  4  1
    7  1  4  2  6  5  8  9  7  1  5  9  8  9  5  6  4  7  9  2
    6  1  7  4  5  6  9  4  4  1  3  9  9  9  8  7  6  5  9  1
    5  1  4  5  7  9  1  4  3  2  3 11  2  9  8  2  4  6  5  2
    4  1  5  6  8  2  1  6  1  2  4  1  3  4  5  5  3  8  2  1
    3  1  4 10  9  7  3  6  8  2  4  6 17 12  9 11  6  8  7  1
    2  3  3 10  9  7 12  9  9  6  8  3 11  1  9  7  6  6  2  1
    1  2  3  9  7  8  8 12  7  2  8  7 10  8  4 15 11  5  3  1
    0  0  4  3  2  1  2 11  6  4  6  4 10  5  4  5  7  4  3  2
       0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18

Two windows were drawn by none of the 29 full runs and by none of the 282
seeds whose clips were read: column 0, row 0 (the die's south-west corner)
and column 18, row 10 (on its east edge). The draw depends on the layout as
well as the seed (seeds 0 to 28 shared only 38 to 44 of their 46 windows
between releases 1.3 and 2.0), and it favours logic: windows with 300
standard cells or more came up 39 to 131 times in the 282 seeds whose draws
were read on this layout, the 16 windows without a logic cell 0 to 5 times.
Window (0, 0) holds the lower half of the black-box macro u_elastic3.u_ram
and no standard cell, and window (18, 10) only fill and tap cells and one
INVx1. So 226 of the 228 windows are checked and clean, and two have not
been checked by the sign-off's deck. No DRC error was found, so no change
to the flow followed.

2. Four-state testbench runs
============================

tb/run_sim.sh --four-state runs the twelve runs of the testbench in the
four-state simulator (tools/four_state_sim.sh), with the clocks that the
testbench derives from ``+period_ns``. It was run at both grades' periods
on the RTL. The results are given in the following table.

==============================================  ====================  ==========
Command                                         Result                Simulation
==============================================  ====================  ==========
``tb/run_sim.sh --four-state --period 1.25``    12 of 12 runs pass    6.6 s
``tb/run_sim.sh --four-state --period 1.1111``  12 of 12 runs pass    8.4 s
``tb/run_sim.sh --period 1.25`` (two-state)     12 of 12 runs pass    15.5 s
==============================================  ====================  ==========

Both four-state runs printed FIGURE symbol_cycles 36.000, and their DAC
stream checksums are equal at the two periods in every run. Against the
two-state run at 1.25 ns, eleven runs give the same DAC streams. The clip
run differs: 862 count reads and 14,067 limited samples over a stream of
119,524 cycles in the four-state simulator, against 882 reads and 14,018
samples over 119,344 cycles in the two-state one. Each run compared every
read with the model's exact count and passed. The cause lies in the
testbench. At line 2786 of tb/dmttx_lane_tb.sv two ``next_random()`` calls
are arguments of one ``clip_write`` call, and SystemVerilog leaves the
order in which arguments are evaluated to the tool. The four-state
simulator takes them left to right and the two-state one right to left, so
the random sequences part there (lines 2522, 2568, 2649 and 2865 have the
same form). In a scratch copy of the testbench with those calls made
statements of their own, the four-state clip run gave the two-state run's
figures and DAC stream exactly. The comment at line 836, that the fixed
generator keeps runs identical between simulators, does not hold for the
clip run. tb/ is locked, so it was not changed.

3. Not run
==========

Two windows were not checked (section 1). The four-state runs were made on the RTL only, not on a
netlist.
