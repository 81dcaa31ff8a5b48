// ----------------------------------------------------------------------
// lgt_snapshot_cdc.sv    Counter snapshot handshake from clk to hclk
// ----------------------------------------------------------------------

module lgt_snapshot_cdc #(
  localparam int COUNTERS = 4
) (
  // core side
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        fabric_reset_core,
  input  logic [31:0] rows,
  input  logic [31:0] sets,
  input  logic [31:0] chunks,
  input  logic [31:0] illegal,
  input  logic        illegal_event,

  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_fabric,
  output logic        done,
  output logic        illegal_seen,
  output logic [31:0] rows_snapshot,
  output logic [31:0] sets_snapshot,
  output logic [31:0] chunks_snapshot,
  output logic [31:0] illegal_snapshot
);

  localparam int HELD_BITS = 32 * COUNTERS;

  logic                 request_core;
  logic                 capture;
  logic                 held_clk;
  logic                 acknowledge_fabric;

  logic                 acknowledge_q;
  logic                 illegal_pending_q;
  logic [HELD_BITS-1:0] held_q;
  logic                 held_illegal_q;
  logic                 request_q;
  logic [HELD_BITS-1:0] snapshot_q;

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  lgt_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  // The acknowledge follows the request. A reset of either domain drops
  // it, so that the fabric side never waits on a half-done handshake.
  always_ff @(posedge clk) begin
    if (core_reset | fabric_reset_core) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core;
    end
  end

  assign capture = request_core & !acknowledge_q & !core_reset & !fabric_reset_core;

  // An illegal code counted on the capturing edge waits for the next
  // snapshot, as its count does.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      illegal_pending_q <= 1'b0;
    end else if (capture) begin
      illegal_pending_q <= illegal_event;
    end else if (illegal_event) begin
      illegal_pending_q <= 1'b1;
    end
  end

  lgt_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // The held registers change only on a capture and stay put until the
  // fabric side has copied them.
  always_ff @(posedge held_clk) begin
    held_q         <= {illegal, chunks, sets, rows};
    held_illegal_q <= illegal_pending_q;
  end

  // ----------------------------------------------------------------------
  // Fabric side
  // ----------------------------------------------------------------------

  lgt_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_q),
    .q   (acknowledge_fabric)
  );

  // The request rises while the acknowledge is low and falls once it is
  // seen, so the handshake runs without a break.
  always_ff @(posedge hclk) begin
    if (!hresetn | core_reset_fabric) begin
      request_q <= 1'b0;
    end else begin
      request_q <= !acknowledge_fabric;
    end
  end

  assign done = request_q & acknowledge_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_q <= '0;
    end else if (done) begin
      snapshot_q <= held_q;
    end
  end

  assign illegal_seen     = held_illegal_q;
  assign rows_snapshot    = snapshot_q[31:0];
  assign sets_snapshot    = snapshot_q[63:32];
  assign chunks_snapshot  = snapshot_q[95:64];
  assign illegal_snapshot = snapshot_q[127:96];

endmodule
