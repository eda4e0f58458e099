// Front end of one channel. Each ADC sample is mixed with the cosine and sine
// of the carrier NCO phase, taken from a 32-entry table. We split the four 8x6
// products into 8x3 halves, so the multiply spreads over the two cycles that a
// sample allows. Mixed samples are summed until the code NCO in tracking
// carries, and each sum is then scaled by 2^-7 and saturated to 8 bits.
module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  input  logic [31:0] carrier_freq,
  input  logic        code_carry,
  output logic        decimated_valid,
  output logic [7:0]  decimated_i,
  output logic [7:0]  decimated_q,
  output logic [31:0] carrier_phase
);

  // round(31 * cos(2 * pi * p / 32))
  localparam logic signed [5:0] COSINE [32] = '{
    6'sd31, 6'sd30, 6'sd29, 6'sd26, 6'sd22, 6'sd17, 6'sd12, 6'sd6,
    6'sd0, -6'sd6, -6'sd12, -6'sd17, -6'sd22, -6'sd26, -6'sd29, -6'sd30,
    -6'sd31, -6'sd30, -6'sd29, -6'sd26, -6'sd22, -6'sd17, -6'sd12, -6'sd6,
    6'sd0, 6'sd6, 6'sd12, 6'sd17, 6'sd22, 6'sd26, 6'sd29, 6'sd30
  };

  logic              gated_clk;
  logic              gate_enable;
  logic [4:0]        stage_valid;
  logic [4:0]        stage_clk;

  logic [7:0]        pin_i_q;
  logic [7:0]        pin_q_q;

  logic [31:0]       phase_q;
  logic [4:0]        cosine_index;
  logic [4:0]        sine_index;

  logic              valid_a_q;
  logic signed [7:0] in_i_q;
  logic signed [7:0] in_q_q;
  logic signed [5:0] cosine_q;
  logic signed [5:0] sine_q;

  logic signed [3:0] cosine_low;
  logic signed [2:0] cosine_high;
  logic signed [3:0] sine_low;
  logic signed [2:0] sine_high;

  logic               valid_b_q;
  logic               carry_b_q;
  logic signed [10:0] i_cos_low_q;
  logic signed [10:0] i_cos_high_q;
  logic signed [10:0] q_sin_low_q;
  logic signed [10:0] q_sin_high_q;
  logic signed [10:0] q_cos_low_q;
  logic signed [10:0] q_cos_high_q;
  logic signed [10:0] i_sin_low_q;
  logic signed [10:0] i_sin_high_q;

  logic               valid_c_q;
  logic               carry_c_q;
  logic signed [14:0] mixed_i;
  logic signed [14:0] mixed_q;
  logic signed [14:0] mixed_i_q;
  logic signed [14:0] mixed_q_q;

  logic               restart_q;
  logic               dump_q;
  logic signed [17:0] start_i;
  logic signed [17:0] start_q;
  logic signed [17:0] sum_i_q;
  logic signed [17:0] sum_q_q;

  logic               decimated_valid_q;
  logic [7:0]         decimated_i_q;
  logic [7:0]         decimated_q_q;

  // clamp to -128..127
  function automatic logic [7:0] saturate(input logic [10:0] scaled);
    if (scaled[10:7] == {4{scaled[7]}}) begin
      return scaled[7:0];
    end
    return scaled[10] ? 8'h80 : 8'h7f;
  endfunction

  // ADC port registers, on the free clock because they load every cycle
  always_ff @(posedge clk) begin
    pin_i_q <= adc_i;
    pin_q_q <= adc_q;
  end

  // clock gate
  assign gate_enable = sample_valid | valid_a_q | valid_b_q | valid_c_q | dump_q | decimated_valid_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage clock gates
  // The strobe arrives on every second cycle, so the shared gate above is open nearly always. The
  // data registers of each stage take their clock through a gate opened by that stage's valid.
  assign stage_valid = {dump_q, valid_c_q, valid_b_q, valid_a_q, sample_valid};

  for (genvar stage = 0; stage < 5; stage++) begin : gen_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // carrier NCO and table lookup, with the sine read 8 entries back
  assign cosine_index = phase_q[31:27];
  assign sine_index = cosine_index - 5'd8;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      valid_a_q <= 1'b0;
    end else begin
      valid_a_q <= sample_valid;
      if (sample_valid) begin
        phase_q <= phase_q + carrier_freq;
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    in_i_q <= pin_i_q;
    in_q_q <= pin_q_q;
    cosine_q <= COSINE[cosine_index];
    sine_q <= COSINE[sine_index];
  end

  // multiply, first half
  assign cosine_low = {1'b0, cosine_q[2:0]};
  assign cosine_high = cosine_q[5:3];
  assign sine_low = {1'b0, sine_q[2:0]};
  assign sine_high = sine_q[5:3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b_q <= 1'b0;
      carry_b_q <= 1'b0;
    end else begin
      valid_b_q <= valid_a_q;

      // code_carry comes one cycle after the strobe, as the sample leaves stage A
      if (valid_a_q) begin
        carry_b_q <= code_carry;
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    i_cos_low_q <= in_i_q * cosine_low;
    i_cos_high_q <= in_i_q * cosine_high;
    q_sin_low_q <= in_q_q * sine_low;
    q_sin_high_q <= in_q_q * sine_high;
    q_cos_low_q <= in_q_q * cosine_low;
    q_cos_high_q <= in_q_q * cosine_high;
    i_sin_low_q <= in_i_q * sine_low;
    i_sin_high_q <= in_i_q * sine_high;
  end

  // multiply, second half, and mix
  assign mixed_i = (15'(i_cos_high_q) <<< 3) + 15'(i_cos_low_q) + (15'(q_sin_high_q) <<< 3) + 15'(q_sin_low_q);
  assign mixed_q = (15'(q_cos_high_q) <<< 3) + 15'(q_cos_low_q) - (15'(i_sin_high_q) <<< 3) - 15'(i_sin_low_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c_q <= 1'b0;
      carry_c_q <= 1'b0;
    end else begin
      valid_c_q <= valid_b_q;
      if (valid_b_q) begin
        carry_c_q <= carry_b_q;
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    mixed_i_q <= mixed_i;
    mixed_q_q <= mixed_q;
  end

  // Integrate and dump. A half chip spans at most 21 samples because the code
  // rate stays within 2^19 of nominal, and 21 times the largest mixed value
  // (5,632) fits in 18 bits.
  assign start_i = restart_q ? '0 : sum_i_q;
  assign start_q = restart_q ? '0 : sum_q_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b1;
      dump_q <= 1'b0;
    end else begin
      dump_q <= valid_c_q & carry_c_q;
      if (valid_c_q) begin
        restart_q <= carry_c_q;
      end
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    sum_i_q <= start_i + 18'(mixed_i_q);
    sum_q_q <= start_q + 18'(mixed_q_q);
  end

  // scale and saturate
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_valid_q <= 1'b0;
    end else begin
      decimated_valid_q <= dump_q;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    decimated_i_q <= saturate(sum_i_q[17:7]);
    decimated_q_q <= saturate(sum_q_q[17:7]);
  end

  assign decimated_valid = decimated_valid_q;
  assign decimated_i = decimated_i_q;
  assign decimated_q = decimated_q_q;
  assign carrier_phase = phase_q;

endmodule
