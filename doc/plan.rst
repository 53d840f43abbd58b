=====================================
dmttx_lane specification
=====================================

1 Design
========

dmttx_lane is one transmit lane of a probabilistically shaped DMT optical
transmitter. Four host lanes of 16-bit words enter on the west edge, each on
its own 175 MHz clock. Each lane passes through an elastic buffer into the
800 MHz core domain. Deskew aligns the four lanes on markers and joins their
payload words into 64-bit rows, which wait in a reassembly queue. A gearbox
cuts the payload bit stream into block inputs for two constant-composition
distribution matchers (CCDM). The tone mapper takes one amplitude from each
matcher for every loaded tone, applies the tone's gain and writes the tone
into a reorder buffer. A 128-point inverse FFT turns each symbol into 128 real
samples, and the cyclic prefix, clipping and rounding to 10 bits follow. The
lane sends four samples per core cycle to the DAC on the east edge, one
144-sample symbol every 36 cycles. An AXI4-Lite slave on the north edge,
clocked at half the core rate, holds the configuration.

The block is hardened flat as one level. Units are kept together by
placement regions (section 9). The ports and registers are specified in
doc/interface.rst.

1.1 Rates
---------

A symbol carries up to 36 loaded tones. Each tone uses one amplitude of
matcher 0 (in-phase) and one of matcher 1 (quadrature). A matcher block holds
64 amplitudes and consumes k + 64 payload bits, k shaped bits and one sign
bit per amplitude. A symbol with n tones therefore carries
n (k0 + 64) / 64 + n (k1 + 64) / 64 payload bits. The following table gives
the figures that the sizing in this specification uses.

==============================================  ==============================
Quantity                                        Value
==============================================  ==============================
symbol                                          36 core cycles, 144 samples
host words                                      4 x 16 bits x 175 MHz
largest k (uniform composition)                 173
payload at n = 36, k0 = k1 = 173                266.625 bits per symbol
payload rate at that loading                    5.925 Gb/s
payload share of host word slots                52.9%
payload rows at that loading                    one per 8.64 core cycles
bits per block triple at k0 = k1 = 173          1,422 (22.2 rows)
==============================================  ==============================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed in the following table with their SDC names.

=========  =============  ========  ===================================  ==================================
Clock      Port           Period    Relation                             Tree targets
=========  =============  ========  ===================================  ==================================
core       core_clk       1.25 ns   chip PLL                             insertion <= 350 ps, skew <= 80 ps
axi        axi_clk        2.5 ns    core divided by 2, timed with core   insertion <= 420 ps
hrx0..3    hrx0..3_clk    5.713 ns  host CDRs, asynchronous              insertion <= 350 ps
=========  =============  ========  ===================================  ==================================

The rising edges of axi_clk coincide with rising edges of core_clk, and the
logic does not depend on which core edge that is. The host clocks are
constrained at 5.713 ns, which covers 175 MHz + 100 ppm. Setup uncertainty is
3% of each period (37.5, 75 and 171.4 ps) and hold uncertainty 10 ps. Timing
uses 5% OCV on cells and nets and 10% on the SRAMs, whose view is typical
only. Every clock runs while its reset is asserted.

Signals cross between core and the host clocks only through the Gray-coded
elastic pointers and the reset handshake levels (section 4.1), each through
rtl/lib/sync_cell.sv. The crossings of lane i are given in the following
table.

==============  ===========  ===================  ============================
Signal          Source       Synchronizer         Destination
==============  ===========  ===================  ============================
write pointer   wr_gray_q    u_wr_gray_sync       lane_read (core)
read pointer    rd_gray_q    u_rd_gray_sync       lane_rx (hrx i)
W (wr_ready)    lane_rx      u_wr_ready_sync      lane_read (core)
R (rd_ready)    lane_read    u_rd_ready_sync      lane_rx (hrx i)
==============  ===========  ===================  ============================

Each pointer bit reaches its first synchronizer stage within 1,000 ps, with
at most 150 ps between the bits of one pointer, in both modes. The first
synchronizer stages are not scan flip-flops, so these crossings have no
hold check in shift either. Paths between axi and core are timed as
synchronous paths.

The scan chains add paths between domains of their own (section 2.2). They
run from a lock-up latch to a scan data pin, which captures nothing while
scan_en is 0, so in func they keep a bound of one core period and no hold
check, and the crossing check runs with scan_en held at 0.

2.2 Modes
---------

The two modes are listed in the following table.

=======  ==============================  =======================================================
Mode     Settings                        Behaviour
=======  ==============================  =======================================================
func     scan_en = 0, scan_mode = 0      mission mode at the periods of section 2.1
shift    scan_en = 1, scan_mode = 1      scan shift at 100 MHz (10 ns) on every clock port
=======  ==============================  =======================================================

scan_in[7:0] is unused and scan_out[7:0] is tied low in the RTL. The chains
are stitched in the placement stage, after the first global placement. The
scan flip-flops of each domain are ordered by location, the domains follow
one another in the order core, axi, hrx0 to hrx3, and this order is cut into
eight chains whose lengths differ by one flip-flop at most. The lane has
12,216 scan flip-flops (11,804 in core, 156 in axi and 64 in each host
domain), so every chain holds 1,527. Release 1.2 had added the clip
counter's 69 core flip-flops to chains 4 and 5 by its ECO (section 13.3);
from release 1.3 they are stitched like every other register. Chains 0
to 6 hold core flip-flops only. Chain 7 starts in core and runs on through
axi and hrx0 to hrx3, with a lock-up latch (DLLx1, open while its clock is
low) on the launching clock at each of its five passages. In shift every
clock runs in phase at 100 MHz, and the latch holds the last bit of a domain
for half a cycle. At the passage from axi to hrx0 the trees differ most,
about 130 ps at SS in run r17 (axi 222 ps, hrx0 91 ps at their latest
sinks), and the limits of section 11 allow up to 420 ps. Either way the latch leaves about 4.3 ns of
setup and more than 4.5 ns of hold at that passage.

Each scan port is timed against the clock of the flip-flop at its end of
the chain: every scan_in and scan_out[6:0] against core, and scan_out[7]
against hrx3. In func each scan_out shows the last flip-flop of its chain.
Nothing outside may use it in that mode, so it keeps a bound of one core
period, and the comparison with the RTL leaves it out. The first stage of
every synchronizer stays a plain flip-flop, so no chain ends on one. The
reset synchronizers' flip-flops have an asynchronous clear, which no scan
flip-flop of the kit has, so they stay out of the chains too. In scan_mode
every reset synchronizer output reads released, so the chains shift
whatever the reset ports do. The flip-flops behind clock gates are on the
chains like any other, and every gate is open in shift (section 2.4). In
shift every port has a budget of 5.0 ns in and out.

2.3 Resets
----------

Each domain has its own active-low reset port: core_rst_n, axi_rst_n and
hrx0_rst_n to hrx3_rst_n. Each port reset is synchronized by
rtl/lib/reset_sync.sv. Its two synchronizer flip-flops, the only flip-flops
in the design with an asynchronous reset, clear as soon as the port falls and
release on the second clock edge after the port rises. A third flip-flop
without reset, held_q, takes the second one's output at every edge, and the
synchronized reset is the OR of the two. It therefore falls at the first
clock edge after the port falls, never between edges, and rises with the
second flip-flop. held_q rises one edge after the second flip-flop, so a
port that falls again within that edge would reach the synchronized reset
at once, and a port stays high for at least 20 ns between two resets. No other flip-flop samples a reset that changes
asynchronously, so every flip-flop that a synchronized reset reaches sees it
change at the same edge. A fall within the setup window of an edge can delay
held_q by one edge, which delays the whole reset alike. core_rst_n is also
synchronized on axi_clk
(u_rst_core_in_axi) and axi_rst_n on core_clk (u_rst_axi_in_core), so that
each side of the register port sees both resets. Every other flip-flop has
a synchronous reset or none, and a flip-flop without reset is always written
before its content is used.

What a reset of one domain alone does is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - Inside the domain
     - Effect on the other domains
   * - hrx i
     - The write side of lane i discards host words, drops W and clears its
       write pointer at one hrx edge, and holds the pointer at 0. After the
       release W rises as soon as the write side sees R high.
     - The read side of lane i sees W low and flushes within about 4 core
       cycles, and lane i stops running. If deskew is locked, lock is lost
       with one event lock_lost, and deskew discards the non-idle heads of
       the other lanes until lane i runs again. Lane i starts reading at a
       fill of 7 words, and lock returns at the next common marker. The
       elastic buffers of the other lanes, the registers and AXI are not
       affected. A running transmitter keeps its symbol timing and reports
       underrun while rows are missing.
   * - core
     - Every core register returns to its reset value: run = 0, the
       compositions uniform with k = 173, the clip levels 2047, the list
       lengths 0, active bank 0, events and irq enables 0, and the phase of
       the symbol timer dropped. Every read side flushes, deskew unlocks
       without an event lock_lost, and the reassembly queue, the gearbox
       and the matchers are emptied. The transform pipeline has no reset.
       dac_data is 0 from the fifth core edge after core_rst_n falls, and
       every window that began before the release is sent as zeros. The
       SRAM contents and the reorder masks are kept, and each mask is
       cleared when its half is next used (section 5.5), so no old tone is
       transmitted.
     - The write side of every lane sees R low, drops W and clears its
       write pointer. Each lane restarts once its read side has seen W low,
       whatever the length of the reset. AXI ready outputs are low from the
       first axi edge after core_rst_n falls. Every request that AXI has
       accepted up to that edge and not yet answered is answered at the next
       one with SLVERR and zero data, on its own channel, and irq is low from
       then on.
   * - axi
     - The AXI slave returns to idle with no response pending and irq low.
       A response that was pending is dropped.
     - The request and answer registers of lane_regs in core are cleared. A
       register write that had already reached the core may or may not take
       effect. A tone-list access that had already been issued completes in
       the list macro, and its answer is dropped. The configuration, the
       events and the transmitter are not affected.

Every reset must last at least 100 ns (17 hrx cycles, 80 core cycles or 40
axi cycles). The following table lists what each reset must clear and how
long that takes from the fall of the port, the longest being the hrx
handshake at about 26 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Reset
     - Must clear
     - Time needed
   * - any
     - the synchronized reset falls at the first edge, and every
       synchronous-reset flip-flop sees at least one edge after it
     - two hrx cycles, 11.4 ns
   * - hrx i
     - W falls, the read side sees it low through two synchronizer stages
       and flushes, and its cleared read pointer reaches the write side
       (two hrx synchronizer stages and a register) before the write side
       writes again
     - about 26 ns
   * - core
     - the DAC port registers are zero (5 core cycles), and the AXI slave
       answers every waiting request at the second axi edge (two axi
       cycles). The elastic handshake restarts correctly after a core reset
       of any length.
     - 6.25 ns
   * - axi
     - a list access already issued to the list macro completes before
       lane_regs can issue another (3 core cycles)
     - 3.75 ns

Resets may be asserted together and released in any order. A domain that
leaves reset first waits for the handshakes of the others. What is seen at
the ports in the first cycle after each reset ends is given in
doc/interface.rst.

2.4 Clock gates
---------------

Clock gates cut the clock power of the SRAM ports and of register banks that
are loaded in few cycles. Every gate is an instance of
rtl/lib/clock_gate.sv. A latch, transparent while clk is low, holds
enable OR test_enable, and gated_clk is clk AND the latch, so the enable is
sampled at the rising edge like the D input of a register and gated_clk
carries whole high phases only. Synthesis builds each instance from the
kit's integrated clock gate (ICG), and no other cell in the lane gates a
clock. test_enable is scan_en on every gate.

The gated SRAM clock pins are given in the following table. A gate's enable
is the access enable that its macro samples at the same edge, so the port
sees exactly the edges at which it is accessed and the macro behaves as it
did ungated. Each enable is decoded from registers in the cycle before the
edge. Duty is the share of core cycles with the enable high on the sustained
workload (test=workload), and the saving is the estimate at TT of section
10, both from run r20.

.. list-table::
   :header-rows: 1
   :widths: 26 10 34 10 10

   * - Macro
     - Pin
     - Enable
     - Duty
     - Saving
   * - u_elastic0 to u_elastic3
     - rclk
     - issue of lane_read (read of the next word)
     - 21.9%
     - 4 x 1.69 mW
   * - u_loading0, u_loading1
     - clk
     - table_enable (list read by the mapper, or AXI access)
     - 0% and 100%
     - 2.16 mW
   * - u_reorder0, u_reorder1
     - rclk
     - read_enable (window read)
     - 86.1%, 88.9%
     - 0.30, 0.24 mW
   * - u_reorder0, u_reorder1
     - wclk
     - write_enable, the tone write (tone_we delayed to the reorder
       write), zero tones of an underrun included
     - 100%
     - none
   * - u_prefix0, u_prefix1
     - rclk
     - reading of the buffer's symbol
     - 50.0%
     - 2 x 1.08 mW
   * - u_prefix0, u_prefix1
     - wclk
     - write_enable_q of the buffer's symbol
     - 44.4%
     - 2 x 1.20 mW

The loading tables take turns as active table, so one of them is idle in
any run. The reorder write ports gain nothing on the full workload, but
their gates cost less than a register bank's and save the write power at
lighter loadings. The write clocks of the elastic buffers stay free,
because the host writes in nearly every hrx cycle.

The gated register banks are given in the following table. Where a gate
replaces the load enable of its registers, they lose their enable
multiplexer. A bank with a synchronous reset has the reset in its gate's
enable, so that a reset reaches every register of the bank with its load
enable low. Duty and saving are taken as for the SRAM pins, and those of
the queue rows are scaled from the 32 rows of run r20 to 48.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 30 8 10

   * - Registers
     - Bits
     - Gates
     - Enable
     - Duty
     - Saving
   * - u_reassembly_queue rows, two gates a row (33 and 32 bits)
     - 3,120
     - 96
     - push to that row
     - 0.2%
     - 3.66 mW
   * - u_block_input shaped and sign registers of both matchers, four
       gates of 49 to 64 bits a block
     - 1,278
     - 24
     - load_triple
     - 0.5%
     - 1.52 mW
   * - u_staging shaped words of both matchers, one gate a 16-bit word
     - 1,038
     - 66
     - a chunk lands in the word
     - 0.9%
     - 1.15 mW
   * - u_staging sign words, one gate a word
     - 384
     - 24
     - a chunk lands in the word
     - 1.0%
     - 0.43 mW
   * - u_lane_regs configuration (control, composition 0, composition 1)
     - 171
     - 3
     - reset or register write
     - 0.0%
     - 0.19 mW
   * - u_loading_control access registers
     - 36
     - 1
     - list_req
     - 0.0%
     - 0.04 mW
   * - u_axi_slave request toward core (axi_clk), control and data apart
     - 49
     - 2
     - clear (axi reset or core reset synchronized on axi_clk) or start
       of a request
     - 0.0%
     - 0.03 mW
   * - u_axi_slave write data and strobes (axi_clk)
     - 36
     - 1
     - take_w
     - 0.0%
     - 0.02 mW

The configuration gates open on any register write, and the registers keep
their address decode. A gate drives at most 64 registers and no buffers,
which keeps the clock slew at the registers under the sign-off's 60 ps at TT
(section 11), so the queue rows take two gates each. The other banks of more than a few bits are loaded in
most cycles or save less than 0.03 mW each on the workload, so they stay
free. These are never gated: the synchronizer stages, the Gray pointer and
handshake registers that cross between clocks, the reset synchronizers, the
DAC port registers and the host input registers, the lock-up latches and
every register of the IFFT.

A gate's enable path ends at the gate's CLK pin, which the tree reaches
earlier than the registers by the gate's own delay (section 11), and the
gate's setup time is longer than a register's, so the enable has about
100 ps less than a register's D input. Every enable is decoded from
registers in a few gates, and none comes from a port but the AXI write
data's, which has half the axi period. Clock-gating setup and hold are
checked at every gate in both modes at SS, TT and FF, with the clocks'
uncertainty and 5% OCV. An enable that arrives after the edge would drop
an access or a load, so these checks must be met like any register's.

Gated registers lose the enable multiplexer that delayed their data by
about 20 ps, and registers behind different gates see the difference of
their gates' arrivals. The shortest paths, the copy of the staging words
into the block inputs (1,278 bits, register to register) and the rows of
the reassembly queue along the scan chains, then need hold buffers, which
the flow's hold repair adds.

In shift every gate is open, so every flip-flop shifts at 100 MHz and every
SRAM port is clocked. In capture (scan_mode = 1, scan_en = 0) each gate
follows its enable. scan_en is a constant in both modes, so neither its
path to the flip-flops' SE pins nor to the gates is timed. It must change
only while every clock is stopped low, and settle for one shift period
(10 ns) before the next clock edge, far more than its buffer tree takes. A
gate whose SE pin saw scan_en late would stay shut for the first edge, and
its registers would miss one shift. A change while clk is high is held off
by the latch until clk falls, so a gate never cuts a high phase short.

The gates and resets interact as follows. Every clock runs in reset, so each
latch takes a known enable within a cycle. A core reset in mid-traffic
opens the configuration gates, closes the staging, block and row gates once
their enables fall, and leaves the SRAM contents as before. A core or axi
reset opens the gate of the AXI request registers, since its enable holds
both resets, so a request that was answered with SLVERR is cleared. The
SRAM gates follow the macros' own enables, so every SRAM access, in reset
or not, happens exactly as in the ungated lane.

3 Host interface
================

3.1 Host words
--------------

Host lane i (0 to 3) delivers one word in every cycle of hrx<i>_clk on
hrx<i>_data[15:0] and hrx<i>_valid. The word kinds are given in the
following table.

==============  ===================================================  ======================
Kind            Condition                                            Example (lane 2)
==============  ===================================================  ======================
payload         valid = 1                                            any data
marker          valid = 0, data[15:2] = 14'h1E5A, data[1:0] = i      valid = 0, 16'h796A
idle            valid = 0 and not a marker of this lane              valid = 0, 16'h0000
==============  ===================================================  ======================

A marker code with another lane's number is an idle word.

3.2 Payload rows and markers
----------------------------

Payload words are dealt round-robin over the lanes. Payload row r is
{lane 0 word r, lane 1 word r, lane 2 word r, lane 3 word r}, 64 bits with
lane 0 in bits [63:48]. The payload bit stream takes each row MSB first, from
lane 0 bit 15 to lane 3 bit 0.

Each lane sends a marker immediately before its payload word 2048 j
(j = 0, 1, 2, ...). Markers count payload words, not word slots, so marker j
precedes row 2048 j on every lane whatever the clock offsets are. Idle words
fill all other slots. Payload word r may leave the four lanes up to 16 word
slots apart (the lane skew). After run is set the host starts with marker 0
and row 0. A run begins at the first row flagged row_first that reaches the
reassembly queue after CTRL.run is set and is not cut into the open triple of
a drain (section 5.1).

After CTRL.run is cleared the host goes on delivering the stopped stream's
payload at the line rate, with no further marker, until STATUS.transmitting
reads 0, so that a drain completes the open triple from payload. In a flush
STATUS.transmitting reads 0, and the open triple is completed with zero bits
instead (section 5.1). CTRL.run may be set again in any state of the stop,
no sooner than 400 core cycles after the last marker of the stopped stream
was sent. A marker of the stopped stream that is in the reassembly queue
when CTRL.run is set is never taken as a start, however long it has waited
there, while one still in the elastic buffers or in deskew would be, and
400 core cycles after it was sent a marker has left deskew (section 4.2).
The host begins the new stream,
marker 0 first, once CTRL.run is set and STATUS.transmitting has read 0 after
the stop. Where a drain ends in a flush because a list of length 0 was
swapped in, the flush can last longer than the queue holds at full loading,
so the host then sets CTRL.run again only after STATUS.stopped_empty has
read 1.

3.3 Payload pacing
------------------

The line consumes payload at a rate fixed by the core clock and the
configuration. The host delivers payload at the line rate of
n (k0 + 64) / 64 + n (k1 + 64) / 64 bits per 36-cycle symbol, with n the
active list length. After a swap the host takes the rate of the new length
from the first window mapped from the new bank (section 7.3). The testbench
host paces its payload in core time, while each host lane runs on its own
offset clock.

The lane absorbs short-term wander of the delivery in the reassembly queue.
Counted from the first triple that the matchers load, the rows delivered may
run up to 8 rows behind the line-rate schedule and up to 13 rows ahead of it,
at every list length and across swaps (section 4.3). A row counts as
delivered when the host sends it, at any lane skew up to 16 words. Beyond
those limits the lane reports the events below and goes on.

* Overrun: a row that finds the reassembly queue full is discarded, and
  event overrun is set. The payload stream then misses that row.
* Underrun: when a list entry is due and either matcher has no amplitude,
  the tone is written as zero, event underrun is set, and no amplitude is
  taken. Decoding resumes when the next triple is staged, so no payload is
  lost, only delayed.

Software stops and restarts the lane to recover the framing after an
overrun or a loss of lock.

4 Front end
===========

4.1 Elastic buffer
------------------

Each lane has an elastic buffer u_elastic<i> (fakeregfile_32x46), written on
hrx<i>_clk by lane_rx and read on core_clk by lane_read. It holds 64 word
slots in 32 entries of two slots. The write side registers each host word,
classifies it and stores it in 17 bits, so markers are detected on the write
side. The stored forms are given in the following table.

==========  =================================
Kind        Stored word [16:0]
==========  =================================
payload     {1, data[15:0]}
marker      {0, 14'h1E5A, lane number}
idle        all zero
==========  =================================

The entry format is given in the following table.

========  =================================  ==================================
Bits      Content                            Written
========  =================================  ==================================
[16:0]    slot 0, stored word                when wptr[0] = 0
[33:17]   slot 1, stored word                when wptr[0] = 1
[45:34]   spare                              never (write mask 0), never read
========  =================================  ==================================

The write pointer wptr and the read pointer rptr are 7-bit binary word
counters, an entry address in bits [5:1], the slot in bit 0 and a wrap bit in
bit 6. Each pointer crosses to the other clock as a registered Gray code
(g = p xor (p >> 1)), wr_gray_q in lane_rx and rd_gray_q in lane_read, so
that exactly one bit changes per word. The write side writes one word per
hrx cycle into slot wptr[0] of entry wptr[5:1], under the write mask of that
slot, while it sees both handshake levels high (section 4.1.3). When its own
view of the fill, wptr against the synchronized rptr, reaches 64 words it
drops the word rather than overwrite an unread slot.

4.1.1 Read side
~~~~~~~~~~~~~~~

The read side works in read slots, 7 in every 32 core cycles, which is
exactly 175 MHz. A 5-bit accumulator adds 7 in every cycle, and a cycle is a
slot when the sum wraps past 31. The slot pattern is common to the four
lanes. The read side holds the current word of its lane in a head register,
which deskew consumes. A read takes 2 cycles (macro read, then head
register), so a read is issued at most every other cycle and completes well
within the 4 or 5 cycles between two slots.

The fill is the synchronized write pointer, decoded from Gray code, minus
rptr. It runs through three pipeline stages after the synchronizer (decode,
difference, compare), and the compare flags lag rptr by two cycles, in which
at most one read is issued. The read side's view of the fill therefore lags
the true fill by the synchronizer and may overstate it by one word. Every
level below is in that view, except the write side's own limit. The levels
are given in the following table.

==================  ==========================================================
Fill (words)        Rule
==================  ==========================================================
7 or more           after the handshake the read side starts reading (start
                    threshold)
below 6             an idle head is repeated in its slot, unless another lane
                    holds a marker
above 8             an extra read is issued in a cycle without a pending slot
                    when the head is idle or empty
2 or more           needed for every read
62 or more          elastic overflow
64 (write view)     the write side drops the word
==================  ==========================================================

The head rules are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Head
     - Action
   * - empty
     - In a slot the next word is read into the head. Above 8 it is also
       read in a cycle without a pending slot.
   * - idle, fill 6 or more, or another lane holds a marker
     - In a slot the next word is read and replaces the idle word.
   * - idle, fill below 6 and no marker held
     - The slot passes without a read, so the idle word is repeated.
   * - idle, fill above 8
     - In a cycle without a pending slot the next word is read and the idle
       word is dropped.
   * - payload or marker
     - Held until deskew consumes it. Payload and markers are never dropped
       or repeated.

A slot that comes while the head is held stays pending, and its word is read
as soon as the head is free or idle. One slot is kept pending, so a further
slot in that time is lost, and the fill window makes up the word. Extra reads
are issued only in cycles without a pending slot.

Host clock offsets of up to 100 ppm against the 175 MHz slot rate gain or
lose one word in about 10,000, and 47% of the words are idle, so the window
keeps the fill of the trailing lane between 6 and 9 outside the deskew
holds, and between 5 and 10 with them. A lane that leads by s words holds
its head for the trailing lane, so its fill sits about s words higher, about
23 words at 16 words of skew and about 25 while a marker is held for the
skew and the window spread. Every legal fill therefore stays below the
overflow level of 62.

The window is placed as low as the reads allow, because each payload word
in the trailing lane is a row that the host has delivered and the
reassembly queue has not yet received (section 4.3). Below the window the
model's rule (section 4.4) keeps 3 words plus the pointer lag, which is
about 2 words here (two synchronizer stages and three fill stages, about 6
core cycles, and the word by which the flags may overstate the fill), and
one more word is kept for the dip of a marker hold. Idle words are
therefore repeated below 6, reading starts at 7, and extra reads come above
8. At full loading 53% of the words are payload, so the trailing lane with
the read, deskew and row register stages holds 4 to 7 rows in flight. A
lane that trails the first by s words adds the rows that the host sends in
s word slots, 8.5 rows at 16 words of skew (section 4.3).

4.1.2 Elastic errors
~~~~~~~~~~~~~~~~~~~~

An overflow is a fill of 62 or more. An underflow is a pending slot served
with the head empty and fewer than 2 words in the buffer. On either, the read
side leaves RUN and flushes, event elastic is set 2 cycles after the
detection, and deskew loses lock because the lane stops running. The lane
then restarts through the handshake and starts reading again at a fill
of 7.

4.1.3 Reset handshake
~~~~~~~~~~~~~~~~~~~~~

Each lane restarts both sides of its buffer through a handshake of two
levels, W (wr_ready) from the write side and R (rd_ready) from the read
side, each seen through a two-stage synchronizer. The write side raises W
when it sees R high. It drops W and holds wptr at 0 on an hrx reset or when
it sees R low, and it writes only while it sees both levels high. The states
of the read side are given in the following table.

=======  ======  ==============================  ================================
State    R       Read side                       Leaves
=======  ======  ==============================  ================================
FLUSH    low     rptr 0, head empty, no reads    to WAIT once W has been seen low
WAIT     high    rptr 0, head empty, no reads    to RUN when W is seen high
RUN      high    reads as in section 4.1.1       to FLUSH when W is seen low or on
                                                 an elastic error
=======  ======  ==============================  ================================

R rises only after W has been seen low, so the write side has cleared its
pointer by the time both levels are high, and both pointers restart at 0
together. A core reset puts every read side in FLUSH, and the write sides
follow when they see R low. An hrx reset drops W, which moves its read side
from RUN through FLUSH to WAIT within about 4 core cycles, and the write side
raises W again after its release. The reset clears W and the write pointer
at the same hrx edge. The read side sees W low through its synchronizer at
least one core cycle before the cleared pointer reaches its fill flags three
stages later, so the jump of the pointer raises no elastic error.

4.2 Deskew
----------

Deskew looks at the four head registers in every core cycle and applies the
first of the rules in the following table that matches. A marker head that
no rule consumes is held, and an idle head is left to its read side.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Rule
     - Condition
     - Action
   * - 1
     - not every lane is running
     - Every non-idle head is discarded, and lock is lost.
   * - 2
     - all four heads hold markers
     - The four markers are popped, deskew locks, and the next row is
       flagged row_first.
   * - 3
     - locked, a marker at one head and payload at another
     - The markers are dropped, and lock is lost.
   * - 4
     - a marker has been held for 120 cycles
     - The markers are dropped, and lock is lost if it was held.
   * - 5
     - locked, payload at all four heads
     - The row is taken and the four heads are popped.
   * - 6
     - not locked
     - Payload heads are discarded.

The hold counter runs while every lane is running and some but not all heads
hold markers. Rule 2 comes before rule 4, so a common marker in the cycle in
which the hold expires is taken. While a marker is held (marker_wait), no
lane repeats an idle word, because a repeat would lengthen the wait. A lane
that is ahead holds its payload head until the others catch up, and its
elastic fill absorbs the wait.

The hold limit of 120 core cycles, 26.25 words at the slot rate, covers the
skew budget of the following table, and it is far shorter than a marker
period (about 3,870 slots at full loading).

==========================================================  ============
Part                                                        Words
==========================================================  ============
lane skew at the host                                       16
fill window spread and pointer lag between lanes            about 6
total                                                       about 22
hold limit (120 core cycles)                                26.25
==========================================================  ============

Because markers count payload words, clock offsets do not move the markers
against the rows. A lane drifts against the slot rate by up to one word in
10,000 slots, 0.77 words between lanes at +100 and -100 ppm over a marker
period at full loading. The drift moves only the fill, which the fill window
corrects, and deskew realigns at every marker.

A marker leaves deskew, taken or dropped, within about 250 core cycles of
being sent on the earliest lane, against the 400 cycles of the restart rule
(section 3.2). The parts are given in the following table.

==========================================================  ============
Part                                                        Core cycles
==========================================================  ============
lane skew and fill of the trailing lane, 16 + 9 words       114
pointer synchronizer, fill pipeline and head read           about 10
marker hold, until the markers are taken or dropped         120
total                                                       about 250
restart rule (section 3.2)                                  400
==========================================================  ============

Lock is lost by rules 1, 3 and 4, and event lock_lost is set one cycle
later. An elastic error and an hrx reset stop the lane's running flag and
so lose lock by rule 1. A core reset clears the lock without the event.
Deskew then searches again and relocks at the next common marker.
STATUS.locked shows the lock. A row taken from the four heads in cycle t is
in deskew's row register in cycle t + 1 and, when the queue is empty, on
row_valid in cycle t + 2.

4.3 Reassembly queue
--------------------

Rows wait for the gearbox in the reassembly queue of 48 rows of 64 bits with
their row_first bit, in flip-flops, and an output register holds a copy of
the oldest row. A row is accepted when accept is high in the cycle in which
it reaches the queue, and a row that arrives while accept is low is
discarded without an event. A row that arrives while 48 rows are held is
discarded, even in a cycle in which a row leaves, and event overrun is set
one cycle later. The queue hands out one row per cycle to the gearbox
(row_valid and row_ready), and queue_level counts every row held (0 to 48),
the one in the output register included.

The gearbox takes rows only while the matchers' staging registers have room.
Just before each triple load the staging registers are full and the queue
holds the rows that accumulated meanwhile, which is its highest level. Over
one triple the host delivers exactly the rows that the triple consumes, so
this level repeats at every load and equals the level at the first load.

The rows that the host has delivered and the queue has not yet received are
the rows in flight. They wait in the trailing lane's elastic buffer, whose
fill the window holds at 6 to 9 words at every rate (section 4.1.1), and
on the lanes that trail the first, since a row is complete only with its
last word and the lanes may be up to 16 word slots (73 core cycles) apart.
Their number therefore follows the line rate of the active length. At
k0 = k1 = 173 and n = 36 the fill holds 4 to 7 rows and 16 words of skew
add the 8.5 rows that the host sends in 73 cycles, up to 15.5 rows in all.
At n = 1 they are 0 or 1. In simulation the rows dealt by the host and not
yet in the queue were at most 16 at n = 36 with 16 words of skew and 13
without skew, which includes the word slot that each row waits for at the
host. When the host changes its rate at a swap (section 3.3), the rows in
flight change by up to 15.5, which enter the queue on a swap to a shorter
list and leave it on a swap to a longer one. The level at a load of a run
started at length n0 and now at n is therefore the level at its first load
plus the rows in flight at the start decision less those at the load.

The start reserve keeps in advance the rows that a later swap to n = 36
takes from the queue, 15.5 (36 - n0) / 36, and 2.5 (36 - n0) / 36 rows
more for the wander of the rows in flight, so
R(n0) = 8 + ceil((36 - n0) / 2), which is 8 rows at n0 = 36 and 26 rows at
n0 = 1. The gearbox may spend the reserve on the next triple as soon as
the matchers load, so at a slow rate the reserve sits in the staging
registers rather than in the queue. That changes no sum below, which counts
the rows held in the queue, the gearbox and the staging registers together.

The depth of 48 rows is derived in the following table from the highest
level at k0 = k1 = 173 (0.1157 rows per cycle at n = 36) with the host 13
rows ahead and 16 words of lane skew. The first column is a run that keeps
its length, at the length with the highest derived level, and the others
are runs that swap to n = 1, where the most rows in flight enter the queue.
Each part is given at the rate at which it arises. The simulated levels are
the highest over runs with 0 or 13 rows dealt at once after the first
symbol, lane skew 0 or 16 words and one to three swap times.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - n0 = n = 1
     - n0 = 36, n = 1
     - n0 = 30, n = 1
   * - start reserve R(n0)
     - 26
     - 8
     - 11
   * - wait for the boundary: up to 35 cycles from the reserve to the
       decision in window cycle 24, then 12 + 36 - n0 cycles to the first
       amplitude, at the rate of n0
     - 0.3
     - 5.4
     - 5.1
   * - rows in flight at the start decision less those at the load
     - 1
     - 15.3
     - 12.7
   * - the triple that accumulates while the staging registers are full:
       its rows vary from one load to the next by up to the rows of the
       idle part of one window, at the rate of n
     - 0.1
     - 0.1
     - 0.1
   * - highest level with the host on schedule, derived
     - 27.4
     - 28.8
     - 28.9
   * - highest level with the host on schedule, in simulation
     - 26
     - 24
     - 27
   * - host ahead of the line-rate schedule
     - 13
     - 13
     - 13
   * - highest level with the host ahead, derived
     - 40.4
     - 41.8
     - 41.9
   * - highest level with the host ahead, in simulation
     - 39
     - 37
     - 40
   * - margin left in the depth of 48, from the higher of the two levels
     - 7.6
     - 6.2
     - 6.1

The host's word slots, 0.3 rows at n = 19, are below 0.1 row at n = 1.
Over every start length the derived level with the host ahead is highest,
42.4 rows, for swaps to n = 1 from odd n0 of 21 and more, which leaves 5.6
rows. In simulation with the host 13 rows ahead, runs that keep their
length reach at most 39 rows at n = 1, 2, 4, 8, 19 and 30, and swaps from
36, 30 and 24 to n = 1 to 3 reach at most 40.

Below the level at a load the start reserve holds the 8 rows of a host
behind the schedule: the next triple is staged 8 rows (69 cycles at full
loading) before the running one ends. A swap to a longer list takes from
the queue the rows in flight that it adds, up to 15.5 less those in flight
at n0, and the rows of R(n0) above 8 replace them. The following table
gives the rows left after a swap to n = 36 with the host 8 rows behind and
16 words of lane skew, for the shortest start and for n0 = 8. The decision
may come in the cycle in which the reserve is reached, so only the cycles
from the decision to the first amplitude count here.

.. list-table::
   :header-rows: 1
   :widths: 68 16 16

   * - Part
     - n0 = 1
     - n0 = 8
   * - start reserve R(n0)
     - 26
     - 22
   * - 12 + 36 - n0 cycles from the decision to the first amplitude, at
       the rate of n0
     - 0.2
     - 1.0
   * - rows in flight that the swap takes from the queue
     - -15.3
     - -12.1
   * - the host's word slots, at the rate of n = 36
     - -0.5
     - -0.5
   * - host behind the line-rate schedule
     - -8
     - -8
   * - margin left, derived
     - 2.4
     - 2.4
   * - host rows behind that underran in simulation
     - none up to 11
     - 12

The derived margin is at least 1.1 rows from every n0, and smallest at
n0 = 34, where hardly any rows move. In simulation at 16 words of skew no
underrun occurred with the host up to 8 rows behind, over swaps to n = 36
from n0 = 1, 2, 4, 8 and 12 at six swap times, and the first underruns came
at 11.5 rows behind from n0 = 2 and at 12 rows behind from n0 = 4, 8 and 12.
From n0 = 1 no run with more than 11 rows behind fitted before the swap.

The budget assumes that the first dac_frame_sync pulse after run arrives
before the reserve is reached. Each 8.64 cycles of later arrival raise the
steady level by one row at full loading and take that row from the margin.

4.4 Lane protocol model
-----------------------

The rules of sections 4.1 and 4.2 were model-checked in Murphi before the
RTL was written (model/lane_protocol.m, run by model/run_murphi.sh). The
model keeps the design's rules and the relations between its sizes at a
smaller scale, given in the following table. The hold limit is longer than
the skew plus the window spread, and a marker period is longer than the hold
limit, the skew and that spread together.

==================================  ===========  ============================
Quantity                            Model        Design
==================================  ===========  ============================
lanes                               2            4
elastic depth (words)               8            64
start threshold (fill)              3            7
idle repeated below (fill)          2            6
extra read above (fill)             3            8
payload words per marker            6            2048
marker hold limit (slots)           4            26.25 (120 core cycles)
lane skew (words)                   1            16
==================================  ===========  ============================

Time is counted in read slots. Every host lane writes one word per slot, and
the core's actions between two slots (reads, pops, lock decisions) complete
before the next slot. A host or core reset restarts a lane empty on both
sides at once. The model checks that no elastic buffer overflows or
underflows, that every row taken holds the same payload word of every lane,
that row_first marks exactly the rows after a marker, that no row is lost or
repeated while locked, that lock is lost only after a reset, that no state is
stuck, and that lock is reached and rows keep flowing. It explores 6,036,136
states in 105 s and finds no error.

The model leaves out the pointer synchronizer lag and the macro read latency
(the window and the overflow level carry margin for both), the reset
handshake itself, the reassembly queue, which takes rows in order without
back pressure, and clock drift. With one idle word per marker period, the
most that fits in five minutes, a drifting host at model scale defeats an
eight-word buffer, which the design's hosts, with close to half of their
words idle, do not.

The counterexamples that the model found, the rules they set and the runs
that cover them are given in the following table. The front-end unit bench
is tests/unit/frontend/run.sh, with host clocks at +100, -100, +37 and
-60 ppm and 16 words of skew on lane 1.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Counterexample
     - Rule set
     - Covered by
   * - A lane that never starts makes the other lanes hold their markers,
       and they overflow.
     - Markers are held only while all four lanes run (rule 1).
     - front-end unit bench (lane 3 held in reset while the others run,
       with no elastic event allowed), test=resets
   * - At start-up lock is taken one marker period off.
     - The hold limit is shorter than a marker period less the skew and
       the window spread.
     - front-end unit bench (row_first and lane order checked from
       start-up), test=offset_skew
   * - A false hold timeout while locked.
     - The hold limit is 120 cycles (26.25 words), above 16 words of skew
       plus about 6 words of window spread and lag, and a common marker
       wins over the hold expiry in the same cycle.
     - front-end unit bench (no lock loss outside the resets),
       test=offset_skew
   * - After a hold timeout a lane does not come back to the window.
     - Above the window an extra read also refills an empty head.
     - none yet, since no run forces a hold timeout (the longest hold in
       the front-end unit bench is 74 cycles)
   * - An idle repeat lengthens a marker hold until it times out.
     - No idle is repeated while another lane holds a marker.
     - front-end unit bench (every hold ends in a common marker),
       test=offset_skew
   * - Underflow at model scale.
     - At least 3 words plus the pointer lag are left below the window, and
       the design leaves 6.
     - front-end unit bench (no elastic event allowed, trailing lane fill
       5 to 10 words), test=offset_skew
   * - Drift defeats the window at model scale, because the host is too
       dense.
     - Drift is left out of the model and checked in simulation at
       +-100 ppm.
     - front-end unit bench, test=offset_skew (+100, -100, +40 and
       -70 ppm)

5 Shaping
=========

5.1 Gearbox and block input cut
-------------------------------

After run is set and deskew is locked, the gearbox takes rows from the first
row marked row_first. It cuts the payload bit stream into block inputs in a
fixed order for every triple: matcher 0 block 0, matcher 1 block 0, matcher 0
block 1, matcher 1 block 1, matcher 0 block 2, matcher 1 block 2. The block
input of matcher m is k_m + 64 bits: the shaped index I in the first k_m
bits, MSB first, then 64 sign bits, the first for amplitude step 0. A sign
bit of 1 makes the amplitude negative. Within a triple, block b of matcher 0
starts at bit b (k0 + k1 + 128) and block b of matcher 1 at bit
b (k0 + k1 + 128) + k0 + 64, and a triple takes 3 (k0 + k1 + 128) bits.

The gearbox holds the row being cut and one row register ahead of it. In
each cycle with bits left in the row it sends one chunk, the smallest of 16
bits, the bits left in the row and the bits left in the block. It refills
the cut row only once the row is used up, which costs one cycle per row, so a
triple takes about 117 cycles at k = 173 against the 192 cycles in which
n = 36 uses it. The two matchers share one stage bus (stage_block,
stage_data, stage_bits and stage_last) with a valid each, and a chunk is on
the bus in the cycle after it is cut. A block starts only when the stage_free
bit of its staging register is set. A triple is open from its first chunk to
the last chunk of matcher 1 block 2. A staged triple loads into the decoders
as the running one ends (section 5.2), which frees the staging registers for
the next triple. The cut does not depend on timing, so the output for a given
payload and configuration is deterministic.

Rows are dropped while the lane is stopped, while the gearbox waits for a
row flagged row_first, in FLUSH, and after a stop once the open triple is
complete. When CTRL.run is set again during a stop, the gearbox hunts instead
once the open triple is complete, and in FLUSH: it drops rows up to the first
row flagged row_first and keeps that row at the head of the reassembly queue
without taking it, and START then begins with that row (section 7.2).

A row that is in the reassembly queue when run rises is never held or taken
as a start. At slow line rates a row waits in the queue for thousands of
cycles, so a marker of the stopped stream can still be there behind the open
triple. In the cycle in which run rises the gearbox loads a skip count with
queue_level, less one if a row leaves the queue in that cycle. Every later
row that leaves the queue, cut or dropped, decrements the count until it is
zero. A row flagged row_first is held or taken as a start only while the
count is zero, and not in the cycle of the rise.

After a stop in TRANSMIT the gearbox completes the open triple from payload
rows. Once it has had no bits and no row for 16,384 consecutive cycles after
the stop, it fills the rest of the triple with zero bits, and rows that
arrive after the padding has begun are dropped. A host that is up to 8 rows
behind the schedule (section 3.3) leaves a gap of at most 9 row intervals,
which is 10,368 cycles at the slowest line rate (n = 1 and k0 = k1 = 0, a
row every 1,152 cycles). The limit of 16,384 cycles, a 14-bit count, exceeds
that, so the padding never replaces rows of a host within the pacing limits.

In FLUSH the output of the open triple is discarded, and STATUS.transmitting
reads 0, so the host may already send a new stream. The gearbox therefore
takes no row into the open triple and fills the rest of it with zero bits
from the second cycle of FLUSH on, without waiting.

5.2 CCDM decoder
----------------

Each matcher is an arithmetic decoder for a constant composition. Letter a
(0 to 7) stands for amplitude 2a + 1. The composition is eight counts c_0 to
c_7 (7 bits each, summing to 64) and k (8 bits), written per matcher. The
constants are W = P = 24 and RECIP[r] = floor(2^24 / r) for r = 2 to 64. The
decoder and the reference model agree bit for bit on the following
algorithm.

A block starts with R = 2^24, r = 64, the counts of the composition, and V =
the first 24 bits of I. Every bit of I at position k or beyond reads as 0.
Each step decodes one amplitude:

.. code-block:: text

   q     = (r == 1) ? R : (R * RECIP[r]) >> 24
   C_j   = c_0 + ... + c_(j-1)            (C_0 = 0)
   b_j   = q * C_j
   a     = max { j in 0..7 : c_j > 0 and b_j <= V }
   width = (a is the last letter with c_a > 0) ? R - b_a : q * c_a
   V     = V - b_a ;  c_a = c_a - 1 ;  r = r - 1
   s     = (width == 2^24) ? 0 : shifts that bring width into [2^23, 2^24)
   R     = width << s
   V     = (V << s) | next s bits of I

The output of the step is amplitude 2a + 1 with the sign bit of the step.
The hardware stores RECIP[1] as 0, so q = 0 when r = 1. With one amplitude
left only one letter has a count, and that step gives the same letter and
width R either way. A letter j with C_j = r has no count at or above it when
the counts sum to r, and the hardware sets its boundary to R instead of
testing c_j > 0, which selects the same letter. The widths of the decoder
are given in the following table. They hold for every composition that sums
to 64, with R at least 2^23 after every step.

==============  =====================  ======
Value           Range                  Bits
==============  =====================  ======
R               2^23 to 2^24           25
V               0 to R - 1             24
RECIP[r]        2^18 to 2^23           24
R * RECIP[r]    below 2^47             48
q               2^17 to 2^23, or 0     24
C_j             0 to 64                7
b_j             0 to R                 25
width           2^17 to 2^24           25
s               0 to 6                 3
index pointer   24 to 198              8
==============  =====================  ======

For r of 2 or more q is at least 2^17, and so is every width, so a step
shifts in at most 6 bits. The pointer into I stays at or below 198 because
the shifts of a block add up to at most log2 M plus a small fraction, and M
is largest at the uniform composition (log2 M = 173.60).

Each decode step is pipelined over the three stages given in the following
table.

=======  =====================================================================
Stage    Work
=======  =====================================================================
1        q = (R x RECIP[r]) >> 24 with a 24 x 24 multiply, and q = RECIP[r]
         when R = 2^24. RECIP[r] is held in the block's slot.
2        D_j = V - q C_j for j = 1 to 7, the compares, the letter a, and the
         selection of D_a and D_(a+1)
3        width = D_a - D_(a+1), the shift (at most 6), the new R and V, the
         prefix sums C_j of the next step and the next RECIP
=======  =====================================================================

The stages form a ring of three slots, one block of the triple in each, so
each block steps every third cycle and the matcher emits one amplitude per
cycle. All slots move together, on advance or while the output slot is
empty. Within a triple the amplitudes of a matcher come in the order block 0
step 0, block 1 step 0, block 2 step 0, block 0 step 1 and so on (index
3 step + block). Both matchers and the mapper advance together, and the loop
holds when no tone is due. amp comes from a register that resets to 0 and
changes only when the slots move, and running is the OR of the three slot
valid bits.

A staged triple loads on the move in which step 63 of block 0 (amplitude 189
of 0 to 191) leaves stage 3, or on any later move with a free slot, if staged and
go are high. go is looked at only when block 0 would enter, and blocks 1 and
2 follow on the next two moves. All three staging registers are copied into
the running block inputs and freed at once. With staged and go high in cycle
t while the matcher is idle, amp_valid is high from cycle t + 3. The matcher
registers the counts, their prefix sums and k one cycle behind the register
block. This is safe because they change only while the lane is stopped and
empty.

stage_free[b] is high while staging register b is empty. A register takes
chunks of any size from 1 to 16 bits until the chunk flagged stage_last, and
the chunks of the three blocks may interleave. A chunk for a full register or
with stage_block = 3 is ignored. staged is high when all three registers are
full.

5.3 Rule for k
--------------

The decoder maps the k-bit index I onto the point x = I / 2^k of [0, 1).
The letter intervals of every step tile [0, R) exactly, because the last
letter takes the remainder R - b_a, so each x decodes to exactly one
sequence, and the final intervals of all sequences are disjoint. The map is
one-to-one when no final interval is wide enough to hold two points 2^-k
apart.

RECIP[r] is at least 2^24 / r - 1, so q is greater than R / r - R / 2^24 - 1,
and with R at least 2^23 that is greater than (R / r)(1 - 3r / 2^24). A
letter other than the last gets q c_a, at most R c_a / r. The last letter l
gets R - q (r - c_l), which is below (R c_l / r)(1 + 3r(r - c_l) / 2^24),
and that is at most (R c_l / r)(1 + delta_r) with delta_r = 3 r^2 / 2^24. The
step with r = 1 is exact. Renormalization only scales by powers of 2, so the
final interval of a sequence, relative to [0, 1), is at most

.. code-block:: text

   prod over steps (c_a / r)(1 + delta_r)  =  prod_{r=2..64} (1 + delta_r) / M

where M = 64! / prod c_a! is the number of sequences of the composition.
Two indices 2^-k apart cannot share an interval when that width is at most
2^-k. The rule for k is therefore the largest k with

.. code-block:: text

   2^k * prod_{r=2..64} (1 + 3 r^2 / 2^24)  <=  M

The product is 2^0.0231. For the uniform composition (8 of each letter)
log2 M = 173.60, so k = 173. Software computes k with the counts and writes
both. A composition with a single letter has M = 1 and no k that meets the
rule, and it gets k = 0, so its blocks carry only sign bits. k must be at
most 173, the largest that the rule gives for any composition, because each
staging register holds 173 shaped bits, and the counts must sum to 64. The
hardware checks neither.

5.4 Tone mapper
---------------

The tone list of a bank sits in a fakeram7_64x28 macro (u_loading0 for bank
0, u_loading1 for bank 1). The entry format is given in the following table.

=========  ==========================================================
Bits       Content
=========  ==========================================================
[5:0]      tone number, 1 to 63 (0: no write, the amplitudes are still
           taken)
[15:6]     stored and read back, unused
[27:16]    gain g, unsigned
=========  ==========================================================

The list length n (0 to 36) belongs to the bank and swaps with it. Every
mapper window is 36 cycles long, and entry e is used in window cycle
T = 36 - n + e, so the last entry is always used in cycle 35. The pipeline of
one entry is given in the following table. Reads for cycles T of 0 to 2 are
requested in cycles 33 to 35 of the window before, from the parameters that
the symbol timer copied for the next window (section 7.1).

=========  ===================================================================
Cycle      Step
=========  ===================================================================
T - 3      read request registered
T - 2      list macro read
T - 1      entry registered with the gain multiples g, 3g, 5g and 7g
T          amplitude pair taken (advance), product registered at the end
T + 1      rounding and saturation, registered at the end
T + 2      tone_we high, tone written into both reorder copies
=========  ===================================================================

The amplitude comes late from the matchers, so it only selects among the
gain multiples. In cycle T the entry takes one amplitude from each matcher,
A_I from matcher 0 and A_Q from matcher 1, and the tone values are

.. code-block:: text

   I = sat((A_I * g + 16) >>> 5, -1440, +1440)
   Q = sat((A_Q * g + 16) >>> 5, -1440, +1440)

with A odd from -15 to 15, a 17-bit signed product and a 12-bit
two's-complement result. One gain step is 1/32 of an amplitude unit, and
gains up to 3073 do not saturate. The tone is written as tone t into the
reorder half of its window, into both copies, in window cycle T + 2. The last
tone of every symbol is therefore written in window cycle 37, which is cycle
1 of the next window, whatever n is. Tone writes in cycles 0 and 1 of a
window belong to the half of the window before, so the reorder side runs its
windows 2 cycles late (the write offset, TONE_DELAY = 2). When a list names a
tone twice, the later entry's value stands. A list of length 0 maps no tone,
takes no amplitude and gives a symbol of zero samples.

Tones are written and amplitudes taken only in active windows, except that
a flush (section 7.2) takes amplitudes outside them and writes nothing. When
either matcher has no amplitude in cycle T, the tone is written as zero (an
entry with tone number 0 writes nothing), no amplitude is taken, and event
underrun pulses in cycle T + 1, once per missing tone, while the lane
transmits or work remains (section 7.2).

The limit of +-1440 keeps the 12-bit IFFT free of overflow for any loading.
A scaled radix-2 stage computes (a + W b) / 2 and (a - W b) / 2, whose
complex magnitude is at most the larger magnitude of a and b plus rounding. The
rounded twiddles have magnitude up to 1.00057, the product rounding adds up
to 0.71 LSB and the halving up to 0.71 LSB. A tone of +-1440 in I and Q has
magnitude 2036.5. Stages 1 and 2 use only the exact twiddles (1024, 0) and
(0, 1024) and add 0.71 each, and stages 3 to 7 give at most
m (1 + 1.00057) / 2 + 1.06 each, which ends at 2046.1. Every component of
every stage therefore stays within -2047 to 2047. With a limit of 1442 the
bound reaches 2048.9, 1441 is the largest limit that keeps it below 2048, and
1440 keeps a margin of about 2 LSB. A tighter bound, summed per component
over the tones stage by stage with the rounding, gives at most 1840, and the
transform unit bench checks it, so the rounding to 10 bits never reaches its
saturation. The gains of the full-scale test case saturate every amplitude,
and its worst sign pattern peaks at 1738.

5.5 Reorder buffer
------------------

The reorder buffer is two identical copies, u_reorder0 and u_reorder1
(fakeregfile_64x64), written together. Each copy holds two halves, and the
mapper windows use the halves in turn. Half h occupies addresses 32 h to
32 h + 31. The word map is given in the following table.

==================  ======================================================
Item                Rule
==================  ======================================================
tone t, 1 to 32     field 0 of word m = t
tone t, 33 to 63    field 1 of word m = 64 - t
word m (1 to 32)    offset m mod 32 of the half (word 32 at offset 0)
field 0             bits [23:0] = {Q[11:0], I[11:0]}
field 1             bits [47:24] = {Q[11:0], I[11:0]}
bits [63:48]        unused, not written
==================  ======================================================

Word m therefore holds tones m and 64 - m, and word 32 holds tone 32 alone
in field 0. Each write changes one field of one word under the write mask.
Each half has a mask of the tones written in its window, in flip-flops
without reset. A field whose tone is not in the mask reads as zero. The mask
of a half is cleared at the edge before the half's delayed window begins,
the end of cycle 1 of the window that maps into it, and a write with tone
number 0 is ignored. When a tone is written twice, the last write stands.

6 Transform
===========

The transform is the radix-2 decimation-in-time FFT with bit-reversed input
described in *Parallel FFT Algorithms on Network-on-Chips*, Section 1 and
Section 4.1 (the bit-reversal of Algorithm 1 and the radix-2 stages of
Algorithm 2), used here as an inverse transform. The multiprocessor mapping
of that document (Sections 3 and 4.2) is background only. Here the seven
stages form one pipeline that takes four samples per cycle.

6.1 Reorder read
----------------

A half is read in the 32 cycles after the mapper has written its last tone,
one IFFT input cycle c (0 to 31) per core cycle. With m = bitrev5(c), copy 0
supplies word m and copy 1 supplies word 32 - m, at offset (32 - m) mod 32.
Copy 0 is not read in cycle 0. Each copy is read once per cycle, which is why
the buffer has two copies. The spectrum is Hermitian: X[t] for t below 64 is
tone t, X[128 - t] = conj(X[t]), and X[0] = X[64] = 0. The four inputs of
cycle c, positions 4c to 4c + 3, are given in the following table.

==========  ===============================  ======================================
Position    Value                            Source
==========  ===============================  ======================================
4c          X[m]                             copy 0, word m, field 0 (0 when c = 0)
4c + 1      X[m + 64] = conj(X[64 - m])      copy 0, word m, field 1, conjugated
                                             (0 when c = 0)
4c + 2      X[m + 32]                        copy 1, word 32 - m, field 1
                                             (field 0 when c = 0)
4c + 3      X[m + 96] = conj(X[32 - m])      copy 1, word 32 - m, field 0,
                                             conjugated
==========  ===============================  ======================================

The conjugate negates Q, which is exact because the mapper limits Q to
+-1440. Position p = 4c + j carries X[bitrev7(p)], which is the bit-reversed
input order of the transform.

6.2 IFFT arithmetic
-------------------

All data are 12-bit two's complement. The twiddle table holds 64 entries of
12 bits (-1024 to 1024):

.. code-block:: text

   T[i] = ( floor(1024 cos(2 pi i / 128) + 0.5), floor(1024 sin(2 pi i / 128) + 0.5) )

The input is a[p] = X[bitrev7(p)]. For s = 1 to 7, with h = 2^(s-1), every p
with p mod 2h < h forms a butterfly with p + h, using k = p mod h and
W = T[k * 64 / h]:

.. code-block:: text

   tr = br*wr - bi*wi ;  ti = br*wi + bi*wr
   pr = (tr + 512) >>> 10 ;  pi = (ti + 512) >>> 10
   a[p]     = ( (ar + pr + 1) >>> 1, (ai + pi + 1) >>> 1 )
   a[p + h] = ( (ar - pr + 1) >>> 1, (ai - pi + 1) >>> 1 )

Here >>> is an arithmetic right shift (rounding toward minus infinity), so
each product and each halving rounds half up. Stage s uses the 2^(s-1) table
entries whose index is a multiple of 2^(7-s). The output is
x[n] = real part of a[n] after stage 7, in natural order (n = 0 to 127). It is
the inverse DFT of X scaled by 1/128, one halving per stage. The imaginary
part, which holds only rounding residue for a Hermitian spectrum, is
discarded. The widths are given in the following table. No value saturates,
because the mapper limit keeps every stage within 12 bits (section 5.4).

===================  =========
Value                Bits
===================  =========
ar, ai, br, bi       12
wr, wi               12
br*wr and the like   23
tr, ti               24
pr, pi               13
ar + pr and so on    14
stage result         12
===================  =========

The IFFT takes four inputs per cycle in the order of section 6.1. Stages 1
and 2 work within the four points of a cycle and need no multiplier, since
their twiddles are (1024, 0) and (0, 1024). Stages 3 to 7 pair points across
cycles through feed-forward commutators of 1, 2, 4, 8 and 16 cycles, 31 in
all. Each twiddle multiply stands alone between registers, and the
butterfly's addition and halving follow in the next cycle. The pipeline
registers are given in the following table.

===========================================================  =========
Register                                                     Count
===========================================================  =========
after stage 1                                                1
stages 3 to 7, switch register and product register each     10
output register                                              1
total                                                        12
===========================================================  =========

The IFFT latency D, from its last input to its last output, is therefore
12 + 31 = 43 cycles. Lane l of output cycle t (0 to 31) holds x[n] with
n = {l[0], t[4:1], l[1], t[0]}, and the output commutator of section 6.3
puts the samples in natural order.

6.3 Cyclic prefix, clipping and DAC word
----------------------------------------

The output commutator writes prefix word w (0 to 31) with the four samples
x[4w] to x[4w + 3], x[4w] in bits [11:0] and x[4w + 3] in bits [47:36]. Bits
[63:48] are unused. Consecutive symbols use u_prefix0 and u_prefix1
(fakeregfile_64x64) in turn, at addresses 0 to 31. A symbol is read as words
28 to 31 and then 0 to 31, one word per output cycle, which gives the 144
samples of the symbol, d[i] for i = 0 to 143, with the prefix x[112] to
x[127] first. The output commutator completes words 0 and 16, 1 and 17 and
so on, one word per cycle from the third output cycle on, so word 31 is
written two cycles after the IFFT's last output, and reading starts in the
next cycle. Only words 0 to 31 of each prefix macro are used.

Each sample is clipped to the clip level L of the symbol's bank and rounded
to 10 bits:

.. code-block:: text

   y = clamp(x, -L, +L)
   d = sat((y + 2) >>> 2, -512, +511)

L is a 12-bit unsigned level. Levels from 2047 to 4095 clip nothing, since
no sample lies beyond +-2047. L is sampled once per symbol, from the
symbol's bank, in its first prefix read (window cycle OUTPUT_LATENCY - 3),
and it is held for the symbol. Output cycle j (0 to 35) of a symbol carries
dac_data[9:0] = d[4j], [19:10] = d[4j + 1], [29:20] = d[4j + 2] and
[39:30] = d[4j + 3]. dac_data is driven straight from the DAC port
registers, with no logic after them. Every cycle of a symbol that carries no
payload is zero.

The reorder reads run on a free schedule. They launch 36 cycles after the
last window start even if no window has started since, and such a slot gives
a symbol of zeros. The IFFT needs its symbols at least 32 cycles apart, which
the 36-cycle windows ensure. The DAC port registers and the register before
them are plain flip-flops without reset. dac_data is zero from the fourth
core cycle after core reset is asserted, and windows that started before the
release are sent as zeros.

7 Control
=========

7.1 Symbol timer and frame sync
-------------------------------

The symbol timer counts 36-cycle mapper windows from core reset on, and the
first window starts in the second core cycle after the synchronized reset is
released. win_start is high in cycle 0 of every window, and win_half (which
toggles), win_bank and win_active change in that cycle. If win_start is high
in cycle t, the first four samples of the symbol mapped in that window are on
dac_data in cycle t + OUTPUT_LATENCY, with OUTPUT_LATENCY = 120 (section 8).

Everything about window W is decided in cycle 24 of the window before it:
whether a transmission starts, whether a pending swap lands at its boundary,
and W's active flag, bank and list length n. The decision is copied to the
list-read stage at the end of cycle 32, and the reads of W's first entries
are requested from cycle 33 on. At the boundary W becomes active if it was
decided active and the lane is transmitting or work remains, that is, a
triple is staged or running or the gearbox is part way through one.

dac_frame_sync is sampled by a port register on every core edge. Let E be a
cycle in which the port register holds 1. The phase is taken from the first
such pulse in the starting state (section 7.2), once per run. Windows then
start in the cycles E - OUTPUT_LATENCY (mod 36), so the first samples of
every later payload symbol are on dac_data in the cycles E + 36 j. To take
the phase, the window in progress is stretched by holding its cycle 35 for
up to 35 cycles, while nothing is transmitted, and no window is ever
shortened. STATUS.phased is high from the alignment until the lane is
stopped and empty, where the phase is dropped. From the phase being taken
until it is dropped, a pulse off that grid sets event sync_off_grid one
cycle after the port register and does not move the phase. Pulses on the
grid, and pulses outside the starting state while no phase is held, change
nothing.

7.2 Start, stop and drain
-------------------------

The transmitter states are given in the following table. go lets the
matchers load and decode, and new triples are cut only in START and
TRANSMIT.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 26 24

   * - State
     - Entered
     - go
     - accept
     - Windows and status
   * - IDLE
     - after reset, and from EMPTYING
     - 0
     - run
     - zero, stopped_empty
   * - START
     - run set in IDLE
     - 0
     - high from lock on, then held
     - zero
   * - TRANSMIT
     - a start decision
     - 1
     - 1
     - payload, transmitting
   * - DRAIN
     - run cleared in TRANSMIT
     - 1
     - high until the open triple is complete, and while run is set
     - payload while work remains, transmitting
   * - FLUSH
     - run cleared in START, or a decision in DRAIN with n = 0 and work left
     - 1
     - high until the open triple is complete, and while run is set
     - zero, open triple padded, staged triples decoded and dropped
   * - EMPTYING
     - end of a drain or a flush
     - 0
     - run
     - zero, waits for the last symbol

START goes to TRANSMIT at a decision when run is set, the timer is phased,
both matchers hold a staged triple and the reassembly queue holds at least
the start reserve, 8 + ceil((36 - n) / 2) rows for the length n decided
for the first window (section 4.3). The first payload window starts 12
cycles later, and the first triple loads as soon as go rises, in the cycle
after the decision. The gearbox takes rows from the first row flagged
row_first.

When run is cleared in TRANSMIT, the gearbox completes the open triple
(section 5.1) and then drops rows. accept is registered from the next state,
but the gearbox follows the current state and can still open a triple in the
last cycle of START or TRANSMIT, so accept stays high in the first cycle of
FLUSH or DRAIN. The windows stay payload windows while work remains, and
DRAIN goes to EMPTYING at the first window boundary with no work left. Work
is judged in the last cycle of a window, so when the last amplitude is taken
in cycle 35 the next window is still active and carries zero tones. The
tones after the last amplitude of the last triple are written as zero,
without an underrun event. In FLUSH the gearbox fills the open triple with
zero bits at once and takes no rows (section 5.1), the staged and running
triples run through the matchers outside active windows, with no output, and
FLUSH goes to EMPTYING once no work remains and no window is decided, copied
or active. EMPTYING goes to IDLE once OUTPUT_LATENCY + 36 cycles have passed
since the last payload window began and both matchers show neither running
nor staged. The phase is dropped there, and STATUS.stopped_empty rises, so
the last payload symbol has left the DAC port register by then.

The state machine looks at run only in IDLE and START, so a run set again
during a stop acts from IDLE, with stopped_empty high for one cycle. Rows are
accepted meanwhile, and START begins with the row that the gearbox holds
after its hunt (section 5.1), which under the host rule of section 3.2 is
row 0 of the new stream. A marker that was queued when run was set is never
taken as a start. The phase is taken again in START (section 7.1).
Compositions are written only while stopped with run = 0, because the block
inputs in flight are cut for the current k.

Event underrun pulses once per missing tone (section 5.4) in TRANSMIT and
while work remains. The matchers resume when the next triple is staged.

7.3 Table and clip swap
-----------------------

Each bank holds a tone list, its length and a clip level. The active bank is
used for new windows, and AXI reaches the other one, the shadow. The
register block passes a SWAP request to the symbol timer one core cycle
after it carries out the write. A request with a shadow length above 36 is
refused. Event swap_refused then pulses in the next cycle, and
EVENTS.swap_refused is set at core edge A2 + 2 of the SWAP write. Nothing
becomes pending. A SWAP write while a swap is pending is ignored without an
event.

swap_pending rises in the cycle after the request. When no window is
decided, being read or active, the swap lands at once, and active_bank
changes 2 cycles after the request. Otherwise it lands at the next decision
(window cycle 24), taken from the cycle in which swap_pending rises, which
begins at core edge A2 + 1 of the SWAP write. Then active_bank changes in
cycle 25, and the window that starts 12 cycles later is the first one mapped
from the new bank. When it
lands, the list, its length and its clip level change roles together. Every
symbol carries its bank bit down the pipeline, and the clip stage uses the
clip level of that bank.

swap_pending stays high until OUTPUT_LATENCY + 36 cycles after the last
payload window of the old bank began, when its last sample has left the DAC
port register, or until the swap lands when no such window is in flight.
While it is high, AXI accesses to the shadow list, SHADOW_LENGTH and
SHADOW_CLIP wait, so the clip level of the old bank cannot change under its
last symbols, and the list macro that becomes the shadow is no longer read
by the mapper when AXI reaches it. After a swap the shadow holds the list
that was active before, and software rewrites it in full.

A shadow list access issued by the register block in core cycle t reaches
the list macro in cycle t + 1, and its answer (list_done and list_rdata) is
there in cycle t + 3, for writes too. It goes to the bank that is shadow in
cycle t. The mapper's reads would win a collision on one macro, which the
swap rules exclude.

7.4 Status, events and interrupt
--------------------------------

STATUS shows locked, phased, transmitting (transmitting or draining),
stopped_empty, swap_pending and active_bank as live values. Seven events are
kept in EVENTS: overrun, underrun, sync_off_grid, lock_lost, elastic,
swap_refused and clip (section 17). An event is set by a one-cycle pulse of
its source and cleared by writing 1 to its bit. An event in the same cycle
as its clear stays set. The interrupt is irq = OR of (EVENTS and
IRQ_ENABLE), registered in core and again in axi. The register map and the
access rules are in doc/interface.rst.

8 Latency
=========

The latency from the last tone written into a reorder half to the first
prefix sample at the pins must be at most 88 cycles. The schedule of one
symbol is given in the following table, in cycles from its win_start.

=====================================================  ======================
Step                                                   Cycles after win_start
=====================================================  ======================
tone writes (entry e in cycle 38 - n + e)              38 - n to 37
reorder reads, input cycle c in cycle 38 + c           38 to 69
IFFT inputs                                            40 to 71
IFFT outputs                                           83 to 114
prefix writes                                          85 to 116
prefix reads, words 28 to 31 and then 0 to 31          117 to 152
samples on dac_data                                    120 to 155
=====================================================  ======================

The latency from the last tone written (cycle 37) to the first sample at the
pins (cycle 120) is 83 cycles, 5 below the limit. It is made up of 2 cycles
of reorder read and IFFT input register, 31 more input cycles, the IFFT
latency D = 43, 4 cycles of output commutator and prefix write, and 3 cycles
of prefix read, clipping and rounding, and the DAC port register. The
schedule is the same for every list length, because the last tone is always
written in window cycle 37. OUTPUT_LATENCY = 120 is the last entry's cycle
35, plus the write offset TONE_DELAY = 2, plus the 83 cycles. Every register
that the IFFT saves lowers both figures by one.

The buffers are reused with margin under this schedule. The half written in
a window is read in its cycles 38 to 69, while the window two later clears
its mask at the end of cycle 73 and writes from cycle 74 on. A symbol is read
from its prefix macro in cycles 117 to 152, and the symbol two later writes
the same macro from cycle 157 on.

9 Floorplan
===========

9.1 Outline
-----------

The core is a rectangle of about 1.6:1 at 52% utilization. Utilization is the
area of the standard cells (taps and fill aside) and macros over the core
area, measured on the placed design after scan insertion and timing repair,
before the clock tree. The first estimate is derived in the following
table, with a mean instance area of 0.14 um^2 in the 7.5-track library
(0.27 um rows), and the trial placement fixes it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - lane_rx (4 x 0.4 k), lane_read (4 x 0.5 k)
     - 3.6 k instances
   * - deskew and reassembly queue (32 x 65 flip-flops)
     - 4.5 k
   * - gearbox, symbol_timer
     - 1.8 k
   * - ccdm_matcher (2 x 5 k)
     - 10 k
   * - tone_mapper and list control
     - 1.8 k
   * - ifft (N = 128)
     - 26 k
   * - cyclic_prefix, clip and DAC port registers
     - 1.5 k
   * - axi_slave and lane_regs
     - 2 k
   * - synthesized total
     - 51.2 k, 7,170 um^2
   * - scan flip-flops, taps and repair buffers (+10%)
     - 7,890 um^2
   * - SRAM macros (4 x 102.1, 2 x 87.8, 4 x 234.1 um^2)
     - 1,520 um^2
   * - placed area
     - 9,410 um^2
   * - core area at 52%
     - 18,100 um^2
   * - outline at 1.6:1
     - 170 um x 106 um

The floorplan script rounds the outline to the row and site grid (0.27 um
rows, 0.054 um sites). The IFFT length moves the estimate most. N = 256
cannot meet the latency cap, since its input alone takes 64 cycles and its
commutators 63 more. N = 64 would save about 5,000 cells, but the lane's
frame is the 128-point one: a 144-sample symbol every 36 cycles, the
88-cycle latency that the symbol timer assumes, and 64 x 64 reorder and
prefix buffers, half of which a 64-point transform would leave unused. The
lane therefore keeps N = 128, and its planned size is the measured one:
57,046 cells at the first synthesis and 60,599 standard cells at the first
placement (runs r01 and r02), where the first estimate above gave 51,200.
The estimate counts 32 queue rows, and the queue holds 40 (section 4.3).
Synthesis at 900 MHz counts the 8 rows more as 532 registers, 1,660 cells
and 290 um^2 (54,248 cells and 9,659 um^2 in all), and the outline, which
the floorplan script sizes from the placed area, grows with them.

9.2 Regions and macros
----------------------

Data flows from west to east, and the regions follow it. The starting
regions are given in the following table, with x measured from the west core
edge and y from the south core edge.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Region
     - Place (um)
     - Contents
   * - host
     - x 0 to 22
     - the four elastic buffers stacked on the west edge, each beside its
       lane's pins, with that lane's lane_rx, lane_read, pointer registers
       and synchronizers between the macro and x = 22
   * - front end
     - x 22 to 40
     - deskew, reassembly queue, gearbox
   * - matchers
     - x 40 to 72, y 0 to 80
     - u_matcher0 in the north half and u_matcher1 in the south half, each
       decode loop beside its composition state and staging registers
   * - control
     - x 40 to 96, y 80 to 106
     - axi_slave, lane_regs, symbol_timer, list control, u_loading0 and 1
   * - mapper and reorder
     - x 72 to 96, y 0 to 80
     - tone_mapper, u_reorder0 and 1
   * - IFFT
     - x 96 to 152
     - stages 1 to 7 in order from west to east
   * - output
     - x 152 to 170
     - output commutator, u_prefix0 and 1, clip and rounding, DAC port
       registers within 10 um of the east edge

Every macro has its pins on one edge, the west edge in orientation R0, and
keeps a halo of 2 um. Macros are placed in R0 or MY only, so that their M4
pins keep their direction. The macro instances are given in the following
table with their paths from the top level.

==========================================  ==================
Path                                        Macro
==========================================  ==================
u_elastic0/u_ram to u_elastic3/u_ram        fakeregfile_32x46
u_loading0/u_ram, u_loading1/u_ram          fakeram7_64x28
u_ifft_input/u_reorder0/u_ram               fakeregfile_64x64
u_ifft_input/u_reorder1/u_ram               fakeregfile_64x64
u_cyclic_prefix/u_prefix0/u_ram             fakeregfile_64x64
u_cyclic_prefix/u_prefix1/u_ram             fakeregfile_64x64
==========================================  ==================

Bits [63:48] of every fakeregfile_64x64 are unused, and the prefix buffers
use words 0 to 31 only. The macro placement is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 10 40

   * - Instances
     - Macro
     - Size (um)
     - Orient
     - Place
   * - u_elastic0 to 3
     - fakeregfile_32x46
     - 6.08 x 16.80
     - MY
     - x = 2, one in each quarter of the height, lane 0 in the north
       quarter, pins facing east toward the lane logic
   * - u_loading0, 1
     - fakeram7_64x28
     - 14.63 x 6.00
     - MY
     - control region, stacked, pins facing east toward the mapper
   * - u_reorder0, 1
     - fakeregfile_64x64
     - 8.36 x 28.00
     - MY
     - mapper region, stacked, pins facing east toward the IFFT
   * - u_prefix0, 1
     - fakeregfile_64x64
     - 8.36 x 28.00
     - R0
     - output region at x = 154, stacked about mid-height, pins facing west
       toward the output commutator

The read data of the prefix macros crosses the macro width (8.4 um) on M5 to
M7 to reach the clip stage, within a full cycle. Each Gray pointer register
is placed with its first synchronizer stage beside its macro, which keeps
each pointer within the 1,000 ps and 150 ps bounds by a wide margin.

9.3 Pins
--------

The pins are grouped by interface, as given in the following table.

=======  =======================================================  =====  =====
Edge     Ports                                                    Count  Layer
=======  =======================================================  =====  =====
west     hrx0 to hrx3: clk, rst_n, data[15:0], valid              76     M4
north    axi_clk, axi_rst_n, the AXI4-Lite channels, irq          109    M5
east     dac_data[39:0], dac_frame_sync                           41     M4
south    core_clk, core_rst_n, scan_en, scan_mode, scan_in[7:0],  20     M5
         scan_out[7:0]
=======  =======================================================  =====  =====

Each host lane's pins lie on the west edge within its own quarter of the
height, beside its elastic buffer. Its inputs reach their registers east of
the macro over the macro on M5 to M7, within the 3.1 ns that the 2.57 ns
input budget leaves. The DAC pins lie at mid-height of the east edge, beside
the port registers, because the 810 ps budget leaves about 400 ps from the
port register to the pin. core_clk enters at the middle of the south edge.
Signal routing uses M1 to M7, and M8 and M9 carry only the power grid.

Release 1.1 placed the pins within these regions by their connections.
From release 1.3 every signal pin is fixed where release 1.1 placed it
(flow/pin_placement.tcl, written by flow/pin_placement.py from release
1.2's routed DEF, whose pins are release 1.1's), so that a chip routed to
an earlier release takes a later one unchanged. A new floorplan clears
pin_placement in flow/settings.tcl and places the pins in the regions
again. The floorplan check compares every pin of the layout with the
placement file.

10 Power plan
=============

The block has one supply pair, VDD and VSS, at 0.63 V in the slow corner. The
grid is given in the following table.

=========  =============================================  ===========  ===========
Layer      Use                                            Width (um)   Pitch (um)
=========  =============================================  ===========  ===========
M1, M2     follow-pin rails on every row                  0.018        0.54
M4         SRAM power pins, stripes across each macro     0.096        1.536
M5         vertical straps, also across the macros        0.12         5.4
M6         horizontal straps                              0.288        5.4
M7         vertical straps, one of each net per M5 gap    0.544        5.4
M8         horizontal supply pins for the chip            1.6          10.8
M9         vertical supply pins for the chip              1.6          21.6
=========  =============================================  ===========  ===========

The M5 straps connect to every M4 stripe of a macro they cross, and each
macro gets at least one M5 strap of each net. The chip connects to the M8
and M9 pins over the whole block, so the current enters from above and no
grid wire carries it further than half a pin pitch.

The static IR drop must stay within 3% on each rail, 18.9 mV. That is the
block's own share from its pins to the cells, since the drop of the chip grid
above adds to it. The estimate in the following table sets the current, and
the workload run of the testbench gives the activity that the sign-off uses.

=================================================  ===========
Part                                               Estimate
=================================================  ===========
10 SRAMs at full rate (1.5 mW each)                15 mW
standard cells, half of it in the clock tree       12 mW
leakage at 100 C                                   3 mW
total                                              30 mW, 48 mA
mean current density                               2.6 uA/um^2
=================================================  ===========

By hand the rails and straps of the logic area drop less than 2 mV, and the
SRAMs, which draw 2.4 mA each through their M4 stripes and M5 straps, about
5 mV. Both figures are estimates, and the sign-off's static IR analysis with
the workload activity decides. The workload power of the SRAMs is in fact
set by their clock pins: a reorder buffer with both ports clocked in nearly
every cycle draws about 5.6 mW, 8.8 mA, so its share of the drop is nearer
18 mV by the same hand estimate. The sign-off's analysis, which uses that
power, gave 1.33% on VDD (8.4 mV) in run r17 without gates.

The workload power of release 1.0 and the estimate of what the clock gates
of section 2.4 save are given in the following table, at TT. The measured
figures come from the sign-off's power check in run r17, and the savings
from the enable duties of run r20. In the kit's Liberty every SRAM clock
pin takes 1.345 pJ per transition whether or not the macro is accessed,
2.15 mW per pin at 800 MHz. The SRAM row also holds the macros' leakage
(0.13 mW each) and the 15 mW that the limits assume for the macros'
accesses (1.5 mW each), which no gate changes. A gated register is
credited with the whole internal power of an idle SDFHx1 (1.19 uW with
its clock pin), which includes no data switching, and the gates' own
power and the clock buffers that they spare are left out. The goal is at
most 66.0 mW (power_mw), about 15% below release 1.0. It holds on the
SRAM gates alone (63.6 mW by the estimate).

=====================  =============  ==============  ==============
Part                   Release 1.0    Gates save      With gates
=====================  =============  ==============  ==============
clock network          4.22 mW        none            4.2 mW
sequential             14.48 mW       5.8 mW          8.7 mW
combinational          10.50 mW       none            10.5 mW
SRAM macros            48.36 mW       14.0 mW         34.4 mW
total (leakage 1.37)   77.56 mW       19.8 mW         57.8 mW
=====================  =============  ==============  ==============

11 Clock-tree plan
==================

The plan for each clock is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Clock
     - Structure
     - Target, planned
   * - core
     - Enters at the middle of the south edge. A trunk on M6 and M7 with
       double width and spacing carries it to the die centre, and a tree of
       LVT buffers below it reaches every register, with the clock-wire
       estimate taken on M5. The clock gates and the SRAM clock pins hang
       on the register tree. The DAC port registers at the east edge, the
       farthest from the centre, are balanced with the rest.
     - insertion <= 350 ps and skew <= 80 ps, about 320 ps planned
   * - axi
     - Enters on the north edge and serves the AXI slave. Delay buffers at
       its root bring its latency at the registers that cross to core within
       30 ps of the core latency.
     - insertion <= 420 ps and axi-to-core skew <= 30 ps, about 320 ps
       planned
   * - hrx0 to hrx3
     - Each enters on the west edge beside its lane and serves only that
       lane's write side, about 60 registers, with a small local tree.
     - insertion <= 350 ps, about 100 ps planned

The tree builder builds each clock alone, which is why the axi root carries
its own delay buffers, tuned after the tree on the registers that actually
cross, gated ones included. The builder takes a clock gate as a sink whose
registers lie behind it, and balances the gate's arrival with the time
behind it, so the gate's clock pin is reached earlier than free registers
by about the gate's delay. It builds nothing below a gate. Each gate is
therefore placed before the tree beside the SRAM clock pin that it drives,
or at the centre of its registers, and sized for them (clock_gate_sizes in
flow/settings.tcl: ICGx2 up to 8 registers, ICGx3 up to 16 and ICGx8DC up
to 64; ICGx5 for an SRAM pin). Sign-off limits the clock slew at a
register pin to 60 ps at TT. In trials, one ICGx5 driving a 65-register
queue row reached 184 ps at SS, an ICGx4 driving 33 registers 60.1 ps at
TT, an ICGx3 driving 20 registers across the AXI slave 59.9 ps at TT, and
49 to 64 registers on an ICGx8DC 71 to 82 ps at SS, which keeps under the
limit at TT. When gates were
instead hung on the finished tree in a leaf buffer's place, dozens of
them loaded single parent nets and the gated registers arrived up to
56 ps after the free ones. The SRAM clock pins that no gate drives, the
elastic write pins on the hrx clocks, hang on copies of the nearest leaf
buffer. The trees' targets hold over all sinks, gated or not. Every gate
is open in shift, so every tree is complete there. No slew limit on clock
paths is set beyond the library's.

12 Sign-off and measurement
===========================

The sign-off command judges the level dmttx_lane in modes func and shift,
at 800 MHz and at 900 MHz (section 15). The
limits in signoff/dmttx_lane.limits.toml hold the periods, uncertainties,
port budgets, drivers and loads, the cell ceiling, IR drop, the top routing
layer and the throughput goal. The targets and what measures each are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Target
     - Limit
     - Measured by
   * - setup and hold, both modes, slow and fast corners, 5% OCV
     - no violation
     - sign-off
   * - port budgets (host, AXI, DAC)
     - 2.57, 1.25, 0.81 ns
     - sign-off
   * - slew, capacitance, fanout, DRC, LVS, antennas
     - no violation
     - sign-off
   * - static IR drop
     - 3% per rail
     - sign-off
   * - throughput (FIGURE symbol_cycles, read as bench_symbol_cycles)
     - at most 36
     - testbench, test=workload
   * - core insertion and skew, gated sinks included
     - 350 ps, 80 ps
     - clock-tree script
   * - axi insertion, axi-to-core skew
     - 420 ps, 30 ps
     - clock-tree script
   * - hrx insertion
     - 350 ps
     - clock-tree script
   * - Gray pointer delay to first synchronizer, bit spread
     - 1,000 ps, 150 ps
     - pointer script (the pointer-skew report)
   * - last tone to first prefix sample at the pins
     - 88 cycles
     - latency script (tests/latency/run.sh) at n = 1, 20, 35 and 36, at
       1.25 ns and 1.1111 ns
   * - SLVT share of cells
     - at most 25%
     - project script on the netlist
   * - utilization, outline, keep-outs, pin sides and released pin
       places, macro orientation, chain ends, lengths and lock-up latches,
       routing layers
     - 52%, 1.6:1, section 9
     - floorplan check in CI
   * - scan shift through every chain, every reset port asserted, every
       clock gate's SE on scan_en
     - every bit shifts
     - scan shift simulation
   * - workload power at TT
     - at most 66.0 mW (800 MHz), 72.2 mW (900 MHz)
     - sign-off power and goals (power_mw)
   * - clock-gating setup and hold at every gate
     - no violation
     - sign-off slack; worst paths in the final report (gating.rpt)
   * - final netlist against the RTL
     - a whole proof
     - equivalence step of make signoff
   * - a closed clock gate changes a port
     - every closed gate caught
     - gate mutants (make gate-mutants)
   * - no control output unknown after reset
     - none
     - four-state simulation

The testbench prints FIGURE symbol_cycles X, the mean number of core cycles
per payload-carrying symbol at the pins over the sustained run. Figures that
rest on the typical-only SRAM views are estimates.

13 Clip counter
===============

Release 1.2 added the register CLIP_COUNT (doc/interface.rst, section 3)
and changed ID to 0x444D5402. It made the change as a functional ECO on the
routed database of release 1.1 (sections 13.3 and 13.4). Release 1.3 has
exactly the same function, with the change folded into the RTL and the lane
laid out again from it (section 13.5).

13.1 Counter and read path
--------------------------

The counter sits in cyclic_prefix beside the clip compare at the east edge,
on core_clk, in three register stages:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Register
     - Bits
     - Loaded at each core edge with
   * - u_cyclic_prefix.clip_flags_q
     - 4
     - one flag a sample, set when x > L or x < -L, loaded with sample_q
       and zero outside a payload symbol
   * - u_cyclic_prefix.clip_count
     - 32
     - the count plus the flags' sum (0 to 4), or 0xFFFFFFFF where that
       sum carries out of 32 bits, or the flags' sum alone after a clear,
       as dac_data takes the samples
   * - u_lane_regs.clip_count_q
     - 32
     - the count, on its way to the read multiplexer of lane_regs
   * - u_lane_regs.clip_clear
     - 1
     - a register write to 0x028 carried out at this edge

A read at core edge A2 therefore returns the count two core cycles old, and
a clear written at A2 takes effect at the next core edge, which also counts
that edge's samples. The count crosses the die from the east strip to
lane_regs through the one register stage, so each leg has a whole core
cycle. A core reset clears all four registers. The axi reset clears the request
and answer registers of lane_regs (section 2.3) but not these four, so a
CLIP_COUNT write that core carried out before it stays in effect. The
flags take the condition that zeroes sample_q, so the zero samples of a
window that started before a reset's release never count, whatever the
prefix macros still hold.

13.2 Size
---------

Synthesis of the patched RTL with the release's script gives the sizes in
the following table (release 1.2's ECO build; the folded RTL of release 1.3
gives the same 51,825 cells and 12,296 registers).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
   * - release 1.1 RTL
     - 51,065
     - 12,227
     - 9,238.1
   * - patched RTL
     - 51,825
     - 12,296
     - 9,313.2
   * - ECO logic (eco/clip_patch.sv) alone
     - 469
     - 69
     - 59.7

The whole-design difference (760 cells) is larger than the ECO logic,
because a new synthesis restructures the read multiplexer and shares the
clip compare differently. The ECO logic is the part that the layout
receives.

13.3 Release 1.2: ECO method
----------------------------

No tool computes a functional patch here, so the patch logic is written
once by hand, in eco/clip_patch.sv, against the registers, macro pins and
nets of release 1.1's netlist, which eco/clip_patch.map names. The read
multiplexer of release 1.1 gives 0 at 0x028 and 0x444D5401 at 0x000, so
the patch ORs the count into each ans_rdata input at 0x028 and turns over
bits [1:0] at 0x000, and leaves the old multiplexer in place. The flags
repeat the word select and the two compares of each sample from the prefix
macros' read pins, since the netlist keeps no names for the release's own
compare nets. The equivalence proof of the final netlist against the
patched RTL, and sign-off's equiv and rtl checks, show that the patch
equals the change.

The ECO stage of release 1.2 (eco/eco.mk at that release's commit) ran
after make final:

1. eco/prepare_src.sh applies eco/clip_count.patch to a copy of rtl/, tb/,
   model/ and tests/ in build/eco/src, which synthesis turns into the ECO's
   reference netlist (files.synth).
2. Synthesis of eco/clip_patch.sv with budgets from eco/clip_patch.sdc, and
   eco/import_patch.py, which writes the database edits.
3. eco/clip_eco.tcl removes the fill cells, adds the cells, swaps the new registers to scan flops,
   places each new cell at the mean of the cells it connects to and
   legalizes it with every release cell locked, hangs each register on the
   nearest leaf of the core tree (six at most a leaf), stitches the
   registers of cyclic_prefix and of lane_regs into the nearest core link
   of two different chains, takes each register's scan enable from the
   branch of its nearest release register (two new registers a branch at
   most, and no branch above the tree's fanout of 24 and one), repairs
   slew and setup with the release cells held, and routes every net with
   a new or moved pin.
4. eco/clip_hold.tcl repairs hold on parasitics extracted as sign-off
   extracts them, since the new sinks move their leaves' arrival by a few
   ps, which the release's parasitics of those leaves do not show, then
   fills and writes the views. The final report and the
   GDS merge follow as in release 1.1. The fill cells are placed again;
   sign-off's frozen check counts no fill cell as added or removed.

The new registers lengthen two chains by 36 and 33 flip-flops, so the
chains of release 1.2 differ by up to 36 flip-flops (2.4% of their mean)
instead of one. The floorplan check holds them to the 5% of the
requirements.

13.4 Release 1.2: ECO targets
-----------------------------

Release 1.2's sign-off configuration, signoff/dmttx_lane_eco.toml, included the same
locked limits and release 1.1's goals, and its [frozen] table compares the
ECO's layout with release 1.1's final DEF for ports, pins, pin order,
outline, placement and clock tree. Only the 69 new registers are excepted,
as new sinks of the core tree. Its own goals follow from the method:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Goal
     - Derivation
   * - cells_moved
     - 0
     - every release cell is locked from the first edit to the views
   * - cells_added
     - at most 516
     - the 469 cells of the ECO logic and 10% of them (47) for repair:
       buffers on the 48-load word select and the other new high-fanout
       nets, and hold buffers on the new scan links and on release paths
       whose leaf took new sinks
   * - cells_removed
     - 0, by the stage's own report
     - the patch leaves no release cell without loads

Every target of release 1.1 held on the ECO's layout, measured as in
section 12, and three checks were added: the clip count run of the patched
testbench on the ECO's final netlist, a proof of the counter's saturation
(tests/clip_count), and the release 1.1 database check, which compared the
SHA-256 of the rebuilt build/flow/final/final.def with
runs/release_1_1_final_def.sha256.

13.5 Release 1.3: the counter in the RTL
----------------------------------------

Release 1.3 applies eco/clip_count.patch of release 1.2 to rtl/, tb/ and
tests/. The folded rtl/ and tb/ equal the patched copy that release 1.2's
ECO synthesized. The ECO stages, their configuration and the release 1.1
targets leave the head, which builds one design. make signoff lays out the
folded RTL from synthesis to GDS with release 1.1's floorplan, pins, power
grid, tree, clock gates and scripts, and the flow places the counter's
logic with the rest. The pins keep release 1.1's places exactly (section
9.3); left to the pin script, the new netlist moved 236 of the 246 signal pins
along their edges (run r36). Its 69 registers hang on the core tree and are stitched into the
chains like every other register, so the chains are equal again (section
2.2). The ECO's patch logic repeated the clip compares from the prefix
macros' read pins, which cost release 1.2 16.9 ps of setup at SS. The
folded RTL shares the compare of the clip stage, so that cost goes.

Every target of sections 12 and 13.1 applies to release 1.3, and the proof
of the counter's saturation (tests/clip_count) runs in CI and in make
signoff. The clip count checks of the testbench join one of the twelve
runs, since the sign-off bench allows twelve (section 14).

14 Testbench clocks
===================

The testbench takes every clock from the core period that the sign-off
passes to each run (``+period_ns``). The clocks are listed in the
following table, for a core period T.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Clock
     - Period
     - Edges
   * - core_clk
     - T
     - edge k at k T / 2, rounded once to the 1 ps step, so that no
       rounding builds up over a run
   * - axi_clk
     - 2 T
     - toggles at every core rising edge
   * - hrx0_clk to hrx3_clk
     - 32 T / 7, divided by 1 + offset x 1e-6
     - edge k at the lane's start phase plus k half periods, the phase a
       fixed fraction of the nominal period

The nominal host period equals the elastic read cadence of 7 word slots per
32 core cycles, so a lane's ppm offset is its offset against the read
slots at every T. Every run measures each lane's achieved offset over the
run, from its rising edges and the core's, and fails where it lies more
than 2 ppm from the offset set. The offset-and-skew run sets +100, -100,
+40 and -70 ppm. Release 1.2's testbench used a fixed nominal of 5.714 ns,
50 ppm fast against 5.7143 ns, so that run reached +150 and -50 ppm, and
a half period of 0.5556 ns rounded to the step would have put the core
about 800 ppm off at 1.1111 ns.

Every reset pulse holds for 100 core cycles, which is 100 ns or more over
the periods of 1.0 to 1.25 ns, and is released a quarter period after a
core rising edge. The watchdog of each run scales with T, so a run has
the same number of cycles at every period. The runs print a checksum of
the DAC stream, which is the same at 1.25, 1.1111 and 1.0 ns for every
run (run r35).

15 900 MHz grade
================

Release 2.0 adds a faster grade of the same block, a drop-in in the same
outline with the same pins. One layout serves both grades. It is built at
the 900 MHz grade with release 1.3's RTL, floorplan, pins, power grid,
trees, clock gates and scripts, and it is signed off at 800 MHz and at 900
MHz. The clocks of the 900 MHz grade are listed in the following table.

=============  ===================================  =================
Clock          Period                               Setup uncertainty
=============  ===================================  =================
core           1.1111 ns (900 MHz)                  37.5 ps
axi            2.2222 ns (450 MHz)                  75 ps
hrx0 to hrx3   5.078 ns (196.875 MHz + 100 ppm)     171.4 ps
all, shift     10 ns                                300 ps
=============  ===================================  =================

The lane then sends 3.6 GS/s and carries up to 12.6 Gb/s of host words.
Uncertainty and port budgets keep the absolute figures of section 12, so
the DAC and frame-sync ports keep 263.6 ps inside the block, AXI 897 ps and
the host inputs 2.34 ns. Trees, pointers, the latency of 88 cycles (83
used), the SLVT share, IR drop, outline and routing layers keep their
limits.

15.1 Build and sign-off
-----------------------

The constraints take the grade from SPEED_GRADE. The flow's stages always
run at 900 MHz (LAYOUT_GRADE in the Makefile), and each sign-off mode
passes its grade in its vars, so no run depends on the caller's
environment. The two configurations are listed in the following table.

==========================  ==============================  ==============================
Item                        800 MHz                         900 MHz
==========================  ==============================  ==============================
configuration               signoff/dmttx_lane.toml         signoff/dmttx_lane_900.toml
name                        dmttx_lane                      dmttx_lane-900
design file (bench clocks)  design.json (1.25 ns)           design_900.json (1.1111 ns)
SPEED_GRADE in both modes   800                             900
goals beyond the limits     power_mw at most 66.0           power_mw at most 72.2, each
                                                            clock's period at most the
                                                            grade's
==========================  ==============================  ==============================

Both include the locked limits and signoff/dmttx_lane.common.toml, which
holds the macros, scan ports, allowances and crossings. The limits bound
every clock by its 800 MHz period, so the 900 MHz configuration adds goals
on the figures period_core_clk_ns, period_axi_clk_ns and period_hrx0_clk_ns
to period_hrx3_clk_ns. make signoff runs both configurations, then the
clock-tree and pointer checks with each grade's constraints on that run's
parasitics, and the latency and four-state reset benches at 1.25 ns and at
1.1111 ns. Scan shift, SLVT, the floorplan check, the clip proof and the
final-netlist proof do not depend on the period and run once.

15.2 Power
----------

The workload power at 900 MHz must stay at or below 72.2 mW: the 66.0 mW
of the 800 MHz goal with all but the 15 mW that the limits fix for the
macros and the 1.32 mW of leakage scaled by 9/8. The limits fix each
macro at its 800 MHz figure of 1.5 mW, so the sign-off at 900 MHz leaves
out about 1.9 mW of macro power, which the documents add as an estimate.
The same layout, timed at 800 MHz, must still sign off with its 66.0 mW
goal.

15.3 Margin
-----------

Release 1.3's trial at 900 MHz (run r34) placed the folded RTL and built
its trees with every margin in, and found no failing endpoint. The paths
nearest the period are the matcher decode loop, the IFFT butterfly
products, the gearbox's block select into the matchers' staging registers
and the DAC ports. r34 proposed a change for each class, within the
matchers' three-stage loop and the 5 spare cycles of latency. The layout of
release 2.0 met the period without them (README, section 2), so the RTL is
release 1.3's.

16 Spare cells
==============

Release 2.1 lays the lane out again at the 900 MHz grade with groups of
spare cells across the standard-cell area, so that a later change to a
lane already in a chip's masks can be made in metal alone, on M2 to M7 and
their vias, with the base layers reused. RTL, function, pins, abstract,
outline, power grid, clock structure, constraints and both grades'
sign-off configurations are release 2.0's. The settings are in the
"Spare cells" block of flow/settings.tcl, and flow/spares.tcl builds the
groups.

16.1 Groups
-----------

Each group is one cluster of 18 cells in two abutting rows. Its mix is
sized for the changes that a block usually takes in metal: a changed
control term, a new status or enable bit with its register and read path,
or a changed compare, with buffers and inverter pairs for the hold repair
that such a change needs. The cells of a group are listed in the
following table.

==============  =====  ===================  =====================================
Cell            Count  Master               Connection
==============  =====  ===================  =====================================
dff0, dff1      2      SDFHx1, RVT          D tied low, SE on scan_en, CLK on a
                                            clock, SI and QN in a scan chain
nand0 to nand3  4      NAND2x1              inputs tied low, output open
nor0 to nor3    4      NOR2x1               inputs tied low, output open
inv0, inv1      2      INVx1                input tied low, output open
aoi22           1      AOI22x1              inputs tied low, output open
oai22           1      OAI22x1              inputs tied low, output open
xor             1      XOR2x2               inputs tied low, output open
xnor            1      XNOR2x2              inputs tied low, output open
buf             1      BUFx2                input tied low, output open
tie             1      TIELOx1, LVT         drives the group's net spare_K_low
==============  =====  ===================  =====================================

The gates take the size and threshold that the design's own logic uses
most: the synthesized netlist holds 353 NAND2x1 in RVT against 87 in LVT,
and XOR2x2 and XNOR2x2 rather than x1. In the groups over the matchers,
the gearbox, the IFFT and the clip stage (spare_lvt_regions) they are
LVT, since a change there runs on the paths nearest the period. No group
uses a cell that synthesis is barred from. A group covers 8.316 um by two
rows, 2.245 um2.

16.2 Grid and reach
-------------------

The groups stand on a grid of 22.6 by 19.2 um from (12.6, 11.1) um, eight
columns by six rows. The centres of its cells over the matchers, the IFFT,
the gearbox and the register file (spare_dense_regions) carry a group of
their own, and four extra points stand where the grid's east column cannot:
two beside the DAC strip, which reach the DAC port registers, and one at
each east corner, above and below the prefix buffers. A group that would
touch a macro's halo, the DAC strip or the core's edge moves along its
row, by at most half the x pitch. The grid's cells leave every site within
14.8 um of a group's centre before that move, and on the release layout
the largest distance from a site to a group's centre is 14.91 um, at
(159.60, 78.17) um, with no point dropped and no group more than 4.7 um
from its point (floorplan check, r53). The DAC port registers lie within
7.6 um of a group, and each lane's elastic read logic within 8.9 um.

A group is named after its point's index: base points row by row from the
south-west, then the dense points, then the extra points. The floorplan
places and fixes every group cell before global placement, so the placer
packs the logic around them. The groups add 1,224 cells and 152.7 um2.

16.3 Connections
----------------

Each group's tie cell holds every gate input and both flip-flops' D low
on the net spare_K_low. The gates, the tie cells and the tie nets are
dont_touch, so that timing repair, threshold recovery and buffering leave
them alone. The flip-flops are not dont_touch. Their SE pins go on scan_en
when they are created, so they shift like every other scan flip-flop. After
the first global placement each takes the clock that most of its 12
nearest registers take; a clock that no group wins goes to the group
nearest to its registers' centre, so that axi and each host clock have a
pair. The scan stitcher then takes them into the chain section of their
domain, and the tree builder and hold repair treat them as every other
sink. The sign-off configurations have no entry for the spares.

16.4 Reserve
------------

A change in metal alone can neither resize a cell nor change its
threshold, and one spare gate 15 um away costs about 50 to 60 ps at SS.
Release 2.0's threshold recovery stopped at +80 ps after the tree and left
the matcher decode loop, the IFFT butterflies, the clip stage and the
matcher configuration paths at about +50 ps at 900 MHz after routing. The
margins of each stage are therefore set so that paths between registers
keep about 100 ps at SS at 900 MHz after routing, as listed in the
following table.

=====================  ===============  ==================================
Stage                  Setup margin     Timing
=====================  ===============  ==================================
placement repair       150 ps           estimated wires, ideal clocks
tree, and recovery     140 ps           estimated wires, built tree
global route           110 ps           global routes
routed ECO, recovery   100 ps           extracted wires
=====================  ===============  ==================================

Hold repair keeps each stage's margin, and a second pass may take setup
slack down to 50 ps on the ends that the first left short. The frame-sync
input is such an end: its budget leaves it under the reserve, and with the
stages' margins alone it missed hold at FF by 0.6 ps. Ports keep their
budgets' slack and are not part of the reserve.

On the release layout (r53) the worst path between registers keeps
+99.3 ps at SS at 900 MHz, an IFFT butterfly product, and +238.2 ps at
800 MHz; the matcher decode loop keeps +100.0 ps, the matcher
configuration paths +100.6 ps and the clip stage +100.5 ps, so every path
class keeps more than one spare gate's cost. The frame-sync input keeps
+89.1 ps. The reserve took the SLVT share from 2.76% to 4.03% and the
workload power from 58.12 to 58.55 mW at 800 MHz and from 63.35 to
63.83 mW at 900 MHz (runs/r52_release_2_1.rst, sections 4 and 5).

16.5 Checks
-----------

The floorplan check counts the groups and each group's cells and masters,
their fixed places against the grid, the tie connections, the flip-flops
on scan_en, on a clock and in a chain of their own domain, dont_touch on
the gates, the tie cells and the tie nets (from the place stage's spare
report), and the largest distance from a site to a group. CI plants a
removed group, a spare flip-flop's SE left undriven, an SE tied low, a
movable spare cell and a gate without dont_touch, and each must fail its
item. tests/clock_tree counts the spare sinks of each tree, and
tests/reserve gives the worst setup slack by path class at each grade.
flow/spare_report.tcl writes the spare-cell report of the final layout for
the hand-off: each group with its place and cells, each flip-flop's clock
and chain position.

17 Release 2.2: the clip interrupt in metal
===========================================

Release 2.2 adds an interrupt on clipping to the lane. It is made in metal
alone on release 2.1's routed database: spare cells of section 16 are
wired into the logic with new wires on M2 to M7 and their vias, and the
base layers and M1 stay those of release 2.1. Pins, abstract, outline,
power grid, clock tree and constraints are release 2.1's. The figures of
this section come from the working build (run r60), and the clean sign-off
run r62 rebuilt the same layout (final DEF SHA-256 d1d9622ad633bab0...)
and gave the same figures unless a sentence says otherwise. Sections 17.2
to 17.7 describe release 2.2 as built at commit ce4c138, whose make targets
they name. Section 17.8 gives how the later releases carry the interrupt.

17.1 Function
-------------

EVENTS[6] (clip) is set by every limited sample that CLIP_COUNT counts.
The sample reaches dac_data at a core edge, and the bit is set at the next
core edge. It is cleared by writing 1 to it with wstrb[0], and a new event
wins over a clear at the same edge, as for the other events. IRQ_ENABLE[6]
is read and written under wstrb[0] and resets to 0. irq stays the OR of
EVENTS and IRQ_ENABLE, now over bits [6:0], registered in core and again
in axi. A core reset clears both new bits, and an axi reset leaves them.
ID reads 0x444D5403. The register bits and the timing of a clear against
the samples around it are given in doc/interface.rst, sections 3 and 4.1.

17.2 RTL
--------

The change to the RTL is the patch eco/clip_irq_rtl.patch. ``make
metal-src`` applies it to a copy of rtl/, tb/, model/ and tests/ in
build/metal/src, and ``make metal-synth`` synthesizes that copy with the
release's script to build/metal/synth/dmttx_lane.v. That netlist is the
reference of the sign-off's netlist checks and guides the final-netlist
proof, and it is never laid out. The three new registers are listed in the
following table, all on core_clk with the synchronous core reset.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Register
     - Reset
     - Loaded at each core edge with
   * - u_cyclic_prefix.clip_event_q
     - 0
     - the OR of clip_flags_q[3:0], so it is set at the edge that puts a
       limited sample on dac_data, and leaves cyclic_prefix as clip_event
   * - u_lane_regs.events_q[6]
     - 0
     - clip_event_q, or the bit itself where no clear of bit 6 is carried
       out at this edge
   * - u_lane_regs.irq_enable_clip_q
     - 0
     - wdata[6] where a write to 0x014 with wstrb[0] is carried out at this
       edge (do_write), and the bit itself otherwise

lane_regs widens events_q to 7 bits and takes irq_core from the seven
events and enables. IRQ_ENABLE[6] is not part of the bank irq_enable_q[5:0],
which stands behind a clock gate with the other configuration registers
(section 2.4). It is a register of its own on the free-running core clock
with a load enable, because the spare flip-flop that holds it in the layout
is on an ungated leaf of the core tree. With the bit in the gated bank, the
final-netlist proof left exactly that register undecided at the end of its
600 s budget (r60). With the RTL as built, the proof passes in about 30 s.
The function at the ports and registers is the same either way, since the
clock gate saves power only.

17.3 Spare cells used
---------------------

flow/metal_change.tcl holds the change by name: the nets of release 2.1
that it joins, each with the master that must drive it, the gates and
flip-flops with their inputs, the RTL register that each flip-flop holds,
and the three pins of release 2.1 that move onto the new logic.
flow/metal_eco.tcl checks every named net against its driver, takes the
groups of release 2.1's spare report whose flip-flops are on core_clk
(1,134 cells), stops if one of those flip-flops is behind a clock gate,
and gives each gate the free cell of its kind nearest to the nets that it
joins, in four rounds. An inverter may
be taken from an INVx1 or from a NOR2x1 whose B input stays on the tie
net.

The change uses 24 cells of three groups, as listed in the following
table.

=========  =========  ============  =====  ==============================================
Group      Threshold  Centre (um)   Cells  Logic
=========  =========  ============  =====  ==============================================
spare_37   LVT        125.6, 88.0   9      clip_event_q and EVENTS[6]
spare_62   LVT        114.3, 97.5   12     IRQ_ENABLE[6], the clear of EVENTS[6], the irq
                                           term and ID bit 0
spare_36   RVT        103.0, 88.0   3      bit 6 of the read multiplexer
=========  =========  ============  =====  ==============================================

Release 2.1 placed the clip flags (u_cyclic_prefix.clip_flags_q[3:0]) at
x = 121 to 123 um and y = 85 to 88 um, beside the clip counter and
lane_regs, about 55 to 60 um from the DAC port registers at x = 176 to
183 um and y = 54 to 56 um. The group nearest to the nets that
clip_event_q joins is therefore spare_37, 4.2 um from the flags, and not a
group beside the DAC strip. The outlook of release 2.1 expected the event
to cross 100 to 140 um from the DAC strip through a spare buffer. As built
it crosses about 15 um and needs no buffer.

The nets of release 2.1 that the change joins are given in the following
table, with the master that the script requires of each net's driver.

==================  ====================  ========  =========================================
Signal              Net                   Driver    Meaning
==================  ====================  ========  =========================================
clip_flagN_n        _000407_ to _000410_  SDFHx1    QN of clip_flags_q[N], N = 0 to 3
core_reset          net1688               BUFx3     core reset, asserted high
core_reset_n        net1710               INVx5     its complement
strobe0             net1095               INVx2     wstrb[0] of the request
strobe0_n           _016983_              INVx2     its complement
wdata6_n            _000311_              SDFHx1    QN of u_axi_slave.req_wdata[6]
events_write        _041811_              AND3x1    write to EVENTS carried out
irq_enable_write    _041807_              AO21x1    write to IRQ_ENABLE carried out
irq_enable_write_n  _041808_              INVx1     its complement
events_read_n       _029298_              NAND2x1   read select of EVENTS, active low
irq_enable_read_n   _029297_              INVx1     read select of IRQ_ENABLE, active low
id_read_n           _029192_              NAND2x1   read select of ID, active low
irq_none_345        _017786_              OA332x1   no enabled event among bits 3 to 5
read6_zero          _042090_              AND3x1    holds read data bit 6 at 0
read0               _048262_              OR2x2     a term of read data bit 0
==================  ====================  ========  =========================================

The spare flip-flops (SDFHx1) have only a QN output. Each stores the
RTL's value, with D driven in the RTL's polarity, and the logic takes QN as
the complement. A used flip-flop keeps SE on scan_en, SI, its clock and its
place in the chain, and its QN net keeps the next SI as a load. The gates
and the value of each new net are given in the following table, with e
for EVENTS[6], en for IRQ_ENABLE[6] and c for clip_event_q. Each gate
drives a new net of its own name with the prefix ``metal_``
(build/metal/change/spares_used.rpt).

====================  =============  ===============  ==================================================
Gate                  Cell           Spare cell       Output
====================  =============  ===============  ==================================================
clip_any01            NAND2          spare_37_nand2   clip flag 0 or 1 set
clip_any23            NAND2          spare_37_nand0   clip flag 2 or 3 set
clip_none             NOR2           spare_37_nor0    no clip flag set
clip_event_next       NOR2           spare_37_nor2    D of c: a flag set and no core reset
clip_event            flip-flop      spare_37_dff1    c
events_clip_hold      AOI22          spare_37_aoi22   c, or e without a clear of it
events_clip_next_n    NAND2          spare_37_nand1   complement of events_clip_hold, high in a core reset
events_clip_next      NOR2 as INV    spare_37_nor1    D of e
events_clip           flip-flop      spare_37_dff0    e
clip_clear_n          NAND2          spare_62_nand0   no write to EVENTS with wstrb[0]
clip_clear            NOR2           spare_62_nor0    a write to EVENTS with wstrb[0] and wdata[6]
enable_clip_write     NOR2           spare_62_nor2    a write to IRQ_ENABLE with wstrb[0]
enable_clip_write_n   NAND2          spare_62_nand2   its complement
enable_clip_select    OAI22          spare_62_oai22   wdata[6] at such a write, en otherwise
enable_clip_next_n    NAND2          spare_62_nand1   complement of enable_clip_select, high in a core reset
enable_clip_next      NOR2 as INV    spare_62_nor1    D of en
irq_enable_clip       flip-flop      spare_62_dff0    en
irq_clip_n            AOI22          spare_62_aoi22   low when irq_none_345 is high and e and en are not
                                                      both set
irq_none_3456         INV            spare_62_inv0    no enabled event among bits 3 to 6, to
                                                      _074654_/A2
read0_n               NOR2 as INV    spare_62_nor3    complement of read0
read0_new             NAND2          spare_62_nand3   read0 or the ID select, to _089903_/B2
read6_clip            OAI22          spare_36_oai22   e at the EVENTS select or en at the IRQ_ENABLE
                                                      select
read6_other           INV            spare_36_inv1    complement of read6_zero
read6_zero_new        NOR2           spare_36_nor3    read6_zero and not read6_clip, to _089902_/B
====================  =============  ===============  ==================================================

Three pins of release 2.1 move onto the new logic, as listed in the
following table.

==============  ===================================  ==========  ========================
Pin             Cell                                 From        To
==============  ===================================  ==========  ========================
_074654_/A2     AOI21 before the D of irq_core       _017786_    metal_irq_none_3456
_089902_/B      NOR2 of the data of ans_rdata[6]     _042090_    metal_read6_zero_new
_089903_/B2     AO33 of the data of ans_rdata[0]     _048262_    metal_read0_new
==============  ===================================  ==========  ========================

dont_touch is cleared on the 24 used cells, of which the three flip-flops
never had it. The tie net spare_K_low of each used group loses it while
the pins move and gets it back afterwards (DR21), so the free cells and
every tie net stay as section 16.3 leaves them. The
three NOR2 cells used as inverters keep B on their tie net.

17.4 Nets and layers
--------------------

The change list (build/metal/final/changes.rpt, written by
flow/metal_changes.py from release 2.1's final DEF and the changed one)
counts 46 changed nets. 21 are new (``metal_*``), and 24 nets of release 2.1
gain or lose pins: the three tie nets, the QN nets of the three used
flip-flops, 15 logic nets, and net1095, net1688 and net1710. net3780 gains
no pin and is only routed again, since the router moved it to make room
beside net1095. No cell is added, removed, moved or resized, fill and tap
cells included, and components, pins and special nets are unchanged.

The changed nets are routed again on M2 to M7 with vias V1 to V6, and no
wire or patch is drawn on M1 (checked by flow/metal_changes.py). The
detailed route ends with 0 violations, 0 wiring faults and 0 antenna
violations. The change list names M1 among each changed net's layers,
because every connection to a cell pin is a VIA12 whose lower enclosure
lies on M1 (DR26).

The masks are compared with release 2.1's GDS by tests/mask_list, with
KLayout. Every layer below M1 is equal. New geometry lies on 12 masks: V1,
M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. On M1 the via cells are
placed at new points, but the merged M1 geometry is identical (XOR area
0), so M1 needs no new mask.

17.5 Timing through the change
------------------------------

flow/metal_paths.tcl times the worst path through each used cell with the
final extracted parasitics and the flow's timer, setup at SS and hold at
FF in func with the constraints' derates (build/metal/final/paths_800.rpt
and paths_900.rpt). The worst path through each part of the change is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Part (cells)
     - Worst setup path
     - Setup at SS, 800 MHz (ps)
     - Setup at SS, 900 MHz (ps)
     - Hold at FF, both grades (ps)
   * - clip_event_q (5)
     - u_rst_core.stage2_q to spare_37_dff1/D
     - +725.4
     - +586.5
     - +35.7
   * - EVENTS[6] (6)
     - u_axi_slave.req_addr[4] to spare_37_dff0/D
     - +540.1
     - +401.2
     - +44.1
   * - IRQ_ENABLE[6] (6)
     - u_axi_slave.req_addr[4] to spare_62_dff0/D
     - +500.3
     - +361.4
     - +39.1
   * - irq term (2)
     - u_lane_regs.events_q[3] to u_lane_regs.irq_core/D
     - +873.1
     - +734.2
     - +48.7
   * - read bit 6 (3)
     - u_axi_slave.req_addr[10] to u_lane_regs.ans_rdata[6]/D
     - +378.4
     - +239.5
     - +73.4
   * - read bit 0, ID (2)
     - u_axi_slave.req_addr[10] to u_lane_regs.ans_rdata[0]/D
     - +380.8
     - +241.9
     - +101.1

The worst setup slack through the change is +239.5 ps at SS at 900 MHz
(+378.4 ps at 800 MHz), on bit 6 of the read multiplexer, and the worst
hold slack is +35.7 ps at FF at the D of clip_event_q at both grades.
Every part keeps more than the reserve's 100 ps, so no spare buffer was
needed. The flow's final report gives the layout's worst slacks as before
the change: setup +88.9 ps at SS at 900 MHz, at the frame-sync input, and
hold +15.8 ps at FF.

17.6 Reserve before and after
-----------------------------

tests/reserve times release 2.1's layout and the changed one at SS with
the layout tool on the flow's extracted parasitics, and
tests/reserve/compare.py sets the two runs side by side by class. The worst
slack of each class is given in the following table.

================================================  ==========  ==========  ==========  ==========
Class                                             900 MHz,    900 MHz,    800 MHz,    800 MHz,
                                                  before      after       before      after
                                                  (ps)        (ps)        (ps)        (ps)
================================================  ==========  ==========  ==========  ==========
u_gearbox block select into matcher staging       +101.2      +101.2      +240.1      +240.1
matcher decode loop                               +100.0      +99.9       +238.9      +238.8
IFFT butterfly products                           +99.3       +99.3       +238.2      +238.2
u_cyclic_prefix clip stage into sample_q          +100.5      +100.5      +239.4      +239.4
u_symbol_timer into u_reassembly_queue            +108.3      +108.3      +247.2      +247.2
u_gearbox inside                                  +881.4      +881.4      +1,020.3    +1,020.3
into u_tone_mapper                                +101.7      +101.7      +240.6      +240.6
matcher configuration from u_lane_regs            +100.6      +100.2      +239.5      +239.1
others                                            +101.9      +101.8      +240.8      +240.7
all classes                                       +99.3       +99.3       +238.2      +238.2
================================================  ==========  ==========  ==========  ==========

The worst path between registers keeps +99.3 ps at 900 MHz and +238.2 ps
at 800 MHz. Three classes fall, the decode loop by 0.1 ps, the matcher
configuration by 0.4 ps and the others by 0.1 ps, at both grades. At
900 MHz one more decode-loop endpoint lies under 100 ps (+99.9 ps). The
three used flip-flops add three endpoints to the others. The port ends are not part of the reserve. The
reserve step gives the frame-sync input +87.7 ps after the change against
+88.9 ps before at 900 MHz, 1.2 ps lower than the flow's final report
gives for the same end.

17.7 Sign-off and checks
------------------------

The configurations signoff/dmttx_lane_metal.toml (name dmttx_lane-metal,
800 MHz) and signoff/dmttx_lane_metal_900.toml (dmttx_lane-metal-900,
900 MHz) judge the changed layout against the patched copy and its
synthesis. Each names its own [files], which no longer stand in
signoff/dmttx_lane.common.toml (DR22). Their [frozen] table starts from
release 2.1's final DEF and keeps ports, pins, pin order, outline, base
layers and clock tree, with no layers entry (DR26), and goals hold cells
added, removed, resized and moved at 0. ``make signoff`` builds release
2.1, checks the SHA-256 of its final DEF, makes the change and runs both
configurations and every project step on the changed layout, the reserve
before and after included. ``make signoff-2.1`` signs off release 2.1's
own layout with signoff/dmttx_lane.toml and dmttx_lane_900.toml.

The checks of the change are listed in the following table, with their
result in the working build and the run of record.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Check
     - Result, r60
     - Result of record
   * - change script (flow/metal_eco.tcl)
     - 24 cells used, 45 nets routed again, 0 violations, 0 wiring faults,
       0 antenna violations
     - the same final DEF in r62
   * - floorplan check on the changed layout, with the spare report of
       the changed database (``make metal-spares``) and
       ``--spare-report-after``
     - passed, with 999 gates, 68 tie cells and 68 tie nets dont_touch
       and 136 flip-flops and 21 used gates without it
     - passed in r62, the same counts
   * - change list (flow/metal_changes.py)
     - 24 spare cells, 46 nets, no M1 wire, components, pins and special
       nets unchanged
     - the same in r62
   * - mask list (tests/mask_list)
     - layers below M1 equal, 12 masks changed, M1 XOR area 0
     - the same in r64, planted faults failing
   * - paths through the change (flow/metal_paths.tcl)
     - setup +239.5 ps at 900 MHz and +378.4 ps at 800 MHz, hold +35.7 ps
     - the same in r62
   * - reserve before and after (tests/reserve)
     - +99.3 ps at 900 MHz and +238.2 ps at 800 MHz in both, no class
       down by more than 0.4 ps
     - the same in r62
   * - final-netlist proof (tools/equivalence.sh) of
       build/metal/final/final.v against the patched RTL
     - proved, 1,753 compare points, 12,942 and 12,636 registers, 27 s
     - proved in r62, 50 s
   * - DRC of the windows that the changed nets touch
     - 18 of the 228 windows touched, all drawn by seeds 9, 5, 0, 15, 2
       and 6 together
     - every run PASS with 0 violations (r61)
   * - sign-off of dmttx_lane-metal and dmttx_lane-metal-900
     - not run in r60
     - SIGNOFF PASS, 30 and 29 checks passed (r62)

The proof is guided by the stages of the patched synthesis. In the
proof's copy of the netlist, the three used flip-flops carry the names of
the registers that they hold (build/metal/change/registers.txt), so that
each finds its partner. Without those names the proof gave no answer
after 510 s, with 588 registers left without a partner.

tests/drc_windows/change_windows.py lists the DRC windows that the changed
nets touch, 18 of the die's 228. The six seeds were picked from the clips
of seeds 0 to 20 so that together they draw all 18, and r61 is the record
of their full drc runs on the changed layout.

17.8 Release 2.3: the interrupt in the RTL
------------------------------------------

From release 2.3 on, the interrupt is part of rtl/ and tb/ (the patches of
eco/ applied as they stand, irq_enable_clip_q included), and the lane is
laid out again from them. eco/ keeps the patches, the two sign-off
configurations of release 2.2 and the make include of the change, and
flow/ and tests/ keep its scripts. None of them is part of the build or CI
of later releases; they run at commit ce4c138.
