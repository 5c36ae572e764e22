package gpm_reference_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MODES = 64;
  localparam int KEPT = 32;
  localparam int SHAPES = 16;
  localparam int WEIGHT_SRAMS = 16;
  localparam int WEIGHT_WORDS = 256;
  localparam int SHAPE_WORDS = 240;
  localparam int SLOTS = 4;
  localparam int MAX_SAMPLES = 128;
  localparam int STORED_BEATS = 16;
  localparam int SAMPLE_MAX = 1023;
  localparam int WEIGHT_VERSIONS = 48;

  // weight store copies: a new copy is opened before each batch of commits
  // that may race with running CUs, so a result can be checked against the
  // weights that were in force when its CU started
  logic [63:0] weight_copy [WEIGHT_VERSIONS][WEIGHT_SRAMS][WEIGHT_WORDS];
  bit weight_written [WEIGHT_SRAMS][WEIGHT_WORDS];
  int weight_version = 0;

  // shapes

  function automatic int shape_width(int shape);
    return 8 << (shape / 4);
  endfunction

  function automatic int shape_height(int shape);
    return 8 << (shape % 4);
  endfunction

  function automatic int template_length(int shape);
    return shape_width(shape) + shape_height(shape);
  endfunction

  function automatic int beat_count(int shape);
    return template_length(shape) / 8;
  endfunction

  function automatic int shape_base(int shape);
    int base = 0;
    for (int s = 0; s < shape; s++) begin
      base += template_length(s) / 4;
    end
    return base;
  endfunction

  function automatic int shape_words(int shape);
    return template_length(shape) / 4;
  endfunction

  function automatic int processing_cycles(int shape, int lanes);
    return (MODES / lanes) * beat_count(shape);
  endfunction

  function automatic string shape_name(int shape);
    return $sformatf("%0dx%0d", shape_width(shape), shape_height(shape));
  endfunction

  // arithmetic

  function automatic int blend(int code, int p0, int p1);
    int x;
    int quotient;
    int remainder;
    int sample;
    x = code * p0 + (8 - code) * p1;
    quotient = x >>> 7;
    remainder = x - quotient * 128;
    if (remainder > 64 || (remainder == 64 && quotient[0])) begin
      quotient += 1;
    end
    sample = quotient + 512;
    if (sample < 0) begin
      sample = 0;
    end
    if (sample > SAMPLE_MAX) begin
      sample = SAMPLE_MAX;
    end
    return sample;
  endfunction

  function automatic int signed_field(logic [13:0] field);
    return int'(signed'(field));
  endfunction

  // weight store layout

  function automatic int mode_sram(int mode, int lanes);
    return (mode % lanes) + lanes * ((mode / lanes) / SLOTS);
  endfunction

  function automatic int mode_slot(int mode, int lanes);
    return (mode / lanes) % SLOTS;
  endfunction

  function automatic int slot_mode(int sram, int slot, int lanes);
    return (SLOTS * (sram / lanes) + slot) * lanes + sram % lanes;
  endfunction

  function automatic int weight_code(int version, int lanes, int mode, int shape, int position);
    int nibble;
    logic [63:0] word;
    nibble = mode_slot(mode, lanes) * template_length(shape) + position;
    word = weight_copy[version][mode_sram(mode, lanes)][shape_base(shape) + nibble / 16];
    return int'(word[4 * (nibble % 16) +: 4]);
  endfunction

  function automatic void store_weight(int sram, int word, logic [63:0] value);
    weight_copy[weight_version][sram][word] = value;
    weight_written[sram][word] = 1;
  endfunction

  function automatic void forget_weights();
    for (int sram = 0; sram < WEIGHT_SRAMS; sram++) begin
      for (int word = 0; word < WEIGHT_WORDS; word++) begin
        weight_written[sram][word] = 0;
      end
    end
  endfunction

  function automatic logic [63:0] current_weight(int sram, int word);
    return weight_copy[weight_version][sram][word];
  endfunction

  function automatic void open_weight_version();
    if (weight_version + 1 >= WEIGHT_VERSIONS) begin
      $display("BENCH FAIL: more than %0d weight versions", WEIGHT_VERSIONS);
      $finish;
    end
    weight_copy[weight_version + 1] = weight_copy[weight_version];
    weight_version += 1;
  endfunction

  // cost, rank and select

  function automatic int mode_cost(int version, int lanes, int mode, int shape,
                                   const ref int p0 [MAX_SAMPLES], const ref int p1 [MAX_SAMPLES],
                                   const ref int recon [MAX_SAMPLES]);
    int cost = 0;
    int sample;
    for (int i = 0; i < template_length(shape); i++) begin
      sample = blend(weight_code(version, lanes, mode, shape, i), p0[i], p1[i]);
      cost += (sample > recon[i]) ? sample - recon[i] : recon[i] - sample;
    end
    return cost;
  endfunction

  function automatic int select_mode(int version, int lanes, int shape, int index,
                                     const ref int p0 [MAX_SAMPLES], const ref int p1 [MAX_SAMPLES],
                                     const ref int recon [MAX_SAMPLES]);
    int key [MODES];
    int smaller;
    for (int m = 0; m < MODES; m++) begin
      key[m] = mode_cost(version, lanes, m, shape, p0, p1, recon) * MODES + m;
    end
    for (int m = 0; m < MODES; m++) begin
      smaller = 0;
      for (int other = 0; other < MODES; other++) begin
        if (key[other] < key[m]) begin
          smaller += 1;
        end
      end
      if (smaller == index) begin
        return m;
      end
    end
    return -1;
  endfunction

  // error rule

  function automatic int stored_beats(int sent_beats);
    return (sent_beats > STORED_BEATS) ? STORED_BEATS : sent_beats;
  endfunction

  function automatic bit result_error(int descriptor_beats, int pred_beats, int recon_beats);
    return stored_beats(pred_beats) != descriptor_beats || stored_beats(recon_beats) != descriptor_beats ||
           pred_beats > STORED_BEATS || recon_beats > STORED_BEATS;
  endfunction

  function automatic bit mode_defined(int descriptor_beats, int pred_beats, int recon_beats);
    return descriptor_beats <= stored_beats(pred_beats) && descriptor_beats <= stored_beats(recon_beats);
  endfunction

endpackage
