module precoder #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_mark,
  input  logic [4:0]        in_level,
  input  logic [8*TAPS-1:0] shadow_taps,
  output logic              applying,
  output logic              out_valid,
  output logic [9:0]        out_word
);

  // negated radix-4 booth digits of a tap, {invert, two, one} per digit
  function automatic logic [11:0] booth_code(input logic [7:0] tap);
    logic [8:0] bits;
    bits = {tap, 1'b0};
    for (int i = 0; i < 4; i++) begin
      booth_code[3*i] = bits[2*i+1] ^ bits[2*i];
      booth_code[3*i+1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      booth_code[3*i+2] = ~bits[2*i+2] & (bits[2*i+1] | bits[2*i]);
    end
  endfunction

  // rows of -tap * word, with the +1 of inverted rows 0 to 2 in a free low bit of the next row
  function automatic logic [63:0] product_rows(input logic [11:0] code, input logic [9:0] word);
    logic [15:0] single;
    logic [15:0] double;
    logic [15:0] row;
    single = {{6{word[9]}}, word};
    double = {single[14:0], 1'b0};
    for (int i = 0; i < 4; i++) begin
      row = ({16{code[3*i]}} & single) | ({16{code[3*i+1]}} & double);
      row = row ^ {16{code[3*i+2]}};
      product_rows[16*i +: 16] = row << (2 * i);
    end
    product_rows[16] = code[2];
    product_rows[34] = code[5];
    product_rows[52] = code[8];
  endfunction

  // full-adder row: {carry, sum}, carries out of bit 15 are dropped
  function automatic logic [31:0] compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [14:0] majority;
    majority = (x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]);
    compress = {majority, 1'b0, x ^ y ^ z};
  endfunction

  // six rows to two in three full-adder levels
  function automatic logic [31:0] reduce(input logic [95:0] rows);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = compress(rows[15:0], rows[31:16], rows[47:32]);
    second = compress(rows[63:48], rows[79:64], rows[95:80]);
    third = compress(first[15:0], first[31:16], second[15:0]);
    reduce = compress(third[15:0], third[31:16], second[31:16]);
  endfunction

  // apply sequencing
  logic [TAPS-1:1] apply_step;
  logic            mark_taken;
  logic            apply_valid;
  logic [4:0]      apply_level;
  logic [TAPS:1]   apply_load;

  assign mark_taken = in_valid & in_mark & ~(|apply_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_step <= '0;
      apply_valid <= 1'b0;
      apply_level <= '0;
      apply_load <= '0;
    end else begin
      if (in_valid) begin
        apply_step <= {mark_taken, apply_step[TAPS-1:2]};
      end
      apply_valid <= in_valid;
      apply_level <= in_level;
      apply_load <= in_valid ? {mark_taken, apply_step} : '0;
    end
  end

  assign applying = (|apply_step) | (|apply_load);

  // tap load, as the symbol enters the stage ahead of the loop
  logic [TAPS:1][11:0] tap_code;
  logic                filter_valid;
  logic [4:0]          filter_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_code <= '0;
      filter_valid <= 1'b0;
      filter_level <= '0;
    end else begin
      for (int k = 1; k <= TAPS; k++) begin
        if (apply_load[k]) begin
          tap_code[k] <= booth_code(shadow_taps[8*(k-1) +: 8]);
        end
      end
      filter_valid <= apply_valid;
      filter_level <= apply_level;
    end
  end

  // feedback loop
  // the level enters as its own row, because the partial sum for symbol n is
  // complete only on the edge that computes v[n-1]. the same row carries the
  // +1 of booth row 3 in bit 6 and the constant 63 in bits 5:0, which makes
  // bits 15:6 of the total equal a[n] minus the floor of S[n] / 64.
  // with v[m] in word, partial[k] holds minus the terms of taps k to N of S[m+k-1].
  logic [TAPS:2][15:0] partial;
  logic [TAPS:2][15:0] partial_next;
  logic [9:0]          word;
  logic [15:0]         level_row;
  logic [31:0]         loop_rows;
  logic [9:0]          word_next;

  assign level_row = {filter_level, 4'b0, tap_code[1][11], 6'h3f};
  assign loop_rows = reduce({level_row, partial[2], product_rows(tap_code[1], word)});

  // one carry-propagate adder, whose bits 5:0 only feed the carry into bit 6
  assign word_next = 10'((loop_rows[15:0] + loop_rows[31:16]) >> 6);

  // transposed taps 2 to N
  for (genvar k = 2; k <= TAPS; k++) begin : g_tap
    logic [15:0] upstream;
    logic [31:0] tap_rows;

    if (k == TAPS) begin : g_last
      assign upstream = '0;
    end else begin : g_inner
      assign upstream = partial[k+1];
    end

    assign tap_rows = reduce({9'b0, tap_code[k][11], 6'b0, upstream, product_rows(tap_code[k], word)});
    assign partial_next[k] = tap_rows[15:0] + tap_rows[31:16];
  end

  logic word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      partial <= '0;
      word_valid <= 1'b0;
    end else begin
      if (filter_valid) begin
        word <= word_next;
        partial <= partial_next;
      end
      word_valid <= filter_valid;
    end
  end

  assign out_valid = word_valid;
  assign out_word = word;

endmodule
