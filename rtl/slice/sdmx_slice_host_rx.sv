module sdmx_slice_host_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic [1:0]   slice_id,

  input  logic         host_rx_tvalid,
  input  logic [127:0] host_rx_tdata,
  input  logic [15:0]  host_rx_tkeep,
  input  logic         host_rx_tlast,
  input  logic [13:0]  host_rx_tuser,
  output logic         host_rx_tready,

  output logic         chn_b_req,
  output logic [5:0]   chn_b_idx,
  input  logic         chn_b_gnt,
  input  logic         chn_b_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0]  chn_b_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic         lk_h2n_req_valid,
  output logic [5:0]   lk_h2n_req_tag,
  output logic [5:0]   lk_h2n_req_chan,
  output logic         lk_h2n_req_key,
  output logic [47:0]  lk_h2n_req_mac,
  output logic         lk_h2n_req_learn,
  output logic [47:0]  lk_h2n_req_smac,
  output logic [7:0]   lk_h2n_req_dest,
  input  logic         lk_h2n_credit,
  input  logic         lk_h2n_rsp_valid,
  input  logic [5:0]   lk_h2n_rsp_tag,
  input  logic         lk_h2n_rsp_hit,
  input  logic [7:0]   lk_h2n_rsp_dest,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  output logic         wr_first,
  output logic         wr_last,
  output logic [3:0]   wr_bytes,
  output logic         wr_err,
  input  logic         wr_tag_valid,
  input  logic [4:0]   wr_tag,
  input  logic         wr_tag_drop,

  output logic         dec_valid,
  output logic [4:0]   dec_tag,
  output logic [7:0]   dec_dest,
  output logic [30:0]  dec_meta,

  output logic         ev_hrx_frames,
  output logic         ev_hrx_badchan,
  output logic         ev_hrx_oversize,
  output logic         ev_hrx_filtered
);

  // port flops
  logic         port_tvalid;
  logic         port_tready;
  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_keep;
  logic         port_last;
  logic [13:0]  port_user;

  always_ff @(posedge clk) begin
    port_data <= host_rx_tdata;
    port_keep <= host_rx_tkeep;
    port_last <= host_rx_tlast;
    port_user <= host_rx_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_tvalid <= 1'b0;
      port_tready <= 1'b0;
    end else begin
      port_tvalid <= host_rx_tvalid;
      port_tready <= host_rx_tready;
    end
  end

  assign port_valid = port_tvalid & port_tready;

  // skid buffer
  logic [127:0] skid_data [2];
  logic [15:0]  skid_keep [2];
  logic [1:0]   skid_last;
  logic [13:0]  skid_user [2];
  logic         skid_wptr;
  logic         skid_rptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_rptr_next;
  logic [2:0]   src_select;
  logic         skid_push;
  logic         skid_pop;
  logic         take;

  logic         src_valid;
  logic [127:0] src_data;
  logic [15:0]  src_keep;
  logic         src_last;
  logic [13:0]  src_user;

  // The source is chosen by one-hot flops (port, entry 0, entry 1). A pointer would
  // have to fan out to the whole beat through two levels of muxes.
  assign src_valid = ~src_select[0] | port_valid;
  assign src_data = ({128{src_select[0]}} & port_data)
                  | ({128{src_select[1]}} & skid_data[0])
                  | ({128{src_select[2]}} & skid_data[1]);
  assign src_keep = ({16{src_select[0]}} & port_keep)
                  | ({16{src_select[1]}} & skid_keep[0])
                  | ({16{src_select[2]}} & skid_keep[1]);
  assign src_last = (src_select[0] & port_last)
                  | (src_select[1] & skid_last[0])
                  | (src_select[2] & skid_last[1]);
  assign src_user = ({14{src_select[0]}} & port_user)
                  | ({14{src_select[1]}} & skid_user[0])
                  | ({14{src_select[2]}} & skid_user[1]);

  assign skid_push = port_valid & ((skid_count != 2'd0) | ~take);
  assign skid_pop = take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_rptr_next = skid_rptr ^ skid_pop;

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_wptr] <= port_data;
      skid_keep[skid_wptr] <= port_keep;
      skid_last[skid_wptr] <= port_last;
      skid_user[skid_wptr] <= port_user;
    end
  end

  // After the registered tready falls, one beat can still arrive in the port flop and
  // another on the port. tready stays high only while both would fit in the skid buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wptr <= 1'b0;
      skid_rptr <= 1'b0;
      skid_count <= 2'd0;
      src_select <= 3'b001;
      host_rx_tready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_wptr <= ~skid_wptr;
      end
      skid_rptr <= skid_rptr_next;
      skid_count <= skid_count_next;
      src_select[0] <= skid_count_next == 2'd0;
      src_select[1] <= (skid_count_next != 2'd0) & ~skid_rptr_next;
      src_select[2] <= (skid_count_next != 2'd0) & skid_rptr_next;
      host_rx_tready <= init_done
                        & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~host_rx_tready));
    end
  end

  // beat decode
  logic [7:0]   beat_index;
  logic [1:0]   pad_left;
  logic         pad_err;
  logic         swallow;
  logic [2:0]   frame_slot;

  logic         src_first;
  logic         src_cut;
  logic         src_short;
  logic         src_end;
  logic         src_pad12;
  logic [3:0]   src_bytes;
  logic [127:0] src_mask;
  logic [47:0]  src_da;
  logic [47:0]  src_sa;

  assign src_first = beat_index == 8'd0;
  assign src_cut = beat_index[7];
  assign src_short = src_last & (beat_index[7:2] == 6'd0) & (beat_index[1:0] != 2'd3);
  assign src_end = src_cut | (src_last & ~src_short);
  assign src_pad12 = src_last & (beat_index == 8'd3) & ~src_keep[11];

  always_comb begin
    src_bytes = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (src_keep[i] & ~src_keep[i + 1]) begin
        src_bytes = 4'(i + 1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      src_mask[8 * i +: 8] = {8{src_keep[i]}};
    end
  end

  // byte 0 of the address is the top byte of the lookup MAC
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      src_da[47 - 8 * i -: 8] = src_data[8 * i +: 8] & src_mask[8 * i +: 8];
      src_sa[47 - 8 * i -: 8] = src_data[48 + 8 * i +: 8] & src_mask[48 + 8 * i +: 8];
    end
  end

  // write stage
  logic         out_free;
  logic         context_free;
  logic         emit_pad;
  logic         emit_beat;
  logic         alloc;

  assign out_free = ~wr_valid | wr_ready;
  assign emit_pad = out_free & (pad_left != 2'd0);
  assign emit_beat = out_free & (pad_left == 2'd0) & ~swallow & src_valid & (~src_first | context_free);
  assign take = emit_beat | (swallow & src_valid);
  assign alloc = emit_beat & src_first;

  always_ff @(posedge clk) begin
    if (emit_pad) begin
      wr_data <= '0;
      wr_bytes <= (pad_left == 2'd1) ? 4'd12 : 4'd0;
      wr_err <= (pad_left == 2'd1) & pad_err;
    end else if (emit_beat) begin
      wr_data <= src_data & src_mask;
      wr_bytes <= src_pad12 ? 4'd12 : src_bytes;
      wr_err <= src_cut | (src_end & src_user[13]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
    end else if (emit_pad) begin
      wr_valid <= 1'b1;
      wr_first <= 1'b0;
      wr_last <= pad_left == 2'd1;
    end else if (emit_beat) begin
      wr_valid <= 1'b1;
      wr_first <= src_first;
      wr_last <= src_end;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  // frame state
  logic [3:0]   alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 8'd0;
      pad_left <= 2'd0;
      pad_err <= 1'b0;
      swallow <= 1'b0;
      frame_slot <= 3'd0;
    end else begin
      if (emit_pad) begin
        pad_left <= pad_left - 2'd1;
      end
      if (swallow & src_valid & src_last) begin
        swallow <= 1'b0;
      end
      if (alloc) begin
        frame_slot <= alloc_ptr[2:0];
      end
      if (emit_beat) begin
        if (src_cut) begin
          beat_index <= 8'd0;
          swallow <= ~src_last;
        end else if (src_last) begin
          beat_index <= 8'd0;
          if (src_short) begin
            pad_left <= 2'd3 - beat_index[1:0];
            pad_err <= src_user[13];
          end
        end else begin
          beat_index <= beat_index + 8'd1;
        end
      end
    end
  end

  // frame contexts
  logic [3:0]   chn_ptr;
  logic [2:0]   chn_rsp_ptr;
  logic [3:0]   lk_ptr;
  logic [2:0]   tag_ptr;
  logic [3:0]   head_ptr;
  logic [3:0]   in_use;
  logic [3:0]   before_lookup;

  logic [5:0]   ctx_chan [8];
  logic [6:0]   ctx_vport [8];
  logic [4:0]   ctx_tag [8];
  logic [7:0]   ctx_drop;
  logic [7:0]   ctx_bad;
  logic [7:0]   ctx_veb;
  logic [7:0]   ctx_learn;
  logic [1:0]   ctx_uplink [8];
  logic [15:0]  ctx_tci [8];
  logic [7:0]   ctx_hit;
  logic [7:0]   ctx_hit_dest [8];
  logic [7:0]   ctx_oversize;

  // The addresses are held only until the lookup request leaves. Two entries cover
  // back-to-back 4-beat frames.
  logic [47:0]  hdr_da [2];
  logic [47:0]  hdr_sa [2];

  logic [7:0]   have_tag;
  logic [7:0]   have_chan;
  logic [7:0]   lk_done;
  logic [7:0]   have_end;

  assign in_use = alloc_ptr - head_ptr;
  assign before_lookup = alloc_ptr - lk_ptr;

  // The free flag is one cycle old to keep the compare off the write enables. That is
  // safe because every frame takes at least four write cycles, so no allocation can have
  // happened since.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_free <= 1'b0;
    end else begin
      context_free <= (in_use != 4'd8) & (before_lookup < 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      ctx_chan[alloc_ptr[2:0]] <= src_user[5:0];
      ctx_vport[alloc_ptr[2:0]] <= src_user[12:6];
      hdr_da[alloc_ptr[0]] <= src_da;
      hdr_sa[alloc_ptr[0]] <= src_sa;
    end
  end

  // buffer tags
  always_ff @(posedge clk) begin
    if (wr_tag_valid) begin
      ctx_tag[tag_ptr] <= wr_tag;
      ctx_drop[tag_ptr] <= wr_tag_drop;
    end
  end

  // channel table read
  logic         chn_bad;

  assign chn_bad = ~chn_b_rdata[0] | (chn_b_rdata[3:2] != slice_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_b_req <= 1'b0;
      chn_ptr <= 4'd0;
    end else if (~chn_b_req | chn_b_gnt) begin
      chn_b_req <= chn_ptr != alloc_ptr;
      if (chn_ptr != alloc_ptr) begin
        chn_ptr <= chn_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((~chn_b_req | chn_b_gnt) & (chn_ptr != alloc_ptr)) begin
      chn_b_idx <= ctx_chan[chn_ptr[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (chn_b_rvalid) begin
      ctx_bad[chn_rsp_ptr] <= chn_bad;
      ctx_veb[chn_rsp_ptr] <= chn_b_rdata[1];
      ctx_uplink[chn_rsp_ptr] <= chn_b_rdata[5:4];
      ctx_tci[chn_rsp_ptr] <= {chn_b_rdata[20:18], chn_b_rdata[21], chn_b_rdata[17:6]};
      ctx_learn[chn_rsp_ptr] <= chn_b_rdata[22];
    end
  end

  // lookup request
  logic         rsp_valid;
  logic [5:0]   rsp_tag;
  logic         rsp_hit;
  logic [7:0]   rsp_dest;
  logic         credit_back;
  logic [2:0]   credits;

  logic [2:0]   lk_slot;
  logic         lk_ready;
  logic         lk_key;
  logic         lk_need;
  logic         lk_fire;
  logic         lk_send;

  assign lk_slot = lk_ptr[2:0];
  assign lk_ready = (lk_ptr != alloc_ptr) & have_chan[lk_slot];
  assign lk_key = ctx_veb[lk_slot] & ~hdr_da[lk_ptr[0]][40];
  assign lk_need = ~ctx_bad[lk_slot] & (lk_key | ctx_learn[lk_slot]);
  assign lk_send = lk_ready & lk_need & (credits != 3'd0);
  assign lk_fire = lk_ready & (~lk_need | (credits != 3'd0));

  always_ff @(posedge clk) begin
    lk_h2n_req_tag <= {3'd0, lk_slot};
    lk_h2n_req_chan <= ctx_chan[lk_slot];
    lk_h2n_req_key <= lk_send & lk_key;
    lk_h2n_req_mac <= hdr_da[lk_ptr[0]];
    lk_h2n_req_learn <= lk_send & ctx_learn[lk_slot];
    lk_h2n_req_smac <= hdr_sa[lk_ptr[0]];
    lk_h2n_req_dest <= {1'b0, ctx_vport[lk_slot]};
  end

  always_ff @(posedge clk) begin
    rsp_tag <= lk_h2n_rsp_tag;
    rsp_hit <= lk_h2n_rsp_hit;
    rsp_dest <= lk_h2n_rsp_dest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_h2n_req_valid <= 1'b0;
      rsp_valid <= 1'b0;
      credit_back <= 1'b0;
      credits <= 3'd4;
      lk_ptr <= 4'd0;
    end else begin
      lk_h2n_req_valid <= lk_send;
      rsp_valid <= lk_h2n_rsp_valid;
      credit_back <= lk_h2n_credit;
      credits <= credits + {2'd0, credit_back} - {2'd0, lk_send};
      if (lk_fire) begin
        lk_ptr <= lk_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      ctx_hit_dest[rsp_tag[2:0]] <= rsp_dest;
    end
  end

  // decision
  logic [2:0]   head_slot;
  logic         head_ready;
  logic         head_bad;
  logic         head_veb;
  logic         head_hit;
  logic [7:0]   head_hit_dest;
  logic [6:0]   head_vport;
  logic         head_discard;
  logic         head_to_uplink;
  logic         head_filtered;
  logic         head_flood;
  logic [3:0]   lane_bit;
  logic [3:0]   uplink_bit;
  logic [7:0]   head_dest;

  assign head_slot = head_ptr[2:0];
  assign head_ready = (head_ptr != alloc_ptr)
                    & have_tag[head_slot]
                    & lk_done[head_slot]
                    & have_end[head_slot];
  assign head_bad = ctx_bad[head_slot];
  assign head_veb = ctx_veb[head_slot];
  assign head_hit = ctx_hit[head_slot];
  assign head_hit_dest = ctx_hit_dest[head_slot];
  assign head_vport = ctx_vport[head_slot];
  assign head_discard = head_bad | ctx_oversize[head_slot];
  assign head_to_uplink = ~head_veb | (head_hit & head_hit_dest[7]);
  assign head_filtered = head_veb & head_hit & ~head_hit_dest[7] & (head_hit_dest[6:0] == head_vport);
  assign head_flood = head_veb & ~head_hit;
  assign lane_bit = 4'd1 << slice_id;
  assign uplink_bit = 4'd1 << ctx_uplink[head_slot];

  always_comb begin
    if (head_discard | head_filtered) begin
      head_dest = 8'd0;
    end else if (head_to_uplink) begin
      head_dest = {uplink_bit, 4'd0};
    end else if (head_hit) begin
      head_dest = {4'd0, lane_bit};
    end else begin
      head_dest = {uplink_bit, lane_bit};
    end
  end

  always_ff @(posedge clk) begin
    dec_tag <= ctx_tag[head_slot];
    dec_dest <= head_dest;
    dec_meta[5:0] <= ctx_chan[head_slot];
    dec_meta[6] <= head_flood;
    dec_meta[13:7] <= (head_veb & head_hit & ~head_hit_dest[7]) ? head_hit_dest[6:0] : head_vport;
    dec_meta[14] <= head_flood;
    dec_meta[30:15] <= ctx_tci[head_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      ev_hrx_frames <= 1'b0;
      ev_hrx_badchan <= 1'b0;
      ev_hrx_oversize <= 1'b0;
      ev_hrx_filtered <= 1'b0;
    end else begin
      dec_valid <= head_ready & ~ctx_drop[head_slot];
      ev_hrx_frames <= head_ready & ~ctx_drop[head_slot] & ~head_discard;
      ev_hrx_badchan <= head_ready & ~ctx_drop[head_slot] & head_bad;
      ev_hrx_oversize <= head_ready & ~ctx_drop[head_slot] & ctx_oversize[head_slot];
      ev_hrx_filtered <= head_ready & ~ctx_drop[head_slot] & ~head_discard & head_filtered;
    end
  end

  // context pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 4'd0;
      tag_ptr <= 3'd0;
      chn_rsp_ptr <= 3'd0;
      head_ptr <= 4'd0;
      have_tag <= 8'd0;
      have_chan <= 8'd0;
      lk_done <= 8'd0;
      have_end <= 8'd0;
      ctx_hit <= 8'd0;
      ctx_oversize <= 8'd0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + 4'd1;
      end
      if (wr_tag_valid) begin
        tag_ptr <= tag_ptr + 3'd1;
        have_tag[tag_ptr] <= 1'b1;
      end
      if (chn_b_rvalid) begin
        chn_rsp_ptr <= chn_rsp_ptr + 3'd1;
        have_chan[chn_rsp_ptr] <= 1'b1;
      end
      if (lk_fire & ~(lk_send & lk_key)) begin
        lk_done[lk_slot] <= 1'b1;
      end
      if (rsp_valid) begin
        lk_done[rsp_tag[2:0]] <= 1'b1;
        ctx_hit[rsp_tag[2:0]] <= rsp_hit;
      end
      if ((emit_beat & src_end) | (emit_pad & (pad_left == 2'd1))) begin
        have_end[frame_slot] <= 1'b1;
        ctx_oversize[frame_slot] <= emit_beat & src_cut;
      end
      if (head_ready) begin
        head_ptr <= head_ptr + 4'd1;
      end
      if (alloc) begin
        have_tag[alloc_ptr[2:0]] <= 1'b0;
        have_chan[alloc_ptr[2:0]] <= 1'b0;
        lk_done[alloc_ptr[2:0]] <= 1'b0;
        have_end[alloc_ptr[2:0]] <= 1'b0;
        ctx_hit[alloc_ptr[2:0]] <= 1'b0;
      end
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push & ~skid_pop & (skid_count == 2'd2)))
        else $error("host rx skid buffer overflow");
      assert (!(credit_back & ~lk_send & (credits == 3'd4)))
        else $error("lookup credit returned beyond four");
      assert (!rsp_valid | ((rsp_tag[5:3] == 3'd0) & ~lk_done[rsp_tag[2:0]]))
        else $error("lookup response for a slot that is not waiting");
      assert (!alloc | ((in_use != 4'd8) & (before_lookup < 4'd2)))
        else $error("frame context taken while none is free");
    end
  end

endmodule
