Alyssum-SYNC integration notes
==============================

``alyssum_sync`` is delivered as one flat hard block in sky130hd with six SRAM macros inside. The hub chip places
two copies, one for each return carrier, with the converter interface to the west of each copy and the equalizer
and FEC decoder to the east. This note gives what the chip integrator needs to place, connect, time and test the
copies. Word formats, the register map and the behaviour at the ports are in the specification and in the
Alyssum-SYNC interface document.

All figures below are from the routed run of commit 7fbdee7 (runs/signoff_final.rst).

Views
-----

``make handoff`` takes the final routed design and writes the views into ``build/handoff``. Each step fails if the
view that it writes is missing or empty. ``make handoff-check`` reads every Liberty view back in OpenSTA and
compares its pins with the ports of the netlist, and ``make handoff-check-bad`` shows that this check fails on a
view with one pin renamed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``alyssum_sync.gds``
     - layout of the routed block with the kit's cell layouts and the SRAM layouts; pin shapes are on the pin and
       on the drawing datatype of their layer
   * - ``alyssum_sync.lef``
     - abstract: outline, signal pins with their antenna data, power pins on met4 and met5, and every layer from
       the wells to met5 obstructed over the whole outline
   * - ``alyssum_sync_ss_100C_1v60.lib``, ``alyssum_sync_tt_025C_1v80.lib``, ``alyssum_sync_ff_n40C_1v95.lib``
     - timing views of the functional mode, library ``alyssum_sync_<corner>``, cell ``alyssum_sync``
   * - ``alyssum_sync.v``
     - routed netlist, flat, with the tap and fill cells
   * - ``alyssum_sync_max.spef``, ``alyssum_sync_nom.spef``, ``alyssum_sync_min.spef``
     - parasitics extracted with the kit's maximum, nominal and minimum rules, used with the ss, tt and ff
       corners in that order
   * - ``alyssum_sync_func.sdc``, ``alyssum_sync_shift.sdc``
     - the block's constraints of each mode, with every file that they source written in place
   * - ``report.txt``
     - insertion delay and skew per clock and corner, hold-buffer area, and worst setup and hold slack per mode and
       corner

Each timing view is written in a session that has only its own corner loaded, with propagated clocks and the
corner's parasitics. With several corners loaded, every view would take the slow corner's clock-to-output. The
views are written from the functional constraints without their ``set_driving_cell`` lines, because the model
would otherwise count the port driver into every arc. The top's own drivers and wires therefore add to the
views' figures. The SRAMs are timed from their typical view at every corner.

The netlist holds the tap and fill cells, which have no timing view, so a timer reads them as empty black boxes.
The SDC files source the sign-off command's SDC helper from its installed place, for ``at_mean_arrival`` (see
Clocks).

Outline and pins
----------------

The outline is 2,267.34 by 1,455.20 um. Signal pins are 0.80 by 0.30 um on met3 on the west and east edges
(``clk_smp`` is 0.30 by 0.30 um), and on met2 on the north and south edges, 0.14 by 0.49 um and 0.14 by 0.48 um. Positions are the pin
centres along their edge, from the south-west corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``smp_data[63:0]``
     - west
     - met3
     - y 469.54 to 570.18
   * - ``smp_valid``, ``clk_smp``, ``rst_smp_n``
     - west
     - met3
     - y 681.70, 716.42, 961.86
   * - ``sym_data[31:0]``
     - east
     - met3
     - y 757.86 to 831.30
   * - ``sym_valid``, ``sym_ready``, ``rst_fec_n``, ``clk_fec``
     - east
     - met3
     - y 848.98, 850.34, 955.06, 963.22
   * - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``
     - north
     - met2
     - x 20.47 to 603.75
   * - ``desc_valid``, ``desc_data[31:0]``, ``desc_ready``
     - north
     - met2
     - x 505.31 to 594.55
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - met2
     - x 1,476.83 to 1,733.51

The north pins of the AHB bus and the descriptor port are interleaved in one stretch west of the PN table.

Power
-----

The block has one supply, ``VPWR`` (power) and ``VGND`` (ground). The SRAMs' ``vccd1`` and ``vssd1`` pins are
joined to them inside the block, so the macros need no connection of their own at the top.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch of each net (um)
     - first VGND, first VPWR, lower or left edge (um)
     - extent (um)
   * - met1
     - rails on the row edges, alternating
     - 0.48
     - 5.44 (two rows)
     -
     - the standard-cell rows
   * - met4
     - vertical, 81 of each net
     - 1.60
     - 27.14
     - x 43.13, x 56.70
     - y 32.40 to 1,422.80, broken over the SRAMs
   * - met5
     - horizontal, 51 of each net
     - 1.60
     - 27.20
     - y 45.44, y 59.04
     - x 30.36 to 2,236.98

The met5 straps cross the SRAMs and land on their met4 rings. The abstract gives every met4 and met5 strap as a
shape of the ``VPWR`` or ``VGND`` pin. The GDS has the met5 straps as pin shapes, with one label for each net.
The abstract obstructs every layer up to met5 over the whole outline, so no wire of the top crosses the block and
the top's grid joins the block only on these pin shapes. The straps end about 30 um inside the outline, so the
top's met5 straps must be laid onto the block's own, at the same pitch and offset, to reach them.

The specification's static IR-drop limit of 2% per rail is shared between the block and the top, since their
drops add. The block's share is measured with each SRAM at 4 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - mode
     - insertion delay at most (ns)
     - skew at most (ns)
   * - ``clk_smp``
     - 12.500
     - functional
     - 3.5
     - 0.6
   * - ``clk_fec``
     - 11.904
     - functional
     - 3.5
     - 0.8
   * - ``clk_ahb``
     - 20.000
     - functional
     - 4.0
     - 0.8
   * - ``scan_clk``
     - 40.000
     - scan shift
     -
     -

The three functional clocks are asynchronous to each other, and every crossing between them is synchronized
inside the block. Each tree starts at a clock mux beside its pin, which selects ``scan_clk`` in scan mode.

Insertion delay is the mean clock arrival at the block's registers, and skew the spread of those arrivals, both
measured from the clock pin with a ``sky130_fd_sc_hd__buf_4`` driving it, on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_smp insertion, skew (ns)
     - clk_fec insertion, skew (ns)
     - clk_ahb insertion, skew (ns)
   * - ss_100C_1v60
     - 3.346, 0.445
     - 1.239, 0.108
     - 0.879, 0.086
   * - tt_025C_1v80
     - 1.852, 0.229
     - 0.692, 0.064
     - 0.483, 0.055
   * - ff_n40C_1v95
     - 1.242, 0.146
     - 0.467, 0.050
     - 0.324, 0.042

The timing views carry the latency of the minimum and maximum clock tree path of each clock pin, measured from the
pin without a driver.

Worst slack of the block on its extracted parasitics, with the ``buf_4`` drivers and 10 fF loads of its own
constraints (``build/handoff/report.txt`` repeats it from the final reports):

.. list-table::
   :header-rows: 1

   * - corner
     - func setup (ns)
     - func hold (ns)
     - shift setup (ns)
     - shift hold (ns)
   * - ss_100C_1v60
     - 0.346
     - 0.219
     - 15.241
     - 0.412
   * - tt_025C_1v80
     - 3.816
     - 0.096
     - 17.089
     - 0.199
   * - ff_n40C_1v95
     - 4.313
     - 0.049
     - 17.751
     - 0.094

Hold repair added 588 cells of 3,321.9 um2, 0.40% of the 840,850 um2 of standard cells in the final netlist.

Port budgets. The neighbours launch and capture at the ports with matched latency. The block's input and output
delays are therefore counted from the mean clock arrival at its registers, not from the edge at the clock pin
(``at_mean_arrival`` in the SDC files). The top's tree must reach each block clock pin earlier than the
neighbour's port registers by the insertion delay above, at every corner. A neighbour clocked later than the
block's registers by d takes d from the setup budget of the paths that it launches and from the hold margin of
the paths that it captures, and the other way round for one clocked earlier.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - clock
     - external delay (ns)
   * - ``smp_valid``, ``smp_data``
     - converter interface, west
     - clk_smp
     - input 5.0
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - burst MAC, north
     - clk_smp
     - input 6.9, output 6.9
   * - ``sym_valid``, ``sym_data``, ``sym_ready``
     - equalizer and decoder, east
     - clk_fec
     - output 5.4, input 5.4
   * - ``ahb_*``
     - AHB-Lite fabric, north
     - clk_ahb
     - input 11.0, output 10.0
   * - ``rst_ahb_n``
     - AHB-Lite fabric, north
     - clk_ahb
     - input 11.0
   * - ``scan_in``, ``scan_out``
     - tester, south
     - scan_clk (shift mode)
     - input 10.0, output 10.0

The minimum external delay is 0 ns on every port. Every input goes to a register and every output comes from one,
except the clocks and resets.

Resets
------

Each domain has its own active-low reset, asserted asynchronously. ``rst_smp_n`` and ``rst_fec_n`` may be released
at any time and reach their domains through a two-stage synchronizer, which scan mode bypasses. ``rst_ahb_n`` is the
bus's HRESETn and must be released as AHB-Lite requires, after a rising edge of ``clk_ahb`` with the bus input delay.
It releases the AHB slave's response registers directly, so that a transfer presented in the first ``clk_ahb`` cycle
after the release is taken, and its recovery and removal at those registers are timed in the functional mode.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - requirement at the top
   * - ``rst_smp_n``
     - clk_smp
     - none beyond the asynchronous assertion
   * - ``rst_fec_n``
     - clk_fec
     - none beyond the asynchronous assertion
   * - ``rst_ahb_n``
     - clk_ahb
     - released after a rising ``clk_ahb`` edge within 11.0 ns, at the same edge as the bus master's reset, and low
       for at least two ``clk_ahb`` cycles (40 ns at 50 MHz)

What a reset of one domain alone does at the ports is given in the interface document, section Resets. The
timing views model ``rst_smp_n`` and ``rst_fec_n`` with a setup arc to their clocks, from the block's one-period
bound on the reset path, without a hold check. ``rst_ahb_n`` has recovery and removal arcs to ``clk_ahb``.

Scan
----

Scan is full scan with muxed scan flip-flops in eight chains. In the scan shift mode ``scan_mode`` and ``scan_en``
are 1 and ``scan_clk`` (25 MHz) drives all three trees through their clock muxes. In the functional mode both must
be held at 0; the functional constraints and the timing views assume it.

.. list-table::
   :header-rows: 1

   * - chain
     - scan flip-flops
     - domains
   * - 0
     - 1,432
     - clk_smp
   * - 1
     - 1,433
     - clk_smp 1,417, clk_ahb 16
   * - 2
     - 1,433
     - clk_smp 1,361, clk_ahb 72
   * - 3
     - 1,433
     - clk_smp 1,424, clk_ahb 9
   * - 4
     - 1,432
     - clk_smp
   * - 5
     - 1,433
     - clk_smp 1,399, clk_fec 34
   * - 6
     - 1,433
     - clk_smp
   * - 7
     - 1,433
     - clk_smp 1,127, clk_fec 306

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, starting and ending on clk_smp registers. Each of the ten hops
between domains passes a negative-level lockup latch (``scan_lockup_*``) clocked by the launching domain. The
views hold only the functional mode, so the shift mode is timed flat on the netlist and parasitics with
``alyssum_sync_shift.sdc``.

Two copies on the hub chip
--------------------------

Both copies use the same GDS, abstract, views and netlist, and are told apart by their instance names, which also
name each copy's parasitics (``read_spef -path INSTANCE``) in a flat run. Each copy has its own ports, clocks and
resets. Both copies keep the sample port to the west and the symbol port to the east, so they are placed in R0, or
in MX where the bus and descriptor pins must face south. The GDS carries the kit's cell layouts and the SRAM
layouts under their own names, so the top must be built from the same kit. Each copy counts with its own SRAM
power in the top's IR-drop analysis.

Known limits
------------

- The SRAMs have typical Liberty only (tt, 1.8 V, 25 C), used at every corner with a 10% derate. Every figure
  whose path passes through a macro, in the report and in the views, is an estimate.
- The views leave out path exceptions given with ``-to`` or ``-through``. In the functional constraints these are
  the crossing bounds into registers inside the block and the bound on ``scan_out``, so the model can only be
  tighter than the block.
- The thinnest hold of the block with the ``buf_4`` driver of its own constraints is 0.049 ns, at ff in the
  functional mode. Without a driver at the pins, as in the views, it is smaller; the top's own drivers and wires
  add to it.
- The met5 and met4 power straps end about 30 um inside the outline (see Power).
