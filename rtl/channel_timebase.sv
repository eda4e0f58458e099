// Code timing of one tracking channel. The code NCO carries once per half
// chip, the half-chip counter h counts the decimated samples that follow, and
// a start waits for the sample at which h would reach the seed's position and
// restarts h and the replica code there. The channel count (chip, fraction,
// parity) also counts a carry whose decimated sample is still in the front
// end, so it never lags the code phase that it is read with.
module channel_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [31:0] code_rate,
  output logic        code_carry,
  input  logic        decimated_valid,
  input  logic        track_start,
  input  logic        track_stop,
  input  logic [9:0]  code_seed,
  input  logic [9:0]  prn_g2,
  output logic        tracking,
  output logic        correlating,
  output logic        correlate,
  output logic [10:0] half_chip,
  output logic        first_sample,
  output logic        last_sample,
  output logic        early_chip,
  output logic        prompt_chip,
  output logic        late_chip,
  output logic        epoch_parity,
  output logic        parity,
  output logic [9:0]  chip,
  output logic [11:0] fraction
);

  localparam logic [10:0] LAST_HALF_CHIP = 11'd2045;

  logic [32:0] code_sum;
  logic [31:0] code_phase_q;
  logic        code_carry_q;
  logic        in_flight_q;

  logic [10:0] half_chip_q;
  logic [10:0] next_half_chip;
  logic        period_end;
  logic        parity_q;
  logic        epoch_parity_q;

  logic        tracking_q;
  logic        correlating_q;
  logic [9:0]  target_chip_q;
  logic        align;

  logic        generator_chip;
  logic        advance;
  logic        prime_q;
  logic        prompt_chip_q;
  logic        late_chip_q;
  logic        code_end_chip;

  logic [10:0] count_half_chip;

  // code NCO
  assign code_sum = {1'b0, code_phase_q} + {1'b0, code_rate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase_q <= '0;
      code_carry_q <= 1'b0;
      in_flight_q <= 1'b0;
    end else begin
      code_carry_q <= sample_valid & code_sum[32];
      if (sample_valid) begin
        code_phase_q <= code_sum[31:0];
      end
      if (sample_valid & code_sum[32]) begin
        in_flight_q <= 1'b1;
      end else if (decimated_valid) begin
        in_flight_q <= 1'b0;
      end
    end
  end

  // start and stop, with chip 0 of the replica placed at h = 2 * ((1023 - seed) mod 1023)
  assign period_end = (half_chip_q == LAST_HALF_CHIP);
  assign next_half_chip = period_end ? '0 : half_chip_q + 11'd1;
  assign align = decimated_valid & tracking_q & ~correlating_q & (next_half_chip == {target_chip_q, 1'b0});
  assign correlate = decimated_valid & correlating_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_q <= 1'b0;
      correlating_q <= 1'b0;
      target_chip_q <= '0;
    end else if (track_stop) begin
      tracking_q <= 1'b0;
      correlating_q <= 1'b0;
    end else if (track_start) begin
      tracking_q <= 1'b1;
      correlating_q <= 1'b0;
      target_chip_q <= (code_seed == 10'd0) ? 10'd0 : 10'd1023 - code_seed;
    end else if (align) begin
      correlating_q <= 1'b1;
    end
  end

  // half-chip counter and period parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_chip_q <= '0;
      parity_q <= 1'b0;
      epoch_parity_q <= 1'b0;
    end else if (align) begin
      half_chip_q <= '0;
      parity_q <= 1'b0;
    end else if (decimated_valid) begin
      half_chip_q <= next_half_chip;
      if (period_end) begin
        parity_q <= ~parity_q;
      end
      if (period_end & correlating_q) begin
        epoch_parity_q <= parity_q;
      end
    end
  end

  // Replica code. The generator runs one chip ahead of the prompt tap, and
  // the prompt and late chips are held in two registers. At a start the
  // generator is loaded with chip 0 and stepped once more in the next cycle.
  code_generator u_replica (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (align),
    .g2_init (prn_g2),
    .advance (advance),
    .chip    (generator_chip)
  );

  // The late tap of sample 0 needs chip 1022, which the generator has not
  // made yet. We step both registers back once from the loaded state instead
  // (the G1 term is 0 from all ones). This relies on g2_init[9] being stage 10
  // of G2, as in code_generator.
  assign code_end_chip = prn_g2[0] ^ prn_g2[2] ^ prn_g2[3] ^ prn_g2[6] ^ prn_g2[8] ^ prn_g2[9];

  assign advance = prime_q | (correlate & half_chip_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_q <= 1'b0;
      prompt_chip_q <= 1'b0;
      late_chip_q <= 1'b0;
    end else begin
      prime_q <= align;
      if (align) begin
        late_chip_q <= code_end_chip;
      end else if (prime_q) begin
        prompt_chip_q <= generator_chip;
      end else if (correlate & half_chip_q[0]) begin
        prompt_chip_q <= generator_chip;
        late_chip_q <= prompt_chip_q;
      end
    end
  end

  assign early_chip = half_chip_q[0] ? generator_chip : prompt_chip_q;
  assign prompt_chip = prompt_chip_q;
  assign late_chip = half_chip_q[0] ? prompt_chip_q : late_chip_q;

  // channel count
  assign count_half_chip = in_flight_q ? next_half_chip : half_chip_q;

  assign chip = count_half_chip[10:1];
  assign fraction = {count_half_chip[0], code_phase_q[31:21]};
  assign parity = parity_q ^ (in_flight_q & period_end);

  assign code_carry = code_carry_q;
  assign tracking = tracking_q;
  assign correlating = correlating_q;
  assign half_chip = half_chip_q;
  assign first_sample = (half_chip_q == '0);
  assign last_sample = period_end;
  assign epoch_parity = epoch_parity_q;

endmodule
