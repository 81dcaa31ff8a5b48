// ----------------------------------------------------------------------
// lgt_builder_lane.sv    Table builder lane for one group
// ----------------------------------------------------------------------

module lgt_builder_lane
  import lgt_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,
  input  logic                     capture,
  input  logic                     slot_in,
  input  logic [GROUP_BITS-1:0]    group_in,
  output logic                     wen,
  output logic [RAM_ADDR_BITS-1:0] waddr,
  output logic [RAM_DATA_BITS-1:0] wdata
);

  localparam int COUNT_BITS    = INDEX_BITS;
  localparam int LAST_ENTRY    = TABLE_ENTRIES - 1;
  localparam int NEGATION_BITS = 3;

  logic                         capture_clk;
  logic                         step_clk;
  logic                         step;

  logic [GROUP_BITS-1:0]        group_q;
  logic                         slot_q;

  logic                         busy_q;
  logic [COUNT_BITS-1:0]        count_q;
  logic [GROUP_ELEMENTS-1:0]    digit_nonzero_q;
  logic [GROUP_ELEMENTS-1:0]    digit_neg_q;
  logic [NEGATION_BITS-1:0]     negations_q;
  logic [GROUP_ELEMENTS-1:0]    next_nonzero;
  logic [GROUP_ELEMENTS-1:0]    next_neg;
  logic [NEGATION_BITS-1:0]     next_negations;
  logic [GROUP_ELEMENTS:0]      carry;

  logic [ENTRY_BITS-1:0]        element [TOKENS][GROUP_ELEMENTS];
  logic [ENTRY_BITS-1:0]        term [TOKENS][GROUP_ELEMENTS];
  logic [RAM_DATA_BITS-1:0]     entry;

  logic                         wen_q;
  logic [RAM_ADDR_BITS-1:0]     waddr_q;
  logic [RAM_DATA_BITS-1:0]     wdata_q;

  // ----------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------

  lgt_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    group_q <= group_in;
    slot_q  <= slot_in;
  end

  // ----------------------------------------------------------------------
  // Entry counter
  // ----------------------------------------------------------------------

  // A capture while busy restarts the lane. The sequencer never does this.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else if (capture) begin
      busy_q <= 1'b1;
    end else if (count_q == COUNT_BITS'(LAST_ENTRY)) begin
      busy_q <= 1'b0;
    end
  end

  assign step = capture | busy_q;

  lgt_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // Balanced-ternary increment of the digits. Digit 0 weighs 27 and
  // digit 3 weighs 1. A digit is held as nonzero and negative flags, and
  // the number of -1 digits is kept beside them.
  always_comb begin
    carry[GROUP_ELEMENTS] = 1'b1;
    next_negations        = '0;
    for (int i = GROUP_ELEMENTS - 1; i >= 0; i--) begin
      next_nonzero[i] = carry[i+1] ? !(digit_nonzero_q[i] & digit_neg_q[i]) : digit_nonzero_q[i];
      next_neg[i]     = carry[i+1] ? digit_nonzero_q[i] & !digit_neg_q[i] : digit_neg_q[i];
      carry[i]        = carry[i+1] & digit_nonzero_q[i] & !digit_neg_q[i];
      next_negations  = next_negations + NEGATION_BITS'(next_neg[i]);
    end
  end

  // The digits run in step with the binary count, so that the adders
  // below start from flops instead of a decode of the count.
  always_ff @(posedge step_clk) begin
    if (capture) begin
      count_q         <= '0;
      digit_nonzero_q <= '0;
      digit_neg_q     <= '0;
      negations_q     <= '0;
    end else begin
      count_q         <= count_q + 1'b1;
      digit_nonzero_q <= next_nonzero;
      digit_neg_q     <= next_neg;
      negations_q     <= next_negations;
    end
  end

  // ----------------------------------------------------------------------
  // Entry sum
  // ----------------------------------------------------------------------

  // A -1 digit adds the inverted element, and the count of -1 digits
  // completes the two's complement negations in the same sum.
  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      for (int i = 0; i < GROUP_ELEMENTS; i++) begin
        element[t][i] = ENTRY_BITS'($signed(group_q[(t*GROUP_ELEMENTS+i)*ELEMENT_BITS +: ELEMENT_BITS]));
        term[t][i]    = (element[t][i] ^ {ENTRY_BITS{digit_neg_q[i]}}) & {ENTRY_BITS{digit_nonzero_q[i]}};
      end
      entry[t*ENTRY_BITS +: ENTRY_BITS] = term[t][0] + term[t][1] + term[t][2] + term[t][3] + ENTRY_BITS'(negations_q);
    end
  end

  // ----------------------------------------------------------------------
  // Write register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      wen_q <= 1'b0;
    end else begin
      wen_q <= busy_q;
    end
  end

  always_ff @(posedge step_clk) begin
    waddr_q <= {slot_q, count_q};
    wdata_q <= entry;
  end

  assign wen   = wen_q;
  assign waddr = waddr_q;
  assign wdata = wdata_q;

endmodule
