Quadrant late change (e1 to e9)
===============================

The late change of the quadrant (the merge takes the corrected word, see
*Quadrant late change*) was run as a layout change on the routed database of
layout q40, rebuilt from the committed files and signed off as
``llc_quad.s4``. The logic of the change is complete and proved. Layout e9
routes clean, keeps the frozen LEF and the port budgets of the read bus, and
passes every check that was run on it but setup and slew: the nets that had
to be routed anew through the full band near the ports took detours, and 7
endpoints miss setup by up to 42.0 ps. The changed quadrant is not signed off.

What the change touched
-----------------------

The resynthesized netlist has 10,270 cells and 2,393 registers, against
11,600 and 2,905 for the frozen RTL. The 512 fewer registers are the
``raw9`` bits that were synthesized (bits 64 to 71 of ``raw9`` and
``merge10_code`` were never read). In it each merge register's data input is
``rd_code`` itself, behind the inverter that also drives the port.

.. list-table:: Change to the layout in e9 (``eco_changes.rpt``)
   :header-rows: 1

   * - Item
     - Count
   * - merge registers rewired
     - 512, each to an inverter of its own fed from its ``rd_code``
       register's ``QN``
   * - drivers
     - 316 ``INVx1``, 190 ``INVx2``, 6 ``INVx3``, of which 2 ``INVx1`` are
       spares (``spare_4_2``, ``spare_9_2``) and 510 are new
   * - cells removed
     - 1,142: 512 ``raw9`` flip-flops, 8 clock gates, 516 inverters (512 between
       ``raw9`` and the merge registers), 50 clock buffers behind the 8 gates,
       32 repair buffers, 23 hold buffers, 1 slew buffer
   * - cells resized, cells moved
     - 0
   * - nets whose pins changed, routed anew
     - 1,903: 512 driver nets, 512 ``rd_code`` outputs, 264 scan links closed
       around removed flip-flops (7 nets are in two of these groups) and 622
       nets that only lost pins
   * - nets over a new cell's pin, routed anew
     - 1,689
   * - nets removed
     - 1,142

Cause
-----

In c1 (layout e2) each ``rd_code`` port inverter, an ``INVx1`` that drove only
its port buffer, also drove up to 77 um of wire to its merge register. That
cost the read bus 19.5 ps at its outputs and broke the slew limit at 105
merge inputs. The router's 30 violations lay at x = 202 to 204 um,
y = 66 to 74 um, under the south-east corner of ``u_way3.u_check``, where the
east channel opens into the band and the clock pin enters. The band under
the macro columns is the only way east and west, and at x = 203 um the
frozen layout fills 85 to 95% of the M4 tracks from y = 56 um up to that
corner. The merge inputs of slice 7 cross it: 29 of its merge registers lie
on the other side of x = 203 um from their ``rd_code`` registers, and 17
stand in the channel itself.

The figure ``nets_rerouted`` of c1, 7,044, counts every net whose wires
differ. Besides the 776 nets that the stage rerouted it held the 1,142
removed nets, the 620 nets that only lost pins, whose wires the router's
incremental session takes as soon as their pins change in it (warning
GRT-1278 of e2), and the neighbours that the detailed router moved.

Trials
------

Each trial was judged at global route first (overflow, and the changed nets
whose guides cross the corner), then by detailed routing.

.. list-table:: Trials on the frozen q40 database
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e3
     - a driver of its own for each merge register, beside its ``rd_code``
       register
     - 361 gcell edges over at global route (e2: 492); 128 and 92 violations
       after two detailed routes
   * - e4
     - e3, with the removals made ahead of the incremental session, so that
       nets that only lost pins keep their wires
     - 331 edges over, 1,283 nets in the session instead of 1,903, 41 changed
       nets through the corner; 99 and 63 violations, again at the corner
   * - e5
     - e4, with the drivers kept out of the box 200 to 206 um by 64 to 74 um
     - no driver in the corner, 29 changed nets through it; 59 violations
       after one detailed route, and 50 after two with the router's own
       marker mending after each
   * - e6
     - e5, with the 253 nets whose wires cross the corner routed anew
     - 47 violations after one detailed route
   * - e7
     - e5's edits, routed in a session of their own with every other net held
       as special wire; nets with wire on M1 to M3 over a new cell routed anew
     - 0 violations in routing, but 724 minimum-area faults on the dead ends
       of the held nets that had only lost pins
   * - e8
     - e7, with the nets that lost pins routed anew too
     - clean; the flow's summary -138.6 ps at SS without timing in the
       session and -75.7 ps with it, with 4,387 um more wire on the nets that
       q40 had
   * - e9
     - e8, with only the nets over a new cell's pin (not its whole outline)
       routed anew
     - clean, -62.9 ps, 4,044 um more wire on the nets that q40 had (the
       longest detour 156 um); kept

Tried on the way and not kept: only the nets with wire on M1 and M2 over a
new pin routed anew (1,373; 6 violations after three calls), the nets over
new cells left free with their
wires (56 violations, all at the corner), the router's violations of e5
routed again with all else held (1,189 nets within 1 um of them; 119
violations), global routing without capacity limits (15,677), the drivers'
nets routed after the others (2,777, their pins shut in) and the nets that
only lost pins left free with their wires (19).

Fix
---

Each merge register now has an inverter of its own, fed from its ``rd_code``
register's ``QN`` and placed beside that register, so that the port inverter
keeps its load and the long wire hangs on the new inverter. Drivers are
sized by the distance to their register (``INVx1`` up to 35 um), and a spare
inverter is taken where one lies within 5 um. The changed nets, and the nets
whose wire lies over a new cell's pin, are routed in a session of their own
with every other net held as special wire, and only their wiring is spliced
into the stage's DEF. The frozen layout's other 21,031 nets keep their wires
exactly, and ``nets_rerouted`` follows from the stage's lists. The new LEF is
compared with the frozen one pin for pin, since the layout read back from
DEF lists the supply pins first.

Check runs
----------

Check run ``llc_quad_eco.c2`` (``--only frozen,goals,slack,electrical,routing,
antenna,parasitics,placement``) on e9::

   FAIL  electrical   7 of 13 items passed, 55 s
           fail slew/func/SS: 32 pins over; worst rebuffer13050/A 0.3266 ns (at most 0.2), rebuffer13022/A 0.2995 ns (at most 0.2)
   FAIL  slack        35 of 36 items passed, 56 s
           fail setup/func/SS: -0.041954 ns (at least 0), g_slice[5].u_slice.raw8[64]$_DFF_P_/QN to g_slice[5].u_slice.rd_ue$_DFF_P_/D; 7 of 7331 endpoints miss, by 0.1408 ns in all
   PASS  frozen       7 of 7 items passed, 58 s
   PASS  routing      6 of 6 items passed, 133 s
   PASS  goals        8 of 8 items passed, 0 s

The output items of slack passed (``output_setup/func/SS`` +37.6 ps, worst on
a scan output), so the read bus has its budget back. Of the 32 pins over the
slew limit at SS, 24 are on nets of the frozen layout that were routed anew
round the held wiring, most of them inputs of repair buffers, and the failing
paths run through them. The other 8 are 7 merge inputs and one new driver's
output (worst 0.2805 ns at ``g_slice[5].u_slice.merge10_code[34]``), whose
wires took detours too, so that the 35 um drive length, taken from the
distance between the registers, was too long for them.

Check run ``llc_quad_eco.c3`` (``--only equiv,rtl,structure,drc,lvs,grid,macros,
ir,clocks,size,crossings,corners,sdc,constrained,exceptions``) passed 13
checks, DRC (110 of 550 windows, as the deck draws them) and LVS among them,
and failed ``grid`` and ``ir``: 189,510 supply pins of fill and new cells were
on no net, since DEF keeps no rules of global connection. The last step of
the stage now sets them again, and check run ``llc_quad_eco.c4`` repeated the
layout checks on the rebuilt e9.

Check run ``llc_quad_eco.c4`` (``--only frozen,goals,placement,routing,
parasitics,slack,electrical,grid,ir,power,drc,lvs``) on the rebuilt e9 passed
10 checks, ``grid`` and ``ir`` now among them (0.62% on ``VDD``, 0.56% on
``VSS``, against 0.75%; 129.1 mW at TT), and failed slack and electrical with
the figures of c2::

   PASS  grid         7 of 7 items passed, 62 s
   FAIL  slack        35 of 36 items passed, 67 s
           fail setup/func/SS: -0.041954 ns (at least 0), g_slice[5].u_slice.raw8[64]$_DFF_P_/QN to g_slice[5].u_slice.rd_ue$_DFF_P_/D; 7 of 7331 endpoints miss, by 0.1408 ns in all
   PASS  drc          3 of 3 items passed, 510 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL llc_quad_eco (not signed off): 10 passed; failed: slack, electrical

.. list-table:: Frozen and changed
   :header-rows: 1

   * - Layout and run
     - Setup (ns, SS)
     - Read-bus outputs (ns, SS)
     - Slew misses (SS)
     - Router violations
     - ``nets_rerouted``
   * - q40, ``llc_quad.s4``
     - +0.0051
     - met
     - 0
     - 0
     - (start)
   * - e2, ``llc_quad_eco.c1``
     - -0.0195
     - -0.0195 (24 outputs)
     - 105
     - 30
     - 7,044
   * - e9, ``llc_quad_eco.c2``
     - -0.0420 (7 endpoints)
     - +0.0376
     - 32
     - 0
     - 4,615

.. list-table:: Figures of the change in c2
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``cells_added``
     - 510
     - 510
   * - ``cells_removed``
     - 1,142
     - 1,142
   * - ``cells_resized``, ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 4,615
     - at most 4,734

``nets_rerouted`` lies 119 under its bound: those nets of the two routed
groups, and removed nets, whose wires came out as before or which had none.

Equivalence and scan
--------------------

``make quad-eco-eq`` proved the final database of e9 equal to the patched RTL
(exit 0, 42 s, mode replace with registers free, ``scan_en`` held at 0), and
``make quad-eco-eq-mutant`` found the changed ``XOR2`` (``_14414_``) at
``u_way0.u_check.u_ram.wd_in[61]``. ``make quad-eco-scan`` shifted through
the three closed chains of the changed database (759, 732 and 902
flip-flops, the first inverted) and passed. With ``SCAN_EDIT`` tying one
scan input of the netlist to ``scan_en`` it failed, one chain of three.

Not run
-------

- The whole sign-off run ``llc_quad_eco.s1``, since slack and electrical
  fail; with it the bench, the gate-level runs, coverage, mutants and the
  record.
- The top on the changed quadrant, and its hand-off views.
