// Offset sums fed from one stream of history reads. Encoded symbols move down
// a line of SUMS places, one place per history word, so that each sum meets
// every symbol at its own offset into the window. After the stream the sums
// leave through sum 0, one per cycle, while the start value enters at the top.
module offset_correlator #(
  parameter int SUMS = 8
) (
  input  logic        clk,
  input  logic        load_sample,
  input  logic [7:0]  sample,
  input  logic        clear_symbols,
  input  logic        shift_symbol,
  input  logic        symbol_valid,
  input  logic        symbol_bit,
  input  logic        accumulate,
  input  logic        shift_sums,
  input  logic [13:0] start_value,
  output logic [13:0] head_sum
);

  logic [7:0]            sample_q;
  logic [SUMS-1:0]       symbol_valid_q;
  logic [SUMS-1:0]       symbol_bit_q;
  logic [SUMS-1:0][13:0] sum_q;

  always_ff @(posedge clk) begin
    if (load_sample) begin
      sample_q <= sample;
    end
  end

  // symbol line
  always_ff @(posedge clk) begin
    if (clear_symbols) begin
      symbol_valid_q <= '0;
    end else if (shift_symbol) begin
      symbol_valid_q <= {symbol_valid, symbol_valid_q[SUMS-1:1]};
      symbol_bit_q   <= {symbol_bit, symbol_bit_q[SUMS-1:1]};
    end
  end

  // sums
  // Each product is taken as an unsigned byte plus a carry in: the history
  // word with its top bit flipped, inverted for a symbol of 1 (-1), plus that
  // symbol bit. The bias of -128 per product is in the start value, which
  // keeps the adders at 8 bits plus an incrementer.
  for (genvar k = 0; k < SUMS; k++) begin : gen_sum
    logic [7:0]  term;
    logic [13:0] shifted_in;

    assign term = sample_q ^ {~symbol_bit_q[k], {7{symbol_bit_q[k]}}};

    if (k == SUMS - 1) begin : gen_top
      assign shifted_in = start_value;
    end else begin : gen_inner
      assign shifted_in = sum_q[k+1];
    end

    always_ff @(posedge clk) begin
      if (shift_sums) begin
        sum_q[k] <= shifted_in;
      end else if (accumulate & symbol_valid_q[k]) begin
        sum_q[k] <= sum_q[k] + {6'd0, term} + {13'd0, symbol_bit_q[k]};
      end
    end
  end

  assign head_sum = sum_q[0];

endmodule
