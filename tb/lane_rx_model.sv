`timescale 1ns/1ps

module lane_rx_model;

  localparam int EDGES = 1 << 18;
  localparam int SLOTS = 1 << 18;
  localparam int LINES = 1 << 14;
  localparam int NONE = -1;
  localparam int FRAME = 256;
  localparam int PERIOD = 4096;
  localparam int NEVER = 32'h7fff_ffff;

  // From the edge that takes a pair into the input register: input 1, FFE 5
  // and slicer 2 put the symbol out of the slicer on edge 7, and the lane's
  // output registers show its state on edge 8. Deskew 4 and the output
  // register put the symbol on rx_sym on edge 12.
  localparam int SLICER_OUT = 8;
  localparam int SYMBOL_OUT = 12;

  int failures;
  int printed;

  // case stream of the lane
  logic [19:0] case_pair [LINES];
  logic [15:0] case_expect [LINES];
  int case_lines;
  int marker_line;

  // stream control, set by the test
  bit stream_on;
  int lead_in;
  int line_next;
  int gap_percent;
  bit use_case;
  bit data_level;
  bit adapting;
  int ffe [8];
  int pattern_phase;
  logic [31:0] random_state;

  // slots: one for every valid pair taken by the lane
  int slot_count;
  int slot_edge [SLOTS];
  int slot_line [SLOTS];
  logic [19:0] slot_pair [SLOTS];
  logic [15:0] slot_expect [SLOTS];
  bit slot_known [SLOTS];
  bit slot_data [SLOTS];
  int slot_epoch [SLOTS];
  int slot_frame [SLOTS];
  int edge_slot [EDGES];
  logic [6:0] edge_deskew [EDGES];
  logic [3:0] edge_level [EDGES];
  logic [3:0] edge_target [EDGES];
  int epoch_first;
  int history_first;

  // acquisition, frame and state changes, symbol by symbol at the slicer
  int modelled;
  int fill;
  int match_count;
  bit locked;
  logic [11:0] state;
  bit position_valid;
  int position;
  bit frozen;
  bit data_mode;
  int lock_edge;
  int frozen_edge;
  int data_edge;
  int force_edge;
  int clear_edge;
  int last_marker_edge;
  int case_disagree;

  // capture
  int capture_edge;
  int capture_first;
  bit capture_open;

  // levels driven to the lane
  bit run_level;
  bit freeze_level;
  bit arm_level;
  logic [3:0] target_level;
  logic [6:0] deskew_level;
  bit restart_request;
  bit force_request;
  bit capture_request;

  // resets
  int reset_edge;
  int release_edge;

  int checked;

  task automatic fail(input string message);
    failures++;
    if (printed < 40) begin
      printed++;
      $display("BENCH FAIL [%0t] receive: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    failures = 0;
    printed = 0;
    case_lines = 0;
    marker_line = -1;
    stream_on = 0;
    lead_in = 0;
    line_next = 0;
    gap_percent = 0;
    use_case = 1;
    data_level = 0;
    adapting = 0;
    pattern_phase = 0;
    random_state = 32'h1f2e_3d4c;
    slot_count = 0;
    epoch_first = 0;
    history_first = 0;
    for (int k = 0; k < 8; k++) begin
      ffe[k] = k == 2 ? 1024 : 0;
    end
    for (int e = 0; e < EDGES; e++) begin
      edge_slot[e] = NONE;
      edge_deskew[e] = '0;
      edge_level[e] = '0;
      edge_target[e] = '0;
    end
    modelled = 0;
    case_disagree = 0;
    last_marker_edge = -1;
    capture_edge = NEVER;
    capture_first = -1;
    capture_open = 0;
    run_level = 0;
    freeze_level = 0;
    arm_level = 0;
    target_level = '0;
    deskew_level = '0;
    restart_request = 0;
    force_request = 0;
    capture_request = 0;
    reset_edge = NEVER;
    release_edge = 0;
    checked = 0;
    clear_state(0);
  end

  task automatic clear_state(input int edge_number);
    fill = 0;
    match_count = 0;
    locked = 0;
    position_valid = 0;
    position = 0;
    frozen = 0;
    data_mode = 0;
    lock_edge = NEVER;
    frozen_edge = NEVER;
    data_edge = NEVER;
    force_edge = NEVER;
    clear_edge = edge_number;
  endtask

  // control from the test

  task automatic load(input string dir, input int lane, input int lines);
    logic [159:0] pairs [LINES];
    logic [127:0] symbols [LINES];
    $readmemh({dir, "rx_samples.hex"}, pairs, 0, lines - 1);
    $readmemh({dir, "rx_expect.hex"}, symbols, 0, lines - 1);
    case_lines = lines;
    marker_line = -1;
    for (int i = 0; i < lines; i++) begin
      case_pair[i] = pairs[i][20*lane +: 20];
      case_expect[i] = symbols[i][16*lane +: 16];
      if (marker_line < 0 && case_expect[i][14]) begin
        marker_line = i;
      end
    end
  endtask

  task automatic set_ffe(input int tap, input int value);
    ffe[tap] = int'($signed(value[11:0]));
  endtask

  // lanes reset: configuration, history and training state
  task automatic lane_reset(input int edge_number, input bit asserted);
    if (asserted) begin
      reset_edge = edge_number;
    end else begin
      release_edge = edge_number;
      reset_edge = NEVER;
      epoch_first = slot_count;
      history_first = slot_count;
      data_level = 0;
      for (int k = 0; k < 8; k++) begin
        ffe[k] = k == 2 ? 1024 : 0;
      end
      clear_state(edge_number + 1);
      capture_open = 0;
      capture_edge = NEVER;
    end
  endtask

  // valid cycles at 800 of 850 MHz, as the RX FIFO pops them, with extra
  // random gaps when asked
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

  function automatic int sample(input int slot, input int half);
    logic [9:0] bits;
    if (slot < history_first) begin
      return 0;
    end
    bits = slot_pair[slot][10*half +: 10];
    return int'($signed(bits));
  endfunction

  // data-mode slicer behind the FFE taps that were written
  function automatic logic [13:0] reference(input int slot);
    int acc;
    logic [31:0] bits;
    logic [11:0] soft_symbol;
    acc = 0;
    for (int k = 0; k < 8; k++) begin
      acc += ffe[k] * sample(slot - k / 2, 1 - k % 2);
    end
    bits = acc;
    soft_symbol = bits[19:8];
    return {reliability(soft_symbol), soft_symbol};
  endfunction

  function automatic int clamp(input logic [6:0] value);
    return value > 7'd96 ? 96 : int'(value);
  endfunction

  // the next LFSR bit of a training state
  function automatic logic predict(input logic [11:0] value);
    return value[11] ^ value[5] ^ value[3] ^ value[0] ^ (value[10:0] == 11'd0);
  endfunction

  // One symbol in the slicer, with the levels that the lane registered on
  // the edge before. The case gives the training decisions: z is within
  // the 12-bit soft symbol there, so its sign is bit 11.
  task automatic model_slot(input int s);
    int at;
    int out_edge;
    bit run;
    bit freeze;
    bit arm;
    logic [3:0] target;
    bit decision;
    bit marker;
    bit frame_start;
    at = slot_edge[s] + 6;
    out_edge = slot_edge[s] + SLICER_OUT;
    run = edge_level[at][0];
    freeze = edge_level[at][1];
    arm = edge_level[at][2];
    target = edge_target[at];
    decision = !slot_expect[s][11];

    // the marker is the symbol after which the state is all ones
    marker = locked && {state[10:0], predict(state)} == 12'hFFF;
    if (marker) begin
      position = 0;
      position_valid = 1;
      last_marker_edge = out_edge;
    end else if (position_valid) begin
      position = (position + 1) % PERIOD;
    end
    slot_frame[s] = position_valid ? position / FRAME : -1;
    frame_start = position_valid && position % FRAME == 0;

    if (frame_start && freeze && !frozen && position / FRAME == int'(target)) begin
      frozen = 1;
      frozen_edge = out_edge;
    end
    if (frame_start && arm && !data_mode && position / FRAME == int'(target)) begin
      data_mode = 1;
      data_edge = out_edge;
    end

    if (run && !locked && !data_mode) begin
      if (!slot_known[s]) begin
        fail($sformatf("slot %0d: no training decision known during acquisition", s));
      end
      if (fill < 12) begin
        fill++;
      end else if (decision != predict(state)) begin
        match_count = 0;
      end else if (match_count == 63) begin
        locked = 1;
        lock_edge = out_edge;
      end else begin
        match_count++;
      end
      state = {state[10:0], decision};
    end else if (locked) begin
      state = {state[10:0], predict(state)};
    end

    // the case and this model must agree on the frame grid and the switch
    if (use_case && slot_line[s] >= 0 && slot_line[s] < case_lines) begin
      if (case_expect[slot_line[s]][14] != frame_start
          || case_expect[slot_line[s]][15] != (data_mode || data_level)) begin
        case_disagree++;
        if (case_disagree <= 3) begin
          fail($sformatf("line %0d: case flags data %0b frame %0b, bench model %0b %0b", slot_line[s],
                         case_expect[slot_line[s]][15], case_expect[slot_line[s]][14], data_mode || data_level,
                         frame_start));
        end
      end
    end
  endtask

  // inputs for the next edge

  task automatic drive(input int next_edge, output logic [19:0] pair, output logic valid, output logic run,
                       output logic restart, output logic freeze, output logic arm, output logic [3:0] target,
                       output logic force_data, output logic capture_start, output logic [6:0] deskew);
    run = run_level;
    freeze = freeze_level;
    arm = arm_level;
    target = target_level;
    deskew = deskew_level;
    restart = restart_request;
    force_data = force_request;
    capture_start = capture_request;
    if (restart_request) begin
      clear_state(next_edge + 2);
      data_level = 0;
      epoch_first = slot_count;
    end
    if (force_request) begin
      data_level = 1;
      force_edge = next_edge;
    end
    if (capture_request) begin
      capture_edge = next_edge;
      capture_first = -1;
      capture_open = 1;
    end
    restart_request = 0;
    force_request = 0;
    capture_request = 0;
    edge_level[next_edge] = {1'b0, arm, freeze, run};
    edge_target[next_edge] = target;
    edge_deskew[next_edge] = deskew;

    valid = 1'b0;
    pair = 20'(random());
    edge_slot[next_edge] = NONE;
    if (stream_on && pattern_valid()) begin
      int s;
      s = slot_count;
      slot_count++;
      valid = 1'b1;
      slot_edge[s] = next_edge;
      slot_epoch[s] = epoch_first;
      slot_frame[s] = -1;
      edge_slot[next_edge] = s;
      slot_line[s] = -1;
      slot_known[s] = 0;
      slot_expect[s] = '0;
      if (lead_in > 0) begin
        // zeros ahead of the stream: z is 0 in training and in data mode
        pair = 20'd0;
        slot_expect[s] = {data_level || data_mode, 15'd0};
        slot_known[s] = 1;
        lead_in--;
      end else if (use_case && line_next < case_lines) begin
        pair = case_pair[line_next];
        slot_line[s] = line_next;
        slot_expect[s] = case_expect[line_next];
        slot_known[s] = 1;
        line_next++;
      end else begin
        pair = use_case ? 20'd0 : case_pair[line_next % case_lines];
        slot_line[s] = use_case ? line_next : -1;
        line_next++;
      end
      slot_pair[s] = pair;
      if (!use_case || slot_line[s] >= case_lines) begin
        slot_known[s] = !adapting;
        slot_expect[s] = {data_level || data_mode, 1'b0, adapting ? 14'd0 : reference(s)};
      end else if (!adapting && data_level && slot_expect[s] != {2'b10, reference(s)}) begin
        case_disagree++;
        if (case_disagree <= 3) begin
          fail($sformatf("line %0d: case symbol %04h, bench reference %04h", slot_line[s], slot_expect[s],
                         {2'b10, reference(s)}));
        end
      end
      slot_data[s] = slot_expect[s][15];
      if (capture_open && capture_first < 0 && next_edge > capture_edge) begin
        capture_first = s;
      end
    end

    // symbols reach the slicer six edges after they are taken
    while (modelled < slot_count && slot_edge[modelled] + 6 <= next_edge) begin
      if (modelled >= epoch_first) begin
        model_slot(modelled);
      end
      modelled++;
    end
  endtask

  // outputs after an edge

  function automatic bit in_reset(input int edge_number);
    return edge_number > reset_edge || edge_number <= release_edge + 1;
  endfunction

  task automatic check(input int edge_number, input logic [11:0] sym, input logic [2:0] info, input logic valid,
                       input logic lane_locked, input logic lane_frozen, input logic lane_data_mode,
                       input logic lane_marker, input logic [3:0] lane_frame, input logic lane_capture_busy);
    int taken;
    int s;
    bit ok;

    if (edge_number == reset_edge) begin
      return;
    end
    if (in_reset(edge_number)) begin
      if (valid || lane_locked || lane_frozen || lane_data_mode || lane_marker || lane_capture_busy) begin
        fail($sformatf("edge %0d: receive outputs not at rest in reset", edge_number));
      end
      return;
    end

    // symbol stream
    taken = edge_number - SYMBOL_OUT;
    s = taken > 0 ? edge_slot[taken] : NONE;
    if (s != NONE && slot_edge[s] <= release_edge + 1) begin
      s = NONE;
    end
    if (s == NONE) begin
      if (valid) begin
        fail($sformatf("edge %0d: rx_sym_valid without a symbol", edge_number));
      end
    end else begin
      ok = 0;
      for (int k = taken + 4; k <= taken + 10 && !ok; k++) begin
        int source;
        bit want;
        source = s - clamp(edge_deskew[k]);
        want = source >= slot_epoch[s] && slot_data[source];
        if (want == valid) begin
          if (!valid || !slot_known[source]) begin
            ok = 1;
          end else if ({info, sym} == slot_expect[source][14:0]) begin
            ok = 1;
          end
        end
      end
      if (!ok) begin
        int source;
        source = s - clamp(edge_deskew[taken + 7]);
        fail($sformatf("edge %0d slot %0d: rx_sym_valid %0b info %03b sym %03h, expected slot %0d (valid %0b, %04h)",
                       edge_number, s, valid, info, sym, source,
                       source >= slot_epoch[s] && slot_data[source], slot_expect[source][14:0]));
      end else if (valid) begin
        checked++;
      end
    end

    // lane state, shown on the edge after the symbol leaves the slicer
    if (edge_number > clear_edge + 1) begin
      if (lane_locked != (edge_number >= lock_edge)) begin
        fail($sformatf("edge %0d: ctl_locked %0b, lock due at edge %0d", edge_number, lane_locked, lock_edge));
      end
      if (lane_frozen != (edge_number >= frozen_edge)) begin
        fail($sformatf("edge %0d: ctl_frozen %0b, freeze due at edge %0d", edge_number, lane_frozen,
                       frozen_edge));
      end
      if (edge_number - 1 != force_edge
          && lane_data_mode != (edge_number >= data_edge || edge_number > force_edge)) begin
        fail($sformatf("edge %0d: ctl_data_mode %0b, switch due at edge %0d or after FORCE_DATA at edge %0d",
                       edge_number, lane_data_mode, data_edge, force_edge));
      end
      if (lane_marker != (edge_number == last_marker_edge)) begin
        fail($sformatf("edge %0d: ctl_marker %0b, marker due at edge %0d", edge_number, lane_marker,
                       last_marker_edge));
      end
    end
    // capture busy from the edge after the start until the last word is written
    if (capture_edge == NEVER || edge_number < capture_edge) begin
      if (lane_capture_busy && capture_edge == NEVER) begin
        fail($sformatf("edge %0d: ctl_capture_busy with no capture", edge_number));
      end
    end else if (edge_number >= capture_edge + 2) begin
      int last;
      last = capture_first >= 0 ? capture_write_edge(capture_first, 255) : NEVER;
      if (edge_number <= last && !lane_capture_busy) begin
        fail($sformatf("edge %0d: ctl_capture_busy is 0 before the last word is written on edge %0d", edge_number,
                       last));
      end
      if (last != NEVER && edge_number > last + 2 && lane_capture_busy) begin
        fail($sformatf("edge %0d: ctl_capture_busy is 1 after the last word was written on edge %0d", edge_number,
                       last));
      end
    end

    taken = edge_number - SLICER_OUT;
    for (int e = taken; e > taken - 8 && e > 0; e--) begin
      if (edge_slot[e] != NONE) begin
        if (edge_slot[e] >= epoch_first && slot_frame[edge_slot[e]] >= 0
            && int'(lane_frame) != slot_frame[edge_slot[e]]) begin
          fail($sformatf("edge %0d: ctl_frame %0d, the slicer is in frame %0d", edge_number, lane_frame,
                         slot_frame[edge_slot[e]]));
        end
        break;
      end
    end
  endtask

  // capture word w, as the specification packs it
  function automatic logic [63:0] capture_word(input int first, input int address);
    logic [63:0] value;
    for (int i = 0; i < 3; i++) begin
      value[20*i +: 20] = slot_pair[first + 3 * address + i];
    end
    value[63:60] = 4'(address);
    return value;
  endfunction

  // edge that writes word w: one cycle after its third pair is in the input register
  function automatic int capture_write_edge(input int first, input int address);
    int last;
    last = first + 3 * address + 2;
    return last < slot_count ? slot_edge[last] + 2 : NEVER;
  endfunction

endmodule
