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
@@ -364,6 +364,13 @@
   int unsigned last_beat_edge = 0;
   int unsigned rows_in_set = 0;
 
+  // Saturated rows by the model, rows with illegal codes, and the edges
+  // that accepted the latest of each
+  int unsigned saturated_accepted = 0;
+  realtime     saturated_accept_time = 0;
+  int unsigned illegal_accepted = 0;
+  realtime     illegal_accept_time = 0;
+
   // Rebuild times of the chunks whose weight source stayed valid from
   // beat 0 to the first row of the set
   int unsigned wc_idle_edge = 0;
@@ -479,6 +486,14 @@
       rows_in_set <= wc_last ? 0 : rows_in_set + 1;
       rows_count <= rows_count + 1;
       illegal_count_total <= illegal_count_total + illegal_count(wc_data);
+      if (!undefined_state && wc_step < steps_total && row_saturated(step_set(wc_step), wc_data)) begin
+        saturated_accepted <= saturated_accepted + 1;
+        saturated_accept_time <= $realtime;
+      end
+      if (!undefined_state && illegal_count(wc_data) != 0) begin
+        illegal_accepted <= illegal_accepted + 1;
+        illegal_accept_time <= $realtime;
+      end
       if (wc_last)
         sets_count <= sets_count + 1;
 
@@ -897,6 +912,9 @@
     schedule_add("illegal", 0, 3);
     schedule_add("base", 0, 1);
     schedule_add("illegal", 1, 1);
+
+    // ERROR is read with both bits, so these sets must not saturate.
+    expect_clean(0, schedule_length, "illegal");
     start_run();
     enable_tile();
     ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
@@ -1474,6 +1492,726 @@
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
+  // ERROR read in every cycle until SNAPSHOT_WAIT cycles after rst_n next
+  // rises, when it must read expected. Bits of expected may be set, each
+  // after its event since events_from, and none is cleared. report is the
+  // hclk edge after the rise at which ERROR took the value expected, 0 if
+  // it did so before the rise and -1 if never.
+  task automatic error_over_core_reset(input logic [31:0] expected, input realtime events_from, input string what,
+                                       output int report, output logic [31:0] at_fall);
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic [31:0] raised;
+    realtime set_edge;
+    bit broken;
+    int low;
+    int high;
+    int waited;
+
+    report = -1;
+    at_fall = 'x;
+    broken = 1'b0;
+    low = 0;
+    high = 0;
+    waited = 0;
+    ahb_step(1'b1, 1'b0, ERROR, '0, data);
+    ahb_step(1'b1, 1'b0, ERROR, '0, previous);
+    while (high <= SNAPSHOT_WAIT && !broken) begin
+      ahb_step(1'b1, 1'b0, ERROR, '0, data);
+      if (rst_n === 1'b0) begin
+        if (low == 0)
+          at_fall = data;
+        low++;
+      end
+      else if (low > 0)
+        high++;
+      else if (++waited == 8000) begin
+        fail($sformatf("%s: rst_n did not fall", what));
+        break;
+      end
+
+      // The data shows ERROR as the edge before left it.
+      set_edge = $realtime - hclk_period;
+      raised = data & ~previous;
+      if ($isunknown(data) || (data & ~expected) !== '0 || (previous & ~data) !== '0) begin
+        fail($sformatf("%s: ERROR reads %h after %h, rst_n %b, expected bits of %h set and none cleared",
+                       what, data, previous, rst_n, expected));
+        broken = 1'b1;
+      end
+      else if (raised[0] && (illegal_accepted == 0 || illegal_accept_time < events_from || set_edge < illegal_accept_time)) begin
+        fail($sformatf("%s: ILLEGAL_CODE set with no illegal code accepted before", what));
+        broken = 1'b1;
+      end
+      else if (raised[1] && (saturated_accepted == 0 || saturated_accept_time < events_from ||
+                             set_edge < saturated_accept_time + QUEUE_WRITE_EDGES * clk_period)) begin
+        fail($sformatf("%s: SATURATED set with no saturated row written before", what));
+        broken = 1'b1;
+      end
+      if (report < 0 && data === expected)
+        report = high > 1 ? high - 1 : 0;
+      previous = data;
+    end
+    ahb_step(1'b0, 1'b0, ERROR, '0, data);
+    if (!broken && previous !== expected)
+      fail($sformatf("%s: ERROR reads %h %0d hclk cycles after rst_n rose, expected %h", what, previous, high - 1, expected));
+  endtask
+
+  // Reports of a series of core resets
+  typedef struct {
+    int count;
+    int low;
+    int high;
+    int after_rise;
+    int missed;
+    int unread [2];
+    string list;
+  } report_stats_t;
+
+  function automatic void report_clear(ref report_stats_t stats);
+    stats = '{count: 0, low: -1, high: -1, after_rise: 0, missed: 0, unread: '{0, 0}, list: ""};
+  endfunction
+
+  function automatic void report_add(ref report_stats_t stats, input int report, input logic [31:0] at_fall,
+                                     input logic [31:0] expected);
+    stats.count++;
+    stats.list = {stats.list, $sformatf(" %0d", report)};
+    if (report < 0 || report > SNAPSHOT_WAIT)
+      stats.missed++;
+    if (report > 0)
+      stats.after_rise++;
+    if (report >= 0 && (stats.low < 0 || report < stats.low))
+      stats.low = report;
+    if (report > stats.high)
+      stats.high = report;
+    for (int b = 0; b < 2; b++)
+      if (expected[b] && at_fall[b] !== 1'b1)
+        stats.unread[b]++;
+  endfunction
+
+  // A core reset one to a round of clk cycles after the queue write of a
+  // single saturated row. The flag is never lost. SATURATED may be read
+  // before rst_n falls, or later, within SNAPSHOT_WAIT cycles of its rise.
+  // The weight source waits at row 0 after the restart.
+  task automatic reset_after_saturated_row(input int step, input int row, input int delay, ref report_stats_t stats);
+    int unsigned accepted_before;
+    realtime events_from;
+    logic [31:0] at_fall;
+    int report;
+    int waited;
+
+    events_from = $realtime;
+    accepted_before = saturated_accepted;
+    set_holds(step + 1, step, row + 1);
+    fork
+      error_over_core_reset(SATURATED_BIT, events_from,
+                            $sformatf("reset %0d clk cycles after a saturated row", delay + 1), report, at_fall);
+      begin
+        waited = 0;
+        while (saturated_accepted == accepted_before && waited < 2000) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (saturated_accepted == accepted_before)
+          fail($sformatf("reset after a saturated row: row %0d not accepted", row));
+        wait_clk(QUEUE_WRITE_EDGES - 1 + delay);
+        core_reset_assert(0.5);
+        set_holds(step + 1, step, 0);
+        core_reset_release();
+      end
+    join
+    report_add(stats, report, at_fall, SATURATED_BIT);
+    error_write(SATURATED_BIT, 32'h0, "ERROR after the clear of a reported row");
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
+    report_stats_t stats;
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
+    report_clear(stats);
+    for (int delay = 0; delay < snapshot_round_clk() + 2; delay++)
+      reset_after_saturated_row(FLOOD, delay == 0 ? SINGLE_ROWS + CLEAN_ROWS : 0, delay, stats);
+    note($sformatf("core reset after a saturated row: SATURATED read by hclk cycle %0d to %0d after rst_n rose (0 before the rise) in %0d resets, unread at the fall of rst_n in %0d, read after the rise in %0d",
+                   stats.low, stats.high, stats.count, stats.unread[1], stats.after_rise));
+    if (stats.unread[1] == 0)
+      fail("no core reset met a saturated row not yet reported");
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
+
+    // The sign-off takes twelve runs at most, so this run carries the
+    // sweeps of core_reset_reports as well.
+    core_reset_sweeps();
+  endtask
+
+  // --------------------------------------------------------------------
+  // Error flags over a core reset
+  // --------------------------------------------------------------------
+
+  localparam int REPORT_RESETS = 48;
+
+  // Chunk with every activation of token 2 at -128 and the others random,
+  // and a set of two rows, placed after the loaded cases. Every code of
+  // row 0 is 68 (index 40, negative), so token 2 sums to +32,768 and is
+  // sent as +32,767. Row 1 is legal but for code 5, which is 7F (index 63).
+  function automatic int add_report_set();
+    logic [383:0] beat;
+    logic [447:0] codes;
+    logic [6:0] code;
+    int set;
+    int row;
+
+    set = loaded_sets;
+    row = loaded_rows;
+    if (set >= MAX_SETS || row + 2 > MAX_ROWS) begin
+      fail("no room for the set of the core reset run");
+      return 0;
+    end
+
+    for (int b = 0; b < BEATS; b++) begin
+      for (int t = 0; t < TOKENS; t++)
+        for (int e = 0; e < 8; e++)
+          beat[64 * t + 8 * e +: 8] = (t == 2) ? 8'h80 : 8'(next_random(sequence_random));
+      act_mem[set * BEATS + b] = beat;
+    end
+
+    for (int g = 0; g < GROUPS; g++)
+      codes[7 * g +: 7] = 7'h68;
+    wc_mem[row] = {4'b0000, codes};
+    for (int g = 0; g < GROUPS; g++) begin
+      code = 7'(next_random(sequence_random) % ENTRIES);
+      code[6] = next_random(sequence_random) % 2;
+      codes[7 * g +: 7] = (g == 5) ? 7'h7F : code;
+    end
+    wc_mem[row + 1] = {4'b0001, codes};
+
+    set_first_row[set] = row;
+    set_rows[set] = 2;
+    loaded_sets++;
+    loaded_rows += 2;
+    build_tables();
+    ps_mem[row] = {4'b0000, row_sums(set, wc_mem[row][447:0])};
+    ps_mem[row + 1] = {4'b0001, row_sums(set, wc_mem[row + 1][447:0])};
+
+    if (!row_saturated(set, wc_mem[row][447:0]) || ps_mem[row][47:32] !== 16'h7FFF)
+      fail($sformatf("core reset set: row 0 gives %h, token 2 not saturated", ps_mem[row][95:0]));
+    if (row_saturated(set, wc_mem[row + 1][447:0]) || illegal_count(wc_mem[row][447:0]) != 0 ||
+        illegal_count(wc_mem[row + 1][447:0]) != 1)
+      fail("core reset set: row 1 saturated, or illegal codes other than code 5 of row 1");
+    return set;
+  endfunction
+
+  // One step of the set above, whose ps_last is taken at edge T, and rst_n
+  // alone falling half a cycle after edge T + delay. The fabric reset
+  // restarts the snapshot handshake, so offset alone sets the place of T
+  // in the snapshot round.
+  task automatic report_over_core_reset(input int step, input int offset, input int delay, ref report_stats_t stats);
+    realtime events_from;
+    logic [31:0] at_fall;
+    string what;
+    int report;
+    int waited;
+
+    what = $sformatf("core reset %0d clk edges after ps_last, set released at offset %0d", delay, offset);
+    fabric_reset_pulse();
+    ahb_first_cycle(32'h1, {what, ", fabric reset before the set"});
+    error_write(32'h7, 32'h0, {what, ": ERROR after writing 7"});
+    events_from = $realtime;
+    wait_hclk(offset);
+    set_holds(step + 1, step + 1, 0);
+    fork
+      error_over_core_reset(32'h3, events_from, what, report, at_fall);
+      begin
+        waited = 0;
+        do begin
+          @(negedge clk);
+          waited++;
+        end while (!(sink_step == step && sink_row == step_rows(step) - 1 && ps_valid === 1'b1 &&
+                     ps_ready === 1'b1 && ps_last === 1'b1) && waited < 4000);
+        if (waited == 4000)
+          fail($sformatf("%s: ps_last not presented", what));
+        wait_clk(delay);
+        core_reset_pulse(0.5);
+        if (sink_step != step + 1)
+          fail($sformatf("%s: set %0d not received before the reset", what, step));
+      end
+    join
+    report_add(stats, report, at_fall, 32'h3);
+  endtask
+
+  function automatic string report_text(input report_stats_t stats);
+    return $sformatf("ERROR 3 by hclk cycle %0d to %0d after rst_n rose (0 before the rise) in %0d resets, ILLEGAL_CODE unread at the fall of rst_n in %0d, SATURATED in %0d, ERROR 3 after the rise in %0d",
+                     stats.low, stats.high, stats.count, stats.unread[0], stats.unread[1], stats.after_rise);
+  endfunction
+
+  // The sweeps run on steps added to the schedule, from an enabled tile
+  // that has taken every step before them.
+  task automatic core_reset_sweeps();
+    localparam int OFFSETS       = 8;
+    localparam int OFFSET_DELAYS = 13;
+    report_stats_t sweep;
+    report_stats_t shifted;
+    int set;
+    int step;
+
+    set = add_report_set();
+    step = schedule_length;
+    for (int i = 0; i < REPORT_RESETS + (OFFSETS - 1) * OFFSET_DELAYS; i++)
+      if (schedule_length < MAX_STEPS) begin
+        schedule[schedule_length] = set;
+        schedule_length++;
+      end
+    set_holds(step, step, 0);
+    run_schedule(1, 1, 1);
+
+    // Every delay to four rounds after ps_last
+    report_clear(sweep);
+    for (int delay = 0; delay < REPORT_RESETS; delay++)
+      report_over_core_reset(step++, 0, delay, sweep);
+    note($sformatf("ERROR 3 by hclk cycle after rst_n rose, by delay after ps_last:%s", sweep.list));
+    note($sformatf("core reset 0 to %0d clk edges after ps_last: %s", REPORT_RESETS - 1, report_text(sweep)));
+
+    // The set released one to seven hclk cycles later, which moves the
+    // events against the round, with the delays of about a round
+    report_clear(shifted);
+    for (int offset = 1; offset < OFFSETS; offset++)
+      for (int delay = 0; delay < OFFSET_DELAYS; delay++)
+        report_over_core_reset(step++, offset, delay, shifted);
+    note($sformatf("core reset 0 to %0d clk edges after ps_last, set released 1 to %0d hclk cycles later: %s",
+                   OFFSET_DELAYS - 1, OFFSETS - 1, report_text(shifted)));
+
+    if (sweep.missed + shifted.missed != 0)
+      fail($sformatf("%0d of %0d core resets left ERROR short of 3 for %0d hclk cycles after rst_n rose",
+                     sweep.missed + shifted.missed, sweep.count + shifted.count, SNAPSHOT_WAIT));
+    if (shifted.unread[0] == 0 || shifted.unread[1] == 0)
+      fail("no core reset met an illegal code or a saturated row not yet reported");
+
+    set_holds(-1, -1, 0);
+    wait_until_steps(schedule_length, 4000, "core reset sweeps");
+    error_write(32'h7, 32'h0, "ERROR after the core reset sweeps");
+  endtask
+
+  task automatic test_core_reset_reports();
+    start_run();
+    enable_tile();
+    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
+    core_reset_sweeps();
+  endtask
+
+  // --------------------------------------------------------------------
   // Run control
   // --------------------------------------------------------------------
 
@@ -1570,6 +2308,8 @@
       "ahb":          test_ahb();
       "scan_enable":  test_scan_enable();
       "rows_carry":   test_rows_carry();
+      "saturated":    test_saturated();
+      "core_reset_reports": test_core_reset_reports();
       default:        fail($sformatf("no test %s", test));
     endcase
     finish_run();
