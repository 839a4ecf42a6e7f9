module lane_rx #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [19:0]       in_pair,
  input  logic              in_valid,
  output logic [11:0]       out_sym,
  output logic [2:0]        out_info,
  output logic              out_valid,
  input  logic              ffe_adapt_en,
  input  logic              dfe_adapt_en,
  input  logic [2:0]        mu_ffe,
  input  logic [2:0]        mu_dfe,
  input  logic              ffe_write,
  input  logic [2:0]        ffe_write_index,
  input  logic [11:0]       ffe_write_value,
  output logic [8*12-1:0]   ffe_taps,
  output logic [TAPS*8-1:0] dfe_taps,
  input  logic              run,
  input  logic              restart,
  input  logic              freeze,
  input  logic              data_arm,
  input  logic              force_data,
  input  logic [3:0]        target,
  input  logic [6:0]        deskew,
  output logic              locked,
  output logic              position_valid,
  output logic              frozen,
  output logic              data_mode,
  output logic              marker,
  output logic [3:0]        frame,
  output logic              parity_error,
  input  logic              parity_error_clear
);

  logic [7:1]      stage_valid;
  logic [13:0]     equalized;
  logic [13:0]     feedback;
  logic [TAPS+6:0] history_ahead;
  logic            decision;
  logic            known_symbol;
  logic            symbol_data;
  logic            symbol_frame_start;
  logic            symbol_ffe_adapt;
  logic            symbol_dfe_adapt;
  logic [14:0]     sliced_symbol;
  logic            sliced_data;
  logic            sliced_ffe_adapt;
  logic [13:0]     sliced_ffe_step;
  logic            sliced_dfe_adapt;
  logic [13:0]     sliced_dfe_step;
  logic            ffe_update;
  logic [13:0]     ffe_step;
  logic            dfe_update;
  logic [13:0]     dfe_step;

  // valid bit of every stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], in_valid};
    end
  end

  // stages 1 to 5
  ffe u_ffe (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_pair       (in_pair),
    .sample_valid      (in_valid),
    .coefficient_write (ffe_write),
    .coefficient_index (ffe_write_index),
    .coefficient_value (ffe_write_value),
    .update            (ffe_update),
    .update_step       (ffe_step),
    .coefficients      (ffe_taps),
    .equalized         (equalized)
  );

  // stages 3 to 5
  dfe #(
    .TAPS (TAPS)
  ) u_dfe (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .history_ahead (history_ahead),
    .update        (dfe_update),
    .update_step   (dfe_step),
    .taps          (dfe_taps),
    .feedback      (feedback)
  );

  // stages 6 and 7
  slicer u_slicer (
    .clk                (clk),
    .equalized          (equalized),
    .feedback           (feedback),
    .mu_ffe             (mu_ffe),
    .mu_dfe             (mu_dfe),
    .decision           (decision),
    .known_symbol       (known_symbol),
    .symbol_data        (symbol_data),
    .symbol_frame_start (symbol_frame_start),
    .symbol_ffe_adapt   (symbol_ffe_adapt),
    .symbol_dfe_adapt   (symbol_dfe_adapt),
    .symbol             (sliced_symbol),
    .data               (sliced_data),
    .ffe_adapt          (sliced_ffe_adapt),
    .ffe_step           (sliced_ffe_step),
    .dfe_adapt          (sliced_dfe_adapt),
    .dfe_step           (sliced_dfe_step)
  );

  training_sequence #(
    .TAPS (TAPS)
  ) u_training (
    .clk                (clk),
    .rst_n              (rst_n),
    .run                (run),
    .restart            (restart),
    .freeze             (freeze),
    .data_arm           (data_arm),
    .force_data         (force_data),
    .target             (target),
    .ffe_adapt_en       (ffe_adapt_en),
    .dfe_adapt_en       (dfe_adapt_en),
    .stage_valid        (stage_valid[6:3]),
    .decision           (decision),
    .known_symbol       (known_symbol),
    .symbol_data        (symbol_data),
    .symbol_frame_start (symbol_frame_start),
    .symbol_ffe_adapt   (symbol_ffe_adapt),
    .symbol_dfe_adapt   (symbol_dfe_adapt),
    .history_ahead      (history_ahead),
    .locked             (locked),
    .position_valid     (position_valid),
    .frozen             (frozen),
    .data_mode          (data_mode),
    .marker             (marker),
    .frame              (frame)
  );

  // LMS updates, in step with valid symbols at the input register (FFE) and stage 3 (DFE)
  adapt_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .push          (stage_valid[7]),
    .push_ffe      (sliced_ffe_adapt),
    .push_ffe_step (sliced_ffe_step),
    .push_dfe      (sliced_dfe_adapt),
    .push_dfe_step (sliced_dfe_step),
    .ffe_symbol    (in_valid),
    .dfe_symbol    (stage_valid[3]),
    .ffe_update    (ffe_update),
    .ffe_step      (ffe_step),
    .dfe_update    (dfe_update),
    .dfe_step      (dfe_step)
  );

  // stages 8 to 11
  deskew_buffer u_deskew (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .restart            (restart),
    .symbol_valid       (stage_valid[7]),
    .symbol             (sliced_symbol),
    .symbol_data        (sliced_data),
    .deskew             (deskew),
    .out_sym            (out_sym),
    .out_info           (out_info),
    .out_valid          (out_valid),
    .parity_error       (parity_error),
    .parity_error_clear (parity_error_clear)
  );

endmodule
