// AXI4-Lite slave on aclk
//
// The slave takes one access at a time, writes first, and passes it to the
// core as a request level with its address and data. It answers when the
// core acknowledges, or with SLVERR as soon as an aclk edge sees the core
// reset, whether at the handshake or while the access waits. The core
// answer is a level too, so both sides sample each other's registers at
// their own edges and no pulse can be missed.
module ssbtx_axi_slave (
  input  logic        aclk,
  input  logic        aresetn,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_rst,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata,

  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   resp_err;
  logic   finish;
  logic   take_write;
  logic   take_read;

  assign take_write = s_axi_awvalid & s_axi_wvalid;
  assign take_read = s_axi_arvalid & ~take_write;

  // The core reset wins over an answer sampled at the same edge, because
  // the reset may already have undone what the answer reports.
  assign finish = (state == ACCEPT & core_rst) | (state == WAIT & (core_rst | core_ack));

  // control
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      resp_err <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write | take_read) begin
            state <= ACCEPT;
          end
          s_axi_awready <= take_write;
          s_axi_wready <= take_write;
          s_axi_arready <= take_read;
        end
        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (core_rst) begin
            state <= RESPOND;
          end else begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        WAIT: begin
          if (finish) begin
            state <= RESPOND;
            req <= 1'b0;
          end
        end
        default: begin
          if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
      if (finish) begin
        s_axi_bvalid <= req_write;
        s_axi_rvalid <= ~req_write;
        resp_err <= core_rst | core_err;
      end
    end
  end

  // address and data, without reset
  always_ff @(posedge aclk) begin
    if (state == IDLE) begin
      if (take_write) begin
        req_write <= 1'b1;
        req_addr <= s_axi_awaddr[15:2];
        req_wdata <= s_axi_wdata;
      end else if (take_read) begin
        req_write <= 1'b0;
        req_addr <= s_axi_araddr[15:2];
      end
    end
    if (finish) begin
      s_axi_rdata <= core_rst ? 32'd0 : core_rdata;
    end
  end

  assign s_axi_bresp = {resp_err, 1'b0};
  assign s_axi_rresp = {resp_err, 1'b0};

endmodule
