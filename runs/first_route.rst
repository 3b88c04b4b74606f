First route
===========

The flow ran from synthesis of the full RTL (formatter and output FIFO included) through the clock tree, repair,
global route, antenna repair, detailed route, a repair on the routed design, fill, the final views and the GDS in
four minutes on eight threads. Timing is on parasitics extracted with the kit's rules (maximum RC at ss, nominal at
tt, minimum at ff), both modes, the 5% derates and 10% on the SRAMs. Figures that involve the SRAMs rest on their
typical-only views and are estimates.

Global route overflow
---------------------

The first global route, with the core margin of 10 um and a placement density of 0.60, ended with an overflow of
865 tracks, 1,214 after repair. The congestion report put it in three places: vertical tracks in the 10 um strip
west of replay lo, whose address and control pins face the die edge; horizontal tracks in the margin above the PN
table, whose port-0 pins face the north edge in MX; and horizontal tracks in the middle band between the macro
rows, which carries all east-west traffic. The core margin became 30 um, so that pins on the die side escape
outside the rows, and the placement density 0.55, so that the band fills more evenly.

A later change (below) put a band of rows above the north macros. The placer filled it with logic and its
horizontal tracks overflowed (371 of 879 tracks there); the band now has a soft blockage like the channels, so it
takes only the buffers that repair puts at the macro pins.

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first route (tracks)
     - overflow after repair (tracks)
     - where
   * - margin 10 um, density 0.60
     - 865
     - 1,214
     - west of replay lo, above the PN table, middle band
   * - margin 30 um, density 0.60
     - 2,310
     - 1,474
     - middle band
   * - margin 30 um, density 0.55
     - 881
     - 1,018
     - middle band
   * - full RTL, band of rows above the north macros
     - 879
     - 883
     - band above the PN table, middle band
   * - the same with the band kept for buffers (this run)
     - 197 on 175 gcell edges
     - 137 on 128 edges (176 after antenna repair)
     - middle band; every edge has free tracks

Detailed routing cleared it: 1,117 violations in the first pass and none at the end, and none after the routed
repair. Antenna repair on the global routes added one diode and 40 repeaters; the detailed route's own cure left
no violation.

Electrical limits
-----------------

The first sign-off run of the electrical group found:

- the read data of port 0 of the PN and drift tables at up to 68 fF against the 27.6 fF of the macro view. In MX
  those pins are on the tables' top edge, which stood flush with the core, so the nearest buffer was 200 to 400 um
  of wire away in the channel between the tables. The north macros now stand 41.4 um (six steps of the 6.9 um
  grid) below the core's top edge, and the capacitance items pass;
- 75 ports that met logic without a buffer. The repair after the tree now starts with ``buffer_ports``;
- the scan_en and scan_mode nets at up to 3.2 ns of slew. Both modes hold these ports constant, so the timer gave
  their trees no slew and repair left them; the gate copies and the moved clock muxes had added loads. Repair now
  lifts the case analysis on them while it buffers;
- the SRAMs' address and mask pins over the 0.04 ns limit that no cell meets. These need ``[[timing.macro_pin]]``
  entries; the SDC holds them to 0.75 ns, and the worst is 0.60 ns at ss.

Scan hops in the functional mode
--------------------------------

With the full RTL, functional timing failed on two scan hops: ``scan_lockup_3_3`` (clk_ahb) to the scan input of
``u_drift_table.read_data0[14]`` at -0.109 ns setup, and ``scan_lockup_7_11`` (clk_fec) to the scan input of
``u_corr_peak.u_delay.g_entry[40].data[34]`` at -0.862 ns hold. These latches hand a scan bit to another domain,
and the functional mode timed them between unrelated clocks, where hold cells added for one edge pair broke setup
for another. In that mode scan_en keeps every flop on its functional input, so the hop carries nothing; the
constraints now bound each hop from a lockup latch to one clk_fec period with no hold requirement, in the
functional mode only (``constraints/scan_hops.sdc``). The shift mode times the hops as before.

Timing
------

::

    scene                  setup_wns  setup_tns  hold_wns   hold_tns
    func_ss_100C_1v60          0.361      0.000     0.252      0.000
    func_tt_025C_1v80          3.975      0.000     0.111      0.000
    func_ff_n40C_1v95          4.423      0.000     0.057      0.000
    shift_ss_100C_1v60        15.793      0.000     0.334      0.000
    shift_tt_025C_1v80        17.210      0.000     0.187      0.000
    shift_ff_n40C_1v95        17.763      0.000     0.091      0.000

Hold cells: 138 after the tree, 445 at global route, 5 on the routed design, 588 in all (2,939 um2, 0.35% of the
846,806 um2 of standard cells). Utilization after the routed repair is 72.3% of the core with the macros. The
synchronized reset of clk_smp has no buffer tree of its own; with the stand-in formatter it once missed a recovery
check by 0.148 ns through a chain of fifteen repair buffers.

Sign-off groups
---------------

``signoff run signoff/alyssum_sync.toml --only slack,electrical,clocks`` on the final DEF:

::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 104 pins over; worst u_pn_table.u_sram/addr1[6] 0.4983 ns (at most 0.04)
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=0.43236 hold_slack_ns=0.053565

Every pin over its slew limit, in both modes at the three corners, is an SRAM ``addr0``, ``addr1`` or ``wmask0``
pin against the macro view's 0.04 ns. Sign-off reads clk_smp's mean arrival as 3.668 ns at ss, clock skew 0.492 ns,
port skew 0.099 ns and the largest clock slew 116 ps.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - clock tree
     - 4
   * - repair after the tree
     - 50
   * - global route and repair
     - 38
   * - antenna repair
     - 14
   * - detailed route
     - 22
   * - repair on the routed design
     - 23
   * - fill
     - 0

Not checked
-----------

DRC and LVS of the GDS, IR drop, the routing and antenna groups of sign-off, and equivalence of the routed netlist
were not run. The overflow target is met by the detailed route, not by the global route.
