// We schedule every closed epoch as one engine slot per accepted order, in
// consecutive cycles from a fixed cycle after its close, and count the lag of
// the issue stream against that schedule. Each port may take 32 orders an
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
  input  logic [23:0] tb_epoch,
  input  logic [7:0] tb_stamp,
  input  logic tb_valid,
  input  logic epoch_close,
  input  logic [7:0] order_accepted,
  input  logic order_taken,
  input  logic room_grant,
  input  logic table_waiting,
  output logic [5:0] port_cap,
  output logic room_free,
  output logic [10:0] lag
);

  // Window start, counted from the close register (cycle 2 at the pin).
  // Cycle 7 is the issue of the first order in the worst case of the
  // latency budget, so an undisturbed stream never runs behind.
  localparam int WINDOW_DELAY = 5;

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

  assign turn = tb_epoch[0] != parity_q;

  always_comb begin
    accepted_count = 4'd0;
    for (int p = 0; p < PORTS; p++) begin
      accepted_count = accepted_count + {3'd0, order_accepted[p]};
    end
  end

  always_ff @(posedge clk) begin
    parity_q <= tb_epoch[0];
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
  logic [WINDOW_DELAY-1:0] close_delay_q;
  logic window_start;

  always_ff @(posedge clk) begin
    if (flush) begin
      close_delay_q <= '0;
    end else begin
      close_delay_q <= {close_delay_q[WINDOW_DELAY-2:0], epoch_close};
    end
  end

  assign window_start = close_delay_q[WINDOW_DELAY-1];

  // Schedule and lag
  // due_q counts the slots of the running window still to come: one for each
  // order of its epoch and one for each table access granted in its free
  // slots. The lag is the number of scheduled slots passed less the orders
  // and those accesses issued. It goes negative while the stream runs ahead.
  logic [9:0] due_q;
  logic signed [11:0] lag_q;
  logic due_slot;
  logic [9:0] due_added;
  logic signed [11:0] lag_step;
  logic signed [11:0] lag_next;
  logic behind;

  assign due_slot = due_q != 10'd0;
  assign due_added = window_start ? {1'b0, closed_orders_q} : 10'd0;
  assign lag_step = 12'(signed'({1'b0, due_slot})) - 12'(signed'({1'b0, order_taken})) - 12'(signed'({1'b0, room_grant}));
  assign lag_next = lag_q + lag_step;
  assign behind = lag_q > 12'sd0;

  always_ff @(posedge clk) begin
    if (flush) begin
      due_q <= 10'd0;
      lag_q <= 12'sd0;
    end else begin
      due_q <= due_q - {9'd0, due_slot} + due_added + {9'd0, room_grant};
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

  // free slots of the running window
  logic [8:0] free_q;
  logic [8:0] room_used_q;
  logic [8:0] room_limit;

  always_ff @(posedge clk) begin
    if (flush) begin
      free_q <= 9'd256;
      room_used_q <= 9'd0;
    end else if (window_start) begin
      free_q <= 9'd256 - closed_orders_q;
      room_used_q <= {8'd0, room_grant};
    end else begin
      room_used_q <= room_used_q + {8'd0, room_grant};
    end
  end

  assign room_limit = behind ? {1'b0, free_q[8:1]} : free_q;
  assign room_free = enable && (room_used_q < room_limit);

  // Cap of the next epoch
  // The open epoch's window has not run yet, so the slots that its cap left
  // free are already reserved. Older windows have started and count in the
  // lag instead.
  logic [5:0] cap_q;
  logic [5:0] next_cap_q;
  logic [11:0] need;
  logic [11:0] reserved;
  logic decide;

  assign need = (behind ? 12'(lag_q) : 12'd0) + {11'd0, table_waiting};
  assign reserved = {3'd0, 6'd32 - cap_q, 3'd0};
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
