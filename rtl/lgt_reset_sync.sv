// ----------------------------------------------------------------------
// lgt_reset_sync.sv    Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module lgt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset_out
);

  logic [1:0] release_q;
  logic [1:0] reset_q;

  // release synchronizer
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // The asserting edge is asynchronous at release_q, so two plain flops
  // follow to present both edges synchronously to the core.
  always_ff @(posedge clk) begin
    reset_q[0] <= !release_q[1];
    reset_q[1] <= reset_q[0];
  end

  assign reset_out = reset_q[1];

endmodule
