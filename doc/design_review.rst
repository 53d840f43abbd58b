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
     - The start also requires the start reserve in the reassembly queue,
       8 rows at n = 36 and up to 17 at n = 1 (plan 4.3), which the level
       at every triple boundary then keeps while the host is on schedule.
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
     - A stop completes the triple being staged, from payload or, after
       16,384 cycles without a row, with zero bits, and a flush completes
       it with zero bits at once. A restart begins at the first marker
       that reaches the queue after CTRL.run is set again (plan 3.2).
     - test=stop_restart and tests/unit/shaping/Makefile (a stop while
       staging completes the open triple, zero padding after 16,384
       cycles without rows)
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

4 Review of the clock gates
===========================

Release 1.1 adds clock gates (plan section 2.4) and changes the clock tree
and power plans (sections 10 and 11), so the changed sections were
reviewed from the requirements and the plan alone, with the cases of a late
enable at SS, a mode change into shift, a reset of one domain with gates
closed, an SRAM port whose last access precedes a swap, and gated and free
sinks side by side. The findings are listed in the following table.
Results are those of the run named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R4-1
     - high
     - Gates hung on the finished tree in a leaf buffer's place, driving
       up to 65 registers without buffers, leave their sinks off the
       balanced tree. A 65-register row on one gate arrives about 100 ps
       after its free neighbours and an SRAM gate about 60 ps before them,
       which breaks the 80 ps skew, and dozens of gate pins load the parent
       nets after balancing.
     - The tree builder now balances each gate with the time behind it.
       Gates are placed and sized for their registers before the tree, at
       most 64 registers a gate, and the queue rows take two gates each.
       The plan gives the sizes and the trial figures.
     - tests/clock_tree (gated and free sinks apart), sign-off clocks
     - Passed in r26: core insertion 249.1 ps, skew 32.0 ps at SS with 5,001
       gated sinks (218.1 to 249.1 ps) beside free ones (217.1 to 241.1 ps);
       clock-pin slew 56.4 ps at TT.
   * - R4-2
     - medium
     - Registers behind gates lose their enable multiplexer, so the copy of
       the staging words into the block inputs (1,278 bits) becomes a
       register-to-register path with the difference of two gates' arrivals
       against it, and needs hold buffers that the plan did not count.
     - The plan names the hold buffers on these paths, which the flow's
       hold repair adds.
     - flow hold repair, sign-off slack
     - Passed in r26: hold +15.0 ps at FF. The tree stage added 4,080 hold
       buffers, against 2,209 in r17.
   * - R4-3
     - medium
     - The axi delay buffers are tuned on the registers that cross to core,
       and the request and write data registers among them are now gated,
       so a mismatch of the gates' delay breaks the 30 ps axi-to-core
       target.
     - The delay buffers are tuned after the tree with the gates in place,
       on the crossing paths themselves. The gates stay, since the tree
       builder balances them.
     - tests/clock_tree (axi against core), sign-off slack
     - Passed in r26: -28.1 ps at SS over 2,115 register pairs; paths into
       gate enables -67.4 ps, met by the gating checks.
   * - R4-4
     - medium
     - The IR hand estimate takes 1.5 mW per macro, while the power table
       gives 2.15 mW per clocked SRAM pin, so a reorder buffer draws about
       5.6 mW and the hand estimate of its drop nears the 18.9 mV limit.
     - Section 10 gives the SRAMs' real workload power and the sign-off
       drop of release 1.0.
     - sign-off ir
     - Passed in r26: 1.27% VDD, 1.26% VSS.
   * - R4-5
     - low
     - The register savings credit each idle flip-flop with its whole
       internal power, the gates' own power is left out, and 66.0 mW is
       not exactly 15% below 77.56 mW.
     - Section 10 states what the estimate includes and leaves out, and
       that the goal holds on the SRAM gates alone. The goal stays at
       66.0 mW, about 15% below.
     - sign-off power and goals
     - Passed in r26: 57.66 mW against the estimate of 57.8 mW.
   * - R4-6
     - low
     - scan_en is a constant in both modes, so its path to the gates' SE
       pins is never timed, and a gate that sees it late stays shut for the
       first shift edge.
     - Section 2.4 states that scan_en changes only with the clocks stopped
       and settles for one shift period. The integration notes give the
       same rule to the tester.
     - doc/plan.rst, doc/integration.rst, tests/scan_shift
     - Passed in r26: every SE from scan_en, all eight chains shift, 5,071
       flip-flops behind gates.
   * - R4-7
     - low
     - Removing 4,900 enable multiplexers moves the utilization away from
       52% on the unchanged outline.
     - The outline stays, as the release requires. The placed utilization
       is held by the floorplan check.
     - make check-floorplan, sign-off placement
     - Passed in r26: 52.3% utilization, floorplan check passed.
   * - R4-8
     - low
     - The reorder write gate was named on tone_valid, while section 5.4
       writes on tone_we. If the gate dropped the zero write of an
       underrun, a stale tone would be sent.
     - Section 2.4 names the enable as the write enable that the macro
       samples, zero tones of an underrun included.
     - test=pause (underrun), tests/gate_mutants
     - Passed: test=pause in r26; the closed reorder write gate is caught
       (r21).
   * - R4-9
     - low
     - The plan did not say which resets open the AXI request gate. With the
       axi reset alone, a request answered with SLVERR in a core reset could
       survive and execute later.
     - Section 2.4 names both resets in the gate's enable (clear).
     - test=resets, tests/gate_mutants
     - Passed: test=resets in r26 and tests/unit/axi (r21).

The review also worked the late-enable case at SS (about 95 ps less for a
gate's enable than for a register's D input), a reset of each domain in
mid-traffic, and the last access before a swap at the prefix buffers, the
loading tables and the elastic reads, and found no fault there. The power
table of section 10 recomputed to the same figures.

5 Review of the clip counter ECO
================================

Release 1.2 adds CLIP_COUNT by a functional ECO (plan section 13), so the
changed sections of the plan and of doc/interface.rst were reviewed from
the requirements and the plan alone. The cases worked were a clipped
sample in the clear's effect cycle, four clips at one edge at 0xFFFFFFFD,
a read and a clear back to back in both orders, a clear during and just
before a core reset, an axi reset during a CLIP_COUNT write, the counter's
paths at SS, the new sinks and scan links, the size and the ECO goals, the
counting rule, and the wording that verification needs. The findings are
listed in the following table. Results are those of the run named in
each row.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R5-1
     - medium
     - The row for a CLIP_COUNT write during a core reset contradicted the
       general core-reset rows: a write carried out at A2 with
       core_rst_n falling before A3 was OKAY there and SLVERR in the
       general row, and a write with only AW accepted was SLVERR there and
       completed after the reset in the general row.
     - The row now takes the response from the general rows and states
       only the count, which the reset clears in every case.
     - test=clip: a clear swept over 16 core cycles before core_rst_n
       falls, bresp checked against the general rows and the count read
       after the release
     - Passed in r31 on the patched RTL and the final netlist: 16 points,
       OKAY where bvalid rose before the fall and SLVERR after, the count
       0 after each release.
   * - R5-2
     - medium
     - New registers hung on the nearest leaf, six at most a leaf, could
       raise a leaf's clock slew past the 60 ps limit (56.4 ps in r26)
       and move the arrival at the DAC port registers; a gate's output
       could be taken for a leaf.
     - Leaves are reached from core_clk through buffers alone, so no gate
       output is a leaf. The slew and skew are measured, not estimated.
     - sign-off clocks (clock-pin slew at TT), tests/clock_tree, sign-off
       port budgets, tests/clip_run on the final netlist
     - Passed in r31: clock-pin slew 56.4 ps at TT as in r26, core skew
       31.9 ps at SS, DAC port registers within 6.4 ps of their mean; no
       register on a gate's output.
   * - R5-3
     - medium
     - The flags compare the prefix macros' read pins, which hold stale
       data after a core reset, so the zero samples of a window that
       started before the release could be counted.
     - None needed in the logic: the flags take the same condition that
       zeroes sample_q (clip_valid_q and clip_active_q). Plan 13.1 now
       says so.
     - test=clip (core reset sweep with clipping traffic, L = 76, count
       read after the release), tests/clip_count (flags zero outside a
       payload symbol)
     - Passed in r31 (test=clip on RTL and final netlist); proved by
       tests/clip_count (flags).
   * - R5-4
     - low
     - The plan's rule that chain lengths differ by one flip-flop at most
       no longer holds with 36 and 33 new registers in two chains.
     - Plan sections 2.2 and 13.3 give the ECO's chains (spread 2.4%) and
       hold them to the requirements' 5%.
     - floorplan check and tests/scan_shift on the ECO's layout
     - Passed in r31: chains 1,518 to 1,554 (2.4%), every chain shifted.
   * - R5-5
     - low
     - The method did not say what happens to the fill cells, which leave
       no free site, nor whether the frozen check counts them.
     - The ECO removes the fill first and places it again; sign-off's
       frozen check counts no fill cell (seen in a trial with fill
       removed and renamed). Plan 13.3 says so.
     - sign-off frozen and goals on the ECO run
     - Passed in r31: frozen 7 of 7, cells_added 483 (at most 516),
       cells_removed 0.
   * - R5-6
     - low
     - "Held at 0xFFFFFFFF" in plan 13.1 could be read as hold-when-full,
       which wraps 0xFFFFFFFD + 4 to 1.
     - Plan 13.1 states saturation on the carry out of the 33-bit sum.
     - tests/clip_count (step, no_wrap, hold_full, four_at_fffffffd)
     - Proved in r31 by k-induction.
   * - R5-7
     - low
     - Plan 13.1 said the axi reset clears only the answer side of
       lane_regs, section 2.3 the request and answer registers.
     - Plan 13.1 now matches section 2.3; the four counter registers are
       not cleared by it.
     - test=clip (four axi resets in mid-traffic, count read after each)
     - Passed in r31: four axi resets, every read after them equal to the
       model.
   * - R5-8
     - low
     - The interface said at least six axi cycles lie between a clear and
       a following read; with AW, W and AR accepted together the gap is
       about four.
     - The row now says at least three axi cycles, more than the three
       core cycles that the clear needs.
     - test=clip (clear and read presented together, 24 pairs)
     - Passed in r31: 24 pairs of each order.

The review also found the counter's paths sound at SS by hand estimate:
the saturating add about 450 ps, each leg of the count to the read
multiplexer about 200 ps, the clear about 350 ps and the flags about
550 ps, against 1,212.5 ps. No lock-up latch is needed, since both groups
of new registers are core registers in core links. The two cases that it
proposed for a test, a clip level of 2048 or more with negative samples
and a swap that lowers L with clipping in the first prefix word, are not
in the clip count run, which uses one level (L = 76); the proof of
tests/clip_count covers the low limit -L for any 12-bit L.

6 Review of release 1.3 and the 900 MHz grade
=============================================

The plan's sections on release 1.3 (the clip counter folded into the RTL,
the testbench's clocks) and on the 900 MHz grade were reviewed from the
requirements and the plan alone. The cases worked were the number of runs
that the sign-off bench allows, the host and core clocks of the testbench
at 1.25 and 1.1111 ns, the period that the sign-off gives the bench and
the power workload of a second grade, the 900 MHz power goal against the
limits' fixed macro power, and the lock check of older releases once the
testbench is locked again. The findings are listed in the following
table. Results are those of the run named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR12
     - high
     - The patch of release 1.2 adds ``+test=clip`` as a thirteenth run,
       and the sign-off bench allows twelve, so the design check would
       fail in CI and in every sign-off run.
     - The fullscale run joins the clip run, and every check of both runs
       is kept. The twelve runs are timed against the 40 seconds.
     - CI's lock, design and bench checks on the folded testbench, and the
       run-by-run list of checks before and after (r35)
     - Passed in r42: design 14 of 14 with the twelve runs of design.json,
       bench 20 of 20, the twelve runs 10.4 s of simulation against
       40 s, gatesim 24 of 24; the checks of each run before and after are
       in runs/r35_testbench_1_3.rst. CI (r44): lock, design, bench,
       coverage and mutants passed.
   * - DR13
     - high
     - The host nominal of 5.714 ns is 50 ppm fast against the read
       cadence of 5.7143 ns, so the offset run's lanes at +100, -100, +40
       and -70 ppm ran at +150, -50, +90 and -20 ppm. At 1.1111 ns the core
       half period rounds to 0.556 ns while the hosts keep exact edges,
       which puts every lane near +800 ppm. The slow-host side at -100 ppm
       was never run.
     - The host nominal is 32/7 of the core period as simulated, core edges
       lie at exact times, offsets apply to that nominal, and every run
       reports and checks each lane's achieved offset (plan section 14).
     - test=offset_skew at 1.25 and 1.1111 ns, with the offsets reported
       at +100 and -100 ppm within 2 ppm and no payload lost or repeated
     - Passed in r35: +100.000, -100.000, +40.000 and -70.000 ppm at
       1.25 ns, and +100.000, -100.000, +39.999 and -70.000 ppm at
       1.1111 ns; 19,727 payload symbols compared with 0 errors at each.
       With the old nominal the check fails (+150.008 ppm).
   * - DR14
     - medium
     - The sign-off passes the first clock of design.json to every run, so
       a 900 MHz configuration that reuses design.json would run the
       workload at 1.25 ns, and the power check, which needs the SDC's
       period within 1%, would fail or measure 800 MHz activity.
     - The 900 MHz configuration names a design file of its own with the
       900 MHz periods (plan section 15).
     - The 900 MHz sign-off's power check, and the run's printed core
       period
     - Passed in r47 (release 2.0): design_900.json gives the bench
       1.1111 ns, the twelve runs passed at that period, and the power
       check measured the 900 MHz workload (25,734 ns against 28,951 ns at
       800 MHz), 63.35 mW against 72.2 mW.
   * - DR15
     - medium
     - A 900 MHz goal of 74.0 mW, which scaled the whole 66.0 mW, would
       let a layout at 73.0 mW pass at 900 MHz that gives 66.7 mW at
       800 MHz, over that grade's goal, since 15 mW of macro power is
       fixed by the limits and 1.32 mW is leakage. The locked 1.5 mW a
       macro also leaves out about 1.9 mW at 900 MHz.
     - The goal is 72.2 mW at 900 MHz, and the 1.9 mW of macro power at
       900 MHz is added in the documents as an estimate (plan section 15).
     - The sign-off's power check of both grades on one layout
     - Passed in r47 on the one layout of release 2.0: 58.12 mW at 800
       MHz (at most 66.0) and 63.35 mW at 900 MHz (at most 72.2), 65.23 mW
       with the 1.88 mW of macro access added as an estimate.
   * - DR16
     - low
     - Once the testbench lock takes release 1.3's testbench, a sign-off
       run at the commits of releases 1.0 to 1.2 fails its lock check,
       since their testbench differs.
     - The README says so. Their recorded runs remain their sign-off, and
       their layouts and views still build at their commits.
     - The README's release table
     - The README's release table gives each release's commit, command
       and recorded runs, and states the lock check's failure at older
       commits.

7 Review of release 1.3's results
=================================

The results of release 1.3 were read against the requirements for what
they leave unchecked. The findings are listed in the following table, with
the run of release 2.0 that covers each. They are numbered RR (results
review) apart from the plan's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - RR1
     - medium
     - The four-state path of tb/run_sim.sh, which the requirements' short
       four-state simulation can use, was never run with the clocks that
       the testbench now derives from ``+period_ns``, so a fault of the
       four-state simulator with those clocks would go unseen.
     - Run it at 1.25 and 1.1111 ns and record each run's result.
     - tb/run_sim.sh --four-state at both periods (r51)
     - Passed in r51: twelve of twelve runs at 1.25 ns and at 1.1111 ns,
       with equal DAC streams at both periods. The clip run's figures
       differ from the two-state run's (862 reads against 882), because
       the testbench's order of evaluating two ``next_random()``
       arguments is left to the simulator; tb/ is locked.
   * - RR2
     - medium
     - The DRC deck judges 46 of the die's 228 windows in each run, so an
       error in the other 182 windows of a release layout is never seen.
     - Run the sign-off's drc check with further seeds until every window
       has been drawn, and fix any error at its cause in the flow.
     - signoff run --only drc --seed N on the release layout (r51, r57)
     - Covered on the release 2.1 layout in r57: 31 seeds drew all 228
       windows, each run without a violation. On release 2.0's layout
       (r51) 29 seeds drew 226 of the 228 windows, each run without a
       violation, and 2 windows at the die's edges were drawn by none of
       282 seeds whose draws were read.


8 Review of release 2.1, spare cells
====================================

The plan's section on release 2.1 (groups of spare cells for changes in
metal alone) and its outlook on release 2.2 were reviewed from the
requirements and the plan alone. The cases worked were the slack that one
spare gate costs on the paths nearest the period at 900 MHz, the database's
answer to dont_touch on a spare flip-flop when the stitcher, the scan-enable
tree and the tree builder reconnect its pins, a tie cell that holds every
input of a group, and the sign-off entries that the plan foresaw for the
spares. The findings are listed in the following table, with the run of
release 2.1 that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR17
     - high
     - Threshold recovery leaves the matcher configuration path at
       +50.9 ps at SS at 900 MHz. Taking that net through one spare NAND2
       15 um away adds about 63 ps with the derate, -12 ps; a changed
       compare of three spare levels costs about 90 ps against +49.5 ps in
       the decode loop. A change in metal alone can neither resize nor
       change threshold, so it cannot win that back.
     - Release 2.1 keeps a reserve of about 100 ps at SS at 900 MHz after
       routing on paths between registers, by its repair and recovery
       margins within the SLVT and power limits (plan section 16.4); the
       spare gates over the matchers, gearbox, IFFT and clip stage are
       LVT; the record gives the reserve per path class, and a change on a
       class short of one spare gate's cost signs off at 800 MHz only.
     - The 900 MHz sign-off of release 2.1 and tests/reserve at SS after
       routing, by path class, in make signoff (r53); release 2.2's
       sign-off at both grades
     - Passed in r53: worst path between registers +99.3 ps at SS at
       900 MHz (an IFFT butterfly product), +238.2 ps at 800 MHz; no class
       under 60 ps; matcher configuration +100.6 ps, decode loop
       +100.0 ps, clip stage +100.5 ps. SLVT 4.03% of 25%, power 58.55 mW
       and 63.83 mW against 66.0 and 72.2. The frame-sync input keeps
       +89.1 ps, its port budget's. In r60 the change in metal of
       release 2.2 left the worst path between registers at +99.3 ps and
       +238.2 ps, with no class down by more than 0.4 ps, and its own
       paths kept +239.5 ps at SS at 900 MHz (plan sections 17.5 and
       17.6). Its clean sign-off r62 passed at both grades, and the reserve
       step there gave the same figures.
   * - DR18
     - medium
     - With every group cell dont_touch, the stitcher's SI reconnection,
       the move of SE onto the scan_en buffer tree and the tree builder's
       move of CLK onto a leaf net are each refused on the first spare
       flip-flop, and the place stage stops. The clock of "the registers
       nearest to the group" cannot be chosen at the floorplan, since no
       register is placed yet.
     - Every group cell is placed and fixed at the floorplan; only the
       gates, the tie cells and their nets are dont_touch. The flip-flops
       get their clock after the first global placement and are stitched,
       built into the tree and hold-repaired as ordinary sinks.
     - The place stage's log and the floorplan check's counts of spare
       flip-flops on scan_en, on a clock and in a chain; tests/clock_tree
       and tests/scan_shift on the final layout
     - Passed in r53: the place stage clocked 136 spare flip-flops (126
       core, 2 of each other clock) and stitched them; floorplan check
       spare_flops and spare_dont_touch passed (1,020 gates, 68 tie cells
       and 68 tie nets dont_touch, no flip-flop); tests/clock_tree counted
       the 136 spare sinks on their trees at both grades; tests/scan_shift
       shifted 8 chains of 1,544.
   * - DR19
     - medium
     - A tie cell that holds every spare input low also holds SE low. The
       spare flip-flops then load D = 0 on every shift clock, so the scan
       shift reads 0 after the first spare of every chain, and the
       floorplan check reports them off scan_en.
     - Only the gates' inputs and the flip-flops' D are tied; each spare
       flip-flop's SE is on scan_en from its creation, and SI is left to
       the stitcher.
     - tests/scan_shift through every chain with the spare flip-flops in
       it; the floorplan check's scan_enable_tree and spare items, and
       CI's planted faults (an SE tied to the group's tie net, an SE
       left undriven)
     - Passed in r53: every chain shifted with 0 mismatches;
       scan_enable_tree found 0 scan flip-flops off scan_en. Both planted
       faults failed scan_enable_tree and their spare item in CI (r56).
   * - DR20
     - low
     - The plan foresaw entries for spare cells in the sign-off
       configuration. Properly tied spares raise no flag, so an [[allow]]
       or [[retimed]] entry naming spare_* fails as matching nothing, or
       becomes a blanket. In release 2.2, [frozen] base_layers compares
       each cell's master and place, which a used spare keeps, so an
       exception for spares matches no change.
     - Release 2.1 adds no entry for spare cells, and a flag on a spare is
       a wiring fault to mend. Release 2.2's [frozen] table keeps base
       layers, pins and outline with no exception.
     - The sign-off runs of releases 2.1 and 2.2
     - Passed in r53 and r54 with no spare entry. The one flag seen, on
       r52a's layout, was such a wiring fault: a tie net named as its tie
       cell stopped the netlist checks and the parasitics check, and the
       scripts now name it spare_K_low (runs/r52_release_2_1.rst).
       Release 2.2's configurations have no spare entry either, and their
       clean sign-off r62 passed at both grades.


9 Review of release 2.2, the clip interrupt in metal
====================================================

The plan of release 2.2 (doc/plan.rst, section 17), a clip interrupt made
as a patch of the RTL and a change in metal on release 2.1's routed
database, was reviewed from the requirements and the plan alone before
the change was made. The cases worked were the database's answer when a
pin leaves a dont_touch tie net, the reference netlist and configuration
files that the sign-off of a patched copy needs, the testbench's register
and reset runs against the new bits, the clip run under the two
simulators, and the layers that a connection to a spare cell changes. The
findings are listed in the following table, with the runs of release 2.2
that cover each: r59 for the bench, r60 for the working build, r61 for
DRC, r62 for the clean sign-off and r64 for the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR21
     - high
     - Each group's tie net spare_K_low is dont_touch (plan section
       16.3). Moving a spare gate's input from the tie net onto a logic
       net edits the tie net, which the database refuses, so the change
       stops at the first pin.
     - The change script clears dont_touch on the used cells and, while
       their pins move, on the tie net of each used group, and sets it
       again on the tie net afterwards. The floorplan check reads the
       spare report of the changed database (make metal-spares) with
       --spare-report-after.
     - The change script's log, and the floorplan check on the changed
       layout
     - Passed in r60: 24 cells rewired in three groups, 0 routing
       violations, and the floorplan check passed with 999 gates, 68 tie
       cells and 68 tie nets dont_touch and 136 flip-flops and 21 used
       gates without it. The same in the clean sign-off r62.
   * - DR22
     - high
     - No step synthesized the patched RTL, so the sign-off's equiv and
       rtl checks and the final-netlist proof had no reference of release
       2.2. [files] stood in signoff/dmttx_lane.common.toml, which a
       configuration that includes it cannot override, so a metal
       configuration would judge release 2.1's netlist and layout.
     - make metal-synth synthesizes the patched copy as a reference only,
       never laid out. [files] moves into each configuration, and the
       metal configurations name that synthesis and the changed DEF and
       GDS. The final-netlist proof is guided by that synthesis's stages.
     - The equiv and rtl checks and the gate-level bench of
       dmttx_lane-metal and dmttx_lane-metal-900, and the final-netlist
       proof of the changed netlist against the patched RTL
     - Proof passed in r60: 1,753 compare points, 12,942 and 12,636
       registers, 27 s, with the three used flip-flops given the names
       of the registers that they hold. Without the names it gave no
       answer after 510 s. In r62 the proof passed in 50 s, and equiv,
       rtl and the gate-level bench of both metal configurations passed
       (rtl with 431 of 38,167 points on random cycles, as in release
       2.1).
   * - DR23
     - medium
     - The testbench compares ID with 0x444D5402, which fails on the
       patched RTL, and writes and reads IRQ_ENABLE back under the mask
       0x3F, so IRQ_ENABLE[6] is never checked.
     - The bench patch sets ID to 0x444D5403 and the IRQ_ENABLE mask to
       0x7F. The events that the other runs clear and compare keep the
       mask [5:0], since every run limits samples and so sets
       EVENTS.clip.
     - The sign-off bench of dmttx_lane-metal and dmttx_lane-metal-900
     - Passed in r62 at both grades, bench 20 of 20 items, on the RTL and
       both netlists (892 clip reads).
   * - DR24
     - medium
     - The resets run asserts the axi reset before the first limited
       sample, while EVENTS.clip is still 0, so an axi reset that cleared
       EVENTS.clip or IRQ_ENABLE[6] would pass.
     - The resets run waits until EVENTS.clip reads 1, sets
       IRQ_ENABLE[6], and reads both as 1 after the axi reset, with irq
       high.
     - test=resets, and the planted fault
       tests/faults/axi_reset_clears_clip.patch, which must fail the
       bench
     - Passed in r59 and r62. The planted fault failed the resets run
       ("EVENTS.clip in the first cycle after an axi reset in
       mid-traffic (0x010) reads 0x00000000"), and the faults check of
       dmttx_lane-metal caught it in r62.
   * - DR25
     - low
     - Five task calls of the clip run take two next_random() values as
       arguments. The language leaves their order of evaluation to the
       simulator, so the four-state and the two-state runs draw different
       streams (862 reads against 882 in r51).
     - Each value is drawn in a statement of its own, in a fixed order.
       This is the one change allowed to the locked tb/.
     - The four-state and two-state clip runs
     - Passed in r59: 882 reads and 14,018 limited samples in both
       simulators (862 and 14,067 four-state before the fix).
   * - DR26
     - low
     - Every connection to a cell pin is a VIA12 whose lower enclosure
       lies on M1, so M1 changes wherever a spare cell is connected. A
       [frozen] entry layers = M1, or a mask list that needs M1 equal,
       fails on a correct change.
     - The metal configurations have no layers entry, and base_layers
       keeps cells and fill. The mask list fails on any layer below M1
       and lists the metal and via layers that differ, with the XOR area
       of each.
     - The frozen check of dmttx_lane-metal and dmttx_lane-metal-900, and
       the mask list with its planted faults (make mask-list-bad), among
       them a standard cell moved by one site
     - Mask list in r60: every layer below M1 equal, 12 masks changed
       (V1 to V6, M2 to M7), M1 with via cells at new points and an XOR
       area of 0. Frozen check passed, 6 of 6 items at both grades, in
       r62. The hand-off's mask list and its planted faults passed in
       r64, the moved cell failing on 14 layers below M1.

10 Faults of release 2.2, mended in release 2.3
===============================================

Six faults of release 2.2 were found from the requirements and the
documents after it was signed off, each with an input cycle by cycle, and
were mended in release 2.3 (runs/r66_mends_2_3.rst). They are listed in the
following table with the part of the testbench that covers each. Every part
failed on release 2.2's RTL (r66), and each mend undone is a planted fault
of the 800 MHz configuration that its run must catch.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR27
     - high
     - A SWAP from 36 entries to 1 to 3 while transmitting overran the
       32-row queue, and one from 1 to 3 entries to 36 underran it, with
       the host on schedule: the elastic fill of 29 to 32 word slots held
       about 17 rows in flight at full loading and less than one at n = 1.
     - Fill window 6 to 9 words, a deeper queue and a start reserve that
       depends on the first window's length (plan 4.1.1, 4.3; both
       changed again in release 2.4, DR33).
     - test=swap (length swaps both ways, host ahead), fault
       swap_moves_rows
     - Passed in r69: the run passed, and the fault was caught.
   * - DR28
     - high
     - CTRL.run set again while draining lost the new stream's marker 0
       and rows 0 to 2047: accept was low after the open triple and in
       EMPTYING and IDLE, and the gearbox dropped rows.
     - accept high while run is set again, the gearbox keeps the first
       row_first row, queued rows are counted out, a flush pads at once;
       host rule in plan 3.2.
     - test=stop_restart (restarts 12 to 60 cycles after a stop and after
       stops while starting), fault restart_drops_new_stream
     - Passed in r69: the run passed, and the fault was caught.
   * - DR29
     - medium
     - A stop carried out one cycle after a staged triple loads dropped a
       row of the drained triple: accept came from gear_busy of the next
       state while gear_take followed the current one.
     - accept also holds while gear_take is high (plan 7.2).
     - test=pause (stops one cycle after a load and after the first load),
       fault stop_drops_row
     - Passed in r69: the run passed, and the fault was caught.
   * - DR30
     - medium
     - At n (k0 + k1 + 128) below 288 the 512-cycle pad replaced rows that
       the host delivered at the line rate.
     - The pad waits 16,384 cycles (plan 5.1).
     - test=stop_restart (stops at n = 1, k = 54/51) on release 2.2's RTL,
       test=pause (case pad) and fault pad_after_512
     - Passed in r69, the fault caught by test=pause. The slow stops
       reach the pad limit only on release 2.2's RTL (r66).
   * - DR31
     - medium
     - A core reset answered a read held behind a write only after the
       write's response was taken.
     - Every accepted request is answered on its own channel at E2
       (interface 4.3).
     - test=resets (AW, W and AR at one edge, falls around them, bready
       high and held low), fault read_waits_for_b
     - Passed in r69: the run passed, and the fault was caught.
   * - DR32
     - high
     - Synchronized resets fell between edges and were taken as data, so
       the AXI slave could enter RESPOND without a valid response and hold
       its port, an axi reset could write list entry 0, and an hrx reset
       could move the Gray pointer before W fell.
     - reset_sync ORs its second stage with held_q (plan 2.3); the slave's
       valids follow its state.
     - test=resets (outputs change only at edges), the AXI unit bench
       (forced RESPOND), fault reset_falls_between_edges
     - Passed in r69: the run passed, and the fault was caught.

11 Fault of release 2.3, mended in release 2.4
===============================================

A fault of release 2.3 was found from the pacing rule of doc/plan.rst
section 3.3 after it was signed off, with an input cycle by cycle, and was
mended in release 2.4 (runs/r72_reserve_skew.rst). It is listed in the
following table with the part of the testbench that covers it. The part
failed on release 2.3's reserve, and that reserve is a planted fault of the
800 MHz configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 24 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR33
     - high
     - A SWAP from a short list to one of 36 entries underran with the
       host behind the schedule within the 8 rows allowed and the lanes
       16 words apart: the start reserve counted only the trailing lane's
       elastic fill as rows in flight, and 16 words of skew add 8.5 rows
       at full loading.
     - Start reserve 8 + ceil((36 - n0) / 2), queue of 48 rows (plan
       4.1.1, 4.3).
     - test=swap (cases swap_behind1 and swap_behind8, host 7.9 rows
       behind, skew 0, 16, 5 and 11 words), fault reserve_without_skew
     - Passed in r74: the run passed, and the fault was caught.
