Quadrant late change (e1, e2)
=============================

The late change of the quadrant (the merge takes the corrected word, see
*Quadrant late change*) was run as a layout change on the routed database of
layout q40, which was signed off as ``llc_quad.s4``. The logic of the change
is complete and proved. The layout is not: the router leaves 30 violations in
one spot, and the merge inputs, hung on the port inverters of ``rd_code``,
break the slew limit and the output budget of the read bus. The changed
quadrant is not signed off.

What the change touched
-----------------------

The resynthesized netlist has 10,270 cells and 2,393 registers, against
11,600 and 2,905 for the frozen RTL. The 512 fewer registers are the
``raw9`` bits that were synthesized (bits 64 to 71 of ``raw9`` and
``merge10_code`` were never read). In it each merge register's data input is
``rd_code`` itself, behind the inverter that also drives the port.

.. list-table:: Change to the layout (``eco_changes.rpt``)
   :header-rows: 1

   * - Item
     - Count
   * - merge registers rewired
     - 512, each to the output of its bit's ``rd_code`` port inverter
   * - cells added, spares used, cells resized, cells moved
     - 0
   * - cells removed
     - 1,142: 512 ``raw9`` flip-flops, 8 clock gates, 516 inverters (512 between
       ``raw9`` and the merge registers), 50 clock buffers behind the 8 gates,
       32 repair buffers, 23 hold buffers, 1 slew buffer
   * - nets rerouted
     - 776: 512 merge inputs and 264 scan links closed around removed
       flip-flops (175 straight to an SI pin, 89 through a hold or repair
       buffer)
   * - nets that only lost pins
     - 620, wires kept
   * - nets removed
     - 1,142

Routing
-------

Trial e1 rerouted every net whose pins changed, 1,396 in all. Incremental
global routing ended with 492 gcell edges over their adjusted capacity,
nearly all on the east band between the read ports and the merge registers.
Detailed routing ran 21 minutes and stopped with 33 violations, all at
x = 202 to 204 um, y = 66 to 74 um, and a second call from its wires ended at
22. The extraction of the flow's final report refuses a layout with shorts,
so the rule for the database stopped there.

Most of those 1,396 nets were nets of ``raw8`` and the scan enable that had
only lost a load, and they run through the crowded logic of the correction.
Trial e2 keeps the wires of nets that only lost pins and reroutes 776. The
route took 7 minutes, but three calls ended at 82, 30 and 30 violations in
the same spot (20 shorts, 7 end-of-line keep-outs, 3 others). The spot lies
in the port logic of slice 7, beside the clock pin (y = 71.5 um) at the mouth
of the east channel. 21 of the 776 rerouted nets cross it, 16 of them merge
inputs of slice 7, among 481 nets in all.

.. list-table:: Further detailed routing on the database of e2 (trials, not kept)
   :header-rows: 1

   * - Trial
     - Violations at the end
   * - another call
     - 22 after e1's 33, 30 after e2's 30
   * - another call with ``-or_seed 7``
     - 30
   * - wires of the nets at the violations destroyed (33 nets)
     - 36
   * - every wire whose guide lies within 2 um of a violation destroyed (1,196)
     - 50
   * - the router's own off-track option
     - 35 when stopped

Timing and electrical rules
---------------------------

Sign-off run ``llc_quad_eco.c1`` (``--only frozen,slack,electrical,equiv,rtl``,
with ``-D layout=`` naming the flow's DEF of e2, since the rule stops before
it copies it) read that DEF, 30 violations and all, since its own extraction
accepts it::

   FAIL  electrical   9 of 13 items passed, 122 s
           fail slew/func/SS: 105 pins over; worst g_slice[5].u_slice.merge10_code[29]$_DFF_P_/D 0.2962 ns (at most 0.2)
   FAIL  slack        35 of 36 items passed, 122 s
           fail output_setup/func/SS: -0.019502 ns (at least 0), g_slice[5].u_slice.rd_code[40]$_DFF_P_/QN to rd_code[400]; 24 of 596 endpoints miss, by 0.185 ns in all

.. list-table:: Timing, frozen and changed
   :header-rows: 1

   * - Layout
     - Setup (ns, SS)
     - Hold (ns)
     - Slew misses
     - Router violations
   * - q40, run ``llc_quad.s4``
     - +0.0051
     - +0.0020
     - 0
     - 0
   * - e2, run ``llc_quad_eco.c1``
     - -0.0195 (24 read-bus outputs)
     - +0.0021
     - 105 pins (SS)
     - 30

Both misses have one cause. Each ``rd_code`` port inverter is an ``INVx1``
that drove only its port buffer, and now drives up to 77 um of wire to the
merge register as well (33 um on average). The merge registers' own paths
have a whole cycle to spare. A separate inverter beside each ``rd_code``
register, fed from its QN, would leave the port paths as they were and drive
the long wire on its own, at the price of 512 added cells, which the bound
``cells_added = 0`` does not allow yet. The same inverters would not ease the
router's spot, whose exit demand is one net a bit either way.

Equivalence
-----------

``make quad-eco-eq`` proved the database of e2 equal to the patched RTL
(exit 0, 52 s, mode replace with registers free, ``scan_en`` held at 0), as
it had e1's. ``make quad-eco-eq-mutant`` then turned one ``XOR2`` of the
checked netlist into an ``XNOR2`` (``_14414_``), and the same job found the
difference at ``u_way0.u_check.u_ram.wd_in[61]``, as it must.
A netlist that keeps the ``raw9`` registers, made by hand from the frozen
netlist with the same 512 merge inputs, was proved equal by the same job, so
equivalence does not decide between keeping and removing them (*Quadrant late
change*, section Removing versus keeping ``raw9``). In run c1 the checks
``frozen`` (7 of 7, with 1,142 cells let off placement and 570 off the clock
tree), ``equiv`` (6 of 6, against the resynthesized netlist) and ``rtl`` (7 of
7, 209 of 10,296 points on random cycles) passed. The verdict of c1 is
SIGNOFF FAIL on slack and electrical.

.. list-table:: Figures of the change in run c1 (goals were not judged)
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_removed``
     - 1,142
     - 1,032 to 1,142
   * - ``cells_resized``, ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 7,044
     - at most 1,396, missed

The router moved the wires of 6,268 nets beyond the 776 it was given, in its
three calls over the east band.

Not run
-------

- ``quad-eco-gds`` and ``quad-eco-abstract``: the rule for the database
  stops where the flow's final report refuses to extract, so neither the GDS
  nor the views exist, and the check that the new LEF equals the frozen one
  has not been seen to fail or pass.
- The whole sign-off run ``llc_quad_eco.s1``, and with it the bench, the
  gate-level runs, DRC, LVS, IR drop and the goals of the change.
- The scan shift test on the changed chains.
