`timescale 1ns / 1ps

// Scan shift through every chain: each chain's length is the lag at which
// the data comes out, inverted after an odd number of QN stages
module scan_flush #(
  parameter int CHAINS = 16,
  parameter int OWN_CHAINS = CHAINS,
  parameter int PART_CHAINS = 16,
  parameter bit TWO_CLOCKS = 0,
  parameter int MAX_FLOPS = 250,
  parameter int SEARCH = 320,
  parameter int PATTERN = 96,
  parameter realtime PERIOD = 10.0
) (
  output logic              clk,
  output logic              aclk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = SEARCH + PATTERN;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [CHAINS-1:0] unused;

  int length [CHAINS];
  bit inverted [CHAINS];
  string domain [CHAINS];
  int failures = 0;
  int scan_en_errors;

  // +scan_en_late_ns=N moves every scan_en change N ns past its edge, which
  // the assertion must catch.
  realtime late = 0.0;

  scan_en_check #(
    .PERIOD     (PERIOD),
    .TWO_CLOCKS (TWO_CLOCKS)
  ) u_scan_en_check (
    .clk     (clk),
    .aclk    (aclk),
    .scan_en (scan_en),
    .errors  (scan_en_errors)
  );

  function automatic string chain_name(int c);
    if (c < OWN_CHAINS)
      return $sformatf("chain %0d", c);
    return $sformatf("chain %0d (u_part%0d chain %0d)", c, (c - OWN_CHAINS) / PART_CHAINS,
                     (c - OWN_CHAINS) % PART_CHAINS);
  endfunction

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  // One shift period: both selected clocks rise together, the tester puts
  // new data on scan_in and, when asked, a new scan_en, and scan_out is
  // read in the middle of the period.
  task automatic period(input bit core, input bit axi, input logic enable,
                        input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] out);
    clk = core;
    aclk = axi;
    scan_in <= data;
    if (enable !== scan_en)
      scan_en <= #(late) enable;
    #(PERIOD / 2);
    out = scan_out;
    clk = 0;
    aclk = 0;
    #(PERIOD / 2);
  endtask

  task automatic shift(input bit core, input bit axi);
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++)
        sent[k][c] = 1'($urandom_range(1));
      period(core, axi, 1'b1, sent[k], seen[k]);
    end
  endtask

  // The first lag at which every bit seen equals the bit sent that many
  // periods before, plain or inverted, or 0 when there is none
  function automatic int measure(int c, output bit flipped);
    for (int lag = 1; lag <= SEARCH; lag++) begin
      bit plain = 1;
      bit inverse = 1;
      for (int k = lag; k < CYCLES && (plain || inverse); k++) begin
        plain &= seen[k][c] === sent[k - lag][c];
        inverse &= seen[k][c] === ~sent[k - lag][c];
      end
      if (plain || inverse) begin
        flipped = inverse;
        return lag;
      end
    end
    flipped = 0;
    return 0;
  endfunction

  function automatic bit steady(int c);
    for (int k = 0; k < CYCLES; k++)
      if (seen[k][c] !== seen[0][c] || $isunknown(seen[k][c]))
        return 0;
    return 1;
  endfunction

  function automatic void check_shift();
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = measure(c, inverted[c]);
      if (length[c] == 0)
        fail($sformatf("%s: the data sent does not come out within %0d periods", chain_name(c), SEARCH));
      else if (inverted[c] != length[c][0])
        fail($sformatf("%s: %0d flops give the data %s", chain_name(c), length[c],
                       inverted[c] ? "inverted" : "plain"));
      else if (length[c] > MAX_FLOPS)
        fail($sformatf("%s: %0d flops, more than %0d", chain_name(c), length[c], MAX_FLOPS));
    end
  endfunction

  // A chain of one domain shifts whole with its clock alone and stays
  // still with the other clock alone.
  function automatic void check_domain(string name);
    for (int c = 0; c < CHAINS; c++) begin
      bit flipped;
      if (length[c] == 0)
        continue;
      if (measure(c, flipped) == length[c] && flipped == inverted[c]) begin
        if (domain[c] != "")
          fail($sformatf("%s: shifts with clk alone and with aclk alone", chain_name(c)));
        domain[c] = name;
      end else if (!steady(c)) begin
        fail($sformatf("%s: moves with %s alone but does not shift whole", chain_name(c), name));
      end
    end
  endfunction

  initial begin
    automatic int flops = 0;
    automatic int shortest = 0;
    automatic int longest = 0;
    void'($value$plusargs("scan_en_late_ns=%f", late));
    clk = 0;
    aclk = 0;
    scan_en = 0;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++)
      domain[c] = TWO_CLOCKS ? "" : "clk";

    // Shift mode: clocks at the shift period before scan_en rises
    repeat (3)
      period(1, TWO_CLOCKS, 1'b0, '0, unused);
    shift(1, TWO_CLOCKS);
    check_shift();

    if (TWO_CLOCKS) begin
      shift(1, 0);
      check_domain("clk");
      shift(0, 1);
      check_domain("aclk");
      repeat (2)
        period(1, 1, 1'b1, '0, unused);
      for (int c = 0; c < CHAINS; c++)
        if (length[c] != 0 && domain[c] == "")
          fail($sformatf("%s: shifts with neither clock alone, so it spans both", chain_name(c)));
    end

    // Back to function at a boundary
    repeat (3)
      period(1, TWO_CLOCKS, 1'b0, '0, unused);
    failures += scan_en_errors;

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        $display("SCAN %s: no data out", chain_name(c));
      else
        $display("SCAN %s: %0d flops on %s, data out %s", chain_name(c), length[c],
                 domain[c] == "" ? "no single clock" : domain[c], inverted[c] ? "inverted" : "plain");
      flops += length[c];
      if (length[c] != 0 && (shortest == 0 || length[c] < shortest))
        shortest = length[c];
      if (length[c] > longest)
        longest = length[c];
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d flops, %0d to %0d a chain", CHAINS, flops, shortest, longest);
    else
      $display("SCAN FAIL %0d errors", failures);
    $finish;
  end

endmodule
