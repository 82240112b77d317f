==========================================
Leakage recovery and hand-off views, trial
==========================================

The leakage recovery (``flow/leakage_eco.sh`` with ``flow/leakage_round.tcl``
and ``flow/leakage_final.tcl``) and the hand-off views (``flow/views_*.tcl``)
were written to run on the routed, final database. No routed database of the
current flow existed while they were written, so they were tried on
``9_hold.odb`` of the flow at commit caef3f2, the placed database after hold
repair, with the placement estimate of the wires in place of the SPEF. Every
figure below comes from that trial. None of it is a figure of the layout that
is handed off.

Recovery
========

Each round runs six fresh sessions, one mode at one corner each (func and
shift at SS, TT and FF), three at a time on one thread each. The SS session
in functional mode also proposes the next round's swaps from the cells'
setup slack. The others judge the round's candidates: an endpoint below its
floor (5 ps of setup, 0 ps of hold, or the closed database's own figure where
that is lower) and a new slew or capacitance miss each undo the swaps most
likely to explain them. The trial converged in six rounds of about 4.5
minutes each:

=====  ========  ==========  ===========  =======  ==========================
Round  Accepted  Candidates  Proposed at  Rejects  Worst miss of the round
=====  ========  ==========  ===========  =======  ==========================
0      0         0           -            0        (closed database)
1      0         52,884      1.0          0        none
2      52,884    28,360      0.6          38       setup -5.7 ps, lane 22
3      64,565    7,595       0.35         315      setup -91.7 ps, demapper
4      68,768    4,527       0.2          1,032    setup -117.7 ps, demapper
5      70,397    0           -            0        none
=====  ========  ==========  ===========  =======  ==========================

A candidate is proposed at a path share (ALPHA), the part of a path's delay
that the proposal assumes will take the same Vt step. At 0.35 and 0.2 the
proposals overshot by up to 92 and 118 ps, on the demapper's datapath
registers, and a quarter of the last round's came back, so the last share
costs a round for about 3,500 swaps. Hold was never the cause of a miss: a
slower cell only helps hold, and the lighter RVT pins did not move any
endpoint below its floor.

``flow/leakage_final.tcl`` then wrote ``13_leakage.odb`` with the accepted
swaps::

  Leakage recovery on 9_hold: 70397 cells moved
    SL to R        32048
    SL to L         2872
    L to R         35477

========================  ==========  ==========  =========  =========
TT leakage, uW            Before      After       Cells      Cells
                                                  before     after
========================  ==========  ==========  =========  =========
SLVT                      371.2       54.0        37,295     2,375
LVT                       81.6        7.1         37,628     5,023
RVT                       7.7         18.7        98,980     166,505
standard cells            460.5       79.8        173,903    173,903
========================  ==========  ==========  =========  =========

``scripts/leakage.tcl`` read the same figures independently (460.6 and
79.8 uW, -82.7%), and ``scripts/block_figures.tcl`` on ``13_leakage`` read
1.4% SLVT and 95.7% RVT. The units that kept most of their leakage are the
top level's own cells (repair and hold buffers, 124.6 to 56.4 uW) and the
demapper (34.1 to 8.3 uW), whose paths are the closest to the clock.

=========  ============  ===========  ===========  ==========
Session    Setup before  Setup after  Hold before  Hold after
=========  ============  ===========  ===========  ==========
func SS    +4.3          +5.1         +26.3        +29.2
shift SS   +1,308.0      +1,292.0     +26.3        +29.2
func TT    +111.3        +111.7       +16.9        +18.6
func FF    +168.9        +169.4       +10.0        +8.5
shift FF   +1,580.8      +1,577.1     +10.0        +8.5
=========  ============  ===========  ===========  ==========

Setup at SS did not fall, because the floor holds every endpoint at 5 ps or
at its own closed figure. Hold at FF gave up 1.5 ps.

The flavours of a cell share its size, site, pins and routing obstructions
and differ only in the implant layers (``flow/leakage_footprint.tcl``, 424
pairs), so no wire needs to move. ``signoff run --only frozen`` with
``9_hold`` as the start and the trial's ``13_leakage`` as the layout passed
logic, pins, outline, placement and clock tree with no change, and counted
70,397 cells resized, none moved and no net rerouted.

The first try of the rounds stopped in round 1: the swap lists were read as
Tcl lists, which dropped the backslashes of names such as
``u_decoder/g_lane\[0\].u_lane/_2781_``. They are now split on the space.
On ``8_cts`` (before hold repair) the hold judges had blamed the cells of
the failing paths first, undoing 1,102 swaps at TT for 33 misses, although
a slower cell on a hold path only adds to its hold. Hold now blames the
ending register and the side loads first.

Views
=====

``make -f flow/Makefile views`` ran on the trial's ``13_leakage`` (its
database, GDS and report, with the SPEF written from the placement estimate
by ``estimate_parasitics -spef_file``), in 5 minutes 50 seconds. The
abstract has VDD and VSS on M9, the netlist has no fill or taps, both
Liberty models were written in sessions of their own, and KLayout read the
GDS back (``flow/views_gds.py``: top cell pinnacle_ldpc, 298.944 x 198.72 um
as in the abstract; with the abstract's width changed to 300 um it failed,
as it must). The flat side of the comparison read the written netlist and
SPEF, and on ``9_hold`` gave the same figures as the database itself. The
comparison of the models with flat timing, under plain delays of 0 from the
clock at its port:

=============================  =======  =======  =======  =======
Port, figure (ps)              SS flat  SS lib   FF flat  FF lib
=============================  =======  =======  =======  =======
sym_i[0], setup                -21.8    -47.5    -86.3    -102.5
sym_i[0], hold                 143.2    109.1    159.3    138.5
sym_valid, hold                216.2    167.9    168.4    140.9
dec_data[0], clock to q, max   533.0    523.7    322.7    314.1
dec_data[0], clock to q, min   450.8    507.3    279.8    311.5
dec_valid, clock to q, min     625.4    839.9    374.4    566.0
ahb_hwdata[0], setup           254.3    256.7    112.9    113.3
=============================  =======  =======  =======  =======

The clock arrival, midway between early and late, averaged 314.5 ps at SS
and 216.7 ps at FF over every clk register (the budgets' reference), and
334.7 and 237.5 ps over the 167 registers that capture sym_*, which spread
over 45 ps. These are placement-estimate figures of the trial, not of the
hand-off layout.

The models are optimistic at the ports. They hold one delay for each arc,
the late one, so the minimum clock to output equals the maximum (dec_valid
reads 214 ps too slow at SS), and their hold times at the symbol inputs read
21 to 48 ps below flat timing. The models also carry no on-chip variation:
the SS model written from copies of the SDC without its derates, and without
the port budgets' reference pins, had the same arcs to the last digit
(sym_i[0] setup -76.2 ps, hold 119.0 and 127.5 ps). That accounts for much
of the setup gap, but not for the hold gap, whose cause was not found. A top
that takes hold at these ports from the models would miss it, so the
integration notes send it to flat timing for hold.

On the third layout
===================

The recovery then ran on the third layout (runs/third_pass.rst), with the
scripts of commit 28f8117 and three sessions at a time: the rounds on the
ECO database ``11_eco`` with the route's extraction (``LEAKAGE_START=11_eco
SPEF=11_route.spef LEAKAGE_JOBS=3 flow/leakage_eco.sh``), then
``flow/leakage_final.tcl`` on the filled ``12_final``, the GDS and the
extraction of ``13_leakage``. Six rounds took 1 hour 23 minutes beside the
sign-off run and a CI run, and the last was clean with 70,165 swaps::

  round 2: 90 misses, 93 rejects, 0 unexplained, 9960 proposals
  round 4: 496 misses, 794 rejects, 0 unexplained, 0 proposals
  round 5: 3 misses, 11 rejects, 0 unexplained, 0 proposals
  round 6: 0 misses, 0 rejects, 0 unexplained, 0 proposals

========================  ==========  ==========  =========  =========
TT leakage, uW            Before      After       Cells      Cells
                                                  before     after
========================  ==========  ==========  =========  =========
SLVT                      373.0       56.2        37,419     2,547
LVT                       82.1        9.2         38,023     6,379
RVT                       8.0         18.8        102,563    169,079
standard cells            463.1       84.3        178,005    178,005
========================  ==========  ==========  =========  =========

By unit, the lanes went from 132.2 to 9.1 uW and the shifters from 72.0 to
2.8 uW. The clock gates (1.0 to 0.9 uW) and the top level's cells, which hold
the clock tree (125.5 to 58.1 uW), keep most of theirs, since the tree is
never swapped. The Vt mix after is 1.4% SLVT, 3.6% LVT and 95.0% RVT. Our own
slacks, one mode and corner a session on the route's extraction:

==========  ============  ===========  ===========  ==========
Session     Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
func SS     13.5          5.2          17.7         33.5
func TT     149.9         150.3        9.9          16.7
func FF     205.5         205.9        -0.9         2.8
shift FF    1,657.8       1,651.4      -2.8         -2.2
==========  ============  ===========  ===========  ==========

So 8.3 ps of setup at SS was given up, and hold at FF improved, since RVT
cells are slower. Shift FF keeps the closed layout's own miss (rst_n into
the reset synchronizer), which the recovery's floor does not let it worsen.

Not run
=======

The views have not been built from the third layout's recovered database,
so the views on extracted wires and the model-against-flat table of the
integration notes are still from the trial. The full sign-off run of the
recovered layout (``signoff/pinnacle_ldpc_leakage.toml``) has not been run,
and our own Vt-mix and leakage figures of ``13_leakage`` are the recovery's
report above, not a run of ``scripts/block_figures.tcl``.
