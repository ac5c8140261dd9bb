Top clock tree and routing
==========================

Run b7 (``make NUM_CORES=4 bank-route``) took the top from synthesis to
detailed routing on the routed partitions' views: the quadrant's abstract
written from its final database and the tag partition's views from its
own. Runs b3 to b6 led up to it.

RTL
---

The ``wb_ready`` path into ``u_wbbuf.next_addr`` missed by 42.5 ps in run
b2 because synthesis folded ``retire`` into the 32-way read of the entry
addresses. Each address register now picks between two candidates formed
from registers alone, kept as wires, so ``wb_ready`` passes one AND gate,
its buffers and a 2:1 select. The near merge into the check macro missed by
23.5 ps behind one merge flag fanned out to 512 bits. The byte selects are
now registered in the near datapath at the end of cycle 9 from the enables
that the bus register takes at the same edge. Behaviour at the ports is
unchanged, and the bench passed on the new RTL (run tb3).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 97 s
   figures: bench_hit_latency_max=11 bench_line_gbps=70.41 bench_cycles=6766

Placed with the new RTL (run b3), ``wb_ready`` no longer appears among the
failing paths. The near merge still missed by 22.7 ps, now from the
registered selects through the check-bit encoding to the check macro at the
west end of the near row. After the tree of b6 it was the worst setup path
(-104 ps) until the last repair, which took it below the scan ports.

Clock tree
----------

The tree builder takes each partition's clock pin as a sink with the
insertion delay of its view, so the partition pins are clocked ahead of the
top's registers. Three problems showed in the first trees (runs b4 to b6):

- The tag partition's first view was written from its placement, with no
  tree behind the pin: 1.74 pF on ``clk`` and no insertion delay. Its pin
  saw a slew of 2.1 ns, the builder pushed the top's registers to 877 ps, and
  every input port then lost about 88 ps of hold to the early and late
  derates. Hold repair stopped at its buffer limit (15,942 buffers). The
  views from the tag's routed database fixed this.
- axi_clk, timed together with clk, had its own tree of 96 registers ending
  700 ps ahead of clk. A chain of buffers at its port now brings its
  register mean to within 10 ps of clk's at the slow corner.
- The builder balances a partition pin against the longest clock path of
  its view, while a quadrant's registers lie 30 to 70 ps earlier, near the
  middle of its view's range. Each partition pin now gets buffers until the
  middle of its view's insertion delay meets the register mean
  (``flow/llc_bank/insertion.tcl``).

The near way and buffer macros leave the clock net during the tree and join
a tap of it afterwards, as in the quadrant. Every input loses about a tenth
of the tree's depth to the derates on hold, so hold repair after the tree
may use the kit's hold buffers (HB1 to HB4, R and L). With them hold closed
with 6,289 buffers, where plain buffers had failed at 15,700.

``make bank-clock-report`` (``flow/llc_bank/clock_report.tcl``) measures the
arrival at every register, at the registers next to the functional ports
and at the partitions' pins, one corner to a session. After the tree of b7:

.. code-block:: text

   clk registers 14771: insertion 642.4 to 692.0 ps, mean 657.2, skew 49.6
   clk port registers 2048: 642.4 to 666.9 ps, at most 14.8 ps from the register mean
   clk macro u_quad0/clk: 353.7 ps, -303.6 from the register mean, with the view's 306.8 ps of insertion +3.2
   clk macro u_quad3/clk: 354.7 ps, -302.5 from the register mean, with the view's 306.8 ps of insertion +4.3
   clk macro u_tag/clk: 423.0 ps, -234.2 from the register mean, with the view's 228.2 ps of insertion -6.0
   axi_clk registers 96: insertion 669.0 to 670.4 ps, mean 669.8, skew 1.4

Routing
-------

Pins. The pins are placed before the grid. In a trial run (x1, with a copy
of the tag's first LEF clipped to its die, never used for a figure here),
15 north and south pins on M7, 53 on M5 and 24 west pins on M6 lay on a
strap or within a spacing of one, and global routing stopped on six of
them with no access point. The pin
script now keeps every pin clear of the straps that ``pdn.tcl`` will draw.

Tag view. Its first LEF carried blockages 23 nm past its north and south
edges, which covered 1,168 pins. The tag partition's own views now clip
them to the die.

Lane. Each quadrant has its 1,222 pins on M2 and M4 within 73 um of its
edge. In run b6 global routing failed once the repairs had buffered the
long buses: 3,812 nets had to cross the 58 um stretch of the east lane
beside the north-east quadrant's pins, against 3,728 tracks at the
platform's 0.25 reserve on M2 to M5. With 0.10 on every signal layer, b7
routed globally with an overflow of 25 tracks (45 after the repairs), none
of them short of free tracks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1628048        358251           22.00%             1 /  0 /  3
   M6             6133847        910194           14.84%             1 /  0 /  8
   M7             4498819        504834           11.22%             0 /  1 /  9
   Total         17791200       3998494           22.47%             3 /  1 / 25

Detailed routing converged in five passes (33,418, 641, 155, 4, then 0
markers), and the flow wrote the final database and the GDS merged with the
partitions' own. ``make bank-final-report`` on b7, with the extracted
parasitics read for each corner:

.. code-block:: text

   slow setup WNS -63.08 ps TNS -1844.9 ps
   slow hold WNS 10.54 ps TNS 0.0 ps
   fast setup WNS 172.58 ps TNS 0.0 ps
   fast hold WNS 0.63 ps TNS 0.0 ps
   router markers 0
   unrouted nets 0
   utilization 86.6%

Clocks on the routed database (b7, one corner to a session):

.. list-table:: Arrival after routing
   :header-rows: 1

   * - Corner
     - Register insertion (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - Partitions' registers from the mean (ps)
     - axi_clk mean against clk (ps)
   * - slow
     - 648.4 to 727.0
     - 78.6
     - 22.8
     - -5.9 to +10.0
     - -7.7
   * - fast
     - 398.8 to 468.6
     - 69.8
     - 17.5
     - +3.7 to +14.6
     - -35.5

The sign-off command's netlist reader refused b7: each delay buffer of the
clock tree and its output net had the same name. Run b8 repeats b7 from the
tree with distinct net names.

Run b8 routed exactly as b7 (the same global route, 0 router markers after
five passes, the same final report) and is the delivered database. The
equivalence check of its netlist with the RTL passed (``make bank-eq``):

.. code-block:: text

   llc_bank equivalence: build/llc_bank/results/asap7/llc_bank/base/6_final.odb against the RTL
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0
   llc_bank equivalence: inputs 30 s, check 293 s, exit 0

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cells
     - Utilization
   * - b2
     - placement
     - -42.5
     - -901
     - +4.9
     - 174 (trial)
     - not routed
     - 65,994
     - 85.7%
   * - b8
     - routed, extracted
     - -63.1
     - -1,845
     - +0.6
     - 45
     - 0
     - 95,610
     - 86.6%

Cells exclude taps, fill and macros; b8's include 8,387 hold buffers of the
HB kind and about 17,900 plain buffers from the hold repair at global route,
which the flow runs with the platform's list of barred cells.

Sign-off
--------

Run r2 took every check of b8 but the function group, the GDS decks and the
project checks (``signoff run signoff/llc_bank.toml --only ... --out
build/signoff/llc_bank.r2``). Size, equiv, rtl, placement, macros, grid,
routing, antenna, parasitics, corners and power passed; each of these
reports only that its row in ``signoff/pending`` can go. The timing checks
read the partitions' Liberty views as given, not flat timing. The checks
clocks, sdc, constrained and exceptions had not reported after 64 minutes
with the machine's memory exhausted, and r2 was stopped there.

.. code-block:: text

   fail setup/func/SS: -0.04552 ns (at least 0), u_trunk.bus_valid[2]$_DFF_P_/QN to u_near.g_data[3].u_ram.u_ram/wd_in[121]; 51 of 34188 endpoints miss, by 0.6706 ns in all
   fail hold/func/FF: -0.000692 ns (at least 0), u_near.line_q[463]$_DFF_P_/QN to u_near.g_data[3].u_ram.u_ram/wd_in[79]; 1 of 34179 endpoints miss
   fail hold/shift/FF: -0.006479 ns (at least 0), axi_rst_n to u_reset.u_axi_sync.meta$_DFF_P_/D; 2 of 34167 endpoints miss
   fail slew/func/SS: 47 pins over; worst remap58494/B 0.4865 ns (at most 0.32)
   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input"
   fail reset/rst_n: rst_n reaches u_quad0.rst_n, which is no flip-flop, ...

IR drop, fed at the bumps of ``signoff/llc_bank.sources.toml`` over their
16 um pads (600 VDD and 540 VSS points), failed on both rails:

.. code-block:: text

   fail drop/VDD: 2.4471 % (at most 2.25), 17.1 mV at clkbuf_leaf_10_clk (338.202, 49.95)
   fail drop/VSS: 3.1501 % (at most 2.25), 22.1 mV at u_rsp_out.rsp_id[10]$_DFFE_PP_ (310.851, 3.24)

Both worst points lie in the trunk, where the response and request
registers and the hold buffers are densest, and as far from their rail's
bumps as the bump plan allows: the first VSS row is 37.5 um above the south
edge, and the VDD point lies midway between two VDD bump columns 50 um
apart.

The unread inputs are the byte offsets of ``req_addr`` and of the AXI4-Lite
addresses and the six write-data bits above the widest register field; they
are now listed under ``[[allow]]`` with their reasons, after r2.

The whole run (s1, ``flock /var/cache/llc/signoff.lock signoff run
signoff/llc_bank.toml --out build/signoff/llc_bank.s1``) started at 16:30
and was killed by the kernel for lack of memory after 25 minutes, at 14.6
GB, while other levels' runs shared the machine. By then lock, design,
size, structure (with the unread inputs listed), placement, equiv and grid
had passed or failed only on their pending rows, crossings was open on the
reset, and bench, coverage and mutants had failed on the bench below. Its
gatesim, timing, drc and lvs never reported, so the GDS is not checked by
the kit's decks.

Bench. At 15:21 the testbench was being edited in the working tree, and
with that version the bench fails two tests (``near`` and ``ecc_data``: a
corrected-error count of 1 after no injected flips). The same two tests
fail in the same way on a scratch copy with this work's four RTL files put
back to their committed versions, so the failures come from the bench
edit. Run tb3, on the committed bench, passed all 16.

Failed or unchecked
-------------------

- Setup misses by 45.5 ps at the slow corner on 51 endpoints: the trunk's
  bus-valid flags into a near data macro and into the victim and response
  registers, the write bus into the north-west quadrant, and the scan
  ports of the partitions in function mode (about 500 um from the west
  pins). The near merge into the check macro is among them in some
  placements.
- Hold misses by 0.7 ps on one near-way data pin, and by 6.5 ps in shift
  mode from ``axi_rst_n`` into its synchronizer, which the shift SDC times
  as a port.
- 47 pins exceed the 320 ps slew limit at the slow corner, all on repair
  buffers of long nets.
- The reset crossing check finds ``rst_n`` reaching the partitions'
  ``rst_n`` pins in function mode, through the test bypass of the reset
  tree; not resolved.
- The hold repair at global route used about 17,900 plain buffers, because
  the flow applies the platform's list of barred cells again at that stage
  and so bars the kit's hold buffers there.
- IR drop exceeds 2.25% on both rails (VDD 2.45%, VSS 3.15%). Neither a
  denser bump plan nor wider M8 and M9 straps was tried.
- No whole sign-off run finished: DRC and LVS of the merged GDS, gatesim,
  and the checks clocks, sdc, constrained and exceptions are unchecked.
- axi_clk's register mean is 35.5 ps ahead of clk's at the fast corner
  (7.7 ps at the slow one): its delay chain of BUFx4f cells scales
  differently from the clk tree.

Closure
-------

Runs b9 to b12 took the top again from the floorplan and closed it with a
scripted ECO on the routed database. Each rebuild followed a change of its
inputs: the tag partition's pins (b9), the RTL (b10) and both partitions'
views once more (b12). b12 is the delivered layout.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL at
     - Tag views of
     - Quadrant views of
     - Use
   * - b9
     - 48cf912
     - 16:47
     - 15:08
     - first ECO, checked by sign-off run e9
   * - b10
     - 23f04cb
     - 16:47
     - 15:08
     - ECO with a second round, then stale against the tag's new views
   * - b11
     - 23f04cb
     - 16:47
     - 15:08
     - an 8-thread rerun by mistake, stopped
   * - b12
     - 23f04cb
     - 18:16
     - 18:31
     - delivered

Tag views
---------

The tag partition's views were written again from its routed database
after b8, and its pins moved. Of its 1,501 signal pin shapes 1,394 now lie
elsewhere. b8's wires end within 10 nm of the old places and between 0.2
and 11 um from the new ones (15 pins sampled), so every layout check of b8
against the tag's present LEF and GDS would have found opens and shorts at
the tag.

Power grid and bumps
--------------------

The drop check of r2 counted the top's own cells and macros only (61 mW),
because no whole run of either partition had reported power yet. The
quadrant's whole run (llc_quad.s2) now does, and the sign-off command adds
the power of a partition's own run to each instance whose GDS it checked:
129.0 mW for each quadrant and, from the tag's last whole run, 57.2 mW. The
top's drop analysis then carries 634 mW.

These figures come from scratch solves of b8's database (the layout that r2
exported), with the sign-off command's layer resistances and r2's instance
powers, the partitions' figures added, and the feed points of the bump plan
under test. They are not sign-off figures. Each solve took about 4 minutes.

.. list-table:: Drop of b8's grid with the partitions' power
   :header-rows: 1

   * - Trial
     - Grid
     - Bumps
     - Worst drop
   * - i1
     - b8 (rails 25 um apart on M8 and M9)
     - b8 plan
     - VSS 127.3 mV (18.18%)
   * - i2
     - M8 and M9 straps every 4.167 um, alternating rails
     - two straps under each pad
     - VSS 67.9 mV (9.70%), VDD 70.3 mV (10.04%)

The worst points of i2 are the partitions themselves (quadrants 62 to
68 mV, the tag 47 mV). The top's own cells reach 21 mV beside the
quadrants' corners and stay under 8 mV elsewhere in the trunk. To find where
the rest is lost, i2 was solved again with the resistance of some layers cut
to a tenth:

.. list-table:: Drop of i2 with layers at a tenth of their resistance (VSS)
   :header-rows: 1

   * - Trial
     - Layers at a tenth
     - Worst drop
     - Quadrant
   * - i3
     - M7, V7
     - 7.25%
     - 50.8 mV
   * - i4
     - M6, V5, V6
     - 8.27%
     - 57.4 mV
   * - i5
     - M5
     - 3.02%
     - 20.8 mV
   * - i6
     - M5 to V7
     - 1.81%
     - 12.4 mV

The solver puts each partition's current into the middle of each of its
supply pin shapes, and a quadrant's pins are its 40 M5 straps of each rail,
0.12 um wide and 242 um tall. The currents of i2 show it: 175 of a
quadrant's 185 mA enter the top's V5 vias between 100 and 140 um of its
height, and the M5 segments beside the middle of each strap carry 2.5 mA
each. The nearest V5 vias of the rail lie 1.6 and 3.8 um from that middle,
and cutting M5 alone to a tenth takes 47 of the quadrant's 68 mV away, so
most of the drop lies in the partition's own pin. No top grid brings that under 2.25%: with
everything from M5 to V7 at a tenth of its resistance the drop is still
1.81%, and the single-track M7 straps that the chip mesh leaves are the
only way from M6 to M8.

b9 to b12 keep the denser M8 and M9 mesh of i2 (``pdn.tcl``) and its bump plan
(``scripts/bumps.py``): every rail's strap pitch is a sixth of the 50 um
bump pitch, so each 16 um pad lies over two straps of its own rail, and the
first straps lie 3.4 um from the south edge.

Physically a partition's current enters its M5 straps at every crossing
with the top's M6 straps, 5.4 um apart, and spreads along them to its cells.
The partitions' views now draw each strap as abutting 5.4 um segments
(``scripts/segment_supply_pins.py``, run by the views' rules), so the solver
takes the current in at about 44 points of each strap. Trial i7 solved the
routed top b12 (the layout of run llc_bank.s2) read again from its DEF with
the segmented views, the sign-off command's resistances, feed points and
instance powers of llc_bank.s2, and the tag partition's 57.2 mW added:

.. list-table:: Drop of b12 with segmented partition views (trial i7)
   :header-rows: 1

   * - Rail
     - llc_bank.s2, whole straps
     - i7, segmented straps
   * - VDD
     - 70.4 mV (10.06%)
     - 7.4 mV (1.06%)
   * - VSS
     - not reported
     - 8.3 mV (1.19%)

The union of each view's supply shapes is unchanged, so the router and the
top's grid see the same metal. The drop inside a partition, from its pins
to its cells, is its own run's (quadrant 0.60%, tag 0.71%).

RTL
---

The near way's data injection changed at commit 23f04cb (a double flip
with equal indices leaves the word unchanged) after b9 had been routed, so
b9 served only to try the ECO. b10 and b12 start from synthesis of the
present RTL (46,496 cells, 14,860 registers).

Global route
------------

The flow's global route stage applies the platform's list of barred cells
again before its repairs, and the list's ``*xp*`` pattern also bars the
kit's hold buffers. ``pre_grt.tcl`` now hands the stage the same cells by
name without the HB cells. Hold repair at global route then used them, but
its count hardly fell: on the global route's parasitics 1,179 endpoints of
b12 missed hold, and the repair added 14,429 buffers for them (17,889 in
b8). b12 holds 28,139 HB cells in all.

ECO
---

``make bank-eco`` runs ``flow/llc_bank/eco.tcl`` on the routed database
(``5_route.odb``) and then the flow's final report stage, which extracts
the result and writes ``6_final``. ``make bank-gds`` merges the GDS from it.
The script extracts the routed wires for both corners, reads the function
SDC with the port delays taken from the tree and frees the HB cells. Then
it takes these steps:

- It replaces each partition's reset select (an OA222 whose third term is the
  consensus of the other two) by an OA22 of the first two terms, which
  drops ``rst_n`` from the partitions' reset cone in function mode.
- It repairs slew and capacitance with ``scan_en`` and ``scan_mode`` free of
  their case analysis, since no earlier repair saw their trees.
- It repairs setup at the slow corner with a margin of 40 ps, hold at both
  corners with the flow's 5 ps, and setup again.
- It puts a hold buffer in front of the AXI synchronizer's first stage, and of
  any register behind an AXI input with less than 12 ps of hold at the fast
  corner, for the shift mode.
- It locks every cell whose master is unchanged around the detailed placement,
  destroys the wires of every net whose pins changed, and routes them
  (incremental global route, detailed route).
- It extracts again and, while setup still misses, sizes cells alone and
  routes the changed nets once more.

On b9 a first version (5 ps of setup margin, no second round) closed the
flow's own figures, but sign-off (run e9, ``--only slack,electrical``)
found setup 82 ps short. The worst path passed a hold buffer from global
route (129 ps) and three new buffers whose wires the repair had only
estimated. The 11 slew misses were all on the ``scan_en`` tree, which is
constant in both modes. The margin, the second round and the freed scan
trees came from that run.

.. code-block:: text

   fail setup/func/SS: -0.082448 ns (at least 0), u_near.out_q[354]$_DFF_P_/QN to u_quad0/wr_data[354]; 12 of 34188 endpoints miss, by 0.2194 ns in all
   fail slew/func/SS: 11 pins over; worst load_slew48147/A 0.3772 ns (at most 0.32), u_wbus.source_data[177]$_DFF_P_/SE 0.3739 ns (at most 0.32)

.. list-table:: ECO of b12, the script's own figures (ps)
   :header-rows: 1

   * - Step
     - Slow setup WNS
     - Slow setup TNS
     - Fast hold WNS
     - Slew misses
     - Nets rerouted
     - Router markers
   * - routed
     - -107.8
     - -10,896.6
     - -8.8
     - 16
     -
     -
   * - repaired, estimated
     - -47.1
     - -8,988.7
     - +9.8
     - 0
     - 6,050
     - 0
   * - routed, extracted
     - -92.5
     - -8,540.7
     - +9.8
     - 17
     -
     -
   * - sized, routed, extracted
     - -14.2
     - -2,052.6
     - +9.8
     - 2
     - 2,029
     - 0

The first round added 100 buffers for slew and 2,977 hold buffers, and
replaced all five reset selects. The worst setup paths are the write bus
from the near datapath's output register to the north-west quadrant
(``u_near.out_q`` to ``u_quad2/wr_data``), a trip of some 300 um past the
tag partition. A second call of the stage, made by ``make bank-gds`` after a
fault in the stage's stamp (now mended), gave the same figures line for
line.

b10 went through the same ECO (5,588 and 4,698 nets rerouted, 0 router
markers) to -77.2 ps of slow setup and +11.6 ps of fast hold, against the
tag's views of 16:47. A later call of ``make bank-sources`` without
``NUM_CORES=4`` took the floorplan's stamp as changed and ran the top again
with 8 threads (b11). b11 placed differently and came out worse (slow setup
-120.9 ps and fast hold -45.0 ps before its ECO), and was stopped.

Partition views again
---------------------

The tag partition's views were written again at 18:16 from its ECO, and
the quadrant's at 18:31 from its new RTL. b10's wires reach the tag's pins
of 16:47, and against the new view 1,400 of the tag's 1,501 pins have no
wire at them. The sign-off command's extraction of b10 then wrote a net
with no connections (``_014861_``, ``u_tag/c_count``), and every timing
check stopped on it (run t10):

.. code-block:: text

   error run: openroad exited with 1: [ERROR STA-1670] .../llc_bank.t10/parasitics/SS.spef line 1275745, syntax error

The crossings check of t10 ran on the netlist alone and passed, so only
its pending row is left. b12 was built against both new views.

Sign-off
--------

Run s2 (``flock /var/cache/llc/signoff.lock signoff run
signoff/llc_bank.toml --out build/signoff/llc_bank.s2``) took the whole
configuration on b12 from 19:34, with ``signoff/llc_bank.sources.toml`` written from
b12's final DEF. Lock, size, placement, structure, design, bench (16 of
16), grid, equiv, coverage, gatesim, parasitics, corners, mutants, power,
macros and rtl passed. Crossings passed its items, and only its pending row, which
nothing fails under now, is left:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 268 s
           fail pending/*: nothing fails under the pending row llc_bank:crossings: remove the row
   OPEN  electrical   7 of 13 items passed, 732 s
           fail slew/func/SS: 2 pins over; worst load_slew49907/A 0.5176 ns (at most 0.32), load_slew76283/Y 0.3975 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 740 s
           fail setup/func/SS: -0.020296 ns (at least 0), scan_in[24] to u_tag/scan_in[12]; 312 of 34188 endpoints miss, by 1.077 ns in all
           fail hold/shift/SS: -0.029262 ns (at least 0), axi_rst_n to u_reset.u_axi_sync.meta$_DFF_P_/D; 1 of 34167 endpoints miss, by 0.02926 ns in all
           fail hold/shift/FF: -0.026905 ns (at least 0), axi_rst_n to u_reset.u_axi_sync.meta$_DFF_P_/D; 1 of 34167 endpoints miss, by 0.0269 ns in all

Function-mode hold now passes at every corner. The one shift-mode miss is
the AXI reset into its synchronizer: shift mode gives that input a hold
bound of 0 from the mean ``axi_clk`` arrival, and the first stage is
clocked 52 ps after the mean at the fast corner. The ECO's one HB1 buffer
adds 16 ps there, and 27 ps are still missing. The ECO times function mode
only, so it placed that buffer without timing shift mode. The slew misses are
two repair buffers that the ECO's last round left behind.

The drop check carried 578 mW: the top's own cells and macros and 129.1 mW
for each quadrant from its whole run llc_quad.s3, which checked the
quadrant's present GDS. No whole run has checked the tag's GDS of 18:16, so
the tag counted with no power of its own.

.. code-block:: text

   Net              : VDD
   Total power      : 5.78e-01 W
   Worstcase IR drop: 7.04e-02 V
   Percentage drop  : 10.06 %

At 20:18, 44 minutes in, s2 had not reported VSS's drop, routing,
clocks, sdc, constrained, exceptions, DRC or LVS, and this record closes
without them.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Slow setup WNS (ps)
     - Endpoints missing setup
     - Hold (ps)
     - Slew misses
     - IR drop, VDD
     - Router markers
     - Cells
   * - b8 (r2)
     - -45.5
     - 51
     - -0.7 func, -6.5 shift
     - 47
     - 2.45% (top's cells only)
     - 0
     - 95,610
   * - b12 (s2)
     - -20.3
     - 312
     - -29.3 shift
     - 2
     - 10.06% (with the quadrants)
     - 0
     - 98,921

Cells exclude taps, fill and macros. The two drop figures differ mainly in
what they count: r2 carried 61 mW, s2 578 mW.

Failed or unchecked
-------------------

- IR drop is 10.06% on VDD against 2.25%. Most of it lies in each
  partition's own M5 pin straps, where the solver feeds the partition's
  current (trials i2 to i6). No top grid can mend that, and the tag's power
  is not yet counted at all.
- Setup misses at the slow corner by 20.3 ps on 312 endpoints (1,077 ps in
  all). The paths that sign-off lists run from the scan ports to the tag
  partition's scan inputs in function mode, and the ECO's own worst was the
  write bus into the north-west quadrant.
- Hold misses by 29.3 ps in shift mode from ``axi_rst_n`` into its
  synchronizer. The ECO's buffer there is too small, and the ECO does not
  time shift mode.
- Two pins exceed the 320 ps slew limit at SS, on repair buffers.
- The pending row of crossings has to go, since nothing fails under it.
- b12 ran with a setup repair option (``-skip_cell_moves``) that OpenROAD
  lacks. The committed ECO leaves it out and has not been run since.
- The tag partition's views changed twice while the top was rebuilt (16:47
  and 18:16), each time with the pins in new places.

Layout b13 and sign-off run s3
------------------------------

Run b13 rebuilt the top from the floorplan on the quadrant's q40 and the tag
partition's t10 views, which draw the supply straps as segments. It also
moved the partitions' scan pins to the south and north edges beside their
own scan pins. That placement is against the requirements, which put the
scan ports on the west edge, and the pin script went back to b12's
afterwards (commit 93bc10a). The route ended with 0 markers, and the ECO
stage of the trials on b12 (shift mode timed, hold cells trimmed, rounds
kept only when they help) then gave:

.. list-table:: ECO stage on b13 (flow figures, slow setup and fast hold)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew misses
   * - routed, before the ECO
     - -128.6
     - -6,794
     - -15.3 (shift -32.4)
     - 34
   * - first round, routed (5,317 nets changed)
     - -156.0
     - -3,502
     - +9.2
     - 34
   * - second round, routed (1,889 nets changed)
     - -162.4
     - -1,592
     - +10.5
     - 21

Single nets carry the worst paths, each detoured by the router through the
30 um strip between the tag partition and the east quadrants. The victim
data into ``u_wbbuf.wb_data[181]`` passes a 34 um connection with 63 fF on
it and a slew of 726 ps. With a 40 ps setup aim the first round changed
22,031 nets and left 4,308 router markers there, and a full reroute after
the first round stopped above 1,000 markers, so the committed stage aims
20 ps and keeps a single further round.

The whole run s3 (``--record``) read b13 and was stopped after 63 minutes,
once the pin placement was found against the requirements, with routing,
DRC and LVS still running. What it reported:

::

   PASS  ir           2 of 2 items passed, 2834 s
   PASS  clocks       16 of 16 items passed, 3465 s
   PASS  sdc          21 of 21 items passed, 3472 s
   PASS  constrained  19 of 19 items passed, 3465 s
   PASS  exceptions   3 of 3 items passed, 3462 s
   PASS  gatesim      24 of 24 items passed, 680 s
   FAIL  crossings    3 of 4 items passed, 277 s
           fail reset/rst_n: rst_n reaches u_quad1.rst_n, which is no flip-flop

Drop is 1.05% on VDD and 1.15% on VSS with every partition's own power
counted (129.1 mW for each quadrant and 57.56 mW for the tag), against
10.06% in s2. Hold passes in both modes at SS, TT and FF (worst +10.4 ps
at FF), so the shift-mode miss on ``axi_rst_n`` is gone. Setup misses by
133.0 ps at SS on 23 endpoints, all on the detoured nets above, and 23
pins exceed the slew limit. The crossing failed because a repair buffer
had split the OA222 select's C1 input from A2 in the north-east quadrant's
reset path, so the ECO's match of the consensus term missed that one; the
match now compares the inputs behind their buffers.

Layout b14
----------

Run b14 is the committed flow at 93bc10a: b13's views with the scan pins
back on the west edge. Global routing ended with an overflow of 129 and
detailed routing with 0 markers after 265 s. The ECO stage matched all
five reset selects.

.. list-table:: ECO stage on b14 (flow figures, slow setup and fast hold)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew misses
   * - routed, before the ECO
     - -58.1
     - -2,821
     - -6.4 (shift -47.7)
     - 9
   * - first round, routed (14,056 nets changed)
     - -175.6
     - -645
     - +9.7
     - 15
   * - second round, routed (1,503 nets changed)
     - -141.0
     - -324
     - +9.7
     - 8

The final summary reads setup -141.4 ps (TNS -330 ps), hold +9.7 ps, 0
router markers, 0 unrouted nets, 100,730 cells and 86.7% utilization. As
in b13, each round's repair estimates the changed nets near zero, and the
few paths that stay short after routing run over nets that the router
detours in the lanes beside the tag partition.

Run c8 (``--record``, every check but DRC and LVS, 61 minutes) read b14:

::

   PASS  crossings    4 of 4 items passed, 279 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  routing      6 of 6 items passed, 2227 s
   PASS  clocks       16 of 16 items passed, 3630 s
   PASS  sdc          21 of 21 items passed, 3634 s
   OPEN  slack        35 of 36 items passed, 771 s
           fail setup/func/SS: -0.12069 ns (at least 0), u_trunk.g_bus[3].code_q[367]$_DFF_P_/QN to u_near.g_data[2].u_ram.u_ram/wd_in[71]; 9 of 34188 endpoints miss, by 0.2286 ns in all
   OPEN  electrical   7 of 13 items passed, 753 s
           fail slew/func/SS: 9 pins over; worst rebuffer83646/A 0.5625 ns (at most 0.32)
   OPEN  levels       1 of 2 items passed, 0 s
           fail llc_tag: build/signoff/llc_tag.s7/report.json says FAIL
   SIGNOFF PARTIAL llc_bank (not signed off): 24 passed; open: slack, electrical, levels; not run: drc, lvs

IR drop is 1.06% on VDD and 1.15% on VSS, hold +9.7 ps at FF in both
modes. The worst setup path crosses one net, from ``load_slew83589`` at
(378.8, 243.8) to ``rebuffer83646`` at (378.6, 231.7), 12 um apart, whose
route carries 53.6 fF and reaches the input at 563 ps of slew. Both cells
stand in the east lane beside the tag partition, at the mouth of the
channel between the east quadrants. DRC and LVS of the merged GDS were left
out: run s3 split the die into 620 windows, each about 4.5 minutes on one
core, so the deck alone takes about three hours on this machine.

Layouts b15 and b16
-------------------

**A stale netlist.** CI's clean-clone top of commit 070a379 came out at
-22.8 ps where the local b14 of the same scripts read -141.4 ps. The two
synthesized netlists differed: the stamp of the top's synthesis named the
partitions' views without hashing them, so the local top had kept a
netlist synthesized against views that the partitions' flows had since
rewritten. The stamp now takes the views' content (commit 0d89b66). Run
b15, the local top after that fix, reproduced CI's top file for file
(netlist, floorplan and placement databases) and its ECO figures to the
tenth of a ps: second round routed at -24.7 ps, TNS -559.6 ps, 716 nets
changed. So the top's flow repeats exactly with its pinned thread count.

**A third sizing round** (b15, in the working tree only): sizing within
5 ps of the target after the second round changed 42 nets and left
-24.7 ps; it was dropped.

**Routed repair.** On b15's kept database, the routed repair step
(``tools/eco_routed.tcl``; it repairs on extracted wires, reroutes the
changed nets and undoes a round that loses) took the ECO session's figure
from -24.8 ps, TNS -559.7 ps, to -23.2 ps, TNS -70.9 ps in 137 s. A second
trial with area priced lower and more rounds, on the t11 views, left the
same -23.2 ps (TNS -86.5 ps) on 9 endpoints: ``wb_ready`` into the
writeback buffer's entry count (-23.2 ps) and its clock-gate enables, and
the near way's ECC checks and check-bit writes (-13.0 to -3.6 ps). The
scan output paths of the partitions, which led b15 at -22.8 ps, closed.
The step now follows the ECO stage in the flow and keeps its result only
with 0 router markers, no new slew miss, no worse hold and a setup gain.

**Layout b16** is the committed flow at 8d3ff88 (scripts of 6c23e80, tag
views of t11). Global routing ended with an overflow of 33 and detailed
routing with 0 violations.

.. list-table:: ECO stage on b16 (ECO session, slow setup, fast and shift hold)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew misses
   * - routed, before the ECO
     - -90.1
     - -4,303
     - -13.7 (shift -62.1)
     - 15
   * - first round, routed (17,746 nets changed)
     - -44.6
     - -274
     - +6.0
     - 2
   * - second round, routed (2,243 nets changed)
     - -30.7
     - -173
     - +6.0
     - 0
   * - routed repair, kept
     - -28.6
     - -110
     - +6.1
     - 0

Rebuilding the ECO stage from the committed scripts gave the same final DEF
byte for byte. The final summary first read -77.0 ps and TNS -42,087 ps,
all on input paths: it timed the ports from ``6_final.sdc``, whose
reference register (the one nearest the mean clock arrival at the route
stage) now receives its clock 146 ps after the input registers. The final
report now sources the constraints on the final layout and its extracted
wires, as sign-off does, and reads setup -28.6 ps (TNS -109.6 ps), hold
+6.0 ps, 0 router markers, 0 unrouted nets, 102,345 cells and 86.7%
utilization, as the ECO session did.

Run c9 (``--only slack,electrical``) read b16:

::

   OPEN  slack        35 of 36 items passed, 522 s
           fail setup/func/SS: -0.024932 ns (at least 0), wb_ready to u_wbbuf.used[5]$_DFF_P_/D; 11 of 34188 endpoints miss, by 0.1046 ns in all
   FAIL  electrical   13 of 14 items passed, 520 s
           fail pending/*: nothing fails under the pending row llc_bank:electrical: remove the row

No pin exceeds a slew or load limit, and hold is +8.0 ps. The 11 endpoints:

.. list-table:: Setup misses of b16 at SS (run c9)
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``wb_ready`` to ``u_wbbuf.used[5]``, ``used[4]``
     - -24.9, -13.6
   * - ``wb_ready`` to the enables of ``u_wbbuf.u_out_icg`` and ``u_spare_icg``
     - -18.9, -11.3
   * - ``u_cmd_pipe.wsrc[9][1]`` to ``wr_data`` of ``u_quad2`` and ``u_quad3``
     - -16.9, -5.3, -3.2, -0.8
   * - ``scan_in[21]`` to ``u_tag/scan_in[9]`` (function mode)
     - -5.2
   * - ``u_axi_slave.wdata[6]`` to ``u_regs.inj_data[6]``
     - -3.9

The worst path starts at the north pin 455 ps after the mean clock arrival
and runs 294 ps through a port buffer, two AND gates and a chain of three
full adders to ``used[5]``, whose clock arrives 123 ps before the mean: the
entry count adds the allocation and subtracts the retirement (which needs
``wb_ready``) in one adder, so ``wb_ready`` enters at its carry. Computing
both counts from registers and letting ``wb_ready`` select between them is
an RTL change after the freeze, with this report as its reason; it was not
made in this session.

The whole run s4 (``--record``, 2 hours 32 minutes, alone on the machine
but for CI and one flow at its start) read b16 and passed 28 checks, with
setup open on its pending row:

::

   PASS  ir           2 of 2 items passed, 3365 s
   PASS  lvs          7 of 7 items passed, 5324 s
   PASS  routing      6 of 6 items passed, 5697 s
   PASS  drc          3 of 3 items passed, 9143 s
           note: the deck ran on 620 of the die's 3100 windows; --seed draws others
           note: 294875 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  slack        35 of 36 items passed, 916 s
           fail setup/func/SS: -0.024932 ns (at least 0), wb_ready to u_wbbuf.used[5]$_DFF_P_/D; 11 of 34188 endpoints miss, by 0.1046 ns in all
   SIGNOFF OPEN llc_bank (not signed off): 28 passed; open: slack

It is the first whole run of the top to finish, DRC and LVS of the merged
GDS included. DRC ran the deck on 620 windows of 10 um, about 4.5 minutes
each on one core, and reported 9,143 s after the run's start; LVS traced
the GDS's metal and vias to the cells' pins and the partitions' and
macros' pins, which it does not check inside. IR drop is 1.07% on VDD
and 1.22% on VSS, hold +8.0 ps, and the levels check counts the quadrant's
``llc_quad.s4`` and the tag partition's ``llc_tag.s8``, both PASS. Power is
635.4 mW with each partition counted from its own run. The slack figures
are those of c9.

**Trial b17: the entry count selected late.** In a working copy, the
writeback buffer computed both entry counts (with and without a
retirement) and both clock-gate enables from registers, kept as wires, so
that ``wb_ready`` only selects between them; the function is unchanged.
The committed flow on that RTL gave, in the ECO session, -9.4 ps after the
second round and -4.3 ps (TNS -4.3 ps) after the routed repair, with one
slew miss. Run c10 (``--only slack,electrical``) read it: every
``wb_ready`` path met (worst +10.3 ps), but setup missed by 22.4 ps on 23
endpoints and 3 pins exceeded the slew limit (0.4036 ns):

.. list-table:: Setup misses of trial b17 at SS (run c10)
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - function-mode scan inputs from the west pins into ``u_quad1`` (3)
       and the tag partition (11)
     - -22.4 to -1.1
   * - ``u_trunk.bus_valid[2]`` into the response, victim and near-way
       registers (9)
     - -14.4 to -1.8

The new layout draws its misses elsewhere, so the change was not taken in
this form: the scan inputs in function mode and the trunk's valid fanout
need their own cure first. The RTL stays as frozen.

**Trial t12 and b18** (working copy, not committed): the tag partition's
chains stitched from the west end of their bands (``SCAN_END = west``) with
its scan pins at the west end of its edges, which put the partition at
+2.6 ps setup and +5.1 ps hold in its flow, and the top on those views with
the late ``wb_ready`` select of b17. The top's first ECO round changed
26,957 nets, and its reroute still left 21 router markers after more than
an hour; the trial was stopped there, with no sign-off run.

**Run b19: the closure changes.** Report c9 on b16 and c10 on trial b17
named four causes, and b19 takes a fix for each at once:

- the writeback buffer's entry count, free-entry flag, slot count and both
  clock-gate enables are computed for both values of ``wb_ready`` from
  registers alone and kept as wires, so that ``wb_ready`` only selects
  between them (c9: -24.9 ps, the retirement entered the count's adder at
  its carry);
- the trunk keeps one copy of each quadrant's read-valid flag for every
  word (32 registers for 4), so that each copy drives only the masks of its
  own word (c10: ``u_trunk.bus_valid[2]``, -14.4 ps);
- the command pipe decodes the write bus's near-way select one cycle early
  into one register for each destination (four quadrants and the near way),
  each driving only the 584 muxes of its own copy of the bus (c9:
  ``u_cmd_pipe.wsrc[9][1]`` into ``u_quad2`` and ``u_quad3``, -16.9 ps);
- in function mode the scan inputs get no setup check
  (``set_false_path -setup -from [get_ports {scan_in[*]}]``, with its
  comment in the function-mode constraints). With ``scan_en`` held at 0 no
  scan input reaches a register's next state: the equivalence checks of
  each level prove their netlists equal to RTL that reads no scan input,
  with ``scan_en`` and ``scan_mode`` held at 0. Hold stays checked, and
  shift mode times the chains in full (c9: -5.2 ps, c10: -22.4 ps).

The bench passed on this RTL (run ``llc_bank.tb6``, 16 of 16). The layout
was built by the committed flow from synthesis (48,863 cells, 46,398
before). Global routing ended with an overflow of 213 (b16: 33) and a TNS
of -3,372 ps (b16: -31,689 ps). The ECO stage went from -20.7 ps (TNS
-3,570 ps) to -49.5 ps after its second round, and the routed repair took
it to +2.6 ps with 0 router markers; the final report reads +2.31 ps setup
and +13.1 ps hold. Run ``llc_bank.c11`` (``--only slack,electrical``):

::

   FAIL  electrical   7 of 13 items passed, 460 s
           fail slew/func/SS: 25 pins over; worst wire85283/A 0.6824 ns (at most 0.32), wire85355/A 0.6574 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 462 s
           fail pending/*: nothing fails under the pending row llc_bank:slack: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.009366 hold_slack_ns=0.01033

.. list-table:: b16 against b19 at sign-off
   :header-rows: 1

   * - Figure
     - b16 (c9)
     - b19 (c11)
   * - Setup at SS
     - -24.9 ps on 11 endpoints
     - +9.4 ps
   * - Hold
     - +8.0 ps
     - +10.3 ps
   * - Slew over the limit
     - 0 pins
     - 25 pins (0.6824 ns)
   * - Placed cells
     - 102,345
     - 99,444

Every setup and hold item passes. The new miss is slew: the routed repair
left chains of repair buffers (``rebuffer*`` driving ``wire*``) across long
wires near the die's centre, each ending on a BUFx12f whose input sees up
to 0.68 ns. Their cause is not analysed yet, and no whole run of b19 has
been made (DRC, LVS, IR drop and the rest were not run on it).

**Trial b20: one write-bus select a word** (working copy, not committed).
The slew misses of b19 lie on the near way's output data, which now runs to
five copies of the write-bus mux, one beside each destination's pins, so
that two 584-bit buses (the source register and the near way) cross the
die where one did before. b20 kept one mux and gave each word its own copy
of the near-way select (8 registers, each driving 73 muxes), with the rest
of b19 unchanged. The bench passed (run ``llc_bank.tb8``, 16 of 16), but
global routing ended with an overflow of 814 and a TNS of -48,912 ps
(b19: 213 and -3,372 ps), so the run was stopped in detailed routing and
b19 stays the committed layout. The two runs differ in more than the
mux's copies, since placement moves every cell, so the slew misses of b19
need a cure in the ECO's repair or in where the copies sit rather than a
return to one mux.

**Run b22: repeaters around the tag partition.** The 22 slew misses that
the ECO session reads on b19 (25 in ``llc_bank.c11``) sit on 26 nets of the
write bus and the near way's data. Each runs from a driver below the tag
partition, or in one of the 30 um lanes beside it, to loads in both lanes
at y = 240 to 285 um, 300 to 555 um of wire, almost all of it on M6 and M7
over the partition (net53170: 255 um of M6 and 281 um of M7). No cell can
sit over the partition, and the repairs place their buffers on the
straight line across it, so each such net had a repair buffer at each end
and none between::

   wire85283/A   max slew 320.00   slew 695.82   net53170, 555 um, driven by rebuffer54052 at (270, 117) um
   wire85355/A   max slew 320.00   slew 666.31   net53141, 443 um, driven by rebuffer54023 at (321, 112) um

A new step after the routed repair (``flow/llc_bank/eco_slew.tcl``) takes
every net with a load over 85% of the limit and more than 120 um of wire.
Each far load, or group of loads within 25 um, gets its own chain of
BUFx12f repeaters from its driver. The chain follows whichever L-shaped
path crosses no block for 120 um or more (else the shortest path around
the blocks), with a repeater on a free row at most every 120 um. The changed
nets are rerouted, and cells are then sized on the extracted wires. A first
trial with paths that never crossed a block (BUFx6f every 150 um) cut the
misses to 4 and lost 51.9 ps on ``u_quad3/wr_data[157]``, whose chain went
round the partition instead of 133 um across it. A second, with the
L-shaped paths and 150 um, left 13 misses from chains that ran 150 um over
the partition and then further before the next row.

.. list-table:: The step on b19's routed database (trial r1), and b22 from the committed flow
   :header-rows: 1

   * - Figure
     - Before
     - After placing
     - After routing
     - After sizing
   * - Setup at SS (session)
     - +2.6 ps
     - -281.4 ps (wires estimated)
     - -2.8 ps
     - +10.7 ps
   * - Hold, fast corner and shift
     - +13.1 ps
     - +13.1 ps
     - +13.2 ps
     - +13.2 ps
   * - Slew misses (session)
     - 22
     - 33
     - 0
     - 0
   * - Nets rerouted, router markers
     -
     -
     - 79, 0
     - 70, 0

55 repeaters were added. Layout b22, built by the committed flow (commit
3cc142d) from synthesis, came out equal to trial r1 figure for figure.
Sign-off run ``llc_bank.c13`` on r1 (``--only slack,electrical``) passed
both: setup +11.9 ps, hold +10.3 ps, no slew, capacitance or fanout miss.

The whole run ``llc_bank.s6`` on b19 (stopped during DRC, since b22 replaced
b19) failed one further check, ``crossings``. With no setup check on
``scan_in`` in function mode, the command takes the ports as asynchronous,
and finds 32 crossings into the partitions' ``scan_in`` pins. They are
listed as a static crossing in function mode, with the equivalence proof of
the false path as the reason (``signoff/llc_bank.toml``), and run
``llc_bank.c14`` passes ``crossings``. The other checks of s6 that had
finished passed (lock, size, structure, placement, design, grid, equiv,
parasitics, slack, corners, bench, coverage, macros, rtl, gatesim, power,
ir, exceptions, constrained, clocks, sdc, mutants, lvs, routing).

**Hold buffers at the top.** b19 has 24,156 hold buffers among its 99,444
placed cells. Their chains end at top registers' D pins (15,678 buffers)
and SI pins (6,348), and start at top registers (3,978 chains), logic
(1,573) and the ``fill_data`` and ``req_data`` ports (about 800). The
partitions' inputs do not dominate. The stage logs give where they come
from:

.. list-table:: Hold repair by stage in b19
   :header-rows: 1

   * - Stage
     - Ends under the margin
     - Hold buffers added
   * - clock tree (hook)
     - 2,424
     - 6,457
   * - global route
     - 3,352
     - 16,769
   * - ECO, two rounds
     - 1
     - 929

At global route the repair met hold at every end after 6,672 buffers
(iteration 20, worst end +7.1 ps over the 5 ps margin) and went on for 33
iterations and 10,097 more buffers with the worst end unchanged, because
by default it also keeps slack in hand at ends that already meet the
margin. Trial b21 (working copy, not committed) repaired only the ends
under the margin, in the clock tree hook and in its own global-route repair
(the stage's skipped): 4,033 and 3,919 hold buffers, and a global-route
overflow of 70 against 213. Its routed repair ended at -0.5 ps with 92
slew misses against b19's 22, and the repeater step on it placed 240
repeaters on 98 nets, read -151.0 ps once routed, and its sizing changed
4,524 nets and left 1,127 router markers, so the trial was stopped. Why
fewer hold buffers bring more slew misses was not analysed (the hold
buffers on b19's long nets may also serve as repeaters). b22 keeps b19's
hold repair, and the buffers kept in hand stay an open item.
