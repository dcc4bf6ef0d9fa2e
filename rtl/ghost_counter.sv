module ghost_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (increment && count != 32'hffff_ffff) begin
      count <= count + 32'd1;
    end
  end

endmodule
