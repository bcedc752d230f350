module sdmx_scan_pipe (
  input  logic       clk,
  input  logic [9:0] scan_in,
  output logic [9:0] chain_in,
  input  logic [9:0] chain_out,
  output logic [9:0] scan_out
);

  // The partitions' chains start and end one flop inside the top, because the scan ports sit on
  // the die edge far from most partitions. These flops are not scan flops and join no chain.
  always_ff @(posedge clk) begin
    chain_in <= scan_in;
    scan_out <= chain_out;
  end

endmodule
