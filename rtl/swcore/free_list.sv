module free_list
  import bombarral_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [7:0] release_cell,
  output logic       candidate_valid,
  output logic [7:0] candidate,
  output logic [8:0] free_count
);

  // the map holds the free cells other than the candidate, which is taken out when it is chosen
  logic [CELLS-1:0]  free_map;
  logic [CELLS-1:0]  chosen;
  logic [15:0][15:0] group_bits;
  logic [15:0][15:0] group_lowest;
  logic [15:0]       group_any;
  logic [15:0][3:0]  group_index;
  logic [15:0]       group_first;
  logic [3:0]        group_pick;
  logic [3:0]        member_pick;
  logic              found;
  logic              choose;

  // first free cell, in sixteen groups of sixteen
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_bits[g] = free_map[16*g +: 16];
      group_lowest[g] = group_bits[g] & (~group_bits[g] + 16'd1);
      group_any[g] = |group_bits[g];
      group_index[g] = '0;
      for (int i = 0; i < 16; i++) begin
        if (group_lowest[g][i]) begin
          group_index[g] = group_index[g] | i[3:0];
        end
      end
    end
    group_first = group_any & (~group_any + 16'd1);
    group_pick = '0;
    member_pick = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        group_pick = group_pick | g[3:0];
        member_pick = member_pick | group_index[g];
      end
      chosen[16*g +: 16] = group_first[g] ? group_lowest[g] : 16'd0;
    end
    found = |group_any;
  end

  assign choose = allocate || !candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {{(CELLS-1){1'b1}}, 1'b0};
      candidate_valid <= 1'b1;
      candidate <= '0;
      free_count <= 9'(CELLS);
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (choose && chosen[c]) begin
          free_map[c] <= 1'b0;
        end else if (release_valid && (release_cell == c[7:0])) begin
          free_map[c] <= 1'b1;
        end
      end
      if (choose) begin
        candidate_valid <= found;
        candidate <= {group_pick, member_pick};
      end
      if (allocate && !release_valid) begin
        free_count <= free_count - 1'b1;
      end else if (release_valid && !allocate) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

endmodule
