`timescale 1ns / 1ps

module alyssum_sync_tb;

    localparam real FEC_PERIOD = 11.904;
    localparam real AHB_PERIOD = 20.0;
    localparam int MAXIMUM_EVENTS = 64;
    localparam int READY = 1;
    localparam int RESET_SMP = 2;
    localparam int RESET_FEC = 3;
    localparam int GAPS = 4;
    localparam int END = 5;
    localparam int STREAMING = 6;
    // cycles allowed after the last event for the block to drain
    localparam int DRAIN_CYCLES = 20000;

    real         smp_period;
    string       test_name;
    int          seed;
    int unsigned random;

    logic        clk_smp;
    logic        clk_fec;
    logic        clk_ahb;
    logic        rst_smp_n;
    logic        rst_fec_n;
    logic        rst_ahb_top_n;
    logic        rst_ahb_master_n;
    logic        rst_ahb_n;

    logic        smp_valid;
    logic [63:0] smp_data;
    logic        sym_valid;
    logic [31:0] sym_data;
    logic        sym_ready;
    logic        desc_valid;
    logic [31:0] desc_data;
    logic        desc_ready;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [7:0]  scan_out;

    logic        run;
    logic [8:0]  gap_chance;
    logic [8:0]  ready_chance;
    logic        streaming;
    int          cursor;
    int          bus_done;
    logic        bus_finished;
    logic        descriptors_finished;
    logic        symbols_finished;
    logic        end_reached;
    int          end_cycle;
    int          smp_release_edges;

    logic [63:0] events [0:MAXIMUM_EVENTS];
    int          event_count;
    int          next_event;

    assign rst_ahb_n = rst_ahb_top_n & rst_ahb_master_n;
    // one slave on the bus, so the bus ready is its own
    assign ahb_hready = ahb_hreadyout;

    alyssum_sync dut (
        .clk_smp       (clk_smp),
        .rst_smp_n     (rst_smp_n),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .clk_fec       (clk_fec),
        .rst_fec_n     (rst_fec_n),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_ready     (sym_ready),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .clk_ahb       (clk_ahb),
        .rst_ahb_n     (rst_ahb_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    sample_player u_player (
        .clk_smp    (clk_smp),
        .run        (run),
        .gap_chance (gap_chance),
        .smp_valid  (smp_valid),
        .smp_data   (smp_data),
        .cursor     (cursor)
    );

    descriptor_driver u_descriptors (
        .clk_smp    (clk_smp),
        .rst_smp_n  (rst_smp_n),
        .run        (run),
        .cursor     (cursor),
        .bus_done   (bus_done),
        .desc_ready (desc_ready),
        .desc_valid (desc_valid),
        .desc_data  (desc_data),
        .done       (descriptors_finished)
    );

    ahb_master u_bus (
        .clk_ahb       (clk_ahb),
        .run           (run),
        .rst_smp_n     (rst_smp_n),
        .cursor        (cursor),
        .ahb_reset_n   (rst_ahb_master_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .done_count    (bus_done),
        .done          (bus_finished)
    );

    symbol_checker u_symbols (
        .clk_fec      (clk_fec),
        .rst_fec_n    (rst_fec_n),
        .rst_smp_n    (rst_smp_n),
        .run          (run),
        .ready_chance (ready_chance),
        .streaming    (streaming),
        .sym_valid    (sym_valid),
        .sym_data     (sym_data),
        .sym_ready    (sym_ready),
        .done         (symbols_finished)
    );

    task automatic fail(string reason);
        $display("BENCH FAIL %s at %t", reason, $realtime);
        $finish;
        wait (1'b0);
    endtask

    // set-up
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", smp_period)) begin
            smp_period = 12.5;
        end
        random = bench_random::seeded(32'h70b);
        $timeformat(-9, 1, " ns", 10);
        for (int index = 0; index <= MAXIMUM_EVENTS; index++) begin
            events[index] = '1;
        end
        $readmemh({"tests/cases/", test_name, "/events.hex"}, events);
        event_count = 0;
        end_cycle = 0;
        while (events[event_count] != '1) begin
            if (int'(events[event_count][31:24]) == END) begin
                end_cycle = int'(events[event_count][63:32]);
            end
            event_count++;
        end
        if (end_cycle == 0) begin
            fail($sformatf("no case named %s (tests/cases/%s/events.hex)", test_name, test_name));
        end
        $display("bench %s, seed %0d, clk_smp %.3f ns, end at sample %0d", test_name, seed, smp_period, end_cycle);
        next_event = 0;
        run = 0;
        gap_chance = 0;
        ready_chance = 256;
        streaming = 0;
        end_reached = 0;
        smp_release_edges = 0;
        clk_smp = 0;
        clk_fec = 0;
        clk_ahb = 0;
        rst_smp_n = 0;
        rst_fec_n = 0;
        rst_ahb_top_n = 0;
    end

    // clocks, with a seed-dependent phase between them
    initial begin
        #(0.001 * (bench_random::seeded(32'h1) % 6000));
        forever #(smp_period / 2.0) clk_smp = ~clk_smp;
    end

    initial begin
        #(0.001 * (bench_random::seeded(32'h2) % 6000));
        forever #(FEC_PERIOD / 2.0) clk_fec = ~clk_fec;
    end

    initial begin
        #(0.001 * (bench_random::seeded(32'h3) % 10000));
        forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
    end

    // rst_ahb_n is released after a clk_ahb edge, within the bus input delay
    initial begin
        #(97.3);
        @(posedge clk_ahb);
        #(7.0);
        rst_ahb_top_n = 1;
    end

    initial begin
        #(97.3);
        #(31.1);
        rst_fec_n = 1;
        #(27.7);
        rst_smp_n = 1;
        // the register file answers ERROR for some 200 ns after rst_smp_n ends, so traffic starts later
        repeat (32) @(posedge clk_ahb);
        run = 1;
    end

    // watchdog
    initial begin
        #(1.0);
        #((end_cycle + DRAIN_CYCLES) * smp_period);
        $display("bench waiting for: descriptors %b, bus operations %0d (done %b), symbols %b, end %b",
                 descriptors_finished, bus_done, bus_finished, symbols_finished, end_reached);
        fail("watchdog");
    end

    // events by sample index
    always @(posedge clk_smp) begin
        while (run && next_event < event_count && cursor >= int'(events[next_event][63:32])) begin
            automatic int argument = int'(events[next_event][23:0]);
            case (int'(events[next_event][31:24]))
                READY: ready_chance <= 9'(argument);
                GAPS: gap_chance <= 9'(argument);
                RESET_SMP: fork
                    reset_smp(argument);
                join_none
                RESET_FEC: fork
                    reset_fec(argument);
                join_none
                END: end_reached <= 1;
                STREAMING: streaming <= argument != 0;
                default: fail("unknown event");
            endcase
            next_event++;
        end
    end

    task automatic reset_smp(int nanoseconds);
        random = bench_random::step(random);
        #(0.5 + 0.001 * (random % 11500));
        rst_smp_n = 0;
        $display("reset %t: rst_smp_n asserted at sample %0d for %0d ns", $realtime, cursor, nanoseconds);
        #(nanoseconds);
        rst_smp_n = 1;
        smp_release_edges = 2;
        $display("reset %t: rst_smp_n released", $realtime);
    endtask

    task automatic reset_fec(int nanoseconds);
        random = bench_random::step(random);
        #(0.5 + 0.001 * (random % 11000));
        rst_fec_n = 0;
        $display("reset %t: rst_fec_n asserted at sample %0d for %0d ns", $realtime, cursor, nanoseconds);
        #(nanoseconds);
        rst_fec_n = 1;
        $display("reset %t: rst_fec_n released", $realtime);
    endtask

    // no port takes a transfer while the logic behind it is in reset
    always @(negedge rst_smp_n) begin
        if (run) begin
            #1;
            if (desc_ready !== 1'b0) begin
                fail("desc_ready not low at once with rst_smp_n");
            end
        end
    end

    always @(posedge clk_smp) begin
        if (run && (!rst_smp_n || smp_release_edges > 0)) begin
            if (desc_ready !== 1'b0) begin
                fail($sformatf("desc_ready high %s rst_smp_n", rst_smp_n ? "two edges after" : "during"));
            end
            if (rst_smp_n) begin
                smp_release_edges <= smp_release_edges - 1;
            end
        end
    end

    always @(posedge clk_ahb) begin
        if (run && !rst_ahb_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            fail("AHB outputs not idle during rst_ahb_n");
        end
    end

    // end of run
    initial begin
        wait (run);
        wait (end_reached && descriptors_finished && bus_finished && symbols_finished);
        repeat (20) @(posedge clk_fec);
        if (u_symbols.rate_bursts > 0) begin
            $display("FIGURE burst_mbaud %.2f", 1000.0 * u_symbols.rate_symbols / u_symbols.rate_time);
        end
        $display("bench timing: mu within %0d sixteenths (errors -4 to 4: %0d %0d %0d %0d %0d %0d %0d %0d %0d)",
                 u_symbols.mu_worst, u_symbols.mu_errors[4], u_symbols.mu_errors[5], u_symbols.mu_errors[6],
                 u_symbols.mu_errors[7], u_symbols.mu_errors[8], u_symbols.mu_errors[9], u_symbols.mu_errors[10],
                 u_symbols.mu_errors[11], u_symbols.mu_errors[12]);
        $display("bench timing: lanes 0 to 3 judged %0d %0d %0d %0d times, %0d slips seen, %0d expected",
                 u_symbols.lanes_seen[0], u_symbols.lanes_seen[1], u_symbols.lanes_seen[2], u_symbols.lanes_seen[3],
                 u_symbols.slips_seen, u_symbols.slips_expected);
        $display("bench %s: %0d descriptors, %0d bus operations, %0d bursts checked, at %t", test_name,
                 u_descriptors.count, bus_done, u_symbols.count, $realtime);
        if (u_symbols.bubbles > 0) begin
            fail($sformatf("%0d edges with sym_ready held high and sym_valid low while %s, first %s",
                           u_symbols.bubbles, "unique-word symbols were in the FIFO", u_symbols.first_bubble));
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
