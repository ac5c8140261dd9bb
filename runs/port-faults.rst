Port faults and the scan enable (q41 and q42, t13 to t16, b27 to b34, e32 and e33)
==================================================================================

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

Third round: t15 and t16, e33, b30 to b33
-----------------------------------------

The tag partition's clock stage now keeps the macro clock buffers 5 um
inside the core's top and bottom edges (``flow/llc_tag/post_cts.tcl``). In
t15 the buffer of the north-west register-file column moved from the top row
(y = 252.45 um) to y = 247.59 um, and the worst VSS drop fell from 0.857%
to 0.350%. In the same check run (``t15.a``) t15 missed setup at SS by
1.2 ps from ``scan_in[0]`` to ``u_command.q_rd[3]/SI``, behind five RVT hold buffers
that the threshold swaps on input paths did not take, since they took LVT
cells only. The tag partition's swaps now take RVT buffers too (``VT_FROM``
in ``flow/common/vt_choose.tcl``; the quadrant keeps LVT alone, and its ECO
stage rebuilt to the same DEF, byte for byte). In t16 two cells were swapped.

.. list-table:: Tag partition, whole runs
   :header-rows: 1

   * - Layout
     - Run
     - Setup (SS)
     - Hold (FF)
     - Drop VDD, VSS
     - Verdict
   * - t14
     - ``llc_tag.s12``
     - +15.8 ps
     - +4.8 ps
     - 0.336%, 0.857%
     - SIGNOFF FAIL (ir)
   * - t16
     - ``llc_tag.s13``
     - +9.6 ps
     - +4.1 ps
     - 0.329%, 0.350%
     - SIGNOFF PASS, 28 checks

The late change on q42 (e33, commit 97c4c8a) mends e32's misses in the
change's own stage: an isolating buffer beside each of the 297 ``rd_code``
registers whose new driver leaves the keep-out box, a repeater on the 17
drivers over 80 um from their registers, drivers sized one step for each
20 um, and three hold buffers of input links taken out or replaced
(*Quadrant late change*, Layout change). The ``[frozen]`` except list and
the goals are now generated from q42's DEF and both netlists by
``scripts/frozen_except.py`` (``make quad-eco-except``), which stops when
the stage's change report removes other cells. Whole run
``llc_quad_eco.s3``: SIGNOFF PASS, 29 checks, setup +3.2 ps, hold +3.0 ps,
827 cells added, 1,090 removed, 129.1 mW. The scan shift through its three
chains passes (``make quad-eco-scan``).

The tops b30 to b33 find where the ECO's changes went wrong. b30 (on t14's
views) mended hold only at the ends under the margin at global route and
in the ECO, as trial b26 had, and the ECO's first repair took the threshold
swaps first and made no cell smaller. It changed 1,781 nets against b29's
16,227 and routed with no marker, but one net of bit 69 into
``u_near.g_data[0]`` went round the strip beside the tag partition
(a ``BUFx2`` repeater 372 ps into 23.5 fF), and the first round read
-221.0 ps. b31, the same flow on t16's views, routed at -95.4 ps before the
ECO; its first round changed 8,180 nets, and the incremental reroute left 88
markers, and 1,261 after the second round, most of them within 30 um of
(370, 270) um, where the global route already asks 135% of what detailed routing can
fill. The write bus sources, the near way's outputs and the trunk's code
registers cross there to ``u_quad3``'s pins. b32 gave the global route's
repair a 20 ps aim and a higher price of area for period: it resized 45,773
cells and routed at -119.3 ps, and was stopped.

The route stage itself leaves no marker in that strip, since it routes
every net from its guides. The ECO's rounds now do the same: every signal
net loses its wires once the round's global routes are mended, a new
global route of the whole top gives every net its guides, and the router
routes them all (``reroute`` in ``flow/llc_bank/eco_session.tcl``, commit
a372bca). A detailed route of all nets without the new global route stayed
above 45,000 markers after five iterations, since a session started from a
routed database has no guides for the nets it did not route. Rerouting the
clock nets with the rest left hold 33.4 ps short at FF (TNS -4,028 ps), so
the clock nets keep their wires, which the router loads and routes round.

.. list-table:: ECO stage on b31's routed database, slow setup and fast hold (ECO session)
   :header-rows: 1

   * - Step
     - Incremental reroute (b31)
     - Full reroute, clocks rerouted (trial)
     - Full reroute, clock wires held (b33)
   * - routed, before the ECO
     - -95.4 ps, -18.4 ps
     - -95.4 ps, -18.4 ps
     - -95.4 ps, -18.4 ps
   * - first round (8,180 nets changed), routed
     - -100.1 ps, +5.2 ps, 88 markers
     - +6.1 ps, -33.4 ps, 0 markers
     - +5.3 ps, -3.4 ps, 0 markers
   * - second round, routed
     - -18.4 ps, +2.3 ps, 1,261 markers (not kept)
     - -25.2 ps, -17.4 ps, 0 markers (not kept)
     - +4.4 ps, +3.8 ps, 0 markers (kept)

A full route of the top took under five minutes of wall time on 8 threads
in each round of b33 (283 s in the first), against 13 minutes in the route
stage.

The rest of b33's stage then ran as committed: the routed repair took the
kept database from -14.8 ps (as the routed repair's session reads it) to
+0.5 ps with 0 markers and six slew pins, and the repeaters around the tag
partition, kept with no slew miss, ended at +8.1 ps. The final report reads
setup +7.94 ps at SS, hold +5.29 ps at FF, no router marker and no unrouted
net, and CI's gate on the final database passes 32 of 32 items. The
repeater step's hold repair had first stopped at the buffer cap (RSZ-0060)
after 1,004 hold buffers for three ends under the margin, and now mends
only those ends, as the ECO does (commit 5526676).

The top on e33's views, b34, took b33's database through its own stage:
final report setup +2.64 ps, hold +5.28 ps, no unrouted net.

Flat timing f10 read the data of the whole runs ``llc_bank.s9`` (b33),
``llc_tag.s13`` and ``llc_quad.s8`` (``make flat-timing FLAT_RUN=f10``), one
session a mode and corner, and ``scripts/flat_verdict.py`` passed all eight
items:

.. list-table:: Flat timing f10 of b33
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
   * - func SS
     - +1.5 ps
     - +13.1 ps
   * - func FF
     - +157.2 ps
     - +3.4 ps
   * - shift SS
     - +5,045.4 ps
     - +13.1 ps
   * - shift FF
     - +6,530.7 ps
     - +3.4 ps

``scan_en`` reaches its latest end 2,756.2 ps after the pin at SS
(``u_quad3/g_slice[3].u_slice.merge10_code[22]/SE``) and 1,339.0 ps at FF.
The first form of that line multiplied an arrival in ps by 1e12 and printed
2.8e15 ps; commit f368a33 mended it and f10 was run again for the figures
above. The verdict script does not read that line.

Whole run ``llc_bank.s9`` on b33: SIGNOFF PASS, 29 checks, setup +6.8 ps,
hold +4.4 ps, drop 1.06% VDD and 1.15% VSS at ``u_near.u_check.u_ram``,
634.7 mW (DRC took 7,862 s).

Whole run ``llc_bank_eco.s3`` on b34 (commit 19a6c45, 2 h 18 min, DRC
8,245 s): SIGNOFF PASS, 30 checks, with ``llc_quad_eco.s3`` and
``llc_tag.s13`` for its levels. Setup +11.2 ps at SS (``wb_ready`` to the
writeback buffer's output clock gate), hold +4.3 ps at FF
(``u_near.line_q[192]`` to a near-way SRAM's write data), output setup
+43.2 ps at SS on ``scan_out[3]``, output hold +48.2 ps at FF on
``wb_data``, drop 1.06% VDD and 1.15% VSS at ``u_near.u_check.u_ram``,
634.8 mW, 0 DRC violations.

The scan shift through the 48 chains passes on the frozen bank (``make
bank-scan``, placed netlists of b33, t16 and q42) and on the bank of the
release (``make bank-eco-scan``, new, on the routed netlists of b34, t16
and e33): 3,041 shift cycles each, the changed quadrants' chains 746, 708
and 939 flip-flops long against 968, 968 and 969. With one chain's scan
input tied to ``scan_en`` in a copy of b34's netlist the check failed on
that chain alone. The five x checks (``make signoff-xcheck``) pass on the
synthesized netlists of this round, and ``make signoff`` now runs the five
scan checks after them.

Flat timing f11 read the data of ``llc_bank_eco.s3``, ``llc_tag.s13`` and
``llc_quad_eco.s3`` (``make flat-timing FLAT_RUN=f11``):

.. list-table:: Flat timing f11 of b34
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
   * - func SS
     - -11.0 ps, 1 endpoint (pending)
     - +13.1 ps
   * - func FF
     - +153.3 ps
     - -8.6 ps, 114 endpoints (pending)
   * - shift SS
     - +5,043.3 ps
     - +13.1 ps
   * - shift FF
     - +6,532.1 ps
     - -8.6 ps, 114 endpoints (pending)

The setup miss is ``scan_out[3]``, from ``u_quad1``'s
``g_slice[1].u_slice.rd_code[47]`` through the quadrant's ``scan_out[0]``:
124 ps from the register's output to the quadrant's pin, then 278.6 ps of
top wiring through six BUFx12f cells to the west pins, against a
reference register of ``u_tag``. The top's whole run times the same path at
+43.2 ps through e33's Liberty view, and f10 on q42 at +31.4 ps.

The hold misses are all ``wb_data`` outputs, against
``u_quad0/u_way2.u_data67.u_ram/clk``, which ``at_mean_arrival`` (the
sign-off command's constraint procedure that the SDC sources) chose as the
reference of the port budgets in both FF sessions: its late arrival is
480.9 ps with 11.5 ps of reconvergence credit, against 441.5 ps for the
mean of the top's registers. In f10 the same procedure chose the register
``u_trunk.g_bus[2].code_q[130]``, and hold met by 3.4 ps. The procedure's
own comment says that macros are no sinks, but it tells them by the
instance property ``is_macro``, which the flat session's timer reads as 0
for the SRAM cells; a trial session that read the kit's LEF files first,
with a hierarchical link, read 0 as well and gave the same report. Both FF
rows are pending as a fault of the command ('tool:'), with the top's own
output hold of +48.2 ps standing in; the SS setup row is pending with its
figure and cause.

Hand-off run h4 built the views of q42, t16, b33, e33 and b34 (*Hand-off
views*), and ``make bank-clock-report`` on b34 now also gives the worst
slack between the two clocks, which sets the window for ``axi_clk`` in the
integration notes (39 ps late, 21 ps early).

Layout b35 (commit 2dc383b) answers f11's setup miss. The path from
``u_quad1``'s last register of chain 3 to ``scan_out[3]`` reads 54 ps later
flat than through the changed quadrant's Liberty view, and its top part
(278.6 ps over about 570 um, six BUFx12f cells) leaves little to a repair.
The quadrant's inputs had 37.1 ps of setup in f11 and its outputs 57.7 ps
of hold at FF, so the stage now takes the BUFx4f delay cell at
``u_quad1``'s clock pin out (``BANK_ECO_BALANCE_EARLY``), which brings its
registers 20.1 ps earlier at SS and 11.3 ps earlier at FF (``make
bank-clock-report``). In the stage the worst setup through ``u_quad1`` went
from +1.3 to +7.9 ps and its worst hold from 53.8 to 43.2 ps; the routed
repair ended with 0 markers, and the final report reads setup +8.07 ps at
SS, hold +5.26 ps at FF, no unrouted net. The stage took 7 minutes.

Whole run ``llc_bank_eco.s4`` on b35 (2 h 10 min, DRC 7,785 s): SIGNOFF
PASS, 30 checks, with ``llc_quad_eco.s3`` and ``llc_tag.s13`` for its
levels. Setup +11.1 ps at SS (``wb_ready`` to the writeback buffer's output clock gate), hold +4.3 ps at FF
(``u_near.line_q[192]`` to a near-way SRAM's write data), drop 1.06% VDD and 1.15% VSS, 634.8 mW.

Flat timing f12 on the data of ``llc_bank_eco.s4``, ``llc_tag.s13`` and
``llc_quad_eco.s3`` passes all eight items, so the three pending rows of
f11 are removed:

.. list-table:: Flat timing f12 of b35
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
   * - func SS
     - +0.4 ps
     - +13.1 ps
   * - func FF
     - +157.6 ps
     - +3.3 ps
   * - shift SS
     - +5,036.8 ps
     - +13.1 ps
   * - shift FF
     - +6,529.4 ps
     - +3.3 ps

``scan_out[3]`` now reads +8.1 ps and ``scan_out[9]`` +8.3 ps, and
``u_quad1``'s ``wr_data`` inputs +49.5 ps at SS. The port budgets' reference
at FF is the register ``u_quad3/g_slice[3].u_slice.raw8[53]``, so the
``wb_data`` outputs meet hold; nothing in the flat check keeps the
reference off an SRAM clock pin. ``scan_en`` reaches its latest end
2,775.2 ps after the pin at SS and 1,340.4 ps at FF. The scan shift through
the 48 chains passes on b35 (``make bank-eco-scan``, the same chains as on
b34), and hand-off run h5 wrote b35's views (*Hand-off views*).
