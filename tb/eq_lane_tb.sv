`timescale 1ns/1ps

module eq_lane_tb;

  localparam int TAPS = 16;
  localparam int NEVER = 32'h7fff_ffff;
  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_0440;

  // lane registers, word addresses
  localparam logic [5:0] LANE_CTRL = 6'h00;
  localparam logic [5:0] LANE_STATUS = 6'h01;
  localparam logic [5:0] FFE_TAP = 6'h08;
  localparam logic [5:0] DFE_TAP = 6'h10;
  localparam logic [5:0] PRE_TAP = 6'h20;
  localparam logic [5:0] CAP_ADDR = 6'h30;
  localparam logic [5:0] CAP_DATA_LO = 6'h31;
  localparam logic [5:0] CAP_DATA_HI = 6'h32;

  // LANE_STATUS fields
  localparam logic [31:0] LOCKED = 32'h01;
  localparam logic [31:0] POSITION = 32'h02;
  localparam logic [31:0] FROZEN = 32'h04;
  localparam logic [31:0] DATA_MODE = 32'h08;
  localparam logic [31:0] CAPTURING = 32'h10;
  localparam logic [31:0] CAPTURED = 32'h20;
  localparam logic [31:0] PARITY_ERR = 32'h40;
  localparam logic [31:0] STATE_MASK = 32'h007f_007f;

  logic dsp_clk;
  logic dsp_rst_n;
  logic [19:0] rx_sample;
  logic rx_sample_valid;
  logic [9:0] tx_dac;
  logic tx_dac_valid;
  logic [11:0] rx_sym;
  logic [2:0] rx_sym_info;
  logic rx_sym_valid;
  logic [3:0] tx_sym;
  logic tx_sym_mark;
  logic tx_sym_valid;
  logic [20:0] ft_sample_in;
  logic [20:0] ft_sample_out;
  logic [10:0] ft_dac_in;
  logic [10:0] ft_dac_out;
  logic [15:0] ft_sym_in;
  logic [15:0] ft_sym_out;
  logic [5:0] ft_txsym_in;
  logic [5:0] ft_txsym_out;
  logic cfg_req;
  logic cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic ctl_run;
  logic ctl_restart;
  logic ctl_freeze;
  logic ctl_data_arm;
  logic [3:0] ctl_target;
  logic ctl_force_data;
  logic ctl_capture_start;
  logic [6:0] ctl_deskew;
  logic ctl_locked;
  logic ctl_frozen;
  logic ctl_data_mode;
  logic ctl_capture_busy;
  logic ctl_marker;
  logic [3:0] ctl_frame;
  logic scan_out;

  eq_lane dut (
    .dsp_clk           (dsp_clk),
    .dsp_rst_n         (dsp_rst_n),
    .rx_sample         (rx_sample),
    .rx_sample_valid   (rx_sample_valid),
    .tx_dac            (tx_dac),
    .tx_dac_valid      (tx_dac_valid),
    .rx_sym            (rx_sym),
    .rx_sym_info       (rx_sym_info),
    .rx_sym_valid      (rx_sym_valid),
    .tx_sym            (tx_sym),
    .tx_sym_mark       (tx_sym_mark),
    .tx_sym_valid      (tx_sym_valid),
    .ft_sample_in      (ft_sample_in),
    .ft_sample_out     (ft_sample_out),
    .ft_dac_in         (ft_dac_in),
    .ft_dac_out        (ft_dac_out),
    .ft_sym_in         (ft_sym_in),
    .ft_sym_out        (ft_sym_out),
    .ft_txsym_in       (ft_txsym_in),
    .ft_txsym_out      (ft_txsym_out),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_err           (cfg_err),
    .cfg_rdata         (cfg_rdata),
    .ctl_run           (ctl_run),
    .ctl_restart       (ctl_restart),
    .ctl_freeze        (ctl_freeze),
    .ctl_data_arm      (ctl_data_arm),
    .ctl_target        (ctl_target),
    .ctl_force_data    (ctl_force_data),
    .ctl_capture_start (ctl_capture_start),
    .ctl_deskew        (ctl_deskew),
    .ctl_locked        (ctl_locked),
    .ctl_frozen        (ctl_frozen),
    .ctl_data_mode     (ctl_data_mode),
    .ctl_capture_busy  (ctl_capture_busy),
    .ctl_marker        (ctl_marker),
    .ctl_frame         (ctl_frame),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (1'b0),
    .scan_out          (scan_out)
  );

  lane_rx_model rx ();

  lane_tx_model #(
    .TAPS (TAPS)
  ) tx ();

  // dsp_clk of 1.176 ns, first rising edge at 1 ns; inputs change on the
  // falling edge and outputs are sampled there
  initial begin
    dsp_clk = 1'b0;
    #1.000;
    forever begin
      dsp_clk = 1'b1;
      #0.588;
      dsp_clk = 1'b0;
      #0.588;
    end
  end

  // results

  int failures;
  int printed;
  string test;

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
    total = failures + rx.failures + tx.failures;
    info($sformatf("%0d symbols and %0d DAC words checked, %0d register accesses answered within %0d cycles",
                   rx.checked, tx.checked, accesses, longest_answer));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", total);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > 280000.0) begin
        fail("watchdog at 280 us");
        finish_run();
      end
    end
  end

  // edge count; the driver below acts on the falling edges in between
  int edges;

  initial begin
    edges = 0;
  end

  always @(posedge dsp_clk) begin
    edges++;
  end

  // register master: one request at a time, answered within four cycles
  bit cfg_pending;
  bit cfg_done;
  bit cfg_waiting;
  logic cfg_request_write;
  logic [5:0] cfg_request_address;
  logic [31:0] cfg_request_data;
  int cfg_request_edge;
  logic [31:0] cfg_result;
  logic cfg_result_error;
  bit cfg_answered;
  int accesses;
  int longest_answer;

  // feedthrough inputs by edge
  logic [53:0] ft_in [4];
  int ft_release_edge;
  int ft_reset_edge;

  // resets
  bit reset_level;
  bit reset_applied;
  int release_edge;

  logic [31:0] random_state;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    failures = 0;
    printed = 0;
    cfg_pending = 0;
    cfg_done = 0;
    cfg_waiting = 0;
    cfg_request_write = 1'b0;
    cfg_request_address = '0;
    cfg_request_data = '0;
    cfg_request_edge = 0;
    cfg_result = '0;
    cfg_result_error = 1'b0;
    cfg_answered = 0;
    accesses = 0;
    longest_answer = 0;
    for (int i = 0; i < 4; i++) begin
      ft_in[i] = '0;
    end
    ft_release_edge = 0;
    ft_reset_edge = NEVER;
    reset_level = 1;
    reset_applied = 0;
    release_edge = NEVER;
    random_state = 32'h3c6e_f372;
    dsp_rst_n = 1'b0;
    rx_sample = '0;
    rx_sample_valid = 1'b0;
    tx_sym = '0;
    tx_sym_mark = 1'b0;
    tx_sym_valid = 1'b0;
    ft_sample_in = '0;
    ft_dac_in = '0;
    ft_sym_in = '0;
    ft_txsym_in = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ctl_run = 1'b0;
    ctl_restart = 1'b0;
    ctl_freeze = 1'b0;
    ctl_data_arm = 1'b0;
    ctl_target = '0;
    ctl_force_data = 1'b0;
    ctl_capture_start = 1'b0;
    ctl_deskew = '0;
  end

  // feedthroughs carry their input two edges later; in reset the valid
  // bits are 0
  task automatic check_feedthroughs(input int n);
    logic [53:0] out;
    logic [53:0] expected;
    out = {ft_sample_out, ft_dac_out, ft_sym_out, ft_txsym_out};
    expected = ft_in[(n - 1) % 4];
    if (n > ft_reset_edge || n <= ft_release_edge + 1) begin
      if (out[53] || out[32] || out[21] || out[5]) begin
        fail($sformatf("edge %0d: a feedthrough valid bit is 1 in reset", n));
      end
    end else if (n != ft_reset_edge && out != expected) begin
      fail($sformatf("edge %0d: feedthroughs %014h, expected %014h", n, out, expected));
    end
  endtask

  task automatic observe_register_port(input int n);
    if (cfg_ack) begin
      if (!cfg_waiting) begin
        fail($sformatf("edge %0d: cfg_ack with no request outstanding", n));
      end else begin
        int cycles;
        cycles = n - cfg_request_edge + 1;
        longest_answer = cycles > longest_answer ? cycles : longest_answer;
        if (cycles < 1 || cycles > 4) begin
          fail($sformatf("register answer %0d cycles after the request", cycles));
        end
        cfg_result = cfg_rdata;
        cfg_result_error = cfg_err;
        cfg_answered = 1;
        cfg_waiting = 0;
        cfg_done = 1;
      end
    end else if (cfg_waiting && n - cfg_request_edge + 1 > 4) begin
      fail($sformatf("no register answer to the %s of word %02h", cfg_request_write ? "write" : "read",
                     cfg_request_address));
      cfg_result = '0;
      cfg_result_error = 1'b1;
      cfg_answered = 0;
      cfg_waiting = 0;
      cfg_done = 1;
    end
  endtask

  // the one process that drives the lane
  int check_from;

  initial begin
    check_from = NEVER;
  end

  always @(negedge dsp_clk) begin
    int n;
    logic [19:0] pair;
    logic pair_valid;
    logic run;
    logic restart;
    logic freeze;
    logic arm;
    logic [3:0] target;
    logic force_data;
    logic capture_start;
    logic [6:0] deskew;
    logic [3:0] symbol;
    logic mark;
    logic symbol_valid;
    logic [31:0] bits;

    n = edges;

    // outputs of edge n
    if (n >= check_from) begin
      rx.check(n, rx_sym, rx_sym_info, rx_sym_valid, ctl_locked, ctl_frozen, ctl_data_mode, ctl_marker, ctl_frame,
               ctl_capture_busy);
      tx.check(n, tx_dac, tx_dac_valid);
      check_feedthroughs(n);
      observe_register_port(n);
    end

    // inputs for edge n + 1
    if (reset_level != reset_applied) begin
      reset_applied = reset_level;
      dsp_rst_n = !reset_level;
      rx.lane_reset(n + 1, reset_level);
      tx.lane_reset(n + 1, reset_level);
      if (reset_level) begin
        ft_reset_edge = n + 1;
        release_edge = NEVER;
        if (cfg_waiting) begin
          cfg_waiting = 0;
          cfg_answered = 0;
          cfg_result_error = 1'b1;
          cfg_done = 1;
        end
      end else begin
        ft_reset_edge = NEVER;
        ft_release_edge = n + 1;
        release_edge = n + 1;
      end
    end

    rx.drive(n + 1, pair, pair_valid, run, restart, freeze, arm, target, force_data, capture_start, deskew);
    rx_sample = pair;
    rx_sample_valid = pair_valid;
    ctl_run = run;
    ctl_restart = restart;
    ctl_freeze = freeze;
    ctl_data_arm = arm;
    ctl_target = target;
    ctl_force_data = force_data;
    ctl_capture_start = capture_start;
    ctl_deskew = deskew;

    tx.drive(n + 1, symbol, mark, symbol_valid);
    tx_sym = symbol;
    tx_sym_mark = mark;
    tx_sym_valid = symbol_valid;

    bits = random();
    ft_sample_in = {bits[31], 20'(random())};
    ft_dac_in = {bits[30], bits[9:0]};
    ft_sym_in = {bits[29], 15'(random())};
    ft_txsym_in = {bits[28], bits[14:10]};
    ft_in[(n + 1) % 4] = {ft_sample_in, ft_dac_in, ft_sym_in, ft_txsym_in};

    // with no request the other register inputs carry noise
    bits = random();
    cfg_req = 1'b0;
    cfg_we = bits[0];
    cfg_addr = bits[6:1];
    cfg_wdata = random();
    if (cfg_pending && !cfg_waiting) begin
      cfg_pending = 0;
      cfg_req = 1'b1;
      cfg_we = cfg_request_write;
      cfg_addr = cfg_request_address;
      cfg_wdata = cfg_request_data;
      cfg_request_edge = n + 1;
      cfg_waiting = !reset_level;
      accesses++;
      if (reset_level) begin
        cfg_done = 1;
        cfg_answered = 0;
      end
    end
  end

  // register accesses

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic error);
    cfg_request_write = write;
    cfg_request_address = address;
    cfg_request_data = data;
    cfg_done = 0;
    cfg_pending = 1;
    wait (cfg_done);
    cfg_done = 0;
    result = cfg_result;
    error = cfg_result_error;
    if (write && !error && cfg_answered) begin
      snoop(address, data);
    end
  endtask

  // the references follow every tap that the lane took
  task automatic snoop(input logic [5:0] address, input logic [31:0] data);
    if (address[5:3] == 3'b001) begin
      rx.set_ffe(int'(address[2:0]), int'(data));
    end
    if (address[5:4] == 2'b10) begin
      tx.set_shadow(int'(address[3:0]) + 1, int'(data));
    end
  endtask

  task automatic write(input logic [5:0] address, input logic [31:0] data, input bit error = 0);
    logic [31:0] result;
    logic got;
    access(1'b1, address, data, result, got);
    if (got !== error) begin
      fail($sformatf("write of word %02h answered cfg_err %0b, expected %0b", address, got, error));
    end
  endtask

  task automatic read(input logic [5:0] address, output logic [31:0] data, input bit error = 0);
    logic got;
    access(1'b0, address, 32'h0, data, got);
    if (got !== error) begin
      fail($sformatf("read of word %02h answered cfg_err %0b, expected %0b", address, got, error));
    end
  endtask

  task automatic check(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask,
                       input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: word %02h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge dsp_clk);
  endtask

  task automatic wait_line(input int line);
    int limit;
    limit = 0;
    while (rx.line_next < line && limit < 200000) begin
      @(negedge dsp_clk);
      limit++;
    end
  endtask

  // lane state ports by number: locked, frozen, data mode, capture idle
  localparam int PORT_LOCKED = 0;
  localparam int PORT_FROZEN = 1;
  localparam int PORT_DATA = 2;
  localparam int PORT_IDLE = 3;

  function automatic logic lane_port(input int which);
    case (which)
      PORT_LOCKED: return ctl_locked;
      PORT_FROZEN: return ctl_frozen;
      PORT_DATA: return ctl_data_mode;
      default: return !ctl_capture_busy;
    endcase
  endfunction

  task automatic wait_port(input int which, input string what, input int limit);
    int count;
    count = 0;
    while (lane_port(which) !== 1'b1 && count < limit) begin
      @(negedge dsp_clk);
      count++;
    end
    if (lane_port(which) !== 1'b1) begin
      fail($sformatf("%s not seen within %0d cycles", what, limit));
    end
  endtask

  // case

  int params [64];
  logic [7:0] pre_taps [4096];
  logic [7:0] dfe_expect [256];
  int lines;
  int transfers;
  int tap_sets;
  int lane;
  string case_dir;

  task automatic load_case(input string name, input int lane_index);
    int found;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_dir = {case_dir, "/", name, "/"};
    for (int i = 0; i < 64; i++) begin
      params[i] = 0;
    end
    $readmemh({case_dir, "params.hex"}, params, 0, 26);
    lines = params[0];
    transfers = params[1];
    tap_sets = params[18];
    if (lines < 1000 || params[17] != TAPS) begin
      fail($sformatf("case %s is missing or was made for %0d precoder taps", name, params[17]));
      finish_run();
    end
    if (tap_sets > 0) begin
      $readmemh({case_dir, "params.hex"}, params, 0, 26 + tap_sets);
      $readmemh({case_dir, "pre_taps.hex"}, pre_taps, 0, 128 * tap_sets - 1);
    end
    $readmemh({case_dir, "dfe_expect.hex"}, dfe_expect, 0, 8 * TAPS - 1);
    lane = lane_index;
    rx.load(case_dir, lane, lines);
    tx.load(case_dir, lane, transfers);
    info($sformatf("case %s, lane %0d: %0d lines, %0d transfers, %0d tap sets", name, lane, lines, transfers,
                   tap_sets));
  endtask

  // common steps

  task automatic power_up();
    wait_edges(16);
    reset_level = 0;
    wait_edges(3);
    check_from = release_edge;
    wait_edges(4);
  endtask

  task automatic configure();
    if (params[2] != LANE_CTRL_RESET) begin
      write(LANE_CTRL, params[2]);
    end
    for (int k = 0; k < 8; k++) begin
      logic [11:0] reset_value;
      reset_value = k == 2 ? 12'h400 : 12'h000;
      if (params[3+k][11:0] != reset_value) begin
        write(FFE_TAP + 6'(k), params[3+k]);
      end
    end
  endtask

  task automatic write_tap_set(input int set);
    for (int k = 1; k <= TAPS; k++) begin
      logic [7:0] value;
      value = pre_taps[(8 * set + lane) * 16 + k - 1];
      write(PRE_TAP + 6'(k - 1), {{24{value[7]}}, value});
    end
  endtask

  // every tap from a fixed pseudo-random sequence, so that the DAC words
  // come from the bench precoder alone
  task automatic write_tap_pattern(input logic [31:0] seed);
    logic [31:0] state;
    logic [7:0] value;
    state = seed;
    for (int k = 1; k <= TAPS; k++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      value = state[31:24];
      write(PRE_TAP + 6'(k - 1), {{24{value[7]}}, value});
    end
    tx.case_sync = 0;
  endtask

  // FORCE_DATA between two stretches of the stream, so that every symbol
  // after it is data
  task automatic force_data();
    bit was_on;
    was_on = rx.stream_on;
    rx.stream_on = 0;
    wait_edges(16);
    rx.force_request = 1;
    wait_edges(16);
    rx.stream_on = was_on;
  endtask

  task automatic restart();
    bit was_on;
    was_on = rx.stream_on;
    rx.stream_on = 0;
    wait_edges(16);
    rx.restart_request = 1;
    rx.use_case = 0;
    wait_edges(16);
    rx.stream_on = was_on;
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    check(LANE_STATUS, expected | 32'(rx.clamp(rx.deskew_level)) << 16, STATE_MASK, what);
  endtask

  task automatic final_checks(input int minimum_symbols, input int minimum_words);
    rx.stream_on = 0;
    tx.stream_on = 0;
    wait_edges(40);
    check(LANE_STATUS, 32'h0, PARITY_ERR, "parity_err at the end");
    if (rx.checked < minimum_symbols) begin
      fail($sformatf("%0d receive symbols checked, %0d expected", rx.checked, minimum_symbols));
    end
    if (tx.checked < minimum_words) begin
      fail($sformatf("%0d DAC words checked, %0d expected", tx.checked, minimum_words));
    end
  endtask

  // sustained workload with a tap set marked in the stream

  task automatic test_workload();
    configure();
    write_tap_set(0);
    tx.mark_wanted[params[27]] = 1;
    force_data();
    rx.stream_on = 1;
    tx.stream_on = 1;
    wait_edges(200);
    expect_status(DATA_MODE, "in data");
    wait_line(lines + 64);
    final_checks(lines - 100, transfers - 100);
  endtask

  // training from ctl_run to data at a target frame

  task automatic test_startup(input bit early_freeze);
    logic [31:0] trained;
    logic [31:0] data;

    configure();
    rx.deskew_level = 7'(params[19 + lane]);
    rx.adapting = 1;
    if (early_freeze) begin
      rx.freeze_level = 1;
      rx.target_level = 4'(params[13]);
    end
    tx.stream_on = 1;
    if (early_freeze) begin
      // ctl_run in a gap of the stream, so that acquisition starts on a
      // known symbol and the 64 matches follow without a mismatch
      rx.stream_on = 1;
      wait_line(params[11] > 600 ? params[11] - 400 : 200);
      rx.stream_on = 0;
      wait_edges(16);
      rx.run_level = 1;
      wait_edges(16);
      info($sformatf("ctl_run before line %0d", rx.line_next));
      rx.stream_on = 1;
    end else begin
      // ctl_run ahead of zeros, whose decisions the training state does not predict
      rx.lead_in = 200;
      rx.run_level = 1;
      wait_edges(16);
      rx.stream_on = 1;
    end
    wait_port(PORT_LOCKED, "ctl_locked", 2000);
    expect_status(LOCKED, "after lock");
    wait_line(rx.marker_line + 300);
    expect_status(LOCKED | POSITION, "after the marker");

    // freeze
    if (!early_freeze) begin
      rx.freeze_level = 1;
      rx.target_level = 4'(params[13]);
    end
    wait_port(PORT_FROZEN, "ctl_frozen", 6000);
    rx.freeze_level = 0;
    trained = LOCKED | POSITION | FROZEN;
    expect_status(trained, "after the freeze");
    for (int k = 1; k <= 16; k++) begin
      logic [7:0] tap;
      tap = dfe_expect[lane * TAPS + k - 1];
      check(DFE_TAP + 6'(k - 1), {{24{tap[7]}}, tap}, 32'hffff_ffff, "DFE tap after the freeze");
    end

    // switch to data
    rx.arm_level = 1;
    rx.target_level = 4'(params[15]);
    wait_port(PORT_DATA, "ctl_data_mode", 6000);
    rx.arm_level = 0;
    expect_status(trained | DATA_MODE, "in data");
    wait_line(lines + 300);
    read(FFE_TAP + 6'd2, data);
    info($sformatf("FFE_TAP2 after training %03h", data[11:0]));
    final_checks(1000, 10);
  endtask

  // DFE taps into both limits, FFE taps into the upper limit, then restart

  task automatic test_limits();
    logic [7:0] tap;

    configure();
    rx.deskew_level = 7'(params[19 + lane]);
    rx.adapting = 1;
    rx.stream_on = 1;
    tx.stream_on = 1;
    wait_line(400);
    rx.stream_on = 0;
    wait_edges(16);
    rx.run_level = 1;
    wait_edges(16);
    rx.stream_on = 1;

    // pair D of port 0 has a reflection at tap 13 that changes sign at line 2600
    wait_line(2200);
    check(DFE_TAP + 6'd12, 32'hffff_ff80, 32'hffff_ffff, "DFE_TAP13 at its lower limit");
    rx.freeze_level = 1;
    rx.target_level = 4'(params[13]);
    wait_port(PORT_FROZEN, "ctl_frozen", 6000);
    rx.freeze_level = 0;
    for (int k = 1; k <= 16; k++) begin
      tap = dfe_expect[lane * TAPS + k - 1];
      check(DFE_TAP + 6'(k - 1), {{24{tap[7]}}, tap}, 32'hffff_ffff, "DFE tap at the freeze");
    end
    check(DFE_TAP + 6'd12, 32'h0000_007f, 32'hffff_ffff, "DFE_TAP13 at its upper limit");
    rx.arm_level = 1;
    rx.target_level = 4'(params[15]);
    wait_port(PORT_DATA, "ctl_data_mode", 6000);
    rx.arm_level = 0;

    // zero samples in data mode give an error of -128 and a sign of +1, so
    // with mu_ffe at 0 every coefficient climbs to +2047 and stays there
    wait_line(lines + 8);
    write(LANE_CTRL, 32'h0000_0203);
    for (int i = 0; i < 60; i++) begin
      logic [31:0] data;
      read(FFE_TAP, data);
      if (data == 32'h0000_07ff) begin
        break;
      end
      wait_edges(200);
    end
    wait_edges(500);
    for (int k = 0; k < 8; k++) begin
      check(FFE_TAP + 6'(k), 32'h0000_07ff, 32'hffff_ffff, "FFE tap at its limit");
    end

    // a restart clears the training state and keeps the FFE
    rx.run_level = 0;
    restart();
    wait_edges(20);
    expect_status(32'h0, "after a restart");
    check(DFE_TAP + 6'd12, 32'h0, 32'hffff_ffff, "DFE_TAP13 after a restart");
    check(FFE_TAP + 6'd3, 32'h0000_07ff, 32'hffff_ffff, "FFE_TAP3 after a restart");
    wait_edges(300);
    final_checks(1000, 10);
  endtask

  // two tap sets, refused writes during an apply, writes across its end

  task automatic test_tapchange();
    int mark0;
    int mark1;
    logic [7:0] tap;

    configure();
    mark0 = params[27];
    mark1 = params[28];
    write_tap_set(0);
    tx.mark_wanted[mark0] = 1;
    tx.mark_wanted[mark1] = 1;
    force_data();
    rx.stream_on = 1;

    // the stream stops two transfers after the mark, so the lane is applying
    tx.hold_at = mark0 + 2;
    tx.stream_on = 1;
    while (tx.next < mark0 + 2) begin
      wait_edges(1);
    end
    wait_edges(20);
    tap = pre_taps[(8 * 0 + lane) * 16 + 4];
    write(PRE_TAP + 6'd4, 32'h0000_0055, 1);
    check(PRE_TAP + 6'd4, {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP5 after a refused write");
    tx.hold_at = NEVER;
    wait_edges(100);

    // second set, written after the first has been applied
    tx.hold_at = mark1;
    while (tx.next < mark1) begin
      wait_edges(1);
    end
    write_tap_set(1);
    tx.hold_at = NEVER;
    while (tx.next < transfers) begin
      wait_edges(1);
    end
    apply_boundary();
    wait_line(lines + 64);
    final_checks(lines - 100, transfers - 100);
  endtask

  // A PRE_TAPk write is issued on a cycle that moves by one against the
  // transfer that loads tap 1. Each answer must agree with what the tap then
  // holds, and the DAC words after it must follow the taps of the mark.
  task automatic apply_boundary();
    string outcome;
    outcome = "";
    tx.use_case = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int k;
      int mark;
      logic [7:0] old_value;
      logic [7:0] new_value;
      logic [31:0] result;
      logic error;

      k = 1 + (3 * trial) % TAPS;
      old_value = 8'(tx.shadow[k]);
      new_value = old_value ^ 8'(8'h5b + trial);
      mark = tx.next;
      tx.mark_wanted[mark] = 1;
      tx.hold_at = mark + TAPS - 1;
      tx.gap_percent = 0;
      while (tx.next < mark + TAPS - 1) begin
        wait_edges(1);
      end
      wait_edges(12);
      fork
        begin
          wait_edges(trial);
          access(1'b1, PRE_TAP + 6'(k - 1), {{24{new_value[7]}}, new_value}, result, error);
        end
        begin
          wait_edges(6);
          tx.hold_at = mark + TAPS;
        end
      join
      outcome = {outcome, error ? "r" : "a"};
      check(PRE_TAP + 6'(k - 1), error ? {{24{old_value[7]}}, old_value} : {{24{new_value[7]}}, new_value},
            32'hffff_ffff, error ? "PRE_TAP after a refused write" : "PRE_TAP after an accepted write");
      tx.hold_at = NEVER;
      wait_edges(40);
    end
    info($sformatf("writes at the end of an apply, by trial: %s", outcome));
    if (outcome.substr(0, 0) != "r" || outcome.substr(outcome.len() - 1, outcome.len() - 1) != "a") begin
      fail("the writes did not span the end of the apply");
    end
  endtask

  // manual deskew delays across the range, a parity error, a restart

  task automatic test_deskew();
    logic [6:0] delays [10];
    logic [31:0] data;

    delays = '{7'd1, 7'd2, 7'd95, 7'd96, 7'd97, 7'd127, 7'd3, 7'd60, 7'd100, 7'd0};
    configure();
    write_tap_pattern(32'h1234_5678);
    tx.mark_wanted[30] = 1;
    force_data();
    rx.gap_percent = 10;
    rx.stream_on = 1;
    tx.stream_on = 1;
    wait_edges(300);
    for (int i = 0; i < 10; i++) begin
      rx.deskew_level = delays[i];
      wait_edges(12);
      if (delays[i] <= 7'd96) begin
        expect_status(DATA_MODE, $sformatf("with a delay of %0d", delays[i]));
      end
      wait_edges(400);
    end

`ifdef PARITY_FAULT
    // A word with its parity bit inverted sets parity_err, which a write of
    // 0 leaves and a write of 1 clears. The fault needs tb/deskew_fault.sv,
    // which reaches into the macro model, so this part runs only outside
    // the sign-off bench.
    rx.deskew_level = 7'd96;
    wait_edges(200);
    check(LANE_STATUS, 32'h0, PARITY_ERR, "parity_err before the fault");
    deskew_fault_control::scope = "dut";
    deskew_fault_control::reads_left = 3;
    wait_edges(60);
    if (deskew_fault_control::corrupted != 3) begin
      fail($sformatf("%0d words corrupted, 3 expected", deskew_fault_control::corrupted));
    end
    wait_edges(20);
    check(LANE_STATUS, PARITY_ERR, PARITY_ERR, "parity_err after the fault");
    write(LANE_STATUS, 32'hffff_ffbf);
    check(LANE_STATUS, PARITY_ERR, PARITY_ERR, "parity_err after a write of 0");
    wait_edges(100);
    check(LANE_STATUS, PARITY_ERR, PARITY_ERR, "parity_err held");
    write(LANE_STATUS, PARITY_ERR);
    check(LANE_STATUS, 32'h0, PARITY_ERR, "parity_err cleared");
    wait_edges(200);
    info("parity fault: 3 words read with an inverted parity bit");
`endif

    // restart in the stream, then FORCE_DATA again
    restart();
    wait_edges(40);
    expect_status(32'h0, "after a restart");
    wait_edges(200);
    force_data();
    wait_edges(400);
    expect_status(DATA_MODE, "after FORCE_DATA again");
    read(LANE_STATUS, data);
    final_checks(4000, 4000);
  endtask

  // captures in traffic, reads during a capture, the end of a capture

  task automatic read_capture_word(output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read(CAP_DATA_LO, low);
    read(CAP_DATA_HI, high);
    value = {high, low};
  endtask

  task automatic test_capture();
    logic [63:0] value;
    logic [63:0] old_words [256];
    logic [31:0] data;
    int first;
    int wrong;
    int last_write;
    int requested;
    bit seen_done;

    configure();
    tx.case_sync = 0;
    force_data();
    rx.gap_percent = 5;
    rx.stream_on = 1;
    tx.stream_on = 1;
    wait_edges(100);

    // first capture, read back in full
    rx.capture_request = 1;
    wait_edges(4);
    expect_status(DATA_MODE | CAPTURING, "while capturing");
    wait_port(PORT_IDLE, "end of the capture", 2000);
    first = rx.capture_first;
    expect_status(DATA_MODE | CAPTURED, "after a capture");
    write(CAP_ADDR, 32'h0);
    wrong = 0;
    for (int a = 0; a < 256; a++) begin
      read_capture_word(value);
      old_words[a] = value;
      if (value !== rx.capture_word(first, a)) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("capture word %0d reads %016h, expected %016h", a, value, rx.capture_word(first, a)));
        end
      end
    end
    check(CAP_ADDR, 32'h0, 32'hffff_ffff, "CAP_ADDR after 256 reads");

    // second capture, with reads of words that are being written
    write(CAP_ADDR, 32'h0);
    requested = edges;
    rx.capture_request = 1;
    while (rx.capture_edge == NEVER || rx.capture_edge <= requested || rx.capture_first < 0) begin
      wait_edges(1);
    end
    for (int i = 0; i < 24; i++) begin
      int address;
      int written;
      address = i;
      read(CAP_DATA_LO, data);
      written = rx.capture_write_edge(rx.capture_first, address);
      if (data !== rx.capture_word(rx.capture_first, address)[31:0] && data !== old_words[address][31:0]) begin
        fail($sformatf("word %0d read during the capture as %08h, neither old %08h nor new %08h", address, data,
                       old_words[address][31:0], rx.capture_word(rx.capture_first, address)[31:0]));
      end
      if (written < edges - 6 && data !== rx.capture_word(rx.capture_first, address)[31:0]) begin
        fail($sformatf("word %0d reads its old contents after it was written", address));
      end
    end

    // Near the end the status is read back to back: done never shows with
    // busy, and once done shows the last word reads its new contents.
    last_write = NEVER;
    while (rx.capture_first < 0 || rx.capture_write_edge(rx.capture_first, 255) == NEVER
           || rx.capture_write_edge(rx.capture_first, 255) > edges + 30) begin
      wait_edges(1);
    end
    last_write = rx.capture_write_edge(rx.capture_first, 255);
    seen_done = 0;
    while (!seen_done && edges < last_write + 40) begin
      read(LANE_STATUS, data);
      if (data[4] && data[5]) begin
        fail("LANE_STATUS shows capture done while the capture is busy");
      end
      seen_done = data[5];
    end
    if (!seen_done) begin
      fail("capture done never showed");
    end
    write(CAP_ADDR, 32'hff);
    read_capture_word(value);
    if (value !== rx.capture_word(rx.capture_first, 255)) begin
      fail($sformatf("word 255 reads %016h once the capture is done, expected %016h", value,
                     rx.capture_word(rx.capture_first, 255)));
    end
    check(CAP_ADDR, 32'h0, 32'hffff_ffff, "CAP_ADDR wraps after word 255");
    first = rx.capture_first;
    wrong = 0;
    for (int a = 0; a < 256; a += 5) begin
      write(CAP_ADDR, 32'(a));
      read_capture_word(value);
      if (value !== rx.capture_word(first, a)) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("second capture word %0d reads %016h, expected %016h", a, value, rx.capture_word(first, a)));
        end
      end
    end
    final_checks(3000, 3000);
  endtask

  // register map

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] tap;
    logic [11:0] coefficient;

    // reset values
    check(LANE_CTRL, LANE_CTRL_RESET, 32'hffff_ffff, "LANE_CTRL reset");
    check(LANE_STATUS, 32'h0, 32'hffff_ffff, "LANE_STATUS reset");
    check(CAP_ADDR, 32'h0, 32'hffff_ffff, "CAP_ADDR reset");
    for (int k = 0; k < 8; k++) begin
      check(FFE_TAP + 6'(k), k == 2 ? 32'h400 : 32'h0, 32'hffff_ffff, "FFE_TAP reset");
    end
    for (int k = 0; k < 16; k++) begin
      check(DFE_TAP + 6'(k), 32'h0, 32'hffff_ffff, "DFE_TAP reset");
      check(PRE_TAP + 6'(k), 32'h0, 32'hffff_ffff, "PRE_TAP reset");
    end

    // unlisted words answer with an error
    for (int w = 2; w < 8; w++) begin
      read(6'(w), data, 1);
      write(6'(w), 32'hffff_ffff, 1);
    end
    for (int w = 6'h33; w < 64; w++) begin
      read(6'(w), data, 1);
      write(6'(w), 32'hffff_ffff, 1);
    end

    // fields, sign extension, read-only words
    write(LANE_CTRL, 32'hffff_ffff);
    check(LANE_CTRL, 32'h0000_0773, 32'hffff_ffff, "LANE_CTRL after all ones");
    write(LANE_CTRL, 32'h0000_0512);
    check(LANE_CTRL, 32'h0000_0512, 32'hffff_ffff, "LANE_CTRL fields");
    for (int k = 0; k < 8; k++) begin
      coefficient = 12'(12'h9a5 + 12'h111 * k);
      write(FFE_TAP + 6'(k), {20'habcde, coefficient});
      check(FFE_TAP + 6'(k), {{20{coefficient[11]}}, coefficient}, 32'hffff_ffff, "FFE_TAP sign extended");
    end
    write(FFE_TAP, 32'h0000_07ff);
    check(FFE_TAP, 32'h0000_07ff, 32'hffff_ffff, "FFE_TAP0 positive");
    for (int k = 0; k < 16; k++) begin
      tap = 8'(8'h81 + 8'h13 * k);
      write(PRE_TAP + 6'(k), {24'h123456, tap});
    end
    for (int k = 0; k < 16; k++) begin
      tap = 8'(8'h81 + 8'h13 * k);
      check(PRE_TAP + 6'(k), {{24{tap[7]}}, tap}, 32'hffff_ffff, "PRE_TAP sign extended");
    end
    write(DFE_TAP + 6'd3, 32'h0000_0055);
    check(DFE_TAP + 6'd3, 32'h0, 32'hffff_ffff, "DFE_TAP4 after a write");
    write(LANE_STATUS, 32'hffff_ffff);
    check(LANE_STATUS, 32'h0, 32'hffff_ffff, "LANE_STATUS after a write");
    write(CAP_ADDR, 32'hffff_ff5a);
    check(CAP_ADDR, 32'h0000_005a, 32'hffff_ffff, "CAP_ADDR field");
    write(CAP_DATA_HI, 32'h1234_5678);
    write(CAP_DATA_LO, 32'h1234_5678);
    check(CAP_ADDR, 32'h0000_005a, 32'hffff_ffff, "CAP_ADDR after writes to the data words");

    // the pattern in every precoder tap drives the transmit stream
    write(LANE_CTRL, LANE_CTRL_RESET);
    configure();
    write_tap_pattern(32'h0bad_cafe);
    tx.mark_wanted[40] = 1;
    tx.use_case = 0;
    tx.gap_percent = 30;
    tx.stream_on = 1;
    force_data();
    rx.use_case = 0;
    rx.stream_on = 1;
    wait_edges(1500);
    write_tap_pattern(32'h5eed_0001);
    tx.mark_wanted[tx.next + 10] = 1;
    wait_edges(1500);
    final_checks(1000, 1000);
  endtask

  // dsp_rst_n in traffic

  task automatic test_reset();
    logic [31:0] result;
    logic error;

    configure();
    write_tap_pattern(32'h7777_1111);
    tx.mark_wanted[20] = 1;
    tx.use_case = 0;
    force_data();
    rx.stream_on = 1;
    tx.stream_on = 1;
    rx.deskew_level = 7'd30;
    wait_edges(3000);
    write(LANE_CTRL, 32'h0000_0321);

    // a read is outstanding when the reset arrives; its answer is not
    // judged, since the lane is reset under it
    fork
      access(1'b0, CAP_ADDR, 32'h0, result, error);
      begin
        wait_edges(1);
        rx.stream_on = 0;
        tx.stream_on = 0;
        reset_level = 1;
      end
    join
    wait_edges(20);

    // a request in reset is not answered: an answer fails the register port check
    access(1'b0, LANE_CTRL, 32'h0, result, error);
    wait_edges(8);
    reset_level = 0;

    // a read in the first cycle after the lane has registered the release
    wait (release_edge != NEVER);
    access(1'b0, LANE_CTRL, 32'h0, result, error);
    if (error || result !== LANE_CTRL_RESET) begin
      fail($sformatf("first read after the reset: cfg_err %0b LANE_CTRL %08h", error, result));
    end
    check(FFE_TAP + 6'd2, 32'h400, 32'hffff_ffff, "FFE_TAP2 after the reset");
    check(FFE_TAP + 6'd0, 32'h0, 32'hffff_ffff, "FFE_TAP0 after the reset");
    check(PRE_TAP, 32'h0, 32'hffff_ffff, "PRE_TAP1 after the reset");
    expect_status(32'h0, "after the reset");

    // traffic again from the reset state
    rx.use_case = 0;
    force_data();
    rx.stream_on = 1;
    tx.stream_on = 1;
    wait_edges(3000);
    final_checks(3000, 3000);
  endtask

  // The common steps run here and each test in a process of its own.
  bit test_started;
  bit test_done;

  initial begin
    string name;
    test_started = 0;
    test_done = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    info($sformatf("test %s", test));
    case (test)
      "workload": load_case("workload", 1);
      "startup_skew0": load_case("startup_skew0", 0);
      "startup_skew96": load_case("startup_skew96", 1);
      "startup_limits": load_case("startup_limits", 3);
      "tapchange": load_case("tapchange", 5);
      "deskew": load_case("workload", 6);
      "capture": load_case("workload", 4);
      "registers": load_case("workload", 7);
      "reset": load_case("workload", 2);
      default: begin
        fail("unknown test");
        finish_run();
      end
    endcase
    power_up();
    test_started = 1;
    wait (test_done);
    finish_run();
  end

  initial begin
    wait (test_started);
    case (test)
      "workload": test_workload();
      "startup_skew0": test_startup(1);
      "startup_skew96": test_startup(0);
      "startup_limits": test_limits();
      "tapchange": test_tapchange();
      "deskew": test_deskew();
      "capture": test_capture();
      "registers": test_registers();
      "reset": test_reset();
      default: ;
    endcase
    test_done = 1;
  end

endmodule
