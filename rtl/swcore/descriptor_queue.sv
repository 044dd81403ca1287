module descriptor_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reserve,
  input  logic             unreserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             space,
  output logic             filled,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [INDEX-1:0]            write_index;
  logic [INDEX-1:0]            read_index;
  logic [COUNT-1:0]            stored;
  logic [COUNT-1:0]            taken;

  // taken counts reserved and stored slots; a descriptor is pushed only into a reserved slot
  assign space = (taken != COUNT'(DEPTH));
  assign filled = (stored != '0);
  assign head = slots[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      taken <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + COUNT'(push) - COUNT'(pop);
      taken <= taken + COUNT'(reserve) - COUNT'(unreserve) - COUNT'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_index] <= push_data;
    end
  end

endmodule
