`timescale 1ns/1ps

module pcs_rx_monitor (
  input  logic         dsp_clk,
  input  logic         afe_rx_clk,
  input  logic [159:0] afe_rx_data,
  input  int           rx_line,
  input  logic [95:0]  pcs_rx_sym,
  input  logic [23:0]  pcs_rx_info,
  input  logic [1:0]   pcs_rx_valid
);

  localparam int EDGES = 1 << 20;
  localparam int SLOTS = 1 << 19;
  localparam int LINES = 1 << 15;
  localparam int LATENCY_MIN = 2;
  localparam int LATENCY_MAX = 48;
  localparam int CANDIDATES = LATENCY_MAX - LATENCY_MIN + 1;
  localparam int BOUND = 17;
  localparam int STATED = 15;
  localparam int FRAME = 256;

  // what pcs_rx_valid of a port must do
  localparam int OFF = 0;
  localparam int ANY = 1;
  localparam int FIRST = 2;
  localparam int FOLLOW = 3;

  // slot of a dsp_clk edge
  localparam int UNSET = -3;
  localparam int UNKNOWN = -2;
  localparam int NONE = -1;

  int failures;
  int printed;
  bit enabled;

  int dsp_count;
  longint dsp_ps [EDGES];
  int slot_at_edge [EDGES];
  logic [1:0] valid_history [EDGES];

  // one slot for every word popped from the RX FIFO
  int slot_count;
  int slot_line [SLOTS];
  logic [159:0] slot_data [SLOTS];
  int slot_pop [SLOTS];
  logic [127:0] expect_word [SLOTS];
  logic [23:0] expect_known [SLOTS];

  bit certain;
  int certain_from;
  int epoch_first;
  int run_length;
  int last_pop;

  // case
  logic [127:0] case_expect [LINES];
  int case_lines;
  bit case_loaded;
  bit case_training;
  int last_frame_line [8];
  bit last_data [8];
  int case_disagree;

  // bench reference of the data-mode slicer behind a fixed FFE
  bit reference_on;
  int ffe [8][8];

  int delay [8];
  int delay_old [8];
  bit delay_either;

  int state [2];
  int deadline [2];
  int force_slot [2];
  int force_delay [2];
  int rises;
  int rise_port [16];
  int rise_edge [16];
  int rise_slot [16];
  int off_errors [2];
  int align_errors [2];
  bit unaligned [2];
  bit quiet [2];

  int valid_mismatch [2][CANDIDATES];
  int valid_first [2][CANDIDATES];
  int data_mismatch [8][CANDIDATES];
  int data_compared [8][CANDIDATES];
  int data_first_edge [8][CANDIDATES];
  logic [15:0] data_first_got [8][CANDIDATES];
  logic [15:0] data_first_expected [8][CANDIDATES];

  int lane_latency [8];
  int checked [8];

  // $realtime goes through a variable: used directly in the product it
  // loses its fraction in Verilator
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic fail(input string message);
    failures++;
    if (printed < 40) begin
      printed++;
      $display("BENCH FAIL [%0t] %s", $time, message);
    end
  endtask

  initial begin
    failures = 0;
    printed = 0;
    enabled = 0;
    dsp_count = 0;
    slot_count = 0;
    certain = 0;
    certain_from = 32'h7fff_ffff;
    epoch_first = 0;
    run_length = 0;
    last_pop = 0;
    case_lines = 0;
    case_loaded = 0;
    case_training = 0;
    case_disagree = 0;
    reference_on = 0;
    delay_either = 0;
    for (int e = 0; e < EDGES; e++) begin
      dsp_ps[e] = 0;
      slot_at_edge[e] = UNSET;
      valid_history[e] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_line[s] = 0;
      slot_data[s] = '0;
      slot_pop[s] = 0;
      expect_word[s] = '0;
      expect_known[s] = '0;
    end
    for (int i = 0; i < LINES; i++) begin
      case_expect[i] = '0;
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      last_frame_line[l] = -1;
      last_data[l] = 0;
      delay[l] = 0;
      delay_old[l] = 0;
      lane_latency[l] = 0;
      checked[l] = 0;
      for (int k = 0; k < 8; k++) begin
        ffe[l][k] = k == 2 ? 1024 : 0;
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < CANDIDATES; c++) begin
        data_mismatch[l][c] = 0;
        data_compared[l][c] = 0;
        data_first_edge[l][c] = 0;
        data_first_got[l][c] = '0;
        data_first_expected[l][c] = '0;
      end
    end
    /*verilator unroll_disable*/
    rises = 0;
    for (int i = 0; i < 16; i++) begin
      rise_port[i] = 0;
      rise_edge[i] = 0;
      rise_slot[i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      state[p] = OFF;
      deadline[p] = 0;
      force_slot[p] = 0;
      force_delay[p] = 0;
      off_errors[p] = 0;
      align_errors[p] = 0;
      unaligned[p] = 0;
      quiet[p] = 0;
      /*verilator unroll_disable*/
      for (int c = 0; c < CANDIDATES; c++) begin
        valid_mismatch[p][c] = 0;
        valid_first[p][c] = 0;
      end
    end
  end

  // control from the test

  task automatic load(input string path, input int lines, input bit training);
    $readmemh(path, case_expect, 0, lines - 1);
    case_lines = lines;
    case_loaded = 1;
    case_training = training;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < lines; i++) begin
        if (case_expect[i][16*l+14]) begin
          last_frame_line[l] = i;
        end
      end
      last_data[l] = case_expect[lines-1][16*l+15];
    end
  endtask

  // after a reset of the lanes the case no longer describes their output
  task automatic leave_case();
    case_loaded = 0;
  endtask

  task automatic enable();
    enabled = 1;
  endtask

  task automatic set_ffe(input int lane, input int tap, input int value);
    ffe[lane][tap] = int'($signed(value[11:0]));
  endtask

  task automatic ffe_reset();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 8; k++) begin
        ffe[l][k] = k == 2 ? 1024 : 0;
      end
    end
  endtask

  task automatic use_reference(input bit on);
    reference_on = on;
  endtask

  // a port that never turns valid in the run has no latency to measure
  task automatic keep_quiet(input int port);
    quiet[port] = 1;
  endtask

  // with a skew error the pairs of a port leave undelayed, so their frame
  // flags differ
  task automatic allow_unaligned(input int port);
    unaligned[port] = 1;
  endtask

  task automatic set_delay(input int lane, input int value);
    delay_old[lane] = delay[lane];
    delay[lane] = value;
  endtask

  task automatic delay_settled();
    delay_either = 0;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      delay_old[l] = delay[l];
    end
  endtask

  task automatic delay_changing();
    delay_either = 1;
  endtask

  // FIRST waits for pcs_rx_valid to rise after a FORCE_DATA issued now, and
  // notes the slots written so far and the largest delay of the port
  task automatic set_state(input int port, input int value, input int window);
    state[port] = value;
    deadline[port] = dsp_count + window;
    force_slot[port] = slot_count;
    force_delay[port] = 0;
    for (int i = 0; i < 4; i++) begin
      force_delay[port] = delay[4*port+i] > force_delay[port] ? delay[4*port+i] : force_delay[port];
    end
  endtask

  // Words written around a FIFO clear may or may not reach the lanes, so
  // their pops are unknown until the bench resumes after the clear.
  task automatic suspend();
    certain = 0;
    certain_from = 32'h7fff_ffff;
    for (int e = dsp_count + 1; e <= last_pop && e < EDGES; e++) begin
      slot_at_edge[e] = UNKNOWN;
    end
  endtask

  task automatic resume();
    certain = 1;
    certain_from = 32'h7fff_ffff;
    epoch_first = slot_count;
    run_length = 0;
    last_pop = 0;
  endtask

  // expected symbols

  function automatic logic [1:0] reliability(input logic [11:0] soft_symbol);
    int error;
    int magnitude;
    error = int'(soft_symbol[7:0]) - 128;
    magnitude = error < 0 ? -error : error;
    if (magnitude < 32) begin
      return 2'd3;
    end
    if (magnitude < 64) begin
      return 2'd2;
    end
    if (magnitude < 96) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic int sample(input int slot, input int lane, input int half);
    logic [9:0] bits;
    bits = slot_data[slot][20*lane + 10*half +: 10];
    return int'($signed(bits));
  endfunction

  // soft symbol and class of the data-mode slicer
  function automatic logic [13:0] reference(input int slot, input int lane);
    int acc;
    logic [31:0] bits;
    logic [11:0] soft_symbol;
    acc = 0;
    for (int k = 0; k < 8; k++) begin
      acc += ffe[lane][k] * sample(slot - k / 2, lane, 1 - k % 2);
    end
    bits = acc;
    soft_symbol = bits[19:8];
    return {reliability(soft_symbol), soft_symbol};
  endfunction

  task automatic set_expectation(input int s);
    int line;
    bit history;
    line = slot_line[s];
    history = run_length >= 4;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      logic [15:0] value;
      logic [2:0] known;
      logic [13:0] computed;
      value = '0;
      known = '0;
      computed = history ? reference(s, l) : '0;
      if (case_loaded && line >= 0 && line < case_lines && history) begin
        value = case_expect[line][16*l +: 16];
        known = 3'b111;
        if (reference_on && (value[13:0] != computed || value[15:14] != 2'b10)) begin
          case_disagree++;
          fail($sformatf("lane %0d line %0d: case symbol %04h, bench reference %04h", l, line, value,
                         {2'b10, computed}));
        end
      end else if (reference_on && history) begin
        value = {2'b10, computed};
        known = 3'b111;
      end else if (case_training && line < 0) begin
        known = 3'b001;
      end else if (case_training && line >= case_lines + 3 && history) begin
        value[15] = last_data[l];
        value[14] = last_frame_line[l] >= 0 && (line - last_frame_line[l]) % FRAME == 0;
        known = 3'b111;
      end
      expect_word[s][16*l +: 16] = value;
      expect_known[s][3*l +: 3] = known;
    end
  endtask

  // The word written on this edge is loaded into the FIFO output register on
  // the third dsp_clk edge after it, or one edge after the word before it.
  always @(posedge afe_rx_clk) begin
    if (certain) begin
      int s;
      int pop;
      s = slot_count;
      if (s >= SLOTS) begin
        fail("slot table full");
      end else begin
        pop = dsp_count + 3;
        if (pop <= last_pop) begin
          pop = last_pop + 1;
        end
        last_pop = pop;
        if (certain_from == 32'h7fff_ffff) begin
          certain_from = pop;
        end
        slot_count++;
        run_length++;
        slot_line[s] = rx_line;
        slot_data[s] = afe_rx_data;
        slot_pop[s] = pop;
        if (pop < EDGES) begin
          slot_at_edge[pop] = s;
        end
        set_expectation(s);
      end
    end
  end

  always @(posedge dsp_clk) begin
    dsp_count++;
    dsp_ps[dsp_count] = now_ps();
    if (slot_at_edge[dsp_count] == UNSET) begin
      slot_at_edge[dsp_count] = certain && dsp_count >= certain_from ? NONE : UNKNOWN;
    end
  end

  function automatic logic [15:0] observed(input int lane);
    return {1'b1, pcs_rx_info[3*lane +: 3], pcs_rx_sym[12*lane +: 12]};
  endfunction

  // 0 match, 1 mismatch, 2 nothing known
  function automatic int compare(input int lane, input int source, input logic [15:0] got);
    logic [15:0] value;
    logic [2:0] known;
    bit bad;
    if (source < epoch_first || source < 0) begin
      return 2;
    end
    value = expect_word[source][16*lane +: 16];
    known = expect_known[source][3*lane +: 3];
    if (known == 0) begin
      return 2;
    end
    bad = 0;
    if (known[0] && !value[15]) begin
      bad = 1;
    end
    if (known[2] && got[13:0] != value[13:0]) begin
      bad = 1;
    end
    if (known[1] && got[14] != value[14]) begin
      bad = 1;
    end
    return bad ? 1 : 0;
  endfunction

  // expected port valid for an output slot: 0, 1, or 2 when not known
  function automatic int expected_valid(input int port, input int slot);
    int result;
    if (slot == NONE) begin
      return 0;
    end
    result = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int lane;
      int source;
      lane = 4 * port + i;
      source = slot - delay[lane];
      if (source < epoch_first || !expect_known[source][3*lane]) begin
        return 2;
      end
      if (!expect_word[source][16*lane+15]) begin
        result = 0;
      end
    end
    return result;
  endfunction

  // A candidate with a mismatch on every lane of its port can no longer fit,
  // so it is left out, unless no candidate fits a lane any more and the
  // counts are kept for the report.
  function automatic bit worth_trying(input int port, input int candidate);
    bit any_alive;
    for (int i = 0; i < 4; i++) begin
      if (valid_mismatch[port][candidate] == 0 && data_mismatch[4*port+i][candidate] == 0) begin
        return 1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      any_alive = 0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (valid_mismatch[port][c] == 0 && data_mismatch[4*port+i][c] == 0) begin
          any_alive = 1;
          break;
        end
      end
      if (!any_alive) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Every output edge is tried against every candidate latency. The true
  // latency is the one that leaves no mismatch at all.
  always @(negedge dsp_clk) begin
    if (enabled) begin
      int k;
      k = dsp_count;
      valid_history[k] = pcs_rx_valid;
      /*verilator unroll_disable*/
      for (int p = 0; p < 2; p++) begin
        bit valid;
        valid = pcs_rx_valid[p];
        if (state[p] == OFF && valid) begin
          off_errors[p]++;
          fail($sformatf("pcs_rx_valid[%0d] is 1 while it must be 0 (edge %0d)", p, k));
        end
        if (state[p] == FIRST) begin
          if (valid) begin
            state[p] = FOLLOW;
            if (rises < 16) begin
              rise_port[rises] = p;
              rise_edge[rises] = k;
              rise_slot[rises] = force_slot[p] + force_delay[p];
              rises++;
            end
          end else if (k > deadline[p]) begin
            fail($sformatf("pcs_rx_valid[%0d] never rose", p));
            state[p] = ANY;
          end
        end
        if (valid && !unaligned[p]) begin
          for (int i = 1; i < 4; i++) begin
            if (pcs_rx_info[3*(4*p+i)+2] != pcs_rx_info[3*4*p+2]) begin
              align_errors[p]++;
              fail($sformatf("port %0d: frame flags %b%b%b%b differ across the pairs", p,
                             pcs_rx_info[3*(4*p+3)+2], pcs_rx_info[3*(4*p+2)+2],
                             pcs_rx_info[3*(4*p+1)+2], pcs_rx_info[3*4*p+2]));
              break;
            end
          end
        end
        /*verilator unroll_disable*/
        for (int c = 0; c < CANDIDATES; c++) begin
          int e;
          int slot;
          e = k - (LATENCY_MIN + c);
          if (e < 1 || !worth_trying(p, c)) begin
            continue;
          end
          slot = slot_at_edge[e];
          if (slot == UNKNOWN || slot == UNSET) begin
            continue;
          end
          if (state[p] == FOLLOW) begin
            int want;
            want = expected_valid(p, slot);
            if (want != 2 && want != int'(valid)) begin
              if (valid_mismatch[p][c] == 0) begin
                valid_first[p][c] = k;
              end
              valid_mismatch[p][c]++;
            end
          end
          if (valid && slot >= 0) begin
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
              int lane;
              int result;
              logic [15:0] got;
              lane = 4 * p + i;
              got = observed(lane);
              result = compare(lane, slot - delay[lane], got);
              if (result == 1 && delay_either) begin
                int other;
                other = compare(lane, slot - delay_old[lane], got);
                if (other == 0) begin
                  result = 0;
                end
              end
              if (result != 2) begin
                data_compared[lane][c]++;
              end
              if (result == 1) begin
                if (data_mismatch[lane][c] == 0) begin
                  data_first_edge[lane][c] = k;
                  data_first_got[lane][c] = got;
                  data_first_expected[lane][c] = expect_word[slot-delay[lane]][16*lane +: 16];
                end
                data_mismatch[lane][c]++;
              end
            end
          end
        end
      end
    end
  end

  // Frame of a lane's stream at a slot, from the marker that the case gives
  // as the lane's first frame flag; -1 before the marker or without a case.
  function automatic int frame_at(input int lane, input int slot);
    int marker;
    int line;
    marker = -1;
    for (int i = 0; i < case_lines && marker < 0; i++) begin
      if (case_expect[i][16*lane+14]) begin
        marker = i;
      end
    end
    line = slot >= 0 ? slot_line[slot] : -1;
    if (marker < 0 || line < marker) begin
      return -1;
    end
    return ((line - marker) % 4096) / FRAME;
  endfunction

  // the last slot popped at or before an edge
  function automatic int slot_before(input int edge_number);
    for (int e = edge_number; e > 0 && e > edge_number - 8; e--) begin
      if (slot_at_edge[e] >= 0) begin
        return slot_at_edge[e];
      end
    end
    return -1;
  endfunction

  // Pick each lane's latency and report what the chosen latency left.
  task automatic finish(input int minimum);
    int latency0;
    latency0 = -1;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      int port;
      int fits;
      int found;
      int best;
      int best_errors;
      string list;
      port = l / 4;
      if (quiet[port]) begin
        continue;
      end
      fits = 0;
      found = -1;
      best = -1;
      best_errors = 32'h7fff_ffff;
      list = "";
      /*verilator unroll_disable*/
      for (int c = 0; c < CANDIDATES; c++) begin
        int errors;
        errors = data_mismatch[l][c] + valid_mismatch[port][c];
        if (data_compared[l][c] > 0 && errors == 0) begin
          fits++;
          found = c;
          list = {list, $sformatf(" %0d", LATENCY_MIN + c)};
        end
        if (data_compared[l][c] > 0 && errors < best_errors) begin
          best_errors = errors;
          best = c;
        end
      end
      if (fits == 1) begin
        lane_latency[l] = LATENCY_MIN + found;
        checked[l] = data_compared[l][found];
      end else if (fits > 1) begin
        fail($sformatf("lane %0d: receive latency ambiguous, fits%s", l, list));
        lane_latency[l] = LATENCY_MIN + found;
        checked[l] = data_compared[l][found];
      end else if (best < 0) begin
        fail($sformatf("lane %0d: no receive symbol to check", l));
        lane_latency[l] = 0;
        checked[l] = 0;
      end else begin
        lane_latency[l] = LATENCY_MIN + best;
        checked[l] = data_compared[l][best];
        fail($sformatf("lane %0d: no receive latency fits; at %0d cycles %0d of %0d symbols differ and %0d valid cycles are wrong",
                       l, lane_latency[l], data_mismatch[l][best], data_compared[l][best],
                       valid_mismatch[port][best]));
        if (data_mismatch[l][best] > 0) begin
          fail($sformatf("lane %0d: first wrong symbol at edge %0d: got %04h, expected %04h", l,
                         data_first_edge[l][best], data_first_got[l][best],
                         data_first_expected[l][best]));
        end
        if (valid_mismatch[port][best] > 0) begin
          fail($sformatf("port %0d: first wrong pcs_rx_valid at edge %0d", port,
                         valid_first[port][best]));
        end
      end
      if (checked[l] < minimum) begin
        fail($sformatf("lane %0d: only %0d receive symbols checked, %0d expected", l, checked[l],
                       minimum));
      end
      if (lane_latency[l] > BOUND) begin
        fail($sformatf("lane %0d: receive latency %0d cycles exceeds the specification's %0d", l,
                       lane_latency[l], BOUND));
      end
      if (lane_latency[l] != STATED) begin
        fail($sformatf("lane %0d: receive latency %0d cycles, the specification states %0d", l,
                       lane_latency[l], STATED));
      end
      if (latency0 < 0) begin
        latency0 = lane_latency[l];
      end else if (lane_latency[l] != latency0) begin
        fail($sformatf("lane %0d: receive latency %0d cycles, lane 0 has %0d", l, lane_latency[l],
                       latency0));
      end
    end
    // A port may turn valid only on symbols sliced after FORCE_DATA reached
    // its lanes, and these leave the deskew buffer D slots later. The slot
    // at the slicer when the write started lies at most 12 behind the
    // slots written then.
    for (int i = 0; i < rises; i++) begin
      int slot;
      slot = slot_at_edge[rise_edge[i] - lane_latency[4*rise_port[i]]];
      if (slot >= 0 && slot < rise_slot[i] - 12) begin
        fail($sformatf("pcs_rx_valid[%0d] rose on slot %0d, before FORCE_DATA could reach slot %0d", rise_port[i],
                       slot, rise_slot[i] - 12));
      end
    end
    $display("[%0t] receive latency %0d cycles, %0d symbols checked on lane 0", $time, latency0,
             checked[0]);
  endtask

  // valid symbols per microsecond between the output slots of two lines
  task automatic rate(input int port, input int line_from, input int line_to, output real msym_per_s,
                      output real window_us);
    int slot_from;
    int slot_to;
    int edge_from;
    int edge_to;
    int count;
    slot_from = -1;
    slot_to = -1;
    msym_per_s = 0.0;
    window_us = 0.0;
    for (int s = epoch_first; s < slot_count; s++) begin
      if (slot_line[s] == line_from && slot_from < 0) begin
        slot_from = s;
      end
      if (slot_line[s] == line_to && slot_to < 0) begin
        slot_to = s;
      end
    end
    if (slot_from < 0 || slot_to < 0) begin
      fail($sformatf("lines %0d to %0d were not streamed", line_from, line_to));
      return;
    end
    edge_from = slot_pop[slot_from] + lane_latency[4*port];
    edge_to = slot_pop[slot_to] + lane_latency[4*port];
    if (edge_to >= dsp_count) begin
      fail($sformatf("line %0d has not left the design yet", line_to));
      return;
    end
    count = 0;
    for (int e = edge_from + 1; e <= edge_to; e++) begin
      count += valid_history[e][port] ? 1 : 0;
    end
    window_us = real'(dsp_ps[edge_to] - dsp_ps[edge_from]) / 1.0e6;
    msym_per_s = real'(count) / window_us;
  endtask

  // the checks at the end of a run, requested by the test
  bit finish_request;
  bit finish_done;
  int finish_minimum;

  initial begin
    finish_request = 0;
    finish_done = 0;
    finish_minimum = 0;
  end

  always @(posedge finish_request) begin
    finish(finish_minimum);
    finish_done = 1;
  end

endmodule
