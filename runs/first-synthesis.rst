First synthesis
===============

Every level was synthesized at full size from its first RTL, at the slow
corner with LVT, RVT and SLVT cells, registers kept as written and the
macros and partitions as black boxes. The counts below are the synthesis
tool's report (``build/<level>/synth/results.rpt``) for the commits named.

.. list-table:: Cells at first synthesis
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Registers
     - Plan
   * - ``llc_quad`` (each of four)
     - e72df37
     - 11,948
     - 3,016
     - 45,000
   * - ``llc_tag``
     - 38acf43
     - 44,556
     - 18,376
     - 40,000
   * - ``llc_bank`` (its own logic, buffers included)
     - 8d3f27e
     - 46,049
     - 14,796
     - 35,000
   * - Bank
     -
     - 138,397
     - 45,236
     - 255,000

The bank comes to 54% of the planned 255,000 cells before layout. The
quadrant is a quarter of its estimate: its function is five macros a way,
one 576-bit read path with eight correction lanes, the merge and the
encoder, and placement adds hold buffers on the macro inputs, the clock
tree and repair (16,402 placed cells in run q1). The tag partition is 11%
over its estimate, mostly the queue's data (11,400 flip-flops) and the
256 x 16 dirty array. The top is 32% over, mostly the fill and writeback
buffers' address registers and compares (about 22,000 cells between them).
Nothing was padded or cut.

``LANES`` is 8. The throughput target needs one line per cycle, and at 4
lanes a line takes two cycles. 4 would also move the quadrant towards a
smaller count, away from the plan, so no value within the accepted range
brings the bank nearer the planned size. The difference stands, and is
listed as open.

The 48 scan chains were first split as five per quadrant, eighteen in the
tag partition and ten at the top. With 3,016, 18,341 and about 14,800
flip-flops that left about 1,600 in each top chain, so the split became
three per quadrant (about 1,005), twenty in the tag partition (about 918)
and sixteen at the top (about 980, chain 47 the AXI domain), in commit
fffbfd6.
