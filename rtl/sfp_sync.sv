// Level synchronizer

module sfp_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
