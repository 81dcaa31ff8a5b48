// ----------------------------------------------------------------------
// lgt_rows_preset.sv    Bench deposit into the ROWS counter
// ----------------------------------------------------------------------

module lgt_rows_preset
  import lgt_tb_pkg::*;
(
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  initial
    rows_preset_places++;

  // The counter has no load path at the ports, so the bench writes it
  // between two edges. A force would not do: Verilator returns a released
  // variable to its driven value.
  always @(negedge clk)
    if (rows_preset_due) begin
      lgt_sequencer.rows_q = rows_preset_value;
      rows_preset_due = 0;
      note($sformatf("ROWS counter set to %h by a bench deposit", lgt_sequencer.rows_q));
    end

endmodule

bind lgt_sequencer lgt_rows_preset u_rows_preset (.clk(clk));
