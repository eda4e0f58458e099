// Early, prompt and late complex correlators of one tracking channel
module epl_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        correlate,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        early_chip,
  input  logic        prompt_chip,
  input  logic        late_chip,
  input  logic        first_sample,
  input  logic        last_sample,
  output logic [18:0] early_i,
  output logic [18:0] early_q,
  output logic [18:0] prompt_i,
  output logic [18:0] prompt_q,
  output logic [18:0] late_i,
  output logic [18:0] late_q,
  output logic        busy,
  output logic        epoch,
  output logic [18:0] period_prompt_i
);

  logic              accumulate_q;
  logic              first_q;
  logic              last_q;
  logic              dump_q;
  logic              epoch_q;
  logic [7:0]        sample_i_q;
  logic [7:0]        sample_q_q;
  logic              early_chip_q;
  logic              prompt_chip_q;
  logic              late_chip_q;

  logic [18:0]       early_i_q;
  logic [18:0]       early_q_q;
  logic [18:0]       prompt_i_q;
  logic [18:0]       prompt_q_q;
  logic [18:0]       late_i_q;
  logic [18:0]       late_q_q;
  logic [18:0]       period_prompt_i_q;

  // A chip of 1 counts as -1: the sample is inverted and the carry in
  // completes the negation.
  function automatic logic [18:0] correlate_step(
    input logic [18:0] sum,
    input logic        restart,
    input logic [7:0]  sample,
    input logic        negate
  );
    logic [18:0] start;
    logic [18:0] term;
    start = restart ? '0 : sum;
    term = {{11{sample[7]}}, sample} ^ {19{negate}};
    return start + term + 19'(negate);
  endfunction

  // sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      accumulate_q <= correlate;
      if (correlate) begin
        first_q <= first_sample;
        last_q <= last_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (correlate) begin
      sample_i_q <= sample_i;
      sample_q_q <= sample_q;
      early_chip_q <= early_chip;
      prompt_chip_q <= prompt_chip;
      late_chip_q <= late_chip;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (accumulate_q) begin
      early_i_q <= correlate_step(early_i_q, first_q, sample_i_q, early_chip_q);
      early_q_q <= correlate_step(early_q_q, first_q, sample_q_q, early_chip_q);
      prompt_i_q <= correlate_step(prompt_i_q, first_q, sample_i_q, prompt_chip_q);
      prompt_q_q <= correlate_step(prompt_q_q, first_q, sample_q_q, prompt_chip_q);
      late_i_q <= correlate_step(late_i_q, first_q, sample_i_q, late_chip_q);
      late_q_q <= correlate_step(late_q_q, first_q, sample_q_q, late_chip_q);
    end
  end

  // period end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_q <= 1'b0;
      epoch_q <= 1'b0;
    end else begin
      dump_q <= accumulate_q & last_q;
      epoch_q <= dump_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_q) begin
      period_prompt_i_q <= prompt_i_q;
    end
  end

  assign busy = accumulate_q | dump_q | epoch_q;
  assign early_i = early_i_q;
  assign early_q = early_q_q;
  assign prompt_i = prompt_i_q;
  assign prompt_q = prompt_q_q;
  assign late_i = late_i_q;
  assign late_q = late_q_q;
  assign epoch = epoch_q;
  assign period_prompt_i = period_prompt_i_q;

endmodule
