module sample_player (
    input  logic        clk_smp,
    input  logic        run,
    input  logic [8:0]  gap_chance,
    output logic        smp_valid,
    output logic [63:0] smp_data,
    output int          cursor
);

    localparam int MAXIMUM_WORDS = 32768;
    localparam int MAXIMUM_SEGMENTS = 1024;

    logic [63:0] words [0:MAXIMUM_WORDS - 1];
    logic [95:0] segments [0:MAXIMUM_SEGMENTS];
    int          segment_count;
    int          segment;
    int          next_word;
    int unsigned random;
    string       test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        for (int index = 0; index <= MAXIMUM_SEGMENTS; index++) begin
            segments[index] = '1;
        end
        $readmemh({"tests/cases/", test_name, "/samples.hex"}, words);
        $readmemh({"tests/cases/", test_name, "/segments.hex"}, segments);
        segment_count = 0;
        while (segments[segment_count] != '1) begin
            segment_count++;
        end
        random = bench_random::seeded(32'h5a);
        segment = 0;
        next_word = 0;
        cursor = 0;
        smp_valid = 0;
        smp_data = '0;
    end

    function automatic logic [63:0] word_at(int cycle);
        int start;
        int length;
        while (segment < segment_count &&
               cycle >= int'(segments[segment][95:64]) + int'(segments[segment][63:32])) begin
            segment++;
        end
        if (segment >= segment_count) begin
            return '0;
        end
        start = int'(segments[segment][95:64]);
        length = int'(segments[segment][63:32]);
        if (cycle < start || cycle >= start + length) begin
            return '0;
        end
        return words[int'(segments[segment][31:0]) + cycle - start];
    endfunction

    // cursor is the sample index that a descriptor taken at the coming edge is stamped with
    always @(posedge clk_smp) begin
        random <= bench_random::step(random);
        if (!run) begin
            smp_valid <= 1'b0;
        end
        else if (gap_chance != 0 && (random % 256) < gap_chance) begin
            smp_valid <= 1'b0;
            cursor <= next_word;
        end
        else begin
            smp_valid <= 1'b1;
            smp_data <= word_at(next_word);
            cursor <= next_word;
            next_word <= next_word + 1;
        end
    end

endmodule
