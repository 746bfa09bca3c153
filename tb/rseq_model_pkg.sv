// Reference model of Jambi-RSEQ as seen at its ports
package rseq_model_pkg;

  localparam int PORTS = 8;
  localparam int PORT_CAP = 32;
  localparam int PORT_CAP_LOW = 30;
  localparam int EPOCH_SLOTS = 256;
  localparam int WINDOW_START = 15;
  localparam int ISSUE_TO_EGRESS = 7;
  localparam int CAP_DECISION = 251;
  localparam int ACCESS_WAIT_MAX = 532;
  localparam int LAG_SHOWN_MAX = 2047;
  localparam int SCHEDULE_HISTORY = 1024;
  localparam int ACCOUNTS = 512;
  localparam int INSTRUMENTS = 256;
  localparam int MAX_HYPOTHESES = 64;

  typedef enum bit [1:0] {
    IN_ORDER = 2'd0,
    OUT_OF_ORDER = 2'd1,
    MALFORMED = 2'd2
  } status_t;

  typedef enum int {
    TABLE_STATE = 0,
    TABLE_LIMITS = 1,
    TABLE_PRICE = 2
  } table_t;

  typedef struct packed {
    bit [1:0]  stamp_epoch;
    bit [7:0]  stamp;
    bit [8:0]  account;
    bit [7:0]  instrument;
    bit        side;
    bit [15:0] quantity;
    bit [19:0] price;
  } descriptor_t;

  typedef struct {
    descriptor_t descriptor;
    int          port;
    bit [7:0]    key;
    status_t     status;
    bit [23:0]   epoch;
    longint      arrival;
    longint      accept_cycle;
    longint      serial;
    bit          first_of_epoch;
    bit          last_of_epoch;
  } order_t;

  function automatic bit [95:0] decision_word(bit [31:0] number, bit [3:0] code, order_t order);
    descriptor_t d = order.descriptor;
    return {number, code, 3'(order.port), d.account, d.instrument, d.side, d.quantity, d.price,
            order.epoch[2:0]};
  endfunction

  function automatic string describe_word(bit [95:0] word);
    return $sformatf("seq %0d code %0d port %0d account %0d instrument %0d side %0d qty %0d price %0d epoch %0d",
                     word[95:64], word[63:60], word[59:57], word[56:48], word[47:40], word[39],
                     word[38:23], word[22:3], word[2:0]);
  endfunction

  function automatic string describe_order(order_t order);
    descriptor_t d = order.descriptor;
    return $sformatf("port %0d epoch 0x%0h stamp %0d/%0d key %0d status %0d account %0d instrument %0d side %0d qty %0d price %0d",
                     order.port, order.epoch, d.stamp_epoch, d.stamp, order.key, order.status,
                     d.account, d.instrument, d.side, d.quantity, d.price);
  endfunction

  // One table access from software, in the order the slave served it
  class rseq_access;
    int        number;
    bit        write;
    table_t    target;
    int        index;
    bit [63:0] word;
    bit [2:0]  fields;
    bit        optional;
    bit        refused;
    bit        answered;
    longint    boundary = -1;
    bit        data_known;
    bit [63:0] data;
    bit        closed;
    bit        blind;
    bit        quiet = 1;
    bit [63:0] allowed[$];

    // A read changes nothing, so it never splits a history. It may return any
    // word that its entry held while the read could still run.
    function void allow(bit [63:0] value, bit known);
      if (!known) blind = 1;
      else if (!(value inside {allowed})) allowed.push_back(value);
    endfunction

    function bit read_matches();
      return blind || data inside {allowed};
    endfunction

    function bit touches(order_t order);
      if (!write) return 0;
      case (target)
        TABLE_STATE: return order.descriptor.account == index[8:0];
        TABLE_LIMITS: return order.descriptor.account == index[8:0];
        default: return order.descriptor.instrument == index[7:0];
      endcase
    endfunction

    function string describe();
      return $sformatf("access %0d %s table %0d index %0d word 0x%016h fields %03b",
                       number, write ? "write" : "read", target, index, word, fields);
    endfunction
  endclass

  // The three tables as one possible history has left them. While a table
  // access may sit at several places in the merged sequence we keep one of
  // these for each place that the decisions seen so far allow.
  class rseq_tables;
    bit [63:0] state[ACCOUNTS];
    bit [63:0] limits[ACCOUNTS];
    bit [31:0] price[INSTRUMENTS];
    bit        state_known[ACCOUNTS];
    bit        limits_known[ACCOUNTS];
    bit        price_known[INSTRUMENTS];
    int        applied;
    bit [63:0] read_value[int];

    function rseq_tables copy();
      rseq_tables other = new();
      other.state = state;
      other.limits = limits;
      other.price = price;
      other.state_known = state_known;
      other.limits_known = limits_known;
      other.price_known = price_known;
      other.applied = applied;
      other.read_value = read_value;
      return other;
    endfunction

    function bit same(rseq_tables other);
      if (applied != other.applied) return 0;
      for (int i = 0; i < ACCOUNTS; i++) begin
        if (state_known[i] != other.state_known[i]) return 0;
        if (state_known[i] && state[i] != other.state[i]) return 0;
        if (limits_known[i] != other.limits_known[i]) return 0;
        if (limits_known[i] && limits[i] != other.limits[i]) return 0;
      end
      for (int i = 0; i < INSTRUMENTS; i++) begin
        if (price_known[i] != other.price_known[i]) return 0;
        if (price_known[i] && price[i] != other.price[i]) return 0;
      end
      if (read_value != other.read_value) return 0;
      return 1;
    endfunction

    function bit [63:0] entry(table_t target, int index);
      case (target)
        TABLE_STATE: return state[index[8:0]];
        TABLE_LIMITS: return limits[index[8:0]];
        default: return {32'd0, price[index[7:0]]};
      endcase
    endfunction

    function bit entry_known(table_t target, int index);
      case (target)
        TABLE_STATE: return state_known[index[8:0]];
        TABLE_LIMITS: return limits_known[index[8:0]];
        default: return price_known[index[7:0]];
      endcase
    endfunction

    function void forget_all();
      foreach (state_known[i]) state_known[i] = 0;
      foreach (limits_known[i]) limits_known[i] = 0;
      foreach (price_known[i]) price_known[i] = 0;
    endfunction

    function void forget(table_t target, int index);
      case (target)
        TABLE_STATE: state_known[index[8:0]] = 0;
        TABLE_LIMITS: limits_known[index[8:0]] = 0;
        default: price_known[index[7:0]] = 0;
      endcase
    endfunction

    function void apply(rseq_access access);
      bit [63:0] value;

      applied = access.number + 1;
      if (access.refused) return;

      if (access.write) begin
        case (access.target)
          TABLE_STATE: begin
            value = state[access.index[8:0]];
            if (access.fields[0]) value[63:40] = access.word[63:40];
            if (access.fields[1]) value[39:16] = access.word[39:16];
            if (access.fields[2]) value[15:0] = access.word[15:0];
            state[access.index[8:0]] = value;
            if (access.fields == 3'b111) state_known[access.index[8:0]] = 1;
          end
          TABLE_LIMITS: begin
            limits[access.index[8:0]] = access.word;
            limits_known[access.index[8:0]] = 1;
          end
          default: begin
            price[access.index[7:0]] = access.word[31:0];
            price_known[access.index[7:0]] = 1;
          end
        endcase
        return;
      end

      // table read, no refill
      access.allow(entry(access.target, access.index), entry_known(access.target, access.index));
      if (entry_known(access.target, access.index)) read_value[access.number] = entry(access.target, access.index);
    endfunction

    // risk check of one order, with its state update
    function bit [3:0] check(order_t order, output bit unknown);
      descriptor_t      d = order.descriptor;
      bit [63:0]        account = state[d.account];
      bit [63:0]        limit = limits[d.account];
      bit [31:0]        reference_word = price[d.instrument];
      bit [7:0]         epoch = order.epoch[7:0];
      bit signed [23:0] position = account[63:40];
      bit [23:0]        headroom = account[39:16];
      bit [7:0]         tokens = account[15:8];
      bit [7:0]         refill_epoch = account[7:0];
      bit [8:0]         filled;
      bit [35:0]        product;
      bit [23:0]        notional;
      longint           new_position;
      longint           bound;
      longint           distance;
      bit [3:0]         code;

      unknown = !state_known[d.account] || !limits_known[d.account] || !price_known[d.instrument];

      // refill
      if (refill_epoch != epoch) begin
        filled = {1'b0, tokens} + {1'b0, limit[23:16]};
        tokens = (filled > {1'b0, limit[15:8]}) ? limit[15:8] : filled[7:0];
        refill_epoch = epoch;
      end

      product = 36'(d.quantity) * 36'(d.price);
      notional = product[35:12];
      new_position = longint'(position) + (d.side ? longint'(d.quantity) : -longint'(d.quantity));
      bound = longint'(limit[47:24]);
      distance = longint'(d.price) - longint'(reference_word[31:12]);
      if (distance < 0) distance = -distance;

      if (order.status == MALFORMED) code = 4'd1;
      else if (order.status == OUT_OF_ORDER) code = 4'd2;
      else if (!limit[0]) code = 4'd3;
      else if (d.quantity > limit[63:48]) code = 4'd4;
      else if (distance > longint'(reference_word[11:0])) code = 4'd5;
      else if (new_position > bound || new_position < -bound || new_position > 64'sd8388607 ||
               new_position < -64'sd8388608) code = 4'd6;
      else if (notional > headroom) code = 4'd7;
      else if (tokens == 0) code = 4'd8;
      else code = 4'd0;

      if (code == 0) begin
        position = new_position[23:0];
        headroom = headroom - notional;
        tokens = tokens - 8'd1;
      end
      state[d.account] = {position, headroom, tokens, refill_epoch};
      return code;
    endfunction
  endclass

  // Snapshot of what has been seen at the pins, for counter reads
  typedef struct {
    longint orders;
    longint decisions;
    longint rejects;
    longint held;
    longint closes;
    longint stalls;
    longint table_done;
    longint table_issued;
    bit [23:0] epoch;
  } tally_t;

  // Slot schedule and lag as the ports show them. The window of an epoch is
  // EPOCH_SLOTS cycles at the egress from WINDOW_START cycles after its close,
  // with one slot for each of its orders first. The lag is the slots passed
  // less the decisions taken at the egress; table accesses granted free slots
  // lower it and add slots, and the ports cannot tell them apart from others.
  class rseq_schedule;
    longint passed = 0;
    longint taken = 0;
    longint due = 0;
    longint window_end = -1;
    longint starts[$];
    int     sizes[$];
    longint first_cycle = -1;
    longint last_cycle = -1;
    longint hist_passed[SCHEDULE_HISTORY];
    longint hist_taken[SCHEDULE_HISTORY];
    longint hist_due[SCHEDULE_HISTORY];
    longint hist_left[SCHEDULE_HISTORY];
    longint hist_start[SCHEDULE_HISTORY];
    bit     hist_table[SCHEDULE_HISTORY];

    // core reset: no window runs after it
    function void restart(longint cycle);
      passed = 0;
      taken = 0;
      due = 0;
      window_end = -1;
      starts.delete();
      sizes.delete();
      first_cycle = -1;
      last_cycle = cycle;
    endfunction

    function void close(longint cycle, int orders);
      starts.push_back(cycle + WINDOW_START);
      sizes.push_back(orders);
    endfunction

    // taken: a decision taken at the egress; waiting: a table access may wait
    function void step(longint cycle, bit taken_now, bit waiting);
      if (first_cycle < 0) first_cycle = cycle;
      while (starts.size() > 0 && starts[0] <= cycle) begin
        due += sizes[0];
        window_end = starts[0] + EPOCH_SLOTS - 1;
        void'(starts.pop_front());
        void'(sizes.pop_front());
      end
      if (due > 0) begin
        passed++;
        due--;
      end
      if (taken_now) taken++;
      hist_passed[cycle % SCHEDULE_HISTORY] = passed;
      hist_taken[cycle % SCHEDULE_HISTORY] = taken;
      hist_due[cycle % SCHEDULE_HISTORY] = due;
      hist_left[cycle % SCHEDULE_HISTORY] = window_end > cycle ? window_end - cycle : 0;
      hist_start[cycle % SCHEDULE_HISTORY] = window_end - EPOCH_SLOTS + 1;
      hist_table[cycle % SCHEDULE_HISTORY] = waiting;
      last_cycle = cycle;
    endfunction

    function bit known(longint at);
      return first_cycle >= 0 && at >= first_cycle && at <= last_cycle && last_cycle - at < SCHEDULE_HISTORY - 1;
    endfunction

    // the lag at the end of cycle at, free-slot accesses aside
    function longint lag(longint at);
      return hist_passed[at % SCHEDULE_HISTORY] - hist_taken[at % SCHEDULE_HISTORY];
    endfunction

    // scheduled slots of the running window still to come after cycle at, and its cycles left
    function longint due_after(longint at);
      return hist_due[at % SCHEDULE_HISTORY];
    endfunction

    function longint left_after(longint at);
      return hist_left[at % SCHEDULE_HISTORY];
    endfunction

    function longint window_start(longint at);
      return hist_start[at % SCHEDULE_HISTORY];
    endfunction

    function bit table_at(longint at);
      return hist_table[at % SCHEDULE_HISTORY];
    endfunction
  endclass

  class rseq_model;
    // ingress
    bit [7:0]  running_key[PORTS];
    int        port_count[PORTS];
    bit        epoch_valid;
    bit [23:0] epoch;
    bit        closes_uncertain;
    longint    samples_since_reset;
    int        closed_size;
    int        closed_cap;
    order_t    open_orders[PORTS][$];
    order_t    closed_orders[$];
    int        inside_by_epoch[bit [23:0]];
    longint    arrivals;
    longint    serials;

    // engine and sequencer
    bit [31:0] next_sequence;
    rseq_tables hypotheses[$];
    rseq_access accesses[$];
    int        access_count;
    order_t    last_order;
    int        lost_accounts[$];
    int        code_seen[16];

    // counters since the core reset
    tally_t    tally;

    string     complaint;

    function new();
      rseq_tables tables = new();
      tables.forget_all();
      hypotheses.push_back(tables);
      reset_ingress();
    endfunction

    function void reset_ingress();
      for (int p = 0; p < PORTS; p++) begin
        running_key[p] = 0;
        port_count[p] = 0;
        open_orders[p].delete();
      end
    endfunction

    function int held_in(bit [23:0] of_epoch);
      if (!inside_by_epoch.exists(of_epoch)) return 0;
      return inside_by_epoch[of_epoch];
    endfunction

    // orders inside from epochs at least the given distance before this one
    function int held_before(bit [23:0] of_epoch, int distance);
      int total = 0;
      foreach (inside_by_epoch[e]) begin
        bit [23:0] age = of_epoch - e;
        if (age >= 24'(distance) && age < 24'h80_0000) total += inside_by_epoch[e];
      end
      return total;
    endfunction

    // each time base sample outside the core reset, 1 on a close
    function bit sample_time(bit [31:0] time_base);
      tally.epoch = time_base[31:8];
      samples_since_reset++;
      if (!epoch_valid) begin
        epoch = time_base[31:8];
        epoch_valid = 1;
        return 0;
      end
      if (time_base[31:8] == epoch) return 0;

      // a design that loads its first value one cycle later counts one close less
      if (samples_since_reset == 2) closes_uncertain = 1;
      close();
      epoch = time_base[31:8];
      return 1;
    endfunction

    // merge of the eight sorted port streams by key, then port
    function void close();
      int total = 0;
      int first = closed_orders.size();

      closed_size = 0;
      closed_cap = 0;
      for (int p = 0; p < PORTS; p++) if (port_count[p] > closed_cap) closed_cap = port_count[p];

      forever begin
        int best = -1;
        for (int p = 0; p < PORTS; p++) begin
          if (open_orders[p].size() == 0) continue;
          if (best < 0 || open_orders[p][0].key < open_orders[best][0].key) best = p;
        end
        if (best < 0) break;
        begin
          order_t order = open_orders[best].pop_front();
          order.serial = serials++;
          order.first_of_epoch = (total == 0);
          closed_orders.push_back(order);
          total++;
        end
      end
      if (total > 0) closed_orders[closed_orders.size() - 1].last_of_epoch = 1;
      closed_size = total;
      tally.closes++;
      reset_ingress();
    endfunction

    function order_t accept(int port, descriptor_t d, bit [31:0] time_base, longint cycle);
      order_t order;

      order.descriptor = d;
      order.port = port;
      order.epoch = time_base[31:8];
      order.accept_cycle = cycle;
      order.arrival = arrivals++;
      if (d.stamp_epoch != time_base[9:8] || d.stamp > time_base[7:0]) begin
        order.key = running_key[port];
        order.status = IN_ORDER;
      end
      else if (d.stamp >= running_key[port]) begin
        order.key = d.stamp;
        running_key[port] = d.stamp;
        order.status = IN_ORDER;
      end
      else begin
        order.key = running_key[port];
        order.status = OUT_OF_ORDER;
      end
      if (d.quantity == 0) order.status = MALFORMED;

      port_count[port]++;
      open_orders[port].push_back(order);
      inside_by_epoch[order.epoch] = held_in(order.epoch) + 1;
      tally.orders++;
      tally.held++;
      return order;
    endfunction

    function bit next_order(output order_t order);
      if (closed_orders.size() == 0) return 0;
      order = closed_orders[0];
      return 1;
    endfunction

    function longint processed();
      if (closed_orders.size() > 0) return closed_orders[0].serial;
      return serials;
    endfunction

    // table accesses
    function rseq_access access(int number);
      return accesses[number - accesses[0].number];
    endfunction

    function int issue(bit write, table_t target, int index, bit [63:0] word, bit [2:0] fields);
      rseq_access item = new();
      item.number = access_count++;
      item.write = write;
      item.target = target;
      item.index = index;
      item.word = word;
      item.fields = fields;
      accesses.push_back(item);
      tally.table_issued++;
      note_reads();
      return item.number;
    endfunction

    function void answer(int number, bit okay);
      rseq_access item = lookup(number);
      if (item == null) return;
      item.answered = 1;
      if (!okay) item.refused = 1;
      else tally.table_done++;
      item.boundary = serials;
      foreach (accesses[i]) begin
        if (accesses[i].number < number && accesses[i].boundary < 0) accesses[i].boundary = serials;
      end
      force_through(processed());
    endfunction

    // The answer was lost to an AXI reset, so the access may or may not run
    function void lose(int number);
      rseq_access item = lookup(number);
      if (item == null || item.answered) return;
      if (item.write) item.optional = 1;
      else item.refused = 1;
    endfunction

    // a table read whose word the test does not fetch
    function void unchecked(int number);
      rseq_access item = lookup(number);
      if (item != null && !item.write) item.refused = 1;
    endfunction

    function void read_data(int number, bit [63:0] data);
      rseq_access item = lookup(number);
      if (item == null) begin
        complaint = $sformatf("table read %0d has no record", number);
        return;
      end
      item.data_known = 1;
      item.data = data;
      if (item.closed) judge_read(item);
      prune();
    endfunction

    // When no order touched the entry while the read was open, each history
    // held one value throughout, so the word also tells the histories apart.
    function void judge_read(rseq_access item);
      string      text = "";
      rseq_tables kept[$];

      if (!item.data_known || item.refused) return;
      if (!item.read_matches()) begin
        foreach (item.allowed[i]) text = {text, $sformatf(" 0x%016h", item.allowed[i])};
        complaint = $sformatf("%s returned 0x%016h, expected one of%s", item.describe(), item.data, text);
        return;
      end
      foreach (hypotheses[h]) begin
        bit agrees = !hypotheses[h].read_value.exists(item.number) || hypotheses[h].read_value[item.number] == item.data;
        if (agrees || !item.quiet) kept.push_back(hypotheses[h]);
        hypotheses[h].read_value.delete(item.number);
      end
      if (kept.size() > 0) hypotheses = kept;
      merge();
    endfunction

    // every read still open notes what its entry holds now
    function void note_reads();
      foreach (accesses[i]) begin
        if (accesses[i].write || accesses[i].closed || accesses[i].refused) continue;
        foreach (hypotheses[h])
          if (hypotheses[h].applied <= accesses[i].number)
            accesses[i].allow(hypotheses[h].entry(accesses[i].target, accesses[i].index),
                              hypotheses[h].entry_known(accesses[i].target, accesses[i].index));
      end
    endfunction

    function rseq_access lookup(int number);
      foreach (accesses[i]) if (accesses[i].number == number) return accesses[i];
      return null;
    endfunction

    // Every access answered by now goes ahead of any order not yet checked
    function void settle();
      foreach (accesses[i]) if (accesses[i].boundary < 0) accesses[i].boundary = serials;
      force_through(processed());
    endfunction

    function void advance(rseq_tables tables, rseq_access item, ref rseq_tables result[$]);
      if (item.optional) begin
        rseq_tables skipped = tables.copy();
        skipped.applied = item.number + 1;
        result.push_back(skipped);
      end
      tables.apply(item);
      result.push_back(tables);
    endfunction

    function void force_through(longint serial);
      int last = -1;
      rseq_tables next[$];

      foreach (accesses[i]) if (accesses[i].boundary >= 0 && accesses[i].boundary <= serial) last = accesses[i].number;
      if (last < 0) return;
      foreach (hypotheses[h]) begin
        rseq_tables walk[$];
        walk.push_back(hypotheses[h]);
        while (walk.size() > 0 && walk[0].applied <= last) begin
          rseq_tables stepped[$];
          foreach (walk[w]) advance(walk[w], access(walk[w].applied), stepped);
          walk = stepped;
        end
        foreach (walk[w]) next.push_back(walk[w]);
      end
      hypotheses = next;
      foreach (accesses[i]) begin
        if (accesses[i].write || accesses[i].closed || accesses[i].number > last) continue;
        accesses[i].closed = 1;
        judge_read(accesses[i]);
      end
      merge();
      prune();
    endfunction

    function string pending_accesses();
      string text = "";
      foreach (accesses[i]) text = {text, accesses[i].describe(), "; "};
      return text;
    endfunction

    function void merge();
      rseq_tables kept[$];
      if (hypotheses.size() < 2) return;
      foreach (hypotheses[h]) begin
        bit twin = 0;
        foreach (kept[k]) if (kept[k].same(hypotheses[h])) twin = 1;
        if (!twin) kept.push_back(hypotheses[h]);
      end
      if (kept.size() > MAX_HYPOTHESES) begin
        complaint = $sformatf("%0d table histories remain open; the test leaves too much undecided (%s)", kept.size(),
                              pending_accesses());
        kept = kept[0:MAX_HYPOTHESES-1];
      end
      hypotheses = kept;
    endfunction

    function void prune();
      int least = access_count;
      foreach (hypotheses[h]) if (hypotheses[h].applied < least) least = hypotheses[h].applied;
      while (accesses.size() > 0 && accesses[0].number < least &&
             (accesses[0].write || accesses[0].refused || (accesses[0].closed && accesses[0].data_known)))
        void'(accesses.pop_front());
    endfunction

    // one decision taken at the egress, 1 when it matches
    function bit decide(bit [95:0] observed, output bit [95:0] expected);
      order_t     order;
      rseq_tables result[$];
      bit         unknown_use = 0;
      bit [3:0]   code;

      complaint = "";
      if (closed_orders.size() == 0) begin
        expected = 'x;
        complaint = "decision with no order inside the block";
        return 0;
      end
      order = closed_orders.pop_front();
      last_order = order;
      force_through(order.serial);

      foreach (hypotheses[h]) begin
        rseq_tables candidates[$];
        bit         reach = 0;

        candidates.push_back(hypotheses[h]);
        for (int n = hypotheses[h].applied; n < access_count; n++) if (access(n).touches(order)) reach = 1;
        if (reach) begin
          rseq_tables walk[$];
          walk.push_back(hypotheses[h].copy());
          for (int n = hypotheses[h].applied; n < access_count && walk.size() > 0; n++) begin
            rseq_tables stepped[$];
            rseq_access item = access(n);
            foreach (walk[w]) advance(walk[w], item, stepped);
            walk = stepped;
            if (item.touches(order)) foreach (walk[w]) candidates.push_back(walk[w].copy());
          end
        end

        foreach (candidates[c]) begin
          bit unknown;
          code = candidates[c].check(order, unknown);
          if (unknown) unknown_use = 1;
          if (c == 0 && h == 0) expected = decision_word(next_sequence, code, order);
          if (decision_word(next_sequence, code, order) == observed) result.push_back(candidates[c]);
        end
      end

      if (unknown_use) complaint = {"order on a table entry with undefined contents: ", describe_order(order)};
      foreach (accesses[i])
        if (!accesses[i].write && !accesses[i].closed && accesses[i].target == TABLE_STATE &&
            accesses[i].index[8:0] == order.descriptor.account) accesses[i].quiet = 0;
      if (result.size() > 0) begin
        hypotheses = result;
        merge();
        note_reads();
        prune();
        expected = observed;
      end
      else begin
        // go on from the first history, already checked above, so one fault gives one complaint
        rseq_tables first = hypotheses[0];
        hypotheses.delete();
        hypotheses.push_back(first);
      end
      code = expected[63:60];

      code_seen[code]++;
      next_sequence++;
      tally.decisions++;
      if (code != 0) tally.rejects++;
      tally.held--;
      inside_by_epoch[order.epoch] = held_in(order.epoch) - 1;
      if (inside_by_epoch[order.epoch] == 0) inside_by_epoch.delete(order.epoch);
      return result.size() > 0;
    endfunction

    // An order taken at the pins as the core reset arrived may or may not write
    // its account, but decisions that leave before the reset acts must not see that.
    function void lost_order(descriptor_t d);
      lost_accounts.push_back(d.account);
    endfunction

    function void forget_account(int account);
      foreach (hypotheses[h]) hypotheses[h].state_known[account] = 0;
    endfunction

    // Core reset has acted: the block is empty and its counters are zero
    function void core_reset();
      foreach (accesses[i]) if (accesses[i].answered && accesses[i].boundary < 0) accesses[i].boundary = serials;
      force_through(serials);
      foreach (closed_orders[i]) forget_account(closed_orders[i].descriptor.account);
      for (int p = 0; p < PORTS; p++) foreach (open_orders[p][i]) forget_account(open_orders[p][i].descriptor.account);
      foreach (lost_accounts[i]) forget_account(lost_accounts[i]);
      lost_accounts.delete();
      foreach (accesses[i]) begin
        if (accesses[i].answered) continue;
        if (accesses[i].write) foreach (hypotheses[h]) hypotheses[h].forget(accesses[i].target, accesses[i].index);
        accesses[i].refused = 1;
        accesses[i].answered = 1;
        accesses[i].optional = 0;
        accesses[i].boundary = serials;
      end
      closed_orders.delete();
      force_through(serials);
      inside_by_epoch.delete();
      reset_ingress();
      epoch_valid = 0;
      closes_uncertain = 0;
      samples_since_reset = 0;
      next_sequence = 0;
      tally = '{default: 0};
    endfunction

    // Memory BIST destroys every table
    function void tables_lost();
      foreach (hypotheses[h]) hypotheses[h].forget_all();
      merge();
    endfunction

    function bit entry_known(table_t target, int index);
      foreach (hypotheses[h]) begin
        case (target)
          TABLE_STATE: if (!hypotheses[h].state_known[index[8:0]]) return 0;
          TABLE_LIMITS: if (!hypotheses[h].limits_known[index[8:0]]) return 0;
          default: if (!hypotheses[h].price_known[index[7:0]]) return 0;
        endcase
      end
      return 1;
    endfunction

    function bit enabled_everywhere(int account);
      foreach (hypotheses[h]) if (!hypotheses[h].limits_known[account[8:0]] || !hypotheses[h].limits[account[8:0]][0]) return 0;
      return 1;
    endfunction

    function bit [63:0] state_of(int account);
      return hypotheses[0].state[account[8:0]];
    endfunction

    function bit settled();
      return hypotheses.size() == 1 && accesses.size() == 0;
    endfunction
  endclass

endpackage
