..
   ==================================================================
   r16_scan_eco.rst   Balanced scan chains and the ECO stage
   ==================================================================

=============================================
r16: Balanced scan chains and the ECO stage
=============================================

1. Runs
=======

The flow ran from placement to GDS on the committed synthesis netlist
(``make final``, 8 threads) with the chains stitched in the new order, and
the sign-off command judged the result twice: a whole run with
``--out build/signoff-dev1`` on the first ECO, and
``--only slack,electrical,structure --out build/signoff-dev2`` on the
second.

2. Scan chains
==============

The stitcher joined the domains' scan flip-flops in the order core, axi,
hrx0 to hrx3 and cut them into eight chains. It placed five lock-up latches
on chain 7.

.. code-block:: text

   scan_stitch: chain 0  1519 flops through core_clk, ...
   scan_stitch: chain 7  1518 flops through core_clk axi_clk hrx0_clk
                hrx1_clk hrx2_clk hrx3_clk, ...
   scan_stitch: 5 lock-up latches

Global routing then showed one func setup miss of 385 ps, from the latch on
axi into the first hrx0 flip-flop's scan data pin: without an exception the
func constraints timed it as a path between axi and hrx0. The func
constraints now give the latches the bound of one core period and no hold
check, as for the other crossings. The structure check of the whole run
then failed on the five latches, which are now listed as allowed. The
floorplan check passed, with 5 lock-up latches and no fault, and the scan
shift test passed on all eight chains.

3. ECO stage and the hold gap
=============================

The flow's repair held hold to 15 ps on global-route estimates, but r13
signed off +9.1 ps at FF in shift on the path from scan_in[0]. On the r13
layout the gap splits as follows.

=====================================================  =========
Cause                                                  Hold (ps)
=====================================================  =========
flow, global-route estimates                           15.0
flow, own extraction, constraints read before SPEF     11.8
flow, own extraction, SPEF read first                  10.7
flow, sign-off's SPEF read first                       9.1
sign-off                                               9.1
=====================================================  =========

The port budget's reference pin is chosen from the clock arrivals when the
constraints are read, so with no parasitics loaded it took a register
1.2 ps later than sign-off's. The layout tool's extraction gave the clock
port's net 14.3 fF where sign-off's gave 9.3 fF. OpenROAD's extraction with
the platform's wire settings wrote a SPEF identical to sign-off's, and a
four-scene session with that SPEF read first gave sign-off's figures within
0.5 ps (func SS setup 41.0 against 41.5 ps, hold equal).

The first ECO, with the repair's default padding, inserted 971 hold buffers
for 110 ends under 15 ps, and a second pass over its own result inserted
892 more. With only the ends under the margin repaired, the stage inserted
108 buffers and resized 7 cells, and routed the 2,254 nets it touched with
no violation.

4. Results
==========

The sign-off figures before and after are given in the following table
(ps; setup at SS, hold at FF unless named).

==========================  ==============  ==============  ==============
Figure                      r13             dev1 (971 buf)  dev2 (108 buf)
==========================  ==============  ==============  ==============
func setup SS / TT / FF     41.5 / 272.4 /  164.0 / 268.6   164.0 / 268.6
                            306.0           / 302.8         / 302.8
func hold FF / TT / SS      12.8 / 22.5 /   15.9 / 22.7 /   15.1 / 22.3 /
                            34.1            35.7            32.6
shift setup SS              834.9           834.0           834.0
shift hold FF / TT / SS     9.1 / 22.5 /    15.9 / 22.7 /   15.1 / 22.3 /
                            34.1            35.7            32.6
placed cells                62,367          64,062          -
chains                      3,912 x 2,      1,519 x 3,      same
                            3,911, 156,     1,518 x 5
                            64 x 4
lock-up latches             0               5               5
SLVT share                  4.51%           -               10.48%
power (mW)                  76.7            77.7            -
==========================  ==============  ==============  ==============

Setup at SS rose from 41.5 to 164.0 ps with the new placement, while the
SLVT share rose from 4.51 to 10.48%. The repair on the new placement used
faster cells on the matchers' decode loops (1,009 ps of data path where
r13 had 1,135), and the flow does not trade that slack back for leakage.

5. Not covered
==============

dev1 failed the bench, coverage, mutant and gate-level checks on a test
bench change that was in progress in the working tree (test=pause), and the
record check on the moved figures; those are judged again in the closure
run. The trees and pointer figures of these layouts were not measured.
