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

Through the clock tree
======================

A trial put the change into a copy of the flow and ran it through repair on
the tree (3 threads, beside the second layout's route). Synthesis took a
project script given to ORFS as SYNTH_SCRIPT, which wraps the flop mapping
command and runs ORFS's own script unchanged::

  yosys -import
  rename dfflibmap dfflibmap_without_gates
  proc dfflibmap {args} {
    global done
    if {![info exists done]} {
      set done 1
      dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}
      opt_merge
      opt_clean
      clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
    }
    dfflibmap_without_gates {*}$args
  }
  source $::env(SCRIPTS_DIR)/synth.tcl

The scan stage moved the 1,179 gates' SE pins from 43 tie-low cells to
scan_en. The floorplan sizes the core from the netlist's area at 48%, so
the die shrank to 281.88 x 185.76 um (52,362 um2).

==================================  ============  ==========================
Figure                              trial         second layout's flow
==================================  ============  ==========================
cells after the tree                139,216       169,902
clk insertion after the tree        532.2 ps      444.9 ps
clk skew after the tree             201.5 ps      150.3 ps
setup before / after repair         -194.1 /      -128.7 / +4.0 ps
                                    -12.9 ps
hold buffers, repair on the tree    6,810         3,411
==================================  ============  ==========================

The latest sinks were lane posterior-output registers on the RTL's lane
gate, behind delay buffers that the tree builder added to match the
branches with a second gate; chains crossed 40 to 211 clock branches each
(5 to 39 before). Two setup endpoints stayed short after repair: dec_valid
(-12.9 ps, from rst_n through the reset logic and the output stage) and an
inferred gate's enable (-2.5 ps). Hold at a corner alone, global and
detailed routing and every check but size were not run on the trial.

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
- the tree: the gated branches below the lanes' own gates need balancing
  of their own, or gates at one level only, before the insertion and skew
  come back to today's.
- checks: equivalence, the RTL proof, crossings, gate-level simulation and
  the scan shift simulation were not run on these netlists; only the size
  check was.
