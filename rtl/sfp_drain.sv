// Drain control and operation root

module sfp_drain (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        work_enable,
  input  logic [8:0]  work_lines,

  input  logic        root_pixel_valid,
  input  logic [9:0]  root_x,
  input  logic [8:0]  root_y,
  input  logic [7:0]  root_code,
  input  logic [23:0] root_weight,
  input  logic [15:0] root_vx,
  input  logic [11:0] root_vy,

  input  logic        line_issued,
  input  logic [8:0]  line_issued_number,
  input  logic        frame_closed,
  input  logic [8:0]  frame_last_line,
  input  logic        frame_end,

  input  logic        sfo_valid,
  input  logic        sfo_ready,

  output logic        op_valid,
  output logic [1:0]  op_kind,
  output logic [9:0]  op_x,
  output logic [8:0]  op_y,
  output logic [7:0]  op_code,
  output logic [23:0] op_weight,
  output logic [15:0] op_vx,
  output logic [11:0] op_vy,
  output logic [8:0]  op_line,
  output logic [6:0]  op_word,
  output logic        op_first_line,
  output logic        op_frame_start,

  output logic [9:0]  drained_lines,
  output logic        sweep_done
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_SWEEP = 2'd2;

  localparam int LINE_WORDS = 80;
  localparam int SLOTS = 6;
  localparam int OUTPUT_CAPACITY = 17;

  // Sweep position
  logic [2:0]  sweep_slot;
  logic [6:0]  sweep_word;

  // Drain position and limit
  logic [9:0]  drain_line;
  logic [2:0]  drain_slot;
  logic [6:0]  drain_word;
  logic [9:0]  drainable;

  // Delayed line and frame pulses
  logic [2:0]  issued_delay;
  logic [2:0]  closed_delay;
  logic [9:0]  issued_count;
  logic [9:0]  closed_plus;
  logic [9:0]  closed_count;

  // Output credits
  logic [4:0]  credit;
  logic        credit_ok;
  logic        output_taken;

  logic        root_free;
  logic        pixel_now;
  logic        sweep_now;
  logic        drain_now;
  logic        send_now;
  logic        word_last;

  assign root_free = !root_pixel_valid;
  assign pixel_now = root_pixel_valid && work_enable;
  assign sweep_now = root_free && !sweep_done;
  assign credit_ok = (credit < 5'(OUTPUT_CAPACITY)) || !work_enable;
  assign drain_now = root_free && sweep_done && (drain_line != drainable) && credit_ok;
  assign send_now = drain_now && work_enable;
  assign word_last = (drain_word == 7'(LINE_WORDS - 1));
  assign output_taken = sfo_valid && sfo_ready;

  // Clear every slot word after reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_slot <= '0;
      sweep_word <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_now) begin
      if (sweep_word == 7'(LINE_WORDS - 1)) begin
        sweep_word <= '0;
        sweep_slot <= sweep_slot + 3'd1;
        if (sweep_slot == 3'(SLOTS - 1)) begin
          sweep_done <= 1'b1;
        end
      end else begin
        sweep_word <= sweep_word + 7'd1;
      end
    end
  end

  // The last pixel of an issued line reaches the root three cycles after
  // line_issued, so each limit update waits as long to keep every drain
  // behind the pixels that write its line.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued_delay <= '0;
      closed_delay <= '0;
      issued_count <= '0;
      closed_plus <= '0;
      closed_count <= '0;
    end else begin
      issued_delay <= {issued_delay[1:0], line_issued};
      closed_delay <= {closed_delay[1:0], frame_closed};

      if (line_issued) begin
        issued_count <= (line_issued_number == 9'd0) ? 10'd0 : {1'b0, line_issued_number} - 10'd1;
      end

      if (frame_closed) begin
        closed_plus <= {1'b0, frame_last_line} + 10'd3;
      end

      closed_count <= (closed_plus < {1'b0, work_lines}) ? closed_plus : {1'b0, work_lines};
    end
  end

  // Raise the drain limit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drainable <= '0;
    end else if (frame_end) begin
      drainable <= '0;
    end else if (closed_delay[2]) begin
      drainable <= closed_count;
    end else if (issued_delay[2]) begin
      drainable <= issued_count;
    end
  end

  // Step through lines and words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_line <= '0;
      drain_slot <= '0;
      drain_word <= '0;
    end else if (frame_end) begin
      drain_line <= '0;
      drain_slot <= '0;
      drain_word <= '0;
    end else if (drain_now) begin
      if (word_last) begin
        drain_word <= '0;
        drain_line <= drain_line + 10'd1;
        drain_slot <= (drain_slot == 3'(SLOTS - 1)) ? 3'd0 : drain_slot + 3'd1;
      end else begin
        drain_word <= drain_word + 7'd1;
      end
    end
  end

  assign drained_lines = drain_line;

  // Count words between drain issue and output transfer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credit <= '0;
    end else if (send_now && !output_taken) begin
      credit <= credit + 5'd1;
    end else if (!send_now && output_taken) begin
      credit <= credit - 5'd1;
    end
  end

  // Merge pixel, drain and sweep operations
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
      op_kind <= KIND_PIXEL;
      op_x <= '0;
      op_y <= '0;
      op_code <= '0;
      op_weight <= '0;
      op_vx <= '0;
      op_vy <= '0;
      op_line <= '0;
      op_word <= '0;
      op_first_line <= 1'b0;
      op_frame_start <= 1'b0;
    end else begin
      op_valid <= pixel_now || sweep_now || drain_now;
      op_first_line <= send_now && (drain_line == 10'd0);
      op_frame_start <= send_now && (drain_line == 10'd0) && (drain_word == 7'd0);

      if (pixel_now) begin
        op_kind <= KIND_PIXEL;
        op_x <= root_x;
        op_y <= root_y;
        op_code <= root_code;
        op_weight <= root_weight;
        op_vx <= root_vx;
        op_vy <= root_vy;
      end

      if (sweep_now) begin
        op_kind <= KIND_SWEEP;
        op_line <= {6'd0, sweep_slot};
        op_word <= sweep_word;
      end

      if (drain_now) begin
        op_kind <= send_now ? KIND_DRAIN : KIND_SWEEP;
        op_line <= send_now ? drain_line[8:0] : {6'd0, drain_slot};
        op_word <= drain_word;
      end
    end
  end

endmodule
