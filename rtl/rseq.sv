// Jambi-RSEQ risk sequencer. We register both resets once in their own clocks;
// only the port handshake flops also read the reset pins, so that ready and
// valid fall at the first edge that samples a reset low. We connect the time
// base, the eight ingress lanes, the merge tree, the risk engine and the
// sequencer, with the AXI slave, the registers and the memory BIST beside
// them. Scan chains are stitched after synthesis.
module rseq
  import rseq_pkg::*;
#(
  parameter int MERGE_DEPTH = 8
) (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic [31:0] time_base,
  input  logic [7:0] ing_valid,
  output logic [7:0] ing_ready,
  input  logic [511:0] ing_data,
  output logic egr_valid,
  input  logic egr_ready,
  output logic [95:0] egr_data,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  // registered resets
  logic core_rst_n_q;
  logic axi_rst_n_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
  end

  always_ff @(posedge aclk) begin
    axi_rst_n_q <= axi_aresetn;
  end

  // time base
  logic [23:0] tb_epoch;
  logic [7:0] tb_stamp;
  logic tb_valid;
  logic epoch_close;

  rseq_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .time_base(time_base),
    .tb_epoch(tb_epoch),
    .tb_stamp(tb_stamp),
    .tb_valid(tb_valid),
    .epoch_close(epoch_close)
  );

  // ingress lanes
  logic clear;
  logic enable;
  logic admit;
  logic bist_active;
  bist_cmd_t lane_cmd;
  bist_cmd_t engine_cmd;
  logic [7:0] leaf_valid;
  merge_entry_t [7:0] leaf_entry;
  logic [7:0] leaf_ready;
  logic [7:0][1:0] leaf_done;
  logic [7:0] order_accepted;
  logic [7:0] lane_idle;
  logic [7:0] lane_fail;
  logic [5:0] port_cap;

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    rseq_ingress #(
      .PORT(p)
    ) u_ingress (
      .clk(clk),
      .rst_n(core_rst_n_q),
      .rst_n_pin(rst_n),
      .clear(clear),
      .enable(enable),
      .admit(admit),
      .port_cap(port_cap),
      .tb_epoch(tb_epoch),
      .tb_stamp(tb_stamp),
      .tb_valid(tb_valid),
      .epoch_close(epoch_close),
      .ing_valid(ing_valid[p]),
      .ing_ready(ing_ready[p]),
      .ing_data(ing_data[64*p +: 64]),
      .leaf_valid(leaf_valid[p]),
      .leaf_entry(leaf_entry[p]),
      .leaf_ready(leaf_ready[p]),
      .leaf_done(leaf_done[p]),
      .accepted(order_accepted[p]),
      .idle(lane_idle[p]),
      .test_mode(test_mode),
      .bist_active(bist_active),
      .bist_cmd(lane_cmd),
      .bist_fail(lane_fail[p])
    );
  end

  // merge tree
  logic mrg_valid;
  merge_entry_t mrg_entry;
  logic [7:0] mrg_epoch;
  logic mrg_ready;
  logic tree_idle;

  rseq_merge_tree #(
    .MERGE_DEPTH(MERGE_DEPTH)
  ) u_tree (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .clear(clear),
    .tb_epoch(tb_epoch),
    .tb_stamp(tb_stamp),
    .tb_valid(tb_valid),
    .epoch_close(epoch_close),
    .leaf_valid(leaf_valid),
    .leaf_entry(leaf_entry),
    .leaf_ready(leaf_ready),
    .leaf_done(leaf_done),
    .admit(admit),
    .mrg_valid(mrg_valid),
    .mrg_entry(mrg_entry),
    .mrg_epoch(mrg_epoch),
    .mrg_ready(mrg_ready),
    .idle(tree_idle)
  );

  // admission and slot schedule
  logic decision;
  logic room_grant;
  logic slot_displaced;
  logic room_free;
  logic table_waiting;
  logic [10:0] lag;

  rseq_admission u_admission (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .clear(clear),
    .enable(enable),
    .tb_parity(tb_epoch[0]),
    .tb_stamp(tb_stamp),
    .tb_valid(tb_valid),
    .epoch_close(epoch_close),
    .order_accepted(order_accepted),
    .decision_taken(decision),
    .room_grant(room_grant),
    .slot_displaced(slot_displaced),
    .table_waiting(table_waiting),
    .port_cap(port_cap),
    .room_free(room_free),
    .lag(lag)
  );

  // risk engine
  logic tbl_req;
  logic tbl_write;
  logic [1:0] tbl_table;
  logic [8:0] tbl_index;
  logic [63:0] tbl_wdata;
  logic [2:0] tbl_fields;
  logic tbl_ack;
  logic [63:0] tbl_rdata;
  logic order_issued;
  logic issue_ok;
  logic res_valid;
  logic [3:0] res_code;
  merge_entry_t res_entry;
  logic [2:0] res_epoch;
  logic engine_idle;
  logic [8:0] engine_fail;

  rseq_risk_engine u_engine (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .clear(clear),
    .enable(enable),
    .mrg_valid(mrg_valid),
    .mrg_entry(mrg_entry),
    .mrg_epoch(mrg_epoch),
    .mrg_ready(mrg_ready),
    .room_free(room_free),
    .room_grant(room_grant),
    .slot_displaced(slot_displaced),
    .table_waiting(table_waiting),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_table(tbl_table),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fields(tbl_fields),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .order_issued(order_issued),
    .issue_ok(issue_ok),
    .res_valid(res_valid),
    .res_code(res_code),
    .res_entry(res_entry),
    .res_epoch(res_epoch),
    .idle(engine_idle),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .bist_cmd(engine_cmd),
    .bist_fail(engine_fail)
  );

  // sequencer
  logic [31:0] seq_next;
  logic reject;
  logic egress_stall;
  logic sequencer_idle;

  rseq_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .rst_n_pin(rst_n),
    .clear(clear),
    .order_issued(order_issued),
    .issue_ok(issue_ok),
    .res_valid(res_valid),
    .res_code(res_code),
    .res_entry(res_entry),
    .res_epoch(res_epoch),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .seq_next(seq_next),
    .decision(decision),
    .reject(reject),
    .egress_stall(egress_stall),
    .idle(sequencer_idle)
  );

  // AXI slave
  logic req;
  logic req_write;
  logic [9:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack;
  logic ack_error;
  logic [31:0] ack_rdata;
  logic core_busy;

  rseq_axi_slave u_axi (
    .aclk(aclk),
    .rst_n(axi_rst_n_q),
    .rst_n_pin(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .core_busy(core_busy),
    .core_rst_n(core_rst_n_q)
  );

  // registers
  logic datapath_idle;
  logic bist_request;
  logic bist_allowed;
  logic bist_busy;
  logic bist_refused;
  logic [MACROS-1:0] bist_fail;
  logic [13:0] bist_cycles;

  assign datapath_idle = &lane_idle && tree_idle && engine_idle && sequencer_idle;

  rseq_csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .axi_rst_n(axi_rst_n_q),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .busy(core_busy),
    .tb_epoch(tb_epoch),
    .tb_valid(tb_valid),
    .epoch_close(epoch_close),
    .datapath_idle(datapath_idle),
    .order_accepted(order_accepted),
    .decision(decision),
    .reject(reject),
    .egress_stall(egress_stall),
    .seq_next(seq_next),
    .port_cap(port_cap),
    .lag(lag),
    .enable(enable),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_table(tbl_table),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fields(tbl_fields),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .bist_request(bist_request),
    .bist_allowed(bist_allowed),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles)
  );

  // memory BIST
  rseq_mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .start_request(bist_request),
    .start_allowed(bist_allowed),
    .bist_active(bist_active),
    .lane_cmd(lane_cmd),
    .engine_cmd(engine_cmd),
    .macro_fail({engine_fail, lane_fail}),
    .clear(clear),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .refused(bist_refused),
    .fail(bist_fail),
    .cycles(bist_cycles)
  );

  assign scan_out = 40'd0;

endmodule
