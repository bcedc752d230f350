module sdmx_lookup_pipe (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          init_done,

  input  logic [3:0]    req_valid,
  input  logic [23:0]   req_tag,
  input  logic [23:0]   req_chan,
  input  logic [3:0]    req_key,
  input  logic [191:0]  req_mac,
  input  logic [3:0]    req_learn,
  input  logic [191:0]  req_smac,
  input  logic [31:0]   req_dest,
  output logic [3:0]    credit,
  output logic [3:0]    rsp_valid,
  output logic [23:0]   rsp_tag,
  output logic [3:0]    rsp_hit,
  output logic [31:0]   rsp_dest,

  output logic [3:0]    bank_ce,
  output logic [3:0]    bank_we,
  output logic [7:0]    bank_addr,
  input  logic [511:0]  bank_rdata,

  output logic          engine_free,
  input  logic          engine_grant,
  input  logic          engine_force,
  input  logic          engine_write,
  input  logic [3:0]    engine_ways,
  input  logic [7:0]    engine_addr,
  input  logic          engine_learn,
  input  logic [1:0]    engine_way,
  input  logic [5:0]    engine_chan,
  input  logic [47:0]   engine_mac,
  output logic [127:0]  engine_word,
  output logic          engine_hit,
  output logic [1:0]    engine_hit_state,
  output logic [7:0]    engine_hit_dest,
  output logic [2:0]    engine_target,
  output logic          engine_full,

  output logic          learn_valid,
  output logic [5:0]    learn_chan,
  output logic [47:0]   learn_mac,
  output logic [7:0]    learn_dest,

  output logic          ev_key,
  output logic          ev_hit
);

  // pop to response flop, in cycles
  localparam int LATENCY = 5;

  // requester queues
  logic [3:0]       head_valid;
  logic [3:0][5:0]  head_tag;
  logic [3:0][5:0]  head_chan;
  logic [3:0]       head_key;
  logic [3:0][47:0] head_mac;
  logic [3:0]       head_learn;
  logic [3:0][47:0] head_smac;
  logic [3:0][7:0]  head_dest;
  logic [3:0][7:0]  head_word;
  logic [3:0]       pop;

  for (genvar r = 0; r < 4; r++) begin : g_queue
    sdmx_lookup_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .req_valid  (req_valid[r]),
      .req_tag    (req_tag[6*r +: 6]),
      .req_chan   (req_chan[6*r +: 6]),
      .req_key    (req_key[r]),
      .req_mac    (req_mac[48*r +: 48]),
      .req_learn  (req_learn[r]),
      .req_smac   (req_smac[48*r +: 48]),
      .req_dest   (req_dest[8*r +: 8]),
      .credit     (credit[r]),
      .head_valid (head_valid[r]),
      .head_tag   (head_tag[r]),
      .head_chan  (head_chan[r]),
      .head_key   (head_key[r]),
      .head_mac   (head_mac[r]),
      .head_learn (head_learn[r]),
      .head_smac  (head_smac[r]),
      .head_dest  (head_dest[r]),
      .head_word  (head_word[r]),
      .pop        (pop[r])
    );
  end

  // arbiter
  // Requesters 0 and 2 are the N2H sides of the pipe's two slices, 1 and 3 their H2N sides. An
  // uplink cannot be made to wait, so an N2H request is always popped ahead of an H2N request;
  // the host side, which has tready, waits in its queue. Each class takes turns between its two
  // slices.
  logic       block;
  logic       last_n2h;
  logic       last_h2n;
  logic [1:0] pick;
  logic       pick_valid;
  logic       pop_any;
  logic       key_pop;
  logic       stage2_engine;

  // the cycle after an engine read is left empty so that the data flop still holds the
  // engine word when its target way is known
  assign block = !init_done | engine_write | engine_force | stage2_engine;

  always_comb begin
    logic n2h_slice;
    logic h2n_slice;
    n2h_slice = head_valid[0] & head_valid[2] ? !last_n2h : head_valid[2];
    h2n_slice = head_valid[1] & head_valid[3] ? !last_h2n : head_valid[3];
    if (head_valid[0] | head_valid[2]) begin
      pick = {n2h_slice, 1'b0};
      pick_valid = 1'b1;
    end else begin
      pick = {h2n_slice, 1'b1};
      pick_valid = head_valid[1] | head_valid[3];
    end
  end

  assign pop_any = pick_valid & !block;
  assign pop = pop_any ? (4'b0001 << pick) : 4'b0000;
  assign key_pop = pop_any & head_key[pick];
  assign engine_free = ~|(head_valid & head_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_n2h <= 1'b0;
      last_h2n <= 1'b0;
    end else if (pop_any) begin
      if (pick[0]) begin
        last_h2n <= pick[1];
      end else begin
        last_n2h <= pick[1];
      end
    end
  end

  // address stage
  logic        stage2_key;
  logic [1:0]  stage2_requester;
  logic [5:0]  stage2_tag;
  logic [5:0]  stage2_chan;
  logic [47:0] stage2_mac;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      stage2_key <= 1'b0;
      stage2_engine <= 1'b0;
      learn_valid <= 1'b0;
    end else begin
      if (engine_write) begin
        bank_ce <= engine_ways;
        bank_we <= engine_ways;
      end else if (engine_grant | key_pop) begin
        bank_ce <= 4'b1111;
        bank_we <= 4'b0000;
      end else begin
        bank_ce <= 4'b0000;
        bank_we <= 4'b0000;
      end
      stage2_key <= key_pop;
      stage2_engine <= engine_grant;
      learn_valid <= pop_any & head_learn[pick];
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= (engine_write | engine_grant) ? engine_addr : head_word[pick];
    stage2_requester <= pick;
    stage2_tag <= head_tag[pick];
    stage2_chan <= engine_grant ? engine_chan : head_chan[pick];
    stage2_mac <= engine_grant ? engine_mac : head_mac[pick];
    learn_chan <= head_chan[pick];
    learn_mac <= head_smac[pick];
    learn_dest <= head_dest[pick];
  end

  // sram stage
  logic        stage3_key;
  logic        stage3_engine;
  logic [1:0]  stage3_requester;
  logic [5:0]  stage3_tag;
  logic [5:0]  stage3_chan;
  logic [47:0] stage3_mac;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_key <= 1'b0;
      stage3_engine <= 1'b0;
    end else begin
      stage3_key <= stage2_key;
      stage3_engine <= stage2_engine;
    end
  end

  always_ff @(posedge clk) begin
    stage3_requester <= stage2_requester;
    stage3_tag <= stage2_tag;
    stage3_chan <= stage2_chan;
    stage3_mac <= stage2_mac;
  end

  // data flop
  logic         data_clk;
  logic [511:0] data;

  sdmx_clkgate u_data_gate (
    .clk     (clk),
    .en      (stage3_key | stage3_engine),
    .test_en (test_mode),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= bank_rdata;
  end

  logic        stage4_key;
  logic        stage4_engine;
  logic [1:0]  stage4_requester;
  logic [5:0]  stage4_tag;
  logic [5:0]  stage4_chan;
  logic [47:0] stage4_mac;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_key <= 1'b0;
      stage4_engine <= 1'b0;
    end else begin
      stage4_key <= stage3_key;
      stage4_engine <= stage3_engine;
    end
  end

  always_ff @(posedge clk) begin
    stage4_requester <= stage3_requester;
    stage4_tag <= stage3_tag;
    stage4_chan <= stage3_chan;
    stage4_mac <= stage3_mac;
  end

  // compare, candidate k is way k/2 half k%2
  logic [7:0] match;

  for (genvar k = 0; k < 8; k++) begin : g_compare
    assign match[k] = (data[64*k+62 +: 2] != 2'd0) & (data[64*k+56 +: 6] == stage4_chan) & (data[64*k +: 48] == stage4_mac);
  end

  logic        stage5_key;
  logic [1:0]  stage5_requester;
  logic [5:0]  stage5_tag;
  logic [7:0]  stage5_match;
  logic [15:0] stage5_state;
  logic [63:0] stage5_dest;
  logic        candidate_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_key <= 1'b0;
    end else begin
      stage5_key <= stage4_key;
    end
  end

  always_ff @(posedge clk) begin
    stage5_requester <= stage4_requester;
    stage5_tag <= stage4_tag;
  end

  sdmx_clkgate u_candidate_gate (
    .clk     (clk),
    .en      (stage4_key | stage4_engine),
    .test_en (test_mode),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    stage5_match <= match;
    for (int k = 0; k < 8; k++) begin
      stage5_state[2*k +: 2] <= data[64*k+62 +: 2];
      stage5_dest[8*k +: 8] <= data[64*k+48 +: 8];
    end
  end

  // select
  logic       hit;
  logic [1:0] hit_state;
  logic [7:0] hit_dest;

  always_comb begin
    hit_state = '0;
    hit_dest = '0;
    for (int k = 0; k < 8; k++) begin
      hit_state = hit_state | ({2{stage5_match[k]}} & stage5_state[2*k +: 2]);
      hit_dest = hit_dest | ({8{stage5_match[k]}} & stage5_dest[8*k +: 8]);
    end
  end

  assign hit = |stage5_match;

  // response flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      ev_key <= 1'b0;
      ev_hit <= 1'b0;
    end else begin
      rsp_valid <= stage5_key ? (4'b0001 << stage5_requester) : 4'b0000;
      ev_key <= stage5_key;
      ev_hit <= stage5_key & hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      rsp_tag[6*r +: 6] <= stage5_tag;
      rsp_hit[r] <= hit;
      rsp_dest[8*r +: 8] <= hit_dest;
    end
  end

  // engine result, read while an engine slot is in this stage
  logic [7:0] unused_slots;
  logic [7:0] first_unused;
  logic [7:0] target;
  logic [7:0] word_slots;
  logic [3:0] word_ways;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      unused_slots[k] = (stage5_state[2*k +: 2] == 2'd0);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      first_unused[k] = unused_slots[k];
      for (int j = 0; j < k; j++) begin
        first_unused[k] = first_unused[k] & !unused_slots[j];
      end
    end
  end
  assign target = hit ? stage5_match : first_unused;
  assign word_slots = engine_learn ? target : (8'b00000011 << {engine_way, 1'b0});

  always_comb begin
    engine_target = '0;
    for (int k = 0; k < 8; k++) begin
      if (target[k]) begin
        engine_target = engine_target | 3'(k);
      end
    end
  end

  always_comb begin
    engine_word = '0;
    for (int w = 0; w < 4; w++) begin
      word_ways[w] = word_slots[2*w] | word_slots[2*w+1];
      engine_word = engine_word | ({128{word_ways[w]}} & data[128*w +: 128]);
    end
  end

  assign engine_hit = hit;
  assign engine_hit_state = hit_state;
  assign engine_hit_dest = hit_dest;
  assign engine_full = !hit & (unused_slots == 8'd0);

  // fixed latency from pop to response flop
  for (genvar r = 0; r < 4; r++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n)
                     rsp_valid[r] == $past(pop[r] & head_key[r], LATENCY))
      else $error("lookup response out of its slot");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !rsp_valid[r] || (rsp_tag[6*r +: 6] == $past(head_tag[r], LATENCY)))
      else $error("lookup response with a wrong tag");
  end

  // a lone head in a free cycle leaves at once
  assert property (@(posedge clk) disable iff (!rst_n)
                   block || ((head_valid & (head_valid - 4'd1)) != 4'd0) || (pop == head_valid))
    else $error("lookup head not popped");

  assert property (@(posedge clk) disable iff (!rst_n) !(engine_grant && key_pop))
    else $error("engine read granted over a key");

  assert property (@(posedge clk) disable iff (!rst_n) !(engine_write && engine_grant))
    else $error("engine read and write together");

endmodule
