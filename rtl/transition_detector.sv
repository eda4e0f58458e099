// Symbol phase from persistent sign changes of prompt I
module transition_detector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       period_end,
  input  logic       negative,
  input  logic       parity,
  input  logic [1:0] persistence,
  output logic       symbol_phase,
  output logic       symbol_end,
  output logic       primed
);

  logic       primed_q;
  logic       settled_q;
  logic [1:0] run_q;
  logic       start_parity_q;
  logic       symbol_phase_q;
  logic       symbol_end_q;

  logic [1:0] needed;
  logic [1:0] run_next;
  logic       changed;
  logic       transition;
  logic       new_phase;
  logic       phase_after;

  // candidate run
  assign needed      = (persistence == 2'd0) ? 2'd1 : persistence;
  assign run_next    = run_q + 2'd1;
  assign changed     = primed_q & (negative != settled_q);
  assign transition  = changed & (run_next >= needed);
  assign new_phase   = (run_q == 2'd0) ? parity : start_parity_q;
  assign phase_after = transition ? new_phase : symbol_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed_q       <= 1'b0;
      settled_q      <= 1'b0;
      run_q          <= '0;
      start_parity_q <= 1'b0;
      symbol_phase_q <= 1'b0;
      symbol_end_q   <= 1'b0;
    end else if (clear) begin
      primed_q       <= 1'b0;
      run_q          <= '0;
      symbol_phase_q <= 1'b0;
      symbol_end_q   <= 1'b0;
    end else begin
      symbol_end_q <= 1'b0;
      if (period_end) begin
        // The first period after a start only sets the reference sign. It
        // has no predecessor to pair with, so it never ends a symbol.
        primed_q     <= 1'b1;
        symbol_end_q <= primed_q & (parity != phase_after);
        if (!primed_q) begin
          settled_q <= negative;
        end

        if (transition) begin
          settled_q      <= negative;
          symbol_phase_q <= new_phase;
          run_q          <= '0;
        end else if (changed) begin
          run_q <= run_next;
        end else begin
          run_q <= '0;
        end

        if (changed & (run_q == 2'd0)) begin
          start_parity_q <= parity;
        end
      end
    end
  end

  assign symbol_phase = symbol_phase_q;
  assign symbol_end   = symbol_end_q;
  assign primed       = primed_q;

endmodule
