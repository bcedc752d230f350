module sdmx_buf #(
  parameter int STORE_FWD = 0,
  parameter int FRAMES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [3:0]   wr_bytes,
  input  logic         wr_err,
  output logic         wr_tag_valid,
  output logic [4:0]   wr_tag,
  output logic         wr_tag_drop,

  input  logic         dec_valid,
  input  logic [4:0]   dec_tag,
  input  logic [7:0]   dec_dest,
  input  logic [30:0]  dec_meta,

  output logic         ev_overflow,
  output logic         ev_errdrop,

  output logic         req,
  output logic [7:0]   req_dest,
  output logic         last_soon,
  output logic [7:0]   accept,
  output logic         tvalid,
  output logic [127:0] tdata,
  output logic         tfirst,
  output logic         tlast,
  output logic [3:0]   tbytes,
  output logic         terr,
  output logic [7:0]   tdest,
  output logic [30:0]  tmeta,
  input  logic [7:0]   grant,
  input  logic [7:0]   drop,
  input  logic         hold
);

  localparam int DEPTH = 5;
  localparam int IW = $clog2(FRAMES);
  localparam int PW = $clog2(DEPTH);

  function automatic logic [IW-1:0] step(input logic [IW-1:0] index);
    return (index == IW'(FRAMES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [FRAMES-1:0] rotate(input logic [FRAMES-1:0] hot);
    return {hot[FRAMES-2:0], hot[FRAMES-1]};
  endfunction

  function automatic logic same(input logic [FRAMES-1:0] a, input logic [FRAMES-1:0] b);
    return (a & b) != '0;
  endfunction

  function automatic logic [PW-1:0] next_slot(input logic [PW-1:0] index);
    return (index == PW'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // port input flops
  logic [7:0] grant_q;
  logic [7:0] drop_q;
  logic       hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      drop_q <= '0;
      hold_q <= 1'b0;
    end else begin
      grant_q <= grant;
      drop_q <= drop;
      hold_q <= hold;
    end
  end

  // descriptors
  logic [FRAMES-1:0] desc_alloc;
  logic [FRAMES-1:0] desc_whole;
  logic [FRAMES-1:0] desc_err;
  logic [FRAMES-1:0] desc_bad;
  logic [FRAMES-1:0] desc_decided;
  logic [6:0]        desc_start [FRAMES];
  logic [7:0]        desc_last_beat [FRAMES];
  logic [3:0]        desc_bytes [FRAMES];
  logic [7:0]        desc_dest [FRAMES];
  logic [30:0]       desc_meta [FRAMES];

  // buffer pointers: words, the descriptor ring (tail binary for wr_tag, head one-hot)
  logic [7:0]        alloc_ptr;
  logic [7:0]        free_ptr;
  logic [6:0]        commit_ptr;
  logic [IW-1:0]     tail;
  logic [FRAMES-1:0] head;
  logic [4:0]        frame_count;
  logic              space_free;
  logic              desc_free;

  assign space_free = (alloc_ptr[7] == free_ptr[7]) | (alloc_ptr[6:0] != free_ptr[6:0]);
  assign desc_free = frame_count != 5'(FRAMES);

  // writer state
  logic          ready_en;
  logic          wr_open;
  logic          wr_skip;
  logic          wr_half;
  logic [IW-1:0] wr_desc;
  logic [6:0]    wr_word;
  logic [6:0]    wr_offset;

  // the H2N buffer stalls a high beat until the next word is free. the only stored frame is cut
  // instead, because nothing else could free space for it.
  if (STORE_FWD != 0) begin : g_ready_h2n
    logic only_frame;

    assign only_frame = frame_count == 5'd1;
    assign wr_ready = ready_en & (wr_open ? (!wr_half | space_free | only_frame)
                                          : (wr_skip | (desc_free & space_free)));
  end else begin : g_ready_n2h
    assign wr_ready = ready_en;
  end

  // write side decode
  logic          take;
  logic          store_first;
  logic          drop_first;
  logic          lo_take;
  logic          hi_take;
  logic          reserve;
  logic          cut;
  logic          commit;
  logic          end_frame;
  logic [6:0]    commit_word;
  logic [IW-1:0] end_desc;
  logic [7:0]    end_last_beat;

  // the next word is reserved with each high beat, so a frame that runs out of space is cut at a
  // word that is committed with its end already marked. a cut-through copy never sends a word
  // whose end is still unknown.
  assign take = wr_valid & wr_ready;
  assign store_first = take & wr_first & desc_free & space_free;
  assign drop_first = take & wr_first & !(desc_free & space_free);
  assign lo_take = take & !wr_first & wr_open & !wr_half;
  assign hi_take = take & !wr_first & wr_open & wr_half;
  assign reserve = hi_take & !wr_last & space_free;
  assign cut = hi_take & !wr_last & !space_free;
  assign commit = hi_take | ((store_first | lo_take) & wr_last);
  assign end_frame = commit & (wr_last | cut);
  assign commit_word = store_first ? alloc_ptr[6:0] : wr_word;
  assign end_desc = store_first ? tail : wr_desc;
  assign end_last_beat = store_first ? 8'd0 : {wr_offset, wr_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_en <= 1'b0;
      wr_open <= 1'b0;
      wr_skip <= 1'b0;
      wr_half <= 1'b0;
      wr_desc <= '0;
      wr_word <= '0;
      wr_offset <= '0;
      tail <= '0;
      alloc_ptr <= '0;
      commit_ptr <= '0;
      wr_tag_valid <= 1'b0;
      wr_tag <= '0;
      wr_tag_drop <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ready_en <= 1'b1;
      wr_tag_valid <= store_first | drop_first;
      wr_tag <= 5'(tail);
      wr_tag_drop <= drop_first;
      ev_overflow <= drop_first | cut;
      alloc_ptr <= alloc_ptr + 8'(store_first) + 8'(reserve);

      if (commit) begin
        commit_ptr <= commit_word + 7'd1;
      end

      if (store_first) begin
        tail <= step(tail);
        wr_desc <= tail;
        wr_word <= alloc_ptr[6:0];
        wr_offset <= '0;
        wr_open <= !wr_last;
        wr_half <= !wr_last;
        wr_skip <= 1'b0;
      end else if (drop_first) begin
        wr_open <= 1'b0;
        wr_skip <= !wr_last;
      end else if (lo_take) begin
        wr_open <= !wr_last;
        wr_half <= !wr_last;
      end else if (hi_take) begin
        wr_half <= 1'b0;
        wr_open <= reserve;
        wr_skip <= cut;
        if (reserve) begin
          wr_word <= wr_word + 7'd1;
          wr_offset <= wr_offset + 7'd1;
        end
      end else if (take & wr_skip & wr_last) begin
        wr_skip <= 1'b0;
      end
    end
  end

  // gather register, low beat then high beat of a word
  logic         gather_lo_en;
  logic         gather_hi_en;
  logic         gather_lo_clk;
  logic         gather_hi_clk;
  logic [127:0] gather_lo;
  logic [127:0] gather_hi;

  assign gather_lo_en = store_first | lo_take;
  assign gather_hi_en = hi_take;

  sdmx_clkgate u_gate_gather_lo (
    .clk     (clk),
    .en      (gather_lo_en),
    .test_en (test_mode),
    .gclk    (gather_lo_clk)
  );

  sdmx_clkgate u_gate_gather_hi (
    .clk     (clk),
    .en      (gather_hi_en),
    .test_en (test_mode),
    .gclk    (gather_hi_clk)
  );

  always_ff @(posedge gather_lo_clk) begin
    gather_lo <= wr_data;
  end

  always_ff @(posedge gather_hi_clk) begin
    gather_hi <= wr_data;
  end

  // word write, one cycle after the beat that completes it
  logic       write_valid;
  logic       write_bank;
  logic [5:0] write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= commit_word[0];
    write_row <= commit_word[6:1];
  end

  // descriptor updates
  logic free_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_alloc <= '0;
      desc_whole <= '0;
      desc_decided <= '0;
    end else begin
      for (int i = 0; i < FRAMES; i++) begin
        if (store_first && tail == IW'(i)) begin
          desc_alloc[i] <= 1'b1;
          desc_whole[i] <= 1'b0;
          desc_decided[i] <= 1'b0;
        end
        if (end_frame && end_desc == IW'(i)) begin
          desc_whole[i] <= 1'b1;
        end
        if (dec_valid && dec_tag == 5'(i)) begin
          desc_decided[i] <= 1'b1;
        end
        if (free_go && head[i]) begin
          desc_alloc[i] <= 1'b0;
        end
      end
    end
  end

  // frames under four beats are marked for discard like errored ones, because no copy of them
  // could give last_soon.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      if (store_first && tail == IW'(i)) begin
        desc_start[i] <= alloc_ptr[6:0];
      end
      if (end_frame && end_desc == IW'(i)) begin
        desc_last_beat[i] <= end_last_beat;
        desc_bytes[i] <= cut ? 4'd0 : wr_bytes;
        desc_err[i] <= cut | wr_err;
        desc_bad[i] <= cut | wr_err | (end_last_beat < 8'd3);
      end
    end
  end

  // decision fields, gated per descriptor
  for (genvar i = 0; i < FRAMES; i++) begin : g_decision
    logic hit;
    logic gclk;

    assign hit = dec_valid & (dec_tag == 5'(i));

    sdmx_clkgate u_gate (
      .clk     (clk),
      .en      (hit),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    logic [7:0]  dest_q;
    logic [30:0] meta_q;

    always_ff @(posedge gclk) begin
      dest_q <= dec_dest;
      meta_q <= dec_meta;
    end

    assign desc_dest[i] = dest_q;
    assign desc_meta[i] = meta_q;
  end

  // frame being served, one-hot like every frame pointer below
  logic [FRAMES-1:0] serve_frame;
  logic [FRAMES-1:0] follow_frame;
  logic              serve_loaded;
  logic              serve_started;
  logic [7:0]        serve_set;

  // copy in flight and its place in the read stream
  logic              busy;
  logic              fresh;
  logic              soon_done;
  logic [FRAMES-1:0] stream_head;
  logic [FRAMES-1:0] stream_follow;

  // reader
  logic [FRAMES-1:0] rd_frame;
  logic [6:0]        rd_offset;
  logic [6:0]        rd_word;
  logic              rd_seek;

  // read pipeline: s1 is the SRAM cycle, s2 the data cycle
  logic       s1_valid;
  logic       s1_bank;
  logic [5:0] s1_row;
  logic       s1_last;
  logic       s1_lone;
  logic [3:0] s1_bytes;
  logic       s1_err;
  logic       s2_valid;
  logic       s2_bank;
  logic       s2_last;
  logic       s2_lone;
  logic [3:0] s2_bytes;
  logic       s2_err;

  // prefetch FIFO of words: data in a ring, word tags in a queue with the head at index 0
  logic [255:0]       fifo_data [DEPTH];
  logic [DEPTH-1:0]   tag_last;
  logic [DEPTH-1:0]   tag_lone;
  logic [DEPTH-1:0]   tag_err;
  logic [4*DEPTH-1:0] tag_bytes;
  logic [PW-1:0]      fifo_rd;
  logic [PW-1:0]      fifo_wr;
  logic               fifo_half;
  logic [2:0]         fifo_count;
  logic [2:0]         fifo_used;

  // descriptor views
  logic        serve_whole;
  logic        serve_bad;
  logic        serve_alloc;
  logic        serve_decided;
  logic [7:0]  serve_dest;
  logic [30:0] serve_meta;
  logic        follow_whole;
  logic        follow_bad;
  logic        follow_alloc;
  logic        follow_decided;
  logic [7:0]  follow_dest;
  logic        rd_alloc;
  logic        rd_whole;
  logic        rd_err;
  logic [7:0]  rd_last_beat;
  logic [6:0]  rd_start;
  logic [3:0]  rd_bytes;

  assign serve_whole = same(desc_whole, serve_frame);
  assign serve_bad = same(desc_bad, serve_frame);
  assign serve_alloc = same(desc_alloc, serve_frame);
  assign serve_decided = same(desc_decided, serve_frame);
  assign follow_whole = same(desc_whole, follow_frame);
  assign follow_bad = same(desc_bad, follow_frame);
  assign follow_alloc = same(desc_alloc, follow_frame);
  assign follow_decided = same(desc_decided, follow_frame);
  assign rd_alloc = same(desc_alloc, rd_frame);
  assign rd_whole = same(desc_whole, rd_frame);
  assign rd_err = same(desc_err, rd_frame);

  always_comb begin
    serve_dest = '0;
    serve_meta = '0;
    follow_dest = '0;
    rd_last_beat = '0;
    rd_start = '0;
    rd_bytes = '0;
    for (int i = 0; i < FRAMES; i++) begin
      serve_dest |= serve_frame[i] ? desc_dest[i] : 8'd0;
      serve_meta |= serve_frame[i] ? desc_meta[i] : 31'd0;
      follow_dest |= follow_frame[i] ? desc_dest[i] : 8'd0;
      rd_last_beat |= rd_frame[i] ? desc_last_beat[i] : 8'd0;
      rd_start |= rd_frame[i] ? desc_start[i] : 7'd0;
      rd_bytes |= rd_frame[i] ? desc_bytes[i] : 4'd0;
    end
  end

  // serve and accept
  logic              start_ok;
  logic [7:0]        accept_set;
  logic              start;
  logic              discard;
  logic [7:0]        set_after;
  logic              advance;
  logic              load_now;
  logic [FRAMES-1:0] serve_frame_next;
  logic [FRAMES-1:0] follow_frame_next;
  logic              serve_loaded_next;
  logic              serve_started_next;
  logic [7:0]        serve_set_next;
  logic              req_whole;
  logic              req_bad;
  logic              startable;

  assign start_ok = !busy & serve_loaded & (STORE_FWD == 0 | serve_whole)
                  & !(serve_whole & serve_bad & !serve_started)
                  & same(stream_head, serve_frame) & (fifo_count >= 3'd2);
  assign accept_set = grant_q & serve_set & {8{start_ok}};
  assign start = accept_set != 8'd0;
  assign discard = serve_loaded & !serve_started & serve_whole & serve_bad & (serve_set != 8'd0);
  assign set_after = discard ? 8'd0 : serve_set & ~accept_set & ~drop_q;
  assign advance = serve_loaded & (set_after == 8'd0);
  assign load_now = !serve_loaded & serve_alloc & serve_decided;

  always_comb begin
    serve_frame_next = serve_frame;
    follow_frame_next = follow_frame;
    serve_loaded_next = serve_loaded;
    serve_started_next = serve_started | start;
    serve_set_next = set_after;
    req_whole = serve_whole;
    req_bad = serve_bad;
    if (advance) begin
      serve_frame_next = follow_frame;
      follow_frame_next = rotate(follow_frame);
      serve_loaded_next = follow_alloc & follow_decided;
      serve_started_next = 1'b0;
      serve_set_next = follow_alloc & follow_decided ? follow_dest : 8'd0;
      req_whole = follow_whole;
      req_bad = follow_bad;
    end else if (load_now) begin
      serve_loaded_next = 1'b1;
      serve_started_next = 1'b0;
      serve_set_next = serve_dest;
    end else if (!serve_loaded) begin
      serve_set_next = 8'd0;
    end
  end

  assign startable = (STORE_FWD == 0 | req_whole) & !(req_whole & req_bad & !serve_started_next);

  // beat selection
  logic have;
  logic hold_eff;
  logic copy_on;
  logic beat_last;
  logic pop_if_send;
  logic safe_send;
  logic exact_send;
  logic exact_stay;
  logic send;
  logic pop;
  logic last_sel;
  logic soon_fire;
  logic busy_next;
  logic soon_done_next;
  logic flush;

  assign have = fifo_count != 3'd0;
  assign hold_eff = hold_q & !soon_done;
  assign copy_on = busy | start;
  assign beat_last = tag_last[0] & (fifo_half | tag_lone[0]);
  assign pop_if_send = fifo_half | (tag_last[0] & tag_lone[0]);

  // a beat goes out before last_soon only if three beats of the copy are known to follow it, so
  // that last_soon can never be missed while the tail is still being written.
  always_comb begin
    if (pop_if_send) begin
      safe_send = fifo_count >= 3'd2 & !tag_last[1];
      exact_send = fifo_count >= 3'd3 & !tag_last[1] & tag_last[2] & tag_lone[2];
    end else begin
      safe_send = fifo_count >= 3'd2 & !tag_last[0] & (!tag_last[1] | !tag_lone[1]);
      exact_send = fifo_count >= 3'd2 & !tag_last[0] & tag_last[1] & !tag_lone[1];
    end
  end

  assign exact_stay = fifo_count >= 3'd2 & !tag_last[0] & tag_last[1]
                    & (fifo_half ? !tag_lone[1] : tag_lone[1]);
  assign send = copy_on & have & !hold_eff & (soon_done | safe_send);
  assign pop = send & pop_if_send;
  assign last_sel = send & beat_last;
  assign soon_fire = copy_on & !soon_done & (send ? exact_send : exact_stay);
  assign busy_next = copy_on & !last_sel;
  assign soon_done_next = busy_next & (soon_done | soon_fire);

  // speculative words after the copy are thrown away when the stream does not continue with the
  // frame being served (fanout split, drops, discards).
  assign flush = !busy & !same(stream_head, serve_frame);

  // reader. commit_ptr moves when the write is queued and a read reaches its bank a cycle after it
  // issues, so a read of a committed word always follows its write.
  logic rd_committed;
  logic rd_ready;
  logic rd_conflict;
  logic issue;
  logic rd_end;

  assign rd_committed = rd_whole | (rd_word != commit_ptr);
  assign rd_ready = !rd_seek & rd_alloc & rd_committed & (fifo_used != 3'(DEPTH));
  assign rd_conflict = commit & (commit_word[0] == rd_word[0]);
  assign issue = rd_ready & !rd_conflict & !flush;
  assign rd_end = rd_whole & (rd_offset == rd_last_beat[7:1]);

  // next copy prefetched: its first two words issued, or the second one issuing now or next cycle
  logic              ahead;
  logic              in_head;
  logic              in_follow;
  logic              past_first;
  logic              past_second;
  logic              at_second;
  logic              prefetched;
  logic [FRAMES-1:0] next_copy_frame;
  logic              req_next;

  assign ahead = busy_next | last_sel;
  assign in_head = same(rd_frame, stream_head);
  assign in_follow = same(rd_frame, stream_follow);
  assign next_copy_frame = ahead ? stream_follow : stream_head;

  always_comb begin
    if (ahead) begin
      past_first = (!in_head & !in_follow) | (in_follow & rd_offset != 7'd0);
      past_second = (!in_head & !in_follow) | (in_follow & rd_offset >= 7'd2);
      at_second = in_follow & rd_offset == 7'd1;
    end else begin
      past_first = !in_head | rd_offset != 7'd0;
      past_second = !in_head | rd_offset >= 7'd2;
      at_second = in_head & rd_offset == 7'd1;
    end
  end

  assign prefetched = !flush & same(next_copy_frame, advance ? follow_frame : serve_frame)
                    & (past_second | (past_first & at_second & rd_ready));
  assign req_next = serve_loaded_next & (serve_set_next != 8'd0) & startable & prefetched
                  & (!busy_next | soon_done_next);

  // serve state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_frame <= FRAMES'(1);
      follow_frame <= FRAMES'(2);
      serve_loaded <= 1'b0;
      serve_started <= 1'b0;
      serve_set <= '0;
      busy <= 1'b0;
      fresh <= 1'b0;
      soon_done <= 1'b0;
      stream_head <= FRAMES'(1);
      stream_follow <= FRAMES'(2);
      ev_errdrop <= 1'b0;
    end else begin
      serve_frame <= serve_frame_next;
      follow_frame <= follow_frame_next;
      serve_loaded <= serve_loaded_next;
      serve_started <= serve_started_next;
      serve_set <= serve_set_next;
      busy <= busy_next;
      fresh <= (start | fresh) & !send;
      soon_done <= soon_done_next;
      ev_errdrop <= discard;
      if (flush) begin
        stream_head <= serve_frame_next;
        stream_follow <= follow_frame_next;
      end else if (last_sel) begin
        stream_head <= stream_follow;
        stream_follow <= rotate(stream_follow);
      end
    end
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_frame <= FRAMES'(1);
      rd_offset <= '0;
      rd_word <= '0;
      rd_seek <= 1'b0;
    end else if (flush) begin
      rd_frame <= serve_frame_next;
      rd_offset <= '0;
      rd_seek <= 1'b1;
    end else if (rd_seek) begin
      if (rd_alloc) begin
        rd_word <= rd_start;
        rd_seek <= 1'b0;
      end
    end else if (issue) begin
      rd_word <= rd_word + 7'd1;
      if (rd_end) begin
        rd_frame <= rotate(rd_frame);
        rd_offset <= '0;
      end else begin
        rd_offset <= rd_offset + 7'd1;
      end
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    s1_bank <= rd_word[0];
    s1_row <= rd_word[6:1];
    s1_last <= rd_end;
    s1_lone <= rd_end & !rd_last_beat[0];
    s1_bytes <= rd_bytes;
    s1_err <= rd_err;
    s2_bank <= s1_bank;
    s2_last <= s1_last;
    s2_lone <= s1_lone;
    s2_bytes <= s1_bytes;
    s2_err <= s1_err;
  end

  // banks: the writer wins a conflict, which the reader avoids a cycle ahead
  logic         bank0_we;
  logic         bank1_we;
  logic         bank0_ce;
  logic         bank1_ce;
  logic [5:0]   bank0_addr;
  logic [5:0]   bank1_addr;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;

  assign bank0_we = write_valid & !write_bank;
  assign bank1_we = write_valid & write_bank;
  assign bank0_ce = bank0_we | (s1_valid & !s1_bank);
  assign bank1_ce = bank1_we | (s1_valid & s1_bank);
  assign bank0_addr = bank0_we ? write_row : s1_row;
  assign bank1_addr = bank1_we ? write_row : s1_row;

  sdmx_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata ({gather_hi, gather_lo}),
    .rdata (bank0_rdata)
  );

  sdmx_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata ({gather_hi, gather_lo}),
    .rdata (bank1_rdata)
  );

  // prefetch FIFO
  logic         land;
  logic [255:0] land_data;

  assign land = s2_valid & !flush;
  assign land_data = s2_bank ? bank1_rdata : bank0_rdata;

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic load;
    logic gclk;

    assign load = land & (fifo_wr == PW'(i));

    sdmx_clkgate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    logic [255:0] data_q;

    always_ff @(posedge gclk) begin
      data_q <= land_data;
    end

    assign fifo_data[i] = data_q;
  end

  // tag queue, kept apart from the data ring to keep the read pointer off the control paths
  logic [DEPTH-1:0]   at_count;
  logic [DEPTH-1:0]   below_count;
  logic [DEPTH-1:0]   fill;
  logic [DEPTH-1:0]   tag_last_next;
  logic [DEPTH-1:0]   tag_lone_next;
  logic [DEPTH-1:0]   tag_err_next;
  logic [4*DEPTH-1:0] tag_bytes_next;

  // the landing slot is decoded from the count before pop is known, because pop is late
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_count[i] = fifo_count == 3'(i);
      below_count[i] = fifo_count == 3'(i + 1);
    end
  end

  assign fill = {DEPTH{land}} & (pop ? below_count : at_count);

  always_comb begin
    tag_last_next = pop ? tag_last >> 1 : tag_last;
    tag_lone_next = pop ? tag_lone >> 1 : tag_lone;
    tag_err_next = pop ? tag_err >> 1 : tag_err;
    tag_bytes_next = pop ? tag_bytes >> 4 : tag_bytes;
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        tag_last_next[i] = s2_last;
        tag_lone_next[i] = s2_lone;
        tag_err_next[i] = s2_err;
        tag_bytes_next[4*i +: 4] = s2_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_last <= '0;
      tag_lone <= '0;
    end else begin
      tag_last <= tag_last_next;
      tag_lone <= tag_lone_next;
    end
  end

  always_ff @(posedge clk) begin
    tag_err <= tag_err_next;
    tag_bytes <= tag_bytes_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_rd <= '0;
      fifo_wr <= '0;
      fifo_half <= 1'b0;
      fifo_count <= '0;
      fifo_used <= '0;
    end else if (flush) begin
      fifo_wr <= fifo_rd;
      fifo_half <= 1'b0;
      fifo_count <= '0;
      fifo_used <= '0;
    end else begin
      if (pop) begin
        fifo_rd <= next_slot(fifo_rd);
      end
      if (land) begin
        fifo_wr <= next_slot(fifo_wr);
      end
      fifo_count <= fifo_count + 3'(land) - 3'(pop);
      fifo_used <= fifo_used + 3'(issue) - 3'(pop);
      if (send) begin
        fifo_half <= !pop_if_send;
      end
    end
  end

  // freeing the head frame
  logic [7:0] head_words;

  logic [7:0] head_last_beat;

  always_comb begin
    head_last_beat = '0;
    for (int i = 0; i < FRAMES; i++) begin
      head_last_beat |= head[i] ? desc_last_beat[i] : 8'd0;
    end
  end

  assign free_go = same(desc_alloc & desc_whole, head) & !same(head, serve_frame)
                 & !(busy & same(stream_head, head));
  assign head_words = {1'b0, head_last_beat[7:1]} + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= FRAMES'(1);
      frame_count <= '0;
      free_ptr <= '0;
    end else begin
      frame_count <= frame_count + 5'(store_first) - 5'(free_go);
      if (free_go) begin
        head <= rotate(head);
        free_ptr <= free_ptr + head_words;
      end
    end
  end

  // source port output flops
  logic tdata_clk;

  sdmx_clkgate u_gate_tdata (
    .clk     (clk),
    .en      (send),
    .test_en (test_mode),
    .gclk    (tdata_clk)
  );

  always_ff @(posedge tdata_clk) begin
    tdata <= fifo_half ? fifo_data[fifo_rd][255:128] : fifo_data[fifo_rd][127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      req_dest <= '0;
      last_soon <= 1'b0;
      accept <= '0;
      tvalid <= 1'b0;
      tfirst <= 1'b0;
      tlast <= 1'b0;
      tbytes <= '0;
      terr <= 1'b0;
      tdest <= '0;
    end else begin
      req <= req_next;
      req_dest <= req_next ? serve_set_next : 8'd0;
      last_soon <= soon_fire;
      accept <= accept_set;
      tvalid <= send;
      if (send) begin
        tfirst <= start | fresh;
        tlast <= beat_last;
        tbytes <= beat_last ? tag_bytes[3:0] : 4'd0;
        terr <= beat_last & tag_err[0];
      end
      if (start) begin
        tdest <= accept_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tmeta <= serve_meta;
    end
  end

endmodule
