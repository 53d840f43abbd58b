..
   ==================================================================
   r15_handoff_sdc.rst   Hand-off constraints, timing models, pointer skew
   ==================================================================

=======================================================
r15: Hand-off constraints that stand alone
=======================================================

1. Run
======

The project's constraints take their port budgets from
``at_mean_arrival`` in /opt/signoff/sdc.tcl, so neither file loads at chip
integration. ``make handoff`` now writes a constraint file for each mode
with flow/handoff_sdc.tcl, which runs the project's file statement by
statement on the final layout and writes out every constraint it sets,
with loops and variables unrolled and each budget's reference pin named.
The comments of the project's file, exception reasons included, are kept
in place. The models are written for func and shift at SS and FF, one mode
and corner to a session, from those files without ``set_driving_cell``.

The run was made on the r13 layout copy in /var/cache/dmttx/r13/final,
with the constraints of commit cee1a5a, by::

   make handoff-views BUILD=/var/cache/dmttx/r13 HANDOFF_DIR=build/handoff-dev \
       HANDOFF_CHECK=build/tests/h2-handoff_sdc POINTER_DIR=build/tests/h2-pointer_skew

It took 6 minutes 17 seconds with the pointer-skew measurement and 3
minutes 41 seconds when the report was reused. ``handoff-views`` is the
part of ``make handoff`` that follows ``make final``, and it is rerun on
the release layout.

.. code-block:: text

   handoff_sdc: build/handoff-dev/func.sdc sets the same 1062 constraints as constraints/func.sdc
   handoff_sdc: build/handoff-dev/shift.sdc sets the same 997 constraints as constraints/shift.sdc
   PASS handoff_sdc
   RESULT corner=slow buses=8 bits=56 worst_delay=127.9 worst_spread=20.0 status=PASS
   RESULT corner=fast buses=8 bits=56 worst_delay=58.2 worst_spread=8.7 status=PASS
   handoff: views in build/handoff-dev

The generator reads its file back as a second mode and requires the
layout tool to write back the same constraints for both. The check,
tests/handoff_sdc/run.sh, then loads each file in a fresh ``sta`` session
with only the hand-off netlist, the kit's Liberty and final.spef, one mode
and corner to a session, and times the project's file the same way. A
warning while a file is read fails it, apart from 1062, which both files
give because axi enters on its own port. The worst setup and hold slack
of each of the 246 ports must agree within 1 ps, and the constraints that
``sta`` writes back must agree apart from the reference pins.

2. Reference pins
=================

The helper picks the register nearest the mean clock arrival at every
corner loaded. Sign-off times one corner to a session, so the project's
file names a different register at SS and at FF. The picks are listed in
the following table, with the hand-off file's register, which the
generator gets with both corners loaded as scenes.

=======  ===========================================  =============================  ======================================
Clock    SS alone                                     FF alone                       Hand-off
=======  ===========================================  =============================  ======================================
core     u_ifft.g_stage[3].u_stage.g_pair[0]          u_ifft.out_data[17]            u_matcher0.u_staging.shaped_q[261]
         .u_commutator.upper_delay_q[1][18]
axi      u_axi_slave.req_wdata[14]                    u_axi_slave.req_wdata[23]      u_axi_slave.req_wdata[23]
hrx0     u_lane_rx0.u_rd_gray_sync.stage1_q[6]        u_lane_rx0.word_q[14]          u_lane_rx0.word_q[11]
hrx1     u_lane_rx1.u_rd_gray_sync.stage1_q[5]        u_lane_rx1.u_rd_ready_sync     u_lane_rx1.u_rd_gray_sync.stage2_q[6]
                                                      .stage2_q
hrx2     u_lane_rx2.wr_ptr_q[0]                       u_lane_rx2.u_rd_gray_sync      u_lane_rx2.u_rd_gray_sync.stage1_q[1]
                                                      .stage1_q[3]
hrx3     u_lane_rx3.wr_gray_q[3]                      u_lane_rx3.wr_ptr_q[3]         u_lane_rx3.word_q[5]
=======  ===========================================  =============================  ======================================

In a one-off ``sta`` session for each corner, which read the midpoint of
early and late clock arrival at every register, the SS pick of core lies
1.82 ps late at FF and the FF pick 0.80 ps early at SS. A file that named
either would miss the 1 ps tolerance on every port timed against core.
Each hand-off register lies within 0.05 ps of its clock's mean at both
corners. The generated files list the mean and the register's own arrival
in their header, for example core at 219.14 and 219.10 ps (SS) and 126.75
and 126.75 ps (FF).

3. Comparison
=============

The worst slack of each group of ports in func mode is given in the
following table, as project / hand-off in ps. A dash means no timed path,
and a port under case analysis is shown as held. Clock ports carry every
path of their clock, so that row covers the inside of the block.

==============  ======  =====  =================  ===============  =================  ===============
Group           Dir     Ports  Setup SS           Hold SS          Setup FF           Hold FF
==============  ======  =====  =================  ===============  =================  ===============
clock ports     input   6      34.04 / 34.04      34.51 / 34.51    305.73 / 305.70    13.21 / 13.21
resets          input   6      1145.95 / 1145.95  - / -            1201.13 / 1201.13  - / -
test controls   input   2      held 0             held 0           held 0             held 0
scan            input   8      held 0             held 0           held 0             held 0
scan            output  8      930.08 / 930.08    - / -            1098.23 / 1098.23  - / -
host lane 0     input   17     2838.10 / 2838.07  51.46 / 51.50    2908.00 / 2908.06  16.79 / 16.75
host lane 1     input   17     2845.81 / 2845.80  51.46 / 51.47    2908.82 / 2908.85  16.89 / 16.87
host lane 2     input   17     2845.17 / 2845.21  51.27 / 51.21    2908.64 / 2908.59  16.66 / 16.70
host lane 3     input   17     2846.12 / 2846.10  50.95 / 50.89    2909.00 / 2908.96  16.59 / 16.58
AXI             input   65     764.78 / 764.74    43.18 / 43.21    986.58 / 986.58    14.97 / 14.97
AXI             output  42     866.23 / 866.28    120.29 / 120.26  1031.87 / 1031.87  52.90 / 52.90
DAC             input   1      203.32 / 202.98    78.34 / 77.96    305.73 / 305.70    22.29 / 22.27
DAC             output  40     216.60 / 216.94    128.10 / 128.48  316.35 / 316.38    57.11 / 57.14
==============  ======  =====  =================  ===============  =================  ===============

The same figures for shift mode are given in the following table.

==============  ======  =====  =================  ===============  =================  ===============
Group           Dir     Ports  Setup SS           Hold SS          Setup FF           Hold FF
==============  ======  =====  =================  ===============  =================  ===============
clock ports     input   6      833.04 / 833.04    34.51 / 34.51    922.61 / 922.61    10.62 / 10.60
resets          input   6      held 1             held 1           held 1             held 1
test controls   input   2      held 1             held 1           held 1             held 1
scan            input   8      4323.74 / 4323.40  49.65 / 49.27    4505.90 / 4505.87  10.62 / 10.60
scan            output  8      4388.23 / 4388.57  101.73 / 102.10  4562.63 / 4562.67  28.03 / 28.05
host lane 0     input   17     4566.50 / 4566.47  51.46 / 51.50    4636.40 / 4636.46  16.79 / 16.75
host lane 1     input   17     4574.21 / 4574.20  51.46 / 51.47    4637.22 / 4637.25  16.89 / 16.87
host lane 2     input   17     4573.57 / 4573.61  51.27 / 51.21    4637.04 / 4636.99  16.66 / 16.70
host lane 3     input   17     4574.52 / 4574.50  50.95 / 50.89    4637.40 / 4637.36  16.59 / 16.58
AXI             input   65     4289.78 / 4289.74  43.18 / 43.21    4511.58 / 4511.58  14.97 / 14.97
AXI             output  42     4497.39 / 4497.43  120.29 / 120.26  4605.43 / 4605.43  52.90 / 52.90
DAC             input   1      4500.82 / 4500.48  78.34 / 77.96    4603.23 / 4603.20  22.30 / 22.28
DAC             output  40     4514.10 / 4514.44  128.10 / 128.48  4613.85 / 4613.88  57.11 / 57.14
==============  ======  =====  =================  ===============  =================  ===============

4. Deviations
=============

The largest difference on any port is 0.377 ps, at SS on the ports timed
against core (the DAC ports in both modes and the scan ports in shift).
The helper ranks registers by the midpoint of early and late arrival, but
the timer adds the reference pin's early or late arrival to a budget. At
SS the two core registers lie 0.02 ps apart in midpoint and 0.34 ps apart
in the arrival that the path to dac_data[0] takes (236.41 against
236.75 ps). Every other port differs by 0.06 ps at most.

The shift constraints give every scan_in and scan_out 0 to 6 to core and
scan_out 7 to hrx3, for the rebalanced chains. The r13 layout still has
its own chains (0 to 2 core, 3 axi, 4 to 7 hrx0 to hrx3), so the scan rows
of shift compare the two constraint files on this layout and say nothing
of the new chains. r13 has no lock-up
latches either, so the latch bounds of func.sdc set nothing here; their
comment stands in the hand-off file without a constraint under it. The
same target was tried on the layout that build/flow/final held at the
time, from a flow run with the rebalanced chains but not a release. It
passed, with both latch bounds written and 0.197 ps as the largest
difference on any port.

The models still leave out the ``set_max_delay`` bounds on the reset and
scan ports and the pointer bounds, which the layout tool's model writer
drops with a warning (LPN-0006). The pointer-skew check ran on final.spef
for both corners and gave 127.9 ps and 20.0 ps at the slow corner, against
125.5 ps and 18.9 ps on the sign-off parasitics of r13.

5. Bad inputs
=============

``tests/handoff_sdc/run.sh --self-test build/handoff-dev`` times func at SS
for the good file and two bad copies, and passed in 4 minutes 31 seconds.
Raising the first input delay (hrx0) from 2570 to 2580 ps failed on the
slack of every hrx0 port and on the constraints written back. Renaming that
line's ports to ports the netlist lacks failed on the warnings and on the
slack, since the renamed ports lost their budget.

.. code-block:: text

   host lane 0    input     17        2838.10         2828.07         51.46          51.50        10.030
   FAIL hrx0_valid setup: project 2838.10, hand-off 2828.07 ps
   FAIL hand-off constraints: Warning 366: func.sdc line 76, port 'no_such_hrx0_valid' not found.
   FAIL hrx0_valid setup: project 2838.10, hand-off - ps

The generator's read-back failed as it should in a copy of the generator
that no longer recorded ``set_load``. The hand-off target failed with a
model name added to the list of views (``dmttx_lane_func_TT.lib is missing
or empty``), and with the pointer-skew check run at a limit of 1 ps
(``handoff: the pointer-skew check failed``). A second run reused the
pointer-skew report, which was newer than the DEF and passing.

6. Not checked
==============

The release layout has not been handed off, and the figures above are
those of r13. The hand-off constraints were read by ``sta`` and the layout
tool only. The Liberty models were checked for the block's cell and for
scan arcs in shift only (scan_in[0] has setup and hold arcs to core_clk in
the shift model and none in func); they were not timed at a top level.
