// Scatter bank

module sfp_bank (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       lane_valid,
  input  logic [1:0] lane_kind,
  input  logic [8:0] word_address,
  input  logic [2:0] entry_index,
  input  logic       lane_bit,
  input  logic [2:0] lane_weight,
  input  logic [2:0] lane_slot,
  input  logic [9:0] lane_column,
  input  logic       lane_first_line,
  input  logic       lane_frame_start,

  input  logic       sfo_ready,
  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_frame_start
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_SWEEP = 2'd2;
  localparam int         SLOTS = 6;
  localparam int         LINE_WORDS = 80;
  localparam int         FIFO_DEPTH = 16;

  // Forwarding table. Entry 0 is the merged word that port 0 writes at the
  // next edge, and entries 1 and 2 are the two words written before it.
  // Entry 2 needs no address because its match is taken from entry 1 a
  // cycle earlier.
  logic [1:0]       forward_valid;
  logic [1:0][8:0]  forward_address;
  logic [2:0][31:0] forward_word;

  // Read every operation on port 1 and write its merged word on port 0
  logic [31:0] read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  sfp_sram_512x32 u_sram (
    .clk0   (clock),
    .csb0   (!forward_valid[0]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (forward_address[0]),
    .din0   (forward_word[0]),
    .dout0  (),
    .clk1   (clock),
    .csb1   (!lane_valid),
    .addr1  (word_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read stage
  logic       read_valid;
  logic [1:0] read_kind;
  logic [8:0] read_address;
  logic [2:0] read_entry;
  logic       read_bit;
  logic [2:0] read_weight;
  logic [2:0] read_slot;
  logic [9:0] read_column;
  logic       read_first_line;
  logic       read_frame_start;
  logic       read_clash;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_kind <= KIND_PIXEL;
      read_address <= '0;
      read_entry <= '0;
      read_bit <= 1'b0;
      read_weight <= '0;
      read_slot <= '0;
      read_column <= '0;
      read_first_line <= 1'b0;
      read_frame_start <= 1'b0;
      read_clash <= 1'b0;
    end else begin
      read_valid <= lane_valid;
      read_kind <= lane_kind;
      read_address <= word_address;
      read_entry <= entry_index;
      read_bit <= lane_bit;
      read_weight <= lane_weight;
      read_slot <= lane_slot;
      read_column <= lane_column;
      read_first_line <= lane_first_line;
      read_frame_start <= lane_frame_start;
      read_clash <= lane_valid && forward_valid[0] && word_address == forward_address[0];
    end
  end

  // Choose the forwarding source one cycle ahead of the merge
  logic       merge_valid;
  logic [8:0] merge_address;
  logic       hit_merge;
  logic       hit_first;
  logic       hit_second;

  assign hit_merge = merge_valid && merge_address == read_address;
  assign hit_first = forward_valid[0] && forward_address[0] == read_address;
  assign hit_second = forward_valid[1] && forward_address[1] == read_address;

  // Merge stage and capture register
  logic        merge_pixel;
  logic        merge_drain;
  logic        merge_sweep;
  logic [7:0]  merge_entry;
  logic        merge_bit;
  logic [2:0]  merge_weight;
  logic [2:0]  merge_slot;
  logic [9:0]  merge_column;
  logic        merge_first_line;
  logic        merge_frame_start;
  logic        merge_word_first;
  logic        merge_word_last;
  logic [3:0]  merge_select;
  logic        merge_clash;
  logic [31:0] captured_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_address <= '0;
      merge_pixel <= 1'b0;
      merge_drain <= 1'b0;
      merge_sweep <= 1'b0;
      merge_entry <= '0;
      merge_bit <= 1'b0;
      merge_weight <= '0;
      merge_slot <= '0;
      merge_column <= '0;
      merge_first_line <= 1'b0;
      merge_frame_start <= 1'b0;
      merge_word_first <= 1'b0;
      merge_word_last <= 1'b0;
      merge_select <= '0;
      merge_clash <= 1'b0;
      captured_word <= '0;
    end else begin
      merge_valid <= read_valid;
      merge_address <= read_address;
      merge_pixel <= read_valid && read_kind == KIND_PIXEL;
      merge_drain <= read_valid && read_kind == KIND_DRAIN;
      merge_sweep <= read_valid && read_kind == KIND_SWEEP;
      merge_entry <= 8'b1 << read_entry;
      merge_bit <= read_bit;
      merge_weight <= read_weight;
      merge_slot <= read_slot;
      merge_column <= read_column;
      merge_first_line <= read_first_line;
      merge_frame_start <= read_frame_start;
      merge_word_first <= read_column[9:3] == 7'd0;
      merge_word_last <= read_column[9:3] == 7'(LINE_WORDS - 1);
      merge_select[0] <= hit_merge;
      merge_select[1] <= !hit_merge && hit_first;
      merge_select[2] <= !hit_merge && !hit_first && hit_second;
      merge_select[3] <= !hit_merge && !hit_first && !hit_second;
      merge_clash <= read_clash;
      captured_word <= read_data;
    end
  end

  // Take the newest merged word of the same address, else the read data.
  // Never use the read data of a word that port 0 wrote at the edge of the
  // read, because the macro returns undefined data for it.
  logic [31:0] source_word;

  assign source_word = ({32{merge_select[0]}} & forward_word[0])
                     | ({32{merge_select[1]}} & forward_word[1])
                     | ({32{merge_select[2]}} & forward_word[2])
                     | ({32{merge_select[3]}} & captured_word);

  // Merge the entry if its weight is strictly greater, clear for drain and sweep
  logic [7:0]  entry_wins;
  logic [31:0] merged_word;
  logic        pixel_wins;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_wins[entry] = merge_pixel && merge_entry[entry] && merge_weight > source_word[4*entry +: 3];
      if (entry_wins[entry]) begin
        merged_word[4*entry +: 4] = {merge_bit, merge_weight};
      end else begin
        merged_word[4*entry +: 4] = {4{merge_pixel}} & source_word[4*entry +: 4];
      end
    end
  end

  assign pixel_wins = |entry_wins;

  // Forwarding table
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_valid <= '0;
      forward_address <= '0;
      forward_word <= '0;
    end else begin
      forward_valid <= {forward_valid[0], merge_valid};
      forward_address <= {forward_address[0], merge_address};
      forward_word <= {forward_word[1:0], merged_word};
    end
  end

  // Leftmost written entry of each slot
  logic [SLOTS-1:0]      leftmost_valid;
  logic [SLOTS-1:0]      leftmost_bit;
  logic [SLOTS-1:0][9:0] leftmost_column;
  logic                  slot_written;
  logic                  slot_bit;
  logic [9:0]            slot_column;
  logic                  column_leads;
  logic                  slot_clear;

  assign slot_written = leftmost_valid[merge_slot];
  assign slot_bit = leftmost_bit[merge_slot];
  assign slot_column = leftmost_column[merge_slot];
  assign column_leads = !slot_written || merge_column <= slot_column;
  assign slot_clear = merge_sweep || (merge_drain && merge_word_last);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leftmost_valid <= '0;
      leftmost_bit <= '0;
      leftmost_column <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (merge_slot == 3'(slot) && pixel_wins && column_leads) begin
          leftmost_valid[slot] <= 1'b1;
          leftmost_bit[slot] <= merge_bit;
          leftmost_column[slot] <= merge_column;
        end else if (merge_slot == 3'(slot) && slot_clear) begin
          leftmost_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Fill stage
  logic       fill_valid;
  logic [7:0] fill_written;
  logic [7:0] fill_bits;
  logic       fill_leftmost_valid;
  logic       fill_leftmost_bit;
  logic       fill_word_first;
  logic       fill_first_line;
  logic       fill_frame_start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
      fill_written <= '0;
      fill_bits <= '0;
      fill_leftmost_valid <= 1'b0;
      fill_leftmost_bit <= 1'b0;
      fill_word_first <= 1'b0;
      fill_first_line <= 1'b0;
      fill_frame_start <= 1'b0;
    end else begin
      fill_valid <= merge_drain;
      for (int entry = 0; entry < 8; entry++) begin
        fill_written[entry] <= |source_word[4*entry +: 3];
        fill_bits[entry] <= source_word[4*entry + 3];
      end
      fill_leftmost_valid <= slot_written;
      fill_leftmost_bit <= slot_bit;
      fill_word_first <= merge_word_first;
      fill_first_line <= merge_first_line;
      fill_frame_start <= merge_frame_start;
    end
  end

  // Fill each hole from its left in the line, else from the leftmost
  // written entry, else from the line above
  logic                       running_valid;
  logic                       running_bit;
  logic [LINE_WORDS-1:0][7:0] history;
  logic                       carry_valid;
  logic [7:0]                 above_byte;
  logic [7:0]                 filled_byte;
  logic                       written_seen;
  logic                       written_bit;

  assign carry_valid = running_valid && !fill_word_first;
  assign above_byte = fill_first_line ? 8'h00 : history[LINE_WORDS-1];

  always_comb begin
    written_seen = 1'b0;
    written_bit = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      if (fill_written[entry]) begin
        filled_byte[entry] = fill_bits[entry];
      end else if (written_seen) begin
        filled_byte[entry] = written_bit;
      end else if (carry_valid) begin
        filled_byte[entry] = running_bit;
      end else if (fill_leftmost_valid) begin
        filled_byte[entry] = fill_leftmost_bit;
      end else begin
        filled_byte[entry] = above_byte[entry];
      end
      if (fill_written[entry]) begin
        written_seen = 1'b1;
        written_bit = fill_bits[entry];
      end
    end
  end

  // Carry the last written bit from word to word of a line
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running_valid <= 1'b0;
      running_bit <= 1'b0;
    end else if (fill_valid) begin
      running_valid <= carry_valid || written_seen;
      running_bit <= written_seen ? written_bit : running_bit;
    end
  end

  // Keep the filled line for the next line of the bank. The shift register
  // has no reset because a frame reads it only after its first line has
  // refilled all 80 bytes.
  logic history_clock;

  sfp_clock_gate u_history_gate (
    .clock       (clock),
    .enable      (fill_valid),
    .scan_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history <= {history[LINE_WORDS-2:0], filled_byte};
  end

  // Byte buffer. Its entries have no reset because each is read only after
  // it has been written.
  logic [FIFO_DEPTH-1:0][7:0] fifo_byte;
  logic [FIFO_DEPTH-1:0]      fifo_start;
  logic [4:0]                 write_pointer;
  logic [4:0]                 read_pointer;
  logic                       fifo_empty;
  logic                       fifo_full;
  logic                       output_load;
  logic                       fifo_pop;

  always_ff @(posedge clock) begin
    if (fill_valid) begin
      fifo_byte[write_pointer[3:0]] <= filled_byte;
      fifo_start[write_pointer[3:0]] <= fill_frame_start;
    end
  end

  // Load the output from the live sfo_ready, which must reach only the
  // enables of the read pointer and the output register. It arrives late
  // from the pin.
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full = write_pointer == {!read_pointer[4], read_pointer[3:0]};
  assign output_load = sfo_ready || !out_valid;
  assign fifo_pop = output_load && !fifo_empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (fill_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_byte <= '0;
      out_frame_start <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid <= !fifo_empty;
        out_frame_start <= !fifo_empty && fifo_start[read_pointer[3:0]];
      end
      if (fifo_pop) begin
        out_byte <= fifo_byte[read_pointer[3:0]];
      end
    end
  end

  // Check forwarding and buffer capacity
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clock) begin
    if (reset_n) begin
      assert (!(merge_valid && merge_clash && merge_select[3]));
      assert (!(fill_valid && fifo_full && !fifo_pop));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
