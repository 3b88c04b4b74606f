module descriptor_driver (
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic        run,
    input  int          cursor,
    input  int          bus_done,
    input  logic        desc_ready,
    output logic        desc_valid,
    output logic [31:0] desc_data,
    output logic        done
);

    localparam int MAXIMUM = 256;
    localparam logic [31:0] EXACT = 32'h1;
    localparam logic [31:0] AT_RELEASE = 32'h2;

    logic [127:0] table_entries [0:MAXIMUM];
    int           count;
    int           next;
    int           presented_at;
    string        test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        for (int index = 0; index <= MAXIMUM; index++) begin
            table_entries[index] = '1;
        end
        $readmemh({"tests/cases/", test_name, "/descriptors.hex"}, table_entries);
        count = 0;
        while (table_entries[count] != '1) begin
            count++;
        end
        next = 0;
        desc_valid = 0;
        desc_data = '0;
        done = (count == 0);
    end

    function automatic logic [31:0] flags_of(int index);
        return table_entries[index][127:96];
    endfunction

    function automatic int present_of(int index);
        return int'(table_entries[index][95:64]);
    endfunction

    function automatic int nominal_of(int index);
        return int'(table_entries[index][63:32]);
    endfunction

    task automatic fail(string reason);
        $display("BENCH FAIL descriptor %0d at %t: %s", next, $realtime, reason);
        $finish;
        wait (1'b0);
    endtask

    // the start field counts from the cycle the descriptor goes in, so a late set-up only shortens the lead
    task automatic present(int index);
        int lead;
        lead = nominal_of(index) - cursor;
        if (lead < int'(flags_of(index)[15:4]) || lead > 4095) begin
            fail($sformatf("start field %0d below the minimum lead %0d or out of range", lead, flags_of(index)[15:4]));
        end
        desc_data = table_entries[index][31:0] | (32'(lead) << 8);
        desc_valid = 1'b1;
        presented_at = cursor;
    endtask

    // drive between edges, so the values are stable at the rising edge that samples them
    always @(negedge clk_smp) begin
        if (run && !desc_valid && next < count && (flags_of(next) & AT_RELEASE) == 0 && cursor >= present_of(next) &&
            bus_done >= int'(flags_of(next) >> 16)) begin
            if (cursor != present_of(next)) begin
                $display("desc  %t: descriptor %0d presented %0d cycles late, after its set-up", $realtime, next,
                         cursor - present_of(next));
            end
            present(next);
        end
    end

    // the descriptor flagged for it is presented in the first cycle after the reset ends
    always @(posedge rst_smp_n) begin
        if (run && next < count && (flags_of(next) & AT_RELEASE) != 0) begin
            present(next);
            $display("desc  %t: descriptor %0d presented in the first cycle after rst_smp_n", $realtime, next);
        end
    end

    always @(posedge clk_smp) begin
        if (desc_valid && !desc_ready && (flags_of(next) & EXACT) != 0) begin
            fail("not accepted in the cycle it was presented");
        end
        if (desc_valid && desc_ready) begin
            // the last set-up access before it enables descriptors again
            if ((flags_of(next) & AT_RELEASE) != 0 && bus_done + 1 < int'(flags_of(next) >> 16)) begin
                fail("accepted before CTRL enabled descriptors again");
            end
            if ((flags_of(next) & EXACT) != 0 && cursor != presented_at) begin
                fail($sformatf("presented at sample %0d, accepted at %0d", presented_at, cursor));
            end
            $display("desc  %t: descriptor %0d accepted at sample %0d, nominal start %0d, word %08h", $realtime,
                     next, cursor, nominal_of(next) - presented_at + cursor, desc_data);
            desc_valid <= 1'b0;
            next <= next + 1;
            done <= (next + 1 == count);
        end
    end

endmodule
