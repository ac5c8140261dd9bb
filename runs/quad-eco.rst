Quadrant late change (e1 to e31)
================================

The late change of the quadrant (the merge takes the corrected word, see
*Quadrant late change*) was run as a layout change on the routed database of
layout q40, rebuilt from the committed files and signed off as
``llc_quad.s4``. The logic of the change is complete and proved. Layout e31
routes clean, keeps the frozen LEF and every port budget, and meets setup
and hold at every corner; whole run ``llc_quad_eco.s1`` gives SIGNOFF OPEN,
with 28 checks passed and the slew limit missed at 14 merge-register inputs
(pending). Layout e16 before it missed output setup by 32.1 ps on five
outputs and the slew limit at 41 pins, and e9 missed setup by 42.0 ps inside
the quadrant. The top on the changed quadrant's views, layout b25, balances
the partitions' clock pins again and keeps setup in hand for flat timing (below).

What the change touched
-----------------------

The resynthesized netlist has 10,270 cells and 2,393 registers, against
11,600 and 2,905 for the frozen RTL. The 512 fewer registers are the
``raw9`` bits that were synthesized (bits 64 to 71 of ``raw9`` and
``merge10_code`` were never read). In it each merge register's data input is
``rd_code`` itself, behind the inverter that also drives the port.

.. list-table:: Change to the layout in e16 (``eco_changes.rpt``)
   :header-rows: 1

   * - Item
     - Count
   * - merge registers rewired
     - 512, each to an inverter of its own fed from its ``rd_code``
       register's ``QN``
   * - drivers
     - 316 ``INVx1``, 190 ``INVx2``, 6 ``INVx3``, of which one ``INVx1`` is
       a spare (``spare_4_2``) and 511 are new; 10 of the ``INVx2`` were
       placed and routed as ``INVx1``
   * - cells removed
     - 1,142: 512 ``raw9`` flip-flops, 8 clock gates, 516 inverters (512 between
       ``raw9`` and the merge registers), 50 clock buffers behind the 8 gates,
       32 repair buffers, 23 hold buffers, 1 slew buffer
   * - cells resized, cells moved
     - 0
   * - nets whose pins changed, routed anew
     - 1,902: 512 driver nets, 512 ``rd_code`` outputs, 264 scan links closed
       around removed flip-flops (7 nets are in two of these groups) and 621
       nets that only lost pins
   * - nets in the way of a new pin, routed anew
     - 2 (1,689 in e9, which cleared every net with wire over a new pin)
   * - nets removed
     - 1,142

Layout e31 changed the same cells, with the drivers' sizes of the table
below. Whole run ``llc_quad_eco.s1``
measured ``cells_added`` 511, ``cells_removed`` 1,142, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 3,044, within the goals.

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

Detours of e9 (e10 to e16)
--------------------------

Cause
~~~~~

Wire lengths of e9, net by net against q40, put the detours on the nets that
e9 routed anew only because they had wire over a new pin. Those 1,689 nets
gained 4,978 um in all, 131 of them more than 10 um (``net12920`` from 28 to
184 um), while the frozen nets whose pins changed lost 935 um between them.
The failing path of c4 runs through one of them (``net3398``, from 71 to
182 um). The stage cleared every net with wire on M1 to M3 within 0.1 um
of a new pin, although a pin needs only one free M2 track over it, and the
nets so freed went round the held wiring where the new drivers' wires had
taken their tracks.

Trials
~~~~~~

Each trial was routed in the held session on the frozen q40 database and
judged by its router violations, then by a timing of the spliced DEF on
extracted wires, and the kept ones by check runs.

.. list-table:: Trials after e9
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e10
     - new cells on sites clear of held wiring (M1 and V1 off the cell, two
       free M2 tracks over each pin), so that only nets truly in the way are
       cleared
     - 6 nets cleared; 87 violations after three calls, at x = 200 to 210 um,
       y = 50 to 75 um, where the long wires of slices 4 to 7 leave their
       drivers (32 gcell edges over by one track there)
   * - e11
     - e10, with global routing's capacity cut by 30 to 40% in the box
       195 to 214 um by 40 to 76 um and the keep-out box widened to x = 210 um
     - clean, but the nets that only lost pins were pushed out of the box
       (``net17579`` from 66 to 262 um), and the worst setup stayed near
       -58 ps
   * - e12
     - the frozen nets routed first, with the free tracks over the drivers'
       outputs shut, then the drivers' nets
     - frozen nets clean; 130 to 411 violations on the drivers' nets, spread
       over the east end of the band
   * - e13
     - e11, with each frozen net guided along its old path
     - 35 to 43 violations in the keep-out corner
   * - e14
     - e13, with the keep-out box over slice 7's port logic, 195 to 214 um by
       55 to 76 um
     - clean; setup inside the quadrant met (c5), but slice 7's ``rd_code``
       outputs, whose drivers now stood outside the box, detoured up to
       160 um
   * - e15
     - e14, with a straight corridor from each pin that a frozen net gained
       to its old path, and nets still in violation given their global
       routes back
     - clean in one call
   * - e16
     - e15, with a new ``INVx1`` that drives more than 50 um of routed wire
       swapped for ``INVx2`` in place where the next site is free
     - 10 of 32 such drivers; kept

Tried on the way and not kept: a drive length of 20 um (137 drivers of
``INVx3`` and ``INVx4`` crowd the east end, 159 violations) and a repair
round on the routed database. That round ran ``repair_design`` and
``repair_timing`` on the extracted wires with every frozen cell
``dont_touch``, so that only the new drivers were sized and only buffers were
added (59 buffers and 22 sizings on e14, 19 and 15 on e15 with the keep-out
box left alone). Routing its 144 and 57 changed nets again in the held
session left 97 to 158 violations in the band, so the stage has no repair
round.

Fix
~~~

Each new cell now takes the nearest site within 10 um where the router
reaches its pins without moving held wiring, and only a net that is still in
the way loses its wire (2 nets in e15). The frozen nets
that are routed anew keep to their old paths: the stage writes their old
shapes, the held session puts them in place of the global route as guides,
and a net that gained pins also gets a corridor to each new pin and its
global route. Global routing cuts the capacity of the east end of the band,
so that the new drivers' wires, which have slack to spare, take the detours.
The keep-out box now covers slice 7's port logic. Before fill, a new
``INVx1`` whose routed wire is longer than the 50 um it was sized for takes
``INVx2`` in place, whose pins have the same shapes.

.. list-table:: Frozen nets routed anew, wire against q40
   :header-rows: 1

   * - Layout
     - Nets
     - Wire gained
     - Over 10 um
     - Longest detour
   * - e9, nets over new pins
     - 1,689
     - 4,978 um
     - 131
     - 156 um
   * - e15, nets that only lost pins
     - 621
     - 532 um
     - 9
     - 55 um
   * - e15, nets that gained pins
     - 769
     - 2,678 um
     - 61
     - 154 um

Check runs on e15 and e16
~~~~~~~~~~~~~~~~~~~~~~~~~

Check runs ``llc_quad_eco.c5`` and ``c6`` (``--only slack,electrical``) read
the spliced DEFs of e14 and e15 before fill (``-D layout``). Check run
``llc_quad_eco.c7`` (``--only frozen,goals,slack,electrical,routing,antenna,
parasitics,placement``) read the built e15::

   FAIL  electrical   7 of 13 items passed, 50 s
           fail slew/func/SS: 53 pins over; worst eco_cell_471/A 0.3932 ns (at most 0.2), g_slice[7].u_slice.rd_code[10]$_DFF_P_/SI 0.369 ns (at most 0.2)
   FAIL  slack        35 of 36 items passed, 51 s
           fail output_setup/func/SS: -0.032074 ns (at least 0), g_slice[7].u_slice.rd_code[24]$_DFF_P_/QN to rd_code[528]; 5 of 596 endpoints miss, by 0.08716 ns in all
   PASS  frozen       7 of 7 items passed, 55 s
   PASS  routing      6 of 6 items passed, 134 s
   PASS  goals        8 of 8 items passed, 0 s

``setup/func/SS`` passed at +5.9 ps (``scan_in[1]`` to a scan input), hold at
+0.6 ps (FF), and output setup passed at TT (+59.0 ps) and FF. Placement and
parasitics passed, antenna has no rules in the kit. The goals held at
``cells_added`` 511 and ``nets_rerouted`` 3,046.

Check run ``llc_quad_eco.c9`` repeated c7 on e16, with the same slack and
goals and 41 slew pins at SS (11 at TT, 1 at FF)::

   FAIL  electrical   7 of 13 items passed, 48 s
           fail slew/func/SS: 41 pins over; worst eco_cell_471/A 0.3932 ns (at most 0.2), g_slice[7].u_slice.rd_code[10]$_DFF_P_/SI 0.369 ns (at most 0.2)
   FAIL  slack        35 of 36 items passed, 49 s
           fail output_setup/func/SS: -0.032074 ns (at least 0), g_slice[7].u_slice.rd_code[24]$_DFF_P_/QN to rd_code[528]; 5 of 596 endpoints miss, by 0.08716 ns in all

.. list-table:: Slew pins at SS
   :header-rows: 1

   * - Pins
     - c7 (e15)
     - c9 (e16)
     - Cause
   * - merge inputs and new driver outputs
     - 30
     - 18
     - drivers whose wires the cut pushed out of the east end grew to 75 to
       184 um; 8 ``INVx2`` over 145 um, and ``INVx1`` with no free site
       beside them
   * - slice 7's ``rd_code`` outputs (driver inputs, ``QN``, scan and port
       inverter inputs)
     - 23
     - 19
     - nets that gained a driver outside the keep-out box, up to 16 um from
       the register, and still detour (``_00529_`` from 2 to 156 um)
   * - other frozen nets
     - 0
     - 4
     - ``_20053_``, ``rebuffer8473`` and a scan input, not traced

.. list-table:: Frozen and changed
   :header-rows: 1

   * - Layout and run
     - Setup (ns, SS)
     - Output setup (ns, SS)
     - Slew misses (SS)
     - Router violations
     - ``nets_rerouted``
   * - q40, ``llc_quad.s4``
     - +0.0051
     - met
     - 0
     - 0
     - (start)
   * - e9, ``llc_quad_eco.c4``
     - -0.0420 (7 endpoints)
     - +0.0376
     - 32
     - 0
     - 4,615
   * - e14, ``llc_quad_eco.c5``
     - met
     - -0.0826 (13 outputs)
     - 99
     - 0
     - not run
   * - e15, ``llc_quad_eco.c7``
     - +0.0059
     - -0.0321 (5 outputs)
     - 53
     - 0
     - 3,046
   * - e16, ``llc_quad_eco.c9``
     - +0.0059
     - -0.0321 (5 outputs)
     - 41
     - 0
     - 3,046

Check run ``llc_quad_eco.c8`` (``--only equiv,rtl,structure,drc,lvs,grid,
macros,ir,power,clocks,size,crossings,corners,sdc,constrained,exceptions``)
passed all 16 checks on e15: DRC on 110 of 550 windows, LVS, equivalence
with the patched RTL (185 s), the RTL's random runs, and drop of 0.61% on
``VDD`` and 0.56% on ``VSS`` (129.1 mW at TT). Check run
``llc_quad_eco.c10`` repeated them on e16, and all 16 passed again (DRC in
520 s).

Open
~~~~

The new nets still over the limit need a buffer or a stronger driver and a
route of their own, which the band did not give the repair round. Slice 7's
outputs need their drivers back beside the registers, which the corner's
tracks did not allow in e13, and ``net17630``, one of the two cleared nets,
took a 152 um detour without an old path of its own.

Slice 7's outputs and the drivers' slew (e17 to e31)
----------------------------------------------------

Cause
~~~~~

In e16 each driver of a register inside the keep-out box stood on the box's
west edge, beside the merge register's side, so the ``rd_code`` net that fed
it had to cross the box sideways. The held wiring there fills M2 and M4, the
only horizontal layers below the quadrant's top layer, and ``_00529_``
(``rd_code[24]``'s ``QN``, 2 um in q40) went down M5 to y = 5 um, west and
up again: 156 um for 18 um, 28 fF on an ``SDFHx1``, 0.39 ns of slew and the
worst output path. The same nets' vertical crossings were short: drivers
placed on the box's lower or upper edge got 9 to 27 um. The slew left on the
merge inputs was on drivers' own nets, sized by the direct distance to their
registers and routed two to three times as long round the band's east end.

Trials
~~~~~~

Each trial was run in a folder of its own from the frozen q40 database, with
the committed scripts of its time, and judged by router violations, then by
check runs of slack and electrical (``-D layout``).

.. list-table:: Trials after e16
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e17
     - drivers in the box go straight up or down to its edge
     - 98 violations, 35 of them at the macro's corner (x 200 to 205 um,
       y 65 to 75 um), from drivers moved up beside ``u_way3.u_check``
   * - e18
     - e17, but down wherever a macro stands over the column
       (``QUAD_ECO_MACRO_MARGIN``)
     - clean; longest ``rd_code`` net 61 um instead of 156 um; output setup
       -9.4 ps on one output, 34 slew pins (``llc_quad_eco.c11``)
   * - e19
     - drivers beside their registers inside the box, horizontal tracks
       there cut by 90% in global routing
     - 127 violations
   * - e20
     - e18, then a second held session for the 87 drivers whose routed wire
       wanted a larger size, each moved to a clear site
     - 1,595 violations over the band's east end
   * - e21
     - e18 with up to three passes, each sizing the drivers for the routed
       wire of the pass before (50 um a step)
     - passes 1 and 2 clean, pass 3 left 26 violations
   * - e22
     - obstructions keeping new wires one track from the clock trunk's
       M4 and M5 wires (the trunk lost its spacing rule as held wiring)
     - 474 violations against the obstructions, then 146 with them on the
       free side only
   * - e23
     - e21 at 60 um a step
     - clean in every pass; output setup met, setup +4.5 ps, hold +0.4 ps,
       14 slew pins (``llc_quad_eco.c12``)
   * - e24
     - e23 with six passes
     - pass 5 left 3 violations and pass 4 was kept; output setup -9.5 ps,
       14 slew pins (``llc_quad_eco.c13``)
   * - e25
     - e18 with the trunk's obstructions outside the crowded box only
     - clean; the clock-to-output of ``scan_out[0]`` 491.8 ps against
       492.0 ps without them, so not kept
   * - e29
     - e31's passes, then the 31 drivers whose load slew passed 180 ps moved
       to clear sites at their size and routed in a second held session
     - 102 violations on those drivers' nets in the band
   * - e31
     - e23 with the larger sizes taken in place (45 um a step) where the
       pins allow
     - kept (commit 31b2848)

Fix
~~~

A driver whose place falls in the keep-out box goes straight down to the
box's lower edge, or up where its register lies above and no macro stands
over the column. The stage runs up to three passes: after each, a driver
whose routed wire is longer than 60 um a step of drive is listed with the
size it needs, and the next pass starts again from the frozen database with
those sizes. A pass that does not route clean would be dropped for the last
clean one. Last, a driver that needs more at 45 um a step takes a larger
size in place where the sites to its right are free, each routed via on its
pins lands on the larger cell's pin, and no other net's M1 lies under the
output bars that the larger size adds: 16 drivers in e31, 10 of them
``INVx1`` to ``INVx2``, whose pins are the same.

.. list-table:: Layout e31 against e16
   :header-rows: 1

   * - Figure
     - e16 (``llc_quad_eco.c9``)
     - e31 (``llc_quad_eco.c16``)
   * - Setup inside the quadrant (SS)
     - +5.9 ps
     - +4.5 ps
   * - Output setup (SS)
     - -32.1 ps, 5 outputs
     - met
   * - Hold (FF)
     - +0.6 ps
     - +0.4 ps
   * - Slew pins over 0.2 ns (SS, TT, FF)
     - 41, 11, 1
     - 14, 4, 3
   * - Worst slew (SS)
     - 0.393 ns, ``eco_cell_471/A``
     - 0.342 ns, ``g_slice[7].u_slice.merge10_code[21]`` D
   * - Drivers
     - 316 ``INVx1``, 190 ``INVx2``, 6 ``INVx3``
     - 267 ``INVx1``, 176 ``INVx2``, 63 ``INVx3``, 6 ``INVx4``

Open
~~~~

The 14 pins left are merge-register inputs on drivers' nets that the last
pass routed round the band's east end (``eco_cell_468``, ``INVx2``, 198 um
for a direct 52 um). Their drivers need a larger cell, which neither the
sites beside them nor a second held session (e29) gave. The clock-to-output
of ``scan_out[0]`` is 49 ps later than the frozen view's (502.1 against
453.4 ps): 16 ps of it is the quadrant's insertion delay, since new wires run
beside the clock trunk in the band, and the rest is the load and coupling
that the change puts on the port path of ``g_slice[1].u_slice.rd_code[46]``.
The top takes the insertion delay up in its clock balance (below).

The top on the changed quadrant (b23 to b25)
--------------------------------------------

With the views of e31 the unchanged top b22 missed setup by 25.0 ps at
``scan_out[3]`` and 14.7 ps at ``scan_out[9]``, the scan outputs that
``u_quad1`` and ``u_quad3`` drive across the bank. ``u_quad1``'s
``scan_out[0]`` came 49 ps later than in the frozen view: the insertion
delay, which the top's tree balances, grew by 16 ps, and the port path by
the rest. The top's delay cells at the quadrants' clock pins were placed for
the frozen views.

.. list-table:: Trials on b22 with the views of e31
   :header-rows: 1

   * - Trial
     - Change
     - Result (the stage's report at SS)
   * - t1
     - the routed repair alone
     - -25.0 to -23.7 ps: the path is seven ``BUFx12f`` SLVT stages already
   * - t3
     - delay cells out where a quadrant is more than 10 ps late, then the
       routed repair
     - -7.0 ps at ``scan_out[3]``: ``u_quad1`` has one delay cell left,
       6.0 ps early, and its inputs have 16.8 ps of setup
   * - t4, b23
     - t3, and the cell left at ``u_quad1``'s pin chosen by the worse of its
       output and input setup (``BUFx12f`` SLVT)
     - +1.8 ps; sign-off +12.0 ps (``llc_bank_eco.c2``), but flat timing
       -4.5 ps at ``scan_out[3]`` (f5)
   * - t5, b24
     - t4 with the choice of no cell at all, which gave +3.7 ps on estimated
       wires against -0.2 ps
     - +3.0 ps, flat -8.1 ps (f6): the routed repair stopped at met slack
   * - t6, b25
     - b24 with the routed repair aiming at 20 ps of setup
     - +12.9 ps, flat +8.2 ps (f7); kept (commit 125deae)

.. list-table:: Layouts of the top on the changed quadrant
   :header-rows: 1

   * - Figure
     - b22 (``llc_bank.s8``)
     - b23 (``llc_bank_eco.c2``)
     - b25 (``llc_bank_eco.s2``)
   * - Setup, function, SS
     - +11.9 ps
     - +12.0 ps
     - +20.7 ps
   * - Hold, function, FF
     - +10.3 ps
     - +10.3 ps
     - +10.3 ps
   * - Flat setup, function, SS
     - +8.1 ps (f4)
     - -4.5 ps (f5)
     - +8.2 ps (f7)
   * - Cells added, removed, resized, moved
     - (start)
     - 17, 3, 7, 4
     - 60, 4, 51, 54
   * - Nets rerouted
     - (start)
     - 609
     - 2,642

Check run ``llc_bank_eco.c2`` on b23 (``--only frozen,goals,slack,
electrical,routing,placement,clocks``) passed all but goals, which failed
only because the bench's figures were not measured in that run. The whole
run ``llc_bank_eco.s1`` on b23 was stopped during DRC when b25 replaced it,
and the first start of ``llc_bank_eco.s2`` ended when the disk ran full; the
run of that name recorded here is its second start.

Equivalence and scan
--------------------

``make quad-eco-eq`` proved the final database of e9 equal to the patched RTL
(exit 0, 42 s, mode replace with registers free, ``scan_en`` held at 0), and
``make quad-eco-eq-mutant`` found the changed ``XOR2`` (``_14414_``) at
``u_way0.u_check.u_ram.wd_in[61]``. ``make quad-eco-scan`` shifted through
the three closed chains of the changed database (759, 732 and 902
flip-flops, the first inverted) and passed. With ``SCAN_EDIT`` tying one
scan input of the netlist to ``scan_en`` it failed, one chain of three. On
e15 and e16 ``make quad-eco-eq`` passed again (40 and 39 s), as did ``make
quad-eco-scan`` on the same three chains, and ``make quad-eco-abstract``
found the 1,222 pins and the obstructions of the frozen LEF. On e31 all three
passed again (``quad-eco-eq`` in 40 s). The mutant was not run again.

Not run
-------

- The mutant of ``quad-eco-eq-mutant`` on e31 (it was run on e9).
