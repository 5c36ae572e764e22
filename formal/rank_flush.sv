module rank_flush #(
  parameter int LANES = 16,
  parameter int FLUSH_EDGES = 13
) (
  input  logic                          clk,
  input  logic                          grp_valid,
  input  logic [$clog2(64/LANES)-1:0]   grp_index,
  input  logic [17*LANES-1:0]           grp_cost,
  output logic                          differ
);

  // reset held from power-up, counted up to one edge past the flush
  logic [4:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges <= 5'(FLUSH_EDGES)) begin
      edges <= edges + 5'd1;
    end
  end

  logic trigger;
  logic original_valid, mutant_valid;

  rank_miter u_miter (
    .in_clk          (clk),
    .in_rst_n        (1'b0),
    .in_scan_en      (1'b0),
    .in_grp_valid    (grp_valid),
    .in_grp_index    (grp_index),
    .in_grp_cost     (grp_cost),
    .gold_res_valid  (original_valid),
    .gate_res_valid  (mutant_valid),
    .trigger         (trigger)
  );

  // every register agrees after the flush, and no result is valid after the first edge
  assign differ = (edges == 5'(FLUSH_EDGES) && trigger)
                  || (edges != '0 && edges <= 5'(FLUSH_EDGES) && (original_valid || mutant_valid));

endmodule
