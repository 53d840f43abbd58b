..
   ==================================================================
   r31_release_1_2.rst   Release 1.2: clip counter ECO signed off
   ==================================================================

=============================================
r31 and r32: Release 1.2 signed off
=============================================

1. Runs
=======

The runs are listed in the following table. r31 and r32 were made in one
fresh clone, whose build/ was linked to an empty cache folder, at 8
threads.

=====  =======  ==================================================  =====================================
Run    Commit   Command                                             Verdict
=====  =======  ==================================================  =====================================
r31    36be4f3  ``make signoff SIGNOFF_FLAGS=--record``             SIGNOFF PASS, 29 passed; every step
r32    12c9374  ``make handoff``, ``signoff run --release``         PASS handoff_sdc; SIGNOFF PASS, 30 passed
=====  =======  ==================================================  =====================================

make final rebuilt release 1.1's database with a final DEF equal to that
of r26 (release-1.1-def: SHA-256 50bac3a6..., runs/release_1_1_final_def.sha256),
and the ECO stage gave the same final DEF as trial 7 of r29 and as r30.
The sign-off command judged the ECO configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  slack        39 of 39 items passed, 260 s
   PASS  rtl          7 of 7 items passed, 1135 s
         note: not a full proof: 433 of 38089 compare points rest on 20000
               random cycles (u_ifft.g_stage[3]...rotated_im_q[0] and 432 more)
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=51815 cell_area_um2=9536.3 power_mw=57.817
            setup_slack_ns=0.033912 hold_slack_ns=0.015031
   SIGNOFF PASS dmttx_lane-eco: 29 passed; not applicable: antenna, rebuilt,
            levels, faults, record

The project's steps that followed are listed in the following table. The
whole command took about 74 minutes, of which the flow to release 1.1's
database took 12 and the ECO stage 4.

====================  ======  ===================================================
Step                  Time    Result
====================  ======  ===================================================
release-1.1-def       0 s     build/flow/final/final.def equal to release 1.1's
signoff-command       1147 s  SIGNOFF PASS, 29 passed
signoff-pointers      180 s   124.4 ps, 11.2 ps at SS; 57.4 ps, 5.6 ps at FF
signoff-trees         238 s   core 249.1 ps, skew 31.9 ps at SS over 11,855
                              sinks; axi 249.8 ps, -28.0 ps to core
signoff-slvt          7 s     1.39%
signoff-floorplan     9 s     every check passed on the routed DEF
signoff-latency       16 s    83 cycles at n = 1, 20, 35 and 36
signoff-reset-x       1 s     no unknown output, seeds 1 and 2
signoff-scan          500 s   8 chains of 1,518 to 1,554, 12,216 flip-flops,
                              0 mismatches
signoff-equivalence   18 s    final.v proved equal to the patched RTL in 14 s
signoff-clip-proof    4 s     every property proved by k-induction
signoff-clip-rtl      50 s    test=clip passed on the patched RTL, 624 reads
signoff-clip-netlist  1794 s  test=clip passed on the final netlist, 624 reads
====================  ======  ===================================================

2. ECO figures
==============

The ECO's figures against the goals of plan section 13.4 are given in the
following table (sign-off frozen and goals checks, and the stage's
changes.rpt).

=================  ===============  ======================================
Figure             Goal             r31
=================  ===============  ======================================
cells_moved        0                0
cells_added        at most 516      483: 469 patch cells (69 registers),
                                    7 repair buffers and sizes, 7 hold
                                    buffers
cells_removed      0                0
cells_resized      none set         0
nets_rerouted      none set         814 (the stage counts 750 nets with a
                                    new or moved pin)
frozen keep        no change        ports, pins, pin order, outline,
                                    placement and clock tree unchanged; 69
                                    excepted sinks
=================  ===============  ======================================

3. Before and after
===================

The figures of release 1.1 (r26) and of release 1.2 (r31) are given in the
following table. Slack is sign-off's.

===================================  ==================  ==================
Figure                               r26 (1.1)           r31 (1.2)
===================================  ==================  ==================
setup func SS / TT / FF (ps)         +50.8 / +269.1 /    +33.9 / +268.0 /
                                     +301.3              +300.3
hold func SS / TT / FF (ps)          +34.3 / +23.7 /     +34.3 / +23.7 /
                                     +15.0               +15.0
setup shift SS / TT / FF (ps)        +838.1 / +894.7 /   +838.1 / +894.8 /
                                     +924.3              +924.3
hold shift SS / TT / FF (ps)         +34.3 / +23.7 /     +34.3 / +23.7 /
                                     +15.0               +15.0
core insertion, skew at SS (ps)      249.1, 32.0         249.1, 31.9
core sinks (behind gates)            11,786 (5,001)      11,855 (5,001)
axi to core at crossings, SS (ps)    -28.1               -28.0
clock-pin slew at TT (ps)            56.4                56.4
Gray pointer delay, spread SS (ps)   124.4, 11.2         124.4, 11.2
latency (cycles)                     83                  83
symbol cycles                        36                  36
SLVT share                           1.39%               1.39%
IR drop VDD, VSS                     1.27%, 1.26%        1.27%, 1.26%
workload power at TT (mW)            57.66               57.82
synthesized cells                    51,055              51,815
placed standard cells                59,230              59,713
cell area (um2)                      9,470.2             9,536.3
wire length (um)                     271,168             277,655
scan chains                          1,518 to 1,519      1,518 to 1,554
===================================  ==================  ==================

The worst setup path at SS now runs from u_cyclic_prefix.clip_buffer_q
to u_cyclic_prefix.sample_q[23]: clip_buffer_q also selects the word of
the patch's 48 new multiplexers, and the prefix macros' read pins carry
the patch's compares, so the clip stage lost 16.9 ps. Every other figure
moved by the new registers and their wires alone.

4. Equivalence, tests and mutants
=================================

Sign-off's equiv check proved every register, output, clock, reset and
macro input of the final netlist equal to the patched RTL's synthesis
(12,311 registers' next states). Its rtl check noted that 433 of 38,089
compare points rest on random cycles (release 1.1: 431 of 37,882), with
no difference in 64 runs of 20,000 cycles. The project's proof of the
final netlist against the patched RTL, with the patched copy's synthesis
stages as hints, was a whole proof in 14 s (1,753 compare points, 199
clock gates in reference and netlist).

The twelve runs of the patched testbench passed on the RTL (bench) and on
the synthesized and final netlists from four starts each (gatesim, 24 of
24). The clip count run passed on the patched RTL and on the final
netlist, comparing 624 reads with the model (10,728 limited samples,
5.93% of those sent). On a copy of the patched RTL whose flags also
count samples equal to +-L, tests/clip_run failed with 459 wrong reads,
as it must. The saturation proof passed by k-induction.
Coverage reached 99.0% of lines and 97.6% of branches. The mutants
caught 29 of 30 over all modules and 19 of 20 in control logic; the
survivors are 9 and 100, as in release 1.1, which no port can show
(runs/r14_mutants.rst).

5. Hand-off and release run
===========================

The clone was brought to commit 12c9374, which adds records, documents
and runs/signoff.csv with the rows of r31. ``signoff run
signoff/dmttx_lane_eco.toml --release`` took 16 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dmttx_lane-eco: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

``make handoff THREADS=8`` then took 4 minutes 56 seconds. The release
1.1 ECO stage ran again, because a hand-off started earlier in this clone
at 4 threads, while r31's steps were still running, had begun it with
another command (the thread count is part of the stage's command) and was
stopped before it wrote its database. It wrote the same database, so every
later stage was kept, and the final DEFs of release 1.1 and of the ECO
kept the SHA-256 of r31 (50bac3a6... and 04998552...). The comparison and
the scan arc check passed:

.. code-block:: text

   func at SS: PASS, 246 ports, tolerance 1.0 ps
   func at FF: PASS, 246 ports, tolerance 1.0 ps
   shift at SS: PASS, 246 ports, tolerance 1.0 ps
   shift at FF: PASS, 246 ports, tolerance 1.0 ps
   PASS handoff_sdc
   ok   build/handoff/dmttx_lane_shift_SS.lib: scan_out[7]: rising_edge hrx3_clk
   handoff: views in build/handoff

Every port group's worst setup and hold slack was equal on both sides
(largest difference 0.000 ps). The views and their sizes are listed in
README.rst, section 3, and doc/integration.rst, section 1. The models
have the same 248 pins and the same number of timing groups (473 in func,
474 in shift) as release 1.1's models of r28.

6. CI and the locked testbench
==============================

.ci/run, which runs ``make ci``, passed from a fresh clone of commit
5af8b79 with an empty HOME in 8 minutes 34 seconds: "7 passed, 0 failed",
the new step ci-eco (lock, design and bench of the patched sources and the
saturation proof) among them. tb/ equals the locked testbench (``rsync -rl
--exclude pending`` from the lock changes nothing), and its twelve runs
passed on release 1.1's RTL in the same CI run.

7. Release 1.1 at the same commit (r33)
=======================================

In the same clone, brought to commit bbec959, ``make signoff-1.1
THREADS=8`` found release 1.1's database up to date and signed it off
again: "SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults" (record against r26's rows passed), and
its nine project steps passed, the proof of release 1.1's final netlist
against the unpatched RTL among them. So the later commits still sign off
release 1.1.

8. Not checked
==============

The DRC deck ran on 46 of the die's 228 windows. SRAM timing and power
rest on typical-only views. The clip count run uses one clip level and
does not reach saturation (the proof covers it). The rtl check leaves
433 compare points to random runs; the project's proof covers the whole
netlist.
