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
layout by a cell of the same function whose inputs are on the same nets.
Where no such cell exists, the nearest free spare of that function within
``QUAD_ECO_SPARE_REACH`` (45 um, one pitch of the spare grid) is taken, and a
new cell is placed at the register only where no spare is in reach. For this
change the cone of each bit is the inverter behind ``rd_code``, and the layout
already has it as the inverter that drives the bit's port buffer, so every
merge register is rewired to that inverter's output and no cell is added.

Gates whose outputs no longer reach a pin or a port are then removed, and so
on back along their inputs. Registers, macros and spares are never swept.

Each removed register leaves its scan chain. The chain closes around it:
whatever read its output (the next scan input, possibly through hold
buffers) is moved to the net that drove its own scan input. A removed
register that still drives anything but a scan link stops the stage. The
clock gates go last, once the tree behind them has been swept, and a gate
that still drives a clock stops the stage too. Removing one flip-flop from a
chain changes the polarity of the chain behind it, because SDFH cells invert.

Every cell that was placed before the change is locked around
``detailed_placement``, so only new cells can move.

Routing
~~~~~~~

Nets whose pins changed are compared before and after the edits. A net that
gained a pin, or whose pin moved, loses its wire and is routed again by
incremental global routing and ``detailed_route``. A net that only lost pins
keeps its wire, whose branches to the removed pins stay as unconnected ends.
The detailed router is called up to three times, each call going on from the
last one's wires. Fill is placed again at the end.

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

The goals of the sign-off configuration (``signoff/llc_quad_eco.toml``) follow
from the netlists, not from a run.

.. list-table:: Figures of the change
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 0
     - each cone is one inverter that the layout already has
   * - ``cells_removed``
     - 1,032 to 1,142
     - 8 x 64 ``raw9`` registers, 8 clock gates and 8 x 64 inverters between
       ``raw9`` and the merge registers make 1,032. The frozen layout has 110
       more cells that drive only those: 50 buffers of the trees behind the 8
       clock gates, 56 repair and hold buffers, and 4 inverters on ``raw9``
       inputs
   * - ``cells_resized``, ``cells_moved``
     - 0
     - no cell is sized or legalized
   * - ``nets_rerouted``
     - at most 1,396
     - 512 merge inputs and 264 closed scan links gain a pin and are rerouted,
       and 620 nets only lose pins. The figure also counts the neighbours
       whose wires the router moves, and the bound leaves them no room

The ``[frozen]`` table keeps the ports, pin shapes, pin order, outline,
placement and clock tree of the frozen quadrant's routed DEF, and lets off
exactly the removed cells, in the groups above.

Views
-----

The top needs the same LEF as before, and Liberty views at the slow, typical
and fast corners, each written in a session of its own as for the frozen
quadrant. The rule that writes them fails when the new LEF differs from the
frozen one.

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
   * - ``quad-eco-eq``, ``quad-eco-eq-mutant``
     - equivalence of the changed database with the patched RTL, and the same
       check on a netlist with one gate changed, which must fail

The tools behind each step are listed in ``tools/README.rst``.
