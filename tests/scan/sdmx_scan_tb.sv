`timescale 1ns / 1ps

module sdmx_scan_tb #(
  parameter int CHAINS = 2
);

  localparam int MARGIN = 32;
  localparam int REPORT_LIMIT = 10;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                invert [CHAINS];
  int                span [CHAINS];
  int                mismatches [CHAINS];
  int                delay [CHAINS];

  always #5 clk = ~clk;

  // Functional inputs are left open, since every flop takes SI in shift mode. Both clocks of
  // the top come from the same edge, so a chain may cross from clk_core to clk_reg flops.
  /* verilator lint_off PINMISSING */
`ifdef SDMX_SCAN_TOP
  sdmx_top u_dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SDMX_SCAN_DUT u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif
  /* verilator lint_on PINMISSING */

  // Even chains are flushed with zeros and take a single one, odd chains the reverse. Then
  // chain k takes a square wave of half period k + 1 (0101 on chain 0, 0011 on chain 1), so
  // crossed chains show up too.
  function automatic logic stimulus(int chain, int cycle);
    logic fill = chain[0];
    if (cycle < 2 * span[chain]) begin
      return cycle == span[chain] ? ~fill : fill;
    end
    return ((cycle / (chain + 1)) % 2) != 0;
  endfunction

  initial begin
    int cycles;
    int longest;
    int failed;
    logic [CHAINS-1:0] previous;

    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("FAIL  chain %0d: length and polarity not given", chain);
        $finish;
      end
      span[chain] = length[chain] + MARGIN;
      mismatches[chain] = 0;
      delay[chain] = -1;
      longest = span[chain] > longest ? span[chain] : longest;
    end
    cycles = 3 * longest;

    // shift
    // scan_out is sampled before the rising edge of each cycle, so it shows the bit that went
    // in exactly the chain length earlier.
    previous = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > span[chain] && cycle < 2 * span[chain] && delay[chain] < 0 &&
            scan_out[chain] !== previous[chain]) begin
          delay[chain] = cycle - span[chain];
        end
        if (cycle >= length[chain] &&
            scan_out[chain] !== (stimulus(chain, cycle - length[chain]) ^ invert[chain][0])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("FAIL  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], stimulus(chain, cycle - length[chain]) ^ invert[chain][0]);
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
      previous = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, walking bit out after %0d shifts, %0d mismatches in %0d cycles",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", delay[chain],
               mismatches[chain], cycles - length[chain]);
      failed += mismatches[chain] != 0;
    end
    if (failed == 0) begin
      $display("PASS");
    end
    $finish;
  end

endmodule
