// Message store: a ring of 64 message slots of eight words in one SRAM. The
// loader writes each accepted word of the message port straight into the
// slot after the last complete message, and marks the slot valid when the
// eighth word comes with msg_last. The two aligners read through the same
// port in the cycles without a loader write, taking turns when both wait.
module message_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            msg_valid,
  input  logic            msg_last,
  input  logic [31:0]     msg_data,
  output logic            msg_ready,
  input  logic [1:0]      read_request,
  input  logic [1:0][8:0] read_address,
  output logic [1:0]      read_grant,
  output logic [1:0]      read_data_valid,
  output logic [31:0]     read_data,
  output logic [63:0]     slot_valid,
  output logic [6:0]      valid_count,
  output logic [5:0]      next_slot,
  output logic [2:0]      words_in_progress,
  output logic            message_error
);

  logic            ready_q;
  logic            accepted_q;
  logic            last_q;
  logic [31:0]     data_q;
  logic [5:0]      slot_q;
  logic [2:0]      word_q;
  logic            dropping_q;
  logic            error_q;
  logic [63:0]     slot_valid_q;
  logic [6:0]      valid_count_q;
  logic            turn_q;
  logic [1:0]      granted_q;
  logic [1:0]      read_data_valid_q;

  logic            store_word;
  logic            first_word;
  logic            complete;
  logic            bad_end;
  logic            freed;
  logic [1:0]      grant;
  logic [8:0]      address;

  // port registers
  // A word counts as accepted only if msg_ready was high at the edge that
  // sampled it, so the flag is taken from valid and ready together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      accepted_q <= 1'b0;
      last_q     <= 1'b0;
    end else begin
      ready_q    <= 1'b1;
      accepted_q <= msg_valid & ready_q;
      last_q     <= msg_last;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= msg_data;
  end

  // loader
  // The slot pointer moves only on a complete message, so the next message
  // reuses the slot of one that was dropped.
  assign store_word = accepted_q & ~dropping_q;
  assign first_word = store_word & (word_q == 3'd0);
  assign complete   = store_word & last_q & (word_q == 3'd7);
  assign bad_end    = accepted_q & last_q & ~complete;
  assign freed      = first_word & slot_valid_q[slot_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q     <= '0;
      word_q     <= '0;
      dropping_q <= 1'b0;
      error_q    <= 1'b0;
    end else begin
      error_q <= bad_end;
      if (accepted_q) begin
        if (last_q) begin
          word_q     <= '0;
          dropping_q <= 1'b0;
          if (complete) begin
            slot_q <= slot_q + 6'd1;
          end
        end else if (store_word) begin
          word_q <= word_q + 3'd1;
          if (word_q == 3'd7) begin
            dropping_q <= 1'b1;
          end
        end
      end
    end
  end

  // slot valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q  <= '0;
      valid_count_q <= '0;
    end else begin
      if (first_word) begin
        slot_valid_q[slot_q] <= 1'b0;
      end else if (complete) begin
        slot_valid_q[slot_q] <= 1'b1;
      end

      if (freed) begin
        valid_count_q <= valid_count_q - 7'd1;
      end else if (complete) begin
        valid_count_q <= valid_count_q + 7'd1;
      end
    end
  end

  // port arbitration
  // The loader write always takes the port. When both aligners wait, the one
  // not served last goes first.
  assign grant[0] = ~store_word & read_request[0] & (~read_request[1] | ~turn_q);
  assign grant[1] = ~store_word & read_request[1] & (~read_request[0] | turn_q);
  assign address  = store_word ? {slot_q, word_q} : (grant[1] ? read_address[1] : read_address[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q            <= 1'b0;
      granted_q         <= '0;
      read_data_valid_q <= '0;
    end else begin
      if (|grant) begin
        turn_q <= grant[0];
      end
      granted_q         <= grant;
      read_data_valid_q <= granted_q;
    end
  end

  sram_512x32 u_store (
    .clk         (clk),
    .test_enable (scan_en),
    .select      (store_word | (|grant)),
    .write       (store_word),
    .address     (address),
    .write_data  (data_q),
    .read_data   (read_data)
  );

  assign msg_ready         = ready_q;
  assign read_grant        = grant;
  assign read_data_valid   = read_data_valid_q;
  assign slot_valid        = slot_valid_q;
  assign valid_count       = valid_count_q;
  assign next_slot         = slot_q;
  assign words_in_progress = word_q;
  assign message_error     = error_q;

endmodule
