Alyssum-SYNC interface
======================

This document gives what is seen at the ports of ``alyssum_sync`` and at its registers, with the outcome wherever
two requests meet on one address or resource. Word formats, the register map and the correlator's decision are in
the specification (doc/plan.rst), sections Descriptor, Correlator, Formatter and output words, and Register map.
The block has two speed grades, which differ at the ports only in the ``clk_smp`` period, 12.5 ns in the base grade
and 11.904 ns in the 84 MHz grade. Times that follow from ``clk_smp`` cycles are given for both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk_smp``, ``rst_smp_n``
     - in
     - 1, 1
     -
     - sample clock (80 MHz, or 84 MHz in the 84 MHz grade) and its active-low reset
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 64
     - clk_smp
     - four samples per cycle, lane k in bits 16k+15:16k, I in the low byte, Q in the high byte
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 32, 1
     - clk_smp
     - slot descriptors from the burst MAC
   * - ``clk_fec``, ``rst_fec_n``
     - in
     - 1, 1
     -
     - decoder clock (84 MHz) and its active-low reset
   * - ``sym_valid``, ``sym_data``, ``sym_ready``
     - out, out, in
     - 1, 32, 1
     - clk_fec
     - headers and soft symbols to the equalizer and decoder
   * - ``clk_ahb``, ``rst_ahb_n``
     - in
     - 1, 1
     -
     - fabric clock (50 MHz) and its active-low reset
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - clk_ahb
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - clk_ahb
     - AHB-Lite slave outputs
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 1, 8
     - scan_clk
     - scan shift; ``scan_mode`` and ``scan_en`` are 0 in functional operation
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - chain outputs

Every output comes from a register, and every input goes to a register, except the clock and reset inputs.

Samples
-------

A cycle with ``smp_valid`` high delivers four samples and advances the block's sample counter. Cycles with
``smp_valid`` low carry nothing and stop the block's time, so the MAC's start values count valid cycles. Samples are
accepted in every cycle, including during ``rst_smp_n``, when they are discarded.

Descriptors
-----------

A descriptor is taken at a ``clk_smp`` edge with ``desc_valid`` and ``desc_ready`` both high. ``desc_ready`` is high
when the four-entry queue has room, CTRL.enable is 1 and the domain is out of reset. A CTRL write that changes bit 0
changes ``desc_ready`` at the ``clk_smp`` edge after the one at which the write is done (a rise only when the queue
has room). A descriptor offered while the queue is full waits, with ``desc_valid`` held, until ``desc_ready`` rises;
it is never dropped. A descriptor leaves the queue when the correlator takes its search, which can be long before its
window, so up to five descriptors can be taken ahead of their windows, four queued and one in the correlator (STATUS
then reads 0x0C). With three descriptors queued ``desc_ready`` alternates high and low, and a fourth is still taken.

The start field counts valid sample cycles from the accepting edge: the sample cycle taken at that same edge is
cycle 0. The start must be at least ``160 + H_raw/4`` cycles (H_raw from SEARCH.WIN). A descriptor that comes too
late, or whose search would overlap the previous search's use of the filter, or that waits behind four results not
yet taken by the tracker past its warm-up point, is answered with a miss header with bit 28 (late) set. Each
descriptor receives a sequence number, 0 after a ``clk_smp`` reset and counting modulo 16.

Symbols
-------

A word moves at a ``clk_fec`` edge with ``sym_valid`` and ``sym_ready`` both high. ``sym_valid`` stays high with the
same word until it moves, except at a flush. With ``sym_ready`` held high, a word moves on every edge while the FIFO
has words.

Every descriptor produces, in descriptor order, a header and then, for a found burst, its 16 unique-word symbols and
N data symbols, the last with bit 30 set. A header becomes visible only after the unique-word check, so the 16
unique-word symbols are already in the FIFO when the header appears. A miss produces a header alone.

A burst that the tracker must cut because the replay lag reached 500 cycles (the decoder held ``sym_ready`` low for
about that long while the FIFO was full) ends with its symbols so far, followed by an abort header with the same
sequence number and terminal. The decoder takes the last header of a sequence number as the burst's outcome.

Flush. A flush happens at a reset of either domain (see Resets). Each side of the FIFO holds the other closed from
its own reset until four round trips of a toggling beat, echoed by the other side only while it sees the hold, prove
that the other side was flushed after that reset. A closed write side takes no words and publishes pointer 0; a
closed read side shows ``sym_valid`` low and drops its queue and reads in flight. After ``rst_fec_n`` the write side
opens 24 to 26 ``clk_smp`` cycles and the read side 24 to 25 ``clk_fec`` cycles after the release; after
``rst_smp_n`` the read side closes within 3 ``clk_fec`` edges and each side opens 23 to 27 cycles of its own clock
after the release (``clk_smp`` for the write side, ``clk_fec`` for the read side). Words still in the FIFO are
discarded, ``sym_valid`` falls even if a word was offered and not taken, and no word written before the flush is
delivered after it. After a ``rst_fec_n`` flush the first words are one abort header for each descriptor, missed
and late ones included, that had words in the FIFO or was being written, oldest first, with their sequence numbers
and terminals. Traffic then continues with the next burst.

AHB-Lite
--------

The slave responds to transfers with ``ahb_hsel`` high and ``ahb_htrans`` NONSEQ or SEQ when ``ahb_hready`` is high.
IDLE and BUSY transfers get OKAY with no wait state. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come from
registers, and ``ahb_hrdata`` is valid in the completing cycle of a read. Writes are not posted: OKAY comes after the
write is done on ``clk_smp``.

An accepted transfer crosses to ``clk_smp`` through a four-phase request and acknowledge with held address and data.
The request is launched at the ``clk_ahb`` edge after the one that accepts the transfer. The register side
acknowledges a register access at the fourth ``clk_smp`` edge after the launch, a table write at the fifth and a
table read at the eighth, and the response follows at the third ``clk_ahb`` edge after the acknowledge. A transfer
directly after another bridged transfer is launched two ``clk_ahb`` edges later, once the previous acknowledge has
been seen to fall. A transfer accepted one cycle or more after the previous one completed is launched at the
``clk_ahb`` edge after its acceptance or at the edge at which a transfer directly after the previous one would be
launched, whichever is later, so one accepted one cycle after the completion has one wait state more than an
isolated access. With ``clk_ahb`` at 20 ns and ``clk_smp`` at 12.5 ns (base grade) or 11.904 ns (84 MHz grade),
the wait states are:

.. list-table::
   :header-rows: 1

   * - access
     - isolated, base grade
     - isolated, 84 MHz grade
     - directly after another bridged transfer, base grade
     - directly after another bridged transfer, 84 MHz grade
   * - register read or write
     - 5 to 6
     - 5 to 6
     - 7 to 8
     - 7 to 8
   * - table write
     - 6 to 7
     - 6
     - 8 to 9
     - 8
   * - table read
     - 8
     - 8
     - 10
     - 10

The table holds with each synchronizer at its two stages, and each synchronizer may add one cycle of its clock to it.
A table access adds one ``clk_smp`` cycle for each cycle in which port 1 reads the same entry, and waits while a drift
write-back is pending. There is no time-out: a table port held continuously would stall the bus.

A transfer with ``ahb_hsize`` other than word, an address from 0xC00 to 0xFFF, or an access while ``clk_smp`` is in
reset gets a two-cycle ERROR response at once (first cycle ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, second cycle
both 1), and nothing reaches ``clk_smp``. Writes to read-only or unused addresses below 0x400 complete with OKAY and
change nothing; reads of unused addresses return 0. ``ahb_haddr[1:0]`` is ignored.

PEAK
----

PEAK (0x040, release 1.6) is read-only. Bits [15:0] hold the window maximum and bits [31:16] the window mean of the
last search whose window was searched, each without its lowest bit (doc/plan.rst, sections Register map and PEAK
register). Both fields change at one ``clk_smp`` edge, the edge at which the correlator registers the window mean,
for a burst that was found and for a search that found nothing. A late search leaves PEAK as it was. PEAK is
undefined from power-up until the first window ends, ``rst_smp_n`` and CLEAR_COUNTS leave it unchanged, and a write
to 0x040 completes with OKAY and changes nothing.

With no descriptor queued or running, SPS below 0x055556 (m = 1) and ``smp_valid`` high in every cycle, PEAK changes
at the ``(S + H_raw/4 + floor((126 + D)/4) + 10)``-th ``clk_smp`` edge after the edge that takes a descriptor with
start field S, 10 edges after the window's last sample cycle. ``H_raw`` is the half-width in raw samples and D the
spacing of the halves in filter samples, both as in section Correlator of the specification.

A read of PEAK is a register read with the wait states of section AHB-Lite. The register side loads the word that
the read returns at the ``clk_smp`` edge at which it acknowledges the read, the fourth after the launch. That edge
decides the outcome of a read near a window's end:

.. list-table::
   :header-rows: 1

   * - window ends (PEAK changes) at
     - the read returns
   * - a ``clk_smp`` edge before the register side's load edge
     - the fields of the search whose window ended
   * - the load edge, or any later edge up to the ``clk_ahb`` edge that samples the word into ``ahb_hrdata``
     - the fields of the search before it, unchanged

Both fields of a word always come from one search. The bus side samples the word at the third ``clk_ahb`` edge after
the load edge, three or four ``clk_smp`` edges later in the base grade.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - bus write and PN load of the same entry in the same cycle
     - The bus access waits one cycle; the PN load returns the word before the write.
   * - bus read and PN load of the same entry in the same cycle
     - The bus access waits one cycle; both return the stored word.
   * - drift write-back and bus access to the drift table
     - The write-back takes port 0 first; the bus access waits while a write-back is pending.
   * - drift write-back and bus write of the same entry
     - Write-back first, then the bus write, so the bus word stays in the table and is what a later read returns.
   * - seed read and a pending write-back of the same terminal
     - The seed is the write-back's word (forwarded); the table is not read for that burst.
   * - seed read and a bus write of the same entry
     - The seed is the word stored when the read was made; a bus write completed before the tracker takes the burst's
       result is seen, a later one is not.
   * - CTRL write with CLEAR_COUNTS and a header counted at the same ``clk_smp`` edge
     - The counters that count at that edge read 1 afterwards, the others 0 (release 1.3; release 1.2 had no
       clear).
   * - PEAK read and the end of a search's window
     - The register side's load edge decides, as in section PEAK (release 1.6).
   * - a header counted while its counter holds 0xFFFF
     - The counter stays at 0xFFFF until a clear (release 1.3; release 1.2 wrapped to 0x0000).
   * - CTRL write with bit 1 at 0 and a header counted
     - The counter takes the count; only bit 0 of CTRL changes.
   * - descriptor and a full queue
     - ``desc_ready`` is low; the descriptor waits and is taken when a place frees.
   * - two results for the tracker
     - Always in descriptor order.

Resets
------

Each reset is active low and asserted asynchronously. ``rst_smp_n`` and ``rst_fec_n`` may be released at any time and
reach their domains through a two-stage synchronizer. ``rst_ahb_n`` is the bus's HRESETn. As AHB-Lite requires, it is
released synchronously, after a rising edge of ``clk_ahb`` and no later than the input delay of the bus inputs (11.0
ns), at the same edge as the bus master's reset. It releases ``ahb_hreadyout``, ``ahb_hresp``, the pending transfer
and the synchronizers that feed them directly, so that a transfer presented in the first cycle after the release is
taken, and the rest of the bus side two edges later. If ``rst_smp_n`` is low at the release, a transfer accepted in
the first three ``clk_ahb`` cycles after it waits and then gets the ERROR response, instead of ERROR at once.
``rst_ahb_n`` must be held low for at least two ``clk_ahb`` cycles.

.. list-table::
   :header-rows: 1

   * - reset alone
     - during reset
     - first cycle after release
   * - ``rst_smp_n``
     - ``desc_ready`` low. Queued and running bursts are discarded without headers; registers return to their reset
       values, except PEAK, which keeps its value; table contents are kept. The FIFO is flushed on both sides and
       ``sym_valid`` falls at a ``clk_fec`` edge. New AHB transfers get ERROR from 2 to 3 ``clk_ahb`` cycles after
       the assertion; a transfer already waiting ends with ERROR unless its acknowledge was seen first. A write
       answered with ERROR never takes effect after the reset; a table write may or may not have landed before it.
     - ``desc_ready`` rises two ``clk_smp`` edges after the release at the earliest, and a descriptor offered in the
       first cycle after the release waits for it. AHB transfers accepted less than 190 ns after the release get
       ERROR, those from 255 ns on complete normally (182.8 ns and 246.7 ns in the 84 MHz grade). The register side
       waits 10 ``clk_smp`` cycles after its reset synchronizer releases it and is ready at the 13th ``clk_smp``
       edge after the release, and the bus side takes a transfer normally from the third ``clk_ahb`` edge after
       that. The lower bound is 12 ``clk_smp`` and 2 ``clk_ahb`` periods. The upper bound, 14 ``clk_smp`` and 4
       ``clk_ahb`` periods, allows one more cycle at each synchronizer.
   * - ``rst_fec_n``
     - ``sym_valid`` low at once. The ``clk_smp`` side flushes its write side, drops the running burst and holds new
       bursts back.
     - ``sym_valid`` stays low until the abort headers of the flushed bursts are written and have crossed; a
       ``sym_ready`` in the first cycle moves nothing.
   * - ``rst_ahb_n``
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY at once; the transfer in progress gets no response. An access that
       ``clk_smp`` has started completes there without acknowledge; one not yet started is never done. A transfer
       presented while ``rst_ahb_n`` is low is ignored, so its data phase ends at the next edge with OKAY, a write
       changes nothing and ``ahb_hrdata`` is not valid. Registers, tables and traffic are unaffected.
     - A transfer is accepted in the first cycle and launched at the fourth ``clk_ahb`` edge after the release, so it
       has two wait states more than an isolated access (7 to 8 for a register, 10 for a table read, in both grades),
       or more while an access cut by the reset still waits for a table port. One presented in the second cycle has
       one wait state more than an isolated access (6 to 7 for a register, in both grades), and from the third cycle
       on the isolated counts hold.
