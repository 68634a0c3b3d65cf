# ============================================================================
# samphire_pue_eco.patch : RTL and testbench change of the ECO revision
# ============================================================================

diff -ruN a/rtl/decision_unit.sv b/rtl/decision_unit.sv
--- a/rtl/decision_unit.sv
+++ b/rtl/decision_unit.sv
@@ -168,10 +168,7 @@
   logic [1:0]            wrap_d;
   logic [PHASE_BITS-1:0] p80_d;
   be_tag_t               tag_d;
-  // Invalid mark for grade 3 of the late change, kept unread
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic       mark_d;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [SUM_BITS-1:0]   grade_medium;
   logic [SUM_BITS-1:0]   grade_high;
   logic                  frame_begin;
@@ -236,7 +233,7 @@
       out_record.row_flag  <= tag_d.row_flag;
       out_record.p80       <= p80_d;
       out_record.wrap      <= wrap_d;
-      out_record.grade     <= grade;
+      out_record.grade     <= mark_d ? 2'd3 : grade;
     end
   end
 
diff -ruN a/rtl/forward_pass.sv b/rtl/forward_pass.sv
--- a/rtl/forward_pass.sv
+++ b/rtl/forward_pass.sv
@@ -33,10 +33,7 @@
   logic    advance;
   logic    step_clk;
   logic    advance_clk;
-  // Row start kept unread for the hold multiplexer of the late change
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) fe_tag_t tag_q;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -70,10 +67,7 @@
   // A row starts with penalty 0, which makes the step return the costs
   // unchanged and so stands in for the zero vector before column 0.
   cost_vec_t             cost_q;
-  // Invalid mark for the hold multiplexer of the late change, kept unread
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic       mark_q;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [6:0]            penalty_q;
   logic [6:0]            penalty_active;
   logic [PHASE_BITS-1:0] p80_q;
@@ -109,7 +103,10 @@
   // --------------------------------------------------------------------------
   // Recurrence register
   // --------------------------------------------------------------------------
+  // An invalid pixel holds the vector. At column 0 the held vector is the
+  // zero vector before the row, not the last vector of the row before.
   agg_vec_t agg_next;
+  agg_vec_t agg_held;
 
   recurrence_step u_step (
     .previous (out_agg),
@@ -118,6 +115,8 @@
     .next     (agg_next)
   );
 
+  assign agg_held = tag_q.row_start ? '0 : out_agg;
+
   always_ff @(posedge advance_clk or negedge rst_n) begin
     if (!rst_n) begin
       out_agg  <= '0;
@@ -125,7 +124,7 @@
       out_p80  <= '0;
       out_tag  <= '0;
     end else begin
-      out_agg           <= agg_next;
+      out_agg           <= mark_q ? agg_held : agg_next;
       out_cost          <= cost_q;
       out_p80           <= p80_q;
       out_tag.first_row <= tag_q.first_row;
diff -ruN a/rtl/reverse_pass.sv b/rtl/reverse_pass.sv
--- a/rtl/reverse_pass.sv
+++ b/rtl/reverse_pass.sv
@@ -66,10 +66,7 @@
   // first vector.
   cost_vec_t  cost_q;
   logic [6:0] penalty_q;
-  // Row start for the hold multiplexer of the late change, kept unread
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic row_start_q;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [6:0] penalty_active;
   logic       row_start;
   logic       frame_begin;
@@ -105,7 +102,10 @@
   // --------------------------------------------------------------------------
   // Recurrence register
   // --------------------------------------------------------------------------
+  // An invalid pixel holds the vector. At column 639 the held vector is the
+  // zero vector before the row, not the last vector of the row before.
   agg_vec_t agg_next;
+  agg_vec_t agg_held;
 
   recurrence_step u_step (
     .previous (agg),
@@ -114,11 +114,13 @@
     .next     (agg_next)
   );
 
+  assign agg_held = row_start_q ? '0 : agg;
+
   always_ff @(posedge advance_clk or negedge rst_n) begin
     if (!rst_n) begin
       agg <= '0;
     end else begin
-      agg <= agg_next;
+      agg <= mark ? agg_held : agg_next;
     end
   end
 
diff -ruN a/rtl/topdown_pass.sv b/rtl/topdown_pass.sv
--- a/rtl/topdown_pass.sv
+++ b/rtl/topdown_pass.sv
@@ -156,10 +156,7 @@
   // Input stage: costs, mark and previous vector after first-row zeroing
   // --------------------------------------------------------------------------
   cost_vec_t           cost_q;
-  // Invalid mark for the hold multiplexer of the late change, kept unread
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic     mark_q;
-  /* verilator lint_on UNUSEDSIGNAL */
   agg_vec_t            previous_q;
   logic [6:0]          penalty_q;
   logic [COL_BITS-1:0] column_q;
@@ -198,6 +195,7 @@
   // --------------------------------------------------------------------------
   // Recurrence register, written to the banks at the next step
   // --------------------------------------------------------------------------
+  // An invalid pixel holds the vector above it, zero in a frame's first row
   agg_vec_t agg_next;
 
   recurrence_step u_step (
@@ -213,7 +211,7 @@
       write_column <= '0;
       write_valid  <= 1'b0;
     end else begin
-      agg          <= agg_next;
+      agg          <= mark_q ? previous_q : agg_next;
       write_column <= column_q;
       write_valid  <= valid_q;
     end
diff -ruN a/tb/samphire_model_pkg.sv b/tb/samphire_model_pkg.sv
--- a/tb/samphire_model_pkg.sv
+++ b/tb/samphire_model_pkg.sv
@@ -9,7 +9,7 @@
   // --------------------------------------------------------------------------
   // Revision and geometry
   // --------------------------------------------------------------------------
-  localparam bit ECO_REVISION = 1'b0;
+  localparam bit ECO_REVISION = 1'b1;
   localparam bit A1_REVISION  = 1'b0;
 
   localparam int ROW_WIDTH      = 640;
@@ -599,6 +599,9 @@
     label = decide({7'd90, 7'd60, 7'd20, 7'd100}, '0, '0, 16, 40, 1'b0);
     if (label != {2'd2, 2'd1})
       return $sformatf("decision with margin 40 at grade high 40 %h", label);
+    label = decide({7'd90, 7'd60, 7'd20, 7'd100}, '0, '0, 16, 40, 1'b1);
+    if (label != {ECO_REVISION ? 2'd3 : 2'd2, 2'd1})
+      return $sformatf("decision on an invalid pixel %h", label);
 
     // vote: one weak pixel among strong ones, penalties 0
     set = MODEL_CONFIG_RESET;
diff -ruN a/tb/samphire_pue_tb.sv b/tb/samphire_pue_tb.sv
--- a/tb/samphire_pue_tb.sv
+++ b/tb/samphire_pue_tb.sv
@@ -594,6 +594,7 @@
   int pixel_style   = 0;
   int extreme_floor = 64;
   bit invalid_first_row = 1'b0;
+  int invalid_column    = 320;
   int gap_percent   = 0;
   int pending_pause = 0;
 
@@ -709,9 +710,30 @@
     return pixel;
   endfunction
 
+  // Invalid pixels of the late change: scattered ones in the first row, a
+  // double column, runs at both row ends, a run in row 2 and all of row 4.
+  // Saturation and an amplitude under the floor alternate. The remaining
+  // pixels are scene pixels made valid.
+  function automatic logic [39:0] invalid_pattern_pixel(int y, int x);
+    logic [39:0] pixel;
+    bit          invalid;
+    invalid = (y == 0 && x % 9 == 4) || x == invalid_column || x == invalid_column + 1 ||
+              (y % 3 != 2 && x < 3) || (y % 3 != 1 && x > ROW_WIDTH - 4) ||
+              (y == 2 && x >= 150 && x < 190) || y == 4;
+    if (invalid)
+      return phase_pixel(x * 11 + y * 7, 20, (x % 2 == 1) ? 4095 : extreme_floor - 1, x % 2 == 1);
+    pixel = scene_pixel(y, x);
+    pixel[36] = 1'b0;
+    if (int'(pixel[35:24]) < extreme_floor)
+      pixel[35:24] = 12'(extreme_floor);
+    return pixel;
+  endfunction
+
   function automatic logic [39:0] make_pixel(int y, int x);
     if (pixel_style == 1)
       return extreme_pixel(y, x);
+    if (pixel_style == 2)
+      return invalid_pattern_pixel(y, x);
     if (pixel_style == 3)
       return noconfig_pixel(y, x);
     return scene_pixel(y, x);
@@ -2057,6 +2079,38 @@
                        VOTE_MIN_BASE, stage));
   endfunction
 
+  // Frames back to back, so that a first row meets the previous frame's
+  // vectors in the top-down memory. Holding a vector and absorbing four
+  // equal costs differ in the next pixel only where an entry saturates, so
+  // each pass gets a penalty above 64 in one frame.
+  task automatic run_eco();
+    latency_checks = 1'b1;
+    pixel_style    = 2;
+    extreme_floor  = 64;
+    push_config(ADDR_FRAME_HEIGHT, 32'd6);
+    push_config(ADDR_PENALTY_H, 32'd20);
+    push_config(ADDR_PENALTY_V, 32'd100);
+    push_config(ADDR_VOTE_MIN, 32'd2);
+    push_frame(6);
+    push_config(ADDR_PENALTY_H, 32'd127);
+    push_config(ADDR_PENALTY_V, 32'd12);
+    invalid_column = 41;
+    push_frame(6);
+    push_config(ADDR_FRAME_HEIGHT, 32'd5);
+    push_config(ADDR_PENALTY_H, 32'd5);
+    push_config(ADDR_PENALTY_V, 32'd70);
+    invalid_column = ROW_WIDTH - 2;
+    push_frame(5);
+  endtask
+
+  // The ECO frames, then those of extremes, in one run, so that random keeps
+  // both seeds within the twelve runs that sign-off takes. Each extreme frame
+  // writes the whole configuration before it starts.
+  task automatic run_eco_extremes();
+    run_eco();
+    run_extremes();
+  endtask
+
   task automatic run_random();
     int frames;
     int height;
@@ -2274,6 +2328,7 @@
       "memtest":       run_memtest();
       "extremes":      run_extremes();
       "random":        run_random();
+      "eco_extremes":  run_eco_extremes();
       "noconfig":      run_noconfig();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
