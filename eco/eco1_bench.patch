diff --git a/tb/bombarral_tb.sv b/tb/bombarral_tb.sv
index fabc1bf..b39fc65 100644
--- a/tb/bombarral_tb.sv
+++ b/tb/bombarral_tb.sv
@@ -363,20 +363,36 @@ module bombarral_tb;
       f.fcs_expect = FCS_EITHER;
   endfunction
 
+  // In test mode the chip clocks its RMII registers from clk_core, so the drivers follow it there and the monitors
+  // sample on its falling edge, half a period clear of the edge that launches the transmit dibits
+  task automatic rmii_drive_edge();
+    if (test_mode === 1'b1)
+      @(negedge clk_core);
+    else
+      @(negedge clk_ref);
+  endtask
+
+  task automatic rmii_sample_edge();
+    if (test_mode === 1'b1)
+      @(negedge clk_core);
+    else
+      @(posedge clk_ref);
+  endtask
+
   task automatic drive_port(int p);
     frame f;
     bytes_t line;
     int dibits;
     forever begin
       while (send_queue[p].size() == 0)
-        @(negedge clk_ref);
+        rmii_drive_edge();
       f = send_queue[p].pop_front();
       driver_busy[p] = 1'b1;
       while ($realtime < f.start_ns)
-        @(negedge clk_ref);
+        rmii_drive_edge();
       line = f.data;
       append_fcs(line, f.fcs);
-      @(negedge clk_ref);
+      rmii_drive_edge();
 
       // preamble and start frame delimiter
       for (int i = 0; i < 32; i++) begin
@@ -385,7 +401,7 @@ module bombarral_tb;
         rx_dibit[p] = (i == 31) ? 2'b11 : 2'b01;
         if (i == 31)
           f.sfd_in_ns = $realtime + REF_NS / 2.0;
-        @(negedge clk_ref);
+        rmii_drive_edge();
       end
 
       // frame and fcs; crs_dv toggles over the fcs as a PHY's does when carrier drops early
@@ -394,7 +410,7 @@ module bombarral_tb;
         rx_dibit[p] = 2'(line[i / 4] >> (2 * (i % 4)));
         rx_valid[p] = (f.crs_toggle && i >= dibits - 16) ? 1'(i % 2) : 1'b1;
         rx_error[p] = (i == f.rx_er_at);
-        @(negedge clk_ref);
+        rmii_drive_edge();
       end
       rx_valid[p] = 1'b0;
       rx_dibit[p] = 2'b00;
@@ -406,7 +422,7 @@ module bombarral_tb;
 
       // inter-frame gap
       repeat (47)
-        @(negedge clk_ref);
+        rmii_drive_edge();
       driver_busy[p] = 1'b0;
     end
   endtask
@@ -586,7 +602,7 @@ module bombarral_tb;
     idle = 1000;
     tx_current[p] = -1;
     forever begin
-      @(posedge clk_ref);
+      rmii_sample_edge();
       if (!monitor_on) begin
         active = 1'b0;
         dibits.delete();
@@ -624,11 +640,26 @@ module bombarral_tb;
 
   // rst_n is raised before it falls so that its falling edge is seen whatever the start, and SCK pulses with
   // the select high while rst_n is low, so that the SPI registers take their reset from a random start too
-  task automatic pulse_rst_n(input real rise_phase_ns = -1.0);
+  task automatic pulse_rst_n(input real rise_phase_ns = -1.0, input bit scan_pulse = 1'b0);
     rst_n = 1'b1;
     #(10.0);
     rst_n = 1'b0;
     #(50.0);
+
+    // scan_en opens every clock gate, and in the netlists it also selects the scan chains. It is raised only
+    // while rst_n holds every register that has a reset, so a shift can change only registers without one, which
+    // the gate-level runs already start from random values.
+    if (scan_pulse) begin
+      @(negedge clk_core);
+      scan_en = 1'b1;
+      repeat (6) begin
+        @(negedge clk_core);
+        check(rmii_tx_en === 8'h00 && irq === 1'b0 && spi_miso === 1'b0,
+              "an output left its reset value while scan_en was high");
+      end
+      scan_en = 1'b0;
+    end
+
     repeat (3) begin
       spi_sck = 1'b1;
       #(SCK_NS / 2.0);
@@ -646,9 +677,9 @@ module bombarral_tb;
     reset_release_ns = $realtime;
   endtask
 
-  task automatic chip_reset();
+  task automatic chip_reset(input bit scan_pulse = 1'b0);
     monitor_on = 1'b0;
-    pulse_rst_n();
+    pulse_rst_n(-1.0, scan_pulse);
     model.reset_chip();
     for (int p = 0; p < PORTS; p++)
       tx_seen[p] = 0;
@@ -659,8 +690,8 @@ module bombarral_tb;
   endtask
 
   // start of every run: reset and wait out the table clear
-  task automatic start_chip();
-    chip_reset();
+  task automatic start_chip(input bit scan_pulse = 1'b0);
+    chip_reset(scan_pulse);
     #(CLEAR_NS);
   endtask
 
diff --git a/tb/bombarral_tests.svh b/tb/bombarral_tests.svh
index a4fccb0..bf1295d 100644
--- a/tb/bombarral_tests.svh
+++ b/tb/bombarral_tests.svh
@@ -224,7 +224,9 @@ task automatic test_workload();
   real t0;
   frame blocker[PORTS];
   frame behind[PORTS][$];
-  start_chip();
+
+  // the one run whose chip reset raises scan_en, so that every clock gate's test enable toggles
+  start_chip(1'b1);
   load_permutation(PORTS, 1);
   table_add(16'h3000, 8'd1 << partner(0), 1'b0);
   table_add(16'h3005, 8'd1 << partner(5), 1'b0);
@@ -438,67 +440,48 @@ task automatic core_clocked_read(input int address, output bit [31:0] data);
   data = in_bits[31:0];
 endtask
 
-// a bulk frame into port 0 with a dibit each clk_core cycle, out of every other port by its reset mask
-task automatic core_clocked_frame();
-  frame f;
-  bytes_t line;
-  bit [1:0] expected[$];
-  bit [1:0] seen[PORTS][$];
-  bit [PORTS-1:0] ended;
-  string wrong;
-  f = new_frame(0, KIND_BULK, 64);
-  line = f.data;
-  append_fcs(line, f.fcs);
-  for (int i = 0; i < 32; i++)
-    expected.push_back(i == 31 ? 2'b11 : 2'b01);
-  for (int i = 0; i < line.size() * 4; i++)
-    expected.push_back(2'(line[i / 4] >> (2 * (i % 4))));
-
-  fork
-    begin
-      foreach (expected[i]) begin
-        @(negedge clk_core);
-        rx_valid[0] = 1'b1;
-        rx_dibit[0] = expected[i];
-      end
-      @(negedge clk_core);
-      rx_valid[0] = 1'b0;
-      rx_dibit[0] = 2'b00;
-    end
-    begin
-      ended = 0;
-      repeat (3 * expected.size() + 200) begin
-        @(negedge clk_core);
-        for (int p = 1; p < PORTS; p++)
-          if (rmii_tx_en[p] === 1'b1) begin
-            seen[p].push_back(rmii_txd[2*p +: 2]);
-            check(!ended[p], $sformatf("port %0d in test mode: rmii_tx_en rose again", p));
-          end else if (seen[p].size() != 0)
-            ended[p] = 1'b1;
-      end
-    end
-  join
-  check(rmii_tx_en === 8'h00, "rmii_tx_en still high at the end of the test-mode frame");
-  wrong = "";
-  for (int p = 1; p < PORTS; p++)
-    if (seen[p] != expected)
-      wrong = {wrong, $sformatf(" %0d (%0d dibits)", p, seen[p].size())};
-  check(wrong == "", $sformatf("a frame of %0d dibits into port 0 in test mode left wrong on ports%s",
-                               expected.size(), wrong));
-endtask
-
 // ------------------------------------------------------------------------------------------------
-// test mode with the scan enable low: a frame on clk_core. Forwarding is not defined in test mode, since the clock
-// gates are held open, so this run is left out of the bench runs and shows only how the design behaves there.
+// test mode with the scan enable low: the RMII and SPI registers run on clk_core, and every clock gate follows its
+// enable, so frames are forwarded as in normal operation, at a dibit each clk_core cycle
 
 task automatic test_test_mode();
   bit [31:0] value;
+  frame f;
+  real t0;
   test_mode = 1'b1;
   scan_en = 1'b0;
   core_clocked_read(REG_IRQ_ENABLE, value);
   check(value == 0, $sformatf("IRQ_ENABLE read first in test mode gave 0x%08h", value));
+  model.reset_chip();
   wait_until(reset_release_ns + CLEAR_NS);
-  core_clocked_frame();
+  monitor_on = 1'b1;
+
+  // dropped frames first, so that their queue slots are free again before the good frames are classified
+  t0 = $realtime + 100.0;
+  f = new_frame(1, KIND_BULK, 100);
+  f.fcs = ~f.fcs;
+  f.start_ns = t0;
+  send(f);
+  f = new_frame(2, KIND_BULK, 40);
+  f.start_ns = t0 + 50.0;
+  send(f);
+  f = new_frame(5, KIND_BULK, 90, 0, 1);
+  f.rx_er_at = 4 * 60 + 1;
+  f.start_ns = t0 + 100.0;
+  send(f);
+  void'(queue_frame(4, KIND_GOOSE, 80, 16'h0E0E, 0, 0, t0 + 150.0));
+
+  // good frames of one to five cells by the reset masks, two of them from port 0 to keep their order
+  void'(queue_frame(0, KIND_BULK, 64, 0, 0, 0, t0 + 4000.0));
+  void'(queue_frame(3, KIND_BULK, 300, 0, 1, 0, t0 + 4200.0));
+  void'(queue_frame(6, KIND_BULK, 129, 0, 0, 0, t0 + 4400.0));
+  void'(queue_frame(0, KIND_BULK, 65, 0, 1));
+  drain();
+
+  // back to normal operation: test_mode falls while rst_n is held low
+  monitor_on = 1'b0;
+  rst_n = 1'b0;
+  #(20.0);
   test_mode = 1'b0;
   chip_reset();
   reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after leaving test mode");
@@ -1703,6 +1686,7 @@ initial begin
   if (test_name == "forwarding") begin
     test_found = 1'b1;
     test_forwarding();
+    test_filter();
     finish_run();
   end
 end
@@ -1716,15 +1700,6 @@ initial begin
   end
 end
 
-initial begin
-  @(tests_start);
-  if (test_name == "filter") begin
-    test_found = 1'b1;
-    test_filter();
-    finish_run();
-  end
-end
-
 initial begin
   @(tests_start);
   if (test_name == "bist") begin
