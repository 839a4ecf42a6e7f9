`timescale 1ns/1ps

module afe_rx_driver (
  input  logic         afe_rx_clk,
  output logic [159:0] afe_rx_data,
  output int           line
);

  localparam int LINES = 1 << 15;

  logic [159:0] samples [LINES];
  int count;
  bit started;
  bit rewind;

  initial begin
    count = 0;
    started = 0;
    rewind = 0;
    line = -1;
    afe_rx_data = '0;
    for (int i = 0; i < LINES; i++) begin
      samples[i] = '0;
    end
  end

  task automatic load(input string path, input int lines);
    $readmemh(path, samples, 0, lines - 1);
    count = lines;
  endtask

  // line 0 goes out on the next falling edge
  task automatic start();
    started = 1;
  endtask

  // the stream goes out again from line 0, on the next falling edge
  task automatic restart();
    started = 1;
    rewind = 1;
  endtask

  // Zeros before line 0 and after the last line; line keeps counting past
  // the end so that the receive monitor can tell the tail apart.
  always @(negedge afe_rx_clk) begin
    int next_line;
    if (started) begin
      next_line = rewind ? 0 : line + 1;
      rewind = 0;
      line <= next_line;
      if (next_line >= 0 && next_line < count) begin
        afe_rx_data <= samples[next_line];
      end else begin
        afe_rx_data <= '0;
      end
    end
  end

endmodule
