// AXI4-Lite slave in the aclk domain. We take one access at a time, the read
// first when both are offered, and pass it to the core registers as a
// four-phase level handshake, since a one-cycle core pulse can fall between
// two aclk edges. While the core is in reset we answer SLVERR ourselves. The
// ready and response valid flops also read the reset pin, so that they fall at
// the first edge that samples axi_aresetn low, one cycle before the registered
// reset clears the rest.
module rseq_axi_slave (
  input  logic aclk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic axi_awvalid,
  output logic axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic req,
  output logic req_write,
  output logic [9:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0] req_wstrb,
  input  logic ack,
  input  logic ack_error,
  input  logic [31:0] ack_rdata,
  input  logic core_busy,
  input  logic core_rst_n
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // core flags, sampled from core flops
  // They leave our reset as busy, so that after an AXI reset alone we start
  // nothing until the core has shown that its last access is finished.
  logic ack_seen;
  logic busy_seen;
  logic core_reset_seen;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ack_seen <= 1'b1;
      busy_seen <= 1'b1;
      core_reset_seen <= 1'b0;
    end else begin
      ack_seen <= ack;
      busy_seen <= core_busy;
      core_reset_seen <= !core_rst_n;
    end
  end

  // access sequence
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!ack_seen && !busy_seen && axi_arvalid) begin
            state <= READ_ADDRESS;
            axi_arready <= 1'b1;
          end else if (!ack_seen && !busy_seen && axi_awvalid && axi_wvalid) begin
            state <= WRITE_ADDRESS;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
          end
        end
        READ_ADDRESS: begin
          axi_arready <= 1'b0;
          if (core_reset_seen) begin
            state <= RESPOND;
            axi_rvalid <= 1'b1;
          end else begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        WRITE_ADDRESS: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          if (core_reset_seen) begin
            state <= RESPOND;
            axi_bvalid <= 1'b1;
          end else begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        WAIT: begin
          if (core_reset_seen || ack_seen) begin
            state <= RESPOND;
            req <= 1'b0;
            axi_bvalid <= req_write;
            axi_rvalid <= !req_write;
          end
        end
        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            state <= IDLE;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
          end
        end
      endcase
      if (!rst_n_pin) begin
        axi_awready <= 1'b0;
        axi_wready <= 1'b0;
        axi_arready <= 1'b0;
        axi_bvalid <= 1'b0;
        axi_rvalid <= 1'b0;
      end
    end
  end

  // request fields, held until the next access
  always_ff @(posedge aclk) begin
    if (state == READ_ADDRESS) begin
      req_write <= 1'b0;
      req_addr <= axi_araddr[11:2];
    end else if (state == WRITE_ADDRESS) begin
      req_write <= 1'b1;
      req_addr <= axi_awaddr[11:2];
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end
  end

  // response
  logic [1:0] response;

  always_ff @(posedge aclk) begin
    if (!rst_n || state == READ_ADDRESS || state == WRITE_ADDRESS)
      response <= SLVERR;
    else if (state == WAIT && !core_reset_seen && ack_seen)
      response <= ack_error ? SLVERR : OKAY;
  end

  always_ff @(posedge aclk) begin
    if (state == WAIT && ack_seen)
      axi_rdata <= ack_rdata;
  end

  assign axi_bresp = response;
  assign axi_rresp = response;

endmodule
