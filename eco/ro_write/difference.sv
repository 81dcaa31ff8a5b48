// ----------------------------------------------------------------------
// difference.sv    ERROR.RO_WRITE as logic added to the base
// ----------------------------------------------------------------------

// The inputs are nets of the routed base (found by scripts/metal_taps.py),
// the outputs the new inputs of error_first_q, of the spare flop that holds
// RO_WRITE, and of the hrdata[2:0] port buffers. The flops have only QN.
// A define TAP_<NAME> (or TAP_<NAME>_N for the complement) says that the
// base already forms that decode.

module ro_write_difference (
  input  logic       write_mapped,     // write_q's input: a mapped write with hresetn high
  input  logic       haddr2,
  input  logic       haddr4,
  input  logic       hresetn,
  input  logic       error_first_in,   // error_first_q's input in the base
  input  logic       ro_write_qn,
  input  logic       hwdata2,
  input  logic       write_q_qn,
  input  logic [2:0] index_qn,
  input  logic       write_error,
  input  logic       write_error_n,
  input  logic       read_error,
  input  logic       read_error_n,
  input  logic       read_id,
  input  logic       read_id_n,
  input  logic [2:0] hrdata_old,

  output logic       error_first_d,
  output logic       ro_write_d,
  output logic [2:0] hrdata
);

  logic [2:0] index;
  logic       index_error;
  logic       index_id;
  logic       write_error_edge;
  logic       refused;
  logic       clear;
  logic       ro_write;

  assign index = ~index_qn;

  // Decodes of the register index
`ifdef TAP_READ_ERROR
  assign index_error = read_error;
`elsif TAP_READ_ERROR_N
  assign index_error = ~read_error_n;
`else
  assign index_error = index == 3'd2;
`endif

`ifdef TAP_READ_ID
  assign index_id = read_id;
`elsif TAP_READ_ID_N
  assign index_id = ~read_id_n;
`else
  assign index_id = index == 3'd7;
`endif

`ifdef TAP_WRITE_ERROR
  assign write_error_edge = write_error;
`elsif TAP_WRITE_ERROR_N
  assign write_error_edge = ~write_error_n;
`else
  assign write_error_edge = ~write_q_qn & index_error;
`endif

  // Refused write: every word but CTRL (0) and ERROR (2). write_mapped
  // is low while hresetn is, as write_q's input.
  assign refused       = write_mapped & (haddr2 | haddr4);
  assign error_first_d = error_first_in | refused;

  // RO_WRITE: a set wins over a clearing write on the same edge
  assign ro_write   = ~ro_write_qn;
  assign clear      = write_error_edge & hwdata2;
  assign ro_write_d = refused | (ro_write & ~clear & hresetn);

  // Read data
  assign hrdata[2] = hrdata_old[2] | (index_error & ro_write);
  assign hrdata[1] = hrdata_old[1] | index_id;
  assign hrdata[0] = hrdata_old[0] & ~index_id;

endmodule
