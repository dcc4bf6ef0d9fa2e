module register_port (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // host port on reg_clk
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ack,

  // configuration
  output logic [5:0]            cfg_base_delay,
  output logic [23:0]           cfg_phase_step,
  output logic [15:0]           cfg_coef_step,
  output logic [14:0]           cfg_coef_limit,
  output logic [15:0]           cfg_loop_gain,
  output logic [5:0]            cfg_ghost_shift,
  output logic [31:0]           cfg_zpd_start,
  output logic [15:0]           cfg_i_offset,
  output logic [15:0]           cfg_q_offset,
  output logic [15:0]           cfg_i_gain,
  output logic [15:0]           cfg_q_gain,
  output logic                  cfg_fit_enable,
  output logic [47:0][15:0]     cfg_shear,
  output logic                  shear_write,

  // timing model
  output logic                  coef_write,
  output logic [3:0]            coef_index,
  output logic [15:0]           coef_wdata,
  input  logic [15:0][15:0]     staged_coef,
  input  logic [15:0][15:0]     active_coef,
  output logic                  zpd_frame_write,
  output logic [15:0]           zpd_frame_wdata,
  input  logic [15:0]           zpd_frame,

  // ghost fit memories
  output logic                  mem_request,
  output logic                  mem_write,
  output logic [9:0]            mem_address,
  output logic [31:0]           mem_wdata,
  input  logic                  mem_done,
  input  logic [31:0]           mem_rdata,

  // counters and status
  output logic                  clear_clamp_count,
  output logic                  clear_frame_errors,
  output logic                  clear_ghost_discards,
  output logic                  clear_fit_count,
  output logic                  clear_fit_skips,
  output logic                  clear_step_clamps,
  input  logic [31:0]           clamp_count,
  input  logic [31:0]           frame_errors,
  input  logic [31:0]           ghost_discards,
  input  logic [31:0]           fit_count,
  input  logic [31:0]           fit_skips,
  input  logic [31:0]           step_clamps,
  input  logic                  fit_busy,
  input  logic                  window_valid,
  input  logic                  scan_active,
  input  logic                  frame_sync,
  input  logic [15:0]           zpd_measured,
  input  logic                  zpd_seen,
  input  logic [31:0]           phase_u
);

  localparam int READY_DELAY = 5;

  logic        host_ready;
  logic        core_ready;
  logic        host_sees_core_ready;
  logic        core_sees_host_ready;
  logic        host_blocked;
  logic        core_blocked;

  logic        request_toggle;
  logic        request_synchronized;
  logic        request_seen;
  logic        done_toggle;
  logic        done_synchronized;
  logic        done_seen;

  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;

  logic        waiting;
  logic        core_busy;
  logic        orphaned;
  logic        access_valid;
  logic        access_done;
  logic [31:0] access_rdata;

  // ready levels
  // Each side stays blocked for READY_DELAY cycles after its own reset and sends that level as its reset level.
  // The delay covers the refill of its own toggle synchronizer and a toggle that the other side sent before the
  // reset reached it, and the other side retries only once this side takes strobes again.
  logic [READY_DELAY-1:0] host_ready_chain;
  logic [READY_DELAY-1:0] core_ready_chain;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_ready_chain <= '0;
    end else begin
      host_ready_chain <= {host_ready_chain[READY_DELAY-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_chain <= '0;
    end else begin
      core_ready_chain <= {core_ready_chain[READY_DELAY-2:0], 1'b1};
    end
  end

  assign host_ready = host_ready_chain[READY_DELAY-1];
  assign core_ready = core_ready_chain[READY_DELAY-1];

  // reset levels across, two stages, no reset
  synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_ready_to_host (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (core_ready),
    .data_out (host_sees_core_ready)
  );

  synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_host_ready_to_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (host_ready),
    .data_out (core_sees_host_ready)
  );

  assign host_blocked = !host_ready || !host_sees_core_ready;
  assign core_blocked = !core_ready || !core_sees_host_ready;

  // toggles across, four stages so that a reset block always lands first
  synchronizer #(
    .WIDTH       (1),
    .STAGES      (4),
    .RESET_VALUE (1'b0)
  ) u_request_to_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_synchronized)
  );

  synchronizer #(
    .WIDTH       (1),
    .STAGES      (4),
    .RESET_VALUE (1'b0)
  ) u_done_to_host (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (done_toggle),
    .data_out (done_synchronized)
  );

  // host side handshake
  // A request pending when the core resets falls back to idle and is issued again from the held reg_req once the
  // core is ready. The reset has undone whatever the first issue did.
  logic acknowledged;
  logic done_edge;
  logic issue;
  logic complete;

  assign done_edge = done_synchronized != done_seen;
  assign issue = reg_req && !waiting && !acknowledged && !host_blocked;
  assign complete = waiting && done_edge && !host_blocked;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_toggle <= 1'b0;
      done_seen <= 1'b0;
      waiting <= 1'b0;
      acknowledged <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      done_seen <= done_synchronized;

      if (issue) begin
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end else if (waiting && (host_blocked || done_edge)) begin
        waiting <= 1'b0;
      end

      if (complete) begin
        acknowledged <= 1'b1;
        reg_rdata <= access_rdata;
      end else if (!reg_req) begin
        acknowledged <= 1'b0;
      end

      reg_ack <= (acknowledged || complete) && reg_req && !host_blocked;
    end
  end

  // held request, no reset
  always_ff @(posedge reg_clk) begin
    if (issue) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // core side
  // A request whose completion would arrive after the host side was reset is orphaned and ends without a toggle.
  logic request_edge;
  logic start;

  assign request_edge = request_synchronized != request_seen;
  assign start = request_edge && !core_busy && !core_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      core_busy <= 1'b0;
      orphaned <= 1'b0;
      access_valid <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      access_valid <= start;

      if (core_blocked || !core_busy) begin
        request_seen <= request_synchronized;
      end

      if (start) begin
        core_busy <= 1'b1;
      end else if (access_done) begin
        core_busy <= 1'b0;
      end

      if (access_done) begin
        orphaned <= 1'b0;
      end else if (core_busy && core_blocked) begin
        orphaned <= 1'b1;
      end

      if (access_done && !orphaned && !core_blocked) begin
        done_toggle <= !done_toggle;
      end
    end
  end

  register_file u_file (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_valid         (access_valid),
    .access_write         (held_write),
    .access_address       (held_address),
    .access_wdata         (held_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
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
