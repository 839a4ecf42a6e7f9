module dfe #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic [TAPS+6:0]   history_ahead,
  input  logic              update,
  input  logic [13:0]       update_step,
  output logic [TAPS*8-1:0] taps,
  output logic [13:0]       feedback
);

  localparam int GROUPS = (TAPS + 3) / 4;

  logic [TAPS+6:0]         history;
  logic [TAPS-1:0][15:0]   accumulator;
  logic [TAPS-1:0][7:0]    tap;
  logic [TAPS-1:0][10:0]   term;
  logic [GROUPS-1:0][10:0] group_next;
  logic [GROUPS-1:0][10:0] group_sum;
  logic [GROUPS-1:0][13:0] group_wide;
  logic [13:0]             total;

  // acc + t * step, saturated to 16 bits
  function automatic logic [15:0] adapt(input logic [15:0] value, input logic [13:0] step, input logic positive);
    logic [16:0] value_wide;
    logic [16:0] step_wide;
    logic [16:0] sum;
    value_wide = {value[15], value};
    step_wide = {{3{step[13]}}, step};
    sum = positive ? value_wide + step_wide : value_wide - step_wide;
    if (sum[16] != sum[15]) begin
      adapt = {sum[16], {15{~sum[16]}}};
    end else begin
      adapt = sum[15:0];
    end
  endfunction

  function automatic logic [10:0] signed_tap(input logic [7:0] value, input logic positive);
    logic [10:0] value_wide;
    value_wide = {{3{value[7]}}, value};
    signed_tap = positive ? value_wide : -value_wide;
  endfunction

  function automatic logic [10:0] sum_terms(input logic [TAPS-1:0][10:0] terms, input int first, input int last);
    sum_terms = '0;
    for (int k = first; k <= last; k++) begin
      sum_terms = sum_terms + terms[k];
    end
  endfunction

  // stage 3: training symbols t[n-1] (bit 0) back to t[n-TAPS-7]
  always_ff @(posedge clk) begin
    history <= history_ahead;
  end

  // taps
  // The update from symbol m is applied while symbol m+7 is in stage 3, so t[m-k] is history bit k+6.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        accumulator[k] <= '0;
      end else if (update) begin
        accumulator[k] <= adapt(accumulator[k], update_step, history[k + 7]);
      end
    end

    assign tap[k] = accumulator[k][15:8];
    assign term[k] = signed_tap(tap[k], history[k]);
  end

  assign taps = tap;

  // stage 4: sums of four taps
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 4 * g;
    localparam int LAST = 4 * g + 3 < TAPS ? 4 * g + 3 : TAPS - 1;

    assign group_next[g] = sum_terms(term, FIRST, LAST);

    always_ff @(posedge clk) begin
      group_sum[g] <= group_next[g];
    end

    assign group_wide[g] = {{3{group_sum[g][10]}}, group_sum[g]};
  end

  // stage 5: 14 * sum, wrapped to 14 bits
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + group_wide[g];
    end
  end

  always_ff @(posedge clk) begin
    feedback <= {total[9:0], 4'd0} - {total[12:0], 1'b0};
  end

endmodule
