..
   ==================================================================
   r36_release_1_3.rst   Release 1.3: folded RTL laid out and signed off
   ==================================================================

=========================================================
r36 to r41: release 1.3, the clip counter in the RTL
=========================================================

1. Runs
=======

Release 1.3 applies release 1.2's eco/clip_count.patch to rtl/, tb/ and
tests/ (commit a4bb1cc), and lays the lane out again from the folded RTL.
``diff -r`` of the folded rtl/ and tb/ against the patched copy that
release 1.2's ECO synthesized (build/eco/src of that release) gave no
difference. Of tests/ only README.rst differed, by later edits in the
head, and tests/clip_count came with the patch. The ECO stages, eco/,
signoff/dmttx_lane_eco.toml, the CI step of the patched sources and the
targets of release 1.1 then left the head (commits a3e6999 and 062035f).

The runs are listed in the following table. r36 and r37 were made in one
fresh clone, r39 and r40 in a second and r42 and r43 in a third, whose
build/ folders were linked to empty cache folders, at 8 threads, and the
CI runs r38, r41 and r44 in clones of their own.

=====  =======  ==================================================  ==========================================
Run    Commit   Command                                             Verdict
=====  =======  ==================================================  ==========================================
r36    2a1dc0b  ``make signoff SIGNOFF_FLAGS=--record``             SIGNOFF PASS, 28 passed; 10 of 10 steps
r37    2a1dc0b  ``make handoff``, ``signoff run --release``         PASS handoff_sdc; SIGNOFF PASS, 29 passed
r38    3c9313b  .ci/run (``make ci``), empty HOME                   7 passed, 0 failed, 518 s
r39    828d889  ``make signoff SIGNOFF_FLAGS=--record``             SIGNOFF PASS, 28 passed; 9 of 10 steps,
                                                                    the scan shift's trace failed
r40    828d889  ``make handoff``, ``signoff run --release``         PASS handoff_sdc; SIGNOFF PASS, 29 passed
r41    828d889  .ci/run (``make ci``), empty HOME                   7 passed, 0 failed, 515 s
r42    7d9851a  ``make signoff SIGNOFF_FLAGS=--record``             SIGNOFF PASS, 28 passed; 10 of 10 steps
r43    7d9851a  ``make handoff``, ``signoff run --release``         PASS handoff_sdc; SIGNOFF PASS, 29 passed
r44    7d9851a  .ci/run (``make ci``), empty HOME                   7 passed, 0 failed, 587 s
r45    7d9851a  ``tests/gate_mutants/run.sh``, JOBS=4               19 of 28 caught, every closed gate; PASS
=====  =======  ==================================================  ==========================================

A first ``make signoff`` in the working build, with the folded RTL and
release 1.2's testbench (commit a3e6999 with the constraints' grade
variable), gave SIGNOFF PASS with 29 passed and 10 of 10 steps, and the
same final DEF as r36 (SHA-256 92d01631...).

2. First layout: pins moved (r36, r37)
======================================

r36 signed the folded RTL off on release 1.1's scripts unchanged: SIGNOFF
PASS with 28 passed, every project step passed, setup +50.4 ps at SS and
hold +15.0 ps at FF (14.995 ps), and r37 wrote the views with the
constraint comparison passing and gave SIGNOFF PASS at the release bars.
Its LEF, compared with release 1.2's, showed that 236 of the 246 signal pins had
moved along their edges, up to 27.55 um (scan_mode): flow/pins.tcl lets
the pin placer spread each interface's pins within its region by the
netlist's connections, and the netlist was new. Release 1.2 had kept
release 1.1's pins by its ECO, so a chip routed to either would have had
to route to release 1.3 again. Its hold at FF also stood 0.005 ps short
of the flow's 15 ps.

Two changes followed (commits 78dbae6 and 828d889):

* flow/pin_placement.tcl, written by flow/pin_placement.py from release
  1.2's routed DEF, places and fixes every signal pin where release 1.1
  had it. The placed DEF's PINS section then equalled release 1.2's in
  every layer, shape and place, only FIXED where it had said PLACED. The
  floorplan check gained released_pins, which compares the layout's pins
  with the file: it passes on the new layout and fails on r36's DEF ("246
  pins in flow/pin_placement.tcl, 245 moved or not fixed") and on the
  planted-fault DEF. The floorplan check's scan trace also learned to
  pass CKINVDC inverters, which placement repair had put on a scan net of
  chain 3 in the first working layout with fixed pins (the trace had
  stopped after 580 of 1,527 flip-flops, while the chain itself was
  whole).
* The routed ECO stage repairs hold to the margin plus a guard of 1 ps.
  With the pins fixed, an AXI input end (axi_wdata[29]) left the ECO at
  15.0 ps on estimated wires and came to 14.9 ps once they were routed
  and extracted. With the guard the ECO inserted 628 hold buffers (260
  without it, 264 in r36), and the final report gives 16.0 ps at FF.

r39 then signed commit 828d889 off with SIGNOFF PASS, but its scan shift
step failed: the chain trace of tests/scan_shift had the same gap as the
floorplan check, stopped in chain 3 at the CKINVDCx20 after
u_deskew.row_data_q[61] ("947 scan flip-flops are in no chain") and
shifted nothing. Commit 7d9851a taught it CKINVDC cells, and on r39's
netlist it then traced and shifted every chain with 0 mismatches. r42
repeated the whole of ``make signoff`` from a fresh clone of 7d9851a and
built the same final DEF as r39 (SHA-256 ec3d10d4...).

3. Sign-off (r42)
=================

The flow took about 7 minutes from synthesis to GDS. The sign-off command
gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  slack        39 of 39 items passed, 308 s
   PASS  drc          3 of 3 items passed, 615 s
         note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 668 s
   PASS  power        8 of 8 items passed, 669 s
   PASS  mutants      2 of 2 items passed, 760 s
         note: survivor 9 (all): rtl/lane_read.sv:198: u_lane_read3.rd_gray_q[2] stuck at 1
         note: survivor 100 (control): rtl/lane_regs.sv:118: 'req_addr == ADDR_SHADOW_CLIP' stuck at 0
   PASS  ir           2 of 2 items passed, 760 s
   PASS  rtl          7 of 7 items passed, 972 s
         note: not a full proof: 431 of 38089 compare points rest on 20000
               random cycles (u_ifft.g_stage[3]...rotated_im_q[0] and 430 more)
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=36 bench_clip_samples=14018 bench_clip_share=0.0512
            bench_clip_reads=882 synth_cells=51815 cell_area_um2=9545.4
            wire_length_um=2.726e+05 power_mw=57.789 setup_slack_ns=0.050267
            hold_slack_ns=0.015971
   SIGNOFF PASS dmttx_lane: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The project's steps that followed are listed in the following table. The
whole command took about 38 minutes and ended "10 passed, 0 failed".

====================  ======  ===================================================
Step                  Time    Result
====================  ======  ===================================================
signoff-command       980 s   SIGNOFF PASS, 28 passed
signoff-pointers      167 s   124.6 ps, 14.5 ps at SS; 58.1 ps, 7.0 ps at FF
signoff-trees         194 s   core 240.3 ps, skew 27.1 ps at SS over 11,855
                              sinks (5,001 gated); axi 228.3 ps, 13.4 ps to
                              core; hrx 72.3 to 75.7 ps
signoff-slvt          5 s     1.11%
signoff-floorplan     8 s     every check passed on the routed DEF, released
                              pins among them
signoff-latency       13 s    83 cycles at n = 1, 20, 35 and 36
signoff-reset-x       1 s     no unknown output, seeds 1 and 2
signoff-scan          389 s   8 chains of 1,527 flip-flops, 256 bits through
                              each with 0 mismatches, 5,071 behind clock gates
signoff-equivalence   17 s    final.v against the RTL proved in 13 s, 1,753
                              compare points, 199 clock gates in both
signoff-clip-proof    4 s     every property proved by k-induction
====================  ======  ===================================================

The slack per mode and corner is given in the following table, in ps
(sign-off slack check).

=====  ===========  ==========  ===========  ==========
Mode   Setup SS     Setup TT    Setup FF     Hold FF
=====  ===========  ==========  ===========  ==========
func   +50.3        +271.7      +303.4       +16.0
shift  +835.8       +892.9      +922.7       +16.0
=====  ===========  ==========  ===========  ==========

Hold at SS and TT is +36.9 and +25.3 ps in both modes. The worst setup
path at SS runs through an IFFT butterfly product (stage 7, pair 1,
lower_q[14] to rotated_re_q[12]), the worst hold at FF is the host input
hrx1_data[3], and the worst DAC output has +272.3 ps of setup. The
clock-gate enables have +171.2 ps of setup at SS and +37.0 ps of hold at
FF (final report). The twelve testbench runs took 10.4 s of simulation
against the 40 s allowed.

4. Against releases 1.1 and 1.2
===============================

The new layout is compared with release 1.2's ECO (r31) and release 1.1
(r26) in the following table.

================================  ===========  ===========  ===========
Figure                            r26 (1.1)    r31 (1.2)    r42 (1.3)
================================  ===========  ===========  ===========
setup, func SS (ps)               +50.8        +33.9        +50.3
hold, func FF (ps)                +15.0        +15.0        +16.0
cells synthesized                 51,055       51,815       51,815
standard cells placed             59,230       59,713       59,918
cell area (um2)                   9,470.2      9,536.3      9,545.4
wire length (um)                  271,168      277,655      272,602
core tree insertion, skew (ps)    249.1, 32.0  249.1, 31.9  240.3, 27.1
scan chain lengths                1,518-1,519  1,518-1,554  1,527
pins as release 1.1               yes          yes          yes
power: clock network (mW)         3.25         3.28         3.40
power: sequential (mW)            10.14        10.21        10.20
power: combinational (mW)         10.33        10.39        10.24
power: SRAM macros (mW)           33.94        33.95        33.94
power: total (mW)                 57.66        57.82        57.79
SLVT share                        1.39%        1.39%        1.11%
================================  ===========  ===========  ===========

The ECO repeated the clip compares from the prefix macros' read pins,
which added 469 cells and loaded the clip stage, and it took 16.9 ps of
setup at SS on the path from clip_buffer_q to sample_q. The folded RTL
shares the compare that limits the sample with the flag that counts it,
so the clip stage carries no extra load, and setup at SS is 0.5 ps short
of release 1.1's, on an IFFT product. The flow placed the counter's 69
registers with the rest: they hang on the core tree, which has 11,855
sinks and 27.1 ps of skew against 31.9 ps in the ECO, and they are
stitched like any other register, so the eight chains are equal. The
layout has 205 more cells than the ECO's, most of them the hold buffers
of the routed ECO's guard, and 5,053 um less wire, and its workload power
lies between those of releases 1.1 and 1.2.

5. Hand-off and release run (r43)
=================================

In the same clone, ``make handoff THREADS=8`` found every stage up to date,
wrote the views from the layout that r42 signed off, and passed the
constraint comparison ("PASS handoff_sdc"). The comparison is given in the
following excerpt for func at SS (build/handoff/work/handoff_sdc.rpt).

.. code-block:: text

   Group          Dir    Ports  Setup project  Setup hand-off  Hold project  Hold hand-off  Largest diff
   clock ports    input      6          50.27           50.27         36.86          36.86         0.000
   resets         input      6        1121.95         1121.95             -              -         0.000
   host lane 0    input     17        2837.97         2837.97         50.47          50.47         0.000
   AXI            input     65         767.23          767.23         53.24          53.24         0.000
   AXI            output    42         898.43          898.43        121.93         121.93         0.000
   DAC            output    40         272.53          272.53         89.96          89.96         0.000
   func at SS: PASS, 246 ports, tolerance 1.0 ps
   func at FF: PASS, 246 ports, tolerance 1.0 ps
   shift at SS: PASS, 246 ports, tolerance 1.0 ps
   shift at FF: PASS, 246 ports, tolerance 1.0 ps

Every port group's worst setup and hold slack was equal on both sides
(largest difference 0.000 ps), and the shift models carry the scan arcs of
every chain. The abstract LEF is byte for byte release 1.2's (``cmp``
against release 1.2's hand-off LEF), and the stand-alone constraints name
the 800 MHz grade in their banner. The views and their sizes, equal to
those of r40, are listed in README.rst, section 3, and
doc/integration.rst, section 1.

``signoff run signoff/dmttx_lane.toml --release`` in the same clone, with
the runs/signoff.csv that r42 had written, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx_lane: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Its figures equal r42's. r40 had given the same verdict on r39's layout.

6. CI (r38, r41 and r44)
========================

.ci/run, which installs its packages and runs ``make ci``, passed from a
fresh clone of commit 7d9851a, the release's code, with an empty HOME in
9 minutes 47 seconds: "7 passed, 0 failed" (r44). r41 had passed the same
way at 828d889 in 8 minutes 35 seconds, and r38 at 3c9313b, before the
pins were fixed, in 8 minutes 38 seconds. The steps of r44 and their
results are given in the following table.

===================  ======  ==============================================
Step                 Time    Result
===================  ======  ==============================================
ci-function          306 s   lock, design (twelve runs), bench, coverage and
                             mutants passed, SIGNOFF PARTIAL
ci-clip-proof        5 s     the clip counter's proof
ci-model             19 s    model self-checks, cases equal to the generator
ci-flow              84 s    synthesis to detailed placement, floorplan check
                             with released_pins
check-floorplan-bad  0 s     every planted fault found, released_pins among
                             them
equivalence          19 s    placed netlist against the RTL, proved in 15 s
ci-early             150 s   early sign-off on the placed DEF, SIGNOFF PARTIAL
                             with 5 passed
===================  ======  ==============================================

The mutants check in the three CI runs left the same two survivors, 9 and
100. The
testbench is not locked in this release (the lock compares the limits
and the test cases), and tb/ is release 1.3's as r35 describes it.

7. Gate mutants (r45)
=====================

``tests/gate_mutants/run.sh`` with ``JOBS=4`` in the clone of r42 (commit
7d9851a) ran the twelve runs against each of the 28 clock-gate mutants and
ended "19 of 28 caught, 1561 s" and "PASS gate_mutants". Every closed gate
was caught, 12 by test=workload and the AXI write data gate by a refused
write in the same run. Of the gates held open, the five at load sites
were caught (the AXI write data gate by the unit bench tests/unit/axi),
and the nine at power-only sites survived as in release 1.1 (r21): the six
SRAM gates, whose macros keep their own enables, the configuration
registers, the AXI request and the tone-list access registers.

8. Not run
==========

The DRC deck ran on 46 of the die's 228 windows. No sign-off was made at
900 MHz (runs/r34_grade_trial.rst). The four-state path of tb/run_sim.sh
was not run with the new clocks.
