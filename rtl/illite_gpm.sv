module illite_gpm #(
  // a product sets the lane count by define, since benches instantiate the block without overrides
`ifdef GPM_LANES
  parameter int LANES = `GPM_LANES,
`else
  parameter int LANES = 16,
`endif
  // the metal revision of the layout, 0 for a base layout
`ifdef GPM_REVISION
  parameter int REVISION = `GPM_REVISION
`else
  parameter int REVISION = 0
`endif
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic         pred_last,
  input  logic [255:0] pred_data,

  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic         recon_last,
  input  logic [79:0]  recon_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,

  output logic         split_valid,
  input  logic         split_ready,
  output logic [15:0]  split_data,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CMD_W = 16;
  localparam int LATENCY_BOUND = 21;

  // reset synchronizers
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic fabric_rst_core_sync_n;

  gpm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  gpm_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_pin_n (fabric_rst_n),
    .rst_n     (fabric_rst_sync_n)
  );

  // the fabric reset in the core domain, for the MISMATCH toggle, which the core reset must not clear
  gpm_reset_sync u_fabric_reset_core_sync (
    .clk       (core_clk),
    .rst_pin_n (fabric_rst_n),
    .rst_n     (fabric_rst_core_sync_n)
  );

  // prediction samples repacked as {P1, P0}
  logic [111:0] pred_p0;
  logic [111:0] pred_p1;

  for (genvar sample = 0; sample < 8; sample++) begin : g_pred_unpack
    assign pred_p0[14*sample +: 14] = pred_data[32*sample +: 14];
    assign pred_p1[14*sample +: 14] = pred_data[32*sample + 16 +: 14];
  end

  // ingress
  logic         pw_valid;
  logic         pw_ready;
  logic [223:0] pw_data;
  logic         pw_last;
  logic         pw_cut;
  logic         rw_valid;
  logic         rw_ready;
  logic [79:0]  rw_data;
  logic         rw_last;
  logic         rw_cut;

  gpm_ingress #(
    .WIDTH (224)
  ) u_pred_ingress (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .arst_n   (core_rst_sync_n),
    .in_valid (pred_valid),
    .in_ready (pred_ready),
    .in_data  ({pred_p1, pred_p0}),
    .in_last  (pred_last),
    .wr_valid (pw_valid),
    .wr_ready (pw_ready),
    .wr_data  (pw_data),
    .wr_last  (pw_last),
    .wr_cut   (pw_cut)
  );

  gpm_ingress #(
    .WIDTH (80)
  ) u_recon_ingress (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .arst_n   (core_rst_sync_n),
    .in_valid (recon_valid),
    .in_ready (recon_ready),
    .in_data  (recon_data),
    .in_last  (recon_last),
    .wr_valid (rw_valid),
    .wr_ready (rw_ready),
    .wr_data  (rw_data),
    .wr_last  (rw_last),
    .wr_cut   (rw_cut)
  );

  // descriptor queue
  logic        queued_desc_valid;
  logic        queued_desc_ready;
  logic [31:0] queued_desc_data;

  gpm_desc_queue u_desc_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .arst_n    (core_rst_sync_n),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (queued_desc_valid),
    .out_ready (queued_desc_ready),
    .out_data  (queued_desc_data)
  );

  // template store
  logic             pred_cu_avail;
  logic             recon_cu_avail;
  logic             cu_start;
  logic             rq_valid;
  logic             rq_parity;
  logic [4:0]       rq_beat;
  logic [CMD_W-1:0] rq_cmd;
  logic             issue_cmd_valid;
  logic [CMD_W-1:0] issue_cmd;
  logic             rd_valid;
  logic [CMD_W-1:0] rd_cmd;
  logic [111:0]     rd_p0;
  logic [111:0]     rd_p1;
  logic [79:0]      rd_r;
  logic             rd_p_last;
  logic             rd_p_cut;
  logic             rd_r_last;
  logic             rd_r_cut;
  logic             ret_valid;
  logic             ret_parity;
  logic [4:0]       ret_pred_len;
  logic [4:0]       ret_recon_len;

  gpm_template_store #(
    .CMD_W (CMD_W)
  ) u_store (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .pw_valid        (pw_valid),
    .pw_ready        (pw_ready),
    .pw_data         (pw_data),
    .pw_last         (pw_last),
    .pw_cut          (pw_cut),
    .rw_valid        (rw_valid),
    .rw_ready        (rw_ready),
    .rw_data         (rw_data),
    .rw_last         (rw_last),
    .rw_cut          (rw_cut),
    .pred_cu_avail   (pred_cu_avail),
    .recon_cu_avail  (recon_cu_avail),
    .cu_start        (cu_start),
    .rq_valid        (rq_valid),
    .rq_parity       (rq_parity),
    .rq_beat         (rq_beat),
    .rq_cmd          (rq_cmd),
    .issue_cmd_valid (issue_cmd_valid),
    .issue_cmd       (issue_cmd),
    .rd_valid        (rd_valid),
    .rd_cmd          (rd_cmd),
    .rd_p0           (rd_p0),
    .rd_p1           (rd_p1),
    .rd_r            (rd_r),
    .rd_p_last       (rd_p_last),
    .rd_p_cut        (rd_p_cut),
    .rd_r_last       (rd_r_last),
    .rd_r_cut        (rd_r_cut),
    .ret_valid       (ret_valid),
    .ret_parity      (ret_parity),
    .ret_pred_len    (ret_pred_len),
    .ret_recon_len   (ret_recon_len)
  );

  // sequencer
  logic       enable;
  logic       credit_ok;
  logic       info_valid;
  logic [4:0] info_index;
  logic [8:0] info_tag;
  logic       info_error;
  logic       sequencer_mismatch;
  logic       result_pushed;
  logic       busy;
  logic       wacc_hold;
  logic       idle;
  logic       last_read;
  logic [7:0] last_read_seq;

  gpm_sequencer #(
    .LANES (LANES),
    .CMD_W (CMD_W)
  ) u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .enable         (enable),
    .desc_valid     (queued_desc_valid),
    .desc_ready     (queued_desc_ready),
    .desc_data      (queued_desc_data),
    .pred_cu_avail  (pred_cu_avail),
    .recon_cu_avail (recon_cu_avail),
    .cu_start       (cu_start),
    .rq_valid       (rq_valid),
    .rq_parity      (rq_parity),
    .rq_beat        (rq_beat),
    .rq_cmd         (rq_cmd),
    .rd_valid       (rd_valid),
    .rd_cmd         (rd_cmd),
    .rd_p_last      (rd_p_last),
    .rd_p_cut       (rd_p_cut),
    .rd_r_last      (rd_r_last),
    .rd_r_cut       (rd_r_cut),
    .ret_valid      (ret_valid),
    .ret_parity     (ret_parity),
    .ret_pred_len   (ret_pred_len),
    .ret_recon_len  (ret_recon_len),
    .credit_ok      (credit_ok),
    .info_valid     (info_valid),
    .info_index     (info_index),
    .info_tag       (info_tag),
    .info_error     (info_error),
    .mismatch_event (sequencer_mismatch),
    .result_pushed  (result_pushed),
    .busy           (busy),
    .wacc_hold      (wacc_hold),
    .idle           (idle),
    .last_read      (last_read),
    .last_read_seq  (last_read_seq)
  );

  // lane field
  logic                 wacc_valid;
  logic                 wacc_write;
  logic [3:0]           wacc_sram;
  logic [7:0]           wacc_addr;
  logic [63:0]          wacc_wdata;
  logic [63:0]          wacc_rdata;
  logic                 grp_valid;
  logic [2:0]           grp_index;
  logic [LANES*17-1:0]  grp_cost;

  gpm_lane_field #(
    .LANES (LANES),
    .CMD_W (CMD_W)
  ) u_lane_field (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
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
    .wacc_rdata      (wacc_rdata),
    .grp_valid       (grp_valid),
    .grp_index       (grp_index),
    .grp_cost        (grp_cost)
  );

  // rank
  localparam int GROUP_BITS = $clog2(64 / LANES);

  logic             res_valid;
  logic [31:0][5:0] res_mode;

  gpm_rank #(
    .LANES (LANES)
  ) u_rank (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .grp_valid (grp_valid),
    .grp_index (grp_index[GROUP_BITS-1:0]),
    .grp_cost  (grp_cost),
    .res_valid (res_valid),
    .res_mode  (res_mode)
  );

  // select and output queue
  logic select_mismatch;

  gpm_select u_select (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .arst_n         (core_rst_sync_n),
    .cu_start       (cu_start),
    .credit_ok      (credit_ok),
    .info_valid     (info_valid),
    .info_index     (info_index),
    .info_tag       (info_tag),
    .info_error     (info_error),
    .res_valid      (res_valid),
    .res_mode       (res_mode),
    .split_valid    (split_valid),
    .split_ready    (split_ready),
    .split_data     (split_data),
    .result_pushed  (result_pushed),
    .mismatch_event (select_mismatch)
  );

  // configuration and crossings
  gpm_config #(
    .LANES    (LANES),
    .REVISION (REVISION)
  ) u_config (
    .fabric_clk        (fabric_clk),
    .fabric_arst_n     (fabric_rst_n),
    .fabric_rst_n      (fabric_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_fabric_rst_n (fabric_rst_core_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[15:0]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .enable            (enable),
    .busy              (busy),
    .mismatch_event    (select_mismatch),
    .wacc_hold         (wacc_hold),
    .idle              (idle),
    .wacc_valid        (wacc_valid),
    .wacc_write        (wacc_write),
    .wacc_sram         (wacc_sram),
    .wacc_addr         (wacc_addr),
    .wacc_wdata        (wacc_wdata),
    .wacc_rdata        (wacc_rdata)
  );

  // the layout flow stitches the chains and replaces these ties
  assign scan_out = '0;

  // latency bound from a CU's last template read to its result, checked from the first reset on
  logic        checks_on;
  logic [15:0] cycle_count;
  logic [15:0] read_time [8];
  logic [2:0]  pushed_seq;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      checks_on <= 1'b1;
      cycle_count <= '0;
      pushed_seq <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      if (last_read) begin
        read_time[last_read_seq[2:0]] <= cycle_count;
      end
      if (result_pushed) begin
        assert (!checks_on || 16'(cycle_count - read_time[pushed_seq]) <= 16'(LATENCY_BOUND))
          else $error("result %0d left %0d cycles after its last template read", pushed_seq, cycle_count - read_time[pushed_seq]);
        pushed_seq <= pushed_seq + 3'd1;
      end
    end
  end

endmodule
