LLC bank
========

The LLC bank is one 256 KB, 16-way slice of a 32 MB last-level cache, with a
near way beside its trunk, built on ASAP7 for 1.1 GHz.

.. list-table:: Documents
   :header-rows: 1

   * - Document
     - Content
   * - *LLC bank specification*
     - the specification, with the floorplan, clocking, power and budgets
   * - *LLC bank interface*
     - ports, transfer rules, registers, and the outcome wherever requests
       meet
   * - *Partition interfaces*
     - partition ports and the cycle timeline
   * - *Design review*
     - findings of the design review, their fixes and the tests that cover
       them
   * - *LLC bank integration*
     - what chip integration needs to place, power, clock and connect the
       bank, and its hand-off views
   * - *Quadrant late change*
     - the quadrant's late change (the merge takes the corrected word), its
       RTL patch and its layout change on the frozen quadrant
