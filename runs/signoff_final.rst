Whole sign-off: SIGNOFF PASS
============================

The flow of commit 7fbdee7 ran from synthesis to GDS in its own build folders (``make final gds final_timing``
with ``FLOW_DIR=build/flow2 SYNTH_DIR=build/synth2``, 8 threads), and the sign-off command ran whole on the result
with ``--record``, in 26 minutes. It ended ``SIGNOFF PASS alyssum_sync: 29 passed``, with frozen, rebuilt, levels,
faults and record not applicable; the record run wrote runs/signoff.csv.

::

    PASS  slack        45 of 45 items passed, 313 s
    PASS  electrical   19 of 19 items passed, 303 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  lvs          11 of 11 items passed, 943 s
    PASS  drc          3 of 3 items passed, 1521 s
    SIGNOFF PASS alyssum_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
-------------

The run before it, ``make signoff`` on the default build folders with the scripts of commit 3b79ab3, failed on
three checks. The antenna check found one clock net into ``u_replay_lo.u_sram/clk0`` at a ratio of 7,944 against
3,872: the flow gave the SRAM inputs a gate area for its antenna repair, but only the signal inputs, not the
clocks. The electrical check found five pins over the 0.75 ns slew bound at ss (worst 0.882 ns), all on chains
of repair buffers that the last reroute of the routed repair had lengthened around the north macros. The DRC
found five npc.2 markers at ``and2_0`` cells, which synthesis no longer used but the repair stages that load all
three corners still did, because only the single-corner stages barred them.

The clock inputs now get the gate area too, the routed repair runs a second slew and load round on the extracted
wires of the rerouted nets, and every stage bars ``and2_0`` (with the probe and low-power cells, which an
explicit list has to name). A trial with a wider slew margin in the second round (50%) left two slew misses and
cost 0.23 ns of setup, and was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - 3b79ab3, make signoff
     - 7fbdee7, this run
   * - antenna, electrical, drc
     - 1 net, 5 pins, 5 markers
     - pass, pass, pass
   * - worst setup slack, worst hold slack (ns)
     - 0.186, 0.060
     - 0.426, 0.046
   * - setup slack func ss / tt / ff (ns)
     - not kept
     - 0.426 / 3.747 / 4.293
   * - hold slack func ss / tt / ff (ns)
     - not kept
     - 0.209 / 0.091 / 0.046
   * - hold slack shift ss / tt / ff (ns)
     - not kept
     - 0.438 / 0.203 / 0.094
   * - clk_smp mean arrival at ss (ns), flow report / sign-off
     - 3.246 / 2.902 (routed run of the clock record)
     - 3.346 / 3.369
   * - power at the workload (mW)
     - 92.0
     - 92.9
   * - standard-cell area (um2)
     - 828,710
     - 840,850
   * - synthesized cells
     - 58,529
     - 58,529

The per-corner figures of the failing run were not kept: the final run wrote into the same sign-off folder.

``make signoff`` on the same scripts
-------------------------------------

``make signoff THREADS=8`` then rebuilt the design in the default build folders from synthesis to GDS and ran the
whole sign-off and the project's own checks in 32 minutes::

    PASS  drc          3 of 3 items passed, 1453 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  8 scan chains of 8
    floorplan check: passed

Not checked
-----------

The release bars (``--release``) were not run. The
SRAMs are black boxes in DRC and LVS, and their timing is from typical Liberty only, so paths through them are
estimates.
