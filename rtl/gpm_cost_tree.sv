module gpm_cost_tree #(
  parameter int COUNT = 8,
  parameter int MAGNITUDE_W = 10,
  parameter int SUM_W = 13
) (
  input  logic [COUNT*MAGNITUDE_W-1:0] magnitude,
  input  logic [COUNT-1:0]             negative,
  output logic [SUM_W-1:0]             sum
);

  // Wallace tree of 3:2 compressors on the bit columns, then one carry-propagate adder.
  // A column of height h takes (h + 1) / 3 compressors, the last one with a zero third input
  // when h % 3 is 2, and passes a single leftover bit on. Carries out of the top column are
  // dropped, so the sum wraps at SUM_W bits.
  //
  // The negative bits complete the ones' complement magnitudes from the blend, so they are more
  // bits of column 0. All of them at level 0 would make column 0 twice as tall and add a level,
  // so each goes in at the first level where it still leaves the depth of the magnitudes alone.

  localparam int LEVEL_LIMIT = 4 * COUNT;

  typedef int plan_t [LEVEL_LIMIT+1];

  function automatic int next_height(int height, int lower_height);
    return (height + 1) / 3 + ((height % 3 == 1) ? 1 : 0) + (lower_height + 1) / 3;
  endfunction

  // plan[l] negative bits join column 0 at level l
  function automatic int column_height(plan_t plan, int level, int column);
    int height [SUM_W];
    int lower;
    int current;
    for (int c = 0; c < SUM_W; c++) begin
      height[c] = (c < MAGNITUDE_W) ? COUNT : 0;
    end
    height[0] = height[0] + plan[0];
    for (int l = 0; l < level; l++) begin
      lower = 0;
      for (int c = 0; c < SUM_W; c++) begin
        current = height[c];
        height[c] = next_height(current, lower);
        lower = current;
      end
      height[0] = height[0] + plan[l+1];
    end
    return height[column];
  endfunction

  // levels until every column holds two bits or fewer, or LEVEL_LIMIT when the plan never gets there
  function automatic int tree_depth(plan_t plan);
    int height [SUM_W];
    int pending;
    int tallest;
    int lower;
    int current;
    pending = 0;
    for (int l = 1; l <= LEVEL_LIMIT; l++) begin
      pending = pending + plan[l];
    end
    for (int c = 0; c < SUM_W; c++) begin
      height[c] = (c < MAGNITUDE_W) ? COUNT : 0;
    end
    height[0] = height[0] + plan[0];
    for (int l = 0; l < LEVEL_LIMIT; l++) begin
      tallest = 0;
      for (int c = 0; c < SUM_W; c++) begin
        tallest = (height[c] > tallest) ? height[c] : tallest;
      end
      if (tallest <= 2 && pending == 0) begin
        return l;
      end
      lower = 0;
      for (int c = 0; c < SUM_W; c++) begin
        current = height[c];
        height[c] = next_height(current, lower);
        lower = current;
      end
      height[0] = height[0] + plan[l+1];
      pending = pending - plan[l+1];
    end
    return LEVEL_LIMIT;
  endfunction

  function automatic plan_t negative_plan();
    plan_t plan;
    int    depth;
    int    placed;
    bit    full;
    plan = '{default: 0};
    depth = tree_depth(plan);
    placed = 0;
    for (int l = 0; l <= depth; l++) begin
      full = 1'b0;
      while (placed < COUNT && !full) begin
        plan[l] = plan[l] + 1;
        if (tree_depth(plan) > depth || column_height(plan, depth, 0) > 2) begin
          plan[l] = plan[l] - 1;
          full = 1'b1;
        end else begin
          placed = placed + 1;
        end
      end
    end
    plan[0] = plan[0] + COUNT - placed;
    return plan;
  endfunction

  localparam plan_t PLAN = negative_plan();
  localparam int LEVELS = tree_depth(PLAN);

  function automatic int negatives_before(int level);
    int count;
    count = 0;
    for (int l = 0; l < level; l++) begin
      count = count + PLAN[l];
    end
    return count;
  endfunction

  function automatic int max_height();
    int tallest;
    tallest = 2;
    for (int c = 0; c < SUM_W; c++) begin
      for (int l = 0; l < LEVELS; l++) begin
        tallest = (column_height(PLAN, l, c) > tallest) ? column_height(PLAN, l, c) : tallest;
      end
    end
    return tallest;
  endfunction

  localparam int MAX_HEIGHT = max_height();

  logic [LEVELS:0][SUM_W-1:0][MAX_HEIGHT-1:0] bits;
  logic [SUM_W-1:0]                           row_a;
  logic [SUM_W-1:0]                           row_b;

  // level 0
  for (genvar c = 0; c < SUM_W; c++) begin : g_input
    for (genvar k = 0; k < MAX_HEIGHT; k++) begin : g_bit
      if (c < MAGNITUDE_W && k < COUNT) begin : g_magnitude
        assign bits[0][c][k] = magnitude[MAGNITUDE_W*k + c];
      end else if (c == 0 && k < COUNT + PLAN[0]) begin : g_negative
        assign bits[0][c][k] = negative[k - COUNT];
      end else begin : g_empty
        assign bits[0][c][k] = 1'b0;
      end
    end
  end

  // compressor levels
  // Level l + 1 of column c holds the compressor sums of column c, its leftover bit, then the
  // carries of column c - 1, or in column 0 the negative bits that join there.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar c = 0; c < SUM_W; c++) begin : g_column
      localparam int HEIGHT = column_height(PLAN, l, c);
      localparam int COMPRESSORS = (HEIGHT + 1) / 3;
      localparam int LEFTOVER = (HEIGHT % 3 == 1) ? 1 : 0;
      localparam int LOWER_COMPRESSORS = (c == 0) ? 0 : (column_height(PLAN, l, c - 1) + 1) / 3;
      localparam int JOINING = (c == 0) ? PLAN[l+1] : LOWER_COMPRESSORS;
      localparam int NEXT_HEIGHT = COMPRESSORS + LEFTOVER + JOINING;

      logic [COMPRESSORS:0] carry;

      for (genvar k = 0; k < COMPRESSORS; k++) begin : g_compressor
        logic a;
        logic b;
        logic d;

        assign a = bits[l][c][3*k];
        assign b = bits[l][c][3*k+1];
        if (3*k + 2 < HEIGHT) begin : g_full
          assign d = bits[l][c][3*k+2];
        end else begin : g_half
          assign d = 1'b0;
        end

        assign bits[l+1][c][k] = a ^ b ^ d;
        assign carry[k] = (a & b) | (d & (a ^ b));
      end
      assign carry[COMPRESSORS] = 1'b0;

      if (LEFTOVER == 1) begin : g_leftover
        assign bits[l+1][c][COMPRESSORS] = bits[l][c][HEIGHT-1];
      end

      for (genvar k = 0; k < JOINING; k++) begin : g_joining
        if (c == 0) begin : g_negative
          assign bits[l+1][c][COMPRESSORS+LEFTOVER+k] = negative[negatives_before(l + 1) + k];
        end else begin : g_carry
          assign bits[l+1][c][COMPRESSORS+LEFTOVER+k] = g_column[c-1].carry[k];
        end
      end

      for (genvar k = NEXT_HEIGHT; k < MAX_HEIGHT; k++) begin : g_empty
        assign bits[l+1][c][k] = 1'b0;
      end
    end
  end

  // carry-propagate adder
  for (genvar c = 0; c < SUM_W; c++) begin : g_rows
    assign row_a[c] = bits[LEVELS][c][0];
    assign row_b[c] = bits[LEVELS][c][1];
  end

  assign sum = row_a + row_b;

endmodule
