module register_bank_apb #(
  parameter int PRECODER_TAPS = 16
) (
  input  logic        apb_clock,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        lane_space,
  output logic [10:2] address,
  output logic        write,
  output logic [31:0] write_data,
  output logic [1:0]  tag,
  input  logic        acknowledge,
  input  logic [1:0]  answer_tag,
  input  logic        blocked,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h5645_0000 + 32'(PRECODER_TAPS);

  // listed registers
  function automatic logic listed(input logic [15:2] address_bits);
    logic [5:0] word;
    word = address_bits[7:2];
    if (address_bits[15:13] != 3'b000)
      listed = 1'b0;
    else if (address_bits[12])
      listed = (address_bits[11] == 1'b0) && (word <= 6'h01 || (word >= 6'h08 && word <= 6'h32));
    else if (address_bits[11:8] == 4'h0)
      listed = word <= 6'h01;
    else if (address_bits[11:8] == 4'h1)
      listed = address_bits[7] == 1'b0 && address_bits[5:2] <= 4'h4;
    else
      listed = 1'b0;
  endfunction

  logic start;
  logic is_id;
  logic acknowledge_synced;
  logic blocked_synced;
  logic [1:0] answer_tag_synced;
  logic [1:0] answer_tag_before;
  logic [1:0] next_tag;
  logic to_dsp;
  logic waiting;
  logic ready;
  logic [1:0] patience;

  synchronizer #(
    .WIDTH(4)
  ) u_sync (
    .clock(apb_clock),
    .data_in({answer_tag, blocked, acknowledge}),
    .data_out({answer_tag_synced, blocked_synced, acknowledge_synced})
  );

  // an access starts in its setup phase, or in its access phase when the
  // setup fell into the last cycles of a reset
  assign start = apb_psel && !waiting && (!apb_penable || !ready);
  assign is_id = apb_paddr[15:2] == 14'd0;
  assign to_dsp = start && listed(apb_paddr) && !is_id;

  // access registers, held from request to acknowledge, have no reset
  always_ff @(posedge apb_clock) begin
    if (to_dsp && apb_reset_n) begin
      lane_space <= apb_paddr[12];
      address <= apb_paddr[10:2];
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

  // The dsp side answers an access whose tag equals the tag of its held answer with that answer,
  // so a new access must take neither. It avoids the tag loaded last, which the dsp side can still
  // take on a request that an APB reset withdrew, and the dsp side's tag as synchronized in this
  // cycle and the one before, since a tag that changes on the sampling edge can arrive as a mix
  // of old and new bits.
  always_ff @(posedge apb_clock) begin
    answer_tag_before <= answer_tag_synced;
  end

  always_comb begin
    if (tag + 2'd1 != answer_tag_synced && tag + 2'd1 != answer_tag_before)
      next_tag = tag + 2'd1;
    else if (tag + 2'd2 != answer_tag_synced && tag + 2'd2 != answer_tag_before)
      next_tag = tag + 2'd2;
    else
      next_tag = tag + 2'd3;
  end

  // The tag outlives an APB reset. It follows the dsp side's while the dsp side is held in reset
  // and no access waits, when nothing can be taken, so it needs no reset of its own.
  always_ff @(posedge apb_clock) begin
    if (to_dsp && apb_reset_n)
      tag <= next_tag;
    else if (!waiting && blocked_synced)
      tag <= answer_tag_synced;
  end

  // a dsp side found in reset answers with an error once it has stayed so for
  // the synchronizer latency, so that an access just after its reset is not
  // refused on a stale view
  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      patience <= '0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        apb_prdata <= '0;
        if (!listed(apb_paddr)) begin
          ready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (is_id) begin
          ready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : ID_VALUE;
        end else begin
          waiting <= 1'b1;
          patience <= 2'd3;
        end
      end else if (waiting) begin
        if (blocked_synced) begin
          if (patience == '0) begin
            request <= 1'b0;
            waiting <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else begin
            patience <= patience - 2'd1;
          end
        end else if (request && acknowledge_synced && answer_tag_synced != tag) begin
          request <= 1'b0;
        end else if (request && acknowledge_synced) begin
          request <= 1'b0;
          waiting <= 1'b0;
          ready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= write ? 32'd0 : response_data;
        end else if (!request && !acknowledge_synced) begin
          request <= 1'b1;
        end
      end
    end
  end

  // held low from the assertion of the reset on, not from the next edge
  assign apb_pready = ready && apb_reset_n;

endmodule
