// Bin energy (sum_i >>> 3)^2 + (sum_q >>> 3)^2 in three register stages
module search_energy (
  input  logic        clk,
  input  logic [18:0] sum_i,
  input  logic [18:0] sum_q,
  output logic [31:0] energy
);

  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic [15:0] magnitude_i_q;
  logic [15:0] magnitude_q_q;
  logic [14:0] high_i_q;
  logic [15:0] cross_i_q;
  logic [14:0] low_i_q;
  logic [14:0] high_q_q;
  logic [15:0] cross_q_q;
  logic [14:0] low_q_q;
  logic [31:0] energy_q;

  // Bit 1 of a square is always zero, so it is not stored.
  function automatic logic [14:0] pack_square(logic [7:0] value);
    logic [15:0] square;
    square = value * value;
    return {square[15:2], square[0]};
  endfunction

  function automatic logic [15:0] unpack_square(logic [14:0] packed_square);
    return {packed_square[14:1], 1'b0, packed_square[0]};
  endfunction

  // magnitude
  // The negation of -32768 gives 32768, which still fits the unsigned result.
  assign scaled_i = sum_i[18:3];
  assign scaled_q = sum_q[18:3];

  always_ff @(posedge clk) begin
    magnitude_i_q <= scaled_i[15] ? -scaled_i : scaled_i;
    magnitude_q_q <= scaled_q[15] ? -scaled_q : scaled_q;
  end

  // byte products
  // The square is split into 8 x 8 products to keep the stage within budget.
  always_ff @(posedge clk) begin
    high_i_q  <= pack_square(magnitude_i_q[15:8]);
    cross_i_q <= magnitude_i_q[15:8] * magnitude_i_q[7:0];
    low_i_q   <= pack_square(magnitude_i_q[7:0]);
    high_q_q  <= pack_square(magnitude_q_q[15:8]);
    cross_q_q <= magnitude_q_q[15:8] * magnitude_q_q[7:0];
    low_q_q   <= pack_square(magnitude_q_q[7:0]);
  end

  // energy
  // The high and low squares do not overlap, so each pair is one operand.
  always_ff @(posedge clk) begin
    energy_q <= {unpack_square(high_i_q), unpack_square(low_i_q)} + {7'b0, cross_i_q, 9'b0}
              + {unpack_square(high_q_q), unpack_square(low_q_q)} + {7'b0, cross_q_q, 9'b0};
  end

  assign energy = energy_q;

endmodule
