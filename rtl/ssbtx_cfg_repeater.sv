// Configuration bus repeater in the north channel
//
// The configuration bus runs from the west region to partition 3, about
// 400 um, which one core cycle can't carry. This stage registers the bus
// half way in each direction, and the register set counts both stages in
// its read latency.
module ssbtx_cfg_repeater (
  input  logic         clk,
  input  logic         rst,
  input  logic         west_wr,
  input  logic         west_rd,
  input  logic [3:0]   west_sel,
  input  logic [9:0]   west_addr,
  input  logic [27:0]  west_wdata,
  output logic [27:0]  west_rdata,
  output logic         east_wr,
  output logic         east_rd,
  output logic [3:0]   east_sel,
  output logic [9:0]   east_addr,
  output logic [27:0]  east_wdata,
  input  logic [111:0] east_rdata
);

  // toward the partitions
  always_ff @(posedge clk) begin
    if (rst) begin
      east_wr <= 1'b0;
      east_rd <= 1'b0;
    end else begin
      east_wr <= west_wr;
      east_rd <= west_rd;
    end
    east_sel <= west_sel;
    east_addr <= west_addr;
    east_wdata <= west_wdata;
  end

  // read data, ORed over the partitions
  always_ff @(posedge clk) begin
    west_rdata <= east_rdata[27:0] | east_rdata[55:28] | east_rdata[83:56] | east_rdata[111:84];
  end

endmodule
