module timing_lane (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lane_take,
  input  logic              pos_take,
  input  logic              sync_lost,
  input  logic              shear_write,
  input  logic              group_zero_hold,
  input  logic [5:0]        frame_next,

  input  logic [5:0]        ready_frame,
  input  logic [3:0][21:0]  context_tau,
  input  logic [3:0][16:0]  context_dn,
  input  logic [5:0]        base_delay,
  input  logic [15:0][15:0] shear,

  output logic [5:0]        pos_m,
  output logic [11:0]       pos_mu,
  output logic [12:0]       pos_mu6,
  output logic              pos_ready,
  output logic              clamp_taken
);

  localparam logic signed [29:0] OFFSET_LOW = 30'sd4097;
  localparam logic signed [29:0] OFFSET_HIGH = 30'sd253952;
  localparam logic [23:0] MU6_BASE = 24'd11186176;

  // beat the lane takes next
  logic [5:0] take_frame;
  logic [1:0] take_group;
  logic [1:0] remaining;
  logic [1:0] remaining_next;
  logic       flush_pending;
  logic       flush_request;
  logic       flush;

  always_comb begin
    remaining_next = remaining;
    if (lane_take) begin
      remaining_next = 2'd3;
    end else if (pos_take && remaining != 2'd0) begin
      remaining_next = remaining - 2'd1;
    end
  end

  // prepared positions are dropped once the beat in progress takes its last slot, because that
  // beat's later slots may still be in the pipeline
  // the flush acts a cycle after the request and assumes one slot a cycle, which keeps the late
  // lane_take off its path
  assign flush_request = sync_lost | shear_write;
  assign flush = flush_pending & (remaining <= 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_frame <= '0;
      take_group <= '0;
      remaining <= '0;
      flush_pending <= 1'b0;
    end else begin
      remaining <= remaining_next;
      flush_pending <= flush_request | (flush_pending & !flush);
      if (sync_lost) begin
        take_frame <= frame_next;
        take_group <= '0;
      end else if (lane_take) begin
        take_group <= take_group + 2'd1;
        if (take_group == 2'd3) begin
          take_frame <= take_frame + 6'd1;
        end
      end
    end
  end

  // issue, at most two beats ahead of the lane
  logic [5:0] issue_frame;
  logic [1:0] issue_group;
  logic [1:0] issue_slot;
  logic       issuing;
  logic [1:0] prepared;
  logic       frame_ready;
  logic       issue_start;
  logic       issue_valid;

  assign frame_ready = 6'(ready_frame - issue_frame) < 6'd32;
  assign issue_start = !issuing && prepared != 2'd2 && frame_ready && !flush_pending && !flush_request;
  assign issue_valid = issue_start | issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_frame <= '0;
      issue_group <= '0;
      issue_slot <= '0;
      issuing <= 1'b0;
      prepared <= '0;
    end else if (flush) begin
      issue_frame <= take_frame;
      issue_group <= take_group;
      issue_slot <= '0;
      issuing <= 1'b0;
      prepared <= '0;
    end else begin
      if (issue_valid) begin
        issue_slot <= issue_slot + 2'd1;
        issuing <= issue_slot != 2'd3;
        if (issue_slot == 2'd3) begin
          issue_group <= issue_group + 2'd1;
          if (issue_group == 2'd3) begin
            issue_frame <= issue_frame + 6'd1;
          end
        end
      end
      prepared <= prepared + {1'b0, issue_start} - {1'b0, lane_take};
    end
  end

  // pipeline valid bits
  logic multiply_valid;
  logic shear_valid;
  logic offset_valid;
  logic clamp_valid;
  logic fraction_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      shear_valid <= 1'b0;
      offset_valid <= 1'b0;
      clamp_valid <= 1'b0;
      fraction_valid <= 1'b0;
    end else begin
      multiply_valid <= issue_valid & !flush;
      shear_valid <= multiply_valid & !flush;
      offset_valid <= shear_valid & !flush;
      clamp_valid <= offset_valid & !flush;
      fraction_valid <= clamp_valid & !flush;
    end
  end

  // operand select
  logic [15:0] multiply_shear;
  logic [5:0]  multiply_frame;

  always_ff @(posedge clk) begin
    multiply_shear <= shear[{issue_group, issue_slot}];
    multiply_frame <= issue_frame;
  end

  // shear product, first half
  logic        [16:0] multiply_dn;
  logic signed [21:0] shear_low;
  logic signed [23:0] shear_high;
  logic        [5:0]  shear_frame;

  assign multiply_dn = context_dn[multiply_frame[1:0]];

  always_ff @(posedge clk) begin
    shear_low <= 22'(($signed({{10{multiply_shear[15]}}, multiply_shear})
                      * $signed({16'd0, 1'b0, multiply_dn[8:0]})) >>> 4);
    shear_high <= $signed({{8{multiply_shear[15]}}, multiply_shear})
                * $signed({{16{multiply_dn[16]}}, multiply_dn[16:9]});
    shear_frame <= multiply_frame;
  end

  // shear product, second half, with the floor of >>> 4 taken from the low half alone
  logic signed [28:0] offset_shear;
  logic        [5:0]  offset_frame;

  always_ff @(posedge clk) begin
    offset_shear <= $signed({shear_high, 5'd0}) + $signed({{7{shear_low[21]}}, shear_low});
    offset_frame <= shear_frame;
  end

  // window offset
  logic        [21:0] offset_tau;
  logic signed [29:0] offset_sum;
  logic signed [29:0] clamp_offset;
  logic        [5:0]  clamp_frame;

  assign offset_tau = context_tau[offset_frame[1:0]];
  assign offset_sum = $signed({offset_shear[28], offset_shear})
                    + $signed({{8{offset_tau[21]}}, offset_tau})
                    + $signed({12'd0, base_delay, 12'd0});

  always_ff @(posedge clk) begin
    clamp_offset <= offset_sum;
    clamp_frame <= offset_frame;
  end

  // clamp, tap index and fraction
  logic        below;
  logic        above;
  logic        clamped;
  logic [5:0]  whole;
  logic [11:0] fraction;
  logic [11:0] raw_fraction;
  logic [5:0]  fraction_m;
  logic [11:0] fraction_mu;
  logic [16:0] fraction_times_21;
  logic [17:0] fraction_times_43;
  logic        fraction_zero;
  logic        fraction_clamped;

  assign below = clamp_offset < OFFSET_LOW;
  assign above = clamp_offset > OFFSET_HIGH;
  assign clamped = below | above;
  assign raw_fraction = clamp_offset[11:0];
  // the low end is 1 + 2^-12 samples, so a clamped position still has a fraction
  always_comb begin
    whole = clamp_offset[17:12];
    fraction = raw_fraction;
    if (below) begin
      whole = 6'd1;
      fraction = 12'd1;
    end else if (above) begin
      whole = 6'd62;
      fraction = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    fraction_m <= clamp_frame - whole - {5'd0, fraction != 12'd0};
    fraction_mu <= 12'd0 - fraction;
    fraction_times_21 <= {5'd0, fraction} * 17'd21;
    fraction_times_43 <= {6'd0, fraction} * 18'd43;
    fraction_zero <= fraction == 12'd0;
    fraction_clamped <= clamped;
  end

  // mu / 6 as 4096 * 2731 - f * 2731, with 2731 = 21 * 128 + 43
  logic [12:0] mu6;

  assign mu6 = fraction_zero ? 13'd0 : 13'((MU6_BASE - {fraction_times_21, 7'd0} - {6'd0, fraction_times_43}) >> 11);

  // position buffer
  logic [7:0][31:0] buffer;
  logic [2:0]       head;
  logic [3:0]       count;
  logic             write;
  logic [2:0]       write_index;

  assign write = fraction_valid & !flush;
  assign write_index = head + count[2:0];

  always_ff @(posedge clk) begin
    if (write) begin
      buffer[write_index] <= {fraction_clamped, fraction_m, fraction_mu, mu6};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      clamp_taken <= 1'b0;
    end else begin
      head <= head + {2'd0, pos_take};
      count <= flush ? 4'd0 : count + {3'd0, write} - {3'd0, pos_take};
      clamp_taken <= pos_take & buffer[head][31];
    end
  end

  assign pos_m = buffer[head][30:25];
  assign pos_mu = buffer[head][24:13];
  assign pos_mu6 = buffer[head][12:0];

  // ready for a take in the next cycle, assuming the beat in progress keeps taking one slot a cycle
  logic [3:0] available;
  logic       hold;

  assign available = count + {3'd0, fraction_valid};
  assign hold = group_zero_hold & (take_group == 2'd0);
  assign pos_ready = remaining <= 2'd1
                   && available > {3'd0, remaining != 2'd0}
                   && !flush_pending
                   && !flush_request
                   && !hold;

endmodule
