// K=7 rate 1/2 re-encoder (generators 171 and 133 octal), one symbol a step
module convolutional_encoder (
  input  logic        clk,
  input  logic        clear_tail,
  input  logic        load_tail,
  input  logic [5:0]  tail,
  input  logic        load_head,
  input  logic [15:0] head,
  input  logic        step,
  input  logic [5:0]  length,
  output logic        symbol_valid,
  output logic        symbol_bit
);

  localparam logic [6:0] GENERATOR_A = 7'o171;
  localparam logic [6:0] GENERATOR_B = 7'o133;

  // tail_q[5] is the bit sent just before the current one
  logic [5:0]  tail_q;
  logic [15:0] bits_q;
  logic [5:0]  count_q;
  logic [6:0]  register_value;

  assign register_value = {bits_q[0], tail_q};
  assign symbol_valid   = count_q < length;
  assign symbol_bit     = count_q[0] ? ^(register_value & GENERATOR_B) : ^(register_value & GENERATOR_A);

  always_ff @(posedge clk) begin
    if (clear_tail) begin
      tail_q <= '0;
    end else if (load_tail) begin
      tail_q <= tail;
    end else if (step & symbol_valid & count_q[0]) begin
      tail_q <= register_value[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      bits_q  <= head;
      count_q <= '0;
    end else if (step & symbol_valid) begin
      count_q <= count_q + 6'd1;
      if (count_q[0]) begin
        bits_q <= bits_q >> 1;
      end
    end
  end

endmodule
