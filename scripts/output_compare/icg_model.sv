`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // The latch is transparent only while CLK is low, so an enable that changes on the
  // rising edge reaches the next gated edge and never the present one.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
