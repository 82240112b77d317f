======================================
Sign-off runs of the seventh layout
======================================

The seventh layout (runs/seventh_pass.rst) was built from an empty build
folder by ``make -f flow/Makefile gds leakage views ROUTE_THREADS=14`` on
the flow of 472ab24, whose RTL refuses any LANES but 32. Both sign-off runs
were started by hand in the main checkout, whose ``build/`` links to that
build folder, at commit d2805cc (pending list empty); the working tree
differed from it only in run records and the two routed pictures. They are
not ``make signoff`` from a clean checkout: that run has not been made on
this layout.

Leakage recovery
================

The flow's recovery (``flow/leakage_eco.sh``) moved 65,020 cells in seven
rounds, from its log::

               setup before  setup after  hold before   hold after
    func_SS            23.1          5.0         26.9         30.0
    func_TT           149.0        148.9         16.0         17.3
    func_FF           214.8        214.8          4.9          5.6
    Vt mix after: SLVT 2.2%, LVT 5.9%, RVT 91.9% of 151989 cells

Own checks
==========

The steps of ``scripts/signoff.sh``, run by hand beside the sign-off runs:

=====================  ======================================================
Step                   Result
=====================  ======================================================
scan_shift             pass: 16 chains, 27,342 flops, 54,684 bits, 584 s
reset_x                pass: 4 of 4 cases, 127 s
netlist_sim cases      pass: 5 of 5 bad inputs rejected, 782 s
block_figures          pass: clk 337.1 / 78.8 ps (350 / 80), hclk 80.6 / 6.0
                       ps, SLVT 21.1%, RVT 52.6%, 151,989 cells, 56.0%
leakage                437.5 uW at TT (standard cells)
block_figures_leakage  pass: clk 337.0 / 78.8 ps, hclk 80.5 / 6.0 ps, SLVT
                       2.2%, RVT 91.9%
leakage_recovered      pass: 113.9 uW against 437.5 uW (-74.0%)
leakage_bad_input      rejected as it must be (the closed layout against
                       itself: "leakage: FAIL")
footprint_bad_input    rejected as it must be (BUFx2 and BUFx3 differ)
=====================  ======================================================

The closed layout's sign-off run
================================

``signoff run signoff/pinnacle_ldpc.toml --record -j 11``, 21:56 to 23:24
UTC (1 h 28 min wall, largest resident set 16.1 GB, beside the leakage
recovery, the views and the own checks): SIGNOFF PASS, 28 passed; not
applicable frozen, antenna, rebuilt, levels, faults and record (16 figures
written to runs/signoff.csv). The narrowed pending rows had all been
removed before the run, since nothing under them failed on this layout, so
the run shows no open item.

================================  ==============================================================
Check                             Result
================================  ==============================================================
design, bench, coverage, mutants  pass; bench 16 of 16, 300 Mb/s; coverage 3 of 3 (lines 99.8%,
                                  branches 99.0%); mutants 2 of 2 (100%, control 95%)
size                              pass; 125,851 logic cells, 136,099 at synthesis
equiv, rtl                        pass, 6 of 6 each: the final netlist proved equal to the
                                  synthesized one and to the RTL with the LANES check
gatesim                           pass, 24 of 24
structure, crossings              pass, 7 of 7 each
placement, grid, macros           pass (4, 7 and 15 of each); die 281.772 x 190.080 um
drc, lvs                          pass, 3 of 3 and 7 of 7
power                             pass; 90.70 mW on the workload at TT (clock 16.6 mW)
ir                                pass; VDD 1.384% (9.69 mV), VSS 0.675% (4.72 mV)
slack                             pass, 36 of 36; setup +14.6 ps (dec_valid output, SS), +27.0 ps
                                  register to register; hold +4.9 ps at FF (posterior memory
                                  write data), +26.9 ps at SS, +16.0 ps at TT
electrical                        pass, 13 of 13; slew 282.8 ps at SS (320), capacitance 21.83 fF
                                  at FF (23.04)
parasitics, corners               pass
clocks                            pass, 16 of 16; clock-pin slew at TT 52.35 ps (60) on
                                  u_decoder/u_record_unit/old_record[1152]; clk port registers
                                  within 29.3 ps of the mean arrival at SS (50), hclk 2.9 ps
sdc, constrained, exceptions      pass
routing                           pass, 6 of 6: no open or short, 0 rule violations; 1,292,011 um,
                                  1,802,488 vias
goals                             pass: 300 Mb/s, die 53,559 um2
================================  ==============================================================

Against the sixth layout's run (runs/sixth_signoff.rst) the two open items
are closed: clock-pin slew 61.0 -> 52.35 ps and the one M3 spacing
violation -> none. Setup is 4.9 ps lower (+19.5 -> +14.6 ps) and hold at FF
3.2 ps higher (+1.7 -> +4.9 ps).

The recovered layout's sign-off run
===================================

``signoff run signoff/pinnacle_ldpc_leakage.toml --record -j 6``, 22:46 to
00:25 UTC (1 h 39 min wall, largest resident set 20.6 GB, beside the
closed layout's run for its first 38 minutes and a CI run): SIGNOFF PASS,
29 passed; not applicable antenna, rebuilt, levels, faults and record (16
figures written to runs/signoff.csv). frozen 5 of 5 (logic, pins, outline,
placement and clock tree of the closed layout kept). Setup +5.0 ps at SS,
hold +5.6 ps at FF, slew 318.8 ps at SS (320, u_decoder/u_back_shifter),
capacitance 21.83 fF, clock-pin slew at TT 51.29 ps, port registers within
29.6 ps, routing 6 of 6 (0 violations), power 88.02 mW, IR VDD 1.343%
(9.40 mV), VSS 0.673% (4.71 mV).
