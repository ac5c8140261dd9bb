Quadrant floorplan
==================

Run q1 (commit e72df37, ``make quad-place``) placed the quadrant at full
size: 16,402 cells (70 spares among them) and 8,253 taps and end caps,
47.0% utilization counting macros and taps, slow-corner WNS +22.0 ps and
TNS 0 after the flow's repair with ideal clocks, fast-corner hold +1.9 ps.
The worst path is the ``rd_ce`` register to its output port. Scan: five
chains of 603 or 604 flip-flops at that commit (three since fffbfd6).
SLVT 4.4% of the cells.

Arrangement. The twenty macros stand in nine columns no taller than two
256x128: eight columns of data macros, paired so that each pair holds the
words of one lane slice for the four ways with pins facing a shared
channel, and one column of the four check macros. The columns hang from the
north edge over a macro-free band along the south edge, which carries the
slices' horizontal wires to the pins (the macros block M1 to M4, and M5 is
vertical). All 1,224 pins lie on M2 and M4 in the lowest quarter of the
east edge. Keeping the pins level with the band took the congestion
estimate's worst spot from 121% to 108%.

Outline. Run q1 used 255.312 x 233.28 um: nine columns (150.5 um), four
channels whose rows stay at least 14 um wide after 1 um halos (16.2 um
each, since a shorter row gets no tap), and a further 40 um strip along the
east edge. The plan's strip is the band along the pin end of the columns,
which the south band already provides, so the east strip is not needed
and the width comes back to the plan's 214 um. The top's placement (run b1)
needs the quadrant at 214.272 x 241.92 um, which is the next quadrant run.

Congestion. A trial global route of the placed database left 395
overflowed tracks, most of them at the pins. Spreading the pins over 58%
of the edge stranded logic and overflowed by 8,676, so the pins stayed low.

Outline at 214.272 x 241.92 um (runs q11 to q22). The nine columns take
150.48 um and four channels whose rows keep 14 um after 1 um halos would
need 64 um, more than the width leaves before the check column gets any
room. With a 3.3 um gap for the check column (q13) the router found 442
nets needing 126 tracks there and setup after the tree was -262 ps. The
arrangement kept is four 13.0 um channels, an 11.8 um opening with rows
east of the check column, 0.4 um halos beside the pin edges, and the
check-bit registers held in the opening at 20% density. The rows are
12.1 um, and every row piece has a tap at each end, since the flow uses the
tap as its end cap. Channels of 12 um overflowed (476 nets for 436 tracks in
channel 0), so the arrangement is at its width limit.

.. list-table:: Quadrant runs at 214.272 x 241.92 um
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - After the tree
     - Overflow
   * - q13
     - 15.12 um channels, 3.3 um gap
     - +48.9
     - setup -261.7, hold -233.8
     - 16,517
   * - q14
     - 13 um channels, 11.8 um opening
     - +47.7
     - setup -0.02, hold +1.9
     - 2,373
   * - q18
     - opening held to 20% density
     - +56.3
     - setup +0.05, hold -7.7
     - 387
   * - q22
     - 0.15 route margin on M2 to M5, clean rerun (commit aecdf5e)
     - +56.3
     - setup +0.05, hold -7.7
     - 29

Run q22 placed at 54.3% with TNS 0 and hold +2.0 ps. The input registers
next to the pins (commit 953c6e7) removed the command, reset and write-bus
misses of the 255 um runs. Global routing stops with 29 edges one track
over, at the port registers (x 200 to 203 um, y 25 to 65 um) and at the
mouths of channels 0 and 2; the 0.15 margin leaves detailed routing less
room. Hold after the tree misses by 7.7 ps at the fast corner on the
write-bus and command inputs (TNS -207 ps).

Utilization. The RTL is about a quarter of the planned 45,000 cells, so
the 62% target is out of reach at any outline that holds the macro
arrangement: run q22 is at 54.3%. This is listed as open.
