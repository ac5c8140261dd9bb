Top placement
=============

Run b1 (commit 8d3f27e, ``make NUM_CORES=4 bank-place bank-report``)
placed the top at full size with the tag partition's views from run t1 and
stand-in quadrant views written from the RTL ports (no timing arcs, so
paths into and out of the quadrants are not timed in this run): 65,090
cells, 85.5% utilization, setup WNS -124.6 ps, hold +3.2 ps, SLVT 7.2%.

Outline. The first outline, 594 x 475.2 um, left 19.44 um lanes beside the
tag partition, and the trial global route overflowed by 65,045 with 6.9%
of the die over 100%. Widening the lanes to the planned 30 um gives
615.168 x 492.48 um at 1.249:1, with the quadrants 214.272 x 241.92 um and
an 8.64 um channel between north and south quadrants. Overflow fell about
fourfold.

Failing paths. Only function-mode scan ports miss: ``scan_en`` -124.6 ps,
``scan_in`` -46.6 ps and ``scan_out`` -41.1 ps, 390 to 490 um from the
west edge. ``scan_en`` is a static 0 in function mode and is held there by
case analysis in the function SDC from the next run. Every datapath path
of the top meets.

Congestion. Global routing overflows by 17,874 (M6 8,342, M7 4,818), 3.2%
of the die over 100%, tightest 157% at the tag partition's south edge.
Three quarters of it lies between the near-way row and the tag's south
edge, where the vertical buses climb to M7 and the tag's south pins sit,
and a fifth in the east lane beside the north-east quadrant's pins. This
is the next fix at the top.

Not run: the top's 16 scan chains are not stitched yet, and no clock tree
or routing was run.
