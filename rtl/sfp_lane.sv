// Projection lane

module sfp_lane #(
  parameter int PROJECT = 1
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [9:0]  op_x,
  input  logic [8:0]  op_y,
  input  logic        entry_bit,
  input  logic [2:0]  entry_weight,
  input  logic [15:0] op_vx,
  input  logic [11:0] op_vy,
  input  logic [8:0]  op_line,
  input  logic [6:0]  op_word,
  input  logic        op_first_line,
  input  logic        op_frame_start,
  input  logic [6:0]  work_offset,
  input  logic [8:0]  work_lines,

  output logic        lane_valid,
  output logic [1:0]  lane_kind,
  output logic [8:0]  word_address,
  output logic [2:0]  entry_index,
  output logic        lane_bit,
  output logic [2:0]  lane_weight,
  output logic [2:0]  lane_slot,
  output logic [9:0]  lane_column,
  output logic        lane_first_line,
  output logic        lane_frame_start
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd2;

  // Line modulo 6 without a divider. Bit 0 is kept, and the upper eight
  // bits are reduced modulo 3 as the sum of their base-4 digits.
  function automatic logic [2:0] line_slot(input logic [8:0] line);
    logic [3:0] digit_sum;
    logic [1:0] remainder;
    digit_sum = {2'b00, line[2:1]} + {2'b00, line[4:3]} + {2'b00, line[6:5]} + {2'b00, line[8:7]};
    remainder = 2'(digit_sum % 4'd3);
    return {remainder, line[0]};
  endfunction

  // Register the operation
  logic               in_valid;
  logic [1:0]         in_kind;
  logic [9:0]         in_x;
  logic [8:0]         in_y;
  logic               in_bit;
  logic [2:0]         in_weight;
  logic [8:0]         in_line;
  logic [6:0]         in_word;
  logic               in_first_line;
  logic               in_frame_start;
  logic [8:0]         in_lines;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_kind <= KIND_PIXEL;
      in_x <= '0;
      in_y <= '0;
      in_bit <= 1'b0;
      in_weight <= '0;
      in_line <= '0;
      in_word <= '0;
      in_first_line <= 1'b0;
      in_frame_start <= 1'b0;
      in_lines <= '0;
    end else begin
      in_valid <= op_valid;
      in_kind <= op_kind;
      in_x <= op_x;
      in_y <= op_y;
      in_bit <= entry_bit;
      in_weight <= entry_weight;
      in_line <= op_line;
      in_word <= op_word;
      in_first_line <= op_first_line;
      in_frame_start <= op_frame_start;
      in_lines <= work_lines;
    end
  end

  // Scale the vector by the offset
  logic              in_pixel;
  logic signed [7:0] shift_x;
  logic signed [2:0] shift_y;

  assign in_pixel = in_kind == KIND_PIXEL;

  if (PROJECT != 0) begin : g_project
    logic signed [15:0] in_vx;
    logic signed [11:0] in_vy;
    logic signed [6:0]  in_offset;
    logic signed [22:0] product_x;
    logic signed [18:0] product_y;
    logic signed [4:0]  whole_y;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        in_vx <= '0;
        in_vy <= '0;
        in_offset <= '0;
      end else begin
        in_vx <= op_vx;
        in_vy <= op_vy;
        in_offset <= work_offset;
      end
    end

    assign product_x = in_vx * in_offset;
    assign product_y = in_vy * in_offset;

    // Round halves upwards
    assign shift_x = 8'((product_x + 23'sd8192) >>> 14);
    assign whole_y = 5'((product_y + 19'sd8192) >>> 14);

    // Clip the line shift to two lines either way
    assign shift_y = whole_y > 5'sd2 ? 3'sd2 : whole_y < -5'sd2 ? -3'sd2 : whole_y[2:0];
  end else begin : g_source
    assign shift_x = '0;
    assign shift_y = '0;
  end

  // Register the shifts
  logic              mid_valid;
  logic [1:0]        mid_kind;
  logic              mid_pixel;
  logic [9:0]        mid_column;
  logic [8:0]        mid_y;
  logic signed [7:0] mid_shift_x;
  logic signed [2:0] mid_shift_y;
  logic [2:0]        mid_slot;
  logic              mid_bit;
  logic [2:0]        mid_weight;
  logic              mid_first_line;
  logic              mid_frame_start;
  logic [8:0]        mid_lines;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mid_valid <= 1'b0;
      mid_kind <= KIND_PIXEL;
      mid_pixel <= 1'b0;
      mid_column <= '0;
      mid_y <= '0;
      mid_shift_x <= '0;
      mid_shift_y <= '0;
      mid_slot <= '0;
      mid_bit <= 1'b0;
      mid_weight <= '0;
      mid_first_line <= 1'b0;
      mid_frame_start <= 1'b0;
      mid_lines <= '0;
    end else begin
      mid_valid <= in_valid;
      mid_kind <= in_kind;
      mid_pixel <= in_pixel;
      mid_column <= in_pixel ? in_x : {in_word, 3'b000};
      mid_y <= in_y;
      mid_shift_x <= in_pixel ? shift_x : 8'sd0;
      mid_shift_y <= in_pixel ? shift_y : 3'sd0;
      mid_slot <= in_kind == KIND_SWEEP ? in_line[2:0] : line_slot(in_pixel ? in_y : in_line);
      mid_bit <= in_bit;
      mid_weight <= in_weight;
      mid_first_line <= in_first_line;
      mid_frame_start <= in_frame_start;
      mid_lines <= in_lines;
    end
  end

  // Form the destination
  logic [11:0] column_sum;
  logic [9:0]  line_sum;
  logic        column_inside;
  logic        line_inside;
  logic [3:0]  slot_sum;
  logic [2:0]  slot;
  logic [4:0]  slot_base;

  assign column_sum = {2'b00, mid_column} + {{4{mid_shift_x[7]}}, mid_shift_x};
  assign line_sum = {1'b0, mid_y} + {{7{mid_shift_y[2]}}, mid_shift_y};
  assign column_inside = !column_sum[11] && column_sum[10:0] < 11'd640;
  assign line_inside = !line_sum[9] && line_sum[8:0] < mid_lines;

  // Move the slot with the line, wrapping within 0 to 5
  assign slot_sum = {1'b0, mid_slot} + {mid_shift_y[2], mid_shift_y};

  always_comb begin
    if (slot_sum[3]) begin
      slot = slot_sum[2:0] + 3'd6;
    end else if (slot_sum[2:0] > 3'd5) begin
      slot = slot_sum[2:0] - 3'd6;
    end else begin
      slot = slot_sum[2:0];
    end
  end

  // Form the word 80 * slot + column / 8. Because 80 is a multiple of 16,
  // the low four address bits come straight from the column.
  assign slot_base = {slot, 2'b00} + {2'b00, slot} + {2'b00, column_sum[9:7]};

  // Register the bank operation
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_kind <= KIND_PIXEL;
      word_address <= '0;
      entry_index <= '0;
      lane_bit <= 1'b0;
      lane_weight <= '0;
      lane_slot <= '0;
      lane_column <= '0;
      lane_first_line <= 1'b0;
      lane_frame_start <= 1'b0;
    end else begin
      lane_valid <= mid_valid && (!mid_pixel || (column_inside && line_inside));
      lane_kind <= mid_kind;
      word_address <= {slot_base, column_sum[6:3]};
      entry_index <= column_sum[2:0];
      lane_bit <= mid_bit;
      lane_weight <= mid_weight;
      lane_slot <= slot;
      lane_column <= column_sum[9:0];
      lane_first_line <= mid_first_line;
      lane_frame_start <= mid_frame_start;
    end
  end

endmodule
