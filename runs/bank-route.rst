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

ECO stage and denser mesh (runs b9 to b12)
------------------------------------------

The top now has an ECO stage on its routed database (``make bank-eco``,
``flow/llc_bank/eco.tcl``). It reads the extracted wires for each corner,
takes the port delays from the routed tree, frees the kit's hold buffers
that the platform's list bars at global route, repairs slew (with
``scan_en`` and ``scan_mode`` freed for that repair alone, since no other
repair sees their trees), setup at the slow corner and hold at both, and
reroutes only the changed nets. Each partition's reset select, which
synthesis built as an OA222 whose third term is the consensus of the other
two, becomes an OA22 of the first two, so that ``rst_n`` no longer reaches the
partitions' reset pins in function mode; the equivalence check of the top
passes on the result. The M8 and M9 straps of each rail now stand 8.334 um
apart, a sixth of the bump pitch, so that every pad lies over two straps of
its own rail.

On run b12 (frozen RTL, the partitions' views of q38 and t9), the ECO log
reads:

::

   eco: before slow setup wns -107.8 ps tns -10896.6 ps hold wns 13.1 ps tns 0.0 ps
   eco: before fast setup wns 146.3 ps tns 0.0 ps hold wns -8.8 ps tns -27.7 ps
   eco: 5 reset selects without the consensus term
   eco: 0 router markers
   eco: final slow setup wns -14.2 ps tns -2052.6 ps hold wns 27.8 ps tns 0.0 ps
   eco: final fast setup wns 172.9 ps tns 0.0 ps hold wns 9.8 ps tns 0.0 ps
   eco: final slew 2 capacitance 0

These are the stage's own figures on extracted wires. A whole sign-off run
of b12 (``llc_bank.s2``) was started and had not finished when this record
was written, so the IR drop with the denser mesh, DRC and LVS of the merged
GDS and the top's slack at sign-off are not known yet.
