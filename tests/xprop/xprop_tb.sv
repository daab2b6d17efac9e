// ==============================================================================
// xprop_tb.sv
// Unknown control outputs after reset, in four states
// ==============================================================================

module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 10;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_mat_tdata;
  logic         m_axis_mat_tvalid;
  logic         m_axis_mat_tlast;
  logic         m_axis_mat_tready;
  logic [127:0] m_axis_rpt_tdata;
  logic         m_axis_rpt_tvalid;
  logic         m_axis_rpt_tready;

  // The bench harness drives the case, the readies and its own scoreboards.
  sre_tb_harness u_harness (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .m_axis_mat_tdata  (m_axis_mat_tdata),
    .m_axis_mat_tvalid (m_axis_mat_tvalid),
    .m_axis_mat_tlast  (m_axis_mat_tlast),
    .m_axis_mat_tready (m_axis_mat_tready),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tready (m_axis_rpt_tready)
  );

  olingo_sre dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .m_axis_mat_tdata  (m_axis_mat_tdata),
    .m_axis_mat_tvalid (m_axis_mat_tvalid),
    .m_axis_mat_tlast  (m_axis_mat_tlast),
    .m_axis_mat_tready (m_axis_mat_tready),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tready (m_axis_rpt_tready)
  );

  // ============================================================================
  // Reset tracking
  // ============================================================================

  // At a falling edge, bit k is set when rst_n was sampled low k rising edges
  // before the last one. Counting the first low sample as edge 0, every
  // register is reset at edge 4, so the values left by edge 4 are the first
  // to be judged. The internal reset lags the pin by three cycles, so the
  // outputs stay in reset up to the third edge after the last low sample.
  logic [4:0] low_history;
  logic       reset_acted;
  logic       in_reset;
  int         cycle;

  initial begin
    low_history = '0;
    reset_acted = 1'b0;
    cycle       = 0;
  end

  always @(posedge clk) begin
    low_history <= {low_history[3:0], rst_n !== 1'b1};
    cycle       <= cycle + 1;
  end

  assign in_reset = low_history[4] && low_history[3];

  // ============================================================================
  // Checks at each falling edge
  // ============================================================================

  localparam int OUTPUTS = 4;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_mat_tvalid", "m_axis_mat_tlast", "m_axis_rpt_tvalid"};

  logic [OUTPUTS-1:0] controls;
  int unknown_cycles [OUTPUTS];
  int first_unknown  [OUTPUTS];
  int reset_cycles;
  int reset_faults;
  int known_cycles;
  int printed;
  int ingress_beats;
  int matrix_beats;
  int reports;

  assign controls = {m_axis_rpt_tvalid, m_axis_mat_tlast, m_axis_mat_tvalid, s_axis_tready};

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1;
    end
    reset_cycles  = 0;
    reset_faults  = 0;
    known_cycles  = 0;
    printed       = 0;
    ingress_beats = 0;
    matrix_beats  = 0;
    reports       = 0;
  end

  always @(negedge clk) begin
    if (low_history[4])
      reset_acted = 1'b1;

    if (reset_acted) begin
      known_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
          if (printed < PRINT_LIMIT)
            $error("cycle %0d: %s is %b after the reset acted", cycle, NAMES[i], controls[i]);
          printed++;
        end
      end
    end

    if (in_reset) begin
      reset_cycles++;
      if (s_axis_tready !== 1'b0 || m_axis_mat_tvalid !== 1'b0 || m_axis_rpt_tvalid !== 1'b0) begin
        if (printed < PRINT_LIMIT)
          $error("cycle %0d: in reset, s_axis_tready %b, m_axis_mat_tvalid %b, m_axis_rpt_tvalid %b",
                 cycle, s_axis_tready, m_axis_mat_tvalid, m_axis_rpt_tvalid);
        printed++;
        reset_faults++;
      end
    end
  end

  // traffic seen
  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      ingress_beats <= ingress_beats + 1;
    if (m_axis_mat_tvalid === 1'b1 && m_axis_mat_tready === 1'b1)
      matrix_beats <= matrix_beats + 1;
    if (m_axis_rpt_tvalid === 1'b1 && m_axis_rpt_tready === 1'b1)
      reports <= reports + 1;
  end

  // ============================================================================
  // Verdict
  // ============================================================================

  final begin
    int failures;

    failures = 0;
    if (!reset_acted) begin
      $display("FAIL the reset never acted");
      failures++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0) begin
        $display("PASS %s known in all %0d cycles after the reset acted", NAMES[i], known_cycles);
      end else begin
        $display("FAIL %s unknown in %0d of %0d cycles, first at cycle %0d",
                 NAMES[i], unknown_cycles[i], known_cycles, first_unknown[i]);
        failures++;
      end
    end
    if (reset_faults == 0 && reset_cycles > 0) begin
      $display("PASS tready and both tvalids low in all %0d cycles in reset", reset_cycles);
    end else begin
      $display("FAIL tready or a tvalid not low in %0d of %0d cycles in reset", reset_faults, reset_cycles);
      failures++;
    end
    if (ingress_beats > 0 && matrix_beats > 0 && reports > 0) begin
      $display("PASS traffic: %0d ingress beats, %0d matrix beats, %0d reports", ingress_beats, matrix_beats, reports);
    end else begin
      $display("FAIL traffic: %0d ingress beats, %0d matrix beats, %0d reports", ingress_beats, matrix_beats, reports);
      failures++;
    end
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d checks", failures);
  end

endmodule
