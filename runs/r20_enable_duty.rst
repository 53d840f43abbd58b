..
   ==================================================================
   r20_enable_duty.rst   Enable duty on the workload before gating
   ==================================================================

==============================================
r20: Enable duty on the workload before gating
==============================================

1. Run
======

``tests/enable_duty/run.sh`` ran the testbench's sustained workload
(``+test=workload``) on the RTL of release 1.0 (commit cc97e02) under a
probe top around the unchanged testbench, and counted, for every SRAM
port and every register bank with a load enable, the share of its clock's
edges with the enable high. The window is the testbench's throughput
window, core cycles 1,523 to 23,123. The same run on the working tree with
the first SRAM gates gave identical counts. The enable check, that no
register of a bank changes after an edge with its enable low, passed for
every bank over the whole run, resets included.

2. SRAM ports
=============

The SRAM ports on core_clk are listed in the following table. A port's
saving is 2.152 mW (1.345 pJ per transition at 800 MHz) times the share
of idle cycles, less an ICGx2 gate.

=========================  ===============================  ======  =========
Port                       Enable                           Duty    Saving
=========================  ===============================  ======  =========
u_elastic0 to 3, read      issue of lane_read               21.9%   4 x 1.687
u_loading0, u_loading1     map read or shadow access        0/100%  2.161
u_reorder0, read           read_run_q and word not 0        86.1%   0.298
u_reorder1, read           read_run_q                       88.9%   0.238
u_reorder0, 1, write       tone write                       100%    none
u_prefix0, 1, read         reading of the buffer            50.0%   2 x 1.079
u_prefix0, 1, write        write_enable_q of the buffer     44.4%   2 x 1.199
=========================  ===============================  ======  =========

The sum over the 14 pins is 14.0 mW. The elastic write ports on the host
clocks are written in every host cycle and gain nothing.

3. Register banks
=================

The banks with the largest savings are listed below; 83 banks were
measured in all, and the rest save less than 0.03 mW each or are loaded in
nearly every cycle (the decode loop stages, the tone mapper, the host write
pointers).

==========================================  ======  ======  =========
Bank                                        Bits    Duty    Saving
==========================================  ======  ======  =========
reassembly queue rows                       2,080   0.4%    2.437
block inputs, shaped and sign               1,278   0.5%    1.515
staging shaped words                        1,038   0.9%    1.151
staging sign words                          384     1.0%    0.426
lane_regs configuration                     171     0.0%    0.190
loading_control access registers            36      0.0%    0.042
AXI request toward core                     49      0.0%    0.029
AXI write data and strobes                  35      0.0%    0.020
==========================================  ======  ======  =========

These banks are the ones gated in release 1.1, 5.8 mW by the estimate.
Three of them have late enables (the block and staging loads come through
the tone mapper's advance and an adder and compare on the fill position),
which the clock-gating setup checks had to show in time.

4. What the estimate leaves out
===============================

A gated register is credited with the whole internal power of an idle
SDFHx1 at TT, with no data switching. The clock buffers that a gate spares
and the power of the gates themselves are left out, and the duties are
those of the full workload case (36 tones a symbol).
