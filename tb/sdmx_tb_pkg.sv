package sdmx_tb_pkg;

  import sdmx_model_pkg::*;

  // Runs draw from their own xorshift generator, so that they repeat whatever seed the simulator
  // is given.
  class sdmx_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0) state = 32'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class uplink_item;
    frame_t data;
    bit err = 0;
    int gap = 0;
    bit must_pass_err = 0;
    bit must_drop_err = 0;
    bit may_overflow = 0;
    bit scramble_user = 0;
    int pause_at = -1;
    int pause_len = 0;
    int id = 0;
  endclass

  class host_item;
    frame_t data;
    bit [5:0] chan = 0;
    bit [6:0] vport = 0;
    bit err = 0;
    int gap = 0;
    int pause_at = -1;
    int pause_len = 0;
    bit scramble_user = 0;
    int id = 0;
  endclass

  // one copy that an output still owes
  class expected_copy;
    int id = 0;
    int source = 0;
    int seq = 0;
    int slice = 0;
    sdmx_copy copy;
    bit may_lack_credit = 0;
    bit may_errdrop = 0;
    bit may_overflow = 0;
  endclass

  // id is placed after the ethertype, at byte 14 of the untagged frame
  localparam int ID_OFFSET = 14;

  function automatic frame_t make_frame(bit [47:0] da, bit [47:0] sa, bit with_tag, bit [15:0] tci,
                                        int length, int id, sdmx_random rng);
    frame_t f;
    for (int k = 5; k >= 0; k--) f.push_back(da[8 * k +: 8]);
    for (int k = 5; k >= 0; k--) f.push_back(sa[8 * k +: 8]);
    if (with_tag) begin
      f.push_back(8'h88);
      f.push_back(8'hA8);
      f.push_back(tci[15:8]);
      f.push_back(tci[7:0]);
    end
    f.push_back(8'h08);
    f.push_back(8'h00);
    for (int k = 3; k >= 0; k--) f.push_back(id[8 * k +: 8]);
    while (f.size() < length) f.push_back(rng.next() & 8'hFF);
    while (f.size() > length) void'(f.pop_back());
    return f;
  endfunction

  function automatic int frame_id(frame_t f, bit with_tag);
    int at;
    int id;
    at = ID_OFFSET + (with_tag ? 4 : 0);
    if (f.size() < at + 4) return -1;
    for (int k = 0; k < 4; k++) id = (id << 8) | f[at + k];
    return id;
  endfunction

  function automatic bit [47:0] host_mac(int chan, int vport);
    return {8'h02, 8'h00, 8'(chan), 8'(vport), 16'h0001};
  endfunction

  function automatic bit [47:0] net_mac(int chan, int index);
    return {8'h02, 8'h4E, 8'(chan), 8'(index >> 8), 8'(index), 8'(chan * 37)};
  endfunction

  localparam bit [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

endpackage
