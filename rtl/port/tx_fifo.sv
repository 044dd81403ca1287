module tx_fifo #(
  parameter int DEPTH = 4
) (
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       clk_core,
  input  logic       rst_switch_n,
  output logic       write_ready,
  output logic       full,
  input  logic       write,
  input  logic [8:0] write_data,
  output logic       sfd_core,

  input  logic       clk_ref,
  input  logic       rst_ref_n,
  output logic       read_ready,
  output logic       read_valid,
  output logic [8:0] read_data,
  input  logic       read_take,
  input  logic       sfd_ref
);

  logic core_unit_rst_n;
  logic ref_unit_rst_n;

  gray_fifo #(
    .WIDTH (9),
    .DEPTH (DEPTH)
  ) u_fifo (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .write_clk        (clk_core),
    .write_rst_n      (rst_switch_n),
    .write_unit_rst_n (core_unit_rst_n),
    .write_ready      (write_ready),
    .full             (full),
    .write            (write),
    .write_data       (write_data),
    .read_clk         (clk_ref),
    .read_rst_n       (rst_ref_n),
    .read_unit_rst_n  (ref_unit_rst_n),
    .read_ready       (read_ready),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_take        (read_take)
  );

  // start of frame delimiter event, back to the core side
  event_sync u_sfd (
    .source_clk   (clk_ref),
    .source_rst_n (ref_unit_rst_n),
    .event_in     (sfd_ref),
    .target_clk   (clk_core),
    .target_rst_n (core_unit_rst_n),
    .event_out    (sfd_core)
  );

endmodule
