// ==============================================================================
// sre_lane.sv
// Occasion alignment and Gram products for one port
// ==============================================================================

module sre_lane #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   freeze,
  input  logic                   scan_en,

  input  logic                   slot_valid,
  input  logic [9:0]             slot_beat,
  input  logic                   slot_odd,
  input  logic [95:0]            slot_sample,
  input  logic [71:0]            phasor,

  output logic                   beat_valid,
  output logic                   beat_last,
  output logic [256/LANES-1:0]   beat_data,

  output logic                   gram_valid,
  output logic                   gram_first,
  output logic                   gram_last,
  output logic [2:0]             gram_group,
  output logic [267:0]           gram_products
);

  typedef logic signed [11:0] sample_t;
  typedef logic signed [15:0] aligned_t;
  typedef logic signed [23:0] product_t;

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
  // Input register
  // ----------------------------------------------------------------------------

  // With one lane a beat takes two slots, the even port first
  logic slot_first;
  logic slot_second;

  assign slot_first  = (LANES == 2) || !slot_odd;
  assign slot_second = (LANES == 2) || slot_odd;

  logic        input_valid;
  logic        input_last;
  logic        input_group_first;
  logic        input_group_last;
  logic        input_second;
  logic [2:0]  input_group;
  logic [95:0] input_sample;
  logic [71:0] input_phasor;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= slot_valid;
      input_last  <= slot_valid && slot_second && (slot_beat == 10'd1023);
    end
  end

  always_ff @(posedge gated_clock) begin
    input_group_first <= slot_first && (slot_beat[6:0] == 7'd0);
    input_group_last  <= slot_second && (slot_beat[6:0] == 7'd127);
    input_second      <= slot_second;
    input_group       <= slot_beat[9:7];
    input_sample      <= slot_sample;
    input_phasor      <= phasor;
  end

  // ----------------------------------------------------------------------------
  // Rotation products
  // ----------------------------------------------------------------------------

  sample_t sample_i [4];
  sample_t sample_q [4];
  sample_t cosine   [1:3];
  sample_t sine     [1:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample_i[k] = input_sample[24*k +: 12];
      sample_q[k] = input_sample[24*k+12 +: 12];
    end
    for (int k = 1; k < 4; k++) begin
      cosine[k] = input_phasor[24*(k-1) +: 12];
      sine[k]   = input_phasor[24*(k-1)+12 +: 12];
    end
  end

  logic       product_valid;
  logic       product_last;
  logic       product_group_first;
  logic       product_group_last;
  logic       product_second;
  logic [2:0] product_group;
  sample_t    reference_i;
  sample_t    reference_q;
  product_t   i_cos [1:3];
  product_t   q_sin [1:3];
  product_t   q_cos [1:3];
  product_t   i_sin [1:3];

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= input_valid;
      product_last  <= input_last;
    end
  end

  always_ff @(posedge gated_clock) begin
    product_group_first <= input_group_first;
    product_group_last  <= input_group_last;
    product_second      <= input_second;
    product_group       <= input_group;
    reference_i         <= sample_i[0];
    reference_q         <= sample_q[0];
    for (int k = 1; k < 4; k++) begin
      i_cos[k] <= sample_i[k] * cosine[k];
      q_sin[k] <= sample_q[k] * sine[k];
      q_cos[k] <= sample_q[k] * cosine[k];
      i_sin[k] <= sample_i[k] * sine[k];
    end
  end

  // ----------------------------------------------------------------------------
  // Aligned samples
  // ----------------------------------------------------------------------------

  function automatic aligned_t round_saturate(input logic signed [24:0] value);
    logic signed [17:0] rounded;
    aligned_t           result;
    rounded = 18'((value + 25'sd64) >>> 7);
    if (rounded > 18'sd32767) begin
      result = 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      result = -16'sh8000;
    end else begin
      result = rounded[15:0];
    end
    return result;
  endfunction

  logic       aligned_valid;
  logic       aligned_beat;
  logic       aligned_last;
  logic       aligned_group_first;
  logic       aligned_group_last;
  logic [2:0] aligned_group;
  aligned_t   aligned_i [4];
  aligned_t   aligned_q [4];

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      aligned_valid <= 1'b0;
      aligned_beat  <= 1'b0;
      aligned_last  <= 1'b0;
    end else begin
      aligned_valid <= product_valid;
      aligned_beat  <= product_valid && product_second;
      aligned_last  <= product_last;
    end
  end

  always_ff @(posedge gated_clock) begin
    aligned_group_first <= product_group_first;
    aligned_group_last  <= product_group_last;
    aligned_group       <= product_group;
    aligned_i[0]        <= {reference_i, 4'b0000};
    aligned_q[0]        <= {reference_q, 4'b0000};
    for (int k = 1; k < 4; k++) begin
      aligned_i[k] <= round_saturate(25'(i_cos[k]) + 25'(q_sin[k]));
      aligned_q[k] <= round_saturate(25'(q_cos[k]) - 25'(i_sin[k]));
    end
  end

  // ----------------------------------------------------------------------------
  // Matrix beat
  // ----------------------------------------------------------------------------

  logic [127:0] aligned_port;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      aligned_port[32*k +: 32] = {aligned_q[k], aligned_i[k]};
    end
  end

  assign beat_valid = aligned_beat;
  assign beat_last  = aligned_last;

  if (LANES == 2) begin : gen_port
    assign beat_data = aligned_port;
  end else begin : gen_pair
    // The even port of a beat waits here for the odd one, on a gate whose
    // enable carries the freeze.
    logic         aligned_second;
    logic [127:0] even_port;
    logic         even_clock;

    sre_clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((!freeze || reset) && aligned_valid && !aligned_second),
      .test_enable (scan_en),
      .gated_clock (even_clock)
    );

    always_ff @(posedge gated_clock) begin
      aligned_second <= product_second;
    end

    always_ff @(posedge even_clock) begin
      even_port <= aligned_port;
    end

    assign beat_data = {aligned_port, even_port};
  end

  // ----------------------------------------------------------------------------
  // Gram products
  // ----------------------------------------------------------------------------

  typedef logic signed [7:0] top_t;

  logic signed [16:0] top_i [4];
  logic signed [16:0] top_q [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      top_i[k] = 17'(top_t'(aligned_i[k][15:8]));
      top_q[k] = 17'(top_t'(aligned_q[k][15:8]));
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      gram_valid <= 1'b0;
    end else begin
      gram_valid <= aligned_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    gram_first <= aligned_group_first;
    gram_last  <= aligned_group_last;
    gram_group <= aligned_group;
    for (int k = 0; k < 4; k++) begin
      gram_products[16*k +: 16] <= 16'(top_i[k] * top_i[k] + top_q[k] * top_q[k]);
    end
    for (int k = 0; k < 3; k++) begin
      for (int l = k + 1; l < 4; l++) begin
        gram_products[64 + 34*pair_index(k, l) +: 17]      <= top_i[k] * top_i[l] + top_q[k] * top_q[l];
        gram_products[64 + 34*pair_index(k, l) + 17 +: 17] <= top_q[k] * top_i[l] - top_i[k] * top_q[l];
      end
    end
  end

  function automatic int pair_index(input int k, input int l);
    return k * (7 - k) / 2 + l - k - 1;
  endfunction

endmodule
