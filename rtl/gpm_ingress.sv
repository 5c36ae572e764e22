module gpm_ingress #(
  parameter int WIDTH = 224
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [WIDTH-1:0] wr_data,
  output logic             wr_last,
  output logic             wr_cut
);

  logic             accept;
  logic             push;
  logic             pop;
  logic [3:0]       beat_count;
  logic             dropping;
  logic             accepted;
  logic             accepted_last;
  logic [3:0]       count_now;
  logic             dropping_now;
  logic [1:0]       occupied;
  logic [1:0]       occupied_next;
  logic             write_slot;
  logic             read_slot;
  logic [WIDTH-1:0] slot_data [2];
  logic [1:0]       slot_last;
  logic [1:0]       slot_limit;

  assign accept = in_valid & in_ready;
  assign push = accept & !dropping_now;
  assign pop = wr_valid & wr_ready;

  // beat count and 16-beat cut
  // The last flag loads only registers at the pin. The count and the dropping flag take each
  // accepted beat one edge late, and count_now and dropping_now are their values with it.
  always_comb begin
    count_now = beat_count;
    dropping_now = dropping;
    if (accepted) begin
      if (dropping) begin
        dropping_now = !accepted_last;
      end else if (accepted_last || beat_count == 4'd15) begin
        count_now = '0;
        dropping_now = !accepted_last;
      end else begin
        count_now = beat_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      dropping <= 1'b0;
      accepted <= 1'b0;
    end else begin
      beat_count <= count_now;
      dropping <= dropping_now;
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_last <= in_last;
  end

  // two-entry buffer
  // A free slot loads the input on every edge whether or not a beat is
  // pushed, so the 224 data enables hang on the occupancy flops and not on
  // the valid pin.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!occupied[s]) begin
        slot_data[s] <= in_data;
        slot_last[s] <= in_last;
        slot_limit[s] <= count_now == 4'd15;
      end
    end
  end

  always_comb begin
    occupied_next = occupied;
    if (pop) begin
      occupied_next[read_slot] = 1'b0;
    end
    if (push) begin
      occupied_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      occupied <= occupied_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(&occupied_next);
    end
  end

  assign wr_valid = occupied[read_slot];
  assign wr_data = slot_data[read_slot];
  assign wr_last = slot_last[read_slot] | slot_limit[read_slot];
  assign wr_cut = !slot_last[read_slot] & slot_limit[read_slot];

  // checks start with the first reset, because state is free before it
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  push_into_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !push || !occupied[write_slot]);
  cut_marks_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(wr_valid & wr_cut) || wr_last);

endmodule
