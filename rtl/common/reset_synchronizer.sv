module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  // the only asynchronous reset in the design
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // the pin drives the reset directly in test mode
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
