module gray_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 4
) (
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  output logic             write_unit_rst_n,
  output logic             write_ready,
  output logic             full,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_unit_rst_n,
  output logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take
);

  localparam int AW = $clog2(DEPTH);

  logic             unit_rst_n;
  logic             write_up;
  logic             read_up;
  logic [AW:0]      write_bin;
  logic [AW:0]      write_gray;
  logic [AW:0]      write_bin_next;
  logic [AW:0]      read_bin;
  logic [AW:0]      read_gray;
  logic [AW:0]      read_bin_next;
  logic [AW:0]      read_gray_synced;
  logic [AW:0]      write_gray_synced;
  logic [WIDTH-1:0] store [DEPTH];
  logic [DEPTH-1:0] store_clk;
  logic             write_accept;
  logic             empty;
  logic             load;

  // unit reset
  // either side's reset clears both pointers together, so neither side ever sees a half-reset pointer.
  assign unit_rst_n = write_rst_n & read_rst_n;

  reset_sync u_write_reset (
    .clk       (write_clk),
    .rst_in_n  (unit_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_unit_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (read_clk),
    .rst_in_n  (unit_rst_n),
    .test_mode (test_mode),
    .rst_out_n (read_unit_rst_n)
  );

  // each side waits for the other to leave reset
  always_ff @(posedge write_clk or negedge write_unit_rst_n) begin
    if (!write_unit_rst_n) begin
      write_up <= 1'b0;
    end else begin
      write_up <= 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      read_up <= 1'b0;
    end else begin
      read_up <= 1'b1;
    end
  end

  synchronizer u_write_sees_read (
    .clk   (write_clk),
    .rst_n (write_unit_rst_n),
    .d     (read_up),
    .q     (write_ready)
  );

  synchronizer u_read_sees_write (
    .clk   (read_clk),
    .rst_n (read_unit_rst_n),
    .d     (write_up),
    .q     (read_ready)
  );

  // write side
  synchronizer #(.WIDTH(AW + 1)) u_read_pointer (
    .clk   (write_clk),
    .rst_n (write_unit_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[AW:AW-1], read_gray_synced[AW-2:0]};
  assign write_accept = write & write_ready & !full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk or negedge write_unit_rst_n) begin
    if (!write_unit_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_store
    clock_gate u_store_gate (
      .clk         (write_clk),
      .enable      (write_accept & (write_bin[AW-1:0] == AW'(k))),
      .test_enable (scan_en),
      .gated_clk   (store_clk[k])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge store_clk[k]) begin
      entry <= write_data;
    end

    assign store[k] = entry;
  end

  // read side
  synchronizer #(.WIDTH(AW + 1)) u_write_pointer (
    .clk   (read_clk),
    .rst_n (read_unit_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign load = !empty & read_ready & (!read_valid | read_take);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        read_valid <= 1'b1;
      end else if (read_take) begin
        read_valid <= 1'b0;
      end
    end
  end

  // the entry is taken only after its pointer has passed the synchronizer
  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= store[read_bin[AW-1:0]];
    end
  end

endmodule
