`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int MARKER_BITS = 8;
  localparam int COMPARED_BITS = MARKER_BITS + 64;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(HALF_PERIOD) clock = ~clock;

  // shift mode: both clocks on one 40 ns clock, resets released
  jsc dut (
    .clk                    (clock),
    .rst_n                  (1'b1),
    .reg_clk                (clock),
    .reg_rst_n              (1'b1),
    .scan_en                (1'b1),
    .test_mode              (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .sample_in_valid        (1'b0),
    .sample_in_ready        (),
    .sample_in_data         (64'd0),
    .sample_in_frame_start  (1'b0),
    .sample_in_scan_start   (1'b0),
    .metrology_valid        (1'b0),
    .metrology_data         (32'd0),
    .ghost_in_valid         (1'b0),
    .ghost_in_ready         (),
    .ghost_in_data          (64'd0),
    .ghost_in_last          (1'b0),
    .sample_out_valid       (),
    .sample_out_ready       (1'b1),
    .sample_out_data        (),
    .sample_out_frame_start (),
    .sample_out_scan_start  (),
    .reg_req                (1'b0),
    .reg_write              (1'b0),
    .reg_addr               (16'd0),
    .reg_wdata              (32'd0),
    .reg_rdata              (),
    .reg_ack                ()
  );

  // a marker with three ones in a row, which 0011 never has, then 0011 repeating
  function automatic logic pattern(input int position);
    logic [MARKER_BITS-1:0] marker = 8'b0111_0100;
    if (position < 0 || position >= COMPARED_BITS) begin
      return 1'b0;
    end
    if (position < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - position];
    end
    return (position - MARKER_BITS) % 4 >= 2;
  endfunction

  int longest;
  int mismatches [8];
  int first_miss [8];

  // bit c enters at the edge after cycle c and leaves the chain's last flop LENGTH cycles later
  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      @(negedge clock);
      foreach (LENGTH[chain]) begin
        int position = cycle - LENGTH[chain];
        if (position >= 0 && position < COMPARED_BITS) begin
          if (scan_out[chain] !== (pattern(position) ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = position;
            end
          end
        end
        scan_in[chain] = pattern(cycle);
      end
    end
    foreach (LENGTH[chain]) begin
      if (mismatches[chain] == 0) begin
        $display("scan chain %0d: PASS, %0d bits back after %0d cycles%s", chain, COMPARED_BITS, LENGTH[chain],
                 INVERTED[chain] ? ", inverted" : "");
      end else begin
        $display("scan chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles, first at bit %0d", chain,
                 mismatches[chain], COMPARED_BITS, LENGTH[chain], first_miss[chain]);
      end
    end
    $display("scan flush: finished");
    $finish;
  end

endmodule
