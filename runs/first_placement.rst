First placement
===============

The flow ran from synthesis through detailed placement on the RTL of every unit but the formatter and the output
FIFO, whose RTL had not landed. Both were replaced by small stand-ins with the same ports (the FIFO with its two
256x32 wrappers, Gray pointers and synchronizers), so their cell counts below are not the design's. Timing is at
ss_100C_1v60 with ideal clocks, wires estimated from placement, scan flops, clock gates, the 5% derates (10% on
the SRAMs) and the setup uncertainty of each clock.

Synthesis
---------

53,802 cells, 10,595 of them flip-flops, 0.633 mm2 of standard cells. The count is 45% over the planned 37,000, and
the matched filter alone is 25,830 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - u_corr_mf
     - 25,830
     - 3,147
     - 329,063
   * - u_corr_peak
     - 11,636
     - 3,568
     - 128,961
   * - u_tracker
     - 11,695
     - 1,670
     - 110,788
   * - u_burst_sched
     - 1,779
     - 881
     - 24,556
   * - u_ahb_regs
     - 1,074
     - 355
     - 13,370
   * - u_smp_input
     - 571
     - 226
     - 7,385
   * - u_sym_fifo (stand-in)
     - 398
     - 269
     - 6,645
   * - u_sym_format (stand-in)
     - 172
     - 73
     - 2,361
   * - SRAM wrappers, clock muxes, reset synchronizers, top level
     - 641
     - 406
     - 9,693

Synthesis reported clk_smp missed by 2.80 ns on ``u_corr_peak.decimation[1]`` to ``u_corr_peak.scaled_mean[21]``
by its own estimate, and then relaxes the whole clock. Timing-driven placement repaired that path, but it should
be shortened in the RTL so that synthesis builds the rest for 12.5 ns.

Floorplan and placement
-----------------------

The core is 2,174.0 x 1,381.8 um (1.57:1). It was sized for 46% of the core less the macros from the synthesized
area with every flip-flop at its scan size (+66,325 um2) and 10% for what timing-driven placement adds (it added
88,346 um2, 10.7%). The placed design has 757,246 um2 of standard cells without taps, which is 45.4% of the core
less the macros (1,331,927 um2) and 69.6% with them. The replay tops are at 435.58 um (0.88 um above 63 x 6.9 um)
and the north edge at 1,400.80 um (0.80 um above 203 x 6.9 um). FIFO lo, flush with the south edge, has its top
at 416.54 um, off that grid.

Scan: 10,595 flip-flops swapped, eight chains of 1,324 or 1,325 flops, each from and to clk_smp registers, with
four lockup latches (chain 3 visits 99 clk_ahb flops, chain 7 157 clk_fec flops).

Timing at placement
-------------------

::

    mode func, ss_100C_1v60, ideal clocks, wires estimated from placement
    clock         period       wns      tns
    clk_smp       12.500    -0.091    -0.26
    clk_fec       11.904      3.78     0.00
    clk_ahb       20.000     6.119     0.00
    mode shift:  scan_clk 40.000, wns 15.753

The ten worst setup paths all start and end in one unit:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
   * - -0.091
     - u_corr_peak.align_delayed[33]
     - u_corr_peak.energy[2][15]
   * - -0.061
     - u_tracker.u_resamp.tap_q[2][2]
     - u_tracker.u_resamp.interp_centre_q[1][15]
   * - -0.046
     - u_tracker.u_resamp.tap_i[1][2]
     - u_tracker.u_resamp.interp_centre_i[0][15]
   * - -0.038
     - u_corr_mf.group_sum[1][1][0][6]
     - u_corr_mf.filter_q[30]
   * - -0.010
     - u_corr_peak.align_current[24]
     - u_corr_peak.energy[1][14]
   * - -0.008
     - u_corr_mf.group_sum[1][2][0][2]
     - u_corr_mf.filter_q[46]
   * - -0.003
     - u_tracker.u_resamp.outer_weight[0][1]
     - u_tracker.u_resamp.interp_outer_q[0][12]
   * - -0.001
     - u_corr_peak.align_delayed[0]
     - u_corr_peak.energy[0][15]
   * - 0.012
     - u_corr_peak.align_delayed[0]
     - u_corr_peak.energy[0][14]
   * - 0.040
     - u_corr_mf.group_carry[0][0][0][4]
     - u_corr_mf.filter_i[14]

clk_smp is within 0.8% of its period, inside the 5% target (-0.62 ns).

Checks
------

The floorplan check passed on the placed DEF (utilization 45.4%, every macro R0 or MX, facing macros 60.0 um apart
or more, 244 pins on their sides, signals up to met4, eight chains from and to clk_smp registers). On a copy of
that DEF patched under ``build/flow/check_bad`` (PN table turned R90, drift table moved 50 um toward FIFO hi,
``sym_ready`` moved to the west edge, the driver of ``scan_out[3]`` cut off) and settings with met5 as the top
signal layer, it failed with six findings and exit 1:

::

    FAIL  macro u_pn_table.u_sram is W
    FAIL  macros u_drift_table.u_sram and u_sym_fifo.u_fifo_hi.u_sram face with pins 47.4 um apart
    FAIL  244 pins on their planned sides: sym_ready on the west side, planned east
    FAIL  signal routing ends at met5 (plan: met4)
    FAIL  chain 3 from scan_in[3] does not reach scan_out[3] (1324 flops traced)
    FAIL  7 scan chains of 8

An early sign-off run on the stand-in design's placed DEF, before the RTL landed, reached SIGNOFF PARTIAL with
lock, sdc, constrained, exceptions and placement passing. It found that early cell-check derates on the SRAMs
helped timing, that ports of the other mode need a delay or a bound, and that the FIFO macros were counted among
the crossing ends, which cut hold on their write ports; all three were fixed in the constraints.

Not checked
-----------

Hold, clock trees and routing are not reached by this flow. The equivalence check of the placed netlist against
the RTL gave no answer on this design. With free registers and no reset (mode replace) it ended in 3 minutes with
exit 2, "no relation between the registers was found", and 43,120 compare points left open by the hints. Naming
the three resets ran past 13 minutes without an answer and was stopped. Pairing registers by name ended with exit
2 on registers that synthesis removed as constant or unread (``u_burst_sched.u_taps.one_past[15:0]``,
``u_corr_mf.filter_i[9:0]`` and others behind the gated clocks ``tap_clock`` and ``output_clock``). Mode settled
ended after 10 minutes with exit 2, again with no relation between the registers. The same job
passed in 2 seconds on a small stand-in top with the same ports, wrappers and scan, so the job itself reads the
netlist; the open question is the mode for registers that synthesis drops.
