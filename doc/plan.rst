Alyssum-SYNC specification
==========================

Alyssum-SYNC is the burst timing and frequency synchronizer of one return carrier in a point-to-multipoint hub
demodulator. It takes complex samples from the converter interface at 320 MS/s, searches for the preamble of every
burst that the burst MAC announces, estimates the burst's start and coarse frequency, replays the burst from its
start through a tracking resampler and a carrier loop, and hands soft symbols to the equalizer and FEC decoder on
the decoder's clock. The hub chip places one copy per carrier.

The block is one flat level, ``alyssum_sync``, in sky130hd with six SRAM macros. The correlator method follows
"Matched filter time and frequency synchronization method for OFDM systems using PN-sequence preambles" (PIMRC
2007), Sections II.A and III: a matched filter over one half of a preamble made of two identical PN halves, the
two half peaks combined noncoherently, and the phase between the two peaks as the coarse frequency.

Operation
---------

Samples arrive as four lanes per ``clk_smp`` cycle. Every valid cycle is written to the replay buffer and counted
by the sample counter, which is the block's time base. The burst MAC sends one slot descriptor per expected burst.
The scheduler queues it, loads the terminal's half-preamble from the PN table, expands it into filter taps and
hands a search request to the correlator. The correlator warms up its filter ahead of the search window, selects
the largest combined peak in the window and compares it with the window's mean. The result goes to the tracker in
descriptor order. The tracker reads the burst back from the replay buffer, runs the timing and carrier loops over
the preamble and unique word with known symbols and over the data with decisions, and passes one soft symbol per
strobe to the formatter. The formatter checks the unique word, writes a header and the symbols into the output
FIFO, and the FIFO delivers them on ``clk_fec``.

On air, a burst is 64 preamble symbols, 16 unique-word symbols and N data symbols. Preamble symbol i carries chip
``c[i mod 32]`` of the terminal's PN word, and unique-word symbol i carries bit i of the selected unique word. A
bit of 0 is sent as ``+A(1+j)`` and a bit of 1 as ``-A(1+j)``. Data symbols are QPSK. Symbol i of a burst that
starts at raw sample p occupies samples ``p + i*sps`` to ``p + (i+1)*sps``, and its pulse peaks at
``p + (i+0.5)*sps``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - input stage
     - ``smp_input``
     - clk_smp
     - registers the sample port, counts sample cycles, writes the replay buffer, decimates for the correlator
   * - burst scheduler
     - ``burst_sched``
     - clk_smp
     - descriptor queue (4 entries), sequence numbers, PN load, tap expansion, search requests, result queue
   * - matched filter
     - ``corr_mf``
     - clk_smp, gated
     - four polyphase lanes of a 4L-tap filter with taps of +1 or -1, in carry-save adder trees
   * - peak detector
     - ``corr_peak``
     - clk_smp, gated
     - delay line of D outputs, combined peak, window maximum and mean, threshold, CORDIC angle
   * - tracker control
     - ``trk_ctrl``
     - clk_smp
     - burst sequencing, replay reads, seeds, symbol counting, lag abort, write-back
   * - timing loop
     - ``trk_timing``
     - clk_smp
     - data-aided maximum-likelihood timing error detector, PI loop filter, symbol NCO
   * - resampler
     - ``trk_resamp``
     - clk_smp
     - four-tap polyphase interpolator and derivative filter, 16 multipliers
   * - carrier loop
     - ``trk_carrier``
     - clk_smp
     - derotator, decisions, phase detector, PI filter, phase NCO, sine table
   * - formatter
     - ``sym_format``
     - clk_smp
     - unique-word check, headers, flags, burst list, write side of the FIFO
   * - output FIFO
     - ``sym_fifo``
     - clk_smp, clk_fec
     - 512-word asynchronous FIFO on two SRAMs, Gray pointers, flush handshake, first-word fall-through output
   * - register file
     - ``ahb_regs``
     - clk_ahb, clk_smp
     - AHB-Lite slave, four-phase bridge into clk_smp, registers, table port arbitration
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_mux``, ``clock_gate``, ``sync_bit``, ``reset_sync``
     - all
     - SRAM macros, clock muxes, clock gates, bit synchronizers, reset synchronizers

Time base
---------

The sample counter ``sample_count`` (16 bits, wrapping) in ``smp_input`` holds the index that the next valid sample
cycle will get. The k-th valid sample cycle after reset has index k, and its lane l is raw sample ``4k + l``. Lane 0
is the earliest sample of a cycle and occupies ``smp_data[15:0]`` (I in the low byte, Q in the high byte). All
times in the block are sample indices, so a gap in ``smp_valid`` stops time for the whole block. Sample-time
comparisons use the signed 16-bit difference.

A descriptor accepted at a ``clk_smp`` edge is stamped with ``k_a``, the value of ``sample_count`` ahead of that
edge, which is the index of a sample cycle taken at the same edge. Its start field S places the preamble's first
sample at lane 0 of sample cycle ``k_nom = k_a + S``, so the MAC and the block share no counter. The search window
covers a preamble that starts up to ``H_raw`` raw samples before or after ``4*k_nom``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - terminal
     - index into the PN and drift tables
   * - 19:8
     - start
     - S, sample cycles from acceptance to the nominal preamble start
   * - 29:20
     - length
     - N, data symbols after the unique word (0 to 1023)
   * - 31:30
     - unique word
     - selects register UW0 to UW3

The minimum lead is ``S >= 160 + H_raw/4``. A descriptor whose filter cannot be warmed up before its window
opens, because it came too late or because the previous search still holds the filter, is reported by a miss header
with the late flag. Consecutive preambles must therefore be at least ``m*(4L - 1 + D) + 2*H_raw + 16`` raw samples
apart (with the symbols below), which a burst of 131 symbols or more (N of 51 or more) at the widest window always
meets when the bursts do not overlap on air.

The correlator judges the first queued descriptor not yet marked in every cycle but the one in which it takes that
descriptor with its taps, and the scheduler marks it late where its warm-up point, ``4*k_nom/m - H - 4`` filter
samples, lies (modulo 2^16)

- before the window's end of a search that the correlator holds in RUN, LOAD, SIGN or ROTATE,
- with no search held and the filter running on, before the window's end of the last search or more than 127 filter
  samples behind the filter input,
- with the filter stopped, before the filter input plus 4, and with the correlator idle, before the filter input
  plus 4 that its WAIT would see at the earliest: the tap unit's remaining cycles (38 from its start) and two more,
  with a filter step of four samples every m cycles after the last.

Each case is one in which the correlator would answer the descriptor late. No taps are expanded for a marked
descriptor, so the tap unit prepares the next one meanwhile, and the correlator answers a marked descriptor with the
late miss header in the cycle after it takes it. A late answer thus takes two cycles of the correlator. With the
block idle and ``smp_valid`` high in every cycle a descriptor is marked exactly when it would turn late in WAIT,
within m cycles of the start of its judgement, so each late descriptor ahead of another delays that one's taps by at
most about m + 2 cycles, and a descriptor with the minimum lead and no search or waiting result ahead of it is
searched whatever late descriptors were queued before it. The
filter input stands while ``smp_valid`` is low, so a descriptor marked in such a stretch, whose warm-up point then
lies within 48 sample cycles of the filter input, may be one whose search could still have begun. After six or more
late descriptors in a row a descriptor at exactly the minimum spacing can itself turn late.

Every accepted descriptor gets a 4-bit sequence number, counted from 0 after a ``clk_smp`` reset.

The scheduler holds four descriptors and four results, a result entry being taken when the correlator accepts the
search. A search therefore waits while the tracker is more than three bursts behind, and its descriptor can turn
late for that reason. With three descriptors queued, ``desc_ready`` alternates between high and low, and a fourth is
still accepted.

Correlator
----------

The correlator's decision is specified to the bit and repeated by the reference model.

Decimation and delay. The scheduler derives the decimation m from the SPS register (Q8.16): m = 1 below
``0x055556``, m = 2 below ``0x0AAAAB``, m = 4 above. The filter sees ``s = SPS >> log2(m)`` samples per chip, so s
stays between 2.67 and 5.33, and the filter's 4L = 128 taps span at least 24 chips at every supported rate. This
replaces the plan's decimation from 8.4, under which the span fell to 15 chips at 8.3 samples per symbol. The
spacing of the two halves on air, in filter samples, is ``D = (32*s_q16 + 0x8000) >> 16``, at most 171, whatever L
is. Decimated sample n is ``x_d[n] = (x[m*n] + ... + x[m*n + m - 1]) >>> log2(m)`` for I and Q alike, and the
decimated index n runs modulo 2^16 like the sample counter.

Taps. Chip q of the terminal's PN word is bit q (0 for +1). Tap j, for j = 0 to 127, is
``h[j] = c[floor((j << 16) / s_q16) mod 32]``. Taps past chip 31 wrap into the start of the half-preamble, which is
what the second half sends.

Filter. ``y[n] = sum over j of h[j] * x_d[n - 127 + j]`` for I and Q, full precision (16 bits), and
``y_s[n]`` is bits 14:7 of ``y[n]``, an 8-bit two's-complement value. It equals ``y[n] >>> 7`` except at
``y[n] = 16384``, which wraps to -128. The filter peaks when its window starts on a half-preamble.

Combined peak. ``z[n] = yI_s[n]^2 + yQ_s[n]^2 + yI_s[n-D]^2 + yQ_s[n-D]^2`` (17 bits, unsigned).

Window. With ``n_nom = (4*k_nom)/m + 127 + D`` (modulo 2^16, like the filter index) and ``H = H_raw/m``, the window is ``n_nom - H <= n < n_nom + H``.
The half-width ``H_raw = 8 << WIN`` raw samples, WIN from 0 to 4 (8 to 128). WIN must give ``2*H_raw`` of at least
``6*SPS`` raw samples. In a narrower window the mean holds the peak's main lobe, and clean bursts miss at
THRESHOLD 3.0 (2 in 200 at SPS 16.8 with WIN 2, the reset value, and 29 in 200 at SPS 10.67 with WIN 1). The filter
and delay line are enabled from filter sample ``n_nom - H - 127 - D - 4`` or earlier, so every z in the window comes
from samples of the current search. ``sum`` adds every z in the window, and ``mean = sum >> log2(2H)``. ``z_max`` is
the largest z in the window and n* the earliest n that reaches it.

Decision. The burst is found when ``16*z_max > THRESHOLD*mean`` (THRESHOLD in Q4.4). Otherwise the header
carries the miss flag and no symbols follow.

Coarse frequency. At n*, with ``a = y_s[n*-D]`` and ``b = y_s[n*]``, the product ``v = conj(a)*b`` has
``vI = aI*bI + aQ*bQ`` and ``vQ = aI*bQ - aQ*bI``. Its angle comes from a CORDIC in vectoring mode with 20-bit x and
y and a 16-bit angle in units of 2^-16 cycle. If ``vI < 0``, x and y start as ``-vI`` and ``-vQ`` and the angle as
``0x8000``. Fourteen iterations i = 0 to 13 follow. When ``y >= 0``, they set ``x += y >>> i``, ``y -= x >>> i`` and
``angle += ATAN[i]``, otherwise the opposite signs, all from the previous values. ATAN is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The coarse frequency is ``angle/32`` cycles per symbol, unambiguous within
1/64.

Timing. The detected start is ``4*k_nom + timing`` raw samples, with ``timing = m*(n* - n_nom)`` (signed, within
``+-H_raw``).

Sensitivity. Against a 32-chip correlation, the span of 128 filter samples covers 24 chips at s = 5.33, a loss of
10*log10(32/24) = 1.2 dB at the top of each decimation range, and none at s = 4.0 or below. Decimation by pair
or quad sums costs no further loss for chips of 2.67 samples or more.

Tracker
-------

The tracker starts a found burst at preamble symbol 0, whose peak lies at ``4*k_nom + timing + SPS/2`` raw samples,
or up to 16 symbols later (Burst order), with the seed of its terminal, and ends after the last data symbol. It delivers the unique word and data symbols,
16 + N in all. Preamble and unique word run the loops with known symbols, data with quadrant decisions.

Replay. The tracker reads one sample cycle per clock from the replay buffer and keeps the last two, eight samples
w[0] to w[7], w[0] being the earliest sample of the previous cycle. It stalls while the formatter has no room, and
never reads a cycle that the input stage has not written. When the lag between the sample counter and the cycle
being read reaches 500 cycles, the burst is cut and reported by an abort header.

Symbol NCO. The NCO holds the position of the next symbol in samples from w[0]. Each cycle it subtracts 4, and if
the position lies in [1, 5) it strobes with lane offset ``floor(position) - 1`` and fractional phase mu, and adds
the step. The step is SPS plus the drift seed plus the loop correction, and is limited to at least 4.0 samples, so
a strobe is always followed by a position of at least 1 and the NCO can never leave the window. The start position
is at least 1. The accumulate, decision and lane-offset update close in one cycle. The lane-offset register is kept
as four copies, each driving four of the resampler's sixteen multipliers.

Resampler. The four taps w[lane offset] to w[lane offset + 3] feed a cubic interpolator and its derivative, with
coefficients from a table of 32 phases of mu. The derivative's four coefficients sum to zero at every phase, so four
equal taps give a derivative of exactly zero and no timing error. The resampler runs one cycle behind the NCO, so its
taps always lie in the last eight samples.

Timing loop. The detector forms ``e = Re(conj(a) * z')``, where z' is the derotated derivative and a is the known
symbol or the decision. A PI filter turns e into the loop correction. The longest register path from the resampler
output to the lane-offset register has 8 stages, the limit: the derotator's products, the derotated slope, the
timing error, the integral and ``step_base`` (or the proportional step and the held proportional term), the step, the
NCO position and the lane offset. No register can be added on either branch.

Carrier loop. The derotator multiplies the interpolated symbol by ``exp(-j*theta)`` from a sine table. The phase
detector forms ``Im(z * conj(a))``, and a PI filter drives the phase NCO. The loop starts at
``f0 = stored + wrap(coarse - stored)``, wrap bringing the difference into [-1/64, 1/64), so the stored offset
unwraps the coarse estimate instead of adding to it.

Seeds. The drift word of the terminal is read when the tracker starts the burst. A write-back that has not yet reached
the table is forwarded to that read. At the end of a burst whose unique word passed and which was not cut, the loop
integrators as they stand after its last loop update are written back for its terminal. Their accuracy is not
specified. A burst that was missed, cut or failed its unique word writes nothing, so a false alarm or a cut burst
cannot corrupt a terminal's stored offset.

.. list-table:: drift word
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - frequency offset, signed, 2^-20 cycles per symbol
   * - 15:0
     - timing drift, signed, 2^-20 samples per symbol

Loop gains. The timing detector output ``e_t`` is in 1/16 of a sample unit per sample, with a = +-1 +-j. Each error
moves the next step once by ``e_t * 4^oct * 2^-(kp+9)`` samples and the drift by ``e_t * 4^oct * 2^-(ki+15)`` samples
per symbol, where oct is 0 below 8 samples per symbol, 1 from 8 up to 16, and 2 from 16 up, to offset the detector
gain that falls with sps squared. The carrier detector output ``e_c`` is in 1/16 of a sample unit. Each error moves
the phase by ``e_c * 2^-(kp+13)`` cycles and the frequency by ``e_c * 2^-(ki+14)`` cycles per symbol. At amplitude 48
and the reset values, the carrier loop has Kp = 0.074 and Ki = 0.0023, and the timing loop corrects about 0.04 of the
timing error per symbol. These pull in a frequency error of 1/128 cycle per symbol, a start timing error of 1.5
samples at m = 1 and of m/2 + 0.75 samples at m = 2 and 4, and any starting phase within the preamble. At m = 4,
bursts with start errors up to 3 samples decode. These figures hold for a burst that skips 8 preamble symbols or
fewer (Burst order). The carrier phase starts from the first two preamble symbols replayed, to the nearest eighth of
a cycle.

Output scaling. Soft symbols are 16 times the sample scale (about 768 at amplitude 48), saturated to 12 bits.

Burst order. A found burst's header is handed to the formatter once the loops are loaded and the previous burst's
last symbol is out. A seed is read when the tracker takes the result, which may be while the previous burst still
runs. If that burst is of the same terminal, setup waits for its unique-word outcome and takes its integrators.
Each burst boundary costs the replay several read cycles (6 at SPS 4.2: setup after the previous burst's last
strobe, the restart of the reads at the next start and the loads), which the tracker, reading one cycle per clock,
cannot make up by reading faster. A found burst whose setup waits for the one before therefore starts up to 16 preamble
symbols late: its start moves on by one symbol in each waiting cycle in which the replay lag at its first read would
exceed 192, 264 or 376 cycles (m = 1, 2 and 4). Skipped symbols are not replayed, and the others keep their indices,
so the known chips and the unique word stay in place. A burst that starts alone never skips, since its lag at the
first read is at most 172, 245 or 357 cycles at the widest window. Bursts back to back on air thus hold the lag at
the bound, and only a decoder holding ``sym_ready`` low can drive it to the limit.

Formatter and output words
--------------------------

Every accepted descriptor produces a header, followed by its unique-word and data symbols when the burst is found.
The formatter counts unique-word symbols whose quadrant differs from the expected one, a component of 0 counting as
positive, and sets the unique-word error flag above ``UWCHECK``. It reserves the header's FIFO entry, writes the 16
unique-word symbols behind it, fills in the header when the check is done, and only then makes the header visible to
the read side.

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 (header)
   * - 30
     - miss: no peak passed the threshold, or the search was late
   * - 29
     - abort: the burst was cut
   * - 28
     - unique-word error on a found burst, late on a miss
   * - 27:24
     - sequence number
   * - 23:16
     - terminal
   * - 15:8
     - timing, signed raw samples from the nominal start
   * - 7:0
     - coarse angle, bits 15:8 of the CORDIC angle

A threshold miss carries the timing and angle of the window's maximum; a late header carries zeros there. An
abort header has bits 30, 28 and 15:0 at zero. HEADERS counts every header word once, when it is written (a found
burst's header when it is filled in), and ABORTS the abort headers among them, including one written into a burst's
reserved entry.

.. list-table:: symbol word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 0 (symbol)
   * - 30
     - last symbol of the burst
   * - 29
     - unique-word symbol
   * - 28
     - slip: the lane offset wrapped at this strobe, from 3 to 0 while the position moves forward from strobe to
       strobe (SPS mod 4 below 2) and from 0 to 3 while it moves back (SPS mod 4 of 2 or more)
   * - 27:24
     - mu, four upper bits
   * - 23:12
     - Q, signed
   * - 11:0
     - I, signed

Cut bursts and flushes. The header of a burst carries its sequence number, and the last header that the decoder
receives with a sequence number gives that burst's outcome. A burst cut by the replay lag ends with an abort header
with its sequence number, as the next word. The formatter lists every burst, a miss included, from the time its header
is reserved or written until the synchronized read pointer has passed its last word, eight at most, and starts no new
burst while eight are listed. After a FIFO flush it writes an abort header for every listed burst, oldest first,
before anything else. A burst stays listed until its abort header has been delivered, so a second flush repeats the
abort headers. An abort header carries the sequence number and terminal, with bits 28 and 15:0 zero. A burst cut
before its header is published has the abort header in the reserved entry and loses its unique-word symbols.

Output FIFO
-----------

The FIFO holds 512 words in two 256x32 macros, written on ``clk_smp`` and read on ``clk_fec`` with Gray pointers
through two-stage synchronizers. The commit pointer crosses as two Gray counts, of the even and of the odd words,
which the read side adds, so it can advance two words a ``clk_smp`` cycle and a header published with its
unique-word symbols reaches the read side faster than the read side takes words. The write side publishes its pointer only past complete headers. The read side
prefetches into a small output queue so that ``sym_valid`` and ``sym_data`` present the oldest word and a word
moves on every ``clk_fec`` edge with both ``sym_valid`` and ``sym_ready`` high.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - mode
     - insertion at most
     - skew at most
   * - clk_smp
     - 12.500 ns
     - 0.375 ns
     - 0.050 ns
     - func
     - 3.5 ns
     - 0.6 ns
   * - clk_smp, 84 MHz grade
     - 11.904 ns
     - 0.357 ns
     - 0.050 ns
     - func
     - 3.5 ns
     - 0.6 ns
   * - clk_fec
     - 11.904 ns
     - 0.357 ns
     - 0.050 ns
     - func
     - 3.5 ns
     - 0.8 ns
   * - clk_ahb
     - 20.000 ns
     - 0.600 ns
     - 0.050 ns
     - func
     - 4.0 ns
     - 0.8 ns
   * - scan_clk
     - 40.000 ns
     - 1.200 ns
     - 0.050 ns
     - shift
     -
     - 0.8 ns

The functional clocks are asynchronous to each other. Each tree starts at a ``clock_mux`` that selects
``scan_clk`` when ``scan_mode`` is 1. A clock's insertion delay and skew are the mean and the spread of its arrival
at the sequential sinks of its tree, each arrival taken midway between the sink's early and late arrival, derates
included. In ``shift`` mode ``scan_clk`` drives all three trees, and its skew is the spread over every sequential sink
of the three trees together. It reaches each mux over a buffer
chain of its own, and the shallower ``clk_fec`` and ``clk_ahb`` trees get delay cells ahead of their muxes so that
the middle of each tree's window of sink arrivals meets that of ``clk_smp``. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0, in ``shift`` mode both
are 1. Each domain has an active-low reset that is asserted asynchronously. ``rst_smp_n`` and ``rst_fec_n`` may also
be released at any time, and each reaches its domain through a two-stage synchronizer that scan mode bypasses.
``rst_ahb_n`` is the bus's HRESETn and keeps to the AHB-Lite rule: it is released synchronously, after a rising
edge of ``clk_ahb``, with the input delay of the other bus inputs (11.0 ns), at the same edge as the bus master's
reset. It releases the AHB slave's response registers and the synchronizers that feed them directly, so that a
transfer in the first cycle after the release is taken, and its recovery and removal at those registers are timed
in ``func`` mode at every corner. The rest of the bus side leaves reset two edges later through the domain's
synchronizer. Only a domain's own reset acts asynchronously on it, and another domain's reset arrives as a
synchronous flush.

.. list-table:: reset of one domain alone
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - seen at the ports
   * - rst_smp_n
     - descriptor and result queues, correlator, tracker, formatter and its list, FIFO write side, registers (to
       their reset values), sequence numbers
     - table contents, AHB side
     - ``desc_ready`` low; the FIFO is flushed on both sides and ``sym_valid`` falls at a ``clk_fec`` edge; bus
       accesses end with an ERROR response; queued and running bursts produce no header
   * - rst_fec_n
     - FIFO read side and output queue
     - everything on clk_smp
     - ``sym_valid`` low at once; the write side flushes, cuts the running burst, and writes an abort header for
       every listed burst before the next burst
   * - rst_ahb_n
     - AHB slave and the bus side of the bridge
     - registers, tables, traffic
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY; an access in flight on clk_smp completes there and its
       acknowledge is dropped

No port accepts a transfer while the logic behind it is in reset: ``desc_ready`` is low from the assertion of
``rst_smp_n`` until two ``clk_smp`` edges after its release, and ``sym_valid`` is low until the FIFO has words
written after the flush. The bridge's held address and data and the SRAM address and data registers have no reset,
and the SRAM enables clear synchronously, so a reset never changes a macro input between clock edges.

Register map
------------

Registers are on ``clk_smp`` and are reached through the bridge. Accesses are 32 bits wide. A byte or halfword
access, an address in 0xC00 to 0xFFF, or any access while ``clk_smp`` is in reset completes with an ERROR
response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] enable: descriptors are accepted; [1] CLEAR_COUNTS, write one, reads 0 (release 1.3)
   * - 0x004
     - SPS
     - RW
     - 0x050000
     - [23:0] samples per symbol, Q8.16, 0x043333 (4.2) to 0x10CCCD (16.8)
   * - 0x008
     - SEARCH
     - RW
     - 0x230
     - [7:0] THRESHOLD, Q4.4; [10:8] WIN, half-width ``8 << WIN`` raw samples
   * - 0x00C
     - TLOOP
     - RW
     - 0x84
     - [3:0] timing loop proportional shift kp; [7:4] integral shift ki (see Loop gains)
   * - 0x010
     - CLOOP
     - RW
     - 0x84
     - [3:0] carrier loop proportional shift kp; [7:4] integral shift ki (see Loop gains)
   * - 0x014
     - UWCHECK
     - RW
     - 0x2
     - [4:0] unique-word symbol errors allowed
   * - 0x020 to 0x02C
     - UW0 to UW3
     - RW
     - 0x0
     - [15:0] unique word, bit i for symbol i
   * - 0x030
     - STATUS
     - RO
     - 0x0
     - [2:0] descriptors queued; [3] correlator busy; [4] tracker busy; [13:8] bursts listed in the FIFO
   * - 0x034
     - HEADERS
     - RO
     - 0x0
     - [15:0] headers written, held at 0xFFFF (release 1.3)
   * - 0x038
     - MISSES
     - RO
     - 0x0
     - [15:0] miss headers written, held at 0xFFFF (release 1.3)
   * - 0x03C
     - ABORTS
     - RO
     - 0x0
     - [15:0] abort headers written, held at 0xFFFF (release 1.3)
   * - 0x040
     - PEAK
     - RO
     - none
     - [15:0] ``z_max >> 1``; [31:16] ``mean >> 1``; both of the last search whose window was searched (release
       1.6, section PEAK register)
   * - 0x400 to 0x7FC
     - PN table
     - RW
     - kept
     - entry t at 0x400 + 4t, chip q in bit q
   * - 0x800 to 0xBFC
     - drift table
     - RW
     - kept
     - entry t at 0x800 + 4t, the drift word

SPS, SEARCH and the unique words may change only while no descriptor is queued or running. Bits outside a
register's fields, and other register addresses below 0x400, read as zero and ignore writes.

Event counters. HEADERS, MISSES and ABORTS count on ``clk_smp`` and return to 0 only by ``rst_smp_n`` or by a clear. A
write to CTRL with bit 1 (CLEAR_COUNTS) set clears all three at the ``clk_smp`` edge at which the register side performs
the write, and bit 0 takes the written value at the same edge. A header counted at that edge is kept, so each counter
that counts at the clearing edge reads 1 after it, and no event is lost between two clears. A write to CTRL with bit 1
at 0 leaves the counters unchanged. A counter that reaches 0xFFFF stays there until it is cleared, so a read of 0xFFFF
means at least 65,535 events since the last clear or reset. With no descriptor queued or running, SPS below 0x055556 (m
= 1) and ``smp_valid`` high in every cycle, the miss header of a late descriptor is counted by HEADERS and MISSES at the
10th ``clk_smp`` edge after the edge that takes the descriptor (the 47th in releases 1.2 to 1.8, whose scheduler
expanded its taps first). Software that reads the counters once per frame and then writes CTRL with CLEAR_COUNTS loses
only the events counted between the read and the clear; writing the clear together with the enable it already holds
keeps the block running.

CLEAR_COUNTS and the saturation come with release 1.3. In release 1.2 bit 1 of CTRL was ignored on write, the
counters wrapped from 0xFFFF to 0x0000, and only ``rst_smp_n`` cleared them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port 0
     - port 1
     - use
   * - ``u_replay_lo``, ``u_replay_hi``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - clk_smp, sample write
     - clk_smp, tracker read
     - 512 sample cycles, lanes 0-1 and 2-3
   * - ``u_pn_table``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk_smp, bus access
     - clk_smp, PN load
     - one half-preamble per terminal
   * - ``u_drift_table``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk_smp, write-back and bus access
     - clk_smp, seed read
     - drift word per terminal
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk_smp, word write
     - clk_fec, word read
     - output FIFO, entries 0-255 and 256-511

The wrappers register the macro inputs and the read data, so a read returns its word three rising edges after the
address is presented. Read data leaves the macro after the falling edge, which leaves half a period for the macro's
output path. The macros have typical Liberty only, so their timing figures are estimates and carry a 10% derate.

Port sharing. On the drift table a write-back has priority over a bus access. A bus access to either table waits
one cycle when port 1 reads the same entry in the same cycle, so a PN load or seed read that meets a bus write of
its entry returns the word before the write. The order of a write-back and a waiting bus write to the same entry is
write-back first, so the bus word stays in the table.

Unit boundaries
---------------

The signals between units, named as the top level connects them. All are on clk_smp unless noted, and every unit
takes its domain's synchronized reset ``rst_n``.

Input stage to correlator, scheduler and tracker:

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``sample_count``
     - 16
     - index of the next valid sample cycle
   * - ``decim_valid``
     - 1
     - four decimated samples are presented
   * - ``decim_index``
     - 16
     - decimated index n of lane 0; lanes carry n to n+3
   * - ``decim_i``, ``decim_q``
     - 4 x 8
     - decimated samples, lane k in bits 8k+7:8k
   * - ``replay_write_enable``, ``replay_write_address``, ``replay_write_lo``, ``replay_write_hi``
     - 1, 9, 32, 32
     - port 0 of both replay macros
   * - ``decimation``
     - 2, in
     - log2(m), from the scheduler

Scheduler to correlator (search request, valid/ready) and back (result, valid only):

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``search_valid``, ``search_ready``
     - 1, 1
     - a request is taken when both are high; the correlator copies the taps then
   * - ``search_taps``
     - 128
     - tap signs, bit j set for -1
   * - ``search_negative``
     - 8
     - number of -1 taps
   * - ``search_nominal``
     - 16
     - ``n_nom``
   * - ``search_delay``
     - 8
     - D
   * - ``search_decimation``
     - 2
     - log2(m)
   * - ``search_window``, ``search_threshold``
     - 3, 8
     - WIN and THRESHOLD at the time of the request
   * - ``found_valid``
     - 1
     - one-cycle pulse, one per request
   * - ``found_hit``, ``found_late``
     - 1, 1
     - threshold passed; the window could not be warmed up
   * - ``found_timing``
     - 8
     - signed raw samples, ``m*(n* - n_nom)``
   * - ``found_angle``
     - 16
     - CORDIC angle
   * - ``correlator_busy``
     - 1
     - a request is being served

Scheduler to tracker (result queue, valid/ready): ``result_valid``, ``result_ready``, ``result_sequence`` (4),
``result_terminal`` (8), ``result_unique_word`` (2), ``result_length`` (10), ``result_hit``, ``result_late``,
``result_nominal`` (16, ``k_nom``), ``result_timing`` (8), ``result_angle`` (16), ``result_chips`` (32, the PN
word).

Tables. The scheduler drives ``pn_read_enable`` and ``pn_read_address`` (8) and receives ``pn_read_data`` (32). The
tracker drives ``drift_read_enable`` and ``drift_read_address`` (8), receives ``drift_read_data`` (32), and requests
write-backs with ``writeback_valid``, ``writeback_ready``, ``writeback_terminal`` (8) and ``writeback_data`` (32);
``writeback_ready`` is high in the cycle that the register file presents the write to the table wrapper. The
register file also sees both read enables and addresses for the cross-port compare. The tracker reads the replay
buffer with ``replay_read_enable`` and ``replay_read_address`` (9) and receives ``replay_read_lo`` and
``replay_read_hi`` (32 each).

Tracker to formatter:

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``burst_valid``, ``burst_ready``
     - 1, 1
     - a new burst, taken when both are high
   * - ``burst_sequence``, ``burst_terminal``, ``burst_hit``, ``burst_late``, ``burst_timing``, ``burst_angle``
     - 4, 8, 1, 1, 8, 8
     - header fields (angle: bits 15:8)
   * - ``burst_unique_word``, ``burst_length``
     - 16, 10
     - the pattern to check and N
   * - ``symbol_valid``
     - 1
     - a symbol; the formatter always takes it
   * - ``symbol_i``, ``symbol_q``
     - 12, 12
     - derotated soft symbol
   * - ``symbol_last``, ``symbol_unique``, ``symbol_slip``
     - 1, 1, 1
     - last symbol of the burst, unique-word symbol, lane offset wrapped at this strobe (bit 28 of the symbol word)
   * - ``symbol_mu``
     - 4
     - mu, four upper bits
   * - ``symbol_room``
     - 1
     - the formatter can take at least 32 more symbols; the tracker starts replay cycles only while it is high
   * - ``burst_cut``
     - 1
     - pulse from the tracker: the running burst ended early by replay lag
   * - ``format_flush``
     - 1
     - pulse from the formatter: the FIFO was flushed; the tracker drops the running burst
   * - ``unique_word_done``, ``unique_word_pass``
     - 1, 1
     - the check result, for the write-back decision

Formatter and FIFO, on clk_smp: ``fifo_write_enable``, ``fifo_write_address`` (9), ``fifo_write_data`` (32),
``fifo_commit`` (the pointer past the last word that may be read, 10 bits), ``fifo_read_pointer`` (10, synchronized
back), ``fifo_flush`` (pulse when a flush starts) and ``fifo_flush_busy`` (writes are held off). The FIFO's read
side drives ``sym_valid`` and ``sym_data`` and takes ``sym_ready`` on clk_fec.

Register file to units: ``cfg_enable``, ``cfg_sps`` (24), ``cfg_threshold`` (8), ``cfg_window`` (3),
``cfg_timing_kp``, ``cfg_timing_ki``, ``cfg_carrier_kp``, ``cfg_carrier_ki`` (4 each), ``cfg_uw_errors`` (5),
``cfg_unique_word0`` to ``cfg_unique_word3`` (16 each). Status into it: ``status_queued`` (3),
``status_correlator_busy``, ``status_tracker_busy``, ``status_listed`` (6), the pulses ``count_header``,
``count_miss`` and ``count_abort`` from the formatter, and ``peak_maximum`` and ``peak_mean`` (16 each) from the
correlator (release 1.6).

Test
----

Full scan with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) of muxed scan flip-flops, swapped after the
floorplan and stitched by location after the first global placement. Each hop between domains goes through a
negative-level lockup latch clocked by the launching domain. Every chain starts and ends on clk_smp registers and
never on a synchronizer's first stage. The RTL has the scan ports, with ``scan_out`` tied low until stitching. Clock
gates take ``scan_en`` as their test enable.

Floorplan
---------

The core is sized for 46% standard-cell utilization of the core area less the macro footprints, about 1.6:1 wide
east-west. The sign-off figure, which counts the macros, is reported beside it.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - read port faces
   * - replay lo, hi
     - south edge, west two thirds, side by side
     - R0
     - north, the tracker
   * - FIFO lo
     - south-east corner
     - R0
     - north, the clk_fec output logic
   * - FIFO hi
     - north-east corner
     - MX
     - south, the clk_fec output logic
   * - PN table, drift table
     - north edge, centre
     - MX
     - south, scheduler and tracker

Macros with pins on facing edges stand at least 60 um apart. Samples and ``clk_smp`` enter on the west side,
symbols and ``clk_fec`` leave on the east, descriptors and the AHB bus are on the north side, on a stretch over
the channel between the drift table and FIFO hi, and the scan pins on the south. Each corner of a macro edge that
faces the band keeps a 30 um square free of cells, where the wires turn round the macro. Signals use met1 to
met4, the power grid met4 and met5: rails on met1, met4 straps 55.2 um apart (VPWR and VGND alternating), met5
straps 13.6 um apart.

Sizes and margins
-----------------

Replay depth. The tracker can start a burst only after its search window has closed, which is
``m*(4L - 1 + D) + 2*H_raw`` raw samples after the earliest possible preamble start, plus about 30 cycles of filter,
peak and CORDIC pipeline. The largest case is SPS 16.8 (m = 4, s = 4.2, D = 134) with the widest window: 1,044 +
256 raw samples, or 325 cycles, and about 355 cycles with the pipeline. At the widest window, with the preamble at
the window's start, the lag at start is at most about 171 cycles at m = 1, 245 at m = 2 and 356 at m = 4. The lag
limit of 500 cycles in the 512-cycle buffer then leaves a stalled decoder about 329, 255 and 144 cycles (4.1, 3.2
and 1.8 us). In a run of bursts back to back the lag at start is held at the bound of Burst order, which leaves 308,
236 and 124 cycles (3.9, 3.0 and 1.6 us).

Output FIFO. The tracker starts replay cycles only while the formatter has room (``symbol_room``), so with the
decoder stalled the FIFO holds about 490 words when the tracker stops, 6.4 us of symbols at 76.2 Mbaud, on top of
the replay margin above.

Matched filter. 4L = 128 taps over 131 samples of history per lane. The delay line holds D = 171 filter samples at
most, the value at s = 5.33.

Symbol NCO. The position holds 3 integer and 16 fraction bits, and SPS is Q8.16, so the step resolution is 1.5e-5
samples. With the step limited to 4.0 samples and at most 16.8, one strobe falls in a cycle at most.

Core. The first synthesis sets the standard-cell area. At the planned 0.55 mm2 and 46% of the core less the six
macros (1.332 mm2), the core is 2.53 mm2, about 2,010 by 1,260 um. The south edge then holds both replay macros
(683.1 um each) and FIFO lo (479.8 um) with two 60 um channels in 1,966 um, and the north edge holds the PN and
drift tables (479.8 um each) west of centre and FIFO hi in the north-east corner, each pair 60 um or more apart.
The band between the south macros (416.5 um high) and the north macros (397.5 um) is about 440 um high.

Ports. Input budgets leave 12.5 - 5.0 - 0.375 = 7.1 ns for the sample path into the input-stage registers, 5.2 ns
for the descriptor path, and on clk_fec 6.1 ns from the output register to ``sym_data``. Every port is registered
at the boundary, so these paths hold a register and a buffer. ``rst_ahb_n`` has 20.0 - 11.0 - 0.6 = 8.4 ns, less
the recovery time, to reach the reset pins of the response registers, and its removal check asks that the path be
longer than the clock latency at those registers plus the removal time and the hold uncertainty.

Speed grade at 84 MHz
---------------------

A second grade of the block serves a converter at 336 MS/s over the same four lanes, for carriers up to 80.0 Mbaud
at 4.2 samples per symbol. It runs ``clk_smp`` at 84.0 MHz, a period of 11.904 ns with a setup uncertainty of
0.357 ns (3%). ``clk_fec`` stays at 84 MHz, ``clk_ahb`` at 50 MHz and ``scan_clk`` at 25 MHz. The port delays are
the neighbours' and do not change. The grade has the RTL of release 1.3 and its testbench with one more bench patch,
so behaviour counted in ``clk_smp`` cycles is the same in both grades. Its layout is a new implementation inside
release 1.3's outline, with the same die and core, signal pins, pin order and met5 supply pins, so that the top can
place either grade in the same slot. Release 1.3 stays as it is and is the base grade.

.. list-table:: figures that differ between the grades
   :header-rows: 1

   * - figure
     - base grade
     - 84 MHz grade
   * - ``clk_smp`` period, setup uncertainty
     - 12.500 ns, 0.375 ns
     - 11.904 ns, 0.357 ns
   * - sample rate over four lanes
     - 320 MS/s
     - 336 MS/s
   * - symbol rate at 4.2 to 16.8 samples per symbol
     - 76.2 to 19.0 Mbaud
     - 80.0 to 20.0 Mbaud
   * - workload throughput at 4.2 samples per symbol, at least
     - 76.0 Mbaud
     - 80.0 Mbaud
   * - power of each SRAM in the static IR-drop check
     - 4.0 mW
     - 4.2 mW

The other targets are the base grade's: hold at ss, tt and ff in both modes, hold buffers under 8% of the
standard-cell area, insertion delay at most 3.5 ns on ``clk_smp`` and ``clk_fec`` and 4.0 ns on ``clk_ahb``, skew
at most 0.6 ns on ``clk_smp`` and 0.8 ns on the other clocks, a static IR drop of at most 2% per rail, a timing loop
of at most 8 cycles, recovery and removal of ``rst_ahb_n``, eight scan chains and the four-state reset simulation.
The die area is limited to the base grade's 3,300,000 um2 and the design to 74,000 cells.

Setup budget. A path on ``clk_smp`` has 12.500 - 11.904 = 0.596 ns less period and 0.375 - 0.357 = 0.018 ns less
uncertainty than in the base grade, and loses 0.578 ns of slack. Timed at 11.904 ns, release 1.3's layout would read
about 0.427 - 0.578 = -0.15 ns at func ss by sign-off and 0.272 - 0.578 = -0.31 ns on the worst internal path of the
flow's own report, which runs through the carrier derotator.

On release 1.3's ten worst setup paths the launch latency exceeds the capture latency by 0.32 to 0.50 ns. Most of
that is the 5% late and early derate on the clock branches that launch and capture do not share. At the ss
insertion delay of 3.166 ns it amounts to 3.166 x 1.05 - 3.166 x 0.95 = 0.317 ns, and the true skew on these paths
is only 0.003 to 0.18 ns. Balancing the tree therefore recovers at most about 0.18 ns, on two correlator paths.
With the skew removed entirely, the derotator path would still read -0.29 ns and the correlator paths down to
-0.20 ns. The 0.578 ns is recovered instead by three means, planned path by path from the grade's first synthesis:

- A shorter ``clk_smp`` tree. Each nanosecond of unshared insertion delay costs about 0.1 ns of derate.
- Shorter correlator wires. The tap-sign registers feed both halves of the filter, and the worst correlator paths
  carry 470 to 940 um of wire. The two halves are placed together, or the registers are copied for each half.
- Delay-driven synthesis and sizing of the carrier derotator, whose worst path holds 25 logic cells. Synthesis at
  the new period is expected to restructure part of it by itself.

Ports. The neighbours' delays leave 11.904 - 5.0 = 6.9 ns of the period inside the block for the sample inputs and
11.904 - 6.9 = 5.0 ns for the descriptor ports. Less the uncertainty, the sample path into the input-stage registers
has 11.904 - 5.0 - 0.357 = 6.5 ns (7.1 ns in the base grade) and the descriptor path 11.904 - 6.9 - 0.357 = 4.6 ns
(5.2 ns). The budgets on ``clk_fec`` (6.1 ns to ``sym_data``) and ``clk_ahb`` (8.4 ns for ``rst_ahb_n``) are those
of the base grade.

SRAM reads. A read on ``clk_smp`` has half a period for the macro's output path, 11.904 / 2 = 5.95 ns against
6.25 ns in the base grade. The FIFO's reads on ``clk_fec`` keep 5.95 ns in both grades.

Throughput and margins. At 4.2 samples per symbol the tracker delivers at most 336 / 4.2 = 80.0 Mbaud.
``clk_fec`` moves one word a cycle at 84 MHz, 5% above that rate. The lag limit leaves about 144 cycles for a
stalled decoder at SPS 16.8, which is 1.7 us at 11.904 ns (1.8 us in the base grade). With the decoder stalled the
FIFO holds about 490 words when the tracker stops, 6.1 us of symbols at 80.0 Mbaud (6.4 us at 76.2 Mbaud).

Figures at the bus that follow from ``clk_smp`` cycles are given for both grades in the Alyssum-SYNC interface,
sections AHB-Lite and Resets:

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - base grade
     - 84 MHz grade
   * - bus access after the release of ``rst_smp_n``, ERROR when accepted earlier than
     - 12 ``clk_smp`` and 2 ``clk_ahb`` periods
     - 190 ns
     - 182.8 ns
   * - bus access after the release of ``rst_smp_n``, normal when accepted from
     - 14 ``clk_smp`` and 4 ``clk_ahb`` periods
     - 255 ns
     - 246.7 ns
   * - table write, wait states isolated and directly after another bridged transfer
     - acknowledge at the fifth ``clk_smp`` edge after the launch
     - 6 to 7, 8 to 9
     - 6, 8

Register accesses (5 to 6 wait states isolated, 7 to 8 after another) and table reads (8 and 10) wait the same in
both grades.

Testbench. Release 1.3's ``search`` run sweeps a counter clear across a counting edge with an aim set for a 12.5 ns
``clk_smp`` period. A bus write reaches the register side 7 or 8 ``clk_smp`` edges after the edge the bench counts
from at 12.5 ns, and 7, 8 or 9 at 11.904 ns, where the two clocks' phases no longer repeat within the sweep. At
11.904 ns the run lands no clear and one write without CLEAR_COUNTS on the counting edge in its 24 trials and
fails, and sign-off would then fail its bench, gate-level simulation and mutants together. The grade's bench patch
takes the period from the bench's ``period_ns`` argument, measures the ``clk_ahb`` period, and starts each trial
write at the ``clk_ahb`` edge that lands it on the aimed ``clk_smp`` edge, so that each kind of trial lands at both
12.5 and 11.904 ns. The patch adds checks and removes or
loosens none, and release 1.3's bench is kept as it is.

Compact derivative
------------------

Release 1.5 adds a derivative of the base grade for a hub chip that places two copies of the block and has a
smaller slot for each. It has release 1.3's RTL and testbench with no further patch, ``clk_smp`` at 80 MHz, and
every clock, mode, port budget and target of the base grade. Its synthesis is the ECO's resynthesis of release 1.3's
sources. Its layout is new, in a die of at most 3,000,000 um2, against release 1.3's 2,265.5 x 1,455.2 um
(3,296,756 um2). Release 1.2, release 1.3 and the 84 MHz grade stay as they are. The derivative's limits are
``alyssum_sync_compact.limits.toml`` and its sign-off configuration is ``alyssum_sync_compact``.

Outline and utilization. The base grade's 46% cannot hold in this area. At 46%, release 1.3's 0.786 mm2 of placed
standard cells need 1.709 mm2 of free core, and with the 1.332 mm2 of macros the core alone would be larger than the
die. The smallest die at 1.6 to 1 and 46% is 3.27 mm2. The derivative therefore has an outline and utilization of
its own, stated here beside the base grade's 46%, which the base grade keeps. The die is at most 3,000,000 um2 and
1.5 to 1.7 times as wide as it is high. The core is the die less release 1.3's margins, 30.36 um east and west and
32.64 um north and south. Standard cells take about 55% of the core less the macros, which is the plan's basis, and
the sign-off figure, which counts the macros, is reported beside it.

The settings give the outline as a die area and aspect (``DIE_AREA``, ``DIE_ASPECT``) instead of a utilization. The
aspect sets the die's height. Of the six largest row counts that keep the die within that height, the floorplan takes
the one that puts the core's north edge nearest 0.8 um above a multiple of the SRAMs' 6.9 um grid, where the macro
tops stand, and the core then takes as many sites as the area leaves. The derivative uses 1.50 to 1, chosen by the
floorplan trials (runs/compact_floorplan.rst). Since the rows round the height down and the sites take up the rest of
the area, the die is 2,133.02 x 1,406.24 um, 2,999,538 um2 and 1.52 to 1. Release 1.3's standard cells fill 54.3% of
the derivative's core less the macros, and the spare cells add about 1% of the cell count.

.. list-table:: figures that differ between release 1.3 and the derivative
   :header-rows: 1

   * - figure
     - release 1.3
     - compact derivative
   * - die (um), area (um2), aspect
     - 2,265.5 x 1,455.2, 3,296,756, 1.56
     - 2,133.02 x 1,406.24, 2,999,538, 1.52
   * - core (um)
     - 2,204.8 x 1,389.9
     - 2,072.3 x 1,341.0
   * - core less the macros
     - 1.733 mm2
     - 1.447 mm2
   * - standard-cell utilization of the core less the macros, planned
     - 46%
     - about 55%, held to 53 to 57% by the floorplan check
   * - release 1.3's standard cells and the macros, of the core
     - 69.2%
     - 76.2%
   * - band between the macro rows
     - 534.5 um
     - 485.5 um
   * - channel between replay hi and FIFO lo
     - 298.8 um
     - 166.3 um
   * - north-west mouth, from the core's west edge to the PN table
     - 592.6 um
     - 460.0 um
   * - channel between the drift table and FIFO hi
     - 112.8 um
     - 113.0 um

Band. The band between the macro rows is the core height less the height of the south replay macros (416.54 um), of
the north tables (397.5 um) and of the rows above the tables (41.4 um), so it is the core height less 855.4 um. That
is 1,389.9 - 855.4 = 534.5 um in release 1.3 and 1,341.0 - 855.4 = 485.5 um in the derivative, which has 9% fewer
horizontal tracks across the band. The floorplan check, with its option ``--aspect``, reports the band as measured
between the macro rows of the placed design.

Macros. Release 1.3's arrangement stays, since it follows the data flow. Replay lo, replay hi and FIFO lo stand on
the south edge, and the PN and drift tables and FIFO hi on the north edge, 41.4 um below the core's top.
Orientations and read ports are those of section Floorplan. The core is 132.5 um narrower, which both rows lose from
their free length. On the north edge, the channel between the drift table and FIFO hi carries the AHB and descriptor
nets from the north pins and the nets of the macros' side pins, and it stays at least 113 um wide
(``NORTH_CHANNEL=113``). The table pair stands centred on the north edge unless that narrows the channel, so in the
derivative it stands 113 um from FIFO hi and the north-west mouth narrows instead. The other arrangement places the
north pin group over the north-west mouth and moves the tables east to a 60 um channel (``NORTH_PINS=northwest``,
``NORTH_PAIR=east``). It was tried in the floorplan trials and, with the chosen placement padding, left more
global-route overflow on two draws of three. The aspect of 1.5 was chosen over 1.57 in the same trials. It gives the
band more height, and its narrower channel between replay hi and FIFO lo holds less logic, whose wires all leave
through the channel's mouth.

Region densities. The matched filter is about half of the standard-cell area (0.390 mm2 in release 1.3), and its
adder trees and sample history need more tracks per cell than the rest of the logic. It is planned at about 48% and
the rest of the logic at about 63%, on the plan's basis. Placement padding sets the split: the matched filter's
cells keep two free sites on each side and the other cells none (``PLACE_WIDE_PADDING=2``, ``PLACE_PADDING=0``). In
the floorplan trials the placer's uniform density is then about 0.70, which its timing-driven passes raise to about
0.74. Its routability-driven passes may swell cells in crowded places up to a density of 0.85
(``PLACE_ROUTABILITY_MAX_DENSITY``), against 0.80 in release 1.3. Padding and this ceiling are planned together.
With three sites beside the matched filter's cells and one beside the others, which was tried first, the
timing-driven passes raised the density to 0.87, above the ceiling, and the routability passes could swell no cell
(runs/compact_floorplan.rst). Each setting is judged at global route over three placement draws, and detailed
routing starts only with no global-route overflow. A miss is listed with its figure and cause in
runs/compact_floorplan.rst and the README.

Pins. The derivative has release 1.3's ports on the same edges and in the same order, so the top's routes to the
converter, the decoder, the MAC and the fabric keep their order. The floorplan copies release 1.3's signal pins,
shape for shape, from release 1.2's floorplan, whose pins the ECO kept (``PIN_SOURCE_DEF``). Each edge's group then
moves as a whole along its edge (``PIN_SOURCE_SHIFT``), by whole routing tracks, to where pins placed by side would
stand, within the stretch of edge that faces its logic and no macro. The east and north groups also move with their
edges. A group longer than its new stretch is spread over the stretch in the same order, each pin on a track at least
two tracks from the one before. The scan pins on the south edge are such a group: they span 258.5 um in release 1.3,
and their stretch over the channel between replay hi and FIFO lo is 126.3 um in the derivative. The [frozen] table
of the sign-off configuration holds the ports and the pin order to release 1.3's routed layout.

Supply grid. The met5 straps keep release 1.3's pitch of 27.2 um per net, a strap every 13.6 um with VPWR and VGND
alternating, and the met4 straps keep 110.4 um per net. The grid's offsets count from the core, whose margins are
release 1.3's, so each strap stands as far from the die's lower-left corner as in release 1.3. The die is smaller and
has fewer straps.

Spare cells. The new base layers carry spare cells for later metal-only fixes, about 1% of the cell count (1.25 to
1.28% of the placed cells in the three draws of the chosen settings, runs/compact_floorplan.rst). They stand in
groups. A group is placed on each point of a 170 um grid (``SPARE_PITCH``) whose square holds at least 300 placed
cells, at the middle of the standard cells of each unit, and among the flip-flops of ``clk_fec`` or ``clk_ahb``
wherever a 170 um square holds 24 or more of them.

.. list-table:: cells of a spare group
   :header-rows: 1

   * - cell
     - count
   * - ``sky130_fd_sc_hd__conb_1``, tie cell
     - 1
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 1
   * - ``sky130_fd_sc_hd__o21ai_2``
     - 1
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
   * - ``sky130_fd_sc_hd__dfxtp_1``, non-scan flip-flop
     - 2

Every input is tied low through the group's tie cell and every output is left open. The tie and logic cells are
marked do-not-touch, so that repair leaves them as they are. The flip-flops belong to the group's domain, which for
a unit's group is the domain of most of the unit's flip-flops, and otherwise the domain with the most flip-flops
within a pitch. They hang on their domain's clock net ahead of the tree, so that the tree builder reaches them, and
are left free for it. Being non-scan cells, they join no chain, and no lockup latch or chain check changes. Each
spare cell's name starts with ``spare_<domain>_g<group>_``. flow/spares.tcl inserts them in the detailed-placement
stage, after stitching and repair and before legalization, and they count in the utilization. The hand-off carries a
spare-cell list (instance, cell, place, orientation, domain, group), which flow/spare_list.py writes from the routed
DEF and checks against it.

Unchanged. The targets are the base grade's: hold at ss, tt and ff in both modes, hold buffers under 8% of the
standard-cell area, insertion delay at most 3.5 ns on ``clk_smp`` and ``clk_fec`` and 4.0 ns on ``clk_ahb``, skew at
most 0.6 ns on ``clk_smp`` and 0.8 ns on the other clocks, a static IR drop of at most 2% per rail, a timing loop of
at most 8 cycles, recovery and removal of ``rst_ahb_n``, a workload throughput of at least 76.0 Mbaud, eight scan
chains and the four-state reset simulation. The die area is limited to 3,000,000 um2 and the design to 74,000 cells.
The port budgets are those of section Sizes and margins. The derivative runs the base grade's stage scripts with the
settings of this section, and keeps the SRAM placement rules of section Floorplan: 60 um between macros with facing
pins, macro tops 0.8 um above the 6.9 um grid, halos, a 30 um square free of cells at each band-side macro corner,
and soft blockages that keep the narrow channels for buffers. Signals use met1 to met4 and the grid met4 and met5.

Aspect check. Sign-off judges the die area only, and a die of 2,450 x 1,220 um (2.0 to 1) is within it. The floorplan
check therefore holds the derivative's placed design to an aspect of 1.5 to 1.7 and reports the utilization on the
plan's basis and the band (``make compact-place``). It is also run on a copy of the placed design whose die is
2,450 x 1,220 um, where it must fail (``make compact-floorplan-bad``).

PEAK register
-------------

Release 1.6 adds the read-only register PEAK to the compact derivative, so that software can read each burst's
detection margin and set THRESHOLD for its false-alarm rate from the margins of searches that found nothing. Bits
[15:0] hold the window maximum ``z_max`` and bits [31:16] the window mean ``mean`` of the last search whose window
was searched (section Correlator). Both are 17-bit values, and each field drops the lowest bit, so the two fields
keep the scale of the threshold test, in which ``16*z_max`` is compared with ``THRESHOLD*mean``.

Both fields change together at the ``clk_smp`` edge at which the correlator registers the window mean, for a burst
that was found and for a search that found nothing. A late search, which searches no window, leaves PEAK as it was.
Like the correlator's other data registers, PEAK has no reset. It is undefined after power-up until the first
window ends, and neither ``rst_smp_n`` nor CLEAR_COUNTS changes it. A read of PEAK is a register read with the
register read's wait states. When PEAK changes, and what a read returns when a window ends during it, are given in
doc/interface.rst, section PEAK.

The mean field is the correlator's existing mean register (``mean_held`` in ``corr_peak``). The maximum is captured
from ``best`` into 16 flip-flops without reset or scan, with a load enable, at the same edge. The register side
merges PEAK into its read value ahead of the read-data register's load enable, so a window that ends after that
load never reaches the word on its way to the bus. No port, other register or access timing changes. The change is
a patch on release 1.3's RTL (peak/rtl.patch), made on the compact derivative's routed database of release 1.5 with
the connections of its spare cells alone. In release 1.6 the 16 capture flip-flops are spare flip-flops on no scan
chain, so a scan test does not reach them, and this holds for release 1.6 alone.

Scan in release 1.7. Release 1.7 (section Compact derivative respun) synthesizes the same patch anew, so the 16
capture flip-flops are ordinary flip-flops of synthesis with their load enable. Scan replaces them like every other
``clk_smp`` flip-flop without reset, and they stand on the eight ``clk_smp`` chains, which are balanced again over
the larger flip-flop count. PEAK's function, its missing reset and its read timing are release 1.6's; only its
test reach differs.

The reference model gives PEAK after every searched window, and the bench reads PEAK between the bus operations of
every run and compares each value with the model's sequence. Two searches go unread, one in the workload run, whose
own writes hold the bus from that window's end to the next, and one in the search run, where the drift write must
stay the last bus access before a write-back. A search queued before an ``rst_smp_n`` whose window would end later
than 150 cycles before the reset may or may not have ended, so the model leaves PEAK open until the next search. The
search run adds eighteen reads aimed so that a window ends at each edge from two edges before the register side's
load to beyond the bus side's sample. The same bench patch saturates MISSES with 65,539 late descriptors in the wrap
run, finds the edge at which an abort header is counted with two series of clears in the search run, and checks
the first ``clk_ahb`` edge that takes a transfer after an ``rst_smp_n`` released at a known phase.

Compact derivative respun
-------------------------

Release 1.7 puts PEAK into the next spin of the compact derivative's base layers. Its function is release 1.6's
exactly: release 1.3's RTL with peak/rtl.patch, and the model and bench with peak/model.patch and peak/bench.patch,
so the two releases are one function at every port and register, cycle for cycle (section PEAK register). Its
synthesis is new, of the patched RTL, and every mask is new. Release 1.6's layout stays as it was released and is
not signed off. The configuration is ``alyssum_sync_compact_peak``, under the derivative's limits
(``alyssum_sync_compact.limits.toml``), and it is built under build/compact_peak by the release's stage scripts
with the settings of flow/compact_peak.mk.

Slot. The respin takes release 1.5's slot in the hub chip. The die is release 1.5's, 2,133.02 x 1,406.24 um, the
six macros stand at release 1.5's places, and the met5 straps keep release 1.5's pitch and offset. The signal pins
are copied shape for shape from release 1.5's routed DEF (``PIN_SOURCE_DEF`` with no ``PIN_SOURCE_SHIFT``), not
placed again from the macros' boxes, since the pin script spreads each edge's group over the stretch that the
macros leave and a macro moved by a few um would move every pin of its edge. A macro may move only with a reason
from a placement trial, and only where each pin group's stretch still holds its copied pins. The floorplan check's
option ``--slot`` reports both on the placed design, the pins as copied, the macro places and each group's stretch,
and it is run once on a copy whose FIFO lo is moved, where it must fail (``make compact-peak-floorplan-bad``). No
macro moved. The [frozen] table of the sign-off configuration holds ports, pins, pin order and outline to release
1.5's routed DEF.

Crossing. The 32 PEAK bits leave the peak unit in the channel between replay hi and FIFO lo and reach the register
side in the north strip, about 1 mm apart. Both fields cross inside the register read path: the maximum from its
capture flip-flops beside the peak unit, the mean from the peak unit's mean register. The worst read paths of both
fields to the read-data register were judged at the first placement with ideal clocks, split into start, logic,
wire, derate, skew and setup (``make compact-peak-crossing``, runs/compact_peak.rst). Both fit one cycle at func ss
with more than 6 ns of slack, so neither field is registered beside the register side, and the chains were stitched
on that netlist. Had they not fitted, both fields would have been registered there at the mean's edge, from the same
inputs and enable.

Spare plan. The spare cells are about the same share of the cell count as in release 1.5 (1.0 to 1.5%), but they
stand where changes land and are sized for the hops that release 1.6 needed. Each group has release 1.5's cells
(section Compact derivative, table cells of a spare group) and one ``sky130_fd_sc_hd__buf_4`` for hops of a few
hundred um. The groups stand on release 1.5's 170 um grid, but among the flip-flops where changes land (the register
side with its counters, and the peak unit's search control and result stage, ``SPARE_FOCUS``) a group stands at the
middle of those flip-flops in each 85 um square that holds at least 12 of them (``SPARE_FOCUS_PITCH``,
``SPARE_FOCUS_FLOPS``), and these replace the grid places within half a grid pitch. At the peak unit these groups
follow its result and search-control registers, which stand in the band at the channel's north mouth, so the finer
pitch does not crowd the channel itself. Spare
flip-flops keep release 1.5's rule: non-scan, on their domain's clock net ahead of the tree, on no chain.

The plan is judged by one figure on the routed layout, at release 1.6's measured wire value of 0.3 fF per um of
Manhattan distance: for each flip-flop of the register side and of the peak unit, the free spare logic cells within
the slew reach of its output, and the reach of the drive-4 repeaters, against release 1.5's (``make
compact-peak-reach``, runs/compact_peak.rst).

Global route. All 32 PEAK nets leave the peak unit through the channel's north mouth, which release 1.5 ends global
routing with 11 tracks over. The respin's netlist and spare plan were therefore routed globally on three placement
draws before the spare plan and the macro places were fixed (``make compact-peak-trial``), against release 1.5's
figures at that mouth and above replay hi's corner. Had the overflow there risen, the peak unit's result stage and
the PEAK registers would have been placed at the mouth by a region; it did not rise, and no region is set. The bar
of section Compact derivative stays: detailed routing starts with no global-route overflow, and a miss is listed
with its figure and cause (runs/compact_peak.rst and the README).

Verification. The patched bench (PEAK after every search of every run, the reads aimed at a window's end, MISSES
saturation and ABORTS at the clearing edge) runs on the RTL, the synthesized netlist and the routed netlist.
Synthesis is checked for equivalence with the patched RTL. Scan shift through every chain, the scan chain
description, four-state reset, the timing loop, the floorplan check and the hand-off checks are release 1.5's. The
MISSES saturation run lasts about 2.6 million ``clk_smp`` cycles, since its case allows 40 cycles for each of its
65,539 late descriptors, so its time on the routed netlist was measured inside sign-off's own gate simulation from
every start, and the configuration's patience covers the slowest start by half again (runs/compact_peak.rst).

Unchanged. Every target is the base grade's and the derivative's (section Compact derivative, Unchanged), with the
die at most 3,000,000 um2.

Release 1.8. The mended RTL (compact_peak/rtl.patch: the early late judgement of section Descriptor, the preamble
skip of section Tracker, Burst order, and the slip flag's direction) is laid out anew in the same slot with the
same plan and two changes of the layout settings. scan_clk is balanced over every sink of the three trees
(flow/scan_clock_sinks.tcl, section Clocks, modes and resets). The foot of the channel between replay hi and FIFO lo,
250 um high, takes buffers only (``SOUTH_POCKET``): without it the mended netlist drew the correlator's delay line
and peak logic, the tracker control and the scheduler deep into that channel, and their wires overflowed its north
mouth by some hundreds of tracks on most placement draws (runs/release18.rst). Release 1.7's layout stays as it was
released, at its own commit.

Release 1.9. The late judgement of section Descriptor covers every state of the correlator, with the tap unit's
remaining cycles when the correlator is idle (compact_peak/rtl.patch), and the design is laid out anew in the same
slot with release 1.8's plan and settings (runs/release19.rst). Release 1.8's layout stays as it was released, at its
own commit.
