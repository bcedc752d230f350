`timescale 1ns / 1ps

module sdmx_scan_tb;

  localparam int MARGIN = 32;
  localparam int REPORT_LIMIT = 10;

  logic       clk = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  int         length [2];
  int         invert [2];
  int         span [2];
  int         mismatches [2];
  int         delay [2];

  always #5 clk = ~clk;

  // Functional inputs are left open, since every flop takes SI in shift mode.
  /* verilator lint_off PINMISSING */
  `SDMX_SCAN_DUT u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  /* verilator lint_on PINMISSING */

  // Chain 0 is flushed with zeros, takes a single one and then 0101, chain 1 is flushed with
  // ones, takes a single zero and then 0011, so crossed chains show up too.
  function automatic logic stimulus(int chain, int cycle);
    logic fill = chain[0];
    if (cycle < 2 * span[chain]) begin
      return cycle == span[chain] ? ~fill : fill;
    end
    return chain == 0 ? cycle[0] : cycle[1];
  endfunction

  initial begin
    int cycles;
    logic [1:0] previous;

    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1]) ||
        !$value$plusargs("invert0=%d", invert[0]) || !$value$plusargs("invert1=%d", invert[1])) begin
      $display("FAIL  chain lengths and polarities not given");
      $finish;
    end
    for (int chain = 0; chain < 2; chain++) begin
      span[chain] = length[chain] + MARGIN;
      mismatches[chain] = 0;
      delay[chain] = -1;
    end
    cycles = 3 * (span[0] > span[1] ? span[0] : span[1]);

    // shift
    // scan_out is sampled before the rising edge of each cycle, so it shows the bit that went
    // in exactly the chain length earlier.
    previous = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 2; chain++) begin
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

    for (int chain = 0; chain < 2; chain++) begin
      $display("chain %0d: %0d flops, %0s, walking bit out after %0d shifts, %0d mismatches in %0d cycles",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", delay[chain],
               mismatches[chain], cycles - length[chain]);
    end
    if (mismatches[0] == 0 && mismatches[1] == 0) begin
      $display("PASS");
    end
    $finish;
  end

endmodule
