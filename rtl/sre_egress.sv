// ==============================================================================
// sre_egress.sv
// Egress port registers, skid buffers and freeze
// ==============================================================================

module sre_egress #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             scan_en,

  // finished beats and reports
  input  logic             mat_valid,
  input  logic [255:0]     mat_data,
  input  logic             mat_last,
  input  logic             rpt_valid,
  input  logic [127:0]     rpt_data,

  // matrix port
  output logic [255:0]     m_axis_mat_tdata,
  output logic             m_axis_mat_tvalid,
  output logic             m_axis_mat_tlast,
  input  logic             m_axis_mat_tready,

  // report port
  output logic [127:0]     m_axis_rpt_tdata,
  output logic             m_axis_rpt_tvalid,
  input  logic             m_axis_rpt_tready,

  // freeze replicas
  output logic             freeze_obuf,
  output logic             freeze_ramp,
  output logic [LANES-1:0] freeze_lane,
  output logic             freeze_gram,
  output logic             freeze_ldl,
  output logic             freeze_scorer
);

  // ============================================================================
  // Declarations
  // ============================================================================

  localparam int SKID_BEATS    = 3;
  localparam int QUEUE_REPORTS = 4;

  typedef struct packed {
    logic       valid;
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] count;
  } stream_state_t;

  logic          freeze_egress;
  logic          freeze_next;
  logic          mat_ready_registered;

  // matrix stream
  logic          mat_accept;
  logic [256:0]  skid_beat [SKID_BEATS];
  logic [1:0]    skid_head;
  logic [1:0]    skid_tail;
  logic [1:0]    skid_count;
  logic [256:0]  mat_next;
  logic [256:0]  mat_kept;
  stream_state_t mat_now;
  stream_state_t mat_moved;
  stream_state_t mat_held;
  stream_state_t mat_state;

  // report stream
  logic          rpt_accept;
  logic [127:0]  queue_report [QUEUE_REPORTS];
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  logic [2:0]    queue_count;
  logic [127:0]  rpt_next;
  logic [127:0]  rpt_kept;
  stream_state_t rpt_now;
  stream_state_t rpt_moved;
  stream_state_t rpt_held;
  stream_state_t rpt_state;

  // ============================================================================
  // Matrix ready register
  // ============================================================================

  // This copy feeds the freeze alone. It is low only after an edge at which
  // the output register offered a beat and the sink held it back, so a low
  // ready in a cycle with nothing to send freezes nothing. Both ready pins
  // also move their output registers on directly, within the input budget.
  // The report side freezes only on a full queue, so its ready needs no copy.

  always_ff @(posedge clk) begin
    if (reset) begin
      mat_ready_registered <= 1'b1;
    end else begin
      mat_ready_registered <= m_axis_mat_tready || !m_axis_mat_tvalid;
    end
  end

  // ============================================================================
  // Stream state
  // ============================================================================

  // Each ready pin arrives late, so the next state is formed from registers
  // for both values of the pin and the pin only drives the final selects.

  // One step of an output register with a buffer in front of it. The beat
  // from the pipeline goes straight to the output register when that
  // register is free and the buffer is empty.
  function automatic stream_state_t stream_step(
    input stream_state_t state,
    input logic          load,
    input logic          accept,
    input int            depth
  );
    stream_state_t next;
    logic          pop;
    logic          push;

    pop  = load && (state.count != '0);
    push = accept && !(load && (state.count == '0));

    next = state;
    if (load) begin
      next.valid = (state.count != '0) || accept;
    end
    if (pop) begin
      next.head = (state.head == 2'(depth - 1)) ? '0 : state.head + 2'd1;
    end
    if (push) begin
      next.tail = (state.tail == 2'(depth - 1)) ? '0 : state.tail + 2'd1;
    end
    if (push && !pop) begin
      next.count = state.count + 3'd1;
    end else if (pop && !push) begin
      next.count = state.count - 3'd1;
    end
    return next;
  endfunction

  // ============================================================================
  // Matrix stream
  // ============================================================================

  // A beat from the pipeline is taken exactly when the freeze was low in the
  // cycle that presented it.

  assign mat_accept = mat_valid && !freeze_egress;
  assign mat_now    = '{valid: m_axis_mat_tvalid, head: skid_head, tail: skid_tail, count: {1'b0, skid_count}};
  assign mat_moved  = stream_step(mat_now, 1'b1, mat_accept, SKID_BEATS);
  assign mat_held   = stream_step(mat_now, !m_axis_mat_tvalid, mat_accept, SKID_BEATS);
  assign mat_kept   = m_axis_mat_tvalid ? {m_axis_mat_tlast, m_axis_mat_tdata} : mat_next;
  assign mat_state  = m_axis_mat_tready ? mat_moved : mat_held;

  // The valid register is cleared one edge before the logic behind it, so
  // no beat leaves at the edge where the internal reset acts.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_mat_tvalid <= 1'b0;
    end else begin
      m_axis_mat_tvalid <= mat_state.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head         <= '0;
      skid_tail         <= '0;
      skid_count        <= '0;
    end else begin
      skid_head         <= mat_state.head;
      skid_tail         <= mat_state.tail;
      skid_count        <= mat_state.count[1:0];
    end
  end

  // The buffers are read with foreach, so that tools that infer memories
  // keep them as registers. A memory written under several gated clocks
  // cannot be mapped.
  always_comb begin
    mat_next = {mat_last, mat_data};
    foreach (skid_beat[i]) begin
      if ((skid_count != '0) && (skid_head == 2'(i))) begin
        mat_next = skid_beat[i];
      end
    end
  end

  // The output register keeps its multiplexer. Its ready pin leaves 303 ps
  // inside the block, counted from the registers' clock, and a clock gate's
  // enable is due some 180 ps earlier.

  always_ff @(posedge clk) begin
    {m_axis_mat_tlast, m_axis_mat_tdata} <= m_axis_mat_tready ? mat_next : mat_kept;
  end

  // The tail entry is free unless the buffer is full, so it takes the input
  // in every such cycle. Only the tail pointer waits for the accept and the
  // ready pin.

  for (genvar i = 0; i < SKID_BEATS; i++) begin : gen_skid
    logic skid_clock;

    sre_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((skid_count != 2'(SKID_BEATS)) && (skid_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clock (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_beat[i] <= {mat_last, mat_data};
    end
  end

  // ============================================================================
  // Report stream
  // ============================================================================

  assign rpt_accept = rpt_valid && !freeze_egress;
  assign rpt_now    = '{valid: m_axis_rpt_tvalid, head: queue_head, tail: queue_tail, count: queue_count};
  assign rpt_moved  = stream_step(rpt_now, 1'b1, rpt_accept, QUEUE_REPORTS);
  assign rpt_held   = stream_step(rpt_now, !m_axis_rpt_tvalid, rpt_accept, QUEUE_REPORTS);
  assign rpt_kept   = m_axis_rpt_tvalid ? m_axis_rpt_tdata : rpt_next;
  assign rpt_state  = m_axis_rpt_tready ? rpt_moved : rpt_held;

  always_comb begin
    rpt_next = rpt_data;
    foreach (queue_report[i]) begin
      if ((queue_count != '0) && (queue_head == 2'(i))) begin
        rpt_next = queue_report[i];
      end
    end
  end

  // Cleared one edge before the queue, as the matrix valid is.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_rpt_tvalid <= 1'b0;
    end else begin
      m_axis_rpt_tvalid <= rpt_state.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head        <= '0;
      queue_tail        <= '0;
      queue_count       <= '0;
    end else begin
      queue_head        <= rpt_state.head;
      queue_tail        <= rpt_state.tail;
      queue_count       <= rpt_state.count;
    end
  end

  always_ff @(posedge clk) begin
    m_axis_rpt_tdata <= m_axis_rpt_tready ? rpt_next : rpt_kept;
  end

  for (genvar i = 0; i < QUEUE_REPORTS; i++) begin : gen_queue
    logic queue_clock;

    sre_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((queue_count != 3'(QUEUE_REPORTS)) && (queue_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clock (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      queue_report[i] <= rpt_data;
    end
  end

  // ============================================================================
  // Freeze
  // ============================================================================

  // The freeze is computed from registers only and copied into one register
  // per unit. Every copy holds the same value, so synthesis must keep them.

  assign freeze_next = (m_axis_mat_tvalid && !mat_ready_registered)
                    || (skid_count != '0)
                    || (queue_count == 3'(QUEUE_REPORTS));

  always_ff @(posedge clk) begin
    if (reset) begin
      freeze_egress <= 1'b0;
      freeze_obuf   <= 1'b0;
      freeze_ramp   <= 1'b0;
      freeze_lane   <= '0;
      freeze_gram   <= 1'b0;
      freeze_ldl    <= 1'b0;
      freeze_scorer <= 1'b0;
    end else begin
      freeze_egress <= freeze_next;
      freeze_obuf   <= freeze_next;
      freeze_ramp   <= freeze_next;
      freeze_lane   <= {LANES{freeze_next}};
      freeze_gram   <= freeze_next;
      freeze_ldl    <= freeze_next;
      freeze_scorer <= freeze_next;
    end
  end

  // ============================================================================
  // Assertions
  // ============================================================================

  // Both buffers have room by construction of the freeze.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(mat_accept && (skid_count == 2'(SKID_BEATS)) && !(m_axis_mat_tready && m_axis_mat_tvalid)));
      assert (!(rpt_accept && (queue_count == 3'(QUEUE_REPORTS)) && !(m_axis_rpt_tready && m_axis_rpt_tvalid)));
    end
  end

endmodule
