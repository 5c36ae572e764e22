module gpm_blend (
  input  logic        clk,
  input  logic [3:0]  weight,
  input  logic [14:0] delta,
  input  logic [16:0] triple,
  input  logic [13:0] p1,
  input  logic [9:0]  recon,
  output logic [9:0]  magnitude,
  output logic        negative
);

  logic signed [16:0] row_low;
  logic signed [16:0] row_high;
  logic signed [18:0] p1_scaled;
  logic        [18:0] row_low_wide;
  logic        [18:0] row_high_wide;
  logic        [18:0] partial_sum;
  logic        [18:0] partial_carry;
  logic signed [18:0] blend_sum_next;
  logic signed [18:0] blend_sum;
  logic               round_up;
  logic [11:0]        biased;
  logic [9:0]         sample_next;
  logic [9:0]         sample;
  logic [9:0]         recon_held;
  logic [10:0]        difference;

  // full-precision blend
  // The sum is formed as w*(P0-P1) + 8*P1, which equals w*P0 + (8-w)*P1 exactly. Each pair of
  // weight bits picks 0, 1, 2 or 3 times the difference (the triple comes from the broadcast), so
  // only three rows of at most 19 bits are added.
  always_comb begin
    case (weight[1:0])
      2'd0: row_low = 17'sd0;
      2'd1: row_low = $signed({{2{delta[14]}}, delta});
      2'd2: row_low = $signed({delta[14], delta, 1'b0});
      default: row_low = $signed(triple);
    endcase
  end

  always_comb begin
    case (weight[3:2])
      2'd0: row_high = 17'sd0;
      2'd1: row_high = $signed({{2{delta[14]}}, delta});
      2'd2: row_high = $signed({delta[14], delta, 1'b0});
      default: row_high = $signed(triple);
    endcase
  end

  // three rows in carry-save
  // One row of 3:2 compressors leaves a sum and a carry row, so only one carry-propagate adder
  // follows the row selection.
  assign p1_scaled = $signed({{2{p1[13]}}, p1, 3'b000});
  assign row_low_wide = {{2{row_low[16]}}, row_low};
  assign row_high_wide = {row_high, 2'b00};
  assign partial_sum = row_low_wide ^ row_high_wide ^ p1_scaled;
  assign partial_carry = {(row_low_wide[17:0] & row_high_wide[17:0]) | (p1_scaled[17:0] & (row_low_wide[17:0] ^ row_high_wide[17:0])), 1'b0};
  assign blend_sum_next = $signed(partial_sum + partial_carry);

  always_ff @(posedge clk) begin
    blend_sum <= blend_sum_next;
  end

  // one resize of the sum divided by 128: round to nearest with ties to even, then
  // saturate (Fixed and Floating Point Packages, slides on full-precision math and on resize)
  assign round_up = blend_sum[6] & ((|blend_sum[5:0]) | blend_sum[7]);
  assign biased = blend_sum[18:7] + 12'd512 + {11'b0, round_up};

  always_comb begin
    if (biased[11]) begin
      sample_next = 10'd0;
    end else if (biased[10]) begin
      sample_next = 10'd1023;
    end else begin
      sample_next = biased[9:0];
    end
  end

  always_ff @(posedge clk) begin
    sample <= sample_next;
    recon_held <= recon;
  end

  // absolute difference
  // A negative difference leaves here as its ones' complement with `negative` set, and the cost
  // tree adds the missing one, so no incrementer is needed per sample.
  assign difference = {1'b0, sample} - {1'b0, recon_held};

  always_ff @(posedge clk) begin
    magnitude <= difference[9:0] ^ {10{difference[10]}};
    negative <= difference[10];
  end

endmodule
