# Pinnacle-LDPC

Pinnacle-LDPC is the LDPC decoder of one 56 MHz microwave backhaul carrier. It
decodes a rate-3/4 spatially coupled LDPC code (3 x 12 protograph, lifted by 64,
chains of 32 positions) with a sliding window of five positions and iterative
max-log 256-QAM demapping, and releases 576 information bits every 1,920 cycles,
300 Mb/s at 1.0 GHz. It is one flat ASAP7 block with five SRAM macros and an
AHB-Lite control port on the 400 MHz fabric clock.

![Routed block (third layout), cells coloured by unit](doc/layout_routed.png)

The routed design: lanes in blue, shifters orange, record unit green,
demapper red, output stage brown, macros grey (LLR and symbol memories on the
west edge, posterior halves north and south of the demapper channel, record
memory on the east edge).

The block is not signed off. The RTL of the laid-out design has been through
every stage to GDS three times. The third layout (runs/third_pass.rst, flow
of commit 96b3efc, sign-off run on dc4531b) routes clean, and our own scan shift and four-state reset simulations pass. Its full sign-off run (both modes at SS, TT and FF) had not ended when these figures were written, after 2 hours 5 minutes beside other runs. In it so far: setup is met everywhere (+13.5 ps); the slew limit is met (the second layout's 3 back-shifter pins are fixed, worst 296.7 ps against 320 at SS); the input-port hold misses of the second layout are gone except rst_n into the reset synchronizer in shift mode (-13.4 ps at FF, -1.5 ps at TT), and one scan link in lane 8 misses by 0.9 ps at FF; DRC, LVS, equivalence, the RTL proof, gate-level simulation, crossings, power, placement, grid, corners and parasitics pass. Clock-pin slew, port skew, IR drop and the routing check had not reported. Its clock tree is still the builder's and misses the insertion and skew targets.

Main has moved on since that layout. The RTL now clocks the lanes' Q store
and the record sets per entry (125,929 logic cells against 152,543, die
53,857 um2 against 59,406 at 48% starting utilization; bench, coverage,
mutants, equivalence, gate-level, scan and reset simulations pass,
runs/entry_gates.rst). The lanes are placed as an ordered array and clk is
distributed by a tree of our own. The fourth pass (runs/fourth_pass.rst)
held every lane cell in boxes in lane index order; its detailed route left
53,071 violations after three passes of two hours and was not resumed. The
fifth pass (runs/fifth_pass.rst, flow of commit ec73f2a) takes the lanes'
order from a free first placement and holds only their registers and clock
gates. At the tree stage that gives 17% less half-perimeter wire, clk 363.1 ps of insertion
and 66.5 ps of skew on the placement estimate, and a first global route
without overflow in 5 minutes at 30.1% of the tracks (fourth layout 30
minutes, 37.7%), with setup at +11.5 ps after repair. Its detailed route was
running when these figures were written: 75,545, 15,242 and 14,379
violations after the first three passes (fourth layout 150,385, 55,662 and
53,071), about an hour each at 14 threads, then 1,291, 230, 72, 11, 11 and
0: clean after nine passes in 4 hours 1 minute. On the
routed fifth layout clk reads 371.2 ps of insertion and 70.5 ps of skew
(skew met, insertion not), setup +17.4 ps after the ECO in our own timing,
and scan shift and reset simulations pass; its full sign-off run has not
been made. The flow no longer
frees test_mode in functional sessions, which was the cause of the third
layout's rst_n hold miss, and a hold ECO by Vt swap follows the setup ECO on
the routed database. The leakage recovery, its own sign-off configuration
and the hand-off views are part of `make signoff`; the recovery has run on
the third layout (TT standard-cell leakage 463.1 to 84.3 uW, 95.0% RVT, setup
at SS +13.5 to +5.2 ps in our own timing, runs/leakage_recovery.rst), but no
recovered layout has been signed off.

![Lane array and the designed clk tree at the tree stage (entry gates)](doc/clock_tree.png)

![Static drop on VDD, blue low to red high (8.4 mV worst, second layout)](doc/ir_vdd.png)

![Global-route guide density, blue low to red high (second layout)](doc/congestion.png)

## Targets and results

The third layout comes from the flow at commit 96b3efc (RTL unchanged since
64eb97d) through routing and the setup ECO of `flow/eco.tcl`, run on an empty
build folder. Its sign-off column is `signoff run signoff/pinnacle_ldpc.toml
--record` on commit dc4531b (runs/signoff.csv), which differs from 96b3efc
in tests and documents only. The second layout's column is the full run of
runs/second_pass.rst (flow of e6d1911). Timing is at SS 0.63 V 100 C (setup)
and SS, TT and FF (hold), with 5% OCV, 30 ps setup and 8 ps hold uncertainty.
The SRAM timing views are typical only, so every SRAM figure is an estimate.

| Item | Target | Second layout | Third layout |
|---|---|---|---|
| throughput, workload run | >= 300 Mb/s | 300.000 Mb/s (`make bench`) | same RTL |
| bench, bit-exact to the model | 12 runs pass | pass, 16 of 16 items | pass, 16 of 16 items |
| coverage, lines and branches | 90% | pass | pass |
| mutants | 26 of 30, 14 of 20 control | pass | pass |
| equivalence, final netlist against synthesis | proved | pass, 6 of 6 | pass, 6 of 6 |
| RTL proof of the final netlist | proved | pass, 6 of 6 | pass, 6 of 6 |
| gate-level simulation | 24 runs | pass, 24 of 24 | pass, 24 of 24 |
| structure and crossings | pass | pass, 7 of 7 each | pass, 7 of 7 each |
| logic cells at synthesis | at most 1.5 x 155,000 | 152,540 | 152,540, pass |
| cells, routed | - | 177,651 | 178,005 |
| detailed route | clean | 0 after 8 passes, 1,240,881 um, 1 h 29 min | 0 after 8 passes, 1,239,315 um, 1,951,296 vias, 3 h 35 min beside other runs, 33.6 GB peak |
| placement, grid, macros | pass | pass | placement and grid pass; macros not yet reported |
| DRC and LVS of the GDS | pass | pass, 3 of 3 and 7 of 7 | pass, 3 of 3 and 7 of 7 |
| power on the workload | - | 97.9 mW | pass, 4 of 4 (figure not recorded) |
| static IR drop | <= 2% per rail | VDD 8.4 mV (1.20%), VSS 5.5 mV | not reported when written |
| setup, worst over modes and corners | WNS >= 0 | +12.6 ps | +13.5 ps (func SS) |
| hold | >= 0 at SS, TT, FF | -15.3 ps func FF (scan_in[3]); -18.2 ps shift FF (rst_n) | -0.9 ps func FF (one scan link in lane 8); -13.4 ps shift FF and -1.5 ps shift TT (rst_n) |
| slew and capacitance | Liberty's and the SDC's limits | 3 pins over 320 ps (333.0 ps) | pass (worst 296.7 ps at SS) |
| clock-pin slew at TT | <= 60 ps | 76 of 27,161 pins over (86.7 ps) | not reported when written |
| port registers near the mean clock arrival | within 50 ps | one register 70.1 ps off | not reported when written |
| clock insertion at SS, clk (`scripts/block_figures.tcl`) | <= 350 ps | 420.9 ps | 409.6 ps |
| clock skew at SS, clk, all sinks | <= 80 ps | 144.6 ps | 128.3 ps |
| clock insertion and skew, hclk | <= 350 ps, <= 80 ps | 138.6 ps, 23.3 ps | 138.1 ps, 24.6 ps |
| Vt mix, routed | SLVT <= 35%, RVT >= 30% | 21.0% SLVT, 57.9% RVT | 21.0% SLVT, 57.6% RVT, 21.4% LVT |
| TT standard-cell leakage (`scripts/leakage.tcl`) | lower after recovery | 461.3 uW; no recovery run | 463.1 uW closed; 84.3 uW after the recovery, 70,165 cells moved (runs/leakage_recovery.rst) |
| outline | 3:2 at 48% starting utilization, die at most 59,407 um2 | die 298.94 x 198.72 um (59,406 um2) | same |
| utilization, routed | - | 53.8% | 53.9% |
| scan | 16 chains, 15 balanced on clk, one on hclk | pass, 27,149 flops | pass, 16 chains, 27,149 flops, 54,298 bits |
| four-state reset | no control output unknown after reset | pass, one order | pass, 4 of 4 cases |

The third layout's sign-off run had not ended when these figures were written, so it has no verdict and runs/signoff.csv still holds the second layout's record. Slack is open (three hold items above), and the pending row for electrical was removed because nothing fails under it any more. The block is not signed off.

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

On this machine the detailed route of the third layout took 1 hour 30
minutes alone and 3 hours 35 minutes beside other runs, with a peak of 33.6
GB at 12 threads (`ROUTE_THREADS`), and the full sign-off run about 1 hour 40
minutes. After the route, `flow/eco.sh` swaps the logic of failing setup
paths to SLVT on the extracted wires, then swaps the cells of hold paths
under 3 ps at FF (15 ps from input ports) one flavour slower wherever setup
at SS keeps 10 ps, one mode and one corner a session. Fill and GDS follow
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

Closed:

- specification, interface, design review table with three review rounds
  (the last on the entry gates and the clock plan, CG-1 to CG-10)
- reference model with error rates at 21.0, 21.25 and 21.5 dB (runs/model_error_rate.rst)
- full RTL at 32 lanes, bit-exact to the model in all 12 bench runs; coverage
  and mutants pass and run in CI; both earlier mutant survivors now fail a
  check of ours (runs/survivors_and_resets.rst)
- three passes to GDS on the RTL of 64eb97d: floorplan, power grid, scan
  chains, placement, clock tree, repair at SS and FF, global routing without
  overflow, detailed routing to zero violations, fill and GDS
- on the third layout: slew and capacitance (sign-off's electrical check has nothing under its pending row), setup in both modes at every corner, the input-port hold misses of sym_* and scan_in, DRC, LVS, equivalence, the RTL proof, gate-level simulation, crossings, power, placement and grid; every chain shifts through and no control output is unknown after reset in four reset cases
- cell count: sign-off's size check passes (152,540 logic cells on the
  laid-out RTL, 125,929 with the entry gates)
- the entry clock gates in the RTL, with equivalence, gate-level, scan shift
  and reset simulations on their placed netlist (runs/entry_gates.rst)
- the four-state reset simulation covers both resets in either order and
  each alone
- clk skew: 70.5 ps at SS over all sinks on the routed fifth layout against
  80 ps (scripts/block_figures.tcl); its scan shift and four-state reset
  simulations pass (16 chains, 27,342 flops; 4 of 4 cases)

Open:

- hold on the third layout: rst_n into the reset synchronizer's first flop in shift mode (-13.4 ps at FF, -1.5 ps at TT) and one scan link in lane 8 (-0.9 ps at FF). The cause of the rst_n miss was the flow's freeing of test_mode in functional sessions, now removed, and a hold ECO by Vt swap now follows the setup ECO (runs/fourth_pass.rst). Neither has yet been through a sign-off run.
- the third layout's sign-off run did not end in this session: clock-pin slew at TT, port skew, IR drop and the routing check are not judged on it (the second layout missed the first two: 76 pins at 86.7 ps, one register 70.1 ps off).
- clock insertion: the routed fifth layout reads 371.2 ps on clk against
  350 ps (scripts/block_figures.tcl on its final database, flow of ec73f2a,
  runs/fifth_pass.rst); the third layout's builder tree read 409.6 ps. The
  limiting cause is the trunk and H-tree (tap outputs at 224 to 238 ps at
  the tree stage, runs/clock_tree_gated.rst), whose wire is estimated on M5
  while it is routed double width on M6 and M7.
- the fifth layout (entry gates, designed tree, lane array) routes clean and
  has its ECO and GDS, but no full sign-off run yet: placement and LVS
  have passed on it, with power, grid, IR drop, parasitics and corners.
  Partial sign-off runs fail DRC on the tree's non-default width (M6.W.3 52
  markers, M7.W.3 2: 0.064 um is twice the minimum width, which the deck
  forbids), 4 back-shifter slew pins at 325.3 ps against 320 and one
  forward-shifter pin at 23.23 fF against 23.04 (runs/fifth_pass.rst).
  Our own extracted timing reads setup +17.4 ps at SS and
  one scan link in lane 27 at -2.1 ps hold at FF, with no cell left on it
  for the hold ECO to swap. The hold buffers number 8,157 before detailed
  routing, and the route takes about four hours at 14 threads.
- the RTL bench runs about six times slower with the entry gates, since the
  simulator evaluates 1,250 gated clocks (workload run 17.1 s against 2.7 s),
  and CI took 34 minutes on a clean clone with an empty HOME (beside a
  sign-off run and the leakage recovery), against its 20-minute aim.
- the recovered third layout has not been signed off by `signoff/pinnacle_ldpc_leakage.toml`, and the hand-off views have been built only in a trial on a placed database (runs/leakage_recovery.rst).
- the Liberty models are optimistic at the ports in that trial: their
  minimum clock to output equals the maximum, and their hold times at the
  symbol inputs read 21 to 48 ps below flat timing, so the integration notes
  send the top to flat timing for hold.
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
  simulations.
