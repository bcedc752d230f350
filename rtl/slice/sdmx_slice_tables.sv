module sdmx_slice_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        init_done,

  input  logic        svid_req,
  input  logic [11:0] svid_idx,
  output logic        svid_gnt,
  output logic        svid_rvalid,
  output logic [6:0]  svid_rdata,

  input  logic        chn_a_req,
  input  logic [5:0]  chn_a_idx,
  output logic        chn_a_gnt,
  output logic        chn_a_rvalid,
  output logic [27:0] chn_a_rdata,

  input  logic        chn_b_req,
  input  logic [5:0]  chn_b_idx,
  output logic        chn_b_gnt,
  output logic        chn_b_rvalid,
  output logic [27:0] chn_b_rdata,

  input  logic        vpm_req,
  input  logic [7:0]  vpm_idx,
  output logic        vpm_gnt,
  output logic        vpm_rvalid,
  output logic [31:0] vpm_rdata,

  input  logic        tbl_req,
  input  logic [1:0]  tbl_sel,
  input  logic        tbl_we,
  input  logic [11:0] tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata
);

  localparam logic [1:0] SEL_SVID  = 2'd0;
  localparam logic [1:0] SEL_CHAN  = 2'd1;
  localparam logic [1:0] SEL_VPORT = 2'd2;

  // initial sweep
  logic [7:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_addr <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_addr <= sweep_addr + 8'd1;
      init_done <= &sweep_addr;
    end
  end

  // table command wait
  // The configuration target holds tbl_sel, tbl_we, tbl_index and tbl_wdata from tbl_req until
  // tbl_done, so they are used here without a copy.
  logic cmd_pending;
  logic [3:0] wait_count;
  logic wait_expired;
  logic sram_busy;
  logic cmd_go;
  logic cmd_force;
  logic cmd_svid;
  logic cmd_chan;
  logic cmd_vport;

  always_comb begin
    case (tbl_sel)
      SEL_SVID:  sram_busy = svid_req;
      SEL_CHAN:  sram_busy = chn_a_req | chn_b_req;
      SEL_VPORT: sram_busy = vpm_req;
      default:   sram_busy = 1'b0;
    endcase
  end

  assign cmd_go = cmd_pending & init_done & (!sram_busy | wait_expired);
  assign cmd_force = cmd_pending & wait_expired;
  assign cmd_svid = cmd_go & (tbl_sel == SEL_SVID);
  assign cmd_chan = cmd_go & (tbl_sel == SEL_CHAN);
  assign cmd_vport = cmd_go & (tbl_sel == SEL_VPORT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
      wait_count <= '0;
      wait_expired <= 1'b0;
    end else begin
      if (tbl_req) begin
        cmd_pending <= 1'b1;
      end else if (cmd_go) begin
        cmd_pending <= 1'b0;
      end

      if (cmd_go) begin
        wait_count <= '0;
        wait_expired <= 1'b0;
      end else if (cmd_pending && init_done) begin
        wait_count <= wait_count + 4'd1;
        if (&wait_count) begin
          wait_expired <= 1'b1;
        end
      end
    end
  end

  // datapath grants
  logic svid_rmw_read;
  logic chn_a_turn;

  assign svid_gnt = svid_req & init_done & !svid_rmw_read & !(cmd_force & (tbl_sel == SEL_SVID));
  assign chn_a_gnt = chn_a_req & init_done & !(cmd_force & (tbl_sel == SEL_CHAN)) & (!chn_b_req | chn_a_turn);
  assign chn_b_gnt = chn_b_req & init_done & !(cmd_force & (tbl_sel == SEL_CHAN)) & (!chn_a_req | !chn_a_turn);
  assign vpm_gnt = vpm_req & init_done & !(cmd_force & (tbl_sel == SEL_VPORT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_a_turn <= 1'b1;
    end else if (chn_a_gnt) begin
      chn_a_turn <= 1'b0;
    end else if (chn_b_gnt) begin
      chn_a_turn <= 1'b1;
    end
  end

  // sram input stage
  logic sweep_write;
  logic svid_ce;
  logic svid_we;
  logic [7:0] svid_addr;
  logic svid_rmw_write;
  logic [3:0] svid_entry;
  logic chn_ce;
  logic chn_we;
  logic [5:0] chn_addr;
  logic vpm_ce;
  logic vpm_we;
  logic [7:0] vpm_addr;
  logic svid_read;
  logic chn_a_read;
  logic chn_b_read;
  logic vpm_read;
  logic cmd_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_write <= 1'b0;
      svid_ce <= 1'b0;
      svid_we <= 1'b0;
      svid_rmw_read <= 1'b0;
      svid_rmw_write <= 1'b0;
      chn_ce <= 1'b0;
      chn_we <= 1'b0;
      vpm_ce <= 1'b0;
      vpm_we <= 1'b0;
      svid_read <= 1'b0;
      chn_a_read <= 1'b0;
      chn_b_read <= 1'b0;
      vpm_read <= 1'b0;
      cmd_issued <= 1'b0;
    end else begin
      sweep_write <= !init_done;

      svid_ce <= !init_done | svid_gnt | cmd_svid | svid_rmw_read;
      svid_we <= !init_done | svid_rmw_read;
      svid_rmw_read <= cmd_svid & tbl_we;
      svid_rmw_write <= svid_rmw_read;

      chn_ce <= init_done ? (chn_a_gnt | chn_b_gnt | cmd_chan) : (sweep_addr[7:6] == 2'd0);
      chn_we <= !init_done | (cmd_chan & tbl_we);

      vpm_ce <= !init_done | vpm_gnt | cmd_vport;
      vpm_we <= !init_done | (cmd_vport & tbl_we);

      svid_read <= svid_gnt;
      chn_a_read <= chn_a_gnt;
      chn_b_read <= chn_b_gnt;
      vpm_read <= vpm_gnt;

      // the s-vid write-back is the last access of its command
      cmd_issued <= (cmd_go & !(cmd_svid & tbl_we)) | svid_rmw_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      svid_addr <= sweep_addr;
    end else if (cmd_svid) begin
      svid_addr <= tbl_index[11:4];
    end else if (svid_gnt) begin
      svid_addr <= svid_idx[11:4];
    end

    if (cmd_svid) begin
      svid_entry <= tbl_index[3:0];
    end else begin
      svid_entry <= svid_idx[3:0];
    end

    if (!init_done) begin
      chn_addr <= sweep_addr[5:0];
    end else if (cmd_chan) begin
      chn_addr <= tbl_index[5:0];
    end else if (chn_a_gnt) begin
      chn_addr <= chn_a_idx;
    end else begin
      chn_addr <= chn_b_idx;
    end

    if (!init_done) begin
      vpm_addr <= sweep_addr;
    end else if (cmd_vport) begin
      vpm_addr <= tbl_index[7:0];
    end else begin
      vpm_addr <= vpm_idx;
    end
  end

  // s-vid map, read-modify-write merge
  logic [127:0] svid_word;
  logic [127:0] svid_wdata;

  // The write-back takes the word straight from the SRAM output of the read one cycle
  // earlier, so the merge is the only logic between the two macro pins.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      if (tbl_index[3:0] == 4'(e)) begin
        svid_wdata[8*e +: 8] = {1'b0, tbl_wdata[6:0]} & {8{svid_rmw_write}};
      end else begin
        svid_wdata[8*e +: 8] = svid_word[8*e +: 8] & {8{svid_rmw_write}};
      end
    end
  end

  sdmx_sram_256x128 u_svid_map (
    .clk   (clk),
    .ce    (svid_ce),
    .we    (svid_we),
    .addr  (svid_addr),
    .wdata (svid_wdata),
    .rdata (svid_word)
  );

  // channel table and vport map
  logic [27:0] chn_word;
  logic [31:0] vpm_word;

  sdmx_sram_64x28 u_chan_table (
    .clk   (clk),
    .ce    (chn_ce),
    .we    (chn_we),
    .addr  (chn_addr),
    .wdata ({5'd0, tbl_wdata[22:0] & {23{!sweep_write}}}),
    .rdata (chn_word)
  );

  sdmx_sram_256x32 u_vport_map (
    .clk   (clk),
    .ce    (vpm_ce),
    .we    (vpm_we),
    .addr  (vpm_addr),
    .wdata (tbl_wdata & {32{!sweep_write}}),
    .rdata (vpm_word)
  );

  // output stage
  logic [3:0] svid_entry_out;
  logic [6:0] svid_selected;
  logic svid_done;
  logic chn_a_done;
  logic chn_b_done;
  logic vpm_done;
  logic cmd_done;

  always_ff @(posedge clk) begin
    svid_entry_out <= svid_entry;
  end

  assign svid_selected = svid_word[8*svid_entry_out +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      svid_done <= 1'b0;
      chn_a_done <= 1'b0;
      chn_b_done <= 1'b0;
      vpm_done <= 1'b0;
      cmd_done <= 1'b0;
      svid_rvalid <= 1'b0;
      chn_a_rvalid <= 1'b0;
      chn_b_rvalid <= 1'b0;
      vpm_rvalid <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      svid_done <= svid_read;
      chn_a_done <= chn_a_read;
      chn_b_done <= chn_b_read;
      vpm_done <= vpm_read;
      cmd_done <= cmd_issued;
      svid_rvalid <= svid_done;
      chn_a_rvalid <= chn_a_done;
      chn_b_rvalid <= chn_b_done;
      vpm_rvalid <= vpm_done;
      tbl_done <= cmd_done;
    end
  end

  always_ff @(posedge clk) begin
    if (svid_done) begin
      svid_rdata <= svid_selected;
    end
  end

  // read data registers
  logic chn_a_clk;
  logic chn_b_clk;
  logic vpm_clk;
  logic tbl_clk;
  logic tbl_load;
  logic [31:0] tbl_entry;

  sdmx_clkgate u_chn_a_gate (
    .clk     (clk),
    .en      (chn_a_done),
    .test_en (test_mode),
    .gclk    (chn_a_clk)
  );

  sdmx_clkgate u_chn_b_gate (
    .clk     (clk),
    .en      (chn_b_done),
    .test_en (test_mode),
    .gclk    (chn_b_clk)
  );

  sdmx_clkgate u_vpm_gate (
    .clk     (clk),
    .en      (vpm_done),
    .test_en (test_mode),
    .gclk    (vpm_clk)
  );

  always_ff @(posedge chn_a_clk) begin
    chn_a_rdata <= chn_word;
  end

  always_ff @(posedge chn_b_clk) begin
    chn_b_rdata <= chn_word;
  end

  always_ff @(posedge vpm_clk) begin
    vpm_rdata <= vpm_word;
  end

  // tbl_rdata holds the entry of the last read command
  always_comb begin
    case (tbl_sel)
      SEL_SVID:  tbl_entry = {25'd0, svid_selected};
      SEL_CHAN:  tbl_entry = {4'd0, chn_word};
      SEL_VPORT: tbl_entry = vpm_word;
      default:   tbl_entry = '0;
    endcase
  end

  assign tbl_load = (cmd_done & !tbl_we) | !rst_n;

  sdmx_clkgate u_tbl_gate (
    .clk     (clk),
    .en      (tbl_load),
    .test_en (test_mode),
    .gclk    (tbl_clk)
  );

  always_ff @(posedge tbl_clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= tbl_entry;
    end
  end

endmodule
