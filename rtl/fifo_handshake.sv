module fifo_handshake #(
    parameter int TRIPS = 4,
    parameter int SETTLE = 3
) (
    input  logic clk,
    input  logic rst_n,
    input  logic peer_hold,
    input  logic peer_beat,
    input  logic peer_echo,
    output logic hold,
    output logic beat,
    output logic echo,
    output logic peer_holding,
    output logic closed,
    output logic settled
);

    localparam int TRIP_BITS = $clog2(TRIPS + 1);
    localparam int AGE_BITS = $clog2(SETTLE + 1);

    logic                 peer_beat_seen;
    logic                 peer_echo_seen;
    logic [TRIP_BITS-1:0] trips;
    logic [AGE_BITS-1:0]  age;

    sync_bit u_sync_hold (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (peer_hold),
        .data_out (peer_holding)
    );

    sync_bit u_sync_beat (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (peer_beat),
        .data_out (peer_beat_seen)
    );

    sync_bit u_sync_echo (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (peer_echo),
        .data_out (peer_echo_seen)
    );

    // A synchronizer can still hold values from before either reset, so a single returned beat proves
    // nothing. Of TRIPS round trips of the beat, at least one was echoed by the peer after this side's reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b1;
            beat <= 1'b0;
            trips <= '0;
        end else if (hold && peer_echo_seen == beat) begin
            if (trips == TRIP_BITS'(TRIPS)) begin
                hold <= 1'b0;
            end else begin
                beat <= !beat;
                trips <= trips + 1'b1;
            end
        end
    end

    // the peer's beat returns only while its hold is seen, so each echo shows that this side was flushed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo <= 1'b0;
        end else if (peer_holding) begin
            echo <= peer_beat_seen;
        end
    end

    assign closed = hold || peer_holding;

    // settle time before the peer's pointer is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
        end else if (closed) begin
            age <= '0;
        end else if (age != AGE_BITS'(SETTLE)) begin
            age <= age + 1'b1;
        end
    end

    assign settled = !closed && age == AGE_BITS'(SETTLE);

endmodule
