module corr_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write,
    input  logic [63:0] write_data,
    input  logic [5:0]  steps,
    output logic [63:0] read_data
);

    // one entry per step of four filter outputs, enough for 42 whole steps of delay and the step being written
    localparam int DEPTH = 43;

    logic [5:0]          write_pointer;
    logic [5:0]          read_pointer;
    logic [DEPTH*64-1:0] entries;
    logic [64*64-1:0]    padded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
        end else if (write) begin
            write_pointer <= (write_pointer == 6'(DEPTH - 1)) ? 6'd0 : write_pointer + 6'd1;
        end
    end

    // entries are written in turn, each behind its own clock gate
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clock;
        logic [63:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_pointer == 6'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= write_data;
        end

        assign entries[64*entry +: 64] = data;
    end

    // the entry written that many steps before the current one; pointers past the last entry never occur and
    // read zero
    assign read_pointer = (write_pointer >= steps) ? write_pointer - steps : write_pointer + 6'(DEPTH) - steps;
    assign padded = {{(64 - DEPTH) * 64{1'b0}}, entries};
    assign read_data = padded[64*read_pointer +: 64];

    delay_in_range : assert property (@(posedge clk) disable iff (!rst_n)
        write |-> steps >= 6'd1 && steps <= 6'(DEPTH - 1));

endmodule
