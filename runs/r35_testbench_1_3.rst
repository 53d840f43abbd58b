..
   ==================================================================
   r35_testbench_1_3.rst   Release 1.3 testbench: clocks and clip runs
   ==================================================================

==================================================
r35: release 1.3 testbench, clocks and clip checks
==================================================

1. Runs
=======

Release 1.3 folds the clip counter into the RTL, so the testbench of
release 1.2's patch becomes tb/ (commit a4bb1cc). Commit 1e6c566 holds that
testbench unchanged, and ``diff -r`` of its tb/ against eco/clip_count.patch
applied to release 1.2's tb/ gives no difference. The testbench then
changed in two ways, each described below: every clock follows the period
that the sign-off passes (section 2), and the clip checks join one of the
twelve runs, with new clip levels (section 3). The runs are listed in the
following table.

==========  ==========================================================  =========================================
Run         Command                                                     Result
==========  ==========================================================  =========================================
r35a        ``tb/run_sim.sh`` at 1.25 ns, commit b19bfe2                12 passed, total 17.69 s, symbol_cycles 36.000
r35b        ``PERIOD_NS=1.1111 tb/run_sim.sh``, commit b19bfe2          12 passed, total 13.13 s, symbol_cycles 36.000,
                                                                        DAC streams equal to r35a
r35c        ``tb/run_sim.sh --period 1.0`` before the clip merge        12 passed, same DAC streams as at 1.25 ns
r35d        ``signoff run --only lock,design,bench,gatesim,coverage,    SIGNOFF PARTIAL, 6 passed, 0 failed
            mutants``, commit b19bfe2 on the working build's layout
==========  ==========================================================  =========================================

r35d gave these lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        20 of 20 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 351 s
         note: survivor 9 (all): rtl/lane_read.sv:198: u_lane_read3.rd_gray_q[2] stuck at 1
         note: survivor 100 (control): rtl/lane_regs.sv:118: 'req_addr == ADDR_SHADOW_CLIP' stuck at 0
   PASS  gatesim      24 of 24 items passed, 355 s
   figures: bench_symbol_cycles=36 bench_clip_samples=14018 bench_clip_share=0.0512 bench_clip_reads=882

2. Clocks from the period
=========================

Release 1.2's testbench had a fixed host nominal of 5.714 ns, 50 ppm fast
against the read cadence of 5.7143 ns, so its offset run set +100, -100,
+40 and -70 ppm and ran at +150, -50, +90 and -20 ppm. Its core added two
half periods rounded to 1 ps, which at 1.1111 ns gives 1.112 ns, 810 ppm
slow. The changes to tb/ are given in the following table, each with its
reason (``git diff 1e6c566 d320578 -- tb/``, 4 files, +268 -48).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Change
     - Reason
   * - dmttx_lane_tb.sv, clock block
     - core edge k at k T / 2, rounded once to the 1 ps step; axi_clk
       toggles at each core rising edge
     - no rounding builds up, so the core runs at T exactly at any period
   * - host_lane_driver.sv, host_setup
     - nominal host period 32 T / 7, set by the bench; edge k at the start
       phase plus k half periods; start phases 0.065, 0.334, 0.548 and
       0.774 of the nominal
     - the nominal rate equals the read cadence of 7 slots in 32 core
       cycles, so a ppm offset is an offset against the read slots; phases
       scale, so a run takes the same cycles at every period
   * - dmttx_lane_tb.sv, pulse_reset and the first reset
     - every reset held for 100 core cycles (ceil(100 ns / T) below
       1.0 ns), released T / 4 after a rising edge
     - a fixed 100 ns released on a clock edge at some periods (1.2461 and
       1.2384 ns, for example), and the first release came T / 4 after a
       falling edge
   * - dmttx_lane_tb.sv, watchdog
     - limits given for 1.25 ns and scaled by T / 1.25
     - the allowance in cycles does not depend on the period
   * - dmttx_lane_tb.sv, host_lane_driver.sv, finish_run
     - each lane's rising edges and the core's counted from the end of the
       first reset to the end of the run; each lane's offset against the
       read slots printed, and the run fails beyond 2 ppm of the offset set
     - the offsets of every run are measured, not assumed
   * - dmttx_lane_tb.sv, finish_run
     - ``DAC stream:`` line with a 64-bit FNV-1a hash of dac_data at every
       core cycle from the end of the first reset, and a hash of the
       non-zero words alone; the simulated time
     - streams can be compared across periods, and a difference in timing
       alone told from one in the samples
   * - run_sim.sh
     - ``--period NS`` or ``PERIOD_NS``; design.json stays the default
     - runs at other periods by hand
   * - README.rst
     - clocks, resets, the rate check and the printed lines
     - the page describes the bench as it is

No check was removed or loosened. The times in ns that the testbench
waits, holds a reset or times out were checked against the 100 ns minimum
reset of doc/interface.rst and the watchdogs at 1.0 and 1.25 ns, which
bound every period between. They are given in the following table, with
the state before the change.

===================================  ==========================================  ================  ===============
Item                                 After                                       1.0 ns            1.25 ns
===================================  ==========================================  ================  ===============
reset hold (pulse_reset)             100 core cycles, release T/4 after a rise   100.0 ns, pass    125.0 ns, pass
first reset                          to rising edge 101 + T/4                    100.75 ns, pass   125.94 ns, pass
reset assertion                      T/4 after a rising edge                     pass              pass
watchdog, offset_skew                1,100 us x T / 1.25                         711.8 of 880 us   889.7 of 1,100
host start phases                    0.065 to 0.774 of the nominal               pass              pass
before: reset hold                   100 ns fixed                                edge at 1.0076    edge at 1.2461
before: first release                100 ns + T/4, after a falling edge          100.25 ns         100.31 ns
===================================  ==========================================  ================  ===============

The AXI master's grace and time-outs, the symbol waits, the stop drain and
the host pause are counted in cycles, so they do not depend on the period.

The offsets reached in the offset-and-skew run are given in the following
table (the run's own lines, before the clip merge, which leaves this run
unchanged).

=====  ======  =========  ===========  ========
Lane   Set     1.25 ns    1.1111 ns    1.0 ns
=====  ======  =========  ===========  ========
0      +100    +100.000   +100.000     +100.000
1      -100    -100.000   -100.000     -100.000
2      +40     +40.000    +39.999      +40.000
3      -70     -70.000    -70.000      -69.999
=====  ======  =========  ===========  ========

At both periods the run printed "19727 payload symbols compared, 82258
rows dealt, 0 errors" and "markers sent per lane: 41 41 41 41", with no
event set. The largest deviation from the set offset over all runs at all
three periods was 0.156 ppm (sync run). The check was seen to fail: with
the old nominal of 5.714 ns put back in a scratch copy, the run measured
+150.008, -50.003, +90.004 and -20.001 ppm and ended BENCH FAIL, and with
the nominal 3 ppm off it failed too, while 1 ppm off passed. A watchdog
lowered to 500 us fired at cycle 400,000 at both 1.25 and 1.0 ns.

3. Clip checks in the twelve runs
=================================

The sign-off bench allows twelve runs, and release 1.2's patch added the
clip run as a thirteenth. The fullscale run is merged into the clip run:
both load one case, configure it, run sustained traffic with the default
hosts and compare every symbol, and the fullscale case, at level 2047 with
the loudest transform stages, is the input on which the count must stay
at 0. ``+test=fullscale`` still runs alone by hand. The checks of each run
before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Before (release 1.2 patch)
     - After (release 1.3)
   * - workload, offset_skew, resets, axi, swap, sync, stop_restart,
       lengths, tone32, events, pause
     - as release 1.1
     - unchanged, and every run checks the host offsets (section 2)
   * - fullscale
     - one period (192 symbols) of the fullscale case, sync phase 3,
       every symbol compared
     - left the list; the same check is the first part of clip
   * - clip
     - a thirteenth run, outside the sign-off: power-up read, clears
       before traffic, the clip case (L = 76) with 400 random accesses,
       8 x 12 back-to-back reads, 48 aimed clears, 48 aimed reads, 24 x 2
       write/read pairs, 4 axi resets, a 16-point core-reset sweep, 40
       end accesses; 624 reads compared
     - one of the twelve: the fullscale part with 92 CLIP_COUNT reads, each
       0 at level 2047, and a drained stop; every step of the clip case as
       before, ending in a drained stop; 8 level-swap passes on the cases
       below, each landing the swap on the model's symbol, checking
       ACTIVE_CLIP, comparing all 48 symbols and reading the count across
       the boundary; 882 reads compared, 1,900 symbols compared

The new cases come from model/gen_cases.py in folders of their own; the
locked case folders are unchanged (lock check passed in r35d). They are
listed in the following table.

==========  ==============  ======  ==============  ============================
Case        Levels          Swap    Limited         Purpose
==========  ==============  ======  ==============  ============================
clip_swap   69 then 49      31      269, then 491   a lower level on a symbol
                                                    boundary while clipping
clip_peak   1109 then 1110  24      24, then 0      the largest level seen to
                                                    limit a sample (+1110)
clip_none   2047 then 4095  24      0, then 0       no count at 2047 and above
==========  ==============  ======  ==============  ============================

The RTL compares a 12-bit sample, sign-extended, with L and -L, so at 2047
only the word -2048 is limited, and from 2048 to 4095 none is. The
transform's samples stay within +-1118 (36 tones at +-1440 give at most
1109.06 before rounding, plus 9.33 of rounding), so the lane never sends
-2048. The model checks the compare against every 12-bit word at levels
0, 1, 1109, 2045 to 2048 and 4095, and tests/clip_count proves the flags
for free samples and levels. The largest sample found over all positions
is +1110, so 1109 is the largest level seen to limit a sample; whether a
level from 1110 to 1117 can limit one is not known.

The bench's time in the sign-off (rtl_simulation_s) was 11.57 s for the
twelve runs (9.01 s before, without the clip run), of which offset_skew
took 7.06 s and clip 1.19 s (149 us simulated), against the 40 s allowed.

4. Mutants and bad inputs
=========================

Copies of rtl/cyclic_prefix.sv with one edit each, built in build/ and run
with ``+test=clip``, gave the results in the following table.

===================  ===========================================  ==========  =============
Mutant               Edit                                         Merged run  Old clip run
===================  ===========================================  ==========  =============
no_saturation        no saturation at the carry                   survives    survived
late_bound           saturation one step late                     survives    survived
clear_to_zero        a clear loads 0                              fails       failed
flags_ungated        flags outside a payload symbol               fails       failed
level_counted        a sample equal to +L counted                 fails       failed
high_unclipped       upper clamp removed                          fails       failed
low_level_counted    a sample equal to -L counted                 fails       not run
signed_level_flags   level read as signed 12-bit in the flags     fails       survived
===================  ===========================================  ==========  =============

The mutant that counts a sample equal to +L gave 509 wrong reads in the
merged run and 390 in the old one. The two that survive differ only once the count reaches 2^32 - 4, about
10^9 limited samples, which no run reaches, and the proof's self-test
fails each of them. signed_level_flags is caught only by clip_none at
4095. Each new check was seen to fail on a bad input: a flag dropped in
clip_swap's limited.hex, a +1110 sample marked limited at 1110 in
clip_peak, a flag set in clip_none, a fullscale case that claims limited
samples, a swap symbol one late in clip_swap and clip_peak, and a bench
that leaves out the read across clip_none's swap. The sign-off's mutants
check (r35d) left the same two survivors as release 1.2, 9 and 100, which
no port can show.

5. Streams at two periods
=========================

The twelve runs at 1.25 and 1.1111 ns are given in the following table
(r35a and r35b). The DAC stream hash covers every core cycle from the end
of the first reset, and the second hash the non-zero words alone.

============  ===========  ===========  =====================  =======  ====================  =======  ====
Run           1.25 ns      1.1111 ns    DAC hash, every cycle  Cycles   Hash, non-zero words  Words    Same
============  ===========  ===========  =====================  =======  ====================  =======  ====
workload      pass 0.48 s  pass 0.29 s  0638e06b81c5f2fc       23,060   836e3fcfad7cf124      21,638   yes
offset_skew   pass 9.52 s  pass 7.94 s  06a3f7876fe289ec       711,650  b7cca3d1735b70bc      710,174  yes
resets        pass 0.65 s  pass 0.38 s  2f64f2db14269644       34,418   c9e363c0d18cac3c      7,118    yes
axi           pass 0.16 s  pass 0.09 s  3b087680e694213d       7,174    cbf29ce484222325      0        yes
swap          pass 0.99 s  pass 0.81 s  6b6e1bfc75d7d429       48,614   a5b9ca504c7838f1      25,116   yes
sync          pass 0.14 s  pass 0.10 s  b61351db43c317cc       5,792    e6e2f545993d1004      3,638    yes
stop_restart  pass 0.19 s  pass 0.18 s  38f9987fe6bec69a       7,586    35db43344f9afdc2      4,416    yes
lengths       pass 0.84 s  pass 0.57 s  cb89a776008b248b       42,248   d1bc4e7e1a8bc15d      28,644   yes
tone32        pass 0.57 s  pass 0.34 s  8831f7d1ba566b59       26,881   c3a8f64f5e2f45d9      10,382   yes
events        pass 0.48 s  pass 0.44 s  af99c07bba44b97f       29,758   d9ff262eb736f10f      23,834   yes
pause         pass 0.92 s  pass 0.50 s  d5bd88cc2fd64d24       44,012   1d3b781b5eb366ec      37,836   yes
clip          pass 2.48 s  pass 1.28 s  060331deaf2ae67f       119,344  36ab8cacc1ef6187      69,150   yes
============  ===========  ===========  =====================  =======  ====================  =======  ====

Every run passed at both periods, the workload run with symbol_cycles
36.000, and every run's two hashes and counts are the same at 1.25 and
1.1111 ns. The clip run printed clip_samples 14018, clip_share 0.0512 and
clip_reads 882 at both. The runs took 17.7 s together at 1.25 ns and
13.1 s at 1.1111 ns in run_sim.sh, on a loaded machine. The offset run at
1.1111 ns measured a core period of 1.111100 ns over 711,650 edges and a
read slot period of 5.079314 ns, and its lanes at +100.000, -100.000,
+39.999 and -70.000 ppm.

In a scratch copy with every host nominal shifted by +60 or -60 ppm, the
streams of resets and events changed, and the other ten did not. After an
hrx reset or a flush the lanes relock at the next common marker once each
has refilled, and the cycle at which that happens depends on where the
host edges fall against the core's. At +60 ppm the resets run was also one
symbol shorter. Every check still passed.

6. Not run
==========

The four-state path of run_sim.sh was not run with the new clocks (the
reset check of make signoff uses its own bench). The intermediate commits
of the two changes were not built one by one. The offsets of release 1.2's
testbench at 1.1111 and 1.0 ns are computed, not measured. Saturation of
the counter is not reached by any run, and is proved instead.
