module burst_sched (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         desc_valid,
    input  logic [31:0]  desc_data,
    output logic         desc_ready,

    input  logic [15:0]  sample_count,
    input  logic         cfg_enable,
    input  logic [23:0]  cfg_sps,
    input  logic [7:0]   cfg_threshold,
    input  logic [2:0]   cfg_window,
    output logic [1:0]   decimation,

    output logic         pn_read_enable,
    output logic [7:0]   pn_read_address,
    input  logic [31:0]  pn_read_data,

    output logic         search_valid,
    input  logic         search_ready,
    output logic [127:0] search_taps,
    output logic [7:0]   search_negative,
    output logic [15:0]  search_nominal,
    output logic [7:0]   search_delay,
    output logic [1:0]   search_decimation,
    output logic [2:0]   search_window,
    output logic [7:0]   search_threshold,

    input  logic         found_valid,
    input  logic         found_hit,
    input  logic         found_late,
    input  logic [7:0]   found_timing,
    input  logic [15:0]  found_angle,

    output logic         result_valid,
    input  logic         result_ready,
    output logic [3:0]   result_sequence,
    output logic [7:0]   result_terminal,
    output logic [1:0]   result_unique_word,
    output logic [9:0]   result_length,
    output logic         result_hit,
    output logic         result_late,
    output logic [15:0]  result_nominal,
    output logic [7:0]   result_timing,
    output logic [15:0]  result_angle,
    output logic [31:0]  result_chips,

    output logic [2:0]   status_queued
);

    // chip rate from SPS
    logic [23:0] chip_negated;
    logic [7:0]  half_spacing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decimation <= 2'd0;
        end else if (cfg_sps < 24'h055556) begin
            decimation <= 2'd0;
        end else if (cfg_sps < 24'h0AAAAB) begin
            decimation <= 2'd1;
        end else begin
            decimation <= 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        chip_negated <= -(cfg_sps >> decimation);
        half_spacing <= 8'((24'h000400 - chip_negated) >> 11);
    end

    assign search_delay = half_spacing;
    assign search_decimation = decimation;
    assign search_window = cfg_window;
    assign search_threshold = cfg_threshold;

    // descriptor port register
    // The port goes straight into registers, with the sample counter of the same edge, so the stamp and the
    // queue write take the next cycle. Ready is computed as if it had been used, because the port is not looked at
    // before the register.
    logic        port_valid;
    logic        port_ready;
    logic [31:0] port_data;
    logic [15:0] port_count;
    logic        staged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= desc_ready;
        end
    end

    always_ff @(posedge clk) begin
        port_valid <= desc_valid;
        port_data <= desc_data;
        port_count <= sample_count;
    end

    assign staged = port_valid && port_ready;

    // descriptor queue
    logic        take;
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic [2:0]  queue_claimed;
    logic [3:0]  head_sequence;
    logic [35:0] queue_entry [4];
    logic [35:0] incoming;
    logic [35:0] head;
    logic [3:0]  entry_clock;

    assign take = search_valid && search_ready;
    assign queue_count_next = queue_count + 3'(staged) - 3'(take);
    assign queue_claimed = queue_count_next + 3'(desc_ready);
    assign status_queued = queue_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            head_sequence <= '0;
            desc_ready <= 1'b0;
        end else begin
            queue_write <= queue_write + 2'(staged);
            queue_read <= queue_read + 2'(take);
            queue_count <= queue_count_next;
            head_sequence <= head_sequence + 4'(take);
            desc_ready <= cfg_enable && queue_claimed < 3'd4;
        end
    end

    // entry: length, unique word, terminal, nominal start cycle
    assign incoming = {port_data[29:20], port_data[31:30], port_data[7:0], port_count + 16'(port_data[19:8])};

    for (genvar k = 0; k < 4; k++) begin : g_queue
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (staged && queue_write == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[k])
        );

        logic [35:0] entry;

        always_ff @(posedge entry_clock[k]) begin
            entry <= incoming;
        end

        assign queue_entry[k] = entry;
    end

    assign head = queue_entry[queue_read];

    // taps of the head descriptor
    logic       taps_idle;
    logic       taps_finishing;
    logic       taps_prepared;
    logic [31:0] head_chips;

    sched_taps u_taps (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (taps_idle && queue_count != 3'd0),
        .terminal        (head[23:16]),
        .chip_negated    (chip_negated),
        .taken           (take),
        .idle            (taps_idle),
        .finishing       (taps_finishing),
        .prepared        (taps_prepared),
        .pn_read_enable  (pn_read_enable),
        .pn_read_address (pn_read_address),
        .pn_read_data    (pn_read_data),
        .taps            (search_taps),
        .negative        (search_negative),
        .chips           (head_chips)
    );

    // n_nom = 4*k_nom/m + 127 + D, recomputed every cycle and steady while the head waits
    always_ff @(posedge clk) begin
        search_nominal <= (head[15:0] << (2'd2 - decimation)) + 16'd127 + 16'(half_spacing);
    end

    // result queue
    // An entry is allocated when the correlator takes the request and completed by its found pulse, so there is
    // always room for a result and results leave in descriptor order.
    logic [2:0]  result_write;
    logic [2:0]  result_found;
    logic [2:0]  result_read;
    logic [2:0]  result_write_next;
    logic [2:0]  result_found_next;
    logic [2:0]  result_read_next;
    logic        result_take;
    logic [71:0] request_entry [4];
    logic [25:0] found_entry [4];
    logic [71:0] request_incoming;
    logic [25:0] found_incoming;
    logic [3:0]  request_clock;
    logic [3:0]  found_clock;

    assign result_take = result_valid && result_ready;
    assign result_write_next = result_write + 3'(take);
    assign result_found_next = result_found + 3'(found_valid);
    assign result_read_next = result_read + 3'(result_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write <= '0;
            result_found <= '0;
            result_read <= '0;
            result_valid <= 1'b0;
            search_valid <= 1'b0;
        end else begin
            result_write <= result_write_next;
            result_found <= result_found_next;
            result_read <= result_read_next;
            result_valid <= result_found_next != result_read_next;
            search_valid <= ((taps_prepared && !take) || taps_finishing)
                            && 3'(result_write_next - result_read_next) != 3'd4;
        end
    end

    assign request_incoming = {head_sequence, head[23:16], head[25:24], head[35:26], head[15:0], head_chips};
    assign found_incoming = {found_hit, found_late, found_timing, found_angle};

    for (genvar k = 0; k < 4; k++) begin : g_result
        clock_gate u_request_gate (
            .clk         (clk),
            .enable      (take && result_write[1:0] == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (request_clock[k])
        );

        clock_gate u_found_gate (
            .clk         (clk),
            .enable      (found_valid && result_found[1:0] == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (found_clock[k])
        );

        logic [71:0] request;
        logic [25:0] found;

        always_ff @(posedge request_clock[k]) begin
            request <= request_incoming;
        end

        always_ff @(posedge found_clock[k]) begin
            found <= found_incoming;
        end

        assign request_entry[k] = request;
        assign found_entry[k] = found;
    end

    assign {result_sequence, result_terminal, result_unique_word, result_length, result_nominal, result_chips}
        = request_entry[result_read[1:0]];
    assign {result_hit, result_late, result_timing, result_angle} = found_entry[result_read[1:0]];

    // invariants
    assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'd4);
    assert property (@(posedge clk) disable iff (!rst_n) staged |-> queue_count != 3'd4);
    assert property (@(posedge clk) disable iff (!rst_n) take |-> queue_count != 3'd0 && taps_prepared);
    assert property (@(posedge clk) disable iff (!rst_n) take |-> 3'(result_write - result_read) != 3'd4);
    assert property (@(posedge clk) disable iff (!rst_n) found_valid |-> result_found != result_write);
    assert property (@(posedge clk) disable iff (!rst_n) search_valid && !search_ready |=> search_valid);

endmodule
