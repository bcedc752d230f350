module sdmx_slice_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  slice_id,
  input  logic        init_done,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        tbl_req,
  output logic [1:0]  tbl_sel,
  output logic        tbl_we,
  output logic [11:0] tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic [31:0] tbl_rdata,

  input  logic        ev_rx_frames,
  input  logic        ev_rx_notag,
  input  logic        ev_rx_unmapped,
  input  logic        ev_rx_overflow,
  input  logic        ev_rx_errdrop,
  input  logic        ev_rx_runt,
  input  logic        ev_rx_filtered,
  input  logic        ev_hrx_frames,
  input  logic        ev_hrx_badchan,
  input  logic        ev_hrx_errdrop,
  input  logic        ev_hrx_oversize,
  input  logic        ev_hrx_filtered,
  input  logic        ev_utx_frames,
  input  logic        ev_htx_frames
);

  localparam logic [7:0] ADDR_SLICE_ID     = 8'h00;
  localparam logic [7:0] ADDR_TPID_ALT     = 8'h01;
  localparam logic [7:0] ADDR_SLICE_STATUS = 8'h02;
  localparam logic [7:0] ADDR_TBL_CMD      = 8'h08;
  localparam logic [7:0] ADDR_TBL_INDEX    = 8'h09;
  localparam logic [7:0] ADDR_TBL_WDATA    = 8'h0A;
  localparam logic [7:0] ADDR_TBL_RDATA    = 8'h0B;

  localparam int COUNTERS = 14;

  // access input flops
  logic access_req;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
    end else begin
      access_req <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    access_we <= cfg_we;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // write decode
  logic write_strobe;
  logic tbl_start;
  logic index_load;
  logic wdata_load;

  assign write_strobe = access_req & access_we;
  assign tbl_start = write_strobe & (access_addr == ADDR_TBL_CMD);
  assign index_load = write_strobe & (access_addr == ADDR_TBL_INDEX);
  assign wdata_load = write_strobe & (access_addr == ADDR_TBL_WDATA);

  // table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
      tbl_sel <= '0;
      tbl_we <= 1'b0;
    end else begin
      tbl_req <= tbl_start;
      if (tbl_start) begin
        tbl_sel <= access_wdata[1:0];
        tbl_we <= access_wdata[4];
      end
    end
  end

  // Every gate in this unit is open during reset, so that the synchronous reset reaches the
  // flops behind it.
  logic index_clk;
  logic wdata_clk;

  sdmx_clkgate u_index_gate (
    .clk     (clk),
    .en      (index_load | !rst_n),
    .test_en (test_mode),
    .gclk    (index_clk)
  );

  sdmx_clkgate u_wdata_gate (
    .clk     (clk),
    .en      (wdata_load | !rst_n),
    .test_en (test_mode),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      tbl_index <= '0;
    end else begin
      tbl_index <= access_wdata[11:0];
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      tbl_wdata <= '0;
    end else begin
      tbl_wdata <= access_wdata;
    end
  end

  // event counters
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_seen;
  logic [COUNTERS-1:0] count_clk;
  logic [31:0] counter [COUNTERS];

  assign events = {ev_htx_frames, ev_utx_frames,
                   ev_hrx_filtered, ev_hrx_oversize, ev_hrx_errdrop, ev_hrx_badchan, ev_hrx_frames,
                   ev_rx_filtered, ev_rx_runt, ev_rx_errdrop, ev_rx_overflow, ev_rx_unmapped,
                   ev_rx_notag, ev_rx_frames};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    sdmx_clkgate u_count_gate (
      .clk     (clk),
      .en      (event_seen[i] | !rst_n),
      .test_en (test_mode),
      .gclk    (count_clk[i])
    );

    logic [15:0] count_low;
    logic [15:0] count_high;
    logic low_full;

    // The carry into the upper half comes from a flop that is set while the lower half holds
    // all ones, so neither half needs a 32-bit carry chain.
    always_ff @(posedge count_clk[i]) begin
      if (!rst_n) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= (count_low == 16'hFFFE);
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign counter[i] = {count_high, count_low};
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_SLICE_ID:     read_value = {30'd0, slice_id};
      ADDR_TPID_ALT:     read_value = '0;
      ADDR_SLICE_STATUS: read_value = {31'd0, init_done};
      ADDR_TBL_INDEX:    read_value = {20'd0, tbl_index};
      ADDR_TBL_WDATA:    read_value = tbl_wdata;
      ADDR_TBL_RDATA:    read_value = tbl_rdata;
      8'h10:             read_value = counter[0];
      8'h11:             read_value = counter[1];
      8'h12:             read_value = counter[2];
      8'h13:             read_value = counter[3];
      8'h14:             read_value = counter[4];
      8'h15:             read_value = counter[5];
      8'h16:             read_value = counter[6];
      8'h18:             read_value = counter[7];
      8'h19:             read_value = counter[8];
      8'h1A:             read_value = counter[9];
      8'h1B:             read_value = counter[10];
      8'h1C:             read_value = counter[11];
      8'h20:             read_value = counter[12];
      8'h21:             read_value = counter[13];
      default:           read_value = '0;
    endcase
  end

  // answer
  logic rdata_clk;

  sdmx_clkgate u_rdata_gate (
    .clk     (clk),
    .en      (access_req | !rst_n),
    .test_en (test_mode),
    .gclk    (rdata_clk)
  );

  // A table command is answered at tbl_done, and cfg_rdata still holds the zero loaded when
  // the command was decoded.
  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= (access_req & !tbl_start) | tbl_done;
    end
  end

endmodule
