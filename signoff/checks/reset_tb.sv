`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF_PERIOD = 6.0;
  localparam real PORT_HALF_PERIOD = 25.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int CHECKED_CYCLES = 200;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic        sample_in_ready;
  logic        ghost_in_ready;
  logic        sample_out_valid;
  logic [63:0] sample_out_data;
  logic        sample_out_frame_start;
  logic        sample_out_scan_start;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(PORT_HALF_PERIOD) reg_clk = ~reg_clk;

  // inputs idle, output side ready
  jsc dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reg_clk                (reg_clk),
    .reg_rst_n              (reg_rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (8'd0),
    .scan_out               (scan_out),
    .sample_in_valid        (1'b0),
    .sample_in_ready        (sample_in_ready),
    .sample_in_data         (64'd0),
    .sample_in_frame_start  (1'b0),
    .sample_in_scan_start   (1'b0),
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
    .reg_req                (1'b0),
    .reg_write              (1'b0),
    .reg_addr               (16'd0),
    .reg_wdata              (32'd0),
    .reg_rdata              (reg_rdata),
    .reg_ack                (reg_ack)
  );

  int unknown_samples = 0;
  string first_unknown = "";

  task automatic look(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // both resets for the minimum length, then idle traffic
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      look("sample_in_ready", {7'd0, sample_in_ready});
      look("ghost_in_ready", {7'd0, ghost_in_ready});
      look("sample_out_valid", {7'd0, sample_out_valid});
      look("sample_out_frame_start", {7'd0, sample_out_frame_start});
      look("sample_out_scan_start", {7'd0, sample_out_scan_start});
      look("reg_ack", {7'd0, reg_ack});
      look("scan_out", scan_out);
    end
    if (unknown_samples > 0) begin
      $display("reset: FAIL, %0d unknown control outputs in %0d cycles after a %0.0f ns reset, first %s",
             unknown_samples, CHECKED_CYCLES, RESET_LENGTH, first_unknown);
    end else begin
      $display("reset: PASS, no unknown control output in %0d cycles after a %0.0f ns reset",
               CHECKED_CYCLES, RESET_LENGTH);
    end
    $finish;
  end

endmodule
