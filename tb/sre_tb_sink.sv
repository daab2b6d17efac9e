// ==============================================================================
// sre_tb_sink.sv
// Ready generator for one egress stream
// ==============================================================================

module sre_tb_sink (
  input  logic        clk,
  input  logic [1:0]  mode,
  input  int          percent,
  input  int          stall_permille,
  input  int          stall_max,
  input  logic [31:0] seed,
  input  logic        reseed,
  input  logic        hold,
  input  logic        tvalid,
  output logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  // mode codes
  localparam logic [1:0] ALWAYS      = 2'd0;
  localparam logic [1:0] RANDOM      = 2'd1;
  localparam logic [1:0] AFTER_VALID = 2'd2;
  localparam logic [1:0] WITH_VALID  = 2'd3;

  logic [31:0] state;
  logic        drawn;
  int          stall_left;

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    state      = 32'h1;
    drawn      = 1'b0;
    stall_left = 0;
  end

  // draw the next ready
  always @(posedge clk) begin : draw
    logic [31:0] first;
    logic [31:0] second;
    first  = step(state);
    second = step(first);
    state <= second;

    if (reseed) begin
      state      <= seed | 32'h1;
      stall_left <= 0;
      drawn      <= (mode == ALWAYS);
    end else if (mode == ALWAYS) begin
      drawn <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      drawn      <= 1'b0;
    end else if (stall_max > 0 && int'(first % 1000) < stall_permille) begin
      stall_left <= int'(second % stall_max);
      drawn      <= 1'b0;
    end else begin
      // An AFTER_VALID sink raises tready only in a cycle that follows one
      // with tvalid high, as a legal sink that waits for the source may.
      drawn <= (int'(second % 100) < percent) && (mode == RANDOM || (mode == AFTER_VALID && tvalid === 1'b1));
    end
  end

  // A WITH_VALID sink raises tready in the cycle that tvalid is high, so it
  // waits for the source and never holds a beat back.
  assign tready = ((mode == WITH_VALID) ? (tvalid === 1'b1) : drawn) && !hold;

endmodule
