module sdmx_slice_upl_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         xd_upl_tvalid,
  input  logic [127:0] xd_upl_tdata,
  input  logic         xd_upl_tfirst,
  input  logic         xd_upl_tlast,
  input  logic [3:0]   xd_upl_tbytes,
  input  logic         xd_upl_terr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0]  xd_upl_tmeta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         xd_upl_credit,

  output logic         upl_tx_tvalid,
  output logic [127:0] upl_tx_tdata,
  output logic [15:0]  upl_tx_tkeep,
  output logic         upl_tx_tlast,
  output logic         upl_tx_tuser,
  input  logic         upl_tx_tready,

  output logic         ev_utx_frames
);

  localparam int DEPTH = 16;
  localparam logic [15:0] TPID = 16'h88A8;

  // A frame starts on upl_tx once its last beat or 5 of its beats are stored. A copy that also
  // goes to a host lane loses up to 3 beats to that lane's hold while its vport map words are
  // read, 4 if a table command takes one of the reads, and the stored beats bridge that gap. More
  // than 6 stored beats in steady flow would raise this output's own hold.
  localparam logic [4:0] START_BEATS = 5'd5;

  // input flops
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_bytes;
  logic         in_err;
  logic [15:0]  in_tci;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xd_upl_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xd_upl_tdata;
    in_first <= xd_upl_tfirst;
    in_last <= xd_upl_tlast;
    in_bytes <= xd_upl_tbytes;
    in_err <= xd_upl_terr;
    in_tci <= xd_upl_tmeta[30:15];
  end

  // fifo rows, each on its own gated clock
  logic [4:0] wr_ptr;
  logic [4:0] rd_ptr;

  logic [DEPTH-1:0][150:0] row_word;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic         row_clk;
    logic [150:0] row_q;

    sdmx_clkgate u_gate (
      .clk     (clk),
      .en      (in_valid && wr_ptr[3:0] == 4'(r)),
      .test_en (test_mode),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {in_tci, in_err, in_bytes, in_last, in_first, in_data};
    end

    assign row_word[r] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
    end else if (in_valid) begin
      wr_ptr <= wr_ptr + 5'd1;
    end
  end

  // fifo head
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_last;
  logic [3:0]   head_bytes;
  logic         head_err;
  logic [15:0]  head_tci;
  logic         head_grow;
  logic         head_end;

  // the one-hot copy of the read pointer selects the head row with a flat and-or tree
  logic [DEPTH-1:0] rd_row;
  logic [150:0]     head_word;

  always_comb begin
    head_word = '0;
    for (int r = 0; r < DEPTH; r++) begin
      head_word = head_word | (row_word[r] & {151{rd_row[r]}});
    end
  end

  assign head_valid = wr_ptr != rd_ptr;

  // frame start threshold
  logic [4:0] stored_beats;
  logic [2:0] stored_lasts;
  logic       sending;
  logic       head_ready;

  assign head_ready = head_valid && (sending || stored_beats >= START_BEATS || stored_lasts != 3'd0);

  assign {head_tci, head_err, head_bytes, head_last, head_first, head_data} = head_word;

  // a last beat of 13 to 16 bytes spills into one more output beat
  assign head_grow = head_bytes == 4'd0 || head_bytes > 4'd12;
  assign head_end = head_valid && head_last && !head_grow;

  // keep of the output beat that ends the frame
  logic [15:0] end_keep;
  logic [3:0]  spill_keep;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      end_keep[i] = i < 4 || 4'(i - 4) < head_bytes;
    end
    for (int i = 0; i < 4; i++) begin
      spill_keep[i] = head_bytes == 4'd0 || 4'(i + 12) < head_bytes;
    end
  end

  // push, bytes 12-15 of each beat carry over to the next output beat
  logic         skid_valid;
  logic         pop;
  logic         tail_pending;
  logic [3:0]   tail_keep;
  logic         tail_err;
  logic [31:0]  carry;
  logic         push_valid;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic         push_last;
  logic         push_user;

  assign pop = !skid_valid && !tail_pending && head_ready;
  assign push_valid = !skid_valid && (tail_pending || head_ready);
  assign push_last = tail_pending || head_end;
  assign push_user = tail_pending ? tail_err : head_end && head_err;

  always_comb begin
    if (head_first && !tail_pending) begin
      push_data = {head_tci[7:0], head_tci[15:8], TPID[7:0], TPID[15:8], head_data[95:0]};
    end else begin
      push_data = {head_data[95:0], carry};
    end
    if (tail_pending) begin
      push_keep = {12'd0, tail_keep};
    end else if (head_end) begin
      push_keep = end_keep;
    end else begin
      push_keep = 16'hFFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= 5'd0;
      rd_row <= DEPTH'(1);
      tail_pending <= 1'b0;
      xd_upl_credit <= 1'b0;
    end else begin
      if (pop) begin
        rd_ptr <= rd_ptr + 5'd1;
        rd_row <= {rd_row[DEPTH-2:0], rd_row[DEPTH-1]};
      end
      if (!skid_valid) begin
        tail_pending <= pop && head_last && head_grow;
      end
      xd_upl_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_beats <= 5'd0;
      stored_lasts <= 3'd0;
      sending <= 1'b0;
    end else begin
      stored_beats <= stored_beats + {4'd0, in_valid} - {4'd0, pop};
      stored_lasts <= stored_lasts + {2'd0, in_valid && in_last} - {2'd0, pop && head_last};
      if (pop) begin
        sending <= !head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      carry <= head_data[127:96];
      tail_keep <= spill_keep;
      tail_err <= head_err;
    end
  end

  // output flops with a skid register behind them. tready steers only these two registers
  // and never reaches the fifo read side, which keeps the port input path short.
  logic         out_take;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         skid_user;

  assign out_take = !upl_tx_tvalid || upl_tx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      upl_tx_tvalid <= 1'b0;
      upl_tx_tlast <= 1'b0;
      upl_tx_tuser <= 1'b0;
      ev_utx_frames <= 1'b0;
    end else begin
      if (out_take) begin
        skid_valid <= 1'b0;
        upl_tx_tvalid <= skid_valid || push_valid;
        upl_tx_tlast <= skid_valid ? skid_last : push_last;
        upl_tx_tuser <= skid_valid ? skid_user : push_user;
      end else if (push_valid) begin
        skid_valid <= 1'b1;
      end
      ev_utx_frames <= upl_tx_tvalid && upl_tx_tready && upl_tx_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      upl_tx_tdata <= skid_valid ? skid_data : push_data;
      upl_tx_tkeep <= skid_valid ? skid_keep : push_keep;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

  // the crossbar output counts fifo credits, so a write into a full fifo is a protocol fault
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || wr_ptr[4] == rd_ptr[4] || wr_ptr[3:0] != rd_ptr[3:0])
    else $error("uplink fifo overflow");

endmodule
