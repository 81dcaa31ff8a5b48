// ----------------------------------------------------------------------
// lgt_tile_tb.sv    Self-checking testbench of the tile
// ----------------------------------------------------------------------

module lgt_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lgt_tb_pkg::*;

  // --------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] ERROR   = 12'h008;
  localparam logic [11:0] ROWS    = 12'h00C;
  localparam logic [11:0] SETS    = 12'h010;
  localparam logic [11:0] CHUNKS  = 12'h014;
  localparam logic [11:0] ILLEGAL = 12'h018;
  localparam logic [11:0] ID      = 12'h01C;

  localparam int ENABLE_SEEN    = 0;
  localparam int CORE_RESET     = 1;
  localparam int IDLE           = 2;
  localparam int SNAPSHOT_VALID = 3;

  // A snapshot is at most 40 hclk cycles old.
  localparam int SNAPSHOT_WAIT = 60;

  // Enable reaches the core through two clk flops.
  localparam int ENABLE_EDGES = 4;

  // Rebuild limit, beat 0 of a chunk to the first row of its set
  localparam int REBUILD_LIMIT = 96;

  // --------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b0;

  logic         wc_valid = 1'b0;
  logic         wc_ready;
  logic [447:0] wc_data  = '0;
  logic         wc_last  = 1'b0;

  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [383:0] act_data  = '0;

  logic         ps_valid;
  logic         ps_ready = 1'b0;
  logic [95:0]  ps_data;
  logic         ps_last;

  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         hready_hold = 1'b0;

  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  assign hready = hreadyout & ~hready_hold;

  lgt_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .wc_valid  (wc_valid),
    .wc_ready  (wc_ready),
    .wc_data   (wc_data),
    .wc_last   (wc_last),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .ps_valid  (ps_valid),
    .ps_ready  (ps_ready),
    .ps_data   (ps_data),
    .ps_last   (ps_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real clk_period  = 0.6667;
  real hclk_period = 1.0;
  real hclk_phase;
  int  seed = 1;
  string test = "workload";


  // --------------------------------------------------------------------
  // Stream controls
  // --------------------------------------------------------------------

  // Modes: 0 idle, 1 every cycle, 2 random
  int act_mode = 0;
  int wc_mode  = 0;
  int ps_mode  = 1;
  int act_percent = 70;
  int wc_percent  = 70;
  int ps_percent  = 60;
  int steps_total = 0;

  // Positions that a source does not pass; -1 for none
  int act_hold_step = -1;
  int wc_hold_step  = -1;
  int wc_hold_row   = 0;

  bit no_transfer = 1'b0;

  // Positions of the sources and the accumulator model
  int act_step  = 0;
  int act_beat  = 0;
  int wc_step   = 0;
  int wc_row    = 0;
  int sink_step = 0;
  int sink_row  = 0;

  // Steps at which the sources last restarted after a core reset
  int act_restart = 0;
  int wc_restart  = 0;

  // Rows accepted and rows received since the start
  int unsigned accepted  = 0;
  int unsigned delivered = 0;
  int unsigned accept_edge [RING];

  // Edges since rst_n fell or rose
  int low_edges  = 0;
  int high_edges = 0;

  int unsigned act_random;
  int unsigned wc_random;
  int unsigned sink_random;
  int unsigned sequence_random;

  // --------------------------------------------------------------------
  // Activation source
  // --------------------------------------------------------------------

  bit act_was_reset = 1'b1;

  always @(posedge clk) begin
    int step;
    int beat;
    bit valid;

    step = act_step;
    beat = act_beat;
    valid = act_valid;

    if (!rst_n)
      act_was_reset = 1'b1;
    else if (act_was_reset) begin
      act_was_reset = 1'b0;
      step = sink_step;
      beat = 0;
      valid = 1'b0;
      act_restart <= step;
    end
    else if (act_valid && act_ready) begin
      valid = 1'b0;
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        step++;
      end
    end

    if (!valid)
      valid = step < steps_total && !(step == act_hold_step && beat == 0) &&
              (act_mode == 1 || (act_mode == 2 && chance(act_random, act_percent)));

    act_step <= step;
    act_beat <= beat;
    act_valid <= valid;
    if (step < steps_total)
      act_data <= act_mem[step_set(step) * BEATS + beat];
  end

  // --------------------------------------------------------------------
  // Weight-code source
  // --------------------------------------------------------------------

  bit wc_was_reset = 1'b1;

  always @(posedge clk) begin
    int step;
    int row;
    bit valid;
    logic [451:0] word;

    step = wc_step;
    row = wc_row;
    valid = wc_valid;

    if (!rst_n)
      wc_was_reset = 1'b1;
    else if (wc_was_reset) begin
      wc_was_reset = 1'b0;
      step = sink_step;
      row = 0;
      valid = 1'b0;
      wc_restart <= step;
    end
    else if (wc_valid && wc_ready) begin
      valid = 1'b0;
      row++;
      if (row == step_rows(step)) begin
        row = 0;
        step++;
      end
    end

    if (!valid)
      valid = step < steps_total && !(step == wc_hold_step && row == wc_hold_row) &&
              (wc_mode == 1 || (wc_mode == 2 && chance(wc_random, wc_percent)));

    wc_step <= step;
    wc_row <= row;
    wc_valid <= valid;
    if (step < steps_total) begin
      word = wc_mem[set_first_row[step_set(step)] + row];
      wc_data <= word[447:0];
      wc_last <= word[448];
    end
  end

  // --------------------------------------------------------------------
  // Accumulator model
  // --------------------------------------------------------------------

  bit sink_was_reset = 1'b1;
  bit powered_up = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b1)
      powered_up <= 1'b1;

  int unsigned head_seen = 0;
  bit head_timed = 1'b0;
  int latency_max = 0;
  bit ps_held = 1'b0;
  logic [96:0] ps_held_word;

  always @(posedge clk) begin
    int step;
    int row;
    int unsigned done;
    logic [99:0] expected;
    int latency;

    step = sink_step;
    row = sink_row;
    done = delivered;

    if (!rst_n)
      sink_was_reset = 1'b1;
    else if (sink_was_reset) begin
      sink_was_reset = 1'b0;
      row = 0;
      done = accepted;
      head_timed <= 1'b0;
      ps_held <= 1'b0;
    end

    // Latency of the row at the head, at its first presentation
    if (ps_valid === 1'b1 && done != accepted && !(head_timed && head_seen == done)) begin
      latency = cycle - accept_edge[done % RING];
      if (latency > latency_max)
        latency_max = latency;
      head_seen <= done;
      head_timed <= 1'b1;
    end

    // Valid and data hold until taken
    if (ps_held && started && !undefined_state && rst_n && low_edges == 0 && high_edges > RESET_RELEASE_EDGES)
      if (ps_valid !== 1'b1 || {ps_last, ps_data} !== ps_held_word)
        fail($sformatf("ps_valid or ps_data changed before ps_ready: %b %h, held %h", ps_valid, {ps_last, ps_data}, ps_held_word));
    ps_held <= ps_valid === 1'b1 && ps_ready !== 1'b1;
    ps_held_word <= {ps_last, ps_data};

    // At power-up every flop starts unknown, and the outputs are defined
    // only from the third edge of the first core reset (Interface
    // Specification, section 8), which the port monitor checks. Until
    // rst_n first rises the sink takes nothing.
    // From a rise of scan_en to the next core reset the outputs are
    // undefined. Rows taken then are dropped, and the sources restart
    // from the set that was being received when scan_en rose.
    if (ps_valid === 1'b1 && ps_ready === 1'b1 && powered_up && !undefined_state) begin
      if (done == accepted)
        fail($sformatf("row presented with no row outstanding: %h last %b", ps_data, ps_last));
      else if (step >= steps_total)
        fail($sformatf("extra row after the last set: %h", ps_data));
      else begin
        expected = ps_mem[set_first_row[step_set(step)] + row];
        if (ps_data !== expected[95:0] || ps_last !== expected[96])
          fail($sformatf("step %0d (set %0d) row %0d: sums %h last %b, expected %h last %b",
                         step, step_set(step), row, ps_data, ps_last, expected[95:0], expected[96]));
        row++;
        if (row == step_rows(step)) begin
          row = 0;
          step++;
        end
      end
      if (done != accepted)
        done++;
    end

    sink_step <= step;
    sink_row <= row;
    delivered <= done;
    case (ps_mode)
      0:       ps_ready <= 1'b0;
      1:       ps_ready <= 1'b1;
      default: ps_ready <= chance(sink_random, ps_percent);
    endcase
  end

  // --------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------

  int max_outstanding = 0;
  int reset_rows = 0;

  // Counts since the core reset, as the registers give them
  int unsigned rows_count = 0;
  int unsigned sets_count = 0;
  int unsigned chunks_count = 0;
  int unsigned illegal_count_total = 0;
  int unsigned beats_count = 0;

  // Edges by chunk and set number since the core reset
  int unsigned beat0_edge     [RING];
  int unsigned beat31_edge    [RING];
  int unsigned last_beat_edge = 0;
  int unsigned rows_in_set = 0;

  // Rebuild times of the chunks whose weight source stayed valid from
  // beat 0 to the first row of the set
  int unsigned wc_idle_edge = 0;
  int rebuild_min = 0;
  int rebuild_max = 0;
  int rebuild_measured = 0;
  int rebuild_skipped = 0;

  // Workload figures
  int unsigned first_accept = 0;
  int unsigned last_accept = 0;
  int unsigned measured_rows = 0;
  int unsigned ready_after_reset = 0;

  always @(posedge clk) begin
    int unsigned now;
    int index;
    int chunk;
    int set;
    bit row_taken;
    bit beat_taken;
    bit sum_taken;
    int outstanding;

    now = cycle;
    cycle <= cycle + 1;
    row_taken = wc_valid === 1'b1 && wc_ready === 1'b1;
    beat_taken = act_valid === 1'b1 && act_ready === 1'b1;
    sum_taken = ps_valid === 1'b1 && ps_ready === 1'b1;

    if (!rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
      // Transfers at the first two edges of a core reset belong to the
      // state before it.
      if (low_edges == RESET_ASSERT_EDGES)
        undefined_state <= 1'b0;
      if (low_edges == 0) begin
        epoch <= epoch + 1;
        rows_count <= 0;
        sets_count <= 0;
        chunks_count <= 0;
        illegal_count_total <= 0;
        beats_count <= 0;
        rows_in_set <= 0;
      end
    end
    else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
    end
    reset_low_edges <= rst_n ? 0 : reset_low_edges + 1;

    // A row taken at the edge at which core_reset rises is the one that
    // the partition reset must stop before E4.
    if (row_taken && !rst_n && low_edges == RESET_ASSERT_EDGES - 1)
      reset_rows++;

    // Nothing is taken or offered while the core is in reset
    if ((!rst_n && low_edges >= RESET_ASSERT_EDGES) || (rst_n && high_edges < RESET_RELEASE_EDGES)) begin
      if (wc_ready !== 1'b0 || act_ready !== 1'b0 || ps_valid !== 1'b0)
        fail($sformatf("core reset: wc_ready %b act_ready %b ps_valid %b at edge %0d after rst_n %s",
                       wc_ready, act_ready, ps_valid, rst_n ? high_edges + 1 : low_edges + 1, rst_n ? "rose" : "fell"));
    end
    else if (started && !undefined_state && $isunknown({wc_ready, act_ready, ps_valid}))
      fail($sformatf("unknown handshake output: wc_ready %b act_ready %b ps_valid %b", wc_ready, act_ready, ps_valid));

    // Edge after rst_n rose at which act_ready is first high
    if (!rst_n)
      ready_after_reset <= 0;
    else if (high_edges > 0 && high_edges < 40 && ready_after_reset == 0 && act_ready === 1'b1)
      ready_after_reset <= high_edges + 1;

    if (wc_valid !== 1'b1)
      wc_idle_edge <= now;

    if (no_transfer && (row_taken || beat_taken))
      fail($sformatf("transfer while enable is low: row %b beat %b", row_taken, beat_taken));

    // Rows
    if (row_taken && rst_n) begin
      index = now % RING;
      ring_edge[index] <= now;
      ring_epoch[index] <= epoch;
      ring_live[index] <= 1'b1;
      ring_step[index] <= wc_step;
      ring_row[index] <= wc_row;
      ring_last[index] <= wc_last;
      ring_codes[index] <= wc_data;
      accept_edge[accepted % RING] <= now;
      accepted <= accepted + 1;
      if (accepted - delivered >= CREDITS && !undefined_state)
        fail($sformatf("row accepted while %0d credits are held", accepted - delivered));

      set = sets_count;
      if (rows_in_set == 0 && !undefined_state) begin
        if (chunks_count <= set)
          fail($sformatf("first row of set %0d accepted before its chunk was received", set));
        else begin
          if (now < beat31_edge[set % RING] + BUILD_EDGES + 1)
            fail($sformatf("first row of set %0d accepted %0d edges after the chunk's last beat", set, now - beat31_edge[set % RING]));
          if (wc_idle_edge >= beat0_edge[set % RING])
            rebuild_skipped <= rebuild_skipped + 1;
          else begin
            rebuild_measured <= rebuild_measured + 1;
            if (now - beat0_edge[set % RING] > rebuild_max)
              rebuild_max <= now - beat0_edge[set % RING];
            if (rebuild_measured == 0 || now - beat0_edge[set % RING] < rebuild_min)
              rebuild_min <= now - beat0_edge[set % RING];
          end
        end
      end
      rows_in_set <= wc_last ? 0 : rows_in_set + 1;
      rows_count <= rows_count + 1;
      illegal_count_total <= illegal_count_total + illegal_count(wc_data);
      if (wc_last)
        sets_count <= sets_count + 1;

      if (measured_rows == 0)
        first_accept <= now;
      last_accept <= now;
      measured_rows <= measured_rows + 1;
    end

    // Activation beats
    if (beat_taken && rst_n) begin
      chunk = beats_count / BEATS;
      last_beat_edge <= now;
      if (beats_count % BEATS == 0 && !undefined_state) begin
        beat0_edge[chunk % RING] <= now;
        if (chunk >= 1 && now < beat31_edge[(chunk - 1) % RING] + BUILD_EDGES + 1)
          fail($sformatf("beat 0 of chunk %0d accepted %0d edges after the last beat of chunk %0d",
                         chunk, now - beat31_edge[(chunk - 1) % RING], chunk - 1));
        if (chunk >= 2 && sets_count < chunk - 1)
          fail($sformatf("beat 0 of chunk %0d accepted before set %0d ended", chunk, chunk - 2));
      end
      if (beats_count % BEATS == BEATS - 1) begin
        beat31_edge[chunk % RING] <= now;
        chunks_count <= chunks_count + 1;
      end
      beats_count <= beats_count + 1;
    end

    // Rows in flight and queued never exceed the credits
    outstanding = accepted + (row_taken && rst_n) - delivered - (sum_taken && accepted != delivered);
    if (rst_n && high_edges > 0 && outstanding > CREDITS && !undefined_state)
      fail($sformatf("%0d rows outstanding after edge %0d", outstanding, now));
    if (outstanding > max_outstanding)
      max_outstanding <= outstanding;
  end

  // --------------------------------------------------------------------
  // AHB monitor
  // --------------------------------------------------------------------

  // 0 no data phase, 1 OKAY due, 2 first ERROR cycle due, 3 second ERROR cycle due
  int ahb_phase = 0;
  bit ahb_undefined = 1'b0;
  bit hresetn_was_low = 1'b0;

  always @(posedge hclk) begin
    int phase;

    phase = ahb_phase;
    if (hresetn !== 1'b1)
      ahb_undefined = 1'b0;
    if (ahb_undefined)
      phase = 0;
    else if (hresetn !== 1'b1) begin
      if (hresetn_was_low && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("AHB during hresetn: hreadyout %b hresp %b", hreadyout, hresp));
      hresetn_was_low = 1'b1;
      phase = 0;
    end
    else begin
      hresetn_was_low = 1'b0;
      case (phase)
        1: if (hreadyout !== 1'b1 || hresp !== 1'b0)
             fail($sformatf("AHB OKAY response expected: hreadyout %b hresp %b", hreadyout, hresp));
        2: if (hreadyout !== 1'b0 || hresp !== 1'b1)
             fail($sformatf("AHB first ERROR cycle expected: hreadyout %b hresp %b", hreadyout, hresp));
        3: if (hreadyout !== 1'b1 || hresp !== 1'b1)
             fail($sformatf("AHB second ERROR cycle expected: hreadyout %b hresp %b", hreadyout, hresp));
        default: if (hreadyout !== 1'b1 || hresp !== 1'b0)
             fail($sformatf("AHB idle response expected: hreadyout %b hresp %b", hreadyout, hresp));
      endcase
      if (phase == 2)
        phase = 3;
      else if (hready === 1'b1) begin
        if (hsel === 1'b1 && htrans[1] === 1'b1)
          phase = (haddr[11:2] <= 10'd7) ? 1 : 2;
        else
          phase = 0;
      end
    end
    ahb_phase <= phase;
  end

  // --------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------

  // The sequences change inputs at falling edges and sample at rising
  // edges. A drive made just after a rising edge would reach the design
  // at that same edge in one simulator and one edge later in the other.
  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size = 3'b010);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data, output bit error, input logic [2:0] size = 3'b010);
    @(negedge hclk);
    ahb_address(write, address, size);
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    ahb_idle();
    if (write)
      hwdata = value;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    data = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'b010);
    logic [31:0] data;
    bit error;
    ahb_transfer(1'b1, address, value, data, error, size);
    if (error)
      fail($sformatf("AHB write to %h: ERROR response", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    bit error;
    ahb_transfer(1'b0, address, '0, data, error, size);
    if (error)
      fail($sformatf("AHB read of %h: ERROR response", address));
    if ($isunknown(data))
      fail($sformatf("AHB read of %h: unknown data %h", address, data));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, address, 32'hFFFF_FFFF, data, error);
    if (!error)
      fail($sformatf("AHB %s of unmapped %h: OKAY response", write ? "write" : "read", address));
  endtask

  // Write CTRL, read it back and read STATUS in consecutive cycles. Called
  // at the falling edge at which hresetn rose, so that the write is in the
  // first cycle after the reset.
  task automatic ahb_first_cycle(input logic [31:0] value, input string what);
    ahb_address(1'b1, CTRL);
    @(posedge hclk);
    if (hreadyout !== 1'b1)
      fail($sformatf("%s: hreadyout low in the first cycle", what));
    @(negedge hclk);
    ahb_address(1'b0, CTRL);
    hwdata = value;
    @(posedge hclk);
    @(negedge hclk);
    ahb_address(1'b0, STATUS);
    @(posedge hclk);
    if (hresp !== 1'b0 || hrdata !== (value & 32'h1))
      fail($sformatf("%s: CTRL reads %h, hresp %b, after a write of %h in the first cycle", what, hrdata, hresp, value));
    @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    if (hresp !== 1'b0 || hrdata[SNAPSHOT_VALID] !== 1'b0)
      fail($sformatf("%s: STATUS reads %h in the third cycle, SNAPSHOT_VALID set", what, hrdata));
  endtask

  // --------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------

  function automatic real core_reset_time();
    return (16.0 * clk_period > 8.0 * hclk_period) ? 16.0 * clk_period : 8.0 * hclk_period;
  endfunction

  function automatic int fabric_reset_cycles();
    int cycles;
    cycles = 8;
    while (cycles * hclk_period < 16.0 * clk_period)
      cycles++;
    return cycles;
  endfunction

  // rst_n falls the given fraction of a clk period before an edge.
  task automatic core_reset_assert(input real ahead);
    @(posedge clk);
    #(clk_period * (1.0 - ahead));
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    #(core_reset_time() + 0.013);
    rst_n = 1'b1;
  endtask

  // With the tile enabled, both slots are empty after the reset, so
  // act_ready rises in the first cycle that the released reset allows.
  task automatic core_reset_pulse(input real ahead);
    core_reset_assert(ahead);
    core_reset_release();
    wait_clk(RESET_RELEASE_EDGES + 4);
    if (ready_after_reset != RESET_RELEASE_EDGES + 1 && ready_after_reset != RESET_RELEASE_EDGES + 2)
      fail($sformatf("act_ready first high at edge %0d after rst_n rose, expected %0d or %0d",
                     ready_after_reset, RESET_RELEASE_EDGES + 1, RESET_RELEASE_EDGES + 2));
  endtask

  // hresetn is low for the minimum number of hclk edges and rises at a
  // falling edge, where the task ends.
  task automatic fabric_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    repeat (fabric_reset_cycles())
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_clk(input int edges);
    repeat (edges)
      @(posedge clk);
  endtask

  task automatic wait_hclk(input int edges);
    repeat (edges)
      @(posedge hclk);
  endtask

  task automatic wait_until_steps(input int steps, input int limit, input string what);
    int waited;
    waited = 0;
    while (sink_step < steps && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sink_step < steps)
      fail($sformatf("%s: %0d of %0d sets received after %0d cycles (row %0d)", what, sink_step, steps, limit, sink_row));
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (accepted != delivered && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (accepted != delivered)
      fail($sformatf("%s: %0d rows still outstanding after %0d cycles", what, accepted - delivered, limit));
  endtask

  // --------------------------------------------------------------------
  // Run steps
  // --------------------------------------------------------------------

  task automatic start_run();
    fork
      begin
        #(core_reset_time() + 0.011);
        rst_n = 1'b1;
      end
      begin
        repeat (fabric_reset_cycles())
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    wait_clk(RESET_RELEASE_EDGES + 1);
    @(negedge clk);
    started = 1'b1;
  endtask

  task automatic enable_tile();
    ahb_write(CTRL, 32'h1);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "enable");
  endtask

  function automatic bit tile_idle();
    return accepted == delivered && beats_count % BEATS == 0 && cycle > last_beat_edge + BUILD_EDGES + 4;
  endfunction

  task automatic check_counters(input string what);
    int waited;
    waited = 0;
    while (!(tile_idle() && !act_valid && !wc_valid) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!tile_idle())
      fail($sformatf("%s: tile not idle after %0d cycles", what, waited));
    wait_hclk(SNAPSHOT_WAIT);
    ahb_expect(ROWS,    32'hFFFF_FFFF, rows_count,          {what, ": ROWS"});
    ahb_expect(SETS,    32'hFFFF_FFFF, sets_count,          {what, ": SETS"});
    ahb_expect(CHUNKS,  32'hFFFF_FFFF, chunks_count,        {what, ": CHUNKS"});
    ahb_expect(ILLEGAL, 32'hFFFF_FFFF, illegal_count_total, {what, ": ILLEGAL"});
    ahb_expect(STATUS,  32'h0000_000E, 32'h0000_000C,       {what, ": STATUS"});
  endtask

  // Stream controls change at a falling clk edge.
  task automatic set_modes(input int act, input int wc, input int ps);
    @(negedge clk);
    act_mode = act;
    wc_mode = wc;
    ps_mode = ps;
  endtask

  task automatic set_holds(input int act_step_hold, input int wc_step_hold, input int wc_row_hold);
    @(negedge clk);
    act_hold_step = act_step_hold;
    wc_hold_step = wc_step_hold;
    wc_hold_row = wc_row_hold;
  endtask

  task automatic run_schedule(input int act, input int wc, input int ps);
    @(negedge clk);
    steps_total = schedule_length;
    set_modes(act, wc, ps);
  endtask

  // --------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------

  task automatic test_workload();
    int rate;
    schedule_add("base", 0, 6);
    schedule_add("base", 0, 2);
    start_run();
    enable_tile();
    run_schedule(1, 1, 1);
    wait_until_steps(schedule_length, 4000, "workload");
    rate = measured_rows * 1000 / (last_accept - first_accept + 1);
    $display("FIGURE rows_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("%0d rows accepted in edges %0d to %0d", measured_rows, first_accept, last_accept));
    if (rate < 1000)
      fail($sformatf("rows_per_kcycle %0d is below 1000", rate));
    if (latency_max > 13)
      fail($sformatf("latency_cycles %0d is above 13", latency_max));
  endtask

  task automatic test_stalls();
    schedule_add("base", 0, 6);
    schedule_add("short", 0, 5);
    start_run();
    enable_tile();
    run_schedule(2, 2, 2);

    wait_until_steps(2, 4000, "stalls, first sets");
    set_modes(2, 2, 0);
    wait_clk(300);
    if (max_outstanding != CREDITS)
      fail($sformatf("back-pressure: %0d rows outstanding at most, expected %0d", max_outstanding, CREDITS));
    set_modes(2, 2, 2);

    wait_until_steps(4, 6000, "stalls, middle sets");
    set_modes(1, 1, 0);
    wait_clk(250);
    set_modes(1, 1, 1);
    wait_clk(40);
    set_modes(1, 1, 0);
    wait_clk(120);
    @(negedge clk);
    act_percent = 90;
    wc_percent = 95;
    ps_percent = 90;
    set_modes(2, 2, 2);

    wait_until_steps(schedule_length, 12000, "stalls");
    check_counters("stalls");
  endtask

  task automatic test_short_sets();
    schedule_add("short", 0, 10);
    schedule_add("saturate", 0, 3);
    schedule_add("short", 0, 4);
    start_run();
    enable_tile();
    run_schedule(1, 1, 1);
    wait_until_steps(schedule_length, 8000, "short_sets");
    check_counters("short_sets");
  endtask

  task automatic test_back_to_back();
    schedule_add("burst", 0, 8);
    schedule_add("short", 0, 3);
    start_run();
    run_schedule(1, 1, 1);
    enable_tile();
    wait_until_steps(schedule_length, 6000, "back_to_back");
    note($sformatf("%0d chunks in edges %0d to %0d", chunks_count, beat0_edge[0], last_beat_edge));

    // Every chunk of the run counts, with the weight source valid throughout.
    note($sformatf("rebuild %0d to %0d cycles over %0d chunks", rebuild_min, rebuild_max, rebuild_measured));
    $display("FIGURE rebuild_cycles %0d", rebuild_max);
    if (rebuild_measured != schedule_length || rebuild_skipped != 0)
      fail($sformatf("rebuild measured for %0d of %0d chunks, %0d with the weight source idle",
                     rebuild_measured, schedule_length, rebuild_skipped));
    if (rebuild_max > REBUILD_LIMIT)
      fail($sformatf("rebuild_cycles %0d is above %0d", rebuild_max, REBUILD_LIMIT));
  endtask

  task automatic test_illegal();
    int expected;
    schedule_add("illegal", 0, 3);
    schedule_add("base", 0, 1);
    schedule_add("illegal", 1, 1);
    start_run();
    enable_tile();
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
    set_holds(4, 3, 0);
    run_schedule(1, 1, 1);
    wait_until_steps(3, 4000, "illegal sets");
    expected = case_illegal[3];
    if (illegal_count_total != expected)
      fail($sformatf("bench counted %0d illegal codes, the case file %0d", illegal_count_total, expected));
    check_counters("illegal sets");
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after illegal codes");
    ahb_write(ERROR, 32'h0);
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after writing 0");
    ahb_write(ERROR, 32'hFFFF_FFFE);
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after writing FFFFFFFE");
    ahb_write(ERROR, 32'h1);
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after writing 1");
    wait_hclk(SNAPSHOT_WAIT);
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR a while after the clear");

    set_holds(-1, 4, 0);
    wait_until_steps(4, 4000, "clean set");
    check_counters("clean set");
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a clean set");

    set_holds(-1, -1, 0);
    wait_until_steps(5, 4000, "second illegal set");
    check_counters("second illegal set");
    ahb_expect(ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after the second illegal set");
  endtask

  task automatic disable_and_drain(input string what);
    logic [31:0] status;
    int polls;

    // No transfer later than the fourth clk edge after the hclk edge that
    // ends the write.
    ahb_write(CTRL, 32'h0);
    fork
      begin
        wait_clk(ENABLE_EDGES);
        @(negedge clk);
        no_transfer = 1'b1;
      end
      begin
        polls = 0;
        do begin
          ahb_read(STATUS, status);
          polls++;
        end while (status[ENABLE_SEEN] && polls < 20);
        if (status[ENABLE_SEEN])
          fail($sformatf("%s: ENABLE_SEEN still set", what));
      end
    join
    wait_drained(200, what);
    wait_clk(80);
    wait_hclk(4);
    ahb_expect(STATUS, 32'h0000_0007, tile_idle() ? 32'h4 : 32'h0, {what, ": STATUS while disabled"});
    @(negedge clk);
    no_transfer = 1'b0;
    ahb_write(CTRL, 32'h1);
  endtask

  task automatic test_enable();
    int waited;
    schedule_add("base", 0, 6);
    start_run();
    enable_tile();
    run_schedule(1, 1, 1);

    waited = 0;
    while (!(act_step == 2 && act_beat >= 10) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 3000)
      fail("enable: chunk 2 never reached");
    note($sformatf("enable falls at chunk %0d beat %0d, set %0d row %0d", act_step, act_beat, wc_step, wc_row));
    disable_and_drain("enable, mid-chunk");

    waited = 0;
    while (!(wc_step == 3 && wc_row >= 50) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 3000)
      fail("enable: set 3 row 50 never reached");
    note($sformatf("enable falls at chunk %0d beat %0d, set %0d row %0d", act_step, act_beat, wc_step, wc_row));
    disable_and_drain("enable, mid-set");

    set_modes(2, 2, 1);
    waited = 0;
    while (!(act_beat >= 5 && act_beat < 30 && wc_row > 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("enable falls at chunk %0d beat %0d, set %0d row %0d", act_step, act_beat, wc_step, wc_row));
    disable_and_drain("enable, random");
    set_modes(1, 1, 1);

    wait_until_steps(schedule_length, 6000, "enable");
    check_counters("enable");
  endtask

  // Review case: set 5 active with 40 rows accepted, chunk 6 received, the
  // activation source waiting with beat 0 of chunk 7, then rst_n alone.
  task automatic reset_in_set_five();
    int waited;
    set_holds(-1, 5, 40);
    run_schedule(1, 1, 1);
    waited = 0;
    while (!(wc_step == 5 && wc_row == 40 && act_step == 7 && act_beat == 0 && act_valid && accepted == delivered) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(20);
    if (!(wc_step == 5 && wc_row == 40 && act_step == 7 && act_beat == 0 && sink_step == 5 && sink_row == 40))
      fail($sformatf("set-five case not reached: set %0d row %0d, chunk %0d beat %0d, received set %0d row %0d",
                     wc_step, wc_row, act_step, act_beat, sink_step, sink_row));
    if (act_ready !== 1'b0)
      fail("set-five case: act_ready high for beat 0 of chunk 7");
    core_reset_assert(0.3);
    set_holds(-1, -1, 0);
    core_reset_release();
    wait_clk(RESET_RELEASE_EDGES + 2);
    if (act_restart != 5 || wc_restart != 5 || sink_step != 5 || sink_row != 0)
      fail($sformatf("set-five case: chunks restart at %0d, rows at set %0d, received set %0d row %0d",
                     act_restart, wc_restart, sink_step, sink_row));
    wait_clk(20);
    note($sformatf("act_ready high at edge %0d after rst_n rose", ready_after_reset));
    if (ready_after_reset != RESET_RELEASE_EDGES + 1 && ready_after_reset != RESET_RELEASE_EDGES + 2)
      fail($sformatf("act_ready first high at edge %0d after rst_n rose", ready_after_reset));
    wait_until_steps(8, 4000, "after the set-five reset");
  endtask

  // Review case: rst_n falls a fraction of a cycle before an edge while the
  // output queue holds rows and ps_ready is high.
  task automatic reset_with_full_queue(input real ahead, input int delay);
    int waited;
    int step;
    step = sink_step;
    set_modes(1, 1, 0);
    waited = 0;
    while (accepted - delivered < CREDITS && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (accepted - delivered < CREDITS)
      fail("full-queue case: queue never filled");
    wait_clk(10);
    set_modes(1, 1, 1);
    wait_clk(delay + 1);
    core_reset_pulse(ahead);
    note($sformatf("full-queue reset %0.2f of a cycle before an edge: restart at set %0d", ahead, sink_step));
    wait_until_steps(step + 2, 4000, "after the full-queue reset");
  endtask

  task automatic both_resets(input real ahead, input bit core_first);
    core_reset_assert(ahead);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    fork
      core_reset_release();
      begin
        wait_hclk(fabric_reset_cycles());
        if (core_first) begin
          wait (rst_n === 1'b1);
          wait_clk(3);
        end
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_first_cycle(32'h1, "both resets");
      end
    join
    wait_clk(RESET_RELEASE_EDGES + 2);
  endtask

  task automatic test_resets();
    int unsigned before_reset;
    int step;

    schedule_add("base", 0, 6);
    schedule_add("base", 0, 6);
    schedule_add("base", 0, 6);
    schedule_add("short", 0, 10);
    start_run();
    enable_tile();

    reset_in_set_five();

    reset_with_full_queue(0.05, 0);
    reset_with_full_queue(0.5, 1);
    reset_with_full_queue(0.9, 3);

    // Core reset alone at random points, with random stalls
    set_modes(2, 2, 2);
    for (int i = 0; i < 2; i++) begin
      step = sink_step;
      wait_clk(150 + (next_random(sequence_random) % 200));
      note($sformatf("core reset at chunk %0d beat %0d, set %0d row %0d", act_step, act_beat, wc_step, wc_row));
      core_reset_pulse(0.1 + 0.3 * i);
      wait_until_steps(step + 1, 6000, "after a random core reset");
    end
    set_modes(1, 1, 1);

    // Fabric reset alone: enable falls and the core drains.
    wait_clk(60);
    step = sink_step;
    note($sformatf("fabric reset at chunk %0d beat %0d, set %0d row %0d", act_step, act_beat, wc_step, wc_row));
    fork
      fabric_reset_pulse();
      begin
        @(negedge hclk);
        @(posedge hclk);
        wait_clk(ENABLE_EDGES);
        @(negedge clk);
        no_transfer = 1'b1;
      end
    join
    ahb_first_cycle(32'h0, "fabric reset");
    wait_drained(100, "fabric reset");
    before_reset = rows_count;
    ahb_expect(CTRL,    32'hFFFF_FFFF, 32'h0, "CTRL after fabric reset");
    ahb_expect(ERROR,   32'hFFFF_FFFF, 32'h0, "ERROR after fabric reset");
    wait_hclk(SNAPSHOT_WAIT);
    ahb_expect(STATUS,  32'h0000_0009, 32'h0000_0008, "STATUS after fabric reset");
    ahb_expect(ROWS,    32'hFFFF_FFFF, rows_count, "ROWS keep counting over a fabric reset");
    if (rows_count != before_reset)
      fail("rows accepted while the tile was disabled by the fabric reset");
    @(negedge clk);
    no_transfer = 1'b0;
    enable_tile();
    wait_until_steps(step + 2, 4000, "after the fabric reset");

    // Both resets at the minimum length, from traffic
    step = sink_step;
    set_modes(2, 2, 1);
    wait_clk(37);
    both_resets(0.6, 1'b1);
    set_modes(1, 1, 1);
    wait_until_steps(step + 2, 4000, "after both resets");
    wait_clk(211);
    both_resets(0.2, 1'b0);
    wait_until_steps(schedule_length, 12000, "resets");
    check_counters("resets");
  endtask

  // Resets swept over the cycles of a snapshot handshake, each placed
  // from the end of a fabric reset, after which the handshake starts afresh.
  task automatic test_reset_sweep();
    int step;
    for (int i = 0; i < 5; i++)
      schedule_add("burst", 0, 8);
    start_run();
    enable_tile();
    run_schedule(1, 1, 1);

    for (int k = 0; k < 24; k++) begin
      step = sink_step;
      set_holds(step + 1, step + 1, 0);
      fabric_reset_pulse();
      ahb_first_cycle(32'h1, "core sweep, fabric reset");
      wait_clk(k);
      core_reset_pulse(0.25);
      wait_until_steps(step + 1, 2000, $sformatf("core reset swept to cycle %0d", k));
      check_counters($sformatf("core reset swept to cycle %0d", k));
    end

    for (int k = 0; k < 16; k++) begin
      step = sink_step;
      set_holds(step + 1, step + 1, 0);
      fabric_reset_pulse();
      ahb_first_cycle(32'h1, "fabric sweep, first reset");
      wait_hclk(k);
      fabric_reset_pulse();
      ahb_first_cycle(32'h1, $sformatf("fabric reset swept to cycle %0d", k));
      wait_until_steps(step + 1, 2000, $sformatf("fabric reset swept to cycle %0d", k));
      check_counters($sformatf("fabric reset swept to cycle %0d", k));
    end
    set_holds(-1, -1, 0);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    int polls;

    schedule_add("base", 0, 1);
    schedule_add("illegal", 1, 1);
    schedule_add("burst", 0, 2);
    schedule_add("base", 1, 1);

    // First cycle after both resets
    fork
      begin
        #(core_reset_time() + 0.011);
        rst_n = 1'b1;
      end
      begin
        repeat (fabric_reset_cycles())
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_first_cycle(32'h1, "first cycle after reset");
      end
    join
    wait_clk(RESET_RELEASE_EDGES + 1);
    @(negedge clk);
    started = 1'b1;
    fabric_reset_pulse();

    // Reset values and ID
    ahb_expect(CTRL,    32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    ahb_expect(ERROR,   32'hFFFF_FFFF, 32'h0, "ERROR reset value");
    ahb_expect(ROWS,    32'hFFFF_FFFF, 32'h0, "ROWS reset value");
    ahb_expect(SETS,    32'hFFFF_FFFF, 32'h0, "SETS reset value");
    ahb_expect(CHUNKS,  32'hFFFF_FFFF, 32'h0, "CHUNKS reset value");
    ahb_expect(ILLEGAL, 32'hFFFF_FFFF, 32'h0, "ILLEGAL reset value");
    ahb_expect(ID,      32'hFFFF_FFFF, ID_VALUE, "ID");
    wait_hclk(SNAPSHOT_WAIT);
    ahb_expect(STATUS,  32'hFFFF_FFFF, 32'h0000_000C, "STATUS when idle and disabled");

    // RW, RO and W1C
    ahb_write(CTRL, 32'hFFFF_FFFE);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after FFFFFFFE");
    ahb_write(CTRL, 32'hFFFF_FFFF);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after FFFFFFFF");
    ahb_write(CTRL, 32'h0);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after 0");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(ROWS, 32'hFFFF_FFFF);
    ahb_write(SETS, 32'hFFFF_FFFF);
    ahb_write(CHUNKS, 32'hFFFF_FFFF);
    ahb_write(ILLEGAL, 32'hFFFF_FFFF);
    ahb_write(ID, 32'hFFFF_FFFF);
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_expect(STATUS,  32'hFFFF_FFFF, 32'h0000_000C, "STATUS after a write");
    ahb_expect(ROWS,    32'hFFFF_FFFF, 32'h0, "ROWS after a write");
    ahb_expect(SETS,    32'hFFFF_FFFF, 32'h0, "SETS after a write");
    ahb_expect(CHUNKS,  32'hFFFF_FFFF, 32'h0, "CHUNKS after a write");
    ahb_expect(ILLEGAL, 32'hFFFF_FFFF, 32'h0, "ILLEGAL after a write");
    ahb_expect(ID,      32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ahb_expect(ERROR,   32'hFFFF_FFFF, 32'h0, "ERROR after writing 1 while clear");
    ahb_expect(CTRL,    32'hFFFF_FFFF, 32'h0, "CTRL after writes elsewhere");

    // Unmapped addresses
    ahb_expect_error(1'b0, 12'h020);
    ahb_expect_error(1'b1, 12'h024);
    ahb_expect_error(1'b0, 12'h100);
    ahb_expect_error(1'b1, 12'h800);
    ahb_expect_error(1'b0, 12'hFFC);
    ahb_expect_error(1'b1, 12'hFFF);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");

    // Sizes and byte offsets
    ahb_write(12'h001, 32'h0000_0001, 3'b000);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a byte write at 001");
    ahb_write(12'h002, 32'h0000_0000, 3'b001);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a halfword write at 002");
    ahb_read(12'h01F, data, 3'b000);
    if (data !== ID_VALUE)
      fail($sformatf("byte read at 01F gives %h", data));

    // Transfers that must be ignored: IDLE, then hsel low
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = CTRL;
    hwrite = 1'b1;
    @(negedge hclk);
    ahb_idle();
    hwdata = 32'h1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    ahb_idle();
    hwdata = 32'h1;
    @(negedge hclk);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after ignored transfers");

    // An address phase held while hready is low is taken once, when it rises.
    @(negedge hclk);
    ahb_address(1'b1, CTRL);
    hready_hold = 1'b1;
    hwdata = 32'h0;
    wait_hclk(3);
    @(negedge hclk);
    hready_hold = 1'b0;
    @(negedge hclk);
    ahb_idle();
    hwdata = 32'h1;
    @(negedge hclk);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a write held by hready");
    ahb_write(CTRL, 32'h0);
    @(negedge hclk);
    ahb_address(1'b0, 12'h040);
    hready_hold = 1'b1;
    wait_hclk(2);
    @(negedge hclk);
    hready_hold = 1'b0;
    @(negedge hclk);
    ahb_idle();
    wait_hclk(3);

    // Pipelined transfers
    @(negedge hclk);
    ahb_address(1'b1, CTRL);
    @(negedge hclk);
    ahb_address(1'b0, ID);
    hwdata = 32'h1;
    @(negedge hclk);
    ahb_address(1'b0, CTRL);
    @(posedge hclk);
    if (hrdata !== ID_VALUE)
      fail($sformatf("pipelined ID read gives %h", hrdata));
    @(negedge hclk);
    ahb_address(1'b1, CTRL);
    @(posedge hclk);
    if (hrdata !== 32'h1)
      fail($sformatf("pipelined CTRL read gives %h", hrdata));
    @(negedge hclk);
    ahb_address(1'b0, CTRL);
    hwdata = 32'h0;
    @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    if (hrdata !== 32'h0)
      fail($sformatf("pipelined CTRL read after a write of 0 gives %h", hrdata));

    // Counters against the bench after traffic
    enable_tile();
    polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (!status[ENABLE_SEEN] && polls < 20);
    if (!status[ENABLE_SEEN])
      fail("ENABLE_SEEN never set");
    set_holds(-1, 0, 60);
    run_schedule(1, 1, 0);
    wait_clk(300);
    ahb_expect(STATUS, 32'h0000_0007, 32'h0000_0001, "STATUS with rows queued");
    set_modes(1, 1, 1);
    set_holds(-1, -1, 0);
    wait_until_steps(schedule_length, 4000, "ahb traffic");
    check_counters("ahb traffic");

    // Fabric reset: a write whose data phase ends at the first edge that
    // samples hresetn low is discarded.
    @(negedge hclk);
    ahb_address(1'b1, CTRL);
    @(negedge hclk);
    ahb_idle();
    hwdata = 32'h1;
    hresetn = 1'b0;
    repeat (fabric_reset_cycles())
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_hclk(2);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write cut by hresetn");

    // Fabric reset: snapshot registers back to zero, then the core's counts
    fabric_reset_pulse();
    ahb_address(1'b0, ROWS);
    @(posedge hclk);
    @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    if (hrdata !== 32'h0)
      fail($sformatf("ROWS reads %h in the first cycle after a fabric reset", hrdata));
    wait_hclk(SNAPSHOT_WAIT);
    ahb_expect(ROWS, 32'hFFFF_FFFF, rows_count, "ROWS after a fabric reset");

    // Core reset: CORE_RESET seen, counters cleared
    enable_tile();
    fork
      core_reset_pulse(0.5);
      begin
        wait_hclk(8);
        ahb_expect(STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS during core reset");
      end
    join
    wait_hclk(8);
    ahb_expect(STATUS, 32'h0000_0002, 32'h0000_0000, "STATUS after core reset");
    check_counters("after core reset");
  endtask

  // scan_en raised in function mode while the lanes write a chunk. Every
  // scan flop takes an undefined value, so the run accepts any core output
  // until the core reset and any AHB response until the fabric reset. The
  // SRAM enables must stay low throughout, which the table checkers assert.
  task automatic scan_window(input int cycles, input string what);
    note($sformatf("scan_en high for %0d cycles, %s, at chunk %0d beat %0d, set %0d row %0d",
                   cycles, what, act_step, act_beat, wc_step, wc_row));
    @(negedge clk);
    undefined_state = 1'b1;
    ahb_undefined = 1'b1;
    scan_en = 1'b1;
    scan_level = 1'b1;
    wait_clk(cycles);
    @(negedge clk);
    scan_en = 1'b0;
    scan_level = 1'b0;
    wait_clk(4);
    both_resets(0.3, 1'b1);
  endtask

  task automatic test_scan_enable();
    int waited;
    int step;
    schedule_add("base", 0, 6);
    schedule_add("base", 0, 2);
    start_run();
    enable_tile();
    run_schedule(1, 1, 1);

    // All 64 lanes of a chunk are busy from 5 to 12 edges after beat 31
    // at full rate.
    waited = 0;
    while (beats_count < 4 * BEATS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (beats_count < 4 * BEATS)
      fail("scan_enable: chunk 3 never received");
    step = sink_step;
    scan_window(30, "after beat 31");
    wait_until_steps(step + 1, 4000, "after the first scan window");

    // again while the first lanes of a chunk write and rows read
    waited = 0;
    while (!(act_beat == 6 && act_valid && wc_row > 0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    step = sink_step;
    scan_window(24, "mid-chunk");
    wait_until_steps(schedule_length, 8000, "scan_enable");
    if (sink_step <= step)
      fail("scan_enable: no set received after the second scan window");
    check_counters("scan_enable");
  endtask

  // The ROWS counter is deposited just below the carry into bit 25,
  // since 2^25 rows take far longer than a run may.
  task automatic test_rows_carry();
    localparam logic [31:0] PRESET = 32'h01FF_FF00;
    schedule_add("base", 0, 4);
    start_run();
    enable_tile();
    if (rows_preset_places == 1) begin
      @(negedge clk);
      rows_preset_value = PRESET;
      rows_preset_due = 1'b1;
      wait_clk(2);
      @(negedge clk);
      if (rows_preset_due)
        fail("rows_carry: ROWS deposit not made");
      rows_count = rows_count + PRESET;
      note($sformatf("ROWS deposit %h, carry into bit 25 after %0d rows", PRESET, 32'h0200_0000 - PRESET));
    end
    else if ($test$plusargs("table_check"))
      fail("rows_carry: ROWS deposit not placed");
    else
      note("ROWS deposit not placed: carry into bit 25 not checked");
    run_schedule(1, 1, 1);
    wait_until_steps(schedule_length, 4000, "rows_carry");
    check_counters("rows_carry");
    if (rows_preset_places == 1 && rows_count < 32'h0200_0000)
      fail($sformatf("rows_carry: %0d rows do not reach bit 25", rows_count - PRESET));
  endtask

  // --------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------

  task automatic finish_run();
    int found;
    found = 0;
    for (int g = 0; g < GROUPS; g++)
      if (ram_checkers[g] == 1)
        found++;

    // The SRAM and clock gate checkers are bound from their own files.
    // With +table_check, or once any of them is present, every SRAM and
    // clock gate must have its checker.
    if ($test$plusargs("table_check") || found > 0 || gate_checkers.sum() > 0) begin
      if (found != GROUPS)
        fail($sformatf("table checkers placed at %0d of %0d SRAMs", found, GROUPS));
      if (table_checks == 0)
        fail("no table was checked");
      if (gate_checkers[GATE_CAPTURE] != GROUPS || gate_checkers[GATE_STEP] != GROUPS ||
          gate_checkers[GATE_ENTRY] != GROUPS || gate_checkers[GATE_SUM] != 2 * 4 || gate_checkers[GATE_TOP] == 0)
        fail($sformatf("gate checkers placed at %0d capture, %0d step, %0d entry, %0d partition sum and %0d top gates",
                       gate_checkers[GATE_CAPTURE], gate_checkers[GATE_STEP], gate_checkers[GATE_ENTRY],
                       gate_checkers[GATE_SUM], gate_checkers[GATE_TOP]));
      if (step_checks == 0)
        fail("no step clock was checked");
    end
    else
      note("SRAM and clock gate checkers not bound: SRAM pins, tables and gated clocks not checked");
    if (rows_preset_places > 1)
      fail($sformatf("ROWS deposit placed %0d times", rows_preset_places));
    note($sformatf("%0d rows received, %0d table checks, %0d step clock checks, %0d cycles",
                   accepted, table_checks, step_checks, cycle));
    note($sformatf("%0d core resets took a row at their second edge", reset_rows));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(0);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));

    // Clocks, with the phase of hclk set by the seed
    hclk_phase = 0.137 + 0.071 * (seed % 11);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
        clock_level = clk;
      end
      begin
        #(hclk_phase);
        forever
          #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none

    act_random = 32'h1234_5678 ^ seed;
    wc_random = 32'h9ABC_DEF1 ^ (seed * 7);
    sink_random = 32'h2468_ACE1 ^ (seed * 13);
    sequence_random = 32'h1357_9BDF ^ (seed * 17);
    load_cases("tests/cases");
    check_cases();
    schedule_clear();

    // rst_n falls after time 0, so that its asynchronous assertion is an event.
    #0.05;
    rst_n = 1'b0;
    note($sformatf("test %s, seed %0d, clk %0.4f ns, hclk %0.4f ns from %0.3f ns", test, seed, clk_period, hclk_period, hclk_phase));

    fork
      begin
        #(60000.0 * clk_period);
        fail("watchdog: run did not end in 60,000 cycles");
        $display("BENCH FAIL");
        $fatal(0);
      end
    join_none

    case (test)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "short_sets":   test_short_sets();
      "back_to_back": test_back_to_back();
      "illegal":      test_illegal();
      "enable":       test_enable();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      "ahb":          test_ahb();
      "scan_enable":  test_scan_enable();
      "rows_carry":   test_rows_carry();
      default:        fail($sformatf("no test %s", test));
    endcase
    finish_run();
  end

endmodule
