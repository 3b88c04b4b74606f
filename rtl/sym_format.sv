module sym_format (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  cfg_uw_errors,

    input  logic        burst_valid,
    output logic        burst_ready,
    input  logic [3:0]  burst_sequence,
    input  logic [7:0]  burst_terminal,
    input  logic        burst_hit,
    input  logic        burst_late,
    input  logic [7:0]  burst_timing,
    input  logic [7:0]  burst_angle,
    input  logic [15:0] burst_unique_word,
    input  logic [9:0]  burst_length,

    input  logic        symbol_valid,
    input  logic [11:0] symbol_i,
    input  logic [11:0] symbol_q,
    input  logic        symbol_last,
    input  logic        symbol_unique,
    input  logic        symbol_slip,
    input  logic [3:0]  symbol_mu,
    output logic        symbol_room,
    input  logic        burst_cut,
    output logic        format_flush,
    output logic        unique_word_done,
    output logic        unique_word_pass,

    output logic        fifo_write_enable,
    output logic [8:0]  fifo_write_address,
    output logic [31:0] fifo_write_data,
    output logic [9:0]  fifo_commit,
    input  logic [9:0]  fifo_read_pointer,
    input  logic        fifo_flush,
    input  logic        fifo_flush_busy,

    output logic [5:0]  status_listed,
    output logic        count_header,
    output logic        count_miss,
    output logic        count_abort
);

    // 512 less 32 symbols, an abort header and a cycle of the registered flag; a header and an abort header
    localparam logic [9:0] ROOM_LIMIT = 10'd478;
    localparam logic [9:0] START_LIMIT = 10'd509;

    typedef enum logic [2:0] {
        IDLE,
        BURST,
        CUT,
        HOLD,
        WALK
    } state_t;

    state_t      state;

    logic [31:0] symbol_word;
    logic [31:0] found_header;
    logic [31:0] miss_header;
    logic [31:0] cut_header;
    logic [31:0] walk_header;
    logic        take_symbol;
    logic        start;
    logic        start_miss;
    logic        start_found;
    logic        cut_in_order;
    logic        cut_reserved;
    logic        walk_step;

    logic [9:0]  write_pointer;
    logic        in_order;
    logic [31:0] in_order_word;
    logic        write_reserved;
    logic        write;
    logic [31:0] write_word;
    logic [9:0]  write_address;
    logic [9:0]  written_address;

    logic        header_open;
    logic        header_pending;
    logic [9:0]  header_address;

    logic [3:0]  sequence_number;
    logic [7:0]  terminal;
    logic [7:0]  timing;
    logic [7:0]  angle;
    logic [15:0] pattern;
    logic [4:0]  unique_errors;
    logic [3:0]  unique_count;
    logic        checked;
    logic        check_ready;
    logic        unique_symbol;
    logic        mismatch;
    logic        pass;

    logic [3:0]  list_sequence [8];
    logic [7:0]  list_terminal [8];
    logic [9:0]  list_end [8];
    logic [7:0]  list_closed;
    logic [2:0]  list_head;
    logic [3:0]  list_count;
    logic [2:0]  list_tail;
    logic [2:0]  list_newest;
    logic [9:0]  head_distance;
    logic        retire;
    logic        close_entry;
    logic [2:0]  close_index;
    logic [9:0]  close_end;
    logic [2:0]  walk_index;
    logic [3:0]  walk_remaining;

    logic [9:0]  used;
    logic        start_room;

    // words
    assign symbol_word = {1'b0, symbol_last, symbol_unique, symbol_slip, symbol_mu, symbol_q, symbol_i};
    assign found_header = {3'b100, !pass, sequence_number, terminal, timing, angle};
    assign miss_header = {3'b110, burst_late, burst_sequence, burst_terminal, burst_timing, burst_angle};
    assign cut_header = {4'b1010, sequence_number, terminal, 16'h0000};
    assign walk_header = {4'b1010, list_sequence[walk_index], list_terminal[walk_index], 16'h0000};

    // burst start
    assign list_tail = list_head + list_count[2:0];
    assign list_newest = list_tail - 3'd1;
    assign burst_ready = state == IDLE && !fifo_flush_busy && list_count != 4'd8 && !header_open && !check_ready
                         && start_room;
    assign start = burst_valid && burst_ready;
    assign start_miss = start && !burst_hit;
    assign start_found = start && burst_hit;

    assign take_symbol = state == BURST && symbol_valid;
    assign cut_in_order = state == CUT && !header_open;
    assign cut_reserved = state == CUT && header_open;
    assign walk_step = state == WALK && walk_remaining != 4'd0 && !fifo_flush_busy;

    // In-order words (symbols, miss and abort headers) come at most one a cycle and are written at once. A
    // reserved header waits for a cycle without one: at 4.2 samples a symbol one comes within 21 cycles, and
    // the tracker stalls when the FIFO fills.
    assign in_order = take_symbol || start_miss || cut_in_order || walk_step;

    always_comb begin
        in_order_word = symbol_word;
        if (start_miss) begin
            in_order_word = miss_header;
        end else if (cut_in_order) begin
            in_order_word = cut_header;
        end else if (walk_step) begin
            in_order_word = walk_header;
        end
    end

    assign write_reserved = cut_reserved || (header_pending && !in_order);
    assign write = (in_order || write_reserved) && !fifo_flush;
    assign write_word = in_order ? in_order_word : (cut_reserved ? cut_header : found_header);
    assign write_address = in_order ? write_pointer : header_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_enable <= 1'b0;
            count_header <= 1'b0;
            count_miss <= 1'b0;
            count_abort <= 1'b0;
        end else begin
            fifo_write_enable <= write;
            count_header <= write && write_word[31];
            count_miss <= write && write_word[31] && write_word[30];
            count_abort <= write && write_word[31] && write_word[29];
        end
    end

    always_ff @(posedge clk) begin
        written_address <= write_address;
        fifo_write_data <= write_word;
    end

    assign fifo_write_address = written_address[8:0];

    // write pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (fifo_flush) begin
            write_pointer <= '0;
        end else if (cut_reserved) begin
            write_pointer <= header_address + 10'd1;
        end else if (start_found || in_order) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    // reserved header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_open <= 1'b0;
            header_pending <= 1'b0;
            header_address <= '0;
        end else if (fifo_flush || write_reserved) begin
            header_open <= 1'b0;
            header_pending <= 1'b0;
        end else if (start_found) begin
            header_open <= 1'b1;
            header_address <= write_pointer;
        end else if (check_ready) begin
            header_pending <= 1'b1;
        end
    end

    // commit held at the reserved header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_commit <= '0;
        end else begin
            fifo_commit <= header_open ? header_address : write_pointer;
        end
    end

    // burst fields
    always_ff @(posedge clk) begin
        if (start_found) begin
            sequence_number <= burst_sequence;
            terminal <= burst_terminal;
            timing <= burst_timing;
            angle <= burst_angle;
        end
    end

    // unique-word check
    assign unique_symbol = take_symbol && symbol_unique && !checked;
    assign mismatch = symbol_i[11] != pattern[0] || symbol_q[11] != pattern[0];
    assign pass = unique_errors <= cfg_uw_errors;

    always_ff @(posedge clk) begin
        if (start_found) begin
            pattern <= burst_unique_word;
        end else if (unique_symbol) begin
            pattern <= pattern >> 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unique_errors <= '0;
            unique_count <= '0;
            checked <= 1'b0;
            check_ready <= 1'b0;
        end else if (fifo_flush || start_found) begin
            unique_errors <= '0;
            unique_count <= '0;
            checked <= 1'b0;
            check_ready <= 1'b0;
        end else begin
            if (unique_symbol) begin
                unique_errors <= unique_errors + 5'(mismatch);
                unique_count <= unique_count + 4'd1;
            end
            // sixteenth unique-word symbol, or an early last one
            if (!checked && take_symbol && (symbol_last || (symbol_unique && unique_count == 4'd15))) begin
                checked <= 1'b1;
                check_ready <= 1'b1;
            end else begin
                check_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unique_word_done <= 1'b0;
            unique_word_pass <= 1'b0;
        end else begin
            unique_word_done <= check_ready && !cut_reserved && !fifo_flush;
            unique_word_pass <= check_ready && !cut_reserved && !fifo_flush && pass;
        end
    end

    // sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            walk_index <= '0;
            walk_remaining <= '0;
        end else if (fifo_flush) begin
            state <= HOLD;
        end else begin
            case (state)
                IDLE: begin
                    if (start_found) begin
                        state <= BURST;
                    end
                end
                BURST: begin
                    if (burst_cut) begin
                        state <= CUT;
                    end else if (take_symbol && symbol_last) begin
                        state <= IDLE;
                    end
                end
                CUT: begin
                    state <= IDLE;
                end
                HOLD: begin
                    if (!fifo_flush_busy) begin
                        state <= WALK;
                        walk_index <= list_head;
                        walk_remaining <= list_count;
                    end
                end
                default: begin
                    if (walk_remaining == 4'd0) begin
                        state <= IDLE;
                    end else if (walk_step) begin
                        walk_index <= walk_index + 3'd1;
                        walk_remaining <= walk_remaining - 4'd1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            format_flush <= 1'b0;
        end else begin
            format_flush <= fifo_flush;
        end
    end

    // burst list
    assign head_distance = fifo_read_pointer - list_end[list_head];
    assign retire = list_count != 4'd0 && list_closed[list_head] && !fifo_flush_busy && state != HOLD
                    && state != WALK && head_distance < 10'd512;

    always_comb begin
        close_entry = 1'b1;
        close_index = list_newest;
        close_end = write_pointer + 10'd1;
        if (start_miss) begin
            close_index = list_tail;
        end else if (cut_reserved) begin
            close_end = header_address + 10'd1;
        end else if (walk_step) begin
            close_index = walk_index;
        end else if (!(take_symbol && symbol_last) && !cut_in_order) begin
            close_entry = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_head <= '0;
            list_count <= '0;
            list_closed <= '0;
        end else begin
            if (retire) begin
                list_head <= list_head + 3'd1;
            end
            list_count <= list_count + 4'(start) - 4'(retire);
            // flush reopens every entry
            if (fifo_flush) begin
                list_closed <= '0;
            end else begin
                if (start_found) begin
                    list_closed[list_tail] <= 1'b0;
                end
                if (close_entry) begin
                    list_closed[close_index] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            list_sequence[list_tail] <= burst_sequence;
            list_terminal[list_tail] <= burst_terminal;
        end
        if (close_entry && !fifo_flush) begin
            list_end[close_index] <= close_end;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_listed <= '0;
        end else begin
            status_listed <= 6'(list_count);
        end
    end

    // room
    assign used = write_pointer - fifo_read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_room <= 1'b0;
            start_room <= 1'b0;
        end else begin
            symbol_room <= used <= ROOM_LIMIT;
            start_room <= used <= START_LIMIT;
        end
    end

    // invariants
    list_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        list_count <= 4'd8);

    no_write_over_unread: assert property (@(posedge clk) disable iff (!rst_n)
        fifo_write_enable && !fifo_flush_busy |-> written_address - fifo_read_pointer < 10'd512);

    unique_symbols_complete: assert property (@(posedge clk) disable iff (!rst_n)
        take_symbol && symbol_last |-> checked || (symbol_unique && unique_count == 4'd15));

endmodule
