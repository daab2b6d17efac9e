// ==============================================================================
// sre_obuf.sv
// Occasion buffer with ping-pong halves and read reorder
// ==============================================================================

module sre_obuf #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                freeze,

  // fill side
  input  logic                fill_open,
  input  logic                fill_write,
  input  logic                fill_half,
  input  logic [1:0]          fill_bank,
  input  logic [7:0]          fill_address,
  input  logic [191:0]        fill_word,
  output logic [7:0]          bank_free,
  input  logic                ue_ready,
  input  logic                ue_ready_half,
  input  logic [124:0]        ue_ready_record,

  // read stream
  output logic                ue_start,
  output logic [124:0]        ue_record,
  output logic                rd_valid,
  output logic [LANES*96-1:0] rd_sample,
  output logic [9:0]          rd_beat,
  output logic                rd_odd
);

  // ============================================================================
  // Parameters
  // ============================================================================

  localparam int PHASES      = 8 / LANES;
  localparam int PHASE_BITS  = (LANES == 1) ? 3 : 2;
  localparam int LAST_PHASE  = PHASES - 1;
  localparam int QUEUE_WORDS = 12;
  localparam int HELD_BITS   = (8 - LANES) * 24;

  // ============================================================================
  // Declarations
  // ============================================================================

  logic                   pipeline_clock;
  logic                   write_select_clock;
  logic                   read_select_clock;
  logic                   ue_record_clock;
  logic                   beat_clock;

  // bank ports, bank index is 4 * half + occasion
  logic [7:0]             bank_access;
  logic [7:0]             bank_writing;
  logic [7:0]             bank_read;
  logic [7:0]             bank_write;
  logic [7:0]             bank_address [8];
  logic [191:0]           write_word;
  logic [191:0]           read_word [8];

  // fill state
  logic [7:0]             open_hit;
  logic [7:0]             write_hit;
  logic [8:0]             word_count [8];
  logic [7:0]             bank_generation;
  logic [1:0]             fill_generation;

  // stored records
  logic [124:0]           record [2];
  logic [1:0]             pending;

  // reader
  logic                   reading;
  logic                   read_half;
  logic                   read_generation;
  logic [1:0]             next_index;
  logic [8:0]             slot;
  logic [PHASE_BITS-1:0]  phase;
  logic [8:0]             head_issued;
  logic [3:0]             queue_fill;
  logic [QUEUE_WORDS-1:0] queue_read_select;
  logic [3:1]             slot_zero;
  logic                   slot_end;
  logic                   slot_issue;
  logic                   head_issue;
  logic                   start;
  logic                   load;
  logic [3:0]             owned;
  logic [3:0]             present;
  logic [7:0]             read_request;
  logic [7:0]             release_request;

  // capture
  logic [3:1]             capture_flag;
  logic [3:1]             capture_half;
  logic [191:0]           capture_word [1:3];
  logic                   head_token;
  logic                   head_token_delayed;
  logic                   head_read_delayed;
  logic                   head_half_delayed;
  logic [191:0]           queue_word [QUEUE_WORDS];
  logic [QUEUE_WORDS-1:0] queue_zero;
  logic [QUEUE_WORDS-1:0] queue_write_select;

  // reorder and output
  logic [191:0]           source [4];
  logic [HELD_BITS-1:0]   held [4];
  logic [23:0]            lane_sample [LANES][4];

  // ============================================================================
  // Clock gate
  // ============================================================================

  // The reader and the stages after the capture registers run on the gated
  // clock. Macro ports, captures, fill state and records stay on clk, or on
  // gates of their own that the freeze does not reach.

  sre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!freeze || reset),
    .test_enable (scan_en),
    .gated_clock (pipeline_clock)
  );

  // ============================================================================
  // Macros
  // ============================================================================

  sre_sram_256x128 u_bank_a0_high (.clk(clk), .read(bank_read[0]), .write(bank_write[0]), .address(bank_address[0]), .write_data(write_word[191:64]), .read_data(read_word[0][191:64]));
  sre_sram_256x64  u_bank_a0_low  (.clk(clk), .read(bank_read[0]), .write(bank_write[0]), .address(bank_address[0]), .write_data(write_word[63:0]),   .read_data(read_word[0][63:0]));
  sre_sram_256x128 u_bank_a1_high (.clk(clk), .read(bank_read[1]), .write(bank_write[1]), .address(bank_address[1]), .write_data(write_word[191:64]), .read_data(read_word[1][191:64]));
  sre_sram_256x64  u_bank_a1_low  (.clk(clk), .read(bank_read[1]), .write(bank_write[1]), .address(bank_address[1]), .write_data(write_word[63:0]),   .read_data(read_word[1][63:0]));
  sre_sram_256x128 u_bank_a2_high (.clk(clk), .read(bank_read[2]), .write(bank_write[2]), .address(bank_address[2]), .write_data(write_word[191:64]), .read_data(read_word[2][191:64]));
  sre_sram_256x64  u_bank_a2_low  (.clk(clk), .read(bank_read[2]), .write(bank_write[2]), .address(bank_address[2]), .write_data(write_word[63:0]),   .read_data(read_word[2][63:0]));
  sre_sram_256x128 u_bank_a3_high (.clk(clk), .read(bank_read[3]), .write(bank_write[3]), .address(bank_address[3]), .write_data(write_word[191:64]), .read_data(read_word[3][191:64]));
  sre_sram_256x64  u_bank_a3_low  (.clk(clk), .read(bank_read[3]), .write(bank_write[3]), .address(bank_address[3]), .write_data(write_word[63:0]),   .read_data(read_word[3][63:0]));
  sre_sram_256x128 u_bank_b0_high (.clk(clk), .read(bank_read[4]), .write(bank_write[4]), .address(bank_address[4]), .write_data(write_word[191:64]), .read_data(read_word[4][191:64]));
  sre_sram_256x64  u_bank_b0_low  (.clk(clk), .read(bank_read[4]), .write(bank_write[4]), .address(bank_address[4]), .write_data(write_word[63:0]),   .read_data(read_word[4][63:0]));
  sre_sram_256x128 u_bank_b1_high (.clk(clk), .read(bank_read[5]), .write(bank_write[5]), .address(bank_address[5]), .write_data(write_word[191:64]), .read_data(read_word[5][191:64]));
  sre_sram_256x64  u_bank_b1_low  (.clk(clk), .read(bank_read[5]), .write(bank_write[5]), .address(bank_address[5]), .write_data(write_word[63:0]),   .read_data(read_word[5][63:0]));
  sre_sram_256x128 u_bank_b2_high (.clk(clk), .read(bank_read[6]), .write(bank_write[6]), .address(bank_address[6]), .write_data(write_word[191:64]), .read_data(read_word[6][191:64]));
  sre_sram_256x64  u_bank_b2_low  (.clk(clk), .read(bank_read[6]), .write(bank_write[6]), .address(bank_address[6]), .write_data(write_word[63:0]),   .read_data(read_word[6][63:0]));
  sre_sram_256x128 u_bank_b3_high (.clk(clk), .read(bank_read[7]), .write(bank_write[7]), .address(bank_address[7]), .write_data(write_word[191:64]), .read_data(read_word[7][191:64]));
  sre_sram_256x64  u_bank_b3_low  (.clk(clk), .read(bank_read[7]), .write(bank_write[7]), .address(bank_address[7]), .write_data(write_word[63:0]),   .read_data(read_word[7][63:0]));

  // ============================================================================
  // Fill side
  // ============================================================================

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_hit[b]  = fill_open && ({fill_half, fill_bank} == 3'(b));
      write_hit[b] = fill_write && ({fill_half, fill_bank} == 3'(b));
    end
  end

  // A bank remembers which of the two UEs of its half filled it, so that a
  // UE that closed early never reads a bank that the next UE of that half
  // has begun to fill. Released banks also read as zero.

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 8; b++) begin
        word_count[b] <= '0;
      end
      bank_free       <= '1;
      bank_generation <= '0;
      fill_generation <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (open_hit[b] || (release_request[b] && !freeze)) begin
          word_count[b] <= '0;
        end else if (write_hit[b]) begin
          word_count[b] <= word_count[b] + 9'd1;
        end

        if (open_hit[b]) begin
          bank_free[b] <= 1'b0;
        end else if (release_request[b] && !freeze) begin
          bank_free[b] <= 1'b1;
        end

        if (open_hit[b]) begin
          bank_generation[b] <= (b % 4 == 0) ? fill_generation[b / 4] : !fill_generation[b / 4];
        end
      end

      for (int h = 0; h < 2; h++) begin
        if (open_hit[4 * h]) begin
          fill_generation[h] <= !fill_generation[h];
        end
      end
    end
  end

  // ============================================================================
  // Records
  // ============================================================================

  // Arrays whose entries have gates of their own are read with foreach or
  // written together with another array. Tools that infer memories from
  // unpacked arrays then keep them as registers, since a memory written
  // under several clocks cannot be mapped.
  for (genvar h = 0; h < 2; h++) begin : gen_record
    logic record_clock;

    sre_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (ue_ready && (ue_ready_half == 1'(h))),
      .test_enable (scan_en),
      .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record[h] <= ue_ready_record;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (ue_ready && (ue_ready_half == 1'(h))) begin
          pending[h] <= 1'b1;
        end else if (start && !freeze && (next_index[0] == 1'(h))) begin
          pending[h] <= 1'b0;
        end
      end
    end
  end

  // ============================================================================
  // Read issue
  // ============================================================================

  // Occasions 1 to 3 read word slot at phase 0 of each slot. Occasion 0 runs
  // ahead of them by up to 12 words, so its bank is released about 48 cycles
  // (96 with one lane) before the others.

  assign slot_end   = (phase == PHASE_BITS'(LAST_PHASE));
  assign slot_issue = reading && (phase == '0) && !slot[8];
  assign head_issue = reading && !head_issued[8] && (queue_fill < 4'(QUEUE_WORDS));
  assign start      = slot_end && (!reading || slot[8]) && pending[next_index[0]];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      owned[k] = (bank_generation[{read_half, 2'(k)}] == read_generation);
    end

    present[0] = owned[0] && ({1'b0, head_issued[7:0]} < word_count[{read_half, 2'd0}]);
    for (int k = 1; k < 4; k++) begin
      present[k] = owned[k] && ({1'b0, slot[7:0]} < word_count[{read_half, 2'(k)}]);
    end

    for (int b = 0; b < 8; b++) begin
      if (b % 4 == 0) begin
        read_request[b]    = (read_half == 1'(b / 4)) && head_issue && present[0];
        release_request[b] = (read_half == 1'(b / 4)) && head_issue && (head_issued[7:0] == 8'd255) && owned[0];
      end else begin
        read_request[b]    = (read_half == 1'(b / 4)) && slot_issue && present[b % 4];
        release_request[b] = (read_half == 1'(b / 4)) && slot_issue && (slot[7:0] == 8'd255) && owned[b % 4];
      end
    end
  end

  // ============================================================================
  // Macro ports
  // ============================================================================

  // A bank is filled only after its last read was issued, so a read and a
  // write never meet on one bank. The port is also encoded as access and
  // write flags, so a random power-up state cannot request both before
  // reset.

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_access  <= '0;
      bank_writing <= '0;
    end else begin
      bank_access  <= (read_request & {8{!freeze}}) | write_hit;
      bank_writing <= write_hit;
    end
  end

  assign bank_read  = bank_access & ~bank_writing;
  assign bank_write = bank_access & bank_writing;

  always_ff @(posedge clk) begin
    write_word <= fill_word;
    for (int b = 0; b < 8; b++) begin
      if (write_hit[b]) begin
        bank_address[b] <= fill_address;
      end else if (b % 4 == 0) begin
        bank_address[b] <= head_issued[7:0];
      end else begin
        bank_address[b] <= slot[7:0];
      end
    end
  end

  // ============================================================================
  // Capture
  // ============================================================================

  // These registers and their gates take clk without the freeze and load one
  // cycle after each read, so a freeze that starts while a read is in flight
  // loses no word.

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_flag        <= '0;
      head_token          <= 1'b0;
      head_token_delayed  <= 1'b0;
      head_read_delayed   <= 1'b0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        capture_flag[k] <= bank_read[k] || bank_read[4 + k];
      end
      head_token         <= head_issue && !freeze;
      head_token_delayed <= head_token;
      head_read_delayed  <= bank_read[0] || bank_read[4];
    end
  end

  always_ff @(posedge clk) begin
    head_half_delayed <= bank_read[4];
    for (int k = 1; k < 4; k++) begin
      capture_half[k] <= bank_read[4 + k];
    end
  end

  for (genvar k = 1; k < 4; k++) begin : gen_capture
    logic capture_clock;

    sre_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_flag[k]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_word[k] <= capture_half[k] ? read_word[4 + k] : read_word[k];
    end
  end

  // read-ahead queue
  sre_clock_gate u_write_select_gate (
    .clk         (clk),
    .enable      (head_token_delayed || reset),
    .test_enable (scan_en),
    .gated_clock (write_select_clock)
  );

  always_ff @(posedge write_select_clock) begin
    if (reset) begin
      queue_write_select <= QUEUE_WORDS'(1);
    end else begin
      queue_write_select <= {queue_write_select[QUEUE_WORDS-2:0], queue_write_select[QUEUE_WORDS-1]};
    end
  end

  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : gen_queue
    logic queue_clock;

    sre_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (head_token_delayed && queue_write_select[i]),
      .test_enable (scan_en),
      .gated_clock (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      {queue_zero[i], queue_word[i]} <= {!head_read_delayed, head_half_delayed ? read_word[4] : read_word[0]};
    end
  end

  // ============================================================================
  // Reader state
  // ============================================================================

  // A UE reads in 257 slots: words 0 to 255, then one empty slot in which
  // the next UE may start, so ue_start leads its first rd_valid by one slot.
  // The load flag marks the last phase of a word slot and is set one cycle
  // ahead, because it selects about 800 register inputs.

  always_ff @(posedge pipeline_clock) begin
    if (reset) begin
      reading            <= 1'b0;
      read_half          <= 1'b0;
      read_generation    <= 1'b0;
      next_index         <= '0;
      slot               <= '0;
      phase              <= PHASE_BITS'(LAST_PHASE);
      head_issued        <= '0;
      queue_fill         <= '0;
      load               <= 1'b0;
      ue_start           <= 1'b0;
      rd_valid           <= 1'b0;
    end else begin
      ue_start <= start;
      rd_valid <= load || (rd_valid && !slot_end);
      load     <= reading && (phase == PHASE_BITS'(LAST_PHASE - 1)) && !slot[8];

      if (start) begin
        reading         <= 1'b1;
        read_half       <= next_index[0];
        read_generation <= next_index[1];
        next_index      <= next_index + 2'd1;
        slot            <= '0;
        phase           <= '0;
        head_issued     <= '0;
      end else begin
        if (reading && slot_end && slot[8]) begin
          reading <= 1'b0;
        end else if (reading && slot_end) begin
          slot  <= slot + 9'd1;
          phase <= '0;
        end else if (reading) begin
          phase <= phase + PHASE_BITS'(1);
        end

        if (head_issue) begin
          head_issued <= head_issued + 9'd1;
        end
      end

      if (head_issue && !load) begin
        queue_fill <= queue_fill + 4'd1;
      end else if (load && !head_issue) begin
        queue_fill <= queue_fill - 4'd1;
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    if (slot_issue) begin
      slot_zero <= ~present[3:1];
    end
  end

  // Each gate below stands in for the freeze gate of its registers, so
  // its enable also carries the freeze.

  sre_clock_gate u_read_select_gate (
    .clk         (clk),
    .enable      ((!freeze && load) || reset),
    .test_enable (scan_en),
    .gated_clock (read_select_clock)
  );

  always_ff @(posedge read_select_clock) begin
    if (reset) begin
      queue_read_select <= QUEUE_WORDS'(1);
    end else begin
      queue_read_select <= {queue_read_select[QUEUE_WORDS-2:0], queue_read_select[QUEUE_WORDS-1]};
    end
  end

  sre_clock_gate u_ue_record_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && start),
    .test_enable (scan_en),
    .gated_clock (ue_record_clock)
  );

  always_ff @(posedge ue_record_clock) begin
    foreach (record[h]) begin
      if (next_index[0] == 1'(h)) begin
        ue_record <= record[h];
      end
    end
  end

  // ============================================================================
  // Assertions
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((read_request & write_hit) == '0);
    end
  end

  // ============================================================================
  // Reorder and output
  // ============================================================================

  // At the last phase of a slot the four words enter the output register
  // and the hold register. The hold register then shifts one port group
  // into the output register each cycle.

  always_comb begin
    source[0] = '0;
    for (int i = 0; i < QUEUE_WORDS; i++) begin
      if (queue_read_select[i] && !queue_zero[i]) begin
        source[0] = source[0] | queue_word[i];
      end
    end
    foreach (capture_word[k]) begin
      source[k] = slot_zero[k] ? '0 : capture_word[k];
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (load) begin
        held[k] <= source[k][191:LANES*24];
        for (int l = 0; l < LANES; l++) begin
          lane_sample[l][k] <= source[k][l*24 +: 24];
        end
      end else begin
        held[k] <= held[k] >> (LANES * 24);
        for (int l = 0; l < LANES; l++) begin
          lane_sample[l][k] <= held[k][l*24 +: 24];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        rd_sample[(4*l + k)*24 +: 24] = lane_sample[l][k];
      end
    end
  end

  // beat index
  sre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((!freeze || reset) && load),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    rd_beat[9:2] <= slot[7:0];
  end

  generate
    if (LANES == 1) begin : gen_one_lane
      logic odd;

      always_ff @(posedge pipeline_clock) begin
        if (load) begin
          rd_beat[1:0] <= 2'd0;
          odd          <= 1'b0;
        end else begin
          rd_beat[1:0] <= rd_beat[1:0] + {1'b0, odd};
          odd          <= !odd;
        end
      end

      assign rd_odd = odd;
    end else begin : gen_two_lanes
      always_ff @(posedge pipeline_clock) begin
        if (load) begin
          rd_beat[1:0] <= 2'd0;
        end else begin
          rd_beat[1:0] <= rd_beat[1:0] + 2'd1;
        end
      end

      assign rd_odd = 1'b0;
    end
  endgenerate

endmodule
