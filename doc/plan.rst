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
rtl/lib/sync_cell.sv. Each pointer bit reaches its first synchronizer stage
within 1,000 ps, with at most 150 ps between the bits of one pointer. Paths
between axi and core are timed as synchronous paths.

2.2 Modes
---------

The two modes are listed in the following table.

=======  ==============================  =======================================================
Mode     Settings                        Behaviour
=======  ==============================  =======================================================
func     scan_en = 0, scan_mode = 0      mission mode at the periods of section 2.1
shift    scan_en = 1, scan_mode = 1      scan shift at 100 MHz (10 ns) on every clock port
=======  ==============================  =======================================================

scan_in[7:0] and scan_out[7:0] are tied low in the RTL, and the chains are
stitched after placement. A chain does not cross a clock domain: chains 0 to 2
are core, chain 3 is axi and chains 4 to 7 are hrx0 to hrx3. The first stage
of every synchronizer is kept out of the chains. Every clock gate is an
instance of rtl/lib/clock_gate.sv with its test enable on scan_en. In
scan_mode each reset synchronizer passes its reset port straight through. In
shift every port has a budget of 5.0 ns in and out.

2.3 Resets
----------

Each domain has its own active-low reset port: core_rst_n, axi_rst_n and
hrx0_rst_n to hrx3_rst_n. A port reset is asserted asynchronously and
released through rtl/lib/reset_sync.sv, two flip-flops with asynchronous
reset that are the only such flip-flops in the design. The synchronized reset
falls as soon as the port falls and rises on the second clock edge after the
port rises. Every other flip-flop has a synchronous reset or none, and a
flip-flop without reset is always written before its content is used.

What a reset of one domain alone does is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - Inside the domain
     - Effect on the other domains
   * - hrx i
     - Write side of lane i stops and discards host words, and its write
       pointer returns to 0.
     - The handshake clears the read side of lane i (section 4.1). If deskew
       is locked, lock is lost (event lock_lost), and the rows up to the
       next common marker after lane i restarts are lost. The other lanes,
       the registers and AXI are not affected. A running transmitter keeps
       its symbol timing and reports underrun while rows are missing.
   * - core
     - Every core register returns to its reset value: run = 0, the
       compositions uniform with k = 173, the clip levels 2047, the list
       lengths 0, active bank 0, events and irq enables 0, and the phase of
       the symbol timer dropped. The elastic read sides, deskew, the
       reassembly queue, the matchers and all pipelines are emptied. dac_data
       is 0 from the first core edge in reset until the first payload
       symbol. The SRAM contents are kept, but the reorder masks are cleared,
       so no old tone is transmitted.
     - The handshake stops and clears the write sides of all four lanes.
       AXI ready outputs are low, a request that AXI has accepted is
       answered with SLVERR and zero data, and irq is low.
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
long that takes, the longest being the elastic handshake at 21 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Reset
     - Must clear
     - Time needed
   * - any
     - every synchronous-reset flip-flop sees at least one edge
     - one hrx cycle, 5.7 ns
   * - hrx i
     - the read side sees the request level fall (2 core synchronizer
       stages and a register), and the fall of its acknowledge reaches the
       write side (2 hrx synchronizer stages and a register), before the
       write side may start again
     - 3 x 1.25 + 3 x 5.714 = 20.9 ns
   * - core
     - the write sides see the acknowledge fall and clear their pointers
       (3 hrx cycles), and the core pointer synchronizers settle on the
       cleared value (2 core cycles)
     - 17.1 + 2.5 = 19.6 ns
   * - core
     - the AXI slave sees the reset on an axi edge and answers a waiting
       request
     - one axi cycle, 2.5 ns
   * - axi
     - a list access already issued to the list macro completes before
       lane_regs can issue another (3 core cycles)
     - 3.75 ns

Resets may be asserted together and released in any order. A domain that
leaves reset first waits for the handshakes of the others. What is seen at
the ports in the first cycle after each reset ends is given in
doc/interface.rst.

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
and row 0.

3.3 Payload pacing
------------------

The line consumes payload at a rate fixed by the core clock and the
configuration. The host delivers payload at the line rate of
n (k0 + 64) / 64 + n (k1 + 64) / 64 bits per 36-cycle symbol, with n the
active list length. The testbench host paces its payload in core time, while
each host lane runs on its own offset clock.

The lane absorbs short-term wander of the delivery in the reassembly queue.
Counted from the first triple that the matchers load, the rows delivered may
run up to 8 rows behind the line-rate schedule (the start reserve) and up to
12 rows ahead of it (section 4.3). Beyond those limits the lane reports the
events below and goes on.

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
hrx<i>_clk and read on core_clk. It holds 64 word slots in 32 entries of two
slots. The entry format is given in the following table.

========  =================================  ==============================
Bits      Content                            Written
========  =================================  ==============================
[16:0]    slot 0, {valid, data[15:0]}        when wptr[0] = 0
[33:17]   slot 1, {valid, data[15:0]}        when wptr[0] = 1
[45:34]   unused                             not written (masked)
========  =================================  ==============================

The write pointer wptr and the read pointer rptr are 7-bit binary word
counters, an entry address in bits [5:1], the slot in bit 0 and a wrap bit in
bit 6. The write side writes every host word into slot wptr[0] of entry
wptr[5:1] under the write mask of that slot and then increments wptr. Each
pointer crosses to the other clock as a registered Gray code
(g = p xor (p >> 1)) through sync_cell, so that exactly one bit changes per
word. The core sees the fill as the synchronized write pointer minus rptr
(0 to 64 words), which lags the true fill by at most 2 words. When its own
view of the fill shows the buffer full, the write side discards the word
rather than overwrite an unread slot.

The read side works in read slots, 7 in every 32 core cycles, which is
exactly 175 MHz. A 5-bit accumulator adds 7 in every cycle, and a cycle is a
slot when the sum wraps past 31. The slot pattern is common to the four
lanes. The read side holds the current word of its lane in a head register,
which deskew consumes. The fill window keeps about 32 words in the buffer.
The head rules are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Head
     - Action
   * - empty
     - In a slot the next word is read into the head.
   * - idle, fill 30 or more
     - In a slot the next word is read and replaces the idle word.
   * - idle, fill below 30
     - The idle word is repeated: the slot passes without a read.
   * - idle, fill above 34
     - In a cycle that is not a slot the next word is read and the idle word
       is dropped, at most once between two slots.
   * - payload or marker
     - Held until deskew consumes it. Payload and markers are never dropped
       or repeated.

After the reset handshake the read side waits until the fill reaches 32 (the
start threshold) and then takes its first word at the next slot. Between two
slots every read and every deskew action is complete.

Host clock offsets of up to 100 ppm against the 175 MHz slot rate gain or
lose one word in about 10,000, and 47% of the words are idle, so the window
keeps the fill between 29 and 35 outside the deskew holds. A lane whose head
is held fills at one word per slot for at most the deskew hold limit of 24.5
slots (section 4.2), so a legal fill stays at or below 35 + 25 = 60 words. The
buffer is full at 64.

An elastic overflow is a core view of the fill of 62 or more. An underflow
is a slot in which a word must be read and the fill is 0. On either, event
elastic is set, deskew loses lock, and the read side starts again: rptr is
set to the synchronized write pointer, the head is emptied, and the read
side waits for the start threshold.

A reset of either side resets both sides through a handshake of two levels,
each through sync_cell. The write side drives a request level, high while
its domain is out of reset. The read side drives an acknowledge level, high
while core is out of reset and it sees the request high. While the
acknowledge is low the read side holds rptr at 0, keeps its head empty and
does not read. While the write side does not see both its own request and
the acknowledge high, it holds wptr at 0 and discards host words. Both
pointers therefore restart at 0 together, and the synchronized pointers have
settled on 0 before either side uses them (section 2.3).

4.2 Deskew
----------

Deskew looks at the four head registers. Until it is locked it discards
every payload head and holds every marker head, and it locks the first time
all four heads are markers. Locked, it pops one row when all four heads hold
payload. A lane that is ahead holds
its head until the others catch up, and its elastic fill absorbs the wait.

Deskew realigns at every marker. A marker head is held until all four heads
are markers, and then the four markers are consumed together and the next
row is marked row_first. A marker held for 112 core cycles (24.5 slots)
without the other three is dropped, and lock is lost if it was held. The
hold limit covers the skew budget of the following table.

==========================================================  =========
Part                                                        Words
==========================================================  =========
lane skew at the host                                       16
fill window (30 to 34) of two lanes                         4
window overshoot, one word on each lane                     2
host word slot and read slot quantization                   1
pointer synchronizer lag between lanes                      1
total                                                       24
hold limit                                                  24.5
==========================================================  =========

Because markers count payload words, clock offsets do not move the markers
against the rows. A lane drifts against the slot rate by up to one word in
10,000 slots, 0.77 words between lanes at +100 and -100 ppm over a marker
period at full loading (about 3,870 slots). The drift moves only the fill,
which the fill window corrects, and deskew realigns at every marker.

Lock is lost, and event lock_lost is set, when a marker reaches one head
while another head holds payload, when the hold limit expires, on an elastic
overflow or underflow, and on a reset of any hrx domain. Deskew then searches
again and relocks at the next common marker. STATUS.locked shows the lock.

4.3 Reassembly queue
--------------------

Rows wait for the gearbox in the reassembly queue of 32 rows, each with its
row_first bit, in flip-flops. A row enters only while the shaping side holds
accept high. A row popped while accept is low is discarded without an event.
A row that finds 32 rows in the queue is discarded and sets event overrun.
The queue hands out one row per cycle to the gearbox (valid and ready) and
shows its level (0 to 32) to the symbol timer.

The gearbox takes rows only while the matchers' staging registers have room.
Just before each triple load the staging registers are full and the queue
holds the rows that accumulated meanwhile, which is its highest level. Over
one triple the host delivers exactly the rows that the triple consumes, so
this level repeats at every load and equals the level at the first load. The
depth of 32 rows is derived in the following table at full loading (n = 36,
k0 = k1 = 173, 0.1157 rows per cycle), which is the worst case for every
part.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part
     - Rows
   * - start reserve, the level that the start decision requires
     - 8
   * - wait for the boundary: up to 35 cycles from the reserve to the
       decision in window cycle 24, then 12 + 36 - n cycles to the first
       amplitude (47 cycles at n = 36)
     - 6
   * - the triple that accumulates while the staging registers are full:
       its rows vary from one load to the next, because the load falls at
       another point of the window when 192 is not a multiple of n, by up to
       the rows of the idle part of one window (1.04 rows at n = 18)
     - 2
   * - wander of the elastic fill (29 to 35 words, 27 core cycles) and of
       the host's word slots (one word, 4.6 core cycles)
     - 4
   * - highest level in steady state
     - 20
   * - margin for a host ahead of the line-rate schedule
     - 12
   * - depth
     - 32

Below the level at a load the start reserve holds: the next triple is staged
8 rows (69 cycles at full loading) before the running one ends, so a host up
to 8 rows behind causes no underrun. The budget assumes that the first
dac_frame_sync pulse after run arrives before the reserve is reached. Each
8.64 cycles of later arrival raise the steady level by one row at full
loading and take that row from the margin.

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

The gearbox fills the staging registers of both matchers in chunks of up to
16 bits per cycle, and it holds the row being cut and one row ahead of it. A
staged triple loads into the decoders when the running triple has finished
(or none runs), which frees the staging registers for the next triple. The
cut does not depend on timing, so the output for a given payload and
configuration is deterministic.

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

The output of the step is amplitude 2a + 1 with the sign bit of the step. The
widths of the decoder are given in the following table. They hold for every
composition that sums to 64, with R at least 2^23 after every step.

==============  =====================  ======
Value           Range                  Bits
==============  =====================  ======
R               2^23 to 2^24           25
V               0 to R - 1             24
RECIP[r]        2^18 to 2^23           24
R * RECIP[r]    up to 2^47             48
q               2^17 to 2^24           25
C_j             0 to 64                7
b_j             0 to R                 25
width           2^17 to 2^24           25
s               0 to 6                 3
index pointer   24 to 198              8
==============  =====================  ======

Since q is at least 2^17, so is every width, and a step shifts in at most 6
bits. The pointer into I stays at or below 198 because the shifts of a block
add up to at most log2 M plus a small fraction, and M is largest at the
uniform composition (log2 M = 173.60).

Each decode step is pipelined over three stages: the boundary multiply (q and
every b_j), the compare that selects a, and the renormalization. Where the
multiply does not fit one stage, q is computed in stage 1 and b_j in stage 2
with the compare, and the loop stays three stages long. The three blocks of a
triple are interleaved, so each block steps every third cycle and the matcher
emits one amplitude per cycle. Within a triple the amplitudes of a matcher
come in the order block 0 step 0, block 1 step 0, block 2 step 0, block 0
step 1 and so on (index 3 step + block). Both matchers and the mapper advance
together, and the loop holds when no tone is due.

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
rule, and it gets k = 0, so its blocks carry only sign bits. Any k from 0 to
255 decodes as defined, but only a k at or below the rule keeps the map
one-to-one.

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
36 - n + e, so the last entry is always used in cycle 35. The entry is read
from the macro three cycles earlier (request register, macro access and
entry register). In its cycle the entry takes one amplitude from each
matcher, A_I from matcher 0 and A_Q from matcher 1, and the tone values are

.. code-block:: text

   I = sat((A_I * g + 16) >>> 5, -1440, +1440)
   Q = sat((A_Q * g + 16) >>> 5, -1440, +1440)

with A odd from -15 to 15, a 17-bit signed product and a 12-bit
two's-complement result. One gain step is 1/32 of an amplitude unit, and
gains up to 3073 do not saturate. The tone is written as tone t into the
reorder half of its window, into both copies, in window cycle
36 - n + e + L_map with L_map = 2 (product register, then rounding and the
write register). The last tone of every symbol is therefore written in
window cycle 37, which is cycle 1 of the next window, whatever n is. A tone
write belongs to the half of the window in which its entry was used. When a
list names a tone twice, the later entry's value stands. A list of length 0
maps no tone, takes no amplitude and gives a symbol of zero samples.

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
1440 keeps a margin of about 2 LSB. The
gains of the full-scale test case saturate every amplitude, and its worst
sign pattern peaks at 1738.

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
Each half has a 64-bit mask of the tones written in its window. A field
whose tone is not in the mask reads as zero. The mask of a half is cleared
in cycle 0 of the window that maps into that half, and both masks are
cleared by a core reset.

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

The IFFT takes four inputs per cycle in the order of section 6.1 and gives
its outputs in natural order. Its feed-forward commutators take 31 cycles,
and 17 pipeline registers are planned for the seven stages of butterflies and
twiddle multipliers (stages 1 and 2 need no multiplier, since their twiddles
are (1024, 0) and (0, 1024)). The IFFT latency D, from its last input to its
last output, is planned at 48 cycles.

6.3 Cyclic prefix, clipping and DAC word
----------------------------------------

The output commutator writes prefix word w (0 to 31) with the four samples
x[4w] to x[4w + 3], x[4w] in bits [11:0] and x[4w + 3] in bits [47:36]. Bits
[63:48] are unused. Consecutive symbols use u_prefix0 and u_prefix1
(fakeregfile_64x64) in turn, at addresses 0 to 31. A symbol is read as words
28 to 31 and then 0 to 31, one word per output cycle, which gives the 144
samples of the symbol, d[i] for i = 0 to 143, with the prefix x[112] to
x[127] first.

Each sample is clipped to the clip level L of the symbol's bank and rounded
to 10 bits:

.. code-block:: text

   y = clamp(x, -L, +L)
   d = sat((y + 2) >>> 2, -512, +511)

L is a 12-bit unsigned level. Levels from 2047 to 4095 clip nothing, since
no sample lies beyond +-2047. Output cycle j (0 to 35) of a symbol carries
dac_data[9:0] = d[4j], [19:10] = d[4j + 1], [29:20] = d[4j + 2] and
[39:30] = d[4j + 3]. dac_data is driven straight from the DAC port
registers, with no logic after them. Every cycle of a symbol that carries no
payload is zero.

7 Control
=========

7.1 Symbol timer and frame sync
-------------------------------

The symbol timer counts 36-cycle mapper windows from core reset on and
pulses win_start in cycle 0 of every window. The reorder half alternates from
one window to the next. If win_start is high in cycle t, the first four
samples of the symbol mapped in that window are on dac_data in cycle
t + OUTPUT_LATENCY, which is planned at 125 (section 8).

dac_frame_sync is sampled by a port register on every core edge. After run
is set, the first pulse sets the phase: if dac_frame_sync is high at core
edge E, the first samples of every later payload symbol leave the DAC port
register right after edge E + 36 j. To take the phase, the window in progress
holds its last cycle until the windows fall on that grid, which takes up to
35 cycles and does not shorten a window. STATUS.phased rises when the windows
are aligned. Later pulses on the grid are ignored. A pulse off the grid while
the phase is held sets event sync_off_grid and does not move the phase.
Pulses while the lane is stopped are ignored. The phase is dropped when the
lane is stopped and empty, and a restart takes it again from the first pulse
after run.

7.2 Start, stop and drain
-------------------------

The transmitter states are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - State
     - Entered
     - Payload rows
     - Symbols
   * - stopped
     - after reset, and when a drain or flush is complete
     - discarded
     - zero
   * - starting
     - run set while stopped
     - accepted from lock, taken from the first row_first on
     - zero
   * - transmitting
     - the start decision
     - accepted
     - payload
   * - draining
     - run cleared while transmitting
     - accepted until the triple being staged is complete, then discarded
     - payload until the running and staged triples are used
   * - flushing
     - run cleared while starting, or a drain with list length 0
     - as in draining
     - zero, while the staged amplitudes are decoded and dropped

While starting, the start is decided in window cycle 24 of every window. If
run is still set, the timer is phased, both matchers hold a staged triple and
the reassembly queue holds at least 8 rows (the start reserve), the next
window is the first payload window, and the first triple loads at once.

When run is cleared, the gearbox completes the triple that it is staging,
from payload rows. If no row arrives for 512 cycles, the rest of that triple
is filled with zero bits. Rows are then discarded. While draining, the
matchers finish the running triple and the staged one, and the windows stay
payload windows until both are used. The tones after the last amplitude of
the last triple are written as zero, without an underrun event. Samples are
zero from the next window boundary, and STATUS.stopped_empty rises once the
last payload symbol has left the DAC port register. A restart begins at the
first row after a marker. A run set again while draining takes effect after
the drain, with stopped_empty high for one cycle in between. Compositions
are written only while stopped with run = 0, because the block inputs in
flight are cut for the current k.

While transmitting, an entry that is due when either matcher has no
amplitude writes its tone as zero (a tone 0 entry writes nothing), sets
event underrun and takes no amplitude. The matchers resume when the next
triple is staged.

7.3 Table and clip swap
-----------------------

Each bank holds a tone list, its length and a clip level. The active bank is
used for new windows, and AXI reaches the other one, the shadow. A SWAP
request is refused when the shadow length is above 36: event swap_refused is
set and nothing changes. A SWAP request while a swap is pending is ignored.

A swap lands at the next decision point (window cycle 24) while the mapper
runs, that is while a payload window is being mapped or has been decided,
and the next window is then the first one mapped from the new bank.
Otherwise it lands at once, in the cycle after the request. When it lands,
STATUS.active_bank toggles, and the list, its length and its clip level
change roles together. Every symbol carries its bank bit down the pipeline,
and the clip stage uses the clip level of that bank.

SWAP reads 1 (pending) from the request until the last symbol mapped from
the old bank has passed the clip stage and left the DAC port register
(OUTPUT_LATENCY + 36 cycles after the start of its window), or until the
swap has landed when no such symbol is in flight. While the swap is pending,
AXI accesses to the shadow list, SHADOW_LENGTH and SHADOW_CLIP wait, so the
clip level of the old bank cannot change under its last symbols, and the
list macro that becomes the shadow is no longer read by the mapper when AXI
reaches it. After a swap the shadow holds the list that was active before,
and software rewrites it in full.

7.4 Status, events and interrupt
--------------------------------

STATUS shows locked, phased, transmitting (transmitting or draining),
stopped_empty, swap_pending and active_bank as live values. Six events are
kept in EVENTS: overrun, underrun, sync_off_grid, lock_lost, elastic and
swap_refused. An event is set by a one-cycle pulse of its source and cleared
by writing 1 to its bit. An event in the same cycle as its clear stays set.
The interrupt is irq = OR of (EVENTS and IRQ_ENABLE), registered in core and
again in axi. The register map and the access rules are in
doc/interface.rst.

8 Latency
=========

The latency from the last tone written into a reorder half to the first
prefix sample at the pins must be at most 88 cycles. The planned schedule is
given in the following table, in cycles of the mapping window (win_start in
cycle 0) and in cycles from the last tone write.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Step
     - Cycles
     - Window cycle
     - From last tone
   * - last entry used, gain product registered
     -
     - 35
     -
   * - rounding, saturation and tone write register
     -
     - 36
     -
   * - last tone written into both reorder copies
     -
     - 37
     - 0
   * - reorder read and IFFT input register (input cycle 0)
     - 2
     - 39
     - 2
   * - IFFT input cycles 1 to 31
     - 31
     - 70
     - 33
   * - IFFT latency D to the last output
     - 48
     - 118
     - 81
   * - output commutator and prefix write
     - 4
     - 122
     - 85
   * - prefix read, clip and round, DAC port register
     - 3
     - 125
     - 88

The total is 40 + D, so D must be at most 48. The plan uses the whole
budget, D = 48, and OUTPUT_LATENCY = 77 + D = 125. The schedule is the same
for every list length, because the last tone is always written in window
cycle 37. Every register that the IFFT saves lowers both figures by one.

The buffers are reused with margin under this schedule. The half written in
a window is read in its window cycles 38 to 69, while the window two later
clears its mask in cycle 72 and writes from cycle 74 on. A symbol is read
from its prefix macro in window cycles 123 to 158, and the symbol two later
writes the same macro from cycle 163 on.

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
rows, 0.054 um sites). The IFFT length moves the estimate most: N = 64 is
accepted if trial synthesis asks for it, and N = 256 cannot meet the latency
cap, since its input alone takes 64 cycles and its commutators 63 more.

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
pins keep their direction. The macro placement is given in the following
table.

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
north    axi_clk, axi_rst_n, the AXI4-Lite channels, irq          110    M5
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
M8, M9     block supply pins for the chip, both nets      1.0          21.6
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
the workload activity decides.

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
       estimate taken on M5. The SRAM clock pins hang on the register tree.
       The DAC port registers at the east edge, the farthest from the
       centre, are balanced with the rest.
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
its own delay buffers. Clock gates are instances of clock_gate only, with
their test enable on scan_en, so every tree is complete in shift. No slew
limit on clock paths is set beyond the library's.

12 Sign-off and measurement
===========================

The sign-off command judges the level dmttx_lane in modes func and shift. The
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
   * - core insertion and skew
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
     - latency script on test=lengths
   * - SLVT share of cells
     - at most 25%
     - project script on the netlist
   * - utilization, outline, keep-outs, pin sides, macro orientation,
       chains, routing layers
     - 52%, 1.6:1, section 9
     - floorplan check in CI
   * - scan shift through every chain
     - every bit shifts
     - scan shift simulation
   * - no control output unknown after reset
     - none
     - four-state simulation

The testbench prints FIGURE symbol_cycles X, the mean number of core cycles
per payload-carrying symbol at the pins over the sustained run. Figures that
rest on the typical-only SRAM views are estimates.
