`timescale 1ns/1ps

module apb_master (
  input  logic        apb_clk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 400;

  int failures;
  int accesses;
  int longest_wait;

  // One access at a time is handed over from the test through these
  // variables and carried out by the process below, which keeps the bus
  // code in one place.
  bit request;
  bit response;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit request_now;
  int request_reset_hold;
  logic [31:0] response_data;
  logic response_error;
  bit response_done;
  int response_waits;

  initial begin
    failures = 0;
    accesses = 0;
    longest_wait = 0;
    request = 0;
    response = 0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    request_now = 0;
    request_reset_hold = 0;
    response_data = '0;
    response_error = 1'b0;
    response_done = 0;
    response_waits = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Outputs are sampled 0.5 ns before the rising edge that completes the
  // access, so a combinational pready is seen as the slave presents it.
  // done stays 0 when apb_presetn cut the access short or it timed out. The
  // answer goes back before the completing edge, so that a request made at
  // once takes the setup phase right after that edge.
  initial begin
    bit chained;
    chained = 0;
    forever begin
      int waits;
      int held;
      wait (request);
      response_done = 0;
      response_data = '0;
      response_error = 1'b0;
      waits = 0;
      held = 0;
      if (!request_now && !chained) begin
        @(negedge apb_clk);
      end
      chained = 0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      forever begin
        #4.5;
        if (!apb_presetn) begin
          held++;
          if (held >= 2 && apb_pready !== 1'b0) begin
            failures++;
            $display("BENCH FAIL [%0t] apb_pready is 1 during apb_presetn", $time);
          end
          if (held > request_reset_hold) begin
            break;
          end
        end else if (apb_pready) begin
          response_data = apb_prdata;
          response_error = apb_pslverr;
          response_done = 1;
          break;
        end
        @(negedge apb_clk);
        waits++;
        if (waits > WAIT_LIMIT) begin
          failures++;
          $display("BENCH FAIL [%0t] APB %s of 0x%04h got no pready in %0d cycles", $time,
                   request_write ? "write" : "read", request_address, WAIT_LIMIT);
          break;
        end
      end
      accesses++;
      response_waits = waits;
      if (waits > longest_wait) begin
        longest_wait = waits;
      end
      request = 0;
      response = 1;
      @(negedge apb_clk);
      if (request && response_done) begin
        chained = 1;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwdata = '0;
      end
    end
  end

  // With now set, the caller is at a falling edge and the setup phase is
  // sampled by the next rising edge.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output bit done,
                        input bit now = 0, input int reset_hold = 0);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_now = now;
    request_reset_hold = reset_hold;
    response = 0;
    request = 1;
    wait (response);
    response = 0;
    rdata = response_data;
    error = response_error;
    done = response_done;
  endtask

endmodule
