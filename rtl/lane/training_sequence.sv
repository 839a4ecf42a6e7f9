module training_sequence #(
  parameter int TAPS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            restart,
  input  logic            freeze,
  input  logic            data_arm,
  input  logic            force_data,
  input  logic [3:0]      target,
  input  logic            ffe_adapt_en,
  input  logic            dfe_adapt_en,
  input  logic [6:3]      stage_valid,
  input  logic            decision,
  output logic            known_symbol,
  output logic            symbol_data,
  output logic            symbol_frame_start,
  output logic            symbol_ffe_adapt,
  output logic            symbol_dfe_adapt,
  output logic [TAPS+6:0] history_ahead,
  output logic            locked,
  output logic            position_valid,
  output logic            frozen,
  output logic            data_mode,
  output logic            marker,
  output logic [3:0]      frame
);

  // Bit 0 of the history is the newest training symbol, 1 for +1. Before lock it holds the decisions.

  logic [TAPS+6:0] history;
  logic [3:0]      fill;
  logic [5:0]      match_count;
  logic [11:0]     position_next;

  logic            symbol_valid;
  logic            predicted;
  logic            acquiring;
  logic            symbol_marker;
  logic            symbol_position_valid;
  logic [11:0]     symbol_position;
  logic            at_target;
  logic            freeze_now;
  logic            switch_now;
  logic [2:0]      in_flight;

  function automatic logic next_bit(input logic [11:0] state);
    next_bit = state[11] ^ state[5] ^ state[3] ^ state[0] ^ (state[10:0] == 11'd0);
  endfunction

  assign symbol_valid = stage_valid[6];
  assign predicted = next_bit(history[11:0]);
  assign acquiring = run && !locked && !data_mode;

  // symbol in slicer stage 2
  assign known_symbol = locked ? predicted : decision;
  assign symbol_marker = locked && history[11:0] == 12'h7FF;
  assign symbol_position_valid = position_valid || symbol_marker;
  assign symbol_position = symbol_marker ? 12'd0 : position_next;
  assign symbol_frame_start = symbol_position_valid && symbol_position[7:0] == 8'd0;
  assign at_target = symbol_frame_start && symbol_position[11:8] == target;
  assign freeze_now = freeze && at_target;
  assign switch_now = data_arm && at_target;
  assign symbol_data = data_mode || switch_now;
  assign symbol_ffe_adapt = ffe_adapt_en && symbol_position_valid;
  // The symbol sliced in the cycle of a restart is the last one before it, but its DFE update is dropped with the taps.
  assign symbol_dfe_adapt = !restart && dfe_adapt_en && symbol_position_valid && !frozen && !freeze_now && !data_mode && !switch_now;

  // acquisition, lock and generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (symbol_valid && (acquiring || locked)) begin
      history <= {history[TAPS+5:0], known_symbol};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fill <= '0;
      match_count <= '0;
      locked <= 1'b0;
    end else if (symbol_valid && acquiring) begin
      if (fill != 4'd12) begin
        fill <= fill + 4'd1;
      end else if (decision != predicted) begin
        match_count <= '0;
      end else if (match_count == 6'd63) begin
        locked <= 1'b1;
      end else begin
        match_count <= match_count + 6'd1;
      end
    end
  end

  // position, frame and marker
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      position_valid <= 1'b0;
      position_next <= '0;
      frame <= '0;
    end else if (symbol_valid && symbol_position_valid) begin
      position_valid <= 1'b1;
      position_next <= symbol_position + 12'd1;
      frame <= symbol_position[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= symbol_valid && symbol_marker;
    end
  end

  // freeze and switch to data
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      frozen <= 1'b0;
      data_mode <= 1'b0;
    end else begin
      if (symbol_valid && freeze_now) begin
        frozen <= 1'b1;
      end
      if ((symbol_valid && switch_now) || force_data) begin
        data_mode <= 1'b1;
      end
    end
  end

  // history for the symbol in stage 2, run ahead over the valid symbols in stages 3 to 6
  assign in_flight = {2'd0, stage_valid[3]} + {2'd0, stage_valid[4]} + {2'd0, stage_valid[5]} + {2'd0, stage_valid[6]};

  always_comb begin
    history_ahead = history;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < in_flight) begin
        history_ahead = {history_ahead[TAPS+5:0], next_bit(history_ahead[11:0])};
      end
    end
  end

endmodule
