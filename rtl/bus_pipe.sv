// Two register stages of the pass-through sample bus
module bus_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [67:0] bus_in,
  output logic [67:0] bus_out
);

  logic [67:0] west_stage_q;
  logic [67:0] east_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage_q <= '0;
      east_stage_q <= '0;
    end else begin
      west_stage_q <= bus_in;
      east_stage_q <= west_stage_q;
    end
  end

  assign bus_out = east_stage_q;

endmodule
