// Reset X check bench

`timescale 1ns/1ps

module rubicon_sfp_xcheck_tb;

  localparam real CORE_HALF_NS = 6.33;
  localparam real CTL_HALF_NS = 25.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real CTL_RESET_NS = 100.0;
  localparam real SETTLE_NS = 5.0;
  localparam int LINE_PIXELS = 640;
  localparam int ROW_VECTORS = 80;
  localparam int MAX_REPORTS = 20;
  localparam int MAX_ERRORS = 1000;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_LINES = 8'h02;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_IDENT = 8'h07;
  localparam logic [7:0] ADDRESS_OFFSET7 = 8'h17;

  localparam logic [7:0] GRAY_FIRST = 8'h10;
  localparam logic [31:0] ENTRY_FIRST = {24'h249249, 8'ha5};
  localparam logic [31:0] ENTRY_SECOND = {24'h924924, 8'h5a};

  // Ports, every input at its idle value from time 0
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [7:0]  pix_gray = 8'd0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        vec_valid = 1'b0;
  logic        vec_ready;
  logic [15:0] vec_data = 16'd0;
  logic        vec_frame_start = 1'b0;
  logic        sfo_valid;
  logic        sfo_ready = 1'b1;
  logic [63:0] sfo_data;
  logic        sfo_frame_start;
  logic        ctl_clk = 1'b0;
  logic        ctl_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;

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

  // Run settings
  int  traffic = 1;
  int  max_cycles = 9000;
  int  lines = 8;
  real reset_at_ns = 30.0;
  real ctl_phase_ns = 7.0;
  logic settings_done = 1'b0;

  initial begin
    void'($value$plusargs("traffic=%d", traffic));
    void'($value$plusargs("lines=%d", lines));
    if (lines < 3 || lines > 8) begin
      $display("XCHECK FAIL: +lines must be 3 to 8");
      $finish;
    end
    void'($value$plusargs("cycles=%d", max_cycles));
    void'($value$plusargs("reset_at_ns=%f", reset_at_ns));
    void'($value$plusargs("ctl_phase_ns=%f", ctl_phase_ns));
    settings_done = 1'b1;
  end

  // Run the clocks
  always #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    wait (settings_done);
    #(ctl_phase_ns);
    forever begin
      ctl_clk = 1'b1;
      #(CTL_HALF_NS);
      ctl_clk = 1'b0;
      #(CTL_HALF_NS);
    end
  end

  // Count errors and keep the first reports
  int errors = 0;
  logic finishing = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.2f ns: %s", $realtime, text);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR further reports suppressed");
    if (errors == MAX_ERRORS && !finishing) begin
      $display("xcheck: stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  endtask

  // Apply both resets for their minimum length
  logic core_checking = 1'b0;
  logic ctl_checking = 1'b0;
  logic core_in_reset = 1'b0;
  logic ctl_in_reset = 1'b0;
  logic core_released = 1'b0;
  logic ctl_released = 1'b0;

  initial begin
    wait (settings_done);
    #(reset_at_ns);
    $display("xcheck: asserting core_rst_n for %0.0f ns and ctl_rst_n for %0.0f ns at %0.2f ns",
             CORE_RESET_NS, CTL_RESET_NS, $realtime);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ctl_in_reset = 1'b1;
    #(SETTLE_NS);
    check_reset_outputs("at reset assertion");
    core_checking = 1'b1;
    ctl_checking = 1'b1;
    #(CTL_RESET_NS - SETTLE_NS);
    ctl_rst_n = 1'b1;
    ctl_in_reset = 1'b0;
    ctl_released = 1'b1;
    $display("xcheck: ctl_rst_n released at %0.2f ns", $realtime);
    #(CORE_RESET_NS - CTL_RESET_NS);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_released = 1'b1;
    $display("xcheck: core_rst_n released at %0.2f ns", $realtime);
  end

  // Check the outputs that reset forces low at once
  task automatic check_reset_outputs(input string when);
    if (pix_ready !== 1'b0)
      fail($sformatf("pix_ready is %b %s, expected 0", pix_ready, when));
    if (vec_ready !== 1'b0)
      fail($sformatf("vec_ready is %b %s, expected 0", vec_ready, when));
    if (sfo_valid !== 1'b0)
      fail($sformatf("sfo_valid is %b %s, expected 0", sfo_valid, when));
    if ($isunknown(sfo_frame_start))
      fail($sformatf("sfo_frame_start is %b %s", sfo_frame_start, when));
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b %s, expected 0", reg_ack, when));
  endtask

  // Keep the first time and the count of unknowns per control output
  localparam int PIX_READY = 0;
  localparam int VEC_READY = 1;
  localparam int SFO_VALID = 2;
  localparam int SFO_FRAME_START = 3;
  localparam int REG_ACK = 4;
  localparam int SFO_DATA = 5;
  localparam int REG_RDATA = 6;

  string output_name [7] = '{"pix_ready", "vec_ready", "sfo_valid", "sfo_frame_start", "reg_ack",
                             "sfo_data", "reg_rdata"};
  int    unknown_count [7] = '{0, 0, 0, 0, 0, 0, 0};
  real   first_unknown_ns [7];

  task automatic check_known(input int index, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ($isunknown(value & mask)) begin
      if (unknown_count[index] == 0)
        first_unknown_ns[index] = $realtime;
      unknown_count[index]++;
      if (width == 1)
        fail($sformatf("%s is %b", output_name[index], value[0]));
      else
        fail($sformatf("%s is %h", output_name[index], value & mask));
    end
  endtask

  // Sample the core outputs in the middle of every core_clk cycle
  int core_cycles_checked = 0;
  int core_cycles_released = 0;
  int words_checked = 0;

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles_checked++;
      if (core_released)
        core_cycles_released++;
      check_known(PIX_READY, 64'(pix_ready), 1);
      check_known(VEC_READY, 64'(vec_ready), 1);
      check_known(SFO_VALID, 64'(sfo_valid), 1);
      check_known(SFO_FRAME_START, 64'(sfo_frame_start), 1);
      if (core_in_reset && {pix_ready, vec_ready, sfo_valid} !== 3'b000)
        fail($sformatf("pix_ready, vec_ready, sfo_valid are %b%b%b during core reset",
                       pix_ready, vec_ready, sfo_valid));
      if (sfo_valid === 1'b1) begin
        words_checked++;
        check_known(SFO_DATA, sfo_data, 64);
      end
    end
  end

  // Sample the register port in the middle of every ctl_clk cycle
  int  ctl_cycles_checked = 0;
  logic access_read = 1'b0;
  int  reads_checked = 0;

  always @(negedge ctl_clk) begin
    if (ctl_checking) begin
      ctl_cycles_checked++;
      check_known(REG_ACK, 64'(reg_ack), 1);
      if (ctl_in_reset && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during control reset", reg_ack));
      if (reg_ack === 1'b1 && reg_req && access_read) begin
        reads_checked++;
        check_known(REG_RDATA, 64'(reg_rdata), 32);
      end
    end
  end

  // Run one four-phase register access
  int accesses_done = 0;

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;
    @(posedge ctl_clk);
    #2;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_read = !write;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge ctl_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 100);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within 100 ctl_clk cycles for address 0x%h", address));
    #2;
    reg_req = 1'b0;
    access_read = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge ctl_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 100);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high 100 ctl_clk cycles after the request fell, address 0x%h", address));
    accesses_done++;
  endtask

  // Load two table entries, enable and commit
  logic registers_done = 1'b0;

  initial begin
    logic [31:0] read_data;
    wait (ctl_released && core_released);
    if (traffic != 0) begin
      $display("xcheck: register accesses start at %0.2f ns", $realtime);
      register_access(1'b0, ADDRESS_IDENT, 32'd0, read_data);
      if (read_data !== 32'h5346_5001)
        fail($sformatf("IDENT reads %h", read_data));
      register_access(1'b1, ADDRESS_LINES, 32'd8, read_data);
      register_access(1'b1, ADDRESS_OFFSET7, 32'd16, read_data);
      register_access(1'b1, ADDRESS_TABLE_INDEX, {24'd0, GRAY_FIRST}, read_data);
      register_access(1'b1, ADDRESS_TABLE_DATA, ENTRY_FIRST, read_data);
      register_access(1'b1, ADDRESS_TABLE_DATA, ENTRY_SECOND, read_data);
      register_access(1'b0, ADDRESS_STATUS, 32'd0, read_data);
      register_access(1'b1, ADDRESS_CONTROL, 32'd1, read_data);
      register_access(1'b1, ADDRESS_COMMIT, 32'd1, read_data);
      repeat (12) @(posedge ctl_clk);
      $display("xcheck: %0d register accesses done at %0.2f ns", accesses_done, $realtime);
      registers_done = 1'b1;
    end
  end

  // Send row 0 of the vector field, one block row for LINES of 8
  int vectors_sent = 0;

  initial begin
    wait (core_released);
    if (traffic != 0) begin
      @(posedge core_clk);
      #1;
      vec_valid = 1'b1;
      vec_frame_start = 1'b1;
      vec_data = {7'd8, 4'd1, 5'd31};
      while (vectors_sent < ROW_VECTORS) begin
        @(posedge core_clk);
        if (vec_valid && vec_ready === 1'b1) begin
          vectors_sent++;
          #1;
          vec_frame_start = 1'b0;
          vec_data = {7'(vectors_sent % 16), 4'(vectors_sent % 3), 5'd31};
          vec_valid = vectors_sent < ROW_VECTORS;
        end
      end
      $display("xcheck: %0d vectors accepted by %0.2f ns", vectors_sent, $realtime);
    end
  end

  // Send the lines of one frame, always valid
  int pixels_sent = 0;
  int lines_sent = 0;

  initial begin
    int x;
    wait (registers_done && vectors_sent == ROW_VECTORS);
    @(posedge core_clk);
    #1;
    for (int y = 0; y < lines; y++) begin
      x = 0;
      pix_valid = 1'b1;
      pix_line_start = 1'b1;
      pix_frame_start = (y == 0);
      pix_gray = GRAY_FIRST;
      while (x < LINE_PIXELS) begin
        @(posedge core_clk);
        if (pix_ready === 1'b1) begin
          x++;
          pixels_sent++;
          #1;
          pix_line_start = 1'b0;
          pix_frame_start = 1'b0;
          pix_gray = GRAY_FIRST + 8'((x / 3) % 2);
        end
      end
      pix_valid = 1'b0;
      lines_sent++;
      $display("xcheck: source line %0d sent by %0.2f ns", y, $realtime);
    end
  end

  // Stall the sink one cycle in five once traffic starts
  int words_taken = 0;
  int words_nonzero = 0;
  int frame_starts = 0;
  logic [63:0] word_signature = 64'hcbf2_9ce4_8422_2325;

  always @(posedge core_clk) begin
    if (sfo_valid === 1'b1 && sfo_ready) begin
      words_taken++;
      if (sfo_data != 64'd0)
        words_nonzero++;
      word_signature = (word_signature ^ sfo_data) * 64'h0000_0100_0000_01b3;
      if (sfo_frame_start === 1'b1)
        frame_starts++;
    end
    if (registers_done) begin
      #1;
      sfo_ready = (core_cycles_released % 5) != 4;
    end
  end

  // Stop once the traffic has gone through, or at the cycle limit
  logic traffic_complete;
  int   words_expected;

  assign words_expected = (lines >= 8) ? 8 * ROW_VECTORS : (lines - 2) * ROW_VECTORS;
  assign traffic_complete = (traffic == 0) || (lines_sent == lines && words_taken >= words_expected);

  initial begin
    wait (core_released);
    while (core_cycles_released < max_cycles && !(traffic_complete && core_cycles_released >= 600))
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    finish_run();
  end

  task automatic finish_run();
    finishing = 1'b1;
    $display("xcheck: %0d core_clk cycles checked (%0d after release), %0d ctl_clk cycles checked",
             core_cycles_checked, core_cycles_released, ctl_cycles_checked);
    $display("xcheck: %0d register accesses (%0d reads checked), %0d vectors, %0d pixels in %0d lines, %0d words with %0d frame starts",
             accesses_done, reads_checked, vectors_sent, pixels_sent, lines_sent, words_taken, frame_starts);
    $display("xcheck: sfo_data checked in %0d cycles, %0d words not zero, signature %h",
             words_checked, words_nonzero, word_signature);
    for (int index = 0; index < 7; index++)
      if (unknown_count[index] != 0)
        $display("xcheck: %s unknown in %0d samples, first at %0.2f ns",
                 output_name[index], unknown_count[index], first_unknown_ns[index]);
    if (traffic != 0 && !traffic_complete)
      fail($sformatf("traffic did not complete in %0d cycles", max_cycles));
    if (traffic != 0 && words_taken != words_expected)
      fail($sformatf("%0d output words, expected %0d", words_taken, words_expected));
    if (traffic != 0 && frame_starts != 1)
      fail($sformatf("%0d output frame starts, expected 1", frame_starts));
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
