module gpm_result_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             removed
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] write_slot;
  logic                  shown;

  // out_ready loads only the out_valid flop. A transfer drops out_valid for one cycle, and the
  // transferred entry leaves the queue at the edge after it.
  assign removed    = shown & ~out_valid;
  assign write_slot = count - COUNT_BITS'(removed);
  assign count_next = count + COUNT_BITS'(in_valid) - COUNT_BITS'(removed);

  // entry 0 is the head, so out_data comes straight from a register
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_slot == COUNT_BITS'(i)) begin
        entry[i] <= in_data;
      end else if (removed && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      shown <= 1'b0;
    end else begin
      count <= count_next;
      shown <= out_valid;
    end
  end

  // the port flop also clears at once with the reset pin
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      out_valid <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= ~out_ready;
    end else begin
      out_valid <= count_next != '0;
    end
  end

  assign out_data = entry[0];

  // checks start with the first reset, because state is free before it
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !in_valid || removed || count != COUNT_BITS'(DEPTH))
    else $error("result queue: push into a full queue");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !out_valid || count != '0)
    else $error("result queue: out_valid with no entry");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) out_valid || removed || count == '0)
    else $error("result queue: entries waiting with out_valid low");

endmodule
