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
one that the working build merged from it (same size as r47's, 97,339,732
bytes).

The command names each window by its number only (drc/windowK.lyrdb and
its log). Where a window lies was therefore read from its clip: the
extent of the shapes that the clip keeps bounds the window, and each of
the 46 clips of every run fell on one grid place. No window was placed
twice within a run.

Each seed ran as ``signoff run signoff/dmttx_lane.toml --only drc --seed N
-j 2 --out build/drc20/sN``, at most three side by side, in 803 to 1,109 s
each. The seeds were picked after the first few runs from the windows
that they would draw: for 182 seeds the clips were written and read
without running the deck, and the seeds that added undrawn windows were
then run in full. The full runs are listed in the following table. Every
one gave ``PASS drc 3 of 3 items passed`` with 0 violations.

=====  ==========  =================  =====  ==========  =================
Seed   Violations  Stock markers      Seed   Violations  Stock markers
=====  ==========  =================  =====  ==========  =================
0      0           51,426             39     0           52,881
3      0           49,612             49     0           51,711
5      0           52,617             56     0           52,723
9      0           51,716             58     0           51,177
11     0           52,647             65     0           53,061
13     0           51,410             68     0           50,306
18     0           53,529             73     0           52,325
21     0           52,601             78     0           52,217
22     0           52,752             81     0           51,447
24     0           52,645             87     0           51,063
26     0           53,277             97     0           51,051
36     0           51,797
=====  ==========  =================  =====  ==========  =================

Stock markers lie in the 14 rules that stock blocks break too, which the
command counts and does not judge.

The 23 seeds drew 220 of the 228 windows at least once. The number of
runs that drew each window is given below, top row first, with the
columns numbered from the die's west edge.

.. code-block:: text

   11  1  0  1  6  7  6  7  2  0  1  6  7  3  2  8  9  3  1  2
   10  1  6  5  6 10  8  7 10  5  3  7 10  7  8  5  9 11  4  0
    9  1  2  3  9  8  9  7  6  1  3  6  6  5  4  6 10  8  6  1
    8  2  7 11  7  4  5  8  2  3  2  6  7  5  3  6  8  6  4  0
    7  1  4  2  5  5  5  8  4  1  4  8  8  8  5  5  3  5  5  1
    6  1  6  3  5  5  6  4  3  1  2  8  7  6  7  7  6  3  7  1
    5  1  3  4  5  7  1  3  2  1  3  7  0  7  6  2  3  5  5  2
    4  1  5  3  6  1  1  5  1  2  4  1  2  4  2  5  3  7  2  1
    3  1  3  7  7  5  3  6  7  2  3  4 14 10  7  9  3  7  4  1
    2  1  2  8  7  6 10  8  8  3  5  3 10  1  7  6  5  4  2  0
    1  2  3  7  5  6  6 10  5  1  6  6 10  6  2 12 10  3  3  1
    0  0  3  3  2  0  2 11  5  4  5  4  7  3  4  4  4  2  1  2
       0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18

Eight windows were drawn by none of the 23 full runs: columns and rows
(0, 0), (1, 11), (4, 0), (8, 11), (11, 5), (18, 2), (18, 8) and (18, 10).
Of the 182 seeds whose clips were read, some draw (8, 11), (11, 5), (18,
2) and (18, 8), and none draws (0, 0), (1, 11), (4, 0) or (18, 10). Those
four windows are at the die's edges, where every window is drawn rarely,
and the command's reports do not say whether its draw can reach them.
So 220 of the 228 windows are checked and clean, and 8, among them these
four, have not been checked by the sign-off's deck. No DRC error was
found, so no change to the flow followed.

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
read with the model's exact count and passed. The testbench draws its
random accesses from one generator of its own, so the difference comes
from the order in which the two simulators run the testbench's processes
or from their timing of its clock edges. Which of these it is was not
traced.

3. Not run
==========

Eight windows were not checked (section 1). The four-state runs were made
on the RTL only, not on a netlist.
