// ==============================================================================
// sre_sram_256x128.sv (single-macro derivative)
// The 256x128 SRAM of a bank built from two 256x64 macros
// ==============================================================================
//
// The derivative holds one SRAM type, the 256x64. Both macros share the
// address, both enables and the clock; the upper macro holds bits 127:64
// of this wrapper (bits 191:128 of the bank word) and the lower one bits
// 63:0 (bits 127:64 of the bank word). Module name and ports are those of
// the released wrapper, which this file replaces in the derivative's design
// file.

module sre_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x64 u_macro_hi (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

  fakeram_256x64 u_macro_lo (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  // Single port. Before reset both requests are unknown, which is no
  // collision.
  always_ff @(posedge clk) begin
    assert (!((read === 1'b1) && (write === 1'b1)));
  end

endmodule
