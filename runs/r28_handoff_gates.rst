..
   ==================================================================
   r28_handoff_gates.rst   Hand-off constraints through open clock gates
   ==================================================================

=========================================================
r28: Hand-off constraints through open clock gates
=========================================================

1. Cause
========

The block has 199 clock gates (90 ICGx3, 14 ICGx5 and 95 ICGx8DC, all
LVT), with SE on scan_en. In sta every register behind them is unclocked
while SE is held at 1, as shift.sdc holds scan_en, although the gate is
then open and GCLK follows CLK. The kit's Liberty gives each gate the
three arcs from CLK to GCLK listed in the following table.

=============================  ==============  ==============================
Condition (``when``)           Tables          Delay given
=============================  ==============  ==============================
none                           rise and fall   the only rising delay
``(ENA) + (!ENA * SE)``        fall            falling delay, gate open
``(!ENA * !SE)``               fall            falling delay, gate closed
=============================  ==============  ==============================

sta takes an arc without a condition for the default of the conditional
arcs between the same pins, and disables it as soon as one of their
conditions is known to be 1. SE or ENA held at 1 makes
``(ENA) + (!ENA * SE)`` true, so the unconditional arc goes and GCLK
carries falling edges only. In func SE is held at 0 and ENA is free, so
no condition is known and the registers are clocked. The layout tool does
not apply the rule and clocks the registers in both modes. No sta setting
keeps the arc: ``sta::set_cond_default_arcs_enabled 0`` disables default
arcs everywhere instead.

2. Minimal case
===============

tests/handoff_sdc/timer_case holds one ICGx2_ASAP7_75t_L and one
SDFHx1_ASAP7_75t_L behind it, whose SE shares the gate's port, with a
1000 ps clock and 100 ps port delays, read with the kit's SEQ LVT
library. gate_case.tcl reports the gate's arcs and, for four cases, the
arrival at flop/CLK, the disabled arcs and the path from scan_in to
flop/SI. run.sh exits 1 while the timer passes no rising edge through
the held gate. Its output in sta at SS is:

.. code-block:: text

   CLK -> GCLK combinational
     ^ -> ^ 11.74:12.08
     v -> v 12.34:12.62
   CLK -> GCLK combinational
     Condition: !ENA*!SE
     v -> v 12.47:12.76
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 12.34:12.62

   case: free                   flop/CLK rise 11.74:12.08   fall 512.34:512.76 gate/SE X flop/SE X
         scan_in to flop/SI in free:          889.26   slack (MET)
   case: scan_en=1              flop/CLK rise none          fall 512.34:512.62 gate/SE 1 flop/SE 1
         disabled arc in scan_en=1: gate CLK GCLK constant SE=1
         disabled arc in scan_en=1: gate CLK GCLK when: !ENA*!SE constant SE=1
         scan_in to flop/SI in scan_en=1: No paths found.
   case: enable=1               flop/CLK rise none          fall 512.34:512.62 gate/SE X flop/SE X
         disabled arc in enable=1: gate CLK GCLK constant ENA=1
         disabled arc in enable=1: gate CLK GCLK when: !ENA*!SE constant ENA=1
         scan_in to flop/SI in enable=1: No paths found.
   case: scan_en=1,gate/SE=dc   flop/CLK rise 11.74:12.08   fall 512.34:512.76 gate/SE X flop/SE 1
         scan_in to flop/SI in scan_en=1,gate/SE=dc:          889.26   slack (MET)

   FAULT timer_case: with scan_en=1 the gate is open, but the timer passes no rising edge to flop/CLK
   FAULT timer_case: with enable=1 the gate is open, but the timer passes no rising edge to flop/CLK
   FAIL timer_case: the timer leaves registers behind a held clock gate unclocked

The line ``gate CLK GCLK constant SE=1`` is the arc without a condition.
Run with the layout tool as TIMER, the same script passes, with the
rising clock at 11.74:12.08 ps in every case. On the release layout, sta
reports that arc of u_axi_slave.g_request[0].u_request_gate.gate as
``Disabled by constant`` with its SE held at 1, and the lock-up latch
scan_lockup_7_1 behind it then has no rising clock.

3. Fix
======

3.1 Clock gates held open
-------------------------

A pin of a clock gate that a constant holds at 1 is left free with
``set_logic_dc``. The rising edge then passes on its only arc, and the
scan flops keep scan_en at 1, so only shift paths are timed.
flow/handoff_sdc.tcl frees such pins as soon as a constant reaches them,
before any port budget picks its register, and writes the
``set_logic_dc`` right after the statement that set the constant. In
shift these are the 199 SE pins, after ``set_case_analysis 1 [get_ports
scan_en]``. In func no pin is held at 1, and nothing is written. The
project's constraints are frozen and can't free the pins, so the
comparison's project session (port_slack.tcl with FREE_OPEN_GATES=1)
frees them the same way. The hand-off session must find them in the file.

The model is exact for the rising edge, which every flop of the block
uses. The falling edge becomes the worse of the gate's open and closed
falling arcs. At 40 ps slew and 23 to 46 fF these differ by up to 0.5 ps
(up to 14.5 ps at the far corner of the ICGx5 table). The one gated
lock-up latch, scan_lockup_7_1, sees its falling clock 0.16 ps later at
SS (5265.56 against 5265.40 ps). The enable checks keep their values,
because the setup and hold tables of ENA with and without the condition
``!SE`` are equal in the three gate sizes used.

3.2 One file for each mode and corner
-------------------------------------

With the gates passing the clock but one file for each mode, written as
before with both corners as scenes in the layout tool, the comparison
still missed by 2.443 ps at FF in both modes. The port budgets' helper
picks the register nearest the mean arrival at the corners loaded.
Sign-off and the comparison time one corner to a session and pick
u_reassembly_queue.g_row[13].low_q[29] for core at SS and
u_ifft.g_stage[7].u_stage.g_pair[1].u_commutator.upper_delay_q[12][4] at
FF, while the two-corner pick was low_q[10] of the same row. At FF the
ifft register and low_q[10] both lie within 0.02 ps of the mean arrival,
midway between early and late, but the timer adds the late arrival to a
budget, which is 131.67 ps for the one and 134.12 ps for the other. No
single register serves both corners. The layout tool's copy of the helper also settles such near
ties otherwise than sta: alone at SS it picked an ifft register for core
and other registers for hrx0 and hrx2.

The hand-off therefore writes func_SS.sdc, func_FF.sdc, shift_SS.sdc and
shift_FF.sdc, each in an sta session of one corner on final.v, final.spef
and that corner's libraries, as the comparison reads them. Each Liberty
model is written from the file of its mode and corner. The generator's
read-back in a second mode was dropped, because the helper refuses a
second input delay on a port that has one with a reference pin. Instead
the comparison now requires the constraints in effect to be equal
including the reference pins.

3.3 Comparison
--------------

compare.py now fails a port that the case analysis does not hold and
that has no setup path on either side, unless its net reaches no cell
(axi_wdata[31]). Warning 1521, for a freed pin whose propagated value is
1, is allowed only on pins that both sides free, and repeated warnings
are reported once with their count. Before the change, scan_in[1], [2],
[3] and [7] and scan_out[0], [2] and [6] had no timed path on either side
in shift and passed unseen. Their chain ends are the gated registers of
section 5.

4. Results
==========

The run was made on release 1.1's layout in build/flow/final, which it
only reads, with its outputs in a scratch folder, by::

   make handoff-views HANDOFF_DIR=<scratch>/handoff \
       HANDOFF_CHECK=<scratch>/check \
       POINTER_DIR=<scratch>/pointer THREADS=4

It took 8 minutes 28 seconds, at most four threads at a time, and wrote
nothing under build/. Its log ends:

.. code-block:: text

   handoff: writing func_SS.sdc
   handoff: writing func_FF.sdc
   handoff: writing shift_SS.sdc
   handoff: writing shift_FF.sdc
     func at SS: PASS, 246 ports, tolerance 1.0 ps
     func at FF: PASS, 246 ports, tolerance 1.0 ps
     shift at SS: PASS, 246 ports, tolerance 1.0 ps
     shift at FF: PASS, 246 ports, tolerance 1.0 ps
   PASS handoff_sdc
   RESULT corner=slow buses=8 bits=56 worst_delay=124.4 worst_spread=11.2 status=PASS
   RESULT corner=fast buses=8 bits=56 worst_delay=57.4 worst_spread=5.6 status=PASS
   handoff: shift_SS.sdc                        19227 bytes
   handoff: views in <scratch>/handoff

The shift files grew from 7,729 to about 19,300 bytes with the list of
199 gate pins. Each of the four files names the same register for a
clock as the project's constraints pick in the comparison at that
corner.

The largest difference of any port's worst setup or hold slack is given
in the following table, for the script of commit 3ba4443 (free reference
registers), for the gates freed with one file for each mode, and for the
final state.

======  ======  =============================  ==================  ========
Mode    Corner  3ba4443                        Gates freed         Final
======  ======  =============================  ==================  ========
func    SS      4.378 ps (DAC), 1.024 (AXI)    0.044 ps            0.000 ps
func    FF      0.345 ps                       2.443 ps            0.000 ps
shift   SS      1.298 ps (scan, DAC)           0.044 ps            0.000 ps
shift   FF      0.669 ps                       2.443 ps            0.000 ps
======  ======  =============================  ==================  ========

In the 3ba4443 column seven scan ports of shift had no timed path on
either side. In the final state every port that the case analysis does
not hold has a setup path on both sides, apart from axi_wdata[31]. The
differences are zero because both sides now resolve the budgets with the
same helper, timer and corner, so the comparison checks the transcription
of the constraints.

``tests/handoff_sdc/run.sh --self-test`` on these views passed in 7
minutes 54 seconds. The good func_SS.sdc passed. The delay raised by
10 ps failed on the constraints in effect and on the slack of every hrx0
port, and the renamed ports on warning 366 and the lost budgets. The
copy of shift_SS.sdc without its ``set_logic_dc`` failed on the freed
pins, the constraints in effect and 163 ports without a setup path:

.. code-block:: text

   FAIL hrx0_data[0] setup: project 2848.32, hand-off 2838.32 ps
   FAIL hand-off constraints: 2 times, first: Warning 366: func_SS.sdc line 77, port 'no_such_hrx0_data*' not found.
   FAIL project constraints: 398 times, first: Warning 1521: propagated logic value 1 differs from constraint value of X on pin u_matcher1.u_staging.g_block[1].g_shaped_word[4].u_gate.gate/SE.
   FAIL constraints in effect differ: 199 lines only in the project's, 0 only in the hand-off's
   FAIL axi_araddr[0]: no setup path, project 4387.24, hand-off -
   PASS handoff_sdc self-test

5. Liberty arcs of the shift models
===================================

The chain ends were found in sta on shift_SS.sdc from the worst path from
each scan_in and to each scan_out, with the cell that drives the end
register's clock pin. The gated ones are listed in the following table.

=========  ==============================================================  =======
Port       End register                                                    Gate
=========  ==============================================================  =======
scan_in1   u_matcher1.u_staging.g_block[1].g_shaped_word[0].word_q[13]     ICGx3
scan_in2   u_reassembly_queue.g_row[21].high_q[6]                          ICGx8DC
scan_in3   u_matcher0.u_staging.g_block[2].g_shaped_word[0].word_q[4]      ICGx3
scan_in7   u_matcher1.u_staging.g_block[0].g_shaped_word[0].word_q[9]      ICGx3
scan_out0  u_matcher1.u_staging.g_block[1].g_shaped_word[0].word_q[9]      ICGx3
scan_out2  u_matcher0.u_staging.g_block[2].g_shaped_word[0].word_q[6]      ICGx3
scan_out6  u_matcher1.u_staging.g_block[0].g_shaped_word[0].word_q[1]      ICGx3
=========  ==============================================================  =======

The other chain ends are clocked from clock buffers. The new
tests/handoff_sdc/scan_arcs.py takes the pins marked ``clock : true`` in
a model as its clock ports, and requires ``setup_rising`` and
``hold_rising`` arcs on every scan_in pin and a ``rising_edge`` arc on
every scan_out pin, each related to a clock port. handoff-views runs it on
dmttx_lane_shift_SS.lib and dmttx_lane_shift_FF.lib. Both pass, with
setup_rising and hold_rising to core_clk on scan_in[0] to [7],
rising_edge from core_clk on scan_out[0] to [6] and from hrx3_clk on
scan_out[7], the gated ends included. On dmttx_lane_func_SS.lib, where
scan_in is held at 0, it failed on the eight scan_in pins. The models of
commit 3ba4443 carried the same arcs, since the layout tool, which writes
them, never lost the clock.

6. Not checked
==============

The values of the model arcs were not compared with sta, and the models
were not timed at a top level. The hand-off files were read by sta and
the layout tool only. Sign-off was not run, and its choice of reference
registers was not compared with sta's. The gate pins are freed by the
same rule in the generator and in the comparison's project session, so a
wrong rule would agree with itself; the minimal case and the newly timed
scan ports are its only independent checks. The falling-edge pessimism
of the freed gates was measured at one latch and at SS only.
The run was made at the scripts of commit a7fa774 before it was
committed; the hand-off of release 1.2 (run r31) repeats it on the ECO's
layout.
