PEAK register: metal-only ECO on the compact derivative
=======================================================

Release 1.6 adds the read-only register PEAK (doc/plan.rst, section PEAK register) to the compact derivative of
release 1.5 by metal and via connections of its spare cells alone. The start is the derivative's routed layout of
release 1.5 (``build/compact/flow/final``, equal by digest to its release run). No cell is added, removed, moved or
resized, every other net keeps its wires, and met5 with via4 stays. The change is made on that layout, but it misses
the slew limit and setup at the slow corner, so the changed derivative is not signed off. This record gives the
assignment, each run that decided something, the three attempts at the slew limit, and the layout that the
hand-off is made from.

Assignment
----------

The assignment (``make peak-assign``, flow/peak_assign.py) is made from the routed DEF, its netlist and the slow
Liberty before any routing, and is committed as runs/compact_eco_assignment.csv. Each function gets a named spare
cell, nearest first, with the estimated length of the net it drives.

- Read value. For each PEAK bit the script simulates the cone of the read-data register's D pin and keeps the pins
  of that pin's driver, and the D pin itself, at which the read value follows the pin alone under a register read
  at 0x040: rising with it (the merge is X | t, X being low under such a read, t the read select and the bit) or
  falling with it (X & !t). It checks that the changed pin then gives the bit itself, over 16 draws of 64 reads, and
  takes the pin whose net has a free 2:1 multiplexer, AOI21 or OAI21 nearest within its estimated reach, following
  buffers up to the strongest copy of the net. Bits 0 to 6, 8 to 17, 28 and 30 merge at a per-bit data pin of the
  read-value cell (buf_2, clkbuf, nand2_1 and o21a_1 nets), bits 7, 18 to 27, 29 and 31 at the D pin itself, whose
  driver (o21ai_0, a22o_1, o2bb2ai_1) is the only net that the read value follows there. For bits 24 to 31 that
  driver stands in the register side's north strip, 380 to 450 um from the nearest spare cell.
- Decode. The read select is decoded from the command address and the register side's existing complement of
  the register read (eight cells beside ``command_address``).
- Capture. The 16 capture flip-flops are spare dfxtp cells whose clock pins lead through buffers alone to the
  clk_smp clock multiplexer (all 122 clk_smp spares do), in the groups nearest the middle between the peak unit
  and the register side (31, 37, 38, 43, 44, 47, 55, 56). Each has a load enable of two cells, a NOR2 and an AOI21
  with the enable, or a NAND2 and an OAI21 with its complement, taking the maximum's bit inverted.
- Exits. The first repeaters out of the peak unit are chosen together, by maximum flow over the free cells within
  each driver's reach, so that no cell serves two bits. The 32 source registers (``best`` and ``mean_held``,
  sdfxtp_1) reach only the groups 34, 35, 40 and 41 and some cells of 36 and 42.
- Chains and trees. Each bit then goes on to its merge through repeaters (inverters, NAND2 with both inputs
  joined, NOR2, AOI21 and OAI21 with one input, 2:1 multiplexers as buffers), and the load enables and the read
  select through trees of inverters, each within its driver's estimated reach.

The estimate takes 0.14 fF per um of Manhattan length, the kit's wire value for met2, and each driver's load at
which its rise transition reaches the 0.75 ns limit of the constraints, with an input transition of 0.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - assignment (runs/compact_eco_assignment.csv)
   * - spare cells used
     - 228 of 748 (capture flip-flops 16, inverters 56, NAND2 56, NOR2 35, 2:1 multiplexers 26, AOI21 21, OAI21 18)
   * - nets
     - 228 new, 110 existing nets whose pins change, 32 existing cells' input pins moved
   * - estimated new wire
     - 36.9 mm
   * - ECO goals set from it
     - cells added, removed, resized and moved 0; nets rerouted at most 338

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - trial 1: an assignment at 0.14 fF/um and 1.05 times each driver's limit with a first tree builder (230
       cells), the changed nets routed with every other net under dont_touch
     - the router moved the wires of 133 nets outside the change, clock nets among them, although they were
       under dont_touch; at func ss 325 slew and 5 load violations, worst transition 1.86 ns on an enable tree
       that spanned 1.1 mm, setup -1.334 ns from the register read's decode through the read-select tree
   * - trial 2: trial 1's assignment, every other signal net marked special while the changed nets are routed
     - no wire outside the change moved; 2 shorts between new nets left, which led to the second and third router
       calls and to letting go of the held nets near a violation that is left
   * - trial 3: trial 1's assignment with the new nets kept to met3 and met4
     - worse: 356 slew and 8 load violations, worst 1.94 ns, setup -2.090 ns. The nets turned to reach the upper
       layers, and met3 has the higher capacitance per um
   * - measurement on trial 1's extracted wires
     - the routed new nets were about 1.4 times their Manhattan estimate (439 um against 312 um for one repeater
       net), and a NOR2_2 driving that net reached 1.78 ns, about 100 fF, so 0.3 fF per um of the estimate rather
       than 0.14
   * - the maximum flow of the exits at other estimates
     - at 0.14 fF/um and 1.0 times each limit, 30 of the 32 bits can leave the peak unit; at 0.2 fF/um, 27; at
       0.3 fF/um, the source registers would have to drive their first repeaters at 3.8 times their reach
   * - trial 5: an assignment at 0.3 fF/um with each reach stretched step by step where no chain exists (303
       cells)
     - worse: 404 slew and 11 load violations, setup -4.672 ns; the scarce cells near the sources drove chains of
       repeaters further out
   * - trial 4: ``make peak-route peak-final`` on an assignment with reworked capture and trees (218 cells), every
       other net held; reconnection and route in 238 s at 8 threads
     - one short left after three router calls, cured by letting go of the 75 held nets whose wires' extent comes
       within 2 um of it, of which 3 were routed anew; 0 routing violations, 94 existing nets rerouted, all of
       them among the changed nets. The router's own antenna cure had added 6 load gates and 2 diodes in an
       earlier run of this stage, so it is now turned off and the antenna stage cures the 26 antenna violations of
       the new wires with metal bridges alone: 0 left, no cell added
   * - the first run of this stage (not kept)
     - its database held 8 cells that the router had added against antenna violations; its sign-off run was
       stopped and the stage was changed as above
   * - sign-off of that assignment's layout, without the added cells (``signoff run ... --record``, stopped after
       30 minutes)
     - frozen (base layers, ports, pins, pin order, outline, met5 and via4) and antenna passed. Equivalence found
       the next states of 21 read-data bits different from the patched RTL's synthesis, and the workload run failed
       on the final netlist (a PEAK value never read). The script had taken a pin as a merge point where the pin's
       net equals the read value under a PEAK read, which a control net that is low under every register read also
       satisfies without the read value following it, and its check of the cut drew PEAK reads too rarely to see
       it. The script now takes a pin only where the read value follows the pin alone under a PEAK read, rising or
       falling with it, and checks that the changed pin gives the bit itself, each over 16 draws of 64 reads. The
       new assignment (228 cells, 228 new nets, 109 existing nets) merges bits 7 and 18 to 27, 29 and 31 at the
       read-data register's D pin and the others at a per-bit data pin of its driver
   * - sign-off of the new assignment's layout (stopped after its structure check)
     - five nets undriven: a chain of the read select passed one NOR2 twice, with the two parities of the search.
       The search now keeps every chain's cells apart, and a spare cell taken twice stops the script. A simulation
       of the edited netlist's read values and capture inputs against the intended functions (32 bits and 16
       flip-flops, 24 draws of 64 states each, outside the repository) then found no difference, where it had
       found 16 on the edits of the first assignment
   * - the layout of this release (``make peak-route peak-final`` on commit c00f89f with the route and antenna
       stages of f59717d, 228 cells), in the working build and in the release run's fresh clone of f59717d
     - the same routed DEF and netlist in both; 0 routing violations, 26 antenna violations cured by bridges, no
       cell added; 337 nets rerouted, all of them among the changed nets
   * - sign-off record (``signoff run signoff/alyssum_sync_compact_eco.toml --record -j 8``, 37 min 51 s)
     - SIGNOFF FAIL, 27 passed; failed: slew and load limits, setup at func ss, and the wrap run on the routed
       netlist (no verdict within 20 minutes from any start); its figures are runs/signoff.csv's rows
       ``alyssum_sync_compact_eco`` (commit b811884)

Slew limit
----------

The change cannot be made within the slew limit with the derivative's spare cells. The 32 PEAK bits start at 32
sdfxtp_1 registers in the peak unit, whose 0.75 ns limit leaves about 35 fF, some 115 um of routed wire, for a
first repeater. Only the four spare groups 34, 35, 40 and 41 (36 logic cells) lie that close, on the 170 um grid of
the spare cells, and each bit needs one of them for itself. Three attempts were made:

1. the assignment at the kit's wire value (trials 1 and 2): 325 slew violations, worst 1.86 ns;
2. the new nets on the lower-capacitance upper layers (trial 3): 356, worst 1.94 ns;
3. the assignment at the measured wire value, with the reach stretched only where no chain exists (trial 5): the
   source registers need 3.8 times their reach, and 404 violations.

The layout of this release, attempt 1 with the corrected merge points and every other net held, breaks the slew
limit at 331 pins at ss (31 at tt, 16 at ff), worst 5.668 ns, and the load limit at 9 pins at ss, and 9 read paths
miss setup at func ss by up to 2.400 ns (sign-off's record run). The worst are the drivers of the read-data
register's bits 24 to 31 (o2bb2ai_1 and o21ai_0 in the register side's north strip, up to 174.5 fF against
43.95 fF), which must reach merge cells 380 to 450 um further south, since the read value of those bits follows
no other pin under a PEAK read. The setup misses run from the register side's state through the register read's
decode, the read-select tree and those merges. Each would need cells that no metal-only change can add. The split
of these paths into logic, wire, derate and skew (``make worst-paths``) was not run for the change.

.. list-table::
   :header-rows: 1

   * - scene
     - derivative, release 1.5 (setup / hold, ns)
     - with the PEAK change (setup / hold, ns)
   * - func ss_100C_1v60
     - 0.393 / 0.294
     - -2.339 / 0.290
   * - func tt_025C_1v80
     - 4.023 / 0.158
     - 4.029 / 0.156
   * - func ff_n40C_1v95
     - 4.456 / 0.073
     - 4.460 / 0.067
   * - shift ss_100C_1v60
     - 15.934 / 0.368
     - 15.903 / 0.355
   * - shift tt_025C_1v80
     - 17.082 / 0.174
     - 17.065 / 0.174
   * - shift ff_n40C_1v95
     - 17.586 / 0.083
     - 17.578 / 0.083

Both columns are the flow's final slack tables (``final/slack.rpt`` of ``build/compact/flow`` and
``build/compact_eco/flow``, one corner a session on extracted parasitics), from the working builds of this release's
scripts; sign-off's figures of release 1.5 are in runs/compact.rst.

One-bit trial
-------------

A copy of release 1.5's routed DEF with the spare flip-flop ``spare_clk_smp_g40_ff_0`` renamed to the RTL's
``u_corr_peak.peak_maximum[0]$_DFFE_PP_`` (in COMPONENTS and NETS) was judged by ``signoff run
signoff/alyssum_sync_compact_eco.toml --only frozen`` against release 1.5's layout:

::

    PASS  frozen       7 of 7 items passed, 146 s      (base_layers: 0 changes)
    figures: cells_added 1, cells_removed 1

The frozen check's base_layers matches cells by kind and place, but the renamed cell counts as one cell added and
one removed. With the goals at 0, the used spare flip-flops keep their names, and the equivalence matches them to
the RTL's registers. The same check failed, as it must, on a copy with ``u_corr_peak._17227_`` moved by one site
(``fail base_layers: 2 changes``, cells_moved 1), and passed on an unchanged copy.

Sign-off record
---------------

Excerpt of the record run (2026-12-22, the layout of f59717d):

::

    PASS  frozen       7 of 7 items passed, 488 s
    PASS  equiv        6 of 6 items passed, 594 s
    FAIL  electrical   7 of 19 items passed, 437 s
            fail slew/func/ss_100C_1v60: 331 pins over; worst spare_clk_smp_g48_inv_2_0/A 5.668 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_ahb_regs.u_register_side._1077_/Y 174.5 fF
    FAIL  slack        44 of 45 items passed, 444 s
            fail setup/func/ss_100C_1v60: -2.3999 ns (at least 0), u_ahb_regs.u_register_side.state[2]$_DFFE_PP0P_/Q
            to u_ahb_regs.u_register_side.held_read_data[31]$_DFFE_PP_/D; 9 of 23683 endpoints miss
    FAIL  gatesim      23 of 24 items passed, 2026 s
            fail final/test=wrap,seed=12: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  drc          3 of 3 items passed, 2255 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=337
    SIGNOFF FAIL alyssum_sync_compact_eco (not signed off): 27 passed; failed: gatesim, slack, electrical

The wrap run of the change's bench saturates MISSES with 65,539 late descriptors, about 2.5 million ``clk_smp``
cycles. It passes on the RTL and on the synthesized netlist, and its 20-minute limit runs out on the routed netlist,
so the saturation needs a shorter run. The largest process of the record run held 9.5 GB; the machine's memory in
use was not sampled over this run.

Mutants
-------

The change's draw covers the peak unit, the register side, the register block's wrapper and the top. 26 of the 30
mutants of the whole draw were caught (survivors 14, 18, 23 and 25) and 18 of the 20 of the control draw (survivors
91 and 105). The survivors change nothing that a port shows under the specification's rules:

- 14, bit 6 of the late test's 127-sample history term: it matters only when a search is taken into a filter left
  running, and the overlap test then already makes that search late;
- 18, ``window_done`` also outside RUN: it moves only the stored window end of a late search, and a descriptor
  with the minimum lead starts hundreds of samples later;
- 23, the drift table's port 1 enabled in every cycle, which release 1.3's draw also leaves;
- 25 and 91, the window's decimation and delay loaded in every cycle instead of at the take: they differ only if
  SPS changes while a search is queued or running, which the specification forbids;
- 105, the rotation counter cleared in other states: it is read only in ROTATE, which both versions enter at 0.

The sign-off report lists each survivor's line (``build/signoff/alyssum_sync_compact_eco/mutants/mutants.csv``).
