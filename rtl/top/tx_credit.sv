module tx_credit (
  input  logic        clock,
  input  logic        clear,
  input  logic [4:0]  read_gray_synced,
  input  logic        tx_valid,
  input  logic        tx_mark,
  input  logic [15:0] tx_sym,
  input  logic        apply_armed,
  output logic        tx_ready,
  output logic        transfer,
  output logic        transfer_mark,
  output logic [15:0] transfer_sym,
  output logic        write_open
);

  localparam int DRAIN_CYCLES = 16;

  function automatic logic [4:0] binary_of(input logic [4:0] gray);
    binary_of[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      binary_of[bit_index] = binary_of[bit_index + 1] ^ gray[bit_index];
  endfunction

  // north-edge input register
  // A transfer is taken at the port and registered there before it reaches
  // the lanes, the credit count and the sequencer, which lie up to a die
  // height away. The mark is gated by the apply that was armed when the
  // symbol was taken, and only the first marked transfer passes.
  logic taken;

  assign taken = tx_valid && tx_ready;

  always_ff @(posedge clock) begin
    transfer <= taken;
    transfer_mark <= taken && tx_mark && apply_armed && !transfer_mark;
    transfer_sym <= tx_sym;
  end

  // words taken and not yet seen read by the AFE side: FIFO fill, the
  // transfer in the input register and the symbols still in flight in the
  // lanes, never more than the 16 words
  logic [4:0] accepted;
  logic [4:0] occupancy;
  logic       room;
  logic       room_after_transfer;
  logic [4:0] drain_count;

  assign occupancy = accepted + {4'd0, transfer} - binary_of(read_gray_synced);
  assign room = !occupancy[4];
  assign room_after_transfer = !occupancy[4] && (occupancy[3:0] != 4'hF);

  // symbols taken before the clear still arrive for some cycles and are dropped
  always_ff @(posedge clock) begin
    if (clear)
      drain_count <= 5'(DRAIN_CYCLES);
    else if (drain_count != '0)
      drain_count <= drain_count - 5'd1;
  end

  always_ff @(posedge clock) begin
    if (clear || drain_count != '0) begin
      accepted <= '0;
      tx_ready <= 1'b0;
      write_open <= 1'b0;
    end else begin
      accepted <= accepted + {4'd0, transfer};
      tx_ready <= taken ? room_after_transfer : room;
      write_open <= 1'b1;
    end
  end

endmodule
