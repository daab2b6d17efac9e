// ==============================================================================
// sre_tb_harness.sv
// Stimulus, scoreboards and checks for olingo_sre
// ==============================================================================

module sre_tb_harness #(
  parameter string DEFAULT_TEST = "workload"
) (
  output logic         clk,
  output logic         rst_n,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  output logic [255:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready,
  input  logic [255:0] m_axis_mat_tdata,
  input  logic         m_axis_mat_tvalid,
  input  logic         m_axis_mat_tlast,
  output logic         m_axis_mat_tready,
  input  logic [127:0] m_axis_rpt_tdata,
  input  logic         m_axis_rpt_tvalid,
  output logic         m_axis_rpt_tready
);
  timeunit 1ns;
  timeprecision 1ps;

  // ============================================================================
  // Limits of the bench
  // ============================================================================

  localparam int MAX_IN          = 65536;
  localparam int MAX_MAT         = 65536;
  localparam int MAX_RPT         = 64;
  localparam int BEATS_PER_UE    = 1024;
  localparam int RESET_MINIMUM   = 8;
  localparam int RESET_LATENCY   = 4;
  localparam int READY_RISE_MAX  = 300;
  localparam int MATRIX_LATENCY  = 120;
  localparam int REPORT_LATENCY  = 250;
  localparam int UE_INTERVAL_MAX = 1028;
  localparam int WATCHDOG_IDLE   = 8000;
  localparam int DRAIN_CYCLES    = 400;
  localparam int PRINT_LIMIT     = 10;

  // sink modes
  localparam logic [1:0] ALWAYS      = 2'd0;
  localparam logic [1:0] RANDOM      = 2'd1;
  localparam logic [1:0] AFTER_VALID = 2'd2;
  localparam logic [1:0] WITH_VALID  = 2'd3;

  // ============================================================================
  // Run settings
  // ============================================================================

  string test_name;
  string case_name;
  string case_folder;
  int    seed;
  real   period_ns;
  int    reset_cycles;
  int    ue_limit;
  bit    check_ready_hold;
  bit    check_latency;
  bit    measure_rate;
  bit    mid_reset;
  bit    offer_in_reset;
  bit    check_freeze;

  logic [1:0]  mat_mode;
  int          mat_percent;
  int          mat_stall_permille;
  int          mat_stall_max;
  logic [1:0]  rpt_mode;
  int          rpt_percent;
  int          rpt_stall_permille;
  int          rpt_stall_max;
  logic        sink_reseed;
  logic        mat_hold;
  logic        rpt_hold;

  // ============================================================================
  // Case data
  // ============================================================================

  logic [263:0] in_mem  [MAX_IN];
  logic [256:0] mat_mem [MAX_MAT];
  logic [127:0] rpt_mem [MAX_RPT];
  logic [31:0]  cnt_mem [3];
  int           ue_close_beat [MAX_RPT];

  int in_total;
  int mat_total;
  int rpt_total;
  int ue_closes;
  int in_limit;
  int mat_limit;
  int rpt_limit;

  // ============================================================================
  // Run state
  // ============================================================================

  int   cycle;
  int   errors;
  logic [3:0] reset_history;
  logic judged;
  logic outputs_in_reset;
  logic judging;
  logic ingress_active;
  logic egress_active;

  logic source_run;
  logic source_restart;
  int   source_index;
  int   source_gap;
  int   in_accepted;
  int   close_count;
  logic [31:0] noise;

  logic score_restart;
  int   mat_index;
  int   rpt_index;
  int   mat_printed;
  int   rpt_printed;
  int   extra_printed;
  int   mat_compared;
  int   rpt_compared;
  int   mat_mismatches;
  int   rpt_mismatches;
  int   mat_lost;
  int   rpt_lost;
  int   mat_repeated;
  int   rpt_repeated;

  int   close_cycle     [MAX_RPT];
  int   last_mat_cycle  [MAX_RPT];
  int   rpt_cycle       [MAX_RPT];
  logic mat_ready_lost  [MAX_RPT];
  logic rpt_ready_lost  [MAX_RPT];

  int   since_release;
  logic ready_risen;
  logic ready_watch;
  logic tready_before;

  int   matrix_latency_max;
  int   report_latency_max;

  logic mat_ready_registered;
  int   freeze_cycles;
  int   freeze_clip_cycles;
  int   clip_expected;

  int   ingress_errors;
  int   matrix_errors;
  int   report_errors;
  int   matrix_cycles;
  int   matrix_ready_low;
  int   matrix_stall_longest;
  int   report_cycles;
  int   report_ready_low;
  int   report_stall_longest;

  // ============================================================================
  // Error reporting
  // ============================================================================

  task automatic fail(input string text);
    if (errors < 4 * PRINT_LIMIT)
      $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic abort(input string text);
    $display("ERROR: %s", text);
    $display("BENCH FAIL");
    $fatal(1, "bench stopped");
  endtask

  // ============================================================================
  // Case loading
  // ============================================================================

  task automatic load_case(input string name);
    string base;
    int    count;
    bit    packet_start;
    logic [3:0] kind;
    logic [1:0] occasion;
    bit    closing;

    base = {case_folder, "/", name};

    for (int i = 0; i < 3; i++)
      cnt_mem[i] = '1;
    $readmemh({base, ".cnt.hex"}, cnt_mem);
    in_total  = int'(cnt_mem[0]);
    mat_total = int'(cnt_mem[1]);
    rpt_total = int'(cnt_mem[2]);
    if (cnt_mem[0] == '1 || cnt_mem[1] == '1 || cnt_mem[2] == '1)
      abort({"cannot read ", base, ".cnt.hex"});
    if (in_total < 1 || in_total > MAX_IN || mat_total > MAX_MAT || rpt_total > MAX_RPT)
      abort($sformatf("case %s has counts %0d, %0d, %0d beyond the bench limits", name, in_total, mat_total, rpt_total));
    if (mat_total != BEATS_PER_UE * rpt_total)
      abort($sformatf("case %s expects %0d matrix beats for %0d reports", name, mat_total, rpt_total));

    for (int i = 0; i < MAX_IN; i++)
      in_mem[i] = '1;
    for (int i = 0; i < MAX_MAT; i++)
      mat_mem[i] = '1;
    for (int i = 0; i < MAX_RPT; i++)
      rpt_mem[i] = '1;
    $readmemh({base, ".in.hex"}, in_mem);
    if (mat_total > 0)
      $readmemh({base, ".mat.hex"}, mat_mem);
    if (rpt_total > 0)
      $readmemh({base, ".rpt.hex"}, rpt_mem);

    // All-ones lines cannot occur in a case, since reserved report bits are zero.
    count = 0;
    for (int i = 0; i < MAX_IN; i++)
      count += (in_mem[i] !== '1) ? 1 : 0;
    if (count != in_total || in_mem[in_total - 1] === '1)
      abort($sformatf("%s.in.hex holds %0d beats, its count file says %0d", base, count, in_total));
    count = 0;
    for (int i = 0; i < MAX_MAT; i++)
      count += (mat_mem[i] !== '1) ? 1 : 0;
    if (count != mat_total)
      abort($sformatf("%s.mat.hex holds %0d beats, its count file says %0d", base, count, mat_total));
    count = 0;
    for (int i = 0; i < MAX_RPT; i++)
      count += (rpt_mem[i] !== '1) ? 1 : 0;
    if (count != rpt_total)
      abort($sformatf("%s.rpt.hex holds %0d reports, its count file says %0d", base, count, rpt_total));
    for (int i = 0; i < rpt_total; i++)
      if (rpt_mem[i][15] !== 1'b0 || rpt_mem[i][127:100] !== '0)
        abort($sformatf("%s.rpt.hex report %0d sets reserved bit 15 or bits 127:100", base, i));

    // last beats of UEs that close normally
    ue_closes    = 0;
    packet_start = 1'b1;
    closing      = 1'b0;
    for (int i = 0; i < in_total; i++) begin
      if (packet_start) begin
        kind     = in_mem[i][3:0];
        occasion = in_mem[i][17:16];
        closing  = (kind == 4'd1 && occasion == 2'd3);
      end
      packet_start = in_mem[i][256];
      if (in_mem[i][256] && closing && ue_closes < MAX_RPT) begin
        ue_close_beat[ue_closes] = i;
        ue_closes++;
      end
    end

    in_limit  = in_total;
    mat_limit = mat_total;
    rpt_limit = rpt_total;
    if (ue_limit > 0) begin
      if (ue_limit > ue_closes || ue_limit > rpt_total)
        abort($sformatf("case %s has fewer than %0d complete UEs", name, ue_limit));
      in_limit  = ue_close_beat[ue_limit - 1] + 1;
      mat_limit = BEATS_PER_UE * ue_limit;
      rpt_limit = ue_limit;
    end
    if (check_latency && ue_closes != rpt_total)
      abort($sformatf("case %s closes %0d UEs normally but expects %0d reports", name, ue_closes, rpt_total));

    clip_expected = 0;
    for (int i = 0; i < rpt_limit; i++)
      clip_expected += int'(rpt_mem[i][14]);

    $display("case %s: %0d ingress beats, %0d matrix beats, %0d reports (run uses %0d, %0d, %0d)",
             name, in_total, mat_total, rpt_total, in_limit, mat_limit, rpt_limit);
  endtask

  // ============================================================================
  // Run settings by test
  // ============================================================================

  task automatic configure();
    reset_cycles       = 2 * RESET_MINIMUM;
    ue_limit           = 0;
    check_ready_hold   = 1'b0;
    check_latency      = 1'b0;
    measure_rate       = 1'b0;
    mid_reset          = 1'b0;
    offer_in_reset     = 1'b0;
    check_freeze       = 1'b0;
    mat_mode           = ALWAYS;
    mat_percent        = 100;
    mat_stall_permille = 0;
    mat_stall_max      = 0;
    rpt_mode           = ALWAYS;
    rpt_percent        = 100;
    rpt_stall_permille = 0;
    rpt_stall_max      = 0;
    case_name          = test_name;

    case (test_name)
      "workload": begin
        check_ready_hold = 1'b1;
        check_latency    = 1'b1;
        measure_rate     = 1'b1;
      end
      "backpressure": begin
        mat_mode           = seed[0] ? RANDOM : AFTER_VALID;
        rpt_mode           = seed[0] ? RANDOM : AFTER_VALID;
        mat_percent        = 55;
        mat_stall_permille = 3;
        mat_stall_max      = 40;
        rpt_percent        = 40;
        rpt_stall_permille = 1;
        rpt_stall_max      = 1500;
      end
      "sink_waits": begin
        case_name        = "workload";
        mat_mode         = WITH_VALID;
        rpt_mode         = WITH_VALID;
        check_ready_hold = 1'b1;
        measure_rate     = 1'b1;
      end
      "phases": begin
      end
      "repeat", "config": begin
        check_ready_hold = 1'b1;
        check_latency    = 1'b1;
      end
      "report_stall": begin
      end
      "malformed": begin
        mat_mode    = RANDOM;
        rpt_mode    = RANDOM;
        mat_percent = 85;
        rpt_percent = 85;
      end
      "reset": begin
        case_name        = "reset_a";
        mid_reset        = 1'b1;
        check_ready_hold = 1'b1;
        check_latency    = 1'b1;
      end
      "reset_start": begin
        case_name        = "phases";
        reset_cycles     = RESET_MINIMUM;
        ue_limit         = 1;
        offer_in_reset   = 1'b1;
        check_ready_hold = 1'b1;
        check_latency    = 1'b1;
      end
      "lanes1": begin
      end
      "clip": begin
        check_freeze       = 1'b1;
        mat_mode           = RANDOM;
        rpt_mode           = RANDOM;
        mat_percent        = 70;
        mat_stall_permille = 3;
        mat_stall_max      = 40;
        rpt_percent        = 60;
        rpt_stall_permille = 1;
        rpt_stall_max      = 1500;
      end
      default: abort({"unknown test ", test_name});
    endcase

    void'($value$plusargs("case=%s", case_name));
  endtask

  // ============================================================================
  // Clock and start
  // ============================================================================

  initial begin
    clk            = 1'b0;
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    cycle          = 0;
    errors         = 0;
    reset_history  = '1;
    judged         = 1'b0;
    source_run     = 1'b0;
    source_restart = 1'b0;
    score_restart  = 1'b0;
    sink_reseed    = 1'b1;
    mat_hold       = 1'b0;
    rpt_hold       = 1'b0;
    since_release  = 0;
    ready_risen    = 1'b0;
    ready_watch    = 1'b0;
    tready_before  = 1'b0;
    ue_limit       = 0;
    check_latency  = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = DEFAULT_TEST;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (period_ns < 0.1 || period_ns > 100.0)
      abort($sformatf("period_ns %f is out of range", period_ns));

    configure();
    load_case(case_name);
    $display("test %s, seed %0d, period %0.3f ns, reset %0d cycles", test_name, seed, period_ns, reset_cycles);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ============================================================================
  // Reset tracking
  // ============================================================================

  // The internal reset acts three edges after rst_n is first sampled low, and
  // no beat may move at a port while it is asserted. The outputs seen at an
  // edge are therefore low when rst_n was sampled low three edges earlier.
  assign outputs_in_reset = !reset_history[2];
  assign judging          = judged || outputs_in_reset;
  assign egress_active    = judging && !outputs_in_reset;
  assign ingress_active   = judging && rst_n && reset_history[0];

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    judged        <= judging;

    if (outputs_in_reset) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low during reset");
      if (m_axis_mat_tvalid !== 1'b0)
        fail("m_axis_mat_tvalid is not low during reset");
      if (m_axis_rpt_tvalid !== 1'b0)
        fail("m_axis_rpt_tvalid is not low during reset");
    end else if (judging) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_mat_tvalid) || $isunknown(m_axis_rpt_tvalid))
        fail("an egress tvalid is unknown");
    end
  end

  // ingress ready after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      since_release <= 0;
      ready_risen   <= 1'b0;
      ready_watch   <= 1'b0;
    end else if (judging) begin
      since_release <= since_release + 1;
      if (s_axis_tready === 1'b1)
        ready_risen <= 1'b1;
      if (since_release + 1 == READY_RISE_MAX + 2 && !ready_risen && s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready has not risen %0d cycles after reset", READY_RISE_MAX));

      // With no egress beat held back since the ingress ready rose, it must
      // not fall. A sink that is low only while it has nothing to take
      // freezes nothing.
      if (!ready_risen && s_axis_tready === 1'b1)
        ready_watch <= 1'b1;
      if ((m_axis_mat_tvalid === 1'b1 && m_axis_mat_tready !== 1'b1)
          || (m_axis_rpt_tvalid === 1'b1 && m_axis_rpt_tready !== 1'b1))
        ready_watch <= 1'b0;
      if (check_ready_hold && ready_watch && tready_before && s_axis_tready !== 1'b1)
        fail("s_axis_tready fell with no egress beat held back");
    end
    tready_before <= (s_axis_tready === 1'b1);
  end

  // ============================================================================
  // Ingress source
  // ============================================================================

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    source_index  = 0;
    source_gap    = 0;
    in_accepted   = 0;
    close_count   = 0;
    noise         = 32'h2545f491;
  end

  // Idle cycles carry changing tdata and tlast, which the block must ignore.
  always @(posedge clk) begin : source
    int   index;
    int   gap;
    logic valid;
    logic [255:0] idle_data;

    index = source_index;
    gap   = source_gap;
    valid = s_axis_tvalid;

    if (source_restart) begin
      index = 0;
      gap   = 0;
      valid = (in_limit > 0);
      close_count <= 0;
      in_accepted <= 0;
    end else begin
      if (valid && s_axis_tready === 1'b1) begin
        if (close_count < ue_closes && index == ue_close_beat[close_count]) begin
          close_cycle[close_count] <= cycle;
          close_count <= close_count + 1;
        end
        in_accepted <= in_accepted + 1;
        index = index + 1;
        valid = 1'b0;
        gap   = (index < in_limit) ? int'(in_mem[index][263:257]) : 0;
        if (gap == 0 && index < in_limit)
          valid = 1'b1;
      end else if (!valid && index < in_limit) begin
        if (gap > 0)
          gap = gap - 1;
        if (gap == 0)
          valid = 1'b1;
      end
      if (!source_run)
        valid = 1'b0;
    end

    for (int i = 0; i < 8; i++) begin
      noise = step(noise);
      idle_data[32 * i +: 32] = noise;
    end

    source_index  <= index;
    source_gap    <= gap;
    s_axis_tvalid <= valid;
    s_axis_tdata  <= valid ? in_mem[index][255:0] : idle_data;
    s_axis_tlast  <= valid ? in_mem[index][256] : noise[31];
  end

  // ============================================================================
  // Egress sinks
  // ============================================================================

  sre_tb_sink u_mat_sink (
    .clk            (clk),
    .mode           (mat_mode),
    .percent        (mat_percent),
    .stall_permille (mat_stall_permille),
    .stall_max      (mat_stall_max),
    .seed           (32'(seed) * 32'h9e3779b9),
    .reseed         (sink_reseed),
    .hold           (mat_hold),
    .tvalid         (m_axis_mat_tvalid),
    .tready         (m_axis_mat_tready)
  );

  sre_tb_sink u_rpt_sink (
    .clk            (clk),
    .mode           (rpt_mode),
    .percent        (rpt_percent),
    .stall_permille (rpt_stall_permille),
    .stall_max      (rpt_stall_max),
    .seed           (32'(seed) * 32'h85ebca6b + 32'h1234567),
    .reseed         (sink_reseed),
    .hold           (rpt_hold),
    .tvalid         (m_axis_rpt_tvalid),
    .tready         (m_axis_rpt_tready)
  );

  // ============================================================================
  // Stream rules
  // ============================================================================

  sre_tb_monitor #(.WIDTH(257), .NAME("s_axis")) u_ingress_monitor (
    .clk           (clk),
    .active        (ingress_active),
    .cycle         (cycle),
    .tvalid        (s_axis_tvalid),
    .tready        (s_axis_tready),
    .payload       ({s_axis_tlast, s_axis_tdata}),
    .errors        (ingress_errors),
    .cycles        (),
    .ready_low     (),
    .stall_longest ()
  );

  sre_tb_monitor #(.WIDTH(257), .NAME("m_axis_mat")) u_matrix_monitor (
    .clk           (clk),
    .active        (egress_active),
    .cycle         (cycle),
    .tvalid        (m_axis_mat_tvalid),
    .tready        (m_axis_mat_tready),
    .payload       ({m_axis_mat_tlast, m_axis_mat_tdata}),
    .errors        (matrix_errors),
    .cycles        (matrix_cycles),
    .ready_low     (matrix_ready_low),
    .stall_longest (matrix_stall_longest)
  );

  sre_tb_monitor #(.WIDTH(128), .NAME("m_axis_rpt")) u_report_monitor (
    .clk           (clk),
    .active        (egress_active),
    .cycle         (cycle),
    .tvalid        (m_axis_rpt_tvalid),
    .tready        (m_axis_rpt_tready),
    .payload       (m_axis_rpt_tdata),
    .errors        (report_errors),
    .cycles        (report_cycles),
    .ready_low     (report_ready_low),
    .stall_longest (report_stall_longest)
  );

  // ============================================================================
  // Scoreboards
  // ============================================================================

  function automatic real share(input int part, input int whole);
    return (whole > 0) ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  function automatic string ue_label(input int ordinal);
    if (ordinal < rpt_total)
      return $sformatf("UE %0d of the case (ue %0d)", ordinal, rpt_mem[ordinal][7:0]);
    return $sformatf("UE %0d of the case", ordinal);
  endfunction

  task automatic compare_matrix(input int beat, input logic [256:0] actual);
    logic [256:0] expected;
    int    wrong;
    int    first;
    int    local_beat;
    logic [15:0] want;
    logic [15:0] got;
    string part;
    string last;

    expected = mat_mem[beat];
    if (actual === expected)
      return;
    errors++;
    mat_mismatches++;
    if (mat_printed >= PRINT_LIMIT)
      return;
    mat_printed++;

    wrong = 0;
    first = -1;
    for (int i = 0; i < 16; i++) begin
      if (actual[16 * i +: 16] !== expected[16 * i +: 16]) begin
        wrong++;
        if (first < 0)
          first = i;
      end
    end
    local_beat = beat % BEATS_PER_UE;
    if (first < 0) begin
      $display("ERROR: cycle %0d: matrix beat %0d, %s, beat %0d: tlast expected %0b, got %0b",
               cycle, beat, ue_label(beat / BEATS_PER_UE), local_beat, expected[256], actual[256]);
    end else begin
      want = expected[16 * first +: 16];
      got  = actual[16 * first +: 16];
      part = (first % 2 == 0) ? "I" : "Q";
      last = (expected[256] !== actual[256]) ? ", tlast differs too" : "";
      $display("ERROR: cycle %0d: matrix beat %0d, %s, beat %0d (subband %0d): %0d of 16 components differ, first port %0d occasion %0d %s expected 0x%04h, got 0x%04h%s",
               cycle, beat, ue_label(beat / BEATS_PER_UE), local_beat, local_beat >> 4, wrong,
               2 * (local_beat & 15) + (first / 2 >> 2), (first / 2) & 3, part, want, got, last);
    end
  endtask

  task automatic compare_report(input int index, input logic [127:0] actual);
    logic [127:0] expected;
    string fields;

    expected = rpt_mem[index];
    if (actual === expected)
      return;
    errors++;
    rpt_mismatches++;
    if (rpt_printed >= PRINT_LIMIT)
      return;
    rpt_printed++;

    fields = "";
    if (actual[7:0] !== expected[7:0])
      fields = {fields, $sformatf(" ue %0d/%0d", expected[7:0], actual[7:0])};
    if (actual[14] !== expected[14] || actual[11:8] !== expected[11:8])
      fields = {fields, $sformatf(" status(clip,restart,sequence,long,short) %05b/%05b",
                                  {expected[14], expected[11:8]}, {actual[14], actual[11:8]})};
    if (actual[13:12] !== expected[13:12])
      fields = {fields, $sformatf(" rank %0d/%0d", expected[13:12], actual[13:12])};
    if (actual[31:16] !== expected[31:16])
      fields = {fields, $sformatf(" group_rank 0x%04h/0x%04h", expected[31:16], actual[31:16])};
    for (int r = 0; r < 4; r++)
      if (actual[32 + 16 * r +: 16] !== expected[32 + 16 * r +: 16])
        fields = {fields, $sformatf(" score%0d %0d/%0d", r + 1,
                                    $signed(expected[32 + 16 * r +: 16]), $signed(actual[32 + 16 * r +: 16]))};
    if (actual[99:96] !== expected[99:96])
      fields = {fields, $sformatf(" exponent %0d/%0d", expected[99:96], actual[99:96])};
    if (actual[15] !== expected[15] || actual[127:100] !== expected[127:100])
      fields = {fields, " reserved bits"};
    $display("ERROR: cycle %0d: report %0d, %s, differs (expected/actual):%s",
             cycle, index, ue_label(index), fields);
  endtask

  initial begin
    mat_index          = 0;
    rpt_index          = 0;
    mat_printed        = 0;
    rpt_printed        = 0;
    extra_printed      = 0;
    mat_compared       = 0;
    rpt_compared       = 0;
    mat_mismatches     = 0;
    rpt_mismatches     = 0;
    mat_lost           = 0;
    rpt_lost           = 0;
    mat_repeated       = 0;
    rpt_repeated       = 0;
    matrix_latency_max = 0;
    report_latency_max = 0;
    freeze_cycles      = 0;
    freeze_clip_cycles = 0;
    for (int i = 0; i < MAX_RPT; i++) begin
      close_cycle[i]    = 0;
      last_mat_cycle[i] = 0;
      rpt_cycle[i]      = 0;
      mat_ready_lost[i] = 1'b0;
      rpt_ready_lost[i] = 1'b0;
    end
  end

  // A beat that equals the next expected one counts as a lost beat, and one
  // that equals the previous as a repeat. The index then steps past the lost
  // beat or stays, so that one slip is not reported as a run of mismatches.

  // matrix stream
  always @(posedge clk) begin : matrix_score
    int ue;
    int advance;
    logic [256:0] actual;
    if (score_restart) begin
      mat_index <= 0;
    end else if (egress_active) begin
      if (m_axis_mat_tvalid === 1'b1 && mat_index >= mat_limit) begin
        if (extra_printed < PRINT_LIMIT)
          $display("ERROR: cycle %0d: matrix beat offered after all %0d expected beats", cycle, mat_limit);
        extra_printed++;
        errors++;
        if (m_axis_mat_tready === 1'b1)
          mat_repeated++;
      end
      if (m_axis_mat_tvalid === 1'b1 && m_axis_mat_tready === 1'b1 && mat_index < mat_limit) begin
        actual  = {m_axis_mat_tlast, m_axis_mat_tdata};
        advance = 1;
        mat_compared++;
        if (actual !== mat_mem[mat_index] && mat_index + 1 < mat_limit && actual === mat_mem[mat_index + 1]) begin
          fail($sformatf("matrix beat %0d, %s, was lost", mat_index, ue_label(mat_index / BEATS_PER_UE)));
          mat_lost++;
          advance = 2;
        end else if (actual !== mat_mem[mat_index] && mat_index > 0 && actual === mat_mem[mat_index - 1]) begin
          fail($sformatf("matrix beat %0d, %s, was repeated", mat_index - 1, ue_label((mat_index - 1) / BEATS_PER_UE)));
          mat_repeated++;
          advance = 0;
        end else begin
          compare_matrix(mat_index, actual);
        end
        ue = mat_index / BEATS_PER_UE;
        if (mat_index % BEATS_PER_UE == 0) begin
          if (ue < close_count && cycle - close_cycle[ue] > matrix_latency_max)
            matrix_latency_max <= cycle - close_cycle[ue];
          if (check_latency && ue < close_count && !mat_ready_lost[ue] && cycle - close_cycle[ue] > MATRIX_LATENCY)
            fail($sformatf("first matrix beat of %s left %0d cycles after its last ingress beat (limit %0d)",
                           ue_label(ue), cycle - close_cycle[ue], MATRIX_LATENCY));
        end
        if (mat_index % BEATS_PER_UE == BEATS_PER_UE - 1)
          last_mat_cycle[ue] <= cycle;
        mat_index <= mat_index + advance;
      end
    end
  end

  // report stream
  always @(posedge clk) begin : report_score
    int advance;
    if (score_restart) begin
      rpt_index <= 0;
    end else if (egress_active) begin
      if (m_axis_rpt_tvalid === 1'b1 && rpt_index >= rpt_limit) begin
        if (extra_printed < PRINT_LIMIT)
          $display("ERROR: cycle %0d: report offered after all %0d expected reports", cycle, rpt_limit);
        extra_printed++;
        errors++;
        if (m_axis_rpt_tready === 1'b1)
          rpt_repeated++;
      end
      if (m_axis_rpt_tvalid === 1'b1 && m_axis_rpt_tready === 1'b1 && rpt_index < rpt_limit) begin
        advance = 1;
        rpt_compared++;
        if (m_axis_rpt_tdata !== rpt_mem[rpt_index] && rpt_index + 1 < rpt_limit && m_axis_rpt_tdata === rpt_mem[rpt_index + 1]) begin
          fail($sformatf("report %0d, %s, was lost", rpt_index, ue_label(rpt_index)));
          rpt_lost++;
          advance = 2;
        end else if (m_axis_rpt_tdata !== rpt_mem[rpt_index] && rpt_index > 0 && m_axis_rpt_tdata === rpt_mem[rpt_index - 1]) begin
          fail($sformatf("report %0d, %s, was repeated", rpt_index - 1, ue_label(rpt_index - 1)));
          rpt_repeated++;
          advance = 0;
        end else begin
          compare_report(rpt_index, m_axis_rpt_tdata);
        end
        rpt_cycle[rpt_index] <= cycle;
        if (mat_index >= BEATS_PER_UE * (rpt_index + 1) && cycle - last_mat_cycle[rpt_index] > report_latency_max)
          report_latency_max <= cycle - last_mat_cycle[rpt_index];
        if (check_latency && mat_index >= BEATS_PER_UE * (rpt_index + 1) && !rpt_ready_lost[rpt_index]
            && cycle - last_mat_cycle[rpt_index] > REPORT_LATENCY)
          fail($sformatf("report of %s left %0d cycles after its last matrix beat (limit %0d)",
                         ue_label(rpt_index), cycle - last_mat_cycle[rpt_index], REPORT_LATENCY));
        rpt_index <= rpt_index + advance;
      end
    end
  end

  // Latency bounds hold only while both readies stay high, so note any drop.
  always @(posedge clk) begin
    if (egress_active && (m_axis_mat_tready !== 1'b1 || m_axis_rpt_tready !== 1'b1)) begin
      for (int i = 0; i < MAX_RPT; i++) begin
        if (i >= mat_index / BEATS_PER_UE)
          mat_ready_lost[i] <= 1'b1;
        if (i >= rpt_index)
          rpt_ready_lost[i] <= 1'b1;
      end
    end
  end

  // The pipeline freezes while the matrix output register still holds a beat
  // that a low ready held back at the last edge, which the bench sees at the
  // ports as a valid beat in the cycle after one that did not move.
  initial
    mat_ready_registered = 1'b1;

  always @(posedge clk) begin
    if (egress_active && m_axis_mat_tvalid === 1'b1 && mat_ready_registered === 1'b0) begin
      freeze_cycles <= freeze_cycles + 1;
      if (mat_index < mat_limit && rpt_mem[mat_index / BEATS_PER_UE][14] === 1'b1)
        freeze_clip_cycles <= freeze_clip_cycles + 1;
    end
    mat_ready_registered <= (m_axis_mat_tready === 1'b1) || (m_axis_mat_tvalid !== 1'b1);
  end

  // ============================================================================
  // Scripted readies
  // ============================================================================

  // The sequencer acts on falling edges, so that everything it changes is
  // settled before the next rising edge samples it.

  // Matrix ready drops in each phase of the four-cycle read slot, counted
  // from the first matrix beat, some with a second drop soon after release.
  task automatic drop_in_phases();
    int lengths [6] = '{1, 2, 3, 4, 6, 9};
    int start;
    int length;
    int gap;
    int drops;

    do @(negedge clk); while (mat_index == 0);
    start = cycle;
    drops = 0;
    for (int window = 0; mat_index < mat_limit; window++) begin
      length = lengths[(window / 4) % 6];
      gap    = 1 + (window / 2) % 4;
      while (cycle < start + 24 + 40 * window + window % 4)
        @(negedge clk);
      mat_hold = 1'b1;
      repeat (length) @(negedge clk);
      mat_hold = 1'b0;
      drops++;
      if (window % 2 == 1) begin
        repeat (gap) @(negedge clk);
        mat_hold = 1'b1;
        repeat (1 + window % 3) @(negedge clk);
        mat_hold = 1'b0;
        drops++;
      end
    end
    $display("cycle %0d: %0d matrix ready drops made, up to matrix beat %0d", cycle, drops, mat_index);
  endtask

  // Report ready low until three reports wait and the fourth UE streams.
  task automatic stall_reports();
    int release_at;
    int last_beat;
    int beats_before;

    release_at   = (mat_limit < 3 * BEATS_PER_UE + BEATS_PER_UE / 2) ? mat_limit : 3 * BEATS_PER_UE + BEATS_PER_UE / 2;
    rpt_hold     = 1'b1;
    last_beat    = cycle;
    beats_before = 0;
    do begin
      @(negedge clk);
      if (mat_index != beats_before)
        last_beat = cycle;
      beats_before = mat_index;
      if (mat_index > 0 && cycle - last_beat > 2 * REPORT_LATENCY) begin
        fail($sformatf("matrix stream stopped after %0d beats while the report ready was held low with fewer than four reports waiting",
                       mat_index));
        break;
      end
    end while (mat_index < release_at);
    $display("cycle %0d: report ready released after %0d matrix beats", cycle, mat_index);
    rpt_hold = 1'b0;
  endtask

  // Report ready low until five UEs have streamed, so the report queue fills.
  task automatic fill_report_queue();
    int target;

    target   = (mat_limit < 5 * BEATS_PER_UE) ? mat_limit : 5 * BEATS_PER_UE;
    rpt_hold = 1'b1;
    do @(negedge clk); while (mat_index < target);
    repeat (600) @(negedge clk);
    $display("cycle %0d: report ready released after %0d matrix beats", cycle, mat_index);
    rpt_hold = 1'b0;
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  task automatic wait_for_end(input int budget);
    int last_progress;
    int limit;
    int moved;
    int moved_before;

    last_progress = cycle;
    limit         = cycle + budget;
    moved_before  = -1;
    forever begin
      @(negedge clk);
      moved = source_index + mat_index + rpt_index;
      if (moved != moved_before || !rst_n)
        last_progress = cycle;
      moved_before = moved;
      if (source_index >= in_limit && mat_index >= mat_limit && rpt_index >= rpt_limit)
        break;
      if (cycle - last_progress > WATCHDOG_IDLE) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles (%0d of %0d ingress beats, %0d of %0d matrix beats, %0d of %0d reports)",
                       WATCHDOG_IDLE, source_index, in_limit, mat_index, mat_limit, rpt_index, rpt_limit));
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", budget));
        break;
      end
      if (errors > 200)
        break;
    end
  endtask

  // rst_n falls in the middle of the case while a matrix beat moves.
  task automatic reset_in_traffic();
    int half;
    int last_progress;
    int moved;

    half          = in_limit / 2;
    last_progress = cycle;
    moved         = 0;
    do begin
      @(negedge clk);
      if (source_index + mat_index != moved)
        last_progress = cycle;
      moved = source_index + mat_index;
    end while (!(source_index >= half && m_axis_mat_tvalid === 1'b1 && m_axis_mat_tready === 1'b1)
               && cycle - last_progress <= WATCHDOG_IDLE);
    rst_n      = 1'b0;
    source_run = 1'b0;
    $display("cycle %0d: rst_n low after %0d ingress beats, %0d matrix beats, %0d reports of %s",
             cycle, source_index, mat_index, rpt_index, case_name);
    if (source_index < half || mat_index == 0)
      fail("traffic did not reach the middle of the case before the reset");

    repeat (RESET_LATENCY + 1) @(negedge clk);
    $display("cycle %0d: %0d matrix beats and %0d reports matched a prefix of %s", cycle, mat_index, rpt_index, case_name);
    case_name = "reset_b";
    load_case(case_name);
    source_restart = 1'b1;
    score_restart  = 1'b1;
    source_run     = 1'b1;
    @(negedge clk);
    source_restart = 1'b0;
    score_restart  = 1'b0;
    repeat (RESET_MINIMUM - RESET_LATENCY - 2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin : run
    int  budget;
    real interval;

    // rst_n is low from time zero and is sampled low at reset_cycles edges.
    repeat (RESET_LATENCY) @(negedge clk);
    sink_reseed = 1'b0;
    if (offer_in_reset)
      source_run = 1'b1;
    repeat (reset_cycles - RESET_LATENCY) @(negedge clk);
    rst_n      = 1'b1;
    source_run = 1'b1;

    case (test_name)
      "phases":       fork drop_in_phases(); join_none
      "report_stall": fork stall_reports(); join_none
      "backpressure": if (seed[0]) fork fill_report_queue(); join_none
      default: ;
    endcase
    if (mid_reset)
      reset_in_traffic();

    budget = 12 * in_limit + 3 * mat_limit + 60000;
    wait_for_end(budget);
    repeat (DRAIN_CYCLES) @(negedge clk);

    // totals
    if (source_index != in_limit)
      fail($sformatf("%0d of %0d ingress beats were taken", source_index, in_limit));
    if (mat_index != mat_limit)
      fail($sformatf("%0d of %0d matrix beats arrived", mat_index, mat_limit));
    if (rpt_index != rpt_limit)
      fail($sformatf("%0d of %0d reports arrived", rpt_index, rpt_limit));

    // rate over the steady state
    if (measure_rate) begin
      if (rpt_limit < 8) begin
        fail($sformatf("rate needs at least 8 UEs, case has %0d", rpt_limit));
      end else if (rpt_index == rpt_limit) begin
        interval = real'(rpt_cycle[rpt_limit - 1] - rpt_cycle[2]) / real'(rpt_limit - 3);
        $display("FIGURE cycles_per_ue %0.2f", interval);
        if (interval > real'(UE_INTERVAL_MAX))
          fail($sformatf("mean report interval %0.2f cycles exceeds %0d", interval, UE_INTERVAL_MAX));
      end
    end else if (test_name == "lanes1" && rpt_index == rpt_limit && rpt_limit >= 2) begin
      interval = real'(rpt_cycle[rpt_limit - 1] - rpt_cycle[0]) / real'(rpt_limit - 1);
      $display("mean report interval %0.2f cycles over %0d reports, not judged", interval, rpt_limit);
    end

    if (check_latency)
      $display("largest latencies: %0d cycles to a first matrix beat, %0d cycles to a report",
               matrix_latency_max, report_latency_max);

    // Every expected beat and report must arrive exactly once and in order.
    mat_lost += mat_limit - mat_index;
    rpt_lost += rpt_limit - rpt_index;
    $display("m_axis_mat: %0d beats compared, %0d mismatched, %0d lost, %0d repeated, ready low in %0.2f%% of %0d cycles, longest stall %0d cycles",
             mat_compared, mat_mismatches, mat_lost, mat_repeated, share(matrix_ready_low, matrix_cycles),
             matrix_cycles, matrix_stall_longest);
    $display("m_axis_rpt: %0d reports compared, %0d mismatched, %0d lost, %0d repeated, ready low in %0.2f%% of %0d cycles, longest stall %0d cycles",
             rpt_compared, rpt_mismatches, rpt_lost, rpt_repeated, share(report_ready_low, report_cycles),
             report_cycles, report_stall_longest);
    if (mat_lost != 0 || mat_repeated != 0)
      fail($sformatf("m_axis_mat lost %0d and repeated %0d beats", mat_lost, mat_repeated));
    if (rpt_lost != 0 || rpt_repeated != 0)
      fail($sformatf("m_axis_rpt lost %0d and repeated %0d reports", rpt_lost, rpt_repeated));

    $display("clip: %0d of %0d expected reports have bit 14 set", clip_expected, rpt_limit);
    $display("freeze: a matrix beat held against a low registered ready in %0d cycles, %0d of them in a UE with clip",
             freeze_cycles, freeze_clip_cycles);
    if (check_freeze && freeze_clip_cycles == 0)
      fail("the freeze never held while the matrix of a UE with clip streamed");

    errors += ingress_errors + matrix_errors + report_errors;
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d ingress beats, %0d matrix beats, %0d reports, %0d errors",
             test_name, source_index, mat_index, rpt_index, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
