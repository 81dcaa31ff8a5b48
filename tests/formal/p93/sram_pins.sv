// ----------------------------------------------------------------------
// sram_pins.sv    Table SRAM with pins only, for the proof
// ----------------------------------------------------------------------

// Stands in for the simulation model of the table SRAM. The proof
// compares the write pins of two copies and needs no contents, so the
// 128 words are left out and the read data is tied low.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = '0;

endmodule
