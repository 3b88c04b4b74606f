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
   * - `first_route <first_route.rst>`_
     - final views and GDS
     - func ss 0.361, tt 3.975, ff 4.423; shift ss 15.793
     - 0.00
     - worst 0.057 (func ff), met at every corner
     - 137 tracks at global route (176 after antenna repair), none after detailed route
     - 0
     - 846,806 routed, hold cells 0.35%
   * - `clock_tree <clock_tree.rst>`_
     - clock tree (trials on the placed design), then routed
     - as first_route
     - as first_route
     - as first_route
     - as first_route
     - as first_route
     - clk_smp 3.672 ns at ss (limit 3.5), skew 0.362
   * - `clock_insertion <clock_insertion.rst>`_
     - final views
     - func ss 0.272, tt 3.185, ff 3.946; shift ss 14.502
     - 0.00
     - worst 0.048 (func ff), met at every corner
     - 2,009 tracks at global route, none after detailed route
     - 0
     - 857,760 routed, hold cells 0.21%; clk_smp 3.246 ns at ss, skew 0.358
   * - `signoff_full1 <signoff_full1.rst>`_
     - whole sign-off (frozen copy of 6dff4b2)
     - func ss 0.432, tt 3.976, ff 4.419; shift ss 15.668
     - 0.00
     - worst 0.054 (func ff)
     - none after detailed route
     - 5 (npc.2)
     - 846,806; SIGNOFF FAIL on drc and record
   * - `signoff_final <signoff_final.rst>`_
     - whole sign-off of 7fbdee7
     - func ss 0.426, tt 3.747, ff 4.293; shift ss 15.323
     - 0.00
     - worst 0.046 (func ff)
     - none after detailed route
     - 0
     - 840,850; SIGNOFF PASS
   * - `global_route <global_route.rst>`_
     - global route and antenna repair in sixteen runs, then routed
     - 0.146 flow's report, func ss (trials 0.176 to 0.444 at global route)
     - 0.00
     - worst 0.069 (func ff)
     - 324 / 475 tracks before, 179 / 173 after (at global route / after antenna repair)
     - 0
     - 835,804; overflow not removed
   * - `reset_ahb <reset_ahb.rst>`_
     - routed, recovery and removal of rst_ahb_n
     - as signoff_record
     - 0.00
     - removal 0.318 / 0.233 / 0.162 (ss / tt / ff), from -0.517 / -0.263 / -0.170
     - as signoff_record
     - 0
     - as signoff_record
   * - `clock_latency <clock_latency.rst>`_
     - clock tree trials, then routed
     - as signoff_record
     - 0.00
     - as signoff_record
     - as signoff_record
     - 0
     - clk_smp 3.028 ns at ss (from 3.346), skew 0.372; hold cells 0.23%
   * - `signoff_record <signoff_record.rst>`_
     - whole sign-off of ec64240 from a fresh clone, with --record
     - func ss 0.307, tt 3.638, ff 4.232; shift ss 15.260
     - 0.00
     - worst 0.063 (func ff)
     - 179 at global route, 173 after antenna repair, none after detailed route
     - 0
     - 835,804; SIGNOFF PASS
   * - `release <release.rst>`_
     - whole sign-off of 881c206 from a fresh clone, with --release
     - func ss 0.307, tt 3.638, ff 4.232; shift ss 15.260
     - 0.00
     - worst 0.063 (func ff)
     - 179 at global route, 173 after antenna repair, none after detailed route
     - 0
     - 835,804; SIGNOFF PASS, release 1.0
