--- a/rtl/cpr_cordic.sv
+++ b/rtl/cpr_cordic.sv
@@ -21,10 +21,16 @@
   logic [6:1] stage_changed;
   logic       flag_clk;
   logic       phase_load;
+  logic       pass_start;
+
+  // ECO eco1: a pass starts only when its input keeps a result. A pass whose
+  // keep flag (A) is clear ends without loading the phase register, so its
+  // stages need not load either.
+  assign pass_start = in_changed & in_keep;
 
   cpr_cg u_cg_flag (
     .clk        (clk),
-    .enable     (in_changed | (|stage_changed) | rst),
+    .enable     (pass_start | (|stage_changed) | rst),
     .test_enable(test_enable),
     .gated_clk  (flag_clk)
   );
@@ -33,7 +39,7 @@
     if (rst) begin
       stage_changed <= '0;
     end else begin
-      stage_changed <= {phase_load, stage_changed[4:1], in_changed};
+      stage_changed <= {phase_load, stage_changed[4:1], pass_start};
     end
   end
 
@@ -64,7 +70,7 @@
 
   cpr_cg u_cg_fold (
     .clk        (clk),
-    .enable     (in_changed),
+    .enable     (pass_start),
     .test_enable(test_enable),
     .gated_clk  (fold_clk)
   );
--- a/rtl/cpr_wiener.sv
+++ b/rtl/cpr_wiener.sv
@@ -136,9 +136,12 @@
     logic signed [PRODUCT_WIDTH-1:0] tap_product_i;
     logic signed [PRODUCT_WIDTH-1:0] tap_product_q;
 
+    logic                            pair_enable;
+    logic                            product_enable;
+
     cpr_cg u_cg_pair (
       .clk        (clk),
-      .enable     (hist_valid[CENTRE]),
+      .enable     (pair_enable),
       .test_enable(test_enable),
       .gated_clk  (pair_clk)
     );
@@ -168,10 +171,30 @@
       pair_q <= pair_sum_q;
     end
 
+    // ECO eco1: at partial load both entries of an odd tap are invalid, so its
+    // pre-add and product would reload zero on every valid block. An odd tap's
+    // banks load only when a new value can differ from the held one: the pair
+    // when an entry of it is valid or it holds a value to clear, the product
+    // when its pair or the product itself is non-zero. Both also load in
+    // reset, which clears them, because an enable that reads its own unknown
+    // bank would otherwise never open in a four-state simulation.
+    if (k % 2 == 1) begin : gen_odd_enable
+      logic pair_held;
+      logic product_held;
+
+      assign pair_held      = (|pair_i) | (|pair_q);
+      assign product_held   = (|tap_product_i) | (|tap_product_q);
+      assign pair_enable    = rst | (hist_valid[CENTRE] & (hist_valid[CENTRE-k] | hist_valid[CENTRE+k] | pair_held));
+      assign product_enable = rst | (valid[1] & (pair_held | product_held));
+    end else begin : gen_even_enable
+      assign pair_enable    = hist_valid[CENTRE];
+      assign product_enable = valid[1];
+    end
+
     // weight products
     cpr_cg u_cg_product (
       .clk        (clk),
-      .enable     (valid[1]),
+      .enable     (product_enable),
       .test_enable(test_enable),
       .gated_clk  (product_clk)
     );
