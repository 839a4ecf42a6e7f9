module adapt_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        push,
  input  logic        push_ffe,
  input  logic [13:0] push_ffe_step,
  input  logic        push_dfe,
  input  logic [13:0] push_dfe_step,
  input  logic        ffe_symbol,
  input  logic        dfe_symbol,
  output logic        ffe_update,
  output logic [13:0] ffe_step,
  output logic        dfe_update,
  output logic [13:0] dfe_step
);

  // Each filter applies the update of symbol m when symbol m+7 passes its coefficient read point.
  // At most seven sliced symbols wait for either read point, so eight entries never overflow.

  logic [7:0]       entry_ffe;
  logic [7:0][13:0] entry_ffe_step;
  logic [7:0]       entry_dfe;
  logic [7:0][13:0] entry_dfe_step;
  logic [2:0]       write_pointer;
  logic [2:0]       ffe_pointer;
  logic [2:0]       dfe_pointer;
  logic [2:0]       ffe_count;
  logic [2:0]       dfe_count;
  logic             ffe_pop;
  logic             dfe_pop;
  logic             ffe_bypass;
  logic [2:0]       write_pointer_next;
  logic [2:0]       ffe_pointer_next;
  logic [2:0]       dfe_pointer_next;
  logic             ffe_head;
  logic [13:0]      ffe_head_step;
  logic             dfe_head;
  logic [13:0]      dfe_head_step;

  assign ffe_pop = ffe_symbol && ffe_count == 3'd7;
  assign dfe_pop = dfe_symbol && dfe_count == 3'd7;

  assign write_pointer_next = push ? write_pointer + 3'd1 : write_pointer;
  assign ffe_pointer_next = ffe_pop ? ffe_pointer + 3'd1 : ffe_pointer;
  assign dfe_pointer_next = dfe_pop ? dfe_pointer + 3'd1 : dfe_pointer;

  // The FFE read point can meet the update of a symbol that has only just left the slicer,
  // so that entry bypasses the queue. Otherwise both heads come from registers loaded a cycle early.
  assign ffe_update = ffe_pop && (ffe_bypass ? push_ffe : ffe_head);
  assign ffe_step = ffe_bypass ? push_ffe_step : ffe_head_step;
  assign dfe_update = dfe_pop && dfe_head;
  assign dfe_step = dfe_head_step;

  // entries
  // A step is read only behind its update bit, so it is written only with that bit set.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_ffe[write_pointer] <= push_ffe;
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_ffe) begin
      entry_ffe_step[write_pointer] <= push_ffe_step;
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_dfe) begin
      entry_dfe_step[write_pointer] <= push_dfe_step;
    end
  end

  // a restart drops every pending DFE update, since the taps are cleared
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      entry_dfe <= '0;
    end else if (push) begin
      entry_dfe[write_pointer] <= push_dfe;
    end
  end

  // heads
  // An entry reaches the DFE read point at least two cycles after its push, so its head needs no bypass.
  logic ffe_head_next;
  logic ffe_head_pushed;

  assign ffe_head_pushed = push && write_pointer == ffe_pointer_next;
  assign ffe_head_next = ffe_head_pushed ? push_ffe : entry_ffe[ffe_pointer_next];

  always_ff @(posedge clk) begin
    ffe_head <= ffe_head_next;
  end

  // each head step loads only behind a set head bit, the one case in which it is read
  always_ff @(posedge clk) begin
    if (ffe_head_next) begin
      ffe_head_step <= ffe_head_pushed ? push_ffe_step : entry_ffe_step[ffe_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      dfe_head <= 1'b0;
    end else begin
      dfe_head <= entry_dfe[dfe_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_dfe[dfe_pointer_next]) begin
      dfe_head_step <= entry_dfe_step[dfe_pointer_next];
    end
  end

  // pointers and warm-up counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      ffe_pointer <= '0;
      dfe_pointer <= '0;
      ffe_bypass <= 1'b1;
      ffe_count <= '0;
      dfe_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      ffe_pointer <= ffe_pointer_next;
      dfe_pointer <= dfe_pointer_next;
      ffe_bypass <= write_pointer_next == ffe_pointer_next;
      if (ffe_symbol && ffe_count != 3'd7) begin
        ffe_count <= ffe_count + 3'd1;
      end
      if (dfe_symbol && dfe_count != 3'd7) begin
        dfe_count <= dfe_count + 3'd1;
      end
    end
  end

endmodule
