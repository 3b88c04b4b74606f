module corr_mf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         decim_valid,
    input  logic [15:0]  decim_index,
    input  logic [31:0]  decim_i,
    input  logic [31:0]  decim_q,
    input  logic         search_take,
    input  logic [127:0] search_taps,
    input  logic [7:0]   search_negative,
    input  logic         filter_enable,
    output logic         filter_valid,
    output logic [15:0]  filter_index,
    output logic [63:0]  filter_i,
    output logic [63:0]  filter_q
);

    localparam int TAPS = 128;
    localparam int HISTORY = TAPS + 3;
    localparam int GROUPS = 4;
    localparam int GROUP_TAPS = TAPS / GROUPS;
    localparam int GROUP_WIDTH = 13;
    localparam int SUM_WIDTH = 16;

    // clock gates
    logic tap_clock;
    logic history_clock;
    logic compress_clock;
    logic output_clock;
    logic history_valid;
    logic compress_valid;

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (search_take),
        .test_enable (scan_en),
        .gated_clk   (tap_clock)
    );

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (filter_enable && decim_valid),
        .test_enable (scan_en),
        .gated_clk   (history_clock)
    );

    clock_gate u_compress_gate (
        .clk         (clk),
        .enable      (history_valid),
        .test_enable (scan_en),
        .gated_clk   (compress_clock)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (compress_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= 1'b0;
            compress_valid <= 1'b0;
            filter_valid <= 1'b0;
        end else begin
            history_valid <= filter_enable && decim_valid;
            compress_valid <= history_valid;
            filter_valid <= compress_valid;
        end
    end

    // tap signs
    logic [TAPS-1:0] taps;
    logic [7:0]      negative;

    always_ff @(posedge tap_clock) begin
        taps <= search_taps;
        negative <= search_negative;
    end

    // sample history, oldest first: position p holds sample history_index - 127 + p
    logic [HISTORY*8-1:0] history_i;
    logic [HISTORY*8-1:0] history_q;
    logic [15:0]          history_index;

    always_ff @(posedge history_clock) begin
        history_i <= {decim_i, history_i[HISTORY*8-1:32]};
        history_q <= {decim_q, history_q[HISTORY*8-1:32]};
        history_index <= decim_index;
    end

    // first stage: sign flips and group trees
    // A -1 tap inverts the sample, and the missing +1 is added once per lane through the count of -1 taps. The top
    // bit of each term is inverted as well, which offsets every term by +128 and keeps the rows unsigned.
    logic [GROUP_WIDTH-1:0]   group_sum [2][4][GROUPS];
    logic [GROUP_WIDTH-1:1]   group_carry [2][4][GROUPS];
    logic [15:0]              compress_index;

    for (genvar part = 0; part < 2; part++) begin : g_part
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [GROUP_TAPS*GROUP_WIDTH-1:0] terms;
                logic [GROUP_WIDTH-1:0]            tree_sum;
                logic [GROUP_WIDTH-1:1]            tree_carry;

                always_comb begin
                    logic [7:0] sample;
                    logic       flip;

                    for (int tap = 0; tap < GROUP_TAPS; tap++) begin
                        if (part == 0) begin
                            sample = history_i[(lane + GROUP_TAPS*group + tap)*8 +: 8];
                        end else begin
                            sample = history_q[(lane + GROUP_TAPS*group + tap)*8 +: 8];
                        end
                        flip = taps[GROUP_TAPS*group + tap];
                        terms[tap*GROUP_WIDTH +: GROUP_WIDTH] = {5'd0, !(sample[7] ^ flip), sample[6:0] ^ {7{flip}}};
                    end
                end

                corr_csa_tree #(
                    .ROWS  (GROUP_TAPS),
                    .WIDTH (GROUP_WIDTH)
                ) u_tree (
                    .rows  (terms),
                    .sum   (tree_sum),
                    .carry (tree_carry)
                );

                always_ff @(posedge compress_clock) begin
                    group_sum[part][lane][group] <= tree_sum;
                    group_carry[part][lane][group] <= tree_carry;
                end
            end
        end
    end

    always_ff @(posedge compress_clock) begin
        compress_index <= history_index;
    end

    // second stage: lane tree, count of -1 taps, final carry and the -128 per term offset
    logic [SUM_WIDTH-1:0] lane_y [2][4];

    for (genvar part = 0; part < 2; part++) begin : g_final_part
        for (genvar lane = 0; lane < 4; lane++) begin : g_final_lane
            logic [(2*GROUPS+1)*SUM_WIDTH-1:0] partials;
            logic [SUM_WIDTH-1:0]              tree_sum;
            logic [SUM_WIDTH-1:1]              tree_carry;

            always_comb begin
                for (int group = 0; group < GROUPS; group++) begin
                    partials[2*group*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(group_sum[part][lane][group]);
                    partials[(2*group+1)*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'({group_carry[part][lane][group], 1'b0});
                end
                partials[2*GROUPS*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(negative);
            end

            corr_csa_tree #(
                .ROWS  (2*GROUPS + 1),
                .WIDTH (SUM_WIDTH)
            ) u_tree (
                .rows  (partials),
                .sum   (tree_sum),
                .carry (tree_carry)
            );

            assign lane_y[part][lane] = tree_sum + {tree_carry, 1'b0} + 16'hC000;
        end
    end

    always_ff @(posedge output_clock) begin
        for (int lane = 0; lane < 4; lane++) begin
            filter_i[16*lane +: 16] <= lane_y[0][lane];
            filter_q[16*lane +: 16] <= lane_y[1][lane];
        end
        filter_index <= compress_index;
    end

    negative_count_matches : assert property (@(posedge clk) disable iff (!rst_n)
        search_take |-> search_negative == 8'($countones(search_taps)));

endmodule
