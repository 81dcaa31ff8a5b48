// ----------------------------------------------------------------------
// lgt_code_input.sv    Weight-code input register and code split
// ----------------------------------------------------------------------

module lgt_code_input
  import lgt_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(ROW_CODES + 1)
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     accept,
  input  logic [WC_BITS-1:0]       wc_data,
  input  logic                     read_slot,
  input  logic                     row_valid,
  output logic [CODE_BUS_BITS-1:0] west_code,
  output logic [CODE_BUS_BITS-1:0] east_code,
  output logic [COUNT_BITS-1:0]    illegal_count
);

  localparam int LAST_INDEX = TABLE_ENTRIES - 1;

  logic                     code_clk;
  logic [WC_BITS-1:0]       legal_codes;
  logic [ROW_CODES-1:0]     illegal;
  logic [COUNT_BITS-1:0]    illegal_total;

  logic [WC_BITS-1:0]       codes_q;
  logic [ROW_CODES-1:0]     illegal_q;
  logic                     read_slot_q;
  logic [COUNT_BITS-1:0]    illegal_count_q;

  // ----------------------------------------------------------------------
  // Illegal-code replacement
  // ----------------------------------------------------------------------

  // An index above 40 becomes code 0, so its group adds zero to the row.
  always_comb begin
    for (int j = 0; j < ROW_CODES; j++) begin
      illegal[j] = wc_data[j*CODE_BITS +: INDEX_BITS] > INDEX_BITS'(LAST_INDEX);
      legal_codes[j*CODE_BITS +: CODE_BITS] = illegal[j] ? '0 : wc_data[j*CODE_BITS +: CODE_BITS];
    end
  end

  // ----------------------------------------------------------------------
  // Input register (E0)
  // ----------------------------------------------------------------------

  lgt_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    codes_q     <= legal_codes;
    illegal_q   <= illegal;
    read_slot_q <= read_slot;
  end

  // ----------------------------------------------------------------------
  // Code buses
  // ----------------------------------------------------------------------

  // Even codes go west and odd codes east. Slot p of a side holds the
  // codes of engines 0 to 7 of the partition at position p.
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int e = 0; e < SLOT_CODES; e++) begin
        west_code[p*CODE_SLOT_BITS + e*CODE_BITS +: CODE_BITS] = codes_q[(2*(SLOT_CODES*p + e))*CODE_BITS +: CODE_BITS];
        east_code[p*CODE_SLOT_BITS + e*CODE_BITS +: CODE_BITS] = codes_q[(2*(SLOT_CODES*p + e) + 1)*CODE_BITS +: CODE_BITS];
      end
      west_code[p*CODE_SLOT_BITS + SLOT_VALID_BIT] = row_valid;
      east_code[p*CODE_SLOT_BITS + SLOT_VALID_BIT] = row_valid;
      west_code[p*CODE_SLOT_BITS + SLOT_READ_BIT]  = read_slot_q;
      east_code[p*CODE_SLOT_BITS + SLOT_READ_BIT]  = read_slot_q;
    end
  end

  // ----------------------------------------------------------------------
  // Illegal-code count (E1)
  // ----------------------------------------------------------------------

  always_comb begin
    illegal_total = '0;
    for (int j = 0; j < ROW_CODES; j++) begin
      illegal_total = illegal_total + COUNT_BITS'(illegal_q[j]);
    end
  end

  // The flags of a row stay in the gated register after it has passed,
  // so only a valid row is counted.
  always_ff @(posedge clk) begin
    if (row_valid) begin
      illegal_count_q <= illegal_total;
    end else begin
      illegal_count_q <= '0;
    end
  end

  assign illegal_count = illegal_count_q;

endmodule
