module rank_steady #(
  parameter int LANES = 16,
  parameter int RESET_CYCLES = 16
) (
  input  logic                          clk,
  input  logic                          grp_valid,
  input  logic [$clog2(64/LANES)-1:0]   grp_index,
  input  logic [17*LANES-1:0]           grp_cost,
  output logic                          differ
);

  // one reset from power-up, then none
  logic [4:0] reset_count = '0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (reset_count != 5'(RESET_CYCLES)) begin
      reset_count <= reset_count + 5'd1;
    end
  end

  assign rst_n = reset_count == 5'(RESET_CYCLES);

  logic         original_valid, mutant_valid;
  logic [191:0] original_mode, mutant_mode;

  rank_original u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .grp_valid (grp_valid),
    .grp_index (grp_index),
    .grp_cost  (grp_cost),
    .res_valid (original_valid),
    .res_mode  (original_mode)
  );

  rank_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .grp_valid (grp_valid),
    .grp_index (grp_index),
    .grp_cost  (grp_cost),
    .res_valid (mutant_valid),
    .res_mode  (mutant_mode)
  );

  assign differ = original_valid != mutant_valid || original_mode != mutant_mode;

endmodule
