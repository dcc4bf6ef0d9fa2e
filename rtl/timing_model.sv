module timing_model (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // configuration
  input  logic [5:0]           cfg_base_delay,
  input  logic [23:0]          cfg_phase_step,
  input  logic [15:0]          cfg_coef_step,
  input  logic [14:0]          cfg_coef_limit,
  input  logic [47:0][15:0]    cfg_shear,
  input  logic                 shear_write,
  input  logic                 clear_clamp_count,
  input  logic                 clear_step_clamps,

  // staged coefficient writes
  input  logic                 coef_write,
  input  logic [3:0]           coef_index,
  input  logic [15:0]          coef_wdata,
  input  logic                 fit_write,
  input  logic [3:0]           fit_index,
  input  logic [15:0]          fit_value,

  // zpd frame
  input  logic                 zpd_frame_write,
  input  logic [15:0]          zpd_frame_wdata,
  input  logic                 zpd_pending_valid,
  input  logic [15:0]          zpd_pending_value,

  // sample input
  input  logic [2:0]           lane_take,
  input  logic                 frame_begin,
  input  logic                 scan_begin,
  input  logic                 sync_lost,

  // position streams
  input  logic [2:0]           pos_take,
  output logic [2:0][5:0]      pos_m,
  output logic [2:0][11:0]     pos_mu,
  output logic [2:0][12:0]     pos_mu6,
  output logic [2:0]           pos_ready,

  output logic [15:0][15:0]    staged_coef,
  output logic [15:0][15:0]    active_coef,
  output logic [15:0]          zpd_frame,
  output logic [31:0]          clamp_count,
  output logic [31:0]          step_clamps,
  output logic                 scan_active
);

  // output scan of input frame k + 2
  logic [5:0]  frame_next;
  logic [63:0] scan_history;
  logic [5:0]  history_index;
  logic        history_flag;
  logic        scan_start_target;
  logic        switch_now;
  logic        in_scan;
  logic        target_in_scan;
  logic [15:0] scan_index_next;
  logic [15:0] target_index;
  logic [5:0]  target_frame;

  // with D = 2 the source frame is the one whose beat 0 was just accepted, so its flag comes
  // from scan_begin and not from the history
  assign history_index = frame_next + 6'd2 - cfg_base_delay;
  assign scan_start_target = (cfg_base_delay == 6'd2) ? scan_begin : history_flag;
  assign switch_now = frame_begin & scan_start_target;
  assign target_in_scan = in_scan | scan_start_target;
  assign target_index = scan_start_target ? 16'd0 : scan_index_next;
  assign target_frame = frame_next + 6'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_next <= '0;
      scan_history <= '0;
      history_flag <= 1'b0;
      in_scan <= 1'b0;
      scan_index_next <= '0;
    end else begin
      history_flag <= scan_history[history_index];
      if (frame_begin) begin
        frame_next <= frame_next + 6'd1;
        scan_history[frame_next] <= scan_begin;
        in_scan <= target_in_scan;
        scan_index_next <= (target_index == 16'hffff) ? target_index : target_index + 16'd1;
      end
    end
  end

  // zpd frame and the pending offset of the ending scan
  logic        pending_valid;
  logic [15:0] pending_value;
  logic        latch_now;
  logic        pending_now_valid;
  logic [15:0] pending_now_value;
  logic        zpd_load;
  logic [15:0] zpd_target;
  logic [16:0] target_dn;

  assign latch_now = frame_begin & scan_begin;
  assign pending_now_valid = latch_now ? zpd_pending_valid : pending_valid;
  assign pending_now_value = latch_now ? zpd_pending_value : pending_value;
  assign zpd_load = switch_now & pending_now_valid;
  assign zpd_target = zpd_load ? pending_now_value : zpd_frame;
  assign target_dn = target_in_scan ? {1'b0, target_index} - {1'b0, zpd_target} : 17'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_value <= '0;
      zpd_frame <= '0;
    end else begin
      if (switch_now) begin
        pending_valid <= 1'b0;
      end else if (latch_now) begin
        pending_valid <= zpd_pending_valid;
      end
      if (latch_now) begin
        pending_value <= zpd_pending_value;
      end
      if (zpd_frame_write) begin
        zpd_frame <= zpd_frame_wdata;
      end else if (zpd_load) begin
        zpd_frame <= pending_now_value;
      end
    end
  end

  // frame context, indexed by frame mod 4
  logic [3:0][21:0] context_tau;
  logic [3:0][16:0] context_dn;
  logic [3:0]       context_scan_start;
  logic [5:0]       ready_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_dn <= '0;
      context_scan_start <= '0;
      scan_active <= 1'b0;
    end else if (frame_begin) begin
      context_dn[target_frame[1:0]] <= target_dn;
      context_scan_start[target_frame[1:0]] <= scan_start_target;
      scan_active <= scan_active | context_scan_start[frame_next[1:0]];
    end
  end

  // coefficient sweep, one coefficient a cycle from frame_begin
  logic        sweep_active;
  logic [3:0]  sweep_index;
  logic        sweep_switch;
  logic [5:0]  sweep_frame;
  logic        sweep_mask;
  logic [15:0] sweep_step;
  logic [14:0] sweep_limit;
  logic        sweep_hold;
  logic        read_valid;
  logic [3:0]  read_index;
  logic        read_switch;

  assign read_valid = frame_begin | sweep_active;
  assign read_index = frame_begin ? 4'd0 : sweep_index;
  assign read_switch = frame_begin ? switch_now : sweep_switch;

  // lane 0 may take beat 0 of the next frame only once the sweep reads its last coefficient
  assign sweep_hold = sweep_active & (sweep_index < 4'd14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
      sweep_switch <= 1'b0;
      sweep_frame <= '0;
      sweep_mask <= 1'b0;
      sweep_step <= '0;
      sweep_limit <= '0;
    end else if (frame_begin) begin
      sweep_active <= 1'b1;
      sweep_index <= 4'd1;
      sweep_switch <= switch_now;
      sweep_frame <= target_frame;
      sweep_mask <= target_in_scan;
      sweep_step <= cfg_coef_step;
      sweep_limit <= cfg_coef_limit;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 4'd1;
      if (sweep_index == 4'd15) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // step clamp
  logic               step_valid;
  logic               step_switch;
  logic [3:0]         step_index;
  logic signed [16:0] step_difference;
  logic [15:0]        step_active;
  logic [15:0]        read_staged;
  logic [15:0]        read_active;

  assign read_staged = staged_coef[read_index];
  assign read_active = active_coef[read_index];

  // the staged value is clamped to the limit before the step, so no move exceeds the step; the sweep reads
  // the limit as it stands at frame_begin, the first coefficient from the register and the rest from the copy
  logic        [14:0] read_bound;
  logic signed [16:0] read_limit;
  logic signed [16:0] read_target;

  assign read_bound = frame_begin ? cfg_coef_limit : sweep_limit;
  assign read_limit = $signed({2'd0, read_bound});

  always_comb begin
    read_target = $signed({read_staged[15], read_staged});
    if (read_target > read_limit) begin
      read_target = read_limit;
    end else if (read_target < -read_limit) begin
      read_target = -read_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_switch <= read_switch;
    step_index <= read_index;
    step_difference <= read_target - $signed({read_active[15], read_active});
    step_active <= read_active;
  end

  logic signed [16:0] step_limit;
  logic signed [16:0] step_change;
  logic               add_valid;
  logic               add_switch;
  logic [3:0]         add_index;
  logic signed [16:0] add_change;
  logic [15:0]        add_active;
  logic               add_limited;

  assign step_limit = $signed({1'b0, sweep_step});

  always_comb begin
    step_change = step_difference;
    if (!step_switch) begin
      step_change = '0;
    end else if (step_difference > step_limit) begin
      step_change = step_limit;
    end else if (step_difference < -step_limit) begin
      step_change = -step_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_switch <= step_switch;
    add_index <= step_index;
    add_change <= step_change;
    add_active <= step_active;
    add_limited <= step_switch && (step_difference > step_limit || step_difference < -step_limit);
  end

  // moves limited by the step
  ghost_counter u_step_clamps (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_step_clamps),
    .increment (add_valid && add_limited),
    .count     (step_clamps)
  );

  // step added
  logic               limit_valid;
  logic               limit_switch;
  logic [3:0]         limit_index;
  logic signed [17:0] limit_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    limit_switch <= add_switch;
    limit_index <= add_index;
    limit_sum <= $signed({{2{add_active[15]}}, add_active}) + $signed({add_change[16], add_change});
  end

  // phase of each harmonic, p_h = h * theta, one harmonic every two coefficients
  logic [23:0] theta_part0;
  logic [19:0] theta_part1;
  logic [15:0] theta_part2;
  logic [11:0] theta_part3;
  logic        theta_zero;
  logic [23:0] theta;
  logic [23:0] phase;

  always_ff @(posedge clk) begin
    theta_part0 <= {20'd0, scan_index_next[3:0]} * cfg_phase_step;
    theta_part1 <= {16'd0, scan_index_next[7:4]} * cfg_phase_step[19:0];
    theta_part2 <= {12'd0, scan_index_next[11:8]} * cfg_phase_step[15:0];
    theta_part3 <= {8'd0, scan_index_next[15:12]} * cfg_phase_step[11:0];
    theta_zero <= scan_start_target;
    if (sweep_active && sweep_index == 4'd1) begin
      theta <= theta_zero ? 24'd0 : theta_part0 + {theta_part1, 4'd0} + {theta_part2, 8'd0} + {theta_part3, 12'd0};
    end
    if (add_valid && !add_index[0]) begin
      phase <= (add_index == 4'd0) ? theta : phase + theta;
    end
  end

  // table lookup, cosine at even and sine at odd index
  logic [9:0]  step_of_turn;
  logic [1:0]  quadrant;
  logic [7:0]  rom_address;
  logic [14:0] rom_value;

  assign step_of_turn = phase[23:14];
  assign quadrant = step_of_turn[9:8] + {1'b0, !limit_index[0]};
  assign rom_address = quadrant[0] ? ~step_of_turn[7:0] : step_of_turn[7:0];

  sine_rom u_sine_rom (
    .address (rom_address),
    .value   (rom_value)
  );

  // harmonic products
  logic              multiply_valid;
  logic              multiply_first;
  logic              multiply_last;
  logic              multiply_negative;
  logic [15:0]       multiply_coef;
  logic [14:0]       multiply_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= limit_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first <= limit_index == 4'd0;
    multiply_last <= limit_index == 4'd15;
    multiply_negative <= quadrant[1];
    multiply_coef <= limit_sum[15:0];
    multiply_sine <= rom_value;
  end

  logic signed [24:0] product_low;
  logic signed [23:0] product_high;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_negative;
  logic signed [24:0] product_low_part;
  logic signed [23:0] product_high_part;

  assign product_low = $signed({{9{multiply_coef[15]}}, multiply_coef}) * $signed({16'd0, 1'b0, multiply_sine[7:0]});
  assign product_high = $signed({{8{multiply_coef[15]}}, multiply_coef}) * $signed({16'd0, 1'b0, multiply_sine[14:8]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= multiply_first;
    product_last <= multiply_last;
    product_negative <= multiply_negative;
    product_low_part <= product_low;
    product_high_part <= product_high;
  end

  logic signed [31:0] term;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic               term_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= product_first;
    term_last <= product_last;
    term_negative <= product_negative;
    term <= $signed({product_high_part, 8'd0}) + $signed({{7{product_low_part[24]}}, product_low_part});
  end

  // accumulation, started at 2^12 so that tau12 = acc >>> 13 rounds
  logic signed [35:0] accumulator;
  logic signed [35:0] accumulator_base;
  logic signed [35:0] accumulator_term;
  logic signed [35:0] accumulator_sum;
  logic        [5:0]  accumulate_frame;
  logic               accumulate_mask;

  assign accumulator_base = term_first ? 36'sd4096 : accumulator;
  assign accumulator_term = $signed({{4{term[31]}}, term});
  assign accumulator_sum = term_negative ? accumulator_base - accumulator_term : accumulator_base + accumulator_term;

  always_ff @(posedge clk) begin
    accumulator <= accumulator_sum;
    if (term_valid && term_first) begin
      accumulate_frame <= sweep_frame;
      accumulate_mask <= sweep_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_tau <= '0;
      ready_frame <= 6'd1;
    end else if (term_valid && term_last) begin
      context_tau[accumulate_frame[1:0]] <= accumulate_mask ? accumulator_sum[34:13] : 22'd0;
      ready_frame <= accumulate_frame;
    end
  end

  // coefficient banks
  logic staged_enable;
  logic active_enable;
  logic staged_clock;
  logic active_clock;

  assign staged_enable = coef_write | fit_write;
  assign active_enable = limit_valid & limit_switch;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_enable),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge staged_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_coef <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (coef_write && coef_index == 4'(index)) begin
          staged_coef[index] <= coef_wdata;
        end else if (fit_write && fit_index == 4'(index)) begin
          staged_coef[index] <= fit_value;
        end
      end
    end
  end

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_coef <= '0;
    end else if (active_enable) begin
      active_coef[limit_index] <= limit_sum[15:0];
    end
  end

  // position streams
  logic [2:0][15:0][15:0] lane_shear;
  logic [2:0]             clamp_taken;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      for (int group = 0; group < 4; group++) begin
        for (int slot = 0; slot < 4; slot++) begin
          lane_shear[lane][4 * group + slot] = cfg_shear[4 * (lane + 3 * group) + slot];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : lanes
    timing_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_take       (lane_take[lane]),
      .pos_take        (pos_take[lane]),
      .sync_lost       (sync_lost),
      .shear_write     (shear_write),
      .group_zero_hold (lane == 0 ? sweep_hold : 1'b0),
      .frame_next      (frame_next),
      .ready_frame     (ready_frame),
      .context_tau     (context_tau),
      .context_dn      (context_dn),
      .base_delay      (cfg_base_delay),
      .shear           (lane_shear[lane]),
      .pos_m           (pos_m[lane]),
      .pos_mu          (pos_mu[lane]),
      .pos_mu6         (pos_mu6[lane]),
      .pos_ready       (pos_ready[lane]),
      .clamp_taken     (clamp_taken[lane])
    );
  end

  // clamp counter
  logic [1:0]  clamp_increment;
  logic [32:0] clamp_total;

  assign clamp_increment = {1'b0, clamp_taken[0]} + {1'b0, clamp_taken[1]} + {1'b0, clamp_taken[2]};
  assign clamp_total = {1'b0, clamp_count} + {31'd0, clamp_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count <= '0;
    end else if (clear_clamp_count) begin
      clamp_count <= '0;
    end else if (clamp_total[32]) begin
      clamp_count <= '1;
    end else begin
      clamp_count <= clamp_total[31:0];
    end
  end

endmodule
