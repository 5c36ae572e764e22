module illite_gpm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gpm_reference_pkg::*;

  // timing and capacity figures
  localparam int RESET_CORE_CYCLES = 25;
  localparam int RESET_FABRIC_CYCLES = 7;
  localparam int READY_RISE_LATEST_EDGE = 4;
  localparam int START_MAX = 6;
  localparam int LATENCY_MAX = 21;
  localparam int RING_BANK_BEATS = 512;
  localparam int INGRESS_BEATS = 4;
  localparam int DESCRIPTOR_QUEUE = 8;
  localparam int MISMATCH_FABRIC_CYCLES = 6;
  localparam int CORE_RESET_FABRIC_CYCLES = 4;
  localparam int WEIGHT_ACCESS_CYCLES = 24;
  localparam int FIRST_TRANSFER_WAITS = 2;
  localparam int ENABLE_STOP_FABRIC_CYCLES = 3;

  // INFO.REVISION follows the design description's define
`ifdef GPM_REVISION
  localparam logic [7:0] REVISION = 8'(`GPM_REVISION);
`else
  localparam logic [7:0] REVISION = 8'd0;
`endif
  localparam logic [7:0] SRAM_COUNT = 8'd16;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] INFO = 16'h0008;

  localparam int MAX_CUS = 4096;
  localparam int MAX_BEATS = 40;
  localparam int CASE_LINES = 8192;
  localparam int AHB_SLOTS = 4096;
  localparam int CASE_FILE_LANES = 16;

  // ports

  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic pred_valid;
  logic pred_ready;
  logic pred_last;
  logic [255:0] pred_data;
  logic recon_valid;
  logic recon_ready;
  logic recon_last;
  logic [79:0] recon_data;
  logic desc_valid;
  logic desc_ready;
  logic [31:0] desc_data;
  logic split_valid;
  logic split_ready;
  logic [15:0] split_data;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  illite_gpm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_last     (pred_last),
    .pred_data     (pred_data),
    .recon_valid   (recon_valid),
    .recon_ready   (recon_ready),
    .recon_last    (recon_last),
    .recon_data    (recon_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .split_valid   (split_valid),
    .split_ready   (split_ready),
    .split_data    (split_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control

  string test_name = "";
  int error_count = 0;
  int lanes = 0;
  real core_period_ns = 0.709;
  real fabric_period_ns = 2.5;

  function automatic void report_error(string message);
    error_count += 1;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (error_count == 200) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [63:0] random_double();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // clocks

  initial begin : core_clock
    real high_ns;
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.1 || core_period_ns > 100.0) begin
        $display("BENCH FAIL: period_ns %f out of range", core_period_ns);
        $finish;
      end
    end
    high_ns = $itor($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    fabric_clk = 1'b0;
    #(0.05 + $itor($urandom % 2400) / 1000.0);
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  end

  // helper processes

  // Steps that run beside a test sequence are handed to these long-lived
  // processes instead of a fork. The simulator used at sign-off splits the
  // long sequence processes into pieces and loses the locals of a fork or a
  // level wait between them, so neither may appear in the sequences.
  typedef enum int {
    JOB_FABRIC_EDGES,
    JOB_GARBAGE_OFF,
    JOB_BATCH_IN_RESET,
    JOB_STALL_CHANGES,
    JOB_RACE_TRAFFIC,
    JOB_STARTUP_FABRIC_RESET,
    JOB_COMMIT_FABRIC_RESET,
    JOB_CORE_RESET_ACCESSES,
    JOB_BOTH_RESETS_FABRIC_SIDE,
    JOB_FABRIC_RESET_ACCESSES,
    JOB_ENABLE_IN_FABRIC_RESET,
    JOB_RELEASE_ACCESSES,
    JOB_UPPER_IN_CORE_RESET,
    JOB_MISMATCH_DEADLINE_READ
  } job_kind;

  localparam int EDGE_AGENT = 0;
  localparam int CORE_AGENT = 1;
  localparam int FABRIC_AGENT = 2;
  localparam int POST_AGENT = 3;
  localparam int AGENTS = 4;

  job_kind agent_job [AGENTS];
  bit agent_pending [AGENTS] = '{default: 0};
  bit agent_busy [AGENTS] = '{default: 0};
  event job_start;
  event job_done;

  task automatic start_job(int agent, job_kind job);
    if (agent_busy[agent]) begin
      $display("BENCH FAIL: helper process %0d given %s while busy", agent, job.name());
      $finish;
    end
    agent_job[agent] = job;
    agent_busy[agent] = 1;
    agent_pending[agent] = 1;
    -> job_start;
  endtask

  // returns at once when the helper has already finished
  task automatic finish_job(int agent);
    while (agent_busy[agent]) begin
      @(job_done);
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  // coding units

  logic [31:0] cu_desc [MAX_CUS];
  int cu_pred_length [MAX_CUS];
  int cu_recon_length [MAX_CUS];
  int cu_min_version [MAX_CUS];
  bit cu_has_file_result [MAX_CUS];
  logic [15:0] cu_file_result [MAX_CUS];
  bit cu_eager [MAX_CUS];
  logic [255:0] cu_pred [MAX_CUS][MAX_BEATS];
  logic [79:0] cu_recon [MAX_CUS][MAX_BEATS];
  longint cu_input_cycle [MAX_CUS];
  longint cu_valid_cycle [MAX_CUS];
  longint cu_result_cycle [MAX_CUS];
  logic [15:0] cu_result [MAX_CUS];
  int cu_count = 0;
  int closed_version = 0;

  function automatic int descriptor_shape(logic [31:0] descriptor);
    return 4 * int'(descriptor[1:0]) + int'(descriptor[3:2]);
  endfunction

  function automatic logic [31:0] make_descriptor(int shape, int index, int tag);
    logic [31:0] descriptor;
    descriptor = random_word();
    descriptor[1:0] = 2'(shape / 4);
    descriptor[3:2] = 2'(shape % 4);
    descriptor[8:4] = 5'(index);
    descriptor[17:9] = 9'(tag);
    return descriptor;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // sample styles: 0 smooth templates near a blend, 1 uniform, 2 extremes and rounding ties,
  // 3 and 4 equal predictions on ties with an even quotient and the reconstruction at 0 or 1023
  function automatic void fill_samples(int cu, int style);
    int length;
    int first;
    int second;
    int slope_first;
    int slope_second;
    int code;
    int p0;
    int p1;
    int recon;
    int tie;
    logic [255:0] pred_beat;
    logic [79:0] recon_beat;
    length = 8 * ((cu_pred_length[cu] > cu_recon_length[cu]) ? cu_pred_length[cu] : cu_recon_length[cu]);
    first = random_range(64, 960);
    second = random_range(64, 960);
    slope_first = random_range(-6, 6);
    slope_second = random_range(-6, 6);
    code = random_range(0, 8);
    for (int position = 0; position < length; position++) begin
      first = clamp(first + slope_first + random_range(-3, 3), 0, SAMPLE_MAX);
      second = clamp(second + slope_second + random_range(-3, 3), 0, SAMPLE_MAX);
      case (style)
        0: begin
          p0 = clamp(16 * first - 8192 + random_range(-8, 7), -8192, 8191);
          p1 = clamp(16 * second - 8192 + random_range(-8, 7), -8192, 8191);
          recon = clamp((code * first + (8 - code) * second + 4) / 8 + random_range(-4, 4), 0, SAMPLE_MAX);
        end
        1: begin
          p0 = random_range(-8192, 8191);
          p1 = random_range(-8192, 8191);
          recon = random_range(0, SAMPLE_MAX);
        end
        3, 4: begin
          p0 = 32 * random_range(-256, 255) + 8;
          p1 = p0;
          recon = (style == 3) ? 0 : SAMPLE_MAX;
        end
        default: begin
          case ($urandom % 3)
            0: begin
              tie = 16 * random_range(-512, 511) + 8;
              p0 = tie;
              p1 = clamp(tie + 128 * random_range(-8, 8), -8192, 8191);
              p1 = (p1 - tie) % 128 == 0 ? p1 : tie;
            end
            1: begin
              p0 = ($urandom % 2) ? 8191 - int'($urandom % 2) : -8192 + int'($urandom % 2);
              p1 = ($urandom % 2) ? 8191 - int'($urandom % 2) : -8192 + int'($urandom % 2);
            end
            default: begin
              p0 = random_range(-8192, 8191);
              p1 = random_range(-8192, 8191);
            end
          endcase
          case ($urandom % 5)
            0: recon = 0;
            1: recon = 1;
            2: recon = SAMPLE_MAX - 1;
            3: recon = SAMPLE_MAX;
            default: recon = random_range(0, SAMPLE_MAX);
          endcase
        end
      endcase
      pred_beat = cu_pred[cu][position / 8];
      recon_beat = cu_recon[cu][position / 8];
      pred_beat[32 * (position % 8) +: 32] = {2'($urandom), 14'(p1), 2'($urandom), 14'(p0)};
      recon_beat[10 * (position % 8) +: 10] = 10'(recon);
      cu_pred[cu][position / 8] = pred_beat;
      cu_recon[cu][position / 8] = recon_beat;
    end
  endfunction

  // a CU whose streams carry the given beat counts (0 means the descriptor's own)
  function automatic int add_cu_beats(int shape, int index, int pred_beats, int recon_beats, int style);
    int cu;
    cu = cu_count;
    if (cu >= MAX_CUS) begin
      $display("BENCH FAIL: more than %0d CUs", MAX_CUS);
      $finish;
    end
    cu_desc[cu] = make_descriptor(shape, index, random_range(0, 511));
    cu_pred_length[cu] = (pred_beats > 0) ? pred_beats : beat_count(shape);
    cu_recon_length[cu] = (recon_beats > 0) ? recon_beats : beat_count(shape);
    cu_min_version[cu] = closed_version;
    cu_has_file_result[cu] = 0;
    cu_eager[cu] = 0;
    cu_input_cycle[cu] = -1;
    cu_valid_cycle[cu] = -1;
    cu_result_cycle[cu] = -1;
    fill_samples(cu, style);
    cu_count = cu + 1;
    return cu;
  endfunction

  function automatic int add_cu(int shape);
    return add_cu_beats(shape, random_range(0, KEPT - 1), 0, 0, ($urandom % 4 == 0) ? int'($urandom % 3) : 0);
  endfunction

  function automatic void cu_samples(int cu, int beats, ref int p0 [MAX_SAMPLES], ref int p1 [MAX_SAMPLES],
                                     ref int recon [MAX_SAMPLES]);
    for (int position = 0; position < 8 * beats; position++) begin
      p0[position] = signed_field(cu_pred[cu][position / 8][32 * (position % 8) +: 14]);
      p1[position] = signed_field(cu_pred[cu][position / 8][32 * (position % 8) + 16 +: 14]);
      recon[position] = int'(cu_recon[cu][position / 8][10 * (position % 8) +: 10]);
    end
  endfunction

  // result check

  int matched_version = 0;

  function automatic void check_result(int cu, logic [15:0] value);
    int shape;
    int beats;
    int index;
    int mode;
    int found;
    bit error;
    int p0 [MAX_SAMPLES];
    int p1 [MAX_SAMPLES];
    int recon [MAX_SAMPLES];
    shape = descriptor_shape(cu_desc[cu]);
    beats = beat_count(shape);
    index = int'(cu_desc[cu][8:4]);
    error = result_error(beats, cu_pred_length[cu], cu_recon_length[cu]);
    cu_result[cu] = value;
    if (value[14:6] !== cu_desc[cu][17:9]) begin
      report_error($sformatf("CU %0d: tag %0d, expected %0d (result %h)", cu, value[14:6], cu_desc[cu][17:9], value));
      return;
    end
    if (value[15] !== error) begin
      report_error($sformatf("CU %0d (%s, %0d/%0d beats): error bit %b, expected %b", cu, shape_name(shape),
                             cu_pred_length[cu], cu_recon_length[cu], value[15], error));
    end
    if (cu_has_file_result[cu] && value !== cu_file_result[cu]) begin
      report_error($sformatf("CU %0d: result %h, case file expects %h", cu, value, cu_file_result[cu]));
    end
    if (!mode_defined(beats, cu_pred_length[cu], cu_recon_length[cu])) begin
      return;
    end
    cu_samples(cu, beats, p0, p1, recon);
    found = -1;
    for (int version = (matched_version > cu_min_version[cu]) ? matched_version : cu_min_version[cu];
         version <= weight_version && found < 0; version++) begin
      mode = select_mode(version, lanes, shape, index, p0, p1, recon);
      if (mode == int'(value[5:0])) begin
        found = version;
      end
    end
    if (found < 0) begin
      mode = select_mode(weight_version, lanes, shape, index, p0, p1, recon);
      report_error($sformatf("CU %0d (%s, index %0d): mode %0d, expected %0d", cu, shape_name(shape), index,
                             value[5:0], mode));
    end else begin
      matched_version = found;
    end
  endfunction

  // core side: streams and results

  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  int restart_cu = 0;
  int pred_cu = 0;
  int pred_beat = 0;
  int recon_cu = 0;
  int recon_beat = 0;
  int desc_cu = 0;
  int result_cu = 0;
  int pred_limit = MAX_CUS;
  int recon_limit = MAX_CUS;
  int desc_limit = MAX_CUS;
  bit recon_after_result = 0;
  int pred_percent = 100;
  int recon_percent = 100;
  int desc_percent = 100;
  int split_percent = 100;
  int split_stall_per_mille = 0;
  int split_stall_longest = 0;
  longint split_low_until = 0;
  bit core_garbage = 1;
  bit core_reset_seen = 0;
  realtime core_fall_time = -1.0;
  int core_release_edges = 0;
  bit pred_offering = 0;
  bit recon_offering = 0;
  bit desc_offering = 0;
  bit split_waiting = 0;
  logic [15:0] split_waiting_data;
  bit head_valid_seen = 0;
  int pred_transfers = 0;
  int recon_transfers = 0;
  int desc_transfers = 0;
  longint last_result_cycle = 0;
  longint last_transfer_cycle = 0;
  int unexpected_results = 0;

  function automatic void check_core_reset_outputs();
    if (pred_ready !== 1'b0 || recon_ready !== 1'b0 || desc_ready !== 1'b0 || split_valid !== 1'b0) begin
      report_error($sformatf("core reset low: pred_ready %b recon_ready %b desc_ready %b split_valid %b, expected 0",
                             pred_ready, recon_ready, desc_ready, split_valid));
    end
  endfunction

  function automatic void core_monitor();
    if (!core_rst_n) begin
      core_reset_seen = 1;
      core_release_edges = 0;

      // A pin that falls on this very edge has not reached the design yet. The check
      // 2 ps after the fall covers that case.
      if ($realtime != core_fall_time) begin
        check_core_reset_outputs();
      end
      return;
    end
    core_release_edges += 1;
    if (!core_reset_seen) begin
      return;
    end
    if (core_release_edges <= 3 && (pred_ready !== 1'b0 || recon_ready !== 1'b0 || desc_ready !== 1'b0)) begin
      report_error($sformatf("a stream ready rose %0d edges after the core reset, before the third", core_release_edges));
    end
    if (core_release_edges == READY_RISE_LATEST_EDGE + 1 &&
        (pred_ready !== 1'b1 || recon_ready !== 1'b1 || desc_ready !== 1'b1)) begin
      report_error($sformatf("stream readies %b%b%b not all high after the fourth edge after the core reset",
                             pred_ready, recon_ready, desc_ready));
    end
    if (core_release_edges > 2 && $isunknown({pred_ready, recon_ready, desc_ready, split_valid})) begin
      report_error("a core handshake output is unknown after reset");
    end
  endfunction

  function automatic void mark_input_done(int cu);
    if (cu_input_cycle[cu] < core_cycle) begin
      cu_input_cycle[cu] = core_cycle;
    end
  endfunction

  function automatic void core_handshakes();
    if (pred_valid && pred_ready === 1'b1) begin
      pred_offering = 0;
      pred_transfers += 1;
      last_transfer_cycle = core_cycle;
      if (pred_beat == cu_pred_length[pred_cu] - 1) begin
        mark_input_done(pred_cu);
        pred_cu += 1;
        pred_beat = 0;
      end else begin
        pred_beat += 1;
      end
    end
    if (recon_valid && recon_ready === 1'b1) begin
      recon_offering = 0;
      recon_transfers += 1;
      last_transfer_cycle = core_cycle;
      if (recon_beat == cu_recon_length[recon_cu] - 1) begin
        mark_input_done(recon_cu);
        recon_cu += 1;
        recon_beat = 0;
      end else begin
        recon_beat += 1;
      end
    end
    if (desc_valid && desc_ready === 1'b1) begin
      desc_offering = 0;
      desc_transfers += 1;
      last_transfer_cycle = core_cycle;
      mark_input_done(desc_cu);
      desc_cu += 1;
    end
    if (split_waiting && (split_valid !== 1'b1 || split_data !== split_waiting_data)) begin
      report_error($sformatf("split_valid or split_data changed before the transfer (%b %h, held %h)", split_valid,
                             split_data, split_waiting_data));
    end
    if (split_valid === 1'b1 && !head_valid_seen) begin
      head_valid_seen = 1;
      if (result_cu < cu_count) begin
        cu_valid_cycle[result_cu] = core_cycle;
      end
    end
    if (split_valid === 1'b1 && split_ready) begin
      last_result_cycle = core_cycle;
      head_valid_seen = 0;
      if (result_cu >= cu_count) begin
        unexpected_results += 1;
        report_error($sformatf("unexpected result %h with no CU outstanding", split_data));
      end else begin
        cu_result_cycle[result_cu] = core_cycle;
        check_result(result_cu, split_data);
        result_cu += 1;
      end
    end
    split_waiting = split_valid === 1'b1 && !split_ready;
    split_waiting_data = split_data;
  endfunction

  function automatic int available(int limit);
    return (limit < cu_count) ? limit : cu_count;
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  always @(posedge core_clk) begin
    core_cycle += 1;
    core_edge_time = $realtime;
    core_monitor();
    if (!core_rst_n) begin
      pred_cu = restart_cu;
      pred_beat = 0;
      recon_cu = restart_cu;
      recon_beat = 0;
      desc_cu = restart_cu;
      result_cu = restart_cu;
      pred_offering = 0;
      recon_offering = 0;
      desc_offering = 0;
      split_waiting = 0;
      head_valid_seen = 0;
    end else if (!core_garbage) begin
      core_handshakes();
    end

    if (core_garbage) begin
      pred_valid <= 1'($urandom);
      pred_last <= 1'($urandom);
      pred_data <= random_beat();
      pred_offering = 0;
    end else if (!pred_offering) begin
      if (pred_cu < available(pred_limit) && chance(pred_percent)) begin
        pred_valid <= 1'b1;
        pred_last <= pred_beat == cu_pred_length[pred_cu] - 1;
        pred_data <= cu_pred[pred_cu][pred_beat];
        pred_offering = 1;
      end else begin
        pred_valid <= 1'b0;
        pred_last <= 1'($urandom);
        pred_data <= random_beat();
      end
    end

    if (core_garbage) begin
      recon_valid <= 1'($urandom);
      recon_last <= 1'($urandom);
      recon_data <= random_beat()[79:0];
      recon_offering = 0;
    end else if (!recon_offering) begin
      if (recon_cu < available(recon_after_result ? result_cu + 1 : recon_limit) && recon_cu < available(recon_limit) &&
          chance(recon_percent)) begin
        recon_valid <= 1'b1;
        recon_last <= recon_beat == cu_recon_length[recon_cu] - 1;
        recon_data <= cu_recon[recon_cu][recon_beat];
        recon_offering = 1;
      end else begin
        recon_valid <= 1'b0;
        recon_last <= 1'($urandom);
        recon_data <= random_beat()[79:0];
      end
    end

    if (core_garbage) begin
      desc_valid <= 1'($urandom);
      desc_data <= random_word();
      desc_offering = 0;
    end else if (!desc_offering) begin
      if (desc_cu < available(desc_limit) && chance(desc_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= cu_desc[desc_cu];
        desc_offering = 1;
      end else begin
        desc_valid <= 1'b0;
        desc_data <= random_word();
      end
    end

    if (core_garbage) begin
      split_ready <= 1'($urandom);
    end else if (result_cu < cu_count && cu_eager[result_cu]) begin
      split_ready <= 1'b1;
    end else begin
      if (split_stall_per_mille > 0 && core_cycle >= split_low_until && int'($urandom % 1000) < split_stall_per_mille) begin
        split_low_until = core_cycle + random_range(split_stall_longest / 4, split_stall_longest);
      end
      split_ready <= core_cycle >= split_low_until && chance(split_percent);
    end
  end

  // AHB-Lite master

  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY} expect_kind;
  typedef enum int {SLOT_PENDING, SLOT_OKAY, SLOT_ERROR, SLOT_ABORTED} slot_state;

  int ahb_id [AHB_SLOTS];
  bit ahb_foreign [AHB_SLOTS];
  int ahb_foreign_waits [AHB_SLOTS];
  logic [1:0] ahb_trans [AHB_SLOTS];
  bit ahb_write [AHB_SLOTS];
  logic [31:0] ahb_address [AHB_SLOTS];
  logic [2:0] ahb_size [AHB_SLOTS];
  logic [31:0] ahb_wdata [AHB_SLOTS];
  expect_kind ahb_expect [AHB_SLOTS];
  int ahb_max_waits [AHB_SLOTS];
  bit ahb_check_data [AHB_SLOTS];
  logic [31:0] ahb_expect_data [AHB_SLOTS];
  logic [31:0] ahb_expect_mask [AHB_SLOTS];
  bit ahb_weight_read [AHB_SLOTS];
  bit ahb_commit [AHB_SLOTS];
  int ahb_commit_sram [AHB_SLOTS];
  int ahb_commit_word [AHB_SLOTS];
  logic [63:0] ahb_commit_value [AHB_SLOTS];
  slot_state ahb_state [AHB_SLOTS];
  logic [31:0] ahb_rdata [AHB_SLOTS];
  int ahb_waits [AHB_SLOTS];
  int ahb_posted = 0;
  int ahb_issued = 0;
  int ahb_finished = 0;
  int ahb_address_slot = -1;
  int ahb_data_slot = -1;
  int ahb_data_waits = 0;
  bit ahb_error_first = 0;
  bit ahb_garbage = 1;
  int ahb_release_slot = -1;
  bit fabric_release_request = 0;
  int release_address_edge = 1;
  bit release_any_access = 0;
  int release_idle_edges = 0;
  int release_waits_expected = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  longint fabric_cycle = 0;
  bit foreign_phase = 0;
  bit foreign_ready = 1;
  int foreign_waits_left = 0;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  function automatic bit ahb_register_access(int slot);
    return slot >= 0 && !ahb_foreign[slot] && ahb_trans[slot][1] && ahb_size[slot] == 3'd2 &&
           ahb_address[slot][1:0] == 2'b00 && !ahb_address[slot][15];
  endfunction

  function automatic bit ahb_weight_read_access(int slot);
    return slot >= 0 && !ahb_foreign[slot] && ahb_trans[slot][1] && ahb_size[slot] == 3'd2 &&
           ahb_address[slot][1:0] == 2'b00 && ahb_address[slot][15] && !ahb_write[slot];
  endfunction

  // wait cycles of the first transfer after a fabric reset while the slave leaves reset, by the
  // edge after the release at which its address phase is taken
  function automatic int release_waits(int address_edge);
    return (address_edge <= FIRST_TRANSFER_WAITS) ? FIRST_TRANSFER_WAITS + 1 - address_edge : 0;
  endfunction

  function automatic void take_release_address();
    ahb_next_address();
    ahb_release_slot = ahb_address_slot;
    if (release_any_access ? ahb_release_slot < 0 : !ahb_register_access(ahb_release_slot)) begin
      report_error($sformatf("the first transfer after a fabric reset is not a register access (slot %0d)",
                             ahb_release_slot));
    end
  endfunction

  function automatic string ahb_describe(int slot);
    return $sformatf("AHB %s %h size %0d%s", ahb_write[slot] ? "write" : "read", ahb_address[slot], ahb_size[slot],
                     ahb_write[slot] ? $sformatf(" data %h", ahb_wdata[slot]) : "");
  endfunction

  function automatic void ahb_complete(int slot, bit error, logic [31:0] rdata, int waits);
    logic [63:0] word;
    ahb_state[slot] = error ? SLOT_ERROR : SLOT_OKAY;
    ahb_rdata[slot] = rdata;
    ahb_waits[slot] = waits;
    ahb_finished += 1;
    if (ahb_expect[slot] == EXPECT_OKAY && error) begin
      report_error($sformatf("%s: ERROR, expected OKAY", ahb_describe(slot)));
    end
    if (ahb_expect[slot] == EXPECT_ERROR && !error) begin
      report_error($sformatf("%s: OKAY, expected ERROR", ahb_describe(slot)));
    end
    if (ahb_max_waits[slot] >= 0 && waits > ahb_max_waits[slot]) begin
      report_error($sformatf("%s: %0d wait cycles, at most %0d expected", ahb_describe(slot), waits,
                             ahb_max_waits[slot]));
    end
    if (!error && ahb_check_data[slot] && (rdata & ahb_expect_mask[slot]) !== ahb_expect_data[slot]) begin
      report_error($sformatf("%s: read %h, expected %h", ahb_describe(slot), rdata, ahb_expect_data[slot]));
    end
    if (!error && ahb_weight_read[slot] &&
        weight_written[int'(ahb_address[slot][14:11])][int'(ahb_address[slot][10:3])]) begin
      word = current_weight(int'(ahb_address[slot][14:11]), int'(ahb_address[slot][10:3]));
      if (rdata !== (ahb_address[slot][2] ? word[63:32] : word[31:0])) begin
        report_error($sformatf("%s: read %h, weight model holds %h", ahb_describe(slot), rdata, word));
      end
    end
    if (error && ahb_check_data[slot] && rdata !== 32'h0) begin
      report_error($sformatf("%s: ERROR with hrdata %h, expected 0", ahb_describe(slot), rdata));
    end
    if (!error && ahb_commit[slot]) begin
      store_weight(ahb_commit_sram[slot], ahb_commit_word[slot], ahb_commit_value[slot]);
    end
  endfunction

  function automatic void ahb_abort(int slot);
    ahb_state[slot] = SLOT_ABORTED;
    ahb_finished += 1;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel <= 1'($urandom);
    ahb_htrans <= 2'b00;
    ahb_haddr <= random_word();
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
  endfunction

  function automatic void ahb_drive_garbage();
    ahb_hsel <= 1'($urandom);
    ahb_htrans <= 2'($urandom);
    ahb_haddr <= random_word();
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
    ahb_hwdata <= random_word();
  endfunction

  // place the next posted transfer in the address phase, or go idle
  function automatic void ahb_next_address();
    int slot;
    if (ahb_issued < ahb_posted) begin
      slot = ahb_issued % AHB_SLOTS;
      ahb_issued += 1;
      ahb_address_slot = slot;
      ahb_hsel <= !ahb_foreign[slot];
      ahb_htrans <= ahb_trans[slot];
      ahb_haddr <= ahb_address[slot];
      ahb_hwrite <= ahb_write[slot];
      ahb_hsize <= ahb_size[slot];
      ahb_hburst <= 3'($urandom);
      ahb_hprot <= 4'($urandom);
    end else begin
      ahb_address_slot = -1;
      ahb_drive_idle();
    end
  endfunction

  function automatic void ahb_bus_reset();
    if (ahb_data_slot >= 0) begin
      ahb_abort(ahb_data_slot);
    end
    if (ahb_address_slot >= 0) begin
      ahb_abort(ahb_address_slot);
    end
    ahb_data_slot = -1;
    ahb_address_slot = -1;
    ahb_release_slot = -1;
    release_idle_edges = 0;
    ahb_error_first = 0;
    foreign_phase <= 1'b0;
    foreign_ready <= 1'b1;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle += 1;
    if (!fabric_rst_n) begin
      fabric_low_edges += 1;
      fabric_high_edges = 0;
      if (ahb_hreadyout !== 1'b1) begin
        report_error($sformatf("ahb_hreadyout %b during fabric reset, expected 1", ahb_hreadyout));
      end
      if (fabric_low_edges >= 2 && ahb_hresp !== 1'b0) begin
        report_error($sformatf("ahb_hresp %b during fabric reset, expected 0", ahb_hresp));
      end
      ahb_bus_reset();
      if (ahb_garbage) begin
        ahb_drive_garbage();
      end else begin
        ahb_drive_idle();
      end
      if (fabric_release_request && fabric_low_edges >= RESET_FABRIC_CYCLES) begin
        fabric_release_request = 0;
        fabric_rst_n <= 1'b1;

        // a register read takes the first cycle when no transfer is queued
        if (ahb_issued == ahb_posted) begin
          void'(post_register_read(CTRL, 32'h0));
        end
        if (release_address_edge <= 1) begin
          take_release_address();
        end else begin
          release_idle_edges = release_address_edge - 1;
        end
      end
    end else if (ahb_garbage) begin
      ahb_drive_garbage();
    end else begin
      fabric_high_edges += 1;
      fabric_low_edges = 0;

      // data phase of this slave
      if (ahb_data_slot >= 0 && !ahb_foreign[ahb_data_slot]) begin
        if (ahb_hreadyout !== 1'b1) begin
          ahb_data_waits += 1;
          if (ahb_data_waits == 2000) begin
            $display("BENCH FAIL: %s still waiting after %0d cycles", ahb_describe(ahb_data_slot), ahb_data_waits);
            $finish;
          end
          if (ahb_hresp === 1'b1) begin
            if (ahb_error_first) begin
              report_error($sformatf("%s: ahb_hreadyout low in the second ERROR cycle", ahb_describe(ahb_data_slot)));
            end
            ahb_error_first = 1;
          end else if (ahb_error_first || ahb_hresp !== 1'b0) begin
            report_error($sformatf("%s: ahb_hresp %b after a first ERROR cycle", ahb_describe(ahb_data_slot), ahb_hresp));
          end
        end else begin
          if (ahb_hresp === 1'b1 && !ahb_error_first) begin
            report_error($sformatf("%s: ERROR without the first cycle with ahb_hreadyout low",
                                   ahb_describe(ahb_data_slot)));
          end
          if (ahb_hresp !== 1'b1 && ahb_error_first) begin
            report_error($sformatf("%s: ahb_hresp %b in the second ERROR cycle", ahb_describe(ahb_data_slot), ahb_hresp));
          end
          if ($isunknown(ahb_hresp)) begin
            report_error($sformatf("%s: ahb_hresp unknown", ahb_describe(ahb_data_slot)));
          end
          // The first transfer waits until the synchronized fabric reset has released, two edges
          // after the pin. The count is exact because the pin rises just after a fabric edge.
          // A weight read needs the core's answer as well, which can only come later.
          if (ahb_data_slot == ahb_release_slot) begin
            release_waits_expected = release_waits(release_address_edge);
            if (ahb_weight_read_access(ahb_data_slot)) begin
              if (ahb_data_waits <= release_waits_expected) begin
                report_error($sformatf("%s: first transfer after a fabric reset at edge %0d, %0d wait cycles, %s %0d",
                                       ahb_describe(ahb_data_slot), release_address_edge, ahb_data_waits,
                                       "expected more than", release_waits_expected));
              end
            end else begin
              release_waits_expected += (ahb_hresp === 1'b1) ? 1 : 0;
              if (ahb_data_waits != release_waits_expected) begin
                report_error($sformatf("%s: first transfer after a fabric reset at edge %0d, %0d wait cycles, %s %0d",
                                       ahb_describe(ahb_data_slot), release_address_edge, ahb_data_waits,
                                       "expected", release_waits_expected));
              end
              ahb_data_waits = (ahb_hresp === 1'b1) ? 1 : 0;
            end
            ahb_release_slot = -1;
          end
          ahb_complete(ahb_data_slot, ahb_hresp === 1'b1, ahb_hrdata, ahb_data_waits);
        end
      end else begin
        if (fabric_high_edges > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          report_error($sformatf("ahb_hreadyout %b ahb_hresp %b with no data phase for this slave", ahb_hreadyout,
                                 ahb_hresp));
        end
        if (ahb_data_slot >= 0 && !foreign_ready) begin
          foreign_waits_left -= 1;
          foreign_ready <= foreign_waits_left <= 0;
        end else if (ahb_data_slot >= 0) begin
          ahb_complete(ahb_data_slot, 1'b0, 32'h0, 0);
        end
      end

      // address phase moves on when the bus is ready
      if (ahb_hready === 1'b1) begin
        ahb_data_slot = ahb_address_slot;
        ahb_data_waits = 0;
        ahb_error_first = 0;
        if (ahb_data_slot >= 0) begin
          ahb_hwdata <= ahb_write[ahb_data_slot] ? ahb_wdata[ahb_data_slot] : random_word();
          foreign_phase <= ahb_foreign[ahb_data_slot];
          foreign_ready <= ahb_foreign_waits[ahb_data_slot] == 0;
          foreign_waits_left = ahb_foreign_waits[ahb_data_slot];
          if (ahb_trans[ahb_data_slot][1] == 1'b0) begin
            ahb_complete(ahb_data_slot, 1'b0, 32'h0, 0);
            ahb_data_slot = -1;
          end
        end else begin
          ahb_hwdata <= random_word();
          foreign_phase <= 1'b0;
          foreign_ready <= 1'b1;
        end
        if (release_idle_edges > 1) begin
          release_idle_edges -= 1;
          ahb_address_slot = -1;
          ahb_drive_idle();
        end else if (release_idle_edges == 1) begin
          release_idle_edges = 0;
          take_release_address();
        end else begin
          ahb_next_address();
        end
      end
    end
  end

  // AHB requests from the test sequences

  function automatic int ahb_post(logic [31:0] address, bit write, logic [31:0] data, expect_kind expected,
                                  int max_waits, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    int slot;
    slot = ahb_posted % AHB_SLOTS;
    ahb_id[slot] = ahb_posted;
    ahb_foreign[slot] = 0;
    ahb_foreign_waits[slot] = 0;
    ahb_trans[slot] = trans;
    ahb_write[slot] = write;
    ahb_address[slot] = address;
    ahb_size[slot] = size;
    ahb_wdata[slot] = data;
    ahb_expect[slot] = expected;
    ahb_max_waits[slot] = max_waits;
    ahb_check_data[slot] = 0;
    ahb_expect_data[slot] = 32'h0;
    ahb_expect_mask[slot] = '1;
    ahb_weight_read[slot] = 0;
    ahb_commit[slot] = 0;
    ahb_state[slot] = SLOT_PENDING;
    ahb_posted += 1;
    return ahb_posted - 1;
  endfunction

  function automatic logic [31:0] register_address(logic [15:0] offset);
    logic [31:0] address;
    address = ($urandom % 4 == 0) ? random_word() : 32'h0;
    address[15:0] = offset;
    return address;
  endfunction

  function automatic logic [31:0] weight_address(int sram, int word, int half);
    logic [31:0] address;
    address = ($urandom % 4 == 0) ? random_word() : 32'h0;
    address[15:0] = {1'b1, 4'(sram), 8'(word), 1'(half), 2'b00};
    return address;
  endfunction

  function automatic int post_register_write(logic [15:0] offset, logic [31:0] data);
    return ahb_post(register_address(offset), 1, data, EXPECT_OKAY, 0);
  endfunction

  function automatic int post_register_read(logic [15:0] offset, logic [31:0] expected, logic [31:0] mask = '1);
    int id;
    id = ahb_post(register_address(offset), 0, 32'h0, EXPECT_OKAY, 0);
    ahb_check_data[id % AHB_SLOTS] = 1;
    ahb_expect_data[id % AHB_SLOTS] = expected & mask;
    ahb_expect_mask[id % AHB_SLOTS] = mask;
    return id;
  endfunction

  function automatic int post_weight_lower(int sram, int word, logic [31:0] data, expect_kind expected = EXPECT_OKAY);
    return ahb_post(weight_address(sram, word, 0), 1, data, expected, expected == EXPECT_OKAY ? 0 : -1);
  endfunction

  // an upper half that commits value when it is answered OKAY
  function automatic int post_weight_upper(int sram, int word, logic [63:0] value, expect_kind expected, int max_waits,
                                           bit sequential = 0);
    int id;
    id = ahb_post(weight_address(sram, word, 1), 1, value[63:32], expected, max_waits, 3'd2,
                  sequential ? 2'b11 : 2'b10);
    ahb_commit[id % AHB_SLOTS] = expected != EXPECT_ERROR;
    ahb_commit_sram[id % AHB_SLOTS] = sram;
    ahb_commit_word[id % AHB_SLOTS] = word;
    ahb_commit_value[id % AHB_SLOTS] = value;
    return id;
  endfunction

  function automatic int post_weight_read(int sram, int word, int half, expect_kind expected, int max_waits);
    int id;
    id = ahb_post(weight_address(sram, word, half), 0, 32'h0, expected, max_waits);
    ahb_weight_read[id % AHB_SLOTS] = 1;
    return id;
  endfunction

  function automatic int post_foreign(int waits);
    int id;
    id = ahb_post(random_word(), 1'($urandom), random_word(), EXPECT_ANY, -1);
    ahb_foreign[id % AHB_SLOTS] = 1;
    ahb_foreign_waits[id % AHB_SLOTS] = waits;
    return id;
  endfunction

  function automatic void post_weight_word(int sram, int word, logic [63:0] value, expect_kind expected, int max_waits);
    int id;
    id = post_weight_lower(sram, word, value[31:0]);
    id = post_weight_upper(sram, word, value, expected, max_waits, $urandom % 2);
  endfunction

  function automatic slot_state ahb_result(int id);
    return ahb_state[id % AHB_SLOTS];
  endfunction

  task automatic ahb_wait(int id);
    int slot;
    slot = id % AHB_SLOTS;
    while (ahb_id[slot] == id && ahb_state[slot] == SLOT_PENDING) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic ahb_wait_all();
    while (ahb_finished < ahb_posted) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic ahb_throttle();
    while (ahb_posted - ahb_finished > 64) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic register_write(logic [15:0] offset, logic [31:0] data);
    ahb_wait(post_register_write(offset, data));
  endtask

  task automatic register_read(logic [15:0] offset, output logic [31:0] data);
    int id;
    id = ahb_post(register_address(offset), 0, 32'h0, EXPECT_OKAY, 0);
    ahb_wait(id);
    data = ahb_rdata[id % AHB_SLOTS];
  endtask

  task automatic register_check(logic [15:0] offset, logic [31:0] expected);
    ahb_wait(post_register_read(offset, expected));
  endtask

  task automatic set_enable(bit enable);
    register_write(CTRL, {31'($urandom), enable});
  endtask

  // weights

  function automatic void post_random_weights(int shape_mask);
    for (int shape = 0; shape < SHAPES; shape++) begin
      if (shape_mask[shape]) begin
        for (int word = shape_base(shape); word < shape_base(shape) + shape_words(shape); word++) begin
          for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
            post_weight_word(sram, word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
          end
        end
      end
    end
  endfunction

  task automatic load_random_weights(int shape_mask);
    for (int shape = 0; shape < SHAPES; shape++) begin
      if (shape_mask[shape]) begin
        for (int word = shape_base(shape); word < shape_base(shape) + shape_words(shape); word++) begin
          for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
            ahb_throttle();
            post_weight_word(sram, word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
          end
        end
      end
    end
    ahb_wait_all();
  endtask

  // waits for results

  task automatic wait_results(int quiet_cycles = 4000);
    longint last_progress;
    int last_count;
    last_progress = core_cycle;
    last_count = result_cu;
    while (result_cu < cu_count) begin
      @(negedge core_clk);
      if (result_cu != last_count || core_cycle < split_low_until) begin
        last_count = result_cu;
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > quiet_cycles) begin
        report_error($sformatf("no result for %0d cycles: %0d of %0d CUs answered (pred at CU %0d, recon at CU %0d, desc at CU %0d)",
                               quiet_cycles, result_cu, cu_count, pred_cu, recon_cu, desc_cu));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    wait_results();
    core_wait(40);
  endtask

  function automatic real cycles_per_result(int first, int last);
    return $itor(cu_result_cycle[last] - cu_result_cycle[first]) / $itor(last - first);
  endfunction

  // resets

  // a point inside the coming core cycle, away from both edges
  task automatic core_cycle_point();
    int percent;
    @(negedge core_clk);
    percent = random_range(5, 85);
    percent += (percent > 40) ? 10 : 0;
    #(core_period_ns * $itor(percent) / 100.0);
  endtask

  task automatic count_core_edges(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  // the core pin falls now and rises inside a core cycle once both minimums are met
  task automatic core_reset(int extra_cycles = 0);
    restart_cu = cu_count;
    core_fall_time = $realtime;
    core_rst_n = 1'b0;
    #0.002;
    check_core_reset_outputs();
    start_job(EDGE_AGENT, JOB_FABRIC_EDGES);
    count_core_edges(RESET_CORE_CYCLES);
    finish_job(EDGE_AGENT);
    core_wait(extra_cycles);
    core_cycle_point();
    core_rst_n = 1'b1;
  endtask

  // the fabric pin falls now and rises just after a fabric edge once both minimums are met
  task automatic fabric_reset(bit garbage = 1, int extra_cycles = 0);
    fabric_rst_n = 1'b0;
    #0.002;
    if (ahb_hreadyout !== 1'b1) begin
      report_error($sformatf("ahb_hreadyout %b at once after the fabric reset fell, expected 1", ahb_hreadyout));
    end
    ahb_garbage = garbage;
    count_core_edges(RESET_CORE_CYCLES);
    fabric_wait(extra_cycles);
    ahb_garbage = 0;
    fabric_release_request = 1;
    while (fabric_rst_n !== 1'b1) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic check_known_outputs();
    if ($isunknown({pred_ready, recon_ready, desc_ready, split_valid, ahb_hreadyout, ahb_hresp})) begin
      report_error($sformatf("unknown output after reset: ready %b%b%b split_valid %b hreadyout %b hresp %b", pred_ready,
                             recon_ready, desc_ready, split_valid, ahb_hreadyout, ahb_hresp));
    end
  endtask

  // STATUS.BUSY reaches the fabric side through a synchronizer
  task automatic check_status_idle(logic [31:0] expected);
    fabric_wait(4);
    register_check(STATUS, expected);
  endtask

  task automatic wait_core_reset_status_clear();
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      register_read(STATUS, status);
      if (status[2] == 1'b0) begin
        return;
      end
    end
    report_error("STATUS.CORE_RESET still 1 long after the core reset ended");
  endtask

  // random start state, random inputs, then both resets at their minimum length
  task automatic startup(int random_cycles = 12);
    logic [31:0] info;
    // the design's own assertions judge a state that only means something once reset has acted
    $assertoff;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_en = 1'b0;
    forget_weights();
    scan_in = 16'($urandom);
    core_garbage = 1;
    ahb_garbage = 1;
    core_wait(random_cycles);
    core_cycle_point();
    start_job(FABRIC_AGENT, JOB_STARTUP_FABRIC_RESET);
    start_job(CORE_AGENT, JOB_GARBAGE_OFF);
    core_reset();
    finish_job(FABRIC_AGENT);
    finish_job(CORE_AGENT);
    core_wait(6);
    $asserton;
    check_known_outputs();
    wait_core_reset_status_clear();
    register_read(INFO, info);
    lanes = int'(info[7:0]);
    $display("FIGURE lanes %0d", lanes);
    if (info[31:24] !== 8'h0 || info[15:8] !== SRAM_COUNT || (lanes != 8 && lanes != 16)) begin
      $display("BENCH FAIL: INFO reads %h, expected 0x10 SRAMs and 8 or 16 lanes", info);
      $finish;
    end
    if (info[23:16] !== REVISION) begin
      $display("BENCH FAIL: INFO reads %h, expected revision %0d", info, REVISION);
      $error("INFO.REVISION reads %0d, the design description gives %0d", info[23:16], REVISION);
      $finish;
    end
    register_check(STATUS, 32'h0);
    register_check(CTRL, 32'h0);
  endtask

  // end of a run

  task automatic finish_run();
    core_wait(200);
    if (result_cu != cu_count) begin
      report_error($sformatf("%0d of %0d results received", result_cu, cu_count));
    end
    ahb_wait_all();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask


  // sustained workload

  function automatic int shape_mask(int shapes [$]);
    int mask = 0;
    foreach (shapes[i]) begin
      mask |= 1 << shapes[i];
    end
    return mask;
  endfunction

  function automatic void add_mixed(int count, int shapes [$]);
    repeat (count) begin
      void'(add_cu(shapes[$urandom % shapes.size()]));
    end
  endfunction

  function automatic void mark_eager(int first, int last);
    for (int cu = (first > 6) ? first - 6 : 0; cu <= last; cu++) begin
      cu_eager[cu] = 1;
    end
  endfunction

  // Back-to-back CUs with every input offered take exactly the processing time of the lane
  // count read from INFO. Faster would mean that the design has more lanes than INFO says.
  function automatic void check_rate(string what, int first, int last, real expected);
    real measured;
    measured = cycles_per_result(first, last);
    note($sformatf("%s: %0.2f cycles per CU over %0d results, %0.2f expected with %0d lanes", what, measured,
                   last - first + 1, expected, lanes));
    if (measured > expected + 0.001 || measured < expected - 0.001) begin
      report_error($sformatf("%s: %0.2f cycles per CU, expected %0.2f with %0d lanes", what, measured, expected,
                             lanes));
    end
  endfunction

  task automatic test_workload();
    int shapes [$] = '{0, 1, 4, 5, 10};
    int first_small;
    int last_small;
    int first_large;
    int last_large;
    load_random_weights(shape_mask(shapes));
    set_enable(1);
    split_percent = 90;
    add_mixed(24, shapes);
    first_small = cu_count;
    repeat (256) begin
      void'(add_cu(0));
    end
    last_small = cu_count - 1;
    add_mixed(24, shapes);
    first_large = cu_count;
    repeat (24) begin
      void'(add_cu(10));
    end
    last_large = cu_count - 1;
    add_mixed(12, shapes);
    mark_eager(first_small, last_small);
    mark_eager(first_large, last_large);
    wait_results();
    if (result_cu == cu_count) begin
      $display("FIGURE cycles_per_cu8 %0.2f", cycles_per_result(first_small, last_small));
      $display("FIGURE cycles_per_cu32 %0.2f", cycles_per_result(first_large, last_large));
      check_rate("8x8 stretch", first_small, last_small, $itor(processing_cycles(0, lanes)));
      check_rate("32x32 stretch", first_large, last_large, $itor(processing_cycles(10, lanes)));
    end
  endtask

  // every shape, then the committed cases

  logic [255:0] case_lines [CASE_LINES];

  // The case files hold their weight image in the 16-lane layout. Each word is rebuilt for the
  // lane count read from INFO, so the expected results in the file hold for both lane counts.
  function automatic logic [63:0] case_weight(int sram, int word, int shape);
    logic [63:0] value;
    int length;
    int nibble;
    int mode;
    int source;
    length = template_length(shape);
    for (int j = 0; j < 16; j++) begin
      nibble = 16 * (word - shape_base(shape)) + j;
      mode = slot_mode(sram, nibble / length, lanes);
      source = mode_slot(mode, CASE_FILE_LANES) * length + nibble % length;
      value[4 * j +: 4] = case_lines[1 + SHAPE_WORDS * mode_sram(mode, CASE_FILE_LANES) + shape_base(shape) +
                                     source / 16][4 * (source % 16) +: 4];
    end
    return value;
  endfunction

  task automatic run_case(string name);
    string path;
    int count;
    int line;
    int shape;
    int beats;
    int first;
    int used;
    bit well_formed;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_LINES; i++) begin
      case_lines[i] = '1;
    end
    $readmemh(path, case_lines);
    count = int'(case_lines[0][31:0]);
    well_formed = case_lines[0][255:32] == '0 && count > 0 && count < 1000;
    line = 1 + WEIGHT_SRAMS * SHAPE_WORDS;
    used = 0;
    for (int cu = 0; cu < count && well_formed; cu++) begin
      shape = descriptor_shape(case_lines[line][31:0]);
      beats = beat_count(shape);
      well_formed = case_lines[line][255:32] == '0 && case_lines[line + 2 * beats + 1][255:16] == '0 &&
                    line + 2 * beats + 2 < CASE_LINES;
      used |= 1 << shape;
      line += 2 * beats + 2;
    end
    if (!well_formed || case_lines[line] !== '1) begin
      report_error($sformatf("case file %s is missing or does not follow the case format", path));
      return;
    end

    set_enable(0);
    wait_idle();
    for (int s = 0; s < SHAPES; s++) begin
      if (used[s]) begin
        for (int word = shape_base(s); word < shape_base(s) + shape_words(s); word++) begin
          for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
            ahb_throttle();
            post_weight_word(sram, word, case_weight(sram, word, s), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
          end
        end
      end
    end
    ahb_wait_all();
    set_enable(1);

    first = cu_count;
    line = 1 + WEIGHT_SRAMS * SHAPE_WORDS;
    for (int i = 0; i < count; i++) begin
      shape = descriptor_shape(case_lines[line][31:0]);
      beats = beat_count(shape);
      cu_desc[cu_count] = case_lines[line][31:0];
      cu_pred_length[cu_count] = beats;
      cu_recon_length[cu_count] = beats;
      for (int b = 0; b < beats; b++) begin
        cu_pred[cu_count][b] = case_lines[line + 1 + b];
        cu_recon[cu_count][b] = case_lines[line + 1 + beats + b][79:0];
      end
      cu_has_file_result[cu_count] = 1;
      cu_file_result[cu_count] = case_lines[line + 2 * beats + 1][15:0];
      cu_min_version[cu_count] = closed_version;
      cu_eager[cu_count] = 0;
      cu_input_cycle[cu_count] = -1;
      cu_valid_cycle[cu_count] = -1;
      cu_result_cycle[cu_count] = -1;
      cu_count += 1;
      line += 2 * beats + 2;
    end
    wait_results();
    note($sformatf("case %s: %0d CUs checked against the file and the model", name, cu_count - first));
  endtask

  task automatic test_shapes();
    int order [$];
    int first [SHAPES];
    for (int s = 0; s < SHAPES; s++) begin
      order.push_back(s);
    end
    order.shuffle();
    load_random_weights(16'hffff);
    set_enable(1);
    foreach (order[i]) begin
      first[order[i]] = cu_count;
      repeat (6) begin
        void'(add_cu_beats(order[i], random_range(0, KEPT - 1), 0, 0, int'($urandom % 3)));
      end
      mark_eager(first[order[i]], cu_count - 1);
    end
    wait_results();
    if (result_cu == cu_count) begin
      for (int s = 0; s < SHAPES; s++) begin
        check_rate($sformatf("shape %s", shape_name(s)), first[s], first[s] + 5, $itor(processing_cycles(s, lanes)));
      end
    end

    // Every mode has the same cost, so entry k is mode k. Each blend is a tie
    // that rounds down to an even quotient, and a sample one too high moves its
    // mode behind all others (reconstruction 0) or ahead of them (1023).
    foreach (order[i]) begin
      if (order[i] % 5 == 0) begin
        void'(add_cu_beats(order[i], 0, 0, 0, 3));
        void'(add_cu_beats(order[i], KEPT - 1, 0, 0, 3));
        void'(add_cu_beats(order[i], 0, 0, 0, 4));
        void'(add_cu_beats(order[i], KEPT - 1, 0, 0, 4));
        void'(add_cu_beats(order[i], random_range(1, KEPT - 2), 0, 0, 3 + int'($urandom % 2)));
      end
    end
    wait_results();
  endtask

  task automatic test_cases();
    load_random_weights(16'h0001);
    set_enable(1);
    repeat (4) begin
      void'(add_cu(0));
    end
    wait_results();
    run_case("gpm_mixed");
    run_case("shapes_all");
    run_case("extremes");
    run_case("ties");
    run_case("near_ties");
  endtask

  // 64x64 and 8x8 in turn

  task automatic test_mixed();
    int first;
    int pairs = 24;
    real measured;
    real expected;
    load_random_weights(shape_mask('{0, 15}));
    set_enable(1);
    first = cu_count;
    repeat (pairs) begin
      void'(add_cu(15));
      void'(add_cu(0));
    end
    mark_eager(first, cu_count - 1);
    wait_results();
    if (result_cu == cu_count) begin
      measured = $itor(cu_result_cycle[first + 2 * (pairs - 1)] - cu_result_cycle[first]) / $itor(pairs - 1);
      expected = $itor(processing_cycles(15, lanes) + processing_cycles(0, lanes));
      note($sformatf("64x64 and 8x8 pairs: %0.2f cycles per pair, at most %0.2f expected", measured, expected));
      if (measured > expected + 0.001) begin
        report_error($sformatf("%0.2f cycles per 64x64 and 8x8 pair, expected at most %0.2f", measured, expected));
      end
    end
  endtask

  // dependent chain and latency

  task automatic test_chain();
    int first;
    int shape;
    int beats;
    int cycles;
    int period;
    int bound;
    int worst_small = 0;
    int total_small = 0;
    int count_small = 0;
    int shapes [$] = '{0, 5, 10};
    load_random_weights(shape_mask(shapes));
    set_enable(1);
    recon_after_result = 1;
    first = cu_count;
    repeat (24) begin
      void'(add_cu(0));
    end
    add_mixed(8, shapes);
    repeat (8) begin
      void'(add_cu(0));
    end
    wait_results();
    recon_after_result = 0;
    if (result_cu != cu_count) begin
      return;
    end
    for (int cu = first; cu < cu_count; cu++) begin
      shape = descriptor_shape(cu_desc[cu]);
      beats = beat_count(shape);
      cycles = processing_cycles(shape, lanes);
      if (cu_valid_cycle[cu] - 1 - cu_input_cycle[cu] > cycles + START_MAX - 1 + LATENCY_MAX) begin
        report_error($sformatf("CU %0d (%s): split_valid registered %0d cycles after its last input, at most %0d",
                               cu, shape_name(shape), cu_valid_cycle[cu] - 1 - cu_input_cycle[cu],
                               cycles + START_MAX - 1 + LATENCY_MAX));
      end
      if (cu > first) begin
        period = int'(cu_result_cycle[cu] - cu_result_cycle[cu - 1]);
        bound = beats + START_MAX + cycles + LATENCY_MAX;
        if (period > bound) begin
          report_error($sformatf("CU %0d (%s): chain period %0d cycles, at most %0d", cu, shape_name(shape), period,
                                 bound));
        end
        if (shape == 0) begin
          worst_small = (period > worst_small) ? period : worst_small;
          total_small += period;
          count_small += 1;
        end
      end
    end
    note($sformatf("8x8 chain with the reconstruction valid at the result edge (T = 0): %0.2f cycles mean, %0d worst, at most %0d",
                   $itor(total_small) / $itor(count_small), worst_small,
                   beat_count(0) + START_MAX + processing_cycles(0, lanes) + LATENCY_MAX));
  endtask

  // random stalls on every port

  task automatic change_stalls();
    while (result_cu < cu_count && error_count == 0) begin
      pred_percent = random_range(20, 100);
      recon_percent = random_range(20, 100);
      desc_percent = random_range(10, 100);
      split_percent = random_range(30, 100);
      core_wait(random_range(100, 600));
    end
  endtask

  task automatic test_backpressure();
    int shapes [$] = '{0, 1, 4, 5};
    load_random_weights(shape_mask(shapes));
    set_enable(1);
    split_stall_per_mille = 4;
    split_stall_longest = 400;
    add_mixed(160, shapes);
    start_job(CORE_AGENT, JOB_STALL_CHANGES);
    wait_results(2000);
    finish_job(CORE_AGENT);
    pred_percent = 100;
    recon_percent = 100;
    desc_percent = 100;
    split_percent = 100;
    split_stall_per_mille = 0;
    core_wait(300);
  endtask

  // ring capacity

  task automatic wait_stream_stall(ref int transfers);
    int last_count;
    longint last_change;
    last_count = transfers;
    last_change = core_cycle;
    while (core_cycle - last_change < 300) begin
      @(negedge core_clk);
      if (transfers != last_count) begin
        last_count = transfers;
        last_change = core_cycle;
      end
    end
  endtask

  task automatic check_capacity(string what, int accepted, int low, int high);
    note($sformatf("%s: %0d beats accepted before ready stayed low, %0d to %0d expected", what, accepted, low, high));
    if (accepted < low || accepted > high) begin
      report_error($sformatf("%s: %0d beats accepted before ready stayed low, expected %0d to %0d", what, accepted,
                             low, high));
    end
  endtask

  // Once the first CU of a full ring has left, the ring takes exactly one more
  // CU, into the bank that CU freed. Large CUs keep the bounds apart from those
  // of a ring that frees the other bank.
  task automatic check_one_retired(string what, int first, ref int transfers, input int start);
    int beats;
    beats = beat_count(descriptor_shape(cu_desc[first]));
    for (int cycle = 0; result_cu <= first; cycle++) begin
      if (cycle == 4000) begin
        report_error($sformatf("%s: no result for the first CU", what));
        return;
      end
      @(negedge core_clk);
    end
    wait_stream_stall(transfers);
    check_capacity(what, transfers - start, 2 * RING_BANK_BEATS + beats, 2 * RING_BANK_BEATS + beats + INGRESS_BEATS);
  endtask

  task automatic test_full();
    int first;
    int start_pred;
    int start_recon;
    int start_desc;
    int small_beats;
    int large_count;
    load_random_weights(shape_mask('{0, 15}));
    set_enable(1);

    // prediction ring with 8x8 CUs
    recon_limit = cu_count;
    start_pred = pred_transfers;
    start_desc = desc_transfers;
    repeat (520) begin
      void'(add_cu(0));
    end
    wait_stream_stall(pred_transfers);
    check_capacity("pred ring, 8x8 CUs", pred_transfers - start_pred, 2 * RING_BANK_BEATS,
                   2 * RING_BANK_BEATS + INGRESS_BEATS);
    if (desc_transfers - start_desc != DESCRIPTOR_QUEUE) begin
      report_error($sformatf("%0d descriptors accepted with no CU starting, expected %0d",
                             desc_transfers - start_desc, DESCRIPTOR_QUEUE));
    end
    if (pred_ready !== 1'b0) begin
      report_error("pred_ready high with both prediction banks full");
    end
    recon_limit = MAX_CUS;
    wait_results();

    // one bank filled by 64x64 CUs while the other holds 8x8 CUs
    recon_limit = cu_count;
    start_pred = pred_transfers;
    repeat (40) begin
      void'(add_cu(15));
      void'(add_cu(0));
    end
    wait_stream_stall(pred_transfers);
    large_count = RING_BANK_BEATS / beat_count(15);
    small_beats = large_count * beat_count(0);
    check_capacity("pred ring, 64x64 and 8x8 CUs in turn", pred_transfers - start_pred, RING_BANK_BEATS + small_beats,
                   RING_BANK_BEATS + small_beats + INGRESS_BEATS);
    recon_limit = MAX_CUS;
    wait_results();

    // each ring full of 64x64 CUs, then the first of them retired
    first = cu_count;
    recon_limit = cu_count;
    start_pred = pred_transfers;
    repeat (2 * RING_BANK_BEATS / beat_count(15) + 4) begin
      void'(add_cu(15));
    end
    wait_stream_stall(pred_transfers);
    check_capacity("pred ring, 64x64 CUs", pred_transfers - start_pred, 2 * RING_BANK_BEATS,
                   2 * RING_BANK_BEATS + INGRESS_BEATS);
    recon_limit = first + 1;
    check_one_retired("pred ring, 64x64 CUs, after one CU left", first, pred_transfers, start_pred);
    recon_limit = MAX_CUS;
    wait_results();

    first = cu_count;
    pred_limit = cu_count;
    start_recon = recon_transfers;
    repeat (2 * RING_BANK_BEATS / beat_count(15) + 4) begin
      void'(add_cu(15));
    end
    wait_stream_stall(recon_transfers);
    check_capacity("recon ring, 64x64 CUs", recon_transfers - start_recon, 2 * RING_BANK_BEATS,
                   2 * RING_BANK_BEATS + INGRESS_BEATS);
    pred_limit = first + 1;
    check_one_retired("recon ring, 64x64 CUs, after one CU left", first, recon_transfers, start_recon);
    pred_limit = MAX_CUS;
    wait_results();

    // reconstruction ring with 8x8 CUs
    pred_limit = cu_count;
    start_recon = recon_transfers;
    repeat (520) begin
      void'(add_cu(0));
    end
    wait_stream_stall(recon_transfers);
    check_capacity("recon ring, 8x8 CUs", recon_transfers - start_recon, 2 * RING_BANK_BEATS,
                   2 * RING_BANK_BEATS + INGRESS_BEATS);
    pred_limit = MAX_CUS;
    wait_results();
  endtask

  // malformed streams

  task automatic check_mismatch_and_clear();
    logic [31:0] status;
    fabric_wait(MISMATCH_FABRIC_CYCLES + 1);
    register_read(STATUS, status);
    if (status[0] !== 1'b1) begin
      report_error($sformatf("STATUS %h after an errored result, MISMATCH expected", status));
    end
    register_write(STATUS, 32'hffff_fffe);
    register_read(STATUS, status);
    if (status[0] !== 1'b1) begin
      report_error("STATUS.MISMATCH cleared by a write of 0 to its bit");
    end
    register_write(STATUS, {31'($urandom), 1'b1});
    register_check(STATUS, 32'h0);
  endtask

  task automatic malformed_case(string what, int shape, int pred_beats, int recon_beats, int good_shapes [$]);
    int cu;
    cu = add_cu_beats(shape, random_range(0, KEPT - 1), pred_beats, recon_beats, int'($urandom % 2));
    add_mixed(3, good_shapes);
    wait_results();
    note($sformatf("%s: descriptor %s, %0d prediction and %0d reconstruction beats, result %h", what,
                   shape_name(shape), pred_beats, recon_beats, cu_result[cu]));
    if (result_error(beat_count(shape), pred_beats, recon_beats)) begin
      check_mismatch_and_clear();
    end else begin
      check_status_idle(32'h0);
    end
  endtask

  task automatic test_malformed();
    int good [$] = '{0, 5, 15};
    load_random_weights(shape_mask(good));
    set_enable(1);
    add_mixed(6, good);
    wait_results();
    check_status_idle(32'h0);

    malformed_case("descriptor larger", 5, 2, 2, good);
    malformed_case("descriptor larger", 15, 9, 9, good);
    malformed_case("descriptor smaller", 0, 4, 4, good);
    malformed_case("descriptor smaller", 5, 16, 16, good);
    malformed_case("counts unequal", 0, 2, 3, good);
    malformed_case("counts unequal", 0, 3, 2, good);
    malformed_case("counts unequal", 0, 1, 2, good);
    malformed_case("counts unequal", 5, 4, 1, good);
    malformed_case("exactly 16 beats", 15, 16, 16, good);
    malformed_case("cut", 15, 17, 16, good);
    malformed_case("cut", 15, 16, 17, good);
    malformed_case("cut", 15, 18, 18, good);
    malformed_case("cut", 0, 17, 2, good);
    malformed_case("last missing for 40 beats", 15, 40, 16, good);
    malformed_case("last missing for 40 beats", 15, 16, 40, good);
    malformed_case("last missing for 40 beats", 0, 40, 40, good);

    // random mix with stalls
    pred_percent = 70;
    recon_percent = 80;
    split_percent = 80;
    repeat (60) begin
      if ($urandom % 4 == 0) begin
        void'(add_cu_beats(good[$urandom % 3], random_range(0, KEPT - 1), random_range(1, 20), random_range(1, 20),
                           0));
      end else begin
        add_mixed(1, good);
      end
    end
    wait_results();
    pred_percent = 100;
    recon_percent = 100;
    split_percent = 100;
    check_mismatch_and_clear();
  endtask

  // register and weight window accesses

  task automatic test_ahb();
    logic [63:0] value [4];
    logic [31:0] status;
    int id;
    bit busy_seen;
    logic [15:0] reserved [$];
    int known_words [$] = '{3 * 256 + 7, 5 * 256 + 20, 9 * 256 + 21, 2 * 256 + 30, 3 * 256 + 30, 2 * 256 + 31,
                            11 * 256 + 100, 11 * 256 + 101, 7 * 256 + 40, 7 * 256 + 41};

    // registers
    register_check(CTRL, 32'h0);
    register_check(STATUS, 32'h0);
    register_check(INFO, {8'h0, REVISION, SRAM_COUNT, 8'(lanes)});
    register_write(CTRL, 32'hffff_ffff);
    register_check(CTRL, 32'h1);
    register_write(CTRL, 32'h0);
    register_check(CTRL, 32'h0);
    register_write(INFO, 32'hffff_ffff);
    register_check(INFO, {8'h0, REVISION, SRAM_COUNT, 8'(lanes)});
    register_write(STATUS, 32'hffff_ffff);
    register_check(STATUS, 32'h0);
    reserved = '{16'h000c, 16'h0010, 16'h0100, 16'h4000, 16'h7ffc};
    reserved.push_back(16'h000c + 16'(4 * random_range(0, 8188)));
    foreach (reserved[i]) begin
      register_write(reserved[i], random_word());
      register_check(reserved[i], 32'h0);
    end
    register_check(CTRL, 32'h0);

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (size == 2 && offset == 0) begin
          continue;
        end
        id = ahb_post({16'h0, 14'h0, 2'(offset)}, 1, 32'hffff_ffff, EXPECT_ERROR, 1, 3'(size));
        id = ahb_post({16'h0, 14'h1, 2'(offset)}, 0, 32'h0, EXPECT_ERROR, 1, 3'(size));
      end
    end
    ahb_wait_all();
    register_check(CTRL, 32'h0);

    // transfers that are not for this slave or carry nothing
    id = ahb_post(register_address(CTRL), 1, 32'h1, EXPECT_OKAY, 0, 3'd2, 2'b00);
    id = ahb_post(register_address(CTRL), 1, 32'h1, EXPECT_OKAY, 0, 3'd2, 2'b01);
    for (int i = 0; i < 6; i++) begin
      id = post_foreign(random_range(0, 4));
      id = post_register_read(CTRL, 32'h0);
    end
    value[0] = random_double();
    id = post_foreign(3);
    id = post_weight_lower(1, 250, value[0][31:0]);
    id = post_foreign(2);
    id = post_weight_upper(1, 250, value[0], EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_foreign(4);
    id = post_weight_read(1, 250, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_foreign(3);
    id = ahb_post(register_address(CTRL), 1, 32'h1, EXPECT_ERROR, 1, 3'd1);
    ahb_wait_all();
    register_check(CTRL, 32'h0);

    // whole words and readback
    for (int i = 0; i < 48; i++) begin
      int sram;
      int word;
      sram = (i < 16) ? i : random_range(0, WEIGHT_SRAMS - 1);
      word = (i < 16) ? 255 - i : (i < 20) ? 240 + i - 16 : random_range(0, WEIGHT_WORDS - 1);
      post_weight_word(sram, word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      id = post_weight_read(sram, word, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      id = post_weight_read(sram, word, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    end
    ahb_wait_all();
    for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
      for (int word = 0; word < 4; word++) begin
        value[0] = random_double();
        post_weight_word(sram, word, value[0], EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      end
    end
    ahb_wait_all();
    for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
      for (int word = 0; word < 4; word++) begin
        id = post_weight_read(sram, word, $urandom % 2, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      end
    end
    ahb_wait_all();

    // known contents for the words below
    foreach (known_words[i]) begin
      post_weight_word(known_words[i] / 256, known_words[i] % 256, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    end
    ahb_wait_all();

    // upper half with no lower half held
    value[0] = random_double();
    id = post_weight_upper(3, 7, value[0], EXPECT_ERROR, 1);
    id = post_weight_read(3, 7, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(3, 7, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();

    // lowers of two words, then their uppers
    value[0] = random_double();
    value[1] = random_double();
    id = post_weight_lower(5, 20, value[0][31:0]);
    id = post_weight_lower(9, 21, value[1][31:0]);
    id = post_weight_upper(5, 20, value[0], EXPECT_ERROR, 1);
    id = post_weight_upper(9, 21, value[1], EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(5, 20, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(9, 21, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(9, 21, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();

    // the same lower address in another SRAM, and a second upper after a commit
    value[0] = random_double();
    id = post_weight_lower(2, 30, value[0][31:0]);
    id = post_weight_upper(3, 30, value[0], EXPECT_ERROR, 1);
    id = post_weight_upper(2, 31, value[0], EXPECT_ERROR, 1);
    id = post_weight_upper(2, 30, value[0], EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_upper(2, 30, random_double(), EXPECT_ERROR, 1);
    id = post_weight_read(2, 30, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(3, 30, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();

    // reads between the halves, and a narrow write that must not replace the held half
    value[0] = random_double();
    id = post_weight_lower(11, 100, value[0][31:0]);
    id = post_weight_read(11, 100, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_register_read(CTRL, 32'h0);
    id = ahb_post(weight_address(11, 101, 0), 1, random_word(), EXPECT_ERROR, 1, 3'd1);
    id = ahb_post(weight_address(11, 100, 0) | 32'h2, 1, random_word(), EXPECT_ERROR, 1, 3'd1);
    id = ahb_post(weight_address(11, 100, 1) | 32'h1, 1, random_word(), EXPECT_ERROR, 1, 3'd0);
    id = ahb_post(weight_address(11, 100, 1), 1, random_word(), EXPECT_ERROR, 1, 3'd3);
    id = post_weight_upper(11, 100, value[0], EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(11, 100, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(11, 100, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();

    // weight accesses with ENABLE set, and no CU waiting to start
    value[0] = random_double();
    id = post_weight_lower(7, 40, value[0][31:0]);
    id = post_register_write(CTRL, 32'h1);
    id = post_weight_upper(7, 40, value[0], EXPECT_ERROR, -1);
    id = post_weight_lower(7, 41, value[0][31:0]);
    id = post_weight_read(7, 41, 0, EXPECT_ERROR, -1);
    ahb_check_data[id % AHB_SLOTS] = 1;
    id = post_weight_upper(7, 41, value[0], EXPECT_ERROR, -1);
    id = post_register_write(CTRL, 32'h0);
    id = post_weight_upper(7, 41, value[0], EXPECT_ERROR, 1);
    id = post_weight_upper(7, 40, value[0], EXPECT_ERROR, 1);
    id = post_weight_read(7, 40, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(7, 41, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();

    // BUSY while CUs run
    load_random_weights(shape_mask('{0}));
    set_enable(1);
    repeat (40) begin
      void'(add_cu(0));
    end
    busy_seen = 0;
    for (int poll = 0; poll < 2000 && result_cu < cu_count; poll++) begin
      register_read(STATUS, status);
      busy_seen |= status[1];
      if (status[0] !== 1'b0 || status[2] !== 1'b0) begin
        report_error($sformatf("STATUS %h with CUs running, only BUSY may be set", status));
      end
    end
    wait_idle();
    if (!busy_seen) begin
      report_error("STATUS.BUSY never read 1 while 40 CUs ran");
    end
    fabric_wait(4);
    register_check(STATUS, 32'h0);
    set_enable(0);

    // every word of one SRAM
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      ahb_throttle();
      post_weight_word(13, word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    end
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      ahb_throttle();
      id = post_weight_read(13, word, $urandom % 2, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    end
    ahb_wait_all();
  endtask

  // ENABLE cleared and weights written while CUs start

  int race_shapes [$] = '{0, 5};
  bit race_running = 0;

  task automatic race_traffic();
    while (race_running) begin
      if (cu_count - result_cu < 12) begin
        void'(add_cu(race_shapes[$urandom % 2]));
      end
      core_wait(random_range(1, 6));
    end
  endtask

  task automatic race_window(int phase);
    int id;
    int sram;
    int word;
    int commits;
    logic [63:0] value;

    // wait for a descriptor transfer, then the phase in core cycles
    int seen;
    seen = desc_transfers;
    while (desc_transfers == seen) begin
      @(negedge core_clk);
    end
    core_wait(phase);

    // a commit while ENABLE is still 1
    if (phase % 3 == 0) begin
      sram = random_range(0, WEIGHT_SRAMS - 1);
      word = shape_base(race_shapes[phase % 2]) + random_range(0, shape_words(race_shapes[phase % 2]) - 1);
      post_weight_word(sram, word, random_double(), EXPECT_ERROR, -1);
    end

    open_weight_version();
    id = post_register_write(CTRL, 32'h0);
    commits = random_range(1, 6);
    for (int i = 0; i < commits; i++) begin
      sram = random_range(0, WEIGHT_SRAMS - 1);
      word = shape_base(race_shapes[i % 2]) + random_range(0, shape_words(race_shapes[i % 2]) - 1);
      post_weight_word(sram, word, random_double(), EXPECT_OKAY, -1);
      if (i == 0) begin
        id = post_weight_read(sram, word, $urandom % 2, EXPECT_OKAY, -1);
      end
    end
    if (phase % 4 == 1) begin
      ahb_wait_all();
      fabric_wait(random_range(0, 6));
    end
    id = post_register_write(CTRL, 32'h1);
    ahb_wait(id);
    closed_version = weight_version;
  endtask

  task automatic test_weight_race();
    load_random_weights(shape_mask(race_shapes));
    set_enable(1);
    race_running = 1;
    start_job(CORE_AGENT, JOB_RACE_TRAFFIC);
    for (int phase = 0; phase < 36; phase++) begin
      race_window(phase);
    end
    race_running = 0;
    finish_job(CORE_AGENT);
    wait_results();
    set_enable(0);
    for (int shape = 0; shape < 6; shape++) begin
      if (shape == 0 || shape == 5) begin
        for (int word = shape_base(shape); word < shape_base(shape) + shape_words(shape); word++) begin
          for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
            ahb_throttle();
            void'(post_weight_read(sram, word, $urandom % 2, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES));
          end
        end
      end
    end
    ahb_wait_all();
    note($sformatf("%0d weight versions, %0d CUs checked", weight_version + 1, cu_count));
  endtask
  // resets

  int reset_shapes [$] = '{0, 5};

  function automatic void add_batch();
    void'(add_cu(0));
    void'(add_cu(5));
    void'(add_cu(0));
  endfunction

  // a core reset with a fresh batch offered from inside the reset
  task automatic core_reset_with_batch(int extra_cycles = 0);
    start_job(CORE_AGENT, JOB_BATCH_IN_RESET);
    core_reset(extra_cycles);
    finish_job(CORE_AGENT);
  endtask

  task automatic core_resets_in_traffic();
    for (int offset = 0; offset < 64; offset++) begin
      add_batch();
      core_wait(offset);
      core_cycle_point();
      core_reset_with_batch();
      wait_results();
    end
    check_status_idle(32'h0);
  endtask

  int reset_iteration = 0;
  logic [31:0] held_lower;

  // accesses in the first fabric cycles of a fabric reset
  task automatic accesses_in_fabric_reset();
    int id;
    fabric_wait(2);
    if (reset_iteration % 2 == 0) begin
      id = post_register_read(CTRL, 32'h0);
    end else begin
      id = post_register_write(CTRL, 32'h1);
    end
    id = post_register_read(STATUS, 32'h0, 32'h1);
    id = post_weight_upper(4, shape_base(5), {random_word(), held_lower}, EXPECT_ERROR, 1);
  endtask

  task automatic fabric_resets_in_traffic();
    longint fall_cycle;
    int answered;
    for (reset_iteration = 0; reset_iteration < 6; reset_iteration++) begin
      void'(add_cu_beats(0, 0, 3, 2, 0));
      wait_results();
      fabric_wait(MISMATCH_FABRIC_CYCLES + 1);
      check_status_idle(32'h1);

      repeat (10) begin
        void'(add_cu(5));
      end
      held_lower = random_word();
      ahb_wait(post_weight_lower(4, shape_base(5), held_lower));
      core_wait(random_range(0, 60));
      core_cycle_point();
      fall_cycle = core_cycle;
      start_job(POST_AGENT, JOB_FABRIC_RESET_ACCESSES);
      fabric_reset(reset_iteration % 2);
      finish_job(POST_AGENT);
      ahb_wait_all();
      if (reset_iteration % 2 == 0) begin
        while (core_cycle < fall_cycle + 200) begin
          @(negedge core_clk);
        end
        answered = result_cu;
        core_wait(200);
        if (result_cu != answered || result_cu == cu_count) begin
          report_error($sformatf("CUs went on after a fabric reset: %0d results, then %0d, of %0d", answered,
                                 result_cu, cu_count));
        end
        register_check(CTRL, 32'h0);
        set_enable(1);
      end else begin
        register_check(CTRL, 32'h1);
      end
      wait_results();
    end
  endtask

  // a weight commit with one reset asserted in a given fabric cycle of it
  task automatic reset_during_commit(int offset, bit core_side, bit fabric_side);
    int sram;
    int word;
    int id;
    int upper_id;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] read_value;
    sram = random_range(0, WEIGHT_SRAMS - 1);
    word = random_range(0, WEIGHT_WORDS - 1);
    post_weight_word(sram, word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();
    old_value = current_weight(sram, word);
    new_value = random_double();
    id = post_weight_lower(sram, word, new_value[31:0], EXPECT_ANY);
    upper_id = post_weight_upper(sram, word, new_value, EXPECT_ANY, -1);
    while (ahb_issued <= upper_id) begin
      @(negedge fabric_clk);
    end
    fabric_wait(offset);
    #($itor(random_range(100, 2000)) / 1000.0);
    if (fabric_side) begin
      start_job(FABRIC_AGENT, JOB_COMMIT_FABRIC_RESET);
    end
    if (core_side) begin
      core_reset_with_batch();
    end
    finish_job(FABRIC_AGENT);
    ahb_wait_all();
    fabric_wait(30);
    if (core_side) begin
      wait_core_reset_status_clear();
    end
    id = ahb_post(weight_address(sram, word, 0), 0, 32'h0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait(id);
    read_value[31:0] = ahb_rdata[id % AHB_SLOTS];
    id = ahb_post(weight_address(sram, word, 1), 0, 32'h0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait(id);
    read_value[63:32] = ahb_rdata[id % AHB_SLOTS];
    if (ahb_result(upper_id) == SLOT_OKAY && read_value !== new_value) begin
      report_error($sformatf("SRAM %0d word %0d reads %h after a reset, but its commit of %h was answered OKAY", sram,
                             word, read_value, new_value));
    end else if (read_value !== old_value && read_value !== new_value) begin
      report_error($sformatf("SRAM %0d word %0d reads %h after a reset during its commit, expected %h or %h", sram,
                             word, read_value, old_value, new_value));
    end
    store_weight(sram, word, read_value);

    // the commit or the reset emptied the holding register
    id = post_weight_upper(sram, word, random_double(), EXPECT_ERROR, 1);
    post_weight_word(sram, word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(sram, word, $urandom % 2, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();
  endtask

  task automatic accesses_in_core_reset();
    int id;
    fabric_wait(CORE_RESET_FABRIC_CYCLES + 1);
    id = post_weight_lower(6, 11, random_word(), EXPECT_ERROR);
    id = post_weight_upper(6, 10, random_double(), EXPECT_ERROR, -1);
    id = post_weight_read(6, 10, 0, EXPECT_ERROR, -1);
    id = post_register_read(STATUS, 32'h4);
    id = post_weight_upper(6, 11, random_double(), EXPECT_ERROR, -1);
    ahb_wait_all();
  endtask

  task automatic weight_accesses_in_core_reset();
    logic [63:0] held;
    logic [31:0] status;
    int id;
    held = random_double();
    id = post_weight_lower(6, 10, held[31:0]);
    ahb_wait_all();
    start_job(FABRIC_AGENT, JOB_CORE_RESET_ACCESSES);
    core_reset_with_batch(80);
    finish_job(FABRIC_AGENT);
    fabric_wait(CORE_RESET_FABRIC_CYCLES + 2);
    id = post_weight_read(6, 10, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_upper(6, 10, held, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(6, 10, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(6, 10, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();
    register_read(STATUS, status);
    if (status !== 32'h0) begin
      report_error($sformatf("STATUS %h after the core reset, expected 0", status));
    end
  endtask

  int refused_sram;
  int refused_word;
  logic [63:0] refused_value;

  task automatic upper_in_core_reset();
    int id;
    fabric_wait(CORE_RESET_FABRIC_CYCLES + 1);
    id = post_register_read(STATUS, 32'h4);
    id = post_weight_upper(refused_sram, refused_word, refused_value, EXPECT_ERROR, 1);
    ahb_wait_all();
  endtask

  // An upper half refused during a core reset leaves its lower half held and writes nothing, also
  // when it is still the last transfer on the bus once the core is back. The bus then stays idle
  // until the core has been out of reset for a while, with random data on ahb_hwdata.
  task automatic upper_refused_in_core_reset();
    int id;
    refused_sram = random_range(0, WEIGHT_SRAMS - 1);
    refused_word = WEIGHT_WORDS - 1 - random_range(0, 15);
    refused_value = random_double();
    post_weight_word(refused_sram, refused_word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_lower(refused_sram, refused_word, refused_value[31:0]);
    ahb_wait_all();
    start_job(FABRIC_AGENT, JOB_UPPER_IN_CORE_RESET);
    core_reset_with_batch(40);
    finish_job(FABRIC_AGENT);
    fabric_wait(4 * CORE_RESET_FABRIC_CYCLES);
    id = post_weight_read(refused_sram, refused_word, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(refused_sram, refused_word, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_upper(refused_sram, refused_word, refused_value, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(refused_sram, refused_word, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    id = post_weight_read(refused_sram, refused_word, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
    ahb_wait_all();
  endtask

  // the fabric side of both resets together, with ENABLE written early in the fabric reset
  task automatic fabric_side_of_both_resets();
    if (reset_iteration % 2 == 0) begin
      #($itor(random_range(0, 3000)) / 1000.0);
    end
    start_job(POST_AGENT, JOB_ENABLE_IN_FABRIC_RESET);
    fabric_reset(1);
    finish_job(POST_AGENT);
  endtask

  task automatic both_resets_in_traffic();
    for (reset_iteration = 0; reset_iteration < 8; reset_iteration++) begin
      add_batch();
      add_batch();
      core_wait(random_range(0, 50));
      core_cycle_point();
      start_job(FABRIC_AGENT, JOB_BOTH_RESETS_FABRIC_SIDE);
      if (reset_iteration % 2) begin
        #($itor(random_range(0, 3000)) / 1000.0);
      end
      core_reset_with_batch();
      finish_job(FABRIC_AGENT);
      register_check(CTRL, 32'h1);
      wait_results();
    end
  endtask

  // STATUS.MISMATCH and core resets

  int mismatch_reset_edges [$] = '{1, 2, 4};
  realtime mismatch_deadline;
  realtime mismatch_sample_time;

  task automatic check_mismatch(bit expected, string when);
    logic [31:0] status;
    register_read(STATUS, status);
    if (status[0] !== expected) begin
      report_error($sformatf("STATUS %h %s, MISMATCH %b expected", status, when, expected));
    end
  endtask

  // A read posted at a fabric negedge is driven at the next edge, has its address phase taken at
  // the one after and its data sampled one edge later. It is posted at the last negedge from which
  // that sample still falls on or before the deadline.
  task automatic read_mismatch_by_deadline();
    @(negedge fabric_clk);
    while ($realtime + 3.5 * fabric_period_ns <= mismatch_deadline) begin
      @(negedge fabric_clk);
    end
    mismatch_sample_time = $realtime + 2.5 * fabric_period_ns;
    check_mismatch(1, $sformatf("in a data phase sampled %0.3f ns before the bound of %0d fabric cycles %s",
                                mismatch_deadline - mismatch_sample_time, MISMATCH_FABRIC_CYCLES,
                                "after an errored result's transfer"));
    if ($realtime - fabric_period_ns / 2.0 > mismatch_deadline + 0.001) begin
      report_error($sformatf("STATUS read sampled at %0.3f ns, after the MISMATCH deadline at %0.3f ns",
                             $realtime - fabric_period_ns / 2.0, mismatch_deadline));
    end
  endtask

  // The pin falls shortly before the given core edge after the reference edge, so that edge is the
  // first to see the reset. With split_ready held low the reset discards the errored result.
  task automatic mismatch_trial(bit entry, int edges);
    int cu;
    realtime reference;
    realtime fall_time;
    string event_name;
    string what;
    if (entry) begin
      event_name = "entry into the output queue";
    end else begin
      event_name = "transfer";
    end
    what = $sformatf("a core reset at core edge %0d after an errored result's %s", edges, event_name);
    register_write(STATUS, {31'($urandom), 1'b1});
    check_status_idle(32'h0);
    split_percent = entry ? 0 : 100;

    // vary the fabric phase
    core_wait(random_range(0, 7));
    cu = add_cu_beats(0, random_range(0, KEPT - 1), 3, 2, 0);
    for (int cycle = 0; entry ? split_valid !== 1'b1 : result_cu <= cu; cycle++) begin
      if (cycle == 1000) begin
        report_error($sformatf("no errored result for %0d cycles before %s", cycle, what));
        split_percent = 100;
        return;
      end
      @(negedge core_clk);
    end
    reference = core_edge_time;
    if (!entry) begin
      mismatch_deadline = reference + MISMATCH_FABRIC_CYCLES * fabric_period_ns;
      start_job(FABRIC_AGENT, JOB_MISMATCH_DEADLINE_READ);
    end
    fall_time = reference + core_period_ns * ($itor(edges) - $itor(random_range(5, 40)) / 100.0);
    if (fall_time > $realtime) begin
      #(fall_time - $realtime);
    end
    core_reset();
    split_percent = 100;
    finish_job(FABRIC_AGENT);
    if (entry) begin
      note($sformatf("%s: pin fell %0.3f core cycles after split_valid rose", what,
                     (core_fall_time - reference) / core_period_ns));
    end else begin
      note($sformatf("%s: pin fell %0.3f core cycles after the transfer, STATUS sampled %0.3f ns after it", what,
                     (core_fall_time - reference) / core_period_ns, mismatch_sample_time - reference));
    end
    fabric_wait(10);
    check_mismatch(1, {"10 fabric cycles after the end of ", what});
    wait_core_reset_status_clear();
    void'(add_cu(0));
    wait_results();
    check_mismatch(1, {"after the first result that followed ", what});
  endtask

  // The second round follows one more MISMATCH event, so each reset also meets the event toggle in
  // its other state.
  task automatic resets_leave_mismatch_clear();
    register_write(STATUS, {31'($urandom), 1'b1});
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        void'(add_cu_beats(0, random_range(0, KEPT - 1), 3, 2, 0));
        wait_results();
        check_mismatch_and_clear();
      end
      check_status_idle(32'h0);
      core_cycle_point();
      core_reset();
      fabric_wait(10);
      check_mismatch(0, "10 fabric cycles after a core reset with no errored result");
      wait_core_reset_status_clear();
      check_mismatch(0, "after a core reset with no errored result");
      fabric_reset(round);
      fabric_wait(10);
      check_mismatch(0, "10 fabric cycles after a fabric reset");
      set_enable(1);
      void'(add_cu(0));
      wait_results();
      check_status_idle(32'h0);
    end
  endtask

  // the first transfer after a fabric reset, taken at each edge from the first after the release to two
  // edges past the last wait cycle of the release
  typedef enum int {
    FIRST_REGISTER_READ,
    FIRST_REGISTER_WRITE,
    FIRST_ILLEGAL_SIZE,
    FIRST_WEIGHT_LOWER,
    FIRST_WEIGHT_UPPER,
    FIRST_WEIGHT_READ,
    FIRST_KINDS
  } first_kind;

  first_kind first_access;
  logic [63:0] first_value;
  int first_sram;
  int first_word;

  // posted during the fabric reset, so that they start after it
  task automatic post_first_accesses();
    int id;
    logic [15:0] offsets [3] = '{CTRL, STATUS, INFO};
    logic [31:0] expected [3];
    int pick;
    fabric_wait(2);
    expected = '{32'h0, 32'h0, {8'h0, REVISION, SRAM_COUNT, 8'(lanes)}};
    case (first_access)
      FIRST_REGISTER_READ: begin
        pick = random_range(0, 2);
        id = post_register_read(offsets[pick], expected[pick]);
      end
      FIRST_REGISTER_WRITE: begin
        id = post_register_write(CTRL, 32'h1);
        id = post_register_read(CTRL, 32'h1);
        id = post_register_write(CTRL, 32'h0);
      end
      FIRST_ILLEGAL_SIZE: begin
        id = ahb_post(register_address(CTRL), 1, 32'h1, EXPECT_ERROR, 1, 3'(random_range(0, 1)));
        id = post_register_read(CTRL, 32'h0);
      end
      FIRST_WEIGHT_LOWER: begin
        id = post_weight_lower(first_sram, first_word, first_value[31:0]);
        id = post_weight_upper(first_sram, first_word, first_value, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
        id = post_weight_read(first_sram, first_word, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
        id = post_weight_read(first_sram, first_word, 1, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      end
      FIRST_WEIGHT_UPPER: begin
        id = post_weight_upper(first_sram, first_word, first_value, EXPECT_ERROR, 1);
        id = post_weight_read(first_sram, first_word, 0, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      end
      default: begin
        id = post_weight_read(first_sram, first_word, $urandom % 2, EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);
      end
    endcase
  endtask

  task automatic first_transfer_sweep();
    for (int address_edge = 1; address_edge <= FIRST_TRANSFER_WAITS + 3; address_edge++) begin
      for (int kind = 0; kind < FIRST_KINDS; kind++) begin
        first_access = first_kind'(kind);
        first_sram = random_range(0, WEIGHT_SRAMS - 1);
        first_word = WEIGHT_WORDS - 1 - random_range(0, 15);
        first_value = random_double();
        post_weight_word(first_sram, first_word, random_double(), EXPECT_OKAY, WEIGHT_ACCESS_CYCLES);

        // a held lower half, which the reset must empty
        if (first_access == FIRST_WEIGHT_UPPER) begin
          void'(post_weight_lower(first_sram, first_word, first_value[31:0]));
        end
        ahb_wait_all();

        release_address_edge = address_edge;
        release_any_access = 1;
        start_job(POST_AGENT, JOB_RELEASE_ACCESSES);
        fabric_reset(kind % 2);
        finish_job(POST_AGENT);
        ahb_wait_all();
        release_address_edge = 1;
        release_any_access = 0;
      end
    end
  endtask

  task automatic test_resets();
    first_transfer_sweep();
    load_random_weights(shape_mask(reset_shapes));
    set_enable(1);
    add_batch();
    wait_results();

    core_resets_in_traffic();
    fabric_resets_in_traffic();
    both_resets_in_traffic();

    set_enable(0);
    wait_idle();
    weight_accesses_in_core_reset();
    repeat (2) begin
      upper_refused_in_core_reset();
    end
    for (int offset = 0; offset < 26; offset++) begin
      reset_during_commit(offset, 1, 0);
    end
    for (int offset = 0; offset < 26; offset++) begin
      reset_during_commit(offset, 0, 1);
    end
    for (int offset = 0; offset < 16; offset += 3) begin
      reset_during_commit(offset, 1, 1);
    end

    // traffic again on the weights left by the resets
    set_enable(1);
    repeat (4) begin
      add_batch();
    end
    wait_results();

    // MISMATCH next to core resets
    for (int entry = 0; entry < 2; entry++) begin
      foreach (mismatch_reset_edges[i]) begin
        mismatch_trial(entry, mismatch_reset_edges[i]);
      end
    end
    resets_leave_mismatch_clear();
  endtask

  // helper processes

  always begin : edge_agent
    while (!agent_pending[EDGE_AGENT]) begin
      @(job_start);
    end
    agent_pending[EDGE_AGENT] = 0;
    repeat (RESET_FABRIC_CYCLES) @(posedge fabric_clk);
    agent_busy[EDGE_AGENT] = 0;
    -> job_done;
  end

  always begin : core_agent
    while (!agent_pending[CORE_AGENT]) begin
      @(job_start);
    end
    agent_pending[CORE_AGENT] = 0;
    case (agent_job[CORE_AGENT])
      JOB_GARBAGE_OFF: begin
        core_wait(RESET_CORE_CYCLES - 4);
        core_garbage = 0;
      end
      JOB_BATCH_IN_RESET: begin
        core_wait(2);
        add_batch();
      end
      JOB_STALL_CHANGES: change_stalls();
      JOB_RACE_TRAFFIC: race_traffic();
      default: report_error($sformatf("core helper given %s", agent_job[CORE_AGENT].name()));
    endcase
    agent_busy[CORE_AGENT] = 0;
    -> job_done;
  end

  always begin : fabric_agent
    while (!agent_pending[FABRIC_AGENT]) begin
      @(job_start);
    end
    agent_pending[FABRIC_AGENT] = 0;
    case (agent_job[FABRIC_AGENT])
      JOB_STARTUP_FABRIC_RESET: begin
        #($itor(random_range(0, 2000)) / 1000.0);
        fabric_reset();
      end
      JOB_COMMIT_FABRIC_RESET: begin
        #($itor(random_range(0, 1000)) / 1000.0);
        fabric_reset(0);
      end
      JOB_CORE_RESET_ACCESSES: accesses_in_core_reset();
      JOB_UPPER_IN_CORE_RESET: upper_in_core_reset();
      JOB_BOTH_RESETS_FABRIC_SIDE: fabric_side_of_both_resets();
      JOB_MISMATCH_DEADLINE_READ: read_mismatch_by_deadline();
      default: report_error($sformatf("fabric helper given %s", agent_job[FABRIC_AGENT].name()));
    endcase
    agent_busy[FABRIC_AGENT] = 0;
    -> job_done;
  end

  always begin : post_agent
    while (!agent_pending[POST_AGENT]) begin
      @(job_start);
    end
    agent_pending[POST_AGENT] = 0;
    case (agent_job[POST_AGENT])
      JOB_FABRIC_RESET_ACCESSES: accesses_in_fabric_reset();
      JOB_ENABLE_IN_FABRIC_RESET: begin
        fabric_wait(2);
        void'(post_register_write(CTRL, 32'h1));
      end
      JOB_RELEASE_ACCESSES: post_first_accesses();
      default: report_error($sformatf("post helper given %s", agent_job[POST_AGENT].name()));
    endcase
    agent_busy[POST_AGENT] = 0;
    -> job_done;
  end

  // run selection

  // One process per run keeps each sequence process short. Each waits for
  // the start event and ends the simulation when its own run is selected.
  event run_start;

  string run_names [$] = '{"workload", "shapes", "cases", "mixed", "chain", "backpressure", "full", "malformed", "ahb",
                           "weight_race", "resets"};

  initial begin : main
    int seed;
    bit known;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    startup((test_name == "resets") ? 40 : 12);
    known = 0;
    foreach (run_names[i]) begin
      known |= run_names[i] == test_name;
    end
    if (!known) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    -> run_start;
  end

  initial begin : workload_run
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : shapes_run
    @(run_start);
    if (test_name == "shapes") begin
      test_shapes();
      finish_run();
    end
  end

  initial begin : cases_run
    @(run_start);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin : mixed_run
    @(run_start);
    if (test_name == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

  initial begin : chain_run
    @(run_start);
    if (test_name == "chain") begin
      test_chain();
      finish_run();
    end
  end

  initial begin : backpressure_run
    @(run_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : full_run
    @(run_start);
    if (test_name == "full") begin
      test_full();
      finish_run();
    end
  end

  initial begin : malformed_run
    @(run_start);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin : ahb_run
    @(run_start);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin : weight_race_run
    @(run_start);
    if (test_name == "weight_race") begin
      test_weight_race();
      finish_run();
    end
  end

  initial begin : resets_run
    @(run_start);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL: watchdog at %0.0f ns in test %s", $realtime, test_name);
    $finish;
  end
endmodule
