module gpm_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit IN_READY_ASYNC = 1'b1,
  parameter bit OUT_VALID_ASYNC = 1'b0,
  parameter bit IN_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 push;
  logic                 pop;
  logic                 ready_next;
  logic                 valid_next;
  logic [WIDTH-1:0]     write_data;

  assign pop = out_valid & out_ready;

  // With IN_REGISTER the input pins load only a register, and the entry is written from it one edge
  // later. in_ready can't see whether the cycle brings a transfer, so it counts one whenever it is high.
  if (IN_REGISTER) begin : g_in_register
    logic             held_valid;
    logic [WIDTH-1:0] held_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= in_valid & in_ready;
      end
    end

    always_ff @(posedge clk) begin
      held_data <= in_data;
    end

    assign push = held_valid;
    assign write_data = held_data;
    assign ready_next = (COUNT_W+1)'(count_next) + (COUNT_W+1)'(in_ready) < (COUNT_W+1)'(DEPTH);
  end else begin : g_in_direct
    assign push = in_valid & in_ready;
    assign write_data = in_data;
    assign ready_next = count_next != COUNT_W'(DEPTH);
  end

  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 1'b1;
    end else if (pop & !push) begin
      count_next = count - 1'b1;
    end
  end

  assign valid_next = count_next != '0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= write_data;
    end
  end

  assign out_data = entries[read_pointer];

  // handshake flags
  // A flag that drives a block port is reset asynchronously, so the port is
  // quiet from the moment the reset pin asserts.
  if (IN_READY_ASYNC) begin : g_ready_async
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= ready_next;
      end
    end
  end else begin : g_ready_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= ready_next;
      end
    end
  end

  if (OUT_VALID_ASYNC) begin : g_valid_async
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= valid_next;
      end
    end
  end else begin : g_valid_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= valid_next;
      end
    end
  end

  // checks start with the first reset, because state is free before it
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  count_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) count <= COUNT_W'(DEPTH));
  ready_only_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !in_ready || (count != COUNT_W'(DEPTH)));
  push_only_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !push || pop || (count != COUNT_W'(DEPTH)));
  valid_only_with_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !out_valid || (count != '0));

endmodule
