module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [0:31];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Both ports share one clock in this design, so a read and a write on one edge meet here.
  always @(posedge rclk) begin
    if (ren_in) begin
      assert (!(wen_in && waddr_in == raddr_in)) else $error("fakeregfile_32x46: read and write of address %0d on one edge", raddr_in);
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
