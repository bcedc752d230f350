--- a/designs/sdmx_slice.json
+++ b/designs/sdmx_slice.json
@@ -70,7 +70,7 @@
       "+test=reset_alone",
       "+test=reset_cross",
       "+test=reset_random +seed=3",
-      "+test=limits",
+      "+test=limits +tpid_alt",
       "+test=random +seed=7"
     ],
     "instance": "dut.u_slice0"
--- a/designs/sdmx_top.json
+++ b/designs/sdmx_top.json
@@ -75,7 +75,7 @@
       "+test=reset_alone",
       "+test=reset_cross",
       "+test=reset_random +seed=3",
-      "+test=limits",
+      "+test=limits +tpid_alt",
       "+test=random +seed=7"
     ]
   },
--- a/model/sdmx_model_pkg.sv
+++ b/model/sdmx_model_pkg.sv
@@ -66,6 +66,7 @@
     bit [31:0] chan_tbl  [4][64];
     bit [31:0] vport_map [4][256];
     bit [63:0] lk_table  [4][256][2];
+    bit        tpid_alt  [4];
 
     function new();
       sweep();
@@ -76,6 +77,7 @@
       foreach (chan_tbl[s, i]) chan_tbl[s][i] = '0;
       foreach (vport_map[s, i]) vport_map[s][i] = '0;
       foreach (lk_table[w, i, h]) lk_table[w][i][h] = '0;
+      foreach (tpid_alt[s]) tpid_alt[s] = 1'b0;
     endfunction
 
     // register view of the slice tables
@@ -245,7 +247,7 @@
       sdmx_copy c;
 
       v = new;
-      if (f.size() < 16 || f[12] != 8'h88 || f[13] != 8'hA8) begin
+      if (f.size() < 16 || !((f[12] == 8'h88 && f[13] == 8'hA8) || (tpid_alt[slice] && f[12] == 8'h91 && f[13] == 8'h00))) begin
         v.drop = RX_NOTAG;
         return v;
       end
--- a/rtl/slice/sdmx_slice.sv
+++ b/rtl/slice/sdmx_slice.sv
@@ -219,6 +219,7 @@
   logic ev_hrx_filtered;
   logic ev_utx_frames;
   logic ev_htx_frames;
+  logic tpid_alt;
 
   sdmx_slice_cfg u_cfg (
     .clk             (clk),
@@ -232,6 +233,7 @@
     .cfg_wdata       (cfg_wdata),
     .cfg_ack         (cfg_ack),
     .cfg_rdata       (cfg_rdata),
+    .tpid_alt        (tpid_alt),
     .tbl_req         (tbl_req),
     .tbl_sel         (tbl_sel),
     .tbl_we          (tbl_we),
@@ -276,6 +278,7 @@
     .rst_n            (rst_slice_n),
     .init_done        (init_done),
     .slice_id         (slice_number),
+    .tpid_alt         (tpid_alt),
     .upl_rx_tvalid    (upl_rx_tvalid),
     .upl_rx_tdata     (upl_rx_tdata),
     .upl_rx_tkeep     (upl_rx_tkeep),
--- a/rtl/slice/sdmx_slice_cfg.sv
+++ b/rtl/slice/sdmx_slice_cfg.sv
@@ -11,6 +11,7 @@
   input  logic [31:0] cfg_wdata,
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
+  output logic        tpid_alt,
 
   output logic        tbl_req,
   output logic [1:0]  tbl_sel,
@@ -77,6 +78,15 @@
   assign index_load = write_strobe & (access_addr == ADDR_TBL_INDEX);
   assign wdata_load = write_strobe & (access_addr == ADDR_TBL_WDATA);
 
+  // alternative tpid enable
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tpid_alt <= 1'b0;
+    end else if (write_strobe & (access_addr == ADDR_TPID_ALT)) begin
+      tpid_alt <= access_wdata[0];
+    end
+  end
+
   // table command
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -183,7 +193,7 @@
   always_comb begin
     case (access_addr)
       ADDR_SLICE_ID:     read_value = {30'd0, slice_id};
-      ADDR_TPID_ALT:     read_value = '0;
+      ADDR_TPID_ALT:     read_value = {31'd0, tpid_alt};
       ADDR_SLICE_STATUS: read_value = {31'd0, init_done};
       ADDR_TBL_INDEX:    read_value = {20'd0, tbl_index};
       ADDR_TBL_WDATA:    read_value = tbl_wdata;
--- a/rtl/slice/sdmx_slice_upl_rx.sv
+++ b/rtl/slice/sdmx_slice_upl_rx.sv
@@ -5,6 +5,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]   slice_id,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic         tpid_alt,
 
   input  logic         upl_rx_tvalid,
   input  logic [127:0] upl_rx_tdata,
@@ -114,7 +115,7 @@
   logic tpid_hit;
 
   always_ff @(posedge clk) begin
-    tpid_hit <= in_keep[13] && in_data[111:96] == 16'hA888;
+    tpid_hit <= in_keep[13] && (in_data[111:96] == 16'hA888 || (tpid_alt && in_data[111:96] == 16'h0091));
   end
 
   // parse stage
--- a/tb/sdmx_tb.sv
+++ b/tb/sdmx_tb.sv
@@ -2278,6 +2278,69 @@
       finish_run();
     endtask
 
+    // TPID 0x9100 behind each slice's TPID_ALT bit
+    function uplink_item tpid_frame(int lane, bit alternative, int index);
+      uplink_item item;
+      item = uplink_frame('h3A0 + lane, unknown_mac(), net_mac(60 + lane, index), rng.range(64, 200), 4);
+      if (alternative) begin
+        item.data[12] = 8'h91;
+        item.data[13] = 8'h00;
+      end
+      return item;
+    endfunction
+
+    task set_tpid_alt(int slice, bit enable);
+      reg_write(slice_reg(slice, 'h01), {31'h7FFF_FFFF, enable});
+      for (int s = 0; s < 4; s++) begin
+        if (slice < 0 || slice == s) model.tpid_alt[s] = enable;
+      end
+    endtask
+
+    task wait_uplink_idle(int lane);
+      while (upl_queue[lane].size() > 0 || upl_current[lane] != null) wait_cycles(4);
+      wait_cycles(4);
+    endtask
+
+    task run_tpid_alt();
+      for (int s = 0; s < 4; s++) reg_expect(slice_reg(s, 'h01), 32'd0, "TPID_ALT after reset");
+      for (int i = 0; i < 4; i++) set_channel(60 + i, 0, i, i, 'h3A0 + i, 0, random_members(4));
+
+      // both TPIDs with the bit clear everywhere, then set on slice 1 alone
+      for (int pass = 0; pass < 2; pass++) begin
+        if (pass == 1) set_tpid_alt(1, 1);
+        for (int s = 0; s < 4; s++) reg_expect(slice_reg(s, 'h01), {31'd0, model.tpid_alt[s]}, "TPID_ALT");
+        for (int i = 0; i < 4; i++) begin
+          for (int n = 0; n < 12; n++) send_uplink(i, tpid_frame(i, n % 2, 100 * pass + n));
+        end
+        finish_run();
+      end
+      reg_expect(SLICE_ALL + 'h01, 32'd0, "TPID_ALT of slice 0 through the broadcast address");
+
+      // the bit changed between frames on slice 2
+      for (int n = 0; n < 8; n++) begin
+        send_uplink(2, tpid_frame(2, 1, 200 + n));
+        send_uplink(2, tpid_frame(2, 0, 300 + n));
+        wait_uplink_idle(2);
+        set_tpid_alt(2, n % 2 == 0);
+      end
+      finish_run();
+
+      // broadcast write, then the resets
+      set_tpid_alt(-1, 1);
+      for (int s = 0; s < 4; s++) reg_expect(slice_reg(s, 'h01), 32'd1, "TPID_ALT after a broadcast write");
+      set_tpid_alt(-1, 0);
+      set_tpid_alt(3, 1);
+      apply_reset(0, 1, RESET_NS);
+      reg_expect(slice_reg(3, 'h01), 32'd1, "TPID_ALT after a register reset");
+      for (int n = 0; n < 6; n++) send_uplink(3, tpid_frame(3, n % 2, 400 + n));
+      finish_run();
+      apply_reset(1, 0, RESET_NS);
+      reg_expect(slice_reg(3, 'h01), 32'd0, "TPID_ALT after a core reset");
+      for (int i = 0; i < 4; i++) set_channel(60 + i, 0, i, i, 'h3A0 + i, 0, random_members(4));
+      for (int n = 0; n < 6; n++) send_uplink(3, tpid_frame(3, n % 2, 500 + n));
+      finish_run();
+    endtask
+
     // seeded random mix
     task run_random();
       int chans [$];
@@ -2398,7 +2461,10 @@
       "reset_alone": bench.run_reset_alone();
       "reset_cross": bench.run_reset_cross();
       "reset_random": bench.run_reset_random();
-      "limits": bench.run_limits();
+      "limits": begin
+        bench.run_limits();
+        if ($test$plusargs("tpid_alt")) bench.run_tpid_alt();
+      end
       "random": bench.run_random();
       default: fail({"unknown test ", test_name});
     endcase
