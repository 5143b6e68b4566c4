// ============================================================================
// pessac_alp_tb.sv
// Self-checking top-level testbench of Pessac-ALP
// ============================================================================

`timescale 1ns/1ps

module pessac_alp_tb;

  import alp_pkg::*;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int     PRIM_MAX     = 4096;
  localparam int     WAVE_MAX     = 2048;
  localparam int     TAG_MAX      = 4096;
  localparam int     VECTORS      = 256;
  localparam int     WORDS        = 27;
  localparam longint CYCLE_LIMIT  = 40000;
  localparam int     FP_CORNERS   = 8;
  localparam int     FP_OVERFLOWS = 2;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_FLUSH    = 12'h008;
  localparam logic [11:0] REG_SCRATCH  = 12'h00C;
  localparam logic [11:0] REG_STATUS   = 12'h010;
  localparam logic [11:0] REG_WAVES    = 12'h014;
  localparam logic [11:0] REG_QUADS    = 12'h018;
  localparam logic [11:0] REG_PRIMS    = 12'h01C;
  localparam logic [11:0] REG_IGNORED  = 12'h020;
  localparam logic [11:0] REG_CONFLICT = 12'h024;
  localparam logic [11:0] REG_TIMEOUT  = 12'h028;
  localparam logic [11:0] REG_FLUSHES  = 12'h02C;

  localparam logic [31:0] ID_VALUE     = 32'h414C_5001;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0040;
  localparam logic [31:0] QUIET_NAN    = 32'h7FC0_0000;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_EITHER    = 2;
  localparam int RESP_ABANDONED = 3;

  localparam int AHB_IDLE    = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA    = 2;

  localparam logic [1:0] SETUP_WORD  = 2'd0;
  localparam logic [1:0] SETUP_IDLE  = 2'd1;
  localparam logic [1:0] SETUP_EMPTY = 2'd2;
  localparam logic [1:0] SETUP_GATE  = 2'd3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          core_clk;
  logic          fabric_clk;
  logic          core_rst_n;
  logic          fabric_rst_n;
  logic          quad_valid;
  logic          quad_ready;
  logic [63:0]   quad_data;
  logic [3:0]    quad_coverage;
  logic          quad_first;
  logic          quad_last;
  logic          setup_valid;
  logic          setup_ready;
  logic [255:0]  setup_data;
  logic [1:0]    setup_lanes;
  logic          setup_first;
  logic          setup_first_lane;
  logic [3:0]    setup_attrs;
  logic          wave_valid;
  logic          wave_ready;
  logic [1023:0] wave_data;
  logic [3:0]    wave_id;
  logic [1:0]    wave_kind;
  logic          retire_valid;
  logic          retire_ready;
  logic [3:0]    retire_wave;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [8:0]    scan_out;

  // Pessac-ALP is the only slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  pessac_alp dut (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_data        (quad_data),
    .quad_coverage    (quad_coverage),
    .quad_first       (quad_first),
    .quad_last        (quad_last),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_data       (setup_data),
    .setup_lanes      (setup_lanes),
    .setup_first      (setup_first),
    .setup_first_lane (setup_first_lane),
    .setup_attrs      (setup_attrs),
    .wave_valid       (wave_valid),
    .wave_ready       (wave_ready),
    .wave_data        (wave_data),
    .wave_id          (wave_id),
    .wave_kind        (wave_kind),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_wave      (retire_wave),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Offset keeps fabric edges drifting against core edges
  initial begin
    fabric_clk = 1'b0;
    #(0.4142);
    forever #(1.25) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  int     seed;
  int     error_count;
  int     error_cap;
  bit     stopping;
  longint core_cycle;
  longint trace_from;
  bit     trace_headers;
  longint trace_to;
  longint fabric_cycle;

  // Directed phase in progress
  string  phase_name;
  int     phase_errors;

  // Stimulus knobs
  int setup_gap_percent;
  int setup_single_percent;
  int setup_lane1_percent;
  int quad_gap_percent;
  int wave_ready_percent;
  int retire_delay_min;
  int retire_delay_max;
  bit retire_hold;
  bit retire_shuffle;
  bit close_checks;
  bit noise;
  bit low_checks;

  // Idle timeout the core may be using
  int timeout_low;
  int timeout_high;

  // Reference vectors, six words each
  logic [127:0] vector_word [VECTORS * 6];

  // ==========================================================================
  // Primitives
  // ==========================================================================

  int           prim_count;
  logic [127:0] prim_word    [PRIM_MAX][WORDS];
  logic [127:0] prim_expect  [PRIM_MAX][WORDS];
  bit           prim_known   [PRIM_MAX][WORDS];
  int           prim_attrs   [PRIM_MAX];
  int           prim_field   [PRIM_MAX];
  int           prim_sent    [PRIM_MAX];
  int           prim_quads   [PRIM_MAX];
  int           prim_seen    [PRIM_MAX];
  int           prim_vector  [PRIM_MAX];
  longint       prim_alloc   [PRIM_MAX];
  longint       prim_done    [PRIM_MAX];
  int           prim_slot    [PRIM_MAX];
  int           prim_pending [PRIM_MAX];
  longint       prim_release [PRIM_MAX];
  bit           prim_placed  [PRIM_MAX];
  logic [63:0]  prim_place   [PRIM_MAX];

  // Slot contents as far as the bench knows them
  logic [127:0] slot_word    [SLOTS][WORDS];
  bit           slot_known   [SLOTS][WORDS];
  int           slot_holder  [SLOTS];

  // ==========================================================================
  // Setup stream driver
  // ==========================================================================

  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] data;
    logic         first;
    logic [3:0]   attrs;
    int           prim;
    int           word;
    int           count;
  } setup_item_t;

  setup_item_t setup_queue [$];
  bit          setup_busy;
  int          setup_idle_left;
  int          setup_lane_prim [2];
  int          setup_lane_word [2];
  int          words_discarded;

  logic         next_setup_valid;
  logic [255:0] next_setup_data;
  logic [1:0]   next_setup_lanes;
  logic         next_setup_first;
  logic         next_setup_first_lane;
  logic [3:0]   next_setup_attrs;

  // ==========================================================================
  // Quad stream driver
  // ==========================================================================

  typedef struct packed {
    logic [63:0] position;
    logic [3:0]  coverage;
    logic        first;
    logic        last;
    int          prim;
    int          index;
    int          gap;
    int          after;
  } quad_item_t;

  typedef struct packed {
    logic [63:0] position;
    logic [3:0]  coverage;
    int          prim;
    int          index;
    longint      accepted;
  } quad_record_t;

  quad_item_t   quad_queue  [$];
  quad_record_t quad_expect [$];
  quad_item_t   quad_current;
  bit           quad_busy;
  bit           quad_open;
  int           quad_wait;
  int           quads_accepted;
  int           quads_discarded;
  longint       last_ready;

  logic        next_quad_valid;
  logic [63:0] next_quad_data;
  logic [3:0]  next_quad_coverage;
  logic        next_quad_first;
  logic        next_quad_last;

  // ==========================================================================
  // Wave scoreboard
  // ==========================================================================

  int           wave_count;
  logic [3:0]   wave_ident      [WAVE_MAX];
  longint       wave_header     [WAVE_MAX];
  longint       wave_first      [WAVE_MAX];
  longint       wave_last       [WAVE_MAX];
  int           wave_quads      [WAVE_MAX];
  int           wave_prim       [WAVE_MAX][8];
  int           wave_attrs      [WAVE_MAX];
  int           wave_timeout    [WAVE_MAX];
  int           wave_attr_beats [WAVE_MAX];
  int           wave_bary_beats [WAVE_MAX];
  bit           wave_retired    [WAVE_MAX];
  longint       wave_retire     [WAVE_MAX];
  logic [127:0] wave_bary       [WAVE_MAX][2][8];
  logic [63:0]  wave_position   [WAVE_MAX][8];
  logic [127:0] wave_bary_care  [WAVE_MAX][2][8];
  longint       wave_appear     [WAVE_MAX][2];
  bit           wave_fresh      [WAVE_MAX][2];

  int           id_wave [WAVE_IDS];
  int           attr_wave;
  int           bary_queue [$];
  int           close_check_wave;

  // Attribute latency after a header taken with wave_ready high
  int           gap_wave;
  longint       gap_start;
  bit           gap_clean;

  // A wave's issue is taken as HEADER_EDGES cycles before its header first
  // shows on wave_valid (slice header register, then E5), and its latency
  // runs to the first showing of its first attribute beat. Waves with a beat
  // held by wave_ready in between are left out, and a header that showed
  // right behind another beat may have queued, so its wave gives a lower bound.
  localparam int HEADER_EDGES = 2;
  longint       issue_cycle;
  longint       issue_held;
  bit           issue_exact;
  int           issue_worst;
  int           issue_waves;
  int           issue_bounds;

  // Held beat while wave_ready is low
  bit            wave_hold;

  // Cycle in which the beat on the pins first showed, and whether the slices
  // were empty just before, so that it left them a fixed time after its event
  bit            beat_shown;
  bit            beat_taken;
  longint        beat_appear;
  bit            beat_fresh;
  longint        beat_held;
  longint        held_cycles;
  int            epoch_first_wave;
  logic [1023:0] held_data;
  logic [3:0]    held_id;
  logic [1:0]    held_kind;

  // Counter model since the last core reset
  int model_waves;
  int model_quads;
  int model_prims;
  int model_ignored;
  int partial_total;
  int conflict_min;
  int conflict_max;
  int timeout_min;
  int timeout_max;
  int flush_min;
  int flush_max;

  // Flush writes in core cycles
  longint flush_starts [$];
  longint flush_ends   [$];

  int unknown_words;
  int checked_quads;
  int checked_words;
  int checked_values;
  int late_allocations;
  int bank_overlaps;
  longint bank_busy_from [PARTS];
  longint bank_busy_to   [PARTS];

  // ==========================================================================
  // Wave ready and retire drivers
  // ==========================================================================

  typedef struct packed {
    longint     due;
    int         seq;
    logic       bogus;
    logic [3:0] ident;
  } retire_item_t;

  bit           ready_pattern [$];
  retire_item_t retire_list   [$];
  int           held_retires  [$];
  retire_item_t retire_current;
  bit           retire_busy;
  logic         next_wave_ready;
  logic         next_retire_valid;
  logic [3:0]   next_retire_wave;

  // ==========================================================================
  // Core port state
  // ==========================================================================

  bit     core_in_reset;
  longint core_release;
  int     core_low_edges;
  int     core_high_edges;
  bit     setup_ready_seen;
  bit     retire_ready_seen;
  int     reset_offers;
  longint last_progress;

  always @(negedge core_clk) begin
    setup_valid      <= next_setup_valid;
    setup_data       <= next_setup_data;
    setup_lanes      <= next_setup_lanes;
    setup_first      <= next_setup_first;
    setup_first_lane <= next_setup_first_lane;
    setup_attrs      <= next_setup_attrs;
    quad_valid       <= next_quad_valid;
    quad_data        <= next_quad_data;
    quad_coverage    <= next_quad_coverage;
    quad_first       <= next_quad_first;
    quad_last        <= next_quad_last;
    wave_ready       <= next_wave_ready;
    retire_valid     <= next_retire_valid;
    retire_wave      <= next_retire_wave;
  end

  // ==========================================================================
  // AHB-Lite master state
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] wdata;
    logic [1:0]  response;
    logic        compare;
    logic [31:0] data;
    logic [31:0] mask;
    int          tag;
  } ahb_op_t;

  ahb_op_t     ahb_queue [$];
  ahb_op_t     ahb_current;
  int          ahb_state;
  int          ahb_tags;
  int          ahb_wait_cycles;
  bit          ahb_error_first;
  bit          ahb_after_core_reset;
  bit          ahb_done    [TAG_MAX];
  int          ahb_resp_of [TAG_MAX];
  logic [31:0] ahb_data_of [TAG_MAX];
  int          ahb_reset_edges [TAG_MAX];
  int          fabric_low_edges;
  int          fabric_high_edges;
  int          fabric_reset_offers;
  int          ahb_reset_present;
  bit          hreadyout_seen;
  bit          fabric_pulse;

  logic        next_hsel;
  logic [11:0] next_haddr;
  logic [1:0]  next_htrans;
  logic        next_hwrite;
  logic [2:0]  next_hsize;
  logic [31:0] next_hwdata;

  // A fabric reset pulse that no fabric edge samples still resets the slave,
  // so the next edge counts as a reset edge
  always @(negedge fabric_rst_n) begin
    fabric_pulse = 1'b1;
  end

  always @(negedge fabric_clk) begin
    ahb_hsel   <= next_hsel;
    ahb_haddr  <= next_haddr;
    ahb_htrans <= next_htrans;
    ahb_hwrite <= next_hwrite;
    ahb_hsize  <= next_hsize;
    ahb_hwdata <= next_hwdata;
  end

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // Procedures live in a class so that Verilator keeps them out of line
  class pessac_bench;

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(input string message);
      error_count++;
      if (error_count <= error_cap) begin
        if (phase_name != "") begin
          $display("BENCH ERROR cycle %0d [%s]: %s", core_cycle, phase_name, message);
        end else begin
          $display("BENCH ERROR cycle %0d: %s", core_cycle, message);
        end
      end
    endfunction

    function void phase_begin(input string name);
      phase_name   = name;
      phase_errors = error_count;
      $display("phase %s: start at cycle %0d", name, core_cycle);
    endfunction

    function void phase_end();
      $display("phase %s: %s at cycle %0d (%0d errors)", phase_name,
               (error_count == phase_errors) ? "PASS" : "FAIL", core_cycle, error_count - phase_errors);
      phase_name = "";
    endfunction

    function void finish_run();
      if (!stopping) begin
        stopping = 1'b1;
        if (error_count == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL (%0d errors)", error_count);
        end
        $finish;
      end
    endfunction

    function int rand_range(input int low, input int high);
      if (high <= low) begin
        return low;
      end
      return low + int'($urandom % (high - low + 1));
    endfunction

    function logic [127:0] rand_word();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // ========================================================================
    // FP32 reference arithmetic
    // ========================================================================

    // Every FP32 value is exact in a double, and a double result rounded once
    // more to FP32 is correctly rounded for add, mul and divide (53 >= 2*24+2).
    // Infinities and NaNs pass through the double arithmetic, and every NaN
    // leaves as the one quiet NaN of the evaluator.

    function real fp_to_real(input logic [31:0] value);
      logic [63:0] bits;
      if (value[30:23] == 8'd0) begin
        bits = {value[31], 63'd0};
      end else if (value[30:23] == 8'hFF) begin
        bits = {value[31], 11'h7FF, value[22:0], 29'd0};
      end else begin
        bits = {value[31], 3'b000, value[30:23], value[22:0], 29'd0};
        bits[62:52] = 11'(int'(value[30:23]) + 896);
      end
      return $bitstoreal(bits);
    endfunction

    function logic [31:0] real_to_fp(input real value);
      logic [63:0] bits;
      logic [24:0] mantissa;
      logic [28:0] rest;
      int          exponent;
      bits = $realtobits(value);
      if (bits[62:52] == 11'h7FF) begin
        return (bits[51:0] != 52'd0) ? QUIET_NAN : {bits[63], 8'hFF, 23'd0};
      end
      if (bits[62:52] == 11'd0) begin
        return {bits[63], 31'd0};
      end
      exponent = int'(bits[62:52]) - 896;
      mantissa = {2'b01, bits[51:29]};
      rest     = bits[28:0];
      if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && mantissa[0])) begin
        mantissa = mantissa + 25'd1;
      end
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
      if (exponent >= 255) begin
        return {bits[63], 8'hFF, 23'd0};
      end
      if (exponent <= 0) begin
        return {bits[63], 31'd0};
      end
      return {bits[63], exponent[7:0], mantissa[22:0]};
    endfunction

    // A zero operand gives a zero, also beside an infinity or a NaN
    function logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
      if (a[30:23] == 8'd0 || b[30:23] == 8'd0) begin
        return {a[31] ^ b[31], 31'd0};
      end
      return real_to_fp(fp_to_real(a) * fp_to_real(b));
    endfunction

    function logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
      return real_to_fp(fp_to_real(a) + fp_to_real(b));
    endfunction

    function logic [31:0] fp_recip(input logic [31:0] q);
      if (q[30:23] == 8'd0) begin
        return {q[31], 8'hFF, 23'd0};
      end
      return real_to_fp(1.0 / fp_to_real(q));
    endfunction

    function bit fp_special(input logic [31:0] value);
      return value[30:23] == 8'hFF;
    endfunction

    // Barycentric beats of one quad, beat 1 in the upper half, and the bits that the
    // contract defines. Each pixel value of a plane depends on all of its elements
    // and on both coordinates, so one infinite or NaN operand among them leaves the
    // barycentrics that use the plane undefined.
    function logic [255:0] evaluate_quad(input logic [127:0] plane0, input logic [127:0] plane1,
                                         input logic [127:0] plane2, input logic [63:0] position,
                                         output logic [255:0] defined);
      logic [127:0] planes        [3];
      logic [31:0]  value         [3][4];
      bit           plane_defined [3];
      logic [31:0]  a;
      logic [31:0]  b;
      logic [31:0]  c;
      logic [31:0]  x;
      logic [31:0]  y;
      logic [31:0]  r;
      logic [31:0]  result        [8];
      bit           known         [8];
      planes[0] = plane0;
      planes[1] = plane1;
      planes[2] = plane2;
      x = position[31:0];
      y = position[63:32];
      for (int plane = 0; plane < 3; plane++) begin
        a = planes[plane][31:0];
        b = planes[plane][63:32];
        c = planes[plane][95:64];
        plane_defined[plane] = !fp_special(a) && !fp_special(b) && !fp_special(c)
                               && !fp_special(x) && !fp_special(y);
        value[plane][0] = fp_add(fp_add(fp_mul(a, x), fp_mul(b, y)), c);
        value[plane][1] = fp_add(value[plane][0], a);
        value[plane][2] = fp_add(value[plane][0], b);
        value[plane][3] = fp_add(value[plane][1], b);
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        r = fp_recip(value[2][pixel]);
        result[2*pixel]   = fp_mul(value[0][pixel], r);
        known[2*pixel]    = plane_defined[0] && plane_defined[2];
        result[2*pixel+1] = fp_mul(value[1][pixel], r);
        known[2*pixel+1]  = plane_defined[1] && plane_defined[2];
      end
      for (int i = 0; i < 8; i++) begin
        defined[32*i +: 32] = known[i] ? 32'hFFFF_FFFF : 32'd0;
      end
      return {result[7], result[6], result[5], result[4], result[3], result[2], result[1], result[0]};
    endfunction

    // ========================================================================
    // Reference vectors
    // ========================================================================

    task load_vectors();
      string        path;
      int           handle;
      int           missing;
      int           mismatches;
      int           outside;
      logic [255:0] result;
      logic [255:0] defined;
      if (!$value$plusargs("vectors=%s", path)) begin
        path = "tests/cases/eval_vectors.hex";
      end
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("vector file %s cannot be opened", path));
        finish_run();
        return;
      end
      $fclose(handle);
      for (int i = 0; i < VECTORS * 6; i++) begin
        vector_word[i] = {32{4'hD}};
      end
      $readmemh(path, vector_word);

      missing = 0;
      for (int i = 0; i < VECTORS * 6; i++) begin
        if (vector_word[i] === {32{4'hD}}) begin
          missing++;
        end
      end
      if (missing != 0) begin
        fail($sformatf("vector file %s holds %0d words too few", path, missing));
        finish_run();
        return;
      end

      // The bench model must agree with every vector
      mismatches = 0;
      outside    = 0;
      for (int v = 0; v < VECTORS; v++) begin
        if (vector_word[6*v+3][127:64] != 64'd0) begin
          fail($sformatf("vector %0d position has upper bits set", v));
        end
        result = evaluate_quad(vector_word[6*v], vector_word[6*v+1], vector_word[6*v+2],
                               vector_word[6*v+3][63:0], defined);
        if (defined != {256{1'b1}}) begin
          outside++;
        end
        if (((result ^ {vector_word[6*v+5], vector_word[6*v+4]}) & defined) != 256'd0) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("model differs on vector %0d: %h %h, vector %h %h", v, result[255:128],
                     result[127:0], vector_word[6*v+5], vector_word[6*v+4]);
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("bench model differs from %0d reference vectors", mismatches));
        finish_run();
      end
      if (outside != 0) begin
        $display("reference vectors with values outside the contract: %0d", outside);
      end
    endtask

    // ========================================================================
    // Primitives
    // ========================================================================

    function logic [63:0] quad_position(input int prim, input int index);
      int v;
      if (prim_placed[prim]) begin
        return prim_place[prim];
      end
      v = prim_vector[prim];
      if (index != 0) begin
        v = (v + 1 + 37 * index) % VECTORS;
      end
      return vector_word[6*v+3][63:0];
    endfunction

    function int make_prim(input int attrs_field, input int quads, input int words_limit);
      int p;
      int attrs;
      int full;
      p = prim_count;
      if (p >= PRIM_MAX) begin
        fail("bench primitive table is full");
        finish_run();
        return 0;
      end
      prim_count++;
      attrs = (attrs_field > MAX_ATTRS) ? MAX_ATTRS : attrs_field;
      full  = 3 + 3 * attrs;
      prim_vector[p] = rand_range(0, VECTORS - 1);
      for (int k = 0; k < 3; k++) begin
        prim_word[p][k] = vector_word[6*prim_vector[p]+k];
      end
      for (int k = 3; k < WORDS; k++) begin
        prim_word[p][k] = rand_word();
      end
      for (int k = 0; k < WORDS; k++) begin
        prim_expect[p][k] = 128'd0;
        prim_known[p][k]  = 1'b0;
      end
      prim_attrs[p]   = attrs;
      prim_field[p]   = attrs_field;
      prim_sent[p]    = (words_limit > 0 && words_limit < full) ? words_limit : full;
      prim_quads[p]   = quads;
      prim_seen[p]    = 0;
      prim_alloc[p]   = -1;
      prim_done[p]    = -1;
      prim_slot[p]    = -1;
      prim_pending[p] = 0;
      prim_release[p] = -1;
      prim_placed[p]  = 1'b0;
      return p;
    endfunction

    // ========================================================================
    // Setup stream driver
    // ========================================================================

    function void push_setup(input int p);
      push_setup_range(p, 0, prim_sent[p]);
    endfunction

    function void push_setup_range(input int p, input int from, input int upto);
      setup_item_t item;
      for (int k = from; k < upto; k++) begin
        item.kind  = SETUP_WORD;
        item.data  = prim_word[p][k];
        item.first = (k == 0);
        item.attrs = 4'(prim_field[p]);
        item.prim  = p;
        item.word  = k;
        item.count = 0;
        setup_queue.push_back(item);
      end
    endfunction

    // Words outside every primitive, only after a complete primitive
    function void push_stray_words(input int count);
      setup_item_t item;
      for (int i = 0; i < count; i++) begin
        item.kind  = SETUP_WORD;
        item.data  = rand_word();
        item.first = 1'b0;
        item.attrs = 4'd0;
        item.prim  = -1;
        item.word  = 0;
        item.count = 0;
        setup_queue.push_back(item);
      end
    endfunction

    function void push_setup_pause(input logic [1:0] kind, input int count);
      setup_item_t item;
      item.kind  = kind;
      item.data  = 128'd0;
      item.first = 1'b0;
      item.attrs = 4'd0;
      item.prim  = -1;
      item.word  = 0;
      item.count = count;
      setup_queue.push_back(item);
    endfunction

    function void word_accepted(input int p, input int k);
      if (p < 0) begin
        words_discarded++;
        return;
      end
      if (k == 0) begin
        if (trace_headers) begin
          $display("word0 %0d cycle %0d", p, core_cycle);
        end
        prim_alloc[p] = core_cycle;
        model_prims++;
      end
      prim_done[p] = core_cycle;
    endfunction

    function void setup_idle_values();
      next_setup_valid = 1'b0;
      next_setup_lanes = noise ? 2'($urandom) : 2'b00;
      next_setup_data  = noise ? {rand_word(), rand_word()} : 256'd0;
      next_setup_first      = noise ? 1'($urandom) : 1'b0;
      next_setup_first_lane = noise ? 1'($urandom) : 1'b0;
      next_setup_attrs      = noise ? 4'($urandom) : 4'd0;
    endfunction

    function void setup_form();
      setup_item_t word0;
      setup_item_t word1;
      bit          pair;
      int          lane;
      setup_idle_values();
      if (setup_idle_left > 0) begin
        setup_idle_left--;
        return;
      end
      if (setup_queue.size() == 0) begin
        return;
      end
      if (setup_queue[0].kind == SETUP_IDLE) begin
        setup_idle_left = setup_queue[0].count - 1;
        void'(setup_queue.pop_front());
        return;
      end
      if (setup_queue[0].kind == SETUP_GATE) begin
        if (quads_accepted >= setup_queue[0].count) begin
          void'(setup_queue.pop_front());
        end
        return;
      end
      if (setup_gap_percent > 0 && rand_range(0, 99) < setup_gap_percent) begin
        return;
      end

      // Beat with no lane set
      next_setup_first      = 1'b0;
      next_setup_first_lane = 1'b0;
      setup_lane_prim[0] = -2;
      setup_lane_prim[1] = -2;
      if (setup_queue[0].kind == SETUP_EMPTY) begin
        void'(setup_queue.pop_front());
        next_setup_valid = 1'b1;
        next_setup_lanes = 2'b00;
        setup_busy       = 1'b1;
        return;
      end

      // One or two words, at most one word 0 a beat
      word0 = setup_queue.pop_front();
      pair  = setup_queue.size() > 0 && setup_queue[0].kind == SETUP_WORD
              && !(word0.first && setup_queue[0].first)
              && !(setup_single_percent > 0 && rand_range(0, 99) < setup_single_percent);
      lane  = (!pair && setup_lane1_percent > 0 && rand_range(0, 99) < setup_lane1_percent) ? 1 : 0;
      next_setup_valid = 1'b1;
      next_setup_lanes = 2'b00;
      next_setup_lanes[lane] = 1'b1;
      next_setup_data[128*lane +: 128] = word0.data;
      setup_lane_prim[lane] = word0.prim;
      setup_lane_word[lane] = word0.word;
      if (word0.first) begin
        next_setup_first      = 1'b1;
        next_setup_first_lane = 1'(lane);
        next_setup_attrs      = word0.attrs;
      end
      if (pair) begin
        word1 = setup_queue.pop_front();
        next_setup_lanes[1] = 1'b1;
        next_setup_data[255:128] = word1.data;
        setup_lane_prim[1] = word1.prim;
        setup_lane_word[1] = word1.word;
        if (word1.first) begin
          next_setup_first      = 1'b1;
          next_setup_first_lane = 1'b1;
          next_setup_attrs      = word1.attrs;
        end
      end
      if (!next_setup_first && !noise) begin
        next_setup_attrs = 4'd0;
      end
      setup_busy = 1'b1;
    endfunction

    function void setup_tick(input bit in_reset);
      if (!in_reset && setup_valid && setup_ready) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (setup_lanes[lane]) begin
            word_accepted(setup_lane_prim[lane], setup_lane_word[lane]);
          end
        end
        setup_busy    = 1'b0;
        last_progress = core_cycle;
      end
      if (!setup_busy) begin
        setup_form();
      end
    endfunction

    function bit setup_empty();
      return setup_queue.size() == 0 && !setup_busy && setup_idle_left == 0;
    endfunction

    // ========================================================================
    // Quad stream driver
    // ========================================================================

    function void push_quad_range(input int p, input int from, input int upto, input int gap_max);
      quad_item_t item;
      for (int j = from; j < upto; j++) begin
        item.position = quad_position(p, j);
        item.coverage = 4'(rand_range(1, 15));
        item.first    = (j == 0);
        item.last     = (j == prim_quads[p] - 1);
        item.prim     = p;
        item.index    = j;
        item.gap      = rand_range(0, gap_max);
        item.after    = -1;
        quad_queue.push_back(item);
      end
    endfunction

    function void push_quads(input int p, input int gap_max);
      push_quad_range(p, 0, prim_quads[p], gap_max);
    endfunction

    // Quads without quad_first, only while no primitive is open
    function void push_stray_quads(input int count);
      quad_item_t item;
      for (int i = 0; i < count; i++) begin
        item.position = {$urandom, $urandom};
        item.coverage = 4'($urandom);
        item.first    = 1'b0;
        item.last     = 1'($urandom);
        item.prim     = -1;
        item.index    = 0;
        item.gap      = rand_range(0, 2);
        item.after    = -1;
        quad_queue.push_back(item);
      end
    endfunction

    // Quads accepted once every quad queued so far has been taken
    function int quads_target();
      return quads_accepted + quad_queue.size() + (quad_busy ? 1 : 0);
    endfunction

    // Setup waits here until the given number of quads has been accepted
    function void push_setup_gate(input int quads);
      push_setup_pause(SETUP_GATE, quads);
    endfunction

    // Setup runs lead or lead + 1 primitives ahead of the quads. Each first quad
    // waits for the word 0 of the primitive lead places later, and each setup
    // waits for the first quad of the primitive lead + 1 places earlier.
    function void push_paced(input int first, input int count, input int lead);
      int start [$];
      int total;
      total = quads_target();
      for (int i = 0; i < count; i++) begin
        start.push_back(total + 1);
        total += prim_quads[first + i];
      end
      for (int i = 0; i < count; i++) begin
        if (i > lead) begin
          push_setup_gate(start[i - lead - 1]);
        end
        push_setup(first + i);
        push_quads(first + i, 0);
        if (i + lead < count) begin
          quad_queue[quad_queue.size() - prim_quads[first + i]].after = first + i + lead;
        end
      end
    endfunction

    function int push_prim(input int attrs_field, input int quads, input int gap_max);
      int p;
      p = make_prim(attrs_field, quads, 0);
      push_setup(p);
      push_quads(p, gap_max);
      return p;
    endfunction

    function void quad_accepted(input quad_item_t item);
      quad_record_t record;
      if (item.prim < 0) begin
        if (quad_open) begin
          fail("bench sent a stray quad while a primitive was open");
        end
        quads_discarded++;
        return;
      end
      if (item.first) begin
        quad_open = 1'b1;
      end
      record.position = item.position;
      record.coverage = item.coverage;
      record.prim     = item.prim;
      record.index    = item.index;
      record.accepted = core_cycle;
      quad_expect.push_back(record);
      quads_accepted++;
      model_quads++;
      if (item.last) begin
        quad_open = 1'b0;
      end
    endfunction

    function void quad_form();
      next_quad_valid    = 1'b0;
      next_quad_data     = noise ? {$urandom, $urandom} : 64'd0;
      next_quad_coverage = noise ? 4'($urandom) : 4'd0;
      next_quad_first    = noise ? 1'($urandom) : 1'b0;
      next_quad_last     = noise ? 1'($urandom) : 1'b0;
      if (quad_wait > 0) begin
        quad_wait--;
        return;
      end
      if (quad_queue.size() == 0) begin
        return;
      end
      if (quad_queue[0].after >= 0 && prim_alloc[quad_queue[0].after] < 0) begin
        return;
      end
      if (quad_queue[0].gap > 0) begin
        quad_wait = quad_queue[0].gap - 1;
        quad_current = quad_queue.pop_front();
        quad_current.gap = 0;
        quad_queue.push_front(quad_current);
        return;
      end
      if (quad_gap_percent > 0 && rand_range(0, 99) < quad_gap_percent) begin
        return;
      end
      quad_current       = quad_queue.pop_front();
      next_quad_valid    = 1'b1;
      next_quad_data     = quad_current.position;
      next_quad_coverage = quad_current.coverage;
      next_quad_first    = quad_current.first;
      next_quad_last     = quad_current.last;
      quad_busy          = 1'b1;
    endfunction

    function void quad_tick(input bit in_reset);
      if (!in_reset && quad_valid && quad_ready) begin
        quad_accepted(quad_current);
        quad_busy     = 1'b0;
        last_progress = core_cycle;
      end
      if (!quad_busy) begin
        quad_form();
      end
    endfunction

    function bit quads_empty();
      return quad_queue.size() == 0 && !quad_busy && quad_wait == 0;
    endfunction

    // ========================================================================
    // Wave scoreboard
    // ========================================================================

    function bit flush_between(input longint from, input longint upto);
      for (int i = 0; i < flush_starts.size(); i++) begin
        if (flush_starts[i] <= upto + 2 && flush_ends[i] + 6 >= from) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int waves_in_flight();
      int count;
      count = 0;
      for (int id = 0; id < WAVE_IDS; id++) begin
        if (id_wave[id] >= 0 && !wave_retired[id_wave[id]]) begin
          count++;
        end
      end
      return count;
    endfunction

    function void count_close(input bit conflict, input bit timeout, input bit flush,
                              input int seq);
      int reasons;
      partial_total++;
      reasons = int'(conflict) + int'(timeout) + int'(flush);
      if (reasons == 0) begin
        fail($sformatf("wave %0d (id %0d) closed with %0d quads without a conflict, timeout or flush",
                       seq, wave_ident[seq], wave_quads[seq]));
      end
      if (conflict) conflict_max++;
      if (timeout)  timeout_max++;
      if (flush)    flush_max++;
      if (reasons == 1) begin
        if (conflict) conflict_min++;
        if (timeout)  timeout_min++;
        if (flush)    flush_min++;
      end
    endfunction

    // Previous wave closed short: find what allowed it
    function void classify_close(input int seq, input int prim, input longint ready);
      bit in_wave;
      bit shares_bank;
      int other;
      int low;
      in_wave     = 1'b0;
      shares_bank = 1'b0;
      for (int n = 0; n < 8; n++) begin
        other = wave_prim[seq][n];
        if (other == prim) begin
          in_wave = 1'b1;
        end
        if (other >= 0 && other != prim && (prim_slot[other] >> 3) == (prim_slot[prim] >> 3)) begin
          shares_bank = 1'b1;
        end
      end
      low = (wave_timeout[seq] < timeout_low) ? wave_timeout[seq] : timeout_low;
      if (wave_last[seq] < core_release + 40) begin
        low = 1;
      end
      count_close(!in_wave && shares_bank,
                  ready - wave_last[seq] >= longint'(low - 3),
                  flush_between(wave_first[seq], ready), seq);
    endfunction

    function void assign_slot(input int p, input int slot);
      int     holder;
      int     bank;
      holder = slot_holder[slot];
      if (holder >= 0) begin
        if (prim_seen[holder] < prim_quads[holder]) begin
          fail($sformatf("slot %0d given to primitive %0d while primitive %0d still has quads to come",
                         slot, p, holder));
        end else if (prim_pending[holder] > 0) begin
          fail($sformatf("slot %0d given to primitive %0d while a wave of primitive %0d is in flight",
                         slot, p, holder));
        end else if (prim_release[holder] > prim_alloc[p]) begin
          // The word 0 was taken before the slot came free, so it waited inside
          late_allocations++;
        end
      end
      slot_holder[slot] = p;
      prim_slot[p]      = slot;

      // Missing words read the slot's earlier contents
      for (int k = 0; k < WORDS; k++) begin
        if (k < prim_sent[p]) begin
          prim_expect[p][k] = prim_word[p][k];
          prim_known[p][k]  = 1'b1;
          slot_word[slot][k]  = prim_word[p][k];
          slot_known[slot][k] = 1'b1;
        end else begin
          prim_expect[p][k] = slot_word[slot][k];
          prim_known[p][k]  = slot_known[slot][k];
        end
      end

      bank = slot >> 3;
      if (prim_alloc[p] <= bank_busy_to[bank] && prim_done[p] >= bank_busy_from[bank]) begin
        bank_overlaps++;
      end
    endfunction

    // Lowest free identifier at some time between the first quad and the header
    function void check_wave_ident(input int seq, input logic [3:0] ident, input longint start);
      bit     busy  [WAVE_IDS];
      longint freed [WAVE_IDS];
      int     lowest;
      int     next_id;
      bit     found;
      int     holder;
      holder = id_wave[ident];
      if (holder >= 0 && !wave_retired[holder]) begin
        fail($sformatf("wave identifier %0d reused while wave %0d is in flight", ident, holder));
        return;
      end
      for (int id = 0; id < WAVE_IDS; id++) begin
        holder    = id_wave[id];
        busy[id]  = holder >= 0 && (!wave_retired[holder] || wave_retire[holder] >= start);
        freed[id] = (holder >= 0 && wave_retired[holder]) ? wave_retire[holder] : -1;
      end
      found = 1'b0;
      forever begin
        lowest = -1;
        for (int id = WAVE_IDS - 1; id >= 0; id--) begin
          if (!busy[id]) lowest = id;
        end
        if (lowest == int'(ident)) begin
          found = 1'b1;
          break;
        end
        next_id = -1;
        for (int id = 0; id < WAVE_IDS; id++) begin
          if (busy[id] && freed[id] >= 0 && (next_id < 0 || freed[id] < freed[next_id])) begin
            next_id = id;
          end
        end
        if (next_id < 0) break;
        busy[next_id] = 1'b0;
      end
      if (!found) begin
        fail($sformatf("wave %0d took identifier %0d, not the lowest free one", seq, ident));
      end
    endfunction

    // Issues, and first plane reads, are EVAL_INTERVAL cycles apart at least. A
    // header or barycentric beat 0 that reached empty slices left them a fixed
    // time after its issue or plane read, and the next wave's beat cannot
    // leave earlier than its own, so the two show at least that far apart.
    function void check_spacing(input int seq, input int kind, input string what);
      wave_appear[seq][kind] = beat_appear;
      wave_fresh[seq][kind]  = beat_fresh;
      if (seq > epoch_first_wave && wave_fresh[seq - 1][kind]
          && beat_appear - wave_appear[seq - 1][kind] < longint'(EVAL_INTERVAL)) begin
        fail($sformatf("%0s of waves %0d and %0d show %0d cycles apart, EVAL_INTERVAL is %0d", what, seq - 1,
                       seq, beat_appear - wave_appear[seq - 1][kind], EVAL_INTERVAL));
      end
    endfunction

    function void take_header();
      int           seq;
      int           used;
      int           distinct;
      int           prim;
      int           previous;
      int           bank;
      int           max_attrs;
      int           bank_prim [PARTS];
      logic [127:0] slice;
      logic [255:0] result;
      logic [255:0] defined;
      quad_record_t quad;
      longint       previous_ready;
      longint       first_ready;
      longint       ready;

      if (attr_wave >= 0 && wave_attr_beats[attr_wave] != 3 * wave_attrs[attr_wave]) begin
        fail($sformatf("header of the next wave after %0d of %0d attribute beats of wave %0d",
                       wave_attr_beats[attr_wave], 3 * wave_attrs[attr_wave], attr_wave));
      end
      if (wave_count >= WAVE_MAX) begin
        fail("bench wave table is full");
        finish_run();
        return;
      end
      seq = wave_count;
      wave_count++;

      used = 0;
      for (int n = 0; n < 8; n++) begin
        slice = wave_data[128*n +: 128];
        if (slice[68]) begin
          if (n != used) begin
            fail($sformatf("header position %0d used after an unused one", n));
          end
          used++;
        end else if (slice != 128'd0) begin
          fail($sformatf("unused header slice %0d is %h", n, slice));
        end
      end
      if (used == 0) begin
        fail("header without a quad");
      end
      if (used > quad_expect.size()) begin
        fail($sformatf("header holds %0d quads, only %0d are waiting", used, quad_expect.size()));
        used = quad_expect.size();
      end

      for (int b = 0; b < PARTS; b++) begin
        bank_prim[b] = -1;
      end
      for (int n = 0; n < 8; n++) begin
        wave_prim[seq][n]       = -1;
        wave_bary[seq][0][n]      = 128'd0;
        wave_bary[seq][1][n]      = 128'd0;
        wave_bary_care[seq][0][n] = {128{1'b1}};
        wave_bary_care[seq][1][n] = {128{1'b1}};
      end
      distinct        = 0;
      previous        = -1;
      max_attrs       = 0;
      previous_ready  = 0;
      first_ready     = core_cycle;
      wave_first[seq] = core_cycle;
      wave_last[seq]  = core_cycle;

      // Quad slices against the quads sent
      for (int n = 0; n < used; n++) begin
        slice = wave_data[128*n +: 128];
        quad  = quad_expect.pop_front();
        prim  = quad.prim;

        // A quad cannot be packed before its primitive has a slot or before the quad ahead of it
        ready = quad.accepted;
        if (quad.index == 0 && prim_alloc[prim] > ready) begin
          ready = prim_alloc[prim];
        end
        if (last_ready > ready) begin
          ready = last_ready;
        end
        last_ready = ready;
        if (n == 0) begin
          wave_first[seq] = quad.accepted;
          first_ready     = ready;
        end else if (close_checks && ready > core_release + 40
                     && ready - previous_ready > longint'(timeout_high + 6)) begin
          fail($sformatf("quads %0d cycles apart share wave %0d, the idle timeout is %0d, %0d waves in flight",
                         ready - previous_ready, seq, timeout_high, waves_in_flight()));
        end
        previous_ready = ready;
        wave_last[seq] = ready;
        if (slice[63:0] != quad.position || slice[67:64] != quad.coverage) begin
          fail($sformatf("header slice %0d holds quad %h/%h, expected %h/%h (primitive %0d quad %0d)",
                         n, slice[63:0], slice[67:64], quad.position, quad.coverage, prim, quad.index));
        end
        if (slice[127:82] != 46'd0) begin
          fail($sformatf("header slice %0d has bits above 81 set", n));
        end
        if (prim != previous) begin
          distinct++;
          prim_pending[prim]++;
          if (prim_alloc[prim] < 0) begin
            fail($sformatf("quad of primitive %0d packed waves_at_start its word 0 was accepted", prim));
          end
          if (prim_slot[prim] < 0) begin
            assign_slot(prim, int'(slice[77:72]));
          end
          bank = prim_slot[prim] >> 3;
          if (bank_prim[bank] >= 0) begin
            fail($sformatf("primitives %0d and %0d share bank %0d in wave %0d", bank_prim[bank], prim,
                           bank, seq));
          end
          bank_prim[bank] = prim;
          if (prim_attrs[prim] > max_attrs) begin
            max_attrs = prim_attrs[prim];
          end
          previous = prim;
        end
        if (int'(slice[71:69]) != distinct - 1) begin
          fail($sformatf("header slice %0d has primitive index %0d, expected %0d", n, slice[71:69],
                         distinct - 1));
        end
        if (int'(slice[77:72]) != prim_slot[prim]) begin
          fail($sformatf("header slice %0d has slot %0d, primitive %0d holds slot %0d", n, slice[77:72],
                         prim, prim_slot[prim]));
        end
        if (int'(slice[81:78]) != prim_attrs[prim]) begin
          fail($sformatf("header slice %0d has attribute count %0d, expected %0d", n, slice[81:78],
                         prim_attrs[prim]));
        end
        prim_seen[prim]++;
        checked_quads++;
        wave_position[seq][n] = quad.position;
        wave_prim[seq][n] = prim;
        if (prim_known[prim][0] && prim_known[prim][1] && prim_known[prim][2]) begin
          result = evaluate_quad(prim_expect[prim][0], prim_expect[prim][1], prim_expect[prim][2],
                                 quad.position, defined);
          wave_bary[seq][0][n]      = result[127:0];
          wave_bary[seq][1][n]      = result[255:128];
          wave_bary_care[seq][0][n] = defined[127:0];
          wave_bary_care[seq][1][n] = defined[255:128];
        end else begin
          wave_bary_care[seq][0][n] = 128'd0;
          wave_bary_care[seq][1][n] = 128'd0;
        end
      end

      wave_quads[seq]      = used;
      wave_timeout[seq]    = timeout_low;
      wave_attrs[seq]      = max_attrs;
      wave_attr_beats[seq] = 0;
      wave_bary_beats[seq] = 0;
      wave_retired[seq]    = 1'b0;
      wave_retire[seq]     = -1;
      wave_header[seq]     = core_cycle;
      check_spacing(seq, 0, "headers");
      wave_ident[seq]      = wave_id;

      check_wave_ident(seq, wave_id, wave_first[seq]);
      id_wave[wave_id] = seq;

      if (close_check_wave >= 0 && used > 0) begin
        classify_close(close_check_wave, wave_prim[seq][0], first_ready);
      end
      close_check_wave = (used < 8) ? seq : -1;

      for (int b = 0; b < PARTS; b++) begin
        if (bank_prim[b] >= 0) begin
          bank_busy_from[b] = core_cycle - 6;
          bank_busy_to[b]   = core_cycle + 3 * max_attrs;
        end
      end

      if (trace_headers) begin
        $display("header %0d cycle %0d id %0d quads %0d: %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                 seq, core_cycle, wave_id, used,
                 wave_prim[seq][0], int'(wave_data[77:72]), wave_prim[seq][1], int'(wave_data[205:200]),
                 wave_prim[seq][2], int'(wave_data[333:328]), wave_prim[seq][3], int'(wave_data[461:456]),
                 wave_prim[seq][4], int'(wave_data[589:584]), wave_prim[seq][5], int'(wave_data[717:712]),
                 wave_prim[seq][6], int'(wave_data[845:840]), wave_prim[seq][7], int'(wave_data[973:968]));
      end
      issue_cycle = beat_appear - HEADER_EDGES;
      issue_held  = beat_held;
      issue_exact = beat_fresh;

      attr_wave = seq;
      bary_queue.push_back(seq);
      model_waves++;
      gap_wave  = (max_attrs > 0) ? seq : -1;
      gap_start = core_cycle;
      gap_clean = 1'b1;
    endfunction

    function void take_attribute();
      int           seq;
      int           word;
      int           prim;
      logic [127:0] slice;
      if (attr_wave < 0) begin
        fail("attribute beat waves_at_start any header");
        return;
      end
      seq = attr_wave;
      if (wave_id != wave_ident[seq]) begin
        fail($sformatf("attribute beat with identifier %0d, wave %0d has %0d", wave_id, seq,
                       wave_ident[seq]));
      end
      if (wave_attr_beats[seq] >= 3 * wave_attrs[seq]) begin
        fail($sformatf("attribute beat %0d of wave %0d, which has %0d attributes at most",
                       wave_attr_beats[seq], seq, wave_attrs[seq]));
        return;
      end
      if (wave_attr_beats[seq] == 0 && gap_wave == seq && gap_clean && core_cycle - gap_start > 5) begin
        fail($sformatf("first attribute beat of wave %0d came %0d cycles after its header", seq,
                       core_cycle - gap_start));
      end
      if (wave_attr_beats[seq] == 0 && beat_held == issue_held) begin
        issue_waves++;
        if (!issue_exact) issue_bounds++;
        if (beat_appear - issue_cycle > longint'(issue_worst)) begin
          issue_worst = int'(beat_appear - issue_cycle);
        end
      end
      word = 3 + wave_attr_beats[seq];
      for (int n = 0; n < 8; n++) begin
        if (wave_prim[seq][n] >= 0 && word < 3 + 3 * prim_attrs[wave_prim[seq][n]]) begin
          checked_words++;
        end
        slice = wave_data[128*n +: 128];
        prim  = wave_prim[seq][n];
        if (prim < 0 || word >= 3 + 3 * prim_attrs[prim]) begin
          if (slice != 128'd0) begin
            fail($sformatf("attribute beat word %0d slice %0d is %h, expected 0", word, n, slice));
          end
        end else if (!prim_known[prim][word]) begin
          unknown_words++;
        end else if (slice != prim_expect[prim][word]) begin
          fail($sformatf("attribute beat word %0d slice %0d is %h, expected %h (primitive %0d slot %0d)",
                         word, n, slice, prim_expect[prim][word], prim, prim_slot[prim]));
        end
      end
      wave_attr_beats[seq]++;
    endfunction

    function void wave_complete(input int seq);
      if (retire_hold) begin
        held_retires.push_back(seq);
      end else begin
        schedule_retire(seq, core_cycle + rand_range(retire_delay_min, retire_delay_max));
      end
    endfunction

    function void take_barycentric();
      int           seq;
      int           beat;
      logic [127:0] slice;
      if (bary_queue.size() == 0) begin
        fail("barycentric beat with no wave waiting for one");
        return;
      end
      seq = bary_queue[0];
      if (wave_id != wave_ident[seq]) begin
        fail($sformatf("barycentric beat with identifier %0d, expected wave %0d identifier %0d", wave_id,
                       seq, wave_ident[seq]));
      end
      if (wave_attr_beats[seq] != 3 * wave_attrs[seq]) begin
        fail($sformatf("barycentric beat of wave %0d after %0d of its %0d attribute beats", seq,
                       wave_attr_beats[seq], 3 * wave_attrs[seq]));
      end
      beat = wave_bary_beats[seq];
      if (beat == 0) begin
        check_spacing(seq, 1, "barycentric beats 0");
      end
      for (int n = 0; n < 8; n++) begin
        slice = wave_data[128*n +: 128];
        if (wave_prim[seq][n] >= 0) begin
          for (int i = 0; i < 4; i++) begin
            if (wave_bary_care[seq][beat][n][32*i]) checked_values++;
          end
        end
        if (((slice ^ wave_bary[seq][beat][n]) & wave_bary_care[seq][beat][n]) != 128'd0) begin
          fail($sformatf("barycentric beat %0d slice %0d of wave %0d is %h, expected %h (mask %h)", beat,
                         n, seq, slice, wave_bary[seq][beat][n], wave_bary_care[seq][beat][n]));
          if (wave_prim[seq][n] >= 0) begin
            $display("  planes %h %h %h position %h", prim_expect[wave_prim[seq][n]][0],
                     prim_expect[wave_prim[seq][n]][1], prim_expect[wave_prim[seq][n]][2],
                     wave_position[seq][n]);
          end
        end
      end
      wave_bary_beats[seq]++;
      if (wave_bary_beats[seq] == 2) begin
        void'(bary_queue.pop_front());
        wave_complete(seq);
      end
    endfunction

    function void wave_tick();
      if (wave_hold) begin
        if (!wave_valid) begin
          fail("wave_valid fell waves_at_start its beat was taken");
        end else if (wave_data != held_data || wave_id != held_id || wave_kind != held_kind) begin
          fail("wave beat changed while wave_ready was low");
        end
      end
      if (gap_wave >= 0 && !wave_ready) begin
        gap_clean = 1'b0;
      end
      if (wave_valid && (!beat_shown || beat_taken)) begin
        beat_appear = core_cycle;
        beat_fresh  = !beat_shown;
        beat_held   = held_cycles;
      end
      if (wave_valid && !wave_ready) begin
        held_cycles++;
      end
      if (wave_valid && wave_ready) begin
        case (wave_kind)
          KIND_HEADER:      take_header();
          KIND_ATTRIBUTE:   take_attribute();
          KIND_BARYCENTRIC: take_barycentric();
          default:          fail("wave beat of kind 3");
        endcase
        last_progress = core_cycle;
      end
      wave_hold  = wave_valid && !wave_ready;
      beat_shown = wave_valid;
      beat_taken = wave_valid && wave_ready;
      held_data = wave_data;
      held_id   = wave_id;
      held_kind = wave_kind;
    endfunction

    // ========================================================================
    // Wave ready and retire drivers
    // ========================================================================

    function void schedule_retire(input int seq, input longint due);
      retire_item_t item;
      item.due   = due;
      item.seq   = seq;
      item.bogus = 1'b0;
      item.ident = wave_ident[seq];
      retire_list.push_back(item);
    endfunction

    function void schedule_bogus_retire(input logic [3:0] ident);
      retire_item_t item;
      item.due   = core_cycle;
      item.seq   = -1;
      item.bogus = 1'b1;
      item.ident = ident;
      retire_list.push_back(item);
    endfunction

    function void mark_retired(input int seq);
      int prim;
      wave_retired[seq] = 1'b1;
      wave_retire[seq]  = core_cycle;
      if (trace_headers) begin
        $display("retire %0d cycle %0d id %0d", seq, core_cycle, wave_ident[seq]);
      end
      for (int n = 0; n < 8; n++) begin
        prim = wave_prim[seq][n];
        if (prim >= 0 && (n == 0 || prim != wave_prim[seq][n-1])) begin
          prim_pending[prim]--;
          if (core_cycle > prim_release[prim]) begin
            prim_release[prim] = core_cycle;
          end
        end
      end
    endfunction

    // A retire offered during a core reset stays on the port until it is taken
    function void retire_tick(input bit in_reset);
      int holder;
      int pick;
      int due_count;
      if (!in_reset && retire_busy && retire_valid && retire_ready) begin
        if (retire_current.bogus) begin
          holder = id_wave[retire_current.ident];
          if (holder >= 0 && !wave_retired[holder]) begin
            fail("bench sent a stray retire for a wave in flight");
          end
          model_ignored++;
        end else begin
          mark_retired(retire_current.seq);
        end
        retire_busy   = 1'b0;
        last_progress = core_cycle;
      end
      if (!retire_busy) begin
        next_retire_valid = 1'b0;
        next_retire_wave  = noise ? 4'($urandom) : 4'd0;
        pick      = -1;
        due_count = 0;
        for (int i = 0; i < retire_list.size(); i++) begin
          if (retire_list[i].due <= core_cycle) begin
            due_count++;
            if (pick < 0 || (retire_shuffle && rand_range(1, due_count) == 1)) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          retire_current = retire_list[pick];
          retire_list.delete(pick);
          retire_busy       = 1'b1;
          next_retire_valid = 1'b1;
          next_retire_wave  = retire_current.ident;
        end
      end
    endfunction

    function void ready_tick();
      if (ready_pattern.size() > 0) begin
        next_wave_ready = ready_pattern.pop_front();
      end else if (wave_ready_percent >= 100) begin
        next_wave_ready = 1'b1;
      end else begin
        next_wave_ready = rand_range(0, 99) < wave_ready_percent;
      end
    endfunction

    // ========================================================================
    // Core clock edge
    // ========================================================================

    function void clear_core();
      setup_queue.delete();
      setup_busy      = 1'b0;
      setup_idle_left = 0;
      quad_queue.delete();
      quad_expect.delete();
      quad_busy = 1'b0;
      quad_open = 1'b0;
      quad_wait = 0;
      bary_queue.delete();
      retire_list.delete();
      held_retires.delete();
      retire_busy = 1'b0;
      for (int id = 0; id < WAVE_IDS; id++) begin
        id_wave[id] = -1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_holder[s] = -1;
        for (int k = 0; k < WORDS; k++) begin
          slot_known[s][k] = 1'b0;
        end
      end
      for (int b = 0; b < PARTS; b++) begin
        bank_busy_from[b] = -1000;
        bank_busy_to[b]   = -1000;
      end
      flush_starts.delete();
      flush_ends.delete();
      attr_wave        = -1;
      close_check_wave = -1;
      gap_wave         = -1;
      wave_hold        = 1'b0;
      beat_shown       = 1'b0;
      beat_taken       = 1'b0;
      epoch_first_wave = wave_count;
      quads_accepted   = 0;
      last_ready       = 0;
      model_waves      = 0;
      model_quads      = 0;
      model_prims      = 0;
      model_ignored    = 0;
      partial_total    = 0;
      conflict_min     = 0;
      conflict_max     = 0;
      timeout_min      = 0;
      timeout_max      = 0;
      flush_min        = 0;
      flush_max        = 0;
      next_setup_valid  = 1'b0;
      next_quad_valid   = 1'b0;
      next_retire_valid = 1'b0;
    endfunction

    function void core_edge();
      core_cycle++;
      if (core_cycle >= trace_from && core_cycle <= trace_to) begin
        $display("trace %0d rst %b setup %b%b first %b lanes %b | quad %b%b first %b last %b | wave %b%b kind %0d id %0d | retire %b%b id %0d",
                 core_cycle, core_rst_n, setup_valid, setup_ready, setup_first, setup_lanes, quad_valid,
                 quad_ready, quad_first, quad_last, wave_valid, wave_ready, wave_kind, wave_id,
                 retire_valid, retire_ready, retire_wave);
      end
      if (!core_rst_n) begin
        if (!core_in_reset) begin
          core_in_reset  = 1'b1;
          core_low_edges = 0;
          reset_offers   = low_checks ? 0 : -1;
          clear_core();
        end else begin
          core_low_edges++;
        end
        // Values sampled here were set by the previous edge, so the third edge
        // with the reset low is checked from the fourth sample on
        if (low_checks && core_low_edges >= 3) begin
          if (setup_ready || quad_ready || retire_ready || wave_valid) begin
            fail($sformatf("core reset: setup_ready %b quad_ready %b retire_ready %b wave_valid %b",
                           setup_ready, quad_ready, retire_ready, wave_valid));
          end
          if (setup_valid || quad_valid || retire_valid || wave_ready) begin
            reset_offers++;
          end
          if ((setup_valid && setup_ready) || (quad_valid && quad_ready) || (retire_valid && retire_ready)
              || (wave_valid && wave_ready)) begin
            fail("transfer taken while the core is in reset");
          end
        end
        core_high_edges   = 0;
        setup_ready_seen  = 1'b0;
        retire_ready_seen = 1'b0;
        retire_tick(1'b1);
      end else begin
        // The core copy of CONFIG is cleared and taken again after a core reset
        if (core_in_reset) begin
          core_release = core_cycle;
        end
        core_in_reset = 1'b0;
        core_high_edges++;
        if (setup_ready) setup_ready_seen = 1'b1;
        if (retire_ready) retire_ready_seen = 1'b1;
        if (low_checks && setup_ready_seen && retire_ready_seen && reset_offers >= 0) begin
          $display("core reset released: readies up at sample %0d, %0d reset cycles offered a transfer",
                   core_high_edges, reset_offers);
          reset_offers = -1;
        end
        if (core_high_edges == 11 && !(setup_ready_seen && retire_ready_seen)) begin
          fail("setup_ready and retire_ready did not rise within 10 cycles of the core reset");
        end
        wave_tick();
        retire_tick(1'b0);
      end
      setup_tick(!core_rst_n);
      quad_tick(!core_rst_n);
      ready_tick();

      if (core_cycle > CYCLE_LIMIT) begin
        fail("watchdog: cycle limit reached");
        finish_run();
      end
      if (core_cycle - last_progress > 4000) begin
        fail("watchdog: no transfer on any stream for 4000 cycles");
        finish_run();
      end
      if (error_count >= error_cap) begin
        finish_run();
      end
    endfunction

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    function bit fabric_register(input ahb_op_t op);
      return op.size == 3'd2 && (op.address == REG_ID || op.address == REG_CONFIG
                                 || op.address == REG_SCRATCH);
    endfunction

    function void ahb_finish(input int resp, input logic [31:0] data);
      int tag;
      last_progress = core_cycle;
      tag = ahb_current.tag;
      ahb_done[tag]    = 1'b1;
      ahb_resp_of[tag] = resp;
      ahb_data_of[tag] = data;
      if (resp == RESP_ABANDONED) begin
        return;
      end
      if (ahb_current.response == 2'(RESP_OKAY) && resp != RESP_OKAY) begin
        fail($sformatf("AHB %0s 0x%03h size %0d ended with ERROR", ahb_current.write ? "write" : "read",
                       ahb_current.address, ahb_current.size));
      end
      if (ahb_current.response == 2'(RESP_ERROR) && resp != RESP_ERROR) begin
        fail($sformatf("AHB %0s 0x%03h size %0d ended with OKAY, ERROR expected",
                       ahb_current.write ? "write" : "read", ahb_current.address, ahb_current.size));
      end
      if (ahb_current.compare && !ahb_current.write && resp == RESP_OKAY
          && ((data ^ ahb_current.data) & ahb_current.mask) != 32'd0) begin
        fail($sformatf("AHB read 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)",
                       ahb_current.address, data, ahb_current.data, ahb_current.mask));
      end
    endfunction

    function void ahb_tick();
      int resp;
      if (ahb_hreadyout) begin
        hreadyout_seen = 1'b1;
        if (low_checks && fabric_reset_offers >= 0) begin
          $display("fabric reset released: ahb_hreadyout high at sample %0d, %0d reset cycles offered an address phase",
                   fabric_high_edges, fabric_reset_offers);
          fabric_reset_offers = -1;
        end
      end
      if (!hreadyout_seen && fabric_high_edges == 7) begin
        fail("ahb_hreadyout did not rise within 6 fabric cycles of the fabric reset");
      end
      case (ahb_state)
        AHB_DATA: begin
          if (ahb_hreadyout) begin
            resp = ahb_hresp ? RESP_ERROR : RESP_OKAY;
            if (ahb_hresp && !ahb_error_first) begin
              fail("ERROR response without its first cycle");
            end
            if (!ahb_hresp && ahb_error_first) begin
              fail("ERROR response with an OKAY second cycle");
            end
            if (resp == RESP_OKAY && fabric_register(ahb_current) && ahb_wait_cycles != 0) begin
              fail($sformatf("fabric register 0x%03h answered with %0d wait states", ahb_current.address,
                             ahb_wait_cycles));
            end
            if (ahb_current.write && ahb_current.address == REG_FLUSH && ahb_current.wdata[0]) begin
              flush_ends[flush_ends.size() - 1] = core_cycle;
            end
            ahb_finish(resp, ahb_hrdata);
            ahb_state = AHB_IDLE;
          end else begin
            if (ahb_error_first) begin
              fail("ERROR response first cycle longer than one cycle");
            end
            if (ahb_hresp) begin
              ahb_error_first = 1'b1;
            end
            ahb_wait_cycles++;
          end
        end
        AHB_ADDRESS: begin
          if (ahb_hreadyout && ahb_hresp) begin
            fail("ERROR response with no transfer in its data phase");
          end
          if (ahb_hready) begin
            // Core edges of a core reset seen before this address phase
            ahb_reset_edges[ahb_current.tag] = core_in_reset ? core_low_edges + 1 : 0;
            next_hsel   = 1'b0;
            next_htrans = 2'b00;
            next_haddr  = noise ? 12'($urandom) : 12'd0;
            if (ahb_current.select && ahb_current.trans[1]) begin
              ahb_state       = AHB_DATA;
              ahb_error_first = 1'b0;
              ahb_wait_cycles = 0;
              next_hwdata     = ahb_current.wdata;
              if (ahb_current.write && ahb_current.address == REG_FLUSH && ahb_current.wdata[0]) begin
                flush_starts.push_back(core_cycle);
                flush_ends.push_back(core_cycle + 1000);
              end
            end else begin
              ahb_finish(RESP_OKAY, 32'd0);
              ahb_state = AHB_IDLE;
            end
          end
        end
        default: begin
          if (hreadyout_seen && (!ahb_hreadyout || ahb_hresp)) begin
            fail($sformatf("idle slave drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
          end
        end
      endcase
      ahb_present();
    endfunction

    function void ahb_present();
      if (ahb_state == AHB_IDLE && ahb_queue.size() > 0 && !(ahb_after_core_reset && !core_rst_n)) begin
        ahb_current = ahb_queue.pop_front();
        next_hsel   = ahb_current.select;
        next_haddr  = ahb_current.address;
        next_htrans = ahb_current.trans;
        next_hwrite = ahb_current.write;
        next_hsize  = ahb_current.size;
        next_hwdata = noise ? $urandom : 32'd0;
        ahb_state   = AHB_ADDRESS;
      end
    endfunction

    function void fabric_edge();
      fabric_cycle++;
      if (!fabric_rst_n || fabric_pulse) begin
        fabric_pulse = 1'b0;
        if (fabric_low_edges == 0) begin
          fabric_reset_offers = low_checks ? 0 : -1;
        end

        // Values sampled here were set by the previous edge, as on the core side
        if (low_checks && fabric_low_edges >= 3) begin
          if (ahb_hreadyout) begin
            fail("ahb_hreadyout high during the fabric reset");
          end
          if (ahb_hresp) begin
            fail("ahb_hresp high during the wait state of the fabric reset");
          end
          if (ahb_hsel && ahb_htrans[1]) begin
            fabric_reset_offers++;
            if (ahb_hready) begin
              fail("AHB address phase taken while the fabric is in reset");
            end
          end
        end

        // An address phase that the slave has not taken stays on the bus
        if (ahb_state == AHB_DATA || (ahb_state == AHB_ADDRESS && ahb_hreadyout)) begin
          ahb_finish(RESP_ABANDONED, 32'd0);
          ahb_state   = AHB_IDLE;
          next_hsel   = 1'b0;
          next_htrans = 2'b00;
        end
        if (ahb_reset_present >= 0 && fabric_low_edges >= ahb_reset_present) begin
          ahb_present();
        end
        fabric_low_edges++;
        fabric_high_edges = 0;
        hreadyout_seen    = 1'b0;
      end else begin
        fabric_low_edges = 0;
        fabric_high_edges++;
        ahb_tick();
      end
    endfunction

    // ========================================================================
    // Program helpers
    // ========================================================================

    task cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    task ahb_start(input bit write, input logic [11:0] address, input logic [2:0] size,
                   input logic [31:0] wdata, input int response, input bit compare,
                   input logic [31:0] data, input logic [31:0] mask, output int tag);
      ahb_op_t op;
      tag = ahb_tags % TAG_MAX;
      ahb_tags++;
      op.write    = write;
      op.address  = address;
      op.size     = size;
      op.trans    = 2'b10;
      op.select   = 1'b1;
      op.wdata    = wdata;
      op.response = 2'(response);
      op.compare  = compare;
      op.data     = data;
      op.mask     = mask;
      op.tag      = tag;
      ahb_done[tag] = 1'b0;
      ahb_queue.push_back(op);
    endtask

    task ahb_wait(input int tag);
      int waited;
      waited = 0;
      while (!ahb_done[tag]) begin
        @(posedge fabric_clk);
        waited++;
        if (waited > 4000) begin
          fail("AHB access did not finish");
          finish_run();
        end
      end
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      int tag;
      ahb_start(1'b0, address, 3'd2, 32'd0, RESP_OKAY, 1'b0, 32'd0, 32'd0, tag);
      ahb_wait(tag);
      data = ahb_data_of[tag];
    endtask

    task reg_check(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask);
      int tag;
      ahb_start(1'b0, address, 3'd2, 32'd0, RESP_OKAY, 1'b1, data, mask, tag);
      ahb_wait(tag);
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      int tag;
      ahb_start(1'b1, address, 3'd2, data, RESP_OKAY, 1'b0, 32'd0, 32'd0, tag);
      ahb_wait(tag);
    endtask

    task reg_error(input bit write, input logic [11:0] address, input logic [2:0] size);
      int tag;
      ahb_start(write, address, size, $urandom, RESP_ERROR, 1'b0, 32'd0, 32'd0, tag);
      ahb_wait(tag);
    endtask

    // Transfer that the slave must ignore
    task reg_ignored(input bit select, input logic [1:0] trans, input logic [11:0] address,
                     input logic [31:0] wdata);
      int tag;
      ahb_start(1'b1, address, 3'd2, wdata, RESP_OKAY, 1'b0, 32'd0, 32'd0, tag);
      ahb_queue[ahb_queue.size() - 1].select = select;
      ahb_queue[ahb_queue.size() - 1].trans  = trans;
      ahb_wait(tag);
      repeat (2) @(posedge fabric_clk);
    endtask

    function logic [31:0] status_value(input int forming, input int free, input int in_flight);
      return (32'(forming) << 16) | (32'(free) << 8) | 32'(in_flight);
    endfunction

    task set_timeout(input int value);
      int effective;
      effective    = (value == 0) ? 1 : value;
      timeout_low  = (effective < timeout_low) ? effective : timeout_low;
      timeout_high = (effective > timeout_high) ? effective : timeout_high;
      reg_write(REG_CONFIG, 32'(value));
      cycles(40);
      timeout_low  = effective;
      timeout_high = effective;
    endtask

    function bit core_quiet();
      int last;
      last = attr_wave;
      return setup_empty() && quads_empty() && quad_expect.size() == 0 && bary_queue.size() == 0
             && (last < 0 || wave_attr_beats[last] == 3 * wave_attrs[last])
             && retire_list.size() == 0 && !retire_busy && waves_in_flight() == 0;
    endfunction

    task drain(input int limit);
      longint start;
      start = core_cycle;
      while (!core_quiet()) begin
        @(posedge core_clk);
        if (core_cycle - start > longint'(limit)) begin
          fail($sformatf("traffic did not drain: %0d words and %0d quads to send, %0d quads and %0d waves outstanding, %0d waves in flight",
                         setup_queue.size(), quad_queue.size(), quad_expect.size(), bary_queue.size(),
                         waves_in_flight()));
          finish_run();
        end
      end
      cycles(4);
    endtask

    // Counters since the last core reset
    task check_counters();
      logic [31:0] conflict;
      logic [31:0] timeout;
      logic [31:0] flushes;
      int          total;
      int          high_timeout;
      int          high_flush;
      int          low_timeout;
      int          low_flush;
      total        = partial_total;
      high_timeout = timeout_max;
      high_flush   = flush_max;
      low_timeout  = timeout_min;
      low_flush    = flush_min;

      // A short last wave can only have timed out or been flushed
      if (close_check_wave >= 0) begin
        total++;
        high_timeout++;
        if (flush_between(wave_first[close_check_wave], core_cycle)) begin
          high_flush++;
        end else begin
          low_timeout++;
        end
      end

      reg_check(REG_WAVES, 32'(model_waves), 32'hFFFF_FFFF);
      reg_check(REG_QUADS, 32'(model_quads), 32'hFFFF_FFFF);
      reg_check(REG_PRIMS, 32'(model_prims), 32'hFFFF_FFFF);
      reg_check(REG_IGNORED, 32'(model_ignored), 32'hFFFF_FFFF);
      reg_read(REG_CONFLICT, conflict);
      reg_read(REG_TIMEOUT, timeout);
      reg_read(REG_FLUSHES, flushes);
      if (int'(conflict) < conflict_min || int'(conflict) > conflict_max
          || int'(timeout) < low_timeout || int'(timeout) > high_timeout
          || int'(flushes) < low_flush || int'(flushes) > high_flush
          || int'(conflict + timeout + flushes) != total) begin
        fail($sformatf("close counters %0d/%0d/%0d, expected %0d..%0d/%0d..%0d/%0d..%0d summing to %0d",
                       conflict, timeout, flushes, conflict_min, conflict_max, low_timeout, high_timeout,
                       low_flush, high_flush, total));
      end
    endtask

    task check_quiet();
      reg_check(REG_STATUS, status_value(0, SLOTS, 0), 32'hFFFF_FFFF);
      check_counters();
    endtask

    // Idle timeout seen from the last quad to the header
    task measure_timeout(input int expected, input int quads);
      int     waves_at_start;
      int     p;
      longint gap;
      longint start;
      waves_at_start = wave_count;
      p = make_prim(1, quads, 0);
      push_setup(p);
      push_quads(p, 0);
      start = core_cycle;
      while (wave_count == waves_at_start) begin
        @(posedge core_clk);
        if (core_cycle - start > longint'(expected + 400)) begin
          fail("partial wave did not close");
          return;
        end
      end
      gap = wave_header[waves_at_start] - wave_last[waves_at_start];
      $display("idle timeout %0d: header %0d cycles after the last quad", expected, gap);
      if (gap < longint'(expected - 2) || gap > longint'(expected + 24)) begin
        fail($sformatf("partial wave closed %0d cycles after its last quad, IDLE_TIMEOUT is %0d", gap,
                       expected));
      end
      drain(2000);
    endtask

    // The core reset reaches the bus responses through the fabric's own
    // synchronizer, so a read that the core answered just before it can still
    // end with OKAY. It must then carry a value from before the reset.
    function void check_reset_read(input int tag, input string name, input longint reset_cycle,
                                   input longint low, input longint high);
      logic [31:0] data;
      data = ahb_data_of[tag];
      $display("%0s read pending at the core reset: %0s 0x%08h, %0d core cycles after the reset", name,
               (ahb_resp_of[tag] == RESP_OKAY) ? "OKAY" : "ERROR", data, core_cycle - reset_cycle);
      if (ahb_resp_of[tag] == RESP_OKAY && (longint'(data) < low || longint'(data) > high)) begin
        fail($sformatf("%s read pending at the core reset returned 0x%08h with OKAY, expected %0d to %0d",
                       name, data, low, high));
      end
      // Five fabric cycles are 10.6 core cycles
      if (ahb_resp_of[tag] == RESP_OKAY && core_cycle - reset_cycle > 11) begin
        fail($sformatf("%s read pending at the core reset ended with OKAY %0d core cycles after the reset",
                       name, core_cycle - reset_cycle));
      end
    endfunction

    task release_retire(input logic [3:0] ident);
      int seq;
      for (int i = 0; i < held_retires.size(); i++) begin
        seq = held_retires[i];
        if (wave_ident[seq] == ident) begin
          held_retires.delete(i);
          schedule_retire(seq, core_cycle);
          return;
        end
      end
      fail($sformatf("no held wave with identifier %0d", ident));
    endtask

    task release_all_retires();
      while (held_retires.size() > 0) begin
        schedule_retire(held_retires.pop_front(), core_cycle);
      end
    endtask

    task assert_core_reset();
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      cycles(2);
    endtask

    task release_core_reset();
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
    endtask

    function int pick_attrs(input int mode);
      int roll;
      case (mode)
        0: return rand_range(0, 4);
        1: begin
          roll = rand_range(0, 2);
          return (roll == 0) ? 0 : (roll == 1) ? 1 : 8;
        end
        default: begin
          roll = rand_range(0, 9);
          return (roll < 7) ? rand_range(0, 3) : rand_range(4, 15);
        end
      endcase
    endfunction

    // Random primitives with strays between them when asked
    task push_random(input int count, input int attrs_mode, input int quads_max,
                     input int gap_max, input bit strays);
      for (int i = 0; i < count; i++) begin
        void'(push_prim(pick_attrs(attrs_mode), rand_range(1, quads_max), gap_max));
        if (strays && rand_range(0, 5) == 0) begin
          push_stray_words(rand_range(1, 3));
        end
        // A stray quad waits for a later primitive, so none follows the last one
        if (strays && i < count - 1 && rand_range(0, 5) == 0) begin
          push_stray_quads(rand_range(1, 2));
        end
        if (strays && rand_range(0, 7) == 0) begin
          push_setup_pause(SETUP_EMPTY, 0);
        end
      end
    endtask

    // Setup may wait only while no slot can be allocated
    task wait_setup_sent(input int limit);
      longint      start;
      logic [31:0] status;
      int          waiting;
      start = core_cycle;
      while (!setup_empty()) begin
        cycles(1);
        if (core_cycle - start > longint'(limit)) begin
          waiting = 0;
          for (int p = 0; p < prim_count; p++) begin
            if (prim_alloc[p] >= 0 && prim_seen[p] == 0) waiting++;
          end
          reg_read(REG_STATUS, status);
          fail($sformatf("setup stream stalled %0d cycles with %0d slots free (STATUS 0x%08h), %0d primitives wait for quads",
                         limit, status[14:8], status, waiting));
          finish_run();
        end
      end
    endtask

    task wait_waves(input int count, input int limit);
      longint start;
      start = core_cycle;
      while (wave_count < count) begin
        @(posedge core_clk);
        if (core_cycle - start > longint'(limit)) begin
          fail($sformatf("waited for %0d waves, saw %0d", count, wave_count));
          finish_run();
        end
      end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // Sustained workload of four two-attribute primitives of two quads a wave
    task test_workload();
      int  base;
      real figure;
      retire_delay_min = 128;
      retire_delay_max = 128;
      base = wave_count;
      for (int i = 0; i < 60 * 4; i++) begin
        void'(push_prim(2, 2, 0));
      end
      drain(6000);
      for (int w = base + 8; w <= base + 40; w++) begin
        if (wave_quads[w] != 8) begin
          fail($sformatf("workload wave %0d holds %0d quads", w - base, wave_quads[w]));
        end
      end
      figure = real'(wave_header[base + 40] - wave_header[base + 8]) / 32.0;
      $display("FIGURE wave_cycles %0.2f", figure);
      if (figure > 18.0) begin
        fail($sformatf("%0.2f cycles a wave, the goal is 18", figure));
      end
      check_quiet();
    endtask

    task test_stalls();
      bit pattern [5] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
      retire_delay_min     = 5;
      retire_delay_max     = 60;
      setup_gap_percent    = 15;
      quad_gap_percent     = 15;
      setup_single_percent = 20;

      // The 1,1,0,1,1 pattern
      for (int i = 0; i < 300; i++) begin
        ready_pattern.push_back(pattern[i % 5]);
      end
      wave_ready_percent = 100;
      push_random(16, 0, 4, 2, 1'b0);
      while (ready_pattern.size() > 0) cycles(1);

      // Random stalls
      wave_ready_percent = 50;
      push_random(20, 0, 4, 2, 1'b0);
      cycles(400);
      wave_ready_percent = 20;
      push_random(10, 2, 3, 0, 1'b0);
      cycles(300);

      // Long stalls that fill the slices
      wave_ready_percent = 90;
      for (int i = 0; i < 6; i++) begin
        repeat (rand_range(15, 40)) ready_pattern.push_back(1'b0);
        repeat (rand_range(5, 30)) ready_pattern.push_back(1'b1);
      end
      push_random(20, 2, 4, 0, 1'b0);
      drain(6000);
      check_quiet();
      phase_full_slices();
      check_quiet();
    endtask

    task test_attrs();
      retire_delay_min = 10;
      retire_delay_max = 40;

      // Waves of 0 and then 1 attribute back to back
      for (int i = 0; i < 24; i++) void'(push_prim(0, 2, 0));
      for (int i = 0; i < 24; i++) void'(push_prim(1, 2, 0));
      for (int i = 0; i < 24; i++) void'(push_prim(i % 2, rand_range(1, 3), 0));
      drain(3000);

      // Eight attributes, counts of 9 to 15 included
      for (int i = 0; i < 16; i++) void'(push_prim((i % 4 == 3) ? rand_range(9, 15) : 8, rand_range(1, 2), 0));
      cycles(150);
      wave_ready_percent = 60;
      for (int i = 0; i < 12; i++) void'(push_prim(8, rand_range(1, 3), 0));
      drain(4000);

      // Mixed 0, 1 and 8
      wave_ready_percent = 100;
      push_random(32, 1, 3, 1, 1'b0);
      drain(4000);
      phase_attribute_mix();
      check_quiet();
    endtask

    // A primitive of 12 quads whose last quad comes long after its first waves retired
    task test_span();
      int          late_delays [3] = '{2, 12, 40};
      int          span;
      int          base;
      int          waves_at_start;
      int          allocated;
      int          held;
      logic [31:0] status;
      retire_delay_min = 10;
      retire_delay_max = 30;
      push_random(8, 0, 3, 0, 1'b0);
      drain(2000);

      base = quads_accepted;
      span = make_prim(2, 12, 0);
      push_setup(span);
      push_quad_range(span, 0, 11, 0);
      waves_at_start = wave_count;
      wait_waves(waves_at_start + 2, 1000);
      while (waves_in_flight() > 0 || bary_queue.size() > 0) cycles(1);
      if (quads_accepted - base != 11) begin
        fail($sformatf("%0d quads of the long primitive accepted, expected 11", quads_accepted - base));
      end

      // Fill every other slot while the last quad is held back
      allocated = model_prims;
      for (int i = 0; i < 70; i++) begin
        void'(make_prim(1, 1, 0));
        push_setup(prim_count - 1);
      end
      cycles(400);
      held = 1 + model_prims - allocated;
      reg_read(REG_STATUS, status);
      if (status != status_value(0, SLOTS - held, 0)) begin
        fail($sformatf("STATUS 0x%08h with %0d slots held and no wave in flight", status, held));
      end
      if (held != SLOTS) begin
        fail($sformatf("setup stream waits with %0d slots free and no wave forming", SLOTS - held));
      end else if (setup_ready) begin
        fail("setup_ready high with every slot allocated");
      end

      push_quad_range(span, 11, 12, 0);
      for (int p = span + 1; p < prim_count; p++) begin
        push_quads(p, 0);
      end
      drain(4000);
      check_quiet();

      // Slot lifetime cases
      foreach (late_delays[i]) phase_late_words(late_delays[i]);
      phase_eight_banks(0, 0);
      phase_eight_banks(0, 6);
      phase_eight_banks(2, 0);
      phase_eight_banks(2, 6);
      phase_short_then_full();
      phase_refill_at_close();
      check_quiet();
    endtask

    task test_bank();
      int conflicts_at_start;
      retire_delay_min = 10;
      retire_delay_max = 40;

      // Writes into banks that a wave is gathering
      for (int i = 0; i < 40; i++) void'(push_prim(8, 1, 0));
      drain(4000);
      $display("bank overlaps of setup and gather: %0d", bank_overlaps);
      if (bank_overlaps == 0) begin
        fail("no primitive was written while its bank was being gathered");
      end

      // Setup far ahead of quads forces banks to repeat inside a wave
      conflicts_at_start = conflict_min;
      for (int i = 0; i < 32; i++) begin
        void'(make_prim(rand_range(0, 1), 1, 0));
        push_setup(prim_count - 1);
      end
      wait_setup_sent(1500);
      cycles(10);
      for (int p = prim_count - 32; p < prim_count; p++) begin
        push_quads(p, 0);
      end
      drain(3000);
      $display("bank-conflict closes: %0d", conflict_min - conflicts_at_start);
      if (conflict_min == conflicts_at_start) begin
        fail("no wave closed on a bank conflict");
      end

      // Setup about sixteen primitives ahead, mixed attributes
      for (int i = 0; i < 16; i++) begin
        void'(make_prim(2, rand_range(1, 2), 0));
        push_setup(prim_count - 1);
      end
      cycles(40);
      for (int i = 0; i < 24; i++) begin
        void'(make_prim(rand_range(0, 8), rand_range(1, 2), 0));
        push_setup(prim_count - 1);
        push_quads(prim_count - 17, 0);
      end
      for (int p = prim_count - 16; p < prim_count; p++) begin
        push_quads(p, 0);
      end
      drain(4000);
      check_quiet();

      phase_setup_ahead();
      for (int bank = 0; bank < PARTS; bank++) phase_one_bank_left(bank);
      check_quiet();
    endtask

    // Sixteen waves in flight, then retires out of order
    task test_inflight();
      int base;
      int accepted;
      int order [16] = '{5, 12, 0, 15, 3, 9, 1, 14, 7, 2, 10, 6, 13, 4, 11, 8};
      retire_hold      = 1'b1;
      close_checks     = 1'b0;
      retire_delay_min = 5;
      retire_delay_max = 5;
      base = wave_count;
      for (int i = 0; i < 20 * 2; i++) begin
        void'(push_prim(1, 4, 0));
      end
      wait_waves(base + 16, 3000);
      while (bary_queue.size() > 0) cycles(1);
      cycles(300);
      accepted = quads_accepted;
      if (wave_count != base + 16) begin
        fail($sformatf("%0d waves issued with every identifier in flight", wave_count - base));
      end
      if (accepted > 17 * 8 + 2) begin
        fail($sformatf("%0d quads accepted with 16 waves in flight", accepted));
      end
      if (quad_ready || quads_empty()) begin
        fail("quad_ready high with 16 waves in flight and a full wave waiting");
      end
      reg_check(REG_STATUS, status_value(0, 0, 16), 32'h0000_001F);

      // Out-of-order retires, each freeing one identifier
      foreach (order[i]) begin
        release_retire(4'(order[i]));
        cycles(rand_range(2, 30));
      end
      retire_hold = 1'b0;
      release_all_retires();
      close_checks = 1'b1;
      drain(4000);

      // Retires for identifiers not in flight
      schedule_bogus_retire(4'd3);
      schedule_bogus_retire(4'd15);
      cycles(20);
      void'(push_prim(1, 2, 0));
      drain(1000);
      schedule_bogus_retire(wave_ident[wave_count - 1]);
      cycles(20);
      check_quiet();
      phase_seventeen_waves();
      check_quiet();
    endtask

    task test_core_reset();
      real    offsets [5] = '{0.05, 0.6, 1.25, 2.0, 2.45};
      int     tag;
      int     waves_before;
      longint reset_cycle;
      retire_delay_min     = 5;
      retire_delay_max     = 50;
      setup_gap_percent    = 10;
      quad_gap_percent     = 10;
      wave_ready_percent   = 85;
      reg_write(REG_SCRATCH, 32'h5A5A_1234);
      set_timeout(24);
      push_random(60, 0, 3, 1, 1'b0);
      wait_waves(wave_count + 6, 2000);

      // Core reset while a core register read is waiting
      ahb_start(1'b0, REG_WAVES, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      while (!(ahb_state == AHB_DATA && ahb_current.tag == tag && ahb_wait_cycles >= 1)) begin
        @(posedge fabric_clk);
        if (ahb_done[tag]) begin
          fail("core register read finished without a wait state");
          break;
        end
      end
      waves_before = model_waves;
      #(0.3);
      core_rst_n = 1'b0;
      reset_cycle = core_cycle;
      ahb_wait(tag);
      check_reset_read(tag, "WAVES", reset_cycle, waves_before, waves_before + WAVE_IDS + 1);
      cycles(3);

      // Accesses during the core reset
      reg_error(1'b0, REG_QUADS, 3'd2);
      reg_error(1'b1, REG_FLUSH, 3'd2);
      reg_check(REG_SCRATCH, 32'h5A5A_1234, 32'hFFFF_FFFF);
      reg_check(REG_CONFIG, 32'd24, 32'hFFFF_FFFF);

      // Traffic and a register read waiting for the reset to end
      push_random(30, 0, 3, 1, 1'b0);
      schedule_bogus_retire(4'd15);
      ahb_after_core_reset = 1'b1;
      ahb_start(1'b0, REG_WAVES, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      cycles(12);
      release_core_reset();
      ahb_wait(tag);
      ahb_after_core_reset = 1'b0;
      if (ahb_resp_of[tag] == RESP_OKAY && ahb_data_of[tag] != 32'd0) begin
        fail($sformatf("WAVES read 0x%08h just after the core reset", ahb_data_of[tag]));
      end
      $display("register read in the first cycle after the core reset: %s",
               ahb_resp_of[tag] == RESP_OKAY ? "OKAY" : "ERROR");
      drain(5000);
      check_quiet();

      // The core took CONFIG again from the fabric registers
      wave_ready_percent = 100;
      measure_timeout(24, 3);
      reg_check(REG_SCRATCH, 32'h5A5A_1234, 32'hFFFF_FFFF);
      reg_check(REG_CONFIG, 32'd24, 32'hFFFF_FFFF);

      // Second reset with every stream busy and slices full
      wave_ready_percent = 0;
      push_random(20, 2, 2, 0, 1'b0);
      cycles(150);
      assert_core_reset();
      wave_ready_percent = 100;
      push_random(10, 0, 3, 0, 1'b0);
      cycles(5);
      release_core_reset();
      drain(3000);
      check_quiet();
      reg_check(REG_CONFIG, 32'd24, 32'hFFFF_FFFF);
      set_timeout(64);

      // Core reset at several phases against the fabric clock
      foreach (offsets[i]) phase_core_reset_access(offsets[i], i % 3);
      phase_core_access_near_reset();
    endtask

    task test_fabric_reset();
      real         offsets [5] = '{0.05, 0.3, 0.59, 0.9, 1.15};
      real         pulse_delays [3] = '{3.9, 4.4, 4.9};
      int          tag;
      logic [31:0] value;
      retire_delay_min   = 5;
      retire_delay_max   = 40;
      quad_gap_percent   = 20;
      wave_ready_percent = 90;
      reg_write(REG_SCRATCH, 32'hC0FF_EE11);
      set_timeout(30);
      push_random(80, 0, 3, 3, 1'b0);
      wait_waves(wave_count + 4, 2000);

      // Fabric reset while a core register read is waiting
      ahb_start(1'b0, REG_QUADS, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      while (!(ahb_state == AHB_DATA && ahb_current.tag == tag && ahb_wait_cycles >= 1)) begin
        @(posedge fabric_clk);
        if (ahb_done[tag]) begin
          fail("core register read finished without a wait state");
          break;
        end
      end
      #(0.4);
      timeout_high = 64;
      fabric_rst_n = 1'b0;
      repeat (2) @(posedge fabric_clk);
      if (ahb_resp_of[tag] != RESP_ABANDONED) begin
        fail("core register read was not pending at the fabric reset");
      end

      // Read presented in the first cycle after the reset
      ahb_start(1'b0, REG_ID, 3'd2, 32'd0, RESP_OKAY, 1'b1, ID_VALUE, 32'hFFFF_FFFF, tag);
      repeat (6) @(posedge fabric_clk);
      #(0.5);
      fabric_rst_n = 1'b1;
      ahb_wait(tag);
      reg_check(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
      reg_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
      reg_read(REG_PRIMS, value);
      cycles(40);
      timeout_low = 64;

      // Fabric reset in the data phase of a fabric register write
      reg_write(REG_SCRATCH, 32'h1357_9BDF);
      ahb_start(1'b1, REG_SCRATCH, 3'd2, 32'h2468_ACE0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      while (ahb_state != AHB_DATA) @(posedge fabric_clk);
      #(0.3);
      fabric_rst_n = 1'b0;
      repeat (3) @(posedge fabric_clk);
      #(0.6);
      fabric_rst_n = 1'b1;
      reg_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

      drain(5000);
      check_quiet();
      wave_ready_percent = 100;
      measure_timeout(64, 2);
      check_quiet();

      // Fabric reset at several phases against the core clock
      foreach (offsets[i]) phase_fabric_reset_access(offsets[i], i % 3);
      foreach (pulse_delays[i]) phase_short_fabric_reset(pulse_delays[i]);
    endtask

    task test_ahb();
      int          base;
      int          waves_at_start;
      logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_WAVES, REG_QUADS, REG_PRIMS, REG_IGNORED,
                                     REG_CONFLICT, REG_TIMEOUT, REG_FLUSHES};

      // Reset values
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      reg_check(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
      reg_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
      reg_check(REG_FLUSH, 32'd0, 32'hFFFF_FFFF);
      check_quiet();

      // Read and write
      reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
      reg_check(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
      reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
      reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      reg_write(REG_SCRATCH, 32'h0000_0001);
      reg_check(REG_SCRATCH, 32'h0000_0001, 32'hFFFF_FFFF);
      reg_write(REG_CONFIG, 32'h0000_1234);
      reg_check(REG_CONFIG, 32'h0000_1234, 32'hFFFF_FFFF);
      set_timeout(64);
      reg_check(REG_CONFIG, 32'h0000_0040, 32'hFFFF_FFFF);

      // ERROR responses
      reg_error(1'b0, 12'h030, 3'd2);
      reg_error(1'b1, 12'h030, 3'd2);
      reg_error(1'b0, 12'h040, 3'd2);
      reg_error(1'b0, 12'h100, 3'd2);
      reg_error(1'b1, 12'h80C, 3'd2);
      reg_error(1'b0, 12'hFFC, 3'd2);
      reg_error(1'b0, REG_SCRATCH, 3'd0);
      reg_error(1'b0, REG_SCRATCH, 3'd1);
      reg_error(1'b0, REG_ID, 3'd3);
      reg_error(1'b1, REG_SCRATCH, 3'd0);
      reg_error(1'b1, REG_SCRATCH, 3'd1);
      reg_error(1'b1, REG_CONFIG, 3'd1);
      reg_error(1'b0, REG_WAVES, 3'd0);
      reg_error(1'b1, REG_FLUSH, 3'd1);
      reg_error(1'b0, 12'h00D, 3'd2);
      reg_error(1'b1, 12'h00E, 3'd2);
      reg_error(1'b0, 12'h016, 3'd2);
      foreach (read_only[i]) begin
        reg_error(1'b1, read_only[i], 3'd2);
      end
      reg_check(REG_SCRATCH, 32'h0000_0001, 32'hFFFF_FFFF);
      reg_check(REG_CONFIG, 32'h0000_0040, 32'hFFFF_FFFF);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

      // Transfers the slave ignores
      reg_ignored(1'b0, 2'b10, REG_SCRATCH, 32'hDEAD_0001);
      reg_ignored(1'b1, 2'b00, REG_SCRATCH, 32'hDEAD_0002);
      reg_ignored(1'b1, 2'b01, REG_SCRATCH, 32'hDEAD_0003);
      reg_ignored(1'b0, 2'b10, REG_FLUSH, 32'h0000_0001);
      reg_check(REG_SCRATCH, 32'h0000_0001, 32'hFFFF_FFFF);
      check_quiet();

      // FLUSH closes a partial wave
      retire_hold = 1'b1;
      set_timeout(16'hFFFF);
      waves_at_start = wave_count;
      base   = quads_accepted;
      void'(push_prim(1, 2, 0));
      void'(push_prim(2, 1, 0));
      void'(make_prim(0, 1, 0));
      push_setup(prim_count - 1);
      while (quads_accepted - base < 3) cycles(1);
      cycles(60);
      reg_check(REG_STATUS, status_value(3, SLOTS - 3, 0), 32'hFFFF_FFFF);
      reg_write(REG_FLUSH, 32'h0000_0000);
      cycles(40);
      reg_write(REG_FLUSH, 32'hFFFF_FFFE);
      cycles(40);
      if (wave_count != waves_at_start) begin
        fail("partial wave closed without a flush or timeout");
      end
      reg_write(REG_FLUSH, 32'h0000_0001);
      wait_waves(waves_at_start + 1, 100);
      while (bary_queue.size() > 0) cycles(1);
      reg_check(REG_STATUS, status_value(0, SLOTS - 3, 1), 32'hFFFF_FFFF);
      release_all_retires();
      retire_hold = 1'b0;
      cycles(30);
      reg_check(REG_STATUS, status_value(0, SLOTS - 1, 0), 32'hFFFF_FFFF);
      push_quads(prim_count - 1, 0);
      cycles(30);
      reg_write(REG_FLUSH, 32'h0000_0001);
      drain(500);
      reg_write(REG_FLUSH, 32'h0000_0001);
      cycles(30);
      check_quiet();

      // Idle timeout from CONFIG
      set_timeout(40);
      measure_timeout(40, 3);
      set_timeout(0);
      reg_check(REG_CONFIG, 32'd0, 32'hFFFF_FFFF);
      measure_timeout(1, 1);
      set_timeout(200);
      measure_timeout(200, 2);
      set_timeout(64);

      // Traffic with bank conflicts against the counters
      for (int i = 0; i < 12; i++) begin
        void'(make_prim(rand_range(0, 2), rand_range(1, 2), 0));
        push_setup(prim_count - 1);
      end
      wait_setup_sent(1500);
      for (int i = prim_count - 12; i < prim_count; i++) begin
        push_quads(i, 0);
      end
      drain(3000);
      push_random(20, 0, 4, 2, 1'b0);
      drain(3000);
      schedule_bogus_retire(4'd9);
      cycles(20);
      check_quiet();
    endtask

    // Truncated primitives, stray words and quads, single-lane beats
    task test_discard();
      int limit;
      int attrs;
      noise = 1'b1;

      // Known contents in most slots, held long so that many slots are in use
      retire_delay_min = 150;
      retire_delay_max = 250;
      for (int i = 0; i < 96; i++) begin
        void'(push_prim(8, 1, 0));
      end
      drain(6000);
      retire_delay_min = 5;
      retire_delay_max = 30;

      setup_single_percent = 40;
      setup_lane1_percent  = 50;
      setup_gap_percent    = 10;
      quad_gap_percent     = 10;
      wave_ready_percent   = 85;
      for (int i = 0; i < 50; i++) begin
        attrs = rand_range(0, 8);
        if (i % 3 == 1) begin
          limit = rand_range(1, 2 + 3 * attrs);
          void'(make_prim(attrs, rand_range(1, 3), limit));
          push_setup(prim_count - 1);
          push_quads(prim_count - 1, 1);
        end else begin
          void'(push_prim(attrs, rand_range(1, 3), 1));
          if (rand_range(0, 2) == 0) push_stray_words(rand_range(1, 4));
          if (rand_range(0, 2) == 0) push_setup_pause(SETUP_EMPTY, 0);
        end
        if (rand_range(0, 2) == 0) push_stray_quads(rand_range(1, 3));
      end
      void'(push_prim(1, 1, 0));
      drain(6000);
      $display("attribute words of unknown slot contents: %0d", unknown_words);
      $display("words discarded: %0d, quads discarded: %0d", words_discarded, quads_discarded);
      check_quiet();

      // Strays straight after a core reset
      assert_core_reset();
      push_stray_quads(3);
      push_stray_words(3);
      push_setup_pause(SETUP_EMPTY, 0);
      push_random(12, 0, 3, 1, 1'b1);
      cycles(5);
      release_core_reset();
      drain(3000);
      check_quiet();
    endtask

    // Partial waves from the idle timeout and from flushes in mid-traffic
    task test_idle();
      int tag;
      retire_delay_min = 5;
      retire_delay_max = 40;
      set_timeout(20);
      push_random(40, 0, 4, 35, 1'b0);
      while (!quads_empty()) begin
        cycles(rand_range(40, 120));
        ahb_start(1'b1, REG_FLUSH, 3'd2, 32'h1, RESP_OKAY, 1'b0, 32'd0, 32'd0, tag);
      end
      drain(4000);

      set_timeout(0);
      push_random(20, 0, 3, 3, 1'b0);
      drain(3000);
      set_timeout(7);
      push_random(20, 0, 3, 10, 1'b0);
      drain(3000);
      set_timeout(64);
      check_quiet();
    endtask

    task test_random();
      phase_fp_overflow();
      check_quiet();

      noise                = 1'b1;
      setup_single_percent = 20;
      setup_lane1_percent  = 30;
      setup_gap_percent    = 15;
      quad_gap_percent     = 15;
      wave_ready_percent   = 75;
      retire_delay_min     = 0;
      retire_delay_max     = 150;
      retire_shuffle       = 1'b1;
      push_random(70, 2, 10, 2, 1'b1);
      cycles(600);
      wave_ready_percent = 95;
      push_random(50, 2, 6, 0, 1'b1);
      drain(6000);
      schedule_bogus_retire(4'($urandom));
      cycles(20);
      check_quiet();

      noise              = 1'b0;
      wave_ready_percent = 100;
      retire_shuffle     = 1'b0;
      retire_delay_min   = 5;
      retire_delay_max   = 30;
      phase_fp_range();
      phase_fp_corners();
      check_quiet();
    endtask

    // ========================================================================
    // Directed phases
    // ========================================================================

    function int wave_of_prim(input int from, input int prim);
      for (int w = from; w < wave_count; w++) begin
        for (int n = 0; n < 8; n++) begin
          if (wave_prim[w][n] == prim) return w;
        end
      end
      return -1;
    endfunction

    function int wave_banks(input int seq);
      bit used [PARTS];
      int count;
      count = 0;
      for (int b = 0; b < PARTS; b++) used[b] = 1'b0;
      for (int n = 0; n < 8; n++) begin
        if (wave_prim[seq][n] >= 0 && !used[prim_slot[wave_prim[seq][n]] >> 3]) begin
          used[prim_slot[wave_prim[seq][n]] >> 3] = 1'b1;
          count++;
        end
      end
      return count;
    endfunction

    // Wave W closes on its eighth quad while the last words of its last primitive
    // are still to come, and that primitive's third quad opens the next wave. New
    // primitives take slots meanwhile, and every wave stays in flight until their
    // headers have shown which slots they got.
    task phase_late_words(input int delay);
      int base;
      int late;
      int first_new;
      int seq;
      phase_begin($sformatf("late words hold a closed wave, delay %0d", delay));
      retire_hold  = 1'b1;
      close_checks = 1'b0;
      base = wave_count;

      // Eight-attribute wave ahead, so that the banks are busy with reads
      for (int i = 0; i < 4; i++) void'(push_prim(8, 2, 0));

      // Wave W
      for (int i = 0; i < 3; i++) void'(push_prim(1, 2, 0));
      late = make_prim(2, 3, 0);
      push_setup_range(late, 0, 6);
      push_quads(late, 0);
      push_setup_gate(quads_target());
      push_setup_pause(SETUP_IDLE, delay);
      push_setup_range(late, 6, prim_sent[late]);

      // Primitives that only take slots while W waits
      first_new = prim_count;
      for (int i = 0; i < 16; i++) begin
        void'(make_prim(rand_range(0, 2), rand_range(1, 2), 0));
        push_setup(prim_count - 1);
      end
      wait_setup_sent(2000);
      while (quad_expect.size() > 0 || bary_queue.size() > 0) cycles(1);

      seq = wave_of_prim(base, late);
      if (seq < 0) begin
        fail("no wave holds the primitive with late words");
      end else begin
        $display("wave %0d: %0d quads, last quad packed at cycle %0d, last late word taken at %0d, header at %0d",
                 seq, wave_quads[seq], wave_last[seq], prim_done[late], wave_header[seq]);
        if (wave_quads[seq] != 8 || wave_last[seq] >= prim_done[late]) begin
          fail("the wave did not close before the late words were taken");
        end
      end

      // Headers of the new primitives while W is still in flight
      for (int p = first_new; p < prim_count; p++) begin
        push_quads(p, 0);
      end
      while (quad_expect.size() > 0 || !quads_empty() || bary_queue.size() > 0) cycles(1);
      $display("waves in flight when the new primitives were gathered: %0d", waves_in_flight());
      retire_hold = 1'b0;
      release_all_retires();
      drain(4000);
      close_checks = 1'b1;
      phase_end();
    endtask

    // A wave of eight one-quad primitives in eight banks, where the last word of
    // the eighth shares a beat with the next primitive's word 0
    task phase_eight_banks(input int attrs, input int quad_gap);
      int base;
      int last;
      int seq;
      phase_begin($sformatf("eight banks, last word beside a word 0, %0d attributes, quad gap %0d", attrs,
                            quad_gap));
      base = wave_count;
      for (int i = 0; i < 7; i++) void'(push_prim(0, 1, 0));

      // Word 0 of the eighth starts a beat, and it has an odd word count
      push_setup_pause(SETUP_IDLE, 1);
      last = make_prim(attrs, 1, 0);
      push_setup(last);
      push_quad_range(last, 0, 1, 0);
      quad_queue[quad_queue.size() - 1].gap = quad_gap;
      void'(push_prim(1, 2, 0));
      drain(3000);
      seq = wave_of_prim(base, last);
      if (seq >= 0) begin
        $display("wave %0d: %0d quads in %0d banks", seq, wave_quads[seq], wave_banks(seq));
        if (wave_banks(seq) != 8) begin
          fail($sformatf("the wave used %0d banks, expected 8", wave_banks(seq)));
        end
      end
      phase_end();
    endtask

    // A primitive ended early by the word 0 of a full one, in every lane position
    task phase_short_then_full();
      int short_prim;
      phase_begin("short primitive followed directly by a full one");
      retire_delay_min = 5;
      retire_delay_max = 20;
      for (int i = 0; i < 16; i++) begin
        push_setup_pause(SETUP_IDLE, 1);
        short_prim = make_prim((i % 2 == 0) ? 8 : 2, 1 + i % 2, 1 + i % 4);
        push_setup(short_prim);
        push_quads(short_prim, 0);
        void'(push_prim(i % 3, 2, 0));
      end
      drain(4000);
      $display("attribute words of unknown slot contents so far: %0d", unknown_words);
      phase_end();
    endtask

    // The last word of a primitive in a reused slot comes later and later, so
    // that it lands in or near the cycle in which its wave closes
    task phase_refill_at_close();
      int  last;
      int  base;
      int  seq;
      int  reused;
      bit  used [SLOTS];
      phase_begin("reused slot filled with its last word at the wave close");
      retire_delay_min = 5;
      retire_delay_max = 5;
      reused = 0;
      for (int slot = 0; slot < SLOTS; slot++) used[slot] = 1'b0;
      for (int delay = 0; delay < 12; delay++) begin
        base = wave_count;
        for (int i = 0; i < 3; i++) void'(push_prim(0, 2, 0));
        last = make_prim(1, 2, 0);
        push_setup_range(last, 0, 5);
        push_setup_pause(SETUP_IDLE, delay + 1);
        push_setup_range(last, 5, 6);
        push_quads(last, 0);
        drain(2000);
        seq = wave_of_prim(base, last);
        if (seq >= 0) begin
          $display("pause %0d: slot %0d, %0s, last word taken %0d cycles after the eighth quad", delay + 1,
                   prim_slot[last], used[prim_slot[last]] ? "reused" : "first use", prim_done[last] - wave_last[seq]);
          if (used[prim_slot[last]]) reused++;
          used[prim_slot[last]] = 1'b1;
        end
      end
      if (reused == 0) begin
        fail("no slot was reused");
      end
      phase_end();
    endtask

    // Waves of 8, 1 and 0 attributes back to back, setup one wave ahead
    task phase_attribute_mix();
      int first;
      int waves_before;
      phase_begin("attribute counts 8, 1 and 0 back to back");
      waves_before = wave_count;
      first = prim_count;
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 4; i++) void'(make_prim(8, 2, 0));
        for (int i = 0; i < 4; i++) void'(make_prim(1, 2, 0));
        for (int i = 0; i < 4; i++) void'(make_prim(0, 2, 0));
      end
      push_paced(first, prim_count - first, 4);
      drain(6000);
      $display("waves of 8, 1 and 0 attributes: %0d", wave_count - waves_before);
      phase_end();
    endtask

    // One primitive of seventeen full waves and more, every retire held
    task phase_seventeen_waves();
      int         base;
      int         big;
      bit         seen [WAVE_IDS];
      logic [3:0] freed;
      longint     released;
      phase_begin("one primitive, seventeen waves");
      retire_hold  = 1'b1;
      close_checks = 1'b0;
      base = wave_count;
      big  = make_prim(1, 17 * 8 + 3, 0);
      push_setup(big);
      push_quads(big, 0);
      wait_waves(base + 16, 3000);
      while (bary_queue.size() > 0) cycles(1);
      cycles(200);
      if (wave_count != base + 16) begin
        fail($sformatf("%0d waves issued with every identifier in flight", wave_count - base));
      end
      if (quad_ready) begin
        fail("quad_ready high with 16 waves in flight and a full wave waiting");
      end
      for (int id = 0; id < WAVE_IDS; id++) seen[id] = 1'b0;
      for (int w = base; w < base + 16; w++) begin
        if (seen[wave_ident[w]]) begin
          fail($sformatf("identifier %0d twice among the waves in flight", wave_ident[w]));
        end
        seen[wave_ident[w]] = 1'b1;
      end
      reg_check(REG_STATUS, status_value(0, 0, 16), 32'h0000_001F);

      // One retire frees one identifier for the seventeenth wave
      freed    = wave_ident[base + 6];
      released = core_cycle;
      release_retire(freed);
      wait_waves(base + 17, 500);
      $display("wave 17 header %0d cycles after the retire was released, identifier %0d, freed %0d",
               wave_header[base + 16] - released, wave_ident[base + 16], freed);
      if (wave_ident[base + 16] != freed) begin
        fail($sformatf("wave 17 took identifier %0d, the freed one is %0d", wave_ident[base + 16], freed));
      end
      while (bary_queue.size() > 0) cycles(1);
      retire_hold = 1'b0;
      release_all_retires();
      drain(4000);
      close_checks = 1'b1;
      phase_end();
    endtask

    // The throughput workload with its setup one wave ahead of its quads
    task phase_setup_ahead();
      int          first;
      int          base;
      int          full;
      logic [31:0] conflicts_before;
      logic [31:0] conflicts_after;
      phase_begin("throughput workload, setup one wave ahead");
      retire_delay_min = 128;
      retire_delay_max = 128;
      reg_read(REG_CONFLICT, conflicts_before);
      base  = wave_count;
      first = prim_count;
      for (int i = 0; i < 40 * 4; i++) void'(make_prim(2, 2, 0));
      push_paced(first, prim_count - first, 4);
      drain(8000);
      reg_read(REG_CONFLICT, conflicts_after);
      full = 0;
      for (int w = base; w < wave_count; w++) begin
        if (wave_quads[w] == 8) full++;
      end
      $display("setup one wave ahead: %0d waves, %0d full, %0d closed on a conflict, %0.2f cycles a wave",
               wave_count - base, full, conflicts_after - conflicts_before,
               real'(wave_header[wave_count - 1] - wave_header[base + 8]) / real'(wave_count - 1 - base - 8));
      if (full != wave_count - base || wave_count - base != 40) begin
        fail($sformatf("%0d of %0d waves full, 40 expected", full, wave_count - base));
      end
      if (conflicts_after != conflicts_before) begin
        fail($sformatf("CLOSE_CONFLICT rose by %0d", conflicts_after - conflicts_before));
      end
      retire_delay_min = 10;
      retire_delay_max = 40;
      phase_end();
    endtask

    // Every free bank but one is in the forming wave, so a run of one-word
    // primitives must all go to that bank, each in the cycle after the last,
    // and the setup stream must wait once the bank is full
    task phase_one_bank_left(input int bank);
      int          first;
      int          burst;
      int          prims_before;
      int          taken;
      logic [31:0] status;
      phase_begin($sformatf("only bank %0d outside the forming wave", bank));
      retire_hold = 1'b1;
      set_timeout(16'hFFFF);

      // One primitive in each bank, the one in this bank closing the first wave
      first = prim_count;
      for (int i = 0; i < 8; i++) begin
        void'(make_prim(0, (i < bank) ? 1 : (i == bank) ? 8 - bank : 1, 0));
        push_setup(prim_count - 1);
      end
      wait_setup_sent(500);
      cycles(10);
      for (int i = 0; i < 8; i++) push_quads(first + i, 0);
      while (quads_accepted < quads_target()) cycles(1);
      cycles(10);

      // The second wave takes the lower banks again
      for (int i = 0; i < bank; i++) void'(push_prim(0, 1, 0));
      while (quads_accepted < quads_target() || !setup_empty()) cycles(1);
      cycles(20);

      // One-word primitives back to back
      prims_before = model_prims;
      burst  = prim_count;
      for (int i = 0; i < 12; i++) begin
        void'(make_prim(0, 1, 1));
        push_setup(prim_count - 1);
      end

      // A whole primitive ends the last one-word primitive
      void'(make_prim(0, 1, 0));
      push_setup(prim_count - 1);
      cycles(60);
      taken = model_prims - prims_before;
      reg_read(REG_STATUS, status);
      $display("one-word primitives taken with bank %0d left: %0d, STATUS 0x%08h", bank, taken, status);
      if (taken != SLOTS / PARTS - 1 || setup_ready) begin
        fail($sformatf("%0d primitives taken while bank %0d had %0d free slots", taken, bank, SLOTS / PARTS - 1));
      end

      // Flush the second wave, then gather every primitive of the run
      reg_write(REG_FLUSH, 32'h0000_0001);
      set_timeout(64);
      wait_setup_sent(500);
      for (int p = burst; p < prim_count; p++) push_quads(p, 0);
      while (!quads_empty() || quad_expect.size() > 0 || bary_queue.size() > 0) cycles(1);
      for (int p = first; p < burst + SLOTS / PARTS - 1; p++) begin
        if (prim_slot[p] >> 3 != ((p < first + 8) ? p - first : (p < burst) ? p - first - 8 : bank)) begin
          fail($sformatf("primitive %0d of the phase went to bank %0d", p - first, prim_slot[p] >> 3));
        end
      end
      retire_hold = 1'b0;
      release_all_retires();
      drain(3000);
      phase_end();
    endtask

    function logic [31:0] fp_random(input int low, input int high);
      return {1'($urandom), 8'(rand_range(low, high)), 23'($urandom)};
    endfunction

    // Planes of random values over the whole exponent range, and constant planes
    // whose quotient overflows or underflows, for every quad position
    task phase_fp_range();
      int           p;
      int           shift;
      logic [31:0]  high_value;
      logic [31:0]  low_value;
      phase_begin("planes over the FP32 range");
      for (int i = 0; i < 48; i++) begin
        p = make_prim(0, 8, 0);
        case (i % 4)
          0: begin
            // Constant planes, so each plane is its c at every pixel
            shift = rand_range(100, 140);
            high_value   = fp_random(127 + shift / 2, 127 + shift / 2);
            low_value = fp_random(127 - shift / 2 - 1, 127 - shift / 2 - 1);
            prim_word[p][0] = {32'd0, high_value, 32'd0, 32'd0};
            prim_word[p][1] = {32'd0, fp_random(1, 254), 32'd0, 32'd0};
            prim_word[p][2] = {32'd0, low_value, 32'd0, 32'd0};
          end
          1: begin
            for (int k = 0; k < 3; k++) begin
              prim_word[p][k] = {32'd0, fp_random(100, 154), fp_random(100, 154), fp_random(100, 154)};
            end
          end
          2: begin
            for (int k = 0; k < 3; k++) begin
              prim_word[p][k] = {32'd0, fp_random(1, 254), fp_random(60, 140), fp_random(60, 140)};
            end
          end
          default: begin
            prim_word[p][0] = {32'd0, fp_random(1, 254), 32'd0, 32'd0};
            prim_word[p][1] = {32'd0, fp_random(1, 254), 32'd0, 32'd0};
            prim_word[p][2] = {32'd0, fp_random(1, 254), 32'd0, 32'd0};
          end
        endcase
        push_setup(p);
        push_quads(p, 0);
      end
      drain(4000);
      phase_end();
    endtask

    // Planes and positions that reach rare paths of the FP32 units, with the
    // barycentrics of the reference model. Each case fills a whole wave, so
    // that every partition evaluates it.
    task phase_fp_corners();
      logic [95:0]  plane    [FP_CORNERS][3];
      logic [63:0]  position [FP_CORNERS];
      logic [255:0] beats    [FP_CORNERS];
      logic [255:0] result;
      logic [255:0] defined;
      int           p;
      phase_begin("planes at rare cases of the FP32 units");

      // Equal exponents and top fraction bits, second operand larger
      plane[0]    = '{96'h402C0000_BFD00000_3F000000,
                      96'h3F800000_3E000000_3E800000,
                      96'h3F800000_00000000_00000000};
      position[0] = 64'h40000000_40500000;
      beats[0]    = 256'h401C0000_BD800000_400C0000_BF100000_40140000_3FC80000_40040000_3F880000;

      // Sums that cancel to eleven leading zeros
      plane[1]    = '{96'h3F604000_BF800000_3F000000,
                      96'h3F604000_BF800000_3F000000,
                      96'h3F800000_00000000_00000000};
      position[1] = 64'h40000000_40500000;
      beats[1]    = 256'h3A800000_3A800000_BEFF8000_BEFF8000_3F802000_3F802000_3F004000_3F004000;

      // Plane products that round up on the sticky bit alone
      plane[2]    = '{96'h00000000_00000000_3FC00000,
                      96'h3F800000_00000000_3F400000,
                      96'h3F800000_00000000_00000000};
      position[2] = 64'h40000000_43C80001;
      beats[2]    = 256'h4396E001_44166001_43968001_44160001_4396E001_44166001_43968001_44160001;

      // Plane products whose low carry-save bits reach the round bit
      plane[3]    = '{96'h00000000_00000000_42645085,
                      96'h00000000_4227B50A_00000000,
                      96'h3F800000_00000000_00000000};
      position[3] = 64'h448D862D_44679794;
      beats[3]    = 256'h47399727_474EC4EB_47399727_474E8BD7_47396D3A_474EC4EB_47396D3A_474E8BD7;

      // Pixel products whose rounding carries through eleven bits
      plane[4]    = '{96'h3FC00BFF_00000000_00000000,
                      96'h3FC017FF_00000000_00000000,
                      96'h3FC00000_00000000_00000000};
      position[4] = 64'h41180000_40B00000;
      beats[4]    = 256'h3F801000_3F800800_3F801000_3F800800_3F801000_3F800800_3F801000_3F800800;

      // Reciprocals whose quotient sum carries from bit 7 to bit 14
      plane[5]    = '{96'h3F800000_3E000000_3E800000,
                      96'h40000000_3E800000_BE000000,
                      96'h3F917953_00000000_00000000};
      position[5] = 64'h41180000_40B00000;
      beats[5]    = 256'h4056B100_405DBB00_405DBB00_404FA700_40489D00_4056B100_404FA700_40489D00;

      plane[6]    = '{96'h3F800000_3E000000_3E800000,
                      96'h40000000_3E800000_BE000000,
                      96'h40923442_00000000_00000000};
      position[6] = 64'h41180000_40B00000;
      beats[6]    = 256'h3F559E80_3F5C9F80_3F5C9F80_3F4E9D80_3F479C80_3F559E80_3F4E9D80_3F479C80;

      plane[7]    = '{96'h3F800000_3E000000_3E800000,
                      96'h40000000_3E800000_BE000000,
                      96'h3E9E7DAE_00000000_00000000};
      position[7] = 64'h41180000_40B00000;
      beats[7]    = 256'h41450F00_414B8500_414B8500_413E9900_41382300_41450F00_413E9900_41382300;

      for (int i = 0; i < FP_CORNERS; i++) begin
        result = evaluate_quad({32'd0, plane[i][0]}, {32'd0, plane[i][1]}, {32'd0, plane[i][2]},
                               position[i], defined);
        if (result != beats[i] || defined != {256{1'b1}}) begin
          fail($sformatf("bench model gives %h for case %0d, the reference model %h", result, i, beats[i]));
        end
        p = make_prim(0, 8, 0);
        for (int k = 0; k < 3; k++) begin
          prim_word[p][k] = {32'd0, plane[i][k]};
        end
        prim_placed[p] = 1'b1;
        prim_place[p]  = position[i];
        push_setup(p);
        push_quads(p, 0);
      end
      drain(3000);
      phase_end();
    endtask

    // Finite planes whose products overflow, so that infinities and a NaN arise
    // inside the evaluation. Each case is a one-quad primitive of three words,
    // sent as a two-lane beat and a lane 0 beat, and its wave closes on the idle
    // timeout. The run starts with it while CONFIG holds its reset value.
    task phase_fp_overflow();
      logic [95:0]  plane    [FP_OVERFLOWS][3];
      logic [63:0]  position [FP_OVERFLOWS];
      logic [255:0] beats    [FP_OVERFLOWS];
      logic [255:0] result;
      logic [255:0] defined;
      int           base;
      int           p;
      int           seq;
      phase_begin("infinities and NaNs from finite planes");

      // Paired lanes without gaps, wave_ready high
      setup_gap_percent    = 0;
      setup_single_percent = 0;
      setup_lane1_percent  = 0;
      quad_gap_percent     = 0;
      wave_ready_percent   = 100;

      // Products of opposite infinities, so b0/w is a NaN at every pixel
      plane[0]    = '{96'h3F800000_FF000000_7F000000,
                      96'h3F800000_00000000_00000000,
                      96'h3F800000_00000000_00000000};
      position[0] = 64'h40800000_40800000;
      beats[0]    = 256'h3F800000_7FC00000_3F800000_7FC00000_3F800000_7FC00000_3F800000_7FC00000;

      // One product overflows, so b0/w stays +inf at every pixel
      plane[1]    = '{96'h3F800000_FF7FFFFF_7F7FFFFF,
                      96'h3F800000_00000000_00000000,
                      96'h3F800000_00000000_00000000};
      position[1] = 64'h3F800000_40000000;
      beats[1]    = 256'h3F800000_7F800000_3F800000_7F800000_3F800000_7F800000_3F800000_7F800000;

      for (int i = 0; i < FP_OVERFLOWS; i++) begin
        result = evaluate_quad({32'd0, plane[i][0]}, {32'd0, plane[i][1]}, {32'd0, plane[i][2]},
                               position[i], defined);
        if (result != beats[i] || defined != {256{1'b1}}) begin
          fail($sformatf("bench model gives %h (defined %h) for overflow case %0d, the reference model %h",
                         result, defined, i, beats[i]));
        end

        base = wave_count;
        p = make_prim(0, 1, 0);
        for (int k = 0; k < 3; k++) begin
          prim_word[p][k] = {32'd0, plane[i][k]};
        end
        prim_placed[p] = 1'b1;
        prim_place[p]  = position[i];
        push_setup(p);
        push_quads(p, 0);
        drain(1000);

        // The scoreboard has compared every value of the quad with the model
        seq = wave_of_prim(base, p);
        if (seq < 0 || wave_quads[seq] != 1 || wave_bary_beats[seq] != 2) begin
          fail($sformatf("overflow case %0d gave no one-quad wave with two barycentric beats", i));
        end else if ({wave_bary_care[seq][1][0], wave_bary_care[seq][0][0]} != {256{1'b1}}) begin
          fail($sformatf("overflow case %0d was not checked in full", i));
        end
      end
      phase_end();
    endtask

    // Four waves without attributes spend every slice credit while wave_ready
    // is low, which leaves each slice queue full. A round is one beat longer
    // than the queue's storage, so over the rounds each storage entry in turn
    // holds the oldest beat of a full queue.
    task phase_full_slices();
      phase_begin("full slices with the oldest beat in each queue entry");
      for (int round = 0; round < SLICE_DEPTH - 1; round++) begin
        wave_ready_percent = 0;
        for (int i = 0; i < SLICE_DEPTH / 3; i++) begin
          void'(push_prim(0, 8, 0));
        end
        while (!quads_empty()) cycles(1);
        cycles(120);
        wave_ready_percent = 100;
        drain(2000);
      end
      phase_end();
    endtask

    // Core reset near a fabric edge while a core register read waits
    task phase_core_reset_access(input real offset, input int waits);
      int          tag;
      int          prims;
      longint      reset_cycle;
      longint      start;
      phase_begin($sformatf("core reset %0.2f ns after a fabric edge, read after %0d wait states", offset, waits));
      push_random(6, 0, 3, 0, 1'b0);
      drain(2000);
      prims = model_prims;
      ahb_start(1'b0, REG_PRIMS, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      while (!(ahb_done[tag] || (ahb_state == AHB_DATA && ahb_current.tag == tag && ahb_wait_cycles >= waits))) begin
        @(posedge fabric_clk);
      end
      @(posedge fabric_clk);
      #(offset);
      core_rst_n  = 1'b0;
      reset_cycle = core_cycle;
      start       = fabric_cycle;
      ahb_wait(tag);
      check_reset_read(tag, "PRIMS", reset_cycle, prims, prims);
      $display("  read ended %0d fabric cycles after the reset", fabric_cycle - start);
      cycles(3);

      // Core accesses fail and fabric ones work while the core is in reset
      reg_error(1'b0, REG_QUADS, 3'd2);
      reg_error(1'b1, REG_FLUSH, 3'd2);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      @(posedge fabric_clk);
      #(2.5 - offset);
      core_rst_n = 1'b1;
      cycles(12);
      reg_check(REG_PRIMS, 32'd0, 32'hFFFF_FFFF);
      reg_check(REG_QUADS, 32'd0, 32'hFFFF_FFFF);
      push_random(4, 0, 3, 0, 1'b0);
      drain(2000);
      check_quiet();
      phase_end();
    endtask

    // Core register reads whose address phase comes at different times after
    // the core reset asserts. From the third core edge the core is in reset,
    // and the read must end with ERROR.
    task phase_core_access_near_reset();
      int          tag;
      int          prims;
      int          edges;
      int          errors_seen;
      phase_begin("core register reads started around the core reset");
      errors_seen = 0;
      for (int start = 0; start < 8; start++) begin
        push_random(3, 0, 2, 0, 1'b0);
        drain(2000);
        prims = model_prims;
        @(posedge fabric_clk);
        #(0.2 + 0.3 * (start % 4));
        core_rst_n = 1'b0;
        repeat (start / 2) @(posedge fabric_clk);
        ahb_start(1'b0, REG_PRIMS, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
        ahb_wait(tag);
        edges = ahb_reset_edges[tag];
        $display("read with its address phase after %0d core edges of the reset: %0s 0x%08h", edges,
                 (ahb_resp_of[tag] == RESP_OKAY) ? "OKAY" : "ERROR", ahb_data_of[tag]);
        if (ahb_resp_of[tag] == RESP_OKAY && (edges >= 3 || ahb_data_of[tag] != 32'(prims))) begin
          fail($sformatf("read with its address phase after %0d core edges of the reset ended with OKAY 0x%08h, PRIMS was %0d",
                         edges, ahb_data_of[tag], prims));
        end
        if (ahb_resp_of[tag] != RESP_OKAY) errors_seen++;
        cycles(8);
        release_core_reset();
        cycles(12);
      end
      if (errors_seen == 0) begin
        fail("no read ended with ERROR");
      end
      drain(2000);
      check_quiet();
      phase_end();
    endtask

    // Fabric reset near a core edge while a core register read waits, then a read
    // presented during the reset
    task phase_fabric_reset_access(input real offset, input int waits);
      int     tag;
      int     quads;
      int     waves;
      phase_begin($sformatf("fabric reset %0.2f ns after a core edge, read after %0d wait states", offset,
                            waits));
      push_random(6, 0, 3, 0, 1'b0);
      drain(2000);
      quads = model_quads;
      waves = model_waves;
      ahb_start(1'b0, REG_WAVES, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      while (!(ahb_done[tag] || (ahb_state == AHB_DATA && ahb_current.tag == tag && ahb_wait_cycles >= waits))) begin
        @(posedge fabric_clk);
      end
      @(posedge core_clk);
      #(offset);
      fabric_rst_n = 1'b0;
      repeat (2) @(posedge fabric_clk);

      // Read of another core register, on the bus from the third edge of the reset
      ahb_reset_present = 2;
      ahb_start(1'b0, REG_QUADS, 3'd2, 32'd0, RESP_OKAY, 1'b1, 32'(quads), 32'hFFFF_FFFF, tag);
      repeat (5) @(posedge fabric_clk);
      @(posedge core_clk);
      #(offset);
      fabric_rst_n = 1'b1;
      ahb_wait(tag);
      ahb_reset_present = -1;
      reg_check(REG_WAVES, 32'(waves), 32'hFFFF_FFFF);
      reg_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
      reg_check(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);

      // Address phase of an ERROR access taken at the second edge of a reset, so
      // that the reset cuts its response
      reg_write(REG_SCRATCH, 32'h0BAD_F00D);
      ahb_reset_present = 0;
      @(posedge fabric_clk);
      #(offset);
      fabric_rst_n = 1'b0;
      ahb_start(1'b0, 12'h100, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      repeat (6) @(posedge fabric_clk);
      ahb_reset_present = -1;
      #(offset);
      fabric_rst_n = 1'b1;
      reg_check(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
      reg_error(1'b1, REG_ID, 3'd2);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      push_random(4, 0, 3, 0, 1'b0);
      drain(2000);
      check_quiet();
      phase_end();
    endtask

    // Fabric reset pulse between two fabric edges, in the address phase of a
    // core register read, so that the synchronized reset lasts the shortest
    // two edges. The core reset is asserted so that its copy in the fabric
    // falls at the first of them, while the read still waits for the core.
    // After the reset the slave must be idle with an OKAY response.
    task phase_short_fabric_reset(input real core_delay);
      int tag;
      phase_begin($sformatf("fabric reset pulse in a read address phase, core reset %0.1f ns later",
                            core_delay - 3.0));
      push_random(4, 0, 3, 0, 1'b0);
      drain(2000);

      // The slave takes the address phase at the second fabric edge from here,
      // 0.5 ns after the pulse
      @(posedge fabric_clk);
      #(0.1);
      ahb_start(1'b0, REG_PRIMS, 3'd2, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0, tag);
      fork
        begin
          #(2.9);
          fabric_rst_n = 1'b0;
          #(1.5);
          fabric_rst_n = 1'b1;
        end
        begin
          #(core_delay - 0.1);
          core_rst_n = 1'b0;
        end
      join
      ahb_wait(tag);
      if (ahb_resp_of[tag] != RESP_ABANDONED) begin
        fail("read was not abandoned by the fabric reset pulse");
      end

      // Fabric registers answer at once, core ones after the core reset
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      cycles(12);
      release_core_reset();
      cycles(12);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      reg_check(REG_PRIMS, 32'd0, 32'hFFFF_FFFF);
      reg_check(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
      push_random(4, 0, 3, 0, 1'b0);
      drain(2000);
      check_quiet();
      phase_end();
    endtask

    // ========================================================================
    // Main program
    // ========================================================================

    task set_defaults();
      setup_gap_percent    = 0;
      setup_single_percent = 0;
      setup_lane1_percent  = 0;
      quad_gap_percent     = 0;
      wave_ready_percent   = 100;
      retire_delay_min     = 20;
      retire_delay_max     = 20;
      retire_hold          = 1'b0;
      retire_shuffle       = 1'b0;
      close_checks         = 1'b1;
      noise                = 1'b0;
      timeout_low          = 64;
      timeout_high         = 64;
    endtask

    task main();
      core_rst_n   = 1'b1;
      fabric_rst_n = 1'b1;
      error_count  = 0;
      stopping     = 1'b0;
      core_cycle   = 0;
      fabric_cycle = 0;
      low_checks   = 1'b0;
      prim_count   = 0;
      wave_count   = 0;
      unknown_words   = 0;
      checked_quads   = 0;
      checked_words   = 0;
      checked_values  = 0;
      late_allocations = 0;
      bank_overlaps   = 0;
      words_discarded = 0;
      quads_discarded = 0;
      last_progress   = 0;
      core_in_reset     = 1'b0;
      core_release      = 0;
      core_low_edges    = 0;
      core_high_edges   = 0;
      setup_ready_seen  = 1'b0;
      retire_ready_seen = 1'b0;
      reset_offers      = -1;
      phase_name        = "";
      phase_errors      = 0;
      ahb_state            = AHB_IDLE;
      ahb_tags             = 0;
      ahb_wait_cycles      = 0;
      ahb_error_first      = 1'b0;
      ahb_after_core_reset = 1'b0;
      fabric_low_edges     = 0;
      fabric_high_edges    = 0;
      fabric_reset_offers  = -1;
      ahb_reset_present    = -1;
      hreadyout_seen       = 1'b0;
      fabric_pulse         = 1'b0;
      next_hsel   = 1'b0;
      next_haddr  = 12'd0;
      next_htrans = 2'b00;
      next_hwrite = 1'b0;
      next_hsize  = 3'd0;
      next_hwdata = 32'd0;
      next_wave_ready = 1'b1;
      for (int i = 0; i < TAG_MAX; i++) begin
        ahb_done[i] = 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < WORDS; k++) begin
          slot_word[s][k] = 128'd0;
        end
      end
      set_defaults();
      clear_core();
      setup_idle_values();
      next_quad_data     = 64'd0;
      next_quad_coverage = 4'd0;
      next_quad_first    = 1'b0;
      next_quad_last     = 1'b0;
      next_retire_wave   = 4'd0;

      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("trace_from=%d", trace_from)) begin
        trace_from = -1;
      end
      trace_headers = $test$plusargs("trace_headers");
      if (!$value$plusargs("error_cap=%d", error_cap)) begin
        error_cap = 10;
      end
      if (!$value$plusargs("trace_to=%d", trace_to)) begin
        trace_to = -1;
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
      if (!$value$plusargs("period_ns=%f", core_period)) begin
        core_period = 1.176;
      end
      $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

      load_vectors();

      // Power-on reset of both domains
      #(0.5);
      core_rst_n   = 1'b0;
      fabric_rst_n = 1'b0;
      cycles(16);
      #(0.3);
      fabric_rst_n = 1'b1;
      cycles(4);
      release_core_reset();
      cycles(12);
      low_checks = 1'b1;

      case (test_name)
        "workload":     test_workload();
        "stalls":       test_stalls();
        "attrs":        test_attrs();
        "span":         test_span();
        "bank":         test_bank();
        "inflight":     test_inflight();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "ahb":          test_ahb();
        "discard":      test_discard();
        "idle":         test_idle();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      // Issue latency over the run
      if (issue_waves > 0) begin
        $display("FIGURE wave_issue_cycles %0d", issue_worst);
        $display("wave issue latency from %0d waves, %0d of them lower bounds", issue_waves, issue_bounds);
        if (issue_worst > 5) begin
          fail($sformatf("first attribute beat %0d cycles after its wave's issue, the goal is 5", issue_worst));
        end
      end else if (test_name == "workload") begin
        fail("no wave gave an issue latency");
      end

      $display("run %s: %0d cycles, %0d waves, %0d primitives", test_name, core_cycle, wave_count,
               prim_count);
      $display("checked %0d header quads, %0d attribute words, %0d barycentric values", checked_quads,
               checked_words, checked_values);
      if (late_allocations > 0) begin
        $display("primitives given a slot that came free after their word 0: %0d", late_allocations);
      end
      finish_run();
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  pessac_bench bench;

  always @(posedge core_clk) begin
    if (bench != null) begin
      bench.core_edge();
    end
  end

  always @(posedge fabric_clk) begin
    if (bench != null) begin
      bench.fabric_edge();
    end
  end

  initial begin
    bench = new;
    bench.main();
  end

endmodule
