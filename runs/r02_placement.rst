..
   ==================================================================
   r02_placement.rst   First placement on the designed floorplan
   ==================================================================

==================================
r02: Placement on the floorplan
==================================

1. Run
======

``make THREADS=4 ci-flow`` ran synthesis, the floorplan, the scan swap,
placement, scan stitching, timing repair and detailed placement, and the
floorplan check, in 66 s from a clean build.

2. Outline
==========

The first estimate of the outline, 170.1 x 106.4 um, gave 60.9%
utilization, so the core was sized up to 184.14 x 115.02 um (1.60:1).
Utilization as the plan defines it is 52.3% (9,551 um2 of standard cells
and 1,520 um2 of macros over 21,180 um2).

3. Figures
==========

.. code-block:: text

   worst slack max 33.5
   tns max 0.0
   Design area 11151 um^2 53% utilization.

The worst setup slack of each unit is listed below, from the same run.

==================  ===========
Unit                Slack (ps)
==================  ===========
u_ifft              +33.5
u_matcher1          +45.1
u_matcher0          +71.0
u_symbol_timer      +207.9
u_cyclic_prefix     +231.5
DAC outputs         +233.8
u_gearbox           +251.2
u_lane_read0..3     +375 to +412
u_axi_slave         +770.2
==================  ===========

The placer's congestion estimate peaked at 0.93 of its target in the top
1% of bins, and a trial global route ended with no overflow at 16.4% of
the tracks used. Shift mode had +779.6 ps. The Gray pointer and handshake
paths had at least 839 ps of slack against their 1,000 ps bound.

4. What was not checked
=======================

Clocks were ideal and hold was not repaired in this run.
