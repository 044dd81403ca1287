// Stuck cells in the kit's SRAM models for the bist_faults run. The binds reach inside the design, which the
// sign-off bench must not do, so only make sim-bist-faults and sim-bist-faults-mutants build this file.

package sram_faults;
  function automatic bit has_part(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // bank 0, way 0 and the link RAM by instance name, which the netlists keep, as the bench's stuck_macro numbers
  function automatic int target_of(string name);
    if (has_part(name, "u_bank0."))
      return 1;
    if (has_part(name, "u_way0."))
      return 2;
    if (has_part(name, "u_link."))
      return 3;
    return 0;
  endfunction
endpackage

// While the bench names its macro, the cell is set to its stuck value after every rising clock edge. The fault
// sits in the array rather than on the read data, so a write-through read still returns the data written.
module sram_stuck_1p #(
  parameter int ROW = 0,
  parameter int BIT = 0,
  parameter bit VALUE = 1'b1
) (
  input wire clk
);
  int target = 0;

  initial begin
    target = sram_faults::target_of($sformatf("%m"));
    if (target != 0)
      $display("stuck cell %0d.%0d at %0d planted in %m", ROW, BIT, VALUE);
  end

  always @(negedge clk)
    if (target != 0 && bombarral_tb.stuck_macro == target)
      i_SRAM_1P_behavioral_bm_bist.memory[ROW][BIT] = VALUE;
endmodule

module sram_stuck_2p #(
  parameter int ROW = 0,
  parameter int BIT = 0,
  parameter bit VALUE = 1'b0
) (
  input wire clk
);
  int target = 0;

  initial begin
    target = sram_faults::target_of($sformatf("%m"));
    if (target != 0)
      $display("stuck cell %0d.%0d at %0d planted in %m", ROW, BIT, VALUE);
  end

  always @(negedge clk)
    if (target != 0 && bombarral_tb.stuck_macro == target)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[ROW][BIT] = VALUE;
endmodule

// stuck at 1 where the march first reads zeros, and stuck at 0 in the link RAM, where only reads of ones see it
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_stuck_1p #(.ROW(0), .BIT(37), .VALUE(1'b1)) u_stuck (.clk(A_CLK));
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_stuck_1p #(.ROW(0), .BIT(20), .VALUE(1'b1)) u_stuck (.clk(A_CLK));
bind RM_IHPSG13_2P_256x16_c2_bm_bist sram_stuck_2p #(.ROW(0), .BIT(9), .VALUE(1'b0)) u_stuck (.clk(B_CLK));
