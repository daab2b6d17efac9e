// ==============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ==============================================================================

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS     = 16;
  localparam int  MAX_FLOPS  = 4096;
  localparam int  MAX_CYCLES = 2 * MAX_FLOPS + 16;
  localparam real PERIOD_NS  = 5.0;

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
  // Chain table
  // ============================================================================

  // One word a chain from the netlist trace: inversions in bits 31:16 and
  // flops in bits 15:0.
  logic [31:0] chain_word  [CHAINS];
  int          flops       [CHAINS];
  logic        invert      [CHAINS];

  logic        pattern     [CHAINS][MAX_CYCLES];
  int          checked     [CHAINS];
  int          wrong       [CHAINS];
  int          first_wrong [CHAINS];

  int          cycles;
  int          longest;
  int          failures;
  string       table_file;

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ============================================================================
  // Shift
  // ============================================================================

  initial begin
    logic [31:0] state;
    logic        expected;

    clk               = 1'b0;
    rst_n             = 1'b0;
    scan_en           = 1'b1;
    scan_in           = '0;
    s_axis_tdata      = '0;
    s_axis_tvalid     = 1'b0;
    s_axis_tlast      = 1'b0;
    m_axis_mat_tready = 1'b1;
    m_axis_rpt_tready = 1'b1;
    failures          = 0;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL no chain table given (+chains=FILE)");
      $fatal(1, "scan shift stopped");
    end
    for (int i = 0; i < CHAINS; i++)
      chain_word[i] = 'x;
    $readmemh(table_file, chain_word);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_word[i]) || chain_word[i][15:0] == 0 || chain_word[i][15:0] > MAX_FLOPS) begin
        $display("FAIL chain %0d has no usable length in %s", i, table_file);
        $fatal(1, "scan shift stopped");
      end
      flops[i]  = int'(chain_word[i][15:0]);
      invert[i] = chain_word[i][16];
      if (flops[i] > longest)
        longest = flops[i];
    end

    // Every chain is filled with its own pattern and then emptied.
    cycles = 2 * longest + 16;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e3779b9 * (i + 1);
      for (int c = 0; c < cycles; c++) begin
        state         = step(state);
        pattern[i][c] = state[7];
      end
      checked[i]     = 0;
      wrong[i]       = 0;
      first_wrong[i] = -1;
    end

    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
    join_none

    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = pattern[i][0];

    // After rising edge c the last flop of a chain of n holds bit c - n.
    for (int c = 1; c < cycles; c++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= flops[i]) begin
          expected = pattern[i][c - flops[i]] ^ invert[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (wrong[i] == 0)
              first_wrong[i] = c;
            wrong[i]++;
          end
        end
        scan_in[i] = pattern[i][c];
      end
    end

    // ==========================================================================
    // Verdict
    // ==========================================================================

    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] == 0 && checked[i] > flops[i]) begin
        $display("PASS chain %2d: %4d flops, %s, %0d bits matched", i, flops[i],
                 invert[i] ? "inverting" : "not inverting", checked[i]);
      end else begin
        $display("FAIL chain %2d: %4d flops, %0d of %0d bits wrong, first after rising edge %0d",
                 i, flops[i], wrong[i], checked[i], first_wrong[i]);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains, %0d cycles at %0.1f ns", failures, CHAINS, cycles, PERIOD_NS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d cycles at %0.1f ns with scan_en high", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
