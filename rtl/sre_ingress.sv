// ==============================================================================
// sre_ingress.sv
// Ingress port, packet parser and occasion fill
// ==============================================================================

module sre_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic [7:0]   bank_free,
  output logic         fill_open,
  output logic         fill_write,
  output logic         fill_half,
  output logic [1:0]   fill_bank,
  output logic [7:0]   fill_address,
  output logic [191:0] fill_word,

  input  logic         sweep_done,
  input  logic         occasion_done,
  output logic         occasion_end,
  output logic [7:0]   end_ue,
  output logic [1:0]   end_occasion,
  output logic         end_half,
  output logic [8:0]   end_gain,
  output logic [3:0]   end_status,
  output logic         end_clip,
  output logic [63:0]  end_offsets
);

  // ============================================================================
  // Packet types and fields
  // ============================================================================

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    TAKE_SAMPLES,
    DROP_BEATS
  } packet_state_t;

  localparam logic [3:0]  TYPE_OCCASION   = 4'd1;
  localparam logic [3:0]  TYPE_GAIN       = 4'd2;
  localparam logic [3:0]  TYPE_OFFSETS    = 4'd3;
  localparam logic [3:0]  TYPE_CLEAR      = 4'd4;

  localparam int          KIND_OCCASION   = 0;
  localparam int          KIND_GAIN       = 1;
  localparam int          KIND_OFFSETS    = 2;
  localparam int          KIND_CLEAR      = 3;

  localparam int          STATUS_SHORT    = 0;
  localparam int          STATUS_LONG     = 1;
  localparam int          STATUS_SEQUENCE = 2;

  localparam logic [8:0]  RESET_GAIN      = 9'd64;
  localparam logic [63:0] RESET_OFFSETS   = 64'h3c00_2800_1400_0000;

  // ============================================================================
  // Port slots
  // ============================================================================

  // The two slots are the port registers and the skid buffer at once. The free
  // slot loads the port at every edge, whether or not a beat moves, so the data
  // pins see no logic and the load enable comes from flops alone.

  logic [1:0]   slot_count;
  logic         write_slot;
  logic         read_slot;
  logic         slot_0_clock;
  logic         slot_1_clock;
  logic [256:0] slot_0_beat;
  logic [256:0] slot_1_beat;
  logic         arrive;
  logic         take;

  assign arrive = s_axis_tvalid & s_axis_tready;

  sre_clock_gate u_slot_0_gate (
    .clk         (clk),
    .enable      (!write_slot & slot_count != 2'd2),
    .test_enable (scan_en),
    .gated_clock (slot_0_clock)
  );

  sre_clock_gate u_slot_1_gate (
    .clk         (clk),
    .enable      (write_slot & slot_count != 2'd2),
    .test_enable (scan_en),
    .gated_clock (slot_1_clock)
  );

  always_ff @(posedge slot_0_clock) begin
    slot_0_beat <= {s_axis_tlast, s_axis_tdata};
  end

  always_ff @(posedge slot_1_clock) begin
    slot_1_beat <= {s_axis_tlast, s_axis_tdata};
  end

  // The ready is cleared one edge before the occupancy and the parser, so no
  // beat arrives at the edge where the internal reset acts. It rises again
  // only with sweep_done, which the tracker's reset holds low.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= sweep_done & (take | slot_count == 2'd0 | (slot_count == 2'd1 & !s_axis_tready));
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count    <= 2'd0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
    end else begin
      slot_count    <= slot_count + {1'b0, arrive} - {1'b0, take};
      write_slot    <= write_slot ^ arrive;
      read_slot     <= read_slot ^ take;
    end
  end

  // ============================================================================
  // Parser state
  // ============================================================================

  packet_state_t packet_state;
  logic [8:0]    beat_count;
  logic          ue_open;
  logic          closing;
  logic [7:0]    ue_number;
  logic [1:0]    ue_occasion;
  logic          ue_half;
  logic          next_half;
  logic [3:0]    ue_status;
  logic          ue_clip;
  logic [8:0]    ue_gain;
  logic [63:0]   ue_offsets;
  logic [8:0]    gain;
  logic [63:0]   offsets;
  logic [255:0]  restart_flags;
  logic          flag_update_valid;
  logic [7:0]    flag_update_ue;
  logic          flag_update_value;
  logic          end_outstanding;
  logic [7:0]    bank_free_seen;
  logic          ue_clock;
  logic          gain_clock;
  logic          offsets_clock;
  logic          end_clock;

  // The next bank to open depends on flops only: the next occasion of the open
  // UE, or occasion 0 of the next half.
  logic [1:0] target_occasion;
  logic       target_half;
  logic       target_free;

  assign target_occasion = ue_open ? ue_occasion + 2'd1 : 2'd0;
  assign target_half     = ue_open ? ue_half : next_half;
  assign target_free     = bank_free_seen[{target_half, target_occasion}];

  // ============================================================================
  // Slot decode
  // ============================================================================

  // Both slots are rounded and decoded before the head is chosen, so the wide
  // select from read_slot runs beside this logic instead of ahead of it.

  logic [256:0] slot_beat     [2];
  logic [191:0] slot_samples  [2];
  logic [3:0]   slot_kind     [2];
  logic [1:0]   slot_match;
  logic [15:0]  component_clip [2];

  assign slot_beat[0] = slot_0_beat;
  assign slot_beat[1] = slot_1_beat;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_decode
    logic [3:0] kind;
    logic [7:0] ue;
    logic [1:0] occasion;

    assign kind     = slot_beat[slot][3:0];
    assign ue       = slot_beat[slot][15:8];
    assign occasion = slot_beat[slot][17:16];

    assign slot_kind[slot][KIND_OCCASION] = kind == TYPE_OCCASION;
    assign slot_kind[slot][KIND_GAIN]     = kind == TYPE_GAIN;
    assign slot_kind[slot][KIND_OFFSETS]  = kind == TYPE_OFFSETS;
    assign slot_kind[slot][KIND_CLEAR]    = kind == TYPE_CLEAR;
    assign slot_match[slot] = (occasion == target_occasion) & (!ue_open | ue == ue_number);

    // 16-bit to 12-bit rounding with saturation
    for (genvar component = 0; component < 16; component++) begin : gen_round
      logic signed [16:0] biased;
      logic signed [12:0] rounded;

      assign biased  = 17'(signed'(slot_beat[slot][16*component +: 16])) + 17'sd8;
      assign rounded = 13'(biased >>> 4);
      assign component_clip[slot][component] = rounded > 13'sd2047;
      assign slot_samples[slot][12*component +: 12] = component_clip[slot][component] ? 12'h7ff : rounded[11:0];
    end

  end

  // ============================================================================
  // Head beat
  // ============================================================================

  logic         head_valid;
  logic         head_last;
  logic [3:0]   head_kind;
  logic         head_match;
  logic [7:0]   head_ue;
  logic [8:0]   head_gain;
  logic [63:0]  head_offsets;
  logic [191:0] head_samples;

  assign head_valid   = slot_count != 2'd0;
  assign head_last    = slot_beat[read_slot][256];
  assign head_kind    = slot_kind[read_slot];
  assign head_match   = slot_match[read_slot];
  assign head_ue      = slot_beat[read_slot][15:8];
  assign head_gain    = slot_beat[read_slot][40:32];
  assign head_offsets = slot_beat[read_slot][95:32];
  assign head_samples = slot_samples[read_slot];

  // ============================================================================
  // Decisions on the head beat
  // ============================================================================

  logic expect_header;
  logic take_samples;
  logic opens;
  logic closes;
  logic header_take;
  logic close_step;
  logic header_accepted;
  logic starts_ue;
  logic opens_bank;
  logic sample_taken;
  logic sample_written;
  logic ends_occasion;
  logic restart_found;

  assign expect_header = packet_state == EXPECT_HEADER;
  assign take_samples  = packet_state == TAKE_SAMPLES;

  // An early close ends one missing occasion per step while the header waits.
  // The header may match the advanced occasion after a step, so closing holds
  // the decision until the UE is closed.
  assign opens  = head_kind[KIND_OCCASION] & head_match & !closing;
  assign closes = head_kind[KIND_OCCASION] & ue_open & (!head_match | closing);

  assign header_take = !closes & !(opens & !target_free) & !(opens & head_last & end_outstanding);
  assign close_step  = head_valid & expect_header & closes & target_free & !end_outstanding;

  always_comb begin
    if (!head_valid) begin
      take = 1'b0;
    end else if (expect_header) begin
      take = header_take;
    end else if (take_samples) begin
      take = !(head_last & end_outstanding);
    end else begin
      take = 1'b1;
    end
  end

  assign header_accepted = take & expect_header;
  assign starts_ue       = header_accepted & opens & !ue_open;
  assign opens_bank      = (header_accepted & opens) | close_step;
  assign sample_taken    = take & take_samples;
  assign sample_written  = sample_taken & !beat_count[8];
  assign ends_occasion   = (header_accepted & opens & head_last) | close_step | (sample_taken & head_last);

  // A flag update waits one cycle in a register, so a header right behind it
  // reads the update instead of the flag.
  assign restart_found = (flag_update_valid & flag_update_ue == head_ue) ? flag_update_value : restart_flags[head_ue];

  // ============================================================================
  // UE fields
  // ============================================================================

  // While no UE is open, the UE registers follow the head and the
  // configuration, so they hold the right values from the edge that starts a
  // UE without waiting for the decision. The current fields select between the
  // two by ue_open alone.

  logic [7:0]  current_ue;
  logic        current_half;
  logic [8:0]  current_gain;
  logic [63:0] current_offsets;
  logic [1:0]  current_occasion;
  logic [3:0]  ue_status_next;
  logic        closes_ue;
  logic        short_end;
  logic        long_beat;

  assign current_ue       = ue_open ? ue_number : head_ue;
  assign current_half     = ue_open ? ue_half : next_half;
  assign current_gain     = ue_open ? ue_gain : gain;
  assign current_offsets  = ue_open ? ue_offsets : offsets;
  assign current_occasion = take_samples ? ue_occasion : target_occasion;

  assign closes_ue = ends_occasion & current_occasion == 2'd3;

  assign short_end = (header_accepted & opens & head_last) | (sample_taken & head_last & beat_count < 9'd255);
  assign long_beat = sample_taken & beat_count[8];

  always_comb begin
    ue_status_next = starts_ue ? {restart_found, 3'b000} : ue_status;
    ue_status_next[STATUS_SHORT]    = ue_status_next[STATUS_SHORT] | short_end;
    ue_status_next[STATUS_LONG]     = ue_status_next[STATUS_LONG] | long_beat;
    ue_status_next[STATUS_SEQUENCE] = ue_status_next[STATUS_SEQUENCE] | close_step;
  end


  sre_clock_gate u_ue_gate (
    .clk         (clk),
    .enable      (!ue_open),
    .test_enable (scan_en),
    .gated_clock (ue_clock)
  );

  always_ff @(posedge ue_clock) begin
    ue_number  <= head_ue;
    ue_half    <= next_half;
    ue_gain    <= gain;
    ue_offsets <= offsets;
  end

  always_ff @(posedge clk) begin
    if (opens_bank) begin
      ue_occasion <= target_occasion;
    end

    ue_status <= ue_status_next;
  end

  // ============================================================================
  // Parser registers
  // ============================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_state <= EXPECT_HEADER;
      beat_count   <= 9'd0;
      ue_open      <= 1'b0;
      closing      <= 1'b0;
      next_half    <= 1'b0;
    end else begin
      ue_open <= (ue_open | starts_ue) & !closes_ue;
      closing <= ue_open & (closing | close_step) & !closes_ue;

      if (starts_ue) begin
        next_half <= !next_half;
      end

      if (header_accepted) begin
        beat_count <= 9'd0;
      end else if (sample_written) begin
        beat_count <= beat_count + 9'd1;
      end

      if (header_accepted & !head_last) begin
        packet_state <= opens ? TAKE_SAMPLES : DROP_BEATS;
      end else if (take & head_last) begin
        packet_state <= EXPECT_HEADER;
      end
    end
  end

  // ============================================================================
  // Configuration and restart flags
  // ============================================================================

  // A configuration header at the head is always taken, so these gates are
  // enabled from the head's kind without the deeper header decision.
  logic gain_load;
  logic offsets_load;

  assign gain_load    = head_valid & expect_header & head_kind[KIND_GAIN];
  assign offsets_load = head_valid & expect_header & head_kind[KIND_OFFSETS];

  sre_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load || reset),
    .test_enable (scan_en),
    .gated_clock (gain_clock)
  );

  sre_clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (offsets_load || reset),
    .test_enable (scan_en),
    .gated_clock (offsets_clock)
  );

  always_ff @(posedge gain_clock) begin
    if (reset) begin
      gain <= RESET_GAIN;
    end else begin
      gain <= head_gain[8] ? 9'd256 : head_gain;
    end
  end

  always_ff @(posedge offsets_clock) begin
    if (reset) begin
      offsets <= RESET_OFFSETS;
    end else begin
      offsets <= head_offsets;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_flags     <= '0;
      flag_update_valid <= 1'b0;
    end else begin
      if (flag_update_valid) begin
        restart_flags[flag_update_ue] <= flag_update_value;
      end

      flag_update_valid <= (header_accepted & head_kind[KIND_CLEAR]) | starts_ue;
    end
  end

  always_ff @(posedge clk) begin
    flag_update_ue    <= head_ue;
    flag_update_value <= head_kind[KIND_CLEAR];
  end

  // ============================================================================
  // Fill outputs
  // ============================================================================

  // The copy of bank_free drops a bank at once when it is opened, because the
  // buffer clears its bit only in the cycle after fill_open.
  always_ff @(posedge clk) begin
    bank_free_seen <= bank_free & ~({7'd0, fill_open} << {fill_half, fill_bank});
    fill_address   <= beat_count[7:0];
    fill_word      <= head_samples;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_open  <= 1'b0;
      fill_write <= 1'b0;
      fill_half  <= 1'b0;
      fill_bank  <= 2'd0;
    end else begin
      fill_open  <= opens_bank;
      fill_write <= sample_written;

      if (opens_bank) begin
        fill_half <= target_half;
        fill_bank <= target_occasion;
      end
    end
  end

  // ============================================================================
  // Clip flag
  // ============================================================================

  // A 16-input OR behind the rounding does not fit the cycle, so the head's
  // clip flags are registered in groups of four components, and the UE's
  // flag takes them one cycle after the sample is written.
  localparam int CLIP_GROUPS = 4;

  logic [CLIP_GROUPS-1:0] head_clip;
  logic                   written_clip;
  logic                   clip_so_far;

  always_ff @(posedge clk) begin
    for (int group = 0; group < CLIP_GROUPS; group++) begin
      head_clip[group] <= |component_clip[read_slot][4*group +: 4];
    end
  end

  assign written_clip = fill_write & |head_clip;
  assign clip_so_far  = ue_clip | written_clip;

  always_ff @(posedge clk) begin
    ue_clip <= clip_so_far & !starts_ue;
  end

  // The end field of the flag also loads in the cycle after an end, which is
  // when the flag of the occasion's last sample arrives. The tracker reads it
  // only when it writes the UE record, many cycles later.
  always_ff @(posedge clk) begin
    if (!end_outstanding || occasion_end) begin
      end_clip <= clip_so_far;
    end
  end

  // ============================================================================
  // Occasion ends
  // ============================================================================

  // The end fields follow the current UE until an end is issued, and then hold
  // until the tracker is done with that occasion, because no further end is
  // issued before that.
  always_ff @(posedge clk) begin
    if (reset) begin
      occasion_end    <= 1'b0;
      end_outstanding <= 1'b0;
    end else begin
      occasion_end    <= ends_occasion;
      end_outstanding <= (end_outstanding & !occasion_done) | ends_occasion;
    end
  end

  sre_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (!end_outstanding),
    .test_enable (scan_en),
    .gated_clock (end_clock)
  );

  always_ff @(posedge end_clock) begin
    end_ue       <= current_ue;
    end_occasion <= current_occasion;
    end_half     <= current_half;
    end_gain     <= current_gain;
    end_status   <= ue_status_next;
    end_offsets  <= current_offsets;
  end

endmodule
