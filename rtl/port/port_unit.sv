module port_unit
  import bombarral_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ref,
  input  logic        rst_core_n,
  input  logic        rst_switch_n,
  input  logic        rst_ref_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [1:0]  rmii_rxd,
  input  logic        rmii_crs_dv,
  input  logic        rmii_rx_er,
  output logic [1:0]  rmii_txd,
  output logic        rmii_tx_en,

  input  logic        igr_ready,
  output logic        igr_valid,
  output logic [63:0] igr_data,
  output logic        igr_sof,
  output logic        igr_eof,
  output logic [2:0]  igr_bytes,
  output logic        igr_error,
  output logic        igr_class_valid,
  output logic [1:0]  igr_kind,
  output logic [15:0] igr_appid,

  output logic        egr_req,
  input  logic        egr_valid,
  input  logic [63:0] egr_data,
  input  logic        egr_sof,
  input  logic        egr_eof,
  input  logic [2:0]  egr_bytes,
  input  logic        egr_error,
  input  logic        egr_stamp,
  input  logic [7:0]  egr_tag,
  input  logic        egr_waited,

  output logic        rx_good,
  output logic        rx_error,
  output logic        rx_drop,
  output logic        tx_frame,
  output logic [31:0] rx_time,
  output logic        tx_stamp,
  output logic [7:0]  tx_stamp_tag,
  output logic [31:0] tx_stamp_time,
  input  logic        latency_clear,
  output logic [3:0]  latency_max
);

  logic [TIME_BITS-1:0] time_now;

  // receive path
  logic       rx_write_ready;
  logic       rx_full;
  logic       rx_write;
  logic [8:0] rx_write_data;
  logic       rx_sfd_ref;
  logic       rx_read_ready;
  logic       rx_read_valid;
  logic [8:0] rx_read_data;
  logic       rx_read_take;
  logic       rx_sfd_core;

  // transmit path
  logic       tx_write_ready;
  logic       tx_full;
  logic       tx_write;
  logic [8:0] tx_write_data;
  logic       tx_sfd_core;
  logic       tx_read_ready;
  logic       tx_read_valid;
  logic [8:0] tx_read_data;
  logic       tx_read_take;
  logic       tx_sfd_ref;

  port_time u_time (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .time_now   (time_now)
  );

  rmii_rx u_rmii_rx (
    .clk_ref     (clk_ref),
    .rst_ref_n   (rst_ref_n),
    .rmii_rxd    (rmii_rxd),
    .rmii_crs_dv (rmii_crs_dv),
    .rmii_rx_er  (rmii_rx_er),
    .fifo_ready  (rx_write_ready),
    .fifo_full   (rx_full),
    .fifo_write  (rx_write),
    .fifo_data   (rx_write_data),
    .sfd         (rx_sfd_ref)
  );

  rx_fifo u_rx_fifo (
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_ref      (clk_ref),
    .rst_ref_n    (rst_ref_n),
    .write_ready  (rx_write_ready),
    .full         (rx_full),
    .write        (rx_write),
    .write_data   (rx_write_data),
    .sfd_ref      (rx_sfd_ref),
    .clk_core     (clk_core),
    .rst_switch_n (rst_switch_n),
    .read_ready   (rx_read_ready),
    .read_valid   (rx_read_valid),
    .read_data    (rx_read_data),
    .read_take    (rx_read_take),
    .sfd_core     (rx_sfd_core)
  );

  rx_mac u_rx_mac (
    .clk_core        (clk_core),
    .rst_switch_n    (rst_switch_n),
    .scan_en         (scan_en),
    .time_now        (time_now),
    .fifo_ready      (rx_read_ready),
    .fifo_valid      (rx_read_valid),
    .fifo_data       (rx_read_data),
    .fifo_take       (rx_read_take),
    .sfd_event       (rx_sfd_core),
    .igr_ready       (igr_ready),
    .igr_valid       (igr_valid),
    .igr_data        (igr_data),
    .igr_sof         (igr_sof),
    .igr_eof         (igr_eof),
    .igr_bytes       (igr_bytes),
    .igr_error       (igr_error),
    .igr_class_valid (igr_class_valid),
    .igr_kind        (igr_kind),
    .igr_appid       (igr_appid),
    .rx_good         (rx_good),
    .rx_error        (rx_error),
    .rx_drop         (rx_drop),
    .rx_time         (rx_time)
  );

  tx_mac u_tx_mac (
    .clk_core      (clk_core),
    .rst_switch_n  (rst_switch_n),
    .scan_en       (scan_en),
    .time_now      (time_now),
    .egr_req       (egr_req),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_sof       (egr_sof),
    .egr_eof       (egr_eof),
    .egr_bytes     (egr_bytes),
    .egr_error     (egr_error),
    .egr_stamp     (egr_stamp),
    .egr_tag       (egr_tag),
    .egr_waited    (egr_waited),
    .latency_clear (latency_clear),
    .latency_max   (latency_max),
    .fifo_ready    (tx_write_ready),
    .fifo_full     (tx_full),
    .fifo_write    (tx_write),
    .fifo_data     (tx_write_data),
    .sfd_event     (tx_sfd_core),
    .tx_frame      (tx_frame),
    .tx_stamp      (tx_stamp),
    .tx_stamp_tag  (tx_stamp_tag),
    .tx_stamp_time (tx_stamp_time)
  );

  tx_fifo u_tx_fifo (
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .rst_switch_n (rst_switch_n),
    .write_ready  (tx_write_ready),
    .full         (tx_full),
    .write        (tx_write),
    .write_data   (tx_write_data),
    .sfd_core     (tx_sfd_core),
    .clk_ref      (clk_ref),
    .rst_ref_n    (rst_ref_n),
    .read_ready   (tx_read_ready),
    .read_valid   (tx_read_valid),
    .read_data    (tx_read_data),
    .read_take    (tx_read_take),
    .sfd_ref      (tx_sfd_ref)
  );

  rmii_tx u_rmii_tx (
    .clk_ref    (clk_ref),
    .rst_ref_n  (rst_ref_n),
    .fifo_ready (tx_read_ready),
    .fifo_valid (tx_read_valid),
    .fifo_data  (tx_read_data),
    .fifo_take  (tx_read_take),
    .rmii_txd   (rmii_txd),
    .rmii_tx_en (rmii_tx_en),
    .sfd        (tx_sfd_ref)
  );

endmodule
