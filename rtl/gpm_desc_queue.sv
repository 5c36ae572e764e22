module gpm_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arst_n,
  input  logic        in_valid,
  output logic        in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  // reserved bits 31:18 are not stored and read as 0
  logic [17:0] stored_data;

  gpm_fifo #(
    .WIDTH           (18),
    .DEPTH           (8),
    .IN_READY_ASYNC  (1'b1),
    .OUT_VALID_ASYNC (1'b0),
    .IN_REGISTER     (1'b1)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .arst_n    (arst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data[17:0]),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (stored_data)
  );

  assign out_data = {14'b0, stored_data};

endmodule
