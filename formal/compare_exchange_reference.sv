module compare_exchange_reference #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] high
);

  logic swap;

  assign swap = b < a;
  assign low  = swap ? b : a;
  assign high = swap ? a : b;

endmodule
