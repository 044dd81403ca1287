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

  logic [CELLS-1:0]  free_map;
  logic [CELLS-1:0]  search;
  logic [15:0][15:0] group_bits;
  logic [15:0][15:0] group_lowest;
  logic [15:0]       group_any;
  logic [15:0][3:0]  group_index;
  logic [15:0]       group_first;
  logic [3:0]        group_pick;
  logic [3:0]        member_pick;
  logic              found;

  // the candidate is always a free cell, so the next one is searched without it
  always_comb begin
    search = free_map;
    if (candidate_valid) begin
      search[candidate] = 1'b0;
    end
  end

  // first free cell, in sixteen groups of sixteen
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_bits[g] = search[16*g +: 16];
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
    end
    found = |group_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      candidate_valid <= 1'b1;
      candidate <= '0;
      free_count <= 9'(CELLS);
    end else begin
      if (allocate) begin
        free_map[candidate] <= 1'b0;
      end
      if (release_valid) begin
        free_map[release_cell] <= 1'b1;
      end
      if (allocate || !candidate_valid) begin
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
