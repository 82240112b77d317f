===========
Fourth pass
===========

The fourth pass takes main's RTL, with the entry clock gates
(runs/entry_gates.rst), through the flow with the lane array and the
designed clk tree (runs/clock_tree_gated.rst) for the first time beyond the
tree stage. It started from an empty build folder at synthesis (7 min 12 s,
125,929 logic cells as before). Die 283.34 x 190.08 um (53,857 um2), core
279.0 x 185.8 um at 48.00%.

Flow changes
============

Reset bypass. Functional sessions of the flow kept scan_en and test_mode
free, so that scan paths got repaired along with functional ones. test_mode
does nothing but select the core reset's bypass, so freeing it created a
functional path from rst_n through the bypass to dec_valid under rst_n's
1,000 ps bound, which sign-off never times. On the third layout that path
read -76.5 ps at the start of global routing, setup repair sped up the rst_n
net, and sign-off then missed hold from rst_n into the synchronizer's first
flop in shift mode by 13.4 ps at FF. The flow now keeps test_mode at 0 in
functional sessions. At the start of global routing the worst setup slack
is now -8.9 ps (third layout -76.5 ps).

Hold on the global routes. The last hold repair (FF alone, on the global
routes) ran in functional mode only, where rst_n has no hold check. It now
runs in each mode, shift mode second (``flow/grt_hold.tcl``).

Hold ECO. After the setup ECO, ``flow/eco.sh`` runs up to three rounds of a
hold ECO by Vt swap (``flow/eco_hold.tcl``), one mode and one corner a
session. Each round lists the data cells of every hold path under 3 ps at FF
(15 ps from input ports, since sign-off read port paths 8.1 and 10.6 ps
worse than our extraction on the last two layouts) and proposes each one
flavour slower, the path's launching flop included. A session at SS takes
back every swap whose output pin's setup slack falls under 10 ps, and a last
session checks setup at SS. On the third layout's routed database::

  func FF, find: setup 205.5 ps, tns 0.0 ps, hold -0.9 ps
  func FF: 5 hold endpoints under 3.0 ps (15.0 ps from ports), 7 cells proposed
  shift FF: 6 hold endpoints under 3.0 ps (15.0 ps from ports), 8 cells proposed
  8 swaps proposed, 0 taken back for setup, 8 kept; setup at SS 13.5 -> 13.5 ps
  func FF, find: setup 205.5 ps, tns 0.0 ps, hold 3.2 ps

rst_n into the synchronizer went from -2.8 to +1.4 ps in our timing with
its port buffer at RVT, and no cell is left on that path to swap. Sign-off
read that path 10.6 ps worse, so the ECO alone could not have closed the
third layout's rst_n miss. The fix is the repair before routing above.

Lane array and global routing
=============================

With the lane boxes at the placement density of 0.62 (26.4 x 23.2 um, the
array's west edge at 137.0 um), the tree stage read clk 349.9 ps of
insertion and 66.0 ps of skew, as in runs/clock_tree_gated.rst. Repair on the
tree took setup from -128.9 to +6.0 ps and hold from -56.3 to +9.6 ps with
4,180 hold buffers (the third layout needed 7,050). The first global route
then overflowed, and after 15 of its 30 congestion passes in 35 minutes it
was stopped. A route of the same database with no congestion passes gave::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1135983        547127           48.16%            13 /  1 / 13081
  M4             1205087        534665           44.37%            13 /  0 / 10043
  M6              849461        265060           31.20%             7 /  0 /  3387
  Total          6797238       2650879           39.00%            36 / 15 / 27870
  [INFO GRT-0018] Total wirelength: 1859400 um

The third layout, without the array, used 28.0% of the tracks with no
overflow. Binned by place, the overflow lay inside the lane array, in all
four columns, and almost all of it was horizontal. The boxes were made a
quarter larger (density 0.50, 32.7 x 23.2 um, west edge at 111.6 um). The
field west of them had held its cells at 35%, so it had room. A try at 0.45
put the array's west edge at 97.1 um, inside the posterior memories' halo,
and was stopped. ``flow/place.tcl`` now refuses an array that reaches a
macro's halo. At 0.50 the legalization ahead of the second placement pass
left 66 posterior read registers without a site (DPL-0036), since the first
pass had put them where the array now stands. A reach of 80 x 40 um placed
them.

=============================================  =========  ===========  ==========  ===========
Try (database)                                 Overflow   Usage (%)    Wire (um)   clk (ps)
=============================================  =========  ===========  ==========  ===========
array at 0.62 (9_hold)                         27,870     39.0         1,859,400   349.9 / 66.0
array at 0.50 (8_cts)                          16,746     37.8         1,796,039   370.2 / 66.1
array at 0.50, M4 and M6 reserve 5% (8_cts)    3,192      34.9         1,782,244   370.2 / 66.1
no array (8_tree, scratch)                     283        28.6         1,389,402   428.3 / 143.2
=============================================  =========  ===========  ==========  ===========

Overflow and usage are from a global route with no congestion passes, clk
is insertion and skew at SS on the placement estimate
(``scripts/block_figures.tcl``). At 0.50 the overflow is left only in the
western two columns, where the shifters' cells spill into the boxes' free
room. The array costs 29% more wire than the free placement, and the tree
without it misses both targets by far (its first clock-slew round then
stopped on a held tree buffer, ODB-0359, since the designed tree expects the
array). So the array stays, and global routing keeps a twentieth of the
tracks on M4 and M6 free instead of a quarter. Those layers carry no cell
pins, and the detailed router is not bound by that reserve.

Through global routing
======================

=====================================  ==========  ==========  ============
Stage (log line)                       Setup (ps)  Hold (ps)   Hold buffers
=====================================  ==========  ==========  ============
repair on the tree, before             -42.0       -51.0       -
repair on the tree, after              +5.6        +7.4        4,305
hold, func FF / SS                     +167.8      +8.5        78 / 0
hold, shift FF / SS                    +1,565.6    +10.0       3 / 0
global route, placement estimate       -11.3       +10.0       3,119
global route, before repair            -456.3      -7.4        -
global route, after repair             +11.3       +5.0        53
after the incremental reroute          -1,240.2    -1.1        -
hold FF alone, func / shift (estimate) +172.3      +5.2        0 / 0
=====================================  ==========  ==========  ============

The first global route (SS and FF, 30 congestion passes at most) ended
without overflow after 22 passes in 30 minutes 36 seconds, at 37.7% of the
tracks and 1,939,203 um. The setup miss before repair came from slew on
long nets: ``repair_design`` took it from -456.3 ps to -204.1 ps (1,530
buffers), and ``repair_timing`` to +11.3 ps. After the incremental reroute
of the repaired nets the session read -1,240.2 ps. We did not trace that
figure: the legalization before it moved cells by up to 31.2 um around the
3,119 hold buffers in the lane array, and the last hold session routes every
net again from scratch, so its routes are the ones that detailed routing
uses. Before routing, that figure has to be checked on the final guides.

The last session's route (shift mode, FF) stopped after its 30 passes on
GRT-0116 with 2 gcells one track over. It now accepts up to 20 and stops
above that, and the detailed router absorbs so few. That session ended with
2 gcells over, and its guides are the ones the detailed route reads.

Detailed route
==============

The route (``flow/route.tcl``, 12 threads, 1.14 um gcells, 64 passes at
most) started at 15:03 from the cached ``10_grt`` and its final guides,
after an earlier start was stopped by the end of the previous session at a
third of its second pass. Figures from ``build/flow/logs/11_route.log``::

  [INFO DRT-0199]   Number of violations = 150385.     (pass 0, 2 h 19 min 53 s, peak 30.3 GB)
  Total wire length = 1727205 um.
  Total number of vias = 2285622.
  [INFO DRT-0199]   Number of violations = 55662.      (pass 1, 2 h 6 min 53 s, peak 34.2 GB)
  [INFO DRT-0199]   Number of violations = 53071.      (pass 2, 2 h 4 min 5 s)

=======  ============  ==========  =====================================
Pass     Violations    Time        Third layout (same flow, old RTL)
=======  ============  ==========  =====================================
0        150,385       2 h 20 min  63,293
1        55,662        2 h 7 min   9,814
2        53,071        2 h 4 min   9,290
=======  ============  ==========  =====================================

Pass 0 left its violations on M2 to M5, most of them end-of-line keep-out
(21,837 on M2, 19,457 on M4), shorts (9,661 on M2, 10,011 on M4) and
spacing, with little on M6 and M7. The wire is 39% longer than the third
layout's routed 1,239,315 um, which is the lane array's cost seen already at
global routing (29% over a free placement), and the first pass left 2.4
times the violations. Each pass takes about twice as long as on the third
layout, beside other runs in part. Pass 2 left nearly as many as pass 1,
as on the third layout (9,814 to 9,290). At that rate the route does not
end in the session that started it (pass 3 was at a fifth at 21:59); its
database and the ECO, fill, GDS and sign-off run of this layout are left for the next one (the global-route
database stays in the build cache).

Where the placement is dense: ``scripts/placement_density.tcl`` (a
diagnostic, not a check) on ``10_grt`` sums cell area in 10 um bins,
macros, fill and taps left out::

  build/flow/10_grt.odb: 3395 hold buffers; 96 of 580 bins over 70% cell area
  column at x 110.0 um: mean 0.64, peak 0.84, hold buffers 154
  column at x 170.0 um: mean 0.56, peak 0.88, hold buffers 101
  column at x 180.0 um: mean 0.28, peak 0.58, hold buffers 115
  column at x 250.0 um: mean 0.59, peak 0.89, hold buffers 112
  column at x  70.0 um: mean 0.20, peak 0.54, hold buffers 211

The two lane blocks (x 110 to 180 um and 200 to 260 um) run at a mean of
0.54 to 0.66 of cell area with bins up to 0.89, against boxes laid out for
0.50: the shifters' and repair's cells fill the boxes' free room. West of
the array, between the memories, columns stay at 0.19 to 0.38 (bins under
a macro read low, since macros are left out). The hold buffers (3,395
named by the repair as hold cells) are spread over the whole die rather
than gathered in the array. The global route's overflow lay inside the
array (binned above); where the detailed route's violations lie was not
read, since the router writes its report only every 10 passes. By that
reasoning, not by a map of the violations, the next layout should lower the
boxes' density again or keep other cells out of them, rather than add
routing reserve.

A route that outlasts a session would need to resume from a saved database.
We tried that on the flow's small example design (gcd on the same kit, 2
threads): a first session stopped after pass 0 (``-droute_end_iter 0``, 63
violations) and wrote its database; a second session read it and called
``detailed_route`` again. The second session ran pin access, track
assignment and a full pass 0 over the whole design again (49 violations)
and then the usual passes to 0, so a saved partial route does not carry the
passes already run. The route therefore stays one session of its own, and
the next session has to start it first.

Checks on the global-route database
===================================

Before the detailed route finished, the database that it starts from
(``10_grt``) was read three ways:

- Setup on the final guides: a scratch session read the written guides
  (``read_guides``) and estimated parasitics from them, but the tool warns
  ``GRT-0008 The read_guides command does not allow parasitics estimation
  from the guides file`` and falls back to the placement estimate (+49.5 ps
  at SS, which says nothing about the routes). The -1,240.2 ps reading
  stays unexplained until the route is extracted.
- Gate netlist simulations (``scripts/netlist_sim/netlist_sim.sh``): both
  failed to build, since the netlist did not parse::

    %Error: .../scan/netlist.v:154018:22: Unsupported in C: Instance has the same name as variable: 'clk_tree_gates_1_1'
    .../reset/netlist.v:154018: error: 'clk_tree_gates_1_1' has already been declared in this scope.

  The designed tree (``flow/cts.tcl``) names each stage net after the
  buffer that drives it. The database keeps nets and instances apart, and
  Verilog does not. The ECO stage now ends with ``flow/net_names.tcl``,
  which gives each such net the suffix ``_net`` (139 nets on this database)
  and stops on a port net or a taken name. On a renamed copy both
  simulations pass::

    scan_shift: PASS 16 chains, 27342 flops, 54684 bits compared
    reset_x: PASS 4 of 4 cases

  The rename is in the ECO stage rather than the tree stage so that this
  layout's route stays valid; the tree stage can name its nets apart in
  the next pass that reruns it.
- ``signoff run signoff/pinnacle_ldpc.toml --early`` on the renamed copy:
  lock, placement (taps), exceptions, constrained and sdc pass (5 of 5
  groups; SIGNOFF PARTIAL, since an early run judges no more).

Not checked
===========

- setup at SS on the final global routes, the -1,240.2 ps reading above
  (the guides give no parasitics, see above)
- clock insertion and skew after routing (370.2 / 66.1 ps is an estimate on
  the placement)
- the hold ECO on a routed database of this design (it ran on the third
  layout only)
- hold buffer count: 7,558 before detailed routing, against 7,050 on the
  third layout, so the gates and the designed tree have not lowered it yet
