Quadrant late change
====================

The late change of the data quadrant makes the partial-write merge take the
corrected read word. In every slice the merge register ``merge10_code``
loads ``rd_code``, the corrected word registered in the same stage as the raw
word, instead of ``raw9``. The register ``raw9`` and its clock gate
``u_icg_raw9`` leave the RTL. The frozen quadrant keeps its outline, its pins
and every cell that the change does not remove, so that the top and all four
instances take the new quadrant without a change of their own.

Sources
-------

The frozen sources stay as they are. ``make eco-src`` applies every patch in
``eco/`` to a copy of the RTL, model and bench under ``build/eco/src``, and the
design description of the changed quadrant (*designs/llc_quad_eco.json*)
points at that copy. The copy is synthesized with the script, constraints and
libraries of the frozen quadrant into ``build/llc_quad_eco/synth``. Both
netlists keep the RTL's register names.

.. list-table:: Registers of one slice
   :header-rows: 1

   * - Register
     - Frozen
     - Changed
   * - ``merge10_code[63:0]``
     - loads ``raw9``
     - loads ``rd_code``
   * - ``raw9[63:0]``
     - loads ``raw8`` when ``merge8`` is asserted
     - removed, with ``u_icg_raw9``
   * - ``merge10_code[71:64]``, ``raw9[71:64]``
     - never read, not synthesized
     - not synthesized

Layout change
-------------

The change is a scripted stage on the routed database of the frozen quadrant
(``flow/llc_quad_eco/eco.tcl``). It reads both netlists and takes three sets
of registers from them: the changed registers (those named by
``QUAD_ECO_REGISTERS``), the registers of the frozen netlist that the new one
lacks, and the rest, which are left alone.

For each changed register the data input's cone is traced back in the new
netlist to registers and ports. Each gate of the cone is matched in the
layout by a cell of the same function whose inputs are on the same nets,
except the gate that drives the register. That gate always gets a cell of its
own, so that no net of the frozen layout takes the register's wire. Where a
cell is needed, the nearest free spare of the same kind within
``QUAD_ECO_SPARE_REACH`` of its place is taken, and a new cell is placed
there only where no spare is in reach. New cells take the LVT flavour, since
the flow bars SLVT inverters and buffers.

A register's own driver is placed beside the cell that drives its input. The
frozen net there gains one input pin and a few microns of wire, and the long
wire to the register hangs on the new driver alone. An inverter or buffer
driver is sized by the distance to its register, one step of drive for each
``QUAD_ECO_DRIVE_LENGTH``, up to ``QUAD_ECO_LARGEST_DRIVE``. A driver whose
place falls in the keep-out box ``QUAD_ECO_KEEP_OUT`` moves straight down to
the box's lower edge, or up to its upper edge where its register lies above
the box and no macro stands within ``QUAD_ECO_MACRO_MARGIN`` of the column.
The held wiring leaves the box no horizontal track, so a wire that crossed it
sideways went round the band's east end (156 um for 18 um in layout e16).

A driver that leaves the box also leaves an isolator (``QUAD_ECO_ISOLATOR``)
on a clear site beside the register that feeds it, inside the box, and takes
its input from the isolator. The register's net then gains one pin and a
short branch, and the wire down to the box's edge hangs on the isolator.
Without it, the ``rd_code`` registers' ``QN`` carried that wire (48 um for
``g_slice[7].u_slice.rd_code[8]``) and reached 0.216 ns of slew at the slow
corner, which also slowed the port inverter behind it and cost 16.6 ps of
output setup (layout e32, run ``llc_quad_eco.s2``). In layout e33 the box held
297 such registers.

A driver further than ``QUAD_ECO_REPEAT_LENGTH`` from its register gets a
repeater (``QUAD_ECO_REPEATER``) halfway along the way, across first and then
up or down, and each of the two is sized for its own half. Such a wire is
limited by its own resistance: an ``INVx4`` 113 um from its register gave
0.105 ns at its pin and 0.227 ns at the register (trial e33.1).

Each new cell then takes the nearest free site, within
``QUAD_ECO_SITE_REACH`` of that place and outside the keep-out box, where the
router can reach its pins without moving a wire of the frozen layout. Pins
are reached from M2 through V1, so such a site has no held M1 or V1 within one
M1 pitch (36 nm) of the cell, and at least two of the row's six M2 tracks are
free over each signal pin, one pitch either side. All 827 new cells of layout
e33 found one, half of them within 0.54 um of their place and none further
than 7.3 um (``flow/llc_quad_eco/sites.tcl``). Isolators and input link cells
look for theirs inside the box too.

.. list-table:: Settings of the stage
   :header-rows: 1

   * - Variable
     - Value
     - Reason
   * - ``QUAD_ECO_SPARE_REACH``
     - 5 um
     - A spare's input wire loads the frozen net. The detailed placer puts a
       new driver at most 4 um from its place (median 0.3 um), so a spare
       within 5 um loads that net no more than a new cell would.
   * - ``QUAD_ECO_DRIVE_LENGTH``
     - 20 um
     - An ``INVx1`` at the slow corner gives about 11.5 ps of slew per fF,
       so the 0.2 ns limit allows some 16 fF. The drivers of trial e33.1
       came within 10 ps of that, or over it, at 21 to 35 um from their
       registers, because their wires detour round the held wiring, while
       none under 20 um passed 0.13 ns.
   * - ``QUAD_ECO_REPEAT_LENGTH``
     - 80 um
     - In trial e33.1 the 25 drivers over 80 um from their registers reached
       up to 0.227 ns, three of them over 0.19 ns, while the drivers sized
       above ``INVx1`` under 80 um stayed under 0.17 ns
   * - ``QUAD_ECO_ISOLATOR``, ``QUAD_ECO_REPEATER``
     - ``BUFx2`` LVT
     - 0.52 fF of input pin on the frozen net. It drives the 45 um down to the
       box's edge, or half of a long wire
   * - ``QUAD_ECO_KEEP_OUT``
     - 195 to 214 um by 25 to 76 um
     - The port logic of slices 4 to 7 under the south-east corner of
       ``u_way3.u_check``, where the east channel opens into the band and the
       clock pin enters. The frozen layout there leaves no track for the long
       wires of those slices, and with the drivers beside their registers
       the router left 35 to 91 violations in this box.
   * - ``QUAD_ECO_MACRO_MARGIN``
     - 3 um
     - A driver moved up beside the macro's corner took its nets through the
       corner where the clock pin enters, and the router left 98 violations
       there (trial e17)
   * - ``QUAD_ECO_ROUTED_REACH``
     - 60 um
     - Routed wire that a step of drive takes to 0.2 ns of slew at the slow
       corner, read from the drivers of e16: ``INVx1`` kept under 0.19 ns up
       to 80 um, ``INVx2`` up to 140 um, ``INVx3`` up to 180 um
   * - ``QUAD_ECO_PASSES``
     - 1 2 3
     - Each pass moves the routes of others, so the count of drivers short of
       drive fell from 48 to 36 to 23 and no further; a fourth pass lost
       9.5 ps of output setup on slice 7 (trial e24)
   * - ``QUAD_ECO_IN_PLACE_REACH``
     - 45 um
     - A size taken in place costs no routing, so it is taken with a wider
       margin than ``QUAD_ECO_ROUTED_REACH``
   * - ``QUAD_ECO_LARGEST_DRIVE``
     - 6
     - ``INVx6`` reaches 360 um at ``QUAD_ECO_ROUTED_REACH``, more than the
       longest routed driver wire seen (237 um, trial e17)
   * - ``QUAD_ECO_SITE_REACH``
     - 10 um
     - The longest shift to a clear site was 7.3 um in e33, and a shift
       lengthens the frozen net that feeds the driver.
   * - ``QUAD_ECO_CROWDED``
     - 190 to 214 um by 20 to 80 um
     - The east end of the band, where the new drivers' wires of slices 4 to
       7 leave their registers. Global routing takes 30% off the M2 and M4
       tracks there and 40% off M3 and M5, so that those wires spread out of
       it. Without the cut the router left 72 to 87 violations there

For this change the cone of each bit is one inverter behind ``rd_code``. Each
merge register gets an inverter fed from its ``rd_code`` register's ``QN``,
beside that register, and the port path (``QN``, the port inverter, the port
buffer) keeps its cells and places.

Gates whose outputs no longer reach a pin or a port are then removed, and so
on back along their inputs. Registers, macros and spares are never swept.

Each removed register leaves its scan chain. The chain closes around it:
whatever read its output (the next scan input, possibly through hold
buffers) is moved to the net that drove its own scan input. A removed
register that still drives anything but a scan link stops the stage. The
clock gates go last, once the tree behind them has been swept, and a gate
that still drives a clock stops the stage too. Removing one flip-flop from a
chain changes the polarity of the chain behind it, because SDFH cells invert.

Three hold buffers of input links are changed by ``QUAD_ECO_INPUT_LINKS``.
The port budgets are counted from the register at the mean clock arrival,
which moves once the ``raw9`` registers are gone, and the new wires beside the
clock trunk and the east edge's port wires add capacitance there. On layout
e32 that left ``scan_in[0]`` 12.7 ps short of setup into ``bus_poison[0]``
(the port wire's capacitance rose from 6.7 to 15.2 fF), and ``scan_in[2]``
into ``g_slice[6].u_slice.rd_code[44]`` and ``rst_n`` into
``u_ctrl.reset_n`` missed hold at the fast corner by under 1 ps, with some
9 ps of setup left at the slow corner. An added cell costs those links more
setup than they have, so a buffer of the link is changed instead, each
choice taken on the extracted trial e33.1 by trying the masters in place.

.. list-table:: Input links
   :header-rows: 1

   * - Cell
     - Link
     - Change
     - Setup (SS) and hold (FF) on trial e33.1
   * - ``hold19879``
     - ``scan_in[0]`` to ``bus_poison[0]``
     - taken out
     - -11.9 and +17.5 ps before, +12.8 and +8.4 ps after
   * - ``hold13481``
     - ``scan_in[2]`` to ``g_slice[6].u_slice.rd_code[44]``
     - ``BUFx8`` LVT in place of ``HB1xp67`` RVT
     - +8.8 and -0.5 ps before, +5.6 and +2.7 ps after
   * - ``hold19878``
     - ``rst_n`` to ``u_ctrl.reset_n``
     - ``BUFx4`` LVT in place of ``HB1xp67`` LVT
     - +9.0 and -0.4 ps before, +3.3 and +3.1 ps after

Every cell that was placed before the change is locked around
``detailed_placement``, so only new cells can move. Isolators and the new
input link cells are placed first, inside the box where their links are, and
then the drivers and repeaters outside it.

Routing
~~~~~~~

Every net whose pins changed loses its wire. So does a net of the frozen
layout that lies in the way of a new pin, with held M1 or V1 over the cell or
with M2 over a pin that has no free track, which the clear sites leave to two
nets in e16. The stage writes its DEF (``6_0_eco.def``) with all
other wires as they were, and the old wire shapes of the nets that lost theirs
(``6_0_eco_paths.txt``).

Those nets are then routed in a session of their own
(``flow/llc_quad_eco/route.tcl``), read from that DEF with the slow corner's
timing. Every other signal net is made special there, with its shapes as
special wires, so that the router can neither move nor rip it up. Global
routing keeps the frozen quadrant's layer adjustments and cuts the capacity
of the box ``QUAD_ECO_CROWDED``, so that the new drivers' wires spread out of
it. The nets of the frozen layout do not follow that global route: a net that
only lost pins gets its old path as its guide, widened by 0.6 um, and a net
that gained pins gets its old path, a straight corridor from each new pin to
it, and its global route (``flow/llc_quad_eco/guides.py``). The detailed
router is called up to three times, each call going on from the last one's
wires, while the count of violations falls. Nets still in violation then get
their global routes back beside their old paths, and the router goes on, up
to twice.

``flow/llc_quad_eco/splice.py`` then takes the wiring of the nets routed
there into the stage's DEF, whose other nets keep their own text, and stops
if a net of two or more pins has wire in neither. A routing session that
leaves router violations stops the stage.

The routed DEF is read back and each new driver's routed wire is measured.
A driver that needs more drive than it has, one step for each
``QUAD_ECO_ROUTED_REACH``, is listed with that size, and the stage starts
again from the frozen database with the listed sizes, for up to
``QUAD_ECO_PASSES`` passes. A pass that does not route clean is dropped and
the last clean one kept. After the last pass a driver that still needs more,
one step for each ``QUAD_ECO_IN_PLACE_REACH``, takes a larger size in place
where the sites to its right are free, each via on its pins lands on the
larger cell's pin too, and no other net's M1 lies over the output bars that
the larger size adds (16 drivers in layout e31). The inverters share their
input pin, so the wires stay as routed.

The spares still on their tie cells get ``dont_touch`` again, fill is placed
last, and the grid's rules of global connection join fill and new cells to
``VDD`` and ``VSS``.

The frozen quadrant's band under the macro columns is the only way east and
west, and near the ports it is nearly full. A net routed anew without a guide
of its own takes a detour round the held wiring where no track is left. In
layout e9 those were frozen nets that only had a wire over a new cell, or had
lost a pin, and the detours cost setup slack (*Quadrant late change* in
``runs/``).

Removing versus keeping ``raw9``
--------------------------------

Keeping the ``raw9`` registers would leave the scan chains and clock tree as
signed off, and only the 512 merge inputs would change. The project's
equivalence job proves the patched RTL equal to the changed layout and also
to a netlist that keeps them, so that check does not decide. The registers
are removed because the RTL no longer has them, so that the layout holds no
register without a partner in the RTL other than the spares, and because
their clock gates would go on clocking 64 flip-flops a slice on every
partial write for no function. The cost is 264 scan links rerouted.

Bounds of the change
--------------------

The goals of the sign-off configuration (``signoff/llc_quad_eco.toml``) and
its ``[frozen]`` except list are written by ``scripts/frozen_except.py``
(``make quad-eco-except``). It works the change out on the frozen quadrant's
routed DEF and both netlists as the stage makes it, and stops when the
stage's ``eco_changes.rpt`` removes other cells.

.. list-table:: Figures of the change (layout e33)
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 827 to 828
     - 512 drivers, 297 isolators, 17 repeaters and 2 input link cells, less
       the one spare inverter within reach of a driver's place
       (``spare_4_2``)
   * - ``cells_removed``
     - 1,090
     - 512 ``raw9`` registers, their 8 clock gates, the 28 buffers of the
       trees behind the gates and 1 clock buffer ahead of them, 513 cells of
       the merge registers' old data inputs, 25 repair and hold buffers that
       fed only the removed registers, and 3 hold buffers of input links
   * - ``cells_resized``, ``cells_moved``
     - 0
     - every cell placed before the change is locked, and a spare keeps its
       cell
   * - ``nets_rerouted``
     - at most 3,315
     - The figure counts every net whose wires differ: the 2,227 nets whose
       pins change, new nets among them, and the 1,088 removed nets. Every
       other net is held

The ``[frozen]`` table keeps the ports, pin shapes, pin order, outline,
placement and clock tree of the frozen quadrant's routed DEF, and lets off
exactly the removed cells, in the groups above.

Views
-----

The top needs the same LEF as before, and Liberty views at the slow, typical
and fast corners, each written in a session of its own as for the frozen
quadrant. The rule that writes them fails when a pin or the obstructions of
the new LEF differ from the frozen one's. The order of the pins may differ,
since a layout read back from DEF lists the supply pins first.

The top on the changed quadrant
-------------------------------

The changed quadrant's insertion delay, the middle of its view's clock tree
paths, is 386.8 ps at the slow corner and 245.9 ps at the fast one, against
370.8 and 235.8 ps for the frozen view, because the new wires run beside the
clock trunk in the band. The top's tree stage delays each partition's clock
pin with ``BUFx4f`` cells until the middle of the view's insertion delay
meets the mean arrival at the top's own registers (*Clock plan* in the
*LLC bank specification*), so with the new views each quadrant's registers came about 16 ps late.
On the signed-off top b22 that left setup 25.0 ps short at ``scan_out[3]``,
which ``u_quad1``'s ``scan_out[0]`` drives through seven buffers across the
bank.

The top's change is a scripted stage on b22's routed database without its
fill (``flow/llc_bank_eco/eco.tcl``, ``make bank-eco-views``):

#. A partition whose registers are later than the register mean by more
   than ``BANK_ECO_BALANCE_LATE`` loses delay cells, the one at its pin
   first, while that leaves it within the same window of the mean, which is
   the one the tree stage works to.
#. A partition that still misses setup on one side (from its outputs or into
   its inputs) takes the delay cell at its pin in the cell from
   ``BANK_ECO_BALANCE_CELLS``, or loses it, whichever gives the best of the
   two setup slacks at the slow corner, as long as hold through the
   partition keeps ``BANK_ECO_BALANCE_HOLD`` at both corners in both modes.
#. The changed nets are routed again, and the top's routed repair follows,
   aiming at ``BANK_ECO_SETUP_MARGIN`` of setup slack, then fill.

.. list-table:: Settings of the top's stage
   :header-rows: 1

   * - Variable
     - Value
     - Reason
   * - ``BANK_ECO_BALANCE_LATE``
     - 10 ps
     - the window of the tree stage, which adds a delay cell while a
       partition's registers are more than 10 ps early
   * - ``BANK_ECO_BALANCE_CELLS``
     - ``BUFx4f`` RVT and SLVT, ``BUFx6f`` and ``BUFx12f`` SLVT
     - against the tree's ``BUFx4f`` LVT, these moved ``u_quad1``'s outputs'
       setup by -7.5 ps (RVT) to +6.8 ps (``BUFx12f`` SLVT) in trial t4
   * - ``BANK_ECO_BALANCE_HOLD``
     - 10 ps
     - twice the top's hold repair margin (``HOLD_SLACK_MARGIN``, 5 ps), since
       the choice is made on estimated wires for the changed net
   * - ``BANK_ECO_SETUP_MARGIN``
     - 20 ps
     - on b23, flat timing read ``u_quad1``'s ``scan_out[3]`` at -4.5 ps
       (run f5) where the top's sign-off timing through the quadrant's view
       read +12.0 ps at its worst (check run ``llc_bank_eco.c2``)

In layout b25 the stage took one delay cell out of ``u_quad0``, ``u_quad1``
and ``u_quad3`` (``u_quad2`` was 8.5 ps late and the tag partition 7.5 ps),
and then ``u_quad1``'s last one, which left its outputs and inputs 12.0 and
3.7 ps of setup on estimated wires against -0.2 ps at best with any cell of
the list. The ``[frozen]`` table of ``signoff/llc_bank_eco.toml`` keeps the
ports, pin shapes, pin order, outline and logic of b22; the clock tree and
placement change by the delay cells and the repair's buffers.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Result
   * - ``quad-eco-synth``
     - ``build/llc_quad_eco/synth/llc_quad.v``
   * - ``quad-eco``
     - ``build/llc_quad_eco/llc_quad_final.def``, with the database and
       ``eco_changes.rpt`` (every cell and net the change touched) in the
       flow's folders
   * - ``quad-eco-gds``
     - ``build/llc_quad_eco/llc_quad_final.gds``
   * - ``quad-eco-abstract``
     - ``build/llc_quad_eco/abstract/``
   * - ``quad-eco-report``
     - the final summary of the changed database, as for the frozen one
   * - ``quad-eco-scan``
     - a scan shift through the changed database's three chains, in
       ``build/llc_quad_eco/sim``
   * - ``quad-eco-eq``, ``quad-eco-eq-mutant``
     - equivalence of the changed database with the patched RTL, and the same
       check on a netlist with one gate changed, which must fail
   * - ``bank-eco-views``
     - ``build/llc_bank_eco/llc_bank_final.def``, the top on the changed
       quadrant's views
   * - ``bank-eco-gds``
     - ``build/llc_bank_eco/llc_bank_final.gds``, merged with the changed
       quadrant's GDS

The tools behind each step are listed in ``tools/README.rst``.
