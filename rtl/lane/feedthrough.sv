module feedthrough #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // one station beside the entry pin, one beside the exit pin
  logic [WIDTH-1:0] entry_station;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_station <= '0;
      out_data <= '0;
    end else begin
      entry_station <= in_data;
      out_data <= entry_station;
    end
  end

endmodule
