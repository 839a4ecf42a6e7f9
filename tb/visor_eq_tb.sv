`timescale 1ns/1ps

module visor_eq_tb;

  localparam int TAPS = 16;
  localparam logic [31:0] ID_VALUE = 32'h5645_0000 + TAPS;
  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_0440;
  localparam int XFERS = 1 << 15;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] FIFO_STATUS = 16'h0004;
  localparam int SEQ_CTRL = 'h00;
  localparam int SEQ_STATUS = 'h04;
  localparam int DSK_CTRL = 'h08;
  localparam int DSK_DELAY = 'h0C;
  localparam int DSK_STATUS = 'h10;
  localparam int LANE_CTRL = 'h00;
  localparam int LANE_STATUS = 'h04;
  localparam int FFE_TAP = 'h20;
  localparam int DFE_TAP = 'h40;
  localparam int PRE_TAP = 'h80;
  localparam int CAP_ADDR = 'hC0;
  localparam int CAP_DATA_LO = 'hC4;
  localparam int CAP_DATA_HI = 'hC8;

  // SEQ_CTRL commands
  localparam logic [31:0] START = 32'h01;
  localparam logic [31:0] FREEZE = 32'h02;
  localparam logic [31:0] ARM_DATA = 32'h04;
  localparam logic [31:0] FORCE_DATA = 32'h08;
  localparam logic [31:0] RESTART = 32'h10;
  localparam logic [31:0] ARM_APPLY = 32'h20;
  localparam logic [31:0] CAPTURE = 32'h40;

  // SEQ_STATUS and LANE_STATUS fields
  localparam int IDLE = 0;
  localparam int TRAIN = 1;
  localparam int FROZEN = 2;
  localparam int DATA = 3;
  localparam logic [31:0] CMD_ERR = 32'h0000_0008;
  localparam logic [31:0] DESKEW_VALID = 32'h0001_0000;
  localparam logic [31:0] SKEW_ERR = 32'h0002_0000;
  localparam logic [31:0] APPLY_ARMED = 32'h0004_0000;
  localparam logic [31:0] CAPTURE_BUSY = 32'h0008_0000;
  localparam logic [31:0] SEQ_MASK = 32'hf0ff_ffff;
  localparam logic [31:0] LANE_MASK = 32'hffff_f0ff;
  localparam logic [31:0] LOCKED = 32'h01;
  localparam logic [31:0] POSITION = 32'h02;
  localparam logic [31:0] LANE_FROZEN = 32'h04;
  localparam logic [31:0] LANE_DATA = 32'h08;
  localparam logic [31:0] LANE_CAPTURING = 32'h10;
  localparam logic [31:0] LANE_CAPTURED = 32'h20;

  // what the receive monitor expects of pcs_rx_valid
  localparam int RX_OFF = 0;
  localparam int RX_ANY = 1;
  localparam int RX_FIRST = 2;
  localparam int RX_FOLLOW = 3;

  // addresses that must answer pslverr
  localparam logic [15:0] UNMAPPED [16] = '{
    16'h0008, 16'h00fc, 16'h0114, 16'h013c, 16'h0154, 16'h0180, 16'h0200, 16'h0ffc,
    16'h1008, 16'h101c, 16'h12cc, 16'h17fc, 16'h1800, 16'h2000, 16'h8104, 16'hfffc
  };

  // field widths and sign extension: address, value written, value read
  localparam logic [15:0] FIELD_ADDRESS [8] = '{
    16'h1300, 16'h1324, 16'h1324, 16'h1680, 16'h16bc, 16'h12c0, 16'h0148, 16'h0000
  };
  localparam logic [31:0] FIELD_WRITTEN [8] = '{
    32'hffff_ffff, 32'h0000_0800, 32'h1234_57ff, 32'h0000_0080, 32'hffff_ff7f, 32'hffff_fff3,
    32'hffff_fffe, 32'h1234_5678
  };
  localparam logic [31:0] FIELD_READ [8] = '{
    32'h0000_0773, 32'hffff_f800, 32'h0000_07ff, 32'hffff_ff80, 32'h0000_007f, 32'h0000_00f3,
    32'h0000_0000, ID_VALUE
  };

  logic dsp_clk;
  logic afe_rx_clk;
  logic afe_tx_clk;
  logic apb_clk;
  logic dsp_rst_n;
  logic afe_rx_rst_n;
  logic afe_tx_rst_n;
  logic apb_presetn;

  logic [159:0] afe_rx_data;
  logic [79:0] afe_tx_data;
  logic [95:0] pcs_rx_sym;
  logic [23:0] pcs_rx_info;
  logic [1:0] pcs_rx_valid;
  logic [31:0] pcs_tx_sym;
  logic [1:0] pcs_tx_mark;
  logic [1:0] pcs_tx_valid;
  logic [1:0] pcs_tx_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [11:0] scan_out;
  logic test_mode;

  int rx_line;

  visor_eq dut (
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (dsp_rst_n),
    .afe_rx_clk   (afe_rx_clk),
    .afe_rx_rst_n (afe_rx_rst_n),
    .afe_tx_clk   (afe_tx_clk),
    .afe_tx_rst_n (afe_tx_rst_n),
    .apb_clk      (apb_clk),
    .apb_presetn  (apb_presetn),
    .afe_rx_data  (afe_rx_data),
    .afe_tx_data  (afe_tx_data),
    .pcs_rx_sym   (pcs_rx_sym),
    .pcs_rx_info  (pcs_rx_info),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_tx_sym   (pcs_tx_sym),
    .pcs_tx_mark  (pcs_tx_mark),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_ready (pcs_tx_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (12'h000),
    .scan_out     (scan_out)
  );

  apb_master apb (
    .apb_clk     (apb_clk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  afe_rx_driver rx_driver (
    .afe_rx_clk  (afe_rx_clk),
    .afe_rx_data (afe_rx_data),
    .line        (rx_line)
  );

  pcs_tx_driver tx_driver (
    .dsp_clk      (dsp_clk),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_sym   (pcs_tx_sym),
    .pcs_tx_mark  (pcs_tx_mark),
    .pcs_tx_valid (pcs_tx_valid)
  );

  pcs_rx_monitor rx_monitor (
    .dsp_clk      (dsp_clk),
    .afe_rx_clk   (afe_rx_clk),
    .afe_rx_data  (afe_rx_data),
    .rx_line      (rx_line),
    .pcs_rx_sym   (pcs_rx_sym),
    .pcs_rx_info  (pcs_rx_info),
    .pcs_rx_valid (pcs_rx_valid)
  );

  pcs_tx_monitor #(
    .TAPS (TAPS)
  ) tx_monitor (
    .dsp_clk      (dsp_clk),
    .afe_tx_clk   (afe_tx_clk),
    .pcs_tx_sym   (pcs_tx_sym),
    .pcs_tx_mark  (pcs_tx_mark),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_ready (pcs_tx_ready),
    .afe_tx_data  (afe_tx_data)
  );

  // Clocks. dsp_clk edges fall on multiples of 4 ps and every other edge on
  // odd picoseconds, and the three odd clocks keep fixed distinct phases
  // modulo 1250 ps, so no two clocks ever share an edge. The AFE clocks run
  // 624/626 ps high/low to keep their falling edges odd as well.
  int dsp_half_ps;

  // A stop holds a clock low for whole periods from before its next rising
  // edge, so its phase is kept.
  bit dsp_stop;
  bit afe_rx_stop;
  bit afe_tx_stop;

  initial begin
    dsp_half_ps = 588;
    dsp_stop = 0;
    dsp_clk = 1'b0;
    #1.000;
    forever begin
      dsp_clk = 1'b1;
      #(real'(dsp_half_ps) / 1000.0);
      dsp_clk = 1'b0;
      #(real'(dsp_half_ps) / 1000.0);
      while (dsp_stop) begin
        #(real'(2 * dsp_half_ps) / 1000.0);
      end
    end
  end

  // A pause holds afe_rx_clk low for whole periods before the rising edge
  // that would write line afe_rx_pause_line, so its phase is kept.
  bit afe_rx_pause;
  int afe_rx_pause_line;
  bit afe_rx_paused;

  initial begin
    afe_rx_pause = 0;
    afe_rx_pause_line = 0;
    afe_rx_paused = 0;
    afe_rx_stop = 0;
    afe_rx_clk = 1'b0;
    #1.201;
    forever begin
      afe_rx_clk = 1'b1;
      #0.624;
      afe_rx_clk = 1'b0;
      #0.626;
      while (afe_rx_stop || (afe_rx_pause && rx_line >= afe_rx_pause_line)) begin
        afe_rx_paused = 1;
        #1.250;
      end
      afe_rx_paused = 0;
    end
  end

  initial begin
    afe_tx_stop = 0;
    afe_tx_clk = 1'b0;
    #1.513;
    forever begin
      afe_tx_clk = 1'b1;
      #0.624;
      afe_tx_clk = 1'b0;
      #0.626;
      while (afe_tx_stop) begin
        #1.250;
      end
    end
  end

  // A stretch lengthens one low phase of apb_clk by a number of picoseconds.
  int apb_stretch_ps;
  int apb_cycles;

  initial begin
    apb_stretch_ps = 0;
    apb_cycles = 0;
    apb_clk = 1'b0;
    #1.901;
    forever begin
      apb_clk = 1'b1;
      apb_cycles++;
      #5.000;
      apb_clk = 1'b0;
      #5.000;
      if (apb_stretch_ps > 0) begin
        #(real'(apb_stretch_ps) / 1000.0);
        apb_stretch_ps = 0;
      end
    end
  end

  initial begin
    dsp_rst_n = 1'b0;
    afe_rx_rst_n = 1'b0;
    afe_tx_rst_n = 1'b0;
    apb_presetn = 1'b0;
    test_mode = 1'b0;
  end

  // results

  int failures;
  int printed;
  string test;
  int minimum_checks;
  real watchdog_us;

  task automatic fail(input string message);
    failures++;
    if (printed < 60) begin
      printed++;
      $display("BENCH FAIL [%0t] %s: %s", $time, test, message);
    end
  endtask

  task automatic info(input string message);
    $display("[%0t] %s", $time, message);
  endtask

  task automatic finish_run();
    int total;
    total = failures + apb.failures + rx_monitor.failures + tx_monitor.failures;
    info($sformatf("%0d APB accesses, longest wait %0d cycles", apb.accesses, apb.longest_wait));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", total);
    end
    $finish;
  endtask

  initial begin
    watchdog_us = 400.0;
    forever begin
      #1000;
      if ($realtime / 1000.0 > watchdog_us) begin
        fail($sformatf("watchdog at %0.0f us", watchdog_us));
        finish_run();
      end
    end
  end

  // waits

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_line(input int line);
    while (rx_line < line) begin
      @(negedge afe_rx_clk);
    end
  endtask

  task automatic wait_accepted(input int port, input int count);
    int limit;
    limit = 0;
    while (tx_monitor.accepted[port] < count && limit < 200000) begin
      @(negedge dsp_clk);
      limit++;
    end
    if (tx_monitor.accepted[port] < count) begin
      fail($sformatf("port %0d never took transfer %0d", port, count - 1));
    end
  endtask

  task automatic wait_drained(input int port);
    int limit;
    limit = 0;
    while (!tx_monitor.drained(port) && limit < 20000) begin
      @(negedge dsp_clk);
      limit++;
    end
    if (!tx_monitor.drained(port)) begin
      fail($sformatf("port %0d: transmit path never drained", port));
    end
  endtask

  task automatic wait_ready(input string what);
    int limit;
    limit = 0;
    while (pcs_tx_ready != 2'b11 && limit < 400) begin
      @(negedge dsp_clk);
      limit++;
    end
    if (pcs_tx_ready != 2'b11) begin
      fail($sformatf("pcs_tx_ready is %b %s", pcs_tx_ready, what));
    end
  endtask

  int reset_phase_ps;

  initial begin
    if (!$value$plusargs("reset_phase_ps=%d", reset_phase_ps)) begin
      reset_phase_ps = 700;
    end
  end

  // Reset pins change 2 ps after a falling edge of their own clock, which is
  // never an edge of another clock.
  task automatic set_reset(input string which, input logic level);
    case (which)
      "dsp": begin
        @(negedge dsp_clk);
        #0.002;
        dsp_rst_n = level;
      end
      "afe_rx": begin
        // at a chosen phase after a dsp_clk edge, by default the one at which the
        // reset takes longest to reach pcs_rx_valid
        forever begin
          real now;
          real phase;
          @(negedge afe_rx_clk);
          now = $realtime;
          phase = now * 1000.0 - real'(rx_monitor.dsp_ps[rx_monitor.dsp_count]);
          if (phase >= real'(reset_phase_ps) && phase < real'(reset_phase_ps) + 100.0) begin
            break;
          end
        end
        #0.002;
        afe_rx_rst_n = level;
      end
      "afe_tx": begin
        @(negedge afe_tx_clk);
        #0.002;
        afe_tx_rst_n = level;
      end
      default: begin
        @(negedge apb_clk);
        #0.002;
        apb_presetn = level;
      end
    endcase
  endtask

  // registers

  function automatic logic [15:0] port_reg(input int port, input int offset);
    return 16'(32'h0100 + 32'h40 * port + offset);
  endfunction

  function automatic logic [15:0] lane_reg(input int lane, input int offset);
    return 16'(32'h1000 + 32'h100 * lane + offset);
  endfunction

  function automatic logic [31:0] seq_state(input int state, input int lanes_data);
    return 32'(state) | 32'(lanes_data << 12);
  endfunction

  // Writes to the FFE and precoder taps are passed to the monitors' reference
  // filters, so that every check follows what the registers hold.
  task automatic snoop(input logic [15:0] address, input logic [31:0] data);
    int lane;
    int offset;
    if (address >= 16'h1000 && address < 16'h1800) begin
      lane = int'(address[10:8]);
      offset = int'({address[7:2], 2'b00});
      if (offset >= FFE_TAP && offset < FFE_TAP + 32) begin
        rx_monitor.set_ffe(lane, (offset - FFE_TAP) / 4, int'(data));
      end
      if (offset >= PRE_TAP && offset < PRE_TAP + 4 * TAPS) begin
        tx_monitor.set_shadow(lane, (offset - PRE_TAP) / 4 + 1, int'(data));
      end
    end
  endtask

  // Register accesses are carried out by one process, so that each call in
  // the tests stays a few assignments long.
  localparam int DO_WRITE = 0;
  localparam int DO_READ = 1;
  localparam int DO_CHECK = 2;
  localparam int DO_POLL = 3;

  bit register_request;
  bit register_response;
  int register_kind;
  logic [15:0] register_address;
  logic [31:0] register_value;
  logic [31:0] register_mask;
  bit register_error;
  int register_line;
  string register_what;
  logic [31:0] register_result;

  task automatic register_access(input int kind, input logic [15:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input bit error, input int line,
                                 input string what, output logic [31:0] result);
    register_kind = kind;
    register_address = address;
    register_value = value;
    register_mask = mask;
    register_error = error;
    register_line = line;
    register_what = what;
    register_response = 0;
    register_request = 1;
    wait (register_response);
    register_response = 0;
    result = register_result;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input bit error = 0);
    logic [31:0] result;
    register_access(DO_WRITE, address, data, 32'hffff_ffff, error, 0, "", result);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, input bit error = 0);
    register_access(DO_READ, address, 32'h0, 32'hffff_ffff, error, 0, "", data);
  endtask

  task automatic check(input logic [15:0] address, input logic [31:0] expected,
                       input logic [31:0] mask, input string what);
    logic [31:0] result;
    register_access(DO_CHECK, address, expected, mask, 0, 0, what, result);
  endtask

  // polls until the field under mask equals the value, up to a stream line
  task automatic poll(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                      input int last_line, input string what);
    logic [31:0] result;
    register_access(DO_POLL, address, value, mask, 0, last_line, what, result);
  endtask

  task automatic command(input int port, input logic [31:0] bits, input int frame = 0);
    write(port_reg(port, SEQ_CTRL), bits | 32'(frame << 8));
  endtask

  initial begin
    register_request = 0;
    register_response = 0;
    register_kind = 0;
    register_address = '0;
    register_value = '0;
    register_mask = '0;
    register_error = 0;
    register_line = 0;
    register_what = "";
    register_result = '0;
    forever begin
      logic [31:0] data;
      logic got_error;
      bit done;
      bit write_access;
      wait (register_request);
      write_access = register_kind == DO_WRITE;
      forever begin
        apb.access(write_access, register_address, write_access ? register_value : 32'h0, data, got_error,
                   done);
        if (!done) begin
          fail($sformatf("%s of 0x%04h did not complete", write_access ? "write" : "read",
                         register_address));
          break;
        end
        if (got_error !== register_error) begin
          fail($sformatf("%s of 0x%04h answered pslverr %0b, expected %0b", write_access ? "write" : "read",
                         register_address, got_error, register_error));
          break;
        end
        if (write_access && !got_error) begin
          snoop(register_address, register_value);
        end
        if (register_kind == DO_CHECK && (data & register_mask) !== (register_value & register_mask)) begin
          fail($sformatf("%s: 0x%04h reads %08h, expected %08h under mask %08h", register_what,
                         register_address, data, register_value, register_mask));
        end
        if (register_kind != DO_POLL || (data & register_mask) == (register_value & register_mask)) begin
          break;
        end
        if (rx_line > register_line) begin
          fail($sformatf("%s: 0x%04h reads %08h at line %0d, waited for %08h under mask %08h",
                         register_what, register_address, data, rx_line, register_value, register_mask));
          break;
        end
      end
      register_result = data;
      register_request = 0;
      register_response = 1;
    end
  end

  // Every status register of both ports and all lanes; the lanes of a port
  // share one expected value, with the deskew delay in force added.
  task automatic sweep(input logic [31:0] seq0, input logic [31:0] seq1, input logic [31:0] lanes0,
                       input logic [31:0] lanes1, input string what);
    logic [31:0] delays;
    check(FIFO_STATUS, 32'h0, 32'hffff_ffff, {what, ", FIFO_STATUS"});
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      delays = '0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        int lane;
        lane = 4 * p + i;
        delays[8*i +: 8] = 8'(rx_monitor.delay[lane]);
        check(lane_reg(lane, LANE_STATUS), (p == 0 ? lanes0 : lanes1) | 32'(rx_monitor.delay[lane] << 16),
              LANE_MASK, {what, ", LANE_STATUS"});
      end
      check(port_reg(p, SEQ_STATUS), p == 0 ? seq0 : seq1, SEQ_MASK, {what, ", SEQ_STATUS"});
      check(port_reg(p, DSK_STATUS), delays, 32'hffff_ffff, {what, ", DSK_STATUS"});
      check(port_reg(p, SEQ_CTRL), 32'h0, 32'hffff_ffff, {what, ", SEQ_CTRL"});
    end
  endtask

  // case

  int params [64];
  logic [7:0] pre_taps [4096];
  logic [7:0] dfe_expect [256];
  int lines;
  int transfers;
  int tap_sets;

  function automatic int count_lines(input string path);
    int file;
    int count;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  task automatic need_lines(input string path, input int count);
    int found;
    found = count_lines(path);
    if (found < 0) begin
      fail($sformatf("cannot open %s", path));
    end else if (found != count) begin
      fail($sformatf("%s has %0d lines, %0d expected", path, found, count));
    end
  endtask

  task automatic load_case(input string name);
    string dir;
    int found;
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "tests/cases";
    end
    dir = {dir, "/", name, "/"};
    for (int i = 0; i < 64; i++) begin
      params[i] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      pre_taps[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      dfe_expect[i] = '0;
    end
    found = count_lines({dir, "params.hex"});
    if (found < 27 || found > 64) begin
      fail($sformatf("case %s: params.hex missing or malformed", name));
      finish_run();
    end
    $readmemh({dir, "params.hex"}, params, 0, found - 1);
    lines = params[0];
    transfers = params[1];
    tap_sets = params[18];
    if (params[17] != TAPS) begin
      fail($sformatf("case %s was made for %0d precoder taps", name, params[17]));
    end
    need_lines({dir, "params.hex"}, 27 + tap_sets);
    need_lines({dir, "rx_samples.hex"}, lines);
    need_lines({dir, "rx_expect.hex"}, lines);
    need_lines({dir, "tx_symbols.hex"}, transfers);
    need_lines({dir, "tx_expect.hex"}, transfers);
    need_lines({dir, "dfe_expect.hex"}, 8 * TAPS);
    need_lines({dir, "pre_taps.hex"}, 128 * tap_sets);
    if (failures > 0) begin
      finish_run();
    end
    rx_driver.load({dir, "rx_samples.hex"}, lines);
    rx_monitor.load({dir, "rx_expect.hex"}, lines, params[11] != 0);
    tx_driver.load({dir, "tx_symbols.hex"}, transfers);
    tx_monitor.load({dir, "tx_expect.hex"}, transfers);
    $readmemh({dir, "dfe_expect.hex"}, dfe_expect, 0, 8 * TAPS - 1);
    if (tap_sets > 0) begin
      $readmemh({dir, "pre_taps.hex"}, pre_taps, 0, 128 * tap_sets - 1);
    end
    info($sformatf("case %s: %0d lines, %0d transfers, %0d tap sets", name, lines, transfers, tap_sets));
  endtask

  // common steps

  task automatic power_up(input int isolated);
    #300;
    set_reset("apb", 1'b1);
    set_reset("afe_rx", 1'b1);
    set_reset("afe_tx", 1'b1);
    set_reset("dsp", 1'b1);
    wait_dsp(64);
    rx_monitor.resume();
    rx_monitor.enable();
    tx_monitor.enable();
    tx_monitor.calibrate(0, isolated);
    tx_monitor.calibrate(1, isolated);
    wait_ready("after reset with nothing to send");
    check(ID, ID_VALUE, 32'hffff_ffff, "ID");
    sweep(32'h0, 32'h0, 32'h0, 32'h0, "after reset");
  endtask

  // LANE_CTRL and FFE taps of the case; writes of reset values are left out
  task automatic configure_lanes();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      if (params[2] != LANE_CTRL_RESET) begin
        write(lane_reg(l, LANE_CTRL), params[2]);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        logic [11:0] reset_value;
        reset_value = k == 2 ? 12'h400 : 12'h000;
        if (params[3+k][11:0] != reset_value) begin
          write(lane_reg(l, FFE_TAP + 4 * k), params[3+k]);
        end
      end
    end
  endtask

  // A light tap set writes taps 1, 6 and N only, so the case's DAC words no
  // longer apply and the bench precoder alone is the reference.
  task automatic write_tap_set(input int set, input bit light);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 1; k <= TAPS; k++) begin
        logic [7:0] value;
        value = pre_taps[(8 * set + l) * 16 + k - 1];
        if (!light || k == 1 || k == 6 || k == TAPS) begin
          write(lane_reg(l, PRE_TAP + 4 * (k - 1)), {{24{value[7]}}, value});
        end
      end
    end
    if (light) begin
      tx_monitor.leave_case(0);
      tx_monitor.leave_case(1);
    end
  endtask

  // Every tap of every lane from a fixed pseudo-random sequence with the
  // bits of flip inverted. The sequence and its complement use every tap bit
  // at 0 and at 1, and with bit 6 inverted the top Booth digit of every tap
  // takes a value that neither of them gives.
  task automatic write_tap_pattern(input logic [7:0] flip);
    logic [31:0] state;
    logic [7:0] value;
    state = 32'h6d2b_79f5;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 1; k <= TAPS; k++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        value = state[31:24] ^ flip;
        write(lane_reg(l, PRE_TAP + 4 * (k - 1)), {{24{value[7]}}, value});
      end
    end
    tx_monitor.leave_case(0);
    tx_monitor.leave_case(1);
  endtask

  task automatic arm_apply(input int port);
    command(port, ARM_APPLY);
    tx_monitor.arm(port);
  endtask

  task automatic force_data(input int port);
    rx_monitor.set_state(port, RX_FIRST, 2000);
    command(port, FORCE_DATA);
  endtask

  // Workload stimulus with a light tap set or a full tap pattern, the ports
  // in force_mask forced to data and both ports streaming, for the tests of
  // resets and commands.
  task automatic traffic_start(input int force_mask, input int pattern = -1);
    configure_lanes();
    rx_monitor.use_reference(1);
    if (pattern >= 0) begin
      write_tap_pattern(8'(pattern));
    end else begin
      write_tap_set(0, 1);
    end
    arm_apply(0);
    arm_apply(1);
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      if (force_mask[p]) begin
        force_data(p);
      end
    end
    rx_driver.start();
    tx_driver.run(0, 12, XFERS, 0);
    tx_driver.run(1, 12, XFERS, 0);
    wait_accepted(0, 400);
    wait_accepted(1, 400);
  endtask

  task automatic stop_traffic();
    tx_driver.halt(0);
    tx_driver.halt(1);
    wait_drained(0);
    wait_drained(1);
  endtask

  int end_state [2];

  initial begin
    end_state[0] = DATA;
    end_state[1] = DATA;
  end

  task automatic final_checks();
    check(FIFO_STATUS, 32'h0, 32'hffff_ffff, "FIFO_STATUS at the end");
    check(port_reg(0, SEQ_STATUS), end_state[0], 32'h0000_000f, "SEQ_STATUS of port 0 at the end");
    check(port_reg(1, SEQ_STATUS), end_state[1], 32'h0000_000f, "SEQ_STATUS of port 1 at the end");
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      check(lane_reg(l, LANE_STATUS), 32'h0, 32'h40, "parity_err at the end");
    end
    wait_ready("with both ports drained");
  endtask

  task automatic finish_monitors(input int minimum);
    rx_monitor.finish_minimum = minimum;
    rx_monitor.finish_request = 1;
    tx_monitor.finish_request = 1;
    wait (rx_monitor.finish_done && tx_monitor.finish_done);
  endtask

  // sustained workload, figures for the goals

  task automatic test_workload();
    logic [31:0] data_mode;
    data_mode = seq_state(DATA, 15);
    configure_lanes();
    rx_monitor.use_reference(1);
    force_data(0);
    force_data(1);
    rx_driver.start();
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      tx_driver.hold_at[p] = tap_sets > 0 ? params[27] : XFERS;
      tx_driver.run(p, 24, transfers, 0);
    end
    sweep(data_mode, data_mode, LANE_DATA, LANE_DATA, "after FORCE_DATA");
    if (tap_sets > 0) begin
      write_tap_set(0, 0);
      arm_apply(0);
      arm_apply(1);
      check(port_reg(0, SEQ_STATUS), data_mode | APPLY_ARMED, SEQ_MASK, "SEQ_STATUS when armed");
      check(port_reg(1, SEQ_STATUS), data_mode | APPLY_ARMED, SEQ_MASK, "SEQ_STATUS when armed");
      tx_driver.hold_at[0] = XFERS;
      tx_driver.hold_at[1] = XFERS;
      wait_accepted(0, params[27] + TAPS + 1);
      wait_accepted(1, params[27] + TAPS + 1);
    end
    wait_accepted(0, 500);
    wait_accepted(1, 500);
    tx_monitor.window_reset();
    while (rx_line < lines + 64 || tx_monitor.accepted[0] < transfers
           || tx_monitor.accepted[1] < transfers) begin
      sweep(data_mode, data_mode, LANE_DATA, LANE_DATA, "in traffic");
      #1000;
      if ($realtime / 1000.0 > watchdog_us - 20.0) begin
        fail("workload did not finish");
        break;
      end
    end
    tx_monitor.check_credit("in the workload");
    stop_traffic();
    minimum_checks = lines - 200;
  endtask

  // figures of the workload for the sign-off goals
  task automatic report_figures();
    real rate0;
    real rate1;
    real window0;
    real window1;
    int rx_max;
    int rx_min;
    int tx_max;
    int tx_min;

    rx_monitor.rate(0, 200, lines - 200, rate0, window0);
    rx_monitor.rate(1, 200, lines - 200, rate1, window1);
    rx_max = 0;
    rx_min = 1000;
    tx_max = 0;
    tx_min = 1000;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      rx_max = rx_monitor.lane_latency[l] > rx_max ? rx_monitor.lane_latency[l] : rx_max;
      rx_min = rx_monitor.lane_latency[l] < rx_min ? rx_monitor.lane_latency[l] : rx_min;
      tx_max = tx_monitor.lane_latency[l] > tx_max ? tx_monitor.lane_latency[l] : tx_max;
      tx_min = tx_monitor.lane_latency[l] < tx_min ? tx_monitor.lane_latency[l] : tx_min;
    end
    if (window0 < 10.0 || window1 < 10.0) begin
      fail($sformatf("throughput window of %0.2f us is shorter than 10 us", window0 < window1 ? window0 : window1));
    end else if (rx_min == 0 || tx_min == 0) begin
      fail("latencies not measured");
    end else begin
      info($sformatf("receive window %0.2f us", window0 < window1 ? window0 : window1));
      $display("FIGURE rx_msym_per_s %0.2f", rate0 < rate1 ? rate0 : rate1);
      $display("FIGURE rx_latency_cycles %0d", rx_max);
      $display("FIGURE tx_latency_cycles %0d", tx_max);
      $display("FIGURE rx_latency_spread_cycles %0d", rx_max - rx_min);
      $display("FIGURE tx_latency_spread_cycles %0d", tx_max - tx_min);
    end
  endtask

  // training, freeze, switch to data, deskew

  // Frame fields against the stream. The slicer holds a slot some cycles
  // after its pop, so a field is judged only when every slot that the read
  // may have seen lies in one frame.
  int frames_checked;

  task automatic check_frames();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      logic [31:0] data;
      int first;
      int last;
      first = rx_monitor.slot_before(rx_monitor.dsp_count - 24);
      if (l % 4 == 0) begin
        read(port_reg(l / 4, SEQ_STATUS), data);
        last = rx_monitor.slot_before(rx_monitor.dsp_count);
        if (rx_monitor.frame_at(l, first) >= 0 && rx_monitor.frame_at(l, first) == rx_monitor.frame_at(l, last)) begin
          frames_checked++;
          if (int'(data[27:24]) != rx_monitor.frame_at(l, first)) begin
            fail($sformatf("SEQ_STATUS of port %0d shows frame %0d, pair A is in frame %0d", l / 4, data[27:24],
                           rx_monitor.frame_at(l, first)));
          end
        end
        first = rx_monitor.slot_before(rx_monitor.dsp_count - 24);
      end
      read(lane_reg(l, LANE_STATUS), data);
      last = rx_monitor.slot_before(rx_monitor.dsp_count);
      if (rx_monitor.frame_at(l, first) >= 0 && rx_monitor.frame_at(l, first) == rx_monitor.frame_at(l, last)) begin
        frames_checked++;
        if (int'(data[11:8]) != rx_monitor.frame_at(l, first)) begin
          fail($sformatf("LANE_STATUS of lane %0d shows frame %0d, the lane is in frame %0d", l, data[11:8],
                         rx_monitor.frame_at(l, first)));
        end
      end
    end
  endtask

  // A lane locks on the symbol of its 64th match and takes its position on
  // the first marker after it. In startup_skew0 both ports start in a pause
  // of afe_rx_clk, so that their lanes take their first decision on line
  // 1425 and, with no mismatch, reach the 64th match on line 1500, the marker
  // symbol itself. That marker does not count, and the position comes with the
  // next one, 4096 symbols later.
  localparam int RACE_MARKER_LINE = 1500;
  localparam int RACE_FIRST_LINE = RACE_MARKER_LINE - 75;

  task automatic test_race();
    logic [31:0] racing;
    logic [31:0] frozen;

    configure_lanes();
    rx_monitor.use_reference(0);
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      rx_monitor.set_state(p, RX_OFF, 0);
      rx_monitor.keep_quiet(p);
      end_state[p] = FROZEN;
    end
    rx_driver.start();
    tx_driver.run(0, 12, transfers, 0);
    tx_driver.run(1, 12, transfers, 0);

    // START and a FREEZE before lock, while no sample flows
    afe_rx_pause_line = RACE_FIRST_LINE;
    afe_rx_pause = 1;
    wait (afe_rx_paused);
    wait_dsp(30);
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      command(p, START);
      command(p, FREEZE, params[13]);
    end
    wait_dsp(30);
    afe_rx_pause = 0;
    wait (!afe_rx_paused);
    info($sformatf("both ports started in a pause of afe_rx_clk before line %0d", rx_line));

    // locked, with no position, no deskew and no adaptation
    wait_line(RACE_MARKER_LINE + 200);
    racing = seq_state(TRAIN, 0) | 32'h0000_00f0;
    sweep(racing, racing, LOCKED, LOCKED, "after lock on the marker symbol");
    /*verilator unroll_disable*/
    for (int k = 1; k <= TAPS; k++) begin
      check(lane_reg(k % 8, DFE_TAP + 4 * (k - 1)), 32'h0, 32'hffff_ffff, "DFE tap with no position");
    end

    // the next marker gives the position, and the waiting FREEZE acts on frame 8 after it
    wait_line(RACE_MARKER_LINE + 4096 + 300);
    racing |= DESKEW_VALID;
    sweep(racing, racing, LOCKED | POSITION, LOCKED | POSITION, "after the next marker");
    frozen = (racing & ~32'h7) | 32'h0000_0f00;
    poll(port_reg(0, SEQ_STATUS), frozen | FROZEN, SEQ_MASK, RACE_MARKER_LINE + 4096 + 2048 + 500, "freeze of port 0");
    poll(port_reg(1, SEQ_STATUS), frozen | FROZEN, SEQ_MASK, RACE_MARKER_LINE + 4096 + 2048 + 500, "freeze of port 1");
    sweep(frozen | FROZEN, frozen | FROZEN, LOCKED | POSITION | LANE_FROZEN, LOCKED | POSITION | LANE_FROZEN,
          "frozen after the next marker");
    frames_checked = 0;
    check_frames();
    if (frames_checked < 5) begin
      fail("too few frame fields could be judged");
    end
    stop_traffic();
    minimum_checks = 0;
  endtask

  task automatic test_startup();
    logic [31:0] trained;
    int frozen_line;

    configure_lanes();
    rx_monitor.use_reference(0);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      rx_monitor.set_delay(l, params[19+l]);
    end
    rx_monitor.delay_settled();
    rx_monitor.set_state(0, RX_FOLLOW, 0);
    rx_monitor.set_state(1, RX_FOLLOW, 0);

    command(0, START);
    command(1, START);
    check(port_reg(0, SEQ_STATUS), seq_state(TRAIN, 0), SEQ_MASK, "SEQ_STATUS after START");
    check(port_reg(1, SEQ_STATUS), seq_state(TRAIN, 0), SEQ_MASK, "SEQ_STATUS after START");
    rx_driver.start();
    tx_driver.run(0, 12, transfers, 0);
    tx_driver.run(1, 12, transfers, 0);

    // lock and deskew
    trained = 32'h0000_00f0 | DESKEW_VALID;
    poll(port_reg(0, SEQ_STATUS), trained, trained, params[12], "lock and deskew of port 0");
    poll(port_reg(1, SEQ_STATUS), trained, trained, params[12], "lock and deskew of port 1");
    sweep(trained | TRAIN, trained | TRAIN, LOCKED | POSITION, LOCKED | POSITION, "after lock");

    // freeze
    command(0, FREEZE, params[13]);
    command(1, FREEZE, params[13]);
    if (rx_line > params[12]) begin
      fail($sformatf("FREEZE issued at line %0d, after line %0d", rx_line, params[12]));
    end
    trained |= 32'h0000_0f00;
    poll(port_reg(0, SEQ_STATUS), trained | FROZEN, SEQ_MASK, params[14], "freeze of port 0");
    poll(port_reg(1, SEQ_STATUS), trained | FROZEN, SEQ_MASK, params[14], "freeze of port 1");
    frozen_line = rx_line;

    // switch to data
    command(0, ARM_DATA, params[15]);
    command(1, ARM_DATA, params[15]);
    if (rx_line > params[14]) begin
      fail($sformatf("ARM_DATA issued at line %0d, after line %0d", rx_line, params[14]));
    end
    info($sformatf("frozen by line %0d, ARM_DATA done at line %0d", frozen_line, rx_line));
    check(port_reg(1, SEQ_STATUS), trained | FROZEN, SEQ_MASK, "SEQ_STATUS when armed for data");
    trained |= 32'h0000_f000;
    poll(port_reg(0, SEQ_STATUS), trained | DATA, SEQ_MASK, lines, "switch of port 0");
    poll(port_reg(1, SEQ_STATUS), trained | DATA, SEQ_MASK, lines, "switch of port 1");
    sweep(trained | DATA, trained | DATA, LOCKED | POSITION | LANE_FROZEN | LANE_DATA,
          LOCKED | POSITION | LANE_FROZEN | LANE_DATA, "in data");

    // frozen DFE taps for the partner
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 1; k <= 16; k++) begin
        logic [7:0] tap;
        tap = k <= TAPS ? dfe_expect[l * TAPS + k - 1] : 8'h00;
        check(lane_reg(l, DFE_TAP + 4 * (k - 1)), {{24{tap[7]}}, tap}, 32'hffff_ffff, "DFE tap");
      end
    end

    frames_checked = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      check_frames();
      #317;
    end
    info($sformatf("%0d frame fields checked", frames_checked));
    if (frames_checked < 20) begin
      fail("too few frame fields could be judged");
    end
    wait_line(lines + 300);
    stop_traffic();
    minimum_checks = 1500;
  endtask

  // ranges exceeded: port 1's pairs spread one symbol beyond the deskew
  // range, every lane's DFE reaches a limit on a reflection beyond its range,
  // and every FFE coefficient is driven to its upper limit

  task automatic test_limits();
    logic [31:0] trained;
    logic [31:0] port0;
    logic [31:0] port1;
    logic [31:0] in_data;
    logic [7:0] tap;

    configure_lanes();
    rx_monitor.use_reference(0);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      rx_monitor.set_delay(l, params[19+l]);
    end
    rx_monitor.delay_settled();
    rx_monitor.set_state(0, RX_FOLLOW, 0);
    rx_monitor.set_state(1, RX_FOLLOW, 0);
    rx_monitor.allow_unaligned(1);
    command(0, START);
    command(1, START);
    rx_driver.start();
    tx_driver.run(0, 12, transfers, 0);
    tx_driver.run(1, 12, transfers, 0);

    // deskew of port 0, skew error of port 1, which a write does not clear
    trained = 32'h0000_00f0;
    port0 = trained | DESKEW_VALID;
    port1 = trained | SKEW_ERR;
    poll(port_reg(0, SEQ_STATUS), port0, trained | DESKEW_VALID | SKEW_ERR, params[12], "deskew of port 0");
    poll(port_reg(1, SEQ_STATUS), port1, trained | DESKEW_VALID | SKEW_ERR, params[12], "skew error of port 1");
    write(port_reg(1, SEQ_STATUS), 32'hffff_fff7);
    sweep(port0 | TRAIN, port1 | TRAIN, LOCKED | POSITION, LOCKED | POSITION, "after lock");

    // The reflections of pairs D of port 0 and C of port 1 change sign at
    // line 2600, so their taps are read at the first limit before that.
    wait_line(2200);
    check(lane_reg(3, DFE_TAP + 48), 32'hffff_ff80, 32'hffff_ffff, "DFE_TAP13 of lane 3 at its lower limit");
    check(lane_reg(6, DFE_TAP + 56), 32'h0000_007f, 32'hffff_ffff, "DFE_TAP15 of lane 6 at its upper limit");

    // freeze and switch to data; port 1 runs with every delay at 0
    command(0, FREEZE, params[13]);
    command(1, FREEZE, params[13]);
    if (rx_line > params[12]) begin
      fail($sformatf("FREEZE issued at line %0d, after line %0d", rx_line, params[12]));
    end
    port0 |= 32'h0000_0f00;
    port1 |= 32'h0000_0f00;
    poll(port_reg(0, SEQ_STATUS), port0 | FROZEN, SEQ_MASK, params[14], "freeze of port 0");
    poll(port_reg(1, SEQ_STATUS), port1 | FROZEN, SEQ_MASK, params[14], "freeze of port 1");
    command(0, ARM_DATA, params[15]);
    command(1, ARM_DATA, params[15]);
    if (rx_line > params[14]) begin
      fail($sformatf("ARM_DATA issued at line %0d, after line %0d", rx_line, params[14]));
    end
    port0 |= 32'h0000_f000;
    port1 |= 32'h0000_f000;
    poll(port_reg(0, SEQ_STATUS), port0 | DATA, SEQ_MASK, lines, "switch of port 0");
    poll(port_reg(1, SEQ_STATUS), port1 | DATA, SEQ_MASK, lines, "switch of port 1");
    in_data = LOCKED | POSITION | LANE_FROZEN | LANE_DATA;
    sweep(port0 | DATA, port1 | DATA, in_data, in_data, "in data");

    // frozen taps, one at a limit on every lane
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 1; k <= 16; k++) begin
        tap = k <= TAPS ? dfe_expect[l * TAPS + k - 1] : 8'h00;
        check(lane_reg(l, DFE_TAP + 4 * (k - 1)), {{24{tap[7]}}, tap}, 32'hffff_ffff, "DFE tap");
      end
    end

    // With zero samples in data mode every error is -128 and every sign +1,
    // so with mu_ffe at 0 every FFE coefficient climbs to +2047 and stays.
    wait_line(lines + 8);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      write(lane_reg(l, LANE_CTRL), 32'h0000_0203);
    end
    poll(lane_reg(0, FFE_TAP), 32'h0000_07ff, 32'hffff_ffff, rx_line + 12000, "FFE_TAP0 of lane 0 to its limit");
    wait_dsp(500);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        check(lane_reg(l, FFE_TAP + 4 * k), 32'h0000_07ff, 32'hffff_ffff, "FFE tap at its limit");
      end
    end

    // RESTART clears the skew error and leaves the FFE as it is
    rx_monitor.set_state(1, RX_ANY, 0);
    command(1, RESTART);
    wait_dsp(40);
    rx_monitor.set_state(1, RX_OFF, 0);
    end_state[1] = TRAIN;
    sweep(port0 | DATA, seq_state(TRAIN, 0), in_data, 32'h0, "after RESTART of port 1");
    check(lane_reg(6, FFE_TAP + 12), 32'h0000_07ff, 32'hffff_ffff, "FFE_TAP3 after RESTART");
    wait_dsp(500);
    stop_traffic();
    minimum_checks = 1500;
  endtask

  // PRE_TAPk writes that meet the end of an apply. The transfer that loads
  // tap 1 is released on a dsp_clk edge counted from the second rising edge
  // of apb_clk in the write, from 5 edges before it to 6 after it. The sweep
  // meets writes that are taken, the refusal of the top, and in between the
  // few cycles in which the lanes alone still refuse. Each answer must agree
  // with what the tap then holds, and the reference precoder takes every
  // write that was accepted.
  localparam int BOUNDARY_LEAD = 5;
  localparam int BOUNDARY_TRIALS = 12;

  task automatic apply_boundary(input int port);
    logic [31:0] data;
    logic error;
    bit done;

    tx_monitor.leave_case(port);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int lane;
      string outcome;
      lane = 4 * port + i;
      outcome = "";
      /*verilator unroll_disable*/
      for (int trial = 0; trial < BOUNDARY_TRIALS; trial++) begin
        int k;
        int mark;
        logic [15:0] address;
        logic [7:0] old_value;
        logic [7:0] new_value;
        k = 1 + (trial + 5 * i) % TAPS;
        address = lane_reg(lane, PRE_TAP + 4 * (k - 1));
        old_value = 8'(tx_monitor.shadow[lane][k]);
        new_value = old_value ^ 8'(8'h5b + trial);

        // the stream waits in front of the transfer that loads tap 1
        mark = tx_monitor.accepted[port];
        tx_driver.extra_mark[port][mark] = 1;
        arm_apply(port);
        tx_driver.hold_at[port] = mark + TAPS - 1;
        wait_accepted(port, mark + TAPS - 1);
        wait_dsp(16);

        // The setup phase starts on a falling edge of apb_clk, 15 ns ahead of
        // the reference edge. Counting edges from a time, and not from psel,
        // keeps the step between trials at exactly one dsp_clk cycle.
        fork
          begin
            apb.access(1'b1, address, {{24{new_value[7]}}, new_value}, data, error, done);
          end
          begin
            real release_ns;
            @(posedge apb_psel);
            release_ns = $realtime + 15.0 - real'(BOUNDARY_LEAD - trial + 1) * real'(2 * dsp_half_ps) / 1000.0;
            @(posedge dsp_clk);
            while ($realtime < release_ns) begin
              @(posedge dsp_clk);
            end
            tx_driver.hold_at[port] = mark + TAPS;
          end
        join
        if (!done) begin
          fail($sformatf("write of 0x%04h at the end of an apply did not complete", address));
        end else if (!error) begin
          snoop(address, {{24{new_value[7]}}, new_value});
        end
        outcome = {outcome, error ? "r" : "a"};
        check(address, error ? {{24{old_value[7]}}, old_value} : {{24{new_value[7]}}, new_value}, 32'hffff_ffff,
              error ? "PRE_TAP after a refused write" : "PRE_TAP after an accepted write");
        wait_accepted(port, mark + TAPS);
      end
      info($sformatf("lane %0d: writes at the end of an apply, by trial: %s", lane, outcome));
      if (outcome.substr(0, 0) != "a" || outcome.substr(outcome.len() - 1, outcome.len() - 1) != "r") begin
        fail($sformatf("lane %0d: the writes did not span the end of the apply", lane));
      end
    end
  endtask

  // ARM_APPLY meeting marked transfers. The specification gives no latency
  // for a SEQ_CTRL command, so the bench first finds the last dsp_clk edge
  // whose state a read of SEQ_STATUS reports: with the apply armed, a marked
  // transfer is moved against the read one edge at a time, and apply_armed
  // falls on the edge after the transfer. Edges are counted from the second
  // rising edge of apb_clk in the access, which raises the request. The
  // register bank executes an access on the edge after the reported one, and
  // the sequencer takes a command on the edge after that, so ARM_APPLY takes
  // effect two edges after the reported edge. These two edges come from the
  // RTL, not from the specification.
  localparam int MEET_FIRST = 2;
  localparam int REPORT_LAST = 6;
  localparam int BURST = 6;
  localparam int BACKUP = 3;

  int arm_landing [2];

  // One access with a burst of transfers taken on consecutive edges from
  // first_edge after the reference edge. base is the last dsp_clk edge
  // before the reference edge, and an arm_offset above 0 tells the reference
  // precoder that the apply is armed from edge base + arm_offset.
  task automatic timed_access(input int port, input bit write_access, input logic [15:0] address,
                              input logic [31:0] value, input int first_edge, input int count,
                              input int arm_offset, output logic [31:0] data, output int base);
    logic error;
    bit done;
    int start;

    // an access that follows another at once keeps apb_psel high
    repeat (2) @(negedge apb_clk);
    start = tx_monitor.accepted[port];
    base = 0;
    fork
      begin
        apb.access(write_access, address, value, data, error, done);
      end
      begin
        @(posedge apb_psel);
        #15.0;
        base = tx_monitor.dsp_count;
        if (arm_offset > 0) begin
          tx_monitor.arm_after(port, base + arm_offset);
        end
        repeat (first_edge - 1) @(posedge dsp_clk);
        tx_driver.hold_at[port] = start + count;
      end
    join
    if (!done || error) begin
      fail($sformatf("timed %s of 0x%04h: done %0b, pslverr %0b", write_access ? "write" : "read", address,
                     done, error));
    end
    wait_accepted(port, start + count);
    /*verilator unroll_disable*/
    for (int j = 0; j < count; j++) begin
      if (tx_monitor.take_edge[port][start + j] != base + first_edge + j) begin
        fail($sformatf("port %0d: transfer %0d taken on edge %0d of the access, %0d intended", port, start + j,
                       tx_monitor.take_edge[port][start + j] - base, first_edge + j));
      end
    end
  endtask

  task automatic apply_calibrate(input int port);
    string outcome;
    int found;

    outcome = "";
    found = -1;
    /*verilator unroll_disable*/
    for (int k = MEET_FIRST; k <= REPORT_LAST; k++) begin
      int first;
      int base;
      logic [31:0] data;

      wait_drained(port);
      first = tx_monitor.accepted[port];
      tx_driver.extra_mark[port][first] = 1;
      arm_apply(port);
      timed_access(port, 1'b0, port_reg(port, SEQ_STATUS), 32'h0, k, 1, 0, data, base);
      outcome = {outcome, (data & APPLY_ARMED) != 0 ? "a" : "d"};
      if ((data & APPLY_ARMED) != 0 && found < 0) begin
        found = k;
      end else if ((data & APPLY_ARMED) == 0 && found >= 0) begin
        fail($sformatf("port %0d: SEQ_STATUS shows the apply armed with the mark on edge %0d, not on edge %0d",
                       port, found, k));
      end
      tx_driver.hold_at[port] = first + TAPS + 4;
      wait_accepted(port, first + TAPS + 4);
    end
    info($sformatf("port %0d: apply_armed read against a mark on edges %0d to %0d: %s", port, MEET_FIRST,
                   REPORT_LAST, outcome));
    if (found <= MEET_FIRST) begin
      fail($sformatf("port %0d: the reads did not span the disarm", port));
      found = MEET_FIRST + 1;
    end
    arm_landing[port] = found + 2;
  endtask

  // Fresh values in taps 1, N and one between, so that an apply on the
  // wrong symbol changes the DAC words.
  task automatic refresh_taps(input int port, input int trial);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int lane;
      lane = 4 * port + i;
      /*verilator unroll_disable*/
      for (int n = 0; n < 3; n++) begin
        int k;
        logic [7:0] value;
        k = n == 0 ? 1 : n == 1 ? 2 + (trial + 3 * i) % (TAPS - 2) : TAPS;
        value = 8'(tx_monitor.shadow[lane][k]) ^ 8'(8'h35 + 16 * trial + 3 * i);
        write(lane_reg(lane, PRE_TAP + 4 * (k - 1)), {{24{value[7]}}, value});
      end
    end
  endtask

  // One burst of BURST transfers on consecutive edges, the first two edges
  // before the one on which ARM_APPLY takes effect, with marks where marks
  // has a 1, and a backup mark BACKUP transfers after the burst. With
  // armed_before the apply is armed ahead of the burst, and a SEQ_STATUS
  // read places the burst. The apply goes to the first mark taken on an edge
  // after the one on which it takes effect, else to the backup.
  task automatic apply_meeting(input int port, input int trial, input logic [BURST-1:0] marks,
                               input bit armed_before);
    int first;
    int base;
    int landing;
    int expected;
    logic [31:0] data;

    wait_drained(port);
    refresh_taps(port, trial);
    first = tx_monitor.accepted[port];
    landing = arm_landing[port];
    /*verilator unroll_disable*/
    for (int b = 0; b < BURST; b++) begin
      tx_driver.extra_mark[port][first + b] = marks[b];
    end
    tx_driver.extra_mark[port][first + BURST + BACKUP] = 1;
    expected = first + BURST + BACKUP;
    /*verilator unroll_disable*/
    for (int b = BURST - 1; b >= 0; b--) begin
      int take;
      take = landing - 2 + b;
      if (marks[b] && (armed_before || take > landing)) begin
        expected = first + b;
      end
    end

    if (armed_before) begin
      arm_apply(port);
      timed_access(port, 1'b0, port_reg(port, SEQ_STATUS), 32'h0, landing - 2, BURST, 0, data, base);
    end else begin
      timed_access(port, 1'b1, port_reg(port, SEQ_CTRL), ARM_APPLY, landing - 2, BURST, landing, data, base);
    end
    check(port_reg(port, SEQ_STATUS), expected > first + BURST ? APPLY_ARMED : 32'h0, APPLY_ARMED,
          $sformatf("apply_armed after burst %0d", trial));

    tx_driver.hold_at[port] = first + BURST + BACKUP + TAPS + 4;
    wait_accepted(port, first + BURST + BACKUP + TAPS + 4);
    check(port_reg(port, SEQ_STATUS), 32'h0, APPLY_ARMED, $sformatf("apply_armed after backup %0d", trial));
    if (tx_monitor.applied_at[port] != expected) begin
      fail($sformatf("port %0d burst %0d: reference applied transfer %0d, %0d expected", port, trial,
                     tx_monitor.applied_at[port], expected));
    end
    info($sformatf("port %0d burst %0d: marks %b on edges %0d to %0d, %s, %s applies", port, trial, marks,
                   landing + BURST - 3, landing - 2, armed_before ? "armed before" : $sformatf("armed on edge %0d", landing),
                   expected >= first + BURST ? "the backup" : $sformatf("the mark on edge %0d", landing - 2 + expected - first)));
  endtask

  task automatic apply_meetings(input int port);
    tx_monitor.leave_case(port);
    apply_calibrate(port);
    apply_meeting(port, 0, 6'b000010, 0);
    apply_meeting(port, 1, 6'b000100, 0);
    apply_meeting(port, 2, 6'b001000, 0);
    apply_meeting(port, 3, 6'b111111, 0);
    apply_meeting(port, 4, 6'b001100, 1);
  endtask

  // two tap sets, the second in mid-traffic

  task automatic test_tapchange();
    logic [31:0] data_mode;
    int mark0;
    int mark1;
    logic [7:0] tap;

    data_mode = seq_state(DATA, 15);
    mark0 = params[27];
    mark1 = tap_sets > 1 ? params[28] : XFERS;
    configure_lanes();
    rx_monitor.use_reference(1);
    force_data(0);
    force_data(1);
    rx_driver.start();
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      // marks with no apply armed change nothing
      tx_driver.extra_mark[p][mark0 + 3] = 1;
      tx_driver.extra_mark[p][mark0 + 40] = 1;
      if (mark1 + TAPS + 20 < transfers) begin
        tx_driver.extra_mark[p][mark1 + TAPS + 20] = 1;
      end
      tx_driver.hold_at[p] = mark0;
      tx_driver.run(p, 12, transfers, 0);
    end
    write_tap_set(0, 0);
    arm_apply(0);
    arm_apply(1);

    // hold the stream right after the mark, so that the lanes are applying
    tx_driver.hold_at[0] = mark0 + 1;
    tx_driver.hold_at[1] = mark0 + 1;
    wait_accepted(0, mark0 + 1);
    wait_accepted(1, mark0 + 1);
    wait_dsp(40);
    tap = pre_taps[(8 * 0 + 2) * 16 + 4];
    write(lane_reg(2, PRE_TAP + 4 * 4), 32'h0000_0055, 1);
    check(lane_reg(2, PRE_TAP + 4 * 4), {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP5 after a refused write");
    check(port_reg(0, SEQ_STATUS), data_mode, SEQ_MASK, "SEQ_STATUS while applying");
    command(1, ARM_APPLY);
    check(port_reg(1, SEQ_STATUS), data_mode | CMD_ERR, SEQ_MASK, "SEQ_STATUS after ARM_APPLY while applying");
    write(port_reg(1, SEQ_STATUS), CMD_ERR);
    check(port_reg(1, SEQ_STATUS), data_mode, SEQ_MASK, "SEQ_STATUS with cmd_err cleared");

    tx_driver.hold_at[0] = mark1 > mark0 + 100 ? mark1 - 64 : XFERS;
    tx_driver.hold_at[1] = tx_driver.hold_at[0];
    wait_accepted(0, mark0 + 41);
    wait_accepted(1, mark0 + 41);
    if (tap_sets > 1) begin
      write_tap_set(1, 0);
      arm_apply(0);
      arm_apply(1);
      tap = pre_taps[(8 * 1 + 5) * 16 + 0];
      write(lane_reg(5, PRE_TAP), 32'h0000_0033, 1);
      check(lane_reg(5, PRE_TAP), {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP1 after a refused write");
      command(0, ARM_APPLY);
      check(port_reg(0, SEQ_STATUS), data_mode | APPLY_ARMED | CMD_ERR, SEQ_MASK,
            "SEQ_STATUS after ARM_APPLY while armed");
      write(port_reg(0, SEQ_STATUS), 32'hffff_fff7);
      check(port_reg(0, SEQ_STATUS), data_mode | APPLY_ARMED | CMD_ERR, SEQ_MASK,
            "SEQ_STATUS after a write of 0 to cmd_err");
      write(port_reg(0, SEQ_STATUS), CMD_ERR);
      check(port_reg(0, SEQ_STATUS), data_mode | APPLY_ARMED, SEQ_MASK, "SEQ_STATUS when armed");
      tx_driver.hold_at[0] = XFERS;
      tx_driver.hold_at[1] = XFERS;
      wait_accepted(0, mark1 + TAPS + 1);
      wait_accepted(1, mark1 + TAPS + 1);
      sweep(data_mode, data_mode, LANE_DATA, LANE_DATA, "after the second apply");
    end
    tx_driver.hold_at[0] = transfers;
    tx_driver.hold_at[1] = transfers;
    tx_driver.stop_at[0] = XFERS;
    tx_driver.stop_at[1] = XFERS;
    wait_accepted(0, transfers);
    wait_accepted(1, transfers);
    apply_boundary(0);
    apply_boundary(1);
    apply_meetings(0);
    apply_meetings(1);
    wait_line(lines + 64);
    stop_traffic();
    minimum_checks = lines - 100;
  endtask

  // one port sends while the other is idle

  task automatic test_one_port();
    logic [7:0] tap;

    configure_lanes();
    rx_monitor.use_reference(1);
    write_tap_pattern(8'h00);

    // Every tap reads back before the apply. The DAC words after the apply
    // then show that the reads left the shadow taps as they were.
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 1; k <= TAPS; k++) begin
        tap = 8'(tx_monitor.shadow[l][k]);
        check(lane_reg(l, PRE_TAP + 4 * (k - 1)), {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP of the pattern");
      end
    end
    arm_apply(0);
    arm_apply(1);
    force_data(0);
    force_data(1);
    rx_driver.start();

    tx_driver.run(0, 12, XFERS, 0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3000; i++) begin
      @(negedge dsp_clk);
      if (pcs_tx_ready[1] !== 1'b1) begin
        fail("pcs_tx_ready[1] fell while port 1 was idle");
        break;
      end
    end
    if (tx_monitor.accepted[0] < 1500 || tx_monitor.accepted[1] != 0) begin
      fail($sformatf("ports took %0d and %0d transfers", tx_monitor.accepted[0], tx_monitor.accepted[1]));
    end

    tx_driver.run(1, 12, XFERS, 25);
    wait_accepted(1, 1000);
    tx_driver.gap_percent[0] = 40;
    wait_accepted(1, 2500);
    tx_driver.halt(0);
    wait_drained(0);
    wait_dsp(2000);
    if (pcs_tx_ready[0] !== 1'b1) begin
      fail("pcs_tx_ready[0] stays 0 after port 0 stopped");
    end
    tx_driver.run(0, 0, XFERS, 0);
    wait_dsp(1500);
    stop_traffic();
    minimum_checks = 3000;
  endtask

  // each reset alone in mid-traffic

  // dsp_rst_n is asserted so that its first edge is the one on which the RX
  // FIFO would release the third pair of a capture word
  task automatic reset_at_word_end(input int first, output int cut_edge, output int cut_word);
    int s;
    forever begin
      @(negedge dsp_clk);
      s = rx_monitor.slot_at_edge[rx_monitor.dsp_count + 1];
      if (first < 0 || (s >= first + 5 && (s - first) % 3 == 2 && (s - first) / 3 < 250)) begin
        break;
      end
    end
    cut_edge = rx_monitor.dsp_count + 1;
    cut_word = first < 0 ? 0 : (s - first) / 3;
    #0.002;
    dsp_rst_n = 1'b0;
  endtask

  task automatic test_reset_dsp();
    logic [31:0] data;
    logic error;
    bit done;
    logic [63:0] value;
    int issued;
    int cut_start;
    int cut_edge;
    int cut_word;
    int ready_run;

    traffic_start(3);
    write(port_reg(0, DSK_DELAY), 32'h0403_0201);

    // a capture of port 0 runs into the reset; word 0 of lane 1 locates it
    issued = rx_monitor.slot_count;
    command(0, CAPTURE);
    write(lane_reg(1, CAP_ADDR), 32'h0);
    read_capture_word(1, value);
    cut_start = find_start(1, value, issued - 4, issued + 200);
    if (cut_start < 0) begin
      fail($sformatf("lane 1: capture word 0 %016h matches no streamed pairs", value));
    end

    // a lane read is waiting when the reset arrives
    fork
      begin
        apb.access(1'b0, lane_reg(2, LANE_CTRL), 32'h0, data, error, done);
      end
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        reset_at_word_end(cut_start, cut_edge, cut_word);
        tx_monitor.disturb(0, 4);
        tx_monitor.disturb(1, 4);
        rx_monitor.suspend();
        rx_monitor.set_state(0, RX_ANY, 0);
        rx_monitor.set_state(1, RX_ANY, 0);
        // pcs_tx_ready is a register, so it falls on the first rising edge
        // after the assertion; pcs_rx_valid is 0 from the twelfth
        @(posedge dsp_clk);
        tx_monitor.ready_low[0] = 1;
        tx_monitor.ready_low[1] = 1;
        repeat (11) @(posedge dsp_clk);
        rx_monitor.set_state(0, RX_OFF, 0);
        rx_monitor.set_state(1, RX_OFF, 0);
      end
    join
    if (!done) begin
      fail("lane read waiting at dsp_rst_n did not complete");
    end else if (!error && data !== params[2]) begin
      fail($sformatf("lane read waiting at dsp_rst_n returned %08h without pslverr", data));
    end

    // during the reset
    apb.access(1'b0, lane_reg(1, LANE_CTRL), 32'h0, data, error, done);
    if (!done || !error || apb.response_waits > 4) begin
      fail($sformatf("lane read in dsp_rst_n: done %0b pslverr %0b after %0d wait states", done, error,
                     apb.response_waits));
    end
    check(ID, ID_VALUE, 32'hffff_ffff, "ID in dsp_rst_n");
    write(port_reg(1, DSK_DELAY), 32'h1111_1111, 1);
    read(port_reg(0, SEQ_STATUS), data, 1);
    read(FIFO_STATUS, data, 1);
    read(lane_reg(6, PRE_TAP), data, 1);
    wait_dsp(100);

    // release, with an access in the first APB cycle after it
    @(negedge apb_clk);
    #0.002;
    dsp_rst_n = 1'b1;
    tx_monitor.precoder_reset();
    tx_monitor.ready_low[0] = 0;
    tx_monitor.ready_low[1] = 0;
    apb.access(1'b0, port_reg(0, DSK_DELAY), 32'h0, data, error, done, 1);
    if (!done || (!error && data !== 32'h0)) begin
      fail($sformatf("first read after dsp_rst_n: done %0b pslverr %0b data %08h", done, error, data));
    end
    wait_ready("after dsp_rst_n");
    tx_monitor.settle(0);
    tx_monitor.settle(1);
    wait_dsp(60);
    rx_monitor.ffe_reset();
    rx_monitor.leave_case();
    rx_monitor.resume();

    // configuration is back at its reset values
    sweep(32'h0, 32'h0, 32'h0, 32'h0, "after dsp_rst_n");
    check(lane_reg(2, LANE_CTRL), LANE_CTRL_RESET, 32'hffff_ffff, "LANE_CTRL after dsp_rst_n");
    check(lane_reg(7, FFE_TAP + 8), 32'h400, 32'hffff_ffff, "FFE_TAP2 after dsp_rst_n");
    check(lane_reg(4, FFE_TAP), 32'h0, 32'hffff_ffff, "FFE_TAP0 after dsp_rst_n");
    check(lane_reg(0, PRE_TAP), 32'h0, 32'hffff_ffff, "PRE_TAP1 after dsp_rst_n");
    check(port_reg(0, DSK_DELAY), 32'h0, 32'hffff_ffff, "DSK_DELAY after dsp_rst_n");
    // The RX FIFO releases nothing from the reset's first edge on, so no
    // capture word may hold a pair that it would have released then or later.
    /*verilator unroll_disable*/
    for (int lane = 1; lane < 4 && cut_start >= 0; lane += 2) begin
      write(lane_reg(lane, CAP_ADDR), 32'(cut_word - 2));
      /*verilator unroll_disable*/
      for (int w = cut_word - 2; w <= cut_word + 1; w++) begin
        read_capture_word(lane, value);
        if (value === capture_word(lane, cut_start, w)
            && rx_monitor.slot_pop[cut_start + 3 * w + 2] >= cut_edge) begin
          fail($sformatf("lane %0d capture word %0d holds a pair released on edge %0d, the reset's first edge is %0d",
                         lane, w, rx_monitor.slot_pop[cut_start + 3 * w + 2], cut_edge));
        end
      end
    end
    info($sformatf("dsp_rst_n cut the capture at word %0d, edge %0d", cut_word, cut_edge));

    force_data(0);
    force_data(1);
    tx_monitor.window_reset();
    wait_dsp(3000);
    tx_monitor.check_credit("after dsp_rst_n");

    // In traffic at the full rate pcs_tx_ready can fall on the reset's first
    // edge for want of credit alone. The second reset waits for 64 ready
    // cycles on both ports in traffic with gaps, so that only the reset can
    // lower it.
    tx_driver.gap_percent[0] = 50;
    tx_driver.gap_percent[1] = 50;
    ready_run = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2000 && ready_run < 64; i++) begin
      @(negedge dsp_clk);
      ready_run = pcs_tx_ready == 2'b11 ? ready_run + 1 : 0;
    end
    if (ready_run < 64) begin
      fail("pcs_tx_ready never stayed 1 on both ports for 64 cycles of traffic with gaps");
    end
    #0.002;
    dsp_rst_n = 1'b0;
    tx_monitor.disturb(0, 4);
    tx_monitor.disturb(1, 4);
    rx_monitor.suspend();
    rx_monitor.set_state(0, RX_ANY, 0);
    rx_monitor.set_state(1, RX_ANY, 0);
    @(posedge dsp_clk);
    tx_monitor.ready_low[0] = 1;
    tx_monitor.ready_low[1] = 1;
    @(negedge dsp_clk);
    if (pcs_tx_ready !== 2'b00) begin
      fail($sformatf("pcs_tx_ready is %b after the first rising edge of dsp_rst_n with credit to spare",
                     pcs_tx_ready));
    end
    repeat (11) @(posedge dsp_clk);
    rx_monitor.set_state(0, RX_OFF, 0);
    rx_monitor.set_state(1, RX_OFF, 0);
    wait_dsp(100);

    set_reset("dsp", 1'b1);
    tx_monitor.precoder_reset();
    tx_monitor.ready_low[0] = 0;
    tx_monitor.ready_low[1] = 0;
    wait_ready("after the second dsp_rst_n");
    tx_monitor.settle(0);
    tx_monitor.settle(1);
    wait_dsp(60);
    rx_monitor.ffe_reset();
    rx_monitor.resume();
    force_data(0);
    force_data(1);
    wait_dsp(1500);
    stop_traffic();
    minimum_checks = 1000;
  endtask

  task automatic test_reset_afe_rx();
    logic [31:0] data;
    logic error;
    bit done;

    // port 1 stays IDLE, so the reset must restart port 0 only
    traffic_start(1);
    wait_dsp(1000);
    set_reset("afe_rx", 1'b0);
    rx_monitor.suspend();
    rx_monitor.set_state(0, RX_ANY, 0);
    // pcs_rx_valid is 0 from the twelfth rising edge after the assertion
    repeat (12) @(posedge dsp_clk);
    rx_monitor.set_state(0, RX_OFF, 0);
    sweep(seq_state(TRAIN, 0), seq_state(IDLE, 0), 32'h0, 32'h0, "in afe_rx_rst_n");
    check(lane_reg(3, LANE_CTRL), params[2], 32'hffff_ffff, "LANE_CTRL in afe_rx_rst_n");
    check(lane_reg(4, FFE_TAP + 4), params[4], 32'h0000_0fff, "FFE_TAP1 in afe_rx_rst_n");

    @(negedge apb_clk);
    #0.002;
    afe_rx_rst_n = 1'b1;
    apb.access(1'b0, port_reg(1, SEQ_STATUS), 32'h0, data, error, done, 1);
    if (!done || error || (data & SEQ_MASK) != 0) begin
      fail($sformatf("first read after afe_rx_rst_n: done %0b pslverr %0b SEQ_STATUS %08h", done, error,
                     data));
    end
    wait_dsp(64);
    rx_monitor.resume();

    // no lock on data, so port 0 stays quiet until forced again
    wait_dsp(2500);
    sweep(seq_state(TRAIN, 0), seq_state(IDLE, 0), 32'h0, 32'h0, "after afe_rx_rst_n");
    force_data(0);
    force_data(1);
    wait_dsp(2500);
    stop_traffic();
    minimum_checks = 1000;
  endtask

  // afe_tx_rst_n and then apb_presetn, each alone in traffic on both ports
  task automatic test_reset_afe_tx_apb();
    traffic_start(3, 'h40);
    reset_afe_tx();
    reset_apb();
    stop_traffic();
    minimum_checks = 3000;
  endtask

  task automatic reset_afe_tx();
    logic [31:0] data_mode;
    int before0;
    int before1;

    data_mode = seq_state(DATA, 15);
    tx_monitor.window_reset();
    wait_dsp(2500);
    before0 = tx_monitor.outstanding_max[0];
    before1 = tx_monitor.outstanding_max[1];
    set_reset("afe_tx", 1'b0);
    tx_monitor.disturb(0, 2);
    tx_monitor.disturb(1, 2);
    wait_dsp(6);
    tx_monitor.ready_low[0] = 1;
    tx_monitor.ready_low[1] = 1;
    sweep(data_mode, data_mode, LANE_DATA, LANE_DATA, "in afe_tx_rst_n");

    // ready stays 0 while the clear lasts and 16 cycles more
    set_reset("afe_tx", 1'b1);
    repeat (18) @(posedge dsp_clk);
    tx_monitor.ready_low[0] = 0;
    tx_monitor.ready_low[1] = 0;
    wait_ready("after afe_tx_rst_n");
    tx_monitor.settle(0);
    tx_monitor.settle(1);
    wait_dsp(200);
    tx_monitor.window_reset();
    wait_dsp(2500);
    info($sformatf("most transfers outstanding before the reset %0d/%0d, after %0d/%0d", before0, before1,
                   tx_monitor.outstanding_max[0], tx_monitor.outstanding_max[1]));
    if (tx_monitor.outstanding_max[0] != before0 || tx_monitor.outstanding_max[1] != before1) begin
      fail("transmit credit changed across afe_tx_rst_n");
    end
    tx_monitor.check_credit("after afe_tx_rst_n");
  endtask

  task automatic reset_apb();
    logic [31:0] data_mode;
    logic [31:0] data;
    logic error;
    bit done;
    logic [31:0] old_value;
    logic [31:0] new_value;

    data_mode = seq_state(DATA, 15);
    old_value = 32'h0102_0304;
    new_value = 32'h5e5d_5c5b;
    write(port_reg(1, DSK_DELAY), old_value);

    // a write in flight when the reset arrives
    fork
      begin
        apb.access(1'b1, port_reg(1, DSK_DELAY), new_value, data, error, done);
      end
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        #1.002;
        apb_presetn = 1'b0;
      end
    join

    // an access offered during the reset is not taken
    apb.access(1'b0, ID, 32'h0, data, error, done, 1, 20);
    if (done) begin
      fail("an access completed during apb_presetn");
    end

    // release, with an access in the first cycle after it
    fork
      begin
        #0.002;
        apb_presetn = 1'b1;
      end
      begin
        apb.access(1'b0, port_reg(1, DSK_DELAY), 32'h0, data, error, done, 1);
      end
    join
    if (!done || error || (data !== old_value && data !== new_value)) begin
      fail($sformatf("DSK_DELAY after a write cut by apb_presetn: done %0b pslverr %0b data %08h", done,
                     error, data));
    end
    check(ID, ID_VALUE, 32'hffff_ffff, "ID after apb_presetn");
    check(lane_reg(1, LANE_CTRL), params[2], 32'hffff_ffff, "LANE_CTRL after apb_presetn");
    check(lane_reg(7, FFE_TAP + 12), params[6], 32'h0000_0fff, "FFE_TAP3 after apb_presetn");
    sweep(data_mode, data_mode, LANE_DATA, LANE_DATA, "after apb_presetn");
    wait_dsp(2500);
  endtask

  // capture during traffic, reads meeting writes, full readback

  function automatic logic [63:0] capture_word(input int lane, input int start, input int address);
    logic [63:0] value;
    for (int i = 0; i < 3; i++) begin
      value[20*i +: 20] = rx_monitor.slot_data[start + 3 * address + i][20*lane +: 20];
    end
    value[63:60] = 4'(address);
    return value;
  endfunction

  // start slot of a capture: the slot whose three pairs and tag make word 0
  function automatic int find_start(input int lane, input logic [63:0] word0, input int from, input int to);
    int found;
    found = -1;
    for (int s = from; s <= to && s + 2 < rx_monitor.slot_count; s++) begin
      if (s >= rx_monitor.epoch_first && capture_word(lane, s, 0) == word0) begin
        if (found >= 0) begin
          return -2;
        end
        found = s;
      end
    end
    return found;
  endfunction

  task automatic read_capture_word(input int lane, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read(lane_reg(lane, CAP_DATA_LO), low);
    read(lane_reg(lane, CAP_DATA_HI), high);
    value = {high, low};
  endtask

  // dsp_clk, afe_rx_clk and apb_clk return to the same phases every 147 APB
  // cycles (1.47 us). Every capture of the sweep below starts on such a
  // cycle, and each stretch of apb_clk is made up to 735 ns afterwards, the
  // common multiple of the dsp_clk and afe_rx_clk periods, so the trials
  // differ only in the stretch ahead of the status read.
  localparam int PHASE_CYCLES = 147;
  localparam int MAKE_UP_PS = 735000;
  localparam int STEP_PS = 1176;

  int phase_base;

  task automatic aligned_capture(input int port, output int started);
    while ((apb_cycles - phase_base) % PHASE_CYCLES != 0) begin
      @(negedge apb_clk);
    end
    command(port, CAPTURE);
    started = apb_cycles;
  endtask

  // LANE_STATUS read whose setup phase is sampled on APB cycle started + cycle,
  // delayed by a stretch of apb_clk
  task automatic status_at(input int lane, input int started, input int cycle, input int stretch_ps,
                           output logic [31:0] status);
    logic error;
    bit done;
    do begin
      @(negedge apb_clk);
    end while (apb_cycles < started + cycle - 1);
    apb_stretch_ps = stretch_ps;
    apb.access(1'b0, lane_reg(lane, LANE_STATUS), 32'h0, status, error, done, 1);
    if (!done || error) begin
      fail($sformatf("LANE_STATUS read at the end of a capture: done %0b pslverr %0b", done, error));
    end
    if (stretch_ps > 0) begin
      @(negedge apb_clk);
      apb_stretch_ps = MAKE_UP_PS - stretch_ps;
    end
  endtask

  // LANE_STATUS read across the end of a capture in steps of one dsp_clk
  // cycle: capture done must never show while the capture is busy
  task automatic capture_end_sweep(input int port, input int lane);
    logic [31:0] status;
    int started;
    int busy_cycle;
    int done_cycle;
    int cycle;
    int last_busy;
    string outcome;

    // locate the end with reads back to back
    phase_base = apb_cycles;
    aligned_capture(port, started);
    busy_cycle = -1;
    done_cycle = -1;
    cycle = 1;
    while (done_cycle < 0 && cycle < 300) begin
      status_at(lane, started, cycle, 0, status);
      if (status[5]) begin
        done_cycle = cycle;
      end else begin
        busy_cycle = cycle;
      end
      cycle = apb_cycles - started + 2;
    end
    poll(port_reg(port, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "end of the capture");
    if (busy_cycle < 0 || done_cycle < 0) begin
      fail("the end of the capture could not be located");
      return;
    end

    // the last cycle whose read still finds the capture busy
    for (cycle = done_cycle - 1; cycle > busy_cycle; cycle--) begin
      aligned_capture(port, started);
      status_at(lane, started, cycle, 0, status);
      poll(port_reg(port, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "end of the capture");
      if (status[4]) begin
        break;
      end
    end

    outcome = "";
    last_busy = -1;
    for (int step = 0; step <= 9; step++) begin
      aligned_capture(port, started);
      status_at(lane, started, cycle, step * STEP_PS, status);
      poll(port_reg(port, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "end of the capture");
      outcome = {outcome, status[5:4] == 2'b01 ? "b" : status[5:4] == 2'b10 ? "d" : status[5:4] == 2'b11 ? "x" : "n"};
      if (status[5:4] == 2'b11) begin
        fail($sformatf("lane %0d: LANE_STATUS shows capture done while the capture is busy", lane));
      end
      if (status[4] && last_busy == step - 1) begin
        last_busy = step;
      end
    end
    info($sformatf("lane %0d: LANE_STATUS across the end of a capture, by step: %s", lane, outcome));
    if (outcome.substr(0, 0) != "b" || outcome.substr(outcome.len() - 1, outcome.len() - 1) != "d") begin
      fail($sformatf("lane %0d: the status reads did not span the end of the capture", lane));
      return;
    end

    // Every other lane is read in the last cycle of its capture. The south
    // lanes take the same pairs on the same edges as this one, and the north
    // lanes two cycles later.
    /*verilator unroll_disable*/
    for (int other = 0; other < 8; other++) begin
      int step;
      if (other == lane) begin
        continue;
      end
      step = last_busy + (other % 2 == lane % 2 ? 0 : (other % 2 == 0 ? 2 : -2));
      aligned_capture(other / 4, started);
      status_at(other, started, cycle, step * STEP_PS, status);
      poll(port_reg(other / 4, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "end of the capture");
      if (status[5:4] != 2'b01) begin
        fail($sformatf("lane %0d: LANE_STATUS %08h in the last cycle of its capture, busy and not done expected",
                       other, status));
      end
    end
  endtask

  task automatic test_capture();
    logic [31:0] data_mode;
    int issued [2];
    int start [2];
    logic [63:0] first_capture [8];
    logic [31:0] contention [16];
    logic [63:0] value;

    data_mode = seq_state(DATA, 15);
    traffic_start(3);

    // first capture on both ports, located by word 0 of each lane
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      issued[p] = rx_monitor.slot_count;
      command(p, CAPTURE);
      check(port_reg(p, SEQ_STATUS), data_mode | CAPTURE_BUSY, SEQ_MASK, "SEQ_STATUS while capturing");
      check(lane_reg(4 * p + 1, LANE_STATUS), LANE_DATA | LANE_CAPTURING, LANE_MASK,
            "LANE_STATUS while capturing");
    end
    poll(port_reg(0, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "capture of port 0");
    poll(port_reg(1, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "capture of port 1");
    sweep(data_mode, data_mode, LANE_DATA | LANE_CAPTURED, LANE_DATA | LANE_CAPTURED, "after a capture");
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      start[p] = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        int lane;
        int found;
        lane = 4 * p + i;
        write(lane_reg(lane, CAP_ADDR), 32'h0);
        read_capture_word(lane, value);
        found = find_start(lane, value, issued[p] - 4, issued[p] + 200);
        if (found < 0) begin
          fail($sformatf("lane %0d: capture word 0 %016h matches no streamed pairs", lane, value));
        end else if (start[p] < 0) begin
          start[p] = found;
        end else if (found != start[p]) begin
          fail($sformatf("lane %0d captured from slot %0d, lane %0d from slot %0d", lane, found,
                         4 * p, start[p]));
        end
      end
    end
    check(lane_reg(0, CAP_ADDR), 32'h1, 32'hffff_ffff, "CAP_ADDR after one read");

    // second capture on port 0; firmware reads lanes 0 and 1 while it runs
    /*verilator unroll_disable*/
    for (int a = 0; a < 8; a++) begin
      first_capture[a] = start[0] >= 0 ? capture_word(a % 2, start[0], a % 2 == 0 ? a / 2 : 64 + a / 2) : '0;
    end
    write(lane_reg(0, CAP_ADDR), 32'h0);
    write(lane_reg(1, CAP_ADDR), 32'h40);
    issued[0] = rx_monitor.slot_count;
    command(0, CAPTURE);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      read(lane_reg(i % 2, CAP_DATA_LO), contention[i]);
    end
    issued[1] = rx_monitor.slot_count;
    command(1, CAPTURE);
    poll(port_reg(0, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "capture of port 0");
    poll(port_reg(1, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "capture of port 1");

    // full readback of every lane
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      int first;
      first = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        int lane;
        int wrong;
        lane = 4 * p + i;
        write(lane_reg(lane, CAP_ADDR), 32'h0);
        wrong = 0;
        /*verilator unroll_disable*/
        for (int a = 0; a < 256; a++) begin
          read_capture_word(lane, value);
          if (a == 0) begin
            start[p] = find_start(lane, value, issued[p] - 4, issued[p] + 200);
            if (start[p] < 0) begin
              fail($sformatf("lane %0d: capture word 0 %016h matches no streamed pairs", lane, value));
              break;
            end
            if (first < 0) begin
              first = start[p];
            end else if (start[p] != first) begin
              fail($sformatf("lane %0d captured from slot %0d, lane %0d from slot %0d", lane, start[p],
                             4 * p, first));
            end
          end
          if (value !== capture_word(lane, start[p], a)) begin
            wrong++;
            if (wrong <= 3) begin
              fail($sformatf("lane %0d capture word %0d reads %016h, expected %016h", lane, a, value,
                             capture_word(lane, start[p], a)));
            end
          end
        end
        if (wrong > 3) begin
          fail($sformatf("lane %0d: %0d capture words wrong", lane, wrong));
        end
        check(lane_reg(lane, CAP_ADDR), 32'h0, 32'hffff_ffff, "CAP_ADDR after 256 reads");
      end
    end

    capture_end_sweep(1, 5);

    // a read that met the capture returns the old or the new word
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      int lane;
      int address;
      logic [31:0] new_word;
      lane = i % 2;
      address = lane == 0 ? i / 2 : 64 + i / 2;
      new_word = start[0] >= 0 ? capture_word(lane, start[0], address)[31:0] : '0;
      if (i < 8 && contention[i] !== new_word && contention[i] !== first_capture[i][31:0]) begin
        fail($sformatf("lane %0d word %0d read during the capture as %08h, neither old %08h nor new %08h",
                       lane, address, contention[i], first_capture[i][31:0], new_word));
      end
    end
    stop_traffic();
    minimum_checks = 3000;
  endtask

  // sequencer restart of one port in mid-traffic

  task automatic test_restart();
    logic [31:0] data_mode;
    int before0;
    int before1;
    logic [7:0] tap;

    data_mode = seq_state(DATA, 15);
    traffic_start(3, 'hff);
    tx_monitor.window_reset();
    wait_dsp(2500);
    before0 = tx_monitor.outstanding_max[0];
    before1 = tx_monitor.outstanding_max[1];
    tx_monitor.window_reset();

    rx_monitor.set_state(1, RX_ANY, 0);
    command(1, RESTART);
    wait_dsp(40);
    rx_monitor.set_state(1, RX_OFF, 0);
    sweep(data_mode, seq_state(TRAIN, 0), LANE_DATA, 32'h0, "after RESTART");
    check(lane_reg(5, FFE_TAP), params[3], 32'h0000_0fff, "FFE_TAP0 after RESTART");
    check(lane_reg(6, FFE_TAP + 8), params[5], 32'h0000_0fff, "FFE_TAP2 after RESTART");
    tap = 8'(tx_monitor.shadow[6][1]);
    check(lane_reg(6, PRE_TAP), {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP1 after RESTART");
    wait_dsp(2500);
    info($sformatf("most transfers outstanding before RESTART %0d/%0d, after %0d/%0d", before0, before1,
                   tx_monitor.outstanding_max[0], tx_monitor.outstanding_max[1]));
    if (tx_monitor.outstanding_max[0] != before0 || tx_monitor.outstanding_max[1] != before1) begin
      fail("transmit credit changed across RESTART");
    end
    tx_monitor.check_credit("after RESTART");
    force_data(1);
    wait_dsp(2000);
    stop_traffic();
    minimum_checks = 3000;
  endtask

  // register map, commands, manual deskew

  task automatic expect_command(input int port, input logic [31:0] bits, input int state, input bit error);
    command(port, bits);
    check(port_reg(port, SEQ_STATUS), 32'(state) | (error ? CMD_ERR : 32'h0), 32'h0000_000f,
          $sformatf("SEQ_STATUS after command %02h", bits));
    if (error) begin
      write(port_reg(port, SEQ_STATUS), CMD_ERR);
    end
  endtask

  // LANE_CTRL of a lane with every field distinct from its reset value
  function automatic logic [31:0] lane_pattern(input int lane);
    return 32'((lane % 4) | ((lane + 1) % 8) << 4 | ((6 - lane) & 7) << 8);
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    bit done;
    logic [31:0] delays [2];
    logic [31:0] changed [2];

    // reset values, in full on lanes 0 and 5
    check(16'h0003, ID_VALUE, 32'hffff_ffff, "ID with address bits 1:0 set");
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      check(port_reg(p, SEQ_CTRL), 32'h0, 32'hffff_ffff, "SEQ_CTRL reset");
      check(port_reg(p, DSK_CTRL), 32'h0, 32'hffff_ffff, "DSK_CTRL reset");
      check(port_reg(p, DSK_DELAY), 32'h0, 32'hffff_ffff, "DSK_DELAY reset");
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      bit full;
      full = l == 0 || l == 5;
      check(lane_reg(l, LANE_CTRL), LANE_CTRL_RESET, 32'hffff_ffff, "LANE_CTRL reset");
      check(lane_reg(l, CAP_ADDR), 32'h0, 32'hffff_ffff, "CAP_ADDR reset");
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        if (full || k == 2) begin
          check(lane_reg(l, FFE_TAP + 4 * k), k == 2 ? 32'h400 : 32'h0, 32'hffff_ffff, "FFE_TAP reset");
        end
      end
      /*verilator unroll_disable*/
      for (int k = 1; k <= 16; k++) begin
        if (full || k == 1) begin
          check(lane_reg(l, DFE_TAP + 4 * (k - 1)), 32'h0, 32'hffff_ffff, "DFE_TAP reset");
          check(lane_reg(l, PRE_TAP + 4 * (k - 1)), 32'h0, 32'hffff_ffff, "PRE_TAP reset");
        end
      end
    end

    // unmapped addresses
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      read(UNMAPPED[i], data, 1);
      write(UNMAPPED[i], 32'h0000_0001, 1);
    end

    // field widths, sign extension, read-only and write-1-to-clear bits
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      apb.access(1'b1, FIELD_ADDRESS[i], FIELD_WRITTEN[i], data, error, done);
      if (!done || (FIELD_ADDRESS[i] != ID && error)) begin
        fail($sformatf("write to 0x%04h: done %0b pslverr %0b", FIELD_ADDRESS[i], done, error));
      end
      snoop(FIELD_ADDRESS[i], FIELD_WRITTEN[i]);
      check(FIELD_ADDRESS[i], FIELD_READ[i], 32'hffff_ffff, "field after a write");
    end
    write(lane_reg(2, CAP_ADDR), 32'h0);
    write(port_reg(1, DSK_DELAY), 32'hffff_ffff);
    read(port_reg(1, DSK_DELAY), data);
    if (data !== 32'h7f7f_7f7f && data !== 32'h6060_6060) begin
      fail($sformatf("DSK_DELAY reads %08h after a write of all ones", data));
    end
    write(port_reg(1, DSK_DELAY), 32'h0);
    check(port_reg(1, DSK_STATUS), 32'h0, 32'hffff_ffff, "DSK_STATUS without manual");
    apb.access(1'b1, lane_reg(4, DFE_TAP), 32'h0000_0011, data, error, done);
    check(lane_reg(4, DFE_TAP), 32'h0, 32'hffff_ffff, "DFE_TAP1 after a write");
    apb.access(1'b1, port_reg(0, DSK_STATUS), 32'h1111_1111, data, error, done);
    write(lane_reg(4, LANE_STATUS), 32'hffff_ffff);
    write(FIFO_STATUS, 32'hffff_ffff);
    write(port_reg(0, SEQ_STATUS), 32'hffff_ffff);
    sweep(32'h0, 32'h0, 32'h0, 32'h0, "after writes to status registers");

    // each lane and port decodes its own registers
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      write(lane_reg(l, LANE_CTRL), lane_pattern(l));
      write(lane_reg(l, FFE_TAP), 32'(12'h111 * (l + 1)));
      write(lane_reg(l, PRE_TAP + 4), 32'(8'h11 * (l + 1)));
    end
    write(port_reg(0, DSK_DELAY), 32'h0102_0304);
    write(port_reg(1, DSK_DELAY), 32'h1112_1314);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      logic [7:0] tap;
      logic [11:0] coefficient;
      tap = 8'(8'h11 * (l + 1));
      coefficient = 12'(12'h111 * (l + 1));
      check(lane_reg(l, LANE_CTRL), lane_pattern(l), 32'hffff_ffff, "LANE_CTRL of each lane");
      check(lane_reg(l, FFE_TAP), {{20{coefficient[11]}}, coefficient}, 32'hffff_ffff, "FFE_TAP0 of each lane");
      check(lane_reg(l, PRE_TAP + 4), {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP2 of each lane");
    end
    check(port_reg(0, DSK_DELAY), 32'h0102_0304, 32'hffff_ffff, "DSK_DELAY of port 0");
    check(port_reg(1, DSK_DELAY), 32'h1112_1314, 32'hffff_ffff, "DSK_DELAY of port 1");

    // sequencer commands; the lanes run on zeros meanwhile
    rx_monitor.set_state(0, RX_ANY, 0);
    rx_monitor.set_state(1, RX_ANY, 0);
    expect_command(1, FREEZE, IDLE, 1);
    expect_command(1, ARM_DATA, IDLE, 1);
    expect_command(0, FREEZE, IDLE, 1);
    expect_command(0, ARM_DATA, IDLE, 1);
    command(0, FREEZE);
    write(port_reg(0, SEQ_STATUS), 32'hffff_fff7);
    check(port_reg(0, SEQ_STATUS), CMD_ERR, SEQ_MASK, "cmd_err kept without bit 3");
    write(port_reg(0, SEQ_STATUS), CMD_ERR);
    check(port_reg(0, SEQ_STATUS), 32'h0, SEQ_MASK, "cmd_err cleared");
    expect_command(0, START, TRAIN, 0);
    expect_command(0, START, TRAIN, 1);
    expect_command(0, ARM_DATA, TRAIN, 1);
    expect_command(0, FORCE_DATA, DATA, 0);
    check(port_reg(0, SEQ_STATUS), seq_state(DATA, 15), SEQ_MASK, "SEQ_STATUS after FORCE_DATA");
    expect_command(0, FREEZE, DATA, 1);
    expect_command(0, START, DATA, 1);
    expect_command(0, ARM_DATA, DATA, 1);
    expect_command(0, RESTART, TRAIN, 0);
    check(port_reg(0, SEQ_STATUS), seq_state(TRAIN, 0), SEQ_MASK, "SEQ_STATUS after RESTART");
    command(0, START | FORCE_DATA);
    check(port_reg(0, SEQ_STATUS), DATA, 32'h0000_0007, "START and FORCE_DATA in TRAIN");
    command(0, RESTART | FORCE_DATA);
    check(port_reg(0, SEQ_STATUS), TRAIN, 32'h0000_0007, "RESTART and FORCE_DATA in DATA");
    command(1, FREEZE | START);
    check(port_reg(1, SEQ_STATUS), TRAIN, 32'h0000_0007, "FREEZE and START in IDLE");
    expect_command(1, START, TRAIN, 1);
    expect_command(1, ARM_DATA, TRAIN, 1);
    expect_command(1, FORCE_DATA, DATA, 0);
    expect_command(1, FREEZE, DATA, 1);
    expect_command(1, ARM_DATA, DATA, 1);
    command(1, RESTART | START);
    check(port_reg(1, SEQ_STATUS), TRAIN, 32'h0000_0007, "RESTART and START in DATA");
    write(port_reg(0, SEQ_STATUS), CMD_ERR);
    write(port_reg(1, SEQ_STATUS), CMD_ERR);
    check(port_reg(1, SEQ_STATUS), seq_state(TRAIN, 0), SEQ_MASK, "SEQ_STATUS before ARM_APPLY");
    command(1, ARM_APPLY);
    check(port_reg(1, SEQ_STATUS), seq_state(TRAIN, 0) | APPLY_ARMED, SEQ_MASK, "SEQ_STATUS after ARM_APPLY");
    command(1, ARM_APPLY);
    check(port_reg(1, SEQ_STATUS), seq_state(TRAIN, 0) | APPLY_ARMED | CMD_ERR, SEQ_MASK,
          "SEQ_STATUS after a second ARM_APPLY");
    write(port_reg(1, SEQ_STATUS), CMD_ERR);
    tx_monitor.arm(1);
    tx_monitor.leave_case(0);
    tx_monitor.leave_case(1);

    // the workload with manual deskew at the ends of the range
    configure_lanes();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      write(lane_reg(l, LANE_CTRL), params[2]);
    end
    rx_monitor.use_reference(1);
    delays[0] = 32'h5a02_0060;
    delays[1] = 32'h5c04_7f01;
    write(port_reg(0, DSK_DELAY), delays[0]);
    write(port_reg(1, DSK_DELAY), delays[1]);
    write(port_reg(0, DSK_CTRL), 32'h1);
    write(port_reg(1, DSK_CTRL), 32'h1);
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      int value;
      value = int'(delays[l/4][8*(l%4) +: 7]);
      rx_monitor.set_delay(l, value > 96 ? 96 : value);
    end
    rx_monitor.delay_settled();

    // Pair A of port 0 has the largest delay, by more than the row offset of
    // two cycles, so it alone decides when the port turns valid. The stream
    // runs before FORCE_DATA, so that the symbols around the switch are not
    // all zero.
    rx_driver.start();
    wait_line(200);
    force_data(0);
    force_data(1);
    sweep(seq_state(DATA, 15), seq_state(DATA, 15) | APPLY_ARMED, LANE_DATA, LANE_DATA, "with manual delays");
    tx_driver.run(0, 12, 600, 0);
    tx_driver.run(1, 12, 600, 10);
    wait_line(3000);

    // A change takes effect at once. With the two sets here and the startup
    // cases every lane meets delays of 0, 1 and 2 modulo 3, so that each
    // takes every offset within a buffer word.
    changed[0] = 32'h0001_005f;
    changed[1] = 32'h605f_5e5f;
    rx_monitor.delay_changing();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      rx_monitor.set_delay(l, int'(changed[l/4][8*(l%4) +: 7]));
    end
    write(port_reg(0, DSK_DELAY), changed[0]);
    write(port_reg(1, DSK_DELAY), changed[1]);
    wait_dsp(40);
    rx_monitor.delay_settled();
    sweep(seq_state(DATA, 15), seq_state(DATA, 15), LANE_DATA, LANE_DATA, "after a change of delays");
    wait_line(5000);
    rx_monitor.delay_changing();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      rx_monitor.set_delay(l, 0);
    end
    write(port_reg(0, DSK_CTRL), 32'h0);
    write(port_reg(1, DSK_CTRL), 32'h0);
    wait_dsp(40);
    rx_monitor.delay_settled();
    sweep(seq_state(DATA, 15), seq_state(DATA, 15), LANE_DATA, LANE_DATA, "after manual off");
    check(port_reg(1, DSK_DELAY), changed[1], 32'hffff_ffff, "DSK_DELAY kept");
    wait_line(6000);

    // RX FIFO overflow while dsp_clk runs slower than the AFE
    stop_traffic();
    rx_monitor.suspend();
    rx_monitor.set_state(0, RX_ANY, 0);
    rx_monitor.set_state(1, RX_ANY, 0);
    dsp_half_ps = 700;
    #300;
    dsp_half_ps = 588;
    #300;
    check(FIFO_STATUS, 32'h1, 32'hffff_ffff, "FIFO_STATUS after an overflow");
    write(FIFO_STATUS, 32'hffff_fffe);
    check(FIFO_STATUS, 32'h1, 32'hffff_ffff, "rx_overflow after a write of 0");
    write(FIFO_STATUS, 32'h1);
    check(FIFO_STATUS, 32'h0, 32'hffff_ffff, "rx_overflow cleared");

    // in test mode the resets pass straight through their synchronizers
    test_mode = 1'b1;
    check(lane_reg(5, LANE_CTRL), params[2], 32'hffff_ffff, "LANE_CTRL in test mode");
    test_mode = 1'b0;
    minimum_checks = 2500;
  endtask

  // resets and register accesses that meet a stopped clock

  // dsp_clk edge after an AFE reset, asserted while its own clock is stopped,
  // from which pcs_rx_valid (the specification's bound) and pcs_tx_ready are 0
  localparam int RX_VALID_OFF_EDGE = 12;
  localparam int TX_READY_OFF_EDGE = 4;
  localparam int STOPPED_EDGES = 160;
  localparam int PHASES = 6;
  localparam int STOP_STEPS = 46;

  int rx_off_latest;
  int tx_off_latest;
  logic [7:0] tap_value [8][16];

  // all four resets together, which leaves the design as after power-up; the
  // monitors do not follow stopped clocks, so they are switched off
  task automatic reset_everything();
    tx_driver.halt(0);
    tx_driver.halt(1);
    rx_monitor.suspend();
    rx_monitor.enabled = 0;
    tx_monitor.enabled = 0;
    set_reset("apb", 1'b0);
    set_reset("afe_rx", 1'b0);
    set_reset("afe_tx", 1'b0);
    set_reset("dsp", 1'b0);
    #300;
    set_reset("apb", 1'b1);
    set_reset("afe_rx", 1'b1);
    set_reset("afe_tx", 1'b1);
    set_reset("dsp", 1'b1);
    wait_dsp(64);
    rx_driver.start();
  endtask

  // a falling edge of an AFE clock that lies phase_ps to phase_ps + 100 ps
  // after a rising edge of dsp_clk, and 2 ps beyond it
  task automatic afe_fall_at_phase(input bit transmit, input int phase_ps);
    forever begin
      real now;
      real phase;
      if (transmit) begin
        @(negedge afe_tx_clk);
      end else begin
        @(negedge afe_rx_clk);
      end
      now = $realtime;
      phase = now * 1000.0 - real'(rx_monitor.dsp_ps[rx_monitor.dsp_count]);
      if (phase >= real'(phase_ps) && phase < real'(phase_ps) + 100.0) begin
        break;
      end
    end
    #0.002;
  endtask

  task automatic wait_valid(input string what);
    int limit;
    limit = 0;
    while (pcs_rx_valid != 2'b11 && limit < 400) begin
      @(negedge dsp_clk);
      limit++;
    end
    if (pcs_rx_valid != 2'b11) begin
      fail($sformatf("pcs_rx_valid is %b %s", pcs_rx_valid, what));
    end
  endtask

  task automatic afe_rx_stopped(input int phase_ps);
    int last_valid;
    int ready_low;

    command(0, FORCE_DATA);
    command(1, FORCE_DATA);
    wait_valid("in data mode before afe_rx_rst_n");

    afe_fall_at_phase(0, phase_ps);
    afe_rx_rst_n = 1'b0;
    afe_rx_stop = 1;
    last_valid = 0;
    ready_low = 0;
    /*verilator unroll_disable*/
    for (int edge_number = 1; edge_number <= STOPPED_EDGES; edge_number++) begin
      @(posedge dsp_clk);
      @(negedge dsp_clk);
      if (pcs_rx_valid != 2'b00) begin
        last_valid = edge_number;
      end
      if (pcs_tx_ready != 2'b11) begin
        ready_low++;
      end
    end
    if (last_valid >= RX_VALID_OFF_EDGE) begin
      fail($sformatf("pcs_rx_valid 1 on edge %0d of afe_rx_rst_n with afe_rx_clk stopped (phase %0d ps), 0 from edge %0d",
                     last_valid, phase_ps, RX_VALID_OFF_EDGE));
    end
    rx_off_latest = last_valid + 1 > rx_off_latest ? last_valid + 1 : rx_off_latest;
    if (ready_low > 0) begin
      fail($sformatf("pcs_tx_ready fell in %0d cycles of afe_rx_rst_n", ready_low));
    end
    check(port_reg(0, SEQ_STATUS), seq_state(TRAIN, 0), SEQ_MASK, "port 0 in afe_rx_rst_n with afe_rx_clk stopped");
    check(port_reg(1, SEQ_STATUS), seq_state(TRAIN, 0), SEQ_MASK, "port 1 in afe_rx_rst_n with afe_rx_clk stopped");

    afe_rx_stop = 0;
    wait_dsp(16);
    set_reset("afe_rx", 1'b1);
    wait_dsp(64);
  endtask

  task automatic afe_tx_stopped(input int phase_ps);
    logic [1:0] ready_before;
    int last_ready;
    int late_transfers;
    int last_transfer;
    bit midscale_done;

    afe_fall_at_phase(1, phase_ps);
    afe_tx_rst_n = 1'b0;
    afe_tx_stop = 1;
    ready_before = pcs_tx_ready;
    last_ready = 0;
    late_transfers = 0;
    last_transfer = 0;
    /*verilator unroll_disable*/
    for (int edge_number = 1; edge_number <= STOPPED_EDGES; edge_number++) begin
      @(posedge dsp_clk);
      if (edge_number > TX_READY_OFF_EDGE && (pcs_tx_valid & ready_before) != 2'b00) begin
        late_transfers++;
        last_transfer = edge_number;
      end
      @(negedge dsp_clk);
      ready_before = pcs_tx_ready;
      if (pcs_tx_ready != 2'b00) begin
        last_ready = edge_number;
      end
    end
    if (last_ready >= TX_READY_OFF_EDGE) begin
      fail($sformatf("pcs_tx_ready 1 on edge %0d of afe_tx_rst_n with afe_tx_clk stopped (phase %0d ps), 0 from edge %0d",
                     last_ready, phase_ps, TX_READY_OFF_EDGE));
    end
    if (late_transfers > 0) begin
      fail($sformatf("%0d transfers taken after edge %0d of afe_tx_rst_n with afe_tx_clk stopped, the last on edge %0d",
                     late_transfers, TX_READY_OFF_EDGE, last_transfer));
    end
    tx_off_latest = last_ready + 1 > tx_off_latest ? last_ready + 1 : tx_off_latest;

    // no word taken before the reset may reach the AFE once its clock runs
    midscale_done = 0;
    fork
      begin
        afe_tx_stop = 0;
        wait_dsp(20);
        if (pcs_tx_ready != 2'b00) begin
          fail($sformatf("pcs_tx_ready is %b in afe_tx_rst_n once afe_tx_clk runs again", pcs_tx_ready));
        end
        set_reset("afe_tx", 1'b1);
        wait_ready("after afe_tx_rst_n with afe_tx_clk stopped");
        wait_dsp(9);
        midscale_done = 1;
      end
      begin
        @(posedge afe_tx_clk);
        while (!midscale_done) begin
          @(negedge afe_tx_clk);
          if (afe_tx_data != '0) begin
            fail($sformatf("afe_tx_data %020h after afe_tx_rst_n with afe_tx_clk stopped, midscale expected",
                           afe_tx_data));
            break;
          end
        end
      end
    join
    wait_dsp(64);
  endtask

  task automatic dsp_stopped(input int delay_ps, input int wait_ns);
    logic [31:0] data;
    logic error;
    bit done;

    tx_driver.gap_percent[0] = 0;
    tx_driver.gap_percent[1] = 0;
    command(0, FORCE_DATA);
    command(1, FORCE_DATA);
    wait_valid("in data mode before dsp_rst_n");
    wait_dsp(100);

    @(negedge dsp_clk);
    dsp_stop = 1;
    #(real'(delay_ps) / 1000.0);
    dsp_rst_n = 1'b0;
    #(real'(wait_ns));
    fork
      begin
        apb.access(1'b0, FIFO_STATUS, 32'h0, data, error, done);
        if (!done || !error || apb.response_waits > 4) begin
          fail($sformatf("FIFO_STATUS read %0d ns into dsp_rst_n, dsp_clk stopped: done %0b pslverr %0b, %0d wait states",
                         wait_ns, done, error, apb.response_waits));
        end
        apb.access(1'b0, ID, 32'h0, data, error, done);
        if (!done || error || data !== ID_VALUE) begin
          fail($sformatf("ID read with dsp_clk stopped in dsp_rst_n: done %0b pslverr %0b data %08h", done, error,
                         data));
        end
        apb.access(1'b1, port_reg(1, DSK_DELAY), 32'h1111_1111, data, error, done);
        if (!done || !error || apb.response_waits > 4) begin
          fail($sformatf("DSK_DELAY write with dsp_clk stopped in dsp_rst_n: done %0b pslverr %0b after %0d wait states",
                         done, error, apb.response_waits));
        end
        apb.access(1'b0, lane_reg(5, LANE_CTRL), 32'h0, data, error, done);
        if (!done || !error || apb.response_waits > 4) begin
          fail($sformatf("LANE_CTRL read with dsp_clk stopped in dsp_rst_n: done %0b pslverr %0b after %0d wait states",
                         done, error, apb.response_waits));
        end
      end
      begin
        #400;
        dsp_stop = 0;
        @(posedge dsp_clk);
        @(negedge dsp_clk);
        if (pcs_tx_ready != 2'b00) begin
          fail($sformatf("pcs_tx_ready is %b after the first dsp_clk edge in dsp_rst_n", pcs_tx_ready));
        end
        repeat (11) @(posedge dsp_clk);
        @(negedge dsp_clk);
        if (pcs_rx_valid != 2'b00) begin
          fail($sformatf("pcs_rx_valid is %b on the twelfth dsp_clk edge in dsp_rst_n", pcs_rx_valid));
        end
      end
    join

    wait_dsp(20);
    set_reset("dsp", 1'b1);
    wait_ready("after dsp_rst_n with dsp_clk stopped");
    check(FIFO_STATUS, 32'h0, 32'hffff_ffff, "FIFO_STATUS after dsp_rst_n with dsp_clk stopped");
    check(port_reg(0, SEQ_STATUS), seq_state(IDLE, 0), SEQ_MASK, "port 0 after dsp_rst_n with dsp_clk stopped");
    check(port_reg(1, SEQ_STATUS), seq_state(IDLE, 0), SEQ_MASK, "port 1 after dsp_rst_n with dsp_clk stopped");
    tx_driver.gap_percent[0] = 88;
    tx_driver.gap_percent[1] = 88;
  endtask

  // Each AFE reset is asserted on a falling edge of its own clock, which then
  // stays low, at phases one sixth of a dsp_clk period apart. The neighbor
  // offers about one cycle in eight, so only the reset can lower pcs_tx_ready.
  task automatic test_reset_stopped_clock();
    reset_everything();
    tx_driver.run(0, 0, XFERS, 88);
    tx_driver.run(1, 0, XFERS, 88);
    wait_dsp(200);

    rx_off_latest = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < PHASES; i++) begin
      afe_rx_stopped(i * 2 * dsp_half_ps / PHASES);
    end
    info($sformatf("afe_rx_rst_n with afe_rx_clk stopped: pcs_rx_valid 0 from dsp_clk edge %0d at the latest",
                   rx_off_latest));

    tx_off_latest = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < PHASES; i++) begin
      afe_tx_stopped(i * 2 * dsp_half_ps / PHASES);
    end
    info($sformatf("afe_tx_rst_n with afe_tx_clk stopped: pcs_tx_ready 0 from dsp_clk edge %0d at the latest",
                   tx_off_latest));

    dsp_stopped(2, 20);
    dsp_stopped(500, 40);
    dsp_stopped(1000, 60);
    tx_driver.halt(0);
    tx_driver.halt(1);
  endtask

  function automatic logic [31:0] tap_word(input logic [7:0] value);
    return {{24{value[7]}}, value};
  endfunction

  // An access is cut by apb_presetn while dsp_clk is stopped, at step dsp_clk
  // periods after it began, and a new access follows the reset: kind 0 a read
  // after a read, 1 a write after a read, 2 a read of the tap that the cut
  // write addressed.
  task automatic presetn_trial(input int trial, input int kind, input int step);
    int cut_lane;
    int cut_tap;
    int new_lane;
    int new_tap;
    logic [15:0] cut_address;
    logic [15:0] new_address;
    logic [7:0] written;
    logic [31:0] cut_data;
    logic cut_error;
    bit cut_done;
    logic [31:0] data;
    logic error;
    bit done;
    logic [31:0] after;
    string what;

    cut_lane = trial % 8;
    cut_tap = 1 + (5 * trial) % 16;
    new_lane = kind == 2 ? cut_lane : 7 - trial % 8;
    new_tap = kind == 2 ? cut_tap : 1 + (3 * trial + 7) % 16;
    cut_address = lane_reg(cut_lane, PRE_TAP + 4 * (cut_tap - 1));
    new_address = lane_reg(new_lane, PRE_TAP + 4 * (new_tap - 1));
    written = tap_value[new_lane][new_tap-1] ^ 8'h80;
    if (kind == 2) begin
      what = $sformatf("trial %0d, dsp_clk stopped %0d cycles into the cut write of %08h to 0x%04h", trial, step + 1,
                       tap_word(written), cut_address);
    end else begin
      what = $sformatf("trial %0d, dsp_clk stopped %0d cycles into the cut read of 0x%04h", trial, step + 1,
                       cut_address);
    end

    // afe_rx_clk stops one cycle ahead of dsp_clk, so the RX FIFO cannot fill;
    // the cut access must raise apb_psel, which an access that follows
    // another at once keeps high
    repeat (2) @(negedge apb_clk);
    fork
      begin
        apb.access(kind == 2, cut_address, tap_word(written), cut_data, cut_error, cut_done);
      end
      begin
        @(posedge apb_psel);
        #(real'(step * 2 * dsp_half_ps) / 1000.0);
        afe_rx_stop = 1;
        #(real'(2 * dsp_half_ps) / 1000.0);
        dsp_stop = 1;
        #(real'(20 + 10 * (trial % 4)));
        set_reset("apb", 1'b0);
      end
    join
    if (cut_done && (cut_error || (kind != 2 && cut_data !== tap_word(tap_value[cut_lane][cut_tap-1])))) begin
      fail($sformatf("%s: it completed before apb_presetn with pslverr %0b and data %08h", what, cut_error,
                     cut_data));
    end

    repeat (2 + trial % 4) @(negedge apb_clk);
    #0.002;
    apb_presetn = 1'b1;
    repeat (trial % 3) @(negedge apb_clk);
    fork
      begin
        apb.access(kind == 1, new_address, kind == 1 ? tap_word(written) : 32'h0, data, error, done, 1);
      end
      begin
        #(real'(30 + 10 * (trial % 6)));
        dsp_stop = 0;
        afe_rx_stop = 0;
      end
    join

    if (!done || error) begin
      fail($sformatf("%s: the access to 0x%04h after apb_presetn ended with done %0b pslverr %0b", what, new_address,
                     done, error));
    end
    read(new_address, after);
    if (kind == 0 && done && data !== tap_word(tap_value[new_lane][new_tap-1])) begin
      fail($sformatf("%s: the read of 0x%04h after apb_presetn returned %08h, the tap holds %08h", what, new_address,
                     data, after));
    end
    if (kind == 1 && done && after !== tap_word(written)) begin
      fail($sformatf("%s: the write of %08h to 0x%04h after apb_presetn completed, the tap holds %08h", what,
                     tap_word(written), new_address, after));
    end
    if (kind == 2 && done && (data !== after || (after !== tap_word(tap_value[cut_lane][cut_tap-1])
                                                  && after !== tap_word(written)))) begin
      fail($sformatf("%s: the read after apb_presetn returned %08h, the tap then held %08h, %08h before", what, data,
                     after, tap_word(tap_value[cut_lane][cut_tap-1])));
    end
    tap_value[new_lane][new_tap-1] = after[7:0];
  endtask

  // Every precoder tap holds its own value, so that an answer given to the
  // wrong access shows. Writes invert bit 7, which keeps the values apart.
  task automatic test_presetn_waiting();
    reset_everything();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        tap_value[l][k] = 8'(((16 * l + k) * 37 + 11) % 128);
        write(lane_reg(l, PRE_TAP + 4 * k), tap_word(tap_value[l][k]));
      end
    end

    /*verilator unroll_disable*/
    for (int trial = 0; trial < 3 * STOP_STEPS; trial++) begin
      presetn_trial(trial, trial % 3, trial / 3);
    end

    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        check(lane_reg(l, PRE_TAP + 4 * k), tap_word(tap_value[l][k]), 32'hffff_ffff, "PRE_TAP at the end");
      end
    end
    check(FIFO_STATUS, 32'h0, 32'hffff_ffff, "FIFO_STATUS at the end");
  endtask

  // dsp_clk stops on one of the first ONCE_STOPS rises after the cut access
  // raised its request, and runs again on one of ONCE_RETURNS successive
  // edges from the start of the new access's setup phase
  localparam int ONCE_STOPS = 16;
  localparam int ONCE_RETURNS = 52;
  localparam int ONCE_WORDS = 64;

  // further reads cut while dsp_clk stays stopped
  localparam int ONCE_MORE_CUTS = 2;
  localparam int ONCE_CUT_WAIT = 4;
  localparam int ONCE_RETURN_STRIDE = 4;

  logic [31:0] captured_low [ONCE_WORDS + 1];

  // A read of SEQ_STATUS is cut by apb_presetn while dsp_clk is stopped, and
  // the access that follows the reset leaves a trace when it is performed
  // twice: kind 0 reads CAP_DATA_LO of lane 4, which moves CAP_ADDR on, and
  // kind 1 writes ARM_APPLY to port 0, which sets cmd_err when it finds the
  // apply already armed.
  task automatic once_trial(input int kind, input int more_cuts, input int stop, input int step, input int index,
                            output string outcome);
    int word;
    logic [15:0] new_address;
    logic [31:0] cut_data;
    logic cut_error;
    bit cut_done;
    logic [31:0] data;
    logic error;
    bit done;
    logic [31:0] after;
    string what;

    word = index % ONCE_WORDS;
    new_address = kind == 0 ? lane_reg(4, CAP_DATA_LO) : port_reg(0, SEQ_CTRL);
    what = $sformatf("%s, dsp_clk stopped %0d rises after the cut request and back %0d periods into the new access",
                     kind == 0 ? $sformatf("CAP_DATA_LO read of lane 4 word %0d", word) : "ARM_APPLY of port 0",
                     stop, step);
    if (more_cuts > 0) begin
      what = $sformatf("%s, %0d more reads cut", what, more_cuts);
    end
    if (kind == 0) begin
      write(lane_reg(4, CAP_ADDR), 32'(word));
    end

    // the request rises on the second apb_clk edge of the cut read, and
    // afe_rx_clk stops there, so the RX FIFO cannot fill
    repeat (2) @(negedge apb_clk);
    fork
      begin
        apb.access(1'b0, port_reg(1, SEQ_STATUS), 32'h0, cut_data, cut_error, cut_done);
      end
      begin
        @(posedge apb_psel);
        repeat (2) @(posedge apb_clk);
        afe_rx_stop = 1;
        repeat (stop) @(posedge dsp_clk);
        dsp_stop = 1;
        set_reset("apb", 1'b0);
      end
    join
    if (cut_done && (cut_error || (cut_data & SEQ_MASK) !== 32'h0)) begin
      fail($sformatf("%s: the cut read completed before apb_presetn with pslverr %0b and data %08h", what,
                     cut_error, cut_data));
    end

    repeat (3) @(negedge apb_clk);
    #0.002;
    apb_presetn = 1'b1;
    repeat (3) @(negedge apb_clk);

    // more cut reads, ports 0 and 1 in turn
    /*verilator unroll_disable*/
    for (int cut = 0; cut < more_cuts; cut++) begin
      fork
        begin
          apb.access(1'b0, port_reg(cut % 2, SEQ_STATUS), 32'h0, cut_data, cut_error, cut_done, 1);
        end
        begin
          repeat (ONCE_CUT_WAIT - 1) @(negedge apb_clk);
          set_reset("apb", 1'b0);
        end
      join
      if (cut_done && (cut_error || (cut_data & SEQ_MASK) !== 32'h0)) begin
        fail($sformatf("%s: cut read %0d of port %0d completed with dsp_clk stopped, pslverr %0b and data %08h",
                       what, cut + 2, cut % 2, cut_error, cut_data));
      end
      repeat (3) @(negedge apb_clk);
      #0.002;
      apb_presetn = 1'b1;
      repeat (3) @(negedge apb_clk);
    end

    fork
      begin
        apb.access(kind == 1, new_address, kind == 1 ? ARM_APPLY : 32'h0, data, error, done, 1);
      end
      begin
        #(real'(step * 2 * dsp_half_ps) / 1000.0);
        dsp_stop = 0;
        afe_rx_stop = 0;
      end
    join

    if (kind == 0) begin
      read(lane_reg(4, CAP_ADDR), after);
      if (!done || error) begin
        outcome = "e";
      end else if (after == 32'(word + 2)) begin
        outcome = "2";
      end else if (after == 32'(word)) begin
        outcome = "0";
      end else if (after != 32'(word + 1) || data !== captured_low[word]) begin
        outcome = "x";
      end else begin
        outcome = ".";
      end
      if (outcome != ".") begin
        fail($sformatf("%s: done %0b pslverr %0b, read %08h (word %0d holds %08h, word %0d %08h), CAP_ADDR then %0d",
                       what, done, error, data, word, captured_low[word], word + 1, captured_low[word + 1], after));
      end
    end else begin
      int first;
      read(port_reg(0, SEQ_STATUS), after);
      if (!done || error) begin
        outcome = "e";
      end else if ((after & APPLY_ARMED) == 0) begin
        outcome = "0";
      end else if ((after & CMD_ERR) != 0) begin
        outcome = "2";
      end else begin
        outcome = ".";
      end
      if (outcome != ".") begin
        fail($sformatf("%s: done %0b pslverr %0b, SEQ_STATUS then %08h, apply_armed and no cmd_err expected",
                       what, done, error, after));
      end
      if ((after & CMD_ERR) != 0) begin
        write(port_reg(0, SEQ_STATUS), CMD_ERR);
      end

      // one marked transfer and the apply's own transfers leave the port free
      // for the next ARM_APPLY
      first = tx_driver.next[0];
      if (first + TAPS + 8 >= XFERS) begin
        fail("the transmit driver has no transfers left to clear the apply");
        return;
      end
      tx_driver.extra_mark[0][first] = 1;
      tx_driver.run(0, 0, first + TAPS + 8, 0);
      wait_dsp(TAPS + 40);
      tx_driver.halt(0);
      if (tx_driver.next[0] < first + TAPS + 8) begin
        fail($sformatf("%s: port 0 took %0d of %0d transfers after the trial", what, tx_driver.next[0] - first,
                       TAPS + 8));
      end
    end
  endtask

  // The capture gives lane 4's buffer words of their own, and every trial
  // sets CAP_ADDR first, so that a second read shows in the word returned
  // and in CAP_ADDR.
  task automatic test_presetn_performed_once();
    string map [2][ONCE_MORE_CUTS + 1][ONCE_STOPS];
    int misses [2][ONCE_MORE_CUTS + 1];
    int index;

    reset_everything();
    if (lines == 0) begin
      load_case("workload");
    end
    rx_driver.restart();
    repeat (2) @(negedge afe_rx_clk);
    wait_line(200);
    command(1, CAPTURE);
    poll(port_reg(1, SEQ_STATUS), 32'h0, CAPTURE_BUSY, rx_line + 2000, "capture of port 1");
    check(lane_reg(4, LANE_STATUS), LANE_CAPTURED, LANE_CAPTURING | LANE_CAPTURED, "lane 4 after the capture");
    write(lane_reg(4, CAP_ADDR), 32'h0);
    /*verilator unroll_disable*/
    for (int a = 0; a <= ONCE_WORDS; a++) begin
      read(lane_reg(4, CAP_DATA_LO), captured_low[a]);
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < ONCE_WORDS; a++) begin
      if (captured_low[a] == captured_low[a + 1]) begin
        fail($sformatf("lane 4 capture words %0d and %0d both read %08h", a, a + 1, captured_low[a]));
      end
    end

    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      /*verilator unroll_disable*/
      for (int more_cuts = 0; more_cuts <= ONCE_MORE_CUTS; more_cuts++) begin
        misses[kind][more_cuts] = 0;
        /*verilator unroll_disable*/
        for (int stop = 0; stop < ONCE_STOPS; stop++) begin
          map[kind][more_cuts][stop] = "";
        end
      end
    end

    // with more cut reads only CAP_DATA_LO runs, on every fourth return,
    // offset by the stop, so that the stops together take every return
    index = 0;
    /*verilator unroll_disable*/
    for (int stop = 0; stop < ONCE_STOPS; stop++) begin
      /*verilator unroll_disable*/
      for (int step = 0; step < ONCE_RETURNS; step++) begin
        /*verilator unroll_disable*/
        for (int more_cuts = 0; more_cuts <= ONCE_MORE_CUTS; more_cuts++) begin
          /*verilator unroll_disable*/
          for (int kind = 0; kind < 2; kind++) begin
            string outcome;
            if (more_cuts > 0 && (kind != 0 || step % ONCE_RETURN_STRIDE != stop % ONCE_RETURN_STRIDE)) begin
              continue;
            end
            once_trial(kind, more_cuts, stop, step, index, outcome);
            while (map[kind][more_cuts][stop].len() < step) begin
              map[kind][more_cuts][stop] = {map[kind][more_cuts][stop], " "};
            end
            map[kind][more_cuts][stop] = {map[kind][more_cuts][stop], outcome};
            if (outcome != ".") begin
              misses[kind][more_cuts]++;
            end
            if (kind == 0) begin
              index++;
            end
          end
        end
      end
    end

    // one line a stop, one mark a return: . once, 2 twice, 0 not performed,
    // e pslverr or no completion, x another result, blank not run
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      /*verilator unroll_disable*/
      for (int more_cuts = 0; more_cuts <= ONCE_MORE_CUTS; more_cuts++) begin
        int trials;
        if (kind != 0 && more_cuts > 0) begin
          continue;
        end
        /*verilator unroll_disable*/
        for (int stop = 0; stop < ONCE_STOPS; stop++) begin
          info($sformatf("%s, %0d more cut, stop %2d: %s", kind == 0 ? "CAP_DATA_LO" : "ARM_APPLY", more_cuts, stop,
                         map[kind][more_cuts][stop]));
        end
        trials = more_cuts == 0 ? ONCE_STOPS * ONCE_RETURNS : ONCE_STOPS * ONCE_RETURNS / ONCE_RETURN_STRIDE;
        info($sformatf("%s after apb_presetn and %0d more cut reads: %0d of %0d trials not performed exactly once",
                       kind == 0 ? "CAP_DATA_LO read" : "ARM_APPLY write", more_cuts, misses[kind][more_cuts], trials));
      end
    end
    check(port_reg(0, SEQ_STATUS), 32'h0, CMD_ERR | APPLY_ARMED, "SEQ_STATUS of port 0 at the end");
    check(FIFO_STATUS, 32'h0, 32'hffff_ffff, "FIFO_STATUS at the end");
  endtask

  // The common steps run here, and each test in a process of its own, which
  // keeps every generated coroutine small enough to compile quickly.
  bit test_started;
  bit test_done;

  function automatic bit known_test(input string name);
    return name == "workload" || name == "startup_skew0" || name == "startup_skew96" || name == "startup_limits"
        || name == "tapchange" || name == "one_port" || name == "reset_dsp" || name == "reset_afe_rx"
        || name == "reset_afe_tx_apb" || name == "capture" || name == "restart" || name == "registers";
  endfunction

  // The sign-off takes twelve runs at most, so a test of stopped clocks can
  // also follow another test in its run (+then=NAME), once that test's own
  // checks have ended.
  bit stopped_started;
  bit stopped_done;
  string stopped_test;
  string then_test;

  function automatic bit stopped_clock_test(input string name);
    return name == "reset_stopped_clock" || name == "presetn_waiting" || name == "presetn_performed_once";
  endfunction

  task automatic run_stopped(input string name);
    real now;
    now = $realtime;
    test = name;
    info($sformatf("test %s", test));
    watchdog_us = now / 1000.0 + (name == "presetn_performed_once" ? 1000.0 : 100.0);
    stopped_test = name;
    stopped_started = 1;
    wait (stopped_done);
  endtask

  initial begin
    string name;
    failures = 0;
    printed = 0;
    minimum_checks = 0;
    test_started = 0;
    test_done = 0;
    stopped_started = 0;
    stopped_done = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("then=%s", then_test)) begin
      then_test = "";
    end
    if (stopped_clock_test(test) && then_test == "") begin
      run_stopped(test);
    end else begin
      info($sformatf("test %s", test));
      if (!known_test(test) || (then_test != "" && !stopped_clock_test(then_test))) begin
        fail("unknown test");
        finish_run();
      end
      watchdog_us = test == "capture" ? 700.0 : 150.0;
      name = test == "startup_skew0" || test == "startup_skew96" || test == "startup_limits" || test == "tapchange"
          ? test : "workload";
      load_case(name);
      power_up(test == "workload" ? 24 : 12);
      test_started = 1;
      wait (test_done);
      final_checks();
      finish_monitors(minimum_checks);
      if (test == "workload") begin
        report_figures();
      end
      if (then_test != "") begin
        run_stopped(then_test);
      end
    end
    finish_run();
  end

  initial begin
    wait (test_started);
    if (test == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "startup_skew0") begin
      test_race();
      test_done = 1;
    end
    if (test == "startup_skew96") begin
      test_startup();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "startup_limits") begin
      test_limits();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "tapchange") begin
      test_tapchange();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "one_port") begin
      test_one_port();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "reset_dsp") begin
      test_reset_dsp();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "reset_afe_rx") begin
      test_reset_afe_rx();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "reset_afe_tx_apb") begin
      test_reset_afe_tx_apb();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "capture") begin
      test_capture();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "restart") begin
      test_restart();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin
    wait (stopped_started);
    if (stopped_test == "reset_stopped_clock") begin
      test_reset_stopped_clock();
      stopped_done = 1;
    end
  end

  initial begin
    wait (stopped_started);
    if (stopped_test == "presetn_waiting") begin
      test_presetn_waiting();
      stopped_done = 1;
    end
  end

  initial begin
    wait (stopped_started);
    if (stopped_test == "presetn_performed_once") begin
      test_presetn_performed_once();
      stopped_done = 1;
    end
  end

endmodule
