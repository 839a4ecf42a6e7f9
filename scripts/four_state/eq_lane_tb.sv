`timescale 1ns/1ps

module four_state_tb;

  logic        dsp_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic [19:0] rx_sample = 'x;
  logic        rx_sample_valid = 1'b0;
  logic [3:0]  tx_sym = 'x;
  logic        tx_sym_mark = 1'bx;
  logic        tx_sym_valid = 1'b0;
  logic [20:0] ft_sample_in = {1'b0, 20'bx};
  logic [10:0] ft_dac_in = {1'b0, 10'bx};
  logic [15:0] ft_sym_in = {1'b0, 15'bx};
  logic [5:0]  ft_txsym_in = {1'b0, 5'bx};
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'bx;
  logic [5:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        ctl_run = 1'b0;
  logic        ctl_restart = 1'b0;
  logic        ctl_freeze = 1'b0;
  logic        ctl_data_arm = 1'b0;
  logic [3:0]  ctl_target = 'x;
  logic        ctl_force_data = 1'b0;
  logic        ctl_capture_start = 1'b0;
  logic [6:0]  ctl_deskew = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_in = 1'bx;

  logic [9:0]  tx_dac;
  logic        tx_dac_valid;
  logic [11:0] rx_sym;
  logic [2:0]  rx_sym_info;
  logic        rx_sym_valid;
  logic [20:0] ft_sample_out;
  logic [10:0] ft_dac_out;
  logic [15:0] ft_sym_out;
  logic [5:0]  ft_txsym_out;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        ctl_locked;
  logic        ctl_frozen;
  logic        ctl_data_mode;
  logic        ctl_capture_busy;
  logic        ctl_marker;
  logic [3:0]  ctl_frame;
  logic        scan_out;

  always #5 dsp_clk = ~dsp_clk;

  eq_lane dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .rx_sample(rx_sample),
    .rx_sample_valid(rx_sample_valid),
    .tx_dac(tx_dac),
    .tx_dac_valid(tx_dac_valid),
    .rx_sym(rx_sym),
    .rx_sym_info(rx_sym_info),
    .rx_sym_valid(rx_sym_valid),
    .tx_sym(tx_sym),
    .tx_sym_mark(tx_sym_mark),
    .tx_sym_valid(tx_sym_valid),
    .ft_sample_in(ft_sample_in),
    .ft_sample_out(ft_sample_out),
    .ft_dac_in(ft_dac_in),
    .ft_dac_out(ft_dac_out),
    .ft_sym_in(ft_sym_in),
    .ft_sym_out(ft_sym_out),
    .ft_txsym_in(ft_txsym_in),
    .ft_txsym_out(ft_txsym_out),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .ctl_run(ctl_run),
    .ctl_restart(ctl_restart),
    .ctl_freeze(ctl_freeze),
    .ctl_data_arm(ctl_data_arm),
    .ctl_target(ctl_target),
    .ctl_force_data(ctl_force_data),
    .ctl_capture_start(ctl_capture_start),
    .ctl_deskew(ctl_deskew),
    .ctl_locked(ctl_locked),
    .ctl_frozen(ctl_frozen),
    .ctl_data_mode(ctl_data_mode),
    .ctl_capture_busy(ctl_capture_busy),
    .ctl_marker(ctl_marker),
    .ctl_frame(ctl_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic checking = 1'b0;
  integer cycles = 0;
  integer unknown = 0;
  integer answers = 0;

  // a vector is checked by its parity, which is unknown when any bit is
  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20)
        $display("unknown %s at %0t", name, $time);
      unknown = unknown + 1;
    end
  endtask

  // control outputs: valid bits, handshakes and lane state, while data may stay unknown
  always @(negedge dsp_clk) begin
    if (checking) begin
      cycles = cycles + 1;
      check("tx_dac_valid", tx_dac_valid);
      check("rx_sym_valid", rx_sym_valid);
      check("ft_sample_out valid", ft_sample_out[20]);
      check("ft_dac_out valid", ft_dac_out[10]);
      check("ft_sym_out valid", ft_sym_out[15]);
      check("ft_txsym_out valid", ft_txsym_out[5]);
      check("cfg_ack", cfg_ack);
      check("cfg_err", cfg_err);
      check("ctl_locked", ctl_locked);
      check("ctl_frozen", ctl_frozen);
      check("ctl_data_mode", ctl_data_mode);
      check("ctl_capture_busy", ctl_capture_busy);
      check("ctl_marker", ctl_marker);
      check("ctl_frame", ^ctl_frame);
      answers = answers + (cfg_ack === 1'b1);
    end
  end

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data);
    @(negedge dsp_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge dsp_clk);
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    repeat (8) @(negedge dsp_clk);
  endtask

  // The reset is held for 16 cycles, and checking starts at its fourth cycle, by which the
  // lane's own reset register and the registered outputs have taken it. Samples and symbols
  // then stream in with unknown values.
  initial begin
    @(negedge dsp_clk);
    $display("four-state: control bits unknown before reset: %0d", $countbits({cfg_ack, cfg_err, ctl_locked, ctl_marker, tx_dac_valid, rx_sym_valid}, 1'bx));
    repeat (3) @(negedge dsp_clk);
    checking = 1'b1;
    repeat (12) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (10) @(negedge dsp_clk);
    rx_sample_valid = 1'b1;
    tx_sym_valid = 1'b1;
    repeat (40) @(negedge dsp_clk);
    access(1'b1, 6'h00, 32'h0000_0440);
    access(1'b0, 6'h01, 'x);
    access(1'b0, 6'h3f, 'x);
    repeat (100) @(negedge dsp_clk);
    $display("note: %0d register answers to 3 requests", answers);
    $display("four-state: %0d cycles checked, %0d unknown control bits", cycles, unknown);
    $finish;
  end

endmodule
