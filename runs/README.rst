..
   ==================================================================
   README.rst   Table of layout runs of dmttx_lane
   ==================================================================

====
Runs
====

Each run that decided something is listed below, with a record of its own
where the table points to one. Slack is in ps at SS 0.63 V 100 C (setup) and
FF (hold), func mode, from the flow's own timer unless the row says sign-off.
Area is standard cells, taps and macros. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - r01
     - synthesis
     - -19 (estimate)
     - -
     - -
     - -
     - -
     - 9,788
     - r01_synthesis.rst
   * - r02
     - detailed placement
     - +33.5
     - 0
     - -
     - 0 (trial)
     - -
     - 11,151
     - r02_placement.rst
   * - r03
     - clock tree, SRAM pins on leaf nets
     - +24.9
     - 0
     - +10.0
     - -
     - -
     - 11,239
     - r03_clock_tree.rst
   * - r04
     - clock tree, SRAM pins on leaf-buffer copies
     - +31.1
     - 0
     - +10.1
     - -
     - -
     - 11,196
     - r03_clock_tree.rst
   * - r05
     - global route
     - +25.6
     - 0
     - +10.0
     - 0
     - -
     - -
     - r03_clock_tree.rst
   * - r06
     - GDS, sign-off timing
     - +39.6 (sign-off)
     - 0
     - +9.5
     - 0
     - 0 router
     - -
     - r06_scan_enable_slew.rst
   * - r07
     - GDS, sign-off timing
     - +43.6 (sign-off)
     - 0
     - +12.6
     - 0
     - 0 router
     - 11,331
     - r06_scan_enable_slew.rst
   * - r08
     - GDS, sign-off layout checks
     - +43.6 (sign-off)
     - 0
     - +12.6
     - 0
     - 87 deck
     - 11,331
     - r08_grid_vias.rst
   * - r09
     - GDS, sign-off layout checks
     - +43.6 (sign-off)
     - 0
     - +12.6
     - 0
     - 0 deck
     - 11,331
     - r08_grid_vias.rst
   * - r10
     - GDS, first sign-off run
     - +43.6 (sign-off)
     - 0
     - +12.6
     - 0
     - 0 deck
     - 11,331
     - r10_first_signoff.rst
   * - r11
     - GDS, sign-off power and IR
     - +41.5 (sign-off)
     - 0
     - +9.1
     - 0
     - 0 deck
     - -
     - r11_ir_drop.rst
   * - r12
     - bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - r12_mutants.rst
   * - r13
     - GDS, whole sign-off, SIGNOFF PASS
     - +41.5 (sign-off)
     - 0
     - +9.1
     - 0
     - 0 deck
     - 11,293
     - r13_signoff_pass.rst
   * - r14
     - bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_mutants.rst
   * - r15
     - hand-off constraints on the r13 layout
     - -
     - -
     - -
     - -
     - -
     - -
     - r15_handoff_sdc.rst
   * - r16
     - GDS, balanced chains and the ECO stage, sign-off
     - +164.0 (sign-off)
     - 0
     - +15.1
     - 0
     - 0 router
     - 11,361
     - r16_scan_eco.rst
   * - r17
     - clean rebuild, whole sign-off, SIGNOFF PASS
     - +164.0 (sign-off)
     - 0
     - +15.1
     - 0
     - 0 deck
     - 11,361
     - r17_closure.rst
   * - r18
     - release run and hand-off views, SIGNOFF PASS
     - +164.0 (sign-off)
     - 0
     - +15.1
     - 0
     - 0 deck
     - 11,361
     - r18_release.rst
   * - r19
     - proof of release 1.0's final netlist against the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - r19_final_proof.rst
   * - r20
     - enable duty on the workload, release 1.0 RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - r20_enable_duty.rst
   * - r21
     - clock-gate mutants on the testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - r21_gate_mutants.rst
   * - r22
     - GDS, clock gates, six partial sign-off runs
     - +135.5 (sign-off, g6)
     - 0
     - +15.0
     - 0
     - -
     - -
     - r22_clock_gates.rst
   * - r23
     - GDS, placement constraints and threshold recovery
     - +50.2
     - 0
     - +15.1
     - 0
     - 0 router
     - -
     - r23_threshold_recovery.rst
   * - r24
     - clean rebuild, whole sign-off, SIGNOFF FAIL (slew)
     - +50.8 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,070
     - r24_clean_fail.rst
   * - r25
     - clean rebuild, SIGNOFF PASS, tree check failed
     - +50.8 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,070
     - r26_release_1_1.rst
   * - r26
     - clean rebuild, SIGNOFF PASS and every check
     - +50.8 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,070
     - r26_release_1_1.rst
   * - r27
     - release run SIGNOFF PASS, hand-off views, SDC comparison miss
     - +50.8 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,070
     - r26_release_1_1.rst
   * - r28
     - hand-off constraints on release 1.1's layout: cause found, comparison
       passes
     - +50.8 (sign-off, r26)
     - 0
     - +15.0
     - 0
     - -
     - 11,070
     - r28_handoff_gates.rst
   * - r29
     - clip counter ECO trials 1 to 7, sign-off trial s1 (electrical miss)
     - +23.6 (trial 7)
     - 0
     - +15.0
     - 0
     - 0
     - 11,136
     - r29_eco_trials.rst
   * - r30
     - clean rebuild of release 1.2, SIGNOFF PASS, latency step miss
     - +33.9 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,136
     - r30_clean_eco_miss.rst
   * - r31
     - clean rebuild of release 1.2, SIGNOFF PASS and every check
     - +33.9 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,136
     - r31_release_1_2.rst
   * - r32
     - hand-off views of release 1.2, release run SIGNOFF PASS
     - +33.9 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,136
     - r31_release_1_2.rst
   * - r33
     - release 1.1 signed off again at bbec959 (make signoff-1.1)
     - +50.8 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,070
     - r31_release_1_2.rst

   * - r34
     - 900 MHz trial of the folded RTL: tree built (and routed as a
       check), no failing endpoint
     - +80.0 (tree), +38.6 (routed)
     - 0
     - +15.0
     - -
     - -
     - 11,140 (tree)
     - r34_grade_trial.rst
   * - r35
     - release 1.3 testbench: twelve runs at 1.25 and 1.1111 ns, equal
       DAC streams, clip checks in the clip run
     - -
     - -
     - -
     - -
     - -
     - -
     - r35_testbench_1_3.rst
   * - r36
     - release 1.3, first clean make signoff at 2a1dc0b: SIGNOFF PASS,
       10 of 10 steps; 236 of 246 signal pins had moved
     - +50.4 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,101
     - r36_release_1_3.rst
   * - r37
     - hand-off views and release run of r36: SIGNOFF PASS
     - +50.4 (sign-off)
     - 0
     - +15.0
     - 0
     - 0 deck
     - 11,101
     - r36_release_1_3.rst
   * - r38
     - CI at 3c9313b, 7 passed
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_release_1_3.rst
   * - r39
     - make signoff at 828d889, pins fixed, ECO hold guard: SIGNOFF PASS,
       scan shift trace failed at a CKINVDC cell
     - +50.3 (sign-off)
     - 0
     - +16.0
     - 0
     - 0 deck
     - 11,145
     - r36_release_1_3.rst
   * - r40
     - hand-off views and release run of r39: SIGNOFF PASS
     - +50.3 (sign-off)
     - 0
     - +16.0
     - 0
     - 0 deck
     - 11,145
     - r36_release_1_3.rst
   * - r41
     - CI at 828d889, 7 passed
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_release_1_3.rst
   * - r42
     - release 1.3 from a clean checkout of 7d9851a: make signoff
       SIGNOFF PASS, 10 of 10 steps
     - +50.3 (sign-off)
     - 0
     - +16.0
     - 0
     - 0 deck
     - 11,145
     - r36_release_1_3.rst
   * - r43
     - hand-off views of release 1.3, release run SIGNOFF PASS
     - +50.3 (sign-off)
     - 0
     - +16.0
     - 0
     - 0 deck
     - 11,145
     - r36_release_1_3.rst
   * - r44
     - CI from a fresh clone of 7d9851a, 7 passed
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_release_1_3.rst
   * - r45
     - gate mutants at 7d9851a: 19 of 28 caught, every closed gate
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_release_1_3.rst
   * - r46
     - 900 MHz layout in the working build, both configurations: every
       check passed but record (no 900 MHz rows yet)
     - +50.0 (sign-off, 900)
     - 0
     - +15.7
     - 0
     - 0 deck
     - 11,241
     - r46_release_2_0.rst
   * - r47
     - release 2.0 from a clean checkout of da40bb0: make signoff SIGNOFF
       PASS at 800 and 900 MHz, 15 of 15 steps
     - +188.9 (800), +50.0 (900), sign-off
     - 0
     - +15.7
     - 0
     - 0 deck
     - 11,241
     - r46_release_2_0.rst
   * - r48
     - release runs of both configurations: SIGNOFF PASS, 29 passed each
     - +188.9, +50.0 (sign-off)
     - 0
     - +15.7
     - 0
     - 0 deck
     - 11,241
     - r46_release_2_0.rst
   * - r49
     - hand-off views of both grades, every comparison passed
     - -
     - -
     - -
     - -
     - -
     - -
     - r46_release_2_0.rst
   * - r50
     - CI from a fresh clone of dd75a2d, 9 passed in 739 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r46_release_2_0.rst
   * - r51
     - DRC of the release layout at 29 seeds: 226 of 228 windows drawn,
       every run PASS; four-state bench at 1.25 and 1.1111 ns, 12 of 12
     - -
     - -
     - -
     - -
     - 0 deck
     - -
     - r51_drc_windows.rst

   * - r52a
     - final, spares with release 2.0's margins; sign-off at 900 MHz
       stopped on the tie nets' names
     - +49.9
     - 0
     - +15.9
     - 0
     - 0
     - -
     - r52_release_2_1.rst
   * - r52b
     - final, stage setup margins 140 / 110 / 100 ps (4 threads)
     - +100.1
     - 0
     - -0.6
     - 0
     - 0
     - -
     - r52_release_2_1.rst
   * - r52c, r52d
     - routed ECO stopped in threshold recovery (a name lookup, then a
       port end)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - r52_release_2_1.rst
   * - r52e
     - final, hold repair in two passes
     - +73.5 (port), +95.8 between registers
     - 0
     - +16.0
     - 0
     - 0
     - -
     - r52_release_2_1.rst
   * - r52f
     - final, a spare pair on every clock
     - +88.9 (port), +99.3 between registers
     - 0
     - +15.8
     - 0
     - 0
     - -
     - r52_release_2_1.rst
   * - r53
     - release 2.1 from a clean checkout of 131b44a: make signoff SIGNOFF
       PASS at 800 and 900 MHz, 17 of 17 steps
     - +228.0 (800), +89.1 (900), sign-off
     - 0
     - +15.8
     - 0
     - 0 deck
     - 11,374
     - r52_release_2_1.rst
   * - r54
     - signoff run --release of both configurations at 493d153, SIGNOFF
       PASS, 29 passed each
     - the same
     - 0
     - +15.8
     - 0
     - 0 deck
     - 11,374
     - r52_release_2_1.rst
   * - r55
     - make handoff at 493d153: views of both grades and the spare
       report, 8 of 8 comparisons at 0.000 ps, abstract equal to 2.0's
     - -
     - -
     - -
     - -
     - -
     - -
     - r52_release_2_1.rst
   * - r56
     - CI from a fresh clone of 5dbd7d5, 10 passed in 668 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r52_release_2_1.rst
   * - r57
     - DRC of the release 2.1 layout at 31 seeds: all 228 windows
       drawn, every run PASS
     - -
     - -
     - -
     - -
     - 0 deck
     - -
     - r57_drc_windows.rst
   * - r58
     - CI from a fresh clone of 8eb2e03, 10 passed in 989 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r52_release_2_1.rst
   * - r59
     - bench of release 2.2: clip run order fix (882 reads in both
       simulators), patched bench 12 of 12 runs, planted fault caught
     - -
     - -
     - -
     - -
     - -
     - -
     - r59_bench_2_2.rst
   * - r60
     - change in metal on release 2.1's final database, working build:
       24 spare cells, 46 nets, proof of the changed netlist
     - +88.9
     - 0
     - +15.8
     - -
     - 0 router
     - 11,374
     - r60_metal_change.rst
   * - r61
     - DRC of the 18 windows that the changed nets touch, six seeds, every
       run PASS
     - -
     - -
     - -
     - -
     - 0 deck
     - -
     - r61_drc_change.rst
   * - r62
     - clean sign-off of release 2.2 from aea2fa0: SIGNOFF PASS on both
       metal configurations, 22 of 22 steps (slack: sign-off, 900 MHz)
     - +88.6
     - 0
     - +15.8
     - -
     - 0 deck
     - 11,374
     - r62_release_2_2.rst
   * - r63
     - release runs of both metal configurations at 1f00bb6, SIGNOFF
       PASS, record 19 of 19
     - -
     - -
     - -
     - -
     - 0 deck
     - -
     - r62_release_2_2.rst
   * - r64
     - hand-off of release 2.2 at 1f00bb6: 8 of 8 comparisons at 0.000 ps,
       LEF equal to release 2.1's, mask list passed
     - -
     - -
     - -
     - -
     - -
     - -
     - r62_release_2_2.rst
   * - r65
     - CI from a fresh clone of 1f00bb6, 11 passed in 1,130 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r62_release_2_2.rst
   * - r66
     - bench and unit probes of the six mends of release 2.3, planted faults
     - -
     - -
     - -
     - -
     - -
     - -
     - r66_mends_2_3.rst
   * - r67
     - layout trials of release 2.3, one failing the crossings check
     - +87.7
     - 0
     - +16.0
     - 0
     - -
     - -
     - r66_mends_2_3.rst
   * - r68
     - layout from a clean clone of f07b01c, GDS
     - +91.1
     - 0
     - +15.6
     - 0
     - 0 router
     - 11,656
     - r68_release_2_3.rst
   * - r69
     - whole sign-off at 870e7c8, SIGNOFF PASS at 800 and 900 MHz, 18 of 18 steps
     - +88.8 (sign-off)
     - 0
     - +15.2
     - 0
     - 0 deck
     - 11,656
     - r68_release_2_3.rst
   * - r70
     - hand-off views of both grades, 8 of 8 comparisons at 0.000 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - r68_release_2_3.rst
   * - r71
     - CI from a fresh clone of 5c7fd74, 10 passed in 1,575 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r68_release_2_3.rst
   * - r72
     - bench probes of a swap to 36 entries with the host behind and the
       lanes skewed, before and after the mend; bench runs of the new part
     - -
     - -
     - -
     - -
     - -
     - -
     - r72_reserve_skew.rst
   * - r73
     - layout from a clean clone of 2d6b816, GDS
     - +75.4
     - 0
     - +15.6
     - 0
     - 0 router
     - 12,015
     - r73_release_2_4.rst
   * - r74
     - whole sign-off at 64adcc4, SIGNOFF PASS at 800 and 900 MHz, 18 of 18 steps
     - +76.0 (sign-off)
     - 0
     - +15.6
     - 0
     - 0 deck
     - 12,015
     - r73_release_2_4.rst
   * - r75
     - hand-off views of both grades, 8 of 8 comparisons at 0.000 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - r73_release_2_4.rst
   * - r76
     - CI from a fresh clone of 64adcc4, 10 passed in 1,487 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r73_release_2_4.rst

Runs r01 and r02 were made at 4 threads, r03 to r16 at 8, and r17 and r18
at 4 from a clean checkout; the layout of r16 at 4 threads was the same.
Runs r22 to r33 were made at 8 threads, r24 to r27 and r30 to r32 from
clean checkouts, each with a final DEF equal to that of the working build.
Runs r34 to r45 were made at 8 threads (the 900 MHz trial and r45 at 4),
r36 to r45 from clean checkouts; r39 and r42 built the same final DEF. Rows of release 1.2 give the ECO's layout. The
rows of runs/signoff.csv named dmttx_lane and dmttx_lane-900 come from r53
(release 2.1), and those named dmttx_lane-eco from r31 (release 1.2).
Runs r46 to r49 were made at 8 threads, r47 to r49 from one clean checkout,
and r46 and r47 built the same final DEF.
Runs r52a to r55 were made at 8 threads (r52b at 4), r53 to r55 from one
clean checkout, and r52f and r53 built the same final DEF. Run r57 rebuilt
that DEF at 8 threads in the working build and ran the drc check on it.
Runs r59 to r61 were made in the working build, r60 at 8 threads; the
changed layout of r60 has the final DEF SHA-256 d1d9622ad633bab0..., built
from release 2.1's final DEF of r53 and r57.
Runs r62 to r64 were made at 8 threads in one clean checkout, and r62
built the same final DEFs as the working build (release 2.1's of r53 and
r57, and r60's). The rows of runs/signoff.csv named dmttx_lane-metal and
dmttx_lane-metal-900 come from r62.
Runs r66 and r67 were made in working builds, r67's layouts at 8 threads
but the second at 4. Runs r68 to r70 were made at 8 threads in one clean
checkout, and r71 in a fresh clone. The rows of runs/signoff.csv named
dmttx_lane and dmttx_lane-900 come from r69.
Run r72 was made in working builds of the testbench. Runs r73 to r75 were
made at 8 threads in one clean checkout, and r76 in a fresh clone. The
rows of runs/signoff.csv named dmttx_lane and dmttx_lane-900 come from
r74.
