..
   ==================================================================
   r01_synthesis.rst   First synthesis of the full lane
   ==================================================================

=====================================
r01: First synthesis and IFFT length
=====================================

1. Run
======

The whole lane was synthesized at the slow corner with LVT, RVT and SLVT
cells (``make synth``, 4 threads, 9 s). The IFFT was at 128 points.

.. code-block:: text

   [FLOW-040] 57046 cells, 12227 of them registers, area 9787.8; the clock of
   1250 ps is missed by 19 ps, at core, by an estimate of the layout

The area includes 1,397 um2 of macros. The units' own trial synthesis gave
about 12,000 cells for each matcher, 17,000 for the IFFT, 8,100 for the
front end and about 2,000 for the shaping control.

2. IFFT length
==============

The sizing parameter was to be set to 64 or 128 points, whichever comes
nearer to about 50,000 placed instances. At 128 points the placed design
holds 60,599 standard cells (r02). About 15,800 of them are inverters, most
of them beside flip-flops: every scan flip-flop of the kit has only an
inverted output, and the register polarity is kept for the equivalence
proof. A 64-point IFFT was not built. By the unit figures it would remove
one butterfly stage and half of the commutator delay lines, about 5,000
cells, which would give about 55,000 placed cells. That is nearer to
50,000 than 60,599 is.

The length was kept at 128. The plan, the latency budget, the 36-tone
window, the review findings and every test case are written for 128 points,
and a change of length reworks the mapper window, the reorder map, the
transform, the model and all cases. This is a deviation from the sizing
rule and is listed as open in the README.

3. Timing
=========

The synthesis estimate missed the clock by 19 ps in the IFFT's last stage
(twiddle register to product register). Placement met it (r02), so the
RTL was not changed.
