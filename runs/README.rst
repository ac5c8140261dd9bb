Runs
====

Each row is one run of a level's flow at full size, with the commit whose
scripts and RTL it ran. Slack is at the slow corner for setup and the fast
corner for hold, in ps, with ideal clocks before the clock tree. Overflow is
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
