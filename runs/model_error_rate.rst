Reference model error rate
==========================

We ran the bit-exact reference model over a Gaussian channel to place the waterfall of the
decoder as specified: 6-bit LLRs and messages, 8-bit posteriors, a window of five positions
and two passes a step, so every position sees ten demap and decode rounds before release.
Each stream carries back-to-back terminated chains of 32 positions, so chain boundaries
pass through the window as in operation. Es/N0 is the symbol energy of the 256-QAM
constellation over N0, with sigma^2 per dimension and the noise scale taken as
2 x 32768 / sigma^2. Rates count the 576 information bits of every payload position; the
known-zero last position of each chain is left out. The raw BER is that of a hard slicer
on the channel samples over all 768 coded bits, before any decoding.

Command::

   python3 model/error_rate.py

2048 chains per Es/N0 (32 streams of 2 chains in each batch), 4 worker processes, 370 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - noise scale
     - positions
     - raw BER
     - bit errors
     - BER
     - position errors
     - FER
     - parity failures
     - undetected
   * - 21.00
     - 95
     - 63488
     - 5.25e-02
     - 179743
     - 4.92e-03
     - 5594
     - 8.81e-02
     - 5702
     - 34
   * - 21.25
     - 100
     - 63488
     - 4.93e-02
     - 27091
     - 7.41e-04
     - 905
     - 1.43e-02
     - 919
     - 21
   * - 21.50
     - 106
     - 63488
     - 4.64e-02
     - 3675
     - 1.00e-04
     - 142
     - 2.24e-03
     - 151
     - 4

Position errors come in bursts, because a wrongly released position feeds its hard
decisions into the next row block of its chain. A rate shown as 0 means no error in the
positions counted, not a measured rate. A parity failure can also come from the previous
position's errors, through the B1 terms. Undetected counts positions with errors whose
dec_parity_ok was 1. The check covers only the position's own row block, and within B0
every bit lies on two checks, so an error pattern that forms a closed cycle through those
checks (three bits at the least) passes it.

Table checks
------------

The code construction and schedule tables were checked in the same run (0 violations)::

   girth: most variables shared by two checks over 4 coupled row blocks: 1 (no 4-cycles)
   parity part: rank 191 of 192, checks 0-190 against parity bits 0-190 invertible
   layer hazard, normal row block: 24 write-read pairs across layers, smallest margin 9 cycles, 0 violations
   layer hazard, row block 0 of a chain: 12 write-read pairs across layers, smallest margin 9 cycles, 0 violations
   demap feedback: first B0 read of layer 0 at decode cycle 16, last demapper write at 13, 0 violations
   Q store: 96 entry reads replayed, 0 violations

To see the hazard check fail, the same checks ran with layer 2 reading its first eight
blocks in reverse order, as ``python3 model/gen_tables.py --bad-order layer2-reversed``
does (it then exits with status 1 and writes no package). That gave 4 violations::

   girth: most variables shared by two checks over 4 coupled row blocks: 1 (no 4-cycles)
   parity part: rank 191 of 192, checks 0-190 against parity bits 0-190 invertible
   layer hazard, normal row block: 24 write-read pairs across layers, smallest margin -5 cycles, 2 violations
     layer 2 reads B0 column 7 at 66, layer 0 writes it at 67
     layer 2 reads B0 column 10 at 64, layer 0 writes it at 69
   layer hazard, row block 0 of a chain: 12 write-read pairs across layers, smallest margin -5 cycles, 2 violations
     layer 2 reads B0 column 7 at 66, layer 0 writes it at 67
     layer 2 reads B0 column 10 at 64, layer 0 writes it at 69
   demap feedback: first B0 read of layer 0 at decode cycle 16, last demapper write at 13, 0 violations
   Q store: 96 entry reads replayed, 0 violations

Not run
-------

No Es/N0 beyond those in the table was run, so no error floor was searched for below the
rates listed. The effect of a chain length other than 32, of termination off, and of the
flush between chains was not measured. The RTL was not part of this run.
