==================================
Sixth layout, full sign-off run
==================================

``SIGNOFF_ARGS=--record make signoff`` from a clean clone of main at
commit 3a77432, started 01:56 UTC on this machine (15 cores, 47 GB), with
``build/`` linked to the build folder that held the sixth layout's stages
(runs/sixth_pass.rst). Every stage's input stamp matched, so the flow step
rebuilt nothing but the hand-off views; the layouts are those of the flow
of 65af84b (routed, ECO, final stage) and its leakage recovery.

Wall time 3 h 39 min (``/usr/bin/time``); the largest single process was
the closed layout's sign-off driver at 19.5 GB. OpenROAD steps ran at 4
threads, and the sign-off runs chose their own parallelism.

Steps of make signoff
=====================

======================  ===================================================================
Step                    Result and figures
======================  ===================================================================
flow (stages, views)    pass: 392 s; only the views were rebuilt (GDS 281.772 x 190.080 um)
scan_shift              pass: 16 chains, 27,342 flops, 480 s
reset_x                 pass: 4 of 4 cases, 123 s
netlist_sim_bad_inputs  FAIL: 4 of 5 bad inputs rejected (below)
block_figures           FAIL: clk insertion 404.8 ps and skew 88.9 ps (the listed misses);
                        hclk 80.5 / 6.9 ps; SLVT 21.1%, RVT 52.7%; 151,894 cells; 56.0%
leakage                 FAIL: did not start (below)
signoff_run             pass: SIGNOFF OPEN (below)
block_figures_leakage   FAIL: did not start (below)
leakage_recovered       FAIL: did not start (below)
leakage_bad_input       FAIL: did not start (below)
footprint_bad_input     pass: refused as expected
signoff_run_leakage     FAIL: ended by the kernel for memory (below)
======================  ===================================================================

make signoff reported 5 steps passed and 7 failed. Two faults of our own
came out of it:

- ``scripts/signoff.sh`` passed its settings through ``env`` to the shell
  function ``openroad_script``, which ``env`` cannot run ("env:
  'openroad_script': No such file or directory"), so the four leakage and
  recovered-layout steps never started. The function now takes the
  settings itself. The four steps then ran by hand with the corrected
  function from the same checkout: closed layout 434.1 uW of standard-cell
  TT leakage; recovered layout 114.6 uW, PASS (-73.6%); the closed layout
  against itself refused, as it must ("leakage: FAIL, 434.1 uW is not
  below 434.1 uW"); the recovered layout's figures clk 404.7 / 88.9 ps
  (the listed misses), hclk 80.3 / 6.8 ps, SLVT 2.5%, RVT 91.5%.
- The bad input ``scan_si_swapped`` was refused, but not for the expected
  reason: the check expected chain 3 to shift by 1,300 with polarity 0,
  figures of an earlier layout's 1,800-flop chain, while the sixth
  layout's chain 3 has 1,813 flops and polarity 1 and shifted by 1,313.
  The check now takes the chain's traced length less 500, with its
  polarity. Run again on the sixth layout's final database from the same
  checkout (``scripts/netlist_sim/netlist_sim.sh cases``, 17 min beside
  the seventh layout's route): 5 of 5 bad inputs rejected, scan_si_swapped
  for the expected reason. The first such run also showed that the new
  code had set the script's exit status from the bad input's own failing
  run, so the script exited 1 after printing PASS; the status now has a
  variable of its own, and the second run exited 0.

The closed layout's sign-off run
================================

``signoff run signoff/pinnacle_ldpc.toml --record``, started by make
signoff at 02:29, ended at 05:35 (11,166 s, beside the recovered layout's
run and other work): SIGNOFF OPEN, 25 passed; open routing and clocks; not
applicable lock (no lock to compare with from that checkout's folder),
frozen, antenna, rebuilt, levels, faults and record (16 figures written to
runs/signoff.csv).

================================  =================================================================
Check                             Result
================================  =================================================================
design, bench, coverage, mutants  pass; bench 16 of 16, 300 Mb/s; coverage 3 of 3; mutants 2 of 2
                                  (100%, control 95%, the listed survivor)
size                              pass; 125,851 logic cells (at most 232,500), 136,099 at synthesis
equiv, rtl                        pass, 6 of 6 each
gatesim                           pass, 24 of 24
structure, crossings              pass, 7 of 7 each
placement, grid, macros           pass (4, 7 and 15 of each); die 281.772 x 190.080 um
                                  (53,559 um2; goal at most 59,407)
drc, lvs                          pass, 3 of 3 and 7 of 7
power                             pass; 90.74 mW on the workload at TT (clock 16.6 mW)
ir                                pass; VDD 1.319% (9.23 mV), VSS 0.675% (4.72 mV)
slack                             pass, 36 of 36; setup +19.5 ps (output dec_valid, SS), +25.0 ps
                                  register to register; hold +1.7 ps at FF (demapper collection),
                                  +26.4 ps at SS, +13.2 ps at TT
electrical                        pass, 13 of 13; slew 276.8 ps at SS (320), capacitance
                                  20.69 fF at FF (23.04)
parasitics, corners               pass
clocks                            OPEN, 14 of 16: clock-pin slew at TT 61.019 ps against 60 ps on
                                  5 of 27,354 pins in both modes (pending row); port registers
                                  within 36.0 ps of the mean clk arrival at SS (50), hclk 3.2 ps
sdc, constrained, exceptions      pass
routing                           OPEN, 5 of 6: no open or short; one M3 spacing violation at
                                  (95.013, 141.113) um beside the lower posterior memory (pending
                                  row); 1,290,654 um, 1,792,624 vias
goals                             pass: 300 Mb/s, die 53,559 um2
================================  =================================================================

The recovered layout's sign-off run
===================================

make signoff started ``signoff run signoff/pinnacle_ldpc_leakage.toml
--record`` beside the closed layout's run at 02:29. The kernel ended it for
memory at 02:47, when a 10 GB global-route session of ours ran beside the
two. It was started again with the same command from the same checkout at
02:48, and the kernel ended it for memory again at 05:09 (after 2 h 21
min, at 15.1 GB resident), while the closed layout's routing check and
sessions of ours ran beside it. It had reported:

==============================  ==================================================================
Check                           Result
==============================  ==================================================================
design, size, structure, bench  pass
coverage, equiv, mutants        pass
gatesim, rtl                    pass
placement, grid, macros         pass
frozen                          pass, 5 of 5 (logic, pins, outline, placement and clock tree kept)
lvs, drc                        pass
power, ir                       pass; VDD 1.29% (9.00 mV), VSS 0.67% (4.71 mV) in its drop logs,
                                on 88.1 mW
electrical, slack               pass (13 of 13, 36 of 36)
parasitics, corners             pass
exceptions, constrained, sdc    pass
clocks                          FAIL, 14 of 16: clock-pin slew at TT 60.174 ps against 60 ps on 3
                                of 27,354 pins, the closed layout's worst pin; no pending row
                                existed for it, one is added now
routing, levels, goals, faults  not reported (the run was ended first)
record                          not reported; no figure written
==============================  ==================================================================

No figure of the recovered layout was written to runs/signoff.csv. Its
wires are the closed layout's (the recovery moves no wire), so its routing
check would meet the same one violation; that was not run.

So the sixth layout is not signed off. Open are clock insertion (404.8 ps
against 350) and skew (88.9 ps against 80) in our own figures, clock-pin
slew at TT (61.0 ps against 60 on 5 pins; 60.2 ps on 3 pins recovered)
and the one routing violation. The seventh layout (runs/seventh_pass.rst)
changes the flow for each of these.
