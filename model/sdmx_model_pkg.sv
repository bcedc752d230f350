package sdmx_model_pkg;

  typedef byte unsigned frame_t[$];

  // slice counter offsets
  localparam int RX_FRAMES    = 'h10;
  localparam int RX_NOTAG     = 'h11;
  localparam int RX_UNMAPPED  = 'h12;
  localparam int RX_OVERFLOW  = 'h13;
  localparam int RX_ERRDROP   = 'h14;
  localparam int RX_RUNT      = 'h15;
  localparam int RX_FILTERED  = 'h16;
  localparam int HRX_FRAMES   = 'h18;
  localparam int HRX_BADCHAN  = 'h19;
  localparam int HRX_ERRDROP  = 'h1A;
  localparam int HRX_OVERSIZE = 'h1B;
  localparam int HRX_FILTERED = 'h1C;
  localparam int UTX_FRAMES   = 'h20;
  localparam int HTX_FRAMES   = 'h21;

  // slice tables
  localparam int TBL_SVID  = 0;
  localparam int TBL_CHAN  = 1;
  localparam int TBL_VPORT = 2;

  // lookup entry states and notice types
  localparam bit [1:0] ST_INVALID = 2'd0;
  localparam bit [1:0] ST_DYNAMIC = 2'd1;
  localparam bit [1:0] ST_HIT     = 2'd2;
  localparam bit [1:0] ST_STATIC  = 2'd3;

  localparam int NOTICE_NONE    = -1;
  localparam int NOTICE_LEARNED = 0;
  localparam int NOTICE_MOVED   = 1;
  localparam int NOTICE_AGED    = 2;
  localparam int LEARN_FULL     = 3;

  localparam bit [7:0] DEST_UPLINK = 8'h80;
  localparam int MAX_FRAME_BYTES = 2048;

  class sdmx_copy;
    int out = 0;
    frame_t data;
    bit [5:0] chan = 0;
    bit err = 0;
    bit [127:0] mask = 0;
  endclass

  class sdmx_verdict;
    int drop = 0;
    bit stored = 0;
    bit filtered = 0;
    sdmx_copy copies [$];
    int keys_min = 0;
    int keys_max = 0;
    int hits = 0;
    bit learn = 0;
    bit [5:0] learn_chan = 0;
    bit [47:0] learn_mac = 0;
    bit [7:0] learn_dest = 0;
  endclass

  class sdmx_model;

    bit [6:0]  svid_map  [4][4096];
    bit [31:0] chan_tbl  [4][64];
    bit [31:0] vport_map [4][256];
    bit [63:0] lk_table  [4][256][2];

    function new();
      sweep();
    endfunction

    function void sweep();
      foreach (svid_map[s, i]) svid_map[s][i] = '0;
      foreach (chan_tbl[s, i]) chan_tbl[s][i] = '0;
      foreach (vport_map[s, i]) vport_map[s][i] = '0;
      foreach (lk_table[w, i, h]) lk_table[w][i][h] = '0;
    endfunction

    // register view of the slice tables
    function void table_write(int slice, int table_sel, int index, bit [31:0] data);
      case (table_sel)
        TBL_SVID:  svid_map[slice][index % 4096] = data[6:0];
        TBL_CHAN:  chan_tbl[slice][index % 64] = {9'd0, data[22:0]};
        TBL_VPORT: vport_map[slice][index % 256] = data;
        default: ;
      endcase
    endfunction

    function bit [31:0] table_read(int slice, int table_sel, int index);
      case (table_sel)
        TBL_SVID:  return {25'd0, svid_map[slice][index % 4096]};
        TBL_CHAN:  return chan_tbl[slice][index % 64];
        TBL_VPORT: return vport_map[slice][index % 256];
        default:   return '0;
      endcase
    endfunction

    static function bit [47:0] mac_at(frame_t f, int at);
      bit [47:0] mac;
      for (int k = 0; k < 6; k++) mac = {mac[39:0], f[at + k]};
      return mac;
    endfunction

    static function bit [7:0] hash(bit [5:0] chan, bit [47:0] mac);
      return mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40] ^ {2'b00, chan};
    endfunction

    static function bit [63:0] entry(bit [1:0] state, bit [5:0] chan, bit [7:0] dest, bit [47:0] mac);
      return {state, chan, dest, mac};
    endfunction

    function bit find(bit [5:0] chan, bit [47:0] mac, output int way, output int half);
      bit [7:0] word;
      word = hash(chan, mac);
      for (int w = 0; w < 4; w++) begin
        for (int h = 0; h < 2; h++) begin
          bit [63:0] e;
          e = lk_table[w][word][h];
          if (e[63:62] != ST_INVALID && e[61:56] == chan && e[47:0] == mac) begin
            way = w;
            half = h;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit lookup(bit [5:0] chan, bit [47:0] mac, output bit [7:0] dest);
      int way;
      int half;
      dest = '0;
      if (!find(chan, mac, way, half)) return 0;
      dest = lk_table[way][hash(chan, mac)][half][55:48];
      return 1;
    endfunction

    // notice type posted by a learn
    function int learn(bit [5:0] chan, bit [47:0] mac, bit [7:0] dest, output int way, output int half);
      bit [7:0] word;
      bit [63:0] e;
      word = hash(chan, mac);
      if (find(chan, mac, way, half)) begin
        e = lk_table[way][word][half];
        if (e[63:62] == ST_STATIC) return NOTICE_NONE;
        lk_table[way][word][half] = entry(ST_HIT, chan, dest, mac);
        return (e[55:48] == dest) ? NOTICE_NONE : NOTICE_MOVED;
      end
      for (int w = 0; w < 4; w++) begin
        for (int h = 0; h < 2; h++) begin
          if (lk_table[w][word][h][63:62] == ST_INVALID) begin
            way = w;
            half = h;
            lk_table[w][word][h] = entry(ST_HIT, chan, dest, mac);
            return NOTICE_LEARNED;
          end
        end
      end
      way = -1;
      half = -1;
      return LEARN_FULL;
    endfunction

    // one aging visit of a word, returning the entry aged out
    function bit [63:0] age(int way, int word);
      bit [63:0] gone;
      gone = '0;
      for (int h = 0; h < 2; h++) begin
        bit [63:0] e;
        e = lk_table[way][word][h];
        if (e[63:62] == ST_HIT) begin
          lk_table[way][word][h][63:62] = ST_DYNAMIC;
        end else if (e[63:62] == ST_DYNAMIC) begin
          lk_table[way][word][h] = '0;
          gone = e;
        end
      end
      return gone;
    endfunction

    function bit [127:0] mask_flood(int lane, bit [5:0] chan, int exclude);
      bit [127:0] mask;
      for (int k = 0; k < 4; k++) mask[32 * k +: 32] = vport_map[lane][chan * 4 + k];
      if (exclude >= 0) mask[exclude] = 1'b0;
      return mask;
    endfunction

    static function bit [127:0] mask_one(int vport);
      bit [127:0] mask;
      mask = '0;
      mask[vport] = 1'b1;
      return mask;
    endfunction

    static function frame_t pop_tag(frame_t f);
      frame_t out;
      for (int k = 0; k < f.size(); k++) begin
        if (k < 12 || k >= 16) out.push_back(f[k]);
      end
      return out;
    endfunction

    function frame_t push_tag(frame_t f, bit [31:0] chan_entry);
      frame_t out;
      bit [15:0] tci;
      tci = {chan_entry[20:18], chan_entry[21], chan_entry[17:6]};
      for (int k = 0; k < f.size(); k++) begin
        if (k == 12) begin
          out.push_back(8'h88);
          out.push_back(8'hA8);
          out.push_back(tci[15:8]);
          out.push_back(tci[7:0]);
        end
        out.push_back(f[k]);
      end
      return out;
    endfunction

    function sdmx_copy host_copy(int lane, bit [5:0] chan, frame_t data, bit err);
      sdmx_copy c;
      c = new;
      c.out = lane;
      c.chan = chan;
      c.data = data;
      c.err = err;
      return c;
    endfunction

    // network to host
    function sdmx_verdict uplink_frame(int slice, frame_t f, bit err);
      sdmx_verdict v;
      bit [11:0] svid;
      bit [6:0] map;
      bit [5:0] chan;
      bit [31:0] ce;
      frame_t popped;
      bit [47:0] da;
      bit [47:0] sa;
      bit [7:0] dest;
      bit [7:0] sa_dest;
      int lane;
      int exclude;
      sdmx_copy c;

      v = new;
      if (f.size() < 16 || f[12] != 8'h88 || f[13] != 8'hA8) begin
        v.drop = RX_NOTAG;
        return v;
      end
      svid = {f[14][3:0], f[15]};
      map = svid_map[slice][svid];
      chan = map[5:0];
      ce = chan_tbl[slice][chan];
      if (!map[6] || !ce[0]) begin
        v.drop = RX_UNMAPPED;
        return v;
      end
      if (f.size() < 64) begin
        v.drop = RX_RUNT;
        return v;
      end

      v.stored = 1;
      // the limit applies to the frame once its tag is removed
      if (f.size() > MAX_FRAME_BYTES + 4) begin
        while (f.size() > MAX_FRAME_BYTES + 4) void'(f.pop_back());
        err = 1'b1;
      end
      popped = pop_tag(f);
      da = mac_at(popped, 0);
      sa = mac_at(popped, 6);
      lane = ce[3:2];
      c = host_copy(lane, chan, popped, err);

      // veb
      if (ce[1]) begin
        if (ce[22]) begin
          v.learn = 1;
          v.learn_chan = chan;
          v.learn_mac = sa;
          v.learn_dest = DEST_UPLINK;
        end
        if (da[40]) begin
          c.mask = mask_flood(lane, chan, -1);
        end else begin
          v.keys_min = 1;
          v.keys_max = 1;
          if (lookup(chan, da, dest)) begin
            v.hits++;
            if (dest[7]) begin
              v.filtered = 1;
              return v;
            end
            c.mask = mask_one(dest[6:0]);
          end else begin
            c.mask = mask_flood(lane, chan, -1);
          end
        end
        v.copies.push_back(c);
        return v;
      end

      // in vepa the source key removes the sender from a flood
      exclude = -1;
      v.keys_min = da[40] ? 1 : 2;
      v.keys_max = v.keys_min;
      if (lookup(chan, sa, sa_dest)) begin
        v.hits++;
        if (!sa_dest[7]) exclude = sa_dest[6:0];
      end
      if (!da[40] && lookup(chan, da, dest)) begin
        v.hits++;
        // The interface does not list a VEPA destination on the uplink. It is filtered as in VEB.
        if (dest[7]) begin
          v.filtered = 1;
          return v;
        end
        c.mask = mask_one(dest[6:0]);
      end else begin
        c.mask = mask_flood(lane, chan, exclude);
      end
      v.copies.push_back(c);
      return v;
    endfunction

    // host to network
    function sdmx_verdict host_frame(int slice, frame_t f, bit [5:0] chan, bit [6:0] vport, bit err);
      sdmx_verdict v;
      bit [31:0] ce;
      frame_t padded;
      bit [47:0] da;
      bit [47:0] sa;
      bit [7:0] dest;
      sdmx_copy up;
      sdmx_copy hp;

      v = new;
      ce = chan_tbl[slice][chan];
      if (!ce[0] || ce[3:2] != slice) begin
        v.drop = HRX_BADCHAN;
        return v;
      end

      // errored and oversize frames still ask to learn
      padded = f;
      while (padded.size() < 60) padded.push_back(8'h00);
      da = mac_at(padded, 0);
      sa = mac_at(padded, 6);
      if (ce[22]) begin
        v.learn = 1;
        v.learn_chan = chan;
        v.learn_mac = sa;
        v.learn_dest = {1'b0, vport};
      end
      if (err) begin
        v.drop = HRX_ERRDROP;
        return v;
      end
      if (f.size() > MAX_FRAME_BYTES) begin
        v.drop = HRX_OVERSIZE;
        return v;
      end

      v.stored = 1;

      up = new;
      up.out = 4 + ce[5:4];
      up.chan = chan;
      up.data = push_tag(padded, ce);
      hp = host_copy(slice, chan, padded, 1'b0);

      if (!ce[1]) begin
        v.copies.push_back(up);
        return v;
      end

      if (da[40]) begin
        v.keys_min = 0;
        v.keys_max = 1;
      end else begin
        v.keys_min = 1;
        v.keys_max = 1;
        if (lookup(chan, da, dest)) begin
          v.hits++;
          if (dest[7]) begin
            v.copies.push_back(up);
          end else if (dest[6:0] == vport) begin
            v.filtered = 1;
          end else begin
            hp.mask = mask_one(dest[6:0]);
            v.copies.push_back(hp);
          end
          return v;
        end
      end
      hp.mask = mask_flood(slice, chan, vport);
      v.copies.push_back(hp);
      v.copies.push_back(up);
      return v;
    endfunction

  endclass

endpackage
