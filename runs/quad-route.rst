Quadrant route
==============

Run q34 (``make NUM_CORES=4 quad-gds quad-final-report quad-abstract``)
takes the quadrant from the synthesized netlist to a routed, filled GDS in
about six and a half minutes on four threads. The outline, the nine macro
columns and the pins are those of run q22. The detailed router ends with no
violation and no unrouted net, and on extracted wires the worst setup slack
is +2.1 ps at the slow corner and the worst hold slack +1.0 ps at the fast
corner. Utilization is 55.1%: macros 48.8%, standard cells 5.9% (2,191 hold
buffers among them, 166 um2) and taps 0.4%.

.. figure:: ../doc/images/llc_quad_route.png
   :width: 70%

   Routed quadrant of run q34, supply nets hidden.

Global route
------------

Run q22 stopped in global routing with 29 gcell edges one track over. The
congestion report put 22 of them in one gcell column, x 200.6 to 201.2 um
under the check column between y 26 and 73 um, and the rest at the mouths of
channels 0 and 2. Every wire between the east pins and the rest of the
quadrant runs through the band under the columns, on M2 and M4 only, and
the router counted 1,882 nets across the cut at x 198.4 um against 2,146
tracks. That column holds a strap pair (x 201.0 and 201.2 um), and at each
pair the M2 to M5 stacks leave an M4 landing pad on a track at every rail,
which takes two of the twelve M4 tracks of the gcell column.

Three changes let it finish. In the band, only every third strap pair joins
the rails above 20 um (``post_pdn.tcl``), on rails that run the whole width,
so that the straps of the channels still reach the band below 20 um. The
rails then run 16.2 um between feeds, and the grid's M3 patches at the
removed stacks go with them. The scan enable's buffer tree had four buffers
in the tops of channels 0 and 1 that drove each other over the macros, where
no horizontal layer is free (58 edges with no track at all in run q25); these
are moved down into the band before routing (``pre_grt.tcl``). Global
routing keeps back nothing on M2 and M4, and 0.15 on M3 and M5.

Global routing now finishes. The first route of run q34 leaves four gcell
edges, all vertical and at the mouths of the opening and of channel 3, one
or two tracks over the 85% of M3 and M5 that it may fill, each with free
tracks left, and six such edges remain after the repairs. None is without a
free track, so the route is not refused, but the congestion report is not
empty (7 in the ``grt`` summary). Keeping back 0.10 or 0.05 on M3 alone, or
0.05 on M5 alone, left between 3 and 14 such edges at the first route; 0.05
on both failed, and nothing on both took two nets over a macro by one gcell.
The detailed router cleared all of them.

Hold at the inputs
------------------

After the tree of run q22 the fast corner missed hold by 7.7 ps (TNS -207 ps)
on the write-bus and command inputs, after 1,927 hold buffers. The window
of an input path is narrow. With the clock's 5% derates, the reference
register's late edge against the port register's early one costs about
37 ps of setup at the slow corner, and the opposite edges about 23 ps of
hold at the fast corner, so an input path needs 40 to 50 ps of delay at the
fast corner and has about 100 to 140 ps at the slow one. A cell fits only if it is at most about twice as slow at the slow
corner. The LVT delay cells are (1.78), the RVT buffers on the inputs were
not (up to 2.6 in place).

The changes, in the order they were found:

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - LVT delay cells freed, RVT buffers barred, for hold repair only
     - ``post_cts.tcl``, ``post_grt.tcl``
     - 1,927 hold buffers after the tree became 1,450
   * - cells between an input port and its first register to LVT
     - ``hold.tcl``
     - more of the window left for hold delay
   * - each slice's read clock gate copied for the check bits in the opening
     - ``pre_cts.tcl``
     - latency 360 to 374 ps became 312 to 328 ps, clock buffers 387 became 267
   * - a driver buffer beside the tap for each macro's clock
     - ``post_cts.tcl``
     - the taps that fed the check macros over 130 um had made the command
       registers below them about 20 ps late; global-route hold -11.0 ps
       (q28) became -6.3 ps (q29)
   * - a last hold pass on the global routes, port delays taken again from
       the routed clock, and buffers on short paths stepped up through the
       delay cells
     - ``post_grt.tcl``, ``hold.tcl``
     - global-route hold -6.9 ps (q31) became +0.25 ps (q33), with the LVT
       input cells
   * - 16 delay cells on input paths within 2 ps of setup moved to SLVT on the
       routed database, where hold keeps 2.5 ps
     - ``vt_choose.tcl``, ``vt_apply.tcl``
     - routed setup -6.4 ps became +2.1 ps, hold +1.0 ps unchanged

The SLVT version of a cell has the same layout, so the swap needs no new
wiring, only a new DEF and GDS. The extraction drops the router's patches
from the database in memory, so the choice and the swap run in two sessions.

Detailed route
--------------

The first detailed route (run q31) ended with eleven violations, one at each
seam of a macro column: each macro has a read pin 48 nm below its upper edge,
and with the macros abutted that pin stood 48 nm from the next macro's
obstruction, against 72 nm to so wide a shape. The lower macros of each
column now stand two M4 pitches (96 nm) lower than abutment; one pitch (run
q32) left 17 markers between the obstructions themselves. The lowest check
macro moves down by 288 nm, the lower data macros by 96 nm, and the columns
and channels keep their places. The same run stopped in the final report on
the grid: thinning every rail in the band had cut off the channels' straps
and the short rows under them (3,668 pieces of VDD), and then the grid's M3
patches at the removed stacks were left floating (2,646 pieces in run q32).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Tree: setup / hold (ps)
     - Routed: setup / hold (ps)
     - Router violations
   * - q22
     - start
     - stopped, 29 edges over
     - +0.05 / -7.7
     - not routed
     - -
   * - q31
     - band vias, scan enable, hold passes, gate copies, clock feeds
     - finishes, 0 edges over at the first route
     - +0.03 / -2.8
     - not extracted
     - 11 (macro seams); grid cut
   * - q32
     - 48 nm between stacked macros
     - finishes, 3 edges over 85%
     - -0.1 / +1.1
     - not extracted
     - 17 (macro obstructions); grid patches
   * - q33
     - 96 nm, grid thinned on full rails above 20 um only, LVT inputs
     - finishes, 4 edges over 85%
     - -0.01 / -0.3
     - -6.4 / +1.0
     - 0
   * - q34
     - 16 SLVT swaps on the routed database
     - as q33
     - as q33
     - +2.1 / +1.0
     - 0

Runs q23 to q30 tried the changes one at a time on the clock tree and the
global route. The routed slack is the quadrant's own report (``make
quad-final-report``), with the SPEF read for each corner and the port delays
taken from the routed clock. Run q34 repeated the figures of q33 up to the
swaps.

.. list-table:: Time per stage, run q34, four threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - floorplan, macros, taps, grid
     - 15 s
     - 0.6 GB
   * - placement and repair
     - 56 s
     - 0.7 GB
   * - clock tree and repair
     - 77 s
     - 0.9 GB
   * - global route and repair
     - 44 s
     - 1.0 GB
   * - detailed route
     - 132 s
     - 1.4 GB
   * - fill, final report, GDS
     - 30 s
     - 0.8 GB

Views for the top
-----------------

``make quad-abstract`` now writes the LEF and the three timing views from
the routed database, each corner in a session of its own and on its own
extracted wires, from the function SDC without its driving cells. The
clock-to-output of ``rd_code[0]`` is 411 ps in the slow view and 223 ps in
the fast one. The views were written from run q34.

Sign-off
--------

Run s1 (``signoff run signoff/llc_quad.toml --out build/signoff/llc_quad.s1``,
18 minutes) read run q33:

::

   OPEN  slack        35 of 36 items passed, 196 s
           fail setup/func/SS: -0.00269 ns (at least 0), cmd_rd_way[0] to u_ctrl.cmd_rd_way6[0]$_DFF_P_/D; 7 of 8363 endpoints miss, by 0.01232 ns in all
   FAIL  ir           2 of 3 items passed, 790 s
           note: static, with ideal supplies: VDD over its 40 pin shapes on M5; VSS over its 40 pin shapes on M5

In its figures: ``ir_drop_pct`` 0.583, ``router_violations`` 0,
``drc_violations`` 0, ``hold_slack_ns`` 0.001358, ``clock_skew_ns`` 0.0196,
``port_skew_ns`` 0.0143, ``clock_latency_ns`` 0.305 and ``power_mw`` 129.0.
The seven misses were the command inputs, with 12 ps of hold to spare at the
fast corner, which the SLVT swaps of run q34 answer.

Run s2 (``--out build/signoff/llc_quad.s2``) read run q34:

::

   FAIL  slack        36 of 37 items passed, 311 s
           fail pending/*: nothing fails under the pending row llc_quad:slack: remove the row

Its figures: ``setup_slack_ns`` 0.006069, ``hold_slack_ns`` 0.001358,
``ir_drop_pct`` 0.583, ``router_violations`` 0 and ``drc_violations`` 0, the
clock as in s1. The run took 82 minutes, of which about 45 waited for the
lock.

In both runs every layout check passed in substance: placement, macros,
grid, routing, antenna, IR drop, DRC, LVS, parasitics, clocks, electrical,
SDC, constraints and exceptions, and in s2 the slack. They are reported as
failed only because their rows in the pending list now match nothing. The
other items that fail lie outside the layout. In s1 the gate-level bench
stopped on an assertion in ``llc_fillbuf`` at time 0, on the synthesized
netlist as on the final one, and the mutants caught 83.3% against 85%
(survivors in the injection compare of ``llc_quad_slice``). In s2, on the
RTL of the top as it then stood, the test ``ecc_data`` failed in the RTL
bench, in coverage and in the gate-level bench alike ("corrected count after
0 single flips in quadrant 0: register 030 reads 00000001"), and the other
eleven gate-level tests passed on both netlists. The record needs a run with
``--record``.

Open
----

- The global-route congestion report is not empty: four to six vertical
  edges at the mouths of the opening and of channel 3 go one or two tracks
  over the share of M3 and M5 that the router may fill, with tracks free.
- The input window is narrow. Sign-off finds 6.1 ps of setup at the slow
  corner and 1.4 ps of hold at the fast corner (``wr_data[153]``), so the
  5 ps hold margin kept for flat timing at the top is not kept on the routed
  database. A clock tree of lower latency would widen the window by about a
  tenth of the latency saved.
- The pending list's rows for this level, the test ``ecc_data`` of the
  bench, the mutants and the record, as above.

Rebudget from flat timing
-------------------------

Flat timing of the routed bank (run f1, ``runs/flat-timing.rst``) gave each
quadrant bus its delay outside the quadrant. Buses whose outside used less
than 682 ps now take that delay plus 75% of the path's slack as their port
budget (commands 638 to 673 ps, the read bus 643 to 671 ps, the injection
settings 662 to 666 ps). Run q35 also gave the write data, byte enables and
poison what the top used there (up to 745 ps). The quadrant then missed hold
by 33.2 ps at the fast corner on the write data, because the registers at the
pins had no room left for their hold buffers:

::

   Startpoint: wr_data[371] (input port clocked by clk)
   Endpoint: bus_data[371]$_DFF_P_
                            -33.18   slack (VIOLATED)

Those buses and ``wr_inj_bit1`` keep 682 ps (run q36), and the top's share of
them is a fix at the top.

.. list-table:: Quadrant before and after the rebudget (final summary, ps)
   :header-rows: 1

   * - Run
     - Budgets
     - Setup (slow)
     - Hold (fast)
     - Hold TNS
     - Router violations
     - Utilization
   * - q34
     - 682 ps on every bus
     - +2.1
     - +1.0
     - 0
     - 0
     - 55.1%
   * - q35
     - rebudget, write bus at up to 745 ps
     - -8.4
     - -33.2
     - -11,400
     - 0
     - 55.0%
   * - q36
     - rebudget, write bus at 682 ps
     - +2.9
     - -3.6
     - -8.4
     - 0
     - 55.1%

Run q36 missed hold by 3.6 ps on four ``wr_be`` inputs into their
``bus_keep`` registers.

Runs on the frozen RTL
----------------------

The double-flip fix of the injection compare (commit 23f04cb) changed every
slice, and the next placement (q37) left global routing 7 tracks over on
five edges at the mouth of channel 3, at (169.9, 61.6) um, below the
``u_way3.u_data67`` column. Global routing now goes on with such a remainder
(``-allow_congestion``), since the detailed router has cleared every one so
far and its violations are gated. On q37 it did not: 65 violations, shorts
among them, at the same mouth. The band below the mouths of channel 3 and
the check column is now held to half its density for the 10 um under the
placer's 20% strip (q38), and detailed routing ended with none.

Run q38 then missed hold by 8.7 ps at the fast corner on write-bus inputs,
and the ECO stage that the tag partition uses (``flow/common/eco.tcl``, now
run after the quadrant's detailed route as well) fixed only 20 of them: a
buffer in front of ``bus_keep[44]`` would take more than the 19.8 ps of setup
it has. The inputs' hold window is narrow because the port delays count from
the mean clock arrival with a minimum of 0, while flat timing (run f1, FF)
found every quadrant input meeting hold by 71 ps or more. The command and
write-bus inputs now count 20 ps of outside delay on the hold side, part of
the same rebudget, and run q39 needed one ECO buffer.

.. list-table:: Runs on the frozen RTL (final summary, ps)
   :header-rows: 1

   * - Run
     - Change
     - Setup (slow)
     - Hold (fast)
     - Router violations
     - Hold buffers
   * - q37
     - frozen RTL
     - not routed
     - not routed
     - 65
     -
   * - q38
     - half density below the channel 3 and check mouths, ECO stage
     - +5.0
     - -8.7
     - 0
     - 2,602
   * - q39
     - 20 ps outside on the hold side of the command and write-bus inputs
     - +4.6
     - +0.4
     - 0
     - 1,666

Run q39 has 0 unrouted nets, 55.1% utilization and 13.6% SLVT cells, and
has had no whole sign-off run. The whole runs s1 and s2 read q33 and q34.

Sign-off of q39
---------------

The whole run s3 (``--record``, 23 minutes) read q39 and passed 25 checks:
bench, coverage and mutants, gate-level runs (24 of 24), equivalence, the
RTL match, placement, macros, grid, routing, IR drop (0.60% on VDD, 0.56% on
VSS), DRC, LVS, clocks, constraints and exceptions. Slack and electrical
failed:

::

   FAIL  slack        32 of 36 items passed, 249 s
           fail hold/func/FF: -0.000319 ns (at least 0), scan_in[2] to bus_data[433]$_DFF_P_/SI
           fail hold/shift/FF: -0.008953 ns (at least 0), wr_data[7] to bus_data[7]$_DFF_P_/D; 501 of 8323 endpoints miss
   FAIL  electrical   11 of 13 items passed, 247 s
           fail slew/func/SS: 3 pins over; worst g_slice[1].u_slice.u_icg_raw8.u_icg/SE 0.2097 ns (at most 0.2)

The shift constraints still counted no outside delay on the hold side of
the write bus, which the function constraints now do. With the same 20 ps
there, run c6 (``--only slack,electrical``) left one scan input 0.3 ps
short at FF in both modes, and the three pins over the slew limit, which
are listed as pending.

Layout q40 and its sign-off
---------------------------

Run q40 repeats q39 up to the routed database and changes only the ECO
stage, which now also puts back port buffers, repairs slew with
``scan_en`` freed from its case analysis, and slows the cells of a fast
path where no hold buffer keeps the setup floor. The scan input that missed
hold in c6 runs through two delay cells, and the second went from LVT to
RVT (``bus_data[433]`` SI, flow hold 0.4 to 2.8 ps). Slew repair resized
five cells and added three buffers, one of them behind ``scan_en``.

.. list-table:: q39 and q40
   :header-rows: 1

   * - Run
     - Slow setup (ps)
     - Fast hold (ps)
     - Router violations
     - Cells
   * - q39
     - +4.6
     - +0.4
     - 0
     - 22,401
   * - q40
     - +3.9
     - +2.2
     - 0
     - 22,405

The whole run s4 (``--record``, 24 minutes) read q40 and passed every
check:

::

   PASS  slack        36 of 36 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  ir           2 of 2 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  lvs          7 of 7 items passed, 340 s
   SIGNOFF PASS llc_quad: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +5.1 ps (function, SS), hold +2.0 ps (FF, both modes),
IR drop 0.60%, 129.1 mW, 22,405 placed cells, 55.1% utilization.
