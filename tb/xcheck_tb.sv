`timescale 1ns/1ps

module xcheck_tb;
  logic clk_core;
  logic clk_ref;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq;
  wire [15:0] rmii_txd;
  wire [7:0] rmii_tx_en;
  wire [1:0] scan_out;
  int unknown;
  int samples;

  bombarral dut (
    .clk_core(clk_core),
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .rmii_rxd(16'h0000),
    .rmii_crs_dv(8'h00),
    .rmii_rx_er(8'h00),
    .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #4.255 clk_core = ~clk_core;
  end

  initial begin
    clk_ref = 1'b0;
    #3.7;
    forever #10.0 clk_ref = ~clk_ref;
  end

  // control outputs are sampled on both clocks once the reset has acted
  task automatic sample(string where);
    samples++;
    if ($isunknown({rmii_tx_en, irq, spi_miso, scan_out})) begin
      unknown++;
      if (unknown <= 5)
        $display("[%0t] unknown control output %s: rmii_tx_en %b irq %b spi_miso %b scan_out %b", $realtime,
                 where, rmii_tx_en, irq, spi_miso, scan_out);
    end
  endtask

  initial begin
    unknown = 0;
    samples = 0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'bx;
    #(50.0);
    if (!$test$plusargs("skip_reset"))
      rst_n = 1'b0;
    #(200.0);
    repeat (4) begin
      @(negedge clk_ref);
      sample("during reset");
    end
    if (!$test$plusargs("skip_reset"))
      rst_n = 1'b1;
    repeat (1000) begin
      @(negedge clk_core);
      sample("after reset");
    end
    if (unknown == 0 && samples > 1000)
      $display("XCHECK PASS %0d samples", samples);
    else
      $display("XCHECK FAIL %0d of %0d samples unknown", unknown, samples);
    $finish;
  end
endmodule
