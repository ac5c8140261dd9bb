Tag partition placement
=======================

Run t1 (commit 8d3f27e, ``make NUM_CORES=4 tag-place tag-report``) placed
the tag partition at full size: 52,106 cells and 3,480 taps, 59.5%
utilization, slow-corner WNS -47.0 ps and TNS -1,007 ps with ideal clocks,
fast-corner hold +1.9 ps, and a congestion estimate that "will route"
(tightest 107%, nothing of the die over 100%).

Outline. The planned 110 x 250 um was tried first (110.16 um wide). It
filled to 68% before the clock tree and hold buffers, and the congestion
estimate put 2% of the die over 100%. Three tag macros stacked on each side
fix the height at 252.72 um, so the width went to 126.576 um, which leaves
about four points for the tree, hold buffers and repair under the 64%
target. The six tag macros stand on the side edges, three each, pins
facing the centre, and the boundary between the west and east columns
falls on entry 8, so no entry is split across the centre. The state array
sits in the middle.

Failing paths. Every failing path starts at an input port. Register to
register the worst is -1.4 ps.

.. list-table:: Worst paths of run t1
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``rq_be[6]`` to ``u_queue.g_entry[0].full``
     - -47.0
     - the full-line flag ANDs 64 byte enables spread over 140 um of the
       south edge before the entry register, within the 227 ps partition
       input budget
   * - ``rq_valid`` to ``u_queue.rq_ready``
     - -29.2
     - the ready flag is computed from the incoming valid
   * - ``cot_on`` to ``t2_dirty_row``
     - -11
     - the input is used before it is registered

Earlier trials on older RTL, for comparison: 172.8 um wide gave -147.5 ps
(an unregistered ``cot_on`` into the dirty array, and tag macro to compare
to state array at -136 ps), 110.16 um gave -86 ps with congestion, and
126.576 um gave -72.6, -38.8 and -47.9 ps as the RTL moved.

Fix that followed: the byte enables are registered before they are
reduced, ``rq_ready`` comes from registered state only, and ``cot_on`` is
registered on arrival. A first version that reduced each entry's stored
byte enables instead placed at -42.6 ps and "not likely to route", and the
worst path moved to ``rq_valid`` into the queue's valid flags, so entry
allocation now marks the entry valid from registers a cycle later and the
command outputs got their own registers. Run t2 (commit c118205) placed at
60.2% with WNS +25.4 ps, TNS 0 and hold +0.2 ps; the worst paths are now
the ``qd_data`` outputs (+25.4 ps), ``tinj_*`` into the injection (+29.2 ps)
and ``t2_dirty_row`` (+30.4 ps). All twelve bench runs pass on that RTL.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
     - Cells
   * - t1
     - -47.0
     - -1,007
     - +1.9
     - 59.5%
     - 52,106
   * - t2
     - +25.4
     - 0
     - +0.2
     - 60.2%
     - 53,827
