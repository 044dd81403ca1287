// Every word that an ingress port's buffer holds must be written to a bank, or given up, before the port's next
// word replaces it. The check binds into swcore, which the sign-off bench must not do, so only make sim-word-bound
// and sim-word-bound-fault build this file.

module word_bound (
  input logic       clk_core,
  input logic       rst_switch_n,
  input logic [7:0] igr_valid_in,
  input logic [7:0] written,
  input logic [7:0] given_up
);

  logic [7:0] held;
  int         words;

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      held <= '0;
    end else begin
      words <= words + $countones(igr_valid_in);
      for (int k = 0; k < 8; k++) begin
        if (igr_valid_in[k] && held[k] && !written[k] && !given_up[k]) begin
          $error("word bound: port %0d's buffered word replaced before its bank write at %0t", k, $time);
        end
        if (igr_valid_in[k]) begin
          held[k] <= 1'b1;
        end else if (written[k] || given_up[k]) begin
          held[k] <= 1'b0;
        end
      end
    end
  end

  final $display("word bound: %0d words buffered", words);

endmodule

bind swcore word_bound u_word_bound (
  .clk_core     (clk_core),
  .rst_switch_n (rst_switch_n),
  .igr_valid_in (igr_valid_in),
  .written      (u_bufmgr.write_pick),
  .given_up     (u_bufmgr.word_dropped)
);
