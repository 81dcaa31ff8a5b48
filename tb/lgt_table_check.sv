// ----------------------------------------------------------------------
// lgt_table_check.sv    Table SRAM checker, bound to every macro
// ----------------------------------------------------------------------

module lgt_table_check
  import lgt_tb_pkg::*;
(
  input logic        rclk,
  input logic        wclk,
  input logic        ren_in,
  input logic [6:0]  raddr_in,
  input logic [63:0] rdata_out,
  input logic        wen_in,
  input logic [6:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // Partition p stops reading and writing from edge 6 + p of a core reset.
  localparam int RESET_QUIET_EDGES = 5;

  string path;
  int group;
  int position;
  int messages;

  // Shadow of the written words
  logic [63:0] shadow  [128];
  bit          written [128];
  int unsigned last_write [2];

  // Slots held by a set whose rows can still read them
  bit          in_use     [2];
  int          in_use_step[2];
  int unsigned seen_epoch;

  // Read data due at the next edge
  bit          read_due;
  logic [63:0] read_expected;
  int          read_step;
  int          read_row;

  initial begin
    path = $sformatf("%m");
    group = ram_group(path);
    position = part_position(path);
    if (group < 0)
      fail($sformatf("table checker cannot place the SRAM at %s", path));
    else
      ram_checkers[group]++;
    written = '{default: 0};
    in_use = '{default: 0};
    last_write = '{default: 0};
    read_due = 0;
    messages = 0;
  end

  function automatic void report(string message);
    if (messages < 4)
      fail($sformatf("SRAM of group %0d: %s", group, message));
    messages++;
  endfunction

  function automatic void release_all();
    written = '{default: 0};
    in_use = '{default: 0};
    read_due = 0;
  endfunction

  // Whole slot against the model at the first read of a set
  function automatic void check_slot(int slot, int step);
    logic [63:0] expected;
    int wrong;

    wrong = 0;
    for (int j = 0; j < entry_count; j++) begin
      expected = table_word(step_set(step), group, j);
      if (!written[64 * slot + j] || shadow[64 * slot + j] !== expected) begin
        if (wrong == 0)
          report($sformatf("step %0d slot %0d entry %0d: expected %h, %s %h", step, slot, j, expected,
                           written[64 * slot + j] ? "written" : "not written since the slot was freed",
                           shadow[64 * slot + j]));
        wrong++;
      end
    end
    if (wrong > 1)
      report($sformatf("step %0d slot %0d: %0d of 41 entries wrong", step, slot, wrong));
    table_checks++;
  endfunction

  // Reads and writes of one edge against the rows in flight
  function automatic void check_edge(int unsigned now);
    int index;
    logic [6:0] code;
    int slot;

    index = (now - READ_EDGE) % RING;

    // Data of the previous read
    if (read_due && rdata_out[59:0] !== read_expected[59:0])
      report($sformatf("step %0d row %0d: read data %h, expected %h", read_step, read_row, rdata_out, read_expected));
    read_due = 0;

    // Read for the row accepted READ_EDGE edges ago
    if (group >= 0 && ring_edge[index] == now - READ_EDGE && ring_live[index] && ring_epoch[index] == epoch) begin
      code = sanitized(code_of(ring_codes[index], group));
      slot = int'(raddr_in[6]);
      if (ren_in !== 1'b1)
        report($sformatf("step %0d row %0d: no read at edge %0d", ring_step[index], ring_row[index], now));
      else if (raddr_in[5:0] !== code[5:0])
        report($sformatf("step %0d row %0d: read index %0d, code index %0d", ring_step[index], ring_row[index], raddr_in[5:0], code[5:0]));
      else begin
        if (ring_row[index] == 0) begin
          if (in_use[slot])
            report($sformatf("step %0d reads slot %0d, still held by step %0d", ring_step[index], slot, in_use_step[slot]));
          if (last_write[slot] >= ring_edge[index])
            report($sformatf("step %0d: slot %0d written at edge %0d, after its first row was accepted at %0d",
                             ring_step[index], slot, last_write[slot], ring_edge[index]));
          check_slot(slot, ring_step[index]);
          in_use[slot] = 1;
          in_use_step[slot] = ring_step[index];
        end
        else if (!in_use[slot] || in_use_step[slot] != ring_step[index])
          report($sformatf("step %0d row %0d reads slot %0d, which does not hold its table", ring_step[index], ring_row[index], slot));
        read_due = 1;
        read_expected = table_word(step_set(ring_step[index]), group, int'(code[5:0]));
        read_step = ring_step[index];
        read_row = ring_row[index];
        if (ring_last[index]) begin
          in_use[slot] = 0;
          for (int j = 0; j < entry_count; j++)
            written[64 * slot + j] = 0;
        end
      end
    end

    // Write, after the read of the same edge, which returns the old word
    if (wclk !== 1'b1)
      report("write clock is not the read clock");
    // Writes are judged once the first core reset has acted, because the
    // lanes hold no reset and may write from a random start state.
    if (wen_in === 1'b1) begin
      if (started) begin
        if (wmask_in !== '1)
          report($sformatf("write mask %h", wmask_in));
        if (wdata_in[63:60] !== 4'b0)
          report($sformatf("write data bits 63:60 are %b", wdata_in[63:60]));
        if (int'(waddr_in[5:0]) >= ENTRIES)
          report($sformatf("write to entry %0d", waddr_in[5:0]));
      end

      // No write may reach a slot that a row in flight can read.
      if (in_use[waddr_in[6]])
        report($sformatf("write to slot %0d entry %0d at edge %0d while step %0d reads it",
                         waddr_in[6], waddr_in[5:0], now, in_use_step[waddr_in[6]]));

      shadow[waddr_in] = wdata_in;
      written[waddr_in] = 1;
      last_write[waddr_in[6]] = now;
    end
    else if (wen_in !== 1'b0 && started)
      report($sformatf("write enable is %b", wen_in));
  endfunction

  always @(posedge rclk) begin
    int unsigned now;

    now = cycle;

    if (seen_epoch != epoch) begin
      seen_epoch = epoch;
      release_all();
    end

    // Both enables are held low while scan_en is high.
    if (scan_level && (ren_in !== 1'b0 || wen_in !== 1'b0))
      report($sformatf("read enable %b, write enable %b while scan_en is high", ren_in, wen_in));

    if (position >= 0 && reset_low_edges >= RESET_QUIET_EDGES + position && (ren_in !== 1'b0 || wen_in !== 1'b0))
      report($sformatf("read enable %b, write enable %b at edge %0d of a core reset", ren_in, wen_in, reset_low_edges + 1));

    // From a rise of scan_en to the next core reset the tables are
    // undefined, and the reset empties both slots.
    if (undefined_state)
      read_due = 0;
    else
      check_edge(now);
  end

endmodule

bind fakeregfile_128x64 lgt_table_check u_table_check (.*);
