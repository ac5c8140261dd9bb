Tag partition clock tree and routing
====================================

Runs t3 to t7 took the placed tag partition through the clock tree, global
and detailed routing, fill and GDS, and run s1 is the first whole sign-off
run of the routed layout (t7). Slack below is in ps, setup at the slow
corner and hold at the fast one, with propagated clocks from the tree on.
After routing it is timed on extracted wires, read for each corner.

Clock tree
----------

The tree follows the quadrant's pattern. The macros' clock pins leave the
clock net while the tree is built and each macro is then fed by its own
buffer from the tree net whose arrival comes nearest the register mean
(in t7 every macro lands within 16 ps of it). Timing is repaired behind
the tree against port delays taken from it, and the tree is bounded to
25 ps of skew.

The first tree (t3) missed setup by 38.7 ps and hold by 24.0 ps, on the same
request inputs. Every port delay counts from the mean clock arrival, so the
5% derates take a tenth of the tree's latency off each port path, setup and
hold alike. With LVT buffers the latency was 329 to 344 ps. SLVT buffers
(t4) brought it to 258 to 276 ps, with 1,059 tree buffers in place of 1,287,
and hold was met, but setup was still 30.6 ps short. The paths that were
left went through hold buffers of the smallest drive that hold repair had
put where a request bit fans out to the sixteen queue entries:

::

   16   10.21   81.33   83.09 1095.94 ^ hold16399/Y (BUFx2_ASAP7_75t_R)
                                -30.63   slack (VIOLATED)

Those endpoints kept 24 to 36 ps of hold at the fast corner, and setup
repair left such buffers as they were. The tree stage now makes every hold
buffer on a late path a BUFx6f where its endpoints keep 15 ps of hold, which
took the setup TNS from -17.4 to -8.7 ns in a trial on t4. It changed five
buffers in t5 and none in t7, once the scan flip-flops were also freed for
repair (t5): an RVT SDFHx1 takes 90 ps from clock to output and over 30 ps
of setup at the slow corner. The tree of t7 has 898 buffers and 252 to
268 ps of latency.

Floorplan faults found by routing
---------------------------------

The first routed layout (t5) could not be reported. The grid was in three
pieces on each supply, because the straps over the two macro columns reach
only the macros' M4 pins and no cell row lies under them. The lower seam of
each column now opens by 0.624 um and carries an M4 link for each supply
across the die, centred on a rail of its own net, and the flow's check of
both nets passes. The links are of the least width, since two 0.12 um links
and their 0.072 um to the macros don't fit the 0.72 um that the column
leaves.

The router left six violations on t5. Four lay where the macros of a column
met: the read pin at the foot of each upper macro was reached with an M4
wire that broke spacing to the macro below. A seam of 0.048 um (t6) broke
spacing between the two macros' obstructions instead, so the upper seam is
now 0.096 um. Two lay at the state register file, whose read address pins
stand 0.144 um apart between its own M4 supply stripes, and t6 left a short
there that stopped extraction. Soft blockages now keep cells out of 3 um in
front of those pins and of eight rows along the file's north and south
edges. The detailed route of t7 ended with no violation in 31 s.

Global routing began at the quadrant's layer adjustment of 0.15, at which
four edges above the register file stayed one track over (t6). At 0.05 the
global route of t7 ended without overflow, by its own report:

::

   Total          3367548       1023564           30.39%             0 /  0 /  0

Hold at the ports
-----------------

Hold at the fast corner is short on port paths into the injection
registers. Each ``inject_bits`` and ``inject_ways`` bit is a decoder of the
``tinj_*`` inputs, whose short path needs about 40 ps at the fast corner
while its long path has 19 to 24 ps of setup to spare at the slow one. A
buffer costs about three times at the slow corner what it gives at the fast
one, so no buffer fits. Two repairs were tried on the routed t7 and not
kept: a buffer in front of each short register input met hold (+1.0 ps) but
took setup to -13.9 ps, and SLVT cells on the short paths changed to RVT left
hold at -5.0 ps with setup at -24.8 ps. Registering the ``tinj_*`` inputs on
arrival, as was done for ``cot_on``, would give these paths a whole cycle.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS (fast)
     - Hold TNS (fast)
     - Overflow
     - Router DRC
     - Cells
     - Utilization
   * - t3
     - clock tree, LVT buffers
     - tree
     - -38.7
     - -59,671
     - -24.0
     - -4,054
     - not run
     - not run
     - 67,613
     - 64%
   * - t4
     - SLVT tree buffers
     - tree
     - -30.6
     - -17,392
     - +1.3
     - 0
     - not run
     - not run
     - 64,632
     - 64%
   * - t5
     - stronger hold buffers, scan flip-flops free
     - tree
     - -13.3
     - -988
     - -5.6
     - -47
     - not run
     - not run
     - 63,883
     - 64%
   * - t5
     -
     - routed
     - -0.2
     - -0.2
     - -11.5
     - -225
     - 1
     - 6
     - 65,332
     - 64%
   * - t6
     - supply links, seams of 0.672 and 0.048 um
     - global route
     - +0.3
     - 0
     - -10.2
     - -216
     - 4
     - 5
     - 63,181
     - 64%
   * - t7
     - seams of 0.624 and 0.096 um, blockages at the register file
     - routed
     - -0.4
     - -0.4
     - -7.9
     - -108
     - 0
     - 0
     - 62,191
     - 63.4%

Cells are the standard cells without taps and fill. The router ran on t6
after a second global route at 0.10. Its overflow is not given, because
until t7 the summary could read congestion reports that an earlier run had
left, and the rule now removes them before each global route. Utilization
counts cells, taps and macros over the die, from the flow's area report for
t3 to t6 and from ``make tag-final-report`` for t7:

::

   slow setup wns -0.4 ps tns -0.4 ps
   slow hold wns 1.4 ps tns 0.0 ps
   fast setup wns 82.8 ps tns 0.0 ps
   fast hold wns -7.9 ps tns -108.4 ps
   router violations 0
   unrouted nets 0
   hold buffers 8882, 705.9 um2
   utilization      63.4%

Each stage of t7 took under a minute except the tree (2 min 22 s, with its
repair) and global routing (1 min 17 s). Placement took 1 min 42 s in all,
and detailed routing 34 s, on four threads and at most 1.5 GB.

Views
-----

The views are written from the routed database, each corner in a session of
its own on its extracted wires, from the function SDC without its driving
cells. The LEF's blockage followed the rails 0.023 um past the north and
south edges and covered the outer end of every edge pin, and is now clipped
to the die. In a trial with the block placed alone in a larger die and each
north-edge M3 pin wired to a pin above it, the old LEF left all 463 such
pins without an access point, and the clipped one routed all of them. The
336 north-edge M5 pins and the 405 south-edge M3 pins routed with the
clipped LEF too.

Sign-off
--------

Run s1 judged the t7 layout whole, in both modes and at all three corners.
Every layout check passed on its own terms: no router violation, no open or
short, no DRC marker in the 68 windows that the deck ran on (28,243 markers
of rules that stock blocks break too are not judged), the grid in one piece
on both supplies, and a static drop of 0.69% on VDD and 0.66% on VSS at
57.2 mW, under the partition's 0.75%. The timing checks passed too, but for
slack. Setup is met by 0.7 ps at the slow corner. Hold misses on the
injection decoder paths above, by 5.7 ps on 18 endpoints at the fast corner
and by 1.8 ps on 5 at the typical one, in both modes:

::

   OPEN  slack        32 of 36 items passed, 694 s
           fail hold/func/FF: -0.005744 ns (at least 0), tinj_bit0[3] to inject_bits[16]$_DFF_P_/D; 18 of 56900 endpoints miss, by 0.04795 ns in all

The port registers lie within 19 ps of the mean arrival, the skew is 27 ps
and the clock slew 32 ps. Sign-off counts 88.1% utilization over the span of
the rows (91.044 x 252.72 um), where ``make tag-final-report`` counts 63.4%
over the die.

Most checks are marked as failing only because their rows in the pending
list now fail nothing (equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions):

::

   FAIL  routing      6 of 7 items passed, 1737 s
           fail pending/*: nothing fails under the pending row llc_tag:routing: remove the row

Three other checks fail for reasons outside the layout. The benches caught
24 of 30 mutants (80%, against 85%). The bench on the gate-level netlists
stopped at time 0 on a fill buffer check from the second random start and
from all ones. The fill buffer's checks now wait for a reset, and a rerun of
that check alone (s2) passed 22 of 24 items. The two left are the test
``ecc_data`` on both netlists, which fails on the RTL as well with the
bench as it stands now (s3), while it passed in s1. The record check wants a
row for this level in ``runs/signoff.csv`` from a run with ``--record``.

What was not checked: timing of the bank with the new views, a density fill
of the metal layers (the flow's fill step places filler cells only), and the
LEF in the bank's own floorplan, beyond the trial above. A second run of the
whole flow with the scripts in their final form gave a final DEF identical to
t7's.

ECO on the routed layout
------------------------

Since t7 the tag registers the ``tinj_*`` inputs at the pins and decodes
them a cycle later. Run t8 (``make NUM_CORES=4 tag-route tag-gds
tag-final-report tag-abstract``) took the new netlist through the whole
flow. The injection paths no longer bind, but hold at the fast corner was
short on other port paths, by 4.1 ps from ``inst_valid`` into
``u_issue.slot_scrubbed`` and ``slot_issued`` and by up to 2.3 ps where one
``rq_data`` bit fans out to the sixteen queue entries. The router left two
spacing violations on M4 at the write address pin ``waddr_in[4]`` of the
state register file, around (59.14, 130.63) um:

::

   slow setup wns 2.1 ps tns 0.0 ps
   fast hold wns -4.1 ps tns -11.5 ps
   router violations 2
     2 at ( 59.14 130.61 ) - ( 59.19 130.66 ): pins or wires hemmed in by obstructions or supply wires

Both are now mended by an ECO stage on the routed database
(``flow/llc_tag/eco.tcl``, ``make tag-eco``). It reads the routed and filled
database (``5_route.odb``), and the flow's last stage then writes the final
database, DEF and netlist from its result, so that the final DEF, the GDS and
the views all come from the ECO. The stage extracts the wires and reads them
for each corner, and reads the function SDC again with the tree built, so
that the port delays count from the register nearest the mean arrival on
extracted wires. On those wires t8 had 5.4 ps of setup in hand, and hold
missed by 1.3 ps at the slow corner and by 5.3 ps at the fast one (TNS
-18.9 ps).

The flow's own hold repair was tried first on the routed database (e1). For
the 96 register inputs under the 5 ps hold margin it added 1,623 buffers and
resized 278 cells, and left the worst miss at -5.3 ps, so it was not kept.
The shared stages of the missing paths have only 17 to 26 ps of setup in
hand at the slow corner, and a buffer there costs about three times at the
slow corner what it gives at the fast one, while each register input itself
keeps 26 to 66 ps. The stage therefore gives each register input under the
margin at either corner a buffer of its own beside the register: a BUFx2 in
RVT, or in LVT or SLVT where the slower one would leave the input under a
floor of setup slack, and another while the input stays under the margin.
A floor of 10 ps (e3) left five inputs under the margin, the lowest
``install_addr[45]`` at +1.4 ps. A floor of 5 ps (e4) is kept, with 94
buffers. Two inputs stay under the margin there, ``install_addr[43]``
(+2.8 ps) and ``tinj_way_pin[2]`` (+3.5 ps), since an SLVT buffer would take
either below the floor.

The new cells are legalized with every other cell locked (at most 1.1 um of
displacement), and the wires of the nets whose pins changed are taken off
before the incremental global and detailed route. The router had reached
``waddr_in[4]`` with an M5 wire straight above the pin, which stands at the
file's west edge, and the M4 end of the via then lay inside the file, within
spacing of its VDD stripe and of its M4 blockage. While the ECO routes, M5
is blocked over every macro pin of a net at a violation of the last route,
0.072 um wider and 0.192 um taller than the pin, so that the wire comes in
on M4 from outside. The blockage is removed again before the database is
written. The detailed route went from 10 violations to none in three
iterations and 3.3 s:

::

   slow setup wns 4.4 ps tns 0.0 ps
   slow hold wns 5.6 ps tns 0.0 ps
   fast setup wns 82.5 ps tns 0.0 ps
   fast hold wns 2.8 ps tns 0.0 ps
   router violations 0
   unrouted nets 0
   hold buffers 11040, 873.4 um2
   utilization      63.8%

.. list-table:: ECO runs
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (slow)
     - Hold WNS (slow)
     - Hold WNS (fast)
     - Hold TNS (fast)
     - Router DRC
     - Unrouted
     - Cells
     - Utilization
   * - t8
     - ``tinj_*`` registered at the pins
     - +2.1
     - 0.0
     - -4.1
     - -11.5
     - 2
     - 0
     - 64,106
     - 63.8%
   * - e1
     - flow's hold repair on the routed database
     - +0.7
     - +6.8
     - -5.3
     - -8.5
     - 2
     - not reported
     - 65,729
     - not reported
   * - e3
     - a buffer at each short register input, setup floor 10 ps
     - +5.4
     - +5.6
     - +1.4
     - 0
     - 0
     - 0
     - 64,198
     - 63.8%
   * - e4
     - setup floor 5 ps
     - +4.4
     - +5.6
     - +2.8
     - 0
     - 0
     - 0
     - 64,200
     - 63.8%

The e1 slacks are the repair's own, before the new nets were routed, and its
router violations are those of the detailed route that followed. Its cell
count is that of t8 with the added buffers. The other rows are from
``make tag-final-report``. The ECO stage with the flow's last stage and the
final report took 56 s on four threads and at most 1.6 GB. A second run of
the stage on the same routed database gave an identical DEF and SDC. The
GDS, the views and ``doc/images/llc_tag_route.png`` are from e4.

Run s4 judged the e4 layout whole, in both modes and at all three corners,
after a check of slack and electrical rules alone (c4) had given the same
slacks. Setup is met by 5.0 ps at the slow corner, and hold by 2.6 ps at the
fast corner, 4.0 ps at the typical one and 5.5 ps at the slow one, in both
modes. Shift setup keeps 2.28 ns. The layout checks passed on their own
terms: no router violation, no DRC marker in the 68 windows that the deck ran
on (27,398 markers of rules that stock blocks break too are not judged), and
a static drop of 0.71% at 58.0 mW. The skew is 25 ps, the port registers lie
within 15 ps of the mean arrival and the clock slew is 31 ps:

::

   figures: ... power_mw=57.968 period_ns=0.909 setup_slack_ns=0.004979 hold_slack_ns=0.002599 ...
   FAIL  slack        36 of 37 items passed, 1291 s
           fail pending/*: nothing fails under the pending row llc_tag:slack: remove the row

As in s1, most checks are marked as failing only because their rows in the
pending list now fail nothing. The bench fails the tests ``near`` and
``ecc_data`` on the RTL, through the bank's testbench, with a corrected count
of 1 where no flip was injected, so coverage and mutants stop on ``near``
too, and the gate-level check fails the same two tests on both netlists. The
record check still wants a row in ``runs/signoff.csv`` from a run with
``--record``:

::

   FAIL  bench        13 of 15 items passed, 960 s
           fail run/test=near: BENCH FAIL: 2 errors in test near, after: ERROR at cycle 36204: corrected count after 0 single flips in the near way: register 040 reads 00000001, expected 00000000 (mask ffffffff)
           fail run/test=ecc_data: BENCH FAIL: 8 errors in test ecc_data, after: ERROR at cycle 36520: corrected count after 0 single flips in quadrant 0: register 030 reads 00000001, expected 00000000 (mask ffffffff)

What was not checked: the bank's timing with the new views, and flat timing
across the bank, which can take a few ps off the hold of the two register
inputs left under the margin. The fast view's own report, made
without the driving cells, puts ``install_addr[43]`` at -5.6 ps of hold,
against +2.8 ps with them. A rebuild of the ECO stage from the committed
scripts gave a final DEF identical to e4's and a GDS that differs only in its
date stamps.

The bench failures above came from two new checks of a double flip with
equal indices, which the RTL did not meet. The RTL was fixed after s4 (the
two compares are combined by XOR), and the bench passes 16 of 16 (run
``llc_bank.tb5``).

Rebudget (run t9)
-----------------

Run t9 is the whole flow on the rebudgeted port delays (*Flat timing of the
bank*, run f1): the request, install and injection inputs and most command
outputs now take 593 to 681 ps outside the partition, and ``rq_ready``,
``inst_ready``, ``qd_data``, ``c_valid``, ``c_set``, ``q_rd``, ``q_rd_way``,
``q_merge``, ``c_near_wr``, ``c_wb_src`` and ``sweep_busy`` keep 682 ps. The
ECO stage is now the common one (``flow/common/eco.tcl``), which gives the same
final DEF as the partition's own script did. The ECO put in 3 buffers.

.. list-table:: Before and after the rebudget (final summary, ps)
   :header-rows: 1

   * - Run
     - Setup (slow)
     - Hold (fast)
     - Router violations
     - Unrouted nets
     - Utilization
   * - e4
     - +4.4
     - +2.8
     - 0
     - 0
     - 63.8%
   * - t9
     - +1.9
     - +5.4
     - 0
     - 0
     - 64.1%

Run t9 has had no whole sign-off run yet.

Layout t10 and its sign-off
---------------------------

Run t10 repeats t9 up to the routed database. Its ECO stage, now shared
with the quadrant, put a buffer back behind the three inputs that timing
repair had left without one (``inst_addr[18]``, ``[21]`` and ``[22]``) and
added three hold buffers. The final summary reads setup +1.9 ps, hold
+5.4 ps, 0 router violations, 0 unrouted nets, 65,709 cells and 64.1%
utilization.

The whole run s7 (``--record``, 31 minutes; s5 and s6 were stopped, s6 by
the kernel for lack of memory) passed 26 checks, slack and electrical
among them, and failed IR drop by 0.003 points:

::

   PASS  slack        36 of 36 items passed, 543 s
   PASS  electrical   13 of 13 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  lvs          7 of 7 items passed, 581 s
   FAIL  ir           1 of 2 items passed, 1802 s
           fail drop/VDD: 0.75257 % (at most 0.75), 5.27 mV at macro_clock_buffer_2 (18.36, 252.45)
   SIGNOFF FAIL llc_tag (not signed off): 26 passed; failed: ir

Its figures: setup +3.3 ps, hold +3.8 ps, 57.6 mW. The worst point is
the clock buffer of the north-west register-file column, a BUFx12f at the
west end of a row segment that starts beside the macro to its west. The
two buffers of the same column further south read 0.69%. Moving the buffer
next to the nearest strap, or splitting its load, is a change of the clock
stage, and was not made in this session.

Layout t11 and its sign-off
---------------------------

The worst point of s7 had a cause in the grid: the core grid draws no M5
strap over a macro's 1 um halo, and the strap pair that would lie at
x = 17.3 to 17.5 um falls inside the halo of the west macro column, so the
first 5 um of every row beside that column draw their current along the
M2 rails from the straps at 22.7 and 22.9 um. The clock stage placed each
macro's clock buffer at the macro's clock pin, and legalization put the
north-west one on the first site of such a row. The clock stage
(``flow/llc_tag/post_cts.tcl``) now starts each macro's clock buffer 4 um
further from its macro, and legalization places it among the rows that the
strap feeds.

Run t11 is the committed flow at b4c16ca from the floorplan on. The final
summary reads setup -0.9 ps on one input (``rq_be[36]``, through three hold
buffers and a port buffer), hold +5.9 ps, 0 router violations, 0 unrouted
nets, 65,818 cells and 64.1% utilization; the ECO stage again put a buffer
back behind ``inst_addr[18]``, ``[21]`` and ``[22]``.

Run c9 (``--only ir,slack,electrical``) read t11: drop 0.36% on VDD and on
VSS (2.52 and 2.53 mV), setup +2.2 ps and hold +5.2 ps at sign-off, no slew
or load miss. The flow's -0.9 ps and sign-off's +2.2 ps differ in the
reference of the port delays, which sign-off takes from this layout's mean
clock arrival. The whole run s8 (``--record``, 33 minutes) passed all 27
checks:

::

   PASS  slack        36 of 36 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 1801 s
   PASS  mutants      2 of 2 items passed, 1930 s
   SIGNOFF PASS llc_tag: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +2.2 ps, hold +5.2 ps, 57.5 mW, mutants 29 of 30 and 19
of 20 (the two survivors of the default draw listed in ``tb/README.rst``).
The top's views (LEF and the three Liberty corners) come from t11.
