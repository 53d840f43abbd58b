..
   ==================================================================
   r52_release_2_1.rst   Release 2.1: spare cells and the reserve
   ==================================================================

==================================================
r52 to r56: release 2.1, spare cells and reserve
==================================================

1. Runs
=======

Release 2.1 lays the lane out again at the 900 MHz grade with 68 groups
of spare cells (doc/plan.rst, section 16) and with setup margins that
leave a reserve for changes in metal alone. No RTL, constraint, pin or
sign-off configuration changed from release 2.0.

r52 is the series of layout runs in the working build that decided the
scripts and settings, r52a to r52f, each ``make final`` from the stage
that its change touched. r53 to r55 ran in one fresh clone whose build/
folder was linked to an empty cache folder, at 8 threads, and r56 in a
clone of its own. The DRC windows of the release layout are recorded in
runs/r57_drc_windows.rst.

=====  =======  ===================================================  ==============================================
Run    Commit   Command                                              Verdict
=====  =======  ===================================================  ==============================================
r52a   57f3b79  ``make final THREADS=8``: spares, release 2.0's      built; sign-off at 900 MHz, -j 4: the netlist
                margins                                              checks stopped and parasitics failed on the
                                                                     spare tie nets
r52b   ae116d8  ``make final THREADS=4`` in a second checkout:       built, setup +100.1 ps at SS, hold -0.6 ps at
                stage setup margins 140, 110 and 100 ps              FF on the frame-sync input
r52c   848f6d9  ``make final THREADS=8``: new grid, hold repair at   routed ECO stopped in threshold recovery
                50 ps of setup
r52d   63a1b4d  the same after a fix of the recovery                 routed ECO stopped again
r52e   b845508  hold repair in two passes, recovery skips ports      built, reg-to-reg +95.8 ps, hold +16.0 ps
r52f   7b58339  every clock gets a spare group                       built, reg-to-reg +99.3 ps, hold +15.8 ps;
                                                                     netlist checks and parasitics passed
r53    131b44a  ``make signoff SIGNOFF_FLAGS=--record THREADS=8``    see section 3
=====  =======  ===================================================  ==============================================

2. Layout runs
==============

2.1 Spares with release 2.0's margins (r52a)
--------------------------------------------

The floorplan placed 67 groups of 18 cells on a grid of 23 by 19.2 um,
and the place stage clocked the 134 spare flip-flops (126 core, 2 each of
axi, hrx0, hrx2 and hrx3) and stitched them into the chains. With release
2.0's margins the flow gave +80.0 ps after the tree, +55.0 ps after
global routing and +49.9 ps at SS after extraction, hold +15.9 ps at FF:
release 2.0's figures, so the spares cost no slack.

A sign-off run of the 900 MHz configuration on that layout (-j 4, every
check) stopped the checks that read the final netlist, where Yosys
reported ``Cannot add cell `\spare_0_tie' because a signal with the same
name was already created``. The tie net had its tie cell's name. Its parasitics
check failed with "67 of 66654 loaded nets have no or partial parasitics
... spare_0_tie, spare_10_tie ...", the same name clash. placement, lvs,
grid, routing, macros, electrical, slack, sdc, exceptions and drc passed.
The tie nets were named spare_K_low, and the settings name the suffix.

2.2 Stage margins (r52b)
------------------------

Release 2.0's stages repaired setup to 0 ps after the placement, and
threshold recovery stopped at 80 ps after the tree and 50 ps after
routing. r52b set the repair margins and the recovery floors to 140 ps at
the tree, 110 ps at global routing and 100 ps at the routed ECO, and hold
repair kept the same margins. Its figures, from the flow's summaries, are
given in the following table.

=========================  ==========  ==========
Stage (func mode)          Setup SS    Hold FF
=========================  ==========  ==========
tree, before repair        +132.6      -24.9
tree, after repair         +140.0      -9.1
global route, repaired     +112.9      +0.7
routed, extracted          +117.2      -0.1
final, extracted           +100.1      -0.6
=========================  ==========  ==========

The sign-off's slack and electrical checks on that layout at 900 MHz gave
setup +100.5 ps at SS and hold +0.4 ps at FF, and its clocks check a
clock-pin slew of 49.2 ps at TT (at most 60), at
u_matcher0.u_block_input.g_block[2].shaped_low_q[19]. The SLVT share, read
from the final DEF, was 4.5% by cell count.

Hold repair left two ends short. After the tree, axi_wdata[18] into
u_axi_slave.w_data_q[18] missed hold at FF by 9.1 ps; the repair reported
"1 endpoints that miss hold take setup slack, which setup repair has to
win back" and took its buffers back. After routing, the frame-sync input
dac_frame_sync into u_symbol_timer.dac_frame_sync_q missed by 0.6 ps: its
port budget leaves it near +80 ps at SS, under the 100 ps margin, so no
hold buffer could be added.

The floorplan check measured the grid's reach on r52a's placement at
15.17 um, at (92.31, 22.28) um between three groups, over the 15 um aim:
half the diagonal of a 23 by 19.2 um cell is 14.98 um, and the moves
round the halos added the rest. The grid became 22.6 by 19.2 um from
(12.6, 11.1) um, with dense points over the IFFT from x = 88 um and over
the gearbox, two points beside the DAC strip and one at each east corner.

2.3 Hold repair at 50 ps of setup (r52c, r52d)
----------------------------------------------

r52c let hold repair take setup slack down to 50 ps at every stage. Its
routed ECO stopped in threshold recovery with ``invalid command name
"NULL"``: the recovery's scene check looked up a path's registers by name
in the database, which holds names with escaped brackets. After a fix
that takes the instance from the timer (r52d), it stopped again, on a path
that starts at the frame-sync input port, whose cell is the top. The
check now skips port ends. r52d's ECO also showed the cost of a single
hold pass at 50 ps: setup fell from +94.2 ps before the ECO to +71.1 ps
after its hold repair.

2.4 Hold repair in two passes (r52e, r52f)
------------------------------------------

Hold repair now runs at the stage's margin first and then at 50 ps on the
ends that are left. r52e ended at +73.5 ps at SS on the frame-sync input
and +95.8 ps on the worst path between registers (an IFFT butterfly
product), with hold +16.0 ps at FF. No spare flip-flop took hrx1 or axi,
since no group's 12 nearest registers were mostly of either. r52f gives a
clock that no group wins to the group nearest its registers' centre
(spare_44 took axi_clk 11.6 um from it, spare_24 hrx1_clk 10.5 um), and
gave the figures in the following table.

=========================  ==========  ==========
Stage (func mode)          Setup SS    Hold FF
=========================  ==========  ==========
tree, after repair         +95.6       +15.0
global route, repaired     +85.7       +15.0
final, extracted           +88.9       +15.8
=========================  ==========  ==========

The worst setup end is the frame-sync input at each stage; between
registers the worst is +99.3 ps (u_ifft.g_stage[4] into its butterfly's
rotated_im_q[12]). The floorplan check passed every item, with 68 groups,
1,224 cells, 136 spare flip-flops (126 core, 2 of each other clock) and the
largest distance from a site to a group 14.91 um. Every planted spare
fault failed its item. The placed netlist with its spares and chains was
proved equal to the RTL in 20 s (1,753 compare points). The sign-off's
structure, crossings, equiv and parasitics checks passed at 900 MHz, and
its early run on the placement gave PARTIAL with 5 passed. r52f's
layout is the one that r53 builds from a clean clone.
