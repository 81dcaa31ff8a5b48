// ----------------------------------------------------------------------
// lgt_lookup_engine.sv    Table read and signed entry
// ----------------------------------------------------------------------

module lgt_lookup_engine
  import lgt_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [CODE_BITS-1:0]        code,
  input  logic                        read_slot,
  input  logic                        read_valid,
  input  logic                        entry_valid,
  input  logic                        wen,
  input  logic [RAM_ADDR_BITS-1:0]    waddr,
  input  logic [RAM_DATA_BITS-1:0]    wdata,
  output logic [LOOKUP_WORD_BITS-1:0] lookup
);

  logic [RAM_DATA_BITS-1:0]    rdata;
  logic                        sign_q;
  logic                        entry_clk;
  logic [LOOKUP_WORD_BITS-1:0] lookup_q;

  // ----------------------------------------------------------------------
  // Table read (E2)
  // ----------------------------------------------------------------------

  lgt_table_ram u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_valid),
    .raddr   ({read_slot, code[INDEX_BITS-1:0]}),
    .rdata   (rdata),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata)
  );

  // One flop is not worth a clock gate, so the sign loads on every edge.
  always_ff @(posedge clk) begin
    sign_q <= code[SIGN_BIT];
  end

  // ----------------------------------------------------------------------
  // Signed entry (E3)
  // ----------------------------------------------------------------------

  lgt_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int t = 0; t < TOKENS; t++) begin
      if (sign_q) begin
        lookup_q[t*LOOKUP_BITS +: LOOKUP_BITS] <= -LOOKUP_BITS'($signed(rdata[t*ENTRY_BITS +: ENTRY_BITS]));
      end else begin
        lookup_q[t*LOOKUP_BITS +: LOOKUP_BITS] <= LOOKUP_BITS'($signed(rdata[t*ENTRY_BITS +: ENTRY_BITS]));
      end
    end
  end

  assign lookup = lookup_q;

endmodule
