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

The IFFT length could be 64 or 128 points. At 128 points the placed design
holds 60,599 standard cells (r02). About 15,800 of them are inverters, most
of them beside flip-flops: every scan flip-flop of the kit has only an
inverted output, and the register polarity is kept for the equivalence
proof. A 64-point IFFT was not built. By the unit figures it would remove
one butterfly stage and half of the commutator delay lines, about 5,000
cells, which would give about 55,000 placed cells.

The length stays at 128, because the lane's frame is built on it. A symbol
is 144 samples every 36 cycles, the symbol timer assumes the 88-cycle
latency of the 128-point transform, and the reorder and prefix buffers are
64 x 64 macros, half of each of which a 64-point transform would leave
empty. The 5,000 cells that 64 points would save do not outweigh a new
frame. The planned size of the lane is therefore the measured count of this
run and r02, and the plan gives it.

3. Timing
=========

The synthesis estimate missed the clock by 19 ps in the IFFT's last stage
(twiddle register to product register). Placement met it (r02), so the
RTL was not changed.
