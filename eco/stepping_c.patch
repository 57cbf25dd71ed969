diff -ruN a/model/bpd_model.py b/model/bpd_model.py
--- a/model/bpd_model.py
+++ b/model/bpd_model.py
@@ -31,6 +31,7 @@
 STATUS_OVERRUN = 0
 STATUS_REPORT_DROPPED = 1
 STATUS_BLOCK_SKIPPED = 2
+STATUS_PILOT_MIXED = 4
 STICKY_FLAGS = (STATUS_OVERRUN, STATUS_REPORT_DROPPED, STATUS_BLOCK_SKIPPED)
 
 OPCODE_WRITE = 0x1
@@ -56,6 +57,12 @@
 # A block cannot finish its peak pass sooner than its load and lane work allow
 SHORTEST_BLOCK = 3500
 
+# Pilot reads of a block that starts with the sequencer idle, in edges after the edge that makes it ready
+FIRST_PILOT_READ = 1185
+LAST_PILOT_READ = 2767
+PILOT_WRITE_DELAY = 2
+STATUS_CLEAR_DELAY = 1
+
 RESPONSE_MASK = 0xFFFFFFFF00000000
 REPORT_MASK = 0xFFFFFFFF00000000
 TIME_VALID_BIT = 1 << 62
@@ -388,6 +395,50 @@
         self.held = ([], [])
 
 
+# Pilot reads and writes
+
+class PilotReads:
+    """The pilot reads of one block: first read and the range of the last, in absolute edges.
+
+    A block whose start the model cannot time keeps only a lower bound on its first read, and any
+    write after that bound is judged unknown until the block has surely finished."""
+
+    def __init__(self, ready, exact):
+        self.ready = ready
+        self.exact = exact
+        self.first = ready + FIRST_PILOT_READ
+        self.last_low = ready + LAST_PILOT_READ
+        self.last_high = ready + LAST_PILOT_READ
+        self.until = ready + SETTLED_CYCLES
+        self.writes = 0
+        self.skipped = False
+
+    def judge(self, edge):
+        """Return 1 when a write at `edge` sets pilot_mixed, 0 when it does not, None when unknown."""
+        if self.skipped or edge < self.first:
+            return 0
+        if not self.exact:
+            return None if self.first < edge < self.until else 0
+
+        # A write that meets a read moves that read and every later one by one edge
+        if edge == self.first:
+            self.first += 1
+            self.last_low += 1
+            self.last_high += 1
+            self.writes += 1
+            return 0
+        if edge > self.last_high:
+            return 0
+        self.writes += 1
+        self.last_high += 1
+        if edge < self.last_low:
+            return 1
+        if edge == self.last_low:
+            self.last_low += 1
+            return 1
+        return None
+
+
 # Packets, registers and blocks
 
 class Output:
@@ -445,6 +496,9 @@
         self.aligned = True
         self.overrun_count = None
         self.queued = 0
+        self.pilot_mixed = 0
+        self.pilot_events = []
+        self.pilot_reads = []
 
     # Input words
 
@@ -457,6 +511,7 @@
             self.cycle += 1
         else:
             self.cycle += gap + 1
+        self.pilot_events_until(self.cycle)
         if self.drop_next:
             self.drop_next = False
             if not tag:
@@ -470,6 +525,7 @@
     def command(self, code, argument):
         if code == COMMAND_CORE_RESET:
             assert argument >= 2
+            self.pilot_events_until(None)
             self.cycle += argument + 3
             if self.ready_cycle is not None:
                 since = self.cycle - self.ready_cycle
@@ -480,6 +536,9 @@
                     assert since >= BLOCK_PERIOD + 500, "core reset too close to the end of a block"
             self.reset_core()
         elif code == COMMAND_DRAIN:
+            # The bench waits far longer than the model counts, so every block has finished after it
+            self.pilot_events_until(None)
+            self.pilot_reads = []
             self.cycle += 100
             if self.stalled:
                 self.stall_done = True
@@ -516,6 +575,7 @@
         self.ring.append(word)
         self.ring_index.append(index)
         if len(self.ring) % QUARTER == 0 and len(self.ring) >= 2 * QUARTER:
+            self.open_pilot_reads()
             idle = self.ready_cycle is None or self.cycle - self.ready_cycle >= SETTLED_CYCLES
             self.run_block(len(self.ring) // QUARTER - 1)
             self.ready_cycle = self.cycle
@@ -537,6 +597,7 @@
                 self.check_quiet("pilot write")
             self.pilot_top[address] = self.staged_top
             self.pilot_bottom[address] = bottom
+            self.pilot_events.append((self.cycle + PILOT_WRITE_DELAY, 1))
 
     def check_quiet(self, what):
         # A change during traffic would apply from a block that the model cannot tell
@@ -552,6 +613,8 @@
             for flag in STICKY_FLAGS:
                 if (value >> flag) & 1:
                     self.flags[flag] = 0 if self.aligned or self.settled() else None
+            if (value >> STATUS_PILOT_MIXED) & 1:
+                self.pilot_events.append((self.cycle + STATUS_CLEAR_DELAY, 0))
         elif address == ADDRESS_BLOCK_CYCLES:
             self.block_cycles_cleared = True
 
@@ -571,6 +634,9 @@
                 if self.flags[flag] is not None:
                     value |= self.flags[flag] << flag
                     exact |= 1 << flag
+            if self.pilot_mixed is not None:
+                value |= self.pilot_mixed << STATUS_PILOT_MIXED
+                exact |= 1 << STATUS_PILOT_MIXED
         elif address == ADDRESS_BLOCK_CYCLES:
             if not (self.block_cycles_cleared and self.settled()):
                 exact = 0
@@ -586,6 +652,36 @@
             self.stalled = True
         self.queue(self.responses, Output(0, 0, RESPONSE_MASK | exact, word))
 
+    def open_pilot_reads(self):
+        previous = self.pilot_reads[-1] if self.pilot_reads else None
+        exact = self.aligned and (
+            previous is None
+            or self.cycle - previous.ready >= SETTLED_CYCLES
+            or (previous.exact and self.cycle - previous.ready >= BLOCK_PERIOD + previous.writes))
+
+        # A waiting block is dropped when another becomes ready while the running one still reads
+        if previous is not None and not previous.exact and len(self.pilot_reads) >= 2:
+            running = self.pilot_reads[-2]
+            if running.exact and previous.ready <= running.last_low and self.cycle <= running.last_low:
+                previous.skipped = True
+
+        self.pilot_reads = [reads for reads in self.pilot_reads if self.cycle < reads.until]
+        self.pilot_reads.append(PilotReads(self.cycle, exact))
+
+    def pilot_events_until(self, edge):
+        # Take bin writes and flag clears in edge order, a clear ahead of a write at the same edge
+        self.pilot_events.sort()
+        while self.pilot_events and (edge is None or self.pilot_events[0][0] <= edge):
+            event_edge, is_write = self.pilot_events.pop(0)
+            if not is_write:
+                self.pilot_mixed = 0
+                continue
+            verdicts = [reads.judge(event_edge) for reads in self.pilot_reads]
+            if 1 in verdicts:
+                self.pilot_mixed = 1
+            elif None in verdicts and self.pilot_mixed != 1:
+                self.pilot_mixed = None
+
     def queue(self, stream, output):
         if self.stalled:
             if self.queued == OUTPUT_CAPACITY:
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1,14 +1,14 @@
 #!/usr/bin/env python3
-"""Mesa-BPD test vector generator.
+"""Mesa-BPD stepping C test vector generator.
 
 Builds each scenario as a stream of input words, runs the reference model
-(bpd_model.py) on it and writes tests/cases/NAME.in.hex and NAME.exp.hex.
+(bpd_model.py) on it and writes build/c/cases/NAME.in.hex and NAME.exp.hex.
 
     python3 model/gen_vectors.py              write every scenario
     python3 model/gen_vectors.py echo config  write the named scenarios only
     python3 model/gen_vectors.py --list       list the scenarios
     python3 model/gen_vectors.py --sweep      pilot metric of one burst over lags 0 to 127
-    python3 model/gen_vectors.py --out DIR    write into DIR in place of tests/cases
+    python3 model/gen_vectors.py --out DIR    write into DIR in place of build/c/cases
 """
 
 import argparse
@@ -21,7 +21,7 @@
 import bpd_model as model
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
-CASES = ROOT / "tests" / "cases"
+CASES = ROOT / "build" / "c" / "cases"
 
 QUARTER = model.QUARTER
 SAMPLE_GAP = model.SAMPLE_SPACING - 1
@@ -119,6 +119,40 @@
     return np.sqrt(2 * noise * noise * 10 ** (snr_db / 10))
 
 
+# Pilot writes against block reads
+
+def sample_edges(count, slack=None):
+    slack = slack or {}
+    edges = []
+    edge = 0
+    for offset in range(count):
+        if offset:
+            edge += model.SAMPLE_SPACING + slack.get(offset, 0)
+        edges.append(edge)
+    return edges
+
+
+def stage_at(edge, spectra):
+    return (edge, model.OPCODE_STAGE_TOP, 0, pack16(*spectra[TOP][0]), None)
+
+
+def bin_write_at(write_edge, spectra):
+    """The 0x4 packet that rewrites bin 0 with its own value at memory edge `write_edge`."""
+    return (write_edge - model.PILOT_WRITE_DELAY, model.OPCODE_WRITE_BIN, 0, pack16(*spectra[BOTTOM][0]), None)
+
+
+def clear_at(edge):
+    return (edge, model.OPCODE_WRITE, model.ADDRESS_STATUS, 1 << model.STATUS_PILOT_MIXED, None)
+
+
+def status_at(edge, mixed, text):
+    return (edge, model.OPCODE_READ, model.ADDRESS_STATUS, 0, (mixed, text))
+
+
+def from_edge(origin, packets):
+    return [(origin + edge, *rest) for edge, *rest in packets]
+
+
 # Input word stream
 
 class Scenario:
@@ -130,6 +164,10 @@
         self.next_gap = None
         self.model_options = {}
         self.intent = []
+        self.ring_samples = 0
+        self.drop_next = False
+        self.reads = 0
+        self.checks = []
 
     def word(self, tag, data, gap=0):
         if self.next_gap is not None:
@@ -139,14 +177,24 @@
         self.lines.append((gap, 0, tag, data))
         if self.cycles_since_sample is not None:
             self.cycles_since_sample += gap + 1
+        if self.drop_next:
+            self.drop_next = False
+        elif not tag:
+            self.ring_samples += 1
 
     def command(self, code, argument=0, argument2=0):
         self.lines.append((0, 1, 0, code | (argument << 8) | (argument2 << 16)))
+        if code == model.COMMAND_CORE_RESET:
+            self.ring_samples = 0
+        elif code == model.COMMAND_IGNORED_EDGE:
+            self.drop_next = True
 
     def pause(self, cycles=PAUSE):
         self.next_gap = cycles
 
     def packet(self, opcode, address=0, value=0, ignored=0):
+        if opcode == model.OPCODE_READ and not self.drop_next:
+            self.reads += 1
         self.word(1, (opcode << 44) | (ignored << 40) | (address << 32) | value)
 
     def write(self, address, value):
@@ -178,6 +226,44 @@
             self.word(0, data, spacing)
             self.cycles_since_sample = 0
 
+    def check_status(self, mixed, text):
+        self.checks.append((self.reads, mixed, text))
+        self.read(model.ADDRESS_STATUS)
+
+    def ready_offsets(self, count):
+        """Offsets among the next `count` samples of those that complete a ring quarter and make a block ready."""
+        offsets = []
+        for offset in range(count):
+            length = self.ring_samples + offset + 1
+            if length % QUARTER == 0 and length >= 2 * QUARTER:
+                offsets.append(offset)
+        return offsets
+
+    def timed_samples(self, words, packets, slack=None):
+        """Samples at the nominal spacing, each `slack[offset]` edges later than that, and packets
+        (edge, opcode, address, value, check) at their edges counted from the first word's edge."""
+        edges = sample_edges(len(words), slack)
+        timeline = [(edge, 0, word, None) for edge, word in zip(edges, words)]
+        for edge, opcode, address, value, check in packets:
+            timeline.append((edge, 1, (opcode, address, value), check))
+        timeline.sort(key=lambda item: item[0])
+        taken = [item[0] for item in timeline]
+        assert len(set(taken)) == len(taken), "two words at one edge"
+        assert timeline[0][:2] == (0, 0), "a packet ahead of the first sample"
+
+        self.samples(words[:1])
+        previous = 0
+        for edge, tag, data, check in timeline[1:]:
+            if tag:
+                if check is not None:
+                    self.checks.append((self.reads, *check))
+                self.next_gap = edge - previous - 1
+                self.packet(*data)
+            else:
+                self.word(0, data, edge - previous - 1)
+                self.cycles_since_sample = 0
+            previous = edge
+
     def finish(self):
         # Drain, settle and read the counters
         self.command(model.COMMAND_DRAIN)
@@ -655,11 +741,22 @@
     scenario.read(model.ADDRESS_BLOCK_COUNT)
     scenario.read(model.ADDRESS_REPORT_COUNT)
 
-    # Detection off finds nothing
+    # Detection off finds nothing, and pilot writes follow the block reads as with it on
     scenario.write(model.ADDRESS_THRESHOLD, 1500)
     scenario.write(model.ADDRESS_CONTROL, 0)
     signal.burst(pilots, at(10, 30), 10, amplitude)
-    scenario.samples(signal.words(at(9, 0), at(12, 0)))
+    words = signal.words(at(9, 0), at(12, 0))
+    ready = scenario.ready_offsets(len(words))[0]
+    packets = from_edge(sample_edges(len(words))[ready], [
+        stage_at(1100, spectra),
+        bin_write_at(1185, spectra),
+        status_at(1195, 0, "detection off: write meeting r(1) = 1185"),
+        bin_write_at(2768, spectra),
+        status_at(2771, 1, "detection off: write meeting r(512), moved to 2768"),
+        clear_at(2774),
+        status_at(2777, 0, "plain clear"),
+    ])
+    scenario.timed_samples(words, packets)
     scenario.pause()
 
     # Low fraction picks the weak first path
@@ -686,33 +783,54 @@
     # Burst cut by the reset: its pilots begin 40 samples before it
     cut = at(5, 64) - 40
     before.burst(pilots, cut, 0, amplitude)
-    scenario.samples(before.words())
+    words = before.words()
+    ready = scenario.ready_offsets(len(words))[-1]
+    packets = from_edge(sample_edges(len(words))[ready], [
+        stage_at(1690, spectra),
+        bin_write_at(1703, spectra),
+        status_at(1710, 1, "write at 1703 in the block that the reset ends"),
+    ])
+    scenario.timed_samples(words, packets)
 
     # Reset between blocks, ignored word, first word
     scenario.command(model.COMMAND_CORE_RESET, 6)
     scenario.command(model.COMMAND_IGNORED_EDGE)
     scenario.read(model.ADDRESS_ID)
     scenario.command(model.COMMAND_FIRST_EDGE)
-    scenario.read(model.ADDRESS_STATUS)
+    scenario.check_status(0, "first access after the reset")
     scenario.read(model.ADDRESS_ID)
     for address in (model.ADDRESS_CONTROL, model.ADDRESS_THRESHOLD, model.ADDRESS_FRACTION, model.ADDRESS_WINDOW,
                     model.ADDRESS_ECHO_GAP):
         scenario.read(address)
     scenario.configure(threshold=2000)
 
+    # Rewrite bin 0 while the ended block would still read
+    for opcode, address, value in pilot_packets(spectra)[:2]:
+        scenario.packet(opcode, address, value)
+    scenario.pause(3)
+    scenario.check_status(0, "write after the reset, before the first block")
+
     after = Signal(8 * QUARTER, noise, 81)
     after.add(pilots[TOP], -40, after.gains(amplitude))
     after.add(pilots[BOTTOM], -40, after.gains(amplitude))
     after.burst(pilots, at(1, 100), -12, amplitude)
     after.burst(pilots, at(4, 30), -15, amplitude)
     scenario.cycles_since_sample = None
-    scenario.samples(after.words())
+    words = after.words()
+    ready = scenario.ready_offsets(len(words))[0]
+    packets = from_edge(sample_edges(len(words))[ready], [
+        stage_at(1990, spectra),
+        bin_write_at(2000, spectra),
+        status_at(2005, 1, "write at 2000 in the first block after the reset"),
+    ])
+    scenario.timed_samples(words, packets)
 
     # Reset during the load of block 7, read the counters, then a burst in the first block. The reset
     # lasts two cycles only, so that the load's pipelines are still partly full when the core restarts.
     scenario.command(model.COMMAND_CORE_RESET, 2)
-    for address in (model.ADDRESS_STATUS, model.ADDRESS_BLOCK_CYCLES, model.ADDRESS_BLOCK_COUNT,
-                    model.ADDRESS_REPORT_COUNT, model.ADDRESS_CONTROL):
+    scenario.check_status(0, "after a reset in a load, the flag set before it")
+    for address in (model.ADDRESS_BLOCK_CYCLES, model.ADDRESS_BLOCK_COUNT, model.ADDRESS_REPORT_COUNT,
+                    model.ADDRESS_CONTROL):
         scenario.read(address)
     scenario.configure(threshold=2000)
     last = Signal(4 * QUARTER, noise, 82)
@@ -793,6 +911,88 @@
     scenario.samples(signal.words(at(7, 0)))
     scenario.expect("lag 30 +20; lag 70 -10 during the rewrite; new pilots: lag 40 +12; old pilots none; "
                     "lag 100 -30")
+
+    # Clear the flag that the rewrite set
+    scenario.pause()
+    scenario.check_status(1, "rewrite during block 5")
+    scenario.write(model.ADDRESS_STATUS, 1 << model.STATUS_PILOT_MIXED)
+    scenario.check_status(0, "plain clear")
+
+    # Rewrite bin 0 at the read edges of four blocks. Each block becomes ready 40 edges later than the
+    # nominal rate gives, so that the one before has finished even when writes moved its reads.
+    quiet = Signal(5 * QUARTER, noise, 111)
+    ready = scenario.ready_offsets(5 * QUARTER)
+    slack = {offset: 40 for offset in ready[1:]}
+    edges = sample_edges(5 * QUARTER, slack)
+    first, second, third, fourth = (edges[offset] for offset in ready[:4])
+    packets = from_edge(first, [
+        stage_at(1100, new_spectra),
+        bin_write_at(1184, new_spectra),
+        bin_write_at(1185, new_spectra),
+        status_at(1195, 0, "writes at r(1) - 1 and at r(1) = 1185"),
+        bin_write_at(2769, new_spectra),
+        status_at(2775, 0, "write at r(512) + 1 = 2769 after the first read moved"),
+        bin_write_at(3502, new_spectra),
+        status_at(3510, 0, "write at 3502, between blocks"),
+    ])
+    packets += from_edge(second, [
+        bin_write_at(0, new_spectra),
+        status_at(5, 0, "write at edge 0 of the next block"),
+        stage_at(1100, new_spectra),
+        bin_write_at(1186, new_spectra),
+        status_at(1186, 1, "write at r(1) + 1 = 1186, read at its edge"),
+        clear_at(1189),
+        status_at(1192, 0, "plain clear"),
+        bin_write_at(1502, new_spectra),
+        clear_at(1501),
+        status_at(1502, 1, "write at 1502 with a clear taken right behind its packet"),
+        clear_at(1505),
+        status_at(1508, 0, "plain clear"),
+        bin_write_at(1602, new_spectra),
+        clear_at(1602),
+        status_at(1605, 0, "write at 1602 with a clear taken two edges behind its packet"),
+    ])
+    packets += from_edge(third, [
+        stage_at(1100, new_spectra),
+        bin_write_at(2767, new_spectra),
+        status_at(2770, 1, "write meeting r(512) = 2767"),
+        clear_at(2773),
+        status_at(2776, 0, "plain clear"),
+    ])
+    packets += from_edge(fourth, [
+        stage_at(1100, new_spectra),
+        bin_write_at(2768, new_spectra),
+        status_at(2772, 0, "write at r(512) + 1 = 2768"),
+    ])
+    scenario.timed_samples(quiet.words(), packets, slack)
+    scenario.expect("pilot_mixed: 1 from the rewrite, cleared; unchanged at 1184, 1185, 2769 after a move, "
+                    "3502 and the next edge 0; set at 1186 and 1502 against a clear at its edge; "
+                    "cleared after 1602; set at 2767; unchanged at 2768")
+
+    # Skip a block: two blocks become ready while the one before still reads the pilots. The first eight
+    # samples keep the nominal spacing, so that the write FIFO never overflows during the running load.
+    scenario.pause()
+    scenario.write(model.ADDRESS_CONTROL, 0)
+    fast = Signal(3 * QUARTER, noise, 112)
+    ready = scenario.ready_offsets(QUARTER)
+    assert ready == [QUARTER - 1]
+    spacing = 9
+    slack = {offset: spacing - model.SAMPLE_SPACING for offset in range(QUARTER + 8, 3 * QUARTER)}
+    edges = sample_edges(3 * QUARTER, slack)
+    running = edges[QUARTER - 1]
+    skipped = edges[2 * QUARTER - 1] - running
+    last = edges[3 * QUARTER - 1] - running
+    assert skipped + model.FIRST_PILOT_READ < 3200 < last + model.FIRST_PILOT_READ
+    assert last < model.LAST_PILOT_READ
+    packets = from_edge(running, [
+        stage_at(3190, new_spectra),
+        bin_write_at(3200, new_spectra),
+        status_at(3210, 0, f"write at 3200, in the time of a block skipped at {skipped}, before the reads "
+                           f"of the block ready at {last}"),
+    ])
+    scenario.timed_samples(fast.words(), packets, slack)
+    scenario.expect(f"blocks ready at 0, {skipped} and {last}: the second is skipped, a write at 3200 "
+                    f"leaves pilot_mixed at 0")
     scenario.finish()
     return scenario
 
@@ -873,12 +1073,23 @@
     runner = model.Model(**scenario.model_options)
     reports, responses = runner.run(scenario.lines)
     elapsed = time.time() - started
+
+    # Hold the model to the intended pilot_mixed of every check
+    for index, mixed, text in scenario.checks:
+        response = responses[index]
+        exact = (response.mask >> model.STATUS_PILOT_MIXED) & 1
+        value = (response.word >> model.STATUS_PILOT_MIXED) & 1
+        if (response.word >> 32) & 0xFF != model.ADDRESS_STATUS or not exact or value != mixed:
+            raise SystemExit(f"{name}: {text}: response {index} is {response.word:016X} with mask "
+                             f"{response.mask:016X}, pilot_mixed {mixed} intended")
     write_files(scenario, reports, responses)
     shift_two = sum(1 for record in runner.blocks for shift in record.steps if shift == 2)
     print(f"{name}: {len(runner.blocks)} blocks, {len(reports)} reports, {len(responses)} responses, "
           f"{scenario.cycles()} cycles, {shift_two} steps at shift 2, model {elapsed:.1f} s")
     for text in scenario.intent:
         print(f"  intended: {text}")
+    for index, mixed, text in scenario.checks:
+        print(f"  pilot_mixed {mixed}: {text}")
     for report in reports:
         print(f"  report: {describe(report.word)} quarter from sample {report.quarter_index}, "
               f"block ends at sample {report.block_index}")
diff -ruN a/rtl/bpd_input.sv b/rtl/bpd_input.sv
--- a/rtl/bpd_input.sv
+++ b/rtl/bpd_input.sv
@@ -36,6 +36,7 @@
   input  logic        block_skipped,
   input  logic        report_queued,
   input  logic        report_dropped,
+  input  logic        pilot_mixing,
   output logic        resp_valid,
   output logic [63:0] resp_data
 );
@@ -375,19 +376,22 @@
   logic       overrun_flag;
   logic       report_dropped_flag;
   logic       block_skipped_flag;
-  logic [2:0] status_clear;
+  logic       pilot_mixed_flag;
+  logic [4:0] status_clear;
 
-  assign status_clear = (register_write && address == ADDRESS_STATUS) ? data[2:0] : 3'd0;
+  assign status_clear = (register_write && address == ADDRESS_STATUS) ? data[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overrun_flag        <= 1'b0;
       report_dropped_flag <= 1'b0;
       block_skipped_flag  <= 1'b0;
+      pilot_mixed_flag    <= 1'b0;
     end else begin
       overrun_flag        <= sample_dropped | (overrun_flag & ~status_clear[0]);
       report_dropped_flag <= report_dropped | (report_dropped_flag & ~status_clear[1]);
       block_skipped_flag  <= block_skipped | (block_skipped_flag & ~status_clear[2]);
+      pilot_mixed_flag    <= (pilot_wr_valid & pilot_mixing) | (pilot_mixed_flag & ~status_clear[4]);
     end
   end
 
@@ -430,7 +434,7 @@
       ADDRESS_FRACTION:     read_value = {24'd0, fraction};
       ADDRESS_WINDOW:       read_value = {25'd0, pair_window};
       ADDRESS_ECHO_GAP:     read_value = {28'd0, echo_gap};
-      ADDRESS_STATUS:       read_value = {28'd0, ~station_time_valid, block_skipped_flag, report_dropped_flag, overrun_flag};
+      ADDRESS_STATUS:       read_value = {27'd0, pilot_mixed_flag, ~station_time_valid, block_skipped_flag, report_dropped_flag, overrun_flag};
       ADDRESS_BLOCK_CYCLES: read_value = {16'd0, longest_block};
       ADDRESS_BLOCK_COUNT:  read_value = block_count;
       ADDRESS_REPORT_COUNT: read_value = report_count;
diff -ruN a/rtl/bpd_seq.sv b/rtl/bpd_seq.sv
--- a/rtl/bpd_seq.sv
+++ b/rtl/bpd_seq.sv
@@ -59,7 +59,8 @@
   output logic [15:0]                          block_cycles,
   output logic                                 block_skipped,
   output logic [31:0]                          block_time,
-  output logic                                 block_time_valid
+  output logic                                 block_time_valid,
+  output logic                                 pilot_mixing
 );
 
   typedef enum logic [2:0] {
@@ -476,6 +477,23 @@
 
   assign pilot_rd_en = pilot_read_q && !pilot_rd_stall;
 
+  // Track the block's pilot reads
+  // The window opens with the block's first pilot read and closes once channel 1's last read is taken,
+  // which is the first cycle after the product phase with no read request left.
+  logic pilot_window;
+  logic pilot_window_close;
+
+  assign pilot_window_close = channel && !pilot_read_q && phase != PHASE_PRODUCT;
+  assign pilot_mixing = pilot_window && !pilot_window_close;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pilot_window <= 1'b0;
+    end else begin
+      pilot_window <= pilot_rd_en || pilot_mixing;
+    end
+  end
+
   // Follow the bank read latency
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/mesa_bpd.sv b/rtl/mesa_bpd.sv
--- a/rtl/mesa_bpd.sv
+++ b/rtl/mesa_bpd.sv
@@ -87,6 +87,7 @@
   logic        block_done;
   logic [15:0] block_cycles;
   logic        block_skipped;
+  logic        pilot_mixing;
   logic        report_queued;
   logic        report_dropped;
   logic        resp_valid;
@@ -128,6 +129,7 @@
     .block_skipped      (block_skipped),
     .report_queued      (report_queued),
     .report_dropped     (report_dropped),
+    .pilot_mixing       (pilot_mixing),
     .resp_valid         (resp_valid),
     .resp_data          (resp_data)
   );
@@ -275,7 +277,8 @@
     .block_cycles       (block_cycles),
     .block_skipped      (block_skipped),
     .block_time         (block_time),
-    .block_time_valid   (block_time_valid)
+    .block_time_valid   (block_time_valid),
+    .pilot_mixing       (pilot_mixing)
   );
 
   // Butterfly lanes
diff -ruN a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -20,6 +20,7 @@
     9_stitch {band {46.5 51.0} legal 1 stitched 1 spares 0}
     9_spares {band {46.5 51.0} legal 1 stitched 1 spares 1}
     14_final {band {50.0 54.0} legal 1 stitched 1 spares 1}
+    16_c     {band {50.0 54.0} legal 1 stitched 1 spares 1}
 }
 if {![dict exists $stages $stage]} {
     puts "check_floorplan: no targets for checkpoint $stage ([join [dict keys $stages] {, }])"
@@ -442,6 +443,58 @@
     result [expr {$share >= 0.8 && $share <= 1.3}] [format "spare gates and flops %.2f%% of %d instances (0.8 to 1.3%%)" $share $base_count]
     result [expr {$area_share <= 1.5}] [format "spare area %.0f um2, %.2f%% of the cell area (at most 1.5%%)" $spare_area $area_share]
 
+    # Read the spares that a metal-only change has put to use
+    set used {}
+    if {[info exists ::env(SPARES_USED)]} {
+        if {![file readable $::env(SPARES_USED)]} {
+            puts "check_floorplan: no connection file $::env(SPARES_USED)"
+            exit 1
+        }
+        set channel [open $::env(SPARES_USED)]
+        while {[gets $channel line] >= 0} {
+            if {[lindex $line 0] eq "connect" && [string match spare_* [lindex $line 1]]} {
+                dict set used [lindex $line 1] 1
+            }
+        }
+        close $channel
+        if {[dict size $used] == 0} {
+            puts "check_floorplan: $::env(SPARES_USED) names no spare"
+            exit 1
+        }
+    }
+
+    # Report the spares used by master and the spares left in each cluster
+    if {[dict size $used] > 0} {
+        set used_by_master {}
+        set unknown {}
+        dict for {name flag} $used {
+            if {![regexp {^spare_(\d+)_(.+)$} $name -> cluster kind] || ![dict exists $clusters $cluster $kind]} {
+                lappend unknown $name
+                continue
+            }
+            dict incr used_by_master [[[dict get $clusters $cluster $kind] getMaster] getName]
+        }
+        result [expr {[llength $unknown] == 0}] "every used spare in a cluster ([llength $unknown] not) [lrange $unknown 0 3]"
+        dict for {master count} $used_by_master {
+            puts "        used $master: $count"
+        }
+        dict for {cluster members} $clusters {
+            set left 0
+            set gates_used {}
+            dict for {kind inst} $members {
+                if {[string match tie_* $kind]} continue
+                if {[dict exists $used [$inst getName]]} {
+                    lappend gates_used $kind
+                } else {
+                    incr left
+                }
+            }
+            if {[llength $gates_used] > 0} {
+                puts "        cluster $cluster: used [join $gates_used {, }], $left of [expr {[dict size $mix] - 4}] left"
+            }
+        }
+    }
+
     # Held in place, gates and ties dont_touch, inputs tied by their own cluster, outputs open
     set loose {}
     set touchable {}
@@ -454,6 +507,7 @@
             if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED}} {
                 lappend loose $name
             }
+            if {[dict exists $used $name]} continue
             set sequential [[$inst getMaster] isSequential]
             if {!$sequential && ![$inst isDoNotTouch]} {
                 lappend touchable $name
@@ -492,8 +546,8 @@
     }
     result [expr {[llength $loose] == 0}] "every spare held in place ([llength $loose] not) [lrange $loose 0 3]"
     result [expr {[llength $touchable] == 0}] "every spare gate and tie cell dont_touch ([llength $touchable] not) [lrange $touchable 0 3]"
-    result [expr {[llength $untied] == 0}] "every spare input tied by its cluster, reset high, the rest low ([llength $untied] not) [lrange $untied 0 3]"
-    result [expr {[llength $driven] == 0}] "every spare output open ([llength $driven] connected) [lrange $driven 0 3]"
+    result [expr {[llength $untied] == 0}] "every unused spare input tied by its cluster, reset high, the rest low ([llength $untied] not) [lrange $untied 0 3]"
+    result [expr {[llength $driven] == 0}] "every unused spare output open ([llength $driven] connected) [lrange $driven 0 3]"
     result [expr {[llength $unclocked] == 0}] "every spare flop on clk_core or its tree ([llength $unclocked] not) [lrange $unclocked 0 3]"
 
     # Reach from every flop of the design to the nearest cluster centre, route length
diff -ruN a/tb/mesa_bpd_tb.sv b/tb/mesa_bpd_tb.sv
--- a/tb/mesa_bpd_tb.sv
+++ b/tb/mesa_bpd_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [191:0] ExpectedEnd = '1;
   localparam logic [63:0] UnloadedLine = 64'h0002_0000_0000_000F;
   localparam logic [191:0] UnloadedExpected = {32'hFFFF_FFFF, 160'h0};
+  localparam string CaseFolder = "build/c/cases/";
 
   typedef enum logic [1:0] {ReadyHigh, ReadyRandom, ReadyHold} ready_mode_t;
 
@@ -543,8 +544,8 @@
     int unsigned line;
     logic [63:0] word;
 
-    stimulus_file = {"tests/cases/", test_name, ".in.hex"};
-    expected_file = {"tests/cases/", test_name, ".exp.hex"};
+    stimulus_file = {CaseFolder, test_name, ".in.hex"};
+    expected_file = {CaseFolder, test_name, ".exp.hex"};
     // Fill both memories with words that no file holds, to find a missing end line
     foreach (stimulus[k]) stimulus[k] = UnloadedLine;
     foreach (expected[k]) expected[k] = UnloadedExpected;
