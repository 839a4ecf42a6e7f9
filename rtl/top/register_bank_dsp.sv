module register_bank_dsp (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         request,
  input  logic         lane_space,
  input  logic [10:2]  address,
  input  logic         write,
  input  logic [31:0]  write_data,
  output logic         acknowledge,
  output logic         blocked,
  output logic         response_error,
  output logic [31:0]  response_data,
  input  logic         rx_overflow,
  input  logic [1:0]   tx_overflow,
  output logic [1:0]   command_valid,
  output logic [6:0]   command,
  output logic [3:0]   command_frame,
  output logic [1:0]   error_clear,
  input  logic [63:0]  sequencer_status,
  input  logic [55:0]  delay_in_force,
  output logic [1:0]   deskew_manual,
  output logic [55:0]  deskew_delay,
  input  logic [1:0]   apply_busy,
  output logic [7:0]   cfg_req,
  output logic         cfg_we,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   cfg_ack,
  input  logic [7:0]   cfg_err,
  input  logic [255:0] cfg_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] LANE = 2'd2;
  localparam logic [1:0] ANSWER = 2'd3;

  logic request_synced;
  logic blocked_held;

  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clock(clock),
    .data_in(request),
    .data_out(request_synced)
  );

  // a request left over from before the reset is never executed
  always_ff @(posedge clock) begin
    if (!reset_n)
      blocked_held <= 1'b1;
    else if (!request_synced)
      blocked_held <= 1'b0;
  end

  // the reset is sent as a level too, so that the APB side learns of it while dsp_clk is stopped
  assign blocked = blocked_held || !reset_n;

  // access copied from the held APB side registers
  logic [1:0]  state;
  logic        access_lane_space;
  logic [10:2] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        take;
  logic        perform;

  // The APB side loads the access registers an apb_clk edge before it raises the request and
  // holds them until it has seen the acknowledge fall, and an APB reset does not withdraw a
  // request, so the registers are settled whenever the request is seen here.
  assign take = state == IDLE && request_synced && !blocked_held;
  assign perform = state == EXECUTE;

  always_ff @(posedge clock) begin
    if (take) begin
      access_lane_space <= lane_space;
      access_address <= address;
      access_write <= write;
      access_data <= write_data;
    end
  end

  // decode
  logic       is_lane;
  logic [2:0] lane;
  logic       is_global;
  logic       port;
  logic [3:0] offset;
  logic       tap_refused;

  assign is_lane = access_lane_space;
  assign lane = access_address[10:8];
  assign is_global = !access_address[8];
  assign port = access_address[6];
  assign offset = access_address[5:2];
  assign tap_refused = access_write && access_address[7:6] == 2'b10 && apply_busy[lane[2]];

  // local registers
  logic [2:0]       fifo_status;
  logic [1:0][31:0] manual_word;
  logic [1:0][31:0] force_word;

  for (genvar index = 0; index < 2; index++) begin : g_delay_word
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign manual_word[index][8 * pair +: 8] = {1'b0, deskew_delay[28 * index + 7 * pair +: 7]};
      assign force_word[index][8 * pair +: 8] = {1'b0, delay_in_force[28 * index + 7 * pair +: 7]};
    end
  end

  logic [31:0]      local_data;
  logic             local_write;

  assign local_write = perform && !is_lane && access_write;

  always_comb begin
    local_data = '0;
    if (is_global)
      local_data = {29'd0, fifo_status};
    else if (offset == 4'h1)
      local_data = sequencer_status[32 * port +: 32];
    else if (offset == 4'h2)
      local_data = {31'd0, deskew_manual[port]};
    else if (offset == 4'h3)
      local_data = manual_word[port];
    else if (offset == 4'h4)
      local_data = force_word[port];
  end

  // sticky overflow bits, a new event wins over a clear in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n)
      fifo_status <= '0;
    else if (local_write && is_global)
      fifo_status <= (fifo_status & ~access_data[2:0]) | {tx_overflow, rx_overflow};
    else
      fifo_status <= fifo_status | {tx_overflow, rx_overflow};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      deskew_manual <= '0;
      deskew_delay <= '0;
    end else if (local_write && !is_global) begin
      if (offset == 4'h2)
        deskew_manual[port] <= access_data[0];
      if (offset == 4'h3 && port == 1'b0)
        deskew_delay[27:0] <= {access_data[30:24], access_data[22:16], access_data[14:8], access_data[6:0]};
      if (offset == 4'h3 && port == 1'b1)
        deskew_delay[55:28] <= {access_data[30:24], access_data[22:16], access_data[14:8], access_data[6:0]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_valid <= '0;
      error_clear <= '0;
      command <= '0;
      command_frame <= '0;
    end else begin
      command_valid <= '0;
      error_clear <= '0;
      if (local_write && !is_global && offset == 4'h0) begin
        command_valid[port] <= 1'b1;
        command <= access_data[6:0];
        command_frame <= access_data[11:8];
      end
      if (local_write && !is_global && offset == 4'h1)
        error_clear[port] <= access_data[3];
    end
  end

  // lane answers, registered by column
  // A lane's answer would cross up to the die's width to the bank within one cycle. Each
  // column's register takes the addressed lane's answer beside the column, and the bank reads
  // the addressed column's register one cycle after the lane answered.
  logic [1:0]       column;
  logic [3:0]       column_ack;
  logic [3:0]       column_error;
  logic [3:0][31:0] column_data;

  assign column = lane[2:1];

  // error and data are read only behind the acknowledge, so they load only with it
  always_ff @(posedge clock) begin
    for (int index = 0; index < 4; index++) begin
      if (!reset_n)
        column_ack[index] <= 1'b0;
      else
        column_ack[index] <= cfg_ack[2 * index + lane[0]];
      if (cfg_ack[2 * index + lane[0]]) begin
        column_error[index] <= cfg_err[2 * index + lane[0]];
        column_data[index] <= cfg_rdata[32 * (2 * index + lane[0]) +: 32];
      end
    end
  end

  // access sequence and the lane register master
  // The answer has no reset. The APB side can still see the acknowledge for two of its cycles
  // after a dsp_clk reset has dropped it, and then takes the answer, which must stay as it was.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (take)
            state <= EXECUTE;
        end
        EXECUTE: begin
          if (!is_lane) begin
            response_error <= 1'b0;
            response_data <= access_write ? 32'd0 : local_data;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (tap_refused) begin
            response_error <= 1'b1;
            response_data <= '0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else begin
            cfg_req[lane] <= 1'b1;
            cfg_we <= access_write;
            cfg_addr <= access_address[7:2];
            cfg_wdata <= access_data;
            state <= LANE;
          end
        end
        LANE: begin
          if (column_ack[column]) begin
            response_error <= column_error[column];
            response_data <= access_write ? 32'd0 : column_data[column];
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
