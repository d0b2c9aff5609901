// Core side of the AXI bridge
//
// A request from the AXI side is a level that stays high until that side has
// taken the answer, or until an AXI reset clears it. We copy the request
// into core registers, run it through the register set and hold the
// acknowledge until the request falls. A request that falls before the
// register set has finished is still carried out, but its answer is dropped,
// so a later request can never receive it.
module ssbtx_bridge (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic        cmd_drop,
  input  logic        cmd_finish
);

  logic busy;
  logic dropped;
  logic take;

  assign take = req & ~busy & ~ack;
  assign cmd_drop = dropped | ~req;

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      dropped <= 1'b0;
      ack <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= take;
      if (take) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (busy) begin
        if (!req) begin
          dropped <= 1'b1;
        end
        if (cmd_finish) begin
          busy <= 1'b0;
          ack <= req & ~dropped;
        end
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  // command copy
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

endmodule
