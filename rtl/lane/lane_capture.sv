module lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        sample_valid,
  input  logic [19:0] sample,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic        read_done,
  output logic [63:0] read_data,
  output logic        busy,
  output logic        done
);

  logic        taking;
  logic [1:0]  pair_index;
  logic [7:0]  word_address;
  logic [59:0] word;
  logic        write_pending;
  logic        pair_taken;
  logic        word_complete;

  assign pair_taken = taking & sample_valid;
  assign word_complete = pair_taken & (pair_index == 2'd2);

  // capture control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pair_index <= '0;
      word_address <= '0;
      write_pending <= 1'b0;
    end else if (start) begin
      taking <= 1'b1;
      busy <= 1'b1;
      done <= 1'b0;
      pair_index <= '0;
      word_address <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_complete;
      if (pair_taken) begin
        pair_index <= (pair_index == 2'd2) ? 2'd0 : pair_index + 2'd1;
      end
      if (word_complete && word_address == 8'hff) begin
        taking <= 1'b0;
      end
      if (write_pending) begin
        word_address <= word_address + 8'd1;
        if (word_address == 8'hff) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // word assembly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (pair_taken) begin
      case (pair_index)
        2'd0: word[19:0] <= sample;
        2'd1: word[39:20] <= sample;
        default: word[59:40] <= sample;
      endcase
    end
  end

  // port sharing: a capture write goes first and a read waits one cycle
  logic read_waiting;
  logic read_now;

  assign read_now = (read | read_waiting) & ~write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_waiting <= read & write_pending;
      read_done <= read_now;
    end
  end

  sram_capture u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_pending | read_now),
    .write(write_pending),
    .address(write_pending ? word_address : read_address),
    .write_data({word_address[3:0], word}),
    .read_data(read_data)
  );

endmodule
