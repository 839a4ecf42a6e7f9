module rx_fifo (
  input  logic         afe_clock,
  input  logic         afe_reset_n,
  input  logic [159:0] afe_data,
  input  logic         dsp_clock,
  input  logic         dsp_reset_n,
  output logic         read_valid,
  output logic [159:0] read_data,
  output logic         overflow,
  output logic         writer_reset
);

  function automatic logic [3:0] gray_of(input logic [3:0] binary);
    gray_of = binary ^ (binary >> 1);
  endfunction

  // clear handshake
  logic write_request;
  logic write_acknowledge;
  logic write_clear;
  logic write_zero;
  logic read_request;
  logic read_acknowledge;
  logic read_clear;
  logic read_zero;

  fifo_clear u_write_clear (
    .clock(afe_clock),
    .reset_n(afe_reset_n),
    .far_request(read_request),
    .far_acknowledge(read_acknowledge),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .clear(write_clear),
    .zero(write_zero)
  );

  fifo_clear u_read_clear (
    .clock(dsp_clock),
    .reset_n(dsp_reset_n),
    .far_request(write_request),
    .far_acknowledge(write_acknowledge),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .clear(read_clear),
    .zero(read_zero)
  );

  // write side
  logic [7:0][159:0] storage;
  logic [3:0]        write_pointer;
  logic [3:0]        write_gray;
  logic [7:0]        write_select;
  logic [3:0]        read_gray;
  logic [3:0]        read_gray_synced;
  logic              full;
  logic              write_enable;
  logic              overflow_toggle;

  synchronizer #(
    .WIDTH(4)
  ) u_read_gray_sync (
    .clock(afe_clock),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = !write_clear && !full;

  always_ff @(posedge afe_clock) begin
    if (write_zero) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_select <= 8'h01;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= gray_of(write_pointer + 4'd1);
      write_select <= {write_select[6:0], write_select[7]};
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_storage
    always_ff @(posedge afe_clock) begin
      if (write_enable && write_select[word])
        storage[word] <= afe_data;
    end
  end

  always_ff @(posedge afe_clock) begin
    if (!afe_reset_n)
      overflow_toggle <= 1'b0;
    else if (!write_clear && full)
      overflow_toggle <= !overflow_toggle;
  end

  // read side
  logic [3:0] read_pointer;
  logic [3:0] write_gray_synced;
  logic       read_enable;

  synchronizer #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clock(dsp_clock),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  assign read_enable = !read_clear && (write_gray_synced != read_gray);

  always_ff @(posedge dsp_clock) begin
    if (read_zero) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= gray_of(read_pointer + 4'd1);
    end
  end

  always_ff @(posedge dsp_clock) begin
    read_valid <= read_enable;
  end

  always_ff @(posedge dsp_clock) begin
    if (read_enable)
      read_data <= storage[read_pointer[2:0]];
  end

  // overflow report
  logic overflow_synced;
  logic overflow_delayed;
  logic overflow_seen;

  synchronizer #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clock(dsp_clock),
    .data_in(overflow_toggle),
    .data_out(overflow_synced)
  );

  // the toggle is reset together with the write side's request, so it is
  // compared one cycle late to fall inside the clear that the request raises
  always_ff @(posedge dsp_clock) begin
    overflow_delayed <= overflow_synced;
    overflow_seen <= overflow_delayed;
  end

  assign overflow = !read_clear && (overflow_delayed != overflow_seen);

  // write side reset seen from the dsp side, one already present at the end of
  // a dsp reset is not reported
  logic writer_reset_seen;

  always_ff @(posedge dsp_clock) begin
    if (!dsp_reset_n)
      writer_reset_seen <= 1'b1;
    else
      writer_reset_seen <= read_acknowledge;
  end

  assign writer_reset = read_acknowledge && !writer_reset_seen;

endmodule
