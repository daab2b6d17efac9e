// ==============================================================================
// sre_ramp.sv
// Per-subband phasors for occasions 1 to 3
// ==============================================================================

module sre_ramp
  import sre_tables_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        freeze,
  input  logic        scan_en,

  input  logic        ue_start,
  input  logic [47:0] ue_slopes,
  input  logic        slot_valid,
  input  logic [3:0]  slot_pair,
  input  logic        slot_odd,

  output logic [71:0] phasor
);

  typedef logic signed [11:0] component_t;

  localparam component_t FULL_SCALE = 12'sd2047;

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------

  logic gated_clock;

  sre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!freeze || reset),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ----------------------------------------------------------------------------
  // Subband phases
  // ----------------------------------------------------------------------------

  // The phasor register changes with the last slot of a subband, so that it
  // shows the phasors of the slot that the buffer presents in the same
  // cycle. The phasors of the following subband are computed meanwhile.
  logic        subband_end;
  logic [15:0] slope [3];
  logic [15:0] phase [3];
  component_t  next_cosine [3];
  component_t  next_sine [3];
  logic        sequence_start;

  assign subband_end = slot_valid && (slot_pair == 4'd15) && ((LANES == 2) || slot_odd);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      sequence_start <= 1'b0;
    end else begin
      sequence_start <= ue_start || subband_end;
    end
  end

  // These gates stand in for the freeze gate, so their enables carry the
  // freeze.
  logic slope_clock;
  logic subband_clock;

  sre_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && ue_start),
    .test_enable (scan_en),
    .gated_clock (slope_clock)
  );

  sre_clock_gate u_subband_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && (ue_start || subband_end)),
    .test_enable (scan_en),
    .gated_clock (subband_clock)
  );

  always_ff @(posedge slope_clock) begin
    for (int k = 0; k < 3; k++) begin
      slope[k] <= ue_slopes[16*k +: 16];
    end
  end

  always_ff @(posedge subband_clock) begin
    if (ue_start) begin
      for (int k = 0; k < 3; k++) begin
        phase[k] <= ue_slopes[16*k +: 16];
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        phase[k] <= phase[k] + slope[k];
      end
    end
  end

  always_ff @(posedge subband_clock) begin
    if (ue_start) begin
      for (int k = 0; k < 3; k++) begin
        phasor[24*k +: 12]      <= FULL_SCALE;
        phasor[24*k + 12 +: 12] <= 12'sd0;
      end
    end else begin
      foreach (next_cosine[k]) begin
        phasor[24*k +: 12] <= next_cosine[k];
      end
      foreach (next_sine[k]) begin
        phasor[24*k + 12 +: 12] <= next_sine[k];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Table sequence
  // ----------------------------------------------------------------------------

  // Six lookups, sine then cosine for each occasion, on one quarter-wave table
  logic       issue_valid;
  logic [2:0] issue_step;
  logic [9:0] turn;
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic       cosine_step;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_step  <= 3'd0;
    end else if (sequence_start) begin
      issue_valid <= 1'b1;
      issue_step  <= 3'd0;
    end else if (issue_valid) begin
      issue_valid <= (issue_step != 3'd5);
      issue_step  <= issue_step + 3'd1;
    end
  end

  always_comb begin
    case (issue_step[2:1])
      2'd0: turn = 10'((17'(phase[0]) + 17'd32) >> 6);
      2'd1: turn = 10'((17'(phase[1]) + 17'd32) >> 6);
      default: turn = 10'((17'(phase[2]) + 17'd32) >> 6);
    endcase
    quadrant    = turn[9:8];
    offset      = turn[7:0];
    cosine_step = issue_step[0];
  end

  // T[256 - i] is read as T[-i mod 256], except T[256] itself
  logic       lookup_valid;
  logic [2:0] lookup_step;
  logic [7:0] lookup_address;
  logic       lookup_full;
  logic       lookup_negative;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    lookup_step <= issue_step;
    if (quadrant[0] ^ cosine_step) begin
      lookup_address <= -offset;
      lookup_full    <= (offset == 8'd0);
    end else begin
      lookup_address <= offset;
      lookup_full    <= 1'b0;
    end
    lookup_negative <= quadrant[1] ^ (cosine_step && quadrant[0]);
  end

  logic       table_valid;
  logic [2:0] table_step;
  logic       table_negative;
  component_t table_value;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= lookup_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    table_step     <= lookup_step;
    table_negative <= lookup_negative;
    if (lookup_full) begin
      table_value <= FULL_SCALE;
    end else begin
      table_value <= component_t'(SINE_QUARTER[{1'b0, lookup_address}]);
    end
  end

  // One gate per table result. The results are read with foreach above, so
  // that tools that infer memories keep them as registers.
  for (genvar k = 0; k < 3; k++) begin : gen_next
    logic sine_clock;
    logic cosine_clock;

    sre_clock_gate u_sine_gate (
      .clk         (clk),
      .enable      ((!freeze || reset) && table_valid && (table_step == 3'(2*k))),
      .test_enable (scan_en),
      .gated_clock (sine_clock)
    );

    sre_clock_gate u_cosine_gate (
      .clk         (clk),
      .enable      ((!freeze || reset) && table_valid && (table_step == 3'(2*k + 1))),
      .test_enable (scan_en),
      .gated_clock (cosine_clock)
    );

    always_ff @(posedge sine_clock) begin
      next_sine[k] <= table_negative ? -table_value : table_value;
    end

    always_ff @(posedge cosine_clock) begin
      next_cosine[k] <= table_negative ? -table_value : table_value;
    end
  end

endmodule
