diff --git a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
index aa4663d..34466b7 100644
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -54,6 +54,20 @@ module scan_shift_tb;
   int checked[CHAINS];
   bit [CHAINS-1:0] done;
 
+  // capture plan from the netlist trace
+  int set_chain[$];
+  int set_depth[$];
+  bit set_bit[$];
+  bit register_loads[$];
+  int register_chain[$];
+  int register_depth[$];
+  bit register_inward[$];
+  int register_unload[$];
+  bit register_outward[$];
+  logic unloaded[$][2];
+  int load_cycles;
+  bit fill[CHAINS][];
+
   // pseudo-random bits, x^31 + x^28 + 1, one seed a chain
   function automatic bit next_bit(int chain);
     bit feedback;
@@ -96,6 +110,102 @@ module scan_shift_tb;
     end
   endtask
 
+  task automatic read_plan();
+    string text;
+    int fields[6];
+    for (int index = 0; $value$plusargs($sformatf("capture_set%0d=%%s", index), text); index++) begin
+      void'($sscanf(text, "%d,%d,%d", fields[0], fields[1], fields[2]));
+      set_chain.push_back(fields[0]);
+      set_depth.push_back(fields[1]);
+      set_bit.push_back(fields[2][0]);
+    end
+    for (int index = 0; $value$plusargs($sformatf("capture_register%0d=%%s", index), text); index++) begin
+      void'($sscanf(text, "%d,%d,%d,%d,%d,%d", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]));
+      register_loads.push_back(fields[0][0]);
+      register_chain.push_back(fields[1]);
+      register_depth.push_back(fields[2]);
+      register_inward.push_back(fields[3][0]);
+      register_unload.push_back(fields[4]);
+      register_outward.push_back(fields[5][0]);
+      unloaded.push_back('{1'bx, 1'bx});
+    end
+  endtask
+
+  // load, capture and unload; scan_en is low for the capture's rising edge only and high again before its falling
+  // edge, so the falling-edge flops shift as in the trace
+  task automatic capture_run(bit value);
+    int last_cycle;
+    bit pattern[CHAINS][];
+    last_cycle = load_cycles;
+    foreach (register_unload[index])
+      if (load_cycles + register_unload[index] > last_cycle)
+        last_cycle = load_cycles + register_unload[index];
+    for (int chain = 0; chain < CHAINS; chain++)
+      pattern[chain] = fill[chain];
+    foreach (set_chain[index])
+      pattern[set_chain[index]][load_cycles - 1 - set_depth[index]] = set_bit[index];
+    foreach (register_chain[index])
+      pattern[register_chain[index]][load_cycles - 1 - register_depth[index]] = value ^ register_inward[index];
+
+    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
+      #(PERIOD_NS / 4.0);
+      foreach (register_chain[index])
+        if (cycle == load_cycles + register_unload[index])
+          unloaded[index][value] = scan_out[register_chain[index]] ^ register_outward[index];
+      for (int chain = 0; chain < CHAINS; chain++)
+        scan_in[chain] = cycle < load_cycles ? pattern[chain][cycle] : 1'b0;
+      scan_en = cycle != load_cycles;
+      #(PERIOD_NS / 4.0);
+      clk_core = 1'b1;
+      #(PERIOD_NS / 4.0);
+      scan_en = 1'b1;
+      #(PERIOD_NS / 4.0);
+      clk_core = 1'b0;
+    end
+  endtask
+
+  // a closed gate's register must unload what was shifted in, an open gate's register the 1 on its data input
+  task automatic capture_check();
+    int failed;
+    bit passed;
+    read_plan();
+    if (register_chain.size() == 0) begin
+      $display("SCAN capture FAIL, no registers under test were given");
+      return;
+    end
+    load_cycles = 1;
+    foreach (set_depth[index])
+      if (set_depth[index] >= load_cycles)
+        load_cycles = set_depth[index] + 1;
+    foreach (register_depth[index])
+      if (register_depth[index] >= load_cycles)
+        load_cycles = register_depth[index] + 1;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      fill[chain] = new[load_cycles];
+      foreach (fill[chain][cycle])
+        fill[chain][cycle] = next_bit(chain);
+    end
+
+    capture_run(1'b0);
+    capture_run(1'b1);
+
+    failed = 0;
+    foreach (register_chain[index]) begin
+      if (register_loads[index])
+        passed = unloaded[index][0] === 1'b1 && unloaded[index][1] === 1'b1;
+      else
+        passed = unloaded[index][0] === 1'b0 && unloaded[index][1] === 1'b1;
+      $display("SCAN capture register %0d %s %s, shifted in 0 and 1, unloaded %b and %b", index,
+               register_loads[index] ? "loaded" : "kept", passed ? "PASS" : "FAIL", unloaded[index][0],
+               unloaded[index][1]);
+      failed += !passed;
+    end
+    if (failed)
+      $display("SCAN capture FAIL, %0d of %0d registers", failed, register_chain.size());
+    else
+      $display("SCAN capture PASS, %0d registers", register_chain.size());
+  endtask
+
   initial begin
     max_cycles = 20000;
     payload_bits = 512;
@@ -147,6 +257,8 @@ module scan_shift_tb;
         $display("SCAN chain %0d FAIL, %0d of %0d pattern bits checked when the run ended", chain, checked[chain],
                  payload_bits);
     end
+
+    capture_check();
     $display("SCAN END");
     $finish;
   end
