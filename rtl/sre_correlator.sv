// ==============================================================================
// sre_correlator.sv
// Adjacent-subband delay correlation per occasion
// ==============================================================================

module sre_correlator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [191:0] fill_word,
  input  logic         occasion_end,

  input  logic         occasion_done,
  output logic         sum_valid,
  output logic [23:0]  sum_i,
  output logic [23:0]  sum_q
);

  // ============================================================================
  // Subband history
  // ============================================================================

  // Beats arrive in address order, so the beat four writes back holds the same
  // ports of the previous subband.

  logic [127:0] current_top;
  logic [127:0] history [4];
  logic         history_clock;

  for (genvar port = 0; port < 8; port++) begin : gen_top
    assign current_top[16*port +: 8]   = 8'(fill_word[24*port +: 12] >> 4);
    assign current_top[16*port+8 +: 8] = 8'(fill_word[24*port+12 +: 12] >> 4);
  end

  sre_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history[0] <= current_top;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  // ============================================================================
  // Stage 1: products per port
  // ============================================================================

  // The four 8 x 8 products of each port are registered before they are
  // summed and rounded, so that no path holds both a multiplier and an
  // adder. They load with the fill write, the only cycles whose terms are
  // used, on a gate of their own.

  logic signed [15:0] product_ii [8];
  logic signed [15:0] product_qq [8];
  logic signed [15:0] product_qi [8];
  logic signed [15:0] product_iq [8];
  logic               product_valid;
  logic               product_end;
  logic               product_clock;

  sre_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  for (genvar port = 0; port < 8; port++) begin : gen_product
    logic signed [7:0] upper_i;
    logic signed [7:0] upper_q;
    logic signed [7:0] lower_i;
    logic signed [7:0] lower_q;

    assign upper_i = current_top[16*port +: 8];
    assign upper_q = current_top[16*port+8 +: 8];
    assign lower_i = history[3][16*port +: 8];
    assign lower_q = history[3][16*port+8 +: 8];

    always_ff @(posedge product_clock) begin
      product_ii[port] <= 16'(upper_i) * 16'(lower_i);
      product_qq[port] <= 16'(upper_q) * 16'(lower_q);
      product_qi[port] <= 16'(upper_q) * 16'(lower_i);
      product_iq[port] <= 16'(upper_i) * 16'(lower_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_end   <= 1'b0;
    end else begin
      product_valid <= fill_write & (fill_address > 8'd3);
      product_end   <= occasion_end;
    end
  end

  // ============================================================================
  // Stage 2: rounded terms per port
  // ============================================================================

  logic [12:0] term_i [8];
  logic [12:0] term_q [8];
  logic        term_valid;
  logic        term_end;

  for (genvar port = 0; port < 8; port++) begin : gen_term
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    assign sum_i = 18'(product_ii[port]) + 18'(product_qq[port]) + 18'sd8;
    assign sum_q = 18'(product_qi[port]) - 18'(product_iq[port]) + 18'sd8;

    always_ff @(posedge clk) begin
      term_i[port] <= 13'(sum_i >>> 4);
      term_q[port] <= 13'(sum_q >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_end   <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_end   <= product_end;
    end
  end

  // ============================================================================
  // Stage 3: sum over ports
  // ============================================================================

  logic signed [15:0] port_sum_i;
  logic signed [15:0] port_sum_q;
  logic signed [15:0] term_total_i;
  logic signed [15:0] term_total_q;
  logic               port_sum_valid;
  logic               port_sum_end;

  always_comb begin
    term_total_i = '0;
    term_total_q = '0;
    for (int port = 0; port < 8; port++) begin
      term_total_i = term_total_i + 16'(signed'(term_i[port]));
      term_total_q = term_total_q + 16'(signed'(term_q[port]));
    end
  end

  always_ff @(posedge clk) begin
    port_sum_i <= term_total_i;
    port_sum_q <= term_total_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_sum_valid <= 1'b0;
      port_sum_end   <= 1'b0;
    end else begin
      port_sum_valid <= term_valid;
      port_sum_end   <= term_end;
    end
  end

  // ============================================================================
  // Stage 4: occasion accumulator
  // ============================================================================

  logic [23:0] accumulator_i;
  logic [23:0] accumulator_q;
  logic [23:0] total_i;
  logic [23:0] total_q;
  logic        sum_clock;

  assign total_i = accumulator_i + (port_sum_valid ? 24'(port_sum_i) : 24'd0);
  assign total_q = accumulator_q + (port_sum_valid ? 24'(port_sum_q) : 24'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator_i <= 24'd0;
      accumulator_q <= 24'd0;
      sum_valid     <= 1'b0;
    end else begin
      accumulator_i <= port_sum_end ? 24'd0 : total_i;
      accumulator_q <= port_sum_end ? 24'd0 : total_q;
      sum_valid     <= (sum_valid & !occasion_done) | port_sum_end;
    end
  end

  sre_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (port_sum_end),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
