// The risk engine checks every merged order against its account in a loop of
// one cycle, so a run of orders on one account goes at one a cycle. We issue
// at edge 8, read the account, limit and price tables, pick the bank and take
// forwarded state from the two to four entries ahead at edge 11, and close the
// loop at edge 12 with the entry right ahead. Table accesses from the
// registers go through the same pipeline, each in a slot between orders.
module rseq_risk_engine
  import rseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic enable,
  input  logic mrg_valid,
  input  merge_entry_t mrg_entry,
  input  logic [7:0] mrg_epoch,
  output logic mrg_ready,
  input  logic room_free,
  output logic room_grant,
  output logic slot_displaced,
  output logic table_waiting,
  input  logic tbl_req,
  input  logic tbl_write,
  input  logic [1:0] tbl_table,
  input  logic [8:0] tbl_index,
  input  logic [63:0] tbl_wdata,
  input  logic [2:0] tbl_fields,
  output logic tbl_ack,
  output logic [63:0] tbl_rdata,
  output logic order_issued,
  input  logic issue_ok,
  output logic res_valid,
  output logic [3:0] res_code,
  output merge_entry_t res_entry,
  output logic [2:0] res_epoch,
  output logic idle,
  input  logic test_mode,
  input  logic bist_active,
  input  bist_cmd_t bist_cmd,
  output logic [8:0] bist_fail
);

  // table slot grant
  logic slot_grant;
  logic slot_go;
  logic slot_busy;
  logic root_idle;
  logic slot_early_q;
  logic slot_write;
  logic [1:0] slot_table;
  logic [2:0] slot_fields;
  logic [8:0] slot_index;
  logic [63:0] slot_wdata;
  account_state_t slot_state;

  // An access is granted in a free slot of the running window, or in a cycle
  // in which the root issues no order. A root that is empty now can still
  // fill in the slot's cycle, and the order that then waits a cycle is
  // reported, so that the slot is scheduled like a free-slot grant.
  assign root_idle = !issue_ok || !mrg_valid;
  assign slot_grant = tbl_req && !slot_busy && (!enable || root_idle || room_free);
  assign room_grant = slot_grant && enable && !root_idle;
  assign table_waiting = tbl_req && !slot_busy && !slot_grant;
  assign slot_state = account_state_t'(slot_wdata);
  assign slot_displaced = slot_go && slot_early_q && mrg_valid;

  // A granted slot holds the issue for the next cycle, so the merge root sees
  // ready low in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_go <= 1'b0;
      slot_early_q <= 1'b0;
      slot_busy <= 1'b0;
      mrg_ready <= 1'b0;
    end else begin
      slot_go <= slot_grant;
      slot_early_q <= slot_grant && enable && issue_ok && !mrg_valid;
      mrg_ready <= issue_ok && !slot_grant;
      if (slot_grant)
        slot_busy <= 1'b1;
      else if (tbl_ack)
        slot_busy <= 1'b0;
    end
  end

  // A read selects no field, so the state passes through unchanged.
  always_ff @(posedge clk) begin
    if (slot_grant) begin
      slot_write <= tbl_write;
      slot_table <= tbl_table;
      slot_fields <= tbl_write ? tbl_fields : 3'd0;
      slot_index <= tbl_index;
      slot_wdata <= tbl_wdata;
    end
  end

  // issue
  logic take_order;
  logic take_any;
  logic take_state;
  logic take_limits;
  logic take_price;
  logic take_writes;
  logic [8:0] take_index;
  logic [7:0] take_instrument;
  logic [15:0] product_low;
  logic [25:0] product_high;

  assign take_order = mrg_valid && mrg_ready;
  assign take_any = take_order || slot_go;
  assign take_state = take_order || (slot_go && slot_table == TABLE_STATE);
  assign take_limits = take_order || (slot_go && slot_table == TABLE_LIMITS);
  assign take_price = take_order || (slot_go && slot_table == TABLE_PRICE);
  assign take_writes = take_order || (slot_go && slot_table == TABLE_STATE && slot_write);
  assign take_index = slot_go ? slot_index : mrg_entry.word.account;
  assign take_instrument = slot_go ? slot_index[7:0] : mrg_entry.word.instrument;

  // First half of the notional. The low ten bits of the low product cannot
  // carry into bit 12 of the sum, so only its upper sixteen bits are kept.
  assign product_low = 16'(({10'd0, mrg_entry.word.quantity} * {16'd0, mrg_entry.word.price[9:0]}) >> 10);
  assign product_high = {10'd0, mrg_entry.word.quantity} * {16'd0, mrg_entry.word.price[19:10]};

  logic issue_valid;
  logic issue_slot;
  logic issue_writes;
  logic [8:0] issue_index;
  merge_entry_t issue_entry;
  logic [7:0] issue_epoch;
  logic [15:0] issue_product_low;
  logic [25:0] issue_product_high;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_valid <= 1'b0;
      issue_slot <= 1'b0;
      issue_writes <= 1'b0;
    end else begin
      issue_valid <= take_any;
      issue_slot <= slot_go;
      issue_writes <= take_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      issue_index <= take_index;
      issue_entry <= mrg_entry;
      issue_epoch <= mrg_epoch;
      issue_product_low <= product_low;
      issue_product_high <= product_high;
    end
  end

  assign order_issued = issue_valid && !issue_slot;

  // macros latch the read
  logic latch_valid;
  logic latch_slot;
  logic latch_writes;
  logic [8:0] latch_index;
  merge_entry_t latch_entry;
  logic [7:0] latch_epoch;
  logic [15:0] latch_product_low;
  logic [25:0] latch_product_high;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      latch_valid <= 1'b0;
      latch_slot <= 1'b0;
      latch_writes <= 1'b0;
    end else begin
      latch_valid <= issue_valid;
      latch_slot <= issue_slot;
      latch_writes <= issue_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      latch_index <= issue_index;
      latch_entry <= issue_entry;
      latch_epoch <= issue_epoch;
      latch_product_low <= issue_product_low;
      latch_product_high <= issue_product_high;
    end
  end

  // Forward matches for distances 2 to 4. While an entry is here, the entries
  // two, three and four ahead sit in the operand, loop and first history
  // registers, one edge before they move to where the fetch stage takes them.
  logic operand_writes;
  logic [8:0] operand_index;
  logic loop_writes;
  logic [8:0] loop_index;
  account_state_t loop_state;
  logic history1_writes;
  logic [8:0] history1_index;
  account_state_t history1_state;
  account_state_t history2_state;
  logic match2;
  logic match3;
  logic match4;

  assign match2 = operand_writes && operand_index == latch_index;
  assign match3 = loop_writes && loop_index == latch_index;
  assign match4 = history1_writes && history1_index == latch_index;

  // read data in the first flops
  logic fetch_valid;
  logic fetch_slot;
  logic fetch_writes;
  logic [8:0] fetch_index;
  logic [3:0] fetch_bank;
  merge_entry_t fetch_entry;
  logic [7:0] fetch_epoch;
  logic [15:0] fetch_product_low;
  logic [25:0] fetch_product_high;
  logic [24:0] fetch_offset;
  logic fetch_match2;
  logic fetch_match3;
  logic fetch_match4;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_valid <= 1'b0;
      fetch_slot <= 1'b0;
      fetch_writes <= 1'b0;
    end else begin
      fetch_valid <= latch_valid;
      fetch_slot <= latch_slot;
      fetch_writes <= latch_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (latch_valid) begin
      fetch_index <= latch_index;
      fetch_bank <= 4'b0001 << latch_index[1:0];
      fetch_entry <= latch_entry;
      fetch_epoch <= latch_epoch;
      fetch_product_low <= latch_product_low;
      fetch_product_high <= latch_product_high;
      fetch_offset <= latch_entry.word.side ? 25'd0 - {9'd0, latch_entry.word.quantity}
                                            : {9'd0, latch_entry.word.quantity};
      fetch_match2 <= match2;
      fetch_match3 <= match3;
      fetch_match4 <= match4;
    end
  end

  // bank select
  logic [63:0] state_data [4];
  logic [63:0] limits_data [4];
  logic [31:0] price_data;
  logic [63:0] state_word;
  logic [63:0] limits_word;

  always_comb begin
    state_word = 64'd0;
    limits_word = 64'd0;
    for (int b = 0; b < 4; b++) begin
      state_word = state_word | (state_data[b] & {64{fetch_bank[b]}});
      limits_word = limits_word | (limits_data[b] & {64{fetch_bank[b]}});
    end
  end

  // forwarding, distances 2 to 4
  account_state_t resolved_state;

  always_comb begin
    if (fetch_match2)
      resolved_state = loop_state;
    else if (fetch_match3)
      resolved_state = history1_state;
    else if (fetch_match4)
      resolved_state = history2_state;
    else
      resolved_state = account_state_t'(state_word);
  end

  // checks that need no account state
  account_limits_t limits;
  price_entry_t reference;
  logic [15:0] quantity;
  logic [19:0] price;
  logic collar_fail;
  logic [3:0] first_code;

  assign limits = account_limits_t'(limits_word);
  assign reference = price_entry_t'(price_data);
  assign quantity = fetch_entry.word.quantity;
  assign price = fetch_entry.word.price;
  assign collar_fail = ({1'b0, price} > {1'b0, reference.reference} + {9'd0, reference.collar})
                    || ({1'b0, reference.reference} > {1'b0, price} + {9'd0, reference.collar});

  always_comb begin
    if (fetch_entry.word.status == STATUS_MALFORMED)
      first_code = CODE_MALFORMED;
    else if (fetch_entry.word.status == STATUS_OUT_OF_ORDER)
      first_code = CODE_OUT_OF_ORDER;
    else if (!limits.enabled)
      first_code = CODE_DISABLED;
    else if (quantity > limits.max_quantity)
      first_code = CODE_QUANTITY;
    else if (collar_fail)
      first_code = CODE_COLLAR;
    else
      first_code = CODE_ACCEPT;
  end

  // Position bounds. We move the order's quantity to the other side (the
  // offset is minus the signed quantity), so the loop compares the old
  // position against limit + offset and offset - limit. Clamping the limit to
  // the 24-bit range folds in the range check.
  logic [24:0] upper_limit;
  logic [24:0] lower_limit;

  assign upper_limit = limits.position_limit[23] ? 25'h07f_ffff : {2'd0, limits.position_limit[22:0]};
  assign lower_limit = limits.position_limit[23] ? 25'h080_0000 : {1'd0, limits.position_limit};

  // operands beside the loop
  logic operand_valid;
  logic operand_slot;
  merge_entry_t operand_entry;
  logic [7:0] operand_epoch;
  account_state_t operand_state;
  logic operand_forward;
  logic [3:0] operand_code;
  logic operand_pass;
  logic [24:0] operand_bound_high;
  logic [24:0] operand_bound_low;
  logic [23:0] operand_notional;
  logic [7:0] operand_cap;
  logic [7:0] operand_refill;
  logic [8:0] operand_cap_less_refill;
  logic [7:0] operand_cap_less_one;
  logic [7:0] operand_refill_less_one;
  logic operand_cap_zero;
  logic operand_refill_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      operand_valid <= 1'b0;
      operand_slot <= 1'b0;
      operand_writes <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
      operand_slot <= fetch_slot;
      operand_writes <= fetch_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      operand_index <= fetch_index;
      operand_entry <= fetch_entry;
      operand_epoch <= fetch_epoch;
      operand_state <= resolved_state;
      operand_forward <= operand_writes && operand_index == fetch_index;
      operand_code <= first_code;
      operand_pass <= !fetch_slot && first_code == CODE_ACCEPT;
      operand_bound_high <= upper_limit + fetch_offset;
      operand_bound_low <= fetch_offset - lower_limit;
      operand_notional <= 24'((fetch_product_high + {10'd0, fetch_product_low}) >> 2);
      operand_cap <= limits.token_cap;
      operand_refill <= limits.refill;
      operand_cap_less_refill <= {1'b0, limits.token_cap} - {1'b0, limits.refill};
      operand_cap_less_one <= limits.token_cap - 8'd1;
      operand_refill_less_one <= limits.refill - 8'd1;
      operand_cap_zero <= limits.token_cap == 8'd0;
      operand_refill_zero <= limits.refill == 8'd0;
    end
  end

  // check-and-update loop
  typedef struct packed {
    logic [3:0] code;
    account_state_t state;
  } update_t;

  // One order on one account state: refill, checks in the order of the
  // reject codes, and the state to write back.
  function automatic update_t update(account_state_t state);
    update_t result;
    logic refill_due;
    logic refill_over;
    logic [7:0] tokens;
    logic [7:0] tokens_less_one;
    logic tokens_zero;
    logic [24:0] position;
    logic position_fail;
    logic notional_fail;

    refill_due = state.refill_epoch != operand_epoch;
    refill_over = $signed({2'b00, state.tokens}) > $signed({operand_cap_less_refill[8], operand_cap_less_refill});
    if (!refill_due) begin
      tokens = state.tokens;
      tokens_less_one = state.tokens - 8'd1;
      tokens_zero = state.tokens == 8'd0;
    end else if (refill_over) begin
      tokens = operand_cap;
      tokens_less_one = operand_cap_less_one;
      tokens_zero = operand_cap_zero;
    end else begin
      tokens = state.tokens + operand_refill;
      tokens_less_one = state.tokens + operand_refill_less_one;
      tokens_zero = state.tokens == 8'd0 && operand_refill_zero;
    end

    position = {state.position[23], state.position};
    position_fail = $signed(position) > $signed(operand_bound_high) || $signed(position) < $signed(operand_bound_low);
    notional_fail = operand_notional > state.headroom;

    if (operand_code != CODE_ACCEPT)
      result.code = operand_code;
    else if (position_fail)
      result.code = CODE_POSITION;
    else if (notional_fail)
      result.code = CODE_NOTIONAL;
    else if (tokens_zero)
      result.code = CODE_TOKENS;
    else
      result.code = CODE_ACCEPT;

    result.state = state;
    result.state.refill_epoch = operand_epoch;
    if (operand_pass && !position_fail && !notional_fail && !tokens_zero) begin
      result.state.position = operand_entry.word.side ? state.position + {8'd0, operand_entry.word.quantity}
                                                      : state.position - {8'd0, operand_entry.word.quantity};
      result.state.headroom = state.headroom - operand_notional;
      result.state.tokens = tokens_less_one;
    end else begin
      result.state.tokens = tokens;
    end
    return result;
  endfunction

  // We run the update on both inputs of the distance-1 forward mux and let
  // the mux pick a result, so its select and fanout stay out of the checks.
  update_t update_forward;
  update_t update_operand;
  update_t order_update;
  account_state_t current;

  assign update_forward = update(loop_state);
  assign update_operand = update(operand_state);
  assign order_update = operand_forward ? update_forward : update_operand;
  assign current = operand_forward ? loop_state : operand_state;

  // new state
  account_state_t next_state;

  always_comb begin
    next_state = current;
    if (operand_slot) begin
      if (slot_fields[0])
        next_state.position = slot_state.position;
      if (slot_fields[1])
        next_state.headroom = slot_state.headroom;
      if (slot_fields[2]) begin
        next_state.tokens = slot_state.tokens;
        next_state.refill_epoch = slot_state.refill_epoch;
      end
    end else begin
      next_state = order_update.state;
    end
  end

  logic loop_valid;
  logic loop_slot;
  merge_entry_t loop_entry;
  logic [2:0] loop_epoch;
  logic [3:0] loop_code;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      loop_valid <= 1'b0;
      loop_slot <= 1'b0;
      loop_writes <= 1'b0;
    end else begin
      loop_valid <= operand_valid;
      loop_slot <= operand_slot;
      loop_writes <= operand_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      loop_index <= operand_index;
      loop_entry <= operand_entry;
      loop_epoch <= operand_epoch[2:0];
      loop_state <= next_state;
      loop_code <= order_update.code;
    end
  end

  // The banks take their write data from a copy of the loop register, to
  // keep the long wires to the macros off the loop.
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (operand_writes)
      write_data <= next_state;
  end

  // history of written states
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      history1_writes <= 1'b0;
    else
      history1_writes <= loop_writes;
  end

  always_ff @(posedge clk) begin
    history1_index <= loop_index;
    history1_state <= loop_state;
    history2_state <= history1_state;
  end

  // result and table answer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      res_valid <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      res_valid <= loop_valid && !loop_slot;
      tbl_ack <= loop_valid && loop_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_valid) begin
      res_code <= loop_code;
      res_entry <= loop_entry;
      res_epoch <= loop_epoch;
    end
  end

  // A limit or price answer is taken from the first flops and kept until the
  // slot leaves the loop; an account state answer comes from the loop.
  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_slot && slot_table == TABLE_LIMITS)
      tbl_rdata <= limits_word;
    else if (fetch_valid && fetch_slot && slot_table == TABLE_PRICE)
      tbl_rdata <= {32'd0, price_data};
    else if (loop_valid && loop_slot && slot_table == TABLE_STATE)
      tbl_rdata <= loop_state;
  end

  assign idle = !(slot_busy || issue_valid || latch_valid || fetch_valid || operand_valid || loop_valid || res_valid);

  // account state and limit banks
  logic [3:0] state_fail;
  logic [3:0] limits_fail;
  logic price_fail;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_enable;
    logic [6:0] read_row;
    logic write_enable;
    logic [6:0] write_row;
    logic limits_enable;
    logic limits_write;
    logic [6:0] limits_row;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        read_enable <= 1'b0;
        write_enable <= 1'b0;
        limits_enable <= 1'b0;
        limits_write <= 1'b0;
      end else begin
        read_enable <= take_state && take_index[1:0] == 2'(b);
        write_enable <= operand_writes && operand_index[1:0] == 2'(b);
        limits_enable <= take_limits && take_index[1:0] == 2'(b);
        limits_write <= slot_go && slot_write && slot_table == TABLE_LIMITS && take_index[1:0] == 2'(b);
      end
    end

    always_ff @(posedge clk) begin
      if (take_state)
        read_row <= take_index[8:2];
      if (operand_writes)
        write_row <= operand_index[8:2];
      if (take_limits)
        limits_row <= take_index[8:2];
    end

    rseq_sram_2p128x64 u_state (
      .clk(clk),
      .wr_en(write_enable),
      .wr_addr(write_row),
      .wr_data(write_data),
      .rd_en(read_enable),
      .rd_addr(read_row),
      .rd_data(state_data[b]),
      .test_mode(test_mode),
      .bist_active(bist_active),
      .bist_cmd(bist_cmd),
      .bist_fail(state_fail[b])
    );

    rseq_sram_1p128x64 u_limits (
      .clk(clk),
      .en(limits_enable),
      .wr(limits_write),
      .addr(limits_row),
      .wr_data(slot_wdata),
      .rd_data(limits_data[b]),
      .test_mode(test_mode),
      .bist_active(bist_active),
      .bist_cmd(bist_cmd),
      .bist_fail(limits_fail[b])
    );
  end

  // reference price memory
  logic price_enable;
  logic price_write;
  logic [7:0] price_address;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      price_enable <= 1'b0;
      price_write <= 1'b0;
    end else begin
      price_enable <= take_price;
      price_write <= slot_go && slot_write && slot_table == TABLE_PRICE;
    end
  end

  always_ff @(posedge clk) begin
    if (take_price)
      price_address <= take_instrument;
  end

  rseq_sram_1p256x32 u_price (
    .clk(clk),
    .en(price_enable),
    .wr(price_write),
    .addr(price_address),
    .wr_data(slot_wdata[31:0]),
    .rd_data(price_data),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_fail(price_fail)
  );

  assign bist_fail = {price_fail, limits_fail, state_fail};

endmodule
