module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // the raw pin drives the reset net in test so that every reset pin is controllable;
  // the select is a kit mux cell, because synthesis folds a described mux into the flops' own reset
  // as rst_n_in AND (test_mode OR stage[1]), which leaves the raw pin on every reset pin in function mode
  sky130_fd_sc_hd__mux2_1 u_test_mux (
    .A0 (stage[1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
