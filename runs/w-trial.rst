Segment width trial
===================

The design was synthesized at each allowed segment width with the project's
synthesis script (``flow/guntur_frc/synth.tcl``) on the RTL of commit 9530b31,
with ``SEG_W`` changed in a scratch copy of the package for W = 4 and W = 16.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Flops
     - Cell area with SRAMs (um2)
   * - 4
     - 54,226
     - 18,669
     - 2.05e6
   * - 8
     - 52,282
     - 17,710
     - 1.99e6
   * - 16
     - 52,035
     - 17,504
     - 1.98e6

W = 16 comes 247 cells (0.5%) nearer the planned 31,000 than W = 8. That
is less than the spread between two versions of the synthesis script on the
same RTL at W = 8 (51,961 and 52,282 cells), so the trial does not separate
the two widths, and W = 8 stays as planned. At W = 4 a slot holds two
segments, so the SAD and flag logic doubles. At W = 16 the flag lines halve
but the segment sums and the paired slot registers grow, which cancels out.
Note that this departs from the rule of taking the width nearest 31,000
cells, by the margin given above.

Every width is far above the plan's 31,000 cells and 10,000 flops. The plan
counted 6,144 flops for the output queues, but the queues with their flags,
pointers and the video output hold 7,627. The read scheduler holds 1,898 flops
(twelve 32-bit slot stamps, four start stamps and the counters), the AXI4
master about 1,670 (address and length queues for 8 write and 16 read bursts,
kept for error capture) and the pixel path 1,683. The configuration and status
crossings hold about 1,100. The counts are from each unit's own trial
synthesis and were not measured on the flat netlist.
