Flat timing of the bank
=======================

The bank is timed flat in one session for each mode and corner. The top's
netlist and the partitions' own netlists are linked as ``llc_bank``, each
level's parasitics are read on its own instances (``read_spef -path u_tag``,
``-path u_quad0`` to ``u_quad3``), and the bank's constraints are read with
propagated clocks and on-chip variation. The partitions' timing views are
never read. ``make flat-timing`` runs the four sessions (func and shift, SS
and FF) on the sign-off command's whole runs of the three levels, named by
their folders in ``FLAT_BANK_OUT``, ``FLAT_TAG_OUT`` and ``FLAT_QUAD_OUT``,
and ``make flat-budget`` turns the func SS report into new port delays for
the partitions' function constraints.

No level has a whole sign-off run yet, so these runs time the netlists
written from each level's latest flow database (``FLAT_DATA=placed``),
copied to ``build/flat/snap1`` so that all three runs read the same data.
The top is placed but has no clock tree, and the partitions have theirs.

.. list-table:: Data of runs p0 to p2
   :header-rows: 1

   * - Level
     - Database
     - SHA-256 (first 12)
     - Cells
   * - ``llc_bank``
     - ``3_6_place_repair_timing.odb``
     - e214b2caf198
     - 67,593
   * - ``llc_tag``
     - ``4_cts.odb``
     - 842857a0b946
     - 67,652
   * - ``llc_quad``
     - ``4_cts.odb``
     - d0ce98c20cec
     - 21,500 (86,000 for four)

Run p0 reads no parasitics and times on pin loads alone, with ideal clocks.
Run p1 reads a placement estimate of each level's wires (written by
``estimate_parasitics -placement`` from the same database, one file serving
both corners), with ideal clocks. Run p2 is p1 with propagated clocks, as
the sign-off data will be run.

Method
------

A path's delay is split by level from the launching clock edge. A cell's
delay goes to the level that holds the cell. A wire goes to its level, or to
the top where it crosses a partition edge, so the top's share of a crossing
includes both wire pieces. A bank input's external delay and the launch
clock latency are left out. What remains of the window after the data delay
and the slack is counted as ``ends_ps``: clock skew, uncertainty, setup
time, and a bank output's external delay.

For each partition port group (the ports of one bus name) the report gives
the worst setup path through the group, its split against the budget (25%
of the period in each partition and 50% in the top, or 75% in the top when
no other partition lies on the path), the worst hold slack, and
``outside_ps``. That
is the delay outside the partition as its own constraints count it, from
the mean clock arrival at the partition's registers in the flat session.

The new delay of a port group is ``outside_ps`` plus 75% of the path's flat
slack. Each side keeps what it uses and gets its budget's share of the
surplus or deficit, and a partition's own session then sees 25% of the flat
slack at that port. The four quadrant copies share one set of constraints,
so the copy that needs the largest delay sets it. The present delays are
taken from the partitions' ``[[timing.port]]`` entries, whose second value
is the least ``-max`` that the sign-off command accepts. A new delay below
that value therefore needs the entry lowered too.

Results
-------

.. list-table:: Sessions (WNS and TNS in ps, time in s, peak memory in MB)
   :header-rows: 1

   * - Run
     - Session
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Time
     - Memory
   * - p0
     - func SS
     - +66.9
     - 0
     - +11.9
     - 0
     - 6.8
     - 766
   * - p0
     - func FF
     - +238.3
     - 0
     - -11.0
     - -1,244.5
     - 5.9
     - 757
   * - p0
     - shift SS
     - +7,401.0
     - 0
     - +11.9
     - 0
     - 5.3
     - 734
   * - p0
     - shift FF
     - +7,670.0
     - 0
     - -11.0
     - -1,244.5
     - 5.4
     - 733
   * - p1
     - func SS
     - -64.0
     - -3,904.2
     - +19.4
     - 0
     - 9.9
     - 901
   * - p1
     - func FF
     - +128.5
     - 0
     - +5.0
     - 0
     - 10.5
     - 896
   * - p1
     - shift SS
     - +6,944.0
     - 0
     - +19.4
     - 0
     - 9.2
     - 879
   * - p1
     - shift FF
     - +7,354.8
     - 0
     - +5.0
     - 0
     - 10.0
     - 884
   * - p2
     - func SS
     - -34,115.9
     - -287,587,833
     - -34,019.3
     - -304,680,655
     - 18.4
     - 1,208

A session reads 221,245 cells and answers its 142 port group queries (76
buses over five instances) in under 20 s and 1.25 GB on four threads.

The p0 hold misses at FF (206 endpoints) lie inside the levels, and the
worst crossing hold path there is +29.7 ps. With estimated wires (p1) the worst crossing
paths at func SS are scan paths, which the function constraints still time
at the SI pins with ``scan_en`` held low:

.. code-block:: text

   -64.0     top>u_tag                scan_in[16] u_tag/u_queue.g_entry[6].data[506]$_DFF_P_/SI
   -61.8     top>u_tag                scan_in[17] u_tag/u_queue.g_entry[8].data[474]$_DFF_P_/SI
   -56.2     u_quad1>top              u_quad1/bus_data[444]$_DFF_P_/QN scan_out[4]

The worst functional crossing is the write bus into the quadrants, where
the top takes 717.3 ps (``wr_be``) and 699.1 ps (``wr_data``) of the
681.8 ps it is given. Both paths start at ``u_cmd_pipe.wsrc[9][0]``, the
registered write-bus source select. On the ``wr_data`` path the select
spreads through an inverter, an OR and seven buffers (299 ps) to an
``AO32x2`` of the bus mux, five more buffers carry the bit to the quadrant
(281 ps), and ``u_quad1`` spends 79 ps of its 122 ps on a hold buffer behind
its input buffer:

.. code-block:: text

   instance module    port           dir  setup_ps   hold_ps from     to        part_ps   top_ps other_ps  ends_ps part_max  top_max other_max window_ps outside_ps
   u_quad1  llc_quad  wr_be          in       13.4     369.7 top      u_quad1     128.7    717.3      0.0     49.6    227.2    681.8      0.0    909.0      717.3
   u_quad1  llc_quad  wr_data        in       22.9     351.0 top      u_quad1     122.1    699.1      0.0     64.9    227.2    681.8      0.0    909.0      699.1
   u_quad3  llc_quad  cmd_rd_way     in      147.1     520.8 u_tag    u_quad3     109.1    438.5    143.1     71.1    227.2    454.5    227.2    909.0      581.7
   u_tag    llc_tag   rq_ready       out     197.1     260.1 u_tag    top         111.6    506.1      0.0     94.3    227.2    681.8      0.0    909.0      570.3

The command from the tag partition to a quadrant keeps within every share
(tag 143 ps, top 439 ps, quadrant 109 ps). The ``wr_data`` split was checked
by hand against the path that ``report_checks`` prints.

In func, ``rst_n`` reaches the quadrants' reset registers combinationally
through an ``OA222x2`` of the top's reset bypass. With ``scan_mode`` at 0 its
output equals the reset tree's register, but ``rst_n`` enters it at two
inputs and the timer keeps that arc. The path meets its 909 ps bound
(+100.8 ps) and sets the ``rst_n`` rows of the rebudget.

.. list-table:: Budget use and new delays at func SS, before and after estimated wires (ps)
   :header-rows: 1

   * - Port group
     - p0 top share
     - p1 top share
     - p1 slack
     - p1 new delay
   * - ``llc_quad`` ``wr_be``
     - 372.7 of 681.8
     - 717.3 of 681.8
     - +13.4
     - 727.4 (+45.7)
   * - ``llc_quad`` ``wr_data``
     - 406.8 of 681.8
     - 699.1 of 681.8
     - +22.9
     - 717.0 (+35.3)
   * - ``llc_quad`` ``cmd_rd_way``
     - 134.5 of 454.5
     - 438.5 of 454.5
     - +147.1
     - 692.1 (+10.4)
   * - ``llc_quad`` ``rd_code``
     - 0.0 of 681.8
     - 10.6 of 681.8
     - +691.6
     - 588.3 (-93.4)
   * - ``llc_tag`` ``q_rd_way``
     - 134.5 of 454.5
     - 438.5 of 454.5
     - +147.1
     - 699.1 (+17.4)
   * - ``llc_tag`` ``rq_be``
     - 148.5 of 681.8
     - 321.0 of 681.8
     - +340.6
     - 576.5 (-105.2)

Run p2 shows only that the propagated mode works on this data. The top's
clock is one unbuffered net from the port to 14,860 registers and the four
partitions' clock pins, so the estimate puts the partitions' registers 7.7
to 19.5 ns after the edge. Within each partition the tree's own spread
reads 20.9 ps in the tag partition and 32.9 to 33.0 ps in the quadrants.

Checks of the script
--------------------

``make flat-test`` (``tests/flat/run.sh``) times a small design with two
copies of one partition and hand-written parasitics, and passes all twelve
cases. They cover good inputs with and without parasitics, a partition whose
SPEF has the divider ``|`` and a cell name with a slash (the form that the
sign-off command writes for such names), the budget table, and five bad
inputs that must each end with exit 1 and their own message. The bad inputs
are a missing netlist, a missing SPEF, a cell in no Liberty file, a
partition's inner nets without parasitics, and a report without its port
group section. On that design the partition's port net was seen to add its
capacitance at the top's driver, so the two pieces of a crossing net are
joined.

What is open
------------

- No sign-off SPEF has been read: the name forms of the extracted files, and
  how many drivers they leave unannotated, are unseen. Every loaded driver
  that is not a constant must have parasitics, or the session stops.
- These figures are of placed data, ideal clocks and estimated wires. The
  rebudget above is not to be applied. It is made once, from the routed
  levels' sign-off runs with the top's clock tree built.
- In the flat session the bank's port budgets count from the mean clock
  arrival at every register of the bank, the partitions' included, where
  the top's own sign-off counts its registers alone.
- Scan SI paths and the ``rst_n`` arc above are timed in func. Whether they
  become exceptions is a matter for the bank's constraints.
- Registers behind a clock gate are timed through a run-time copy of the
  sequential libraries without the condition on the gate's clock arc, as
  the sign-off command's timing reads them. On this data the copy changes
  nothing. With the kit's own libraries the same registers are clocked
  (all but the 64 spare flip-flops of the quadrants, whose clocks are
  tied), and the func SS and shift SS slacks of p0's data are equal.

Routed bank (run f1)
--------------------

Run f1 read the sign-off command's data of the routed levels: the top from
run ``llc_bank.r2`` (layout b8), the tag partition from ``llc_tag.c4``
(layout t8) and the quadrant from ``llc_quad.s2`` (layout q34), with every
loaded driver annotated from their extracted SPEF files. The four session
reports and the budget table are in ``runs/flat/`` (written by ``make
flat-timing`` and ``make flat-budget``).

.. list-table:: Run f1 (ps, time in s, memory in MB)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Time
     - Memory
   * - func SS
     - -45.6
     - -766.8
     - +10.4
     - 0
     - 23.7
     - 1,410
   * - func FF
     - +166.9
     - 0
     - -0.8
     - -0.8
     - 22.7
     - 1,421
   * - shift SS
     - +6,884.8
     - 0
     - +2.6
     - 0
     - 25.8
     - 1,424
   * - shift FF
     - +7,342.8
     - 0
     - -6.7
     - -7.5
     - 27.7
     - 1,408

The partitions' registers are clocked within 25 ps of the top's at the slow
corner (mean arrival 624.4 ps at the top, 634.1 ps in the tag partition and
635.9 to 649.0 ps in the quadrants), so the top's tree met its target of
balancing against the partitions. The setup misses of func SS are the top's
own paths that its sign-off run r2 also reports (-45.5 ps), and at the
partition edges only the function-mode scan outputs (-28.9 ps) and one write
data bit into ``u_quad2`` (-16.4 ps, ``u_wbus.source_data[174]`` to
``bus_data[174]``) miss. Every hold path across a partition edge meets by
29 ps or more at FF. The hold misses at FF are the top's own (one near-way
pin in func, the ``axi_rst_n`` synchronizer in shift), as in r2.

.. code-block:: text

   == crossing setup
   slack_ps  levels                   startpoint endpoint
   -28.9     u_quad1>top              u_quad1/g_slice[7].u_slice.raw8[71]$_DFF_P_/QN scan_out[5]
   -16.4     top>u_quad2              u_wbus.source_data[174]$_DFF_P_/QN u_quad2/bus_data[174]$_DFF_P_/D

The quadrant's reading here agrees with its own sign-off (-16.4 ps against
the quadrant's +6.1 ps): the quadrant keeps to its budget and the top uses
722 ps of its 682 ps on the write data.

Rebudget
--------

``make flat-budget`` on f1 gave a new delay for every partition bus (the
outside's use plus 75% of the path's slack). The rebudget took those that
give the partition more room: the quadrant's commands, read bus and injection
settings (638 to 673 ps), and the tag partition's request, install and
injection inputs and most of its command outputs (593 to 681 ps). Where the
outside needs more than 682 ps (the write data, byte enables and poison into
a quadrant, the tag partition's ``rq_ready``, ``c_valid`` and some command
outputs), the 682 ps stays, because each of those ports is registered at the
pins and the partition has nothing left to give but its buffers and hold
buffers. A trial that gave the write data 745 ps (quadrant run q35) missed
hold by 33 ps. The top closes those paths itself. The reset and scan ports
keep 682 ps, since their flat paths run through the reset bypass and the scan
muxes, which the function constraints still time.

On the hold side, every quadrant input met hold by 71 ps or more in the FF
session while the quadrant alone, counting no outside delay, had 1 ps. The
quadrant's command and write-bus inputs now count 20 ps of outside delay for
hold, which took its hold buffers from 2,602 to 1,666 and its fast-corner
hold from -8.7 to +0.4 ps (runs q38 and q39).

Final levels (run f2)
---------------------

Run f2 read the data of the levels' last whole sign-off runs: the top from
``llc_bank.s4`` (layout b16), the tag partition from ``llc_tag.s8`` (t11)
and the quadrant from ``llc_quad.s4`` (q40). Its four session reports are
``runs/flat/f2_*.rpt`` (``make flat-timing FLAT_RUN=f2 FLAT_BANK_OUT=...``).

.. list-table:: Run f2 (ps, time in s, memory in MB)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Time
     - Memory
   * - func SS
     - -34.8
     - -1,227.1
     - +13.7
     - 0
     - 67.8
     - 1,453
   * - func FF
     - +147.3
     - 0
     - +5.2
     - 0
     - 59.6
     - 1,443
   * - shift SS
     - +6,806.4
     - 0
     - +13.7
     - 0
     - 61.6
     - 1,453
   * - shift FF
     - +7,282.7
     - 0
     - +5.2
     - 0
     - 54.4
     - 1,451

Hold meets flat in both modes at both corners, and every hold path across
a partition edge meets by 73 ps or more. The registers' mean clock arrival
at SS is 786.0 ps at the top, 797.5 ps in the tag partition and 791.4 to
818.4 ps in the quadrants. Setup at SS misses on 280 endpoints; the worst,
-34.8 ps, lies on none of the partition edges that the report lists. Across
the edges, the misses are the function-mode scan inputs of the tag
partition (-19.6 to -1.9 ps on six chains) and of ``u_quad1`` (-0.1 ps), and
the write-bus select ``u_cmd_pipe.wsrc[9][1]`` into ``u_quad2`` (-12.8 ps)
and ``u_quad3`` (-1.4 ps), the paths that the top's own sign-off run c9
reports at its partitions' pins.

.. code-block:: text

   == crossing setup
   slack_ps  levels                   startpoint endpoint
   -19.6     top>u_tag                scan_in[21] u_tag/u_hold.hold_row[407]$_DFF_P_/SI
   -12.8     top>u_quad2              u_cmd_pipe.wsrc[9][1]$_DFF_P_/QN u_quad2/bus_data[284]$_DFF_P_/D
   -11.1     top>u_tag                scan_in[27] u_tag/u_queue.qd_data[493]$_DFF_P_/SI

Final bank (run f3)
-------------------

Run f3 read the top from its whole run ``llc_bank.s7`` (layout b22) and the
partitions from runs ``llc_tag.p1`` and ``llc_quad.p1`` (``--only
parasitics`` on layouts t11 and q40, the layouts of ``llc_tag.s9`` and
``llc_quad.s5``). Its reports are ``runs/flat/f3_*.rpt`` and its budget
table ``runs/flat/f3_budget.txt`` (``make flat-timing flat-budget
FLAT_RUN=f3 FLAT_BANK_OUT=build/signoff/llc_bank.s7
FLAT_TAG_OUT=build/signoff/llc_tag.p1 FLAT_QUAD_OUT=build/signoff/llc_quad.p1``).

.. list-table:: Run f3 (ps, time in s, memory in MB)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Time
     - Memory
   * - func SS
     - +8.1
     - 0
     - +13.7
     - 0
     - 13.5
     - 1,455
   * - func FF
     - +166.5
     - 0
     - +3.0
     - 0
     - 12.9
     - 1,456
   * - shift SS
     - +6,600.5
     - 0
     - +13.7
     - 0
     - 12.7
     - 1,456
   * - shift FF
     - +7,164.6
     - 0
     - +3.0
     - 0
     - 12.2
     - 1,446

Flat timing meets in both modes at both corners. The closest path across a
partition edge has 19.6 ps of setup (``u_quad1`` to ``scan_out[5]``) and
66.6 ps of hold (``u_tag`` to the fill buffer's miss address), so the
worst flat setup path, +8.1 ps, lies inside the top, where the top's
hierarchical run ``llc_bank.c13`` read +11.9 ps on the same layout. The
3.8 ps between them is the margin that the top's own paths lose flat; in
f2 it was about 10 ps (-34.8 against -24.9 ps). The worst flat hold,
+3.0 ps at FF, is close to the quadrant's own +2.0 ps (``llc_quad.s5``).

The partitions' port budgets stay as the rebudget from f1 set them. The
budget table of f3 shows the use of each port's path at SS: the top takes
more than its share on three port groups (the quadrants' ``cmd_set`` and
``wr_data``, the tag's ``c_set``), each still with 24 ps or more of slack,
and its suggested new budgets are not applied, since every level meets its
present ones and the flat paths meet.

Run f4 repeated f3 on the data of the three whole runs that signed the
levels off on one machine (``llc_bank.s8`` on b22, ``llc_tag.s10`` on t11,
``llc_quad.s6`` on q40), with the same figures in every session: setup
+8.1 ps and hold +13.7 ps at SS, hold +3.0 ps at FF, in both modes
(``runs/flat/f4_*.rpt``).

The bank after the late change (f5 to f7)
-----------------------------------------

Runs f5 to f7 timed the bank on the changed quadrant, with the data of the
whole run ``llc_quad_eco.s1`` (layout e31), ``llc_tag.s10`` (t11) and the
top's sign-off parasitics of each layout.

.. list-table:: Flat timing of the changed bank
   :header-rows: 1

   * - Run
     - Top (sign-off data)
     - Setup, func SS
     - Hold, func FF
     - Worst setup path
   * - f5
     - b23 (``llc_bank_eco.s1``, stopped after its parasitics)
     - -4.5 ps, 1 endpoint
     - +5.2 ps
     - ``u_quad1``'s ``rd_code[46]`` to ``scan_out[3]``
   * - f6
     - b24 (``llc_bank_eco.c3``, parasitics only)
     - -8.1 ps, 2 endpoints
     - +2.5 ps
     - the same, and ``u_quad3`` to ``scan_out[9]`` at -3.5 ps
   * - f7
     - b25 (``llc_bank_eco.s2``)
     - +8.2 ps
     - +5.2 ps
     - the same path, +8.4 ps
   * - f11
     - b34 (``llc_bank_eco.s3``), mended RTL
     - -11.0 ps, 1 endpoint
     - -8.6 ps, 114 ``wb_data`` outputs
     - ``u_quad1``'s ``rd_code[47]`` to ``scan_out[3]``
   * - f12
     - b35 (``llc_bank_eco.s4``), ``u_quad1``'s clock delay cell taken out
     - +0.4 ps
     - +3.3 ps
     - ``scan_out[3]`` at +8.1 ps; the worst path ends inside a level
   * - p38
     - b38 (``b38.p``, parasitics only)
     - -1.2 ps, 1 endpoint
     - +1.6 ps
     - ``u_quad1`` to ``scan_out[3]``
   * - p41
     - b41 (``b41.p``, parasitics only)
     - +5.1 ps
     - +1.7 ps
     - the same path
   * - f13
     - b41 (``llc_bank_eco.s5``)
     - +5.1 ps
     - +1.7 ps
     - the same path; the worst hold path ends inside a level

Shift meets in every run at both corners (hold +13.7 ps at SS, +5.2 ps at
FF in f7). The scan outputs that the quadrants drive across the bank read
worse flat than in the top's own timing through the quadrant's view: on b23
flat timing gave -4.5 ps at ``scan_out[3]`` where check run
``llc_bank_eco.c2`` gave +12.0 ps at its worst. In flat timing the budgets
count from the register nearest the mean over every register of the bank,
the partitions' included, which in f5 and f6 was a register of ``u_tag``,
and the launching register (``rd_code[46]`` of slice 1) is clocked 32 ps
after the middle of the quadrant's insertion delay. The split of the
difference between these two was not measured. b24 took ``u_quad1``'s last delay cell out, and its routed repair,
which stopped at met slack, left the top's buffers on that path slower than
b23's repair had. b25 keeps 20 ps of setup in hand in the routed repair
(``BANK_ECO_SETUP_MARGIN``), and meets flat in both modes at SS and FF
(``runs/flat/f7_*.rpt``, with f5 and f6 beside it).

Runs f8 and f9 are the flat timing of ``make signoff`` in a fresh clone
(run cs1, *Sign-off from a clean clone*), on the data of its own whole
runs: f8 of the frozen bank, f9 of the bank with the late change. Their
reports differ from those of f4 and f7 only in the folders that they name:
setup +8.1 ps at SS and hold +3.0 ps at FF in f8, setup +8.2 ps and hold
+5.2 ps in f9, both modes met at both corners.

Runs f10 (the frozen bank b33, ``llc_bank.s9``) and f11 (the bank on the
changed quadrant b34, ``llc_bank_eco.s3``) are on the mended RTL and are
recorded in *Port faults and the scan enable*; their reports are
``runs/flat/f10_*.rpt`` and ``runs/flat/f11_*.rpt``. f10 meets every
session. f11 misses setup by 11.0 ps at SS on ``scan_out[3]`` and hold by
8.6 ps at FF on 114 ``wb_data`` outputs. f12, on layout b35
(``llc_bank_eco.s4``), meets every session (``runs/flat/f12_*.rpt``). p38, p41 and f13 are on the RTL with the mend of the busy set and are
recorded in *Stuck entry in a busy set*. f13, on layout b41
(``llc_bank_eco.s5``, ``llc_tag.s14``, ``llc_quad_eco.s4``), meets every
session (``runs/flat/f13_*.rpt``).
