Cell count and the correlator length
====================================

The first synthesis of the complete RTL sets the correlator length L and corrects the planned size. The counts
below are from synthesis at ss_100C_1v60 with the project's settings (kept registers, scan flops not yet swapped),
on commit d6dec2a, made with ``make synth``, which prints the table through ``flow/unit_cells.py``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
     - planned cells
   * - u_corr_mf (L = 32)
     - 28,418
     - 3,147
     - 323,418
     - 20,800
   * - u_corr_peak
     - 11,176
     - 3,859
     - 131,480
     - 8,500
   * - u_tracker (resampler, timing, carrier, control)
     - 12,100
     - 1,718
     - 112,120
     - 8,700
   * - u_burst_sched
     - 1,810
     - 881
     - 24,597
     - 1,000
   * - u_sym_fifo
     - 1,283
     - 528
     - 16,777
     - 500
   * - u_sym_format
     - 1,185
     - 344
     - 13,069
     - 800
   * - u_ahb_regs
     - 1,065
     - 355
     - 13,432
     - 1,700
   * - u_smp_input
     - 589
     - 226
     - 7,493
     - 400
   * - SRAM wrappers, clock muxes, reset synchronizers, top level
     - 634
     - 406
     - 9,773
     - 100
   * - total
     - 58,260
     - 11,464
     - 652,120
     - 42,000 (L = 32), 36,800 (L = 24)

The matched filter is 888 cells a chip. Its 7,900 full adders are as planned, and the 8,192 tap inversions are
mapped as pairs of simple gates, which doubles their count at the area of XOR cells. Synthesis moves the filter's
count between 25,800 and 28,400 cells from one RTL change to the next at the same area.

L stays at 32. At L = 24 the 96 filter samples span 18 chips at s = 5.33, short of the 24 that the requirements
accept (case C3 of doc/design_review.rst), and the total would still be about 51,000 cells. The planned size is
therefore corrected from the measurement to about 58,000 cells, with neither cut nor padding, and the
specification's cell limit (74,000, of which synthesis may use 1.5 times) holds it.

Synthesis estimates clk_smp short by 0.9 to 2.4 ns from one RTL change to the next, each time on a different path,
and the placed design is the judge: the first placement reached -0.091 ns at ss with ideal clocks
(runs/first_placement.rst).
