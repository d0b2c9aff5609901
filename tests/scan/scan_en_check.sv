`timescale 1ns / 1ps

// scan_en may change only at a shift-period boundary, with both clocks at the shift period
module scan_en_check #(
  parameter realtime PERIOD = 10.0,
  parameter realtime INPUT_BUDGET = 0.45,
  parameter bit TWO_CLOCKS = 1
) (
  input  logic clk,
  input  logic aclk,
  input  logic scan_en,
  output int   errors
);

  realtime clk_rise = -1.0;
  realtime clk_period = 0.0;
  realtime aclk_rise = -1.0;
  realtime aclk_period = 0.0;
  realtime boundary = 0.0;
  bit pending_clk = 0;
  bit pending_aclk = 0;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("scan_en: %s", message);
  endfunction

  function automatic bit near(realtime a, realtime b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  always @(posedge clk) begin
    clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
    if (pending_clk) begin
      assert (near(clk_rise - boundary, PERIOD))
        else fail($sformatf("clk rose %0.3f ns after the boundary at %0.3f ns, not one shift period",
                            clk_rise - boundary, boundary));
      pending_clk = 0;
    end
  end

  always @(posedge aclk) begin
    aclk_period = $realtime - aclk_rise;
    aclk_rise = $realtime;
    if (pending_aclk) begin
      assert (near(aclk_rise - boundary, PERIOD))
        else fail($sformatf("aclk rose %0.3f ns after the boundary at %0.3f ns, not one shift period",
                            aclk_rise - boundary, boundary));
      pending_aclk = 0;
    end
  end

  // The flow gives the paths from scan_en ten core cycles, which holds only
  // when the clocks run at the shift period on both sides of the change and
  // the change leaves the tester within the port's input budget after a
  // common rising edge.
  always @(scan_en) begin
    if ($realtime > 0.0) begin
      boundary = clk_rise;
      assert (clk_rise >= 0.0 && $realtime - clk_rise <= INPUT_BUDGET)
        else fail($sformatf("changed at %0.3f ns, %0.3f ns after the last clk edge",
                            $realtime, $realtime - clk_rise));
      assert (near(clk_period, PERIOD))
        else fail($sformatf("changed at %0.3f ns with a clk period of %0.3f ns", $realtime, clk_period));
      if (TWO_CLOCKS) begin
        assert (near(aclk_rise, clk_rise) && near(aclk_period, PERIOD))
          else fail($sformatf("changed at %0.3f ns with aclk not at the shift period on the same edge",
                              $realtime));
      end
      pending_clk = 1;
      pending_aclk = TWO_CLOCKS;
    end
  end

endmodule
