..
   ==================================================================
   integration.rst   Placing, connecting and timing the lane on chip
   ==================================================================

=====================================
dmttx_lane integration notes
=====================================

dmttx_lane is one transmit lane of a shaped DMT optical transmitter,
hardened flat on ASAP7 as a block of 187.38 um by 118.26 um. It holds ten
SRAM macros and has one supply pair. It runs on a core clock of 800 MHz or
900 MHz by speed grade, an AXI clock divided by 2 from it and four host
clocks at 7/32 of the core rate. The ports and registers are specified in
doc/interface.rst and the design in doc/plan.rst.

This edition describes release 2.0. It has exactly the function of release
1.3. The lane was laid out once at the 900 MHz grade from release 1.3's RTL,
with every signal pin where releases 1.1 to 1.3 have it, and that one
layout is signed off at 800 MHz (signoff/dmttx_lane.toml, name dmttx_lane)
and at 900 MHz (signoff/dmttx_lane_900.toml, name dmttx_lane-900). The
outline and the pins are unchanged, and every figure inside the block is
new (section 1.1). Figures come from run r47 unless a sentence names
another run, and they hold at both grades unless a grade is named. r47 is
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of
commit da40bb0 with an empty build folder. Its sign-off command gave
SIGNOFF PASS with 28 checks passed for each configuration, and all 15 of
the project's steps passed. r48 is the release run of both configurations
(``signoff run signoff/dmttx_lane.toml --release`` and the same with
signoff/dmttx_lane_900.toml) at commit 557f38c in the same clone, which
gave SIGNOFF PASS with 29 checks passed for each. r49 is ``make handoff
THREADS=8`` at commit 7df2ab5 in the same clone. Timing corners are SS
(0.63 V, 100 C) and FF (0.77 V, 0 C), and power and IR drop are taken at TT
(0.70 V).

1 Views
=======

``make handoff`` brings the routed layout up to date and writes the views
below into build/handoff/, all from the final database
build/flow/final/final.odb and its parasitics. The views are those of r49,
which found every stage from synthesis to the final one up to date and so
wrote them from the layout that r47 signed off. The views of the layout are
written once. They are listed in the following table, with the sizes that
the r49 log gives.

=========================  ==================================================  ============
File                       Content                                             Size (bytes)
=========================  ==================================================  ============
dmttx_lane.lef             abstract with outline, signal and supply pins,            40,768
                           and an obstruction on M1 to M9 over the whole
                           outline
final.gds                  layout with the standard cells merged in              97,339,732
final.v                    netlist without fill and tap cells                     8,356,901
final.spef                 parasitics of the routed layout                       99,617,556
=========================  ==================================================  ============

Each speed grade G (800 or 900) has timing models, stand-alone constraints
and a pointer report of its own. They are listed in the following table.

===========================  ================================================  ==========  ==========
File                         Content                                           G = 800     G = 900
                                                                               (bytes)     (bytes)
===========================  ================================================  ==========  ==========
dmttx_lane_G_func_SS.lib     timing model, func, SS                               655,373     655,373
dmttx_lane_G_func_FF.lib     timing model, func, FF                               655,989     655,989
dmttx_lane_G_shift_SS.lib    timing model, shift, SS                              662,928     662,928
dmttx_lane_G_shift_FF.lib    timing model, shift, FF                              664,192     664,192
dmttx_lane_G_func_SS.sdc     stand-alone constraints, func, SS                      9,604       9,612
dmttx_lane_G_func_FF.sdc     stand-alone constraints, func, FF                      9,727       9,735
dmttx_lane_G_shift_SS.sdc    stand-alone constraints, shift, SS                    19,352      19,352
dmttx_lane_G_shift_FF.sdc    stand-alone constraints, shift, FF                    19,479      19,479
pointer_skew_G.rpt           Gray pointer delay and bit spread at SS and FF        10,493      10,493
===========================  ================================================  ==========  ==========

The models are written without the driving cell of the block's
constraints, so the chip's drivers time the input arcs. ASAP7 has one set
of extraction rules, and both corners read the same SPEF. A chip timed flat
can read final.v and final.spef with the stand-alone constraints of the
grade, mode and corner, which carry the exceptions that the block was
signed off with. Each file holds the port budgets' reference registers as
the project's constraints resolve them at its corner. They differ between
SS and FF, so one file can't serve both.

A model holds the block's arcs and checks but no clock period, so the grade
acts only through the constraints. Apart from their names, the models of
the two grades are equal but for two values at the 0.0001 ps level (the
minimum period of core_clk in func at FF, 681.71393 ps against
681.71405 ps). The chip must pair each model with the constraint files of
its own grade. The shift constraints do not depend on the grade, and the
two shift files of each corner differ only in their banner.

In r49 the stand-alone constraints of each grade were timed against the
project's at the same grade on the hand-off netlist and final.spef, in both
modes at SS and FF. All 246 signal ports were compared. In func 235 are
timed and 10 are held by the case analysis (scan_en, scan_mode and
scan_in), and in shift 237 are timed and 8 are held (the reset ports,
scan_en and scan_mode), the same in both sets. axi_wdata[31] connects to no
cell. The worst setup and hold slack of every timed port equals the
project's at both grades (largest difference 0.000 ps, tolerance 1.0 ps).
In shift, scan_en holds every clock gate's SE at 1, and the timer (OpenSTA)
then passes no rising clock through the gate, since the kit's Liberty gives
the rising delay only on an arc without a condition, which it disables once
a conditional arc's condition is known. The shift files therefore free each
such SE pin with ``set_logic_dc`` after the case analysis, and a chip that
times the block flat in shift must do the same
(runs/r28_handoff_gates.rst). The comparisons are
build/handoff/work/handoff_sdc_800.rpt and handoff_sdc_900.rpt, and the
same folder holds the logs of the views. The shift models carry setup and
hold arcs on every scan_in pin and a clock-to-output arc on every scan_out
pin, the chain ends behind clock gates included
(tests/handoff_sdc/scan_arcs.py).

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

1.1 Changes in release 2.0
--------------------------

Release 2.0 has the same function as releases 1.2 and 1.3. CLIP_COUNT
stays at 0x028 and ID at 0x444D5402 (doc/interface.rst, sections 2.1 and
3), so software sees no difference between the releases. The RTL is
release 1.3's. The lane was laid out again from synthesis to GDS at the
900 MHz grade with release 1.3's floorplan, power grid, clock gates and
scripts, and the one layout is signed off and handed off at 800 MHz and at
900 MHz (doc/plan.rst, section 15).

For the chip the block's outside is that of release 1.3. Every signal pin
is placed and fixed where release 1.1 placed it (flow/pin_placement.tcl,
doc/plan.rst, section 9.3), and the floorplan check found none of the 246
moved (released_pins, r47). The r49 abstract is identical byte for byte to
release 1.3's, so the outline, the pins' names, directions, layers, shapes
and places, their order along each edge, the supply pins and the
obstructions are all unchanged. The PINS section of the r47 DEF equals
release 1.3's in every layer, shape and place, and the ten macros lie where
they did. The chip's floorplan and its routing to the block therefore stand
as they were made for release 1.3, at either grade.

Inside the block, synthesis, placement, clock trees, scan chains and
routing are new. What changed in the views is given in the following
table.

=====================  =======================================================
View                   Change from release 1.3
=====================  =======================================================
LEF                    none
GDS, netlist, SPEF     laid out anew at 900 MHz: 61,212 standard cells placed
                       (59,918 in release 1.3), wire length 277,327 um
                       (272,602 um), new trees and chains
Liberty models         one set for each grade, the grade in the file and
                       library names, the same 248 pins and the same timing
                       groups (473 in func and 474 in shift, the clock tree
                       path groups aside), values from the new layout
constraints            one file for each grade, mode and corner, with the
                       grade in the file name and the banner and the
                       reference registers picked again on the new layout
pointer-skew report    one for each grade, 143.1 ps and 32.3 ps at SS at
                       both (124.6 ps and 14.5 ps)
=====================  =======================================================

Synthesis at the 900 MHz period gave 52,605 cells (51,815 in release 1.3).
The final DEF holds 5,340 hold buffers (4,969), of which the routed ECO
inserted 662 (628, build/flow/eco/changes.rpt). The SLVT share rose to
2.76% (1.11%) against a limit of 25%. The largest clock-pin slew at TT rose
to 56.7 ps (47.9 ps) against the limit of 60 ps, and this is the thinnest
margin of the release.

The 12,216 scan flip-flops are stitched into eight chains of 1,527 as in
release 1.3 (section 5.2), but in a new order, so no scan pattern of
release 1.3 carries over. A test program still shifts 1,527 cycles.

The core tree has 11,855 sinks as in release 1.3, with insertion 239.4 ps
and skew 30.8 ps at SS (240.3 ps and 27.1 ps). Hold at FF is +15.7 ps
(+16.0 ps) at both grades. Setup in func at SS is +188.9 ps at 800 MHz
(+50.3 ps) and +50.0 ps at 900 MHz. The workload power at 800 MHz is
58.12 mW (57.79 mW).

Release 1.3's trial at 900 MHz (runs/r34_grade_trial.rst) had proposed RTL
changes for the classes of path nearest the period. The layout of release
2.0 met the period without them, so none was made (doc/plan.rst, section
15.3).

2 Outline, pins and supply
==========================

2.1 Pins
--------

The core is inset by 1.62 um on each side of the die. The signal pins lie
on the die edge, as counted in the r49 abstract and given in the following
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
(flow/pdn.tcl and the r49 abstract).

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
The routing check of r47 found no net above M7.

The chip's grid must land on every M9 strap of both nets. The r47 IR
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

The clocks are listed in the following table, with their periods at each
speed grade.

=========  =============  =========  =========  ====================================
Clock      Port           800 MHz    900 MHz    Source
=========  =============  =========  =========  ====================================
core       core_clk       1.25 ns    1.1111 ns  chip PLL
axi        axi_clk        2.5 ns     2.2222 ns  same PLL, core divided by 2
hrx0..3    hrx0..3_clk    5.713 ns   5.078 ns   host CDRs, 7/32 of the core rate
                                                +-100 ppm, asynchronous
=========  =============  =========  =========  ====================================

The host clocks are 175 MHz at the 800 MHz grade and 196.875 MHz at the
900 MHz grade, and their constrained periods are 100 ppm short of the
nominal ones. Each rising edge of axi_clk must coincide at its port with a
rising edge of core_clk. The constraints define axi as generated from the
core_clk port, and the logic does not depend on which core edge the axi
edge falls on.

Inside the block the axi tree is balanced against the core tree at the
registers where the two domains meet. Capture minus launch lies within
21.2 ps at SS over 1,912 register pairs and within 8.9 ps at FF over 1,883
(r47 clock-tree tests, the same at both grades). The worst pair at SS runs
from the lock-up latch that core clocks at chain 7's passage from core to
axi into an AXI request address register (u_axi_slave.req_addr[5]), which
the axi tree reaches 21.2 ps later. The target there is 30 ps, so the skew
between the two ports must stay within the remaining 8.8 ps in either
direction. This is about half of what release 1.3 allowed (16.6 ps), and
the chip's tree must be balanced to it. The 36 paths from the AXI request
into the enables of core clock gates end at the gates' clock pins, which
the tree reaches earlier by design (-58.9 ps at SS). The clock-gating
checks time them, and the worst enable setup slack of any gate is
+102.1 ps at SS at 900 MHz (r47 final report, which the flow times at the
900 MHz grade).

The host clocks are asynchronous to core and axi and to one another, and
the chip's constraints must declare them so. Inside the block they meet
core only at the Gray-coded pointers and the reset handshake levels of the
elastic buffers, which are closed within the block (section 9).

3.2 Insertion delay
-------------------

The chip's tree balances its sinks against the block's insertion delay,
given in the following table. Minimum and maximum are the earliest and
latest arrival at a register, latch or macro clock pin with the late
derate, registers behind clock gates included, from the r47 clock-tree
tests (build/tests/clock_tree-800/ and clock_tree-900/clock_tree.rpt,
which agree). The mean is the arrival at the block's registers midway
between early and late, from the r47 sign-off of either grade, and the port
budgets of section 6 count from it.

=======  ========  ========  =========  ========  ========  =========
Clock    SS min    SS max    SS mean    FF min    FF max    FF mean
         (ps)      (ps)      (ps)       (ps)      (ps)      (ps)
=======  ========  ========  =========  ========  ========  =========
core     208.6     239.4     204.8      120.2     141.9     120.7
axi      237.9     245.8     225.0      133.1     140.2     127.5
hrx0     60.0      75.8      59.0       35.1      44.5      34.9
hrx1     65.0      78.7      62.9       38.7      47.3      37.4
hrx2     59.3      75.7      58.3       34.6      44.3      34.5
hrx3     63.9      73.9      59.0       37.6      44.2      35.3
=======  ========  ========  =========  ========  ========  =========

Core skew is 30.8 ps at SS and 21.7 ps at FF over 11,855 sinks, of which
5,001 are behind clock gates. At SS the gated sinks span 208.6 to
239.4 ps and the free ones 213.3 to 229.1 ps. The latest core sink at SS
is the read clock of the elastic buffer macro u_elastic1.u_ram behind its
gate, and the earliest is the clock of the loading table u_loading1.u_ram.
Each host tree ends latest at the write clock of its elastic buffer. The
axi tree has 161 sinks, the hrx0 to hrx2 trees 76 each and the hrx3 tree
75.

3.3 Test clock
--------------

In shift the chip drives core_clk, axi_clk and hrx0_clk to hrx3_clk with
one 100 MHz test clock, rising in phase at all six ports, with the axi
divider and the host CDR clocks bypassed. The shift constraints take the
six clocks as ideal and in phase at the ports, with 300 ps of setup and
10 ps of hold uncertainty. At the passages of chain 7 the latest sinks of
the trees differ most between axi (245.8 ps) and hrx0 (75.8 ps), by
170.0 ps at SS, and the lock-up latches of chain 7 absorb that
difference (section 5.2). Every clock gate is open in shift.

3.4 Clock gates
---------------

The block holds 199 integrated clock gates (ICG cells) inside its trees:
14 on the SRAM clock pins of core_clk, 182 on register banks of core and 3
on register banks of axi (doc/plan.rst, section 2.4). They are internal
to the block, which the chip's tree sees only at its clock ports, and the
insertion figures of section 3.2 include the registers behind them. Their
test enable is scan_en, so every gate is open in shift (section 5.1). The
chip needs no clock-gating constraint of its own for them. The block's
constraints time their enables, and sign-off checked them at every mode
and corner of both grades.

3.5 Speed grades
----------------

The constraints take the speed grade from SPEED_GRADE, 800 MHz when it is
not set. The flow builds the layout at 900 MHz, and sign-off times that one
layout with the constraints of each grade. The stand-alone constraints hold their grade's periods as
numbers, and their banner names the grade and says that SPEED_GRADE no
longer changes them. What differs between the grades is given in the
following table.

============================  ===========================  ===========================
Item                          800 MHz grade                900 MHz grade
============================  ===========================  ===========================
sign-off configuration        signoff/dmttx_lane.toml      signoff/dmttx_lane_900.toml
sign-off name                 dmttx_lane                   dmttx_lane-900
hand-off views                dmttx_lane_800_*,            dmttx_lane_900_*,
                              pointer_skew_800.rpt         pointer_skew_900.rpt
DAC samples                   3.2 GS/s                     3.6 GS/s
host payload, four lanes      11.2 Gb/s                    12.6 Gb/s
bound on reset ports and      1,250 ps                     1,111.1 ps
scan_out in func
============================  ===========================  ===========================

The lane sends the DAC four samples in every core cycle, and the host
payload is four lanes of 16 bits at the nominal host rate. The port budgets of section
6 and the clock uncertainties are absolute and the same at both grades, so
at 900 MHz the block keeps less of each period. The trees, the scan chains
and the Gray pointers do not depend on the period, and the clock-tree and
pointer tests of the two grades give the same figures. A chip must time
the block with the views of the grade at which it runs it.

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
which is 17 hrx, 80 core or 40 axi cycles at 800 MHz and 19 hrx, 90 core
or 45 axi cycles at 900 MHz. The longest internal need is the hrx
handshake, at about 20 ns. The chip brings the block up in the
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
the r47 floorplan check, which found every chain whole, and parities from
the chain trace of the r47 scan shift test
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

The r47 scan shift test shifted 256 bits through every chain with no
mismatch. The flow's repair steps put buffers and inverters on many scan
nets, and the parities include those inverters.

Chain 7 has a DLLx1 lock-up latch on the launching clock at each of its
five passages, from core to axi, axi to hrx0, hrx0 to hrx1, hrx1 to hrx2
and hrx2 to hrx3. Each latch is open while its clock is low and holds the
last bit of a domain for half a test cycle. At the axi to hrx0 passage,
where the trees differ most, that leaves about 4.3 ns of setup and more
than 4.5 ns of hold (doc/plan.rst, section 2.2).

6 Port budgets
==============

The budgets of doc/interface.rst are given in the following table. They
are the same at both grades. Each counts from the mean clock arrival at
the block's registers of its clock (section 3.2), not from the clock port.
An input budget is the delay that the chip may spend from that edge to the
port, and an output budget the time that the chip keeps from the port to
its capturing register. The minimum delays are 0 in both directions.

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
block's registers, 204.8 ps at SS and 120.7 ps at FF after the edge at the
core_clk port (r47 at both grades, against 206.8 ps and 121.8 ps in
release 1.3). The chip must clock the DAC with that phase, as if it were
one more sink of the block's core tree. The 41 port registers of the east
edge lie within 4.7 ps of that mean at SS and 2.2 ps at FF, none of them
later than it (r47). dac_data comes straight from its port registers, and
the DAC takes 0.81 ns of the cycle. That leaves the block about 400 ps at
800 MHz and 263.6 ps at 900 MHz from the reference edge to its pins, after
the setup uncertainty. dac_frame_sync must reach its pin within 0.81 ns of
the reference edge.

7 Power
=======

Power comes from the sign-offs at TT with the activity of the testbench's
sustained workload (test=workload in func, 28,951 ns at 800 MHz and
25,734 ns at 900 MHz, the same number of core cycles). The SRAM figure is
the Liberty figure plus 1.5 mW for each macro, so it and the total are
estimates, and glitch power is left out. The power of each release is
given in the following table, from runs r17 (1.0), r26 (1.1), r31 (1.2),
r42 (1.3) and r47 (2.0).

==================  ========  ========  ========  ========  ==========  ==========
Part                1.0       1.1       1.2       1.3       2.0, 800    2.0, 900
                    (mW)      (mW)      (mW)      (mW)      MHz (mW)    MHz (mW)
==================  ========  ========  ========  ========  ==========  ==========
clock network       4.22      3.25      3.28      3.40      3.24        3.65
sequential          14.48     10.14     10.21     10.20     10.33       11.62
combinational       10.50     10.33     10.39     10.24     10.61       11.93
SRAM macros         48.36     33.94     33.95     33.94     33.94       36.15
total               77.56     57.66     57.82     57.79     58.12       63.35
of which leakage    1.37      1.32      1.32      1.31      1.33        1.33
==================  ========  ========  ========  ========  ==========  ==========

The goal is 66.0 mW at 800 MHz and 72.2 mW at 900 MHz. At 900 MHz the
limits fix each macro's access power at its 800 MHz figure of 1.5 mW, so
the sign-off leaves out 1.88 mW (15 mW times 1/8). With it the 900 MHz
workload comes to an estimated 65.23 mW.

Most of the saving since release 1.0 is in the SRAM clock pins, which the
clock gates of doc/plan.rst section 2.4 clock only in cycles that access
them. Their transitions on the workload are given in the following table
(toggle rate per second, sign-off activity of r17 and r47). r26 and r42
gave the same rates as r47 at 800 MHz to the digits shown, and at 900 MHz
every rate is 9/8 of its 800 MHz figure.

=========================  ========  ================  ================
SRAM pin                   1.0       1.1 to 2.0,       2.0,
                                     800 MHz           900 MHz
=========================  ========  ================  ================
u_elastic0..3 rclk         1.60e9    3.46e8            3.89e8
u_loading0 clk             1.60e9    0                 0
u_loading1 clk             1.60e9    1.51e9            1.69e9
u_reorder0 rclk, wclk      1.60e9    1.37e9, 1.50e9    1.54e9, 1.69e9
u_reorder1 rclk, wclk      1.60e9    1.41e9, 1.50e9    1.59e9, 1.69e9
u_prefix0, 1 rclk          1.60e9    7.9e8             8.9e8
u_prefix0, 1 wclk          1.60e9    7.1e8             7.9e8
u_elastic0..3 wclk (hrx)   3.50e8    3.50e8            3.94e8
=========================  ========  ================  ================

Which loading table idles depends on which bank the workload leaves
active, so a chip run may swap the two rows of the loading tables.

At 0.70 V the total is about 83 mA at 800 MHz and 91 mA at 900 MHz. The
static drop from the block's M9 pins to its cells, with ideal supplies at
the pins, is given in the following table (r47).

====  =======  =========  ===============  ================================
Rail  Grade    Drop (mV)  Share of 0.70 V  Worst place (um)
====  =======  =========  ===============  ================================
VDD   800 MHz  8.93       1.28%            u_loading1/u_ram (90.96, 98.16)
VSS   800 MHz  8.81       1.26%            u_loading1/u_ram (90.96, 97.78)
VDD   900 MHz  9.55       1.36%            u_loading1/u_ram (90.96, 98.16)
VSS   900 MHz  9.42       1.35%            u_loading1/u_ram (90.96, 97.78)
====  =======  =========  ===============  ================================

Like the power, the 900 MHz drop takes each macro's access at 1.5 mW and is
an estimate. Sign-off holds the block's drop within 3% on each rail. If the
chip holds the whole drop from its supply to the block's cells within the
same 3%, its grid may take the rest, at least 1.64% or 11.5 mV at 0.70 V on
either rail at 900 MHz (1.72% or 12.1 mV at 800 MHz). Counted against 3%
of the slow corner's 0.63 V (18.9 mV), the rest is at least 9.4 mV per rail
at 900 MHz (10.0 mV at 800 MHz), and the chip should plan with the 900 MHz
figure.

8 Timing at the ports
=====================

The worst slack of each port group with the project's constraints on the
release 2.0 layout is given in the following table, with setup at SS and
hold at FF (r49, build/handoff/work/handoff_sdc_800.rpt and
handoff_sdc_900.rpt, project columns, which the hand-off constraints
equal). Hold and the whole of shift do not depend on the grade, and the
two reports give the same figures there. A hold slack at an input is the
margin by which the chip's shortest path may fall below the minimum delay
of 0. The reset ports, and scan_out in func, are bounded to one core period
with no hold check (section 3.5).

================================  ==========  ==========  ==========  ==========  ==========
Ports                             func setup  func setup  func hold   shift       shift hold
                                  SS, 800     SS, 900     FF (ps)     setup SS    FF (ps)
                                  MHz (ps)    MHz (ps)                (ps)
================================  ==========  ==========  ==========  ==========  ==========
hrx<i>_data, hrx<i>_valid         2,836.8     2,201.8     16.1        4,565.2     16.1
AXI inputs                        802.4       524.6       15.7        4,327.4     16.5
AXI outputs and irq               911.2       633.4       54.9        4,500.9     54.9
dac_data                          235.2       96.3        42.6        4,532.7     42.6
dac_frame_sync                    216.2       77.3        20.9        4,513.7     20.9
reset ports                       1,070.4     931.5       none
scan_in                                                               4,479.8     17.9
scan_out                          895.5       756.6       none        4,350.9     89.3
================================  ==========  ==========  ==========  ==========  ==========

The worst hold of the block in func, +15.7 ps at FF, lies at a port, from
axi_bready to u_axi_slave.axi_bvalid. In shift the worst hold, also
+15.7 ps at FF, lies on a scan path inside the block (r47). The worst
setup, +50.0 ps in func at SS at 900 MHz and +188.9 ps at 800 MHz, lies in
matcher 0's decode loop, from u_matcher0.u_decode_loop.block3_q[0] to
value1_q[4], and touches no port. At 900 MHz the port nearest its limit is
dac_frame_sync, with +77.3 ps at SS.

9 Limits and the chip's constraints
===================================

The following items stay open.

* The timing models come from the layout tool's model writer, which leaves
  out path exceptions with -through or -to. They lack the set_max_delay
  bounds on the reset ports and on scan_out in func, and they show the
  reset ports as synchronous inputs with setup and hold arcs.
* The Gray pointer bounds lie inside the block and are closed there, so
  the models need none. The r47 pointer-skew reports, which r49 copied into
  build/handoff/ as pointer_skew_800.rpt and pointer_skew_900.rpt, give a
  worst delay of 143.1 ps and a bit spread of 32.3 ps at SS (65.3 ps and
  13.8 ps at FF) at both grades, against 1,000 ps and 150 ps.
* SRAM timing and power rest on typical-only views, with a 10% timing
  derate, so the models, the slacks through the SRAMs and their power are
  estimates. Glitch power is left out of the power figure, and at 900 MHz
  so are 1.88 mW of macro access (section 7).
* The DRC deck runs on 46 of the die's 228 windows in each sign-off run,
  and markers in rules that stock blocks break too are not judged. Run
  r51 drew 226 of the 228 windows with 29 seeds, all without a
  violation. 2 windows at the die's edges, which no seed tried draws,
  were not checked and are left to the chip's full DRC
  (runs/r51_drc_windows.rst).
* Two mutants survive the r47 sign-off of both grades, mutant 9 in the draw
  of all modules (29 of 30 caught) and mutant 100 in the draw of control
  logic (19 of 20 caught), the same two as in releases 1.1 to 1.3. Neither
  changes anything that a port shows (runs/r14_mutants.rst).
* The timer (OpenSTA) passes no rising clock through a clock gate whose
  SE or ENA is held at 1. The shift constraints free the SE pins for it
  (section 1, tests/handoff_sdc/timer_case).

The chip's constraints must carry the items of the following table in
place of what the models leave out.

==============================  =====  ==================================================
Item                            Mode   Chip constraint
==============================  =====  ==================================================
clocks                          func   core at 1.25 ns or 1.1111 ns by grade, axi
                                       generated from it divided by 2 with edges aligned
                                       at the ports, hrx0 to hrx3 at 5.713 ns or 5.078 ns
                                       and asynchronous to all other clocks
reset ports                     func   no setup or hold check against the block's
                                       clocks, and a set_max_delay of one core period
                                       (1,250 ps or 1,111.1 ps) from the reset source to
                                       the synchronizers, of which the block's part
                                       leaves 1,070.4 ps or 931.5 ps at SS (r49)
scan_en, scan_mode, scan_in     func   held at 0 by set_case_analysis
scan_out                        func   no path timed from it, since nothing reads it
every port                      shift  scan_en and scan_mode at 1, one 10 ns clock on
                                       all six clock ports, 5.0 ns in and out of each
                                       port against the clocks of section 6
Gray pointers                   both   nothing, as they are closed inside the block
==============================  =====  ==================================================
