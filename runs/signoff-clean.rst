Sign-off from a clean clone
===========================

``make signoff`` builds every level from the committed files, runs the
sign-off command at each level with ``--record``, and times the bank flat
on the runs' data, first for the frozen bank and then for the bank with the
quadrant's late change. Run cs1 is that target in a fresh clone of the
repository, beside the specification's locked files and with ``build/`` linked to an empty
folder.

Flows
-----

The clone of commit c0dc893 built every flow from synthesis to GDS in 26
minutes: the quadrant and the tag partition side by side, then the top and
the quadrant's late change, then the top on the changed quadrant. Each
final DEF (``llc_quad``, ``llc_tag``, ``llc_bank``, ``llc_quad_eco`` and
``llc_bank_eco``) equals the working build's byte for byte, and each final
GDS equals it once the dates in its library and structure headers are set
aside (a comparison outside the project's checks). The flows therefore
repeat exactly from the committed files, and the sign-off runs below judge
the same layouts as the whole runs ``llc_quad.s6``, ``llc_tag.s10``,
``llc_bank.s8``, ``llc_quad_eco.s1`` and ``llc_bank_eco.s2``.

Memory
------

The first start ran three partition runs side by side while a layout trial
of the top routed in the working build. The kernel killed one routing
check of the tag partition for memory (``openroad exited with -9`` in
``routing``), and the run ended SIGNOFF FAIL on that check alone, with 27
checks passed. The first start was stopped, and the target now runs at
most two partition runs at once and each top alone (commits e8d86a4 and
38d3713, which change only ``ci.mk``). The clone was brought to 38d3713 and
``make signoff`` started again. Its flows were up to date by content, so
it went straight to the sign-off runs.

Results
-------

.. list-table:: Run cs1, ``make signoff`` at commit 38d3713
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Other figures
   * - ``llc_quad``
     - SIGNOFF PASS, 28 checks
     - +5.1 ps, +2.0 ps
     - 129.1 mW
   * - ``llc_tag``
     - SIGNOFF PASS, 28 checks
     - +2.2 ps, +5.2 ps
     - 57.5 mW
   * - ``llc_bank``
     - SIGNOFF PASS, 29 checks, ``levels`` among them
     - +11.9 ps, +10.3 ps
     - 634.3 mW; DRC in 2,936 s
   * - Flat timing f8 (frozen bank)
     - met in both modes at SS and FF
     - +8.1 ps at SS, +3.0 ps at FF
     - reports ``runs/flat/f8_*.rpt``
   * - ``llc_quad_eco``
     - SIGNOFF OPEN, 28 checks; ``electrical`` open (pending)
     - +4.5 ps, +0.4 ps
     - 129.1 mW
   * - ``llc_bank_eco``
     - SIGNOFF OPEN, 29 checks; ``levels`` open through ``llc_quad_eco``
     - +20.7 ps, +10.3 ps
     - 634.3 mW; DRC in 3,054 s; ``frozen`` and ``goals`` pass
   * - Flat timing f9 (changed bank)
     - met in both modes at SS and FF
     - +8.2 ps at SS, +5.2 ps at FF
     - reports ``runs/flat/f9_*.rpt``

The sign-off runs took 2 hours 7 minutes (13:31 to 15:38), and the target
ended with exit code 0, since OPEN is not a failure. Every figure equals
that of the earlier whole run on the same layout, and ``runs/signoff.csv``
came out unchanged. Flat timing f8 reads the same
paths and slacks as f4, and f9 the same as f7. The top's run ends as
follows::

   PASS  slack        36 of 36 items passed, 280 s
   PASS  ir           2 of 2 items passed, 1061 s
   PASS  lvs          7 of 7 items passed, 1820 s
   PASS  drc          3 of 3 items passed, 2936 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The frozen bank is therefore signed off at every level by one ``make
signoff`` from a clean clone. The bank with the late change stays open on
the changed quadrant's slew at 14 merge-register inputs, which three kinds
of attempt have missed (*Quadrant late change*), and through it on the
top's ``levels``.
