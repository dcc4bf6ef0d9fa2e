package sram_collisions;
  int count [string];
endpackage

// sram macro models
// These stand in for the kit's models, which answer a read of the word being written at the same edge with the
// old word. The macro leaves that read undefined, so this model gives random bits that match neither word.
module sram_1rw1r_model #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [3:0]            wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [31:0]           din0,
  output logic [31:0]           dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [31:0]           dout1
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int READ_DELAY = 3;
  localparam int HOLD_DELAY = 1;

  logic [31:0] memory [1 << ADDR_WIDTH];
  logic csb0_reg;
  logic web0_reg;
  logic [3:0] wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [31:0] din0_reg;
  logic csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;
  bit collision;
  logic [31:0] old_word;
  logic [31:0] new_word;
  string name;

  function automatic logic [31:0] noise(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] word;
    do word = $urandom; while (word == first || word == second);
    return word;
  endfunction

  // counted under the macro instance, one level up
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
    sram_collisions::count[name] = 0;
  end

  // inputs are registered at the rising edge
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(HOLD_DELAY) dout0 = 'x;
  end

  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    collision = !csb1 && !csb0 && !web0 && addr1 == addr0;
    if (collision) begin
      sram_collisions::count[name]++;
      old_word = memory[addr1];
      new_word = din0;
    end
    #(HOLD_DELAY) dout1 = 'x;
  end

  // write and reads after the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (wmask0_reg[byte_index]) memory[addr0_reg][8 * byte_index +: 8] = din0_reg[8 * byte_index +: 8];
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) dout0 <= #(READ_DELAY) memory[addr0_reg];
  end

  always @(negedge clk1) begin
    if (!csb1_reg) dout1 <= #(READ_DELAY) (collision ? noise(old_word, new_word) : memory[addr1_reg]);
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  sram_1rw1r_model #(.ADDR_WIDTH(9)) u_model (.*);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
  sram_1rw1r_model #(.ADDR_WIDTH(8)) u_model (.*);
endmodule

module jsc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OPS_DEPTH = 65536;
  localparam int OUT_DEPTH = 32768;
  localparam int BIN_DEPTH = 16384;
  localparam int CAPACITY = 17;
  localparam int LATENCY = 13;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int STALL_LIMIT_CYCLES = 30000;
  localparam int ACK_LIMIT_CYCLES = 2000;
  localparam int FIT_POLL_LIMIT = 200;
  localparam logic [31:0] CASE_MAGIC = 32'h4A53_4331;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_BEAT = 8'h02;
  localparam logic [7:0] OP_METRO = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_REG_SYNC = 8'h06;
  localparam logic [7:0] OP_GHOST_GO = 8'h07;
  localparam logic [7:0] OP_GHOST_WAIT = 8'h08;
  localparam logic [7:0] OP_WAIT_FIT = 8'h09;
  localparam logic [7:0] OP_IDLE = 8'h0a;
  localparam logic [7:0] OP_DRAIN = 8'h0b;
  localparam logic [7:0] OP_RESET = 8'h0c;
  localparam logic [7:0] OP_RESET_WAIT = 8'h0d;
  localparam logic [7:0] OP_MARK = 8'h0e;
  localparam logic [7:0] OP_MODE = 8'h0f;
  localparam logic [7:0] OP_STALL = 8'h10;
  localparam logic [7:0] OP_TEST_MODE = 8'h11;

  // beat flags
  localparam int F_FRAME_START = 0;
  localparam int F_SCAN_START = 1;
  localparam int F_PRODUCES = 2;
  localparam int F_METRO = 3;
  localparam int F_FILLER = 4;
  localparam int F_TIGHT = 5;
  // register flags
  localparam int F_BACKGROUND = 8;
  localparam int F_EITHER = 10;
  localparam int F_RANGE = 11;
  localparam int F_FIT_HOLD = 12;
  localparam int F_COND = 13;
  localparam int F_COND_EITHER = 14;
  localparam int F_TRACKED = 15;
  localparam int F_CHASE = 16;
  // stall flags
  localparam int F_CHECK_FILL = 0;

  localparam logic [15:0] ADDR_STATUS = 16'h0002;

  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  real drive_delay;
  real reg_drive_delay;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic sample_in_valid;
  logic sample_in_ready;
  logic [63:0] sample_in_data;
  logic sample_in_frame_start;
  logic sample_in_scan_start;
  logic metrology_valid;
  logic [31:0] metrology_data;
  logic ghost_in_valid;
  logic ghost_in_ready;
  logic [63:0] ghost_in_data;
  logic ghost_in_last;
  logic sample_out_valid;
  logic sample_out_ready;
  logic [63:0] sample_out_data;
  logic sample_out_frame_start;
  logic sample_out_scan_start;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;

  jsc dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reg_clk                (reg_clk),
    .reg_rst_n              (reg_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .sample_in_valid        (sample_in_valid),
    .sample_in_ready        (sample_in_ready),
    .sample_in_data         (sample_in_data),
    .sample_in_frame_start  (sample_in_frame_start),
    .sample_in_scan_start   (sample_in_scan_start),
    .metrology_valid        (metrology_valid),
    .metrology_data         (metrology_data),
    .ghost_in_valid         (ghost_in_valid),
    .ghost_in_ready         (ghost_in_ready),
    .ghost_in_data          (ghost_in_data),
    .ghost_in_last          (ghost_in_last),
    .sample_out_valid       (sample_out_valid),
    .sample_out_ready       (sample_out_ready),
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

  // case files
  logic [159:0] ops [OPS_DEPTH];
  logic [79:0] expected [OUT_DEPTH];
  logic [79:0] ghost_bins [BIN_DEPTH];
  int op_count;
  int out_count;
  int bin_count;

  // random streams
  localparam int RNG_MAIN = 0;
  localparam int RNG_REG = 1;
  localparam int RNG_GHOST = 2;
  localparam int RNG_OUT = 3;
  localparam int RNG_RESET = 4;
  int unsigned rng_state [5];

  function automatic int unsigned random_below(int stream, int unsigned limit);
    int unsigned s;
    s = rng_state[stream];
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    rng_state[stream] = s;
    return (limit == 0) ? 0 : s % limit;
  endfunction

  // run state
  int unsigned cycle;
  int error_count;
  bit started;
  bit reg_seen_reset;
  int pc;
  int last_progress_pc;
  int unsigned last_progress_cycle;

  // stream timing knobs
  int unsigned gap_permille;
  int unsigned gap_max;
  int unsigned stall_permille;
  int unsigned stall_min;
  int unsigned stall_max;
  int unsigned forced_stall;
  bit check_fill;
  int fill_peak;

  // beat driven now
  bit drive_produces;
  int drive_out_index;
  int next_out_index;

  // scoreboard
  int flight [$];
  int unsigned accept_edge [OUT_DEPTH];
  int unsigned last_out_ready_low;
  int unsigned prev_delivery_edge;
  int unsigned last_core_reset_edge;
  int delivered;
  int cancelled;
  int skipped;
  int outstanding_peak;
  int latency_checked;
  int latency_worst;
  int rate_windows;
  bit held_valid;
  logic [65:0] held_beat;
  bit [3:0] offered_history;
  bit [3:0] accepted_history;
  int unsigned first_delivery_edge;
  int unsigned last_delivery_edge;
  real first_delivery_time;
  real last_delivery_time;
  int beats_accepted;
  int metro_sent;

  // ghost port
  int ghost_released;
  int ghost_sent;
  int unsigned last_ghost_edge;
  bit ghost_any;
  bit last_bin_seen;
  int unsigned last_bin_edge;
  bit ghost_ready_returned;
  real ghost_ready_return_time;
  int unsigned fit_low_cycles;

  // register host
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] index;
  } reg_request_t;
  reg_request_t reg_queue [$];
  int reg_completed;
  int reg_submitted;
  logic [31:0] last_read_data;
  bit host_write;
  bit host_active;
  int reads_checked;
  int chase_reads;
  int chase_old;
  bit req_prev;
  bit ack_prev;
  logic [31:0] rdata_prev;
  int unsigned core_low_reg_edges;
  int unsigned reg_quiet_edges;

  // tracked transfer for reset triggers
  real tracked_ack_time;
  bit tracked_req_seen;
  bit tracked_ack_seen;
  bit tracked_dropped;
  bit tracked_acked_before_reset;
  int unsigned tracked_hold;

  // reset controller
  bit reset_armed;
  logic [159:0] reset_op;
  bit reset_busy;
  bit reset_fired;
  real reset_fire_time;
  int core_resets;
  int reg_resets;
  int ghost_at_arm;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns cycle %0d op %0d: %s", $realtime, cycle, pc, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // setup

  task automatic read_plusargs();
    test_name = "workload";
    seed = 1;
    period_ns = 12.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    reg_period_ns = 50.0;
    reg_phase_ns = 7.31;
    drive_delay = period_ns * 0.2;
    reg_drive_delay = 1.3;
    for (int i = 0; i < 5; i++) begin
      rng_state[i] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (i * 32'h3C6E_F372) ^ 32'h1;
      void'(random_below(i, 1));
    end
  endtask

  task automatic load_case();
    string base;
    base = $sformatf("tests/cases/%s_%0d", test_name, seed);
    for (int i = 0; i < OPS_DEPTH; i++) ops[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++) expected[i] = '0;
    for (int i = 0; i < BIN_DEPTH; i++) ghost_bins[i] = '0;
    $readmemh({base, "_ops.hex"}, ops);
    $readmemh({base, "_out.hex"}, expected);
    $readmemh({base, "_bins.hex"}, ghost_bins);
    if (ops[0][159:152] != OP_HEADER || ops[0][63:32] != CASE_MAGIC) begin
      $display("ERROR case %s: no valid header in %s_ops.hex", test_name, base);
      $display("BENCH FAIL");
      $finish;
    end
    op_count = ops[0][127:96];
    out_count = ops[0][95:64];
    bin_count = ops[0][31:0];
    if (op_count > OPS_DEPTH || out_count > OUT_DEPTH || bin_count > BIN_DEPTH
        || ops[op_count - 1][159:152] != OP_END
        || (out_count > 0 && !expected[out_count - 1][79])
        || (bin_count > 0 && !ghost_bins[bin_count - 1][79])) begin
      $display("ERROR case %s: files are short or do not match the header", base);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d operations, %0d output beats, %0d ghost bins", base, op_count, out_count, bin_count);
  endtask

  task automatic set_test_defaults();
    gap_permille = 80;
    gap_max = 4;
    stall_permille = 100;
    stall_min = 1;
    stall_max = 8;
    if (test_name == "workload") begin
      gap_permille = 0;
      stall_permille = 0;
    end else if (test_name == "backpressure") begin
      gap_permille = 30;
      gap_max = 3;
      stall_permille = 8;
      stall_min = 100;
      stall_max = 600;
    end
  endtask

  // clocks

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    sample_in_valid = 1'b0;
    sample_in_data = '0;
    sample_in_frame_start = 1'b0;
    sample_in_scan_start = 1'b0;
    metrology_valid = 1'b0;
    metrology_data = '0;
    ghost_in_valid = 1'b0;
    ghost_in_data = '0;
    ghost_in_last = 1'b0;
    sample_out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    init_state();
    read_plusargs();
    set_test_defaults();
    load_case();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          reg_clk = ~reg_clk;
        end
      end
      output_ready_driver();
      ghost_driver();
      reg_host();
      reset_controller();
      watchdog();
    join_none
    power_up_reset();
    run_ops();
    finish_run();
  end

  task automatic init_state();
    cycle = 0;
    error_count = 0;
    started = 0;
    reg_seen_reset = 0;
    pc = 0;
    last_progress_pc = 0;
    last_progress_cycle = 0;
    forced_stall = 0;
    check_fill = 0;
    fill_peak = 0;
    drive_produces = 0;
    drive_out_index = 0;
    next_out_index = 0;
    last_out_ready_low = 0;
    prev_delivery_edge = 0;
    last_core_reset_edge = 0;
    delivered = 0;
    cancelled = 0;
    skipped = 0;
    outstanding_peak = 0;
    latency_checked = 0;
    latency_worst = 0;
    rate_windows = 0;
    held_valid = 0;
    held_beat = '0;
    offered_history = '0;
    accepted_history = '0;
    first_delivery_edge = 0;
    last_delivery_edge = 0;
    first_delivery_time = 0.0;
    last_delivery_time = 0.0;
    beats_accepted = 0;
    metro_sent = 0;
    ghost_released = 0;
    ghost_sent = 0;
    last_ghost_edge = 0;
    ghost_any = 0;
    last_bin_seen = 0;
    last_bin_edge = 0;
    ghost_ready_returned = 0;
    ghost_ready_return_time = 0.0;
    fit_low_cycles = 0;
    reg_completed = 0;
    reg_submitted = 0;
    last_read_data = '0;
    host_write = 0;
    host_active = 0;
    reads_checked = 0;
    chase_reads = 0;
    chase_old = 0;
    req_prev = 0;
    ack_prev = 0;
    rdata_prev = '0;
    core_low_reg_edges = 0;
    reg_quiet_edges = 0;
    tracked_ack_time = 0.0;
    tracked_req_seen = 0;
    tracked_ack_seen = 0;
    tracked_dropped = 0;
    tracked_acked_before_reset = 0;
    tracked_hold = 0;
    reset_armed = 0;
    reset_op = '0;
    reset_busy = 0;
    reset_fired = 0;
    reset_fire_time = 0.0;
    core_resets = 0;
    reg_resets = 0;
    ghost_at_arm = 0;
  endtask

  // drop the resets after time zero so that every asynchronous reset sees an edge
  task automatic power_up_reset();
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(60.0);
    started = 1;
    #(250.7);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) tick();
  endtask

  task automatic watchdog();
    forever begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        $display("ERROR watchdog: %0d cycles, operation %0d of %0d", cycle, pc, op_count);
        $display("BENCH FAIL");
        $finish;
      end
      if (pc != last_progress_pc) begin
        last_progress_pc = pc;
        last_progress_cycle = cycle;
      end else if (cycle - last_progress_cycle > STALL_LIMIT_CYCLES) begin
        $display("ERROR watchdog: no progress at operation %0d (code %02h) for %0d cycles", pc, ops[pc][159:152],
                 STALL_LIMIT_CYCLES);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // operation stream

  task automatic tick();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic run_ops();
    logic [7:0] code;
    pc = 1;
    while (pc < op_count) begin
      code = ops[pc][159:152];
      case (code)
        OP_END: break;
        OP_BEAT: send_beat(ops[pc]);
        OP_METRO: send_metro(ops[pc][127:96]);
        OP_WRITE, OP_READ: begin
          submit_register(ops[pc][159:152] == OP_WRITE, ops[pc][111:96], ops[pc][95:64], pc);
          if (!ops[pc][128 + F_BACKGROUND]) wait_register_idle();
        end
        OP_REG_SYNC: wait_register_idle();
        OP_GHOST_GO: ghost_released += int'(ops[pc][127:96]);
        OP_GHOST_WAIT: while (ghost_sent < ghost_released) tick();
        OP_WAIT_FIT: wait_fit();
        OP_IDLE: repeat (ops[pc][127:96]) tick();
        OP_DRAIN: drain();
        OP_RESET: arm_reset(ops[pc]);
        OP_RESET_WAIT: wait_reset_done();
        OP_MARK: $display("step %0d at cycle %0d", ops[pc][127:96], cycle);
        OP_MODE: begin
          gap_permille = ops[pc][111:96];
          gap_max = ops[pc][127:112];
          stall_permille = ops[pc][79:64];
          stall_max = ops[pc][95:80];
          stall_min = ops[pc][15:0];
        end
        OP_STALL: begin
          check_fill = ops[pc][128 + F_CHECK_FILL];
          fill_peak = flight.size();
          forced_stall = ops[pc][127:96];
        end
        OP_TEST_MODE: test_mode = ops[pc][96];
        default: fail($sformatf("unknown operation code %02h", code));
      endcase
      pc++;
    end
  endtask

  task automatic drive_idle_inputs();
    sample_in_valid = 1'b0;
    sample_in_frame_start = 1'b0;
    sample_in_scan_start = 1'b0;
    metrology_valid = 1'b0;
    drive_produces = 0;
  endtask

  task automatic send_beat(input logic [159:0] op);
    logic [23:0] flags;
    int index;
    bit produces;
    bit accepted;
    flags = op[151:128];
    produces = flags[F_PRODUCES];
    index = -1;
    if (produces) begin
      index = next_out_index;
      next_out_index++;
      if (index >= out_count) begin
        fail("case has more output beats than its file");
        return;
      end
    end

    if (flags[F_FILLER] && reset_fired) begin
      if (produces) skipped++;
      return;
    end

    if (!flags[F_TIGHT] && gap_permille != 0 && random_below(RNG_MAIN, 1000) < gap_permille) begin
      repeat (1 + random_below(RNG_MAIN, gap_max)) begin
        @(posedge clk);
        #(drive_delay);
      end
    end

    sample_in_valid = 1'b1;
    sample_in_data = op[63:0];
    sample_in_frame_start = flags[F_FRAME_START];
    sample_in_scan_start = flags[F_SCAN_START];
    drive_produces = produces;
    drive_out_index = index;
    accepted = 0;
    while (!accepted) begin
      metrology_valid = flags[F_METRO] && sample_in_ready;
      metrology_data = op[127:96];
      @(posedge clk);
      accepted = sample_in_ready;
      if (metrology_valid && !accepted && rst_n) fail("sample_in_ready fell in the cycle of a metrology pair");
      if (metrology_valid) metro_sent++;
      #(drive_delay);
      if (!accepted && flags[F_FILLER] && reset_fired && rst_n) begin
        if (produces) skipped++;
        break;
      end
    end
    drive_idle_inputs();
  endtask

  task automatic send_metro(input logic [31:0] word);
    metrology_valid = 1'b1;
    metrology_data = word;
    @(posedge clk);
    metro_sent++;
    #(drive_delay);
    metrology_valid = 1'b0;
  endtask

  task automatic drain();
    int unsigned waited;
    waited = 0;
    while (flight.size() != 0) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d output beats never came", flight.size()));
        break;
      end
    end
    repeat (4) tick();
  endtask

  // output ready

  task automatic output_ready_driver();
    int unsigned stall_left;
    stall_left = 0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (forced_stall != 0) begin
        sample_out_ready = 1'b0;
        forced_stall--;
        if (forced_stall == 0 && check_fill) begin
          check_fill = 0;
          if (fill_peak != CAPACITY)
            fail($sformatf("output held off: %0d beats taken, capacity is %0d", fill_peak, CAPACITY));
        end
      end else if (stall_left != 0) begin
        sample_out_ready = 1'b0;
        stall_left--;
      end else if (stall_permille != 0 && random_below(RNG_OUT, 1000) < stall_permille) begin
        sample_out_ready = 1'b0;
        stall_left = stall_min + random_below(RNG_OUT, stall_max - stall_min + 1) - 1;
      end else begin
        sample_out_ready = 1'b1;
      end
    end
  endtask

  // ghost bins

  task automatic ghost_driver();
    forever begin
      @(posedge clk);
      if (ghost_in_valid && ghost_in_ready) ghost_sent++;
      #(drive_delay);
      if (ghost_sent < ghost_released && ghost_sent < bin_count) begin
        if (ghost_in_valid || gap_permille == 0 || random_below(RNG_GHOST, 1000) >= gap_permille) begin
          ghost_in_valid = 1'b1;
          ghost_in_data = ghost_bins[ghost_sent][63:0];
          ghost_in_last = ghost_bins[ghost_sent][64];
        end
      end else begin
        ghost_in_valid = 1'b0;
        ghost_in_last = 1'b0;
      end
    end
  endtask

  // register host

  task automatic submit_register(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int index);
    reg_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.index = index;
    reg_queue.push_back(request);
    reg_submitted++;
  endtask

  task automatic wait_register_idle();
    while (reg_completed != reg_submitted) tick();
  endtask

  task automatic reg_host();
    reg_request_t request;
    forever begin
      @(posedge reg_clk);
      if (reg_queue.size() != 0 && reg_rst_n) begin
        request = reg_queue[0];
        #(reg_drive_delay);
        register_transfer(request);
        void'(reg_queue.pop_front());
        reg_completed++;
      end
    end
  endtask

  task automatic register_transfer(input reg_request_t request);
    logic [159:0] op;
    bit tracked;
    bit chase;
    bit abandoned;
    bit acked;
    logic [31:0] data;
    real ack_time;
    real req_time;
    int unsigned waited;
    int unsigned hold;

    op = (request.index != 0) ? ops[request.index] : '0;
    tracked = (request.index != 0) && op[128 + F_TRACKED];
    chase = (request.index != 0) && op[128 + F_CHASE];
    if (chase) begin
      request.addr = chase_address(op);
      if (request.write) request.wdata = ~bin_word(int'(op[95:64]), request.addr);
    end

    reg_write = request.write;
    reg_addr = request.addr;
    reg_wdata = request.wdata;
    host_write = request.write;
    reg_req = 1'b1;
    host_active = 1;
    req_time = $realtime;
    if (tracked) tracked_req_seen = 1;

    abandoned = 0;
    acked = 0;
    waited = 0;
    data = '0;
    ack_time = 0.0;
    while (!acked && !abandoned) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        abandoned = 1;
      end else if (reg_ack) begin
        acked = 1;
        data = reg_rdata;
        ack_time = $realtime;
      end else begin
        waited++;
        if (waited > ACK_LIMIT_CYCLES) begin
          fail($sformatf("no reg_ack for address %04h", request.addr));
          abandoned = 1;
        end
      end
    end

    if (acked) begin
      if (tracked) begin
        tracked_ack_time = ack_time;
        tracked_ack_seen = 1;
      end
      hold = tracked ? tracked_hold : random_below(RNG_REG, 3);
      repeat (hold) begin
        @(posedge reg_clk or negedge reg_rst_n);
        if (!reg_rst_n) break;
      end
      if (reg_rst_n) #(reg_drive_delay);
    end
    reg_req = 1'b0;
    if (tracked) tracked_dropped = 1;

    waited = 0;
    while (acked && reg_ack && reg_rst_n) begin
      @(posedge reg_clk or negedge reg_rst_n);
      waited++;
      if (waited > ACK_LIMIT_CYCLES) begin
        fail("reg_ack never fell");
        break;
      end
    end
    if (!reg_rst_n) begin
      abandoned = !acked;
      while (!reg_rst_n) @(posedge reg_clk);
    end
    host_active = 0;

    if (tracked) begin
      tracked_acked_before_reset = acked && reset_fired && ack_time < reset_fire_time;
      if (abandoned) $display("transfer %04h met a reset: abandoned", request.addr);
      else if (tracked_acked_before_reset) $display("transfer %04h met a reset: acknowledged before it", request.addr);
      else $display("transfer %04h met a reset: acknowledged after it", request.addr);
    end

    if (acked) begin
      last_read_data = data;
      if (request.index != 0 && op[128 + F_FIT_HOLD]) check_fit_hold(req_time, ack_time);
      if (chase && !request.write) check_chase(op, request.addr, data);
      else if (request.index != 0 && !request.write) check_read(op, data, tracked);
    end
  endtask

  task automatic check_read(input logic [159:0] op, input logic [31:0] data, input bit tracked);
    logic [31:0] want;
    logic [31:0] other;
    logic [31:0] mask;
    logic [23:0] flags;
    bit good;
    flags = op[151:128];
    want = op[95:64];
    other = op[63:32];
    mask = op[31:0];
    if (flags[F_COND]) begin
      if (tracked_acked_before_reset) begin
        good = (data & mask) == (want & mask);
      end else if (flags[F_COND_EITHER]) begin
        good = (data & mask) == (want & mask) || (data & mask) == (other & mask);
      end else begin
        good = (data & mask) == (other & mask);
      end
    end else if (flags[F_RANGE]) begin
      good = (data & mask) >= want && (data & mask) <= other;
    end else if (flags[F_EITHER]) begin
      good = (data & mask) == (want & mask) || (data & mask) == (other & mask);
    end else begin
      good = (data & mask) == (want & mask);
    end
    reads_checked++;
    if (!good)
      fail($sformatf("read %04h gave %08h, expected %08h (other %08h, mask %08h, flags %06h)",
                     op[111:96], data, want, other, mask, flags));
  endtask

  // bins word a few bins ahead of the one on the ghost input, so that the access can meet that bin's write
  function automatic logic [15:0] chase_address(input logic [159:0] op);
    int position;
    position = ghost_sent - int'(op[95:64]) + int'(op[111:96]);
    if (position < 0) position = 0;
    if (position > 255) position = 255;
    return 16'h0200 + 16'(2 * position) + 16'(op[112]);
  endfunction

  function automatic logic [31:0] bin_word(input int first, input logic [15:0] addr);
    logic [63:0] bin;
    bin = ghost_bins[first + int'(addr[8:1])][63:0];
    return addr[0] ? bin[63:32] : bin[31:0];
  endfunction

  task automatic check_chase(input logic [159:0] op, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] old_word;
    logic [31:0] new_word;
    old_word = bin_word(int'(op[63:32]), addr);
    new_word = bin_word(int'(op[95:64]), addr);
    reads_checked++;
    chase_reads++;
    if (data === old_word && data !== new_word) chase_old++;
    if (data !== old_word && data !== new_word)
      fail($sformatf("bins read %04h during arrival gave %08h, expected the old %08h or the new %08h",
                     addr, data, old_word, new_word));
  endtask

  task automatic check_fit_hold(input real req_time, input real ack_time);
    if (!last_bin_seen || !ghost_ready_returned) begin
      fail("memory access during a fit: the fit had not ended when reg_ack rose");
    end else if (ghost_ready_return_time > ack_time) begin
      fail("memory access acknowledged while the fit was running");
    end else if (req_time > ghost_ready_return_time || fit_low_cycles < 16) begin
      fail($sformatf("memory access did not meet a fit (fit %0d cycles)", fit_low_cycles));
    end
  endtask

  task automatic wait_fit();
    int polls;
    repeat (16) tick();
    polls = 0;
    forever begin
      submit_register(1'b0, ADDR_STATUS, '0, 0);
      wait_register_idle();
      if (!last_read_data[0]) break;
      polls++;
      if (polls > FIT_POLL_LIMIT) begin
        fail("STATUS.FIT_BUSY never fell");
        break;
      end
    end
  endtask

  // resets

  task automatic arm_reset(input logic [159:0] op);
    reset_op = op;
    reset_fired = 0;
    ghost_at_arm = ghost_sent;
    tracked_hold = (op[143:140] == 4'd2) ? 3 : 0;
    tracked_req_seen = 0;
    tracked_ack_seen = 0;
    tracked_dropped = 0;
    tracked_acked_before_reset = 0;
    reset_busy = 1;
    reset_armed = 1;
  endtask

  task automatic wait_reset_done();
    while (reset_busy) @(posedge clk or negedge reset_busy);
  endtask

  task automatic reset_controller();
    logic [1:0] kind;
    logic [3:0] trigger;
    int unsigned parameter_value;
    real length;
    real fraction;
    real offset;
    forever begin
      @(posedge clk);
      if (!reset_armed) continue;
      reset_armed = 0;
      kind = reset_op[129:128];
      trigger = reset_op[143:140];
      parameter_value = reset_op[127:96];
      length = real'(reset_op[95:64]) / 1000.0;
      fraction = real'(reset_op[15:0] % 1000) / 1000.0;

      case (trigger)
        4'd0: begin
          repeat (parameter_value) @(posedge clk);
          offset = 0.1 + fraction * (period_ns - 0.2);
        end
        4'd1: begin
          while (!tracked_req_seen) @(posedge reg_clk);
          repeat (parameter_value) @(posedge reg_clk);
          offset = 0.1 + fraction * (reg_period_ns - 0.2);
        end
        4'd2: begin
          while (!tracked_ack_seen) @(posedge reg_clk);
          offset = tracked_ack_time + reg_drive_delay + 0.1 + fraction * (reg_period_ns * 2.0 - 0.2) - $realtime;
        end
        4'd3: begin
          while (!tracked_dropped) @(posedge reg_clk or posedge tracked_dropped);
          offset = 0.1 + fraction * (reg_period_ns - reg_drive_delay - 1.0);
        end
        default: begin
          while (ghost_sent - ghost_at_arm < int'(parameter_value)) @(posedge clk);
          offset = 0.1 + fraction * (period_ns - 0.2);
        end
      endcase
      #((offset > 0.1) ? offset : 0.1);

      case (trigger)
        4'd1: if (!(reg_req && !reg_ack)) fail("reset trigger: transfer was not waiting for reg_ack");
        4'd2: if (!(reg_req && reg_ack)) fail("reset trigger: reg_ack was not high with reg_req");
        4'd3: if (!(!reg_req && reg_ack)) fail("reset trigger: reg_ack had already fallen");
        default: ;
      endcase

      reset_fire_time = $realtime;
      reset_fired = 1;
      if (kind[0]) begin
        rst_n = 1'b0;
        core_resets++;
        flush_in_flight();
      end
      if (kind[1]) begin
        reg_rst_n = 1'b0;
        reg_resets++;
      end
      #(length);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      reset_busy = 0;
    end
  endtask

  task automatic flush_in_flight();
    if (flight.size() > CAPACITY)
      fail($sformatf("%0d beats outstanding at reset, capacity is %0d", flight.size(), CAPACITY));
    cancelled += flight.size();
    flight.delete();
    held_valid = 0;
  endtask

  // clk-domain monitor

  always @(posedge clk) begin : clk_monitor
    int index;
    logic [79:0] want;
    cycle++;
    if (!rst_n) last_core_reset_edge = cycle;
    if (!sample_out_ready) last_out_ready_low = cycle;

    if (started) begin
      if (!rst_n) begin
        if (sample_in_ready !== 1'b0) fail("sample_in_ready not low in core reset");
        if (ghost_in_ready !== 1'b0) fail("ghost_in_ready not low in core reset");
        if (sample_out_valid !== 1'b0) fail("sample_out_valid not low in core reset");
      end else if (cycle - last_core_reset_edge > 3) begin
        if ($isunknown({sample_in_ready, ghost_in_ready, sample_out_valid}))
          fail("control output unknown after reset");
      end

      // output stability
      if (held_valid && rst_n) begin
        if (!sample_out_valid) fail("sample_out_valid fell before the beat was taken");
        else if ({sample_out_scan_start, sample_out_frame_start, sample_out_data} !== held_beat)
          fail("sample_out_data changed while sample_out_ready was low");
      end
      held_valid = sample_out_valid && !sample_out_ready && rst_n;
      held_beat = {sample_out_scan_start, sample_out_frame_start, sample_out_data};

      // delivery
      if (sample_out_valid && sample_out_ready && rst_n) begin
        if (flight.size() == 0) begin
          fail($sformatf("output beat %016h with no input beat to match", sample_out_data));
        end else begin
          index = flight.pop_front();
          want = expected[index];
          if ({sample_out_scan_start, sample_out_frame_start, sample_out_data} !== want[65:0])
            fail($sformatf("output beat %0d: got %016h fs %0d ss %0d, expected %016h fs %0d ss %0d",
                           index, sample_out_data, sample_out_frame_start, sample_out_scan_start,
                           want[63:0], want[64], want[65]));
          if (last_out_ready_low < accept_edge[index] && prev_delivery_edge <= accept_edge[index] + LATENCY) begin
            latency_checked++;
            if (int'(cycle - accept_edge[index]) - 1 > latency_worst) latency_worst = cycle - accept_edge[index] - 1;
          end
          if (delivered == 0) begin
            first_delivery_edge = cycle;
            first_delivery_time = $realtime;
          end
          last_delivery_edge = cycle;
          last_delivery_time = $realtime;
          delivered++;
          prev_delivery_edge = cycle;
        end
      end

      // acceptance
      if (sample_in_valid && sample_in_ready && rst_n) begin
        beats_accepted++;
        if (drive_produces) begin
          flight.push_back(drive_out_index);
          accept_edge[drive_out_index] = cycle;
          if (flight.size() > outstanding_peak) outstanding_peak = flight.size();
          if (flight.size() > fill_peak) fill_peak = flight.size();
          if (flight.size() > CAPACITY)
            fail($sformatf("%0d beats outstanding, capacity is %0d", flight.size(), CAPACITY));
        end
      end

      // latency of the oldest beat
      if (flight.size() != 0) begin
        index = flight[0];
        if (cycle == accept_edge[index] + LATENCY + 1 && last_out_ready_low < accept_edge[index]
            && prev_delivery_edge <= accept_edge[index] + LATENCY)
          fail($sformatf("output beat %0d not valid %0d edges after its input beat", index, LATENCY));
      end

      // full rate
      offered_history = {offered_history[2:0], sample_in_valid && rst_n};
      accepted_history = {accepted_history[2:0], sample_in_valid && sample_in_ready && rst_n};
      if (offered_history == 4'b1111 && cycle - last_core_reset_edge > 40 && cycle - last_out_ready_low > 100) begin
        rate_windows++;
        if ($countones(accepted_history) < 3)
          fail($sformatf("only %0d beats taken in 4 cycles at full rate", $countones(accepted_history)));
      end

      // ghost port
      if (ghost_in_valid && ghost_in_ready && rst_n) begin
        if (ghost_any && cycle == last_ghost_edge + 1) fail("ghost beats taken on consecutive edges");
        ghost_any = 1;
        last_ghost_edge = cycle;
        if (ghost_in_last) begin
          last_bin_seen = 1;
          last_bin_edge = cycle;
          ghost_ready_returned = 0;
        end
      end else if (last_bin_seen && !ghost_ready_returned && ghost_in_ready && rst_n && cycle > last_bin_edge + 2) begin
        ghost_ready_returned = 1;
        ghost_ready_return_time = $realtime;
        fit_low_cycles = cycle - last_bin_edge;
      end
    end
  end

  // reg_clk-domain monitor

  always @(posedge reg_clk) begin : reg_monitor
    core_low_reg_edges = rst_n ? 0 : core_low_reg_edges + 1;
    reg_quiet_edges = (rst_n && reg_rst_n) ? reg_quiet_edges + 1 : 0;
    if (started) begin
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack not low in register-port reset");
      if (core_low_reg_edges >= 4 && reg_ack !== 1'b0) fail("reg_ack not low in core reset");
      if (reg_rst_n && reg_seen_reset && $isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (reg_rst_n) reg_seen_reset = 1;
      if (reg_ack && !ack_prev && !req_prev) fail("reg_ack rose with no request");
      if (!reg_ack && ack_prev && req_prev && reg_req && reg_quiet_edges > 8) fail("reg_ack fell while reg_req was held");
      if (reg_ack && ack_prev && reg_rdata !== rdata_prev) fail("reg_rdata changed while reg_ack was high");
      if (reg_ack && host_active && host_write && reg_rdata !== '0) fail("reg_rdata not zero for a write");
    end
    req_prev = reg_req;
    ack_prev = reg_ack;
    rdata_prev = reg_rdata;
  end

  // end of run

  task automatic finish_run();
    int rate;
    wait_register_idle();
    while (ghost_sent < ghost_released && ghost_sent < bin_count) @(posedge clk);
    drain();
    repeat (50) @(posedge clk);

    if (next_out_index != out_count)
      fail($sformatf("case uses %0d output beats, file holds %0d", next_out_index, out_count));
    if (delivered + cancelled + skipped != next_out_index)
      fail($sformatf("%0d output beats checked, %0d lost to resets, %0d skipped, of %0d",
                     delivered, cancelled, skipped, next_out_index));
    if (ghost_released > bin_count || ghost_sent != ghost_released)
      fail($sformatf("%0d of %0d ghost bins sent", ghost_sent, ghost_released));
    if (reset_busy) fail("a reset was armed and never fired");

    $display("beats taken %0d, output beats checked %0d, lost to resets %0d, skipped %0d",
             beats_accepted, delivered, cancelled, skipped);
    $display("latency checked on %0d beats, worst %0d edges; %0d full-rate windows; peak outstanding %0d",
             latency_checked, latency_worst, rate_windows, outstanding_peak);
    $display("register reads checked %0d, metrology pairs %0d, ghost bins %0d, core resets %0d, register resets %0d",
             reads_checked, metro_sent, ghost_sent, core_resets, reg_resets);
    if (chase_reads != 0)
      $display("bins reads during arrival %0d, of which %0d gave the old word", chase_reads, chase_old);
    foreach (sram_collisions::count[name])
      $display("%s: %0d reads of a word written at the same edge", name, sram_collisions::count[name]);

    if (test_name == "workload") begin
      if (delivered < 2 || last_delivery_edge == first_delivery_edge) begin
        fail("no steady output window");
      end else begin
        rate = ((delivered - 1) * 4 * 1000) / (3 * (last_delivery_edge - first_delivery_edge));
        $display("FIGURE lane_samples_per_kcycle %0d", rate);
        $display("FIGURE steady_start_ns %0.1f", first_delivery_time);
        $display("FIGURE steady_end_ns %0.1f", last_delivery_time);
      end
    end

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
