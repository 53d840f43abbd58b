..
   ==================================================================
   r60_metal_change.rst   Clip interrupt in metal, working build
   ==================================================================

=================================================
r60: the clip interrupt in metal, working build
=================================================

1. Build
========

The working build started from release 2.1's layout as rebuilt at 820d919
(final DEF SHA-256 3be2816e414cc389..., r57). ``make metal THREADS=8``
patched a copy of the sources, synthesized it in 9 to 11 s, and ran the
change (flow/metal_eco.tcl, 29 to 32 s) and its final stage (83 to 94 s).
The stages were run three times as the scripts were written, and each run
wrote the same final DEF, SHA-256 d1d9622ad633bab0...

The change script found every named net on its expected driver, took 1,134
cells of the groups on core_clk, and used 24 of them in spare_37, spare_62
and spare_36 (doc/plan.rst, section 17.3). Its first run stopped with
ODB-0369 on spare_37_nand2, since the output pin was connected before the
cell's dont_touch was cleared; the script now clears dont_touch on every
used cell and tie net before it moves a pin. The detailed route of the 45
nets that it took up ended with::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9905] check_wiring: 0 faults.
    metal_eco: 0 wiring faults

The change list of flow/metal_changes.py reads 24 spare cells, 46 changed
nets (21 new, 24 with pins gained or lost, net3780 rerouted beside
net1095), no M1 wire or patch, and components, pins and special nets
unchanged.

2. Timing
=========

flow/metal_paths.tcl timed the worst path through each used cell on the
final extracted parasitics. The worst figures are listed in the following
table; the flow's final report gave the layout's worst slacks unchanged.

=====================  ==============  ==============  =======================
Figure (ps)            800 MHz         900 MHz         Release 2.1, 900 MHz
=====================  ==============  ==============  =======================
setup through change   +378.4          +239.5          -
hold through change    +35.7           +35.7           -
worst setup, func SS   -               +88.9           +88.9
worst hold, func FF    +15.8           +15.8           +15.8
=====================  ==============  ==============  =======================

3. Final-netlist proof
======================

The project's proof (tools/equivalence.sh) of the changed netlist against
the patched RTL took four attempts, each on 4 threads with the 600 s
budget. The attempts are listed in the following table.

===  =====================================  ===================  =====================================
Try  RTL, stages and netlist                Result               Cause
===  =====================================  ===================  =====================================
1    patched RTL with IRQ_ENABLE[6] in the  exit 2 after 518 s   588 registers without a partner;
     gated bank, patched stages, netlist                         the three spare flip-flops keep
     as built                                                    their cell names
2    as 1, release 2.1's stages             exit 2 after 496 s   the stages describe the old RTL
3    as 1, spare flip-flops renamed after   exit 2 after 512 s   one point undecided:
     their registers in the proof's copy                         irq_enable_q[6], gated in the RTL
                                                                 and on the free-running clock with
                                                                 a hold multiplexer in the layout;
                                                                 clock_gates: as_enables did not help
4    IRQ_ENABLE[6] as a register of its     proved in 21 s       -
     own on the free-running clock, copy
     renamed
===  =====================================  ===================  =====================================

Try 4's RTL became eco/clip_irq_rtl.patch (doc/plan.rst, section 17.2),
and the renaming became part of tools/equivalence.sh (REGISTER_NAMES, from
build/metal/change/registers.txt). The scripted proof then passed::

    equivalence: 1753 compare points, 12942 and 12636 registers
    equivalence: final.v against the RTL proved in 27 s

A fifth attempt with try 4's RTL and the netlist as built, without the
names, had given no answer after about 4 minutes and was stopped.

4. Spare cells and masks
========================

The floorplan check on the changed DEF with the spare report of the changed
database (``make metal-spares``, ``--spare-report-after``) passed every
item, among them::

    PASS spare_usage: 24 cells used in 3 of 68 groups: spare_36 3 (...), spare_37 9 (...), spare_62 12 (...)
    PASS spare_dont_touch: build/metal/spares/spares.rpt: 999 gates, 68 tie cells and 68 tie nets
         dont_touch, 136 flops and 21 used gates without it; 0 wrong flags, 0 records that differ from the DEF

With release 2.1's spare report and ``--spare-report-after`` it failed, as
it must, with "21 wrong flags: spare_36_inv1 used and still dont_touch".

The mask list (``make mask-list``) against release 2.1's GDS passed in
17.6 s: 13 layers differ, new geometry on V1, M2, V2, M3, V3, M4, V4, M5,
V5, M6, V6 and M7, and M1's via placements change with an XOR area of 0.
``make spares-picture`` drew doc/spares.png from this DEF.
