Hand-off views (h1 to h5)
=========================

Run h1 built the hand-off views of the three signed-off levels with ``make
handoff-llc_quad handoff-llc_tag handoff-llc_bank`` at commit b9b65b2, on
the databases of layouts q40, t11 and b22 that the committed flows had just
rebuilt (the steps that ``make handoff`` runs after the flows). The top's
final DEF of that rebuild was byte for byte that of b22, which run
``llc_bank.s8`` signed. Each level's check passed:

.. code-block:: text

   llc_quad: 1220 ports, 25726 nets
   outline 214.272 x 241.92 um
   slow: median clock-to-output 532.7 ps, SPEF 25253 nets
   fast: median clock-to-output 308.2 ps, SPEF 25253 nets
   handoff llc_quad: pass
   llc_tag: 1501 ports, 67634 nets
   outline 126.576 x 252.72 um
   slow: median clock-to-output 358.0 ps, SPEF 67368 nets
   fast: median clock-to-output 224.3 ps, SPEF 67368 nets
   handoff llc_tag: pass
   llc_bank: 2009 ports, 105393 nets
   outline 615.168 x 492.48 um
   slow: median clock-to-output 941.8 ps, SPEF 104812 nets
   fast: median clock-to-output 559.3 ps, SPEF 104812 nets
   handoff llc_bank: pass

Each level has GDS, LEF, Liberty at the slow, typical and fast corners
(one session each), the final netlist with and without supplies, SPEF for
each corner and the SDC of both modes under ``build/handoff/``; none of
them is committed. The three SPEF files of a level are one extraction,
since the kit's extraction rules hold one process corner. The views of the
changed quadrant and of the bank on it (``make handoff-eco``) were not
built in h1.

Run h2 built them with ``make handoff-eco`` at commit b84773d, on the
databases of the changed quadrant e31 and the top on it b23 that the
committed stages had just built. The quadrant's LEF and Liberty are the
views that the top read. Both checks passed:

.. code-block:: text

   llc_quad: 1220 ports, 25096 nets
   outline 214.272 x 241.92 um
   slow: median clock-to-output 575.8 ps, SPEF 24623 nets
   typical: median clock-to-output 420.4 ps, SPEF 24623 nets
   fast: median clock-to-output 331.1 ps, SPEF 24623 nets
   handoff llc_quad: pass
   llc_bank: 2009 ports, 105407 nets
   outline 615.168 x 492.48 um
   slow: median clock-to-output 941.9 ps, SPEF 104826 nets
   typical: median clock-to-output 696.9 ps, SPEF 104826 nets
   fast: median clock-to-output 559.3 ps, SPEF 104826 nets
   handoff llc_bank: pass

The changed quadrant's median clock-to-output is 43 ps later at the slow
corner than the frozen one's (532.7 ps in h1), which the top's clock balance
of b23 takes up (*Quadrant late change* in ``runs/``).

Run h3 wrote the bank's views again with ``make handoff-llc_bank_eco`` on
layout b25 (commit 125deae), which replaced b23 as the top on the changed
quadrant. The quadrant's views of h2 stand. The check passed:

.. code-block:: text

   llc_bank: 2009 ports, 105449 nets
   outline 615.168 x 492.48 um
   slow: median clock-to-output 941.9 ps, SPEF 104868 nets
   typical: median clock-to-output 696.9 ps, SPEF 104868 nets
   fast: median clock-to-output 559.3 ps, SPEF 104868 nets
   handoff llc_bank: pass

Run h4 built the views of the layouts on the mended RTL with make
handoff-llc_quad handoff-llc_tag handoff-llc_quad_eco (40 s) and make
handoff-llc_bank and handoff-llc_bank_eco (2 min 20 s and 2 min 31 s,
1.5 GB each) at commit 6152332, on the databases of q42, t16, b33, e33
and b34 that the committed stages had built. Every check passed:

.. code-block:: text

   llc_quad: 1220 ports, 25411 nets                        (q42)
   slow: median clock-to-output 552.7 ps, SPEF 24927 nets
   fast: median clock-to-output 317.0 ps, SPEF 24927 nets
   handoff llc_quad: pass
   llc_tag: 1501 ports, 63790 nets                         (t16)
   slow: median clock-to-output 352.9 ps, SPEF 63432 nets
   fast: median clock-to-output 219.2 ps, SPEF 63432 nets
   handoff llc_tag: pass
   llc_bank: 2009 ports, 95146 nets                        (b33)
   slow: median clock-to-output 948.2 ps, SPEF 94586 nets
   fast: median clock-to-output 567.3 ps, SPEF 94586 nets
   handoff llc_bank: pass
   llc_quad: 1220 ports, 25149 nets                        (e33)
   slow: median clock-to-output 581.8 ps, SPEF 24665 nets
   fast: median clock-to-output 329.6 ps, SPEF 24665 nets
   handoff llc_quad: pass
   llc_bank: 2009 ports, 95168 nets                        (b34)
   slow: median clock-to-output 948.1 ps, SPEF 94608 nets
   fast: median clock-to-output 567.3 ps, SPEF 94608 nets
   handoff llc_bank: pass

The typical corner's lines, the outlines and the constraint lines are left
out above. The bank's Liberty views of h4 give its
``clk`` latency (rising clock tree paths, least input slew of the minimum
path to greatest of the maximum path) as 618.1 to 758.9 ps at SS and 402.4
to 507.3 ps at FF for b34.

Run h5 wrote the bank's views again with ``make handoff-llc_bank_eco`` on
layout b35 (commit 2dc383b), which replaced b34 as the top on the changed
quadrant. The check passed:

.. code-block:: text

   llc_bank: 2009 ports, 95170 nets
   outline 615.168 x 492.48 um
   slow: median clock-to-output 948.1 ps, SPEF 94610 nets
   typical: median clock-to-output 704.7 ps, SPEF 94610 nets
   fast: median clock-to-output 567.3 ps, SPEF 94610 nets
   handoff llc_bank: pass

Its Liberty views give the ``clk`` latency as 616.7 to 758.9 ps at SS and
402.4 to 507.3 ps at FF.

Run h6 wrote the views of release 1.2 on the mended RTL of commit c40d236:
the tag partition t17, the changed quadrant e33 and the top b41 (commit
a7307e9), with ``make handoff-eco handoff-llc_tag``, and run h7 those of
the frozen top b36 with ``make handoff-llc_bank``. Every check passed:

.. code-block:: text

   llc_tag: 1501 ports, 65405 nets                         (t17)
   slow: median clock-to-output 363.4 ps, SPEF 65114 nets
   fast: median clock-to-output 227.5 ps, SPEF 65114 nets
   handoff llc_tag: pass
   llc_quad: 1220 ports, 25149 nets                        (e33)
   slow: median clock-to-output 581.8 ps, SPEF 24665 nets
   fast: median clock-to-output 329.6 ps, SPEF 24665 nets
   handoff llc_quad: pass
   llc_bank: 2009 ports, 90775 nets                        (b41)
   slow: median clock-to-output 1000.0 ps, SPEF 90208 nets
   fast: median clock-to-output 607.9 ps, SPEF 90208 nets
   handoff llc_bank: pass
   llc_bank: 2009 ports, 90764 nets                        (b36, h7)
   slow: median clock-to-output 1000.1 ps, SPEF 90197 nets
   fast: median clock-to-output 607.9 ps, SPEF 90197 nets
   handoff llc_bank: pass

The typical corner's lines, the outlines and the constraint lines are left
out above.
