// ==============================================================================
// olingo_sre_tb.sv
// Self-checking top-level testbench of olingo_sre
// ==============================================================================

module olingo_sre_tb;
  timeunit 1ns;
  timeprecision 1ps;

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

endmodule
