module fifo_read (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_hold,
    input  logic        write_beat,
    input  logic        write_echo,
    output logic        read_hold,
    output logic        read_beat,
    output logic        read_echo,
    input  logic [9:0]  commit_even_gray,
    input  logic [9:0]  commit_odd_gray,
    output logic [9:0]  delivered_gray,

    output logic        read_enable_lo,
    output logic        read_enable_hi,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data_lo,
    input  logic [31:0] read_data_hi,

    output logic        sym_valid,
    output logic [31:0] sym_data,
    input  logic        sym_ready
);

    logic        closed;
    logic        settled;
    logic [9:0]  commit_even_seen;
    logic [9:0]  commit_odd_seen;
    logic [9:0]  commit_even_stage;
    logic [9:0]  commit_odd_stage;
    logic [9:0]  commit_even;
    logic [9:0]  commit_odd;
    logic [9:0]  commit_view;
    logic [9:0]  fetch_pointer;
    logic [9:0]  fetch_next;
    logic [9:0]  delivered;
    logic [9:0]  delivered_next;
    logic [2:0]  outstanding;
    logic        consume;
    logic        issue;
    logic [2:0]  in_flight;
    logic [2:0]  in_flight_hi;
    logic        arriving;
    logic [31:0] arriving_word;
    logic        load_output;
    logic        push;
    logic        pop;
    logic [31:0] queue [3];
    logic [1:0]  queue_head;
    logic [2:0]  queue_end;
    logic [1:0]  queue_tail;
    logic [1:0]  queue_count;

    fifo_handshake u_handshake (
        .clk          (clk),
        .rst_n        (rst_n),
        .peer_hold    (write_hold),
        .peer_beat    (write_beat),
        .peer_echo    (write_echo),
        .hold         (read_hold),
        .beat         (read_beat),
        .echo         (read_echo),
        .peer_holding (),
        .closed       (closed),
        .settled      (settled)
    );

    // committed write pointer, the sum of the even and odd word counts
    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_commit_sync
        sync_bit u_sync_even (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (commit_even_gray[bit_index]),
            .data_out (commit_even_seen[bit_index])
        );

        sync_bit u_sync_odd (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (commit_odd_gray[bit_index]),
            .data_out (commit_odd_seen[bit_index])
        );
    end

    always_comb begin
        for (int index = 0; index < 10; index++) begin
            commit_even[index] = ^(commit_even_seen >> index);
            commit_odd[index] = ^(commit_odd_seen >> index);
        end
    end

    // one stage behind the synchronizers
    always_ff @(posedge clk) begin
        commit_even_stage <= commit_even;
        commit_odd_stage <= commit_odd;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_view <= '0;
        end else if (closed) begin
            commit_view <= '0;
        end else if (settled) begin
            commit_view <= commit_even_stage + commit_odd_stage;
        end
    end

    // prefetch
    assign consume = sym_valid && sym_ready;
    assign issue = !closed && commit_view != fetch_pointer && (outstanding != 3'd4 || consume);
    assign fetch_next = fetch_pointer + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pointer <= '0;
        end else if (closed) begin
            fetch_pointer <= '0;
        end else if (issue) begin
            fetch_pointer <= fetch_next;
        end
    end

    assign read_enable_lo = issue && !fetch_pointer[8];
    assign read_enable_hi = issue && fetch_pointer[8];
    assign read_address = fetch_pointer[7:0];

    // words fetched, not yet delivered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else if (closed) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 3'(issue) - 3'(consume);
        end
    end

    // three-edge macro latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (closed) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[1:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        in_flight_hi <= {in_flight_hi[1:0], fetch_pointer[8]};
    end

    assign arriving = in_flight[2];
    assign arriving_word = in_flight_hi[2] ? read_data_hi : read_data_lo;

    // output queue
    assign load_output = !sym_valid || sym_ready;
    assign pop = load_output && queue_count != 2'd0;
    assign push = arriving && !(load_output && queue_count == 2'd0);
    assign queue_end = 3'(queue_head) + 3'(queue_count);
    assign queue_tail = queue_end >= 3'd3 ? 2'(queue_end - 3'd3) : 2'(queue_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
        end else if (closed) begin
            sym_valid <= 1'b0;
        end else if (load_output) begin
            sym_valid <= queue_count != 2'd0 || arriving;
        end
    end

    always_ff @(posedge clk) begin
        if (load_output) begin
            // the head never reaches 3 after reset; the explicit select keeps that state defined
            sym_data <= queue_count != 2'd0 ? (queue_head[1] ? queue[2] : queue[queue_head[0]]) : arriving_word;
        end
    end

    // An arriving word is always written at the tail, so the queue's enables do not wait for sym_ready. A word
    // that goes straight to the output is just not counted. With three words queued a word arrives only when
    // one leaves, so the tail is then the head being read out.
    always_ff @(posedge clk) begin
        if (arriving) begin
            queue[queue_tail] <= arriving_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_count <= '0;
        end else if (closed) begin
            queue_head <= '0;
            queue_count <= '0;
        end else begin
            if (pop) begin
                queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
            end
            queue_count <= queue_count + 2'(push) - 2'(pop);
        end
    end

    // delivered pointer
    assign delivered_next = delivered + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= '0;
            delivered_gray <= '0;
        end else if (closed) begin
            delivered <= '0;
            delivered_gray <= '0;
        end else if (consume) begin
            delivered <= delivered_next;
            delivered_gray <= delivered_next ^ (delivered_next >> 1);
        end
    end

    // invariants
    no_read_past_commit: assert property (@(posedge clk) disable iff (!rst_n)
        issue |-> commit_view - fetch_pointer <= 10'd512);

    commit_view_forward: assert property (@(posedge clk) disable iff (!rst_n)
        settled && $past(settled) |-> commit_view - $past(commit_view) <= 10'd512);

    queue_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        outstanding <= 3'd4 && !(push && !pop && queue_count == 2'd3));

endmodule
