// ----------------------------------------------------------------------
// lgt_xcheck_tb.sv    Four-state check of the tile's control outputs
// ----------------------------------------------------------------------

module lgt_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // --------------------------------------------------------------------
  // Run parameters
  // --------------------------------------------------------------------

  localparam int CLK_HIGH       = 333;
  localparam int CLK_LOW        = 334;
  localparam int HCLK_HALF      = 500;
  localparam int RESET_CLK      = 16;
  localparam int RESET_HCLK     = 8;
  localparam int SET_ROWS       = 24;
  localparam int CHUNK_BEATS    = 32;
  localparam int RUN_CYCLES     = 1200;
  localparam int READY_HOLD     = 40;
  localparam int REPORT_LIMIT   = 20;
  localparam int TIMEOUT_NS     = 10000;

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] ROWS      = 12'h00C;
  localparam logic [11:0] ID        = 12'h01C;
  localparam logic [11:0] UNMAPPED  = 12'h040;

  // --------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  logic         wc_valid  = 1'b0;
  logic         wc_ready;
  logic [447:0] wc_data   = 'x;
  logic         wc_last   = 1'bx;

  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [383:0] act_data  = 'x;

  logic         ps_valid;
  logic         ps_ready  = 1'b0;
  logic [95:0]  ps_data;
  logic         ps_last;

  logic         hsel      = 1'b0;
  logic [11:0]  haddr     = 'x;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'bx;
  logic [2:0]   hsize     = 'x;
  logic [31:0]  hwdata    = 'x;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         scan_en   = 1'b0;
  logic [39:0]  scan_in   = 'x;
  logic [39:0]  scan_out;

  assign hready = hreadyout;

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

  // The fabric clock starts at a phase drawn from the seed
  int hclk_phase;

  initial begin
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    hclk_phase = $urandom_range(2 * HCLK_HALF - 1);
    #hclk_phase;
    forever begin
      #HCLK_HALF hclk = 1'b1;
      #HCLK_HALF hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------
  // Random data
  // --------------------------------------------------------------------

  function automatic logic [447:0] random_bits();
    logic [447:0] value;
    for (int word = 0; word < 14; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  // Each reset lasts its minimum length: the later of its clk and hclk
  // counts, counted in rising edges while it is low. rst_n is released
  // between edges, hresetn just after an hclk edge, as the fabric does.
  task automatic core_reset_pulse();
    #($urandom_range(CLK_HIGH + CLK_LOW - 1));
    rst_n = 1'b0;
    fork
      repeat (RESET_CLK) @(posedge clk);
      repeat (RESET_HCLK) @(posedge hclk);
    join
    #($urandom_range(CLK_HIGH + CLK_LOW - 1));
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    @(posedge hclk);
    hresetn <= 1'b0;
    fork
      repeat (RESET_CLK) @(posedge clk);
      repeat (RESET_HCLK) @(posedge hclk);
    join
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // --------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------

  // Address-phase signals other than hsel and htrans are unknown outside
  // a transfer, and hwdata outside a write's data phase.
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= address;
    hwrite <= write;
    hsize  <= 3'b010;
    do @(posedge hclk); while (hready !== 1'b1);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    haddr  <= 'x;
    hwrite <= 1'bx;
    hsize  <= 'x;
    hwdata <= write ? data : 'x;
    do @(posedge hclk); while (hready !== 1'b1);
    hwdata <= 'x;
  endtask

  // --------------------------------------------------------------------
  // Stream sources
  // --------------------------------------------------------------------

  // A source holds its beat until it is taken and restarts from a chunk
  // and set boundary after a core reset. Data and wc_last are unknown
  // while valid is low.
  logic sources_on   = 1'b0;
  int   beat         = 0;
  int   row          = 0;
  int   ready_cycles = 0;

  always @(posedge clk) begin
    if (!sources_on) begin
      act_valid <= 1'b0;
      act_data  <= 'x;
      beat      <= 0;
    end else begin
      if (act_valid && act_ready) begin
        beat <= (beat + 1) % CHUNK_BEATS;
      end
      if (!act_valid || act_ready) begin
        if ($urandom_range(99) < 70) begin
          act_valid <= 1'b1;
          act_data  <= random_bits();
        end else begin
          act_valid <= 1'b0;
          act_data  <= 'x;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!sources_on) begin
      wc_valid <= 1'b0;
      wc_data  <= 'x;
      wc_last  <= 1'bx;
      row      <= 0;
    end else begin
      automatic int next_row = row;
      if (wc_valid && wc_ready) begin
        next_row = (row + 1) % SET_ROWS;
        row <= next_row;
      end
      if (!wc_valid || wc_ready) begin
        if ($urandom_range(99) < 80) begin
          wc_valid <= 1'b1;
          wc_data  <= random_bits();
          wc_last  <= next_row == SET_ROWS - 1;
        end else begin
          wc_valid <= 1'b0;
          wc_data  <= 'x;
          wc_last  <= 1'bx;
        end
      end
    end
  end

  // ps_ready stays low for a while after each start, so that the output
  // registers are seen with nothing taken.
  always @(posedge clk) begin
    if (!sources_on) begin
      ps_ready     <= 1'b0;
      ready_cycles <= 0;
    end else begin
      ready_cycles <= ready_cycles + 1;
      ps_ready     <= ready_cycles >= READY_HOLD && $urandom_range(99) < 60;
    end
  end

  // --------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------

  // Outputs are sampled in the middle of each cycle of their own clock.
  logic checking      = 1'b0;
  int   beats_taken   = 0;
  int   rows_taken    = 0;
  int   sums_taken    = 0;
  int   clk_samples   = 0;
  int   hclk_samples  = 0;
  int   unknowns      = 0;

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("xcheck: %s is %s at %0t ps", name, value, $time);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(wc_ready))  unknown("wc_ready", $sformatf("%b", wc_ready));
      if ($isunknown(act_ready)) unknown("act_ready", $sformatf("%b", act_ready));
      if ($isunknown(ps_valid))  unknown("ps_valid", $sformatf("%b", ps_valid));
      if ($isunknown(ps_last))   unknown("ps_last", $sformatf("%b", ps_last));
      if ($isunknown(scan_out))  unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge clk) begin
    beats_taken += act_valid === 1'b1 && act_ready === 1'b1;
    rows_taken  += wc_valid === 1'b1 && wc_ready === 1'b1;
    sums_taken  += ps_valid === 1'b1 && ps_ready === 1'b1;
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown(hreadyout)) unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))     unknown("hresp", $sformatf("%b", hresp));
    end
  end

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  initial begin
    // both resets from power-up, released one after the other
    fork
      core_reset_pulse();
      fabric_reset_pulse();
    join
    checking = 1'b1;

    // enable, registers, an error response, then traffic
    ahb(1'b1, CTRL, 32'h1);
    ahb(1'b0, ID, 'x);
    ahb(1'b0, UNMAPPED, 'x);
    @(posedge clk);
    sources_on <= 1'b1;
    fork
      repeat (RUN_CYCLES / 2) @(posedge clk);
      repeat (8) begin
        ahb(1'b0, STATUS, 'x);
        ahb(1'b0, ROWS, 'x);
      end
    join

    // core reset alone in mid-traffic, sources restart after it
    core_reset_pulse();
    @(posedge clk);
    sources_on <= 1'b0;
    @(posedge clk);
    sources_on <= 1'b1;
    repeat (RUN_CYCLES / 4) @(posedge clk);

    // fabric reset alone in mid-traffic, then the enable again
    fabric_reset_pulse();
    ahb(1'b1, CTRL, 32'h1);
    repeat (RUN_CYCLES / 4) @(posedge clk);

    // both together, from mid-traffic
    fork
      core_reset_pulse();
      fabric_reset_pulse();
    join
    @(posedge clk);
    sources_on <= 1'b0;
    ahb(1'b1, CTRL, 32'h1);
    @(posedge clk);
    sources_on <= 1'b1;
    repeat (RUN_CYCLES / 4) @(posedge clk);

    $display("xcheck: %0d beats, %0d rows and %0d sums taken", beats_taken, rows_taken, sums_taken);
    if (unknowns == 0 && clk_samples > 0 && hclk_samples > 0 && sums_taken > 0) begin
      $display("xcheck PASS: %0d clk and %0d hclk cycles, no control output unknown", clk_samples, hclk_samples);
    end else begin
      $error("xcheck FAIL: %0d unknown samples in %0d clk and %0d hclk cycles", unknowns, clk_samples, hclk_samples);
    end
    $finish;
  end

  // An unknown hreadyout would stall the AHB master for ever
  initial begin
    #(TIMEOUT_NS * 1ns);
    $error("xcheck FAIL: no end after %0d ns", TIMEOUT_NS);
    $finish;
  end

endmodule
