module symbol_checker (
    input  logic        clk_fec,
    input  logic        rst_fec_n,
    input  logic        rst_smp_n,
    input  logic        run,
    input  logic [8:0]  ready_chance,
    input  logic        streaming,
    input  logic        sym_valid,
    input  logic [31:0] sym_data,
    output logic        sym_ready,
    output logic        done
);

    localparam int MAXIMUM = 256;
    localparam int MAXIMUM_DECISIONS = 4096;
    localparam logic [15:0] SIGNS = 16'h1;
    localparam logic [15:0] CUT = 16'h2;
    localparam logic [15:0] FLUSH_ABORT = 16'h4;
    localparam logic [15:0] SEGMENT = 16'h8;
    localparam logic [15:0] SLIP_COUNT = 16'h10;
    localparam logic [15:0] CUT_UNPUBLISHED = 16'h20;
    localparam real FEC_PERIOD = 11.904;
    // a burst whose last word left this close to rst_fec_n may still be listed on the write side
    localparam real LISTED_WINDOW = 16 * FEC_PERIOD;
    // the read side closes within 3 clk_fec edges of rst_smp_n, and opens 24 edges after rst_fec_n at the earliest
    localparam int FLUSH_EDGES = 3;
    localparam int CLOSED_EDGES = 24;
    localparam int UNIQUE_SYMBOLS = 16;
    // the output is judged to stream once sym_ready has been held high this many edges
    localparam int HELD_EDGES = 4;
    // data rate: the header and unique word leave a backlog that drains over several hundred symbols,
    // so the rate is taken over the tail of long bursts only
    localparam int RATE_LENGTH = 768;
    localparam int RATE_TAIL = 384;

    typedef enum {NORMAL, SMP_FLUSH, FEC_ABORTS} mode_t;

    logic [255:0] records [0:MAXIMUM];
    logic [31:0]  decisions [0:MAXIMUM_DECISIONS - 1];
    int           segment_of [0:MAXIMUM];
    int           count;
    string        test_name;

    // position in the expected words
    mode_t        mode;
    int           record;
    int           position;
    bit           second;
    int           resets_seen;
    int           fec_resets;
    realtime      last_complete_time;
    int           flush_edges;
    bit           partial;
    int           first_allowed;
    int           next_abort;

    // port behaviour
    int           release_edges;
    int           known_words;
    int           ready_edges;
    int           bubbles;
    string        first_bubble;
    bit           held_valid;
    logic [31:0]  held_data;
    int           ready_run;
    bit           ready_force;
    int unsigned  random;

    // data rate
    real          sum_x;
    real          sum_y;
    real          sum_xy;
    real          sum_xx;
    int           samples;
    realtime      first_data_time;
    realtime      reference_time;
    real          rate_symbols;
    real          rate_time;
    int           rate_bursts;

    // timing and scale
    int           mu_worst;
    int           mu_errors [0:15];
    int           lanes_seen [0:3];
    int           slips_seen;
    int           slips_expected;
    int           burst_slips_seen;
    int           burst_slips_expected;
    int           previous_lane;
    int           previous_mu;
    longint       magnitude_sum;
    int           magnitude_count;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        for (int index = 0; index <= MAXIMUM; index++) begin
            records[index] = '1;
        end
        $readmemh({"tests/cases/", test_name, "/expect.hex"}, records);
        $readmemh({"tests/cases/", test_name, "/decisions.hex"}, decisions);
        count = 0;
        while (records[count] != '1) begin
            segment_of[count] = (count == 0 ? 0 : segment_of[count - 1]) + ((flags_of(count) & SEGMENT) != 0 ? 1 : 0);
            count++;
        end
        mode = NORMAL;
        record = 0;
        position = 0;
        resets_seen = 0;
        fec_resets = 0;
        last_complete_time = -1.0e9;
        release_edges = 0;
        known_words = 0;
        ready_edges = 0;
        bubbles = 0;
        held_valid = 0;
        ready_run = 0;
        ready_force = 0;
        random = bench_random::seeded(32'hfec);
        sym_ready = 0;
        rate_symbols = 0;
        rate_time = 0;
        rate_bursts = 0;
        mu_worst = 0;
        for (int index = 0; index < 16; index++) begin
            mu_errors[index] = 0;
        end
        slips_seen = 0;
        slips_expected = 0;
        for (int lane = 0; lane < 4; lane++) begin
            lanes_seen[lane] = 0;
        end
        done = (count == 0);
    end

    function automatic logic [31:0] header_of(int index);
        return records[index][255:224];
    endfunction

    function automatic logic [31:0] mask_of(int index);
        return records[index][223:192];
    endfunction

    function automatic logic [31:0] alternative_of(int index);
        return records[index][191:160];
    endfunction

    function automatic int count_of(int index);
        return int'(records[index][159:144]);
    endfunction

    function automatic logic [15:0] flags_of(int index);
        return records[index][143:128];
    endfunction

    function automatic int decision_of(int index, int symbol);
        logic [31:0] word;
        word = decisions[int'(records[index][127:96]) + symbol / 16];
        return int'(word[2 * (symbol % 16) +: 2]);
    endfunction

    // true peak of a symbol on air, raw samples modulo 4 in Q2.24
    function automatic logic [25:0] peak_of(int index, int symbol);
        logic [63:0] position;
        position = 64'(records[index][95:64]) + 64'(signed'(symbol)) * 64'(records[index][63:32]);
        return position[25:0];
    endfunction

    // soft symbols are 16 times the sample scale, so 16 times the amplitude on air
    function automatic int scale_of(int index);
        return int'(records[index][31:0]);
    endfunction

    function automatic int lane_of(logic [25:0] peak);
        return (int'(peak[25:24]) + 3) % 4;
    endfunction

    // mu is judged against the symbol's true fractional position within a tolerance in sixteenths of a sample;
    // the tracker's own position is then the true one moved by the mu error, which gives its lane
    function automatic int tolerance_of(int index);
        return int'(flags_of(index)[11:8]);
    endfunction

    function automatic string describe(logic [31:0] word);
        if (word[31]) begin
            return $sformatf("header %08h (miss %b abort %b flag28 %b seq %0d terminal %0d timing %0d angle %02h)",
                             word, word[30], word[29], word[28], word[27:24], word[23:16], $signed(word[15:8]),
                             word[7:0]);
        end
        return $sformatf("symbol %08h (last %b unique %b slip %b mu %0d Q %0d I %0d)", word, word[30], word[29],
                         word[28], word[27:24], $signed(word[23:12]), $signed(word[11:0]));
    endfunction

    task automatic fail(string reason);
        $display("BENCH FAIL symbols at %t, record %0d word %0d: %s", $realtime, record, position, reason);
        $finish;
        wait (1'b0);
    endtask

    task automatic complete_record();
        real period;
        slips_seen += burst_slips_seen;
        slips_expected += burst_slips_expected;
        // a wrap can move across either end of the burst, so the count may differ by one at each end
        if (position > count_of(record) && (flags_of(record) & SLIP_COUNT) != 0 &&
            (burst_slips_seen > burst_slips_expected + 2 || burst_slips_seen + 2 < burst_slips_expected)) begin
            fail($sformatf("%0d slips in the burst, %0d expected", burst_slips_seen, burst_slips_expected));
        end
        burst_slips_seen = 0;
        burst_slips_expected = 0;
        if (position > count_of(record) && magnitude_count > 0 &&
            (20 * magnitude_sum < 19 * magnitude_count * scale_of(record) ||
             20 * magnitude_sum > 21 * magnitude_count * scale_of(record))) begin
            fail($sformatf("mean soft magnitude %0d, %0d expected within 5%%", magnitude_sum / magnitude_count,
                           scale_of(record)));
        end
        magnitude_count = 0;
        if (samples >= 64) begin
            period = (samples * sum_xy - sum_x * sum_y) / (samples * sum_xx - sum_x * sum_x);
            rate_symbols += samples;
            rate_time += samples * period;
            rate_bursts++;
            $display("sym   %t: burst %0d delivered its last %0d data symbols at %.3f Mbaud, %.3f Mbaud first to last",
                     $realtime, record, samples, 1000.0 / period, 1000.0 * (count_of(record) - 17) /
                     ($realtime - first_data_time));
        end
        samples = 0;
        last_complete_time = $realtime;
        record++;
        position = 0;
        done = (record == count);
    endtask

    task automatic check_header(logic [31:0] word);
        string choice;
        if (record >= count) begin
            fail($sformatf("unexpected word after the last burst: %s", describe(word)));
        end
        if (segment_of[record] > resets_seen) begin
            fail($sformatf("%s, but the next burst follows an rst_smp_n that has not happened", describe(word)));
        end
        if (!word[31]) begin
            fail($sformatf("%s, expected %s", describe(word), describe(header_of(record))));
        end
        // a burst cut before its header was published has the abort header in the reserved entry
        if ((flags_of(record) & CUT) != 0 && is_abort(word, record)) begin
            $display("sym   %t: burst %0d cut before its header was published, %s ok", $realtime, record,
                     describe(word));
            position = 1;
            complete_record();
            return;
        end
        if ((flags_of(record) & CUT_UNPUBLISHED) != 0) begin
            fail($sformatf("%s: the burst was to be cut with its header unpublished, so an abort header expected",
                           describe(word)));
        end
        if ((word & mask_of(record)) != (header_of(record) & mask_of(record)) &&
            (word & mask_of(record)) != (alternative_of(record) & mask_of(record))) begin
            fail($sformatf("%s, expected %s under mask %08h", describe(word), describe(header_of(record)),
                           mask_of(record)));
        end
        second = (word & mask_of(record)) != (header_of(record) & mask_of(record));
        choice = second ? " (second choice: decisions and timing not judged)" : "";
        $display("sym   %t: burst %0d %s ok%s", $realtime, record, describe(word), choice);
        samples = 0;
        magnitude_sum = 0;
        magnitude_count = 0;
        burst_slips_seen = 0;
        burst_slips_expected = 0;
        sum_x = 0;
        sum_y = 0;
        sum_xy = 0;
        sum_xx = 0;
        // the header is published after the unique-word check, so its 16 symbols are in the FIFO behind it
        known_words = count_of(record) >= UNIQUE_SYMBOLS ? UNIQUE_SYMBOLS : 0;
        if (count_of(record) == 0) begin
            complete_record();
        end
        else begin
            position = 1;
        end
    endtask

    function automatic bit is_abort(logic [31:0] word, int index);
        return word[31] && word[29] && !word[28] && word[15:0] == 0 && word[27:16] == header_of(index)[27:16];
    endfunction

    task automatic check_symbol(logic [31:0] word);
        int symbol;
        int expected;
        real x;
        real y;
        symbol = position - 1;
        if (word[31]) begin
            if (word[29] && word[27:24] == header_of(record)[27:24] && (flags_of(record) & CUT) != 0) begin
                if (!is_abort(word, record)) begin
                    fail($sformatf("%s: abort with sequence %0d, terminal %0d, bits 28 and 15:0 zero expected",
                                   describe(word), header_of(record)[27:24], header_of(record)[23:16]));
                end
                $display("sym   %t: burst %0d cut after %0d of %0d symbols, %s ok", $realtime, record, symbol,
                         count_of(record), describe(word));
                samples = 0;
                complete_record();
                return;
            end
            fail($sformatf("%s where symbol %0d of %0d was expected", describe(word), symbol, count_of(record)));
        end
        if (word[30] != (symbol == count_of(record) - 1) || word[29] != (symbol < 16)) begin
            fail($sformatf("%s is symbol %0d of %0d, flags last %b unique %b expected", describe(word), symbol,
                           count_of(record), symbol == count_of(record) - 1, symbol < 16));
        end
        if ((flags_of(record) & SIGNS) != 0 && !second) begin
            expected = decision_of(record, symbol);
            if (word[11] != expected[0] || word[23] != expected[1]) begin
                fail($sformatf("%s is symbol %0d, decision I %s Q %s expected", describe(word), symbol,
                               expected[0] ? "negative" : "positive", expected[1] ? "negative" : "positive"));
            end
            check_timing(word, symbol);
            check_scale(word, symbol);
        end
        if (symbol == 16) begin
            first_data_time = $realtime;
        end
        if (count_of(record) >= 16 + RATE_LENGTH && symbol >= count_of(record) - RATE_TAIL) begin
            if (samples == 0) begin
                reference_time = $realtime;
            end
            x = symbol;
            y = $realtime - reference_time;
            sum_x += x;
            sum_y += y;
            sum_xy += x * y;
            sum_xx += x * x;
            samples++;
        end
        position++;
        if (position > count_of(record)) begin
            if ((flags_of(record) & CUT) != 0) begin
                fail("the burst was expected to be cut by the replay lag but was delivered whole");
            end
            if (count_of(record) > 16) begin
                $display("sym   %t: burst %0d all %0d symbols ok", $realtime, record, count_of(record));
            end
            complete_record();
        end
    endtask

    task automatic check_timing(logic [31:0] word, int symbol);
        logic [25:0] peak;
        logic [25:0] previous;
        int          error;
        int          estimate;
        int          lane;
        bit          slip;
        if (tolerance_of(record) == 0) begin
            return;
        end
        peak = peak_of(record, symbol);
        previous = peak_of(record, symbol - 1);
        error = (int'(word[27:24]) - int'(peak[23:20]) + 24) % 16 - 8;
        estimate = (int'(peak[25:20]) + error + 64) % 64;
        lane = lane_of(26'(estimate) << 20);
        if (error > tolerance_of(record) || error < -tolerance_of(record)) begin
            fail($sformatf("%s is symbol %0d, whose peak lies at %.3f samples modulo 4: mu %0d expected",
                           describe(word), symbol, real'(peak) / 16777216.0, peak[23:20]));
        end
        mu_errors[error + 8]++;
        if (error > mu_worst || -error > mu_worst) begin
            mu_worst = error < 0 ? -error : error;
        end
        burst_slips_expected += lane_of(peak) < lane_of(previous);
        burst_slips_seen += word[28];
        if (symbol > 0 && word[27:24] != 0 && word[27:24] != 15 && previous_mu != 0 && previous_mu != 15) begin
            slip = lane < previous_lane;
            lanes_seen[lane]++;
            if (word[28] != slip) begin
                fail($sformatf("%s is symbol %0d, the tracker's lane %0d after lane %0d: slip %b expected",
                               describe(word), symbol, lane, previous_lane, slip));
            end
        end
        previous_lane = lane;
        previous_mu = int'(word[27:24]);
    endtask

    task automatic check_scale(logic [31:0] word, int symbol);
        int magnitude_i;
        int magnitude_q;
        magnitude_i = int'($signed(word[11:0]));
        magnitude_q = int'($signed(word[23:12]));
        magnitude_i = magnitude_i < 0 ? -magnitude_i : magnitude_i;
        magnitude_q = magnitude_q < 0 ? -magnitude_q : magnitude_q;
        if (scale_of(record) == 0) begin
            return;
        end
        if (5 * magnitude_i < 3 * scale_of(record) || 5 * magnitude_i > 7 * scale_of(record) ||
            5 * magnitude_q < 3 * scale_of(record) || 5 * magnitude_q > 7 * scale_of(record)) begin
            fail($sformatf("%s is symbol %0d, I and Q within 40%% of %0d expected", describe(word), symbol,
                           scale_of(record)));
        end
        magnitude_sum += magnitude_i + magnitude_q;
        magnitude_count += 2;
    endtask

    task automatic check_abort(logic [31:0] word);
        int target;
        if (!word[31]) begin
            fail($sformatf("%s after rst_fec_n, before the next header", describe(word)));
        end
        if (word[29]) begin
            if (next_abort < 0) begin
                for (int index = first_allowed; index <= record && index < count; index++) begin
                    if (header_of(index)[27:24] == word[27:24]) begin
                        next_abort = index;
                        break;
                    end
                end
                if (next_abort < 0) begin
                    fail($sformatf("%s after rst_fec_n, expected an abort from burst %0d or %0d", describe(word),
                                   first_allowed, record));
                end
            end
            if (next_abort >= count || !is_abort(word, next_abort)) begin
                fail($sformatf("%s after rst_fec_n, expected the abort of burst %0d", describe(word), next_abort));
            end
            $display("sym   %t: burst %0d %s after the flush ok", $realtime, next_abort, describe(word));
            next_abort++;
            if (next_abort == count) begin
                record = count;
                position = 0;
                mode = NORMAL;
                done = 1;
            end
            return;
        end
        target = next_abort < 0 ? record : next_abort;
        if (partial && target <= record) begin
            fail($sformatf("%s, but burst %0d was cut by rst_fec_n and has no abort header", describe(word),
                           record));
        end
        for (int index = target; index < count; index++) begin
            if ((flags_of(index) & FLUSH_ABORT) != 0 && int'(flags_of(index)[7:4]) == fec_resets) begin
                fail($sformatf("%s, but burst %0d was in the FIFO at rst_fec_n and has no abort header",
                               describe(word), index));
            end
        end
        record = target;
        position = 0;
        mode = NORMAL;
        check_header(word);
    endtask

    task automatic take(logic [31:0] word);
        case (mode)
            FEC_ABORTS: check_abort(word);
            default: begin
                if (position == 0) begin
                    check_header(word);
                end
                else begin
                    check_symbol(word);
                end
            end
        endcase
    endtask

    // a reset of clk_smp flushes the FIFO: words before sym_valid falls are old, the rest start a new segment
    always @(negedge rst_smp_n) begin
        if (run) begin
            known_words = 0;
            mode = SMP_FLUSH;
            flush_edges = 0;
            held_valid = 0;
            $display("sym   %t: rst_smp_n asserted at burst %0d word %0d", $realtime, record, position);
        end
    end

    // a burst stays listed until its abort header is delivered, so a second flush starts again from the
    // first abort not yet taken
    always @(negedge rst_fec_n) begin
        if (run) begin
            held_valid = 0;
            known_words = 0;
            if (mode == FEC_ABORTS) begin
                if (next_abort >= 0) begin
                    record = next_abort;
                    first_allowed = next_abort;
                    partial = 0;
                end
            end
            else begin
                partial = position > 0;
                first_allowed = record;
                if (record > 0 && $realtime - last_complete_time < LISTED_WINDOW) begin
                    first_allowed = record - 1;
                end
            end
            next_abort = -1;
            fec_resets++;
            mode = FEC_ABORTS;
            $display("sym   %t: rst_fec_n asserted at burst %0d word %0d", $realtime, record, position);
            #1;
            if (sym_valid !== 1'b0) begin
                fail("sym_valid did not fall at once with rst_fec_n");
            end
        end
    end

    always @(posedge rst_fec_n) begin
        if (run) begin
            release_edges = CLOSED_EDGES;
            ready_force = 1;
            sym_ready = 1'b1;
        end
    end

    always @(posedge clk_fec) begin
        if (run) begin
            if (!rst_fec_n && sym_valid !== 1'b0) begin
                fail("sym_valid high during rst_fec_n");
            end
            if (release_edges > 0) begin
                if (sym_valid !== 1'b0) begin
                    fail($sformatf("sym_valid high at edge %0d after rst_fec_n ended",
                                   CLOSED_EDGES + 1 - release_edges));
                end
                release_edges--;
            end
            if (held_valid && (sym_valid !== 1'b1 || sym_data !== held_data)) begin
                fail($sformatf("word changed from %08h to %08h (valid %b) while sym_ready was low", held_data,
                               sym_data, sym_valid));
            end
            if (mode == SMP_FLUSH) begin
                if (!sym_valid) begin
                    while (record < count && segment_of[record] <= resets_seen) begin
                        record++;
                    end
                    resets_seen++;
                    position = 0;
                    mode = NORMAL;
                    done = (record == count);
                    $display("sym   %t: FIFO flushed, next burst %0d", $realtime, record);
                end
                else begin
                    flush_edges++;
                    if (flush_edges > FLUSH_EDGES) begin
                        fail($sformatf("sym_valid still high %0d clk_fec edges after rst_smp_n", FLUSH_EDGES));
                    end
                end
            end
            // with sym_ready held high a word moves on every edge while the FIFO has words; the bench knows of
            // the unique-word symbols behind a header, and the top reports the misses at the end of the run
            ready_edges = sym_ready ? ready_edges + 1 : 0;
            if (streaming && sym_valid !== 1'b1 && ready_edges > HELD_EDGES && known_words > 0) begin
                if (bubbles == 0) begin
                    first_bubble = $sformatf("%t, burst %0d after unique-word symbol %0d", $realtime, record,
                                             UNIQUE_SYMBOLS - known_words);
                end
                bubbles++;
            end
            if (sym_valid === 1'b1 && sym_ready) begin
                if (known_words > 0) begin
                    known_words--;
                end
                take(sym_data);
            end
            else if (sym_valid !== 1'b0 && sym_valid !== 1'b1 && rst_fec_n) begin
                fail("sym_valid unknown");
            end
            held_valid = (sym_valid === 1'b1) && !sym_ready && mode != SMP_FLUSH;
            held_data = sym_data;
        end
    end

    // ready pattern: runs of one to six cycles at the chosen chance of being high
    always @(posedge clk_fec) begin
        #1;
        if (ready_force) begin
            ready_force = 0;
        end
        else if (ready_run > 0) begin
            ready_run--;
        end
        else begin
            random = bench_random::step(random);
            sym_ready = ready_chance >= 256 || (random % 256) < ready_chance;
            ready_run = (random >> 8) % 6;
        end
    end

endmodule
