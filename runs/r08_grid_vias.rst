..
   ==================================================================
   r08_grid_vias.rst   Grid via stacks at the DRC deck
   ==================================================================

=================================
r08 and r09: Grid via stacks
=================================

1. Failure (r08)
================

The layout checks of sign-off passed placement, grid, macros, routing and
LVS and failed DRC in two rules that stock blocks do not break.

.. code-block:: text

   FAIL drc 3 of 5
     fail rule/M6.W.2: 80 of 'Max. vertical width of M6 : 640nm' at (147.91, 91.81) ...
     fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
     note: the deck ran on 46 of the die's 228 windows

2. Cause
========

Every M5 strap under an M8 strap gets a stacked via from M5 to M8. With
one column and 20 or 21 rows of cuts across the 1.6 um M8 strap, the stack
left an M6 pad 1.536 um tall, over the 0.64 um limit (all 80 M6.W.2
markers). The V7 array had 21 rows against 20 for V6, so the top V7 cut
stood past its M7 pad (all 7 V7.M7.EN.1 markers).

3. Fix (r09)
============

The connection is limited to seven rows of cuts, so the pads are 0.522 um
tall and all three arrays match. DRC then passed on the same windows and
on a second draw of windows (seed 2), with 18,909 markers in 15 rule
classes that stock blocks also break.

4. What was not checked
=======================

The deck checked 46 of 228 windows in each draw, about 40% of the die over
the two draws. Static IR drop was not measured again after the change of
via count.
