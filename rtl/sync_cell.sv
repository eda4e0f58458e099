// Two-flop synchronizer
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage_q;
  logic second_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_q  <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      first_stage_q  <= data_in;
      second_stage_q <= first_stage_q;
    end
  end

  assign data_out = second_stage_q;

endmodule
