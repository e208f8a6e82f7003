--- a/rtl/itic.sv
+++ b/rtl/itic.sv
@@ -202,6 +202,8 @@
   logic [23:0]         snap_lo_freq;
   logic [17:0]         snap_lo_state;
   logic                snap_sync_missed;
+  logic [15:0]         sat_count;
+  logic [15:0]         snap_sat_count;
 
   itic_ctrl #(
     .NTAPS (NTAPS)
@@ -263,7 +265,9 @@
     .snap_lo_offset   (snap_lo_offset),
     .snap_lo_freq     (snap_lo_freq),
     .snap_lo_state    (snap_lo_state),
-    .snap_sync_missed (snap_sync_missed)
+    .snap_sync_missed (snap_sync_missed),
+    .sat_count        (sat_count),
+    .snap_sat_count   (snap_sat_count)
   );
 
   // Neighbour buffer
@@ -378,8 +382,10 @@
     .lo_tag        (lo_tag),
     .up_est        (up_est),
     .lo_est        (lo_est),
+    .frame_start   (frame_start),
     .smp_out_data  (smp_out_data),
-    .smp_out_valid (smp_out_valid)
+    .smp_out_valid (smp_out_valid),
+    .sat_count     (sat_count)
   );
 
   // AHB-Lite slave and register file
@@ -452,7 +458,8 @@
     .snap_lo_offset   (snap_lo_offset),
     .snap_lo_freq     (snap_lo_freq),
     .snap_lo_state    (snap_lo_state),
-    .snap_sync_missed (snap_sync_missed)
+    .snap_sync_missed (snap_sync_missed),
+    .snap_sat_count   (snap_sat_count)
   );
 
   // Scan chains are stitched after placement
--- a/rtl/itic_ctrl.sv
+++ b/rtl/itic_ctrl.sv
@@ -60,7 +60,9 @@
   output logic [11:0]           snap_lo_offset,
   output logic [23:0]           snap_lo_freq,
   output logic [17:0]           snap_lo_state,
-  output logic                  snap_sync_missed
+  output logic                  snap_sync_missed,
+  input  logic [15:0]           sat_count,
+  output logic [15:0]           snap_sat_count
 );
 
   // Copy the configuration while idle, drop it when RUN is low
@@ -348,6 +350,7 @@
     snap_lo_freq <= lo_freq;
     snap_lo_state <= {lo_stale, lo_lock, lo_slips};
     snap_sync_missed <= sync_missed;
+    snap_sat_count <= sat_count;
   end
 
 endmodule
--- a/rtl/itic_out.sv
+++ b/rtl/itic_out.sv
@@ -9,8 +9,10 @@
   input  logic        lo_tag,
   input  logic [63:0] up_est,
   input  logic [63:0] lo_est,
+  input  logic        frame_start,
   output logic [31:0] smp_out_data,
-  output logic        smp_out_valid
+  output logic        smp_out_valid,
+  output logic [15:0] sat_count
 );
 
   // Carry valid and side tags on the free-running clock
@@ -90,15 +92,18 @@
   // Shift and saturate into the output register
   logic [31:0] out_next;
   logic [31:0] out_data;
+  logic [3:0]  clipped;
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
+      clipped[i] = 1'b1;
       if (!sum[i][17] && sum[i][16:10] != 7'h00) begin
         out_next[8*i +: 8] = 8'h7f;
       end else if (sum[i][17] && sum[i][16:10] != 7'h7f) begin
         out_next[8*i +: 8] = 8'h80;
       end else begin
         out_next[8*i +: 8] = sum[i][10:3];
+        clipped[i] = 1'b0;
       end
     end
   end
@@ -109,6 +114,21 @@
     end
   end
 
+  // Count the saturated samples of the frame
+  // Groups outside a frame carry both estimates 0 and never saturate, so
+  // every group that loads the output register is counted.
+  logic [2:0] clipped_count;
+
+  assign clipped_count = 3'(clipped[0]) + 3'(clipped[1]) + 3'(clipped[2]) + 3'(clipped[3]);
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start) begin
+      sat_count <= '0;
+    end else if (sum_valid) begin
+      sat_count <= sat_count + 16'(clipped_count);
+    end
+  end
+
   // Hold the valid low while the read domain is in reset
   assign smp_out_data = out_data;
   assign smp_out_valid = out_valid && !rst;
--- a/rtl/itic_regs.sv
+++ b/rtl/itic_regs.sv
@@ -38,7 +38,8 @@
   input  logic [11:0]           snap_lo_offset,
   input  logic [23:0]           snap_lo_freq,
   input  logic [17:0]           snap_lo_state,
-  input  logic                  snap_sync_missed
+  input  logic                  snap_sync_missed,
+  input  logic [15:0]           snap_sat_count
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4954_4943;
@@ -298,6 +299,7 @@
           10'h070: read_data = 32'(signed'(snap_lo_offset));
           10'h071: read_data = 32'(signed'(snap_lo_freq));
           10'h072: read_data = {13'd0, snap_sync_missed, snap_lo_state};
+          10'h074: read_data = {16'd0, snap_sat_count};
           default: ;
         endcase
       end
