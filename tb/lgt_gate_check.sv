// ----------------------------------------------------------------------
// lgt_gate_check.sv    Clock gate checker, bound to every ICG
// ----------------------------------------------------------------------

module lgt_gate_check
  import lgt_tb_pkg::*;
(
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  // A lane steps at its capture edge and at the 41 edges after it, the
  // last of which clears busy.
  localparam int STEP_EDGES = ENTRIES;

  // The partition reset bit is seen at position p at edge 4 + p after
  // rst_n falls and clears the lanes and row valid bits at the next edge.
  localparam int RESET_QUIET_EDGES = 5;

  string path;
  string lane;
  int kind;
  int position;
  int messages;

  bit          stepped;
  int unsigned step_edge;

  initial begin
    path = $sformatf("%m");
    kind = gate_kind(path);
    position = part_position(path);
    lane = lane_of(path);
    messages = 0;
    stepped = 0;
    if (kind < 0)
      fail($sformatf("gate checker cannot place the clock gate at %s", path));
    else
      gate_checkers[kind]++;
  end

  function automatic void report(string message);
    if (messages < 4)
      fail($sformatf("clock gate %s: %s", path, message));
    messages++;
  endfunction

  always @(posedge GCLK) begin
    // Every gated register loads at a rising clk edge only.
    if (clock_level !== 1'b1)
      report("gated clock rises while clk is low");

    // Partition p is quiet from edge 6 + p of a core reset.
    if (position >= 0 && reset_low_edges >= RESET_QUIET_EDGES + position)
      report($sformatf("gated clock at edge %0d of a core reset", reset_low_edges + 1));

    if (kind == GATE_CAPTURE)
      lane_capture_edge[lane] = cycle;
    if (kind == GATE_STEP) begin
      stepped = 1;
      step_edge = cycle;
    end
  end

  // The capture gate of the same edge has fired by the falling edge.
  always @(negedge GCLK) begin
    if (stepped && started && !undefined_state && !scan_level) begin
      if (!lane_capture_edge.exists(lane))
        report($sformatf("step clock at edge %0d, no capture before", step_edge));
      else if (step_edge - lane_capture_edge[lane] > STEP_EDGES)
        report($sformatf("step clock at edge %0d, %0d edges after the capture", step_edge,
                         step_edge - lane_capture_edge[lane]));
      step_checks++;
    end
    stepped = 0;
  end

endmodule

bind ICGx2_ASAP7_75t_L lgt_gate_check u_gate_check (.*);
