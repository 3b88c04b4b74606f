Equivalence of the placed netlist
=================================

``make equivalence`` proves the netlist written after detailed placement equal to the RTL. That netlist holds the
scan flip-flops, the eight stitched chains with their six lockup latches, the repair buffers and the tap cells.
Both designs are compared with ``scan_en`` held at 0 and without the ``scan_out`` ports, which the RTL ties low and
the chains drive. The proof runs in two steps that meet at the synthesized netlist: the RTL against the synthesized
netlist, guided by the stage files that synthesis writes, and the synthesized netlist against the placed one. Each
step has to pass on its own, so the placed netlist equals the RTL. The commands, options and log lines are in
``tools/equivalence.mk`` and ``tools/equivalence_excerpts.rst``.

The first run took the stand-ins for the symbol formatter and the output FIFO that the first placement used. The
run below takes the RTL of every unit in ``rtl/``, the real formatter and FIFO included. Synthesis gave 54,850 cells
with 11,462 registers.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - golden
     - candidate
     - compared points
     - time, 8 threads
     - result
   * - RTL to synthesis
     - RTL, 11,625 register bits
     - synthesized netlist, 11,528 storage cells
     - 612
     - 23.0 s
     - equal
   * - synthesis to placement
     - synthesized netlist, 11,528 storage cells
     - placed netlist, 11,534 storage cells
     - 24,415
     - 1.4 s
     - equal

The storage cells include the clock gates, and the placed netlist adds the six lockup latches. The RTL has 97
register bits more than the synthesized netlist, all unread: the 96 bits named below and
``u_sym_format.written_address[9]``, which only an assertion reads. The whole target took 31 s on a built flow, the
reference included, and 57 s from an empty build folder through synthesis, the layout stages to detailed placement
and both steps.

An undefined read in the output queue
-------------------------------------

With the real formatter and FIFO the first step no longer ended. It ran out of its 420 s budget after 384 s with
46,588 compare points of the stage files undecided and no relation found between the registers. The RTL with the
stand-ins had passed in 25 s.

The cause is one read in ``fifo_read``. Its output queue has three entries and a two-bit head, and the word leaves
as ``queue[queue_head]``. Reset and the wrap at 2 keep the head below 3, but a head of 3 reads past the end, which
the RTL leaves as x and which synthesis warns of. Registers start free in this comparison, so the checker reaches a
head of 3 as well. There the RTL word may hold any value while the netlist holds the one that synthesis chose, and
with every x of the RTL taken as any possible value no register relation could be proved.

Two runs isolate it, each of the first step alone on 4 threads. The same inputs, with an x of the RTL allowed to
take the value that the netlist has, passed in 29 s. A copy of the RTL in which only that read was defined, as
``queue_head[1] ? queue[2] : queue[queue_head[0]]``, passed in 24 s with x taken as any value, so neither the
signed squares of ``corr_peak`` nor the other changes since the stand-in run stand in the way.

The read is now defined in the RTL as above, since it is a fault of the RTL and not of the proof: the head never
reaches 3 after reset, but nothing in the RTL said what a head of 3 reads. Both steps keep the strict reading of x.
With that change the whole target passed in 64 s from an empty build folder on 8 threads (both steps equal).

Why the proof has two steps
---------------------------

Earlier attempts asked for one proof from the RTL to the placed netlist and ended without an answer. The stage
files lead the checker from the RTL to the netlist as synthesis wrote it, but the last step of that chain, to the
netlist as the layout wrote it back, ran out of its budget with 43,120 of 43,711 compare points undecided. The
stages were then taken as data only, and without them no relation was found between the word registers of the RTL
and the flip-flops of the netlist. Register names were not the cause: the same failure came with the floorplan
netlist, which has the same cells and nets as the synthesized one (53,802 cells, none connected otherwise) and only
adds tap cells, and again with those taps removed, while the synthesized netlist passed in 25 s.

A comparison that pairs registers one to one matched every register by name except 96 RTL bits that synthesis
removed because nothing reads them: ``u_burst_sched.u_taps.one_past[15:0]`` (read only by itself),
``u_corr_mf.filter_i`` and ``u_corr_mf.filter_q`` (32 bits each) and 16 bits of ``u_corr_peak.align_raw``. Constant
and equal registers are kept by the synthesis settings, so none was dropped for that. The checker can be told to
accept unread registers, but only where every register has a reset of a kind that it names, and it refused 10,593
of the 10,664 storage cells of the placed netlist as lacking one. The comparison that pairs registers by their
behaviour accepts unread registers, and both steps use it.

From the synthesized to the placed netlist, registers keep their names, but a one-to-one comparison refuses the
four lockup latches, which have no partner, and refuses to drop them, because the scan data pins that they drive are
compared. Pairing by behaviour takes them as free registers behind pins that ``scan_en`` at 0 shuts off.

.. list-table::
   :header-rows: 1

   * - proof
     - registers
     - time
     - result
   * - RTL to placed netlist
     - free, no reset
     - 3 min
     - no answer, no relation between the registers
   * - RTL to placed netlist
     - free, three resets named
     - over 13 min
     - stopped
   * - RTL to placed netlist
     - by behaviour
     - 2 min 48 s
     - no answer, no relation between the registers
   * - RTL to floorplan netlist
     - by behaviour
     - 2 min 51 s
     - no answer, no relation between the registers
   * - RTL to synthesized netlist
     - one to one
     - 48 s
     - no answer, 96 unread RTL bits without a partner
   * - RTL to placed netlist
     - free, unread bits accepted
     - 0 s
     - refused, registers without a reset
   * - synthesized to placed netlist
     - one to one
     - 46 s
     - no answer, four lockup latches without a partner
   * - RTL to synthesized netlist
     - by behaviour
     - 25 s
     - equal
   * - synthesized to placed netlist
     - by behaviour
     - 1.2 s
     - equal

Synthesis settings were left as they were. The register policy that keeps names, constant and equal registers and
the polarity of the RTL, and the stage files, are what the first step needs. A separate hints folder written after
synthesis held the same files as the stages and asked for no further job settings.

Check on a bad input
--------------------

A copy of the placed netlist had one gate changed, ``u_tracker.u_resamp._3674_`` from a two-input NAND to a
two-input NOR. ``make equivalence`` on that copy failed with exit status 2 after 94 s. The first step passed
unchanged; the second gave no proof, listed 13 differing points, the data inputs of
``u_tracker.u_resamp.interp_q[0]`` to ``[12]``, and named the changed cell as the sure suspect. The checker
answers "no proof" rather than "different" here because, with registers paired by behaviour, it does not rule out
another pairing, but only a pass counts.

The looser reading of x in the first step was checked the same way, near the undefined read. In a copy of the
synthesized netlist the cell ``u_sym_fifo.u_read._0535_``, which takes bit 5 of queue entry 2 for a head of 2, took
bit 5 of entry 1 instead. The first step on that copy, on 4 threads with a 600 s budget, ended with exit status 2
after 534 s, with no relation found between the registers. A head of 2 is reached after reset, so the looser
reading does not let this fault pass.

Not checked
-----------

- Scan shift: ``scan_en`` is held at 0, so the chains, the lockup latches and ``scan_out`` are left to the scan
  shift simulation.
- Glitches on clocks and resets, and the crossings between the three clock domains, which the comparison of
  several clocks leaves out; the sign-off crossing check covers the crossings.
- Reset values and the first clock ticks: pairing by behaviour compares the designs from a few ticks after any
  start state. The four-state reset simulation covers the reset.
- The six SRAMs, which are compared at their pins only.
- The netlists after the clock tree and routing, which the flow in continuous integration does not reach.
