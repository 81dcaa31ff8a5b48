// ----------------------------------------------------------------------
// lgt_port_dump.sv    Port activity of one partition, as VCD
// ----------------------------------------------------------------------

module lgt_port_dump;

  string file;

  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) begin
      file = "ports.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, lgt_tile_tb.dut.u_part_w0);
  end

endmodule

bind lgt_tile_tb lgt_port_dump u_port_dump();
