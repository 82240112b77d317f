=====================
Clock tree, designed
=====================

This run replaced the tree builder's balancing with a distribution of our
own and placed the lanes as an ordered array. It starts from the synthesized
netlist and the scan stage of commit caef3f2 and runs the placement and tree
stages of commit af17136. Figures are at SS on the placement estimate (clock
wires on M5) and come from ``scripts/block_figures.tcl`` on ``8_cts`` or, for
the tries, from our own read of the same arrivals on ``8_tree``. Hold is read
at FF alone, before any repair, as a measure of the hold buffers to come.

Causes
======

In the second layout the lanes were one unstructured field. A lane's gate
sat at the centre of its 233 registers, of which up to 62 lay 30 to 116 um
away, and the leaves reaching them were the latest sinks. On today's main
placement the latest pin is again a lane's posterior output register::

     u_decoder/g_lane[28].u_lane/post_out[7]$_DFF_P_/CLK             444.6 ps

With the lanes in boxes and every gate fed straight from a tap, the lanes
came in at 337 to 367 ps, but two gates were left far behind. The demapper's
one gate had 3,963 registers under five of the builder's levels, and the
forward shifter's 512 output registers follow the lanes they feed across
the whole array. Try 1 on our placement::

  u_decoder/g_lane[*].u_lane/lane_clk        7456 sinks  min 337.5  median 351.0  max 367.2
  u_decoder/shifter_clk                       512 sinks  min 370.3  median 406.7  max 416.4
  u_demapper/datapath_clk                    3963 sinks  min 395.0  median 402.1  max 428.5

Splitting those gates loaded the taps. An INVx13 tap with ten or more gates
on its net gave their clock pins up to 106 ps of slew, and a larger inverter
at the taps or in the H-tree made every level later, since its 11.9 fF input
loads the long nets above it.

Fixes
=====

The lanes sit in an array of 4 x 8 boxes of 31.7 x 24.3 um between the
shifters and the record memory, as the specification's Floorplan section
describes. RePlAce did not
keep regions here. With each lane as a region group, the lane regions stayed
at an overflow of 1.10 until it stopped::

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

So ``flow/place.tcl`` places once, spreads each lane's cells over its box by
rank in x and in y, legalizes, and places the rest again around the held
lanes. Held without legalizing first, the lanes made the second placement
diverge as well (GPL-0305).

``flow/cts.tcl`` now builds the distribution itself, as the specification's
Clock tree section describes. A BUFx16f at the pin, a trunk inverter, an H-tree of INVx13 and a
BUFx24 at each of the sixteen taps (two where a tap has more than six
loads) are placed at computed points and held.
Every gate hangs on the tap of its region at the centre of its registers,
with a copy for each region that holds 40 or more of its registers and
groups above 300 halved, so the 66 gates became 111. The builder makes only
the local trees, in one call. The demapper's copies then arrive at 315 to
350 ps and the shifter's at 347 to 367 ps.

Tries
=====

Try 0 is main's tree on main's placement. The others ran on this branch's
placement. Pins are register and gate clock pins over 50 ps at SS.

===  ==========================================  =========  =========  ======
Try  Change                                      clk ins.   clk skew   Pins
                                                 (ps)       (ps)
===  ==========================================  =========  =========  ======
0    builder's tree, ``8_cts`` (commit caef3f2)  444.6      139.0      -
1    own distribution, 66 gates on the taps      428.5      146.1      62
2    gate copies by region, CKINVDCx20 stages    439.5      131.4      77
3    INVx13 stages again, SLVT gates             413.9      127.1      77
4    groups above 300 registers halved           401.1      114.3      -
5    a copy from 40 registers of a region        378.2      91.4       109
6    CKINVDCx20 at taps with over six loads      384.2      91.9       109
7    BUFx16f at the pin, BUFx24 at the taps      365.1      75.8       59
8    a second BUFx24 at taps with over six loads 363.6      70.6       19
===  ==========================================  =========  =========  ======

Tries 1 to 7 ran on a first placement by these scripts, try 8 on the
placement run again by the committed ones. Try 6 was dropped, and try 8 is
the committed tree.

Results
=======

The committed scripts, run again from the scan stage, with the three rounds
of ``flow/clock_slew.tcl`` (held to 50 ps)::

  FAIL clk insertion delay               366.8 ps   at most 350.0
  ok   clk skew                           70.7 ps   at most 80.0
  ok   hclk insertion delay               83.5 ps   at most 350.0
  ok   hclk skew                           6.0 ps   at most 80.0

==============================================  ============  ===========  =====================
Tree at ``8_cts``, SS, placement estimate       clk ins.      clk skew     hclk ins., skew
                                                (ps)          (ps)         (ps)
==============================================  ============  ===========  =====================
second layout (*Second pass*)                   444.9         150.3        -
second layout, final database                   420.9         144.6        138.6, 23.3
main today (commit caef3f2)                     444.6         139.0        135.3, 18.2
this run (commit af17136)                       366.8         70.7         83.5, 6.0
==============================================  ============  ===========  =====================

==============================================  ===============  ===============
Same databases                                  main today       this run
==============================================  ===============  ===============
hold at FF before repair, worst                 -65.2 ps         -49.7 ps
hold at FF before repair, endpoints             773              1,180
gate clock pins over 50 ps at SS                -                19 (65.3 ps)
register clock pins over 50 ps at SS            -                0
setup at SS, propagated, before repair          -                -36.2 ps
==============================================  ===============  ===============

What is left
============

Insertion misses by 17 ps. The distribution from the west pin takes most of
the budget on the estimate. The root's input is reached at 88 ps and the
taps' outputs at 234 to 247 ps, each level of the H-tree costing 30 to 40 ps
of which 13 to 21 ps is wire at M5's 19.3 ohm/um::

  clk_tree_port          BUFx24   A    5.0  Y   30.0
  clk_tree_root          INVx13   A   88.1  Y  106.4
  clk_tree_h_0           INVx13   A  127.3  Y  155.0
  clk_tree_h_0_0         INVx13   A  168.1  Y  185.5   (6 loads)
  clk_tree_tap_2_1       BUFx24   A  206.1  Y  245.6   (8 loads)
  clk_tree_tap_2_1_east  BUFx24   A  206.1  Y  244.8   (5 loads)

That leaves about 105 to 115 ps for a gate and its local tree. The latest
sinks are the shifter copies and the ungated lane registers under the east
taps. A second tap buffer brought their gates' slew down but hardly their
arrival, since it slows the H net above by as much as it speeds the tap.
The slew rounds sized the port buffer up to a BUFx24. The trunk and H-tree nets carry twice
the width on M6 and M7, whose resistance is 12 ohm/um before widening, so
the routed tree should come out faster than this estimate, but that was not
measured.

Nineteen gate clock pins stay over 50 ps (at most 65.3 ps), on tap nets
that ``flow/clock_slew.tcl`` leaves alone, as the taps are already its
largest buffer. Hold shows a
shallower worst case and more endpoints than main's tree, the worst of them
on scan inputs (SI) of the posterior memory's read registers and the lanes. Scan chain heads and tails are 2.7 to
171 um from their pins: place_pins spreads each chain's scan_in and
scan_out over the south edge apart from each other, so a strip cannot be
near both, and the strips west of the posterior memory have no pin within
75 um. Ordering the scan pins by chain in the floorplan would fix that, and
was not done.

Setup reads -36.2 ps before repair, on the enable of a shifter gate copy
(``u_decoder/u_shifter_gate/u_cell_20/ENA``). A gate's clock comes straight
from its tap, about 100 ps ahead of the registers' clock, and the copies
stand far from the enable's register, so enable paths will need repair.

Not checked: setup and hold repair on the tree, global and detailed routing, the equivalence of
the gate copies (sign-off proves clock gates as enables, but no equiv run
was made on this netlist), the scan shift simulation, and sign-off's port
skew.
