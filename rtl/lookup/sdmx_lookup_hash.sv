module sdmx_lookup_hash (
  input  logic [5:0]  chan,
  input  logic [47:0] mac,
  output logic [7:0]  word
);

  assign word = mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40] ^ {2'b00, chan};

endmodule
