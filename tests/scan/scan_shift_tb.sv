`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int LONGEST = 4096;
    localparam int WINDOW = 512;

    logic       scan_clk = 1'b0;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] scan_out;

    // shift mode with the resets released and the functional inputs quiet
    alyssum_sync dut (
        .clk_smp       (1'b0),
        .rst_smp_n     (1'b1),
        .smp_valid     (1'b0),
        .smp_data      (64'd0),
        .clk_fec       (1'b0),
        .rst_fec_n     (1'b1),
        .sym_valid     (),
        .sym_data      (),
        .sym_ready     (1'b0),
        .desc_valid    (1'b0),
        .desc_data     (32'd0),
        .desc_ready    (),
        .clk_ahb       (1'b0),
        .rst_ahb_n     (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #20 scan_clk = !scan_clk;

    int   length [CHAINS];
    logic shifted_in [CHAINS][LONGEST + WINDOW];
    logic shifted_out [CHAINS][LONGEST + WINDOW];

    function automatic bit window_matches(int chain, int delay, int cycles);
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
            if (shifted_out[chain][cycle] !== shifted_in[chain][cycle - delay]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    initial begin
        bit [31:0] state [CHAINS];
        int        cycles;
        int        flops;
        int        failed;

        // chain lengths from the stitch
        cycles = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
                    || length[chain] > LONGEST) begin
                $fatal(1, "scan-shift: no usable length for chain %0d", chain);
            end
            cycles = length[chain] > cycles ? length[chain] : cycles;
            flops += length[chain];
            state[chain] = 32'h9E37_79B9 * (chain + 1);
        end
        cycles += WINDOW;

        // a different random pattern into each chain, driven and read at the falling edge, so that the bit read
        // before rising edge n is the one that went in before edge n - length
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_out[chain][cycle] = scan_out[chain];
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                shifted_in[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
        end

        // the last window of bits must match the input exactly one chain length earlier
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            measured = -1;
            for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
                if (window_matches(chain, delay, cycles)) begin
                    measured = delay;
                    break;
                end
            end
            if (measured == length[chain]) begin
                $display("scan-shift: chain %0d, %0d flops, pattern out after %0d shifts", chain, length[chain],
                         measured);
            end else if (measured < 0) begin
                $display("scan-shift: chain %0d, %0d flops, FAIL: the pattern never reaches scan_out[%0d]", chain,
                         length[chain], chain);
                failed++;
            end else begin
                $display("scan-shift: chain %0d, %0d flops, FAIL: pattern out after %0d shifts", chain,
                         length[chain], measured);
                failed++;
            end
        end

        if (failed != 0) begin
            $display("scan-shift: FAIL, %0d of %0d chains, %0d shifts at 40 ns", failed, CHAINS, cycles);
            $fatal(1, "scan-shift failed");
        end
        $display("scan-shift: PASS, %0d chains, %0d flops, %0d shifts at 40 ns", CHAINS, flops, cycles);
        $finish;
    end

endmodule
