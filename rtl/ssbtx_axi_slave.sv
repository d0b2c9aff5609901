// AXI4-Lite slave on aclk
//
// The slave takes one access at a time, writes first, and passes it to the
// core as a request level with its address and data. It answers when the
// core acknowledges, or with SLVERR as soon as an aclk edge sees the core
// reset, whether at the handshake or while the access waits. The core
// answer is a level too, so both sides sample each other's registers at
// their own edges and no pulse can be missed.
//
// The master's outputs can fall with an asynchronous aresetn while we run on
// for two edges, so each decision taken from a port is sampled by one flop
// alone and the rest follow from registers. The address and data are
// loaded at the first edge that sees a valid, the handshake edge registers
// in hs whether the valid was still there, and the request rises one edge
// later from hs. There is no state register: the phase follows from the
// ready, decision, request and response flops, which a port can clear only
// one at a time.
module ssbtx_axi_slave (
  input  logic        aclk,
  input  logic        arst,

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

  logic ready_w;   // awready and wready: a write is offered this cycle
  logic ready_r;   // arready: a read is offered this cycle
  logic decide;    // the last edge was a handshake edge
  logic hs;        // at that edge the valid was still high
  logic hs_rst;    // and the core was in reset
  logic resp_err;
  logic idle;
  logic take_write;
  logic take_read;
  logic go;
  logic finish;
  logic err;

  assign idle = ~(ready_w | ready_r | decide | req | s_axi_bvalid | s_axi_rvalid);
  assign take_write = s_axi_awvalid & s_axi_wvalid;
  assign take_read = s_axi_arvalid & ~take_write;

  // A decided access goes to the core, unless the core was in reset at the
  // handshake or is now, which answers it at once.
  assign go = decide & hs & ~hs_rst & ~core_rst;

  // The core reset wins over an answer sampled at the same edge, because
  // the reset may already have undone what the answer reports.
  assign finish = (decide & hs & (hs_rst | core_rst)) | (req & (core_rst | core_ack));

  // An access that finishes now ends with SLVERR on these terms, and a read
  // that does returns 0 on the same terms, whatever the core's answer
  // register still holds: a handshake that saw the core reset can finish
  // at an edge that no longer does.
  assign err = hs_rst | core_rst | core_err;

  // control
  always_ff @(posedge aclk) begin
    if (arst) begin
      ready_w <= 1'b0;
      ready_r <= 1'b0;
      decide <= 1'b0;
      hs <= 1'b0;
      hs_rst <= 1'b0;
      req <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      resp_err <= 1'b0;
    end else begin
      ready_w <= idle & take_write;
      ready_r <= idle & take_read;
      decide <= ready_w | ready_r;
      hs <= (ready_w & s_axi_awvalid & s_axi_wvalid) | (ready_r & s_axi_arvalid);
      hs_rst <= core_rst;
      if (go) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
      if (finish) begin
        s_axi_bvalid <= req_write;
        s_axi_rvalid <= ~req_write;
        resp_err <= err;
      end else begin
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
        if (s_axi_rready) begin
          s_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // address and data, without reset
  always_ff @(posedge aclk) begin
    if (idle) begin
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
      s_axi_rdata <= err ? 32'd0 : core_rdata;
    end
  end

  assign s_axi_awready = ready_w;
  assign s_axi_wready = ready_w;
  assign s_axi_arready = ready_r;
  assign s_axi_bresp = {resp_err, 1'b0};
  assign s_axi_rresp = {resp_err, 1'b0};

endmodule
