// SBAS Gold code generator (G1 and G2 shift registers)
module code_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [9:0] g2_init,
  input  logic       advance,
  output logic       chip
);

  // stage 10 is the output stage of each register
  logic [10:1] g1_q;
  logic [10:1] g2_q;
  logic        g1_feedback;
  logic        g2_feedback;

  assign g1_feedback = g1_q[3] ^ g1_q[10];
  assign g2_feedback = g2_q[2] ^ g2_q[3] ^ g2_q[6] ^ g2_q[8] ^ g2_q[9] ^ g2_q[10];

  // Load wins over advance. g2_init[9] goes to stage 10, so the octal initial
  // G2 settings of DO-229 can be written as they are printed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_q <= '1;
      g2_q <= '0;
    end else if (load) begin
      g1_q <= '1;
      g2_q <= g2_init;
    end else if (advance) begin
      g1_q <= {g1_q[9:1], g1_feedback};
      g2_q <= {g2_q[9:1], g2_feedback};
    end
  end

  assign chip = g1_q[10] ^ g2_q[10];

endmodule
