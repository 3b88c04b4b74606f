module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [0:255];

    logic        csb0_q;
    logic        web0_q;
    logic [3:0]  wmask0_q;
    logic [7:0]  addr0_q;
    logic [31:0] din0_q;
    logic        csb1_q;
    logic [7:0]  addr1_q;

    realtime     write_time = -1.0;
    realtime     read_time = -1.0;
    logic [7:0]  write_address;
    logic [7:0]  read_address;

    // inputs registered on the rising edge
    always @(posedge clk0) begin
        csb0_q <= csb0;
        web0_q <= web0;
        wmask0_q <= wmask0;
        addr0_q <= addr0;
        din0_q <= din0;
    end

    always @(posedge clk1) begin
        csb1_q <= csb1;
        addr1_q <= addr1;
    end

    // access at the falling edge
    // a read of the row that the other port writes at the same falling edge is undefined in the macro,
    // so it returns the old word byte-reversed to make an unguarded collision visible
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_q[lane]) begin
                    memory[addr0_q][8 * lane +: 8] <= din0_q[8 * lane +: 8];
                end
            end
            write_time = $realtime;
            write_address = addr0_q;
            if (read_time == $realtime && read_address == addr0_q) begin
                dout1 <= {<<8{memory[addr0_q]}};
            end
        end
        else if (!csb0_q && web0_q) begin
            dout0 <= memory[addr0_q];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_q) begin
            read_time = $realtime;
            read_address = addr1_q;
            if (write_time == $realtime && write_address == addr1_q) begin
                dout1 <= {<<8{memory[addr1_q]}};
            end
            else begin
                dout1 <= memory[addr1_q];
            end
        end
    end

endmodule
