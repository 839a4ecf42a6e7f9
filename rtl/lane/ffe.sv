module ffe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [19:0]      sample_pair,
  input  logic             sample_valid,
  input  logic             coefficient_write,
  input  logic [2:0]       coefficient_index,
  input  logic [11:0]      coefficient_value,
  input  logic             update,
  input  logic [13:0]      update_step,
  output logic [8*12-1:0]  coefficients,
  output logic [13:0]      equalized
);

  logic [2:0][19:0] pair_history;
  logic [13:0]      sign_history;
  logic [7:0][19:0] accumulator;
  logic [7:0][9:0]  sample;
  logic [7:0][11:0] coefficient;

  logic [7:0][15:0] product_high;
  logic [7:0][15:0] product_low;
  logic [7:0][21:0] product;
  logic [3:0][21:0] sum_four;
  logic [1:0][21:0] sum_two;

  function automatic logic [15:0] multiply_high(input logic [9:0] x, input logic [5:0] c);
    logic signed [15:0] x_wide;
    logic signed [15:0] c_wide;
    x_wide = {{6{x[9]}}, x};
    c_wide = {{10{c[5]}}, c};
    multiply_high = x_wide * c_wide;
  endfunction

  function automatic logic [15:0] multiply_low(input logic [9:0] x, input logic [5:0] c);
    logic signed [15:0] x_wide;
    logic signed [15:0] c_wide;
    x_wide = {{6{x[9]}}, x};
    c_wide = {10'd0, c};
    multiply_low = x_wide * c_wide;
  endfunction

  // acc - sgn(x) * step, saturated to 20 bits
  function automatic logic [19:0] adapt(input logic [19:0] value, input logic [13:0] step, input logic negative);
    logic [20:0] value_wide;
    logic [20:0] step_wide;
    logic [20:0] sum;
    value_wide = {value[19], value};
    step_wide = {{7{step[13]}}, step};
    sum = negative ? value_wide + step_wide : value_wide - step_wide;
    if (sum[20] != sum[19]) begin
      adapt = {sum[20], {19{~sum[20]}}};
    end else begin
      adapt = sum[19:0];
    end
  endfunction

  // tap k takes x[2n+1-k]
  assign sample[0] = sample_pair[19:10];
  assign sample[1] = sample_pair[9:0];

  for (genvar p = 0; p < 3; p++) begin : g_sample
    assign sample[2 * p + 2] = pair_history[p][19:10];
    assign sample[2 * p + 3] = pair_history[p][9:0];
  end

  // sample history, pairs n-1 to n-3, signs of pairs n-4 to n-10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_history <= '0;
      sign_history <= '0;
    end else if (sample_valid) begin
      pair_history <= {pair_history[1:0], sample_pair};
      sign_history <= {sign_history[11:0], pair_history[2][19], pair_history[2][9]};
    end
  end

  // coefficients and products
  // An update is applied while symbol m+7 sits in the input register, so its signs are those of pairs m to m-3.
  for (genvar k = 0; k < 8; k++) begin : g_tap
    localparam int SIGN = 2 * (3 + k / 2) + 1 - k % 2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accumulator[k] <= k == 2 ? 20'h40000 : 20'h00000;
      end else if (coefficient_write && coefficient_index == 3'(k)) begin
        accumulator[k] <= {coefficient_value, 8'h00};
      end else if (update) begin
        accumulator[k] <= adapt(accumulator[k], update_step, sign_history[SIGN]);
      end
    end

    assign coefficient[k] = accumulator[k][19:8];

    // stage 1: split products
    always_ff @(posedge clk) begin
      product_high[k] <= multiply_high(sample[k], coefficient[k][11:6]);
      product_low[k] <= multiply_low(sample[k], coefficient[k][5:0]);
    end

    // stage 2: full product
    always_ff @(posedge clk) begin
      product[k] <= {product_high[k], 6'd0} + {{6{product_low[k][15]}}, product_low[k]};
    end
  end

  assign coefficients = coefficient;

  // stages 3 to 5: adder tree, wrapped to 22 bits
  for (genvar i = 0; i < 4; i++) begin : g_sum_four
    always_ff @(posedge clk) begin
      sum_four[i] <= product[2 * i] + product[2 * i + 1];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_sum_two
    always_ff @(posedge clk) begin
      sum_two[i] <= sum_four[2 * i] + sum_four[2 * i + 1];
    end
  end

  always_ff @(posedge clk) begin
    equalized <= 14'((sum_two[0] + sum_two[1]) >> 8);
  end

endmodule
