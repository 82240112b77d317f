================================
Mutant survivors and reset cases
================================

Sign-off's mutant check on commit caef3f2 passed with two survivors, and
the four-state reset simulation released the resets in one order only.
This record covers the tests added for both. The RTL and the mutant draw
were not changed.

==========  =======  =======================================================
Mutant      Draw     Change
==========  =======  =======================================================
19          all      ``ldpc_demap_datapath.sv:167``, bit 108 of
                     ``multiple[dim]`` stuck at 1 in
                     ``-23'(multiple[dim][7 - level])``
97          control  ``ldpc_demapper.sv:160``, ``gate_enable_next`` stuck
                     at 1
==========  =======  =======================================================

Level 4 metric of I (mutant 19)
===============================

Yosys packs ``multiple[dim]`` with element 0 in the top bits, so bit 108 is
bit 20 of ``multiple[0][3]``, which is 7v of the I sample, and the negation
belongs to level 4 (a = -7). Because 7v stays within +-913,920, bit 20 is
0 exactly when v >= 0, and the mutant then lowers M(4) by 1024. It had
been listed as a bit that only lowers a level which never wins for samples
of large magnitude. In fact it acts at every y >= 0.

At y >= 0, level 4 (-224) can only win one side of a bit through its a
priori, against levels nearer the sample. With a matched noise scale (84 to
255 in our cases) the metric gap is too large, or the extrinsic saturates
at -31 either way, so no bench run saw it. At a low scale it shows. We
checked this on the model's ``demap`` with the mutation patched into a
scratch copy, for y = 0 and a priori (31, 31, -31, 31) on I:

=====  ====================  ====================
n      E of I, as built      E of I, mutated
=====  ====================  ====================
0      0, 0, 0, 0            0, 31, 0, 0
16     0, -8, -11, 10        0, 11, -11, 10
48     0, -29, 29, -11       0, -29, 29, -11
84     0, -31, 31, 0         0, -31, 31, 0
=====  ====================  ====================

So no proof of equivalence is possible, and we wrote a test instead. The
boundary case gets a sixth chain: terminated, 6 positions, Es/N0 36 dB, with
the noise scale at 32 instead of the matched 255, and one I sample near
level 4 of each position set to zero. The decoder then learns the symbol's
level from the code, and at the zeroed sample that a priori points to level
4. Among chains seeded [104, 0] to [104, 19], 2 of 20 decode without a
parity failure and move decisions under the scratch mutant. Seed [104, 7]
was taken, which changes 38 of the case's 288 words.

A first version of the chain nulled samples near level 3, because we had
read bit 108 as part of 9v with element 0 at the bottom. The scratch model
then predicted 33 changed words, but the mutant check still counted 19 as
a survivor. The mutated netlist showed the packing, and the corrected
scratch mutant predicted 0 changed words for that chain, as observed.

The mutant's own bench build (``+signoff_mutant=19``) then fails the
boundary run at the predicted word, and the same build without the mutant
passes:

::

  BENCH FAIL at 59840.000 ns: case boundary word 236 (position 26, column block 2): expected 0526a274783a22783, got 0526a274782a22783
  summary: test boundary, seed 1, 73569 clk cycles, 3192 symbols and 288 words transferred, 0 failures
  BENCH PASS

The boundary run grows from 62,050 to 73,569 clk cycles. All 12 bench runs
pass on the RTL.

Demapper clock gate held open (mutant 97)
=========================================

With the enable stuck at 1, every register behind the demapper's gate loads
in idle cycles too. None of them is read before the next demap phase loads
it again, and the write requests are zero while their valids are low, so no
port changes. The bench may not look inside the design, and sign-off's
proof that the mutant changes no output (``proofs/proof97.log``) ended
without a verdict within its CPU limit on the whole block.
No bench run can catch it, so it still survives in sign-off's count.

The check therefore stands beside sign-off. ``tb/demap_gate_monitor.sv`` is
bound into ``ldpc_demapper`` and fails when the gate enable is high while
the demapper is idle (not busy and out of reset, the first cycle after
reset excepted). ``scripts/gate_window.sh`` (``make gate-window``, in CI)
builds the bench with the monitor under Verilator, runs the clean case, and
repeats it with ``tests/cases/demap_gate_always_on.sed`` applied to a copy
of the demapper, which holds the enable register at 1 as the mutant does.

==================  =====================  ====================
Build               gate open (cycles)     open while idle
==================  =====================  ====================
RTL                 17,120 of 42,767       0, pass
enable held at 1    42,767 of 42,767       25,007, fails at 44 ns
==================  =====================  ====================

The check takes about 1.5 minutes (two Verilator builds of 45 to 50 s, runs
under 1 s). It watches the demapper's gate only, not those of the shifters,
lanes and Q stores.

Four-state reset cases
======================

``tb/reset_x_tb.sv`` now takes ``+case=``, and ``scripts/netlist_sim/netlist_sim.sh
reset`` runs all four cases from one build, up to three at a time:

=============  ===============================================================
Case           Resets
=============  ===============================================================
fabric_first   both low from power-up, hresetn released first (the old case)
core_first     both low from power-up, rst_n released first and hresetn
               about one hclk cycle later
core_alone     power-up as fabric_first, 200 clk cycles of unknown symbol
               and output link inputs, then rst_n alone for 32 clk cycles
fabric_alone   power-up as fabric_first, 80 hclk cycles of unknown AHB inputs,
               then hresetn alone for 8 hclk cycles
=============  ===============================================================

Every case checks the four clk and three hclk control outputs in each cycle
while their domain is known, and reads ID, NOISE_SCALE, TERMINATION,
STATUS, RELEASED, PARITY_ERRORS and IRQ_ENABLE against their reset values
at the end. core_alone also checks that sym_ready and dec_valid are low from
the third clk edge of the reset and that STATUS reads 1 during it.
fabric_alone reads ID in the first hclk cycle after the reset.

The netlist is the placed database (``7_place.odb``) of a flow run whose
RTL files equal this commit's (same SHA-256), with a later
``flow/common.tcl``. It is not the routed layout of the README's table.

=============  ========  ===============================================
Case           Result    Checked
=============  ========  ===============================================
fabric_first   pass      401 clk and 165 hclk cycles, registers
core_first     pass      404 clk and 160 hclk cycles, registers
core_alone     pass      501 clk and 298 hclk cycles, STATUS 1 in reset,
                         links low in reset, registers
fabric_alone   pass      724 clk and 206 hclk cycles, ID in the first
                         cycle, registers
=============  ========  ===============================================

The reset mode took 2 minutes 36 seconds: export 10 s, Icarus build 54 s,
and 80 s for the four runs, three at a time. The old single case took
2 minutes 19 seconds on the same database.

Each new check was seen failing on a bad input, and ``netlist_sim.sh
cases`` now requires all of them:

- ``reset_x_flop_without_reset.tcl`` (the old bad input, dec_valid's flop
  holds its own value) fails all four cases, for example
  ``reset_x: FAIL core_first: dec_valid unknown in 402 cycles from cycle 34``.
- ``+skip_lone_reset`` on the good netlist leaves the unknown state in
  place. core_alone fails with sym_ready, dec_valid, dec_last and
  dec_parity_ok unknown for 400 cycles and STATUS, RELEASED and
  PARITY_ERRORS unknown. fabric_alone fails with ``NOISE_SCALE read
  000000xx``, ``TERMINATION read 0000xx0X`` and ``IRQ_ENABLE read 0000000X``.
- ``reset_x_core_reset_hidden.tcl`` ties sym_ready high and the fabric's
  core-reset flag low. core_alone fails on both new checks:
  ``STATUS in core reset read 0000000X, expected 00000001`` and
  ``sym_ready or dec_valid not low in 29 cycles of the core reset``.

Note that the flop without reset does not trip the link check: dec_valid
stays low in the core reset on that netlist, since the reset also holds it
low after the flop. The cases mode took 20 minutes 43 seconds, most of it
in the scan case's Verilator build.

Mutant runs
===========

Both runs are ``signoff run signoff/pinnacle_ldpc.toml -j 3 --only
lock,design,bench,coverage,mutants`` with its own ``--out``, before and
after the boundary change.

======================  ============  ============
Figure                  before        after
======================  ============  ============
all, caught of 30       29            30
control, caught of 20   19            19
survivors               19, 97        97
mutants check           764 s         703 s
whole run               about 18 min  11 min 46 s
======================  ============  ============

The machine also ran a flow during the first run, so the times are not a
fair comparison. The boundary run itself simulated in 1.7 s after the change
(2.3 s before, on the busier machine), so its 11,519 extra cycles cost a
fraction of a second each time the mutant check repeats it.

What is open
============

- Mutant 97 stays a survivor in sign-off's count. Our own gate-window check
  catches it, but it runs outside sign-off and covers the demapper's gate
  only.
- The reset cases ran on a placed netlist, not on a routed one.
- The unknown-input phases of the lone-reset cases stand in for a random
  start state. They drive the links and the AHB inputs unknown, not the
  flops themselves, so a flop that those inputs cannot reach keeps its
  power-up value.
