diff --git a/rtl/chip/bombarral.sv b/rtl/chip/bombarral.sv
index aa5011d..9f06990 100644
--- a/rtl/chip/bombarral.sv
+++ b/rtl/chip/bombarral.sv
@@ -263,7 +263,7 @@ module bombarral
   regs u_regs (
     .clk_core          (clk_core_in),
     .rst_core_n        (rst_core_n),
-    .test_mode         (test_mode_in),
+    .scan_en           (scan_en_in),
     .bus_read          (bus_read),
     .bus_write         (bus_write),
     .bus_addr          (bus_addr),
@@ -311,6 +311,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[1:0]),
     .rmii_crs_dv     (rmii_crs_dv_in[0]),
     .rmii_rx_er      (rmii_rx_er_in[0]),
@@ -355,6 +356,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[3:2]),
     .rmii_crs_dv     (rmii_crs_dv_in[1]),
     .rmii_rx_er      (rmii_rx_er_in[1]),
@@ -399,6 +401,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[5:4]),
     .rmii_crs_dv     (rmii_crs_dv_in[2]),
     .rmii_rx_er      (rmii_rx_er_in[2]),
@@ -443,6 +446,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[7:6]),
     .rmii_crs_dv     (rmii_crs_dv_in[3]),
     .rmii_rx_er      (rmii_rx_er_in[3]),
@@ -487,6 +491,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[9:8]),
     .rmii_crs_dv     (rmii_crs_dv_in[4]),
     .rmii_rx_er      (rmii_rx_er_in[4]),
@@ -531,6 +536,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[11:10]),
     .rmii_crs_dv     (rmii_crs_dv_in[5]),
     .rmii_rx_er      (rmii_rx_er_in[5]),
@@ -575,6 +581,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[13:12]),
     .rmii_crs_dv     (rmii_crs_dv_in[6]),
     .rmii_rx_er      (rmii_rx_er_in[6]),
@@ -619,6 +626,7 @@ module bombarral
     .rst_switch_n    (rst_switch_n),
     .rst_ref_n       (rst_ref_n),
     .test_mode       (test_mode_in),
+    .scan_en         (scan_en_in),
     .rmii_rxd        (rmii_rxd_in[15:14]),
     .rmii_crs_dv     (rmii_crs_dv_in[7]),
     .rmii_rx_er      (rmii_rx_er_in[7]),
diff --git a/rtl/chip/regs.sv b/rtl/chip/regs.sv
index eafd9e5..b2281d8 100644
--- a/rtl/chip/regs.sv
+++ b/rtl/chip/regs.sv
@@ -3,7 +3,7 @@ module regs
 (
   input  logic                       clk_core,
   input  logic                       rst_core_n,
-  input  logic                       test_mode,
+  input  logic                       scan_en,
 
   // spi requests
   input  logic                       bus_read,
@@ -274,14 +274,14 @@ module regs
     clock_gate u_igr_gate (
       .clk         (clk_core),
       .enable      (igr_record_load[k]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (igr_record_clk)
     );
 
     clock_gate u_egr_gate (
       .clk         (clk_core),
       .enable      (egr_record_load[k]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (egr_record_clk)
     );
 
diff --git a/rtl/port/gray_fifo.sv b/rtl/port/gray_fifo.sv
index d4ffa13..73815a9 100644
--- a/rtl/port/gray_fifo.sv
+++ b/rtl/port/gray_fifo.sv
@@ -3,6 +3,7 @@ module gray_fifo #(
   parameter int DEPTH = 4
 ) (
   input  logic             test_mode,
+  input  logic             scan_en,
 
   input  logic             write_clk,
   input  logic             write_rst_n,
@@ -115,7 +116,7 @@ module gray_fifo #(
     clock_gate u_store_gate (
       .clk         (write_clk),
       .enable      (write_accept & (write_bin[AW-1:0] == AW'(k))),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (store_clk[k])
     );
 
diff --git a/rtl/port/port_unit.sv b/rtl/port/port_unit.sv
index ca6664e..9f831f9 100644
--- a/rtl/port/port_unit.sv
+++ b/rtl/port/port_unit.sv
@@ -7,6 +7,7 @@ module port_unit
   input  logic        rst_switch_n,
   input  logic        rst_ref_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic [1:0]  rmii_rxd,
   input  logic        rmii_crs_dv,
@@ -95,6 +96,7 @@ module port_unit
 
   rx_fifo u_rx_fifo (
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .clk_ref      (clk_ref),
     .rst_ref_n    (rst_ref_n),
     .write_ready  (rx_write_ready),
@@ -114,7 +116,7 @@ module port_unit
   rx_mac u_rx_mac (
     .clk_core        (clk_core),
     .rst_switch_n    (rst_switch_n),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .time_now        (time_now),
     .fifo_ready      (rx_read_ready),
     .fifo_valid      (rx_read_valid),
@@ -140,7 +142,7 @@ module port_unit
   tx_mac u_tx_mac (
     .clk_core      (clk_core),
     .rst_switch_n  (rst_switch_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .time_now      (time_now),
     .egr_req       (egr_req),
     .egr_valid     (egr_valid),
@@ -167,6 +169,7 @@ module port_unit
 
   tx_fifo u_tx_fifo (
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .clk_core     (clk_core),
     .rst_switch_n (rst_switch_n),
     .write_ready  (tx_write_ready),
diff --git a/rtl/port/rx_fifo.sv b/rtl/port/rx_fifo.sv
index 6d8a453..3efa05b 100644
--- a/rtl/port/rx_fifo.sv
+++ b/rtl/port/rx_fifo.sv
@@ -2,6 +2,7 @@ module rx_fifo #(
   parameter int DEPTH = 4
 ) (
   input  logic       test_mode,
+  input  logic       scan_en,
 
   input  logic       clk_ref,
   input  logic       rst_ref_n,
@@ -28,6 +29,7 @@ module rx_fifo #(
     .DEPTH (DEPTH)
   ) u_fifo (
     .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .write_clk        (clk_ref),
     .write_rst_n      (rst_ref_n),
     .write_unit_rst_n (ref_unit_rst_n),
diff --git a/rtl/port/rx_mac.sv b/rtl/port/rx_mac.sv
index 749755b..66504c2 100644
--- a/rtl/port/rx_mac.sv
+++ b/rtl/port/rx_mac.sv
@@ -3,7 +3,7 @@ module rx_mac
 (
   input  logic                 clk_core,
   input  logic                 rst_switch_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
   input  logic [TIME_BITS-1:0] time_now,
 
   input  logic                 fifo_ready,
@@ -97,7 +97,7 @@ module rx_mac
   clock_gate u_ingress_time_gate (
     .clk         (clk_core),
     .enable      (sfd_event),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (ingress_time_clk)
   );
 
@@ -240,7 +240,7 @@ module rx_mac
   clock_gate u_crc_gate (
     .clk         (clk_core),
     .enable      (push),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (crc_clk)
   );
 
@@ -252,14 +252,14 @@ module rx_mac
   clock_gate u_window_low_gate (
     .clk         (clk_core),
     .enable      (shift | (arith == 2'd1)),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (window_low_clk)
   );
 
   clock_gate u_window_high_gate (
     .clk         (clk_core),
     .enable      (shift | (arith == 2'd2)),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (window_high_clk)
   );
 
@@ -285,7 +285,7 @@ module rx_mac
     clock_gate u_lane_gate (
       .clk         (clk_core),
       .enable      (pop & accepted & (lane == 3'(k))),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (lane_clk[k])
     );
 
diff --git a/rtl/port/tx_fifo.sv b/rtl/port/tx_fifo.sv
index a442d17..f2c298f 100644
--- a/rtl/port/tx_fifo.sv
+++ b/rtl/port/tx_fifo.sv
@@ -2,6 +2,7 @@ module tx_fifo #(
   parameter int DEPTH = 4
 ) (
   input  logic       test_mode,
+  input  logic       scan_en,
 
   input  logic       clk_core,
   input  logic       rst_switch_n,
@@ -28,6 +29,7 @@ module tx_fifo #(
     .DEPTH (DEPTH)
   ) u_fifo (
     .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .write_clk        (clk_core),
     .write_rst_n      (rst_switch_n),
     .write_unit_rst_n (core_unit_rst_n),
diff --git a/rtl/port/tx_mac.sv b/rtl/port/tx_mac.sv
index b7be76e..d7eb025 100644
--- a/rtl/port/tx_mac.sv
+++ b/rtl/port/tx_mac.sv
@@ -5,7 +5,7 @@ module tx_mac
 ) (
   input  logic                 clk_core,
   input  logic                 rst_switch_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
   input  logic [TIME_BITS-1:0] time_now,
 
   output logic                 egr_req,
@@ -163,7 +163,7 @@ module tx_mac
     clock_gate u_stage_gate (
       .clk         (clk_core),
       .enable      (egr_valid & (stage_write == PW'(k))),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (stage_clk[k])
     );
 
@@ -341,14 +341,14 @@ module tx_mac
   clock_gate u_window_low_gate (
     .clk         (clk_core),
     .enable      (shift | add_low),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (window_low_clk)
   );
 
   clock_gate u_window_high_gate (
     .clk         (clk_core),
     .enable      (shift | (arith == 2'd2)),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (window_high_clk)
   );
 
@@ -463,7 +463,7 @@ module tx_mac
   clock_gate u_crc_gate (
     .clk         (clk_core),
     .enable      (start_frame | pop),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (crc_clk)
   );
 
@@ -475,7 +475,7 @@ module tx_mac
   clock_gate u_egress_time_gate (
     .clk         (clk_core),
     .enable      (sfd_event),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (egress_time_clk)
   );
 
diff --git a/rtl/swcore/swcore.sv b/rtl/swcore/swcore.sv
index 5adcfb9..12ba7fe 100644
--- a/rtl/swcore/swcore.sv
+++ b/rtl/swcore/swcore.sv
@@ -439,14 +439,14 @@ module swcore
     clock_gate u_mark_gate (
       .clk         (clk_core),
       .enable      (igr_valid_in[k]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (mark_clock)
     );
 
     clock_gate u_class_gate (
       .clk         (clk_core),
       .enable      (igr_class_valid_in[k]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (class_clock)
     );
 
@@ -493,7 +493,7 @@ module swcore
   clock_gate u_register_gate (
     .clk         (clk_core),
     .enable      (reg_valid),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (register_clock)
   );
 
@@ -507,7 +507,7 @@ module swcore
   bufmgr u_bufmgr (
     .clk                  (clk_core),
     .rst_n                (rst_switch_n),
-    .test_enable          (test_mode),
+    .test_enable          (scan_en),
     .ready                (igr_ready),
     .igr_valid            (igr_valid_q),
     .igr_sof              (igr_sof_q),
@@ -555,7 +555,7 @@ module swcore
   xbar u_xbar (
     .clk             (clk_core),
     .rst_n           (rst_switch_n),
-    .test_enable     (test_mode),
+    .test_enable     (scan_en),
     .igr_valid       (igr_valid_in),
     .igr_data        (igr_data_in),
     .write_valid     (write_valid),
