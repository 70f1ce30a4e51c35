// Rubicon-SFP testbench

`timescale 1ns/1ps

package sfp_bench;
  import sfp_reference::*;

  localparam int IMAGE_TEXTURE = 0;
  localparam int IMAGE_WHITE = 1;
  localparam int IMAGE_RANDOM = 2;
  localparam int IMAGE_FOLLOW = 3;
  localparam int IMAGE_STRIPES = 4;
  localparam int IMAGE_CASES = 5;

  localparam int FIELD_WORKLOAD = 1;
  localparam int FIELD_RAMP = 2;
  localparam int FIELD_PAN = 3;
  localparam int FIELD_EDGE = 4;
  localparam int FIELD_RANDOM = 5;
  localparam int FIELD_FOLD = 6;
  localparam int FIELD_EXTREME = 7;
  localparam int FIELD_EDGES = 8;
  localparam int FIELD_VERTICAL = 9;
  localparam int FIELD_CASES = 10;

  localparam int PACE_FAST = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_SLOW = 2;
  localparam int PACE_TIMED = 3;

  localparam int TABLE_MAIN = 0;
  localparam int TABLE_RELOAD = 1;
  localparam int TABLE_EQUAL = 2;
  localparam int TABLE_RANDOM = 3;
  localparam int TABLE_CASES = 4;

  typedef struct {
    int frame;
    int y;
    int length;
    bit frame_start;
    bit line_start;
    int image;
    int valid_percent;
    int idle_before;
  } line_plan_t;

  typedef struct {
    int frame;
    int rows;
    int field;
    int pace;
    int parameter_value;
    int late_row;
    int late_cycles;
  } vector_plan_t;

  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
  } access_t;

  // One model counterexample as operations on one bank word. Entry -1 is a word
  // other than the tracked one, and idle counts the cycles without a pixel before
  // each operation.
  typedef struct {
    string name;
    int line;
    int dest_line;
    int row;
    int column;
    int vx [4];
    int x;
    int ops;
    int entry [4];
    bit [7:0] gray [4];
    int idle [4];
    bit [7:0] expected;
  } bank_case_t;

  // Stimulus generation and bench bookkeeping, kept in a class so that Verilator
  // compiles each routine once instead of inlining it at every call.
  class sfp_stimulus;
    int seed;
    bit [63:0] random_state;
    int errors;
    line_plan_t line_queue [$];
    vector_plan_t vector_queue [$];
    int image_frame;
    int vector_frame;
    int follow_index;
    bit [31:0] table_main [256];
    bit [31:0] table_reload [256];
    access_t access_queue [$];
    int accesses_submitted;
    int accesses_finished;
    bit [31:0] access_rdata;
    bit access_done;
    bit [31:0] results [int];
    bit completed [int];

    // Directed bank cases, keyed by line * 1024 + x
    int case_vx [2][COLUMNS];
    bit [7:0] case_gray [int];
    int case_idle [int];

    function new(int seed);
      this.seed = seed;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hd6e8_feb8_6659_fd93);
      errors = 0;
      image_frame = 0;
      vector_frame = 0;
      follow_index = 0;
      accesses_submitted = 0;
      accesses_finished = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0t: %s", $realtime, text);
    endfunction

    function int submit(bit write, bit [7:0] addr, bit [31:0] data);
      access_t access;
      access.write = write;
      access.addr = addr;
      access.data = data;
      access_queue.push_back(access);
      accesses_submitted++;
      return accesses_submitted;
    endfunction

    function int unsigned random_word();
      bit [63:0] z;
      random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
      z = random_state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z[63:32] ^ z[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    function int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
      bit [31:0] h;
      h = a * 32'h9e37_79b1 ^ b * 32'h85eb_ca6b ^ c * 32'hc2b2_ae35 ^ seed;
      h = h ^ (h >> 15);
      h = h * 32'h2c1b_3c6d;
      h = h ^ (h >> 12);
      h = h * 32'h297a_2d39;
      return h ^ (h >> 15);
    endfunction

    function bit [7:0] image_gray(int image, int frame, int x, int y);
      int unsigned h;
      case (image)
        IMAGE_WHITE: return 8'hff;
        IMAGE_RANDOM: return 8'(mix(frame * 1024 + x, y, 3));
        IMAGE_STRIPES: return ((x / 8 + y / 4) % 2) ? 8'hff : 8'h00;
        IMAGE_CASES: begin
          if (case_gray.exists(y * 1024 + x))
            return case_gray[y * 1024 + x];
          return 8'((x * 37 + y * 11) & 8'h7f);
        end
        IMAGE_FOLLOW: begin
          h = mix(frame, x, y);
          if (h % 4 == 0)
            return 8'(h >> 8);
          return 8'(follow_index + int'(h % 3) - 1);
        end
        default: begin
          h = mix(frame / 4, (x + 3 * frame) / 16, y / 16);
          if (h % 5 == 0)
            return 8'(h >> 8);
          return 8'((x + 3 * frame) * 2 + y * 3 + ((h % 3) * 40));
        end
      endcase
    endfunction

    function void push_frame(int image, int lines, int valid_percent, int idle_first);
      for (int y = 0; y < lines; y++) begin
        line_plan_t plan;
        plan.frame = image_frame;
        plan.y = y;
        plan.length = PIXELS;
        plan.frame_start = (y == 0);
        plan.line_start = 1;
        plan.image = image;
        plan.valid_percent = valid_percent;
        plan.idle_before = (y == 0) ? idle_first : 0;
        line_queue.push_back(plan);
      end
      image_frame++;
    endfunction

    // Lines that continue the frame pushed last
    function void push_lines(int image, int first, int count);
      for (int y = first; y < first + count; y++) begin
        line_plan_t plan;
        plan.frame = image_frame - 1;
        plan.y = y;
        plan.length = PIXELS;
        plan.frame_start = 0;
        plan.line_start = 1;
        plan.image = image;
        plan.valid_percent = 100;
        plan.idle_before = 0;
        line_queue.push_back(plan);
      end
    endfunction

    // Pixels between lines of the frame pushed last, the first of them a line start
    // when asked
    function void push_stray(int image, int count, bit line_start);
      line_plan_t plan;
      plan.frame = image_frame - 1;
      plan.y = 0;
      plan.length = count;
      plan.frame_start = 0;
      plan.line_start = line_start;
      plan.image = image;
      plan.valid_percent = 100;
      plan.idle_before = 0;
      line_queue.push_back(plan);
    endfunction

    function bit [15:0] make_vector(int vx, int vy, int confidence);
      bit [6:0] x_field;
      bit [3:0] y_field;
      x_field = 7'(vx);
      y_field = 4'(vy);
      return {x_field, y_field, 5'(confidence)};
    endfunction

    function bit [15:0] field_vector(vector_plan_t plan, int row, int column);
      int unsigned h;
      int vx, vy;
      h = mix(plan.frame, row, column);
      case (plan.field)
        FIELD_WORKLOAD: begin
          if (h % 9 == 0)
            return 16'(h >> 8);
          if (row >= 10 && row < 30 && column >= 20 + 2 * plan.frame && column < 45 + 2 * plan.frame)
            return make_vector(-40 + int'(h % 3), -3, 28);
          if (row >= 35 && row < 50 && column >= 50 && column < 70)
            return make_vector((h % 2) ? 63 : -64, (h % 4 < 2) ? 7 : -8, 31);
          if (row >= 52)
            return make_vector((column % 2) ? 30 : -30, int'(h % 9) - 4, 20 + int'(h % 12));
          return make_vector(12 + plan.frame % 3, 1, 3 + int'(h % 29));
        end
        FIELD_RAMP:
          return make_vector(0, (row <= 1) ? 0 : plan.parameter_value, 31);
        FIELD_PAN:
          return make_vector(plan.parameter_value, 0, 31);
        FIELD_EDGE: begin
          if (column == 0)
            return make_vector(63, 0, 31);
          if (column == COLUMNS - 1)
            return make_vector(-64, 0, 31);
          return make_vector(0, 0, 31);
        end
        FIELD_RANDOM:
          return 16'(h >> 4);
        FIELD_FOLD: begin
          vx = (column % 2) ? -plan.parameter_value : plan.parameter_value;
          vy = (row % 2) ? 1 : -1;
          return make_vector(vx, vy, 31);
        end
        FIELD_EXTREME: begin
          int vx_values [8] = '{-64, 63, -63, 0, 62, -1, 1, 40};
          int vy_values [8] = '{-8, 7, 5, -5, 4, -4, 0, 6};
          return make_vector(vx_values[(row + column) % 8], vy_values[(row * 3 + column / 2) % 8], 14 + int'(h % 5));
        end
        FIELD_EDGES: begin
          vx = (column < 4) ? -63 : ((column >= COLUMNS - 4) ? 63 : 0);
          vy = (row == 0) ? -8 : ((row == plan.rows - 1) ? 7 : 0);
          if (plan.rows == 1)
            vy = (column % 2) ? 7 : -8;
          return make_vector(vx, vy, 31);
        end
        FIELD_VERTICAL:
          return make_vector(0, plan.parameter_value, 31);
        FIELD_CASES:
          return make_vector(case_vx[(row > 0) ? 1 : 0][column], (row > 0) ? -4 : 0, 31);
        default:
          return make_vector(0, 0, 31);
      endcase
    endfunction

    function void push_vectors(int rows, int field, int pace, int parameter_value = 0);
      vector_plan_t plan;
      plan.frame = vector_frame;
      plan.rows = rows;
      plan.field = field;
      plan.pace = pace;
      plan.parameter_value = parameter_value;
      plan.late_row = -1;
      plan.late_cycles = 0;
      vector_queue.push_back(plan);
      vector_frame++;
    endfunction

    function bit [31:0] table_value(int kind, int index);
      bit [31:0] value;
      case (kind)
        TABLE_MAIN: value = table_main[index];
        TABLE_RELOAD: value = table_reload[index];
        TABLE_EQUAL: begin
          // Weights 0 and 1 alternate, and 0 counts as 1, so every pixel ties
          value[7:0] = index[7:0];
          for (int s = 0; s < SLICES; s++)
            value[8 + 3 * s +: 3] = 3'((index + s) % 2);
        end
        TABLE_CASES: begin
          // Bit 7 of the gray level selects weight 7 in every subfield, else weight 1
          value[7:0] = index[7:0];
          for (int s = 0; s < SLICES; s++)
            value[8 + 3 * s +: 3] = index[7] ? 3'd7 : 3'd1;
        end
        default: value = random_word();
      endcase
      return value;
    endfunction

    // Column of a pixel's destination in a frame of the case field, with the rows
    // alike and the offset at 32, as the projection rule gives it
    function int case_destination(int x, int row);
      int i, c, left, right, right_weight, vx256;
      i = x % 8;
      c = x / 8;
      if (i < 4) begin
        left = c - 1;
        right = c;
        right_weight = 2 * i + 9;
      end
      else begin
        left = c;
        right = c + 1;
        right_weight = 2 * i - 7;
      end
      left = clip(left, 0, COLUMNS - 1);
      right = clip(right, 0, COLUMNS - 1);
      vx256 = 16 * ((16 - right_weight) * case_vx[row][left] + right_weight * case_vx[row][right]);
      return x + round_shift(vx256 * 32);
    endfunction
  endclass

endpackage

module rubicon_sfp_tb;
  import sfp_reference::*;
  import sfp_bench::*;

  localparam int LANES = 6;
  localparam real CTL_PERIOD = 50.0;
  localparam real CORE_RESET_MIN = 200.0;
  localparam real CTL_RESET_MIN = 100.0;
  localparam int LINE_CYCLE_LIMIT = 720;
  localparam int LATENCY_LIMIT = 2912;
  localparam int SWEEP_CYCLES = 480;
  localparam int CORE_ACCESS_LIMIT = 16;
  localparam int DRAIN_GAP = 80;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_WAIT_VALID = 2;
  localparam int SINK_STALLS = 3;
  localparam int SINK_LINE_STALLS = 4;
  localparam int SINK_HOLD = 5;
  localparam int SINK_KEEP = 6;
  localparam int OUTPUT_CAPACITY = 17;
  localparam int CASE_SLICE = 6;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 12.66;
  real ctl_phase = 0.0;

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic pix_valid = 0;
  logic pix_ready;
  logic [7:0] pix_gray = 0;
  logic pix_line_start = 0;
  logic pix_frame_start = 0;
  logic vec_valid = 0;
  logic vec_ready;
  logic [15:0] vec_data = 0;
  logic vec_frame_start = 0;
  logic sfo_valid;
  logic sfo_ready = 0;
  logic [63:0] sfo_data;
  logic sfo_frame_start;
  logic ctl_clk = 0;
  logic ctl_rst_n = 1;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  logic [3:0] scan_out;

  rubicon_sfp dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_gray        (pix_gray),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .vec_valid       (vec_valid),
    .vec_ready       (vec_ready),
    .vec_data        (vec_data),
    .vec_frame_start (vec_frame_start),
    .sfo_valid       (sfo_valid),
    .sfo_ready       (sfo_ready),
    .sfo_data        (sfo_data),
    .sfo_frame_start (sfo_frame_start),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  sfp_model model;
  sfp_stimulus stim;
  bit [31:0] table_main [256];
  bit [31:0] table_reload [256];

  // Failure handling


  function automatic int total_errors();
    return ((stim == null) ? 0 : stim.errors) + ((model == null) ? 0 : model.errors);
  endfunction

  bit stop_requested = 0;

  task automatic finish_run();
    int errors;
    errors = total_errors();
    $display("%s: %0d words in %0d lines of %0d frames checked, %0d pixels, %0d discarded, %0d vectors discarded, %0d cycles",
             test_name, model.words_checked, model.lines_checked, model.frames_checked, model.pixels_recorded,
             model.pixels_discarded, model.vectors_discarded, cycle);
    if (model.commits_taken_at_once + model.commits_taken_later > 0)
      $display("%s: commits inside the lead taken by their frame %0d times, by the next frame %0d times", test_name,
               model.commits_taken_at_once, model.commits_taken_later);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%s: %0d errors, %0d of them in the bench stimulus", test_name, errors, model.bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop early so that the first error stays near the end of the log
  always @(posedge core_clk)
    if (total_errors() >= 20 && !stop_requested) begin
      $display("%s: stopping after 20 errors", test_name);
      stop_requested = 1;
    end

  initial begin
    wait (stop_requested);
    finish_run();
  end

  // Clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    $timeformat(-9, 2, " ns", 0);
    stim = new(seed);
    ctl_phase = 1.0 + real'(stim.mix(seed, 7, 11) % 4800) / 100.0;
    model = new(LANES);
    model.core_period_ns = core_period;
    void'($value$plusargs("verbose=%d", model.verbose));
    $readmemh("tests/cases/code_table.hex", table_main);
    $readmemh("tests/cases/code_table_reload.hex", table_reload);
    stim.table_main = table_main;
    stim.table_reload = table_reload;
    $display("%s: seed %0d, core_clk %0.3f ns, ctl_clk %0.1f ns with phase %0.2f ns", test_name, seed, core_period, CTL_PERIOD, ctl_phase);
    fork
      begin
        #0.5;
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(ctl_phase);
        forever begin
          ctl_clk = ~ctl_clk;
          #(CTL_PERIOD / 2.0);
        end
      end
    join_none
  end

  longint cycle = 0;
  realtime last_core_edge = 0.0;
  realtime last_ctl_edge = 0.0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    last_core_edge = $realtime;
  end

  always @(posedge ctl_clk)
    last_ctl_edge = $realtime;

  // Rising ctl_clk edges in (from, to]
  function automatic int ctl_edges_between(realtime from, realtime to);
    longint first, last;
    first = longint'($floor((from - ctl_phase) / CTL_PERIOD));
    last = longint'($floor((to - ctl_phase + 0.001) / CTL_PERIOD));
    return int'(last - first);
  endfunction

  // Resets

  realtime core_reset_time = -1.0e30;
  realtime core_release_time = -1.0e30;
  longint core_release_cycle = 0;
  realtime ctl_reset_time = -1.0e30;
  realtime ctl_release_time = -1.0e30;
  int core_resets = 0;
  int ctl_resets = 0;

  // Judge the outputs of a domain only once its reset has been asserted. A gate-level
  // run from a random start can move them before that, even at time 0.
  bit core_reset_seen = 0;
  bit ctl_reset_seen = 0;

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    core_resets++;
    core_reset_seen = 1;
    model.core_reset($realtime);
    if (!ctl_rst_n)
      model.clear_frame_counts();
    #0.5;
    if (pix_ready !== 1'b0 || vec_ready !== 1'b0 || sfo_valid !== 1'b0)
      stim.fail($sformatf("core reset: pix_ready %b vec_ready %b sfo_valid %b, expected low at once", pix_ready, vec_ready, sfo_valid));
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    core_release_cycle = cycle;
    model.core_release($realtime);
  end

  bit master_abort = 0;

  always @(negedge ctl_rst_n) begin
    ctl_reset_time = $realtime;
    ctl_resets++;
    ctl_reset_seen = 1;
    reg_req = 0;
    master_abort = 1;
    model.ctl_reset($realtime);
    if (!core_rst_n)
      model.clear_frame_counts();
    #0.5;
    if (reg_ack !== 1'b0)
      stim.fail("control reset: reg_ack not low at once");
  end

  always @(posedge ctl_rst_n)
    ctl_release_time = $realtime;

  // Outputs move only at their clock edges or at a reset
  always @(pix_ready or vec_ready or sfo_valid or sfo_frame_start or sfo_data)
    if (core_reset_seen && $realtime != last_core_edge && $realtime != core_reset_time)
      stim.fail("core-domain output changed between core_clk edges");

  always @(reg_ack or reg_rdata)
    if (ctl_reset_seen && $realtime != last_ctl_edge && $realtime != ctl_reset_time)
      stim.fail("reg_ack or reg_rdata changed between ctl_clk edges");

  // Core-side monitor

  bit pace_check = 0;
  bit latency_check = 0;
  int max_line_cycles = 0;
  int line_spans = 0;
  longint last_activity = 0;
  longint line_start_cycle [$];
  longint line_end_cycle [$];
  int monitor_frame = -1;
  longint last_vector_cycle = -10;
  longint gap_until = -1;
  bit previous_stalled = 0;
  logic [63:0] previous_data;
  logic previous_frame_start;
  int output_words = 0;
  longint last_word_cycle = 0;
  int case_frame = -1;
  longint case_accept [int];
  bit [63:0] case_output [int];
  int lines_sent [int];
  longint start_offer_cycle = -1;
  longint taken_offer_cycle = -1;
  int start_wait = 0;
  int start_wait_max = 0;
  bit start_wait_check = 0;

  // Measure the wait of a frame start from the cycle in which the rules let it be taken,
  // which is after the bank sweep and, for a frame that opens, after its row 0
  function automatic void check_start_wait(longint row0_cycle);
    longint ready;
    ready = start_offer_cycle;
    if (core_release_cycle + SWEEP_CYCLES > ready)
      ready = core_release_cycle + SWEEP_CYCLES;
    if (row0_cycle > ready)
      ready = row0_cycle;
    start_wait = int'(cycle - ready);
    if (start_wait_check && start_wait > start_wait_max)
      start_wait_max = start_wait;
    if (start_wait_check && start_wait > LINE_CYCLE_LIMIT)
      stim.fail($sformatf("frame start taken %0d cycles after it could be, more than a line time", start_wait));
    taken_offer_cycle = start_offer_cycle;
    start_offer_cycle = -1;
  endfunction

  // Cycle in which the latest frame start reached the pins. A start taken in that
  // same cycle has already cleared start_offer_cycle, so its own record is used.
  function automatic longint latest_start_offer();
    return (start_offer_cycle >= 0) ? start_offer_cycle : taken_offer_cycle;
  endfunction

  bit reset_at_last_edge = 0;

  always @(posedge core_clk) begin
    reset_at_last_edge <= !core_rst_n;
    if (!core_rst_n) begin
      if (reset_at_last_edge && (pix_ready !== 1'b0 || vec_ready !== 1'b0 || sfo_valid !== 1'b0))
        stim.fail($sformatf("pix_ready %b vec_ready %b sfo_valid %b during core reset", pix_ready, vec_ready, sfo_valid));
      previous_stalled = 0;
      gap_until = -1;
    end
    else if (core_reset_seen) begin
      if (pix_ready === 1'b1 && cycle - core_release_cycle < SWEEP_CYCLES)
        stim.fail($sformatf("pix_ready high %0d cycles after core reset release, before the bank sweep", cycle - core_release_cycle));

      // Frame start at the pins
      if (pix_valid && pix_frame_start) begin
        if (start_offer_cycle < 0)
          start_offer_cycle = cycle;
        if (pix_ready !== 1'b1)
          model.frame_start_offered($realtime);
      end

      // Pixel transfer
      if (pix_ready === 1'b1 && cycle <= gap_until)
        stim.fail($sformatf("pix_ready high %0d cycles after the last pixel of a line", DRAIN_GAP - (gap_until - cycle)));
      if (pix_valid && pix_ready === 1'b1) begin
        int x, y;
        last_activity = cycle;
        y = model.pixel(pix_gray, pix_line_start, pix_frame_start, $realtime, cycle, x);
        if (pix_frame_start)
          check_start_wait((y == 0) ? model.current_row0_cycle() : -1);
        if (y >= 0) begin
          if (model.current_frame_number() != monitor_frame) begin
            monitor_frame = model.current_frame_number();
            line_start_cycle.delete();
            line_end_cycle.delete();
          end
          if (monitor_frame == case_frame)
            case_accept[y * 1024 + x] = cycle;

          // Every drain of line y - 4 is issued before line y starts, so at most the
          // output capacity, and the few drains that can issue while a pixel waits in
          // the input stage, are still to come out. Pixel 3 is used, because the input
          // register and the skid take the first three pixels of the line that ends a
          // short line before that line can start.
          if (x == 3) begin
            int behind;
            behind = model.words_behind(y - 3);
            if (behind > OUTPUT_CAPACITY + 3)
              stim.fail($sformatf("source line %0d took pixel 3 with %0d words of lines 0 to %0d not yet sent", y, behind, y - 4));
          end
          if (x == 0) begin
            line_start_cycle.push_back(cycle);
            if (y > 0 && line_start_cycle.size() == y + 1) begin
              int span;
              span = int'(cycle - line_start_cycle[y - 1]);
              if (pace_check) begin
                line_spans++;
                if (span > max_line_cycles)
                  max_line_cycles = span;
                if (span > LINE_CYCLE_LIMIT)
                  stim.fail($sformatf("source line %0d started %0d cycles after line %0d", y, span, y - 1));
              end
            end
          end
          if (x == 620)
            line_stall_until = cycle + sink_stall_length;
          if (x == PIXELS - 1) begin
            line_end_cycle.push_back(cycle);
            gap_until = cycle + DRAIN_GAP;
          end
        end
      end

      // Vector transfer
      if (vec_valid && vec_ready === 1'b1) begin
        last_activity = cycle;
        if (cycle == last_vector_cycle + 1)
          stim.fail("vectors accepted in consecutive cycles");
        last_vector_cycle = cycle;
        model.vector(vec_data, vec_frame_start, $realtime, cycle);
      end

      // Output transfer and hold
      if (previous_stalled && (sfo_valid !== 1'b1 || sfo_data !== previous_data || sfo_frame_start !== previous_frame_start))
        stim.fail($sformatf("output word changed or withdrawn before it was taken (valid %b data %016h, was %016h)", sfo_valid, sfo_data, previous_data));
      if (sfo_valid === 1'b1 && sfo_ready) begin
        last_activity = cycle;
        output_words++;
        void'(model.output_word(sfo_data, sfo_frame_start, $realtime, cycle, latency_check, LATENCY_LIMIT));
        if (model.last_word == WORDS - 1)
          lines_sent[model.last_frame] = model.last_line + 1;

        // With the source always valid and the sink always ready, a line drains in one go
        if (pace_check && model.last_word > 0 && cycle != last_word_cycle + 1)
          stim.fail($sformatf("word %0d of output line %0d came %0d cycles after the word before it", model.last_word,
                              model.last_line, cycle - last_word_cycle));
        last_word_cycle = cycle;
        if (model.last_frame == case_frame)
          case_output[model.last_line * WORDS + model.last_word] = sfo_data;
      end
      previous_stalled = (sfo_valid === 1'b1) && !sfo_ready;
      previous_data = sfo_data;
      previous_frame_start = sfo_frame_start;
    end
  end

  // Register port monitor

  realtime request_rise_time = 0.0;
  realtime request_fall_time = 0.0;
  bit request_write = 0;
  bit [7:0] request_addr = 0;
  bit [31:0] ack_rdata = 0;
  bit ack_is_read = 0;
  int ack_kind = 0;
  int accesses_checked = 0;
  int core_access_max_cycles = 0;

  always @(posedge reg_req) begin
    request_rise_time = $realtime;
    request_write = reg_write;
    request_addr = reg_addr;
    model.reg_request(reg_write, reg_addr, reg_wdata, $realtime);
  end

  always @(negedge reg_req)
    request_fall_time = $realtime;

  // Skip a rise in the instant of a control reset that lands on a ctl_clk edge. The edge can load reg_ack
  // before the reset reaches it through the synchronizer, and the check 0.5 ns after the reset still applies.
  always @(posedge reg_ack) if (ctl_reset_seen && !($realtime == ctl_reset_time && $realtime == last_ctl_edge)) begin
    realtime now;
    bit [31:0] expected, dont_care;
    int cycles;
    now = $realtime;
    last_activity = cycle;
    if (!ctl_rst_n)
      stim.fail("reg_ack rose during control reset");
    if (!reg_req)
      stim.fail("reg_ack rose with reg_req low");
    ack_kind = model.reg_complete(now, expected, dont_care);
    cycles = ctl_edges_between(request_rise_time, now);
    if (cycles < 2)
      stim.fail($sformatf("reg_ack rose %0d ctl_clk cycles after reg_req", cycles));
    if (ack_kind == 0 && cycles > 3)
      stim.fail($sformatf("control register 0x%02h acknowledged after %0d ctl_clk cycles", request_addr, cycles));
    if (ack_kind == 1) begin
      int core_cycles;
      // An acknowledge already in its synchronizer when the core reset is asserted can
      // still arrive in the next two ctl_clk cycles, so only later ones fail.
      if (!core_rst_n && ctl_edges_between(core_reset_time, now) > 2)
        stim.fail($sformatf("core register 0x%02h acknowledged during core reset, %0d ctl_clk edges after it was asserted",
                            request_addr, ctl_edges_between(core_reset_time, now)));
      core_cycles = (core_release_time > request_rise_time) ? ctl_edges_between(core_release_time, now) : cycles;
      if (core_cycles > core_access_max_cycles)
        core_access_max_cycles = core_cycles;
      if (core_cycles > CORE_ACCESS_LIMIT)
        stim.fail($sformatf("core register 0x%02h acknowledged after %0d ctl_clk cycles", request_addr, core_cycles));
    end
    ack_is_read = !request_write;
    #1;
    ack_rdata = reg_rdata;
    accesses_checked++;
    if (!request_write && ((reg_rdata ^ expected) & ~dont_care) != 0)
      stim.fail($sformatf("read of 0x%02h returned %08h, expected %08h (don't care %08h)", request_addr, reg_rdata, expected, dont_care));
    if (!request_write && request_addr == ADDR_COMMIT)
      model.commit_read(reg_rdata[0], request_rise_time, now);
  end

  always @(negedge reg_ack)
    if (ctl_reset_seen && ctl_rst_n && $realtime != ctl_reset_time) begin
      int cycles;
      if (reg_req)
        stim.fail("reg_ack fell while reg_req was high");
      cycles = ctl_edges_between(request_fall_time, $realtime);
      if (cycles < 1 || cycles > CORE_ACCESS_LIMIT)
        stim.fail($sformatf("reg_ack fell %0d ctl_clk cycles after reg_req", cycles));
    end

  bit ctl_reset_at_last_edge = 0;

  always @(posedge ctl_clk) begin
    ctl_reset_at_last_edge <= !ctl_rst_n;
    if (ctl_reset_seen) begin
      if (!ctl_rst_n && ctl_reset_at_last_edge && reg_ack !== 1'b0)
        stim.fail("reg_ack high during control reset");
      if (reg_ack === 1'b1 && ack_is_read && $realtime > request_rise_time + CTL_PERIOD && reg_rdata !== ack_rdata && reg_req)
        stim.fail("reg_rdata changed while reg_ack was high");
    end
  end

  // Register master

  int table_guard_index = -1;
  realtime frame_start_hold_until = 0.0;
  int commit_lead = COMMIT_LEAD_CTL;

  // One process drives the port, so that forked callers queue behind each other
  initial begin
    access_t access;
    int waited;
    forever begin
      while (stim.access_queue.size() == 0)
        @(posedge ctl_clk);
      access = stim.access_queue.pop_front();
      stim.access_done = 0;
      stim.access_rdata = 0;
      while (!ctl_reset_seen || !ctl_rst_n || reg_ack !== 1'b0)
        @(posedge ctl_clk);
      #2;
      master_abort = 0;
      // Keep the source off an entry whose value changes, where either value is allowed
      if (access.write && access.addr == ADDR_TABLE_DATA && access.data != model.table_entry[model.ctl_index]) begin
        table_guard_index = model.ctl_index;
        #30;
      end
      // A negative lead releases the frame start with the request, so that the
      // acknowledge can fall between the frame's opening and its first pixel
      if (access.write && access.addr == ADDR_COMMIT && access.data[0] && !model.commit_pending)
        frame_start_hold_until = (commit_lead < 0) ? $realtime : 1.0e30;
      reg_write = access.write;
      reg_addr = access.addr;
      reg_wdata = access.data;
      reg_req = 1;
      waited = 0;
      while (reg_ack !== 1'b1 && !master_abort) begin
        @(posedge ctl_clk or posedge master_abort or posedge reg_ack);
        if (reg_ack !== 1'b1 && !master_abort && $realtime == last_ctl_edge)
          waited++;
        if (waited > 400 && !stop_requested) begin
          stim.fail($sformatf("register access to 0x%02h not acknowledged after 400 ctl_clk cycles", access.addr));
          stop_requested = 1;
        end
      end
      table_guard_index = -1;
      if (master_abort) begin
        if (frame_start_hold_until > 1.0e29)
          frame_start_hold_until = $realtime + COMMIT_LEAD_CTL * CTL_PERIOD + 2.0;
      end
      else begin
        if (access.write && access.addr == ADDR_COMMIT && access.data[0] && commit_lead >= 0)
          frame_start_hold_until = $realtime + commit_lead * CTL_PERIOD + 2.0;
        #1;
        stim.access_rdata = reg_rdata;
        @(posedge ctl_clk);
        #2;
        if (!master_abort) begin
          reg_req = 0;
          while (reg_ack !== 1'b0 && !master_abort)
            @(posedge ctl_clk or posedge master_abort);
          stim.access_done = !master_abort;
        end
      end
      stim.accesses_finished++;
      stim.results[stim.accesses_finished] = stim.access_rdata;
      stim.completed[stim.accesses_finished] = stim.access_done;
    end
  end

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] data, output bit [31:0] rdata,
                            output bit done);
    int ticket;
    ticket = stim.submit(write, addr, data);
    while (stim.accesses_finished < ticket)
      @(posedge ctl_clk);
    rdata = stim.results[ticket];
    done = stim.completed[ticket];
  endtask

  task automatic reg_write_task(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit done;
    reg_access(1, addr, data, rdata, done);
  endtask

  task automatic reg_read_task(bit [7:0] addr, output bit [31:0] rdata);
    bit done;
    reg_access(0, addr, 0, rdata, done);
  endtask

  // Read COMMIT once line 1 has begun when a frame started inside the commit lead, so
  // that the model learns which settings the frame took.
  initial begin
    bit [31:0] value;
    forever begin
      @(posedge ctl_clk);
      if (model.deciding && !model.undecided_by_reset && $realtime > model.commit_clear_deadline) begin
        $display("%s: reading COMMIT to settle the settings of frame %0d", test_name, model.undecided.number);
        reg_read_task(ADDR_COMMIT, value);
      end
    end
  end

  // Code tables


  task automatic load_table(int kind);
    reg_write_task(ADDR_TABLE_INDEX, 0);
    for (int e = 0; e < 256; e++)
      reg_write_task(ADDR_TABLE_DATA, stim.table_value(kind, e));
  endtask

  // Settings

  task automatic configure(int lines, int threshold, int offsets [SLICES], bit enable);
    reg_write_task(ADDR_LINES, lines);
    reg_write_task(ADDR_THRESHOLD, threshold);
    for (int s = 0; s < SLICES; s++)
      reg_write_task(8'(ADDR_OFFSET0 + s), 32'(offsets[s]) & 32'h7f);
    reg_write_task(ADDR_CONTROL, 32'(enable));
    reg_write_task(ADDR_COMMIT, 1);
  endtask

  task automatic expect_status(bit [5:0] must_set, bit [5:0] must_clear);
    bit [31:0] value;
    reg_read_task(ADDR_STATUS, value);
    if ((value[5:0] & must_set) != must_set || (value[5:0] & must_clear) != 0)
      stim.fail($sformatf("STATUS %03h, expected bits %02h set and %02h clear", value, must_set, must_clear));
    reg_write_task(ADDR_STATUS, 32'h3f);
  endtask

  // Pixel source

  line_plan_t source_line;
  bit source_has_line = 0;
  int source_x = 0;
  int source_idle = 0;

  function automatic void drive_pixel();
    bit [7:0] gray;
    gray = stim.image_gray(source_line.image, source_line.frame, source_x, source_line.y);
    if (table_guard_index >= 0 && int'(gray) == table_guard_index)
      gray = gray ^ 8'h01;
    pix_gray = gray;
    pix_line_start = source_line.line_start && source_x == 0;
    pix_frame_start = source_line.frame_start && source_x == 0;
  endfunction

  bit pixel_taken = 0;

  function automatic void source_sample();
    pixel_taken = source_has_line && pix_valid && pix_ready === 1'b1;
    if (pixel_taken) begin
      source_x++;
      if (source_x == source_line.length)
        source_has_line = 0;
      else if (source_line.valid_percent < 0)
        source_idle = source_x % (-source_line.valid_percent);
      else if (source_line.image == IMAGE_CASES && stim.case_idle.exists(source_line.y * 1024 + source_x))
        source_idle = stim.case_idle[source_line.y * 1024 + source_x];
    end
  endfunction

  function automatic void source_drive();
    if (!source_has_line && stim.line_queue.size() > 0) begin
      source_line = stim.line_queue.pop_front();
      source_has_line = 1;
      source_x = 0;
      source_idle = source_line.idle_before;
    end
    if (!source_has_line) begin
      pix_valid = 0;
      return;
    end
    if (source_idle > 0) begin
      source_idle--;
      pix_valid = 0;
      return;
    end
    if (source_line.frame_start && source_x == 0 && !pix_valid && $realtime < frame_start_hold_until) begin
      pix_valid = 0;
      return;
    end
    if (!pix_valid || pixel_taken)
      pix_valid = (source_line.valid_percent < 0) || stim.chance(source_line.valid_percent);
    drive_pixel();
  endfunction

  function automatic bit source_idle_now();
    return !source_has_line && stim.line_queue.size() == 0;
  endfunction

  // Vector source

  vector_plan_t vector_plan;
  bit vector_has_plan = 0;
  int vector_index = 0;
  int vector_gap = 0;
  int timed_spacing = 54;

  // A vector may go out once the source line it waits for has started, spread so that
  // the row completes about 400 cycles before the line that first needs it.
  function automatic bit loading_current_frame();
    return model.loading_current() && model.current_frame_number() == monitor_frame;
  endfunction

  function automatic bit vector_release(vector_plan_t plan, int index);
    int row, column, line;
    row = index / COLUMNS;
    column = index % COLUMNS;
    if (plan.late_row >= 0 && row == plan.late_row) begin
      line = 8 * (row - 1) + 3;
      return loading_current_frame() && line_end_cycle.size() > line && cycle >= line_end_cycle[line] + plan.late_cycles;
    end
    if (plan.pace != PACE_SLOW || row < 2)
      return 1;
    line = 8 * (row - 1) - 4;
    return loading_current_frame() && line_start_cycle.size() > line && cycle >= line_start_cycle[line] + 66 * column;
  endfunction

  bit vector_taken = 0;

  function automatic void vector_sample();
    vector_taken = vector_has_plan && vec_valid && vec_ready === 1'b1;
    if (vector_taken) begin
      vector_index++;
      vector_gap = (vector_plan.pace == PACE_RANDOM) ? stim.random_range(0, 14) : 0;

      // Draw a row time of 5 to 8 lines for the timed pace
      if (vector_plan.pace == PACE_TIMED) begin
        if (vector_index % COLUMNS == 0)
          timed_spacing = 9 * stim.random_range(5, 8);
        vector_gap = timed_spacing - 1;
      end
      if (vector_index == vector_plan.rows * COLUMNS)
        vector_has_plan = 0;
    end
  endfunction

  function automatic void vector_drive();
    if (!vector_has_plan && stim.vector_queue.size() > 0) begin
      vector_plan = stim.vector_queue.pop_front();
      vector_has_plan = 1;
      vector_index = 0;
      vector_gap = 0;
    end
    if (!vector_has_plan) begin
      vec_valid = 0;
      return;
    end
    if (vec_valid && !vector_taken)
      return;
    if (vector_gap > 0) begin
      vector_gap--;
      vec_valid = 0;
      return;
    end
    if (!vector_release(vector_plan, vector_index)) begin
      vec_valid = 0;
      return;
    end

    // Mark the wait that a late row forces on its line
    if (vector_index == vector_plan.late_row * COLUMNS && !vec_valid)
      model.status_event(STATUS_VECTOR_WAIT, $realtime, 1);
    vec_valid = 1;
    vec_data = stim.field_vector(vector_plan, vector_index / COLUMNS, vector_index % COLUMNS);
    vec_frame_start = (vector_index == 0);
  endfunction

  // Output sink

  int sink_mode = SINK_READY;
  int sink_percent = 50;
  int sink_stall = 0;
  int sink_stall_length = 0;
  longint line_stall_until = -1;
  longint sink_hold_until = -1;
  int keep_frame = -1;
  int keep_cycles = 0;

  function automatic void sink_drive();
    case (sink_mode)
      SINK_READY: sfo_ready = 1;
      SINK_RANDOM: sfo_ready = stim.chance(sink_percent);
      SINK_WAIT_VALID: sfo_ready = (sfo_valid === 1'b1) && !sfo_ready;
      SINK_LINE_STALLS: sfo_ready = cycle > line_stall_until;
      SINK_HOLD: sfo_ready = cycle > sink_hold_until;
      SINK_KEEP: begin
        // Take words until the frame's last OUTPUT_CAPACITY words are left, then hold them
        if (sink_hold_until < 0 && model.words_unsent(keep_frame) >= 0 &&
            model.words_unsent(keep_frame) <= OUTPUT_CAPACITY)
          sink_hold_until = cycle + keep_cycles;
        sfo_ready = sink_hold_until < 0 || cycle > sink_hold_until;
      end
      default: begin
        if (sink_stall > 0) begin
          sink_stall--;
          sfo_ready = 0;
        end
        else if (stim.random_word() % 2000 == 0) begin
          sink_stall = stim.random_range(200, 3000);
          sfo_ready = 0;
        end
        else
          sfo_ready = stim.chance(sink_percent);
      end
    endcase
  endfunction

  // Drive every core-side input 1 ns after the edge
  initial begin
    forever begin
      @(posedge core_clk);
      source_sample();
      vector_sample();
      #1;
      source_drive();
      vector_drive();
      sink_drive();
    end
  end

  // Watchdogs

  real watchdog_ns = 2.0e6;
  longint idle_limit = 40000;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    stim.fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    stop_requested = 1;
  end

  always @(posedge core_clk)
    if (cycle - last_activity > idle_limit && !stop_requested) begin
      stim.fail($sformatf("watchdog: no transfer for %0d cycles", idle_limit));
      stop_requested = 1;
    end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ctl_cycles(int count);
    repeat (count) @(posedge ctl_clk);
  endtask

  task automatic wait_source_idle();
    while (!source_idle_now())
      repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_frame_line(int frame, int line);
    while (model.current_frame_number() < frame ||
           (model.current_frame_number() == frame && model.current_source_line() >= 0 && model.current_source_line() < line))
      repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_frame_pixel(int frame, int line, int x);
    while (!(model.current_frame_number() == frame && model.current_position() >= line * 1024 + x))
      @(posedge core_clk);
  endtask

  task automatic wait_frame_closed(int frame);
    while (!(model.current_frame_number() > frame || (model.current_frame_number() == frame && model.current_closed())))
      @(posedge core_clk);
  endtask

  task automatic wait_source_at(int line, int x);
    while (model.current_position() < line * 1024 + x)
      @(posedge core_clk);
  endtask

  task automatic wait_drained(int limit = 100000);
    int waited;
    waited = 0;
    while (model.lines_outstanding() > 0) begin
      repeat (8) @(posedge core_clk);
      waited += 8;
      if (waited > limit) begin
        stim.fail($sformatf("%0d output lines still outstanding after %0d cycles", model.lines_outstanding(), limit));
        stop_requested = 1;
        return;
      end
    end
  endtask

  task automatic wait_frame_done();
    wait_source_idle();
    wait_cycles(4);
    wait_drained();
  endtask

  task automatic power_up(real core_length = 400.0, real ctl_length = 300.0);
    #3;
    core_rst_n = 0;
    ctl_rst_n = 0;
    #(ctl_length);
    ctl_rst_n = 1;
    #(core_length - ctl_length);
    core_rst_n = 1;
    wait_ctl_cycles(4);
  endtask

  task automatic pulse_core_reset(real length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic pulse_ctl_reset(real length);
    ctl_rst_n = 0;
    #(length);
    ctl_rst_n = 1;
  endtask

  function automatic void offsets_set(output int offsets [SLICES], input int a, b, c, d, e, f, g, h);
    offsets = '{a, b, c, d, e, f, g, h};
  endfunction

  task automatic require_checked(int frames);
    if (model.frames_checked < frames)
      stim.fail($sformatf("only %0d frames checked, expected at least %0d", model.frames_checked, frames));
  endtask

  // Runs

  task automatic run_workload();
    int offsets [SLICES];
    watchdog_ns = 1.0e7;
    power_up();
    load_table(TABLE_MAIN);
    offsets_set(offsets, -32, -24, -16, -8, 8, 16, 24, 32);
    configure(480, 4, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);
    pace_check = 1;
    latency_check = 1;
    stim.push_vectors(60, FIELD_WORKLOAD, PACE_RANDOM);
    stim.push_frame(IMAGE_TEXTURE, 480, 100, 0);
    for (int y = 0; y < 480; y += 120) begin
      wait_frame_line(0, y);
      $display("workload: source line %0d at cycle %0d, %0d words checked", y, cycle, model.words_checked);
    end
    wait_frame_done();
    expect_status(6'h00, 6'h0f);
    require_checked(1);
    if (line_spans < 479)
      stim.fail($sformatf("only %0d line spans measured", line_spans));
    $display("FIGURE line_cycles %0d", max_line_cycles);
    $display("FIGURE line_latency_cycles %0d", model.max_latency);
  endtask

  task automatic run_backpressure();
    int offsets [SLICES];
    watchdog_ns = 2.5e6;
    power_up();
    load_table(TABLE_MAIN);
    offsets_set(offsets, -20, 32, -32, 12, 28, -9, 5, 17);
    configure(16, 2, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);

    // Random sfo_ready every cycle
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_RANDOM);
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 0);
    $display("backpressure: sfo_ready random at 50%%");
    wait_frame_done();

    // Long stalls that push drains into the next lines
    sink_mode = SINK_STALLS;
    sink_percent = 90;
    stim.push_vectors(2, FIELD_FOLD, PACE_RANDOM, 9);
    stim.push_frame(IMAGE_RANDOM, 16, 85, 100);
    $display("backpressure: long stalls");
    fork
      begin
        for (int k = 0; k < 5; k++) begin
          wait_cycles(stim.random_range(800, 3000));
          sink_stall = stim.random_range(700, 2000);
        end
      end
    join_none
    wait_frame_done();

    // Sink that waits for sfo_valid, then a slow sink, in 8-line frames
    configure(8, 2, offsets, 1);
    sink_mode = SINK_WAIT_VALID;
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 200);
    $display("backpressure: sfo_ready raised only after sfo_valid");
    wait_frame_done();
    sink_mode = SINK_RANDOM;
    sink_percent = 8;
    stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    $display("backpressure: sfo_ready at 8%%");
    wait_frame_done();
    sink_mode = SINK_READY;
    run_disabled_behind_hold(offsets);
    expect_status(6'h00, 6'h0f);
    require_checked(6);
  endtask

  // A disabled frame sends nothing, so words of the frame before that the sink holds
  // back must not slow it down. The sink takes the enabled frame down to its last 17
  // words, which fill the output capacity, and holds them for nine line times while the
  // disabled frame runs with the source always valid and its row in.
  task automatic run_disabled_behind_hold(int offsets [SLICES]);
    int target;
    longint span;
    target = model.frame_count;
    keep_frame = target;
    keep_cycles = 9 * LINE_CYCLE_LIMIT;
    sink_hold_until = -1;
    sink_mode = SINK_KEEP;
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    wait_frame_line(target, 2);
    configure(8, 2, offsets, 0);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    $display("backpressure: disabled frame while the sink holds the last %0d words of the frame before", OUTPUT_CAPACITY);
    wait_frame_closed(target + 1);

    // Check the pace of the disabled frame before the next frame clears the line starts
    if (sink_hold_until < 0 || line_start_cycle.size() != 8)
      stim.fail($sformatf("backpressure: disabled frame not reached under a held sink (%0d line starts)", line_start_cycle.size()));
    else begin
      int slow;
      slow = 0;
      for (int y = 1; y < 8; y++) begin
        span = line_start_cycle[y] - line_start_cycle[y - 1];
        if (span > LINE_CYCLE_LIMIT) begin
          slow++;
          stim.fail($sformatf("backpressure: line %0d of the disabled frame started %0d cycles after line %0d while the sink held words of the frame before",
                              y, span, y - 1));
        end
      end
      if (slow == 0 && line_start_cycle[7] > sink_hold_until)
        stim.fail("backpressure: sink released before the last line of the disabled frame");
      $display("backpressure: disabled frame ran at %0d cycles a line, sink held until cycle %0d",
               int'((line_start_cycle[7] - line_start_cycle[0]) / 7), sink_hold_until);
    end
    wait_frame_done();
    sink_mode = SINK_READY;
    configure(8, 2, offsets, 1);
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();
  endtask

  task automatic run_holes();
    int offsets [SLICES];
    watchdog_ns = 2.0e6;
    power_up();
    load_table(TABLE_MAIN);
    model.status_allow(STATUS_VECTOR_WAIT);

    // Vertical ramp under a static block row
    offsets_set(offsets, 28, 24, 20, 32, -28, -20, 12, 28);
    configure(24, 0, offsets, 1);
    stim.push_vectors(3, FIELD_RAMP, PACE_FAST, 4);
    stim.push_frame(IMAGE_RANDOM, 24, 100, 0);
    $display("holes: vertical ramp under a static row");
    wait_frame_done();

    // Large shift at the line start
    offsets_set(offsets, 32, 32, 31, 32, 16, -32, 32, 24);
    configure(8, 0, offsets, 1);
    stim.push_vectors(1, FIELD_EDGE, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 100);
    $display("holes: shift of 32 at the line start");
    wait_frame_done();

    // Fast pan on a white image
    offsets_set(offsets, 32, 32, 32, 32, 32, 32, 32, 32);
    configure(8, 0, offsets, 1);
    stim.push_vectors(1, FIELD_PAN, PACE_FAST, 62);
    stim.push_frame(IMAGE_WHITE, 8, 100, 100);
    $display("holes: pan of +62 at offset +32 on white");
    wait_frame_done();

    // Pan with negative offsets, holes at the right end
    offsets_set(offsets, -32, -32, -32, -32, -32, -32, -32, -32);
    configure(8, 0, offsets, 1);
    stim.push_vectors(1, FIELD_PAN, PACE_FAST, 62);
    stim.push_frame(IMAGE_STRIPES, 8, 100, 100);
    $display("holes: pan of +62 at offset -32");
    wait_frame_done();

    // Whole empty lines at the top and bottom of the frame
    offsets_set(offsets, 32, -32, 32, -32, 16, -16, 32, -32);
    configure(16, 0, offsets, 1);
    stim.push_vectors(2, FIELD_VERTICAL, PACE_FAST, 4);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 100);
    $display("holes: whole lines empty at the top and bottom");
    wait_frame_done();
    expect_status(6'h00, 6'h0f);
    require_checked(5);
  endtask

  task automatic run_vectors();
    int offsets [SLICES];
    watchdog_ns = 2.5e6;
    power_up();
    load_table(TABLE_MAIN);
    offsets_set(offsets, -32, -24, -16, -8, 8, 16, 24, 32);
    configure(24, 3, offsets, 1);

    // Slowest legal pace
    pace_check = 1;
    latency_check = 1;
    stim.push_vectors(3, FIELD_WORKLOAD, PACE_SLOW);
    stim.push_frame(IMAGE_TEXTURE, 24, 100, 0);
    $display("vectors: rows at the slowest legal pace");
    wait_frame_done();
    pace_check = 0;
    latency_check = 0;
    expect_status(6'h00, 6'h2f);
    if (line_spans < 23)
      stim.fail("vectors: line spans of the paced frame not measured");

    // Late row in a 16-line frame
    reg_write_task(ADDR_LINES, 16);
    reg_write_task(ADDR_COMMIT, 1);
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.vector_queue[stim.vector_queue.size() - 1].late_row = 1;
    stim.vector_queue[stim.vector_queue.size() - 1].late_cycles = 600;
    stim.push_frame(IMAGE_RANDOM, 16, 100, 100);
    $display("vectors: row 1 late");
    wait_frame_done();
    model.status_event(STATUS_VECTOR_WAIT, $realtime - 1.0e5, 1);
    expect_status(6'h20, 6'h0f);

    // Field values beyond the clip, offsets beyond the clip
    reg_write_task(8'(ADDR_OFFSET0 + 0), 32'h3f);
    reg_write_task(8'(ADDR_OFFSET0 + 1), 32'h40);
    reg_write_task(8'(ADDR_OFFSET0 + 2), 32'h21);
    reg_write_task(8'(ADDR_OFFSET0 + 3), 32'h5f);
    reg_write_task(8'(ADDR_OFFSET0 + 4), 32'h20);
    reg_write_task(8'(ADDR_OFFSET0 + 5), 32'h60);
    reg_write_task(8'(ADDR_OFFSET0 + 6), 32'h01);
    reg_write_task(8'(ADDR_OFFSET0 + 7), 32'h7f);
    reg_write_task(ADDR_THRESHOLD, 16);
    reg_write_task(ADDR_COMMIT, 1);
    stim.push_vectors(2, FIELD_EXTREME, PACE_RANDOM);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 100);
    $display("vectors: field values -64, -8, +7, +5 and offsets beyond 32");
    wait_frame_done();

    // Lines register below the clip gives an 8-line frame with one row
    reg_write_task(ADDR_LINES, 3);
    reg_write_task(ADDR_THRESHOLD, 0);
    reg_write_task(ADDR_COMMIT, 1);
    stim.push_vectors(1, FIELD_EXTREME, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 100);
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 100);
    $display("vectors: LINES 3 used as 8");
    wait_frame_done();
    model.status_allow(STATUS_VECTOR_WAIT);
    expect_status(6'h00, 6'h0f);
    require_checked(5);
  endtask

  // Queue another 8-line frame before the source runs dry, so that pixels keep
  // following the table index for as long as a reload lasts
  function automatic void keep_following();
    if (stim.line_queue.size() < 4) begin
      stim.push_vectors(1, FIELD_WORKLOAD, PACE_RANDOM);
      stim.push_frame(IMAGE_FOLLOW, 8, 100, 0);
    end
  endfunction

  task automatic run_table_reload();
    int offsets [SLICES];
    bit [31:0] value;
    watchdog_ns = 2.0e6;
    power_up();
    load_table(TABLE_MAIN);
    offsets_set(offsets, 3, -7, 11, -15, 19, -23, 27, -31);
    configure(8, 1, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);
    pace_check = 1;
    latency_check = 1;
    keep_following();

    // Reload during traffic, the source following the entry being written
    wait_source_at(1, 0);
    $display("table_reload: reloading 256 entries at cycle %0d", cycle);
    reg_write_task(ADDR_TABLE_INDEX, 0);
    for (int e = 0; e < 256; e++) begin
      keep_following();
      stim.follow_index = e;
      reg_write_task(ADDR_TABLE_DATA, stim.table_value(TABLE_RELOAD, e));
    end
    $display("table_reload: reload done at cycle %0d, reading entries back", cycle);
    reg_write_task(ADDR_TABLE_INDEX, 250);
    for (int e = 0; e < 12; e++)
      reg_read_task(ADDR_TABLE_DATA, value);
    reg_read_task(ADDR_TABLE_INDEX, value);
    if (value != 6)
      stim.fail($sformatf("TABLE_INDEX %0d after 12 reads from 250", value));

    // Back to the first table, this time downwards through the index
    for (int e = 255; e >= 0; e -= 1) begin
      keep_following();
      stim.follow_index = e;
      reg_write_task(ADDR_TABLE_INDEX, e);
      reg_write_task(ADDR_TABLE_DATA, stim.table_value(TABLE_MAIN, e));
    end
    $display("table_reload: second reload done at cycle %0d", cycle);

    // Rewrite entries with their own values while the source sends them, so that lookups
    // meet writes of the same entry in the same cycle and the result is defined
    reg_write_task(ADDR_TABLE_INDEX, 0);
    for (int e = 0; e < 256; e++) begin
      keep_following();
      stim.follow_index = e;
      reg_write_task(ADDR_TABLE_DATA, table_main[e]);
    end
    $display("table_reload: rewrite in place done at cycle %0d", cycle);
    wait_frame_done();
    pace_check = 0;
    latency_check = 0;
    expect_status(6'h00, 6'h0f);
    require_checked(3);
  endtask

  task automatic run_ctl_reset();
    int offsets [SLICES];
    bit [31:0] value, entry;
    bit done;
    watchdog_ns = 1.5e6;
    power_up();

    // Reset values, field widths and unlisted addresses
    $display("ctl_reset: register reset values and fields");
    for (int a = 0; a < 8; a++)
      reg_read_task(8'(a), value);
    for (int s = 0; s < SLICES; s++)
      reg_read_task(8'(ADDR_OFFSET0 + s), value);
    reg_read_task(8'h08, value);
    reg_read_task(8'h0f, value);
    reg_read_task(8'h18, value);
    reg_read_task(8'hff, value);
    reg_write_task(ADDR_CONTROL, 32'hffff_fffe);
    reg_write_task(ADDR_LINES, 32'hffff_ffff);
    reg_write_task(ADDR_THRESHOLD, 32'hffff_ffff);
    reg_write_task(ADDR_TABLE_INDEX, 32'hffff_ff5a);
    reg_write_task(ADDR_IDENT, 32'h0);
    reg_write_task(8'h09, 32'hffff_ffff);
    reg_write_task(8'h13, 32'hffff_ffc5);
    for (int a = 0; a < 8; a++)
      reg_read_task(8'(a), value);
    reg_read_task(8'h09, value);
    reg_read_task(8'h13, value);

    load_table(TABLE_MAIN);
    offsets_set(offsets, 30, -30, 20, -20, 10, -10, 32, -32);
    configure(16, 5, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_RANDOM);
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 100);

    // Control reset alone, mid-frame, then an access at once
    wait_frame_pixel(0, 4, 300);
    $display("ctl_reset: control reset at source line 4");
    pulse_ctl_reset(CTL_RESET_MIN);
    reg_read_task(ADDR_IDENT, value);
    reg_read_task(ADDR_LINES, value);
    reg_read_task(ADDR_CONTROL, value);

    // Mid-handshake of control and core accesses, each followed by an access at once
    for (int k = 0; k < 8; k++) begin
      bit [7:0] addr;
      bit write;
      int cycles;
      addr = (k % 4 == 0) ? ADDR_IDENT : ((k % 4 == 3) ? ADDR_STATUS : ADDR_TABLE_DATA);
      write = (k % 4 == 2);
      cycles = (k % 4 == 0) ? 2 : 9;
      reg_write_task(ADDR_TABLE_INDEX, 8'(17 * k + 3));
      entry = table_main[17 * k + 3];
      wait_cycles(stim.random_range(0, 40));
      $display("ctl_reset: control reset during %s of 0x%02h", write ? "a write" : "a read", addr);
      fork
        reg_access(write, addr, entry, value, done);
        begin
          wait (reg_req === 1'b1);
          #(real'(stim.random_range(0, cycles * 50)));
          pulse_ctl_reset(CTL_RESET_MIN + real'(stim.random_range(0, 30)));
        end
      join
      reg_read_task(ADDR_TABLE_INDEX, value);
      reg_read_task(ADDR_TABLE_DATA, value);
    end
    wait_frame_done();

    // The core still runs its working settings until a new commit
    stim.push_vectors(2, FIELD_RANDOM, PACE_RANDOM);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 100);
    $display("ctl_reset: frame after the resets on the working settings");
    wait_frame_done();
    reg_read_task(ADDR_COMMIT, value);
    offsets_set(offsets, -5, 5, -15, 15, -25, 25, -32, 32);
    configure(8, 9, offsets, 1);
    stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 100);
    wait_frame_done();
    expect_status(6'h00, 6'h0f);
    require_checked(3);
  endtask

  task automatic run_core_reset();
    int offsets [SLICES];
    int target;
    bit [31:0] value;
    bit done;
    watchdog_ns = 2.0e6;
    power_up();
    load_table(TABLE_MAIN);
    offsets_set(offsets, -32, 20, -12, 4, 32, -20, 12, -4);
    configure(8, 2, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);
    run_first_frame_pair("core_reset: first frames after power-up");
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_RANDOM);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();

    // Mid-line reset in a 24-line frame while row 2 is still to come from the vector
    // source. Lines after the reset are discarded, so only six are sent.
    configure(24, 2, offsets, 1);
    target = model.frame_count;
    stim.push_vectors(3, FIELD_WORKLOAD, PACE_RANDOM);
    stim.push_vectors(2, FIELD_RANDOM, PACE_RANDOM);
    stim.push_frame(IMAGE_RANDOM, 6, 100, 100);
    wait_frame_pixel(target, 3, 300);
    $display("core_reset: core reset at source line 3, pixel %0d, vector %0d", model.current_position() % 1024, vector_index);
    pulse_core_reset(CORE_RESET_MIN + real'(stim.random_range(0, 100)));
    configure(16, 2, offsets, 1);
    wait_source_idle();
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 50);
    wait_frame_done();
    expect_status(6'h10, 6'h05);
    $display("core_reset: frame after the reset checked");

    // Reset during a core access, and a core access in the first cycle after a reset
    for (int k = 0; k < 3; k++) begin
      bit [7:0] addr;
      addr = (k == 1) ? ADDR_STATUS : ADDR_TABLE_DATA;
      reg_write_task(ADDR_TABLE_INDEX, 8'(40 + k));
      $display("core_reset: core reset during %s of 0x%02h", (k == 2) ? "a write" : "a read", addr);
      fork
        reg_access(k == 2, addr, table_main[40 + k] ^ 32'h0000_0100, value, done);
        begin
          wait (reg_req === 1'b1);
          #(real'(stim.random_range(0, 6)) * CTL_PERIOD + real'(stim.random_range(0, 49)));
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      if (!done)
        stim.fail("core_reset: access across a core reset did not complete");
      wait_cycles(100);
      $display("core_reset: core access in the first cycle after a core reset");
      @(posedge ctl_clk);
      #1;
      pulse_core_reset(CORE_RESET_MIN);
      reg_read_task(ADDR_TABLE_DATA, value);
    end
    if (model.table_entry[42] != (table_main[42] ^ 32'h0000_0100))
      stim.fail("core_reset: table write across a core reset was lost");

    // A frame after the resets, which uses the changed entry
    configure(8, 2, offsets, 1);
    run_first_frame_pair("core_reset: first frames after a core reset alone");
    stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 50);
    wait_frame_done();

    // Reset while the last lines drain and the next frame's rows wait
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 100);
    stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
    wait_frame_closed(model.frame_count);
    wait_cycles(stim.random_range(1, 150));
    $display("core_reset: core reset during the drain of the last lines");
    pulse_core_reset(CORE_RESET_MIN);
    configure(8, 2, offsets, 1);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 50);
    wait_frame_done();
    run_table_write_at_reset();
    require_checked(4);
    run_blanking_reset(0);
    run_blanking_reset(1);
  endtask

  // The first frame after a reset is one pixel, and the next frame's start follows in the
  // next cycle. That start ends the first frame as an early frame start, and a third
  // frame follows. Every frame has a one-row vector frame of its own, sent at full rate.
  task automatic run_first_frame_pair(string label);
    int target, checked;
    longint first_start, second_start;
    if (model.pixel_starts != model.vector_starts)
      stim.fail($sformatf("%s: %0d pixel and %0d vector frame starts, expected equal counts", label, model.pixel_starts,
                          model.vector_starts));
    target = model.frame_count;
    checked = model.frames_checked;
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 1, 100, 0);
    stim.line_queue[stim.line_queue.size() - 1].length = 1;
    stim.push_vectors(1, FIELD_EDGES, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);

    // Watch the two frame starts
    first_start = -1;
    second_start = -1;
    while (second_start < 0 && !stop_requested) begin
      @(posedge core_clk);
      if (pix_valid && pix_frame_start && pix_ready === 1'b1) begin
        if (first_start < 0)
          first_start = cycle;
        else
          second_start = cycle;
      end
      if (first_start >= 0 && cycle - first_start > LINE_CYCLE_LIMIT && second_start < 0) begin
        stim.fail($sformatf("%s: second frame start not taken %0d cycles after the first", label, cycle - first_start));
        stop_requested = 1;
      end
    end
    if (stop_requested)
      return;
    $display("%s: frame starts taken at cycles %0d and %0d", label, first_start, second_start);
    if (second_start != first_start + 1)
      stim.fail($sformatf("%s: second frame start taken %0d cycles after the first, expected the next cycle", label,
                          second_start - first_start));
    wait_frame_line(target + 1, 2);
    expect_status(6'h05, 6'h1a);
    wait_frame_done();
    check_lines_sent(target, 3);
    check_lines_sent(target + 1, 8);
    check_lines_sent(target + 2, 8);
    require_checked(checked + 3);
  endtask

  // Core reset in the blanking after frame 2's vec_frame_start and part of its row 0 have
  // been taken, with frame 2's frame start waiting at the pins. Frame 2 is dropped at both
  // inputs, frame 3 is the first frame after the reset, and six frames are queued.
  task automatic run_blanking_reset(bit slow);
    int offsets [SLICES];
    int target, checked, dropped, lines, taken;
    string label;
    watchdog_ns = $realtime + 2.0e6;
    label = slow ? "core_reset: blanking reset, vector rows every 5 to 8 lines" : "core_reset: blanking reset, vectors at full rate";
    lines = slow ? 8 : 16;
    offsets_set(offsets, 26, -30, 32, -14, 20, -32, 8, 30);
    configure(lines, 1, offsets, 1);
    target = model.frame_count;
    checked = model.frames_checked;
    dropped = model.frames_dropped;
    for (int f = 0; f < 6; f++) begin
      stim.push_vectors(lines / 8, FIELD_RANDOM, slow ? PACE_TIMED : PACE_FAST);
      stim.push_frame(IMAGE_RANDOM, lines, 100, 0);
    end
    $display("%s: six frames of %0d lines queued", label, lines);

    // Reset with part of frame 2's row 0 in
    taken = stim.random_range(8, 60);
    wait_frame_closed(target);
    while (model.unclaimed_vectors() < taken)
      @(posedge core_clk);
    if (!(pix_valid && pix_frame_start) || model.frame_count != target + 1) begin
      stim.fail($sformatf("%s: frame 2's frame start is not waiting at the pins", label));
      return;
    end
    $display("%s: core reset at cycle %0d, %0d vectors of frame 2 taken, its frame start waiting %0d cycles", label,
             cycle, taken, cycle - start_offer_cycle);
    pulse_core_reset(CORE_RESET_MIN);
    start_wait_check = 1;
    start_wait_max = 0;

    // Frame 3 opens with its own vectors
    wait_frame_line(target + 1, 2);
    $display("%s: frame 3 at line 2, cycle %0d", label, cycle);
    expect_status(6'h10, 6'h0f);
    wait_frame_done();
    start_wait_check = 0;
    if (model.frames_dropped != dropped + 1)
      stim.fail($sformatf("%s: %0d frames dropped after the reset, expected 1", label, model.frames_dropped - dropped));
    require_checked(checked + 5);
    $display("%s: frames 3 to 6 checked, longest frame start wait %0d cycles", label, start_wait_max);
  endtask

  task automatic run_frame_edges();
    int offsets [SLICES];
    int leads [2] = '{0, -1};
    int target;
    bit [31:0] value;
    watchdog_ns = 3.0e6;
    power_up();
    load_table(TABLE_MAIN);
    offsets_set(offsets, 32, -32, 24, -24, 16, -16, 8, -8);
    configure(8, 0, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);

    // Normal frame with off-frame destinations at all four edges
    stim.push_vectors(1, FIELD_EDGES, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    $display("frame_edges: destinations off all four edges");
    wait_frame_done();
    expect_status(6'h00, 6'h0f);
    reg_write_task(ADDR_LINES, 16);
    reg_write_task(ADDR_COMMIT, 1);

    // Early frame starts inside line 9 and line 0, then a late frame start with a
    // short line 5 and a long line 7
    target = model.frame_count;
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 10, 100, 0);
    stim.line_queue[stim.line_queue.size() - 1].length = 300;
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 1, 100, 0);
    stim.line_queue[stim.line_queue.size() - 1].length = 100;
    stim.push_vectors(2, FIELD_EDGES, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 18, 100, 0);
    stim.line_queue[stim.line_queue.size() - 13].length = 300;
    stim.line_queue[stim.line_queue.size() - 11].length = 700;
    $display("frame_edges: early frame starts after lines 9 and 0");
    wait_frame_line(target + 2, 2);
    expect_status(6'h01, 6'h02);
    $display("frame_edges: short line 5, long line 7 and a late frame start");
    wait_frame_done();
    expect_status(6'h0e, 6'h01);

    // Commit of 8 lines 10 ctl_clk cycles before the frame start
    offsets_set(offsets, -3, 9, -27, 31, 0, 17, -11, 25);
    configure(8, 7, offsets, 1);
    stim.push_vectors(1, FIELD_EXTREME, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    $display("frame_edges: commit of 8 lines 10 ctl_clk cycles before the frame start");
    wait_frame_done();

    // Setting write while a commit is pending, held until the core takes the commit
    reg_write_task(ADDR_THRESHOLD, 0);
    reg_write_task(ADDR_COMMIT, 1);
    reg_read_task(ADDR_COMMIT, value);
    if (value[0] != 1)
      stim.fail("frame_edges: COMMIT does not read 1 while pending");
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 100);
    reg_write_task(ADDR_THRESHOLD, 20);
    $display("frame_edges: write held by a pending commit acknowledged at cycle %0d", cycle);
    wait_frame_done();
    reg_read_task(ADDR_COMMIT, value);

    // Commit while a frame start waits for its first vector row
    target = model.frame_count;
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_cycles(300);
    offsets_set(offsets, 29, -29, 19, -19, 9, -9, 32, -32);
    for (int s = 0; s < SLICES; s++)
      reg_write_task(8'(ADDR_OFFSET0 + s), 32'(offsets[s]) & 32'h7f);
    reg_write_task(ADDR_COMMIT, 1);
    wait_ctl_cycles(20);
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    $display("frame_edges: commit while the frame start waits for row 0");

    // Disabled frame queued behind it. Its commit and a write held by that commit are
    // made at line 4, so the frame start waits at the pins when the frame ends and the
    // frame can open only once its row 0 has come in.
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_line(target, 4);
    reg_write_task(ADDR_CONTROL, 0);
    reg_write_task(ADDR_COMMIT, 1);
    reg_write_task(ADDR_THRESHOLD, 9);
    $display("frame_edges: disabled frame, its held write acknowledged at cycle %0d", cycle);
    wait_source_idle();
    wait_cycles(300);
    reg_read_task(ADDR_STATUS, value);
    if (value[8] != 0)
      stim.fail("frame_edges: STATUS bit 8 set in a disabled frame");
    reg_write_task(ADDR_CONTROL, 1);
    reg_write_task(ADDR_COMMIT, 1);
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    $display("frame_edges: enabled again");
    wait_frame_done();
    reg_read_task(ADDR_STATUS, value);
    if (value[8] != 1)
      stim.fail("frame_edges: STATUS bit 8 clear in an enabled frame");

    // Commit inside the 10-cycle lead, with the frame start released at the acknowledge
    // and at the request. Row 0 is stored and the previous frame has ended, so the frame
    // opens as soon as its start reaches the pins. The model accepts either settings
    // until COMMIT is read. A commit left over is taken by the last frame.
    foreach (leads[k]) begin
      stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
      while (model.unclaimed_vectors() < COLUMNS)
        wait_cycles(8);
      frame_start_hold_until = 1.0e30;
      stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
      offsets_set(offsets, 5 + k, -17, 32, -32, 21, -6, 14 - k, -25);
      commit_lead = leads[k];
      configure(8, 4 * k + 2, offsets, 1);
      commit_lead = COMMIT_LEAD_CTL;
      if (leads[k] < 0)
        $display("frame_edges: frame start released at the request of a commit");
      else
        $display("frame_edges: frame start released at the acknowledge of a commit");
      wait_frame_done();
    end
    if (model.commits_taken_at_once + model.commits_taken_later < 2)
      stim.fail("frame_edges: a frame start inside the commit lead was not reached");
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    wait_frame_done();
    expect_status(6'h00, 6'h0f);
    require_checked(11);
    run_commit_after_frame_start();
    run_early_start_waits();
    if (!stop_requested)
      run_stray_pixel_waits();
  endtask

  // Frame start at the pins

  localparam int START_DEADLINE = 4 * LINE_CYCLE_LIMIT;

  task automatic wait_start_offered();
    while (start_offer_cycle < 0)
      @(posedge core_clk);
  endtask

  // A frame runs once its second pixel is in. The block may take the frame start itself
  // early, while it drains the frame that the start has ended.
  function automatic bit frame_running(int frame);
    if (model.current_frame_number() != frame)
      return model.current_frame_number() > frame;
    return model.current_closed() || model.current_position() >= 2;
  endfunction

  // Stop the run when frame `frame` is not running `limit` cycles after `from`, since a
  // block that misses the frame start at its pins never moves again
  task automatic check_start_taken(string label, int frame, longint from, string since, int limit);
    while (!frame_running(frame) && !stop_requested) begin
      @(posedge core_clk);
      if (cycle - from > limit && !stop_requested) begin
        stim.fail($sformatf("%s: frame %0d not running %0d cycles after %s (pix_ready %b, vec_ready %b)",
                            label, frame, cycle - from, since, pix_ready, vec_ready));
        stop_requested = 1;
      end
    end
    if (!stop_requested)
      $display("%s: frame %0d running %0d cycles after %s", label, frame, cycle - from, since);
  endtask

  // Early frame starts that reach the pins while the block waits between lines of a
  // 24-line frame: for the drain of line 0 under a held sink, right after line 11 while
  // line 12 waits for a row 2 that never comes, and 400 cycles into that wait
  task automatic run_early_start_waits();
    int offsets [SLICES];
    int target, checked;
    longint release_cycle, offered;
    string label;
    watchdog_ns = $realtime + 1.0e6;
    checked = model.frames_checked;
    reg_write_task(ADDR_STATUS, 32'h3f);
    offsets_set(offsets, 30, -22, 14, -6, 32, -32, 18, -10);
    configure(24, 2, offsets, 1);
    target = model.frame_count;
    stim.push_vectors(2, FIELD_FOLD, PACE_FAST, 11);
    stim.push_frame(IMAGE_RANDOM, 4, 100, 0);
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 12, 100, 0);
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 12, 100, 0);
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 400);

    // Hold the sink from the end of line 2, so that line 4 waits for the drain of line 0
    label = "frame_edges: frame start while line 4 waits for a drain";
    wait_frame_pixel(target, 2, PIXELS);
    sink_mode = SINK_HOLD;
    sink_hold_until = 64'h7fff_ffff_ffff;
    wait_start_offered();
    $display("%s: frame start at the pins at cycle %0d after line 3, pix_ready %b, sfo_ready low", label,
             start_offer_cycle, pix_ready);
    wait_cycles(LINE_CYCLE_LIMIT);
    if (model.frame_count > target + 1)
      $display("%s: frame start taken while the sink was held", label);
    release_cycle = cycle;
    sink_hold_until = cycle;
    check_start_taken(label, target + 1, release_cycle, "the sink was released", START_DEADLINE);
    if (stop_requested)
      return;
    sink_mode = SINK_READY;
    wait_frame_line(target + 1, 2);
    expect_status(6'h01, 6'h0e);

    // Frame start right after line 11, then line 12 waits for row 2
    label = "frame_edges: frame start while line 12 waits for row 2";
    wait_frame_closed(target + 1);
    offered = latest_start_offer();
    $display("%s: frame start at the pins at cycle %0d, %s", label, offered,
             (start_offer_cycle < 0) ? "taken in that cycle" : $sformatf("waiting with pix_ready %b", pix_ready));
    check_start_taken(label, target + 2, offered, "its frame start reached the pins", START_DEADLINE);
    if (stop_requested)
      return;
    wait_frame_line(target + 2, 1);
    configure(8, 2, offsets, 1);
    expect_status(6'h01, 6'h0e);

    // Frame start 400 cycles after line 11, while line 12 waits for row 2
    label = "frame_edges: frame start 400 cycles after line 11, while line 12 waits for row 2";
    wait_frame_closed(target + 2);
    offered = latest_start_offer();
    $display("%s: frame start at the pins at cycle %0d, %s", label, offered,
             (start_offer_cycle < 0) ? "taken in that cycle" : $sformatf("waiting with pix_ready %b", pix_ready));
    check_start_taken(label, target + 3, offered, "its frame start reached the pins", START_DEADLINE);
    if (stop_requested)
      return;
    wait_frame_done();
    expect_status(6'h01, 6'h0e);
    require_checked(checked + 4);
    check_lines_sent(target, 6);
    check_lines_sent(target + 1, 14);
    check_lines_sent(target + 2, 14);
    check_lines_sent(target + 3, 8);
  endtask

  // Stray pixels between lines of 24-line frames. Frame A sends lines 0 to 11 and only
  // rows 0 and 1 of its vectors, so B's vec_frame_start is held in the block while line
  // 12 waits for row 2. One to five pixels without a line start then come before B's
  // frame start. B runs whole with its row 2 late and stray pixels before line 12, which
  // must wait for the row. A second pair repeats the first with line starts among the
  // stray pixels, and its second frame runs on 8 lines.
  task automatic run_stray_pixel_waits();
    int offsets [SLICES];
    int target, checked, strays, leading, trailing, with_start, mixed, late, discarded;
    longint line_end, row_cycle, first_taken;
    bit offered;
    string label;
    watchdog_ns = $realtime + 1.2e6;
    checked = model.frames_checked;
    offsets_set(offsets, -26, 18, -10, 2, 32, -32, 26, -14);
    configure(24, 2, offsets, 1);
    reg_write_task(ADDR_STATUS, 32'h3f);
    target = model.frame_count;
    strays = stim.random_range(1, 5);
    late = stim.random_range(200, 500);
    leading = stim.random_range(1, 3);
    with_start = stim.random_range(1, 3);
    trailing = stim.random_range(1, 3);
    mixed = leading + with_start + 1 + trailing;

    // Queue A and B, then the second pair
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 12, 100, 0);
    stim.push_stray(IMAGE_RANDOM, strays, 0);
    stim.push_vectors(3, FIELD_RANDOM, PACE_FAST);
    stim.vector_queue[stim.vector_queue.size() - 1].late_row = 2;
    stim.vector_queue[stim.vector_queue.size() - 1].late_cycles = late;
    stim.push_frame(IMAGE_TEXTURE, 12, 100, 0);
    stim.push_stray(IMAGE_TEXTURE, strays, 0);
    stim.push_lines(IMAGE_TEXTURE, 12, 12);
    stim.push_vectors(2, FIELD_FOLD, PACE_FAST, 7);
    stim.push_frame(IMAGE_TEXTURE, 12, 100, 0);
    stim.push_stray(IMAGE_TEXTURE, leading, 0);
    stim.push_stray(IMAGE_TEXTURE, with_start, 1);
    stim.push_stray(IMAGE_TEXTURE, 1, 1);
    stim.push_stray(IMAGE_TEXTURE, trailing, 0);
    stim.push_vectors(1, FIELD_EDGES, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);

    // Offer stray pixels while the held start leaves line 12 without row 2
    label = "frame_edges: stray pixels while line 12 waits behind a held vec_frame_start";
    wait_frame_pixel(target, 11, PIXELS);
    line_end = cycle;
    discarded = model.pixels_discarded;
    if (!model.vector_held || model.current_rows_stored() != 2) begin
      stim.fail($sformatf("%s: no vec_frame_start held with 2 rows in after line 11 (held %0d, rows %0d)", label,
                          model.vector_held, model.current_rows_stored()));
      return;
    end
    $display("%s: line 11 ended at cycle %0d, stray pixels %0d", label, line_end, strays);
    check_start_taken(label, target + 1, line_end, "line 11 ended", START_DEADLINE);
    if (stop_requested)
      return;
    if (model.pixels_discarded - discarded != strays)
      stim.fail($sformatf("%s: %0d pixels discarded before the frame start, expected %0d", label,
                          model.pixels_discarded - discarded, strays));
    wait_frame_line(target + 1, 2);
    expect_status(6'h09, 6'h06);

    // Offer stray pixels while row 2 is only late. They must wait with pix_ready low.
    label = "frame_edges: stray pixels while line 12 waits for a late row 2";
    wait_frame_pixel(target + 1, 11, PIXELS);
    line_end = cycle;
    discarded = model.pixels_discarded;
    row_cycle = -1;
    first_taken = -1;
    offered = 0;
    while (model.current_frame_number() == target + 1 && model.current_position() < 12 * 1024 && !stop_requested) begin
      @(posedge core_clk);
      if (row_cycle < 0 && model.current_rows_stored() == 3)
        row_cycle = cycle;
      if (pix_valid && pix_ready !== 1'b1 && row_cycle < 0 && cycle > line_end + DRAIN_GAP)
        offered = 1;
      if (pix_valid && pix_ready === 1'b1 && first_taken < 0)
        first_taken = cycle;
      if (cycle - line_end > START_DEADLINE && !stop_requested) begin
        stim.fail($sformatf("%s: line 12 not started %0d cycles after line 11", label, cycle - line_end));
        stop_requested = 1;
      end
    end
    if (stop_requested)
      return;
    if (row_cycle < 0 || first_taken < row_cycle)
      stim.fail($sformatf("%s: pixel taken %0d cycles after line 11, before row 2 was in", label, first_taken - line_end));
    else
      $display("%s: row 2 in %0d cycles after line 11, first stray pixel taken %0d cycles after it, line 12 at cycle %0d",
               label, row_cycle - line_end, first_taken - row_cycle, cycle);
    if (!offered)
      stim.fail($sformatf("%s: no stray pixel waited at the pins for row 2", label));
    if (model.pixels_discarded - discarded != strays)
      stim.fail($sformatf("%s: %0d pixels discarded before line 12, expected %0d", label, model.pixels_discarded - discarded,
                          strays));
    wait_frame_line(target + 1, 16);
    expect_status(6'h28, 6'h07);

    // Offer line starts among the stray pixels, after a commit of 8 lines for the next frame
    label = "frame_edges: line starts among stray pixels behind a held vec_frame_start";
    wait_frame_line(target + 2, 1);
    configure(8, 2, offsets, 1);
    wait_frame_pixel(target + 2, 11, PIXELS);
    line_end = cycle;
    discarded = model.pixels_discarded;
    if (!model.vector_held || model.current_rows_stored() != 2) begin
      stim.fail($sformatf("%s: no vec_frame_start held with 2 rows in after line 11 (held %0d, rows %0d)", label,
                          model.vector_held, model.current_rows_stored()));
      return;
    end
    $display("%s: stray pixels after line 11 in groups of %0d, %0d from a line start, 1 line start alone and %0d", label,
             leading, with_start, trailing);
    check_start_taken(label, target + 3, line_end, "line 11 ended", START_DEADLINE);
    if (stop_requested)
      return;
    if (model.pixels_discarded - discarded != mixed)
      stim.fail($sformatf("%s: %0d pixels discarded before the frame start, expected %0d", label,
                          model.pixels_discarded - discarded, mixed));
    wait_frame_line(target + 3, 2);
    expect_status(6'h09, 6'h06);
    wait_frame_done();
    require_checked(checked + 4);
    check_lines_sent(target, 14);
    check_lines_sent(target + 1, 24);
    check_lines_sent(target + 2, 14);
    check_lines_sent(target + 3, 8);
  endtask

  task automatic check_lines_sent(int frame, int lines);
    int sent;
    sent = lines_sent.exists(frame) ? lines_sent[frame] : 0;
    if (sent != lines)
      stim.fail($sformatf("frame %0d sent %0d lines, expected %0d", frame, sent, lines));
    else
      $display("%s: frame %0d sent lines 0 to %0d", test_name, frame, lines - 1);
  endtask

  task automatic run_resets();
    int offsets [SLICES];
    bit [31:0] value;
    bit done;
    watchdog_ns = 2.0e6;
    power_up(CORE_RESET_MIN, CTL_RESET_MIN);
    load_table(TABLE_MAIN);
    offsets_set(offsets, 13, -13, 26, -26, 32, -32, 7, -7);
    configure(8, 3, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);
    stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    wait_frame_done();

    // Sweep each reset over the cycles of a core register access
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 12; k++) begin
        real start;
        int index;
        index = stim.random_range(0, 255);
        reg_write_task(ADDR_TABLE_INDEX, index);
        start = real'(k) * CTL_PERIOD + real'(stim.random_range(0, 49));
        fork
          reg_access(0, ADDR_TABLE_DATA, 0, value, done);
          begin
            wait (reg_req === 1'b1);
            #(start);
            fork
              if (kind != 1)
                pulse_core_reset(CORE_RESET_MIN);
              if (kind != 0)
                pulse_ctl_reset(CTL_RESET_MIN);
            join
          end
        join
        if (kind == 0 && !done)
          stim.fail($sformatf("resets: access not completed after a core reset %0.1f ns into it", start));
        if (done && value != table_main[index])
          stim.fail($sformatf("resets: TABLE_DATA %08h after a reset, expected %08h", value, table_main[index]));
        reg_read_task(ADDR_TABLE_INDEX, value);
        reg_read_task(ADDR_IDENT, value);
      end
    $display("resets: sweep over a core access done, %0d core and %0d control resets", core_resets, ctl_resets);
    configure(8, 3, offsets, 1);

    // Resets from random states of traffic, each followed by a checked frame
    for (int k = 0; k < 3; k++) begin
      int kind, target;
      kind = k % 3;
      target = model.frame_count;
      stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
      stim.push_frame(IMAGE_RANDOM, 8, stim.random_range(70, 100), stim.random_range(0, 200));
      sink_mode = (k % 2) ? SINK_RANDOM : SINK_READY;
      sink_percent = 60;
      wait_frame_pixel(target, stim.random_range(1, 6), stim.random_range(0, 600));
      wait_cycles(stim.random_range(0, 200));
      case (kind)
        0: $display("resets: core reset at cycle %0d", cycle);
        1: $display("resets: control reset at cycle %0d", cycle);
        default: $display("resets: core and control reset at cycle %0d", cycle);
      endcase
      fork
        if (kind != 1)
          pulse_core_reset(CORE_RESET_MIN);
        if (kind != 0)
          pulse_ctl_reset(CTL_RESET_MIN);
      join
      if (kind == 1)
        wait_frame_done();
      else
        wait_source_idle();
      if (kind != 0) begin
        reg_read_task(ADDR_LINES, value);
        if (value != 480)
          stim.fail("resets: LINES not at its reset value after a control reset");
      end
      sink_mode = SINK_READY;
      configure(8, 3, offsets, 1);
      stim.push_vectors(1, FIELD_RANDOM, PACE_RANDOM);
      stim.push_frame(IMAGE_TEXTURE, 8, 100, 50);
      wait_frame_done();
    end
    require_checked(5);
    run_mid_frame_resets();
    run_pixel_ahead_reset();
    run_pixel_two_ahead_reset();
    run_vector_three_ahead_resets();
  endtask

  // Core resets in the middle of a frame while the next frame's vectors are at the pins.
  // An 8-line frame may hold the next vec_frame_start with vec_ready low or take it and
  // hold it, and the model follows what the ports show. A 16-line frame whose vector frame
  // has one row must take it, because row 1 is admitted once the frame has opened.
  task automatic run_mid_frame_resets();
    int offsets [SLICES];
    int target, checked, dropped;
    bit taken;
    watchdog_ns = $realtime + 1.5e6;
    offsets_set(offsets, -28, 12, -32, 32, -6, 24, 30, -18);
    configure(8, 2, offsets, 1);

    // Reset at line 4 of an 8-line frame
    target = model.frame_count;
    checked = model.frames_checked;
    dropped = model.frames_dropped;
    for (int f = 0; f < 3; f++) begin
      stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
      stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    end
    wait_frame_pixel(target, 4, 200);
    taken = model.vector_starts > model.pixel_starts;
    $display("resets: core reset at line 4 of an 8-line frame, the next vec_frame_start %s",
             taken ? "taken and held" : "waiting at the pins");
    pulse_core_reset(CORE_RESET_MIN);
    start_wait_check = 1;
    start_wait_max = 0;
    wait_frame_done();
    if (model.frames_dropped != dropped + int'(taken))
      stim.fail($sformatf("resets: %0d frames dropped after the reset at line 4, expected %0d", model.frames_dropped - dropped, taken));
    require_checked(checked + 2 - int'(taken));
    expect_status(6'h00, 6'h05);

    // Reset at line 2 of a 16-line frame with the next vec_frame_start held
    configure(16, 2, offsets, 1);
    target = model.frame_count;
    checked = model.frames_checked;
    dropped = model.frames_dropped;
    for (int f = 0; f < 4; f++)
      stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 4, 100, 0);
    wait_frame_pixel(target, 2, 300);
    if (model.vector_starts <= model.pixel_starts) begin
      stim.fail("resets: the next vec_frame_start was not taken while row 1 of a 16-line frame was admitted");
      return;
    end
    $display("resets: core reset at line 2 of a 16-line frame with a one-row vector frame, the next vec_frame_start held");
    pulse_core_reset(CORE_RESET_MIN);
    configure(8, 2, offsets, 1);
    for (int f = 0; f < 3; f++)
      stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    wait_frame_done();
    start_wait_check = 0;
    if (model.frames_dropped != dropped + 1)
      stim.fail($sformatf("resets: %0d frames dropped after the reset at line 2, expected 1", model.frames_dropped - dropped));
    require_checked(checked + 2);
    expect_status(6'h10, 6'h05);
    $display("resets: frames after the mid-frame resets checked, longest frame start wait %0d cycles", start_wait_max);
  endtask

  // Core reset while the pixel input is one frame ahead. Frame A of 16 lines ends after
  // line 5, when frame B's start is taken after the line's gap, and B's vectors are held
  // back so that B waits in the block for row 0 when the reset comes. B is dropped at both
  // inputs, and C and D run with their own vectors.
  task automatic run_pixel_ahead_reset();
    int offsets [SLICES];
    int target, checked, starts, position, pixels_before, vectors_before, discarded;
    longint offered, accepted;
    string label;
    label = "resets: pixel input one frame ahead";
    watchdog_ns = $realtime + 1.0e6;
    offsets_set(offsets, 22, -30, 10, -18, 32, -8, -32, 16);
    configure(16, 2, offsets, 1);
    target = model.frame_count;
    checked = model.frames_checked;
    starts = model.vector_starts;
    if (model.pixel_starts != starts)
      stim.fail($sformatf("%s: %0d pixel and %0d vector frame starts before frame A, expected equal counts", label,
                          model.pixel_starts, starts));

    // Queue A with its vectors, and the pixels of B, C and D
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 6, 100, 0);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 0);
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 0);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 0);
    $display("%s: frame %0d of 16 lines sends lines 0 to 5, frame %0d's vectors held back", label, target, target + 1);

    // Watch B's start, offered after line 5 and taken when the gap ends
    wait_frame_line(target, 1);
    offered = -1;
    accepted = -1;
    while (accepted < 0) begin
      @(posedge core_clk);
      if (pix_valid && pix_frame_start) begin
        if (offered < 0)
          offered = cycle;
        if (pix_ready === 1'b1)
          accepted = cycle;
      end
      if (offered >= 0 && accepted < 0 && cycle - offered > LINE_CYCLE_LIMIT) begin
        stim.fail($sformatf("%s: frame %0d start not taken %0d cycles after it was offered, with its vectors held back", label,
                            target + 1, cycle - offered));
        stop_requested = 1;
        return;
      end
    end
    $display("%s: frame %0d start taken %0d cycles after it was offered, with no vector of it sent", label, target + 1,
             accepted - offered);

    // Let A drain, then reset while B waits for row 0
    wait_drained();
    expect_status(6'h01, 6'h0e);
    wait_cycles(stim.random_range(0, 200));
    if (model.current_frame_number() != target + 1 || model.current_position() < 0 || model.current_position() >= 1024 ||
        pix_ready !== 1'b0) begin
      stim.fail($sformatf("%s: frame %0d is not waiting for row 0 at line 0 (frame %0d, position %0d, pix_ready %b)", label,
                          target + 1, model.current_frame_number(), model.current_position(), pix_ready));
      return;
    end
    if (model.vector_starts != starts + 1 || vec_valid || vector_has_plan)
      stim.fail($sformatf("%s: %0d vec_frame_start transferred since frame %0d, vec_valid %b, expected only that frame's", label,
                          model.vector_starts - starts, target, vec_valid));
    position = model.current_position();
    pixels_before = model.pixels_discarded;
    vectors_before = model.vectors_discarded;
    $display("%s: core reset at cycle %0d, frame %0d waiting %0d cycles for row 0 with %0d pixels taken, %0d pixel and %0d vector frame starts from frame %0d on",
             label, cycle, target + 1, cycle - accepted, position, model.pixel_starts - starts, model.vector_starts - starts, target);
    pulse_core_reset(CORE_RESET_MIN);
    $display("%s: model counts %0d pixel and %0d vector frame starts at the reset, so frame starts from %0d on are kept", label,
             model.pixel_starts, model.vector_starts, model.first_kept);
    if (model.pixel_starts != model.vector_starts + 1)
      stim.fail($sformatf("%s: the pixel input was not one frame ahead at the reset", label));
    start_wait_check = 1;
    start_wait_max = 0;

    // Send B's vectors, then C's and D's
    for (int f = 0; f < 3; f++)
      stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    wait_frame_line(target + 2, 2);
    $display("%s: frame %0d at line 2, cycle %0d", label, target + 2, cycle);
    expect_status(6'h10, 6'h0f);
    wait_frame_done();
    start_wait_check = 0;

    // Check that B was dropped at both inputs and that C and D were sent in full
    discarded = model.pixels_discarded - pixels_before;
    $display("%s: frame %0d dropped with %0d pixels and %0d vectors discarded after the reset", label, target + 1, discarded,
             model.vectors_discarded - vectors_before);
    if (discarded != 16 * PIXELS - position)
      stim.fail($sformatf("%s: %0d pixels discarded after the reset, expected the %0d left of frame %0d", label, discarded,
                          16 * PIXELS - position, target + 1));
    if (model.vectors_discarded - vectors_before != 2 * COLUMNS)
      stim.fail($sformatf("%s: %0d vectors discarded after the reset, expected the %0d of frame %0d", label,
                          model.vectors_discarded - vectors_before, 2 * COLUMNS, target + 1));
    check_lines_sent(target, 8);
    check_lines_sent(target + 2, 16);
    check_lines_sent(target + 3, 16);
    require_checked(checked + 3);
    $display("%s: frames %0d and %0d checked, longest frame start wait %0d cycles", label, target + 2, target + 3, start_wait_max);
  endtask

  // Core reset while the pixel input is two frames ahead. Frame A of 16 lines ends inside
  // line 4 at frame B's start, B is that one pixel, and frame C's start follows in the
  // next cycle. Both wait in the block, with no vector of B sent, when the reset comes.
  // B and C are dropped at both inputs, and D, E and F run with their own vectors.
  task automatic run_pixel_two_ahead_reset();
    int offsets [SLICES];
    int target, checked, starts, pixels_before, vectors_before;
    longint watch_from, first_start, second_start;
    string label;
    label = "resets: pixel input two frames ahead";
    watchdog_ns = $realtime + 1.2e6;
    offsets_set(offsets, -18, 28, -4, 12, -32, 32, 20, -26);
    configure(16, 2, offsets, 1);
    target = model.frame_count;
    checked = model.frames_checked;
    starts = model.vector_starts;
    if (model.pixel_starts != starts)
      stim.fail($sformatf("%s: %0d pixel and %0d vector frame starts before the case, expected equal counts", label,
                          model.pixel_starts, starts));

    // Queue frame 0 and A with their vectors, and the pixels of B and C
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 0);
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 5, 100, 0);
    stim.line_queue[stim.line_queue.size() - 1].length = stim.random_range(100, 500);
    stim.push_frame(IMAGE_RANDOM, 1, 100, 0);
    stim.line_queue[stim.line_queue.size() - 1].length = 1;
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 0);
    $display("%s: frame %0d ends inside line 4 at the one-pixel frame %0d, and frame %0d starts in the next cycle", label,
             target + 1, target + 2, target + 3);

    // Watch the starts of B and C
    wait_frame_line(target + 1, 4);
    watch_from = cycle;
    first_start = -1;
    second_start = -1;
    while (second_start < 0) begin
      @(posedge core_clk);
      if (pix_valid && pix_frame_start && pix_ready === 1'b1) begin
        if (first_start < 0)
          first_start = cycle;
        else
          second_start = cycle;
      end
      if (cycle - watch_from > LINE_CYCLE_LIMIT) begin
        stim.fail($sformatf("%s: frame starts of %0d and %0d not taken inside line 4", label, target + 2, target + 3));
        stop_requested = 1;
        return;
      end
    end
    if (second_start != first_start + 1)
      stim.fail($sformatf("%s: frame %0d start taken %0d cycles after frame %0d start, expected the next cycle", label,
                          target + 3, second_start - first_start, target + 2));

    // Let A drain, then reset while B waits for its row 0
    while (!(lines_sent.exists(target + 1) && lines_sent[target + 1] == 7)) begin
      @(posedge core_clk);
      if (cycle - second_start > START_DEADLINE) begin
        stim.fail($sformatf("%s: frame %0d not drained %0d cycles after it ended", label, target + 1, cycle - second_start));
        stop_requested = 1;
        return;
      end
    end
    wait_cycles(stim.random_range(0, 200));
    if (model.pixel_starts - model.vector_starts != 2 || pix_ready !== 1'b0 || vec_valid || vector_has_plan)
      stim.fail($sformatf("%s: %0d pixel and %0d vector frame starts, pix_ready %b, vec_valid %b, expected the pixel input two ahead",
                          label, model.pixel_starts, model.vector_starts, pix_ready, vec_valid));
    pixels_before = model.pixels_discarded;
    vectors_before = model.vectors_discarded;
    $display("%s: core reset at cycle %0d with %0d pixel and %0d vector frame starts", label, cycle, model.pixel_starts,
             model.vector_starts);
    pulse_core_reset(CORE_RESET_MIN);

    // Both sources carry on, the vector source from B
    for (int f = 0; f < 5; f++)
      stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 0);
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 0);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 0);
    wait_frame_line(target + 4, 2);
    $display("%s: frame %0d at line 2, cycle %0d", label, target + 4, cycle);
    expect_status(6'h10, 6'h0f);
    wait_frame_done();

    // Check that B and C were dropped and that D, E and F were sent in full
    $display("%s: %0d pixels and %0d vectors discarded after the reset", label, model.pixels_discarded - pixels_before,
             model.vectors_discarded - vectors_before);
    if (model.pixels_discarded - pixels_before != 16 * PIXELS - 1)
      stim.fail($sformatf("%s: %0d pixels discarded after the reset, expected the %0d left of frame %0d", label,
                          model.pixels_discarded - pixels_before, 16 * PIXELS - 1, target + 3));
    if (model.vectors_discarded - vectors_before != 4 * COLUMNS)
      stim.fail($sformatf("%s: %0d vectors discarded after the reset, expected the %0d of frames %0d and %0d", label,
                          model.vectors_discarded - vectors_before, 4 * COLUMNS, target + 2, target + 3));
    if (lines_sent.exists(target + 2) || lines_sent.exists(target + 3))
      stim.fail($sformatf("%s: frame %0d or %0d sent a line", label, target + 2, target + 3));
    check_lines_sent(target, 16);
    check_lines_sent(target + 1, 7);
    check_lines_sent(target + 4, 16);
    check_lines_sent(target + 5, 16);
    check_lines_sent(target + 6, 16);
    require_checked(checked + 5);
  endtask

  // Core resets that raise the vector input's lead to three. Frame M of 16 lines has a
  // one-row vector frame, so M+1's vec_frame_start is held when the first reset comes at
  // line 2. After each reset the next vector frame is the first one kept, and its row 0
  // is stored while the pixel source is held back, which adds one to the lead. The third
  // reset comes at a lead of three. The pixel input then drops M+1 to M+3, and M+4 and
  // M+5 run with their own vectors.
  task automatic run_vector_three_ahead_resets();
    int offsets [SLICES];
    int target, checked, starts, dropped;
    longint release_cycle;
    string label;
    label = "resets: vector input three frames ahead";
    watchdog_ns = $realtime + 1.0e6;
    offsets_set(offsets, 24, -12, 32, -32, 4, -20, 14, -6);
    configure(16, 2, offsets, 1);
    target = model.frame_count;
    checked = model.frames_checked;
    dropped = model.frames_dropped;
    starts = model.vector_starts;
    if (model.pixel_starts != starts)
      stim.fail($sformatf("%s: %0d pixel and %0d vector frame starts before the case, expected equal counts", label,
                          model.pixel_starts, starts));
    for (int f = 0; f < 4; f++)
      stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_vectors(2, FIELD_WORKLOAD, PACE_FAST);
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 4, 100, 0);

    // Reset at line 2 of M, then each time the next kept frame has its row 0 in
    wait_frame_pixel(target, 2, 300);
    for (int lead = 1; lead <= 3; lead++) begin
      if (model.vector_starts - model.pixel_starts != lead) begin
        stim.fail($sformatf("%s: %0d pixel and %0d vector frame starts, expected the vector input %0d ahead", label,
                            model.pixel_starts, model.vector_starts, lead));
        return;
      end
      $display("%s: core reset at cycle %0d, vector input ahead by %0d", label, cycle, lead);
      pulse_core_reset(CORE_RESET_MIN);
      if (lead == 3)
        break;
      release_cycle = cycle;
      while (!(model.vector_starts == starts + lead + 2 && model.unclaimed_vectors() == COLUMNS)) begin
        @(posedge core_clk);
        if (cycle - release_cycle > LINE_CYCLE_LIMIT) begin
          stim.fail($sformatf("%s: row 0 of the first frame after the reset not in %0d cycles after it", label,
                              cycle - release_cycle));
          stop_requested = 1;
          return;
        end
      end
    end

    // Send the pixels of M+1 to M+5
    for (int f = 0; f < 3; f++)
      stim.push_frame(IMAGE_TEXTURE, 1, 100, 0);
    stim.push_frame(IMAGE_RANDOM, 16, 100, 0);
    stim.push_frame(IMAGE_TEXTURE, 16, 100, 0);
    wait_frame_line(target + 1, 2);
    $display("%s: frame %0d at line 2, cycle %0d", label, target + 1, cycle);
    expect_status(6'h00, 6'h1f);
    wait_frame_done();
    if (model.frames_dropped - dropped != 3)
      stim.fail($sformatf("%s: %0d frames dropped at the pixel input, expected 3", label, model.frames_dropped - dropped));
    check_lines_sent(target + 1, 16);
    check_lines_sent(target + 2, 16);
    require_checked(checked + 2);
  endtask

  task automatic run_bank_hazards();
    int offsets [SLICES];
    watchdog_ns = 3.0e6;
    power_up();
    load_table(TABLE_EQUAL);
    offsets_set(offsets, 32, 16, -32, 24, 8, -16, 31, 32);
    configure(8, 0, offsets, 1);
    model.status_allow(STATUS_VECTOR_WAIT);

    // Equal weights and steep folds
    stim.push_vectors(1, FIELD_FOLD, PACE_FAST, 16);
    stim.push_frame(IMAGE_RANDOM, 8, 60, 0);
    $display("bank_hazards: equal weights and folds");
    wait_frame_done();
    stim.push_vectors(1, FIELD_FOLD, PACE_FAST, 32);
    stim.push_frame(IMAGE_RANDOM, 8, 90, 0);
    wait_frame_done();

    // Random stalls that push drains into lines with gaps
    sink_mode = SINK_STALLS;
    sink_percent = 70;
    sink_stall = 600;
    stim.push_vectors(1, FIELD_FOLD, PACE_RANDOM, 12);
    stim.push_frame(IMAGE_RANDOM, 8, 60, 0);
    $display("bank_hazards: random stalls");
    wait_frame_done();
    sink_mode = SINK_READY;
    run_hazard_cases();
    run_counterexamples();
    require_checked(7);
  endtask

  // Directed bank hazards. A fold of +8/-8 between block columns at offset 32 moves every
  // pixel of an 8-pixel span onto one entry, and the gap pattern spaces consecutive pixels
  // 1, 2, 3 and 4 cycles apart.
  task automatic run_hazard_cases();
    int offsets [SLICES];
    offsets_set(offsets, 32, 32, 16, 32, -32, 32, 8, 32);
    configure(8, 0, offsets, 1);

    // Equal weights at distances of 1 to 4 cycles, with drain operations between the
    // pixel writes to one word. The sink stops from pixel 620 of every line for 200
    // cycles, while sfo_valid is low, so the drains of the gap fill the output buffer.
    sink_mode = SINK_LINE_STALLS;
    sink_stall_length = 200;
    stim.push_vectors(1, FIELD_FOLD, PACE_FAST, 8);
    stim.push_frame(IMAGE_RANDOM, 8, -4, 0);
    $display("bank_hazards: equal weights at distances of 1 to 4 cycles, drains between writes to one word");
    wait_frame_done();
    sink_mode = SINK_READY;

    // Weights of 1 and 7 at the same distances
    load_table(TABLE_CASES);
    stim.push_vectors(1, FIELD_FOLD, PACE_FAST, 8);
    stim.push_frame(IMAGE_RANDOM, 8, -4, 0);
    $display("bank_hazards: weights of 1 and 7 on one entry at distances of 1 to 4 cycles");
    wait_frame_done();
  endtask

  // Model counterexamples

  bank_case_t bank_cases [$];

  function automatic void add_case(string name, int line, int dest_line, int row, int column, int v0, int v1, int v2,
                                   int v3, int x, int ops, int e0, int e1, int e2, int e3, bit [7:0] g0,
                                   bit [7:0] g1, bit [7:0] g2, bit [7:0] g3, int i1, int i2, int i3,
                                   bit [7:0] expected);
    bank_case_t c;
    c.name = name;
    c.line = line;
    c.dest_line = dest_line;
    c.row = row;
    c.column = column;
    c.vx = '{v0, v1, v2, v3};
    c.x = x;
    c.ops = ops;
    c.entry = '{e0, e1, e2, e3};
    c.gray = '{g0, g1, g2, g3};
    c.idle = '{5, i1, i2, i3};
    c.expected = expected;
    bank_cases.push_back(c);
  endfunction

  // Each case sits in its own block columns of source line 2 (dy 0) or 14 (dy -2) in
  // slice 6 at offset 32. The vectors were chosen so that the operations land on
  // entries 1 and 0 of one word and on the word beside it, and so that earlier pixels
  // write the other six entries with weight 7 and never entries 0 and 1. Gray 8'h40 is
  // bit 1 and 8'h00 bit 0, both at weight 1.
  function automatic void plan_bank_cases();
    bank_cases.delete();
    stim.case_gray.delete();
    stim.case_idle.delete();
    foreach (stim.case_vx[r, c])
      stim.case_vx[r][c] = 0;
    add_case("forward_stale_read, second operation at t+2", 2, 2, 0, 4, 0, 23, -28, 23, 50, 3, 1, -1, 0, 0,
             8'h40, 8'h40, 8'h00, 8'h00, 0, 0, 0, 8'h02);
    add_case("forward_stale_read, second operation at t+1", 2, 2, 0, 14, 24, -13, -45, -63, 128, 2, 1, 0, 0, 0,
             8'h40, 8'h00, 8'h00, 8'h00, 0, 0, 0, 8'h02);
    add_case("forward_stale_read, second operation at t+3", 2, 2, 0, 24, 0, 23, -28, 23, 210, 3, 1, -1, 0, 0,
             8'h40, 8'h40, 8'h00, 8'h00, 0, 1, 0, 8'h02);
    add_case("forward_same_edge_write, write at t+3", 2, 2, 0, 34, 24, -13, -45, -63, 288, 2, 1, 0, 0, 0,
             8'h40, 8'h00, 8'h00, 8'h00, 2, 0, 0, 8'h02);
    add_case("forward_same_edge_write, write at t+4", 2, 2, 0, 44, 24, -13, -45, -63, 368, 2, 1, 0, 0, 0,
             8'h40, 8'h00, 8'h00, 8'h00, 3, 0, 0, 8'h02);
    add_case("forward_table_depth", 2, 2, 0, 54, 24, -13, -41, -41, 449, 4, 1, 0, -1, 0,
             8'h40, 8'h40, 8'h40, 8'h00, 0, 0, 0, 8'h03);
    add_case("forward_youngest_match", 2, 2, 0, 64, 24, -13, -39, -63, 530, 3, 1, 0, 0, 0,
             8'h40, 8'h40, 8'h00, 8'h00, 0, 0, 0, 8'h03);
    add_case("forward_youngest_match through a drain", 14, 12, 1, 0, 9, -13, -45, -63, 16, 2, 1, 0, 0, 0,
             8'h40, 8'h40, 8'h00, 8'h00, 0, 0, 0, 8'h03);

    // Block vectors first, since the prefill depends on all of them
    foreach (bank_cases[k])
      for (int c = 0; c < 4; c++)
        stim.case_vx[bank_cases[k].row][bank_cases[k].column + c] = bank_cases[k].vx[c];

    // Weight 7 for every earlier pixel on the tracked word, then the case operations
    foreach (bank_cases[k]) begin
      bank_case_t c;
      int word;
      c = bank_cases[k];
      word = stim.case_destination(c.x, c.row) / 8;
      for (int x = 0; x < c.x; x++)
        if (stim.case_destination(x, c.row) / 8 == word)
          stim.case_gray[c.line * 1024 + x] = 8'h80;
      for (int op = 0; op < c.ops; op++) begin
        stim.case_gray[c.line * 1024 + c.x + op] = c.gray[op];
        stim.case_idle[c.line * 1024 + c.x + op] = c.idle[op];
      end
    end
  endfunction

  // Confirm from the model that each case reached the bank as planned
  task automatic check_case_operations();
    foreach (bank_cases[k]) begin
      bank_case_t c;
      int xd, yd, word;
      string spacing;
      c = bank_cases[k];
      void'(model.pixel_destination(case_frame, CASE_SLICE, c.x, c.line, xd, yd));
      word = xd / 8;
      spacing = "";
      for (int op = 0; op < c.ops; op++) begin
        int key;
        bit hit;
        key = c.line * 1024 + c.x + op;
        if (!model.pixel_destination(case_frame, CASE_SLICE, c.x + op, c.line, xd, yd))
          stim.fail($sformatf("case %s: no vectors for pixel %0d of line %0d", c.name, c.x + op, c.line));
        hit = (yd == c.dest_line) && (xd / 8 == word);
        if ((c.entry[op] < 0) ? hit : (!hit || xd % 8 != c.entry[op]))
          stim.fail($sformatf("case %s: operation %0d lands on line %0d pixel %0d", c.name, op, yd, xd));
        if (!case_accept.exists(key) || !case_accept.exists(key - 1))
          stim.fail($sformatf("case %s: pixel %0d of line %0d not seen", c.name, c.x + op, c.line));
        else begin
          if (case_accept[key] - case_accept[key - 1] != c.idle[op] + 1)
            stim.fail($sformatf("case %s: operation %0d came %0d cycles after the pixel before it, planned %0d", c.name,
                                op, case_accept[key] - case_accept[key - 1], c.idle[op] + 1));
          if (op > 0)
            spacing = {spacing, $sformatf(" +%0d", case_accept[key] - case_accept[c.line * 1024 + c.x])};
        end
      end
      for (int x = 0; x < c.x; x++) begin
        void'(model.pixel_destination(case_frame, CASE_SLICE, x, c.line, xd, yd));
        if (yd == c.dest_line && (xd == 8 * word || xd == 8 * word + 1))
          stim.fail($sformatf("case %s: pixel %0d writes entry %0d before the case", c.name, x, xd % 8));
      end
      bank_cases[k].entry[3] = word;
      $display("bank_hazards: case %s on word %0d of line %0d, operations at 0%s", c.name, word, c.dest_line, spacing);
    end
  endtask

  task automatic run_counterexamples();
    int offsets [SLICES];
    offsets_set(offsets, 0, 0, 8, -8, 16, -16, 32, 24);
    configure(16, 0, offsets, 1);

    // Forwarding cases, one frame with all of them
    plan_bank_cases();
    case_frame = model.frame_count;
    stim.push_vectors(2, FIELD_CASES, PACE_FAST);
    stim.push_frame(IMAGE_CASES, 16, 100, 0);
    stim.line_queue[stim.line_queue.size() - 2].length = 18;
    $display("bank_hazards: model counterexamples on the bank pipeline");
    wait_frame_line(case_frame, 15);
    check_case_operations();
    wait_frame_done();
    foreach (bank_cases[k]) begin
      bank_case_t c;
      bit [7:0] sent;
      c = bank_cases[k];
      sent = case_output[c.dest_line * WORDS + c.entry[3]][8 * CASE_SLICE +: 8];
      if (sent != c.expected)
        stim.fail($sformatf("case %s: output byte %02h, expected %02h", c.name, sent, c.expected));
    end
    case_frame = -1;

    // line_start_hold: the sink stops from the first drain of the frame for four line
    // times, so line 4 must wait until every drain of line 0 has been issued
    configure(8, 0, offsets, 1);
    sink_mode = SINK_HOLD;
    sink_hold_until = 64'h7fff_ffff_ffff;
    stim.push_vectors(1, FIELD_PAN, PACE_FAST, 20);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    wait_frame_pixel(model.frame_count, 2, PIXELS);
    sink_hold_until = cycle + 4 * LINE_CYCLE_LIMIT;
    $display("bank_hazards: line_start_hold, sfo_ready low for four line times from cycle %0d", cycle);
    wait_frame_done();
    sink_mode = SINK_READY;
    if (line_start_cycle.size() < 5 ? 1'b1 : line_start_cycle[4] - line_start_cycle[3] < 2 * LINE_CYCLE_LIMIT)
      stim.fail("bank_hazards: line 4 did not wait for the drain of line 0");
  endtask

  task automatic run_soak();
    int offsets [SLICES];
    int lines;
    bit [31:0] value;
    watchdog_ns = 3.0e6;
    power_up();
    load_table(TABLE_RANDOM);
    model.status_allow(STATUS_VECTOR_WAIT);
    model.status_allow(STATUS_VECTOR_DISCARD);
    model.status_allow(STATUS_SHORT_LINE);
    model.status_allow(STATUS_LONG_LINE);
    model.status_allow(STATUS_EARLY_FRAME);
    model.status_allow(STATUS_LATE_FRAME);
    lines = 8;
    for (int f = 0; f < 8; f++) begin
      int sent, event_kind, target;
      lines = stim.random_range(8, 12);
      foreach (offsets[s])
        offsets[s] = stim.random_range(-40, 40);
      configure(lines, stim.random_range(0, 31), offsets, f % 5 != 3);
      if (f % 4 == 2) begin
        reg_write_task(ADDR_TABLE_INDEX, stim.random_range(0, 255));
        for (int e = 0; e < 20; e++)
          reg_write_task(ADDR_TABLE_DATA, stim.random_word());
      end
      sink_mode = stim.random_range(0, 3);
      sink_percent = stim.random_range(20, 90);
      event_kind = stim.random_range(0, 5);
      sent = lines;
      if (event_kind == 1)
        sent = stim.random_range(1, lines - 1);
      if (event_kind == 2)
        sent = lines + stim.random_range(1, 3);
      target = model.frame_count;
      stim.push_vectors((lines + 7) / 8, (f % 2) ? FIELD_RANDOM : FIELD_FOLD, stim.random_range(0, 1), stim.random_range(1, 40));
      stim.push_frame(stim.random_range(0, 2), sent, stim.random_range(60, 100), stim.random_range(0, 200));
      if (event_kind == 1)
        stim.line_queue[stim.line_queue.size() - 1].length = stim.random_range(1, 640);
      if (event_kind == 3 && lines > 4)
        stim.line_queue[stim.line_queue.size() - 2].length = stim.random_range(1, 639);
      if (event_kind == 4)
        stim.line_queue[stim.line_queue.size() - 2].length = stim.random_range(641, 900);
      $display("soak: frame %0d, %0d lines, %0d sent, case %0d, sink %0d", f, lines, sent, event_kind, sink_mode);
      if (event_kind == 5 && f > 0) begin
        wait_frame_pixel(target, stim.random_range(0, lines - 1), stim.random_range(0, 600));
        if (f % 2)
          pulse_core_reset(CORE_RESET_MIN + real'(stim.random_range(0, 200)));
        else
          pulse_ctl_reset(CTL_RESET_MIN + real'(stim.random_range(0, 200)));
      end
      if (event_kind != 1)
        wait_frame_done();
      else begin
        wait_source_idle();
        wait_cycles(20);
      end
      reg_read_task(ADDR_STATUS, value);
      reg_write_task(ADDR_STATUS, 32'h3f);
    end
    sink_mode = SINK_READY;
    configure(8, 0, offsets, 1);
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_RANDOM);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();
    require_checked(4);
  endtask

  // Control reset with a commit pending, and core resets with settings committed

  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_LAST = 3;
  localparam int RELEASE_CYCLES = 8;

  // Commit the enabled or the disabled set of the sweep. They differ in every setting.
  task automatic commit_sweep_set(bit enable);
    int offsets [SLICES];
    if (enable) begin
      offsets_set(offsets, 27, -13, 32, -32, 19, -7, 11, -25);
      configure(8, 3, offsets, 1);
    end
    else begin
      offsets_set(offsets, -30, 30, -18, 18, -4, 4, 25, -11);
      configure(9, 20, offsets, 0);
    end
  endtask

  // Lines of a frame with the source always valid and the sink always ready start
  // exactly LINE_CYCLE_LIMIT cycles apart
  task automatic check_frame_pace(string label, int lines);
    if (line_start_cycle.size() != lines)
      stim.fail($sformatf("%s: %0d lines started, expected %0d", label, line_start_cycle.size(), lines));
    for (int y = 1; y < line_start_cycle.size(); y++)
      if (line_start_cycle[y] - line_start_cycle[y - 1] != LINE_CYCLE_LIMIT)
        stim.fail($sformatf("%s: line %0d started %0d cycles after line %0d, expected %0d", label, y,
                            line_start_cycle[y] - line_start_cycle[y - 1], y - 1, LINE_CYCLE_LIMIT));
  endtask

  task automatic check_register_reset_values(string label);
    bit [7:0] addresses [5] = '{ADDR_CONTROL, ADDR_COMMIT, ADDR_LINES, ADDR_THRESHOLD, ADDR_TABLE_INDEX};
    bit [31:0] resets [5] = '{0, 0, 480, 0, 0};
    bit [31:0] value;
    foreach (addresses[a]) begin
      reg_read_task(addresses[a], value);
      if (value != resets[a])
        stim.fail($sformatf("%s: register 0x%02h reads %08h after the control reset, expected %08h", label, addresses[a], value, resets[a]));
    end
    for (int s = 0; s < SLICES; s++) begin
      reg_read_task(8'(ADDR_OFFSET0 + s), value);
      if (value != 0)
        stim.fail($sformatf("%s: OFFSET%0d reads %08h after the control reset, expected 0", label, s, value));
    end
  endtask

  // Sweep a control reset over the opening of a frame that has a commit pending. The
  // frame start is released at a fixed core_clk edge and the reset is asserted k cycles
  // later. The frame takes the old or the new set, which STATUS bit 8 tells apart
  // because exactly one of the two is enabled, and the model then checks every setting.
  task automatic run_commit_at_ctl_reset();
    int taken [2] = '{0, 0};
    int first_new = 1000;
    int last_old = -1000;
    bit [31:0] value;
    commit_sweep_set(1);
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();
    pace_check = 1;
    for (int k = SWEEP_FIRST; k <= SWEEP_LAST; k++) begin
      bit new_enable, took_new;
      int target, lines;
      realtime release_time;
      string label;
      label = $sformatf("commit_resets: control reset %0d cycles after the frame start", k);
      target = model.frame_count;
      new_enable = !model.working.enable;

      // Commit the other set with row 0 stored and the frame start held
      stim.push_vectors(2, FIELD_WORKLOAD, PACE_FAST);
      while (model.unclaimed_vectors() < COLUMNS)
        wait_cycles(8);
      commit_sweep_set(new_enable);
      frame_start_hold_until = 1.0e30;
      wait_ctl_cycles(COMMIT_LEAD_CTL + 2);
      stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);

      // Release the frame start and assert the control reset k cycles later
      @(posedge core_clk);
      release_time = $realtime + RELEASE_CYCLES * core_period + 1.0;
      frame_start_hold_until = release_time - 0.5;
      #(release_time - $realtime + real'(k) * core_period);
      $display("%s released at %0.2f ns, control reset at %0.2f ns, commit of enable %0d", label, release_time, $realtime, new_enable);
      pulse_ctl_reset(CTL_RESET_MIN);
      check_register_reset_values(label);

      // Settle the frame's set before line 2
      wait_frame_line(target, 1);
      if (!model.deciding || !model.undecided_by_reset || model.current_frame_number() != target) begin
        stim.fail($sformatf("%s: frame %0d did not start within %0d cycles of the control reset", label, target,
                            CTL_RESET_SEEN_CYCLES + OPENING_CYCLES));
        stop_requested = 1;
        return;
      end
      reg_read_task(ADDR_STATUS, value);
      model.settle_by_enable(value[8], $realtime);
      took_new = value[8] == new_enable;
      taken[took_new]++;
      if (took_new && k < first_new)
        first_new = k;
      if (!took_new && k > last_old)
        last_old = k;
      lines = model.working.lines;
      if (took_new)
        $display("%s: frame %0d took the committed set (%s)", label, target, settings_text(model.working));
      else
        $display("%s: frame %0d kept the working set (%s)", label, target, settings_text(model.working));
      if (lines > 8)
        stim.push_lines(IMAGE_TEXTURE, 8, lines - 8);
      wait_frame_done();
      check_frame_pace(label, lines);

      // The next frame keeps the set without a commit
      stim.push_vectors((lines + 7) / 8, FIELD_RANDOM, PACE_FAST);
      stim.push_frame(IMAGE_RANDOM, lines, 100, 0);
      wait_frame_line(target + 1, 2);
      reg_read_task(ADDR_STATUS, value);
      if (value[8] != model.working.enable)
        stim.fail($sformatf("%s: the next frame runs with ENABLE %0d, expected %0d", label, value[8], model.working.enable));
      reg_read_task(ADDR_COMMIT, value);
      if (value[0] != 0)
        stim.fail($sformatf("%s: COMMIT reads 1 with no commit since the control reset", label));
      wait_frame_done();
      check_frame_pace($sformatf("%s, next frame", label), lines);
    end
    pace_check = 0;
    $display("commit_resets: committed set taken %0d times, working set kept %0d times, last kept at %0d cycles, first taken at %0d cycles",
             taken[1], taken[0], last_old, first_new);
    if (taken[0] == 0 || taken[1] == 0)
      stim.fail("commit_resets: the control reset sweep did not reach the frame opening from both sides");
    else if (last_old > first_new)
      stim.fail("commit_resets: the working set was kept at a later control reset than one where the committed set was taken");
  endtask

  // A core reset alone takes the committed set again before the first frame after it.
  // After a control reset and no commit, a core reset leaves the working copies at reset.
  task automatic run_core_reset_reload();
    int offsets [SLICES];
    int target, checked;
    bit [31:0] value;
    bit write_done;
    realtime write_time;
    offsets_set(offsets, -32, 21, -9, 30, 14, -26, 7, -18);
    configure(8, 2, offsets, 1);
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();

    // Core reset of minimum length at line 3 of an enabled frame
    target = model.frame_count;
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    wait_frame_pixel(target, 3, 320);
    $display("commit_resets: core reset at line 3 of frame %0d with settings committed", target);
    pulse_core_reset(CORE_RESET_MIN);
    wait_source_idle();
    reg_read_task(ADDR_COMMIT, value);
    if (value[0] != 0)
      stim.fail("commit_resets: COMMIT still reads 1 after the reload following a core reset");
    reg_read_task(ADDR_STATUS, value);
    if (value[8] != 1)
      stim.fail("commit_resets: ENABLE not loaded again after a core reset with settings committed");

    // The two frames after the reset run on the committed set
    checked = model.frames_checked;
    target = model.frame_count;
    for (int f = 0; f < 2; f++) begin
      stim.push_vectors(1, (f == 0) ? FIELD_WORKLOAD : FIELD_RANDOM, PACE_FAST);
      stim.push_frame((f == 0) ? IMAGE_TEXTURE : IMAGE_RANDOM, 8, 100, 0);
      wait_frame_done();
    end
    if (model.frames_checked < checked + 2)
      stim.fail($sformatf("commit_resets: %0d of the 2 frames after the core reset were sent in full", model.frames_checked - checked));
    $display("commit_resets: frames %0d and %0d after the core reset ran on the committed set", target, target + 1);

    // Longer core reset between frames, so that COMMIT is read and a setting written while
    // the reload is certainly pending
    write_done = 0;
    fork
      pulse_core_reset(12 * CTL_PERIOD);
      begin
        wait_ctl_cycles(5);
        #2;
        reg_read_task(ADDR_COMMIT, value);
        if (value[0] != 1)
          stim.fail("commit_resets: COMMIT reads 0 during a core reset with settings committed");
        reg_write_task(ADDR_THRESHOLD, 9);
        write_done = 1;
        write_time = $realtime;
      end
    join
    wait (write_done);
    $display("commit_resets: THRESHOLD write during the core reset acknowledged %0.1f ns after the release", write_time - core_release_time);
    if (write_time < core_release_time)
      stim.fail("commit_resets: THRESHOLD write acknowledged during the core reset, before the reload");
    target = model.frame_count;
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();
    require_checked(checked + 3);

    // Control reset, then a core reset with no commit between them
    pulse_ctl_reset(CTL_RESET_MIN);
    target = model.frame_count;
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, 8, 100, 0);
    wait_frame_pixel(target, 4, 100);
    $display("commit_resets: core reset at line 4 of frame %0d after a control reset", target);
    pulse_core_reset(CORE_RESET_MIN);
    wait_source_idle();
    reg_read_task(ADDR_COMMIT, value);
    if (value[0] != 0)
      stim.fail("commit_resets: COMMIT reads 1 after a core reset with nothing committed since the control reset");
    reg_write_task(ADDR_THRESHOLD, 9);

    // The frame after runs disabled on 480 lines. A core reset ends it, and a commit made
    // before the next frame is then loaded at once.
    target = model.frame_count;
    stim.push_vectors(2, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_line(target, 2);
    reg_read_task(ADDR_STATUS, value);
    if (value[8] != 0)
      stim.fail("commit_resets: ENABLE set after a control reset and a core reset with no commit");
    wait_frame_pixel(target, 5, 0);
    pulse_core_reset(CORE_RESET_MIN);
    wait_source_idle();
    configure(8, 2, offsets, 1);
    wait_ctl_cycles(RELOAD_CTL + 2);
    reg_read_task(ADDR_STATUS, value);
    if (value[8] != 1)
      stim.fail("commit_resets: a commit before the first frame after a core reset was not loaded at once");
    stim.push_vectors(1, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, 8, 100, 0);
    wait_frame_done();
    reg_read_task(ADDR_STATUS, value);
    $display("commit_resets: frame %0d ran disabled and sent nothing, frame %0d took the new commit", target, target + 1);
  endtask

  task automatic run_commit_resets();
    watchdog_ns = 3.0e6;
    power_up(CORE_RESET_MIN, CTL_RESET_MIN);
    load_table(TABLE_MAIN);
    run_commit_at_ctl_reset();
    run_core_reset_reload();
    run_commit_after_discards();
    require_checked(4);
  endtask

  // Register steps with recorded times

  task automatic run_setting_writes(settings_t set);
    reg_write_task(ADDR_LINES, set.lines);
    reg_write_task(ADDR_THRESHOLD, set.threshold);
    for (int s = 0; s < SLICES; s++)
      reg_write_task(8'(ADDR_OFFSET0 + s), 32'(set.offset[s]) & 32'h7f);
    reg_write_task(ADDR_CONTROL, 32'(set.enable));
  endtask

  task automatic run_timed_commit(output realtime request_time, output realtime ack_time);
    fork
      reg_write_task(ADDR_COMMIT, 1);
      begin
        wait (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr == ADDR_COMMIT);
        request_time = $realtime;
        wait (reg_ack === 1'b1);
        ack_time = $realtime;
      end
    join
  endtask

  // Next frame start, offered and taken
  task automatic run_frame_start_watch(output realtime offered, output realtime accepted);
    offered = -1.0;
    accepted = -1.0;
    while (accepted < 0.0) begin
      @(posedge core_clk);
      if (pix_valid && pix_frame_start) begin
        if (offered < 0.0)
          offered = $realtime;
        if (pix_ready === 1'b1)
          accepted = $realtime;
      end
    end
  endtask

  // Table write across a core reset

  localparam int TABLE_SWEEP_ENTRY = 130;
  localparam real TABLE_SWEEP_FIRST = 2.0 * CTL_PERIOD;
  localparam real TABLE_SWEEP_LAST = 6.0 * CTL_PERIOD;

  // Sweep a core reset of minimum length over a TABLE_DATA write, in steps of half a
  // core_clk cycle. Every point writes its own entry with the subfield bits inverted, so
  // that one frame after the sweep codes all of them.
  task automatic run_table_write_at_reset();
    int points, acked_before, acked_during, acked_after, checked;
    points = int'($floor((TABLE_SWEEP_LAST - TABLE_SWEEP_FIRST) / (core_period / 2.0))) + 1;
    acked_before = 0;
    acked_during = 0;
    acked_after = 0;
    checked = model.frames_checked;
    $display("core_reset: core reset swept over a TABLE_DATA write at %0d points", points);
    for (int k = 0; k < points; k++) begin
      int index;
      real delay;
      bit [31:0] value, entry, neighbour;
      realtime request_time, reset_time, release_time, ack_time;
      bit done;
      string when;
      index = TABLE_SWEEP_ENTRY + 2 * k;
      delay = TABLE_SWEEP_FIRST + real'(k) * core_period / 2.0;
      entry = model.table_entry[index] ^ 32'h0000_00ff;
      neighbour = model.table_entry[index + 1];
      reg_write_task(ADDR_TABLE_INDEX, index);

      // Write the entry with a core reset at the delay
      fork
        reg_access(1, ADDR_TABLE_DATA, entry, value, done);
        begin
          wait (reg_req === 1'b1);
          request_time = $realtime;
          #(delay);
          reset_time = $realtime;
          pulse_core_reset(CORE_RESET_MIN);
          release_time = $realtime;
        end
        begin
          wait (reg_req === 1'b1);
          wait (reg_ack === 1'b1);
          ack_time = $realtime;
        end
      join
      if (!done)
        stim.fail($sformatf("core_reset: TABLE_DATA write to entry %0d not completed", index));
      if (ack_time < reset_time) begin
        when = "before the reset";
        acked_before++;
      end
      else if (ack_time < release_time) begin
        when = "during the reset";
        acked_during++;
      end
      else begin
        when = "after the release";
        acked_after++;
      end
      $display("core_reset: entry %0d, core reset %0.1f ns (%0.2f ctl_clk cycles) after reg_req, write acknowledged %s", index,
               delay, delay / CTL_PERIOD, when);

      // Read back the index and both entries
      reg_read_task(ADDR_TABLE_INDEX, value);
      if (value != index + 1)
        stim.fail($sformatf("core_reset: TABLE_INDEX reads %0d after one acknowledged TABLE_DATA write at %0d", value, index));
      reg_write_task(ADDR_TABLE_INDEX, index);
      reg_read_task(ADDR_TABLE_DATA, value);
      if (value != entry)
        stim.fail($sformatf("core_reset: entry %0d reads %08h, but the write of %08h was acknowledged %s (core reset %0.1f ns after reg_req)",
                            index, value, entry, when, delay));
      reg_read_task(ADDR_TABLE_DATA, value);
      if (value != neighbour)
        stim.fail($sformatf("core_reset: entry %0d reads %08h after the write to entry %0d, expected %08h", index + 1, value, index, neighbour));
    end
    $display("core_reset: writes acknowledged before the reset %0d times, during it %0d times, after the release %0d times", acked_before,
             acked_during, acked_after);
    if (acked_after == 0 || acked_before + acked_during == 0)
      stim.fail("core_reset: the sweep did not cross the point at which the core completes the write");

    // Code a frame with the entries just written
    stim.case_gray.delete();
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < PIXELS; x++)
        stim.case_gray[y * 1024 + x] = 8'(TABLE_SWEEP_ENTRY + 2 * ((x / 4 + 3 * y) % points));
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_CASES, 8, 100, 0);
    $display("core_reset: frame coded with the %0d entries written across core resets", points);
    wait_frame_done();
    stim.case_gray.delete();
    if (model.frames_checked != checked + 1)
      stim.fail("core_reset: the frame coded with the rewritten entries was not sent in full");
  endtask

  // Commits acknowledged just after a frame start that is taken at once

  localparam real COMMIT_AFTER_CTL = 5.0;

  // A frame start taken while pix_ready is high can come before the block opens the
  // frame. Four such starts end frames of two sets that differ in LINES, and each is
  // followed at once by a commit of the other set. The frame must keep its set, so a
  // wrong choice cuts it against its source, and the commit goes to the frame after.
  task automatic run_commit_after_frame_start();
    settings_t sets [2];
    string cases [4] = '{"at a line boundary", "inside a line", "after a long line", "after a short last line"};
    int first, checked;
    sets[0].enable = 1;
    sets[0].lines = 12;
    sets[0].threshold = 3;
    offsets_set(sets[0].offset, 21, -9, 32, -27, 14, -32, 6, 25);
    sets[1].enable = 1;
    sets[1].lines = 8;
    sets[1].threshold = 12;
    offsets_set(sets[1].offset, -18, 30, -6, 17, -31, 9, 28, -14);
    checked = model.frames_checked;
    run_setting_writes(sets[0]);
    reg_write_task(ADDR_COMMIT, 1);
    first = model.frame_count;
    for (int c = 0; c < 4; c++) begin
      settings_t old_set, new_set;
      int event_frame;
      realtime offered, accepted, request_time, ack_time;
      real distance;
      bit [31:0] value;
      old_set = sets[c % 2];
      new_set = sets[1 - c % 2];
      event_frame = first + 2 * c;

      // Event frame, ended by the frame start of a full frame
      stim.push_vectors((old_set.lines + 7) / 8, FIELD_WORKLOAD, PACE_FAST);
      stim.push_frame((c % 2) ? IMAGE_RANDOM : IMAGE_TEXTURE, (c == 3) ? old_set.lines : 5, 100, 0);
      if (c == 1 || c == 3)
        stim.line_queue[stim.line_queue.size() - 1].length = 300;
      if (c == 2)
        stim.line_queue[stim.line_queue.size() - 1].length = 700;
      stim.push_vectors((old_set.lines + 7) / 8, FIELD_RANDOM, PACE_FAST);
      stim.push_frame(IMAGE_RANDOM, old_set.lines, 100, 0);
      $display("frame_edges: frame start %s of frame %0d with LINES %0d, then a commit of LINES %0d", cases[c], event_frame,
               old_set.lines, new_set.lines);

      // Commit the other set once the next frame start has been taken
      wait_frame_line(event_frame, 0);
      run_setting_writes(new_set);
      run_frame_start_watch(offered, accepted);
      run_timed_commit(request_time, ack_time);
      distance = (ack_time - accepted) / CTL_PERIOD;
      $display("frame_edges: frame %0d start taken %0d cycles after it was offered, COMMIT acknowledged %0.2f ctl_clk cycles after that",
               event_frame + 1, int'((accepted - offered) / core_period + 0.5), distance);
      if (ack_time <= accepted || distance > COMMIT_AFTER_CTL)
        stim.fail($sformatf("frame_edges: COMMIT acknowledged %0.2f ctl_clk cycles after the frame start was taken, outside the intended 0 to %0.0f",
                            distance, COMMIT_AFTER_CTL));

      // The frame keeps its set and the commit stays pending
      wait_frame_line(event_frame + 1, 2);
      reg_read_task(ADDR_COMMIT, value);
      if (value[0] != 1)
        stim.fail($sformatf("frame_edges: frame %0d took the commit acknowledged %0.2f ctl_clk cycles after its first pixel was accepted",
                            event_frame + 1, distance));
    end

    // The last commit goes to the frame after
    stim.push_vectors((sets[0].lines + 7) / 8, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, sets[0].lines, 100, 0);
    wait_frame_done();
    if (model.frames_checked < checked + 9)
      stim.fail($sformatf("frame_edges: %0d of the 9 frames around the commits were sent in full", model.frames_checked - checked));
  endtask

  // Commits acknowledged after a whole discarded line

  localparam int OFFER_MARGIN = 2;

  // Count the 640 discarded pixels from now, write the new set meanwhile, and commit it
  // as soon as the last of them has been taken. The frame start comes right after that
  // pixel. The frame may open only once the 80-cycle gap after that last pixel has
  // passed, so the block must take the frame start within the gap, the opening time and
  // OFFER_MARGIN cycles for the input register.
  task automatic check_commit_after_discards(string label, int frame, settings_t new_set);
    realtime offered, accepted, line_end, request_time, ack_time;
    int taken, waited, after_gap;
    real after_line, lead;
    bit [31:0] value;
    fork
      run_frame_start_watch(offered, accepted);
      begin
        fork
          begin
            taken = 0;
            while (taken < PIXELS) begin
              @(posedge core_clk);
              if (pix_valid && pix_ready === 1'b1)
                taken++;
            end
            line_end = $realtime;
            if (model.unclaimed_vectors() < COLUMNS)
              stim.fail($sformatf("%s: row 0 of frame %0d not stored at the end of the discarded line", label, frame));
          end
          run_setting_writes(new_set);
        join
        run_timed_commit(request_time, ack_time);
      end
    join
    waited = int'((accepted - offered) / core_period + 0.5);
    after_gap = int'((accepted - line_end) / core_period + 0.5) - DRAIN_GAP;
    after_line = (ack_time - line_end) / CTL_PERIOD;
    lead = (accepted - ack_time) / CTL_PERIOD;
    $display("%s: frame %0d start offered %0.1f ns after the last discarded pixel and taken %0d cycles later", label, frame,
             offered - line_end, waited);
    $display("%s: COMMIT acknowledged %0.2f ctl_clk cycles after the last discarded pixel, %0.2f ctl_clk cycles before the frame start was taken",
             label, after_line, lead);

    // Stimulus as intended
    if (offered > line_end + core_period + 1.0)
      stim.fail($sformatf("%s: frame start offered %0.1f ns after the last discarded pixel, not right after it", label, offered - line_end));
    if (ack_time <= offered || after_line > COMMIT_AFTER_CTL)
      stim.fail($sformatf("%s: COMMIT acknowledged %0.2f ctl_clk cycles after the last discarded pixel, outside the intended 0 to %0.0f",
                          label, after_line, COMMIT_AFTER_CTL));

    // Opening time and the frame that takes the commit
    if (after_gap > OPENING_CYCLES + OFFER_MARGIN)
      stim.fail($sformatf("%s: frame start taken %0d cycles after the gap that followed the discarded line, limit %0d", label,
                          after_gap, OPENING_CYCLES + OFFER_MARGIN));
    if (lead >= COMMIT_LEAD_CTL)
      $display("%s: frame %0d must take the commit", label, frame);
    else if (lead > 0.0)
      $display("%s: the commit fell inside the %0d-cycle lead, so frame %0d may take either set", label, COMMIT_LEAD_CTL, frame);
    else
      $display("%s: the commit came after the frame start, so it belongs to a later frame", label);
    wait_frame_line(frame, 2);
    reg_read_task(ADDR_COMMIT, value);
    if (lead >= COMMIT_LEAD_CTL && value[0] != 0)
      stim.fail($sformatf("%s: frame %0d did not take the commit acknowledged %0.2f ctl_clk cycles before its first pixel was accepted",
                          label, frame, lead));
    if (lead <= 0.0 && value[0] != 1)
      stim.fail($sformatf("%s: frame %0d took the commit acknowledged %0.2f ctl_clk cycles after its first pixel was accepted", label,
                          frame, -lead));
    $display("%s: frame %0d checked against LINES %0d", label, frame, model.current.settings.lines);
  endtask

  task automatic run_commit_after_discards();
    settings_t old_set, new_set;
    int target, checked;
    old_set.enable = 1;
    old_set.lines = 8;
    old_set.threshold = 6;
    offsets_set(old_set.offset, 17, -25, 30, -11, -32, 22, 4, -19);
    new_set.enable = 1;
    new_set.lines = 12;
    new_set.threshold = 15;
    offsets_set(new_set.offset, -29, 12, -20, 32, 7, -15, 26, -3);
    checked = model.frames_checked;

    // Normal frame, one late line of 640 pixels and a frame start right after it
    run_setting_writes(old_set);
    reg_write_task(ADDR_COMMIT, 1);
    target = model.frame_count;
    stim.push_vectors(1, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_RANDOM, old_set.lines, 100, 0);
    stim.push_lines(IMAGE_RANDOM, old_set.lines, 1);
    stim.push_vectors((new_set.lines + 7) / 8, FIELD_WORKLOAD, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, new_set.lines, 100, 0);
    $display("commit_resets: late line of %0d pixels after frame %0d, then a commit of LINES %0d", PIXELS, target, new_set.lines);
    wait_frame_closed(target);
    check_commit_after_discards("commit_resets: late line", target + 1, new_set);
    wait_frame_done();

    // Whole line discarded after a core reset, before the first frame start
    run_setting_writes(old_set);
    reg_write_task(ADDR_COMMIT, 1);
    $display("commit_resets: core reset with LINES %0d committed, a discarded line of %0d pixels, then a commit of LINES %0d",
             old_set.lines, PIXELS, new_set.lines);
    pulse_core_reset(CORE_RESET_MIN);
    target = model.frame_count;
    stim.push_lines(IMAGE_RANDOM, 0, 1);
    stim.push_vectors((new_set.lines + 7) / 8, FIELD_RANDOM, PACE_FAST);
    stim.push_frame(IMAGE_TEXTURE, new_set.lines, 100, 0);
    check_commit_after_discards("commit_resets: line discarded after a core reset", target, new_set);
    wait_frame_done();
    if (model.frames_checked < checked + 3)
      stim.fail($sformatf("commit_resets: %0d of the 3 frames around the discarded lines were sent in full", model.frames_checked - checked));
  endtask

  initial begin
    #0.1;
    $display("%s: starting", test_name);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "holes": run_holes();
      "vectors": run_vectors();
      "table_reload": run_table_reload();
      "ctl_reset": run_ctl_reset();
      "core_reset": run_core_reset();
      "frame_edges": run_frame_edges();
      "resets": run_resets();
      "bank_hazards": run_bank_hazards();
      "soak": run_soak();
      "commit_resets": run_commit_resets();
      default: stim.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(200);
    model.final_checks();
    if (model.lines_outstanding() != 0)
      stim.fail($sformatf("%0d output lines never sent", model.lines_outstanding()));
    if (model.words_checked == 0)
      stim.fail("no output word was checked");
    $display("%s: %0d register accesses checked, longest core access %0d ctl_clk cycles", test_name, accesses_checked, core_access_max_cycles);
    stop_requested = 1;
  end

endmodule
