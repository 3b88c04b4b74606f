clk_smp insertion delay
=======================

The routed design of 7fbdee7 had a clk_smp insertion delay of 3.346 ns at ss against the specification's 3.5 ns,
which one more buffer on the trunk would take. This record follows the latency level by level on the routed trees
of 93e9232 and of the record run of ec64240 (``runs/signoff_record.rst``), with the late arrival at each cell's
output at ss on extracted parasitics, 5% derates included. The insertion delay of the clock report is the mean of
the early and late arrival over the 11,037 registers, so it lies 0.1 to 0.15 ns below the late figures.

Where the latency goes
----------------------

.. list-table:: late arrival at ss (ns), on the path to a register behind a clock gate copy
   :header-rows: 1

   * - level
     - 93e9232
     - ec64240
   * - ``clk_smp`` pin to the clock mux output (``mux2_8`` at the west pin)
     - 0.42
     - 0.41
   * - trunk inverter beside the mux, trunk inverter at the sink centre, 1.2 mm east
     - 0.70, 1.05
     - 0.70, 1.01
   * - tree inverters (``clkinv_8``, ``clkinv_16``)
     - 1.43, 1.76, 2.01, 2.18
     - 1.25, 1.51
   * - tree clock buffers above the gates (``clkbuf_8``, ``clkbuf_16``)
     - 2.45, 2.77
     - 1.94, 2.44
   * - clock gate copy (``sdlclkp_1`` to ``sdlclkp_4``)
     - 3.14 to 3.25
     - 2.88 to 2.92
   * - the gated net's own tree (one buffer or two inverters)
     - 3.41 to 3.54
     - 3.17 to 3.30

About two thirds of the registers (7,300 of 11,037 in ec64240) hang behind the 397 gate copies, so the gated branches
set the mean, and the tree builder delays the free branches to meet them with one or two more clock-buffer levels.
Of the 3.2 to 3.3 ns at a gated register, the mux and the trunk take 1.0 ns, which the west clock pin and the
1.2 mm to the centre of the sinks fix. The tree's top levels take 1.4 to 1.8 ns to cover the 2.2 by 1.4 mm core,
at 0.25 to 0.5 ns a level at ss. The gate copy takes 0.4 to 0.45 ns and the net behind it 0.3 to 0.35 ns.

The builder's depth is the figure that moves. The record run of 2a3670f, with the same tree settings and only
the tie cells placed otherwise, had one more clock-buffer level above the gates and read 3.264 ns. Small changes
of the placement move the tree by one level, about 0.24 ns, either way, as the earlier record
(``runs/clock_insertion.rst``) also found.

Trials
------

Each was judged at the tree stage, on the placed design, with wires estimated from placement (the routed mean lies
0.1 to 0.15 ns higher).

.. list-table::
   :header-rows: 1

   * - tree
     - mean at ss (ns)
     - skew (ns)
   * - as built by the flow, on the adopted placement
     - 3.160
     - 0.244
   * - skew limit of the builder 0.35 ns in place of 0.25 ns
     - 3.160 (the same tree)
     - 0.244
   * - at most 300 um between tree cells
     - 4.156
     - 0.315
   * - at most 120 um between tree cells
     - 5.105
     - 0.245

The builder's own report said that a skew limit of about 0.31 ns would leave it room, but with 0.35 ns it built
the same tree. Shorter or longer distances between its cells only added levels. The earlier record tried
smaller gated nets driven straight by the gate copies, which cut the latency by up to 0.26 ns but left 0.34 ns of
slew at spread registers, over what sign-off's 150 ps at tt allows.

Result
------

The record run of ec64240 has 3.028 ns at ss (tt 1.673, ff 1.120) with a skew of 0.372 ns, so the target of
3.2 ns is met with 0.47 ns left to the specification's limit. What limits it is the tree's depth over the whole
core, not one stage, and the margin rests on the builder's choice of levels: one level more would read about
3.27 ns. The hold buffers are 0.23% of the standard-cell area.

Not checked
-----------

Trunks with three or more inverters and a tree built by the flow's own script were not tried again on this
placement; the earlier record found both worse. The latency of clk_fec and clk_ahb was not worked on, as both have
over 2 ns of room.

Later layout
------------

The second round of the global-route work (runs/global_route.rst) changed the floorplan and the grid, and the
record run of 78043dd (runs/signoff_record2.rst) reads 3.271 ns at ss (tt 1.810, ff 1.211) with a skew of
0.359 ns: 0.24 ns more, the step of one tree level above, with the same tree settings. The target of 3.2 ns is
missed by 0.07 ns and the specification's 3.5 ns is met with 0.23 ns left. The tree of that run was not followed
level by level, and no tree setting was tried on it: any change at the tree stage or before it draws the placement
of the repairs anew, which moves the global-route overflow by more than most changes do (runs/global_route.rst). The hold buffers are 0.40% of the
standard-cell area.

Third layout
------------

The third round of the global-route work placed the cells with the routability passes on (runs/global_route.rst).
On its layout (commit 915979f) the tree gave 3.165 ns at ss, under the 3.2 ns aimed at, but the skew rose to
0.509 ns. One sink set it: the PN table's ``clk0`` came 0.27 ns before the mean of clk_smp's 11,038 sinks and
0.19 ns before the next one. The early sinks were all of one kind, SRAM clock pins and lockup latches, each alone
on a short branch of the tree.

.. list-table::
   :header-rows: 1

   * - sink
     - arrival at ss (ns)
     - before the mean (ns)
   * - ``u_pn_table.u_sram/clk0``
     - 2.890
     - 0.275
   * - ``scan_lockup_5_0/GATE_N``
     - 2.984
     - 0.181
   * - ``scan_lockup_7_4/GATE_N``
     - 3.009
     - 0.156
   * - ``u_pn_table.u_sram/clk1``
     - 3.029
     - 0.136
   * - ``u_replay_hi.u_sram/clk0``
     - 3.035
     - 0.130

The routed-design repair stage now measures each SRAM clock pin and lockup latch on the extracted wires at ss and
puts a ``clkbuf_4`` beside any that arrives more than 0.10 ns before the mean of its clock
(``flow/clock_balance.tcl``, ``CLOCK_EARLY_LIMIT``). A ``clkbuf_1`` was tried first and left 1.28 ns of slew at
replay lo's ``clk0``, which the stage's slew check stopped on. The paths at these pins had room: setup into the
SRAMs 7.8 ns or more and out of them 3.4 ns or more at ss, hold into the PN table 0.23 ns at ff.

.. list-table::
   :header-rows: 1

   * - figure
     - 78043dd
     - 915979f
     - c1f3f64
   * - clk_smp insertion at ss, tt, ff (ns)
     - 3.271, 1.810, 1.211
     - 3.165, 1.752, 1.175
     - 3.165, 1.752, 1.175
   * - clk_smp skew at ss (ns)
     - 0.359
     - 0.509
     - 0.348
   * - clock buffers added by the routed-design repair
     - none
     - none
     - 8 (six SRAM pins, two lockup latches)
   * - hold buffers
     - 0.40%
     - 0.39%
     - 0.39%

The figures of c1f3f64 are those of its record run (runs/signoff_record3.rst). Its earliest sinks are now the PN
table's port registers on one leaf and its latest are history registers of the correlator's Q half, so the skew of
0.348 ns is that of the register tree itself.
