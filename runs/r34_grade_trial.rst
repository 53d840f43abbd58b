..
   ==================================================================
   r34_grade_trial.rst   900 MHz placement trial of the folded RTL
   ==================================================================

==============================================
r34: 900 MHz placement trial
==============================================

1. Runs
=======

The folded RTL, with the clip counter in rtl/ since commit a4bb1cc, was
synthesized, placed and given its clock trees at the 900 MHz grade. The
constraints then give core 1111.1 ps, axi 2222.2 ps and the host clocks
5078 ps, with the setup uncertainties, port budgets, derates and the shift
mode of release 1.2 unchanged. Scan flops, lock-up latches and clock gates
are in the layout as at 800 MHz. Every figure below comes from the tree
stage's database (cts.odb), with clocks propagated and wires estimated
from the placement (``estimate_parasitics -placement``, clock wires on
M5), as the stage's own report times them. Nothing was routed or
extracted.

All runs were made at commit 1e6c566 with 4 threads. ``make
grade-trial`` found every stage of build/trial900 up to the tree
unchanged, and the stage keys of build/flow equal those of the same
commit at 800 MHz, so both databases belong to this commit. The 800 MHz
database is the tree stage of the working build, which ``-o cts`` leaves
as it is.

The runs are listed in the following table.

=============  ======================================================================  ====================================
Run            Command                                                                 Result
=============  ======================================================================  ====================================
r34 flow       ``make cts BUILD=build/trial900 SPEED_GRADE=900 THREADS=4``             synthesis 7 s, floorplan 1 s,
                                                                                       placement 40 s, tree 186 s; exit 0
800 reference  ``make grade-trial BUILD=build/flow THREADS=4 -o cts``                  build/trial900/reference_800, 31 s
               ``GRADE_TRIAL_DIR=build/trial900/reference_800``
r34 reports    ``make grade-trial BUILD=build/trial900 SPEED_GRADE=900 THREADS=4``     build/trial900/grade_trial, 28 s
               ``GRADE_REFERENCE=build/trial900/reference_800 GRADE_POWER=...``
SLVT           ``tests/slvt/run.sh build/trial900/cts/cts.def``, and the same on       PASS, 5.07% and 2.08%
               build/flow/cts/cts.def
=============  ======================================================================  ====================================

The grade-trial target of ci.mk runs tests/grade_trial/grade_reports.tcl,
which times the database in the layout tool, and
tests/grade_trial/summarise.py, which sets the two grades side by side.
The first reports were made with the same target text in a separate make
file, before it was added to ci.mk, and the target in ci.mk then gave the
same tables. The summary fails on a missing report, a line it cannot
read, or an endpoint list shorter than its count, and it was seen to fail
on each of these. The script's slack equals the tree stage's summary.rpt
in every scene but func at FF, where it reads 0.6 ps less at both grades
(170.6 against 171.2 ps at 900 MHz). The script reads the constraints
after repair, and the stage before it, which is the likely cause.

The trial was then carried on through routing, the ECO stage and the
final report at 900 MHz, as a check on the estimates (``make final
BUILD=build/trial900 SPEED_GRADE=900 THREADS=4``, global route 45 s,
detailed route 33 s, ECO 81 s, final 67 s). It is not a sign-off run.

2. Result
=========

No endpoint fails at 900 MHz after the tree. The slack of both grades is
given in the following table (build/trial900/grade_trial/summary.txt).

=====================================  ===================  ===================
Figure                                 900 MHz (r34)        800 MHz, same commit
=====================================  ===================  ===================
core period (ps)                       1111.1               1250.0
setup func SS: WNS, TNS (ps), failing  +80.0, 0.0, 0        +80.0, 0.0, 0
hold func FF: WNS, TNS (ps), failing   +15.0, 0.0, 0        +15.0, 0.0, 0
setup func FF, hold func SS (ps)       +170.6, +32.4        +304.2, +34.4
setup shift SS, hold shift FF (ps)     +834.3, +15.0        +831.8, +15.0
setup axi to core, core to axi (ps)    +160.1, +553.1       +327.2, +681.6
setup endpoints under 150 ps, SS       882                  500
standard cells                         59,904               58,983
SLVT cells, share                      3,040, 5.07%         1,228, 2.08%
design area (um2)                      11,140               11,050
=====================================  ===================  ===================

The setup WNS of +80.0 ps is the floor of threshold recovery
(``vt_recovery_cts_margin``), not the design's own margin, at both
grades. The worst setup slack at SS through the tree stage is given in
the following table (the stage's summary_before_repair.rpt, log.txt and
vt_recovery.rpt).

===================================================  ========  ========
Point in the tree stage                              900 MHz   800 MHz
===================================================  ========  ========
tree built, before repair                            +136.3    +146.9
after setup repair (no violation found)              +127.0    +144.3
after hold repair, before threshold recovery         +97.3     +144.3
after threshold recovery                             +80.0     +80.0
===================================================  ========  ========

With nothing to mend, the setup repair still rebuilt 384 cones at 900
MHz and ended 9 ps lower (257 cones and 3 ps at 800 MHz). Between the
end of its table and the start of recovery the stage moved 86 cells off
the most sagging rails and inserted 3,862 hold buffers, and the worst
path lost another 30 ps (80 cells and 3,745 buffers at 800 MHz, with
nothing lost). Which path that was is not known, because the stage
writes no database between its repairs and the recovery. The design's
own margin at the tree is therefore about 97 ps at 900 MHz against 144
ps at 800 MHz. The placement stage's repair, which aims 150 ps past the
clock, met its margin at both grades: 484 endpoints were under it before
repair at 900 MHz and 325 at 800 MHz, and it ended at +163.8 and +168.9
ps.

The faster clock is paid for in thresholds and cells. Recovery returned
6,544 of 9,584 SLVT cells at 900 MHz against 3,956 of 5,184 at 800 MHz,
and left 5.07% SLVT against 2.08%, well under the limit of 25%.
Synthesis gave 52,615 cells (51,825 at 800 MHz), and its own estimate
of the layout left 0 ps of the period (4 ps at 800 MHz). Hold at FF is
+15.0 ps at both grades, the flow's margin, with 3,932 hold buffers
against 3,800.

2.1 Routed at 900 MHz
---------------------

The final report of the routed trial, on parasitics extracted as the
sign-off extracts them, is given in the following table beside the
working build's at 800 MHz (same RTL and constraints, grade 800).

===========================  ===================  ===================
Scene (final, extracted)     900 MHz              800 MHz
===========================  ===================  ===================
func SS setup, hold (ps)     +38.6, +34.4         +50.1, +35.1
func FF setup, hold (ps)     +169.7, +15.0        +296.6, +15.0
shift SS setup, hold (ps)    +835.8, +34.4        +836.2, +35.1
shift FF setup, hold (ps)    +924.4, +15.0        +923.9, +15.0
===========================  ===================  ===================

Routing took 41 ps of the tree stage's 80 ps at 900 MHz and 30 ps at
800 MHz, and no scene fails. The sign-off command, the trees, pointers,
DRC and power were not judged on this layout.

3. Where the margin is thinnest
===============================

The setup endpoints at SS under 150 ps by path class are given in the
following table. The class is read from the endpoint's unit and the
path's start (summarise.py). No class has a failing endpoint.

================================================  =================  ===================  =================  ===================
Class                                             900 MHz, 0 to 100  900 MHz, 100 to 150  800 MHz, 0 to 100  800 MHz, 100 to 150
================================================  =================  ===================  =================  ===================
u_gearbox to u_matcher*.u_staging                 29                 255                  3                  20
matcher decode loop                               162                42                   153                101
IFFT butterfly products (FA/MAJ ripple)           81                 70                   46                 45
u_gearbox, from block_open_q                      44                 26                   0                  0
u_symbol_timer to u_reassembly_queue              6                  51                   0                  28
SRAM read pins into u_cyclic_prefix (clip stage)  29                 11                   33                 7
port dac_data                                     16                 24                   0                  0
u_rst_core to u_reassembly_queue                  1                  10                   0                  0
u_loading_control to u_tone_mapper                3                  5                    0                  0
u_matcher*.u_decode_loop to u_tone_mapper         1                  4                    0                  2
u_symbol_timer                                    1                  4                    0                  0
SRAM read pins into u_tone_mapper                 1                  3                    0                  6
u_matcher*.u_decode_loop to u_matcher*.u_staging  0                  2                    0                  0
port dac_frame_sync                               1                  0                    0                  0
prefix, clip and DAC word                         0                  0                    0                  26
u_lane_regs to u_gearbox                          0                  0                    2                  27
total                                             375                507                  237                262
================================================  =================  ===================  =================  ===================

By unit the matchers hold 490 of the 882 endpoints (277 of 500 at 800
MHz), u_ifft 151, u_gearbox 70, u_reassembly_queue 68, the ports 40 and
u_cyclic_prefix 40. No crossing, reset release or host port comes within
150 ps.

The ten worst paths are given in the following table
(worst_paths.rpt). Levels count the cells after the launching register,
with buffers and inverters in brackets. Cell delay includes the
register's clock-to-output delay, and wire delay is the RC of the
estimated nets, whose load is in the cell delays. The matcher registers
lie in u_matcher0 or u_matcher1.u_decode_loop, the IFFT registers in
u_ifft.g_stage[s].u_stage.

====  =====  ===================  ======  =========  ====  ========  =======  =====================================================
Rank  Slack  Class                Levels  FA/HA/MAJ  SLVT  Cells ps  Wire ps  Start and end
====  =====  ===================  ======  =========  ====  ========  =======  =====================================================
1     +80.0  matcher decode loop  25 (4)  5          10    961.8     6.1      span1_q[4] to quotient2_q[23], matcher 1
2     +80.0  IFFT butterfly       23 (2)  7          10    954.2     2.7      stage 6 pair 1 lower_q[16] to rotated_re_q[12]
3     +80.1  matcher decode loop  19 (5)  4          8     950.3     7.8      value2_q[21] to next3_q[4], matcher 0
4     +80.1  IFFT butterfly       21 (5)  8          11    939.8     8.7      stage 5 pair 0 lower_q[21] to rotated_re_q[12]
5     +80.1  matcher decode loop  20 (4)  2          8     947.9     8.5      prefix2_q[46] to next3_q[8], matcher 1
6     +80.1  IFFT butterfly       19 (3)  9          12    942.9     8.4      stage 6 pair 1 lower_q[10] to rotated_im_q[12]
7     +80.2  IFFT butterfly       26 (5)  11         11    949.7     5.0      stage 5 twiddle_im_q[0][1] to pair 0 rotated_im_q[11]
8     +80.2  IFFT butterfly       20 (5)  7          9     945.0     5.8      stage 3 twiddle_im_q[1][6] to pair 1 rotated_im_q[8]
9     +80.2  IFFT butterfly       27 (6)  6          17    944.6     3.4      stage 3 twiddle_re_q[0][4] to pair 0 rotated_re_q[12]
10    +80.2  IFFT butterfly       25 (4)  8          11    957.5     3.5      stage 5 twiddle_re_q[1][0] to pair 1 rotated_re_q[12]
====  =====  ===================  ======  =========  ====  ========  =======  =====================================================

On placement estimates the wires carry under 1% of each of these paths.
The IFFT paths are the twiddle multiply between a commutator or twiddle
register and the product register, a carry ripple through three to six
FAx1 and up to six MAJx2 cells (102.9 ps for one FAx1's SN output),
ending in an XOR or XNOR. The matcher paths are stage 1's 24 x 24
multiply into quotient2_q and stage 2's compares into next3_q. The worst
path of each kind, from worst_paths.rpt:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                   56.9    1.5  232.2 ^ u_ifft.g_stage[6].u_stage.g_pair[1].u_commutator.lower_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    3.0   57.1  116.6  348.8 v u_ifft.g_stage[6].u_stage.g_pair[1].u_commutator.lower_q[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
        1    1.5   79.4  102.9  745.0 v _090771_/SN (FAx1_ASAP7_75t_R)
        1    2.0   84.1   56.4  801.4 ^ _091061_/CON (FAx1_ASAP7_75t_L)
        1    1.5   60.6   78.1  879.4 v _091063_/SN (FAx1_ASAP7_75t_L)
   ...
                   18.6    0.0 1189.1 ^ u_ifft.g_stage[6].u_stage.g_pair[1].u_butterfly.rotated_re_q[12]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                               1269.1   data required time
                                 80.0   slack (MET)

                   53.5    0.8  234.0 ^ u_matcher1.u_decode_loop.span1_q[4]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
        4    2.8   20.2   52.2  286.3 ^ u_matcher1.u_decode_loop.span1_q[4]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
   ...
       24   16.3   43.6   43.7  458.7 v _080154_/Y (AND2x4_ASAP7_75t_L)
   ...
        1    2.3  112.9  118.4  727.2 v _080272_/SN (FAx1_ASAP7_75t_R)
   ...
                   20.2    0.0 1202.0 ^ u_matcher1.u_decode_loop.quotient2_q[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
                                 80.0   slack (MET)

The class that grew most is the gearbox's block select into the
matchers' staging registers: u_gearbox.stage_block[0] and [1] reach 284
bits of sign_partial_q through 15 levels (23 endpoints under 150 ps at
800 MHz). The paths from u_symbol_timer.state_q and the core reset
synchronizer into u_reassembly_queue carry the most wire, 44 ps of 960.

4. Ports
========

The internal time at the ports is given in the following table
(ports.rpt). Available is the time that the budget leaves inside the
block at the port registers' own clock arrival, used is the part of the
worst path inside the block (port to data pin, or clock pin to port),
and left is its setup slack at SS. Hold is the worst at FF.

===============================  ==========  ======  ========  =======  ==========  ======  ========  =======
Ports (budget)                   900 avail.  used    left      hold FF  800 avail.  used    left      hold FF
===============================  ==========  ======  ========  =======  ==========  ======  ========  =======
dac_data (output 0.81 ns)        241.9       160.3   +81.6     +29.8    370.2       132.0   +238.2    +26.2
dac_frame_sync (input 0.81 ns)   209.2       127.0   +82.2     +19.1    345.4       131.9   +213.5    +17.0
AXI inputs (1.25 ns)             841.7       359.6   +482.1    +15.1    1100.9      351.6   +749.3    +16.5
AXI outputs, irq (1.25 ns)       883.8       257.4   +626.4    +49.5    1175.0      301.5   +873.5    +50.1
host inputs (2.57 ns)            2285.4      79.6    +2205.8   +15.8    2935.9      98.6    +2837.3   +15.4
===============================  ==========  ======  ========  =======  ==========  ======  ========  =======

The DAC ports lose most: the period less the 0.81 ns budget and the
uncertainty leaves 263.6 ps at 900 MHz against 402.5 ps, and the port
register, an inverter and the port buffer use 160 ps of it. The 81.6 ps
left are again the recovery floor. Recovery moved all 40 port registers
from SLVT, 13 of them to RVT, whose clock-to-output delay is about 100
ps, and 27 to LVT, about 74 ps. The frame sync input keeps 82.2 ps in the
same way.

5. Changes that would buy margin
================================

No class fails, so no change is needed for the tree stage, and none was
tried. Global routing took up to 30 ps from the tree stage's estimated
wires in earlier runs (flow/settings.tcl), and 41 ps in the routed trial (section 2.1), which 80 ps covers. Should
sign-off's slack at 900 MHz still fall below zero, the classes above
would be closed as follows. The schedule has 83 of its 88 cycles in use,
and the matchers' decode loop keeps its three stages.

1. IFFT butterfly products: register the two partial products of each
   component (br wr and bi wi) and add them with the rounding constant in
   the add-and-halve cycle that follows, which keeps D = 43. Four 23-bit
   products in place of two 13-bit results add about 660 flip-flops over
   the ten butterflies. One more register in each multiplying stage
   (stages 3 to 7) would instead cost all 5 spare cycles.
2. Matcher decode loop: leave q of stage 1 in carry-save form and let
   stage 2's subtracts (V - q C_j) absorb the final addition, so the loop
   stays at three stages. An AND2x4 in stage 1 (_080154_) drives 24
   loads on the worst path and can be duplicated.
3. Gearbox block select: keep a copy of stage_block for each matcher, kept
   apart in synthesis, or fence u_gearbox beside the two staging units.
4. Symbol timer and reset into the reassembly queue: register the decoded
   row load beside the queue, decoded from the timer's next state so that
   no cycle is added.
5. Prefix read and clip stage: a register on the read word ahead of the
   clamp, the rounding and the clip compares takes one spare cycle
   (latency 84, OUTPUT_LATENCY 121), and the clip flags move with the
   samples.
6. DAC and frame sync ports: keep the port registers and their buffers
   out of threshold recovery. The 13 RVT registers would gain about 26 ps
   as LVT, more as SLVT. They are already fenced into the east strip.

6. Power at 900 MHz
===================

The workload power at 900 MHz is estimated from release 1.3's figures at
800 MHz (the sign-off's power check of run r42, TT), scaled by 9/8 with
the leakage held. The leakage (1.31 mW) lies in the SRAM row, where the
macros' typical views give most of it, so it is taken off that row before
scaling. The estimate is given in the following table (summarise.py with
``--power 3.40 10.20 10.24 33.94 --leakage 1.31 --goal-mw 72.2``).

==========================================  ===========  ==========================
Part                                        800 MHz      900 MHz (estimate)
==========================================  ===========  ==========================
clock network                               3.40 mW      3.82 mW
sequential                                  10.20 mW     11.47 mW
combinational                               10.24 mW     11.52 mW
SRAM macros                                 33.94 mW     38.02 mW
total (leakage 1.31 held)                   57.78 mW     64.84 mW
macro access that the limits leave out      -            1.88 mW
sign-off's figure, access fixed at 1.5 mW   -            62.96 mW
goal                                        -            72.2 mW, 7.4 mW in hand
==========================================  ===========  ==========================

The limits fix each macro's access power at its 800 MHz figure of 1.5 mW,
so sign-off at 900 MHz would leave out 10 x 0.1875 mW, and the documents
add that 1.9 mW as an estimate. The parts of r42 add up to 57.78 mW
against its total of 57.79 mW, by rounding. Release 1.2's figures (r31,
57.82 mW) gave 64.89 mW in the same way. The 900 MHz layout has 1.6% more standard
cells and 3.0 points more SLVT than the 800 MHz one, which this scaling
leaves out. By r23's leakage of the standard cells (27.6 uW at 1.39%
SLVT, 81.5 uW at 10.48%), the extra SLVT adds well under 0.1 mW.

7. What was not run
===================

The reports of sections 2 to 5 stop at the tree, and the routed trial of
section 2.1 gives only the final report's slack. The sign-off command was
not run at 900 MHz, so no figure here is sign-off's, and the port budgets
and the clock trees were not judged on extracted parasitics. The project's clock
tree, pointer, latency and scan checks were not run on the trial. The
latency stays 83 cycles, which the layout does not change, but was not
simulated at this grade. TT is not a scene of the flow, and power was
scaled, not measured. The changes of section 5 were neither made nor
timed.
