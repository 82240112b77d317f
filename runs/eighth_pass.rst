=============
Eighth layout
=============

The eighth layout is the seventh layout's flow (runs/seventh_pass.rst) on
the RTL of c9f9182, which keeps a status copy that the fabric captures while
the core is in reset from setting IRQ_STATUS[0]. Before that change a core
reset in the status round after a parity failure's report let the fabric
capture the reported transfer a second time, and after a W1C the flag was
set again. The bench's ``core_reset`` run now ends with four trials of that
case. On the RTL before the change it fails at the first two::

    BENCH FAIL at 82785.089 ns: IRQ_STATUS[0] set again at 82780.177 ns (ninth word +25.7 ns) with no other failure
    failed position's ninth word at 82754.500 ns: rst_n low at +13.2 ns, report at +18.3 ns, W1C at +20.8 ns

and on the changed RTL all 12 bench runs pass (``signoff run ... --only
lock,design,bench``, 16 of 16 items, 52 s of runs).

The change could have gone in as an ECO on the seventh layout's database,
but the project's ECO stage with new cells is not in the flow, so the
whole flow ran again from an empty build folder. No ECO script or metal
patch of the seventh layout is left in the tree.

Rebuild
=======

``make -f flow/Makefile gds leakage views ROUTE_THREADS=14`` from 01:42
UTC, in the main checkout with ``build/`` linked to an empty folder. The
extra gate input changes ABC's mapping throughout, so the netlist and the
placement are new (135,630 cells at synthesis in sign-off's count, against
136,099). A second
synthesis of the same RTL in another checkout gave the same netlist byte
for byte (sha256 1669f24d).

=====================================  ==================  ==================
Stage                                  Seventh layout      Eighth layout
=====================================  ==================  ==================
synthesis, cells                       136,099             135,630
repair on the tree, setup / hold       +14.6 / +4.2 ps     +11.4 / -1.4 ps
hold buffers, repair stage             4,441               4,340
first global route, overflow, usage    0, 30.12%           0, 29.93%
setup on the global routes             -29.4 ps            -8.5 ps
after repair and incremental reroute   -2.5 ps             +14.3 ps
detailed route, passes to 0            13                  17
detailed route, time, peak             7,541 s, 32.9 GB    9,123 s, 33.0 GB
wire, vias                             1,292,011 um,       1,280,381 um,
                                       1,802,488           1,790,625
=====================================  ==================  ==================

The detailed route ran at 14 threads from 02:32 UTC, beside a CI run in its
first 17 minutes. Violations after each pass: 56,362, 15,790, 15,010,
2,000, 504, 221, 90, 73, 63, 63, 25, 12, 11, 11, 2, 2, 0.

The ECO (``flow/eco.sh``) found setup -52.6 ps at SS on the extracted
route and moved 112 cells of the failing paths to SLVT (+23.6 ps). Hold at
FF was then -3.5 ps; 16 cells of hold paths under 3 ps went one flavour
slower with setup at SS unchanged, after which hold read +3.1 ps at FF in
both modes and no endpoint was under its target. Final stage 24 s, GDS
33 s.

``scripts/block_figures.tcl`` on ``12_final`` (own extraction):

==========================  ============  ===============  =============
Figure                      Target        Seventh layout   Eighth layout
==========================  ============  ===============  =============
clk insertion at SS         <= 350 ps     337.1 ps         336.2 ps
clk skew at SS, all sinks   <= 80 ps      78.8 ps          72.3 ps
hclk insertion, skew        350, 80 ps    80.6, 6.0 ps     80.8, 5.5 ps
SLVT, RVT share             <= 35, >= 30  21.1%, 52.6%     21.7%, 52.2%
cells (fill, taps out)      -             151,989          151,470
utilization                 -             56.0%            56.0%
die                         -             281.77 x 190.08  281.23 x 190.08
==========================  ============  ===============  =============

Standard-cell leakage at TT on the closed layout is 444.9 uW
(``scripts/leakage.tcl``).

Own checks
==========

The steps of ``scripts/signoff.sh`` after the flow, run by hand in the main
checkout at c9f9182 beside the sign-off runs:

=====================  ======================================================
Step                   Result
=====================  ======================================================
scan_shift             pass: 16 chains, 27,342 flops, 54,684 bits, 445 s
reset_x                pass: 4 of 4 cases, 94 s
netlist_sim cases      pass: 5 of 5 bad inputs rejected, 651 s
block_figures          pass: clk 336.2 / 72.3 ps (350 / 80), hclk 80.8 / 5.5
                       ps, SLVT 21.7%, RVT 52.2%, 151,470 cells, 56.0%
leakage                444.9 uW at TT (standard cells)
block_figures_leakage  pass: clk 336.0 / 72.1 ps, hclk 80.7 / 5.4 ps, SLVT
                       2.4%, RVT 91.3%
leakage_recovered      pass: 117.2 uW against 444.9 uW (-73.7%)
leakage_bad_input      rejected as it must be (the closed layout against
                       itself: "leakage: FAIL")
footprint_bad_input    rejected as it must be (BUFx2 and BUFx3 differ)
=====================  ======================================================

The flow's leakage recovery moved 65,008 cells, from its report::

               setup before  setup after  hold before   hold after
    func_SS            23.6          5.2         32.4         32.4
    func_TT           145.8        146.0         15.7         16.8
    func_FF           205.4        206.0          3.1          3.1
    Vt mix after: SLVT 2.4%, LVT 6.3%, RVT 91.3% of 151470 cells

The closed layout's sign-off run
================================

``signoff run signoff/pinnacle_ldpc.toml --record -j 11`` in the main
checkout at c9f9182 (``build/`` linked to the rebuild's folder), 05:19 to
06:59 UTC, beside the leakage recovery, the views, the own checks and, from
06:00, the recovered layout's run: SIGNOFF PASS, 28 passed; not applicable
frozen, antenna, rebuilt, levels, faults and record (16 figures written to
runs/signoff.csv).

================================  ==============================================================
Check                             Result
================================  ==============================================================
design, bench, coverage, mutants  pass; bench 16 of 16, 300 Mb/s; coverage 3 of 3 (lines 99.8%,
                                  branches 99.0%); mutants 2 of 2 (100%, control 95%)
size                              pass; 125,464 logic cells, 135,630 at synthesis
equiv, rtl                        pass, 6 of 6 each: the final netlist proved equal to the
                                  synthesized one and to the changed RTL
gatesim                           pass, 24 of 24
structure, crossings              pass, 7 of 7 each
placement, grid, macros           pass (4, 7 and 15 of each); die 281.232 x 190.080 um
drc, lvs                          pass, 3 of 3 and 7 of 7
power                             pass; 90.58 mW on the workload at TT (clock 16.5 mW)
ir                                pass; VDD 1.579% (11.05 mV), VSS 0.695% (4.87 mV)
slack                             pass, 36 of 36; setup +23.6 ps at SS (forward shifter),
                                  hold +3.1 ps at FF (posterior memory write data), +32.4 ps at
                                  SS, +15.7 ps at TT
electrical                        pass, 13 of 13; slew 281.9 ps at SS (320), capacitance 20.33 fF
                                  at FF (23.04)
parasitics, corners               pass
clocks                            pass, 16 of 16; clock-pin slew at TT 46.22 ps (60); clk port
                                  registers within 30.2 ps of the mean arrival at SS (50), hclk
                                  2.5 ps
sdc, constrained, exceptions      pass
routing                           pass, 6 of 6: no open or short, 0 rule violations; 1,280,381 um,
                                  1,790,625 vias
goals                             pass: 300 Mb/s, die 53,457 um2
================================  ==============================================================

Against the seventh layout's run (runs/seventh_signoff.rst), setup is 9.0
ps higher (+14.6 -> +23.6 ps), hold at FF 1.8 ps lower (+4.9 -> +3.1 ps),
clock-pin slew 6.1 ps lower and IR drop on VDD 0.20 points higher.

The recovered layout's sign-off run
===================================

``signoff run signoff/pinnacle_ldpc_leakage.toml --record -j 6`` in the
main checkout at c9f9182, 06:00 to 07:42 UTC (beside the closed layout's run
for its first hour and a CI run): SIGNOFF PASS, 29 passed; not applicable
antenna, rebuilt, levels, faults and record (16 figures written to
runs/signoff.csv). frozen 5 of 5 (logic, pins, outline, placement and clock
tree of the closed layout kept). Setup +5.2 ps at SS, hold +3.1 ps at FF
(posterior memory write data), slew 298.5 ps at SS (320,
u_decoder/u_back_shifter), capacitance 20.33 fF, clock-pin slew at TT
45.26 ps, clk port registers within 29.9 ps, routing 6 of 6 (0
violations), power 87.91 mW, IR VDD 1.549% (10.8 mV), VSS 0.694% (4.86 mV).
The seventh layout's recovered run read 318.8 ps of slew against the same
320 ps limit.

Neither run is ``make signoff`` from a clean checkout, which has not been
made on this layout.
