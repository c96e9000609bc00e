Runs
====

.. list-table::
   :header-rows: 1

   * - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - f77c0cd
     - synthesis of one lane
     -
     -
     -
     -
     -
     - 17,904 cells
     - trial_synthesis.rst
   * - 38b0967
     - placement
     - -0.42
     - -0.42
     -
     - 29
     -
     - 1,964,839
     - placement.rst
   * - 89be2db
     - placement
     - +0.49
     - 0
     -
     - 2
     -
     - 1,642,385 synthesized
     - placement.rst
