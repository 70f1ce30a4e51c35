// Pixel input stage

module sfp_input (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        alignment_reset_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [7:0]  pix_gray,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  input  logic [8:0]  work_lines,
  input  logic [9:0]  drained_lines,
  input  logic        sweep_done,
  input  logic [6:0]  rows_complete,
  input  logic        window_ready,
  input  logic        vector_start_taken,
  input  logic        vector_start_held,
  output logic        vector_skip,

  output logic        issue_valid,
  output logic [9:0]  issue_x,
  output logic [8:0]  issue_y,
  output logic [7:0]  issue_gray,

  output logic        frame_open,
  output logic        frame_decide,
  output logic        frame_end,
  output logic        frame_closed,
  output logic [8:0]  frame_last_line,
  output logic        line_issued,
  output logic [8:0]  line_issued_number,
  output logic        line_advance,
  output logic [8:0]  current_line,

  output logic        event_early_frame,
  output logic        event_late_frame,
  output logic        event_short_line,
  output logic        event_long_line,
  output logic        event_vector_wait
);

  localparam int LINE_PIXELS = 640;
  localparam int DRAIN_GAP = 80;

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_OPEN = 2'd1;
  localparam logic [1:0] FRAME_CLOSED = 2'd2;

  // Pin register
  logic        pin_valid;
  logic [7:0]  pin_gray;
  logic        pin_line_start;
  logic        pin_frame_start;
  logic [9:0]  pin_count;
  logic [6:0]  pin_gap;
  logic        transfer;
  logic        pin_last_pixel;
  logic        offer_frame;
  logic        frame_taken;

  // Skid entries
  logic [1:0]  skid_count;
  logic [7:0]  skid_gray [2];
  logic        skid_line_start [2];
  logic        skid_frame_start [2];
  logic        push;
  logic        pop_skid;
  logic [1:0]  skid_count_next;
  logic [1:0]  held_next;
  logic        ready_next;
  logic        accept_ok;

  // Head of the queue
  logic        head_valid;
  logic [7:0]  head_gray;
  logic        head_frame_start;
  logic        head_start;

  // Frame and line state
  logic [1:0]  frame_state;
  logic        line_active;
  logic [9:0]  x;
  logic [8:0]  line;
  logic [8:0]  last_started;
  logic [6:0]  gap;
  logic [1:0]  settle;
  logic        after_frame;
  logic        x_last;
  logic        gap_zero;
  logic        settled;

  // Line start conditions
  logic [5:0]  rows_total;
  logic [6:0]  lower_rows;
  logic [6:0]  needed_rows;
  logic        rows_ok;
  logic [9:0]  drained_limit;
  logic        drained_ok;
  logic        window_ok;
  logic        wait_ok;
  logic        start_held_seen;
  logic        rows_stuck;

  // Frame end condition
  logic [8:0]  final_line;
  logic [9:0]  output_plus;
  logic [9:0]  output_lines;

  // Frame alignment after a core reset
  logic [3:0]  pixel_frames;
  logic [3:0]  vector_frames;
  logic [3:0]  first_frame;
  logic [3:0]  frames_lead;
  logic [3:0]  pixel_position;
  logic [3:0]  vector_position;
  logic        released;
  logic        pixel_realign;
  logic        vector_realign;
  logic        drop_frame;
  logic        start_waiting;

  // Decisions
  logic        pop;
  logic        issue_now;
  logic        start_line;
  logic        end_line;
  logic        short_line;
  logic        close_frame;
  logic        early_close;
  logic        open_now;
  logic        finish_frame;
  logic        discard;
  logic        restart;

  assign transfer = pix_valid && pix_ready;

  // Register pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      offer_frame <= 1'b0;
      pin_gray <= '0;
      pin_line_start <= 1'b0;
      pin_frame_start <= 1'b0;
    end else begin
      pin_valid <= transfer;
      offer_frame <= pix_valid && pix_frame_start && !drop_frame;
      pin_gray <= pix_gray;
      pin_line_start <= pix_line_start;
      pin_frame_start <= pix_frame_start && !drop_frame;
    end
  end

  // Count frame starts at both inputs
  // The counts and the first frame survive a core reset and clear only when
  // both resets are asserted together. After a core reset they tell which
  // frames one input had started before it, and both inputs drop those.
  // The difference of the counts is read as signed: the pixel input leads by
  // up to two frames and the vector input by up to three, and four bits keep
  // the sign through further core resets while the inputs realign.
  assign frame_taken = transfer && pix_frame_start;
  assign frames_lead = vector_frames - pixel_frames;

  always_ff @(posedge clock or negedge alignment_reset_n) begin
    if (!alignment_reset_n) begin
      pixel_frames <= '0;
      vector_frames <= '0;
      first_frame <= 4'd1;
    end else begin
      pixel_frames <= pixel_frames + 4'(frame_taken);
      vector_frames <= vector_frames + 4'(vector_start_taken);
      if (!released) begin
        first_frame <= (frames_lead[3] ? pixel_frames : vector_frames) + 4'd1;
      end
    end
  end

  // Skip the frames started before a core reset
  // Both inputs use one rule: a frame start is dropped while its number is
  // below the first frame. The pixel input numbers the frame start at its
  // pins, one above its count; the vector unit judges a frame start after
  // its pin register has counted it.
  assign pixel_position = pixel_frames + 4'd1 - first_frame;
  assign vector_position = vector_frames - first_frame;
  assign drop_frame = pixel_realign && pixel_position[3];
  assign vector_skip = vector_realign && vector_position[3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
      pixel_realign <= 1'b1;
      vector_realign <= 1'b1;
    end else begin
      released <= 1'b1;
      if (released && !pixel_position[3] && (pixel_position != 4'd0)) begin
        pixel_realign <= 1'b0;
      end
      if (released && !vector_position[3]) begin
        vector_realign <= 1'b0;
      end
    end
  end

  // Count pixels at the pins
  assign pin_last_pixel = transfer && !pix_line_start && !pix_frame_start && (pin_count == 10'(LINE_PIXELS - 1));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_count <= 10'(LINE_PIXELS);
    end else if (transfer) begin
      if (pix_line_start || pix_frame_start) begin
        pin_count <= 10'd1;
      end else if (pin_count != 10'(LINE_PIXELS)) begin
        pin_count <= pin_count + 10'd1;
      end
    end
  end

  // Time the drain gap at the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_gap <= '0;
    end else if (pin_last_pixel) begin
      pin_gap <= 7'(DRAIN_GAP);
    end else if (pin_gap != 7'd0) begin
      pin_gap <= pin_gap - 7'd1;
    end
  end

  // Select head
  assign head_valid = (skid_count != 2'd0) || pin_valid;
  assign head_gray = (skid_count != 2'd0) ? skid_gray[0] : pin_gray;
  assign head_frame_start = (skid_count != 2'd0) ? skid_frame_start[0] : pin_frame_start;
  assign head_start = head_frame_start || ((skid_count != 2'd0) ? skid_line_start[0] : pin_line_start);

  assign x_last = (x == 10'(LINE_PIXELS - 1));
  assign gap_zero = (gap == 7'd0);
  assign settled = (settle == 2'd0);

  // Decide what the head pixel does
  always_comb begin
    pop = 1'b0;
    issue_now = 1'b0;
    start_line = 1'b0;
    end_line = 1'b0;
    short_line = 1'b0;
    close_frame = 1'b0;
    early_close = 1'b0;
    open_now = 1'b0;
    finish_frame = 1'b0;
    discard = 1'b0;

    case (frame_state)
      // The vector unit loads the window of line 0 only after frame_open,
      // so a frame start that waits at the pins opens the frame before it
      // is taken. Line 0 then starts in the cycle it arrives.
      FRAME_IDLE: begin
        if (head_valid) begin
          if (head_frame_start) begin
            open_now = 1'b1;
          end else begin
            discard = 1'b1;
          end
        end else if (offer_frame && rows_ok && settled && sweep_done && (pin_gap == 7'd0)) begin
          open_now = 1'b1;
        end
      end

      FRAME_OPEN: begin
        if (head_valid) begin
          if (line_active) begin
            if (head_start) begin
              end_line = 1'b1;
              short_line = 1'b1;
            end else begin
              issue_now = 1'b1;
              end_line = x_last;
            end
          end else if (head_frame_start && (line != 9'd0)) begin
            early_close = 1'b1;
          end else if (head_start && !(rows_stuck && (line != 9'd0))) begin
            start_line = gap_zero && wait_ok;
          end else begin
            discard = 1'b1;
          end
        end
      end

      default: begin
        finish_frame = settled && (drained_lines == output_lines);
      end
    endcase

    if (start_line) begin
      issue_now = 1'b1;
    end

    pop = issue_now || discard;
    close_frame = early_close || (end_line && (line == final_line));
    restart = end_line || close_frame || open_now || finish_frame;
  end

  // Update the skid entries
  assign push = pin_valid && !(pop && (skid_count == 2'd0));
  assign pop_skid = pop && (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop_skid};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_count <= '0;
      for (int i = 0; i < 2; i++) begin
        skid_gray[i] <= '0;
        skid_line_start[i] <= 1'b0;
        skid_frame_start[i] <= 1'b0;
      end
    end else begin
      skid_count <= skid_count_next;

      if (pop_skid) begin
        skid_gray[0] <= skid_gray[1];
        skid_line_start[0] <= skid_line_start[1];
        skid_frame_start[0] <= skid_frame_start[1];
      end

      if (push && (skid_count_next == 2'd1)) begin
        skid_gray[0] <= pin_gray;
        skid_line_start[0] <= pin_line_start;
        skid_frame_start[0] <= pin_frame_start;
      end

      if (push && (skid_count_next == 2'd2)) begin
        skid_gray[1] <= pin_gray;
        skid_line_start[1] <= pin_line_start;
        skid_frame_start[1] <= pin_frame_start;
      end
    end
  end

  // Take pixels only while the next line or frame can start. Between
  // frames only pixels offered without pix_frame_start are taken, because
  // they are discarded and a frame start has to wait for its window. A
  // frame start offered between lines after line 0 ends the frame early, so
  // it is taken without waiting for rows or drains. Once the vector unit
  // holds the next frame's start while the next line's rows are short, those
  // rows cannot come: every pixel is taken, and all but a frame start are
  // discarded, so that the frame start that ends the frame reaches the pins.
  always_comb begin
    accept_ok = 1'b0;
    case (frame_state)
      FRAME_IDLE: accept_ok = pix_valid && (!pix_frame_start || drop_frame);
      FRAME_OPEN: accept_ok = line_active || wait_ok || ((offer_frame || rows_stuck) && (line != 9'd0));
      default: accept_ok = 1'b0;
    endcase
  end

  // Note a frame opened for the frame start at the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_waiting <= 1'b0;
    end else if (open_now && !head_valid) begin
      start_waiting <= 1'b1;
    end else if (frame_taken) begin
      start_waiting <= 1'b0;
    end
  end

  // Raise pix_ready only when the skid can take every pixel in flight.
  // The pixel taken in this cycle counts, so the gap after pixel 639
  // begins in the very next cycle.
  assign held_next = skid_count_next + {1'b0, transfer};
  assign ready_next = (held_next <= 2'd1) && !pin_last_pixel && (pin_gap <= 7'd1) && sweep_done && accept_ok;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

  // Track frame and line. After every line, frame or state change, settle
  // holds line starts and the frame end for three cycles, the depth of the
  // registered conditions below, so no decision uses a stale condition.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_state <= FRAME_IDLE;
      line_active <= 1'b0;
      x <= '0;
      line <= '0;
      last_started <= '0;
      gap <= '0;
      settle <= '0;
      after_frame <= 1'b0;
    end else begin
      if (gap != 7'd0) begin
        gap <= gap - 7'd1;
      end

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (open_now) begin
        frame_state <= FRAME_OPEN;
        settle <= 2'd3;
      end

      if (issue_now) begin
        x <= x + 10'd1;
      end

      if (start_line) begin
        line_active <= 1'b1;
        x <= 10'd1;
        last_started <= line;
      end

      if (end_line) begin
        line_active <= 1'b0;
        line <= line + 9'd1;
        gap <= 7'(DRAIN_GAP);
        settle <= 2'd3;
      end

      if (close_frame) begin
        frame_state <= FRAME_CLOSED;
        settle <= 2'd3;
      end

      if (finish_frame) begin
        frame_state <= FRAME_IDLE;
        line <= '0;
        settle <= 2'd3;
        after_frame <= 1'b1;
      end
    end
  end

  // Rows needed by the current line
  // Reset to the values of line 0 at 480 lines. Zeros would let the first frame open before row 0 is stored.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rows_total <= 6'd60;
      lower_rows <= 7'd1;
      needed_rows <= 7'd1;
      rows_ok <= 1'b0;
    end else begin
      rows_total <= 6'((work_lines + 9'd7) >> 3);
      lower_rows <= {1'b0, line[8:3]} + (line[2] ? 7'd2 : 7'd1);
      needed_rows <= (lower_rows < {1'b0, rows_total}) ? lower_rows : {1'b0, rows_total};
      rows_ok <= (rows_complete >= needed_rows);
    end
  end

  // Drain and window conditions
  // The stored-row count moves two cycles after the vector unit takes a
  // row's last vector, so a start held in the next possible transfer is
  // judged against rows_ok a cycle later, when rows_ok counts that row.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drained_limit <= '0;
      drained_ok <= 1'b0;
      window_ok <= 1'b0;
      wait_ok <= 1'b0;
      start_held_seen <= 1'b0;
      rows_stuck <= 1'b0;
    end else begin
      drained_limit <= drained_lines + 10'd3;
      drained_ok <= ({1'b0, line} <= drained_limit);
      window_ok <= window_ready;
      wait_ok <= rows_ok && drained_ok && window_ok && settled && !restart;
      start_held_seen <= vector_start_held;
      rows_stuck <= start_held_seen && vector_start_held && !rows_ok && settled && !restart;
    end
  end

  // Lines the frame sends
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      final_line <= '0;
      output_plus <= '0;
      output_lines <= '0;
    end else begin
      final_line <= work_lines - 9'd1;
      output_plus <= {1'b0, last_started} + 10'd3;
      output_lines <= (output_plus < {1'b0, work_lines}) ? output_plus : {1'b0, work_lines};
    end
  end

  // Register issue
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_x <= '0;
      issue_y <= '0;
      issue_gray <= '0;
    end else begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_x <= start_line ? 10'd0 : x;
        issue_y <= line;
        issue_gray <= head_gray;
      end
    end
  end

  // Register control pulses
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      frame_decide <= 1'b0;
      frame_end <= 1'b0;
      frame_closed <= 1'b0;
      line_issued <= 1'b0;
      line_advance <= 1'b0;
      event_early_frame <= 1'b0;
      event_late_frame <= 1'b0;
      event_short_line <= 1'b0;
      event_long_line <= 1'b0;
      event_vector_wait <= 1'b0;
    end else begin
      frame_open <= open_now;

      // Decide on a pending commit when the frame opens for its start at the
      // pins, else when its start is taken, which is earlier
      frame_decide <= (open_now && !head_valid) || (frame_taken && !start_waiting && !drop_frame);
      frame_end <= finish_frame;
      frame_closed <= close_frame;
      line_issued <= end_line;
      line_advance <= end_line || finish_frame;
      event_early_frame <= early_close;

      // Pixels dropped after a core reset, before any frame, set no bit
      event_late_frame <= discard && (frame_state == FRAME_IDLE) && after_frame;
      event_short_line <= short_line;
      event_long_line <= discard && (frame_state != FRAME_IDLE);
      event_vector_wait <= (frame_state == FRAME_OPEN) && !line_active && gap_zero && settled && !rows_ok;
    end
  end

  assign frame_last_line = last_started;
  assign line_issued_number = last_started;
  assign current_line = line;

endmodule
