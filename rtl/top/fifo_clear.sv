module fifo_clear (
  input  logic clock,
  input  logic reset_n,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic zero
);

  logic request_held;
  logic acknowledge_in;
  logic acknowledge_delayed;

  synchronizer #(
    .WIDTH(2)
  ) u_sync (
    .clock(clock),
    .data_in({far_acknowledge, far_request}),
    .data_out({acknowledge_in, acknowledge})
  );

  // own request, raised by reset and dropped once the far side has answered
  always_ff @(posedge clock) begin
    if (!reset_n)
      request_held <= 1'b1;
    else if (acknowledge_in)
      request_held <= 1'b0;
  end

  // The reset is sent as a level too, since it is asserted without a clock edge and this
  // side's clock may be stopped then.
  assign request = request_held || !reset_n;

  // the far side zeroes its pointers on the edge that drops its request, so
  // the clear is held one cycle longer until those pointers have passed the
  // synchronizers
  always_ff @(posedge clock) begin
    acknowledge_delayed <= acknowledge;
  end

  assign clear = request || acknowledge_in || acknowledge || acknowledge_delayed;

  // pointers are zeroed only once both sides are known to be cleared
  assign zero = acknowledge_in || acknowledge;

endmodule
