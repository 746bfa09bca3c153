// Registers of the core domain. We take each AXI access from the slave's
// four-phase handshake, answer register accesses in one cycle and hold the
// answer of a TBL_CMD write until the engine has run the table access. After
// an AXI reset alone we still finish an access that the engine has taken, but
// drop its answer, and keep busy high until then.
module rseq_csr
  import rseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic req,
  input  logic req_write,
  input  logic [9:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0] req_wstrb,
  output logic ack,
  output logic ack_error,
  output logic [31:0] ack_rdata,
  output logic busy,
  input  logic [23:0] tb_epoch,
  input  logic tb_valid,
  input  logic epoch_close,
  input  logic datapath_idle,
  input  logic [7:0] order_accepted,
  input  logic decision,
  input  logic reject,
  input  logic egress_stall,
  input  logic [31:0] seq_next,
  input  logic [5:0] port_cap,
  input  logic [10:0] lag,
  output logic enable,
  output logic tbl_req,
  output logic tbl_write,
  output logic [1:0] tbl_table,
  output logic [8:0] tbl_index,
  output logic [63:0] tbl_wdata,
  output logic [2:0] tbl_fields,
  input  logic tbl_ack,
  input  logic [63:0] tbl_rdata,
  output logic bist_request,
  output logic bist_allowed,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic bist_refused,
  input  logic [MACROS-1:0] bist_fail,
  input  logic [13:0] bist_cycles
);

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] EPOCH = 10'h004;
  localparam logic [9:0] SEQUENCE = 10'h005;
  localparam logic [9:0] ORDERS = 10'h008;
  localparam logic [9:0] DECISIONS = 10'h009;
  localparam logic [9:0] REJECTS = 10'h00A;
  localparam logic [9:0] CLOSES = 10'h00B;
  localparam logic [9:0] TABLE_ACCESSES = 10'h00C;
  localparam logic [9:0] EGRESS_STALLS = 10'h00D;
  localparam logic [9:0] ADMISSION = 10'h00E;
  localparam logic [9:0] TBL_INDEX = 10'h010;
  localparam logic [9:0] TBL_WDATA_LO = 10'h011;
  localparam logic [9:0] TBL_WDATA_HI = 10'h012;
  localparam logic [9:0] TBL_CMD = 10'h013;
  localparam logic [9:0] TBL_RDATA_LO = 10'h014;
  localparam logic [9:0] TBL_RDATA_HI = 10'h015;
  localparam logic [9:0] BIST_CTRL = 10'h018;
  localparam logic [9:0] BIST_STATUS = 10'h019;
  localparam logic [9:0] BIST_FAIL = 10'h01A;
  localparam logic [9:0] BIST_CYCLES = 10'h01B;

  localparam logic [31:0] ID_VALUE = 32'h5253_4551;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    ANSWER
  } state_t;

  state_t state;

  // request from the aclk domain
  logic req_seen;
  logic write_seen;
  logic [9:0] addr_seen;
  logic [31:0] wdata_seen;
  logic [3:0] wstrb_seen;
  logic axi_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      axi_reset_seen <= 1'b0;
    end else begin
      req_seen <= req;
      axi_reset_seen <= !axi_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    write_seen <= req_write;
    addr_seen <= req_addr;
    wdata_seen <= req_wdata;
    wstrb_seen <= req_wstrb;
  end

  // access decode
  logic access;
  logic write_low_byte;
  logic listed;
  logic enable_write;
  logic table_command;
  logic table_refused;
  logic bist_command;
  logic write_refused;
  logic [31:0] read_value;

  assign access = state == IDLE && req_seen && !axi_reset_seen;
  assign write_low_byte = access && write_seen && wstrb_seen[0];
  assign enable_write = write_low_byte && addr_seen == CTRL;
  assign table_command = write_low_byte && addr_seen == TBL_CMD;
  assign table_refused = bist_busy || tbl_table == 2'd3;
  assign bist_command = write_low_byte && addr_seen == BIST_CTRL && wdata_seen[0];
  assign write_refused = (enable_write && wdata_seen[0] && bist_busy) || (table_command && table_refused) || (bist_command && !bist_allowed);

  // BIST start rule
  // An order can still be taken in the two cycles after ENABLE falls, so a
  // start waits until ENABLE has been low for three. A core reset leaves the
  // block empty, so a start right after it is taken at once.
  logic [1:0] disabled_cycles;
  logic idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      disabled_cycles <= 2'd3;
    else if (enable)
      disabled_cycles <= 2'd0;
    else if (disabled_cycles != 2'd3)
      disabled_cycles <= disabled_cycles + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_seen <= 1'b1;
    else
      idle_seen <= datapath_idle;
  end

  assign bist_allowed = !enable && disabled_cycles == 2'd3 && idle_seen && !bist_busy && state != TABLE && !enable_write && !table_command;
  assign bist_request = bist_command;

  // event counters
  logic [7:0] accepted_seen;
  logic [3:0] accepted_total;
  logic [3:0] accepted_count;
  logic decision_seen;
  logic reject_seen;
  logic close_seen;
  logic table_ack_seen;
  logic stall_seen;
  logic [31:0] orders;
  logic [31:0] decisions;
  logic [31:0] rejects;
  logic [31:0] closes;
  logic [31:0] table_accesses;
  logic [31:0] egress_stalls;

  always_comb begin
    accepted_total = 4'd0;
    for (int p = 0; p < PORTS; p++)
      accepted_total = accepted_total + 4'(accepted_seen[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 8'd0;
      accepted_count <= 4'd0;
      decision_seen <= 1'b0;
      reject_seen <= 1'b0;
      close_seen <= 1'b0;
      table_ack_seen <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      accepted_seen <= order_accepted;
      accepted_count <= accepted_total;
      decision_seen <= decision;
      reject_seen <= reject;
      close_seen <= epoch_close;
      table_ack_seen <= tbl_ack;
      stall_seen <= egress_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orders <= 32'd0;
      decisions <= 32'd0;
      rejects <= 32'd0;
      closes <= 32'd0;
      table_accesses <= 32'd0;
      egress_stalls <= 32'd0;
    end else begin
      orders <= orders + 32'(accepted_count);
      decisions <= decisions + 32'(decision_seen);
      rejects <= rejects + 32'(reject_seen);
      closes <= closes + 32'(close_seen);
      table_accesses <= table_accesses + 32'(table_ack_seen);
      egress_stalls <= egress_stalls + 32'(stall_seen);
    end
  end

  logic [63:0] table_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_rdata <= 64'd0;
    else if (state == TABLE && tbl_ack && !tbl_write)
      table_rdata <= tbl_rdata;
  end

  // read mux
  always_comb begin
    listed = 1'b1;
    read_value = 32'd0;
    case (addr_seen)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {31'd0, enable};
      STATUS: read_value = {28'd0, bist_busy, idle_seen, tb_valid, enable};
      EPOCH: read_value = {8'd0, tb_epoch};
      SEQUENCE: read_value = seq_next;
      ORDERS: read_value = orders;
      DECISIONS: read_value = decisions;
      REJECTS: read_value = rejects;
      CLOSES: read_value = closes;
      TABLE_ACCESSES: read_value = table_accesses;
      EGRESS_STALLS: read_value = egress_stalls;
      ADMISSION: read_value = {5'd0, lag, 10'd0, port_cap};
      TBL_INDEX: read_value = {14'd0, tbl_table, 7'd0, tbl_index};
      TBL_WDATA_LO: read_value = tbl_wdata[31:0];
      TBL_WDATA_HI: read_value = tbl_wdata[63:32];
      TBL_CMD: read_value = 32'd0;
      TBL_RDATA_LO: read_value = table_rdata[31:0];
      TBL_RDATA_HI: read_value = table_rdata[63:32];
      BIST_CTRL: read_value = 32'd0;
      BIST_STATUS: read_value = {28'd0, bist_refused, bist_pass, bist_done, bist_busy};
      BIST_FAIL: read_value = 32'(bist_fail);
      BIST_CYCLES: read_value = {18'd0, bist_cycles};
      default: listed = 1'b0;
    endcase
  end

  // handshake with the slave
  // An access abandoned by an AXI reset is finished in the engine without an
  // answer, because the slave may already hold a new request by then.
  logic abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      ack <= 1'b0;
      ack_error <= 1'b0;
      abandoned <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (table_command && !table_refused) begin
            state <= TABLE;
            busy <= 1'b1;
            tbl_req <= 1'b1;
          end else if (access) begin
            state <= ANSWER;
            busy <= 1'b1;
            ack <= 1'b1;
            ack_error <= !listed || write_refused;
          end
        end
        TABLE: begin
          if (axi_reset_seen || !req_seen)
            abandoned <= 1'b1;
          if (tbl_ack) begin
            tbl_req <= 1'b0;
            if (abandoned || axi_reset_seen || !req_seen) begin
              state <= IDLE;
              busy <= 1'b0;
            end else begin
              state <= ANSWER;
              ack <= 1'b1;
              ack_error <= 1'b0;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            busy <= 1'b0;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      ack_rdata <= read_value;
  end

  // control and table registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable <= 1'b0;
    else if (enable_write && !(wdata_seen[0] && bist_busy))
      enable <= wdata_seen[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_index <= 9'd0;
      tbl_table <= 2'd0;
      tbl_wdata <= 64'd0;
    end else if (access && write_seen) begin
      if (addr_seen == TBL_INDEX && wstrb_seen[0])
        tbl_index[7:0] <= wdata_seen[7:0];
      if (addr_seen == TBL_INDEX && wstrb_seen[1])
        tbl_index[8] <= wdata_seen[8];
      if (addr_seen == TBL_INDEX && wstrb_seen[2])
        tbl_table <= wdata_seen[17:16];
      for (int i = 0; i < 4; i++) begin
        if (addr_seen == TBL_WDATA_LO && wstrb_seen[i])
          tbl_wdata[8*i +: 8] <= wdata_seen[8*i +: 8];
        if (addr_seen == TBL_WDATA_HI && wstrb_seen[i])
          tbl_wdata[32 + 8*i +: 8] <= wdata_seen[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_command && !table_refused) begin
      tbl_write <= wdata_seen[0];
      tbl_fields <= wdata_seen[6:4];
    end
  end

endmodule
