Project checks
==============

Three targets that the sign-off command does not measure are checked by the project's own scripts: the four-state
reset simulation, the scan shift through every chain, and the latency of the timing loop. Each has a make target
that prints one summary line and exits non-zero on failure, and a second target that builds a bad input in
``build/checks/`` and passes only when the check fails on it.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
     - run time
   * - ``make reset-x``
     - RTL with the kit's cell models and the testbench's SRAM models
     - PASS, 4,825 output samples known
     - 0.3 s
   * - ``make scan-shift``
     - netlist after detailed placement, first placement
     - PASS, 8 chains, 10,595 flops, every pattern out after exactly its chain's length
     - 2.5 s
   * - ``make loop-latency``
     - synthesized netlist, first placement
     - PASS, 7 register stages (limit 8)
     - 6 s
   * - ``make reset-x-bad``
     - RTL copy, reset of ``ahb_hreadyout`` removed
     - fails as required
     - 0.3 s
   * - ``make scan-shift-bad``
     - netlist copy, chain 5 cut at its middle flop
     - fails as required
     - 3 s
   * - ``make loop-latency-bad``
     - netlist copy, two flops added in front of every lane-offset register
     - fails as required
     - 7 s

Reset
-----

The simulator runs the RTL top in four states. The three resets are asserted before the first clock edge, held
for about 240 ns with all four clocks running, and released apart (``rst_fec_n``, then ``rst_smp_n`` 54 ns later,
then ``rst_ahb_n`` 62 ns later), off every clock edge. Every input is idle and known. The run continues for 400
``clk_smp`` cycles after the last release. From the first rising edge of a domain's clock after its reset is
asserted, its control outputs are read at every falling edge of that clock and must be known. The values that the
specification (Clocks, modes and resets) gives in reset are checked too: ``desc_ready`` low in reset and for two
``clk_smp`` edges after it, ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY in the bus reset, and ``sym_valid`` low
throughout, because nothing is written. ``scan_out`` is read on ``clk_smp``.

On the bad input the reset branch of the bus side loses ``ahb_hreadyout <= 1'b1``. The register then holds its
unknown start value in reset and after it, because an idle bus never loads it:

::

    reset-x: ahb_hreadyout is x at 20.000 ns, where its reset holds it at 1
    reset-x: ahb_hreadyout unknown or off its reset value at 267 samples, 20.000 to 5340.000 ns
    reset-x: FAIL, 267 of 4825 output samples unknown or off their reset value

The reset is asserted before the first clock edge because the RTL's assertions fail on the unknown state that
clock edges before reset would sample.

Scan shift
----------

The netlist written after detailed placement (scan flops swapped, chains stitched, lockup latches and repair
buffers in) runs in the simulator in four states, with ``scan_mode`` and ``scan_en`` at 1, the resets released
and ``scan_clk`` at 40 ns. A different random bit stream goes into each ``scan_in[k]`` for the longest chain plus
512 shifts. The last 512 bits at ``scan_out[k]`` must equal the input delayed by exactly the chain's flop count
from the stitch report. Where they do not, the run finds the delay that matches, if any.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops (stitch)
     - 1,324
     - 1,324
     - 1,325
     - 1,324
     - 1,324
     - 1,325
     - 1,324
     - 1,325
   * - shifts until the pattern is out
     - 1,324
     - 1,324
     - 1,325
     - 1,324
     - 1,324
     - 1,325
     - 1,324
     - 1,325

The four lockup latches (two in chain 3 around its ``clk_ahb`` flops, two in chain 7 around its ``clk_fec``
flops) add no shift. A negative-level latch on the launching clock passes the bit in that clock's low phase, so
the next flop still takes it at the next rising edge, and a chain's length in shifts is its flop count.

On the bad input the scan input of the middle flop of chain 5 (``u_ahb_regs.u_register_side.aborts[5]``, flop
663 of 1,325) is tied low:

::

    scan-shift: chain 4, 1324 flops, pattern out after 1324 shifts
    scan-shift: chain 5, 1325 flops, FAIL: the pattern never reaches scan_out[5]
    scan-shift: chain 6, 1324 flops, pattern out after 1324 shifts
    scan-shift: FAIL, 1 of 8 chains, 1837 shifts at 40 ns

A length given one flop too long for chain 3 also failed, so the check holds each chain to its exact length.

Timing loop
-----------

The count reads the synthesized netlist and the Liberty views, and walks register to register, breadth first,
through the combinational cells, from the 48 output registers of the resampler (``interp_i``, ``interp_q``,
``deriv_i``, ``deriv_q``) to the eight lane-offset registers. A path continues through a flop's next-state pins
only, never through its reset. The shortest path has 7 register stages, as the RTL intends, against the specification's limit of
8 (Tracker). The path that it reports:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - function
   * - 0
     - ``u_tracker.u_resamp.interp_i[0]``
     - resampler output
   * - 1
     - ``u_tracker.u_carrier.symbol_i_sin[0]``
     - derotator product
   * - 2
     - ``u_tracker.u_carrier.rotated_q[13]``
     - derotated symbol, whose sign is the decision
   * - 3
     - ``u_tracker.u_timing.timing_error[14]``
     - timing detector
   * - 4
     - ``u_tracker.u_timing.proportional_step[26]``
     - loop filter
   * - 5
     - ``u_tracker.u_timing.step[24]``
     - NCO step
   * - 6
     - ``u_tracker.u_timing.position[24]``
     - NCO position
   * - 7
     - ``u_tracker.u_timing.lane_offset_copy0[0]``
     - lane offset

With one flop added in front of every lane-offset register the count was 8, which passes. With two it fails:

::

    loop-latency: 53818 cells, 48 resampler output registers, 8 lane-offset registers
    loop-latency: FAIL, 9 register stages from resampler output to lane offset (limit 8)

Not checked
-----------

The formatter and output FIFO had no RTL yet. The reset run used the same stand-ins as the first placement, so
its ``sym_valid`` result is the stand-in's, and the scan and loop runs read that placement's netlists. All three
must be run again when that RTL lands. The reset run covers idle inputs only. Resets in traffic and an access in
the first cycle after each reset are left to the self-checking testbench.
