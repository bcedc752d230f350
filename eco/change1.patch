--- a/designs/sdmx_slice.json
+++ b/designs/sdmx_slice.json
@@ -64,7 +64,7 @@
       "+test=sweep",
       "+test=learn",
       "+test=flood_err",
-      "+test=credits",
+      "+test=credits +uplink_first",
       "+test=stalls",
       "+test=tables",
       "+test=reset_alone",
--- a/designs/sdmx_top.json
+++ b/designs/sdmx_top.json
@@ -69,7 +69,7 @@
       "+test=sweep",
       "+test=learn",
       "+test=flood_err",
-      "+test=credits",
+      "+test=credits +uplink_first",
       "+test=stalls",
       "+test=tables",
       "+test=reset_alone",
--- a/model/sdmx_model_pkg.sv
+++ b/model/sdmx_model_pkg.sv
@@ -37,6 +37,7 @@
 
   localparam bit [7:0] DEST_UPLINK = 8'h80;
   localparam int MAX_FRAME_BYTES = 2048;
+  localparam int UPLINK_FIRST_BELOW = 16;
 
   class sdmx_copy;
     int out = 0;
@@ -401,6 +402,13 @@
       return v;
     endfunction
 
+    // A hairpin frame that meets an uplink frame at its host lane's arbiter is dropped and counted
+    // in HOST_NOCREDIT when the lane holds 1 to 15 credits. With no credit the uplink frame is
+    // dropped instead, and the hairpin frame waits.
+    static function bit hairpin_loses(int credits, bit uplink_waiting);
+      return uplink_waiting && credits > 0 && credits < UPLINK_FIRST_BELOW;
+    endfunction
+
   endclass
 
 endpackage
--- a/rtl/top/sdmx_xbar_arbiter.sv
+++ b/rtl/top/sdmx_xbar_arbiter.sv
@@ -34,6 +34,9 @@
   // destination FIFO from overflowing.
   localparam logic [4:0] HOLD_BELOW = 5'd8;
 
+  localparam logic [7:0] UPLINK_SOURCES = 8'h0F;
+  localparam logic [6:0] UPLINK_FIRST_BELOW = 7'd16;
+
   logic [7:0] request_q;
   logic [7:0] accept_q;
   logic [7:0] last_soon_q;
@@ -48,6 +51,10 @@
 
   logic [7:0] recent_drop;
   logic [7:0] eligible;
+  logic       credits_low;
+  logic       uplink_first;
+  logic [7:0] contenders;
+  logic [7:0] hairpin_lost;
   logic [7:0] candidates;
   logic [7:0] pick;
   logic [7:0] pick_after;
@@ -123,10 +130,15 @@
   // cycle is already open, so that outputs can still grant its next frame together.
   assign eligible = request_q & ~recent_drop & ~taken;
 
+  // Below a quarter of the lane's credits uplink frames go first. A hairpin frame that loses to a
+  // granted uplink frame is dropped, so that the host's queue behind it keeps moving.
+  assign uplink_first = credits_low & |(eligible & UPLINK_SOURCES);
+  assign contenders = uplink_first ? (eligible & UPLINK_SOURCES) : eligible;
+
   always_comb begin
-    candidates = eligible & after_q;
+    candidates = contenders & after_q;
     if (candidates == '0) begin
-      candidates = eligible;
+      candidates = contenders;
     end
 
     pick = '0;
@@ -146,7 +158,8 @@
 
   // grant or drop
   assign grant_next = (decide & has_credit) ? pick : '0;
-  assign drop_next = (decide & ~has_credit) ? pick : '0;
+  assign hairpin_lost = (decide & has_credit & uplink_first) ? (eligible & ~UPLINK_SOURCES) : '0;
+  assign drop_next = (decide & ~has_credit) ? pick : hairpin_lost;
 
   always_comb begin
     owner_next = owner_q;
@@ -256,12 +269,14 @@
     // back in request_q. Masking it avoids a second drop of the frame behind it.
     assign recent_drop = drop_sent | drop_d1_q | drop_d2_q;
     assign has_credit = (credits_q != '0) | credit_in_q | returned;
+    assign credits_low = credits_q < UPLINK_FIRST_BELOW;
     assign crd_ready = ready_q;
     assign frame_credits = credits_q;
     assign nocredit_count = nocredit_q;
   end else begin : g_uplink
     assign recent_drop = '0;
     assign has_credit = 1'b1;
+    assign credits_low = 1'b0;
     assign crd_ready = 1'b0;
     assign frame_credits = '0;
     assign nocredit_count = '0;
@@ -275,6 +290,11 @@
   space_bound: assert property (@(posedge clk) disable iff (!rst_n) space_q <= FIFO_BEATS)
     else $error("output %0d: more credits than fifo entries", OUTPUT);
 
+  // Only the lane's own H2N source sends hairpin frames to it, so a cycle drops one frame at most
+  // and the counter adds one.
+  one_drop: assert property (@(posedge clk) disable iff (!rst_n) (drop_sent & (drop_sent - 8'd1)) == '0)
+    else $error("output %0d: two frames dropped in one cycle", OUTPUT);
+
   one_owner: assert property (@(posedge clk) disable iff (!rst_n)
     (owner_q & (owner_q - 8'd1)) == '0)
     else $error("output %0d: two owners", OUTPUT);
--- a/tb/sdmx_tb.sv
+++ b/tb/sdmx_tb.sv
@@ -238,6 +238,7 @@
   int delivered_out [8] = '{default: 0};
   int delivered_source [8] = '{default: 0};
   int credit_optional [4] = '{default: 0};
+  bit hairpin_may_lose [4] = '{default: 0};
 
   // expected counters as ranges
   longint count_low [4][64] = '{default: '{default: 0}};
@@ -286,7 +287,7 @@
     e.slice = slice;
     e.copy = copy;
     e.may_errdrop = may_errdrop;
-    e.may_lack_credit = copy.out < 4 && credit_optional[copy.out] != 0;
+    e.may_lack_credit = copy.out < 4 && (credit_optional[copy.out] != 0 || (source >= 4 && hairpin_may_lose[copy.out]));
     if (pending.exists(longint'(id) * 8 + copy.out)) fail($sformatf("frame id %0d offered twice", id));
     pending[longint'(id) * 8 + copy.out] = e;
   endfunction
@@ -1803,6 +1804,111 @@
       finish_run();
     endtask
 
+    // Uplink frames first below a quarter of the credits. On lane L, channel 36 + L carries the
+    // frames of uplink L, channel 40 + L the long frames of the next uplink, and channel 44 + L
+    // host L's hairpin frames to vport 9. Channel 48 carries host 0's frames to uplink 3.
+    task run_uplink_first();
+      bit [47:0] target [4];
+      int low;
+      int high;
+      longint dropped_before;
+      longint host_sent;
+      bit checked;
+      for (int lane = 0; lane < 4; lane++) begin
+        set_channel(36 + lane, 0, lane, lane, 'h360 + lane, 0, random_members(4));
+        set_channel(40 + lane, 0, lane, (lane + 1) % 4, 'h364 + lane, 0, random_members(4));
+        set_channel(44 + lane, 1, lane, (lane + 2) % 4, 'h368 + lane, 0, random_members(4));
+        target[lane] = net_mac(44 + lane, 1);
+        lk_place(44 + lane, target[lane], 9, ST_STATIC);
+      end
+      set_channel(48, 0, 0, 3, 'h36C, 0, random_members(4));
+
+      // One uplink and one hairpin frame wait behind a long uplink frame, so that they meet at
+      // the grant that ends it. The long frame's credit stays out until then, and the lane holds
+      // one credit less than the DMA's buffers at that grant: 16, then 15.
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int buffers = 17; buffers >= 16; buffers--) begin
+          host_item hairpin;
+          longint key;
+          int credits;
+          dma_buffers[lane] = buffers;
+          dma_delay_min[lane] = 1;
+          dma_delay_max[lane] = 4;
+          for (int n = 0; n < 48; n++) begin
+            send_uplink(lane, uplink_frame('h360 + lane, unknown_mac(), net_mac(36 + lane, 100 * buffers + n), 64, 2));
+          end
+          drain();
+          check_range(12'h024 + 12'(lane), buffers, buffers, $sformatf("HOST_CREDITS[%0d] before the meeting", lane));
+          credits = buffers - 1;
+          hairpin_may_lose[lane] = model.hairpin_loses(credits, 1);
+          dma_delay_min[lane] = 300;
+          dma_delay_max[lane] = 300;
+          send_uplink((lane + 1) % 4, uplink_frame('h364 + lane, unknown_mac(), net_mac(40 + lane, buffers), 1500, 4));
+          wait_cycles(30);
+          hairpin = host_frame(44 + lane, 4, target[lane], 60, 4);
+          key = longint'(hairpin.id) * 8 + lane;
+          send_uplink(lane, uplink_frame('h360 + lane, unknown_mac(), net_mac(36 + lane, buffers), 64, 4));
+          send_host(lane, hairpin);
+          drain();
+          if (pending.exists(key) && !hairpin_may_lose[lane]) begin
+            fail($sformatf("hairpin frame lost on lane %0d at %0d credits", lane, credits));
+          end
+          if (!pending.exists(key) && hairpin_may_lose[lane]) begin
+            fail($sformatf("hairpin frame delivered on lane %0d at %0d credits", lane, credits));
+          end
+          check_counters();
+          hairpin_may_lose[lane] = 0;
+        end
+        dma_buffers[lane] = DMA_BUFFERS;
+        dma_delay_min[lane] = 1;
+        dma_delay_max[lane] = 4;
+      end
+
+      // Two uplinks overload lane 0 while host 0 alternates hairpin frames and frames to the
+      // network. The network frames must all leave, so no hairpin frame may block the queue.
+      dma_buffers[0] = 12;
+      for (int n = 0; n < 56; n++) send_uplink(0, uplink_frame('h360, unknown_mac(), net_mac(36, 200 + n), 64, 2));
+      drain();
+      check_range(12'h024, 12, 12, "HOST_CREDITS[0] before the overload");
+      hairpin_may_lose[0] = model.hairpin_loses(12, 1);
+      dropped_before = nocredit[0];
+      for (int i = 0; i < 2; i++) begin
+        for (int n = 0; n < 400; n++) begin
+          uplink_item item;
+          item = uplink_frame('h360 + 4 * i, unknown_mac(), net_mac(36 + 4 * i, 300 + n), 64, paced_gap(n, wire_cycles(64), 4));
+          item.may_overflow = 1;
+          send_uplink(i, item);
+        end
+      end
+      for (int n = 0; n < 60; n++) begin
+        send_host(0, host_frame(44, 4, target[0], 60, 8));
+        send_host(0, host_frame(48, n % 128, unknown_mac(), 60, 8));
+      end
+      low = DMA_BUFFERS;
+      high = 0;
+      host_sent = -1;
+      checked = 0;
+      while (!traffic_idle()) begin
+        @(posedge clk_core);
+        if (dma_posted[0] < low) low = dma_posted[0];
+        if (dma_posted[0] > high) high = dma_posted[0];
+        if (host_sent < 0 && host_queue[0].size() == 0 && host_current[0] == null) host_sent = cycle;
+        if (host_sent >= 0 && cycle == host_sent + 300) begin
+          foreach (pending[key]) begin
+            if (pending[key].source == 4 && pending[key].copy.out == 7) fail("host 0's frames to the network stopped in the overload");
+          end
+          checked = 1;
+        end
+      end
+      if (!checked) fail("host 0's frames to the network did not leave before the overload ended");
+      $display("lane 0 held %0d to %0d credits in the overload", low, high);
+      if (low == 0 || high >= UPLINK_FIRST_BELOW) fail($sformatf("lane 0 held %0d to %0d credits in the overload", low, high));
+      finish_run();
+      $display("%0d of 60 hairpin frames lost to uplink frames in the overload", nocredit[0] - dropped_before);
+      if (nocredit[0] == dropped_before) fail("no hairpin frame lost to an uplink frame in the overload");
+      hairpin_may_lose[0] = 0;
+    endtask
+
     // MAC stalls inside frames during VEB floods
     task run_stalls();
       for (int i = 0; i < 4; i++) begin
@@ -2526,7 +2632,10 @@
       "learn": bench.run_learn();
       "uplink_priority": bench.run_uplink_priority();
       "flood_err": bench.run_flood_err();
-      "credits": bench.run_credits();
+      "credits": begin
+        bench.run_credits();
+        if ($test$plusargs("uplink_first")) bench.run_uplink_first();
+      end
       "stalls": bench.run_stalls();
       "tables": bench.run_tables();
       "reset_alone": bench.run_reset_alone();
