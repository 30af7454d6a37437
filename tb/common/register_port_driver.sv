// ============================================================================
// register_port_driver.sv  Control-domain register port requester
// ============================================================================

`timescale 1ps / 1fs

module register_port_driver #(
  parameter int TIMEOUT_CYCLES = 4096
) (
  input  logic        clk,
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  int accesses;
  int timeouts;
  int wait_cycles;

  initial begin
    request_valid   = 1'b0;
    request_write   = 1'b0;
    request_address = 16'd0;
    request_wdata   = 32'd0;
    accesses        = 0;
    timeouts        = 0;
  end

  // ---------------------------------------------------------------- access
  // The request is presented at once. A caller that resumes just after the
  // edge ending a reset therefore lands in the first cycle after it. Ready
  // and the response are sampled on the falling edge, where they are stable.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit timed_out);
    int cycles;

    timed_out       = 1'b0;
    error           = 1'b0;
    rdata           = 32'd0;
    accesses++;
    request_valid   = 1'b1;
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;

    // Request transfer
    cycles = 0;
    forever begin
      @(negedge clk);
      if (request_ready === 1'b1 || cycles >= TIMEOUT_CYCLES) break;
      cycles++;
    end
    @(posedge clk);
    #1;
    request_valid = 1'b0;
    wait_cycles   = cycles;
    if (cycles >= TIMEOUT_CYCLES) begin
      timed_out = 1'b1;
      timeouts++;
      return;
    end

    // Response
    cycles = 0;
    forever begin
      @(negedge clk);
      if (response_valid === 1'b1 || cycles >= TIMEOUT_CYCLES) break;
      cycles++;
    end
    if (cycles >= TIMEOUT_CYCLES) begin
      timed_out = 1'b1;
      timeouts++;
      return;
    end
    rdata = response_rdata;
    error = response_error;
    @(posedge clk);
    #1;
  endtask

endmodule
