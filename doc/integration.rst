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

This edition describes release 2.4, whose changes for the chip section
1.4 gives. Release 2.4 mends a fault of release 2.3 in the start reserve
and the reassembly queue, and was laid out again at the 900 MHz grade with
the pins, outline and spare groups that the flow's scripts place for every
release since 2.1. The one layout is signed off at 800 MHz
(signoff/dmttx_lane.toml, name dmttx_lane) and at 900 MHz
(signoff/dmttx_lane_900.toml, name dmttx_lane-900). The figures of section
1.4 come from runs r73 to r75 of release 2.4, and those of section 1.3 from
runs r68 to r70 of release 2.3. The other sections give release 2.1's
figures (r53 to r55) unless a sentence names a later run: release 2.4's
pins, clocks, resets, test and power structure are built by the same
scripts, and its own figures are in section 1.4 and in the README. Timing corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
and power and IR drop are taken at TT (0.70 V).

1 Views
=======

``make handoff`` brings the routed layout up to date and writes the views
below into build/handoff/, all from the final database
build/flow/final/final.odb and its parasitics. The views of the layout and
the spare-cell report are written once. Each speed grade G (800 or 900)
has timing models, stand-alone constraints and a pointer report of its
own. r55 ran in r53's clone and so wrote the views from the layout that
r53 signed off. The views, with their sizes from the r55 log, and the
figures of the hand-off's own comparisons are given in the following
table. A view without G in its name serves both grades, and its size is
given once.

==========================  ============================================  ==============  ==============
View or comparison          Content                                       G = 800         G = 900
==========================  ============================================  ==============  ==============
dmttx_lane.lef              abstract with outline, signal and supply              40,768
                            pins, and an obstruction on M1 to M9 over
                            the whole outline (bytes)
final.gds                   layout with the standard cells merged in          97,977,826
                            (bytes)
final.v                     netlist with the spare cells, without fill         8,456,737
                            and tap cells (bytes)
final.spef                  parasitics of the routed layout (bytes)          100,371,791
dmttx_lane_spares.rpt       spare cells by group, section 10 (bytes)             114,030
dmttx_lane_G_func_SS.lib    timing model, func, SS (bytes)                       652,929         652,929
dmttx_lane_G_func_FF.lib    timing model, func, FF (bytes)                       656,317         656,317
dmttx_lane_G_shift_SS.lib   timing model, shift, SS (bytes)                      660,351         660,351
dmttx_lane_G_shift_FF.lib   timing model, shift, FF (bytes)                      664,479         664,479
dmttx_lane_G_func_SS.sdc    stand-alone constraints, func, SS (bytes)              9,860           9,868
dmttx_lane_G_func_FF.sdc    stand-alone constraints, func, FF (bytes)              9,863           9,871
dmttx_lane_G_shift_SS.sdc   stand-alone constraints, shift, SS (bytes)            19,616          19,616
dmttx_lane_G_shift_FF.sdc   stand-alone constraints, shift, FF (bytes)            19,611          19,611
pointer_skew_G.rpt          Gray pointer delay and bit spread at SS and           10,488          10,488
                            FF (bytes)
LEF against release 2.0     bytes that differ                                          0
model pins, timing groups   pins with supplies, timing () groups           248, 485, 486   248, 485, 486
                            in func and in shift
models, 800 against 900     values that differ, names aside                            2
shift SDC of both grades    lines that differ                                banner only
ports compared in func      timed, held by the case analysis                     235, 10         235, 10
ports compared in shift     timed, held by the case analysis                      237, 8          237, 8
largest difference (ps)     worst setup and hold slack of every timed              0.000           0.000
                            port, hand-off against project
==========================  ============================================  ==============  ==============

The models are written without the driving cell of the block's
constraints, so the chip's drivers time the input arcs. ASAP7 has one set
of extraction rules, and both corners read the same SPEF. A chip timed flat
can read final.v and final.spef with the stand-alone constraints of the
grade, mode and corner, which carry the exceptions that the block was
signed off with. Each file holds the port budgets' reference registers as
the project's constraints resolve them at its corner. They differ between
SS and FF, so one file can't serve both.

A model holds the block's arcs and checks but no clock period, so the grade
acts only through the constraints, and the models of the two grades differ
only in the values that the table counts. The chip must pair each model
with the constraint files of its own grade. The shift constraints do not
depend on the grade.

The hand-off times the stand-alone constraints of each grade against the
project's at the same grade on the hand-off netlist and final.spef, in both
modes at SS and FF, over all 246 signal ports, with a tolerance of 1.0 ps.
The ports held by the case analysis are scan_en, scan_mode and scan_in in
func, and the reset ports, scan_en and scan_mode in shift, the same in both
sets. axi_wdata[31] connects to no cell. In shift, scan_en holds every
clock gate's SE at 1, and the timer (OpenSTA) then passes no rising clock
through the gate, since the kit's Liberty gives the rising delay only on an
arc without a condition, which it disables once a conditional arc's
condition is known. The shift files therefore free each such SE pin with
``set_logic_dc`` after the case analysis, and a chip that times the block
flat in shift must do the same (runs/r28_handoff_gates.rst). The
comparisons are build/handoff/work/handoff_sdc_800.rpt and
handoff_sdc_900.rpt, and the same folder holds the logs of the views. The
shift models carry setup and hold arcs on every scan_in pin and a
clock-to-output arc on every scan_out pin, the chain ends behind clock
gates included (tests/handoff_sdc/scan_arcs.py).

The kit ships LEF and Liberty for the SRAM masters fakeram7_64x28,
fakeregfile_32x46 and fakeregfile_64x64, but no layout. final.gds holds
them as empty cells of the same names, and sign-off took them as black
boxes through their LEF pins in DRC and LVS. ASAP7 has no LVS deck, so the
block's LVS traced metal and vias to the cells' pins and extracted no
device. The chip's DRC will see no geometry inside the ten macro outlines,
and the chip's LVS must declare the three masters black boxes. If real
SRAM layouts are merged in later, the block's DRC and LVS must be run again
with them. Fill and tap cells are in the GDS but not in final.v, so the
chip's LVS takes them as cells without logic. The spare cells are in both,
as cells whose inputs are tied low and whose outputs are open.

1.1 Changes in release 2.1
--------------------------

Release 2.1 has the same function as releases 1.2 to 2.0. CLIP_COUNT stays
at 0x028 and ID at 0x444D5402 (doc/interface.rst, sections 2.1 and 3), so
software sees no difference between the releases. The RTL, the pins, the
abstract, the outline, the power grid, the clock structure, the
constraints and both sign-off configurations are release 2.0's. The lane
was laid out again from synthesis to GDS at the 900 MHz grade, with spare
cells and new setup margins (doc/plan.rst, section 16), and the one layout
is signed off and handed off at 800 MHz and at 900 MHz.

For the chip the block's outside is that of release 2.0. Every signal pin
is placed and fixed where release 1.1 placed it (flow/pin_placement.tcl),
and the floorplan check found none of the 246 moved (released_pins). The
ten macros lie where they did. The abstract is compared with release 2.0's
in the table of section 1. The chip's floorplan and its routing to the
block therefore stand as they were made for release 2.0, at either grade.

The spare cells stand in 68 groups of 18 cells, 1,224 cells and 152.7 um2
in all. Each group holds two scan flip-flops (SDFHx1, always RVT), four
NAND2x1, four NOR2x1, two INVx1, one each of AOI22x1, OAI22x1, XOR2x2,
XNOR2x2 and BUFx2, and a TIELOx1 tie cell. The gates are LVT in the 43
groups over the matchers, the gearbox, the IFFT and the clip stage, and RVT
in the other 25. The groups stand on a grid of 22.6 by 19.2 um from
(12.6, 11.1) um, 48 points of eight columns by six rows, with 16 more points
over the matchers, the IFFT, the gearbox and the register file and 4 at
the east edge. The floorplan check found no site farther than 14.91 um
from a group's centre, against a limit of 15 um, and the centroid of the
DAC port registers 7.6 um from that of spare_64. Every gate input and both
flip-flops' D are held low by the group's tie cell. The gates, the tie
cells and the tie nets are dont_touch. The 136 flip-flops are clocked, 126 by core_clk and 2
by each other clock, have SE on scan_en and are stitched into the chain
section of their domain. Section 10 describes how a change uses them.

The setup margins are set so that paths between registers keep about
100 ps at SS at 900 MHz after routing, since a change in metal alone can
neither resize a cell nor change its threshold, and one spare gate 15 um
away costs about 50 to 60 ps at SS. Each stage repairs setup to its margin
and threshold recovery stops there. Hold repair keeps the margin, and a
second pass may take setup slack down to 50 ps on the ends that the first
left short. The margins and the worst slack of all ends in func, ports
included, from the flow's own reports of r53 (build/flow/STAGE/summary.rpt,
and worst_slack.rpt for the placement) are given in the following table.

=====================  ============  ==========  ==========
Stage                  Setup margin  Setup SS    Hold FF
                       (ps)          (ps)        (ps)
=====================  ============  ==========  ==========
placement repair       150           +167.8
tree and recovery      140           +95.6       +15.0
global route           110           +85.7       +15.0
routed ECO, recovery   100           +88.9       +15.8
=====================  ============  ==========  ==========

Ports keep their budgets' slack and are not part of the reserve. The
frame-sync input is the worst end of the block in func at SS, with
+89.1 ps at 900 MHz and +228.0 ps at 800 MHz in the sign-off, and its hold
at FF is +15.9 ps.

The project's reserve steps (tests/reserve, signoff-reserve-800 and
signoff-reserve-900) time the final layout at SS with the layout tool on
each grade's sign-off parasitics and sort the worst setup path of every
endpoint between registers into classes (tests/reserve/classes.txt). The
worst register-to-register slack is +99.3 ps at 900 MHz and +238.2 ps at
800 MHz, into the IFFT butterfly product register
u_ifft.g_stage[4].u_stage.g_pair[1].u_butterfly.rotated_im_q[12]. The
classes are given in the following table, with release 2.0's worst slack
at 900 MHz from the layout tool on r47's parasitics (runs/r46_release_2_0.rst,
section 4). That timing sorted the endpoints by unit by hand, so its rows
match the classes of classes.txt only roughly.

================================================  =========  ==========  ==========  ==========  ==========
Class                                             Under 100  100 to 150  Worst, 900  Worst, 800  2.0 worst,
                                                  ps, 900    ps, 900     MHz (ps)    MHz (ps)    900 MHz
                                                  MHz        MHz                                 (ps)
================================================  =========  ==========  ==========  ==========  ==========
u_gearbox block select into matcher staging       0          83          +101.2      +240.1      +53.3
matcher decode loop                               0          210         +100.0      +238.9      +49.5
IFFT butterfly products                           2          109         +99.3       +238.2      +50.1
u_cyclic_prefix clip stage into sample_q          0          39          +100.5      +239.4      +50.2
u_symbol_timer into u_reassembly_queue            0          9           +108.3      +247.2      +57.7
u_gearbox inside                                  0          0           +881.4      +1,020.3    +57.2
into u_tone_mapper                                0          13          +101.7      +240.6      +51.4
matcher configuration from u_lane_regs            0          5           +100.6      +239.5      +50.9
others                                            0          24          +101.9      +240.8      +118.3
all classes                                       2          492         +99.3       +238.2      +49.5
================================================  =========  ==========  ==========  ==========  ==========

A change in metal alone on a class whose worst slack is under one spare
gate's cost (60 ps at SS) signs off at 800 MHz only. In r53 no class is
short of it at either grade, so a change on any class may be signed off at
both grades if it passes. The sign-off's own timing of the same paths
gives +99.5 ps at 900 MHz on the butterfly path (section 8).

What changed in the views is given in the following table.

=====================  =======================================================
View                   Change from release 2.0
=====================  =======================================================
LEF                    none, compared byte for byte in section 1
GDS, netlist, SPEF     laid out anew at 900 MHz with 68 spare groups: 62,174
                       standard cells placed (61,212), 1,224 of them spare,
                       wire length 278,877 um (277,327 um), new trees and
                       chains
spare report           new, dmttx_lane_spares.rpt (section 10)
Liberty models         values from the new layout, pins and timing groups
                       in section 1
constraints            reference registers picked again on the new layout
pointer-skew report    130.7 ps and 10.5 ps at SS at both grades (143.1 ps
                       and 32.3 ps)
=====================  =======================================================

The layout is compared with release 2.0's in the following table. Cells,
area, wire and slack come from the sign-off runs, hold and setup repair
buffers and the spare cells from the final DEF (instances named hold*,
rebuffer* and spare_*), the routed ECO's hold buffers from
build/flow/eco/changes.rpt, SLVT from tests/slvt, and trees, pointers,
latency and chains from the project's steps. The register-to-register
slack is the layout tool's, from the reserve step for release 2.1 and from
the same timing on r47's parasitics for release 2.0.

========================================  ==================  ==================
Figure                                    2.0 (r47)           2.1 (r53)
========================================  ==================  ==================
cells synthesized                         52,605              52,605
standard cells placed                     61,212              62,174, of which
                                                              1,224 spare
cell area (um2)                           9,641.6             9,774.0, of which
                                                              152.7 spare
hold buffers (routed ECO)                 5,340 (662)         5,014 (765)
setup repair buffers                      2,333               2,231
SLVT share (limit 25%)                    2.76%               4.03%
wire length (um)                          277,327             278,877
vias                                      592,075             597,812
setup func SS / TT / FF, 800 MHz (ps)     +188.9 / +278.9     +228.0 / +281.7
                                          / +308.3            / +313.8
setup func SS / TT / FF, 900 MHz (ps)     +50.0 / +140.0      +89.1 / +142.8
                                          / +169.4            / +174.9
hold func and shift SS / TT / FF (ps)     +37.0 / +23.8       +34.6 / +24.7
                                          / +15.7             / +15.8
setup shift SS / TT / FF (ps)             +832.0 / +891.2     +837.0 / +894.4
                                          / +922.5            / +924.9
register to register, SS, 900 MHz (ps)    +49.5               +99.3
clock-pin slew at TT (ps, limit 60)       56.7                50.0
core tree insertion / skew, SS (ps)       239.4 / 30.8        241.3 / 29.7
core tree insertion / skew, FF (ps)       141.9 / 21.7        141.3 / 15.3
Gray pointers, delay / spread, SS (ps)    143.1 / 32.3        130.7 / 10.5
Gray pointers, delay / spread, FF (ps)    65.3 / 13.8         59.6 / 5.3
latency (core cycles)                     83                  83
scan chains                               8 of 1,527          8 of 1,544
workload power, 800 / 900 MHz (mW)        58.12 / 63.35       58.55 / 63.83
IR drop, worst rail, 800 / 900 MHz        1.28% / 1.36%       1.28% / 1.36%
========================================  ==================  ==================

Synthesis gave the same 52,605 cells as in release 2.0. Without its spares
the layout has 60,950 standard cells and 9,621.3 um2, fewer than release
2.0's, with 326 fewer hold buffers and 102 fewer setup buffers. The
floorplan check puts the utilization at 53.3% (cells 9,774 um2 and macros
1,520 um2 of a core of 21,180 um2), against a target of 52% +- 4%. The SLVT
share rose to 4.03%, since threshold recovery now stops at the higher
stage margins. The largest clock-pin slew at TT fell to 50.0 ps, at
u_matcher1.u_block_input.g_block[1].shaped_low_q[49]. Setup in func at SS
rose by 39.1 ps at each grade, and the worst path between registers at
900 MHz by 49.8 ps. Hold at FF is +15.8 ps (+15.7 ps).

The 12,352 scan flip-flops, 136 of them spare, are stitched into eight
chains of 1,544 (section 5.2). No scan pattern of release 2.0 carries over,
and a test program now shifts 1,544 cycles.

The workload power rose by 0.43 mW at 800 MHz and 0.48 mW at 900 MHz,
most of it in the clock network (section 7). The spare cells themselves
draw 0.13 mW at 800 MHz and 0.14 mW at 900 MHz, nearly all of it in the
flip-flops (per-instance power of the sign-off runs). The final netlist,
spares and chains included, was proved equal to the RTL (1,753 compare
points, 199 clock gates).

1.2 Changes in release 2.2
--------------------------

Release 2.2 adds an interrupt on clipping. EVENTS[6] (clip) is set by
every limited sample that CLIP_COUNT counts, at the core edge after the
one that puts the sample on dac_data, and is cleared by writing 1 to it
with wstrb[0]. IRQ_ENABLE[6] enables it. irq stays the OR of EVENTS and
IRQ_ENABLE, now over bits [6:0], registered in core and again in axi, so
the irq port is driven as before. A core reset clears both new bits, and
an axi reset leaves them. ID reads 0x444D5403. doc/interface.rst, section
3, gives the register bits and the access rules. Software that leaves
IRQ_ENABLE[6] at 0 sees no interrupt from clipping, and only the ID and
EVENTS[6] differ from release 2.1.

The change was made in metal alone on release 2.1's routed layout, with 24
spare cells of three groups and 46 nets routed again on M2 to M7
(doc/plan.rst, section 17). No cell was added, removed, moved or resized,
fill and tap cells included. What changes for the chip is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.2 against release 2.1
   * - pins, outline, supply pins, obstructions
     - unchanged, so the chip's floorplan and its routing to the block
       stand
   * - abstract LEF
     - release 2.1's, byte for byte (the hand-off comparison of r64)
   * - base layers and M1
     - unchanged: every layer below M1 is equal, and the merged M1
       geometry is identical (XOR area 0), although via cells stand at
       new points
   * - masks
     - 12 new: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7
   * - GDS, netlist, SPEF
     - new, with the 24 spare cells wired in and the changed nets routed
       again
   * - Liberty models
     - written again from the changed layout. Each port's worst slack
       with the stand-alone constraints equals the project's at each
       grade (r64); the models were not compared arc by arc with release
       2.1's, whose files of r55 differ from them in size by 13 to 47
       bytes
   * - spare report
     - marks each cell used or free and counts the free cells of each
       group (section 10.4)
   * - change list, mask list
     - new views, changes.rpt and mask_list.rpt
   * - sign-off configurations
     - signoff/dmttx_lane_metal.toml (name dmttx_lane-metal, 800 MHz) and
       signoff/dmttx_lane_metal_900.toml (dmttx_lane-metal-900, 900 MHz)

The masks of the base layers and M1 of release 2.1 serve release 2.2, and
only the 12 masks above are made again. The paths through the change keep
+239.5 ps of setup at SS at 900 MHz (+378.4 ps at 800 MHz) and +35.7 ps of
hold at FF, and the flow's final report gives the layout's worst slacks as
before, setup +88.9 ps at SS at 900 MHz at the frame-sync input and hold
+15.8 ps at FF (working build, r60). The chip must time the block again with
the new models and constraints at its grade.

At commit ce4c138, ``make handoff`` writes release 2.2's views to
build/handoff/, and ``make handoff-2.1`` writes release 2.1's to
build/handoff-2.1/.

1.3 Changes in release 2.3
--------------------------

Release 2.3 has release 2.2's registers, ID (0x444D5403) and clip
interrupt, now in the RTL. What changes at the ports is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.3 against release 2.2
   * - reset ports
     - Each synchronized reset falls at the first edge of its clock after
       the port falls, no longer at once. AXI ready outputs fall at that
       edge (E1), irq and, for an axi reset, bvalid and rvalid at the next
       (E2), and dac_data is zero from the fifth core edge of a core
       reset. A port must stay high for 20 ns between two resets
       (doc/interface.rst, sections 1 and 4.3).
   * - AXI during a core reset
     - Every request accepted up to E1 and not yet answered is answered
       with SLVERR and zero data on its own channel at E2, a read held
       behind a write included. A write that core had carried out before
       the fall may still get OKAY at E1.
   * - host after a stop and at a restart
     - The host goes on with the stopped stream's payload, without
       markers, until STATUS.transmitting reads 0, sets CTRL.run again no
       sooner than 400 core cycles after its last marker, and begins the
       new stream once run is set and transmitting has read 0. The lane
       keeps the new stream from its first marker (doc/plan.rst, section
       3.2).
   * - host at a swap
     - The host takes the new list length's rate from the first window
       mapped from the new bank, and may run 8 rows behind and 13 ahead of
       the schedule across any swap.
   * - start of a run
     - The start reserve depends on the length of the first window, so a
       run at a short list starts later (section 1.4 gives release 2.4's
       reserve).
   * - elastic buffers
     - The read side starts at a fill of 7 words and keeps 6 to 9, which
       takes about 100 core cycles off the delay from the host to the
       reassembly queue.
   * - drain
     - The open triple is padded with zeros only after 16,384 cycles
       without a row, and at once in a flush.
   * - layout
     - laid out again: pins placed by the same script as in releases 1.1
       to 2.2 (floorplan check released_pins), with 64,095 placed cells (62,174 in release 2.1), 55.4%
       utilization and 215 clock gates; setup +88.8 ps at SS at 900 MHz
       at the frame-sync input and hold +15.2 ps at FF (r69)
   * - views
     - all written again (section 1), with each port's slack under the stand-alone
       constraints equal to the project's at both grades (r70); sizes are
       in the README. The abstract has release 2.1's size, 40,768 bytes,
       and was not compared byte for byte

The chip must time the block again with the new models and constraints at
its grade, and a test program shifts chains of 1,613 or 1,614 flip-flops.

1.4 Changes in release 2.4
--------------------------

Release 2.4 has release 2.3's registers, ID (0x444D5403), ports and host
rules. What changes for the chip is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.4 against release 2.3
   * - start of a run
     - The start reserve is 8 + ceil((36 - n0) / 2) rows for a first window
       of n0 entries, 26 rows at n0 = 1 (17 in release 2.3), so a run at a
       short list starts later, by up to 9 rows of its line rate (about
       2,800 core cycles at n0 = 1 and k0 = k1 = 173).
   * - host pacing
     - The limits of doc/plan.rst section 3.3, 8 rows behind and 13 ahead
       across any swap, now hold with the host lanes up to 16 words apart.
       A row counts as delivered when the host sends it.
   * - reassembly queue
     - 48 rows (40 in release 2.3)
   * - layout
     - laid out again with the same pins (floorplan check released_pins),
       66,213 placed cells (64,095 in release 2.3), 53.8% utilization on
       the placement and 231 clock gates; setup +76.0 ps at SS at 900 MHz
       at the frame-sync input (+88.8 ps in release 2.3) and hold +15.6 ps
       at FF (r74)
   * - views
     - all written again (section 1), with each port's slack under the
       stand-alone constraints equal to the project's at both grades
       (r75); sizes are in the README. The abstract is equal byte for byte
       to release 2.3's, and the Liberty models have the same pins

The chip must time the block again with the new models and constraints at
its grade, and a test program shifts chains of 1,678 or 1,679 flip-flops.

2 Outline, pins and supply
==========================

The outline, the pins, the supply pins and the layer use are release
2.0's.

2.1 Pins
--------

The core is inset by 1.62 um on each side of the die. The signal pins lie
on the die edge, as placed in the r53 DEF and given in the following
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
(flow/pdn.tcl).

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
The routing check of r53 found no net above M7.

The chip's grid must land on every M9 strap of both nets. The r53 IR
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

The clocks, their sources and the clock structure are release 2.0's. The
trees were built again, and their figures below are new.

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
14.1 ps at SS over 1,754 register pairs and within 14.6 ps at FF over
1,770 (clock-tree steps, the same at both grades). The worst pair at both
corners runs from the AXI request address register u_axi_slave.req_addr[2]
into u_lane_regs.comp0_counts[18]. The target there is 30 ps, so the skew
between the two ports must stay within the remaining 15.4 ps in either
direction, against 8.8 ps in release 2.0. The 36 paths from the AXI
request into the enables of core clock gates end at the gates' clock pins,
which the tree reaches earlier by design (-37.2 ps at SS). The
clock-gating checks time them, and the worst enable setup slack of any
gate is +158.1 ps at SS at 900 MHz (build/flow/final/gating.rpt, which the
flow times at the 900 MHz grade).

The host clocks are asynchronous to core and axi and to one another, and
the chip's constraints must declare them so. Inside the block they meet
core only at the Gray-coded pointers and the reset handshake levels of the
elastic buffers, which are closed within the block (section 9).

3.2 Insertion delay
-------------------

The chip's tree balances its sinks against the block's insertion delay,
given in the following table. Minimum and maximum are the earliest and
latest arrival at a register, latch or macro clock pin with the late
derate, registers behind clock gates and spare flip-flops included, from
the clock-tree steps (build/tests/clock_tree-800/ and
clock_tree-900/clock_tree.rpt, which agree). The mean is the arrival at
the block's registers midway between early and late, from the sign-off of
either grade, and the port budgets of section 6 count from it.

=======  ========  ========  =========  ========  ========  =========
Clock    SS min    SS max    SS mean    FF min    FF max    FF mean
         (ps)      (ps)      (ps)       (ps)      (ps)      (ps)
=======  ========  ========  =========  ========  ========  =========
core     211.6     241.3     211.7      126.0     141.3     124.9
axi      223.6     241.7     218.6      124.8     137.2     123.6
hrx0     65.2      80.2      62.8       38.2      47.8      37.3
hrx1     62.7      78.0      61.6       36.6      45.5      36.2
hrx2     58.3      75.0      58.8       33.6      43.9      34.6
hrx3     63.8      75.6      59.1       36.9      44.3      34.9
=======  ========  ========  =========  ========  ========  =========

Core skew is 29.7 ps at SS and 15.3 ps at FF over 11,981 sinks, of which
5,001 are behind clock gates and 126 are spare flip-flops. At SS the gated
sinks span 221.0 to 241.3 ps and the free ones 211.6 to 236.6 ps. The
latest core sink at SS is the read clock of the prefix buffer macro
u_cyclic_prefix.u_prefix1.u_ram behind its gate, and the earliest is the
lock-up latch scan_lockup_7_0 at chain 7's passage from core to axi. Each
host tree ends latest at the write clock of its elastic buffer. The axi
tree has 163 sinks, the hrx0 to hrx2 trees 78 each and the hrx3 tree 77,
two of them spare flip-flops in each.

3.3 Test clock
--------------

In shift the chip drives core_clk, axi_clk and hrx0_clk to hrx3_clk with
one 100 MHz test clock, rising in phase at all six ports, with the axi
divider and the host CDR clocks bypassed. The shift constraints take the
six clocks as ideal and in phase at the ports, with 300 ps of setup and
10 ps of hold uncertainty. At the passages of chain 7 the latest sinks of
the trees differ most between axi (241.7 ps) and hrx0 (80.2 ps), by
161.5 ps at SS, and the lock-up latches of chain 7 absorb that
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
layout with the constraints of each grade. The stand-alone constraints hold
their grade's periods as numbers, and their banner names the grade and says
that SPEED_GRADE no longer changes them. What differs between the grades is
given in the following table.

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
payload is four lanes of 16 bits at the nominal host rate. The port budgets
of section 6 and the clock uncertainties are absolute and the same at both
grades, so at 900 MHz the block keeps less of each period. The trees, the
scan chains and the Gray pointers do not depend on the period, and the
clock-tree and pointer steps of the two grades give the same figures. A
chip must time the block with the views of the grade at which it runs it.

4 Resets
========

Each domain has an active-low reset port of its own, synchronized on the
clock of every domain that it clears: core_rst_n is also synchronized on
axi_clk and axi_rst_n on core_clk. Each synchronized reset falls at the
first edge of its clock after the port falls and rises at the second edge
after the port rises. The other flip-flops reset synchronously or not at
all, so a reset acts only while its clock runs. What the reset of one
domain does alone is summarized in the following table. doc/interface.rst
(section 4.3) gives the port timing, with E1 the first axi_clk edge after
the port falls and E2 the next one, and doc/plan.rst (section 2.3) gives
the resets in full.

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
       from the fifth core_clk edge after core_rst_n falls. SRAM contents
       are kept.
     - The write sides drop their handshake levels and restart once their
       read sides have seen them low. The AXI ready outputs are low from
       E1 and irq from E2, and every request accepted up to E1 and not
       answered by E1 is answered at E2 with SLVERR and zero data.
   * - axi_rst_n
     - The AXI slave returns to idle, the ready outputs are low from E1,
       bvalid, rvalid and irq are low from E2, and a pending response is
       dropped.
     - lane_regs clears its request and answer registers. A write that had
       reached core may or may not take effect. The configuration, events
       and transmitter are not affected.

A reset must be held low for at least 100 ns with its clock running,
which is 17 hrx, 80 core or 40 axi cycles at 800 MHz and 19 hrx, 90 core
or 45 axi cycles at 900 MHz. The longest internal need is the hrx
handshake, at about 26 ns. The chip brings the block up in the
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

A reset port that is asserted again after a release must first have
stayed high for at least 20 ns.

5 Test
======

5.1 Modes
---------

Two modes are signed off, as in release 2.0. Their settings are given in
the following table.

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

The 12,352 scan flip-flops (11,930 in core, 158 in axi and 66 in each host
domain, 136 of them spare) are stitched in the order core, axi, hrx0 to
hrx3 and cut into eight chains of 1,544. Each spare flip-flop lies in the
chain section of its own clock's domain, at the position that the spare
report gives (section 10.1). The scan flip-flop SDFH has only an inverted
output, so each stage inverts. The parity of a chain is the number of its
stages plus the inverters on its scan path, modulo 2, and a parity of 0
means that scan_out shows the bit shifted in. The chains are given in the
following table, with lengths and latches from the floorplan check, which
found every chain whole, parities from the chain trace of the scan shift
step (build/tests/scan_shift/chains.txt) and the spare flip-flops from the
place stage's spare report. The split of chain 7 by domain follows from
those counts.

=====  ======  ==========================================  =======  ======  =====  =======  ========
Chain  Length  Domains                                     Latches  Parity  Spare  scan_in  scan_out
=====  ======  ==========================================  =======  ======  =====  =======  ========
0      1,544   core                                        0        0       14     core     core
1      1,544   core                                        0        0       10     core     core
2      1,544   core                                        0        0       10     core     core
3      1,544   core                                        0        0       28     core     core
4      1,544   core                                        0        0       14     core     core
5      1,544   core                                        0        0       16     core     core
6      1,544   core                                        0        0       20     core     core
7      1,544   core 1,122, axi 158, hrx0 to hrx3 66 each   5        0       24     core     hrx3
=====  ======  ==========================================  =======  ======  =====  =======  ========

The scan shift step shifted 256 bits through every chain with no
mismatch. Every chain has parity 0 in this release, against 1 in release
2.0, so a test program must not carry the polarity of release 2.0 over.
The flow's repair steps put buffers and inverters on many scan nets, and
the parities include those inverters. 5,071 of the chained flip-flops lie
behind clock gates.

Chain 7 has a DLLx1 lock-up latch on the launching clock at each of its
five passages, from core to axi, axi to hrx0, hrx0 to hrx1, hrx1 to hrx2
and hrx2 to hrx3. Each latch is open while its clock is low and holds the
last bit of a domain for half a test cycle. At the axi to hrx0 passage,
where the trees differ most, that leaves about 4.3 ns of setup and more
than 4.5 ns of hold (doc/plan.rst, section 2.2).

6 Port budgets
==============

The budgets of doc/interface.rst are release 2.0's and are given in the
following table. They are the same at both grades. Each counts from the
mean clock arrival at the block's registers of its clock (section 3.2),
not from the clock port. An input budget is the delay that the chip may
spend from that edge to the port, and an output budget the time that the
chip keeps from the port to its capturing register. The minimum delays are
0 in both directions.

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
block's registers, 211.7 ps at SS and 124.9 ps at FF after the edge at the
core_clk port (r53 at both grades, against 204.8 ps and 120.7 ps in
release 2.0). The chip must clock the DAC with that phase, as if it were
one more sink of the block's core tree. At SS the 41 port registers of the
east edge are clocked 3.0 to 5.2 ps before that mean, and at FF from
1.9 ps before to 0.6 ps after it (clock arrivals of the sign-off timing).
dac_data comes straight from its port registers, and the DAC takes 0.81 ns
of the cycle. That leaves the block about 400 ps at 800 MHz and 263.6 ps
at 900 MHz from the reference edge to its pins, after the setup
uncertainty. dac_frame_sync must reach its pin within 0.81 ns of the
reference edge.

7 Power
=======

Power comes from the sign-offs at TT with the activity of the testbench's
sustained workload (test=workload in func, 28,951 ns at 800 MHz and
25,734 ns at 900 MHz, the same number of core cycles). The SRAM figure is
the Liberty figure plus 1.5 mW for each macro, so it and the total are
estimates, and glitch power is left out. The power of each release is
given in the following table, from runs r17 (1.0), r26 (1.1), r31 (1.2),
r42 (1.3), r47 (2.0) and r53 (2.1).

==================  ======  ======  ======  ======  ========  ========  ========  ========
Part (mW)           1.0     1.1     1.2     1.3     2.0, 800  2.0, 900  2.1, 800  2.1, 900
                                                    MHz       MHz       MHz       MHz
==================  ======  ======  ======  ======  ========  ========  ========  ========
clock network       4.22    3.25    3.28    3.40    3.24      3.65      3.65      4.10
sequential          14.48   10.14   10.21   10.20   10.33     11.62     10.39     11.68
combinational       10.50   10.33   10.39   10.24   10.61     11.93     10.57     11.89
SRAM macros         48.36   33.94   33.95   33.94   33.94     36.15     33.94     36.15
total               77.56   57.66   57.82   57.79   58.12     63.35     58.55     63.83
of which leakage    1.37    1.32    1.32    1.31    1.33      1.33      1.34      1.34
==================  ======  ======  ======  ======  ========  ========  ========  ========

The goal is 66.0 mW at 800 MHz and 72.2 mW at 900 MHz. At 900 MHz the
limits fix each macro's access power at its 800 MHz figure of 1.5 mW, so
the sign-off leaves out 1.88 mW (15 mW times 1/8). With it the 900 MHz
workload comes to an estimated 65.71 mW. Against release 2.0 the clock
network draws 0.41 mW more at 800 MHz and 0.45 mW more at 900 MHz. The
spare cells draw 0.13 mW and 0.14 mW, nearly all of it in their
flip-flops.

Most of the saving since release 1.0 is in the SRAM clock pins, which the
clock gates of doc/plan.rst section 2.4 clock only in cycles that access
them. Their transitions on the workload are given in the following table
(toggle rate per second, sign-off activity of r17, r47 and r53). r26, r42
and r53 gave the same rates as r47 at 800 MHz to the digits shown, r53 the
same as r47 at 900 MHz, and at 900 MHz every rate is 9/8 of its 800 MHz
figure.

=========================  ========  ================  ================
SRAM pin                   1.0       1.1 to 2.1,       2.0 and 2.1,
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

At 0.70 V the total is about 84 mA at 800 MHz and 91 mA at 900 MHz. The
static drop from the block's M9 pins to its cells, with ideal supplies at
the pins, is given in the following table.

====  =======  =========  ===============  ================================
Rail  Grade    Drop (mV)  Share of 0.70 V  Worst place (um)
====  =======  =========  ===============  ================================
VDD   800 MHz  8.93       1.28%            u_loading1/u_ram (90.96, 98.16)
VSS   800 MHz  8.81       1.26%            u_loading1/u_ram (90.96, 97.78)
VDD   900 MHz  9.55       1.36%            u_loading1/u_ram (90.96, 98.16)
VSS   900 MHz  9.41       1.34%            u_loading1/u_ram (90.96, 97.78)
====  =======  =========  ===============  ================================

Like the power, the 900 MHz drop takes each macro's access at 1.5 mW and is
an estimate. Sign-off holds the block's drop within 3% on each rail. If the
chip holds the whole drop from its supply to the block's cells within the
same 3%, its grid may take the rest, at least 1.64% or 11.5 mV at 0.70 V on
either rail at 900 MHz (1.72% or 12.1 mV at 800 MHz). Counted against 3%
of the slow corner's 0.63 V (18.9 mV), the rest is at least 9.4 mV per rail
at 900 MHz (10.0 mV at 800 MHz), and the chip should plan with the 900 MHz
figure. These figures are release 2.0's to the digits shown.

8 Timing at the ports
=====================

The worst slack of each port group with the project's constraints on the
release 2.1 layout is given in the following table, with setup at SS and
hold at FF, from the sign-off timing of each grade
(build/signoff-run/timing/MODE/CORNER/sta.tsv and the same under
signoff-run-900). Hold and the whole of shift do not depend on the grade,
and the two runs give the same figures there. A hold slack at an input is
the margin by which the chip's shortest path may fall below the minimum
delay of 0. The reset ports, and scan_out in func, are bounded to one core
period with no hold check (section 3.5), and the reset figure is that of
the recovery check under the bound.

================================  ==========  ==========  ==========  ==========  ==========
Ports                             func setup  func setup  func hold   shift       shift hold
                                  SS, 800     SS, 900     FF (ps)     setup SS    FF (ps)
                                  MHz (ps)    MHz (ps)                (ps)
================================  ==========  ==========  ==========  ==========  ==========
hrx<i>_data, hrx<i>_valid         2,836.0     2,201.0     16.1        4,564.4     16.1
AXI inputs                        762.4       484.6       16.2        4,287.4     16.2
AXI outputs and irq               911.6       633.8       51.5        4,500.0     51.5
dac_data                          265.0       126.1       41.7        4,562.5     41.7
dac_frame_sync                    228.0       89.1        15.9        4,525.5     15.9
reset ports                       1,024.8     885.9       none
scan_in                                                               4,466.1     17.8
scan_out                          920.0       781.1       none        4,370.4     86.1
================================  ==========  ==========  ==========  ==========  ==========

The hand-off's comparison times the same ports with its own run of the
project's constraints on the hand-off netlist, so its project figures can
differ from these by about a picosecond. In release 2.0 the two differed
by 1.2 ps at the frame-sync input and at the DAC outputs.

The worst hold of the block, +15.8 ps at FF in both modes, lies on a scan
path inside the block, from u_matcher1.u_decode_loop.prefix2_q[0] to the
SI pin of prefix3_q[1]. The worst hold at a port is +15.9 ps, at the
frame-sync input. The worst setup in func at SS is at the frame-sync
input, +89.1 ps at 900 MHz and +228.0 ps at 800 MHz, from dac_frame_sync
into u_symbol_timer.dac_frame_sync_q, and that port is the one nearest its
limit. Between registers the sign-off's worst is +99.5 ps at 900 MHz and
+238.4 ps at 800 MHz, into the IFFT butterfly product register
u_ifft.g_stage[4].u_stage.g_pair[1].u_butterfly.rotated_im_q[12], which
touches no port.

9 Limits and the chip's constraints
===================================

The following items stay open.

* The timing models come from the layout tool's model writer, which leaves
  out path exceptions with -through or -to. They lack the set_max_delay
  bounds on the reset ports and on scan_out in func, and they show the
  reset ports as synchronous inputs with setup and hold arcs.
* The Gray pointer bounds lie inside the block and are closed there, so
  the models need none. The pointer-skew steps give a worst delay of
  130.7 ps and a bit spread of 10.5 ps at SS (59.6 ps and 5.3 ps at FF) at
  both grades, against 1,000 ps and 150 ps. ``make handoff`` copies their
  reports into build/handoff/ as pointer_skew_800.rpt and
  pointer_skew_900.rpt when they describe the final layout, and measures
  again when they do not.
* SRAM timing and power rest on typical-only views, with a 10% timing
  derate, so the models, the slacks through the SRAMs and their power are
  estimates. Glitch power is left out of the power figure, and at 900 MHz
  so are 1.88 mW of macro access (section 7).
* The DRC deck runs on 46 of the die's 228 windows in each sign-off run,
  and markers in rules that stock blocks break too are not judged (51,785
  markers in 16 rules in each r53 run). Run r57 drew all 228 windows of
  the release 2.1 layout with 31 seeds, each run without a violation
  (runs/r57_drc_windows.rst). No run checked the whole die in one piece,
  and the chip's full DRC must still judge the block in place, with the
  SRAM layouts merged.
* Two mutants survive the sign-off of both grades, mutant 9 in the draw of
  all modules (29 of 30 caught) and mutant 100 in the draw of control logic
  (19 of 20 caught), the same two as in releases 1.1 to 2.0. Neither
  changes anything that a port shows (runs/r14_mutants.rst).
* The timer (OpenSTA) passes no rising clock through a clock gate whose
  SE or ENA is held at 1. The shift constraints free the SE pins for it
  (section 1, tests/handoff_sdc/timer_case).
* A change in metal alone signs off at 900 MHz only on a class of paths
  that keeps one spare gate's cost (section 10.2).

The chip's constraints must carry the items of the following table in
place of what the models leave out. They are release 2.0's, and only the
slack that the block leaves on the reset ports is new.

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
                                       leaves 1,024.8 ps or 885.9 ps at SS
scan_en, scan_mode, scan_in     func   held at 0 by set_case_analysis
scan_out                        func   no path timed from it, since nothing reads it
every port                      shift  scan_en and scan_mode at 1, one 10 ns clock on
                                       all six clock ports, 5.0 ns in and out of each
                                       port against the clocks of section 6
Gray pointers                   both   nothing, as they are closed inside the block
==============================  =====  ==================================================

10 Spare cells and changes in metal alone
=========================================

The spare cells let a later change to a lane already in a chip's masks be
made in metal alone, on M2 to M7 and their vias, with the base layers and
M1 reused. Their groups, places and connections are given in section 1.1
and doc/plan.rst, section 16.

10.1 Spare report
-----------------

The hand-off view dmttx_lane_spares.rpt lists every spare group of the
final layout. flow/spare_report.tcl writes it from the final database, and
the place stage writes the same report of the placement to
build/flow/place/spares.rpt, which the floorplan check reads. The report
starts with comment lines after ``#`` and then holds one record a line, in
the following forms.

.. code-block:: text

   group <group> centre <x_um> <y_um> threshold <LVT|RVT> cells <n>
   cell <group> <inst> <master> <x_um> <y_um> <orient> <status> dont_touch <0|1> [clock <port> chain <i> position <p>]
   net <net> dont_touch <0|1> loads <n>
   end groups <n> cells <n>

A group record gives the centre of its cells' bounding box in um, the
threshold of its gates and its number of cells. The group's 18 cell
records follow in a fixed order, dff0 and its row first and then dff1 and
its row, each with the instance, the master, the cell's origin in um, and
its orientation and placement status as DEF names them (N or FS, and
FIXED). A flip-flop record adds the clock port that its CLK pin traces to,
through buffers, inverters and clock gates, and its chain and position,
counted from 1 at scan_in. The net record gives the group's tie net
spare_K_low and its loads, 33 in every group (31 gate inputs and both D
pins). The end line counts the groups and cells (68 and 1,224). The report
is not written at all when a cell belongs to no group, a group mixes
thresholds, a flip-flop's clock traces to no port, a flip-flop is in no
chain or a tie net is missing, so a report that is present is whole. The
first records of the DAC group in the r53 place report read as follows,
and the floorplan check of r53 found every record equal to the final DEF.

.. code-block:: text

   group spare_64 centre 173.394 52.920 threshold LVT cells 18
   cell spare_64 spare_64_dff0 SDFHx1_ASAP7_75t_R 171.288 52.650 FS FIXED dont_touch 0 clock core_clk chain 5 position 1413
   cell spare_64 spare_64_nand0 NAND2x1_ASAP7_75t_L 172.638 52.650 FS FIXED dont_touch 1

The groups are numbered as given in the following table.

=========  =====  ===================================================
Groups     Count  Points
=========  =====  ===================================================
0 to 47    48     base grid, row by row from the south-west corner
48 to 63   16     centres of grid cells over the matchers, the IFFT,
                  the gearbox and the register file
64, 65     2      beside the DAC strip on the east edge
66, 67     2      the south-east and north-east corners
=========  =====  ===================================================

The spare flip-flops of axi and the host clocks lie in spare_44 (axi),
spare_40 (hrx0), spare_24 (hrx1), spare_16 (hrx2) and spare_0 (hrx3), all
in chain 7. The other 63 groups carry core flip-flops.

10.2 Making a change
--------------------

A change in metal alone uses the spare cells as follows.

1. Choose from the report the group nearest to the logic that changes,
   with the cells that the change needs still unused. A new register takes
   a group whose flip-flops are on the register's clock. Every site of the
   core lies within 14.91 um of a group's centre.
2. Use only that group's cells, and new wires on M2 to M7 with their vias.
   Every cell stays where it is with its master, fill and tap cells
   included, so no cell is added, removed, moved, resized or given another
   threshold.
3. Clear dont_touch only on the spare gates that the change uses. The
   other gates, the tie cells and the tie nets keep it, so that timing
   repair, threshold recovery and buffering leave them alone.
4. Take the inputs that the change needs off the tie net spare_K_low and
   connect them to their new nets. Inputs that the change does not use
   stay on the tie net.
5. For a spare flip-flop, take D off the tie net onto the new logic. CLK,
   SE and the scan path (SI from the stage before, QN to the next SI)
   stay as they are, so the flip-flop stays in its chain at the position
   that the report gives and scan stays whole. Its QN may drive the new
   logic as well.
6. Sign the change off at both grades with the project's steps. A change
   signs off at 900 MHz only where the class of the paths it touches keeps
   at least one spare gate's cost (60 ps at SS) in the reserve step, and
   otherwise at 800 MHz only. In r53 every class keeps it at both grades
   (section 1.1). Paths from and to ports are held to their budgets
   instead.

A change that signs off at 800 MHz only leaves the block for the 800 MHz
grade alone, and the chip must then run it at 800 MHz.

10.3 What the chip sees
-----------------------

Nothing changes at the block's outside. The pins, the abstract, the
outline, the supply pins and the obstructions stay as they are, and the
base layers and M1 of the block's GDS stay those of this release. A
change comes to the chip as a new GDS, netlist and SPEF, new timing models
and stand-alone constraints, and a new spare report in which the used
gates show dont_touch 0 and their tie nets fewer loads. The chip must
time the block again with those views, and its own floorplan and routing
to the block stand.

10.4 Spare cells after release 2.2
----------------------------------

Release 2.2 used 24 cells of three groups on core_clk: 9 of spare_37, 12
of spare_62 and 3 of spare_36. The other 65 groups are untouched. The
free cells of the three used groups, tie cells left out, are given in the
following table, from the changed layout's spare report.

==========  ====  =====  ====  ===  =====  ====  =====  =====  ===  =====
Group       SDFH  NAND2  NOR2  INV  AOI22  XOR2  OAI22  XNOR2  BUF  Total
==========  ====  =====  ====  ===  =====  ====  =====  =====  ===  =====
spare_36    2     4      3     1    1      1     0      1      1    14
spare_37    0     1      1     2    0      1     1      1      1    8
spare_62    1     0      0     1    0      1     0      1      1    5
==========  ====  =====  ====  ===  =====  ====  =====  =====  ===  =====

The three groups keep 27 free cells, and the spares keep 1,132 free cells
in all. Three used NOR2 cells serve as inverters with B still on their tie
net, so the tie nets of the used groups keep 16 (spare_37), 9 (spare_62)
and 26 (spare_36) of their 33 loads.

The hand-off spare report of release 2.2 is written by
tests/spare_usage/spare_usage.py from the spare report before the change
and the changed DEF. It keeps every record of section 10.1, marks each
cell used or free, gives each group its count of used cells and each tie
net its loads in the changed layout, and adds a record with the free cells
of each group by function, the tie cell left out. The added fields are the
following.

.. code-block:: text

   group <group> centre <x_um> <y_um> threshold <LVT|RVT> cells <n> used <n>
   cell ... <used|free>
   free <group> SDFH <n> NAND2 <n> NOR2 <n> INV <n> AOI22 <n> XOR2 <n> OAI22 <n> XNOR2 <n> BUF <n>
   end groups <n> cells <n> used <n>

The change of release 2.2 is the example to copy for a later one.
flow/metal_change.tcl holds it by name: the nets of the layout that it
joins, each with the master that must drive it, the gates and flip-flops
with their inputs, the RTL register that each flip-flop holds, and the
pins that move onto the new logic. flow/metal_eco.tcl checks the named
nets against the database, gives each gate the nearest cell of its kind in
the report's groups whose flip-flops are on core_clk and ungated, clears
and restores dont_touch, makes the connections and routes the changed nets
again. A change on another clock needs that choice of groups
widened. The script reads every cell of the report as a candidate and
stops at the first chosen cell with an input off its tie net, so a change
on release 2.2 must leave out the cells that its hand-off report marks
used.

The groups are drawn over the placement in the following picture, with
the used cells and their groups marked. ``make spares-picture`` at commit
ce4c138 draws it from release 2.2's final DEF (flow/spares_picture.py).

.. image:: spares.png
   :width: 600
   :alt: Spare groups over the placement of release 2.2, used cells marked
