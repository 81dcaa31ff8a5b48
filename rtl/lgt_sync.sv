// ----------------------------------------------------------------------
// lgt_sync.sv    Two-stage synchronizer
// ----------------------------------------------------------------------

module lgt_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    q      <= meta_q;
  end

endmodule
