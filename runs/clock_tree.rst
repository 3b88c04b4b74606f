Clock tree
==========

The clk_smp tree has 10,369 sinks (flip-flops, four lockup latches and the ten SRAM clock pins), 65 clock gates
in the RTL and one clock mux at the west pin. The other two trees have 160 (clk_fec) and 100 (clk_ahb) sinks.
Each run below was judged on the placed design at ss_100C_1v60 with estimated wires, on the netlist of the first
placement unless noted. Figures are the tree builder's own latency range (port to register) or the mean arrival
that ``flow/clock_report.tcl`` measures.

Trials and causes
-----------------

.. list-table::
   :header-rows: 1

   * - tree
     - clk_smp latency (ns)
     - what the paths showed
   * - stock tree from the port, trunk of six buffers held (pin in the north-west corner)
     - 5.07 to 5.36
     - a root buffer before the mux, 1.67 ns of trunk, seven levels to the clock gates and three or four more below
       them
   * - trees on the trunk's end and on each gated net (``-clk_nets``)
     - spread of 3.68
     - gated branches are not balanced against the rest
   * - tree on the trunk's end alone
     - spread of 4.66
     - gated nets stay unbuffered (the history gate drives 2,113 registers)
   * - stock tree, gates copied by the builder, trunk buffers 450 um apart
     - 4.61 to 4.85
     - the builder still hangs three levels below each gate copy
   * - clk_smp pin moved to the middle of the west edge
     - 4.38 to 4.58
     - trunk from 1,400 to 980 um
   * - gates split by location into copies of at most 24 sinks before the tree
     - 4.20 to 4.43
     - the copies drive their registers as leaves
   * - mux legalized at the pin and held, no tree on the port and trunk nets, mux2_8
     - 3.80 to 4.07, mean 3.85
     - the builder had moved the mux to the sink centre and copied the clk_fec and clk_ahb muxes, and added a root
       buffer before the mux and before the trunk

The structure that the flow now builds (``flow/cts.tcl``): each clock mux is placed at its pin, sized to mux2_8
and held there; the clk_smp trunk runs east along the middle band from a clkbuf_16 beside the mux to a second one
at the centre of the sinks, at most 1,200 um apart; every clock gate is split into copies that each drive at most
24 registers from the centre of their group; and the tree builder works from the trunk's end with its own gate
copying off. scan_clk reaches the three muxes over buffer chains of its own, and the two shorter trees get delay
cells ahead of their mux until scan_clk arrives at all three trees' sinks within 0.15 ns (``flow/scan_clock.tcl``:
clk_fec 3 cells, clk_ahb 5).

Trunk spacing
-------------

On the netlist of that time (stand-in formatter and FIFO), whose clk_smp sinks centre at x = 1,172 um, the mean
arrival at placement was:

.. list-table::
   :header-rows: 1

   * - trunk
     - mean clk_smp arrival at placement (ns)
   * - buffers 500 um apart (four)
     - 4.0
   * - buffers 1,200 um apart (two)
     - 3.6
   * - 600 um apart (three)
     - 3.8
   * - one buffer, at the centre, the mux driving the wire
     - 4.0
   * - two, with ``-distance_between_buffers 500``
     - 4.2
   * - two, gate copies of at most 16
     - 3.6
   * - two, trees on the trunk's end only (``-clk_nets``)
     - 3.9, with 0.89 ns slews behind the gates
   * - two, gate copies' nets left to the gates (no buffers below them), copies of at most 16 within 60 um
     - 3.5, but 2,416 gate copies (about 72,000 um2)

A trunk buffer costs about 0.3 ns at ss whatever the wire between, so two serve best. The routed mean comes out
about 0.1 to 0.2 ns above the placement figure.

Result on the routed design
---------------------------

Extracted parasitics of the final database, full RTL (``make clocks``):

::

    corner        clock     sinks insertion  earliest    latest      skew result
    ss_100C_1v60  clk_smp   11040     3.672     3.468     3.831     0.362 FAIL (limits 3.5 and 0.6 ns)
    ss_100C_1v60  clk_fec     344     1.942     1.850     2.010     0.160 pass
    ss_100C_1v60  clk_ahb     100     0.988     0.943     0.995     0.052 pass
    tt_025C_1v80  clk_smp   11040     2.014     1.908     2.086     0.178 pass
    tt_025C_1v80  clk_fec     344     1.072     1.015     1.100     0.085 pass
    tt_025C_1v80  clk_ahb     100     0.533     0.507     0.538     0.031 pass
    ff_n40C_1v95  clk_smp   11040     1.340     1.269     1.384     0.115 pass
    ff_n40C_1v95  clk_fec     344     0.712     0.666     0.727     0.061 pass
    ff_n40C_1v95  clk_ahb     100     0.350     0.332     0.353     0.021 pass
    ff_n40C_1v95  shift-register hops 2156, 34.3% on a shared clock net, local skew up to 0.061 ns, 0 over 0.10 ns
    ss_100C_1v60  hold buffers 588 cells, 2939.1 um2 of 846805.9 um2 standard cells, 0.35% pass

clk_smp misses its 3.5 ns at ss by 0.17 ns; it meets it at tt and ff. Below the trunk's end (about 1.35 ns) the
builder pads the ungated leaves and the gate copies by two levels to one common latency. Leaving the gate copies'
nets unbuffered reached 3.5 ns at placement, but only with copies small enough for the leaf slew, which cost about
9% of the cell area, and it was not taken. The next attempt is a fixed top of the tree (an H of clkbuf_16 from the
trunk's end to the quarter centres of the middle band) with the builder left the leaf clusters. The logic-free hops
meet the plan's 0.1 ns of local skew at ff (0.061 ns) and tt (0.097 ns), though only 34% of them hang on one clock
net; 65 hops exceed it at ss, where hold is not at risk.
