`timescale 1ns/1ps

// A parity error cannot be made from the ports, so one named test inverts
// the parity bit of a few words that the deskew macro of a chosen lane reads.
// The module is bound to the macro model, whose read data pin is the same in
// the RTL and in every netlist, and leaves the data bits as they are.
package deskew_fault_control;

  // part of the instance path that selects the macro, empty for none
  string scope = "";
  // read words still to be returned with the parity bit inverted
  int reads_left = 0;
  // words returned so far with the parity bit inverted
  int corrupted = 0;

endpackage

module deskew_fault (
  input logic       rclk,
  input logic       ren_in
);

  string path;
  bit invert;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    invert = 0;
  end

  always @(posedge rclk) begin
    invert <= 1'b0;
    if (ren_in && deskew_fault_control::reads_left > 0 && contains(path, deskew_fault_control::scope)) begin
      deskew_fault_control::reads_left--;
      deskew_fault_control::corrupted++;
      invert <= 1'b1;
    end
  end

  // The read word stands on the pins from the edge that read it to the next
  // read, so the parity bit is inverted in the half cycle after that edge.
  always @(negedge rclk) begin
    if (invert) begin
      fakeregfile_32x46.rdata_out[45] = !fakeregfile_32x46.rdata_out[45];
    end
  end

endmodule

bind fakeregfile_32x46 deskew_fault u_deskew_fault (
  .rclk   (rclk),
  .ren_in (ren_in)
);
