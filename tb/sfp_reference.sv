// Rubicon-SFP reference model

`timescale 1ns/1ps

package sfp_reference;

  localparam int PIXELS = 640;
  localparam int WORDS = 80;
  localparam int COLUMNS = 80;
  localparam int SLICES = 8;
  localparam bit [31:0] IDENT = 32'h5346_5001;
  localparam real CTL_PERIOD_NS = 50.0;
  localparam real NEVER = 1.0e30;
  localparam int MAX_LINES = 480;
  localparam int BUFFERS = 4;

  // The core takes a commit when it opens a frame, up to OPENING_CYCLES before it
  // accepts the frame's first pixel, which is all the bench sees. A commit acknowledged
  // less than COMMIT_LEAD_CTL ctl_clk cycles before that pixel can go to either frame.
  localparam int OPENING_CYCLES = 40;
  localparam int COMMIT_LEAD_CTL = 10;

  // A control reset reaches the core's commit request within this many core_clk cycles,
  // so a frame that opens in that time may still take a pending commit.
  localparam int CTL_RESET_SEEN_CYCLES = 4;

  // After a core reset the committed set is loaded again and COMMIT reads 0 at most this
  // many ctl_clk cycles after core_rst_n is released. Setting writes wait until then.
  localparam int RELOAD_CTL = 10;

  // Status events can reach the register some way behind their port event, so a read
  // or clear closer than this to an event accepts either value of the bit.
  localparam real STATUS_MARGIN_NS = 2000.0;

  localparam int ADDR_CONTROL = 8'h00;
  localparam int ADDR_COMMIT = 8'h01;
  localparam int ADDR_LINES = 8'h02;
  localparam int ADDR_THRESHOLD = 8'h03;
  localparam int ADDR_TABLE_INDEX = 8'h04;
  localparam int ADDR_TABLE_DATA = 8'h05;
  localparam int ADDR_STATUS = 8'h06;
  localparam int ADDR_IDENT = 8'h07;
  localparam int ADDR_OFFSET0 = 8'h10;

  localparam int STATUS_EARLY_FRAME = 0;
  localparam int STATUS_LATE_FRAME = 1;
  localparam int STATUS_SHORT_LINE = 2;
  localparam int STATUS_LONG_LINE = 3;
  localparam int STATUS_VECTOR_DISCARD = 4;
  localparam int STATUS_VECTOR_WAIT = 5;
  localparam int STATUS_BITS = 6;

  typedef struct {
    bit enable;
    int lines;
    int threshold;
    int offset [SLICES];
  } settings_t;

  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int signed_field(bit [31:0] raw, int width);
    int value;
    value = int'(raw & ((32'd1 << width) - 1));
    if (raw[width-1])
      value = value - (1 << width);
    return value;
  endfunction

  // Floor division by 2**14 of a signed product
  function automatic int round_shift(int product);
    return (product + 8192) >>> 14;
  endfunction

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.enable = 0;
    settings.lines = 480;
    settings.threshold = 0;
    foreach (settings.offset[s])
      settings.offset[s] = 0;
    return settings;
  endfunction

  function automatic string settings_text(settings_t settings);
    string text;
    text = $sformatf("enable %0d lines %0d threshold %0d offsets", settings.enable, settings.lines, settings.threshold);
    foreach (settings.offset[s])
      text = {text, $sformatf(" %0d", settings.offset[s])};
    return text;
  endfunction

  class sfp_vector_set;
    bit [15:0] data [$];
    int owner;
    longint row0_cycle;
    longint row1_cycle;

    function new();
      owner = -1;
      row0_cycle = -1;
      row1_cycle = -1;
    endfunction
  endclass

  class sfp_frame;
    int number;
    settings_t settings;
    int rows;

    // input side
    bit closed;
    bit closed_early;
    bit aborted;
    int current_line;
    int next_x;
    bit line_open;
    int last_line;
    int sent_lines;
    int buffer;
    longint first_pixel_cycle [];
    bit takes_commit;
    sfp_vector_set vectors;

    // output side
    int projected_lines;
    int out_line;
    int out_word;

    function new(int number, settings_t settings);
      this.number = number;
      this.settings = settings;
      rows = (settings.lines + 7) / 8;
      closed = 0;
      closed_early = 0;
      aborted = 0;
      current_line = 0;
      next_x = 0;
      line_open = 0;
      last_line = 0;
      sent_lines = settings.lines;
      buffer = -1;
      first_pixel_cycle = new[MAX_LINES];
      takes_commit = 0;
      vectors = null;
      projected_lines = 0;
      out_line = 0;
      out_word = 0;
    endfunction
  endclass

  class sfp_model;
    int lanes;
    int errors;
    int bench_errors;
    int verbose;

    // control-domain registers
    bit ctl_enable;
    bit [8:0] ctl_lines;
    bit [4:0] ctl_threshold;
    bit [7:0] ctl_index;
    bit [6:0] ctl_offset [SLICES];

    // commit
    real core_period_ns;
    bit commit_pending;
    settings_t commit_settings;
    realtime commit_ack_time;
    realtime commit_taken_time;
    realtime commit_clear_deadline;
    settings_t working;
    realtime enable_change_time;

    // Committed set taken again after a core reset, and a commit cut by a control reset
    bit committed_valid;
    bit reloaded;
    bit settings_missing;
    bit frame_since_reset;
    realtime reload_done_time;
    bit reset_commit;
    realtime reset_commit_time;

    // A commit seen to complete before the model has seen the frame that takes it
    bit commit_done_early;
    settings_t done_settings;
    realtime done_time;

    // A frame that started within COMMIT_LEAD_CTL cycles of a commit acknowledge. The
    // flag mirrors the handle, because Verilator can drop a handle test inside ||.
    bit deciding;
    sfp_frame undecided;
    settings_t undecided_old;
    bit undecided_by_reset;
    int commits_taken_at_once;
    int commits_taken_later;

    // access in flight
    bit access_open;
    bit access_write;
    bit [7:0] access_addr;
    bit [31:0] access_data;
    realtime access_request_time;
    bit access_pending_commit;
    bit access_reload;

    // code table
    bit [31:0] table_entry [256];
    bit table_known [256];
    int table_busy_index;
    bit [31:0] table_busy_value;
    realtime table_busy_since;

    // Per-frame arrays live in pools indexed by the frame's buffer, because every
    // member access through a class handle costs a reference count in Verilator.
    bit [31:0] entry_pool [];
    bit present_pool [];
    byte unsigned destination_pool [];
    bit previous_pool [];
    bit buffer_busy [BUFFERS];
    int input_buffer;
    bit [63:0] line_words [WORDS];
    int words_frame;
    int words_line;

    // frames
    sfp_frame frames [$];
    sfp_frame current;
    int frame_count;
    bit after_frame;

    // vectors
    sfp_vector_set active_set;
    bit vector_seeking;
    bit vector_lenient;

    // A vec_frame_start taken while the open frame still waits for rows, kept for the
    // next frame. The flag mirrors the handle. One taken before the model has seen the
    // frame start must be followed by the frame's first pixel within the opening window.
    sfp_vector_set held_set;
    bit vector_held;
    longint held_cycle;

    // Frame starts taken at each input. A core reset keeps the counts, and frames that
    // either input had started before it are dropped at both.
    int pixel_starts;
    int vector_starts;
    int first_kept;
    bit dropping;
    int frames_dropped;

    // status
    bit status_has_event [STATUS_BITS];
    bit status_set [STATUS_BITS];
    realtime status_set_since [STATUS_BITS];
    realtime status_last_event [STATUS_BITS];
    realtime status_clear_request [STATUS_BITS];
    realtime status_clear_ack [STATUS_BITS];
    bit status_may [STATUS_BITS];

    // last word transferred
    int last_frame;
    int last_line;
    int last_word;

    // figures
    longint max_latency;
    int latency_lines;
    int words_checked;
    int lines_checked;
    int frames_checked;
    int pixels_recorded;
    int pixels_discarded;
    int vectors_discarded;

    function new(int lanes);
      this.lanes = lanes;
      errors = 0;
      bench_errors = 0;
      verbose = 0;
      foreach (table_known[e])
        table_known[e] = 0;
      table_busy_index = -1;
      frame_count = 0;
      entry_pool = new[BUFFERS * MAX_LINES * PIXELS];
      present_pool = new[BUFFERS * MAX_LINES * PIXELS];
      destination_pool = new[BUFFERS * SLICES * MAX_LINES * PIXELS];
      previous_pool = new[BUFFERS * SLICES * PIXELS];
      foreach (buffer_busy[b])
        buffer_busy[b] = 0;
      input_buffer = 0;
      words_frame = -1;
      words_line = -1;
      last_frame = -1;
      last_line = -1;
      last_word = -1;
      max_latency = 0;
      latency_lines = 0;
      words_checked = 0;
      lines_checked = 0;
      frames_checked = 0;
      pixels_recorded = 0;
      pixels_discarded = 0;
      vectors_discarded = 0;
      core_period_ns = 12.66;
      commit_pending = 0;
      commit_taken_time = -NEVER;
      commit_clear_deadline = -NEVER;
      enable_change_time = -NEVER;
      commit_done_early = 0;
      done_time = -NEVER;
      deciding = 0;
      undecided = null;
      undecided_by_reset = 0;
      committed_valid = 0;
      reloaded = 0;
      settings_missing = 0;
      frame_since_reset = 0;
      reload_done_time = -NEVER;
      reset_commit = 0;
      reset_commit_time = -NEVER;
      commits_taken_at_once = 0;
      commits_taken_later = 0;
      access_open = 0;
      reset_control_registers();
      working = reset_settings();
      current = null;
      after_frame = 0;
      active_set = null;
      vector_seeking = 1;
      vector_lenient = 0;
      held_set = null;
      vector_held = 0;
      held_cycle = -1;
      pixel_starts = 0;
      vector_starts = 0;
      first_kept = 0;
      dropping = 0;
      frames_dropped = 0;
      for (int b = 0; b < STATUS_BITS; b++) begin
        status_has_event[b] = 0;
        status_set[b] = 0;
        status_set_since[b] = NEVER;
        status_last_event[b] = -NEVER;
        status_clear_request[b] = -NEVER;
        status_clear_ack[b] = -NEVER;
        status_may[b] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR %0t: %s", $realtime, text);
    endfunction

    // Stimulus that the interface leaves undefined is a bench fault, not a design fault.
    function void bench_error(string text);
      bench_errors++;
      errors++;
      $display("ERROR %0t: bench stimulus: %s", $realtime, text);
    endfunction

    function void reset_control_registers();
      ctl_enable = 0;
      ctl_lines = 9'd480;
      ctl_threshold = 0;
      ctl_index = 0;
      foreach (ctl_offset[s])
        ctl_offset[s] = 0;
    endfunction

    function settings_t control_settings();
      settings_t settings;
      settings.enable = ctl_enable;
      settings.lines = clip(int'(ctl_lines), 8, 480);
      settings.threshold = int'(ctl_threshold);
      foreach (settings.offset[s])
        settings.offset[s] = clip(signed_field(ctl_offset[s], 7), -32, 32);
      return settings;
    endfunction

    // Status events

    function void status_event(int bit_index, realtime now, bit certain);
      status_has_event[bit_index] = 1;
      status_last_event[bit_index] = now;
      if (certain && !status_set[bit_index]) begin
        status_set[bit_index] = 1;
        status_set_since[bit_index] = now;
      end
    endfunction

    function void status_clear(int bit_index, realtime request, realtime ack);
      status_set[bit_index] = 0;
      status_set_since[bit_index] = NEVER;
      status_clear_request[bit_index] = request;
      status_clear_ack[bit_index] = ack;
    endfunction

    function void status_allow(int bit_index);
      status_may[bit_index] = 1;
    endfunction

    function void status_expect(realtime request, realtime ack, output bit [31:0] expected, output bit [31:0] dont_care);
      expected = 0;
      dont_care = 0;
      for (int b = 0; b < STATUS_BITS; b++) begin
        bit must_set;
        bit must_clear;
        must_set = status_set[b] && (status_set_since[b] + STATUS_MARGIN_NS < request);
        must_clear = !status_has_event[b] || (status_last_event[b] < status_clear_request[b] - STATUS_MARGIN_NS && status_clear_ack[b] < request);
        if (must_set)
          expected[b] = 1;
        else if (must_clear && !status_may[b])
          expected[b] = 0;
        else
          dont_care[b] = 1;
      end
      expected[8] = working.enable;
      if (enable_change_time > request - STATUS_MARGIN_NS)
        dont_care[8] = 1;
      if (deciding)
        if (undecided_old.enable != working.enable)
          dont_care[8] = 1;
    endfunction

    // Code table

    function bit [31:0] table_lookup(bit [7:0] gray, realtime now);
      if (table_busy_index == int'(gray) && table_busy_value != table_entry[gray] && now >= table_busy_since)
        bench_error($sformatf("pixel of gray %0d accepted while its table entry is being written", gray));
      if (!table_known[gray])
        bench_error($sformatf("pixel of gray %0d uses a table entry that was never loaded", gray));
      return table_entry[gray];
    endfunction

    // Register port

    function bit is_setting(bit [7:0] addr);
      return addr == ADDR_CONTROL || addr == ADDR_LINES || addr == ADDR_THRESHOLD ||
             (addr >= ADDR_OFFSET0 && addr < ADDR_OFFSET0 + SLICES);
    endfunction

    function bit is_core_access(bit [7:0] addr);
      return addr == ADDR_TABLE_DATA || addr == ADDR_STATUS;
    endfunction

    function void reg_request(bit write, bit [7:0] addr, bit [31:0] data, realtime now);
      access_open = 1;
      access_write = write;
      access_addr = addr;
      access_data = data;
      access_request_time = now;
      access_reload = write && (is_setting(addr) || addr == ADDR_COMMIT) && now < reload_done_time;
      access_pending_commit = write && (commit_pending || (deciding && !undecided_by_reset)) && !access_reload &&
                              (is_setting(addr) || addr == ADDR_COMMIT);
      if (write && addr == ADDR_TABLE_DATA) begin
        table_busy_index = ctl_index;
        table_busy_value = data;
        table_busy_since = now;
      end
    endfunction

    // Kind of the access for its timing check: 0 control domain, 1 core, 2 held by a commit
    function int reg_complete(realtime now, output bit [31:0] expected, output bit [31:0] dont_care);
      int kind;
      expected = 0;
      dont_care = 0;
      if (!access_open) begin
        error("reg_ack rose with no access open");
        return 0;
      end
      access_open = 0;
      kind = is_core_access(access_addr) ? 1 : 0;
      // A held write completes only after the core has taken the commit. Before the
      // model has seen that frame, the frame's first pixel must follow within the
      // opening window, which start_frame checks.
      if (access_reload) begin
        kind = 2;
        if (now > reload_done_time + 3 * CTL_PERIOD_NS + 1.0)
          error($sformatf("write to 0x%02h held %0.1f ns after the core reset was released, beyond the reload",
                          access_addr, now - reload_done_time + RELOAD_CTL * CTL_PERIOD_NS));
      end
      if (access_pending_commit) begin
        kind = 2;
        if (commit_pending)
          commit_completed(now);
        else if (deciding)
          resolve_commit(1, now);
        else if (commit_taken_time < access_request_time)
          error($sformatf("write to 0x%02h acknowledged while a commit was pending", access_addr));
      end
      if (access_write) begin
        case (access_addr)
          ADDR_CONTROL: ctl_enable = access_data[0];
          ADDR_COMMIT:
            if (access_data[0]) begin
              commit_pending = 1;
              committed_valid = 1;
              commit_settings = control_settings();
              commit_ack_time = now;
              commit_clear_deadline = NEVER;

              // Before the first frame after a core reset the core loads a commit at once
              if (settings_missing && !frame_since_reset) begin
                if (working.enable != commit_settings.enable)
                  enable_change_time = now + RELOAD_CTL * CTL_PERIOD_NS;
                working = commit_settings;
                commit_pending = 0;
                settings_missing = 0;
                commit_clear_deadline = now + RELOAD_CTL * CTL_PERIOD_NS;
              end
            end
          ADDR_LINES: ctl_lines = access_data[8:0];
          ADDR_THRESHOLD: ctl_threshold = access_data[4:0];
          ADDR_TABLE_INDEX: ctl_index = access_data[7:0];
          ADDR_TABLE_DATA: begin
            table_entry[ctl_index] = access_data;
            table_known[ctl_index] = 1;
            table_busy_index = -1;
            ctl_index = ctl_index + 1;
          end
          ADDR_STATUS:
            for (int b = 0; b < STATUS_BITS; b++)
              if (access_data[b])
                status_clear(b, access_request_time, now);
          default:
            if (access_addr >= ADDR_OFFSET0 && access_addr < ADDR_OFFSET0 + SLICES)
              ctl_offset[access_addr - ADDR_OFFSET0] = access_data[6:0];
        endcase
      end
      else begin
        case (access_addr)
          ADDR_CONTROL: expected = {31'b0, ctl_enable};
          ADDR_COMMIT: begin
            expected = {31'b0, commit_pending};
            if (!commit_pending && commit_clear_deadline > access_request_time)
              dont_care[0] = 1;
            if (commit_pending || (deciding && !undecided_by_reset))
              dont_care[0] = 1;
          end
          ADDR_LINES: expected = {23'b0, ctl_lines};
          ADDR_THRESHOLD: expected = {27'b0, ctl_threshold};
          ADDR_TABLE_INDEX: expected = {24'b0, ctl_index};
          ADDR_TABLE_DATA: begin
            expected = table_entry[ctl_index];
            if (!table_known[ctl_index])
              dont_care = '1;
            ctl_index = ctl_index + 1;
          end
          ADDR_STATUS: status_expect(access_request_time, now, expected, dont_care);
          ADDR_IDENT: expected = IDENT;
          default:
            if (access_addr >= ADDR_OFFSET0 && access_addr < ADDR_OFFSET0 + SLICES)
              expected = {25'b0, ctl_offset[access_addr - ADDR_OFFSET0]};
        endcase
      end
      return kind;
    endfunction

    function void ctl_reset(realtime now);
      if (access_open) begin
        if (access_write && access_addr == ADDR_TABLE_DATA && table_entry[ctl_index] != access_data)
          bench_error("control reset during a table write that changes the entry");
        if (access_write && access_addr == ADDR_STATUS)
          bench_error("control reset during a status clear");
        if (access_write && access_addr == ADDR_COMMIT)
          bench_error("control reset during a commit write");
        table_busy_index = -1;
        access_open = 0;
      end
      if (deciding && !undecided_by_reset)
        bench_error("control reset while a commit inside the lead is unresolved");

      // The committed set has no reset, so a frame that opens before the core sees the
      // request fall still takes all of it
      if (commit_pending && !reloaded) begin
        reset_commit = 1;
        reset_commit_time = now;
        if (verbose > 0)
          $display("model: control reset with a commit pending, %s", settings_text(commit_settings));
      end
      commit_pending = 0;
      reloaded = 0;
      committed_valid = 0;
      commit_clear_deadline = -NEVER;
      reset_control_registers();
    endfunction

    // Commit completion

    // Evidence that the core has taken the pending commit: a held write acknowledged,
    // or COMMIT read as 0. The frame that takes it has opened but not yet been seen.
    function void commit_completed(realtime now);
      commit_done_early = 1;
      done_settings = commit_settings;
      done_time = now;
      commit_pending = 0;
      if (verbose > 0)
        $display("model: commit acknowledged at %0.1f ns seen complete at %0.1f ns, before its frame", commit_ack_time, now);
    endfunction

    // Settle a frame that started inside the commit lead
    function void resolve_commit(bit taken, realtime now);
      sfp_frame frame;
      frame = undecided;
      deciding = 0;
      undecided = null;
      if (undecided_old.enable != frame.settings.enable)
        enable_change_time = now;
      if (undecided_by_reset) begin
        undecided_by_reset = 0;
        if (taken)
          $display("model: frame %0d took the committed set, first pixel %0.1f ns after a control reset", frame.number,
                   commit_taken_time - reset_commit_time);
        else
          $display("model: frame %0d kept the working set, first pixel %0.1f ns after a control reset", frame.number,
                   commit_taken_time - reset_commit_time);
        if (!taken) begin
          frame.settings = undecided_old;
          working = undecided_old;
        end
      end
      else if (taken) begin
        commits_taken_at_once++;
        $display("model: frame %0d took the commit acknowledged %0.1f ns before its first pixel", frame.number,
                 commit_taken_time - commit_ack_time);
      end
      else begin
        commits_taken_later++;
        $display("model: frame %0d left the commit acknowledged %0.1f ns before its first pixel to the next frame",
                 frame.number, commit_taken_time - commit_ack_time);
        frame.settings = undecided_old;
        frame.takes_commit = 0;
        working = undecided_old;
        commit_pending = 1;
        commit_taken_time = -NEVER;
        commit_clear_deadline = -NEVER;
      end

      // Vectors let in under either row count must fit the one that applies
      frame.rows = (frame.settings.lines + 7) / 8;
      if (frame.vectors != null)
        if (frame.vectors.data.size() > admitted_rows(frame) * COLUMNS)
          error($sformatf("frame %0d: %0d vectors accepted, more than its %0d rows allow at source line %0d",
                          frame.number, frame.vectors.data.size(), admitted_rows(frame), frame.current_line));
    endfunction

    // Settle a frame that opened at a control reset from the working ENABLE that STATUS
    // bit 8 shows, since COMMIT is cleared by that reset
    function void settle_by_enable(bit enable, realtime now);
      if (!deciding || !undecided_by_reset) begin
        bench_error("no frame waits to be settled after a control reset");
        return;
      end
      if (undecided.settings.enable == undecided_old.enable) begin
        bench_error("the working and committed sets have the same ENABLE, so STATUS cannot tell them apart");
        return;
      end
      resolve_commit(enable == undecided.settings.enable, now);
    endfunction

    // The bench reports every COMMIT read here, after the register check
    function void commit_read(bit value, realtime request, realtime ack);
      if (deciding && undecided_by_reset)
        return;
      if (!value && reloaded)
        return;
      if (!value) begin
        if (commit_pending)
          commit_completed(ack);
        else if (deciding)
          resolve_commit(1, ack);
      end
      else if (deciding)
        if (request >= commit_clear_deadline)
          resolve_commit(0, ack);
    endfunction

    // Checks that only the end of a run can make
    function void final_checks();
      if (commit_done_early)
        error($sformatf("commit seen complete at %0.1f ns, but no frame started", done_time));
      if (deciding)
        bench_error($sformatf("frame %0d: commit never resolved", undecided.number));
      if (active_set != null)
        if (active_set.owner < 0 && active_set.row1_cycle >= 0)
          error($sformatf("vector row 1 accepted at cycle %0d, but no frame opened", active_set.row1_cycle));
      if (vector_held && held_cycle >= 0)
        error($sformatf("vec_frame_start accepted at cycle %0d with row 0 of the next frame unclaimed, but no frame opened", held_cycle));
    endfunction

    // Core reset

    function void core_reset(realtime now);
      foreach (frames[f])
        frames[f].aborted = 1;
      current = null;
      after_frame = 0;
      active_set = null;
      vector_seeking = 1;
      vector_lenient = 0;
      held_set = null;
      vector_held = 0;
      held_cycle = -1;
      dropping = 0;
      first_kept = (pixel_starts > vector_starts) ? pixel_starts : vector_starts;
      if (pixel_starts != vector_starts)
        $display("model: core reset after %0d pixel and %0d vector frame starts, so frame starts from %0d on are kept",
                 pixel_starts, vector_starts, first_kept);
      if (working.enable)
        enable_change_time = now;
      working = reset_settings();
      for (int b = 0; b < STATUS_BITS; b++)
        status_clear(b, now, now);
      if (!commit_pending && commit_taken_time > now - 20 * CTL_PERIOD_NS)
        bench_error("core reset while a commit was completing");
      if (commit_done_early || deciding)
        bench_error("core reset while a commit was completing");

      // Take the last committed set again after the release, unless a control reset has
      // cleared the register file since the last commit
      settings_missing = 1;
      frame_since_reset = 0;
      if (committed_valid) begin
        commit_pending = 1;
        reloaded = 1;
        commit_ack_time = now;
        commit_clear_deadline = NEVER;
        reload_done_time = NEVER;
      end
      commit_done_early = 0;
      deciding = 0;
      undecided = null;
      undecided_by_reset = 0;
      reset_commit = 0;
    endfunction

    // Both resets asserted together clear the counts, and the next frame start at each
    // input then begins the first frame
    function void clear_frame_counts();
      pixel_starts = 0;
      vector_starts = 0;
      first_kept = 0;
    endfunction

    function void core_release(realtime now);
      if (!reloaded)
        return;
      if (verbose > 0)
        $display("model: core reset released, committed set loaded again, %s", settings_text(commit_settings));
      if (working.enable != commit_settings.enable)
        enable_change_time = now + RELOAD_CTL * CTL_PERIOD_NS;
      working = commit_settings;
      commit_pending = 0;
      reloaded = 0;
      settings_missing = 0;
      reload_done_time = now + RELOAD_CTL * CTL_PERIOD_NS;
      commit_clear_deadline = reload_done_time;
    endfunction

    // Pixel input

    // Test handles on their own, because the simulator may evaluate both sides of &&.
    function bit frame_open();
      if (current == null)
        return 0;
      return !current.closed;
    endfunction

    function bit set_unclaimed();
      if (active_set == null)
        return 0;
      return active_set.owner < 0;
    endfunction

    function int acquire_buffer(int lines);
      for (int b = 0; b < BUFFERS; b++)
        if (!buffer_busy[b]) begin
          buffer_busy[b] = 1;
          for (int index = 0; index < lines * PIXELS; index++)
            present_pool[b * MAX_LINES * PIXELS + index] = 0;
          for (int s = 0; s < SLICES; s++)
            for (int index = 0; index < lines * PIXELS; index++)
              destination_pool[((b * SLICES + s) * MAX_LINES) * PIXELS + index] = 0;
          input_buffer = b;
          return b;
        end
      error("reference model out of frame buffers");
      return 0;
    endfunction

    function void start_frame(realtime now, longint cycle);
      sfp_frame frame;
      bit takes_commit, either;
      int clear_lines;
      settings_t previous;
      takes_commit = 0;
      either = 0;
      previous = working;
      if (deciding)
        bench_error($sformatf("frame start before the commit of frame %0d was resolved", undecided.number));

      // Commit already seen complete, so this frame opened with it
      if (commit_done_early) begin
        if (now > done_time + OPENING_CYCLES * core_period_ns + 1.0)
          error($sformatf("commit seen complete at %0.1f ns, %0.1f ns before the first pixel of the frame that takes it",
                          done_time, now - done_time));
        working = done_settings;
        commit_done_early = 0;
        takes_commit = 1;
      end

      // Pending commit, taken for certain outside the lead and either way inside it
      else if (commit_pending) begin
        working = commit_settings;
        commit_pending = 0;
        takes_commit = 1;
        either = now < commit_ack_time + COMMIT_LEAD_CTL * CTL_PERIOD_NS;
      end

      // Commit cut by a control reset, which this frame takes whole or not at all
      else if (reset_commit) begin
        if (now <= reset_commit_time + (CTL_RESET_SEEN_CYCLES + OPENING_CYCLES + 1) * core_period_ns) begin
          working = commit_settings;
          either = 1;
          undecided_by_reset = 1;
          commit_taken_time = now;
          if (working.enable != previous.enable)
            enable_change_time = now;
        end
      end
      reset_commit = 0;
      frame_since_reset = 1;
      if (takes_commit) begin
        if (working.enable != previous.enable)
          enable_change_time = now;
        commit_taken_time = now;
        commit_clear_deadline = NEVER;
      end
      frame = new(frame_count, working);
      frame.takes_commit = takes_commit;
      clear_lines = frame.settings.lines;
      if (either) begin
        deciding = 1;
        undecided = frame;
        undecided_old = previous;
        if ((previous.lines + 7) / 8 > frame.rows)
          frame.rows = (previous.lines + 7) / 8;
        if (previous.lines > clear_lines)
          clear_lines = previous.lines;
        if (verbose > 0)
          $display("model: frame %0d starts %0.1f ns after a commit acknowledge, either settings allowed", frame.number,
                   now - commit_ack_time);
      end
      retire_frames();
      frame.buffer = acquire_buffer(clear_lines);
      frame_count++;
      if (verbose > 0)
        $display("model: frame %0d starts at cycle %0d, %s", frame.number, cycle, settings_text(frame.settings));
      if (set_unclaimed()) begin
        frame.vectors = active_set;
        active_set.owner = frame.number;
        if (active_set.data.size() > 80 * frame.rows)
          error($sformatf("frame %0d: %0d vectors accepted before its start, more than its %0d rows", frame.number, active_set.data.size(), frame.rows));
        if (active_set.row1_cycle >= 0 && cycle - active_set.row1_cycle > OPENING_CYCLES)
          error($sformatf("frame %0d: vector row 1 accepted %0d cycles before the frame's first pixel, before the frame opened",
                          frame.number, cycle - active_set.row1_cycle));
        if (vector_held && held_cycle >= 0 && cycle - held_cycle > OPENING_CYCLES)
          error($sformatf("frame %0d: the next vec_frame_start accepted %0d cycles before the frame's first pixel, before the frame opened",
                          frame.number, cycle - held_cycle));
        held_cycle = -1;
      end
      frames.push_back(frame);
      current = frame;
    endfunction

    function void close_frame(bit early, realtime now);
      if (deciding)
        if (current.number == undecided.number)
          bench_error($sformatf("frame %0d ended before its commit was resolved", current.number));
      current.closed = 1;
      current.closed_early = early;
      current.last_line = current.current_line;
      if (early)
        current.sent_lines = (current.last_line + 2 < current.settings.lines - 1) ? current.last_line + 3 : current.settings.lines;
      else
        current.sent_lines = current.settings.lines;
      if (verbose > 0)
        $display("model: frame %0d closed%s after line %0d, %0d lines to send", current.number, early ? " early" : "", current.last_line, current.sent_lines);
      after_frame = 1;

      // Release a held vec_frame_start as row 0 of the next frame
      if (vector_held) begin
        active_set = held_set;
        held_set = null;
        vector_held = 0;
        vector_seeking = 0;
        vector_lenient = 0;
      end
    endfunction

    // A frame start at the pins, not yet taken, ends the open frame as pixel() does when
    // it takes one
    function void frame_start_offered(realtime now);
      if (!frame_open())
        return;
      if (current.current_line == current.settings.lines - 1) begin
        status_event(STATUS_SHORT_LINE, now, 0);
        status_event(STATUS_EARLY_FRAME, now, 0);
        close_frame(0, now);
        return;
      end
      if (current.line_open)
        status_event(STATUS_SHORT_LINE, now, 0);
      status_event(STATUS_EARLY_FRAME, now, 1);
      close_frame(1, now);
    endfunction

    function void record_pixel(bit [7:0] gray, realtime now, longint cycle);
      int index;
      index = input_buffer * MAX_LINES * PIXELS + current.current_line * PIXELS + current.next_x;
      entry_pool[index] = table_lookup(gray, now);
      present_pool[index] = 1;
      if (current.next_x == 0)
        current.first_pixel_cycle[current.current_line] = cycle;
      if (current.current_line == 1 && current.next_x == 0 && current.takes_commit)
        commit_clear_deadline = now + 20 * CTL_PERIOD_NS;
      if (deciding && current.current_line == 2 && current.next_x == 0)
        if (current.number == undecided.number)
          bench_error($sformatf("frame %0d reached line 2 before its commit was resolved", current.number));
      pixels_recorded++;
      current.next_x++;
      if (current.next_x == PIXELS) begin
        current.line_open = 0;
        if (current.current_line == current.settings.lines - 1)
          close_frame(0, now);
      end
    endfunction

    // Returns the line of the recorded pixel and its column in x, or -1 when discarded.
    function int pixel(bit [7:0] gray, bit line_start, bit frame_start, realtime now, longint cycle, output int x);
      int y;
      x = -1;
      if (frame_start && !line_start) begin
        bench_error("pix_frame_start without pix_line_start");
        return -1;
      end

      // Drop a frame that either input had started before the core reset
      if (frame_start) begin
        pixel_starts++;
        dropping = pixel_starts <= first_kept;
        if (dropping) begin
          frames_dropped++;
          pixels_discarded++;
          $display("model: frame start %0d dropped at cycle %0d, because it was started before the core reset",
                   pixel_starts - 1, cycle);
          return -1;
        end
      end
      if (dropping) begin
        pixels_discarded++;
        return -1;
      end

      if (frame_start) begin
        if (frame_open()) begin
          // A frame start inside the last line ends that line short and the frame in
          // full. The interface leaves open which status bits this sets.
          if (current.current_line == current.settings.lines - 1) begin
            status_event(STATUS_SHORT_LINE, now, 0);
            status_event(STATUS_EARLY_FRAME, now, 0);
            close_frame(0, now);
          end
          else begin
            if (current.line_open) begin
              status_event(STATUS_SHORT_LINE, now, 0);
            end
            status_event(STATUS_EARLY_FRAME, now, 1);
            close_frame(1, now);
          end
        end
        start_frame(now, cycle);
        current.current_line = 0;
        current.next_x = 0;
        current.line_open = 1;
        x = 0;
        record_pixel(gray, now, cycle);
        return 0;
      end
      // Pixels discarded after a core reset, before the first frame after it, set no bit
      if (!frame_open()) begin
        pixels_discarded++;
        if (after_frame) begin
          status_event(STATUS_LATE_FRAME, now, 1);
          status_event(STATUS_LONG_LINE, now, 0);
        end
        return -1;
      end
      if (line_start) begin
        if (current.line_open)
          status_event(STATUS_SHORT_LINE, now, 1);
        if (current.current_line == current.settings.lines - 1) begin
          bench_error("line start after a short last line");
          return -1;
        end

        // Discard a line start whose rows can no longer come
        if (rows_stuck(current.current_line + 1)) begin
          current.line_open = 0;
          pixels_discarded++;
          status_event(STATUS_LONG_LINE, now, 1);
          if (verbose > 0)
            $display("model: line start discarded at cycle %0d, line %0d waits for a row behind a held vec_frame_start",
                     cycle, current.current_line + 1);
          return -1;
        end
        current.current_line++;
        current.next_x = 0;
        current.line_open = 1;
        y = current.current_line;
        x = 0;
        record_pixel(gray, now, cycle);
        return y;
      end
      if (!current.line_open) begin
        pixels_discarded++;
        status_event(STATUS_LONG_LINE, now, 1);
        return -1;
      end
      y = current.current_line;
      x = current.next_x;
      record_pixel(gray, now, cycle);
      return y;
    endfunction

    // Rows that source line y needs, with row r + 1 from line 8r + 4 on
    function int needed_rows(sfp_frame frame, int y);
      int rows;
      rows = (y + 4) / 8 + 1;
      return (rows < frame.rows) ? rows : frame.rows;
    endfunction

    // Once the next frame's vec_frame_start is held in the block, the vector input takes
    // nothing more for the open frame. A line whose rows are short then never starts.
    function bit rows_stuck(int y);
      int stored;
      if (!vector_held)
        return 0;
      stored = (current.vectors == null) ? 0 : current.vectors.data.size() / COLUMNS;
      return stored < needed_rows(current, y);
    endfunction

    // Vector input

    // The line about to be issued counts as started, which admits the next row in the
    // drain gap before its first pixel. Before the model sees a frame start, row 1 is
    // let through here and checked against the opening window in start_frame.
    function int admitted_rows(sfp_frame frame);
      int rows, line;
      if (frame == null)
        return 2;
      line = frame.current_line;
      if (!frame.line_open && frame.next_x == PIXELS)
        line++;
      rows = (line + 4) / 8 + 2;
      return (rows < frame.rows) ? rows : frame.rows;
    endfunction

    function void vector(bit [15:0] data, bit frame_start, realtime now, longint cycle);
      sfp_frame owner;
      int index;
      if (vector_held) begin
        error($sformatf("vector accepted at cycle %0d while a vec_frame_start is held for the next frame", cycle));
        return;
      end
      if (frame_start) begin
        vector_starts++;

        // Discard a vector frame that either input had started before the core reset
        if (vector_starts <= first_kept) begin
          vectors_discarded++;
          status_event(STATUS_VECTOR_DISCARD, now, 1);
          vector_seeking = 1;
          $display("model: vec_frame_start %0d discarded at cycle %0d, because it was started before the core reset",
                   vector_starts - 1, cycle);
          return;
        end

        // Hold the start while the open frame, or the one about to open, has its own vectors
        if (set_unclaimed() || (frame_open() ? current.vectors != null : 1'b0)) begin
          held_set = new();
          held_set.data.push_back(data);
          vector_held = 1;
          held_cycle = set_unclaimed() ? cycle : -1;

          // A line start already taken for a line that still waits for its rows would now
          // be discarded by the block, after the model has counted it as a line
          if (frame_open() ? current.vectors != null : 1'b0)
            if (current.line_open && current.vectors.data.size() / COLUMNS < needed_rows(current, current.current_line))
              bench_error($sformatf("vec_frame_start held at cycle %0d while line %0d waits for its rows after its line start",
                                    cycle, current.current_line));
          if (set_unclaimed())
            $display("model: vec_frame_start held at cycle %0d before the frame that owns row 0 has started", cycle);
          else
            $display("model: vec_frame_start held at cycle %0d while frame %0d is open", cycle, current.number);
          return;
        end
        if (verbose > 0)
          $display("model: vec_frame_start accepted at cycle %0d, frame %0d %s", cycle, current_frame_number(), frame_open() ? "open" : "closed");
        active_set = new();
        active_set.data.push_back(data);
        vector_seeking = 0;
        vector_lenient = 0;
        if (frame_open() ? current.vectors == null : 1'b0) begin
          current.vectors = active_set;
          active_set.owner = current.number;
        end
        return;
      end
      if (vector_seeking || active_set == null) begin
        vectors_discarded++;
        if (verbose > 0)
          $display("model: vector discarded while seeking at cycle %0d", cycle);
        status_event(STATUS_VECTOR_DISCARD, now, !vector_lenient);
        return;
      end
      owner = null;
      if (current != null)
        if (active_set.owner >= 0 && current.number == active_set.owner)
          owner = current;
      // The rest of a frame that ended early may still go into that frame until its
      // last lines have drained, so these discards are not certain.
      if (active_set.owner >= 0 && owner == null) begin
        vectors_discarded++;
        status_event(STATUS_VECTOR_DISCARD, now, 0);
        vector_seeking = 1;
        vector_lenient = 1;
        return;
      end
      if (owner == null ? 1'b0 : owner.closed) begin
        vectors_discarded++;
        if (owner.closed_early || active_set.data.size() < 80 * owner.rows) begin
          status_event(STATUS_VECTOR_DISCARD, now, 0);
          vector_lenient = 1;
        end
        else begin
          if (verbose > 0)
            $display("model: vector beyond the %0d rows of frame %0d discarded at cycle %0d", owner.rows, owner.number, cycle);
          status_event(STATUS_VECTOR_DISCARD, now, 1);
        end
        vector_seeking = 1;
        return;
      end
      index = active_set.data.size();
      if (owner == null && index == COLUMNS)
        active_set.row1_cycle = cycle;
      if (index / COLUMNS >= admitted_rows(owner))
        error($sformatf("vector row %0d accepted at source line %0d, only %0d rows may be admitted", index / COLUMNS,
                        (owner == null) ? -1 : owner.current_line, admitted_rows(owner)));
      active_set.data.push_back(data);
      if (active_set.data.size() == COLUMNS)
        active_set.row0_cycle = cycle;
    endfunction

    // Projection

    // Block vectors of one row after the clip and the confidence threshold
    function void decode_row(sfp_frame frame, int row, output int vx [COLUMNS], output int vy [COLUMNS]);
      for (int column = 0; column < COLUMNS; column++) begin
        bit [15:0] raw;
        raw = frame.vectors.data[row * COLUMNS + column];
        vx[column] = clip(signed_field({16'b0, raw[15:9]}, 7), -63, 63);
        vy[column] = clip(signed_field({16'b0, raw[8:5]}, 4), -4, 4);
        if (int'(raw[4:0]) < frame.settings.threshold) begin
          vx[column] = 0;
          vy[column] = 0;
        end
      end
    endfunction

    function void project_line(sfp_frame frame, int y);
      int upper, lower, lower_weight, lines, buffer, base;
      int upper_x [COLUMNS], upper_y [COLUMNS], lower_x [COLUMNS], lower_y [COLUMNS];
      int offset [SLICES];
      bit [31:0] entry [PIXELS];
      bit present [PIXELS];
      lines = frame.settings.lines;
      if (y % 8 < 4) begin
        upper = y / 8 - 1;
        lower = y / 8;
        lower_weight = 2 * (y % 8) + 9;
      end
      else begin
        upper = y / 8;
        lower = y / 8 + 1;
        lower_weight = 2 * (y % 8) - 7;
      end
      upper = clip(upper, 0, frame.rows - 1);
      lower = clip(lower, 0, frame.rows - 1);
      if (frame.vectors == null ? 1'b1 : frame.vectors.data.size() < (lower + 1) * COLUMNS) begin
        error($sformatf("frame %0d: source line %0d was issued before vector row %0d arrived", frame.number, y, lower));
        return;
      end
      decode_row(frame, upper, upper_x, upper_y);
      decode_row(frame, lower, lower_x, lower_y);
      for (int s = 0; s < SLICES; s++)
        offset[s] = (s < SLICES - lanes) ? 0 : frame.settings.offset[s];
      buffer = frame.buffer;
      for (int x = 0; x < PIXELS; x++) begin
        entry[x] = entry_pool[(buffer * MAX_LINES + y) * PIXELS + x];
        present[x] = present_pool[(buffer * MAX_LINES + y) * PIXELS + x];
      end
      base = buffer * SLICES * MAX_LINES * PIXELS;

      for (int x = 0; x < PIXELS; x++) begin
        int left, right, right_weight, vx256, vy256;
        if (!present[x])
          continue;
        if (x % 8 < 4) begin
          left = x / 8 - 1;
          right = x / 8;
          right_weight = 2 * (x % 8) + 9;
        end
        else begin
          left = x / 8;
          right = x / 8 + 1;
          right_weight = 2 * (x % 8) - 7;
        end
        left = clip(left, 0, COLUMNS - 1);
        right = clip(right, 0, COLUMNS - 1);
        vx256 = (16 - lower_weight) * ((16 - right_weight) * upper_x[left] + right_weight * upper_x[right]) +
                lower_weight * ((16 - right_weight) * lower_x[left] + right_weight * lower_x[right]);
        vy256 = (16 - lower_weight) * ((16 - right_weight) * upper_y[left] + right_weight * upper_y[right]) +
                lower_weight * ((16 - right_weight) * lower_y[left] + right_weight * lower_y[right]);
        for (int s = 0; s < SLICES; s++) begin
          int xd, yd, weight, index;
          xd = x + round_shift(vx256 * offset[s]);
          yd = y + clip(round_shift(vy256 * offset[s]), -2, 2);
          if (xd < 0 || xd >= PIXELS || yd < 0 || yd >= lines)
            continue;
          weight = int'(entry[x][8 + 3 * s +: 3]);
          if (weight == 0)
            weight = 1;
          index = base + (s * MAX_LINES + yd) * PIXELS + xd;
          if (weight > int'(destination_pool[index] >> 1))
            destination_pool[index] = byte'(weight * 2 + int'(entry[x][s]));
        end
      end
    endfunction

    function void compute_line(sfp_frame frame, int d);
      int last_source, buffer;
      bit filled [SLICES][PIXELS];
      last_source = frame.closed ? frame.last_line : frame.current_line;
      if (d + 2 < last_source)
        last_source = d + 2;
      while (frame.projected_lines <= last_source) begin
        project_line(frame, frame.projected_lines);
        frame.projected_lines++;
      end
      buffer = frame.buffer;
      for (int s = 0; s < SLICES; s++) begin
        int base, above, leftmost;
        bit last_bit;
        base = ((buffer * SLICES + s) * MAX_LINES + d) * PIXELS;
        above = (buffer * SLICES + s) * PIXELS;
        leftmost = -1;
        for (int x = 0; x < PIXELS && leftmost < 0; x++)
          if (destination_pool[base + x] != 0)
            leftmost = x;
        if (leftmost < 0) begin
          for (int x = 0; x < PIXELS; x++)
            filled[s][x] = (d == 0) ? 1'b0 : previous_pool[above + x];
        end
        else begin
          last_bit = destination_pool[base + leftmost][0];
          for (int x = 0; x < PIXELS; x++) begin
            if (destination_pool[base + x] != 0)
              last_bit = destination_pool[base + x][0];
            filled[s][x] = last_bit;
          end
        end
        for (int x = 0; x < PIXELS; x++)
          previous_pool[above + x] = filled[s][x];
      end
      for (int w = 0; w < WORDS; w++)
        for (int s = 0; s < SLICES; s++)
          for (int p = 0; p < 8; p++)
            line_words[w][8 * s + p] = filled[s][8 * w + p];
      words_frame = frame.number;
      words_line = d;
    endfunction

    // Output

    function bit frame_finished(sfp_frame frame);
      if (frame.aborted)
        return 1;
      if (!frame.settings.enable)
        return frame.closed;
      return frame.closed && frame.out_line >= frame.sent_lines;
    endfunction

    function void retire_frames();
      while (frames.size() > 0 && frame_finished(frames[0])) begin
        if (frames[0].buffer >= 0)
          buffer_busy[frames[0].buffer] = 0;
        void'(frames.pop_front());
      end
    endfunction

    function bit source_line_done(sfp_frame frame, int line);
      if (frame.closed)
        return 1;
      if (frame.current_line > line)
        return 1;
      return frame.current_line == line && !frame.line_open && frame.next_x == PIXELS;
    endfunction

    // Returns 1 when the word is the expected one.
    function bit output_word(bit [63:0] data, bit frame_start, realtime now, longint cycle, bit check_latency, longint latency_limit);
      sfp_frame frame;
      int d, w;
      bit [63:0] expected;
      retire_frames();
      if (frames.size() == 0) begin
        if (frames_dropped > 0)
          error($sformatf("output word %016h with no frame to send, after a frame start was dropped at a core reset", data));
        else
          error($sformatf("output word %016h with no frame to send", data));
        return 0;
      end
      frame = frames[0];
      if (!frame.settings.enable) begin
        error($sformatf("output word %016h during frame %0d, which is not enabled", data, frame.number));
        return 0;
      end
      d = frame.out_line;
      w = frame.out_word;
      last_frame = frame.number;
      last_line = d;
      last_word = w;
      if (frame.closed && d >= frame.sent_lines) begin
        error($sformatf("frame %0d: output beyond its %0d lines", frame.number, frame.sent_lines));
        return 0;
      end
      if (w == 0 && !source_line_done(frame, d + 2) && d + 2 < frame.settings.lines) begin
        error($sformatf("frame %0d: output line %0d starts before source line %0d has ended", frame.number, d, d + 2));
      end
      if (words_frame != frame.number || words_line != d)
        compute_line(frame, d);
      expected = line_words[w];
      if (frame_start != (d == 0 && w == 0)) begin
        error($sformatf("frame %0d line %0d word %0d: sfo_frame_start %0d", frame.number, d, w, frame_start));
        frame.out_word++;
        if (frame.out_word == WORDS) begin
          frame.out_word = 0;
          frame.out_line++;
        end
        return 0;
      end
      words_checked++;
      frame.out_word++;
      if (frame.out_word == WORDS) begin
        longint latency;
        frame.out_word = 0;
        frame.out_line++;
        lines_checked++;
        if (frame.closed && frame.out_line == frame.sent_lines)
          frames_checked++;
        latency = cycle - frame.first_pixel_cycle[d];
        if (check_latency) begin
          latency_lines++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency > latency_limit)
            error($sformatf("frame %0d: output line %0d sent %0d cycles after its source line started (limit %0d)", frame.number, d, latency, latency_limit));
        end
      end
      if (data != expected) begin
        string bytes;
        bytes = "";
        for (int s = SLICES - 1; s >= 0; s--)
          if (data[8 * s +: 8] != expected[8 * s +: 8])
            bytes = {bytes, $sformatf(" %0d", s)};
        error($sformatf("frame %0d line %0d word %0d: sfo_data %016h, expected %016h (subfields%s)", frame.number, d, w, data, expected, bytes));
        return 0;
      end
      return 1;
    endfunction

    // Words of the first lines of the open frame that have not been sent yet
    function int words_behind(int lines);
      if (!frame_open() || lines <= 0)
        return 0;
      if (!current.settings.enable)
        return 0;
      return lines * WORDS - (current.out_line * WORDS + current.out_word);
    endfunction

    function sfp_frame find_frame(int number);
      foreach (frames[f])
        if (frames[f].number == number)
          return frames[f];
      return null;
    endfunction

    // Words of a closed frame still to be sent, or -1 while it is open or unknown
    function int words_unsent(int number);
      sfp_frame frame;
      frame = find_frame(number);
      if (frame == null)
        return -1;
      if (!frame.closed || frame.aborted || !frame.settings.enable)
        return -1;
      return (frame.sent_lines - frame.out_line) * WORDS - frame.out_word;
    endfunction

    // Destination of one pixel in slice s, or 0 when the frame's rows are not in
    function bit pixel_destination(int number, int s, int x, int y, output int xd, output int yd);
      sfp_frame frame;
      int upper, lower, lower_weight, left, right, right_weight, vx256, vy256;
      int upper_x [COLUMNS], upper_y [COLUMNS], lower_x [COLUMNS], lower_y [COLUMNS];
      xd = -1;
      yd = -1;
      frame = find_frame(number);
      if (frame == null)
        return 0;
      if (y % 8 < 4) begin
        upper = y / 8 - 1;
        lower = y / 8;
        lower_weight = 2 * (y % 8) + 9;
      end
      else begin
        upper = y / 8;
        lower = y / 8 + 1;
        lower_weight = 2 * (y % 8) - 7;
      end
      upper = clip(upper, 0, frame.rows - 1);
      lower = clip(lower, 0, frame.rows - 1);
      if (frame.vectors == null ? 1'b1 : frame.vectors.data.size() < (lower + 1) * COLUMNS)
        return 0;
      decode_row(frame, upper, upper_x, upper_y);
      decode_row(frame, lower, lower_x, lower_y);
      if (x % 8 < 4) begin
        left = x / 8 - 1;
        right = x / 8;
        right_weight = 2 * (x % 8) + 9;
      end
      else begin
        left = x / 8;
        right = x / 8 + 1;
        right_weight = 2 * (x % 8) - 7;
      end
      left = clip(left, 0, COLUMNS - 1);
      right = clip(right, 0, COLUMNS - 1);
      vx256 = (16 - lower_weight) * ((16 - right_weight) * upper_x[left] + right_weight * upper_x[right]) +
              lower_weight * ((16 - right_weight) * lower_x[left] + right_weight * lower_x[right]);
      vy256 = (16 - lower_weight) * ((16 - right_weight) * upper_y[left] + right_weight * upper_y[right]) +
              lower_weight * ((16 - right_weight) * lower_y[left] + right_weight * lower_y[right]);
      if (s < SLICES - lanes) begin
        xd = x;
        yd = y;
      end
      else begin
        xd = x + round_shift(vx256 * frame.settings.offset[s]);
        yd = y + clip(round_shift(vy256 * frame.settings.offset[s]), -2, 2);
      end
      return 1;
    endfunction

    // Lines of closed, enabled frames that have not been sent yet
    function int lines_outstanding();
      int count;
      count = 0;
      foreach (frames[f])
        if (!frames[f].aborted && frames[f].settings.enable && frames[f].closed)
          count += frames[f].sent_lines - frames[f].out_line;
      return count;
    endfunction

    // Position of the next pixel of the open frame as line * 1024 + x, or -1
    function int current_position();
      if (!frame_open())
        return -1;
      return current.current_line * 1024 + current.next_x;
    endfunction

    function bit current_closed();
      if (current == null)
        return 0;
      return current.closed;
    endfunction

    function bit loading_current();
      if (!frame_open())
        return 0;
      if (current.vectors == null)
        return 0;
      return current.vectors == active_set;
    endfunction

    function int unclaimed_vectors();
      if (!set_unclaimed())
        return 0;
      return active_set.data.size();
    endfunction

    function int current_frame_number();
      return (current == null) ? -1 : current.number;
    endfunction

    // Cycle at which row 0 of the open frame was complete, or -1
    function longint current_row0_cycle();
      if (!frame_open())
        return -1;
      if (current.vectors == null)
        return -1;
      return current.vectors.row0_cycle;
    endfunction

    // Complete vector rows of the open frame
    function int current_rows_stored();
      if (!frame_open())
        return 0;
      if (current.vectors == null)
        return 0;
      return current.vectors.data.size() / COLUMNS;
    endfunction

    function int current_source_line();
      if (!frame_open())
        return -1;
      return current.current_line;
    endfunction
  endclass

endpackage
