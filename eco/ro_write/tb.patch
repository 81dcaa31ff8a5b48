# ----------------------------------------------------------------------
# tb.patch    ERROR.RO_WRITE run of the testbench
# ----------------------------------------------------------------------

--- a/tb/lgt_tb_pkg.sv
+++ b/tb/lgt_tb_pkg.sv
@@ -33,7 +33,8 @@
   localparam int RESET_ASSERT_EDGES  = 2;
   localparam int RESET_RELEASE_EDGES = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C47_5401;
+  // Metal revision 2 (ERROR.RO_WRITE) reads 4C475402.
+  localparam logic [31:0] ID_VALUE = 32'h4C47_5402;
 
   // --------------------------------------------------------------------
   // Case data
--- a/tb/lgt_tile_tb.sv
+++ b/tb/lgt_tile_tb.sv
@@ -27,6 +27,9 @@
   localparam int IDLE           = 2;
   localparam int SNAPSHOT_VALID = 3;
 
+  // ERROR.RO_WRITE, set by a write to a read-only register
+  localparam logic [31:0] RO_WRITE_BIT = 32'h4;
+
   // A snapshot is at most 40 hclk cycles old.
   localparam int SNAPSHOT_WAIT = 60;
 
@@ -534,6 +537,12 @@
   // AHB monitor
   // --------------------------------------------------------------------
 
+  // An unmapped address, and a write to a read-only register (every
+  // mapped register but CTRL and ERROR), get the two-cycle ERROR response.
+  function automatic bit ahb_refused(input logic [11:0] address, input logic write);
+    return address[11:5] != '0 || (write === 1'b1 && address[4:2] != CTRL[4:2] && address[4:2] != ERROR[4:2]);
+  endfunction
+
   // 0 no data phase, 1 OKAY due, 2 first ERROR cycle due, 3 second ERROR cycle due
   int ahb_phase = 0;
   bit ahb_undefined = 1'b0;
@@ -569,7 +578,7 @@
         phase = 3;
       else if (hready === 1'b1) begin
         if (hsel === 1'b1 && htrans[1] === 1'b1)
-          phase = (haddr[11:2] <= 10'd7) ? 1 : 2;
+          phase = ahb_refused(haddr, hwrite) ? 2 : 1;
         else
           phase = 0;
       end
@@ -577,6 +586,54 @@
     ahb_phase <= phase;
   end
 
+  // ERROR.RO_WRITE as the bus sets and clears it: set at the edge that
+  // takes the address phase of a refused write to a read-only register,
+  // cleared at the edge that ends the data phase of a write to ERROR with
+  // bit 2 set, the set winning on one edge, and cleared at every edge that
+  // samples hresetn low. Every read of ERROR is checked against it.
+  bit ro_write_model = 1'b0;
+  bit ro_write_known = 1'b0;
+  bit ro_error_read  = 1'b0;
+  bit ro_error_write = 1'b0;
+  int unsigned ro_write_reads = 0;
+  int unsigned ro_write_sets  = 0;
+  int unsigned ro_write_races = 0;
+
+  always @(posedge hclk) begin
+    bit taken;
+    bit set;
+    bit clear;
+
+    if (hresetn !== 1'b1) begin
+      ro_write_model = 1'b0;
+      ro_write_known = hresetn === 1'b0;
+      ro_error_read = 1'b0;
+      ro_error_write = 1'b0;
+    end
+    else if (ahb_undefined)
+      ro_write_known = 1'b0;
+    else if (hready === 1'b1) begin
+      if (ro_error_read && ro_write_known) begin
+        ro_write_reads++;
+        if (hrdata[2] !== ro_write_model || hrdata[31:3] !== '0)
+          fail($sformatf("ERROR reads %h, RO_WRITE expected %b", hrdata, ro_write_model));
+      end
+      taken = hsel === 1'b1 && htrans[1] === 1'b1;
+      set = taken && hwrite === 1'b1 && haddr[11:5] == '0 && ahb_refused(haddr, hwrite);
+      clear = ro_error_write && hwdata[2] === 1'b1;
+      if (set && clear && ro_write_known)
+        ro_write_races++;
+      if (set) begin
+        ro_write_model = 1'b1;
+        ro_write_sets++;
+      end
+      else if (clear)
+        ro_write_model = 1'b0;
+      ro_error_read = taken && hwrite === 1'b0 && haddr[11:2] == ERROR[11:2];
+      ro_error_write = taken && hwrite === 1'b1 && haddr[11:2] == ERROR[11:2];
+    end
+  end
+
   // --------------------------------------------------------------------
   // AHB master
   // --------------------------------------------------------------------
@@ -648,6 +705,16 @@
       fail($sformatf("AHB %s of unmapped %h: OKAY response", write ? "write" : "read", address));
   endtask
 
+  // A write to a read-only register is refused with the ERROR response of
+  // an unmapped address, which the AHB monitor checks cycle by cycle.
+  task automatic ahb_expect_refused(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'b010);
+    logic [31:0] data;
+    bit error;
+    ahb_transfer(1'b1, address, value, data, error, size);
+    if (!error)
+      fail($sformatf("AHB write to read-only %h: OKAY response", address));
+  endtask
+
   // Write CTRL, read it back and read STATUS in consecutive cycles. Called
   // at the falling edge at which hresetn rose, so that the write is in the
   // first cycle after the reset.
@@ -1245,12 +1312,13 @@
     ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after FFFFFFFF");
     ahb_write(CTRL, 32'h0);
     ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after 0");
-    ahb_write(STATUS, 32'hFFFF_FFFF);
-    ahb_write(ROWS, 32'hFFFF_FFFF);
-    ahb_write(SETS, 32'hFFFF_FFFF);
-    ahb_write(CHUNKS, 32'hFFFF_FFFF);
-    ahb_write(ILLEGAL, 32'hFFFF_FFFF);
-    ahb_write(ID, 32'hFFFF_FFFF);
+    ahb_expect_refused(STATUS, 32'hFFFF_FFFF);
+    ahb_expect_refused(ROWS, 32'hFFFF_FFFF);
+    ahb_expect_refused(SETS, 32'hFFFF_FFFF);
+    ahb_expect_refused(CHUNKS, 32'hFFFF_FFFF);
+    ahb_expect_refused(ILLEGAL, 32'hFFFF_FFFF);
+    ahb_expect_refused(ID, 32'hFFFF_FFFF);
+    ahb_expect(ERROR,   32'hFFFF_FFFF, RO_WRITE_BIT, "ERROR after writes to read-only registers");
     ahb_write(ERROR, 32'hFFFF_FFFF);
     ahb_expect(STATUS,  32'hFFFF_FFFF, 32'h0000_000C, "STATUS after a write");
     ahb_expect(ROWS,    32'hFFFF_FFFF, 32'h0, "ROWS after a write");
@@ -1269,6 +1337,7 @@
     ahb_expect_error(1'b0, 12'hFFC);
     ahb_expect_error(1'b1, 12'hFFF);
     ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after unmapped writes");
 
     // Sizes and byte offsets
     ahb_write(12'h001, 32'h0000_0001, 3'b000);
@@ -1893,11 +1962,12 @@
     error_write(32'h1, SATURATED_BIT, "ERROR after writing 1");
     error_write(32'hFFFF_FFFD, SATURATED_BIT, "ERROR after writing FFFFFFFD");
     ahb_write(CTRL, 32'h3);
-    ahb_write(ROWS, 32'hFFFF_FFFF);
+    ahb_expect_refused(ROWS, 32'hFFFF_FFFF);
     ahb_expect_error(1'b1, 12'h028);
     ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after writing 3");
-    ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT, "ERROR after writes to CTRL, ROWS and 028");
-    error_write(32'h2, 32'h0, "ERROR after writing 2");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT | RO_WRITE_BIT, "ERROR after writes to CTRL, ROWS and 028");
+    error_write(32'h2, RO_WRITE_BIT, "ERROR after writing 2");
+    error_write(RO_WRITE_BIT, 32'h0, "ERROR after writing 4");
     wait_hclk(SNAPSHOT_WAIT);
     ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR a while after the clear");
 
@@ -2212,6 +2282,552 @@
   endtask
 
   // --------------------------------------------------------------------
+  // ERROR.RO_WRITE
+  // --------------------------------------------------------------------
+
+  // A write to a read-only register (STATUS, ROWS, SETS, CHUNKS, ILLEGAL,
+  // ID) gets the two-cycle ERROR response of an unmapped address and has
+  // no other effect, and sets ERROR.RO_WRITE (bit 2) at the edge that
+  // takes its address phase. Writing 1 to bit 2 clears it at the end of
+  // the write's data phase, a set on the same edge winning. The three
+  // bits of ERROR are set and cleared apart, and hresetn clears RO_WRITE.
+  // The AHB monitor checks every response and, with the model of RO_WRITE
+  // beside it, bit 2 of every read of ERROR.
+
+  localparam int RO_REGISTERS = 6;
+
+  function automatic logic [11:0] ro_address(input int i);
+    case (i)
+      0:       return STATUS;
+      1:       return ROWS;
+      2:       return SETS;
+      3:       return CHUNKS;
+      4:       return ILLEGAL;
+      default: return ID;
+    endcase
+  endfunction
+
+  // What a read-only register reads with the tile idle and a snapshot
+  // taken since: the bench's counts, STATUS under the mask of
+  // check_counters, and ID.
+  function automatic logic [31:0] ro_mask(input logic [11:0] address);
+    return address[4:2] == STATUS[4:2] ? 32'h0000_000E : 32'hFFFF_FFFF;
+  endfunction
+
+  function automatic logic [31:0] ro_value(input logic [11:0] address);
+    case (address[4:2])
+      STATUS[4:2]:  return 32'h0000_000C;
+      ROWS[4:2]:    return rows_count;
+      SETS[4:2]:    return sets_count;
+      CHUNKS[4:2]:  return chunks_count;
+      ILLEGAL[4:2]: return illegal_count_total;
+      default:      return ID_VALUE;
+    endcase
+  endfunction
+
+  // One hclk cycle with the given bus signals, driven at the falling
+  // edge. hreadyout and hresp at the rising edge that ends the cycle (the
+  // response in the cycle) must be ready and resp, and data is hrdata
+  // there.
+  task automatic ro_drive(input logic sel, input logic [1:0] trans, input logic write, input logic [11:0] address,
+                          input logic [31:0] value, input bit ready, input bit resp, input string what,
+                          output logic [31:0] data, input logic [2:0] size = 3'b010);
+    @(negedge hclk);
+    hsel = sel;
+    htrans = trans;
+    hwrite = write;
+    haddr = address;
+    hsize = size;
+    hwdata = value;
+    @(posedge hclk);
+    data = hrdata;
+    if (hreadyout !== ready || hresp !== resp)
+      fail($sformatf("%s: hreadyout %b hresp %b, expected %b %b", what, hreadyout, hresp, ready, resp));
+  endtask
+
+  // The same with a NONSEQ address phase, or IDLE with hsel low
+  task automatic ro_cycle(input bit active, input bit write, input logic [11:0] address, input logic [31:0] value,
+                          input bit ready, input bit resp, input string what, output logic [31:0] data);
+    ro_drive(active, active ? 2'b10 : 2'b00, active & write, address, value, ready, resp, what, data);
+  endtask
+
+  // A write to a read-only register alone on the bus: OKAY in the cycle
+  // of its address phase, hreadyout low and hresp high in the next,
+  // both high in the one after, then OKAY, with hrdata showing the
+  // register addressed, unchanged.
+  task automatic ro_refuse(input logic [11:0] address, input logic [31:0] value, input string what,
+                           input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
+    logic [31:0] data;
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    ro_drive(1'b1, trans, 1'b1, address, ~value, 1'b1, 1'b0, {what, ", address phase"}, data, size);
+    ro_cycle(1'b0, 1'b0, address, value, 1'b0, 1'b1, {what, ", first ERROR cycle"}, data);
+    ro_cycle(1'b0, 1'b0, address, value, 1'b1, 1'b1, {what, ", second ERROR cycle"}, data);
+    ro_cycle(1'b0, 1'b0, address, ~value, 1'b1, 1'b0, {what, ", after the response"}, data);
+    if ((data & ro_mask(word)) !== (ro_value(word) & ro_mask(word)))
+      fail($sformatf("%s: hrdata shows %h after the refused write, expected %h under mask %h",
+                     what, data, ro_value(word), ro_mask(word)));
+  endtask
+
+  task automatic ro_registers(input logic [31:0] ctrl, input string what);
+    ahb_expect(CTRL, 32'hFFFF_FFFF, ctrl, {what, ": CTRL"});
+    for (int i = 0; i < RO_REGISTERS; i++)
+      ahb_expect(ro_address(i), ro_mask(ro_address(i)), ro_value(ro_address(i)), {what, ": read-only register"});
+  endtask
+
+  // Every read-only register refused in turn, with ERROR holding the bits
+  // in expected before: the refusal adds RO_WRITE alone, and a write of
+  // 4 to ERROR clears it alone. CTRL and the registers keep their values.
+  task automatic ro_refuse_all(input logic [31:0] value, input logic [31:0] ctrl, input logic [31:0] expected,
+                               input string what);
+    string name;
+    for (int i = 0; i < RO_REGISTERS; i++) begin
+      name = $sformatf("%s, write of %h to %h", what, value, ro_address(i));
+      ahb_expect(ERROR, 32'hFFFF_FFFF, expected, {name, ": ERROR before"});
+      ro_refuse(ro_address(i), value, name);
+      ahb_expect(ERROR, 32'hFFFF_FFFF, expected | RO_WRITE_BIT, {name, ": ERROR after"});
+      ahb_expect(ro_address(i), ro_mask(ro_address(i)), ro_value(ro_address(i)), {name, ": register after"});
+      ahb_expect(CTRL, 32'hFFFF_FFFF, ctrl, {name, ": CTRL after"});
+      error_write(RO_WRITE_BIT, expected, {name, ": ERROR after writing 4"});
+    end
+    ro_registers(ctrl, {what, ", after the refused writes"});
+  endtask
+
+  // A write of value to ERROR whose data phase ends at the edge that
+  // takes a refused write to address, and a read of ERROR presented at
+  // once, which waits through the first ERROR cycle
+  task automatic ro_same_edge(input logic [31:0] value, input logic [11:0] address, input logic [31:0] expected,
+                              input string what);
+    logic [31:0] data;
+    ro_cycle(1'b1, 1'b1, ERROR, 32'h0, 1'b1, 1'b0, {what, ": ERROR write, address phase"}, data);
+    ro_cycle(1'b1, 1'b1, address, value, 1'b1, 1'b0, {what, ": ERROR write data phase, refused write address phase"}, data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b0, 1'b1, {what, ": first ERROR cycle, ERROR read waiting"}, data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b1, 1'b1, {what, ": second ERROR cycle, ERROR read taken"}, data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, {what, ": ERROR read data phase"}, data);
+    if (data !== expected)
+      fail($sformatf("%s: ERROR reads %h, expected %h", what, data, expected));
+  endtask
+
+  // A refused write to address, then at once a write of value to ERROR,
+  // which waits through the first ERROR cycle, then at once a read of
+  // ERROR
+  task automatic ro_clear_after(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected,
+                                input string what);
+    logic [31:0] data;
+    ro_cycle(1'b1, 1'b1, address, 32'h0, 1'b1, 1'b0, {what, ": refused write address phase"}, data);
+    ro_cycle(1'b1, 1'b1, ERROR, 32'hFFFF_FFFF, 1'b0, 1'b1, {what, ": first ERROR cycle, ERROR write waiting"}, data);
+    ro_cycle(1'b1, 1'b1, ERROR, 32'hFFFF_FFFF, 1'b1, 1'b1, {what, ": second ERROR cycle, ERROR write taken"}, data);
+    ro_cycle(1'b1, 1'b0, ERROR, value, 1'b1, 1'b0, {what, ": ERROR write data phase, ERROR read taken"}, data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, {what, ": ERROR read data phase"}, data);
+    if (data !== expected)
+      fail($sformatf("%s: ERROR reads %h, expected %h", what, data, expected));
+  endtask
+
+  // A write of value to ERROR, an idle cycle, a refused write, then a
+  // read of ERROR presented at once
+  task automatic ro_clear_before(input logic [31:0] value, input logic [11:0] address, input logic [31:0] expected,
+                                 input string what);
+    logic [31:0] data;
+    ro_cycle(1'b1, 1'b1, ERROR, 32'h0, 1'b1, 1'b0, {what, ": ERROR write address phase"}, data);
+    ro_cycle(1'b0, 1'b0, ERROR, value, 1'b1, 1'b0, {what, ": ERROR write data phase"}, data);
+    ro_cycle(1'b1, 1'b1, address, 32'h0, 1'b1, 1'b0, {what, ": refused write address phase"}, data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b0, 1'b1, {what, ": first ERROR cycle, ERROR read waiting"}, data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b1, 1'b1, {what, ": second ERROR cycle, ERROR read taken"}, data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, {what, ": ERROR read data phase"}, data);
+    if (data !== expected)
+      fail($sformatf("%s: ERROR reads %h, expected %h", what, data, expected));
+  endtask
+
+  // Back-to-back transfers around refused writes, from ERROR reading
+  // expected with RO_WRITE clear
+  task automatic ro_back_to_back(input logic [31:0] expected, input logic [31:0] ctrl);
+    logic [31:0] data;
+
+    // A read of ERROR, then at once a refused write: the read shows
+    // ERROR as it was, and the register refused follows at once.
+    ro_cycle(1'b1, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, "ERROR read before a refused write, address phase", data);
+    ro_cycle(1'b1, 1'b1, ROWS, 32'h0, 1'b1, 1'b0, "ERROR read data phase, refused write address phase", data);
+    if (data !== expected)
+      fail($sformatf("ERROR read just before a refused write reads %h, expected %h", data, expected));
+    ro_cycle(1'b1, 1'b0, ROWS, 32'hFFFF_FFFF, 1'b0, 1'b1, "first ERROR cycle, ROWS read waiting", data);
+    ro_cycle(1'b1, 1'b0, ROWS, 32'hFFFF_FFFF, 1'b1, 1'b1, "second ERROR cycle, ROWS read taken", data);
+    ro_cycle(1'b1, 1'b1, SETS, 32'h0, 1'b1, 1'b0, "ROWS read data phase, refused write to SETS", data);
+    if (data !== rows_count)
+      fail($sformatf("ROWS read just after a refused write to it reads %h, expected %h", data, rows_count));
+
+    // A refused write followed at once by another, then by a read of ERROR
+    ro_cycle(1'b1, 1'b1, ID, 32'hFFFF_FFFF, 1'b0, 1'b1, "first ERROR cycle, refused write to ID waiting", data);
+    ro_cycle(1'b1, 1'b1, ID, 32'hFFFF_FFFF, 1'b1, 1'b1, "second ERROR cycle, refused write to ID taken", data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'h0, 1'b0, 1'b1, "first ERROR cycle of the second refusal, ERROR read waiting", data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'h0, 1'b1, 1'b1, "second ERROR cycle of the second refusal, ERROR read taken", data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, "ERROR read after two refused writes", data);
+    if (data !== (expected | RO_WRITE_BIT))
+      fail($sformatf("ERROR read just after two refused writes reads %h, expected %h", data, expected | RO_WRITE_BIT));
+
+    // A refused write followed at once by a write to CTRL and a read of it
+    ro_cycle(1'b1, 1'b1, CHUNKS, 32'h0, 1'b1, 1'b0, "refused write to CHUNKS before a CTRL write", data);
+    ro_cycle(1'b1, 1'b1, CTRL, {31'h7FFF_FFFF, ctrl[0]}, 1'b0, 1'b1, "first ERROR cycle, CTRL write waiting", data);
+    ro_cycle(1'b1, 1'b1, CTRL, {31'h7FFF_FFFF, ctrl[0]}, 1'b1, 1'b1, "second ERROR cycle, CTRL write taken", data);
+    ro_cycle(1'b1, 1'b0, CTRL, {31'h0, ~ctrl[0]}, 1'b1, 1'b0, "CTRL write data phase, CTRL read taken", data);
+    ro_cycle(1'b0, 1'b0, CTRL, 32'h0, 1'b1, 1'b0, "CTRL read after a refused write and a CTRL write", data);
+    if (data !== {31'h0, ~ctrl[0]})
+      fail($sformatf("CTRL reads %h after a write of %h just after a refused write", data, ~ctrl[0]));
+    ahb_write(CTRL, ctrl);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, expected | RO_WRITE_BIT, "ERROR after the back-to-back refused writes");
+    error_write(RO_WRITE_BIT, expected, "ERROR after the clear of the back-to-back refused writes");
+  endtask
+
+  // Transfers that must be ignored, from hrdata showing ERROR, which
+  // reads expected: IDLE and BUSY with hsel high, NONSEQ and SEQ with hsel
+  // low, and a refused write held while another slave holds hready low.
+  task automatic ro_ignored(input logic [31:0] expected);
+    logic [31:0] data;
+    ro_cycle(1'b1, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, "ERROR read before ignored transfers", data);
+    ro_drive(1'b1, 2'b00, 1'b1, ROWS, 32'h0, 1'b1, 1'b0, "ERROR read data phase, IDLE write to ROWS", data);
+    if (data !== expected)
+      fail($sformatf("ERROR reads %h before ignored transfers, expected %h", data, expected));
+    ro_drive(1'b1, 2'b01, 1'b1, ID, 32'hFFFF_FFFF, 1'b1, 1'b0, "BUSY write to ID", data);
+    ro_drive(1'b0, 2'b10, 1'b1, STATUS, 32'hFFFF_FFFF, 1'b1, 1'b0, "NONSEQ write to STATUS with hsel low", data);
+    ro_drive(1'b0, 2'b11, 1'b1, SETS, 32'hFFFF_FFFF, 1'b1, 1'b0, "SEQ write to SETS with hsel low", data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b1, 1'b0, "after ignored transfers", data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, "after ignored transfers", data);
+    if (data !== expected)
+      fail($sformatf("hrdata shows %h after ignored writes to read-only registers, expected ERROR %h", data, expected));
+
+    // hready held low by another slave, with a refused write presented
+    // throughout: no response and no effect until hready is high.
+    @(negedge hclk);
+    ahb_address(1'b1, ID);
+    hwdata = 32'hFFFF_FFFF;
+    hready_hold = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      @(posedge hclk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== expected)
+        fail($sformatf("refused write held by hready, cycle %0d: hreadyout %b hresp %b hrdata %h, expected 1 0 %h",
+                       i, hreadyout, hresp, hrdata, expected));
+    end
+    @(negedge hclk);
+    hready_hold = 1'b0;
+    @(posedge hclk);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== expected)
+      fail($sformatf("refused write held by hready, cycle it is taken: hreadyout %b hresp %b hrdata %h",
+                     hreadyout, hresp, hrdata));
+    ro_cycle(1'b0, 1'b0, ID, 32'hFFFF_FFFF, 1'b0, 1'b1, "refused write after hready rose, first ERROR cycle", data);
+    ro_cycle(1'b0, 1'b0, ID, 32'hFFFF_FFFF, 1'b1, 1'b1, "refused write after hready rose, second ERROR cycle", data);
+    ro_cycle(1'b0, 1'b0, ID, 32'h0, 1'b1, 1'b0, "refused write after hready rose, after the response", data);
+    if (data !== ID_VALUE)
+      fail($sformatf("hrdata shows %h after the refused write to ID held by hready", data));
+    ahb_expect(ERROR, 32'hFFFF_FFFF, expected | RO_WRITE_BIT, "ERROR after a refused write held by hready");
+    error_write(RO_WRITE_BIT, expected, "ERROR after the clear of a refused write held by hready");
+  endtask
+
+  // hresetn sampled low at the edge that ends cycle (1 or 2) of the ERROR
+  // response of a refused write: the response ends there, and ERROR reads
+  // zero from the first cycle after hresetn.
+  task automatic ro_reset_in_response(input int cycle_cut);
+    logic [31:0] data;
+    string what;
+    what = $sformatf("hresetn low at the end of ERROR cycle %0d", cycle_cut);
+    ro_cycle(1'b1, 1'b1, CHUNKS, 32'h0, 1'b1, 1'b0, {what, ": refused write address phase"}, data);
+    if (cycle_cut == 2)
+      ro_cycle(1'b0, 1'b0, CHUNKS, 32'hFFFF_FFFF, 1'b0, 1'b1, {what, ": first ERROR cycle"}, data);
+    @(negedge hclk);
+    hresetn = 1'b0;
+    ahb_idle();
+    hwdata = 32'hFFFF_FFFF;
+    @(posedge hclk);
+    if (hreadyout !== (cycle_cut == 2) || hresp !== 1'b1)
+      fail($sformatf("%s: hreadyout %b hresp %b in ERROR cycle %0d", what, hreadyout, hresp, cycle_cut));
+    for (int i = 1; i < fabric_reset_cycles(); i++) begin
+      @(posedge hclk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("%s: hreadyout %b hresp %b in cycle %0d of hresetn", what, hreadyout, hresp, i));
+    end
+    @(negedge hclk);
+    hresetn = 1'b1;
+    error_first_cycle(what);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, {what, ": ERROR after hresetn"});
+  endtask
+
+  // Random transfers for the given number of cycles: reads of every
+  // register, writes to ERROR, to CTRL (ENABLE kept set) and to the
+  // read-only registers, unmapped addresses, IDLE and BUSY, pipelined
+  // back to back, and hready held low by another slave between data
+  // phases. The AHB monitor checks every response, and RO_WRITE on every
+  // read of ERROR.
+  task automatic ro_random(input int cycles, output int refused);
+    int unsigned r;
+    bit active;
+    bit taken;
+    bit ctrl_write;
+    bit second_error;
+    bit hold_now;
+    int choice;
+
+    refused = 0;
+    @(negedge hclk);
+    ahb_idle();
+    hready_hold = 1'b0;
+    @(posedge hclk);
+    active = 1'b0;
+    taken = 1'b0;
+    ctrl_write = 1'b0;
+    second_error = 1'b0;
+    for (int i = 0; i < cycles; i++) begin
+      @(negedge hclk);
+      // hwdata belongs to the write taken at the edge before, and is held
+      // through the second cycle of an ERROR response.
+      if (!second_error) begin
+        hwdata = next_random(sequence_random);
+        if (ctrl_write)
+          hwdata[0] = 1'b1;
+      end
+      // Another slave may hold hready low only outside this slave's data
+      // phases.
+      hold_now = (next_random(sequence_random) % 100) < 12;
+      hready_hold = hold_now && !(taken || second_error);
+      // An address phase not taken is held until it is.
+      if (!(active && !taken)) begin
+        r = next_random(sequence_random);
+        choice = r % 100;
+        r = r / 100;
+        hsize = 3'b010;
+        if (choice < 12)
+          ahb_idle();
+        else if (choice < 16) begin
+          hsel = 1'b1;
+          htrans = r[0] ? 2'b01 : 2'b00;
+          hwrite = r[1];
+          haddr = {7'h0, r[4:2], 2'b00};
+        end
+        else begin
+          hsel = 1'b1;
+          htrans = r[0] ? 2'b11 : 2'b10;
+          hsize = r[2:1] == 2'b11 ? 3'b010 : {1'b0, r[2:1]};
+          if (choice < 36) begin
+            hwrite = 1'b0;
+            haddr = r[9] ? {7'h0, ERROR[4:2], r[5:4]} : {7'h0, r[8:4]};
+          end
+          else if (choice < 56) begin
+            hwrite = 1'b1;
+            haddr = {7'h0, ERROR[4:2], r[5:4]};
+          end
+          else if (choice < 62) begin
+            hwrite = 1'b1;
+            haddr = {7'h0, CTRL[4:2], r[5:4]};
+          end
+          else if (choice < 92) begin
+            hwrite = 1'b1;
+            haddr = ro_address(r[8:4] % RO_REGISTERS) | {10'h0, r[10:9]};
+          end
+          else begin
+            hwrite = r[4];
+            haddr = {r[15:9] == '0 ? 7'h01 : r[15:9], r[8:5], 1'b0};
+          end
+        end
+      end
+      @(posedge hclk);
+      active = hsel === 1'b1 && htrans[1] === 1'b1;
+      taken = active && hready === 1'b1;
+      ctrl_write = taken && hwrite === 1'b1 && haddr[11:2] == CTRL[11:2];
+      second_error = hreadyout === 1'b0;
+      if (taken && hwrite === 1'b1 && haddr[11:5] == '0 && ahb_refused(haddr, hwrite))
+        refused++;
+    end
+    @(negedge hclk);
+    hready_hold = 1'b0;
+    ahb_idle();
+    while (ahb_phase != 0 || hreadyout !== 1'b1 || hresp !== 1'b0)
+      @(negedge hclk);
+  endtask
+
+  task automatic test_ro_write();
+    logic [31:0] data;
+    int refused;
+    int unsigned races_before;
+
+    schedule_add("illegal", 0, 1);
+    schedule_add("saturate", 0, 1);
+    schedule_add("illegal", 1, 1);
+    schedule_add("saturate", 1, 1);
+    schedule_add("illegal", 2, 1);
+    schedule_add("saturate", 0, 1);
+    schedule_add("illegal", 0, 1);
+    schedule_add("saturate", 1, 1);
+    schedule_add("base", 0, 1);
+    schedule_add("illegal", 1, 1);
+    schedule_add("saturate", 0, 1);
+    schedule_add("base", 1, 2);
+    schedule_add("short", 0, 2);
+    expect_clean(0, 1, "first illegal set");
+    expect_clean(2, 1, "second illegal set");
+    expect_clean(4, 1, "third illegal set");
+    expect_clean(6, 1, "fourth illegal set");
+    expect_clean(11, 4, "last sets");
+    start_run();
+
+    // Reset value, ID, and reads of every register, OKAY with no effect
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
+    ahb_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    for (int i = 0; i < RO_REGISTERS; i++)
+      ahb_read(ro_address(i), data);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reads of the read-only registers");
+
+    // Unmapped writes, among them the aliases of the read-only registers,
+    // give the ERROR response but do not set RO_WRITE.
+    ahb_expect_error(1'b1, 12'h024);
+    ahb_expect_error(1'b1, 12'h02C);
+    ahb_expect_error(1'b1, 12'h030);
+    ahb_expect_error(1'b1, 12'h034);
+    ahb_expect_error(1'b1, 12'h038);
+    ahb_expect_error(1'b1, 12'h03C);
+    ahb_expect_error(1'b1, 12'hFFC);
+    ahb_expect_error(1'b0, 12'h02C);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after unmapped writes");
+
+    // Writes to CTRL and ERROR stay OKAY.
+    ahb_write(ERROR, 32'hFFFF_FFFF);
+    ahb_write(ERROR, 32'h0, 3'b000);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after writes to it");
+    enable_tile();
+
+    // Illegal codes and saturated rows set bits 0 and 1.
+    set_holds(2, 2, 0);
+    run_schedule(1, 1, 1);
+    wait_until_steps(2, 4000, "first illegal and saturated sets");
+    check_counters("first illegal and saturated sets");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h3, "ERROR after the first illegal and saturated sets");
+
+    // Every read-only register refused, with data of zeros while ENABLE
+    // is set and of ones while it is clear, and with other sizes, byte
+    // offsets and SEQ
+    ro_refuse_all(32'h0, 32'h1, 32'h3, "ENABLE set");
+    ahb_write(CTRL, 32'h0);
+    ro_refuse_all(32'hFFFF_FFFF, 32'h0, 32'h3, "ENABLE clear");
+    ahb_write(CTRL, 32'h1);
+    ro_refuse(12'h01F, 32'hFFFF_FFFF, "byte write to 01F", 3'b000);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h7, "ERROR after a byte write to 01F");
+    ahb_write(12'h00A, RO_WRITE_BIT, 3'b001);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h3, "ERROR after a halfword write of 4 to 00A");
+    ro_refuse(12'h00E, 32'hFFFF_FFFF, "halfword write to 00E", 3'b001);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h7, "ERROR after a halfword write to 00E");
+    error_write(RO_WRITE_BIT, 32'h3, "ERROR after writing 4 after a halfword write to 00E");
+    ro_refuse(12'h005, 32'hFFFF_FFFF, "byte write to 005", 3'b000);
+    error_write(RO_WRITE_BIT, 32'h3, "ERROR after writing 4 after a byte write to 005");
+    ro_refuse(SETS, 32'hFFFF_FFFF, "SEQ write to SETS", 3'b010, 2'b11);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h7, "ERROR after a SEQ write to SETS");
+    ro_refuse(ILLEGAL, 32'h0, "second refused write with RO_WRITE set", 3'b110);
+    ro_registers(32'h1, "after refused writes of every size");
+
+    // W1C of the three bits apart
+    error_write(32'h0, 32'h7, "ERROR after writing 0 with all three bits set");
+    error_write(32'hFFFF_FFF8, 32'h7, "ERROR after writing FFFFFFF8 with all three bits set");
+    error_write(32'h1, 32'h6, "ERROR after writing 1 with all three bits set");
+    error_write(32'h2, RO_WRITE_BIT, "ERROR after writing 2 with bits 1 and 2 set");
+    error_write(32'h3, RO_WRITE_BIT, "ERROR after writing 3 with RO_WRITE alone set");
+    error_write(32'hFFFF_FFFB, RO_WRITE_BIT, "ERROR after writing FFFFFFFB with RO_WRITE alone set");
+    error_write(RO_WRITE_BIT, 32'h0, "ERROR after writing 4 with RO_WRITE alone set");
+    error_write(RO_WRITE_BIT, 32'h0, "ERROR after writing 4 with ERROR clear");
+
+    // Transfers that must be ignored, and hready held low by another slave
+    ro_ignored(32'h0);
+    ro_back_to_back(32'h0, 32'h1);
+
+    // Bits 0 and 1 again: W1C against a refused write on one edge
+    set_holds(4, 4, 0);
+    wait_until_steps(4, 4000, "second illegal and saturated sets");
+    check_counters("second illegal and saturated sets");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h3, "ERROR after the second illegal and saturated sets");
+    ro_back_to_back(32'h3, 32'h1);
+    ro_same_edge(32'h7, ROWS, RO_WRITE_BIT, "write of 7 to ERROR on the edge of a refused write, RO_WRITE clear");
+    ro_same_edge(RO_WRITE_BIT, SETS, RO_WRITE_BIT, "write of 4 to ERROR on the edge of a refused write, RO_WRITE set");
+    ro_same_edge(32'hFFFF_FFFF, ID, RO_WRITE_BIT, "write of FFFFFFFF to ERROR on the edge of a refused write");
+    ro_same_edge(32'h0, STATUS, RO_WRITE_BIT, "write of 0 to ERROR on the edge of a refused write");
+    ro_clear_after(ILLEGAL, RO_WRITE_BIT, 32'h0, "write of 4 to ERROR at once after a refused write");
+    ro_clear_after(CHUNKS, 32'hFFFF_FFFB, RO_WRITE_BIT, "write of FFFFFFFB to ERROR at once after a refused write");
+    ro_clear_after(ROWS, 32'hFFFF_FFFF, 32'h0, "write of FFFFFFFF to ERROR at once after a refused write");
+    ro_clear_before(RO_WRITE_BIT, SETS, RO_WRITE_BIT, "write of 4 to ERROR a cycle before a refused write");
+    ro_clear_before(RO_WRITE_BIT, ID, RO_WRITE_BIT, "write of 4 to ERROR a cycle before a refused write, RO_WRITE set");
+    error_write(RO_WRITE_BIT, 32'h0, "ERROR after the clear of the edge cases");
+    ro_registers(32'h1, "after the writes on one edge");
+
+    // Bits 0 and 1 again, with RO_WRITE set: a write of 4 on the edge of
+    // a refused write leaves all three, a write of 1 clears bit 0 alone.
+    set_holds(6, 6, 0);
+    wait_until_steps(6, 4000, "third illegal and saturated sets");
+    check_counters("third illegal and saturated sets");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h3, "ERROR after the third illegal and saturated sets");
+    ro_clear_before(32'h0, ROWS, 32'h7, "write of 0 to ERROR a cycle before a refused write, bits 0 and 1 set");
+    ro_same_edge(RO_WRITE_BIT, STATUS, 32'h7, "write of 4 to ERROR on the edge of a refused write, three bits set");
+    ro_same_edge(32'h1, ID, 32'h6, "write of 1 to ERROR on the edge of a refused write, three bits set");
+    ro_clear_after(SETS, RO_WRITE_BIT, SATURATED_BIT, "write of 4 to ERROR at once after a refused write, bit 1 set");
+    error_write(32'h2, 32'h0, "ERROR after writing 2 with bit 1 alone set");
+
+    // hresetn during an ERROR response, with bits 0 and 1 set as well;
+    // refused writes presented while hresetn is low are ignored, and one
+    // at the first edge after it is refused as usual.
+    set_holds(8, 8, 0);
+    wait_until_steps(8, 4000, "fourth illegal and saturated sets");
+    check_counters("fourth illegal and saturated sets");
+    ro_refuse(ROWS, 32'hFFFF_FFFF, "refused write before hresetn");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h7, "ERROR before hresetn in the first ERROR cycle");
+    ro_reset_in_response(1);
+    ahb_write(CTRL, 32'h1);
+    ro_refuse(ID, 32'hFFFF_FFFF, "refused write before hresetn in the second ERROR cycle");
+    ro_reset_in_response(2);
+
+    @(negedge hclk);
+    hresetn = 1'b0;
+    ahb_address(1'b1, ID);
+    hwdata = 32'hFFFF_FFFF;
+    for (int i = 0; i < fabric_reset_cycles(); i++) begin
+      @(posedge hclk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("refused write presented during hresetn, cycle %0d: hreadyout %b hresp %b", i, hreadyout, hresp));
+    end
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_idle();
+    error_first_cycle("refused writes presented during hresetn");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after refused writes presented during hresetn");
+
+    fabric_reset_pulse();
+    ahb_address(1'b1, SETS);
+    hwdata = 32'h0;
+    @(posedge hclk);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0)
+      fail($sformatf("refused write at the first edge after hresetn: hreadyout %b hresp %b", hreadyout, hresp));
+    ro_cycle(1'b1, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b0, 1'b1, "refused write at the first edge after hresetn, first ERROR cycle", data);
+    ro_cycle(1'b1, 1'b0, ERROR, 32'hFFFF_FFFF, 1'b1, 1'b1, "refused write at the first edge after hresetn, second ERROR cycle", data);
+    ro_cycle(1'b0, 1'b0, ERROR, 32'h0, 1'b1, 1'b0, "ERROR read after the refused write at the first edge after hresetn", data);
+    if (data !== RO_WRITE_BIT)
+      fail($sformatf("ERROR reads %h after a refused write at the first edge after hresetn", data));
+    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after hresetn");
+    error_write(RO_WRITE_BIT, 32'h0, "ERROR after the clear after hresetn");
+    enable_tile();
+
+    // Random transfers while rows with illegal codes and saturated rows
+    // stream, so that snapshots set bits 0 and 1 at any edge
+    races_before = ro_write_races;
+    set_holds(-1, -1, 0);
+    ro_random(3000, refused);
+    note($sformatf("random transfers: %0d refused writes, %0d clears on the edge of a refused write",
+                   refused, ro_write_races - races_before));
+    if (refused == 0 || ro_write_races == races_before)
+      fail("random transfers: no refused write, or none on the edge of a clearing write");
+    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after random transfers");
+
+    wait_until_steps(schedule_length, 12000, "ro_write");
+    check_counters("ro_write");
+    ahb_write(ERROR, 32'h7);
+    wait_hclk(SNAPSHOT_WAIT);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
+    ro_registers(32'h1, "at the end");
+    note($sformatf("RO_WRITE: %0d reads of ERROR checked, %0d refused writes, %0d of them on the edge of a clearing write",
+                   ro_write_reads, ro_write_sets, ro_write_races));
+  endtask
+
+  // --------------------------------------------------------------------
   // Run control
   // --------------------------------------------------------------------
 
@@ -2310,6 +2926,7 @@
       "rows_carry":   test_rows_carry();
       "saturated":    test_saturated();
       "core_reset_reports": test_core_reset_reports();
+      "ro_write":     test_ro_write();
       default:        fail($sformatf("no test %s", test));
     endcase
     finish_run();
