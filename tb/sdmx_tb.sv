`timescale 1ns / 1ps

module sdmx_tb;

  import sdmx_model_pkg::*;
  import sdmx_tb_pkg::*;

  localparam int DMA_BUFFERS = 64;
  localparam int REG_LIMIT = 120;
  localparam int RESET_NS = 40;
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_MAX = 300;
  localparam int QUIET_AFTER = 12;
  // An acknowledge up to four clk_reg cycles after a reset is asserted still ends the access,
  // because the reset needs that long to reach the register side.
  localparam int REG_GRACE = 4;
  localparam bit [11:0] SLICE_ALL = 12'h800;
  localparam bit [11:0] LK_BASE = 12'hC00;

  // clocks and resets
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic core_reset_value = 1'b1;
  logic reg_reset_value = 1'b1;
  event reset_change;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Pins are driven only from module processes. The simulator does not follow writes made by
  // the bench class into the logic that depends on them.
  always @(reset_change) begin
    rst_core_n = core_reset_value;
    rst_reg_n = reg_reset_value;
  end

  // The flops start at random values, and the RTL's checks hold only from the first core reset on.
  initial begin
    $assertoff;
    @(negedge rst_core_n);
    @(posedge rst_core_n);
    $asserton;
  end

  // register clock, offset by a fraction of a core period
  initial begin
    #1.37;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // ports
  logic         upl_rx_tvalid [4];
  logic [127:0] upl_rx_tdata [4];
  logic [15:0]  upl_rx_tkeep [4];
  logic         upl_rx_tlast [4];
  logic         upl_rx_tuser [4];
  wire          upl_tx_tvalid [4];
  logic         upl_tx_tready [4];
  wire  [127:0] upl_tx_tdata [4];
  wire  [15:0]  upl_tx_tkeep [4];
  wire          upl_tx_tlast [4];
  wire          upl_tx_tuser [4];
  logic         host_rx_tvalid [4];
  wire          host_rx_tready [4];
  logic [127:0] host_rx_tdata [4];
  logic [15:0]  host_rx_tkeep [4];
  logic         host_rx_tlast [4];
  logic [13:0]  host_rx_tuser [4];
  wire          host_tx_tvalid [4];
  wire  [127:0] host_tx_tdata [4];
  wire  [15:0]  host_tx_tkeep [4];
  wire          host_tx_tlast [4];
  wire  [38:0]  host_tx_tuser [4];
  logic         host_crd_valid [4];
  wire          host_crd_ready [4];
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_req_next = 1'b0;
  logic         reg_we_next = 1'b0;
  logic [11:0]  reg_addr_next = '0;
  logic [31:0]  reg_wdata_next = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  sdmx_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upl0_rx_tvalid(upl_rx_tvalid[0]),
    .upl0_rx_tdata(upl_rx_tdata[0]),
    .upl0_rx_tkeep(upl_rx_tkeep[0]),
    .upl0_rx_tlast(upl_rx_tlast[0]),
    .upl0_rx_tuser(upl_rx_tuser[0]),
    .upl0_tx_tvalid(upl_tx_tvalid[0]),
    .upl0_tx_tready(upl_tx_tready[0]),
    .upl0_tx_tdata(upl_tx_tdata[0]),
    .upl0_tx_tkeep(upl_tx_tkeep[0]),
    .upl0_tx_tlast(upl_tx_tlast[0]),
    .upl0_tx_tuser(upl_tx_tuser[0]),
    .host0_rx_tvalid(host_rx_tvalid[0]),
    .host0_rx_tready(host_rx_tready[0]),
    .host0_rx_tdata(host_rx_tdata[0]),
    .host0_rx_tkeep(host_rx_tkeep[0]),
    .host0_rx_tlast(host_rx_tlast[0]),
    .host0_rx_tuser(host_rx_tuser[0]),
    .host0_tx_tvalid(host_tx_tvalid[0]),
    .host0_tx_tdata(host_tx_tdata[0]),
    .host0_tx_tkeep(host_tx_tkeep[0]),
    .host0_tx_tlast(host_tx_tlast[0]),
    .host0_tx_tuser(host_tx_tuser[0]),
    .host0_crd_valid(host_crd_valid[0]),
    .host0_crd_ready(host_crd_ready[0]),
    .upl1_rx_tvalid(upl_rx_tvalid[1]),
    .upl1_rx_tdata(upl_rx_tdata[1]),
    .upl1_rx_tkeep(upl_rx_tkeep[1]),
    .upl1_rx_tlast(upl_rx_tlast[1]),
    .upl1_rx_tuser(upl_rx_tuser[1]),
    .upl1_tx_tvalid(upl_tx_tvalid[1]),
    .upl1_tx_tready(upl_tx_tready[1]),
    .upl1_tx_tdata(upl_tx_tdata[1]),
    .upl1_tx_tkeep(upl_tx_tkeep[1]),
    .upl1_tx_tlast(upl_tx_tlast[1]),
    .upl1_tx_tuser(upl_tx_tuser[1]),
    .host1_rx_tvalid(host_rx_tvalid[1]),
    .host1_rx_tready(host_rx_tready[1]),
    .host1_rx_tdata(host_rx_tdata[1]),
    .host1_rx_tkeep(host_rx_tkeep[1]),
    .host1_rx_tlast(host_rx_tlast[1]),
    .host1_rx_tuser(host_rx_tuser[1]),
    .host1_tx_tvalid(host_tx_tvalid[1]),
    .host1_tx_tdata(host_tx_tdata[1]),
    .host1_tx_tkeep(host_tx_tkeep[1]),
    .host1_tx_tlast(host_tx_tlast[1]),
    .host1_tx_tuser(host_tx_tuser[1]),
    .host1_crd_valid(host_crd_valid[1]),
    .host1_crd_ready(host_crd_ready[1]),
    .upl2_rx_tvalid(upl_rx_tvalid[2]),
    .upl2_rx_tdata(upl_rx_tdata[2]),
    .upl2_rx_tkeep(upl_rx_tkeep[2]),
    .upl2_rx_tlast(upl_rx_tlast[2]),
    .upl2_rx_tuser(upl_rx_tuser[2]),
    .upl2_tx_tvalid(upl_tx_tvalid[2]),
    .upl2_tx_tready(upl_tx_tready[2]),
    .upl2_tx_tdata(upl_tx_tdata[2]),
    .upl2_tx_tkeep(upl_tx_tkeep[2]),
    .upl2_tx_tlast(upl_tx_tlast[2]),
    .upl2_tx_tuser(upl_tx_tuser[2]),
    .host2_rx_tvalid(host_rx_tvalid[2]),
    .host2_rx_tready(host_rx_tready[2]),
    .host2_rx_tdata(host_rx_tdata[2]),
    .host2_rx_tkeep(host_rx_tkeep[2]),
    .host2_rx_tlast(host_rx_tlast[2]),
    .host2_rx_tuser(host_rx_tuser[2]),
    .host2_tx_tvalid(host_tx_tvalid[2]),
    .host2_tx_tdata(host_tx_tdata[2]),
    .host2_tx_tkeep(host_tx_tkeep[2]),
    .host2_tx_tlast(host_tx_tlast[2]),
    .host2_tx_tuser(host_tx_tuser[2]),
    .host2_crd_valid(host_crd_valid[2]),
    .host2_crd_ready(host_crd_ready[2]),
    .upl3_rx_tvalid(upl_rx_tvalid[3]),
    .upl3_rx_tdata(upl_rx_tdata[3]),
    .upl3_rx_tkeep(upl_rx_tkeep[3]),
    .upl3_rx_tlast(upl_rx_tlast[3]),
    .upl3_rx_tuser(upl_rx_tuser[3]),
    .upl3_tx_tvalid(upl_tx_tvalid[3]),
    .upl3_tx_tready(upl_tx_tready[3]),
    .upl3_tx_tdata(upl_tx_tdata[3]),
    .upl3_tx_tkeep(upl_tx_tkeep[3]),
    .upl3_tx_tlast(upl_tx_tlast[3]),
    .upl3_tx_tuser(upl_tx_tuser[3]),
    .host3_rx_tvalid(host_rx_tvalid[3]),
    .host3_rx_tready(host_rx_tready[3]),
    .host3_rx_tdata(host_rx_tdata[3]),
    .host3_rx_tkeep(host_rx_tkeep[3]),
    .host3_rx_tlast(host_rx_tlast[3]),
    .host3_rx_tuser(host_rx_tuser[3]),
    .host3_tx_tvalid(host_tx_tvalid[3]),
    .host3_tx_tdata(host_tx_tdata[3]),
    .host3_tx_tkeep(host_tx_tkeep[3]),
    .host3_tx_tlast(host_tx_tlast[3]),
    .host3_tx_tuser(host_tx_tuser[3]),
    .host3_crd_valid(host_crd_valid[3]),
    .host3_crd_ready(host_crd_ready[3]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  sdmx_model model;
  sdmx_random rng;
  int id_next = 1;
  bit expect_traffic = 0;
  longint quiet_from = -1;
  longint core_release = 0;
  longint quiet_until = -1;
  bit flush_monitors = 0;
  bit core_resetting = 0;
  bit monitors_on = 0;

  bit failed = 0;

  function automatic void fail(string why);
    $display("BENCH FAIL %s (cycle %0d, time %0t)", why, cycle, $time);
    failed = 1;
    $finish;
  endfunction

  always @(posedge clk_core) cycle <= cycle + 1;

  // scoreboard
  expected_copy pending [longint];
  int seq_next [8] = '{default: 0};
  int last_seq [8][8] = '{default: '{default: 0}};
  int delivered_out [8] = '{default: 0};
  int delivered_source [8] = '{default: 0};
  int credit_optional [4] = '{default: 0};

  // expected counters as ranges
  longint count_low [4][64] = '{default: '{default: 0}};
  longint count_high [4][64] = '{default: '{default: 0}};
  longint nocredit [4] = '{default: 0};
  longint keys_low = 0;
  longint keys_high = 0;
  longint hits_low = 0;
  longint hits_high = 0;
  bit hits_known = 1;
  int table_full = 0;
  bit learn_storm = 0;

  function automatic void count(int slice, int offset, int low, int high);
    count_low[slice][offset] += low;
    count_high[slice][offset] += high;
  endfunction

  function automatic void clear_expectations();
    pending.delete();
    foreach (count_low[s, k]) begin
      count_low[s][k] = 0;
      count_high[s][k] = 0;
    end
    foreach (nocredit[i]) nocredit[i] = 0;
    foreach (delivered_out[k]) delivered_out[k] = 0;
    keys_low = 0;
    keys_high = 0;
    hits_low = 0;
    hits_high = 0;
    table_full = 0;
  endfunction

  // learn hints, keyed by channel, MAC and destination
  int learn_hints [bit [63:0]];
  int notices_read = 0;
  bit notices_exact = 1;

  function automatic void add_expected(int source, int slice, int seq, int id, sdmx_copy copy,
                                       bit may_errdrop);
    expected_copy e;
    e = new;
    e.id = id;
    e.source = source;
    e.seq = seq;
    e.slice = slice;
    e.copy = copy;
    e.may_errdrop = may_errdrop;
    e.may_lack_credit = copy.out < 4 && credit_optional[copy.out] != 0;
    if (pending.exists(longint'(id) * 8 + copy.out)) fail($sformatf("frame id %0d offered twice", id));
    pending[longint'(id) * 8 + copy.out] = e;
  endfunction

  function automatic void note_learn(sdmx_verdict v);
    if (v.learn) learn_hints[{2'b00, v.learn_chan, v.learn_dest, v.learn_mac}] = 1;
  endfunction

  function automatic void offer_uplink(int lane, uplink_item item);
    sdmx_verdict v;
    int seq;
    if (!expect_traffic) return;
    v = model.uplink_frame(lane, item.data, item.err);
    if (!v.stored) begin
      count(lane, v.drop, 1, 1);
      count(lane, RX_FRAMES, 0, 1);
      keys_high += 2;
      hits_high += 2;
      return;
    end
    count(lane, RX_FRAMES, item.may_overflow ? 0 : 1, 1);
    if (v.filtered) count(lane, RX_FILTERED, 1, 1);
    keys_low += item.err || item.may_overflow ? 0 : v.keys_min;
    keys_high += v.keys_max;
    hits_low += item.err || item.may_overflow ? 0 : v.hits;
    hits_high += v.hits;
    note_learn(v);
    seq = ++seq_next[lane];
    if (item.err && item.must_drop_err) begin
      count(lane, RX_ERRDROP, 1, 1);
      return;
    end
    foreach (v.copies[k]) begin
      add_expected(lane, lane, seq, item.id, v.copies[k], item.err && !item.must_pass_err);
      pending[longint'(item.id) * 8 + v.copies[k].out].may_overflow = item.may_overflow;
    end
  endfunction

  function automatic void offer_host(int lane, host_item item);
    sdmx_verdict v;
    int seq;
    if (!expect_traffic) return;
    v = model.host_frame(lane, item.data, item.chan, item.vport, item.err);
    note_learn(v);
    if (!v.stored) begin
      count(lane, v.drop, 1, 1);
      count(lane, HRX_FRAMES, 0, 1);
      keys_high += 1;
      hits_high += 1;
      return;
    end
    count(lane, HRX_FRAMES, 1, 1);
    if (v.filtered) count(lane, HRX_FILTERED, 1, 1);
    keys_low += v.keys_min;
    keys_high += v.keys_max;
    hits_low += v.hits;
    hits_high += v.hits;
    seq = ++seq_next[4 + lane];
    foreach (v.copies[k]) add_expected(4 + lane, lane, seq, item.id, v.copies[k], 1'b0);
  endfunction

  // frames kept by the runs that send a delivered frame back (vepa_return)
  bit capture_uplink = 0;
  frame_t captured_uplink [4][$];
  bit watch_host = 0;
  int watched_bytes [int];
  bit watched_err [int];
  bit [127:0] watched_mask [int];

  function automatic void deliver(int out, frame_t data, bit err, bit [5:0] chan, bit [127:0] mask);
    int id;
    longint key;
    expected_copy e;
    string where;
    where = out < 4 ? $sformatf("host lane %0d", out) : $sformatf("uplink %0d", out - 4);
    id = frame_id(data, out >= 4);
    key = longint'(id) * 8 + out;
    if (!pending.exists(key)) fail($sformatf("unexpected frame id %0d (%0d bytes) on %s", id, data.size(), where));
    e = pending[key];
    if (data.size() != e.copy.data.size()) begin
      fail($sformatf("frame id %0d on %s has %0d bytes, expected %0d", id, where, data.size(),
                     e.copy.data.size()));
    end
    foreach (data[k]) begin
      if (data[k] != e.copy.data[k]) begin
        fail($sformatf("frame id %0d on %s byte %0d is %02x, expected %02x", id, where, k, data[k],
                       e.copy.data[k]));
      end
    end
    if (err != e.copy.err) begin
      fail($sformatf("frame id %0d on %s error bit %0d, expected %0d", id, where, err, e.copy.err));
    end
    if (out < 4 && chan != e.copy.chan) begin
      fail($sformatf("frame id %0d on %s channel %0d, expected %0d", id, where, chan, e.copy.chan));
    end
    if (out < 4 && mask != e.copy.mask) begin
      fail($sformatf("frame id %0d on %s vport mask %032x, expected %032x", id, where, mask, e.copy.mask));
    end
    if (e.seq <= last_seq[e.source][out]) begin
      fail($sformatf("frame id %0d on %s out of order from source %0d (frame %0d of the source after frame %0d)", id,
                     where, e.source, e.seq, last_seq[e.source][out]));
    end
    last_seq[e.source][out] = e.seq;
    if (out >= 4 && capture_uplink) captured_uplink[out - 4].push_back(data);
    if (out < 4 && watch_host) begin
      watched_bytes[id] = data.size();
      watched_err[id] = err;
      watched_mask[id] = mask;
    end
    pending.delete(key);
    delivered_out[out]++;
    delivered_source[e.source]++;
  endfunction

  function automatic int mandatory_left();
    int left = 0;
    foreach (pending[key]) begin
      if (!pending[key].may_lack_credit && !pending[key].may_errdrop && !pending[key].may_overflow) left++;
    end
    return left;
  endfunction

  // uplink receive drivers
  uplink_item upl_queue [4][$];
  uplink_item upl_current [4];
  int upl_beat [4] = '{default: 0};
  int upl_gap [4] = '{default: 0};
  int upl_pause [4] = '{default: 0};
  bit upl_hold [4] = '{default: 0};

  function automatic void beat_of(frame_t f, int beat, output logic [127:0] data, output logic [15:0] keep,
                                  output logic last);
    data = '0;
    keep = '0;
    for (int k = 0; k < 16; k++) begin
      if (beat * 16 + k < f.size()) begin
        data[8 * k +: 8] = f[beat * 16 + k];
        keep[k] = 1'b1;
      end
    end
    last = (beat + 1) * 16 >= f.size();
  endfunction

  for (genvar i = 0; i < 4; i++) begin : uplink_rx
    always @(posedge clk_core) begin
      logic [127:0] data;
      logic [15:0] keep;
      logic last;
      if (upl_current[i] == null) begin
        if (upl_gap[i] > 0) begin
          upl_gap[i]--;
        end else if (upl_queue[i].size() > 0 && !upl_hold[i]) begin
          upl_current[i] = upl_queue[i].pop_front();
          upl_beat[i] = 0;
          offer_uplink(i, upl_current[i]);
        end
      end
      if (upl_current[i] != null && upl_beat[i] == upl_current[i].pause_at && upl_pause[i] == 0) begin
        upl_pause[i] = upl_current[i].pause_len;
        upl_current[i].pause_at = -1;
      end
      if (upl_pause[i] > 0) begin
        upl_pause[i]--;
        upl_rx_tvalid[i] <= 1'b0;
        upl_rx_tuser[i] <= upl_current[i].scramble_user;
      end else if (upl_current[i] != null) begin
        beat_of(upl_current[i].data, upl_beat[i], data, keep, last);
        upl_rx_tvalid[i] <= 1'b1;
        upl_rx_tdata[i] <= data;
        upl_rx_tkeep[i] <= keep;
        upl_rx_tlast[i] <= last;
        upl_rx_tuser[i] <= last ? upl_current[i].err : upl_current[i].scramble_user;
        upl_beat[i]++;
        if (last) begin
          upl_gap[i] = upl_current[i].gap;
          upl_current[i] = null;
        end
      end else begin
        upl_rx_tvalid[i] <= 1'b0;
        upl_rx_tdata[i] <= '0;
        upl_rx_tkeep[i] <= '0;
        upl_rx_tlast[i] <= 1'b0;
        upl_rx_tuser[i] <= 1'b0;
      end
    end
  end

  // host receive drivers
  host_item host_queue [4][$];
  host_item host_current [4];
  int host_beat [4] = '{default: 0};
  int host_gap [4] = '{default: 0};
  int host_pause [4] = '{default: 0};
  bit host_paused [4] = '{default: 0};
  bit host_abort [4] = '{default: 0};
  bit host_hold [4] = '{default: 0};
  int host_taken [4] = '{default: 0};

  for (genvar i = 0; i < 4; i++) begin : host_rx
    always @(posedge clk_core) begin
      logic [127:0] data;
      logic [15:0] keep;
      logic last;
      if (host_abort[i]) begin
        host_current[i] = null;
        host_abort[i] = 0;
        host_gap[i] = 0;
      end else if (host_rx_tvalid[i] && host_rx_tready[i] && host_current[i] != null) begin
        if (host_beat[i] == 0) begin
          offer_host(i, host_current[i]);
          host_taken[i]++;
        end
        beat_of(host_current[i].data, host_beat[i], data, keep, last);
        host_beat[i]++;
        if (last) begin
          host_gap[i] = host_current[i].gap;
          host_current[i] = null;
        end
      end
      if (host_current[i] == null) begin
        if (host_gap[i] > 0) begin
          host_gap[i]--;
        end else if (host_queue[i].size() > 0 && !host_hold[i]) begin
          host_current[i] = host_queue[i].pop_front();
          host_beat[i] = 0;
          host_paused[i] = 0;
          host_pause[i] = 0;
        end
      end
      if (host_current[i] != null && !host_paused[i] && host_beat[i] == host_current[i].pause_at) begin
        host_paused[i] = 1;
        host_pause[i] = host_current[i].pause_len;
      end
      if (host_current[i] != null && host_pause[i] == 0) begin
        beat_of(host_current[i].data, host_beat[i], data, keep, last);
        host_rx_tvalid[i] <= 1'b1;
        host_rx_tdata[i] <= data;
        host_rx_tkeep[i] <= keep;
        host_rx_tlast[i] <= last;
        if (host_current[i].scramble_user && host_beat[i] > 0) begin
          host_rx_tuser[i] <= {last && host_current[i].err, 13'(rng.next())};
        end else begin
          host_rx_tuser[i] <= {last && host_current[i].err, host_current[i].vport, host_current[i].chan};
        end
      end else begin
        if (host_pause[i] > 0) host_pause[i]--;
        host_rx_tvalid[i] <= 1'b0;
        host_rx_tdata[i] <= '0;
        host_rx_tkeep[i] <= '0;
        host_rx_tlast[i] <= 1'b0;
        host_rx_tuser[i] <= '0;
      end
    end
  end

  // beat checks common to both transmit monitors
  function automatic void check_keep(string where, logic [15:0] keep, logic last);
    if (!last && keep != 16'hFFFF) fail($sformatf("%s tkeep %04x on a beat before the last", where, keep));
    if (last && (keep == 0 || ((keep + 16'd1) & keep) != 0)) begin
      fail($sformatf("%s last tkeep %04x not contiguous", where, keep));
    end
  endfunction

  // host transmit monitors and DMA credit models
  frame_t htx_frame [4];
  int htx_beat [4] = '{default: 0};
  bit [127:0] htx_mask [4] = '{default: 0};
  bit [5:0] htx_chan [4] = '{default: 0};
  int dma_posted [4] = '{default: 0};
  int dma_busy [4] = '{default: 0};
  longint dma_release [4][$];
  int dma_buffers [4] = '{DMA_BUFFERS, DMA_BUFFERS, DMA_BUFFERS, DMA_BUFFERS};
  int dma_delay_min [4] = '{1, 1, 1, 1};
  int dma_delay_max [4] = '{1, 1, 1, 1};
  int dma_return_pct [4] = '{100, 100, 100, 100};
  int dma_returned [4] = '{default: 0};
  bit dma_freeze = 0;
  bit dma_stray = 0;

  for (genvar i = 0; i < 4; i++) begin : host_tx
    always @(posedge clk_core) begin
      string where;
      where = $sformatf("host lane %0d", i);
      if (host_crd_valid[i] && host_crd_ready[i]) begin
        dma_posted[i]++;
        dma_returned[i]++;
      end
      if (!host_crd_ready[i]) dma_posted[i] = 0;
      if (dma_posted[i] > DMA_BUFFERS) fail($sformatf("%s holds more than %0d credits", where, DMA_BUFFERS));

      if (flush_monitors || !monitors_on) begin
        if (htx_beat[i] > 0) dma_release[i].push_back(cycle);
        htx_frame[i].delete();
        htx_beat[i] = 0;
      end else if (host_tx_tvalid[i]) begin
        if (htx_beat[i] == 0) begin
          if (dma_posted[i] == 0 && !core_resetting) fail($sformatf("%s sent a frame without a credit", where));
          if (dma_posted[i] > 0) dma_posted[i]--;
          dma_busy[i]++;
          htx_chan[i] = host_tx_tuser[i][5:0];
          htx_mask[i] = '0;
        end
        if (host_tx_tuser[i][5:0] != htx_chan[i]) fail($sformatf("%s channel changed inside a frame", where));
        check_keep(where, host_tx_tkeep[i], host_tx_tlast[i]);
        if (htx_beat[i] < 4) htx_mask[i][32 * htx_beat[i] +: 32] = host_tx_tuser[i][38:7];
        else if (host_tx_tuser[i][38:7] != 0) fail($sformatf("%s mask word not 0 on beat %0d", where, htx_beat[i]));
        for (int k = 0; k < 16; k++) begin
          if (host_tx_tkeep[i][k]) htx_frame[i].push_back(host_tx_tdata[i][8 * k +: 8]);
        end
        htx_beat[i]++;
        if (host_tx_tlast[i]) begin
          if (htx_beat[i] < 4) fail($sformatf("%s frame of %0d beats", where, htx_beat[i]));
          dma_release[i].push_back(cycle + longint'(rng.range(dma_delay_min[i], dma_delay_max[i])));
          deliver(i, htx_frame[i], host_tx_tuser[i][6], htx_chan[i], htx_mask[i]);
          htx_frame[i].delete();
          htx_beat[i] = 0;
        end
      end

      while (dma_release[i].size() > 0 && dma_release[i][0] <= cycle) begin
        void'(dma_release[i].pop_front());
        dma_busy[i]--;
      end
      host_crd_valid[i] <= (!host_crd_ready[i] && dma_stray) ||
                           (host_crd_ready[i] && !dma_freeze && dma_posted[i] + dma_busy[i] < dma_buffers[i] &&
                            rng.chance(dma_return_pct[i]));
    end
  end

  // uplink transmit monitors and MAC ready models
  frame_t utx_frame [4];
  bit utx_in_frame [4] = '{default: 0};
  bit utx_waiting [4] = '{default: 0};
  logic [127:0] utx_held_data [4];
  logic [15:0] utx_held_keep [4];
  logic utx_held_last [4];
  int utx_stall_mode [4] = '{default: 0};
  int utx_low [4] = '{default: 0};
  int utx_high [4] = '{default: 0};

  for (genvar i = 0; i < 4; i++) begin : uplink_tx
    always @(posedge clk_core) begin
      string where;
      bit ready;
      where = $sformatf("uplink %0d", i);
      if (utx_waiting[i] && !core_resetting && monitors_on) begin
        if (!upl_tx_tvalid[i]) fail($sformatf("%s tvalid fell before the beat was taken", where));
        if (upl_tx_tdata[i] != utx_held_data[i] || upl_tx_tkeep[i] != utx_held_keep[i] ||
            upl_tx_tlast[i] != utx_held_last[i]) begin
          fail($sformatf("%s beat changed while tready was low", where));
        end
      end
      if (flush_monitors || !monitors_on) begin
        utx_frame[i].delete();
        utx_in_frame[i] = 0;
        utx_waiting[i] = 0;
      end else begin
        if (utx_in_frame[i] && !upl_tx_tvalid[i] && !core_resetting) begin
          fail($sformatf("%s frame cut: tvalid fell after beat %0d of frame id %0d, tready %0d", where,
                         utx_frame[i].size() / 16, frame_id(utx_frame[i], 1), upl_tx_tready[i]));
        end
        utx_waiting[i] = upl_tx_tvalid[i] && !upl_tx_tready[i];
        utx_held_data[i] = upl_tx_tdata[i];
        utx_held_keep[i] = upl_tx_tkeep[i];
        utx_held_last[i] = upl_tx_tlast[i];
        if (upl_tx_tvalid[i] && upl_tx_tready[i]) begin
          check_keep(where, upl_tx_tkeep[i], upl_tx_tlast[i]);
          for (int k = 0; k < 16; k++) begin
            if (upl_tx_tkeep[i][k]) utx_frame[i].push_back(upl_tx_tdata[i][8 * k +: 8]);
          end
          utx_in_frame[i] = !upl_tx_tlast[i];
          if (upl_tx_tlast[i]) begin
            deliver(4 + i, utx_frame[i], upl_tx_tuser[i], '0, '0);
            utx_frame[i].delete();
          end
        end
      end

      // stalls of 16 cycles inside a frame, 16 ready cycles between them
      ready = 1;
      if (utx_stall_mode[i] != 0) begin
        if (utx_low[i] > 0) begin
          utx_low[i]--;
          ready = 0;
          if (utx_low[i] == 0) utx_high[i] = 0;
        end else begin
          utx_high[i]++;
          if (utx_in_frame[i] && utx_high[i] > 16 && rng.chance(40)) begin
            utx_low[i] = 15;
            ready = 0;
          end else if (!utx_in_frame[i] && utx_high[i] > 16 && rng.chance(3)) begin
            utx_low[i] = rng.range(1, 40);
            ready = 0;
          end
        end
      end
      upl_tx_tready[i] <= ready;
    end
  end

  // outputs stay quiet while the core is in reset and sweeping
  always @(posedge clk_core) begin
    if (quiet_from >= 0 && cycle >= quiet_from && cycle < quiet_until) begin
      for (int i = 0; i < 4; i++) begin
        if (host_tx_tvalid[i]) fail($sformatf("host lane %0d tvalid during core reset or sweep", i));
        if (upl_tx_tvalid[i]) fail($sformatf("uplink %0d tvalid during core reset or sweep", i));
        if (host_rx_tready[i]) fail($sformatf("host lane %0d tready during core reset or sweep", i));
        if (host_crd_ready[i]) fail($sformatf("host lane %0d crd_ready during core reset or sweep", i));
      end
    end
  end

  // register port
  bit reg_busy = 0;
  int reg_ticket = 0;
  int reg_serving = 0;
  bit reg_ack_before = 0;
  bit noise_on = 0;

  // background key load on pipe W
  bit load_on = 0;
  int load_svid [4] = '{default: 0};
  bit [47:0] load_targets [4][$];

  always @(negedge clk_reg) begin
    reg_req <= reg_req_next;
    reg_we <= reg_we_next;
    reg_addr <= reg_addr_next;
    reg_wdata <= reg_wdata_next;
  end

  always @(posedge clk_reg) begin
    if (monitors_on && reg_ack && !reg_req) fail("reg_ack without a request");
    if (monitors_on && reg_ack && reg_ack_before) fail("reg_ack longer than one cycle");
    reg_ack_before <= reg_ack;
  end

  localparam int SLICE_COUNTERS [14] = '{RX_FRAMES, RX_NOTAG, RX_UNMAPPED, RX_OVERFLOW, RX_ERRDROP, RX_RUNT,
                                         RX_FILTERED, HRX_FRAMES, HRX_BADCHAN, HRX_ERRDROP, HRX_OVERSIZE,
                                         HRX_FILTERED, UTX_FRAMES, HTX_FRAMES};
  localparam string COUNTER_NAMES [14] = '{"RX_FRAMES", "RX_NOTAG", "RX_UNMAPPED", "RX_OVERFLOW", "RX_ERRDROP",
                                           "RX_RUNT", "RX_FILTERED", "HRX_FRAMES", "HRX_BADCHAN", "HRX_ERRDROP",
                                           "HRX_OVERSIZE", "HRX_FILTERED", "UTX_FRAMES", "HTX_FRAMES"};

  // The sequences are class methods because Verilator inlines a module task at every call, and
  // the bench then takes many minutes to compile.
  class sdmx_bench;

    task wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    task reg_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                    output bit done, input int limit = REG_LIMIT);
      int waited;
      int since_reset;
      int ticket;
      ticket = reg_ticket++;
      while (reg_busy || ticket != reg_serving) @(posedge clk_reg);
      reg_busy = 1;
      @(posedge clk_reg);
      reg_req_next = 1'b1;
      reg_we_next = we;
      reg_addr_next = addr;
      reg_wdata_next = wdata;
      done = 0;
      rdata = '0;
      waited = 0;
      since_reset = -1;
      forever begin
        @(posedge clk_reg);
        if (reg_ack) begin
          rdata = reg_rdata;
          done = 1;
          break;
        end
        if (since_reset >= 0) since_reset++;
        else if (!rst_reg_n || !rst_core_n) since_reset = 0;
        if (since_reset >= REG_GRACE) break;
        waited++;
        if (waited > limit && since_reset < 0) begin
          fail($sformatf("register %s of %03x not acknowledged in %0d clk_reg cycles", we ? "write" : "read", addr,
                         limit));
        end
      end
      reg_req_next = 1'b0;
      reg_busy = 0;
      reg_serving++;
    endtask

    task reg_write(bit [11:0] addr, bit [31:0] data, int limit = REG_LIMIT);
      bit [31:0] unused;
      bit done;
      reg_access(1'b1, addr, data, unused, done, limit);
      if (!done) fail($sformatf("register write of %03x lost without a reset", addr));
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data, input int limit = REG_LIMIT);
      bit done;
      reg_access(1'b0, addr, '0, data, done, limit);
      if (!done) fail($sformatf("register read of %03x lost without a reset", addr));
    endtask

    task reg_expect(bit [11:0] addr, bit [31:0] value, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== value) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, data, value));
    endtask

    function bit [11:0] slice_reg(int slice, int offset);
      return slice < 0 ? SLICE_ALL + 12'(offset) : 12'h400 + 12'(slice * 'h100 + offset);
    endfunction

    // table access
    task table_write(int slice, int table_sel, int index, bit [31:0] data, int limit = REG_LIMIT);
      reg_write(slice_reg(slice, 'h09), index, limit);
      reg_write(slice_reg(slice, 'h0A), data, limit);
      reg_write(slice_reg(slice, 'h08), 32'h10 | table_sel, limit);
      for (int s = 0; s < 4; s++) begin
        if (slice < 0 || slice == s) model.table_write(s, table_sel, index, data);
      end
    endtask

    task table_read(int slice, int table_sel, int index, output bit [31:0] data, input int limit = REG_LIMIT);
      reg_write(slice_reg(slice, 'h09), index, limit);
      reg_write(slice_reg(slice, 'h08), table_sel, limit);
      reg_read(slice_reg(slice, 'h0B), data, limit);
    endtask

    task table_check(int slice, int table_sel, int index, string what);
      bit [31:0] data;
      bit [31:0] want;
      table_read(slice, table_sel, index, data);
      want = model.table_read(slice, table_sel, index);
      if (data !== want) begin
        fail($sformatf("%s: slice %0d table %0d entry %0d reads %08x, expected %08x", what, slice, table_sel, index,
                       data, want));
      end
    endtask

    function int lk_index(int way, int word, int half);
      return way * 512 + word * 2 + half;
    endfunction

    task lk_write(int way, int word, int half, bit [63:0] value);
      reg_write(LK_BASE + 'h09, lk_index(way, word, half));
      reg_write(LK_BASE + 'h0A, value[31:0]);
      reg_write(LK_BASE + 'h0B, {value[63:48], value[47:32]});
      reg_write(LK_BASE + 'h08, 32'h1);
      model.lk_table[way][word][half] = value;
    endtask

    task lk_read(int copy, int way, int word, int half, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      reg_write(LK_BASE + 'h09, lk_index(way, word, half));
      reg_write(LK_BASE + 'h08, copy << 1);
      reg_read(LK_BASE + 'h0C, low);
      reg_read(LK_BASE + 'h0D, high);
      value = {high, low};
    endtask

    // Dynamic and hit compare equal, because a learn that posts no notice refreshes the hit bit
    // unseen. Fields of an invalid entry are not compared.
    task lk_check(int way, int word, int half, string what);
      bit [63:0] copy_w;
      bit [63:0] copy_e;
      bit [63:0] want;
      lk_read(0, way, word, half, copy_w);
      lk_read(1, way, word, half, copy_e);
      want = model.lk_table[way][word][half];
      if (copy_w !== copy_e) fail($sformatf("%s: lookup copies differ at way %0d word %0d half %0d: W %016x E %016x",
                                            what, way, word, half, copy_w, copy_e));
      if (want[63:62] == ST_HIT) want[63:62] = ST_DYNAMIC;
      if (copy_w[63:62] == ST_HIT) copy_w[63:62] = ST_DYNAMIC;
      if (want[63:62] == ST_INVALID) want = '0;
      if (copy_w[63:62] == ST_INVALID) copy_w = '0;
      if (copy_w !== want) fail($sformatf("%s: lookup way %0d word %0d half %0d reads %016x, expected %016x",
                                          what, way, word, half, copy_w, want));
    endtask

    task lk_check_key(bit [5:0] chan, bit [47:0] mac, string what);
      bit [7:0] word;
      word = sdmx_model::hash(chan, mac);
      for (int w = 0; w < 4; w++) begin
        for (int h = 0; h < 2; h++) lk_check(w, word, h, what);
      end
    endtask

    // static or dynamic entry placed where a learn of the key would go
    task lk_place(bit [5:0] chan, bit [47:0] mac, bit [7:0] dest, bit [1:0] state);
      int way;
      int half;
      bit [7:0] word;
      word = sdmx_model::hash(chan, mac);
      if (!model.find(chan, mac, way, half)) begin
        way = -1;
        for (int w = 0; w < 4 && way < 0; w++) begin
          for (int h = 0; h < 2 && way < 0; h++) begin
            if (model.lk_table[w][word][h][63:62] == ST_INVALID) begin
              way = w;
              half = h;
            end
          end
        end
        if (way < 0) fail("no free lookup candidate for a placed entry");
      end
      lk_write(way, word, half, sdmx_model::entry(state, chan, dest, mac));
    endtask

    // channel setup, written alike to every slice
    function bit [31:0] channel_entry(int chan, bit veb, int home, int uplink, int svid, bit learn);
      return {9'd0, learn, 1'b0, 3'(chan % 8), 12'(svid), 2'(uplink), 2'(home), veb, 1'b1};
    endfunction

    task set_channel(int chan, bit veb, int home, int uplink, int svid, bit learn, bit [127:0] members);
      table_write(-1, TBL_CHAN, chan, channel_entry(chan, veb, home, uplink, svid, learn));
      table_write(-1, TBL_SVID, svid, {25'd0, 1'b1, 6'(chan)});
      for (int k = 0; k < 4; k++) table_write(-1, TBL_VPORT, chan * 4 + k, members[32 * k +: 32]);
    endtask

    function bit [15:0] chan_tci(int chan);
      bit [31:0] value;
      value = model.chan_tbl[0][chan];
      return {value[20:18], value[21], value[17:6]};
    endfunction

    // notices
    task pop_notice(output bit valid, output int kind, output bit [5:0] chan, output bit [7:0] dest,
                    output bit [47:0] mac);
      bit [31:0] head;
      bit [31:0] high;
      bit [31:0] low;
      reg_read(12'h010, head);
      valid = head[31];
      kind = head[25:24];
      chan = head[21:16];
      dest = head[7:0];
      mac = '0;
      if (!valid) return;
      reg_read(12'h011, high);
      reg_read(12'h012, low);
      mac = {high[15:0], low};
    endtask

    function void check_notice(int kind, bit [5:0] chan, bit [7:0] dest, bit [47:0] mac);
      int way;
      int half;
      int result;
      string what;
      what = $sformatf("notice type %0d channel %0d dest %02x MAC %012x", kind, chan, dest, mac);
      notices_read++;
      if (kind == NOTICE_AGED) begin
        if (!model.find(chan, mac, way, half)) fail({what, ": aged entry not in the table"});
        if (model.lk_table[way][sdmx_model::hash(chan, mac)][half][63:62] == ST_STATIC) begin
          fail({what, ": static entry aged"});
        end
        model.lk_table[way][sdmx_model::hash(chan, mac)][half] = '0;
        return;
      end
      if (kind != NOTICE_LEARNED && kind != NOTICE_MOVED) fail({what, ": unknown type"});
      if (!learn_hints.exists({2'b00, chan, dest, mac})) fail({what, ": no frame asked for this learn"});
      result = model.learn(chan, mac, dest, way, half);
      if (result != kind) fail($sformatf("%s: the table predicts %0d (read twice or skipped)", what, result));
    endfunction

    task drain_notices(int limit = 64);
      bit valid;
      int kind;
      bit [5:0] chan;
      bit [7:0] dest;
      bit [47:0] mac;
      for (int n = 0; n < limit; n++) begin
        pop_notice(valid, kind, chan, dest, mac);
        if (!valid) return;
        check_notice(kind, chan, dest, mac);
      end
    endtask

    task wait_notice(bit [5:0] chan, bit [47:0] mac, string what, int tries = 40);
      bit valid;
      int kind;
      bit [5:0] nchan;
      bit [7:0] dest;
      bit [47:0] nmac;
      for (int n = 0; n < tries; n++) begin
        pop_notice(valid, kind, nchan, dest, nmac);
        if (valid) begin
          check_notice(kind, nchan, dest, nmac);
          if (nchan == chan && nmac == mac) return;
        end else begin
          wait_cycles(20);
        end
      end
      fail({what, ": no notice for the learn"});
    endtask

    // resets
    task drop_traffic();
      for (int i = 0; i < 4; i++) begin
        upl_queue[i].delete();
        host_queue[i].delete();
        host_abort[i] = 1;
      end
    endtask

    function void core_flush();
      flush_monitors = 1;
      clear_expectations();
      model.sweep();
      learn_hints.delete();
    endfunction

    // reset pulse, then init_done after a core reset
    task apply_reset(bit core, bit regs, real length_ns, bit wait_init = 1);
      realtime start;
      if (core) begin
        expect_traffic = 0;
        drop_traffic();
        core_reset_value = 1'b0;
        core_resetting = 1;
      end
      if (regs) reg_reset_value = 1'b0;
      -> reset_change;
      start = $realtime;
      quiet_from = core ? cycle + QUIET_AFTER : -1;
      quiet_until = core ? 64'h7FFF_FFFF_FFFF : -1;
      if (core) begin
        wait_cycles(QUIET_AFTER);
        core_flush();
        @(posedge clk_core);
        flush_monitors = 0;
        core_resetting = 0;
      end
      #(start + length_ns - $realtime);
      if (core) core_reset_value = 1'b1;
      if (regs) reg_reset_value = 1'b1;
      -> reset_change;
      monitors_on = 1;
      if (core) begin
        quiet_until = cycle + SWEEP_MIN;
        core_release = cycle;
      end
      if (core && wait_init) wait_init_done();
    endtask

    task wait_init_done();
      bit [31:0] status;
      forever begin
        reg_read(12'h001, status, 400);
        if (status[0]) break;
        if (cycle - core_release > SWEEP_MAX + 200) fail("STATUS.init_done not set after the sweep");
      end
      if (cycle - core_release < SWEEP_MIN) fail("STATUS.init_done set before a full sweep");
      expect_traffic = 1;
    endtask

    task start_run();
      wait_cycles(3);
      #0.3;
      apply_reset(1, 1, RESET_NS + 3.7);
      reg_expect(12'h000, 32'h5D4D0001, "ID");
      reg_expect(LK_BASE, 32'h4C4B0001, "LK_ID");
    endtask

    // traffic helpers
    function uplink_item uplink_frame(int svid, bit [47:0] da, bit [47:0] sa, int length, int gap,
                                      bit err = 0);
      uplink_item item;
      item = new;
      item.id = id_next++;
      item.data = make_frame(da, sa, 1, {3'(rng.range(0, 7)), 1'b0, 12'(svid)}, length, item.id, rng);
      item.gap = gap;
      item.err = err;
      return item;
    endfunction

    function host_item host_frame(int chan, int vport, bit [47:0] da, int length, int gap, bit err = 0);
      host_item item;
      item = new;
      item.id = id_next++;
      item.data = make_frame(da, host_mac(chan, vport), 0, '0, length, item.id, rng);
      item.chan = chan;
      item.vport = vport;
      item.gap = gap;
      item.err = err;
      return item;
    endfunction

    function bit traffic_idle();
      for (int i = 0; i < 4; i++) begin
        if (upl_queue[i].size() > 0 || upl_current[i] != null) return 0;
        if (host_queue[i].size() > 0 || host_current[i] != null) return 0;
      end
      return 1;
    endfunction

    task drain(int limit = 6000);
      longint start;
      start = cycle;
      while (!traffic_idle()) begin
        wait_cycles(16);
        if (cycle - start > 20000) fail("traffic never left the drivers");
      end
      start = cycle;
      while (mandatory_left() > 0) begin
        wait_cycles(16);
        if (cycle - start > limit) begin
          foreach (pending[key]) begin
            if (!pending[key].may_lack_credit && !pending[key].may_errdrop && !pending[key].may_overflow) begin
              show_counters(pending[key].slice);
              fail($sformatf("frame id %0d from source %0d never reached output %0d (%0d frames missing)",
                             pending[key].id, pending[key].source, pending[key].copy.out, mandatory_left()));
            end
          end
        end
      end
      wait_cycles(400);
    endtask

    task show_counters(int slice);
      bit [31:0] data;
      string line;
      line = $sformatf("slice %0d counters:", slice);
      for (int k = 0; k < 14; k++) begin
        reg_read(slice_reg(slice, SLICE_COUNTERS[k]), data);
        line = {line, $sformatf(" %s %0d", COUNTER_NAMES[k], data)};
      end
      for (int i = 0; i < 4; i++) begin
        reg_read(12'h020 + 12'(i), data);
        line = {line, $sformatf(" HOST_NOCREDIT[%0d] %0d", i, data)};
      end
      $display("%s", line);
    endtask

    // counters against the model, after a drain
    task check_range(bit [11:0] addr, longint low, longint high, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (longint'(data) < low || longint'(data) > high) begin
        if (low == high) fail($sformatf("%s reads %0d, expected %0d", what, data, low));
        else fail($sformatf("%s reads %0d, expected %0d to %0d", what, data, low, high));
      end
    endtask

    task check_counters();
      bit [31:0] learns;
      bit [31:0] moves;
      bit [31:0] aged;
      bit [31:0] drops;
      foreach (pending[key]) begin
        if (pending[key].may_lack_credit) nocredit[pending[key].copy.out]++;
        else if (pending[key].may_errdrop) count(pending[key].slice, RX_ERRDROP, 1, 1);
        else if (pending[key].may_overflow) count(pending[key].slice, RX_OVERFLOW, 1, 1);
        else fail($sformatf("frame id %0d missing on output %0d", pending[key].id, pending[key].copy.out));
      end
      pending.delete();

      // credits settle before HOST_CREDITS is read
      for (int n = 0; n < 400; n++) begin
        bit settled;
        settled = 1;
        for (int i = 0; i < 4; i++) begin
          if (host_crd_ready[i] && dma_posted[i] + dma_busy[i] < dma_buffers[i]) settled = 0;
        end
        if (settled) break;
        wait_cycles(4);
      end
      dma_freeze = 1;
      wait_cycles(4);
      for (int s = 0; s < 4; s++) begin
        count_low[s][UTX_FRAMES] = delivered_out[4 + s];
        count_high[s][UTX_FRAMES] = delivered_out[4 + s];
        count_low[s][HTX_FRAMES] = delivered_out[s];
        count_high[s][HTX_FRAMES] = delivered_out[s];
        for (int k = 0; k < 14; k++) begin
          check_range(slice_reg(s, SLICE_COUNTERS[k]), count_low[s][SLICE_COUNTERS[k]],
                      count_high[s][SLICE_COUNTERS[k]], $sformatf("slice %0d %s", s, COUNTER_NAMES[k]));
        end
        check_range(12'h020 + 12'(s), nocredit[s], nocredit[s], $sformatf("HOST_NOCREDIT[%0d]", s));
        check_range(12'h024 + 12'(s), dma_posted[s], dma_posted[s], $sformatf("HOST_CREDITS[%0d]", s));
      end
      check_range(LK_BASE + 'h12, keys_low, keys_high, "LK_KEYS");
      if (!learn_storm) check_range(LK_BASE + 'h10, 0, 0, "LK_LEARN_DROPS");
      if (!learn_storm) check_range(LK_BASE + 'h11, table_full, table_full, "LK_TABLE_FULL");
      if (hits_known) check_range(LK_BASE + 'h13, hits_low, hits_high, "LK_HITS");
      if (notices_exact) begin
        drain_notices();
        reg_read(LK_BASE + 'h14, learns);
        reg_read(LK_BASE + 'h15, moves);
        reg_read(LK_BASE + 'h16, aged);
        reg_read(12'h013, drops);
        if (learns + moves + aged != notices_read + drops) begin
          fail($sformatf("LK_LEARNS %0d + LK_MOVES %0d + LK_AGED %0d differ from %0d notices read + %0d dropped",
                         learns, moves, aged, notices_read, drops));
        end
      end
      dma_freeze = 0;
    endtask

    task pass();
      if (failed) return;
      $display("run %s ended after %0d cycles of clk_core", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // 100GbE pacing, (bytes + 20) x 0.08 ns a frame with preamble and gap
    function real wire_cycles(int bytes);
      return real'(bytes + 20) * 0.08;
    endfunction

    function int paced_gap(int n, real spacing, int beats);
      int gap;
      gap = int'($floor(real'(n + 1) * spacing)) - int'($floor(real'(n) * spacing)) - beats;
      return gap < 0 ? 0 : gap;
    endfunction

    function int beats_of(int bytes);
      return (bytes + 15) / 16;
    endfunction

    function bit [127:0] random_members(int count);
      bit [127:0] members;
      members = '0;
      for (int n = 0; n < count; n++) begin
        int index;
        index = n < 4 ? 32 * n + rng.range(0, 31) : rng.range(0, 127);
        members = members | (128'(1) << index);
      end
      return members;
    endfunction

    // a unicast MAC that no entry holds
    function bit [47:0] unknown_mac();
      return {8'h02, 8'hEE, rng.next()};
    endfunction

    function bit [47:0] mac_for_word(bit [5:0] chan, bit [7:0] word);
      bit [47:0] mac;
      mac = {8'h02, 8'h5A, rng.next()};
      mac[7:0] = 8'h00;
      mac[7:0] = sdmx_model::hash(chan, mac) ^ word;
      return mac;
    endfunction

    function void set_source(host_item item, bit [47:0] mac);
      for (int k = 0; k < 6; k++) item.data[6 + k] = mac[47 - 8 * k -: 8];
    endfunction

    task hold_traffic(bit hold);
      for (int i = 0; i < 4; i++) begin
        upl_hold[i] = hold;
        host_hold[i] = hold;
      end
    endtask

    task finish_run();
      drain();
      check_counters();
    endtask

    task send_uplink(int lane, uplink_item item);
      upl_queue[lane].push_back(item);
    endtask

    task send_host(int lane, host_item item);
      host_queue[lane].push_back(item);
    endtask

    // one VEPA channel a lane, uplink i to lane i and host i to uplink i
    task lane_channels(int base_chan, int base_svid, int count = 4);
      for (int i = 0; i < 4; i++) set_channel(base_chan + i, 0, i, i, base_svid + i, 0, random_members(count));
    endtask

    task lane_traffic(int base_chan, int base_svid, int frames, real spacing, int min_bytes,
                      int max_bytes);
      for (int i = 0; i < 4; i++) begin
        real next;
        next = 0.0;
        for (int n = 0; n < frames; n++) begin
          int bytes;
          int gap;
          bytes = rng.range(min_bytes, max_bytes);
          gap = int'(wire_cycles(bytes) * spacing) - beats_of(bytes - 4);
          send_uplink(i, uplink_frame(base_svid + i, unknown_mac(), net_mac(base_chan + i, n), bytes,
                                      gap < 0 ? 0 : gap));
          bytes = rng.range(min_bytes, max_bytes) - 4;
          gap = int'(wire_cycles(bytes + 4) * spacing) - beats_of(bytes);
          send_host(i, host_frame(base_chan + i, rng.range(0, 127), unknown_mac(), bytes, gap < 0 ? 0 : gap));
        end
      end
    endtask

    // background register traffic

    task reg_noise();
      bit [31:0] data;
      bit done;
      while (noise_on) begin
        if (!rst_reg_n || !rst_core_n) begin
          @(posedge clk_reg);
          continue;
        end
        case (rng.range(0, 3))
          0: begin
            reg_access(1'b0, 12'h000, '0, data, done);
            if (done && data != 32'h5D4D0001) fail($sformatf("ID reads %08x during register traffic", data));
          end
          1: reg_access(1'b0, slice_reg(rng.range(0, 3), RX_FRAMES), '0, data, done);
          2: reg_access(1'b1, 12'h002, rng.next(), data, done);
          default: reg_access(1'b0, LK_BASE + 'h12, '0, data, done);
        endcase
      end
    endtask

    // VEPA unicast at line rate on lanes 0 and 2, from and mostly to entries that hit
    task key_load();
      int sent [4] = '{default: 0};
      while (load_on) begin
        for (int i = 0; i < 4; i += 2) begin
          if (upl_queue[i].size() < 2) begin
            bit [47:0] da;
            da = sent[i] % 3 == 2 ? unknown_mac() : load_targets[i][sent[i] % load_targets[i].size()];
            send_uplink(i, uplink_frame(load_svid[i], da, load_targets[i][(5 * sent[i] + 3) % load_targets[i].size()],
                                        64, paced_gap(sent[i], wire_cycles(64), 4)));
            sent[i]++;
          end
        end
        wait_cycles(4);
      end
    endtask

    function bit dynamic_left();
      foreach (model.lk_table[w, k, h]) begin
        if (model.lk_table[w][k][h][63:62] == ST_DYNAMIC || model.lk_table[w][k][h][63:62] == ST_HIT) return 1;
      end
      return 0;
    endfunction

    task wait_host_idle(int lane);
      while (host_queue[lane].size() > 0 || host_current[lane] != null) wait_cycles(8);
    endtask

    task first_access_checks(string what);
      bit [31:0] pattern;
      reg_expect(12'h000, 32'h5D4D0001, {what, ": first access"});
      pattern = rng.next();
      reg_write(12'h002, pattern);
      reg_expect(12'h002, pattern, {what, ": SCRATCH"});
    endtask

    // line rate on all eight streams
    task run_workload();
      int frames;
      real spacing;
      longint start;
      real least;
      frames = 900;
      spacing = wire_cycles(64);
      lane_channels(0, 'h100, 8);
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < frames; n++) begin
          send_uplink(i, uplink_frame('h100 + i, unknown_mac(), net_mac(i, n), 64, paced_gap(n, spacing, 4)));
          send_host(i, host_frame(i, n % 128, unknown_mac(), 60, paced_gap(n, spacing, 4)));
        end
      end
      foreach (delivered_source[s]) delivered_source[s] = 0;
      start = cycle;
      wait_cycles(int'(real'(frames) * spacing) + 300);
      least = 100.0;
      for (int s = 0; s < 8; s++) begin
        real pct;
        pct = 100.0 * real'(delivered_source[s]) / real'(frames);
        if (pct < least) least = pct;
      end
      $display("FIGURE line_rate_pct %0.1f", least);
      finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (least < 100.0) fail($sformatf("line rate %0.1f%% below 100%%", least));
    endtask

    // frame sizes from 64 to 1518 bytes at line rate
    task run_sweep();
      int sizes [$] = '{64, 65, 68, 69, 79, 80, 96, 127, 128, 129, 200, 255, 256, 257, 511, 512, 513, 1000, 1024,
                        1025, 1499, 1500, 1517, 1518};
      for (int i = 0; i < 4; i++) begin
        set_channel(8 + i, 0, (i + 1) % 4, i, 'h180 + i, 0, random_members(6));
        set_channel(12 + i, 0, i, (i + 2) % 4, 'h190 + i, 0, random_members(3));
      end
      hold_traffic(1);
      for (int i = 0; i < 4; i++) begin
        int n;
        n = 0;
        foreach (sizes[k]) begin
          for (int r = 0; r < 4; r++) begin
            real spacing;
            spacing = wire_cycles(sizes[k]);
            send_uplink(i, uplink_frame('h180 + i, unknown_mac(), net_mac(8 + i, n), sizes[k],
                                        paced_gap(n, spacing, beats_of(sizes[k] - 4))));
            send_host(i, host_frame(12 + i, rng.range(0, 127), unknown_mac(), sizes[k] - 4,
                                    paced_gap(n, spacing, beats_of(sizes[k] - 4))));
            n++;
          end
        end
      end
      hold_traffic(0);
      finish_run();

      // host lanes flat out beside line-rate uplinks
      host_turns('h180);
    endtask

    // Host lanes that offer VEB keys as fast as tready allows share what the VEPA uplinks leave of
    // their pipe, and the pipe takes turns between them. Uplink i sends on S-VID uplink_svid + i of
    // a VEPA channel. Host frames leave on an uplink or are filtered, so that no hairpin frame
    // meets uplink frames at a host lane.
    task host_turns(int uplink_svid);
      int uplink_frames = 160;
      int host_frames = 200;
      int vport [4];
      bit [47:0] upward [4];
      bit [47:0] own [4];
      int behind [2] = '{-1, -1};
      longint start;

      for (int i = 0; i < 4; i++) begin
        vport[i] = rng.range(0, 127);
        upward[i] = net_mac(60 + i, 1);
        own[i] = host_mac(60 + i, vport[i]);
        set_channel(60 + i, 1, i, (i + 1) % 4, 'h3C0 + i, 0, random_members(4));
        lk_place(60 + i, upward[i], DEST_UPLINK, ST_STATIC);
        lk_place(60 + i, own[i], 8'(vport[i]), ST_STATIC);
      end

      hold_traffic(1);
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < uplink_frames; n++) begin
          send_uplink(i, uplink_frame(uplink_svid + i, unknown_mac(), unknown_mac(), 64,
                                      paced_gap(n, wire_cycles(64), 4)));
        end
        for (int n = 0; n < host_frames; n++) begin
          send_host(i, host_frame(60 + i, vport[i], n % 4 == 0 ? upward[i] : own[i], 42, 0));
        end
      end
      foreach (host_taken[i]) host_taken[i] = 0;
      hold_traffic(0);

      // slower lane of each pipe when the other is done
      start = cycle;
      while (behind[0] < 0 || behind[1] < 0) begin
        wait_cycles(1);
        for (int p = 0; p < 2; p++) begin
          if (behind[p] < 0 && (host_taken[p] == host_frames || host_taken[p + 2] == host_frames)) begin
            behind[p] = host_taken[p] < host_taken[p + 2] ? host_taken[p] : host_taken[p + 2];
          end
        end
        if (cycle - start > 10000) fail("host lanes still sending after 10,000 cycles");
      end
      for (int p = 0; p < 2; p++) begin
        if (behind[p] < host_frames * 7 / 8) begin
          fail($sformatf("host lanes %0d and %0d share a pipe; one had taken %0d frames when the other had all %0d", p,
                         p + 2, behind[p], host_frames));
        end
      end
      finish_run();
    endtask

    // learns through pipe E while keys keep pipe W busy
    task learn_under_load();
      bit [47:0] moving [2];
      bit [47:0] filled [$];
      bit [5:0] filled_chan [$];
      bit [47:0] stale;
      bit [31:0] moves_before;
      bit [31:0] moves_after;
      bit [63:0] value;
      host_item hitem;
      int way;
      int half;
      set_channel(10, 0, 0, 0, 'h20A, 0, random_members(4) | {8'hFF, 112'd0, 8'hFF});
      set_channel(11, 0, 2, 2, 'h20B, 0, random_members(4) | {8'hFF, 112'd0, 8'hFF});
      set_channel(12, 1, 1, 1, 'h20C, 1, random_members(6));
      set_channel(13, 1, 3, 3, 'h20D, 1, random_members(6));
      set_channel(14, 1, 2, 2, 'h20E, 1, random_members(4));

      // uplink learns on lane 2
      for (int k = 0; k < 8; k++) send_uplink(2, uplink_frame('h20E, BROADCAST, net_mac(14, k), 64, 12));
      for (int k = 0; k < 8; k++) wait_notice(14, net_mac(14, k), "uplink learn on lane 2");

      // every candidate of two words in each load channel, with high and low vports
      for (int i = 0; i < 4; i += 2) begin
        bit [5:0] chan;
        chan = 6'(10 + i / 2);
        load_svid[i] = 'h20A + i / 2;
        load_targets[i].delete();
        for (int n = 0; n < 2; n++) begin
          bit [7:0] word;
          word = 8'hC0 + 8'(4 * i + n);
          for (int k = 0; k < 8; k++) begin
            bit [47:0] mac;
            mac = mac_for_word(chan, word);
            lk_write(k / 2, word, k % 2, sdmx_model::entry(ST_STATIC, chan, n == 0 ? 8'h7F ^ 8'(k) : 8'(k), mac));
            load_targets[i].push_back(mac);
          end
        end
      end
      load_on = 1;
      fork
        key_load();
      join_none
      wait_cycles(200);

      // learns whose first free candidate is way 2 half 0, beside a static entry in half 1
      for (int n = 0; n < 3; n++) begin
        bit [5:0] chan;
        bit [7:0] word;
        bit [47:0] fresh;
        chan = n < 2 ? 6'd12 : 6'd13;
        word = 8'hD0 + 8'(n);
        for (int k = 0; k < 6; k++) begin
          if (k != 4) lk_write(k / 2, word, k % 2, sdmx_model::entry(ST_STATIC, chan, 8'(k), mac_for_word(chan, word)));
        end
        fresh = mac_for_word(chan, word);
        hitem = host_frame(chan, 20 + n, BROADCAST, 64, 0);
        set_source(hitem, fresh);
        send_host(chan == 12 ? 1 : 3, hitem);
        wait_notice(chan, fresh, "learn beside a static entry");
        filled.push_back(fresh);
        filled_chan.push_back(chan);
      end

      // Moves between two vports on lanes 1 and 3, in batches of 14 notices that the FIFO holds.
      // The first frame of a batch repeats the last vport, so it only refreshes the entry.
      moving[0] = net_mac(12, 700);
      moving[1] = net_mac(13, 700);
      reg_read(LK_BASE + 'h15, moves_before);
      for (int batch = 0; batch < 4; batch++) begin
        for (int n = 0; n < 7; n++) begin
          for (int k = 0; k < 2; k++) begin
            hitem = host_frame(12 + k, 30 + n % 2, BROADCAST, 64, 30);
            set_source(hitem, moving[k]);
            send_host(1 + 2 * k, hitem);
          end
        end
        wait_host_idle(1);
        wait_host_idle(3);
        wait_cycles(200);
        drain_notices();
      end
      reg_read(LK_BASE + 'h15, moves_after);
      if (moves_after - moves_before != 48) fail($sformatf("LK_MOVES rose by %0d over 48 moves", moves_after - moves_before));

      // placed dynamic entries move and refresh like learned ones
      stale = net_mac(12, 800);
      lk_place(12, stale, 8'd40, ST_DYNAMIC);
      hitem = host_frame(12, 41, BROADCAST, 64, 0);
      set_source(hitem, stale);
      send_host(1, hitem);
      wait_notice(12, stale, "move of a placed dynamic entry");
      stale = net_mac(13, 800);
      lk_place(13, stale, 8'd42, ST_DYNAMIC);
      hitem = host_frame(13, 42, BROADCAST, 64, 0);
      set_source(hitem, stale);
      send_host(3, hitem);
      wait_host_idle(3);
      wait_cycles(300);
      void'(model.find(13, stale, way, half));
      for (int copy = 0; copy < 2; copy++) begin
        lk_read(copy, way, sdmx_model::hash(13, stale), half, value);
        if (value[63:62] != ST_HIT) fail($sformatf("refreshed dynamic entry has state %0d in copy %0d", value[63:62], copy));
      end
      void'(model.learn(13, stale, 8'd42, way, half));

      load_on = 0;
      drain(3000);
      foreach (filled[k]) lk_check_key(filled_chan[k], filled[k], "learn beside a static entry");
      lk_check_key(12, moving[0], "entry moved on lane 1");
      lk_check_key(13, moving[1], "entry moved on lane 3");
      for (int i = 0; i < 4; i += 2) begin
        for (int n = 0; n < 2; n++) begin
          for (int k = 0; k < 8; k++) lk_check(k / 2, 8'hC0 + 8'(4 * i + n), k % 2, "static entry under load");
        end
      end
    endtask

    // learning toward the uplink and VEPA source removal
    task run_learn();
      longint start;
      bit [31:0] aged_before;
      bit [31:0] aged_after;
      bit [47:0] fixed;
      bit [47:0] twin;
      bit [47:0] router;
      bit [47:0] sender;
      bit [47:0] other;
      bit [127:0] members;
      uplink_item item;
      host_item hitem;
      router = net_mac(8, 1);
      members = random_members(10);
      members[3] = 1'b1;
      members[7] = 1'b1;
      set_channel(8, 1, 0, 0, 'h208, 1, members);
      members = random_members(10);
      members[5] = 1'b1;
      set_channel(9, 0, 1, 1, 'h209, 1, members);

      // veb router MAC learned against the uplink
      send_uplink(0, uplink_frame('h208, BROADCAST, router, 64, 0));
      wait_notice(8, router, "router learned from the uplink");
      reg_expect(12'h010, 32'd0, "NOTICE_POP with the FIFO empty");
      reg_expect(12'h011, {16'd0, router[47:32]}, "NOTICE_MAC_HI kept over an empty pop");
      reg_expect(12'h012, router[31:0], "NOTICE_MAC_LO kept over an empty pop");
      send_host(0, host_frame(8, 3, router, 64, 0));
      wait_notice(8, host_mac(8, 3), "vport 3 learned");
      send_host(0, host_frame(8, 7, router, 100, 0));
      wait_notice(8, host_mac(8, 7), "vport 7 learned");
      send_host(0, host_frame(8, 7, host_mac(8, 3), 80, 0));
      send_host(0, host_frame(8, 3, host_mac(8, 3), 80, 0));
      send_uplink(0, uplink_frame('h208, host_mac(8, 3), net_mac(8, 2), 90, 0));
      wait_notice(8, net_mac(8, 2), "second network MAC learned");
      send_uplink(0, uplink_frame('h208, router, net_mac(8, 2), 90, 0));
      send_uplink(0, uplink_frame('h208, unknown_mac(), net_mac(8, 2), 70, 0));
      drain(3000);

      // vepa broadcast from vport 5, reflected by the network
      sender = host_mac(9, 5);
      hitem = host_frame(9, 5, BROADCAST, 60, 0);
      send_host(1, hitem);
      wait_notice(9, sender, "vport 5 learned in the VEPA channel");
      item = new;
      item.id = id_next++;
      item.data = make_frame(BROADCAST, sender, 1, chan_tci(9), 64, item.id, rng);
      send_uplink(1, item);
      send_uplink(1, uplink_frame('h209, BROADCAST, sender, 300, 0));

      // vepa unknown unicast reflected, and unicast to the sender
      send_host(1, host_frame(9, 5, unknown_mac(), 64, 0));
      send_uplink(1, uplink_frame('h209, unknown_mac(), sender, 64, 0));
      send_uplink(1, uplink_frame('h209, unknown_mac(), sender, 200, 0));
      other = net_mac(9, 4);
      send_uplink(1, uplink_frame('h209, sender, other, 64, 0));
      send_uplink(1, uplink_frame('h209, BROADCAST, other, 64, 0));
      drain(3000);

      // both copies hold every learned entry in its first free candidate
      lk_check_key(8, router, "router entry");
      lk_check_key(8, host_mac(8, 3), "vport 3 entry");
      lk_check_key(9, sender, "vport 5 entry");

      // a MAC that appears on another vport moves, a static entry stays
      hitem = host_frame(8, 11, unknown_mac(), 64, 0);
      set_source(hitem, host_mac(8, 3));
      send_host(0, hitem);
      wait_notice(8, host_mac(8, 3), "vport 3 MAC moved to vport 11");
      send_host(0, host_frame(8, 7, host_mac(8, 3), 64, 0));
      fixed = net_mac(8, 77);
      lk_place(8, fixed, 20, ST_STATIC);
      hitem = host_frame(8, 21, unknown_mac(), 64, 0);
      set_source(hitem, fixed);
      send_host(0, hitem);
      send_host(0, host_frame(8, 7, fixed, 64, 0));
      drain(3000);
      lk_check_key(8, host_mac(8, 3), "moved entry");
      lk_check_key(8, fixed, "static entry after a learn");

      hitem = host_frame(8, 12, unknown_mac(), 64, 0);
      twin = mac_for_word(8, sdmx_model::hash(8, router));
      set_source(hitem, twin);
      send_host(0, hitem);
      wait_notice(8, twin, "second entry in the router's word");
      lk_check_key(8, twin, "second entry in the router's word");

      learn_under_load();

      // two aging passes clear every dynamic entry, also those in the last words of later ways
      lk_write(3, 8'hF1, 1, sdmx_model::entry(ST_DYNAMIC, 8, 8'd50, mac_for_word(8, 8'hF1)));
      lk_write(1, 8'h90, 0, sdmx_model::entry(ST_DYNAMIC, 8, 8'd51, mac_for_word(8, 8'h90)));
      lk_write(0, 8'hE6, 1, sdmx_model::entry(ST_DYNAMIC, 8, 8'd52, mac_for_word(8, 8'hE6)));
      reg_write(LK_BASE + 'h04, 32'd4);
      reg_expect(LK_BASE + 'h04, 32'd4, "AGE_PERIOD");
      start = cycle;
      while (dynamic_left() && cycle - start < 2 * 1024 * 8 + 1000) begin
        wait_cycles(500);
        drain_notices();
      end
      if (dynamic_left()) fail("dynamic entries left after two aging passes");
      reg_write(LK_BASE + 'h04, 32'd0);
      lk_check_key(8, router, "router entry aged out");
      lk_check_key(8, twin, "second entry aged out");
      lk_check_key(8, host_mac(8, 7), "vport 7 entry aged out");
      lk_check_key(9, sender, "vport 5 entry aged out");
      lk_check_key(8, fixed, "static entry kept by aging");
      for (int w = 0; w < 4; w++) begin
        for (int h = 0; h < 2; h++) begin
          if (model.lk_table[w][sdmx_model::hash(8, router)][h][63:62] == ST_DYNAMIC ||
              model.lk_table[w][sdmx_model::hash(8, router)][h][63:62] == ST_HIT) begin
            fail("router entry not aged out");
          end
        end
      end
      hits_known = 1;
      finish_run();

      // an AGE_PERIOD of 1 is taken as 8, so a learned entry is gone within two passes of 1,024 visits at 8 cycles each
      send_uplink(0, uplink_frame('h208, BROADCAST, net_mac(8, 90), 64, 0));
      wait_notice(8, net_mac(8, 90), "entry for the fast aging pass");
      reg_read(LK_BASE + 'h16, aged_before);
      reg_write(LK_BASE + 'h04, 32'd1);
      wait_cycles(2 * 1024 * 8 + 100);
      reg_write(LK_BASE + 'h04, 32'd0);
      reg_read(LK_BASE + 'h16, aged_after);
      if (aged_after == aged_before) fail("AGE_PERIOD 1 did not age an entry out within two passes of 1,024 visits at 8 cycles each");

      // uplink keys ahead of host learns in a pipe that cannot serve both
      run_uplink_priority();
    endtask

    // Line-rate uplinks and host lanes sending as fast as tready allows, errored host frames first
    // and good ones after. Only the learn requests of the VEPA host frames use the lookup pipe, and
    // together with the uplink keys they ask for more than a pop a cycle, so the host lanes must
    // wait. An uplink frame that finds no decision slot is neither stored nor counted.
    task run_uplink_priority();
      int uplink_frames = 300;
      int host_frames = 500;
      host_item hitem;

      // Learns outrun the learn queue and fill words of the table, so the drops and table-full
      // count are not predicted.
      learn_storm = 1;
      for (int phase = 0; phase < 2; phase++) begin
        apply_reset(1, 0, RESET_NS);
        // the reset clears LK_LEARNS and NOTICE_DROPS, which the notices read are checked against
        notices_read = 0;
        for (int i = 0; i < 4; i++) begin
          set_channel(40 + i, 0, i, (i + 1) % 4, 700 + i, 1, 128'hFFFF_FFFF);
          table_write(i, TBL_SVID, 600 + i, {25'd0, 1'b1, 6'(40 + i)});
        end

        // first beats 7 cycles apart, host lanes flat out
        hold_traffic(1);
        for (int i = 0; i < 4; i++) begin
          for (int n = 0; n < uplink_frames; n++) begin
            send_uplink(i, uplink_frame(600 + i, unknown_mac(), unknown_mac(), 64, 3));
          end
          for (int n = 0; n < host_frames; n++) begin
            hitem = host_frame(40 + i, rng.range(0, 127), unknown_mac(), 64, 0, phase == 0);
            set_source(hitem, unknown_mac());
            send_host(i, hitem);
          end
        end
        hold_traffic(0);
        finish_run();
        for (int s = 0; s < 4; s++) begin
          check_range(slice_reg(s, RX_FRAMES), uplink_frames, uplink_frames, $sformatf("slice %0d RX_FRAMES", s));
        end
      end
    endtask

    // short hairpin floods to every mask word, errored frames
    task run_flood_err();
      int picks [8] = '{3, 5, 37, 40, 69, 70, 101, 127};
      int sources [4] = '{5, 37, 69, 101};
      int lengths [5] = '{42, 60, 64, 200, 1000};
      bit [127:0] members;
      bit [47:0] target;
      uplink_item item;
      members = '0;
      foreach (picks[k]) members = members | (128'(1) << picks[k]);
      set_channel(12, 1, 2, 3, 'h30C, 0, members);
      set_channel(13, 0, 0, 0, 'h30D, 0, random_members(8));
      target = net_mac(12, 9);
      lk_place(12, target, 70, ST_STATIC);

      // hairpin floods of 42 bytes from a vport in each mask word
      foreach (sources[k]) begin
        int source;
        source = sources[k];
        send_host(2, host_frame(12, source, BROADCAST, 42, 3));
        send_host(2, host_frame(12, source, unknown_mac(), 42, 3));
        send_host(2, host_frame(12, source, target, 42, 3));
        send_host(2, host_frame(12, source, BROADCAST, 59, 3));
        send_host(2, host_frame(12, source, {8'h01, 8'h00, 8'h5E, 24'h000001}, 61, 3));
      end

      // uplink errors in cut-through and before the start
      item = uplink_frame('h30D, unknown_mac(), net_mac(13, 1), 1500, 40, 1);
      item.must_pass_err = 1;
      send_uplink(0, item);
      send_uplink(0, uplink_frame('h30D, unknown_mac(), net_mac(13, 2), 1518, 0));
      item = uplink_frame('h30D, unknown_mac(), net_mac(13, 3), 64, 0, 1);
      item.must_drop_err = 1;
      send_uplink(0, item);
      send_uplink(0, uplink_frame('h30D, unknown_mac(), net_mac(13, 4), 64, 30));
      item = uplink_frame('h30D, BROADCAST, net_mac(13, 5), 700, 0, 1);
      item.must_pass_err = 1;
      send_uplink(0, item);
      send_uplink(0, uplink_frame('h30D, BROADCAST, net_mac(13, 6), 1200, 0));
      item = uplink_frame('h30D, BROADCAST, net_mac(13, 7), 80, 0, 1);
      item.must_drop_err = 1;
      send_uplink(0, item);
      send_uplink(0, uplink_frame('h30D, BROADCAST, net_mac(13, 8), 64, 50));
      for (int n = 0; n < 6; n++) begin
        send_uplink(0, uplink_frame('h30D, unknown_mac(), net_mac(13, 10 + n), 64 + 37 * n, 20, 1));
      end

      // short host frames back to back, so that each pad beat meets the next first beat
      for (int i = 0; i < 4; i++) set_channel(16 + i, 0, i, i, 'h310 + i, 0, random_members(3));
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 12; n++) send_host(i, host_frame(16 + i, n, unknown_mac(), 33 + 3 * n, 0));
      end

      // host errors are always discarded
      foreach (lengths[k]) begin
        send_host(2, host_frame(12, 5, BROADCAST, lengths[k], 2, 1));
        send_host(0, host_frame(13, 9, unknown_mac(), lengths[k], 2, 1));
        send_host(0, host_frame(13, 9, unknown_mac(), 100, 2));
      end
      finish_run();

      // uplink floods above a host lane's rate
      lane_overload();
    endtask

    // Four line-rate uplinks flood one host lane, more than twice what it can take, while software
    // reads the lane's vport map. The lane takes the uplinks' frames in turns, and frames that find
    // no space are dropped and counted.
    task lane_overload();
      int frames = 60;
      int earlier [4];
      int sent [4];
      int least;
      int most;
      for (int i = 0; i < 4; i++) set_channel(56 + i, 1, 0, i, 'h3B0 + i, 0, random_members(6));
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 4; i++) begin
          table_write(-1, TBL_CHAN, 56 + i, channel_entry(56 + i, 1, lane, i, 'h3B0 + i, 0));
        end
        hold_traffic(1);
        for (int i = 0; i < 4; i++) begin
          for (int n = 0; n < frames; n++) begin
            uplink_item item;
            item = uplink_frame('h3B0 + i, BROADCAST, net_mac(56 + i, n), 64, paced_gap(n, wire_cycles(64), 4));
            item.may_overflow = 1;
            send_uplink(i, item);
          end
        end
        foreach (earlier[i]) earlier[i] = delivered_source[i];
        hold_traffic(0);
        while (!traffic_idle()) begin
          table_check(lane, TBL_VPORT, (56 + rng.range(0, 3)) * 4 + rng.range(0, 3),
                      "vport map read at a host lane above its rate");
        end

        // each uplink's share while all four sent
        least = frames;
        most = 0;
        foreach (sent[i]) begin
          sent[i] = delivered_source[i] - earlier[i];
          if (sent[i] < least) least = sent[i];
          if (sent[i] > most) most = sent[i];
        end
        if (least < most / 2) begin
          fail($sformatf("host lane %0d above its rate took %0d, %0d, %0d and %0d frames from uplinks 0 to 3", lane,
                         sent[0], sent[1], sent[2], sent[3]));
        end
        drain();
      end
      check_counters();
    endtask

    // sparse and late credits, then a core reset with credits held
    task run_credits();
      for (int i = 0; i < 4; i++) begin
        set_channel(16 + i, 0, i, i, 'h310 + i, 0, random_members(6));
        set_channel(20 + i, 1, i, (i + 1) % 4, 'h314 + i, 0, random_members(6));
        dma_buffers[i] = 3 + i;
        dma_delay_min[i] = 20;
        dma_delay_max[i] = 300;
        dma_return_pct[i] = 20;
        credit_optional[i] = 1;
      end
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 160; n++) begin
          int bytes;
          bytes = rng.range(64, 400);
          send_uplink(i, uplink_frame('h310 + i, unknown_mac(), net_mac(16 + i, n), bytes, rng.range(0, 40)));
          if (n % 3 == 0) send_host(i, host_frame(20 + i, rng.range(0, 127), BROADCAST, rng.range(42, 300), 20));
        end
      end
      drain(8000);
      check_counters();
      for (int i = 0; i < 4; i++) begin
        if (nocredit[i] == 0) fail($sformatf("host lane %0d never ran out of credits", i));
      end

      // the DMA holds credits when the core is reset
      for (int i = 0; i < 4; i++) begin
        dma_buffers[i] = DMA_BUFFERS;
        dma_delay_min[i] = 1;
        dma_delay_max[i] = 4;
        dma_return_pct[i] = 100;
        credit_optional[i] = 0;
      end
      wait_cycles(400);
      for (int i = 0; i < 4; i++) begin
        if (dma_posted[i] == 0) fail($sformatf("host lane %0d holds no credit before the reset", i));
        dma_returned[i] = 0;
      end
      dma_stray = 1;
      apply_reset(1, 0, RESET_NS + 11.3);
      dma_stray = 0;
      wait_cycles(100);
      for (int i = 0; i < 4; i++) begin
        if (dma_returned[i] != DMA_BUFFERS) begin
          fail($sformatf("host lane %0d took %0d credits after the reset", i, dma_returned[i]));
        end
        check_range(12'h024 + 12'(i), DMA_BUFFERS, DMA_BUFFERS, $sformatf("HOST_CREDITS[%0d] after the reset", i));
      end
      for (int i = 0; i < 4; i++) set_channel(16 + i, 0, i, i, 'h310 + i, 0, random_members(6));
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 40; n++) begin
          send_uplink(i, uplink_frame('h310 + i, unknown_mac(), net_mac(16 + i, n), rng.range(64, 200), 4));
          send_host(i, host_frame(16 + i, rng.range(0, 127), unknown_mac(), rng.range(60, 200), 4));
        end
      end
      finish_run();
    endtask

    // MAC stalls inside frames during VEB floods
    task run_stalls();
      for (int i = 0; i < 4; i++) begin
        set_channel(24 + i, 1, i, i, 'h318 + i, 0, random_members(6));
        set_channel(28 + i, 0, i, (i + 1) % 4, 'h31C + i, 0, random_members(6));
        utx_stall_mode[i] = 1;
      end
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 120; n++) begin
          int bytes;
          bytes = rng.range(60, 240);
          send_host(i, host_frame(24 + i, rng.range(0, 127), n % 2 ? BROADCAST : unknown_mac(), bytes,
                                  int'(real'(beats_of(bytes)) * 1.6)));
          bytes = rng.range(64, 200);
          send_uplink(i, uplink_frame('h31C + i, unknown_mac(), net_mac(28 + i, n), bytes, beats_of(bytes) * 3));
        end
      end
      finish_run();
    endtask

    // table writes during a storm, learn and write mixes, a full notice FIFO
    task run_tables();
      bit [31:0] outcome_before [6];
      bit [31:0] outcome_after [6];
      bit [63:0] value;
      bit [47:0] macs [$];
      bit [7:0] word;
      bit [31:0] drops;
      bit [31:0] learns;
      int popped;
      bit valid;
      int kind;
      bit [5:0] nchan;
      bit [7:0] ndest;
      bit [47:0] nmac;

      for (int i = 0; i < 4; i++) begin
        set_channel(32 + i, 1, i, i, 'h320 + i, 0, random_members(12));
        set_channel(36 + i, 0, i, i, 'h324 + i, 0, random_members(4));
      end
      set_channel(40, 0, 0, 1, 'h328, 1, random_members(4));

      // entries that the learns will share their words with
      word = 8'h5C;
      for (int h = 0; h < 2; h++) lk_write(0, word, h, sdmx_model::entry(ST_STATIC, 40, 8'(h), mac_for_word(40, word)));
      lk_write(0, word + 1, 0, sdmx_model::entry(ST_STATIC, 40, 8'd2, mac_for_word(40, word + 1)));

      // broadcast storm at line rate on every lane
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 500; n++) begin
          send_uplink(i, uplink_frame('h320 + i, BROADCAST, net_mac(32 + i, n), 64, paced_gap(n, wire_cycles(64), 4)));
          if (n % 2 == 0) send_host(i, host_frame(36 + i, n % 128, unknown_mac(), 60, 9));
        end
      end
      for (int n = 0; n < 6; n++) begin
        bit [47:0] mac;
        mac = mac_for_word(40, word + n % 2);
        macs.push_back(mac);
        send_host(0, host_frame(40, 10 + n, unknown_mac(), 64, 30));
        set_source(host_queue[0][host_queue[0].size() - 1], mac);
      end
      wait_cycles(200);

      // a write to every table while the storm runs
      for (int k = 0; k < 3; k++) begin
        table_write(-1, TBL_SVID, 'h32C + k, {25'd0, 1'b1, 6'(50 + k)});
        table_write(k, TBL_SVID, 'h7A0 + k, {25'd0, 1'b1, 6'(50 + k)});
        table_write(-1, TBL_CHAN, 50 + k, {9'd0, 1'b0, 1'b1, 3'd5, 12'h7A0 + 12'(k), 2'd1, 2'd1, 1'b1, 1'b1});
        table_write(3 - k, TBL_VPORT, 200 + k, rng.next());
        for (int h = 0; h < 2; h++) begin
          lk_write(0, word, h, sdmx_model::entry(ST_STATIC, 40, 8'(h + 4 * k), mac_for_word(40, word)));
        end
        lk_write(0, word + 1, 0, sdmx_model::entry(ST_STATIC, 40, 8'(2 + k), mac_for_word(40, word + 1)));
        lk_place(33, net_mac(33, 1000 + k), 8'(k), ST_STATIC);
      end
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 3; k++) begin
          table_check(s, TBL_SVID, 'h7A0 + k, "S-VID map write in a storm");
          table_check(s, TBL_SVID, 'h32C + k, "S-VID map write beside live entries");
          table_check(s, TBL_CHAN, 50 + k, "channel write in a storm");
          table_check(s, TBL_VPORT, 200 + k, "vport map write in a storm");
        end
        table_check(s, TBL_SVID, 'h320 + s, "live S-VID entry after writes to its word");
      end
      drain(6000);
      drain_notices();

      // Back-to-back floods above line rate keep the vport map of lane 2 busy in every cycle, so
      // the write must take a cycle after its 16-cycle wait. Frames of the burst may overflow.
      reg_write(slice_reg(2, 'h09), 210);
      reg_write(slice_reg(2, 'h0A), 32'hA5A5_5A5A);
      for (int n = 0; n < 120; n++) begin
        uplink_item item;
        item = uplink_frame('h322, BROADCAST, net_mac(34, 600 + n), 64, 0);
        item.may_overflow = 1;
        send_uplink(2, item);
        send_host(2, host_frame(34, n % 128, BROADCAST, 60, 0));
      end
      wait_cycles(100);
      reg_write(slice_reg(2, 'h08), 32'h10 | TBL_VPORT);
      model.table_write(2, TBL_VPORT, 210, 32'hA5A5_5A5A);
      table_write(2, TBL_SVID, 'h7B0, {25'd0, 1'b1, 6'd53});
      table_write(2, TBL_CHAN, 53, {9'd0, 1'b0, 1'b0, 3'd2, 12'h7B0, 2'd2, 2'd2, 1'b0, 1'b1});
      table_check(2, TBL_VPORT, 210, "vport map write in a back-to-back burst");
      drain(3000);

      // both copies after learns and writes to the same words
      for (int n = 0; n < 2; n++) begin
        for (int w = 0; w < 4; w++) begin
          for (int h = 0; h < 2; h++) lk_check(w, word + n, h, "learns mixed with writes");
        end
      end
      lk_check_key(33, net_mac(33, 1000), "entry written in a storm");
      check_counters();

      // a learn that finds all eight candidates in use is counted
      for (int w = 0; w < 4; w++) begin
        for (int h = 0; h < 2; h++) begin
          lk_write(w, 8'hA7, h, sdmx_model::entry(ST_STATIC, 40, 8'(w), mac_for_word(40, 8'hA7)));
        end
      end
      send_host(0, host_frame(40, 30, unknown_mac(), 64, 10));
      set_source(host_queue[0][host_queue[0].size() - 1], mac_for_word(40, 8'hA7));
      drain(2000);
      table_full = 1;
      check_range(LK_BASE + 'h11, table_full, table_full, "LK_TABLE_FULL");
      drain_notices();

      // notices beyond the FIFO are dropped and counted
      reg_read(LK_BASE + 'h14, learns);
      notices_read = 0;
      for (int n = 0; n < 24; n++) begin
        send_host(0, host_frame(40, n, unknown_mac(), 64, 40));
        set_source(host_queue[0][host_queue[0].size() - 1], {40'h02_77_00_00_01, 8'(n)});
      end
      drain(4000);
      lk_place(41, net_mac(41, 5), 8'd6, ST_STATIC);
      lk_check_key(41, net_mac(41, 5), "write with the notice FIFO full");
      popped = 0;
      for (int n = 0; n < 30; n++) begin
        pop_notice(valid, kind, nchan, ndest, nmac);
        if (!valid) break;
        check_notice(kind, nchan, ndest, nmac);
        popped++;
      end
      reg_read(12'h013, drops);
      if (drops == 0) fail("NOTICE_DROPS stays 0 with the FIFO overrun");
      if (popped + drops != 24) fail($sformatf("%0d notices read and %0d dropped for 24 learns", popped, drops));
      notices_exact = 0;
      finish_run();

      // Learns at line rate on both pipes, aging and register writes meet in four words. Notices
      // overflow here, so the copies are compared with each other and not with the model.
      hits_known = 0;
      learn_storm = 1;
      for (int i = 0; i < 4; i++) set_channel(42 + i, 0, i, i, 'h32A + i, 1, random_members(4));
      reg_write(LK_BASE + 'h04, 32'd0);
      for (int k = 0; k < 6; k++) reg_read(LK_BASE + 'h10 + 12'(k), outcome_before[k]);
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 160; n++) begin
          send_host(i, host_frame(42 + i, n % 128, unknown_mac(), 60, paced_gap(n, wire_cycles(64), 4)));
          set_source(host_queue[i][host_queue[i].size() - 1], mac_for_word(6'(42 + i), 8'h30 + 8'(n % 4)));
        end
      end
      for (int n = 0; n < 8; n++) begin
        bit [5:0] chan;
        bit [7:0] word;
        chan = 6'(42 + n % 4);
        word = 8'h30 + 8'(n % 4);
        lk_write(3, word, 1, sdmx_model::entry(ST_STATIC, chan, 8'(n), mac_for_word(chan, word)));
      end
      drain(4000);
      reg_write(LK_BASE + 'h04, 32'd0);
      for (int word = 'h30; word < 'h34; word++) begin
        for (int w = 0; w < 4; w++) begin
          for (int h = 0; h < 2; h++) begin
            bit [63:0] copy_w;
            bit [63:0] copy_e;
            lk_read(0, w, word, h, copy_w);
            lk_read(1, w, word, h, copy_e);
            if (copy_w !== copy_e) begin
              fail($sformatf("lookup copies differ after a learn storm at way %0d word %0d half %0d: W %016x E %016x",
                             w, word, h, copy_w, copy_e));
            end
          end
        end
      end
      for (int n = 0; n < 40; n++) begin
        pop_notice(valid, kind, nchan, ndest, nmac);
        if (!valid) break;
      end

      // every learn of a new MAC is dropped, learned or counted as finding the table full
      for (int k = 0; k < 6; k++) reg_read(LK_BASE + 'h10 + 12'(k), outcome_after[k]);
      if (outcome_after[5] != outcome_before[5]) fail("LK_MOVES rose in a storm of new MACs");
      if (outcome_after[0] - outcome_before[0] + outcome_after[1] - outcome_before[1] + outcome_after[4] -
          outcome_before[4] != 640) begin
        fail($sformatf("640 learns give %0d drops, %0d table full and %0d learned", outcome_after[0] - outcome_before[0],
                       outcome_after[1] - outcome_before[1], outcome_after[4] - outcome_before[4]));
      end
      wait_cycles(100);
      check_counters();
    endtask

    // each reset alone in mid-traffic and mid-access, and both together
    task run_reset_alone();
      bit [31:0] data;
      bit [63:0] value;
      bit valid;
      int kind;
      bit [5:0] nchan;
      bit [7:0] ndest;
      bit [47:0] nmac;
      notices_exact = 0;
      lane_channels(0, 'h100, 6);
      set_channel(4, 0, 2, 3, 'h104, 1, random_members(4));
      reg_write(LK_BASE + 'h04, 32'd0);

      // register reset keeps frames and tables, clears notices
      lane_traffic(0, 'h100, 60, 2.0, 64, 300);
      for (int n = 0; n < 3; n++) send_host(2, host_frame(4, 20 + n, unknown_mac(), 64, 10));
      wait_cycles(600);
      reg_write(slice_reg(1, 'h09), 32'd77);
      reg_write(LK_BASE + 'h04, 32'h7FFF_0000);
      noise_on = 1;
      fork
        reg_noise();
      join_none
      wait_cycles(rng.range(20, 60));
      #0.41;
      apply_reset(0, 1, RESET_NS);
      noise_on = 0;
      first_access_checks("register reset");
      pop_notice(valid, kind, nchan, ndest, nmac);
      if (valid) fail("notice left in the FIFO after a register reset");
      reg_expect(slice_reg(1, 'h09), 32'd77, "TBL_INDEX kept over a register reset");
      reg_expect(LK_BASE + 'h04, 32'h7FFF_0000, "AGE_PERIOD kept over a register reset");
      for (int i = 0; i < 4; i++) table_check(i, TBL_CHAN, i, "channel kept over a register reset");
      for (int n = 0; n < 3; n++) send_host(2, host_frame(4, 30 + n, unknown_mac(), 64, 10));
      wait_notice(4, host_mac(4, 30), "learn after a register reset");
      drain();
      check_counters();

      // core reset sweeps tables and clears counters
      lane_traffic(0, 'h100, 60, 2.0, 64, 300);
      wait_cycles(rng.range(300, 700));
      noise_on = 1;
      fork
        reg_noise();
      join_none
      wait_cycles(rng.range(5, 40));
      #0.63;
      apply_reset(1, 0, RESET_NS, 0);
      noise_on = 0;
      reg_expect(12'h001, 32'd0, "STATUS right after a core reset");
      lk_read(0, 1, 9, 1, value);
      reg_expect(LK_BASE + 'h02, 32'd1, "LK_STATUS once a lookup read after a core reset is acknowledged");
      if (value != 0) fail($sformatf("lookup entry reads %016x after a core reset", value));
      first_access_checks("core reset");
      reg_expect(slice_reg(1, 'h09), 32'd0, "TBL_INDEX after a core reset");
      reg_expect(LK_BASE + 'h04, 32'd0, "AGE_PERIOD after a core reset");
      table_read(2, TBL_CHAN, 1, data, 2 * REG_LIMIT);
      if (data != 0) fail("channel entry not swept by a core reset");
      wait_init_done();
      for (int i = 0; i < 4; i++) begin
        table_check(i, TBL_SVID, 'h100 + i, "S-VID map after a core reset");
        table_check(i, TBL_VPORT, i * 4 + 1, "vport map after a core reset");
      end
      lk_check(0, 3, 0, "lookup entry after a core reset");
      check_counters();
      lane_channels(0, 'h100, 6);
      lane_traffic(0, 'h100, 40, 2.0, 64, 200);
      wait_cycles(rng.range(100, 400));

      // both resets together at the minimum length
      #0.27;
      apply_reset(1, 1, RESET_NS, 0);
      first_access_checks("both resets");
      wait_init_done();
      table_check(3, TBL_CHAN, 3, "channel after both resets");
      check_counters();
      lane_channels(0, 'h100, 6);
      lane_traffic(0, 'h100, 40, 1.5, 64, 200);
      finish_run();
    endtask

    // a reset landing in each cycle of a register transfer
    task run_reset_cross();
      longint start;
      int way;
      int half;
      int span;
      bit [31:0] data;
      bit done;
      bit valid;
      int kind;
      bit [5:0] nchan;
      bit [7:0] ndest;
      bit [47:0] nmac;
      notices_exact = 0;
      set_channel(5, 0, 1, 1, 'h105, 1, random_members(4));

      // length of one access in core cycles
      start = cycle;
      reg_read(12'h000, data);
      span = int'(cycle - start) + 4;

      // register reset swept across a notice read
      for (int offset = 0; offset < span; offset++) begin
        bit [47:0] mac;
        send_host(1, host_frame(5, offset % 128, unknown_mac(), 64, 0));
        wait_cycles(80);
        mac = host_mac(5, offset % 128);
        fork
          begin
            reg_access(1'b0, 12'h010, '0, data, done);
            if (done && (!data[31] || data[21:16] != 5)) fail($sformatf("notice read cut by a reset reads %08x", data));
          end
          begin
            wait_cycles(offset);
            #0.13;
            apply_reset(0, 1, RESET_NS);
          end
        join
        void'(model.learn(5, mac, {1'b0, 7'(offset % 128)}, way, half));
        reg_expect(12'h000, 32'h5D4D0001, $sformatf("first access after a register reset at offset %0d", offset));
        pop_notice(valid, kind, nchan, ndest, nmac);
        if (valid) fail($sformatf("notice read after a register reset at offset %0d", offset));
      end

      // register reset swept across a slice register read, which waits on the partition
      start = cycle;
      reg_read(slice_reg(2, RX_FRAMES), data);
      span = int'(cycle - start) + 4;
      for (int offset = 0; offset < span; offset += 2) begin
        fork
          reg_access(1'b0, slice_reg(2, RX_FRAMES), '0, data, done);
          begin
            wait_cycles(offset);
            #0.37;
            apply_reset(0, 1, RESET_NS);
          end
        join
        reg_expect(12'h000, 32'h5D4D0001, $sformatf("first access after a register reset in a slice read at offset %0d",
                                                   offset));
      end

      // an access raised and given up while the register reset is low is never answered
      for (int offset = 0; offset < 12; offset++) begin
        fork
          begin
            reg_access(1'b1, 12'h002, rng.next(), data, done);
            wait_cycles(offset);
            reg_access(1'b0, slice_reg(offset % 4, RX_FRAMES), '0, data, done);
          end
          begin
            wait_cycles(offset % 6);
            apply_reset(0, 1, RESET_NS + 30);
          end
        join
        reg_expect(12'h000, 32'h5D4D0001, $sformatf("first access after a read raised in a register reset (%0d)",
                                                   offset));
      end

      // core reset swept across a write and a read
      for (int offset = 0; offset < span; offset++) begin
        bit [31:0] pattern;
        pattern = rng.next();
        fork
          begin
            reg_access(1'b1, 12'h002, pattern, data, done);
            reg_access(1'b0, 12'h000, '0, data, done);
            if (done && data != 32'h5D4D0001) fail($sformatf("ID read cut by a reset reads %08x", data));
          end
          begin
            wait_cycles(offset);
            #0.29;
            apply_reset(1, 0, RESET_NS, 0);
          end
        join
        first_access_checks($sformatf("core reset at offset %0d", offset));
      end
      wait_init_done();
      table_check(1, TBL_CHAN, 5, "channel after the reset sweep");
      lane_channels(0, 'h100, 4);
      lane_traffic(0, 'h100, 30, 1.5, 64, 200);
      finish_run();
    endtask

    // resets of random kind and length at random times in random traffic
    task run_reset_random();
      notices_exact = 0;
      for (int round = 0; round < 4; round++) begin
        int kind;
        real length;
        lane_channels(0, 'h100, rng.range(2, 8));
        lane_traffic(0, 'h100, 50, 1.2 + real'(rng.range(0, 10)) / 10.0, 64, 600);
        wait_cycles(rng.range(50, 900));
        noise_on = 1;
        fork
          reg_noise();
        join_none
        wait_cycles(rng.range(0, 30));
        #(real'(rng.range(0, 999)) / 1000.0);
        kind = rng.range(0, 2);
        length = RESET_NS + real'(rng.range(0, 30)) + real'(rng.range(0, 99)) / 100.0;
        apply_reset(kind != 1, kind != 0, length, 0);
        noise_on = 0;
        first_access_checks($sformatf("random reset %0d (%s, %0.2f ns)", round,
                                      kind == 0 ? "core" : kind == 1 ? "register" : "both", length));
        if (kind != 1) begin
          wait_init_done();
          table_check(rng.range(0, 3), TBL_CHAN, rng.range(0, 3), "channel after a random core reset");
          check_counters();
        end else begin
          finish_run();
        end
      end
      lane_channels(0, 'h100, 4);
      lane_traffic(0, 'h100, 30, 1.5, 64, 300);
      finish_run();
    endtask

    // errors and limits
    task run_limits();
      bit [47:0] target;
      uplink_item item;
      host_item hitem;
      int hairpin_bytes;
      bit [11:0] unused [6] = '{12'h003, 12'h0FF, 12'h3FF, 12'h4FF, 12'hC3F, 12'hFFF};

      // identification, status, reset values and addresses that decode nothing
      reg_expect(LK_BASE + 'h04, 32'd0, "AGE_PERIOD after reset");
      reg_write(LK_BASE + 'h09, 32'h5A5);
      reg_write(LK_BASE + 'h0A, 32'h1234_5678);
      reg_write(LK_BASE + 'h0B, 32'h9ABC_DEF0);
      reg_expect(LK_BASE + 'h09, 32'h5A5, "LK_INDEX");
      reg_expect(LK_BASE + 'h0A, 32'h1234_5678, "LK_WDATA0");
      reg_expect(LK_BASE + 'h0B, 32'h9ABC_DEF0, "LK_WDATA1");
      reg_write(slice_reg(3, 'h09), 32'hABC);
      reg_write(slice_reg(3, 'h0A), 32'h0055_AA55);
      reg_expect(slice_reg(3, 'h09), 32'hABC, "TBL_INDEX");
      reg_expect(slice_reg(3, 'h0A), 32'h0055_AA55, "TBL_WDATA");
      for (int s = 0; s < 4; s++) begin
        reg_expect(slice_reg(s, 'h00), s, "SLICE_ID");
        reg_expect(slice_reg(s, 'h01), 32'd0, "TPID_ALT");
        reg_expect(slice_reg(s, 'h02), 32'd1, "SLICE_STATUS");
      end
      reg_expect(SLICE_ALL, 32'd0, "SLICE_ID read through the broadcast address");
      reg_expect(LK_BASE + 'h02, 32'd1, "LK_STATUS");
      reg_expect(12'h001, 32'd1, "STATUS");
      reg_write(12'h002, 32'h0BAD_CAFE);
      foreach (unused[k]) begin
        reg_write(unused[k], 32'hFFFF_FFFF);
        reg_expect(unused[k], 32'd0, "address that decodes nothing");
      end
      reg_write(12'h000, 32'h1234_5678);
      reg_expect(12'h000, 32'h5D4D0001, "ID after a write");
      reg_expect(12'h002, 32'h0BAD_CAFE, "SCRATCH after writes to other addresses");

      // tables read as invalid after power-up
      for (int s = 0; s < 4; s++) begin
        table_check(s, TBL_SVID, rng.range(0, 4095), "S-VID map at power-up");
        table_check(s, TBL_CHAN, rng.range(0, 63), "channel at power-up");
        table_check(s, TBL_VPORT, rng.range(0, 255), "vport map at power-up");
      end
      lk_check(rng.range(0, 3), rng.range(0, 255), 1, "lookup at power-up");
      for (int i = 0; i < 4; i++) send_uplink(i, uplink_frame('h555, BROADCAST, net_mac(1, i), 64, 2));
      drain(2000);

      set_channel(44, 0, 0, 2, 'h444, 0, random_members(5));
      set_channel(45, 0, 1, 3, 'h445, 0, random_members(5));
      table_write(-1, TBL_SVID, 'h556, {25'd0, 1'b1, 6'd46});
      table_write(-1, TBL_SVID, 'h557, {25'd0, 1'b0, 6'd44});

      // uplink frames without a tag, unmapped, runts
      for (int i = 0; i < 4; i++) begin
        item = new;
        item.id = id_next++;
        item.data = make_frame(BROADCAST, net_mac(44, i), 0, '0, 80, item.id, rng);
        send_uplink(i, item);
        item = new;
        item.id = id_next++;
        item.data = make_frame(BROADCAST, net_mac(44, i), 1, 16'h0444, 80, item.id, rng);
        item.data[13] = 8'h00;
        send_uplink(i, item);
        send_uplink(i, uplink_frame('h556, BROADCAST, net_mac(44, i), 70, 1));
        send_uplink(i, uplink_frame('h557, BROADCAST, net_mac(44, i), 70, 1));
        send_uplink(i, uplink_frame('h444, BROADCAST, net_mac(44, i), 40, 1));
        send_uplink(i, uplink_frame('h444, BROADCAST, net_mac(44, i), 63, 1));
        send_uplink(i, uplink_frame('h444, BROADCAST, net_mac(44, i), 64, 1));
      end

      // uplink frames that hold over 2,048 bytes once the tag is removed are cut and marked errored
      send_uplink(0, uplink_frame('h444, unknown_mac(), net_mac(44, 9), 2100, 4));
      send_uplink(0, uplink_frame('h444, unknown_mac(), net_mac(44, 10), 2048, 4));
      send_uplink(0, uplink_frame('h444, unknown_mac(), net_mac(44, 11), 2049, 4));
      send_uplink(0, uplink_frame('h444, unknown_mac(), net_mac(44, 13), 2052, 4));
      send_uplink(0, uplink_frame('h444, unknown_mac(), net_mac(44, 14), 2053, 4));
      send_uplink(0, uplink_frame('h444, unknown_mac(), net_mac(44, 12), 64, 4));

      // oversize host frames, 2,048 bytes, foreign and invalid channels
      send_host(0, host_frame(44, 1, unknown_mac(), 2100, 4));
      send_host(0, host_frame(44, 1, unknown_mac(), 64, 4));
      send_host(0, host_frame(44, 1, unknown_mac(), 2048, 4));
      send_host(0, host_frame(44, 1, unknown_mac(), 4000, 4));
      send_host(0, host_frame(44, 2, unknown_mac(), 100, 4));
      send_host(0, host_frame(45, 2, unknown_mac(), 100, 4));
      send_host(0, host_frame(47, 2, unknown_mac(), 100, 4));
      send_host(1, host_frame(45, 2, unknown_mac(), 100, 4));
      drain(4000);

      // a host pausing inside a hairpin frame while its lane takes line rate from the uplink
      // +hairpin_bytes=2048 repeats it with the longest host frame
      hairpin_bytes = 1000;
      void'($value$plusargs("hairpin_bytes=%d", hairpin_bytes));
      set_channel(46, 1, 1, 1, 'h446, 0, random_members(5));
      target = net_mac(46, 3);
      lk_place(46, target, 9, ST_STATIC);
      hitem = host_frame(46, 4, target, hairpin_bytes, 0);
      hitem.pause_at = 20;
      hitem.pause_len = 400;
      send_host(1, hitem);
      for (int n = 0; n < 120; n++) begin
        send_uplink(1, uplink_frame('h445, unknown_mac(), net_mac(45, n), 64, paced_gap(n, wire_cycles(64), 4)));
      end
      finish_run();

      // tables read as invalid after a core reset, and frames for them are dropped
      apply_reset(1, 0, RESET_NS);
      table_check(0, TBL_CHAN, 44, "channel after a core reset");
      table_check(3, TBL_SVID, 'h444, "S-VID map after a core reset");
      table_check(1, TBL_VPORT, 46 * 4 + 1, "vport map after a core reset");
      lk_check_key(46, target, "lookup after a core reset");
      for (int i = 0; i < 4; i++) send_uplink(i, uplink_frame('h444, BROADCAST, net_mac(44, i), 64, 2));
      send_host(0, host_frame(44, 1, unknown_mac(), 64, 4));
      finish_run();

      // the longest host frames, given back on a VEPA channel's uplink
      run_vepa_return();
    endtask

    // A VEPA channel's host frame leaves on its uplink with the S-tag pushed, and the adjacent
    // bridge gives it back unchanged on the same uplink's receive port, where the Network to host
    // table delivers it to the vport that its destination MAC hits (interface manual, Uplink
    // receive). Host frames of 2,044 to 2,048 bytes come back whole and unmarked; one byte more
    // than 2,048 after the tag is cut after 2,048 and marked errored.
    task run_vepa_return();
      int home = 1;
      int uplink = 2;
      int svid = 'h317;
      int vport_v = 5;
      int vport_s = 9;
      bit [47:0] mac_v;
      bit [47:0] mac_s;
      bit [127:0] members;
      host_item hitem;
      uplink_item item;
      frame_t back;

      mac_v = host_mac(17, vport_v);
      mac_s = host_mac(17, vport_s);
      members = '0;
      members[vport_v] = 1'b1;
      members[vport_s] = 1'b1;
      set_channel(17, 0, home, uplink, svid, 0, members);
      lk_place(17, mac_v, 8'(vport_v), ST_STATIC);
      lk_place(17, mac_s, 8'(vport_s), ST_STATIC);
      capture_uplink = 1;
      watch_host = 1;
      for (int length = 2044; length <= 2049; length++) begin
        if (length <= 2048) begin
          hitem = host_frame(17, vport_s, mac_v, length, 4);
          send_host(home, hitem);
          drain();
          if (captured_uplink[uplink].size() != 1) begin
            fail($sformatf("host frame id %0d: %0d frames on uplink %0d, expected 1", hitem.id,
                           captured_uplink[uplink].size(), uplink));
          end
          back = captured_uplink[uplink].pop_front();
          if (back.size() != length + 4 || {back[12], back[13]} != 16'h88A8 || {back[14], back[15]} != chan_tci(17)) begin
            fail($sformatf("host frame id %0d of %0d bytes left uplink %0d with %0d bytes and tag %02x%02x %02x%02x",
                           hitem.id, length, uplink, back.size(), back[12], back[13], back[14], back[15]));
          end
        end else begin
          // the 2,048-byte frame's uplink copy with one more byte
          back.push_back(8'h5A);
        end
        item = new;
        item.id = hitem.id;
        item.data = back;
        item.gap = 4;
        send_uplink(uplink, item);
        drain();
        if (!watched_bytes.exists(hitem.id)) fail($sformatf("frame id %0d never reached host lane %0d", hitem.id, home));
        if (watched_bytes[hitem.id] != (length <= 2048 ? length : 2048) || watched_err[hitem.id] != (length > 2048) ||
            watched_mask[hitem.id] != 128'(1) << vport_v) begin
          fail($sformatf("frame id %0d given back with %0d bytes after the tag reached host lane %0d with %0d bytes, error %0d, vport mask %032x",
                         hitem.id, length, home, watched_bytes[hitem.id], watched_err[hitem.id], watched_mask[hitem.id]));
        end
        watched_bytes.delete(hitem.id);
      end
      capture_uplink = 0;
      watch_host = 0;
      finish_run();
    endtask

    // seeded random mix
    task run_random();
      int chans [$];
      bit [47:0] statics [int][$];
      hits_known = 1;
      for (int n = 0; n < 10; n++) begin
        int chan;
        bit veb;
        chan = 48 + n;
        veb = rng.chance(50);
        set_channel(chan, veb, n % 4, rng.range(0, 3), 'h600 + chan, 0, random_members(rng.range(4, 12)));
        chans.push_back(chan);
        for (int k = 0; k < 3; k++) begin
          bit [47:0] mac;
          mac = net_mac(chan, 500 + k);
          if (veb && k == 2) lk_place(chan, mac, DEST_UPLINK, ST_STATIC);
          else lk_place(chan, mac, 8'(rng.range(0, 127)), rng.chance(50) ? ST_STATIC : ST_DYNAMIC);
          statics[chan].push_back(mac);
        end
      end
      for (int i = 0; i < 4; i++) begin
        utx_stall_mode[i] = rng.chance(50);
      end
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 160; n++) begin
          int chan;
          int bytes;
          bit [47:0] da;
          bit [47:0] sa;
          uplink_item item;
          host_item hitem;
          chan = chans[rng.range(0, chans.size() - 1)];
          case (rng.range(0, 3))
            0: da = BROADCAST;
            1: da = statics[chan][rng.range(0, 2)];
            2: da = {8'h01, 8'h00, 8'h5E, 24'(rng.next()) & 24'h7FFFFF};
            default: da = unknown_mac();
          endcase
          sa = rng.chance(40) ? statics[chan][rng.range(0, 1)] : net_mac(chan, n);
          bytes = rng.range(64, 500);
          item = uplink_frame('h600 + chan, da, sa, bytes, rng.range(10, 90));
          case (rng.range(0, 19))
            0: item.err = 1;
            1: item.data[12] = 8'h81;
            2: item.data[15] = 8'hFF;
            3: begin
              while (item.data.size() > 50) void'(item.data.pop_back());
            end
            default: ;
          endcase
          item.scramble_user = rng.chance(30);
          if (rng.chance(10)) begin
            item.pause_at = rng.range(1, 3);
            item.pause_len = rng.range(1, 8);
          end
          send_uplink(i, item);

          chan = chans[i + 4 * rng.range(0, 1)];
          case (rng.range(0, 3))
            0: da = BROADCAST;
            1: da = statics[chan][rng.range(0, 2)];
            2: da = unknown_mac();
            default: da = host_mac(chan, rng.range(0, 127));
          endcase
          hitem = host_frame(chan, rng.range(0, 127), da, rng.range(42, 500), rng.range(10, 90));
          case (rng.range(0, 19))
            0: hitem.err = 1;
            1: hitem.chan = chans[(i + 1) % 4];
            2: begin
              hitem.pause_at = 2;
              hitem.pause_len = rng.range(1, 60);
            end
            default: ;
          endcase
          hitem.scramble_user = rng.chance(30);
          send_host(i, hitem);
        end
      end
      noise_on = 1;
      fork
        reg_noise();
      join_none
      drain(8000);
      noise_on = 0;
      wait_cycles(100);
      check_counters();
    endtask

  endclass

  // watchdog
  initial begin
    #150us;
    for (int i = 0; i < 4; i++) begin
      $display("lane %0d: %0d uplink frames queued, %0d host frames queued, host beat %0d, tready %0d", i,
               upl_queue[i].size(), host_queue[i].size(), host_beat[i], host_rx_tready[i]);
    end
    fail($sformatf("watchdog with %0d copies outstanding", pending.size()));
  end

  sdmx_bench bench;

  initial begin
    model = new;
    bench = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    bench.start_run();
    case (test_name)
      "workload": bench.run_workload();
      "vepa_return": bench.run_vepa_return();
      "sweep": bench.run_sweep();
      "learn": bench.run_learn();
      "uplink_priority": bench.run_uplink_priority();
      "flood_err": bench.run_flood_err();
      "credits": bench.run_credits();
      "stalls": bench.run_stalls();
      "tables": bench.run_tables();
      "reset_alone": bench.run_reset_alone();
      "reset_cross": bench.run_reset_cross();
      "reset_random": bench.run_reset_random();
      "limits": bench.run_limits();
      "random": bench.run_random();
      default: fail({"unknown test ", test_name});
    endcase
    bench.pass();
  end

endmodule
