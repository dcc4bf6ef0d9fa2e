module jsc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // the flow stitches the chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  input  logic        sample_in_valid,
  output logic        sample_in_ready,
  input  logic [63:0] sample_in_data,
  input  logic        sample_in_frame_start,
  input  logic        sample_in_scan_start,

  input  logic        metrology_valid,
  input  logic [31:0] metrology_data,

  input  logic        ghost_in_valid,
  output logic        ghost_in_ready,
  input  logic [63:0] ghost_in_data,
  input  logic        ghost_in_last,

  output logic        sample_out_valid,
  input  logic        sample_out_ready,
  output logic [63:0] sample_out_data,
  output logic        sample_out_frame_start,
  output logic        sample_out_scan_start,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // configuration
  logic [5:0]        cfg_base_delay;
  logic [23:0]       cfg_phase_step;
  logic [15:0]       cfg_coef_step;
  logic [14:0]       cfg_coef_limit;
  logic [15:0]       cfg_loop_gain;
  logic [5:0]        cfg_ghost_shift;
  logic [31:0]       cfg_zpd_start;
  logic [15:0]       cfg_i_offset;
  logic [15:0]       cfg_q_offset;
  logic [15:0]       cfg_i_gain;
  logic [15:0]       cfg_q_gain;
  logic              cfg_fit_enable;
  logic [47:0][15:0] cfg_shear;
  logic              shear_write;

  // coefficients and zpd frame
  logic              coef_write;
  logic [3:0]        coef_index;
  logic [15:0]       coef_wdata;
  logic [15:0][15:0] staged_coef;
  logic [15:0][15:0] active_coef;
  logic              fit_write;
  logic [3:0]        fit_index;
  logic [15:0]       fit_value;
  logic              zpd_frame_write;
  logic [15:0]       zpd_frame_wdata;
  logic [15:0]       zpd_frame;
  logic              zpd_pending_valid;
  logic [15:0]       zpd_pending_value;

  // ghost memories
  logic              mem_request;
  logic              mem_write;
  logic [9:0]        mem_address;
  logic [31:0]       mem_wdata;
  logic              mem_done;
  logic [31:0]       mem_rdata;

  // counters and status
  logic              clear_clamp_count;
  logic              clear_frame_errors;
  logic              clear_ghost_discards;
  logic              clear_fit_count;
  logic              clear_fit_skips;
  logic              clear_step_clamps;
  logic [31:0]       clamp_count;
  logic [31:0]       frame_errors;
  logic [31:0]       ghost_discards;
  logic [31:0]       fit_count;
  logic [31:0]       fit_skips;
  logic [31:0]       step_clamps;
  logic              fit_busy;
  logic              window_valid;
  logic              scan_active;
  logic              frame_sync;
  logic [15:0]       zpd_measured;
  logic              zpd_seen;
  logic [31:0]       phase_u;

  // beats and positions
  logic [2:0]        lane_take;
  logic [2:0]        lane_open;
  logic [63:0]       beat_data;
  logic [1:0]        take_group;
  logic [5:0]        take_frame;
  logic              beat_zero;
  logic              beat_out_frame_start;
  logic              beat_out_scan_start;
  logic              frame_begin;
  logic              scan_begin;
  logic              sync_lost;
  logic [4:0]        out_free;
  logic [2:0]        pos_take;
  logic [2:0]        pos_ready;
  logic [2:0][5:0]   pos_m;
  logic [2:0][11:0]  pos_mu;
  logic [2:0][12:0]  pos_mu6;

  // lane outputs
  logic [2:0]        lane_out_valid;
  logic [2:0][63:0]  lane_out_data;
  logic [2:0]        lane_out_frame_start;
  logic [2:0]        lane_out_scan_start;

  sample_input u_sample_input (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .sample_in_valid       (sample_in_valid),
    .sample_in_ready       (sample_in_ready),
    .sample_in_data        (sample_in_data),
    .sample_in_frame_start (sample_in_frame_start),
    .sample_in_scan_start  (sample_in_scan_start),
    .cfg_base_delay        (cfg_base_delay),
    .clear_frame_errors    (clear_frame_errors),
    .out_free              (out_free),
    .lane_done             (lane_out_valid),
    .pos_ready             (pos_ready),
    .lane_take             (lane_take),
    .lane_open             (lane_open),
    .take_group            (take_group),
    .take_frame            (take_frame),
    .beat_data             (beat_data),
    .beat_zero             (beat_zero),
    .beat_out_frame_start  (beat_out_frame_start),
    .beat_out_scan_start   (beat_out_scan_start),
    .frame_begin           (frame_begin),
    .scan_begin            (scan_begin),
    .frame_sync            (frame_sync),
    .window_valid          (window_valid),
    .sync_lost             (sync_lost),
    .frame_errors          (frame_errors)
  );

  metrology_frontend u_metrology (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .metrology_valid   (metrology_valid),
    .metrology_data    (metrology_data),
    .cfg_i_offset      (cfg_i_offset),
    .cfg_q_offset      (cfg_q_offset),
    .cfg_i_gain        (cfg_i_gain),
    .cfg_q_gain        (cfg_q_gain),
    .cfg_zpd_start     (cfg_zpd_start),
    .frame_begin       (frame_begin),
    .scan_begin        (scan_begin),
    .phase_u           (phase_u),
    .zpd_measured      (zpd_measured),
    .zpd_seen          (zpd_seen),
    .zpd_pending_valid (zpd_pending_valid),
    .zpd_pending_value (zpd_pending_value)
  );

  timing_model u_timing (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_base_delay    (cfg_base_delay),
    .cfg_phase_step    (cfg_phase_step),
    .cfg_coef_step     (cfg_coef_step),
    .cfg_coef_limit    (cfg_coef_limit),
    .cfg_shear         (cfg_shear),
    .shear_write       (shear_write),
    .clear_clamp_count (clear_clamp_count),
    .clear_step_clamps (clear_step_clamps),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .fit_write         (fit_write),
    .fit_index         (fit_index),
    .fit_value         (fit_value),
    .zpd_frame_write   (zpd_frame_write),
    .zpd_frame_wdata   (zpd_frame_wdata),
    .zpd_pending_valid (zpd_pending_valid),
    .zpd_pending_value (zpd_pending_value),
    .lane_take         (lane_take),
    .frame_begin       (frame_begin),
    .scan_begin        (scan_begin),
    .sync_lost         (sync_lost),
    .pos_take          (pos_take),
    .pos_m             (pos_m),
    .pos_mu            (pos_mu),
    .pos_mu6           (pos_mu6),
    .pos_ready         (pos_ready),
    .staged_coef       (staged_coef),
    .active_coef       (active_coef),
    .zpd_frame         (zpd_frame),
    .clamp_count       (clamp_count),
    .step_clamps       (step_clamps),
    .scan_active       (scan_active)
  );

  farrow_lane u_lane_0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lane_take            (lane_take[0]),
    .lane_open            (lane_open[0]),
    .take_group           (take_group),
    .take_frame           (take_frame),
    .beat_data            (beat_data),
    .beat_zero            (beat_zero),
    .beat_out_frame_start (beat_out_frame_start),
    .beat_out_scan_start  (beat_out_scan_start),
    .pos_m                (pos_m[0]),
    .pos_mu               (pos_mu[0]),
    .pos_mu6              (pos_mu6[0]),
    .pos_take             (pos_take[0]),
    .lane_out_valid       (lane_out_valid[0]),
    .lane_out_data        (lane_out_data[0]),
    .lane_out_frame_start (lane_out_frame_start[0]),
    .lane_out_scan_start  (lane_out_scan_start[0])
  );

  farrow_lane u_lane_1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lane_take            (lane_take[1]),
    .lane_open            (lane_open[1]),
    .take_group           (take_group),
    .take_frame           (take_frame),
    .beat_data            (beat_data),
    .beat_zero            (beat_zero),
    .beat_out_frame_start (beat_out_frame_start),
    .beat_out_scan_start  (beat_out_scan_start),
    .pos_m                (pos_m[1]),
    .pos_mu               (pos_mu[1]),
    .pos_mu6              (pos_mu6[1]),
    .pos_take             (pos_take[1]),
    .lane_out_valid       (lane_out_valid[1]),
    .lane_out_data        (lane_out_data[1]),
    .lane_out_frame_start (lane_out_frame_start[1]),
    .lane_out_scan_start  (lane_out_scan_start[1])
  );

  farrow_lane u_lane_2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lane_take            (lane_take[2]),
    .lane_open            (lane_open[2]),
    .take_group           (take_group),
    .take_frame           (take_frame),
    .beat_data            (beat_data),
    .beat_zero            (beat_zero),
    .beat_out_frame_start (beat_out_frame_start),
    .beat_out_scan_start  (beat_out_scan_start),
    .pos_m                (pos_m[2]),
    .pos_mu               (pos_mu[2]),
    .pos_mu6              (pos_mu6[2]),
    .pos_take             (pos_take[2]),
    .lane_out_valid       (lane_out_valid[2]),
    .lane_out_data        (lane_out_data[2]),
    .lane_out_frame_start (lane_out_frame_start[2]),
    .lane_out_scan_start  (lane_out_scan_start[2])
  );

  sample_output u_output (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .lane_out_valid         (lane_out_valid),
    .lane_out_data          (lane_out_data),
    .lane_out_frame_start   (lane_out_frame_start),
    .lane_out_scan_start    (lane_out_scan_start),
    .sample_out_valid       (sample_out_valid),
    .sample_out_ready       (sample_out_ready),
    .sample_out_data        (sample_out_data),
    .sample_out_frame_start (sample_out_frame_start),
    .sample_out_scan_start  (sample_out_scan_start),
    .out_free               (out_free)
  );

  ghost_fit u_ghost (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .ghost_in_valid       (ghost_in_valid),
    .ghost_in_ready       (ghost_in_ready),
    .ghost_in_data        (ghost_in_data),
    .ghost_in_last        (ghost_in_last),
    .cfg_fit_enable       (cfg_fit_enable),
    .cfg_ghost_shift      (cfg_ghost_shift),
    .cfg_loop_gain        (cfg_loop_gain),
    .cfg_coef_step        (cfg_coef_step),
    .cfg_coef_limit       (cfg_coef_limit),
    .active_coef          (active_coef),
    .fit_write            (fit_write),
    .fit_index            (fit_index),
    .fit_value            (fit_value),
    .fit_busy             (fit_busy),
    .mem_request          (mem_request),
    .mem_write            (mem_write),
    .mem_address          (mem_address),
    .mem_wdata            (mem_wdata),
    .mem_done             (mem_done),
    .mem_rdata            (mem_rdata),
    .clear_ghost_discards (clear_ghost_discards),
    .clear_fit_count      (clear_fit_count),
    .clear_fit_skips      (clear_fit_skips),
    .ghost_discards       (ghost_discards),
    .fit_count            (fit_count),
    .fit_skips            (fit_skips)
  );

  register_port u_registers (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (port_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_ack              (reg_ack),
    .cfg_base_delay       (cfg_base_delay),
    .cfg_phase_step       (cfg_phase_step),
    .cfg_coef_step        (cfg_coef_step),
    .cfg_coef_limit       (cfg_coef_limit),
    .cfg_loop_gain        (cfg_loop_gain),
    .cfg_ghost_shift      (cfg_ghost_shift),
    .cfg_zpd_start        (cfg_zpd_start),
    .cfg_i_offset         (cfg_i_offset),
    .cfg_q_offset         (cfg_q_offset),
    .cfg_i_gain           (cfg_i_gain),
    .cfg_q_gain           (cfg_q_gain),
    .cfg_fit_enable       (cfg_fit_enable),
    .cfg_shear            (cfg_shear),
    .shear_write          (shear_write),
    .coef_write           (coef_write),
    .coef_index           (coef_index),
    .coef_wdata           (coef_wdata),
    .staged_coef          (staged_coef),
    .active_coef          (active_coef),
    .zpd_frame_write      (zpd_frame_write),
    .zpd_frame_wdata      (zpd_frame_wdata),
    .zpd_frame            (zpd_frame),
    .mem_request          (mem_request),
    .mem_write            (mem_write),
    .mem_address          (mem_address),
    .mem_wdata            (mem_wdata),
    .mem_done             (mem_done),
    .mem_rdata            (mem_rdata),
    .clear_clamp_count    (clear_clamp_count),
    .clear_frame_errors   (clear_frame_errors),
    .clear_ghost_discards (clear_ghost_discards),
    .clear_fit_count      (clear_fit_count),
    .clear_fit_skips      (clear_fit_skips),
    .clear_step_clamps    (clear_step_clamps),
    .clamp_count          (clamp_count),
    .frame_errors         (frame_errors),
    .ghost_discards       (ghost_discards),
    .fit_count            (fit_count),
    .fit_skips            (fit_skips),
    .step_clamps          (step_clamps),
    .fit_busy             (fit_busy),
    .window_valid         (window_valid),
    .scan_active          (scan_active),
    .frame_sync           (frame_sync),
    .zpd_measured         (zpd_measured),
    .zpd_seen             (zpd_seen),
    .phase_u              (phase_u)
  );

endmodule
