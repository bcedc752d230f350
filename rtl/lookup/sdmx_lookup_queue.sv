module sdmx_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        req_valid,
  input  logic [5:0]  req_tag,
  input  logic [5:0]  req_chan,
  input  logic        req_key,
  input  logic [47:0] req_mac,
  input  logic        req_learn,
  input  logic [47:0] req_smac,
  input  logic [7:0]  req_dest,
  output logic        credit,

  output logic        head_valid,
  output logic [5:0]  head_tag,
  output logic [5:0]  head_chan,
  output logic        head_key,
  output logic [47:0] head_mac,
  output logic        head_learn,
  output logic [47:0] head_smac,
  output logic [7:0]  head_dest,
  output logic [7:0]  head_word,
  input  logic        pop
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 118;

  // port flops
  logic in_valid;
  logic [WIDTH-1:0] in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= {req_tag, req_chan, req_key, req_mac, req_learn, req_smac, req_dest};
  end

  // pointers
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
      credit <= pop;
    end
  end

  // entries
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    sdmx_clkgate u_gate (
      .clk     (clk),
      .en      (in_valid & (write_ptr == 2'(i))),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_entry;
    end

    assign entry[i] = value;
  end

  // head
  assign head_valid = (count != 3'd0);
  assign {head_tag, head_chan, head_key, head_mac, head_learn, head_smac, head_dest} = entry[read_ptr];

  // hash each head ahead of the arbiter to keep the xor tree off the grant path
  sdmx_lookup_hash u_hash (
    .chan (head_chan),
    .mac  (head_mac),
    .word (head_word)
  );

  // the slice holds only DEPTH credits
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && count == 3'(DEPTH)))
    else $error("lookup request queue overrun");

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid))
    else $error("lookup request queue popped while empty");

endmodule
