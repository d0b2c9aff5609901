// Symbol history (T3) and the shared window bus
module ssbtx_window
  import ssbtx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [47:0]           symbols,
  output logic [3*BUS_SYMS-1:0] win_bus
);

  // symbols kept from the cycle before the centre and taken from the one after
  localparam int HIST_SYMS = -WIN_FIRST;
  localparam int NEXT_SYMS = BUS_SYMS - HIST_SYMS - 16;
  localparam logic [2:0] BLANK = 3'b100;

  logic [47:0]            centre;
  logic [3*HIST_SYMS-1:0] history;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre <= {16{BLANK}};
      history <= {HIST_SYMS{BLANK}};
    end else begin
      centre <= symbols;
      history <= centre[47 -: 3*HIST_SYMS];
    end
  end

  // The bus is driven from registers alone: the next cycle from T2, the
  // centre cycle and the history from here.
  assign win_bus = {symbols[3*NEXT_SYMS-1:0], centre, history};

endmodule
