module gpm_ahb_slave #(
  parameter int LANES    = 16,
  parameter int REVISION = 0
) (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // control and status, already in this clock domain
  output logic        enable,
  input  logic        busy,
  input  logic        core_reset,
  input  logic        mismatch_event,

  // weight bridge
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [3:0]  bridge_sram,
  output logic [7:0]  bridge_word,
  output logic [63:0] bridge_wdata,
  input  logic        bridge_free,
  input  logic        bridge_done,
  input  logic        bridge_accept,
  input  logic [63:0] bridge_rdata
);

  localparam logic [13:0] WORD_CTRL   = 14'd0;
  localparam logic [13:0] WORD_STATUS = 14'd1;
  localparam logic [13:0] WORD_INFO   = 14'd2;
  localparam logic [7:0]  SRAM_COUNT  = 8'd16;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_OKAY,
    ST_HOLD,
    ST_CORE,
    ST_ERROR1,
    ST_ERROR2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_q;
  logic        resp_q;

  logic        accept;
  logic        live_legal;
  logic        live_weight;
  logic        live_lower_write;
  logic        live_okay;
  logic        live_error;

  logic [15:2] captured_addr;
  logic        captured_write;
  logic        captured_legal;
  logic        is_weight;
  logic        is_upper;
  logic [3:0]  window_sram;
  logic [7:0]  window_word;
  logic        is_ctrl;
  logic        is_status;
  logic        is_info;
  logic        complete;

  logic        held_valid;
  logic [3:0]  held_sram;
  logic [7:0]  held_word;
  logic [31:0] held_data;
  logic        held_match;
  logic        core_access;
  logic        live_upper_write;
  logic        lower_completing;
  logic        live_match;

  logic        mismatch;
  logic [31:0] weight_rdata;
  logic [7:0]  revision;

  gpm_revision #(
    .VALUE (8'(REVISION))
  ) u_revision (
    .revision (revision)
  );

  // address phase decode
  assign accept           = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign live_legal       = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign live_weight      = ahb_haddr[15];
  assign live_lower_write = live_weight & ahb_hwrite & ~ahb_haddr[2];
  assign live_upper_write = live_weight & ahb_hwrite & ahb_haddr[2];
  assign live_okay        = rst_n & live_legal & (~live_weight | (live_lower_write & ~core_reset));
  assign live_error       = rst_n & (~live_legal | (live_weight & core_reset) | (live_upper_write & ~live_match));

  // an upper half with no matching lower half is refused in its address phase, so its
  // error takes the two-cycle response; the lower half may be completing right now
  assign lower_completing = complete & captured_write & is_weight & ~is_upper;
  assign live_match       = lower_completing ? (captured_addr[14:3] == ahb_haddr[14:3])
                                             : (held_valid & ({held_sram, held_word} == ahb_haddr[14:3]));

  // data phase decode
  assign is_weight   = captured_addr[15];
  assign is_upper    = captured_addr[2];
  assign window_sram = captured_addr[14:11];
  assign window_word = captured_addr[10:3];
  assign is_ctrl     = captured_addr[15:2] == WORD_CTRL;
  assign is_status   = captured_addr[15:2] == WORD_STATUS;
  assign is_info     = captured_addr[15:2] == WORD_INFO;
  assign complete    = state == ST_OKAY;
  assign held_match  = held_valid & (held_sram == window_sram) & (held_word == window_word);

  // an upper-half write that matches the held lower half, or any weight read
  assign core_access = is_weight & (~captured_write | (is_upper & held_match));

  always_comb begin
    state_next   = state;
    bridge_start = 1'b0;
    case (state)
      ST_IDLE,
      ST_OKAY,
      ST_ERROR2: begin
        if (!accept) begin
          state_next = ST_IDLE;
        end else if (live_okay) begin
          state_next = ST_OKAY;
        end else if (live_error) begin
          state_next = ST_ERROR1;
        end else begin
          state_next = ST_HOLD;
        end
      end
      ST_HOLD: begin
        if (!rst_n) begin
          state_next = ST_HOLD;
        end else if (!captured_legal) begin
          state_next = ST_ERROR1;
        end else if (!is_weight) begin
          state_next = ST_OKAY;
        end else if (core_reset) begin
          state_next = ST_ERROR1;
        end else if (captured_write & ~is_upper) begin
          state_next = ST_OKAY;
        end else if (!core_access) begin
          state_next = ST_ERROR1;
        end else if (bridge_free) begin
          state_next   = ST_CORE;
          bridge_start = 1'b1;
        end
      end
      ST_CORE: begin
        if (bridge_done & bridge_accept) begin
          state_next = ST_OKAY;
        end else if (bridge_done) begin
          state_next = ST_ERROR1;
        end
      end
      ST_ERROR1: begin
        state_next = ST_ERROR2;
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  // front end, cleared by the reset pin itself so that it accepts the first
  // transfer after release and waits in its data phase for the rest of the slave
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      state   <= ST_IDLE;
      ready_q <= 1'b1;
      resp_q  <= 1'b0;
    end else begin
      state   <= state_next;
      ready_q <= (state_next == ST_IDLE) | (state_next == ST_OKAY) | (state_next == ST_ERROR2);
      resp_q  <= (state_next == ST_ERROR1) | (state_next == ST_ERROR2);
    end
  end

  // address capture
  always_ff @(posedge clk) begin
    if (accept & ready_q) begin
      captured_addr  <= ahb_haddr[15:2];
      captured_write <= ahb_hwrite;
      captured_legal <= live_legal;
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp     = resp_q;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (complete & captured_write & is_ctrl) begin
      enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (mismatch_event) begin
      mismatch <= 1'b1;
    end else if (complete & captured_write & is_status & ahb_hwdata[0]) begin
      mismatch <= 1'b0;
    end
  end

  // lower-half holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (complete & captured_write & is_weight & ~is_upper) begin
      held_valid <= 1'b1;
    end else if (bridge_start & captured_write) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete & captured_write & is_weight & ~is_upper) begin
      held_sram <= window_sram;
      held_word <= window_word;
      held_data <= ahb_hwdata;
    end
  end

  // commit or read request
  assign bridge_write = captured_write;
  assign bridge_sram  = window_sram;
  assign bridge_word  = window_word;
  assign bridge_wdata = {ahb_hwdata, held_data};

  always_ff @(posedge clk) begin
    if ((state == ST_CORE) & bridge_done & bridge_accept & ~captured_write) begin
      weight_rdata <= is_upper ? bridge_rdata[63:32] : bridge_rdata[31:0];
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (complete & ~captured_write) begin
      if (is_ctrl) begin
        ahb_hrdata[0] = enable;
      end else if (is_status) begin
        ahb_hrdata[2:0] = {core_reset, busy, mismatch};
      end else if (is_info) begin
        ahb_hrdata[23:0] = {revision, SRAM_COUNT, 8'(LANES)};
      end else if (is_weight) begin
        ahb_hrdata = weight_rdata;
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

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(bridge_start & ~bridge_free))
        else $error("weight request started while the bridge is busy");
      assert (ready_q == ((state == ST_IDLE) | (state == ST_OKAY) | (state == ST_ERROR2)))
        else $error("hreadyout out of step with the data phase state");
      assert (!(bridge_start & captured_write & ~held_match))
        else $error("commit without a matching lower half");
    end
  end

endmodule
