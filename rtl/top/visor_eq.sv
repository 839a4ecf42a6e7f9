module visor_eq (
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         afe_rx_clk,
  input  logic         afe_rx_rst_n,
  input  logic         afe_tx_clk,
  input  logic         afe_tx_rst_n,
  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic [159:0] afe_rx_data,
  output logic [79:0]  afe_tx_data,
  output logic [95:0]  pcs_rx_sym,
  output logic [23:0]  pcs_rx_info,
  output logic [1:0]   pcs_rx_valid,
  input  logic [31:0]  pcs_tx_sym,
  input  logic [1:0]   pcs_tx_mark,
  input  logic [1:0]   pcs_tx_valid,
  output logic [1:0]   pcs_tx_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  localparam int PRECODER_TAPS = 16;

  // the marker stamps count valid slots as the south lanes' slicers see them,
  // which is exact for a ctl_marker raised 8 or 9 edges after the edge that
  // loads the RX FIFO output register; a change of the lane's receive pipeline
  // must be followed here
  localparam int SLOT_DELAY = 9;

  // resets
  logic dsp_reset_n;
  logic lane_reset_stage_n;
  logic lane_reset_n;
  logic afe_rx_reset_n;
  logic afe_tx_reset_n;
  logic apb_reset_n;

  reset_synchronizer u_dsp_reset_sync (
    .clock(dsp_clk),
    .reset_in_n(dsp_rst_n),
    .test_mode(test_mode),
    .reset_out_n(dsp_reset_n)
  );

  reset_synchronizer u_afe_rx_reset_sync (
    .clock(afe_rx_clk),
    .reset_in_n(afe_rx_rst_n),
    .test_mode(test_mode),
    .reset_out_n(afe_rx_reset_n)
  );

  reset_synchronizer u_afe_tx_reset_sync (
    .clock(afe_tx_clk),
    .reset_in_n(afe_tx_rst_n),
    .test_mode(test_mode),
    .reset_out_n(afe_tx_reset_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clock(apb_clk),
    .reset_in_n(apb_presetn),
    .test_mode(test_mode),
    .reset_out_n(apb_reset_n)
  );

  // one pipeline releases all eight lanes on one edge; the top's own dsp logic
  // takes the synchronizer output, so that pcs_tx_ready falls on the first edge
  always_ff @(posedge dsp_clk) begin
    lane_reset_stage_n <= dsp_reset_n;
    lane_reset_n <= lane_reset_stage_n;
  end

  // lane connections
  logic [7:0][19:0] lane_rx_sample;
  logic [7:0]       lane_rx_sample_valid;
  logic [7:0][11:0] lane_rx_sym;
  logic [7:0][2:0]  lane_rx_sym_info;
  logic [7:0]       lane_rx_sym_valid;
  logic [7:0][3:0]  lane_tx_sym;
  logic [7:0]       lane_tx_sym_mark;
  logic [7:0]       lane_tx_sym_valid;
  logic [7:0][20:0] lane_ft_sample_in;
  logic [7:0][10:0] lane_ft_dac_in;
  logic [7:0][15:0] lane_ft_sym_in;
  logic [7:0][5:0]  lane_ft_txsym_in;
  logic [7:0]       lane_cfg_req;
  logic             lane_cfg_we;
  logic [5:0]       lane_cfg_addr;
  logic [31:0]      lane_cfg_wdata;
  logic [7:0]       lane_cfg_ack;
  logic [7:0]       lane_cfg_err;
  logic [7:0][31:0] lane_cfg_rdata;
  logic [7:0]       lane_run;
  logic [7:0]       lane_restart;
  logic [7:0]       lane_freeze;
  logic [7:0]       lane_data_arm;
  logic [7:0][3:0]  lane_target;
  logic [7:0]       lane_force_data;
  logic [7:0]       lane_capture_start;
  logic [7:0][6:0]  lane_deskew;
  logic [7:0]       lane_locked;
  logic [7:0]       lane_frozen;
  logic [7:0]       lane_data_mode;
  logic [7:0]       lane_capture_busy;
  logic [7:0]       lane_marker;

  // lane outputs that the top uses only in part: the open feedthrough outputs,
  // the DAC valid bits of all but one lane a port, and the frame of pairs B to D
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][9:0]  lane_tx_dac;
  logic [7:0]       lane_tx_dac_valid;
  logic [7:0][20:0] lane_ft_sample_out;
  logic [7:0][10:0] lane_ft_dac_out;
  logic [7:0][15:0] lane_ft_sym_out;
  logic [7:0][5:0]  lane_ft_txsym_out;
  logic [7:0][3:0]  lane_frame;
  // verilator lint_on UNUSEDSIGNAL

  // receive FIFO
  logic         rx_valid;
  logic [159:0] rx_word;
  logic         rx_overflow;
  logic         rx_writer_reset;

  rx_fifo u_rx_fifo (
    .afe_clock(afe_rx_clk),
    .afe_reset_n(afe_rx_reset_n),
    .afe_data(afe_rx_data),
    .dsp_clock(dsp_clk),
    .dsp_reset_n(dsp_reset_n),
    .read_valid(rx_valid),
    .read_data(rx_word),
    .overflow(rx_overflow),
    .writer_reset(rx_writer_reset)
  );

  // transmit FIFOs, cleared together
  logic tx_dsp_request;
  logic tx_dsp_acknowledge;
  logic tx_dsp_clear;
  logic tx_dsp_zero;
  logic tx_afe_request;
  logic tx_afe_acknowledge;
  logic tx_afe_clear;
  logic tx_afe_zero;

  fifo_clear u_tx_dsp_clear (
    .clock(dsp_clk),
    .reset_n(dsp_reset_n),
    .far_request(tx_afe_request),
    .far_acknowledge(tx_afe_acknowledge),
    .request(tx_dsp_request),
    .acknowledge(tx_dsp_acknowledge),
    .clear(tx_dsp_clear),
    .zero(tx_dsp_zero)
  );

  fifo_clear u_tx_afe_clear (
    .clock(afe_tx_clk),
    .reset_n(afe_tx_reset_n),
    .far_request(tx_dsp_request),
    .far_acknowledge(tx_dsp_acknowledge),
    .request(tx_afe_request),
    .acknowledge(tx_afe_acknowledge),
    .clear(tx_afe_clear),
    .zero(tx_afe_zero)
  );

  logic [7:0][9:0] dac_word;
  logic [1:0]      transfer;
  logic [1:0]      tx_overflow;
  logic [1:0]      apply_armed;
  logic [1:0]      transfer_mark;
  logic [1:0][15:0] transfer_sym;

  for (genvar port = 0; port < 2; port++) begin : g_tx
    logic [4:0] read_gray_synced;
    logic       write_open;

    tx_credit u_tx_credit (
      .clock(dsp_clk),
      .clear(tx_dsp_clear),
      .read_gray_synced(read_gray_synced),
      .tx_valid(pcs_tx_valid[port]),
      .tx_mark(pcs_tx_mark[port]),
      .tx_sym(pcs_tx_sym[16 * port +: 16]),
      .apply_armed(apply_armed[port]),
      .tx_ready(pcs_tx_ready[port]),
      .transfer(transfer[port]),
      .transfer_mark(transfer_mark[port]),
      .transfer_sym(transfer_sym[port]),
      .write_open(write_open)
    );

    // the four lanes' DAC valid bits are equal, pair B's is taken
    tx_fifo u_tx_fifo (
      .dsp_clock(dsp_clk),
      .dsp_clear(tx_dsp_clear),
      .dsp_zero(tx_dsp_zero),
      .write_open(write_open),
      .write_valid(lane_tx_dac_valid[4 * port + 1]),
      .write_data(dac_word[4 * port +: 4]),
      .read_gray_synced(read_gray_synced),
      .overflow(tx_overflow[port]),
      .afe_clock(afe_tx_clk),
      .afe_clear(tx_afe_clear),
      .afe_zero(tx_afe_zero),
      .afe_data(afe_tx_data[40 * port +: 40])
    );
  end

  // stream wiring, north lane 2c and south lane 2c+1 in column c
  logic [7:0] symbol_valid;

  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;
    localparam int PORT = column / 2;

    // samples reach the north lane through the south lane
    assign lane_rx_sample[SOUTH] = rx_word[20 * SOUTH +: 20];
    assign lane_rx_sample_valid[SOUTH] = rx_valid;
    assign lane_ft_sample_in[SOUTH] = {rx_valid, rx_word[20 * NORTH +: 20]};
    assign lane_rx_sample[NORTH] = lane_ft_sample_out[SOUTH][19:0];
    assign lane_rx_sample_valid[NORTH] = lane_ft_sample_out[SOUTH][20];
    assign lane_ft_sample_in[NORTH] = '0;

    // soft symbols of the south lane reach the north edge through the north lane
    assign lane_ft_sym_in[NORTH] = {lane_rx_sym_valid[SOUTH], lane_rx_sym_info[SOUTH], lane_rx_sym[SOUTH]};
    assign lane_ft_sym_in[SOUTH] = '0;
    assign pcs_rx_sym[12 * NORTH +: 12] = lane_rx_sym[NORTH];
    assign pcs_rx_info[3 * NORTH +: 3] = lane_rx_sym_info[NORTH];
    assign symbol_valid[NORTH] = lane_rx_sym_valid[NORTH];
    assign pcs_rx_sym[12 * SOUTH +: 12] = lane_ft_sym_out[NORTH][11:0];
    assign pcs_rx_info[3 * SOUTH +: 3] = lane_ft_sym_out[NORTH][14:12];
    assign symbol_valid[SOUTH] = lane_ft_sym_out[NORTH][15];

    // transmit symbols reach the south lane through the north lane
    assign lane_tx_sym[NORTH] = transfer_sym[PORT][4 * (NORTH % 4) +: 4];
    assign lane_tx_sym_mark[NORTH] = transfer_mark[PORT];
    assign lane_tx_sym_valid[NORTH] = transfer[PORT];
    assign lane_ft_txsym_in[NORTH] = {transfer[PORT], transfer_mark[PORT], transfer_sym[PORT][4 * (SOUTH % 4) +: 4]};
    assign lane_tx_sym[SOUTH] = lane_ft_txsym_out[NORTH][3:0];
    assign lane_tx_sym_mark[SOUTH] = lane_ft_txsym_out[NORTH][4];
    assign lane_tx_sym_valid[SOUTH] = lane_ft_txsym_out[NORTH][5];
    assign lane_ft_txsym_in[SOUTH] = '0;

    // DAC words of the north lane reach the south strip through the south lane
    assign lane_ft_dac_in[SOUTH] = {lane_tx_dac_valid[NORTH], lane_tx_dac[NORTH]};
    assign lane_ft_dac_in[NORTH] = '0;
    assign dac_word[NORTH] = lane_ft_dac_out[SOUTH][9:0];
    assign dac_word[SOUTH] = lane_tx_dac[SOUTH];
  end

  assign pcs_rx_valid[0] = &symbol_valid[3:0];
  assign pcs_rx_valid[1] = &symbol_valid[7:4];

  // lane status, registered at the strip
  logic [7:0]      locked;
  logic [7:0]      frozen;
  logic [7:0]      data_mode;
  logic [7:0]      capture_busy;
  logic [7:0]      marker;
  logic [1:0][3:0] frame;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      locked <= '0;
      frozen <= '0;
      data_mode <= '0;
      capture_busy <= '0;
      marker <= '0;
      frame <= '0;
    end else begin
      locked <= lane_locked;
      frozen <= lane_frozen;
      data_mode <= lane_data_mode;
      capture_busy <= lane_capture_busy;
      marker <= lane_marker;
      frame <= {lane_frame[4], lane_frame[0]};
    end
  end

  // symbol count for the marker stamps, two cycles later for the north row
  logic [SLOT_DELAY-1:0] slot_delay;
  logic [11:0]           count_south;
  logic [11:0]           count_north_stage;
  logic [11:0]           count_north;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      slot_delay <= '0;
      count_south <= '0;
      count_north_stage <= '0;
      count_north <= '0;
    end else begin
      slot_delay <= {slot_delay[SLOT_DELAY-2:0], rx_valid};
      count_south <= count_south + {11'd0, slot_delay[SLOT_DELAY-1]};
      count_north_stage <= count_south;
      count_north <= count_north_stage;
    end
  end

  // register bank
  logic         bank_request;
  logic         bank_lane_space;
  logic [10:2]  bank_address;
  logic         bank_write;
  logic [31:0]  bank_write_data;
  logic         bank_acknowledge;
  logic         bank_blocked;
  logic         bank_error;
  logic [31:0]  bank_data;
  logic [1:0]   command_valid;
  logic [6:0]   command;
  logic [3:0]   command_frame;
  logic [1:0]   error_clear;
  logic [1:0][31:0] sequencer_status;
  logic [1:0][27:0] delay_in_force;
  logic [1:0]   deskew_manual;
  logic [1:0][27:0] deskew_delay;
  logic [1:0]   apply_busy;

  register_bank_apb #(
    .PRECODER_TAPS(PRECODER_TAPS)
  ) u_bank_apb (
    .apb_clock(apb_clk),
    .apb_reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[15:2]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(bank_request),
    .lane_space(bank_lane_space),
    .address(bank_address),
    .write(bank_write),
    .write_data(bank_write_data),
    .acknowledge(bank_acknowledge),
    .blocked(bank_blocked),
    .response_error(bank_error),
    .response_data(bank_data)
  );

  register_bank_dsp u_bank_dsp (
    .clock(dsp_clk),
    .reset_n(dsp_reset_n),
    .request(bank_request),
    .lane_space(bank_lane_space),
    .address(bank_address),
    .write(bank_write),
    .write_data(bank_write_data),
    .acknowledge(bank_acknowledge),
    .blocked(bank_blocked),
    .response_error(bank_error),
    .response_data(bank_data),
    .rx_overflow(rx_overflow),
    .tx_overflow(tx_overflow),
    .command_valid(command_valid),
    .command(command),
    .command_frame(command_frame),
    .error_clear(error_clear),
    .sequencer_status(sequencer_status),
    .delay_in_force(delay_in_force),
    .deskew_manual(deskew_manual),
    .deskew_delay(deskew_delay),
    .apply_busy(apply_busy),
    .cfg_req(lane_cfg_req),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack),
    .cfg_err(lane_cfg_err),
    .cfg_rdata(lane_cfg_rdata)
  );

  // sequencer and deskew control of each port
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [1:0] state;
    logic       command_error;
    logic       run;
    logic       restart;
    logic       freeze;
    logic       data_arm;
    logic [3:0] target;
    logic       force_data;
    logic       capture_south;
    logic [1:0] capture_north;
    logic       deskew_valid;
    logic       skew_error;

    startup_sequencer #(
      .PRECODER_TAPS(PRECODER_TAPS)
    ) u_sequencer (
      .clock(dsp_clk),
      .reset_n(dsp_reset_n),
      .command_valid(command_valid[port]),
      .command(command),
    .command_frame(command_frame),
      .error_clear(error_clear[port]),
      .rx_restart(rx_writer_reset),
      .lane_frozen(frozen[4 * port +: 4]),
      .lane_data_mode(data_mode[4 * port +: 4]),
      .transfer(transfer[port]),
      .transfer_mark(transfer_mark[port]),
      .state(state),
      .command_error(command_error),
      .run(run),
      .restart(restart),
      .freeze(freeze),
      .data_arm(data_arm),
      .target(target),
      .force_data(force_data),
      .capture_start(capture_south),
      .apply_armed(apply_armed[port]),
      .apply_busy(apply_busy[port])
    );

    deskew_control u_deskew (
      .clock(dsp_clk),
      .reset_n(dsp_reset_n),
      .restart(restart),
      .marker(marker[4 * port +: 4]),
      .count_north(count_north),
      .count_south(count_south),
      .manual(deskew_manual[port]),
      .manual_delay(deskew_delay[port]),
      .delay(delay_in_force[port]),
      .deskew_valid(deskew_valid),
      .skew_error(skew_error)
    );

    // capture starts two cycles later in the north row
    always_ff @(posedge dsp_clk) begin
      if (!dsp_reset_n)
        capture_north <= '0;
      else
        capture_north <= {capture_north[0], capture_south};
    end

    assign sequencer_status[port] = {4'd0, frame[port], 4'd0, |capture_busy[4 * port +: 4], apply_armed[port], skew_error, deskew_valid, data_mode[4 * port +: 4], frozen[4 * port +: 4], locked[4 * port +: 4], command_error, 1'b0, state};

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      localparam int LANE = 4 * port + pair;

      assign lane_run[LANE] = run;
      assign lane_restart[LANE] = restart;
      assign lane_freeze[LANE] = freeze;
      assign lane_data_arm[LANE] = data_arm;
      assign lane_target[LANE] = target;
      assign lane_force_data[LANE] = force_data;
      assign lane_capture_start[LANE] = (pair % 2 == 0) ? capture_north[1] : capture_south;
      assign lane_deskew[LANE] = delay_in_force[port][7 * pair +: 7];
    end
  end

  // chains 0 to 3 are stitched after synthesis
  assign scan_out[3:0] = '0;

  eq_lane u_lane0 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[0]),
    .rx_sample_valid(lane_rx_sample_valid[0]),
    .tx_dac(lane_tx_dac[0]),
    .tx_dac_valid(lane_tx_dac_valid[0]),
    .rx_sym(lane_rx_sym[0]),
    .rx_sym_info(lane_rx_sym_info[0]),
    .rx_sym_valid(lane_rx_sym_valid[0]),
    .tx_sym(lane_tx_sym[0]),
    .tx_sym_mark(lane_tx_sym_mark[0]),
    .tx_sym_valid(lane_tx_sym_valid[0]),
    .ft_sample_in(lane_ft_sample_in[0]),
    .ft_sample_out(lane_ft_sample_out[0]),
    .ft_dac_in(lane_ft_dac_in[0]),
    .ft_dac_out(lane_ft_dac_out[0]),
    .ft_sym_in(lane_ft_sym_in[0]),
    .ft_sym_out(lane_ft_sym_out[0]),
    .ft_txsym_in(lane_ft_txsym_in[0]),
    .ft_txsym_out(lane_ft_txsym_out[0]),
    .cfg_req(lane_cfg_req[0]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[0]),
    .cfg_err(lane_cfg_err[0]),
    .cfg_rdata(lane_cfg_rdata[0]),
    .ctl_run(lane_run[0]),
    .ctl_restart(lane_restart[0]),
    .ctl_freeze(lane_freeze[0]),
    .ctl_data_arm(lane_data_arm[0]),
    .ctl_target(lane_target[0]),
    .ctl_force_data(lane_force_data[0]),
    .ctl_capture_start(lane_capture_start[0]),
    .ctl_deskew(lane_deskew[0]),
    .ctl_locked(lane_locked[0]),
    .ctl_frozen(lane_frozen[0]),
    .ctl_data_mode(lane_data_mode[0]),
    .ctl_capture_busy(lane_capture_busy[0]),
    .ctl_marker(lane_marker[0]),
    .ctl_frame(lane_frame[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4])
  );

  eq_lane u_lane1 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[1]),
    .rx_sample_valid(lane_rx_sample_valid[1]),
    .tx_dac(lane_tx_dac[1]),
    .tx_dac_valid(lane_tx_dac_valid[1]),
    .rx_sym(lane_rx_sym[1]),
    .rx_sym_info(lane_rx_sym_info[1]),
    .rx_sym_valid(lane_rx_sym_valid[1]),
    .tx_sym(lane_tx_sym[1]),
    .tx_sym_mark(lane_tx_sym_mark[1]),
    .tx_sym_valid(lane_tx_sym_valid[1]),
    .ft_sample_in(lane_ft_sample_in[1]),
    .ft_sample_out(lane_ft_sample_out[1]),
    .ft_dac_in(lane_ft_dac_in[1]),
    .ft_dac_out(lane_ft_dac_out[1]),
    .ft_sym_in(lane_ft_sym_in[1]),
    .ft_sym_out(lane_ft_sym_out[1]),
    .ft_txsym_in(lane_ft_txsym_in[1]),
    .ft_txsym_out(lane_ft_txsym_out[1]),
    .cfg_req(lane_cfg_req[1]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[1]),
    .cfg_err(lane_cfg_err[1]),
    .cfg_rdata(lane_cfg_rdata[1]),
    .ctl_run(lane_run[1]),
    .ctl_restart(lane_restart[1]),
    .ctl_freeze(lane_freeze[1]),
    .ctl_data_arm(lane_data_arm[1]),
    .ctl_target(lane_target[1]),
    .ctl_force_data(lane_force_data[1]),
    .ctl_capture_start(lane_capture_start[1]),
    .ctl_deskew(lane_deskew[1]),
    .ctl_locked(lane_locked[1]),
    .ctl_frozen(lane_frozen[1]),
    .ctl_data_mode(lane_data_mode[1]),
    .ctl_capture_busy(lane_capture_busy[1]),
    .ctl_marker(lane_marker[1]),
    .ctl_frame(lane_frame[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5])
  );

  eq_lane u_lane2 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[2]),
    .rx_sample_valid(lane_rx_sample_valid[2]),
    .tx_dac(lane_tx_dac[2]),
    .tx_dac_valid(lane_tx_dac_valid[2]),
    .rx_sym(lane_rx_sym[2]),
    .rx_sym_info(lane_rx_sym_info[2]),
    .rx_sym_valid(lane_rx_sym_valid[2]),
    .tx_sym(lane_tx_sym[2]),
    .tx_sym_mark(lane_tx_sym_mark[2]),
    .tx_sym_valid(lane_tx_sym_valid[2]),
    .ft_sample_in(lane_ft_sample_in[2]),
    .ft_sample_out(lane_ft_sample_out[2]),
    .ft_dac_in(lane_ft_dac_in[2]),
    .ft_dac_out(lane_ft_dac_out[2]),
    .ft_sym_in(lane_ft_sym_in[2]),
    .ft_sym_out(lane_ft_sym_out[2]),
    .ft_txsym_in(lane_ft_txsym_in[2]),
    .ft_txsym_out(lane_ft_txsym_out[2]),
    .cfg_req(lane_cfg_req[2]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[2]),
    .cfg_err(lane_cfg_err[2]),
    .cfg_rdata(lane_cfg_rdata[2]),
    .ctl_run(lane_run[2]),
    .ctl_restart(lane_restart[2]),
    .ctl_freeze(lane_freeze[2]),
    .ctl_data_arm(lane_data_arm[2]),
    .ctl_target(lane_target[2]),
    .ctl_force_data(lane_force_data[2]),
    .ctl_capture_start(lane_capture_start[2]),
    .ctl_deskew(lane_deskew[2]),
    .ctl_locked(lane_locked[2]),
    .ctl_frozen(lane_frozen[2]),
    .ctl_data_mode(lane_data_mode[2]),
    .ctl_capture_busy(lane_capture_busy[2]),
    .ctl_marker(lane_marker[2]),
    .ctl_frame(lane_frame[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6]),
    .scan_out(scan_out[6])
  );

  eq_lane u_lane3 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[3]),
    .rx_sample_valid(lane_rx_sample_valid[3]),
    .tx_dac(lane_tx_dac[3]),
    .tx_dac_valid(lane_tx_dac_valid[3]),
    .rx_sym(lane_rx_sym[3]),
    .rx_sym_info(lane_rx_sym_info[3]),
    .rx_sym_valid(lane_rx_sym_valid[3]),
    .tx_sym(lane_tx_sym[3]),
    .tx_sym_mark(lane_tx_sym_mark[3]),
    .tx_sym_valid(lane_tx_sym_valid[3]),
    .ft_sample_in(lane_ft_sample_in[3]),
    .ft_sample_out(lane_ft_sample_out[3]),
    .ft_dac_in(lane_ft_dac_in[3]),
    .ft_dac_out(lane_ft_dac_out[3]),
    .ft_sym_in(lane_ft_sym_in[3]),
    .ft_sym_out(lane_ft_sym_out[3]),
    .ft_txsym_in(lane_ft_txsym_in[3]),
    .ft_txsym_out(lane_ft_txsym_out[3]),
    .cfg_req(lane_cfg_req[3]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[3]),
    .cfg_err(lane_cfg_err[3]),
    .cfg_rdata(lane_cfg_rdata[3]),
    .ctl_run(lane_run[3]),
    .ctl_restart(lane_restart[3]),
    .ctl_freeze(lane_freeze[3]),
    .ctl_data_arm(lane_data_arm[3]),
    .ctl_target(lane_target[3]),
    .ctl_force_data(lane_force_data[3]),
    .ctl_capture_start(lane_capture_start[3]),
    .ctl_deskew(lane_deskew[3]),
    .ctl_locked(lane_locked[3]),
    .ctl_frozen(lane_frozen[3]),
    .ctl_data_mode(lane_data_mode[3]),
    .ctl_capture_busy(lane_capture_busy[3]),
    .ctl_marker(lane_marker[3]),
    .ctl_frame(lane_frame[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7]),
    .scan_out(scan_out[7])
  );

  eq_lane u_lane4 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[4]),
    .rx_sample_valid(lane_rx_sample_valid[4]),
    .tx_dac(lane_tx_dac[4]),
    .tx_dac_valid(lane_tx_dac_valid[4]),
    .rx_sym(lane_rx_sym[4]),
    .rx_sym_info(lane_rx_sym_info[4]),
    .rx_sym_valid(lane_rx_sym_valid[4]),
    .tx_sym(lane_tx_sym[4]),
    .tx_sym_mark(lane_tx_sym_mark[4]),
    .tx_sym_valid(lane_tx_sym_valid[4]),
    .ft_sample_in(lane_ft_sample_in[4]),
    .ft_sample_out(lane_ft_sample_out[4]),
    .ft_dac_in(lane_ft_dac_in[4]),
    .ft_dac_out(lane_ft_dac_out[4]),
    .ft_sym_in(lane_ft_sym_in[4]),
    .ft_sym_out(lane_ft_sym_out[4]),
    .ft_txsym_in(lane_ft_txsym_in[4]),
    .ft_txsym_out(lane_ft_txsym_out[4]),
    .cfg_req(lane_cfg_req[4]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[4]),
    .cfg_err(lane_cfg_err[4]),
    .cfg_rdata(lane_cfg_rdata[4]),
    .ctl_run(lane_run[4]),
    .ctl_restart(lane_restart[4]),
    .ctl_freeze(lane_freeze[4]),
    .ctl_data_arm(lane_data_arm[4]),
    .ctl_target(lane_target[4]),
    .ctl_force_data(lane_force_data[4]),
    .ctl_capture_start(lane_capture_start[4]),
    .ctl_deskew(lane_deskew[4]),
    .ctl_locked(lane_locked[4]),
    .ctl_frozen(lane_frozen[4]),
    .ctl_data_mode(lane_data_mode[4]),
    .ctl_capture_busy(lane_capture_busy[4]),
    .ctl_marker(lane_marker[4]),
    .ctl_frame(lane_frame[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8]),
    .scan_out(scan_out[8])
  );

  eq_lane u_lane5 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[5]),
    .rx_sample_valid(lane_rx_sample_valid[5]),
    .tx_dac(lane_tx_dac[5]),
    .tx_dac_valid(lane_tx_dac_valid[5]),
    .rx_sym(lane_rx_sym[5]),
    .rx_sym_info(lane_rx_sym_info[5]),
    .rx_sym_valid(lane_rx_sym_valid[5]),
    .tx_sym(lane_tx_sym[5]),
    .tx_sym_mark(lane_tx_sym_mark[5]),
    .tx_sym_valid(lane_tx_sym_valid[5]),
    .ft_sample_in(lane_ft_sample_in[5]),
    .ft_sample_out(lane_ft_sample_out[5]),
    .ft_dac_in(lane_ft_dac_in[5]),
    .ft_dac_out(lane_ft_dac_out[5]),
    .ft_sym_in(lane_ft_sym_in[5]),
    .ft_sym_out(lane_ft_sym_out[5]),
    .ft_txsym_in(lane_ft_txsym_in[5]),
    .ft_txsym_out(lane_ft_txsym_out[5]),
    .cfg_req(lane_cfg_req[5]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[5]),
    .cfg_err(lane_cfg_err[5]),
    .cfg_rdata(lane_cfg_rdata[5]),
    .ctl_run(lane_run[5]),
    .ctl_restart(lane_restart[5]),
    .ctl_freeze(lane_freeze[5]),
    .ctl_data_arm(lane_data_arm[5]),
    .ctl_target(lane_target[5]),
    .ctl_force_data(lane_force_data[5]),
    .ctl_capture_start(lane_capture_start[5]),
    .ctl_deskew(lane_deskew[5]),
    .ctl_locked(lane_locked[5]),
    .ctl_frozen(lane_frozen[5]),
    .ctl_data_mode(lane_data_mode[5]),
    .ctl_capture_busy(lane_capture_busy[5]),
    .ctl_marker(lane_marker[5]),
    .ctl_frame(lane_frame[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9]),
    .scan_out(scan_out[9])
  );

  eq_lane u_lane6 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[6]),
    .rx_sample_valid(lane_rx_sample_valid[6]),
    .tx_dac(lane_tx_dac[6]),
    .tx_dac_valid(lane_tx_dac_valid[6]),
    .rx_sym(lane_rx_sym[6]),
    .rx_sym_info(lane_rx_sym_info[6]),
    .rx_sym_valid(lane_rx_sym_valid[6]),
    .tx_sym(lane_tx_sym[6]),
    .tx_sym_mark(lane_tx_sym_mark[6]),
    .tx_sym_valid(lane_tx_sym_valid[6]),
    .ft_sample_in(lane_ft_sample_in[6]),
    .ft_sample_out(lane_ft_sample_out[6]),
    .ft_dac_in(lane_ft_dac_in[6]),
    .ft_dac_out(lane_ft_dac_out[6]),
    .ft_sym_in(lane_ft_sym_in[6]),
    .ft_sym_out(lane_ft_sym_out[6]),
    .ft_txsym_in(lane_ft_txsym_in[6]),
    .ft_txsym_out(lane_ft_txsym_out[6]),
    .cfg_req(lane_cfg_req[6]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[6]),
    .cfg_err(lane_cfg_err[6]),
    .cfg_rdata(lane_cfg_rdata[6]),
    .ctl_run(lane_run[6]),
    .ctl_restart(lane_restart[6]),
    .ctl_freeze(lane_freeze[6]),
    .ctl_data_arm(lane_data_arm[6]),
    .ctl_target(lane_target[6]),
    .ctl_force_data(lane_force_data[6]),
    .ctl_capture_start(lane_capture_start[6]),
    .ctl_deskew(lane_deskew[6]),
    .ctl_locked(lane_locked[6]),
    .ctl_frozen(lane_frozen[6]),
    .ctl_data_mode(lane_data_mode[6]),
    .ctl_capture_busy(lane_capture_busy[6]),
    .ctl_marker(lane_marker[6]),
    .ctl_frame(lane_frame[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[10]),
    .scan_out(scan_out[10])
  );

  eq_lane u_lane7 (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(lane_reset_n),
    .rx_sample(lane_rx_sample[7]),
    .rx_sample_valid(lane_rx_sample_valid[7]),
    .tx_dac(lane_tx_dac[7]),
    .tx_dac_valid(lane_tx_dac_valid[7]),
    .rx_sym(lane_rx_sym[7]),
    .rx_sym_info(lane_rx_sym_info[7]),
    .rx_sym_valid(lane_rx_sym_valid[7]),
    .tx_sym(lane_tx_sym[7]),
    .tx_sym_mark(lane_tx_sym_mark[7]),
    .tx_sym_valid(lane_tx_sym_valid[7]),
    .ft_sample_in(lane_ft_sample_in[7]),
    .ft_sample_out(lane_ft_sample_out[7]),
    .ft_dac_in(lane_ft_dac_in[7]),
    .ft_dac_out(lane_ft_dac_out[7]),
    .ft_sym_in(lane_ft_sym_in[7]),
    .ft_sym_out(lane_ft_sym_out[7]),
    .ft_txsym_in(lane_ft_txsym_in[7]),
    .ft_txsym_out(lane_ft_txsym_out[7]),
    .cfg_req(lane_cfg_req[7]),
    .cfg_we(lane_cfg_we),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack[7]),
    .cfg_err(lane_cfg_err[7]),
    .cfg_rdata(lane_cfg_rdata[7]),
    .ctl_run(lane_run[7]),
    .ctl_restart(lane_restart[7]),
    .ctl_freeze(lane_freeze[7]),
    .ctl_data_arm(lane_data_arm[7]),
    .ctl_target(lane_target[7]),
    .ctl_force_data(lane_force_data[7]),
    .ctl_capture_start(lane_capture_start[7]),
    .ctl_deskew(lane_deskew[7]),
    .ctl_locked(lane_locked[7]),
    .ctl_frozen(lane_frozen[7]),
    .ctl_data_mode(lane_data_mode[7]),
    .ctl_capture_busy(lane_capture_busy[7]),
    .ctl_marker(lane_marker[7]),
    .ctl_frame(lane_frame[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11]),
    .scan_out(scan_out[11])
  );

endmodule
