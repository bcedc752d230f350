module sdmx_clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latched;

  // enable latch, open while the clock is low
  always_latch begin
    if (!clk) begin
      en_latched = en | test_en;
    end
  end

  assign gclk = clk & en_latched;

endmodule
