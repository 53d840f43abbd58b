..
   ==================================================================
   r22_clock_gates.rst   Clock gates in the layout, tree and power
   ==================================================================

=================================================
r22: Clock gates in the layout, tree and power
=================================================

1. Runs
=======

The flow ran from synthesis to GDS (``make final``, 4 and then 8
threads) on each step of the clock-gate RTL, and the sign-off command
judged each layout in part, with ``--only`` and an output folder of its
own (build/signoff-g1 to g6). The steps are listed in the following
table, against release 1.0 (r17, whole sign-off run).

=====  ==============================================  ======  =======  =====  ======  =====  ==========
Step   Change                                          Power   Setup    Hold   Skew    Slew   Result
=====  ==============================================  ======  =======  =====  ======  =====  ==========
r17    release 1.0, no gates                           77.56   +164.0   +15.1  37.6    43.5   PASS
g1     14 SRAM gates hung on the leaf parents          62.15   +30.7    +15.0  -       -      13 checks pass
g2     166 gates hung two levels above the leaves      57.16   +32.6    +15.0  91.4    111.4  clocks fail
g3     198 gates balanced by the tree builder          57.88   +134.7   +15.0  29.4    60.1   clocks fail
g4     gates of 25 to 64 registers on ICGx8DC          58.14   +128.8   +15.0  20.1    58.2   4 checks pass
g5     AXI request on two gates                        57.54   +41.9    +15.1  19.7    59.9   4 checks pass
g6     ICGx3 up to 16 registers, ICGx8DC above         58.00   +135.5   +15.0  22.9    55.7   4 checks pass
=====  ==============================================  ======  =======  =====  ======  =====  ==========

Power is the sign-off's workload power at TT in mW, setup the func SS
slack and hold the FF slack in ps, skew the sign-off's clock skew in ps
and slew the worst clock-pin slew at TT in ps (limit 60).

2. Hanging the gates on the finished tree
=========================================

The first scheme took every gate's clock pin off before the tree was built,
as the SRAM pins had been in release 1.0, and hung each gate afterwards in
the place of the nearest leaf buffer. With the 14 SRAM gates alone (g1)
that worked: the SRAM pins arrived at 235 to 254 ps at SS against 242 ps at
the latest free register, every check of the partial run passed, and the
power fell to 62.15 mW.

With the 152 register gates (g2), dozens of gate pins landed on single
parent nets that the builder had balanced for 16 leaf buffers, and the
hold repair after the tree inserted 11,192 buffers (2,073 in r17). Copies of
the parent buffer for each group of twelve gates, and hanging them two
levels above the leaves, brought the gated registers from 56 ps to 12 ps
after the free ones at SS, but the repair still needed 7,196 buffers, the
gates' own arrivals spread over 80 ps, and a gate of 65 registers on an
ICGx5 drove their clock pins at 184 ps at SS, 111 ps at TT. Sign-off's
clocks check failed on 3,536 clock pins over 60 ps.

.. code-block:: text

   FAIL  clocks       38 of 40 items passed
         fail slew/func/TT: 111.36 ps (at most 60),
         u_reassembly_queue.g_row[11].row_q[2]$_DFF_P_/CLK; 3536 of 12232 pins over

3. Gates balanced by the tree builder
=====================================

The tree builder takes a clock gate as a sink with its registers behind it
and balances it with the time behind it; it builds nothing below a gate.
The gates are now sized for their registers and placed at their centre, or
beside their SRAM pin, before the tree, and stay connected. The queue rows
take two gates each (198 gates). The gated registers then arrived at 236
to 267 ps at SS against up to 257 ps for the free ones, the tree stage
inserted 3,800 hold buffers, and the setup slack came back to +134.7 ps
(g3). Three clock pins of a 33-register row gate on an ICGx4 stayed over
the slew limit by 0.1 ps; gates of 25 to 64 registers then took ICGx8DC
(g4), with the worst pin at 58.2 ps on the 50-register AXI request gate,
which was then split in two (g5). The worst pin then moved to the lock-up
latch ``scan_lockup_7_1`` at 59.9 ps. The stitcher clocks each latch from
the launching flip-flop's clock, here the gated clock of the AXI request's
control registers, an ICGx3 driving 20 pins across the AXI slave. With
ICGx3 up to 16 registers and ICGx8DC above (g6), the worst clock pin is
55.7 ps, on the 64 registers of the first composition's gate.

Setup at SS moved between +33 and +135 ps from one layout to the next
with no change near the path: the worst path is the same IFFT butterfly
product in every run, and the placement repair's whole-design resizing
(run r23) decided how much of it went to SLVT cells.

The worst clock-gating checks of g6's successor, the layout of commit
42d4b41 with the threshold recovery of r23, are listed below, from the
flow's final report (gating.rpt). The enable of a staging sign word is the
latest: it passes the gearbox's block number, the fill position's adder
and compare and the word decode.

.. code-block:: text

   func_slow   setup  149.5 at u_matcher0.u_staging.g_block[2].g_sign_word[0].u_gate.gate/ENA
               hold    79.8 at u_axi_slave.u_data_gate.gate/ENA
   func_fast   setup  675.6 ...g_sign_word[0].u_gate.gate/ENA   hold 36.0 at u_axi_slave.u_data_gate.gate/ENA
   shift_slow  setup 4473.7 at u_axi_slave.u_data_gate.gate/ENA  hold 79.8
   shift_fast  setup 4587.2 at u_axi_slave.u_data_gate.gate/ENA  hold 36.0

4. What was not run
===================

These were partial runs on working layouts; the whole sign-off run, the
project's checks and the release run belong to the clean rebuild of
release 1.1.
