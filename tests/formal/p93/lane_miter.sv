// ----------------------------------------------------------------------
// lane_miter.sv    Builder lane against its mutant at the SRAM
// ----------------------------------------------------------------------

module lane_miter
  import lgt_pkg::*;
#(
  parameter bit IDLE_PINS  = 1'b0,
  parameter bit INVARIANTS = 1'b1,
  parameter bit DIRECTED   = 1'b0
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,
  input  logic                     capture,
  input  logic                     slot_in,
  input  logic [GROUP_BITS-1:0]    group_in,
  input  logic                     ren,
  input  logic [RAM_ADDR_BITS-1:0] raddr
);

  logic                     original_wen;
  logic [RAM_ADDR_BITS-1:0] original_waddr;
  logic [RAM_DATA_BITS-1:0] original_wdata;
  logic                     mutant_wen;
  logic [RAM_ADDR_BITS-1:0] mutant_waddr;
  logic [RAM_DATA_BITS-1:0] mutant_wdata;

  logic                     original_pin_wen;
  logic [RAM_ADDR_BITS-1:0] original_pin_waddr;
  logic [RAM_WORD_BITS-1:0] original_pin_wdata;
  logic                     mutant_pin_wen;
  logic [RAM_ADDR_BITS-1:0] mutant_pin_waddr;
  logic [RAM_WORD_BITS-1:0] mutant_pin_wdata;

  logic                     reset_seen;
  logic                     write_seen;

  localparam int COUNT_LAST = TABLE_ENTRIES - 1;

  // ----------------------------------------------------------------------
  // Original lane and SRAM
  // ----------------------------------------------------------------------

  lgt_builder_lane u_lane_original (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset    (reset),
    .capture  (capture),
    .slot_in  (slot_in),
    .group_in (group_in),
    .wen      (original_wen),
    .waddr    (original_waddr),
    .wdata    (original_wdata)
  );

  lgt_table_ram u_table_original (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (),
    .wen     (original_wen),
    .waddr   (original_waddr),
    .wdata   (original_wdata)
  );

  // ----------------------------------------------------------------------
  // Mutant lane and SRAM
  // ----------------------------------------------------------------------

  lgt_builder_lane_mutant u_lane_mutant (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset    (reset),
    .capture  (capture),
    .slot_in  (slot_in),
    .group_in (group_in),
    .wen      (mutant_wen),
    .waddr    (mutant_waddr),
    .wdata    (mutant_wdata)
  );

  lgt_table_ram u_table_mutant (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (),
    .wen     (mutant_wen),
    .waddr   (mutant_waddr),
    .wdata   (mutant_wdata)
  );

  // ----------------------------------------------------------------------
  // SRAM write pins
  // ----------------------------------------------------------------------

  assign original_pin_wen   = u_table_original.u_ram.wen_in;
  assign original_pin_waddr = u_table_original.u_ram.waddr_in;
  assign original_pin_wdata = u_table_original.u_ram.wdata_in;
  assign mutant_pin_wen     = u_table_mutant.u_ram.wen_in;
  assign mutant_pin_waddr   = u_table_mutant.u_ram.waddr_in;
  assign mutant_pin_wdata   = u_table_mutant.u_ram.wdata_in;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // In the proof both copies start from any state, each its own. The
  // checks begin at the first clock edge that samples the reset.
  initial reset_seen = 1'b0;
  initial write_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && original_pin_wen) begin
      write_seen <= 1'b1;
    end
  end

  // With IDLE_PINS the address and data are also compared while the
  // write enable is low. That starts after the first write, because the
  // write register has no reset and holds each copy's own start value
  // until then.
  always_comb begin
    if (reset_seen) begin
      write_enable: assert (original_pin_wen == mutant_pin_wen);
      if (original_pin_wen || (IDLE_PINS && write_seen)) begin
        write_address: assert (original_pin_waddr == mutant_pin_waddr);
        write_data:    assert (original_pin_wdata == mutant_pin_wdata);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Directed stimulus
  // ----------------------------------------------------------------------

  // One build from reset and the capture that starts the next, with the
  // clock toggling at every step, for the search with IDLE_PINS. It only
  // narrows the inputs and is never part of the proof.
  if (DIRECTED) begin : g_directed
    logic       phase;
    logic [6:0] edges_q;

    clock_phase u_phase (
      .phase (phase)
    );

    initial edges_q = '0;

    always_ff @(posedge clk) begin
      if (edges_q != '1) begin
        edges_q <= edges_q + 1'b1;
      end
    end

    always_comb begin
      assume (clk == phase);
      assume (!scan_en);
      assume (reset == (edges_q == 7'd0));
      assume (capture == (edges_q == 7'd1 || edges_q == 7'd44));
    end
  end

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  // These are proven with the checks and let k-induction close at a short
  // depth. The digits of the two copies part only after entry 40, and a
  // short induction trace cannot tell that from a reachable state without
  // knowing that the digits of a busy lane hold its count.
  function automatic int digits_value(logic [GROUP_ELEMENTS-1:0] nonzero,
                                      logic [GROUP_ELEMENTS-1:0] negative);
    int value;
    value = 0;
    for (int i = 0; i < GROUP_ELEMENTS; i++) begin
      value = 3 * value + (nonzero[i] ? (negative[i] ? -1 : 1) : 0);
    end
    return value;
  endfunction

  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (reset_seen) begin
        lane_busy: assert (u_lane_original.busy_q == u_lane_mutant.busy_q);
        lane_wen:  assert (original_wen == mutant_wen);

        if (original_wen) begin
          lane_write: assert (original_waddr == mutant_waddr && original_wdata == mutant_wdata);
        end

        if (u_lane_original.busy_q) begin
          count_range:  assert (u_lane_original.count_q <= COUNT_LAST);
          digits_legal: assert ((u_lane_original.digit_neg_q & ~u_lane_original.digit_nonzero_q) == '0);
          digits_count: assert (digits_value(u_lane_original.digit_nonzero_q, u_lane_original.digit_neg_q)
                                == int'(u_lane_original.count_q));
          lane_state:   assert (u_lane_original.count_q         == u_lane_mutant.count_q
                             && u_lane_original.digit_nonzero_q == u_lane_mutant.digit_nonzero_q
                             && u_lane_original.digit_neg_q     == u_lane_mutant.digit_neg_q
                             && u_lane_original.negations_q     == u_lane_mutant.negations_q
                             && u_lane_original.group_q         == u_lane_mutant.group_q
                             && u_lane_original.slot_q          == u_lane_mutant.slot_q);
        end
      end
    end
  end

endmodule
