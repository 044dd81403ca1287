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
  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [INDEX-1:0] read_next;
  logic [DEPTH-1:0] slot_clock;
  logic [COUNT-1:0] taken;

  // taken counts reserved and stored slots; a descriptor is pushed only into a reserved slot
  assign space = (taken != COUNT'(DEPTH));

  assign read_next = (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;

  // write and read positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      filled <= 1'b0;
      taken <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_next;
      end
      if (push) begin
        filled <= 1'b1;
      end else if (pop) begin
        filled <= (read_next != write_index);
      end
      taken <= taken + COUNT'(reserve) - COUNT'(unreserve) - COUNT'(pop);
    end
  end

  // a clock gate a slot takes the place of a hold multiplexer on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [WIDTH-1:0] row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      row <= push_data;
    end

    assign slots[i] = row;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX'(i)) begin
        head = slots[i];
      end
    end
  end

endmodule
