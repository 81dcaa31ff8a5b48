// ----------------------------------------------------------------------
// lgt_act_input.sv    Activation input register and build control
// ----------------------------------------------------------------------

module lgt_act_input
  import lgt_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_reset,
  input  logic                     accept,
  input  logic [ACT_BITS-1:0]      act_data,
  input  logic [BLD_BEAT_BITS-1:0] beat,
  input  logic                     write_slot,
  output logic [GROUP_BITS-1:0]    west_act,
  output logic [GROUP_BITS-1:0]    east_act,
  output logic [BLD_BITS-1:0]      bld
);

  localparam int POSITION_LSB = BLD_BEAT_BITS - $clog2(POSITIONS);

  logic                     act_clk;
  logic [GROUP_BITS-1:0]    west_group;
  logic [GROUP_BITS-1:0]    east_group;
  logic [POSITIONS-1:0]     position;

  logic [GROUP_BITS-1:0]    west_q;
  logic [GROUP_BITS-1:0]    east_q;
  logic [BLD_BEAT_BITS-1:0] beat_q;
  logic                     write_slot_q;
  logic [POSITIONS-1:0]     beat_valid_q;
  logic                     reset_q;

  // ----------------------------------------------------------------------
  // Beat split
  // ----------------------------------------------------------------------

  // Elements 0 to 3 of each token go west and elements 4 to 7 east.
  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      west_group[t*GROUP_ELEMENTS*ELEMENT_BITS +: GROUP_ELEMENTS*ELEMENT_BITS] = act_data[t*BEAT_ELEMENTS*ELEMENT_BITS +: GROUP_ELEMENTS*ELEMENT_BITS];
      east_group[t*GROUP_ELEMENTS*ELEMENT_BITS +: GROUP_ELEMENTS*ELEMENT_BITS] = act_data[(t*BEAT_ELEMENTS + GROUP_ELEMENTS)*ELEMENT_BITS +: GROUP_ELEMENTS*ELEMENT_BITS];
    end
  end

  // ----------------------------------------------------------------------
  // Input register (A0)
  // ----------------------------------------------------------------------

  lgt_clock_gate u_act_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (act_clk)
  );

  always_ff @(posedge act_clk) begin
    west_q       <= west_group;
    east_q       <= east_group;
    beat_q       <= beat;
    write_slot_q <= write_slot;
  end

  // ----------------------------------------------------------------------
  // Build control
  // ----------------------------------------------------------------------

  // The beat-valid bit of position b / 8 is set for one cycle per beat.
  assign position = POSITIONS'(1) << beat[BLD_BEAT_BITS-1:POSITION_LSB];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid_q <= '0;
    end else if (accept) begin
      beat_valid_q <= position;
    end else begin
      beat_valid_q <= '0;
    end
  end

  // partition reset
  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  assign west_act = west_q;
  assign east_act = east_q;
  assign bld      = {reset_q, write_slot_q, beat_q, beat_valid_q};

endmodule
