// We register each port's descriptor at the pin, give it its key and ingress
// status in the next cycle, and write it into the port's 64-entry ring. Ring
// reads refill a 4-entry leaf buffer whose head is offered to the merge tree,
// and an entry skips the ring straight into the leaf buffer when nothing older
// is in the ring or in flight. Ready is decided a cycle ahead from flops, for the
// epoch that the next cycle will show, and counts the current cycle as an
// acceptance. Ready also reads the reset pin, so that it falls at the first
// edge that samples the reset low, one cycle before the registered reset
// clears the lane.
module rseq_ingress
  import rseq_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic clear,
  input  logic enable,
  input  logic admit,
  input  logic [5:0] port_cap,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] tb_epoch,
  input  logic [7:0] tb_stamp,
  input  logic tb_valid,
  input  logic epoch_close,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [63:0] ing_data,
  output logic leaf_valid,
  output merge_entry_t leaf_entry,
  input  logic leaf_ready,
  output logic [1:0] leaf_done,
  output logic accepted,
  output logic idle,
  input  logic test_mode,
  input  logic bist_active,
  input  bist_cmd_t bist_cmd,
  output logic bist_fail
);

  localparam int LEAF_DEPTH = 4;

  logic flush;

  logic pin_valid_q;
  descriptor_t pin_data_q;
  logic ready_q;
  logic ready_last_q;
  logic take;

  logic open_parity_q;
  logic turn;
  logic [7:0] run_key_q;
  logic [7:0] run_key_now;
  logic held;
  logic fresh;
  logic [7:0] key;
  logic [1:0] status;
  ring_word_t word;

  logic [5:0] epoch_count_q;
  logic [5:0] epoch_count_next;
  logic [5:0] worst_count;
  logic cap_ok;

  logic write_valid_q;
  ring_word_t write_word_q;
  logic write_parity_q;
  logic [5:0] write_pointer_q;

  logic [5:0] ring_count_q [2];
  logic [1:0] ring_has;
  logic ring_filled;
  logic tail_parity_q;
  logic head_parity;

  logic [5:0] read_pointer_q;
  logic read_q;
  logic [5:0] read_address_q;
  logic read_parity_q;
  logic fetch_q;
  logic fetch_parity_q;
  logic arrive_q;
  logic arrive_parity_q;
  logic [63:0] ring_data;
  logic reads_idle;

  logic [2:0] claims_q;
  logic pop;
  logic can_claim;
  logic skip;
  logic read_start;
  logic advance;

  logic [LEAF_DEPTH-1:0] leaf_parity;
  ring_word_t [LEAF_DEPTH-1:0] leaf_word;
  logic [LEAF_DEPTH-1:0] leaf_filled;
  logic [LEAF_DEPTH-1:0] leaf_shifted;
  logic [LEAF_DEPTH-1:0] leaf_write;
  logic push;
  logic incoming_parity;
  ring_word_t incoming_word;

  logic [1:0] holds;
  logic [1:0] done_q;

  assign flush = !rst_n || clear;

  // Pin register
  always_ff @(posedge clk) begin
    pin_valid_q <= ing_valid;
    pin_data_q <= ing_data;
  end

  assign take = pin_valid_q && ready_last_q;

  // Key and status, with the time base of the acceptance cycle
  assign turn = tb_epoch[0] != open_parity_q;
  assign run_key_now = turn ? 8'd0 : run_key_q;
  assign held = (pin_data_q.stamp_epoch != tb_epoch[1:0]) || (pin_data_q.stamp > tb_stamp);
  assign fresh = !held && (pin_data_q.stamp >= run_key_now);
  assign key = fresh ? pin_data_q.stamp : run_key_now;

  always_comb begin
    if (pin_data_q.quantity == 16'd0) begin
      status = STATUS_MALFORMED;
    end else if (!held && !fresh) begin
      status = STATUS_OUT_OF_ORDER;
    end else begin
      status = STATUS_IN_ORDER;
    end
  end

  assign word.status = status;
  assign word.key = key;
  assign word.account = pin_data_q.account;
  assign word.instrument = pin_data_q.instrument;
  assign word.side = pin_data_q.side;
  assign word.quantity = pin_data_q.quantity;
  assign word.price = pin_data_q.price;

  always_ff @(posedge clk) begin
    open_parity_q <= tb_epoch[0];
    write_word_q <= word;
    write_parity_q <= tb_epoch[0];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      run_key_q <= 8'd0;
      write_valid_q <= 1'b0;
    end else begin
      run_key_q <= take ? key : run_key_now;
      write_valid_q <= take;
    end
  end

  // Ready for the next cycle
  // tb_stamp shows the pin of the previous cycle. At 254 and 255 the cycle that
  // ready covers is the first or second of a new epoch, so at most the current
  // cycle's acceptance counts against the cap. The cap of an epoch changes
  // only in its first cycle, long before a count comes near it.
  assign epoch_count_next = (turn ? 6'd0 : epoch_count_q) + {5'd0, take};
  assign worst_count = epoch_count_next + {5'd0, ready_q};
  assign cap_ok = (tb_stamp >= 8'd254) || (worst_count < port_cap);

  always_ff @(posedge clk) begin
    if (flush) begin
      epoch_count_q <= 6'd0;
      ready_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      epoch_count_q <= epoch_count_next;
      ready_q <= rst_n_pin && enable && tb_valid && admit && cap_ok;
      ready_last_q <= ready_q;
    end
  end

  // Ring occupancy by parity
  // The ring never overflows. A lane holds at most two epochs of 32 entries
  // each, which the cap and the tree's admission guarantee, so we keep no room
  // check. A full ring takes no write until the older epoch has left the tree.
  assign ring_has[0] = ring_count_q[0] != 6'd0;
  assign ring_has[1] = ring_count_q[1] != 6'd0;
  assign ring_filled = ring_has[0] || ring_has[1];

  always_comb begin
    if (ring_has[0] && ring_has[1]) begin
      head_parity = !tail_parity_q;
    end else if (ring_filled) begin
      head_parity = ring_has[1];
    end else begin
      head_parity = write_parity_q;
    end
  end

  // Leaf claims and ring reads
  // The entry written in this cycle can already be read in the next one. It
  // skips the macro only when the ring is empty and no read is in flight.
  assign pop = leaf_valid && leaf_ready;
  assign reads_idle = !read_q && !fetch_q && !arrive_q;
  assign can_claim = (claims_q != 3'd4) || pop;
  assign skip = write_valid_q && !ring_filled && reads_idle && (claims_q != 3'd4);
  assign read_start = (ring_filled || write_valid_q) && can_claim && !skip;
  assign advance = read_start || skip;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      ring_count_q[0] <= 6'd0;
      ring_count_q[1] <= 6'd0;
      claims_q <= 3'd0;
      read_q <= 1'b0;
      fetch_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {5'd0, write_valid_q};
      read_pointer_q <= read_pointer_q + {5'd0, advance};
      for (int p = 0; p < 2; p++) begin
        ring_count_q[p] <= ring_count_q[p]
                           + {5'd0, write_valid_q && (write_parity_q == p[0])}
                           - {5'd0, advance && (head_parity == p[0])};
      end
      claims_q <= claims_q - {2'd0, pop} + {2'd0, advance};
      read_q <= read_start;
      fetch_q <= read_q;
      arrive_q <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      tail_parity_q <= write_parity_q;
    end
    read_address_q <= read_pointer_q;
    read_parity_q <= head_parity;
    fetch_parity_q <= read_parity_q;
    arrive_parity_q <= fetch_parity_q;
  end

  // Epoch buffer
  rseq_sram_2p64x64 u_ring (
    .clk(clk),
    .wr_en(write_valid_q),
    .wr_addr(write_pointer_q),
    .wr_data(write_word_q),
    .rd_en(read_q),
    .rd_addr(read_address_q),
    .rd_data(ring_data),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail)
  );

  // Leaf buffer
  assign push = arrive_q || skip;
  assign incoming_parity = arrive_q ? arrive_parity_q : write_parity_q;
  assign incoming_word = arrive_q ? ring_word_t'(ring_data) : write_word_q;

  always_comb begin
    for (int i = 0; i < LEAF_DEPTH - 1; i++) begin
      leaf_shifted[i] = pop ? leaf_filled[i+1] : leaf_filled[i];
    end
    leaf_shifted[LEAF_DEPTH-1] = leaf_filled[LEAF_DEPTH-1] && !pop;
    leaf_write[0] = push && !leaf_shifted[0];
    for (int i = 1; i < LEAF_DEPTH; i++) begin
      leaf_write[i] = push && !leaf_shifted[i] && leaf_shifted[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      leaf_filled <= '0;
    end else begin
      leaf_filled <= leaf_shifted | leaf_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LEAF_DEPTH - 1; i++) begin
      if (leaf_write[i]) begin
        leaf_parity[i] <= incoming_parity;
        leaf_word[i] <= incoming_word;
      end else if (pop) begin
        leaf_parity[i] <= leaf_parity[i+1];
        leaf_word[i] <= leaf_word[i+1];
      end
    end
    if (leaf_write[LEAF_DEPTH-1]) begin
      leaf_parity[LEAF_DEPTH-1] <= incoming_parity;
      leaf_word[LEAF_DEPTH-1] <= incoming_word;
    end
  end

  assign leaf_valid = leaf_filled[0];
  assign leaf_entry.parity = leaf_parity[0];
  assign leaf_entry.port = 3'(PORT);
  assign leaf_entry.word = leaf_word[0];

  // Entries held, by parity
  // The head that leaves in this cycle is already left out, so a node can take
  // the other input's head in the next cycle.
  always_comb begin
    holds[0] = take && !tb_epoch[0];
    holds[1] = take && tb_epoch[0];
    holds[write_parity_q] = holds[write_parity_q] || write_valid_q;
    holds[read_parity_q] = holds[read_parity_q] || read_q;
    holds[fetch_parity_q] = holds[fetch_parity_q] || fetch_q;
    holds[arrive_parity_q] = holds[arrive_parity_q] || arrive_q;
    holds[leaf_parity[0]] = holds[leaf_parity[0]] || (leaf_filled[0] && !pop);
    for (int i = 1; i < LEAF_DEPTH; i++) begin
      holds[leaf_parity[i]] = holds[leaf_parity[i]] || leaf_filled[i];
    end
    holds = holds | ring_has;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      done_q <= '0;
    end else begin
      done_q <= ~holds;
    end
  end

  assign ing_ready = ready_q;
  assign leaf_done = done_q;
  assign accepted = take;
  assign idle = !take && !write_valid_q && !ring_filled && reads_idle && !leaf_valid;

endmodule
