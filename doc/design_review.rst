=====================================
dmttx_lane design review
=====================================

The plan of dmttx_lane was reviewed before any design work, from the
requirements and the plan alone. Every finding below is a case that was
worked through the plan and shown to fail. The plan was then changed, and
the revised plan was reviewed a second time in the same way. Each row gives
the failing case, its severity, the fix now in the specification
(doc/plan.rst), the runs that cover it and their result. The testbench runs
of tb/ are named by their ``test=`` argument, and the unit benches, scripts
and model checks by their path. A result is given only for what has been
run.

1 Findings of the first review
==============================

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR1
     - high
     - A list of 20 tones mapped from the start of the window writes its last
       tone in cycle 21, while the IFFT slot is placed for 36 tones, which
       gives 104 cycles to the pins against 88. A list longer than 36
       overruns into the reads of the next symbol.
     - The list length n (at most 36) is a register that swaps with the
       list. The mapper starts at window cycle 36 - n, so the last tone is
       written in the same cycle for every n. A swap with n above 36 is
       refused.
     - test=lengths (n = 20, 35 and 1) and test=workload (n = 36), each
       compared with the model, test=axi (a refused swap with n = 37),
       tests/latency/run.sh (last tone to first sample at the pins at n = 1,
       20, 35 and 36 against 88 cycles), and tests/unit/shaping/Makefile
       (last tone in window cycle 37 at n = 20, 1, 35 and 36, and a refused
       swap with n = 37)
     - Shaping unit bench passed. Testbench runs passed, and the latency
       script measured 83 cycles at n = 1, 20, 35 and 36.
   * - DR2
     - high
     - A stop after 12 amplitudes of each block, then a composition with
       another k, then a restart: the running blocks decode their loaded
       bits with the new counts, and the 1,422 staged bits were cut for the
       old k.
     - A stop ends staging and drains the running and staged triples. The
       lane then sends zero samples from a symbol boundary and shows
       stopped_empty. Compositions are written only in that state, and a
       write at any other time gets SLVERR.
     - test=stop_restart (stop in mid-triple, composition write refused
       while draining and accepted once empty, restart, every payload word
       before the stop and after the restart at the pins in order) and
       tests/unit/shaping/Makefile (stop, drain and restart, stop while
       staging)
     - Shaping unit bench passed. test=stop_restart passed.
   * - DR3
     - medium
     - The clip level and the tone list were to swap together, but about
       3.4 symbols lie between the mapper and the clip stage. Either one
       symbol is mapped from two lists, or the new clip level cuts a symbol
       mapped with the old list.
     - The list swaps on the mapper's window boundary. A bank bit travels
       with each symbol, and the clip stage uses the clip level of that
       bank.
     - test=swap (a swap that changes gains and clip level, compared
       sample by sample with the model on both sides of the boundary) and
       tests/unit/transform/run.sh (clip level taken per symbol from its
       bank)
     - Transform unit bench passed. test=swap passed.
   * - DR4
     - medium
     - A shadow-list write accepted one cycle before a swap reaches the
       single-port macro in the cycle in which it becomes active: two
       accesses in one cycle, or a write lost to the retired table. After a
       swap the shadow holds the list of two swaps ago.
     - From the swap request until the swap has landed, accesses to the
       shadow list, shadow length and shadow clip wait with AXI ready low.
       The access stage of the list macros is empty when their roles
       change. The interface states that software rewrites the shadow after
       each swap.
     - test=swap (shadow accesses in every axi cycle from the swap
       request to its landing, each checked against the table it must
       reach)
     - Not yet run.
   * - DR5
     - medium
     - A read accepted just before core enters reset is never answered, and
       the master hangs. An axi reset alone while an answer is pending lets
       rvalid rise after the release with no request outstanding.
     - The axi side answers every accepted request, with SLVERR and zero
       data when a core reset intervenes. The request and answer registers
       between axi and core clear on either reset.
     - test=resets (core reset in each cycle of a read and of a write,
       axi reset with a read in flight, an access in the first cycle after
       each reset ends) and test=axi (ordering and response rules)
     - Not yet run.
   * - DR6
     - medium
     - A dac_frame_sync pulse at timer count 20 re-phases the timer: the
       mapper switches halves while the IFFT still reads the previous
       symbol, and every symbol in flight is cut to 80 samples.
     - The phase is taken from the first pulse after run is set. An
       off-grid pulse while running sets event sync_off_grid (and irq when
       enabled) and does not move the phase.
     - test=sync (off-grid pulses while running, output compared sample
       by sample, event read back) and tests/unit/shaping/Makefile
       (off-grid pulses flagged with the phase held, an on-grid pulse
       silent)
     - Shaping unit bench passed. test=sync passed.
   * - DR7
     - medium
     - In IFFT input cycle 0 (m = 0) copy 0 reads word 0, which does not
       exist. With the half addressed by m mod 32 it reads word 32, so tone
       32 leaks into X[0] and X[64] and every even sample is wrong.
     - The word map is stated (offset m mod 32, word 32 holds tone 32
       alone). In cycle 0 copy 0 is not read, and X[0] = X[64] = 0.
     - test=tone32 (cases tone32 and tone1_32 compared with the model)
       and tests/unit/transform/run.sh (random cases that load tone 32)
     - Transform unit bench passed. test=tone32 passed.
   * - DR8
     - medium
     - The outline was sized from synthesized area. Scan flip-flops, taps
       and repair buffers take the placed design to about 59% of a 160 um by
       100 um core, and routing to 61 to 68%.
     - Utilization is defined on the placed, scan-inserted and repaired
       design before the clock tree. The first estimate is about 170 um by
       106 um, fixed by the trial placement.
     - the floorplan check in CI (tests/check_floorplan.py, utilization
       against 52%) on every landing, and the outline locked at RTL freeze
     - Passed: 52.3% after placement on a 184.14 x 115.02 um core
       (runs r02 and r13).
   * - DR9
     - medium
     - With the core clock entering at the middle of the south edge, the
       farthest registers lie 155 to 170 um away. A stock tree gives 400 to
       500 ps against the 350 ps cap, and SRAM clock pins on a tree of their
       own arrive about 150 ps early against the 80 ps skew cap.
     - A trunk on M6 and M7 with double width and spacing to the die
       centre, LVT tree buffers, a clock-wire estimate on M5, and the SRAM
       clock pins on the register tree. About 320 ps is planned.
     - tests/clock_tree/run.sh on the routed layout (insertion and skew
       per clock at both corners)
     - Passed on the routed layout (run r13): core insertion 250.0 ps and
       skew 28.5 ps at SS, 143.9 ps and 17.0 ps at FF.
   * - DR10
     - low
     - The tree builder builds each clock alone. axi at about 120 ps against
       core at about 320 ps gives about 200 ps of skew on every AXI-to-core
       bit.
     - Delay buffers at the axi root bring its latency at the crossing
       registers within 30 ps of the core latency.
     - tests/clock_tree/run.sh on the routed layout (axi-to-core skew at
       the crossing registers)
     - Passed on the routed layout (run r13): axi within 17.4 ps of core at
       the crossing registers at SS and 7.3 ps at FF.
   * - DR11
     - low
     - With one lane at +100 ppm and another at -100 ppm, markers placed by
       word slots drift apart by 0.41 words per marker period, so an
       alignment made once exceeds 16 words of skew within about 40 markers.
     - Deskew realigns at every marker, and its window covers 16 words of
       skew plus the drift.
     - test=offset_skew (+100, -100, +40 and -70 ppm, 16 words of skew,
       at least 40 marker periods, no payload lost or repeated),
       tests/unit/frontend/run.sh (+100, -100, +37 and -60 ppm, 16 words of
       skew) and the lane protocol model (model/run_murphi.sh)
     - Front-end unit bench passed, model check without error in 6,036,136
       states. test=offset_skew passed over 41 marker periods.

2 Findings of the second review
===============================

The second review of the revised plan found the five cases in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R2-1
     - high
     - Markers were counted in word slots. About 47% of the slots carry
       idle words, and the host places payload in core time, so a lane at
       +100 ppm reaches its 2048th slot before a lane at -100 ppm. After a
       few marker periods marker j precedes row r on one lane and row r + 1
       on another, and deskew joins words of different rows.
     - Markers count payload words. Each lane sends marker j immediately
       before its payload word 2048 j, so the marker precedes the same row
       on every lane at any clock offset.
     - test=offset_skew, tests/unit/frontend/run.sh (payload word of
       every lane and row_first checked in every row) and the lane protocol
       model (model/run_murphi.sh)
     - Front-end unit bench passed, model check without error. test=offset_skew
       passed over 41 marker periods.
   * - R2-2
     - high
     - Software writes the shadow list and then SWAP before it sets run. The
       swap waits for a mapper window boundary that never comes, SWAP stays
       pending, and the next shadow access holds AXI ready low for good, so
       the bus hangs before the transmitter can be started.
     - A swap requested while no symbol is being mapped lands at once. It
       stays pending only while symbols of the old bank are still ahead of
       the clip stage.
     - Every testbench run, since each configuration writes SWAP before
       CTRL.run, test=swap, and tests/unit/shaping/Makefile (a swap while
       idle lands at once)
     - Shaping unit bench passed. Testbench runs passed.
   * - R2-3
     - medium
     - The transmitter started as soon as the first triple was staged. The
       next triple needs 22.2 rows (at k = 173) within the 192 cycles of
       the running one, which is exactly what the host delivers at the line
       rate, so one row of host wander underruns the first triple boundary.
     - The start also requires 8 rows in the reassembly queue (the start
       reserve), which is then held at every triple boundary.
     - test=workload (no underrun over the sustained run),
       test=offset_skew, and tests/unit/shaping/Makefile (start decided by
       the reserve with slow rows, no underrun in steady state)
     - Shaping unit bench passed. Testbench runs passed.
   * - R2-4
     - medium
     - A stop arrives after the gearbox has cut 3 of the 6 block inputs of
       a triple. A partial triple cannot load, so the drain does not end
       and stopped_empty stays low, or its bits are mixed with a new cut
       after the restart.
     - A stop completes the triple being staged, from payload or, after 512
       cycles without a row, with zero bits. Payload is discarded while
       stopped, and a restart begins at the first row after a marker.
     - test=stop_restart and tests/unit/shaping/Makefile (a stop while
       staging completes the open triple, zero padding after 512 cycles
       without rows)
     - Shaping unit bench passed. test=stop_restart passed.
   * - R2-5
     - high
     - Tones 1, 15, 17, 31, 33, 47, 49 and 63 at amplitude 15 with gain
       4095 map to 1920 in I and Q. With the worst sign pattern a middle
       stage of the 12-bit IFFT reaches about 2318 and wraps.
     - The mapper saturates I and Q to +-1440. The complex magnitude of
       every tone is then at most 2036.5, and through seven scaled radix-2
       stages with their rounding it stays below 2047. The same pattern now
       peaks at 1738.
     - test=fullscale, python3 model/test_model.py (every sign pattern of
       eight full-scale tones against the 12-bit range) and
       tests/unit/transform/run.sh (a bound of 1840 at every IFFT stage)
     - Model self-checks passed (18 of 18, stage peak 1738), transform unit
       bench passed. test=fullscale passed.

3 Review of the balanced scan chains
====================================

The test structure changed from one chain per domain to eight chains of
equal length through lock-up latches (plan section 2.2), so the changed
section was reviewed again from the requirements and the plan alone. The
findings are listed in the following table. Results are those of the run
named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R3-1
     - high
     - scan_out is tied low in the RTL, but after stitching it shows the
       last flip-flop of its chain, which toggles in func. A comparison
       with the RTL or a netlist bench that expects 0 fails, and the port
       is an unconstrained endpoint.
     - The plan states that scan_out shows its chain in func and must not
       be used there. The constraints give it a bound of one core period,
       and the comparison with the RTL runs with scan_en and scan_mode at
       0 and leaves the scan ports out.
     - signoff configuration ([[inserted]] scan ports), constraints/func.sdc,
       the sign-off checks rtl, equiv and constrained
     - Passed in r17 (runs/r17_closure.rst).
   * - R3-2
     - medium
     - In shift all clocks are timed together, so the Gray pointers and the
       handshake levels into the first synchronizer stages would get a hold
       check of about -190 ps between hrx and core trees.
     - Already in the shift constraints: the crossings keep their func
       bound of 1,000 ps and have no hold check, because the first stages
       are not scan flip-flops. The plan now says so.
     - constraints/shift.sdc, sign-off slack in shift, tests/pointer_skew
     - Passed in r17.
   * - R3-3
     - medium
     - The plan gave 180 ps as the difference of the trees at a passage.
       By its own targets core and axi differ by about 0 ps and axi and
       hrx0 by about 220 ps, and the limits allow up to 420 ps.
     - The plan gives the measured difference at the axi to hrx0 passage
       (about 130 ps in r17), the limit case, and the latch margins of about
       4.3 ns of setup and more than 4.5 ns of hold at 100 MHz.
     - sign-off slack in shift, tests/clock_tree
     - Passed in r17.
   * - R3-4
     - medium
     - If scan_mode only forced the reset synchronizer outputs while their
       flip-flops sat in a chain, a reset port held low during shift would
       clear a stitched flip-flop and break the chain.
     - The reset synchronizers' flip-flops have an asynchronous clear and
       no scan twin, so they stay out of the chains, and the plan says so.
       The scan shift test now holds every reset port asserted.
     - tests/scan_shift/run.sh
     - Passed in r17.
   * - R3-5
     - medium
     - Chain 7 adds four paths between asynchronous clocks (axi to hrx0 and
       between the host clocks), which a crossing check would report if it
       did not hold scan_en at 0.
     - Section 2.1 lists them. In func they keep a bound of one core period
       and no hold check, and the crossing check holds scan_en at 0.
     - constraints/func.sdc, sign-off crossings and constrained
     - Passed in r17.
   * - R3-6
     - low
     - The chain length of about 1,520 could not be recomputed, since the
       plan gave no count of scan flip-flops per domain.
     - The plan gives the counts of each domain and the chain lengths.
     - floorplan check (tests/check_floorplan.py), tests/scan_shift/run.sh
     - Passed in r17.
   * - R3-7
     - low
     - The chains were said to be stitched after placement, while CI runs
       the flow through placement only, so it was unclear whether CI sees
       the chains.
     - The plan names the placement stage, after the first global
       placement. The floorplan check in CI reads the stitched chains.
     - make ci (check-floorplan, check-floorplan-bad)
     - Passed in r17.
   * - R3-8
     - low
     - The sign-off table listed no check of the lock-up latches, and the
       hand-off did not say that every clock port needs the same test
       clock in shift.
     - The floorplan check row names chain ends, lengths and lock-up
       latches. The integration notes give the test clocks.
     - tests/check_floorplan.py, doc/integration.rst
     - Passed in r17.
   * - R3-9
     - none
     - The plan says the host inputs arrive within the 3.1 ns that the
       2.57 ns input budget leaves, which was read as a contradiction.
     - No change. A budget is the external share, set as the input or
       output delay, so a host input has 5.713 - 2.57 ns inside the block,
       less the uncertainty.
     - constraints/func.sdc
     - Not a fault.
