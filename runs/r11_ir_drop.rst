..
   ==================================================================
   r11_ir_drop.rst   Static IR drop at the tone-list macros
   ==================================================================

==================================
r11: Static IR drop at the SRAMs
==================================

1. Failure
==========

The first sign-off run (r10) found the static drop over the 3% limit on
both rails, at the two tone-list macros in the north centre.

.. code-block:: text

   fail drop/VDD: 4.2529 % (at most 3), 29.8 mV at u_loading1.u_ram (90.961, 98.16)
   fail drop/VSS: 6.798 % (at most 3), 47.6 mV at u_loading0.u_ram (90.961, 110.736)

2. Cause
========

The drop was traced back from the worst node through sign-off's current
map. Most of it was vertical current on the 0.120 um M5 straps, about
3.9 ohm/um, which were the only vertical path between M6 and M8 because M7
carried no power. Each net had an M8 strap only every 21.6 um, and the
northernmost VSS strap lay at y = 97.2 um, so the band above it, where the
tone lists sit, was fed through M5 alone. Of the 45 mV on VSS at
``u_loading0``, 33 mV lay on one 16 um M5 strap, 4.3 mV along the macro's
own M4 stripe, 1.8 mV in the M4 to M5 vias and about 5 mV in the stacked
vias. Each macro reached the grid through two or three M5 straps per net.

3. Fix
======

M7 straps of 0.544 um, one of each net in every 5.4 um, joined to M6 and
M8; M8 at a pitch of 10.8 um per net, which puts a VSS strap at y = 108 um;
and a grid for each SRAM master with M5 straps every 1.08 um tied to every
M4 power stripe of the macro. The SRAM grid halo was set to 1.89 um, which
also removed the grid tool's warnings of rails left without vias at the
cut rows.

Candidates were screened with the layout tool's own grid analysis, which
read 0.15 to 0.2 points below sign-off, and two went through the whole
flow.

===============================  ==========  ==========
Figure (sign-off)                Before      After
===============================  ==========  ==========
drop VDD                         4.25 %      1.33 %
drop VSS                         6.80 %      1.34 %
power (mW)                       76.58       76.72
DRC rules beyond stock blocks    0           0
routing violations               0           0
setup, func SS (ps)              +43.6       +41.5
hold, worst (ps)                 +12.6       +9.1
M7 signal wire (um)              9,874       8,010
===============================  ==========  ==========

The M7 straps take about a quarter of the M7 tracks. The worst hold path
is now a shift-mode path from scan_in at FF, at +9.1 ps. The power of the
SRAMs is the Liberty figure plus the specification's 1.5 mW each, so the
drop is an estimate for them.
