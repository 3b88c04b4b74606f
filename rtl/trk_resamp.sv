module trk_resamp (
    input  logic               clk,

    input  logic               sample_valid,
    input  logic [31:0]        replay_lo,
    input  logic [31:0]        replay_hi,

    input  logic [1:0]         lane_offset_copy0,
    input  logic [1:0]         lane_offset_copy1,
    input  logic [1:0]         lane_offset_copy2,
    input  logic [1:0]         lane_offset_copy3,
    input  logic [4:0]         mu,

    output logic signed [12:0] interp_i,
    output logic signed [12:0] interp_q,
    output logic signed [10:0] deriv_i,
    output logic signed [10:0] deriv_q
);

    // cubic Lagrange interpolator and its derivative over the taps at -1, 0, 1 and 2 around floor(position),
    // taken at the centre of each of the 32 phases of mu and scaled by 256; taps 1 and 2 mirror taps 0 and -1,
    // and the signs that never change are left to the sums
    function automatic logic [7:0] centre_tap(input logic [4:0] phase);
        case (phase)
            5'd0:  centre_tap = 8'd254;
            5'd1:  centre_tap = 8'd249;
            5'd2:  centre_tap = 8'd244;
            5'd3:  centre_tap = 8'd239;
            5'd4:  centre_tap = 8'd233;
            5'd5:  centre_tap = 8'd227;
            5'd6:  centre_tap = 8'd221;
            5'd7:  centre_tap = 8'd214;
            5'd8:  centre_tap = 8'd206;
            5'd9:  centre_tap = 8'd199;
            5'd10: centre_tap = 8'd191;
            5'd11: centre_tap = 8'd183;
            5'd12: centre_tap = 8'd175;
            5'd13: centre_tap = 8'd166;
            5'd14: centre_tap = 8'd157;
            5'd15: centre_tap = 8'd148;
            5'd16: centre_tap = 8'd139;
            5'd17: centre_tap = 8'd130;
            5'd18: centre_tap = 8'd121;
            5'd19: centre_tap = 8'd112;
            5'd20: centre_tap = 8'd103;
            5'd21: centre_tap = 8'd93;
            5'd22: centre_tap = 8'd84;
            5'd23: centre_tap = 8'd75;
            5'd24: centre_tap = 8'd65;
            5'd25: centre_tap = 8'd56;
            5'd26: centre_tap = 8'd47;
            5'd27: centre_tap = 8'd38;
            5'd28: centre_tap = 8'd29;
            5'd29: centre_tap = 8'd21;
            5'd30: centre_tap = 8'd12;
            default: centre_tap = 8'd4;
        endcase
    endfunction

    function automatic logic [4:0] outer_tap(input logic [4:0] phase);
        case (phase)
            5'd0:  outer_tap = 5'd1;
            5'd1:  outer_tap = 5'd4;
            5'd2:  outer_tap = 5'd6;
            5'd3:  outer_tap = 5'd8;
            5'd4:  outer_tap = 5'd10;
            5'd5:  outer_tap = 5'd11;
            5'd6:  outer_tap = 5'd12;
            5'd7:  outer_tap = 5'd14;
            5'd8:  outer_tap = 5'd14;
            5'd9:  outer_tap = 5'd15;
            5'd10: outer_tap = 5'd16;
            5'd11: outer_tap = 5'd16;
            5'd12: outer_tap = 5'd16;
            5'd13: outer_tap = 5'd16;
            5'd14: outer_tap = 5'd16;
            5'd15: outer_tap = 5'd16;
            5'd16: outer_tap = 5'd16;
            5'd17: outer_tap = 5'd15;
            5'd18: outer_tap = 5'd15;
            5'd19: outer_tap = 5'd14;
            5'd20: outer_tap = 5'd13;
            5'd21: outer_tap = 5'd12;
            5'd22: outer_tap = 5'd12;
            5'd23: outer_tap = 5'd11;
            5'd24: outer_tap = 5'd9;
            5'd25: outer_tap = 5'd8;
            5'd26: outer_tap = 5'd7;
            5'd27: outer_tap = 5'd6;
            5'd28: outer_tap = 5'd5;
            5'd29: outer_tap = 5'd3;
            5'd30: outer_tap = 5'd2;
            default: outer_tap = 5'd1;
        endcase
    endfunction

    function automatic logic [8:0] centre_slope(input logic [4:0] phase);
        case (phase)
            5'd0:  centre_slope = 9'd136;
            5'd1:  centre_slope = 9'd151;
            5'd2:  centre_slope = 9'd166;
            5'd3:  centre_slope = 9'd179;
            5'd4:  centre_slope = 9'd192;
            5'd5:  centre_slope = 9'd205;
            5'd6:  centre_slope = 9'd216;
            5'd7:  centre_slope = 9'd227;
            5'd8:  centre_slope = 9'd237;
            5'd9:  centre_slope = 9'd246;
            5'd10: centre_slope = 9'd255;
            5'd11: centre_slope = 9'd262;
            5'd12: centre_slope = 9'd269;
            5'd13: centre_slope = 9'd276;
            5'd14: centre_slope = 9'd281;
            5'd15: centre_slope = 9'd286;
            5'd16: centre_slope = 9'd290;
            5'd17: centre_slope = 9'd293;
            5'd18: centre_slope = 9'd296;
            5'd19: centre_slope = 9'd297;
            5'd20: centre_slope = 9'd298;
            5'd21: centre_slope = 9'd299;
            5'd22: centre_slope = 9'd298;
            5'd23: centre_slope = 9'd297;
            5'd24: centre_slope = 9'd295;
            5'd25: centre_slope = 9'd292;
            5'd26: centre_slope = 9'd289;
            5'd27: centre_slope = 9'd284;
            5'd28: centre_slope = 9'd279;
            5'd29: centre_slope = 9'd274;
            5'd30: centre_slope = 9'd267;
            default: centre_slope = 9'd260;
        endcase
    endfunction

    function automatic logic signed [7:0] outer_slope(input logic [4:0] phase);
        case (phase)
            5'd0:  outer_slope = -8'sd81;
            5'd1:  outer_slope = -8'sd74;
            5'd2:  outer_slope = -8'sd66;
            5'd3:  outer_slope = -8'sd59;
            5'd4:  outer_slope = -8'sd52;
            5'd5:  outer_slope = -8'sd45;
            5'd6:  outer_slope = -8'sd39;
            5'd7:  outer_slope = -8'sd32;
            5'd8:  outer_slope = -8'sd26;
            5'd9:  outer_slope = -8'sd21;
            5'd10: outer_slope = -8'sd15;
            5'd11: outer_slope = -8'sd10;
            5'd12: outer_slope = -8'sd5;
            5'd13: outer_slope = 8'sd0;
            5'd14: outer_slope = 8'sd4;
            5'd15: outer_slope = 8'sd9;
            5'd16: outer_slope = 8'sd13;
            5'd17: outer_slope = 8'sd16;
            5'd18: outer_slope = 8'sd20;
            5'd19: outer_slope = 8'sd23;
            5'd20: outer_slope = 8'sd26;
            5'd21: outer_slope = 8'sd29;
            5'd22: outer_slope = 8'sd31;
            5'd23: outer_slope = 8'sd34;
            5'd24: outer_slope = 8'sd36;
            5'd25: outer_slope = 8'sd37;
            5'd26: outer_slope = 8'sd39;
            5'd27: outer_slope = 8'sd40;
            5'd28: outer_slope = 8'sd41;
            5'd29: outer_slope = 8'sd42;
            5'd30: outer_slope = 8'sd42;
            default: outer_slope = 8'sd43;
        endcase
    endfunction

    // last two replay cycles, lanes as {Q, I}
    logic [63:0] window_old;
    logic [63:0] window_new;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            window_old <= window_new;
            window_new <= {replay_hi, replay_lo};
        end
    end

    logic [15:0] window [0:7];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            window[lane] = window_old[16*lane +: 16];
            window[lane + 4] = window_new[16*lane +: 16];
        end
    end

    // tap selection, each lane-offset copy serving the four multipliers of one tap
    logic [1:0] tap_select [0:3];

    assign tap_select[0] = lane_offset_copy0;
    assign tap_select[1] = lane_offset_copy1;
    assign tap_select[2] = lane_offset_copy2;
    assign tap_select[3] = lane_offset_copy3;

    logic signed [7:0] tap_i [0:3];
    logic signed [7:0] tap_q [0:3];
    logic        [7:0] centre_weight [0:1];
    logic        [4:0] outer_weight [0:1];
    logic        [8:0] centre_slope_weight [0:1];
    logic signed [7:0] outer_slope_weight [0:1];

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < 4; tap++) begin
            tap_i[tap] <= window[3'(tap) + 3'(tap_select[tap])][7:0];
            tap_q[tap] <= window[3'(tap) + 3'(tap_select[tap])][15:8];
        end
        centre_weight[0] <= centre_tap(mu);
        centre_weight[1] <= centre_tap(~mu);
        outer_weight[0] <= outer_tap(mu);
        outer_weight[1] <= outer_tap(~mu);
        centre_slope_weight[0] <= centre_slope(mu);
        centre_slope_weight[1] <= centre_slope(~mu);
        outer_slope_weight[0] <= outer_slope(mu);
        outer_slope_weight[1] <= outer_slope(~mu);
    end

    // sixteen products: taps 1 and 2 (centre) and taps 0 and 3 (outer), I and Q
    logic signed [15:0] interp_centre_i [0:1];
    logic signed [15:0] interp_centre_q [0:1];
    logic signed [12:0] interp_outer_i [0:1];
    logic signed [12:0] interp_outer_q [0:1];
    logic signed [16:0] deriv_centre_i [0:1];
    logic signed [16:0] deriv_centre_q [0:1];
    logic signed [14:0] deriv_outer_i [0:1];
    logic signed [14:0] deriv_outer_q [0:1];

    always_ff @(posedge clk) begin
        for (int side = 0; side < 2; side++) begin
            interp_centre_i[side] <= 16'(tap_i[side + 1] * signed'({1'b0, centre_weight[side]}));
            interp_centre_q[side] <= 16'(tap_q[side + 1] * signed'({1'b0, centre_weight[side]}));
            interp_outer_i[side] <= 13'(tap_i[3 * side] * signed'({1'b0, outer_weight[side]}));
            interp_outer_q[side] <= 13'(tap_q[3 * side] * signed'({1'b0, outer_weight[side]}));
            deriv_centre_i[side] <= 17'(tap_i[side + 1] * signed'({1'b0, centre_slope_weight[side]}));
            deriv_centre_q[side] <= 17'(tap_q[side + 1] * signed'({1'b0, centre_slope_weight[side]}));
            deriv_outer_i[side] <= 15'(tap_i[3 * side] * outer_slope_weight[side]);
            deriv_outer_q[side] <= 15'(tap_q[3 * side] * outer_slope_weight[side]);
        end
    end

    // sums, the interpolated sample rounded to 1/16 and its derivative to 1/4 of a sample step
    logic signed [18:0] interp_sum_i;
    logic signed [18:0] interp_sum_q;
    logic signed [19:0] deriv_sum_i;
    logic signed [19:0] deriv_sum_q;

    always_comb begin
        interp_sum_i = 19'sd8 + 19'(interp_centre_i[0]) + 19'(interp_centre_i[1])
                     - 19'(interp_outer_i[0]) - 19'(interp_outer_i[1]);
        interp_sum_q = 19'sd8 + 19'(interp_centre_q[0]) + 19'(interp_centre_q[1])
                     - 19'(interp_outer_q[0]) - 19'(interp_outer_q[1]);
        deriv_sum_i = 20'sd32 - 20'(deriv_centre_i[0]) + 20'(deriv_centre_i[1])
                    + 20'(deriv_outer_i[0]) - 20'(deriv_outer_i[1]);
        deriv_sum_q = 20'sd32 - 20'(deriv_centre_q[0]) + 20'(deriv_centre_q[1])
                    + 20'(deriv_outer_q[0]) - 20'(deriv_outer_q[1]);
    end

    function automatic logic signed [10:0] limit(input logic signed [19:0] sum);
        logic signed [13:0] scaled;
        scaled = 14'(sum >>> 6);
        if (scaled > 14'sd1023) begin
            limit = 11'sd1023;
        end else if (scaled < -14'sd1024) begin
            limit = -11'sd1024;
        end else begin
            limit = 11'(scaled);
        end
    endfunction

    always_ff @(posedge clk) begin
        interp_i <= 13'(interp_sum_i >>> 4);
        interp_q <= 13'(interp_sum_q >>> 4);
        deriv_i <= limit(deriv_sum_i);
        deriv_q <= limit(deriv_sum_q);
    end

endmodule
