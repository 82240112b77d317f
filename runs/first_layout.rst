============
First layout
============

The first pass takes the placed design of the trial netlist (RTL of 64eb97d)
through the clock tree, repair at SS and FF, global and detailed routing, fill
and GDS with ``make -f flow/Makefile gds``. The clock tree has a record of its
own (runs/clock_tree.rst). Slacks here are the flow's own, at SS for setup and
the worse of SS and FF for hold, with scan_en and test_mode free so that shift
paths are repaired too. The SRAM views are typical only, so every figure that
touches a macro path is an estimate.

Repair on the tree
==================

With propagated clocks the placed design lost its margin. The worst setup
endpoints were the lane clock gates' enables, since a gate is clocked up to
150 ps ahead of the registers that drive its enable, and hold failed on 5,324
endpoints, nearly all scan inputs between chain neighbours on different gated
branches::

  before repair: setup -124.5 ps, tns -4124.4 ps, hold -98.6 ps
  [INFO RSZ-0032] Inserted 10729 hold buffers.
  after repair: setup 5.2 ps, tns 0.0 ps, hold 8.4 ps

Global routing
==============

Global routing on M2 to M7, a quarter of each layer kept free, ended without
overflow at 27.7% of the tracks (M2 54%, M3 42%, M4 32%, M5 12%, M6 10%, M7
2%), 1,548,025 um of wire. Slack on the routes' parasitics, and after repair::

  global route: setup -65.0 ps, tns -3474.1 ps, hold -54.0 ps
  [INFO RSZ-0032] Inserted 926 hold buffers.
  after repair: setup 5.3 ps, tns 0.0 ps, hold 9.6 ps

The flow's reports on the global routes (``flow/report.tcl`` with STAGE=10_grt,
one corner a session) give these slacks:

=======  ======  ==========  ==========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  ==========
func     SS      +3.6        +19.9
func     FF      +201.3      +9.6
shift    SS      +1,414.5    +6.0
shift    FF      +1,632.3    +9.6
=======  ======  ==========  ==========

The worst functional setup path is an input port, whose budget counts from the
mean clock arrival (400.6 ps) while its register is clocked at 359.9 ps::

                      400.0  800.6 v input external delay
     1   17.7   54.6   36.2  836.8 v sym_first (in)
     6   29.7  171.1   94.8 1005.8 ^ u_input_buffer/_1715_/Y (AND5x2_ASAP7_75t_SL)
    10   27.1  155.2  107.9 1113.7 ^ u_input_buffer/_1716_/Y (BUFx2_ASAP7_75t_SL)
                            1304.1 ^ u_input_buffer/write_data[52]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                      359.9 1359.9   clock network delay (propagated)
                               3.6   slack (MET)

The worst hold path in both modes is an SRAM write-data input, whose 50 ps
hold is met by four hold buffers::

 239.7  239.7   clock network delay (propagated)
  33.6  273.2 ^ u_symbol_mem/wdata[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  14.4  287.6 ^ u_symbol_mem/hold9090/Y (BUFx2_ASAP7_75t_R)
        335.5   data arrival time
 293.0  293.0   clock network delay (propagated)
  50.0  325.9   library hold time
          9.6   slack (MET)

The guide density map (doc/congestion.png) shows two warm areas, the demapper
west of centre and the shifters in the centre. Neither overflows.

Detailed routing and memory
===========================

The first detailed route ran out of memory. With 300,000 fill and decap cells
placed ahead of it and 14 threads, its memory grew by 1.85 GB for each percent
of the first pass and the process was killed at 37 GB, a fifth of the way::

  Completing 20% with 0 violations.
  elapsed time = 00:07:36, memory = 36954.30 (MB).
  Killed

Taking the fill out of the router's view (it now goes in after routing, plain
filler only) and running 10 threads changed the slope little (1.65 GB a
percent). Neither a smaller malloc arena count nor another allocator changed
it, and hiding two thirds of the nets from the router did not either, so the
memory follows the area that the first pass has covered, not the nets. The
router builds a graph for each worker of 7 x 7 gcells. With the global
router's 0.57 um gcells doubled to 1.14 um, the slope fell to 0.77 GB a
percent and the memory levelled off at 21 to 26 GB from a third of the pass
on, as the workers of earlier batches were freed::

  Completing 20% with 0 violations.
  elapsed time = 00:11:22, memory = 19319.85 (MB).
  Completing 50% with 9984 violations.
  elapsed time = 00:25:36, memory = 21259.71 (MB).

On the doubled gcells with 12 threads the first pass completed in 56 minutes,
with a peak of 29.6 GB, and left 65,712 violations, mostly on M2 and M3
(recheck, end-of-line keep-out, spacing and shorts)::

  [INFO DRT-0199]   Number of violations = 65712.
  [INFO DRT-0267] cpu time = 10:15:31, elapsed time = 00:56:48, memory = 25080.41 (MB), peak = 29633.52 (MB)
  Total wire length = 1250301 um.
  Total number of vias = 2092537.

The run was started with ROUTE_ITERATIONS=1 to get a database from the first
pass alone, but the router's end iteration counts inclusively and it went on
into the second pass, which was stopped so that this landing could be made.
No routed database was written, so fill, GDS, the Vt swap, our own checks on
the final layout and the sign-off run in both modes have not been made.

What was run on the globally routed netlist instead (signoff run with files.odb
set to 10_grt, --only function,logic and then gatesim): design, bench,
coverage, mutants, structure, crossings, equivalence with synthesis and the
RTL proof pass; size fails as listed (152,940 logic cells); gatesim first
failed on every run from the all-ones start, since the bench counted link
words during the synchronizer's two edges after power-up, and passes 24 of 24
since the bench counts only from the core's first reset.

Detailed routing, completed
===========================

The route was run again from the same globally routed database with the
router's default 64 passes, doubled gcells and 12 threads. It ended clean
after eight passes, in 3 hours 5 minutes with a peak of 32.9 GB::

  pass 0  65,712 violations  66 min       pass 4  20 violations   4 min
  pass 1  10,098 violations  49 min       pass 5  7 violations
  pass 2   9,154 violations  43 min       pass 6  7 violations
  pass 3     451 violations  19 min       pass 7  0 violations    5 min
  Total wire length = 1228282 um.
  Total number of vias = 1962791.

Fill (886,242 plain filler cells of all three flavours), the final database
and DEF, and the GDS followed (``flow/final.tcl``, ``flow/gds.sh``).

Sign-off run on the routed layout
=================================

``signoff run signoff/pinnacle_ldpc.toml --record`` ran on the routed and
filled layout before any ECO, in both modes at SS, TT and FF. Its items are
in the README's table. The misses::

  fail setup/func/SS: -0.020308 ns, u_decoder/min_entry[2]$_SDFF_PP0_/QN to
       u_decoder/g_lane[23].u_lane/q_store[78]$_DFFE_PP_/D; 4 of 55211 endpoints miss
  fail hold/func/FF: -0.002857 ns, u_demapper/u_datapath/metric[1][13]$_DFF_P_/QN to
       u_input_buffer/write_data[41]$_DFFE_PP_/SI; 4 of 55204 endpoints miss
  fail hold/shift/SS: -0.04021 ns, rst_n to u_reset_sync/u_sync/meta$_DFF_P_/D
  fail slew/func/SS: 66 pins over; worst u_output_stage/memory[7][48]$_DFFE_PP_/SI 0.3998 ns (at most 0.32)
  fail capacitance/func/SS: 1 pins over; worst u_decoder/g_lane[15].u_lane/_4553_/Y 23.7 fF (at most 23.04)

The setup miss is a broadcast of the minimum-entry index to all 32 lanes
through six BUFx16f buffers, all RVT::

     2    2.8   47.7   80.2  433.2 ^ u_decoder/min_entry[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     6   20.1   68.4   40.1  473.2 v u_decoder/_1698_/Y (INVx4_ASAP7_75t_R)
     6   22.4   18.2   59.4  532.6 v u_decoder/load_slew726/Y (BUFx16f_ASAP7_75t_R)
    12   30.5   35.3  109.4  642.0 v u_decoder/wire724/Y (BUFx16f_ASAP7_75t_R)
     ...
    16   28.8   33.6   95.2  969.5 v u_decoder/wire720/Y (BUFx16f_ASAP7_75t_R)
     1    0.6   18.2   38.0 1273.5 ^ u_decoder/g_lane[23].u_lane/_4001_/Y (OA21x2_ASAP7_75t_R)
                             -20.3   slack (VIOLATED)

The worst functional hold path is a scan input behind two hold buffers,
2.9 ps short at FF. The shift-mode miss is rst_n into the reset
synchronizer's first flop. Shift mode times rst_n as an input that the
tester holds, against a register at 295 ps, while the synchronizer is
clocked at 367 ps::

   0.2950 v input external delay
   0.3195 v rst_n (in)
   0.3542 v input32/Y (BUFx2_ASAP7_75t_L)
   0.3667 ^ u_reset_sync/u_sync/meta$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
   0.0199    0.3945   library hold time
            -0.0402   slack (VIOLATED)

Functional mode, whose view the flow repairs in, has no hold check on rst_n,
so no stage saw this path. The slew misses are long wires that the
estimates before routing put under the limit, the worst of them scan links.
Static drop is 13.2 mV on VDD (1.89%) and 5.5 mV on VSS (0.78%), within the
2% limit, worst at the posterior memories' supply pins (doc/ir_vdd.png).

ECO on the routed database
==========================

``flow/eco.tcl`` (``make -f flow/Makefile eco``) times the routed design on
its extracted wires at SS and FF and moves the logic of the failing setup
paths to SLVT, which keeps every wire. On the session's own timing, 25 cells
took setup from -20.3 to +23.7 ps::

  routed: setup -20.3 ps, tns -29.4 ps, hold -2.9 ps
  setup round 1, 25 cells to SLVT: setup 23.7 ps, tns 0.0 ps, hold -2.9 ps

A fresh session on the ECO'd database (``flow/report.tcl`` with STAGE=11_eco
and the route's SPEF, one corner a session) agrees: func SS setup +23.7 ps and
hold +17.8 ps, func FF hold -2.9 ps as before.

Two more repairs were tried and dropped. 75 hold buffers and three buffers on
rst_n brought the session's hold to +5.0 ps, but the ECO route of their 152
nets made the router cover the whole die again (11 GB before its first pass,
29.7 GB at a fifth of it, beside the sign-off run) and it was killed for
memory. Hold by RVT swap of 11 cells on the failing hold paths read -1,220.8
ps of setup in the same session, which cannot be right for 11 cells, and it
was taken out without finding the cause. The hold and slew misses therefore
stand, and need the next routing pass (hold repair in the shift view, and
slew margin at repair).

The ECO'd database was written, but the sign-off run above was made on the
layout before it. Its later checks may have read the ECO'd database, which
replaced 12_final.odb while the run was still going; the GDS was not
streamed again. Sign-off has not been run on the ECO'd layout.

Next
====

The next full pass takes the scan chains by clock branch (runs/scan_order.rst), repairs hold in the shift view before routing, and
needs a sign-off run on the ECO'd layout.
