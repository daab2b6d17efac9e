// ==============================================================================
// sre_tb_monitor.sv
// AXI4-Stream source rules and stall counts on one stream
// ==============================================================================

module sre_tb_monitor #(
  parameter int    WIDTH = 257,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             active,
  input  int               cycle,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] payload,
  output int               errors,
  output int               cycles,
  output int               ready_low,
  output int               stall_longest
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 5;

  logic             pending;
  logic [WIDTH-1:0] held;
  int               stall;

  initial begin
    pending       = 1'b0;
    held          = '0;
    errors        = 0;
    cycles        = 0;
    ready_low     = 0;
    stall         = 0;
    stall_longest = 0;
  end

  task automatic complain(input string text);
    if (errors < PRINT_LIMIT)
      $display("ERROR: cycle %0d: %s %s", cycle, NAME, text);
    errors++;
  endtask

  // A beat offered and not taken must stay as it was until it moves.
  always @(posedge clk) begin
    if (!active) begin
      pending <= 1'b0;
    end else begin
      if ($isunknown(tvalid) || $isunknown(tready))
        complain("tvalid or tready is unknown");
      else if (tvalid && $isunknown(payload))
        complain("carries unknown bits in a valid beat");

      if (pending && tvalid !== 1'b1)
        complain("tvalid fell before its beat moved");
      else if (pending && payload !== held)
        complain("beat changed before it moved");

      pending <= (tvalid === 1'b1) && (tready !== 1'b1);
      held    <= payload;
    end
  end

  // ready low and stall lengths
  always @(posedge clk) begin
    if (!active) begin
      stall <= 0;
    end else begin
      cycles <= cycles + 1;
      if (tready !== 1'b1)
        ready_low <= ready_low + 1;
      if (tvalid === 1'b1 && tready !== 1'b1) begin
        stall <= stall + 1;
        if (stall + 1 > stall_longest)
          stall_longest <= stall + 1;
      end else begin
        stall <= 0;
      end
    end
  end

endmodule
