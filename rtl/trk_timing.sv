module trk_timing (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [23:0]        cfg_sps,
    input  logic [3:0]         cfg_timing_kp,
    input  logic [3:0]         cfg_timing_ki,

    input  logic               load,
    input  logic [17:0]        position_start,
    input  logic [15:0]        drift_start,

    input  logic               nco_step,
    output logic               strobe_next,
    output logic [1:0]         lane_offset_copy0,
    output logic [1:0]         lane_offset_copy1,
    output logic [1:0]         lane_offset_copy2,
    output logic [1:0]         lane_offset_copy3,
    output logic [4:0]         mu,
    output logic               slip,

    input  logic               error_valid,
    input  logic               decision_i,
    input  logic               decision_q,
    input  logic signed [13:0] slope_i,
    input  logic signed [13:0] slope_q,

    output logic [15:0]        drift_final
);

    // positions and steps in samples, 5 integer and 24 fraction bits
    localparam logic [28:0] FOUR = 29'(4) << 24;
    localparam logic [28:0] NINE = 29'(9) << 24;
    localparam logic [28:0] FIVE = 29'(5) << 24;

    // loop filter limits: 4 samples, and the drift word's 1/32 sample a symbol
    function automatic logic signed [26:0] clip_proportional(input logic signed [35:0] value);
        if (value[35:26] != {10{value[26]}}) begin
            clip_proportional = value[35] ? 27'sh4000000 : 27'sh3FFFFFF;
        end else begin
            clip_proportional = value[26:0];
        end
    endfunction

    function automatic logic signed [23:0] clip_integral(input logic signed [35:0] value);
        if (value[35:23] != {13{value[23]}}) begin
            clip_integral = value[35] ? 24'sh800000 : 24'sh7FFFFF;
        end else begin
            clip_integral = value[23:0];
        end
    endfunction

    // gain shifts; the detector's slope falls with the square of sps, so its error counts 4 times for each octave
    // of sps from 8 up
    logic [4:0] proportional_shift;
    logic [4:0] integral_shift;
    logic [1:0] octave;

    always_comb begin
        if (cfg_sps[23:20] != 4'd0) begin
            octave = 2'd2;
        end else if (cfg_sps[19]) begin
            octave = 2'd1;
        end else begin
            octave = 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        proportional_shift <= 5'(cfg_timing_kp) + 5'd4 - 5'({octave, 1'b0});
        integral_shift <= 5'(cfg_timing_ki) + 5'd4 - 5'({octave, 1'b0});
    end

    // error detector, Re(conj(a) * z') with a = +-1 +-j. From the resampler output the proportional path has
    // seven register stages (the derotator's products and slope, timing_error, proportional_step, step, position,
    // the lane offset) and the integral path eight (integral and step_base in place of proportional_step)
    logic signed [14:0] timing_error;
    logic               error_detected;
    logic signed [26:0] proportional_step;
    logic signed [23:0] integral_step;
    logic               error_taken;

    always_ff @(posedge clk) begin
        timing_error <= 15'(decision_i ? -slope_i : slope_i) + 15'(decision_q ? -slope_q : slope_q);
        proportional_step <= clip_proportional((36'(timing_error) <<< 19) >>> proportional_shift);
    end

    assign integral_step = clip_integral((36'(timing_error) <<< 17) >>> integral_shift);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_detected <= 1'b0;
            error_taken <= 1'b0;
        end else begin
            error_detected <= error_valid && !load;
            error_taken <= error_detected && !load;
        end
    end

    // loop filter: the integrator holds the drift in 2^-28 samples a symbol; each proportional step is spent
    // exactly once, by the first strobe after it arrives
    logic signed [23:0] integral;
    logic signed [24:0] integral_sum;
    logic signed [26:0] proportional;
    logic signed [26:0] proportional_fresh;
    logic signed [26:0] proportional_kept;
    logic signed [26:0] proportional_next;

    always_comb begin
        proportional_fresh = error_taken ? proportional_step : 27'sd0;
        proportional_kept = clip_proportional(36'(28'(proportional) + 28'(proportional_fresh)));
        proportional_next = strobe_next ? proportional_fresh : proportional_kept;
        integral_sum = 25'(integral) + 25'(integral_step);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 24'sd0;
            proportional <= 27'sd0;
        end else if (load) begin
            integral <= 24'(signed'(drift_start)) <<< 8;
            proportional <= 27'sd0;
        end else begin
            if (error_detected) begin
                integral <= clip_integral(36'(integral_sum));
            end
            proportional <= proportional_next;
        end
    end

    assign drift_final = 16'(integral >>> 8);

    // step = sps + drift + correction, never below 4 samples; both outcomes of this cycle's strobe are summed
    // ahead, so the strobe only selects
    logic        [28:0] step;
    logic signed [31:0] step_base;
    logic        [28:0] step_spent;
    logic        [28:0] step_kept;

    function automatic logic [28:0] at_least_four(input logic signed [31:0] sum);
        if (sum < signed'(32'(FOUR))) begin
            at_least_four = FOUR;
        end else begin
            at_least_four = 29'(sum);
        end
    endfunction

    // sps and drift change slowly, so their sum is registered apart from the loop correction
    always_ff @(posedge clk) begin
        step_base <= 32'({cfg_sps, 8'd0}) + 32'(integral >>> 4);
    end

    always_comb begin
        step_spent = at_least_four(step_base + 32'(proportional_fresh));
        step_kept = at_least_four(step_base + 32'(proportional_kept));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= FOUR;
        end else begin
            step <= strobe_next ? step_spent : step_kept;
        end
    end

    // symbol NCO: position of the next symbol from the first sample of the previous replay cycle
    logic [28:0] position;
    logic        first_strobe;
    logic [1:0]  lane_offset_next;

    assign strobe_next = nco_step && (position < NINE);
    assign lane_offset_next = position[25:24] + 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= FIVE;
        end else if (load) begin
            position <= FIVE + (29'(position_start) << 8);
        end else if (strobe_next) begin
            position <= position + step - FOUR;
        end else if (nco_step) begin
            position <= position - FOUR;
        end
    end

    // lane offset in four copies, kept by name through synthesis, each driving the four multipliers of one tap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_offset_copy0 <= 2'd0;
            lane_offset_copy1 <= 2'd0;
            lane_offset_copy2 <= 2'd0;
            lane_offset_copy3 <= 2'd0;
            mu <= 5'd0;
            slip <= 1'b0;
            first_strobe <= 1'b1;
        end else if (load) begin
            first_strobe <= 1'b1;
        end else if (strobe_next) begin
            lane_offset_copy0 <= lane_offset_next;
            lane_offset_copy1 <= lane_offset_next;
            lane_offset_copy2 <= lane_offset_next;
            lane_offset_copy3 <= lane_offset_next;
            mu <= position[23:19];
            slip <= !first_strobe && (lane_offset_next < lane_offset_copy0);
            first_strobe <= 1'b0;
        end
    end

    // a negative correction must never stop the NCO; the position register is one subtraction of 4 ahead, so
    // its 5 is the position of 1 that must follow every strobe
    step_limit: assert property (@(posedge clk) disable iff (!rst_n) step >= FOUR);
    strobe_window: assert property (@(posedge clk) disable iff (!rst_n) $past(strobe_next) |-> position >= FIVE);
    start_window: assert property (@(posedge clk) disable iff (!rst_n) $past(load) |-> position >= FIVE);

endmodule
