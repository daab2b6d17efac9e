// ==============================================================================
// sre_log2.sv
// Table logarithm of one pivot
// ==============================================================================

module sre_log2
  import sre_tables_pkg::*;
(
  input  logic [16:0] pivot,
  input  logic [3:0]  exponent,
  output logic [12:0] log_value
);

  logic [4:0]  length;
  logic [5:0]  fraction;
  logic [4:0]  whole;

  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (pivot[b]) begin
        length = 5'(b + 1);
      end
    end
    fraction = 6'((pivot << (5'd17 - length)) >> 10);
    whole    = length - 5'd1 + 5'(exponent);
    if (length == 5'd0) begin
      log_value = 13'd0;
    end else begin
      log_value = {whole, LOG2_FRACTION[fraction]};
    end
  end

endmodule
