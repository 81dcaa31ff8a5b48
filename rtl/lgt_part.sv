// ----------------------------------------------------------------------
// lgt_part.sv    Lookup partition with builders, engines and tree
// ----------------------------------------------------------------------

module lgt_part
  import lgt_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic [3:0]                              scan_in,
  output logic [3:0]                              scan_out,
  input  logic [CODE_BUS_BITS-1:0]                code_in,
  output logic [CODE_BUS_BITS-CODE_SLOT_BITS-1:0] code_out,
  input  logic [SUM_BUS_BITS-SUM_SLOT_BITS-1:0]   psum_in,
  output logic [SUM_BUS_BITS-1:0]                 psum_out,
  input  logic [GROUP_BITS-1:0]                   act_in,
  output logic [GROUP_BITS-1:0]                   act_out,
  input  logic [BLD_BITS-1:0]                     bld_in,
  output logic [BLD_OUT_BITS-1:0]                 bld_out
);

  // ----------------------------------------------------------------------
  // Engine count
  // ----------------------------------------------------------------------

  // Only eight engines are built. The first synthesis gave about 12,900
  // cells a partition at eight, already below the planned size, so the
  // shared-engine variants of four and two are not needed.
  if (ENGINES != SLOT_CODES) begin : g_engines_unsupported
    $fatal(1, "lgt_part: ENGINES = %0d is not implemented, only 8", ENGINES);
  end

  logic [GROUP_BITS-1:0]               act_q;
  logic [BLD_BITS-1:0]                 bld_q;
  logic                                part_reset;

  logic [SLOT_CODES*CODE_BITS-1:0]     code_q;
  logic                                read_slot_q;
  logic [3:1]                          row_valid_q;

  logic [ENGINES-1:0]                  capture;
  logic [ENGINES-1:0]                  lane_wen;
  logic [RAM_ADDR_BITS-1:0]            lane_waddr [ENGINES];
  logic [RAM_DATA_BITS-1:0]            lane_wdata [ENGINES];
  logic [ENGINES*LOOKUP_WORD_BITS-1:0] lookup;
  logic [SUM_SLOT_BITS-1:0]            own_sum;

  // ----------------------------------------------------------------------
  // Feedthrough buses
  // ----------------------------------------------------------------------

  // The build control register has no reset of its own. It carries the
  // reset bit, and a reset taken from it would drop a beat that follows
  // the last reset word directly.
  always_ff @(posedge clk) begin
    act_q <= act_in;
    bld_q <= bld_in;
  end

  assign act_out    = act_q;
  assign bld_out    = {bld_q[BLD_BITS-1:BLD_BEAT_LSB], bld_q[BLD_BEAT_LSB-1:BLD_VALID_LSB+1]};
  assign code_out   = code_in[CODE_BUS_BITS-1:CODE_SLOT_BITS];
  assign psum_out   = {psum_in, own_sum};
  assign part_reset = bld_q[BLD_RESET_BIT];

  // chains are stitched in layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Code register (E1) and row valid
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    code_q      <= code_in[SLOT_CODES*CODE_BITS-1:0];
    read_slot_q <= code_in[SLOT_READ_BIT];
  end

  // The partition reset ends one edge later at each position outwards.
  // No row comes that early after a reset, since a set needs a built chunk.
  always_ff @(posedge clk) begin
    if (part_reset) begin
      row_valid_q <= '0;
    end else begin
      row_valid_q <= {row_valid_q[2:1], code_in[SLOT_VALID_BIT]};
    end
  end

  // ----------------------------------------------------------------------
  // Builder lanes
  // ----------------------------------------------------------------------

  // capture decode
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      capture[e] = bld_q[BLD_VALID_LSB] && (bld_q[BLD_BEAT_LSB +: LANE_INDEX_BITS] == LANE_INDEX_BITS'(e));
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_lane
    lgt_builder_lane u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (part_reset),
      .capture  (capture[e]),
      .slot_in  (bld_q[BLD_SLOT_BIT]),
      .group_in (act_q),
      .wen      (lane_wen[e]),
      .waddr    (lane_waddr[e]),
      .wdata    (lane_wdata[e])
    );
  end

  // ----------------------------------------------------------------------
  // Lookup engines
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    lgt_lookup_engine u_engine (
      .clk         (clk),
      .scan_en     (scan_en),
      .code        (code_q[e*CODE_BITS +: CODE_BITS]),
      .read_slot   (read_slot_q),
      .read_valid  (row_valid_q[1]),
      .entry_valid (row_valid_q[2]),
      .wen         (lane_wen[e]),
      .waddr       (lane_waddr[e]),
      .wdata       (lane_wdata[e]),
      .lookup      (lookup[e*LOOKUP_WORD_BITS +: LOOKUP_WORD_BITS])
    );
  end

  // ----------------------------------------------------------------------
  // Partition sum (E4)
  // ----------------------------------------------------------------------

  lgt_part_tree #(
    .ENGINES (ENGINES)
  ) u_tree (
    .clk       (clk),
    .scan_en   (scan_en),
    .sum_valid (row_valid_q[3]),
    .lookup    (lookup),
    .sum       (own_sum)
  );

endmodule
