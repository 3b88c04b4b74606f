Logic-free shift-register hops
==============================

A logic-free hop is a flip-flop whose functional input (D) or scan input (SCD) is driven by the Q of another
flip-flop through buffers and delay cells only. Its hold slack has no logic delay to set against the local skew.
The design review (R12) answered this with shift registers placed together on shared leaves, and the clock report
counts the direct D hops that share a leaf net against a local skew of 0.1 ns (``LOCAL_SKEW_LIMIT``). On the
routed design of 7fbdee7 only 29% of them did. This record measures the hops on the record run of ec64240
(runs/signoff_record.rst) and decides whether the rule is needed.

``make worst-paths`` finds the hops in the final netlist and times them in one session for each mode and corner,
each with its corner's extracted parasitics. The local skew of a hop is its capture latency less its launch
latency, each the mean of the early and late arrival, as in the clock report. The hold slack is the worst at the
hop's D or SCD pin. The count of direct D hops and their share on a shared net agree with the clock report (2,550
and 28.5%), which the script checks.

.. list-table:: hops of the final netlist
   :header-rows: 1

   * - input
     - hops
     - across domains
     - same domain
     - direct, no buffer
     - on a shared leaf net
     - hold cells on them
   * - D
     - 2,952
     - 36
     - 2,916
     - 2,550
     - 749 (25.7%)
     - 17 (72.6 um2)
   * - SCD
     - 11,345
     - 0
     - 11,345
     - 11,086
     - 5,086 (44.8%)
     - 95 (366.6 um2)

The 36 hops across domains are the first stages of the synchronizers, which have no hold requirement. The scan
chains cross domains only through the four lockup latches, which are not counted. Both flip-flops of a
same-domain hop hang below the same clock mux, so the figures of the func and shift modes are equal.

.. list-table:: worst hold slack of any same-domain hop (ns), equal in the func and shift modes
   :header-rows: 1

   * - corner
     - D hops
     - SCD hops
     - on a shared leaf (D, SCD)
     - apart (D, SCD)
     - largest local skew (D, SCD)
     - hops over 0.1 ns of skew (D, SCD)
   * - ss
     - 0.533
     - 0.528
     - 0.737, 0.797
     - 0.533, 0.528
     - 0.292, 0.280
     - 62, 287
   * - tt
     - 0.217
     - 0.218
     - 0.328, 0.355
     - 0.217, 0.218
     - 0.153, 0.141
     - 1, 21
   * - ff
     - 0.102
     - 0.098
     - 0.181, 0.201
     - 0.102, 0.098
     - 0.091, 0.091
     - 0, 0

The worst hops are a tap register of the burst scheduler into the correlator's tap register (D) and a step of the
peak detector's delay line (SCD), both on different leaf nets.

Decision
--------

The shared-leaf rule is not needed on this design. Every same-domain hop meets hold at every corner in both modes,
with 0.098 ns left at ff, where skew is smallest in absolute terms and hold is tightest. The 112 hold cells on hops
take 439.2 um2, 0.05% of the 835,804 um2 of standard cells, and all of them sit on hops whose two flip-flops hang
on different leaf nets; no hop on a shared leaf drew one. Putting every hop on a shared leaf would save at most
those 0.05%, against the specification's 8% (all hold cells are 0.23%). The review row R12 now names this record,
and ``LOCAL_SKEW_LIMIT`` stays as a reported figure, not a limit.

Not checked
-----------

The slacks are those after hold repair; the design was not rebuilt without its hold cells, so the slack that the
hops would have had without them is not known. Hops through inverter pairs or lockup latches are not counted.

Later layout
------------

``make worst-paths`` on the record runs of 78043dd (runs/signoff_record2.rst) and c1f3f64
(runs/signoff_record3.rst), the layouts of the second and third rounds of the global-route work, gives:

.. list-table::
   :header-rows: 1

   * - figure
     - ec64240
     - 78043dd
     - c1f3f64
   * - D hops: all, across domains, direct, on a shared leaf
     - 2,952, 36, 2,550, 749 (25.7%)
     - 3,454, 39, 2,689, 868 (25.4%)
     - 3,332, 39, 2,661, 818 (24.8%)
   * - SCD hops: all, direct, on a shared leaf
     - 11,345, 11,086, 5,086 (44.8%)
     - 11,323, 11,040, 5,324 (47.0%)
     - 11,448, 11,253, 5,399 (47.2%)
   * - worst hold of a same-domain hop at ss, tt, ff, D / SCD (ns)
     - 0.533 / 0.528, 0.217 / 0.218, 0.102 / 0.098
     - 0.527 / 0.516, 0.227 / 0.199, 0.114 / 0.099
     - 0.511 / 0.546, 0.225 / 0.211, 0.108 / 0.102
   * - largest local skew at ss, D / SCD (ns); hops over 0.1 ns at ss, D / SCD
     - 0.292 / 0.280; 62 / 287
     - 0.183 / 0.211; 81 / 262
     - 0.194 / 0.227; 153 / 188
   * - hold cells on same-domain hops
     - 112 cells, 439.2 um2, 0.05%
     - 177 cells, 675.7 um2, 0.08%, all on hops apart from a shared leaf
     - 172 cells, 653.2 um2, 0.08%, all on hops apart from a shared leaf
   * - all hold cells
     - 0.23%
     - 0.40%
     - 0.39%

The decision stands: every same-domain hop meets hold at every corner in both modes, with 0.102 ns left at ff on
the layout of c1f3f64.
