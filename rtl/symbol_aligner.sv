// Symbol aligner of one channel. The transition detector tells which code
// period parity starts a symbol, and at the end of each symbol the sum of its
// two prompt I values is scaled into a soft symbol and written to the history
// ring. A pass then correlates the latest history against the re-encoded
// start of every valid message slot at 16 offsets, in two streams of eight
// offsets per slot. The largest magnitude, if it reaches the threshold, sets
// the sign and the index of the symbol in progress. The index on the output
// is in step with the channel count.
module symbol_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tracking,
  input  logic        track_start,
  input  logic        epoch,
  input  logic [18:0] prompt_i,
  input  logic        epoch_parity,
  input  logic        count_parity,
  input  logic [5:0]  match_length,
  input  logic [12:0] match_threshold,
  input  logic [1:0]  persistence,
  input  logic [3:0]  symbol_shift,
  input  logic [63:0] slot_valid,
  output logic        store_request,
  output logic [8:0]  store_address,
  input  logic        store_grant,
  input  logic        store_data_valid,
  input  logic [31:0] store_data,
  output logic        aligned,
  output logic        sign,
  output logic        symbol_phase,
  output logic [8:0]  symbol_index,
  output logic [5:0]  matched_slot,
  output logic [3:0]  matched_offset,
  output logic [12:0] best_magnitude
);

  // Eight sums cover offsets 0 to 7 in the first stream of a slot and 8 to
  // 15 in the second, which halves the correlator for 16 more reads a slot.
  localparam int         SUMS         = 8;
  localparam logic [5:0] FULL_HISTORY = 6'd47;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SLOT,
    TAIL,
    HEAD,
    STREAM,
    COMPARE,
    FINISH
  } state_t;

  // on clk
  state_t      state_q;
  logic        period_q;
  logic        write_pending_q;
  logic [9:0]  write_address_q;
  logic [5:0]  filled_q;
  logic [5:0]  length_q;
  logic        aligned_q;
  logic        sign_q;
  logic [8:0]  symbol_index_q;
  logic        count_parity_q;
  logic        symbol_phase_q;
  logic [8:0]  index_q;
  logic        behind_q;

  // on the gated clock
  logic [18:0] previous_ip_q;
  logic [7:0]  soft_symbol_q;
  logic [5:0]  step_q;
  logic [5:0]  slot_q;
  logic        second_stream_q;
  logic        previous_valid_q;
  logic [9:0]  history_address_q;
  logic        request_q;
  logic        issued_q;
  logic        data_ready_q;
  logic        accumulate_q;
  logic        magnitude_valid_q;
  logic [12:0] magnitude_q;
  logic        negative_q;
  logic [3:0]  offset_q;
  logic        candidate_q;
  logic [12:0] best_q;
  logic        best_negative_q;
  logic [5:0]  best_slot_q;
  logic [3:0]  best_offset_q;
  logic [5:0]  matched_slot_q;
  logic [3:0]  matched_offset_q;
  logic [12:0] best_magnitude_q;

  logic        gated_clk;
  logic        gate_enable;
  logic        period_end;
  logic        symbol_end;
  logic        symbol_done;
  logic        abort;
  logic        pass_start;
  logic        current_valid;
  logic        slot_done;
  logic        last_slot;
  logic        issue;
  logic        stream_done;
  logic        shift_sums;
  logic        head_arrived;
  logic        finish;
  logic        accept;
  logic [19:0] symbol_sum;
  logic [19:0] shifted_sum;
  logic [7:0]  saturated;
  logic [7:0]  history_data;
  logic [9:0]  window_back;
  logic [13:0] start_value;
  logic [13:0] head_sum;
  logic [12:0] head_negated;
  logic        encoded_valid;
  logic        encoded_bit;
  logic        offset_usable;
  logic        primed;
  logic        starting;
  logic        moved;
  logic        behind;

  // A pass starts once W symbols have been written since the start, and an
  // offset takes part only when its whole window was written since then, so
  // history from before the start or from power-up never counts. A start, the
  // end of tracking or the next symbol drops a pass in progress.
  assign period_end  = epoch & tracking & ~track_start;
  assign symbol_done = symbol_end & tracking & ~track_start;
  assign abort       = (state_q != IDLE) & (track_start | ~tracking | symbol_done);
  assign pass_start  = write_pending_q & tracking & ~track_start & (filled_q >= match_length - 6'd1);
  assign offset_usable = ({2'd0, offset_q} + length_q) <= filled_q;

  assign gate_enable = (state_q != IDLE) | period_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // symbol phase
  transition_detector u_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (track_start),
    .period_end   (period_end),
    .negative     (prompt_i[18]),
    .parity       (epoch_parity),
    .persistence  (persistence),
    .symbol_phase (symbol_phase),
    .symbol_end   (symbol_end),
    .primed       (primed)
  );

  // soft symbols
  // The sum is formed in the cycle after the epoch, from the previous period
  // and prompt_i, which tracking holds until its next epoch.
  assign symbol_sum  = {previous_ip_q[18], previous_ip_q} + {prompt_i[18], prompt_i};
  assign shifted_sum = $signed(symbol_sum) >>> symbol_shift;
  assign saturated   = (shifted_sum[19:7] == {13{shifted_sum[7]}}) ? shifted_sum[7:0] : {shifted_sum[19], {7{~shifted_sum[19]}}};

  always_ff @(posedge gated_clk) begin
    if (period_q) begin
      previous_ip_q <= prompt_i;
    end
    if (symbol_end) begin
      soft_symbol_q <= saturated;
    end
  end

  // history ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q        <= 1'b0;
      write_pending_q <= 1'b0;
      write_address_q <= '0;
      filled_q        <= '0;
    end else begin
      period_q        <= period_end;
      write_pending_q <= symbol_done;
      if (write_pending_q) begin
        write_address_q <= write_address_q + 10'd1;
      end
      if (track_start) begin
        filled_q <= '0;
      end else if (write_pending_q & (filled_q != FULL_HISTORY)) begin
        filled_q <= filled_q + 6'd1;
      end
    end
  end

  assign issue = (state_q == STREAM) & (step_q < length_q + 6'(SUMS - 1));

  sram_1024x8 u_history (
    .clk         (clk),
    .test_enable (scan_en),
    .select      (write_pending_q | issue),
    .write       (write_pending_q),
    .address     (write_pending_q ? write_address_q : history_address_q),
    .write_data  (soft_symbol_q),
    .read_data   (history_data)
  );

  // pass sequence
  assign current_valid = slot_valid[slot_q];
  assign last_slot     = slot_q == 6'd63;
  assign head_arrived  = (state_q == HEAD) & store_data_valid;
  assign stream_done   = step_q == length_q + 6'(SUMS + 1);
  assign slot_done     = (state_q == COMPARE) & step_q[3] & second_stream_q;
  assign shift_sums    = ((state_q == CLEAR) | (state_q == COMPARE)) & ~step_q[3];
  assign finish        = (state_q == FINISH) & ~abort;
  assign accept        = finish & candidate_q & (best_q >= match_threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      length_q <= 6'd8;
    end else if (abort) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (pass_start) begin
            length_q <= match_length;
            state_q  <= CLEAR;
          end
        end
        CLEAR: begin
          if (step_q[3]) begin
            state_q <= SLOT;
          end
        end
        SLOT: begin
          if (current_valid) begin
            state_q <= previous_valid_q ? TAIL : HEAD;
          end else if (last_slot) begin
            state_q <= FINISH;
          end
        end
        TAIL: begin
          if (store_data_valid) begin
            state_q <= HEAD;
          end
        end
        HEAD: begin
          if (store_data_valid) begin
            state_q <= STREAM;
          end
        end
        STREAM: begin
          if (stream_done) begin
            state_q <= COMPARE;
          end
        end
        COMPARE: begin
          if (step_q[3]) begin
            if (!second_stream_q) begin
              state_q <= previous_valid_q ? TAIL : HEAD;
            end else begin
              state_q <= last_slot ? FINISH : SLOT;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q            <= '0;
      slot_q            <= '0;
      second_stream_q   <= 1'b0;
      previous_valid_q  <= 1'b0;
      request_q         <= 1'b0;
      issued_q          <= 1'b0;
      data_ready_q      <= 1'b0;
      accumulate_q      <= 1'b0;
      magnitude_valid_q <= 1'b0;
    end else if (abort) begin
      step_q            <= '0;
      request_q         <= 1'b0;
      issued_q          <= 1'b0;
      data_ready_q      <= 1'b0;
      accumulate_q      <= 1'b0;
      magnitude_valid_q <= 1'b0;
    end else begin
      issued_q          <= issue;
      data_ready_q      <= issued_q;
      accumulate_q      <= data_ready_q;
      magnitude_valid_q <= (state_q == COMPARE) & ~step_q[3];

      if (((state_q == CLEAR) | (state_q == STREAM) | (state_q == COMPARE)) & ~stream_done) begin
        step_q <= step_q + 6'd1;
      end else begin
        step_q <= '0;
      end

      if (state_q == CLEAR) begin
        slot_q           <= '0;
        previous_valid_q <= slot_valid[63];
      end else if (((state_q == SLOT) & ~current_valid) | slot_done) begin
        slot_q           <= slot_q + 6'd1;
        previous_valid_q <= current_valid;
      end

      if (state_q == CLEAR) begin
        second_stream_q <= 1'b0;
      end else if ((state_q == COMPARE) & step_q[3]) begin
        second_stream_q <= ~second_stream_q;
      end

      // store reads: tail word of the slot before, then the first word
      if (((state_q == SLOT) & current_valid) | ((state_q == COMPARE) & step_q[3] & ~second_stream_q) | ((state_q == TAIL) & store_data_valid)) begin
        request_q <= 1'b1;
      end else if (store_grant) begin
        request_q <= 1'b0;
      end
    end
  end

  assign store_address = (state_q == TAIL) ? {slot_q - 6'd1, 3'd7} : {slot_q, 3'd0};

  // The second stream starts eight words further back.
  assign window_back = {4'd0, length_q} + (second_stream_q ? 10'd15 : 10'd7);

  always_ff @(posedge gated_clk) begin
    if (head_arrived) begin
      history_address_q <= write_address_q - window_back;
    end else if (issue) begin
      history_address_q <= history_address_q + 10'd1;
    end
  end

  // re-encoder and offset sums
  assign start_value = {7'd0 - {1'b0, length_q}, 7'd0};

  convolutional_encoder u_encoder (
    .clk          (gated_clk),
    .clear_tail   ((state_q == SLOT) | (state_q == COMPARE)),
    .load_tail    ((state_q == TAIL) & store_data_valid),
    .tail         (store_data[25:20]),
    .load_head    (head_arrived),
    .head         (store_data[15:0]),
    .step         (data_ready_q),
    .length       (length_q),
    .symbol_valid (encoded_valid),
    .symbol_bit   (encoded_bit)
  );

  offset_correlator #(
    .SUMS (SUMS)
  ) u_correlator (
    .clk           (gated_clk),
    .load_sample   (data_ready_q),
    .sample        (history_data),
    .clear_symbols (head_arrived),
    .shift_symbol  (data_ready_q),
    .symbol_valid  (encoded_valid),
    .symbol_bit    (encoded_bit),
    .accumulate    (accumulate_q),
    .shift_sums    (shift_sums),
    .start_value   (start_value),
    .head_sum      (head_sum)
  );

  // magnitude, then the running best
  assign head_negated = 13'd0 - head_sum[12:0];

  always_ff @(posedge gated_clk) begin
    if (state_q == COMPARE) begin
      magnitude_q <= head_sum[13] ? head_negated : head_sum[12:0];
      negative_q  <= head_sum[13];
      offset_q    <= {second_stream_q, step_q[2:0]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= 1'b0;
    end else if (state_q == CLEAR) begin
      candidate_q <= 1'b0;
    end else if (magnitude_valid_q & offset_usable) begin
      candidate_q <= 1'b1;
    end
  end

  // A tie keeps the earlier slot and offset, because slots and offsets are
  // visited in increasing order and only a larger magnitude replaces.
  always_ff @(posedge gated_clk) begin
    if (state_q == CLEAR) begin
      best_q <= '0;
    end else if (magnitude_valid_q & offset_usable & (~candidate_q | (magnitude_q > best_q))) begin
      best_q          <= magnitude_q;
      best_negative_q <= negative_q;
      best_slot_q     <= slot_q;
      best_offset_q   <= offset_q;
    end
  end

  // results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_magnitude_q <= '0;
      matched_slot_q   <= '0;
      matched_offset_q <= '0;
    end else if (finish) begin
      best_magnitude_q <= best_q;
      if (accept) begin
        matched_slot_q   <= best_slot_q;
        matched_offset_q <= best_offset_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q      <= 1'b0;
      sign_q         <= 1'b0;
      symbol_index_q <= '0;
    end else if (track_start || !tracking) begin
      aligned_q      <= 1'b0;
      symbol_index_q <= '0;
    end else if (accept) begin
      aligned_q      <= 1'b1;
      sign_q         <= best_negative_q;
      symbol_index_q <= {3'd0, length_q} + {5'd0, best_offset_q};
    end else if (symbol_done) begin
      symbol_index_q <= (symbol_index_q == 9'd499) ? '0 : symbol_index_q + 9'd1;
    end
  end

  // symbol index in step with the count
  // The count's parity moves at the code NCO carry, but the index moves only
  // one cycle after the epoch that ends the symbol, several cycles later. From
  // a carry that starts a symbol until the index or the symbol phase moves,
  // and in the cycle in which a symbol end is pending, the index is taken one
  // on. The second case covers an epoch that moves the symbol phase and ends a
  // symbol at once: the new phase applies a cycle before the index moves, and
  // the carry did not start a symbol under the old phase. Only a carry after
  // the first tracked period counts: until its epoch the detector is not
  // primed and no symbol ends, and the parity changes of a start are not
  // carries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_parity_q <= 1'b0;
      symbol_phase_q <= 1'b0;
      index_q        <= '0;
      behind_q       <= 1'b0;
    end else begin
      count_parity_q <= count_parity;
      symbol_phase_q <= symbol_phase;
      index_q        <= symbol_index_q;
      behind_q       <= behind;
    end
  end

  assign starting = tracking & primed & (count_parity != count_parity_q) & (count_parity == symbol_phase);
  assign moved    = ~tracking | ~primed | (symbol_index_q != index_q) | (symbol_phase != symbol_phase_q);
  assign behind   = starting | symbol_done | (behind_q & ~moved);

  assign store_request  = request_q;
  assign aligned        = aligned_q;
  assign sign           = sign_q;
  assign symbol_index   = !behind ? symbol_index_q
                        : (symbol_index_q == 9'd499) ? 9'd0
                        : symbol_index_q + 9'd1;
  assign matched_slot   = matched_slot_q;
  assign matched_offset = matched_offset_q;
  assign best_magnitude = best_magnitude_q;

endmodule
