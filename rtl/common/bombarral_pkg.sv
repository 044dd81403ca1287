package bombarral_pkg;

  // ports and buffer
  localparam int PORTS = 8;
  localparam int CELLS = 256;
  localparam int CELL_WORDS = 8;
  localparam int BANKS = 4;

  // queues and reserve
  localparam int PRIORITY_QUEUE_DEPTH = 22;
  localparam int BULK_QUEUE_DEPTH = 18;
  localparam logic [7:0] RESERVE_DEFAULT = 8'd56;

  // egress staging words in tx_mac, the sizing parameter (1 to 3)
  localparam int EGRESS_DEPTH = 1;

  // frame kinds on igr<k>_kind
  localparam logic [1:0] KIND_BULK = 2'd0;
  localparam logic [1:0] KIND_GOOSE = 2'd1;
  localparam logic [1:0] KIND_SV = 2'd2;
  localparam logic [1:0] KIND_PTP = 2'd3;

  // time base: ns with 16 fractional bits, one core cycle of 8.510638 ns
  localparam int TIME_BITS = 64;
  localparam logic [63:0] TIME_STEP = 64'h0000_0000_0008_82B9;

  localparam logic [31:0] CHIP_ID = 32'h6185_0B01;

endpackage
