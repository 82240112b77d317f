===========================
Scan chains by clock branch
===========================

After the first layout, 11,655 hold buffers stood in the design (10,729 after
the tree and 926 at global route), nearly all on scan inputs. The chains were
ordered by location alone, so chain neighbours often sat on different gated
branches of the tree, whose arrivals differ by up to 150 ps. The shift path
from one flop's QN to the next flop's SI is a short wire, and every such pair
with the capture flop clocked late needed several buffers.

The change (a scratch copy of ``flow/scan_stitch.tcl``, not kept) chains the flops of
each strip branch by branch.
A flop's branch is the clock gate that its clock comes through, or the clk
port for ungated flops. Each branch is chained up its west half and down its
east half as before, and the branches follow each other from west to east,
so a chain changes branch a few dozen times instead of at most of its links.
The strips, chain lengths and the hclk chain are unchanged.

The run took the same global placement (``6_place_global.odb`` of the first
layout) through the stages of ``flow/Makefile`` with the new stitching, in a
build folder of its own, up to global routing. The scan shift simulation
(``scripts/netlist_sim/netlist_sim.sh scan`` on that run's ``9_repair.odb``)
passes::

  scan_shift: PASS 16 chains, 27149 flops, 54298 bits compared

=========================================  ====================  ====================
Figure                                     By location (before)  By branch (after)
=========================================  ====================  ====================
hold endpoints before repair on the tree   5,324                 1,966
worst hold before repair on the tree       -98.6 ps              -55.4 ps
hold buffers, repair on the tree           10,729                3,536
hold buffers, repair at global route       926                   230
setup after repair at global route         +5.3 ps               +4.8 ps
hold after repair at global route          +9.6 ps               +10.0 ps
cells after global route                   181,440               173,682
global route usage, overflow               27.7%, 0              28.0%, 0
global route wire length                   1,548,025 um          1,552,498 um
=========================================  ====================  ====================

The slacks are the flow's own (SS for setup, the worse of SS and FF for hold,
estimated wires). Before repair at global route, setup read -112.4 ps against
-65.0 ps, and repair brought it to the same margin as before. The routed
database of the first layout still has the chains by location, since its
detailed route was already running. Detailed routing, the sign-off checks and
the timing of the new chains after routing have not been run. The flow went
back to chains by location in the next commit, so that it rebuilds the
routed layout of the first layout, and the change goes into the next full
pass.
