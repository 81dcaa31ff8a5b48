// ----------------------------------------------------------------------
// activity_dump.sv    Switching activity of one partition
// ----------------------------------------------------------------------

module activity_dump;

  string file = "activity.saif";

  initial begin
    void'($value$plusargs("activity=%s", file));
    $dumpfile(file);
    $dumpvars(0, lgt_tile_tb.dut.u_part_w0);
  end

endmodule

bind lgt_tile_tb activity_dump u_activity_dump ();
