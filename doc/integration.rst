..
   ==================================================================
   integration.rst   Placing, connecting and timing the lane on chip
   ==================================================================

=====================================
dmttx_lane integration notes
=====================================

dmttx_lane is one transmit lane of a shaped DMT optical transmitter,
hardened flat on ASAP7 as a block of 187.38 um by 118.26 um. It holds ten
SRAM macros and has one supply pair. It runs on an 800 MHz core clock, a
400 MHz AXI clock divided from it and four 175 MHz host clocks. The ports
and registers are specified in doc/interface.rst and the design in
doc/plan.rst.

This edition describes release 1.3. It has exactly the function of release
1.2, the register CLIP_COUNT included. The lane was laid out again from
RTL that holds the counter, with every signal pin where releases 1.1 and
1.2 have it, so the outline and the pins are unchanged and every figure
inside the block is new (section 1.1). Figures come from run r42 unless a
sentence names another run. r42 is ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean checkout of commit 7d9851a with an empty build
folder. Its sign-off command gave SIGNOFF PASS with 28 checks passed, and
all ten of the project's checks passed. r43 is ``make handoff THREADS=8``
and the release run (``signoff run signoff/dmttx_lane.toml --release``) in
the same checkout, which gave SIGNOFF PASS with 29 checks passed. An
earlier clean run of commit 828d889 (r39, r40) built the same final DEF;
its scan shift test stopped in its chain trace, which 7d9851a mended. Timing
corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), and power and IR drop
are taken at TT (0.70 V).

1 Views
=======

``make handoff`` brings the routed layout up to date and writes the views
below into build/handoff/, all from the final database
build/flow/final/final.odb and its parasitics. The views are those of
r43, which found every stage from synthesis to the final one up to date
and so wrote them from the layout that r42 signed off. They are listed in
the following table, with the sizes that the r43 log gives.

=========================  ==================================================  ============
File                       Content                                             Size (bytes)
=========================  ==================================================  ============
dmttx_lane.lef             abstract with outline, signal and supply pins,            40,768
                           and an obstruction on M1 to M9 over the whole
                           outline
dmttx_lane_func_SS.lib     timing model, func, SS                                   651,656
dmttx_lane_func_FF.lib     timing model, func, FF                                   657,141
dmttx_lane_shift_SS.lib    timing model, shift, SS                                  659,202
dmttx_lane_shift_FF.lib    timing model, shift, FF                                  665,196
final.gds                  layout with the standard cells merged in              96,392,260
final.v                    netlist without fill and tap cells                     8,232,799
final.spef                 parasitics of the routed layout                       98,390,045
func_SS.sdc                stand-alone constraints, func, SS                          9,824
func_FF.sdc                stand-alone constraints, func, FF                          9,710
shift_SS.sdc               stand-alone constraints, shift, SS                        19,582
shift_FF.sdc               stand-alone constraints, shift, FF                        19,468
pointer_skew.rpt           Gray pointer delay and bit spread at SS and FF            10,460
=========================  ==================================================  ============

The models are written without the driving cell of the block's
constraints, so the chip's drivers time the input arcs. ASAP7 has one set
of extraction rules, and both corners read the same SPEF. A chip timed flat
can read final.v and final.spef with the stand-alone constraints of the
mode and corner, which carry the exceptions that the block was signed off
with. Each file holds the port budgets' reference registers as the
project's constraints resolve them at its corner; they differ between SS
and FF, so one file can't serve both.

In r43 the stand-alone constraints were timed against the project's on the
hand-off netlist and final.spef, in both modes at SS and FF. All 246
signal ports were compared. Each is either timed or held by the case
analysis in both sets, apart from axi_wdata[31], which connects to no
cell, and the worst setup and hold slack of every timed port equals the
project's (largest difference 0.000 ps, tolerance 1.0 ps). In shift,
scan_en holds every clock gate's SE at 1, and the timer (OpenSTA) then
passes no rising clock through the gate, since the kit's Liberty gives
the rising delay only on an arc without a condition, which it disables
once a conditional arc's condition is known.
The shift files therefore free each such SE pin with ``set_logic_dc``
after the case analysis, and a chip that times the block flat in shift
must do the same (runs/r28_handoff_gates.rst). The comparison is
build/handoff/work/handoff_sdc.rpt, and the same folder holds the logs of
the views. The shift models carry setup and hold arcs on every scan_in
pin and a clock-to-output arc on every scan_out pin, the chain ends
behind clock gates included (tests/handoff_sdc/scan_arcs.py).

The kit ships LEF and Liberty for the SRAM masters fakeram7_64x28,
fakeregfile_32x46 and fakeregfile_64x64, but no layout. final.gds holds
them as empty cells of the same names, and sign-off took them as black
boxes through their LEF pins in DRC and LVS. ASAP7 has no LVS deck, so the
block's LVS traced metal and vias to the cells' pins and extracted no
device. The chip's DRC will see no geometry inside the ten
macro outlines, and the chip's LVS must declare the three masters black
boxes. If real SRAM layouts are merged in later, the block's DRC and LVS
must be run again with them. Fill and tap cells are in the GDS but not in
final.v, so the chip's LVS takes them as cells without logic.

1.1 Changes in release 1.3
--------------------------

Release 1.3 has the same function as release 1.2. CLIP_COUNT stays at
0x028 and ID at 0x444D5402 (doc/interface.rst, sections 2.1 and 3), so
software sees no difference between the two releases. The counter is now
part of the RTL, and the lane was laid out again from synthesis to GDS
with release 1.1's floorplan, power grid, clock gates and scripts
(doc/plan.rst, section 13.5).

For the chip the block's outside is that of release 1.2. Every signal pin
is placed and fixed where release 1.1 placed it (flow/pin_placement.tcl,
doc/plan.rst, section 9.3), and the floorplan check found none of the 246
moved (released_pins, r42). The r43 abstract is identical byte for byte
to release 1.2's, so the outline, the pins' names, directions, layers,
shapes and places, their order along each edge, the supply pins and the
obstructions are all unchanged. The PINS section of the r42 DEF equals
release 1.2's in every layer, shape and place, and the ten macros lie
where they did. The chip's floorplan and its routing to the block
therefore stand as they were made for release 1.2.

Inside the block, placement, clock trees, scan chains and routing are
new. What changed in the views is given in the following table.

=====================  =======================================================
View                   Change from release 1.2
=====================  =======================================================
LEF                    none
GDS, netlist, SPEF     laid out anew: 59,918 standard cells placed (59,713 in
                       release 1.2), wire length 272,602 um (277,655 um),
                       new trees and chains
Liberty models         the same 248 pins and the same timing groups (473 in
                       func and 474 in shift, the clock tree path groups
                       aside), values from the new layout
constraints            one file for each mode and corner as before, with
                       the reference registers picked again on the new
                       layout and the speed grade named in the banner
pointer-skew report    124.6 ps and 14.5 ps at SS (124.4 ps and 11.2 ps)
=====================  =======================================================

The 69 registers of the counter are stitched into the chains like every
other register, so the eight chains now hold 1,527 flip-flops each,
12,216 in all, where those of release 1.2 held 1,518 to 1,554 (section
5.2). A test program shifts 1,527 cycles. The order of the flip-flops in
the chains is new, so no scan pattern of release 1.2 carries over.

The core tree has 11,855 sinks as in release 1.2, with insertion 240.3 ps
and skew 27.1 ps at SS (249.1 ps and 31.9 ps). The routed ECO stage now
repairs hold to 1 ps above the flow's margin of 15 ps, and it inserted 628
hold buffers (build/flow/eco/changes.rpt). Hold at FF is +16.0 ps
(+15.0 ps), and setup at SS is +50.3 ps (+33.9 ps). The workload power is
57.79 mW (57.82 mW).

Release 1.2 added CLIP_COUNT by a functional ECO on release 1.1's layout
(runs/r31_release_1_2.rst). It added 483 cells and moved none, routed 814
nets again, and hung its 69 registers on leaves of the core tree and in
scan chains 4 and 5, which grew to 1,551 and 1,554 flip-flops. Its patch
logic repeated the clip stage's compares from the prefix macros' read
pins, which cost 16.9 ps of setup at SS. The folded RTL shares those
compares, so release 1.3 does not pay that cost.

2 Outline, pins and supply
==========================

2.1 Pins
--------

The core is inset by 1.62 um on each side of the die. The signal pins lie
on the die edge, as counted in the r43 abstract and given in the following
table. Each span runs from the centre of the first pin to that of the
last, and every pin is 0.024 um along the edge and 0.084 um deep.

=======  ========================================  =====  =====  ====================
Edge     Ports                                     Count  Layer  Span (um)
=======  ========================================  =====  =====  ====================
west     hrx0 to hrx3: clk, rst_n, data, valid     76     M4     y 22.09 to 109.93
north    axi_clk, axi_rst_n, AXI4-Lite, irq        109    M5     x 43.69 to 113.96
east     dac_data[39:0], dac_frame_sync            41     M4     y 54.54 to 58.38
south    core_clk, core_rst_n, scan_en,            20     M5     x 73.74 to 111.28
         scan_mode, scan_in[7:0], scan_out[7:0]
=======  ========================================  =====  =====  ====================

The 19 pins of each host lane lie in a quarter of the west edge beside the
lane's elastic buffer, lane 0 in the north (y 108.20 to 109.93 um) and lane
3 in the south (y 22.09 to 23.82 um). core_clk is at x = 93.71 um on the
south edge and axi_clk at x = 107.05 um on the north edge. The DAC pins sit
at mid-height of the east edge, beside the DAC port registers, in the order
dac_frame_sync, dac_data[39] to dac_data[0] from south to north.

2.2 Supply and layers
---------------------

The VDD and VSS straps on M8 and M9 are the block's supply pins. They are
given in the following table, with the lower or left edge of each strap
(flow/pdn.tcl and the r43 abstract).

=====  ==========  ===  ==========  ==========  ===================  =====
Layer  Direction   Net  Width (um)  Pitch (um)  Edge (um), k from 0  Count
=====  ==========  ===  ==========  ==========  ===================  =====
M8     horizontal  VDD  1.6         10.8        y = 4.609 + 10.8 k   11
M8     horizontal  VSS  1.6         10.8        y = 10.009 + 10.8 k  10
M9     vertical    VDD  1.6         21.6        x = 4.82 + 21.6 k    9
M9     vertical    VSS  1.6         21.6        x = 7.42 + 21.6 k    9
=====  ==========  ===  ==========  ==========  ===================  =====

The M8 straps run from x = 1.62 um to 185.76 um, or to 185.772 um for five
of the VDD straps, with gaps of 3.8 um. The M9 straps run from y = 1.61 to
116.65 um in VDD and VSS pairs 1.0 um apart, with 17.4 um between pairs.
Below them the block has rails on M1 and M2, straps on M5 and M6 that also
tie the SRAMs' M4 stripes, and M7 straps of 0.544 um for each net every
5.4 um. Signals use M2 to M7, and the core clock trunk runs on M6 and M7.
The routing check of r42 found no net above M7.

The chip's grid must land on every M9 strap of both nets. The r42 IR
analysis fed the block with ideal supplies on the nine M9 shapes of each
net, so a chip grid that reaches fewer of them adds drop beyond section 7.
The M8 straps are pins as well, but no analysis fed the block through M8
alone.

The abstract obstructs M1 to M9 over the whole outline, and the chip must
route no signal over the block. The gaps between the M8 and M9 straps are
not free tracks in this release, because no chip wire there has been
checked against the block's DRC or for coupling into its M7 signals and
clock trunk.

3 Clocks
========

3.1 Mission clocks
------------------

The clocks are listed in the following table.

=========  =============  ========  ============================================
Clock      Port           Period    Source
=========  =============  ========  ============================================
core       core_clk       1.25 ns   chip PLL
axi        axi_clk        2.5 ns    same PLL, core divided by 2
hrx0..3    hrx0..3_clk    5.713 ns  host CDRs, 175 MHz +-100 ppm, asynchronous
=========  =============  ========  ============================================

Each rising edge of axi_clk must coincide at its port with a rising edge of
core_clk. The constraints define axi as generated from the core_clk port,
and the logic does not depend on which core edge the axi edge falls on.
Inside the block the axi tree is balanced against the core tree at the
registers where the two domains meet. Capture minus launch lies within
13.4 ps at SS over 2,503 register pairs and within 10.6 ps at FF over
2,550 (r42 clock-tree test). The worst pair at SS runs from the lock-up
latch that core clocks at chain 7's passage from core to axi into an AXI
write data register, which the axi tree reaches 13.4 ps later. The target
there is 30 ps, so the skew between the two ports must stay within the
remaining 16.6 ps in either direction. The 36 paths from the AXI request
into the enables of core clock gates end at the gates' clock pins, which
the tree reaches earlier by design (-48.2 ps at SS). The clock-gating
checks time them, and the worst enable setup slack of any gate is
+171.2 ps at SS (r42 final report).

The host clocks are asynchronous to core and axi and to one another, and
the chip's constraints must declare them so. Inside the block they meet
core only at the Gray-coded pointers and the reset handshake levels of the
elastic buffers, which are closed within the block (section 9).

3.2 Insertion delay
-------------------

The chip's tree balances its sinks against the block's insertion delay,
given in the following table. Minimum and maximum are the earliest and
latest arrival at a register, latch or macro clock pin with the late
derate, registers behind clock gates included, from the r42 clock-tree
test (build/tests/clock_tree/clock_tree.rpt). The mean is the arrival at
the block's registers midway between early and late, from the r42
sign-off, and the port budgets of section 6 count from it.

=======  ========  ========  =========  ========  ========  =========
Clock    SS min    SS max    SS mean    FF min    FF max    FF mean
         (ps)      (ps)      (ps)       (ps)      (ps)      (ps)
=======  ========  ========  =========  ========  ========  =========
core     213.2     240.3     206.8      125.2     140.3     121.8
axi      222.5     228.3     208.3      124.1     128.5     117.6
hrx0     60.6      75.6      59.0       35.1      44.4      34.9
hrx1     60.0      72.3      58.9       35.6      43.1      35.1
hrx2     59.3      75.7      58.2       34.7      44.7      34.7
hrx3     64.0      74.6      59.4       37.3      44.5      35.3
=======  ========  ========  =========  ========  ========  =========

Core skew is 27.1 ps at SS and 15.0 ps at FF over 11,855 sinks, of which
5,001 are behind clock gates. At SS the gated sinks span 217.7 to
240.3 ps and the free ones 213.2 to 232.5 ps. The latest core sink at SS
is the read clock of the prefix macro u_cyclic_prefix.u_prefix0.u_ram
behind its gate. Each host tree ends latest at the write clock of its
elastic buffer. The axi tree has 161 sinks, the hrx0 to hrx2 trees 76 each
and the hrx3 tree 75.

3.3 Test clock
--------------

In shift the chip drives core_clk, axi_clk and hrx0_clk to hrx3_clk with
one 100 MHz test clock, rising in phase at all six ports, with the axi
divider and the host CDR clocks bypassed. The shift constraints take the
six clocks as ideal and in phase at the ports, with 300 ps of setup and
10 ps of hold uncertainty. At the passages of chain 7 the latest sinks of
the trees differ most between axi (228.3 ps) and hrx0 (75.6 ps), by
152.7 ps at SS (r42), and the lock-up latches of chain 7 absorb that
difference (section 5.2). Every clock gate is open in shift.

3.4 Clock gates
---------------

The block holds 199 integrated clock gates (ICG cells) inside its trees:
14 on the SRAM clock pins of core_clk, 182 on register banks of core and 3
on register banks of axi (doc/plan.rst, section 2.4). They are internal
to the block, which the chip's tree sees only at its clock ports, and the
insertion figures of section 3.2 include the registers behind them. Their
test enable is scan_en, so every gate is open in shift (section 5.1). The
chip needs no clock-gating constraint of its own for them; the block's
constraints time their enables, and sign-off checked them at every mode
and corner.

3.5 Speed grade
---------------

The constraints take the speed grade from SPEED_GRADE, 800 MHz when it is
not set, and every view of section 1 is written at 800 MHz. The
stand-alone constraints hold the 800 MHz periods as numbers, and their
banner says that they were written at the 800 MHz speed grade and that
SPEED_GRADE no longer changes them. The host clocks run at 7/32 of the
core rate plus 100 ppm at either grade. A 900 MHz grade is planned for
release 2.0 in the same outline and with the same pins (doc/plan.rst,
sections 9.3 and 15). The clocks of the two grades are given in the
following table.

=========  ======================  ===================================
Clock      800 MHz (release 1.3)   900 MHz (planned)
=========  ======================  ===================================
core       1.25 ns                 1.1111 ns
axi        2.5 ns                  2.2222 ns
hrx0..3    5.713 ns (175 MHz)      5.078 ns (196.875 MHz)
shift      10 ns                   10 ns
=========  ======================  ===================================

The port budgets of section 6 and the clock uncertainties are absolute and
stay as they are at 900 MHz, so the block keeps less of each period. The
DAC ports, for example, keep 263.6 ps inside the block against about
400 ps at 800 MHz. The bounds on the reset ports and on scan_out in func
follow the core period and become 1,111.1 ps. Run r34 placed, clocked
and routed the folded RTL at 900 MHz without a failing endpoint (setup
+38.6 ps at SS after routing, runs/r34_grade_trial.rst). It is a trial
and not a sign-off, and the views of this release hold for 800 MHz only.

4 Resets
========

Each domain has an active-low reset port of its own. A reset is asserted
asynchronously and released through a two-stage synchronizer in its
domain, and core_rst_n is also synchronized on axi_clk and axi_rst_n on
core_clk. The other flip-flops reset synchronously or not at all, so a
reset acts only while its clock runs. What the reset of one domain does
alone is summarized in the following table, and doc/plan.rst (section 2.3)
gives it in full.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - Inside the domain
     - Effect on the other domains
   * - hrx<i>_rst_n
     - Lane i discards host words, drops its handshake level and holds its
       write pointer at 0. After the release it raises the level once it
       sees the read side's level high.
     - The read side of lane i flushes within about 4 core cycles. A locked
       deskew loses lock once (lock_lost), and the lane rejoins at the next
       common marker. Other lanes, registers and AXI are not affected, and
       a running transmitter keeps its symbol timing and reports underrun
       while rows are missing.
   * - core_rst_n
     - Core registers take their reset values (run = 0), the read sides,
       deskew, queue, gearbox and matchers are emptied, and dac_data is 0
       from the fourth core edge in reset. SRAM contents are kept.
     - The write sides drop their handshake levels and restart once their
       read sides have seen them low. The AXI ready outputs fall at once,
       an accepted request is answered with SLVERR and zero data, and irq
       is low.
   * - axi_rst_n
     - The AXI slave returns to idle, a pending response is dropped and
       irq is low.
     - lane_regs clears its request and answer registers. A write that had
       reached core may or may not take effect. The configuration, events
       and transmitter are not affected.

A reset must be held low for at least 100 ns with its clock running,
which is 17 hrx, 80 core or 40 axi cycles. The longest internal need is the
hrx handshake, at about 20 ns. The chip brings the block up in the
following order.

1. Hold all reset ports low from the moment the supplies are up.
2. Start core_clk and axi_clk once the PLL has locked, and each host clock
   once its CDR delivers one. A lane whose clock is not yet there stays in
   reset.
3. Keep each reset low for at least 100 ns after its clock has started.
4. Release the resets together or in any order. A domain that leaves reset
   first waits for the handshakes of the others. The AXI ready outputs rise
   at the third axi_clk edge after the later of axi_rst_n and core_rst_n,
   and an elastic buffer writes once both of its sides are out of reset.
5. Configure the lane over AXI, then set CTRL.run.

5 Test
======

5.1 Modes
---------

Two modes are signed off. Their settings are given in the following table.

=======  =======  =========  ======================  ==================================
Mode     scan_en  scan_mode  Reset ports             Clocks
=======  =======  =========  ======================  ==================================
func     0        0          as in section 4         as in section 3.1
shift    1        1          any value, held steady  100 MHz in phase on all six ports
=======  =======  =========  ======================  ==================================

In scan_mode the reset synchronizer outputs read released, so the chains
shift whatever value the reset ports hold. The shift timing was closed
with the reset ports static, so they must not toggle during a shift. No
capture mode (scan_mode = 1 with scan_en = 0) is timed, and the project
holds no test patterns.

scan_en also opens every clock gate of the block. It is held constant in
both modes, so its paths to the scan flip-flops and to the gates are not
timed: the tester must change it only while every clock is stopped low,
and let one shift period (10 ns) pass before the next clock edge. A gate
that saw scan_en late would stay shut at the first shift edge, and its
registers would miss a bit.

In func scan_en, scan_mode and scan_in must be held at 0. scan_out[i] then
shows the last flip-flop of chain i, which toggles with mission data, and
the chip must not use it. The comparison with the RTL leaves these outputs
out, and their timing in func is only bounded to one core period.

5.2 Chains
----------

The 12,216 scan flip-flops (11,804 in core, 156 in axi and 64 in each host
domain) are stitched in the order core, axi, hrx0 to hrx3 and cut into
eight chains of 1,527. The scan flip-flop SDFH has only an inverted
output, so each stage inverts. The parity of a chain is the number of its
stages plus the inverters on its scan path, modulo 2, and a parity of 1
means that scan_out shows the complement of the bit shifted in. The
chains are given in the following table, with lengths and latches from
the r42 floorplan check, which found every chain whole, and parities from
the chain trace of the r42 scan shift test
(build/tests/scan_shift/chains.txt). The split of chain 7 by domain
follows from those counts.

=====  ======  ==========================================  =======  ======  =======  ========
Chain  Length  Domains                                     Latches  Parity  scan_in  scan_out
=====  ======  ==========================================  =======  ======  =======  ========
0      1,527   core                                        0        1       core     core
1      1,527   core                                        0        1       core     core
2      1,527   core                                        0        1       core     core
3      1,527   core                                        0        1       core     core
4      1,527   core                                        0        1       core     core
5      1,527   core                                        0        1       core     core
6      1,527   core                                        0        1       core     core
7      1,527   core 1,115, axi 156, hrx0 to hrx3 64 each   5        1       core     hrx3
=====  ======  ==========================================  =======  ======  =======  ========

The r42 scan shift test shifted 256 bits through every chain with no
mismatch. Chain 3 passes a CKINVDCx20 inverter and an INVx1 that the
flow's repair put on the scan net after u_deskew.row_data_q[61]; the
chain trace of the earlier run r39 stopped there, since it knew only
inverters whose names begin with INV.

Chain 7 has a DLLx1 lock-up latch on the launching clock at each of its
five passages, from core to axi, axi to hrx0, hrx0 to hrx1, hrx1 to hrx2
and hrx2 to hrx3. Each latch is open while its clock is low and holds the
last bit of a domain for half a test cycle. At the axi to hrx0 passage,
where the trees differ most, that leaves about 4.3 ns of setup and more
than 4.5 ns of hold (doc/plan.rst, section 2.2).

6 Port budgets
==============

The budgets of doc/interface.rst are given in the following table. Each
counts from the mean clock arrival at the block's registers of its clock
(section 3.2), not from the clock port. An input budget is the delay that
the chip may spend from that edge to the port, and an output budget the
time that the chip keeps from the port to its capturing register. The
minimum delays are 0 in both directions.

===============================  ======  ========  ==================
Ports                            Edge    Clock     Budget, func
===============================  ======  ========  ==================
hrx<i>_data, hrx<i>_valid        west    hrx<i>    input 2.57 ns
AXI inputs                       north   axi       input 1.25 ns
AXI outputs and irq              north   axi       output 1.25 ns
dac_data                         east    core      output 0.81 ns
dac_frame_sync                   east    core      input 0.81 ns
===============================  ======  ========  ==================

Inputs were timed with a BUFx4_ASAP7_75t_R driver and outputs with a load
of 5 fF. The reset ports have no budget and are asynchronous (section 9).
In shift every port has 5.0 ns in and 5.0 ns out of the 10 ns period,
with scan_in and scan_out[0] to [6] timed against core, scan_out[7]
against hrx3 and the other ports against their mission clocks.

The DAC is modelled as clocked by core at the mean arrival of core at the
block's registers, 206.8 ps at SS and 121.8 ps at FF after the edge at the
core_clk port (r42, against 207.3 ps and 121.9 ps in release 1.2). The
chip must clock the DAC with that phase, as if it were one more sink of
the block's core tree. The 41 port registers of the east edge lie within
2.4 ps of that mean at SS and 2.6 ps at FF (r42). dac_data comes straight
from its port registers, and the DAC takes 0.81 ns of the 1.25 ns cycle,
which leaves the block about 400 ps from the reference edge to its pins.
dac_frame_sync must reach its pin within 0.81 ns of the reference edge.

7 Power
=======

Power comes from the sign-offs at TT with the activity of the testbench's
sustained workload (test=workload, 28,951 ns in func). The SRAM figure is
the Liberty figure plus 1.5 mW for each macro, so it and the total are
estimates, and glitch power is left out. The power of each release is
given in the following table, from runs r17 (1.0), r26 (1.1), r31 (1.2)
and r42 (1.3).

==================  ==========  ==========  ==========  ==========
Part                1.0 (mW)    1.1 (mW)    1.2 (mW)    1.3 (mW)
==================  ==========  ==========  ==========  ==========
clock network       4.22        3.25        3.28        3.40
sequential          14.48       10.14       10.21       10.20
combinational       10.50       10.33       10.39       10.24
SRAM macros         48.36       33.94       33.95       33.94
total               77.56       57.66       57.82       57.79
of which leakage    1.37        1.32        1.32        1.31
==================  ==========  ==========  ==========  ==========

Most of the saving is in the SRAM clock pins, which the clock gates of
doc/plan.rst section 2.4 clock only in cycles that access them. Their
transitions on the workload are given in the following table (toggle
rate per second, sign-off activity of r17 and r42). r26 gave the same
rates as r42 to the digits shown.

=========================  ===========  ===========
SRAM pin                   1.0          1.1 to 1.3
=========================  ===========  ===========
u_elastic0..3 rclk         1.60e9       3.46e8
u_loading0 clk             1.60e9       0
u_loading1 clk             1.60e9       1.51e9
u_reorder0 rclk, wclk      1.60e9       1.37e9, 1.50e9
u_reorder1 rclk, wclk      1.60e9       1.41e9, 1.50e9
u_prefix0, 1 rclk          1.60e9       7.9e8
u_prefix0, 1 wclk          1.60e9       7.1e8
u_elastic0..3 wclk (hrx)   3.50e8       3.50e8
=========================  ===========  ===========

Which loading table idles depends on which bank the workload leaves
active, so a chip run may swap the two rows of the loading tables.

At 0.70 V the total is about 83 mA. The static drop from the block's M9
pins to its cells, with ideal supplies at the pins, is given in the
following table (r42).

====  =========  ===============  ================================
Rail  Drop (mV)  Share of 0.70 V  Worst place (um)
====  =========  ===============  ================================
VDD   8.92       1.27%            u_loading1/u_ram (90.96, 98.16)
VSS   8.79       1.26%            u_loading1/u_ram (90.96, 97.78)
====  =========  ===============  ================================

Sign-off holds the block's drop within 3% on each rail. If the chip holds
the whole drop from its supply to the block's cells within the same 3%,
its grid may take the rest, at least 1.73% or 12.1 mV at 0.70 V on either
rail. Counted against 3% of the slow corner's 0.63 V (18.9 mV), the rest is
at least 10.0 mV per rail, and the chip should plan with this smaller figure.

8 Timing at the ports
=====================

The worst slack of each port group with the project's constraints on the
release 1.3 layout is given in the following table, with setup at SS and
hold at FF (r43, build/handoff/work/handoff_sdc.rpt, project columns, which
the hand-off constraints equal). A hold slack at an input is the margin by
which the chip's shortest path may fall below the minimum delay of 0. The
reset ports, and scan_out in func, are bounded to 1,250 ps with no hold
check.

================================  ==========  ==========  ==========  ==========
Ports                             func setup  func hold   shift       shift hold
                                  SS (ps)     FF (ps)     setup SS    FF (ps)
                                                          (ps)
================================  ==========  ==========  ==========  ==========
hrx<i>_data, hrx<i>_valid         2,835.9     16.0        4,564.3     16.0
AXI inputs                        767.2       16.0        4,292.2     16.0
AXI outputs and irq               898.4       53.6        4,494.8     53.6
dac_data                          272.5       44.0        4,570.0     44.0
dac_frame_sync                    202.5       21.8        4,500.0     21.8
reset ports                       1,122.0     none
scan_in                                                   4,490.0     17.6
scan_out                          920.6       none        4,365.2     81.2
================================  ==========  ==========  ==========  ==========

The worst hold of the block in r42, +16.0 ps at FF in both modes, lies at
a port, from hrx1_data[3] to u_lane_rx1.data_q[3], and the worst AXI input
holds +16.0 ps as well (r43). The worst setup, +50.3 ps in func at SS,
lies in the last IFFT stage, from
u_ifft.g_stage[7].u_stage.g_pair[1].u_commutator.lower_q[14] to the
butterfly's rotated_re_q[12], and touches no port.

9 Limits and the chip's constraints
===================================

The following items stay open.

* The timing models come from the layout tool's model writer, which leaves
  out path exceptions with -through or -to. They lack the set_max_delay
  bounds on the reset ports and on scan_out in func, and they show the
  reset ports as synchronous inputs with setup and hold arcs.
* The Gray pointer bounds lie inside the block and are closed there, so
  the models need none. The r42 pointer-skew report, which r43 copied into
  build/handoff/, gives a worst delay of 124.6 ps and a bit spread of
  14.5 ps at SS (58.1 ps and 7.0 ps at FF), against 1,000 ps and 150 ps.
* SRAM timing and power rest on typical-only views, with a 10% timing
  derate, so the models, the slacks through the SRAMs and their power are
  estimates. Glitch power is left out of the power figure.
* The DRC deck of r42 ran on 46 of the die's 228 windows, and markers in
  rules that stock blocks break too were not judged. The other windows are
  left to the chip's full DRC.
* Two mutants survive the r42 sign-off, mutant 9 in the draw of all
  modules (29 of 30 caught) and mutant 100 in the draw of control logic
  (19 of 20 caught), the same two as in releases 1.1 and 1.2. Neither
  changes anything that a port shows (runs/r14_mutants.rst).
* The timer (OpenSTA) passes no rising clock through a clock gate whose
  SE or ENA is held at 1; the shift constraints free the SE pins for it
  (section 1, tests/handoff_sdc/timer_case).

The chip's constraints must carry the items of the following table in
place of what the models leave out.

==============================  =====  ==================================================
Item                            Mode   Chip constraint
==============================  =====  ==================================================
clocks                          func   core at 1.25 ns, axi generated from it divided by
                                       2 with edges aligned at the ports, hrx0 to hrx3 at
                                       5.713 ns and asynchronous to all other clocks
reset ports                     func   no setup or hold check against the block's
                                       clocks, and a set_max_delay of 1,250 ps from the
                                       reset source to the synchronizers, of which the
                                       block's part leaves 1,122.0 ps at SS (r43)
scan_en, scan_mode, scan_in     func   held at 0 by set_case_analysis
scan_out                        func   no path timed from it, since nothing reads it
every port                      shift  scan_en and scan_mode at 1, one 10 ns clock on
                                       all six clock ports, 5.0 ns in and out of each
                                       port against the clocks of section 6
Gray pointers                   both   nothing, as they are closed inside the block
==============================  =====  ==================================================
