// Top-level testbench of the risk sequencer
module rseq_tb;
  import rseq_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_EPOCH = 12'h010;
  localparam bit [11:0] REG_SEQUENCE = 12'h014;
  localparam bit [11:0] REG_ORDERS = 12'h020;
  localparam bit [11:0] REG_DECISIONS = 12'h024;
  localparam bit [11:0] REG_REJECTS = 12'h028;
  localparam bit [11:0] REG_CLOSES = 12'h02C;
  localparam bit [11:0] REG_TABLE_ACCESSES = 12'h030;
  localparam bit [11:0] REG_EGRESS_STALLS = 12'h034;
  localparam bit [11:0] REG_ADMISSION = 12'h038;
  localparam bit [11:0] REG_TBL_INDEX = 12'h040;
  localparam bit [11:0] REG_TBL_WDATA_LO = 12'h044;
  localparam bit [11:0] REG_TBL_WDATA_HI = 12'h048;
  localparam bit [11:0] REG_TBL_CMD = 12'h04C;
  localparam bit [11:0] REG_TBL_RDATA_LO = 12'h050;
  localparam bit [11:0] REG_TBL_RDATA_HI = 12'h054;
  localparam bit [11:0] REG_BIST_CTRL = 12'h060;
  localparam bit [11:0] REG_BIST_STATUS = 12'h064;
  localparam bit [11:0] REG_BIST_FAIL = 12'h068;
  localparam bit [11:0] REG_BIST_CYCLES = 12'h06C;

  localparam bit [31:0] ID_VALUE = 32'h52534551;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam int HISTORY = 256;
  localparam int BIST_LIMIT = 12000;
  localparam int LATENCY_LIMIT = 16;

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_SLVERR,
    EXPECT_ANY
  } expect_t;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  typedef struct {
    descriptor_t descriptor;
    bit          stamp_now;
    int          lag;
    bit          timed;
    bit [31:0]   not_before;
  } offer_t;

  typedef struct {
    bit enabled;
    int rate;
    int gap_max;
    int account_low;
    int account_high;
    int run_max;
    int instrument_low;
    int instrument_high;
    int quantity_max;
    int malformed_percent;
    int disorder_percent;
  } traffic_t;

  typedef struct {
    longint first;
    longint last;
  } interval_t;

  // ports of the design
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         axi_aresetn;
  logic [31:0]  time_base;
  logic [7:0]   ing_valid;
  wire  [7:0]   ing_ready;
  logic [511:0] ing_data;
  wire          egr_valid;
  logic         egr_ready;
  wire  [95:0]  egr_data;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         bist_start;
  wire          bist_done;
  wire          bist_pass;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  rseq dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .time_base   (time_base),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_data    (egr_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      cycle = 0;
  int          errors = 0;
  longint      watchdog_limit = 400000;
  bit          judging = 0;
  bit          axi_judging = 0;
  bit [63:0]   random_state = 0;
  rseq_model   model;

  function automatic bit [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // A fault that repeats every cycle is printed three times and counted after that.
  int          printed = 0;
  int          repeats[string];

  function automatic void error(string text, string kind = "");
    errors++;
    if (kind != "") begin
      repeats[kind] = repeats.exists(kind) ? repeats[kind] + 1 : 1;
      if (repeats[kind] > 3) return;
    end
    printed++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (printed >= 40) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note_model();
    if (model.complaint != "") error(model.complaint);
    model.complaint = "";
  endfunction

  // clocks, aclk rising with every second rising edge of clk
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // core side: resets, time base, ingress, egress, BIST pins

  int          core_low = 0;
  bit          first_after_core_reset = 0;
  longint      core_released = -10;
  interval_t   core_resets[$];
  longint      core_reset_at = -1;
  longint      core_reset_begun = -1;
  int          core_reset_length = 0;
  int          resets_met_ready = 0;
  int          resets_met_valid = 0;

  offer_t      port_queue[PORTS][$];
  offer_t      offered[PORTS];
  bit [7:0]    offering = 0;
  int          gap[PORTS] = '{default: 0};
  traffic_t    traffic[PORTS];
  int          run_left[PORTS] = '{default: 0};
  int          run_account[PORTS] = '{default: 0};
  longint      last_blocked[PORTS] = '{default: 0};
  bit          ready_before[PORTS] = '{default: 0};
  bit          accepted_before[PORTS] = '{default: 0};

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          ready_burst_left = 0;
  bit          ready_burst_level = 1;
  longint      stall_from = -1;
  longint      stall_until = -1;
  bit          egress_waiting = 0;
  bit [95:0]   egress_held = 0;

  longint      close_cycle[bit [23:0]];
  bit          first_valid_seen[longint];
  longint      latency_from = -1;
  int          latency_limit = 0;
  int          latency_max = -1;
  int          latency_last = 0;
  int          latency_log[$];
  bit          measure_rate = 0;
  int          rate_min = -1;
  longint      burst_first = 0;
  longint      burst_count = 0;

  bit          shadow_enable = 0;
  bit          shadow_enable_known = 1;
  bit          ctrl_writing = 0;
  longint      ctrl_answer_cycle = -100;
  bit          bist_running = 0;
  bit          bist_done_seen = 0;
  longint      bist_start_cycle = -1;
  longint      bist_done_cycle = -1;
  longint      bist_fall_allowed_until = -1;

  bit [19:0]   reference_price[INSTRUMENTS] = '{default: 0};
  bit [11:0]   collar[INSTRUMENTS] = '{default: 0};

  order_t      accepted_log[$];
  bit          log_acceptances = 0;
  bit [95:0]   decision_log[$];
  bit          log_decisions = 0;
  int          held_by_stamp = 0;
  int          accepted_at_close = 0;

  tally_t      history[HISTORY];

  // admission as the ports show it
  rseq_schedule schedule;
  bit          path_clear = 0;
  bit          table_busy = 0;
  bit          table_cut = 0;
  bit [2:0]    cap_allowed[bit [23:0]];
  int          cap_hit[bit [23:0]];
  int          blocked_cycles[PORTS] = '{default: 0};
  longint      table_w[$];
  longint      table_b[$];
  longint      all_valid_since = 0;
  int          cap_read[bit [23:0]];
  int          epoch_cap[bit [23:0]];
  int          epoch_orders[bit [23:0]];
  longint      first_accept[bit [23:0]];
  longint      tree_left[bit [23:0]];
  int          openings_checked = 0;
  int          opening_margin = 1000;
  int          held_at_cap = 0;
  int          held_at_cap_flagged = 0;
  longint      first_decision[bit [23:0]];
  longint      first_gap[bit [23:0]];
  int          latency_of[bit [23:0]];
  bit [23:0]   rate_from = 0;
  int          rate_epochs = 0;
  longint      rate_first = -1;
  longint      rate_count = 0;
  int          rate_result = -1;
  longint      table_wait_last = 0;
  longint      table_wait_max = 0;
  longint      table_seen = -100000;
  int          admission_cap = 0;
  int          admission_lag = 0;
  int          admission_reads = 0;
  int          caps_fixed = 0;
  int          cap_hits = 0;
  bit          table_traffic_on = 0;
  longint      table_answers[$];
  bit          table_traffic_done = 1;
  int          count_before[PORTS] = '{default: 0};
  bit          held_arrival[longint];
  bit          egress_taken = 0;
  bit          egress_new_clear = 0;

  always @(posedge clk) begin
    core_reset_sample();
    if (judging) begin
      time_sample();
      ingress_sample();
      egress_sample();
      bist_sample();
      admission_sample();
      history[cycle % HISTORY] = model.tally;
    end
    drive_core();
  end

  function automatic void core_reset_sample();
    first_after_core_reset = 0;
    if (rst_n !== 1'b1) begin
      core_low++;
      if (core_low == 1) core_resets.push_back('{first: cycle, last: -1});
      if (core_low == 3) core_reset_acted();
    end
    else begin
      if (core_low > 0) begin
        first_after_core_reset = 1;
        core_released = cycle;
        core_resets[core_resets.size() - 1].last = cycle;
      end
      core_low = 0;
    end
  endfunction

  // A handshake at the edge that first samples rst_n low still counts, and the
  // order or decision it moves is lost or taken with the rest. From the cycle
  // after that edge ing_ready and egr_valid are low. The model forgets the
  // block's contents at the third low sample, when the registered reset has
  // cleared them.
  function automatic void core_reset_acted();
    model.core_reset();
    note_model();
    judging = 1;
    shadow_index = 0;
    shadow_low = 0;
    shadow_high = 0;
    shadow_stale = 0;
    shadow_enable = 0;
    shadow_enable_known = 1;
    ctrl_answer_cycle = cycle;
    bist_running = 0;
    egress_waiting = 0;
    for (int p = 0; p < PORTS; p++) last_blocked[p] = cycle;
    schedule.restart(cycle);
    table_busy = 0;
    table_cut = 0;
    table_ended(cycle);
    path_clear = 1;
    count_before = '{default: 0};
    tree_left.delete();
    first_accept.delete();
  endfunction

  function automatic void time_sample();
    bit        was_valid = model.epoch_valid;
    bit [23:0] closing = model.epoch;
    int        counts[PORTS] = model.port_count;
    if (core_low >= 3) return;
    if (model.sample_time(time_base) && was_valid) begin
      close_cycle[closing] = cycle;
      schedule.close(cycle, model.closed_size);
      epoch_cap[closing] = model.closed_cap;
      epoch_orders[closing] = model.closed_size;
      count_before = counts;
      forget_epochs(closing);
    end
  endfunction

  // records of epochs long gone
  function automatic void forget_epochs(bit [23:0] now);
    bit [23:0] old[$];
    foreach (first_accept[e]) if (24'(now - e) >= 24'd16 && 24'(now - e) < 24'h80_0000) old.push_back(e);
    foreach (old[i]) first_accept.delete(old[i]);
    old.delete();
    foreach (tree_left[e]) if (24'(now - e) >= 24'd16 && 24'(now - e) < 24'h80_0000) old.push_back(e);
    foreach (old[i]) tree_left.delete(old[i]);
  endfunction

  // table accesses from the W handshake of TBL_CMD to their end, kept for a while
  function automatic void table_ended(longint at);
    while (table_b.size() > 0 && table_b[0] >= 0 && table_b[0] < cycle - 4 * EPOCH_SLOTS) begin
      void'(table_w.pop_front());
      void'(table_b.pop_front());
    end
    foreach (table_b[i]) if (table_b[i] < 0) table_b[i] = at;
  endfunction

  // caps as a set: bit 0 for 30, bit 1 for 31, bit 2 for 32
  function automatic bit [2:0] cap_set(bit [23:0] epoch);
    return cap_allowed.exists(epoch) ? cap_allowed[epoch] : 3'b111;
  endfunction

  function automatic string caps_named(bit [2:0] set);
    string text = "";
    for (int k = 0; k < 3; k++) if (set[k]) text = {text, $sformatf(" %0d", PORT_CAP_LOW + k)};
    return text;
  endfunction

  // The least cap that the open epoch can have: what the rule gives from the
  // ports at cycle 251 of the epoch before, what a port has taken in it, and
  // what ADMISSION showed in it.
  function automatic int cap_lower(bit [23:0] epoch);
    bit [2:0] set = cap_set(epoch);
    int       low = set[0] ? PORT_CAP_LOW : set[1] ? PORT_CAP - 1 : PORT_CAP;
    if (cap_read.exists(epoch) && cap_read[epoch] > low) low = cap_read[epoch];
    for (int p = 0; p < PORTS; p++) if (model.port_count[p] > low) low = model.port_count[p];
    return low;
  endfunction

  function automatic int cap_upper(bit [23:0] epoch);
    bit [2:0] set = cap_set(epoch);
    int       high = set[2] ? PORT_CAP : set[1] ? PORT_CAP - 1 : PORT_CAP_LOW;
    if (cap_read.exists(epoch) && cap_read[epoch] < high) high = cap_read[epoch];
    return high;
  endfunction

  // The cap rule at cycle 251 of epoch n gives the cap of n+1. It takes the lag
  // after the egress cycle 249 and counts the running window's cycles from 250
  // on as still to come. Table accesses that may have taken free slots, and a
  // waiting access, widen the set, because the pins do not show when an access
  // reaches the engine.
  function automatic void decide_caps(bit [23:0] epoch);
    longint   decided = cycle - 1;
    longint   seen = decided - 2;
    bit [2:0] result = 0;
    bit [2:0] now = cap_set(epoch);
    int       room = 0;
    bit       waiting = 0;
    longint   start;

    // the cap that the open epoch showed, where the ports or ADMISSION showed one
    if (cap_hit.exists(epoch)) now = 3'b001 << (cap_hit[epoch] - PORT_CAP_LOW);
    else if (cap_read.exists(epoch) && cap_read[epoch] >= PORT_CAP_LOW && cap_read[epoch] <= PORT_CAP)
      now = 3'b001 << (cap_read[epoch] - PORT_CAP_LOW);
    if (!schedule.known(seen)) begin
      cap_allowed[epoch + 24'd1] = 3'b111;
      return;
    end
    for (longint at = decided - 1; at <= decided; at++) if (schedule.table_at(at)) waiting = 1;

    // accesses that may have been granted in the running window
    start = schedule.window_start(seen);
    foreach (table_w[i]) if (table_w[i] <= decided && (table_b[i] < 0 || table_b[i] >= start)) room++;

    for (int r = 0; r <= room; r++)
      for (int w = 0; w <= int'(waiting); w++)
        for (int k = 0; k < 3; k++) begin
          longint lag = schedule.lag(seen) - r;
          longint need = (lag > 0 ? lag : 0) + w;
          longint ahead = schedule.left_after(seen) - schedule.due_after(seen) - r;
          longint reserve = 8 * (2 - k) + (ahead > 0 ? ahead : 0);
          if (!now[k]) continue;
          if (need <= reserve) result[2] = 1;
          else if (lag > 0) result[0] = 1;
          else result[1] = 1;
        end
    cap_allowed[epoch + 24'd1] = result;
    if ($countones(result) == 1) caps_fixed++;
  endfunction

  // No order of epoch n may be taken while entries of epoch n-2 or older are in
  // the lanes or the tree. With the egress path clear, the last entry of an
  // epoch left the tree ISSUE_TO_EGRESS cycles before its decision reached egr_valid.
  function automatic void note_tree_left(bit [23:0] epoch, longint left);
    tree_left[epoch] = left;
    foreach (first_accept[e]) begin
      bit [23:0] age = e - epoch;
      if (age < 24'd2 || age >= 24'h80_0000) continue;
      if (first_accept[e] <= left)
        error($sformatf("an order of epoch 0x%0h was accepted at cycle %0d, while epoch 0x%0h was in the tree until cycle %0d",
                        e, first_accept[e], epoch, left));
      if (age == 24'd2) note_opening(left, first_accept[e]);
    end
  endfunction

  // Ready rises at most 3 cycles after the entries of epoch n-2 have left the
  // tree, or after the epoch opens, so with every port offering the first
  // order of epoch n is taken within 4 cycles of the later of the two.
  function automatic void note_opening(longint left, longint opened);
    int     margin = int'(opened - left);
    longint start = opened - longint'(8'(time_base[7:0] - 8'(cycle - opened)));
    openings_checked++;
    if (margin < opening_margin) opening_margin = margin;
    if (all_valid_since <= left + 1 && all_valid_since <= start && opened > left + 4 && opened > start + 3)
      error($sformatf("with every port offering, the first order of an epoch was taken in its cycle %0d, %0d cycles after epoch n-2 left the tree",
                      opened - start, margin));
  endfunction

  function automatic void note_cap_hit(int p, bit [23:0] epoch);
    int count = model.port_count[p];
    if (!cap_set(epoch)[count - PORT_CAP_LOW])
      error($sformatf("port %0d held at %0d orders in epoch 0x%0h, where the rule gives a cap of%s", p, count, epoch,
                      caps_named(cap_set(epoch))), "cap");
    if (cap_hit.exists(epoch) && cap_hit[epoch] != count)
      error($sformatf("ports held at %0d and %0d orders in epoch 0x%0h", cap_hit[epoch], count, epoch));
    cap_hit[epoch] = count;
    cap_hits++;
  endfunction

  function automatic void admission_sample();
    if (core_low >= 3 || first_after_core_reset) return;
    schedule.step(cycle, egress_taken, table_busy);
    if (table_busy) table_seen = cycle;
    if (time_base[7:0] == 8'(CAP_DECISION + 1)) decide_caps(time_base[31:8]);
  endfunction

  // Entries of an epoch leave the merge tree before their decisions leave the
  // block, and the engine and egress buffer between them hold far fewer than
  // this many, so more decisions inside than this mean entries still in the tree.
  localparam int PAST_TREE = 32;

  function automatic void ingress_sample();
    bit [23:0] epoch = time_base[31:8];
    int        older = model.held_in(epoch - 24'd2);
    int        all_older = model.held_before(epoch, 2);
    int        next_older = model.held_before(epoch, 1);
    bit        last_cycles = time_base[7:0] >= 8'd254;
    bit        window = core_low == 1;
    bit        stopped = core_low >= 2 || first_after_core_reset;
    bit        enable_on = shadow_enable_known && shadow_enable && !ctrl_writing;
    bit        enable_off = shadow_enable_known && !shadow_enable && !ctrl_writing && cycle > ctrl_answer_cycle + 4;
    int        cap_low = cap_lower(epoch);
    int        cap_high = cap_upper(epoch);
    bit        other = core_low > 0 || first_after_core_reset || !enable_on || bist_running || all_older > 0 ||
                       (last_cycles && next_older > 0);

    if (ing_valid != 8'hFF || other) all_valid_since = cycle + 1;
    if (window && ing_ready !== 8'h00) resets_met_ready++;
    for (int p = 0; p < PORTS; p++) begin
      bit     taken = ing_valid[p] && ing_ready[p] === 1'b1;
      bit     blocked;
      order_t order;

      // readiness (the last two cycles of an epoch may already follow the next one)
      blocked = core_low > 0 || first_after_core_reset || !enable_on || bist_running ||
                model.port_count[p] >= cap_low || all_older > 0 ||
                (model.port_count[p] - int'(accepted_before[p]) == cap_low - 1 && ready_before[p]) ||
                (last_cycles && next_older > 0);
      ready_before[p] = ing_ready[p] === 1'b1;
      accepted_before[p] = 0;
      // a port held low longer than ready takes to rise, for no other cause, shows the cap
      if (ing_valid[p] && ing_ready[p] !== 1'b1 && !other) blocked_cycles[p]++;
      else blocked_cycles[p] = 0;
      if (blocked_cycles[p] == 5 && model.port_count[p] >= PORT_CAP_LOW) note_cap_hit(p, epoch);
      if (blocked) last_blocked[p] = cycle;
      else if (ing_ready[p] !== 1'b1 && cycle > last_blocked[p] + 3)
        error($sformatf("port %0d ready low with no cause (epoch 0x%0h cycle %0d of it, %0d accepted)",
                        p, epoch, time_base[7:0], model.port_count[p]), "ready low");
      if ((stopped || cycle == core_released + 1) && ing_ready[p] !== 1'b0)
        error($sformatf("port %0d ready high after the edge that sampled rst_n low, or in the two cycles after its release", p));
      if (bist_running && ing_ready[p] !== 1'b0) error($sformatf("port %0d ready high during a memory BIST run", p));

      if (!taken) continue;
      if (window) begin
        model.lost_order(offered[p].descriptor);
        continue;
      end
      if (stopped) continue;

      if (enable_off) error($sformatf("port %0d accepted an order while CTRL.ENABLE is 0", p));
      if (bist_running) error($sformatf("port %0d accepted an order during a memory BIST run", p));
      if (model.port_count[p] >= cap_high)
        error($sformatf("port %0d accepted a descriptor beyond %0d in epoch 0x%0h", p, cap_high, epoch), "beyond cap");
      if (older > PAST_TREE)
        error($sformatf("port %0d accepted an order of epoch 0x%0h while %0d decisions of epoch 0x%0h are inside",
                        p, epoch, older, epoch - 24'd2), "three epochs");

      // an order held across the close by the cap of 32
      if (model.port_count[p] == 0 && count_before[p] == PORT_CAP && close_cycle.exists(epoch - 24'd1) &&
          offered[p].descriptor.stamp_epoch == 2'(epoch - 24'd1)) begin
        held_at_cap++;
        held_arrival[model.arrivals] = 1;
      end
      order = model.accept(p, offered[p].descriptor, time_base, cycle);
      accepted_before[p] = 1;
      if (!first_accept.exists(order.epoch)) begin
        first_accept[order.epoch] = cycle;
        if (tree_left.exists(order.epoch - 24'd2)) note_opening(tree_left[order.epoch - 24'd2], cycle);
      end
      if (order.descriptor.stamp_epoch != epoch[1:0] && order.descriptor.stamp <= time_base[7:0]) held_by_stamp++;
      if (time_base[7:0] == 8'd0) accepted_at_close++;
      if (log_acceptances) accepted_log.push_back(order);
    end
  endfunction

  function automatic void egress_sample();
    bit [95:0] expected;
    order_t    next;
    bit        window = core_low == 1;
    bit        fresh;

    egress_taken = 0;
    egress_new_clear = path_clear;
    if (window && egr_valid === 1'b1) resets_met_valid++;
    if (core_low >= 2 || first_after_core_reset) begin
      if (egr_valid !== 1'b0) error("egr_valid high after the edge that sampled rst_n low, or in the first cycle after its release");
      egress_waiting = 0;
      path_clear = 1;
      return;
    end

    if (egress_waiting && !window && (egr_valid !== 1'b1 || egr_data !== egress_held))
      error("egress decision withdrawn or changed before it was taken");
    fresh = egr_valid === 1'b1 && !egress_waiting;
    egress_waiting = egr_valid === 1'b1 && egr_ready !== 1'b1;
    egress_held = egr_data;
    // the egress path is clear once egr_valid is low, until a decision waits
    if (egr_valid !== 1'b1) path_clear = 1;
    else if (egr_ready !== 1'b1) path_clear = 0;
    if (egr_valid !== 1'b1) return;

    if (!model.next_order(next)) begin
      error($sformatf("egr_valid high with no decision due (%s)", describe_word(egr_data)));
      if (egr_ready) egress_waiting = 0;
      return;
    end
    if (fresh) begin
      if (next.last_of_epoch && egress_new_clear && !window) note_tree_left(next.epoch, cycle - ISSUE_TO_EGRESS);
      if (next.first_of_epoch) note_rate(next.epoch);
    end
    if (next.first_of_epoch && !first_valid_seen.exists(next.serial)) begin
      first_valid_seen[next.serial] = 1;
      first_decision[next.epoch] = cycle;
      note_latency(next);
    end
    if (egr_ready !== 1'b1) begin
      model.tally.stalls++;
      return;
    end

    if (!model.decide(egr_data, expected))
      error($sformatf("decision mismatch for %s\n    seen     %s\n    expected %s",
                      describe_order(next), describe_word(egr_data), describe_word(expected)));
    note_model();
    if (log_decisions) decision_log.push_back(egr_data);
    if (!window) egress_taken = 1;
    if (held_arrival.exists(next.arrival)) begin
      if (egr_data[63:60] == 4'd2) held_at_cap_flagged++;
      held_arrival.delete(next.arrival);
    end
    if (rate_first >= 0 && rate_result < 0 && 24'(next.epoch - rate_from) < 24'(rate_epochs)) rate_count++;

    if (next.first_of_epoch) begin
      burst_first = cycle;
      burst_count = 0;
    end
    burst_count++;
    if (cycle - burst_first + 1 != burst_count && !first_gap.exists(next.epoch)) first_gap[next.epoch] = cycle;
    if (next.last_of_epoch && measure_rate) begin
      int rate = int'(1000 * burst_count / (cycle - burst_first + 1));
      if (rate_min < 0 || rate < rate_min) rate_min = rate;
      if (rate < 1000)
        error($sformatf("epoch 0x%0h left as %0d decisions in %0d cycles", next.epoch, burst_count,
                        cycle - burst_first + 1));
    end
  endfunction

  // decisions per 1000 cycles over whole epochs, from the first decision of the
  // first to the first decision of the epoch after the last
  function automatic void note_rate(bit [23:0] epoch);
    if (rate_epochs == 0 || rate_result >= 0) return;
    if (epoch == rate_from) begin
      rate_first = cycle;
      rate_count = 0;
    end
    else if (rate_first >= 0 && epoch == rate_from + 24'(rate_epochs))
      rate_result = int'(1000 * rate_count / (cycle - rate_first));
  endfunction

  function automatic void note_latency(order_t next);
    longint closed;
    if (!close_cycle.exists(next.epoch)) return;
    closed = close_cycle[next.epoch];
    latency_last = int'(cycle - closed);
    latency_log.push_back(latency_last);
    latency_of[next.epoch] = latency_last;
    if (latency_from < 0 || closed < latency_from) return;
    if (latency_last > latency_max) latency_max = latency_last;
    if (latency_limit > 0 && latency_last > latency_limit)
      error($sformatf("first decision of epoch 0x%0h came %0d cycles after its close", next.epoch, latency_last));
  endfunction

  function automatic void bist_sample();
    if (core_low >= 3 || first_after_core_reset) begin
      if (bist_done !== 1'b0 || bist_pass !== 1'b0) error("bist_done or bist_pass high during the core reset");
      bist_done_seen = 0;
      return;
    end
    if (core_low > 0) return;
    if (bist_pass === 1'b1 && bist_done !== 1'b1) error("bist_pass high without bist_done");
    if (bist_done === 1'b1 && !bist_done_seen) begin
      bist_done_cycle = cycle;
      if (!bist_running) error("bist_done rose with no run in progress");
      bist_running = 0;
    end
    if (bist_done !== 1'b1 && bist_done_seen && cycle > bist_fall_allowed_until)
      error("bist_done fell with no accepted start");
    bist_done_seen = bist_done === 1'b1;
  endfunction

  task automatic drive_core();
    bit [31:0] next_time = time_base + 32'd1;
    bit        level;

    time_base <= next_time;

    // scheduled core reset
    if (core_reset_at >= 0 && core_reset_begun < 0 && cycle + 1 >= core_reset_at) begin
      rst_n <= 1'b0;
      core_reset_begun = cycle + 1;
    end
    if (core_reset_begun >= 0 && cycle + 1 == core_reset_begun + core_reset_length) begin
      rst_n <= 1'b1;
      core_reset_at = -1;
      core_reset_begun = -1;
    end

    // ingress offers
    for (int p = 0; p < PORTS; p++) begin
      bit taken = offering[p] && ing_ready[p] === 1'b1;
      if (offering[p] && !taken) continue;
      if (taken) begin
        offering[p] = 0;
        gap[p] = traffic[p].enabled ? random_range(0, traffic[p].gap_max) : 0;
      end
      if (gap[p] > 0) begin
        gap[p]--;
        continue;
      end
      if (port_queue[p].size() == 0 && traffic[p].enabled && judging && chance(traffic[p].rate))
        port_queue[p].push_back(make_offer(p));
      if (port_queue[p].size() == 0) continue;
      if (port_queue[p][0].timed && $signed(next_time - port_queue[p][0].not_before) < 0) continue;
      offered[p] = port_queue[p].pop_front();
      if (offered[p].stamp_now) begin
        bit [31:0] stamped = next_time - 32'(offered[p].lag);
        offered[p].descriptor.stamp_epoch = stamped[9:8];
        offered[p].descriptor.stamp = stamped[7:0];
      end
      offering[p] = 1;
    end
    ing_valid <= offering;
    for (int p = 0; p < PORTS; p++) ing_data[64*p +: 64] <= offered[p].descriptor;

    // egress ready
    case (ready_mode)
      READY_HIGH: level = 1;
      READY_RANDOM: level = chance(ready_percent);
      default: begin
        if (ready_burst_left <= 0) begin
          ready_burst_level = !ready_burst_level;
          ready_burst_left = ready_burst_level ? random_range(1, 40) : random_range(1, 12);
        end
        ready_burst_left--;
        level = ready_burst_level;
      end
    endcase
    if (cycle + 1 >= stall_from && cycle + 1 < stall_until) level = 0;
    egr_ready <= level;
  endtask

  function automatic descriptor_t make_order(int p);
    traffic_t    t = traffic[p];
    descriptor_t d;
    int          instrument;
    int          spread;
    int          price;

    if (run_left[p] <= 0) begin
      run_account[p] = random_range(t.account_low, t.account_high);
      run_left[p] = random_range(1, t.run_max);
    end
    run_left[p]--;
    instrument = random_range(t.instrument_low, t.instrument_high);
    spread = int'(collar[instrument]) + int'(collar[instrument]) / 8;
    price = int'(reference_price[instrument]) + random_range(-spread, spread);
    if (price < 1) price = 1;
    if (price > 20'hFFFFF) price = 20'hFFFFF;

    d.account = 9'(run_account[p]);
    d.instrument = 8'(instrument);
    d.side = random32() & 1;
    d.quantity = 16'(random_range(1, t.quantity_max));
    if (chance(t.malformed_percent)) d.quantity = 0;
    d.price = 20'(price);
    return d;
  endfunction

  function automatic offer_t make_offer(int p);
    offer_t offer;
    offer.descriptor = make_order(p);
    offer.stamp_now = 1;
    offer.lag = chance(traffic[p].disorder_percent) ? random_range(1, 60) : 0;
    offer.timed = 0;
    return offer;
  endfunction

  // AXI4-Lite master, one write and one read at a time

  int          axi_low = 0;
  int          axi_reset_left = 3;
  bit          axi_reset_with_core = 0;
  interval_t   axi_resets[$];
  int          axi_delay_max = 3;
  int          axi_resets_met[5] = '{default: 0};

  bit          write_go = 0;
  bit          write_busy = 0;
  bit          write_done = 0;
  bit          write_lost = 0;
  bit          write_address_done = 0;
  bit          write_data_done = 0;
  bit          write_issued = 0;
  bit [11:0]   write_address = 0;
  bit [31:0]   write_data = 0;
  bit [3:0]    write_strobe = 0;
  int          write_address_delay = 0;
  int          write_data_delay = 0;
  int          write_response_delay = 0;
  int          write_age = 0;
  int          write_response_age = 0;
  bit [1:0]    write_response = 0;
  longint      write_start_cycle = 0;
  longint      write_address_cycle = 0;
  longint      write_response_cycle = 0;
  longint      write_valid_cycle = 0;
  longint      write_data_cycle = 0;
  int          write_access = 0;
  int          write_axi_reset_at = -1;
  int          write_core_reset_after = -1;
  int          write_both_reset_at = -1;

  bit          read_go = 0;
  bit          read_busy = 0;
  bit          read_done = 0;
  bit          read_lost = 0;
  bit          read_address_done = 0;
  bit [11:0]   read_address = 0;
  int          read_address_delay = 0;
  int          read_response_delay = 0;
  int          read_age = 0;
  int          read_response_age = 0;
  bit [31:0]   read_data = 0;
  bit [1:0]    read_response = 0;
  longint      read_start_cycle = 0;
  longint      read_address_cycle = 0;
  longint      read_response_cycle = 0;
  longint      read_valid_cycle = 0;
  int          read_axi_reset_at = -1;
  int          read_core_reset_after = -1;

  bit          bvalid_waiting = 0;
  bit          rvalid_waiting = 0;
  bit [1:0]    held_bresp = 0;
  bit [1:0]    held_rresp = 0;
  bit [31:0]   held_rdata = 0;

  bit [31:0]   shadow_index = 0;
  bit [31:0]   shadow_low = 0;
  bit [31:0]   shadow_high = 0;
  bit          shadow_stale = 0;
  int          last_table_read = -1;

  always @(posedge aclk) begin
    axi_sample();
    axi_drive();
  end

  function automatic bit same_register(bit [11:0] address, bit [11:0] register);
    return address[11:2] == register[11:2];
  endfunction

  function automatic void axi_sample();
    bit low = axi_aresetn !== 1'b1;

    if (low) begin
      axi_low++;
      if (axi_low == 1) axi_resets.push_back('{first: cycle, last: -1});
      if (axi_low == 3) axi_judging = 1;
    end
    else begin
      if (axi_low > 0) axi_resets[axi_resets.size() - 1].last = cycle;
      axi_low = 0;
    end
    if (!axi_judging) return;

    // A handshake at the edge that first samples axi_aresetn low still counts,
    // and the access it belongs to is cut. From the next aclk cycle on, the
    // slave's ready and response valid outputs are low. The bench lowers
    // BREADY and RREADY with the reset, so a response shown at the first low
    // sample is one held by the master.
    if (axi_low == 1) begin
      if (axi_awready === 1'b1) axi_resets_met[0]++;
      if (axi_wready === 1'b1) axi_resets_met[1]++;
      if (axi_arready === 1'b1) axi_resets_met[2]++;
      if (axi_bvalid === 1'b1) axi_resets_met[3]++;
      if (axi_rvalid === 1'b1) axi_resets_met[4]++;
    end
    if (axi_low >= 2) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0)
        error($sformatf("AXI ready or response valid high after the edge that sampled axi_aresetn low (%0d low samples)",
                        axi_low));
      bvalid_waiting = 0;
      rvalid_waiting = 0;
      return;
    end
    if (axi_low > 0) begin
      bvalid_waiting = 0;
      rvalid_waiting = 0;
      return;
    end

    // response rules
    if (bvalid_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
      error("write response withdrawn or changed before it was taken");
    if (rvalid_waiting && (axi_rvalid !== 1'b1 || axi_rresp !== held_rresp || axi_rdata !== held_rdata))
      error("read response withdrawn or changed before it was taken");
    bvalid_waiting = axi_bvalid === 1'b1 && !axi_bready;
    rvalid_waiting = axi_rvalid === 1'b1 && !axi_rready;
    held_bresp = axi_bresp;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;
    if (axi_bvalid === 1'b1 && !(write_busy && write_address_done && write_data_done))
      error("write response with no write waiting for one");
    if (axi_rvalid === 1'b1 && !(read_busy && read_address_done))
      error("read response with no read waiting for one");

    // an access cut by the AXI reset has finished in the core once the slave takes another
    if (table_cut && ((axi_awvalid && axi_awready === 1'b1) || (axi_arvalid && axi_arready === 1'b1))) begin
      table_busy = 0;
      table_cut = 0;
      table_ended(cycle);
    end

    // write progress
    if (write_busy && axi_bvalid === 1'b1 && write_response_age == 0) write_valid_cycle = cycle;
    if (read_busy && axi_rvalid === 1'b1 && read_response_age == 0) read_valid_cycle = cycle;
    if (write_busy) begin
      if (axi_bvalid === 1'b1 && axi_bready && write_address_done && write_data_done) write_finish();
      else begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          write_address_done = 1;
          write_address_cycle = cycle;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          write_data_done = 1;
          write_data_cycle = cycle;
        end
        if (write_address_done && write_data_done && !write_issued) write_issue();
        if (axi_bvalid === 1'b1) write_response_age++;
      end
    end

    // read progress
    if (read_busy) begin
      if (axi_rvalid === 1'b1 && axi_rready && read_address_done) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
        read_response_cycle = cycle;
        read_done = 1;
        read_busy = 0;
        read_axi_reset_at = -1;
      end
      else begin
        if (axi_arvalid && axi_arready === 1'b1) begin
          read_address_done = 1;
          read_address_cycle = cycle;
        end
        if (axi_rvalid === 1'b1) read_response_age++;
      end
    end
  endfunction

  function automatic void write_issue();
    write_issued = 1;
    if (same_register(write_address, REG_TBL_CMD) && write_strobe[0]) begin
      write_access = model.issue(write_data[0], table_t'(shadow_index[17:16]), int'(shadow_index[8:0]),
                                 {shadow_high, shadow_low}, write_data[6:4]);
      if (!write_data[0]) last_table_read = write_access;
      table_busy = 1;
      table_w.push_back(cycle);
      table_b.push_back(-1);
    end
  endfunction

  function automatic void write_finish();
    write_axi_reset_at = -1;
    write_both_reset_at = -1;
    write_response = axi_bresp;
    write_response_cycle = cycle;
    write_done = 1;
    write_busy = 0;
    if (write_access >= 0) begin
      model.answer(write_access, write_response == OKAY);
      note_model();
      table_busy = 0;
      table_ended(write_valid_cycle);
      table_wait_last = write_valid_cycle - write_data_cycle;
      if (write_response == OKAY) table_answers.push_back(write_valid_cycle);
      if (table_wait_last > table_wait_max) table_wait_max = table_wait_last;
    end
    if (write_response == OKAY) shadow_update(write_address, write_data, write_strobe);
    if (same_register(write_address, REG_CTRL)) begin
      ctrl_writing = 0;
      ctrl_answer_cycle = cycle;
    end
    if (same_register(write_address, REG_BIST_CTRL)) bist_fall_allowed_until = cycle + 8;
    if (same_register(write_address, REG_BIST_CTRL) && write_strobe[0] && write_data[0] && write_response == OKAY)
      bist_accepted();
  endfunction

  function automatic void shadow_update(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (same_register(address, REG_CTRL) && strobe[0]) begin
      shadow_enable = data[0];
      shadow_enable_known = 1;
    end
    if (same_register(address, REG_TBL_INDEX)) shadow_index = ((shadow_index & ~mask) | (data & mask)) & 32'h0003_01FF;
    if (same_register(address, REG_TBL_WDATA_LO)) shadow_low = (shadow_low & ~mask) | (data & mask);
    if (same_register(address, REG_TBL_WDATA_HI)) shadow_high = (shadow_high & ~mask) | (data & mask);
  endfunction

  function automatic void bist_accepted();
    bist_running = 1;
    if (bist_fall_allowed_until < cycle + 8) bist_fall_allowed_until = cycle + 8;
    bist_start_cycle = cycle;
    model.tables_lost();
  endfunction

  task automatic axi_drive();
    // new accesses, only after an edge that saw the reset high
    if (axi_aresetn === 1'b1 && axi_reset_left == 0) begin
      if (write_go && !write_busy) begin
        write_go = 0;
        write_busy = 1;
        write_lost = 0;
        write_address_done = 0;
        write_data_done = 0;
        write_issued = 0;
        write_age = 0;
        write_response_age = 0;
        write_access = -1;
        write_start_cycle = cycle;
        if (same_register(write_address, REG_CTRL)) ctrl_writing = 1;
        if (same_register(write_address, REG_BIST_CTRL)) bist_fall_allowed_until = cycle + 100000;
        if (write_core_reset_after >= 0) schedule_core_reset(cycle + 1 + write_core_reset_after, 8);
        write_core_reset_after = -1;
      end
      if (read_go && !read_busy) begin
        read_go = 0;
        read_busy = 1;
        read_lost = 0;
        read_address_done = 0;
        read_age = 0;
        read_response_age = 0;
        read_start_cycle = cycle;
        if (read_core_reset_after >= 0) schedule_core_reset(cycle + 1 + read_core_reset_after, 8);
        read_core_reset_after = -1;
      end
    end

    // requested resets, timed from the start of an access
    if (write_busy && write_age == write_axi_reset_at) begin
      axi_reset_left = 4;
      write_axi_reset_at = -1;
    end
    if (read_busy && read_age == read_axi_reset_at) begin
      axi_reset_left = 4;
      read_axi_reset_at = -1;
    end
    if (write_busy && write_age == write_both_reset_at) begin
      axi_reset_left = 4;
      axi_reset_with_core = 1;
      write_both_reset_at = -1;
    end

    if (axi_reset_left > 0) begin
      if (axi_reset_with_core && core_reset_at < 0) schedule_core_reset(cycle + 1, 2 * axi_reset_left);
      axi_reset_with_core = 0;
      axi_reset_left--;
      axi_aresetn <= 1'b0;
      if (write_busy) write_abandon();
      if (read_busy) read_abandon();
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      return;
    end
    axi_aresetn <= 1'b1;

    // a master may raise valid only after an edge that saw the reset high
    if (axi_aresetn !== 1'b1) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      return;
    end

    // write channel
    if (write_busy) begin
      axi_awvalid <= !write_address_done && write_age >= write_address_delay;
      axi_awaddr <= write_address;
      axi_wvalid <= !write_data_done && write_age >= write_data_delay;
      axi_wdata <= write_data;
      axi_wstrb <= write_strobe;
      axi_bready <= write_response_age >= write_response_delay;
      write_age++;
    end
    else begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
    end

    // read channel
    if (read_busy) begin
      axi_arvalid <= !read_address_done && read_age >= read_address_delay;
      axi_araddr <= read_address;
      axi_rready <= read_response_age >= read_response_delay;
      read_age++;
    end
    else begin
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end
  endtask

  function automatic void schedule_core_reset(longint at, int length);
    core_reset_at = at;
    core_reset_length = length;
  endfunction

  // An access cut by the AXI reset loses its answer, and its effect may or may not happen.
  function automatic void write_abandon();
    write_lost = 1;
    write_done = 1;
    write_busy = 0;
    if (write_access >= 0) model.lose(write_access);
    if (write_access >= 0) table_cut = 1;
    if (same_register(write_address, REG_CTRL)) ctrl_writing = 0;
    if (!write_address_done || !write_data_done) return;
    if (same_register(write_address, REG_CTRL)) shadow_enable_known = 0;
    if (same_register(write_address, REG_TBL_INDEX) || same_register(write_address, REG_TBL_WDATA_LO) ||
        same_register(write_address, REG_TBL_WDATA_HI))
      shadow_stale = 1;
    if (same_register(write_address, REG_BIST_CTRL)) error("the bench cut a BIST start with an AXI reset");
  endfunction

  function automatic void read_abandon();
    read_lost = 1;
    read_done = 1;
    read_busy = 0;
  endfunction

  // Outcome that a core reset forces on an AXI access: EXPECT_OKAY leaves the
  // normal answer, EXPECT_SLVERR and EXPECT_ANY override it. An answer that shows
  // within 4 cycles of the first low sample may be either, as may an access whose
  // address handshake comes within 4 cycles after rst_n rises.
  function automatic expect_t core_reset_rule(longint address_cycle, longint response_cycle);
    expect_t rule = EXPECT_OKAY;
    foreach (core_resets[i]) begin
      longint first = core_resets[i].first;
      longint last = core_resets[i].last;
      if (first > response_cycle) continue;
      if (last >= 0 && address_cycle > last + 4) continue;
      if (address_cycle > first + 4 && (last < 0 || address_cycle < last)) return EXPECT_SLVERR;
      if (address_cycle < first && response_cycle > first + 4) return EXPECT_SLVERR;
      rule = EXPECT_ANY;
    end
    return rule;
  endfunction

  function automatic string last_core_reset();
    if (core_resets.size() < 2) return "";
    return $sformatf(", core reset low from cycle %0d to %0d", core_resets[core_resets.size() - 1].first,
                     core_resets[core_resets.size() - 1].last - 1);
  endfunction

  function automatic void check_response(string kind, bit [11:0] address, expect_t expected,
                                         longint address_cycle, longint response_cycle, bit [1:0] response);
    expect_t rule = core_reset_rule(address_cycle, response_cycle);
    if (rule != EXPECT_OKAY) expected = rule;
    if (response != OKAY && response != SLVERR)
      error($sformatf("%s of 0x%03h answered %0d", kind, address, response));
    else if (expected == EXPECT_OKAY && response != OKAY)
      error($sformatf("%s of 0x%03h answered SLVERR, expected OKAY (address at cycle %0d, answer at %0d%s)",
                      kind, address, address_cycle, response_cycle, last_core_reset()));
    else if (expected == EXPECT_SLVERR && response != SLVERR)
      error($sformatf("%s of 0x%03h answered OKAY, expected SLVERR (address at cycle %0d, answer at %0d%s)",
                      kind, address, address_cycle, response_cycle, last_core_reset()));
  endfunction

  function automatic void request_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = random_range(0, axi_delay_max);
    write_data_delay = random_range(0, axi_delay_max);
    write_response_delay = random_range(0, axi_delay_max);
    write_done = 0;
    write_go = 1;
  endfunction

  function automatic void request_read(bit [11:0] address);
    read_address = address;
    read_address_delay = random_range(0, axi_delay_max);
    read_response_delay = random_range(0, axi_delay_max);
    read_done = 0;
    read_go = 1;
  endfunction

  // tables

  function automatic bit [31:0] index_word(table_t target, int index);
    return {14'd0, 2'(target), 7'd0, 9'(index)};
  endfunction

  function automatic bit [63:0] limits_word(int max_quantity, int position_limit, int refill, int cap, bit enabled);
    return {16'(max_quantity), 24'(position_limit), 8'(refill), 8'(cap), 7'd0, enabled};
  endfunction

  function automatic bit [63:0] state_word(int position, int headroom, int tokens, int refill_epoch);
    return {24'(position), 24'(headroom), 8'(tokens), 8'(refill_epoch)};
  endfunction

  // test helpers

  function automatic bit [23:0] epoch_now();
    return time_base[31:8];
  endfunction

  function automatic longint cycle_at(bit [31:0] value);
    return cycle + longint'($signed(value - time_base));
  endfunction

  function automatic void set_traffic(int rate, int account_low, int account_high, int run_max,
                                      int instrument_low, int instrument_high);
    for (int p = 0; p < PORTS; p++) begin
      run_left[p] = 0;
      traffic[p].enabled = 1;
      traffic[p].rate = rate;
      traffic[p].gap_max = rate >= 100 ? 0 : 4;
      traffic[p].account_low = account_low;
      traffic[p].account_high = account_high;
      traffic[p].run_max = run_max;
      traffic[p].instrument_low = instrument_low;
      traffic[p].instrument_high = instrument_high;
      traffic[p].quantity_max = 800;
      traffic[p].malformed_percent = 0;
      traffic[p].disorder_percent = 0;
    end
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++) traffic[p].enabled = 0;
  endfunction

  function automatic void offer(int p, int account, int instrument, bit side, int quantity, int price,
                                bit [23:0] stamp_epoch, int stamp, bit timed = 0, bit [31:0] not_before = 0);
    offer_t item;
    item.descriptor.stamp_epoch = stamp_epoch[1:0];
    item.descriptor.stamp = 8'(stamp);
    item.descriptor.account = 9'(account);
    item.descriptor.instrument = 8'(instrument);
    item.descriptor.side = side;
    item.descriptor.quantity = 16'(quantity);
    item.descriptor.price = 20'(price);
    item.stamp_now = 0;
    item.lag = 0;
    item.timed = timed;
    item.not_before = not_before;
    port_queue[p].push_back(item);
  endfunction

  function automatic void offer_now(int p, int account, int instrument, bit side, int quantity, int price,
                                    int lag = 0, bit timed = 0, bit [31:0] not_before = 0);
    offer(p, account, instrument, side, quantity, price, 0, 0, timed, not_before);
    port_queue[p][port_queue[p].size() - 1].stamp_now = 1;
    port_queue[p][port_queue[p].size() - 1].lag = lag;
  endfunction

  function automatic bit [31:0] at_time(bit [23:0] epoch, int offset);
    return {epoch, 8'(offset)};
  endfunction

  function automatic bit ports_quiet();
    if (offering != 0) return 0;
    for (int p = 0; p < PORTS; p++) if (port_queue[p].size() != 0) return 0;
    return 1;
  endfunction

  function automatic tally_t tally_at(longint at);
    if (at < 1 || cycle - at >= HISTORY - 1) begin
      error("counter check window longer than the kept history");
      return model.tally;
    end
    return history[at % HISTORY];
  endfunction

  function automatic bit in_range(longint value, longint low, longint high);
    return value >= low && value <= high;
  endfunction

  // start and end of a run

  initial begin
    clk = 0;
    aclk = 0;
    rst_n = 0;
    axi_aresetn = 0;
    ing_valid = 0;
    ing_data = 0;
    egr_ready = 1;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    bist_start = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rseq_macro_fault::fault_macro = -1;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = $urandom();
    random_state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
    void'(random32());
    model = new();
    schedule = new();
    run = new();
    stop_traffic();
    schedule_core_reset(1, 8);
    core_reset_begun = 1;

    // start the time base anywhere, sometimes just before a close
    time_base = random32();
    if (chance(50)) time_base[7:0] = 8'(random_range(244, 255));
    if (test_name == "random") time_base = 32'hFFFF_FFFF - 32'(random_range(3000, 6000));
    $display("test %s seed %0d period %0.3f ns time base 0x%08h", test_name, seed, period_ns, time_base);

    fork
      run_clocks();
    join_none

    case (test_name)
      "workload": run.test_workload();
      "slots": run.test_slots();
      "admission": run.test_admission();
      "held": run.test_held();
      "two_epochs": run.test_two_epochs();
      "tables": run.test_tables();
      "resets_core": run.test_resets_core();
      "resets_axi": run.test_resets_axi();
      "mbist": run.test_mbist();
      "mbist_faults": run.test_mbist_faults();
      "axi": run.test_axi();
      "random": run.test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    run.finish_run();
  end

  // tests

  function automatic void offer_random(int p, bit [23:0] stamp_epoch, int stamp, bit timed = 0,
                                       bit [31:0] not_before = 0);
    descriptor_t d = make_order(p);
    offer(p, d.account, d.instrument, d.side, d.quantity, d.price, stamp_epoch, stamp, timed, not_before);
  endfunction

  function automatic int decisions_on(int account, output int codes[$]);
    codes.delete();
    foreach (decision_log[i]) if (decision_log[i][56:48] == 9'(account)) codes.push_back(int'(decision_log[i][63:60]));
    return codes.size();
  endfunction

  function automatic void expect_codes(int account, int wanted[$], string what);
    int seen[$];
    void'(decisions_on(account, seen));
    if (seen != wanted) error($sformatf("%s: account %0d decided with codes %p, expected %p", what, account, seen, wanted));
  endfunction

  function automatic bit mapped(bit [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID, REG_CTRL, REG_STATUS, REG_EPOCH, REG_SEQUENCE, REG_ORDERS, REG_DECISIONS, REG_REJECTS, REG_CLOSES,
      REG_TABLE_ACCESSES, REG_EGRESS_STALLS, REG_ADMISSION, REG_TBL_INDEX, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI, REG_TBL_CMD,
      REG_TBL_RDATA_LO, REG_TBL_RDATA_HI, REG_BIST_CTRL, REG_BIST_STATUS, REG_BIST_FAIL, REG_BIST_CYCLES: return 1;
      default: return 0;
    endcase
  endfunction

  // Tasks that wait live in a class, so Verilator compiles each once
  // instead of copying it into every caller.
  class bench;
    task wait_write_done();
      int waited = 0;
      while (!write_done) begin
        @(posedge aclk);
        waited++;
        if (waited > 20000) begin
          error($sformatf("AXI write of 0x%03h got no response", write_address));
          $display("BENCH FAIL: AXI write timed out");
          $finish;
        end
      end
    endtask

    task wait_read_done();
      int waited = 0;
      while (!read_done) begin
        @(posedge aclk);
        waited++;
        if (waited > 20000) begin
          error($sformatf("AXI read of 0x%03h got no response", read_address));
          $display("BENCH FAIL: AXI read timed out");
          $finish;
        end
      end
    endtask

    task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, expect_t expected,
                   output bit [1:0] response, output bit lost);
      while (write_busy || write_go) @(posedge aclk);
      request_write(address, data, strobe);
      wait_write_done();
      response = write_response;
      lost = write_lost;
      if (!lost) check_response("write", address, expected, write_address_cycle, write_valid_cycle, response);
    endtask

    task axi_read(bit [11:0] address, expect_t expected, output bit [31:0] data,
                  output bit [1:0] response, output bit lost);
      while (read_busy || read_go) @(posedge aclk);
      request_read(address);
      wait_read_done();
      data = read_data;
      response = read_response;
      lost = read_lost;
      if (!lost) check_response("read", address, expected, read_address_cycle, read_valid_cycle, response);
    endtask

    task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                   expect_t expected = EXPECT_OKAY);
      bit [1:0] response;
      bit       lost;
      axi_write(address, data, strobe, expected, response, lost);
      if (lost) error($sformatf("write of 0x%03h cut by an AXI reset", address));
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      bit [1:0] response;
      bit       lost;
      axi_read(address, EXPECT_OKAY, data, response, lost);
      if (lost) error($sformatf("read of 0x%03h cut by an AXI reset", address));
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data !== expected) error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    task table_registers(table_t target, int index, bit [63:0] word, bit with_word);
      bit [31:0] wanted = index_word(target, index);
      if (shadow_stale || shadow_index != wanted) reg_write(REG_TBL_INDEX, wanted);
      if (with_word && (shadow_stale || shadow_low != word[31:0])) reg_write(REG_TBL_WDATA_LO, word[31:0]);
      if (with_word && target != TABLE_PRICE && (shadow_stale || shadow_high != word[63:32]))
        reg_write(REG_TBL_WDATA_HI, word[63:32]);
      if (with_word && target != TABLE_PRICE) shadow_stale = 0;
    endtask

    task table_write(table_t target, int index, bit [63:0] word, bit [2:0] fields = 3'b111);
      table_registers(target, index, word, 1);
      reg_write(REG_TBL_CMD, {25'd0, fields, 3'd0, 1'b1});
      if (target == TABLE_PRICE) begin
        reference_price[index] = word[31:12];
        collar[index] = word[11:0];
      end
    endtask

    task table_read(table_t target, int index, output bit [63:0] word);
      bit [31:0] low;
      bit [31:0] high;
      int        number;
      table_registers(target, index, 64'd0, 0);
      reg_write(REG_TBL_CMD, 32'd0);
      number = last_table_read;
      reg_read(REG_TBL_RDATA_LO, low);
      reg_read(REG_TBL_RDATA_HI, high);
      word = {high, low};
      model.read_data(number, word);
      note_model();
    endtask

    task table_check(table_t target, int index);
      bit [63:0] word;
      table_read(target, index, word);
    endtask

    // Each account gets one of four limit profiles, and profile 3 is sometimes disabled.
    task init_tables(int account_low, int account_high, int instrument_low, int instrument_high);
      int profile[ACCOUNTS];

      for (int a = account_low; a <= account_high; a++) profile[a] = random_range(0, 3);
      for (int k = 0; k < 4; k++) begin
        bit [63:0] limits;
        bit [63:0] state;
        case (k)
          0: begin
            limits = limits_word(2000, 400000, 12, 24, 1);
            state = state_word(0, 24'h7FFFFF, 24, 0);
          end
          1: begin
            limits = limits_word(600, 20000, 4, 8, 1);
            state = state_word(-1000, 2000000, 8, 0);
          end
          2: begin
            limits = limits_word(1500, 6000, 20, 40, 1);
            state = state_word(500, 24'hFFFFFF, 40, 0);
          end
          default: begin
            limits = limits_word(1200, 100000, 8, 16, chance(90));
            state = state_word(0, 400000, 16, 0);
          end
        endcase
        for (int a = account_low; a <= account_high; a++) if (profile[a] == k) table_write(TABLE_LIMITS, a, limits);
        for (int a = account_low; a <= account_high; a++) if (profile[a] == k) table_write(TABLE_STATE, a, state);
      end
      for (int i = instrument_low; i <= instrument_high; i++)
        table_write(TABLE_PRICE, i, {32'd0, 20'(random_range(2000, 200000)), 12'(random_range(20, 2000))});
    endtask

    // rewrites every entry that a reset or a run left undefined
    task restore_tables(int account_low, int account_high, int instrument_low, int instrument_high);
      for (int a = account_low; a <= account_high; a++) begin
        if (!model.entry_known(TABLE_LIMITS, a)) table_write(TABLE_LIMITS, a, limits_word(1000, 100000, 6, 12, 1));
        if (!model.entry_known(TABLE_STATE, a)) table_write(TABLE_STATE, a, state_word(0, 24'h7FFFFF, 12, 0));
      end
      for (int i = instrument_low; i <= instrument_high; i++)
        if (!model.entry_known(TABLE_PRICE, i))
          table_write(TABLE_PRICE, i, {32'd0, 20'(random_range(2000, 200000)), 12'(random_range(20, 2000))});
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // returns in the sample where time_base shows the given offset in its epoch
    task wait_offset(int offset);
      do @(posedge clk); while (time_base[7:0] != 8'(offset));
    endtask

    task wait_epoch_start();
      wait_offset(0);
    endtask

    task drain(int limit = 20000);
      int waited = 0;
      stop_traffic();
      while (!(ports_quiet() && model.tally.held == 0)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          error($sformatf("block did not drain: %0d orders inside, ports offering %08b", model.tally.held, offering));
          $display("BENCH FAIL: drain timed out");
          $finish;
        end
      end
      wait_cycles(4);
    endtask

    task enable_ports(bit on);
      reg_write(REG_CTRL, {31'd0, on});
    endtask

    task core_reset_pulse(int length);
      @(posedge clk);
      schedule_core_reset(cycle + 1, length);
      wait (core_reset_at < 0);
      @(posedge clk);
    endtask

    task axi_reset_pulse(int length);
      @(posedge aclk);
      axi_reset_left = length;
      while (axi_reset_left > 0) @(posedge aclk);
      @(posedge aclk);
    endtask

    task wait_core_released();
      do @(posedge clk); while (rst_n !== 1'b1 || core_reset_at >= 0);
    endtask

    // Counters are read while the block runs, so each value must fall between
    // what the pins showed a little before the address handshake and at the answer.
    task check_counters();
      bit [31:0] value;
      tally_t    low;
      tally_t    high;
      longint    held_least;
      longint    held_most;

      reg_read(REG_ORDERS, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.orders, high.orders))
        error($sformatf("ORDERS reads %0d, orders accepted %0d to %0d", value, low.orders, high.orders));

      reg_read(REG_DECISIONS, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.decisions, high.decisions + high.held))
        error($sformatf("DECISIONS reads %0d, expected %0d to %0d", value, low.decisions, high.decisions + high.held));

      reg_read(REG_SEQUENCE, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.decisions, high.decisions + high.held))
        error($sformatf("SEQUENCE reads %0d, expected %0d to %0d", value, low.decisions, high.decisions + high.held));

      reg_read(REG_REJECTS, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.rejects, high.rejects + high.held))
        error($sformatf("REJECTS reads %0d, expected %0d to %0d", value, low.rejects, high.rejects + high.held));

      reg_read(REG_CLOSES, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.closes - model.closes_uncertain, high.closes))
        error($sformatf("CLOSES reads %0d, expected %0d to %0d", value, low.closes, high.closes));

      reg_read(REG_TABLE_ACCESSES, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.table_done, high.table_issued))
        error($sformatf("TABLE_ACCESSES reads %0d, expected %0d to %0d", value, low.table_done, high.table_issued));

      reg_read(REG_EGRESS_STALLS, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (!in_range(value, low.stalls, high.stalls))
        error($sformatf("EGRESS_STALLS reads %0d, expected %0d to %0d", value, low.stalls, high.stalls));

      reg_read(REG_EPOCH, value);
      low = tally_at(read_address_cycle - 4);
      high = tally_at(read_response_cycle);
      if (value[31:24] != 0 || 24'(value[23:0] - low.epoch) > 24'(high.epoch - low.epoch))
        error($sformatf("EPOCH reads 0x%0h, expected 0x%0h to 0x%0h", value, low.epoch, high.epoch));

      // IDLE is judged only when the block stayed empty or busy around the read
      reg_read(REG_STATUS, value);
      held_least = 1 << 40;
      held_most = 0;
      for (longint at = read_address_cycle - 4; at <= read_response_cycle; at++) begin
        tally_t one = tally_at(at);
        if (one.held < held_least) held_least = one.held;
        if (one.held > held_most) held_most = one.held;
      end
      if (value[31:4] != 0) error($sformatf("STATUS reads 0x%08h with undefined bits set", value));
      if (value[1] !== 1'b1) error("STATUS.TIME_VALID is 0 while the time base runs");
      if (held_most == 0 && value[2] !== 1'b1) error("STATUS.IDLE is 0 with no order inside");
      if (held_least > 0 && value[2] !== 1'b0) error("STATUS.IDLE is 1 with orders inside");
      if (shadow_enable_known && !ctrl_writing && value[0] !== shadow_enable)
        error($sformatf("STATUS.ENABLED is %0d, CTRL.ENABLE was written %0d", value[0], shadow_enable));
      if (value[3] !== bist_running) error($sformatf("STATUS.BIST_BUSY is %0d", value[3]));

      check_admission(value);
    endtask

    // ADMISSION against the rule: CAP within what the ports allow in the epoch of
    // the read, LAG within the bounds that the egress gives around it
    task check_admission(output bit [31:0] value);
      longint    first;
      longint    last;
      bit [31:0] at_first;
      bit [31:0] at_last;
      int        cap;
      int        lag;
      longint    lag_high = 0;
      longint    lag_low = 1 << 30;
      bit        known = 1;

      reg_read(REG_ADMISSION, value);
      first = read_address_cycle - 4;
      last = read_response_cycle;
      wait_cycles(ISSUE_TO_EGRESS + 2);
      cap = int'(value[5:0]);
      lag = int'(value[26:16]);
      admission_cap = cap;
      admission_lag = lag;
      admission_reads++;
      if (value[31:27] != 0 || value[15:6] != 0) error($sformatf("ADMISSION reads 0x%08h with undefined bits set", value));
      if (!(cap inside {30, 31, 32})) error($sformatf("ADMISSION.CAP reads %0d", cap));

      // the lag at some cycle of the access, lower by table accesses granted free slots
      for (longint at = first; at <= last; at++) begin
        longint one;
        if (!schedule.known(at)) begin
          known = 0;
          continue;
        end
        one = schedule.lag(at);
        if (one < 0) one = 0;
        if (one > LAG_SHOWN_MAX) one = LAG_SHOWN_MAX;
        if (one > lag_high) lag_high = one;
        if (one < lag_low) lag_low = one;
      end
      if (table_seen > first - 2 * EPOCH_SLOTS) lag_low = 0;
      if (known && (lag > lag_high || lag < lag_low))
        error($sformatf("ADMISSION.LAG reads %0d, the egress gives %0d to %0d (cycles %0d to %0d)", lag, lag_low,
                        lag_high, first, last));

      // the cap of one epoch, away from its first cycles
      at_first = time_base - 32'(cycle - first);
      at_last = time_base - 32'(cycle - last);
      if (at_first[31:8] == at_last[31:8] && at_first[7:0] >= 8'd4 && !bist_running) begin
        bit [23:0] epoch = at_first[31:8];
        if (cap >= PORT_CAP_LOW && cap <= PORT_CAP && !cap_set(epoch)[cap - PORT_CAP_LOW])
          error($sformatf("ADMISSION.CAP reads %0d in epoch 0x%0h, where the rule gives%s", cap, epoch,
                          caps_named(cap_set(epoch))));
        if (epoch == epoch_now()) begin
          cap_read[epoch] = cap;
          for (int p = 0; p < PORTS; p++)
            if (model.port_count[p] > cap)
              error($sformatf("ADMISSION.CAP reads %0d in epoch 0x%0h, in which port %0d took %0d", cap, epoch, p,
                              model.port_count[p]));
        end
        else if (epoch_cap.exists(epoch) && epoch_cap[epoch] > cap)
          error($sformatf("ADMISSION.CAP reads %0d in epoch 0x%0h, in which a port took %0d", cap, epoch, epoch_cap[epoch]));
      end
    endtask

    // TBL_CMD from its W handshake to its B response on the idle engine, in clk cycles
    task idle_access_length(output longint length);
      length = 0;
      axi_delay_max = 0;
      repeat (3) begin
        table_check(TABLE_STATE, 127);
        if (table_wait_last > length) length = table_wait_last;
        table_write(TABLE_PRICE, 255, {32'd0, 20'd5000, 12'd100});
        if (table_wait_last > length) length = table_wait_last;
      end
      axi_delay_max = 3;
    endtask

    // the caps that the ports showed, from the epochs' closes
    function string caps_text(bit [23:0] from, int count);
      string text = "";
      for (int k = 0; k < count; k++) begin
        bit [23:0] e = from + 24'(k);
        text = {text, epoch_cap.exists(e) ? $sformatf(" %0d", epoch_cap[e]) : " ?"};
      end
      return text;
    endfunction

    function int cap_of(bit [23:0] epoch);
      return epoch_cap.exists(epoch) ? epoch_cap[epoch] : -1;
    endfunction

    function string latency_text(bit [23:0] from, int count);
      string text = "";
      for (int k = 0; k < count; k++) begin
        bit [23:0] e = from + 24'(k);
        text = {text, latency_of.exists(e) ? $sformatf(" %0d", latency_of[e]) : " ?"};
      end
      return text;
    endfunction

    // Both resets are low from time zero for their least length: 8 clk and 4 aclk cycles.
    task power_up();
      wait (judging && axi_judging && rst_n === 1'b1 && axi_aresetn === 1'b1);
      wait_cycles(4);
    endtask

    task finish_run();
      order_t spare;
      int     waited = 0;

      stop_traffic();
      while (!(ports_quiet() && model.tally.held == 0) && waited < 4000 && !write_busy) begin
        @(posedge clk);
        waited++;
      end
      if (model.tally.held != 0) error($sformatf("%0d orders never left the block", model.tally.held));
      wait_cycles(40);
      if (model.next_order(spare)) error("decisions still due at the end of the run");

      $display("run %s: %0d cycles, %0d orders, %0d decisions, %0d rejects, %0d table accesses, codes %p",
               test_name, cycle, model.tally.orders, model.tally.decisions, model.tally.rejects,
               model.tally.table_done, model.code_seen);
      if (held_at_cap_flagged > 0)
        error($sformatf("%0d orders held across a close at the cap were flagged out of order", held_at_cap_flagged));
      foreach (repeats[kind]) if (repeats[kind] > 3) $display("ERROR %0d times in all: %s", repeats[kind], kind);
      $display("admission: %0d epochs whose cap the rule fixed, %0d ports held at the cap, %0d ADMISSION reads, %0d epoch openings against the tree",
               caps_fixed, cap_hits, admission_reads, openings_checked);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $finish;
    endtask

    task wait_time(bit [31:0] value);
      while ($signed(time_base - value) < 0) @(posedge clk);
    endtask

    task wait_cycle(longint at);
      while (cycle < at) @(posedge clk);
    endtask

    // Sustained load: every port saturated, same-account runs, no table access
    task test_workload();
      bit [23:0] epoch;
      bit [23:0] keyed;
      bit [23:0] late;
      int        port_zero;
      bit        last_cycle;
      longint    issued_before;

      power_up();
      init_tables(0, 63, 0, 31);
      enable_ports(1);
      set_traffic(100, 0, 63, 12, 0, 31);
      wait_epoch_start();
      latency_from = cycle;
      latency_limit = LATENCY_LIMIT;
      measure_rate = 1;
      issued_before = model.tally.table_issued;

      // eight whole saturated epochs, measured from the first decision of the
      // first to the first decision of the ninth
      rate_from = epoch_now() + 1;
      rate_epochs = 8;
      repeat (rate_epochs + 2) wait_epoch_start();
      wait_offset(20);
      for (int k = 0; k < rate_epochs; k++) begin
        bit [23:0] e = rate_from + 24'(k);
        if (!epoch_orders.exists(e) || epoch_orders[e] != PORTS * PORT_CAP || cap_of(e) != PORT_CAP)
          error($sformatf("measured epoch 0x%0h is not saturated: %0d orders, a port took %0d", e,
                          epoch_orders.exists(e) ? epoch_orders[e] : -1, cap_of(e)));
        if (!latency_of.exists(e) || latency_of[e] != 12)
          error($sformatf("first decision of saturated epoch 0x%0h%s cycles after its close, not 12", e, latency_text(e, 1)));
      end
      if (model.tally.table_issued != issued_before) error("a table access during the measured epochs");
      if (rate_result < 0) error("no rate over eight whole epochs");
      else if (rate_result < 1000)
        error($sformatf("%0d decisions per 1000 cycles over %0d saturated epochs", rate_result, rate_epochs));
      $display("rate over %0d saturated epochs: %0d decisions in %0d cycles, caps%s, latencies%s", rate_epochs,
               rate_count, first_decision.exists(rate_from + 24'(rate_epochs)) ?
               first_decision[rate_from + 24'(rate_epochs)] - rate_first : -1,
               caps_text(rate_from, rate_epochs), latency_text(rate_from, rate_epochs));

      // one epoch in which port 0 holds the 32 smallest keys
      epoch = epoch_now() + 1;
      keyed = epoch;
      log_acceptances = 1;
      stop_traffic();
      for (int k = 0; k < PORT_CAP; k++) offer_random(0, epoch, k, 1, at_time(epoch, 31));
      wait_time(at_time(epoch, 39));
      for (int p = 1; p < PORTS; p++) traffic[p].enabled = 1;
      wait_offset(100);
      traffic[0].enabled = 1;
      repeat (4) wait_epoch_start();

      // the smallest key of the epoch is accepted in its last cycle
      epoch = epoch_now() + 1;
      late = epoch;
      traffic[0].enabled = 0;
      offer_random(0, epoch, 0, 1, at_time(epoch, 255));
      wait_time(at_time(epoch + 1, 1));
      traffic[0].enabled = 1;
      repeat (3) wait_epoch_start();

      drain();
      check_counters();
      foreach (accepted_log[i]) begin
        order_t order = accepted_log[i];
        if (order.epoch == keyed && order.port == 0) port_zero++;
        if (order.epoch == keyed && order.port != 0 && order.key < PORT_CAP) port_zero = -100;
        if (order.epoch == late && order.port == 0 && order.key == 0 && order.accept_cycle == close_cycle[late] - 1)
          last_cycle = 1;
      end
      if (port_zero != PORT_CAP) error("no epoch in which port 0 alone held the 32 smallest keys");
      if (!last_cycle) error("no epoch whose smallest key was accepted in its last cycle");
      if (latency_max > LATENCY_LIMIT) error($sformatf("close to first decision %0d cycles", latency_max));
      saturated_run(rate_epochs);
      $display("FIGURE decisions_per_kcycle %0d", rate_result);
      $display("FIGURE close_to_decision_max %0d", latency_max);
    endtask

    // checks of every saturated run: epoch openings checked against the tree, and
    // orders held across a close at the cap of 32 taken in order
    function void saturated_run(int openings);
      $display("epoch openings checked against the tree: %0d, least margin %0d cycles; orders held across a close at the cap: %0d",
               openings_checked, opening_margin, held_at_cap);
      if (openings_checked < openings)
        error($sformatf("only %0d epoch openings checked against the tree", openings_checked));
      if (held_at_cap == 0) error("no order held across a close at the cap of 32");
    endfunction

    // table accesses on entries that orders do not use, from the write channel alone
    task table_round();
      int        account = random_range(64, 127);
      table_t    target = chance(70) ? TABLE_STATE : TABLE_LIMITS;
      bit [63:0] word = target == TABLE_STATE ? state_word(random_range(-100, 100), 400000, 10, 0) :
                                                limits_word(1000, 50000, 4, 8, 1);
      table_write(target, account, word);
      repeat (12) begin
        if (chance(75)) reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1});
        else begin
          reg_write(REG_TBL_CMD, 32'd0);
          model.unchecked(last_table_read);
        end
      end
    endtask

    task table_traffic();
      while (table_traffic_on) table_round();
      table_traffic_done = 1;
    endtask

    // An egress stall of L cycles at cycle 100 of a saturated epoch S leaves a
    // lag of L - 3. Epochs capped at 30 drain it, 16 slots a window or 8 under
    // continuous table traffic, and then the caps are 32 again.
    task stall_drain(bit tables, int length);
      bit [23:0] stall_epoch;
      bit [31:0] value;
      int        lag[7];
      int        expected = length > 3 ? length - 3 : 0;
      int        capped = tables ? (expected + 7) / 8 : (expected + 15) / 16;
      int        base;
      int        seen = 0;
      bit [23:0] full;

      // from a stream that keeps to the schedule of an undisturbed start
      drain();
      set_traffic(100, 0, 63, 12, 0, 31);
      repeat (4) wait_epoch_start();
      base = latency_of[epoch_now() - 24'd2];
      stall_epoch = epoch_now();
      if (tables) begin
        table_traffic_on = 1;
        table_traffic_done = 0;
        fork
          table_traffic();
        join_none
      end
      latency_limit = 0;
      wait_offset(100);
      stall_from = cycle + 1;
      stall_until = cycle + 1 + length;
      wait_offset(160);
      check_admission(value);
      lag[0] = admission_lag;
      for (int k = 1; k < 7; k++) begin
        wait_offset(100);
        check_admission(value);
        lag[k] = admission_lag;
      end
      table_traffic_on = 0;
      while (tables && !table_traffic_done) @(posedge clk);
      wait_epoch_start();
      full = epoch_now() + 24'd1;
      rate_from = full;
      rate_epochs = 2;
      rate_first = -1;
      rate_result = -1;
      repeat (4) wait_epoch_start();
      wait_offset(20);

      $display("%0d-cycle stall at cycle 100 of epoch S%s: LAG %0d after it, %0d %0d %0d %0d %0d %0d at cycle 100 of S+1 to S+6; caps of S to S+9%s; close to first decision of S-1 to S+9%s; rate after %0d",
               length, tables ? " under table traffic" : "", lag[0], lag[1], lag[2], lag[3], lag[4], lag[5], lag[6],
               caps_text(stall_epoch, 10), latency_text(stall_epoch - 24'd1, 11), rate_result);
      // Accesses granted free slots lower the lag, so under table traffic it is at most L - 3.
      if (tables ? lag[0] > expected || lag[0] < expected - 8 : lag[0] != expected)
        error($sformatf("a %0d-cycle stall left LAG %0d; the specification gives %0d", length, lag[0], expected));
      for (int k = 1; k <= 8; k++) if (cap_of(stall_epoch + 24'(k)) == PORT_CAP_LOW) seen++;
      if (cap_of(stall_epoch) != PORT_CAP) error($sformatf("epoch S of a stall capped at %0d", cap_of(stall_epoch)));
      if (!tables) begin
        // ceil((L - 3) / 16) epochs at 30 right after the stall, then 32
        for (int k = 1; k <= 9; k++) begin
          int wanted = k <= capped ? PORT_CAP_LOW : PORT_CAP;
          if (cap_of(stall_epoch + 24'(k)) != wanted)
            error($sformatf("a %0d-cycle stall: epoch S+%0d capped at %0d, not %0d; caps of S+1 to S+9%s", length, k,
                            cap_of(stall_epoch + 24'(k)), wanted, caps_text(stall_epoch + 24'd1, 9)));
        end
        // each window of an epoch at 30 drains its 16 free slots
        for (int k = 1; k < 6; k++) begin
          int free = EPOCH_SLOTS - epoch_orders[stall_epoch + 24'(k - 1)];
          int wanted = lag[k] - free;
          if (wanted < 0) wanted = 0;
          if (lag[k + 1] != wanted)
            error($sformatf("LAG %0d at S+%0d and %0d at S+%0d, across a window with %0d free slots", lag[k], k,
                            lag[k + 1], k + 1, free));
        end
      end
      else if (seen > capped)
        error($sformatf("a %0d-cycle stall under table traffic: %0d epochs at 30, the specification gives %0d", length,
                        seen, capped));
      // the lag is gone after the capped epochs' windows
      if (capped + 2 < 7 && lag[capped + 2] != 0)
        error($sformatf("LAG %0d after %0d capped epochs", lag[capped + 2], capped));
      for (int k = capped + 2; k < 7; k++) if (lag[k] != 0) error($sformatf("LAG %0d at S+%0d after the drain", lag[k], k));
      if (length == 20 && !tables && latency_text(stall_epoch, 5) != " 32 32 16 12 12")
        error($sformatf("first decisions of S to S+4 after a 20-cycle stall came%s cycles after their closes, the specification gives 32 32 16 12",
                        latency_text(stall_epoch, 5)));
      // then the full rate
      for (int k = 0; k < 2; k++) begin
        bit [23:0] e = full + 24'(k);
        if (cap_of(e) != PORT_CAP || epoch_orders[e] != PORTS * PORT_CAP)
          error($sformatf("epoch 0x%0h after the drain: cap %0d, %0d orders", e, cap_of(e), epoch_orders[e]));
        // A stall of up to 3 cycles, or a table slot in a cycle where the held root
        // could have gone on, moves the first decisions later, to at most cycle 15.
        if ((expected == 0 || tables) ? latency_of[e] > 15 : latency_of[e] != base)
          error($sformatf("first decision of epoch 0x%0h %0d cycles after its close, %0d before the stall", e,
                          latency_of[e], base));
      end
      if (rate_result < 1000) error($sformatf("%0d decisions per 1000 cycles after the drain", rate_result));
      latency_limit = LATENCY_LIMIT;
    endtask

    // Full load with table accesses back to back, then short egress stalls with and without table traffic
    task test_slots();
      longint    idle;
      longint    done_before;
      longint    deadline;
      bit [23:0] first;
      bit [23:0] last;
      int        epochs = 8;
      int        served;
      int        low = 0;
      int        pairs = 0;
      int        paired = 0;

      power_up();
      init_tables(0, 63, 0, 31);
      init_tables(64, 127, 32, 63);
      enable_ports(1);
      idle_access_length(idle);
      set_traffic(100, 0, 63, 12, 0, 31);
      wait_epoch_start();
      wait_epoch_start();
      latency_from = cycle;
      latency_limit = LATENCY_LIMIT;

      // table accesses as fast as the slave takes them: one always waits, the
      // caps go 31, 32, 31, 32, and every second window serves 8
      axi_delay_max = 0;
      wait_offset(10);
      first = epoch_now();
      done_before = model.tally.table_done;
      table_wait_max = 0;
      deadline = cycle + epochs * 256;
      table_answers.delete();
      table_write(TABLE_STATE, 64, state_word(5, 400000, 10, 0));
      while (cycle < deadline) begin
        reg_write(REG_TBL_INDEX, index_word(chance(70) ? TABLE_STATE : TABLE_LIMITS, random_range(64, 127)));
        repeat (8) begin
          if (chance(75)) reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1});
          else begin
            reg_write(REG_TBL_CMD, 32'd0);
            model.unchecked(last_table_read);
          end
        end
      end
      last = epoch_now();
      served = int'(model.tally.table_done - done_before);
      axi_delay_max = 3;
      for (int a = 64; a < 72; a++) table_check(TABLE_STATE, a);
      repeat (2) wait_epoch_start();
      $display("table accesses back to back: %0d in %0d epochs, longest wait %0d cycles (idle %0d), caps%s",
               served, epochs, table_wait_max, idle, caps_text(first, int'(last - first) + 2));
      if (table_wait_max > idle + ACCESS_WAIT_MAX)
        error($sformatf("a table access waited %0d cycles at saturation, %0d on the idle engine", table_wait_max, idle));
      for (bit [23:0] e = first + 24'd1; e != last + 24'd1; e++) begin
        int cap = cap_of(e);
        int cap_before = cap_of(e - 24'd1);
        if (cap == PORT_CAP - 1) low++;
        if (cap != PORT_CAP && cap != PORT_CAP - 1) error($sformatf("epoch 0x%0h capped at %0d under table traffic", e, cap));
        else if (cap == cap_before) error($sformatf("epochs 0x%0h and 0x%0h both capped at %0d under table traffic back to back",
                                                    e - 24'd1, e, cap));
      end
      if (low == 0) error("no epoch capped at 31 under table traffic");
      // A window capped at 31 serves its 8 free slots and the full one after it
      // none, 4 an epoch on average.
      for (bit [23:0] e = first + 24'd1; e != last - 24'd2; e++) begin
        longint from = close_cycle[e] + WINDOW_START;
        int     count = 0;
        if (cap_of(e) != PORT_CAP - 1) continue;
        foreach (table_answers[i]) if (table_answers[i] > from && table_answers[i] <= from + 2 * EPOCH_SLOTS) count++;
        pairs++;
        paired += count;
        if (count != EPOCH_SLOTS - epoch_orders[e])
          error($sformatf("the windows of epochs 0x%0h and 0x%0h, with %0d and %0d free slots, served %0d table accesses back to back",
                          e, e + 24'd1, EPOCH_SLOTS - epoch_orders[e], EPOCH_SLOTS - epoch_orders[e + 24'd1], count));
      end
      $display("windows of two epochs from one capped at 31: %0d, serving %0d table accesses", pairs, paired);
      if (pairs < 3 || paired != 4 * 2 * pairs)
        error($sformatf("%0d table accesses in %0d epochs back to back, not 4 an epoch", paired, 2 * pairs));

      // short stalls, then the lag must drain
      stall_drain(0, 20);
      stall_drain(0, 40);
      stall_drain(0, 3);
      stall_drain(1, 30);
      stall_drain(1, 20);
      drain();
      check_counters();
      saturated_run(8);
    endtask

    // Admission at saturation: single table accesses and the epoch each caps, a
    // table access during a long egress stall, and ADMISSION against the ports
    task test_admission();
      longint    idle;
      bit [31:0] value;
      int        offsets[5] = '{0, 100, 236, 251, 246};
      longint    orders_before;
      longint    stall_end;
      int        base;

      power_up();
      init_tables(0, 63, 0, 31);
      for (int a = 64; a < 72; a++) table_write(TABLE_STATE, a, state_word(a, 1000 + a, 7, 0));
      enable_ports(1);
      check_admission(value);
      if (value != 32'h20) error($sformatf("ADMISSION reads 0x%08h on the idle engine", value));
      idle_access_length(idle);
      set_traffic(100, 0, 63, 12, 0, 31);
      repeat (3) wait_epoch_start();
      latency_from = cycle;
      latency_limit = LATENCY_LIMIT;
      wait_offset(60);
      check_admission(value);
      if (value != 32'h20) error($sformatf("ADMISSION reads 0x%08h at saturation", value));
      base = latency_of[epoch_now() - 24'd2];

      // one table access at cycle X of epoch n: it waits for the first window
      // with a free slot, which the cap of n+1 (X before 250) or n+2 gives
      foreach (offsets[i]) begin
        bit [23:0] epoch;
        bit [23:0] capped;
        longint    slot;
        int        at;
        bit [31:0] handshake;

        repeat (2) wait_epoch_start();
        axi_delay_max = 0;
        table_registers(TABLE_STATE, 64 + i, state_word(100 + i, 5000, 9, 0), 1);
        wait_offset((offsets[i] + 255) % 256);
        reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1});
        axi_delay_max = 3;
        handshake = time_base - 32'(cycle - write_data_cycle);
        epoch = handshake[31:8];
        at = int'(handshake[7:0]);
        capped = epoch + ((at < 240) ? 24'd1 : 24'd2);
        rate_from = capped + 24'd1;
        rate_epochs = 3;
        rate_first = -1;
        rate_result = -1;
        while (epoch_now() != capped + 24'd5) wait_epoch_start();
        wait_offset(20);
        if (at >= 240 && at <= 253 && cap_of(epoch + 24'd1) == PORT_CAP - 1) capped = epoch + 24'd1;
        slot = close_cycle[capped] + WINDOW_START;
        $display("table access at cycle %0d of epoch n: %0d cycles from W to B (idle %0d), caps of n to n+4%s, answer %0d cycles after the window of n+%0d started, rate after %0d",
                 at, table_wait_last, idle, caps_text(epoch, 5), write_valid_cycle - slot, capped - epoch, rate_result);
        if (table_wait_last > idle + ACCESS_WAIT_MAX)
          error($sformatf("a table access at saturation waited %0d cycles, %0d on the idle engine", table_wait_last, idle));
        for (int k = 0; k < 5; k++) begin
          bit [23:0] e = epoch + 24'(k);
          int        wanted = (e == capped) ? PORT_CAP - 1 : PORT_CAP;
          if (cap_of(e) != wanted || epoch_orders[e] != PORTS * wanted)
            error($sformatf("one table access at cycle %0d of epoch n: epoch n+%0d capped at %0d with %0d orders, not %0d",
                            at, k, cap_of(e), epoch_orders[e], wanted));
        end
        if (write_valid_cycle < slot || write_valid_cycle > slot + idle + 2)
          error($sformatf("table access answered %0d cycles after the window of epoch n+%0d started, idle it takes %0d",
                          write_valid_cycle - slot, capped - epoch, idle));
        if (rate_result < 1000) error($sformatf("%0d decisions per 1000 cycles after one table access", rate_result));
        for (int k = 1; k < 4; k++)
          if (latency_of[capped + 24'(k)] != base)
            error($sformatf("first decision %0d cycles after the close, %0d before the table access", latency_of[capped + 24'(k)], base));
        table_check(TABLE_STATE, 64 + i);
      end

      // The cap decision at cycle 251 with the egress held across it. Epoch A has
      // 230 orders, so its window's free slots start at cycle 245 of A+1, and a
      // stall from cycle 221 leaves a lag of 21 there. The decision takes that lag
      // after cycle 249 against the 21 free cycles from 250 to 270, so the need
      // just fits the reserve and the cap of A+2 stays 32.
      begin
        bit [23:0] epoch;
        wait_offset(250);
        traffic[6].enabled = 0;
        traffic[7].enabled = 0;
        wait_offset(10);
        epoch = epoch_now();
        for (int k = 0; k < 18; k++) begin
          descriptor_t d = make_order(6);
          offer_now(6, d.account, d.instrument, d.side, d.quantity, d.price);
          d = make_order(7);
          offer_now(7, d.account, d.instrument, d.side, d.quantity, d.price);
        end
        wait_epoch_start();
        latency_limit = 0;
        wait_offset(220);
        stall_from = cycle + 1;
        stall_until = cycle + 37;
        traffic[6].enabled = 1;
        traffic[7].enabled = 1;
        wait_offset(240);
        check_admission(value);
        repeat (4) wait_epoch_start();
        $display("epoch A with %0d orders and a stall from cycle 221 to 256 of A+1: LAG %0d at cycle 240, caps of A to A+3%s, the rule at cycle 251 gives%s for A+2",
                 epoch_orders[epoch], admission_lag, caps_text(epoch, 4), caps_named(cap_set(epoch + 24'd2)));
        if (epoch_orders[epoch] != 230 || admission_lag != 21)
          error($sformatf("the decision case did not form: %0d orders in A, LAG %0d", epoch_orders[epoch], admission_lag));
        else if (cap_set(epoch + 24'd2) != 3'b100 || cap_of(epoch + 24'd2) != PORT_CAP)
          error($sformatf("a lag of 21 with 21 free cycles from 250 to 270 capped the next epoch at %0d (rule%s), not 32",
                          cap_of(epoch + 24'd2), caps_named(cap_set(epoch + 24'd2))));
        drain();
        latency_limit = LATENCY_LIMIT;
        set_traffic(100, 0, 63, 12, 0, 31);
        repeat (3) wait_epoch_start();
      end

      // a long egress stall: the tree fills and ready stays low, and table
      // accesses are granted at once, while the engine is otherwise idle
      wait_offset(100);
      latency_limit = 0;
      stall_from = cycle + 1;
      stall_until = cycle + 3001;
      stall_end = stall_until;
      wait_cycles(700);
      orders_before = model.tally.orders;
      check_admission(value);
      axi_delay_max = 0;
      table_write(TABLE_STATE, 70, state_word(-70, 7000, 3, 0));
      if (table_wait_last > idle + 4) error($sformatf("table write during a long stall waited %0d cycles, idle %0d", table_wait_last, idle));
      if (write_valid_cycle > stall_end - 2000) error("table write during a long stall answered near its end");
      $display("table write during a 3000-cycle stall: %0d cycles from W to B (idle %0d), answered %0d cycles before the stall ends",
               table_wait_last, idle, stall_end - write_valid_cycle);
      table_check(TABLE_STATE, 70);
      if (table_wait_last > idle + 4) error($sformatf("table read during a long stall waited %0d cycles, idle %0d", table_wait_last, idle));
      table_check(TABLE_LIMITS, 3);
      axi_delay_max = 3;
      wait_offset(100);
      check_admission(value);
      $display("ADMISSION during the stall: CAP %0d, LAG %0d", admission_cap, admission_lag);
      if (admission_cap != PORT_CAP_LOW || admission_lag <= 2 * 8)
        error($sformatf("ADMISSION during a long stall: CAP %0d, LAG %0d", admission_cap, admission_lag));
      wait_cycle(stall_end - 50);
      if (model.tally.orders != orders_before)
        error($sformatf("%0d orders accepted while the tree was full", model.tally.orders - orders_before));
      stop_traffic();
      wait_cycle(stall_end);
      drain();
      latency_limit = LATENCY_LIMIT;

      // the full rate again
      check_counters();
      set_traffic(100, 0, 63, 12, 0, 31);
      repeat (2) wait_epoch_start();
      rate_from = epoch_now() + 24'd1;
      rate_epochs = 3;
      rate_first = -1;
      rate_result = -1;
      repeat (5) wait_epoch_start();
      wait_offset(20);
      if (rate_result < 1000) error($sformatf("%0d decisions per 1000 cycles after the long stall", rate_result));
      $display("after the long stall: caps%s, rate %0d", caps_text(rate_from - 24'd1, 4), rate_result);
      drain();
      check_counters();
      saturated_run(12);
    endtask

    // Orders held across closes by the port cap, by backpressure and by ENABLE
    task test_held();
      bit [23:0] epoch;
      int        scripted;
      int        held_before;
      int        at_cap_before;
      int        at_close_before;
      bit        seen;

      power_up();
      init_tables(0, 31, 0, 15);
      enable_ports(1);
      set_traffic(100, 0, 31, 6, 0, 15);
      log_acceptances = 1;

      // port 2 is full by cycle 40 of epoch N, and a stall keeps epoch N-1 inside until cycle 80 of N+1
      wait_epoch_start();
      wait_epoch_start();
      epoch = epoch_now() + 1;
      wait_offset(200);
      for (int p = 0; p < PORTS; p++) if (p != 2) traffic[p].enabled = 0;
      wait_epoch_start();
      traffic[2].enabled = 0;
      scripted = offering[2] ? PORT_CAP - 1 : PORT_CAP;
      for (int k = 0; k < scripted; k++) begin
        descriptor_t d = make_order(2);
        offer_now(2, d.account, d.instrument, d.side, d.quantity, d.price);
      end
      begin
        descriptor_t d = make_order(2);
        offer_now(2, d.account, d.instrument, d.side, d.quantity, d.price);
        d = make_order(2);
        offer(2, d.account, d.instrument, d.side, d.quantity, d.price, epoch + 1, 5);
      end
      for (int k = 0; k < 3; k++) begin
        descriptor_t d = make_order(2);
        offer_now(2, d.account, d.instrument, d.side, d.quantity, d.price);
      end
      stall_from = cycle_at(at_time(epoch, 100));
      stall_until = stall_from + 80;
      held_before = held_by_stamp;
      at_cap_before = held_at_cap;
      wait_time(at_time(epoch + 2, 0));
      seen = 0;
      foreach (accepted_log[i]) begin
        order_t order = accepted_log[i];
        if (order.port == 2 && order.epoch == epoch + 1 && order.descriptor.stamp_epoch == epoch[1:0]) begin
          seen = 1;
          $display("held order stamped %0d in epoch N accepted at cycle %0d of N+1", order.descriptor.stamp,
                   order.accept_cycle - close_cycle[epoch]);
        end
      end
      if (!seen || held_by_stamp == held_before)
        error("no order stamped in epoch N waited past its own stamp into epoch N+1");
      if (held_at_cap == at_cap_before) error("port 2 did not take 32 orders in epoch N and its next one in N+1");
      drain();

      // stamped 255 and offered in cycle 0 of the next epoch
      wait_offset(10);
      epoch = epoch_now();
      at_close_before = accepted_at_close;
      offer_random(5, epoch, 255, 1, at_time(epoch + 1, 0));
      offer_random(6, epoch, 254, 1, at_time(epoch + 1, 0));
      offer_random(4, epoch + 1, 0, 1, at_time(epoch + 1, 0));
      wait_time(at_time(epoch + 1, 20));
      if (accepted_at_close - at_close_before != 3) error("orders offered in cycle 0 of an epoch were not taken in it");
      drain();

      // held by ENABLE across one to four closes, where four alias stamp_epoch
      enable_ports(0);
      wait_offset(10);
      epoch = epoch_now() + 4;
      offer_random(0, epoch - 1, 3);
      offer_random(1, epoch - 2, 250);
      offer_random(2, epoch - 3, 7);
      offer_random(3, epoch - 4, 2);
      offer_random(4, epoch - 4, 250);
      offer_random(5, epoch - 1, 5);
      offer_random(5, epoch, 1);
      offer_random(6, epoch, 30);
      offer_random(6, epoch, 20);
      offer_random(6, epoch, 25);
      offer(6, 3, 3, 1, 0, 5000, epoch, 40);
      offer(6, 3, 3, 1, 0, 5000, epoch, 35);
      offer_random(7, epoch, 10);
      offer_random(7, epoch - 4, 5);
      wait_time(at_time(epoch, 60));
      enable_ports(1);
      wait_time(at_time(epoch + 1, 40));
      drain();

      // each lane drains a closed epoch while its port streams the next one
      // The batch waits in the lane until the close, and the stream starts as its
      // last entries leave the ring, so new entries meet ring reads still in flight.
      for (int p = 0; p < PORTS; p++) begin
        for (int variant = 0; variant < 24; variant++) begin
          int batch = 6 + 2 * (variant / 6);
          int at = batch - 6 + variant % 6;
          wait_offset(150);
          epoch = epoch_now();
          for (int k = 0; k < batch; k++) offer_random(p, epoch, 100 + k, 1, at_time(epoch, 200));
          for (int k = 0; k < 8; k++) begin
            descriptor_t d = make_order(p);
            offer_now(p, d.account, d.instrument, d.side, d.quantity, d.price, 0, 1, at_time(epoch + 1, at));
            at += 1 + (k + variant) % 3;
          end
          wait_time(at_time(epoch + 2, 100));
        end
      end
      drain();

      // random traffic with late stamps and malformed orders
      set_traffic(70, 0, 31, 6, 0, 15);
      for (int p = 0; p < PORTS; p++) begin
        traffic[p].disorder_percent = 15;
        traffic[p].malformed_percent = 3;
      end
      ready_mode = READY_BURSTS;
      repeat (5) wait_epoch_start();
      ready_mode = READY_HIGH;
      drain();
      check_counters();
      if (model.code_seen[1] == 0 || model.code_seen[2] == 0) error("no malformed or no out-of-order decision in the run");
    endtask

    // Egress held low across two and three closes with light epochs
    task test_two_epochs();
      bit [23:0] epoch;
      bit        seen;

      power_up();
      init_tables(0, 31, 0, 15);
      enable_ports(1);
      set_traffic(100, 0, 31, 4, 0, 15);
      stop_traffic();
      log_acceptances = 1;

      // two light stalls, across two and three closes, then a heavy epoch held across two
      for (int variant = 0; variant < 3; variant++) begin
        int stretch = variant == 1 ? 3 : 2;
        wait_offset(10);
        epoch = epoch_now() + 1;
        for (int k = 0; k < 5; k++) offer_random(1, epoch, 5 + k, 1, at_time(epoch, 20));
        for (int k = 0; k < 5; k++) offer_random(0, epoch, 200 + k, 1, at_time(epoch, 220));
        for (int k = 0; k < 3; k++) offer_random(3, epoch, 90 + k, 1, at_time(epoch, 100));
        if (variant == 2)
          for (int p = 2; p < PORTS; p++) for (int k = 0; k < 12; k++) offer_random(p, epoch, 110 + k, 1, at_time(epoch, 130));
        for (int k = 0; k < 4; k++) offer_random(2, epoch + 1, 5 + k, 1, at_time(epoch + 1, 10));
        for (int k = 0; k < 2; k++) offer_random(1, epoch + 1, 40 + k, 1, at_time(epoch + 1, 50));
        offer_random(1, epoch + 2, 0, 1, at_time(epoch + 2, 0));
        for (int k = 0; k < 3; k++) offer_random(0, epoch + 2, 1 + k, 1, at_time(epoch + 2, 5));
        for (int k = 0; k < 2; k++) offer_random(7, epoch + 2, 90 + k, 1, at_time(epoch + 2, 100));
        for (int k = 0; k < 2; k++) offer_random(6, epoch + 3, 10 + k, 1, at_time(epoch + 3, 20));
        for (int k = 0; k < 2; k++) offer_random(5, epoch + 4, 10 + k, 1, at_time(epoch + 4, 20));
        stall_from = cycle_at(at_time(epoch + 1, 5));
        stall_until = cycle_at(at_time(epoch + 1 + stretch, 30));
        wait_time(at_time(epoch + 5, 100));

        // the heavy epoch cannot have left the tree, so its second successor waits
        seen = 0;
        foreach (accepted_log[i])
          if (accepted_log[i].port == 1 && accepted_log[i].descriptor.stamp_epoch == 2'(epoch + 2) &&
              accepted_log[i].descriptor.stamp == 0 && accepted_log[i].epoch != epoch + 2) seen = 1;
        if (variant == 2 && !seen) error("an order was taken while a heavy epoch two before it was still in the tree");
        accepted_log.delete();
        drain();
      end

      // light traffic under bursty and random backpressure
      set_traffic(15, 0, 31, 4, 0, 15);
      ready_mode = READY_BURSTS;
      repeat (5) wait_epoch_start();
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      repeat (4) wait_epoch_start();
      check_counters();
      ready_mode = READY_HIGH;
      drain();
      check_counters();
    endtask

    // Table writes against orders: every reject code, refill, field masks
    task test_tables();
      bit [23:0] epoch;
      bit [31:0] at;
      bit [63:0] word;
      int        wanted[$];
      int        position;

      power_up();
      init_tables(0, 31, 0, 15);
      enable_ports(1);
      set_traffic(100, 0, 31, 4, 0, 15);
      stop_traffic();
      log_decisions = 1;

      // one account for each reject code
      table_write(TABLE_LIMITS, 40, limits_word(1000, 100000, 5, 10, 0));
      table_write(TABLE_STATE, 40, state_word(0, 1000000, 10, 0));
      table_write(TABLE_LIMITS, 41, limits_word(100, 100000, 5, 10, 1));
      table_write(TABLE_STATE, 41, state_word(0, 1000000, 10, 0));
      table_write(TABLE_LIMITS, 42, limits_word(5000, 1000, 5, 10, 1));
      table_write(TABLE_STATE, 42, state_word(990, 1000000, 10, 0));
      table_write(TABLE_LIMITS, 43, limits_word(1000, 100000, 5, 10, 1));
      table_write(TABLE_STATE, 43, state_word(0, 10, 10, 0));
      table_write(TABLE_LIMITS, 44, limits_word(1000, 100000, 0, 10, 1));
      table_write(TABLE_STATE, 44, state_word(0, 1000000, 0, 0));
      table_write(TABLE_LIMITS, 46, limits_word(1000, 100000, 5, 10, 1));
      table_write(TABLE_STATE, 46, state_word(0, 1000000, 10, 0));
      table_write(TABLE_LIMITS, 47, limits_word(1000, 100000, 5, 10, 1));
      table_write(TABLE_STATE, 47, state_word(0, 1000000, 10, 0));
      table_write(TABLE_PRICE, 20, {32'd0, 20'd5000, 12'd100});
      table_write(TABLE_PRICE, 21, {32'd0, 20'd4096, 12'd4095});
      table_write(TABLE_LIMITS, 45, limits_word(500, 400, 2, 3, 1));
      wait_offset(20);
      epoch = epoch_now() + 1;

      // position 100, headroom 1000, one token, refill epoch e-1, then buys of 50 and 300
      table_write(TABLE_STATE, 45, state_word(100, 1000, 1, int'(epoch[7:0]) - 1));
      at = at_time(epoch, 10);
      offer_now(0, 40, 20, 1, 10, 5000, 0, 1, at);
      offer_now(0, 40, 20, 1, 5000, 5000, 0, 1, at);
      offer_now(1, 41, 20, 1, 101, 5000, 0, 1, at);
      offer_now(1, 41, 20, 1, 100, 5000, 0, 1, at);
      offer_now(2, 46, 20, 1, 1, 5101, 0, 1, at);
      offer_now(2, 46, 20, 1, 1, 4900, 0, 1, at);
      offer_now(2, 46, 20, 0, 1, 5100, 0, 1, at);
      offer_now(3, 42, 20, 1, 11, 5000, 0, 1, at);
      offer_now(3, 42, 20, 0, 1991, 5000, 0, 1, at);
      offer_now(3, 42, 20, 1, 10, 5000, 0, 1, at);
      offer_now(4, 43, 20, 1, 100, 5000, 0, 1, at);
      offer_now(5, 44, 20, 1, 1, 5000, 0, 1, at);
      offer_now(6, 47, 20, 1, 0, 5000, 0, 1, at);
      offer_now(6, 47, 20, 1, 5, 5000, 8);
      offer_now(7, 45, 21, 1, 50, 4096, 0, 1, at);
      offer_now(7, 45, 21, 1, 300, 4096, 0, 1, at);
      wait_time(at_time(epoch + 1, 100));
      drain();
      expect_codes(40, '{3, 3}, "disabled account");
      expect_codes(41, '{4, 0}, "quantity limit");
      expect_codes(46, '{5, 0, 0}, "price collar");
      expect_codes(42, '{6, 6, 0}, "position limit");
      expect_codes(43, '{7}, "notional headroom");
      expect_codes(44, '{8}, "tokens");
      expect_codes(47, '{1, 2}, "ingress status");
      expect_codes(45, '{0, 6}, "worked example");
      table_read(TABLE_STATE, 45, word);
      if (word != state_word(150, 950, 2, int'(epoch[7:0])))
        error($sformatf("worked example left state 0x%016h", word));
      table_check(TABLE_STATE, 42);
      table_check(TABLE_LIMITS, 45);
      table_check(TABLE_PRICE, 20);

      // refill once an epoch, however many epochs passed
      wait_offset(20);
      epoch = epoch_now() + 1;
      table_write(TABLE_LIMITS, 48, limits_word(1000, 100000, 2, 3, 1));
      table_write(TABLE_LIMITS, 49, limits_word(1000, 100000, 2, 3, 1));
      table_write(TABLE_LIMITS, 50, limits_word(1000, 100000, 2, 3, 1));
      table_write(TABLE_STATE, 48, state_word(0, 1000000, 0, int'(epoch[7:0]) - 1));
      table_write(TABLE_STATE, 49, state_word(0, 1000000, 5, int'(epoch[7:0]) - 1));
      table_write(TABLE_STATE, 50, state_word(0, 1000000, 0, int'(epoch[7:0])));
      at = at_time(epoch, 100);
      for (int k = 0; k < 3; k++) offer_now(0, 48, 21, k[0], 10, 4096, 0, 1, at);
      offer_now(1, 49, 21, 1, 10, 4096, 0, 1, at);
      offer_now(2, 50, 21, 1, 10, 4096, 0, 1, at);
      at = at_time(epoch + 4, 100);
      for (int k = 0; k < 3; k++) offer_now(0, 48, 21, k[0], 10, 4096, 0, 1, at);
      wait_time(at_time(epoch + 5, 100));
      drain();
      expect_codes(48, '{0, 0, 8, 0, 0, 8}, "refill across epochs");
      expect_codes(49, '{0}, "refill above the cap");
      expect_codes(50, '{8}, "no refill in the refill epoch");
      table_read(TABLE_STATE, 49, word);
      if (word[15:8] != 8'd2) error($sformatf("refill above the cap left %0d tokens", word[15:8]));
      table_check(TABLE_STATE, 48);
      table_check(TABLE_STATE, 50);

      // table writes landing among orders on the same account, bank and instrument
      for (int i = 0; i < 18; i++) begin
        int        kind = i % 6;
        int        offset = -6 + (i * 7) % 24;
        table_t    target;
        int        index;
        bit [2:0]  fields;
        longint    issue;

        table_write(TABLE_LIMITS, 20, limits_word(1000, 6000, 0, 60, 1));
        table_write(TABLE_STATE, 20, state_word(0, 1000000, 3, 0));
        table_write(TABLE_LIMITS, 24, limits_word(1000, 6000, 0, 60, 1));
        table_write(TABLE_STATE, 24, state_word(0, 1000000, 3, 0));
        table_write(TABLE_LIMITS, 28, limits_word(1000, 6000, 0, 60, 1));
        table_write(TABLE_STATE, 28, state_word(0, 1000000, 3, 0));
        table_write(TABLE_PRICE, 10, {32'd0, 20'd50000, 12'd100});
        wait_offset(60);
        epoch = epoch_now() + 1;

        fields = 3'b111;
        case (kind)
          0: begin
            target = TABLE_STATE;
            index = 20;
            word = state_word(0, 0, 50, 0);
            fields = 3'b100;
          end
          1: begin
            target = TABLE_STATE;
            index = 20;
            word = state_word(5950, 0, 0, 0);
            fields = 3'b001;
          end
          2: begin
            target = TABLE_STATE;
            index = 24;
            word = state_word(0, 1000000, 0, 0);
          end
          3: begin
            target = TABLE_LIMITS;
            index = 20;
            word = limits_word(50, 6000, 0, 60, 1);
          end
          4: begin
            target = TABLE_PRICE;
            index = 10;
            word = {32'd0, 20'd51000, 12'd100};
          end
          default: begin
            target = TABLE_STATE;
            index = 20;
            word = state_word(0, 10, 0, 0);
            fields = 3'b010;
          end
        endcase
        table_registers(target, index, word, 1);

        at = at_time(epoch, 8);
        for (int k = 1; k <= 6; k++) offer(0, 20, 10, 1, 100, 50000, epoch, k, 1, at);
        for (int k = 1; k <= 4; k++) offer(1, 24, 10, 1, 100, 50000, epoch, k, 1, at);
        for (int k = 2; k <= 4; k++) offer(2, 28, 10, 0, 100, 50000, epoch, k, 1, at);
        for (int k = 1; k <= 3; k++) offer(3, 21, 10, 1, 100, 50000, epoch, k, 1, at);

        issue = cycle_at(at_time(epoch + 1, 0)) + offset;
        axi_delay_max = 0;
        wait_cycle(issue);
        reg_write(REG_TBL_CMD, {25'd0, fields, 3'd0, 1'b1});
        if (target == TABLE_PRICE) begin
          reference_price[index] = word[31:12];
          collar[index] = word[11:0];
        end
        axi_delay_max = 3;
        wait_time(at_time(epoch + 1, 120));
        drain();
        table_check(TABLE_STATE, 20);
        table_check(TABLE_STATE, 24);
        if (!model.settled()) error($sformatf("table write %0d left its place among the orders undecided", i));
      end

      // a masked write after a read keeps the positions that orders wrote in between
      table_write(TABLE_LIMITS, 32, limits_word(1000, 100000, 0, 60, 1));
      table_write(TABLE_STATE, 32, state_word(0, 24'h7FFFFF, 40, 0));
      decision_log.delete();
      wait_offset(10);
      epoch = epoch_now() + 1;
      table_read(TABLE_STATE, 32, word);
      for (int k = 0; k < 6; k++) offer_now(k % 3, 32, 3, k % 2, 10 + 7 * k, reference_price[3], 0, 1, at_time(epoch, 5));
      for (int k = 0; k < 6; k++) offer_now(k % 3, 32, 3, (k + 1) % 2, 20 + 5 * k, reference_price[3], 0, 1, at_time(epoch + 1, 5));
      table_registers(TABLE_STATE, 32, state_word(0, 0, 55, 0), 1);
      wait_time(at_time(epoch + 2, 0));
      axi_delay_max = 0;
      reg_write(REG_TBL_CMD, {25'd0, 3'b100, 3'd0, 1'b1});
      axi_delay_max = 3;
      wait_time(at_time(epoch + 2, 150));
      drain();
      table_read(TABLE_STATE, 32, word);
      position = 0;
      foreach (decision_log[i]) begin
        if (decision_log[i][56:48] != 9'd32 || decision_log[i][63:60] != 0) continue;
        position += decision_log[i][39] ? int'(decision_log[i][38:23]) : -int'(decision_log[i][38:23]);
      end
      if ($signed(word[63:40]) != position)
        error($sformatf("masked token write lost positions: position %0d, orders moved it to %0d", $signed(word[63:40]), position));

      // no field selected, and a price read
      table_write(TABLE_STATE, 33, state_word(123, 4567, 8, 9));
      table_write(TABLE_STATE, 33, state_word(7, 7, 7, 7), 3'b000);
      table_read(TABLE_STATE, 33, word);
      if (word != state_word(123, 4567, 8, 9)) error($sformatf("write with no field changed the state to 0x%016h", word));
      table_check(TABLE_PRICE, 21);

      // back-to-back orders on a few accounts, with writes landing among them
      // Seven saturated ports leave free slots in every window, so each write
      // takes one at once, among the orders of the epoch being decided.
      set_traffic(100, 0, 3, 8, 0, 3);
      for (int p = 0; p < PORTS; p++) traffic[p].malformed_percent = 2;
      traffic[7].enabled = 0;
      // Each state write leaves no tokens for the rest of the epoch being decided, so the
      // decisions show where it landed. Its decisions end near cycle 236 of the next epoch.
      repeat (4) begin
        wait_offset(130);
        table_write(TABLE_STATE, random_range(0, 3), state_word(random_range(-100, 100), 24'h7FFFFF, 0,
                                                                int'(epoch_now()) - 1));
        table_write(TABLE_LIMITS, random_range(0, 3), limits_word(random_range(200, 1500), 20000, 8, 30, 1));
      end
      drain();
      for (int a = 0; a < 4; a++) table_check(TABLE_STATE, a);
      check_counters();
      for (int code = 0; code <= 8; code++)
        if (model.code_seen[code] == 0) error($sformatf("no decision with code %0d in the run", code));
    endtask

    // first access after a reset (ID read, TBL_WDATA_HI write or CTRL write)
    task access_after_reset(int kind);
      bit [31:0] data;
      bit [1:0]  response;
      bit        lost;
      bit [31:0] pattern = random32();

      case (kind % 3)
        0: begin
          axi_read(REG_ID, EXPECT_OKAY, data, response, lost);
          if (response == OKAY && data != ID_VALUE) error($sformatf("ID read after reset gave 0x%08h", data));
        end
        1: begin
          axi_write(REG_TBL_WDATA_HI, pattern, 4'hF, EXPECT_OKAY, response, lost);
          reg_read(REG_TBL_WDATA_HI, data);
          if (response == OKAY && data != pattern) error("write answered OKAY after reset had no effect");
          if (response != OKAY && data == pattern && pattern != 0) error("write answered SLVERR after reset took effect");
          shadow_stale = 1;
        end
        default: axi_write(REG_CTRL, 32'd0, 4'hF, EXPECT_OKAY, response, lost);
      endcase
    endtask

    task after_core_reset(int accounts);
      reg_expect(REG_CTRL, 32'd0, "CTRL after core reset");
      reg_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS after core reset");
      check_counters();
      restore_tables(0, accounts - 1, 0, 7);
      restore_tables(100, 103, 0, 0);
      enable_ports(1);
    endtask

    // A core reset at cycle 20 of epoch E-1, after its window has started, then
    // saturated traffic and one table access whose W handshake steps across the
    // close of E-1. No window runs until cycle 15 of E, so while the root issues
    // the orders of E-1 the access must wait for that window, and the burst of
    // E-1 keeps its first 24 cycles without a gap. An access that reaches the
    // engine in the cycle before the first order holds that order back one cycle
    // and leaves the lag at 0 and the next two caps at 32.
    task first_window_after_reset();
      bit [31:0] value;
      bit [31:0] handshake;
      int        latency[$];
      int        delayed = 0;
      int        waited = 0;

      drain();
      ready_mode = READY_HIGH;
      for (int step = 0; step < 10; step++) begin
        bit [23:0] epoch;
        longint    close;
        longint    window_grant;
        int        at;

        wait_offset(19);
        core_reset_pulse(8);
        epoch = epoch_now();
        if (time_base[7:0] > 8'd100) error("core reset of the first-window case ended late in its epoch");
        enable_ports(1);
        set_traffic(100, 0, 7, 6, 0, 7);
        table_registers(TABLE_STATE, 100, state_word(step, 2000, 5, 0), 1);
        axi_delay_max = 0;
        wait_offset(244 + 2 * step);
        reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1});
        axi_delay_max = 3;
        handshake = time_base - 32'(cycle - write_data_cycle);
        at = handshake[31:8] == epoch ? int'(handshake[7:0]) - 256 : int'(handshake[7:0]);
        wait_offset(60);
        check_admission(value);
        repeat (3) wait_epoch_start();
        wait_offset(20);
        stop_traffic();

        close = close_cycle[epoch];
        window_grant = close + WINDOW_START + 1 + 8;
        latency.push_back(latency_of[epoch]);
        $display("core reset, W of TBL_CMD at cycle %0d of E: answered at %0d, first decision of E-1 at %0d, first gap at %0d, LAG %0d, caps of E-1 to E+2%s",
                 at, write_valid_cycle - close, latency_of[epoch],
                 first_gap.exists(epoch) ? first_gap[epoch] - close : -1, admission_lag, caps_text(epoch, 4));
        if (epoch_orders[epoch] != PORTS * PORT_CAP)
          error($sformatf("first epoch after a core reset took %0d orders", epoch_orders[epoch]));
        if (first_gap.exists(epoch) && first_gap[epoch] < window_grant)
          error($sformatf("a table access took a slot at egress cycle %0d after a core reset, before the first window (from cycle %0d)",
                          first_gap[epoch] - close, window_grant - close));
        if (write_valid_cycle > close + WINDOW_START) waited++;
        if (latency_of[epoch] > latency[0] && latency_of[epoch] > 12) begin
          delayed++;
          if (admission_lag != 0 || cap_of(epoch + 24'd2) != PORT_CAP || cap_of(epoch + 24'd3) != PORT_CAP)
            error($sformatf("an access on the empty root before the first order left LAG %0d and caps%s",
                            admission_lag, caps_text(epoch + 24'd2, 2)));
        end
        drain();
      end
      $display("first window after a core reset: %0d accesses waited for it, %0d held the first order back, latencies %p",
               waited, delayed, latency);
      if (waited == 0) error("no table access waited for the first window after a core reset");
    endtask

    // Core reset alone in every cycle of an access, under traffic
    task test_resets_core();
      int        length[3];
      bit [31:0] data;
      bit [1:0]  response;
      bit        lost;

      power_up();
      init_tables(0, 7, 0, 7);
      restore_tables(100, 103, 0, 0);
      enable_ports(1);
      set_traffic(60, 0, 7, 6, 0, 7);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait_epoch_start();

      // how long each kind of access takes, in clk cycles
      table_registers(TABLE_STATE, 100, state_word(1, 2000, 5, 0), 1);
      reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1});
      length[0] = int'(write_response_cycle - write_start_cycle);
      reg_write(REG_TBL_WDATA_LO, 32'h1234);
      length[1] = int'(write_response_cycle - write_start_cycle);
      reg_read(REG_STATUS, data);
      length[2] = int'(read_response_cycle - read_start_cycle);
      $display("access lengths in clk cycles: table write %0d, register write %0d, register read %0d",
               length[0], length[1], length[2]);

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= length[kind] + 3; offset++) begin
          case (kind)
            0: begin
              table_registers(TABLE_STATE, 100, state_word(offset, 2000, 5, 0), 1);
              write_core_reset_after = offset;
              axi_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1}, 4'hF, EXPECT_OKAY, response, lost);
            end
            1: begin
              write_core_reset_after = offset;
              axi_write(REG_TBL_WDATA_LO, random32(), 4'hF, EXPECT_OKAY, response, lost);
            end
            default: begin
              read_core_reset_after = offset;
              axi_read(REG_ID, EXPECT_OKAY, data, response, lost);
              if (response == OKAY && data != ID_VALUE) error($sformatf("ID read at a core reset gave 0x%08h", data));
            end
          endcase
          wait_core_released();
          access_after_reset(offset);
          shadow_stale = 1;
          after_core_reset(8);
          wait_cycles(random_range(100, 300));
        end
      end

      first_window_after_reset();

      // core reset with nothing on the AXI port, and a long one
      core_reset_pulse(8);
      access_after_reset(1);
      after_core_reset(8);
      wait_cycles(300);
      core_reset_pulse(40);
      access_after_reset(0);
      after_core_reset(8);
      wait_cycles(300);
      $display("core resets that met ing_ready high %0d, egr_valid high %0d", resets_met_ready, resets_met_valid);
      if (resets_met_ready == 0 || resets_met_valid == 0) error("no core reset met ing_ready or egr_valid high");
      drain();
      check_counters();
    endtask

    // AXI reset alone in every cycle of an access, the old access, and both resets together
    task test_resets_axi();
      int        length[3];
      bit [31:0] data;
      bit [1:0]  response;
      bit        lost;
      bit [63:0] word;
      int        previous;
      int        both_hits;
      bit [23:0] epoch;

      power_up();
      init_tables(0, 15, 0, 7);
      for (int a = 100; a <= 103; a++) table_write(TABLE_STATE, a, state_word(a, 1000 + a, 7, a));
      enable_ports(1);
      set_traffic(60, 0, 15, 6, 0, 7);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait_epoch_start();

      // how long each kind of access takes, in aclk cycles
      table_registers(TABLE_STATE, 100, state_word(1, 2000, 5, 0), 1);
      reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1});
      length[0] = int'(write_response_cycle - write_start_cycle) / 2;
      reg_write(REG_TBL_WDATA_LO, 32'h1234);
      length[1] = int'(write_response_cycle - write_start_cycle) / 2;
      reg_read(REG_STATUS, data);
      length[2] = int'(read_response_cycle - read_start_cycle) / 2;

      for (int kind = 0; kind < 3; kind++) begin
        for (int age = 0; age <= length[kind] + 2; age++) begin
          case (kind)
            0: begin
              table_registers(TABLE_STATE, 100, state_word(age + 5, 3000, 6, 0), 1);
              write_axi_reset_at = age;
              axi_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1}, 4'hF, EXPECT_OKAY, response, lost);
            end
            1: begin
              previous = 32'h5A5A0000 + age;
              reg_write(REG_TBL_WDATA_LO, previous);
              write_axi_reset_at = age;
              axi_write(REG_TBL_WDATA_LO, 32'hC0DE0000 + age, 4'hF, EXPECT_OKAY, response, lost);
            end
            default: begin
              read_axi_reset_at = age;
              axi_read(REG_STATUS, EXPECT_OKAY, data, response, lost);
            end
          endcase

          // first access after the reset, then what the cut access left
          table_check(TABLE_STATE, 101);
          if (kind == 0) table_check(TABLE_STATE, 100);
          if (kind == 1) begin
            reg_read(REG_TBL_WDATA_LO, data);
            if (data != previous && data != 32'hC0DE0000 + age)
              error($sformatf("TBL_WDATA_LO reads 0x%08h after a cut write", data));
            shadow_stale = 1;
          end
          wait_cycles(random_range(20, 120));
        end
      end

      // a write response and a read response held by a low BREADY or RREADY when the AXI reset comes
      for (int kind = 0; kind < 2; kind++) begin
        int waited;
        waited = 0;
        while (write_busy || write_go || read_busy || read_go) @(posedge aclk);
        if (kind == 0) begin
          request_write(REG_TBL_WDATA_LO, 32'hB0B0_0000, 4'hF);
          write_response_delay = 1 << 30;
        end
        else begin
          request_read(REG_STATUS);
          read_response_delay = 1 << 30;
        end
        do begin
          @(posedge aclk);
          waited++;
        end while ((kind == 0 ? axi_bvalid : axi_rvalid) !== 1'b1 && waited < 1000);
        if (waited >= 1000) error($sformatf("no %s response to hold at the AXI reset", kind == 0 ? "write" : "read"));
        repeat (random_range(0, 3)) @(posedge aclk);
        axi_reset_pulse(4);
        if (kind == 0) shadow_stale = 1;
        wait_cycles(random_range(20, 60));
      end
      $display("AXI resets that met AWREADY %0d, WREADY %0d, ARREADY %0d, BVALID %0d, RVALID %0d high",
               axi_resets_met[0], axi_resets_met[1], axi_resets_met[2], axi_resets_met[3], axi_resets_met[4]);
      foreach (axi_resets_met[i])
        if (axi_resets_met[i] == 0) error("an AXI ready or response valid output was never high at an AXI reset");

      // a table access waiting for a slot when the AXI reset comes must not answer the next one
      // At saturation the running window is full, so an access waits for the first capped one.
      drain();
      ready_mode = READY_HIGH;
      set_traffic(100, 0, 15, 6, 0, 7);
      repeat (3) wait_epoch_start();
      axi_delay_max = 0;
      table_registers(TABLE_STATE, 102, 64'd0, 0);
      wait_offset(20);
      epoch = epoch_now();
      request_write(REG_TBL_CMD, 32'd0, 4'hF);
      while (!write_issued || write_go) @(posedge aclk);
      repeat (16) @(posedge aclk);
      if (cap_of(epoch - 24'd1) != PORT_CAP || epoch_orders[epoch - 24'd1] != PORTS * PORT_CAP)
        error("the running window was not full, so the table access did not wait for a slot");
      else if (write_done) error("a table access at saturation was served in a full window");
      axi_reset_pulse(4);
      table_read(TABLE_STATE, 103, word);
      if (word != state_word(103, 1103, 7, 103)) error($sformatf("read of account 103 after the AXI reset gave 0x%016h", word));
      table_check(TABLE_STATE, 102);
      axi_delay_max = 3;
      ready_mode = READY_RANDOM;

      // both resets together, from mid-traffic
      set_traffic(60, 0, 15, 6, 0, 7);
      // random handshake delays can end an access before its reset comes
      for (int age = 0; age < length[0]; age += 2) begin
        table_registers(TABLE_STATE, 100, state_word(age, 4000, 9, 0), 1);
        write_both_reset_at = age;
        axi_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1}, 4'hF, EXPECT_OKAY, response, lost);
        if (!lost) continue;
        both_hits++;
        wait_core_released();
        access_after_reset(age / 2);
        shadow_stale = 1;
        reg_expect(REG_CTRL, 32'd0, "CTRL after both resets");
        restore_tables(0, 15, 0, 7);
        restore_tables(100, 103, 0, 0);
        enable_ports(1);
        wait_cycles(random_range(150, 300));
      end
      if (both_hits < length[0] / 4) error($sformatf("both resets cut only %0d accesses", both_hits));
      drain();
      check_counters();
    endtask

    task pulse_bist_start(bit accepted);
      @(posedge clk);
      bist_start <= 1'b1;
      @(posedge clk);
      bist_fall_allowed_until = cycle + 8;
      if (accepted) bist_accepted();
      wait_cycles(2);
      bist_start <= 1'b0;
      @(posedge clk);
    endtask

    task wait_bist_done(int limit);
      longint deadline = cycle + limit;
      while (bist_running && cycle < deadline) @(posedge clk);
      if (bist_running) begin
        error($sformatf("memory BIST run not done %0d cycles after its start", limit));
        $display("BENCH FAIL: BIST run did not end");
        $finish;
      end
      wait_cycles(4);
    endtask

    // Memory BIST: refused under traffic, passing run, traffic again, resets and test mode
    task test_mbist();
      bit [31:0] data;
      bit [1:0]  response;
      bit        lost;
      int        run_cycles;
      longint    first;

      power_up();

      // a start a few cycles after the core reset, stopped by another core reset
      pulse_bist_start(1);
      reg_read(REG_BIST_STATUS, data);
      if (data[3] || !data[0]) begin
        error($sformatf("pin start %0d cycles after the core reset refused with the block idle and disabled",
                        bist_start_cycle - core_resets[0].last));
        bist_running = 0;
      end
      else begin
        wait_cycles(2000);
        core_reset_pulse(8);
        reg_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset in a run");
      end

      init_tables(0, 15, 0, 7);
      enable_ports(1);
      set_traffic(70, 0, 15, 6, 0, 7);
      wait_epoch_start();

      // refused while enabled: by AXI and by the pin
      reg_write(REG_BIST_CTRL, 32'd1, 4'hF, EXPECT_SLVERR);
      reg_read(REG_BIST_STATUS, data);
      if (data[3:0] != 4'b1000) error($sformatf("BIST_STATUS 0x%08h after a refused start", data));
      pulse_bist_start(0);
      wait_cycles(20);
      reg_expect(REG_BIST_STATUS, 32'h8, "BIST_STATUS after a refused pin start");

      // refused while orders are inside
      stop_traffic();
      stall_from = cycle + 1;
      stall_until = cycle + 2000;
      wait_cycles(300);
      enable_ports(0);
      wait_cycles(20);
      if (model.tally.held == 0) error("no order inside the block for the refused start");
      reg_write(REG_BIST_CTRL, 32'd1, 4'hF, EXPECT_SLVERR);
      stall_until = cycle + 1;
      enable_ports(1);
      drain();
      enable_ports(0);

      // passing run from the pin, with traffic offered against it
      wait_cycles(20);
      for (int p = 0; p < PORTS; p++) offer_random(p, 0, 0);
      for (int p = 0; p < PORTS; p++) port_queue[p][0].stamp_now = 1;
      pulse_bist_start(1);
      reg_read(REG_BIST_STATUS, data);
      if (data[0] !== 1'b1 || data[1] !== 1'b0) error($sformatf("BIST_STATUS 0x%08h during a run", data));
      reg_write(REG_CTRL, 32'd1, 4'hF, EXPECT_SLVERR);
      reg_expect(REG_CTRL, 32'd0, "CTRL during a BIST run");
      table_registers(TABLE_STATE, 3, 64'd0, 0);
      reg_write(REG_TBL_CMD, 32'd0, 4'hF, EXPECT_SLVERR);
      reg_write(REG_TBL_CMD, {25'd0, 3'b111, 3'd0, 1'b1}, 4'hF, EXPECT_SLVERR);
      reg_expect(REG_ID, ID_VALUE, "ID during a BIST run");
      check_counters();
      wait_bist_done(BIST_LIMIT + 100);
      run_cycles = int'(bist_done_cycle - bist_start_cycle);
      if (run_cycles > BIST_LIMIT) error($sformatf("memory BIST run took %0d cycles", run_cycles));
      if (bist_pass !== 1'b1) error("bist_pass low after a run on good memories");
      reg_expect(REG_BIST_STATUS, 32'h6, "BIST_STATUS after a passing run");
      reg_expect(REG_BIST_FAIL, 32'd0, "BIST_FAIL after a passing run");
      reg_read(REG_BIST_CYCLES, data);
      if (data < run_cycles - 4 || data > run_cycles + 4)
        error($sformatf("BIST_CYCLES reads %0d, the pins showed %0d", data, run_cycles));
      $display("FIGURE mbist_cycles %0d", run_cycles);

      // traffic again on rewritten tables; the sequence goes on
      init_tables(0, 15, 0, 7);
      enable_ports(1);
      set_traffic(70, 0, 15, 6, 0, 7);
      repeat (3) wait_epoch_start();
      if (bist_done !== 1'b1) error("bist_done fell with no accepted start");
      pulse_bist_start(0);
      wait_cycles(20);
      if (bist_done !== 1'b1) error("a refused start cleared bist_done");
      reg_expect(REG_BIST_STATUS, 32'hE, "BIST_STATUS after a refused start that follows a passing run");
      drain();
      enable_ports(0);
      wait_cycles(20);

      // the pin and AXI together start one run; a start during the run is ignored
      first = cycle;
      request_write(REG_BIST_CTRL, 32'd1, 4'hF);
      pulse_bist_start(1);
      wait_write_done();
      if (write_response != OKAY && write_response != SLVERR) error("BIST start answered neither OKAY nor SLVERR");
      wait_cycles(500);
      pulse_bist_start(0);
      bist_running = 1;
      wait_bist_done(BIST_LIMIT + 100);
      if (bist_done_cycle - first > run_cycles + 40)
        error($sformatf("pin and AXI starts together took %0d cycles, one run takes %0d", bist_done_cycle - first, run_cycles));
      if (bist_pass !== 1'b1) error("bist_pass low after the second run");

      // test mode ignores the start pin and keeps the tables
      init_tables(0, 3, 0, 3);
      test_mode <= 1'b1;
      pulse_bist_start(0);
      wait_cycles(40);
      if (bist_done !== 1'b1) error("bist_done fell on a start in test mode");
      test_mode <= 1'b0;
      wait_cycles(4);
      reg_read(REG_BIST_STATUS, data);
      if (data[0] !== 1'b0) error("a start in test mode began a BIST run");
      for (int a = 0; a < 4; a++) table_check(TABLE_STATE, a);
      table_check(TABLE_PRICE, 2);
      enable_ports(1);
      set_traffic(70, 0, 3, 6, 0, 3);
      repeat (2) wait_epoch_start();
      drain();
      check_counters();
    endtask

    // One stuck bit in each macro in turn, four macros a run, each for a fifth of it
    task test_mbist_faults();
      int        run_cycles;
      bit [31:0] data;

      power_up();
      wait_cycles(20);
      pulse_bist_start(1);
      wait_bist_done(BIST_LIMIT + 100);
      run_cycles = int'(bist_done_cycle - bist_start_cycle);
      reg_expect(REG_BIST_FAIL, 32'd0, "BIST_FAIL on good memories");
      if (bist_pass !== 1'b1) error("bist_pass low on good memories");

      for (int group = 0; group < 5; group++) begin
        bit [31:0] mask = 0;
        pulse_bist_start(1);
        for (int k = 0; k < 4; k++) begin
          int macro = 4 * group + k;
          if (macro > 16) break;
          mask[macro] = 1;
          rseq_macro_fault::fault_macro = macro;
          rseq_macro_fault::fault_address = (macro * 5) % 64;
          rseq_macro_fault::fault_bit = (macro * 7) % 32;
          rseq_macro_fault::fault_value = macro[0];
          wait_cycles(run_cycles / 5);
        end
        rseq_macro_fault::fault_macro = -1;
        wait_bist_done(BIST_LIMIT + 100);
        if (bist_pass !== 1'b0) error($sformatf("bist_pass high with faults in macros 0x%05h", mask));
        reg_expect(REG_BIST_FAIL, mask, "BIST_FAIL with injected faults");
        reg_read(REG_BIST_STATUS, data);
        if (data[2:0] != 3'b010) error($sformatf("BIST_STATUS 0x%08h after a failing run", data));
      end
      pulse_bist_start(1);
      wait_bist_done(BIST_LIMIT + 100);
      reg_expect(REG_BIST_FAIL, 32'd0, "BIST_FAIL once the faults are gone");
    endtask

    // Register map, reset values, strobes, unmapped addresses, simultaneous accesses, counters
    task test_axi();
      bit [31:0] data;
      bit [1:0]  response;
      bit        lost;
      bit [31:0] expected;
      bit [11:0] registers[4] = '{REG_CTRL, REG_TBL_INDEX, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI};
      bit [31:0] defined[4] = '{32'h1, 32'h0003_01FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      bit [31:0] value[4] = '{0, 0, 0, 0};
      bit [63:0] word;

      power_up();

      // reset values
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_CTRL, 0, "CTRL after reset");
      reg_expect(REG_STATUS, 32'h6, "STATUS after reset");
      foreach (registers[i]) reg_expect(registers[i], 0, "reset value");
      reg_expect(REG_SEQUENCE, 0, "SEQUENCE after reset");
      reg_expect(REG_ORDERS, 0, "ORDERS after reset");
      reg_expect(REG_DECISIONS, 0, "DECISIONS after reset");
      reg_expect(REG_REJECTS, 0, "REJECTS after reset");
      reg_expect(REG_TABLE_ACCESSES, 0, "TABLE_ACCESSES after reset");
      reg_expect(REG_EGRESS_STALLS, 0, "EGRESS_STALLS after reset");
      reg_expect(REG_ADMISSION, 32'h20, "ADMISSION after reset");
      reg_expect(REG_TBL_RDATA_LO, 0, "TBL_RDATA_LO after reset");
      reg_expect(REG_TBL_RDATA_HI, 0, "TBL_RDATA_HI after reset");
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after reset");
      reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL after reset");
      reg_expect(REG_BIST_CYCLES, 0, "BIST_CYCLES after reset");
      check_counters();

      // every unmapped word answers SLVERR
      axi_delay_max = 0;
      for (int word_address = 0; word_address < 1024; word_address++) begin
        bit [11:0] address = 12'(word_address * 4);
        if (mapped(address)) continue;
        axi_read(address, EXPECT_SLVERR, data, response, lost);
        axi_write(address | 12'(random_range(0, 3)), random32(), 4'hF, EXPECT_SLVERR, response, lost);
      end
      foreach (registers[i]) reg_expect(registers[i], 0, "after unmapped writes");
      axi_delay_max = 3;

      // byte strobes on the read-write registers, and address bits 1:0 ignored
      for (int round = 0; round < 12; round++) begin
        foreach (registers[i]) begin
          bit [31:0] pattern = random32();
          bit [3:0]  strobe = 4'(random_range(0, 15));
          bit [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
          reg_write(registers[i] | 12'(random_range(0, 3)), pattern, strobe);
          value[i] = ((value[i] & ~mask) | (pattern & mask)) & defined[i];
          reg_read(registers[i] | 12'(random_range(0, 3)), data);
          if (data != value[i])
            error($sformatf("register 0x%03h reads 0x%08h after a write with strobe %04b, expected 0x%08h",
                            registers[i], data, strobe, value[i]));
        end
      end
      reg_write(REG_CTRL, 0);
      reg_write(REG_TBL_INDEX, 0);

      // writes to read-only registers change nothing, reads of commands start nothing
      axi_write(REG_ID, 32'hFFFF_FFFF, 4'hF, EXPECT_ANY, response, lost);
      axi_write(REG_SEQUENCE, 32'h55, 4'hF, EXPECT_ANY, response, lost);
      axi_write(REG_ORDERS, 32'h55, 4'hF, EXPECT_ANY, response, lost);
      axi_write(REG_TBL_RDATA_LO, 32'h55, 4'hF, EXPECT_ANY, response, lost);
      axi_write(REG_BIST_STATUS, 32'hF, 4'hF, EXPECT_ANY, response, lost);
      axi_write(REG_BIST_FAIL, 32'hF, 4'hF, EXPECT_ANY, response, lost);
      axi_write(REG_ADMISSION, 32'hFFFF_FFFF, 4'hF, EXPECT_ANY, response, lost);
      axi_read(REG_TBL_CMD, EXPECT_ANY, data, response, lost);
      axi_read(REG_BIST_CTRL, EXPECT_ANY, data, response, lost);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_expect(REG_SEQUENCE, 0, "SEQUENCE after a write");
      reg_expect(REG_ORDERS, 0, "ORDERS after a write");
      reg_expect(REG_TBL_RDATA_LO, 0, "TBL_RDATA_LO after a write");
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a write");
      reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL after a write");
      reg_expect(REG_ADMISSION, 32'h20, "ADMISSION after a write");
      reg_expect(REG_TABLE_ACCESSES, 0, "TABLE_ACCESSES after reads of TBL_CMD");

      // commands act only with WSTRB[0]
      reg_write(REG_TBL_CMD, 32'h71, 4'hE);
      reg_write(REG_BIST_CTRL, 32'h1, 4'hE);
      wait_cycles(20);
      reg_expect(REG_TABLE_ACCESSES, 0, "TABLE_ACCESSES after a command without WSTRB[0]");
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a start without WSTRB[0]");

      // tables while disabled, each access in the next free slot
      init_tables(0, 7, 0, 7);
      for (int a = 0; a < 8; a++) begin
        table_check(TABLE_STATE, a);
        table_check(TABLE_LIMITS, a);
      end
      for (int i = 0; i < 8; i++) table_check(TABLE_PRICE, i);

      // a read and a write offered together: the read goes first
      for (int round = 0; round < 4; round++) begin
        bit [11:0] address = round[0] ? REG_TBL_WDATA_LO : REG_TBL_INDEX;
        bit [31:0] old_value = round[0] ? shadow_low : shadow_index;
        bit [31:0] pattern = random32() & (round[0] ? 32'hFFFF_FFFF : 32'h0000_01FF);
        @(posedge aclk);
        write_address = address;
        write_data = pattern;
        write_strobe = 4'hF;
        write_address_delay = 0;
        write_data_delay = 0;
        write_response_delay = 0;
        write_done = 0;
        read_address = address;
        read_address_delay = 0;
        read_response_delay = 0;
        read_done = 0;
        write_go = 1;
        read_go = 1;
        wait_read_done();
        wait_write_done();
        if (read_data != old_value) error($sformatf("read offered with a write returned 0x%08h, not the old 0x%08h", read_data, old_value));
        if (read_response_cycle > write_response_cycle) error("the write offered with a read was answered first");
        shadow_stale = 1;
      end

      // counters under traffic and backpressure, then idle
      enable_ports(1);
      set_traffic(60, 0, 7, 6, 0, 7);
      for (int p = 0; p < PORTS; p++) traffic[p].malformed_percent = 5;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      repeat (2) wait_epoch_start();
      check_counters();
      table_check(TABLE_LIMITS, 3);
      enable_ports(0);
      wait_cycles(100);
      enable_ports(1);
      repeat (2) wait_epoch_start();
      check_counters();
      ready_mode = READY_HIGH;
      drain();
      check_counters();
      reg_expect(REG_DECISIONS, 32'(model.tally.decisions), "DECISIONS when idle");
      reg_expect(REG_REJECTS, 32'(model.tally.rejects), "REJECTS when idle");
      reg_expect(REG_ORDERS, 32'(model.tally.orders), "ORDERS when idle");
      reg_expect(REG_EGRESS_STALLS, 32'(model.tally.stalls), "EGRESS_STALLS when idle");
      reg_expect(REG_TABLE_ACCESSES, 32'(model.tally.table_done), "TABLE_ACCESSES when idle");
    endtask

    // Everything at once across the wrap of the time base
    task test_random();
      longint deadline;
      bit [23:0] busy_epoch;
      longint issued_before;

      power_up();
      init_tables(0, 47, 0, 23);
      enable_ports(1);
      set_traffic(80, 0, 47, 8, 0, 23);
      for (int p = 0; p < PORTS; p++) begin
        traffic[p].rate = random_range(30, 100);
        traffic[p].disorder_percent = 4;
        traffic[p].malformed_percent = 2;
      end
      ready_mode = READY_BURSTS;
      deadline = cycle + 24 * 256;
      while (cycle < deadline) begin
        int account = random_range(0, 47);
        // Writes wait up to two epochs at saturation and land among the decisions
        // still due, so a new access waits until the open ones have shown where they landed.
        if (model.hypotheses.size() > 4) begin
          wait_cycles(50);
          continue;
        end
        case (random_range(0, 9))
          // The write empties the tokens for the epoch being decided, so the decisions
          // after it show where it landed. It goes early in the decisions of an epoch,
          // which backpressure can leave epochs behind, a few an epoch.
          0, 1: begin
            order_t next;
            int     left = 0;
            if (epoch_now() != busy_epoch) begin
              busy_epoch = epoch_now();
              issued_before = model.tally.table_issued;
            end
            if (!model.next_order(next)) next.epoch = epoch_now() - 24'd1;
            else foreach (model.closed_orders[i]) if (model.closed_orders[i].epoch == next.epoch) left++;
            if ((left > 0 && left < 120) || model.tally.table_issued - issued_before > 4) begin
              wait_cycles(20);
              continue;
            end
            // on a disabled account every order is rejected first, and the write would not show
            if (!model.enabled_everywhere(account)) continue;
            table_write(TABLE_STATE, account, state_word(random_range(-500, 500), 24'h7FFFFF, 0, int'(next.epoch[7:0])),
                        3'b100 | 3'(random_range(0, 3)));
          end
          2: table_write(TABLE_LIMITS, account, limits_word(random_range(200, 1500), random_range(1000, 100000),
                                                            random_range(1, 12), random_range(4, 30), chance(90)));
          3: begin
            int instrument = random_range(0, 23);
            table_write(TABLE_PRICE, instrument, {32'd0, 20'(random_range(2000, 200000)), 12'(random_range(20, 2000))});
          end
          4, 5: table_check(TABLE_STATE, account);
          6: begin
            enable_ports(0);
            wait_cycles(random_range(10, 300));
            enable_ports(1);
          end
          7: check_counters();
          default: wait_cycles(random_range(50, 400));
        endcase
      end
      drain();
      for (int a = 0; a < 48; a++) table_check(TABLE_STATE, a);
      check_counters();
    endtask
  endclass

  bench run;

endmodule
