// Write data of one bin bank: the old word plus the energy, registered before din0
module bank_update (
  input  logic        clk,
  input  logic        accumulate,
  input  logic [31:0] read_data,
  input  logic [31:0] energy,
  output logic [31:0] write_data
);

  logic [31:0] old_word;
  logic [31:0] sum_q;

  // The first sweep of a search drops the old word, so neither the power-up
  // contents nor the previous Doppler bin are added in.
  assign old_word = read_data & {32{accumulate}};

  // Keep this stage short, because the change order adds saturation after the
  // adder.
  always_ff @(posedge clk) begin
    sum_q <= old_word + energy;
  end

  assign write_data = sum_q;

endmodule
