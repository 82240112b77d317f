===========
Second pass
===========

The second full pass took the RTL of the first layout (unchanged since
64eb97d) from synthesis through the flow again, on a fresh build folder, with
four changes aimed at the misses of the first sign-off run
(runs/first_layout.rst): scan chains by clock branch, a clock-pin slew repair
after the tree, hold repaired one corner and one mode a session, and slew
margins at repair. Figures through global routing come from the flow at
commit e6d1911.

Scan chains by clock branch
===========================

``flow/scan_stitch.tcl`` now chains each strip branch by branch, as measured
in runs/scan_order.rst: a chain crosses from one clock gate's registers to
another's 5 to 39 times instead of at most of its links. The hold buffers on
the tree fell from 10,729 to 3,411, and the worst hold before repair from
-98.6 to -69.2 ps (``9_repair`` log).

Clock-pin slew
==============

Sign-off holds every clock pin to 60 ps at TT on extracted wires, and the
first layout had 819 pins over it (worst 228.2 ps). On the new tree, read at
SS on the placement estimate with propagated clocks, 1,399 clock pins were
over 60 ps (worst 188.5 ps). The worst leaf drove 24 registers with 58 fF in
34 ps at its output, but its two farthest registers, old-record bits of
lane 9, saw 167 ps: the leaf's wire, not its driver, made the slew::

     24   57.96   33.90   45.04  381.92 ^ clkbuf_leaf_7_u_decoder/g_lane[9].u_lane/lane_clk/Y (BUFx24_ASAP7_75t_SL)
                 167.12   54.98  436.90 ^ u_decoder/g_lane[9].u_lane/old_record[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

``flow/clock_slew.tcl`` splits such a leaf in two along the longer side of
its registers' box, at the cut with the least spread, and gives the second
half a copy of the buffer at its centre; a net whose own driver is slow
gets the driver one size up. In one session the timer did not follow these
changes: six rounds read the same 1,399 pins while a fresh session read the
result at 3. The flow therefore runs three sessions of one round each. Two
faults were found on the way and fixed: splitting nets above the leaves put
BUFx8 copies into the trunk (insertion 540.7 ps, skew 258.8 ps), so only
leaves are split; and the builder's dummy loads had made most leaves look
like inner nets.

===========================================  ==========  =========  ===========
``8_cts`` (``scripts/block_figures.tcl``)    clk ins.    clk skew   pins > 60 ps
                                             (ps)        (ps)       (SS, est.)
===========================================  ==========  =========  ===========
first layout's tree                          464.3       158.7      -
new tree, before the slew repair             -           -          1,399
after three rounds (24, 10, 5 leaves split;  444.9       150.3      15
63, 48, 23 drivers sized up)
===========================================  ==========  =========  ===========

The 15 pins left over read at most 69.9 ps at SS, about 47 ps at TT by the
1.5 ratio of SS to TT slews measured on the lanes' outputs.

Hold, one corner a session
==========================

The port budgets count from a reference register near the mean clock
arrival, chosen when the SDC is read. With SS and FF loaded in one session,
as in repair on the tree, that register suits both corners at once, while
sign-off times each corner alone against the register nearest that corner's
own mean. After repair on the tree the two-corner session read hold at
+4.8 ps, and FF alone read rst_n and sym_q into their first flops at
-13.4 ps::

   222.8  222.8   clock network delay (propagated)
     0.0  222.8 v input external delay
    32.2  255.1 v rst_n (in)
    23.9  279.0 v input32/Y (BUFx2_ASAP7_75t_L)
     0.1  279.1 v u_reset_sync/u_sync/meta$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
   ...
   -13.4   slack (VIOLATED)

This is why the first sign-off run found rst_n at -40.2 ps in shift mode
where the flow had seen nothing. ``flow/repair_hold.tcl`` now repairs hold
in func and shift at FF and at SS, one session each (94, 0, 3 and 0 buffers).
The global-route stage repairs hold with a 15 ps margin on the placement
estimate before routing (3,537 buffers): on the global routes each hold
buffer rerouted its nets at once, and a first try had not reported after
20 minutes; a second, which repaired hold after routing on the placement
estimate, crashed in incremental routing. ``flow/grt_hold.tcl`` then routes
again with FF alone and repairs what is left (scan_in[3] into lane 9 at
-5.6 ps, 7 buffers).

Global routing
==============

``flow/report.tcl`` on ``10_grt``, one corner a session, global-route
parasitics:

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +5.0        +23.0
func    FF      +193.9      +5.8
shift   SS      +1,407.3    +23.0
shift   FF      +1,630.7    +5.8
======  ======  ==========  ==========

Global routing has no overflow (M2 53.9%, M3 43.6%, M4 31.5% of tracks).
The design has 177,651 cells (181,440 in the first layout) and about 7,050
hold buffers (11,655), at 53.8% utilization; clk insertion and skew are as
after the tree.

Sign-off checks on the globally routed netlist
==============================================

``signoff run`` with a copy of the configuration whose database was
``10_grt`` (``--only equiv,rtl,structure,crossings``, then ``--only
gatesim``) passed: equiv 6 of 6 items, rtl 6 of 6, structure 7 of 7,
crossings 7 of 7, gatesim 24 of 24 (52 minutes). The chains by clock
branch and the new hold and clock buffers therefore keep the netlist equal
to synthesis and to the RTL. Detailed routing changes no logic, and the ECO
after it only changes Vt flavours, but these checks were not run on the
final database.

Detailed routing
================

``make -f flow/Makefile route`` on ``10_grt`` (12 threads, doubled gcells,
the router's default 64 passes) ended clean after eight passes, in 1 hour
29 minutes with a peak of 33.3 GB::

  violations by pass: 64,071  10,347  8,882  347  19  2  2  0
  Total wire length = 1240881 um.
  Total number of vias = 1946664.

The first layout's route took 3 hours 5 minutes on an earlier machine; this
machine is faster, so the times do not compare.

ECO and final layout
====================

``flow/eco.tcl`` on the extracted route (SS and FF in one session) moved 9
cells of the worst setup paths to SLVT: setup +5.3 to +16.7 ps, hold read
+1.3 ps in that session. Fill, the final database and the GDS followed.

Our own timing on the ECO database, one corner a session with the route's
SPEF (``flow/report.tcl``):

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +16.7       +5.0
func    TT      +141.9      +0.6
func    FF      +202.8      -7.2
shift   SS      +1,443.5    +5.0
shift   TT      +1,580.5    +0.6
shift   FF      +1,657.3    -10.1
======  ======  ==========  ==========

The two misses at FF are input-port paths: scan_in[3] into lane 9
(behind a hold buffer and the port's buffer) and, in shift mode, rst_n into
the reset synchronizer (behind two hold buffers and the port's buffer).

Sign-off run
============

``signoff run signoff/pinnacle_ldpc.toml --record`` on the final layout
(fill, final database and GDS from the ECO database), in both modes at SS,
TT and FF. A run with ``--only slack,clocks,electrical`` on the ECO
database before fill read the same timing figures. The misses::

  fail hold/func/FF: -0.015338 ns, scan_in[3] to
       u_decoder/g_lane[9].u_lane/q_write[2]$_DFF_P_/SI; 5 of 55204 endpoints miss
  fail hold/func/SS: -0.010394 ns, same path, 1 endpoint (TT -0.01137 ns)
  fail hold/shift/FF: -0.01821 ns, rst_n to u_reset_sync/u_sync/meta$_DFF_P_/D;
       6 of 55205 endpoints miss
  fail slew/func/SS: 3 pins over; worst u_decoder/u_back_shifter/_08369_/B
       0.333 ns (at most 0.32)
  fail slew/func/TT (clocks): 86.703 ps (at most 60),
       u_decoder/g_lane[0].u_lane/q_write[6]$_DFF_P_/CLK; 76 of 27161 pins over
  fail port_skew/func/SS/clk: 0.070094 ns (at most 0.05),
       u_decoder/g_lane[28].u_lane/post_out[5]$_DFF_P_/CLK at 0.3924, mean 0.3223

The run ended SIGNOFF OPEN after 1 hour 38 minutes: 24 checks passed
(routing, DRC, LVS, IR drop at VDD 8.4 mV and VSS 5.5 mV, power at 97.9 mW,
equiv, rtl, gatesim, placement, grid, macros, sdc, constrained, exceptions,
corners and parasitics among them), and size, slack, clocks and electrical
are open, listed with their figures in signoff/pending.

Every setup item passes (worst +12.6 ps). Every hold miss starts at an
input port: at FF the others are sym_q[5], sym_i[6], sym_q[2] and sym_q[6]
into the input buffer's write data (-3.7 to -0.6 ps). Sign-off reads these
paths about 8 ps worse than our own FF timing on the flow's extraction
(scan_in[3] -15.3 against -7.2 ps, rst_n -18.2 against -10.1 ps).

Hold ECO on the routed database
===============================

``flow/eco_hold.tcl`` reads the setup ECO's database at FF alone in shift
mode (which times every one of these inputs for hold), and puts BUFx2 RVT
buffers ahead of each endpoint of an input-port path under 12 ps, one for
each 11 ps short: 18 buffers on 15 endpoints (3 on rst_n, 2 on scan_in[3]),
with the session's hold at +1.3 ps before the new wires are extracted. The
other cells are locked while the buffers are legalised (6.0 um of
displacement in all), and the 33 nets on either side of them lose their
wires. Their global routes and the detailed route followed. The detailed
router started over the whole die, as in the first layout's attempt, and
reached 31 GB in its first pass beside the sign-off run (12 GB), with
1 GB of the machine left; it was stopped. Run again with the machine to
itself (``make -f flow/Makefile gds HOLD_ECO=1``, 12 threads), the router
stopped ten minutes in on a pin without an access point (DRT-1231) on
nets that had not been touched: the SE pins of two scan flops far from
every new buffer (lane 6 ring[24], posterior write data lo[220]). The stage
now reads such pins from its own log, takes the wires off their nets too,
and routes again. The second attempt ran all 64 passes in 25 minutes
(35.6 GB peak) and stopped at 149 violations from the fourth pass on (488,
410, 408, then 149 for every later pass): 141 metal spacing, 4 shorts and
4 end-of-line rules, 131 of them on M2, and 139 of them between clock nets
(the lanes' gated clocks and hclk's root, which carry the tree's
non-default rule) and the supply rails. The first route ended with none
of these, so the ECO session does not see the routed clock nets as the
first route did; the cause was not found. The stage stays in the flow as
``HOLD_ECO=1``, off by default, and the hold misses stand.

A Vt swap instead, which keeps every wire, took the port paths' SLVT and
LVT buffers to RVT in a scratch copy: rst_n went from -10.1 to +0.4 ps and
scan_in[3] from -7.2 to -3.7 ps in our own FF timing. That is short of
sign-off's 8 ps, so the swap alone does not close these paths, and it is
not in the flow.
