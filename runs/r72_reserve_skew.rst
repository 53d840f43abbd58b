..
   ==================================================================
   r72_reserve_skew.rst   Start reserve and queue depth with lane skew
   ==================================================================

=====================================================
r72: a swap to a longer list with the host behind
=====================================================

Release 2.3 underran after a SWAP from a short list to one of 36 entries
with the host behind the line-rate schedule by less than the 8 rows that
plan 3.3 allows. The probes of this record were made in a working build of
the full testbench (tb/dmttx_lane_tb.sv with a scratch probe task, built
without optimization), on the RTL of release 2.3 (9a54a67) and on the
mended RTL (2d6b816), at 1.25 ns. The probe and its cases are outside the
repository. The part of the swap run that now covers the case is given in
tb/README.rst.

1. Cause
========

A probe of the input given with the fault (n0 = 1, host on schedule, a
pause of 7.9 row intervals, a swap to 36 entries 1,050 cycles after it)
passed on release 2.3 with the run's own host lanes (skew 0, 2, 5 and 1
words). The same probe with the lanes of the offset_skew run (0, 16, 5 and
11 words, 100, -100, 40 and -70 ppm) underran, from 3 rows behind at
n0 = 1 and from 5 rows behind at n0 = 4 and 8, the figures given with the
fault.

Delaying the cut of the next triple would change no sum. A triple loads
when its rows are in the staging registers, and the rows held by the
queue, the gearbox and the staging registers together decide whether they
are. What a swap to a longer list takes from them is the rows in flight
that the new rate adds. Plan 4.3 counted those from the trailing lane's
elastic fill alone, 4 to 7 rows at full loading. A row is complete only
with its last word, though, and the lanes may be 16 word slots apart
(73 core cycles), in which the host sends 8.5 more rows at n = 36. The
probe counted the rows dealt by the host and not yet in the queue at each
load after the swap, as given in the following table.

===========================  ================  ===============
Lane skew                    at n = 36         at n = 1
===========================  ================  ===============
0, 2, 5, 1 words             8 to 10, max 13   0
0, 16, 5, 11 words           14 to 16          0
===========================  ================  ===============

The swap from n0 = 1 therefore takes up to 16 rows, and the start reserve
R(1) = 17 left 1 row for a host 8 rows behind without skew and none with
16 words. The same rows enter the queue on a swap to a shorter list, where
the derived level with the host 13 rows ahead came to 42 rows, over the
depth of 40 (peak 39 in the probe).

2. Mend
=======

The start reserve is 8 + ceil((36 - n0) / 2) rows (26 at n0 = 1, 8 at
n0 = 36): 8 for the host behind, 15.5 (36 - n0) / 36 for the rows in
flight at full loading with 16 words of skew, and 2.5 (36 - n0) / 36 for
their wander. The reassembly queue holds 48 rows. Plan 4.1.1 and 4.3 give
the derivation.

3. Probes
=========

Each probe ran one case of k0 = k1 = 173 from n0 to n and back, with the
host at the line rate from CTRL.run, and either paused the pacer for P row
intervals to end 30, 200 or 400 cycles before the swap window, or dealt 13
rows at once after the first symbol. Runs in which the pause did not fit
before the swap were not counted. The results are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Probe
     - Runs
     - Release 2.3
     - Mended
     - Highest level
   * - n0 = 1, 2, 4, 8, 12 to 36 and back, six swap times, host 3, 5, 7.9
       and 8 rows behind, skew 0 and 16 words
     - 372
     - 123 underran
     - none
     - -
   * - 36 to 1, 2 and 3, 30 and 24 to 1, three swap times, host 13
       ahead, skew 0 and 16 words
     - 60
     - none
     - none
     - 39 of 40 / 40 of 48
   * - n0 = n = 1, 4, 8, 19, 30 (lists swapped at equal length), host 13
       ahead, skew 0 and 16 words
     - 20
     - -
     - none
     - 37 (n = 4)
   * - n0 = n = 1 and 2 over 460 symbols, and 36 and 30 to 1, host on
       schedule or 13 ahead, skew 0 and 16 words
     - 32
     - -
     - none
     - 40 (30 to 1, ahead, 16 words)
   * - n0 = 1, 2, 4, 8, 12 to 36, host 9 to 14 rows behind, skew 16 words
     - 108
     - -
     - first underrun at 11.5 (n0 = 2), 12 (n0 = 4, 8, 12), none up to 11
       (n0 = 1)
     - -

All 123 underruns of release 2.3 came with 16 words of skew, from 3 rows
behind at n0 = 1, 5 at n0 = 2, 4 and 8 and 7.9 at n0 = 12.

4. Testbench and unit benches
=============================

The full testbench at -O0 (tb/run_sim.sh, twelve runs) passed on the
mended RTL except the stop_restart run: its slow case (a row every 633
cycles at n = 1) now needs about 24,000 cycles to its first symbol, more
than the bench's fixed wait of 20,000. The wait now allows for one triple
and the largest reserve at the case's line rate, and the run passed
(19cd291). The shaping unit bench, whose start rule follows the reserve,
passed at output latencies 80 and 91 with the start at n = 1 seen at a
queue level of 26 and 25. Planted fault swap_moves_rows patches the queue
depth and was brought to the 48-row source.

5. Not run
==========

The four-state simulator was not run on the new part. Swaps to lengths
other than 36 with the host behind were not probed, nor lane skews other
than 0, 2, 5, 1 and 0, 16, 5, 11 words.
