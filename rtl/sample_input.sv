module sample_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_in_valid,
  output logic        sample_in_ready,
  input  logic [63:0] sample_in_data,
  input  logic        sample_in_frame_start,
  input  logic        sample_in_scan_start,

  input  logic [5:0]  cfg_base_delay,
  input  logic        clear_frame_errors,
  input  logic [4:0]  out_free,
  input  logic [2:0]  lane_done,
  input  logic [2:0]  pos_ready,

  output logic [2:0]  lane_take,
  output logic [2:0]  lane_open,
  output logic [1:0]  take_group,
  output logic [5:0]  take_frame,
  output logic [63:0] beat_data,
  output logic        beat_zero,
  output logic        beat_out_frame_start,
  output logic        beat_out_scan_start,

  output logic        frame_begin,
  output logic        scan_begin,
  output logic        frame_sync,
  output logic        window_valid,
  output logic        sync_lost,
  output logic [31:0] frame_errors
);

  localparam logic [3:0] FRAME_BEATS = 4'd12;
  localparam logic [5:0] LAST_ZERO_FRAME = 6'd62;

  logic        start_open;
  logic [5:0]  frame_count;
  logic [2:0]  beat_open;
  logic [3:0]  next_beat;
  logic [1:0]  next_lane;
  logic [1:0]  next_group;
  logic [1:0]  lane_busy [3];
  logic [4:0]  in_flight;
  logic [61:0] scan_history;
  logic [63:0] scan_history_taps;
  logic        scan_history_pick;

  // acceptance
  logic take_start;
  logic take_beat;
  logic take;
  logic sync_error;
  logic frame_complete;

  assign frame_complete = next_beat == FRAME_BEATS;

  // lane_take is the only path from the port to an output, so it uses registered terms alone
  assign lane_take[0] = sample_in_valid & (sample_in_frame_start ? start_open : beat_open[0]);
  assign lane_take[1] = sample_in_valid & !sample_in_frame_start & beat_open[1];
  assign lane_take[2] = sample_in_valid & !sample_in_frame_start & beat_open[2];

  // lanes that can take a beat at the next edge, from registers alone, for the lanes' clock gates
  assign lane_open = {beat_open[2], beat_open[1], beat_open[0] | start_open};

  // group and frame of a beat being taken, from registers alone, so a lane can load its slot 0 write at the
  // acceptance edge; start_open and beat_open are never both set
  assign take_group = start_open ? 2'd0 : next_group;
  assign take_frame = start_open ? frame_count + 6'd1 : frame_count;

  assign take_start = sample_in_valid & sample_in_frame_start & start_open;
  assign take_beat = sample_in_valid & !sample_in_frame_start & (|beat_open);
  assign take = take_start | take_beat;

  // a frame start inside a frame, or a beat after beat 11, breaks sync
  assign sync_error = sample_in_valid & sample_in_ready & frame_sync
                    & (sample_in_frame_start ? !frame_complete : frame_complete);

  // lane and credit for the next edge
  logic [3:0] lane_free;
  logic       credit_idle;
  logic       credit_take;
  logic [1:0] route_lane;
  logic [1:0] following_lane;
  logic       ready_next;
  logic       start_next;
  logic [2:0] beat_next;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_free[lane] = lane_busy[lane] <= 2'd1;
    end
    lane_free[3] = 1'b0;
  end

  // out_free is one edge old, so this edge's take is counted and its read is not
  assign credit_idle = {1'b0, in_flight} < {1'b0, out_free};
  assign credit_take = {1'b0, in_flight} + 6'd2 <= {1'b0, out_free};

  assign route_lane = (frame_sync && !frame_complete) ? next_lane : 2'd0;
  assign following_lane = (next_lane == 2'd2) ? 2'd0 : next_lane + 2'd1;

  // a lane also needs its next positions prepared, which the timing model signals a cycle ahead
  logic [3:0] lane_prepared;

  assign lane_prepared = {1'b0, pos_ready};

  always_comb begin
    ready_next = lane_free[route_lane] & lane_prepared[route_lane] & credit_idle;
    start_next = ready_next & (!frame_sync | frame_complete);
    beat_next = '0;
    beat_next[next_lane] = ready_next & frame_sync & !frame_complete;

    if (take_start) begin
      ready_next = lane_free[1] & lane_prepared[1] & credit_take;
      start_next = 1'b0;
      beat_next = {1'b0, ready_next, 1'b0};
    end else if (take_beat) begin
      if (next_beat == FRAME_BEATS - 4'd1) begin
        ready_next = lane_free[0] & lane_prepared[0] & credit_take;
        start_next = ready_next;
        beat_next = '0;
      end else begin
        ready_next = lane_free[following_lane] & lane_prepared[following_lane] & credit_take;
        start_next = 1'b0;
        beat_next = '0;
        beat_next[following_lane] = ready_next;
      end
    end else if (sync_error) begin
      // one idle cycle, so that the timing model restarts its positions before the next frame start
      ready_next = 1'b0;
      start_next = 1'b0;
      beat_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_in_ready <= 1'b0;
      start_open <= 1'b0;
      beat_open <= '0;
    end else begin
      sample_in_ready <= ready_next;
      start_open <= start_next;
      beat_open <= beat_next;
    end
  end

  // beat position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync <= 1'b0;
      next_beat <= '0;
      next_lane <= '0;
      next_group <= '0;
    end else if (take_start) begin
      frame_sync <= 1'b1;
      next_beat <= 4'd1;
      next_lane <= 2'd1;
      next_group <= 2'd0;
    end else if (take_beat) begin
      next_beat <= next_beat + 4'd1;
      next_lane <= following_lane;
      if (next_lane == 2'd2) begin
        next_group <= next_group + 2'd1;
      end
    end else if (sync_error) begin
      frame_sync <= 1'b0;
    end
  end

  // lane restart spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 3; lane++) begin
        lane_busy[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (lane_take[lane]) begin
          lane_busy[lane] <= 2'd3;
        end else if (lane_busy[lane] != 2'd0) begin
          lane_busy[lane] <= lane_busy[lane] - 2'd1;
        end
      end
    end
  end

  // beats between acceptance and the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (take && !(|lane_done)) begin
      in_flight <= in_flight + 5'd1;
    end else if (!take && (|lane_done)) begin
      in_flight <= in_flight - 5'd1;
    end
  end

  // frame count and scan-start history
  // frame_count is k mod 64 of the latest frame and starts at all ones, so the first frame is 0.
  // When beat 0 of frame k arrives, history bit i belongs to frame k - 1 - i.
  assign scan_history_taps = {2'b00, scan_history};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 6'h3f;
      window_valid <= 1'b0;
      scan_history <= '0;
      scan_history_pick <= 1'b0;
    end else begin
      scan_history_pick <= scan_history_taps[cfg_base_delay - 6'd1];
      if (take_start) begin
        frame_count <= frame_count + 6'd1;
        window_valid <= window_valid | (frame_count == LAST_ZERO_FRAME);
        scan_history <= {scan_history[60:0], sample_in_scan_start};
      end
    end
  end


  // input register
  // the lanes read it only at the edge after a beat's acceptance, so it loads on every edge that the
  // port is ready, and the port's valid, which arrives 6.0 ns into the cycle, drives no 64-bit enable
  always_ff @(posedge clk) begin
    if (sample_in_ready) begin
      beat_data <= sample_in_data;
    end
  end

  // every accepted beat is loaded
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      take_when_ready: assert (sample_in_ready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_zero <= 1'b1;
      beat_out_frame_start <= 1'b0;
      beat_out_scan_start <= 1'b0;
    end else if (take_start) begin
      beat_zero <= !(window_valid | (frame_count == LAST_ZERO_FRAME));
      beat_out_frame_start <= 1'b1;
      beat_out_scan_start <= scan_history_pick;
    end else if (take_beat) begin
      beat_out_frame_start <= 1'b0;
      beat_out_scan_start <= 1'b0;
    end
  end

  // pulses and error count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
      scan_begin <= 1'b0;
      sync_lost <= 1'b0;
      frame_errors <= '0;
    end else begin
      frame_begin <= take_start;
      scan_begin <= take_start & sample_in_scan_start;
      sync_lost <= sync_error;
      if (clear_frame_errors) begin
        frame_errors <= '0;
      end else if (sync_error && frame_errors != 32'hffffffff) begin
        frame_errors <= frame_errors + 32'd1;
      end
    end
  end

endmodule
