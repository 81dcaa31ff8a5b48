// ----------------------------------------------------------------------
// lgt_port_dump.sv    Port activity of a partition or the tile, as VCD
// ----------------------------------------------------------------------

module lgt_port_dump;

  string file;

  // +port_vcd=FILE names the file, and +port_tile dumps the tile's ports
  // in place of u_part_w0's
  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) begin
      file = "ports.vcd";
    end
    $dumpfile(file);
    if ($test$plusargs("port_tile")) begin
      $dumpvars(1, lgt_tile_tb.dut);
    end else begin
      $dumpvars(1, lgt_tile_tb.dut.u_part_w0);
    end
  end

endmodule

bind lgt_tile_tb lgt_port_dump u_port_dump();
