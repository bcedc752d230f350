module sdmx_slice_host_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         xd_host_tvalid,
  input  logic [127:0] xd_host_tdata,
  input  logic         xd_host_tfirst,
  input  logic         xd_host_tlast,
  input  logic [3:0]   xd_host_tbytes,
  input  logic         xd_host_terr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [30:0]  xd_host_tmeta,
  // verilator lint_on UNUSEDSIGNAL
  output logic         xd_host_credit,

  output logic         host_tx_tvalid,
  output logic [127:0] host_tx_tdata,
  output logic [15:0]  host_tx_tkeep,
  output logic         host_tx_tlast,
  output logic [38:0]  host_tx_tuser,

  output logic         vpm_req,
  output logic [7:0]   vpm_idx,
  input  logic         vpm_gnt,
  input  logic         vpm_rvalid,
  input  logic [31:0]  vpm_rdata,

  output logic         ev_htx_frames
);

  // port flops
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_bytes;
  logic         in_err;
  logic [5:0]   in_chan;
  logic         in_flood;
  logic [6:0]   in_vport;
  logic         in_clear;

  always_ff @(posedge clk) begin
    in_data <= xd_host_tdata;
    in_first <= xd_host_tfirst;
    in_last <= xd_host_tlast;
    in_bytes <= xd_host_tbytes;
    in_err <= xd_host_terr;
    in_chan <= xd_host_tmeta[5:0];
    in_flood <= xd_host_tmeta[6];
    in_vport <= xd_host_tmeta[13:7];
    in_clear <= xd_host_tmeta[14];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xd_host_tvalid;
    end
  end

  // beat fifo
  logic [4:0]   fifo_wptr;
  logic [4:0]   fifo_rptr;
  logic [15:0]  head_row;
  logic         fifo_full;
  logic         fifo_empty;
  logic         pop;
  logic [15:0]  row_clk;
  logic [127:0] row_data [16];
  logic [15:0]  row_last;
  logic [3:0]   row_bytes [16];
  logic [15:0]  row_err;

  assign fifo_full = (fifo_wptr[4] != fifo_rptr[4]) & (fifo_wptr[3:0] == fifo_rptr[3:0]);
  assign fifo_empty = fifo_wptr == fifo_rptr;

  for (genvar row = 0; row < 16; row++) begin : g_row
    sdmx_clkgate u_gate (
      .clk     (clk),
      .en      (in_valid & (fifo_wptr[3:0] == 4'(row))),
      .test_en (test_mode),
      .gclk    (row_clk[row])
    );

    logic [127:0] data;
    logic         last;
    logic [3:0]   bytes;
    logic         err;

    always_ff @(posedge row_clk[row]) begin
      data <= in_data;
      last <= in_last;
      bytes <= in_bytes;
      err <= in_err;
    end

    assign row_data[row] = data;
    assign row_last[row] = last;
    assign row_bytes[row] = bytes;
    assign row_err[row] = err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wptr <= 5'd0;
      fifo_rptr <= 5'd0;
      head_row <= 16'd1;
    end else begin
      if (in_valid) begin
        fifo_wptr <= fifo_wptr + 5'd1;
      end
      if (pop) begin
        fifo_rptr <= fifo_rptr + 5'd1;
        head_row <= {head_row[14:0], head_row[15]};
      end
    end
  end

  // frame queue
  // Frames have at least four beats. At most five frames in the 16-beat FIFO can still
  // wait for mask words, and the reader holds one of them.
  logic [2:0]   meta_wptr;
  logic [2:0]   meta_rptr;
  logic         meta_push;
  logic         meta_empty;
  logic         meta_full;
  logic [5:0]   meta_chan [4];
  logic [3:0]   meta_flood;
  logic [6:0]   meta_vport [4];
  logic [3:0]   meta_clear;

  assign meta_push = in_valid & in_first;
  assign meta_empty = meta_wptr == meta_rptr;
  assign meta_full = (meta_wptr[2] != meta_rptr[2]) & (meta_wptr[1:0] == meta_rptr[1:0]);

  always_ff @(posedge clk) begin
    if (meta_push) begin
      meta_chan[meta_wptr[1:0]] <= in_chan;
      meta_flood[meta_wptr[1:0]] <= in_flood;
      meta_vport[meta_wptr[1:0]] <= in_vport;
      meta_clear[meta_wptr[1:0]] <= in_clear;
    end
  end

  // mask reader
  // Eight mask slots cover the read latency at one map read a cycle.
  logic         cur_valid;
  logic [5:0]   cur_chan;
  logic         cur_flood;
  logic [6:0]   cur_vport;
  logic         cur_clear;
  logic [1:0]   cur_word;
  logic         cur_in_word;
  logic         slot_free;
  logic         step;
  logic         load;

  logic [3:0]   mask_wptr;
  logic [3:0]   mask_rptr;
  logic [31:0]  mask_word [8];
  logic [5:0]   mask_chan [8];
  logic [7:0]   mask_ready;

  assign cur_in_word = cur_vport[6:5] == cur_word;
  assign slot_free = (mask_wptr[3] == mask_rptr[3]) | (mask_wptr[2:0] != mask_rptr[2:0]);
  assign step = cur_valid & slot_free & (~cur_flood | ~vpm_req | vpm_gnt);
  assign load = ~meta_empty & (~cur_valid | (step & (cur_word == 2'd3)));

  always_ff @(posedge clk) begin
    if (load) begin
      cur_chan <= meta_chan[meta_rptr[1:0]];
      cur_flood <= meta_flood[meta_rptr[1:0]];
      cur_vport <= meta_vport[meta_rptr[1:0]];
      cur_clear <= meta_clear[meta_rptr[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_wptr <= 3'd0;
      meta_rptr <= 3'd0;
      cur_valid <= 1'b0;
      cur_word <= 2'd0;
      mask_wptr <= 4'd0;
    end else begin
      if (meta_push) begin
        meta_wptr <= meta_wptr + 3'd1;
      end
      if (load) begin
        meta_rptr <= meta_rptr + 3'd1;
        cur_valid <= 1'b1;
        cur_word <= 2'd0;
      end else if (step) begin
        cur_valid <= cur_word != 2'd3;
        cur_word <= cur_word + 2'd1;
      end
      if (step) begin
        mask_wptr <= mask_wptr + 4'd1;
      end
    end
  end

  // vport map read
  logic [2:0]   req_slot;
  logic         req_clear;
  logic [4:0]   req_bit;
  logic [2:0]   read_valid;
  logic [2:0]   read_slot [3];
  logic [2:0]   read_clear;
  logic [4:0]   read_bit [3];
  logic [31:0]  read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vpm_req <= 1'b0;
    end else if (step & cur_flood) begin
      vpm_req <= 1'b1;
    end else if (vpm_gnt) begin
      vpm_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step & cur_flood) begin
      vpm_idx <= {cur_chan, cur_word};
      req_slot <= mask_wptr[2:0];
      req_clear <= cur_clear & cur_in_word;
      req_bit <= cur_vport[4:0];
    end
  end

  // Read data comes exactly 3 cycles after the grant, and its slot follows on a delay line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], vpm_req & vpm_gnt};
    end
  end

  always_ff @(posedge clk) begin
    read_slot[0] <= req_slot;
    read_clear[0] <= req_clear;
    read_bit[0] <= req_bit;
    for (int i = 1; i < 3; i++) begin
      read_slot[i] <= read_slot[i - 1];
      read_clear[i] <= read_clear[i - 1];
      read_bit[i] <= read_bit[i - 1];
    end
  end

  assign read_word = vpm_rdata & ~({31'd0, read_clear[2]} << read_bit[2]);

  // mask slots
  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      mask_word[read_slot[2]] <= read_word;
    end
    if (step & ~cur_flood) begin
      mask_word[mask_wptr[2:0]] <= cur_in_word ? (32'd1 << cur_vport[4:0]) : 32'd0;
    end
    if (step) begin
      mask_chan[mask_wptr[2:0]] <= cur_chan;
    end
  end

  // output stage
  logic [2:0]   out_beat;
  logic         out_need_word;
  logic [5:0]   out_chan;
  logic [127:0] head_data;
  logic         head_last;
  logic [3:0]   head_bytes;
  logic         head_err;
  logic [2:0]   head_slot;
  logic [5:0]   head_chan;
  logic [15:0]  head_keep;

  assign head_slot = mask_rptr[2:0];
  assign out_need_word = ~out_beat[2];
  assign pop = ~fifo_empty & (~out_need_word | mask_ready[head_slot]);
  assign head_chan = (out_beat == 3'd0) ? mask_chan[head_slot] : out_chan;

  // The head row is a one-hot flop vector. The read is then an and-or tree, and no
  // pointer bit fans out to every row.
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    head_bytes = 4'd0;
    head_err = 1'b0;
    for (int row = 0; row < 16; row++) begin
      head_data = head_data | ({128{head_row[row]}} & row_data[row]);
      head_last = head_last | (head_row[row] & row_last[row]);
      head_bytes = head_bytes | ({4{head_row[row]}} & row_bytes[row]);
      head_err = head_err | (head_row[row] & row_err[row]);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_keep[i] = ~head_last | (head_bytes == 4'd0) | (4'(i) < head_bytes);
    end
  end

  // beat fields load every cycle
  always_ff @(posedge clk) begin
    host_tx_tdata <= head_data;
    host_tx_tkeep <= head_keep;
    host_tx_tuser[5:0] <= head_chan;
    host_tx_tuser[6] <= head_last & head_err;
    host_tx_tuser[38:7] <= out_need_word ? mask_word[head_slot] : 32'd0;
    if (pop) begin
      out_chan <= head_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_tvalid <= 1'b0;
      host_tx_tlast <= 1'b0;
      xd_host_credit <= 1'b0;
      ev_htx_frames <= 1'b0;
      out_beat <= 3'd0;
      mask_rptr <= 4'd0;
      mask_ready <= 8'd0;
    end else begin
      host_tx_tvalid <= pop;
      xd_host_credit <= pop;
      ev_htx_frames <= pop & head_last;
      if (pop) begin
        host_tx_tlast <= head_last;
        if (head_last) begin
          out_beat <= 3'd0;
        end else if (out_need_word) begin
          out_beat <= out_beat + 3'd1;
        end
      end
      if (pop & out_need_word) begin
        mask_rptr <= mask_rptr + 4'd1;
        mask_ready[head_slot] <= 1'b0;
      end
      if (read_valid[2]) begin
        mask_ready[read_slot[2]] <= 1'b1;
      end
      if (step & ~cur_flood) begin
        mask_ready[mask_wptr[2:0]] <= 1'b1;
      end
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid & fifo_full))
        else $error("host tx fifo overflow");
      assert (!(meta_push & meta_full))
        else $error("host tx frame queue overflow");
      assert (vpm_rvalid == read_valid[2])
        else $error("vport map read data out of step");
      assert (!(pop & head_last & ~out_beat[2] & (out_beat != 3'd3)))
        else $error("host tx frame shorter than four beats");
    end
  end

endmodule
