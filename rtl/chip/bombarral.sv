module bombarral
  import bombarral_pkg::*;
(
  input  logic [15:0] rmii_rxd,
  input  logic [7:0]  rmii_crs_dv,
  input  logic [7:0]  rmii_rx_er,
  output logic [15:0] rmii_txd,
  output logic [7:0]  rmii_tx_en,
  input  logic        clk_ref,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // core side of the pads
  logic [15:0]             rmii_rxd_in;
  logic [7:0]              rmii_crs_dv_in;
  logic [7:0]              rmii_rx_er_in;
  logic [15:0]             rmii_txd_out;
  logic [7:0]              rmii_tx_en_out;
  logic                    clk_ref_in;
  logic                    clk_core_in;
  logic                    rst_n_in;
  logic                    spi_sck_in;
  logic                    spi_cs_n_in;
  logic                    spi_mosi_in;
  logic                    spi_miso_out;
  logic                    irq_out;
  logic                    test_mode_in;
  logic                    scan_en_in;
  logic [1:0]              scan_chain_in;

  // clocks and resets
  logic                    clk_ref_root;
  logic                    spi_clk_root;
  logic                    rst_core_n;
  logic                    rst_switch_n;
  logic                    rst_ref_n;
  logic                    rst_spi_n;
  logic                    core_reset;
  logic                    rmii_reset;
  logic                    core_reset_active;
  logic                    rmii_reset_active;

  // ingress words
  logic [PORTS-1:0]        igr_valid;
  logic [PORTS-1:0][63:0]  igr_data;
  logic [PORTS-1:0]        igr_sof;
  logic [PORTS-1:0]        igr_eof;
  logic [PORTS-1:0][2:0]   igr_bytes;
  logic [PORTS-1:0]        igr_error;
  logic [PORTS-1:0]        igr_class_valid;
  logic [PORTS-1:0][1:0]   igr_kind;
  logic [PORTS-1:0][15:0]  igr_appid;
  logic [PORTS-1:0]        igr_drop;
  logic [PORTS-1:0]        igr_stamp;
  logic [PORTS-1:0][7:0]   igr_tag;
  logic                    igr_ready;

  // egress words
  logic [PORTS-1:0]        egr_req;
  logic [PORTS-1:0]        egr_valid;
  logic [PORTS-1:0][63:0]  egr_data;
  logic [PORTS-1:0]        egr_sof;
  logic [PORTS-1:0]        egr_eof;
  logic [PORTS-1:0][2:0]   egr_bytes;
  logic [PORTS-1:0]        egr_error;
  logic [PORTS-1:0]        egr_stamp;
  logic [PORTS-1:0][7:0]   egr_tag;
  logic [PORTS-1:0]        egr_waited;

  // port events
  logic [PORTS-1:0]        rx_good;
  logic [PORTS-1:0]        rx_error;
  logic [PORTS-1:0]        rx_drop;
  logic [PORTS-1:0]        tx_frame;
  logic [PORTS-1:0][31:0]  rx_time;
  logic [PORTS-1:0]        tx_stamp;
  logic [PORTS-1:0][7:0]   tx_stamp_tag;
  logic [PORTS-1:0][31:0]  tx_stamp_time;
  logic [PORTS-1:0][3:0]   latency_max;
  logic                    latency_clear;

  // registers and partition
  logic                    bus_read;
  logic                    bus_write;
  logic [14:0]             bus_addr;
  logic [31:0]             bus_wdata;
  logic                    bus_read_done;
  logic [31:0]             bus_rdata;
  logic [TIME_BITS-1:0]    time_now;
  logic                    reg_valid;
  logic                    reg_write;
  logic [10:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_done;
  logic [31:0]             reg_rdata;
  logic                    reg_refused;
  logic                    bist_start;
  logic                    bist_busy;
  logic                    bist_done;
  logic                    bist_fail;
  logic [1:0]              swcore_scan_out;

  // west pads
  pad_input  u_pad_rmii_rxd_0 (.pad(rmii_rxd[0]), .core(rmii_rxd_in[0]));
  pad_input  u_pad_rmii_rxd_1 (.pad(rmii_rxd[1]), .core(rmii_rxd_in[1]));
  pad_input  u_pad_rmii_crs_dv_0 (.pad(rmii_crs_dv[0]), .core(rmii_crs_dv_in[0]));
  pad_input  u_pad_rmii_rx_er_0 (.pad(rmii_rx_er[0]), .core(rmii_rx_er_in[0]));
  pad_output u_pad_rmii_txd_0 (.pad(rmii_txd[0]), .core(rmii_txd_out[0]));
  pad_output u_pad_rmii_txd_1 (.pad(rmii_txd[1]), .core(rmii_txd_out[1]));
  pad_output u_pad_rmii_tx_en_0 (.pad(rmii_tx_en[0]), .core(rmii_tx_en_out[0]));
  pad_input  u_pad_rmii_rxd_2 (.pad(rmii_rxd[2]), .core(rmii_rxd_in[2]));
  pad_input  u_pad_rmii_rxd_3 (.pad(rmii_rxd[3]), .core(rmii_rxd_in[3]));
  pad_input  u_pad_rmii_crs_dv_1 (.pad(rmii_crs_dv[1]), .core(rmii_crs_dv_in[1]));
  pad_input  u_pad_rmii_rx_er_1 (.pad(rmii_rx_er[1]), .core(rmii_rx_er_in[1]));
  pad_output u_pad_rmii_txd_2 (.pad(rmii_txd[2]), .core(rmii_txd_out[2]));
  pad_output u_pad_rmii_txd_3 (.pad(rmii_txd[3]), .core(rmii_txd_out[3]));
  pad_output u_pad_rmii_tx_en_1 (.pad(rmii_tx_en[1]), .core(rmii_tx_en_out[1]));
  pad_input  u_pad_scan_in_0 (.pad(scan_in[0]), .core(scan_chain_in[0]));
  pad_input  u_pad_scan_in_1 (.pad(scan_in[1]), .core(scan_chain_in[1]));
  // scan outputs stay low until scan insertion joins the chains to them
  pad_output u_pad_scan_out_0 (.pad(scan_out[0]), .core(1'b0));
  pad_output u_pad_scan_out_1 (.pad(scan_out[1]), .core(1'b0));
  (* keep *) pad_vdd u_pad_vdd_w ();
  (* keep *) pad_vss u_pad_vss_w ();
  (* keep *) pad_iovdd u_pad_iovdd_w ();
  (* keep *) pad_iovss u_pad_iovss_w ();

  // south pads
  pad_input  u_pad_rmii_rxd_4 (.pad(rmii_rxd[4]), .core(rmii_rxd_in[4]));
  pad_input  u_pad_rmii_rxd_5 (.pad(rmii_rxd[5]), .core(rmii_rxd_in[5]));
  pad_input  u_pad_rmii_crs_dv_2 (.pad(rmii_crs_dv[2]), .core(rmii_crs_dv_in[2]));
  pad_input  u_pad_rmii_rx_er_2 (.pad(rmii_rx_er[2]), .core(rmii_rx_er_in[2]));
  pad_output u_pad_rmii_txd_4 (.pad(rmii_txd[4]), .core(rmii_txd_out[4]));
  pad_output u_pad_rmii_txd_5 (.pad(rmii_txd[5]), .core(rmii_txd_out[5]));
  pad_output u_pad_rmii_tx_en_2 (.pad(rmii_tx_en[2]), .core(rmii_tx_en_out[2]));
  pad_input  u_pad_rmii_rxd_6 (.pad(rmii_rxd[6]), .core(rmii_rxd_in[6]));
  pad_input  u_pad_rmii_rxd_7 (.pad(rmii_rxd[7]), .core(rmii_rxd_in[7]));
  pad_input  u_pad_rmii_crs_dv_3 (.pad(rmii_crs_dv[3]), .core(rmii_crs_dv_in[3]));
  pad_input  u_pad_rmii_rx_er_3 (.pad(rmii_rx_er[3]), .core(rmii_rx_er_in[3]));
  pad_output u_pad_rmii_txd_6 (.pad(rmii_txd[6]), .core(rmii_txd_out[6]));
  pad_output u_pad_rmii_txd_7 (.pad(rmii_txd[7]), .core(rmii_txd_out[7]));
  pad_output u_pad_rmii_tx_en_3 (.pad(rmii_tx_en[3]), .core(rmii_tx_en_out[3]));
  pad_input  u_pad_clk_ref (.pad(clk_ref), .core(clk_ref_in));
  pad_input  u_pad_rst_n (.pad(rst_n), .core(rst_n_in));
  pad_input  u_pad_test_mode (.pad(test_mode), .core(test_mode_in));
  pad_input  u_pad_scan_en (.pad(scan_en), .core(scan_en_in));
  (* keep *) pad_vdd u_pad_vdd_s ();
  (* keep *) pad_vss u_pad_vss_s ();
  (* keep *) pad_iovdd u_pad_iovdd_s ();
  (* keep *) pad_iovss u_pad_iovss_s ();

  // east pads
  pad_input  u_pad_rmii_rxd_8 (.pad(rmii_rxd[8]), .core(rmii_rxd_in[8]));
  pad_input  u_pad_rmii_rxd_9 (.pad(rmii_rxd[9]), .core(rmii_rxd_in[9]));
  pad_input  u_pad_rmii_crs_dv_4 (.pad(rmii_crs_dv[4]), .core(rmii_crs_dv_in[4]));
  pad_input  u_pad_rmii_rx_er_4 (.pad(rmii_rx_er[4]), .core(rmii_rx_er_in[4]));
  pad_output u_pad_rmii_txd_8 (.pad(rmii_txd[8]), .core(rmii_txd_out[8]));
  pad_output u_pad_rmii_txd_9 (.pad(rmii_txd[9]), .core(rmii_txd_out[9]));
  pad_output u_pad_rmii_tx_en_4 (.pad(rmii_tx_en[4]), .core(rmii_tx_en_out[4]));
  pad_input  u_pad_rmii_rxd_10 (.pad(rmii_rxd[10]), .core(rmii_rxd_in[10]));
  pad_input  u_pad_rmii_rxd_11 (.pad(rmii_rxd[11]), .core(rmii_rxd_in[11]));
  pad_input  u_pad_rmii_crs_dv_5 (.pad(rmii_crs_dv[5]), .core(rmii_crs_dv_in[5]));
  pad_input  u_pad_rmii_rx_er_5 (.pad(rmii_rx_er[5]), .core(rmii_rx_er_in[5]));
  pad_output u_pad_rmii_txd_10 (.pad(rmii_txd[10]), .core(rmii_txd_out[10]));
  pad_output u_pad_rmii_txd_11 (.pad(rmii_txd[11]), .core(rmii_txd_out[11]));
  pad_output u_pad_rmii_tx_en_5 (.pad(rmii_tx_en[5]), .core(rmii_tx_en_out[5]));
  pad_input  u_pad_spi_sck (.pad(spi_sck), .core(spi_sck_in));
  pad_input  u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_in));
  pad_input  u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_in));
  (* keep *) pad_vdd u_pad_vdd_e ();
  (* keep *) pad_vss u_pad_vss_e ();
  (* keep *) pad_iovdd u_pad_iovdd_e ();
  (* keep *) pad_iovss u_pad_iovss_e ();
  (* keep *) pad_iovdd u_pad_iovdd_e2 ();

  // north pads
  pad_input  u_pad_rmii_rxd_12 (.pad(rmii_rxd[12]), .core(rmii_rxd_in[12]));
  pad_input  u_pad_rmii_rxd_13 (.pad(rmii_rxd[13]), .core(rmii_rxd_in[13]));
  pad_input  u_pad_rmii_crs_dv_6 (.pad(rmii_crs_dv[6]), .core(rmii_crs_dv_in[6]));
  pad_input  u_pad_rmii_rx_er_6 (.pad(rmii_rx_er[6]), .core(rmii_rx_er_in[6]));
  pad_output u_pad_rmii_txd_12 (.pad(rmii_txd[12]), .core(rmii_txd_out[12]));
  pad_output u_pad_rmii_txd_13 (.pad(rmii_txd[13]), .core(rmii_txd_out[13]));
  pad_output u_pad_rmii_tx_en_6 (.pad(rmii_tx_en[6]), .core(rmii_tx_en_out[6]));
  pad_input  u_pad_rmii_rxd_14 (.pad(rmii_rxd[14]), .core(rmii_rxd_in[14]));
  pad_input  u_pad_rmii_rxd_15 (.pad(rmii_rxd[15]), .core(rmii_rxd_in[15]));
  pad_input  u_pad_rmii_crs_dv_7 (.pad(rmii_crs_dv[7]), .core(rmii_crs_dv_in[7]));
  pad_input  u_pad_rmii_rx_er_7 (.pad(rmii_rx_er[7]), .core(rmii_rx_er_in[7]));
  pad_output u_pad_rmii_txd_14 (.pad(rmii_txd[14]), .core(rmii_txd_out[14]));
  pad_output u_pad_rmii_txd_15 (.pad(rmii_txd[15]), .core(rmii_txd_out[15]));
  pad_output u_pad_rmii_tx_en_7 (.pad(rmii_tx_en[7]), .core(rmii_tx_en_out[7]));
  pad_output u_pad_spi_miso (.pad(spi_miso), .core(spi_miso_out));
  pad_output u_pad_irq (.pad(irq), .core(irq_out));
  pad_input  u_pad_clk_core (.pad(clk_core), .core(clk_core_in));
  (* keep *) pad_vdd u_pad_vdd_n ();
  (* keep *) pad_vss u_pad_vss_n ();
  (* keep *) pad_iovdd u_pad_iovdd_n ();
  (* keep *) pad_iovss u_pad_iovss_n ();
  (* keep *) pad_iovss u_pad_iovss_n2 ();
  // test clock multiplexers at the roots of the reference and SPI trees
  clock_mux u_refmux (
    .clk_func  (clk_ref_in),
    .clk_test  (clk_core_in),
    .test_mode (test_mode_in),
    .clk_out   (clk_ref_root)
  );

  clock_mux u_sckmux (
    .clk_func  (spi_sck_in),
    .clk_test  (clk_core_in),
    .test_mode (test_mode_in),
    .clk_out   (spi_clk_root)
  );

  reset_ctrl u_reset (
    .clk_core          (clk_core_in),
    .clk_ref           (clk_ref_root),
    .rst_n             (rst_n_in),
    .test_mode         (test_mode_in),
    .spi_cs_n          (spi_cs_n_in),
    .core_reset        (core_reset),
    .rmii_reset        (rmii_reset),
    .rst_core_n        (rst_core_n),
    .rst_switch_n      (rst_switch_n),
    .rst_ref_n         (rst_ref_n),
    .rst_spi_n         (rst_spi_n),
    .core_reset_active (core_reset_active),
    .rmii_reset_active (rmii_reset_active)
  );

  timebase u_timebase (
    .clk_core   (clk_core_in),
    .rst_core_n (rst_core_n),
    .time_now   (time_now)
  );

  spi_slave u_spi (
    .spi_clk       (spi_clk_root),
    .rst_spi_n     (rst_spi_n),
    .test_mode     (test_mode_in),
    .spi_cs_n      (spi_cs_n_in),
    .spi_mosi      (spi_mosi_in),
    .spi_miso      (spi_miso_out),
    .clk_core      (clk_core_in),
    .rst_core_n    (rst_core_n),
    .bus_read      (bus_read),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_read_done (bus_read_done),
    .bus_rdata     (bus_rdata)
  );

  regs u_regs (
    .clk_core          (clk_core_in),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en_in),
    .bus_read          (bus_read),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_read_done     (bus_read_done),
    .bus_rdata         (bus_rdata),
    .core_reset        (core_reset),
    .rmii_reset        (rmii_reset),
    .core_reset_active (core_reset_active),
    .rmii_reset_active (rmii_reset_active),
    .time_now          (time_now),
    .rx_good           (rx_good),
    .rx_error          (rx_error),
    .rx_drop           (rx_drop),
    .tx_frame          (tx_frame),
    .rx_time           (rx_time),
    .tx_stamp          (tx_stamp),
    .tx_stamp_tag      (tx_stamp_tag),
    .tx_stamp_time     (tx_stamp_time),
    .latency_max       (latency_max),
    .latency_clear     (latency_clear),
    .igr_ready         (igr_ready),
    .igr_drop          (igr_drop),
    .igr_stamp         (igr_stamp),
    .igr_tag           (igr_tag),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_refused       (reg_refused),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .irq               (irq_out)
  );

  // port units
  port_unit u_port0 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[1:0]),
    .rmii_crs_dv     (rmii_crs_dv_in[0]),
    .rmii_rx_er      (rmii_rx_er_in[0]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[0]),
    .egr_data        (egr_data[0]),
    .egr_sof         (egr_sof[0]),
    .egr_eof         (egr_eof[0]),
    .egr_bytes       (egr_bytes[0]),
    .egr_error       (egr_error[0]),
    .egr_stamp       (egr_stamp[0]),
    .egr_tag         (egr_tag[0]),
    .egr_waited      (egr_waited[0]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[1:0]),
    .rmii_tx_en      (rmii_tx_en_out[0]),
    .igr_valid       (igr_valid[0]),
    .igr_data        (igr_data[0]),
    .igr_sof         (igr_sof[0]),
    .igr_eof         (igr_eof[0]),
    .igr_bytes       (igr_bytes[0]),
    .igr_error       (igr_error[0]),
    .igr_class_valid (igr_class_valid[0]),
    .igr_kind        (igr_kind[0]),
    .igr_appid       (igr_appid[0]),
    .egr_req         (egr_req[0]),
    .rx_good         (rx_good[0]),
    .rx_error        (rx_error[0]),
    .rx_drop         (rx_drop[0]),
    .tx_frame        (tx_frame[0]),
    .rx_time         (rx_time[0]),
    .tx_stamp        (tx_stamp[0]),
    .tx_stamp_tag    (tx_stamp_tag[0]),
    .tx_stamp_time   (tx_stamp_time[0]),
    .latency_max     (latency_max[0])
  );

  port_unit u_port1 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[3:2]),
    .rmii_crs_dv     (rmii_crs_dv_in[1]),
    .rmii_rx_er      (rmii_rx_er_in[1]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[1]),
    .egr_data        (egr_data[1]),
    .egr_sof         (egr_sof[1]),
    .egr_eof         (egr_eof[1]),
    .egr_bytes       (egr_bytes[1]),
    .egr_error       (egr_error[1]),
    .egr_stamp       (egr_stamp[1]),
    .egr_tag         (egr_tag[1]),
    .egr_waited      (egr_waited[1]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[3:2]),
    .rmii_tx_en      (rmii_tx_en_out[1]),
    .igr_valid       (igr_valid[1]),
    .igr_data        (igr_data[1]),
    .igr_sof         (igr_sof[1]),
    .igr_eof         (igr_eof[1]),
    .igr_bytes       (igr_bytes[1]),
    .igr_error       (igr_error[1]),
    .igr_class_valid (igr_class_valid[1]),
    .igr_kind        (igr_kind[1]),
    .igr_appid       (igr_appid[1]),
    .egr_req         (egr_req[1]),
    .rx_good         (rx_good[1]),
    .rx_error        (rx_error[1]),
    .rx_drop         (rx_drop[1]),
    .tx_frame        (tx_frame[1]),
    .rx_time         (rx_time[1]),
    .tx_stamp        (tx_stamp[1]),
    .tx_stamp_tag    (tx_stamp_tag[1]),
    .tx_stamp_time   (tx_stamp_time[1]),
    .latency_max     (latency_max[1])
  );

  port_unit u_port2 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[5:4]),
    .rmii_crs_dv     (rmii_crs_dv_in[2]),
    .rmii_rx_er      (rmii_rx_er_in[2]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[2]),
    .egr_data        (egr_data[2]),
    .egr_sof         (egr_sof[2]),
    .egr_eof         (egr_eof[2]),
    .egr_bytes       (egr_bytes[2]),
    .egr_error       (egr_error[2]),
    .egr_stamp       (egr_stamp[2]),
    .egr_tag         (egr_tag[2]),
    .egr_waited      (egr_waited[2]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[5:4]),
    .rmii_tx_en      (rmii_tx_en_out[2]),
    .igr_valid       (igr_valid[2]),
    .igr_data        (igr_data[2]),
    .igr_sof         (igr_sof[2]),
    .igr_eof         (igr_eof[2]),
    .igr_bytes       (igr_bytes[2]),
    .igr_error       (igr_error[2]),
    .igr_class_valid (igr_class_valid[2]),
    .igr_kind        (igr_kind[2]),
    .igr_appid       (igr_appid[2]),
    .egr_req         (egr_req[2]),
    .rx_good         (rx_good[2]),
    .rx_error        (rx_error[2]),
    .rx_drop         (rx_drop[2]),
    .tx_frame        (tx_frame[2]),
    .rx_time         (rx_time[2]),
    .tx_stamp        (tx_stamp[2]),
    .tx_stamp_tag    (tx_stamp_tag[2]),
    .tx_stamp_time   (tx_stamp_time[2]),
    .latency_max     (latency_max[2])
  );

  port_unit u_port3 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[7:6]),
    .rmii_crs_dv     (rmii_crs_dv_in[3]),
    .rmii_rx_er      (rmii_rx_er_in[3]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[3]),
    .egr_data        (egr_data[3]),
    .egr_sof         (egr_sof[3]),
    .egr_eof         (egr_eof[3]),
    .egr_bytes       (egr_bytes[3]),
    .egr_error       (egr_error[3]),
    .egr_stamp       (egr_stamp[3]),
    .egr_tag         (egr_tag[3]),
    .egr_waited      (egr_waited[3]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[7:6]),
    .rmii_tx_en      (rmii_tx_en_out[3]),
    .igr_valid       (igr_valid[3]),
    .igr_data        (igr_data[3]),
    .igr_sof         (igr_sof[3]),
    .igr_eof         (igr_eof[3]),
    .igr_bytes       (igr_bytes[3]),
    .igr_error       (igr_error[3]),
    .igr_class_valid (igr_class_valid[3]),
    .igr_kind        (igr_kind[3]),
    .igr_appid       (igr_appid[3]),
    .egr_req         (egr_req[3]),
    .rx_good         (rx_good[3]),
    .rx_error        (rx_error[3]),
    .rx_drop         (rx_drop[3]),
    .tx_frame        (tx_frame[3]),
    .rx_time         (rx_time[3]),
    .tx_stamp        (tx_stamp[3]),
    .tx_stamp_tag    (tx_stamp_tag[3]),
    .tx_stamp_time   (tx_stamp_time[3]),
    .latency_max     (latency_max[3])
  );

  port_unit u_port4 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[9:8]),
    .rmii_crs_dv     (rmii_crs_dv_in[4]),
    .rmii_rx_er      (rmii_rx_er_in[4]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[4]),
    .egr_data        (egr_data[4]),
    .egr_sof         (egr_sof[4]),
    .egr_eof         (egr_eof[4]),
    .egr_bytes       (egr_bytes[4]),
    .egr_error       (egr_error[4]),
    .egr_stamp       (egr_stamp[4]),
    .egr_tag         (egr_tag[4]),
    .egr_waited      (egr_waited[4]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[9:8]),
    .rmii_tx_en      (rmii_tx_en_out[4]),
    .igr_valid       (igr_valid[4]),
    .igr_data        (igr_data[4]),
    .igr_sof         (igr_sof[4]),
    .igr_eof         (igr_eof[4]),
    .igr_bytes       (igr_bytes[4]),
    .igr_error       (igr_error[4]),
    .igr_class_valid (igr_class_valid[4]),
    .igr_kind        (igr_kind[4]),
    .igr_appid       (igr_appid[4]),
    .egr_req         (egr_req[4]),
    .rx_good         (rx_good[4]),
    .rx_error        (rx_error[4]),
    .rx_drop         (rx_drop[4]),
    .tx_frame        (tx_frame[4]),
    .rx_time         (rx_time[4]),
    .tx_stamp        (tx_stamp[4]),
    .tx_stamp_tag    (tx_stamp_tag[4]),
    .tx_stamp_time   (tx_stamp_time[4]),
    .latency_max     (latency_max[4])
  );

  port_unit u_port5 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[11:10]),
    .rmii_crs_dv     (rmii_crs_dv_in[5]),
    .rmii_rx_er      (rmii_rx_er_in[5]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[5]),
    .egr_data        (egr_data[5]),
    .egr_sof         (egr_sof[5]),
    .egr_eof         (egr_eof[5]),
    .egr_bytes       (egr_bytes[5]),
    .egr_error       (egr_error[5]),
    .egr_stamp       (egr_stamp[5]),
    .egr_tag         (egr_tag[5]),
    .egr_waited      (egr_waited[5]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[11:10]),
    .rmii_tx_en      (rmii_tx_en_out[5]),
    .igr_valid       (igr_valid[5]),
    .igr_data        (igr_data[5]),
    .igr_sof         (igr_sof[5]),
    .igr_eof         (igr_eof[5]),
    .igr_bytes       (igr_bytes[5]),
    .igr_error       (igr_error[5]),
    .igr_class_valid (igr_class_valid[5]),
    .igr_kind        (igr_kind[5]),
    .igr_appid       (igr_appid[5]),
    .egr_req         (egr_req[5]),
    .rx_good         (rx_good[5]),
    .rx_error        (rx_error[5]),
    .rx_drop         (rx_drop[5]),
    .tx_frame        (tx_frame[5]),
    .rx_time         (rx_time[5]),
    .tx_stamp        (tx_stamp[5]),
    .tx_stamp_tag    (tx_stamp_tag[5]),
    .tx_stamp_time   (tx_stamp_time[5]),
    .latency_max     (latency_max[5])
  );

  port_unit u_port6 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[13:12]),
    .rmii_crs_dv     (rmii_crs_dv_in[6]),
    .rmii_rx_er      (rmii_rx_er_in[6]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[6]),
    .egr_data        (egr_data[6]),
    .egr_sof         (egr_sof[6]),
    .egr_eof         (egr_eof[6]),
    .egr_bytes       (egr_bytes[6]),
    .egr_error       (egr_error[6]),
    .egr_stamp       (egr_stamp[6]),
    .egr_tag         (egr_tag[6]),
    .egr_waited      (egr_waited[6]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[13:12]),
    .rmii_tx_en      (rmii_tx_en_out[6]),
    .igr_valid       (igr_valid[6]),
    .igr_data        (igr_data[6]),
    .igr_sof         (igr_sof[6]),
    .igr_eof         (igr_eof[6]),
    .igr_bytes       (igr_bytes[6]),
    .igr_error       (igr_error[6]),
    .igr_class_valid (igr_class_valid[6]),
    .igr_kind        (igr_kind[6]),
    .igr_appid       (igr_appid[6]),
    .egr_req         (egr_req[6]),
    .rx_good         (rx_good[6]),
    .rx_error        (rx_error[6]),
    .rx_drop         (rx_drop[6]),
    .tx_frame        (tx_frame[6]),
    .rx_time         (rx_time[6]),
    .tx_stamp        (tx_stamp[6]),
    .tx_stamp_tag    (tx_stamp_tag[6]),
    .tx_stamp_time   (tx_stamp_time[6]),
    .latency_max     (latency_max[6])
  );

  port_unit u_port7 (
    .clk_core        (clk_core_in),
    .clk_ref         (clk_ref_root),
    .rst_core_n      (rst_core_n),
    .rst_switch_n    (rst_switch_n),
    .rst_ref_n       (rst_ref_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .rmii_rxd        (rmii_rxd_in[15:14]),
    .rmii_crs_dv     (rmii_crs_dv_in[7]),
    .rmii_rx_er      (rmii_rx_er_in[7]),
    .igr_ready       (igr_ready),
    .egr_valid       (egr_valid[7]),
    .egr_data        (egr_data[7]),
    .egr_sof         (egr_sof[7]),
    .egr_eof         (egr_eof[7]),
    .egr_bytes       (egr_bytes[7]),
    .egr_error       (egr_error[7]),
    .egr_stamp       (egr_stamp[7]),
    .egr_tag         (egr_tag[7]),
    .egr_waited      (egr_waited[7]),
    .latency_clear   (latency_clear),
    .rmii_txd        (rmii_txd_out[15:14]),
    .rmii_tx_en      (rmii_tx_en_out[7]),
    .igr_valid       (igr_valid[7]),
    .igr_data        (igr_data[7]),
    .igr_sof         (igr_sof[7]),
    .igr_eof         (igr_eof[7]),
    .igr_bytes       (igr_bytes[7]),
    .igr_error       (igr_error[7]),
    .igr_class_valid (igr_class_valid[7]),
    .igr_kind        (igr_kind[7]),
    .igr_appid       (igr_appid[7]),
    .egr_req         (egr_req[7]),
    .rx_good         (rx_good[7]),
    .rx_error        (rx_error[7]),
    .rx_drop         (rx_drop[7]),
    .tx_frame        (tx_frame[7]),
    .rx_time         (rx_time[7]),
    .tx_stamp        (tx_stamp[7]),
    .tx_stamp_tag    (tx_stamp_tag[7]),
    .tx_stamp_time   (tx_stamp_time[7]),
    .latency_max     (latency_max[7])
  );

  // switch core partition
  swcore u_swcore (
    .clk_core         (clk_core_in),
    .rst_core_n       (rst_core_n),
    .rst_switch_n     (rst_switch_n),
    .test_mode        (test_mode_in),
    .scan_en          (scan_en_in),
    .scan_in          (scan_chain_in),
    .scan_out         (swcore_scan_out),
    .igr_ready        (igr_ready),
    .igr0_valid       (igr_valid[0]),
    .igr0_data        (igr_data[0]),
    .igr0_sof         (igr_sof[0]),
    .igr0_eof         (igr_eof[0]),
    .igr0_bytes       (igr_bytes[0]),
    .igr0_error       (igr_error[0]),
    .igr0_class_valid (igr_class_valid[0]),
    .igr0_kind        (igr_kind[0]),
    .igr0_appid       (igr_appid[0]),
    .igr0_drop        (igr_drop[0]),
    .igr0_stamp       (igr_stamp[0]),
    .igr0_tag         (igr_tag[0]),
    .egr0_req         (egr_req[0]),
    .egr0_valid       (egr_valid[0]),
    .egr0_data        (egr_data[0]),
    .egr0_sof         (egr_sof[0]),
    .egr0_eof         (egr_eof[0]),
    .egr0_bytes       (egr_bytes[0]),
    .egr0_error       (egr_error[0]),
    .egr0_stamp       (egr_stamp[0]),
    .egr0_tag         (egr_tag[0]),
    .egr0_waited      (egr_waited[0]),
    .igr1_valid       (igr_valid[1]),
    .igr1_data        (igr_data[1]),
    .igr1_sof         (igr_sof[1]),
    .igr1_eof         (igr_eof[1]),
    .igr1_bytes       (igr_bytes[1]),
    .igr1_error       (igr_error[1]),
    .igr1_class_valid (igr_class_valid[1]),
    .igr1_kind        (igr_kind[1]),
    .igr1_appid       (igr_appid[1]),
    .igr1_drop        (igr_drop[1]),
    .igr1_stamp       (igr_stamp[1]),
    .igr1_tag         (igr_tag[1]),
    .egr1_req         (egr_req[1]),
    .egr1_valid       (egr_valid[1]),
    .egr1_data        (egr_data[1]),
    .egr1_sof         (egr_sof[1]),
    .egr1_eof         (egr_eof[1]),
    .egr1_bytes       (egr_bytes[1]),
    .egr1_error       (egr_error[1]),
    .egr1_stamp       (egr_stamp[1]),
    .egr1_tag         (egr_tag[1]),
    .egr1_waited      (egr_waited[1]),
    .igr2_valid       (igr_valid[2]),
    .igr2_data        (igr_data[2]),
    .igr2_sof         (igr_sof[2]),
    .igr2_eof         (igr_eof[2]),
    .igr2_bytes       (igr_bytes[2]),
    .igr2_error       (igr_error[2]),
    .igr2_class_valid (igr_class_valid[2]),
    .igr2_kind        (igr_kind[2]),
    .igr2_appid       (igr_appid[2]),
    .igr2_drop        (igr_drop[2]),
    .igr2_stamp       (igr_stamp[2]),
    .igr2_tag         (igr_tag[2]),
    .egr2_req         (egr_req[2]),
    .egr2_valid       (egr_valid[2]),
    .egr2_data        (egr_data[2]),
    .egr2_sof         (egr_sof[2]),
    .egr2_eof         (egr_eof[2]),
    .egr2_bytes       (egr_bytes[2]),
    .egr2_error       (egr_error[2]),
    .egr2_stamp       (egr_stamp[2]),
    .egr2_tag         (egr_tag[2]),
    .egr2_waited      (egr_waited[2]),
    .igr3_valid       (igr_valid[3]),
    .igr3_data        (igr_data[3]),
    .igr3_sof         (igr_sof[3]),
    .igr3_eof         (igr_eof[3]),
    .igr3_bytes       (igr_bytes[3]),
    .igr3_error       (igr_error[3]),
    .igr3_class_valid (igr_class_valid[3]),
    .igr3_kind        (igr_kind[3]),
    .igr3_appid       (igr_appid[3]),
    .igr3_drop        (igr_drop[3]),
    .igr3_stamp       (igr_stamp[3]),
    .igr3_tag         (igr_tag[3]),
    .egr3_req         (egr_req[3]),
    .egr3_valid       (egr_valid[3]),
    .egr3_data        (egr_data[3]),
    .egr3_sof         (egr_sof[3]),
    .egr3_eof         (egr_eof[3]),
    .egr3_bytes       (egr_bytes[3]),
    .egr3_error       (egr_error[3]),
    .egr3_stamp       (egr_stamp[3]),
    .egr3_tag         (egr_tag[3]),
    .egr3_waited      (egr_waited[3]),
    .igr4_valid       (igr_valid[4]),
    .igr4_data        (igr_data[4]),
    .igr4_sof         (igr_sof[4]),
    .igr4_eof         (igr_eof[4]),
    .igr4_bytes       (igr_bytes[4]),
    .igr4_error       (igr_error[4]),
    .igr4_class_valid (igr_class_valid[4]),
    .igr4_kind        (igr_kind[4]),
    .igr4_appid       (igr_appid[4]),
    .igr4_drop        (igr_drop[4]),
    .igr4_stamp       (igr_stamp[4]),
    .igr4_tag         (igr_tag[4]),
    .egr4_req         (egr_req[4]),
    .egr4_valid       (egr_valid[4]),
    .egr4_data        (egr_data[4]),
    .egr4_sof         (egr_sof[4]),
    .egr4_eof         (egr_eof[4]),
    .egr4_bytes       (egr_bytes[4]),
    .egr4_error       (egr_error[4]),
    .egr4_stamp       (egr_stamp[4]),
    .egr4_tag         (egr_tag[4]),
    .egr4_waited      (egr_waited[4]),
    .igr5_valid       (igr_valid[5]),
    .igr5_data        (igr_data[5]),
    .igr5_sof         (igr_sof[5]),
    .igr5_eof         (igr_eof[5]),
    .igr5_bytes       (igr_bytes[5]),
    .igr5_error       (igr_error[5]),
    .igr5_class_valid (igr_class_valid[5]),
    .igr5_kind        (igr_kind[5]),
    .igr5_appid       (igr_appid[5]),
    .igr5_drop        (igr_drop[5]),
    .igr5_stamp       (igr_stamp[5]),
    .igr5_tag         (igr_tag[5]),
    .egr5_req         (egr_req[5]),
    .egr5_valid       (egr_valid[5]),
    .egr5_data        (egr_data[5]),
    .egr5_sof         (egr_sof[5]),
    .egr5_eof         (egr_eof[5]),
    .egr5_bytes       (egr_bytes[5]),
    .egr5_error       (egr_error[5]),
    .egr5_stamp       (egr_stamp[5]),
    .egr5_tag         (egr_tag[5]),
    .egr5_waited      (egr_waited[5]),
    .igr6_valid       (igr_valid[6]),
    .igr6_data        (igr_data[6]),
    .igr6_sof         (igr_sof[6]),
    .igr6_eof         (igr_eof[6]),
    .igr6_bytes       (igr_bytes[6]),
    .igr6_error       (igr_error[6]),
    .igr6_class_valid (igr_class_valid[6]),
    .igr6_kind        (igr_kind[6]),
    .igr6_appid       (igr_appid[6]),
    .igr6_drop        (igr_drop[6]),
    .igr6_stamp       (igr_stamp[6]),
    .igr6_tag         (igr_tag[6]),
    .egr6_req         (egr_req[6]),
    .egr6_valid       (egr_valid[6]),
    .egr6_data        (egr_data[6]),
    .egr6_sof         (egr_sof[6]),
    .egr6_eof         (egr_eof[6]),
    .egr6_bytes       (egr_bytes[6]),
    .egr6_error       (egr_error[6]),
    .egr6_stamp       (egr_stamp[6]),
    .egr6_tag         (egr_tag[6]),
    .egr6_waited      (egr_waited[6]),
    .igr7_valid       (igr_valid[7]),
    .igr7_data        (igr_data[7]),
    .igr7_sof         (igr_sof[7]),
    .igr7_eof         (igr_eof[7]),
    .igr7_bytes       (igr_bytes[7]),
    .igr7_error       (igr_error[7]),
    .igr7_class_valid (igr_class_valid[7]),
    .igr7_kind        (igr_kind[7]),
    .igr7_appid       (igr_appid[7]),
    .igr7_drop        (igr_drop[7]),
    .igr7_stamp       (igr_stamp[7]),
    .igr7_tag         (igr_tag[7]),
    .egr7_req         (egr_req[7]),
    .egr7_valid       (egr_valid[7]),
    .egr7_data        (egr_data[7]),
    .egr7_sof         (egr_sof[7]),
    .egr7_eof         (egr_eof[7]),
    .egr7_bytes       (egr_bytes[7]),
    .egr7_error       (egr_error[7]),
    .egr7_stamp       (egr_stamp[7]),
    .egr7_tag         (egr_tag[7]),
    .egr7_waited      (egr_waited[7]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_refused      (reg_refused),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

endmodule
