==========
Third pass
==========

The third pass took the same RTL as the first two layouts (unchanged since
64eb97d) through the flow again, on an empty build folder of a new machine.
The flow is commit 96b3efc, and the own checks and the sign-off run come from
commit 939a598, which changes only tests and documents after it. It aimed at
the second layout's sign-off misses (runs/second_pass.rst) with four changes,
and it moved the stage preambles into ``flow/common.tcl`` since every stage
ran again anyway. The designed clock tree (runs/clock_tree_designed.rst) and
the entry clock gates (runs/entry_gates.rst) came later the same night and
are not in this layout.

Changes
=======

Every stage now opens its database through ``open_stage`` in
``flow/common.tcl`` (libraries of one or more corners, constraints, the test
enables freed in functional mode, wire estimates, barred cells, routing
layers). The placed design's timing came out exactly as before (func WNS
+4.4 ps, shift +1,397.8 ps at ``7_place``), so the move changed nothing else.
The tree stage's alternative (``flow/cts_tree.tcl``), the opt-in hold ECO
(``flow/eco_hold.tcl``) and the opt-in Vt swap (``flow/vt_swap.tcl``) are
gone, so the released flow has one path. The hold ECO's route had stopped at
149 violations between clock nets and the rails, and its cause was not found.
Input-port hold is now repaired before routing instead.

- Input-port hold. On the second layout these paths lost about 20 ps from
  the global routes' estimate to sign-off (scan_in[3] over +5 ps at FF on
  the global routes, -7.2 ps in our extracted timing, -15.3 ps in
  sign-off's). ``tighten_input_hold`` sets every input's minimum delay 20 ps
  earlier in the hold sessions before global routing and 25 ps earlier in
  the FF session on the global routes. rst_n is included in shift mode only,
  since functional mode has no hold check on it.
- Slew. The margins of ``repair_design`` went from 20% to 30% on the tree and
  from 25% to 35% on the global routes, for the 3 back-shifter pins at
  333 ps against 320.
- Clock-pin slew. ``flow/clock_slew.tcl`` holds clock pins to 50 ps at SS on
  the estimate instead of 60, since 76 pins of the second layout read up to
  86.7 ps at TT after routing.

Through global routing
======================

The tree is the builder's, as in the second layout. ``scripts/block_figures.tcl``
on ``8_cts``: clk insertion 444.6 ps, skew 139.0 ps; the latest sinks are again
lane 28's posterior output registers (443.3 to 444.6 ps). The slew rounds at
50 ps split 32, 11 and 2 leaves and sized up 97, 81 and 43 drivers, with
2,296, 696 and 335 clock pins over 50 ps ahead of each round.

=====================================  ==========  ==========  ===========
Stage (log line)                       Setup (ps)  Hold (ps)   Hold buffers
=====================================  ==========  ==========  ===========
repair on the tree, before             -128.8      -70.8       -
repair on the tree, after              +4.3        +9.7        3,037
hold, func FF / SS                     +168.9      +9.9        57 / 0
hold, shift FF / SS                    +1,580.8    +10.0       5 / 0
global route, after repair (SS+FF)     +10.6       +2.9        3,544
FF alone on the global routes          +207.6      +5.0        9
=====================================  ==========  ==========  ===========

The hold sessions repair to their margin at each port path, which the
input-delay shift turns into 20 to 25 ps more than the SDC asks. One side
effect: in shift mode rst_n feeds every core flop through the synchronizer's
bypass, and the shift FF session put three hold buffers (150 ps) on rst_n
next to its pin. In functional mode the flow frees test_mode, so the bypass
path rst_n to dec_valid is timed against rst_n's 1,000 ps bound and read
-76.5 ps at the start of global routing; the repair there brought it back
(setup +10.6 ps after repair). Sign-off holds test_mode low in functional
mode, where that path does not exist. Global routing: 0 overflow, 28.0% of
the tracks, 1,558,871 um.

Detailed route
==============

``make -f flow/Makefile gds`` from ``10_grt`` (12 threads, doubled gcells,
64 passes at most) ended clean after eight passes, in 3 hours 35 minutes with
a peak of 33.6 GB. The machine was shared with four other jobs for most of
it (a load of 17 to 23 on 15 cores), so the time does not compare with the
second layout's 1 hour 29 minutes::

  violations by pass: 63,293  9,814  9,290  439  28  2  2  0
  Total wire length = 1239315 um.
  Total number of vias = 1951296.

On the extracted wires, both corners in one session, the ECO read setup
+6.4 ps and hold -0.9 ps, and put 3 cells on the worst setup paths to SLVT
(setup +13.5 ps). Fill, the final database and the GDS followed.

Own checks of the final layout (``scripts/block_figures.tcl``, extracted
wires at SS): clk insertion 409.6 ps and skew 128.3 ps (second layout
420.9 and 144.6 ps), hclk 138.1 and 24.6 ps; 178,005 cells, 21.0% SLVT,
57.6% RVT, 21.4% LVT; utilization 53.9%. Our scan shift simulation passes (16 chains,
27,149 flops, 54,298 bits compared), and the four-state reset simulation
passes 4 of 4 cases.

Sign-off run
============

The full run (``signoff run signoff/pinnacle_ldpc.toml --record -j 10`` on
commit dc4531b, beside the leakage recovery and a CI run) had not ended when
this record was written, 2 hours 5 minutes in, so it has no verdict and did
not write runs/signoff.csv. Passed so far: lock, size, design, bench,
structure, coverage, equivalence, mutants, the RTL proof, gate-level
simulation (24 of 24), DRC, LVS, power, crossings, placement, parasitics,
corners and grid. Not reported: clocks, IR drop, routing, macros and the
project checks. The misses::

  fail hold/func/FF: -0.000908 ns, u_decoder/g_lane[8].u_lane/ring[40]$_DFF_P_/QN to
       u_decoder/g_lane[8].u_lane/q_magnitude[4]$_SDFF_PP1_/SI; 1 of 55204 endpoints miss
  fail hold/shift/TT: -0.001495 ns, rst_n to u_reset_sync/u_sync/meta$_DFF_P_/D
  fail hold/shift/FF: -0.013383 ns, rst_n to u_reset_sync/u_sync/meta$_DFF_P_/D; 2 of 55205 miss
  fail pending/*: nothing fails under the pending row pinnacle_ldpc:electrical: remove the row

Setup is met in every mode and corner (+13.5 ps at func SS), and the worst
slew at SS is 296.7 ps against 320, so the slew margins fixed the back
shifter's pins and the electrical row has left the pending list. The
input-port hold misses of sym_* and scan_in are gone. rst_n into the
synchronizer's first flop is the one port path left: its reference register
(a lane register at 199.9 ps at FF) is clocked 60 ps ahead of the
synchronizer (259.9 ps), and its path now holds two hold buffers. The shift
mode's rst_n paths were last repaired before global routing. There, with
test_mode free, the same rst_n reaches dec_valid through the synchronizer's
bypass under rst_n's 1,000 ps bound, and the setup repair worked on that
path, which sign-off never times. Whether it took hold buffers off the
synchronizer's path was not traced.

Our own figures of the final layout (before and after) against the second:

=============================  ===============  ===============
Figure                         Second layout    Third layout
=============================  ===============  ===============
worst setup, sign-off          +12.6 ps         +13.5 ps
worst hold, sign-off           -18.2 ps         -13.4 ps
input ports missing hold       6                1 (rst_n)
pins over the slew limit       3                0
clk insertion / skew (own)     420.9 / 144.6    409.6 / 128.3
route                          0 in 8 passes    0 in 8 passes
=============================  ===============  ===============
