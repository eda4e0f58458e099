// Code and carrier tracking of both channels
module tracking (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sample_valid,
  output logic [1:0]       code_carry,
  input  logic [1:0]       decimated_valid,
  input  logic [1:0][7:0]  decimated_i,
  input  logic [1:0][7:0]  decimated_q,
  output logic [1:0][10:0] half_chip,
  output logic [1:0]       parity,
  output logic [1:0]       epoch,
  output logic [1:0][18:0] prompt_i,
  output logic [1:0]       epoch_parity,
  input  logic [1:0]       track_start,
  input  logic [1:0]       track_stop,
  input  logic [1:0]       search_start,
  input  logic [1:0][9:0]  code_seed,
  input  logic [1:0][31:0] search_freq,
  input  logic [1:0][9:0]  prn_g2,
  input  logic [19:0]      loop_config,
  input  logic [9:0]       lock_threshold,
  output logic [1:0][31:0] carrier_freq,
  output logic [1:0]       tracking,
  output logic [1:0]       locked,
  output logic [1:0][9:0]  chip,
  output logic [1:0][11:0] fraction,
  output logic [1:0][31:0] code_rate
);

  logic             correlator_clk;
  logic [1:0]       correlator_busy;
  logic [1:0]       stop;
  logic [1:0]       correlating;
  logic [1:0]       correlate;
  logic [1:0]       first_sample;
  logic [1:0]       last_sample;
  logic [1:0]       period_epoch;
  logic [1:0]       early_chip;
  logic [1:0]       prompt_chip;
  logic [1:0]       late_chip;
  logic [1:0][18:0] early_i;
  logic [1:0][18:0] early_q;
  logic [1:0][18:0] prompt_i_sum;
  logic [1:0][18:0] prompt_q;
  logic [1:0][18:0] late_i;
  logic [1:0][18:0] late_q;

  // A new search on a channel also ends its tracking, and a stop that comes
  // with a start wins.
  assign stop = track_stop | search_start;

  clock_gate u_correlator_gate (
    .clk         (clk),
    .enable      ((|correlate) | (|correlator_busy)),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : gen_channel
    channel_timebase u_timebase (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .code_rate       (code_rate[c]),
      .code_carry      (code_carry[c]),
      .decimated_valid (decimated_valid[c]),
      .track_start     (track_start[c]),
      .track_stop      (stop[c]),
      .code_seed       (code_seed[c]),
      .prn_g2          (prn_g2[c]),
      .tracking        (tracking[c]),
      .correlating     (correlating[c]),
      .correlate       (correlate[c]),
      .half_chip       (half_chip[c]),
      .first_sample    (first_sample[c]),
      .last_sample     (last_sample[c]),
      .early_chip      (early_chip[c]),
      .prompt_chip     (prompt_chip[c]),
      .late_chip       (late_chip[c]),
      .epoch_parity    (epoch_parity[c]),
      .parity          (parity[c]),
      .chip            (chip[c]),
      .fraction        (fraction[c])
    );

    epl_correlator u_correlator (
      .clk             (correlator_clk),
      .rst_n           (rst_n),
      .correlate       (correlate[c]),
      .sample_i        (decimated_i[c]),
      .sample_q        (decimated_q[c]),
      .early_chip      (early_chip[c]),
      .prompt_chip     (prompt_chip[c]),
      .late_chip       (late_chip[c]),
      .first_sample    (first_sample[c]),
      .last_sample     (last_sample[c]),
      .early_i         (early_i[c]),
      .early_q         (early_q[c]),
      .prompt_i        (prompt_i_sum[c]),
      .prompt_q        (prompt_q[c]),
      .late_i          (late_i[c]),
      .late_q          (late_q[c]),
      .busy            (correlator_busy[c]),
      .epoch           (period_epoch[c]),
      .period_prompt_i (prompt_i[c])
    );
  end

  // A start or stop between the last sample and the epoch drops the epoch,
  // because that period belongs to the session that was just ended.
  assign epoch = period_epoch & correlating;

  loop_filter u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .epoch          (epoch),
    .tracking       (tracking),
    .correlating    (correlating),
    .track_start    (track_start),
    .track_stop     (stop),
    .early_i        (early_i),
    .early_q        (early_q),
    .prompt_i       (prompt_i_sum),
    .prompt_q       (prompt_q),
    .late_i         (late_i),
    .late_q         (late_q),
    .search_freq    (search_freq),
    .loop_config    (loop_config),
    .lock_threshold (lock_threshold),
    .code_rate      (code_rate),
    .carrier_freq   (carrier_freq),
    .locked         (locked)
  );

endmodule
