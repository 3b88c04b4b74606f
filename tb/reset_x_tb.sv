`timescale 1ns / 1ps

module reset_x_tb;

    localparam int RUN_CYCLES = 400;

    logic        clk_smp = 1'b0;
    logic        clk_fec = 1'b0;
    logic        clk_ahb = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_smp_n = 1'b1;
    logic        rst_fec_n = 1'b1;
    logic        rst_ahb_n = 1'b1;

    logic        sym_valid;
    logic [31:0] sym_data;
    logic        desc_ready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [7:0]  scan_out;

    always #6.25 clk_smp = !clk_smp;
    always #5.952 clk_fec = !clk_fec;
    always #10.0 clk_ahb = !clk_ahb;
    always #20.0 scan_clk = !scan_clk;

    // functional mode with every input idle and known
    alyssum_sync dut (
        .clk_smp       (clk_smp),
        .rst_smp_n     (rst_smp_n),
        .smp_valid     (1'b0),
        .smp_data      (64'd0),
        .clk_fec       (clk_fec),
        .rst_fec_n     (rst_fec_n),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_ready     (1'b1),
        .desc_valid    (1'b0),
        .desc_data     (32'd0),
        .desc_ready    (desc_ready),
        .clk_ahb       (clk_ahb),
        .rst_ahb_n     (rst_ahb_n),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int  samples;
    int  faults;
    int  fault_count [string];
    real first_fault [string];
    real last_fault [string];

    function automatic void judge(string output_name, logic value, bit held, logic expected);
        samples++;
        if ($isunknown(value) || (held && value !== expected)) begin
            faults++;
            if (!fault_count.exists(output_name)) begin
                fault_count[output_name] = 0;
                first_fault[output_name] = $realtime;
                $display("reset-x: %s is %b at %.3f ns%s", output_name, value, $realtime,
                         held ? $sformatf(", where its reset holds it at %b", expected) : "");
            end
            fault_count[output_name]++;
            last_fault[output_name] = $realtime;
        end
    endfunction

    // a domain's outputs count from the first rising edge of its clock after its reset is asserted, and are
    // read at the falling edge, where no edge of the same clock moves them
    logic smp_acted = 1'b0;
    logic fec_acted = 1'b0;
    logic ahb_acted = 1'b0;
    int   smp_edges_after_release = 0;

    always @(posedge clk_smp) begin
        if (!rst_smp_n) begin
            smp_acted <= 1'b1;
            smp_edges_after_release <= 0;
        end else if (smp_acted) begin
            smp_edges_after_release <= smp_edges_after_release + 1;
        end
    end

    always @(posedge clk_fec) begin
        if (!rst_fec_n) begin
            fec_acted <= 1'b1;
        end
    end

    always @(posedge clk_ahb) begin
        if (!rst_ahb_n) begin
            ahb_acted <= 1'b1;
        end
    end

    // desc_ready must be low in reset and for two clk_smp edges after it, and the bus side must show ready and
    // OKAY in its reset. Nothing is written to the FIFO, so sym_valid must stay low throughout.
    always @(negedge clk_smp) begin
        if (smp_acted) begin
            judge("desc_ready", desc_ready, !rst_smp_n || smp_edges_after_release < 2, 1'b0);
            for (int chain = 0; chain < 8; chain++) begin
                judge($sformatf("scan_out[%0d]", chain), scan_out[chain], 1'b0, 1'b0);
            end
        end
    end

    always @(negedge clk_fec) begin
        if (fec_acted) begin
            judge("sym_valid", sym_valid, 1'b1, 1'b0);
        end
    end

    always @(negedge clk_ahb) begin
        if (ahb_acted) begin
            judge("ahb_hreadyout", ahb_hreadyout, !rst_ahb_n, 1'b1);
            judge("ahb_hresp", ahb_hresp, !rst_ahb_n, 1'b0);
        end
    end

    // the three resets asserted together before the first clock edge, so that the RTL's assertions see no
    // unknown state, then held while the clocks run and released apart, off every clock edge
    initial begin
        samples = 0;
        faults = 0;
        #1.0;
        rst_smp_n = 1'b0;
        rst_fec_n = 1'b0;
        rst_ahb_n = 1'b0;
        #237.4;
        rst_fec_n = 1'b1;
        #53.9;
        rst_smp_n = 1'b1;
        #61.7;
        rst_ahb_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk_smp);
        #1.0;

        if (!smp_acted || !fec_acted || !ahb_acted || samples == 0) begin
            $fatal(1, "reset-x: a reset never reached its domain");
        end
        if (faults != 0) begin
            foreach (fault_count[output_name]) begin
                $display("reset-x: %s unknown or off its reset value at %0d samples, %.3f to %.3f ns", output_name,
                         fault_count[output_name], first_fault[output_name], last_fault[output_name]);
            end
            $display("reset-x: FAIL, %0d of %0d output samples unknown or off their reset value", faults, samples);
            $fatal(1, "reset-x failed");
        end
        $display("reset-x: PASS, %0d output samples known, %0d clk_smp cycles after the last release", samples,
                 RUN_CYCLES);
        $finish;
    end

endmodule
