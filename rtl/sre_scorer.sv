// ==============================================================================
// sre_scorer.sv
// Rank scores, group ranks and the UE report
// ==============================================================================

module sre_scorer (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic         result_band,
  input  logic [2:0]   result_group,
  input  logic [3:0]   result_exponent,
  input  logic [67:0]  result_pivots,
  input  logic [63:0]  group_offsets,
  input  logic [76:0]  band_info,

  output logic         rpt_valid,
  output logic [127:0] rpt_data
);

  typedef logic signed [15:0] score_t;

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
  // Logarithms
  // ----------------------------------------------------------------------------

  logic [12:0] log_value [4];

  for (genvar t = 0; t < 4; t++) begin : gen_log2
    sre_log2 u_log2 (
      .pivot     (result_pivots[17*t +: 17]),
      .exponent  (result_exponent),
      .log_value (log_value[t])
    );
  end

  logic        log_valid;
  logic        log_band;
  logic [2:0]  log_group;
  logic [3:0]  log_exponent;
  logic [12:0] log_pivot [4];
  logic [15:0] log_offset [4];

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= result_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    log_band     <= result_band;
    log_group    <= result_group;
    log_exponent <= result_exponent;
    log_pivot    <= log_value;
    for (int r = 0; r < 4; r++) begin
      if (result_band) begin
        log_offset[r] <= band_info[12 + 16*r +: 16];
      end else begin
        log_offset[r] <= group_offsets[16*r +: 16];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scores
  // ----------------------------------------------------------------------------

  logic        score_valid;
  logic        score_band;
  logic [2:0]  score_group;
  logic [3:0]  score_exponent;
  score_t      score [4];
  logic [14:0] running [4];

  always_comb begin
    running[0] = 15'(log_pivot[0]);
    for (int r = 1; r < 4; r++) begin
      running[r] = running[r-1] + 15'(log_pivot[r]);
    end
  end

  function automatic score_t saturate(input logic signed [17:0] value);
    score_t result;
    if (value > 18'sd32767) begin
      result = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      result = -16'sh8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= log_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    score_band     <= log_band;
    score_group    <= log_group;
    score_exponent <= log_exponent;
    for (int r = 0; r < 4; r++) begin
      score[r] <= saturate(18'(running[r]) - 18'(log_offset[r]));
    end
  end

  // ----------------------------------------------------------------------------
  // Rank and report
  // ----------------------------------------------------------------------------

  // Highest score, the lower rank on a tie
  logic [1:0]  low_rank;
  logic [1:0]  high_rank;
  logic [1:0]  rank;
  logic [15:0] group_rank;

  always_comb begin
    low_rank  = (score[1] > score[0]) ? 2'd1 : 2'd0;
    high_rank = (score[3] > score[2]) ? 2'd3 : 2'd2;
    rank      = (score[high_rank] > score[low_rank]) ? high_rank : low_rank;
  end

  always_ff @(posedge gated_clock) begin
    if (score_valid && !score_band) begin
      for (int m = 0; m < 8; m++) begin
        if (score_group == 3'(m)) begin
          group_rank[2*m +: 2] <= rank;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= score_valid && score_band;
    end
  end

  // The report has a gate of its own from clk, so its enable carries the
  // freeze.
  logic report_clock;

  sre_clock_gate u_report_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && score_valid && score_band),
    .test_enable (scan_en),
    .gated_clock (report_clock)
  );

  always_ff @(posedge report_clock) begin
    rpt_data <= {28'd0, score_exponent, score[3], score[2], score[1], score[0],
                 group_rank, 1'b0, band_info[76], rank, band_info[11:0]};
  end

endmodule
