module ahb_bus_side (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        request,
    output logic [9:0]  held_address,
    output logic        held_write,
    output logic [31:0] held_write_data,
    input  logic        acknowledge,
    input  logic        registers_ready,
    input  logic [31:0] held_read_data
);

    // handshake and register state from clk_smp
    logic acknowledge_seen;
    logic ready_seen;

    sync_bit u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    sync_bit u_ready_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (registers_ready),
        .data_out (ready_seen)
    );

    // The handshake is trusted from the fourth edge after the pin's release. By then the synchronizers hold levels
    // sampled after the reset and, with the pin held low for two cycles, a cut access can no longer be acknowledged.
    logic settled;

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            settled <= 1'b0;
        end else begin
            settled <= 1'b1;
        end
    end

    // address phase
    logic       accept;
    logic       refuse;
    logic [9:0] phase_address;
    logic       phase_write;

    assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign refuse = ahb_hsize != 3'b010 || ahb_haddr[11:10] == 2'b11 || (settled && !ready_seen);

    always_ff @(posedge clk) begin
        if (accept) begin
            phase_address <= ahb_haddr[11:2];
            phase_write <= ahb_hwrite;
        end
    end

    // data phase
    logic pending;
    logic launch;
    logic abandon;
    logic complete;

    assign launch = pending && !request && !acknowledge_seen && settled && ready_seen;
    assign abandon = pending && settled && !ready_seen;
    assign complete = pending && request && acknowledge_seen && ready_seen;

    // The response registers leave reset with the pin, not two edges later, because a master may present a
    // transfer in the first cycle after its own reset and sees it accepted while ahb_hreadyout is high. At an edge
    // too close to the release no transfer can be presented, so these registers then keep their reset values.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else if (accept) begin
            pending <= !refuse;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= refuse;
        end else if (ahb_hresp && !ahb_hreadyout) begin
            ahb_hreadyout <= 1'b1;
        end else if (abandon) begin
            pending <= 1'b0;
            ahb_hresp <= 1'b1;
        end else if (complete) begin
            pending <= 1'b0;
            ahb_hreadyout <= 1'b1;
        end else begin
            ahb_hresp <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            request <= 1'b0;
        end else if (abandon || complete) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end
    end

    // held for clk_smp from launch to acknowledge
    always_ff @(posedge clk) begin
        if (launch) begin
            held_address <= phase_address;
            held_write <= phase_write;
            held_write_data <= ahb_hwdata;
        end
    end

    always_ff @(posedge clk) begin
        if (complete && !held_write) begin
            ahb_hrdata <= held_read_data;
        end
    end

    // protocol
    assert property (@(posedge clk) disable iff (!rst_n)
        ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
    assert property (@(posedge clk) disable iff (!rst_n) accept |-> ahb_hreadyout);
    assert property (@(posedge clk) disable iff (!rst_n) pending |-> !ahb_hreadyout);
    assert property (@(posedge clk) disable iff (!rst_sync_n) request |-> pending);
    assert property (@(posedge clk) disable iff (!rst_sync_n)
        $rose(request) |-> $past(!acknowledge_seen && settled));

endmodule
