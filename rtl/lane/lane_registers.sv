module lane_registers #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [11:0]       write_data,
  output logic              ack,
  output logic              error,
  output logic [31:0]       read_data,
  output logic              read_live,

  output logic              ffe_adapt_en,
  output logic              dfe_adapt_en,
  output logic [2:0]        mu_ffe,
  output logic [2:0]        mu_dfe,
  output logic              ffe_write,
  output logic [2:0]        ffe_write_index,
  output logic [11:0]       ffe_write_value,
  input  logic [8*12-1:0]   ffe_taps,
  input  logic [8*TAPS-1:0] dfe_taps,
  output logic              parity_error_clear,

  input  logic              locked,
  input  logic              position_valid,
  input  logic              frozen,
  input  logic              data_mode,
  input  logic              parity_error,
  input  logic [3:0]        frame,
  input  logic [6:0]        deskew,

  input  logic              tx_applying,
  output logic [8*TAPS-1:0] precoder_taps,

  input  logic              capture_busy,
  input  logic              capture_done,
  output logic              capture_read,
  output logic [7:0]        capture_address,
  input  logic              capture_read_done,
  input  logic [63:0]       capture_read_data
);

  // address decode
  logic is_control;
  logic is_status;
  logic is_ffe;
  logic is_dfe;
  logic is_precoder;
  logic is_capture_address;
  logic is_capture_low;
  logic is_capture_high;
  logic listed;

  assign is_control = address == 6'h00;
  assign is_status = address == 6'h01;
  assign is_ffe = address[5:3] == 3'b001;
  assign is_dfe = address[5:4] == 2'b01;
  assign is_precoder = address[5:4] == 2'b10;
  assign is_capture_address = address == 6'h30;
  assign is_capture_low = address == 6'h31;
  assign is_capture_high = address == 6'h32;
  assign listed = is_control | is_status | is_ffe | is_dfe | is_precoder | is_capture_address | is_capture_low | is_capture_high;

  // tap tables, sixteen entries with zeros above the parameter
  logic [TAPS-1:0][7:0] shadow;
  logic [15:0][7:0]     dfe_table;
  logic [15:0][7:0]     precoder_table;
  logic [7:0][11:0]     ffe_table;

  assign ffe_table = ffe_taps;
  assign precoder_taps = shadow;

  for (genvar j = 0; j < 16; j++) begin : g_table
    if (j < TAPS) begin : g_used
      assign dfe_table[j] = dfe_taps[8*j +: 8];
      assign precoder_table[j] = shadow[j];
    end else begin : g_unused
      assign dfe_table[j] = '0;
      assign precoder_table[j] = '0;
    end
  end

  // read data
  logic [31:0] control_word;
  logic [31:0] status_word;
  logic [31:0] selected;
  logic [11:0] ffe_entry;
  logic [7:0]  dfe_entry;
  logic [7:0]  precoder_entry;
  logic [31:0] capture_high;
  logic [31:0] ffe_word;
  logic [31:0] dfe_word;
  logic [31:0] precoder_word;

  assign control_word = {21'b0, mu_dfe, 1'b0, mu_ffe, 2'b0, dfe_adapt_en, ffe_adapt_en};
  assign status_word = {9'b0, deskew, 4'b0, frame, 1'b0, parity_error, capture_done, capture_busy, data_mode, frozen, position_valid, locked};
  assign ffe_entry = ffe_table[address[2:0]];
  assign dfe_entry = dfe_table[address[3:0]];
  assign precoder_entry = precoder_table[address[3:0]];
  assign ffe_word = {{20{ffe_entry[11]}}, ffe_entry};
  assign dfe_word = {{24{dfe_entry[7]}}, dfe_entry};
  assign precoder_word = {{24{precoder_entry[7]}}, precoder_entry};

  always_comb begin
    selected = '0;
    if (is_control) begin
      selected = control_word;
    end
    if (is_status) begin
      selected = status_word;
    end
    if (is_ffe) begin
      selected = ffe_word;
    end
    if (is_dfe) begin
      selected = dfe_word;
    end
    if (is_precoder) begin
      selected = precoder_word;
    end
    if (is_capture_address) begin
      selected = {24'b0, capture_address};
    end
    if (is_capture_high) begin
      selected = capture_high;
    end
  end

  // a shadow tap write while the lane applies its taps is refused
  logic precoder_refused;

  assign precoder_refused = write & is_precoder & tx_applying;

  // answer, one cycle after the request
  // a capture read goes to the macro in the request cycle and answers when the
  // macro has read, so that a read delayed by a capture write still answers
  // within four cycles at the pins.
  logic        answer;
  logic        answer_error;
  logic        answer_read;
  logic [31:0] answer_data;

  assign capture_read = req & ~write & is_capture_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
      answer_error <= 1'b0;
      answer_read <= 1'b0;
    end else begin
      answer <= req & ~capture_read;
      answer_error <= req & (~listed | precoder_refused);
      answer_read <= req & ~write;
    end
  end

  // read data is zero except after a read, so it loads for a read and clears after one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_data <= '0;
    end else if ((req & ~write) | answer_read) begin
      answer_data <= (req & ~write) ? selected : '0;
    end
  end

  assign ack = answer | capture_read_done;
  assign error = answer_error;
  assign read_data = capture_read_done ? capture_read_data[31:0] : answer_data;
  assign read_live = capture_read_done | answer_read;

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ffe_adapt_en <= 1'b0;
      dfe_adapt_en <= 1'b0;
      mu_ffe <= 3'd4;
      mu_dfe <= 3'd4;
      ffe_write <= 1'b0;
      ffe_write_index <= '0;
      ffe_write_value <= '0;
      parity_error_clear <= 1'b0;
      shadow <= '0;
      capture_address <= '0;
      capture_high <= '0;
    end else begin
      ffe_write <= req & write & is_ffe;
      parity_error_clear <= req & write & is_status & write_data[6];
      if (req & write) begin
        ffe_write_index <= address[2:0];
        ffe_write_value <= write_data[11:0];
      end
      if (req & write & is_control) begin
        ffe_adapt_en <= write_data[0];
        dfe_adapt_en <= write_data[1];
        mu_ffe <= write_data[6:4];
        mu_dfe <= write_data[10:8];
      end
      for (int k = 0; k < TAPS; k++) begin
        if (req & write & is_precoder & ~tx_applying & (address[3:0] == 4'(k))) begin
          shadow[k] <= write_data[7:0];
        end
      end
      if (req & write & is_capture_address) begin
        capture_address <= write_data[7:0];
      end
      if (capture_read_done) begin
        capture_address <= capture_address + 8'd1;
        capture_high <= capture_read_data[63:32];
      end
    end
  end

endmodule
