// ==============================================================================
// sre_sram_256x128.sv
// Wrapper of the 256x128 SRAM macro
// ==============================================================================

module sre_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Single port. Before reset both requests are unknown, which is no
  // collision.
  always_ff @(posedge clk) begin
    assert (!((read === 1'b1) && (write === 1'b1)));
  end

endmodule
