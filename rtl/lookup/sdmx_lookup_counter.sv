module sdmx_lookup_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  // event input flop
  logic [1:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= increment;
    end
  end

  // byte segments whose carries come from flags registered with the count, because synthesis
  // otherwise merges the segments into one 32-bit half-adder chain that misses the cycle
  logic [2:0]  all_ones;
  logic        one_short;
  logic [3:1]  carry;
  logic [31:0] next;

  assign carry[1] = (all_ones[0] & (step != 2'd0)) | (one_short & (step == 2'd2));
  assign carry[2] = carry[1] & all_ones[1];
  assign carry[3] = carry[2] & all_ones[2];
  assign next[7:0] = count[7:0] + {6'd0, step};

  for (genvar s = 1; s < 4; s++) begin : g_segment
    assign next[8*s +: 8] = count[8*s +: 8] + {7'd0, carry[s]};
  end

  logic count_clk;

  sdmx_clkgate u_gate (
    .clk     (clk),
    .en      ((step != 2'd0) | !rst_n),
    .test_en (test_mode),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
      all_ones <= '0;
      one_short <= 1'b0;
    end else begin
      count <= next;
      for (int s = 0; s < 3; s++) begin
        all_ones[s] <= (next[8*s +: 8] == 8'hFF);
      end
      one_short <= (next[7:0] == 8'hFE);
    end
  end

endmodule
