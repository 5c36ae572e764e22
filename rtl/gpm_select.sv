module gpm_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              arst_n,
  input  logic              cu_start,
  output logic              credit_ok,
  input  logic              info_valid,
  input  logic [4:0]        info_index,
  input  logic [8:0]        info_tag,
  input  logic              info_error,
  input  logic              res_valid,
  input  logic [31:0][5:0]  res_mode,
  output logic              split_valid,
  input  logic              split_ready,
  output logic [15:0]       split_data,
  output logic              result_pushed,
  output logic              mismatch_event
);

  localparam int INFO_DEPTH = 4;
  localparam int INFO_WIDTH = 15;

  logic [INFO_WIDTH-1:0] info_entry [INFO_DEPTH];
  logic [2:0]            info_count;
  logic [2:0]            info_slot;
  logic [INFO_WIDTH-1:0] info_head;
  logic [4:0]            head_index;
  logic [8:0]            head_tag;
  logic                  head_error;
  logic [15:0]           result;
  logic                  split_removed;
  logic [2:0]            committed;

  // CU info, oldest in entry 0
  assign info_slot = info_count - 3'(res_valid);

  always_ff @(posedge clk) begin
    for (int i = 0; i < INFO_DEPTH; i++) begin
      if (info_valid && info_slot == 3'(i)) begin
        info_entry[i] <= {info_error, info_tag, info_index};
      end else if (res_valid && i < INFO_DEPTH - 1) begin
        info_entry[i] <= info_entry[(i + 1) % INFO_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_count <= '0;
    end else begin
      info_count <= info_count + 3'(info_valid) - 3'(res_valid);
    end
  end

  assign info_head  = info_entry[0];
  assign head_index = info_head[4:0];
  assign head_tag   = info_head[13:5];
  assign head_error = info_head[14];

  // entry index of the ranked list
  assign result = {head_error, head_tag, res_mode[head_index]};

  gpm_result_queue #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .arst_n    (arst_n),
    .in_valid  (res_valid),
    .in_data   (result),
    .out_valid (split_valid),
    .out_ready (split_ready),
    .out_data  (split_data),
    .removed   (split_removed)
  );

  // CUs in flight plus results waiting, a result counted until the edge after its transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + 3'(cu_start) - 3'(split_removed);
    end
  end

  assign credit_ok = committed < 3'd4;

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pushed  <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      result_pushed  <= res_valid;
      mismatch_event <= res_valid & head_error;
    end
  end

  // checks start with the first reset, because state is free before it
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !res_valid || info_count != '0)
    else $error("select: rank result with no CU info");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !info_valid || res_valid || info_count != 3'(INFO_DEPTH))
    else $error("select: CU info overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !cu_start || credit_ok)
    else $error("select: CU started without credit");

endmodule
