module sdmx_lookup_learn_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        west_valid,
  input  logic [5:0]  west_chan,
  input  logic [47:0] west_mac,
  input  logic [7:0]  west_dest,
  input  logic        east_valid,
  input  logic [5:0]  east_chan,
  input  logic [47:0] east_mac,
  input  logic [7:0]  east_dest,

  output logic        head_valid,
  output logic [5:0]  head_chan,
  output logic [47:0] head_mac,
  output logic [7:0]  head_dest,
  output logic [7:0]  head_word,
  input  logic        pop,

  output logic [1:0]  drops
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 70;

  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;

  // words are hashed on the way in to keep the xor tree off the engine start
  logic [7:0] west_word;
  logic [7:0] east_word;

  sdmx_lookup_hash u_west_hash (
    .chan (west_chan),
    .mac  (west_mac),
    .word (west_word)
  );

  sdmx_lookup_hash u_east_hash (
    .chan (east_chan),
    .mac  (east_mac),
    .word (east_word)
  );

  // slots, west first
  logic       store_west;
  logic       store_east;
  logic [2:0] slot_west;
  logic [2:0] slot_east;

  assign store_west = west_valid & (count != 4'(DEPTH));
  assign store_east = east_valid & (store_west ? (count < 4'(DEPTH - 1)) : (count != 4'(DEPTH)));
  assign slot_west = write_ptr;
  assign slot_east = write_ptr + {2'd0, store_west};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      drops <= '0;
    end else begin
      write_ptr <= write_ptr + {2'd0, store_west} + {2'd0, store_east};
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, store_west} + {3'd0, store_east} - {3'd0, pop};
      drops <= {1'b0, west_valid & !store_west} + {1'b0, east_valid & !store_east};
    end
  end

  // entries
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_west;
    logic take_east;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign take_west = store_west & (slot_west == 3'(i));
    assign take_east = store_east & (slot_east == 3'(i));

    sdmx_clkgate u_gate (
      .clk     (clk),
      .en      (take_west | take_east),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= take_west ? {west_chan, west_mac, west_dest, west_word} : {east_chan, east_mac, east_dest, east_word};
    end

    assign entry[i] = value;
  end

  assign head_valid = (count != 4'd0);
  assign {head_chan, head_mac, head_dest, head_word} = entry[read_ptr];

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid))
    else $error("learn queue popped while empty");

endmodule
