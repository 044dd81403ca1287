module round_robin #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] requests,
  input  logic [WIDTH-1:0] pointer,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  // pointer is one-hot on the first position to be served
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;

  assign upper = requests & ~(pointer - 1'b1);
  assign upper_first = upper & (~upper + 1'b1);
  assign lower_first = requests & (~requests + 1'b1);
  assign grant = (|upper) ? upper_first : lower_first;
  assign any = |requests;

endmodule
