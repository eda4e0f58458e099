// Code and carrier loops shared by both tracking channels. Each epoch queues
// its channel, and one 32-bit adder, one shifter and one pipelined 12x12
// multiplier then work through that channel's update in twelve steps. The
// step table below lists the additions. The operand of each is selected and
// shifted one step ahead, and the FLL products are summed alongside.
module loop_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       epoch,
  input  logic [1:0]       tracking,
  input  logic [1:0]       correlating,
  input  logic [1:0]       track_start,
  input  logic [1:0]       track_stop,
  input  logic [1:0][18:0] early_i,
  input  logic [1:0][18:0] early_q,
  input  logic [1:0][18:0] prompt_i,
  input  logic [1:0][18:0] prompt_q,
  input  logic [1:0][18:0] late_i,
  input  logic [1:0][18:0] late_q,
  input  logic [1:0][31:0] search_freq,
  input  logic [19:0]      loop_config,
  input  logic [9:0]       lock_threshold,
  output logic [1:0][31:0] code_rate,
  output logic [1:0][31:0] carrier_freq,
  output logic [1:0]       locked
);

  //   step  addition
  //   1     acc = |IE|
  //   2     acc = acc + |QE|
  //   3     acc = acc - |IL|
  //   4     acc = acc - |QL|                               (dll)
  //   5     pll = IP < 0 ? -QP : QP
  //   6     code_rate = nominal + (dll >>> dll_shift)
  //   7     acc = |IP|
  //   8     acc = acc - |QP|                               (|IP| >> 8 against the threshold)
  //   9     acc = integrator + (pll >>> pll_int_shift)     (lock count from step 8)
  //   10    integrator = acc + (fll >>> fll_shift)
  //   11    carrier_freq = acc + (pll >>> pll_prop_shift)
  // The multiplier takes the dot products in steps 0 and 1 and the cross
  // products in steps 4 and 5, and sums each two steps later. The cross
  // products take the sign of the dot product, so their sum is the FLL term.
  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h0ccc_cccd;
  localparam logic [3:0] LAST_STEP = 4'd11;

  logic [4:0]         dll_shift;
  logic [4:0]         pll_prop_shift;
  logic [4:0]         pll_int_shift;
  logic [4:0]         fll_shift;

  logic [1:0]         pending_q;
  logic               busy_q;
  logic               channel_q;
  logic [3:0]         step_q;
  logic               launch;
  logic               launch_channel;
  logic [1:0]         launched;
  logic               busy_clk;
  logic               update_clk;

  logic [18:0]        early_i_sum;
  logic [18:0]        early_q_sum;
  logic [18:0]        prompt_i_sum;
  logic [18:0]        prompt_q_sum;
  logic [18:0]        late_i_sum;
  logic [18:0]        late_q_sum;

  logic [3:0]         operand_step;
  logic [18:0]        correlator_sum;
  logic               correlator_negate;
  logic               shift_select;
  logic signed [23:0] shift_value;
  logic [4:0]         shift_amount;
  logic signed [23:0] shifted;
  logic [23:0]        operand_q;
  logic               operand_carry_q;

  logic [31:0]        addend;
  logic [31:0]        result;
  logic [31:0]        accumulator_q;
  logic [18:0]        pll_q;
  logic               above_threshold_q;
  logic               lock_good;
  logic [4:0]         lock_count;
  logic [4:0]         next_lock_count;

  logic signed [11:0] multiplicand;
  logic signed [11:0] multiplier;
  logic               product_negate;
  logic signed [11:0] multiplicand_q;
  logic signed [11:0] multiplier_q;
  logic signed [6:0]  multiplier_low;
  logic signed [5:0]  multiplier_high;
  logic signed [17:0] product_low_q;
  logic signed [17:0] product_high_q;
  logic signed [23:0] product;
  logic signed [23:0] fll_q;

  logic [1:0][24:0]   code_rate_q;
  logic [1:0][31:0]   integrator_q;
  logic [1:0][31:0]   carrier_freq_q;
  logic [1:0][11:0]   ip_prev_q;
  logic [1:0][11:0]   qp_prev_q;
  logic [1:0]         fll_valid_q;
  logic [1:0][4:0]    lock_count_q;
  logic [1:0]         locked_q;

  assign dll_shift = loop_config[4:0];
  assign pll_prop_shift = loop_config[9:5];
  assign pll_int_shift = loop_config[14:10];
  assign fll_shift = loop_config[19:15];

  // Sequencer. The sums are read straight from the correlators. Both updates
  // have read them 26 cycles after an epoch, and the next sample of that
  // channel reaches its correlators no sooner than 36 cycles after it, since
  // a half chip takes at least 19 samples of two cycles.
  assign launch = ~busy_q & (|pending_q);
  assign launch_channel = ~pending_q[0];
  assign launched = {launch & launch_channel, launch & ~launch_channel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      busy_q <= 1'b0;
      channel_q <= 1'b0;
      step_q <= '0;
    end else begin
      pending_q <= (pending_q & ~launched) | epoch;
      if (launch) begin
        busy_q <= 1'b1;
        channel_q <= launch_channel;
        step_q <= '0;
      end else if (busy_q & (step_q == LAST_STEP)) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
      end
    end
  end

  // sums of the channel in progress
  assign early_i_sum = early_i[channel_q];
  assign early_q_sum = early_q[channel_q];
  assign prompt_i_sum = prompt_i[channel_q];
  assign prompt_q_sum = prompt_q[channel_q];
  assign late_i_sum = late_i[channel_q];
  assign late_q_sum = late_q[channel_q];

  // operand of the next step
  assign operand_step = step_q + 4'd1;

  always_comb begin
    correlator_sum = prompt_q_sum;
    correlator_negate = ~prompt_q_sum[18];
    case (operand_step)
      4'd1: begin
        correlator_sum = early_i_sum;
        correlator_negate = early_i_sum[18];
      end
      4'd2: begin
        correlator_sum = early_q_sum;
        correlator_negate = early_q_sum[18];
      end
      4'd3: begin
        correlator_sum = late_i_sum;
        correlator_negate = ~late_i_sum[18];
      end
      4'd4: begin
        correlator_sum = late_q_sum;
        correlator_negate = ~late_q_sum[18];
      end
      4'd5: begin
        correlator_sum = prompt_q_sum;
        correlator_negate = prompt_i_sum[18];
      end
      4'd7: begin
        correlator_sum = prompt_i_sum;
        correlator_negate = prompt_i_sum[18];
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    shift_value = 24'(signed'(pll_q));
    shift_amount = pll_prop_shift;
    case (operand_step)
      4'd6: begin
        shift_value = accumulator_q[23:0];
        shift_amount = dll_shift;
      end
      4'd9: begin
        shift_amount = pll_int_shift;
      end
      4'd10: begin
        shift_value = fll_valid_q[channel_q] ? fll_q : '0;
        shift_amount = fll_shift;
      end
      default: begin
      end
    endcase
  end

  assign shift_select = (operand_step == 4'd6) | (operand_step >= 4'd9);
  assign shifted = shift_value >>> shift_amount;

  // clock gates
  // The datapath registers load only while an update runs, and the integrators and previous
  // prompts also at a track start, so both sets take their clock through a gate.
  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (busy_q | (|track_start)),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (shift_select) begin
      operand_q <= shifted;
      operand_carry_q <= 1'b0;
    end else begin
      operand_q <= {{5{correlator_sum[18]}}, correlator_sum} ^ {24{correlator_negate}};
      operand_carry_q <= correlator_negate;
    end
  end

  // adder
  always_comb begin
    case (step_q)
      4'd1, 4'd5, 4'd7: addend = '0;
      4'd6: addend = CODE_RATE_NOMINAL;
      4'd9: addend = integrator_q[channel_q];
      default: addend = accumulator_q;
    endcase
  end

  assign result = addend + {{8{operand_q[23]}}, operand_q} + 32'(operand_carry_q);

  always_ff @(posedge busy_clk) begin
    if (step_q == 4'd5) begin
      pll_q <= result[18:0];
    end
    if ((step_q != 4'd5) & (step_q != 4'd6) & (step_q != 4'd11)) begin
      accumulator_q <= result;
    end
  end

  // FLL products
  always_comb begin
    case (step_q)
      4'd0: begin
        multiplicand = ip_prev_q[channel_q];
        multiplier = prompt_i_sum[18:7];
        product_negate = 1'b0;
      end
      4'd1: begin
        multiplicand = qp_prev_q[channel_q];
        multiplier = prompt_q_sum[18:7];
        product_negate = 1'b0;
      end
      4'd4: begin
        multiplicand = ip_prev_q[channel_q];
        multiplier = prompt_q_sum[18:7];
        product_negate = fll_q[23];
      end
      default: begin
        multiplicand = qp_prev_q[channel_q];
        multiplier = prompt_i_sum[18:7];
        product_negate = ~fll_q[23];
      end
    endcase
  end

  assign multiplier_low = {1'b0, multiplier_q[5:0]};
  assign multiplier_high = multiplier_q[11:6];
  assign product = (24'(product_high_q) <<< 6) + 24'(product_low_q);

  always_ff @(posedge busy_clk) begin
    multiplicand_q <= product_negate ? -multiplicand : multiplicand;
    multiplier_q <= multiplier;
    product_low_q <= multiplicand_q * multiplier_low;
    product_high_q <= multiplicand_q * multiplier_high;
    if ((step_q == 4'd2) | (step_q == 4'd6)) begin
      fll_q <= product;
    end else if ((step_q == 4'd3) | (step_q == 4'd7)) begin
      fll_q <= fll_q + product;
    end
  end

  // lock detector
  assign lock_good = above_threshold_q & ~accumulator_q[31] & (|accumulator_q[30:0]);
  assign lock_count = lock_count_q[channel_q];

  always_comb begin
    if (lock_good & (lock_count != 5'd31)) begin
      next_lock_count = lock_count + 5'd1;
    end else if (~lock_good & (lock_count != 5'd0)) begin
      next_lock_count = lock_count - 5'd1;
    end else begin
      next_lock_count = lock_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_threshold_q <= 1'b0;
    end else if (busy_q & (step_q == 4'd8)) begin
      above_threshold_q <= accumulator_q[18:8] >= {1'b0, lock_threshold};
    end
  end

  // Channel state. Updates land only while the channel is correlating, so a
  // start or stop during an update is never overwritten by it. Bits 31:25 of
  // the code rate never change (|dll| < 2^19), so they are not stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rate_q <= {2{CODE_RATE_NOMINAL[24:0]}};
      carrier_freq_q <= '0;
      fll_valid_q <= '0;
      lock_count_q <= '0;
      locked_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (~tracking[c] | track_start[c] | track_stop[c]) begin
          carrier_freq_q[c] <= search_freq[c];
        end else if (busy_q & (channel_q == 1'(c)) & correlating[c] & (step_q == 4'd11)) begin
          carrier_freq_q[c] <= result;
        end

        if (track_start[c] | track_stop[c]) begin
          code_rate_q[c] <= CODE_RATE_NOMINAL[24:0];
          fll_valid_q[c] <= 1'b0;
          lock_count_q[c] <= '0;
          locked_q[c] <= 1'b0;
        end else if (busy_q & (channel_q == 1'(c)) & correlating[c]) begin
          if (step_q == 4'd6) begin
            code_rate_q[c] <= result[24:0];
          end
          if (step_q == 4'd9) begin
            lock_count_q[c] <= next_lock_count;
          end
          if ((step_q == 4'd9) & (next_lock_count == 5'd24)) begin
            locked_q[c] <= 1'b1;
          end
          if ((step_q == 4'd9) & (next_lock_count == 5'd8)) begin
            locked_q[c] <= 1'b0;
          end
          if (step_q == LAST_STEP) begin
            fll_valid_q[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge update_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (track_start[c]) begin
        integrator_q[c] <= search_freq[c];
      end else if (busy_q & (channel_q == 1'(c)) & correlating[c] & (step_q == 4'd10)) begin
        integrator_q[c] <= result;
      end

      if (busy_q & (channel_q == 1'(c)) & correlating[c] & (step_q == LAST_STEP)) begin
        ip_prev_q[c] <= prompt_i_sum[18:7];
        qp_prev_q[c] <= prompt_q_sum[18:7];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_output
    assign code_rate[c] = {CODE_RATE_NOMINAL[31:25], code_rate_q[c]};
  end

  assign carrier_freq = carrier_freq_q;
  assign locked = locked_q;

endmodule
