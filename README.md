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

The block is not signed off. It has been through synthesis, placement, clock
tree, repair at SS and FF, and global routing with no overflow. Detailed
routing needed its memory cut to fit this machine, and its first pass ended
with 65,712 violations; the route has not been run to completion, so there is
no GDS and no full sign-off run yet (runs/first_layout.rst). The sign-off
function and logic checks have been run on the globally routed netlist.

![Globally routed block, cells coloured by unit](doc/layout_global_route.png)

![Global-route guide density, blue low to red high](doc/congestion.png)

## Targets and results

Figures come from the flow at commit 673a439 (RTL unchanged since 64eb97d)
unless a row says otherwise; the databases named in a row (8_cts, 9_repair,
10_grt) are stages of that flow. Timing is at SS 0.63 V 100 C (setup) and the worse
of SS and FF (hold), with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The
SRAM timing views are typical only, so every SRAM figure is an estimate.

| Item | Target | Measured |
|---|---|---|
| throughput, workload run | >= 300 Mb/s | 300.000 Mb/s (`make bench`, FIGURE throughput_mbps) |
| bench, bit-exact to the model | 12 runs pass | 12 of 12 pass (`make bench`) |
| coverage, lines and branches | 90% | pass (signoff coverage check, in CI) |
| mutants | 26 of 30, 14 of 20 control | pass (signoff mutants check, in CI) |
| equivalence, netlist after global route against synthesis | proved | pass, 6 of 6 items (signoff equiv on 10_grt) |
| structure and crossings, same netlist | pass | pass (7 of 7 items each) |
| cells at synthesis | sign-off ceiling 150,000 logic cells | 152,940 (open, signoff/pending) |
| setup after the tree, estimated wires | WNS >= 0 | +5.2 ps, TNS 0 (9_repair) |
| hold after the tree, SS and FF | >= 0 | +8.4 ps, 10,729 hold buffers (9_repair) |
| global route | no overflow | 0 overflow, 27.7% of tracks, 1,548,025 um (10_grt) |
| setup and hold on global routes | >= 0 | +5.3 ps, hold +9.6 ps, 926 more hold buffers (10_grt) |
| detailed route | clean | open: first pass 65,712 violations, 1,250,301 um, 2,092,537 vias, 57 min, 29.6 GB peak on doubled gcells; not completed |
| gate-level simulation, synthesis and global-route netlists | every bench run from three random starts and all ones | pass, 24 of 24 (signoff gatesim on 10_grt, commit d5b939d) |
| RTL proof of the global-route netlist | proved | pass, 6 of 6 items (signoff rtl on 10_grt) |
| timing on global routes, func | WNS >= 0, hold >= 0 | +3.6 ps at SS, hold +9.6 ps at FF (`flow/report.tcl`, STAGE=10_grt) |
| timing on global routes, shift | WNS >= 0, hold >= 0 | +1,414.5 ps at SS, hold +6.0 ps at SS |
| clock insertion at SS, clk | <= 350 ps | 464.3 ps (open, runs/clock_tree.rst) |
| clock skew at SS, clk, all sinks | <= 80 ps | 158.7 ps (open) |
| clock insertion and skew, hclk | <= 350 ps, <= 80 ps | 135.3 ps, 18.2 ps |
| Vt mix after the tree | SLVT <= 35%, RVT >= 30% | 21.9% SLVT, 56.5% RVT, 21.7% LVT (8_cts) |
| TT standard-cell leakage | before and after recovery | 456.0 uW on the globally routed design, before recovery (`scripts/leakage.tcl`) |
| outline | 3:2 at 48% starting utilization | die 298.94 x 198.72 um (59,406 um2), core 294.6 x 194.4 um, 48.00% |
| utilization after the tree | - | 52.7% (cells and macros over the core, fill excluded) |
| scan | 16 chains, 15 balanced on clk, one on hclk | 15 x 1,800-1,801 flops on clk, 143 on hclk; every chain shifts through (`scripts/netlist_sim/netlist_sim.sh scan` on 7_place and 9_repair) |
| four-state reset | no control output unknown after reset | pass on 7_place and 9_repair (`netlist_sim.sh reset`, Icarus) |
| static IR drop | <= 2% per rail | open: needs the routed database |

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

## What is closed and what is open

Closed:

- specification, interface, design review table with both review rounds
- reference model with error rates at 21.0, 21.25 and 21.5 dB (runs/model_error_rate.rst)
- full RTL at 32 lanes, bit-exact to the model in all 12 bench runs; coverage
  and mutants pass and run in CI
- floorplan, power grid, scan chains, placement, clock tree, repair at SS and
  FF in both modes, global routing without overflow
- on the globally routed netlist: equivalence with synthesis, the RTL proof,
  gate-level simulation, structure and crossings pass; every chain shifts
  through and no control output is unknown after reset (on 9_repair)

Open:

- detailed routing, fill, GDS, the Vt swap, IR drop, our own checks on the
  final layout and the full sign-off run in both modes. The router's memory
  first outgrew the machine; on doubled gcells it fits, and its first pass
  left 65,712 violations (runs/first_layout.rst). The later passes and
  everything after them have not been run.
- the SRAMs are clocked after, not ahead of, their write-data registers (the
  worst hold path has the symbol memory 53 ps late), so their 50 ps of hold
  is met by hold buffers rather than by early clocking.
- clock tree: 464.3 ps of insertion and 158.7 ps of skew on clk against 350 and
  80 ps (runs/clock_tree.rst). The tree builder balances the 66 gated branches
  with delay buffers and the lanes' leaves are long; our own tree is needed.
  Listed in signoff/pending.
- cells: 152,940 logic cells at synthesis against the ceiling of 150,000
  (listed in signoff/pending). The lanes' storage dominates; a clock gate
  for each Q entry row would remove about 8,000 hold gates.
- mutant survivors: a high bit of one of the demapper's odd multiples of y x n
  (it only lowers the metric of a level that is never the maximum at large |y|,
  so it may be unobservable at the ports; not proved) and the demapper's gate
  enable stuck on (changes power only).
- dec_parity_ok checks only the position's own row block, so an error pattern
  that closes a cycle through those checks passes; the model counted such
  positions at 21.0 to 21.5 dB.
- hold repair took 11,655 buffers, nearly all on scan inputs between chain
  neighbours on different gated clock branches; ordering the chains by clock
  branch would save most of them.
- the scan shift simulation runs on zero-delay models in Verilator (race free
  by construction, with a cell test that catches a racing model), and the
  reset simulation tests one reset order only.
- the two 256-deep SRAM wrappers repeat each other.
