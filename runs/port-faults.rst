Port faults and the scan enable (q41 and q42, t13 and t14, b27 to b29, e32)
===========================================================================

Two faults at the bank's ports were mended in the RTL, shift mode was made to
time ``scan_en``, and every level was laid out again from the mended RTL and
constraints. The first round (q41, t13, b27) showed what timing ``scan_en``
in the layout costs at each level, and the second round (q42, t14, b28)
changed where it is timed. The top of the second round did not converge
either, and the top b29 goes back to the stages of b22.

Faults
------

With the retire table full, a scrub only invalidates an uncorrectable tag
entry. The install of the missing line then took the lowest invalid way,
which is the stuck entry itself, and the woken request's replay lost the line
through it and read memory again without end. The install slot now keeps
every way that its own reads found uncorrectable, and the replayed install
leaves those ways out of the invalid-way pick and the pseudo-LRU walk (commit
9b6a26f).

The AXI4-Lite slave gated its readies by a register of ``core_up``, which the
core reset tree clears two ``clk`` cycles after the synchronizer, so the
readies fell after the core logic had entered reset. The gate now registers
``core_up`` and the synchronizer's output together on ``axi_clk`` (commit
f47f1dd).

The bench cases of commit 808caea fail on the RTL before the mends and pass
after them, in the simulator and in the sign-off command's bench check:

::

   order, before:   ERROR at cycle 7731: line 0000000401d2 read from memory again while a
                    request accepted before its read in cycle 7702 is open
   ecc_tag, before: ERROR at cycle 23512: line 0000000411c8 read from memory again while a
                    request accepted before its read in cycle 23483 is open
   axi, before:     ERROR at cycle 4034: AXI awready 1 wready 1 arready 1 ... 6 cycles after
                    rst_n fell, with req_ready low
   after:           BENCH PASS in all twelve runs (24.7 s in the bench check)

The scan enable
---------------

In the first round the quadrant's function constraints timed ``scan_en``
with the budget of 454.5 ps that the tag partition's already used, and the
top's layout timed it from its pin over the function period
(``constraints/llc_bank_layout.sdc``).

.. list-table:: First round
   :header-rows: 1

   * - Layout
     - Result
   * - q41
     - whole run ``llc_quad.s7``: SIGNOFF FAIL, setup -1.4 ps at SS from
       ``scan_en`` to a clock gate's SE pin behind the ECO's port buffer, and
       0.776% of VDD drop at a row of clock buffers at (185, 71.6) um
   * - t13
     - whole run ``llc_tag.s11``, stopped after ``slack`` failed: -1.6 ps at SS
       from ``rq_be[63]`` to ``u_queue.arrival_be[63]``
   * - b27
     - routed at -135.3 ps (TNS -1,853 ps) before the ECO; stopped in the ECO's
       reroute once the partitions were redone
   * - e (on q41)
     - first pass with one short at the pins of ``eco_cell_415``
       (206.3, 54.0) um, just below the keep-out box

In the second round both partitions' function constraints hold ``scan_en``
low, as the bank's do, and each layout reads ``constraints/llc_quad_layout.sdc``
or ``constraints/llc_tag_layout.sdc``, which time it from the pin over the
function period. Shift signs it off with the partition budget. The
partitions' views are written from the function constraints and carry no
``scan_en`` arcs. The tag partition takes the quadrant's threshold swaps after
its ECO, and its ECO extracts past a short that the route left at the
register file's edge (commit 2c6bb53).

.. list-table:: Second round
   :header-rows: 1

   * - Layout
     - Result
   * - q42
     - whole run ``llc_quad.s8``: SIGNOFF PASS, setup +8.9 ps, hold +0.0 ps,
       drop 0.60% VDD and 0.56% VSS, 129.1 mW
   * - t14
     - whole run ``llc_tag.s12``: SIGNOFF FAIL on IR drop alone, 0.857% of VSS
       at ``macro_clock_buffer_2`` in the die's top row (pending); setup
       +15.8 ps, hold +4.8 ps, 57.3 mW
   * - b28
     - -104.3 ps (TNS -8,479 ps) before the ECO, after a global-route overflow
       of 74,666 following repair_design and up to 144% demand near
       (311, 119) um; the ECO's first repair reached -5.5 ps and changed 21,570
       nets, whose reroute left 1,051 router markers and stopped the ECO's
       extraction
   * - e32
     - on q42 the first pass left 73 router violations at the band's east end;
       with the drivers kept out of x > 195 um from y = 25 um and the crowded
       region cut from y = 20 um, all three passes route clean (commit
       aaac08d)

The partitions' route and finish sessions of the late change also stopped
on q42, because the frozen constraints that they read take a ``raw9``
register as the port budgets' reference and the change removes it. They now
take the budgets again on the changed database.

The tops b27 and b28 both timed ``scan_en`` from placement on, and neither
converged where b22, which held it, routed at -20.7 ps before its ECO. The
cause was not isolated in this round. The top b29 reads the function
constraints in its stages again; the ECO session's shift scenes time
``scan_en`` and mend its hold, and its slew repair frees the enable (commit
3d3bd26).

.. list-table:: Top b29 (commit ecf7ca0), ECO stage
   :header-rows: 1

   * - Step
     - Setup at SS
     - Router markers
   * - routed, before the ECO
     - -61.7 ps (TNS -5,161 ps)
     - 0
   * - first round, repaired (16,227 nets changed)
     - -16.8 ps
     - not routed
   * - first round, routed
     - -312.1 ps
     - 1,501
   * - second round, routed (856 nets changed), not kept
     - -105.4 ps
     - 1,794

A trial that took the wires off the 819 nets at the first round's markers
and routed them again left 10,750 markers, and is not in the flow. The
routed repair step that follows reported its last violations mostly over
``u_tag`` (wires over the block), which is where the next round starts.
b22's ECO changed 3,803 nets; why the ECOs of this round change four to
six times as many is not known. The top has had no whole sign-off run, no
flat timing and no scan shift through all 48 chains in this round.
