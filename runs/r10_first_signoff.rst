..
   ==================================================================
   r10_first_signoff.rst   First sign-off run on the routed lane
   ==================================================================

=====================================
r10: First sign-off run on the layout
=====================================

1. Run
======

``signoff run signoff/dmttx_lane.toml --only logic,timing,layout,decks,project``
ran on the routed layout of r09, and ``--only lock,design,bench`` and
``--only coverage,mutants`` ran separately on the same sources. Gate-level
simulation was not run.

2. Results by class
===================

The checks are grouped below by class, with the lines of the report.

=========================  ====================================================
Class                      Result
=========================  ====================================================
timing                     slack, clocks, electrical, sdc, constrained,
                           exceptions, corners, parasitics pass; setup
                           +43.6 ps, hold +12.6 ps
layout                     placement, macros, grid, routing, lvs, drc pass;
                           antenna not applicable (no rules in the kit)
power                      power passes at 76.6 mW; ir fails
logic                      size and equiv pass; structure, crossings and rtl fail
function                   design, bench, coverage and mutants pass
project                    lock passes; goals and record have no figure yet
=========================  ====================================================

.. code-block:: text

   FAIL  structure    fail unread_input: axi_wdata[31]
   FAIL  crossings    fail unlisted/func: 1397 crossings with no [[crossing]] entry:
                      axi_rst_n (asynchronous) to u_rst_axi_in_core.stage2_q (core),
                      core_rst_n (asynchronous) to u_tone_mapper.tone_we (core), ...
   FAIL  rtl          fail registers: 128 of 12278 registers' next states differ
                      from the RTL: u_ifft_input.lane_valid_q[0] ...
                      note: 2 registers of the final netlist have no partner:
                      u_ifft_input.tone_mask_q[0][63], u_ifft_input.tone_mask_q[1][63]
   FAIL  ir           fail drop/VDD: 4.2529 % (at most 3), 29.8 mV at u_loading1.u_ram
                      fail drop/VSS: 6.798 % (at most 3), 47.6 mV at u_loading0.u_ram

3. Causes and fixes
===================

Structure. No register of the map holds bit 31 of the AXI write data. The
bit is listed under ``[[allow]]`` with that reason, since the port keeps
the AXI4-Lite width.

Crossings. The reset synchronizers' scan-mode bypass passed each raw reset
port to the functional flip-flops through one gate, which synthesis mapped
into complex gates shared between synchronizers, so case analysis on
scan_mode did not cut it. The bypass was replaced: in scan mode every
synchronized reset is held released, and a reset port now reaches only its
synchronizer's two flip-flops. The Gray pointers and handshake levels are
listed as synchronizer crossings and the reset ports as reset crossings.

RTL match. The written-tone masks were declared ``[63:1]``, and the two
netlists numbered their bits differently, so 124 mask bits and the four
lane-valid flags that they feed were paired with the wrong partners. The
masks are now numbered from zero.

IR drop. The drop peaks at the two tone-list macros in the north centre, on
VSS more than on VDD. The record of the grid change gives the cause and fix
(r11).

4. Mutants
==========

The benches caught enough mutants to pass both bars, and seven survived.
Each gets a better test (r12).
