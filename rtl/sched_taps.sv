module sched_taps (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    input  logic [7:0]   terminal,
    input  logic [23:0]  chip_negated,
    input  logic         taken,
    output logic         idle,
    output logic         finishing,
    output logic         prepared,

    output logic         pn_read_enable,
    output logic [7:0]   pn_read_address,
    input  logic [31:0]  pn_read_data,

    output logic [127:0] taps,
    output logic [7:0]   negative,
    output logic [31:0]  chips
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        EXPAND,
        COUNT,
        PREPARED
    } state_t;

    state_t      state;
    logic [4:0]  step;
    logic        load;
    logic        expanding;
    logic        counting;
    logic        tap_clock;
    logic        count_clock;
    logic        chip_clock;
    logic [4:0]  chip;

    // sequencing
    assign load = state == READ && step == 5'd3;
    assign expanding = state == EXPAND;
    assign idle = state == IDLE;
    assign counting = (expanding && step != 5'd0) || state == COUNT;
    assign finishing = state == COUNT;
    assign prepared = state == PREPARED;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            pn_read_enable <= 1'b0;
        end else begin
            pn_read_enable <= start;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= READ;
                        step <= '0;
                    end
                end
                READ: begin
                    step <= load ? 5'd0 : step + 5'd1;
                    if (load) begin
                        state <= EXPAND;
                    end
                end
                EXPAND: begin
                    step <= step + 5'd1;
                    if (step == 5'd31) begin
                        state <= COUNT;
                    end
                end
                COUNT: begin
                    state <= PREPARED;
                end
                PREPARED: begin
                    if (taken) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pn_read_address <= terminal;
        end
    end

    // distances to the next two chip starts
    // With r the position of tap j within its chip (r < s), the registers hold r - s and r - 2s in units of
    // 2^-16 samples. Tap j + k is past the next chip start when r - s + k*2^16 >= 0, which the upper byte alone
    // tells. Since s is at least 2.67 samples, four taps move at most two chips on, so the next values are the
    // present ones or r - 3s and r - 4s, all 4*2^16 further.
    logic signed [23:0] one_past;
    logic signed [23:0] two_past;
    logic signed [23:0] one_ahead;
    logic signed [23:0] two_ahead;
    logic signed [23:0] three_ahead;
    logic signed [23:0] four_ahead;
    logic [7:0]         reach_one [1:4];
    logic [7:0]         reach_two [1:4];
    logic [1:0]         advance [1:4];
    logic [2:0]         chip_bits;
    logic [3:0]         new_taps;
    logic [2:0]         last_negative;

    always_comb begin
        for (int k = 1; k <= 4; k++) begin
            reach_one[k] = one_past[23:16] + 8'(k);
            reach_two[k] = two_past[23:16] + 8'(k);
            advance[k] = 2'(!reach_one[k][7]) + 2'(!reach_two[k][7]);
        end
    end

    assign one_ahead = one_past + 24'sh040000;
    assign two_ahead = two_past + 24'sh040000;
    assign three_ahead = two_past + $signed(chip_negated) + 24'sh040000;
    assign four_ahead = two_past + $signed({chip_negated[22:0], 1'b0}) + 24'sh040000;

    // chips at the current index and the two after it
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            chip_bits[k] = chips[5'(chip + 5'(k))];
        end
        new_taps[0] = chip_bits[0];
        for (int k = 1; k < 4; k++) begin
            new_taps[k] = chip_bits[advance[k]];
        end
    end

    // tap register, held between expansions
    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (load || expanding),
        .test_enable (scan_en),
        .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
        taps <= {new_taps, taps[127:4]};
        if (load) begin
            one_past <= chip_negated;
            two_past <= {chip_negated[22:0], 1'b0};
            chip <= '0;
        end else begin
            case (advance[4])
                2'd0: begin
                    one_past <= one_ahead;
                    two_past <= two_ahead;
                end
                2'd1: begin
                    one_past <= two_ahead;
                    two_past <= three_ahead;
                end
                default: begin
                    one_past <= three_ahead;
                    two_past <= four_ahead;
                end
            endcase
            chip <= chip + 5'(advance[4]);
        end
    end

    // -1 taps, counted a cycle behind from the group last shifted in
    assign last_negative = 3'(taps[124]) + 3'(taps[125]) + 3'(taps[126]) + 3'(taps[127]);

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (load || counting),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
        negative <= load ? 8'd0 : negative + 8'(last_negative);
    end

    clock_gate u_chip_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (chip_clock)
    );

    always_ff @(posedge chip_clock) begin
        chips <= pn_read_data;
    end

endmodule
