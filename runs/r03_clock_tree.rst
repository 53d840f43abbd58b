..
   ==================================================================
   r03_clock_tree.rst   Clock tree and the SRAM clock pins
   ==================================================================

===========================================
r03 to r05: Clock tree and SRAM clock pins
===========================================

1. First tree (r03)
===================

The core clock runs from the middle of the south edge on an M6/M7 trunk to
a BUFx16f LVT buffer at the die centre. Below it the tree builder used LVT
buffers with the clock wires estimated on M5, a skew bound of 40 ps and a
slew bound of 60 ps. The SRAM clock pins were disconnected before the tree
was built and then joined to the nearest leaf net.

Each SRAM clock pin loads 25 fF, as much as about 40 register clock pins,
so the leaves that took one slowed down. ``u_reorder0`` was clocked at
293 ps against 196 to 250 ps at the registers, the core skew read 118.7 ps,
and hold repair needed 1,533 buffers.

2. Fix (r04)
============

Each macro now gets a copy of its nearest leaf buffer, on the same parent
net, placed beside its pins and driving only its clock pins.

==================================  ==========  ==========
Figure (slow, estimated wires)      r03         r04
==================================  ==========  ==========
core latest clock pin (ps)          293.0       261.4
core earliest clock pin (ps)        195.6       196.5
core setup skew, timer (ps)         118.7       85.2
hold buffers after the tree         1,533       887
func setup WNS (ps)                 +24.9       +31.1
func hold WNS at FF (ps)            +10.0       +10.1
==================================  ==========  ==========

The axi tree alone arrived 151 ps before core at the crossing registers.
Eight to nine delay buffers at the axi root bring the mean of the two
directions to within 10 ps at the slow corner (r04: +9 ps at slow, +4 ps
at fast; r07: +2.5 ps).

3. Global route (r05)
=====================

With 0.25 of the tracks held back on M2 to M7, the first routes overflowed
3,547 tracks on 1,392 edges. After six more iterations one track was over
on one M6 edge near the die centre, and the final report showed no
overflow at 16.6% of the tracks used. Repair added 330 hold buffers in
shift mode at FF.

4. Trunk rule
=============

The first trunk rule of twice the normal width was routed as a taper at
minimum width, because M6 and M7 allow only 0.032 um and then 0.160 um.
The trunk now uses 0.160 um width and 0.072 um spacing.
