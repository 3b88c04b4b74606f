module ahb_register_side (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic [9:0]  held_address,
    input  logic        held_write,
    input  logic [31:0] held_write_data,
    output logic        acknowledge,
    output logic        registers_ready,
    output logic [31:0] held_read_data,

    output logic        cfg_enable,
    output logic [23:0] cfg_sps,
    output logic [7:0]  cfg_threshold,
    output logic [2:0]  cfg_window,
    output logic [3:0]  cfg_timing_kp,
    output logic [3:0]  cfg_timing_ki,
    output logic [3:0]  cfg_carrier_kp,
    output logic [3:0]  cfg_carrier_ki,
    output logic [4:0]  cfg_uw_errors,
    output logic [15:0] cfg_unique_word0,
    output logic [15:0] cfg_unique_word1,
    output logic [15:0] cfg_unique_word2,
    output logic [15:0] cfg_unique_word3,

    input  logic [2:0]  status_queued,
    input  logic        status_correlator_busy,
    input  logic        status_tracker_busy,
    input  logic [5:0]  status_listed,
    input  logic        count_header,
    input  logic        count_miss,
    input  logic        count_abort,

    input  logic        pn_read_enable,
    input  logic [7:0]  pn_read_address,
    output logic        pn_enable0,
    output logic        pn_write0,
    output logic [7:0]  pn_address0,
    output logic [31:0] pn_write_data0,
    input  logic [31:0] pn_read_data0,

    input  logic        drift_read_enable,
    input  logic [7:0]  drift_read_address,
    output logic        drift_enable0,
    output logic        drift_write0,
    output logic [7:0]  drift_address0,
    output logic [31:0] drift_write_data0,
    input  logic [31:0] drift_read_data0,

    input  logic        writeback_valid,
    output logic        writeback_ready,
    input  logic [7:0]  writeback_terminal,
    input  logic [31:0] writeback_data
);

    localparam logic [23:0] SPS_RESET = 24'h050000;
    localparam logic [7:0]  THRESHOLD_RESET = 8'h30;
    localparam logic [2:0]  WINDOW_RESET = 3'd2;
    localparam logic [7:0]  TIMING_LOOP_RESET = 8'h84;
    localparam logic [7:0]  CARRIER_LOOP_RESET = 8'h84;
    localparam logic [4:0]  UW_ERRORS_RESET = 5'd2;

    // request from clk_ahb
    logic request_seen;

    sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // readiness after reset
    // A request that the bus side launched before it saw this reset shows at request_seen within about 90 ns of
    // the reset (two clk_ahb and four clk_smp periods), before these ten cycles end. The bus side answers such a
    // request with ERROR, so the registers are ready only once request_seen is low after that.
    localparam logic [3:0] SETTLE_CYCLES = 4'd10;

    logic [3:0] settle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= '0;
            registers_ready <= 1'b0;
        end else begin
            settle <= settle + 4'(settle != SETTLE_CYCLES);
            registers_ready <= registers_ready || (settle == SETTLE_CYCLES && !request_seen);
        end
    end

    // access sequence
    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        TABLE,
        READ_WAIT,
        ACKNOWLEDGE
    } state_t;

    state_t      state;
    logic [1:0]  read_wait;
    logic        dropped;
    logic        start;
    logic        finish;
    logic        granted;
    logic [9:0]  command_address;
    logic        command_write;
    logic [31:0] command_data;
    logic        drift_selected;
    logic        register_write;
    logic        register_read;

    assign start = state == IDLE && registers_ready && request_seen;
    assign drift_selected = command_address[9];
    assign register_write = state == DECODE && command_address[9:8] == 2'b00 && command_write;
    assign register_read = state == DECODE && command_address[9:8] == 2'b00 && !command_write;
    assign finish = (state == DECODE && command_address[9:8] == 2'b00)
                    || (state == TABLE && granted && command_write)
                    || (state == READ_WAIT && read_wait == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            read_wait <= '0;
            dropped <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            dropped <= !start && (dropped || !request_seen);
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (command_address[9:8] != 2'b00) begin
                        state <= TABLE;
                    end
                end
                TABLE: begin
                    read_wait <= '0;
                    if (granted && !command_write) begin
                        state <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    read_wait <= read_wait + 2'd1;
                end
                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // a request dropped by a bus-side reset completes without acknowledge
            if (finish) begin
                if (dropped || !request_seen) begin
                    state <= IDLE;
                end else begin
                    state <= ACKNOWLEDGE;
                    acknowledge <= 1'b1;
                end
            end
        end
    end

    // the command is copied, so the bus side may reuse its held registers once it is reset
    always_ff @(posedge clk) begin
        if (start) begin
            command_address <= held_address;
            command_write <= held_write;
            command_data <= held_write_data;
        end
    end

    // registers
    logic [15:0] headers;
    logic [15:0] misses;
    logic [15:0] aborts;
    logic [31:0] register_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_sps <= SPS_RESET;
            cfg_threshold <= THRESHOLD_RESET;
            cfg_window <= WINDOW_RESET;
            {cfg_timing_ki, cfg_timing_kp} <= TIMING_LOOP_RESET;
            {cfg_carrier_ki, cfg_carrier_kp} <= CARRIER_LOOP_RESET;
            cfg_uw_errors <= UW_ERRORS_RESET;
            cfg_unique_word0 <= '0;
            cfg_unique_word1 <= '0;
            cfg_unique_word2 <= '0;
            cfg_unique_word3 <= '0;
        end else if (register_write) begin
            case (command_address[7:0])
                8'h00: cfg_enable <= command_data[0];
                8'h01: cfg_sps <= command_data[23:0];
                8'h02: {cfg_window, cfg_threshold} <= command_data[10:0];
                8'h03: {cfg_timing_ki, cfg_timing_kp} <= command_data[7:0];
                8'h04: {cfg_carrier_ki, cfg_carrier_kp} <= command_data[7:0];
                8'h05: cfg_uw_errors <= command_data[4:0];
                8'h08: cfg_unique_word0 <= command_data[15:0];
                8'h09: cfg_unique_word1 <= command_data[15:0];
                8'h0A: cfg_unique_word2 <= command_data[15:0];
                8'h0B: cfg_unique_word3 <= command_data[15:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            headers <= '0;
            misses <= '0;
            aborts <= '0;
        end else begin
            headers <= headers + 16'(count_header);
            misses <= misses + 16'(count_miss);
            aborts <= aborts + 16'(count_abort);
        end
    end

    always_comb begin
        register_value = '0;
        case (command_address[7:0])
            8'h00: register_value[0] = cfg_enable;
            8'h01: register_value[23:0] = cfg_sps;
            8'h02: register_value[10:0] = {cfg_window, cfg_threshold};
            8'h03: register_value[7:0] = {cfg_timing_ki, cfg_timing_kp};
            8'h04: register_value[7:0] = {cfg_carrier_ki, cfg_carrier_kp};
            8'h05: register_value[4:0] = cfg_uw_errors;
            8'h08: register_value[15:0] = cfg_unique_word0;
            8'h09: register_value[15:0] = cfg_unique_word1;
            8'h0A: register_value[15:0] = cfg_unique_word2;
            8'h0B: register_value[15:0] = cfg_unique_word3;
            8'h0C: register_value[13:0] = {status_listed, 3'b000, status_tracker_busy, status_correlator_busy,
                                           status_queued};
            8'h0D: register_value[15:0] = headers;
            8'h0E: register_value[15:0] = misses;
            8'h0F: register_value[15:0] = aborts;
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (register_read) begin
            held_read_data <= register_value;
        end else if (state == READ_WAIT && read_wait == 2'd2) begin
            held_read_data <= drift_selected ? drift_read_data0 : pn_read_data0;
        end
    end

    // table port 0
    // A bus access waits while port 1 reads the same entry in the same cycle, so that read returns the word from
    // before the access. On the drift table a write-back goes first, under the same rule.
    logic pn_collision;
    logic drift_collision;
    logic writeback_collision;
    logic drift_granted;

    assign pn_collision = pn_read_enable && pn_read_address == command_address[7:0];
    assign drift_collision = drift_read_enable && drift_read_address == command_address[7:0];
    assign writeback_collision = drift_read_enable && drift_read_address == writeback_terminal;

    assign pn_enable0 = state == TABLE && !drift_selected && !pn_collision;
    assign pn_write0 = command_write;
    assign pn_address0 = command_address[7:0];
    assign pn_write_data0 = command_data;

    assign writeback_ready = writeback_valid && !writeback_collision;
    assign drift_granted = state == TABLE && drift_selected && !writeback_valid && !drift_collision;
    assign drift_enable0 = writeback_ready || drift_granted;
    assign drift_write0 = writeback_valid || command_write;
    assign drift_address0 = writeback_valid ? writeback_terminal : command_address[7:0];
    assign drift_write_data0 = writeback_valid ? writeback_data : command_data;

    assign granted = pn_enable0 || drift_granted;

    // port rules
    assert property (@(posedge clk) disable iff (!rst_n)
        !(pn_enable0 && pn_write0 && pn_read_enable && pn_address0 == pn_read_address));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(drift_enable0 && drift_write0 && drift_read_enable && drift_address0 == drift_read_address));
    assert property (@(posedge clk) disable iff (!rst_n) !(writeback_ready && drift_granted));

    // one request at a time: the bus side raises a request only after the previous acknowledge has fallen
    assert property (@(posedge clk) disable iff (!rst_n) $rose(request_seen) |-> !acknowledge);
    assert property (@(posedge clk) disable iff (!rst_n) start |-> !acknowledge);

endmodule
