// ----------------------------------------------------------------------
// lgt_part_tree.sv    Partition adder tree
// ----------------------------------------------------------------------

module lgt_part_tree
  import lgt_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                sum_valid,
  input  logic [ENGINES*LOOKUP_WORD_BITS-1:0] lookup,
  output logic [SUM_SLOT_BITS-1:0]            sum
);

  logic                     sum_clk;
  logic [SUM_SLOT_BITS-1:0] total;
  logic [SUM_SLOT_BITS-1:0] sum_q;

  // ----------------------------------------------------------------------
  // Sum per token
  // ----------------------------------------------------------------------

  always_comb begin
    total = '0;
    for (int t = 0; t < TOKENS; t++) begin
      for (int e = 0; e < ENGINES; e++) begin
        total[t*PART_SUM_BITS +: PART_SUM_BITS] = total[t*PART_SUM_BITS +: PART_SUM_BITS]
          + PART_SUM_BITS'($signed(lookup[e*LOOKUP_WORD_BITS + t*LOOKUP_BITS +: LOOKUP_BITS]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sum register (E4)
  // ----------------------------------------------------------------------

  lgt_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= total;
  end

  assign sum = sum_q;

endmodule
