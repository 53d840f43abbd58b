..
   ==================================================================
   r26_release_1_1.rst   Clean rebuilds and release 1.1
   ==================================================================

=============================================
r26: Clean rebuilds and release 1.1
=============================================

1. Runs
=======

Three runs decided release 1.1. Each is a fresh clone with build/ linked
to an empty cache folder, at 8 threads, and each rebuilt synthesis to GDS
with a final DEF equal to that of the working build.

=====  =======  ==================================================  =====================================
Run    Commit   Command                                             Result
=====  =======  ==================================================  =====================================
r25    658990e  ``make signoff SIGNOFF_FLAGS=--record THREADS=8``   SIGNOFF PASS, 8 of 9 project checks
r26    148fbd0  ``make signoff SIGNOFF_FLAGS=--record THREADS=8``   SIGNOFF PASS, 9 of 9 project checks
r27    d4d702c  ``make handoff``, ``signoff run --release``         SIGNOFF PASS, 29 passed; SDC comparison miss
=====  =======  ==================================================  =====================================

r24 (runs/r24_clean_fail.rst) had failed on the slew of a scan_mode
branch. In r25 the sign-off command passed, and the clock-tree check
failed on 36 paths that run from the AXI request registers into the
enables of the configuration gates of core: the check took a gate's
clock pin, which the tree reaches earlier than the registers on purpose,
as a crossing register (-67.4 ps at SS against the 30 ps target). The
check now holds the target at the registers where axi and core meet
(-28.1 ps) and lists the gate enables apart, which the clock-gating checks
time. The other checks of r25, the proof of the final netlist and the scan
shift with 5,071 flip-flops behind gates among them, passed; r26 ran them
all again on the commit with the corrected check.

2. Sign-off of r26
==================

.. code-block:: text

   synth: done in 7 s          cts: done in 117 s     eco: done in 68 s
   place: done in 40 s         route: done in 24 s    final: done in 86 s
   PASS  slack        39 of 39 items passed, 280 s
   PASS  clocks       40 of 40 items passed, 622 s
   PASS  power        8 of 8 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  rtl          7 of 7 items passed, 1161 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=51055 die_area_um2=22160 cell_area_um2=9470.2
            power_mw=57.663 setup_slack_ns=0.050769 hold_slack_ns=0.015029
   SIGNOFF PASS dmttx_lane: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
   equivalence: 199 clock gates in the reference, 199 in the netlist
   equivalence: final.v against the RTL proved in 18 s
   9 passed, 0 failed

The target took 2,384 s: the sign-off command 1,169 s, the scan shift
432 s, the clock-tree check 190 s, the pointer check 162 s and the proof
of the final netlist 22 s.

runs/signoff.csv holds the figures of this run.

3. Before and after
===================

The main figures of release 1.0 (r17) and release 1.1 (r26) are given in
the following table.

==================================  ==========================  ==========================
Figure                              r17                         r26
==================================  ==========================  ==========================
setup func SS / TT / FF (ps)        +164.0 / +268.6 / +302.8    +50.8 / +269.1 / +301.3
hold func FF / TT / SS (ps)         +15.1 / +22.3 / +32.6       +15.0 / +23.7 / +34.3
setup shift SS / TT / FF (ps)       +834.0 / +891.9 / +923.3    +838.1 / +894.7 / +924.3
hold shift FF / TT / SS (ps)        +15.1 / +22.3 / +32.6       +15.0 / +23.7 / +34.3
workload power at TT (mW)           77.56                       57.66
leakage (mW)                        1.37                        1.32
SLVT share                          10.48%                      1.39%
cells synthesized / placed          56,767 / 63,199             51,055 / 59,230
clock gates                         0                           199
core insertion / skew at SS (ps)    243.9 / 37.6                249.1 / 32.0
clock-pin slew at TT (ps)           43.5                        56.4
IR drop VDD / VSS                   1.33% / 1.34%               1.27% / 1.26%
mutants, all / control              29/30, 18/20                29/30, 19/20
==================================  ==========================  ==========================

The worst clock-gating checks, from the flow's final report of the same
layout (gating.rpt), are setup +149.5 ps at SS in func, at the gate of a
staging sign word, and hold +36.0 ps at FF, at the gate of the AXI write
data, whose enable comes from axi_wvalid. In shift the enables have the
10 ns period (+4,473.7 ps). Sign-off's slack check, which includes the
gating checks, passed at SS, TT and FF in both modes.

4. Release run
==============

In the checkout of r26, brought up to commit d4d702c, which changes only
records, documents, the hand-off script and the list of open items,
``make handoff`` found every stage of the flow up to date and wrote every
view from the layout that r26 signed off. The first attempt, on the
hand-off script of release 1.0, wrote stand-alone constraints whose port
budgets counted from gated registers; in the comparison's timer, which
holds scan_en at 1 in shift and so passes no clock through a gate, about
200 ports of shift were left unconstrained, and func at FF differed by
2.4 ps. The script now takes the free register nearest the mean at both
corners as reference pin. Every port is then constrained, and the
comparison agrees within 1.0 ps at FF in both modes, but not at SS, where
the project's own constraints pick a gated register:

.. code-block:: text

   func at SS:  DAC 4.378 ps, AXI 1.024 ps apart; FAIL, tolerance 1.0 ps
   func at FF:  PASS        shift at SS: 1.298 ps apart; FAIL
   shift at FF: PASS

``make handoff`` writes every view and then fails on this, which stands in
signoff/pending. The release run followed:

.. code-block:: text

   PASS  power        8 of 8 items passed, 816 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: power_mw=57.663 setup_slack_ns=0.050769 hold_slack_ns=0.015029
   SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The release run took 1,198 s. Its record check compared the figures
with runs/signoff.csv of r26. ``make ci`` passed on commit d4d702c from a fresh
clone with an empty HOME, 6 passed and 0 failed in 751 s.


5. What was not run
===================

The sign-off's rtl check compares 431 of 37,882 points only over random
cycles, its DRC deck draws 46 of 228 windows, and SRAM timing and power
rest on typical-only views; the equivalence step of ``make signoff``
proves the final netlist whole. The clock-gate mutants (r21) ran on the
RTL of commit ff75e5f, which the later commits leave unchanged.
