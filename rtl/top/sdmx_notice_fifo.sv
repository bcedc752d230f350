module sdmx_notice_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        ntc_valid,
  input  logic [63:0] ntc_data,
  output logic        drop,
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  logic              ntc_valid_q;
  logic [63:0]       ntc_data_q;
  logic [4:0]        write_bin_q;
  logic [4:0]        write_gray_q;
  logic [4:0]        read_sync;
  logic [4:0]        read_bin_q;
  logic [4:0]        read_gray_q;
  logic [4:0]        write_sync;
  logic [15:0][63:0] entry_data;
  logic [15:0]       entry_clk;
  logic [15:0]       read_select;

  logic              full;
  logic              write;
  logic [4:0]        write_bin_next;
  logic [4:0]        read_bin_next;

  // write side, clk_core
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ntc_valid_q <= 1'b0;
    end else begin
      ntc_valid_q <= ntc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ntc_data_q <= ntc_data;
  end

  sdmx_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk (clk_core),
    .d   (read_gray_q),
    .q   (read_sync)
  );

  assign full = write_gray_q == {~read_sync[4:3], read_sync[2:0]};
  assign write = ntc_valid_q & ~full;
  assign write_bin_next = write_bin_q + 5'd1;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= ntc_valid_q & full;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // one clock gate per entry in place of 1,024 load enables
  for (genvar e = 0; e < 16; e++) begin : g_entry
    sdmx_clkgate u_clkgate (
      .clk     (clk_core),
      .en      (write & (write_bin_q[3:0] == 4'(e))),
      .test_en (test_mode),
      .gclk    (entry_clk[e])
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= ntc_data_q;
    end

    assign entry_data[e] = data_q;
  end

  // read side, clk_reg
  sdmx_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (clk_reg),
    .d   (write_gray_q),
    .q   (write_sync)
  );

  assign head_valid = read_gray_q != write_sync;

  always_comb begin
    head_data = '0;
    for (int e = 0; e < 16; e++) begin
      read_select[e] = read_bin_q[3:0] == 4'(e);
      head_data = head_data | ({64{read_select[e]}} & entry_data[e]);
    end
  end

  assign read_bin_next = read_bin_q + 5'd1;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else if (pop & head_valid) begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
