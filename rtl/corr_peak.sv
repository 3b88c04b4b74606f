module corr_peak (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        decim_valid,
    input  logic [15:0] decim_index,
    input  logic        search_valid,
    output logic        search_ready,
    input  logic [15:0] search_nominal,
    input  logic [7:0]  search_delay,
    input  logic [1:0]  search_decimation,
    input  logic [2:0]  search_window,
    input  logic [7:0]  search_threshold,
    output logic        filter_enable,
    input  logic        filter_valid,
    input  logic [15:0] filter_index,
    input  logic [63:0] filter_i,
    input  logic [63:0] filter_q,
    output logic        found_valid,
    output logic        found_hit,
    output logic        found_late,
    output logic [7:0]  found_timing,
    output logic [15:0] found_angle,
    output logic        correlator_busy
);

    typedef enum logic [2:0] {
        IDLE,
        CHECK,
        WAIT,
        RUN,
        LOAD,
        SIGN,
        ROTATE
    } state_t;

    state_t state;
    logic   take;
    logic   finish;

    assign take = search_valid && search_ready;
    assign search_ready = state == IDLE;
    assign correlator_busy = state != IDLE;

    // request
    logic [15:0] window_low;
    logic [15:0] window_high;
    logic [15:0] warm_start;
    logic [5:0]  delay_steps;
    logic [1:0]  delay_lanes;
    logic [1:0]  decimation;
    logic [2:0]  window;
    logic [7:0]  threshold;
    logic [7:0]  half_width;
    logic [15:0] next_warm_start;
    logic [15:0] served_end;
    logic        overlaps_previous;

    assign half_width = (8'd8 << search_window) >> search_decimation;
    assign next_warm_start = search_nominal - 16'(half_width) - 16'd131 - 16'(search_delay);

    always_ff @(posedge clk) begin
        if (take) begin
            window_low <= search_nominal - 16'(half_width);
            window_high <= search_nominal + 16'(half_width);
            warm_start <= next_warm_start;
            overlaps_previous <= earlier(next_warm_start, served_end);
            delay_steps <= search_delay[7:2];
            delay_lanes <= search_delay[1:0];
            decimation <= search_decimation;
            window <= search_window;
            threshold <= search_threshold;
        end
    end

    // filter time and warm-up
    // While a request waits, the filter runs on from one search into the next. A search taken into the running
    // filter needs its warm-up start at or after the end of the window that ran last, and its first filter outputs
    // still ahead of the filter input, so that none of them was formed with the previous taps.
    logic [15:0] last_step;
    logic        check_far;
    logic        check_late;
    logic        wait_late;
    logic        wait_start;

    assign check_far = !earlier(warm_start, last_step + 16'd12);
    assign check_late = overlaps_previous || earlier(warm_start + 16'd127, last_step);
    assign wait_late = decim_valid && earlier(warm_start, decim_index + 16'd4);
    assign wait_start = decim_valid && !wait_late && earlier(warm_start, decim_index + 16'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_step <= 16'hFFFC;
        end else if (decim_valid) begin
            last_step <= decim_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_enable <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (!search_valid) begin
                        filter_enable <= 1'b0;
                    end
                end
                CHECK: begin
                    if (check_far) begin
                        filter_enable <= 1'b0;
                    end
                end
                WAIT: begin
                    if (wait_start) begin
                        filter_enable <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // delay line of D filter outputs, D = 4 * delay_steps + delay_lanes
    logic [63:0] current;
    logic [63:0] delayed_raw;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            current[16*lane +: 8] = filter_i[16*lane + 7 +: 8];
            current[16*lane + 8 +: 8] = filter_q[16*lane + 7 +: 8];
        end
    end

    corr_delay u_delay (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (filter_valid),
        .write_data (current),
        .steps      (delay_steps),
        .read_data  (delayed_raw)
    );

    // align the delayed step across the lane boundary
    logic        align_clock;
    logic        align_valid;
    logic [15:0] align_index;
    logic [63:0] align_current;
    logic [63:0] align_delayed;
    logic [63:0] align_raw;
    logic [63:0] delayed;

    always_comb begin
        logic [127:0] joined;

        joined = {delayed_raw, align_raw};
        for (int lane = 0; lane < 4; lane++) begin
            delayed[16*lane +: 16] = joined[16*(4 + lane - int'(delay_lanes)) +: 16];
        end
    end

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (filter_valid),
        .test_enable (scan_en),
        .gated_clk   (align_clock)
    );

    always_ff @(posedge align_clock) begin
        align_index <= filter_index;
        align_current <= current;
        align_delayed <= delayed;
        align_raw <= delayed_raw;
    end

    // squares of both halves, a stage of their own
    logic        square_clock;
    logic        square_valid;
    logic [15:0] square_index;
    logic [15:0] square_current [4];
    logic [15:0] square_delayed [4];
    logic [31:0] square_pair [4];

    clock_gate u_square_gate (
        .clk         (clk),
        .enable      (align_valid),
        .test_enable (scan_en),
        .gated_clk   (square_clock)
    );

    always_ff @(posedge square_clock) begin
        for (int lane = 0; lane < 4; lane++) begin
            square_current[lane] <= 16'(square(align_current[16*lane +: 8])) + 16'(square(align_current[16*lane + 8 +: 8]));
            square_delayed[lane] <= 16'(square(align_delayed[16*lane +: 8])) + 16'(square(align_delayed[16*lane + 8 +: 8]));
            square_pair[lane] <= {align_delayed[16*lane +: 16], align_current[16*lane +: 16]};
        end
        square_index <= align_index;
    end

    // combined peak and window membership
    // Membership counts only while the search runs. A late search leaves its window in the registers for a few
    // cycles, and that window can lie in the samples passing by.
    logic        energy_clock;
    logic        energy_valid;
    logic [15:0] energy_index;
    logic [16:0] energy [4];
    logic [3:0]  energy_inside;
    logic [7:0]  energy_offset;
    logic [31:0] energy_pair [4];
    logic [7:0]  from_low;

    assign from_low = 8'(square_index - window_low);

    clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (square_valid),
        .test_enable (scan_en),
        .gated_clk   (energy_clock)
    );

    always_ff @(posedge energy_clock) begin
        for (int lane = 0; lane < 4; lane++) begin
            energy[lane] <= 17'(square_current[lane]) + 17'(square_delayed[lane]);
            energy_inside[lane] <= state == RUN && !earlier(square_index + 16'(lane), window_low)
                && earlier(square_index + 16'(lane), window_high);
            energy_pair[lane] <= square_pair[lane];
        end
        energy_index <= square_index;
        energy_offset <= from_low;
    end

    // largest of the step, the earliest lane on a tie
    logic        step_clock;
    logic        step_valid;
    logic [15:0] step_index;
    logic [16:0] step_max;
    logic [31:0] step_pair;
    logic [7:0]  step_offset;
    logic [18:0] step_sum;
    logic [1:0]  step_lane;
    logic [16:0] step_best;
    logic [18:0] step_total;

    always_comb begin
        logic [16:0] masked [4];
        logic [16:0] low_max;
        logic [16:0] high_max;
        logic        low_lane;
        logic        high_lane;
        logic        high_wins;

        for (int lane = 0; lane < 4; lane++) begin
            masked[lane] = energy_inside[lane] ? energy[lane] : 17'd0;
        end
        low_lane = masked[1] > masked[0];
        low_max = low_lane ? masked[1] : masked[0];
        high_lane = masked[3] > masked[2];
        high_max = high_lane ? masked[3] : masked[2];
        high_wins = high_max > low_max;
        step_lane = {high_wins, high_wins ? high_lane : low_lane};
        step_best = high_wins ? high_max : low_max;
        step_total = 19'(masked[0]) + 19'(masked[1]) + 19'(masked[2]) + 19'(masked[3]);
    end

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (energy_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    always_ff @(posedge step_clock) begin
        step_index <= energy_index;
        step_max <= step_best;
        step_pair <= energy_pair[step_lane];
        step_offset <= energy_offset + 8'(step_lane);
        step_sum <= step_total;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            square_valid <= 1'b0;
            energy_valid <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            align_valid <= filter_valid;
            square_valid <= align_valid;
            energy_valid <= square_valid;
            step_valid <= energy_valid;
        end
    end

    // window maximum and sum
    // A zero never replaces the maximum, and zero energy means zero samples, so clearing to zero at the first
    // window position gives the earliest n and its samples when nothing exceeds zero.
    logic [16:0] best;
    logic [31:0] best_pair;
    logic [7:0]  best_offset;
    logic [24:0] sum;
    logic        window_done;

    assign window_done = state == RUN && step_valid && !earlier(step_index + 16'd4, window_high);

    always_ff @(posedge clk) begin
        if (take) begin
            best <= 17'd0;
            best_pair <= 32'd0;
            best_offset <= 8'd0;
            sum <= 25'd0;
        end else if (state == RUN && step_valid) begin
            if (step_max > best) begin
                best <= step_max;
                best_pair <= step_pair;
                best_offset <= step_offset;
            end
            sum <= sum + 25'(step_sum);
        end
    end

    // end of the last window that ran, as a late search never holds the filter
    always_ff @(posedge clk) begin
        if (window_done) begin
            served_end <= window_high;
        end
    end

    // angle of conj(a) * b, a the delayed and b the current samples
    logic signed [7:0]  a_i;
    logic signed [7:0]  a_q;
    logic signed [7:0]  b_i;
    logic signed [7:0]  b_q;
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;

    assign b_i = best_pair[7:0];
    assign b_q = best_pair[15:8];
    assign a_i = best_pair[23:16];
    assign a_q = best_pair[31:24];
    assign product_i = a_i * b_i + a_q * b_q;
    assign product_q = a_i * b_q - a_q * b_i;

    logic signed [19:0] x;
    logic signed [19:0] y;
    logic [15:0]        angle;
    logic [3:0]         iteration;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic [15:0]        arctangent;
    logic [15:0]        angle_next;

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;
    assign angle_next = y[19] ? angle - arctangent : angle + arctangent;

    always_comb begin
        case (iteration)
            4'd0: arctangent = 16'd8192;
            4'd1: arctangent = 16'd4836;
            4'd2: arctangent = 16'd2555;
            4'd3: arctangent = 16'd1297;
            4'd4: arctangent = 16'd651;
            4'd5: arctangent = 16'd326;
            4'd6: arctangent = 16'd163;
            4'd7: arctangent = 16'd81;
            4'd8: arctangent = 16'd41;
            4'd9: arctangent = 16'd20;
            4'd10: arctangent = 16'd10;
            4'd11: arctangent = 16'd5;
            4'd12: arctangent = 16'd3;
            4'd13: arctangent = 16'd1;
            default: arctangent = 16'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        case (state)
            LOAD: begin
                x <= product_i;
                y <= product_q;
            end
            SIGN: begin
                if (x[19]) begin
                    x <= -x;
                    y <= -y;
                    angle <= 16'h8000;
                end else begin
                    angle <= 16'h0000;
                end
            end
            ROTATE: begin
                if (y[19]) begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                end else begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                end
                angle <= angle_next;
            end
            default: begin
            end
        endcase
    end

    // threshold against the window mean, one bit of THRESHOLD per rotation, most significant first
    logic [24:0] scaled_mean;
    logic [16:0] mean;
    logic [3:0]  mean_shift;

    logic [16:0] mean_held;

    assign mean_shift = 4'd4 + 4'(window) - 4'(decimation);
    assign mean = 17'(sum >> mean_shift);

    // the window sum is final during LOAD, so the shift is registered apart from the accumulation
    always_ff @(posedge clk) begin
        if (state == LOAD) begin
            mean_held <= mean;
        end
    end

    always_ff @(posedge clk) begin
        if (state == LOAD) begin
            scaled_mean <= 25'd0;
        end else if (state == ROTATE && !iteration[3]) begin
            scaled_mean <= {scaled_mean[23:0], 1'b0} + (threshold[3'd7 - iteration[2:0]] ? 25'(mean_held) : 25'd0);
        end
    end

    // sequence
    logic late;

    assign late = (state == CHECK && filter_enable && !check_far && check_late) || (state == WAIT && wait_late);
    assign finish = late || (state == ROTATE && iteration == 4'd13);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            iteration <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (late) begin
                        state <= IDLE;
                    end else if (filter_enable && !check_far) begin
                        state <= RUN;
                    end else begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (late) begin
                        state <= IDLE;
                    end else if (wait_start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (window_done) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    state <= SIGN;
                end
                SIGN: begin
                    state <= ROTATE;
                    iteration <= 4'd0;
                end
                ROTATE: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                    iteration <= iteration + 4'd1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
            found_hit <= 1'b0;
            found_late <= 1'b0;
            found_timing <= 8'd0;
            found_angle <= 16'd0;
        end else begin
            found_valid <= finish;
            if (finish) begin
                found_hit <= !late && {4'd0, best, 4'd0} > scaled_mean;
                found_late <= late;
                found_timing <= late ? 8'd0 : (best_offset << decimation) - (8'd8 << window);
                found_angle <= late ? 16'd0 : angle_next;
            end
        end
    end

    // invariants
    request_in_range : assert property (@(posedge clk) disable iff (!rst_n)
        take |-> search_delay >= 8'd4 && search_delay <= 8'd171 && search_window <= 3'd4
            && search_decimation <= 2'd2);

    found_ends_request : assert property (@(posedge clk) disable iff (!rst_n)
        $fell(correlator_busy) |-> found_valid);

    found_only_after_request : assert property (@(posedge clk) disable iff (!rst_n)
        found_valid |-> $past(correlator_busy));

    request_starts_busy : assert property (@(posedge clk) disable iff (!rst_n)
        $rose(correlator_busy) |-> $past(take));

    window_follows_warm_up : assert property (@(posedge clk) disable iff (!rst_n)
        state == RUN |-> filter_enable);

    // sample times compare by their signed 16-bit difference
    function automatic logic earlier(logic [15:0] time_a, logic [15:0] time_b);
        logic signed [15:0] difference;

        difference = time_a - time_b;
        return difference < 16'sd0;
    endfunction

    function automatic logic [16:0] square(logic [7:0] value);
        logic signed [15:0] product;

        product = $signed(value) * $signed(value);
        return 17'(unsigned'(product));
    endfunction

endmodule
