module deskew_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        restart,
  input  logic [3:0]  marker,
  input  logic [11:0] count_north,
  input  logic [11:0] count_south,
  input  logic        manual,
  input  logic [27:0] manual_delay,
  output logic [27:0] delay,
  output logic        deskew_valid,
  output logic        skew_error
);

  localparam logic [11:0] MAX_DELAY = 12'd96;

  // marker stamps, pairs A and C sit in the north row
  logic [3:0][11:0] stamp;
  logic [3:0]       stamped;

  always_ff @(posedge clock) begin
    if (!reset_n || restart)
      stamped <= '0;
    else
      stamped <= stamped | marker;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_stamp
    always_ff @(posedge clock) begin
      if (marker[pair] && !stamped[pair])
        stamp[pair] <= (pair % 2 == 0) ? count_north : count_south;
    end
  end

  // The stamps change only when one is taken, so each stage below loads only in the cycles
  // in which its inputs can have changed, as a new stamp moves down the pipeline.
  logic [3:0] stamp_moving;

  always_ff @(posedge clock) begin
    if (!reset_n)
      stamp_moving <= '0;
    else
      stamp_moving <= {stamp_moving[2:0], |(marker & ~stamped)};
  end

  // stage 1: arrival against pair A
  logic [3:1][11:0] relative;

  always_ff @(posedge clock) begin
    if (stamp_moving[0]) begin
      relative[1] <= stamp[1] - stamp[0];
      relative[2] <= stamp[2] - stamp[0];
      relative[3] <= stamp[3] - stamp[0];
    end
  end

  // stage 2: partial extremes
  logic [11:0] high_ab;
  logic [11:0] low_ab;
  logic [11:0] high_cd;
  logic [11:0] low_cd;

  always_ff @(posedge clock) begin
    if (stamp_moving[1]) begin
      high_ab <= relative[1][11] ? 12'd0 : relative[1];
      low_ab <= relative[1][11] ? relative[1] : 12'd0;
      high_cd <= ($signed(relative[2]) > $signed(relative[3])) ? relative[2] : relative[3];
      low_cd <= ($signed(relative[2]) > $signed(relative[3])) ? relative[3] : relative[2];
    end
  end

  // stage 3: extremes
  logic [11:0] high;
  logic [11:0] low;

  always_ff @(posedge clock) begin
    if (stamp_moving[2]) begin
      high <= ($signed(high_ab) > $signed(high_cd)) ? high_ab : high_cd;
      low <= ($signed(low_ab) < $signed(low_cd)) ? low_ab : low_cd;
    end
  end

  // stage 4: delays and spread; the arrivals are static once all four stamps
  // are taken, so they are used here without copies along the pipeline, and a
  // delay needs only 7 bits when the spread is in range
  logic [3:0][6:0] difference;
  logic [11:0]     spread;

  // stage 4 reads stage 1 as well as stage 3
  always_ff @(posedge clock) begin
    if (stamp_moving[1] || stamp_moving[3]) begin
      difference[0] <= high[6:0];
      difference[1] <= 7'(high - relative[1]);
      difference[2] <= 7'(high - relative[2]);
      difference[3] <= 7'(high - relative[3]);
      spread <= high - low;
    end
  end

  // stage 5: result, taken once when the stamps have passed the pipeline
  logic [4:0]  stage_ready;
  logic [27:0] computed;

  always_ff @(posedge clock) begin
    if (!reset_n || restart)
      stage_ready <= '0;
    else
      stage_ready <= {stage_ready[3:0], &stamped};
  end

  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      computed <= '0;
      deskew_valid <= 1'b0;
      skew_error <= 1'b0;
    end else if (stage_ready[4] && !deskew_valid && !skew_error) begin
      if (spread > MAX_DELAY) begin
        skew_error <= 1'b1;
      end else begin
        computed <= difference;
        deskew_valid <= 1'b1;
      end
    end
  end

  // delays in force, manual values above the range are taken as 96
  for (genvar pair = 0; pair < 4; pair++) begin : g_delay
    logic [6:0] manual_pair;

    assign manual_pair = manual_delay[7 * pair +: 7];

    always_ff @(posedge clock) begin
      if (!reset_n)
        delay[7 * pair +: 7] <= '0;
      else if (!manual)
        delay[7 * pair +: 7] <= computed[7 * pair +: 7];
      else if (manual_pair > 7'(MAX_DELAY))
        delay[7 * pair +: 7] <= 7'(MAX_DELAY);
      else
        delay[7 * pair +: 7] <= manual_pair;
    end
  end

endmodule
