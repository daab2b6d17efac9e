// ==============================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 SRAM macro
// ==============================================================================

// A write replaces the stored word. rd_out holds the addressed word after a
// read and is unknown after any other edge, including a write.

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]   rd_out;
  input      [7:0]    addr_in;
  input               we_in;
  input      [63:0]   wd_in;
  input               clk;
  input               ce_in;

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      mem[addr_in] <= wd_in;

    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
