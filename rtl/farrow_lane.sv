module farrow_lane (
  input  logic        clk,
  // rst_n is a synchronous reset for the macro selects and an asynchronous one elsewhere
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,

  input  logic        lane_take,
  input  logic        lane_open,
  input  logic [1:0]  take_group,
  input  logic [5:0]  take_frame,
  input  logic [63:0] beat_data,
  input  logic        beat_zero,
  input  logic        beat_out_frame_start,
  input  logic        beat_out_scan_start,

  input  logic [5:0]  pos_m,
  input  logic [11:0] pos_mu,
  input  logic [12:0] pos_mu6,
  output logic        pos_take,

  output logic        lane_out_valid,
  output logic [63:0] lane_out_data,
  output logic        lane_out_frame_start,
  output logic        lane_out_scan_start
);

  logic        gated_clk;
  logic        gate_enable;
  logic [1:0]  slot;
  logic [8:0]  valid_line;

  // lane clock gate
  // the gate opens for every edge at which the input may hand this lane a beat, so that sample_in_valid,
  // which arrives 6.0 ns into the cycle, never reaches a gate enable; the extra edges load only stage
  // registers that valid_line marks empty
  assign pos_take = lane_take | (slot != 2'd0);
  assign gate_enable = lane_open | (slot != 2'd0) | (|valid_line) | lane_out_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // slot sequencing
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      valid_line <= 9'd0;
    end else begin
      if (pos_take) begin
        slot <= slot + 2'd1;
      end
      valid_line <= {valid_line[7:0], pos_take};
    end
  end

  // the input must leave four edges between two beats of one lane, and open the gate for each
  always_ff @(posedge clk) begin
    if (rst_n && lane_take) begin
      take_while_busy: assert (slot == 2'd0);
      take_while_open: assert (lane_open);
    end
  end

  logic [1:0] held_group;
  logic [5:0] held_write_pair;
  logic [5:0] take_write_pair;

  assign take_write_pair = take_frame - 6'd1;

  always_ff @(posedge gated_clk) begin
    if (slot == 2'd0) begin
      held_group <= take_group;
      held_write_pair <= take_write_pair;
    end
  end

  // pair locations of the slot being taken
  logic [3:0] issue_channel;
  logic [5:0] issue_write_pair;
  logic [5:0] lower_pair;
  logic [5:0] upper_pair;
  logic [8:0] lower_address;
  logic [8:0] upper_address;
  logic [8:0] write_address;

  assign issue_channel = {(slot == 2'd0) ? take_group : held_group, slot};
  assign issue_write_pair = (slot == 2'd0) ? take_write_pair : held_write_pair;
  assign lower_pair = pos_m - 6'd1;
  assign upper_pair = pos_m + 6'd1;
  assign lower_address = {issue_channel, lower_pair[5:2], lower_pair[0]};
  assign upper_address = {issue_channel, upper_pair[5:2], upper_pair[0]};
  assign write_address = {issue_channel, issue_write_pair[5:2], issue_write_pair[0]};

  // macro pin registers
  logic [8:0] a_read_address;
  logic [8:0] b_read_address;
  logic [8:0] a_write_address;
  logic [8:0] b_write_address;
  logic       a_read_enable;
  logic       b_read_enable;
  logic       a_write_enable;
  logic       b_write_enable;

  always_ff @(posedge gated_clk) begin
    a_read_address <= lower_pair[1] ? upper_address : lower_address;
    b_read_address <= lower_pair[1] ? lower_address : upper_address;
    a_write_address <= write_address;
    b_write_address <= write_address;
  end

  // selects and write enables run on the free clock with a synchronous reset, because a reset
  // must never move a macro pin between edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_read_enable <= 1'b0;
      b_read_enable <= 1'b0;
      a_write_enable <= 1'b0;
      b_write_enable <= 1'b0;
    end else begin
      a_read_enable <= pos_take;
      b_read_enable <= pos_take;
      a_write_enable <= pos_take & ~issue_write_pair[1];
      b_write_enable <= pos_take & issue_write_pair[1];
    end
  end

  // issue stage
  logic [3:0]  channel_0;
  logic        lower_in_b_0;
  logic        lower_bypass_0;
  logic        upper_bypass_0;
  logic [11:0] mu_line [0:5];
  logic [12:0] mu6_line [0:7];
  logic [1:0]  slot_line [1:8];

  always_ff @(posedge gated_clk) begin
    channel_0 <= issue_channel;
    lower_in_b_0 <= lower_pair[1];
    lower_bypass_0 <= lower_pair == issue_write_pair;
    upper_bypass_0 <= upper_pair == issue_write_pair;
  end

  // written word
  logic [47:0] beat_copy;
  logic        copy_zero;
  logic        copy_frame_start;
  logic        copy_scan_start;
  logic [15:0] previous_bank [0:15];
  logic [15:0] new_sample;
  logic [31:0] write_data;

  always_comb begin
    case (channel_0[1:0])
      2'd0:    new_sample = beat_data[15:0];
      2'd1:    new_sample = beat_copy[15:0];
      2'd2:    new_sample = beat_copy[31:16];
      default: new_sample = beat_copy[47:32];
    endcase
  end

  assign write_data = {new_sample, previous_bank[channel_0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 16; channel++) begin
        previous_bank[channel] <= 16'd0;
      end
    end else if (valid_line[0]) begin
      previous_bank[channel_0] <= new_sample;
    end
  end

  // the input reloads its beat registers as early as the edge after acceptance, and the lane
  // keeps its own copy of samples 1 to 3
  always_ff @(posedge gated_clk) begin
    if (valid_line[0] && channel_0[1:0] == 2'd0) begin
      beat_copy <= beat_data[63:16];
      copy_zero <= beat_zero;
      copy_frame_start <= beat_out_frame_start;
      copy_scan_start <= beat_out_scan_start;
    end
  end

  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  sram_512x32 u_macro_a (
    .clk           (clk),
    .write_enable  (a_write_enable),
    .write_address (a_write_address),
    .write_data    (write_data),
    .read_enable   (a_read_enable),
    .read_address  (a_read_address),
    .read_data     (a_read_data)
  );

  sram_512x32 u_macro_b (
    .clk           (clk),
    .write_enable  (b_write_enable),
    .write_address (b_write_address),
    .write_data    (write_data),
    .read_enable   (b_read_enable),
    .read_address  (b_read_address),
    .read_data     (b_read_data)
  );

  // stage 1
  logic [31:0] word_1;
  logic        zero_1;
  logic        lower_in_b_1;
  logic        lower_bypass_1;
  logic        upper_bypass_1;
  logic        frame_start_line [1:8];
  logic        scan_start_line [1:8];

  always_ff @(posedge gated_clk) begin
    word_1 <= write_data;
    zero_1 <= (channel_0[1:0] == 2'd0) ? beat_zero : copy_zero;
    lower_in_b_1 <= lower_in_b_0;
    lower_bypass_1 <= lower_bypass_0;
    upper_bypass_1 <= upper_bypass_0;
  end

  // stage 2, tap selects
  // zero beats clear all four taps, which gives y = 0
  // each select is held once a byte, because one flop driving all 32 bits left the coefficient stage 1 ns short
  // at placement
  logic [31:0] word_2;
  logic [3:0]  lower_from_a;
  logic [3:0]  lower_from_b;
  logic [3:0]  lower_from_word;
  logic [3:0]  upper_from_a;
  logic [3:0]  upper_from_b;
  logic [3:0]  upper_from_word;

  always_ff @(posedge gated_clk) begin
    word_2 <= word_1;
    lower_from_a <= {4{~zero_1 & ~lower_bypass_1 & ~lower_in_b_1}};
    lower_from_b <= {4{~zero_1 & ~lower_bypass_1 & lower_in_b_1}};
    lower_from_word <= {4{~zero_1 & lower_bypass_1}};
    upper_from_a <= {4{~zero_1 & ~upper_bypass_1 & lower_in_b_1}};
    upper_from_b <= {4{~zero_1 & ~upper_bypass_1 & ~lower_in_b_1}};
    upper_from_word <= {4{~zero_1 & upper_bypass_1}};
  end

  // the written word replaces a read of the same word, whose data is undefined
  logic [31:0] lower_word;
  logic [31:0] upper_word;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      lower_word[bit_index] = (lower_from_a[bit_index / 8] & a_read_data[bit_index])
                            | (lower_from_b[bit_index / 8] & b_read_data[bit_index])
                            | (lower_from_word[bit_index / 8] & word_2[bit_index]);
      upper_word[bit_index] = (upper_from_a[bit_index / 8] & a_read_data[bit_index])
                            | (upper_from_b[bit_index / 8] & b_read_data[bit_index])
                            | (upper_from_word[bit_index / 8] & word_2[bit_index]);
    end
  end

  // lagrange coefficients
  logic signed [19:0] tap_before;
  logic signed [19:0] tap_centre;
  logic signed [19:0] tap_after;
  logic signed [19:0] tap_far;
  logic signed [18:0] c3_sum;
  logic signed [19:0] c2_sum;
  logic signed [19:0] c1_sum;

  assign tap_before = 20'($signed(lower_word[15:0]));
  assign tap_centre = 20'($signed(lower_word[31:16]));
  assign tap_after = 20'($signed(upper_word[15:0]));
  assign tap_far = 20'($signed(upper_word[31:16]));

  assign c3_sum = 19'((tap_far - tap_before) + 20'sd3 * (tap_centre - tap_after));
  assign c2_sum = 20'sd3 * (tap_before + tap_after) - 20'sd6 * tap_centre;
  assign c1_sum = 20'sd6 * tap_after - 20'sd2 * tap_before - 20'sd3 * tap_centre - tap_far;

  // stage 3
  logic signed [18:0] c3_3;
  logic signed [19:0] c2_line [3:4];
  logic signed [19:0] c1_line [3:6];
  logic signed [15:0] x0_line [3:8];

  always_ff @(posedge gated_clk) begin
    c3_3 <= c3_sum;
  end

  // t1 = ((c3 * mu) >>> 12) + c2, multiplier split in halves of mu
  logic signed [24:0] t1_low_product;
  logic signed [24:0] t1_high_product;
  logic signed [24:0] t1_low_4;
  logic signed [24:0] t1_high_4;
  logic signed [19:0] t1_sum;
  logic signed [19:0] t1_5;

  assign t1_low_product = 25'(c3_3) * $signed(25'(mu_line[3][5:0]));
  assign t1_high_product = 25'(c3_3) * $signed(25'(mu_line[3][11:6]));

  always_ff @(posedge gated_clk) begin
    t1_low_4 <= t1_low_product;
    t1_high_4 <= t1_high_product;
  end

  assign t1_sum = 20'(({t1_high_4[24], t1_high_4, 6'd0} + 32'(t1_low_4) + {c2_line[4], 12'd0})
                     >>> 12);

  always_ff @(posedge gated_clk) begin
    t1_5 <= t1_sum;
  end

  // t2 = ((t1 * mu) >>> 12) + c1
  logic signed [25:0] t2_low_product;
  logic signed [25:0] t2_high_product;
  logic signed [25:0] t2_low_6;
  logic signed [25:0] t2_high_6;
  logic signed [19:0] t2_sum;
  logic signed [19:0] t2_7;

  assign t2_low_product = 26'(t1_5) * $signed(26'(mu_line[5][5:0]));
  assign t2_high_product = 26'(t1_5) * $signed(26'(mu_line[5][11:6]));

  always_ff @(posedge gated_clk) begin
    t2_low_6 <= t2_low_product;
    t2_high_6 <= t2_high_product;
  end

  assign t2_sum = 20'(({t2_high_6, 6'd0} + 32'(t2_low_6) + {c1_line[6], 12'd0}) >>> 12);

  always_ff @(posedge gated_clk) begin
    t2_7 <= t2_sum;
  end

  // y = sat16((x0 * 2^15 + 2^14 + t2 * mu6) >>> 15)
  logic signed [26:0] y_low_product;
  logic signed [24:0] y_high_product;
  logic signed [26:0] y_low_8;
  logic signed [24:0] y_high_8;
  logic signed [16:0] y_sum;
  logic [15:0]        y;

  assign y_low_product = 27'(t2_7) * $signed(27'(mu6_line[7][6:0]));
  // only 25 bits of the high product are kept, since the sum always fits 32 bits and is taken
  // modulo 2^32
  assign y_high_product = 25'(t2_7) * $signed(25'(mu6_line[7][12:7]));

  always_ff @(posedge gated_clk) begin
    y_low_8 <= y_low_product;
    y_high_8 <= y_high_product;
  end

  assign y_sum = 17'(({y_high_8, 7'd0} + 32'(y_low_8) + {x0_line[8][15], x0_line[8], 1'b1, 14'd0})
                    >>> 15);
  assign y = (y_sum[16] == y_sum[15]) ? y_sum[15:0] : {y_sum[16], {15{~y_sum[16]}}};

  // delay lines
  always_ff @(posedge gated_clk) begin
    mu_line[0] <= pos_mu;
    mu6_line[0] <= pos_mu6;
    for (int stage = 1; stage <= 5; stage++) begin
      mu_line[stage] <= mu_line[stage - 1];
    end
    for (int stage = 1; stage <= 7; stage++) begin
      mu6_line[stage] <= mu6_line[stage - 1];
    end

    slot_line[1] <= channel_0[1:0];
    frame_start_line[1] <= copy_frame_start;
    scan_start_line[1] <= copy_scan_start;
    for (int stage = 2; stage <= 8; stage++) begin
      slot_line[stage] <= slot_line[stage - 1];
      frame_start_line[stage] <= frame_start_line[stage - 1];
      scan_start_line[stage] <= scan_start_line[stage - 1];
    end

    c2_line[3] <= c2_sum;
    c2_line[4] <= c2_line[3];
    c1_line[3] <= c1_sum;
    for (int stage = 4; stage <= 6; stage++) begin
      c1_line[stage] <= c1_line[stage - 1];
    end
    x0_line[3] <= tap_centre[15:0];
    for (int stage = 4; stage <= 8; stage++) begin
      x0_line[stage] <= x0_line[stage - 1];
    end
  end

  // beat assembly
  logic last_slot;

  assign last_slot = valid_line[8] && slot_line[8] == 2'd3;

  always_ff @(posedge gated_clk) begin
    // a case on the slot, because an indexed part-select here was read at offset 0 by Verilator once Yosys had
    // flattened the design for the mutation runs
    if (valid_line[8]) begin
      case (slot_line[8])
        2'd0: lane_out_data[15:0] <= y;
        2'd1: lane_out_data[31:16] <= y;
        2'd2: lane_out_data[47:32] <= y;
        default: lane_out_data[63:48] <= y;
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_out_valid <= 1'b0;
      lane_out_frame_start <= 1'b0;
      lane_out_scan_start <= 1'b0;
    end else begin
      lane_out_valid <= last_slot;
      lane_out_frame_start <= last_slot & frame_start_line[8];
      lane_out_scan_start <= last_slot & scan_start_line[8];
    end
  end

endmodule
