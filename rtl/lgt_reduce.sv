// ----------------------------------------------------------------------
// lgt_reduce.sv    Tile sum of the partition sums
// ----------------------------------------------------------------------

module lgt_reduce
  import lgt_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    input_valid,
  input  logic                    sum_valid,
  input  logic [SUM_BUS_BITS-1:0] west_psum,
  input  logic [SUM_BUS_BITS-1:0] east_psum,
  output logic [PS_BITS-1:0]      row
);

  localparam int SIDE_BITS = PART_SUM_BITS + $clog2(POSITIONS);
  localparam int SUM_LIMIT = 2**(OUT_SUM_BITS-1) - 1;

  logic                     west_clk;
  logic                     east_clk;
  logic                     sum_clk;
  logic [SIDE_BITS-1:0]     west_sum [TOKENS];
  logic [SIDE_BITS-1:0]     east_sum [TOKENS];
  logic [TILE_SUM_BITS-1:0] total [TOKENS];

  logic [SUM_BUS_BITS-1:0]  west_q;
  logic [SUM_BUS_BITS-1:0]  east_q;
  logic [SIDE_BITS-1:0]     west_sum_q [TOKENS];
  logic [SIDE_BITS-1:0]     east_sum_q [TOKENS];

  // ----------------------------------------------------------------------
  // Partition sum inputs (E5)
  // ----------------------------------------------------------------------

  lgt_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  lgt_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_q <= west_psum;
  end

  always_ff @(posedge east_clk) begin
    east_q <= east_psum;
  end

  // ----------------------------------------------------------------------
  // Side sums (E6)
  // ----------------------------------------------------------------------

  // Eight sums and a carry chain do not fit one cycle, so the tile sum is
  // held as its west and east halves and completed on the way to the queue.
  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      west_sum[t] = '0;
      east_sum[t] = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        west_sum[t] = west_sum[t] + SIDE_BITS'($signed(west_q[p*SUM_SLOT_BITS + t*PART_SUM_BITS +: PART_SUM_BITS]));
        east_sum[t] = east_sum[t] + SIDE_BITS'($signed(east_q[p*SUM_SLOT_BITS + t*PART_SUM_BITS +: PART_SUM_BITS]));
      end
    end
  end

  lgt_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    west_sum_q <= west_sum;
    east_sum_q <= east_sum;
  end

  // ----------------------------------------------------------------------
  // Tile sum and saturation (E7 input)
  // ----------------------------------------------------------------------

  // The two top bits differ only when the sum is outside 16 bits.
  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      total[t] = TILE_SUM_BITS'($signed(west_sum_q[t])) + TILE_SUM_BITS'($signed(east_sum_q[t]));
      if (total[t][TILE_SUM_BITS-1] == total[t][OUT_SUM_BITS-1]) begin
        row[t*OUT_SUM_BITS +: OUT_SUM_BITS] = total[t][OUT_SUM_BITS-1:0];
      end else if (total[t][TILE_SUM_BITS-1]) begin
        row[t*OUT_SUM_BITS +: OUT_SUM_BITS] = OUT_SUM_BITS'(-SUM_LIMIT - 1);
      end else begin
        row[t*OUT_SUM_BITS +: OUT_SUM_BITS] = OUT_SUM_BITS'(SUM_LIMIT);
      end
    end
  end

endmodule
