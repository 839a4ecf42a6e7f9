module slicer (
  input  logic        clk,
  input  logic [13:0] equalized,
  input  logic [13:0] feedback,
  input  logic [2:0]  mu_ffe,
  input  logic [2:0]  mu_dfe,
  output logic        decision,
  input  logic        known_symbol,
  input  logic        symbol_data,
  input  logic        symbol_frame_start,
  input  logic        symbol_ffe_adapt,
  input  logic        symbol_dfe_adapt,
  output logic [14:0] symbol,
  output logic        data,
  output logic        ffe_adapt,
  output logic [13:0] ffe_step,
  output logic        dfe_adapt,
  output logic [13:0] dfe_step
);

  logic [13:0] train_value;
  logic [11:0] data_value;
  logic [13:0] train_error;
  logic [13:0] data_error;
  logic [13:0] error;
  logic [13:0] magnitude;
  logic [1:0]  class_value;
  logic [11:0] soft_value;

  // stage 1: remove the DFE feedback
  always_ff @(posedge clk) begin
    train_value <= equalized - feedback;
    data_value <= equalized[11:0];
  end

  assign decision = !train_value[13];

  // stage 2: error and reliability class
  assign train_error = known_symbol ? train_value - 14'd896 : train_value + 14'd896;
  assign data_error = {{6{!data_value[7]}}, !data_value[7], data_value[6:0]};
  assign error = symbol_data ? data_error : train_error;
  assign soft_value = symbol_data ? data_value : train_value[11:0];
  assign magnitude = error[13] ? -error : error;

  always_comb begin
    if (magnitude < 14'd32) begin
      class_value = 2'd3;
    end else if (magnitude < 14'd64) begin
      class_value = 2'd2;
    end else if (magnitude < 14'd96) begin
      class_value = 2'd1;
    end else begin
      class_value = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    symbol <= {symbol_frame_start, class_value, soft_value};
    data <= symbol_data;
    ffe_adapt <= symbol_ffe_adapt;
    dfe_adapt <= symbol_dfe_adapt;
  end

  // a step is read only with its adapt bit, so it loads only for a symbol that adapts
  always_ff @(posedge clk) begin
    if (symbol_ffe_adapt) begin
      ffe_step <= $signed(error) >>> mu_ffe;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_dfe_adapt) begin
      dfe_step <= $signed(error) >>> mu_dfe;
    end
  end

endmodule
