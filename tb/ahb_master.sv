module ahb_master (
    input  logic        clk_ahb,
    input  logic        run,
    input  logic        rst_smp_n,
    input  int          cursor,
    output logic        ahb_reset_n,
    output logic        ahb_hsel,
    output logic [11:0] ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hrdata,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    output int          done_count,
    output logic        done
);

    localparam int MAXIMUM = 512;
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [2:0] WORD = 3'b010;
    localparam logic [2:0] BYTE = 3'b000;
    localparam int RESET_NS = 200;

    localparam int WRITE = 0;
    localparam int READ = 1;
    localparam int SAVE = 2;
    localparam int SAME = 3;
    localparam int POLL = 4;
    localparam int WRITE_ERROR = 5;
    localparam int READ_ERROR = 6;
    localparam int READ_FIELDS = 7;
    localparam int AHB_RESET_WRITE = 8;
    localparam int WAIT_SMP_RELEASE = 9;
    localparam int READ_EITHER = 10;
    localparam int BYTE_ERROR = 11;
    localparam int AHB_RESET_IDLE = 12;

    localparam logic [7:0] RETRY = 8'h1;
    localparam logic [7:0] ISOLATED = 8'h2;

    // wait states from the interface's table, with a cycle for each synchronizer; table accesses can also wait
    // for the other port and for a write-back, so they get no upper bound
    localparam int REGISTER_WAITS_MIN = 5;
    localparam int REGISTER_WAITS_MAX = 10;
    localparam int TABLE_WRITE_WAITS_MIN = 6;
    localparam int TABLE_READ_WAITS_MIN = 8;
    localparam int FIRST_AFTER_RESET_WAITS_MIN = 7;
    // wait states of a register access presented in the second cycle after the release of rst_ahb_n
    localparam int SECOND_AFTER_RESET_WAITS_MIN = 6;
    localparam int SECOND_AFTER_RESET_WAITS_MAX = 7;
    // rst_ahb_n is released within the bus input delay after a clk_ahb edge
    localparam int RELEASE_DELAY_MAX_NS = 11;
    // an unused register address, which reads 0
    localparam logic [11:0] UNUSED_ADDRESS = 12'h018;
    // an isolated access, with no port 1 read of its entry and no write-back pending, has the interface's isolated
    // count; the bus idles before it long enough for the previous handshake to return to zero
    localparam int REGISTER_WAITS_ISOLATED_MAX = 6;
    localparam int TABLE_WRITE_WAITS_ISOLATED_MAX = 7;
    localparam int TABLE_READ_WAITS_ISOLATED_MAX = 8;
    localparam int ISOLATION_EDGES = 8;
    localparam real SMP_RELEASE_ERROR_NS = 255.0;

    logic [127:0] operations [0:MAXIMUM];
    logic [31:0]  slots [0:15];
    int           count;
    string        test_name;
    bit           drive_now;
    int           after_reset_waits_min;
    int           last_waits;
    bit           isolated;
    realtime      smp_release_time;
    int unsigned  random;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        for (int index = 0; index <= MAXIMUM; index++) begin
            operations[index] = '1;
        end
        $readmemh({"tests/cases/", test_name, "/bus.hex"}, operations);
        count = 0;
        while (operations[count] != '1) begin
            count++;
        end
        done_count = 0;
        done = 0;
        ahb_reset_n = 1;
        drive_now = 0;
        after_reset_waits_min = 0;
        isolated = 0;
        smp_release_time = -1.0e9;
        random = bench_random::seeded(32'hab);
        idle();
    end

    task automatic fail(string reason);
        $display("BENCH FAIL bus operation %0d at %t: %s", done_count, $realtime, reason);
        $finish;
        wait (1'b0);
    endtask

    function automatic void idle();
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = WORD;
        ahb_haddr = '0;
    endfunction

    // one transfer, driven 1 ns after an edge; drive_now starts it at once, in the first cycle after a reset
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
        int waits;
        int minimum;
        int maximum;
        if (!drive_now) begin
            @(posedge clk_ahb);
            #1;
        end
        drive_now = 0;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = size;
        do begin
            @(posedge clk_ahb);
        end while (!ahb_hready);
        #1;
        idle();
        ahb_hwdata = data;
        maximum = address < 12'h400 ? REGISTER_WAITS_ISOLATED_MAX
                : write ? TABLE_WRITE_WAITS_ISOLATED_MAX : TABLE_READ_WAITS_ISOLATED_MAX;
        waits = -1;
        do begin
            @(posedge clk_ahb);
            waits++;
            if (!ahb_hreadyout && ahb_hresp && waits > 0) begin
                fail($sformatf("ERROR response to 0x%03h not in the two-cycle form", address));
            end
            if (isolated && !ahb_hreadyout && waits >= maximum) begin
                fail($sformatf("isolated %s 0x%03h still waiting after %0d wait states, %0d at most",
                               write ? "write" : "read", address, waits + 1, maximum));
            end
        end while (!ahb_hreadyout);
        read_data = ahb_hrdata;
        error = ahb_hresp;
        last_waits = waits;
        if (error) begin
            if (waits != 1) begin
                fail($sformatf("ERROR response to 0x%03h after %0d wait states, one expected", address, waits));
            end
        end
        else begin
            minimum = address < 12'h400 ? REGISTER_WAITS_MIN : write ? TABLE_WRITE_WAITS_MIN : TABLE_READ_WAITS_MIN;
            if (minimum < after_reset_waits_min) begin
                minimum = after_reset_waits_min;
            end
            if (waits < minimum || (address < 12'h400 && waits > REGISTER_WAITS_MAX)) begin
                fail($sformatf("%s 0x%03h completed after %0d wait states", write ? "write" : "read", address, waits));
            end
            if (isolated) begin
                $display("bus   %t: isolated %s 0x%03h after %0d wait states", $realtime, write ? "write" : "read",
                         address, waits);
            end
        end
        after_reset_waits_min = 0;
        isolated = 0;
    endtask

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [7:0] flags, output logic [31:0] read_data);
        bit error;
        int tries;
        tries = 0;
        forever begin
            if ((flags & ISOLATED) != 0) begin
                repeat (ISOLATION_EDGES) @(posedge clk_ahb);
                isolated = 1;
            end
            transfer(write, address, data, WORD, read_data, error);
            if (!error) begin
                break;
            end
            if ((flags & RETRY) == 0 || tries == 64 ||
                (rst_smp_n && $realtime - smp_release_time >= SMP_RELEASE_ERROR_NS)) begin
                fail($sformatf("ERROR response to %s 0x%03h", write ? "write" : "read", address));
            end
            if (tries == 0) begin
                $display("bus   %t: ERROR response to %s 0x%03h, retried", $realtime, write ? "write" : "read",
                         address);
            end
            tries++;
            repeat (3) @(posedge clk_ahb);
        end
    endtask

    task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size);
        logic [31:0] read_data;
        bit error;
        transfer(write, address, data, size, read_data, error);
        if (!error) begin
            fail($sformatf("%s 0x%03h size %0d completed OKAY, ERROR expected", write ? "write" : "read",
                           address, size));
        end
        $display("bus   %t: %s 0x%03h size %0d ERROR as expected", $realtime, write ? "write" : "read", address,
                 size);
    endtask

    task automatic check_reset_outputs(string when);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            fail($sformatf("%s: hreadyout %b hresp %b, high and OKAY expected", when, ahb_hreadyout, ahb_hresp));
        end
    endtask

    // The master idles while its reset is asserted. rst_ahb_n is released after an edge, and the master's first
    // transfer is presented in the first cycle after the release (lead 0), in the second (lead 1), or in the last
    // cycle of the reset (lead -1), which the slave must ignore.
    task automatic reset_pulse(int lead);
        int offset;
        int release_delay;
        logic [31:0] read_data;
        bit error;
        random = bench_random::step(random);
        offset = 2 + random % 15;
        #(offset);
        ahb_reset_n = 1'b0;
        idle();
        #1;
        check_reset_outputs("at rst_ahb_n assertion");
        repeat (RESET_NS / 20) begin
            @(posedge clk_ahb);
            #1;
            check_reset_outputs("during rst_ahb_n");
        end

        if (lead < 0) begin
            ahb_hsel = 1'b1;
            ahb_haddr = UNUSED_ADDRESS;
            ahb_htrans = NONSEQ;
            ahb_hwrite = 1'b1;
        end
        random = bench_random::step(random);
        release_delay = 1 + random % RELEASE_DELAY_MAX_NS;
        @(posedge clk_ahb);
        #1;
        idle();
        #(release_delay - 1);
        ahb_reset_n = 1'b1;
        $display("bus   %t: rst_ahb_n released %0d ns after the edge, first transfer %0d cycles after it", $realtime,
                 release_delay, lead + 1);

        if (lead < 0) begin
            @(posedge clk_ahb);
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                fail($sformatf("transfer presented during rst_ahb_n: hreadyout %b hresp %b, ignored with OKAY expected",
                               ahb_hreadyout, ahb_hresp));
            end
            $display("bus   %t: transfer presented during rst_ahb_n ignored", $realtime);
        end else if (lead > 0) begin
            @(posedge clk_ahb);
            #1;
            drive_now = 1;
            after_reset_waits_min = SECOND_AFTER_RESET_WAITS_MIN;
            transfer(0, UNUSED_ADDRESS, 0, WORD, read_data, error);
            if (error || read_data !== 32'h0 || last_waits > SECOND_AFTER_RESET_WAITS_MAX) begin
                fail($sformatf("read 0x%03h in the second cycle after rst_ahb_n: %s %08h after %0d wait states",
                               UNUSED_ADDRESS, error ? "ERROR" : "OKAY", read_data, last_waits));
            end
            $display("bus   %t: read in the second cycle after rst_ahb_n after %0d wait states", $realtime,
                     last_waits);
        end else begin
            drive_now = 1;
            after_reset_waits_min = FIRST_AFTER_RESET_WAITS_MIN;
        end
    endtask

    task automatic reset_write(logic [11:0] address, logic [31:0] data, int cycles);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_hsize = WORD;
        do begin
            @(posedge clk_ahb);
        end while (!ahb_hready);
        #1;
        idle();
        ahb_hwdata = data;
        repeat (cycles) begin
            @(posedge clk_ahb);
            if (ahb_hreadyout) begin
                fail("the write completed before rst_ahb_n could cut it");
            end
        end
        $display("bus   %t: rst_ahb_n asserted during the write to 0x%03h", $realtime, address);
        reset_pulse(0);
    endtask

    function automatic bit near(logic [15:0] seen, logic [15:0] expected, logic [15:0] tolerance);
        int difference;
        difference = int'($signed(seen)) - int'($signed(expected));
        return difference <= int'(tolerance) && -difference <= int'(tolerance);
    endfunction

    always @(posedge rst_smp_n) begin
        smp_release_time = $realtime;
    end

    task automatic execute(int index);
        int          at;
        int          kind;
        logic [7:0]  flags;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] mask;
        logic [31:0] read_data;
        int          polls;
        at = int'(operations[index][127:96]);
        kind = int'(operations[index][95:88]);
        flags = operations[index][87:80];
        address = operations[index][75:64];
        data = operations[index][63:32];
        mask = operations[index][31:0];
        while (cursor < at) begin
            @(posedge clk_ahb);
        end
        case (kind)
            WRITE: begin
                access(1, address, data, flags, read_data);
                $display("bus   %t: write 0x%03h = %08h", $realtime, address, data);
            end
            READ: begin
                access(0, address, data, flags, read_data);
                if ((read_data & mask) !== (data & mask)) begin
                    fail($sformatf("read 0x%03h = %08h, expected %08h under mask %08h", address, read_data, data,
                                   mask));
                end
                $display("bus   %t: read 0x%03h = %08h ok", $realtime, address, read_data);
            end
            SAVE: begin
                access(0, address, 0, flags, read_data);
                slots[data[3:0]] = read_data;
                $display("bus   %t: read 0x%03h = %08h kept", $realtime, address, read_data);
            end
            SAME: begin
                access(0, address, 0, flags, read_data);
                if (read_data !== slots[data[3:0]]) begin
                    fail($sformatf("read 0x%03h = %08h, expected the earlier %08h", address, read_data,
                                   slots[data[3:0]]));
                end
                $display("bus   %t: read 0x%03h = %08h unchanged, ok", $realtime, address, read_data);
            end
            POLL: begin
                polls = 0;
                forever begin
                    access(0, address, 0, flags, read_data);
                    if ((read_data & mask) == (data & mask)) begin
                        break;
                    end
                    polls++;
                    if (polls == 4000) begin
                        fail($sformatf("0x%03h stayed %08h, waiting for %08h under %08h", address, read_data, data,
                                       mask));
                    end
                end
            end
            WRITE_ERROR: begin
                expect_error(1, address, data, WORD);
            end
            READ_ERROR: begin
                expect_error(0, address, 0, WORD);
            end
            BYTE_ERROR: begin
                expect_error(1, address, data, BYTE);
            end
            READ_FIELDS: begin
                access(0, address, 0, flags, read_data);
                if (!near(read_data[31:16], data[31:16], mask[31:16]) ||
                    !near(read_data[15:0], data[15:0], mask[15:0])) begin
                    fail($sformatf("read 0x%03h = %08h, expected fields %08h within %0d and %0d", address,
                                   read_data, data, mask[31:16], mask[15:0]));
                end
                $display("bus   %t: read 0x%03h = %08h, near %08h, ok", $realtime, address, read_data, data);
            end
            READ_EITHER: begin
                access(0, address, 0, flags, read_data);
                if (read_data !== data && read_data !== mask) begin
                    fail($sformatf("read 0x%03h = %08h, expected %08h or %08h", address, read_data, data, mask));
                end
                $display("bus   %t: read 0x%03h = %08h ok (%s)", $realtime, address, read_data,
                         read_data == data ? "first choice" : "second choice");
            end
            AHB_RESET_WRITE: begin
                @(posedge clk_ahb);
                #1;
                reset_write(address, data, mask);
            end
            // the same reset while idle, released a cycle after the master's first transfer, a cycle before it and
            // in step with it
            AHB_RESET_IDLE: begin
                @(posedge clk_ahb);
                reset_pulse(-1);
                reset_pulse(1);
                reset_pulse(0);
            end
            WAIT_SMP_RELEASE: begin
                if (rst_smp_n) begin
                    fail("rst_smp_n is not asserted");
                end
                @(posedge rst_smp_n);
                drive_now = 1;
                $display("bus   %t: rst_smp_n released, next access in the first cycle", $realtime);
            end
            default: begin
                fail($sformatf("unknown operation %0d", kind));
            end
        endcase
    endtask

    initial begin
        wait (run);
        for (int index = 0; index < count; index++) begin
            execute(index);
            done_count = index + 1;
        end
        done = 1;
    end

endmodule
