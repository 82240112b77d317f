=====================
Clock tree, own tries
=====================

We tried to bring the clk tree inside the specification's targets at SS
(insertion at most 350 ps from the clk port, skew at most 80 ps over every
register and macro clock pin) while keeping hclk at 135.3 ps and 18.2 ps.
Every try starts from the same ``build/flow/7_place.odb`` and is measured by
``scripts/block_figures.tcl`` on the try's ``8_cts.odb`` with the
placement's wire estimate (clock wires on M5). No try met either target.
``flow/cts.tcl`` stays the flow's tree stage, and ``flow/cts_tree.tcl`` holds
the try with the least skew.

Causes found
============

In today's tree the port's driving cell drives the long wire to the root in
37.6 ps, and the root's output is reached at 103 ps. A buffer held on the
row at the pin brings the port to 12.6 ps and the port buffer's output to
35.9 ps::

     1    6.1   27.5   12.6   12.6 ^ clk (in)
     1   15.6   16.2   23.3   35.9 ^ clkbuf_port_clk/Y (BUFx16f_ASAP7_75t_SL)

The tree builder moves every unfixed driver of a clock net to the centre of
its loads. Each clock gate already sits at the centre of its registers' box
in today's tree (lane 29's gate is at 177.9, 106.1 um, against 259.4, 96.9 um
after placement), so moving the gates ourselves changed nothing. A port
buffer left PLACED was moved to the core centre in the same way, so it is
held FIRM while the tree is built.

The gated branches differ by a factor of two. From the gate's clock pin to
its registers, a Q store takes 93 to 103 ps, the shifters 118 to 164 ps, the
demapper 162 to 192 ps and a lane 104 to 208 ps. A lane's branch is the
worst because in 25 of the 32 lanes 8 to 62 of its 233 registers lie beyond
a gap of 30 to 116 um (for lane 29, 16 posterior output registers at x = 61
to 98 um, the others at x = 160 to 200 um). With clusters of 30 sinks and
100 um such a leaf drives 56 to 62 fF and takes about 115 ps with its wire.

The builder's latency balancing pads far more than the arrivals need. With
the faster trunk it inserted 72 or 73 delay buffers instead of 38, among
them nine (145 ps) ahead of the register tree's root, while gated registers
then arrived from 362 ps::

     2   22.2   23.5   36.2   72.1 ^ wire1470/Y (BUFx12f_ASAP7_75t_SL)
     1    3.4    9.8   22.2   94.3 ^ delaybuf_64_clk/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    2.7    8.0   15.0  232.5 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)

``-delay_buffer_derate 0`` left the tree unchanged to the bit.

The register tree alone, built without gates and macros, spreads over 75 ps
(236.9 to 312.3 ps with clusters of 24 and 50 um). Its levels take 25 to
29 ps each, and the spread comes from a few leaves placed far from their
parent, such as the one at the posterior write registers::

     8   36.8   32.6   28.2  290.5 ^ clkbuf_5_1_0_clk_trunk/Y (BUFx12f_ASAP7_75t_SL)
    20   21.3   41.1   90.9  381.3 ^ clkbuf_leaf_8_clk_trunk/Y (BUFx8_ASAP7_75t_SL)

The symbol memory's own BUFx4 leaf buffer takes 109 ps into the 25 fF macro
pin, and that pin is the latest sink of ``flow/cts_tree.tcl``.

Own structure
=============

Tries 5 to 8 built the gated branches, hclk and a register tree below the
port buffer in one ``clock_tree_synthesis -clk_nets`` call without
insertion delay, then hung the gates on the clk tree by arrival: each gate
was to reach its registers at the middle of the register tree's window. In
the first version a second call of the builder stopped at its
characterization (CTS-0065), after the first call's repair had put 56
buffers on the unbuilt register net, so all nets are built in one call. Try
5 also lost its port buffer to the core centre, before it was held FIRM.
The gates then missed their
planned arrivals by 50 to 150 ps, because the arrivals were read before the
gates loaded the tree. In try 6 the 14 lane gates hung on the trunk made
``repair_clock_nets`` put a BUFx16f with 65 fF and 70 ps on it, and the gate
root drove 94 fF in 74 ps. In tries 7 and 8 the group buffers loaded the
tree's upper nets (``clkbuf_2_1_1_clk_trunk`` took 62.5 ps) and the tree's
root arrived at 137 ps. Copying a split lane's gate to the smaller group of
registers brought those registers to 305 to 445 ps but left the rest of the
lane as late as before. Tries 6 to 8 are not worth keeping as they
stand.

Tries
=====

Clock cells are the buffers and inverters driving clock nets of both clocks
(the builder's dummy loads left out), then the clock gates. Stage time is
the wall time of the tree script with 4 threads (try 0 as try 1, which ran
the same tree). hclk was 135.3 ps and 18.2 ps in every try.

===  ===========================================  =========  =========  ===========  ========
Try  Change                                       clk ins.   clk skew   Clock cells  Stage
                                                  (ps)       (ps)       (buf, ICG)   (s)
===  ===========================================  =========  =========  ===========  ========
0    today, ``flow/cts.tcl``                      464.3      158.7      1304, 66     102
1    gates moved to their registers' centre       464.3      158.7      1304, 66     102
2    port buffer held at the pin, 30 and 100 um   557.5      172.8      1339, 66     103
3    port buffer, clusters of 24 and 50 um        496.7      134.8      1581, 66     85
4    as 3, ``-delay_buffer_derate 0``             496.7      134.8      1581, 66     95
5    own: branches first, gates tapped on tree    528.9      286.3      1486, 66     215
6    own: gate groups from the trunk              432.3      204.5      1495, 66     194
7    own: split gates copied, groups of 4         449.9      172.4      1648, 91     228
8    own: as 7, groups of 3, slow stages resized  491.5      224.3      1730, 96     269
===  ===========================================  =========  =========  ===========  ========

Try 3 is ``flow/cts_tree.tcl``, which the flow runs in place of
``flow/cts.tcl`` with ``CTS_SCRIPT=cts_tree.tcl``. Its figures come from that
file's own run. The scripts of the other tries were scratch copies and are not
kept. Try 3's arrivals by branch::

  clk                                        6889 sinks  min  420.8  median  431.3  max  480.2
  macro                                         5 sinks  min  450.5  median  455.3  max  496.7
  u_decoder/g_lane[*].u_lane/u_lane_gate     7456 sinks  min  361.9  median  422.7  max  493.3
  u_decoder/g_lane[*].u_lane/u_qstore_gate   8192 sinks  min  398.8  median  448.6  max  487.6
  u_decoder/u_shifter_gate                    512 sinks  min  425.9  median  434.9  max  455.1
  u_demapper/u_clock_gate                    3963 sinks  min  396.4  median  404.1  max  421.3

Try 3 has less skew than today's tree but 32 ps more insertion, so it is no
improvement on both figures, and ``flow/cts.tcl`` stays in the flow.

What is left
============

Both clk misses stand with today's figures. From these tries, the next one
needs a gate distribution of its own, sized for its loads and timed after it
is connected, instead of taps on the register tree. It also needs lane
branches without outlying registers (a gate copy per register group, or a
leaf of their own), and larger leaf buffers for the macros and for the far
register leaves.

Not checked: hold repair and its buffer count on any try, setup after the
tree, routed clock wires, and, for the gate copies of tries 7 and 8,
equivalence, scan shift and the clock-gate checks of sign-off.
