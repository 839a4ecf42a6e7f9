module startup_sequencer #(
  parameter int PRECODER_TAPS = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        command_valid,
  input  logic [6:0]  command,
  input  logic [3:0]  command_frame,
  input  logic        error_clear,
  input  logic        rx_restart,
  input  logic [3:0]  lane_frozen,
  input  logic [3:0]  lane_data_mode,
  input  logic        transfer,
  input  logic        transfer_mark,
  output logic [1:0]  state,
  output logic        command_error,
  output logic        run,
  output logic        restart,
  output logic        freeze,
  output logic        data_arm,
  output logic [3:0]  target,
  output logic        force_data,
  output logic        capture_start,
  output logic        apply_armed,
  output logic        apply_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] TRAIN = 2'd1;
  localparam logic [1:0] FROZEN = 2'd2;
  localparam logic [1:0] DATA = 2'd3;

  // command bits of SEQ_CTRL
  logic command_start;
  logic command_freeze;
  logic command_arm_data;
  logic command_force_data;
  logic command_restart;
  logic command_arm_apply;
  logic command_capture;

  assign command_start = command_valid && command[0];
  assign command_freeze = command_valid && command[1];
  assign command_arm_data = command_valid && command[2];
  assign command_force_data = command_valid && command[3];
  assign command_restart = command_valid && command[4];
  assign command_arm_apply = command_valid && command[5];
  assign command_capture = command_valid && command[6];

  // an AFE receive reset restarts a running sequencer first, and a command in
  // the same cycle then acts on TRAIN
  logic       reset_restart;
  logic [1:0] current;

  assign reset_restart = rx_restart && (state != IDLE);
  assign current = reset_restart ? TRAIN : state;

  // only the first allowed command of the list acts
  logic allow_start;
  logic allow_freeze;
  logic allow_arm_data;
  logic act_start;
  logic act_freeze;
  logic act_arm_data;
  logic act_force_data;
  logic any_restart;
  logic command_refused;

  assign allow_start = current == IDLE;
  assign allow_freeze = current == TRAIN;
  assign allow_arm_data = current == FROZEN;
  assign act_start = command_start && allow_start && !command_restart;
  assign act_freeze = command_freeze && allow_freeze && !command_restart;
  assign act_arm_data = command_arm_data && allow_arm_data && !command_restart;
  assign act_force_data = command_force_data && !command_restart && !act_start && !act_freeze && !act_arm_data;
  assign any_restart = command_restart || reset_restart;
  assign command_refused = (command_start && !allow_start) || (command_freeze && !allow_freeze) || (command_arm_data && !allow_arm_data) || (command_arm_apply && apply_busy);

  // a freeze or a switch completes when all four lanes report it, after they
  // have first been seen clear of an earlier report
  logic lanes_settled;
  logic all_frozen;
  logic all_data_mode;

  assign all_frozen = &lane_frozen;
  assign all_data_mode = &lane_data_mode;

  logic freeze_done;
  logic data_done;
  logic [1:0] next_state;

  assign freeze_done = !any_restart && !act_force_data && !act_freeze && freeze && lanes_settled && all_frozen;
  assign data_done = !any_restart && !act_force_data && !act_arm_data && data_arm && lanes_settled && all_data_mode;

  always_comb begin
    next_state = state;
    if (any_restart)
      next_state = TRAIN;
    if (act_start)
      next_state = TRAIN;
    if (act_force_data)
      next_state = DATA;
    if (freeze_done)
      next_state = FROZEN;
    if (data_done)
      next_state = DATA;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      run <= 1'b0;
      restart <= 1'b0;
      force_data <= 1'b0;
      capture_start <= 1'b0;
      freeze <= 1'b0;
      data_arm <= 1'b0;
      target <= '0;
      lanes_settled <= 1'b0;
    end else begin
      state <= next_state;
      run <= next_state != IDLE;
      restart <= any_restart;
      force_data <= act_force_data;
      capture_start <= command_capture;
      if (any_restart || act_force_data || freeze_done || data_done) begin
        freeze <= 1'b0;
        data_arm <= 1'b0;
      end
      if (act_freeze) begin
        freeze <= 1'b1;
        target <= command_frame;
      end
      if (act_arm_data) begin
        data_arm <= 1'b1;
        target <= command_frame;
      end
      if (act_freeze || act_arm_data)
        lanes_settled <= 1'b0;
      else if (freeze ? (lane_frozen == '0) : (lane_data_mode == '0))
        lanes_settled <= 1'b1;
    end
  end

  // status error, a new error wins over a clear in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n)
      command_error <= 1'b0;
    else if (command_refused)
      command_error <= 1'b1;
    else if (error_clear)
      command_error <= 1'b0;
  end

  // precoder apply: armed until the next marked transfer, then busy until
  // the transfer that moves tap 1
  logic [3:0] apply_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      apply_armed <= 1'b0;
      apply_count <= '0;
    end else if (apply_armed && transfer && transfer_mark) begin
      apply_armed <= 1'b0;
      apply_count <= 4'(PRECODER_TAPS - 1);
    end else begin
      if (command_arm_apply && !apply_busy)
        apply_armed <= 1'b1;
      if (transfer && apply_count != '0)
        apply_count <= apply_count - 4'd1;
    end
  end

  assign apply_busy = apply_armed || (apply_count != '0);

endmodule
