..
   ==================================================================
   r19_final_proof.rst   Formal proof of the final netlist
   ==================================================================

======================================
r19: Formal proof of the final netlist
======================================

1. Proof
========

The netlist that is handed off is proved equal to the RTL by
``make signoff-equivalence``, a step of ``make signoff``. The candidate is
build/flow/final/final.v, with the clock tree, the hold buffers of the ECO
stage and the five scan lock-up latches. The job is the one of CI's proof of
the placed netlist, and the synthesis stages of the same run guide the
search. The settings are given in the following table.

====================  ====================================================
Setting               Value
====================  ====================================================
mode                  replace, registers free (not paired one to one)
constants             scan_en held at 0
removed ports         scan_out, from the reference and from the candidate
reset                 all six resets asserted, 4 reset cycles
clocks                core_clk, axi_clk, hrx0_clk to hrx3_clk
control rule          off
x of the reference    don't care
macros                10, compared at their pins
budget                600 s, 4 threads
====================  ====================================================

The scan outputs are removed by the layout tool, which reads final.v and
writes it again. The step checks that the rewrite holds the same text as
final.v but for the order of its wire declarations, so the netlist that is
proved is the one handed off. The step passes only on exit 0 of the checker
and a report with every compare point decided, none skipped or one-sided,
no instance dropped and no budget exhausted. A missing netlist, missing
stages or a failed reference fail it.

2. Run
======

The release 1.0 final netlist (final.v of the layout of r17 and r18, sha256
da898a9538c9...) and the synthesis stages of the same rebuild were copied
into a copy of the checkout at commit cc97e02, whose RTL is the release's.
There the same job, first written by hand, proved the netlist at the first
try, and ``make signoff-equivalence THREADS=4`` then proved it in each of
five runs. The last run took 20 s, of which the checker took 17 s at a peak
of 1.9 GB. Over the six runs the checker took 17 to 21 s.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
     of mode replace, with registers free (not paired one to one), assuming
     inputs held at constants: scan_en=0; ... control_rule: off (glitches
     on clocks and resets are not looked for); boxes, compared at their
     pins alone: 10
   equivalence: 1156 compare points, 12671 and 12232 registers
   equivalence: final.v against the RTL proved in 17 s

The 1,156 compare points are the 82 outputs and 1,074 macro pins. The
netlist holds 12,227 flip-flops and 5 lock-up latches against 12,671
registers of the reference, whose merged and constant bits the free mode
accounts for. The rtl check of the sign-off command on the same netlist
(runs r17 and r18) is set beside this proof in the following table.

=================  =================================  ========================
Figure             sign-off rtl check                 r19
=================  =================================  ========================
compare points     37,837                             1,156
not proved         432, on 20,000 random cycles       0
                   (IFFT butterflies,
                   u_ifft.first_im_q)
inputs held        scan_en and scan_mode at 0         scan_en at 0
result             PASS, noted as not a full proof    proof, 17 s
=================  =================================  ========================

The two count compare points differently. The free mode of the proof
compares outputs and macro pins and relates the registers inside its
certificate, which the checker replays.

The same job on the placed netlist of the release (``make equivalence``)
proved in 17 s, with a job file equal to the one CI wrote before this
change.

3. Synthesis stages
===================

The stages are needed. The same job without them found no relation between
the registers of the two designs and ended with no answer at 503 s
(exit 2), so the step fails where the stages are missing or come from
another synthesis run. The cause inside the design was not isolated
further.

4. Failing inputs
=================

Each bad input in the following table was given to the step, and each
failed it.

=================================================  ===========================
Input                                              Result
=================================================  ===========================
final.v, irq output buffer made an inverter        not equivalent (exit 1),
                                                   123 s
final.v, XNOR2 before bit 12 of a butterfly        no answer (exit 2) at the
register made an XOR2                              600 s budget
final.v missing                                    stopped before the proof
stages missing                                     stopped before the proof
report with 3 open and 1 skipped compare point     not a whole proof
(checker replaced by a wrapper that edits it)
=================================================  ===========================

The butterfly fault ended without a counterexample, so a fault in the
datapath may show only as a proof that runs out of time.

5. Clock gates
==============

The RTL is to get a latch-based ``clock_gate`` wrapper, mapped to the
kit's ICGx cells. The checker reads an ICG by its Liberty state table. In two
small tests (an ICG before an 8-bit register bank, and two ICGs before a
28-bit bank and the clock of an SRAM macro) the netlists proved against the
RTL wrapper with the lane's settings and no added key. The checker also found
every fault that was put into the gate: enable tied high, enable inverted,
enables swapped, a bare AND, and a latch open while the clock is high. A
cloned gate still proved. A gate built from a plain latch and AND also
proved, so such a gate is not caught by the proof itself.

At the size of the lane this is not enough. Synthesis builds the
behavioural wrapper from a plain latch and AND, so the gate comes from a
view of the wrapper that instantiates the cell and that synthesis reads in
place of rtl/lib/clock_gate.sv. The stages then start from that view, and
they no longer guide a proof against the RTL's latch. A trial RTL with 14
gates on SRAM clocks (not committed) was synthesized that way, once with a
view of ICGx1_ASAP7_75t_R and once with one of ICGx2_ASAP7_75t_L. Compared
against the plain RTL, the first netlist ended with no answer at 594 s,
the gates' states having no partner. With the view in the reference it proved.
The results are given in the following table.

==========================================  ==============================
Proof                                       Result
==========================================  ==============================
view against RTL wrapper, all inputs free   proved, 2 s
netlist against RTL with the view           proved, 15 s (x1 R), 19 s
                                            (x2 L), 14 gates
netlist against the plain RTL               no answer at 594 s
view with the SE pin tied low               not equivalent (exit 1)
netlist with two gate enables swapped       not equivalent (exit 1), 139 s
netlist with one gate as latch and AND      stopped, 13 library gates of 14
==========================================  ==============================

The step therefore proves the view (``EQUIVALENCE_GATE_VIEW``, by default
``CLOCK_GATE_CELL``, the view of synthesis) against the RTL wrapper with every
input free, builds the reference with the view in place of the wrapper,
and fails if the netlist holds fewer library gates than the reference. This
handling turns on by itself once rtl/lib/clock_gate.sv is among the RTL
files, and ``EQUIVALENCE_CLOCK_GATES=on`` or ``off`` overrides it. The
present RTL has no wrapper, so its proofs run as before, and forced on they
fail.

6. Not covered
==============

The whole ``make signoff`` was not run, only its new step on the release
netlist. Scan mode is not compared, because scan_en is held at 0, and with
the control rule off glitches and clock crossings are left to sign-off's
crossing check. With six clocks the checker holds the resets without
counting clock ticks, which is the same claim as CI's. The gate handling
was tried on a synthesized netlist only, not on a placed or final layout
with gates, and it assumes that synthesis reads a cell view of the wrapper.
The gate count is matched by cell name and total, not gate by gate. Both
proofs are one-way (mode replace), as CI's is.
