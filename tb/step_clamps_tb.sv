`timescale 1ns/1ps

module step_clamps_tb;

  localparam real CORE_HALF_PERIOD = 6.0;
  localparam real PORT_HALF_PERIOD = 25.0;
  localparam int BASE_DELAY = 4;
  localparam int SCAN_FRAMES = 6;
  localparam int COUNT_CYCLES = 20;
  localparam int SWEEP_STEPS = 90;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] REG_BASE_DELAY = 16'h0003;
  localparam logic [15:0] COEF_STEP = 16'h0005;
  localparam logic [15:0] STEP_CLAMPS = 16'h0016;
  localparam logic [15:0] COEF_BASE = 16'h0020;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic        sample_in_valid = 1'b0;
  logic        sample_in_ready;
  logic [63:0] sample_in_data = '0;
  logic        sample_in_frame_start = 1'b0;
  logic        sample_in_scan_start = 1'b0;
  logic        ghost_in_ready;
  logic        sample_out_valid;
  logic [63:0] sample_out_data;
  logic        sample_out_frame_start;
  logic        sample_out_scan_start;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  always #(CORE_HALF_PERIOD) clk = ~clk;
  initial begin
    #(7.3);
    forever #(PORT_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  jsc dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reg_clk                (reg_clk),
    .reg_rst_n              (reg_rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (8'd0),
    .scan_out               (scan_out),
    .sample_in_valid        (sample_in_valid),
    .sample_in_ready        (sample_in_ready),
    .sample_in_data         (sample_in_data),
    .sample_in_frame_start  (sample_in_frame_start),
    .sample_in_scan_start   (sample_in_scan_start),
    .metrology_valid        (1'b0),
    .metrology_data         (32'd0),
    .ghost_in_valid         (1'b0),
    .ghost_in_ready         (ghost_in_ready),
    .ghost_in_data          (64'd0),
    .ghost_in_last          (1'b0),
    .sample_out_valid       (sample_out_valid),
    .sample_out_ready       (1'b1),
    .sample_out_data        (sample_out_data),
    .sample_out_frame_start (sample_out_frame_start),
    .sample_out_scan_start  (sample_out_scan_start),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .reg_ack                (reg_ack)
  );

  // counter inside the timing model
  wire        counter_clear = dut.u_timing.u_step_clamps.clear;
  wire        counter_increment = dut.u_timing.u_step_clamps.increment;
  wire [31:0] counter_value = dut.u_timing.u_step_clamps.count;

  int unsigned cycle = 0;
  int unsigned switch_cycle = 0;
  int unsigned clear_cycle = 0;
  int unsigned frame_count = 0;
  bit clear_seen = 0;
  bit meeting_seen = 0;
  int increments = 0;
  int increments_after_clear = 0;
  int late_increments = 0;
  int errors = 0;
  event scan_accepted;

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // register port host
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int unsigned waited;
    @(posedge reg_clk);
    #(1.3);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) $fatal(1, "no reg_ack for address %04h", addr);
    end while (!reg_ack);
    rdata = reg_rdata;
    #(1.3);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    access(1'b0, addr, '0, data);
    if (data !== want) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, data, want));
  endtask

  // frames at full rate, a scan start on the first
  task automatic scan(input int frames);
    for (int k = 0; k < frames; k++) begin
      for (int b = 0; b < 12; b++) begin
        sample_in_valid = 1'b1;
        sample_in_data = {4{16'(frame_count * 12 + b)}};
        sample_in_frame_start = b == 0;
        sample_in_scan_start = b == 0 && k == 0;
        do @(posedge clk); while (!sample_in_ready);
        #(2.4);
        if (b == 0 && k == BASE_DELAY - 2) switch_cycle = cycle;
        if (b == 0 && k == 0) ->scan_accepted;
      end
      frame_count++;
    end
    sample_in_valid = 1'b0;
    sample_in_frame_start = 1'b0;
    sample_in_scan_start = 1'b0;
    repeat (COUNT_CYCLES + 4) @(posedge clk);
  endtask

  // counter monitor
  // strobes and count are taken at the edge, the result 0.1 ns after it
  logic [31:0] previous_value;
  logic        clear_now;
  logic        increment_now;
  always @(posedge clk) begin
    cycle++;
    previous_value = counter_value;
    clear_now = counter_clear;
    increment_now = counter_increment;
    #(0.1);
    if (rst_n) begin
      if (increment_now) begin
        increments++;
        if (cycle - switch_cycle > COUNT_CYCLES) late_increments++;
      end
      if (clear_now) begin
        clear_seen = 1;
        clear_cycle = cycle;
        increments_after_clear = 0;
        if (increment_now) begin
          meeting_seen = 1;
          $display("clear and increment met at cycle %0d, %0d cycles after the switch", cycle,
                   cycle - switch_cycle);
        end
        if (counter_value !== '0) fail($sformatf("counter holds %08h after a clear", counter_value));
      end else if (increment_now) begin
        increments_after_clear++;
        if (counter_value !== (previous_value == COUNT_MAX ? COUNT_MAX : previous_value + 1))
          fail($sformatf("counter went from %08h to %08h on an increment", previous_value, counter_value));
      end else if (counter_value !== previous_value) begin
        fail($sformatf("counter went from %08h to %08h with no event", previous_value, counter_value));
      end
    end
  end

  initial begin
    logic [31:0] value;
    int meetings;
    int attempts;
    real delay;

    // resets, then a set that moves every coefficient with COEF_STEP = 0
    #(1.0);
    #(250.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    expect_register(ID, 32'h4A53_0104, "identity");
    write_register(REG_BASE_DELAY, BASE_DELAY);
    write_register(COEF_STEP, 0);
    for (int index = 0; index < 16; index++) write_register(COEF_BASE + 16'(index), 32'(index + 1));

    // one scan start counts all sixteen within the counting window
    increments = 0;
    late_increments = 0;
    scan(SCAN_FRAMES);
    if (increments != 16) fail($sformatf("%0d increments at a scan start, expected 16", increments));
    if (late_increments != 0) fail($sformatf("%0d increments later than %0d cycles", late_increments, COUNT_CYCLES));
    expect_register(STEP_CLAMPS, 16, "one scan start");

    // saturation from a deposit a few counts below the top
    @(negedge clk);
    force dut.u_timing.u_step_clamps.count = COUNT_MAX - 5;
    @(negedge clk);
    release dut.u_timing.u_step_clamps.count;
    expect_register(STEP_CLAMPS, COUNT_MAX - 5, "deposit");
    scan(SCAN_FRAMES);
    expect_register(STEP_CLAMPS, COUNT_MAX, "saturation");
    scan(SCAN_FRAMES);
    expect_register(STEP_CLAMPS, COUNT_MAX, "held at saturation");
    if (counter_value !== COUNT_MAX) fail($sformatf("counter holds %08h after saturation", counter_value));
    write_register(STEP_CLAMPS, 32'h5A5A_5A5A);
    expect_register(STEP_CLAMPS, 0, "clear after saturation");

    // sweep a clear across the counting window until it meets an increment
    meetings = 0;
    attempts = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      attempts++;
      delay = 140.0 + 4.7 * step;
      clear_seen = 0;
      meeting_seen = 0;
      // a few idle cycles shift reg_clk against the scan, so the clear lands on every cycle of the window
      repeat (step % 5) @(posedge clk);
      #(2.4);
      fork
        scan(SCAN_FRAMES);
        begin
          @(scan_accepted);
          #(delay);
          write_register(STEP_CLAMPS, 32'(step));
        end
      join
      access(1'b0, STEP_CLAMPS, '0, value);
      if (!clear_seen) fail("the clear never reached the counter");
      if (value !== counter_value) fail($sformatf("read %08h, counter holds %08h", value, counter_value));
      if (value !== 32'(increments_after_clear))
        fail($sformatf("read %08h, %0d increments after the clear", value, increments_after_clear));
      if (meeting_seen) meetings++;
      $display("clear %0d cycles after the switch%s, read %0d", int'(clear_cycle) - int'(switch_cycle),
               meeting_seen ? " with an increment" : "", value);
    end
    $display("%0d clears swept, %0d met an increment", attempts, meetings);
    if (meetings == 0) fail("no clear met an increment");

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("STEP_CLAMPS BENCH PASS");
    $finish;
  end

endmodule
