# Pinnacle-LDPC

Pinnacle-LDPC is the LDPC decoder of one 56 MHz microwave backhaul carrier. It
decodes a rate-3/4 spatially coupled LDPC code (3 x 12 protograph, lifted by 64,
chains of 32 positions) with a sliding window of five positions and iterative
max-log 256-QAM demapping, and releases 576 information bits every 1,920 cycles,
300 Mb/s at 1.0 GHz. It is one flat ASAP7 block with five SRAM macros and an
AHB-Lite control port on the 400 MHz fabric clock.

![Routed block (eighth layout), cells coloured by unit](doc/layout_routed.png)

The routed design: lanes in blue, shifters orange, record unit green,
demapper red, output stage brown, macros grey (LLR and symbol memories on the
west edge, posterior halves north and south of the demapper channel, record
memory on the east edge).

The eighth layout was built by the flow of commit c9f9182, whose RTL keeps
status copies taken during a core reset from setting IRQ_STATUS[0], from an
empty build folder through routing, the ECO, the final stage, the leakage
recovery and the hand-off views (runs/eighth_pass.rst). Its closed layout's
`signoff run signoff/pinnacle_ldpc.toml --record`, run in the main checkout
at commit c9f9182, ends SIGNOFF PASS with 28 checks passed and none open.
Setup is +23.6 ps and hold +3.1 ps at FF, clock-pin slew at TT 46.22 ps
(60), power 90.58 mW at TT and IR drop 1.58% on VDD. Routing is clean, and
the RTL proof, equivalence, gate-level simulation, DRC and LVS pass. Our own
checks on it pass too. Scan shift covers 16 chains and 27,342 flops, and
the four-state reset passes 4 of 4 cases. clk insertion is 336.2 ps
(target 350) and skew 72.3 ps (80). Standard-cell TT leakage falls from
444.9 to 117.2 uW in the recovery (-73.7%). The recovered layout's `signoff run signoff/pinnacle_ldpc_leakage.toml
--record` at the same commit ends SIGNOFF PASS with 29 checks passed (setup
+5.2 ps, hold +3.1 ps at FF). The block is not released: `make signoff` from a clean checkout has not run on this
layout, and both layouts must end SIGNOFF PASS in it.

![Lane array and the designed clk tree at the tree stage (entry gates)](doc/clock_tree.png)

![The eighth layout's clk tree on its final database: tree cells red, clock gates green, clock buffers pink, lines from each tree cell to its loads](doc/clock_tree_routed.png)

![Static drop on VDD, blue low to red high (8.4 mV worst, second layout)](doc/ir_vdd.png)

![Global-route guide density, blue low to red high (second layout)](doc/congestion.png)

## Targets and results

The closed column is the eighth layout's `signoff run
signoff/pinnacle_ldpc.toml --record` at commit c9f9182
(runs/eighth_pass.rst) and our own checks on the same database. The
recovered column is the leakage recovery on it: our own checks and its sign-off run at the same commit (SIGNOFF PASS, 29 passed). Timing is at SS 0.63 V 100 C (setup) and SS, TT and FF (hold),
with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The SRAM timing views
are typical only, so every SRAM figure is an estimate.

| Item | Target | Closed (eighth layout) | Recovered |
|---|---|---|---|
| throughput, workload run | >= 300 Mb/s | 300 Mb/s, bench 16 of 16 | bench 16 of 16 |
| bench, coverage, mutants | pass | pass (mutants 2 of 2, one survivor listed) | pass |
| equivalence, final netlist against synthesis | proved | pass, 6 of 6 | pass, 6 of 6 |
| RTL proof of the final netlist | proved | pass, 6 of 6 | pass, 6 of 6 |
| gate-level simulation | 24 runs | pass, 24 of 24 | pass, 24 of 24 |
| structure and crossings | pass | pass, 7 of 7 each | pass, 7 of 7 each |
| logic cells | at most 1.5 x 155,000 | 125,464 (135,630 at synthesis), pass | pass |
| cells, routed (fill, decap, taps, macros out) | - | 151,470 | 151,470 |
| detailed route | clean | 0 violations after 17 passes, 1,280,381 um, 2 h 32 min at 14 threads | no wire moved |
| routing check (opens, shorts, rules) | pass | pass, 6 of 6 | pass, 6 of 6 |
| placement, grid, macros | pass | pass | pass; frozen 5 of 5 |
| DRC | pass | pass, 3 of 3 | pass, 3 of 3 |
| LVS | pass | pass, 7 of 7 | pass, 7 of 7 |
| power on the workload, IR drop | drop <= 2% per rail | 90.58 mW at TT; VDD 1.58% (11.05 mV), VSS 0.70% (4.87 mV) | 87.91 mW; VDD 1.55% (10.8 mV), VSS 0.69% (4.86 mV) |
| setup, worst over modes and corners | WNS >= 0 | met everywhere, +23.6 ps | met everywhere, +5.2 ps |
| hold | >= 0 at SS, TT, FF | met everywhere, +3.1 ps at FF | met everywhere, +3.1 ps at FF |
| slew and capacitance | Liberty's and the SDC's limits | pass: 281.9 ps (320), 20.33 fF (23.04) | pass: 298.5 ps (320), 20.33 fF |
| clock checks (clock-pin slew at TT, port registers) | <= 60 ps, within 50 ps | pass: 46.22 ps; port registers within 30.2 ps | pass: 45.26 ps; within 29.9 ps |
| clock insertion at SS, clk (`scripts/block_figures.tcl`) | <= 350 ps | 336.2 ps | 336.0 ps |
| clock skew at SS, clk, all sinks | <= 80 ps | 72.3 ps | 72.1 ps |
| clock insertion and skew, hclk | <= 350 ps, <= 80 ps | 80.8 ps, 5.5 ps | 80.7 ps, 5.4 ps |
| Vt mix, routed | SLVT <= 35%, RVT >= 30% | 21.7% SLVT, 52.2% RVT | 2.4% SLVT, 91.3% RVT |
| TT standard-cell leakage (`scripts/leakage.tcl`) | lower after recovery | 444.9 uW | 117.2 uW (-73.7%) |
| outline | die at most 59,407 um2 | 281.23 x 190.08 um (53,457 um2), pass | same |
| utilization, routed | - | 56.0% | 56.0% |
| scan | 16 chains | pass, 16 chains, 27,342 flops | same chains |
| four-state reset | no control output unknown after reset | pass, 4 of 4 | same netlist |
| hand-off views (`make views`) | GDS, LEF, netlist, SPEF, Liberty, SDC | - | built by the flow and read back |

The leakage recovery moves 65,008 cells and gives up setup at SS from +23.6
to +5.2 ps in our own timing, with hold at FF at +3.1 ps
(runs/eighth_pass.rst). The clock
gates, the clock tree and the memories' leaf buffers keep their flavour.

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
input (`make gate-window`, about 1.5 minutes), checks that the top, the
decoder and the check lane elaborate at LANES = 32 and refuse 16 and 8, in
read_slang and Verilator, and shows that check failing on RTL without the
LANES checks (`make lanes`, `make lanes-case`, 25 seconds), takes the flow through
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

Three changes have been made after the freeze. In the first, the lanes' Q store and the record
sets are clocked per entry. The reason is a review finding. These registers
were clocked in every cycle and held by recirculation multiplexers, about
32,000 logic cells, 12% of the die and most of the storage's clock power, and
the requirements ask for clock gating. Each Q entry, old record, final record
and prefetch record now sits behind a clock gate of its own with no multiplexer
in front of its registers (specification, Clock gating), and the prefetch
buffer is written in place instead of shifted.

The second change makes the top, the decoder and the check lane stop
elaboration at any LANES but 32. The reason is a failing simulation: at 16
lanes the RTL elaborated with the 32-lane step schedule, posterior port slot
table and generated tables, and a decode phase ran into the next demap phase.
At 32 lanes the change adds no logic.

The third change keeps a status copy that the fabric captures while the core
is in reset from setting IRQ_STATUS[0], as it already kept the counts and the
busy flag from the fabric's copies. The reason is a failing simulation: a core
reset in the status round after a parity failure's report let the fabric
capture the reported transfer again, and after a W1C the flag was set a
second time. The bench's `+test=core_reset` run now ends with four such
trials, each a failed position, a core reset placed against its report and a
W1C between the report and the first copy after the reset; the first two
fail on the RTL before the change. The change adds one gate input.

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

On this machine the detailed route of the eighth layout took 2 hours 32
minutes at 14 threads (`ROUTE_THREADS`), with a peak of 33.0 GB, and the
closed layout's sign-off run took 1 hour 40 minutes at `-j 11`, beside the
leakage recovery and the recovered layout's run. `make signoff` runs the two layouts' sign-off runs side by side; on the sixth
layout it took 3 hours 39 minutes, and each run's driver held 15 to 20 GB
with its tools beside it, so the two together need the machine's 47 GB
nearly to themselves: with 6 to 10 GB of other work beside them the kernel
ended the recovered layout's run twice (runs/sixth_signoff.rst).
`SIGNOFF_SERIAL=1 make signoff` runs them one after the other instead
(about three hours more). After
the route, `flow/eco.sh` swaps the logic of failing setup paths to SLVT on
the extracted wires, then swaps the cells of hold paths under 3 ps at FF
(15 ps from input ports) one flavour slower wherever setup at SS keeps 10
ps, one mode and one corner a session. Fill and GDS follow
from its database.

Hold is repaired one mode and one corner a session (`flow/repair_hold.tcl`,
`flow/grt_hold.tcl`), as sign-off times it: with SS and FF in one session
the port budgets refer to a register that suits both corners, and the
inputs' hold at FF is misread (runs/second_pass.rst). Those sessions see
every input's minimum delay 20 to 25 ps earlier than the SDC gives it, for
the hold that input-port paths lose from the global routes to sign-off
(runs/third_pass.rst). Functional sessions free scan_en only. test_mode
stays at 0, since it only selects the core reset's bypass (runs/fourth_pass.rst).

## What is closed and what is open

Figures below come from the eighth layout's sign-off runs and our own
checks at commit c9f9182 (runs/eighth_pass.rst) unless another run is
named. The pending list holds no row.

Closed:

- specification, interface, design review table with three review rounds
  (the last on the entry gates and the clock plan, CG-1 to CG-10)
- reference model with error rates at 21.0, 21.25 and 21.5 dB (runs/model_error_rate.rst)
- full RTL at 32 lanes, bit-exact to the model in all 12 bench runs,
  including eight complete positions waiting in every symbol slot behind an
  empty window and a full FIFO (`+test=backpressure`); coverage
  and mutants pass and run in CI; both earlier mutant survivors now fail a
  check of ours (runs/survivors_and_resets.rst); any other LANES is refused
  at elaboration (`make lanes`, in CI)
- the entry clock gates in the RTL, with equivalence, gate-level, scan shift
  and reset simulations on their netlist (runs/entry_gates.rst)
- the recovered eighth layout: SIGNOFF PASS, 29 checks passed, frozen 5
  of 5 against the closed layout
- the closed eighth layout: SIGNOFF PASS, 28 checks passed, none open.
  Setup and hold in both modes at every corner, slew and capacitance, clock
  checks (clock-pin slew 46.22 ps at TT, port registers within 30.2 ps of
  the mean clk arrival), routing, the RTL proof against the changed RTL,
  equivalence, gate-level simulation, DRC, LVS, placement, grid, macros,
  power, IR drop, parasitics, corners, sdc, constrained, exceptions, bench,
  coverage, mutants, structure, crossings and the goals (300 Mb/s, die
  53,457 um2)
- on the eighth layout, in our own checks: scan shift of every chain, the
  four-state reset in four cases (both resets in either order and each
  alone), clk insertion (336.2 ps) and skew (72.3 ps), hclk insertion and
  skew, Vt mix, utilization, and the bad inputs of the netlist simulations,
  the leakage comparison and the footprint check
- leakage recovery on the eighth layout (TT 444.9 to 117.2 uW, 91.3% RVT),
  with the hand-off views built from it by the flow
- cell count: sign-off's size check passes (125,464 logic cells)

Open:

- no release is named: `make signoff` from a clean checkout has not run on
  the eighth layout, so neither layout is signed off by that run.
- hold at FF on the closed layout is +3.1 ps (posterior memory write data),
  and clk insertion 336.2 ps against 350 ps, with little margin. The
  detailed router is not repeatable exactly at a fixed thread count (first
  pass 76,935 and 77,040 violations in two runs of the seventh layout's
  database).
- the ECO stage with new cells (branch eco-route) is not in the flow: its
  route of the touched nets from a fresh session stops on pins of untouched
  nets (DRT-1231) after the first detailed pass (runs/fifth_closing.rst).
- the RTL bench runs about six times slower with the entry gates, since the
  simulator evaluates 1,250 gated clocks (workload run 17.1 s against 2.7 s),
  and CI took 17 minutes 15 seconds on a clean clone of c9f9182 with an
  empty HOME, beside the eighth layout's detailed route.
- the Liberty models are optimistic at the ports: their minimum clock to
  output equals the maximum (dec_valid 165.4 ps slower than flat timing at
  SS), and their hold times at the symbol inputs read 18.2 to 37.1 ps below
  flat timing, so the integration notes send the top to flat timing for
  hold.
- scan chain ends: heads and tails lie 2.7 to 171 um from their pins on the
  lane-array placement, since the pins of one chain are placed far apart.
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
- the core reset trials of `+test=core_reset` start their traffic a fixed
  42 cycles after a core reset at a fixed clock relation, with hclk at
  2.456 ns (slightly above the 400 MHz fabric clock), so that the first
  trial lands on the failing case. A change of the core's latency moves
  them, and then only the trial placed 5.2 ns before its report still
  catches the fault. The second pair of trials moves the failure by one
  status round and passes on the RTL before the change as well, since a
  core reset pulls back only a rising request.
- the bench's 12 runs take 80 s in all against signoff's 40 s guideline
  (`make bench` at the commit that added the waiting-positions trial to
  `+test=backpressure`, on a clean build folder). That trial adds about
  53,000 clk cycles to the run.
- STATUS[1] reads 0 once the last position has left the window, while its
  words can still be entering or waiting in the output FIFO. This follows
  the interface's definition of busy, and the waiting-positions trial of
  `+test=backpressure` reads it so with nine words held in the FIFO.
- the designed tree names each stage net after its buffer, which Verilog
  does not allow; the ECO stage renames those nets (`flow/net_names.tcl`,
  139 on the fourth layout's global-route database, after which the scan
  shift and reset simulations pass there). The tree stage still writes the
  clashing names.
- stage preambles: `duplicates` still lists the padded legalization of
  `flow/repair.tcl`, `flow/repair_hold.tcl`, `flow/grt.tcl` and
  `flow/grt_hold.tcl` as one shape. Moving it into `flow/common.tcl` reruns
  every stage, so it waits for the next pass that reruns them anyway.
- `duplicates` on this pass's change lists five pairs: the clock-gate model
  of `scripts/gate_window.sh` and of the netlist simulations' cell models,
  the port list of the reset bench and of the top-level bench, two steps of
  `flow/cts.tcl`, and the netlist export of the views and of the netlist
  simulations. On the core reset trials it lists the bench's W1C stream,
  whose address phase repeats that of its write-then-read task.
