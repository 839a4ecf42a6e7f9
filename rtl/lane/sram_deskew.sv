module sram_deskew (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  // Each port is clocked only in the cycles that use it. Shift holds both enables off, so
  // that the chains neither write the macro nor read and write one address on one edge.
  logic read_access;
  logic write_access;
  logic read_clock;
  logic write_clock;

  assign read_access = read_enable & ~scan_en;
  assign write_access = write_enable & ~scan_en;

  clock_gate u_read_gate (
    .clock       (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  clock_gate u_write_gate (
    .clock       (clk),
    .enable      (write_access),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_access),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_access),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clock),
    .wclk      (write_clock)
  );

endmodule
