Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - `first_placement <first_placement.rst>`_
     - detailed placement
     - clk_smp -0.091, clk_fec 3.78, clk_ahb 6.12, scan_clk 15.75
     - clk_smp -0.26
     - not timed
     - not routed
     - not routed
     - 632,831 synthesized, 757,246 placed
