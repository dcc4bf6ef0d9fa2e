module metrology_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        metrology_valid,
  input  logic [31:0] metrology_data,

  input  logic [15:0] cfg_i_offset,
  input  logic [15:0] cfg_q_offset,
  input  logic [15:0] cfg_i_gain,
  input  logic [15:0] cfg_q_gain,
  input  logic [31:0] cfg_zpd_start,

  input  logic        frame_begin,
  input  logic        scan_begin,

  output logic [31:0] phase_u,
  output logic [15:0] zpd_measured,
  output logic        zpd_seen,
  output logic        zpd_pending_valid,
  output logic [15:0] zpd_pending_value
);

  localparam int ITERATIONS = 14;
  localparam int ROTATE_STAGE = 4;
  localparam int PHASE_STAGE = ROTATE_STAGE + ITERATIONS;
  localparam int STEP_STAGE = PHASE_STAGE + 1;

  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // flags along the pipeline
  // scan_begin and frame_begin join the pair taken at their acceptance edge. The unwrap applies
  // a scan start before that pair and counts a frame start after it.
  logic [STEP_STAGE:0] stage_valid;
  logic [STEP_STAGE:1] stage_scan;
  logic [STEP_STAGE:1] stage_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_scan <= '0;
      stage_frame <= '0;
    end else begin
      stage_valid <= {stage_valid[STEP_STAGE-1:0], metrology_valid};
      stage_scan <= {stage_scan[STEP_STAGE-1:1], scan_begin};
      stage_frame <= {stage_frame[STEP_STAGE-1:1], frame_begin & !scan_begin};
    end
  end

  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (|stage_valid[PHASE_STAGE:0]),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // input register
  logic signed [15:0] pair_i;
  logic signed [15:0] pair_q;

  always_ff @(posedge clk) begin
    pair_i <= metrology_data[15:0];
    pair_q <= metrology_data[31:16];
  end

  // offset and gain
  logic signed [16:0] offset_i;
  logic signed [16:0] offset_q;
  logic signed [24:0] product_i_low;
  logic signed [24:0] product_i_high;
  logic signed [24:0] product_q_low;
  logic signed [24:0] product_q_high;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;

  always_ff @(posedge pipeline_clk) begin
    offset_i <= 17'(pair_i) - 17'($signed(cfg_i_offset));
    offset_q <= 17'(pair_q) - 17'($signed(cfg_q_offset));
  end

  // the 17x16 multiply is split by gain byte over two stages
  always_ff @(posedge pipeline_clk) begin
    product_i_low <= 25'(offset_i * $signed({1'b0, cfg_i_gain[7:0]}));
    product_i_high <= 25'(offset_i * $signed({1'b0, cfg_i_gain[15:8]}));
    product_q_low <= 25'(offset_q * $signed({1'b0, cfg_q_gain[7:0]}));
    product_q_high <= 25'(offset_q * $signed({1'b0, cfg_q_gain[15:8]}));
  end

  always_ff @(posedge pipeline_clk) begin
    scaled_i <= 19'((33'(product_i_low) + (33'(product_i_high) <<< 8)) >>> 14);
    scaled_q <= 19'((33'(product_q_low) + (33'(product_q_high) <<< 8)) >>> 14);
  end

  // saturation and pre-rotation
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;

  always_comb begin
    corrected_i = scaled_i[15:0];
    if (scaled_i[18:15] != {4{scaled_i[15]}}) begin
      corrected_i = scaled_i[18] ? 16'sh8000 : 16'sh7fff;
    end

    corrected_q = scaled_q[15:0];
    if (scaled_q[18:15] != {4{scaled_q[15]}}) begin
      corrected_q = scaled_q[18] ? 16'sh8000 : 16'sh7fff;
    end
  end

  // cordic vectoring
  // x never goes negative, and each y is only as wide as the range that an exhaustive run over
  // all corrected pairs gave for its stage
  localparam int LAST = ITERATIONS - 1;
  localparam int Y_WIDTH [ITERATIONS] = '{17, 16, 16, 15, 14, 14, 13, 12, 11, 10, 9, 8, 7, 6};
  localparam int LAST_WIDTH = Y_WIDTH[LAST];

  for (genvar i = 0; i < LAST; i++) begin : g_cordic
    localparam int WIDTH = Y_WIDTH[i];

    logic        [16:0]      x;
    logic signed [WIDTH-1:0] y;
    logic        [15:0]      z;

    if (i == 0) begin : g_rotate
      always_ff @(posedge pipeline_clk) begin
        if (corrected_i < 0) begin
          x <= -17'(corrected_i);
          y <= -17'(corrected_q);
          z <= 16'h8000;
        end else begin
          x <= 17'(corrected_i);
          y <= 17'(corrected_q);
          z <= 16'h0000;
        end
      end
    end else begin : g_iteration
      always_ff @(posedge pipeline_clk) begin
        if (g_cordic[i-1].y >= 0) begin
          x <= g_cordic[i-1].x + 17'(g_cordic[i-1].y >>> (i - 1));
          y <= WIDTH'(g_cordic[i-1].y - $signed({1'b0, g_cordic[i-1].x >> (i - 1)}));
          z <= g_cordic[i-1].z + ANGLE[i-1];
        end else begin
          x <= g_cordic[i-1].x - 17'(g_cordic[i-1].y >>> (i - 1));
          y <= WIDTH'(g_cordic[i-1].y + $signed({1'b0, g_cordic[i-1].x >> (i - 1)}));
          z <= g_cordic[i-1].z - ANGLE[i-1];
        end
      end
    end
  end

  // the last two iterations only need the sign of y and the angle
  logic        last_y_negative;
  logic [15:0] last_z;
  logic [15:0] phase;

  always_ff @(posedge pipeline_clk) begin
    if (g_cordic[LAST-1].y >= 0) begin
      last_y_negative <= LAST_WIDTH'(g_cordic[LAST-1].y - $signed({1'b0, g_cordic[LAST-1].x >> (LAST - 1)})) < 0;
      last_z <= g_cordic[LAST-1].z + ANGLE[LAST-1];
    end else begin
      last_y_negative <= LAST_WIDTH'(g_cordic[LAST-1].y + $signed({1'b0, g_cordic[LAST-1].x >> (LAST - 1)})) < 0;
      last_z <= g_cordic[LAST-1].z - ANGLE[LAST-1];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (last_y_negative) begin
      phase <= last_z - ANGLE[LAST];
    end else begin
      phase <= last_z + ANGLE[LAST];
    end
  end

  // phase difference
  logic        [15:0] phase_previous;
  logic               phase_started;
  logic signed [15:0] phase_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_started <= 1'b0;
    end else if (stage_valid[PHASE_STAGE]) begin
      phase_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[PHASE_STAGE]) begin
      phase_previous <= phase;
    end
  end

  // the first pair after reset only sets phase_previous
  always_ff @(posedge pipeline_clk) begin
    phase_step <= phase_started ? phase - phase_previous : 16'sd0;
  end

  // unwrap with scan-start load
  logic               step_valid;
  logic               step_scan;
  logic               step_frame;
  logic signed [31:0] unwrap_base;
  logic        [16:0] unwrap_low;
  logic        [15:0] unwrap_high;
  logic signed [31:0] unwrap_next;
  logic               armed;
  logic               marker;
  logic               scan_marker_valid;
  logic        [15:0] scan_frame_index;

  assign step_valid = stage_valid[STEP_STAGE];
  assign step_scan = stage_scan[STEP_STAGE];
  assign step_frame = stage_frame[STEP_STAGE];

  assign unwrap_base = step_scan ? cfg_zpd_start : phase_u;

  // carry select on the upper half keeps one 16-bit carry chain in the stage
  always_comb begin
    unwrap_low = {1'b0, unwrap_base[15:0]} + {1'b0, phase_step};
    case ({unwrap_low[16], phase_step[15]})
      2'b10: unwrap_high = unwrap_base[31:16] + 16'd1;
      2'b01: unwrap_high = unwrap_base[31:16] - 16'd1;
      default: unwrap_high = unwrap_base[31:16];
    endcase
    unwrap_next = {unwrap_high, unwrap_low[15:0]};
  end

  assign marker = step_valid & (armed | step_scan) & (unwrap_next[31] != unwrap_base[31]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_u <= '0;
      armed <= 1'b0;
      scan_marker_valid <= 1'b0;
      scan_frame_index <= '0;
      zpd_measured <= '0;
      zpd_seen <= 1'b0;
    end else begin
      if (step_valid) begin
        phase_u <= unwrap_next;
      end else if (step_scan) begin
        phase_u <= cfg_zpd_start;
      end

      armed <= (armed | step_scan) & !marker;
      scan_marker_valid <= (scan_marker_valid & !step_scan) | marker;

      if (marker) begin
        zpd_measured <= step_scan ? 16'd0 : scan_frame_index;
        zpd_seen <= 1'b1;
      end

      if (step_scan) begin
        scan_frame_index <= '0;
      end else if (step_frame && scan_frame_index != 16'hffff) begin
        scan_frame_index <= scan_frame_index + 16'd1;
      end
    end
  end

  // an older scan start still in the pipeline means no pair of the ending scan has been counted
  assign zpd_pending_valid = scan_marker_valid & !(|stage_scan);
  assign zpd_pending_value = zpd_measured;

endmodule
