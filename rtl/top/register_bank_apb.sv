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
  input  logic        acknowledge,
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
  logic waiting;
  logic sent;
  logic load;
  logic ready;
  logic [1:0] patience;

  synchronizer #(
    .WIDTH(2)
  ) u_sync (
    .clock(apb_clock),
    .data_in({blocked, acknowledge}),
    .data_out({blocked_synced, acknowledge_synced})
  );

  // an access starts in its setup phase, or in its access phase when the
  // setup fell into the last cycles of a reset
  assign start = apb_psel && !waiting && (!apb_penable || !ready);
  assign is_id = apb_paddr[15:2] == 14'd0;

  // An access for the dsp side is loaded into the access registers once the handshake before it
  // has ended: request low and the acknowledge seen low. The bus holds it stable in its access
  // phase. The request rises on the same edge, and the dsp side copies the registers two of its
  // edges after it first sees the request, so they have settled; they stay unchanged until the
  // acknowledge of that request has been seen low again. A reset asserted before the edge stops
  // the load, since the master may change the bus with it.
  assign load = waiting && apb_reset_n && !sent && !request && !acknowledge_synced && !blocked_synced;

  // access registers, held from request to acknowledge, have no reset
  always_ff @(posedge apb_clock) begin
    if (load) begin
      lane_space <= apb_paddr[12];
      address <= apb_paddr[10:2];
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

  // The request has no APB reset: a request under way when apb_presetn comes runs its four-phase
  // handshake to the end, whenever dsp_clk runs, and its answer is dropped. The dsp side thus
  // never sees a request fall before its acknowledge, and the access registers never change while
  // it may copy them. The request falls when the acknowledge arrives, and while the dsp side is
  // blocked, which holds no access and takes none; that also clears it at power-up, when the dsp
  // reset is asserted.
  always_ff @(posedge apb_clock) begin
    if (load)
      request <= 1'b1;
    else if (acknowledge_synced || (blocked_synced && (!waiting || patience == '0)))
      request <= 1'b0;
  end

  // a dsp side found in reset answers with an error once it has stayed so for
  // the synchronizer latency, so that an access just after its reset is not
  // refused on a stale view
  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      waiting <= 1'b0;
      sent <= 1'b0;
      patience <= '0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (load)
        sent <= 1'b1;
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
        if (sent && request && acknowledge_synced) begin
          waiting <= 1'b0;
          sent <= 1'b0;
          ready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= write ? 32'd0 : response_data;
        end else if (blocked_synced) begin
          if (patience == '0) begin
            waiting <= 1'b0;
            sent <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else begin
            patience <= patience - 2'd1;
          end
        end
      end
    end
  end

  // held low from the assertion of the reset on, not from the next edge
  assign apb_pready = ready && apb_reset_n;

endmodule
