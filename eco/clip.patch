diff --git a/rtl/olingo_sre.sv b/rtl/olingo_sre.sv
index 0c2426c..5f9682c 100644
--- a/rtl/olingo_sre.sv
+++ b/rtl/olingo_sre.sv
@@ -78,13 +78,14 @@ module olingo_sre #(
   logic         end_half;
   logic [8:0]   end_gain;
   logic [3:0]   end_status;
+  logic         end_clip;
   logic [63:0]  end_offsets;
   logic         sum_valid;
   logic [23:0]  sum_i;
   logic [23:0]  sum_q;
   logic         ue_ready;
   logic         ue_ready_half;
-  logic [123:0] ue_ready_record;
+  logic [124:0] ue_ready_record;
 
   sre_ingress u_ingress (
     .clk           (clk),
@@ -109,6 +110,7 @@ module olingo_sre #(
     .end_half      (end_half),
     .end_gain      (end_gain),
     .end_status    (end_status),
+    .end_clip      (end_clip),
     .end_offsets   (end_offsets)
   );
 
@@ -138,6 +140,7 @@ module olingo_sre #(
     .end_half        (end_half),
     .end_gain        (end_gain),
     .end_status      (end_status),
+    .end_clip        (end_clip),
     .end_offsets     (end_offsets),
     .occasion_done   (occasion_done),
     .sweep_done      (sweep_done),
@@ -157,7 +160,7 @@ module olingo_sre #(
   logic                freeze_ldl;
   logic                freeze_scorer;
   logic                ue_start;
-  logic [123:0]        ue_record;
+  logic [124:0]        ue_record;
   logic                rd_valid;
   logic [LANES*96-1:0] rd_sample;
   logic [9:0]          rd_beat;
@@ -252,7 +255,7 @@ module olingo_sre #(
   logic [63:0]  group_offsets;
   logic         band_ready;
   logic [443:0] band_matrix;
-  logic [75:0]  band_info;
+  logic [76:0]  band_info;
   logic         result_valid;
   logic         result_band;
   logic [2:0]   result_group;
@@ -269,7 +272,7 @@ module olingo_sre #(
     .freeze        (freeze_gram),
     .scan_en       (scan_en),
     .ue_start      (ue_start),
-    .ue_info       (ue_record[75:0]),
+    .ue_info       ({ue_record[124], ue_record[75:0]}),
     .gram_valid    (gram_valid[0]),
     .gram_first    (gram_first[0]),
     .gram_last     (gram_last[0]),
diff --git a/rtl/sre_gram_acc.sv b/rtl/sre_gram_acc.sv
index 23987b1..e0507bc 100644
--- a/rtl/sre_gram_acc.sv
+++ b/rtl/sre_gram_acc.sv
@@ -12,7 +12,7 @@ module sre_gram_acc #(
   input  logic                 scan_en,
 
   input  logic                 ue_start,
-  input  logic [75:0]          ue_info,
+  input  logic [76:0]          ue_info,
 
   input  logic                 gram_valid,
   input  logic                 gram_first,
@@ -27,7 +27,7 @@ module sre_gram_acc #(
 
   output logic                 band_ready,
   output logic [443:0]         band_matrix,
-  output logic [75:0]          band_info
+  output logic [76:0]          band_info
 );
 
   // ----------------------------------------------------------------------------
@@ -113,9 +113,9 @@ module sre_gram_acc #(
 
   // The next UE's start can arrive while the last slots of the current UE
   // are still in the lanes, so its record waits until its first slot.
-  logic [75:0] pending_info;
-  logic [75:0] current_info;
-  logic [75:0] hold_info;
+  logic [76:0] pending_info;
+  logic [76:0] current_info;
+  logic [76:0] hold_info;
 
   always_ff @(posedge pending_clock) begin
     pending_info <= ue_info;
diff --git a/rtl/sre_ingress.sv b/rtl/sre_ingress.sv
index c125c47..86ad10c 100644
--- a/rtl/sre_ingress.sv
+++ b/rtl/sre_ingress.sv
@@ -29,6 +29,7 @@ module sre_ingress (
   output logic         end_half,
   output logic [8:0]   end_gain,
   output logic [3:0]   end_status,
+  output logic         end_clip,
   output logic [63:0]  end_offsets
 );
 
@@ -129,6 +130,7 @@ module sre_ingress (
   logic          ue_half;
   logic          next_half;
   logic [3:0]    ue_status;
+  logic          ue_clip;
   logic [8:0]    ue_gain;
   logic [63:0]   ue_offsets;
   logic [8:0]    gain;
@@ -165,6 +167,7 @@ module sre_ingress (
   logic [191:0] slot_samples  [2];
   logic [3:0]   slot_kind     [2];
   logic [1:0]   slot_match;
+  logic [15:0]  component_clip [2];
 
   assign slot_beat[0] = slot_0_beat;
   assign slot_beat[1] = slot_1_beat;
@@ -191,8 +194,10 @@ module sre_ingress (
 
       assign biased  = 17'(signed'(slot_beat[slot][16*component +: 16])) + 17'sd8;
       assign rounded = 13'(biased >>> 4);
-      assign slot_samples[slot][12*component +: 12] = (rounded > 13'sd2047) ? 12'h7ff : rounded[11:0];
+      assign component_clip[slot][component] = rounded > 13'sd2047;
+      assign slot_samples[slot][12*component +: 12] = component_clip[slot][component] ? 12'h7ff : rounded[11:0];
     end
+
   end
 
   // ============================================================================
@@ -307,6 +312,7 @@ module sre_ingress (
     ue_status_next[STATUS_SEQUENCE] = ue_status_next[STATUS_SEQUENCE] | close_step;
   end
 
+
   sre_clock_gate u_ue_gate (
     .clk         (clk),
     .enable      (!ue_open),
@@ -451,6 +457,41 @@ module sre_ingress (
     end
   end
 
+  // ============================================================================
+  // Clip flag
+  // ============================================================================
+
+  // A 16-input OR behind the rounding does not fit the cycle, so the head's
+  // clip flags are registered in groups of four components, and the UE's
+  // flag takes them one cycle after the sample is written.
+  localparam int CLIP_GROUPS = 4;
+
+  logic [CLIP_GROUPS-1:0] head_clip;
+  logic                   written_clip;
+  logic                   clip_so_far;
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < CLIP_GROUPS; group++) begin
+      head_clip[group] <= |component_clip[read_slot][4*group +: 4];
+    end
+  end
+
+  assign written_clip = fill_write & |head_clip;
+  assign clip_so_far  = ue_clip | written_clip;
+
+  always_ff @(posedge clk) begin
+    ue_clip <= clip_so_far & !starts_ue;
+  end
+
+  // The end field of the flag also loads in the cycle after an end, which is
+  // when the flag of the occasion's last sample arrives. The tracker reads it
+  // only when it writes the UE record, many cycles later.
+  always_ff @(posedge clk) begin
+    if (!end_outstanding || occasion_end) begin
+      end_clip <= clip_so_far;
+    end
+  end
+
   // ============================================================================
   // Occasion ends
   // ============================================================================
diff --git a/rtl/sre_obuf.sv b/rtl/sre_obuf.sv
index fcef1a0..84c6c5d 100644
--- a/rtl/sre_obuf.sv
+++ b/rtl/sre_obuf.sv
@@ -21,11 +21,11 @@ module sre_obuf #(
   output logic [7:0]          bank_free,
   input  logic                ue_ready,
   input  logic                ue_ready_half,
-  input  logic [123:0]        ue_ready_record,
+  input  logic [124:0]        ue_ready_record,
 
   // read stream
   output logic                ue_start,
-  output logic [123:0]        ue_record,
+  output logic [124:0]        ue_record,
   output logic                rd_valid,
   output logic [LANES*96-1:0] rd_sample,
   output logic [9:0]          rd_beat,
@@ -69,7 +69,7 @@ module sre_obuf #(
   logic [1:0]             fill_generation;
 
   // stored records
-  logic [123:0]           record [2];
+  logic [124:0]           record [2];
   logic [1:0]             pending;
 
   // reader
diff --git a/rtl/sre_scorer.sv b/rtl/sre_scorer.sv
index 55a09fb..a0c99ec 100644
--- a/rtl/sre_scorer.sv
+++ b/rtl/sre_scorer.sv
@@ -15,7 +15,7 @@ module sre_scorer (
   input  logic [3:0]   result_exponent,
   input  logic [67:0]  result_pivots,
   input  logic [63:0]  group_offsets,
-  input  logic [75:0]  band_info,
+  input  logic [76:0]  band_info,
 
   output logic         rpt_valid,
   output logic [127:0] rpt_data
@@ -173,7 +173,7 @@ module sre_scorer (
 
   always_ff @(posedge report_clock) begin
     rpt_data <= {28'd0, score_exponent, score[3], score[2], score[1], score[0],
-                 group_rank, 2'b00, rank, band_info[11:0]};
+                 group_rank, 1'b0, band_info[76], rank, band_info[11:0]};
   end
 
 endmodule
diff --git a/rtl/sre_tracker.sv b/rtl/sre_tracker.sv
index 3f9b1e9..c4a929b 100644
--- a/rtl/sre_tracker.sv
+++ b/rtl/sre_tracker.sv
@@ -16,13 +16,14 @@ module sre_tracker (
   input  logic         end_half,
   input  logic [8:0]   end_gain,
   input  logic [3:0]   end_status,
+  input  logic         end_clip,
   input  logic [63:0]  end_offsets,
   output logic         occasion_done,
   output logic         sweep_done,
 
   output logic         ue_ready,
   output logic         ue_ready_half,
-  output logic [123:0] ue_ready_record
+  output logic [124:0] ue_ready_record
 );
 
   import sre_tables_pkg::ATAN;
@@ -315,7 +316,7 @@ module sre_tracker (
 
   always_ff @(posedge record_clock) begin
     ue_ready_half   <= end_half;
-    ue_ready_record <= {slope_3, slope_2, slope_1, end_offsets, end_status, end_ue};
+    ue_ready_record <= {end_clip, slope_3, slope_2, slope_1, end_offsets, end_status, end_ue};
   end
 
 endmodule
