# ----------------------------------------------------------------------
# rtl.patch    ERROR.SATURATED in the tile's RTL, and error flags kept over a core reset
# ----------------------------------------------------------------------

--- a/rtl/lgt_reduce.sv
+++ b/rtl/lgt_reduce.sv
@@ -11,7 +11,8 @@
   input  logic                    sum_valid,
   input  logic [SUM_BUS_BITS-1:0] west_psum,
   input  logic [SUM_BUS_BITS-1:0] east_psum,
-  output logic [PS_BITS-1:0]      row
+  output logic [PS_BITS-1:0]      row,
+  output logic                    saturated
 );
 
   localparam int SIDE_BITS = PART_SUM_BITS + $clog2(POSITIONS);
@@ -23,6 +24,7 @@
   logic [SIDE_BITS-1:0]     west_sum [TOKENS];
   logic [SIDE_BITS-1:0]     east_sum [TOKENS];
   logic [TILE_SUM_BITS-1:0] total [TOKENS];
+  logic [TOKENS-1:0]        token_saturated;
 
   logic [SUM_BUS_BITS-1:0]  west_q;
   logic [SUM_BUS_BITS-1:0]  east_q;
@@ -92,6 +94,7 @@
   always_comb begin
     for (int t = 0; t < TOKENS; t++) begin
       total[t] = TILE_SUM_BITS'($signed(west_sum_q[t])) + TILE_SUM_BITS'($signed(east_sum_q[t]));
+      token_saturated[t] = total[t][TILE_SUM_BITS-1] != total[t][OUT_SUM_BITS-1];
       if (total[t][TILE_SUM_BITS-1] == total[t][OUT_SUM_BITS-1]) begin
         row[t*OUT_SUM_BITS +: OUT_SUM_BITS] = total[t][OUT_SUM_BITS-1:0];
       end else if (total[t][TILE_SUM_BITS-1]) begin
@@ -102,4 +105,6 @@
     end
   end
 
+  assign saturated = |token_saturated;
+
 endmodule
--- a/rtl/lgt_regfile.sv
+++ b/rtl/lgt_regfile.sv
@@ -25,6 +25,7 @@
   // snapshots
   input  logic        snapshot_done,
   input  logic        snapshot_illegal,
+  input  logic        snapshot_saturated,
   input  logic [31:0] rows,
   input  logic [31:0] sets,
   input  logic [31:0] chunks,
@@ -56,6 +57,7 @@
   register_t   index_q;
   logic        enable_q;
   logic        illegal_code_q;
+  logic        saturated_q;
   logic        snapshot_valid_q;
 
   // ----------------------------------------------------------------------
@@ -118,6 +120,16 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
+      saturated_q <= 1'b0;
+    end else if (snapshot_done & snapshot_saturated) begin
+      saturated_q <= 1'b1;
+    end else if (write_q && (index_q == ERROR) && hwdata[1]) begin
+      saturated_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
       snapshot_valid_q <= 1'b0;
     end else if (snapshot_done) begin
       snapshot_valid_q <= 1'b1;
@@ -133,7 +145,7 @@
     case (index_q)
       CTRL:    read_word[0]   = enable_q;
       STATUS:  read_word[3:0] = {snapshot_valid_q, idle, core_reset, enable_seen};
-      ERROR:   read_word[0]   = illegal_code_q;
+      ERROR:   read_word[1:0] = {saturated_q, illegal_code_q};
       ROWS:    read_word      = rows;
       SETS:    read_word      = sets;
       CHUNKS:  read_word      = chunks;
--- a/rtl/lgt_snapshot_cdc.sv
+++ b/rtl/lgt_snapshot_cdc.sv
@@ -15,13 +15,14 @@
   input  logic [31:0] chunks,
   input  logic [31:0] illegal,
   input  logic        illegal_event,
+  input  logic        saturated_event,
 
   // fabric side
   input  logic        hclk,
   input  logic        hresetn,
-  input  logic        core_reset_fabric,
   output logic        done,
   output logic        illegal_seen,
+  output logic        saturated_seen,
   output logic [31:0] rows_snapshot,
   output logic [31:0] sets_snapshot,
   output logic [31:0] chunks_snapshot,
@@ -39,6 +40,8 @@
   logic                 illegal_pending_q;
   logic [HELD_BITS-1:0] held_q;
   logic                 held_illegal_q;
+  logic                 saturated_pending_q;
+  logic                 held_saturated_q;
   logic                 request_q;
   logic [HELD_BITS-1:0] snapshot_q;
 
@@ -52,12 +55,14 @@
     .q   (request_core)
   );
 
-  // The acknowledge follows the request. A reset of either domain drops
-  // it, so that the fabric side never waits on a half-done handshake.
+  // The acknowledge follows the request. A fabric reset drops it, so that
+  // the fabric side never waits on a half-done handshake. A core reset
+  // holds it, so that a round that the reset meets is finished after it
+  // and the capture it carries is copied, never loaded again.
   always_ff @(posedge clk) begin
-    if (core_reset | fabric_reset_core) begin
+    if (fabric_reset_core) begin
       acknowledge_q <= 1'b0;
-    end else begin
+    end else if (!core_reset) begin
       acknowledge_q <= request_core;
     end
   end
@@ -65,9 +70,11 @@
   assign capture = request_core & !acknowledge_q & !core_reset & !fabric_reset_core;
 
   // An illegal code counted on the capturing edge waits for the next
-  // snapshot, as its count does.
+  // snapshot, as its count does. A core reset alone keeps a noted flag
+  // for the first capture after it. The flags are cleared only while the
+  // core sees both resets, as at power-up.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (core_reset & fabric_reset_core) begin
       illegal_pending_q <= 1'b0;
     end else if (capture) begin
       illegal_pending_q <= illegal_event;
@@ -76,6 +83,18 @@
     end
   end
 
+  // A saturated row written on the capturing edge waits for the next
+  // snapshot in the same way.
+  always_ff @(posedge clk) begin
+    if (core_reset & fabric_reset_core) begin
+      saturated_pending_q <= 1'b0;
+    end else if (capture) begin
+      saturated_pending_q <= saturated_event;
+    end else if (saturated_event) begin
+      saturated_pending_q <= 1'b1;
+    end
+  end
+
   lgt_clock_gate u_held_gate (
     .clk       (clk),
     .enable    (capture),
@@ -90,6 +109,10 @@
     held_illegal_q <= illegal_pending_q;
   end
 
+  always_ff @(posedge held_clk) begin
+    held_saturated_q <= saturated_pending_q;
+  end
+
   // ----------------------------------------------------------------------
   // Fabric side
   // ----------------------------------------------------------------------
@@ -101,9 +124,9 @@
   );
 
   // The request rises while the acknowledge is low and falls once it is
-  // seen, so the handshake runs without a break.
+  // seen, so the handshake runs without a break, a core reset included.
   always_ff @(posedge hclk) begin
-    if (!hresetn | core_reset_fabric) begin
+    if (!hresetn) begin
       request_q <= 1'b0;
     end else begin
       request_q <= !acknowledge_fabric;
@@ -121,6 +144,7 @@
   end
 
   assign illegal_seen     = held_illegal_q;
+  assign saturated_seen   = held_saturated_q;
   assign rows_snapshot    = snapshot_q[31:0];
   assign sets_snapshot    = snapshot_q[63:32];
   assign chunks_snapshot  = snapshot_q[95:64];
--- a/rtl/lgt_tile.sv
+++ b/rtl/lgt_tile.sv
@@ -76,6 +76,7 @@
   logic                     idle;
   logic [COUNT_BITS-1:0]    illegal_count;
   logic                     illegal_event;
+  logic                     saturated_event;
   logic [31:0]              rows;
   logic [31:0]              sets;
   logic [31:0]              chunks;
@@ -85,6 +86,7 @@
   logic                     ctrl_enable;
   logic                     snapshot_done;
   logic                     snapshot_illegal;
+  logic                     snapshot_saturated;
   logic [31:0]              rows_snapshot;
   logic [31:0]              sets_snapshot;
   logic [31:0]              chunks_snapshot;
@@ -92,6 +94,7 @@
 
   // datapath
   logic [PS_BITS-1:0]       row;
+  logic                     row_saturated;
 
   // partition buses, index = position
   logic [CODE_BUS_BITS-1:0] west_code_in  [POSITIONS];
@@ -373,7 +376,8 @@
     .sum_valid   (sum_valid),
     .west_psum   (west_psum_out[0]),
     .east_psum   (east_psum_out[0]),
-    .row         (row)
+    .row         (row),
+    .saturated   (row_saturated)
   );
 
   lgt_out_queue u_out_queue (
@@ -394,7 +398,8 @@
   // Register file and snapshots
   // ----------------------------------------------------------------------
 
-  assign illegal_event = illegal_count != '0;
+  assign illegal_event   = illegal_count != '0;
+  assign saturated_event = queue_write & row_saturated;
 
   lgt_snapshot_cdc u_snapshot (
     .clk               (clk),
@@ -406,11 +411,12 @@
     .chunks            (chunks),
     .illegal           (illegal),
     .illegal_event     (illegal_event),
+    .saturated_event   (saturated_event),
     .hclk              (hclk),
     .hresetn           (hresetn),
-    .core_reset_fabric (core_reset_fabric),
     .done              (snapshot_done),
     .illegal_seen      (snapshot_illegal),
+    .saturated_seen    (snapshot_saturated),
     .rows_snapshot     (rows_snapshot),
     .sets_snapshot     (sets_snapshot),
     .chunks_snapshot   (chunks_snapshot),
@@ -418,27 +424,28 @@
   );
 
   lgt_regfile u_regfile (
-    .hclk             (hclk),
-    .hresetn          (hresetn),
-    .hsel             (hsel),
-    .haddr            (haddr[11:2]),
-    .htrans_active    (htrans[1]),
-    .hwrite           (hwrite),
-    .hwdata           (hwdata),
-    .hready           (hready),
-    .hreadyout        (hreadyout),
-    .hresp            (hresp),
-    .hrdata           (hrdata),
-    .enable_seen      (enable_fabric),
-    .core_reset       (core_reset_fabric),
-    .idle             (idle_fabric),
-    .snapshot_done    (snapshot_done),
-    .snapshot_illegal (snapshot_illegal),
-    .rows             (rows_snapshot),
-    .sets             (sets_snapshot),
-    .chunks           (chunks_snapshot),
-    .illegal          (illegal_snapshot),
-    .enable           (ctrl_enable)
+    .hclk               (hclk),
+    .hresetn            (hresetn),
+    .hsel               (hsel),
+    .haddr              (haddr[11:2]),
+    .htrans_active      (htrans[1]),
+    .hwrite             (hwrite),
+    .hwdata             (hwdata),
+    .hready             (hready),
+    .hreadyout          (hreadyout),
+    .hresp              (hresp),
+    .hrdata             (hrdata),
+    .enable_seen        (enable_fabric),
+    .core_reset         (core_reset_fabric),
+    .idle               (idle_fabric),
+    .snapshot_done      (snapshot_done),
+    .snapshot_illegal   (snapshot_illegal),
+    .snapshot_saturated (snapshot_saturated),
+    .rows               (rows_snapshot),
+    .sets               (sets_snapshot),
+    .chunks             (chunks_snapshot),
+    .illegal            (illegal_snapshot),
+    .enable             (ctrl_enable)
   );
 
 endmodule
