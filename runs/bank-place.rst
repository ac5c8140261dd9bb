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

Run b2 (commit 1ed2cd3) is the fix. With ``scan_en`` held at 0 in the
function SDC the scan-enable paths went. The top now reads the quadrant's
own abstract, and its sixteen chains are stitched by location (32 to 46
with 980 clk flip-flops each, 47 with the 96 axi_clk flip-flops). The
near-way row blocks M1 to M4 across 130 um of the 187 um trunk, level with
the south quadrants' pins, so the write bus, the south read buses and the
near datapath cross it on M6; the router's per-gcell rounding also turned
the 25% reserve on M6 and M7 into 32 to 33%. Partial blockages (50%) over
the row's channels and under the tag partition during global placement,
read-bus registers held beside their quadrant's pins, and a 0.15 reserve
on M6 and M7 for global routing only took the overflow from 17,874 to 174.
Moving the near row instead made it worse (26,828 against the tag, 21,862
at the south edge).

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Utilization
   * - b1
     - -124.6
     - -420
     - +3.2
     - 17,874
     - 85.5%
   * - b2
     - -42.5
     - -901
     - +4.9
     - 174
     - 85.7%

The worst paths of b2: ``wb_ready`` to ``u_wbbuf.next_addr`` -42.5 ps (337 ps
of logic behind the 455 ps port budget), the near merge into the near check
macro -23.5 ps, the tag partition's ``scan_out`` and a quadrant's
``scan_in`` over 475 to 572 um -21.2 and -15.4 ps, and ``u_quad3`` write data
-16.0 ps. The placed slack of the same setup varies between runs (+17.8 to
-101.9 ps). The remaining overflow lies at the near row's central channel
and over the tag's east edge at the north-east quadrant's pins. No clock
tree or routing was run.
