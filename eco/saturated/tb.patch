# ----------------------------------------------------------------------
# tb.patch    ERROR.SATURATED run of the testbench
# ----------------------------------------------------------------------

--- a/tb/lgt_tb_pkg.sv
+++ b/tb/lgt_tb_pkg.sv
@@ -15,7 +15,7 @@
   localparam int GROUPS     = 64;
   localparam int BEATS      = 32;
   localparam int ENTRIES    = 41;
-  localparam int CASES      = 5;
+  localparam int CASES      = 6;
   localparam int MAX_SETS   = 64;
   localparam int MAX_ROWS   = 2048;
   localparam int MAX_STEPS  = 256;
@@ -39,7 +39,7 @@
   // Case data
   // --------------------------------------------------------------------
 
-  string case_names [CASES] = '{"base", "short", "burst", "illegal", "saturate"};
+  string case_names [CASES] = '{"base", "short", "burst", "illegal", "saturate", "overflow"};
   int case_first_set [CASES];
   int case_sets      [CASES];
   int case_illegal   [CASES];
@@ -318,6 +318,26 @@
     return word;
   endfunction
 
+  // A row is saturated when the sum of any token is above +32,767.
+  function automatic bit row_saturated(int set, logic [447:0] codes);
+    int total [TOKENS];
+    logic [6:0] code;
+    int value;
+
+    total = '{default: 0};
+    for (int g = 0; g < group_count; g++) begin
+      code = sanitized(code_of(codes, g));
+      for (int t = 0; t < token_count; t++) begin
+        value = table_entry(set, g, int'(code[5:0]), t);
+        total[t] += code[6] ? -value : value;
+      end
+    end
+    for (int t = 0; t < token_count; t++)
+      if (total[t] > 32767)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // Expected sums of the files against the model above
   function automatic void check_cases();
     build_tables();
--- a/tb/lgt_tile_tb.sv
+++ b/tb/lgt_tile_tb.sv
@@ -364,6 +364,10 @@
   int unsigned last_beat_edge = 0;
   int unsigned rows_in_set = 0;
 
+  // Saturated rows by the model, and the edge that accepted the latest
+  int unsigned saturated_accepted = 0;
+  realtime     saturated_accept_time = 0;
+
   // Rebuild times of the chunks whose weight source stayed valid from
   // beat 0 to the first row of the set
   int unsigned wc_idle_edge = 0;
@@ -479,6 +483,10 @@
       rows_in_set <= wc_last ? 0 : rows_in_set + 1;
       rows_count <= rows_count + 1;
       illegal_count_total <= illegal_count_total + illegal_count(wc_data);
+      if (!undefined_state && wc_step < steps_total && row_saturated(step_set(wc_step), wc_data)) begin
+        saturated_accepted <= saturated_accepted + 1;
+        saturated_accept_time <= $realtime;
+      end
       if (wc_last)
         sets_count <= sets_count + 1;
 
@@ -897,6 +905,9 @@
     schedule_add("illegal", 0, 3);
     schedule_add("base", 0, 1);
     schedule_add("illegal", 1, 1);
+
+    // ERROR is read with both bits, so these sets must not saturate.
+    expect_clean(0, schedule_length, "illegal");
     start_run();
     enable_tile();
     ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
@@ -1474,6 +1485,478 @@
   endtask
 
   // --------------------------------------------------------------------
+  // ERROR.SATURATED
+  // --------------------------------------------------------------------
+
+  localparam logic [31:0] ILLEGAL_CODE_BIT = 32'h1;
+  localparam logic [31:0] SATURATED_BIT    = 32'h2;
+
+  // A saturated row sets SATURATED at most 40 hclk cycles after its
+  // queue write, which is the seventh edge after the edge that accepts it.
+  localparam int REPORT_LIMIT      = 40;
+  localparam int QUEUE_WRITE_EDGES = 7;
+
+  // Rows of the overflow set with every token at -128, as
+  // tests/cases/gen_overflow.py lays them out
+  localparam int SINGLE_ROWS = 16;
+  localparam int CLEAN_ROWS  = 4;
+
+  int snapshot_round = 0;
+
+  // One hclk cycle of back-to-back transfers. The address phase given is
+  // taken at the next edge, and value is the write data of the transfer
+  // taken at the edge before. data is the read data of that earlier
+  // transfer, so a register as it stood after the edge before.
+  task automatic ahb_step(input bit active, input bit write, input logic [11:0] address,
+                          input logic [31:0] value, output logic [31:0] data);
+    @(negedge hclk);
+    hwdata = value;
+    if (active)
+      ahb_address(write, address);
+    else
+      ahb_idle();
+    @(posedge hclk);
+    data = hrdata;
+  endtask
+
+  // ERROR read in every cycle for the given number of cycles
+  task automatic error_watch(input int cycles, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    ahb_step(1'b1, 1'b0, ERROR, '0, data);
+    for (int i = 0; i < cycles; i++) begin
+      ahb_step(1'b1, 1'b0, ERROR, '0, data);
+      if (data !== expected) begin
+        fail($sformatf("%s: ERROR reads %h in cycle %0d of %0d, expected %h", what, data, i, cycles, expected));
+        break;
+      end
+    end
+    ahb_step(1'b0, 1'b0, ERROR, '0, data);
+  endtask
+
+  // Reads ROWS in every cycle until it changes, which marks the edge of a
+  // snapshot. The task returns just after the edge that follows it.
+  task automatic find_snapshot(input int limit, input string what, output logic [31:0] rows);
+    logic [31:0] previous;
+    ahb_step(1'b1, 1'b0, ROWS, '0, previous);
+    ahb_step(1'b1, 1'b0, ROWS, '0, previous);
+    for (int i = 0; i < limit; i++) begin
+      ahb_step(1'b1, 1'b0, ROWS, '0, rows);
+      if (rows !== previous)
+        return;
+      previous = rows;
+    end
+    fail($sformatf("%s: ROWS unchanged for %0d cycles", what, limit));
+  endtask
+
+  task automatic expect_clean(input int first_step, input int steps, input string what);
+    int count;
+    count = 0;
+    for (int n = first_step; n < first_step + steps; n++)
+      for (int r = set_first_row[step_set(n)]; r < set_first_row[step_set(n)] + step_rows(n); r++)
+        if (row_saturated(step_set(n), wc_mem[r][447:0]))
+          count++;
+    if (count != 0)
+      fail($sformatf("%s: the model finds %0d saturated rows in steps %0d to %0d", what, count, first_step, first_step + steps - 1));
+  endtask
+
+  // W1C of bit 1, and both bits apart
+  task automatic error_write(input logic [31:0] value, input logic [31:0] expected, input string what);
+    ahb_write(ERROR, value);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, expected, what);
+  endtask
+
+  // A single saturated row after an idle tile, with ERROR read in every
+  // cycle from its release until SATURATED is set
+  task automatic single_saturated_row(input int step, input int row, inout int report_min, inout int report_max);
+    logic [31:0] data;
+    int unsigned accepted_before;
+    realtime queue_write;
+    realtime set_edge;
+    int cycles;
+    bit seen;
+
+    accepted_before = saturated_accepted;
+    set_holds(step + 1, step, row + 1);
+    ahb_step(1'b1, 1'b0, ERROR, '0, data);
+    seen = 1'b0;
+    for (int i = 0; i < 400 && !seen; i++) begin
+      ahb_step(1'b1, 1'b0, ERROR, '0, data);
+      if (data === SATURATED_BIT) begin
+        seen = 1'b1;
+        set_edge = $realtime - hclk_period;
+        queue_write = saturated_accept_time + QUEUE_WRITE_EDGES * clk_period;
+        if (saturated_accepted == accepted_before || set_edge < queue_write)
+          fail($sformatf("single row %0d: SATURATED set before the queue write", row));
+        else begin
+          cycles = int'($floor((set_edge - queue_write) / hclk_period + 0.001)) + 1;
+          if (cycles > REPORT_LIMIT)
+            fail($sformatf("single row %0d: SATURATED set %0d hclk cycles after the queue write", row, cycles));
+          if (report_min == 0 || cycles < report_min)
+            report_min = cycles;
+          if (cycles > report_max)
+            report_max = cycles;
+        end
+      end
+      else if (data !== '0)
+        fail($sformatf("single row %0d: ERROR reads %h", row, data));
+    end
+    ahb_step(1'b0, 1'b0, ERROR, '0, data);
+    if (!seen)
+      fail($sformatf("single row %0d: SATURATED never set", row));
+    error_write(SATURATED_BIT, 32'h0, $sformatf("single row %0d: ERROR after the clear", row));
+  endtask
+
+  // A clearing write whose data phase ends k edges after a snapshot seen
+  // on ROWS. ERROR is read in the next cycle, so it shows whether a
+  // snapshot set the bit at the edge of the write. ROWS is read two
+  // edges before and one edge after it.
+  task automatic clear_attempt(input int k, output bit hit);
+    logic [31:0] data;
+    logic [31:0] rows_before;
+    logic [31:0] rows_after;
+    logic [31:0] error;
+
+    find_snapshot(4 * snapshot_round, "clearing write", data);
+    for (int i = 0; i < k - 3; i++)
+      ahb_step(1'b1, 1'b0, ROWS, '0, data);
+    ahb_step(1'b1, 1'b1, ERROR, '0, rows_before);
+    ahb_step(1'b1, 1'b0, ERROR, SATURATED_BIT, data);
+    ahb_step(1'b1, 1'b0, ROWS, '0, error);
+    ahb_step(1'b0, 1'b0, ROWS, '0, rows_after);
+    hit = error[1];
+    if ((error & ~SATURATED_BIT) !== '0)
+      fail($sformatf("clearing write at offset %0d: ERROR reads %h", k, error));
+    if (hit && rows_before === rows_after)
+      fail($sformatf("clearing write at offset %0d: SATURATED set with no snapshot near the write", k));
+  endtask
+
+  // A core reset swept over a snapshot round, with ERROR read in every
+  // cycle from before rst_n falls until well after it rises
+  task automatic core_reset_watch(input int offset, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    bit pulse_done;
+    int after;
+
+    find_snapshot(200, what, data);
+    pulse_done = 1'b0;
+    fork
+      begin
+        after = 0;
+        ahb_step(1'b1, 1'b0, ERROR, '0, data);
+        while (after < 8) begin
+          ahb_step(1'b1, 1'b0, ERROR, '0, data);
+          if (data !== expected)
+            fail($sformatf("%s, offset %0d: ERROR reads %h, expected %h, rst_n %b", what, offset, data, expected, rst_n));
+          if (pulse_done)
+            after++;
+        end
+        ahb_step(1'b0, 1'b0, ERROR, '0, data);
+      end
+      begin
+        wait_hclk(offset);
+        core_reset_pulse(0.3);
+        pulse_done = 1'b1;
+      end
+    join
+  endtask
+
+  // ERROR read in the first cycle after hresetn, called at the falling
+  // edge at which it rose
+  task automatic error_first_cycle(input string what);
+    logic [31:0] data;
+    ahb_step(1'b1, 1'b0, ERROR, '0, data);
+    ahb_step(1'b1, 1'b0, ERROR, '0, data);
+    if (data !== 32'h0 || hresp !== 1'b0)
+      fail($sformatf("%s: ERROR reads %h in the first cycle after hresetn", what, data));
+  endtask
+
+  // Snapshot rounds, measured as the cycles between changes of ROWS while
+  // rows are accepted in every cycle
+  task automatic measure_round();
+    logic [31:0] data;
+    logic [31:0] last_rows;
+    int rounds [$];
+    int previous;
+    string text;
+
+    previous = -1;
+    ahb_step(1'b1, 1'b0, ROWS, '0, data);
+    ahb_step(1'b1, 1'b0, ROWS, '0, data);
+    last_rows = data;
+    for (int i = 0; i < 60; i++) begin
+      ahb_step(1'b1, 1'b0, ROWS, '0, data);
+      if (data !== last_rows) begin
+        if (previous >= 0)
+          rounds.push_back(i - previous);
+        previous = i;
+      end
+      last_rows = data;
+    end
+    ahb_step(1'b0, 1'b0, ROWS, '0, data);
+    snapshot_round = 0;
+    foreach (rounds[i])
+      if (rounds[i] > snapshot_round)
+        snapshot_round = rounds[i];
+    text = "";
+    foreach (rounds[i])
+      text = {text, $sformatf(" %0d", rounds[i])};
+    note($sformatf("snapshot rounds on ROWS:%s hclk cycles", text));
+    if (snapshot_round < 4 || snapshot_round > REPORT_LIMIT) begin
+      fail($sformatf("snapshot round of %0d hclk cycles", snapshot_round));
+      snapshot_round = 12;
+    end
+  endtask
+
+  function automatic int snapshot_round_clk();
+    return int'(snapshot_round * hclk_period / clk_period) + 1;
+  endfunction
+
+  // A core reset one to a round of clk cycles after the queue write of a
+  // single saturated row. A flag that the core noted but had not yet
+  // captured is lost, and a capture made before the reset is reported
+  // before rst_n rises, so ERROR must not change after the reset ends.
+  // The weight source waits at row 0 after the restart.
+  task automatic reset_after_saturated_row(input int step, input int row, input int delay, inout int lost);
+    logic [31:0] data;
+    logic [31:0] first;
+    int unsigned accepted_before;
+    int waited;
+
+    accepted_before = saturated_accepted;
+    set_holds(step + 1, step, row + 1);
+    waited = 0;
+    while (saturated_accepted == accepted_before && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (saturated_accepted == accepted_before)
+      fail($sformatf("reset after a saturated row: row %0d not accepted", row));
+    wait_clk(QUEUE_WRITE_EDGES - 1 + delay);
+    core_reset_assert(0.5);
+    set_holds(step + 1, step, 0);
+    core_reset_release();
+
+    ahb_step(1'b1, 1'b0, ERROR, '0, data);
+    ahb_step(1'b1, 1'b0, ERROR, '0, first);
+    for (int i = 0; i < SNAPSHOT_WAIT; i++) begin
+      ahb_step(1'b1, 1'b0, ERROR, '0, data);
+      if (data !== first) begin
+        fail($sformatf("reset %0d clk cycles after a saturated row: ERROR reads %h after the reset, then %h",
+                       delay + 1, first, data));
+        break;
+      end
+    end
+    ahb_step(1'b0, 1'b0, ERROR, '0, data);
+    if (first === 32'h0)
+      lost++;
+    else if (first === SATURATED_BIT)
+      error_write(SATURATED_BIT, 32'h0, "ERROR after the clear of a reported row");
+    else
+      fail($sformatf("reset after a saturated row: ERROR reads %h", first));
+  endtask
+
+  task automatic test_saturated();
+    localparam int FLOOD = 14;
+    localparam int LATE  = 20;
+    logic [31:0] data;
+    int waited;
+    int report_min;
+    int report_max;
+    int attempts;
+    int hits;
+    bit hit;
+    int lost;
+    string offsets;
+
+    schedule_add("saturate", 0, 2);
+    schedule_add("illegal", 1, 1);
+    schedule_add("saturate", 0, 2);
+    schedule_add("illegal", 1, 1);
+    schedule_add("base", 0, 1);
+    schedule_add("short", 1, 1);
+    schedule_add("overflow", 0, 7);
+    schedule_add("base", 1, 5);
+    schedule_add("saturate", 0, 1);
+    schedule_add("base", 0, 2);
+    schedule_add("saturate", 0, 1);
+    schedule_add("base", 2, 2);
+    expect_clean(2, 1, "illegal set");
+    expect_clean(5, 3, "clean sets");
+    expect_clean(FLOOD + 1, LATE - FLOOD - 1, "sets of the core resets");
+    expect_clean(LATE + 1, 2, "sets of the first pair of resets");
+    expect_clean(LATE + 4, 2, "sets of the second pair of resets");
+    start_run();
+    enable_tile();
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
+
+    // Saturated rows set bit 1 alone, and writes of 0 or bit 0 keep it.
+    set_holds(2, 2, 0);
+    run_schedule(1, 1, 1);
+    wait_until_steps(2, 4000, "saturated rows");
+    check_counters("saturated rows");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT, "ERROR after saturated rows");
+    error_write(32'h0, SATURATED_BIT, "ERROR after writing 0");
+    error_write(32'h1, SATURATED_BIT, "ERROR after writing 1");
+    error_write(32'hFFFF_FFFD, SATURATED_BIT, "ERROR after writing FFFFFFFD");
+    ahb_write(CTRL, 32'h3);
+    ahb_write(ROWS, 32'hFFFF_FFFF);
+    ahb_expect_error(1'b1, 12'h028);
+    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after writing 3");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT, "ERROR after writes to CTRL, ROWS and 028");
+    error_write(32'h2, 32'h0, "ERROR after writing 2");
+    wait_hclk(SNAPSHOT_WAIT);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR a while after the clear");
+
+    // Both bits, set and cleared apart
+    set_holds(3, 3, 0);
+    wait_until_steps(3, 4000, "illegal set");
+    check_counters("illegal set");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, ILLEGAL_CODE_BIT, "ERROR after illegal codes alone");
+    set_holds(4, 4, 0);
+    wait_until_steps(4, 4000, "saturated rows after illegal codes");
+    check_counters("saturated rows after illegal codes");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h3, "ERROR after illegal codes and saturated rows");
+    error_write(32'h2, ILLEGAL_CODE_BIT, "ERROR after writing 2 with both bits set");
+    error_write(32'h1, 32'h0, "ERROR after writing 1 with bit 0 set");
+    set_holds(6, 6, 0);
+    wait_until_steps(6, 4000, "saturated rows and illegal codes");
+    check_counters("saturated rows and illegal codes");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h3, "ERROR after saturated rows and illegal codes");
+    error_write(32'h1, SATURATED_BIT, "ERROR after writing 1 with both bits set");
+    error_write(32'h3, 32'h0, "ERROR after writing 3");
+
+    // A clean stream, during which the snapshot round is measured
+    set_holds(8, 8, 0);
+    waited = 0;
+    while (!(wc_step == 6 && wc_row > 0)) begin
+      @(posedge clk);
+      if (++waited == 4000) break;
+    end
+    measure_round();
+    wait_until_steps(8, 4000, "clean sets");
+    check_counters("clean sets");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clean sets");
+
+    // One saturated token at a time
+    for (int t = 0; t < TOKENS; t++) begin
+      set_holds(9 + t, 9 + t, 0);
+      wait_until_steps(9 + t, 4000, $sformatf("token %0d saturated", t));
+      check_counters($sformatf("token %0d saturated", t));
+      ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT, $sformatf("ERROR after token %0d saturated", t));
+      error_write(32'h2, 32'h0, $sformatf("ERROR after the clear of token %0d", t));
+    end
+
+    // Single saturated rows, each released a clk cycle later against the
+    // report of the one before, so that the queue writes meet every phase
+    // of a snapshot round.
+    set_holds(FLOOD + 1, FLOOD, 0);
+    wait_clk(BEATS + BUILD_EDGES + 10);
+    report_min = 0;
+    report_max = 0;
+    for (int i = 0; i < SINGLE_ROWS; i++) begin
+      wait_clk(i);
+      single_saturated_row(FLOOD, i, report_min, report_max);
+    end
+    note($sformatf("SATURATED set %0d to %0d hclk cycles after the queue write of %0d single rows",
+                   report_min, report_max, SINGLE_ROWS));
+
+    // The E6 sums of the last row saturate, with no row behind it.
+    error_watch(3 * SNAPSHOT_WAIT, 32'h0, "idle after a saturated row");
+    set_holds(FLOOD + 1, FLOOD, SINGLE_ROWS + CLEAN_ROWS);
+    error_watch(2 * SNAPSHOT_WAIT, 32'h0, "clean rows after a saturated row");
+
+    // A core reset from one to about a round of clk cycles after the
+    // queue write of a single saturated row
+    lost = 0;
+    for (int delay = 0; delay < snapshot_round_clk() + 2; delay++)
+      reset_after_saturated_row(FLOOD, delay == 0 ? SINGLE_ROWS + CLEAN_ROWS : 0, delay, lost);
+    note($sformatf("core reset after a saturated row: flag lost in %0d of %0d resets", lost, snapshot_round_clk() + 2));
+
+    // Saturated rows in every cycle, so that every snapshot sets the bit.
+    // The round is measured on ROWS, and clearing writes are then placed
+    // at every offset of a round from a snapshot.
+    set_holds(FLOOD + 1, FLOOD + 1, 0);
+    wait_clk(10);
+
+    attempts = 0;
+    hits = 0;
+    offsets = "";
+    for (int pass = 0; pass < 2; pass++)
+      for (int k = 3; k <= snapshot_round + 1; k++) begin
+        clear_attempt(k, hit);
+        attempts++;
+        if (hit) begin
+          hits++;
+          offsets = {offsets, $sformatf(" %0d", k)};
+        end
+      end
+    if (wc_step != FLOOD)
+      fail("saturated stream ended before the last clearing write");
+    note($sformatf("%0d clearing writes, %0d at the edge of a snapshot that set SATURATED, offsets%s",
+                   attempts, hits, offsets));
+    if (hits == 0)
+      fail("no clearing write met a snapshot that set SATURATED");
+    set_holds(LATE, LATE, 0);
+    wait_until_steps(FLOOD + 1, 4000, "saturated stream");
+    wait_hclk(SNAPSHOT_WAIT);
+    ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT, "ERROR after the saturated stream");
+
+    // Core reset alone: ERROR stays as it was, set and then clear.
+    for (int k = 0; k < snapshot_round; k++)
+      core_reset_watch(k, SATURATED_BIT, "core reset with SATURATED set");
+
+    // Fabric reset alone
+    find_snapshot(200, "fabric reset", data);
+    wait_hclk(snapshot_round / 2);
+    fabric_reset_pulse();
+    error_first_cycle("fabric reset with SATURATED set");
+    error_watch(SNAPSHOT_WAIT, 32'h0, "after the fabric reset");
+    enable_tile();
+
+    for (int k = 0; k < snapshot_round; k++)
+      core_reset_watch(k, 32'h0, "core reset with SATURATED clear");
+
+    // Both resets, each order, after a saturated set
+    for (int order = 0; order < 2; order++) begin
+      set_holds(LATE + 3 + 3 * order, LATE + 3 + 3 * order, 0);
+      wait_until_steps(LATE + 1 + 3 * order, 6000, "saturated set before both resets");
+      wait_hclk(SNAPSHOT_WAIT);
+      ahb_expect(ERROR, 32'hFFFF_FFFF, SATURATED_BIT, "ERROR before both resets");
+      find_snapshot(200, "both resets", data);
+      wait_hclk(2 + 3 * order);
+      fork
+        begin
+          if (order == 1)
+            wait_hclk(6);
+          core_reset_assert(0.4);
+          core_reset_release();
+        end
+        begin
+          @(negedge hclk);
+          hresetn = 1'b0;
+          ahb_idle();
+          wait_hclk(fabric_reset_cycles());
+          if (order == 0) begin
+            wait (rst_n === 1'b1);
+            wait_clk(3);
+          end
+          @(negedge hclk);
+          hresetn = 1'b1;
+          error_first_cycle($sformatf("both resets, %s first", order == 0 ? "rst_n" : "hresetn"));
+          error_watch(24, 32'h0, "after both resets");
+        end
+      join
+      error_watch(SNAPSHOT_WAIT, 32'h0, "a while after both resets");
+      enable_tile();
+    end
+    set_holds(-1, -1, 0);
+
+    wait_until_steps(schedule_length, 12000, "saturated");
+    check_counters("saturated");
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
+  endtask
+
+  // --------------------------------------------------------------------
   // Run control
   // --------------------------------------------------------------------
 
@@ -1570,6 +2053,7 @@
       "ahb":          test_ahb();
       "scan_enable":  test_scan_enable();
       "rows_carry":   test_rows_carry();
+      "saturated":    test_saturated();
       default:        fail($sformatf("no test %s", test));
     endcase
     finish_run();
