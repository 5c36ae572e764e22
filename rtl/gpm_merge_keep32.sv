module gpm_merge_keep32 #(
  parameter int KEY_WIDTH  = 23,
  parameter int MODE_WIDTH = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic                        in_pair,
  input  logic [31:0][KEY_WIDTH-1:0]  in_key,
  output logic                        out_valid,
  output logic [31:0][MODE_WIDTH-1:0] out_mode
);

  localparam int LAYERS = 6;
  localparam int STAGES = 3;

  logic [31:0][KEY_WIDTH-1:0] held_key;
  logic                       held_load;
  logic                       held_clk;
  logic [STAGES-1:0]          stage_valid;
  logic [STAGES-1:0]          stage_load;
  logic [STAGES-1:0]          stage_clk;

  // list of groups 0 and 2 waits for groups 1 and 3
  assign held_load = in_valid & ~in_pair;

  gpm_clock_gate u_held_gate (
    .clk     (clk),
    .en      (held_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_key <= in_key;
  end

  // layer 0 keeps the smaller key of each pair against the other list reversed, which leaves the 32 smallest
  // as a bitonic list, and layers 1 to 5 sort it
  for (genvar k = 0; k < LAYERS; k++) begin : g_layer
    logic [31:0][KEY_WIDTH-1:0] keys_in;
    logic [31:0][KEY_WIDTH-1:0] keys_out;

    if (k == 0) begin : g_from_held
      assign keys_in = held_key;
    end else if (k % 2 == 1) begin : g_from_layer
      assign keys_in = g_layer[k-1].keys_out;
    end else begin : g_from_stage
      assign keys_in = g_stage[k/2-1].key;
    end

    for (genvar i = 0; i < 32; i++) begin : g_channel
      if (k == 0) begin : g_keep
        /* verilator lint_off UNUSEDSIGNAL */
        logic [KEY_WIDTH-1:0] dropped;
        /* verilator lint_on UNUSEDSIGNAL */

        gpm_compare_exchange #(
          .WIDTH (KEY_WIDTH)
        ) u_keep (
          .a    (keys_in[i]),
          .b    (in_key[31-i]),
          .low  (keys_out[i]),
          .high (dropped)
        );
      end else if ((i & (32 >> k)) == 0) begin : g_exchange
        gpm_compare_exchange #(
          .WIDTH (KEY_WIDTH)
        ) u_exchange (
          .a    (keys_in[i]),
          .b    (keys_in[i + (32 >> k)]),
          .low  (keys_out[i]),
          .high (keys_out[i + (32 >> k)])
        );
      end
    end
  end

  // pipeline registers, two layers per stage
  assign stage_load[0] = in_valid & in_pair;

  for (genvar s = 1; s < STAGES; s++) begin : g_load
    assign stage_load[s] = stage_valid[s-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    gpm_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[s]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  for (genvar s = 0; s < STAGES - 1; s++) begin : g_stage
    logic [31:0][KEY_WIDTH-1:0] key;

    always_ff @(posedge stage_clk[s]) begin
      key <= g_layer[2*s+1].keys_out;
    end
  end

  // only the modes leave
  always_ff @(posedge stage_clk[STAGES-1]) begin
    for (int i = 0; i < 32; i++) begin
      out_mode[i] <= g_layer[LAYERS-1].keys_out[i][MODE_WIDTH-1:0];
    end
  end

  assign out_valid = stage_valid[STAGES-1];

endmodule
