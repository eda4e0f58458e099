// Complex correlator of the code search with its holding register
module search_correlator (
  input  logic        clk,
  input  logic        chip,
  input  logic        transfer,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [18:0] shift_in_i,
  input  logic [18:0] shift_in_q,
  output logic [18:0] hold_i,
  output logic [18:0] hold_q
);

  logic [18:0] term_i;
  logic [18:0] term_q;
  logic [18:0] start_i;
  logic [18:0] start_q;
  logic [18:0] accumulator_i_q;
  logic [18:0] accumulator_q_q;
  logic [18:0] hold_i_q;
  logic [18:0] hold_q_q;

  // A chip of 1 counts as -1. The sample is inverted here, and the carry in
  // completes the negation.
  assign term_i = {{11{sample_i[7]}}, sample_i} ^ {19{chip}};
  assign term_q = {{11{sample_q[7]}}, sample_q} ^ {19{chip}};

  // The transfer cycle never carries a sample, so the accumulators restart
  // from zero there.
  assign start_i = transfer ? '0 : accumulator_i_q;
  assign start_q = transfer ? '0 : accumulator_q_q;

  // accumulate
  always_ff @(posedge clk) begin
    accumulator_i_q <= start_i + term_i + 19'(chip);
    accumulator_q_q <= start_q + term_q + 19'(chip);
  end

  // hold and dump
  always_ff @(posedge clk) begin
    hold_i_q <= transfer ? accumulator_i_q : shift_in_i;
    hold_q_q <= transfer ? accumulator_q_q : shift_in_q;
  end

  assign hold_i = hold_i_q;
  assign hold_q = hold_q_q;

endmodule
