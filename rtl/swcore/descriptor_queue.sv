module descriptor_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             reserve,
  input  logic             unreserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             space,
  output logic             filled,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT = $clog2(DEPTH + 1);

  // slot 0 is the head; a pop moves every slot one place towards it
  logic [WIDTH-1:0]            slots [DEPTH];
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            take_push;
  logic [DEPTH-1:0]            row_clock;
  logic [COUNT-1:0]            stored;
  logic [COUNT-1:0]            taken;
  logic [COUNT-1:0]            tail;

  // taken counts reserved and stored slots; a descriptor is pushed only into a reserved slot
  assign space = (taken != COUNT'(DEPTH));
  assign filled = (stored != '0);
  assign head = slots[0];
  assign tail = pop ? stored - 1'b1 : stored;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take_push[i] = push && (tail == COUNT'(i));
      load[i] = take_push[i] || (pop && (COUNT'(i) < stored));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      taken <= '0;
    end else begin
      stored <= stored + COUNT'(push) - COUNT'(pop);
      taken <= taken + COUNT'(reserve) - COUNT'(unreserve) - COUNT'(pop);
    end
  end

  // one clock gate a slot takes the place of a hold multiplexer on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (test_enable),
      .gated_clk   (row_clock[i])
    );

    logic [WIDTH-1:0] row;

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge row_clock[i]) begin
        row <= push_data;
      end
    end else begin : g_inner
      always_ff @(posedge row_clock[i]) begin
        row <= take_push[i] ? push_data : slots[i+1];
      end
    end

    assign slots[i] = row;
  end

endmodule
