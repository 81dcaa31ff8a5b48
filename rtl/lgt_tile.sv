// ----------------------------------------------------------------------
// lgt_tile.sv    Ternary lookup-table GEMM tile
// ----------------------------------------------------------------------

module lgt_tile
  import lgt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hclk,
  input  logic                hresetn,

  // weight codes
  input  logic                wc_valid,
  output logic                wc_ready,
  input  logic [WC_BITS-1:0]  wc_data,
  input  logic                wc_last,

  // activations
  input  logic                act_valid,
  output logic                act_ready,
  input  logic [ACT_BITS-1:0] act_data,

  // partial sums
  output logic                ps_valid,
  input  logic                ps_ready,
  output logic [PS_BITS-1:0]  ps_data,
  output logic                ps_last,

  // AHB-Lite slave
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  // scan
  input  logic                scan_en,
  input  logic [39:0]         scan_in,
  output logic [39:0]         scan_out
);

  localparam int PART_CHAINS  = 4;
  localparam int TOP_CHAIN    = 2 * POSITIONS * PART_CHAINS;
  localparam int COUNT_BITS   = $clog2(ROW_CODES + 1);
  localparam int THROUGH_SUM  = SUM_BUS_BITS - SUM_SLOT_BITS;
  localparam int THROUGH_CODE = CODE_BUS_BITS - CODE_SLOT_BITS;

  // resets and crossings
  logic                     core_reset;
  logic                     hresetn_core;
  logic                     fabric_reset_core;
  logic                     enable_core;
  logic                     core_reset_fabric;
  logic                     enable_fabric;
  logic                     idle_fabric;

  // sequencer
  logic                     row_accept;
  logic                     row_valid;
  logic                     read_slot;
  logic                     beat_accept;
  logic [BLD_BEAT_BITS-1:0] beat;
  logic                     write_slot;
  logic                     reduce_valid;
  logic                     sum_valid;
  logic                     queue_write;
  logic                     queue_last;
  logic                     dequeue;
  logic                     enable;
  logic                     idle;
  logic [COUNT_BITS-1:0]    illegal_count;
  logic                     illegal_event;
  logic [31:0]              rows;
  logic [31:0]              sets;
  logic [31:0]              chunks;
  logic [31:0]              illegal;

  // register file
  logic                     ctrl_enable;
  logic                     snapshot_done;
  logic                     snapshot_illegal;
  logic [31:0]              rows_snapshot;
  logic [31:0]              sets_snapshot;
  logic [31:0]              chunks_snapshot;
  logic [31:0]              illegal_snapshot;

  // datapath
  logic [PS_BITS-1:0]       row;

  // partition buses, index = position
  logic [CODE_BUS_BITS-1:0] west_code_in  [POSITIONS];
  logic [THROUGH_CODE-1:0]  west_code_out [POSITIONS];
  logic [THROUGH_SUM-1:0]   west_psum_in  [POSITIONS];
  logic [SUM_BUS_BITS-1:0]  west_psum_out [POSITIONS];
  logic [GROUP_BITS-1:0]    west_act_in   [POSITIONS];
  logic [GROUP_BITS-1:0]    west_act_out  [POSITIONS];
  logic [BLD_BITS-1:0]      west_bld_in   [POSITIONS];
  logic [BLD_OUT_BITS-1:0]  west_bld_out  [POSITIONS];
  logic [CODE_BUS_BITS-1:0] east_code_in  [POSITIONS];
  logic [THROUGH_CODE-1:0]  east_code_out [POSITIONS];
  logic [THROUGH_SUM-1:0]   east_psum_in  [POSITIONS];
  logic [SUM_BUS_BITS-1:0]  east_psum_out [POSITIONS];
  logic [GROUP_BITS-1:0]    east_act_in   [POSITIONS];
  logic [GROUP_BITS-1:0]    east_act_out  [POSITIONS];
  logic [BLD_BITS-1:0]      east_bld_in   [POSITIONS];
  logic [BLD_OUT_BITS-1:0]  east_bld_out  [POSITIONS];

  // ----------------------------------------------------------------------
  // Resets and crossings
  // ----------------------------------------------------------------------

  lgt_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .reset_out (core_reset)
  );

  lgt_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (hresetn_core)
  );

  assign fabric_reset_core = !hresetn_core;

  lgt_sync u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable_core)
  );

  lgt_sync u_core_reset_status_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_fabric)
  );

  lgt_sync u_enable_status_sync (
    .clk (hclk),
    .d   (enable),
    .q   (enable_fabric)
  );

  lgt_sync u_idle_status_sync (
    .clk (hclk),
    .d   (idle),
    .q   (idle_fabric)
  );

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  lgt_sequencer u_sequencer (
    .clk           (clk),
    .core_reset    (core_reset),
    .enable_sync   (enable_core),
    .fabric_reset  (fabric_reset_core),
    .wc_valid      (wc_valid),
    .wc_last       (wc_last),
    .wc_ready      (wc_ready),
    .row_accept    (row_accept),
    .row_valid     (row_valid),
    .read_slot     (read_slot),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .beat_accept   (beat_accept),
    .beat          (beat),
    .write_slot    (write_slot),
    .reduce_valid  (reduce_valid),
    .sum_valid     (sum_valid),
    .queue_write   (queue_write),
    .queue_last    (queue_last),
    .dequeue       (dequeue),
    .illegal_count (illegal_count),
    .enable        (enable),
    .idle          (idle),
    .rows          (rows),
    .sets          (sets),
    .chunks        (chunks),
    .illegal       (illegal)
  );

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  lgt_code_input u_code_input (
    .clk           (clk),
    .scan_en       (scan_en),
    .accept        (row_accept),
    .wc_data       (wc_data),
    .read_slot     (read_slot),
    .row_valid     (row_valid),
    .west_code     (west_code_in[0]),
    .east_code     (east_code_in[0]),
    .illegal_count (illegal_count)
  );

  lgt_act_input u_act_input (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .accept     (beat_accept),
    .act_data   (act_data),
    .beat       (beat),
    .write_slot (write_slot),
    .west_act   (west_act_in[0]),
    .east_act   (east_act_in[0]),
    .bld        (west_bld_in[0])
  );

  assign east_bld_in[0] = west_bld_in[0];

  // ----------------------------------------------------------------------
  // Partition chains
  // ----------------------------------------------------------------------

  // Each partition passes the outer slots on: codes and sums as wires,
  // activations and build control from its own register. The beat-valid
  // bits shift down one position per partition.
  for (genvar p = 1; p < POSITIONS; p++) begin : g_chain
    assign west_code_in[p]   = {CODE_SLOT_BITS'(0), west_code_out[p-1]};
    assign east_code_in[p]   = {CODE_SLOT_BITS'(0), east_code_out[p-1]};
    assign west_psum_in[p-1] = west_psum_out[p][THROUGH_SUM-1:0];
    assign east_psum_in[p-1] = east_psum_out[p][THROUGH_SUM-1:0];
    assign west_act_in[p]    = west_act_out[p-1];
    assign east_act_in[p]    = east_act_out[p-1];
    assign west_bld_in[p]    = {west_bld_out[p-1][BLD_OUT_BITS-1:POSITIONS-1], 1'b0, west_bld_out[p-1][POSITIONS-2:0]};
    assign east_bld_in[p]    = {east_bld_out[p-1][BLD_OUT_BITS-1:POSITIONS-1], 1'b0, east_bld_out[p-1][POSITIONS-2:0]};
  end

  assign west_psum_in[POSITIONS-1] = '0;
  assign east_psum_in[POSITIONS-1] = '0;

  lgt_part u_part_w0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .code_in  (west_code_in[0]),
    .code_out (west_code_out[0]),
    .psum_in  (west_psum_in[0]),
    .psum_out (west_psum_out[0]),
    .act_in   (west_act_in[0]),
    .act_out  (west_act_out[0]),
    .bld_in   (west_bld_in[0]),
    .bld_out  (west_bld_out[0])
  );

  lgt_part u_part_w1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .code_in  (west_code_in[1]),
    .code_out (west_code_out[1]),
    .psum_in  (west_psum_in[1]),
    .psum_out (west_psum_out[1]),
    .act_in   (west_act_in[1]),
    .act_out  (west_act_out[1]),
    .bld_in   (west_bld_in[1]),
    .bld_out  (west_bld_out[1])
  );

  lgt_part u_part_w2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .code_in  (west_code_in[2]),
    .code_out (west_code_out[2]),
    .psum_in  (west_psum_in[2]),
    .psum_out (west_psum_out[2]),
    .act_in   (west_act_in[2]),
    .act_out  (west_act_out[2]),
    .bld_in   (west_bld_in[2]),
    .bld_out  (west_bld_out[2])
  );

  lgt_part u_part_w3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .code_in  (west_code_in[3]),
    .code_out (west_code_out[3]),
    .psum_in  (west_psum_in[3]),
    .psum_out (west_psum_out[3]),
    .act_in   (west_act_in[3]),
    .act_out  (west_act_out[3]),
    .bld_in   (west_bld_in[3]),
    .bld_out  (west_bld_out[3])
  );

  lgt_part u_part_e0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[4*PART_CHAINS +: PART_CHAINS]),
    .code_in  (east_code_in[0]),
    .code_out (east_code_out[0]),
    .psum_in  (east_psum_in[0]),
    .psum_out (east_psum_out[0]),
    .act_in   (east_act_in[0]),
    .act_out  (east_act_out[0]),
    .bld_in   (east_bld_in[0]),
    .bld_out  (east_bld_out[0])
  );

  lgt_part u_part_e1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[5*PART_CHAINS +: PART_CHAINS]),
    .code_in  (east_code_in[1]),
    .code_out (east_code_out[1]),
    .psum_in  (east_psum_in[1]),
    .psum_out (east_psum_out[1]),
    .act_in   (east_act_in[1]),
    .act_out  (east_act_out[1]),
    .bld_in   (east_bld_in[1]),
    .bld_out  (east_bld_out[1])
  );

  lgt_part u_part_e2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[6*PART_CHAINS +: PART_CHAINS]),
    .code_in  (east_code_in[2]),
    .code_out (east_code_out[2]),
    .psum_in  (east_psum_in[2]),
    .psum_out (east_psum_out[2]),
    .act_in   (east_act_in[2]),
    .act_out  (east_act_out[2]),
    .bld_in   (east_bld_in[2]),
    .bld_out  (east_bld_out[2])
  );

  lgt_part u_part_e3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[7*PART_CHAINS +: PART_CHAINS]),
    .code_in  (east_code_in[3]),
    .code_out (east_code_out[3]),
    .psum_in  (east_psum_in[3]),
    .psum_out (east_psum_out[3]),
    .act_in   (east_act_in[3]),
    .act_out  (east_act_out[3]),
    .bld_in   (east_bld_in[3]),
    .bld_out  (east_bld_out[3])
  );

  // Top chains 32 to 39 are stitched in layout.
  assign scan_out[39:TOP_CHAIN] = '0;

  // ----------------------------------------------------------------------
  // Reduction and output
  // ----------------------------------------------------------------------

  lgt_reduce u_reduce (
    .clk         (clk),
    .scan_en     (scan_en),
    .input_valid (reduce_valid),
    .sum_valid   (sum_valid),
    .west_psum   (west_psum_out[0]),
    .east_psum   (east_psum_out[0]),
    .row         (row)
  );

  lgt_out_queue u_out_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .write      (queue_write),
    .write_data (row),
    .write_last (queue_last),
    .ps_valid   (ps_valid),
    .ps_ready   (ps_ready),
    .dequeue    (dequeue),
    .ps_data    (ps_data),
    .ps_last    (ps_last)
  );

  // ----------------------------------------------------------------------
  // Register file and snapshots
  // ----------------------------------------------------------------------

  assign illegal_event = illegal_count != '0;

  lgt_snapshot_cdc u_snapshot (
    .clk               (clk),
    .scan_en           (scan_en),
    .core_reset        (core_reset),
    .fabric_reset_core (fabric_reset_core),
    .rows              (rows),
    .sets              (sets),
    .chunks            (chunks),
    .illegal           (illegal),
    .illegal_event     (illegal_event),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_reset_fabric (core_reset_fabric),
    .done              (snapshot_done),
    .illegal_seen      (snapshot_illegal),
    .rows_snapshot     (rows_snapshot),
    .sets_snapshot     (sets_snapshot),
    .chunks_snapshot   (chunks_snapshot),
    .illegal_snapshot  (illegal_snapshot)
  );

  lgt_regfile u_regfile (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr[11:2]),
    .htrans_active    (htrans[1]),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .enable_seen      (enable_fabric),
    .core_reset       (core_reset_fabric),
    .idle             (idle_fabric),
    .snapshot_done    (snapshot_done),
    .snapshot_illegal (snapshot_illegal),
    .rows             (rows_snapshot),
    .sets             (sets_snapshot),
    .chunks           (chunks_snapshot),
    .illegal          (illegal_snapshot),
    .enable           (ctrl_enable)
  );

endmodule
