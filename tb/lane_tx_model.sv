`timescale 1ns/1ps

module lane_tx_model #(
  parameter int TAPS = 16
);

  localparam int EDGES = 1 << 18;
  localparam int XFERS = 1 << 16;
  localparam int NONE = -1;
  localparam int NEVER = 32'h7fff_ffff;

  // From the edge that takes a symbol into the input register: map 1,
  // precoder 3 and the output register put its DAC word on tx_dac on edge 5.
  localparam int WORD_OUT = 5;

  int failures;
  int printed;

  // case stream of the lane
  logic [4:0] case_symbol [XFERS];
  logic [9:0] case_word [XFERS];
  int case_count;
  bit case_sync;
  int case_disagree;

  // stream control, set by the test
  bit stream_on;
  int next;
  int hold_at;
  int gap_percent;
  bit use_case;
  bit mark_wanted [XFERS];
  int pattern_phase;
  logic [31:0] random_state;

  // transfers taken by the lane
  int taken;
  int take_edge [XFERS];
  logic [9:0] word [XFERS];
  int edge_xfer [EDGES];

  // reference precoder
  int history [TAPS+1];
  int taps_old [TAPS+1];
  int taps_new [TAPS+1];
  int shadow [TAPS+1];
  int symbols;
  int switch_at;
  bit applying;

  int reset_edge;
  int release_edge;
  int checked;

  task automatic fail(input string message);
    failures++;
    if (printed < 40) begin
      printed++;
      $display("BENCH FAIL [%0t] transmit: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int wrap10(input int value);
    logic [9:0] bits;
    bits = value[9:0];
    return int'($signed(bits));
  endfunction

  initial begin
    failures = 0;
    printed = 0;
    case_count = 0;
    case_sync = 0;
    case_disagree = 0;
    stream_on = 0;
    next = 0;
    hold_at = NEVER;
    gap_percent = 0;
    use_case = 1;
    pattern_phase = 0;
    random_state = 32'h5a17_c3e9;
    taken = 0;
    for (int j = 0; j < XFERS; j++) begin
      mark_wanted[j] = 0;
      case_symbol[j] = '0;
      case_word[j] = '0;
    end
    for (int e = 0; e < EDGES; e++) begin
      edge_xfer[e] = NONE;
    end
    reset_edge = NEVER;
    release_edge = 0;
    checked = 0;
    precoder_reset();
  end

  task automatic precoder_reset();
    for (int k = 0; k <= TAPS; k++) begin
      history[k] = 0;
      taps_old[k] = 0;
      taps_new[k] = 0;
      shadow[k] = 0;
    end
    symbols = 0;
    switch_at = 0;
    applying = 0;
    case_sync = 0;
  endtask

  // control from the test

  task automatic load(input string dir, input int lane, input int transfers);
    logic [33:0] symbol_lines [XFERS];
    logic [79:0] word_lines [XFERS];
    $readmemh({dir, "tx_symbols.hex"}, symbol_lines, 0, transfers - 1);
    $readmemh({dir, "tx_expect.hex"}, word_lines, 0, transfers - 1);
    for (int j = 0; j < transfers; j++) begin
      case_symbol[j] = {symbol_lines[j][32 + lane / 4], symbol_lines[j][4*lane +: 4]};
      case_word[j] = word_lines[j][10*lane +: 10];
    end
    case_count = transfers;
    case_sync = 1;
  endtask

  task automatic set_shadow(input int tap, input int value);
    shadow[tap] = int'($signed(value[7:0]));
  endtask

  task automatic lane_reset(input int edge_number, input bit asserted);
    if (asserted) begin
      reset_edge = edge_number;
    end else begin
      release_edge = edge_number;
      reset_edge = NEVER;
      precoder_reset();
    end
  endtask

  function automatic bit pattern_valid();
    pattern_phase += 16;
    if (pattern_phase >= 17) begin
      pattern_phase -= 17;
      if (gap_percent == 0 || int'(random() % 100) >= gap_percent) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // On the marked symbol m the taps start to change, and every output from
  // m + N - 1 on uses only new taps.
  function automatic logic [9:0] precode(input logic [3:0] symbol, input bit mark);
    int level;
    int sum;
    int value;
    if (mark) begin
      for (int k = 1; k <= TAPS; k++) begin
        taps_new[k] = shadow[k];
      end
      switch_at = symbols + TAPS - 1;
      applying = 1;
    end
    if (applying && symbols >= switch_at) begin
      for (int k = 1; k <= TAPS; k++) begin
        taps_old[k] = taps_new[k];
      end
      applying = 0;
    end
    level = (2 * int'(symbol) - 15) * 32;
    sum = 0;
    for (int k = 1; k <= TAPS; k++) begin
      sum += taps_old[k] * history[k];
    end
    value = wrap10(level - (sum >>> 6));
    for (int k = TAPS; k >= 2; k--) begin
      history[k] = history[k-1];
    end
    history[1] = value;
    symbols++;
    return value[9:0];
  endfunction

  // inputs for the next edge

  task automatic drive(input int next_edge, output logic [3:0] symbol, output logic mark, output logic valid);
    logic [31:0] bits;
    bits = random();
    symbol = bits[3:0];
    mark = bits[4];
    valid = 1'b0;
    edge_xfer[next_edge] = NONE;
    if (stream_on && next < hold_at && pattern_valid()) begin
      int j;
      j = taken;
      taken++;
      valid = 1'b1;
      if (use_case && next < case_count) begin
        symbol = case_symbol[next][3:0];
      end
      mark = mark_wanted[next];
      take_edge[j] = next_edge;
      edge_xfer[next_edge] = j;
      word[j] = precode(symbol, mark);
      if (use_case && case_sync && next < case_count && word[j] != case_word[next]) begin
        case_disagree++;
        if (case_disagree <= 3) begin
          fail($sformatf("transfer %0d: case DAC word %03h, bench precoder %03h", next, case_word[next], word[j]));
        end
      end
      next++;
    end
  endtask

  // outputs after an edge

  task automatic check(input int edge_number, input logic [9:0] dac, input logic dac_valid);
    int t;
    int j;
    if (edge_number == reset_edge) begin
      return;
    end
    if (edge_number > reset_edge || edge_number <= release_edge + 1) begin
      if (dac_valid) begin
        fail($sformatf("edge %0d: tx_dac_valid in reset", edge_number));
      end
      return;
    end
    t = edge_number - WORD_OUT;
    j = t > 0 ? edge_xfer[t] : NONE;
    if (j != NONE && take_edge[j] <= release_edge + 1) begin
      j = NONE;
    end
    if (j == NONE) begin
      if (dac_valid) begin
        fail($sformatf("edge %0d: tx_dac_valid without a symbol", edge_number));
      end
    end else if (!dac_valid || dac != word[j]) begin
      fail($sformatf("edge %0d transfer %0d: tx_dac_valid %0b word %03h, expected %03h", edge_number, j, dac_valid,
                     dac, word[j]));
    end else begin
      checked++;
    end
  endtask

endmodule
