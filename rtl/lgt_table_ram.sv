// ----------------------------------------------------------------------
// lgt_table_ram.sv    Two-port lookup table memory wrapper
// ----------------------------------------------------------------------

module lgt_table_ram
  import lgt_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     ren,
  input  logic [RAM_ADDR_BITS-1:0] raddr,
  output logic [RAM_DATA_BITS-1:0] rdata,
  input  logic                     wen,
  input  logic [RAM_ADDR_BITS-1:0] waddr,
  input  logic [RAM_DATA_BITS-1:0] wdata
);

  localparam int SPARE_BITS = RAM_WORD_BITS - RAM_DATA_BITS;

  logic                     read_enable;
  logic                     write_enable;
  logic [RAM_WORD_BITS-1:0] write_word;
  logic [RAM_WORD_BITS-1:0] read_word;

  // Both enables are held low during scan shift so that the macro never
  // sees the random addresses and data shifted through the chains.
  assign read_enable  = ren & !scan_en;
  assign write_enable = wen & !scan_en;
  assign write_word   = {{SPARE_BITS{1'b0}}, wdata};

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (read_word),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (write_word),
    .wmask_in  ({RAM_WORD_BITS{1'b1}})
  );

  assign rdata = read_word[RAM_DATA_BITS-1:0];

endmodule
