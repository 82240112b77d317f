=============================
Clock tree with entry gates
=============================

This run puts the RTL with entry clock gates (the Q entries, old and final
records and prefetch records each behind a gate of its own, at commit
1439fb7) under the designed tree of the run record *Clock tree, designed*,
and then works on the insertion delay. The netlist was synthesized again from
the merged RTL and is the same file, byte for byte, as the synthesis of
commit 1439fb7, so the floorplan to scan stages were taken over from that
build. Placement and the tree stage ran with this branch's scripts. Figures
are at SS on the placement estimate (clock wires on M5) and come from
``scripts/block_figures.tcl`` on each try's ``8_cts.odb``. Clock-pin slew,
setup and hold were read by our own short script on the same databases, hold
at FF alone, before any repair.

The netlist holds 1,250 gates: 1,024 ICGx1 (LVT) for the Q entries, 192
ICGx5 (SLVT) for the old, final and prefetch records, and 34 group gates
(ICGx5, SLVT) for the 32 lanes' logic, the shifters and the demapper.

Causes
======

The specification planned one BUFx24 for each lane's 40 gates, at about
47 ps. A gate's CLK pin is 2.2 fF, so that buffer saw about 120 fF and gave
the gates 70 to 85 ps of slew (try 1)::

  clk_tree_lane_0     BUFx24_ASAP7_75t_SL  A 235.4  Y 282.8  slew 72.9  loads 40
  BUFx24 -> ICGx2/CLK   1024 pins over 50 ps, worst 84.8
  BUFx24 -> ICGx5/CLK    256 pins over 50 ps, worst 84.1

With two buffers a lane, the entry registers arrived at 303 to 333 ps and no
longer set the insertion. The latest sinks were then the ungated registers,
whose builder trees hung on one buffer per tap region for up to 934
registers and spread from 282.7 to 350.9 ps. After those were split, every
kind of sink ends within 19 ps of the others (try 4)::

  clk_tree_regs_*      5167 registers  min 283.9  max 349.9
  lane_clk              864 registers  min 314.7  max 348.1
  final_clk            1984 registers  min 314.8  max 347.7
  old_clk              1920 registers  min 313.4  max 347.6
  lane_clk_* (copies)  2688 registers  min 309.3  max 345.9
  shifter_clk_*         423 registers  min 297.9  max 345.5
  entry_clk            8192 registers  min 302.8  max 340.1
  record_clk           1920 registers  min 315.5  max 334.7
  datapath_clk_*       3757 registers  min 299.4  max 331.8

So the insertion is now set by the distribution above the taps rather than
by any one branch below them. The clock part of a path from the scheduler
shows where the time goes (try 4)::

     1   19.7   16.6   24.9   29.9 ^ clk_tree_port/Y (BUFx24_ASAP7_75t_SL)
     1   20.0   28.9   27.7   57.6 v clk_tree_trunk/Y (INVx13_ASAP7_75t_SL)
     2   38.8   56.4   43.1  100.7 ^ clk_tree_root/Y (INVx13_ASAP7_75t_SL)
     2   30.0   46.1   37.8  138.5 v clk_tree_h_0/Y (INVx13_ASAP7_75t_SL)
     5   39.7   56.8   36.5  175.0 ^ clk_tree_h_0_1/Y (INVx13_ASAP7_75t_SL)
     5   24.8   27.9   52.9  227.9 ^ clk_tree_tap_1_2/Y (BUFx24_ASAP7_75t_SL)
     1    3.0    9.8   24.2  252.0 ^ clk_tree_regs_1_2_0/Y (BUFx12f_ASAP7_75t_SL)
    16   49.7   39.5   30.9  283.0 ^ clkbuf_0_clk_tree_regs_1_2_0/Y (BUFx24_ASAP7_75t_SL)
     8    9.1   15.6   31.9  314.8 ^ clkbuf_4_2_0_clk_tree_regs_1_2_0/Y (BUFx12f_ASAP7_75t_SL)

The root's output is reached at 101 ps, the root and each H level take 37
to 43 ps and the tap about 50 ps, and the tap outputs come at 224 to 238 ps. That leaves
about 110 ps for a local buffer, a gate or the builder's levels, and the
leaf wire.

Much of each H level is wire at M5's 19.3 ohm/um, though the trunk and H
nets carry the rule of twice the width on M6 and M7. Estimated on M6 and
M7 (11.9 and 12.5 ohm/um at single width, half that at double width, with
20% more capacitance), the tap inputs come 27.7 to 29.1 ps earlier at
single width and 38.0 to 40.0 ps earlier at double width. The router was not
asked to hold those nets to M6 and M7, and it has no layer range for
single nets, only for all clock nets.

Tries
=====

Every try starts from the same ``7_place.odb`` of the gated netlist. Pins
are register and gate clock pins over 50 ps at SS.

===  ================================================  =========  =========  =========
Try  Change                                            clk ins.   clk skew   Pins
                                                       (ps)       (ps)
===  ================================================  =========  =========  =========
1    gates at their registers, one BUFx24 for each     351.7      69.0       over 1,280
     lane's 40 gates, prefetch gates on a BUFx24
     for each region
2    two BUFx24 for each lane, 20 gates each           350.9      68.2       2,631
3    try 2 with BUFx24 in place of the four INVx13     360.2      65.8       -
     of the trunk and H-tree
4    try 2 with every region's ungated registers       349.9      66.0       2,639
     halved above 300, each group on a BUFx12f at
     its centre
5    try 4 with every entry gate and lane gate copy    -          -          -
     halved above 16 registers (443 copies)
5b   try 5 with the local buffers released to the      356.1      72.2       93
     legalizer after the builder
B    try 4's tree, trunk and H-tree estimated on       at most    at most    -
     M6 and M7 at single width                         322.2      67.4
B    the same at double width                          at most    at most    -
                                                       311.9      68.0
===  ================================================  =========  =========  =========

Try 3 made every level later by about 9 ps: the buffers' lighter input did
not make up for their second stage. It was dropped. Try 5 stopped in the
first slew round, which tried to split a prefetch region's buffer that the
tree stage holds::

  [ERROR ODB-0359] Attempt to change the origin of FIRM instance clk_tree_gates_3_2

The two rows B are our own read of the committed tree's database rather than
a run of the script. Only the trunk and H-tree nets change there, so the
arrival at every tap input moves by the amount measured, and the latest sink
moves by at least the smallest of those gains. The skew can grow by at most
the spread of the gains (1.4 and 2.0 ps).

The pins over 50 ps in tries 2 and 4 are registers behind ICGx5 gates that
drive 28 to 31 registers (at most 57.6 ps). The slew rounds cannot size
those gates further, since ICGx5 is the largest ICG. Try 5b cures most of
them (93 pins left, at most 69.1 ps), but its 443 copies load the taps, and
the ungated registers' trees end 6 ps later. Try 4 is the committed tree.

Results
=======

The committed scripts (commit c4223e4), run again from the placement in
``build/flow``, give the same figures as try 4 on ``build/flow/8_cts.odb``::

  ok   clk insertion delay               349.9 ps   at most 350.0
  ok   clk skew                           66.0 ps   at most 80.0
  ok   hclk insertion delay               73.7 ps   at most 350.0
  ok   hclk skew                           1.6 ps   at most 80.0

The tree stage is ``make -f flow/Makefile cts`` (the tree script and three
slew rounds), and the figures come from ``FINAL_DB=build/flow/8_cts.odb
openroad -exit scripts/block_figures.tcl``.

The slew rounds took all 1,024 Q entry gates from ICGx1 to ICGx2 (LVT), so
the layout holds 1,024 ICGx2 and 349 ICGx5 (226 of the RTL, 123 copies).

=================================================  ============  ===========  ===============
Tree at ``8_cts``, SS, placement estimate          clk ins.      clk skew     hclk ins., skew
                                                   (ps)          (ps)         (ps)
=================================================  ============  ===========  ===============
main's builder tree, RTL without entry gates       444.6         139.0        135.3, 18.2
(commit caef3f2)
designed tree, RTL without entry gates             366.8         70.7         83.5, 6.0
(commit af17136)
designed tree with entry gates (commit c4223e4)    349.9         66.0         73.7, 1.6
=================================================  ============  ===========  ===============

==============================================  ===================  ===================
Same databases                                  without entry gates  with entry gates
                                                (commit af17136)     (commit c4223e4)
==============================================  ===================  ===================
hold at FF before repair, worst                 -49.7 ps             -47.0 ps
hold at FF before repair, endpoints             1,180                1,058
register and gate clock pins over 50 ps at SS   19 (65.3 ps)         2,639 (57.6 ps)
setup at SS, propagated, before repair          -36.2 ps             -137.5 ps
==============================================  ===================  ===================

The worst hold endpoints are scan inputs (SI) of the forward shifter's
output and the posterior memory's read registers, and the posterior
memory's write data::

  u_decoder/u_forward_shifter/data_out[467]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  264.83  217.85  -46.98 (VIOLATED)
  u_post_mem/u_macro_hi/wd_in[0] (fakeram7_64x256)  287.87  244.80  -43.07 (VIOLATED)

What is left
============

Insertion meets the specification's 350 ps by 0.1 ps on the placement
estimate, so any loss from estimate to routed wire would take it over. The
one structural gain that is left is the wire of the trunk and H-tree, 28 to
40 ps if those nets are routed on M6 and M7 as their rule intends. That
needs a routed check: a global route with the flow's settings, and the
extracted tree at sign-off. Note that the technology LEF allows only
widths of 0.032, 0.16, 0.288 um and up on M6 and M7 (LEF58_WIDTHTABLE), so
the rule's 0.064 um may not survive detailed routing and sign-off's DRC, and
the double-width figure rests on it.

Setup before repair reads -137.5 ps at the enable of a shifter gate copy
(``u_decoder/u_shifter_gate/g_large.u_cell_26/ENA``). The shifter gate's
enable reaches all of its copies unbuffered on the estimate, and repair
will buffer it. Hold at FF before repair has its worst cases on scan links
and on the posterior memory's write data (50 ps of SRAM hold at every
corner), as before.

Not checked: setup and hold repair on this tree, global and detailed
routing, the layers that the router gives the trunk and H-tree nets (a
global route of try 1's database was stopped unfinished after 27 minutes),
the equivalence of the gate copies, the scan shift simulation, and
sign-off's port skew. The SRAM views are typical only, so every figure here
is an estimate.
