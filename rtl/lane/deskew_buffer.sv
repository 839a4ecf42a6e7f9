module deskew_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        symbol_valid,
  input  logic [14:0] symbol,
  input  logic        symbol_data,
  input  logic [6:0]  deskew,
  output logic [11:0] out_sym,
  output logic [2:0]  out_info,
  output logic        out_valid,
  output logic        parity_error,
  input  logic        parity_error_clear
);

  // Symbols are packed three to a word in valid-slot order. A completed word is written one
  // cycle after the read of its last slot, so the old word at that address can still be read
  // at delay 96. Until the next word completes, the newest word is read from its write
  // register instead, which keeps the read and write addresses apart on every edge.

  logic [6:0]       delay;
  logic             valid_8;
  logic [14:0]      symbol_8;
  logic             data_8;
  logic [6:0]       delay_8;
  logic [5:0]       words_back_8;
  logic [1:0]       lanes_back_8;

  logic [4:0]       write_word;
  logic [1:0]       write_lane;
  logic [1:0][14:0] assembly;
  logic [2:0][14:0] last_word;
  logic             write_pending;
  logic [4:0]       write_address;
  logic [6:0]       data_count;
  logic [1:0]       restart_delay;

  logic             borrow;
  logic [1:0]       read_lane;
  logic [5:0]       back;
  logic             ready;
  logic             read_enable;
  logic [4:0]       read_address;
  logic [14:0]      register_symbol;
  logic [45:0]      read_data;

  logic             valid_9;
  logic             read_9;
  logic             from_registers_9;
  logic [1:0]       read_lane_9;
  logic [14:0]      register_symbol_9;

  logic [14:0]      selected;
  logic             valid_10;
  logic [14:0]      symbol_10;

  // stage 8: delay in words and lanes
  assign delay = deskew > 7'd96 ? 7'd96 : deskew;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    symbol_8 <= symbol;
    data_8 <= symbol_data;
    delay_8 <= delay;
    words_back_8 <= 6'(delay / 7'd3);
    lanes_back_8 <= 2'(delay % 7'd3);
  end

  // stage 9: read address, register path, write assembly
  assign borrow = lanes_back_8 > write_lane;
  assign read_lane = borrow ? write_lane + 2'd3 - lanes_back_8 : write_lane - lanes_back_8;
  assign back = words_back_8 + {5'd0, borrow};
  assign read_address = write_word - back[4:0];
  assign ready = {1'b0, data_count} + {7'd0, data_8} > {1'b0, delay_8};
  assign read_enable = valid_8 && ready && back > 6'd1;

  always_comb begin
    if (back != 6'd0) begin
      register_symbol = last_word[read_lane];
    end else if (read_lane == write_lane) begin
      register_symbol = symbol_8;
    end else begin
      register_symbol = assembly[read_lane[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_lane <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= valid_8 && write_lane == 2'd2;
      if (valid_8 && write_lane == 2'd2) begin
        write_word <= write_word + 5'd1;
        write_lane <= '0;
      end else if (valid_8) begin
        write_lane <= write_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_8 && write_lane == 2'd2) begin
      last_word <= {symbol_8, assembly};
      write_address <= write_word;
    end else if (valid_8) begin
      assembly[write_lane[0]] <= symbol_8;
    end
  end

  // output is valid once D + 1 data-mode symbols have been written
  // A restart clears the count two cycles late, after the last symbol sliced before it has been counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_delay <= '0;
    end else begin
      restart_delay <= {restart_delay[0], restart};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_delay[1]) begin
      data_count <= '0;
    end else if (valid_8 && data_8 && data_count != 7'd97) begin
      data_count <= data_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
      read_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8 && ready;
      read_9 <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    from_registers_9 <= back < 6'd2;
    read_lane_9 <= read_lane;
    register_symbol_9 <= register_symbol;
  end

  sram_deskew u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_pending),
    .write_address (write_address),
    .write_data    ({^last_word, last_word})
  );

  // stage 10: select and parity check
  always_comb begin
    if (from_registers_9) begin
      selected = register_symbol_9;
    end else if (read_lane_9 == 2'd0) begin
      selected = read_data[14:0];
    end else if (read_lane_9 == 2'd1) begin
      selected = read_data[29:15];
    end else begin
      selected = read_data[44:30];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
  end

  always_ff @(posedge clk) begin
    symbol_10 <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else if (read_9 && ^read_data) begin
      parity_error <= 1'b1;
    end else if (parity_error_clear) begin
      parity_error <= 1'b0;
    end
  end

  // stage 11: output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_10;
    end
  end

  always_ff @(posedge clk) begin
    out_sym <= symbol_10[11:0];
    out_info <= symbol_10[14:12];
  end

endmodule
