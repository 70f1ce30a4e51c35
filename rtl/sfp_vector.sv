// Vector unit

module sfp_vector (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [15:0] vec_data,
  input  logic        vec_frame_start,

  input  logic [8:0]  work_lines,
  input  logic [4:0]  work_threshold,
  input  logic        vector_skip,
  output logic        vector_start_taken,
  output logic        vector_start_held,
  input  logic        frame_open,
  input  logic        frame_end,
  input  logic [8:0]  current_line,
  input  logic        line_advance,

  input  logic        issue_valid,
  input  logic [9:0]  issue_x,
  input  logic [8:0]  issue_y,

  output logic [6:0]  rows_complete,
  output logic        window_ready,
  output logic signed [15:0] root_vx,
  output logic signed [11:0] root_vy,
  output logic        event_vector_discard
);

  localparam int COLUMNS = 80;
  localparam int STORE_WORDS = 3 * COLUMNS;
  localparam int WINDOW_DEPTH = 3;
  localparam int SETTLE_CYCLES = 7;

  typedef struct packed {
    logic signed [15:0] base_x;
    logic signed [11:0] delta_x;
    logic signed [11:0] base_y;
    logic signed [8:0]  delta_y;
  } pair_t;

  // First word of the slot of a block row
  function automatic logic [7:0] slot_base(input logic [6:0] row);
    logic [1:0] slot;
    slot = 2'(row % 7'd3);
    return 8'(slot) * 8'(COLUMNS);
  endfunction

  // Capture the vector pins
  logic        vector_transfer;
  logic        pin_valid;
  logic [15:0] pin_data;
  logic        pin_frame_start;

  assign vector_transfer = vec_valid & vec_ready;
  assign vector_start_taken = vector_transfer & vec_frame_start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_data <= '0;
      pin_frame_start <= 1'b0;
    end else if (vector_transfer) begin
      pin_data <= vec_data;
      pin_frame_start <= vec_frame_start;
    end
  end

  // Align the vectors to the frame
  logic       seeking;
  logic       frame_active;
  logic [6:0] load_row;
  logic [6:0] load_column;
  logic [7:0] load_address;
  logic       seek_now;
  logic       start_vector;
  logic       take_start;
  logic       hold_start;
  logic       store_next;
  logic       store_vector;
  logic       discard_vector;
  logic       row_end;

  assign seek_now = seeking | frame_end;
  assign start_vector = pin_valid & pin_frame_start;
  // A frame start that the pixel input drops after a core reset is
  // discarded, and the seek goes on
  assign take_start = start_vector & seek_now & ~vector_skip;
  assign hold_start = start_vector & ~seek_now;
  assign vector_start_held = hold_start;
  assign discard_vector = pin_valid & (~pin_frame_start | vector_skip) & seek_now;
  assign store_next = pin_valid & ~pin_frame_start & ~seek_now;
  assign store_vector = take_start | store_next;
  assign row_end = store_next & (load_column == 7'(COLUMNS - 1));

  // Admit rows by the current line
  // Admit only row 0 before the frame opens, because R depends on the LINES that the opening loads.
  // Take R from work_lines rather than row_count, which lags by a cycle and would let a lowered LINES admit row 1.
  logic [6:0] row_count;
  logic [6:0] admit_rows;
  logic [6:0] line_rows;
  logic [6:0] frame_rows;
  logic       frame_admits;

  assign line_rows = 7'(({1'b0, current_line} + 10'd4) >> 3) + 7'd2;
  assign frame_rows = 7'(({1'b0, work_lines} + 10'd7) >> 3);
  assign frame_admits = frame_active & ~frame_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_count <= 7'd60;
      admit_rows <= 7'd1;
      frame_active <= 1'b0;
    end else begin
      row_count <= frame_rows;
      if (!frame_admits)
        admit_rows <= 7'd1;
      else
        admit_rows <= (line_rows < frame_rows) ? line_rows : frame_rows;
      frame_active <= frame_open | (frame_active & ~frame_end);
    end
  end

  // Open vec_ready for the next position
  logic row_open;
  logic next_row_open;
  logic position_open;

  assign row_open = load_row < admit_rows;
  assign next_row_open = (load_row + 7'd1) < admit_rows;
  assign position_open = take_start | frame_end | (row_end ? next_row_open : row_open);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seeking <= 1'b1;
      pin_valid <= 1'b0;
      vec_ready <= 1'b0;
      event_vector_discard <= 1'b0;
    end else begin
      seeking <= seek_now & ~take_start;
      pin_valid <= vector_transfer | hold_start;
      vec_ready <= ~vector_transfer & ~hold_start & ((seek_now & ~take_start) | position_open);
      event_vector_discard <= discard_vector;
    end
  end

  // Step the load position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_row <= '0;
      load_column <= '0;
      load_address <= '0;
    end else if (take_start) begin
      load_row <= '0;
      load_column <= 7'd1;
      load_address <= 8'd1;
    end else if (frame_end) begin
      load_row <= '0;
      load_column <= '0;
      load_address <= '0;
    end else if (store_next) begin
      load_row <= load_row + 7'(row_end);
      load_column <= row_end ? '0 : load_column + 7'd1;
      load_address <= (load_address == 8'(STORE_WORDS - 1)) ? '0 : load_address + 8'd1;
    end
  end

  // Saturate and write the vector
  logic signed [6:0] field_x;
  logic signed [3:0] field_y;
  logic signed [6:0] clipped_x;
  logic signed [3:0] clipped_y;
  logic              store_write;
  logic              store_row_done;
  logic [7:0]        store_address;
  logic [15:0]       store_data;

  assign field_x = pin_data[15:9];
  assign field_y = pin_data[8:5];
  assign clipped_x = (field_x < -7'sd63) ? -7'sd63 : field_x;
  assign clipped_y = (field_y < -4'sd4) ? -4'sd4 : (field_y > 4'sd4) ? 4'sd4 : field_y;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_write <= 1'b0;
      store_row_done <= 1'b0;
      store_address <= '0;
      store_data <= '0;
    end else begin
      store_write <= store_vector;
      store_row_done <= row_end;
      if (store_vector) begin
        store_address <= take_start ? '0 : load_address;
        store_data <= {clipped_x, clipped_y, pin_data[4:0]};
      end
    end
  end

  // Count the stored rows
  // The count moves at the edge where the macro takes the row's last write, so a read it releases comes later.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      rows_complete <= '0;
    else if (frame_end)
      rows_complete <= '0;
    else if (store_row_done)
      rows_complete <= rows_complete + 7'd1;
  end

  // Vector store
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] store_unused_data;

  // Leave bits 31:16 of the read port unread, because only bits 15:0 of a vector store word are written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] store_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sfp_sram_256x32 u_vector_store (
    .clk0   (clock),
    .csb0   (~store_write),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (store_address),
    .din0   ({16'd0, store_data}),
    .dout0  (store_unused_data),
    .clk1   (clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (store_read_data)
  );

  // Place the line between its block rows
  logic [6:0] pair_row;
  logic [2:0] weight_step;
  logic [6:0] last_row;
  logic [6:0] upper_row;
  logic [6:0] lower_row;
  logic [7:0] upper_base;
  logic [7:0] lower_base;
  logic       rows_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_row <= '0;
      weight_step <= '0;
      last_row <= '0;
      upper_row <= '0;
      lower_row <= '0;
      upper_base <= '0;
      lower_base <= '0;
    end else begin
      pair_row <= 7'(({1'b0, current_line} + 10'd4) >> 3);
      weight_step <= current_line[2:0] + 3'd4;
      last_row <= row_count - 7'd1;
      upper_row <= (pair_row == 7'd0) ? 7'd0 : (pair_row > last_row) ? last_row : pair_row - 7'd1;
      lower_row <= (pair_row > last_row) ? last_row : pair_row;
      upper_base <= slot_base(upper_row);
      lower_base <= slot_base(lower_row);
    end
  end

  assign rows_ready = rows_complete > lower_row;

  // Restart the window at every line and frame change
  // The geometry above needs a few cycles to follow current_line and work_lines, so the load waits them out.
  logic       restart;
  logic [2:0] settle_count;
  logic       window_loading;
  logic [8:0] window_line;

  assign restart = line_advance | frame_open | frame_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
      window_loading <= 1'b0;
      window_line <= '0;
    end else if (restart) begin
      settle_count <= 3'(SETTLE_CYCLES);
      window_loading <= 1'b0;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
      window_loading <= (settle_count == 3'd1) & frame_active;
      window_line <= current_line;
    end
  end

  // Fetch one column, upper row then lower row
  logic       fetch_start;
  logic       lower_pending;
  logic [6:0] fetch_column;
  logic [6:0] store_column;
  logic [1:0] pairs_owed;
  logic       read_upper;
  logic       read_lower;
  logic       window_pop;

  assign store_column = (fetch_column == 7'(COLUMNS)) ? 7'(COLUMNS - 1) : fetch_column;
  assign fetch_start = window_loading & rows_ready & ~lower_pending & ~restart
                     & (pairs_owed != 2'(WINDOW_DEPTH)) & (fetch_column != 7'(COLUMNS + 1));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_upper <= 1'b0;
      read_lower <= 1'b0;
      lower_pending <= 1'b0;
      fetch_column <= '0;
      pairs_owed <= '0;
    end else if (restart) begin
      read_enable <= 1'b0;
      read_upper <= 1'b0;
      read_lower <= 1'b0;
      lower_pending <= 1'b0;
      fetch_column <= '0;
      pairs_owed <= '0;
    end else begin
      read_enable <= fetch_start | lower_pending;
      read_upper <= fetch_start;
      read_lower <= lower_pending;
      lower_pending <= fetch_start;
      if (fetch_start)
        read_address <= upper_base + 8'(store_column);
      else if (lower_pending)
        read_address <= lower_base + 8'(store_column);
      if (lower_pending)
        fetch_column <= fetch_column + 7'd1;
      pairs_owed <= pairs_owed + 2'(fetch_start) - 2'(window_pop);
    end
  end

  // Capture the read data
  logic        sampled_upper;
  logic        sampled_lower;
  logic        captured_upper;
  logic        captured_lower;
  logic [15:0] read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      read_data <= '0;
    else
      read_data <= store_read_data[15:0];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sampled_upper <= 1'b0;
      sampled_lower <= 1'b0;
      captured_upper <= 1'b0;
      captured_lower <= 1'b0;
    end else if (restart) begin
      sampled_upper <= 1'b0;
      sampled_lower <= 1'b0;
      captured_upper <= 1'b0;
      captured_lower <= 1'b0;
    end else begin
      sampled_upper <= read_upper;
      sampled_lower <= read_lower;
      captured_upper <= sampled_upper;
      captured_lower <= sampled_lower;
    end
  end

  // Apply the confidence threshold
  logic              read_kept;
  logic signed [6:0] read_x;
  logic signed [3:0] read_y;
  logic signed [6:0] upper_x;
  logic signed [3:0] upper_y;
  logic signed [6:0] lower_x;
  logic signed [3:0] lower_y;
  logic              blend_valid;

  assign read_kept = read_data[4:0] >= work_threshold;
  assign read_x = read_kept ? read_data[15:9] : 7'sd0;
  assign read_y = read_kept ? read_data[8:5] : 4'sd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      upper_x <= '0;
      upper_y <= '0;
      lower_x <= '0;
      lower_y <= '0;
    end else begin
      if (captured_upper) begin
        upper_x <= read_x;
        upper_y <= read_y;
      end
      if (captured_lower) begin
        lower_x <= read_x;
        lower_y <= read_y;
      end
    end
  end

  // Blend the column between its rows
  logic signed [10:0] column_upper_x;
  logic signed [10:0] column_difference_x;
  logic signed [7:0]  column_upper_y;
  logic signed [7:0]  column_difference_y;
  logic signed [10:0] column_partial_one_x;
  logic signed [10:0] column_partial_two_x;
  logic signed [7:0]  column_partial_one_y;
  logic signed [7:0]  column_partial_two_y;
  logic signed [10:0] column_x;
  logic signed [7:0]  column_y;
  logic               difference_valid;
  logic               partial_valid;
  logic               column_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_upper_x <= '0;
      column_difference_x <= '0;
      column_upper_y <= '0;
      column_difference_y <= '0;
      column_partial_one_x <= '0;
      column_partial_two_x <= '0;
      column_partial_one_y <= '0;
      column_partial_two_y <= '0;
      column_x <= '0;
      column_y <= '0;
    end else begin
      column_upper_x <= 11'(upper_x);
      column_difference_x <= 11'(lower_x) - 11'(upper_x);
      column_upper_y <= 8'(upper_y);
      column_difference_y <= 8'(lower_y) - 8'(upper_y);

      column_partial_one_x <= (column_upper_x <<< 4) + column_difference_x
                            + (weight_step[0] ? column_difference_x <<< 1 : 11'sd0);
      column_partial_two_x <= (weight_step[1] ? column_difference_x <<< 2 : 11'sd0)
                            + (weight_step[2] ? column_difference_x <<< 3 : 11'sd0);
      column_partial_one_y <= (column_upper_y <<< 4) + column_difference_y
                            + (weight_step[0] ? column_difference_y <<< 1 : 8'sd0);
      column_partial_two_y <= (weight_step[1] ? column_difference_y <<< 2 : 8'sd0)
                            + (weight_step[2] ? column_difference_y <<< 3 : 8'sd0);

      column_x <= column_partial_one_x + column_partial_two_x;
      column_y <= column_partial_one_y + column_partial_two_y;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      blend_valid <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      column_valid <= 1'b0;
    end else if (restart) begin
      blend_valid <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      blend_valid <= captured_lower;
      difference_valid <= blend_valid;
      partial_valid <= difference_valid;
      column_valid <= partial_valid;
    end
  end

  // Pair each column with the one on its left
  // The first column of a line is paired with itself, which clips column -1 to 0. Fetch 80 rereads column 79.
  logic               column_seen;
  logic signed [10:0] previous_x;
  logic signed [7:0]  previous_y;
  logic signed [10:0] left_x;
  logic signed [7:0]  left_y;
  logic signed [10:0] pair_left_x;
  logic signed [11:0] pair_difference_x;
  logic signed [7:0]  pair_left_y;
  logic signed [8:0]  pair_difference_y;
  logic               pair_valid;

  assign left_x = column_seen ? previous_x : column_x;
  assign left_y = column_seen ? previous_y : column_y;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_seen <= 1'b0;
      previous_x <= '0;
      previous_y <= '0;
      pair_left_x <= '0;
      pair_difference_x <= '0;
      pair_left_y <= '0;
      pair_difference_y <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_left_x <= left_x;
      pair_difference_x <= 12'(column_x) - 12'(left_x);
      pair_left_y <= left_y;
      pair_difference_y <= 9'(column_y) - 9'(left_y);
      pair_valid <= column_valid & ~restart;
      if (restart)
        column_seen <= 1'b0;
      else if (column_valid)
        column_seen <= 1'b1;
      if (column_valid) begin
        previous_x <= column_x;
        previous_y <= column_y;
      end
    end
  end

  // Form the pair for the window
  pair_t new_pair;

  assign new_pair.base_x = (16'(pair_left_x) <<< 4) + 16'(pair_difference_x);
  assign new_pair.delta_x = pair_difference_x;
  assign new_pair.base_y = (12'(pair_left_y) <<< 4) + 12'(pair_difference_y);
  assign new_pair.delta_y = pair_difference_y;

  // Window of column pairs
  // Slot 0 serves the pixels of the current pair. A pixel at x mod 8 = 4 opens the next pair and pops the window.
  pair_t      window [WINDOW_DEPTH];
  logic [1:0] window_count;
  logic [1:0] push_index;
  logic       window_push;
  logic       window_filled;
  logic       window_clock;

  assign window_push = pair_valid;
  assign window_pop = issue_valid & (issue_x[2:0] == 3'd4);
  assign push_index = window_count - 2'(window_pop);

  // Open the gate in reset as well, so that the slots take their reset in a simulator that starts the reset low.
  sfp_clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_push | window_pop | ~reset_n),
    .scan_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      window[0] <= '0;
      window[1] <= '0;
      window[2] <= '0;
    end else begin
      window[0] <= (window_push && push_index == 2'd0) ? new_pair : window_pop ? window[1] : window[0];
      window[1] <= (window_push && push_index == 2'd1) ? new_pair : window_pop ? window[2] : window[1];
      window[2] <= (window_push && push_index == 2'd2) ? new_pair : window[2];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_count <= '0;
      window_filled <= 1'b0;
    end else if (restart) begin
      window_count <= '0;
      window_filled <= 1'b0;
    end else begin
      window_count <= window_count + 2'(window_push) - 2'(window_pop);
      window_filled <= window_filled | (window_count == 2'(WINDOW_DEPTH));
    end
  end

  assign window_ready = window_filled & ~restart;

  // Interpolate along the line
  // The pixel weight is 2k + 1 with k = (x + 4) mod 8, so the pair stores the k = 0 value and the step between pixels.
  pair_t              pixel_pair;
  logic [2:0]         pixel_step;
  logic signed [15:0] pixel_delta_x;
  logic signed [11:0] pixel_delta_y;
  logic signed [15:0] sum_one_x;
  logic signed [15:0] sum_two_x;
  logic signed [11:0] sum_one_y;
  logic signed [11:0] sum_two_y;

  assign pixel_delta_x = 16'(pixel_pair.delta_x);
  assign pixel_delta_y = 12'(pixel_pair.delta_y);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_pair <= '0;
      pixel_step <= '0;
      sum_one_x <= '0;
      sum_two_x <= '0;
      sum_one_y <= '0;
      sum_two_y <= '0;
      root_vx <= '0;
      root_vy <= '0;
    end else begin
      pixel_pair <= window_pop ? window[1] : window[0];
      pixel_step <= {~issue_x[2], issue_x[1:0]};

      sum_one_x <= pixel_pair.base_x + (pixel_step[0] ? pixel_delta_x <<< 1 : 16'sd0);
      sum_two_x <= (pixel_step[1] ? pixel_delta_x <<< 2 : 16'sd0) + (pixel_step[2] ? pixel_delta_x <<< 3 : 16'sd0);
      sum_one_y <= pixel_pair.base_y + (pixel_step[0] ? pixel_delta_y <<< 1 : 12'sd0);
      sum_two_y <= (pixel_step[1] ? pixel_delta_y <<< 2 : 12'sd0) + (pixel_step[2] ? pixel_delta_y <<< 3 : 12'sd0);

      root_vx <= sum_one_x + sum_two_x;
      root_vy <= sum_one_y + sum_two_y;
    end
  end

  // Check the window and the store
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic [9:0] expected_x;

  assign read_slot = (read_address < 8'(COLUMNS)) ? 2'd0 : (read_address < 8'(2 * COLUMNS)) ? 2'd1 : 2'd2;
  assign write_slot = (store_address < 8'(COLUMNS)) ? 2'd0 : (store_address < 8'(2 * COLUMNS)) ? 2'd1 : 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      expected_x <= '0;
    else if (restart)
      expected_x <= '0;
    else if (issue_valid)
      expected_x <= issue_x + 10'd1;
  end

  // Arm the checks after reset
  // Gate the checks with this flag rather than reset_n, to keep reset_n a purely asynchronous net.
  logic checks_armed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      checks_armed <= 1'b0;
    else
      checks_armed <= 1'b1;
  end

  always @(posedge clock) begin
    if (checks_armed) begin
      store_slot_free: assert (!(read_enable && store_write && read_slot == write_slot))
        else $error("vector store slot %0d read while it is written", read_slot);
      window_loaded: assert (!issue_valid || (window_filled && issue_y == window_line))
        else $error("pixel of line %0d issued without the window of that line", issue_y);
      pixels_in_order: assert (!issue_valid || issue_x == expected_x)
        else $error("pixel %0d issued out of order, %0d expected", issue_x, expected_x);
    end
  end

endmodule
