===========================
Clock gates from synthesis
===========================

Sign-off's size check counts 152,543 logic cells in the synthesized
netlist against a ceiling of 150,000. The lanes' Q store and record sets
are enable flops, and ASAP7 has no enable flop, so each such flop is a plain
flop with a hold multiplexer in front of it. This run measured whether
Yosys's ``clockgate`` pass, which puts flops that share an enable behind one
clock gate, brings the count under the ceiling. The RTL was not changed.

What was run
============

Synthesis of commit e6d1911's RTL by OpenROAD-flow-scripts, with the
settings of ``flow/config.mk`` and ``flow/Makefile``, in a scratch folder:

- base: the flow's synthesis as it stands; its netlist equals
  ``build/flow/1_synth.v`` apart from source-path attributes.
- cg8 and cg4: a scratch copy of the ORFS synthesis script that runs, ahead
  of ``dfflibmap``, ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo
  SE -min_net_size N`` with N = 8 and 4. ``clockgate`` does not check
  whether a flop's synchronous reset overrides its enable: the 598 such
  flops would stop resetting while their enable is low. The copy therefore
  first turns them into flops whose enable is the enable or the reset
  (``dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}``), checked on a
  small case only.

Each netlist was counted by ``signoff run --only size`` with a copy of the
sign-off configuration whose only change was the synthesized netlist.

============================  ===========  ===========  ===========
Figure                        base         cg8          cg4
============================  ===========  ===========  ===========
logic cells (ceiling 150,000) 152,543      120,834      120,742
cells at synthesis            166,762      130,597      130,499
registers                     27,161       27,161       27,161
clock gates inferred          0            1,179        1,189
flops behind them             0            17,569       17,621
synthesis wall time           214 s        217 s        222 s
============================  ===========  ===========  ===========

Of the 1,179 gates of cg8, 1,028 clock eight flops each (mostly Q store
entries), 64 clock 31 (final state) and 33 clock 60 (old record); five clock
128 to 1,920 flops (the record unit's prefetch shift register, the output
stage, the posterior, LLR and record memory wrappers).

What it would take
==================

The change is not in the flow. Before it can be:

- scan: every inferred gate has its SE pin on a tie-low cell, so in shift
  mode 17,569 flops would be clocked only when their functional enable is
  high and the chains would break. The scan stage has to connect those SE
  pins to scan_en, as the RTL's 66 gates are.
- clock tree: the gated branches grow from 66 to 1,245. 1,120 of the new
  gates sit below the lanes' own gates (clk, RTL gate, inferred gate,
  flops), and most branches are eight flops. Each gate's enable gets a
  clock-gating setup check. The tree's skew, which already misses, has to
  be measured again.
- checks: equivalence, the RTL proof, crossings, gate-level simulation and
  the scan shift simulation were not run on these netlists; only the size
  check was.
