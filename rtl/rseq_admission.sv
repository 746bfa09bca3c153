// We schedule every closed epoch as one egress slot per accepted order, in
// consecutive cycles from a fixed cycle after its close, and count the lag of
// the decisions taken at the egress against that schedule. Each port may take 32 orders an
// epoch. A new epoch is capped at 31 or, while the stream is behind, at 30,
// when the lag and a waiting table access need more slots than the epoch
// before it has already left free. Table accesses take the free slots of the
// running window, at most half of them while the stream is behind.
module rseq_admission
  import rseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic enable,
  input  logic tb_parity,
  input  logic [7:0] tb_stamp,
  input  logic tb_valid,
  input  logic epoch_close,
  input  logic [7:0] order_accepted,
  input  logic decision_taken,
  input  logic room_grant,
  input  logic slot_displaced,
  input  logic table_waiting,
  output logic [5:0] port_cap,
  output logic room_free,
  output logic [10:0] lag
);

  // The close register is high in cycle 2 after the close at the pin, and the
  // window starts in cycle 15. The first slot is counted in cycle 16, where
  // decision_taken shows the egress handshake of cycle 15. Cycle 15 lies
  // beyond the latency of every undisturbed epoch (12 to 14 cycles), so such
  // a stream never reads as behind.
  localparam logic [3:0] WINDOW_DELAY = 4'd13;

  // The cap of the next epoch is decided at this stamp, so it is fixed
  // before the lanes decide ready for the first cycle of that epoch.
  localparam logic [7:0] DECIDE_STAMP = 8'd250;

  logic flush;

  assign flush = !rst_n || clear;

  // orders of the open and of the last closed epoch
  logic parity_q;
  logic turn;
  logic [3:0] accepted_count;
  logic [8:0] open_orders_q;
  logic [8:0] closed_orders_q;

  assign turn = tb_parity != parity_q;

  always_comb begin
    accepted_count = 4'd0;
    for (int p = 0; p < PORTS; p++) begin
      accepted_count = accepted_count + {3'd0, order_accepted[p]};
    end
  end

  always_ff @(posedge clk) begin
    parity_q <= tb_parity;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      open_orders_q <= 9'd0;
      closed_orders_q <= 9'd0;
    end else if (turn) begin
      open_orders_q <= {5'd0, accepted_count};
      closed_orders_q <= open_orders_q;
    end else begin
      open_orders_q <= open_orders_q + {5'd0, accepted_count};
    end
  end

  // window start
  logic [3:0] window_timer_q;
  logic window_start;

  always_ff @(posedge clk) begin
    if (flush) begin
      window_timer_q <= 4'd0;
    end else if (epoch_close) begin
      window_timer_q <= WINDOW_DELAY;
    end else if (window_timer_q != 4'd0) begin
      window_timer_q <= window_timer_q - 4'd1;
    end
  end

  assign window_start = window_timer_q == 4'd1;

  // Schedule and lag
  // due_q counts the slots of the running window still to come: one for each
  // order of its epoch and one for each table access granted in its free
  // slots or granted on an empty root that then displaced an order. The lag is the number of scheduled slots passed less the decisions
  // taken at the egress and those accesses. It goes negative while the stream
  // runs ahead. A decision held in the egress buffer counts as late, so a
  // short egress stall that never stops the engine still shows.
  logic [9:0] due_q;
  logic signed [11:0] lag_q;
  logic due_slot;
  logic [9:0] due_added;
  logic [9:0] due_carried;
  logic slot_booked;
  logic signed [11:0] lag_step;
  logic signed [11:0] lag_next;
  logic behind;

  assign due_slot = due_q != 10'd0;
  assign due_added = window_start ? {1'b0, closed_orders_q} : 10'd0;
  assign slot_booked = room_grant || slot_displaced;
  assign due_carried = due_q - {9'd0, due_slot};
  assign lag_step = 12'(signed'({1'b0, due_slot})) - 12'(signed'({1'b0, decision_taken})) - 12'(signed'({1'b0, slot_booked}));
  assign lag_next = lag_q + lag_step;
  assign behind = lag_q > 12'sd0;

  always_ff @(posedge clk) begin
    if (flush) begin
      due_q <= 10'd0;
      lag_q <= 12'sd0;
    end else begin
      due_q <= due_q - {9'd0, due_slot} + due_added + {9'd0, slot_booked};
      if (lag_next > 12'sd2047) begin
        lag_q <= 12'sd2047;
      end else if (lag_next < -12'sd256) begin
        lag_q <= -12'sd256;
      end else begin
        lag_q <= lag_next;
      end
    end
  end

  assign lag = behind ? lag_q[10:0] : 11'd0;

  // Cycles of the running window
  logic [8:0] window_cycle_q;
  logic [8:0] window_left;
  logic [9:0] free_ahead;

  always_ff @(posedge clk) begin
    if (flush) begin
      window_cycle_q <= 9'd256;
    end else if (window_start) begin
      window_cycle_q <= 9'd0;
    end else if (window_cycle_q != 9'd256) begin
      window_cycle_q <= window_cycle_q + 9'd1;
    end
  end

  assign window_left = 9'd256 - window_cycle_q;
  assign free_ahead = {1'b0, window_left} > due_q ? {1'b0, window_left} - due_q : 10'd0;

  // Free slots of the running window
  // Slots still due from the window before come off the new window's free
  // slots. No access takes a free slot in the cycle in which a window starts,
  // or in its last 8 cycles, because the slot reaches the egress 8 cycles
  // after the grant and would be judged against one window and pass in the
  // next.
  logic [8:0] free_q;
  logic [8:0] room_used_q;
  logic [8:0] room_limit;
  logic [10:0] window_load;

  assign window_load = {2'd0, closed_orders_q} + {1'b0, due_carried};

  always_ff @(posedge clk) begin
    if (flush) begin
      free_q <= 9'd256;
      room_used_q <= 9'd0;
    end else if (window_start) begin
      free_q <= window_load >= 11'd256 ? 9'd0 : 9'(11'd256 - window_load);
      room_used_q <= 9'd0;
    end else begin
      room_used_q <= room_used_q + {8'd0, room_grant};
    end
  end

  assign room_limit = behind ? {1'b0, free_q[8:1]} : free_q;
  assign room_free = enable && !window_start && (window_cycle_q < 9'd248) && (room_used_q < room_limit);

  // Cap of the next epoch
  // The reserve is the free slots still to come: those that the open epoch's
  // cap sets aside, whose window has not started, and those of the running
  // window that lie ahead of its remaining slots. Slots of older windows have
  // passed and count in the lag.
  logic [5:0] cap_q;
  logic [5:0] next_cap_q;
  logic [11:0] need;
  logic [11:0] reserved;
  logic decide;

  assign need = (behind ? 12'(lag_q) : 12'd0) + {11'd0, table_waiting};
  assign reserved = {3'd0, 6'd32 - cap_q, 3'd0} + {2'd0, free_ahead};
  assign decide = tb_valid && tb_stamp == DECIDE_STAMP;

  always_ff @(posedge clk) begin
    if (flush) begin
      cap_q <= 6'd32;
      next_cap_q <= 6'd32;
    end else begin
      if (decide) begin
        if (need <= reserved) begin
          next_cap_q <= 6'd32;
        end else if (behind) begin
          next_cap_q <= 6'd30;
        end else begin
          next_cap_q <= 6'd31;
        end
      end
      if (turn) begin
        cap_q <= next_cap_q;
      end
    end
  end

  assign port_cap = cap_q;

endmodule
