module tx_fifo (
  input  logic        dsp_clock,
  input  logic        dsp_clear,
  input  logic        dsp_zero,
  input  logic        write_open,
  input  logic        write_valid,
  input  logic [39:0] write_data,
  output logic [4:0]  read_gray_synced,
  output logic        overflow,
  input  logic        afe_clock,
  input  logic        afe_clear,
  input  logic        afe_zero,
  output logic [39:0] afe_data
);

  function automatic logic [4:0] gray_of(input logic [4:0] binary);
    gray_of = binary ^ (binary >> 1);
  endfunction

  // write side
  logic [15:0][39:0] storage;
  logic [4:0]        write_pointer;
  logic [4:0]        write_gray;
  logic [15:0]       write_select;
  logic [4:0]        read_gray;
  logic              full;
  logic              write_enable;

  synchronizer #(
    .WIDTH(5)
  ) u_read_gray_sync (
    .clock(dsp_clock),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_enable = write_valid && write_open && !dsp_clear && !full;
  assign overflow = write_valid && write_open && !dsp_clear && full;

  always_ff @(posedge dsp_clock) begin
    if (dsp_zero) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_select <= 16'h0001;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= gray_of(write_pointer + 5'd1);
      write_select <= {write_select[14:0], write_select[15]};
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_storage
    always_ff @(posedge dsp_clock) begin
      if (write_enable && write_select[word])
        storage[word] <= write_data;
    end
  end

  // read side, midscale when empty
  logic [4:0] read_pointer;
  logic [4:0] write_gray_synced;
  logic       read_enable;

  synchronizer #(
    .WIDTH(5)
  ) u_write_gray_sync (
    .clock(afe_clock),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  assign read_enable = !afe_clear && (write_gray_synced != read_gray);

  always_ff @(posedge afe_clock) begin
    if (afe_zero) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= gray_of(read_pointer + 5'd1);
    end
  end

  always_ff @(posedge afe_clock) begin
    if (read_enable)
      afe_data <= storage[read_pointer[3:0]];
    else
      afe_data <= '0;
  end

endmodule
