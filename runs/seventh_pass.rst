=====================
Seventh layout
=====================

The seventh layout takes the sixth layout's design, floorplan and clock
structure (runs/sixth_pass.rst) with three changes for the sixth layout's
misses that need a new route: its clk skew (88.9 ps against 80 ps; the
fifth met it at 71.2 ps), its clock-pin slew at TT (61.0 ps against 60 ps
on 5 registers) and the one spacing violation that its detailed route
left beside the lower posterior memory.

Trunk layers
============

The clock's routing layers were M4 to M7, and the trunk's non-default rule
(0.096 um wires at 0.072 um spacing) covers M6 and M7 only. The global
router gives the clock range only to the clock nets that drive no register
clock pin; the nets that do (leaves) keep the signal range. Wire by layer
on the sixth layout's final database and the trunk's guides in its final
global route (``scripts/clock_layers.py`` on ``12_final.odb`` and
``10_grt.guide``, flow of 65af84b):

==========================  =====  =====================================
Group                       Nets   Routed wire (um)
==========================  =====  =====================================
trunk and H-tree            139    M2 146, M3 475, M4 3,188, M5 3,188,
(``clk_tree_*``)                   M6 342, M7 146
between trunk and leaves    148    M2 67, M3 149, M4 2,158, M5 2,108,
                                   M6 91, M7 1
leaves                      2,157  M2 14,622, M3 16,559, M4 2,308,
                                   M5 23, M6 12
==========================  =====  =====================================

The trunk's guides had no box on M6 or M7 at all (M4 2,998 boxes, M5
1,245, M1 to M3 1,617 each, the pins' stacks): with the rule's three
tracks on M6 and M7 and one on M4 and M5, the router chose M4 and M5 for
every trunk net. ``flow/settings.tcl`` now gives the clock nets above the
leaves M6 and M7 only.

With that range and the rule on, the global router stopped at once::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (39, 181) usage=65440 limit=3300

The usage had wrapped below zero in the gcell beside the demapper's clock
gate, at the lower east corner of the LLR memory. Scratch sessions on the
seventh layout's ``9_hold`` (global route alone, 2 threads, without pin
access) separated the causes:

=============================  =============================
Clock range, rule              Result
=============================  =============================
M6 to M7, rule on              GRT-0228 at (39, 181)
M5 to M7, rule on              GRT-0228 at (39, 181)
M6 to M7, rule off             routed, 1,544,885 um
=============================  =============================

With the rule off, the trunk's guides lie on M6 (2,651 boxes) and M7
(1,027), with M2 to M5 used only by the pins' stacks. So the global route
now runs without the non-default rules (``flow/grt.tcl``): each net keeps
its rule's name in a database property (the tree stage's trunk rule, and
the tree builder's own rule on the upper nets of its local trees, 221 nets
in all) and the detailed route puts the rules back before it starts
(``flow/route.tcl``). The trunk then takes one track in the guides, which
M6 and M7 have to spare.

Clock-pin slew at the tree
==========================

``flow/clock_slew.tcl`` holds every clock pin to 50 ps at SS on estimated
wires, and splits or sizes the drivers of pins over it. On the sixth layout
its three rounds ended with 2,873 pins over 50 ps and 118 drivers at their
largest size, most of them record-unit and lane clock gates (ICGx5), for
which the stage had no step left. Two changes:

- a clock gate at its largest size is split like a leaf buffer: the half of
  its registers farther along the longer side of their box gets a copy of
  the gate, on the same clock, enable and test enable;
- the estimate gives its clock wire setting (M5) only to the nets above the
  leaves; leaves get the signal setting, 0.032 ohm/um, under M2's and M3's
  0.046 and 0.036. The stage now reads the leaves with M3's resistance and
  capacitance as signal wires, and the nets above them as before.

Register and memory clock pins at SS on the placement estimate after the
stage (a scratch session with the flow's own estimate; 27,359 pins):

===========================  ==============  ==============
Pins over                    Sixth layout    Seventh layout
===========================  ==============  ==============
50 ps                        2,731           615
55 ps                        347             0
60 ps                        60              0
worst                        65.4 ps         51.0 ps
===========================  ==============  ==============

The worst sixth-layout pin, 65.4 ps here, read 61.0 ps at TT in sign-off
after routing. The stage split 67 leaves and clock gates in its first round
and 4 in its second, and sized up 1,058 and 13 drivers. The designed tree
is unchanged: clk insertion 368.5 ps and skew 75.1 ps at the tree stage on
the placement estimate (``scripts/block_figures.tcl`` on ``8_cts``), as on
the sixth layout. A held tree buffer keeps its place when it is split; only
its copy moves.

Memory edges
============

The sixth layout's one violation was an M3 via pad 13 nm below the lower
posterior memory's M3 obstruction, at the end of an M2 wire 18 nm below
the memory's edge. ``flow/route.tcl`` now lays a band of M3 obstruction
50 nm wide along each memory's edges, outside its outline and inside its
2 um halo, for the detailed route, and removes it afterwards.

Repair and global route
=======================

Figures from the stage logs (flow of d842868 for the last hold sessions,
2a829da before them):

=====================================  ==================  ==================
Stage                                  Sixth layout        Seventh layout
=====================================  ==================  ==================
repair on the tree, setup / hold       +15.1 / +4.2 ps     +14.6 / +4.2 ps
hold buffers, repair + hold stages     4,240 + 148         4,441 + 139
hold buffers before global routing     3,717               3,548
first global route, overflow, usage    0, 30.15%           0, 30.12%
global route, run time                 -                   2 min 40 s
setup on the global routes             -41.1 ps            -29.4 ps
repair: buffers, nets, resized         1,602, 857, 215     1,605, 863, 221
after repair and incremental reroute   +6.5 ps             -2.5 ps
last global route, congestion report   74 tracks over      none written;
                                       (45 gcells)         table 0 overflow
last hold sessions, FF                 30 + 2 buffers      27 + 2 buffers
clk insertion / skew, placement        368.5 / 75.1 ps     368.5 / 75.1 ps
estimate (``block_figures.tcl``)
=====================================  ==================  ==================

The router now writes no congestion report when no gcell is over, so
``flow/grt_hold.tcl`` reads the router's own table from its verbose output
and stops unless the table reads no overflow when the report is missing
(the first try stopped on the missing file).

The trunk's guides in the last global route (``scripts/clock_layers.py``
on ``10_grt.odb`` and ``10_grt.guide``): M6 2,716 boxes (6,569 um of box
sides), M7 1,062 (4,249 um); M4 1,894 and M5 1,791 boxes, M1 to M3 1,685
each, the pins' via stacks. The sixth layout's had no box on M6 or M7.

Setup on the global routes is 11.7 ps better than the sixth layout's, and
the repair ends 2.5 ps short where the sixth's ended 6.5 ps over; the ECO
after the route took the sixth layout from -50.1 ps to +17.1 ps at SS.

Detailed route
==============

``make -f flow/Makefile gds ROUTE_THREADS=14`` started at 05:25 UTC from
the flow of 458d79b (the route stage's inputs are unchanged since), with
the sixth layout's two sign-off runs still going beside it; it was paused
from 05:31 to 05:36 while the closed layout's routing check needed the
memory. The route put the non-default rules back on 221 clock nets and
laid 20 M3 bands along the five memories' edges. Its first pass ended
with 77,040 violations (the sixth layout's: 75,547), at 30.7 GB, and its
second with 16,817 (15,801) at 07:21 UTC. The later passes, the ECO and
the final stage had not run when this record was written.

Rebuild from an empty build folder
==================================

The build folder of the run above did not survive a change of machine, so
the seventh layout was built again from an empty folder with
``make -f flow/Makefile gds leakage views ROUTE_THREADS=14``, started at
18:40 UTC on commit 472ab24, whose RTL adds the LANES check (elaboration
stops at any LANES but 32) and nothing else.

That change adds no logic. The flow's synthesis of the RTL of 0f8b297 (in a
checkout of its own) and of 472ab24 gave netlists of 942,189 lines that
differ in 17,898 lines, each a source-line attribute (check lane and decoder); with
every ``(* src = ... *)`` attribute line removed, both are 912,589 lines
with the same sha256 (c9535b76).
Every stage through the last global route then repeated the earlier run's
figures exactly:

=====================================  ==================  ==================
Stage                                  Earlier run         Rebuild
=====================================  ==================  ==================
synthesis                              -                   279 s
repair on the tree, setup / hold       +14.6 / +4.2 ps     +14.6 / +4.2 ps
hold buffers, repair + hold stages     4,441 + 139         4,441 + 139
first global route, overflow, usage    0, 30.12%           0, 30.12%
setup on the global routes             -29.4 ps            -29.4 ps
after repair and incremental reroute   -2.5 ps             -2.5 ps
last hold sessions, FF                 27 + 2 buffers      27 + 2 buffers
=====================================  ==================  ==================

The detailed route started at 19:28 UTC at 14 threads, with the machine
otherwise quiet but for a CI run in its first minutes. It ended with no
violation after 13 passes, in 7,541 s (the earlier run, beside the sixth
layout's sign-off runs and with a pause, needed 20 passes and 13,773 s), at
a peak of 32.9 GB. The router's passes are not repeatable exactly across
the two runs, although both used 14 threads (first pass 76,935 against
77,040). Violations after each pass:
76,935, 17,012, 16,211, 1,331, 229, 100, 82, 42, 41, 38, 12, 12, 0.
Wire 1,292,011 um, 1,802,488 vias.

The ECO (``flow/eco.sh``) found setup -37.9 ps at SS on the extracted
route, moved 73 cells of the failing paths to SLVT (+23.1 ps), and then
took 4 cells of hold paths under 3 ps at FF one flavour slower, after which
no hold endpoint was under its target (hold +4.9 ps at FF in both modes,
setup unchanged at +23.1 ps). Final stage 17 s, GDS 28 s.

``scripts/block_figures.tcl`` on ``12_final`` with the ECO's extraction (flow of 472ab24):

==========================  ============  ===============  =============
Figure                      Target        Sixth layout     Seventh layout
==========================  ============  ===============  =============
clk insertion at SS         <= 350 ps     404.8 ps         337.1 ps
clk skew at SS, all sinks   <= 80 ps      88.9 ps          78.8 ps
hclk insertion, skew        350, 80 ps    80.5, 6.9 ps     80.6, 6.0 ps
SLVT, RVT share             <= 35, >= 30  21.1%, 52.7%     21.1%, 52.6%
cells (fill, taps out)      -             151,894          151,989
utilization                 -             56.0%            56.0%
==========================  ============  ===============  =============

The latest clk sinks are the forward shifter's output registers (336.1 to
337.1 ps), the earliest the input buffer's queue (258.5 ps). A scratch
OpenSTA reading of the register clock pins at TT on the same database and
extraction gave at most 52.35 ps (u_decoder/u_record_unit/old_record[1152],
none of 27,359 pins over 55 ps); the sixth layout's worst read 61.0 ps in
sign-off.
