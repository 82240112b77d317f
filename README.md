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

The block is not signed off. It has been synthesized and placed; clock tree,
routing, GDS and the full sign-off run are still to come.

## Targets and results

Figures come from commit 3e3c018 (RTL of 64eb97d) unless a row says otherwise. Timing is at SS
0.63 V 100 C with 5% OCV and 30 ps uncertainty, on the placed design with scan
flops and clock gates, ideal clocks and estimated wires (`make place`). The SRAM
timing views are typical only, so every SRAM figure is an estimate.

| Item | Target | Measured |
|---|---|---|
| throughput, workload run | >= 300 Mb/s | 300.000 Mb/s (`make bench`, FIGURE throughput_mbps) |
| bench, bit-exact to the model | 12 runs pass | 12 of 12 pass, 45 s (`make bench`) |
| coverage, lines and branches | 90% | pass (`make mutants`, coverage check) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 (`make mutants`, commit 3e3c018) |
| setup, functional mode, placed | WNS >= 0 (closure target within 50 ps) | +4.4 ps, TNS 0 (`make place`) |
| setup, scan shift, placed | WNS >= 0 | +1,397.8 ps |
| hold, SS and FF | >= 0, 8 ps uncertainty | open: needs the clock tree |
| cells at synthesis | about 50,000; sign-off ceiling 150,000 logic cells | 166,767 cells; signoff counted 152,940 logic cells (167,210 with buffers) on commit 50a0714 (`signoff run --only size`; open) |
| LANES | 32 unless within 10% of 16 | 32: 166,012 against 161,458 at 16 lanes |
| outline | 3:2 at 48% starting utilization | die 298.9 x 198.7 um (59,406 um2), core 294.6 x 194.4 um, 48.00% |
| placed cells and utilization | - | 168,248 cells, 52.2% after repair |
| clock insertion at SS | <= 350 ps | open: no clock tree yet |
| clock skew at SS, all sinks | <= 80 ps | open |
| Vt mix, placed cells | SLVT <= 35%, RVT >= 30% | 21.3% SLVT, 56.9% RVT, 21.8% LVT before the tree (not final) |
| static IR drop | <= 2% per rail | open |
| TT standard-cell leakage | before and after recovery | open |
| scan | 16 chains, 15 balanced on clk, one on hclk | 15 x 1,800-1,801 flops on clk, 143 on hclk (`make place`, floorplan check) |
| early sign-off on the placed database | pass | lock, placement, sdc, constrained, exceptions pass (SIGNOFF PARTIAL) |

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

## What is closed and what is open

Closed:

- specification, interface, design review table with both review rounds
- reference model with error rates at 21.0, 21.25 and 21.5 dB (runs/model_error_rate.rst)
- full RTL at 32 lanes, bit-exact to the model in all 12 bench runs
- first synthesis at 32 and 16 lanes; LANES stays 32 (runs/first_synthesis.rst)
- floorplan, power grid, scan chains and placement, with placed timing met in both modes

Open:

- cells: 152,940 logic cells at synthesis against the ceiling of 150,000
  (listed in signoff/pending). The lanes' storage dominates; a clock gate
  for each Q entry row would remove about 8,000 hold gates.
- mutant survivors: a high bit of one of the demapper's odd multiples of y x n
  (it only lowers the metric of a level that is never the maximum at large |y|,
  so it may be unobservable at the ports; not proved) and the demapper's gate
  enable stuck on (changes power only). A clock gate's test enable stuck low is
  set aside by signoff as scan-only. The slot-leak and syndrome-term survivors
  of the first run were killed by the back-pressure slot count and the clean
  case's single-layer parity failures.
- dec_parity_ok checks only the position's own row block, so an error pattern
  that closes a cycle through those checks passes; the model counted such
  positions at 21.0 to 21.5 dB.
- the worst placed path is now the synchronized core reset gating dec_valid
  (+4.4 ps against the 450 ps output budget); a dedicated register for the port
  gating would take the reset tree off it.
- clock tree, routing, GDS, the insertion and skew script, Vt recovery, IR drop,
  leakage, the four-state simulation (Icarus cannot read the generated table
  package's packed-array parameters yet), hand-off views, and the full sign-off
  run in both modes.
