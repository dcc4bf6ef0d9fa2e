module step_clamps_change (
  input  logic               clk,
  input  logic               rst_n,

  // step stage of the coefficient update
  input  logic               step_switch,
  input  logic signed [16:0] step_difference,
  input  logic [15:0]        sweep_step,
  input  logic               add_valid,

  // held register access
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [15:0]        access_address,

  // next state of the read data register, before and after the change
  input  logic [31:0]        rdata_next_before,
  output logic [31:0]        rdata_next
);

  // limited moves
  logic signed [16:0] step_limit;
  logic               add_limited;

  assign step_limit = $signed({1'b0, sweep_step});

  always_ff @(posedge clk) begin
    add_limited <= step_switch && (step_difference > step_limit || step_difference < -step_limit);
  end

  // clear strobe
  logic clear_step_clamps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_step_clamps <= 1'b0;
    end else begin
      clear_step_clamps <= access_valid && access_write && access_address == 16'h0016;
    end
  end

  // counter
  logic [31:0] step_clamps;

  ghost_counter u_step_clamps (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_step_clamps),
    .increment (add_valid && add_limited),
    .count     (step_clamps)
  );

  // read data
  // Both addresses lie in the low region, where the read data register always loads on a held access and the
  // old read value of 0x0016 is zero, so an OR or a mask on its next state is exact in every state.
  logic read_step_clamps;
  logic read_identifier;

  assign read_step_clamps = access_valid && !access_write && access_address == 16'h0016;
  assign read_identifier = access_valid && !access_write && access_address == 16'h0000;

  // identifier 0x4A53_0103 becomes 0x4A53_0104
  always_comb begin
    rdata_next = rdata_next_before | (read_step_clamps ? step_clamps : 32'd0);
    rdata_next[1:0] = (rdata_next_before[1:0] & {2{!read_identifier}}) | (read_step_clamps ? step_clamps[1:0] : 2'd0);
    rdata_next[2] = rdata_next_before[2] | read_identifier | (read_step_clamps && step_clamps[2]);
  end

endmodule
