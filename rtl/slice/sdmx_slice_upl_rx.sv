module sdmx_slice_upl_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   slice_id,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         upl_rx_tvalid,
  input  logic [127:0] upl_rx_tdata,
  input  logic [15:0]  upl_rx_tkeep,
  input  logic         upl_rx_tlast,
  input  logic         upl_rx_tuser,

  output logic         svid_req,
  output logic [11:0]  svid_idx,
  input  logic         svid_gnt,
  input  logic         svid_rvalid,
  input  logic [6:0]   svid_rdata,

  output logic         chn_a_req,
  output logic [5:0]   chn_a_idx,
  input  logic         chn_a_gnt,
  input  logic         chn_a_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  chn_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         lk_n2h_req_valid,
  output logic [5:0]   lk_n2h_req_tag,
  output logic [5:0]   lk_n2h_req_chan,
  output logic         lk_n2h_req_key,
  output logic [47:0]  lk_n2h_req_mac,
  output logic         lk_n2h_req_learn,
  output logic [47:0]  lk_n2h_req_smac,
  output logic [7:0]   lk_n2h_req_dest,
  input  logic         lk_n2h_credit,
  input  logic         lk_n2h_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   lk_n2h_rsp_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         lk_n2h_rsp_hit,
  input  logic [7:0]   lk_n2h_rsp_dest,

  output logic         wr_valid,
  output logic [127:0] wr_data,
  output logic         wr_first,
  output logic         wr_last,
  output logic [3:0]   wr_bytes,
  output logic         wr_err,
  input  logic         wr_ready,
  input  logic         wr_tag_valid,
  input  logic [4:0]   wr_tag,
  input  logic         wr_tag_drop,

  output logic         dec_valid,
  output logic [4:0]   dec_tag,
  output logic [7:0]   dec_dest,
  output logic [30:0]  dec_meta,

  output logic         ev_rx_frames,
  output logic         ev_rx_notag,
  output logic         ev_rx_unmapped,
  output logic         ev_rx_runt,
  output logic         ev_rx_filtered
);

  localparam int SLOTS = 8;
  // a frame is cut at its 129th beat unless that beat ends it with at most 4 bytes, so that up
  // to 2,048 bytes are stored once the tag is removed (128 full beats)
  localparam int CUT_BEAT = 128;
  localparam logic [7:0] UPLINK_DEST = 8'h80;

  // input flops
  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_user;
  logic         in_open;
  logic         in_first;
  logic [3:0]   in_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_open <= 1'b0;
    end else begin
      in_valid <= upl_rx_tvalid;
      if (in_valid) begin
        in_open <= !in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= upl_rx_tdata;
    in_keep <= upl_rx_tkeep;
    in_last <= upl_rx_tlast;
    in_user <= upl_rx_tuser;
  end

  assign in_first = in_valid && !in_open;

  // bytes in the beat, 0 for 16
  always_comb begin
    in_bytes = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (in_keep[i] && !in_keep[i+1]) begin
        in_bytes = 4'(i + 1);
      end
    end
  end

  // tpid compare
  logic tpid_hit;

  always_ff @(posedge clk) begin
    tpid_hit <= in_keep[13] && in_data[111:96] == 16'hA888;
  end

  // parse stage
  logic         rx_valid;
  logic         rx_first;
  logic [127:0] rx_data;
  logic         rx_last;
  logic         rx_user;
  logic [3:0]   rx_bytes;
  logic         rx_short;
  logic         rx_full;
  logic         init_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      init_seen <= 1'b0;
    end else begin
      rx_valid <= in_valid;
      rx_first <= in_first;
      init_seen <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= in_data;
    rx_last <= in_last;
    rx_user <= in_user;
    rx_bytes <= in_bytes;
    rx_short <= !in_keep[4];
    rx_full <= in_keep[15];
  end

  // slot pointers, 3-bit slot and a wrap bit
  logic [3:0] alloc_ptr;
  logic [3:0] svid_ptr;
  logic [3:0] svid_done_ptr;
  logic [3:0] chn_ptr;
  logic [3:0] chn_done_ptr;
  logic [3:0] pick_ptr;
  logic [3:0] sent_ptr;
  logic [3:0] dec_ptr;
  logic       slot_free;

  assign slot_free = alloc_ptr[3] == dec_ptr[3] || alloc_ptr[2:0] != dec_ptr[2:0];

  // frame acceptance and cut
  logic       frame_start;
  logic       start_take;
  logic       rx_take;
  logic       beat_take;
  logic [7:0] beat_index;
  logic       beat_cut;
  logic       beat_end;
  logic       emit_now;
  logic       final_now;

  assign frame_start = rx_valid && rx_first && init_seen;
  assign start_take = frame_start && tpid_hit && slot_free;
  assign beat_take = rx_first ? start_take : rx_valid && rx_take;
  assign beat_cut = beat_take && !rx_first && !(rx_last && rx_short) && beat_index == 8'(CUT_BEAT);
  assign beat_end = beat_take && (rx_last || beat_cut);
  assign emit_now = beat_take && !rx_first;
  assign final_now = emit_now && (rx_last && rx_short || beat_cut);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_take <= 1'b0;
    end else if (rx_first) begin
      rx_take <= start_take && !rx_last;
    end else if (beat_end) begin
      rx_take <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      beat_index <= rx_first ? 8'd1 : beat_index + 8'd1;
    end
  end

  // pop the tag and move later bytes down by 4
  logic [95:0] hold;
  logic        first_pending;
  logic        tail_pending;
  logic [3:0]  tail_bytes;
  logic        tail_err;
  logic [2:0]  cur_slot;
  logic [2:0]  wr_slot;
  logic [2:0]  tag_slot;

  always_ff @(posedge clk) begin
    if (beat_take) begin
      hold <= rx_first ? rx_data[95:0] : rx_data[127:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      tail_pending <= 1'b0;
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      if (emit_now || tail_pending) begin
        first_pending <= 1'b0;
      end
      if (start_take) begin
        first_pending <= 1'b1;
      end
      tail_pending <= beat_end && !rx_short && !beat_cut;
      wr_valid <= emit_now || tail_pending;
      wr_first <= first_pending && (emit_now || tail_pending);
      wr_last <= final_now || tail_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_end) begin
      tail_bytes <= rx_first ? 4'd12 : rx_bytes + 4'd12;
      tail_err <= rx_user;
    end
    if (start_take) begin
      cur_slot <= alloc_ptr[2:0];
    end
    wr_data <= {rx_data[31:0], hold};
    // a cut beat is stored whole: 12 held bytes and the first 4 of the beat
    wr_bytes <= tail_pending ? tail_bytes : beat_cut ? 4'd0 : rx_bytes + 4'd12;
    wr_err <= tail_pending ? tail_err : final_now && (rx_user || beat_cut);
    wr_slot <= cur_slot;
    tag_slot <= wr_slot;
  end

  // length status, a frame is a runt until its fourth beat is full
  logic       len_set;
  logic       len_long;

  assign len_set = emit_now && (rx_last || beat_index == 8'd3);
  assign len_long = emit_now && beat_index == 8'd3 && rx_full;

  // slot contents
  logic [SLOTS-1:0][47:0] slot_da;
  logic [SLOTS-1:0][47:0] slot_sa;
  logic [SLOTS-1:0][11:0] slot_svid;
  logic [SLOTS-1:0]       slot_len_done;
  logic [SLOTS-1:0]       slot_runt;
  logic [SLOTS-1:0]       slot_tag_done;
  logic [SLOTS-1:0][4:0]  slot_tag;
  logic [SLOTS-1:0]       slot_drop;
  logic [SLOTS-1:0]       slot_svid_ok;
  logic [SLOTS-1:0][5:0]  slot_chan;
  logic [SLOTS-1:0]       slot_chn_ok;
  logic [SLOTS-1:0]       slot_veb;
  logic [SLOTS-1:0][1:0]  slot_home;
  logic [SLOTS-1:0]       slot_learn;
  logic [SLOTS-1:0]       slot_wait_da;
  logic [SLOTS-1:0]       slot_wait_sa;
  logic [SLOTS-1:0]       slot_group;
  logic [SLOTS-1:0]       slot_da_vport_hit;
  logic [SLOTS-1:0]       slot_da_uplink_hit;
  logic [SLOTS-1:0][6:0]  slot_da_vport;
  logic [SLOTS-1:0]       slot_sa_vport_hit;
  logic [SLOTS-1:0][6:0]  slot_sa_vport;

  // lookup response flops
  logic       rsp_valid;
  logic [3:0] rsp_tag;
  logic       rsp_hit;
  logic [7:0] rsp_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= lk_n2h_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= lk_n2h_rsp_tag[3:0];
    rsp_hit <= lk_n2h_rsp_hit;
    rsp_dest <= lk_n2h_rsp_dest;
  end

  // request stage signals used by the slot writes
  logic       pick;
  logic [2:0] pick_slot;
  logic       pick_skip;
  logic       pick_group;
  logic       pick_veb;

  assign pick_slot = pick_ptr[2:0];

  // header, mac bit 47 is the first byte on the wire
  logic [47:0] rx_da;
  logic [47:0] rx_sa;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rx_da[47-8*i -: 8] = rx_data[8*i +: 8];
      rx_sa[47-8*i -: 8] = rx_data[48+8*i +: 8];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic alloc_here;
    logic tag_here;
    logic svid_here;
    logic chn_here;
    logic rsp_here;

    assign alloc_here = start_take && alloc_ptr[2:0] == 3'(s);
    assign tag_here = wr_tag_valid && tag_slot == 3'(s);
    assign svid_here = svid_rvalid && svid_done_ptr[2:0] == 3'(s);
    assign chn_here = chn_a_rvalid && chn_done_ptr[2:0] == 3'(s);
    assign rsp_here = rsp_valid && rsp_tag[2:0] == 3'(s);

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        slot_da[s] <= rx_da;
        slot_sa[s] <= rx_sa;
        slot_svid[s] <= {rx_data[115:112], rx_data[127:120]};
        slot_group[s] <= rx_data[0];
        slot_runt[s] <= 1'b1;
      end
      if (len_long && cur_slot == 3'(s)) begin
        slot_runt[s] <= 1'b0;
      end
      if (tag_here) begin
        slot_tag[s] <= wr_tag;
        slot_drop[s] <= wr_tag_drop;
      end
      if (svid_here) begin
        slot_svid_ok[s] <= svid_rdata[6];
        slot_chan[s] <= svid_rdata[5:0];
      end
      if (chn_here) begin
        slot_chn_ok[s] <= chn_a_rdata[0];
        slot_veb[s] <= chn_a_rdata[1];
        slot_home[s] <= chn_a_rdata[3:2];
        slot_learn[s] <= chn_a_rdata[22];
      end
      if (rsp_here && !rsp_tag[3]) begin
        slot_da_vport_hit[s] <= rsp_hit && !rsp_dest[7];
        slot_da_uplink_hit[s] <= rsp_hit && rsp_dest[7];
        slot_da_vport[s] <= rsp_dest[6:0];
      end
      if (rsp_here && rsp_tag[3]) begin
        slot_sa_vport_hit[s] <= rsp_hit && !rsp_dest[7];
        slot_sa_vport[s] <= rsp_dest[6:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_len_done[s] <= 1'b0;
        slot_tag_done[s] <= 1'b0;
        slot_wait_da[s] <= 1'b0;
        slot_wait_sa[s] <= 1'b0;
      end else begin
        if (alloc_here) begin
          slot_len_done[s] <= rx_last;
          slot_tag_done[s] <= 1'b0;
        end
        if (len_set && cur_slot == 3'(s)) begin
          slot_len_done[s] <= 1'b1;
        end
        if (tag_here) begin
          slot_tag_done[s] <= 1'b1;
        end
        if (pick && pick_slot == 3'(s)) begin
          slot_wait_da[s] <= !pick_skip && !pick_group;
          slot_wait_sa[s] <= !pick_skip && !pick_veb;
        end
        if (rsp_here && !rsp_tag[3]) begin
          slot_wait_da[s] <= 1'b0;
        end
        if (rsp_here && rsp_tag[3]) begin
          slot_wait_sa[s] <= 1'b0;
        end
      end
    end
  end

  // slot allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 4'd0;
    end else if (start_take) begin
      alloc_ptr <= alloc_ptr + 4'd1;
    end
  end

  // s-vid map read
  logic svid_load;

  assign svid_load = (!svid_req || svid_gnt) && svid_ptr != alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      svid_req <= 1'b0;
      svid_ptr <= 4'd0;
      svid_done_ptr <= 4'd0;
    end else begin
      if (!svid_req || svid_gnt) begin
        svid_req <= svid_load;
      end
      if (svid_load) begin
        svid_ptr <= svid_ptr + 4'd1;
      end
      if (svid_rvalid) begin
        svid_done_ptr <= svid_done_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (svid_load) begin
      svid_idx <= slot_svid[svid_ptr[2:0]];
    end
  end

  // channel table read, also for unmapped s-vids to keep results in order
  logic chn_load;

  assign chn_load = (!chn_a_req || chn_a_gnt) && chn_ptr != svid_done_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_a_req <= 1'b0;
      chn_ptr <= 4'd0;
      chn_done_ptr <= 4'd0;
    end else begin
      if (!chn_a_req || chn_a_gnt) begin
        chn_a_req <= chn_load;
      end
      if (chn_load) begin
        chn_ptr <= chn_ptr + 4'd1;
      end
      if (chn_a_rvalid) begin
        chn_done_ptr <= chn_done_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chn_load) begin
      chn_a_idx <= slot_chan[chn_ptr[2:0]];
    end
  end

  // pick the next frame for the request stage
  logic       req_busy;
  logic       req_done;
  logic       req_send;
  logic [1:0] req_left;
  logic       req_second;
  logic       req_first_key;
  logic       req_first_sa;
  logic       req_learn;
  logic [2:0] req_slot;
  logic       req_sa_key;
  logic       pick_learn;
  logic       credit_in;
  logic [2:0] credits;

  assign pick = !req_busy && pick_ptr != chn_done_ptr && slot_tag_done[pick_slot] && slot_len_done[pick_slot];
  assign pick_skip = slot_drop[pick_slot] || slot_runt[pick_slot] || !slot_svid_ok[pick_slot] || !slot_chn_ok[pick_slot];
  assign pick_group = slot_group[pick_slot];
  assign pick_veb = slot_veb[pick_slot];
  assign pick_learn = pick_veb && slot_learn[pick_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_ptr <= 4'd0;
    end else if (pick) begin
      pick_ptr <= pick_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      req_slot <= pick_slot;
      req_first_key <= !(pick_veb && pick_group);
      req_first_sa <= pick_group;
      req_learn <= pick_learn;
    end
  end

  // key and learn requests, one or two a frame
  assign req_send = req_busy && req_left != 2'd0 && credits != 3'd0;
  assign req_done = req_busy && (req_left == 2'd0 || req_left == 2'd1 && req_send);
  assign req_sa_key = req_second || req_first_sa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_busy <= 1'b0;
      req_left <= 2'd0;
      req_second <= 1'b0;
      sent_ptr <= 4'd0;
      lk_n2h_req_valid <= 1'b0;
      lk_n2h_req_key <= 1'b0;
      lk_n2h_req_learn <= 1'b0;
    end else begin
      if (pick) begin
        req_busy <= 1'b1;
        req_second <= 1'b0;
        if (pick_skip) begin
          req_left <= 2'd0;
        end else if (!pick_veb && !pick_group) begin
          req_left <= 2'd2;
        end else if (!pick_group || !pick_veb || pick_learn) begin
          req_left <= 2'd1;
        end else begin
          req_left <= 2'd0;
        end
      end else begin
        if (req_done) begin
          req_busy <= 1'b0;
        end
        if (req_send) begin
          req_left <= req_left - 2'd1;
          req_second <= 1'b1;
        end
      end
      if (req_done) begin
        sent_ptr <= sent_ptr + 4'd1;
      end
      lk_n2h_req_valid <= req_send;
      lk_n2h_req_key <= req_send && (req_second || req_first_key);
      lk_n2h_req_learn <= req_send && req_learn;
    end
  end

  always_ff @(posedge clk) begin
    lk_n2h_req_tag <= {2'b00, req_sa_key, req_slot};
    lk_n2h_req_chan <= slot_chan[req_slot];
    lk_n2h_req_mac <= req_sa_key ? slot_sa[req_slot] : slot_da[req_slot];
    lk_n2h_req_smac <= slot_sa[req_slot];
  end

  // lookup credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 3'd4;
    end else begin
      credit_in <= lk_n2h_credit;
      credits <= credits - 3'(req_send) + 3'(credit_in);
    end
  end

  assign lk_n2h_req_dest = UPLINK_DEST;

  // decision
  logic [2:0] dec_slot;
  logic       dec_ready;
  logic       dec_group;
  logic       dec_unmapped;
  logic       dec_filtered;
  logic       dec_unicast_hit;
  logic       dec_clear;
  logic       dec_forward;

  assign dec_slot = dec_ptr[2:0];
  assign dec_ready = dec_ptr != sent_ptr && !slot_wait_da[dec_slot] && !slot_wait_sa[dec_slot];
  assign dec_group = slot_group[dec_slot];
  assign dec_unmapped = !slot_runt[dec_slot] && !(slot_svid_ok[dec_slot] && slot_chn_ok[dec_slot]);
  assign dec_filtered = !dec_group && slot_da_uplink_hit[dec_slot];
  assign dec_unicast_hit = !dec_group && slot_da_vport_hit[dec_slot];
  assign dec_clear = !slot_veb[dec_slot] && !dec_unicast_hit && slot_sa_vport_hit[dec_slot];
  assign dec_forward = !slot_runt[dec_slot] && !dec_unmapped && !dec_filtered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ptr <= 4'd0;
      dec_valid <= 1'b0;
      ev_rx_runt <= 1'b0;
      ev_rx_unmapped <= 1'b0;
      ev_rx_filtered <= 1'b0;
    end else begin
      if (dec_ready) begin
        dec_ptr <= dec_ptr + 4'd1;
      end
      dec_valid <= dec_ready && !slot_drop[dec_slot];
      ev_rx_runt <= dec_ready && !slot_drop[dec_slot] && slot_runt[dec_slot];
      ev_rx_unmapped <= dec_ready && !slot_drop[dec_slot] && dec_unmapped;
      ev_rx_filtered <= dec_ready && !slot_drop[dec_slot] && !slot_runt[dec_slot] && !dec_unmapped && dec_filtered;
    end
  end

  // tmeta, the tag control field stays 0 on this path
  logic       dec_clear_q;
  logic [6:0] dec_vport;
  logic       dec_flood;
  logic [5:0] dec_chan;

  always_ff @(posedge clk) begin
    dec_tag <= slot_tag[dec_slot];
    dec_dest <= dec_forward ? 8'(4'b0001 << slot_home[dec_slot]) : 8'd0;
    dec_clear_q <= dec_clear;
    dec_vport <= dec_unicast_hit ? slot_da_vport[dec_slot] : dec_clear ? slot_sa_vport[dec_slot] : 7'd0;
    dec_flood <= !dec_unicast_hit;
    dec_chan <= slot_chan[dec_slot];
  end

  assign dec_meta = {16'd0, dec_clear_q, dec_vport, dec_flood, dec_chan};

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_frames <= 1'b0;
      ev_rx_notag <= 1'b0;
    end else begin
      ev_rx_frames <= wr_tag_valid && !wr_tag_drop;
      ev_rx_notag <= frame_start && !tpid_hit;
    end
  end

  // a tagged frame that finds every slot busy is neither written nor counted. eight slots cover
  // the lookup round trip at line rate with margin, so this must never fire.
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && tpid_hit) || slot_free)
    else $error("n2h decision slots exhausted");

  assert property (@(posedge clk) disable iff (!rst_n) !wr_valid || wr_ready)
    else $error("n2h buffer refused a beat");

endmodule
