Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and runs the twelve bench runs on each.
The first run of the complete bench (``--only lock,design,bench,coverage,mutants``) passed the bars with seven
survivors. Four got better tests, and three remain, each because no port can show it under the specification's
own rules. Coverage in the same run: 98.4% of lines, 97.2% of branches.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test added, or why it stays
   * - 5
     - ``trk_ctrl``: bit 0 of the active unique word stuck at 0, so the loops take +(1+j) as the first unique-word
       symbol
     - ``tloop``: sps 16.8, strong carrier gain, a unique word starting with a 1 and a carrier phase step where the
       unique word starts; symbol 2 lands in the wrong quadrant
   * - 92
     - ``trk_ctrl``: the seed also takes symbols of the previous burst still in the pipeline at the load
     - ``tloop``: bursts placed so that the next result waits and the load comes with symbols in flight; a symbol
       45 degrees off fails the scale check
   * - 100
     - ``sched_taps``: the PN table's port 1 reads in every cycle, so a bus access to the last-loaded entry never
       gets the port
     - ``tables``: isolated accesses to that entry are held to the wait-state table of doc/interface.rst
   * - 106
     - ``trk_carrier``: the starting phase is always the octant at 3/16 cycle
     - ``tloop``: the carrier loop held almost still and bursts sent at other octants, so every symbol rests on the
       starting phase
   * - 7
     - ``sym_format``: the end address of a listed burst is also written in the flush cycle
     - stays: an end address is read only while its entry is closed, every flush clears the closed bits, and a bit
       is set again only together with a fresh end address
   * - 96
     - ``trk_ctrl``: the tail of a flushed burst is dropped for one cycle instead of until the pipeline is empty
     - stays: the flush holds the formatter for about 20 cycles while it walks its list, and the symbols in flight
       arrive within 6 cycles and are ignored there
   * - 97
     - ``corr_peak``: the delay-line length is loaded in every cycle but the take
     - stays: it differs only if SPS changes during a search or in the cycle before a take, which the
       specification forbids (SPS may change only while no descriptor is queued or running)

After the new tests: 29 of 30 and 18 of 20 caught (bars 85% and 70%), all twelve runs passing in 1.7 s.
