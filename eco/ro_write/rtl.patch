# ----------------------------------------------------------------------
# rtl.patch    ERROR.RO_WRITE and the metal revision's ID in the RTL
# ----------------------------------------------------------------------

# Applied over the patches of eco/saturated.

--- a/rtl/lgt_regfile.sv
+++ b/rtl/lgt_regfile.sv
@@ -45,10 +45,12 @@
     ID
   } register_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C475401;
+  // The last byte is the metal revision: 2 adds ERROR.RO_WRITE
+  localparam logic [31:0] ID_VALUE = 32'h4C475402;
 
   logic        transfer;
   logic        mapped;
+  logic        refused;
   logic [31:0] read_word;
 
   logic        write_q;
@@ -58,6 +60,7 @@
   logic        enable_q;
   logic        illegal_code_q;
   logic        saturated_q;
+  logic        ro_write_q;
   logic        snapshot_valid_q;
 
   // ----------------------------------------------------------------------
@@ -68,6 +71,11 @@
   assign transfer = hsel & htrans_active & hready;
   assign mapped   = haddr[11:5] == '0;
 
+  // A write to a read-only register (all but CTRL and ERROR) is refused:
+  // it gets the two-cycle ERROR response of an unmapped address.
+  assign refused  = transfer & mapped & hwrite
+                  & (register_t'(haddr[4:2]) != CTRL) & (register_t'(haddr[4:2]) != ERROR);
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       write_q        <= 1'b0;
@@ -76,7 +84,7 @@
       index_q        <= CTRL;
     end else begin
       write_q        <= transfer & mapped & hwrite;
-      error_first_q  <= transfer & !mapped;
+      error_first_q  <= (transfer & !mapped) | refused;
       error_second_q <= error_first_q;
       if (transfer) begin
         index_q <= register_t'(haddr[4:2]);
@@ -88,7 +96,8 @@
   // Response
   // ----------------------------------------------------------------------
 
-  // An unmapped address gets the two-cycle ERROR response.
+  // An unmapped address and a refused write get the two-cycle ERROR
+  // response.
   assign hreadyout = !error_first_q;
   assign hresp     = error_first_q | error_second_q;
 
@@ -97,7 +106,7 @@
   // ----------------------------------------------------------------------
 
   // A write takes effect at the end of its data phase. Writes to the
-  // read-only registers are dropped.
+  // read-only registers are refused and have no effect on them.
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       enable_q <= 1'b0;
@@ -128,6 +137,18 @@
     end
   end
 
+  // A refused write sets RO_WRITE in its address phase and wins over a
+  // clearing write whose data phase ends on the same edge.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      ro_write_q <= 1'b0;
+    end else if (refused) begin
+      ro_write_q <= 1'b1;
+    end else if (write_q && (index_q == ERROR) && hwdata[2]) begin
+      ro_write_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       snapshot_valid_q <= 1'b0;
@@ -145,7 +166,7 @@
     case (index_q)
       CTRL:    read_word[0]   = enable_q;
       STATUS:  read_word[3:0] = {snapshot_valid_q, idle, core_reset, enable_seen};
-      ERROR:   read_word[1:0] = {saturated_q, illegal_code_q};
+      ERROR:   read_word[2:0] = {ro_write_q, saturated_q, illegal_code_q};
       ROWS:    read_word      = rows;
       SETS:    read_word      = sets;
       CHUNKS:  read_word      = chunks;
