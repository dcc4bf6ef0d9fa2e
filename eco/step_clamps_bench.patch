diff --git a/design.json b/design.json
index e72c215..f73026e 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=offsets +seed=1",
       "+test=metrology +seed=1",
       "+test=sync +seed=1",
-      "+test=registers +seed=1"
+      "+test=registers +seed=1",
+      "+test=stepclamps +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/jsc_model.py b/model/jsc_model.py
index c47f475..85dd61f 100644
--- a/model/jsc_model.py
+++ b/model/jsc_model.py
@@ -142,7 +142,10 @@ class JscModel:
         step = self.coef_step
         limit = self.coef_limit
         for index in range(16):
-            change = min(max(self.staged[index] - self.active[index], -step), step)
+            difference = self.staged[index] - self.active[index]
+            if abs(difference) > step:
+                self._count("STEP_CLAMPS")
+            change = min(max(difference, -step), step)
             self.active[index] = min(max(self.active[index] + change, -limit), limit)
 
         pending = self.metrology_frontend.take_pending()
diff --git a/model/registers.py b/model/registers.py
index 6f9edcf..95beb86 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -20,13 +20,14 @@ GHOST_DISCARDS = 0x0012
 FIT_COUNT = 0x0013
 FIT_SKIPS = 0x0014
 PHASE = 0x0015
+STEP_CLAMPS = 0x0016
 COEF_BASE = 0x0020
 ACTIVE_BASE = 0x0030
 SHEAR_BASE = 0x0040
 TEMPLATE_BASE = 0x0100
 BINS_BASE = 0x0200
 
-ID_VALUE = 0x4A530103
+ID_VALUE = 0x4A530104
 
 COUNTERS = {
     CLAMP_COUNT: "CLAMP_COUNT",
@@ -34,6 +35,7 @@ COUNTERS = {
     GHOST_DISCARDS: "GHOST_DISCARDS",
     FIT_COUNT: "FIT_COUNT",
     FIT_SKIPS: "FIT_SKIPS",
+    STEP_CLAMPS: "STEP_CLAMPS",
 }
 
 COUNTER_MAX = 0xFFFFFFFF
diff --git a/model/test_model.py b/model/test_model.py
index b95959f..aa52443 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -337,6 +337,104 @@ def test_step_and_limit_clamp():
     assert model.read(reg.coef_b(8)) == (-5000) & 0xFFFFFFFF
 
 
+def stage(model, values):
+    for index, value in values.items():
+        model.write(reg.COEF_BASE + index, value & 0xFFFF)
+
+
+def scan_starts(model, count, first=0, length=3):
+    """Scans of a few frames with D = 2, so that each switch is at the beat 0 of its own scan start."""
+    for number in range(count):
+        for offset in range(length):
+            run_frame(model, first + number * length + offset, scan=(offset == 0))
+    return first + count * length
+
+
+def test_step_clamps_counts_moves_beyond_step():
+    model = JscModel()
+    model.write(reg.BASE_DELAY, 2)
+    model.write(reg.COEF_STEP, 100)
+    stage(model, {0: 101, 1: 100, 2: -101, 3: -100, 4: 50, 5: -99, 6: -5000, 7: 0x7FFF})
+    k = scan_starts(model, 1)
+    assert model.read(reg.STEP_CLAMPS) == 4
+    assert model.active[:8] == [100, 100, -100, -100, 50, -99, -100, 100]
+
+    # the moves left over are within the step, the two far ones still limited
+    k = scan_starts(model, 1, k)
+    assert model.read(reg.STEP_CLAMPS) == 6
+    assert model.active[:8] == [101, 100, -101, -100, 50, -99, -200, 200]
+    stage(model, {0: 201, 2: -202})
+    scan_starts(model, 1, k)
+    assert model.read(reg.STEP_CLAMPS) == 9
+    assert model.active[0] == 201 and model.active[2] == -201
+
+
+def test_step_clamps_with_zero_step():
+    model = JscModel()
+    model.write(reg.BASE_DELAY, 2)
+    model.write(reg.COEF_STEP, 0)
+    stage(model, {3: 1, 9: -1, 15: 1000})
+    scan_starts(model, 3)
+    assert model.read(reg.STEP_CLAMPS) == 9
+    assert model.active == [0] * 16
+
+
+def test_step_clamps_ignore_the_limit_clamp():
+    model = JscModel()
+    model.write(reg.BASE_DELAY, 2)
+    model.write(reg.COEF_STEP, 0x7FFF)
+    model.write(reg.COEF_LIMIT, 100)
+    stage(model, {0: 500, 1: -32768, 2: 0x7FFF})
+    k = scan_starts(model, 1)
+    assert model.read(reg.STEP_CLAMPS) == 1
+    assert model.active[:3] == [100, -100, 100]
+
+    # a full-scale move is within a step of 0xFFFF
+    model.write(reg.COEF_LIMIT, 0x7FFF)
+    model.write(reg.COEF_STEP, 0xFFFF)
+    stage(model, {0: 0x7FFF, 1: 0x7FFF, 2: -0x7FFF})
+    k = scan_starts(model, 1, k)
+    stage(model, {0: -32768, 1: -32768, 2: 0x7FFF})
+    scan_starts(model, 1, k)
+    assert model.read(reg.STEP_CLAMPS) == 1
+    assert model.active[:3] == [-32767, -32767, 0x7FFF]
+
+
+def test_step_clamps_count_only_at_the_switch():
+    model = JscModel()
+    delay = 6
+    model.write(reg.BASE_DELAY, delay)
+    model.write(reg.COEF_STEP, 10)
+    stage(model, {5: 11, 6: -11, 7: 10})
+    for k in range(12):
+        run_frame(model, k)
+    assert model.read(reg.STEP_CLAMPS) == 0
+
+    scan = 12
+    for k in range(scan, scan + delay - 2):
+        run_frame(model, k, scan=(k == scan))
+        assert model.read(reg.STEP_CLAMPS) == 0
+    model.beat(0, True, False)
+    assert model.read(reg.STEP_CLAMPS) == 2
+
+
+def test_step_clamps_saturate_and_clear():
+    model = JscModel()
+    model.write(reg.BASE_DELAY, 2)
+    model.write(reg.COEF_STEP, 0)
+    stage(model, {0: 1, 1: 2, 2: 3})
+    model.counters["STEP_CLAMPS"] = 0xFFFFFFFE
+    k = scan_starts(model, 2)
+    assert model.read(reg.STEP_CLAMPS) == 0xFFFFFFFF
+
+    model.write(reg.STEP_CLAMPS, 0x1234)
+    assert model.read(reg.STEP_CLAMPS) == 0
+    k = scan_starts(model, 1, k)
+    assert model.read(reg.STEP_CLAMPS) == 3
+    model.reset_core()
+    assert model.read(reg.STEP_CLAMPS) == 0
+
+
 def test_switch_happens_two_frames_before_output_scan_start():
     model = JscModel()
     delay = 6
@@ -633,14 +731,14 @@ def test_gain_of_one_is_stored_as_half():
 def test_register_reset_values():
     model = JscModel()
     expected = {
-        reg.ID: 0x4A530103, reg.CONTROL: 0, reg.STATUS: 0, reg.BASE_DELAY: 32, reg.PHASE_STEP: 0,
+        reg.ID: 0x4A530104, reg.CONTROL: 0, reg.STATUS: 0, reg.BASE_DELAY: 32, reg.PHASE_STEP: 0,
         reg.COEF_STEP: 0x100, reg.COEF_LIMIT: 0x7FFF, reg.LOOP_GAIN: 0, reg.GHOST_SHIFT: 0,
         reg.ZPD_START: 0, reg.ZPD_FRAME: 0, reg.ZPD_MEASURED: 0, reg.I_OFFSET: 0, reg.Q_OFFSET: 0,
         reg.I_GAIN: 0x4000, reg.Q_GAIN: 0x4000, reg.PHASE: 0,
     }
     for address, value in expected.items():
         assert model.read(address) == value, hex(address)
-    for address in list(reg.COUNTERS) + list(range(0x20, 0x70)) + [0x16, 0x1F, 0x70, 0xFF, 0x400, 0xFFFF]:
+    for address in list(reg.COUNTERS) + list(range(0x20, 0x70)) + [0x17, 0x1F, 0x70, 0xFF, 0x400, 0xFFFF]:
         assert model.read(address) == 0, hex(address)
 
 
@@ -669,9 +767,9 @@ def test_register_fields_and_saturation():
     model.write(reg.coef_a(2), 0x12345)
     assert model.read(reg.coef_a(2)) == 0x2345
 
-    for address in (reg.ID, reg.STATUS, reg.ZPD_MEASURED, reg.PHASE, reg.active_a(1), 0x16, 0x500):
+    for address in (reg.ID, reg.STATUS, reg.ZPD_MEASURED, reg.PHASE, reg.active_a(1), 0x17, 0x500):
         model.write(address, 0xFFFFFFFF)
-    assert model.read(reg.ID) == 0x4A530103
+    assert model.read(reg.ID) == 0x4A530104
     assert model.read(reg.STATUS) == 0
     assert model.read(reg.PHASE) == 0
     assert model.read(reg.active_a(1)) == 0
diff --git a/tb/jsc_tb.sv b/tb/jsc_tb.sv
index 8e57946..49316e4 100644
--- a/tb/jsc_tb.sv
+++ b/tb/jsc_tb.sv
@@ -389,6 +389,9 @@ module jsc_tb;
 
   // setup
 
+  // a patched copy of the bench reads the cases generated beside it
+  string case_folder;
+
   task automatic read_plusargs();
     test_name = "workload";
     seed = 1;
@@ -396,6 +399,8 @@ module jsc_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    case_folder = "tests/cases";
+    void'($value$plusargs("cases=%s", case_folder));
     reg_period_ns = 50.0;
     reg_phase_ns = 7.31;
     drive_delay = period_ns * 0.2;
@@ -408,7 +413,7 @@ module jsc_tb;
 
   task automatic load_case();
     string base;
-    base = $sformatf("tests/cases/%s_%0d", test_name, seed);
+    base = $sformatf("%s/%s_%0d", case_folder, test_name, seed);
     for (int i = 0; i < OPS_DEPTH; i++) ops[i] = '0;
     for (int i = 0; i < OUT_DEPTH; i++) expected[i] = '0;
     for (int i = 0; i < BIN_DEPTH; i++) ghost_bins[i] = '0;
diff --git a/tb/step_clamps_tb.sv b/tb/step_clamps_tb.sv
new file mode 100644
index 0000000..7f4b672
--- /dev/null
+++ b/tb/step_clamps_tb.sv
@@ -0,0 +1,266 @@
+`timescale 1ns/1ps
+
+module step_clamps_tb;
+
+  localparam real CORE_HALF_PERIOD = 6.0;
+  localparam real PORT_HALF_PERIOD = 25.0;
+  localparam int BASE_DELAY = 4;
+  localparam int SCAN_FRAMES = 6;
+  localparam int COUNT_CYCLES = 20;
+  localparam int SWEEP_STEPS = 90;
+  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;
+
+  localparam logic [15:0] ID = 16'h0000;
+  localparam logic [15:0] REG_BASE_DELAY = 16'h0003;
+  localparam logic [15:0] COEF_STEP = 16'h0005;
+  localparam logic [15:0] STEP_CLAMPS = 16'h0016;
+  localparam logic [15:0] COEF_BASE = 16'h0020;
+
+  logic        clk = 1'b0;
+  logic        reg_clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        reg_rst_n = 1'b0;
+  logic [7:0]  scan_out;
+  logic        sample_in_valid = 1'b0;
+  logic        sample_in_ready;
+  logic [63:0] sample_in_data = '0;
+  logic        sample_in_frame_start = 1'b0;
+  logic        sample_in_scan_start = 1'b0;
+  logic        ghost_in_ready;
+  logic        sample_out_valid;
+  logic [63:0] sample_out_data;
+  logic        sample_out_frame_start;
+  logic        sample_out_scan_start;
+  logic        reg_req = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [15:0] reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic [31:0] reg_rdata;
+  logic        reg_ack;
+
+  always #(CORE_HALF_PERIOD) clk = ~clk;
+  initial begin
+    #(7.3);
+    forever #(PORT_HALF_PERIOD) reg_clk = ~reg_clk;
+  end
+
+  jsc dut (
+    .clk                    (clk),
+    .rst_n                  (rst_n),
+    .reg_clk                (reg_clk),
+    .reg_rst_n              (reg_rst_n),
+    .scan_en                (1'b0),
+    .test_mode              (1'b0),
+    .scan_in                (8'd0),
+    .scan_out               (scan_out),
+    .sample_in_valid        (sample_in_valid),
+    .sample_in_ready        (sample_in_ready),
+    .sample_in_data         (sample_in_data),
+    .sample_in_frame_start  (sample_in_frame_start),
+    .sample_in_scan_start   (sample_in_scan_start),
+    .metrology_valid        (1'b0),
+    .metrology_data         (32'd0),
+    .ghost_in_valid         (1'b0),
+    .ghost_in_ready         (ghost_in_ready),
+    .ghost_in_data          (64'd0),
+    .ghost_in_last          (1'b0),
+    .sample_out_valid       (sample_out_valid),
+    .sample_out_ready       (1'b1),
+    .sample_out_data        (sample_out_data),
+    .sample_out_frame_start (sample_out_frame_start),
+    .sample_out_scan_start  (sample_out_scan_start),
+    .reg_req                (reg_req),
+    .reg_write              (reg_write),
+    .reg_addr               (reg_addr),
+    .reg_wdata              (reg_wdata),
+    .reg_rdata              (reg_rdata),
+    .reg_ack                (reg_ack)
+  );
+
+  // counter inside the timing model
+  wire        counter_clear = dut.u_timing.u_step_clamps.clear;
+  wire        counter_increment = dut.u_timing.u_step_clamps.increment;
+  wire [31:0] counter_value = dut.u_timing.u_step_clamps.count;
+
+  int unsigned cycle = 0;
+  int unsigned switch_cycle = 0;
+  int unsigned clear_cycle = 0;
+  int unsigned frame_count = 0;
+  bit clear_seen = 0;
+  bit meeting_seen = 0;
+  int increments = 0;
+  int increments_after_clear = 0;
+  int late_increments = 0;
+  int errors = 0;
+  event scan_accepted;
+
+  task automatic fail(input string message);
+    errors++;
+    $error("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
+  endtask
+
+  // register port host
+  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                        output logic [31:0] rdata);
+    int unsigned waited;
+    @(posedge reg_clk);
+    #(1.3);
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    reg_req = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+      if (waited > 2000) $fatal(1, "no reg_ack for address %04h", addr);
+    end while (!reg_ack);
+    rdata = reg_rdata;
+    #(1.3);
+    reg_req = 1'b0;
+    do @(posedge reg_clk); while (reg_ack);
+  endtask
+
+  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
+    logic [31:0] unused;
+    access(1'b1, addr, wdata, unused);
+  endtask
+
+  task automatic expect_register(input logic [15:0] addr, input logic [31:0] want, input string what);
+    logic [31:0] data;
+    access(1'b0, addr, '0, data);
+    if (data !== want) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, data, want));
+  endtask
+
+  // frames at full rate, a scan start on the first
+  task automatic scan(input int frames);
+    for (int k = 0; k < frames; k++) begin
+      for (int b = 0; b < 12; b++) begin
+        sample_in_valid = 1'b1;
+        sample_in_data = {4{16'(frame_count * 12 + b)}};
+        sample_in_frame_start = b == 0;
+        sample_in_scan_start = b == 0 && k == 0;
+        do @(posedge clk); while (!sample_in_ready);
+        #(2.4);
+        if (b == 0 && k == BASE_DELAY - 2) switch_cycle = cycle;
+        if (b == 0 && k == 0) ->scan_accepted;
+      end
+      frame_count++;
+    end
+    sample_in_valid = 1'b0;
+    sample_in_frame_start = 1'b0;
+    sample_in_scan_start = 1'b0;
+    repeat (COUNT_CYCLES + 4) @(posedge clk);
+  endtask
+
+  // counter monitor
+  // strobes and count are taken at the edge, the result 0.1 ns after it
+  logic [31:0] previous_value;
+  logic        clear_now;
+  logic        increment_now;
+  always @(posedge clk) begin
+    cycle++;
+    previous_value = counter_value;
+    clear_now = counter_clear;
+    increment_now = counter_increment;
+    #(0.1);
+    if (rst_n) begin
+      if (increment_now) begin
+        increments++;
+        if (cycle - switch_cycle > COUNT_CYCLES) late_increments++;
+      end
+      if (clear_now) begin
+        clear_seen = 1;
+        clear_cycle = cycle;
+        increments_after_clear = 0;
+        if (increment_now) begin
+          meeting_seen = 1;
+          $display("clear and increment met at cycle %0d, %0d cycles after the switch", cycle,
+                   cycle - switch_cycle);
+        end
+        if (counter_value !== '0) fail($sformatf("counter holds %08h after a clear", counter_value));
+      end else if (increment_now) begin
+        increments_after_clear++;
+        if (counter_value !== (previous_value == COUNT_MAX ? COUNT_MAX : previous_value + 1))
+          fail($sformatf("counter went from %08h to %08h on an increment", previous_value, counter_value));
+      end else if (counter_value !== previous_value) begin
+        fail($sformatf("counter went from %08h to %08h with no event", previous_value, counter_value));
+      end
+    end
+  end
+
+  initial begin
+    logic [31:0] value;
+    int meetings;
+    int attempts;
+    real delay;
+
+    // resets, then a set that moves every coefficient with COEF_STEP = 0
+    #(1.0);
+    #(250.0);
+    rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    expect_register(ID, 32'h4A53_0104, "identity");
+    write_register(REG_BASE_DELAY, BASE_DELAY);
+    write_register(COEF_STEP, 0);
+    for (int index = 0; index < 16; index++) write_register(COEF_BASE + 16'(index), 32'(index + 1));
+
+    // one scan start counts all sixteen within the counting window
+    increments = 0;
+    late_increments = 0;
+    scan(SCAN_FRAMES);
+    if (increments != 16) fail($sformatf("%0d increments at a scan start, expected 16", increments));
+    if (late_increments != 0) fail($sformatf("%0d increments later than %0d cycles", late_increments, COUNT_CYCLES));
+    expect_register(STEP_CLAMPS, 16, "one scan start");
+
+    // saturation from a deposit a few counts below the top
+    @(negedge clk);
+    force dut.u_timing.u_step_clamps.count = COUNT_MAX - 5;
+    @(negedge clk);
+    release dut.u_timing.u_step_clamps.count;
+    expect_register(STEP_CLAMPS, COUNT_MAX - 5, "deposit");
+    scan(SCAN_FRAMES);
+    expect_register(STEP_CLAMPS, COUNT_MAX, "saturation");
+    scan(SCAN_FRAMES);
+    expect_register(STEP_CLAMPS, COUNT_MAX, "held at saturation");
+    if (counter_value !== COUNT_MAX) fail($sformatf("counter holds %08h after saturation", counter_value));
+    write_register(STEP_CLAMPS, 32'h5A5A_5A5A);
+    expect_register(STEP_CLAMPS, 0, "clear after saturation");
+
+    // sweep a clear across the counting window until it meets an increment
+    meetings = 0;
+    attempts = 0;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      attempts++;
+      delay = 140.0 + 4.7 * step;
+      clear_seen = 0;
+      meeting_seen = 0;
+      // a few idle cycles shift reg_clk against the scan, so the clear lands on every cycle of the window
+      repeat (step % 5) @(posedge clk);
+      #(2.4);
+      fork
+        scan(SCAN_FRAMES);
+        begin
+          @(scan_accepted);
+          #(delay);
+          write_register(STEP_CLAMPS, 32'(step));
+        end
+      join
+      access(1'b0, STEP_CLAMPS, '0, value);
+      if (!clear_seen) fail("the clear never reached the counter");
+      if (value !== counter_value) fail($sformatf("read %08h, counter holds %08h", value, counter_value));
+      if (value !== 32'(increments_after_clear))
+        fail($sformatf("read %08h, %0d increments after the clear", value, increments_after_clear));
+      if (meeting_seen) meetings++;
+      $display("clear %0d cycles after the switch%s, read %0d", int'(clear_cycle) - int'(switch_cycle),
+               meeting_seen ? " with an increment" : "", value);
+    end
+    $display("%0d clears swept, %0d met an increment", attempts, meetings);
+    if (meetings == 0) fail("no clear met an increment");
+
+    if (errors != 0) $fatal(1, "%0d errors", errors);
+    $display("STEP_CLAMPS BENCH PASS");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index d7ce8fa..9a3355c 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -80,7 +80,8 @@ GHOST_DISCARDS = 0x0012
 FIT_COUNT = 0x0013
 FIT_SKIPS = 0x0014
 PHASE = 0x0015
-COUNTERS = (CLAMP_COUNT, FRAME_ERRORS, GHOST_DISCARDS, FIT_COUNT, FIT_SKIPS)
+STEP_CLAMPS = 0x0016
+COUNTERS = (CLAMP_COUNT, FRAME_ERRORS, GHOST_DISCARDS, FIT_COUNT, FIT_SKIPS, STEP_CLAMPS)
 
 WINDOW_VALID = 1 << 1
 SCAN_ACTIVE = 1 << 2
@@ -185,8 +186,8 @@ class Case:
     def read_either(self, addr, first, second, mask=0xFFFFFFFF):
         self.op(OP_READ, EITHER, addr, first, (second << 32) | mask)
 
-    def read_range(self, addr, low, high):
-        self.op(OP_READ, RANGE, addr, low, (high << 32) | 0xFFFFFFFF)
+    def read_range(self, addr, low, high, background=False):
+        self.op(OP_READ, RANGE | (BACKGROUND if background else 0), addr, low, (high << 32) | 0xFFFFFFFF)
 
     def read_after_reset(self, addr, acked_value, pending_value, either=False):
         flags = COND | (COND_EITHER if either else 0)
@@ -426,7 +427,7 @@ def final_reads(case):
     case.idle(60)
     case.read_status()
     case.read_clamps()
-    for addr in (FRAME_ERRORS, GHOST_DISCARDS, FIT_COUNT, FIT_SKIPS, ZPD_FRAME, ZPD_MEASURED, PHASE):
+    for addr in (FRAME_ERRORS, GHOST_DISCARDS, FIT_COUNT, FIT_SKIPS, STEP_CLAMPS, ZPD_FRAME, ZPD_MEASURED, PHASE):
         case.read(addr)
     for h in range(1, 9):
         case.read(active(h, 0))
@@ -1184,7 +1185,7 @@ def test_registers(case):
              ZPD_FRAME, ZPD_MEASURED, I_OFFSET, Q_OFFSET, I_GAIN, Q_GAIN, *COUNTERS, PHASE]
     arrays = [coef(h, p) for h in range(1, 9) for p in (0, 1)] + [active(h, p) for h in range(1, 9) for p in (0, 1)]
     arrays += [shear(c) for c in range(48)]
-    unmapped = [0x0016, 0x001F, 0x0070, 0x00FF, 0x0400, 0x1000, 0x8000, 0xFFFF]
+    unmapped = [0x0017, 0x001F, 0x0070, 0x00FF, 0x0400, 0x1000, 0x8000, 0xFFFF]
 
     # reset values
     for addr in plain + arrays + unmapped:
@@ -1235,6 +1236,8 @@ def test_registers(case):
     case.write(LOOP_GAIN, 0x1000)
     case.ghost_set(random_bins(rng, 256), fit=True)
     case.read(FIT_COUNT)
+    # a full-scale negative move is one more than the largest step
+    case.write(coef(4, 1), 0x8000)
     dropped_beats(case, rng, 3)
     run_scans(case, signal, [36, 40])
     case.beat(pack_beat([1, 2, 3, 4]), True, False)
@@ -1252,6 +1255,191 @@ def test_registers(case):
     case.read(ID)
 
 
+def stepclamps_scan(case, signal, length, hooks=None):
+    """One scan at full rate; hooks run before the beat (frame offset, beat) is sent."""
+    hooks = hooks or {}
+    start = case.frame + 1
+    for k in range(start, start + length):
+        samples = signal.frame(k)
+        for b in range(12):
+            if (k - start, b) in hooks:
+                hooks[(k - start, b)]()
+            case.beat(pack_beat(samples[4 * b:4 * b + 4]), b == 0, b == 0 and k == start)
+        case.frame += 1
+    case.scan_frames.append(start)
+
+
+def stage_set(case, values):
+    for index, value in values.items():
+        case.write(0x0020 + index, u16(value))
+
+
+def signed_active(case, index):
+    value = case.model.read(0x0030 + index)
+    return value - (1 << 32) if value >> 31 else value
+
+
+def test_stepclamps(case):
+    rng = case.rng
+    signal = Signal(rng, amplitude=9000)
+    counts = []
+    delay = 4
+    switch = delay - 2
+
+    def setup():
+        case.write(BASE_DELAY, delay)
+        case.write(PHASE_STEP, rng.randrange(1 << 24))
+        for channel in range(48):
+            case.write(shear(channel), u16(rng.randint(-200, 200)))
+
+    def scan(length=5, hooks=None):
+        before = case.model.read(STEP_CLAMPS)
+        stepclamps_scan(case, signal, length, hooks)
+        counts.append(case.model.read(STEP_CLAMPS) - before)
+
+    def between(reads=(STEP_CLAMPS,)):
+        for addr in reads:
+            case.read(addr)
+
+    def near_step(step, index):
+        base = signed_active(case, index)
+        offset = rng.choice((step + 1, step, max(step - 1, 0), step + rng.randint(2, 400), rng.randint(0, step)))
+        return max(-32768, min(32767, base + rng.choice((-1, 1)) * offset))
+
+    case.mode(gap=0, stall=0)
+    case.read(ID)
+    case.read(STEP_CLAMPS)
+    setup()
+
+    # no staged change, then moves on both sides of the step
+    scan()
+    between()
+    case.write(COEF_STEP, 0x0100)
+    stage_set(case, {0: 0x101, 1: -0x101, 2: 0x100, 3: -0x100, 4: 0xFF, 5: -0xFF, 6: 0x2345, 7: -0x3000})
+    scan()
+    between()
+    scan()
+    between([STEP_CLAMPS] + [0x0030 + index for index in range(8)])
+
+    # no count without an output scan start
+    stage_set(case, {8: 0x1000, 9: -0x1000})
+    run_scans(case, signal, [6], first_scan=False)
+    between([STEP_CLAMPS, active(5, 0)])
+    scan()
+    between()
+
+    # COEF_STEP = 0: every difference counts, nothing moves
+    case.write(COEF_STEP, 0)
+    stage_set(case, {index: signed_active(case, index) + rng.choice((-2, -1, 0, 1, 2)) for index in range(16)})
+    for _ in range(2):
+        scan()
+        between([STEP_CLAMPS, active(1, 0), active(1, 1)])
+
+    # large steps, full scale both ways, one harmonic at a time to keep tau in range
+    for step, values in ((0x7FFF, {0: -32768, 1: 32767}), (0xFFFF, {0: 32767, 1: -32768}),
+                         (0xFFFF, {0: -32768, 1: 32767}), (0x8000, {0: 32767, 1: -2}), (0x8000, {0: -1, 1: 0})):
+        case.write(COEF_STEP, step)
+        stage_set(case, {index: 0 for index in range(2, 16)})
+        stage_set(case, values)
+        scan()
+        between([STEP_CLAMPS, active(1, 0), active(1, 1)])
+    stage_set(case, {0: 0, 1: 0})
+    case.write(COEF_STEP, 0x7FFF)
+    scan()
+
+    # the limit clamp alone does not count
+    case.write(COEF_STEP, 0x0200)
+    case.write(COEF_LIMIT, 0x0080)
+    stage_set(case, {0: 0x0150, 1: -0x0200, 2: 0x0201, 3: -0x0201})
+    scan()
+    between([STEP_CLAMPS, active(1, 0), active(2, 0)])
+    case.write(COEF_LIMIT, 0x7FFF)
+
+    # a clear between scans
+    case.write(STEP_CLAMPS, rng.getrandbits(32))
+    between()
+
+    # random sets close to the step
+    for step in (0x0001, 0x0040, 0x0100, 0x0100, 0x0400, 0x1000):
+        case.write(COEF_STEP, step)
+        stage_set(case, {index: near_step(step, index) for index in range(16)})
+        scan(length=rng.randint(4, 7))
+        between()
+
+    # clears and reads racing the counting window, sent a few beats either side of the switch point
+    for frame, beat, kind in ((switch - 1, 3, "clear"), (switch - 1, 6, "clear"), (switch - 1, 9, "clear"),
+                              (switch, 0, "clear"), (switch, 3, "clear"), (switch, 6, "clear"),
+                              (switch, 9, "clear"), (switch - 1, 8, "read"), (switch, 0, "read"),
+                              (switch, 4, "read")):
+        case.write(COEF_STEP, 0)
+        stage_set(case, {index: signed_active(case, index) + rng.choice((-3, 3)) for index in range(16)})
+        before = case.model.read(STEP_CLAMPS)
+
+        def race():
+            if kind == "clear":
+                case.write(STEP_CLAMPS, rng.getrandbits(32), background=True, model=False)
+            else:
+                case.read_range(STEP_CLAMPS, before, before + 16, background=True)
+
+        scan(hooks={(frame, beat): race})
+        case.sync()
+        case.idle(24)
+        if kind == "clear":
+            case.read_range(STEP_CLAMPS, 0, counts[-1])
+            case.write(STEP_CLAMPS, 0)
+        between()
+
+    # first access after each kind of reset, with a count standing
+    for number, kind in enumerate((CORE, REGISTER, BOTH, CORE, REGISTER, BOTH)):
+        case.mark(500 + number)
+        case.write(COEF_STEP, 0)
+        stage_set(case, {index: signed_active(case, index) + 1 for index in range(0, 16, 3)})
+        scan()
+        between()
+        case.reset(kind, AFTER_CYCLES, rng.randint(0, 40), MIN_RESET_PS + rng.randrange(200_000))
+        case.reset_wait()
+        if kind != REGISTER:
+            case.core_reset_model()
+        order = (STEP_CLAMPS, ID) if number < 3 else (ID, STEP_CLAMPS)
+        for addr in order:
+            first_access(case, addr)
+        case.sync()
+        if kind != REGISTER:
+            setup()
+
+    # core reset while the update counts
+    for number, edges in enumerate((5, 12)):
+        case.mark(600 + number)
+        case.write(COEF_STEP, 0)
+        stage_set(case, {index: 0x0100 + index for index in range(16)})
+        scan(length=delay)
+        between()
+
+        # frames from the switch on are fillers, which the testbench drops once the reset has fired
+        start = case.frame + 1
+        for k in range(start, start + switch + 3):
+            if k == start + switch:
+                case.reset(CORE, AFTER_CYCLES, edges, MIN_RESET_PS)
+            case.frame_beats(signal.frame(k), scan_start=k == start, filler=k >= start + switch)
+        case.reset_wait()
+        case.core_reset_model()
+        first_access(case, STEP_CLAMPS)
+        first_access(case, ID)
+        case.sync()
+        setup()
+        scan()
+        between([STEP_CLAMPS] + [0x0030 + index for index in range(16)])
+        case.write(COEF_STEP, 0)
+        stage_set(case, {index: 0x0010 for index in range(0, 16, 2)})
+        scan()
+        scan()
+        between()
+
+    case.drain()
+    final_reads(case)
+    print(f"  step clamps counted at each scan start: {counts}")
+
+
 TESTS = {
     "workload": (test_workload, [1]),
     "backpressure": (test_backpressure, [1]),
@@ -1262,6 +1450,7 @@ TESTS = {
     "metrology": (test_metrology, [1]),
     "sync": (test_sync, [1]),
     "registers": (test_registers, [1]),
+    "stepclamps": (test_stepclamps, [1]),
 }
 
 
