# ----------------------------------------------------------------------
# xcheck_tb.patch    Four-state bench reads ERROR and checks hrdata
# ----------------------------------------------------------------------

--- a/tb/lgt_xcheck_tb.sv
+++ b/tb/lgt_xcheck_tb.sv
@@ -25,6 +25,7 @@
 
   localparam logic [11:0] CTRL      = 12'h000;
   localparam logic [11:0] STATUS    = 12'h004;
+  localparam logic [11:0] ERROR     = 12'h008;
   localparam logic [11:0] ROWS      = 12'h00C;
   localparam logic [11:0] ID        = 12'h01C;
   localparam logic [11:0] UNMAPPED  = 12'h040;
@@ -300,6 +301,21 @@
     end
   end
 
+  // hrdata is sampled at the end of each read's data phase, where ERROR
+  // shows SATURATED beside ILLEGAL_CODE.
+  logic read_phase = 1'b0;
+  int   reads      = 0;
+
+  always @(posedge hclk) begin
+    if (read_phase && hready === 1'b1) begin
+      reads++;
+      if (checking && $isunknown(hrdata)) unknown("hrdata", $sformatf("%h", hrdata));
+    end
+    if (hready === 1'b1) begin
+      read_phase <= hsel === 1'b1 && htrans === 2'b10 && hwrite === 1'b0;
+    end
+  end
+
   // --------------------------------------------------------------------
   // Sequence
   // --------------------------------------------------------------------
@@ -315,6 +331,7 @@
     // enable, registers, an error response, then traffic
     ahb(1'b1, CTRL, 32'h1);
     ahb(1'b0, ID, 'x);
+    ahb(1'b0, ERROR, 'x);
     ahb(1'b0, UNMAPPED, 'x);
     @(posedge clk);
     sources_on <= 1'b1;
@@ -322,6 +339,7 @@
       repeat (RUN_CYCLES / 2) @(posedge clk);
       repeat (8) begin
         ahb(1'b0, STATUS, 'x);
+        ahb(1'b0, ERROR, 'x);
         ahb(1'b0, ROWS, 'x);
       end
     join
@@ -336,6 +354,7 @@
 
     // fabric reset alone in mid-traffic, then the enable again
     fabric_reset_pulse();
+    ahb(1'b0, ERROR, 'x);
     ahb(1'b1, CTRL, 32'h1);
     repeat (RUN_CYCLES / 4) @(posedge clk);
 
@@ -350,9 +369,11 @@
     @(posedge clk);
     sources_on <= 1'b1;
     repeat (RUN_CYCLES / 4) @(posedge clk);
+    ahb(1'b0, ERROR, 'x);
 
+    $display("xcheck: %0d register reads checked", reads);
     $display("xcheck: %0d beats, %0d rows and %0d sums taken", beats_taken, rows_taken, sums_taken);
-    if (unknowns == 0 && clk_samples > 0 && hclk_samples > 0 && sums_taken > 0) begin
+    if (unknowns == 0 && clk_samples > 0 && hclk_samples > 0 && sums_taken > 0 && reads > 0) begin
       $display("xcheck PASS: %0d clk and %0d hclk cycles, no control output unknown", clk_samples, hclk_samples);
     end else begin
       $error("xcheck FAIL: %0d unknown samples in %0d clk and %0d hclk cycles", unknowns, clk_samples, hclk_samples);
