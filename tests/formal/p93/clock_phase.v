// ----------------------------------------------------------------------
// clock_phase.v    Clock phase that flips at every solver step
// ----------------------------------------------------------------------

// Plain Verilog, read with read_verilog -formal, because the
// SystemVerilog reader has no global clock.
module clock_phase (
  output reg phase
);

  initial phase = 1'b0;

  always @($global_clock) begin
    phase <= !phase;
  end

endmodule
