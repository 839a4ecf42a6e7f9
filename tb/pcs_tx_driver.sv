`timescale 1ns/1ps

module pcs_tx_driver (
  input  logic        dsp_clk,
  input  logic [1:0]  pcs_tx_ready,
  output logic [31:0] pcs_tx_sym,
  output logic [1:0]  pcs_tx_mark,
  output logic [1:0]  pcs_tx_valid
);

  localparam int XFERS = 1 << 15;

  localparam int IDLE = 0;
  localparam int STREAM = 1;

  logic [33:0] symbols [XFERS];
  int count;

  // per port
  int mode [2];
  int next [2];
  int isolated_until [2];
  int hold_at [2];
  int stop_at [2];
  int gap_percent [2];
  int spacing [2];
  int since_take [2];
  bit offered [2];
  bit ready_seen [2];
  bit extra_mark [2][XFERS];
  int taken_total [2];

  logic [31:0] random_state;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    count = 0;
    random_state = 32'h2545_f491;
    pcs_tx_sym = '0;
    pcs_tx_mark = '0;
    pcs_tx_valid = '0;
    for (int p = 0; p < 2; p++) begin
      mode[p] = IDLE;
      next[p] = 0;
      isolated_until[p] = 0;
      hold_at[p] = XFERS;
      stop_at[p] = XFERS;
      gap_percent[p] = 0;
      spacing[p] = 0;
      since_take[p] = 0;
      offered[p] = 0;
      ready_seen[p] = 0;
      taken_total[p] = 0;
    end
    for (int j = 0; j < XFERS; j++) begin
      symbols[j] = '0;
      extra_mark[0][j] = 0;
      extra_mark[1][j] = 0;
    end
  end

  task automatic load(input string path, input int transfers);
    $readmemh(path, symbols, 0, transfers - 1);
    count = transfers;
  endtask

  // Transfers below isolated_until go out one at a time with a gap long
  // enough for the port's FIFO to run empty, at varying clock phases; the
  // rest stream at the rate that pcs_tx_ready allows.
  task automatic run(input int port, input int isolated, input int stop, input int gaps);
    isolated_until[port] = isolated;
    stop_at[port] = stop;
    gap_percent[port] = gaps;
    mode[port] = STREAM;
  endtask

  task automatic halt(input int port);
    mode[port] = IDLE;
  endtask

  function automatic logic [15:0] symbol_of(input int port, input int index);
    if (index < count) begin
      return symbols[index][16*port +: 16];
    end
    return random_state[15:0] ^ 16'(index * 40503);
  endfunction

  function automatic logic mark_of(input int port, input int index);
    logic mark;
    mark = extra_mark[port][index];
    if (index < count) begin
      mark |= symbols[index][32 + port];
    end
    return mark;
  endfunction

  // A transfer is taken on the rising edge between two falling edges when it
  // was offered and ready was 1 in that cycle.
  always @(negedge dsp_clk) begin
    logic [31:0] junk;
    bit offer;

    for (int p = 0; p < 2; p++) begin
      if (offered[p] && ready_seen[p]) begin
        next[p]++;
        taken_total[p]++;
        since_take[p] = 0;
        spacing[p] = 48 + int'(random() % 23);
      end else begin
        since_take[p]++;
      end
      ready_seen[p] = pcs_tx_ready[p];

      offer = 0;
      if (mode[p] == STREAM && next[p] < stop_at[p] && next[p] < hold_at[p]) begin
        if (next[p] < isolated_until[p]) begin
          offer = since_take[p] >= spacing[p];
        end else if (next[p] == isolated_until[p] && isolated_until[p] > 0) begin
          offer = since_take[p] >= 64;
        end else begin
          offer = int'(random() % 100) >= gap_percent[p];
        end
      end
      offered[p] = offer;

      // idle cycles carry junk symbols and marks, which must be ignored
      junk = random();
      if (offer) begin
        pcs_tx_valid[p] <= 1'b1;
        pcs_tx_sym[16*p +: 16] <= symbol_of(p, next[p]);
        pcs_tx_mark[p] <= mark_of(p, next[p]);
      end else begin
        pcs_tx_valid[p] <= 1'b0;
        pcs_tx_sym[16*p +: 16] <= junk[15:0];
        pcs_tx_mark[p] <= junk[16];
      end
    end
  end

endmodule
