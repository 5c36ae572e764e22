module gpm_config #(
  parameter int LANES        = 16,
  parameter int REVISION     = 0,
  parameter int WACC_LATENCY = 3
) (
  input  logic        fabric_clk,
  input  logic        fabric_arst_n,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_fabric_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core domain
  output logic        enable,
  input  logic        busy,
  input  logic        mismatch_event,
  output logic        wacc_hold,
  input  logic        idle,
  output logic        wacc_valid,
  output logic        wacc_write,
  output logic [3:0]  wacc_sram,
  output logic [7:0]  wacc_addr,
  output logic [63:0] wacc_wdata,
  input  logic [63:0] wacc_rdata
);

  logic        fabric_enable;
  logic        fabric_busy;
  logic        fabric_core_rst_n;
  logic        fabric_core_reset;
  logic        fabric_mismatch;

  logic        bridge_start;
  logic        bridge_write;
  logic [3:0]  bridge_sram;
  logic [7:0]  bridge_word;
  logic [63:0] bridge_wdata;
  logic        bridge_free;
  logic        bridge_done;
  logic        bridge_accept;
  logic [63:0] bridge_rdata;

  logic        req;
  logic        req_write;
  logic [3:0]  req_sram;
  logic [7:0]  req_word;
  logic [63:0] req_wdata;
  logic        ack;
  logic        ack_accept;
  logic [63:0] ack_rdata;

  // level crossings
  gpm_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (core_clk),
    .d   (fabric_enable),
    .q   (enable)
  );

  gpm_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (fabric_clk),
    .d   (busy),
    .q   (fabric_busy)
  );

  gpm_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (fabric_core_rst_n)
  );

  assign fabric_core_reset = ~fabric_core_rst_n;

  // mismatch events
  // The toggle is cleared by the fabric reset alone, because a core reset would undo a flip that the
  // fabric side has not yet seen. The fabric side follows the toggle through its own reset.
  gpm_toggle_sync u_mismatch_sync (
    .src_clk   (core_clk),
    .src_rst_n (core_fabric_rst_n),
    .src_pulse (mismatch_event),
    .dst_clk   (fabric_clk),
    .dst_rst_n (fabric_rst_n),
    .dst_pulse (fabric_mismatch)
  );

  gpm_ahb_slave #(
    .LANES    (LANES),
    .REVISION (REVISION)
  ) u_slave (
    .clk            (fabric_clk),
    .arst_n         (fabric_arst_n),
    .rst_n          (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .enable         (fabric_enable),
    .busy           (fabric_busy),
    .core_reset     (fabric_core_reset),
    .mismatch_event (fabric_mismatch),
    .bridge_start   (bridge_start),
    .bridge_write   (bridge_write),
    .bridge_sram    (bridge_sram),
    .bridge_word    (bridge_word),
    .bridge_wdata   (bridge_wdata),
    .bridge_free    (bridge_free),
    .bridge_done    (bridge_done),
    .bridge_accept  (bridge_accept),
    .bridge_rdata   (bridge_rdata)
  );

  // weight access handshake
  gpm_weight_bridge_fabric u_bridge_fabric (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .core_reset  (fabric_core_reset),
    .start       (bridge_start),
    .start_write (bridge_write),
    .start_sram  (bridge_sram),
    .start_word  (bridge_word),
    .start_wdata (bridge_wdata),
    .free        (bridge_free),
    .done        (bridge_done),
    .done_accept (bridge_accept),
    .done_rdata  (bridge_rdata),
    .req         (req),
    .req_write   (req_write),
    .req_sram    (req_sram),
    .req_word    (req_word),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_accept  (ack_accept),
    .ack_rdata   (ack_rdata)
  );

  gpm_weight_bridge_core #(
    .WACC_LATENCY (WACC_LATENCY)
  ) u_bridge_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .enable     (enable),
    .req        (req),
    .req_write  (req_write),
    .req_sram   (req_sram),
    .req_word   (req_word),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_accept (ack_accept),
    .ack_rdata  (ack_rdata),
    .wacc_hold  (wacc_hold),
    .idle       (idle),
    .wacc_valid (wacc_valid),
    .wacc_write (wacc_write),
    .wacc_sram  (wacc_sram),
    .wacc_addr  (wacc_addr),
    .wacc_wdata (wacc_wdata),
    .wacc_rdata (wacc_rdata)
  );

endmodule
