// The sequencer turns each engine result into a decision word and holds it in
// a buffer of 16 entries behind the egress register, which it skips while the
// buffer is empty. The sequence number is the count of decisions taken at the
// egress, so the word at the egress register always carries the next number.
// We count the orders between issue and egress and let the engine issue only
// while every one of them still has a place here. egr_valid also reads the
// reset pin, so that it falls at the first edge that samples the reset low.
module rseq_sequencer
  import rseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic clear,
  input  logic order_issued,
  output logic issue_ok,
  input  logic res_valid,
  input  logic [3:0] res_code,
  input  merge_entry_t res_entry,
  input  logic [2:0] res_epoch,
  output logic egr_valid,
  input  logic egr_ready,
  output logic [95:0] egr_data,
  output logic [31:0] seq_next,
  output logic decision,
  output logic reject,
  output logic egress_stall,
  output logic idle
);

  localparam int DEPTH = 16;

  // The egress register and the buffer hold 17 decisions. The count below
  // misses the issues of the two edges before issue_ok is seen and the one
  // that it allows, so we stop at 14.
  localparam logic [4:0] ISSUE_LIMIT = 5'd14;

  // decision word without the sequence number
  logic [63:0] result_word;

  assign result_word = {res_code, res_entry.port, res_entry.word.account, res_entry.word.instrument,
                        res_entry.word.side, res_entry.word.quantity, res_entry.word.price, res_epoch};

  // egress handshake
  logic take;
  logic free;
  logic buffer_empty;
  logic pop;
  logic bypass;
  logic push;
  logic [4:0] buffer_count;

  assign take = egr_valid && egr_ready;
  assign free = !egr_valid || egr_ready;
  assign buffer_empty = buffer_count == 5'd0;
  assign pop = free && !buffer_empty;
  assign bypass = free && buffer_empty && res_valid;
  assign push = res_valid && !bypass;

  // buffer
  logic [63:0] buffer [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      buffer_count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (push && !pop)
        buffer_count <= buffer_count + 5'd1;
      else if (pop && !push)
        buffer_count <= buffer_count - 5'd1;
    end
  end

  // Every result is written at the write pointer, taken or bypassed, so the
  // write does not wait for egr_ready. The credit keeps that place free.
  always_ff @(posedge clk) begin
    if (res_valid)
      buffer[write_pointer] <= result_word;
  end

  // egress register
  logic [63:0] egress_word;
  logic [31:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_pin || clear)
      egr_valid <= 1'b0;
    else if (free)
      egr_valid <= pop || bypass;
  end

  always_ff @(posedge clk) begin
    if (pop)
      egress_word <= buffer[read_pointer];
    else if (bypass)
      egress_word <= result_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= 32'd0;
    else if (take)
      sequence_number <= sequence_number + 32'd1;
  end

  assign egr_data = {sequence_number, egress_word};
  assign seq_next = sequence_number;

  // issue credit
  logic [4:0] in_flight;
  logic [4:0] in_flight_next;

  assign in_flight_next = in_flight + {4'd0, order_issued} - {4'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_flight <= 5'd0;
      issue_ok <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      issue_ok <= in_flight_next <= ISSUE_LIMIT;
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision <= 1'b0;
      reject <= 1'b0;
      egress_stall <= 1'b0;
    end else begin
      decision <= take;
      reject <= take && egress_word[63:60] != CODE_ACCEPT;
      egress_stall <= egr_valid && !egr_ready;
    end
  end

  assign idle = !egr_valid && buffer_empty;

endmodule
