// ==============================================================================
// sre_tracker.sv
// Drift tracker with CORDIC angle and filter state
// ==============================================================================

module sre_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         sum_valid,
  input  logic [23:0]  sum_i,
  input  logic [23:0]  sum_q,
  input  logic [7:0]   end_ue,
  input  logic [1:0]   end_occasion,
  input  logic         end_half,
  input  logic [8:0]   end_gain,
  input  logic [3:0]   end_status,
  input  logic         end_clip,
  input  logic [63:0]  end_offsets,
  output logic         occasion_done,
  output logic         sweep_done,

  output logic         ue_ready,
  output logic         ue_ready_half,
  output logic [124:0] ue_ready_record
);

  import sre_tables_pkg::ATAN;

  localparam int STATUS_RESTART = 3;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    ROTATE,
    ERROR,
    PRODUCT,
    UPDATE,
    WRITE
  } tracker_state_t;

  tracker_state_t     state;
  logic [3:0]         step;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;
  logic [15:0]        error;
  logic [15:0]        correction;
  logic [63:0]        state_word;
  logic               state_pending;
  logic               read_capture;
  logic               ram_read;
  logic               ram_write;
  logic [7:0]         ram_address;
  logic [63:0]        ram_read_data;
  logic               address_clock;
  logic               cordic_clock;
  logic               record_clock;

  // ============================================================================
  // State memory
  // ============================================================================

  // The sweep writes state_word, which the reset has cleared, so no separate
  // zero source is needed.

  // A write masks the read, so a random state before reset never requests both.
  sre_sram_256x64 u_state_ram (
    .clk        (clk),
    .read       (ram_read & !ram_write),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (state_word),
    .read_data  (ram_read_data)
  );

  // ============================================================================
  // Start of an occasion
  // ============================================================================

  logic               start;
  logic               sum_zero;
  logic               first_occasion;
  logic               restart;
  logic signed [25:0] start_x;
  logic signed [25:0] start_y;

  // sum_valid falls only at the edge after occasion_done, so no start then
  assign start          = (state == IDLE) & sum_valid & !occasion_done;
  assign sum_zero       = (sum_i == 24'd0) & (sum_q == 24'd0);
  assign first_occasion = end_occasion == 2'd0;
  assign restart        = end_status[STATUS_RESTART];

  // left half plane turned by half a turn
  assign start_x = sum_i[23] ? -26'(signed'(sum_i)) : 26'(signed'(sum_i));
  assign start_y = sum_i[23] ? -26'(signed'(sum_q)) : 26'(signed'(sum_q));

  // ============================================================================
  // CORDIC step
  // ============================================================================

  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic [13:0]        angle_table [16];
  logic [15:0]        step_angle;
  logic               turn_down;

  // The step counter is four bits wide, so the table is padded to 16 entries.
  for (genvar index = 0; index < 16; index++) begin : gen_angle
    if (index < 14) begin : gen_entry
      assign angle_table[index] = ATAN[index];
    end else begin : gen_pad
      assign angle_table[index] = 14'd0;
    end
  end

  assign x_shifted  = x >>> step;
  assign y_shifted  = y >>> step;
  assign step_angle = {2'b00, angle_table[step]};
  assign turn_down  = !y[25];

  // ============================================================================
  // Filter
  // ============================================================================

  logic [15:0]        filter_state;
  logic signed [25:0] gain_product;
  logic [15:0]        slope_1;
  logic [15:0]        slope_2;
  logic [15:0]        slope_3;

  always_comb begin
    case (end_occasion)
      2'd0:    filter_state = state_word[15:0];
      2'd1:    filter_state = state_word[31:16];
      2'd2:    filter_state = state_word[47:32];
      default: filter_state = state_word[63:48];
    endcase
  end

  assign gain_product = 26'(signed'({1'b0, end_gain})) * 26'(signed'(error)) + 26'sd128;
  assign slope_1      = state_word[31:16] - state_word[15:0];
  assign slope_2      = state_word[47:32] - state_word[15:0];
  assign slope_3      = state_word[63:48] - state_word[15:0];

  // ============================================================================
  // Sequence
  // ============================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= SWEEP;
      sweep_done    <= 1'b0;
      occasion_done <= 1'b0;
      ue_ready      <= 1'b0;
      ram_read      <= 1'b0;
      ram_write     <= 1'b0;
      state_pending <= 1'b0;
      read_capture  <= 1'b0;
    end else begin
      occasion_done <= 1'b0;
      ue_ready      <= 1'b0;
      ram_read      <= 1'b0;
      ram_write     <= 1'b0;
      read_capture  <= ram_read;

      if (read_capture) begin
        state_pending <= 1'b0;
      end

      case (state)
        // zero sweep of the state memory, one word per cycle
        SWEEP: begin
          ram_write <= !(ram_write & ram_address == 8'd255);
          if (ram_write & ram_address == 8'd255) begin
            state      <= IDLE;
            sweep_done <= 1'b1;
          end
        end

        IDLE: begin
          if (start) begin
            state <= sum_zero ? ERROR : ROTATE;
            if (first_occasion & !restart) begin
              ram_read      <= 1'b1;
              state_pending <= 1'b1;
            end
          end
        end

        ROTATE: begin
          if (step == 4'd13) begin
            state <= ERROR;
          end
        end

        // a zero sum can arrive here before the state word
        ERROR: begin
          if (!state_pending) begin
            state <= PRODUCT;
          end
        end

        PRODUCT: begin
          state <= UPDATE;
        end

        UPDATE: begin
          if (end_occasion == 2'd3) begin
            state <= WRITE;
          end else begin
            state         <= IDLE;
            occasion_done <= 1'b1;
          end
        end

        WRITE: begin
          state         <= IDLE;
          occasion_done <= 1'b1;
          ue_ready      <= 1'b1;
          ram_write     <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The address counts through the sweep and takes the UE for a read or a
  // write.
  sre_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (reset || (state == SWEEP) || (start & first_occasion & !restart) || (state == WRITE)),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (reset) begin
      ram_address <= 8'd0;
    end else if (state == SWEEP) begin
      ram_address <= ram_address + {7'd0, ram_write};
    end else begin
      ram_address <= end_ue;
    end
  end

  // ============================================================================
  // Datapath
  // ============================================================================

  sre_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (start || (state == ROTATE)),
    .test_enable (scan_en),
    .gated_clock (cordic_clock)
  );

  always_ff @(posedge cordic_clock) begin
    if (start) begin
      x    <= start_x;
      y    <= start_y;
      z    <= sum_i[23] ? 16'h8000 : 16'h0000;
      step <= 4'd0;
    end else begin
      x    <= turn_down ? x + y_shifted : x - y_shifted;
      y    <= turn_down ? y - x_shifted : y + x_shifted;
      z    <= turn_down ? z + step_angle : z - step_angle;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    error      <= z - filter_state;
    correction <= 16'(gain_product >>> 8);
  end

  // One gate per filter state, since an update writes only its own occasion
  for (genvar k = 0; k < 4; k++) begin : gen_state_word
    logic state_clock;

    sre_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (reset || (start & first_occasion & restart) || read_capture
                    || ((state == UPDATE) && (end_occasion == 2'(k)))),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (reset) begin
        state_word[16*k +: 16] <= 16'd0;
      end else if (start & first_occasion & restart) begin
        state_word[16*k +: 16] <= 16'd0;
      end else if (read_capture) begin
        state_word[16*k +: 16] <= ram_read_data[16*k +: 16];
      end else begin
        state_word[16*k +: 16] <= filter_state + correction;
      end
    end
  end

  // ============================================================================
  // UE record
  // ============================================================================

  sre_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (state == WRITE),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    ue_ready_half   <= end_half;
    ue_ready_record <= {end_clip, slope_3, slope_2, slope_1, end_offsets, end_status, end_ue};
  end

endmodule
