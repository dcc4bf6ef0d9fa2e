module register_file (
  input  logic                  clk,
  input  logic                  rst_n,

  // access from the crossing
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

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

  localparam logic [31:0] ID_VALUE = 32'h4A53_0104;

  // address decode
  logic        low_region;
  logic        shear_region;
  logic        coef_region;
  logic        template_region;
  logic        bins_region;
  logic        memory_access;
  logic        write_strobe;
  logic [5:0]  offset;

  assign offset = access_address[5:0];
  assign low_region = access_address[15:6] == 10'h000;
  assign shear_region = access_address[15:6] == 10'h001 && offset[5:4] != 2'b11;
  assign coef_region = access_address[15:4] == 12'h002;
  assign template_region = access_address[15:8] == 8'h01;
  assign bins_region = access_address[15:9] == 7'h01;
  assign memory_access = template_region || (bins_region && !access_write);
  assign write_strobe = access_valid && access_write;

  // configuration registers
  logic [14:0] loop_gain;
  logic [15:0] write_low;

  assign write_low = access_wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fit_enable <= 1'b0;
      cfg_base_delay <= 6'd32;
      cfg_phase_step <= '0;
      cfg_coef_step <= 16'h0100;
      cfg_coef_limit <= 15'h7fff;
      loop_gain <= '0;
      cfg_ghost_shift <= '0;
      cfg_zpd_start <= '0;
      cfg_i_offset <= '0;
      cfg_q_offset <= '0;
      cfg_i_gain <= 16'h4000;
      cfg_q_gain <= 16'h4000;
    end else if (write_strobe && low_region) begin
      case (offset)
        6'h01: cfg_fit_enable <= access_wdata[0];
        6'h03: cfg_base_delay <= access_wdata[5:1] == 5'd0 ? 6'd2 : access_wdata[5:0] == 6'd63 ? 6'd62 : access_wdata[5:0];
        6'h04: cfg_phase_step <= access_wdata[23:0];
        6'h05: cfg_coef_step <= write_low;
        6'h06: cfg_coef_limit <= access_wdata[14:0];
        6'h07: loop_gain <= write_low > 16'h4000 ? 15'h4000 : write_low[14:0];
        6'h08: cfg_ghost_shift <= access_wdata[5:0];
        6'h09: cfg_zpd_start <= access_wdata;
        6'h0c: cfg_i_offset <= write_low;
        6'h0d: cfg_q_offset <= write_low;
        6'h0e: cfg_i_gain <= write_low;
        6'h0f: cfg_q_gain <= write_low;
        default: ;
      endcase
    end
  end

  assign cfg_loop_gain = {1'b0, loop_gain};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shear <= '0;
    end else begin
      for (int c = 0; c < 48; c++) begin
        if (write_strobe && shear_region && offset == 6'(c)) begin
          cfg_shear[c] <= write_low;
        end
      end
    end
  end

  // strobes to other units
  // Index, address and data come straight from the held request. It stays still until the access completes, and
  // the receiving units take it with the strobe.
  assign coef_index = access_address[3:0];
  assign coef_wdata = write_low;
  assign zpd_frame_wdata = write_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      shear_write <= 1'b0;
      zpd_frame_write <= 1'b0;
      clear_clamp_count <= 1'b0;
      clear_frame_errors <= 1'b0;
      clear_ghost_discards <= 1'b0;
      clear_fit_count <= 1'b0;
      clear_fit_skips <= 1'b0;
      clear_step_clamps <= 1'b0;
    end else begin
      coef_write <= write_strobe && coef_region;
      shear_write <= write_strobe && shear_region;
      zpd_frame_write <= write_strobe && low_region && offset == 6'h0a;
      clear_clamp_count <= write_strobe && low_region && offset == 6'h10;
      clear_frame_errors <= write_strobe && low_region && offset == 6'h11;
      clear_ghost_discards <= write_strobe && low_region && offset == 6'h12;
      clear_fit_count <= write_strobe && low_region && offset == 6'h13;
      clear_fit_skips <= write_strobe && low_region && offset == 6'h14;
      clear_step_clamps <= write_strobe && low_region && offset == 6'h16;
    end
  end

  // memory access to the ghost fit
  logic memory_waiting;

  assign mem_write = access_write;
  assign mem_address = access_address[9:0];
  assign mem_wdata = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
      memory_waiting <= 1'b0;
    end else begin
      mem_request <= access_valid && memory_access;
      if (access_valid && memory_access) begin
        memory_waiting <= 1'b1;
      end else if (mem_done) begin
        memory_waiting <= 1'b0;
      end
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [15:0] shear_value;

  always_comb begin
    shear_value = '0;
    for (int c = 0; c < 48; c++) begin
      if (offset == 6'(c)) begin
        shear_value = cfg_shear[c];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (low_region) begin
      case (offset)
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = {31'b0, cfg_fit_enable};
        6'h02: read_value = {28'b0, frame_sync, scan_active, window_valid, fit_busy};
        6'h03: read_value = {26'b0, cfg_base_delay};
        6'h04: read_value = {8'b0, cfg_phase_step};
        6'h05: read_value = {16'b0, cfg_coef_step};
        6'h06: read_value = {17'b0, cfg_coef_limit};
        6'h07: read_value = {16'b0, cfg_loop_gain};
        6'h08: read_value = {26'b0, cfg_ghost_shift};
        6'h09: read_value = cfg_zpd_start;
        6'h0a: read_value = {16'b0, zpd_frame};
        6'h0b: read_value = {zpd_seen, 15'b0, zpd_measured};
        6'h0c: read_value = {{16{cfg_i_offset[15]}}, cfg_i_offset};
        6'h0d: read_value = {{16{cfg_q_offset[15]}}, cfg_q_offset};
        6'h0e: read_value = {16'b0, cfg_i_gain};
        6'h0f: read_value = {16'b0, cfg_q_gain};
        6'h10: read_value = clamp_count;
        6'h11: read_value = frame_errors;
        6'h12: read_value = ghost_discards;
        6'h13: read_value = fit_count;
        6'h14: read_value = fit_skips;
        6'h15: read_value = phase_u;
        6'h16: read_value = step_clamps;
        default: begin
          if (offset[5:4] == 2'b10) begin
            read_value = {{16{staged_coef[offset[3:0]][15]}}, staged_coef[offset[3:0]]};
          end else if (offset[5:4] == 2'b11) begin
            read_value = {{16{active_coef[offset[3:0]][15]}}, active_coef[offset[3:0]]};
          end
        end
      endcase
    end else if (shear_region) begin
      read_value = {{16{shear_value[15]}}, shear_value};
    end
  end

  // completion
  // Held read data has no reset. A write answers with zero read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !memory_access) || (memory_waiting && mem_done);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !memory_access) begin
      access_rdata <= access_write ? '0 : read_value;
    end else if (memory_waiting && mem_done) begin
      access_rdata <= access_write ? '0 : mem_rdata;
    end
  end

endmodule
