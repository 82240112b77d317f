# Pinnacle-LDPC

Pinnacle-LDPC is the LDPC decoder of one 56 MHz microwave backhaul carrier. It
decodes a rate-3/4 spatially coupled LDPC code (3 x 12 protograph, lifted by 64,
chains of 32 positions) with a sliding window of five positions and iterative
max-log 256-QAM demapping, and releases 576 information bits every 1,920 cycles,
300 Mb/s at 1.0 GHz. It is one flat ASAP7 block with five SRAM macros and an
AHB-Lite control port on the 400 MHz fabric clock.

![Placed block, cells coloured by unit](doc/layout_placed.png)

The placed design: lanes in blue, shifters orange, record unit green, demapper
red, output stage brown, macros grey (LLR and symbol memories on the west edge,
posterior halves north and south of the demapper channel, record memory on the
east edge).

The block is not signed off. It has been through every stage to GDS:
synthesis, placement, clock tree, repair at SS and FF, global routing without
overflow, detailed routing to zero violations, fill and GDS, and one full
sign-off run in both modes on the routed layout (runs/first_layout.rst). That
run misses setup by 20.3 ps, hold by 2.9 ps in functional mode and by 40.2 ps
on rst_n in shift mode, and the slew limit on 66 pins. A Vt-swap ECO on the
routed database takes setup to +23.7 ps in our own timing; it has not been
signed off yet. The clock tree misses its insertion and skew targets.

![Routed block, cells coloured by unit](doc/layout_routed.png)

![Static drop on VDD, blue low to red high (13.2 mV worst)](doc/ir_vdd.png)

![Global-route guide density, blue low to red high](doc/congestion.png)

## Targets and results

Layout figures come from the flow at commit ef83f6d (RTL unchanged since
64eb97d), run on an earlier machine of this kind; its stages through routing
equal those of the commit that records them, which adds the ECO stage; the sign-off
figures are from `signoff run signoff/pinnacle_ldpc.toml --record` on that
routed and filled layout, before the ECO. Timing is at SS 0.63 V 100 C
(setup) and SS, TT and FF (hold), with 5% OCV, 30 ps setup and 8 ps hold
uncertainty. The SRAM timing views are typical only, so every SRAM figure is
an estimate.

| Item | Target | Measured |
|---|---|---|
| throughput, workload run | >= 300 Mb/s | 300.000 Mb/s (`make bench`, FIGURE throughput_mbps) |
| bench, bit-exact to the model | 12 runs pass | pass, 16 of 16 items (full run) |
| coverage, lines and branches | 90% | pass (full run, and in CI) |
| mutants | 26 of 30, 14 of 20 control | pass (full run, and in CI) |
| equivalence, final netlist against synthesis | proved | pass, 6 of 6 items (full run) |
| RTL proof of the final netlist | proved | pass, 6 of 6 items (full run) |
| structure and crossings | pass | pass, 7 of 7 items each (full run) |
| cells | sign-off ceiling 150,000 logic cells | 152,540 (open, signoff/pending) |
| placement, grid, macros | pass | pass (full run) |
| detailed route | clean | 0 violations after 8 passes, 1,228,282 um, 1,962,791 vias, 3 h 5 min, 32.9 GB peak (11_route) |
| DRC and LVS of the GDS | pass | pass, 3 of 3 and 7 of 7 items (full run; DRC on 120 of 600 windows, as signoff samples a die this size) |
| power on the workload | - | pass, 4 of 4 items (full run) |
| static IR drop | <= 2% per rail | VDD 13.2 mV (1.89%), VSS 5.5 mV (0.78%), pass (full run) |
| setup, func SS | WNS >= 0 | -20.3 ps, 4 endpoints (full run); +23.7 ps after the Vt-swap ECO (`flow/report.tcl` on 11_eco, not signed off) |
| hold, func | >= 0 at SS, TT, FF | -2.9 ps at FF, 4 endpoints (full run); unchanged by the ECO |
| hold, shift | >= 0 at SS, TT, FF | -40.2 ps at SS on rst_n into the reset synchronizer (full run) |
| slew and capacitance | Liberty's and the SDC's limits | 66 pins over 320 ps at SS (worst 399.8 ps), one pin 0.7 fF over (open) |
| parasitics, corners | pass | pass (full run) |
| clock insertion at SS, clk | <= 350 ps | 431.4 ps on the routed layout (open, `scripts/block_figures.tcl`, extracted wires) |
| clock skew at SS, clk, all sinks | <= 80 ps | 151.1 ps (open) |
| clock insertion and skew, hclk | <= 350 ps, <= 80 ps | 139.3 ps, 24.4 ps |
| Vt mix, routed | SLVT <= 35%, RVT >= 30% | 20.5% SLVT, 59.2% RVT, 20.3% LVT of 181,440 cells, before the ECO's 25 cells to SLVT |
| TT standard-cell leakage | before and after recovery | 456.8 uW on the routed layout (`scripts/leakage.tcl`); no recovery has been run |
| outline | 3:2 at 48% starting utilization | die 298.94 x 198.72 um (59,406 um2), core 294.6 x 194.4 um, 48.00% |
| utilization, routed | - | 54.2% (cells and macros over the core, fill excluded) |
| scan | 16 chains, 15 balanced on clk, one on hclk | 15 x 1,800-1,801 flops on clk, 143 on hclk; every chain shifts through on the routed layout (`scripts/netlist_sim/netlist_sim.sh scan`) |
| four-state reset | no control output unknown after reset | pass on the routed layout (`netlist_sim.sh reset`, Icarus) |

The full run ended SIGNOFF FAIL: 24 checks passed (gatesim 24 of 24, routing,
sdc, constrained, exceptions and goals among them), and slack, electrical and
clocks failed (clock slew at TT 228.2 ps against 60 ps on 819 of 27,161 clock
pins), with size open. Its figures are in runs/signoff.csv. Every miss is in
signoff/pending.

## Required tools

The project's sign-off is the installed `signoff` command, configured in
`signoff/pinnacle_ldpc.toml` with the specification's limits in
`signoff/pinnacle_ldpc.limits.toml`. Only a run that ends in SIGNOFF PASS is
signed off. The flow and tests also need OpenROAD-flow-scripts and OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3 with numpy.

## Tests

The test command, which CI runs:

```
make ci
```

It runs the model's own tests, checks that the committed table package equals
what its generator writes, runs signoff's lock, design, bench, coverage and
mutants checks, takes the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), runs `signoff run --early` on the placed database and the
floorplan and scan check, and shows that check failing once on a bad settings
file.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| model/ | reference model, code tables generator, vector generator, error-rate script |
| rtl/ | SystemVerilog, one module per file; `ldpc_tables_pkg.sv` is generated |
| tb/ | top-level testbench |
| tests/cases/ | vectors from the model and the floorplan check's bad input |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis configuration and our own OpenROAD stages |
| scripts/ | CI driver and the floorplan and scan check |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |

## RTL freeze

The RTL is frozen at commit b4dd5a7, whose RTL is unchanged since 64eb97d. The 48% starting utilization gave a die of 298.94 x
198.72 um (59,406 um2) and a core of 294.6 x 194.4 um. Later RTL changes need
a reason from a report, a review or a failing test.

## Sign-off

`make signoff` rebuilds the flow from a clean checkout to GDS
(`make -f flow/Makefile gds`), then runs our own checks of the laid-out block
and the whole `signoff run`. Our own checks are the scan shift simulation of
every chain (Verilator, about 11 minutes), the four-state reset simulation
(Icarus, about 2 minutes), the three bad inputs that each must fail, the
clock insertion, skew, Vt mix and utilization figures
(`scripts/block_figures.tcl`), and standard-cell TT leakage before and after
the Vt swap (`scripts/leakage.tcl`).

On this machine the detailed route takes about 3 hours and 33 GB with 12
threads (`ROUTE_THREADS`), and the full sign-off run over 2 hours. After the
route, `flow/eco.tcl` swaps the logic of failing setup paths to SLVT on the
extracted wires, and fill and GDS follow from its database.

## What is closed and what is open

Closed:

- specification, interface, design review table with both review rounds
- reference model with error rates at 21.0, 21.25 and 21.5 dB (runs/model_error_rate.rst)
- full RTL at 32 lanes, bit-exact to the model in all 12 bench runs; coverage
  and mutants pass and run in CI
- floorplan, power grid, scan chains, placement, clock tree, repair at SS and
  FF, global routing without overflow, detailed routing to zero violations,
  fill and GDS
- on the final netlist: equivalence with synthesis, the RTL proof, structure
  and crossings; DRC, LVS, grid, placement, macros, power and IR drop pass on
  the routed layout; every chain shifts through and no control output is
  unknown after reset

Open:

- setup (-20.3 ps), functional hold (-2.9 ps at FF) and shift hold on rst_n
  (-40.2 ps) in the full run, and 66 slew misses. The Vt-swap ECO
  (`flow/eco.tcl`) fixes setup in our own timing but has no sign-off run. An
  ECO with hold buffers could not be routed: the router covered the whole die
  again and ran out of memory. The rst_n path needs hold repair in the shift
  view before routing, and the slew misses need margin at repair.
- clock slew: 819 clock pins over 60 ps at TT (worst 228.2 ps), on the long
  lane leaves of the builder's tree.
- the ECO's database replaced 12_final.odb while the full run was going, so
  its later checks may have read the ECO'd database; the GDS was not streamed
  again after the ECO.
- clock tree: 431.4 ps of insertion and 151.1 ps of skew on clk against 350 and
  80 ps (runs/clock_tree.rst, runs/clock_tree_own.rst). Eight tries at our own
  tree did not beat the builder's on both figures; the next needs a gate
  distribution of its own and lane branches without outlying registers.
- the Vt swap for leakage is off (`VT_SWAP=0`): its in-session slacks did not
  return after cells were swapped and swapped back.
- scan chains by clock branch cut the hold buffers through global routing from
  11,655 to 3,766 (runs/scan_order.rst, a scratch copy of the stitching).
  The flow keeps chains by location so that it rebuilds the routed layout;
  the change goes into the next full pass.
- cells: 152,540 logic cells against the ceiling of 150,000 (listed in
  signoff/pending). The lanes' storage dominates; a clock gate for each Q
  entry row would remove about 8,000 hold gates.
- the SRAMs are clocked after, not ahead of, their write-data registers, so
  their 50 ps of hold is met by hold buffers rather than by early clocking.
- mutant survivors: a high bit of one of the demapper's odd multiples of y x n
  (it only lowers the metric of a level that is never the maximum at large |y|,
  so it may be unobservable at the ports; not proved) and the demapper's gate
  enable stuck on (changes power only).
- dec_parity_ok checks only the position's own row block, so an error pattern
  that closes a cycle through those checks passes; the model counted such
  positions at 21.0 to 21.5 dB.
- the scan shift simulation runs on zero-delay models in Verilator (race free
  by construction, with a cell test that catches a racing model), and the
  reset simulation tests one reset order only.
- the two 256-deep SRAM wrappers repeat each other.
- `flow/cts_tree.tcl` repeats the macro hookup of `flow/cts.tcl` (about 30
  lines), since it is kept as an alternative to it.
