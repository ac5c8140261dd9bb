Runs
====

Each row is one run of a level's flow at full size, with the commit whose
scripts and RTL it ran. Slack is at the slow corner for setup and the fast
corner for hold, in ps, with ideal clocks before the clock tree and on
extracted wires after routing (the level's final summary). Overflow is
the global router's (or, before routing, a trial global route of the placed
database, marked "trial"). Area is the standard-cell area in um2 without
taps and fill. The records below the table describe the runs that decided
something.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - q1
     - ``llc_quad``
     - e72df37
     - placement
     - +22.0
     - 0
     - +1.9
     - 395 (trial)
     - not run
     - 16,402
     - 47.0%
   * - q22
     - ``llc_quad``
     - aecdf5e
     - global route (stopped)
     - +56.3 placed, +0.05 tree
     - 0
     - +2.0 placed, -7.7 tree
     - 29
     - not run
     - 18,950
     - 54.3%
   * - e5
     - ``llc_quad`` late change
     - b0f86b2 with own drivers and the keep-out box in a working copy
     - ECO on q40, incremental route (stopped)
     - not measured
     - not measured
     - not measured
     - 331
     - 50
     - 21,773
     - 54.7%
   * - e9
     - ``llc_quad`` late change
     - 9cb9ca6
     - ECO on q40, held route
     - -62.9 (sign-off -42.0)
     - -289.9
     - +1.7
     - 3
     - 0
     - 21,773
     - 54.7%
   * - e16
     - ``llc_quad`` late change
     - e7a88fc
     - ECO on q40, held route on old paths
     - -65.4 (sign-off +5.9 inside, -32.1 at 5 outputs)
     - -285.9
     - +1.0
     - 220
     - 0
     - 21,774
     - 54.7%
   * - e31
     - ``llc_quad`` late change
     - 31b2848
     - ECO on q40, drivers out of the box downwards, three sizing passes
     - -7.5 (sign-off +4.5, ``llc_quad_eco.s1``)
     - -21.2
     - +1.1
     - not recorded
     - 0
     - 21,774
     - 54.7%
   * - t1
     - ``llc_tag``
     - 8d3f27e
     - placement
     - -47.0
     - -1,007
     - +1.9
     - "will route" (estimate)
     - not run
     - 52,106
     - 59.5%
   * - t2
     - ``llc_tag``
     - c118205
     - placement
     - +25.4
     - 0
     - +0.2
     - "will route" (estimate)
     - not run
     - 53,827
     - 60.2%
   * - b1
     - ``llc_bank``
     - 8d3f27e
     - placement
     - -124.6
     - -420
     - +3.2
     - 17,874
     - not run
     - 65,090
     - 85.5%
   * - b2
     - ``llc_bank``
     - 1ed2cd3
     - placement, trial global route
     - -42.5
     - -901
     - +4.9
     - 174
     - not run
     - 65,994
     - 85.7%
   * - q34
     - ``llc_quad``
     - b0159ca
     - routed
     - +2.1
     - 0
     - +1.0
     - 0
     - 0
     - 22,844
     - 55.1%
   * - q35
     - ``llc_quad``
     - 45444e4, write bus at 745 ps (not kept)
     - routed
     - -8.4
     - -232
     - -33.2
     - 0
     - 0
     - 21,188
     - 55.0%
   * - q36
     - ``llc_quad``
     - 45444e4
     - routed
     - +2.9
     - 0
     - -3.6
     - 0
     - 0
     - 22,857
     - 55.1%
   * - q37
     - ``llc_quad``
     - 23f04cb
     - detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 7
     - 65
     - not reached
     - not reached
   * - q38
     - ``llc_quad``
     - 67f975b without the hold budget
     - routed, ECO
     - +5.0
     - 0
     - -8.7
     - 3, cleared by detailed routing
     - 0
     - 23,407
     - 55.2%
   * - q39
     - ``llc_quad``
     - 67f975b
     - routed, ECO
     - +4.6
     - 0
     - +0.4
     - 6, cleared by detailed routing
     - 0
     - 22,401
     - 55.1%
   * - q40
     - ``llc_quad``
     - 548a3eb
     - routed, ECO
     - +3.9
     - 0
     - +2.2
     - 6, cleared by detailed routing
     - 0
     - 22,405
     - 55.1%
   * - t7
     - ``llc_tag``
     - 27698e5
     - routed
     - -0.4
     - -0.4
     - -7.9
     - 0
     - 0
     - 62,191
     - 63.4%
   * - t8
     - ``llc_tag``
     - c412b4f
     - routed
     - +2.1
     - 0
     - -4.1
     - 0
     - 2
     - 64,106
     - 63.8%
   * - e4
     - ``llc_tag``
     - 1972423 (ECO on t8)
     - routed, ECO
     - +4.4
     - 0
     - +2.8
     - 0
     - 0
     - 64,200
     - 63.8%
   * - t9
     - ``llc_tag``
     - 1972423
     - routed, ECO
     - +1.9
     - 0
     - +5.4
     - 0
     - 0
     - 65,706
     - 64.1%
   * - t10
     - ``llc_tag``
     - 548a3eb
     - routed, ECO
     - +1.9
     - 0
     - +5.4
     - 0
     - 0
     - 65,709
     - 64.1%
   * - t11
     - ``llc_tag``
     - b4c16ca
     - routed, ECO
     - -0.9 (sign-off +2.2)
     - -0.9
     - +5.9
     - 0
     - 0
     - 65,818
     - 64.1%
   * - t12
     - ``llc_tag``
     - a969a1d with trial scan-end and pin changes in a working copy
     - routed, ECO
     - +2.6
     - 0
     - +5.1
     - 0
     - 0
     - not counted
     - 63.9%
   * - b8
     - ``llc_bank``
     - 48cf912
     - routed
     - -63.1
     - -1,845
     - +0.6
     - 25
     - 0
     - 95,610
     - 86.6%
   * - b12
     - ``llc_bank``
     - 9041056
     - routed, ECO
     - -14.2
     - -2,053
     - +9.8
     - not recorded
     - 0
     - 98,921
     - 86.6%
   * - b13
     - ``llc_bank``
     - b5efee0
     - routed, ECO
     - -163.4
     - -1,611
     - +10.5
     - 178
     - 0
     - 99,179
     - 86.6%
   * - b14
     - ``llc_bank``
     - 93bc10a
     - routed, ECO
     - -141.4
     - -330
     - +9.7
     - 129
     - 0
     - 100,730
     - 86.7%
   * - b15
     - ``llc_bank``
     - 0d89b66 (with a trial third ECO round)
     - routed, ECO
     - -24.7 (ECO session)
     - -560
     - +11.5
     - 17
     - 0
     - not counted
     - 86.7%
   * - b16
     - ``llc_bank``
     - 8d3ff88
     - routed, ECO, routed repair
     - -28.6 (sign-off -24.9)
     - -110
     - +6.0
     - 33
     - 0
     - 102,345
     - 86.7%
   * - b17
     - ``llc_bank``
     - a969a1d with a trial RTL change in a working copy
     - routed, ECO, routed repair
     - -4.3 (sign-off -22.4)
     - -5.3
     - +10.4
     - 90
     - 0
     - 98,577
     - 86.5%
   * - b18
     - ``llc_bank``
     - a969a1d with the trials of b17 and t12 in a working copy
     - ECO reroute, stopped (21 router markers after over an hour)
     - -28.2 (ECO estimate before the reroute)
     - -187
     - +31.1 (slow)
     - not recorded
     - 21 (stopped)
     - not counted
     - not measured
   * - b19
     - ``llc_bank``
     - this row's commit (closure RTL and constraints)
     - routed, ECO, routed repair
     - +2.3 (sign-off +9.4)
     - 0
     - +13.1
     - 213
     - 0
     - 99,444
     - 86.7%
   * - b20
     - ``llc_bank``
     - 0e9f191 with one select a word in a working copy
     - global route; stopped in detailed routing
     - not measured
     - -48,912 (global route)
     - +12.4 (global route)
     - 814
     - not run
     - 98,467 (global route)
     - 87%
   * - r1
     - ``llc_bank``
     - b19's routed database, repeater step of 3cc142d in a working copy
     - ECO repeater step
     - +10.7
     - 0
     - +13.2
     - 213 (b19)
     - 0
     - 99,527
     - 86.7%
   * - b21
     - ``llc_bank``
     - 3cc142d with hold repair of missed ends only, in a working copy
     - ECO repeater step; stopped
     - -151.0 (repeaters routed)
     - -994.4
     - +11.9
     - 70
     - 1,127
     - not counted
     - not measured
   * - b22
     - ``llc_bank``
     - 3cc142d
     - routed, ECO, routed repair, repeaters
     - +10.5 (sign-off +11.9, ``llc_bank.s8``)
     - 0
     - +13.2
     - 213
     - 0
     - 99,527
     - 86.7%
   * - b23
     - ``llc_bank`` on e31's views
     - b84773d
     - b22, clock balance of the partitions, routed repair
     - +1.8 (sign-off +12.0, ``llc_bank_eco.c2``)
     - 0
     - +13.2
     - not recorded
     - 0
     - 99,541
     - 86.7%
   * - b24
     - ``llc_bank`` on e31's views
     - 125deae (its clock balance)
     - b23, ``u_quad1``'s last delay cell out
     - +3.0 (flat -8.1, f6)
     - 0
     - +13.2
     - not recorded
     - 0
     - not counted
     - 86.7%
   * - b25
     - ``llc_bank`` on e31's views
     - 125deae
     - b24, routed repair with 20 ps in hand
     - +12.9 (sign-off +20.7, ``llc_bank_eco.s2``)
     - 0
     - +13.2
     - not recorded
     - 0
     - 99,583
     - 86.7%
   * - b26
     - ``llc_bank``
     - 91a2bab (``BANK_HOLD_MISSED_ONLY=1``)
     - b22's clock tree, hold mended only where it misses at global route
       and in the ECO (trial)
     - +10.2
     - 0
     - +9.3
     - 269
     - 0
     - 86,515
     - 86.4%
   * - q41
     - ``llc_quad``
     - 21a87a6
     - routed, ECO, threshold swaps
     - -1.4 (sign-off, ``llc_quad.s7``)
     - -1.4
     - +5.9
     - 0
     - 0
     - 21,014
     - 54.8%
   * - t13
     - ``llc_tag``
     - 21a87a6
     - routed, ECO
     - -1.6 (sign-off, ``llc_tag.s11``)
     - -1.9
     - +3.9
     - 0
     - 0
     - not counted
     - not measured
   * - b27
     - ``llc_bank``
     - 21a87a6
     - routed, ECO stopped in its first reroute
     - -135.3 before the ECO
     - -1,853 before the ECO
     - -3.5
     - 177
     - not counted
     - 93,347 at global route
     - not measured
   * - b28
     - ``llc_bank``
     - 2c6bb53
     - routed, ECO stopped at its extraction
     - -104.3 before the ECO
     - -8,479 before the ECO
     - +1.3
     - 74,666 after repair_design
     - 1,051 after the ECO's first round
     - not counted
     - not measured
   * - e32
     - ``llc_quad_eco``
     - aaac08d
     - three held-route passes, finish
     - -16.6 (sign-off, ``llc_quad_eco.s2``)
     - not counted
     - -0.8
     - 0
     - 0
     - 21,503
     - not measured
   * - q42
     - ``llc_quad``
     - 2c6bb53
     - routed, ECO, threshold swaps
     - +8.9 (sign-off, ``llc_quad.s8``)
     - 0
     - +0.0
     - 0
     - 0
     - 22,079
     - 55.0%
   * - t14
     - ``llc_tag``
     - 2c6bb53
     - routed, ECO, threshold swaps
     - +15.8 (sign-off, ``llc_tag.s12``)
     - 0
     - +4.8
     - 0
     - 0
     - 62,311
     - 63.3%
   * - b29
     - ``llc_bank``
     - ecf7ca0
     - routed, ECO not converged
     - -61.7 before the ECO, -312.1 after its first round
     - -5,161 before the ECO
     - not measured
     - not counted
     - 1,501 after the ECO's first round
     - not counted
     - not measured
   * - t15
     - ``llc_tag``
     - c31fc03 (clock stage only)
     - routed, ECO, threshold swaps
     - -1.2 (check run ``t15.a``)
     - -1.2
     - +4.1
     - 0
     - 0
     - 61,882
     - 63.2%
   * - t16
     - ``llc_tag``
     - c31fc03
     - routed, ECO, threshold swaps
     - +9.6 (sign-off, ``llc_tag.s13``)
     - 0
     - +4.1
     - 0
     - 0
     - 61,882
     - 63.2%
   * - e33
     - ``llc_quad_eco``
     - 97c4c8a
     - held-route passes, finish
     - +3.2 (sign-off, ``llc_quad_eco.s3``)
     - 0
     - +3.0
     - 0
     - 0
     - 21,816
     - 54.7%
   * - b30
     - ``llc_bank``
     - c31fc03, hold mended at the ends under the margin (t14's views)
     - routed, ECO (trial, stopped)
     - -79.1 before the ECO, -221.0 after its first round
     - -4,587 before the ECO
     - -13.3 before the ECO
     - 348
     - 0 after the ECO's first round
     - 85,662 at global route
     - not measured
   * - b31
     - ``llc_bank``
     - c31fc03, as b30 on t16's views
     - routed, ECO with incremental reroute (stopped)
     - -95.4 before the ECO, -100.1 after its first round
     - -2,121 before the ECO
     - -18.4 before the ECO
     - 161
     - 88 after the first round, 1,261 after the second
     - 87,164 at global route
     - not measured
   * - b32
     - ``llc_bank``
     - c31fc03, global-route repair at a 20 ps aim and a price of 20 (trial)
     - routed (stopped in the ECO)
     - -119.3 before the ECO
     - -1,988 before the ECO
     - -22.2 before the ECO
     - 205
     - not counted
     - 87,251 at global route
     - not measured
   * - b33
     - ``llc_bank``
     - 5526676, on b31's routed database (t16's views)
     - ECO with full reroute, routed repair, repeaters, fill
     - +7.94 (final report)
     - 0
     - +5.29
     - 161
     - 0
     - 89,300
     - 86.5%
   * - b34
     - ``llc_bank_eco``
     - 5526676, b33 on e33's views
     - clock balance, routed repair, fill
     - +2.64 (final report)
     - 0
     - +5.28
     - not recorded
     - 0
     - not counted
     - 86.5%
   * - b35
     - ``llc_bank_eco``
     - 2dc383b, as b34 with ``u_quad1``'s clock delay cell taken out
     - clock balance, routed repair, fill
     - +8.07 (final report)
     - 0
     - +5.26
     - not recorded
     - 0
     - not counted
     - 86.5%
   * - t17
     - ``llc_tag``
     - c40d236, the mended install
     - routed, ECO, threshold swaps
     - +2.0 (sign-off, ``llc_tag.s14``)
     - 0
     - +5.0
     - 1 at global route
     - 0
     - 63,564
     - 63.5%
   * - b36
     - ``llc_bank``
     - c40d236, synthesis to ECO on t17's and q42's views
     - ECO with full reroute, routed repair, repeaters, fill
     - +3.69 (final report)
     - 0
     - +5.34
     - 293 at global route
     - 0
     - 84,914 kit cells
     - 86.3%
   * - b37
     - ``llc_bank_eco``
     - c40d236, b36 on e33's views
     - clock balance, routed repair, fill
     - -4.13 (final report)
     - -4.1
     - +5.34
     - as b36
     - 0
     - not counted
     - 86.3%
   * - b38
     - ``llc_bank_eco``
     - as b37, ``u_quad1`` and ``u_quad3`` past their leaf buffers (trial)
     - clock balance, routed repair, fill
     - +12.33 (final report)
     - 0
     - +3.89
     - as b36
     - 0
     - not counted
     - 86.3%
   * - b39
     - ``llc_bank_eco``
     - as b38, the buffer that then drives each pin sized (trial)
     - clock balance, routed repair, fill
     - +13.55 (final report)
     - 0
     - +5.34
     - as b36
     - 0
     - not counted
     - 86.3%
   * - b40
     - ``llc_bank_eco``
     - as b39, ``u_quad1`` two stages up (trial)
     - clock balance, routed repair, fill
     - +8.94 (final report)
     - 0
     - +5.38
     - as b36
     - 0
     - not counted
     - 86.3%
   * - b41
     - ``llc_bank_eco``
     - a7307e9, as b38 with the four tree buffers that clock only the two
       quadrants sized
     - clock balance, routed repair, fill
     - +21.26 (final report)
     - 0
     - +5.34
     - as b36
     - 0
     - 84,925 kit cells
     - 86.3%
   * - ci
     - ``llc_bank``
     - 9239acc (clean-clone CI)
     - routed, ECO
     - -10.5
     - -15.5
     - +11.2
     - not recorded
     - 0
     - 96,173
     - 86.5%

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Decided
   * - *First synthesis*
     - cell counts of every level, ``LANES`` = 8, chain split
   * - *Quadrant floorplan*
     - quadrant outline and macro arrangement
   * - *Tag partition placement*
     - tag outline and the port paths that miss
   * - *Top placement*
     - top outline, lanes and the trunk congestion
   * - *First bench runs and model checks*
     - the same-line issue latency, the pipeline model's two rules
   * - *Quadrant route*
     - the quadrant's route, ECO stage, rebudget and its sign-off runs s1 to s4
   * - *Tag partition clock tree and routing*
     - the tag's tree, route, ECO stage, injection registers, the macro clock
       buffers' place and sign-off runs s4, s7 and s8
   * - *Top clock tree and routing*
     - the top's tree balanced to the partitions, its route, ECO stage, drop trials,
       segmented partition views, the synthesis stamp, the routed repair and
       sign-off runs s3, c8, c9, s4, c11 to c15 and s6 to s8, the repeaters
       around the tag partition and the hold-buffer trials b21 and b26
   * - *Flat timing of the bank*
     - flat timing runs f1 to f4 and the rebudget of the partitions' ports,
       and f5 to f7 of the bank on the changed quadrant; f8 and f9 of run cs1;
       f10 to f12 on the mended RTL
   * - *Hand-off views*
     - run h1, the views of the three signed-off levels, and h2 and h3, those
       of the changed quadrant and the bank on it; h4, the views of every
       layout on the mended RTL, and h5, those of b35
   * - *Port faults and the scan enable*
     - layouts q41, q42, t13 to t16, b27 to b34, e32 and e33 on the mended
       RTL and the new scan-enable constraints, the top ECO's full reroute,
       whole runs ``llc_quad.s7`` and ``s8``, ``llc_tag.s11`` to ``s13``,
       ``llc_quad_eco.s2`` and ``s3``, ``llc_bank.s9`` and
       ``llc_bank_eco.s3`` and ``s4``, layout b35, flat timing f10 to f12,
       the scan shift of both banks and hand-off runs h4 and h5
   * - *Stuck entry in a busy set*
     - the mend of the install behind a busy set's scrub, layouts t17 and
       b36 to b41, the early clock of the east quadrants (``BALANCE_TAP``),
       whole runs ``llc_tag.s14``, ``llc_quad.s9``, ``llc_quad_eco.s4`` and
       ``llc_bank_eco.s5``, flat timing p38, p41 and f13, hand-off runs h6
       and h7
   * - *Sign-off from a clean clone*
     - run cs1: every flow rebuilt from a fresh clone equal to the working
       build, the five whole runs and flat timing f8 and f9 by one ``make
       signoff``
   * - *Quadrant late change*
     - the quadrant's layout ECO, its own drivers for the merge registers, the
       held route, the clear sites and old paths of e15 and e16, the drivers
       out of the keep-out box and the sizing passes of e17 to e31, check
       runs c1 to c16 and whole run s1; the top on the changed quadrant (b23,
       b24 and b25, trials t1 to t6, check run ``llc_bank_eco.c2`` and whole
       run ``s2``)

Whole sign-off runs: ``llc_quad.s1`` (q33), ``s2`` (q34), ``s3`` (q39) and
``s4``, ``s5`` and ``s6`` (q40, SIGNOFF PASS), ``llc_tag.s1`` (t7), ``s4`` (e4), ``s7`` (t10)
and ``s8``, ``s9`` and ``s10`` (t11, SIGNOFF PASS), ``llc_bank.s1`` (b8, ran out of memory),
``s2`` (b12, stopped unfinished), ``s3`` (b13, stopped), ``s4`` (b16),
``s6`` (b19, stopped during DRC), ``s7`` (b22, 28 checks pass, levels
fails for want of the partitions' runs on the same machine) and ``s8``
(b22, SIGNOFF PASS, with ``llc_quad.s6`` and ``llc_tag.s10``, both SIGNOFF
PASS, on the same machine), and the run ``llc_bank.c8`` (b14, every check
but DRC and LVS). The
quadrant's late change has check runs ``llc_quad_eco.c1`` (e2) to
``c4`` (e9), ``c5`` (e14), ``c6`` to ``c8`` (e15), ``c9`` and ``c10``
(e16), ``c11`` (e18), ``c12`` (e23), ``c13`` (e24), ``c14`` to ``c16``
(e31 and its trials) and the whole run ``llc_quad_eco.s1`` (e31, SIGNOFF
OPEN on the pending slew), and the top on it the check runs
``llc_bank_eco.c1`` (bench), ``c2`` (b23) and ``c3`` (b24, parasitics), the
whole run ``s1`` (b23, stopped during DRC) and ``s2`` (b25). The runs
with ``--record`` wrote ``runs/signoff.csv``. On the mended RTL the whole
runs are ``llc_quad.s7`` (q41) and ``s8`` (q42, SIGNOFF PASS),
``llc_tag.s11`` (t13, stopped), ``s12`` (t14) and ``s13`` (t16, SIGNOFF
PASS), ``llc_quad_eco.s2`` (e32) and ``s3`` (e33, SIGNOFF PASS),
``llc_bank.s9`` (b33, SIGNOFF PASS), ``llc_bank_eco.s3`` (b34, SIGNOFF
PASS) and ``s4`` (b35, SIGNOFF PASS), with
check runs ``t15.a`` (tag partition) and ``e33.1`` to ``e33.4`` (changed
quadrant). After the mend of the busy set the whole runs are
``llc_tag.s14`` (t17, SIGNOFF PASS), ``llc_quad.s9`` (q42, SIGNOFF PASS),
``llc_quad_eco.s4`` (e33, SIGNOFF PASS) and ``llc_bank_eco.s5`` (b41, SIGNOFF PASS), with the check runs
``llc_tag.rtl1`` (lock, design and bench) and ``b38.p`` and ``b41.p``
(parasitics for the flat trials p38 and p41). Run cs1 (*Sign-off from a
clean clone*) repeated ``llc_quad``, ``llc_tag``, ``llc_bank``,
``llc_quad_eco`` and ``llc_bank_eco`` by ``make signoff`` in a fresh clone. The pictures of the routed
levels are ``doc/images/llc_quad_route.png`` (q42), ``llc_tag_route.png``
(t17), ``llc_bank_route.png`` (b33) and ``llc_bank_eco_route.png`` (b41,
the top of release 1.2, ``make bank-eco-route-image``).
