// Handoff word. A strobe that is taken snapshots both channel counts and
// carrier phases in one cycle. The next stage subtracts the load channel from
// the downlink as one binary subtraction per field group, whose borrows are
// the mixed-radix borrows, and the output stage folds the chip and symbol
// fields back into their ranges of 1023 and 500.
module handoff (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             handoff_strobe,
  input  logic             enable,
  input  logic [1:0]       locked,
  input  logic [1:0]       aligned,
  input  logic [1:0]       sign,
  input  logic [1:0][8:0]  symbol_index,
  input  logic [1:0]       symbol_phase,
  input  logic [1:0]       parity,
  input  logic [1:0][9:0]  chip,
  input  logic [1:0][11:0] fraction,
  input  logic [1:0][31:0] carrier_phase,
  output logic             handoff_valid,
  output logic [47:0]      handoff_state,
  output logic             refused,
  output logic             sent,
  output logic [47:0]      last_word
);

  logic             strobe_q;
  logic             refused_q;
  logic             snapshot_valid_q;
  logic [1:0][31:0] count_q;
  logic [1:0][31:0] phase_q;
  logic             flip_q;
  logic             difference_valid_q;
  logic [21:0]      chip_fraction_q;
  logic             chip_borrow_q;
  logic [9:0]       symbol_period_q;
  logic             symbol_borrow_q;
  logic [15:0]      carrier_q;
  logic             handoff_valid_q;
  logic [47:0]      handoff_state_q;

  logic             busy;
  logic             ready;
  logic             take;
  logic [1:0]       period;
  logic [22:0]      low_difference;
  logic [10:0]      high_difference;
  logic             phase_borrow;
  logic [15:0]      phase_difference;
  logic [8:0]       symbol_raw;
  logic [9:0]       chip_raw;
  logic [8:0]       symbol_field;
  logic [9:0]       chip_field;
  logic             take_clk;
  logic             snapshot_clk;
  logic             difference_clk;

  // strobe port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= handoff_strobe;
    end
  end

  // take or refuse
  assign busy  = snapshot_valid_q | difference_valid_q;
  assign ready = enable & (&locked) & (&aligned);
  assign take  = strobe_q & ~busy & ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q          <= 1'b0;
      snapshot_valid_q   <= 1'b0;
      difference_valid_q <= 1'b0;
      handoff_valid_q    <= 1'b0;
    end else begin
      refused_q          <= strobe_q & ~busy & ~ready;
      snapshot_valid_q   <= take;
      difference_valid_q <= snapshot_valid_q;
      handoff_valid_q    <= difference_valid_q;
    end
  end

  // snapshot
  assign period = parity ^ symbol_phase;

  // The snapshot, the differences and the handoff word each load in one cycle of a handoff, so
  // every stage takes its clock through a gate opened by its load.
  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      count_q[ch] <= {symbol_index[ch], period[ch], chip[ch], fraction[ch]};
      phase_q[ch] <= carrier_phase[ch];
    end
    flip_q <= sign[0] ^ sign[1];
  end

  // differences
  assign low_difference   = {1'b0, count_q[0][21:0]} - {1'b0, count_q[1][21:0]};
  assign high_difference  = {1'b0, count_q[0][31:22]} - {1'b0, count_q[1][31:22]} - {10'd0, low_difference[22]};
  assign phase_borrow     = phase_q[0][15:0] < phase_q[1][15:0];
  assign phase_difference = phase_q[0][31:16] - phase_q[1][31:16] - {15'd0, phase_borrow};

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_valid_q),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    chip_fraction_q <= low_difference[21:0];
    chip_borrow_q   <= low_difference[22];
    symbol_period_q <= high_difference[9:0];
    symbol_borrow_q <= high_difference[10];
    carrier_q       <= phase_difference ^ {flip_q, 15'd0};
  end

  // range folding
  // A negative chip difference wrapped at 1024 but must wrap at 1023, so it
  // is one too high. A negative symbol difference wrapped at 512 instead of
  // 500, so it is 12 too high.
  assign chip_raw     = chip_fraction_q[21:12];
  assign symbol_raw   = symbol_period_q[9:1];
  assign chip_field   = chip_borrow_q ? chip_raw - 10'd1 : chip_raw;
  assign symbol_field = symbol_borrow_q ? symbol_raw - 9'd12 : symbol_raw;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_valid_q),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_state_q <= '0;
    end else begin
      handoff_state_q <= {symbol_field, symbol_period_q[0], chip_field, chip_fraction_q[11:0], carrier_q};
    end
  end

  assign handoff_valid = handoff_valid_q;
  assign handoff_state = handoff_state_q;
  assign refused       = refused_q;
  assign sent          = handoff_valid_q;
  assign last_word     = handoff_state_q;

endmodule
