module eq_lane #(
  parameter int PRECODER_TAPS = 16
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic [19:0] rx_sample,
  input  logic        rx_sample_valid,
  output logic [9:0]  tx_dac,
  output logic        tx_dac_valid,
  output logic [11:0] rx_sym,
  output logic [2:0]  rx_sym_info,
  output logic        rx_sym_valid,
  input  logic [3:0]  tx_sym,
  input  logic        tx_sym_mark,
  input  logic        tx_sym_valid,
  input  logic [20:0] ft_sample_in,
  output logic [20:0] ft_sample_out,
  input  logic [10:0] ft_dac_in,
  output logic [10:0] ft_dac_out,
  input  logic [15:0] ft_sym_in,
  output logic [15:0] ft_sym_out,
  input  logic [5:0]  ft_txsym_in,
  output logic [5:0]  ft_txsym_out,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic        ctl_run,
  input  logic        ctl_restart,
  input  logic        ctl_freeze,
  input  logic        ctl_data_arm,
  input  logic [3:0]  ctl_target,
  input  logic        ctl_force_data,
  input  logic        ctl_capture_start,
  input  logic [6:0]  ctl_deskew,
  output logic        ctl_locked,
  output logic        ctl_frozen,
  output logic        ctl_data_mode,
  output logic        ctl_capture_busy,
  output logic        ctl_marker,
  output logic [3:0]  ctl_frame,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic        scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 1'b0;

  // the reset arrives from the top's pipeline and is registered once more here
  logic rst_n;

  always_ff @(posedge dsp_clk) begin
    rst_n <= dsp_rst_n;
  end

  // input registers
  logic        rx_valid_q;
  logic [19:0] rx_pair_q;
  logic        tx_valid_q;
  logic        tx_mark_q;
  logic [3:0]  tx_sym_q;
  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [5:0]  cfg_addr_q;
  logic [11:0] cfg_wdata_q;
  logic        run_q;
  logic        restart_q;
  logic        freeze_q;
  logic        data_arm_q;
  logic [3:0]  target_q;
  logic        force_data_q;
  logic        capture_start_q;
  logic [6:0]  deskew_q;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_pair_q <= '0;
      tx_valid_q <= 1'b0;
      tx_mark_q <= 1'b0;
      tx_sym_q <= '0;
      cfg_req_q <= 1'b0;
      run_q <= 1'b0;
      restart_q <= 1'b0;
      freeze_q <= 1'b0;
      data_arm_q <= 1'b0;
      target_q <= '0;
      force_data_q <= 1'b0;
      capture_start_q <= 1'b0;
      deskew_q <= '0;
    end else begin
      rx_valid_q <= rx_sample_valid;
      rx_pair_q <= rx_sample;
      tx_valid_q <= tx_sym_valid;
      tx_mark_q <= tx_sym_mark;
      tx_sym_q <= tx_sym;
      cfg_req_q <= cfg_req;
      run_q <= ctl_run;
      restart_q <= ctl_restart;
      freeze_q <= ctl_freeze;
      data_arm_q <= ctl_data_arm;
      target_q <= ctl_target;
      force_data_q <= ctl_force_data;
      capture_start_q <= ctl_capture_start;
      deskew_q <= ctl_deskew;
    end
  end

  // The register bus carries noise between requests, and the register block reads the
  // request fields only with cfg_req_q, so they load with a request alone.
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else if (cfg_req) begin
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[11:0];
    end
  end

  // receive datapath
  logic [11:0]                rx_out_sym;
  logic [2:0]                 rx_out_info;
  logic                       rx_out_valid;
  logic                       ffe_adapt_en;
  logic                       dfe_adapt_en;
  logic [2:0]                 mu_ffe;
  logic [2:0]                 mu_dfe;
  logic                       ffe_write;
  logic [2:0]                 ffe_write_index;
  logic [11:0]                ffe_write_value;
  logic [8*12-1:0]            ffe_taps;
  logic [PRECODER_TAPS*8-1:0] dfe_taps;
  logic                       locked;
  logic                       position_valid;
  logic                       frozen;
  logic                       data_mode;
  logic                       marker;
  logic [3:0]                 frame;
  logic                       parity_error;
  logic                       parity_error_clear;

  lane_rx #(
    .TAPS(PRECODER_TAPS)
  ) u_rx (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_pair(rx_pair_q),
    .in_valid(rx_valid_q),
    .out_sym(rx_out_sym),
    .out_info(rx_out_info),
    .out_valid(rx_out_valid),
    .ffe_adapt_en(ffe_adapt_en),
    .dfe_adapt_en(dfe_adapt_en),
    .mu_ffe(mu_ffe),
    .mu_dfe(mu_dfe),
    .ffe_write(ffe_write),
    .ffe_write_index(ffe_write_index),
    .ffe_write_value(ffe_write_value),
    .ffe_taps(ffe_taps),
    .dfe_taps(dfe_taps),
    .run(run_q),
    .restart(restart_q),
    .freeze(freeze_q),
    .data_arm(data_arm_q),
    .force_data(force_data_q),
    .target(target_q),
    .deskew(deskew_q),
    .locked(locked),
    .position_valid(position_valid),
    .frozen(frozen),
    .data_mode(data_mode),
    .marker(marker),
    .frame(frame),
    .parity_error(parity_error),
    .parity_error_clear(parity_error_clear)
  );

  // transmit datapath
  logic [8*PRECODER_TAPS-1:0] precoder_taps;
  logic                       tx_applying;
  logic                       dac_valid;
  logic [9:0]                 dac_word;

  lane_tx #(
    .TAPS(PRECODER_TAPS)
  ) u_tx (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .sym_valid(tx_valid_q),
    .sym_mark(tx_mark_q),
    .sym(tx_sym_q),
    .shadow_taps(precoder_taps),
    .applying(tx_applying),
    .dac_valid(dac_valid),
    .dac_word(dac_word)
  );

  // capture buffer
  logic        capture_busy;
  logic        capture_done;
  logic        capture_read;
  logic [7:0]  capture_address;
  logic        capture_read_done;
  logic [63:0] capture_read_data;

  lane_capture u_capture (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(capture_start_q),
    .sample_valid(rx_valid_q),
    .sample(rx_pair_q),
    .read(capture_read),
    .read_address(capture_address),
    .read_done(capture_read_done),
    .read_data(capture_read_data),
    .busy(capture_busy),
    .done(capture_done)
  );

  // register block
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        answer_live;

  lane_registers #(
    .TAPS(PRECODER_TAPS)
  ) u_registers (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .req(cfg_req_q),
    .write(cfg_we_q),
    .address(cfg_addr_q),
    .write_data(cfg_wdata_q),
    .ack(answer),
    .error(answer_error),
    .read_data(answer_data),
    .read_live(answer_live),
    .ffe_adapt_en(ffe_adapt_en),
    .dfe_adapt_en(dfe_adapt_en),
    .mu_ffe(mu_ffe),
    .mu_dfe(mu_dfe),
    .ffe_write(ffe_write),
    .ffe_write_index(ffe_write_index),
    .ffe_write_value(ffe_write_value),
    .ffe_taps(ffe_taps),
    .dfe_taps(dfe_taps),
    .parity_error_clear(parity_error_clear),
    .locked(locked),
    .position_valid(position_valid),
    .frozen(frozen),
    .data_mode(data_mode),
    .parity_error(parity_error),
    .frame(frame),
    .deskew(deskew_q),
    .tx_applying(tx_applying | (tx_valid_q & tx_mark_q)),
    .precoder_taps(precoder_taps),
    .capture_busy(capture_busy),
    .capture_done(capture_done),
    .capture_read(capture_read),
    .capture_address(capture_address),
    .capture_read_done(capture_read_done),
    .capture_read_data(capture_read_data)
  );

  // feedthroughs
  feedthrough #(
    .WIDTH(21)
  ) u_ft_sample (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .in_data(ft_sample_in),
    .out_data(ft_sample_out)
  );

  feedthrough #(
    .WIDTH(11)
  ) u_ft_dac (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .in_data(ft_dac_in),
    .out_data(ft_dac_out)
  );

  feedthrough #(
    .WIDTH(16)
  ) u_ft_sym (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .in_data(ft_sym_in),
    .out_data(ft_sym_out)
  );

  feedthrough #(
    .WIDTH(6)
  ) u_ft_txsym (
    .clk(dsp_clk),
    .rst_n(rst_n),
    .in_data(ft_txsym_in),
    .out_data(ft_txsym_out)
  );

  // read data output
  // The answer is zero outside the cycle of a read answer, so the output register loads in
  // that cycle and the one after it.
  logic answer_live_q;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      answer_live_q <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      answer_live_q <= answer_live;
      if (answer_live | answer_live_q) begin
        cfg_rdata <= answer_data;
      end
    end
  end

  // output registers
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      rx_sym <= '0;
      rx_sym_info <= '0;
      rx_sym_valid <= 1'b0;
      tx_dac <= '0;
      tx_dac_valid <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      ctl_locked <= 1'b0;
      ctl_frozen <= 1'b0;
      ctl_data_mode <= 1'b0;
      ctl_capture_busy <= 1'b0;
      ctl_marker <= 1'b0;
      ctl_frame <= '0;
    end else begin
      rx_sym <= rx_out_sym;
      rx_sym_info <= rx_out_info;
      rx_sym_valid <= rx_out_valid;
      tx_dac <= dac_word;
      tx_dac_valid <= dac_valid;
      cfg_ack <= answer;
      cfg_err <= answer_error;
      ctl_locked <= locked;
      ctl_frozen <= frozen;
      ctl_data_mode <= data_mode;
      ctl_capture_busy <= capture_busy;
      ctl_marker <= marker;
      ctl_frame <= frame;
    end
  end

endmodule
