Trial placement at full size
============================

The first run of the whole flow through placement on the full design: ORFS
synthesis, then our own floorplan, tap, power grid, scan, global placement,
chain stitching and detailed placement stages with timing repair, run by
``make place`` on commit 50a0714 (8 threads, about 18 minutes from synthesis to
the reports, plus about 4 minutes for the early sign-off run).

Floorplan and placement
-----------------------

The outline came out at 299.3 x 198.7 um (59,481 um2) with a 295.0 x 194.4 um
core for 48.00% utilization of 27,527 um2 of instances, of which 6,623 um2 are
macros. After scan, buffering and repair the placed design holds 168,931 cells
at 52.2%. The floorplan and scan check passed every item: macros flush with
their edges and mirrored as planned, halos blocked and empty, 216 signal pins
on their edges at or below M7, supply pins on M9, straps on M1, M2 and M5 to M9,
15 clk chains of 1,795 or 1,796 flops and one hclk chain of 143, every scan flop
on a chain.

The picture (doc/layout_placed.png) shows the demapper packed against the LLR
and symbol memories in the west, the two shifters between the posterior halves
and the lanes, and the record unit spread through the lanes towards the record
memory in the east. The output stage splits in two: its decision store sits
beside the forward shifter, which reads it every decode slot, and its FIFO at
the east edge.

Timing
------

SS corner, ideal clocks, estimated wires, 5% derates, 30 ps setup and 8 ps hold
uncertainty:

====== ========== ======== ===================
Mode   WNS (ps)   TNS (ps) Worst hold (ps)
====== ========== ======== ===================
func   +3.3       0        +11.6 (ideal clocks)
shift  +1,377.7   0        +11.6 (ideal clocks)
====== ========== ======== ===================

The worst functional path starts at the decoder's ``hd_col`` register, runs
through the output stage's 12:1 decision-store mux (64 bits wide, with a fanout
of 768 on the select) and the forward shifter's released-position selection and
rotation, and ends at the shifter's output register::

  u_decoder/hd_col[1]$_SDFF_PP0_/QN (SDFHx1)          67.0    67.0
  u_output_stage/_12533_/Y (BUFx2)                     71.5   180.3
  u_output_stage/_13280_/Y (BUFx2)                     25.3   458.6
  u_decoder/u_forward_shifter/_06530_/Y (OR3x1)        64.4   755.3
  u_decoder/u_forward_shifter/data_out[59]$_DFF_P_/D          918.2
  slack (MET)                                                   3.3

The next paths are the demapper's metric stage (+6.6 ps, from the noise scale
register through the constant products) and more shifter bits. The contract
between the decoder and the output stage makes ``hd_block`` combinational from
``hd_col``; registering it in the output stage with ``hd_col`` given one cycle
earlier takes about 500 ps off this path and is the first RTL change for the
next run. In shift mode the worst path is rst_n to sym_ready through the reset
synchronizer's test bypass, with 1.38 ns to spare.

Early sign-off on the placed database passed lock, placement (taps), sdc,
constrained and exceptions in both modes.

Not checked
-----------

Hold is not meaningful before the clock tree. No clock tree, routing or
extraction was run, and no congestion map exists yet. The Vt shares (21.8%
SLVT, 55.7% RVT, 22.5% LVT) are before the tree and repair.

Second run: hd_block registered
-------------------------------

The output stage now registers ``hd_block`` and the decoder drives ``hd_col``
one cycle earlier (commit 64eb97d). The same flow on commit 3e3c018:

============================== ============= =============
Figure                         50a0714       3e3c018
============================== ============= =============
cells at synthesis             167,216       166,767
placed cells                   168,931       168,248
die (um)                       299.3 x 198.7 298.9 x 198.7
func WNS (ps)                  +3.3          +4.4
shift WNS (ps)                 +1,377.7      +1,397.8
worst func path                hd_col to the forward shifter  reset to dec_valid
============================== ============= =============

The decision-store path left the top of the list. Repair stops once WNS is
positive, so the remaining paths all sit within a few ps of zero: the
synchronized reset's tree into the dec_valid gating (+4.4 ps against the
450 ps output budget), the demapper's y x n product (+5.7 ps) and the lanes'
Q-store write data (+7.2 ps). Giving the port gating its own reset register is
the next RTL change for this list. Early sign-off and the floorplan and scan
check passed again (chains of 1,800 and 1,801 flops on clk, 143 on hclk).
