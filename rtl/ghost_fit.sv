module ghost_fit (
  input  logic              clk,
  // the memory selects take rst_n as a synchronous reset and every other register as an asynchronous one
  // verilator lint_off SYNCASYNCNET
  input  logic              rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic              scan_en,

  input  logic              ghost_in_valid,
  output logic              ghost_in_ready,
  input  logic [63:0]       ghost_in_data,
  input  logic              ghost_in_last,

  input  logic              cfg_fit_enable,
  input  logic [5:0]        cfg_ghost_shift,
  input  logic [15:0]       cfg_loop_gain,
  input  logic [15:0]       cfg_coef_step,
  input  logic [14:0]       cfg_coef_limit,
  input  logic [15:0][15:0] active_coef,

  output logic              fit_write,
  output logic [3:0]        fit_index,
  output logic [15:0]       fit_value,
  output logic              fit_busy,

  input  logic              mem_request,
  input  logic              mem_write,
  input  logic [9:0]        mem_address,
  input  logic [31:0]       mem_wdata,
  output logic              mem_done,
  output logic [31:0]       mem_rdata,

  input  logic              clear_ghost_discards,
  input  logic              clear_fit_count,
  input  logic              clear_fit_skips,
  output logic [31:0]       ghost_discards,
  output logic [31:0]       fit_count,
  output logic [31:0]       fit_skips
);

  logic fit_running;
  logic second_word;
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (fit_running || ghost_in_valid || second_word),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // bin input
  logic       accept;
  logic       dropping;
  logic [8:0] bin_count;
  logic       store_bin;
  logic       set_complete;
  logic       set_discarded;
  logic       fit_start;

  assign accept = ghost_in_valid && ghost_in_ready;
  assign store_bin = accept && !dropping && !bin_count[8];
  assign set_complete = accept && ghost_in_last && !dropping && bin_count == 9'd255;
  assign set_discarded = accept && ghost_in_last && !dropping && bin_count != 9'd255;
  assign fit_start = set_complete && cfg_fit_enable;

  logic solver_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ghost_in_ready <= 1'b0;
      dropping <= 1'b1;
      bin_count <= '0;
      second_word <= 1'b0;
      fit_running <= 1'b0;
    end else begin
      ghost_in_ready <= !accept && !fit_running;
      second_word <= store_bin;
      if (fit_start) begin
        fit_running <= 1'b1;
      end else if (solver_done) begin
        fit_running <= 1'b0;
      end
      if (accept) begin
        if (ghost_in_last) begin
          dropping <= 1'b0;
          bin_count <= '0;
        end else if (bin_count != 9'd257) begin
          bin_count <= bin_count + 9'd1;
        end
      end
    end
  end

  assign fit_busy = fit_running;

  // bins write port, a beat takes two words
  logic        bins_write_enable;
  logic        bins_write_enable_next;
  logic [8:0]  bins_write_address;
  logic [8:0]  bins_write_address_next;
  logic [31:0] bins_write_data;
  logic [31:0] imaginary_word;

  assign bins_write_enable_next = store_bin || second_word;
  assign bins_write_address_next = store_bin ? {bin_count[7:0], 1'b0} : {bins_write_address[8:1], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_write_enable <= 1'b0;
    end else begin
      bins_write_enable <= bins_write_enable_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (store_bin) begin
      imaginary_word <= ghost_in_data[63:32];
      bins_write_data <= ghost_in_data[31:0];
    end else if (second_word) begin
      bins_write_data <= imaginary_word;
    end
    if (bins_write_enable_next) begin
      bins_write_address <= bins_write_address_next;
    end
  end

  // host access, held while a fit runs
  // only address bit 9 is decoded, so templates answer at 0..255 and at 256..511 alike
  logic        host_pending;
  logic        host_write;
  logic        host_bins;
  logic [8:0]  host_address;
  logic [31:0] host_wdata;
  logic        host_collision;
  logic        host_issue;
  logic [1:0]  host_flight;

  assign host_collision = host_bins && bins_write_enable_next && bins_write_address_next == host_address;
  assign host_issue = host_pending && !fit_running && !host_collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_flight <= '0;
      mem_done <= 1'b0;
    end else begin
      if (mem_request) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_flight <= {host_flight[0], host_issue};
      mem_done <= host_flight[1];
    end
  end

  always_ff @(posedge clk) begin
    if (mem_request) begin
      host_write <= mem_write;
      host_bins <= mem_address[9];
      host_address <= mem_address[8:0];
      host_wdata <= mem_wdata;
    end
  end

  // memory read ports, shared by the host and the solver
  logic       solver_template_read;
  logic [7:0] solver_template_address;
  logic       solver_bins_read;
  logic [8:0] solver_bins_address;

  logic       template_write_enable;
  logic       template_read_enable;
  logic [7:0] template_read_address;
  logic       bins_read_enable;
  logic [8:0] bins_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_write_enable <= 1'b0;
      template_read_enable <= 1'b0;
      bins_read_enable <= 1'b0;
    end else begin
      template_write_enable <= host_issue && host_write && !host_bins;
      template_read_enable <= solver_template_read || (host_issue && !host_write && !host_bins);
      bins_read_enable <= solver_bins_read || (host_issue && !host_write && host_bins);
    end
  end

  always_ff @(posedge clk) begin
    template_read_address <= solver_template_read ? solver_template_address : host_address[7:0];
    bins_read_address <= solver_bins_read ? solver_bins_address : host_address;
  end

  // memories
  logic [31:0] template_read_data;
  logic [31:0] bins_read_data;

  sram_256x32 u_templates (
    .clk           (clk),
    .write_enable  (template_write_enable),
    .write_address (host_address[7:0]),
    .write_data    (host_wdata),
    .read_enable   (template_read_enable),
    .read_address  (template_read_address),
    .read_data     (template_read_data)
  );

  sram_512x32 u_bins (
    .clk           (clk),
    .write_enable  (bins_write_enable),
    .write_address (bins_write_address),
    .write_data    (bins_write_data),
    .read_enable   (bins_read_enable),
    .read_address  (bins_read_address),
    .read_data     (bins_read_data)
  );

  assign mem_rdata = host_bins ? bins_read_data : template_read_data;

  // solver
  logic harmonic_skipped;
  logic stage_write;

  ghost_solver u_solver (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .start            (fit_start),
    .shift            (cfg_ghost_shift),
    .loop_gain        (cfg_loop_gain),
    .coef_step        (cfg_coef_step),
    .coef_limit       (cfg_coef_limit),
    .active_coef      (active_coef),
    .template_read    (solver_template_read),
    .template_address (solver_template_address),
    .bins_read        (solver_bins_read),
    .bins_address     (solver_bins_address),
    .template_data    (template_read_data),
    .bins_data        (bins_read_data),
    .harmonic_skipped (harmonic_skipped),
    .done             (solver_done),
    .stage_write      (stage_write),
    .stage_index      (fit_index),
    .stage_value      (fit_value)
  );

  assign fit_write = fit_running && stage_write;

  // counters
  ghost_counter u_ghost_discards (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_ghost_discards),
    .increment (set_discarded),
    .count     (ghost_discards)
  );

  ghost_counter u_fit_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_fit_count),
    .increment (fit_running && solver_done),
    .count     (fit_count)
  );

  ghost_counter u_fit_skips (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_fit_skips),
    .increment (fit_running && harmonic_skipped),
    .count     (fit_skips)
  );

endmodule
