// ==============================================================================
// sre_ldl.sv
// Pivoted LDL decomposition on one multiplier pair
// ==============================================================================

module sre_ldl
  import sre_tables_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         scan_en,

  input  logic         group_ready,
  input  logic [2:0]   group_index,
  input  logic [395:0] group_matrix,
  input  logic         band_ready,
  input  logic [443:0] band_matrix,

  output logic         result_valid,
  output logic         result_band,
  output logic [2:0]   result_group,
  output logic [3:0]   result_exponent,
  output logic [67:0]  result_pivots
);

  // ----------------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------------

  localparam int GROUP_DIAG = 24;
  localparam int GROUP_OFF  = 25;
  localparam int BAND_DIAG  = 27;
  localparam int BAND_OFF   = 28;

  typedef logic signed [17:0] value_t;

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    LOAD,
    PIVOT,
    RECIPROCAL,
    TABLE,
    FACTOR,
    UPDATE,
    UPDATE_DRAIN
  } state_t;

  // Off-diagonal slot of row i and column j, i < j
  function automatic logic [2:0] pair_slot(input logic [1:0] i, input logic [1:0] j);
    logic [2:0] slot;
    case ({i, j})
      4'b0001: slot = 3'd0;
      4'b0010: slot = 3'd1;
      4'b0011: slot = 3'd2;
      4'b0110: slot = 3'd3;
      4'b0111: slot = 3'd4;
      default: slot = 3'd5;
    endcase
    return slot;
  endfunction

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------

  // Registers that load in one state or on one write-back target have gates
  // of their own from clk, further down. Their enables carry the freeze, so
  // that no gate stands behind another.

  logic gated_clock;
  logic running;

  assign running = !freeze || reset;

  sre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------

  state_t     state;
  logic       group_pending;
  logic       band_pending;
  logic [2:0] pending_group;
  logic       source_band;
  logic       start;

  assign start = (state == IDLE) && (group_pending || band_pending);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      group_pending <= 1'b0;
      band_pending  <= 1'b0;
    end else begin
      if (group_ready) begin
        group_pending <= 1'b1;
      end else if (start && group_pending) begin
        group_pending <= 1'b0;
      end
      if (band_ready) begin
        band_pending <= 1'b1;
      end else if (start && !group_pending) begin
        band_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (group_ready) begin
      pending_group <= group_index;
    end
    if (start) begin
      source_band  <= !group_pending;
      result_group <= pending_group;
    end
  end

  assign result_band = source_band;

  // A decomposition takes at most 51 cycles and requests come at least
  // 128 cycles apart, so a request never finds its own kind pending.
  always_ff @(posedge gated_clock) begin
    if (!reset) begin
      assert (!(group_ready && group_pending));
      assert (!(band_ready && band_pending));
    end
  end

  // ----------------------------------------------------------------------------
  // Source selection and normalization
  // ----------------------------------------------------------------------------

  logic        [BAND_DIAG-1:0] source_diag   [4];
  logic signed [BAND_OFF-1:0]  source_off_re [6];
  logic signed [BAND_OFF-1:0]  source_off_im [6];
  logic        [BAND_DIAG-1:0] diag_union;
  logic        [4:0]           diag_length;
  logic        [3:0]           exponent;
  logic        [10:0]          exponent_select;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (source_band) begin
        source_diag[k] = band_matrix[BAND_DIAG*k +: BAND_DIAG];
      end else begin
        source_diag[k] = BAND_DIAG'(group_matrix[GROUP_DIAG*k +: GROUP_DIAG]);
      end
    end
    for (int m = 0; m < 6; m++) begin
      if (source_band) begin
        source_off_re[m] = signed'(band_matrix[4*BAND_DIAG + BAND_OFF*(2*m) +: BAND_OFF]);
        source_off_im[m] = signed'(band_matrix[4*BAND_DIAG + BAND_OFF*(2*m+1) +: BAND_OFF]);
      end else begin
        source_off_re[m] = BAND_OFF'(signed'(group_matrix[4*GROUP_DIAG + GROUP_OFF*(2*m) +: GROUP_OFF]));
        source_off_im[m] = BAND_OFF'(signed'(group_matrix[4*GROUP_DIAG + GROUP_OFF*(2*m+1) +: GROUP_OFF]));
      end
    end
  end

  always_comb begin
    diag_union  = source_diag[0] | source_diag[1] | source_diag[2] | source_diag[3];
    diag_length = 5'd0;
    for (int b = 0; b < BAND_DIAG; b++) begin
      if (diag_union[b]) begin
        diag_length = 5'(b + 1);
      end
    end
  end

  logic normalize_clock;

  sre_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (running && (state == NORMALIZE)),
    .test_enable (scan_en),
    .gated_clock (normalize_clock)
  );

  always_ff @(posedge normalize_clock) begin
    exponent_select <= 11'd1;
    exponent        <= 4'd0;
    for (int b = 18; b <= BAND_DIAG; b++) begin
      if (diag_length == 5'(b)) begin
        exponent_select <= 11'd1 << (b - 17);
        exponent        <= 4'(b - 17);
      end
    end
  end

  assign result_exponent = exponent;

  // ----------------------------------------------------------------------------
  // Working matrix
  // ----------------------------------------------------------------------------

  value_t diag      [4];
  value_t off_re    [6];
  value_t off_im    [6];
  value_t factor_re [3];
  value_t factor_im [3];

  // ----------------------------------------------------------------------------
  // Pivot search
  // ----------------------------------------------------------------------------

  logic [1:0] step;
  logic [3:0] remain;
  logic [1:0] low_pick;
  logic [1:0] high_pick;
  logic [1:0] best;
  logic       best_positive;

  always_comb begin
    low_pick  = (!remain[0] || (remain[1] && (diag[1] > diag[0]))) ? 2'd1 : 2'd0;
    high_pick = (!remain[2] || (remain[3] && (diag[3] > diag[2]))) ? 2'd3 : 2'd2;
    if (!(remain[0] || remain[1]) || ((remain[2] || remain[3]) && (diag[high_pick] > diag[low_pick]))) begin
      best = high_pick;
    end else begin
      best = low_pick;
    end
    best_positive = diag[best] > 18'sd0;
  end

  // ----------------------------------------------------------------------------
  // Reciprocal seed and remaining order
  // ----------------------------------------------------------------------------

  logic [1:0]  pivot;
  logic [16:0] pivot_value;
  logic [4:0]  pivot_length;
  logic [7:0]  pivot_fraction;
  logic [4:0]  shift;
  logic [7:0]  seed_index;
  logic [16:0] reciprocal;
  logic [1:0]  order      [3];
  logic [1:0]  order_next [4];
  logic [1:0]  rest_count;
  logic [1:0]  rest_next;

  always_comb begin
    pivot_length = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (pivot_value[b]) begin
        pivot_length = 5'(b + 1);
      end
    end
    pivot_fraction = 8'((pivot_value << (5'd17 - pivot_length)) >> 8);
  end

  always_comb begin
    rest_next = 2'd0;
    for (int m = 0; m < 4; m++) begin
      order_next[m] = 2'd0;
    end
    for (int i = 0; i < 4; i++) begin
      if (remain[i]) begin
        order_next[rest_next] = 2'(i);
        rest_next             = rest_next + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entry selects
  // ----------------------------------------------------------------------------

  // For each remaining slot m, the stored entry that holds a[order[m]][p]
  // and whether it is read conjugated, and for each slot pair the entry
  // that is updated. They are set up once a step, off the issue path.
  logic [5:0] column_select [3];
  logic       column_conj   [3];
  logic [5:0] pair_select   [3];
  logic [3:0] pair_target   [3];
  logic [3:0] row_select    [3];

  logic table_clock;

  sre_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (running && (state == TABLE)),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int m = 0; m < 3; m++) begin
      if (order[m] < pivot) begin
        column_select[m] <= 6'b000001 << pair_slot(order[m], pivot);
        column_conj[m]   <= 1'b0;
      end else begin
        column_select[m] <= 6'b000001 << pair_slot(pivot, order[m]);
        column_conj[m]   <= 1'b1;
      end
      row_select[m] <= 4'b0001 << order[m];
    end
    pair_select[0] <= 6'b000001 << pair_slot(order[0], order[1]);
    pair_select[1] <= 6'b000001 << pair_slot(order[0], order[2]);
    pair_select[2] <= 6'b000001 << pair_slot(order[1], order[2]);
    pair_target[0] <= 4'd4 + {pair_slot(order[0], order[1]), 1'b0};
    pair_target[1] <= 4'd4 + {pair_slot(order[0], order[2]), 1'b0};
    pair_target[2] <= 4'd4 + {pair_slot(order[1], order[2]), 1'b0};
    reciprocal     <= RECIP[seed_index];
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  // The multiplier pipeline writes back five cycles after issue. A
  // factor phase is therefore five cycles long, and an update phase ends
  // once no diagonal update is still ahead of the write-back stage.
  localparam logic [2:0] FACTOR_CYCLES = 3'd5;

  logic [2:0]  factor_count;
  logic [1:0]  row_slot;
  logic [1:0]  column_slot;
  logic [1:0]  pair;
  logic        update_imag;
  logic        update_last;
  logic [16:0] pivots [4];
  logic        diagonal_pending;
  logic        valid_operand;
  logic        valid_partial;
  logic        valid_product;
  logic        operand_diagonal;
  logic        partial_diagonal;
  logic        product_diagonal;

  // Update order: diagonals first, then (0,1), (0,2), (1,2) real and imaginary
  always_comb begin
    if (row_slot == column_slot) begin
      update_last = (rest_count == 2'd1);
    end else begin
      update_last = update_imag && (pair == ((rest_count == 2'd3) ? 2'd2 : 2'd0));
    end
  end

  assign diagonal_pending = (valid_operand && operand_diagonal)
                         || (valid_partial && partial_diagonal)
                         || (valid_product && product_diagonal);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      state        <= IDLE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= PIVOT;
        end
        PIVOT: begin
          if (step == 2'd3) begin
            state        <= IDLE;
            result_valid <= 1'b1;
          end else if (best_positive) begin
            state <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          state <= TABLE;
        end
        TABLE: begin
          state <= FACTOR;
        end
        FACTOR: begin
          if (factor_count == FACTOR_CYCLES - 3'd1) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (update_last) begin
            state <= UPDATE_DRAIN;
          end
        end
        UPDATE_DRAIN: begin
          if (!diagonal_pending) begin
            state <= PIVOT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clock) begin
    case (state)
      LOAD: begin
        step   <= 2'd0;
        remain <= 4'b1111;
      end
      PIVOT: begin
        remain <= remain & ~(4'b0001 << best);
        if (!best_positive) begin
          step <= step + 2'd1;
        end
      end
      TABLE: begin
        factor_count <= 3'd0;
        row_slot     <= 2'd0;
        column_slot  <= 2'd0;
        pair         <= 2'd0;
        update_imag  <= 1'b0;
      end
      FACTOR: begin
        factor_count <= factor_count + 3'd1;
        if (factor_count == FACTOR_CYCLES - 3'd1) begin
          row_slot <= 2'd0;
        end else begin
          row_slot <= row_slot + 2'd1;
        end
        column_slot <= 2'd0;
      end
      UPDATE: begin
        if (row_slot == column_slot) begin
          if (row_slot + 2'd1 == rest_count) begin
            row_slot    <= 2'd0;
            column_slot <= 2'd1;
            pair        <= 2'd0;
          end else begin
            row_slot    <= row_slot + 2'd1;
            column_slot <= column_slot + 2'd1;
          end
        end else if (!update_imag) begin
          update_imag <= 1'b1;
        end else begin
          update_imag <= 1'b0;
          pair        <= pair + 2'd1;
          if (pair == 2'd0) begin
            column_slot <= 2'd2;
          end else begin
            row_slot <= 2'd1;
          end
        end
      end
      UPDATE_DRAIN: begin
        if (!diagonal_pending) begin
          step <= step + 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // pivot, pivot values and reciprocal seed
  logic pivot_clock;
  logic seed_clock;

  sre_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (running && (state == PIVOT)),
    .test_enable (scan_en),
    .gated_clock (pivot_clock)
  );

  always_ff @(posedge pivot_clock) begin
    pivot       <= best;
    pivot_value <= diag[best][16:0];
  end

  for (genvar t = 0; t < 4; t++) begin : gen_pivots
    logic pivots_clock;

    sre_clock_gate u_pivots_gate (
      .clk         (clk),
      .enable      (running && (state == PIVOT) && (step == 2'(t))),
      .test_enable (scan_en),
      .gated_clock (pivots_clock)
    );

    always_ff @(posedge pivots_clock) begin
      if (best_positive) begin
        pivots[t] <= diag[best][16:0];
      end else begin
        pivots[t] <= 17'd0;
      end
    end
  end

  sre_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (running && (state == RECIPROCAL)),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    shift      <= pivot_length - 5'd1;
    seed_index <= pivot_fraction;
    rest_count <= rest_next;
    for (int m = 0; m < 3; m++) begin
      order[m] <= order_next[m];
    end
  end

  always_comb begin
    foreach (pivots[t]) begin
      result_pivots[17*t +: 17] = pivots[t];
    end
  end

  // ----------------------------------------------------------------------------
  // Operand fetch
  // ----------------------------------------------------------------------------

  // A factor op forms l_i = a[i][p] r for one remaining row. An update op
  // forms one component of l_i conj(a[j][p]) and subtracts it from a[i][j].
  // Where a stored entry is read conjugated, the sign goes to the other
  // operand or to the final sum, because negating -2^17 would overflow.
  logic [5:0] entry_select;
  logic       entry_conj;
  logic [5:0] target_select;
  logic [3:0] target_code;
  logic [3:0] diagonal_select;
  logic [1:0] row_index;
  logic [1:0] entry_slot;
  value_t     entry_re;
  value_t     entry_im;
  value_t     target_value;
  value_t     diagonal_value;
  value_t     row_factor_re;
  value_t     row_factor_im;
  value_t     reciprocal_signed;

  always_comb begin
    entry_slot = (state == UPDATE) ? column_slot : row_slot;
    case (entry_slot)
      2'd0: begin
        entry_select = column_select[0];
        entry_conj   = column_conj[0];
      end
      2'd1: begin
        entry_select = column_select[1];
        entry_conj   = column_conj[1];
      end
      default: begin
        entry_select = column_select[2];
        entry_conj   = column_conj[2];
      end
    endcase
    case (row_slot)
      2'd0: begin
        row_factor_re   = factor_re[0];
        row_factor_im   = factor_im[0];
        diagonal_select = row_select[0];
        row_index       = order[0];
      end
      2'd1: begin
        row_factor_re   = factor_re[1];
        row_factor_im   = factor_im[1];
        diagonal_select = row_select[1];
        row_index       = order[1];
      end
      default: begin
        row_factor_re   = factor_re[2];
        row_factor_im   = factor_im[2];
        diagonal_select = row_select[2];
        row_index       = order[2];
      end
    endcase
    case (pair)
      2'd0: begin
        target_select = pair_select[0];
        target_code   = pair_target[0];
      end
      2'd1: begin
        target_select = pair_select[1];
        target_code   = pair_target[1];
      end
      default: begin
        target_select = pair_select[2];
        target_code   = pair_target[2];
      end
    endcase

    // The working matrix is read with foreach, so that tools that infer
    // memories keep its entries as registers. A memory written under
    // several gated clocks cannot be mapped.
    entry_re       = '0;
    entry_im       = '0;
    target_value   = '0;
    diagonal_value = '0;
    foreach (off_re[m]) begin
      if (entry_select[m]) begin
        entry_re = entry_re | off_re[m];
      end
      if (target_select[m] && !update_imag) begin
        target_value = target_value | off_re[m];
      end
    end
    foreach (off_im[m]) begin
      if (entry_select[m]) begin
        entry_im = entry_im | off_im[m];
      end
      if (target_select[m] && update_imag) begin
        target_value = target_value | off_im[m];
      end
    end
    foreach (diag[k]) begin
      if (diagonal_select[k]) begin
        diagonal_value = diagonal_value | diag[k];
      end
    end

    reciprocal_signed = value_t'({1'b0, reciprocal});
  end

  // ----------------------------------------------------------------------------
  // Multiplier pipeline
  // ----------------------------------------------------------------------------

  logic       operand_factor;
  logic       operand_subtract;
  logic [3:0] operand_target;
  value_t     operand_addend;
  value_t     operand_x1;
  value_t     operand_y1;
  value_t     operand_x2;
  value_t     operand_y2;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_operand <= 1'b0;
    end else begin
      valid_operand <= ((state == FACTOR) && (factor_count < 3'(rest_count))) || (state == UPDATE);
    end
  end

  logic operand_clock;

  sre_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (running && ((state == FACTOR) || (state == UPDATE))),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (state == FACTOR) begin
      operand_factor   <= 1'b1;
      operand_subtract <= 1'b0;
      operand_target   <= {2'b00, row_slot};
      operand_addend   <= 18'sd0;
      operand_x1       <= entry_re;
      operand_y1       <= reciprocal_signed;
      operand_x2       <= entry_im;
      operand_y2       <= entry_conj ? -reciprocal_signed : reciprocal_signed;
    end else begin
      operand_factor   <= 1'b0;
      operand_subtract <= entry_conj ^ update_imag;
      operand_x1       <= update_imag ? row_factor_im : row_factor_re;
      operand_y1       <= entry_re;
      operand_x2       <= update_imag ? row_factor_re : row_factor_im;
      operand_y2       <= entry_im;
      if (row_slot == column_slot) begin
        operand_target <= {2'b00, row_index};
        operand_addend <= diagonal_value;
      end else begin
        operand_target <= target_code | {3'b000, update_imag};
        operand_addend <= target_value;
      end
    end
  end

  // Partial products on 6-bit thirds of y
  logic                partial_factor;
  logic                partial_subtract;
  logic [3:0]          partial_target;
  value_t              partial_addend;
  logic signed [23:0]  partial_high1;
  logic signed [24:0]  partial_middle1;
  logic signed [24:0]  partial_low1;
  logic signed [23:0]  partial_high2;
  logic signed [24:0]  partial_middle2;
  logic signed [24:0]  partial_low2;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_partial <= 1'b0;
    end else begin
      valid_partial <= valid_operand;
    end
  end

  always_ff @(posedge gated_clock) begin
    partial_factor   <= operand_factor;
    partial_subtract <= operand_subtract;
    partial_target   <= operand_target;
    partial_addend   <= operand_addend;
    partial_high1    <= operand_x1 * signed'(operand_y1[17:12]);
    partial_middle1  <= operand_x1 * signed'({1'b0, operand_y1[11:6]});
    partial_low1     <= operand_x1 * signed'({1'b0, operand_y1[5:0]});
    partial_high2    <= operand_x2 * signed'(operand_y2[17:12]);
    partial_middle2  <= operand_x2 * signed'({1'b0, operand_y2[11:6]});
    partial_low2     <= operand_x2 * signed'({1'b0, operand_y2[5:0]});
  end

  // Full products. A factor product is kept doubled and shifted right by
  // the multiple of 8 in k, which takes the coarse half of the rounding
  // shift off the path through the finish stage.
  logic               product_factor;
  logic               product_subtract;
  logic [3:0]         product_target;
  value_t             product_addend;
  logic signed [35:0] full1;
  logic signed [35:0] full2;
  logic signed [36:0] product1;
  logic signed [36:0] product2;

  assign full1 = (36'(partial_high1) <<< 12) + (36'(partial_middle1) <<< 6) + 36'(partial_low1);
  assign full2 = (36'(partial_high2) <<< 12) + (36'(partial_middle2) <<< 6) + 36'(partial_low2);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_partial;
    end
  end

  always_ff @(posedge gated_clock) begin
    product_factor   <= partial_factor;
    product_subtract <= partial_subtract;
    product_target   <= partial_target;
    product_addend   <= partial_addend;
    if (partial_factor) begin
      product1 <= (37'(full1) <<< 1) >>> {shift[4:3], 3'b000};
      product2 <= (37'(full2) <<< 1) >>> {shift[4:3], 3'b000};
    end else begin
      product1 <= 37'(full1);
      product2 <= 37'(full2);
    end
  end

  assign operand_diagonal = !operand_factor && (operand_target < 4'd4);
  assign partial_diagonal = !partial_factor && (partial_target < 4'd4);
  assign product_diagonal = !product_factor && (product_target < 4'd4);

  // ----------------------------------------------------------------------------
  // Rounding
  // ----------------------------------------------------------------------------

  function automatic value_t saturate(input logic signed [37:0] value);
    value_t result;
    if (value > 38'sd131071) begin
      result = 18'sd131071;
    end else if (value < -38'sd131072) begin
      result = -18'sd131072;
    end else begin
      result = value[17:0];
    end
    return result;
  endfunction

  // l = rnd(v, k) is ((2v >> k) + 1) >> 1, which also holds for k = 0
  function automatic value_t round_factor(input logic signed [36:0] doubled, input logic [2:0] amount);
    logic signed [37:0] halved;
    halved = 38'(doubled >>> amount);
    halved = (halved + 38'sd1) >>> 1;
    return saturate(halved);
  endfunction

  // a - rnd(v, 16) is ((a << 16) - v + 2^15 - 1) >> 16
  logic signed [38:0] update_sum;

  always_comb begin
    if (product_subtract) begin
      update_sum = 39'(signed'({product_addend, 16'h7fff})) - 39'(product1) + 39'(product2);
    end else begin
      update_sum = 39'(signed'({product_addend, 16'h7fff})) - 39'(product1) - 39'(product2);
    end
  end

  logic       valid_finish;
  logic       finish_factor;
  logic [3:0] finish_target;
  value_t     finish_update;
  value_t     finish_factor_re;
  value_t     finish_factor_im;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_finish <= 1'b0;
    end else begin
      valid_finish <= valid_product;
    end
  end

  always_ff @(posedge gated_clock) begin
    finish_factor <= product_factor;
    finish_target <= product_target;
    finish_update    <= saturate(38'(update_sum >>> 16));
    finish_factor_re <= round_factor(product1, shift[2:0]);
    finish_factor_im <= round_factor(product2, shift[2:0]);
  end

  // ----------------------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------------------

  // Each entry of the working matrix and each factor has its own gate,
  // since a write-back reaches one target.
  logic update_write;
  logic factor_write;

  assign update_write = valid_finish && !finish_factor;
  assign factor_write = valid_finish && finish_factor;

  for (genvar k = 0; k < 4; k++) begin : gen_diag
    logic diag_clock;

    sre_clock_gate u_diag_gate (
      .clk         (clk),
      .enable      (running && ((state == LOAD) || (update_write && (finish_target == 4'(k))))),
      .test_enable (scan_en),
      .gated_clock (diag_clock)
    );

    always_ff @(posedge diag_clock) begin
      if (state == LOAD) begin
        diag[k] <= '0;
        for (int e = 0; e <= 10; e++) begin
          if (exponent_select[e]) begin
            diag[k] <= value_t'(source_diag[k] >> e);
          end
        end
      end else begin
        diag[k] <= finish_update;
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : gen_off
    logic real_clock;
    logic imag_clock;

    sre_clock_gate u_real_gate (
      .clk         (clk),
      .enable      (running && ((state == LOAD) || (update_write && (finish_target == 4'(4 + 2*m))))),
      .test_enable (scan_en),
      .gated_clock (real_clock)
    );

    sre_clock_gate u_imag_gate (
      .clk         (clk),
      .enable      (running && ((state == LOAD) || (update_write && (finish_target == 4'(5 + 2*m))))),
      .test_enable (scan_en),
      .gated_clock (imag_clock)
    );

    always_ff @(posedge real_clock) begin
      if (state == LOAD) begin
        off_re[m] <= '0;
        for (int e = 0; e <= 10; e++) begin
          if (exponent_select[e]) begin
            off_re[m] <= value_t'(source_off_re[m] >>> e);
          end
        end
      end else begin
        off_re[m] <= finish_update;
      end
    end

    always_ff @(posedge imag_clock) begin
      if (state == LOAD) begin
        off_im[m] <= '0;
        for (int e = 0; e <= 10; e++) begin
          if (exponent_select[e]) begin
            off_im[m] <= value_t'(source_off_im[m] >>> e);
          end
        end
      end else begin
        off_im[m] <= finish_update;
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : gen_factor
    logic factor_clock;

    sre_clock_gate u_factor_gate (
      .clk         (clk),
      .enable      (running && factor_write && (finish_target == 4'(m))),
      .test_enable (scan_en),
      .gated_clock (factor_clock)
    );

    always_ff @(posedge factor_clock) begin
      {factor_re[m], factor_im[m]} <= {finish_factor_re, finish_factor_im};
    end
  end

  // The working matrix is loaded only after every earlier write-back
  always_ff @(posedge gated_clock) begin
    if (!reset && state == LOAD) begin
      assert (!valid_operand && !valid_partial && !valid_product && !valid_finish);
    end
  end

endmodule
