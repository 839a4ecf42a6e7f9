`timescale 1ns/1ps

module pcs_tx_monitor #(
  parameter int TAPS = 16
) (
  input  logic        dsp_clk,
  input  logic        afe_tx_clk,
  input  logic [31:0] pcs_tx_sym,
  input  logic [1:0]  pcs_tx_mark,
  input  logic [1:0]  pcs_tx_valid,
  input  logic [1:0]  pcs_tx_ready,
  input  logic [79:0] afe_tx_data
);

  localparam int EDGES = 1 << 20;
  localparam int XFERS = 1 << 16;
  localparam int OBSERVATIONS = 64;
  localparam int DEPTH = 16;
  localparam int LATENCY_MIN = 2;
  localparam int LATENCY_MAX = 40;
  localparam int BOUND = 11;
  localparam int STATED = 10;

  // Transfers taken and not yet read at the AFE, at most, in sustained
  // traffic: the credit of 16 less the reads still crossing back to the
  // write side, and at most one beyond it.
  localparam int OUTSTANDING_LOW = 13;
  localparam int OUTSTANDING_HIGH = 17;

  localparam int OFF = 0;
  localparam int CALIBRATE = 1;
  localparam int STRICT = 2;

  int failures;
  int printed;
  bit enabled;

  int dsp_count;
  int afe_count;
  longint dsp_ps [EDGES];
  longint afe_ps [EDGES];

  // case
  logic [79:0] case_dac [XFERS];
  int case_count;
  bit case_sync [2];
  int case_disagree;

  // reference precoder of each lane
  int history [8][TAPS+1];
  int taps_old [8][TAPS+1];
  int taps_new [8][TAPS+1];
  int shadow [8][TAPS+1];
  int lane_n [8];
  int switch_n [8];
  bit applying [8];
  bit armed [2];
  int arm_edge [2];
  int apply_end [2];
  int applied_at [2];

  // transfers of each port: [head, written) are in the FIFO, [written,
  // accepted) are in the lanes
  int accepted [2];
  int written [2];
  int head [2];
  int take_edge [2][XFERS];
  logic [39:0] word [2][XFERS];
  bit doomed [2][XFERS];
  int first_after [2][XFERS];
  int fill [2];
  int dropped [2];
  int read_total [2];

  int mode [2];
  int latency [2];
  int lane_latency [8];
  bit ready_prev [2];
  int stream_count [2];

  // calibration by isolated transfers
  int cal_target [2];
  int cal_count [2];
  int cal_take [2][OBSERVATIONS];
  int cal_seen [8][OBSERVATIONS];
  logic [9:0] cal_word [8][OBSERVATIONS];

  // strict checking
  logic [39:0] expect_out [2];
  int expect_index [2];
  int checked_words [2];
  int underruns [2];

  // resets
  bit disturbed [2];
  int grace_end [2];
  bit doom_new [2];
  bit ready_low [2];
  int idle_cycles [2];
  bit idle_reported [2];
  int outstanding_max [2];

  // $realtime goes through a variable: used directly in the product it
  // loses its fraction in Verilator
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int wrap10(input int value);
    logic [9:0] bits;
    bits = value[9:0];
    return int'($signed(bits));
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
    afe_count = 0;
    case_count = 0;
    case_disagree = 0;
    for (int e = 0; e < EDGES; e++) begin
      dsp_ps[e] = 0;
      afe_ps[e] = 0;
    end
    for (int j = 0; j < XFERS; j++) begin
      case_dac[j] = '0;
      /*verilator unroll_disable*/
      for (int p = 0; p < 2; p++) begin
        take_edge[p][j] = 0;
        word[p][j] = '0;
        doomed[p][j] = 0;
        first_after[p][j] = 0;
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      case_sync[p] = 0;
      armed[p] = 0;
      arm_edge[p] = 0;
      apply_end[p] = -1;
      applied_at[p] = -1;
      accepted[p] = 0;
      written[p] = 0;
      head[p] = 0;
      fill[p] = 0;
      dropped[p] = 0;
      read_total[p] = 0;
      mode[p] = OFF;
      latency[p] = 0;
      ready_prev[p] = 0;
      stream_count[p] = 0;
      cal_target[p] = 0;
      cal_count[p] = 0;
      expect_out[p] = '0;
      expect_index[p] = -1;
      checked_words[p] = 0;
      underruns[p] = 0;
      disturbed[p] = 0;
      grace_end[p] = 0;
      doom_new[p] = 0;
      ready_low[p] = 0;
      idle_cycles[p] = 0;
      idle_reported[p] = 0;
      outstanding_max[p] = 0;
      for (int o = 0; o < OBSERVATIONS; o++) begin
        cal_take[p][o] = 0;
      end
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      lane_latency[l] = 0;
      for (int o = 0; o < OBSERVATIONS; o++) begin
        cal_seen[l][o] = -1;
        cal_word[l][o] = '0;
      end
    end
    precoder_reset();
  end

  // control from the test

  task automatic load(input string path, input int transfers);
    $readmemh(path, case_dac, 0, transfers - 1);
    case_count = transfers;
    case_sync[0] = 1;
    case_sync[1] = 1;
  endtask

  task automatic enable();
    enabled = 1;
  endtask

  task automatic set_shadow(input int lane, input int tap, input int value);
    shadow[lane][tap] = int'($signed(value[7:0]));
  endtask

  task automatic arm(input int port);
    armed[port] = 1;
    arm_edge[port] = 0;
  endtask

  // an apply that takes effect on rising edge number landing is armed for the
  // transfers taken on later edges
  task automatic arm_after(input int port, input int landing);
    armed[port] = 1;
    arm_edge[port] = landing;
  endtask

  // a tap set that differs from the case's makes the case's DAC words void
  task automatic leave_case(input int port);
    case_sync[port] = 0;
  endtask

  task automatic calibrate(input int port, input int transfers);
    cal_target[port] = transfers;
    cal_count[port] = 0;
    mode[port] = CALIBRATE;
  endtask

  // state and taps are zero after a reset of the lanes
  task automatic precoder_reset();
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k <= TAPS; k++) begin
        history[l][k] = 0;
        taps_old[l][k] = 0;
        taps_new[l][k] = 0;
        shadow[l][k] = 0;
      end
      lane_n[l] = 0;
      switch_n[l] = 0;
      applying[l] = 0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      armed[p] = 0;
      case_sync[p] = 0;
      apply_end[p] = -1;
    end
  endtask

  // A reset that clears the FIFOs: words already queued may still come out
  // for a few AFE cycles, then everything taken before pcs_tx_ready fell is
  // dropped.
  task automatic disturb(input int port, input int grace);
    disturbed[port] = 1;
    grace_end[port] = afe_count + grace;
    doom_new[port] = 1;
    stream_count[port] = 0;
  endtask

  task automatic settle(input int port);
    disturbed[port] = 0;
    stream_count[port] = 0;
    idle_cycles[port] = 0;
    idle_reported[port] = 0;
  endtask

  task automatic window_reset();
    outstanding_max[0] = 0;
    outstanding_max[1] = 0;
  endtask

  task automatic check_credit(input string when);
    for (int p = 0; p < 2; p++) begin
      if (outstanding_max[p] < OUTSTANDING_LOW || outstanding_max[p] > OUTSTANDING_HIGH) begin
        fail($sformatf("port %0d %s: at most %0d transfers outstanding, %0d to %0d expected", p, when,
                       outstanding_max[p], OUTSTANDING_LOW, OUTSTANDING_HIGH));
      end
    end
  endtask

  function automatic bit applied(input int port);
    return !armed[port] && accepted[port] > apply_end[port];
  endfunction

  function automatic bit drained(input int port);
    return head[port] >= accepted[port];
  endfunction

  // reference precoder

  function automatic logic [9:0] precode(input int lane, input logic [3:0] symbol);
    int level;
    int sum;
    int value;

    if (applying[lane] && lane_n[lane] >= switch_n[lane]) begin
      for (int k = 1; k <= TAPS; k++) begin
        taps_old[lane][k] = taps_new[lane][k];
      end
      applying[lane] = 0;
    end
    level = (2 * int'(symbol) - 15) * 32;
    sum = 0;
    for (int k = 1; k <= TAPS; k++) begin
      sum += taps_old[lane][k] * history[lane][k];
    end
    value = wrap10(level - (sum >>> 6));
    for (int k = TAPS; k >= 2; k--) begin
      history[lane][k] = history[lane][k-1];
    end
    history[lane][1] = value;
    lane_n[lane]++;
    return value[9:0];
  endfunction

  // a transfer taken on this rising edge
  task automatic accept(input int port);
    int j;
    logic [15:0] symbols;
    logic [39:0] reference;
    logic [39:0] expected;

    j = accepted[port];
    if (j >= XFERS) begin
      fail($sformatf("port %0d: more than %0d transfers", port, XFERS));
      return;
    end
    symbols = pcs_tx_sym[16*port +: 16];
    if (pcs_tx_mark[port] && armed[port] && dsp_count > arm_edge[port]) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        int lane;
        lane = 4 * port + i;
        for (int k = 1; k <= TAPS; k++) begin
          taps_new[lane][k] = shadow[lane][k];
        end
        switch_n[lane] = lane_n[lane] + TAPS - 1;
        applying[lane] = 1;
      end
      armed[port] = 0;
      apply_end[port] = j + TAPS - 1;
      applied_at[port] = j;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      reference[10*i +: 10] = precode(4 * port + i, symbols[4*i +: 4]);
    end
    expected = reference;
    if (case_sync[port] && j < case_count) begin
      expected = case_dac[j][40*port +: 40];
      if (expected != reference) begin
        case_disagree++;
        fail($sformatf("port %0d transfer %0d: case DAC words %010h, bench precoder %010h", port, j,
                       expected, reference));
      end
    end
    take_edge[port][j] = dsp_count;
    word[port][j] = expected;
    doomed[port][j] = disturbed[port] && doom_new[port];
    accepted[port]++;

    if (mode[port] == CALIBRATE) begin
      if (cal_count[port] > 0) begin
        close_observation(port, cal_count[port] - 1);
      end
      if (cal_count[port] < OBSERVATIONS) begin
        cal_take[port][cal_count[port]] = dsp_count;
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          cal_word[4*port+i][cal_count[port]] = expected[10*i +: 10];
          cal_seen[4*port+i][cal_count[port]] = -1;
        end
        cal_count[port]++;
      end
    end
  endtask

  task automatic close_observation(input int port, input int index);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int lane;
      lane = 4 * port + i;
      if (cal_word[lane][index] != 0 && cal_seen[lane][index] < 0) begin
        fail($sformatf("lane %0d: DAC word %03h of isolated transfer %0d never appeared", lane,
                       cal_word[lane][index], index));
      end
    end
  endtask

  // index of the third afe_tx_clk edge after a time
  function automatic int third_edge_after(input longint time_ps);
    int low;
    int high;
    low = 1;
    high = afe_count + 1;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (afe_ps[middle] > time_ps) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low + 2;
  endfunction

  // The latency of a lane is the one count of cycles, from the launch edge
  // to the TX FIFO write edge, that puts every observed first word on the
  // third afe_tx_clk edge after that write.
  task automatic finish_calibration(input int port);
    close_observation(port, cal_count[port] - 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int lane;
      int fits;
      int found;
      string list;
      lane = 4 * port + i;
      fits = 0;
      found = 0;
      list = "";
      /*verilator unroll_disable*/
      for (int c = LATENCY_MIN; c <= LATENCY_MAX; c++) begin
        bit ok;
        int used;
        ok = 1;
        used = 0;
        for (int o = 0; o < cal_count[port]; o++) begin
          if (cal_word[lane][o] != 0 && cal_seen[lane][o] >= 0) begin
            int write_edge;
            write_edge = cal_take[port][o] - 1 + c;
            if (write_edge > dsp_count || third_edge_after(dsp_ps[write_edge]) != cal_seen[lane][o]) begin
              ok = 0;
            end
            used++;
          end
        end
        if (ok && used > 0) begin
          fits++;
          if (found == 0) begin
            found = c;
          end
          list = {list, $sformatf(" %0d", c)};
        end
      end
      if (fits == 0) begin
        fail($sformatf("lane %0d: no transmit latency fits the %0d isolated transfers", lane,
                       cal_count[port]));
      end else if (fits > 1) begin
        fail($sformatf("lane %0d: transmit latency ambiguous, fits%s", lane, list));
      end
      lane_latency[lane] = found;
    end
    latency[port] = lane_latency[4*port];
    for (int i = 1; i < 4; i++) begin
      if (lane_latency[4*port+i] != latency[port]) begin
        fail($sformatf("port %0d: transmit latency of lane %0d is %0d, lane %0d has %0d", port,
                       4 * port + i, lane_latency[4*port+i], 4 * port, latency[port]));
      end
    end
    if (latency[port] > BOUND) begin
      fail($sformatf("port %0d: transmit latency %0d cycles exceeds the specification's %0d", port,
                     latency[port], BOUND));
    end
    if (latency[port] != STATED) begin
      fail($sformatf("port %0d: transmit latency %0d cycles, the specification states %0d", port,
                     latency[port], STATED));
    end
    if (mode[1 - port] == STRICT && latency[1 - port] != latency[port]) begin
      fail($sformatf("transmit latency %0d cycles on port %0d, %0d on port %0d", latency[port], port,
                     latency[1 - port], 1 - port));
    end
    $display("[%0t] port %0d transmit latency %0d cycles from %0d isolated transfers", $time, port,
             latency[port], cal_count[port]);
    written[port] = accepted[port];
    head[port] = accepted[port];
    fill[port] = 0;
    mode[port] = latency[port] > 0 ? STRICT : OFF;
  endtask

  task automatic flush(input int port);
    for (int j = head[port]; j < accepted[port]; j++) begin
      if (!doomed[port][j]) begin
        doomed[port][j] = 1;
        dropped[port]++;
      end
    end
    fill[port] = 0;
  endtask

  // transfers, on the edge that takes them

  always @(posedge dsp_clk) begin
    dsp_count++;
    dsp_ps[dsp_count] = now_ps();
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      if (enabled && pcs_tx_valid[p] && ready_prev[p]) begin
        accept(p);
        stream_count[p]++;
      end
      if (!pcs_tx_valid[p]) begin
        stream_count[p] = 0;
      end
    end
  end

  // FIFO writes and pcs_tx_ready, after the edge

  always @(negedge dsp_clk) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      ready_prev[p] = pcs_tx_ready[p];
      if (enabled) begin
        // transfers taken until ready is held low are dropped
        if (ready_low[p]) begin
          doom_new[p] = 0;
        end
        if (ready_low[p] && pcs_tx_ready[p]) begin
          fail($sformatf("pcs_tx_ready[%0d] is 1 while it must be 0", p));
        end

        if (mode[p] == CALIBRATE && cal_count[p] >= cal_target[p] && cal_target[p] > 0
            && dsp_count - cal_take[p][cal_count[p]-1] >= 56) begin
          finish_calibration(p);
        end

        // between isolated transfers the path runs empty
        if (mode[p] == CALIBRATE) begin
          if (cal_count[p] > 0 && dsp_count - cal_take[p][cal_count[p]-1] < 40) begin
            idle_cycles[p] = 0;
            idle_reported[p] = 0;
          end else begin
            idle_cycles[p]++;
          end
          if (idle_cycles[p] > 12 && !pcs_tx_ready[p] && !ready_low[p] && !idle_reported[p]) begin
            idle_reported[p] = 1;
            fail($sformatf("pcs_tx_ready[%0d] is 0 with nothing in flight or queued", p));
          end
        end

        if (mode[p] == STRICT) begin
          while (written[p] < accepted[p] && take_edge[p][written[p]] - 1 + latency[p] <= dsp_count) begin
            int j;
            int write_edge;
            j = written[p];
            write_edge = take_edge[p][j] - 1 + latency[p];
            if (afe_ps[afe_count] > dsp_ps[write_edge]) begin
              first_after[p][j] = afe_count;
            end else begin
              first_after[p][j] = afe_count + 1;
            end
            written[p]++;
            if (!doomed[p][j]) begin
              fill[p]++;
              if (fill[p] > DEPTH) begin
                fail($sformatf("port %0d: transfer %0d overfills the %0d-word TX FIFO", p, j, DEPTH));
              end
            end
          end
          while (head[p] < written[p] && doomed[p][head[p]]) begin
            head[p]++;
          end

          if (!disturbed[p]) begin
            if (accepted[p] - head[p] > outstanding_max[p]) begin
              outstanding_max[p] = accepted[p] - head[p];
            end
            if (head[p] >= accepted[p]) begin
              idle_cycles[p]++;
            end else begin
              idle_cycles[p] = 0;
              idle_reported[p] = 0;
            end
            if (idle_cycles[p] > 12 && !pcs_tx_ready[p] && !ready_low[p] && !idle_reported[p]) begin
              idle_reported[p] = 1;
              fail($sformatf("pcs_tx_ready[%0d] is 0 with nothing in flight or queued", p));
            end
          end
        end
      end
    end
  end

  // reads of the TX FIFOs

  always @(posedge afe_tx_clk) begin
    afe_count++;
    afe_ps[afe_count] = now_ps();
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      expect_out[p] = '0;
      expect_index[p] = -1;
      if (enabled && mode[p] == STRICT) begin
        if (disturbed[p] && afe_count == grace_end[p] + 1) begin
          flush(p);
        end
        while (head[p] < written[p] && doomed[p][head[p]]) begin
          head[p]++;
        end
        if (head[p] < written[p] && afe_count >= first_after[p][head[p]] + 2) begin
          expect_out[p] = word[p][head[p]];
          expect_index[p] = head[p];
          head[p]++;
          fill[p]--;
          read_total[p]++;
        end else if (!disturbed[p] && stream_count[p] >= 40) begin
          // the neighbor has offered every cycle long enough to fill the FIFO
          underruns[p]++;
          fail($sformatf("port %0d: AFE cycle without a DAC word while the neighbor offered every cycle",
                         p));
        end
      end
    end
  end

  always @(negedge afe_tx_clk) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      logic [39:0] got;
      got = afe_tx_data[40*p +: 40];
      if (enabled && mode[p] == STRICT) begin
        if (got != expect_out[p]) begin
          if (disturbed[p] && afe_count <= grace_end[p] && got == '0) begin
            flush(p);
          end else if (expect_index[p] >= 0) begin
            fail($sformatf("port %0d transfer %0d: DAC words %010h, expected %010h", p,
                           expect_index[p], got, expect_out[p]));
          end else begin
            fail($sformatf("port %0d: DAC words %010h where midscale was expected", p, got));
          end
        end else if (expect_index[p] >= 0) begin
          checked_words[p]++;
        end
      end else if (enabled && mode[p] == CALIBRATE) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          int lane;
          int o;
          lane = 4 * p + i;
          o = cal_count[p] - 1;
          if (got[10*i +: 10] != '0) begin
            if (o < 0) begin
              fail($sformatf("lane %0d: DAC word %03h before any transfer", lane, got[10*i +: 10]));
            end else if (cal_seen[lane][o] >= 0) begin
              fail($sformatf("lane %0d: second DAC word %03h after isolated transfer %0d", lane,
                             got[10*i +: 10], o));
            end else begin
              cal_seen[lane][o] = afe_count;
              if (got[10*i +: 10] != cal_word[lane][o]) begin
                fail($sformatf("lane %0d isolated transfer %0d: DAC word %03h, expected %03h", lane, o,
                               got[10*i +: 10], cal_word[lane][o]));
              end
            end
          end
        end
      end
    end
  end

  // every word taken must have come out or have been dropped by a reset
  task automatic finish();
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      if (mode[p] == CALIBRATE && cal_count[p] > 0) begin
        fail($sformatf("port %0d: calibration unfinished after %0d of %0d transfers", p, cal_count[p],
                       cal_target[p]));
      end
      if (mode[p] == STRICT) begin
        int missing;
        missing = 0;
        for (int j = head[p]; j < accepted[p]; j++) begin
          missing += doomed[p][j] ? 0 : 1;
        end
        if (missing > 0) begin
          fail($sformatf("port %0d: %0d transfers taken but never sent to the AFE", p, missing));
        end
      end
      $display("[%0t] port %0d: %0d transfers, %0d DAC words checked, %0d dropped by resets", $time, p,
               accepted[p], checked_words[p], dropped[p]);
    end
  endtask

  // the checks at the end of a run, requested by the test
  bit finish_request;
  bit finish_done;

  initial begin
    finish_request = 0;
    finish_done = 0;
  end

  always @(posedge finish_request) begin
    finish();
    finish_done = 1;
  end

endmodule
