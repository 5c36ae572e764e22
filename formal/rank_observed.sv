module rank_observed #(
  parameter int RESET_CYCLES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         grp_valid,
  input  logic [1:0]   grp_index,
  input  logic [271:0] grp_cost,
  output logic         res_valid,
  output logic [191:0] res_mode
);

  // a reset lasts at least RESET_CYCLES edges, as the core reset does
  logic [4:0] release_count;
  logic       unit_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (release_count != 5'(RESET_CYCLES)) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign unit_rst_n = release_count == 5'(RESET_CYCLES);

  logic [191:0] unit_mode;

  gpm_rank u_rank (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (1'b0),
    .grp_valid (grp_valid),
    .grp_index (grp_index),
    .grp_cost  (grp_cost),
    .res_valid (res_valid),
    .res_mode  (unit_mode)
  );

  // the select unit reads the modes only with res_valid
  assign res_mode = res_valid ? unit_mode : '0;

endmodule
