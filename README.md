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

The block is not signed off. It has been through every stage to GDS twice,
and each layout through a full sign-off run in both modes at SS, TT and FF.
The second layout (runs/second_pass.rst) meets setup in every mode and
corner (+12.6 ps), routes clean, and passes DRC, LVS, IR drop, equivalence
and gate-level simulation. It misses hold on a few input-port paths
(scan_in[3] by 15.3 ps at FF and about 11 ps at SS and TT, rst_n by
18.2 ps in shift mode at FF, four sym bits by up to 3.7 ps at FF), the
slew limit on 3 pins by up to 13 ps, the
clock-pin slew limit on 76 pins (86.7 ps at TT against 60), and the port
skew limit on one register (70.1 ps against 50). The clock tree misses its
insertion and skew targets. Since then the RTL has changed once, to clock
the lanes' stored registers per entry (see RTL freeze). That RTL passes the
bench, coverage and mutants and synthesizes to 125,929 logic cells. It has
been taken through placement only, where equivalence with synthesis, the RTL
proof, gate-level simulation and the scan shift and reset simulations pass
(runs/entry_gates.rst).

![Routed block, cells coloured by unit](doc/layout_routed.png)

![Static drop on VDD, blue low to red high (8.4 mV worst, second layout)](doc/ir_vdd.png)

![Global-route guide density, blue low to red high](doc/congestion.png)

## Targets and results

The second layout comes from the flow at commit e6d1911 (RTL unchanged since
64eb97d) through routing, with the setup ECO of `flow/eco.tcl`; its sign-off
column is `signoff run signoff/pinnacle_ldpc.toml --record` on that layout
(runs/signoff.csv), and its timing rows were also read by a run with
`--only slack,clocks,electrical` on the ECO database before fill. The first
layout's column is the full run of runs/first_layout.rst, from the flow at
commit ef83f6d on an earlier machine of this kind. Timing is at SS 0.63 V
100 C (setup) and SS, TT and FF (hold), with 5% OCV, 30 ps setup and 8 ps
hold uncertainty. The SRAM timing views are typical only, so every SRAM
figure is an estimate.

| Item | Target | First layout | Second layout |
|---|---|---|---|
| throughput, workload run | >= 300 Mb/s | 300.000 Mb/s (`make bench`) | same RTL |
| bench, bit-exact to the model | 12 runs pass | pass, 16 of 16 items | pass, 16 of 16 items |
| coverage, lines and branches | 90% | pass | pass |
| mutants | 26 of 30, 14 of 20 control | pass | pass |
| equivalence, final netlist against synthesis | proved | pass, 6 of 6 | pass, 6 of 6 |
| RTL proof of the final netlist | proved | pass, 6 of 6 | pass, 6 of 6 |
| gate-level simulation | 24 runs | pass, 24 of 24 | pass, 24 of 24 |
| structure and crossings | pass | pass, 7 of 7 each | pass, 7 of 7 each |
| cells at synthesis | at most 1.5 x 155,000 planned logic cells | 152,540 (open at the time) | 152,540 (open at the time); 125,929 with entry gates (be811cb, not laid out) |
| cells, routed | - | 181,440 | 177,651 |
| hold buffers | - | 11,655 | about 7,050 |
| placement, grid, macros | pass | pass | pass |
| detailed route | clean | 0 after 8 passes, 1,228,282 um, 3 h 5 min | 0 after 8 passes, 1,240,881 um, 1,946,664 vias, 1 h 29 min, 33.3 GB peak |
| DRC and LVS of the GDS | pass | pass, 3 of 3 and 7 of 7 | pass, 3 of 3 and 7 of 7 (DRC on the windows signoff samples) |
| power on the workload | - | pass, 4 of 4 (97.2 mW) | pass, 4 of 4 (97.9 mW) |
| static IR drop | <= 2% per rail | VDD 1.89%, VSS 0.78% | VDD 8.4 mV (1.20%), VSS 5.5 mV (0.78%) |
| setup, worst over modes and corners | WNS >= 0 | -20.3 ps (func SS) | +12.6 ps |
| hold | >= 0 at SS, TT, FF | -2.9 ps func FF; -40.2 ps shift SS (rst_n) | -15.3 ps func FF (scan_in[3], 5 endpoints); -18.2 ps shift FF (rst_n, 6 endpoints) |
| slew and capacitance | Liberty's and the SDC's limits | 66 pins over 320 ps (worst 399.8 ps); 1 pin 0.7 fF over | 3 pins over 320 ps (worst 333.0 ps) |
| clock-pin slew at TT | <= 60 ps | 819 of 27,161 pins over (228.2 ps) | 76 of 27,161 pins over (86.7 ps) |
| port registers near the mean clock arrival | within 50 ps | pass | one register 70.1 ps off at SS |
| clock insertion at SS, clk (`scripts/block_figures.tcl`) | <= 350 ps | 431.4 ps | 420.9 ps |
| clock skew at SS, clk, all sinks | <= 80 ps | 151.1 ps | 144.6 ps |
| clock insertion and skew, hclk | <= 350 ps, <= 80 ps | 139.3 ps, 24.4 ps | 138.6 ps, 23.3 ps |
| Vt mix, routed | SLVT <= 35%, RVT >= 30% | 20.5% SLVT, 59.2% RVT | 21.0% SLVT, 57.9% RVT, 21.1% LVT |
| TT standard-cell leakage (`scripts/leakage.tcl`) | before and after recovery | 456.8 uW; no recovery run | 461.3 uW; no recovery run |
| outline | 3:2 at 48% starting utilization | die 298.94 x 198.72 um (59,406 um2), core 294.6 x 194.4 um | same |
| utilization, routed | - | 54.2% | 53.8% |
| scan | 16 chains, 15 balanced on clk, one on hclk | every chain shifts through (`scripts/netlist_sim/netlist_sim.sh scan`) | pass, 16 chains, 27,149 flops, 54,298 bits |
| four-state reset | no control output unknown after reset | pass (`netlist_sim.sh reset`) | pass |

The first full run ended SIGNOFF FAIL. The second ended SIGNOFF OPEN: 24
checks passed, and size, slack, clocks and electrical are open, each with
its figure in signoff/pending; frozen, antenna, rebuilt, levels and faults
do not apply, and record was not judged since the run wrote the record
(runs/signoff.csv: 97.9 mW on the workload, setup +12.6 ps, hold -18.2 ps,
1,240,880 um of wire). The block is not signed off.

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
mutants checks, runs the demapper's clock-gate check on the RTL and on its bad
input (`make gate-window`, about 1.5 minutes), takes the flow through
placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), runs `signoff run
--early` on the placed database and the floorplan and scan check, and shows
that check failing once on a bad settings file. It also checks that the kit's
Vt flavours of every cell share their footprint, which the leakage recovery
relies on, and shows that check failing on a pair of masters of different
sizes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| model/ | reference model, code tables generator, vector generator, error-rate script |
| rtl/ | SystemVerilog, one module per file; `ldpc_tables_pkg.sv` is generated |
| tb/ | top-level testbench, reset and scan benches of the gate netlist, demapper gate monitor |
| tests/cases/ | vectors from the model and the bad inputs of our own checks |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis configuration, our own OpenROAD stages, the leakage recovery and the hand-off views |
| scripts/ | CI driver, floorplan and scan check, netlist simulations, gate-window check |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |

## RTL freeze

The RTL is frozen at commit b4dd5a7, whose RTL is unchanged since 64eb97d. The 48% starting utilization gave a die of 298.94 x
198.72 um (59,406 um2) and a core of 294.6 x 194.4 um. Later RTL changes need
a reason from a report, a review or a failing test.

One change has been made after the freeze: the lanes' Q store and the record
sets are clocked per entry. The reason is a review finding. These registers
were clocked in every cycle and held by recirculation multiplexers, about
32,000 logic cells, 12% of the die and most of the storage's clock power, and
the requirements ask for clock gating. Each Q entry, old record, final record
and prefetch record now sits behind a clock gate of its own with no multiplexer
in front of its registers (specification, Clock gating), and the prefetch
buffer is written in place instead of shifted.

## Sign-off

`make signoff` rebuilds the flow from a clean checkout to GDS, through the
leakage recovery and the hand-off views (`make -f flow/Makefile gds leakage
views`), then runs our own checks of both layouts and the whole `signoff run`
of each: `signoff/pinnacle_ldpc.toml` for the closed layout and
`signoff/pinnacle_ldpc_leakage.toml` for the recovered one, which must keep
the closed layout's logic, pins, outline, placement and clock tree. Our own
checks are the scan shift simulation of every chain (Verilator, about 11
minutes), the four-state reset simulation (Icarus, four cases: both resets
from power-up in either order, and each reset alone after its domain's inputs
were unknown, about 2.5 minutes), the
clock insertion, skew, Vt mix and utilization figures of both layouts
(`scripts/block_figures.tcl`), standard-cell TT leakage of both, the
recovered one below the closed one (`scripts/leakage.tcl`), and five bad
inputs that each must fail (three of the simulations, the leakage comparison
of the closed layout with itself, and a pair of masters of different sizes
for the footprint check).

The leakage recovery (`flow/leakage_eco.sh`) moves each standard cell of
the final database to the highest Vt that setup at SS and hold at SS, TT and
FF allow in both modes, in rounds of fresh sessions of one mode and one
corner each. The clock tree, the clock gates and the macros' leaf buffers
keep their flavour. The flavours share their footprint, so no wire moves.
`make views` writes the hand-off views of the recovered database into
`build/views/` (see the integration notes).

On this machine the detailed route takes about 1 hour 30 minutes and 33 GB
with 12 threads (`ROUTE_THREADS`), and the full sign-off run 1 hour 38
minutes, most of it in the routing check. After the route, `flow/eco.tcl` swaps the logic of failing
setup paths to SLVT on the extracted wires, and fill and GDS follow from its
database. `HOLD_ECO=1` adds `flow/eco_hold.tcl`, which buffers the input-port
paths that miss hold at FF and routes their nets again; it is off by
default, since its route has not yet ended clean.

Hold is repaired one mode and one corner a session (`flow/repair_hold.tcl`,
`flow/grt_hold.tcl`), as sign-off times it: with SS and FF in one session
the port budgets refer to a register that suits both corners, and the
inputs' hold at FF is misread (runs/second_pass.rst).

## What is closed and what is open

Closed:

- specification, interface, design review table with both review rounds
- reference model with error rates at 21.0, 21.25 and 21.5 dB (runs/model_error_rate.rst)
- full RTL at 32 lanes, bit-exact to the model in all 12 bench runs; coverage
  and mutants pass and run in CI
- two passes to GDS: floorplan, power grid, scan chains, placement, clock
  tree, repair at SS and FF, global routing without overflow, detailed
  routing to zero violations, fill and GDS
- on the second layout: setup in both modes at every corner; equivalence
  with synthesis, the RTL proof, gate-level simulation, structure and
  crossings; DRC, LVS, grid, placement, macros, power and IR drop; every
  chain shifts through and no control output is unknown after reset

Open:

- hold on input-port paths of the second layout: scan_in[3] (-15.3 ps at
  FF, also -10.4 at SS and -11.4 at TT), rst_n in shift mode (-18.2 ps at
  FF) and four sym bits (-3.7 to -0.6 ps at FF). Register-to-register hold
  is met. Our own FF timing reads these paths about 8 ps better than
  sign-off. `flow/eco_hold.tcl` buffers them (18 buffers), but its
  incremental route stopped at 149 violations, 139 of them between clock
  nets and the rails, which the first route did not have; the cause was not
  found (runs/second_pass.rst).
- slew: 3 pins at up to 333.0 ps against 320 ps at SS, in the back shifter.
- clock-pin slew: 76 of 27,161 pins over 60 ps at TT (86.7 ps), down from
  819 (228.2 ps) by the leaf splitting of `flow/clock_slew.tcl`; one port
  register 70.1 ps from the mean arrival against 50 ps.
- clock tree: 420.9 ps of insertion and 144.6 ps of skew on clk against 350
  and 80 ps (runs/clock_tree.rst, runs/clock_tree_own.rst). Eight tries at
  our own tree did not beat the builder's on both figures.
- the entry clock gates (be811cb) are in the RTL but not yet in a layout:
  the clock tree of the specification (lane buffers, taps sized per tile,
  gate copies) is not built, so their insertion, skew and hold across clock
  branches are estimates. The trial with gates from synthesis gave 532.2 ps
  of insertion, 201.5 ps of skew and 6,810 hold buffers with the builder's
  own tree (runs/clock_gating_synthesis.rst).
- the RTL bench runs about six times slower with the entry gates, since the
  simulator evaluates 1,250 gated clocks (workload run 17.1 s against 2.7 s
  back to back), so its twelve runs take well over the 40 s that keeps
  gatesim and mutants quick (runs/entry_gates.rst).
- the leakage recovery and the views have run only in a trial on the
  hold-repaired placed database, with estimated wires: 70,397 cells moved
  and TT leakage fell from 460.5 to 79.8 uW, with 1.4% SLVT and 95.7% RVT
  (record "Leakage recovery and hand-off views, trial"). They have not run
  on a routed database, and the recovered layout has not been signed off.
- the Liberty models are optimistic at the ports in that trial: their
  minimum clock to output equals the maximum, and their hold times at the
  symbol inputs read 21 to 48 ps below flat timing, so the integration notes
  send the top to flat timing for hold.
- the SRAMs are clocked after, not ahead of, their write-data registers, so
  their 50 ps of hold is met by hold buffers rather than by early clocking.
- mutant survivor: the demapper's gate enable stuck on changes no port, so
  sign-off's mutant check still counts it. `scripts/gate_window.sh` catches it
  with a monitor bound into the demapper (runs/survivors_and_resets.rst).
- dec_parity_ok checks only the position's own row block, so an error pattern
  that closes a cycle through those checks passes; the model counted such
  positions at 21.0 to 21.5 dB.
- the scan shift simulation runs on zero-delay models in Verilator (race free
  by construction, with a cell test that catches a racing model).
- the two 256-deep SRAM wrappers repeat each other.
- `flow/cts_tree.tcl` repeats the macro hookup of `flow/cts.tcl` (about 30
  lines), since it is kept as an alternative to it.
- the stage scripts repeat their preambles (libraries, constraints,
  parasitic estimates), the legalisation lines, and route.tcl's gcell-grid
  reset (in eco_hold.tcl); `duplicates --change --base ef83f6d` lists ten
  such pairs. Moving them into flow/common.tcl changes the input of every
  stage, so it waits for a pass that reruns them anyway.
- the checks on the second layout's netlist before routing (equiv, rtl,
  structure, crossings, gatesim on `10_grt`) and the full sign-off run on
  the final layout were separate runs; the full run is the one recorded.
