..
   ==================================================================
   r66_mends_2_3.rst   Six mends of release 2.3, bench and layout trials
   ==================================================================

==========================================================
r66 and r67: the mends of release 2.3, bench and trials
==========================================================

Release 2.2 lost or corrupted payload at length-changing swaps, at a
restart while draining, at a stop one cycle after a triple load and at a
stop on a slow line, answered a read held behind a write late on a core
reset, and took the asynchronously asserted resets as synchronous data.
This record gives the runs that found the causes, checked the mends and
tried the layout before the release run (r68). r66 is the bench and unit
work, r67 the layout trials. Every run was made in a working build.

1. Causes and mends
===================

The causes and mends are given in the following table. The documents
state the mended rules (doc/plan.rst and doc/interface.rst, sections
named).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Case
     - Cause
     - Mend
   * - length swap
     - The elastic buffers kept 29 to 32 word slots whatever the rate, so
       16 to 19 rows were in flight at full loading and less than one at
       n = 1, and a swap moved the difference into or out of the 32-row
       queue.
     - Fill window 6 to 9 words (start at 7), 4 to 7 rows in flight at
       full loading; queue of 40 rows; start reserve 8 + ceil(9 (36 -
       n0) / 36) rows (plan 4.1.1, 4.3, 7.2).
   * - restart while draining
     - run was looked at only in IDLE and START, accept was low after the
       open triple, and the gearbox dropped the new stream's first rows.
     - accept high while run is set again; the gearbox hunts for the first
       row_first row and keeps it; rows queued when run rises are counted
       out; a flush pads at once (plan 3.2, 5.1, 7.2).
   * - stop after a load
     - accept came from gear_busy for the next state while gear_take
       followed the current one, so it fell for one cycle.
     - accept also holds while gear_take is high (plan 7.2).
   * - slow drain
     - The pad began after 512 cycles without a row, shorter than the row
       interval below n (k0 + k1 + 128) = 288.
     - 16,384 cycles, over nine row intervals of the slowest line (plan
       5.1); tests/cases/pad regenerated.
   * - held read
     - A held request started only from IDLE, which RESPOND reached only
       on the response handshake.
     - Every accepted request is answered on its own channel at E2 (plan
       2.3, interface 4.3).
   * - reset as data
     - Synchronized resets fell as soon as their ports fell, between
       edges, into flip-flops that took them as data.
     - reset_sync ORs its second stage with held_q, which follows it, so
       every synchronized reset falls right after the first edge.

2. Unit probes (r66)
====================

The front-end unit bench and probes of the full bench gave the fills and
rows in flight of the following table, at k0 = k1 = 173.

==========================================  ==============  ==============
Figure                                      Release 2.2     Release 2.3
==========================================  ==============  ==============
trailing-lane fill (words)                  29 to 32        6 to 9
leading lane at 16 words of skew (words)    41 to 48        18 to 25
rows in flight, n = 36, workload            max 19, 17.8    max 7, 5.6
rows in flight, n = 1                       -               0.14, max 1
==========================================  ==============  ==============

Probes of 1,018 runs of the swap scenarios (36 or 30 to 1 or 3 and back,
host on schedule, 13 rows ahead or 8 behind, frame-sync phases 11, 20 and
29) gave no overrun, no underrun and no elastic event with the 40-row
queue. The highest level was 35 with the host 13 ahead, and the lowest 0
to 1 at triple loads with the host 8 behind. With the host 9 behind, runs
started at 8 entries or fewer underran, so the reserve leaves less than
one row there. A scratch bench of the gearbox, timer and queue with
stubbed matchers showed the restart, stop and pad mends failing on the
first RTL and passing on the mended one, and a scratch bench of the AXI
slave showed the read answered SLVERR at E2 for 54 fall points, bready
high and held low.

3. Bench (r66)
==============

The new parts of the twelve runs, each on the faulty RTL of commit
059f9b7 first, gave the first errors of the following table. On the
mended RTL all twelve runs passed at 1.25 ns and at 1.1111 ns, and the
AXI unit bench passed with its forced RESPOND state.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run, part
     - First error on the RTL of 059f9b7
   * - swap, length swaps
     - ``EVENTS 0x01 (overrun 1 ...) 32 symbols after the swap to 3
       entries in case swap_short``, and underrun after the swap to 36 in
       case swap_long
   * - stop_restart, restart
     - ``no symbol of the new run at the pins within 2000 cycles after
       transmitting read 0`` (a stop while starting, run set 12 cycles
       after it)
   * - pause, stop after load
     - ``mismatch in drained symbol 21 of case full``
   * - stop_restart, slow drain
     - ``mismatch in drained symbol 386 of case slow`` (the pad inside
       triple 2)
   * - resets, held read
     - ``read answered SLVERR ... rvalid from cycle 169, expected SLVERR
       and 0 from E2 in cycle 163``
   * - resets, reset timing
     - ``AXI output changed 0.313 ns after the last axi_clk edge``
   * - AXI unit bench
     - no SLVERR at the next edge after the forced RESPOND, then a time-out

Each mend was then undone in a copy of the mended RTL by the patches of
tests/faults, which the 800 MHz configuration plants. With the bench built
without optimization each failed its run, as listed in the following
table.

===========================  ============  ================================================
Fault                        Run           First error
===========================  ============  ================================================
swap_moves_rows              swap          overrun 32 symbols after the swap to 3 entries
restart_drops_new_stream     stop_restart  no symbol of the new run within 2000 cycles
stop_drops_row               pause         mismatch in drained symbol 16 of case full
pad_after_512                pause         mismatch in symbol 43 of case pad
read_waits_for_b             resets        read answered OKAY after E1 of the fall
reset_falls_between_edges    resets        AXI output changed 0.313 ns after the edge
===========================  ============  ================================================

pad_after_512 passed stop_restart: with the reserve of 17 rows at n = 1,
the slow drain's open triple completes from queued rows even with the host
6 or 8 rows behind, so that part reaches the pad limit only on the RTL of
059f9b7. The pause run's pad case catches the fault.

The bench's own build (tb/run_sim.sh, -Os) spent 78 to 123 minutes on one
generated file of 15 to 19 MB, so the runs above were built with
``MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"`` (about 2 minutes).
At -O0 the twelve runs took 150 s at 1.25 ns. The sign-off command builds
the bench with split output, which this does not affect.

4. Layout trials (r67)
======================

Three layouts were built at 8 threads (the first at 4) before the release
run. The flow's final figures at 900 MHz are given in the following table.

===================================  =======================  ========  ======  ====================================
RTL                                  Build                    Setup SS  Hold    Sign-off checks run
===================================  =======================  ========  ======  ====================================
2.2 folded, no mend                  working, 4 threads       +60.1     +15.7   slack, electrical PASS (+59.0 ps)
first mends, 32-row queue            trial, 4 threads         +69.7     +15.9   size, structure, crossings,
                                                                                 constrained, exceptions PASS
f4ed680, held_q on the first stage   working, 8 threads       +87.7     +16.0   crossings FAIL, the rest PASS
===================================  =======================  ========  ======  ====================================

The crossings check of f4ed680 read::

    fail reset/core_rst_n: axi_rst_n to u_rst_axi.stage1_q: stage 1 of 2
    (u_rst_axi.stage1_q) must feed one flip-flop of its own clock and
    nothing else, and feeds u_rst_axi.held_q, u_rst_axi.stage2_q, ...

held_q had been moved to the first stage so that a port that falls again
within one edge of a release would still find it high. It went back to the
second stage (07a11e8), which the check accepts, and doc/plan.rst 2.3 asks
the reset ports to stay high for 20 ns between two resets instead.

The resets run failed on the merged RTL before the bench followed the new
host rule: after each stop its host sent marker 0 of the new stream before
CTRL.run was set, and the lane dropped it with accept low. Builds of
commits c61750f (resets mend alone, pass) and 0fc06fc (with the restart
mend, fail) showed the change, and the bench was brought to plan 3.2.

5. Not run
==========

The four-state simulator was not run on the new bench parts. The swap
probes and scratch benches are outside the repository. The Liberty views
of the SRAMs are typical-only, as in every release.
