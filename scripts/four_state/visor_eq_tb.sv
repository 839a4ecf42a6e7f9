`timescale 1ps/1ps

module four_state_tb;

  logic         dsp_clk = 1'b0;
  logic         afe_rx_clk = 1'b0;
  logic         afe_tx_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         afe_rx_rst_n = 1'b0;
  logic         afe_tx_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [159:0] afe_rx_data = 'x;
  logic [31:0]  pcs_tx_sym = 'x;
  logic [1:0]   pcs_tx_mark = 'x;
  logic [1:0]   pcs_tx_valid = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [15:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = 'x;

  logic [79:0]  afe_tx_data;
  logic [95:0]  pcs_rx_sym;
  logic [23:0]  pcs_rx_info;
  logic [1:0]   pcs_rx_valid;
  logic [1:0]   pcs_tx_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [11:0]  scan_out;

  // the four clocks are unrelated, so each runs at its own period and phase
  always #588 dsp_clk = ~dsp_clk;
  initial begin
    #170;
    forever #625 afe_rx_clk = ~afe_rx_clk;
  end
  initial begin
    #410;
    forever #625 afe_tx_clk = ~afe_tx_clk;
  end
  always #5000 apb_clk = ~apb_clk;

  visor_eq dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .afe_rx_clk(afe_rx_clk),
    .afe_rx_rst_n(afe_rx_rst_n),
    .afe_tx_clk(afe_tx_clk),
    .afe_tx_rst_n(afe_tx_rst_n),
    .apb_clk(apb_clk),
    .apb_presetn(apb_presetn),
    .afe_rx_data(afe_rx_data),
    .afe_tx_data(afe_tx_data),
    .pcs_rx_sym(pcs_rx_sym),
    .pcs_rx_info(pcs_rx_info),
    .pcs_rx_valid(pcs_rx_valid),
    .pcs_tx_sym(pcs_tx_sym),
    .pcs_tx_mark(pcs_tx_mark),
    .pcs_tx_valid(pcs_tx_valid),
    .pcs_tx_ready(pcs_tx_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic checking = 1'b0;
  integer cycles = 0;
  integer unknown = 0;
  integer answers = 0;

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20)
        $display("unknown %s at %0t", name, $time);
      unknown = unknown + 1;
    end
  endtask

  // control outputs on each one's own clock, while data may stay unknown
  always @(negedge dsp_clk) begin
    if (checking) begin
      cycles = cycles + 1;
      check("pcs_rx_valid[0]", pcs_rx_valid[0]);
      check("pcs_rx_valid[1]", pcs_rx_valid[1]);
      check("pcs_tx_ready[0]", pcs_tx_ready[0]);
      check("pcs_tx_ready[1]", pcs_tx_ready[1]);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      answers = answers + (apb_pready === 1'b1 && apb_penable === 1'b1);
    end
  end

  task automatic apb_read(input logic [15:0] address);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int wait_states = 0; wait_states < 64 && apb_pready !== 1'b1; wait_states++)
      @(negedge apb_clk);
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  // Every reset is held for 40 APB cycles. Checking starts after 20 of them, by which each
  // reset has crossed its synchronizers and the lanes' reset pipeline.
  initial begin
    @(negedge dsp_clk);
    $display("four-state: control bits unknown before reset: %0d", $countbits({pcs_rx_valid, pcs_tx_ready}, 1'bx));
    repeat (20) @(negedge apb_clk);
    checking = 1'b1;
    repeat (20) @(negedge apb_clk);
    afe_rx_rst_n = 1'b1;
    afe_tx_rst_n = 1'b1;
    apb_presetn = 1'b1;
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (20) @(negedge apb_clk);
    apb_read(16'h0000);
    apb_read(16'h0104);
    apb_read(16'h1004);
    repeat (20) @(negedge apb_clk);
    $display("note: %0d APB completions to 3 requests", answers);
    $display("four-state: %0d cycles checked, %0d unknown control bits", cycles, unknown);
    $finish;
  end

endmodule
