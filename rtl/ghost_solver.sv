module ghost_solver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [5:0]        shift,
  input  logic [15:0]       loop_gain,
  input  logic [15:0]       coef_step,
  input  logic [14:0]       coef_limit,
  input  logic [15:0][15:0] active_coef,
  output logic              template_read,
  output logic [7:0]        template_address,
  output logic              bins_read,
  output logic [8:0]        bins_address,
  input  logic [31:0]       template_data,
  input  logic [31:0]       bins_data,
  output logic              harmonic_skipped,
  output logic              done,
  output logic              stage_write,
  output logic [3:0]        stage_index,
  output logic [15:0]       stage_value
);

  // operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_SHIFT = 3'd3;
  localparam logic [2:0] OP_ABS = 3'd4;
  localparam logic [2:0] OP_DIVIDE = 3'd5;
  localparam logic [2:0] OP_UPDATE = 3'd6;

  // multiply-accumulate modes, argument bit 2 subtracts
  localparam logic [1:0] MAC_CLEAR = 2'd0;
  localparam logic [1:0] MAC_ADD = 2'd1;
  localparam logic [1:0] MAC_SHIFT = 2'd2;

  // store argument
  localparam logic [2:0] TO_A11 = 3'd0;
  localparam logic [2:0] TO_A22 = 3'd1;
  localparam logic [2:0] TO_A12 = 3'd2;
  localparam logic [2:0] TO_B1 = 3'd3;
  localparam logic [2:0] TO_B2 = 3'd4;
  localparam logic [2:0] TO_DET = 3'd5;

  // operand sources
  localparam logic [2:0] X_TEMPLATE = 3'd0;
  localparam logic [2:0] X_HOLD = 3'd1;
  localparam logic [2:0] X_A11 = 3'd2;
  localparam logic [2:0] X_A22 = 3'd3;
  localparam logic [2:0] X_A12 = 3'd4;
  localparam logic [2:0] X_QUOTIENT = 3'd5;

  localparam logic [2:0] Y_TEMPLATE = 3'd0;
  localparam logic [2:0] Y_BINS = 3'd1;
  localparam logic [2:0] Y_A22 = 3'd2;
  localparam logic [2:0] Y_A12 = 3'd3;
  localparam logic [2:0] Y_B1 = 3'd4;
  localparam logic [2:0] Y_B2 = 3'd5;
  localparam logic [2:0] Y_GAIN = 3'd6;

  // sequencer states
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] SUM_A11 = 4'd1;
  localparam logic [3:0] SUM_A22 = 4'd2;
  localparam logic [3:0] SUM_A12 = 4'd3;
  localparam logic [3:0] SUM_B1 = 4'd4;
  localparam logic [3:0] SCALE_B1 = 4'd5;
  localparam logic [3:0] SUM_B2 = 4'd6;
  localparam logic [3:0] SCALE_B2 = 4'd7;
  localparam logic [3:0] SOLVE_DET = 4'd8;
  localparam logic [3:0] SOLVE_NUMERATOR = 4'd9;
  localparam logic [3:0] QUOTIENT = 4'd10;

  logic [3:0]  state;
  logic [6:0]  step;
  logic [2:0]  harmonic;
  logic        second;
  logic        numerator_sign;
  logic [5:0]  fit_shift;
  logic [15:0] fit_gain;
  logic [15:0] fit_step;

  // operation issue
  logic [2:0] issue_kind;
  logic [2:0] issue_argument;
  logic [2:0] issue_x_source;
  logic       issue_x_upper;
  logic [2:0] issue_y_source;
  logic       issue_y_upper;
  logic       state_last;

  always_comb begin
    issue_kind = OP_NONE;
    issue_argument = '0;
    issue_x_source = X_TEMPLATE;
    issue_x_upper = step[0];
    issue_y_source = Y_TEMPLATE;
    issue_y_upper = step[0];
    template_read = 1'b0;
    template_address = {harmonic, 1'b0, step[4:1]};
    bins_read = 1'b0;
    bins_address = {harmonic, step[5:0]};
    state_last = 1'b0;

    case (state)
      SUM_A11, SUM_A22: begin
        template_address = {harmonic, state == SUM_A22, step[4:1]};
        if (step[5]) begin
          issue_kind = OP_STORE;
          issue_argument = state == SUM_A22 ? TO_A22 : TO_A11;
          state_last = 1'b1;
        end else begin
          template_read = 1'b1;
          issue_kind = OP_MAC;
          issue_argument = {1'b0, step == 7'd0 ? MAC_CLEAR : MAC_ADD};
        end
      end

      // cosine and sine words alternate, and the hold register keeps the cosine half for the product
      SUM_A12: begin
        template_address = {harmonic, step[0], step[5:2]};
        issue_x_source = X_HOLD;
        issue_x_upper = step[1];
        issue_y_upper = step[1];
        if (step[6]) begin
          issue_kind = OP_STORE;
          issue_argument = TO_A12;
          state_last = 1'b1;
        end else begin
          template_read = 1'b1;
          issue_kind = step[0] ? OP_MAC : OP_NONE;
          issue_argument = {1'b0, step == 7'd1 ? MAC_CLEAR : MAC_ADD};
        end
      end

      // upper halves of the bins first, then the lower halves after a 16-bit shift
      SUM_B1, SUM_B2: begin
        template_address = {harmonic, state == SUM_B2, step[4:1]};
        template_read = 1'b1;
        bins_read = 1'b1;
        issue_kind = OP_MAC;
        issue_y_source = Y_BINS;
        issue_y_upper = !step[6];
        if (step == 7'd0) begin
          issue_argument = {1'b0, MAC_CLEAR};
        end else if (step == 7'd64) begin
          issue_argument = {1'b0, MAC_SHIFT};
        end else begin
          issue_argument = {1'b0, MAC_ADD};
        end
        state_last = step == 7'd127;
      end

      SCALE_B1, SCALE_B2: begin
        if (step[5:0] == fit_shift) begin
          issue_kind = OP_STORE;
          issue_argument = state == SCALE_B2 ? TO_B2 : TO_B1;
          state_last = 1'b1;
        end else begin
          issue_kind = OP_SHIFT;
        end
      end

      // two products by 16-bit parts, the second one subtracted on odd steps
      SOLVE_DET, SOLVE_NUMERATOR: begin
        issue_x_upper = !step[2];
        issue_y_upper = !step[1];
        if (step[0]) begin
          issue_x_source = X_A12;
          if (state == SOLVE_DET) begin
            issue_y_source = Y_A12;
          end else begin
            issue_y_source = second ? Y_B1 : Y_B2;
          end
        end else begin
          if (state == SOLVE_DET) begin
            issue_x_source = X_A11;
            issue_y_source = Y_A22;
          end else begin
            issue_x_source = second ? X_A11 : X_A22;
            issue_y_source = second ? Y_B2 : Y_B1;
          end
        end
        if (step[3]) begin
          issue_kind = state == SOLVE_DET ? OP_STORE : OP_ABS;
          issue_argument = TO_DET;
          state_last = 1'b1;
        end else begin
          issue_kind = OP_MAC;
          if (step[2:0] == 3'd0) begin
            issue_argument = {1'b0, MAC_CLEAR};
          end else if (step[1:0] == 2'd2) begin
            issue_argument = {1'b0, MAC_SHIFT};
          end else begin
            issue_argument = {step[0], MAC_ADD};
          end
        end
      end

      // the first 18 shifts move the low numerator bits into the quotient register
      // steps 36 to 38 wait for the last quotient bit before the gain products read it
      QUOTIENT: begin
        issue_x_source = X_QUOTIENT;
        issue_x_upper = step[0];
        issue_y_source = Y_GAIN;
        if (step < 7'd18) begin
          issue_kind = OP_SHIFT;
        end else if (step < 7'd36) begin
          issue_kind = OP_DIVIDE;
        end else if (step == 7'd39) begin
          issue_kind = OP_MAC;
          issue_argument = {numerator_sign, MAC_CLEAR};
        end else if (step == 7'd40) begin
          issue_kind = OP_MAC;
          issue_argument = {numerator_sign, MAC_SHIFT};
        end else if (step == 7'd41) begin
          issue_kind = OP_UPDATE;
          state_last = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // shift, gain and step are read once, at the start of the fit
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      fit_shift <= shift;
      fit_gain <= loop_gain;
      fit_step <= coef_step;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      harmonic <= '0;
      second <= 1'b0;
    end else if (state == IDLE) begin
      if (start) begin
        state <= SUM_A11;
        step <= '0;
        harmonic <= '0;
        second <= 1'b0;
      end
    end else if (!state_last) begin
      step <= step + 7'd1;
    end else begin
      step <= '0;
      case (state)
        SUM_A11: state <= SUM_A22;
        SUM_A22: state <= SUM_A12;
        SUM_A12: state <= SUM_B1;
        SUM_B1: state <= SCALE_B1;
        SCALE_B1: state <= SUM_B2;
        SUM_B2: state <= SCALE_B2;
        SCALE_B2: state <= SOLVE_DET;
        SOLVE_DET: state <= SOLVE_NUMERATOR;
        SOLVE_NUMERATOR: state <= QUOTIENT;
        default: begin
          if (!second) begin
            state <= SOLVE_NUMERATOR;
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            harmonic <= harmonic + 3'd1;
            state <= harmonic == 3'd7 ? IDLE : SUM_A11;
          end
        end
      endcase
    end
  end

  // operation pipeline
  // stage 3 meets the memory read data, stage 6 the accumulator
  logic [5:0][2:0] kind;
  logic [5:0][2:0] argument;
  logic [2:0][2:0] x_source;
  logic [2:0]      x_upper;
  logic [2:0][2:0] y_source;
  logic [2:0]      y_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= '0;
    end else begin
      kind <= {kind[4:0], issue_kind};
    end
  end

  always_ff @(posedge clk) begin
    argument <= {argument[4:0], issue_argument};
    x_source <= {x_source[1:0], issue_x_source};
    x_upper <= {x_upper[1:0], issue_x_upper};
    y_source <= {y_source[1:0], issue_y_source};
    y_upper <= {y_upper[1:0], issue_y_upper};
  end

  // scaled sums and solve registers
  logic [28:0] a11;
  logic [28:0] a22;
  logic [29:0] a12;
  logic [31:0] b1;
  logic [31:0] b2;
  logic [56:0] det;
  logic [17:0] quotient;
  logic [15:0] hold;

  // operand select
  logic [17:0] magnitude;
  logic signed [16:0] x_operand;
  logic signed [16:0] y_operand;
  logic [15:0] template_half;

  assign template_half = x_upper[2] ? template_data[31:16] : template_data[15:0];

  always_comb begin
    if (!quotient[17]) begin
      magnitude = {1'b0, quotient[16:0]};
    end else if (numerator_sign) begin
      magnitude = 18'h20000;
    end else begin
      magnitude = 18'h1ffff;
    end
  end

  always_comb begin
    case (x_source[2])
      X_HOLD: x_operand = {hold[15], hold};
      X_A11: x_operand = x_upper[2] ? {4'd0, a11[28:16]} : {1'b0, a11[15:0]};
      X_A22: x_operand = x_upper[2] ? {4'd0, a22[28:16]} : {1'b0, a22[15:0]};
      X_A12: x_operand = x_upper[2] ? {{3{a12[29]}}, a12[29:16]} : {1'b0, a12[15:0]};
      X_QUOTIENT: x_operand = x_upper[2] ? {15'd0, magnitude[17:16]} : {1'b0, magnitude[15:0]};
      default: x_operand = {template_half[15], template_half};
    endcase
  end

  always_comb begin
    case (y_source[2])
      Y_BINS: y_operand = y_upper[2] ? {bins_data[31], bins_data[31:16]} : {1'b0, bins_data[15:0]};
      Y_A22: y_operand = y_upper[2] ? {4'd0, a22[28:16]} : {1'b0, a22[15:0]};
      Y_A12: y_operand = y_upper[2] ? {{3{a12[29]}}, a12[29:16]} : {1'b0, a12[15:0]};
      Y_B1: y_operand = y_upper[2] ? {b1[31], b1[31:16]} : {1'b0, b1[15:0]};
      Y_B2: y_operand = y_upper[2] ? {b2[31], b2[31:16]} : {1'b0, b2[15:0]};
      Y_GAIN: y_operand = {1'b0, fit_gain};
      default: begin
        if (y_upper[2]) begin
          y_operand = {template_data[31], template_data[31:16]};
        end else begin
          y_operand = {template_data[15], template_data[15:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    hold <= template_half;
  end

  // multiplier, split at bit 8 of y over two cycles
  logic signed [16:0] x_register;
  logic signed [16:0] y_register;
  logic signed [25:0] partial_low;
  logic signed [25:0] partial_high;
  logic signed [33:0] product;

  always_ff @(posedge clk) begin
    x_register <= x_operand;
    y_register <= y_operand;
    partial_low <= x_register * $signed({1'b0, y_register[7:0]});
    partial_high <= x_register * $signed(y_register[16:8]);
    product <= $signed({{8{partial_low[25]}}, partial_low}) + $signed({partial_high, 8'd0});
  end

  // accumulator
  logic [63:0] accumulator;
  logic [63:0] addend_a;
  logic [63:0] addend_b;
  logic        subtract;
  logic [63:0] sum;
  logic        accumulator_write;

  always_comb begin
    addend_a = accumulator;
    addend_b = '0;
    subtract = 1'b0;
    accumulator_write = 1'b1;
    case (kind[5])
      OP_MAC: begin
        if (argument[5][1:0] == MAC_CLEAR) begin
          addend_a = '0;
        end else if (argument[5][1:0] == MAC_SHIFT) begin
          addend_a = {accumulator[47:0], 16'd0};
        end
        addend_b = {{30{product[33]}}, product};
        subtract = argument[5][2];
      end
      OP_SHIFT: begin
        addend_a = {accumulator[63], accumulator[63:1]};
      end
      OP_ABS: begin
        addend_a = '0;
        addend_b = accumulator;
        subtract = accumulator[63];
      end
      // non-restoring step, the partial remainder sign picks subtract or add
      OP_DIVIDE: begin
        addend_a = {accumulator[62:0], quotient[17]};
        addend_b = {7'd0, det};
        subtract = !accumulator[63];
      end
      default: begin
        accumulator_write = 1'b0;
      end
    endcase
    sum = addend_a + (addend_b ^ {64{subtract}}) + {63'd0, subtract};
  end

  always_ff @(posedge clk) begin
    if (accumulator_write) begin
      accumulator <= sum;
    end
    if (kind[5] == OP_SHIFT) begin
      quotient <= {accumulator[0], quotient[17:1]};
    end else if (kind[5] == OP_DIVIDE) begin
      quotient <= {quotient[16:0], !sum[63]};
    end
    if (kind[5] == OP_ABS) begin
      numerator_sign <= accumulator[63];
    end
  end

  // stores
  logic        det_nonpositive;
  logic        fits_word;
  logic [31:0] saturated_word;
  logic [7:0]  skipped;

  assign det_nonpositive = accumulator[63] || accumulator == '0;
  assign fits_word = accumulator[63:31] == '0 || accumulator[63:31] == '1;
  assign saturated_word = fits_word ? accumulator[31:0] : {accumulator[63], {31{!accumulator[63]}}};

  // the template sums cover 16 entries, half of the 32 bins, so bit 7 up gives the sum over bins shifted by 8
  always_ff @(posedge clk) begin
    if (kind[5] == OP_STORE) begin
      case (argument[5])
        TO_A11: a11 <= accumulator[35:7];
        TO_A22: a22 <= accumulator[35:7];
        TO_A12: a12 <= accumulator[36:7];
        TO_B1: b1 <= saturated_word;
        TO_B2: b2 <= saturated_word;
        default: begin
          det <= accumulator[56:0];
          skipped <= {det_nonpositive, skipped[7:1]};
        end
      endcase
    end
  end

  // gain result, step clamp
  logic signed [18:0] change_raw;
  logic signed [18:0] step_limit;
  logic signed [17:0] change;
  logic               change_valid;

  assign change_raw = $signed(accumulator[33:15]);
  assign step_limit = $signed({3'd0, fit_step});

  always_ff @(posedge clk) begin
    if (kind[5] == OP_UPDATE) begin
      if (change_raw > step_limit) begin
        change <= step_limit[17:0];
      end else if (change_raw < -step_limit) begin
        change <= -step_limit[17:0];
      end else begin
        change <= change_raw[17:0];
      end
    end
  end

  // the changes enter the result chain, a1 first, and leave it one a cycle as the set is staged
  logic [3:0]        change_count;
  logic              staging;
  logic [15:0][17:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic_skipped <= 1'b0;
      change_valid <= 1'b0;
      change_count <= '0;
      staging <= 1'b0;
      stage_index <= '0;
    end else begin
      harmonic_skipped <= kind[5] == OP_STORE && argument[5] == TO_DET && det_nonpositive;
      change_valid <= kind[5] == OP_UPDATE;
      if (change_valid) begin
        change_count <= change_count + 4'd1;
      end
      if (change_valid && change_count == 4'd15) begin
        staging <= 1'b1;
      end else if (done) begin
        staging <= 1'b0;
      end
      if (staging) begin
        stage_index <= stage_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (change_valid || staging) begin
      result <= {change, result[15:1]};
    end
  end

  assign done = staging && stage_index == 4'd15;

  // staging, one coefficient a cycle in register order: its active value plus its change, clamped to the limit,
  // with the active value and the limit of that cycle; a skipped harmonic keeps its staged values
  logic signed [18:0] coef_bound;
  logic signed [18:0] updated;

  assign coef_bound = $signed({4'd0, coef_limit});
  assign updated = $signed({{3{active_coef[stage_index][15]}}, active_coef[stage_index]})
                 + $signed({result[0][17], result[0]});
  assign stage_write = staging && !skipped[stage_index[3:1]];

  always_comb begin
    if (updated > coef_bound) begin
      stage_value = coef_bound[15:0];
    end else if (updated < -coef_bound) begin
      stage_value = 16'd0 - coef_bound[15:0];
    end else begin
      stage_value = updated[15:0];
    end
  end

endmodule
