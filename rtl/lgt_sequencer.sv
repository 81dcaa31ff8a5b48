// ----------------------------------------------------------------------
// lgt_sequencer.sv    Table slots, flow control and counters
// ----------------------------------------------------------------------

module lgt_sequencer
  import lgt_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(ROW_CODES + 1)
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     enable_sync,
  input  logic                     fabric_reset,

  // weight codes
  input  logic                     wc_valid,
  input  logic                     wc_last,
  output logic                     wc_ready,
  output logic                     row_accept,
  output logic                     row_valid,
  output logic                     read_slot,

  // activations
  input  logic                     act_valid,
  output logic                     act_ready,
  output logic                     beat_accept,
  output logic [BLD_BEAT_BITS-1:0] beat,
  output logic                     write_slot,

  // row pipeline and output
  output logic                     reduce_valid,
  output logic                     sum_valid,
  output logic                     queue_write,
  output logic                     queue_last,
  input  logic                     dequeue,

  // status and counters
  input  logic [COUNT_BITS-1:0]    illegal_count,
  output logic                     enable,
  output logic                     idle,
  output logic [31:0]              rows,
  output logic [31:0]              sets,
  output logic [31:0]              chunks,
  output logic [31:0]              illegal
);

  typedef enum logic [2:0] {
    EMPTY,
    RECEIVING,
    WRITING,
    READY,
    ACTIVE
  } slot_state_t;

  localparam int SLOTS         = 2;
  localparam int LAST_BEAT     = CHUNK_BEATS - 1;
  localparam int WRITE_EDGES   = 48;
  localparam int TIMER_BITS    = $clog2(WRITE_EDGES);
  localparam int CREDITS       = 16;
  localparam int CREDIT_BITS   = $clog2(CREDITS + 1);
  localparam int STAGES        = 7;

  slot_state_t               build_state [SLOTS];
  slot_state_t               held_state [SLOTS];
  slot_state_t               slot_next [SLOTS];
  logic [SLOTS-1:0]          serving;
  logic                      enable_next;
  logic                      credit_free;
  logic                      set_ready;
  logic                      other_clear;
  logic                      write_free;
  logic                      beat_ready;
  logic                      chunk_done;
  logic                      set_done;
  logic                      write_done;
  logic                      building;

  slot_state_t               slot_q [SLOTS];
  logic                      enable_q;
  logic                      chunk_done_q;
  logic                      wc_ready_q;
  logic                      act_ready_q;
  logic                      read_slot_q;
  logic                      write_slot_q;
  logic [BLD_BEAT_BITS-1:0]  beat_q;
  logic [TIMER_BITS-1:0]     write_timer_q;
  logic [CREDIT_BITS-1:0]    credits_q;
  logic [STAGES-1:0]         valid_q;
  logic [STAGES-1:0]         last_q;
  logic                      idle_q;
  logic [31:0]               rows_q;
  logic [31:0]               sets_q;
  logic [31:0]               chunks_q;
  logic [31:0]               illegal_q;

  // ----------------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------------

  // The readys come from registers. The core reset is added at the port,
  // because its register rises without warning. Inside, the reset clears
  // every register that a transfer changes, so the accepts leave it out.
  assign wc_ready    = wc_ready_q & !core_reset;
  assign act_ready   = act_ready_q & !core_reset;

  assign row_accept  = wc_valid & wc_ready_q;
  assign beat_accept = act_valid & act_ready_q;
  assign chunk_done  = beat_accept & (beat_q == BLD_BEAT_BITS'(LAST_BEAT));
  assign set_done    = row_accept & wc_last;

  // ----------------------------------------------------------------------
  // Enable
  // ----------------------------------------------------------------------

  // A fabric reset drops the enable here too, because the control
  // register in the fabric domain cannot clear without hclk.
  assign enable_next = enable_sync & !fabric_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
    end
  end

  // ----------------------------------------------------------------------
  // Chunk and set pointers
  // ----------------------------------------------------------------------

  // The write timer starts from the registered end of the chunk, so that
  // act_valid does not reach it, and the slot becomes READY on the 48th
  // edge after beat 31 was accepted.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chunk_done_q <= 1'b0;
    end else begin
      chunk_done_q <= chunk_done;
    end
  end

  assign write_done = (write_timer_q == '0) & !chunk_done_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_q        <= '0;
      write_slot_q  <= 1'b0;
      read_slot_q   <= 1'b0;
      write_timer_q <= '0;
    end else begin
      if (beat_accept) begin
        beat_q <= beat_q + 1'b1;
      end
      if (chunk_done) begin
        write_slot_q <= !write_slot_q;
      end
      if (set_done) begin
        read_slot_q <= !read_slot_q;
      end
      if (chunk_done_q) begin
        write_timer_q <= TIMER_BITS'(WRITE_EDGES - 2);
      end else if (write_timer_q != '0) begin
        write_timer_q <= write_timer_q - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slot states
  // ----------------------------------------------------------------------

  // The build side and the row side never change the same slot on one
  // edge: beats need it EMPTY or RECEIVING, rows READY or ACTIVE, and the
  // timer ends WRITING. The late transfers select the state last.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (beat_q == '0) begin
        build_state[s] = RECEIVING;
      end else if (beat_q == BLD_BEAT_BITS'(LAST_BEAT)) begin
        build_state[s] = WRITING;
      end else begin
        build_state[s] = slot_q[s];
      end

      if ((slot_q[s] == WRITING) && write_done) begin
        held_state[s] = READY;
      end else begin
        held_state[s] = slot_q[s];
      end

      if (beat_accept && (write_slot_q == 1'(s))) begin
        slot_next[s] = build_state[s];
      end else if (row_accept && (read_slot_q == 1'(s))) begin
        slot_next[s] = wc_last ? EMPTY : ACTIVE;
      end else begin
        slot_next[s] = held_state[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_q <= '{default: EMPTY};
    end else begin
      slot_q <= slot_next;
    end
  end

  // ----------------------------------------------------------------------
  // Ready registers
  // ----------------------------------------------------------------------

  // Each ready register loads what the new state will allow. The terms
  // come from registers and the transfers of the edge, which arrive late,
  // only select between them. A set that ends hands the rows to the other
  // slot, and a beat never changes a slot that rows can read.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      serving[s] = (slot_q[s] == READY) | (slot_q[s] == ACTIVE) | ((slot_q[s] == WRITING) & write_done);
    end
  end

  assign set_ready    = set_done ? serving[!read_slot_q] : serving[read_slot_q];

  always_comb begin
    case ({row_accept, dequeue})
      2'b10:   credit_free = credits_q < CREDIT_BITS'(CREDITS - 1);
      2'b01:   credit_free = 1'b1;
      default: credit_free = credits_q < CREDIT_BITS'(CREDITS);
    endcase
  end

  // Beat 0 waits until the previous chunk has left the writing state,
  // because each lane holds one group and each table has one write port.
  // After beat 31 the slot writes, so the ready falls.
  assign other_clear  = (slot_q[!write_slot_q] != RECEIVING) & !((slot_q[!write_slot_q] == WRITING) & !write_done);
  assign write_free   = (slot_q[write_slot_q] == EMPTY) | (set_done & (read_slot_q == write_slot_q));
  assign beat_ready   = beat_accept ? (beat_q != BLD_BEAT_BITS'(LAST_BEAT)) : ((slot_q[write_slot_q] == RECEIVING) | (write_free & other_clear));

  // In reset the registers load the values of the empty state, so that a
  // beat can be taken in the first cycle after the reset. A beat carries
  // its own reset bit out to the partitions, and no row can come before a
  // chunk is written.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wc_ready_q  <= 1'b0;
      act_ready_q <= enable_next;
    end else begin
      wc_ready_q  <= enable_next & credit_free & set_ready;
      act_ready_q <= enable_next & beat_ready;
    end
  end

  // ----------------------------------------------------------------------
  // Credits and row pipeline
  // ----------------------------------------------------------------------

  // A credit is held from the accepting edge until the row leaves the
  // queue head, so the 16 queue entries can never overflow. The late
  // transfers only select among values built from the register.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_q <= '0;
    end else begin
      case ({row_accept, dequeue})
        2'b10:   credits_q <= credits_q + 1'b1;
        2'b01:   credits_q <= credits_q - 1'b1;
        default: credits_q <= credits_q;
      endcase
    end
  end

  // valid_q[k] marks a row in the register loaded at edge Ek. The last
  // flags are qualified by it and need no reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], row_accept};
    end
  end

  always_ff @(posedge clk) begin
    last_q <= {last_q[STAGES-2:0], wc_last};
  end

  // ----------------------------------------------------------------------
  // Status and counters
  // ----------------------------------------------------------------------

  // A slot is building from its first beat until its tables are written.
  always_comb begin
    building = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      building = building | (slot_q[s] == RECEIVING) | (slot_q[s] == WRITING);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= (credits_q == '0) & !building;
    end
  end

  // Each counter adds a registered event, so that no late input reaches
  // a 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_q    <= '0;
      sets_q    <= '0;
      chunks_q  <= '0;
      illegal_q <= '0;
    end else begin
      if (valid_q[0]) begin
        rows_q <= rows_q + 1'b1;
      end
      if (valid_q[0] & last_q[0]) begin
        sets_q <= sets_q + 1'b1;
      end
      if (chunk_done_q) begin
        chunks_q <= chunks_q + 1'b1;
      end
      illegal_q <= illegal_q + 32'(illegal_count);
    end
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign row_valid    = valid_q[0];
  assign read_slot    = read_slot_q;
  assign beat         = beat_q;
  assign write_slot   = write_slot_q;
  assign reduce_valid = valid_q[4];
  assign sum_valid    = valid_q[5];
  assign queue_write  = valid_q[6];
  assign queue_last   = last_q[6];
  assign enable       = enable_q;
  assign idle         = idle_q;
  assign rows         = rows_q;
  assign sets         = sets_q;
  assign chunks       = chunks_q;
  assign illegal      = illegal_q;

endmodule
