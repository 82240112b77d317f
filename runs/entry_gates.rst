==================
Entry clock gates
==================

The lanes' Q store and the record sets were clocked in every cycle and kept
their values through a hold multiplexer in front of every register, since
ASAP7 has no enable flop. That cost about 32,000 logic cells and most of the
storage's clock power. Commit be811cb puts each Q entry, old record, final
record and prefetch record behind a clock gate of its own and drops the
multiplexers (specification, Clock gating). The prefetch buffer is now written
in place, one word at a time, instead of shifted.

Synthesis, placement and the checks of the placed netlist were run on
be811cb, bench, coverage and mutants on 1439fb7, which changes only a check
of the bench (see below). All ran in this machine's own build folder, with
the flow's settings and OpenROAD on four threads.

Bench, coverage and mutants
===========================

``make bench`` and ``make mutants`` pass on 1439fb7. All twelve runs are
bit-exact to the model, and the workload run measures the same throughput as
before::

  PASS  bench        16 of 16 items passed
  figures: bench_throughput_mbps=300 bench_workload_first_release_ns=9955 bench_workload_last_release_ns=77155
  coverage lines pass 99.804 % (at least 90), 1021 of 1023 covered
  coverage branches pass 98.958 % (at least 90), 380 of 384 covered
  mutants all pass 96.667 % (at least 85), 29 of 30 caught
  mutants control pass 95 % (at least 70), 19 of 20 caught

The two survivors are the ones already listed in the README (a high bit of
one of the demapper's odd multiples, and the demapper's gate enable stuck on).
Eight of the 50 drawn mutants fell on changed lines (entry decodes, a lane's
copy of the entry index, a word select at a gate's ENA pin, entry registers),
and every one was caught. No new test was written, so the survivors stand as
listed.

Because an open entry gate is itself a write, the decoder checks the entry
gates against the writes that its stage counters place, in all 32 lanes and
the record unit. Each check was seen to fail once, on a scratch copy of the
RTL with one fault, in ``+test=clean``:

========================================================  =================================================
Fault                                                     First failure
========================================================  =================================================
a lane's copy of the entry index one entry off            1,126 ns, lane 0: Q entry gates differ
final record enable from the strobe a cycle early         1,156 ns, lane 0: final record gates differ
old record enable from old_load_next                      1,124 ns, lane 0: old record gates differ
word select one word off                                  1,093 ns: prefetch record gates differ
========================================================  =================================================

The gated clocks slow the RTL simulation down. Run back to back on the same
cores, the workload run takes 17.1 s against 2.7 s before the change, because
the simulator evaluates 1,250 gated clocks, and the twelve runs now take far
more than the 40 s that keeps gatesim and mutants quick (19.6 s before, 120 s
in the mutants run on cores shared with gatesim). In be811cb the Q entry check
read all 32 decoded enables of every lane, which took the workload run to
30.6 s, so 1439fb7 checks the enable, row and entry index at the decode's inputs
instead. The decode itself is then covered by the bit-exact comparison.

Synthesis
=========

``make -f flow/Makefile synth``, cells by unit from ``flow/hierarchy.tcl``
and ``signoff run --only size``. The units that changed, against the first
synthesis (its run record) and the totals of the last synthesis before the
change (run record *Clock gates from synthesis*, base column):

==============================  ==========  ==========
Figure                          before      be811cb
==============================  ==========  ==========
logic cells (signoff size)      152,543     125,929
cells at synthesis              166,762     136,492
registers                       27,161      27,354
clock gates                     66          1,250
ldpc_check_lane, all lanes      89,328      62,477
ldpc_record_unit                12,361      8,273
ldpc_decoder                    2,765       2,858
==============================  ==========  ==========

The specification estimated about 127,800 logic cells. The gates are 1,024
ICGx1 (LVT) for the Q entries and 226 ICGx5 (SLVT) for the record gates and
the group gates. The registers grew by 193, mostly the lanes' copies of the
entry index and the capture strobe (160), with the decoder's new stage counter
and the word select pipeline. The size check passes (at most 232,500 logic cells with
155,000 planned) and says that the pending row for size must go, so it was
removed.

Placement
=========

``make -f flow/Makefile place`` with ``OPENROAD="openroad -threads 4 ..."``
reached placement and passed its checks (floorplan and scan targets, both
grids connected, ``signoff run --early``: placement, exceptions, constrained
and sdc). The floorplan sizes the core from the netlist, so the outline
shrank:

==============================  ====================  ====================
Figure                          second layout         be811cb
==============================  ====================  ====================
core                            294.6 x 194.4 um      279.02 x 185.76 um
die area                        59,406 um2            53,857 um2
cells after placement           -                     138,733
utilization after placement     -                     52.9%
setup, func, SS, ideal clocks   -                     +3.6 ps
setup, shift                    -                     +1,418.6 ps
hold, ideal clocks              -                     +22.4 ps
Vt mix (L, R, SL)               -                     27.5%, 50.6%, 21.9%
==============================  ====================  ====================

The timing report has a section on the clock gates' enables (added in 1439fb7,
and used for this run). With ideal clocks these slacks include the gate's own
lead of one cell (41 to 44 ps) over its registers, which has to come out of
them. At SS on the placement estimates the worst entry gate has +420.9 ps, a
final record gate whose enable comes from a_row through six buffers::

  u_decoder/g_lane[10].u_lane/g_final[0].u_gate/g_large.u_cell/ENA (ICGx5_ASAP7_75t_SL)  929.94  509.02  420.92 (MET)
  u_decoder/g_lane[25].u_lane/g_q_row[1].g_q_entry[2].u_gate/g_small.u_cell/ENA (ICGx1_ASAP7_75t_L)  931.96  481.88  450.08 (MET)

The worst of all gates is a lane gate, whose enable includes rst and comes
through the reset buffer tree, at +202.6 ps.

Checks on the placed netlist
============================

The sign-off configuration reads the final database, which this RTL does not
have yet, so ``signoff run --only equiv`` with it stopped at once (``files.odb:
there is no file build/flow/12_final.odb``). As for the second layout's
globally routed netlist, a copy of the configuration in the build folder
whose database was ``7_place`` was used instead:

=====================================================  =============================
Run                                                    Result
=====================================================  =============================
``--only equiv,rtl,structure,crossings``               equiv 6 of 6, rtl 6 of 6,
                                                       structure 7 of 7, crossings
                                                       7 of 7 (18 minutes)
``--only gatesim``                                     gatesim 24 of 24 (synthesized
                                                       and placed netlists, 107
                                                       minutes)
``scripts/netlist_sim/netlist_sim.sh scan``            pass, 16 chains, 27,342 flops,
                                                       54,684 bits
``scripts/netlist_sim/netlist_sim.sh reset``           pass, no control output
                                                       unknown after reset
=====================================================  =============================

Every one of the 1,250 gates has its test enable on scan_en, and the scan
simulation shifts through all of their registers::

  clock gate test enables: 1250 scan_en
  scan_shift: PASS 16 chains, 27342 flops, 54684 bits compared

What was not run
================

The clock tree, repair, routing and every check of a layout were not run on
this RTL, so the hold figures of the bare paths between gates (specification,
Hold across clock branches), the insertion and skew of the tree, the gate
delays after the tree and the hold buffer count are still estimates. The
tree stage of the specification (lane buffers, sized taps, gate copies) is
not built.
