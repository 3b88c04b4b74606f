module sram_256x32 (
    input  logic        clk0,
    input  logic        rst0_n,
    input  logic        enable0,
    input  logic        write0,
    input  logic [7:0]  address0,
    input  logic [31:0] write_data0,
    output logic [31:0] read_data0,

    input  logic        clk1,
    input  logic        rst1_n,
    input  logic        enable1,
    input  logic [7:0]  address1,
    output logic [31:0] read_data1
);

    // macro inputs change only just after a clock edge, so the enables clear synchronously
    logic        chip_select0_n;
    logic        write0_n;
    logic [7:0]  address0_q;
    logic [31:0] write_data0_q;
    logic        chip_select1_n;
    logic [7:0]  address1_q;
    logic [31:0] macro_data0;
    logic [31:0] macro_data1;

    always_ff @(posedge clk0) begin
        if (!rst0_n) begin
            chip_select0_n <= 1'b1;
        end else begin
            chip_select0_n <= !enable0;
        end
    end

    always_ff @(posedge clk0) begin
        write0_n <= !write0;
        address0_q <= address0;
        write_data0_q <= write_data0;
        read_data0 <= macro_data0;
    end

    always_ff @(posedge clk1) begin
        if (!rst1_n) begin
            chip_select1_n <= 1'b1;
        end else begin
            chip_select1_n <= !enable1;
        end
    end

    always_ff @(posedge clk1) begin
        address1_q <= address1;
        read_data1 <= macro_data1;
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0   (clk0),
        .csb0   (chip_select0_n),
        .web0   (write0_n),
        .wmask0 (4'b1111),
        .addr0  (address0_q),
        .din0   (write_data0_q),
        .dout0  (macro_data0),
        .clk1   (clk1),
        .csb1   (chip_select1_n),
        .addr1  (address1_q),
        .dout1  (macro_data1)
    );

endmodule
