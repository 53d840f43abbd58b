..
   ==================================================================
   r17_closure.rst   Clean rebuild and whole sign-off run
   ==================================================================

=============================================
r17: Clean rebuild and whole sign-off run
=============================================

1. Run
======

A fresh clone of commit a697391, with build/ linked to an empty cache
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (4 threads). It rebuilt
synthesis to GDS in about 5 minutes, ran the whole sign-off command with
``--record`` in 904 s, and then the project's checks. The target took
2,148 s and ended with ``8 passed, 0 failed``. The layout is the same as the
one of r16 made at 8 threads (equal final DEF).

.. code-block:: text

   synth: done in 5 s          cts: done in 71 s      eco: done in 47 s
   place: done in 38 s         route: done in 31 s    final: done in 72 s
   PASS  mutants      2 of 2 items passed, 577 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 896 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=56767 die_area_um2=22160 cell_area_um2=9761.2
            power_mw=77.555 setup_slack_ns=0.16403 hold_slack_ns=0.015052
   SIGNOFF PASS dmttx_lane: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

runs/signoff.csv holds the figures of this run.

2. ECO stage
============

On the routed layout, timed on parasitics equal to sign-off's, 110 ends
missed the hold margin of 15 ps at FF, the worst at 13.0 ps in both modes
(``u_ifft.g_stage[6]...rotated_re_q[2]`` to ``rotated_re_q[5]``). Setup met
its margin everywhere. The stage inserted 108 BUFx2 hold buffers and
resized 7 earlier ones to BUFx4, and routed their nets with no violation.
The worst hold end after it is ``axi_wdata[17]`` into
``u_axi_slave.w_data_q[17]`` at 15.0 ps. The flow's slack per scene is given
in the following table.

============  ==============  ==============  ==============  ==============
Scene         setup before    setup after     hold before     hold after
============  ==============  ==============  ==============  ==============
func SS       162.5           162.5           31.7            32.6
func FF       302.6           302.6           13.0            15.0
shift SS      834.0           834.0           31.7            32.6
shift FF      923.3           923.3           13.0            15.0
============  ==============  ==============  ==============  ==============

3. Before and after
===================

The sign-off figures of r13 and of this run are given in the following
table (ps unless named).

============================  ========================  ========================
Figure                        r13                       r17
============================  ========================  ========================
setup func SS / TT / FF       41.5 / 272.4 / 306.0      164.0 / 268.6 / 302.8
hold func FF / TT / SS        12.8 / 22.5 / 34.1        15.1 / 22.3 / 32.6
setup shift SS / TT / FF      834.9 / 892.9 / 923.5     834.0 / 891.9 / 923.3
hold shift FF / TT / SS       9.1 / 22.5 / 34.1         15.1 / 22.3 / 32.6
synthesized cells             56,767                    56,767
placed standard cells         62,367                    63,199
die area (um2)                22,159.6                  22,159.6 (goal 22,160)
scan chains                   3,912 x 2, 3,911, 156,    1,519 x 3, 1,518 x 5
                              64 x 4
lock-up latches               0                         5
core tree SS, insertion/skew  250.0 / 28.5              243.9 / 37.6
axi tree SS                   240.4                     222.1
hrx trees SS                  70.9 to 75.6              70.6 to 91.0
axi against core, SS          -17.4                     14.1 (worst pair)
pointer delay / spread, SS    125.5 / 18.9              127.7 / 16.2
pointer delay / spread, FF    57.5 / 8.3                58.4 / 7.7
IR drop VDD / VSS             1.33% / 1.34%             1.33% / 1.34%
SLVT share                    4.51%                     10.48%
power at the workload (mW)    76.7                      77.6
mutants, all / control        29 of 30 / 17 of 20       29 of 30 / 18 of 20
============================  ========================  ========================

The core tree's earliest sink is now the lock-up latch scan_lockup_7_0,
which raises the skew figure from 28.5 to 37.6 ps (limit 80 ps); the axi
against core figure is read at the latch and the axi registers it feeds.

4. Project's checks
===================

The project's checks of ``make signoff`` are listed in the following table.

=================  =========================================================
Check              Result
=================  =========================================================
pointer skew       PASS, figures above (limits 1,000 ps and 150 ps)
clock trees        PASS at SS and FF; FF core 141.0 ps, skew 21.5 ps
SLVT share         PASS, 10.48% (limit 25%)
floorplan          PASS, 0 checks failed, 5 lock-up latches, chain ends as set
latency            PASS, 83 cycles at n = 1, 20, 35 and 36
reset_x            PASS, seeds 1 and 2
scan shift         PASS, 8 chains, every reset port asserted, 594 s
=================  =========================================================

5. Not covered
==============

The DRC deck ran on 46 of the die's 228 windows. Four more draws on the
same layout (``--only drc --seed 2`` to ``--seed 5``) passed; their overlap
with each other was not counted. SRAM timing and power rest on typical-only
views. The ECO stage's before figures are the flow's, on parasitics that
equal sign-off's; sign-off itself did not judge the layout before the ECO.
