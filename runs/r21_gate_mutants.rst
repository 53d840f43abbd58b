..
   ==================================================================
   r21_gate_mutants.rst   Bench against clock gates held closed or open
   ==================================================================

=====================================
r21: Clock gates held closed or open
=====================================

1. Mutants
==========

Every clock gate of the lane is an instance of ``clock_gate``, at 14
instantiation sites. ``tests/gate_mutants/run.sh`` makes two mutants of
each site in a copy of the RTL, one with the site's ``enable`` tied to
1'b0 (gate closed) and one with it tied to 1'b1 (gate held open). A site
inside a generate loop is one mutant for all its instances, so the queue
mutant closes or opens the gates of all 32 rows at once, and the request
mutant both gates of ``g_request``.

Each mutant is built with the testbench in Verilator, from the files of
design.json with the one file replaced, and runs the 12 runs of
tb/runs.txt in order until the first one fails. A mutant of
rtl/axi_slave.sv that passes all 12 then runs the AXI unit bench of
section 2 on the mutated file. The C++ of the testbench is compiled without
optimization, which keeps a build under a minute. The unmutated RTL is
built and run the same way first, and every run and the unit bench must
pass on it.

A closed gate must be caught at every site. A held-open gate may survive
only at a power-only site, where it changes no port. At the other five
sites (queue rows, block inputs, shaped words, sign words and AXI write
data) the gate took the place of a load enable, and a held-open survivor
fails the script. The nine power-only sites are listed in the following
table with the reason that the script prints for them.

=============================  ==================================================================
Site                           Held open, no port changes because
=============================  ==================================================================
elastic_buffer.u_read_gate     the macro reads only with its own enable
loading_table.u_gate           the macro reads and writes only with its own enable
reorder_buffer.u_read_gate     the macro reads only with its own enable
reorder_buffer.u_write_gate    the macro writes only with its own enable
prefix_buffer.u_read_gate      the macro reads only with its own enable
prefix_buffer.u_write_gate     the macro writes only with its own enable
lane_regs.u_gate               each register loads only on its own address decode
loading_control.u_access_gate  the access registers change only the address and write data of
                               an idle table macro, which ignores both (formal run access_zero)
axi_slave.u_request_gate       the request registers load only on clear, start_write or
                               start_read, the gate's own terms (formal runs axi_request_zero
                               and axi_request_any)
=============================  ==================================================================

The formal runs are described in section 4.

2. AXI unit bench
=================

The lane's testbench drives AW and W in the same cycle and holds
``wdata`` until its next write, so it cannot show a write data register
that loads late. ``tests/unit/axi/run.sh`` builds
``tests/unit/axi/tb_axi_slave.sv`` with rtl/axi_slave.sv alone in
Verilator, or with the file that ``AXI_SLAVE_SV`` names, and prints
``RESULT PASS`` or ``RESULT FAIL``. A core stub on the slave's clock
answers each request after a delay, from a word memory written under the
byte strobes, and answers address 0x0FC with ``ans_err``. A core reset
drops the request in hand. The master changes ``wdata`` and ``wstrb`` to
their inverse as soon as W is taken, and ``awaddr`` and ``araddr`` to a
random value as soon as their channel is taken.

The cases are listed in the following table. The first ten run with
a fixed answer delay and the master always ready. The first five then
run again, and the random traffic after them, with answer delays of 0 to
6 cycles and ``bready`` and ``rready`` low in one cycle of four.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Stimulus
     - Checked beyond every-cycle checks
   * - AW and W raised together
     - both valids in one cycle, so W is taken one edge ahead of AW
     - start one edge after AW, read-back
   * - W before AW
     - W taken, AW raised 0 to 5 cycles later, strobes 1111 and 0101
     - W payload in the request, start one edge after AW, read-back
   * - AW before W
     - AW taken, W raised 0 to 5 cycles later
     - start one edge after W, read-back
   * - W held through a read
     - AR taken, W taken at the edge at which the read starts, AW after
       the read response
     - read carried out first with the old value, then the write with
       the held payload
   * - read behind a held W
     - W taken, AR valid for 12 cycles, then AW
     - arready low while W is held, write first, read returns the
       strobed bytes
   * - AW and AR before W
     - AW and AR taken at one edge, W 4 cycles later
     - read first, write starts one edge after W
   * - AW, W and AR at one edge
     - AW and AR raised, W one cycle later, all taken at one edge
     - write first, read returns it
   * - swap pending
     - ``swap_pending`` high, a write to 0x03C, then AW at 0x104 with W
     - 0x03C passes, awready low for 10 cycles at 0x104, taken after
       ``swap_pending`` falls
   * - core reset
     - core reset for 40 cycles while a write and then a read wait for
       their answer, and while a W is held
     - SLVERR on B, SLVERR with rdata 0 on R, held W carried out with its
       payload after the reset
   * - error answers
     - a write and a read of 0x0FC
     - SLVERR on B and R
   * - random traffic
     - 3,000 transactions one at a time, 60 % writes in random channel
       order with random gaps, random strobes and addresses (shadow ones
       among them), ``swap_pending`` toggled at random
     - every-cycle checks only

The following checks apply in every cycle of every case, outside the
resets:

* Each request toward core matches the next expected one in ``req_we`` and
  ``req_addr``, and for a write in ``req_wdata`` and ``req_wstrb``. It stays
  unchanged until the stub answers, and ``req_toggle`` does not change
  again before that answer.
* Each B or R response matches the stub's answer in order, in
  ``bresp``, ``rresp`` and ``rdata``. ``bvalid`` and ``rvalid`` stay high
  until taken and are never high together.
* ``awready`` and ``arready`` are high only after their valid was high at
  the edge before.
* No AR is taken while AW or W of a write is held, and no shadow address
  is taken when ``swap_pending`` was high at the edge before.

The bench passed on the RTL with ``SEED`` 1 to 20. A build took 14 s with
``JOBS=4`` and a run 0.05 s (3,088 transactions). It was also run on
mutants of axi_slave.sv made by hand in a scratch folder, with the results
given in the following table.

=================================================  ========  ======  ===========================
Mutant                                             Result    Errors  First failing case
=================================================  ========  ======  ===========================
data gate closed                                   caught    1,852   AW and W raised together
data gate held open                                caught    1,230   AW and W raised together
request gate closed                                caught    137     AW and W raised together
request gate held open                             passed    0       none
AW accepted while a swap is pending                caught    5       swap pending
AR not held back by a held AW or W                 caught    14      read behind a held W
read started ahead of a complete write             caught    3       AW, W and AR at one edge
core reset during the wait answered OKAY           caught    4       core reset
=================================================  ========  ======  ===========================

The held-open data mutant writes the inverted word that the bus carries
after the W handshake:

.. code-block:: text

   ERROR [AW and W raised together] edge 47: request write 0x020 data 0xeeeedddd strb 0000,
       expected write 0x020 data 0x11112222 strb 1111

3. Run
======

The sources of commit ff75e5f were exported from the repository, with
tests/gate_mutants and tests/unit/axi as they stand here copied beside
them, and the script was run there with four threads, two builds of two
threads side by side:

.. code-block:: text

   BUILD_DIR=/var/cache/dmttx/gatemut/main3 JOBS=4 tests/gate_mutants/run.sh

The RTL of ff75e5f is that of 861a887, in which the request registers take
two gates. The whole run took 1,415 s (23 min 35 s). The unmutated RTL
built in 55 s, passed the 12 runs in 72 s and the unit bench in 15 s, and
the 28 mutants took the rest. A mutant caught by the testbench took 55 to
71 s and a survivor 121 to 156 s, build included. The script ended with
exit 0:

.. code-block:: text

   gate_mutants: 19 of 28 caught, 1415 s, report in /var/cache/dmttx/gatemut/main3/gate_mutants.rpt
   PASS gate_mutants

The results are given in the following table.

==================================  ========================  ======  =====================  =================
Site                                Clock of                  Gate    Result                 First failing run
==================================  ========================  ======  =====================  =================
elastic_buffer.u_read_gate          elastic buffer read       closed  caught                 workload
elastic_buffer.u_read_gate          elastic buffer read       open    survived, power only   none
loading_table.u_gate                loading table             closed  caught                 workload
loading_table.u_gate                loading table             open    survived, power only   none
reorder_buffer.u_read_gate          reorder buffer read       closed  caught                 workload
reorder_buffer.u_read_gate          reorder buffer read       open    survived, power only   none
reorder_buffer.u_write_gate         reorder buffer write      closed  caught                 workload
reorder_buffer.u_write_gate         reorder buffer write      open    survived, power only   none
prefix_buffer.u_read_gate           prefix buffer read        closed  caught                 workload
prefix_buffer.u_read_gate           prefix buffer read        open    survived, power only   none
prefix_buffer.u_write_gate          prefix buffer write       closed  caught                 workload
prefix_buffer.u_write_gate          prefix buffer write       open    survived, power only   none
lane_regs.u_gate                    configuration registers   closed  caught                 workload
lane_regs.u_gate                    configuration registers   open    survived, power only   none
reassembly_queue.u_gate             queue rows                closed  caught                 workload
reassembly_queue.u_gate             queue rows                open    caught                 workload
ccdm_block_input.u_gate             block inputs              closed  caught                 workload
ccdm_block_input.u_gate             block inputs              open    caught                 workload
ccdm_staging.g_shaped_word.u_gate   shaped words              closed  caught                 workload
ccdm_staging.g_shaped_word.u_gate   shaped words              open    caught                 workload
ccdm_staging.g_sign_word.u_gate     sign words                closed  caught                 workload
ccdm_staging.g_sign_word.u_gate     sign words                open    caught                 workload
loading_control.u_access_gate       access registers          closed  caught                 workload
loading_control.u_access_gate       access registers          open    survived, power only   none
axi_slave.u_data_gate               AXI write data            closed  caught                 workload
axi_slave.u_data_gate               AXI write data            open    caught                 unit/axi
axi_slave.u_request_gate            AXI request               closed  caught                 workload
axi_slave.u_request_gate            AXI request               open    survived, power only   none
==================================  ========================  ======  =====================  =================

A closed gate at an SRAM, the configuration registers, the access
registers or the AXI request stops the lane, and the workload run ends with
``no payload symbol at the pins within 63200 cycles``. With the AXI data
gate closed, the first register write is answered with SLVERR in cycle
217. The gates of the rows, block inputs and staging words, closed or held
open, corrupt the symbols. The AXI data gate held open passed all 12 runs
and was caught by the unit bench in its first case (136 s in all).

The run before this one, on commit e923e14 with the earlier script, is
compared with this run in the following table.

================================  ================  ================
Figure                            e923e14           ff75e5f
================================  ================  ================
mutants caught                    18 of 28          19 of 28
held-open survivors, power only   7                 9
held-open survivors at loads      3                 0
verdict                           FAIL              PASS
run time (JOBS=4)                 1,308 s           1,415 s
================================  ================  ================

The access and request survivors are the same mutants in both runs. They
moved to the power-only class on the proofs of section 4, and the data
survivor is now caught by the unit bench.

4. Power-only sites: formal runs
================================

The formal runs were scratch runs in /var/cache/dmttx/gatemut/formal_head
and are not kept in the repository or run by the script. They read
rtl/axi_slave.sv, rtl/loading_control.sv and rtl/lib/clock_gate.sv of
commit 861a887, which ff75e5f leaves unchanged, and a mutant of each made
as the script makes it. SymbiYosys 0.68 with Yosys 0.69 (read_slang) ran
each one in prove mode with the abc pdr engine and the clock as a free
input (``multiclock on``). A wrapper drives the unmutated module and its
mutant from the same inputs, holds ``test_enable`` low and every reset port
low for the first two clock cycles, and compares the outputs from the
fourth cycle on. Each check was run from an all-zero start state
(``setundef -init -zero``) and from any start state, in which each register
of each copy starts at a value of its own.

The runs and their results are listed in the following table.

====================  =============================  ====================================  =====  =============================
Run                   Mutant                         Outputs compared                      Start  Result
====================  =============================  ====================================  =====  =============================
axi_request_zero      request gates held open        all 14 in every cycle                 zero   proved, 4 s
axi_request_any       request gates held open        all 14 in every cycle                 any    proved, 6 s
access_zero           access gate held open          12, with address and write data       zero   proved, under 1 s
                                                     qualified as below
access_any            access gate held open          as access_zero                        any    fails at step 5 (read_tone)
access_bare_zero      access gate held open          all 12 in every cycle                 zero   fails at step 5 (table_addr)
access_bare_any       access gate held open          all 12 in every cycle                 any    fails at step 5 (read_tone)
axi_data_zero         write data gate held open      all 14 in every cycle                 zero   fails at step 11 (req_wstrb)
axi_data_any          write data gate held open      all 14 in every cycle                 any    fails at step 11 (req_wstrb)
====================  =============================  ====================================  =====  =============================

The request registers keep their own conditions. Their ``always_ff``
blocks load only on ``clear``, ``start_write`` or ``start_read``, which are
the terms of the gates' enable, and hold their value otherwise. A
free-running clock therefore loads the same values, and axi_request_any
proves all outputs equal from any start state. No test at any port can
catch this mutant, and the unit bench passes on it as it must.

The access registers of loading_control are read only in the cycle after
``list_req``, while ``access_valid_q`` is high, and they were loaded at that
edge in both designs. Held open, they follow the list port in every other
cycle, so the address and write data at the idle loading-table macros
change. access_zero compares ``table_addr0`` and ``table_addr1`` only while
their macro is enabled, and ``table_wdata0`` and ``table_wdata1`` only while
it writes, and proves the mutant equal. The macro model, fakeram7_64x28,
takes its address only with ``ce_in`` and its data only with ``ce_in`` and
``we_in``. With every output compared in every cycle, access_bare_zero fails
at step 5 on the addresses. access_any fails at step 5 on ``read_tone``,
because ``fetch_bank_q``, which the mutant does not touch, starts at
different values in the two copies, and access_bare_any fails the same
way. The access proof therefore holds from the all-zero start only.

axi_data_zero finds a trace in which W is taken ahead of AW and the W
channel changes before the write starts, and the request then differs in
``req_wstrb``. This is the case that the unit bench now covers.

5. Self-test
============

``tests/gate_mutants/run.sh --self-test`` passed in 3 min 49 s with
``JOBS=4``, in the checkout on the RTL of ff75e5f. Result tables with a
closed-gate survivor at a load site and at the AXI request, a held-open
survivor at the AXI write data, a failed build, a run with no end and a
missing entry each failed the verdict, and the expected table passed. A copy of the RTL with the access gate renamed,
and one with its ``enable`` connection removed, failed the site scan. The
unit bench passed on the RTL and on the request gate held open, and ended
as a run error when given a missing file. An unchanged copy of
loading_control given as the closed access gate was built, ran all 12 runs
and was reported as survived, and the verdict failed on it. A copy with a
syntax error did not build, and the verdict failed on it. The request gate
held closed was caught in the workload run, and the AXI write data gate
held open passed the 12 runs and was caught in unit/axi.

6. Not checked
==============

Only tied enables were tried. An inverted or late enable, an enable with
one term missing (the spill term of a staging word, say) and a gate stuck
in one instance of a loop were not. ``test_enable`` and scan mode were not
mutated. The mutants are RTL only and ran in Verilator's two-state
simulation, so glitches on a gated clock and the gate cells of the netlist
are not covered. For a caught mutant only the first failing run is known.
The power of the held-open survivors was not measured here.

The unit bench runs the slave and its core stub on one clock, so the
toggle synchronizers toward core and their delays are not part of it, and
the axi reset is asserted only at the start. Its random traffic issues one
transaction at a time, and the overlapping orders are directed cases only.
A read request is checked in ``req_we`` and ``req_addr``, not in
``req_wdata`` or ``req_wstrb``. Neither the script nor the unit bench is part
of ``make ci`` or ``make signoff``.

The formal runs cover the two modules alone, with ``test_enable`` low, and
are not repeated by the script. The access proof starts from all-zero
registers only, and it rests on the macro model ignoring its address and
data while ``ce_in`` is low. The real macro's timing views were not read
for this. The power-only class of the SRAM and configuration sites rests on
reading the RTL, not on a formal run.
