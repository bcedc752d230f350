module sdmx_reset (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic [1:0] core_rst_n,
  output logic       core_cross_rst_n,
  output logic       reg_rst_n,
  output logic [4:0] partition_rst_n
);

  logic [1:0] core_sync;
  logic [1:0] reg_sync;
  logic [1:0] core_rst_q;
  logic       core_cross_rst_q;

  // A 40 ns reset spans 8 clk_reg cycles. Up to 3 pass before the register side is cleared, and
  // its cleared toggle and pointer then cross to clk_core in 2 cycles of that clock, so both
  // sides of each crossing agree before either side leaves reset.

  // both resets into both clocks, bit 1 core reset, bit 0 register reset
  sdmx_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk_core),
    .d   ({rst_core_n, rst_reg_n}),
    .q   (core_sync)
  );

  sdmx_sync #(
    .WIDTH (2)
  ) u_reg_sync (
    .clk (clk_reg),
    .d   ({rst_core_n, rst_reg_n}),
    .q   (reg_sync)
  );

  // clk_core resets, one flop after the synchronizer
  // Each region of the top's logic and each partition has its own copy of the last flop, placed
  // beside its loads, so that no reset wire crosses the die within a cycle.
  always_ff @(posedge clk_core) begin
    core_rst_q <= {2{core_sync[1]}};
    core_cross_rst_q <= &core_sync;
    partition_rst_n <= {5{core_sync[1] | test_mode}};
  end

  assign core_rst_n = core_rst_q | {2{test_mode}};
  assign core_cross_rst_n = core_cross_rst_q | test_mode;

  // The register side takes its reset straight from the synchronizer. It then sees a reset no
  // later than the first effect of the same reset on the core side of the crossings, so a
  // pointer or toggle cleared there cannot be mistaken for a transfer.
  assign reg_rst_n = &reg_sync | test_mode;

endmodule
