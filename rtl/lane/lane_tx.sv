module lane_tx #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sym_valid,
  input  logic              sym_mark,
  input  logic [3:0]        sym,
  input  logic [8*TAPS-1:0] shadow_taps,
  output logic              applying,
  output logic              dac_valid,
  output logic [9:0]        dac_word
);

  // level map: 2 sym - 15 units of 32 lsb, kept as the five nonzero bits
  logic       map_valid;
  logic       map_mark;
  logic [4:0] map_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_mark <= 1'b0;
      map_level <= '0;
    end else begin
      map_valid <= sym_valid;
      map_mark <= sym_valid & sym_mark;
      map_level <= {~sym[3], sym[2:0], 1'b1};
    end
  end

  logic precoder_applying;

  precoder #(
    .TAPS(TAPS)
  ) u_precoder (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(map_valid),
    .in_mark(map_mark),
    .in_level(map_level),
    .shadow_taps(shadow_taps),
    .applying(precoder_applying),
    .out_valid(dac_valid),
    .out_word(dac_word)
  );

  assign applying = map_mark | precoder_applying;

endmodule
