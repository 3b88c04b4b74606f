module trk_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] sample_count,
    input  logic [23:0] cfg_sps,
    input  logic [15:0] cfg_unique_word0,
    input  logic [15:0] cfg_unique_word1,
    input  logic [15:0] cfg_unique_word2,
    input  logic [15:0] cfg_unique_word3,

    input  logic        result_valid,
    output logic        result_ready,
    input  logic [3:0]  result_sequence,
    input  logic [7:0]  result_terminal,
    input  logic [1:0]  result_unique_word,
    input  logic [9:0]  result_length,
    input  logic        result_hit,
    input  logic        result_late,
    input  logic [15:0] result_nominal,
    input  logic [7:0]  result_timing,
    input  logic [15:0] result_angle,
    input  logic [31:0] result_chips,

    output logic        replay_read_enable,
    output logic [8:0]  replay_read_address,

    output logic        drift_read_enable,
    output logic [7:0]  drift_read_address,
    input  logic [31:0] drift_read_data,
    output logic        writeback_valid,
    input  logic        writeback_ready,
    output logic [7:0]  writeback_terminal,
    output logic [31:0] writeback_data,

    output logic        burst_valid,
    input  logic        burst_ready,
    output logic [3:0]  burst_sequence,
    output logic [7:0]  burst_terminal,
    output logic        burst_hit,
    output logic        burst_late,
    output logic [7:0]  burst_timing,
    output logic [7:0]  burst_angle,
    output logic [15:0] burst_unique_word,
    output logic [9:0]  burst_length,

    output logic        symbol_valid,
    output logic        symbol_last,
    output logic        symbol_unique,
    output logic        symbol_slip,
    output logic [3:0]  symbol_mu,
    input  logic        symbol_room,
    output logic        burst_cut,
    input  logic        format_flush,
    input  logic        unique_word_done,
    input  logic        unique_word_pass,
    output logic        tracker_busy,

    output logic        load,
    output logic [17:0] position_start,
    output logic [15:0] drift_start,
    output logic [16:0] frequency_start,
    output logic        sample_valid,
    output logic        nco_step,
    input  logic        strobe_next,
    input  logic        slip,
    input  logic [3:0]  mu,
    output logic        phase_advance,
    output logic        detect_valid,
    output logic        known,
    output logic        known_bit,
    output logic        seed,
    output logic        seed_last,
    input  logic [15:0] drift_final,
    input  logic [15:0] frequency_final
);

    // a replay cycle is read only this far behind the sample counter, so its write has reached the macro
    localparam logic [15:0] REPLAY_MARGIN = 16'd6;
    localparam logic [15:0] LAG_LIMIT = 16'd500;
    // last strobe to last loop update, unless the next burst starts sooner
    localparam logic [3:0]  DRAIN_CYCLES = 4'd9;
    // counted from the cycle after the last strobe: that symbol reads the carrier phase two cycles later, and is
    // output seven cycles later, so a header may rise at six
    localparam logic [2:0]  PHASE_READ = 3'd2;
    localparam logic [2:0]  SYMBOL_OUT = 3'd6;
    localparam logic [10:0] PREAMBLE = 11'd64;
    localparam logic [10:0] PREAMBLE_AND_UNIQUE = 11'd80;
    // without the formatter's header, replay stops here, short of the first symbol that is output
    localparam logic [10:0] HEADER_DEADLINE = 11'd48;

    typedef enum logic [2:0] {
        SETUP_IDLE,
        SETUP_MISS,
        SETUP_SEED,
        SETUP_WAIT,
        SETUP_PREPARE,
        SETUP_LOAD
    } setup_state_t;

    typedef enum logic [1:0] {
        CLOSE_IDLE,
        CLOSE_DRAIN,
        CLOSE_UNIQUE
    } close_state_t;

    setup_state_t setup_state;
    close_state_t close_state;

    // next burst, also the header
    logic [3:0]  next_sequence;
    logic [7:0]  next_terminal;
    logic [15:0] next_unique_word;
    logic [9:0]  next_length;
    logic        next_hit;
    logic        next_late;
    logic [15:0] next_nominal;
    logic [7:0]  next_timing;
    logic [15:0] next_angle;
    logic [31:0] next_chips;

    logic        reading;
    logic        running;
    logic        header_due;
    logic        header_taken;
    logic        kill;
    logic        last_strobe;
    logic        finish;
    logic        drop_tail;
    logic [2:0]  since_last;
    logic        result_take;
    logic        prepare;
    logic [10:0] symbol_index;
    logic [10:0] symbols_left;

    assign result_ready = (setup_state == SETUP_IDLE) && !burst_valid && !header_due;
    assign result_take = result_valid && result_ready;
    assign prepare = (setup_state == SETUP_PREPARE);
    assign load = (setup_state == SETUP_LOAD) && (since_last >= PHASE_READ);

    always_ff @(posedge clk) begin
        if (result_take) begin
            next_sequence <= result_sequence;
            next_terminal <= result_terminal;
            next_length <= result_length;
            next_hit <= result_hit;
            next_late <= result_late;
            next_nominal <= result_nominal;
            next_timing <= result_timing;
            next_angle <= result_angle;
            next_chips <= result_chips;
            case (result_unique_word)
                2'd0: next_unique_word <= cfg_unique_word0;
                2'd1: next_unique_word <= cfg_unique_word1;
                2'd2: next_unique_word <= cfg_unique_word2;
                default: next_unique_word <= cfg_unique_word3;
            endcase
        end
    end

    assign burst_sequence = next_sequence;
    assign burst_terminal = next_terminal;
    assign burst_hit = next_hit;
    assign burst_late = next_late;
    assign burst_timing = next_timing;
    assign burst_angle = next_angle[15:8];
    assign burst_unique_word = next_unique_word;
    assign burst_length = next_length;

    // closing burst
    logic [7:0]  active_terminal;
    logic [7:0]  closing_terminal;
    logic [31:0] closing_word;
    logic        closing_seen;
    logic        closing_passed;
    logic [3:0]  drain_count;
    logic        closing_capture;
    logic        closing_flush;
    logic        writeback_capture;
    logic        same_terminal;
    logic        unique_seen;
    logic        unique_passed;
    logic        unique_for_closing;
    logic        unique_for_running;

    assign same_terminal = (close_state != CLOSE_IDLE) && (closing_terminal == next_terminal);
    assign closing_capture = (close_state == CLOSE_DRAIN) && ((drain_count == 4'd1) || prepare);
    assign closing_flush = format_flush && (close_state != CLOSE_IDLE);
    assign writeback_capture = (close_state == CLOSE_UNIQUE) && closing_seen && closing_passed && !closing_flush;
    assign unique_for_closing = unique_word_done && (close_state != CLOSE_IDLE) && !closing_seen;
    assign unique_for_running = unique_word_done && !unique_for_closing && header_taken
                             && (symbol_index >= PREAMBLE_AND_UNIQUE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_state <= CLOSE_IDLE;
            drain_count <= 4'd0;
            closing_seen <= 1'b0;
            closing_passed <= 1'b0;
        end else if (finish) begin
            close_state <= CLOSE_DRAIN;
            drain_count <= DRAIN_CYCLES;
            closing_seen <= unique_seen || unique_for_running;
            closing_passed <= unique_seen ? unique_passed : unique_word_pass;
        end else if (closing_flush) begin
            close_state <= CLOSE_IDLE;
        end else begin
            if (unique_for_closing) begin
                closing_seen <= 1'b1;
                closing_passed <= unique_word_pass;
            end
            case (close_state)
                CLOSE_DRAIN: begin
                    drain_count <= drain_count - 4'd1;
                    if (closing_capture) begin
                        close_state <= CLOSE_UNIQUE;
                    end
                end
                CLOSE_UNIQUE: begin
                    if (closing_seen) begin
                        close_state <= CLOSE_IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            closing_terminal <= active_terminal;
        end
        if (closing_capture) begin
            closing_word <= {frequency_final, drift_final};
        end
    end

    // write-back register; a seed read of its terminal is forwarded from it until the table has it
    logic [7:0]  writeback_address;
    logic        forward_seed;
    logic        forward_now;

    assign writeback_terminal = writeback_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
        end else if (writeback_capture) begin
            writeback_valid <= 1'b1;
        end else if (writeback_ready) begin
            writeback_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (writeback_capture) begin
            writeback_address <= closing_terminal;
            writeback_data <= closing_word;
        end
    end

    assign forward_now = (writeback_valid && (writeback_address == result_terminal))
                      || (writeback_capture && (closing_terminal == result_terminal));

    // seed read
    logic [2:0]  seed_pipe;
    logic [31:0] seed_word;
    logic [31:0] seed_choice;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drift_read_enable <= 1'b0;
            seed_pipe <= 3'd0;
        end else begin
            drift_read_enable <= result_take && result_hit && !forward_now;
            seed_pipe <= {seed_pipe[1:0], drift_read_enable};
        end
    end

    assign drift_read_address = next_terminal;

    always_ff @(posedge clk) begin
        if (seed_pipe[2]) begin
            seed_word <= drift_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_seed <= 1'b0;
        end else if (result_take) begin
            forward_seed <= forward_now;
        end else if (writeback_capture && (closing_terminal == next_terminal) && (setup_state != SETUP_IDLE)) begin
            forward_seed <= 1'b1;
        end
    end

    // start point
    logic signed [24:0] start_offset;
    logic [15:0]        start_cycle;

    always_ff @(posedge clk) begin
        start_offset <= (25'(signed'(next_timing)) <<< 16) + 25'(cfg_sps >> 1) - 25'sd65536;
        start_cycle <= next_nominal + 16'(start_offset >>> 18);
        position_start <= start_offset[17:0];
    end

    // seed word and start frequency
    logic [31:0]        seed_selected;
    logic signed [15:0] stored_frequency;
    logic signed [15:0] coarse_frequency;
    logic signed [14:0] frequency_wrap;

    always_comb begin
        if (same_terminal && closing_passed) begin
            seed_choice = (close_state == CLOSE_DRAIN) ? {frequency_final, drift_final} : closing_word;
        end else if (forward_seed) begin
            seed_choice = writeback_data;
        end else begin
            seed_choice = seed_word;
        end
    end

    always_ff @(posedge clk) begin
        if (prepare) begin
            seed_selected <= seed_choice;
        end
    end

    always_comb begin
        stored_frequency = signed'(seed_selected[31:16]);
        coarse_frequency = signed'(next_angle + 16'd1) >>> 1;
        frequency_wrap = 15'(coarse_frequency - stored_frequency);
        frequency_start = 17'(stored_frequency) + 17'(frequency_wrap);
    end

    assign drift_start = seed_selected[15:0];

    // burst setup; replay starts once the burst before has strobed its last symbol, the loops load once that
    // symbol has read the carrier phase, and a terminal that follows itself waits for its unique-word outcome
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_state <= SETUP_IDLE;
        end else begin
            case (setup_state)
                SETUP_IDLE: begin
                    if (result_take) begin
                        setup_state <= result_hit ? SETUP_SEED : SETUP_MISS;
                    end
                end
                SETUP_MISS: begin
                    if (burst_valid && burst_ready) begin
                        setup_state <= SETUP_IDLE;
                    end
                end
                SETUP_SEED: begin
                    if (seed_pipe[2] || (seed_pipe == 3'd0 && !drift_read_enable)) begin
                        setup_state <= SETUP_WAIT;
                    end
                end
                SETUP_WAIT: begin
                    if (!reading && !running && !(same_terminal && !closing_seen)) begin
                        setup_state <= SETUP_PREPARE;
                    end
                end
                SETUP_PREPARE: begin
                    setup_state <= SETUP_LOAD;
                end
                default: begin
                    if (load) begin
                        setup_state <= SETUP_IDLE;
                    end
                end
            endcase
        end
    end

    // headers
    logic symbols_out;

    assign symbols_out = !reading && !running && (since_last >= SYMBOL_OUT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_valid <= 1'b0;
            header_due <= 1'b0;
            header_taken <= 1'b0;
        end else begin
            if (burst_valid && burst_ready) begin
                burst_valid <= 1'b0;
            end else if (header_due && since_last >= SYMBOL_OUT) begin
                burst_valid <= 1'b1;
            end else if (setup_state == SETUP_MISS && symbols_out && !header_due) begin
                burst_valid <= 1'b1;
            end
            if (load) begin
                header_due <= 1'b1;
            end else if (header_due && since_last >= SYMBOL_OUT) begin
                header_due <= 1'b0;
            end
            if (prepare || kill) begin
                header_taken <= 1'b0;
            end else if (burst_valid && burst_ready && next_hit) begin
                header_taken <= 1'b1;
            end
        end
    end

    // replay reads
    logic [15:0] read_cycle;
    logic [15:0] lag;
    logic        read_allowed;
    logic [2:0]  read_pipe;
    logic        primed;
    logic        cut_due;
    logic        flush_due;

    assign lag = sample_count - read_cycle;
    assign read_allowed = reading && symbol_room && (lag >= REPLAY_MARGIN) && (lag < LAG_LIMIT)
                       && (header_taken || symbol_index < HEADER_DEADLINE);
    assign cut_due = running && (lag >= LAG_LIMIT) && header_taken;
    assign flush_due = format_flush && header_taken && running;
    assign kill = cut_due || flush_due;
    assign last_strobe = strobe_next && (symbols_left == 11'd1);
    assign finish = last_strobe && !kill;

    always_ff @(posedge clk) begin
        if (prepare) begin
            read_cycle <= start_cycle;
        end else if (read_allowed) begin
            read_cycle <= read_cycle + 16'd1;
        end
        replay_read_address <= read_cycle[8:0];
    end

    // a new burst's replay starts with the reads of the last one still in flight, so those are dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_read_enable <= 1'b0;
            read_pipe <= 3'd0;
            primed <= 1'b0;
            burst_cut <= 1'b0;
        end else begin
            replay_read_enable <= read_allowed && !kill;
            if (kill || prepare) begin
                read_pipe <= 3'd0;
            end else begin
                read_pipe <= {read_pipe[1:0], replay_read_enable};
            end
            if (prepare) begin
                primed <= 1'b0;
            end else if (sample_valid) begin
                primed <= 1'b1;
            end
            burst_cut <= cut_due && !format_flush;
        end
    end

    assign sample_valid = read_pipe[2];
    assign nco_step = sample_valid && primed && running;

    // symbol count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            running <= 1'b0;
            symbol_index <= 11'd0;
            symbols_left <= 11'd0;
            since_last <= SYMBOL_OUT;
        end else if (kill) begin
            reading <= 1'b0;
            running <= 1'b0;
            symbol_index <= 11'd0;
            since_last <= SYMBOL_OUT;
        end else begin
            if (prepare) begin
                reading <= 1'b1;
                symbol_index <= 11'd0;
                symbols_left <= PREAMBLE_AND_UNIQUE + 11'(next_length);
            end else if (strobe_next) begin
                symbol_index <= symbol_index + 11'd1;
                symbols_left <= symbols_left - 11'd1;
            end
            if (load) begin
                running <= 1'b1;
            end else if (last_strobe) begin
                reading <= 1'b0;
                running <= 1'b0;
            end
            if (last_strobe) begin
                since_last <= 3'd0;
            end else if (since_last != SYMBOL_OUT) begin
                since_last <= since_last + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unique_seen <= 1'b0;
            unique_passed <= 1'b0;
        end else if (prepare) begin
            unique_seen <= 1'b0;
            unique_passed <= 1'b0;
        end else if (unique_for_running) begin
            unique_seen <= 1'b1;
            unique_passed <= unique_word_pass;
        end
    end

    // symbol flags
    logic [31:0] active_chips;
    logic [15:0] active_unique_word;

    always_ff @(posedge clk) begin
        if (prepare) begin
            active_terminal <= next_terminal;
            active_chips <= next_chips;
            active_unique_word <= next_unique_word;
        end
    end

    typedef struct packed {
        logic output_symbol;
        logic unique_word;
        logic last;
        logic known;
        logic known_bit;
        logic seed;
        logic seed_last;
    } strobe_flags_t;

    typedef struct packed {
        strobe_flags_t strobe;
        logic          slip;
        logic [3:0]    mu;
    } symbol_flags_t;

    strobe_flags_t flags_n;
    symbol_flags_t flags_tap;
    symbol_flags_t flags_p;
    symbol_flags_t flags_r;
    symbol_flags_t flags_d1;
    symbol_flags_t flags_d2;
    logic          valid_n;
    logic          valid_t;
    logic          valid_p;
    logic          valid_r;
    logic          valid_d1;
    logic          valid_d2;

    always_ff @(posedge clk) begin
        if (strobe_next) begin
            flags_n.output_symbol <= symbol_index >= PREAMBLE;
            flags_n.unique_word <= (symbol_index >= PREAMBLE) && (symbol_index < PREAMBLE_AND_UNIQUE);
            flags_n.last <= symbols_left == 11'd1;
            flags_n.known <= symbol_index < PREAMBLE_AND_UNIQUE;
            flags_n.known_bit <= (symbol_index < PREAMBLE) ? active_chips[symbol_index[4:0]]
                                                           : active_unique_word[symbol_index[3:0]];
            flags_n.seed <= symbol_index < 11'd2;
            flags_n.seed_last <= symbol_index == 11'd1;
        end
        flags_tap <= {flags_n, slip, mu};
        flags_p <= flags_tap;
        flags_r <= flags_p;
        flags_d1 <= flags_r;
        flags_d2 <= flags_d1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_n <= 1'b0;
            valid_t <= 1'b0;
            valid_p <= 1'b0;
            valid_r <= 1'b0;
            valid_d1 <= 1'b0;
            valid_d2 <= 1'b0;
        end else if (kill) begin
            valid_n <= 1'b0;
            valid_t <= 1'b0;
            valid_p <= 1'b0;
            valid_r <= 1'b0;
            valid_d1 <= 1'b0;
            valid_d2 <= 1'b0;
        end else begin
            valid_n <= strobe_next;
            valid_t <= valid_n;
            valid_p <= valid_t;
            valid_r <= valid_p;
            valid_d1 <= valid_r;
            valid_d2 <= valid_d1;
        end
    end

    assign phase_advance = valid_p;
    assign detect_valid = valid_d2;
    assign known = flags_d2.strobe.known;
    assign known_bit = flags_d2.strobe.known_bit;
    assign seed = flags_d2.strobe.seed;
    assign seed_last = flags_d2.strobe.seed_last;

    // symbol out, aligned with the derotated sample; a flush of the closing burst drops the symbols it still has
    // in flight, while the next burst, not yet announced, has only preamble symbols there
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_tail <= 1'b0;
        end else if (closing_flush && since_last < SYMBOL_OUT) begin
            drop_tail <= 1'b1;
        end else if (since_last == SYMBOL_OUT) begin
            drop_tail <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
        end else begin
            symbol_valid <= valid_d2 && flags_d2.strobe.output_symbol && !kill && !closing_flush && !drop_tail;
        end
    end

    always_ff @(posedge clk) begin
        symbol_last <= flags_d2.strobe.last;
        symbol_unique <= flags_d2.strobe.unique_word;
        symbol_slip <= flags_d2.slip;
        symbol_mu <= flags_d2.mu;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracker_busy <= 1'b0;
        end else begin
            tracker_busy <= reading || running || (close_state != CLOSE_IDLE) || (setup_state != SETUP_IDLE)
                         || burst_valid || header_due;
        end
    end

    writeback_single: assert property (@(posedge clk) disable iff (!rst_n) writeback_capture |-> !writeback_valid);
    header_held: assert property (@(posedge clk) disable iff (!rst_n)
                                  burst_valid && !burst_ready |=> burst_valid && $stable(burst_sequence));
    load_after_phase: assert property (@(posedge clk) disable iff (!rst_n) load |-> !valid_n && !valid_t);

endmodule
