module lane_steady #(
  parameter int LANES = 16,
  parameter int RESET_CYCLES = 8,
  parameter int FIRST_DELAY = 7,
  parameter int MEMORIES = 2 * (16 / LANES)
) (
  input  logic                    clk,
  input  logic                    issue_cmd_valid,
  input  logic [15:0]             issue_cmd,
  input  logic [111:0]            rd_p0,
  input  logic [111:0]            rd_p1,
  input  logic [79:0]             rd_r,
  input  logic                    wacc_valid,
  input  logic                    wacc_write,
  input  logic [3:0]              wacc_sram,
  input  logic [7:0]              wacc_addr,
  input  logic [63:0]             wacc_wdata,
  input  logic [64*MEMORIES-1:0]  memory_rdata,
  output logic                    differ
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

  // read command, E1
  // The template store passes the issued command on one edge later, so the beat and its
  // weight request stay in step as they do in the block.
  logic        rd_valid;
  logic [15:0] rd_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_cmd <= issue_cmd;
  end

  // first beat of a pass reaching the accumulators, E8
  logic [FIRST_DELAY-1:0] first_delay;
  logic                   opened;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      opened <= 1'b0;
    end else begin
      first_delay <= {first_delay[FIRST_DELAY-2:0], issue_cmd_valid & issue_cmd[0] & issue_cmd[4]};
      opened <= opened | first_delay[FIRST_DELAY-1];
    end
  end

  logic [63:0]            original_rdata, mutant_rdata;
  logic                   original_valid, mutant_valid;
  logic [2:0]             original_index, mutant_index;
  logic [17*LANES-1:0]    original_cost, mutant_cost;
  logic [MEMORIES-1:0]    original_ce, mutant_ce;
  logic [MEMORIES-1:0]    original_we, mutant_we;
  logic [8*MEMORIES-1:0]  original_addr, mutant_addr;
  logic [64*MEMORIES-1:0] original_wdata, mutant_wdata;

  field_original u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .issue_cmd_valid (issue_cmd_valid),
    .issue_cmd       (issue_cmd),
    .rd_valid        (rd_valid),
    .rd_cmd          (rd_cmd),
    .rd_p0           (rd_p0),
    .rd_p1           (rd_p1),
    .rd_r            (rd_r),
    .wacc_valid      (wacc_valid),
    .wacc_write      (wacc_write),
    .wacc_sram       (wacc_sram),
    .wacc_addr       (wacc_addr),
    .wacc_wdata      (wacc_wdata),
    .wacc_rdata      (original_rdata),
    .grp_valid       (original_valid),
    .grp_index       (original_index),
    .grp_cost        (original_cost),
    .memory_rdata    (memory_rdata),
    .memory_ce       (original_ce),
    .memory_we       (original_we),
    .memory_addr     (original_addr),
    .memory_wdata    (original_wdata)
  );

  field_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .issue_cmd_valid (issue_cmd_valid),
    .issue_cmd       (issue_cmd),
    .rd_valid        (rd_valid),
    .rd_cmd          (rd_cmd),
    .rd_p0           (rd_p0),
    .rd_p1           (rd_p1),
    .rd_r            (rd_r),
    .wacc_valid      (wacc_valid),
    .wacc_write      (wacc_write),
    .wacc_sram       (wacc_sram),
    .wacc_addr       (wacc_addr),
    .wacc_wdata      (wacc_wdata),
    .wacc_rdata      (mutant_rdata),
    .grp_valid       (mutant_valid),
    .grp_index       (mutant_index),
    .grp_cost        (mutant_cost),
    .memory_rdata    (memory_rdata),
    .memory_ce       (mutant_ce),
    .memory_we       (mutant_we),
    .memory_addr     (mutant_addr),
    .memory_wdata    (mutant_wdata)
  );

  // Both units read the same memory data, which is sound only while their memory pins agree.
  assign differ = original_ce != mutant_ce || original_we != mutant_we || original_addr != mutant_addr
                  || original_wdata != mutant_wdata
                  || original_valid != mutant_valid || original_index != mutant_index
                  || original_rdata != mutant_rdata
                  || (opened && original_cost != mutant_cost);

endmodule
