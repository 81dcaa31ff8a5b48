// ----------------------------------------------------------------------
// lgt_regfile.sv    AHB-Lite register file
// ----------------------------------------------------------------------

module lgt_regfile (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // core status, synchronized
  input  logic        enable_seen,
  input  logic        core_reset,
  input  logic        idle,

  // snapshots
  input  logic        snapshot_done,
  input  logic        snapshot_illegal,
  input  logic [31:0] rows,
  input  logic [31:0] sets,
  input  logic [31:0] chunks,
  input  logic [31:0] illegal,

  output logic        enable
);

  typedef enum logic [2:0] {
    CTRL,
    STATUS,
    ERROR,
    ROWS,
    SETS,
    CHUNKS,
    ILLEGAL,
    ID
  } register_t;

  localparam logic [31:0] ID_VALUE = 32'h4C475401;

  logic        transfer;
  logic        mapped;
  logic [31:0] read_word;

  logic        write_q;
  logic        error_first_q;
  logic        error_second_q;
  register_t   index_q;
  logic        enable_q;
  logic        illegal_code_q;
  logic        snapshot_valid_q;

  // ----------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------

  // Word addresses 0 to 7 are mapped. Every size is taken as a word.
  assign transfer = hsel & htrans_active & hready;
  assign mapped   = haddr[11:5] == '0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q        <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
      index_q        <= CTRL;
    end else begin
      write_q        <= transfer & mapped & hwrite;
      error_first_q  <= transfer & !mapped;
      error_second_q <= error_first_q;
      if (transfer) begin
        index_q <= register_t'(haddr[4:2]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------

  // An unmapped address gets the two-cycle ERROR response.
  assign hreadyout = !error_first_q;
  assign hresp     = error_first_q | error_second_q;

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  // A write takes effect at the end of its data phase. Writes to the
  // read-only registers are dropped.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_q <= 1'b0;
    end else if (write_q && (index_q == CTRL)) begin
      enable_q <= hwdata[0];
    end
  end

  // A snapshot that reports an illegal code wins over a clearing write
  // on the same edge.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      illegal_code_q <= 1'b0;
    end else if (snapshot_done & snapshot_illegal) begin
      illegal_code_q <= 1'b1;
    end else if (write_q && (index_q == ERROR) && hwdata[0]) begin
      illegal_code_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_valid_q <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_valid_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  always_comb begin
    read_word = '0;
    case (index_q)
      CTRL:    read_word[0]   = enable_q;
      STATUS:  read_word[3:0] = {snapshot_valid_q, idle, core_reset, enable_seen};
      ERROR:   read_word[0]   = illegal_code_q;
      ROWS:    read_word      = rows;
      SETS:    read_word      = sets;
      CHUNKS:  read_word      = chunks;
      ILLEGAL: read_word      = illegal;
      ID:      read_word      = ID_VALUE;
    endcase
  end

  assign hrdata = read_word;
  assign enable = enable_q;

endmodule
