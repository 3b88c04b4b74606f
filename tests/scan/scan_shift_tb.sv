`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int LONGEST = 4096;
    localparam int WINDOW = 512;
    localparam int SNAPSHOTS = 16;

    logic       scan_clk = 1'b0;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] scan_out;

    logic cell_value [CHAINS][LONGEST];
    bit   cell_inverted [CHAINS][LONGEST];

    // chain lengths, order, inversion and the shift protocol from the chain description
    `include "scan_chains.svh"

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
        .scan_mode     (SHIFT_SCAN_MODE),
        .scan_en       (SHIFT_SCAN_EN),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(SHIFT_PERIOD / 2) scan_clk = !scan_clk;

    int   length [CHAINS];
    logic shifted_in [CHAINS][LONGEST + WINDOW];
    logic shifted_out [CHAINS][LONGEST + WINDOW];

    function automatic bit window_matches(int chain, int delay, int cycles);
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
            if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - delay] ^ CHAIN_INVERTED[chain])) begin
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
        int        wrong_cells [CHAINS];
        int        first_wrong [CHAINS];

        if (DESCRIBED_CHAINS != CHAINS) begin
            $display("scan-shift: FAIL, the description has %0d chains, the block %0d", DESCRIBED_CHAINS, CHAINS);
            $fatal(1, "scan-shift failed");
        end
        cycles = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = CHAIN_LENGTH[chain];
            if (length[chain] < 1 || length[chain] > LONGEST) begin
                $display("scan-shift: FAIL, chain %0d has an unusable length of %0d", CHAIN_INDEX[chain],
                         length[chain]);
                $fatal(1, "scan-shift failed");
            end
            cycles = length[chain] > cycles ? length[chain] : cycles;
            flops += length[chain];
            state[chain] = 32'h9E37_79B9 * (chain + 1);
        end
        cycles += WINDOW;

        // a different random pattern into each chain, driven and read at the falling edge, so that the bit read
        // before rising edge n is the one that went in before edge n - length. Every described cell is read before
        // each of the last edges, and cell k must then hold the bit that went in before edge n - 1 - k.
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong_cells[chain] = 0;
            first_wrong[chain] = -1;
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            if (cycle >= cycles - SNAPSHOTS) begin
                read_cells();
                for (int chain = 0; chain < CHAINS; chain++) begin
                    for (int position = 0; position < CHAIN_CELLS[chain] && position < LONGEST; position++) begin
                        if (cell_value[chain][position]
                                !== (shifted_in[chain][cycle - 1 - position] ^ cell_inverted[chain][position])) begin
                            wrong_cells[chain]++;
                            first_wrong[chain] = first_wrong[chain] < 0 ? position : first_wrong[chain];
                        end
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_out[chain][cycle] = scan_out[CHAIN_OUT_BIT[chain]];
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                shifted_in[chain][cycle] = state[chain][0];
                scan_in[CHAIN_IN_BIT[chain]] = state[chain][0];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong_bits;

            // every bit at scan_out, exactly one chain length after it went in
            wrong_bits = 0;
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length[chain]] ^ CHAIN_INVERTED[chain]))
                begin
                    wrong_bits++;
                end
            end

            if (wrong_bits == 0 && wrong_cells[chain] == 0 && CHAIN_CELLS[chain] == length[chain]) begin
                $display("scan-shift: chain %0d, %0d flops, pattern out after %0d shifts, every cell in order",
                         CHAIN_INDEX[chain], length[chain], length[chain]);
                continue;
            end
            failed++;
            if (wrong_bits != 0) begin
                int measured;
                measured = -1;
                for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
                    if (window_matches(chain, delay, cycles)) begin
                        measured = delay;
                        break;
                    end
                end
                if (measured < 0) begin
                    $display("scan-shift: chain %0d, %0d flops, FAIL: the pattern never reaches scan_out[%0d]",
                             CHAIN_INDEX[chain], length[chain], CHAIN_OUT_BIT[chain]);
                end else begin
                    $display("scan-shift: chain %0d, %0d flops, FAIL: pattern out after %0d shifts",
                             CHAIN_INDEX[chain], length[chain], measured);
                end
            end
            if (CHAIN_CELLS[chain] != length[chain]) begin
                $display("scan-shift: chain %0d, FAIL: %0d flops, %0d cells listed", CHAIN_INDEX[chain],
                         length[chain], CHAIN_CELLS[chain]);
            end
            if (wrong_cells[chain] != 0) begin
                $display("scan-shift: chain %0d, FAIL: %0d cell reads of %0d wrong, the first at cell %0d",
                         CHAIN_INDEX[chain], wrong_cells[chain], SNAPSHOTS * CHAIN_CELLS[chain],
                         first_wrong[chain] + 1);
            end
        end

        if (failed != 0) begin
            $display("scan-shift: FAIL, %0d of %0d chains, %0d shifts at %0.1f ns", failed, CHAINS, cycles,
                     SHIFT_PERIOD);
            $fatal(1, "scan-shift failed");
        end
        $display("scan-shift: PASS, %0d chains, %0d flops, %0d shifts at %0.1f ns", CHAINS, flops, cycles,
                 SHIFT_PERIOD);
        $finish;
    end

endmodule
