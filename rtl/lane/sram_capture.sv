module sram_capture (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // clocked only on an access; shift holds the enable off
  logic access;
  logic macro_clock;

  assign access = enable & ~scan_en;

  clock_gate u_gate (
    .clock       (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (access)
  );

endmodule
