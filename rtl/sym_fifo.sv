module sym_fifo (
    input  logic        clk_write,
    input  logic        rst_write_n,
    input  logic        clk_read,
    input  logic        rst_read_n,

    input  logic        fifo_write_enable,
    input  logic [8:0]  fifo_write_address,
    input  logic [31:0] fifo_write_data,
    input  logic [9:0]  fifo_commit,
    output logic [9:0]  fifo_read_pointer,
    output logic        fifo_flush,
    output logic        fifo_flush_busy,

    output logic        sym_valid,
    output logic [31:0] sym_data,
    input  logic        sym_ready
);

    logic        write_hold;
    logic        write_beat;
    logic        write_echo;
    logic        read_hold;
    logic        read_beat;
    logic        read_echo;
    logic        read_holding;
    logic        read_holding_last;
    logic        write_closed;
    logic        write_settled;
    logic [9:0]  published;
    logic        step_one;
    logic        step_two;
    logic        step_even;
    logic        step_odd;
    logic [9:0]  published_even;
    logic [9:0]  published_odd;
    logic [9:0]  published_even_next;
    logic [9:0]  published_odd_next;
    logic [9:0]  commit_even_gray;
    logic [9:0]  commit_odd_gray;
    logic [9:0]  delivered_gray;
    logic [9:0]  delivered_seen;
    logic [9:0]  delivered_stage;
    logic [9:0]  delivered_binary;
    logic        write_enable;
    logic        read_enable_lo;
    logic        read_enable_hi;
    logic [7:0]  read_address;
    logic [31:0] read_data_lo;
    logic [31:0] read_data_hi;

    fifo_handshake u_handshake (
        .clk          (clk_write),
        .rst_n        (rst_write_n),
        .peer_hold    (read_hold),
        .peer_beat    (read_beat),
        .peer_echo    (read_echo),
        .hold         (write_hold),
        .beat         (write_beat),
        .echo         (write_echo),
        .peer_holding (read_holding),
        .closed       (write_closed),
        .settled      (write_settled)
    );

    assign fifo_flush_busy = write_closed;

    // flush pulse on a read-side reset
    always_ff @(posedge clk_write or negedge rst_write_n) begin
        if (!rst_write_n) begin
            read_holding_last <= 1'b0;
            fifo_flush <= 1'b0;
        end else begin
            read_holding_last <= read_holding;
            fifo_flush <= read_holding && !read_holding_last && !write_hold;
        end
    end

    // The commit pointer crosses as two Gray counts, of the even and of the odd words, which the read side adds.
    // Each steps once a cycle at most, so the pointer advances two words a cycle and stays ahead of the faster
    // read side when a header is published with its sixteen symbols. Either count may be seen before its step,
    // so the sum never passes the commit.
    assign step_one = published != fifo_commit;
    assign step_two = step_one && published + 10'd1 != fifo_commit;
    assign step_even = step_two || (step_one && !published[0]);
    assign step_odd = step_two || (step_one && published[0]);
    assign published_even_next = published_even + 10'd1;
    assign published_odd_next = published_odd + 10'd1;

    always_ff @(posedge clk_write or negedge rst_write_n) begin
        if (!rst_write_n) begin
            published <= '0;
            published_even <= '0;
            published_odd <= '0;
            commit_even_gray <= '0;
            commit_odd_gray <= '0;
        end else if (write_closed) begin
            published <= '0;
            published_even <= '0;
            published_odd <= '0;
            commit_even_gray <= '0;
            commit_odd_gray <= '0;
        end else begin
            published <= published + 10'(step_one) + 10'(step_two);
            if (step_even) begin
                published_even <= published_even_next;
                commit_even_gray <= published_even_next ^ (published_even_next >> 1);
            end
            if (step_odd) begin
                published_odd <= published_odd_next;
                commit_odd_gray <= published_odd_next ^ (published_odd_next >> 1);
            end
        end
    end

    // delivered pointer
    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_delivered_sync
        sync_bit u_sync (
            .clk      (clk_write),
            .rst_n    (rst_write_n),
            .data_in  (delivered_gray[bit_index]),
            .data_out (delivered_seen[bit_index])
        );
    end

    // A pointer that jumps in a reset or flush can reach the synchronizer outputs one edge before the hold that
    // comes with it. One more stage keeps it out of the view until the hold has closed it.
    always_ff @(posedge clk_write) begin
        delivered_stage <= delivered_seen;
    end

    always_comb begin
        for (int index = 0; index < 10; index++) begin
            delivered_binary[index] = ^(delivered_stage >> index);
        end
    end

    always_ff @(posedge clk_write or negedge rst_write_n) begin
        if (!rst_write_n) begin
            fifo_read_pointer <= '0;
        end else if (write_closed) begin
            fifo_read_pointer <= '0;
        end else if (write_settled) begin
            fifo_read_pointer <= delivered_binary;
        end
    end

    // memories
    assign write_enable = fifo_write_enable && !write_closed;

    sram_256x32 u_fifo_lo (
        .clk0        (clk_write),
        .rst0_n      (rst_write_n),
        .enable0     (write_enable && !fifo_write_address[8]),
        .write0      (1'b1),
        .address0    (fifo_write_address[7:0]),
        .write_data0 (fifo_write_data),
        .read_data0  (),
        .clk1        (clk_read),
        .rst1_n      (rst_read_n),
        .enable1     (read_enable_lo),
        .address1    (read_address),
        .read_data1  (read_data_lo)
    );

    sram_256x32 u_fifo_hi (
        .clk0        (clk_write),
        .rst0_n      (rst_write_n),
        .enable0     (write_enable && fifo_write_address[8]),
        .write0      (1'b1),
        .address0    (fifo_write_address[7:0]),
        .write_data0 (fifo_write_data),
        .read_data0  (),
        .clk1        (clk_read),
        .rst1_n      (rst_read_n),
        .enable1     (read_enable_hi),
        .address1    (read_address),
        .read_data1  (read_data_hi)
    );

    fifo_read u_read (
        .clk              (clk_read),
        .rst_n            (rst_read_n),
        .write_hold       (write_hold),
        .write_beat       (write_beat),
        .write_echo       (write_echo),
        .read_hold        (read_hold),
        .read_beat        (read_beat),
        .read_echo        (read_echo),
        .commit_even_gray (commit_even_gray),
        .commit_odd_gray  (commit_odd_gray),
        .delivered_gray   (delivered_gray),
        .read_enable_lo   (read_enable_lo),
        .read_enable_hi   (read_enable_hi),
        .read_address     (read_address),
        .read_data_lo     (read_data_lo),
        .read_data_hi     (read_data_hi),
        .sym_valid        (sym_valid),
        .sym_data         (sym_data),
        .sym_ready        (sym_ready)
    );

    // commit within the FIFO's depth
    commit_within_depth: assert property (@(posedge clk_write) disable iff (!rst_write_n)
        !write_closed && write_settled |-> published - fifo_read_pointer <= 10'd512);

endmodule
