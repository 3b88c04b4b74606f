Clock insertion delay
=====================

The routed design missed the specification's 3.5 ns of insertion delay on clk_smp at ss: the mean arrival over its
11,040 sinks was 3.672 ns. Every trial below was judged on the database of the clock tree stage at ss_100C_1v60,
with wires estimated from placement and the arrival at each sink taken as in ``flow/clock_report.tcl``. The
routed mean comes out 0.10 to 0.14 ns above that estimate.

Cause
-----

The arrival at each level of the routed tree, for the earliest and the latest sink, before the change:

.. list-table::
   :header-rows: 1

   * - level
     - earliest sink (ns)
     - latest sink (ns)
   * - port, mux2_8 output
     - 0.315
     - 0.315
   * - trunk, clkbuf_16 beside the mux
     - 0.707
     - 0.707
   * - trunk, clkbuf_16 at the sink centre
     - 1.133
     - 1.133
   * - tree levels 1 to 3 (clkbuf_16)
     - 2.226
     - 2.305
   * - further tree levels
     - 2.547, 2.914 (clkbuf_16)
     - 2.781 (clkbuf_8, leaf)
   * - clock gate copy (sdlclkp_1)
     - none
     - 3.214
   * - below the gate copy
     - 3.245, 3.468 (clkbuf_8, padding)
     - 3.546, 3.828 (the builder's root and leaf)
   * - register
     - 3.468 (a lockup latch)
     - 3.831

The mux and the trunk took 1.13 ns, and the tree builder then spent 0.3 to 0.5 ns on each of four levels of clock
buffers before reaching the gate copies, which drive two more levels of their own. Two thirds of the sinks
(7,417) hang behind clock gates, so the gated branches set the mean, and the builder pads the ungated ones with two
or three extra levels to meet them. A clkbuf_16 at ss costs 0.2 to 0.26 ns with no load, since it has two
stages, plus about 1.1 ns per pF. A clkinv_16 costs about 0.1 ns at 50 fF and 0.24 ns at 230 fF.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ns)
     - earliest
     - latest
     - skew
     - note
   * - as built (trunk of two clkbuf_16, builder on clkbuf_8 and clkbuf_16)
     - 3.558
     - 3.393
     - 3.688
     - 0.295
     -
   * - builder with ``-max_slew 0.4``
     - 3.273
     - 3.027
     - 3.431
     - 0.404
     - 393 ps of slew at the registers
   * - builder with ``-max_sink_slew 0.2``
     - 3.338
     - 3.158
     - 3.462
     - 0.304
     - 0.18, 0.22 and 0.25 gave 3.58 to 3.74
   * - own root at the centre and four taps, builder on the taps, gated nets left to the gates
     - 4.212
     - 3.192
     - 4.797
     - 1.605
     - gated branches not balanced
   * - own tree throughout (leaf groups of 24, branches of 12, 8 and 4, gate copies as leaves)
     - 3.583
     - 3.235
     - 4.273
     - 1.038
     - top nets span the core and load each clkbuf_16 with 0.2 to 0.6 pF
   * - one clkbuf_16 behind each gate copy in place of the builder's two levels
     - 3.294
     - 3.201
     - 3.418
     - 0.218
     - 342 ps of slew where a copy's registers are spread; 3.55 with copies kept within 200 um
   * - builder's root buffer behind each gate removed, gates sdlclkp_4
     - 3.284
     - 3.095
     - 3.754
     - 0.659
     -
   * - builder given clkinv_4, clkinv_8 and clkinv_16 as well
     - 3.299
     - 3.103
     - 3.461
     - 0.358
     -
   * - trunk of two clkinv_16, builder with the inverters
     - 2.926
     - 2.781
     - 3.112
     - 0.331
     -
   * - the same with ``-max_sink_slew 0.2`` (taken)
     - 2.843
     - 2.619
     - 3.001
     - 0.382
     -

The slew limit at the registers alone was first taken by itself. It met the target on the routed design (3.440 ns,
skew 0.402 ns, sign-off's slack and clocks groups passed), but after synthesis and repair were barred from and2_0,
a change made at the same time for a layout rule, the same setting gave a tree two levels deeper: 3.760 ns at the
tree stage and 3.940 ns routed. The builder's depth moves by one or two levels with small changes of its input,
so that setting alone was not kept. On the second netlist the chosen tree gave 3.109 ns at the tree stage, and the
former trunk (three clock buffers there) with the inverters 3.622 ns.

Change
------

``flow/cts.tcl`` builds the clk_smp trunk from two clkinv_16, one beside the mux and one at the centre of the sinks,
so the trunk is two inverter stages in place of two buffers, whatever the distance. ``insert_buffer`` takes no
inverter, so the script places and connects them through the database. The tree builder gets clkinv_4, clkinv_8
and clkinv_16 with the two clock buffers, and a slew limit of 0.2 ns at the registers
(``-max_sink_slew``) in place of a limit on every level. The settings are ``CTS_TRUNK_INVERTER``,
``CTS_INVERTERS`` and ``CTS_SINK_SLEW`` in ``flow/settings.mk``; ``CTS_TRUNK_STEP`` now serves the scan clock only.
The clock mux stays sky130_fd_sc_hd__mux2_2 in the wrapper; the flow sizes it to mux2_8, the strongest two-input
mux of the library, and it takes 0.36 ns.

Result
------

Full flow to the final views, extracted parasitics, on the netlist with and2_0 barred:

::

    corner        clock     sinks insertion  earliest    latest      skew result
    ss_100C_1v60  clk_smp   11038     3.246     3.070     3.428     0.358 pass
    ss_100C_1v60  clk_fec     344     1.220     1.160     1.230     0.070 pass
    ss_100C_1v60  clk_ahb      98     0.851     0.786     0.856     0.070 pass
    tt_025C_1v80  clk_smp   11038     1.790     1.699     1.879     0.179 pass
    ff_n40C_1v95  clk_smp   11038     1.194     1.136     1.245     0.109 pass
    ff_n40C_1v95  shift-register hops 2184, 31.8% on a shared clock net, local skew up to 0.069 ns, 0 over 0.10 ns
    ss_100C_1v60  hold buffers 313 cells, 1762.9 um2 of 857760.2 um2 standard cells, 0.21% pass

The arrival at each level of the new tree (the edge that reaches the register as a rising one):

.. list-table::
   :header-rows: 1

   * - level
     - earliest sink (ns)
     - latest sink (ns)
   * - port, mux2_8 output
     - 0.400
     - 0.400
   * - trunk, clkinv_16 beside the mux and at the sink centre
     - 0.684, 0.968
     - 0.684, 0.968
   * - tree, two inverter levels
     - 1.237, 1.477
     - 1.237, 1.443
   * - tree, clock buffer levels
     - 1.799, 2.198, 2.509, 2.823, 3.070 (padding)
     - 1.797, 2.200
   * - clock gate copy (sdlclkp_1)
     - none
     - 2.696
   * - below the gate copy
     - none
     - 3.124, 3.427
   * - register
     - 3.070 (a lockup latch)
     - 3.428

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_smp mean at ss, tt, ff (ns)
     - 3.672, 2.014, 1.340
     - 3.246, 1.790, 1.194
   * - clk_smp skew at ss (ns)
     - 0.362
     - 0.358
   * - clk_fec, clk_ahb mean at ss (ns)
     - 1.942, 0.988
     - 1.220, 0.851
   * - setup WNS, func ss (ns)
     - 0.361
     - 0.272
   * - hold WNS, func ff (ns)
     - 0.057
     - 0.048
   * - hold cells
     - 588, 0.35%
     - 313, 0.21%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - standard-cell area (um2)
     - 846,806
     - 857,760

The area and setup columns differ also by the and2_0 change in synthesis; on that netlist with the former tree and
the register slew limit, setup was 0.182 ns and the area 855,653 um2. Every scene met setup and hold in both modes.
Global route ended with an overflow of 2,009 tracks, against 2,312 on the same netlist with the former tree and 279
on the previous netlist, and the detailed route with no violation.

Sign-off's slack and clocks groups on the final DEF passed (45 of 45 and 16 of 16 items):

::

    PASS  slack        45 of 45 items passed, 204 s
    PASS  clocks       16 of 16 items passed, 385 s
    figures: period_ns=12.5 setup_slack_ns=0.36755 hold_slack_ns=0.045878

Its clock slew at tt is 101.8 ps (limit 150) and its port skew 0.157 ns. Its own mean arrival of clk_smp reads
2.902 ns at ss, 0.34 ns below the flow's report, where the two agreed within 1 ps on the tree without inverters
(3.441 and 3.440 ns). The cause of that difference was not found, so the flow's figure stands above. Its clock
skew figure (0.946 ns) is the spread of scan_clk over the three trees in the shift mode, which has no target.

Not checked
-----------

The chosen tree was not routed on the netlist of the previous commit (its tree stage gave 2.843 ns). Sign-off was
run with its slack and clocks groups only. At ss, 114 logic-free hops exceed the plan's 0.1 ns of local skew, where
hold is not at risk; tt has one at 0.101 ns and ff none. Figures that involve the SRAMs rest on their typical views
and are estimates.
