// Reset synchronizer: asynchronous assertion, two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage_q;
  logic second_stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage_q  <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      first_stage_q  <= 1'b1;
      second_stage_q <= first_stage_q;
    end
  end

  // The tester needs the pin reset to reach every flop directly in test mode.
  assign rst_n_out = test_mode ? rst_n_in : second_stage_q;

endmodule
