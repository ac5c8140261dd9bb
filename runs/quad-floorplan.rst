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

Utilization. The RTL is about a quarter of the planned 45,000 cells, so
the 62% target is out of reach at any outline that holds the macro
arrangement: at 62% the quadrant would be about 177 um tall, leaving a
9 um band under the columns. This is listed as open.
