..
   ==================================================================
   r14_mutants.rst   Zero pad in the reference and mutant survivors
   ==================================================================

=========================================
r14: Zero pad and the mutant survivors
=========================================

1. Cause
========

Mutant 90 inverts bit 4 of ``starve_q`` at the input of the gearbox's idle
counter (rtl/gearbox.sv:175). The counter then reaches 511 on the 496th idle
cycle instead of the 512th, so the zero pad of a stop starts 16 cycles early.
A padded triple is completed from zeros in either case, and only the time at
which its amplitudes reach the mapper moves. Run r12 left the mutant as a
survivor because the reference model gave no symbols for a padded triple.

2. Model and bench
==================

The model now follows the gearbox after a stop cycle by cycle
(model/dmttx/drain.py). Its first idle cycle is the first cycle in the drain
with no bits and no row. After 512 idle cycles it cuts one zero chunk of up
to 16 bits per cycle, a row taken before that is cut and starts the count
again, and a row taken later is dropped. The matchers have the padded
triple's amplitudes 5 cycles after its last chunk, and the entries due
before that write zero tones. ``run_stop`` in model/dmttx/lane.py gives the
DAC words of such a drain.

The new case tests/cases/pad sends 98 rows at n = 36 and k = 173, four
triples and 584 bits of the fifth. Its stop reaches the gearbox in cycle 989
from the start of the window of symbol 0, the pad begins in cycle 1501, and
the padded triple's first amplitude is taken in cycle 1558, entry 10 of
symbol 43. expected.hex holds the 49 symbols up to the last padded one, the
21 zero symbols before it included.

The pause run gained a third part. The host sends the pad case's rows once,
and the bench writes CTRL so that the gearbox is idle from the case's cycle
989. Every one of the 49 symbols must match, and the output must be zero
after the last one. At n = 36 every window cycle is an entry, so a pad that
starts one cycle early or late fails the comparison. A first version of the
check aimed the stop two cycles late, because the AXI slave raises awready
only one axi cycle after it sees AW valid, and it failed with
``43 of 49 symbols of case pad matched before the lane stopped``.

The model's self-checks cover the pad after 512 idle cycles, a row in the
last idle cycle and one cycle later, rows that complete the triple without
a pad, and the bits and the tone timing of a padded triple against the
dematcher. With the wait set to 496 they failed:

.. code-block:: text

   FAIL test_pad_after_512_idle_cycles
   FAIL test_pad_row_in_last_idle_cycle
   FAIL test_stop_output
   FAIL test_cases_reproducible
   19 passed, 4 failed

With 512 restored, ``23 passed, 0 failed``.

3. Runs
=======

The runs made on the final sources are listed in the following table. The
RTL and the mutant draw are those of r12.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - Result
   * - ``python3 model/test_model.py`` with ``PAD_WAIT = 496``
     - 19 passed, 4 failed (exit 1)
   * - ``make ci-model CI_DIR=build/tests/h1_ci``
     - 23 passed, 0 failed, and the generated cases equal tests/cases
   * - ``MODEL_BUILD=build/tests/h1_murphi make model``
     - No error found, 6,036,136 states in 92 s (unchanged model)
   * - ``TB_BUILD=build/tests/h1_bench tb/run_sim.sh``
     - 12 runs pass in Verilator, 6.7 s in all, pause 0.26 s
   * - ``TB_BUILD=build/tests/h1_four tb/run_sim.sh --four-state``
     - 12 runs pass in the four-state simulator, 3.3 s in all
   * - ``signoff run signoff/dmttx_lane.toml --only
       design,bench,coverage,mutants -j 4 --out build/signoff-h1-mut``
     - SIGNOFF PARTIAL, the four checks pass

The lines of the sign-off run are given below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        20 of 20 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 489 s
           note: survivor 9 (all): rtl/lane_read.sv:198: u_lane_read3.rd_gray_q[2] stuck at 1
           note: survivor 100 (control): rtl/lane_regs.sv:113: 'req_addr == ADDR_SHADOW_CLIP' stuck at 0
           note: survivor 105 (control): rtl/ccdm_staging.sv:154: u_matcher1.u_staging.shaped_spill inverted
   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL dmttx_lane (not signed off): 4 passed

Coverage is unchanged at 1,319 of 1,330 lines and 663 of 672 branches.
Mutant 90 now fails the pause run:

.. code-block:: text

   90,control,caught,test=pause,"rtl/gearbox.sv:175: u_gearbox.starve_q[4] inverted ..."
   [cycle 43711] ERROR dac: mismatch in symbol 42 of case pad (payload symbol 42 at the
       pins), samples 0..3, expected.hex line 1513: dac_data fe7fe00001, expected 0000000000

Symbol 42 carries amplitudes 16 entries before the reference has them.

4. Survivors left
=================

Mutant 9 holds bit 2 of lane 3's Gray read pointer at 1. Whenever bits 3 and
2 of the pointer are equal, the write side decodes the low three bits
inverted, so its view of the read pointer is off by up to 7 words either
way. The write side uses that view only for its limit of 64 words. A view 7
words behind makes it drop a word at a fill of 57, and a view ahead would
need a fill above 64. The plan bounds every legal fill at about 52. A
scratch copy of the bench with the mutant in lane 3 ran the offset run with
lane 3 leading by 16 words at +100 ppm and the other lanes at -100 ppm. Lane
3 reached a fill of 47, its write side's view, lagging and mutated, reached
57 and never 64, and the run passed. Only a marker held for the full 120
cycles would bring a lane near 57, and that needs a host that leaves out a
marker or exceeds the 16-word skew, which the specification does not allow.
No port can show the mutant.

Mutant 100 takes SHADOW_CLIP out of the register block's wait for a pending
swap. The AXI slave raises no awready or arready for the shadow list,
SHADOW_LENGTH or SHADOW_CLIP while a swap is pending, and it carries out one
transaction at a time. swap_pending rises only two core cycles after a SWAP
write is carried out, which is before the slave can accept the next
address, so a SHADOW_CLIP access never reaches the register block while a
swap is pending. No port can show the mutant.

Mutant 105 inverts the spill condition under which matcher 1's staging
register writes the word after the current one. A chunk that spills then
leaves that word unwritten, and one that does not spill writes it with the
rotated chunk. Either word is written again in full, from the kept partial
word and the next chunk, before the register is full, or else it holds only
positions at or beyond k, and the decode loop reads shaped bits below k
only. In a scratch run the staging module and its mutant took 200,000
random triples of chunks from 1 to 16 bits, interleaved over the blocks, at
k from 0 to 173. No shaped bit below k and no sign bit differed. With the
partial-word selection inverted instead, the same run found 1,119,692
differences in 20,000 triples. No port can show the mutant.

The three stay listed as survivors.

5. Tally
========

The mutants caught before and after the pad check are given in the following
table.

=====================  =========  ==========  ==========
Draw                   Bar        r12         r14
=====================  =========  ==========  ==========
all modules            26 of 30   29 of 30    29 of 30
control logic          14 of 20   17 of 20    18 of 20
=====================  =========  ==========  ==========

6. Not checked
==============

The pad check was not run on the synthesized or final netlists (gatesim).
Rows that reach the gearbox during its wait are covered by the model's
self-checks only, because the bench does not time a row's way from the host
to the gearbox to the cycle. doc/interface.rst says that awready is high
while the slave is idle whether or not a valid is present, and that a
shadow access during a pending swap is accepted and waits in core. The RTL
raises awready and arready only after it sees the valid, and it holds a
shadow access at the handshake. Neither document was changed here.
