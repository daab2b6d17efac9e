// ==============================================================================
// sre_gram_acc.sv
// Group and band sums of the Gram products
// ==============================================================================

module sre_gram_acc #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 freeze,
  input  logic                 scan_en,

  input  logic                 ue_start,
  input  logic [76:0]          ue_info,

  input  logic                 gram_valid,
  input  logic                 gram_first,
  input  logic                 gram_last,
  input  logic [2:0]           gram_group,
  input  logic [LANES*268-1:0] gram_products,

  output logic                 group_ready,
  output logic [2:0]           group_index,
  output logic [395:0]         group_matrix,
  output logic [63:0]          group_offsets,

  output logic                 band_ready,
  output logic [443:0]         band_matrix,
  output logic [76:0]          band_info
);

  // ----------------------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------------------

  // Off-diagonal m has its real part at 2m and its imaginary part at 2m + 1
  localparam int LANE_DIAG  = 16;
  localparam int LANE_OFF   = 17;
  localparam int GROUP_DIAG = 24;
  localparam int GROUP_OFF  = 25;
  localparam int BAND_DIAG  = 27;
  localparam int BAND_OFF   = 28;

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------

  // The ready flags run on the freeze gate. Every register with a load
  // enable has a gate of its own from clk, whose enable carries the freeze,
  // so that no gate stands behind another.

  logic gated_clock;
  logic pending_clock;
  logic current_clock;
  logic sum_clock;
  logic group_clock;
  logic band_clock;
  logic band_info_clock;

  sre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!freeze || reset),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  sre_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && ue_start),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  sre_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && gram_valid && gram_first && (gram_group == 3'd0)),
    .test_enable (scan_en),
    .gated_clock (current_clock)
  );

  sre_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && gram_valid),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  sre_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && gram_valid && gram_last),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  sre_clock_gate u_band_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && group_ready),
    .test_enable (scan_en),
    .gated_clock (band_clock)
  );

  sre_clock_gate u_band_info_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && group_ready && (group_index == 3'd7)),
    .test_enable (scan_en),
    .gated_clock (band_info_clock)
  );

  // ----------------------------------------------------------------------------
  // UE record
  // ----------------------------------------------------------------------------

  // The next UE's start can arrive while the last slots of the current UE
  // are still in the lanes, so its record waits until its first slot.
  logic [76:0] pending_info;
  logic [76:0] current_info;
  logic [76:0] hold_info;

  always_ff @(posedge pending_clock) begin
    pending_info <= ue_info;
  end

  always_ff @(posedge current_clock) begin
    current_info <= pending_info;
  end

  // ----------------------------------------------------------------------------
  // Group sums
  // ----------------------------------------------------------------------------

  logic        [GROUP_DIAG-1:0] diag_sum    [4];
  logic        [GROUP_DIAG-1:0] diag_total  [4];
  logic signed [GROUP_OFF-1:0]  off_sum     [12];
  logic signed [GROUP_OFF-1:0]  off_total   [12];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      diag_total[c] = gram_first ? '0 : diag_sum[c];
      for (int l = 0; l < LANES; l++) begin
        diag_total[c] = diag_total[c] + GROUP_DIAG'(gram_products[268*l + LANE_DIAG*c +: LANE_DIAG]);
      end
    end
    for (int c = 0; c < 12; c++) begin
      off_total[c] = gram_first ? '0 : off_sum[c];
      for (int l = 0; l < LANES; l++) begin
        off_total[c] = off_total[c] + GROUP_OFF'(signed'(gram_products[268*l + 64 + LANE_OFF*c +: LANE_OFF]));
      end
    end
  end

  always_ff @(posedge sum_clock) begin
    diag_sum <= diag_total;
    off_sum  <= off_total;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= gram_valid && gram_last;
    end
  end

  always_ff @(posedge group_clock) begin
    group_index <= gram_group;
    hold_info   <= current_info;
    for (int c = 0; c < 4; c++) begin
      group_matrix[GROUP_DIAG*c +: GROUP_DIAG] <= diag_total[c];
    end
    for (int c = 0; c < 12; c++) begin
      group_matrix[4*GROUP_DIAG + GROUP_OFF*c +: GROUP_OFF] <= off_total[c];
    end
  end

  assign group_offsets = hold_info[75:12];

  // ----------------------------------------------------------------------------
  // Band sums
  // ----------------------------------------------------------------------------

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      band_ready <= 1'b0;
    end else begin
      band_ready <= group_ready && (group_index == 3'd7);
    end
  end

  always_ff @(posedge band_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (group_index == 3'd0) begin
        band_matrix[BAND_DIAG*c +: BAND_DIAG] <= BAND_DIAG'(group_matrix[GROUP_DIAG*c +: GROUP_DIAG]);
      end else begin
        band_matrix[BAND_DIAG*c +: BAND_DIAG] <= band_matrix[BAND_DIAG*c +: BAND_DIAG]
                                               + BAND_DIAG'(group_matrix[GROUP_DIAG*c +: GROUP_DIAG]);
      end
    end
    for (int c = 0; c < 12; c++) begin
      if (group_index == 3'd0) begin
        band_matrix[4*BAND_DIAG + BAND_OFF*c +: BAND_OFF] <=
          BAND_OFF'(signed'(group_matrix[4*GROUP_DIAG + GROUP_OFF*c +: GROUP_OFF]));
      end else begin
        band_matrix[4*BAND_DIAG + BAND_OFF*c +: BAND_OFF] <=
          band_matrix[4*BAND_DIAG + BAND_OFF*c +: BAND_OFF]
          + BAND_OFF'(signed'(group_matrix[4*GROUP_DIAG + GROUP_OFF*c +: GROUP_OFF]));
      end
    end
  end

  always_ff @(posedge band_info_clock) begin
    band_info <= hold_info;
  end

endmodule
