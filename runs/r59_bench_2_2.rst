..
   ==================================================================
   r59_bench_2_2.rst   Clip run order fix and the bench of release 2.2
   ==================================================================

==================================================
r59: clip run order fix and the release 2.2 bench
==================================================

1. Argument order in the clip run
=================================

Five task calls of the clip run and its helpers (clip_reset_point,
clip_fullscale, clip_level_pass, the random loop of test=clip and its last
loop) passed two ``next_random()`` values as arguments of one call. The
language leaves their order to the simulator, and the two simulators drew
them in different orders, so their clip runs differed (r51). Each call now
draws the strobe and then the data in statements of their own, the order
that the two-state simulator used, and nothing else in tb/ changed. The
clip run (+test=clip at 1.25 ns) gave the figures in the following table,
run on the four-state simulator through tools/four_state_sim.sh and on the
two-state one built with the bench's own options at -O1 (the -Os build of
tb/run_sim.sh ran for over 30 CPU minutes on one file and was stopped).

====================  ==============  ===============  =======  ==================
Clip run              Reads compared  Limited samples  Cycles   DAC checksum
====================  ==============  ===============  =======  ==================
four-state, before    862             14,067           119,524  35a182989a4fd74a
two-state, before     882             14,018           119,344  060331deaf2ae67f
four-state, after     882             14,018           119,344  060331deaf2ae67f
two-state, after      882             14,018           119,344  060331deaf2ae67f
====================  ==============  ===============  =======  ==================

The sign-off bench of signoff/dmttx_lane.toml on the unpatched RTL with
the fixed testbench passed lock (2 of 2), design (14 of 14) and bench (20
of 20), with 882 reads and 14,018 limited samples.

2. Bench of the patched copy
============================

eco/clip_irq_bench.patch changes tb/dmttx_lane_tb.sv and tb/README.rst in
the patched copy only. The ID becomes 0x444D5403 and the IRQ_ENABLE
read-back mask 0x7F, while the mask of the events that other runs clear
and compare stays 0x3F. The model states no register content, so it and
tests/cases are unchanged. The new checks are part of existing runs, and
the bench keeps its twelve runs.

* The clip run sees EVENTS.clip stay 0 at level 2047 with IRQ_ENABLE[6]
  set, then set by limited samples, read and cleared. irq rises and falls
  with IRQ_ENABLE[6] and stays low with only the other five enables set.
  48 aimed clear-and-read pairs of six kinds hold the set edge (a read sees
  the samples up to two core cycles before its own edge), the sample one
  cycle before a clear that keeps the bit set, and clears without wstrb[0]
  or without bit 6, which do nothing. Every read is compared with the
  model's limited flags.
* The resets run waits for EVENTS.clip before its axi reset in traffic,
  sets IRQ_ENABLE[6], and reads EVENTS, IRQ_ENABLE and ID in that order
  after the reset, with both bits at 1 and irq back at 1. After a core
  reset both bits read 0.

With a configuration of the patched copy (the metal configuration without
its layout files), ``signoff run ... --only lock,design,bench -j 3`` passed
lock 1 of 1, design 14 of 14 and bench 20 of 20, with all twelve runs
passing: 892 clip reads, 16,230 limited samples and 52 EVENTS reads, 35 of
them expecting clip, with 48 of 48 aimed pairs met. The four-state
simulator gave the same DAC stream in all twelve runs.

3. Planted fault, coverage and mutants
======================================

tests/faults/axi_reset_clears_clip.patch makes an axi reset clear
events_q[6] and irq_enable_clip_q in the patched copy's lane_regs.sv. By
hand the resets run failed and the other eleven passed::

    ERROR: EVENTS.clip in the first cycle after an axi reset in mid-traffic (0x010) reads 0x00000000,
           expected 0x00000040 under mask 0x00000040
    ERROR: IRQ_ENABLE after an axi reset in mid-traffic (0x014) reads 0x00000000, expected 0x00000040
    ERROR: irq is 0, expected 1 after an axi reset with EVENTS.clip set and enabled

``--only faults`` with its [[fault]] entry passed, "caught by
bench:run/test=resets", in 282 s.

Coverage and mutants of the patched design (``-j 3``) gave lines 99.05%
(1,355 of 1,368), branches 97.644% (663 of 679), with no uncovered point
in the new logic, and mutants 29 of 30 over all and 19 of 20 in control
logic. The survivors are 9 (u_lane_read3.rd_gray_q[2] stuck at 1) and 100
(the is_shadow term), as in every release since 1.1. The command's draw
placed no mutant in the new logic, so 21 mutants of it were made by hand
and run through all twelve runs on the four-state simulator: each was
caught. They did not pass through the command's mutant flow.

4. Weaknesses
=============

* The EVENTS read after the axi reset catches a cleared bit only if no
  limited sample of the full case lands between the reset and that read.
  That holds in the present bench, which does not check it. The IRQ_ENABLE
  read has no such limit.
* The bench checks irq after 8 axi cycles, not at its edge. The edge that
  doc/interface.rst gives (the third or fourth core edge after the sample's
  edge) rests on a probe outside the bench, which saw the third.
* The fault patch edits the patched copy in build/metal/src, so it must be
  made again if the RTL patch changes lane_regs.sv near its hunks.
