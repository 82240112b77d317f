============
First layout
============

The first pass takes the placed design of the trial netlist (RTL of 64eb97d)
through the clock tree, repair at SS and FF, global and detailed routing, fill
and GDS with ``make -f flow/Makefile gds``. The clock tree has a record of its
own (runs/clock_tree.rst). Slacks here are the flow's own, at SS for setup and
the worse of SS and FF for hold, with scan_en and test_mode free so that shift
paths are repaired too. The SRAM views are typical only, so every figure that
touches a macro path is an estimate.

Repair on the tree
==================

With propagated clocks the placed design lost its margin. The worst setup
endpoints were the lane clock gates' enables, since a gate is clocked up to
150 ps ahead of the registers that drive its enable, and hold failed on 5,324
endpoints, nearly all scan inputs between chain neighbours on different gated
branches::

  before repair: setup -124.5 ps, tns -4124.4 ps, hold -98.6 ps
  [INFO RSZ-0032] Inserted 10729 hold buffers.
  after repair: setup 5.2 ps, tns 0.0 ps, hold 8.4 ps

Global routing
==============

Global routing on M2 to M7, a quarter of each layer kept free, ended without
overflow at 27.7% of the tracks (M2 54%, M3 42%, M4 32%, M5 12%, M6 10%, M7
2%), 1,548,025 um of wire. Slack on the routes' parasitics, and after repair::

  global route: setup -65.0 ps, tns -3474.1 ps, hold -54.0 ps
  [INFO RSZ-0032] Inserted 926 hold buffers.
  after repair: setup 5.3 ps, tns 0.0 ps, hold 9.6 ps

The guide density map (doc/congestion.png) shows two warm areas, the demapper
west of centre and the shifters in the centre. Neither overflows.

Detailed routing and memory
===========================

The first detailed route ran out of memory. With 300,000 fill and decap cells
placed ahead of it and 14 threads, its memory grew by 1.85 GB for each percent
of the first pass and the process was killed at 37 GB, a fifth of the way::

  Completing 20% with 0 violations.
  elapsed time = 00:07:36, memory = 36954.30 (MB).
  Killed

Taking the fill out of the router's view (it now goes in after routing, plain
filler only) and running 10 threads changed the slope little (1.65 GB a
percent). Neither a smaller malloc arena count nor another allocator changed
it, and hiding two thirds of the nets from the router did not either, so the
memory follows the area that the first pass has covered, not the nets. The
router builds a graph for each worker of 7 x 7 gcells. With the global
router's 0.57 um gcells doubled to 1.14 um, the slope fell to 0.77 GB a
percent and the memory levelled off at 21 to 26 GB from a third of the pass
on, as the workers of earlier batches were freed::

  Completing 20% with 0 violations.
  elapsed time = 00:11:22, memory = 19319.85 (MB).
  Completing 50% with 9984 violations.
  elapsed time = 00:25:36, memory = 21259.71 (MB).

Routing now runs on the doubled gcells with 12 threads.
