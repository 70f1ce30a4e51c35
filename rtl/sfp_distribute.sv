// Operation distribution tree

module sfp_distribute #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  op_valid,
  input  logic [1:0]            op_kind,
  input  logic [9:0]            op_x,
  input  logic [8:0]            op_y,
  input  logic [7:0]            op_code,
  input  logic [23:0]           op_weight,
  input  logic [15:0]           op_vx,
  input  logic [11:0]           op_vy,
  input  logic [8:0]            op_line,
  input  logic [6:0]            op_word,
  input  logic                  op_first_line,
  input  logic                  op_frame_start,
  input  logic [7:0][6:0]       work_offset,
  input  logic [8:0]            work_lines,

  output logic [7:0]            slice_valid,
  output logic [7:0][1:0]       slice_kind,
  output logic [7:0][9:0]       slice_x,
  output logic [7:0][8:0]       slice_y,
  output logic [7:0]            slice_bit,
  output logic [7:0][2:0]       slice_weight,
  output logic [7:0][15:0]      slice_vx,
  output logic [7:0][11:0]      slice_vy,
  output logic [7:0][8:0]       slice_line,
  output logic [7:0][6:0]       slice_word,
  output logic [7:0]            slice_first_line,
  output logic [7:0]            slice_frame_start,
  output logic [7:0][6:0]       slice_offset,
  output logic [7:0][8:0]       slice_lines
);

  // Branch b serves slices 2b and 2b + 1 (west far, west near, east near,
  // east far). The shared fields are duplicated in every branch and slice
  // register on purpose, and keep stops synthesis from merging the copies
  // into one register that cannot sit near each slice.
  // Slices that do not project get no vector and no offset, so synthesis
  // removes those registers despite keep.
  for (genvar b = 0; b < 4; b++) begin : g_branch
    localparam bit BRANCH_PROJECTS = (2*b + 1 >= 8 - LANES);
    localparam bit WEST_PROJECTS = (2*b >= 8 - LANES);

    logic            valid;
    logic [1:0]      kind;
    logic [9:0]      x;
    logic [8:0]      y;
    logic [1:0]      code;
    logic [5:0]      weight;
    logic [15:0]     vx;
    logic [11:0]     vy;
    logic [8:0]      line;
    logic [6:0]      word;
    logic            first_line;
    logic            frame_start;
    logic [1:0][6:0] offset;
    logic [8:0]      lines;

    // Hop to the branch point
    (* keep *) always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
        kind <= '0;
        x <= '0;
        y <= '0;
        code <= '0;
        weight <= '0;
        vx <= '0;
        vy <= '0;
        line <= '0;
        word <= '0;
        first_line <= 1'b0;
        frame_start <= 1'b0;
        offset <= '0;
        lines <= '0;
      end else begin
        valid <= op_valid;
        kind <= op_kind;
        x <= op_x;
        y <= op_y;
        code <= op_code[2*b +: 2];
        weight <= op_weight[6*b +: 6];
        vx <= BRANCH_PROJECTS ? op_vx : '0;
        vy <= BRANCH_PROJECTS ? op_vy : '0;
        line <= op_line;
        word <= op_word;
        first_line <= op_first_line;
        frame_start <= op_frame_start;
        offset[1] <= BRANCH_PROJECTS ? work_offset[2*b + 1] : '0;
        offset[0] <= WEST_PROJECTS ? work_offset[2*b] : '0;
        lines <= work_lines;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_leaf
      localparam int S = 2*b + k;
      localparam bit PROJECTS = (S >= 8 - LANES);

      logic        leaf_valid;
      logic [1:0]  leaf_kind;
      logic [9:0]  leaf_x;
      logic [8:0]  leaf_y;
      logic        leaf_bit;
      logic [2:0]  leaf_weight;
      logic [15:0] leaf_vx;
      logic [11:0] leaf_vy;
      logic [8:0]  leaf_line;
      logic [6:0]  leaf_word;
      logic        leaf_first_line;
      logic        leaf_frame_start;
      logic [6:0]  leaf_offset;
      logic [8:0]  leaf_lines;

      // Hop to the slice
      (* keep *) always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          leaf_valid <= 1'b0;
          leaf_kind <= '0;
          leaf_x <= '0;
          leaf_y <= '0;
          leaf_bit <= 1'b0;
          leaf_weight <= '0;
          leaf_vx <= '0;
          leaf_vy <= '0;
          leaf_line <= '0;
          leaf_word <= '0;
          leaf_first_line <= 1'b0;
          leaf_frame_start <= 1'b0;
          leaf_offset <= '0;
          leaf_lines <= '0;
        end else begin
          leaf_valid <= valid;
          leaf_kind <= kind;
          leaf_x <= x;
          leaf_y <= y;
          leaf_bit <= code[k];
          leaf_weight <= weight[3*k +: 3];
          leaf_vx <= PROJECTS ? vx : '0;
          leaf_vy <= PROJECTS ? vy : '0;
          leaf_line <= line;
          leaf_word <= word;
          leaf_first_line <= first_line;
          leaf_frame_start <= frame_start;
          leaf_offset <= PROJECTS ? offset[k] : '0;
          leaf_lines <= lines;
        end
      end

      assign slice_valid[S] = leaf_valid;
      assign slice_kind[S] = leaf_kind;
      assign slice_x[S] = leaf_x;
      assign slice_y[S] = leaf_y;
      assign slice_bit[S] = leaf_bit;
      assign slice_weight[S] = leaf_weight;
      assign slice_vx[S] = leaf_vx;
      assign slice_vy[S] = leaf_vy;
      assign slice_line[S] = leaf_line;
      assign slice_word[S] = leaf_word;
      assign slice_first_line[S] = leaf_first_line;
      assign slice_frame_start[S] = leaf_frame_start;
      assign slice_offset[S] = leaf_offset;
      assign slice_lines[S] = leaf_lines;
    end
  end

endmodule
