diff --git a/model/alyssum_model.py b/model/alyssum_model.py
index 4490dea..8b4e2d6 100644
--- a/model/alyssum_model.py
+++ b/model/alyssum_model.py
@@ -31,6 +31,15 @@ ADDRESS = {
 PN_BASE = 0x400
 DRIFT_BASE = 0x800
 
+CTRL_ENABLE = 0x1
+CTRL_CLEAR_COUNTS = 0x2
+COUNTER_FULL = 0xFFFF
+
+
+# HEADERS, MISSES and ABORTS hold at 0xFFFF until a clear
+def counter_after(value, events):
+    return min(value + events, COUNTER_FULL)
+
 
 def sps_q16(sps):
     return int(round(sps * 65536))
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f198b6d..17ceeab 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,9 +25,14 @@ OP_WAIT_SMP_RELEASE = 9
 OP_READ_EITHER = 10
 OP_BYTE_ERROR = 11
 OP_AHB_RESET_IDLE = 12
+OP_TRIAL_WRITE = 13
+OP_TRIAL_READ = 14
+OP_TRIAL_TOTALS = 15
+OP_CHANGED = 16
 
 OP_RETRY = 1
 OP_ISOLATED = 2
+OP_LOCATED = 4
 
 EVENT_READY = 1
 EVENT_RESET_SMP = 2
@@ -35,6 +40,7 @@ EVENT_RESET_FEC = 3
 EVENT_GAPS = 4
 EVENT_END = 5
 EVENT_STREAMING = 6
+EVENT_FLUSHES = 7
 
 DESC_EXACT = 1
 DESC_AT_RELEASE = 2
@@ -57,6 +63,12 @@ STATUS_IDLE_MASK = 0x3F1F
 OP_CYCLES = 32
 # correlator decision after the nominal start plus the replay of the burst, in cycles at 4.2
 TRACK_LAG = 100
+# one pulse of rst_fec_n in a run of flushes, with the pause after it
+FLUSH_CYCLES = 66
+# a late descriptor taken with the block idle, m = 1 and no gaps has its miss header counted this many cycles later
+LATE_COUNT_CYCLES = 47
+# from the rst_fec_n event to the abort header of a flushed miss header, less the time a register write takes
+ABORT_CYCLES = 34
 
 
 def sps_register(sps):
@@ -100,6 +112,9 @@ class Case:
         self.events = []
         self.descriptors = []
         self.counter_checks = []
+        self.clears = 0
+        self.flush_aborts = 0
+        self.flush_aborts_counted = 0
         self.registers = {}
         self.reset_registers()
         self.pn = {}
@@ -178,8 +193,29 @@ class Case:
     def check_counters(self, at):
         self.wait_idle(at)
         self.read("STATUS", 0)
+        self.read_counters()
+
+    # the values count the headers of the descriptors made so far since the last clear, so the read must come
+    # where no other header of this segment is in flight
+    def read_counters(self, at=0):
         for name in ["MISSES", "ABORTS", "HEADERS"]:
-            self.counter_checks.append((self.op(OP_READ, model.ADDRESS[name]), name, self.segment))
+            index = self.op(OP_READ, model.ADDRESS[name], at=at)
+            self.counter_checks.append((index, name, self.segment, self.clears, len(self.descriptors),
+                                        self.flush_aborts - self.flush_aborts_counted))
+
+    # descriptors made after this call have their headers counted after the clear
+    def clear_counts(self, at=0, enable=model.CTRL_ENABLE):
+        self.op(OP_WRITE, model.ADDRESS["CTRL"], enable | model.CTRL_CLEAR_COUNTS, at=at)
+        self.registers["CTRL"] = enable
+        self.clears += 1
+        self.flush_aborts_counted = self.flush_aborts
+
+    # Pulses of rst_fec_n, each after the last one's abort headers are written. The bursts listed stay listed
+    # while sym_ready is low, so every flush writes an abort header for each of them.
+    def flushes(self, cycle, count, listed):
+        self.event(cycle, EVENT_FLUSHES, count)
+        self.flush_aborts += count * listed
+        return cycle + count * FLUSH_CYCLES
 
     # stimulus
     def event(self, cycle, code, argument=0):
@@ -235,6 +271,7 @@ class Case:
                 self.add_noise(min(nominal - 40, first // 4), last // 4 + 2, self.burst_noise)
         self.descriptors.append({
             "flags": flags,
+            "clears": self.clears,
             "barrier": self.barrier,
             "minimum_lead": 0 if late else 160 + half_raw // 4,
             "present": present,
@@ -271,6 +308,7 @@ class Case:
         self.segment_start = True
         self.last_search = None
         self.reset_registers()
+        self.flush_aborts_counted = self.flush_aborts
 
     def air_end(self, descriptor, tail=4):
         sps = descriptor["registers"]["SPS"] / 65536.0
@@ -289,20 +327,22 @@ class Case:
         decisions = []
         for descriptor in self.descriptors:
             records.append(self.expectation(descriptor, raw_i, raw_q, decisions))
-        for index, name, segment in self.counter_checks:
-            chosen = [record for record, descriptor in zip(records, self.descriptors)
-                      if descriptor["segment"] == segment]
+        for index, name, segment, clears, made, flush_aborts in self.counter_checks:
+            chosen = [record for record, descriptor in zip(records[:made], self.descriptors[:made])
+                      if descriptor["segment"] == segment and descriptor["clears"] == clears]
             misses = sum(1 for record in chosen if record[0] & (1 << 30))
             aborts = sum(1 for record in chosen if record[4] & (EXPECT_CUT | EXPECT_FLUSH_ABORT))
             # an abort header after a published header is a word of its own; one in the reserved entry is not
             appended = aborts - sum(1 for record in chosen if record[4] & EXPECT_CUT_UNPUBLISHED)
+            headers = len(chosen) + flush_aborts
+            aborts += flush_aborts
             if name == "MISSES":
-                self.ops[index][4:] = [misses, FULL_MASK]
+                self.ops[index][4:] = [model.counter_after(0, misses), FULL_MASK]
             elif name == "ABORTS":
-                self.ops[index][4:] = [aborts, FULL_MASK]
+                self.ops[index][4:] = [model.counter_after(0, aborts), FULL_MASK]
             else:
                 self.ops[index][1] = OP_READ_EITHER
-                self.ops[index][4:] = [len(chosen), len(chosen) + appended]
+                self.ops[index][4:] = [model.counter_after(0, headers), model.counter_after(0, headers + appended)]
         self.write_files(raw_i, raw_q, records, decisions)
 
     def expectation(self, descriptor, raw_i, raw_q, decisions):
@@ -456,6 +496,44 @@ def train(case, first, bursts, lengths, offsets, frequencies, terminals, gap=20,
     return nominal
 
 
+# A late descriptor is taken with the block idle, then a CTRL write clears enable, with CLEAR_COUNTS or without.
+# The bench aims the write at a given number of cycles from the edge at which the miss header is counted.
+def located_trials(case, terminal, clear_aims, write_aims):
+    trials = sorted([(aim, True) for aim in clear_aims] + [(aim, False) for aim in write_aims],
+                    key=lambda trial: (trial[0], not trial[1]))
+    for trial, (aim, clear) in enumerate(trials):
+        case.write("CTRL", model.CTRL_ENABLE, at=case.bus_free)
+        present = case.bus_free + 8 + trial % 8
+        case.burst(present + 3, terminal, 0, lead=3, late=True, on_air=False)
+        case.op(OP_TRIAL_WRITE, model.ADDRESS["CTRL"], model.CTRL_CLEAR_COUNTS if clear else 0, aim,
+                flags=OP_LOCATED, at=present + 1)
+        case.registers["CTRL"] = 0
+        for name in ["HEADERS", "MISSES", "ABORTS"]:
+            case.op(OP_TRIAL_READ, model.ADDRESS[name], int(name != "ABORTS"), at=present + LATE_COUNT_CYCLES + 60)
+        case.clears += 1
+    case.op(OP_TRIAL_TOTALS, data=1 | 1 << 8)
+    case.write("CTRL", model.CTRL_ENABLE)
+
+
+# A miss header waits in the FIFO with sym_ready low until rst_fec_n flushes it, and a clear moves by a cycle from
+# trial to trial across the abort header that follows; which of them comes first is not known to the cycle.
+def abort_trials(case, terminal, first_reset, offsets):
+    for trial, offset in enumerate(offsets):
+        start = case.bus_free + 20
+        case.event(start, EVENT_READY, 0)
+        case.burst(start + 40, terminal, 0, lead=3, late=True, on_air=False,
+                   expect=EXPECT_FLUSH_ABORT | (first_reset + trial) << 4)
+        reset = start + 140
+        case.event(reset, EVENT_RESET_FEC, 200)
+        case.op(OP_TRIAL_WRITE, model.ADDRESS["CTRL"], model.CTRL_ENABLE | model.CTRL_CLEAR_COUNTS,
+                at=reset + ABORT_CYCLES + offset)
+        case.event(reset + 150, EVENT_READY, 256)
+        for name in ["HEADERS", "MISSES", "ABORTS"]:
+            case.op(OP_TRIAL_READ, model.ADDRESS[name], int(name != "MISSES"), at=reset + 200)
+        case.clears += 1
+    case.op(OP_TRIAL_TOTALS, data=1 << 16)
+
+
 def sps_phase(case, start, sps, search, bursts, lengths, offsets, frequencies, terminals):
     case.wait_idle(start)
     case.configure(SPS=sps, SEARCH=search)
@@ -482,6 +560,18 @@ def workload():
     for index, length in enumerate(lengths):
         descriptor = case.burst(nominal, terminals[index], length, unique_word=index % 4, offset=offsets[index],
                                 frequency=frequencies[index], phase=phases[index], drift_ppm=drifts[index])
+        # counters read, then cleared with the enable held, in the middle of a long burst and away from its header
+        if index == 2:
+            case.read_counters(at=nominal + 350)
+            case.clear_counts(at=nominal + 500)
+            case.read("CTRL", model.CTRL_ENABLE)
+        # writes of the enable alone, across the next header and in the middle of the last burst
+        if index == 3:
+            for _ in range(6):
+                case.op(OP_WRITE, model.ADDRESS["CTRL"], model.CTRL_ENABLE, at=nominal + 100)
+        if index == 4:
+            for _ in range(2):
+                case.op(OP_WRITE, model.ADDRESS["CTRL"], model.CTRL_ENABLE, at=nominal + 500)
         nominal = case.air_end(descriptor) + 12
     case.wait_idle(nominal + TRACK_LAG)
     sps = 4.2
@@ -673,7 +763,9 @@ def reset_fec():
     end = case.air_end(last) + 20
     case.wait_idle(end + TRACK_LAG)
     case.read("STATUS", 0)
-    case.event(end + 200, EVENT_END)
+
+    abort_trials(case, 66, 4, range(-6, 6))
+    case.event(case.bus_free + 200, EVENT_END)
     return case
 
 
@@ -745,11 +837,19 @@ def search():
     for flips in [0x0410, 0x8102]:
         descriptor = case.burst(nominal, 86, 12, unique_word=2, offset=-3.0, frequency=0.001, uw_flips=flips)
         nominal = case.air_end(descriptor) + 60
+    # two symbols of UW3 inverted, neither of them symbol 15: at UWCHECK = 2 the flag stays clear, and one more
+    # wrong bit in the register's word would set it
+    descriptor = case.burst(nominal, 86, 12, unique_word=3, offset=-3.0, frequency=0.001, uw_flips=0x0410)
+    nominal = case.air_end(descriptor) + 60
     case.add_noise(phase_start - 200, nominal, 1.5)
 
     case.wait_idle(nominal + TRACK_LAG)
     case.write("SEARCH", 0x210)
     case.op(OP_SAVE, model.DRIFT_BASE + 4 * 81, 1)
+    # The last bus access before burst 84's write-back writes its drift entry again with the word that set_drift
+    # wrote. Once that access is done, the table's port is free, and the write-back must replace the word.
+    case.op(OP_SAVE, model.DRIFT_BASE + 4 * 84, 2)
+    case.op(OP_WRITE, model.DRIFT_BASE + 4 * 84, drift_word(0.0, 0.0))
     nominal = phase_start = case.first_nominal()
     case.burst(nominal, 81, 20, unique_word=2, on_air=False, signs=False, uw_error=True)
     nominal += 160
@@ -758,8 +858,11 @@ def search():
     case.add_noise(phase_start - 200, end, 6.0)
     case.wait_idle(end + TRACK_LAG)
     case.op(OP_SAME, model.DRIFT_BASE + 4 * 81, 1)
+    case.op(OP_CHANGED, model.DRIFT_BASE + 4 * 84, 2)
     case.check_counters(end + TRACK_LAG)
-    case.event(end + 200, EVENT_END)
+
+    located_trials(case, 85, 2 * list(range(-3, 4)), 2 * list(range(-2, 3)))
+    case.event(case.bus_free + 200, EVENT_END)
     return case
 
 
@@ -887,7 +990,45 @@ def wrap():
             nominal += spacing
             last = case.air_end(descriptor)
     case.check_counters(last + 3 * TRACK_LAG)
-    case.event(last + 400, EVENT_END)
+
+    # Eight miss headers wait in the FIFO with sym_ready low, and runs of flushes write their abort headers
+    # again and again. HEADERS, ahead by the headers before, reaches 0xFFFF while ABORTS still counts, and a
+    # second run takes ABORTS past it too.
+    start = case.bus_free + 100
+    case.event(start, EVENT_READY, 0)
+    listed = 8
+    for index in range(listed):
+        case.burst(start + 40 + 60 * index, terminals[index % 2], 0, lead=3, late=True, on_air=False)
+    end = start + 40 + 60 * listed + 100
+    for count in [(model.COUNTER_FULL - 1) // listed, 2]:
+        end = case.flushes(max(end, case.bus_free) + 40, count, listed)
+        case.read_counters(at=end + 100)
+    case.event(case.bus_free + 40, EVENT_READY, 256)
+
+    # miss headers still count in MISSES, and a run of them takes it past 0xFF
+    start = case.bus_free + 100
+    for index in range(256):
+        late = case.burst(start + 60 * index, terminals[index % 2], 0, lead=3, late=True, on_air=False)
+    case.check_counters(late["present"] + 200)
+    # with HEADERS and ABORTS at 0xFFFF and MISSES past 0xFF, each unused address below the tables reads 0; a clear
+    # from 0xFFFF then starts the counters again
+    used = set(model.ADDRESS.values())
+    for address in range(0, model.PN_BASE, 4):
+        if address not in used:
+            case.read(address, 0)
+    # table writes whose entry number equals a register's address leave that register as it was
+    writable = ["CTRL", "SPS", "SEARCH", "TLOOP", "CLOOP", "UWCHECK", "UW0", "UW1", "UW2", "UW3"]
+    for name in writable:
+        entry = model.ADDRESS[name] // 4
+        for base in [model.PN_BASE, model.DRIFT_BASE]:
+            case.op(OP_WRITE, base + 4 * entry, ~case.registers[name])
+    for name in writable:
+        case.read(name, case.registers[name])
+    case.clear_counts()
+    case.check_counters(case.bus_free)
+    late = case.burst(case.bus_free + 100, terminals[1], 0, lead=3, late=True, on_air=False)
+    case.check_counters(late["present"] + 200)
+    case.event(case.bus_free + 200, EVENT_END)
     return case
 
 
diff --git a/tb/ahb_master.sv b/tb/ahb_master.sv
index bcfaf8e..74d4466 100644
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -3,6 +3,9 @@ module ahb_master (
     input  logic        run,
     input  logic        rst_smp_n,
     input  int          cursor,
+    input  logic        clk_smp,
+    input  logic        desc_valid,
+    input  logic        desc_ready,
     output logic        ahb_reset_n,
     output logic        ahb_hsel,
     output logic [11:0] ahb_haddr,
@@ -38,9 +41,14 @@ module ahb_master (
     localparam int READ_EITHER = 10;
     localparam int BYTE_ERROR = 11;
     localparam int AHB_RESET_IDLE = 12;
+    localparam int TRIAL_WRITE = 13;
+    localparam int TRIAL_READ = 14;
+    localparam int TRIAL_TOTALS = 15;
+    localparam int CHANGED = 16;
 
     localparam logic [7:0] RETRY = 8'h1;
     localparam logic [7:0] ISOLATED = 8'h2;
+    localparam logic [7:0] LOCATED = 8'h4;
 
     // wait states from the interface's table, with a cycle for each synchronizer; table accesses can also wait
     // for the other port and for a write-back, so they get no upper bound
@@ -63,6 +71,16 @@ module ahb_master (
     localparam int TABLE_READ_WAITS_ISOLATED_MAX = 8;
     localparam int ISOLATION_EDGES = 8;
     localparam real SMP_RELEASE_ERROR_NS = 255.0;
+    // and those accepted less than this long after the release get ERROR
+    localparam real SMP_RELEASE_REFUSED_NS = 190.0;
+    // desc_ready takes a new CTRL.enable at the edge after the write's. A late descriptor taken with the block
+    // idle, m = 1 and no gap in smp_valid has its miss header counted a fixed number of edges later.
+    localparam int ENABLE_TO_READY_EDGES = 1;
+    localparam int LATE_COUNT_EDGES = 47;
+    // A register write started at a clk_smp edge is done on clk_smp this many edges later or one more, depending
+    // on where the edge falls between two clk_ahb edges.
+    localparam int WRITE_EDGES = 7;
+    localparam logic [15:0] COUNTER_FULL = 16'hFFFF;
 
     logic [127:0] operations [0:MAXIMUM];
     logic [31:0]  slots [0:15];
@@ -75,6 +93,21 @@ module ahb_master (
     realtime      smp_release_time;
     int unsigned  random;
 
+    // counter trials
+    int           smp_edge;
+    int           taken_edge;
+    int           ready_low_edge;
+    bit           watching;
+    bit           trial_located;
+    bit           trial_clear;
+    int           trial_relation;
+    int           trial_outcome;
+    logic [15:0]  trial_values [1:3];
+    int           coincident_clears;
+    int           coincident_writes;
+    int           trials;
+    int           outcomes [0:1];
+
     initial begin
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
@@ -82,7 +115,7 @@ module ahb_master (
         for (int index = 0; index <= MAXIMUM; index++) begin
             operations[index] = '1;
         end
-        $readmemh({"tests/cases/", test_name, "/bus.hex"}, operations);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/bus.hex"}, operations);
         count = 0;
         while (operations[count] != '1) begin
             count++;
@@ -95,6 +128,15 @@ module ahb_master (
         isolated = 0;
         smp_release_time = -1.0e9;
         random = bench_random::seeded(32'hab);
+        smp_edge = 0;
+        taken_edge = -1;
+        ready_low_edge = -1;
+        watching = 0;
+        trial_values = '{default: 'x};
+        coincident_clears = 0;
+        coincident_writes = 0;
+        trials = 0;
+        outcomes = '{0, 0};
         idle();
     end
 
@@ -118,6 +160,7 @@ module ahb_master (
         int waits;
         int minimum;
         int maximum;
+        realtime accepted;
         if (!drive_now) begin
             @(posedge clk_ahb);
             #1;
@@ -131,6 +174,7 @@ module ahb_master (
         do begin
             @(posedge clk_ahb);
         end while (!ahb_hready);
+        accepted = $realtime;
         #1;
         idle();
         ahb_hwdata = data;
@@ -156,6 +200,10 @@ module ahb_master (
                 fail($sformatf("ERROR response to 0x%03h after %0d wait states, one expected", address, waits));
             end
         end
+        else if (smp_release_time >= 0.0 && accepted - smp_release_time < SMP_RELEASE_REFUSED_NS) begin
+            fail($sformatf("%s 0x%03h accepted %.1f ns after the release of rst_smp_n completed, ERROR expected",
+                           write ? "write" : "read", address, accepted - smp_release_time));
+        end
         else begin
             minimum = address < 12'h400 ? REGISTER_WAITS_MIN : write ? TABLE_WRITE_WAITS_MIN : TABLE_READ_WAITS_MIN;
             if (minimum < after_reset_waits_min) begin
@@ -313,6 +361,127 @@ module ahb_master (
         smp_release_time = $realtime;
     end
 
+    // edges of clk_smp, as seen by the dut's registers
+    always @(posedge clk_smp) begin
+        smp_edge <= smp_edge + 1;
+        if (desc_valid && desc_ready) begin
+            taken_edge <= smp_edge;
+        end
+        if (watching && !desc_ready && ready_low_edge < 0) begin
+            ready_low_edge <= smp_edge;
+        end
+    end
+
+    // A located trial's write clears CTRL.enable, so its edge shows at desc_ready. It follows a late descriptor
+    // taken with the block idle, whose miss header is counted at a known edge, and is aimed at the given number
+    // of edges from it.
+    task automatic trial_write(logic [11:0] address, logic [31:0] data, logic [7:0] flags, int aim);
+        logic [31:0] read_data;
+        int          write_edge;
+        int          count_edge;
+        trial_located = (flags & LOCATED) != 0;
+        trial_clear = data[1];
+        trial_outcome = -1;
+        trials++;
+        if (!trial_located) begin
+            access(1, address, data, flags & RETRY, read_data);
+            $display("bus   %t: write 0x%03h = %08h, trial %0d", $realtime, address, data, trials);
+            return;
+        end
+
+        // the descriptor was presented by the op's sample, so two edges later it has been taken
+        repeat (2) @(posedge clk_smp);
+        if (desc_valid || taken_edge < smp_edge - 8 || desc_ready !== 1'b1 || data[0]) begin
+            fail("a located CTRL write must follow the trial's descriptor and take desc_ready from high to low");
+        end
+        count_edge = taken_edge + LATE_COUNT_EDGES;
+        while (smp_edge < count_edge + aim - WRITE_EDGES) begin
+            @(posedge clk_smp);
+        end
+        ready_low_edge = -1;
+        watching = 1;
+        access(1, address, data, flags & RETRY, read_data);
+        repeat (2) @(posedge clk_smp);
+        watching = 0;
+        if (ready_low_edge < 0) begin
+            fail("desc_ready did not fall after the CTRL write that cleared enable");
+        end
+        write_edge = ready_low_edge - ENABLE_TO_READY_EDGES - 1;
+        trial_relation = write_edge - count_edge;
+        if (trial_relation == 0) begin
+            if (trial_clear) begin
+                coincident_clears++;
+            end
+            else begin
+                coincident_writes++;
+            end
+        end
+        $display("bus   %t: write 0x%03h = %08h at clk_smp edge %0d, miss header counted at edge %0d, trial %0d",
+                 $realtime, address, data, write_edge, count_edge, trials);
+    endtask
+
+    // Counters that count at the trial's event read 1 after a clear at or before that edge and 0 after a later
+    // one; a write without CLEAR_COUNTS lets the count through. Where the event's edge is not known, those
+    // counters agree on 0 or 1.
+    task automatic trial_read(logic [11:0] address, bit counted, logic [7:0] flags);
+        logic [31:0] read_data;
+        logic [15:0] expected;
+        int          index;
+        index = int'(address[3:2]);
+        access(0, address, 0, flags, read_data);
+        if (trial_located && trial_clear) begin
+            expected = 16'(counted && trial_relation <= 0);
+        end
+        else if (trial_located) begin
+            expected = trial_values[index];
+            if (counted && expected != COUNTER_FULL) begin
+                expected++;
+            end
+        end
+        else if (!counted) begin
+            expected = 16'h0;
+        end
+        else if (trial_outcome < 0) begin
+            if (read_data > 32'h1) begin
+                fail($sformatf("read 0x%03h = %08h after a clear near one count, 0 or 1 expected", address,
+                               read_data));
+            end
+            trial_outcome = int'(read_data);
+            outcomes[trial_outcome]++;
+            expected = 16'(trial_outcome);
+        end
+        else begin
+            expected = 16'(trial_outcome);
+        end
+        if ($isunknown(expected)) begin
+            fail($sformatf("read 0x%03h: no earlier trial gives the value before the write", address));
+        end
+        if (read_data !== 32'(expected)) begin
+            fail($sformatf("read 0x%03h = %08h, expected %08h, trial %0d with the write at %0d edges from the count",
+                           address, read_data, expected, trials, trial_relation));
+        end
+        trial_values[index] = read_data[15:0];
+        $display("bus   %t: read 0x%03h = %08h ok, trial %0d", $realtime, address, read_data, trials);
+    endtask
+
+    task automatic trial_totals(logic [31:0] needed);
+        $display("bus   %t: %0d trials, %0d clears and %0d other writes at the edge of a count, %0d outcomes 0, %0d 1",
+                 $realtime, trials, coincident_clears, coincident_writes, outcomes[0], outcomes[1]);
+        if (coincident_clears < int'(needed[7:0])) begin
+            fail("no clear was written at the edge of a count");
+        end
+        if (coincident_writes < int'(needed[15:8])) begin
+            fail("no write without CLEAR_COUNTS was done at the edge of a count");
+        end
+        if (needed[16] && (outcomes[0] == 0 || outcomes[1] == 0)) begin
+            fail("the clears did not fall on both sides of the count");
+        end
+        coincident_clears = 0;
+        coincident_writes = 0;
+        trials = 0;
+        outcomes = '{0, 0};
+    endtask
+
     task automatic execute(int index);
         int          at;
         int          kind;
@@ -349,6 +518,14 @@ module ahb_master (
                 slots[data[3:0]] = read_data;
                 $display("bus   %t: read 0x%03h = %08h kept", $realtime, address, read_data);
             end
+            CHANGED: begin
+                access(0, address, 0, flags, read_data);
+                if (read_data === slots[data[3:0]]) begin
+                    fail($sformatf("read 0x%03h = %08h, the earlier word, which a write-back should have replaced",
+                                   address, read_data));
+                end
+                $display("bus   %t: read 0x%03h = %08h changed, ok", $realtime, address, read_data);
+            end
             SAME: begin
                 access(0, address, 0, flags, read_data);
                 if (read_data !== slots[data[3:0]]) begin
@@ -410,6 +587,15 @@ module ahb_master (
                 reset_pulse(1);
                 reset_pulse(0);
             end
+            TRIAL_WRITE: begin
+                trial_write(address, data, flags, int'($signed(mask)));
+            end
+            TRIAL_READ: begin
+                trial_read(address, data[0], flags);
+            end
+            TRIAL_TOTALS: begin
+                trial_totals(data);
+            end
             WAIT_SMP_RELEASE: begin
                 if (rst_smp_n) begin
                     fail("rst_smp_n is not asserted");
diff --git a/tb/alyssum_sync_tb.sv b/tb/alyssum_sync_tb.sv
index f682c70..a8beaf9 100644
--- a/tb/alyssum_sync_tb.sv
+++ b/tb/alyssum_sync_tb.sv
@@ -11,8 +11,12 @@ module alyssum_sync_tb;
     localparam int GAPS = 4;
     localparam int END = 5;
     localparam int STREAMING = 6;
+    localparam int FLUSHES = 7;
     // cycles allowed after the last event for the block to drain
     localparam int DRAIN_CYCLES = 20000;
+    // a run of flushes: rst_fec_n pulses of 200 ns, each after the abort headers of the one before are written
+    localparam int FLUSH_NS = 200;
+    localparam int FLUSH_PAUSE_CYCLES = 48;
 
     real         smp_period;
     string       test_name;
@@ -127,6 +131,9 @@ module alyssum_sync_tb;
         .run           (run),
         .rst_smp_n     (rst_smp_n),
         .cursor        (cursor),
+        .clk_smp       (clk_smp),
+        .desc_valid    (desc_valid),
+        .desc_ready    (desc_ready),
         .ahb_reset_n   (rst_ahb_master_n),
         .ahb_hsel      (ahb_hsel),
         .ahb_haddr     (ahb_haddr),
@@ -177,7 +184,7 @@ module alyssum_sync_tb;
         for (int index = 0; index <= MAXIMUM_EVENTS; index++) begin
             events[index] = '1;
         end
-        $readmemh({"tests/cases/", test_name, "/events.hex"}, events);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/events.hex"}, events);
         event_count = 0;
         end_cycle = 0;
         while (events[event_count] != '1) begin
@@ -187,7 +194,7 @@ module alyssum_sync_tb;
             event_count++;
         end
         if (end_cycle == 0) begin
-            fail($sformatf("no case named %s (tests/cases/%s/events.hex)", test_name, test_name));
+            fail($sformatf("no case named %s (build/eco/src/tests/cases/%s/events.hex)", test_name, test_name));
         end
         $display("bench %s, seed %0d, clk_smp %.3f ns, end at sample %0d", test_name, seed, smp_period, end_cycle);
         next_event = 0;
@@ -262,6 +269,9 @@ module alyssum_sync_tb;
                 RESET_FEC: fork
                     reset_fec(argument);
                 join_none
+                FLUSHES: fork
+                    flushes(argument);
+                join_none
                 END: end_reached <= 1;
                 STREAMING: streaming <= argument != 0;
                 default: fail("unknown event");
@@ -291,6 +301,19 @@ module alyssum_sync_tb;
         $display("reset %t: rst_fec_n released", $realtime);
     endtask
 
+    task automatic flushes(int count);
+        $display("reset %t: %0d pulses of rst_fec_n from sample %0d", $realtime, count, cursor);
+        repeat (count) begin
+            random = bench_random::step(random);
+            #(0.5 + 0.001 * (random % 11000));
+            rst_fec_n = 0;
+            #(FLUSH_NS);
+            rst_fec_n = 1;
+            repeat (FLUSH_PAUSE_CYCLES) @(posedge clk_smp);
+        end
+        $display("reset %t: last of %0d pulses of rst_fec_n released", $realtime, count);
+    endtask
+
     // no port takes a transfer while the logic behind it is in reset
     always @(negedge rst_smp_n) begin
         if (run) begin
diff --git a/tb/descriptor_driver.sv b/tb/descriptor_driver.sv
index cf5e556..29e6794 100644
--- a/tb/descriptor_driver.sv
+++ b/tb/descriptor_driver.sv
@@ -10,7 +10,7 @@ module descriptor_driver (
     output logic        done
 );
 
-    localparam int MAXIMUM = 256;
+    localparam int MAXIMUM = 512;
     localparam logic [31:0] EXACT = 32'h1;
     localparam logic [31:0] AT_RELEASE = 32'h2;
 
@@ -27,7 +27,7 @@ module descriptor_driver (
         for (int index = 0; index <= MAXIMUM; index++) begin
             table_entries[index] = '1;
         end
-        $readmemh({"tests/cases/", test_name, "/descriptors.hex"}, table_entries);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/descriptors.hex"}, table_entries);
         count = 0;
         while (table_entries[count] != '1) begin
             count++;
diff --git a/tb/sample_player.sv b/tb/sample_player.sv
index 6fe82dd..9710f80 100644
--- a/tb/sample_player.sv
+++ b/tb/sample_player.sv
@@ -25,8 +25,8 @@ module sample_player (
         for (int index = 0; index <= MAXIMUM_SEGMENTS; index++) begin
             segments[index] = '1;
         end
-        $readmemh({"tests/cases/", test_name, "/samples.hex"}, words);
-        $readmemh({"tests/cases/", test_name, "/segments.hex"}, segments);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/samples.hex"}, words);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/segments.hex"}, segments);
         segment_count = 0;
         while (segments[segment_count] != '1) begin
             segment_count++;
diff --git a/tb/symbol_checker.sv b/tb/symbol_checker.sv
index afa5cf7..0f94f62 100644
--- a/tb/symbol_checker.sv
+++ b/tb/symbol_checker.sv
@@ -11,7 +11,7 @@ module symbol_checker (
     output logic        done
 );
 
-    localparam int MAXIMUM = 256;
+    localparam int MAXIMUM = 512;
     localparam int MAXIMUM_DECISIONS = 4096;
     localparam logic [15:0] SIGNS = 16'h1;
     localparam logic [15:0] CUT = 16'h2;
@@ -98,8 +98,8 @@ module symbol_checker (
         for (int index = 0; index <= MAXIMUM; index++) begin
             records[index] = '1;
         end
-        $readmemh({"tests/cases/", test_name, "/expect.hex"}, records);
-        $readmemh({"tests/cases/", test_name, "/decisions.hex"}, decisions);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/expect.hex"}, records);
+        $readmemh({"build/eco/src/tests/cases/", test_name, "/decisions.hex"}, decisions);
         count = 0;
         while (records[count] != '1) begin
             segment_of[count] = (count == 0 ? 0 : segment_of[count - 1]) + ((flags_of(count) & SEGMENT) != 0 ? 1 : 0);
