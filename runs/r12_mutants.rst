..
   ==================================================================
   r12_mutants.rst   Mutant survivors and the pause run
   ==================================================================

===========================
r12: Mutant survivors
===========================

1. Run
======

``signoff run signoff/dmttx_lane.toml --only coverage,mutants`` passed
both checks, with seven survivors.

.. code-block:: text

   survivor 6 (all): rtl/gearbox.sv:87: u_gearbox.buffer_bits_q[2] stuck at 1
   survivor 9 (all): rtl/lane_read.sv:198: u_lane_read3.rd_gray_q[2] stuck at 1
   survivor 90 (control): rtl/gearbox.sv:175: u_gearbox.starve_q[4] inverted
   survivor 100 (control): rtl/lane_regs.sv:113: 'req_addr == ADDR_SHADOW_CLIP' stuck at 0
   survivor 101 (control): rtl/symbol_timer.sv:341: bit 1 of 'state_next = EMPTYING;' inverted
   survivor 102 (control): rtl/symbol_timer.sv:310: 'state_q == TRANSMIT' stuck at 0
   survivor 105 (control): rtl/ccdm_staging.sv:154: u_matcher1.u_staging.shaped_spill inverted

2. Better tests
===============

A twelfth run, ``test=pause``, sends exactly one period of payload, which
ends a block triple in the last cycle of a symbol, and then only idle
words. It requires an underrun while the lane still transmits (catches
102), stopped and empty within four windows and the output latency after a
stop with nothing left (catches 6), and a stop that turns into a flush
through a swap to a zero-length list, after which the pins stay zero from
the first read of stopped and empty (catches 101).

The mutant run then caught 29 of 30 mutants over all modules (was 27, bar
26) and 17 of 20 in control logic (was 15, bar 14).

3. Survivors left
=================

Mutant 9 changes the write side's view of the read pointer by up to seven
words, which drops a word only at a fill of about 57, above every fill that
a host within the specification can reach (about 52). Mutant 100 removes
the register block's own wait for the shadow clip level during a swap; the
AXI slave already withholds ready for that address while the swap is
pending, so no access can reach the block then. Mutant 105 writes a
staging word that is always written again in full before the staging
register is read. No port can show these three.

Mutant 90 starts the zero pad of a stop 16 cycles early. It does change the
output, but only within a padded triple, which the reference model does
not cover, so it remains a gap of the bench.
