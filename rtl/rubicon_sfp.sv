// Rubicon-SFP subfield projector

module rubicon_sfp #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [7:0]  pix_gray,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [15:0] vec_data,
  input  logic        vec_frame_start,

  output logic        sfo_valid,
  input  logic        sfo_ready,
  output logic [63:0] sfo_data,
  output logic        sfo_frame_start,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int SLICES = 8;

  // Resets and working settings
  logic            reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic            control_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            work_enable;
  logic [8:0]      work_lines;
  logic [4:0]      work_threshold;
  logic [7:0][6:0] work_offset;

  // Code table access
  logic            table_request;
  logic            table_write;
  logic [7:0]      table_address;
  logic [31:0]     table_write_data;
  logic [31:0]     table_read_data;
  logic            table_read_valid;

  // Status events
  logic            event_early_frame;
  logic            event_late_frame;
  logic            event_short_line;
  logic            event_long_line;
  logic            event_vector_wait;
  logic            event_vector_discard;

  // Line and frame control
  logic            frame_open;
  logic            frame_decide;
  logic            alignment_reset_n;
  logic            vector_start_taken;
  logic            vector_start_held;
  logic            vector_skip;
  logic            frame_end;
  logic            frame_closed;
  logic [8:0]      frame_last_line;
  logic            line_issued;
  logic [8:0]      line_issued_number;
  logic            line_advance;
  logic [8:0]      current_line;
  logic [9:0]      drained_lines;
  logic            sweep_done;
  logic [6:0]      rows_complete;
  logic            window_ready;

  // Issue
  logic            issue_valid;
  logic [9:0]      issue_x;
  logic [8:0]      issue_y;
  logic [7:0]      issue_gray;

  // Root
  logic            root_pixel_valid;
  logic [9:0]      root_x;
  logic [8:0]      root_y;
  logic [7:0]      root_code;
  logic [23:0]     root_weight;
  logic [15:0]     root_vx;
  logic [11:0]     root_vy;

  // Operation
  logic            op_valid;
  logic [1:0]      op_kind;
  logic [9:0]      op_x;
  logic [8:0]      op_y;
  logic [7:0]      op_code;
  logic [23:0]     op_weight;
  logic [15:0]     op_vx;
  logic [11:0]     op_vy;
  logic [8:0]      op_line;
  logic [6:0]      op_word;
  logic            op_first_line;
  logic            op_frame_start;

  // Slice inputs
  logic [SLICES-1:0]       slice_valid;
  logic [SLICES-1:0][1:0]  slice_kind;
  logic [SLICES-1:0][9:0]  slice_x;
  logic [SLICES-1:0][8:0]  slice_y;
  logic [SLICES-1:0]       slice_bit;
  logic [SLICES-1:0][2:0]  slice_weight;
  logic [SLICES-1:0][15:0] slice_vx;
  logic [SLICES-1:0][11:0] slice_vy;
  logic [SLICES-1:0][8:0]  slice_line;
  logic [SLICES-1:0][6:0]  slice_word;
  logic [SLICES-1:0]       slice_first_line;
  logic [SLICES-1:0]       slice_frame_start;
  logic [SLICES-1:0][6:0]  slice_offset;
  logic [SLICES-1:0][8:0]  slice_lines;

  // Slice outputs. Every bank holds the same valid and frame-start state,
  // and only the copy of slice 4 drives the port.
  logic [SLICES-1:0][7:0]  out_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]       out_valid;
  logic [SLICES-1:0]       out_frame_start;
  /* verilator lint_on UNUSEDSIGNAL */

  sfp_regs u_regs (
    .ctl_clk              (ctl_clk),
    .ctl_rst_n            (ctl_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .control_reset_n      (control_reset_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .core_reset_n         (reset_n),
    .alignment_reset_n    (alignment_reset_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .frame_open           (frame_open),
    .frame_decide         (frame_decide),
    .work_enable          (work_enable),
    .work_lines           (work_lines),
    .work_threshold       (work_threshold),
    .work_offset          (work_offset),
    .event_early_frame    (event_early_frame),
    .event_late_frame     (event_late_frame),
    .event_short_line     (event_short_line),
    .event_long_line      (event_long_line),
    .event_vector_discard (event_vector_discard),
    .event_vector_wait    (event_vector_wait),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_read_data      (table_read_data),
    .table_read_valid     (table_read_valid)
  );

  sfp_input u_input (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .alignment_reset_n  (alignment_reset_n),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_gray           (pix_gray),
    .pix_line_start     (pix_line_start),
    .pix_frame_start    (pix_frame_start),
    .work_lines         (work_lines),
    .drained_lines      (drained_lines),
    .sweep_done         (sweep_done),
    .rows_complete      (rows_complete),
    .window_ready       (window_ready),
    .vector_start_taken (vector_start_taken),
    .vector_start_held  (vector_start_held),
    .vector_skip        (vector_skip),
    .issue_valid        (issue_valid),
    .issue_x            (issue_x),
    .issue_y            (issue_y),
    .issue_gray         (issue_gray),
    .frame_open         (frame_open),
    .frame_decide       (frame_decide),
    .frame_end          (frame_end),
    .frame_closed       (frame_closed),
    .frame_last_line    (frame_last_line),
    .line_issued        (line_issued),
    .line_issued_number (line_issued_number),
    .line_advance       (line_advance),
    .current_line       (current_line),
    .event_early_frame  (event_early_frame),
    .event_late_frame   (event_late_frame),
    .event_short_line   (event_short_line),
    .event_long_line    (event_long_line),
    .event_vector_wait  (event_vector_wait)
  );

  sfp_coder u_coder (
    .clock            (core_clk),
    .reset_n          (reset_n),
    .issue_valid      (issue_valid),
    .issue_x          (issue_x),
    .issue_y          (issue_y),
    .issue_gray       (issue_gray),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .table_read_valid (table_read_valid),
    .root_pixel_valid (root_pixel_valid),
    .root_x           (root_x),
    .root_y           (root_y),
    .root_code        (root_code),
    .root_weight      (root_weight)
  );

  sfp_vector u_vector (
    .clock                (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .vec_valid            (vec_valid),
    .vec_ready            (vec_ready),
    .vec_data             (vec_data),
    .vec_frame_start      (vec_frame_start),
    .work_lines           (work_lines),
    .work_threshold       (work_threshold),
    .vector_skip          (vector_skip),
    .vector_start_taken   (vector_start_taken),
    .vector_start_held    (vector_start_held),
    .frame_open           (frame_open),
    .frame_end            (frame_end),
    .current_line         (current_line),
    .line_advance         (line_advance),
    .issue_valid          (issue_valid),
    .issue_x              (issue_x),
    .issue_y              (issue_y),
    .rows_complete        (rows_complete),
    .window_ready         (window_ready),
    .root_vx              (root_vx),
    .root_vy              (root_vy),
    .event_vector_discard (event_vector_discard)
  );

  sfp_drain u_drain (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .work_enable        (work_enable),
    .work_lines         (work_lines),
    .root_pixel_valid   (root_pixel_valid),
    .root_x             (root_x),
    .root_y             (root_y),
    .root_code          (root_code),
    .root_weight        (root_weight),
    .root_vx            (root_vx),
    .root_vy            (root_vy),
    .line_issued        (line_issued),
    .line_issued_number (line_issued_number),
    .frame_closed       (frame_closed),
    .frame_last_line    (frame_last_line),
    .frame_end          (frame_end),
    .sfo_valid          (sfo_valid),
    .sfo_ready          (sfo_ready),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_x               (op_x),
    .op_y               (op_y),
    .op_code            (op_code),
    .op_weight          (op_weight),
    .op_vx              (op_vx),
    .op_vy              (op_vy),
    .op_line            (op_line),
    .op_word            (op_word),
    .op_first_line      (op_first_line),
    .op_frame_start     (op_frame_start),
    .drained_lines      (drained_lines),
    .sweep_done         (sweep_done)
  );

  sfp_distribute #(
    .LANES (LANES)
  ) u_distribute (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_x              (op_x),
    .op_y              (op_y),
    .op_code           (op_code),
    .op_weight         (op_weight),
    .op_vx             (op_vx),
    .op_vy             (op_vy),
    .op_line           (op_line),
    .op_word           (op_word),
    .op_first_line     (op_first_line),
    .op_frame_start    (op_frame_start),
    .work_offset       (work_offset),
    .work_lines        (work_lines),
    .slice_valid       (slice_valid),
    .slice_kind        (slice_kind),
    .slice_x           (slice_x),
    .slice_y           (slice_y),
    .slice_bit         (slice_bit),
    .slice_weight      (slice_weight),
    .slice_vx          (slice_vx),
    .slice_vy          (slice_vy),
    .slice_line        (slice_line),
    .slice_word        (slice_word),
    .slice_first_line  (slice_first_line),
    .slice_frame_start (slice_frame_start),
    .slice_offset      (slice_offset),
    .slice_lines       (slice_lines)
  );

  // Slices, lightest subfield at the west end
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       lane_valid;
    logic [1:0] lane_kind;
    logic [8:0] word_address;
    logic [2:0] entry_index;
    logic       lane_bit;
    logic [2:0] lane_weight;
    logic [2:0] lane_slot;
    logic [9:0] lane_column;
    logic       lane_first_line;
    logic       lane_frame_start;

    sfp_lane #(
      .PROJECT ((s >= SLICES - LANES) ? 1 : 0)
    ) u_lane (
      .clock            (core_clk),
      .reset_n          (reset_n),
      .op_valid         (slice_valid[s]),
      .op_kind          (slice_kind[s]),
      .op_x             (slice_x[s]),
      .op_y             (slice_y[s]),
      .entry_bit        (slice_bit[s]),
      .entry_weight     (slice_weight[s]),
      .op_vx            (slice_vx[s]),
      .op_vy            (slice_vy[s]),
      .op_line          (slice_line[s]),
      .op_word          (slice_word[s]),
      .op_first_line    (slice_first_line[s]),
      .op_frame_start   (slice_frame_start[s]),
      .work_offset      (slice_offset[s]),
      .work_lines       (slice_lines[s]),
      .lane_valid       (lane_valid),
      .lane_kind        (lane_kind),
      .word_address     (word_address),
      .entry_index      (entry_index),
      .lane_bit         (lane_bit),
      .lane_weight      (lane_weight),
      .lane_slot        (lane_slot),
      .lane_column      (lane_column),
      .lane_first_line  (lane_first_line),
      .lane_frame_start (lane_frame_start)
    );

    sfp_bank u_bank (
      .clock            (core_clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .lane_valid       (lane_valid),
      .lane_kind        (lane_kind),
      .word_address     (word_address),
      .entry_index      (entry_index),
      .lane_bit         (lane_bit),
      .lane_weight      (lane_weight),
      .lane_slot        (lane_slot),
      .lane_column      (lane_column),
      .lane_first_line  (lane_first_line),
      .lane_frame_start (lane_frame_start),
      .sfo_ready        (sfo_ready),
      .out_valid        (out_valid[s]),
      .out_byte         (out_byte[s]),
      .out_frame_start  (out_frame_start[s])
    );

    assign sfo_data[8*s +: 8] = out_byte[s];
  end

  // Slice 4 sits nearest the south centre
  assign sfo_valid = out_valid[4];
  assign sfo_frame_start = out_frame_start[4];

  // The scan insertion flow stitches the chains and rewires these ports
  assign scan_out = 4'b0000;

endmodule
