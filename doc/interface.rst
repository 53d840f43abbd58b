=====================================
dmttx_lane interface
=====================================

1 Ports
=======

dmttx_lane has four host lanes on the west edge, an AXI4-Lite slave on the
north edge, the DAC interface on the east edge, and the core clock, reset and
test ports on the south edge. Every port is listed in the following table.
The formats behind the host and DAC ports are specified in doc/plan.rst
(sections 3 and 6.3).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - hrx<i>_clk (i = 0 to 3)
     - in
     - 1
     -
     - host lane clock, 7/32 of the core rate +-100 ppm (section 1.1)
   * - hrx<i>_rst_n
     - in
     - 1
     - async
     - reset of the hrx<i> domain, active low
   * - hrx<i>_data
     - in
     - 16
     - hrx<i>
     - host word
   * - hrx<i>_valid
     - in
     - 1
     - hrx<i>
     - 1: payload word, 0: marker or idle word
   * - axi_clk
     - in
     - 1
     -
     - AXI clock, core_clk divided by 2
   * - axi_rst_n
     - in
     - 1
     - async
     - reset of the axi domain, active low
   * - axi_awaddr, axi_awvalid, axi_awready
     - in, in, out
     - 12, 1, 1
     - axi
     - write address channel
   * - axi_wdata, axi_wstrb, axi_wvalid, axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi
     - write data channel
   * - axi_bresp, axi_bvalid, axi_bready
     - out, out, in
     - 2, 1, 1
     - axi
     - write response channel
   * - axi_araddr, axi_arvalid, axi_arready
     - in, in, out
     - 12, 1, 1
     - axi
     - read address channel
   * - axi_rdata, axi_rresp, axi_rvalid, axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi
     - read data channel
   * - irq
     - out
     - 1
     - axi
     - interrupt, active high, from a register
   * - dac_data
     - out
     - 40
     - core
     - four 10-bit samples per cycle, [9:0] the earliest, from the DAC port
       registers
   * - dac_frame_sync
     - in
     - 1
     - core
     - frame sync pulse from the DAC, sampled by a port register
   * - core_clk
     - in
     - 1
     -
     - core clock, 800 or 900 MHz by grade (section 1.1)
   * - core_rst_n
     - in
     - 1
     - async
     - reset of the core domain, active low
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - test controls, 0 in mission mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - per chain
     - scan chain data; chains 0 to 6 core, chain 7 core, axi and hrx0 to
       hrx3 with a lock-up latch at each passage

The AXI4-Lite channels carry no AxPROT. The port budgets in mission mode are
given in the following table. Each budget counts from the mean clock arrival
at the port registers of its clock. In shift every port has 5.0 ns in and
out. Every input is driven by BUFx4_ASAP7_75t_R and every output drives 5 fF.

=====================================  ======  ========  ======================
Ports                                  Edge    Clock     Budget
=====================================  ======  ========  ======================
hrx<i>_data, hrx<i>_valid              west    hrx<i>    input 2.57 ns
AXI inputs                             north   axi       input 1.25 ns
AXI outputs and irq                    north   axi       output 1.25 ns
dac_data                               east    core      output 0.81 ns
dac_frame_sync                         east    core      input 0.81 ns
=====================================  ======  ========  ======================

The budgets are absolute and hold at both speed grades. At 900 MHz they
leave 263.6 ps inside the block at the DAC and frame-sync ports, 897 ps at
AXI and 2.34 ns at the host inputs, after the setup uncertainty.

The reset ports are asynchronous and must stay low for at least 100 ns,
and high for at least 20 ns between two resets.
Each is synchronized on the clock of every domain that it clears. The
synchronized reset falls at the first edge of that clock after the port
falls and rises at the second edge after the port rises, so every output
port changes only right after an edge of its own clock, also in a reset.
Every clock must run while its reset is low.

1.1 Rates
---------

One layout is signed off at two speed grades. The clocks and rates of each
are given in the following table. Host rates are nominal. A host clock may
run up to 100 ppm fast, which its constrained period covers.

=====================================  ===================  ===================
Item                                   800 MHz grade        900 MHz grade
=====================================  ===================  ===================
core_clk                               800 MHz, 1.25 ns     900 MHz, 1.1111 ns
axi_clk (core_clk / 2)                 400 MHz, 2.5 ns      450 MHz, 2.2222 ns
hrx0_clk to hrx3_clk, nominal          175 MHz              196.875 MHz
hrx0_clk to hrx3_clk, constrained      5.713 ns (+100 ppm)  5.078 ns (+100 ppm)
DAC samples                            3.2 GS/s             3.6 GS/s
host words, four lanes of 16 bits      11.2 Gb/s            12.6 Gb/s
symbol (144 samples, 36 core cycles)   45.0 ns              40.0 ns
=====================================  ===================  ===================

2 AXI4-Lite slave
=================

2.1 Transactions
----------------

The slave handles one transaction at a time. Its ready outputs are
registered. While it is idle, wready is high whether or not a valid is
present, while awready and arready rise at the axi edge after their valid is
seen, so an address is accepted in the second cycle of its valid at the
earliest. arready stays low while any part of a write has been accepted and
not yet carried out. A channel's ready falls in the cycle after
its handshake and stays low until the transaction has been answered and the
slave is idle again. Another channel whose ready is still high may be
accepted in the cycle in which a transaction starts, and its request then
waits until that transaction has been answered and starts at that
transaction's A5. The address and data of a
write may be accepted in the same cycle or in either order. A transaction
starts at the axi edge after its last channel was accepted (AW and W for a
write, AR for a read) and is carried out in core. Its response stays valid
until the master takes it.

The cycles of a transaction with the master's ready and valid signals always
high are given in the following table, counted in axi edges from the
handshake A0. An access to LIST[e] takes two axi cycles more, because the
list macro answers 3 core cycles after the register block issues the access.
A LIST[e] write refused for its strobes does not reach the macro and takes
the register column.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Register
     - LIST[e]
   * - request passed to core
     - A1
     - A1
   * - register or entry written, or read value taken from the register or
       the macro, at the core edge that coincides with
     - A2
     - A3
   * - bvalid or rvalid high from
     - A3
     - A5
   * - response taken (bready or rready high)
     - A4
     - A6
   * - ready outputs high again from
     - A5
     - A7
   * - next handshake
     - A6
     - A8

A read returns the value at the core edge that carries it out, so STATUS and
EVENTS give live values. CLIP_COUNT is the exception: its counter sits at
the DAC port and reaches the read multiplexer through one register, so a
read at core edge A2 returns the count of the samples sent to dac_data at
core edges up to two core cycles before A2. A write of CLIP_COUNT at core
edge A2 takes effect at the next core edge, A2 + 1 core cycle. The samples
sent at edges up to A2 are discarded, and those sent from A2 + 1 core cycle
on are counted after the clear, so no sample is counted twice. EVENTS.clip
is set one core cycle after the sample that sets it reaches dac_data, so a
read at A2 sees it set by the samples sent up to two core cycles before A2,
as CLIP_COUNT counts them. When the response is taken later than the first
edge it is valid, every later row moves by as much.

2.2 Responses
-------------

The response of every transaction is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Transaction
     - Response
     - Data and effect
   * - read of a register or of LIST[e]
     - OKAY
     - value
   * - read of an unmapped address
     - OKAY
     - 0
   * - write of a RW register
     - OKAY
     - bytes under wstrb written
   * - write of EVENTS
     - OKAY
     - bits written as 1 cleared, if wstrb[0] = 1
   * - write of SWAP
     - OKAY
     - a swap requested, if wstrb[0] = 1 and wdata[0] = 1
   * - write of CLIP_COUNT
     - OKAY
     - the count cleared, whatever wdata and wstrb
   * - write of a RO register or an unmapped address
     - OKAY
     - ignored
   * - write of COMP0_* or COMP1_* while CTRL.run is 1 or
       STATUS.stopped_empty is 0
     - SLVERR
     - ignored
   * - write of LIST[e] with wstrb other than 4'b1111
     - SLVERR
     - ignored
   * - any transaction not yet answered when core enters reset
     - SLVERR
     - read data 0

The write response travels on B and the read response on R, also when the
answer is SLVERR because of a core reset. axi_rdata and axi_rresp are
meaningful only while axi_rvalid is high, and after an axi reset they are 0
and OKAY until the next response on B or R. The slave decodes all 12 address bits for the registers. The tone
list occupies 0x100 to 0x1FF, where bits [7:2] give the entry and bits [1:0]
are ignored.

3 Registers
===========

The registers are listed in the following table. Reset values are those after
a core reset. The axi reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x444D5403
     - [31:0] identification (0x444D5401 in release 1.1, 0x444D5402 in
       releases 1.2 to 2.1)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] run
   * - 0x008
     - SWAP
     - W, R
     - 0
     - write: [0] = 1 requests a swap; read: [0] pending
   * - 0x00C
     - STATUS
     - RO
     - 0x08
     - [0] locked, [1] phased, [2] transmitting, [3] stopped_empty,
       [4] swap_pending, [5] active_bank
   * - 0x010
     - EVENTS
     - RW1C
     - 0
     - [0] overrun, [1] underrun, [2] sync_off_grid, [3] lock_lost,
       [4] elastic, [5] swap_refused, [6] clip
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [6:0] one enable per EVENTS bit
   * - 0x018
     - SHADOW_LENGTH
     - RW
     - 0
     - [5:0] list length n of the shadow bank
   * - 0x01C
     - SHADOW_CLIP
     - RW
     - 0x7FF
     - [11:0] clip level of the shadow bank
   * - 0x020
     - ACTIVE_LENGTH
     - RO
     - 0
     - [5:0] list length of the active bank
   * - 0x024
     - ACTIVE_CLIP
     - RO
     - 0x7FF
     - [11:0] clip level of the active bank
   * - 0x028
     - CLIP_COUNT
     - R, W clears
     - 0
     - [31:0] clipped samples sent to dac_data, saturating at 0xFFFFFFFF
   * - 0x040
     - COMP0_LO
     - RW*
     - 0x08080808
     - [6:0] c0, [14:8] c1, [22:16] c2, [30:24] c3 of matcher 0
   * - 0x044
     - COMP0_HI
     - RW*
     - 0x08080808
     - [6:0] c4, [14:8] c5, [22:16] c6, [30:24] c7 of matcher 0
   * - 0x048
     - COMP0_K
     - RW*
     - 0xAD
     - [7:0] k of matcher 0
   * - 0x050, 0x054, 0x058
     - COMP1_LO, _HI, _K
     - RW*
     - as COMP0
     - matcher 1, same layout
   * - 0x100 + 4e
     - LIST[e]
     - RW
     - kept
     - [27:0] entry e (0 to 63) of the shadow tone list, [31:28] read 0

RW* registers are written only while CTRL.run is 0 and STATUS.stopped_empty
is 1, and a write at any other time is refused with SLVERR. Bits not listed
read 0 and ignore writes. Every register write merges the
bytes under wstrb with the current value, so a byte whose strobe is 0 keeps
its value. The rules of the individual registers follow.

* CTRL.run starts the lane when set and stops it when cleared (doc/plan.rst,
  section 7.2). It may be written at any time.
* SWAP requests a swap when a write has wstrb[0] = 1 and wdata[0] = 1 and no
  swap is pending. A request while a swap is pending is ignored, with OKAY
  and no event. A request with a shadow length above 36 is refused and sets
  EVENTS.swap_refused. SWAP and STATUS.swap_pending read 1 from the request
  until the last symbol of the old bank has left the DAC port register.
* STATUS.locked follows deskew, phased the symbol timer, and transmitting is
  1 while transmitting or draining. stopped_empty is 1 while the lane is
  stopped with nothing in flight. active_bank names the bank that the
  ACTIVE registers show.
* EVENTS bits are set by their sources and cleared by writing 1 with
  wstrb[0] = 1. A source pulse in the cycle of the clear keeps its bit set.
* irq is the OR of EVENTS and IRQ_ENABLE over bits [6:0], registered in
  core and again on axi_clk. It rises at the third or fourth core edge
  after the event's pulse, and it falls at the axi edge at which the
  response to the clearing write becomes valid, unless another enabled
  event is set.
* SHADOW_LENGTH and SHADOW_CLIP address the bank that is not active, and
  ACTIVE_LENGTH and ACTIVE_CLIP the active one. SHADOW_LENGTH stores any
  value from 0 to 63, and a swap refuses one above 36. A clip level from
  2048 to 4095 limits no sample. At 2047 only the word -2048 would be
  limited and counted, and the transform never gives it (its samples stay
  within +-1118), so 2047 limits nothing that the lane sends either.
* COMP registers hold the counts (summing to 64) and k (at most 173) of each
  matcher (doc/plan.rst, section 5.3). The hardware does not check them, and
  counts that do not sum to 64 or a k above 173 give undefined amplitudes.
* CLIP_COUNT counts the samples sent to dac_data whose value the clip level
  limited, that is a sample x of doc/plan.rst, section 6.3, with x > L or
  x < -L. A sample equal to +L or -L is not counted, and neither is a sample
  that only the rounding saturates. Prefix samples count like the others,
  and the zero samples of a symbol without payload never count. A sample
  counts at the core edge that puts it on dac_data, so up to four count at
  one edge. The count stops at 0xFFFFFFFF. A write of any data under any
  wstrb, all strobes 0 included, clears it and answers OKAY. A core reset
  clears it, and an axi reset leaves it. CLIP_COUNT was added in release 1.2
  by an ECO on release 1.1's layout, and is part of the RTL from release 1.3
  with the same function.
* EVENTS.clip is set by every sample that CLIP_COUNT counts. A limited
  sample put on dac_data at core edge E sets the bit at edge E + 1 core
  cycle. With IRQ_ENABLE.clip set, irq then rises at the third or fourth
  core edge after E, as for the other events. A clear at core edge A2
  (wdata[6] = 1, wstrb[0] = 1) takes away the samples sent up to A2 - 2
  core cycles, and a sample sent at A2 - 1 core cycle keeps the bit set. A
  core reset clears EVENTS.clip and IRQ_ENABLE.clip, and an axi reset
  leaves both.
* LIST[e] reads and writes entry e of the shadow list: [5:0] tone number,
  [15:6] stored but unused, [27:16] gain. The list is held in SRAM, has no
  reset value and is kept through every reset.

After a swap the shadow bank holds the list, length and clip level that were
active before it. Software rewrites the whole shadow list before the next
swap.

4 Requests that meet
====================

4.1 Register accesses
---------------------

Accesses that can meet on one register or resource are listed in the
following table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - reads and writes of the same register
     - Carried out one at a time in the order in which they start. A read
       returns every write that started before it.
   * - a read and a write pending together
     - At each axi edge at which the slave is idle, it starts the write if
       both AW and W have been accepted by then, and otherwise the read if
       AR has been accepted. A read that starts while the write still lacks
       AW or W goes first, and the write waits for it.
   * - AW, W and AR accepted at the same edge
     - The write goes first, then the read, which returns the written
       value.
   * - a write to EVENTS and an event of the same bit
     - The bit stays set.
   * - a write that clears EVENTS.clip at core edge A2 and limited samples
       around it
     - A sample sent to dac_data at A2 - 1 core cycle keeps the bit set.
       Samples sent up to A2 - 2 core cycles are cleared, and one sent at
       A2 sets the bit at A2 + 1 core cycle.
   * - a write of CLIP_COUNT and clipped samples in the cycle in which the
       clear takes effect (core edge A2 + 1 core cycle)
     - Those samples are the first ones counted after the clear. Samples
       sent up to edge A2 are discarded.
   * - a read of CLIP_COUNT followed by a write of it
     - The read returns the samples up to two core cycles before its A2.
       Samples sent between that point and the write's A2 are discarded by
       the clear, so software that needs every sample adds the read value
       and reads again later without clearing.
   * - a write of CLIP_COUNT followed by a read of it
     - The read returns only the samples sent from the write's A2 + 1 core
       cycle to two core cycles before the read's A2. The read's A2 comes at
       least three axi cycles after the write's, also when AW, W and AR are
       accepted together, so the clear has always taken effect.
   * - four clipped samples at one core edge with CLIP_COUNT at 0xFFFFFFFD
     - The count stops at 0xFFFFFFFF. It stays there until a write or a core
       reset clears it.
   * - a composition write while starting or transmitting (run = 1)
     - SLVERR, nothing changes. This holds from the write of run on, even
       while stopped_empty still reads 1.
   * - a composition write while draining (run = 0, stopped_empty = 0)
     - SLVERR, nothing changes. The drain takes several symbols after run
       is cleared.
   * - a composition write while stopped (run = 0, stopped_empty = 1)
     - Carried out. Once stopped_empty reads 1 it stays 1 until run is set
       again, so a write that follows that read is carried out.
   * - CTRL.run set while draining
     - The host goes on sending the stopped stream's payload, without
       markers, until STATUS.transmitting reads 0, and then begins the new
       stream with marker 0. A drain completes the open triple from the stopped
       stream, and a flush, in which transmitting reads 0, completes it
       with zero bits. stopped_empty is 1 for one core cycle, which a read
       can miss, and the lane starts again at marker 0 of the new stream.
       A marker of the stopped stream that is queued when CTRL.run is set
       is never taken. CTRL.run is set no sooner than 400 core cycles
       after the last marker of the stopped stream was sent, so that no
       such marker is still on its way to the queue (doc/plan.rst,
       section 3.2).
   * - a list access and the mapper's reads of the list macros
     - They cannot meet: the mapper reads the active bank, the access goes to
       the shadow bank, and accesses wait while a swap is pending.

4.2 Shadow bank and swaps
-------------------------

Accesses around a swap are listed in the following table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - LIST[e], SHADOW_LENGTH or SHADOW_CLIP written before the SWAP write
       starts
     - Lands in the shadow bank and becomes active with the swap.
   * - access to LIST[e], SHADOW_LENGTH or SHADOW_CLIP while SWAP is pending
     - Its address is not accepted: awready or arready stays low until the
       swap is no longer pending. It is then accepted and carried out on the
       new shadow bank, which holds the previously active values, and its
       response follows.
   * - SWAP while nothing is being mapped (stopped, or starting before the
       first payload window)
     - The swap lands at once, by the time the response to the SWAP write
       is valid. If no symbol of the old bank is still in flight, SWAP then
       reads 0.
   * - SWAP while the mapper runs
     - The swap lands at the next decision point of the symbol timer, and
       the next window is the first one mapped from the new bank. SWAP reads
       1 until the last symbol of the old bank has left the DAC port
       register.
   * - SWAP with SHADOW_LENGTH above 36
     - Refused: EVENTS.swap_refused is set, SWAP reads 0, and later shadow
       accesses go to the same shadow bank.
   * - SWAP while a swap is pending
     - Ignored, with OKAY.
   * - ACTIVE_LENGTH, ACTIVE_CLIP or STATUS.active_bank read while a swap is
       pending
     - Not held back. They show the old bank until the swap lands and the
       new one after it. They are settled once SWAP reads 0.
   * - LIST[e] written with wstrb other than 4'b1111 while a swap is pending
     - Waits like any shadow access, then gets SLVERR and changes nothing.

4.3 Resets
----------

The behaviour of the ports while a domain is in reset, and in the first
cycles after its reset ends, is given in the following table. E1 is the
first axi_clk edge after the reset port falls and E2 the next one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - axi in reset
     - The ready outputs are low from E1, and bvalid, rvalid and irq are low
       from E2. Nothing is accepted after E1, and a pending response is
       dropped. The configuration, the events, CLIP_COUNT
       and the transmitter are not affected.
   * - axi reset during a transaction
     - The transaction is abandoned and never answered. A write that core
       had already carried out stays in effect, one that had not is lost.
       Software reads back what it needs.
   * - axi reset ends
     - The ready outputs rise at the third axi_clk edge after axi_rst_n
       rises, if core is out of reset. A request presented in the first
       cycle after the release waits for them and is carried out normally.
   * - core in reset
     - The ready outputs are low from E1, and irq is low from E2. dac_data
       is 0 from the fifth core_clk edge after core_rst_n falls. The
       registers take their reset values.
   * - core reset during a transaction
     - Every transaction accepted up to E1 and not answered by E1 is
       answered at E2 with SLVERR and zero read data, on its own channel (B
       for a write, R for a read). A read held behind a write is answered at
       the same edge as the write, whatever happens on B, so bvalid and
       rvalid can then be high together. A response valid by E1 keeps its
       value and waits for the master, so a write that core carried out
       before the fall can still be answered OKAY at E1. A write of which
       only AW or only W was accepted keeps that half and completes after
       the reset, against the reset values.
   * - write of CLIP_COUNT and core reset
     - The rows above decide the response: a write accepted up to E1 and
       not answered by E1 gets SLVERR, whether or not core had carried it
       out, and a write of which only AW or only W was accepted completes
       after the reset with OKAY and clears the count then. The reset clears
       the count in every case, and no write is accepted after E1 while core
       is in reset.
   * - core reset ends
     - The core registers leave reset at the second core edge after
       core_rst_n rises, and the ready outputs rise at the third axi_clk
       edge after it, as after an axi reset, because core_rst_n is also
       synchronized on axi_clk. A request presented in the first cycle after
       the release waits for them and is carried out normally. Compositions
       are writable (run = 0, stopped_empty = 1), a SWAP lands at once, and
       STATUS reads 0x08.
   * - hrx<i> in reset
     - Lane i's words are discarded. If deskew was locked, STATUS.locked
       falls and EVENTS.lock_lost is set once. AXI is not affected.
   * - hrx<i> reset ends
     - The write side leaves reset at the second hrx<i>_clk edge after
       hrx<i>_rst_n rises and raises its handshake level at the next edge,
       since a reset of 100 ns leaves the read side waiting for it. The
       first word stored is the one sampled at that second edge, and earlier
       words are discarded. The lane starts reading at a fill of 7 words
       and rejoins at the next common marker.
   * - resets together
     - Each domain leaves reset on its own synchronizer. AXI ready outputs
       rise only when both axi and core are out of reset, and each elastic
       buffer writes only when both of its sides are.

5 DAC interface
===============

dac_data changes only at core edges and comes straight from flip-flops.
Output cycle j (0 to 35) of a payload symbol carries samples 4j to 4j + 3 of
its 144 samples, the earliest in [9:0]. Every other cycle carries 0,
including the whole time before the first payload symbol and after a drain.

dac_frame_sync is sampled on every core edge. If it is high at core edge E
and is the first pulse in the starting state after CTRL.run was set (for a
run set while draining, once the drain has ended), the first samples of
every later payload symbol appear on dac_data right after edge E + 36 j. A
pulse on that grid changes nothing. A pulse off the grid while the phase is
held sets EVENTS.sync_off_grid. Pulses while the lane is stopped are
ignored. If win_start of a mapping window is high in core cycle t, that
symbol's first samples are on dac_data in cycle t + OUTPUT_LATENCY, with
OUTPUT_LATENCY = 120.
