rst_ahb_n release
=================

``rst_ahb_n`` releases the AHB slave's response registers (``ahb_hreadyout``, ``ahb_hresp``, the pending transfer
and the synchronizers that feed them) directly, so that a transfer in the first ``clk_ahb`` cycle after the release
is taken. Until commit 9075b79 the pin was constrained as an asynchronous reset, with a one-period bound and no hold
check, and its crossing row said that sign-off took it on its reason alone.

Cause and fix
-------------

AHB-Lite asserts HRESETn at any time and releases it synchronously after a rising edge of HCLK, so the pin is a
``clk_ahb`` input like the other bus inputs. The specification and the interface document now say so, with the
bus input delay of 11.0 ns. ``constraints/ahb.sdc`` gives the pin that input delay against ``clk_ahb`` (0 to
11.0 ns) in the functional mode, which times recovery and removal at every register that it clears at ss, tt and
ff. In the shift mode every reset is held high, so the pin keeps its bound without a hold check there. The crossing
row was removed, since the pin's paths stay in the ``clk_ahb`` domain, and sign-off's port table gives the pin its
input range. No RTL change was needed: recovery had over 7 ns of room, and removal only needed the reset path to be
longer than the clock path at those registers, which hold repair gives it.

``make reset-timing`` (``flow/reset_timing.tcl``) reports the worst recovery and removal slack from ``rst_ahb_n`` at
each corner on the routed design, and fails on a missing or negative figure. With the input delay moved to 19.5 ns
(``make reset-timing-bad``) it failed as it must, at -1.637, -0.995 and -0.718 ns of recovery. Each corner
has nine recovery and nine removal checks.

.. list-table:: recovery / removal slack from ``rst_ahb_n``, func (ns), worst of nine endpoints each
   :header-rows: 1

   * - layout
     - ss
     - tt
     - ff
   * - routed design of 93e9232, built without the removal check
     - 7.727 / -0.517
     - 8.012 / -0.263
     - 8.118 / -0.170
   * - the same with one delay cell on the reset net (trial)
     - 6.863 / 0.265
     - 7.505 / 0.195
     - 7.782 / 0.134
   * - rebuilt with the new constraints (record run of ec64240)
     - 7.319 / 0.318
     - 7.748 / 0.233
     - 7.953 / 0.162
   * - later layout with the AHB pins over the drift-FIFO hi channel (record run of 78043dd)
     - 5.958 / 0.928
     - 7.082 / 0.491
     - 7.495 / 0.341
   * - routability-driven placement and clock balance (record run of c1f3f64)
     - 6.599 / 0.732
     - 7.352 / 0.454
     - 7.687 / 0.303

Bench
-----

The outcome at the ports differs with the cycle of the release. A transfer presented one cycle before the release
is ignored and its data phase ends at the next edge with OKAY. A transfer presented one cycle after it is taken with
one wait state more than an isolated access, where one presented in step with the release has two more. The bench
run ``reset_ahb`` now releases the reset in all three positions, each 1 to 11 ns after a ``clk_ahb`` edge, and
checks each outcome; it passed at seeds 1, 2, 3 and 8 in Verilator and in the four-state simulator. A thirteenth
run could not be added, because sign-off's design check allows twelve.
