module bank (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic [63:0] sram_data;

  sram_512x64 u_sram (
    .clk             (clk),
    .enable          (access),
    .write           (write),
    .address         (row),
    .write_data      (write_data),
    .read_data       (sram_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // bank read register at the macro pins
  // loaded every cycle, since the macro holds its output between reads and the test reads through it too
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
