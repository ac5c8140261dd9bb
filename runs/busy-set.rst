Stuck entry in a busy set (t17, b36 to b41)
===========================================

With the retire table full and a double-bit entry stuck in way w of a full
set, a miss to the set was not answered while other requests kept reading
the set. Their lookups found w uncorrectable before the install did, so the
install compared against the scrub's corrected row, held or from T2, in
which w is only invalid. It found no error and took w as the lowest invalid
way, and the woken request read w through the stuck cell and missed again.
The hold register now keeps the ways that its scrub found uncorrectable, and
an install whose row comes from the set's latest scrub leaves them out as it
does the ways that its own reads found (commit c40d236). Only the tag
partition's RTL changed, so the quadrant and the changed quadrant keep their
layouts (q42, e33), and the tag partition and both tops were laid out again.

The bench case ``stuck_entry_busy_set`` of ``ecc_tag`` runs 18 cases (fill
latencies of 1 to 40 cycles, a read of the set every 1 to 3 cycles) on a set
of dirty lines, so that the install's writeback shows that it took a valid
way. On the RTL before the mend its first case fails, and on the mended RTL
all twelve runs pass, in the simulator and in the tag's sign-off bench:

::

   ecc_tag, before: ERROR at cycle 25716: line 000000081171 read from memory again while a
                    request accepted before its read in cycle 25672 is open
                    (and nine more re-reads of the line, 44 cycles apart)
   ecc_tag, after:  BENCH PASS
   llc_tag.rtl1:    PASS  bench  15 of 15 items passed, 156 s

Tag partition t17
-----------------

The tag's flow ran from synthesis on the mended RTL in 6 minutes 39 seconds
(commit c40d236). Its pins moved with the netlist, so its LEF differs from
t16's and the top ran again from synthesis, as its stamp requires.

.. list-table:: Tag partition, final report and whole run
   :header-rows: 1

   * - Figure
     - t16 (``llc_tag.s13``)
     - t17 (``llc_tag.s14``)
   * - Setup at SS, final report / sign-off (ps)
     - +10.0 / +9.6
     - +2.8 / +2.0 (``rq_be[3]`` to ``u_queue.arrival_be[3]``)
   * - Hold at FF, final report / sign-off (ps)
     - +5.2 / +4.1
     - +5.5 / +5.0
   * - Placed cells
     - 61,882
     - 63,564
   * - Hold buffers
     - 9,868
     - 11,126
   * - Drop, VDD and VSS
     - 0.33%, 0.35%
     - 0.39%, 0.34%
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (51 minutes)

The x check, the scan shift through its 20 chains and the equivalence of
its routed netlist with the RTL pass (``make tag-xcheck``, ``tag-scan`` and
``tag-eq``).

The tops
--------

The frozen top b36 came from the top's flow, synthesis to its ECO stage, on
t17's and q42's views, and the top on the changed quadrant b37 from b36's
database on e33's views (62.7 minutes for both). b36's final report reads
+3.69 ps of setup and +5.34 ps of hold at FF, with no router marker. b37 missed setup by 4.1 ps on
``scan_out[3]``, which ``u_quad1``'s ``scan_out[0]`` drives 572 um across
the bank through eight BUFx12f repeaters on M6 and M7:

::

   360.2  ^ u_quad1/clk (llc_quad)
   948.2  v u_quad1/scan_out[0] (llc_quad)
   1212.7 v scan_out[3] (out)
   1208.6   data required time (reference u_fillbuf.g_line[0].low_q[27], 671.7 ps, less 365 ps)
   -4.1     slack (VIOLATED)

On b35 the same path read +23.9 ps, with ``u_quad1``'s pin 322.8 ps ahead
of the reference register against 311.5 ps on b37. The tree of b36 is a new
one, and its input paths to the quadrants are also slower (the worst into
``u_quad1`` +17.1 ps against +26.3 ps on b35), so moving the quadrant's
clock alone trades one side for the other through the view. Flat timing,
however, reads a quadrant's outputs 14 to 16 ps later and its inputs about
14 ps earlier than the top does through the quadrant's Liberty view (f12,
and the trial p38 below), so the inputs have room that the view does not
show.

``BALANCE_TAP`` in the stage (``flow/llc_bank_eco/eco.tcl``) therefore
moves the clock pins of ``u_quad1`` and ``u_quad3`` past the leaf buffer
that drives each alone, and the tree buffers that clock nothing but these
two take the cell of ``BALANCE_TAP_CELLS`` that brings the later pin
earliest. The routed repair then mends the inputs' setup and the outputs'
hold in the view. Each trial was judged on the stage's final report, and
two of them by flat timing on the parasitics of a run with ``--only
parasitics`` (p38 and p41), ahead of the whole run:

.. list-table:: The top on the changed quadrant
   :header-rows: 1

   * - Layout
     - Change
     - Final report, setup / hold (ps)
     - ``scan_out[3]``, view / flat (ps)
   * - b37
     - none
     - -4.13 / +5.34
     - -4.1 / not run
   * - b38
     - pins of ``u_quad1`` and ``u_quad3`` past their leaf buffers
     - +12.33 / +3.89
     - +12.3 / -1.2 (p38)
   * - b39
     - as b38, and the buffer that then drives each pin alone sized
     - +13.55 / +5.34
     - +13.6 / not run
   * - b40
     - as b39 with ``u_quad1`` two stages up
     - +8.94 / +5.38
     - +8.9 / not run
   * - b41
     - as b38, and the four tree buffers that clock only the two quadrants
       sized (BUFx6f SLVT, BUFx16f SLVT and two BUFx12f SLVT)
     - +21.26 / +5.34
     - +21.3 / +5.1 (p41)

b40 came out later than b39, because the long wire from ``clkbuf_3_1_0``
to the pin then had no repeater. On b41 ``u_quad1``'s pin arrives at 331.5
ps at SS (``make bank-clock-report``), its inputs read +25.4 ps in the view
and +34.6 ps flat, and its outputs to the trunk +6.0 ps of hold at FF in the
view. p41 passed every flat session (function setup +5.1 ps at SS, hold
+1.7 ps at FF). The frozen top b36 has no such stage: its ``scan_out[3]``
reads +4.6 ps through q42's view, which flat timing would read about 15 ps
worse. It had no whole run and no flat timing.

Sign-off
--------

.. list-table:: Whole runs of this round
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
   * - ``llc_tag.s14``
     - t17 (c40d236)
     - SIGNOFF PASS, 28 checks: setup +2.0 ps, hold +5.0 ps, drop 0.39%
   * - ``llc_quad.s9``
     - q42, unchanged, on the bench with the new case
     - SIGNOFF PASS, 28 checks: setup +8.9 ps, hold +0.0 ps, drop 0.60%
       (18 minutes)
   * - ``llc_quad_eco.s4``
     - e33, unchanged, on the bench with the new case
     - SIGNOFF PASS, 29 checks: setup +3.2 ps, hold +3.0 ps (18 minutes)
   * - ``llc_bank_eco.s5``
     - b41 (a7307e9)
     - SIGNOFF PASS, 30 checks: setup +18.3 ps, from
       ``u_trunk.g_bus[2].code_q[411]`` to an SRAM's ``wd_in[115]``, hold
       +1.8 ps at FF, drop 1.06% VDD and 1.16% VSS, 634.2 mW, DRC on 620 of
       3,100 windows clean (110 minutes)

Flat timing f13, on the data of ``llc_bank_eco.s5``, ``llc_tag.s14`` and
``llc_quad_eco.s4``, meets every session, as p41 did on the same layout:
function setup +5.1 ps at SS on ``scan_out[3]``, hold +1.7 ps at FF on a
path inside a level (the worst crossing reads +12.3 ps), and shift hold
+14.1 ps at SS and +1.7 ps at FF. ``scan_en`` reaches its latest end 2,482
ps after the pin at SS and 1,264 ps at FF. The reports are
``runs/flat/f13_*.rpt``.

.. list-table:: Before and after, the bank on the changed quadrant
   :header-rows: 1

   * - Figure
     - Release 1.1 (b35, ``llc_bank_eco.s4``, f12)
     - Release 1.2 (b41, ``llc_bank_eco.s5``, f13)
   * - Sign-off setup / hold (ps)
     - +11.1 / +4.3
     - +18.3 / +1.8
   * - Flat setup at SS / hold at FF (ps)
     - +0.4 / +3.3
     - +5.1 / +1.7
   * - ``scan_out[3]`` flat (ps)
     - +8.1
     - +5.1
   * - Drop VDD / VSS, power
     - 1.06% / 1.15%, 634.8 mW
     - 1.06% / 1.16%, 634.2 mW
   * - ``axi_clk`` window at the pin, late / early (ps)
     - 39 / 21
     - 23 / 9

The scan shift through the 48 chains of b41, t17 and e33 (``make
bank-eco-scan``) and of b36, t17 and q42 (``make bank-scan``) passes, as do
the x checks of both tops and of the changed quadrant. Hand-off run h6
wrote the views of t17, e33 and b41 (``make handoff-eco
handoff-llc_tag``), and h7 those of b36; every view check passed.
