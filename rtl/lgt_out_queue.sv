// ----------------------------------------------------------------------
// lgt_out_queue.sv    Partial-sum output queue with registered head
// ----------------------------------------------------------------------

module lgt_out_queue
  import lgt_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               core_reset,
  input  logic               write,
  input  logic [PS_BITS-1:0] write_data,
  input  logic               write_last,
  output logic               ps_valid,
  input  logic               ps_ready,
  output logic               dequeue,
  output logic [PS_BITS-1:0] ps_data,
  output logic               ps_last
);

  localparam int DEPTH       = 16;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int COUNT_BITS  = $clog2(DEPTH);
  localparam int WORD_BITS   = PS_BITS + 1;

  logic [STORE_DEPTH-1:0]  store_clk;
  logic                    head_clk;
  logic [WORD_BITS-1:0]    incoming;
  logic [WORD_BITS-1:0]    head_entry;
  logic [WORD_BITS-1:0]    next_head;
  logic                    store_empty;
  logic                    head_free;
  logic                    head_load;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  logic [WORD_BITS-1:0]    stored [STORE_DEPTH];
  logic [STORE_DEPTH-1:0]  write_pointer_q;
  logic [STORE_DEPTH-1:0]  read_pointer_q;
  logic [COUNT_BITS-1:0]   stored_q;
  logic                    head_valid_q;
  logic [PS_BITS-1:0]      head_data_q;
  logic                    head_last_q;

  // ----------------------------------------------------------------------
  // Queue control
  // ----------------------------------------------------------------------

  // The queue is the head register and 15 stored rows. A row that finds
  // the store empty and the head free goes straight to the head.
  assign incoming    = {write_last, write_data};
  assign store_empty = stored_q == '0;
  assign head_free   = !head_valid_q | ps_ready;
  assign head_load   = head_free & (write | !store_empty);
  assign bypass      = write & store_empty & head_free;
  assign push        = write & !bypass;
  assign pop         = head_free & !store_empty;

  // The pointers are one-hot, so that they drive the entry gates and the
  // head multiplexer without a decoder.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer_q <= STORE_DEPTH'(1);
      read_pointer_q  <= STORE_DEPTH'(1);
      stored_q        <= '0;
      head_valid_q    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= {write_pointer_q[STORE_DEPTH-2:0], write_pointer_q[STORE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[STORE_DEPTH-2:0], read_pointer_q[STORE_DEPTH-1]};
      end
      case ({push, pop})
        2'b10:   stored_q <= stored_q + 1'b1;
        2'b01:   stored_q <= stored_q - 1'b1;
        default: stored_q <= stored_q;
      endcase
      head_valid_q <= head_load | !head_free;
    end
  end

  // ----------------------------------------------------------------------
  // Row store (E7)
  // ----------------------------------------------------------------------

  // Every row is written at the write pointer, also one that bypasses to
  // the head, so that the store enables do not wait for ps_ready. The
  // pointer then stays, and the entry is free.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    lgt_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (write & write_pointer_q[i]),
      .scan_en   (scan_en),
      .gated_clk (store_clk[i])
    );

    logic [WORD_BITS-1:0] entry_q;

    always_ff @(posedge store_clk[i]) begin
      entry_q <= incoming;
    end

    assign stored[i] = entry_q;
  end

  // ----------------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------------

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      head_entry = head_entry | (stored[i] & {WORD_BITS{read_pointer_q[i]}});
    end
  end

  assign next_head = store_empty ? incoming : head_entry;

  lgt_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= next_head[PS_BITS-1:0];
  end

  // ps_last is a control output, so it is cleared by the reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_last_q <= 1'b0;
    end else if (head_load) begin
      head_last_q <= next_head[PS_BITS];
    end
  end

  // The register clears one edge into the reset, so the port is gated.
  // The credit return needs no gate, because the reset clears the credits.
  assign ps_valid = head_valid_q & !core_reset;
  assign dequeue  = head_valid_q & ps_ready;
  assign ps_data  = head_data_q;
  assign ps_last  = head_last_q;

endmodule
