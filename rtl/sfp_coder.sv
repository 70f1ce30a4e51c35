// Subfield coder

module sfp_coder (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        issue_valid,
  input  logic [9:0]  issue_x,
  input  logic [8:0]  issue_y,
  input  logic [7:0]  issue_gray,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,
  output logic        table_read_valid,

  output logic        root_pixel_valid,
  output logic [9:0]  root_x,
  output logic [8:0]  root_y,
  output logic [7:0]  root_code,
  output logic [23:0] root_weight
);

  logic [31:0] lookup_data;
  logic [31:0] access_data;

  logic        bypass_hit;
  logic        lookup_valid;
  logic [9:0]  lookup_x;
  logic [8:0]  lookup_y;
  logic        lookup_bypass;
  logic [31:0] lookup_bypass_data;

  logic        capture_valid;
  logic [9:0]  capture_x;
  logic [8:0]  capture_y;
  logic        capture_bypass;
  logic [31:0] capture_bypass_data;
  logic [31:0] capture_data;

  logic        access_read;
  logic        access_read_done;

  logic [31:0] entry;
  logic [23:0] raised_weight;

  // Table macro
  sfp_sram_256x32 u_code_table (
    .clk0   (clock),
    .csb0   (!table_request),
    .web0   (!table_write),
    .wmask0 (4'b1111),
    .addr0  (table_address),
    .din0   (table_write_data),
    .dout0  (access_data),
    .clk1   (clock),
    .csb1   (!issue_valid),
    .addr1  (issue_gray),
    .dout1  (lookup_data)
  );

  // A lookup and a write of one entry at the same edge give undefined read
  // data, so the lookup takes the written entry instead.
  assign bypass_hit = issue_valid && table_request && table_write && (issue_gray == table_address);

  // Track the lookup through the macro
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_x <= '0;
      lookup_y <= '0;
      lookup_bypass <= 1'b0;
      lookup_bypass_data <= '0;
    end else begin
      lookup_valid <= issue_valid;
      lookup_x <= issue_x;
      lookup_y <= issue_y;
      lookup_bypass <= bypass_hit;
      lookup_bypass_data <= table_write_data;
    end
  end

  // Capture read data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_x <= '0;
      capture_y <= '0;
      capture_bypass <= 1'b0;
      capture_bypass_data <= '0;
      capture_data <= '0;
    end else begin
      capture_valid <= lookup_valid;
      capture_x <= lookup_x;
      capture_y <= lookup_y;
      capture_bypass <= lookup_bypass;
      capture_bypass_data <= lookup_bypass_data;
      capture_data <= lookup_data;
    end
  end

  // Select entry
  assign entry = capture_bypass ? capture_bypass_data : capture_data;

  // Raise weights to at least 1
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      raised_weight[3*s +: 3] = entry[8 + 3*s +: 3];
      if (entry[8 + 3*s +: 3] == 3'd0) begin
        raised_weight[3*s] = 1'b1;
      end
    end
  end

  // Register root outputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      root_pixel_valid <= 1'b0;
      root_x <= '0;
      root_y <= '0;
      root_code <= '0;
      root_weight <= '0;
    end else begin
      root_pixel_valid <= capture_valid;
      if (capture_valid) begin
        root_x <= capture_x;
        root_y <= capture_y;
        root_code <= entry[7:0];
        root_weight <= raised_weight;
      end
    end
  end

  // Return register reads
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_read <= 1'b0;
      access_read_done <= 1'b0;
      table_read_data <= '0;
    end else begin
      access_read <= table_request && !table_write;
      access_read_done <= access_read;
      table_read_data <= access_data;
    end
  end

  assign table_read_valid = access_read_done;

endmodule
