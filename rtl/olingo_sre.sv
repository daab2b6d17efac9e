// ==============================================================================
// olingo_sre.sv
// Olingo-SRE top level
// ==============================================================================

module olingo_sre #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_mat_tdata,
  output logic         m_axis_mat_tvalid,
  output logic         m_axis_mat_tlast,
  input  logic         m_axis_mat_tready,
  output logic [127:0] m_axis_rpt_tdata,
  output logic         m_axis_rpt_tvalid,
  input  logic         m_axis_rpt_tready
);

  // Chains are stitched after placement, so the RTL leaves the scan data open.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Reset distribution
  // ----------------------------------------------------------------------------

  logic             port_reset_ingress;
  logic             reset_ingress;
  logic             reset_correlator;
  logic             reset_tracker;
  logic             reset_obuf;
  logic             reset_ramp;
  logic [LANES-1:0] reset_lane;
  logic             reset_gram;
  logic             reset_ldl;
  logic             reset_scorer;
  logic             reset_egress;
  logic             port_reset_egress;

  sre_reset #(
    .LANES              (LANES)
  ) u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_reset_ingress (port_reset_ingress),
    .reset_ingress      (reset_ingress),
    .reset_correlator   (reset_correlator),
    .reset_tracker      (reset_tracker),
    .reset_obuf         (reset_obuf),
    .reset_ramp         (reset_ramp),
    .reset_lane         (reset_lane),
    .reset_gram         (reset_gram),
    .reset_ldl          (reset_ldl),
    .reset_scorer       (reset_scorer),
    .reset_egress       (reset_egress),
    .port_reset_egress  (port_reset_egress)
  );

  // ----------------------------------------------------------------------------
  // Ingress, correlator and tracker
  // ----------------------------------------------------------------------------

  logic [7:0]   bank_free;
  logic         fill_open;
  logic         fill_write;
  logic         fill_half;
  logic [1:0]   fill_bank;
  logic [7:0]   fill_address;
  logic [191:0] fill_word;
  logic         sweep_done;
  logic         occasion_done;
  logic         occasion_end;
  logic [7:0]   end_ue;
  logic [1:0]   end_occasion;
  logic         end_half;
  logic [8:0]   end_gain;
  logic [3:0]   end_status;
  logic         end_clip;
  logic [63:0]  end_offsets;
  logic         sum_valid;
  logic [23:0]  sum_i;
  logic [23:0]  sum_q;
  logic         ue_ready;
  logic         ue_ready_half;
  logic [124:0] ue_ready_record;

  sre_ingress u_ingress (
    .clk           (clk),
    .reset         (reset_ingress),
    .port_reset    (port_reset_ingress),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .bank_free     (bank_free),
    .fill_open     (fill_open),
    .fill_write    (fill_write),
    .fill_half     (fill_half),
    .fill_bank     (fill_bank),
    .fill_address  (fill_address),
    .fill_word     (fill_word),
    .sweep_done    (sweep_done),
    .occasion_done (occasion_done),
    .occasion_end  (occasion_end),
    .end_ue        (end_ue),
    .end_occasion  (end_occasion),
    .end_half      (end_half),
    .end_gain      (end_gain),
    .end_status    (end_status),
    .end_clip      (end_clip),
    .end_offsets   (end_offsets)
  );

  sre_correlator u_correlator (
    .clk           (clk),
    .reset         (reset_correlator),
    .scan_en       (scan_en),
    .fill_write    (fill_write),
    .fill_address  (fill_address),
    .fill_word     (fill_word),
    .occasion_end  (occasion_end),
    .occasion_done (occasion_done),
    .sum_valid     (sum_valid),
    .sum_i         (sum_i),
    .sum_q         (sum_q)
  );

  sre_tracker u_tracker (
    .clk             (clk),
    .reset           (reset_tracker),
    .scan_en         (scan_en),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .end_ue          (end_ue),
    .end_occasion    (end_occasion),
    .end_half        (end_half),
    .end_gain        (end_gain),
    .end_status      (end_status),
    .end_clip        (end_clip),
    .end_offsets     (end_offsets),
    .occasion_done   (occasion_done),
    .sweep_done      (sweep_done),
    .ue_ready        (ue_ready),
    .ue_ready_half   (ue_ready_half),
    .ue_ready_record (ue_ready_record)
  );

  // ----------------------------------------------------------------------------
  // Occasion buffer
  // ----------------------------------------------------------------------------

  logic                freeze_obuf;
  logic                freeze_ramp;
  logic [LANES-1:0]    freeze_lane;
  logic                freeze_gram;
  logic                freeze_ldl;
  logic                freeze_scorer;
  logic                ue_start;
  logic [124:0]        ue_record;
  logic                rd_valid;
  logic [LANES*96-1:0] rd_sample;
  logic [9:0]          rd_beat;
  logic                rd_odd;

  sre_obuf #(
    .LANES           (LANES)
  ) u_obuf (
    .clk             (clk),
    .reset           (reset_obuf),
    .scan_en         (scan_en),
    .freeze          (freeze_obuf),
    .fill_open       (fill_open),
    .fill_write      (fill_write),
    .fill_half       (fill_half),
    .fill_bank       (fill_bank),
    .fill_address    (fill_address),
    .fill_word       (fill_word),
    .bank_free       (bank_free),
    .ue_ready        (ue_ready),
    .ue_ready_half   (ue_ready_half),
    .ue_ready_record (ue_ready_record),
    .ue_start        (ue_start),
    .ue_record       (ue_record),
    .rd_valid        (rd_valid),
    .rd_sample       (rd_sample),
    .rd_beat         (rd_beat),
    .rd_odd          (rd_odd)
  );

  // ----------------------------------------------------------------------------
  // Ramp generators and lanes
  // ----------------------------------------------------------------------------

  logic [71:0]           phasor;
  logic [LANES-1:0]      beat_valid;
  logic [LANES-1:0]      beat_last;
  logic [255:0]          mat_data;
  logic [LANES-1:0]      gram_valid;
  logic [LANES-1:0]      gram_first;
  logic [LANES-1:0]      gram_last;
  logic [2:0]            gram_group [LANES];
  logic [LANES*268-1:0]  gram_products;

  sre_ramp #(
    .LANES      (LANES)
  ) u_ramp (
    .clk        (clk),
    .reset      (reset_ramp),
    .freeze     (freeze_ramp),
    .scan_en    (scan_en),
    .ue_start   (ue_start),
    .ue_slopes  (ue_record[123:76]),
    .slot_valid (rd_valid),
    .slot_pair  (rd_beat[3:0]),
    .slot_odd   (rd_odd),
    .phasor     (phasor)
  );

  // Lane l carries port 2(b & 15) + l, so its samples fill the beat's half l.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    sre_lane #(
      .LANES         (LANES)
    ) u_lane (
      .clk           (clk),
      .reset         (reset_lane[lane]),
      .freeze        (freeze_lane[lane]),
      .scan_en       (scan_en),
      .slot_valid    (rd_valid),
      .slot_beat     (rd_beat),
      .slot_odd      (rd_odd),
      .slot_sample   (rd_sample[lane*96 +: 96]),
      .phasor        (phasor),
      .beat_valid    (beat_valid[lane]),
      .beat_last     (beat_last[lane]),
      .beat_data     (mat_data[lane*(256/LANES) +: 256/LANES]),
      .gram_valid    (gram_valid[lane]),
      .gram_first    (gram_first[lane]),
      .gram_last     (gram_last[lane]),
      .gram_group    (gram_group[lane]),
      .gram_products (gram_products[lane*268 +: 268])
    );
  end

  // ----------------------------------------------------------------------------
  // Gram accumulator and rank scorer
  // ----------------------------------------------------------------------------

  logic         group_ready;
  logic [2:0]   group_index;
  logic [395:0] group_matrix;
  logic [63:0]  group_offsets;
  logic         band_ready;
  logic [443:0] band_matrix;
  logic [76:0]  band_info;
  logic         result_valid;
  logic         result_band;
  logic [2:0]   result_group;
  logic [3:0]   result_exponent;
  logic [67:0]  result_pivots;
  logic         rpt_valid;
  logic [127:0] rpt_data;

  sre_gram_acc #(
    .LANES         (LANES)
  ) u_gram_acc (
    .clk           (clk),
    .reset         (reset_gram),
    .freeze        (freeze_gram),
    .scan_en       (scan_en),
    .ue_start      (ue_start),
    .ue_info       ({ue_record[124], ue_record[75:0]}),
    .gram_valid    (gram_valid[0]),
    .gram_first    (gram_first[0]),
    .gram_last     (gram_last[0]),
    .gram_group    (gram_group[0]),
    .gram_products (gram_products),
    .group_ready   (group_ready),
    .group_index   (group_index),
    .group_matrix  (group_matrix),
    .group_offsets (group_offsets),
    .band_ready    (band_ready),
    .band_matrix   (band_matrix),
    .band_info     (band_info)
  );

  sre_ldl u_ldl (
    .clk             (clk),
    .reset           (reset_ldl),
    .freeze          (freeze_ldl),
    .scan_en         (scan_en),
    .group_ready     (group_ready),
    .group_index     (group_index),
    .group_matrix    (group_matrix),
    .band_ready      (band_ready),
    .band_matrix     (band_matrix),
    .result_valid    (result_valid),
    .result_band     (result_band),
    .result_group    (result_group),
    .result_exponent (result_exponent),
    .result_pivots   (result_pivots)
  );

  sre_scorer u_scorer (
    .clk             (clk),
    .reset           (reset_scorer),
    .freeze          (freeze_scorer),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_band     (result_band),
    .result_group    (result_group),
    .result_exponent (result_exponent),
    .result_pivots   (result_pivots),
    .group_offsets   (group_offsets),
    .band_info       (band_info),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data)
  );

  // ----------------------------------------------------------------------------
  // Egress and freeze
  // ----------------------------------------------------------------------------

  sre_egress #(
    .LANES             (LANES)
  ) u_egress (
    .clk               (clk),
    .reset             (reset_egress),
    .port_reset        (port_reset_egress),
    .scan_en           (scan_en),
    .mat_valid         (beat_valid[0]),
    .mat_data          (mat_data),
    .mat_last          (beat_last[0]),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .m_axis_mat_tdata  (m_axis_mat_tdata),
    .m_axis_mat_tvalid (m_axis_mat_tvalid),
    .m_axis_mat_tlast  (m_axis_mat_tlast),
    .m_axis_mat_tready (m_axis_mat_tready),
    .m_axis_rpt_tdata  (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid (m_axis_rpt_tvalid),
    .m_axis_rpt_tready (m_axis_rpt_tready),
    .freeze_obuf       (freeze_obuf),
    .freeze_ramp       (freeze_ramp),
    .freeze_lane       (freeze_lane),
    .freeze_gram       (freeze_gram),
    .freeze_ldl        (freeze_ldl),
    .freeze_scorer     (freeze_scorer)
  );

endmodule
