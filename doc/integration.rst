LLC bank integration
====================

The bank is delivered to the chip as one hard block, ``llc_bank``, of
615.168 x 492.48 um. It holds four copies of the data quadrant ``llc_quad``,
the tag partition ``llc_tag`` and the top's own logic and macros, 94 SRAM
macros in all, and it is placed, powered and clocked by the chip like any
other block. The chip connects its signal pins on the south, north and west
edges, feeds its supplies through bumps on its M9 straps, routes its mesh
wiring over it on the reserved M7 tracks, and drives ``clk`` and ``axi_clk``
with rising edges aligned at the pins.

The bank of release 1.2 is built from the quadrant after its late change
(layout e33, the merge takes the corrected word), the tag partition t17 and
the top b41 on the changed quadrant's views, with the sign-off runs
``llc_quad_eco.s4``, ``llc_tag.s14`` and ``llc_bank_eco.s5``. The frozen
bank before the change (quadrant q42, top b36) has the same outline, pins,
budgets and grid. Figures below
name their layout. Each slack figure counts the SRAMs' delays from their
typical views with a 10% derate at every corner, so a figure on a path
through an SRAM is an estimate, and so are the timing arcs of the Liberty
views that pass through one.

Outline and layers
------------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Size
     - 615.168 x 492.48 um (1.249:1), origin at the south-west corner
   * - Die area
     - 302,957.9 um2
   * - Signal routing
     - M1 to M7
   * - Supply
     - M1 and M2 rails, M5 to M9 straps, pins on M9
   * - Blockages seen by the chip
     - M1 to M6 and M8 over the whole outline, M7 everywhere but the
       reserved tracks, none on M9

The west quadrants are placed R0 and the east ones MY, and the tag
partition lies at the centre of the trunk between them.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every third M7 track over the bank, from the first one at the west edge,
belongs to the chip's mesh wiring and carries no shape of the bank. The M7
tracks lie on a 0.064 um pitch from x = 0.016 um, so the reserved ones are
at x = 0.016 + 0.192 k um for k = 0 to 3,203, 3,204 tracks over the full
height. In the bank's layout each one carries a routing obstruction one wire
(0.032 um) wide. The LEF of the bank writes M7's blockage as the strips
between these tracks, so that each reserved track is open over a width of
0.096 um, one wire with the M7 spacing of 0.032 um on either side. The bank's
own M7 power straps stand on the two free tracks of a group (see Power
grid).

The bank assumes that the chip's M7 tracks have the same phase as its own,
which is to be confirmed at chip integration.

Pins
----

Every signal pin lies on the die edge. The south pins lie within the trunk,
word by word from west to east with each word's request and response bits
together and the clock, reset and control bits at the centre. The north pins
lie within the trunk as well, each fill word beside the writeback word of the
same bytes, with the control bits at the centre. The AXI4-Lite and scan pins
lie on M6 at the west edge, around the channel between the west quadrants,
with the scan pins in the middle. The east edge has no pin.

.. list-table:: Pins by edge (layout b16, not counted again since)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - South
     - M5, M7
     - 654 on M5, 519 on M7
     - x = 225.4 to 389.7
     - ``req_*``, ``rsp_*``, ``clk``, ``rst_n``
   * - North
     - M5, M7
     - 347 on M5, 283 on M7
     - x = 242.0 to 373.1
     - ``mrd_*``, ``fill_*``, ``wb_*``
   * - West
     - M6
     - 206
     - y = 233.4 to 263.6
     - ``axi_*`` (``axi_clk`` and ``axi_rst_n`` among them), ``scan_*``

.. list-table:: Pin shapes
   :header-rows: 1

   * - Layer
     - Size (um)
     - Placement
   * - M5
     - 0.024 x 0.084
     - clear of the M5 straps by 0.05 um
   * - M6
     - 0.2 x 0.032
     - on every second M6 track, clear of the M6 straps by 0.05 um
   * - M7
     - 0.032 x 0.069
     - clear of the M7 straps by 0.05 um

The port list, widths and transfer rules are given in *LLC bank interface*,
section Ports.

Port budgets
~~~~~~~~~~~~

Each port is timed against its own clock, and its budget outside the bank
counts from the mean clock arrival at the bank's registers. The hand-off
constraints name a register whose clock pin stands for that mean
(``-reference_pin``). Every minimum delay is 0, so the bank's hold checks
at its ports assume no delay outside it. The driver of every input is
``BUFx4_ASAP7_75t_L`` and the load of every output is 5 fF.

.. list-table:: Delays outside the bank in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - South: ``req_*``, ``rsp_*``
     - ``clk`` (909 ps)
     - 365 ps
   * - North: ``mrd_*``, ``fill_*``, ``wb_*``
     - ``clk``
     - 455 ps
   * - West: AXI4-Lite (``axi_*``)
     - ``axi_clk`` (1,818 ps)
     - 820 ps
   * - ``scan_in[46:0]``, ``scan_out[46:0]``, ``scan_en``
     - ``clk``
     - 365 ps
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``axi_clk``
     - 365 ps
   * - ``rst_n``
     - none
     - at most 909 ps to the synchronizer, no hold check
   * - ``axi_rst_n``
     - none
     - at most 1,818 ps to the synchronizer, no hold check

In ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In ``shift``,
``scan_mode`` is held at 1, both clocks have a period of 10 ns, and every
port, the resets and ``scan_en`` included, has 2.0 ns outside the bank
against its own clock.

Clocks
------

``clk`` is the core clock, 909 ps (1.1 GHz) in ``func``. ``axi_clk`` is
``clk`` divided by two outside the bank, 1,818 ps, with its rising edges
aligned with those of ``clk`` at the bank's pins. It clocks the AXI4-Lite
slave and scan chain 47 alone. In ``shift`` both clocks run at 100 MHz with
aligned rising edges. The uncertainty is 30 ps for setup and 8 ps for hold
on both clocks in both modes.

Every path between the two clocks has one ``clk`` period, and no
synchronizer lies between them, because the slave holds each request to the
register file for a whole ``axi_clk`` cycle. The bank therefore relies on
the alignment of the two pins. A delay of ``axi_clk`` at its pin against
``clk`` is taken from the setup slack of the paths from ``axi_clk`` to
``clk``, and an advance from their hold slack.

.. list-table:: Paths between the clocks (layout b41, flow timer, extracted wires, ``make bank-clock-report``)
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``axi_clk`` to ``clk``
     - +23.1
     - +173.7
     - +9.1
   * - ``clk`` to ``axi_clk``
     - +269.4
     - +89.5
     - +95.2

A delay of ``axi_clk`` also takes from the hold slack of the paths from
``clk`` to ``axi_clk``, and an advance from their setup slack, so
``axi_clk`` may arrive at its pin up to 23 ps after ``clk`` or up to 9 ps
before it.

Latency
~~~~~~~

The clock trees start at the pins, ``clk`` at the centre of the south edge
and ``axi_clk`` at the west edge. The latencies below are the arrivals at the
top's registers on the extracted wires of layout b41, one corner a session
(``make bank-clock-report`` on the top's folder, with the changed
quadrant's views).

.. list-table:: Clock arrival at the top's registers (layout b41)
   :header-rows: 1

   * - Clock and corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk``, SS
     - 14,806
     - 755.2 to 810.4
     - 771.4
     - 55.1
   * - ``clk``, FF
     - 14,806
     - 490.1 to 538.2
     - 503.7
     - 48.1
   * - ``axi_clk``, SS
     - 96
     - 701.9 to 707.0
     - 705.2
     - 5.0
   * - ``axi_clk``, FF
     - 96
     - 401.1 to 405.9
     - 404.3
     - 4.8

The registers next to the functional ports are within 27.1 ps (SS) and
26.1 ps (FF) of the ``clk`` mean. The partitions' registers, taken as the
arrival at a partition's clock pin plus its view's insertion, lie from
25.9 ps before (``u_quad1``, whose delay cell the top's stage on the changed
quadrant took out for the scan output that it drives across the bank) to
11.3 ps after (``u_quad2``) the ``clk`` mean at SS, and from 9.8 ps before
(``u_quad1``) to 13.7 ps after (``u_tag``) it at FF. The bank's own Liberty
views (hand-off run h5) give its ``clk`` latency as clock tree paths of
616.7 to 758.9 ps at SS and 402.4 to 507.3 ps at FF, from the least input slew of the minimum path to the
greatest of the maximum path.

Power grid
----------

The bank has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal, and its
supply pins are the M9 straps. The partitions join the top's M6 straps from
their own M5 straps, and the macros join the M5 straps over their M4 pins.

.. list-table:: Grid of the top
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - First centre (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - on the cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 1.2
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.032
     - 10.752
     - 0.080, on tracks 1 and 2 of every 168
   * - M8
     - horizontal
     - 1.6
     - 8.334
     - 3.367
   * - M9
     - vertical
     - 1.6
     - 8.334
     - 3.367

On M8 and M9 the rails alternate, each ``VSS`` strap 4.167 um beyond a
``VDD`` strap, so every M9 strap of a rail is a pin of that rail: 74 of
``VDD`` and 73 of ``VSS``, each over the full height. The LEF also shows
short supply pin shapes where the grid meets the die edge on M1, M2, M6 and
M8. The M9 straps under the bumps are the bank's supply connection.

Bump plan
~~~~~~~~~

The static IR drop of the bank was analysed with the supplies fed at bumps
on a 50 um grid for each rail, each bump a 16 um square pad over two M9
straps of its own rail. The chip's bump map must match this plan or be
analysed again.

.. list-table:: Bumps over the bank
   :header-rows: 1

   * - Rail
     - Columns, x of the centre (um)
     - Rows, y of the centre (um)
     - Bumps
   * - ``VDD``
     - 12, at 15.868 + 50 k
     - 10, at 12.5 + 50 j
     - 120
   * - ``VSS``
     - 12, at 28.368 + 50 k
     - 9, at 37.5 + 50 j
     - 108

The ``VDD`` pads are centred between two ``VDD`` straps, and the ``VSS``
pads stand a quarter pitch east and half a pitch north of them, so the pads
of the two rails stay apart. Each pad is therefore centred over one strap of
the other rail, which its vias to M9 must leave out.

IR drop
~~~~~~~

The static IR limit of 3% of the supply on each rail is shared between the
levels, because a partition's drop adds to the top's drop at its pins. The
chip's own drop to the bumps comes on top of these shares. The powers behind
the figures take every macro at the specification's power per enabled macro,
so the figures are estimates (*LLC bank specification*, section Power plan).

.. list-table:: Shares of the IR-drop limit
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run (layout)
   * - ``llc_bank`` (top grid, bumps to the partitions' pins)
     - 2.25% (15.8 mV at 0.7 V)
     - 1.06% ``VDD``, 1.16% ``VSS``
     - ``llc_bank_eco.s5`` (b41)
   * - ``llc_quad``
     - 0.75% (5.3 mV)
     - 0.60% ``VDD``
     - ``llc_quad_eco.s4`` (e33)
   * - ``llc_tag``
     - 0.75% (5.3 mV)
     - 0.39% ``VDD``, 0.34% ``VSS``
     - ``llc_tag.s14`` (t17)

The bank drew 634.2 mW in run ``llc_bank_eco.s5``, each partition counted from
its own run, about 0.91 A at 0.7 V, and this is an estimate for the same
reason.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low, asynchronous at the pin and synchronized inside the bank by two
stages on their own clock. Each must be held low for at least eight cycles
of its own clock with that clock running.

.. list-table:: Resets
   :header-rows: 1

   * - Pin
     - Domain
     - Takes effect
     - Alone, it
   * - ``rst_n``
     - ``clk``
     - about four ``clk`` cycles after the pin changes, in both directions
     - resets the request path, the pipeline, the fill and writeback
       buffers and every register, then sweeps all 256 sets, so that
       ``req_ready`` rises about 262 cycles after the pin rises and every
       line, dirty ones included, is lost
   * - ``axi_rst_n``
     - ``axi_clk``
     - about two ``axi_clk`` cycles after the pin changes
     - clears the AXI4-Lite slave's handshake state alone, while the core
       domain runs on and every register keeps its value

The mesh stop and the memory fabric share the core reset and must drive no
valid from the cycle ``rst_n`` falls. A transaction that either reset cuts
gets no response. While ``scan_mode`` is 1, the internal resets follow the
reset pins directly. The outcome at each port is given in *LLC bank
interface*, section Resets.

Scan
----

The bank has 48 scan chains, ``scan_in[k]`` feeding chain k and
``scan_out[k]`` ending it. ``scan_en`` selects the scan inputs, opens every
clock gate and holds the SRAM enables low. ``scan_mode`` switches the
internal resets to the reset pins. Both are 0 in ``func``; in ``shift``
``scan_mode`` is 1 and ``scan_en`` is 1 while the chains shift. Chains 0 to
46 run on ``clk`` and chain 47 on ``axi_clk``. The
flip-flops are stitched by location after global placement, so the order
within a chain changes with each layout. Every scan flip-flop of the kit has
an inverted output alone, which feeds the next one's scan input, so the data
is inverted at each stage of a chain.

``scan_en`` must settle at every scan flip-flop, clock gate and SRAM enable
between the last shift edge and the capture edge, and between the capture
edge and the first shift edge. Shift signs it off with 2.0 ns outside the
bank and a 10 ns period, so a tester that changes ``scan_en`` within 2.0 ns
after a ``clk`` edge must allow one full period of 10 ns before the next
capture or shift edge. Flat timing reports the delay from the pin to the
latest end (section scan enable of each shift report): 2,482 ps at SS and
1,264 ps at FF in the bank of release 1.2 (flat run f13), with 5,299 ps of
setup left in the shift period at SS, and 2,756 ps and 1,339 ps in the
frozen bank b33 (flat run f10).

.. list-table:: Scan chains (stitching of e33, t17 and b41, traced by ``make bank-eco-scan``)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flip-flops per chain
   * - 0 to 2
     - ``u_quad0``
     - ``clk``
     - 746, 708, 939
   * - 3 to 5, 6 to 8, 9 to 11
     - ``u_quad1``, ``u_quad2``, ``u_quad3``
     - ``clk``
     - 746, 708, 939 in each
   * - 12 to 31
     - ``u_tag``
     - ``clk``
     - 928 (chains 15, 19, 23, 27, 31) or 927
   * - 32 to 46
     - top
     - ``clk``
     - 986 (chains 32, 34, 37, 39, 42, 44) or 987
   * - 47
     - top, the AXI4-Lite slave
     - ``axi_clk``
     - 96

The bank holds 43,012 scan flip-flops, and the longest chain has 987. The
late change took 512 raw-word registers out of each quadrant and closed its
chains around them. Each stage inverts, so a chain's polarity follows its
length: a chain of odd length shifts inverted, one of even length true.
In the bank of release 1.2 the third chain of each quadrant, fifteen of the
tag partition's and nine of the top's shift inverted, and the shift
through all 48 chains passes (``make bank-eco-scan``).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout. It runs the flows
of the quadrant and the tag partition to their GDS and views, then the top's
flow to its GDS, and then writes the views of each level into
``build/handoff/LEVEL/`` from that level's final database. A view is written
again only when the content of its inputs changes. ``make handoff-LEVEL``
writes one level's views from the databases that are already built, and
``make handoff-eco`` those of the quadrant after its late change and of the
bank on it (``build/handoff/llc_quad_eco/`` and ``llc_bank_eco/``), the
views of release 1.2 with the tag partition's (``make handoff-llc_tag``), once ``make quad-eco-gds quad-eco-abstract
bank-eco-gds`` has built them. None of the views is committed.

.. list-table:: Views of a level (``LEVEL`` is ``llc_quad``, ``llc_tag`` or ``llc_bank``)
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``LEVEL.gds``
     - the final layout, merged with its macros and partitions
     - ``make quad-gds``, ``tag-gds`` or ``bank-gds``, copied by ``make
       handoff-LEVEL``
   * - ``LEVEL.lef``
     - outline, pins and blockages
     - ``make quad-abstract`` or ``tag-abstract`` for the partitions,
       ``make handoff-llc_bank`` for the top
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing view at one corner on the extracted wires, from the ``func``
       constraints
     - as the LEF
   * - ``LEVEL.v``
     - final netlist without supply pins and without taps and fill
     - ``make handoff-LEVEL``
   * - ``LEVEL_pg.v``
     - final netlist with supply pins and every cell
     - ``make handoff-LEVEL``
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final layout
     - ``make handoff-LEVEL``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode from ``constraints/``, as plain SDC
     - ``make handoff-LEVEL``

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Cells
     - Voltage
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

Each corner's Liberty view is written in a session with that corner alone,
since with several corners loaded every view takes the slow corner's
clock-to-output. The views are written without the constraints' driving
cells, which the timing model would otherwise add into every arc from an
input. The kit's extraction rules hold a single RC corner, so the three SPEF
files of a level carry the same parasitics. The hand-off SDC is the
project's SDC as read on the final database, with the reference register of
the port budgets resolved, so it sources no other file.

The partitions' LEF and Liberty are the views that the top was built with.
The quadrant's supply pins are drawn as M5 segments on the top's M6 strap
pitch (5.4 um), and its blockages reach 0.023 um past its north and south
edges. The top's LEF is written with its blockages clipped to the outline,
M7's blockage opened over the reserved tracks, and no blockage on M9.
The quadrant after its late change keeps the frozen quadrant's LEF pin for
pin, and its Liberty views are written from its changed database the same
way (``make quad-eco-abstract``).

``make handoff-LEVEL`` ends with a check of the level's views, which fails
on a missing or empty file, a Liberty or LEF whose pins differ from the
netlist's ports, clock pins that differ from the constraints' clocks, a fast
view whose clock-to-output is not below the typical one's, a SPEF whose net
count is more than 5% from the netlist's, an SDC that sources another file,
and a GDS without its end of library or its top cell. ``make
handoff-check-test`` runs it on damaged copies of the quadrant's views, each
of which must fail.

Known misses
------------

The misses of the sign-off stand on the project's pending list with their
figures, and the rest are open points for chip integration.

- The quadrant's utilization is 55.0% against the specification's 62%. Its
  outline stays as frozen, so the bank's outline does not depend on it.
- Flat timing of the bank of release 1.2 (run f13) meets every session,
  with 5.1 ps of setup at SS and 1.7 ps of hold at FF. The scan outputs
  that the east quadrants drive across the bank, ``scan_out[3]`` and
  ``scan_out[9]``, keep 5.1 and 27.4 ps of setup there, against 21.3 and
  35.5 ps through the quadrant's Liberty view in the top's flow timing of
  b41, which clocks both quadrants a tree stage earlier for that reason.
- In flat timing the port budgets count from the clock pin that the sign-off
  command's constraint procedure finds nearest the mean arrival. In the
  flat session it can take an SRAM's clock pin, though it states that
  macros are left out: on the layout before b35 it took
  ``u_quad0/u_way2.u_data67.u_ram/clk``, and 114 ``wb_data`` outputs then
  read -8.6 ps of hold at FF, which the top's own sign-off met by 48.2 ps.
  In f12 it took a register of ``u_quad3``; the pin that f13 takes was
  not read out.
- The chip's M7 track phase is assumed equal to the bank's and is not yet
  confirmed.
- The bump plan is the one of the IR analysis and not yet the chip's.

The frozen bank before the late change (views of layouts q40 and b22) still
stores the flipped bit again as data in a home-way partial write over a word
with a single-bit error (*LLC bank interface*, section Partial writes over a
correctable error). Its views are built by ``make handoff``; those of
release 1.2 by ``make handoff-eco handoff-llc_tag``.
