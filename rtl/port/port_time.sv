module port_time
  import bombarral_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  output logic [TIME_BITS-1:0] time_now
);

  // copy of the time base, stepped from the same reset as the master
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + TIME_STEP;
    end
  end

endmodule
