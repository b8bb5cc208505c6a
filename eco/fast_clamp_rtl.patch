--- a/rtl/fast/sfd_detector.sv
+++ b/rtl/fast/sfd_detector.sv
@@ -223,6 +223,27 @@
       stepped_next = tile_threshold;
   end
 
+  // ----------------------------------------------------------------
+  // Clamp flags
+  // ----------------------------------------------------------------
+
+  // Registered at the step on the ungated clock with an enable, so that
+  // the status record reads them as it reads the stepped threshold
+  logic raising;
+  logic lowering;
+  logic clamp_max;
+  logic clamp_min;
+
+  assign raising  = hits > tile_hit_high;
+  assign lowering = !raising && hits < tile_hit_low;
+
+  always_ff @(posedge clk) begin
+    if (tile_end) begin
+      clamp_max <= raising && doubled > {1'b0, tile_thr_max};
+      clamp_min <= lowering && halved < tile_thr_min;
+    end
+  end
+
   logic [15:0] status_threshold;
 
   always_comb begin
@@ -323,7 +344,7 @@
       next_data = cluster_data;
     end else begin
       next_kind = sfd_pkg::KIND_STATUS;
-      next_data = {hits, status_threshold, 16'd0, overflow, 3'd0};
+      next_data = {hits, status_threshold, 16'd0, overflow, clamp_max, clamp_min, 1'b0};
     end
   end
 
