module gpm_compare_exchange #(
  parameter int WIDTH = 23,
  parameter int GROUP = 4
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] high
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // Bit i of either output needs only the compare of the bits from the top down to bit i, because when
  // those are equal both keys hold the same bit i. Each group of bits therefore takes its select from the
  // prefix that ends with it, so the upper groups settle early and no select net spans the whole key.
  logic [GROUPS-1:0] group_less;
  logic [GROUPS-1:0] group_equal;
  logic [GROUPS-1:0] prefix_less;

  // groups from the top, the last one takes the remainder
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int TOP    = WIDTH - 1 - g * GROUP;
    localparam int BOTTOM = (g == GROUPS - 1) ? 0 : TOP - GROUP + 1;

    assign group_less[g]  = b[TOP:BOTTOM] < a[TOP:BOTTOM];
    assign group_equal[g] = b[TOP:BOTTOM] == a[TOP:BOTTOM];

    assign low[TOP:BOTTOM]  = prefix_less[g] ? b[TOP:BOTTOM] : a[TOP:BOTTOM];
    assign high[TOP:BOTTOM] = prefix_less[g] ? a[TOP:BOTTOM] : b[TOP:BOTTOM];
  end

  // parallel prefix over the groups
  always_comb begin
    logic [GROUPS-1:0] less;
    logic [GROUPS-1:0] equal;

    less  = group_less;
    equal = group_equal;
    for (int span = 1; span < GROUPS; span *= 2) begin
      for (int g = GROUPS - 1; g >= span; g--) begin
        less[g]  = less[g-span] | (equal[g-span] & less[g]);
        equal[g] = equal[g-span] & equal[g];
      end
    end
    prefix_less = less;
  end

endmodule
