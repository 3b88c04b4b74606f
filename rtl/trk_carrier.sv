module trk_carrier (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [3:0]         cfg_carrier_kp,
    input  logic [3:0]         cfg_carrier_ki,

    input  logic               load,
    input  logic [16:0]        frequency_start,

    input  logic               phase_advance,
    input  logic signed [12:0] interp_i,
    input  logic signed [12:0] interp_q,
    input  logic signed [10:0] deriv_i,
    input  logic signed [10:0] deriv_q,

    input  logic               detect_valid,
    input  logic               known,
    input  logic               known_bit,
    input  logic               seed,
    input  logic               seed_last,

    output logic               loop_valid,
    output logic               decision_i,
    output logic               decision_q,
    output logic signed [13:0] slope_i,
    output logic signed [13:0] slope_q,

    output logic [11:0]        symbol_i,
    output logic [11:0]        symbol_q,
    output logic [15:0]        frequency_final
);

    // sin(2 pi k / 128) * 511 for k = 0 to 32
    function automatic logic [8:0] quarter_sine(input logic [5:0] index);
        case (index)
            6'd0:  quarter_sine = 9'd0;
            6'd1:  quarter_sine = 9'd25;
            6'd2:  quarter_sine = 9'd50;
            6'd3:  quarter_sine = 9'd75;
            6'd4:  quarter_sine = 9'd100;
            6'd5:  quarter_sine = 9'd124;
            6'd6:  quarter_sine = 9'd148;
            6'd7:  quarter_sine = 9'd172;
            6'd8:  quarter_sine = 9'd196;
            6'd9:  quarter_sine = 9'd218;
            6'd10: quarter_sine = 9'd241;
            6'd11: quarter_sine = 9'd263;
            6'd12: quarter_sine = 9'd284;
            6'd13: quarter_sine = 9'd304;
            6'd14: quarter_sine = 9'd324;
            6'd15: quarter_sine = 9'd343;
            6'd16: quarter_sine = 9'd361;
            6'd17: quarter_sine = 9'd379;
            6'd18: quarter_sine = 9'd395;
            6'd19: quarter_sine = 9'd410;
            6'd20: quarter_sine = 9'd425;
            6'd21: quarter_sine = 9'd438;
            6'd22: quarter_sine = 9'd451;
            6'd23: quarter_sine = 9'd462;
            6'd24: quarter_sine = 9'd472;
            6'd25: quarter_sine = 9'd481;
            6'd26: quarter_sine = 9'd489;
            6'd27: quarter_sine = 9'd496;
            6'd28: quarter_sine = 9'd501;
            6'd29: quarter_sine = 9'd505;
            6'd30: quarter_sine = 9'd509;
            6'd31: quarter_sine = 9'd510;
            default: quarter_sine = 9'd511;
        endcase
    endfunction

    function automatic logic signed [9:0] sine(input logic [6:0] phase);
        logic [8:0] magnitude;
        if (phase[5]) begin
            magnitude = quarter_sine(6'd32 - 6'(phase[4:0]));
        end else begin
            magnitude = quarter_sine(6'(phase[4:0]));
        end
        if (phase[6]) begin
            sine = -signed'({1'b0, magnitude});
        end else begin
            sine = signed'({1'b0, magnitude});
        end
    endfunction

    function automatic logic signed [23:0] clip_phase(input logic signed [29:0] value);
        if (value[29:23] != {7{value[23]}}) begin
            clip_phase = value[29] ? 24'sh800001 : 24'sh7FFFFF;
        end else begin
            clip_phase = value[23:0];
        end
    endfunction

    function automatic logic signed [25:0] clip_frequency(input logic signed [29:0] value);
        if (value[29:25] != {5{value[25]}}) begin
            clip_frequency = value[29] ? 26'sh2000000 : 26'sh1FFFFFF;
        end else begin
            clip_frequency = value[25:0];
        end
    endfunction

    // phase NCO and PI filter; phase in 2^-24 cycles, frequency in 2^-28 cycles a symbol
    logic        [23:0] phase;
    logic signed [25:0] frequency;
    logic               seeded;
    logic               error_taken;
    logic               seed_apply;
    logic        [2:0]  seed_octant;
    logic signed [23:0] phase_step;
    logic signed [25:0] frequency_step;
    logic        [23:0] phase_correction;
    logic signed [26:0] frequency_sum;

    assign frequency_sum = 27'(frequency) + 27'(frequency_step);

    always_comb begin
        if (seed_apply) begin
            phase_correction = {seed_octant, 1'b1, 20'd0};
        end else if (error_taken) begin
            phase_correction = phase_step;
        end else begin
            phase_correction = 24'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 24'd0;
            frequency <= 26'sd0;
            seeded <= 1'b0;
        end else if (load) begin
            phase <= 24'd0;
            frequency <= 26'(signed'(frequency_start)) <<< 8;
            seeded <= 1'b0;
        end else begin
            phase <= phase + (phase_advance ? 24'(frequency >>> 4) : 24'd0) + phase_correction;
            if (error_taken) begin
                frequency <= clip_frequency(30'(frequency_sum));
            end
            if (seed_apply) begin
                seeded <= 1'b1;
            end
        end
    end

    assign frequency_final = (frequency[25:23] != {3{frequency[23]}}) ? (frequency[25] ? 16'h8000 : 16'h7FFF)
                                                                     : frequency[23:8];

    // sine table, aligned with the resampler output
    logic signed [9:0] cosine;
    logic signed [9:0] sine_value;
    logic              tracking_r;
    logic              tracking_d1;
    logic              tracking_d2;

    always_ff @(posedge clk) begin
        cosine <= sine(phase[23:17] + 7'd32);
        sine_value <= sine(phase[23:17]);
    end

    // symbols of the burst before, still in flight at a load, leave the new loops alone
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking_r <= 1'b0;
            tracking_d1 <= 1'b0;
            tracking_d2 <= 1'b0;
        end else if (load) begin
            tracking_r <= 1'b0;
            tracking_d1 <= 1'b0;
            tracking_d2 <= 1'b0;
        end else begin
            tracking_r <= seeded;
            tracking_d1 <= tracking_r;
            tracking_d2 <= tracking_d1;
        end
    end

    // derotator, z * exp(-j phase), for the symbol and its derivative
    logic signed [22:0] symbol_i_cos;
    logic signed [22:0] symbol_q_sin;
    logic signed [22:0] symbol_q_cos;
    logic signed [22:0] symbol_i_sin;
    logic signed [19:0] deriv_i_cos;
    logic signed [19:0] deriv_q_sin;
    logic signed [19:0] deriv_q_cos;
    logic signed [19:0] deriv_i_sin;

    always_ff @(posedge clk) begin
        symbol_i_cos <= interp_i * cosine;
        symbol_q_sin <= interp_q * sine_value;
        symbol_q_cos <= interp_q * cosine;
        symbol_i_sin <= interp_i * sine_value;
        deriv_i_cos <= deriv_i * signed'(cosine[9:1]);
        deriv_q_sin <= deriv_q * signed'(sine_value[9:1]);
        deriv_q_cos <= deriv_q * signed'(cosine[9:1]);
        deriv_i_sin <= deriv_i * signed'(sine_value[9:1]);
    end

    logic signed [13:0] rotated_i;
    logic signed [13:0] rotated_q;
    logic signed [23:0] rotated_i_sum;
    logic signed [23:0] rotated_q_sum;
    logic signed [23:0] slope_i_sum;
    logic signed [23:0] slope_q_sum;

    always_comb begin
        rotated_i_sum = 24'(symbol_i_cos) + 24'(symbol_q_sin) + 24'sd256;
        rotated_q_sum = 24'(symbol_q_cos) - 24'(symbol_i_sin) + 24'sd256;
        slope_i_sum = 24'(deriv_i_cos) + 24'(deriv_q_sin) + 24'sd32;
        slope_q_sum = 24'(deriv_q_cos) - 24'(deriv_i_sin) + 24'sd32;
    end

    always_ff @(posedge clk) begin
        rotated_i <= 14'(rotated_i_sum >>> 9);
        rotated_q <= 14'(rotated_q_sum >>> 9);
        slope_i <= 14'(slope_i_sum >>> 6);
        slope_q <= 14'(slope_q_sum >>> 6);
    end

    // known symbol on the preamble and unique word, quadrant decision on data
    assign decision_i = known ? known_bit : rotated_i[13];
    assign decision_q = known ? known_bit : rotated_q[13];
    assign loop_valid = detect_valid && tracking_d2;

    // soft symbol out
    function automatic logic [11:0] saturate(input logic signed [13:0] value);
        if (value > 14'sd2047) begin
            saturate = 12'h7FF;
        end else if (value < -14'sd2048) begin
            saturate = 12'h800;
        end else begin
            saturate = 12'(value);
        end
    endfunction

    always_ff @(posedge clk) begin
        symbol_i <= saturate(rotated_i);
        symbol_q <= saturate(rotated_q);
    end

    // phase detector Im(z * conj(a))
    logic signed [14:0] carrier_error;

    logic signed [14:0] carrier_error_held;
    logic               error_ready;

    always_comb begin
        carrier_error = 15'(decision_i ? -rotated_q : rotated_q) - 15'(decision_q ? -rotated_i : rotated_i);
    end

    // the detector output is registered before the gain shifts, one cycle more of carrier loop delay
    always_ff @(posedge clk) begin
        carrier_error_held <= carrier_error;
        phase_step <= clip_phase((30'(carrier_error_held) <<< 11) >>> cfg_carrier_kp);
        frequency_step <= clip_frequency((30'(carrier_error_held) <<< 14) >>> cfg_carrier_ki);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_ready <= 1'b0;
            error_taken <= 1'b0;
        end else begin
            error_ready <= loop_valid && !load;
            error_taken <= error_ready && !load;
        end
    end

    // starting phase: the first preamble symbols, summed as z * conj(a), give the phase to within an octant;
    // the loops run only on symbols derotated after it is applied
    logic signed [15:0] seed_i;
    logic signed [15:0] seed_q;
    logic               seed_ready;
    logic signed [15:0] seed_i_next;
    logic signed [15:0] seed_q_next;

    always_comb begin
        seed_i_next = 16'(rotated_i) + 16'(rotated_q);
        seed_q_next = 16'(rotated_q) - 16'(rotated_i);
        if (known_bit) begin
            seed_i_next = -seed_i_next;
            seed_q_next = -seed_q_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_i <= 16'sd0;
            seed_q <= 16'sd0;
            seed_ready <= 1'b0;
        end else if (load) begin
            seed_i <= 16'sd0;
            seed_q <= 16'sd0;
            seed_ready <= 1'b0;
        end else begin
            if (detect_valid && seed) begin
                seed_i <= seed_i + seed_i_next;
                seed_q <= seed_q + seed_q_next;
            end
            seed_ready <= detect_valid && seed && seed_last;
        end
    end

    logic [15:0] seed_i_magnitude;
    logic [15:0] seed_q_magnitude;
    logic [1:0]  seed_quadrant;
    logic        seed_upper;

    always_comb begin
        seed_i_magnitude = seed_i[15] ? 16'(-seed_i) : 16'(seed_i);
        seed_q_magnitude = seed_q[15] ? 16'(-seed_q) : 16'(seed_q);
        seed_quadrant = {seed_q[15], seed_q[15] ^ seed_i[15]};
        if (seed_quadrant[0]) begin
            seed_upper = seed_i_magnitude >= seed_q_magnitude;
        end else begin
            seed_upper = seed_q_magnitude >= seed_i_magnitude;
        end
    end

    // applied as the octant centre, (2m + 1)/16 cycle
    always_ff @(posedge clk) begin
        seed_octant <= {seed_quadrant, seed_upper};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_apply <= 1'b0;
        end else begin
            seed_apply <= seed_ready && !load;
        end
    end

endmodule
