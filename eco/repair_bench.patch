diff -ruN a/tb/erodium_smu_tb.sv b/tb/erodium_smu_tb.sv
--- a/tb/erodium_smu_tb.sv	2026-12-28 07:49:32.874969717 +0000
+++ b/tb/erodium_smu_tb.sv	2026-12-28 08:04:11.426136149 +0000
@@ -156,7 +156,6 @@
   int en_confirmed;
 
   // core reset
-  bit out_data_free;
   bit in_core_reset;
   bit core_reset_event;
   int core_fall_cycle;
@@ -178,7 +177,6 @@
   bit q_zb [QSIZE];
   bit q_flush [QSIZE];
   bit q_tent [QSIZE];
-  bit q_opt [QSIZE];
   int q_head;
   int q_tail;
 
@@ -190,6 +188,7 @@
   int gap_left;
   bit single_row;
   bit probe_armed;
+  bit restart_armed;
   bit allow_rows_in_ctrl;
   bit pres_valid;
   int pres_cycle;
@@ -216,6 +215,7 @@
   bit cmd_pending;
   bit cmd_done;
   bit cmd_aborted;
+  bit cut_open;
   bit cmd_write;
   bit [7:0] cmd_addr;
   bit [31:0] cmd_wdata;
@@ -322,6 +322,7 @@
     gap_left = 0;
     single_row = 0;
     probe_armed = 0;
+    restart_armed = 0;
     allow_rows_in_ctrl = 0;
     pres_valid = 0;
     pres_cycle = 0;
@@ -340,6 +341,7 @@
     cmd_pending = 0;
     cmd_done = 1;
     cmd_aborted = 0;
+    cut_open = 0;
     cmd_write = 0;
     cmd_addr = 0;
     cmd_wdata = 0;
@@ -408,7 +410,6 @@
     q_zb[i] = zb;
     q_flush[i] = is_flush;
     q_tent[i] = en_pending;
-    q_opt[i] = 0;
     q_tail = q_tail + 1;
   endfunction
 
@@ -475,8 +476,10 @@
     return !error_any() && m_error_x != 0;
   endfunction
 
+  // The active copy may load in the cycle in which the last row is in the
+  // output register, since that row has already taken its configuration.
   function automatic bit model_idle();
-    return !s_active && !fl_busy && cycle > pipe_until && !fp_pending && !en_pending;
+    return !s_active && cycle >= pipe_until && !fp_pending && !en_pending;
   endfunction
 
   // {has_alt, alt, dc, v}: the value, its don't-care bits and a second possible value
@@ -565,16 +568,11 @@
     return 1'b0;
   endfunction
 
-  // core reset: rows in flight are lost, outputs stop within 3 cycles
+  // core reset, acting at the third clk edge after rst_n falls
+  // Rows due by that edge have come out whole, and the slices, reset one
+  // edge later, give none after it.
   function automatic void apply_core_reset();
-    int k;
-    k = q_head;
-    while (k < q_tail && q_due[qi(k)] <= core_fall_cycle + 2) begin
-      q_opt[qi(k)] = 1'b1;
-      q_tent[qi(k)] = 1'b0;
-      k = k + 1;
-    end
-    q_tail = k;
+    q_tail = q_head;
     m_enable = 0;
     m_enable_alt_v = 0;
     m_shape = 0;
@@ -721,8 +719,6 @@
         q_head = q_head + 1;
       end else if (q_tent[i]) begin
         resolve_disable(i);
-      end else if (q_opt[i] || core_reset_event || !rst_n) begin
-        q_head = q_head + 1;
       end else begin
         fail($sformatf("out_valid low in cycle %0d, expected %s row %0d of plane %0d", cycle,
                        q_flush[i] ? "flush" : "ingest", q_y[i], q_c[i]));
@@ -732,10 +728,9 @@
       fail($sformatf("out_valid high in cycle %0d with no row due", cycle));
       return;
     end
-    // out_data is undefined from a core reset until the next out_valid
-    if (!rst_n) out_data_free = 1'b1;
-    if (valid) out_data_free = 1'b0;
-    if (!valid && !out_data_free && out_data !== last_out_data) fail($sformatf("out_data changed in cycle %0d with out_valid low", cycle));
+    // out_data may load at the slices' reset edge, with out_valid low
+    if (!valid && out_data !== last_out_data && !(in_core_reset && cycle == core_fall_cycle + 4))
+      fail($sformatf("out_data changed in cycle %0d with out_valid low", cycle));
   endfunction
 
   // the row presented last cycle is accepted or dropped in this one
@@ -744,7 +739,7 @@
     if (!pres_valid) return;
     pres_valid = 1'b0;
     n = pres_cycle;
-    if (!rst_n || in_core_reset) return;
+    if (in_core_reset) return;
     if (n <= core_rise_cycle + 1) return;
     if (n == core_rise_cycle + 2) begin
       // the reset synchronizer may still hold this one
@@ -776,7 +771,8 @@
         fail("bench: stream start with the configuration unknown");
         return;
       end
-      if (!idle_prev && (m_act_shape != m_shape || m_act_boundary != m_boundary)) begin
+      // a stream behind rows still in the pipeline keeps the previous copy
+      if (!idle_prev && cycle > pipe_until && (m_act_shape != m_shape || m_act_boundary != m_boundary)) begin
         fail("bench: stream start in the cycle the configuration loads");
         return;
       end
@@ -813,7 +809,7 @@
       return;
     end
     if (en_pending && en_acked && cycle > en_ack_cycle + 7 && !q_has_tentative()) finalize_disable();
-    idle = model_idle() && !accepted_now && rst_n && !in_core_reset;
+    idle = model_idle() && !accepted_now && !in_core_reset;
     if (idle) begin
       m_act_shape = m_shape;
       m_act_boundary = m_boundary;
@@ -843,6 +839,13 @@
     end else if (probe_armed && fl_busy && cycle >= fl_start + 7 && cycle <= fl_end) begin
       present = cycle >= fl_end - 1 || rnd() % 3 == 0;
       if (cycle == fl_end) probe_armed = 1'b0;
+    end else if (restart_armed) begin
+      // the first row in the cycle of the last flush row's output
+      if (plan_rows > 0 && fl_busy && cycle == fl_end) begin
+        present = 1'b1;
+        plan_rows = plan_rows - 1;
+        restart_armed = 1'b0;
+      end
     end else if (plan_rows > 0 && cycle >= rows_stop_at) begin
       plan_rows = 0;
       rows_stop_at = 1 << 30;
@@ -880,7 +883,7 @@
     if (started) begin
       if (checks_on) check_outputs();
       last_out_data = out_data;
-      if (core_reset_event) begin
+      if (core_reset_event && cycle >= core_fall_cycle + 3) begin
         core_reset_event = 1'b0;
         in_core_reset = 1'b1;
         apply_core_reset();
@@ -1139,16 +1142,58 @@
         rd_open = 1'b0;
       end
       cmd_aborted = 1'b1;
+      cut_open = 1'b1;
     end
     hstate = H_IDLE;
     if (!cmd_pending) cmd_done = 1'b1;
   endfunction
 
-  real ack_rise_time = -1000.0;
-  real reg_fall_time = -1000.0;
+  // the read data of the transfer cut off by the register reset
+  function automatic void cut_read_data();
+    bit [96:0] m;
+    if (!rs_match(reg_rdata)) begin
+      m = model_value(cur_addr);
+      fail($sformatf("%s reads %h before the register reset acts, model %h", register_name(cur_addr), reg_rdata,
+                     m[31:0]));
+      return;
+    end
+    read_resolve(cur_addr, reg_rdata);
+  endfunction
 
-  always @(posedge reg_ack) ack_rise_time = $realtime;
-  always @(negedge reg_rst_n) reg_fall_time = $realtime;
+  // The register reset acts at its third reg_clk edge. Up to then a read may
+  // load its data and a transfer may complete, even after the host has
+  // given it up, and a write so completed has taken place once.
+  function automatic void transfer_in_reset();
+    bit reading;
+    reading = (hstate == H_REQ || cut_open) && !cur_write;
+    if (reg_rdata !== prev_rdata) begin
+      if (reg_rdata === 32'h0 && !(reading && rs_match(reg_rdata))) begin
+        fail("reg_rdata cleared before the third reg_clk edge of the register reset");
+        return;
+      end
+      if (!reading) begin
+        fail("reg_rdata changed during the register reset");
+        return;
+      end
+      cut_read_data();
+      if (failed) return;
+    end
+    if (hstate == H_REQ && reg_ack === 1'b1) begin
+      host_complete();
+    end else if (reg_ack === 1'b1 && !prev_ack) begin
+      if (!cut_open) begin
+        fail("reg_ack rose during the register reset");
+        return;
+      end
+      cut_open = 1'b0;
+      if (cur_write) begin
+        abort_time = -1000.0;
+        write_acked(cur_addr, cur_wdata, core_fall_time > req_time + 5.0);
+      end else begin
+        cut_read_data();
+      end
+    end
+  endfunction
 
   always @(posedge reg_clk) begin
     if (started) begin
@@ -1161,17 +1206,18 @@
     if (started) begin
       rcycle = rcycle + 1;
       if (!reg_rst_n) begin
-        if (reg_checks_on && reg_rdata !== prev_rdata && reg_rdata !== 32'h0)
-          fail("reg_rdata changed during the register reset");
+        if (reg_checks_on && reg_reset_edges < 3) transfer_in_reset();
         if (!reg_reset_seen) host_abort();
         reg_reset_seen = 1'b1;
-        if (reg_checks_on) begin
-          if (reg_ack && ack_rise_time > reg_fall_time) fail("reg_ack rose during the register reset");
-          if (reg_reset_edges >= 1 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
-            fail("reg_ack or reg_rdata not cleared at the first reg_clk edge of the register reset");
+        if (reg_reset_edges >= 3) cut_open = 1'b0;
+        if (reg_checks_on && reg_reset_edges >= 3) begin
+          if (reg_ack && !prev_ack) fail("reg_ack rose during the register reset");
+          if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
+            fail("reg_ack or reg_rdata not cleared at the third reg_clk edge of the register reset");
         end
       end else begin
         reg_reset_seen = 1'b0;
+        cut_open = 1'b0;
         if (reg_checks_on) begin
           if (hstate == H_IDLE && reg_ack !== 1'b0) fail("reg_ack high without a request");
           if (reg_rdata !== prev_rdata && !(hstate == H_REQ && !cur_write)) fail("reg_rdata changed outside a read");
@@ -1570,6 +1616,52 @@
     send_rows(6 * 3, 0, 0);
     flush_stream();
     expect_reg(ERROR, 32'h0);
+
+    restart_after_flush();
+  endtask
+
+  // streams started back to back after complete flushes
+  // Each stream's first row comes in the cycle of the previous stream's last
+  // flush row output, with the shape and boundary written during that stream.
+  task automatic restart_after_flush();
+    int heights [7];
+    int depths [7];
+    bit periodic [7];
+    bit [31:0] boundaries [7];
+    heights = '{2, 3, 1, 128, 5, 2, 0};
+    depths = '{2, 1, 3, 2, 1, 4, 0};
+    periodic = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
+    boundaries = '{32'h1111_1111, 32'h2222_2222, 32'hffff_ffff, 32'h0, 32'h0, 32'h0, 32'h0};
+
+    // random values one by one, since Verilator reads a function call in an
+    // array pattern as 0
+    heights[6] = urange(4, 40);
+    depths[6] = urange(1, 3);
+    periodic[6] = rnd() % 2 == 1;
+    boundaries[3] = rnd();
+    boundaries[5] = rnd();
+    boundaries[6] = rnd();
+
+    if (!m_enable) reg_wr(CTRL, 32'h1);
+    configure(heights[0], depths[0], periodic[0], boundaries[0]);
+    rows_begin(heights[0] * 3, 0, 0);
+    for (int k = 1; k < 7; k++) begin
+      wait (s_active && s_g >= 1);
+      configure(heights[k], depths[k], periodic[k], boundaries[k]);
+      rows_wait();
+
+      // flush and restart
+      restart_armed = 1'b1;
+      rows_begin(heights[k] * 3, 0, 0);
+      reg_wr(CTRL, 32'h3);
+      wait (!restart_armed);
+      expect_reg(ACTIVE_SHAPE, shape_word(heights[k], depths[k], periodic[k]));
+      expect_reg(ACTIVE_BOUNDARY, boundaries[k]);
+    end
+    rows_wait();
+    flush_stream();
+    poll_idle();
+    expect_reg(ERROR, 32'h0);
   endtask
 
   task automatic run_drops();
