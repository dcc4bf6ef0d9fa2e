module sample_output (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       lane_out_valid,
  input  logic [2:0][63:0] lane_out_data,
  input  logic [2:0]       lane_out_frame_start,
  input  logic [2:0]       lane_out_scan_start,

  output logic             sample_out_valid,
  input  logic             sample_out_ready,
  output logic [63:0]      sample_out_data,
  output logic             sample_out_frame_start,
  output logic             sample_out_scan_start,

  output logic [4:0]       out_free
);

  localparam int DEPTH = 16;
  localparam logic [4:0] CAPACITY = 5'd17;

  // merge of the lanes, at most one valid
  logic        incoming_valid;
  logic [65:0] incoming;

  always_comb begin
    incoming_valid = |lane_out_valid;
    incoming = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_out_valid[lane]) begin
        incoming = incoming | {lane_out_scan_start[lane], lane_out_frame_start[lane], lane_out_data[lane]};
      end
    end
  end

  // fifo behind the output register
  logic [65:0] fifo_word [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic        fifo_empty;
  logic        output_open;
  logic        push;
  logic        pop;

  assign fifo_empty = fifo_count == 5'd0;
  assign output_open = !sample_out_valid | sample_out_ready;
  assign pop = output_open & !fifo_empty;
  assign push = incoming_valid & !(output_open & fifo_empty);

  // every arrival is written at the write pointer, which moves only on a push, so the
  // storage enables do not wait for sample_out_ready
  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      fifo_word[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  // output register at the notch
  logic [65:0] fifo_head;

  assign fifo_head = fifo_word[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out_valid <= 1'b0;
      sample_out_frame_start <= 1'b0;
      sample_out_scan_start <= 1'b0;
    end else if (output_open) begin
      sample_out_valid <= !fifo_empty | incoming_valid;
      if (!fifo_empty) begin
        {sample_out_scan_start, sample_out_frame_start} <= fifo_head[65:64];
      end else if (incoming_valid) begin
        {sample_out_scan_start, sample_out_frame_start} <= incoming[65:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      if (!fifo_empty) begin
        sample_out_data <= fifo_head[63:0];
      end else if (incoming_valid) begin
        sample_out_data <= incoming[63:0];
      end
    end
  end

  // free places, counted at the edge that changes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_free <= CAPACITY;
    end else if (incoming_valid && !(sample_out_valid && sample_out_ready)) begin
      out_free <= out_free - 5'd1;
    end else if (!incoming_valid && sample_out_valid && sample_out_ready) begin
      out_free <= out_free + 5'd1;
    end
  end

endmodule
