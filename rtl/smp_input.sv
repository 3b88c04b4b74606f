module smp_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [63:0] smp_data,
    input  logic [1:0]  decimation,
    output logic [15:0] sample_count,
    output logic        decim_valid,
    output logic [15:0] decim_index,
    output logic [31:0] decim_i,
    output logic [31:0] decim_q,
    output logic        replay_write_enable,
    output logic [8:0]  replay_write_address,
    output logic [31:0] replay_write_lo,
    output logic [31:0] replay_write_hi
);

    // port registers
    logic        sample_valid;
    logic [63:0] sample_data;
    logic [15:0] sample_index;

    // the counter follows the port, so a descriptor taken at an edge is stamped with the index of the sample
    // cycle taken at the same edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_count <= 16'd0;
        end else begin
            sample_valid <= smp_valid;
            if (smp_valid) begin
                sample_count <= sample_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        sample_data <= smp_data;
        sample_index <= sample_count;
    end

    // replay write
    assign replay_write_enable = sample_valid;
    assign replay_write_address = sample_index[8:0];
    assign replay_write_lo = sample_data[31:0];
    assign replay_write_hi = sample_data[63:32];

    // step boundary
    logic single;
    logic pairs;
    logic step_end;

    assign single = decimation == 2'd0;
    assign pairs = decimation == 2'd1;
    assign step_end = single || (pairs && sample_index[0]) || (sample_index[1:0] == 2'b11);

    // lane sums
    logic [7:0] lane_i [4];
    logic [7:0] lane_q [4];
    logic [8:0] pair_low_i;
    logic [8:0] pair_high_i;
    logic [7:0] quad_i;
    logic [8:0] pair_low_q;
    logic [8:0] pair_high_q;
    logic [7:0] quad_q;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_i[lane] = sample_data[16*lane +: 8];
            lane_q[lane] = sample_data[16*lane + 8 +: 8];
        end
        pair_low_i = {lane_i[0][7], lane_i[0]} + {lane_i[1][7], lane_i[1]};
        pair_high_i = {lane_i[2][7], lane_i[2]} + {lane_i[3][7], lane_i[3]};
        quad_i = 8'(({pair_low_i[8], pair_low_i} + {pair_high_i[8], pair_high_i}) >> 2);
        pair_low_q = {lane_q[0][7], lane_q[0]} + {lane_q[1][7], lane_q[1]};
        pair_high_q = {lane_q[2][7], lane_q[2]} + {lane_q[3][7], lane_q[3]};
        quad_q = 8'(({pair_low_q[8], pair_low_q} + {pair_high_q[8], pair_high_q}) >> 2);
    end

    // earlier decimated samples of the step
    logic [7:0] held_i [3];
    logic [7:0] held_q [3];

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            if (pairs) begin
                held_i[0] <= pair_low_i[8:1];
                held_i[1] <= pair_high_i[8:1];
                held_q[0] <= pair_low_q[8:1];
                held_q[1] <= pair_high_q[8:1];
            end else begin
                held_i[0] <= held_i[1];
                held_i[1] <= held_i[2];
                held_q[0] <= held_q[1];
                held_q[1] <= held_q[2];
            end
            held_i[2] <= quad_i;
            held_q[2] <= quad_q;
        end
    end

    // decimated step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decim_valid <= 1'b0;
        end else begin
            decim_valid <= sample_valid && step_end;
        end
    end

    // data and index are read only with decim_valid, so they load on every cycle
    always_ff @(posedge clk) begin
        if (single) begin
            decim_index <= {sample_index[13:0], 2'b00};
            decim_i <= {lane_i[3], lane_i[2], lane_i[1], lane_i[0]};
            decim_q <= {lane_q[3], lane_q[2], lane_q[1], lane_q[0]};
        end else if (pairs) begin
            decim_index <= {sample_index[14:1], 2'b00};
            decim_i <= {pair_high_i[8:1], pair_low_i[8:1], held_i[1], held_i[0]};
            decim_q <= {pair_high_q[8:1], pair_low_q[8:1], held_q[1], held_q[0]};
        end else begin
            decim_index <= {sample_index[15:2], 2'b00};
            decim_i <= {quad_i, held_i[2], held_i[1], held_i[0]};
            decim_q <= {quad_q, held_q[2], held_q[1], held_q[0]};
        end
    end

    decimation_supported : assert property (@(posedge clk) disable iff (!rst_n) decimation != 2'd3);

endmodule
