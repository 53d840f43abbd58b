..
   ==================================================================
   r06_scan_enable_slew.rst   Scan enable slew at sign-off
   ==================================================================

======================================
r06 and r07: Scan enable slew
======================================

1. Failure (r06)
================

The first routed layout passed sign-off slack and clocks and failed the
electrical check.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       40 of 40 items passed
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 23 pins over; worst scan_en_buffer_1_10/A 0.4143 ns (at most 0.32)

2. Cause
========

The scan enable port buffer drove 22 first-level buffers in two columns
80 um apart. The scan enable tree is built by the stitching script and its
nets are kept from later repair, and the layout tool checks no slew on a
net that case analysis holds constant, as scan enable is in both modes, so
repair never saw it.

3. Fix (r07)
============

The last level of the scan enable tree groups its loads into at most four
buffers, which gives levels of 507, 22 and 4 buffers. The hold margin of
the flow was raised from 10 to 15 ps, since extraction took about 4 ps of
it at FF.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       40 of 40 items passed
   setup_slack_ns 0.0436  hold_slack_ns 0.0126  clock_slew_ps 42.0 (TT)
   port_skew_ns 0.0040    placed_cells 62,661   utilisation 53.5%

Hold at FF is positive but thin. The worst hold path is a scan path in
``u_loading_control`` and the worst setup path is in ``u_matcher1``'s
decode loop.
