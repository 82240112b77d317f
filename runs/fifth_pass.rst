==========
Fifth pass
==========

The fifth pass takes main's RTL (the entry clock gates of
runs/entry_gates.rst) and the designed clk tree through a new lane array
placement. The fourth layout's detailed route (runs/fourth_pass.rst) had left
53,071 violations after three passes of about two hours each and was stopped
by the end of its session in the fourth pass; it was not resumed. The flow
is commit ec73f2a. Synthesis was cached (125,929 logic cells); every stage
from the floorplan on ran again.

Lane array order
================

In the fourth layout the lanes sat in the array by index (lanes 4g to 4g + 3,
which share a record word, as a square of two by two) and every lane cell was
held in its box for the second placement pass. The first, free pass shows
that the placer orders the lanes quite differently: lane 15 ends up in the
north-west corner of the array area, lanes 3 and 19 in the north-east, lane
20 in the south-east. Index order therefore stretched most wires between a
lane and the shifters, and the second pass could only fill the boxes' free
room with the shifters' cells.

The flow now takes the order from the first pass. The lanes go to the
array's eight rows by the height of their centre, and within a row to the
four columns by x. Only the lanes' registers and clock gates (17,152 cells)
are held for the second pass, since the clock tree needs no more; the
lanes' logic is placed again with the rest. Each try below ran in a scratch
folder from the cached ``5_scan`` through the tree stage with the flow's
scripts (the place script edited as described), and was read there with a
global route of no congestion passes (the global-route stage's layer
settings) and with ``scripts/block_figures.tcl`` on the placement estimate:

===========================================  ============  ========  =========  ==========  =============
Try                                          Half-perim.   Overflow  Usage (%)  Wire (um)   clk (ps)
                                             wire (um)
===========================================  ============  ========  =========  ==========  =============
index order, every lane cell held (4th)      1,024,980     3,192     34.9       1,782,244   370.2 / 66.1
index order, registers and gates held        910,705       181       31.4       1,604,239   389.2 / 98.0
placer's order, registers and gates held     848,128       339       29.7       1,529,966   363.1 / 66.5
free placement (first pass)                  728,918       -         -          -           -
===========================================  ============  ========  =========  ==========  =============

Half-perimeter wire is the placer's figure after the second pass, and clk
is insertion and skew at SS. The third row is the flow now, and the flow's
own run reproduced it exactly (848,128 um, 363.1 / 66.5 ps). The second row
put the forward shifter's output registers 389 ps late; why the shifter's
local trees grew there was not traced, since the third row fixes it. The
third layout, which routed clean in eight passes, used 28.0% of the tracks;
the fourth used 37.7% after its congestion passes.

At the tree stage the array's 10 um columns run at 0.47 to 0.56 of cell
area (``scripts/placement_density.tcl``), with no bin over 0.80, before the
hold buffers are added. The fourth layout's were 0.54 to 0.66 with bins up
to 0.89 on its global-route database.

Through global routing
======================

Timing is our own at SS for setup and at the hold corner named, from the
stage logs in ``build/flow/logs``:

=========================================  ==========  ==========  ============
Stage (log line)                           Setup (ps)  Hold (ps)   Hold buffers
=========================================  ==========  ==========  ============
repair on the tree, before                 -49.5       -51.5       -
repair on the tree, after                  +11.2       +5.1        4,143
hold, func FF / SS                         +183.6      +10.0       136 / 0
hold, shift FF / SS                        +1,583.2    +10.0       2 / 0
global route, placement estimate           +11.2       +10.0       3,819
global route, before repair                -29.8       -8.3        -
global route, after repair                 +11.5       +5.1        57
hold FF alone, func / shift (estimate)     +182.4      +5.2        0 / 0
last session's global route, shift FF      +1,606.4    -17.9       -
=========================================  ==========  ==========  ============

The first global route ended without overflow in 4 minutes 50 seconds, at
30.08% of the tracks and 1,562,286 um (fourth layout: 30 minutes 36
seconds, 37.7%, 1,939,203 um). Before repair it read -29.8 ps of setup
(fourth: -456.3 ps), and ``repair_design`` needed 426 buffers instead of
1,530. After the incremental reroute the session read +11.5 ps, where the
fourth read -1,240.2 ps; that figure is therefore not explained, but it has
not come back. The last session's route, whose guides the detailed router
reads, kept 10 gcells one track over (the stage accepts up to 20). The
design has 150,871 cells, 8,157 of them hold buffers.

The last session reads its hold with every input's minimum delay 25 ps
earlier than the SDC gives it (``tighten_input_hold``), so the -17.9 ps
there is against that margin.

The placement at the tree stage, cells coloured by unit, is
``doc/floorplan_lanes.png``; the designed distribution, clock gates and
buffers drawn over it is ``doc/clock_tree.png``. Both come from
``flow/picture.tcl`` (``STAGE=8_cts``) and ``flow/picture.py``.

Detailed route
==============

``make -f flow/Makefile gds ROUTE_THREADS=14`` started the route at 00:20
from the new ``10_grt`` (1.14 um gcells, 64 passes at most), with nothing
else heavy on the machine. From ``build/flow/logs/11_route.log``::

  [INFO DRT-0199]   Number of violations = 75545.
  [INFO DRT-0267] cpu time = 14:50:37, elapsed time = 01:08:55, memory = 23539.55 (MB), peak = 29196.29 (MB)
  Total wire length = 1310754 um.
  Total number of vias = 1888064.

=======  ============  ===========  ============  ===========
Pass     Violations    Time         Fourth        Third
=======  ============  ===========  ============  ===========
0        75,545        1 h 9 min    150,385       63,293
1        15,242        1 h 6 min    55,662        9,814
2        14,379        51 min       53,071        9,290
3        1,291         23 min       -             439
4        230           7 min        -             28
5 to 8   72, 11, 11, 0 a few min    -             2, 2, 0
=======  ============  ===========  ============  ===========

The first pass left half the fourth layout's violations in half the time,
with 24% less wire (third layout 1,239,315 um). They are again mostly
end-of-line keep-out and shorts on M2, M3 and M4 (14,340 end-of-line
keep-out and 4,348 shorts on M2).

As on the third layout, the fourth pass (pass 3) is where most violations
went. The route ended clean after nine passes in 4 hours 1 minute (14,437 s
in the make log), 1,290,265 um and 1,782,626 vias, with no antenna
violation.

ECO and own checks
==================

``flow/eco.sh`` on the extracted route (``build/flow/logs/11_eco.log``)::

  setup round 1, 69 cells to SLVT: setup -1.0 ps, tns -1.0 ps, hold 16.4 ps
  setup round 2, 5 cells to SLVT: setup 17.4 ps, tns 0.0 ps, hold 16.4 ps
  func FF, find: setup 193.2 ps, tns 0.0 ps, hold -12.6 ps
  45 swaps proposed, 0 taken back for setup, 45 kept; setup at SS 17.4 -> 17.4 ps
  func FF, find: setup 193.2 ps, tns 0.0 ps, hold -2.1 ps
  2 swaps proposed, 0 taken back for setup, 2 kept; setup at SS 17.4 -> 17.4 ps
  eco: round 3, no cell left to swap on the hold paths under the target
  net_names: 0 nets renamed apart from instances of the same name

One scan link stays under zero in our own extracted timing (lane 27,
q_store[176] SI, -2.1 ps at FF), with no cell left on it to swap. The tree
stage now names its nets apart from its cells, so the renaming found
nothing. Fill, the final database and the GDS followed (28 s and 45 s).

Our own checks on the final layout:

=========================================  ===============  =================
Check                                      Target           Fifth layout
=========================================  ===============  =================
clk insertion at SS, all sinks             <= 350 ps        371.2 ps, miss
clk skew at SS, all sinks                  <= 80 ps         70.5 ps
hclk insertion and skew at SS              <= 350, 80 ps    79.2 ps, 7.7 ps
Vt mix                                     SLVT <= 35%,     21.3% SLVT,
                                           RVT >= 30%       52.4% RVT
cells (fill, decap, taps, macros out)      -                151,008
utilization, final                         -                55.6%
scan shift simulation                      every chain      pass, 16 chains,
                                                            27,342 flops
four-state reset simulation                4 cases          pass, 4 of 4
=========================================  ===============  =================

Clock figures are ``scripts/block_figures.tcl`` on ``12_final`` with its own
extraction; the simulations are ``scripts/netlist_sim/netlist_sim.sh scan``
and ``reset``. This is the first routed layout on which clk skew meets its
target (third layout 128.3 ps). Insertion grew from 363.1 ps on the
placement estimate to 371.2 ps routed and still misses, with the trunk and
H-tree as its limiting cause. Sign-off's placement and LVS checks passed on
this GDS (``--only layout,decks``, own output folder); its other groups had
not reported when this record was written.

Sign-off groups
===============

Two partial runs on this GDS, each with its own output folder
(``signoff run signoff/pinnacle_ldpc.toml --only timing`` and ``--only
layout,decks``, 6 cores each), reported by 05:54: placement, LVS, power,
grid, IR drop, parasitics and corners pass. Three items fail::

  OPEN  slack  hold/func/FF: -0.002144 ns, g_lane[15] q_store[13] QN to g_lane[27] q_store[176] SI; 1 of 56895 endpoints
  FAIL  electrical  slew/func/SS: 4 pins over; worst u_decoder/u_back_shifter/_10269_/B1 0.3253 ns (at most 0.32)
                    capacitance/func/SS: 1 pins over; u_decoder/u_forward_shifter/_12178_/Y 23.23 fF (at most 23.04)
  FAIL  drc  rule/M6.W.3: 52 of 'M6 vertical width may not be an even integer multiple of its minimum width'
             rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

Setup passes in every mode and corner. The hold miss is the link that our
own ECO could not mend. The DRC markers come from the tree's non-default
rule, 0.064 um on M6 and M7, which is exactly twice the minimum width (the
width table noted in runs/clock_tree_gated.rst); the fix is a width the
rule allows. Slew and capacitance miss on the shifters by under 2%, on
pins that the repair's slew margin did not reach. The other timing checks
(slack in full, clocks, sdc, constrained, exceptions) and the logic and
function groups had not reported when this was written, so the layout has
no full sign-off run.

Closing runs on the routed layout
=================================

Four more sign-off groups ran on the first GDS of this layout (``--only
clocks,sdc,constrained,exceptions,routing,antenna``, own output folder,
4 jobs): all pass. Clocks pass every item, so the pending row for clocks
was removed:

================================  ==============  =========================
Item                              Limit           Fifth layout
================================  ==============  =========================
clock-pin slew at TT              <= 60 ps        58.6 ps (lane 22
                                                  post_out[5]), 0 of 27,354
port registers from the mean      <= 50 ps        27.5 ps SS, 28.6 ps TT,
clk arrival, functional mode                      31.0 ps FF (fifo_room)
the same, hclk                    <= 125 ps       4.3 to 5.3 ps
routing: opens, shorts, rules     0               0 of 151,344 nets open,
                                                  0 shorts, 0 violations
sdc, constrained, exceptions      pass            21 of 21, 19 of 19, 3 of 3
================================  ==============  =========================

Tree width. ``flow/final.tcl`` now widens the tree's non-default wires on
M6 and M7 from 0.064 um, which the deck forbids as an even multiple of the
0.032 um minimum (M6.W.3 and M7.W.3, 54 markers), to 0.096 um, three times
the minimum. The route kept 0.064 um of spacing around those wires, so
0.048 um stays on each side; only the rule changes and no wire moves (137
nets). The tree stage itself still asks for 0.064 um: setting the width
there reroutes the whole block (about four hours), which did not fit this
pass.

ECO with new cells. The hold link and the slew and capacitance pins need
new cells, since no flavour swap mends them: the slew pins hang on an
OR3x1 driving 28 fF over 72 um of wire, the capacitance pin is an AOI21x1
driving 91 um to one flop, and the hold link has no cell between the two
flops, whose launching flop is already RVT. An ECO stage was written that
puts a BUFx4f at each of the two drivers and a BUFx2 before each of the two
scan inputs under the hold ECO's targets, legalizes only the new cells, and
routes only the touched nets by giving only them global routes. Its find
sessions listed exactly the nets and pins above. The detailed router,
opened on the routed database in a fresh session, still visits every
worker of the die in its first pass (about 26 GB at 12 threads, 25 minutes
for the pass), and stopped with DRT-1231 (a pin without access point) on
pins of nets that no edit touched: lane 7's final_record[38] D three
times, and, once that net was routed as well, lane 30's q_store[94] SE at
70% of the pass. The same error has been reported after ECO routes
elsewhere. A list of every net with a pin that the router's pin access
leaves without a preferred access point (1,710 nets, the first of them on
an SRAM's pins) did
not contain the first of them, so it does not predict the stops; and the
``pin_access`` command, run in the ECO session, took the wires off every
net in the database. The stage is kept off the flow (branch eco-route)
and the four pins stay open in the pending rows.

Full sign-off run
=================

``signoff run signoff/pinnacle_ldpc.toml --record`` on commit 7897210 (the
layout above with the tree's wires widened by ``flow/final.tcl``), started
at 09:20 beside the leakage recovery and our own checks:

===========  ==========================================================
Group        Result
===========  ==========================================================
pass         lock, size, design, bench (16 of 16), structure, coverage,
             equiv (6 of 6), mutants, gatesim (24 of 24), placement,
             crossings, power, LVS (7 of 7), parasitics, corners, grid,
             exceptions, constrained, clocks (16 of 16), sdc
not reported routing, IR drop, macros, levels, goals, faults and record,
             after 2 h 50 min (the run was still going at 12:10)
open         slack: hold -2.105 ps at FF in both modes, the one scan link
             above (1 of 56,895 endpoints); setup met everywhere
open         electrical: the 4 slew pins (325.3 ps) and 1 capacitance
             pin (23.23 to 23.34 fF) above
fail         DRC: M6.AUX.3 (2) and M6.W.3 (1) at (170.42, 110.54) um, on
             clk_tree_lane_26_1_net, where the router's patch, 0.064 um
             tall and reaching 0.022 um past a wire end, stands 0.006 um
             out of the widened wire's end; the 54 width markers of the
             first GDS are gone. The other 20 patches on the tree's M6
             and M7 wires lie inside the widened wires (read from the
             DEF). The deck ran on 116 of the die's 580 windows.
fail         rtl: 1,550 of 26,936 registers (u_demapper.post_shift) and
             8 inputs of the lower posterior SRAM read as differing from
             the RTL; 609 RTL registers (u_demapper.u_datapath.base[7])
             and 561 netlist registers (u_demapper.post_shift[0]) have no
             partner. ``--only rtl`` with a copy of the configuration
             whose database is ``7_place`` (same synthesis) gave the same
             result, so the layout steps did not cause it; equivalence of
             the final netlist with the synthesized one and gate-level
             simulation of the bench pass. Cause not traced.
===========  ==========================================================

Our own checks on the same database: clk insertion 371.2 ps (miss), skew
71.2 ps, hclk 79.2 ps and 7.7 ps, 21.3% SLVT and 52.4% RVT, 151,008 cells,
55.6% utilization (``scripts/block_figures.tcl``); scan shift passes (16
chains, 27,342 flops, 54,684 bits) and the four-state reset passes 4 of 4
cases (``scripts/netlist_sim/netlist_sim.sh``).

Leakage recovery on this layout (``make -f flow/Makefile leakage``, eight
rounds in 1 h 50 min beside the sign-off run): 64,765 cells moved (SLVT to
LVT 5,364, SLVT to RVT 23,353, LVT to RVT 36,048), TT standard-cell leakage
440.2 to 113.4 uW (-74.2%), 91.7% RVT; in our own timing setup at SS +17.4
to +5.3 ps and hold at FF -2.1 to +0.2 ps. Its sign-off run
(``signoff/pinnacle_ldpc_leakage.toml``) was started after it and had not
ended when this record was written.
