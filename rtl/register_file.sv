// Core half of the register bridge with the register map. A request level
// from the APB half is synchronized, the access is decoded from the crossing
// registers and done in one cycle, and the read data go back in a crossing
// register with an acknowledge level. A BIN_ENERGY read first asks the
// channel's search unit for the bank word and acknowledges on its bin_ready.
module register_file #(
  parameter int CORRELATORS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             apb_rst_n,

  // handshake
  input  logic             request,
  input  logic [11:0]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,

  // common
  output logic             handoff_enable,
  output logic [12:0]      match_threshold,
  output logic [5:0]       match_length,
  output logic [1:0]       persistence,
  output logic [3:0]       symbol_shift,
  output logic [19:0]      loop_config,
  output logic [9:0]       lock_threshold,
  input  logic             handoff_refused,
  input  logic             handoff_sent,
  input  logic             message_error,
  input  logic [6:0]       valid_count,
  input  logic [5:0]       next_slot,
  input  logic [2:0]       words_in_progress,
  input  logic [47:0]      last_word,

  // search, per channel
  output logic [1:0]       search_start,
  output logic [1:0][3:0]  sweeps,
  output logic [1:0][7:0]  first_group,
  output logic [1:0][7:0]  group_count,
  output logic [1:0][31:0] search_freq,
  output logic [1:0][9:0]  prn_g2,
  output logic [1:0]       bin_read,
  output logic [1:0][9:0]  bin_select,
  input  logic [1:0]       bin_ready,
  input  logic [1:0][31:0] bin_energy,
  input  logic [1:0]       search_busy,
  input  logic [1:0]       search_done,
  input  logic [1:0][5:0]  group,
  input  logic [1:0][3:0]  sweep,
  input  logic [1:0][9:0]  peak_bin,
  input  logic [1:0][31:0] peak_energy,

  // tracking and alignment, per channel
  output logic [1:0]       track_start,
  output logic [1:0]       track_stop,
  output logic [1:0][9:0]  code_seed,
  input  logic [1:0]       tracking,
  input  logic [1:0]       locked,
  input  logic [1:0][31:0] carrier_freq,
  input  logic [1:0][9:0]  chip,
  input  logic [1:0][11:0] fraction,
  input  logic [1:0]       parity,
  input  logic [1:0][31:0] carrier_phase,
  input  logic [1:0]       aligned,
  input  logic [1:0]       sign,
  input  logic [1:0]       symbol_phase,
  input  logic [1:0][8:0]  symbol_index,
  input  logic [1:0][5:0]  matched_slot,
  input  logic [1:0][3:0]  matched_offset,
  input  logic [1:0][12:0] best_magnitude
);

  localparam int GROUPS = (1023 + CORRELATORS - 1) / CORRELATORS;

  localparam logic [31:0] INFO_VALUE = {16'h5553, 8'(GROUPS), 8'(CORRELATORS)};

  // common words
  localparam logic [5:0] INFO          = 6'd0;
  localparam logic [5:0] CONTROL       = 6'd1;
  localparam logic [5:0] STATUS        = 6'd2;
  localparam logic [5:0] ALIGN_CONFIG  = 6'd3;
  localparam logic [5:0] LOOP_CONFIG   = 6'd4;
  localparam logic [5:0] LOCK_CONFIG   = 6'd5;
  localparam logic [5:0] MSG_STATUS    = 6'd6;
  localparam logic [5:0] HANDOFF_LOW   = 6'd7;
  localparam logic [5:0] HANDOFF_HIGH  = 6'd8;

  // channel words
  localparam logic [5:0] CHANNEL_STATUS = 6'd0;
  localparam logic [5:0] SEARCH_CONTROL = 6'd1;
  localparam logic [5:0] SEARCH_FREQ    = 6'd2;
  localparam logic [5:0] PRN_G2         = 6'd3;
  localparam logic [5:0] PEAK           = 6'd4;
  localparam logic [5:0] PEAK_ENERGY    = 6'd5;
  localparam logic [5:0] BIN_SELECT     = 6'd6;
  localparam logic [5:0] BIN_ENERGY     = 6'd7;
  localparam logic [5:0] TRACK_CONTROL  = 6'd8;
  localparam logic [5:0] CARRIER_FREQ   = 6'd9;
  localparam logic [5:0] CODE_STATE     = 6'd10;
  localparam logic [5:0] CARRIER_PHASE  = 6'd11;
  localparam logic [5:0] ALIGN_STATE    = 6'd12;

  typedef enum logic [1:0] {
    WAIT_REQUEST_LOW,
    IDLE,
    WAIT_BIN,
    ACKNOWLEDGE
  } state_t;

  state_t           state_q;
  logic             acknowledge_q;
  logic [31:0]      response_data_q;
  logic             response_error_q;
  logic             request_seen;
  logic             apb_ready;

  logic [5:0]       word;
  logic             common_page;
  logic [1:0]       channel_page;
  logic             listed;
  logic             access;
  logic             common_write;
  logic [1:0]       channel_write;
  logic             bin_request;
  logic             bin_arrived;
  logic [31:0]      read_value;
  logic [5:0]       used_length;
  logic [1:0][5:0]  shown_group;
  logic [1:0][3:0]  shown_sweep;

  logic             handoff_enable_q;
  logic             refused_q;
  logic             message_error_q;
  logic             sent_q;
  logic [12:0]      match_threshold_q;
  logic [5:0]       match_length_q;
  logic [1:0]       persistence_q;
  logic [3:0]       symbol_shift_q;
  logic [19:0]      loop_config_q;
  logic [9:0]       lock_threshold_q;

  logic [1:0]       search_start_q;
  logic [1:0][3:0]  sweeps_q;
  logic [1:0][7:0]  first_group_q;
  logic [1:0][7:0]  group_count_q;
  logic [1:0][31:0] search_freq_q;
  logic [1:0][9:0]  prn_g2_q;
  logic [1:0]       bin_read_q;
  logic [1:0][9:0]  bin_select_q;
  logic [1:0]       track_start_q;
  logic [1:0]       track_stop_q;
  logic [1:0][9:0]  code_seed_q;
  logic             response_load;
  logic             response_clk;
  logic             common_clk;
  logic [1:0]       channel_clk;

  // other domain
  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_cell u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apb_rst_n),
    .data_out (apb_ready)
  );

  // address decode
  // The crossing registers hold still from before the request is seen until
  // the acknowledge has been taken, so they are decoded directly.
  assign word            = request_address[7:2];
  assign common_page     = (request_address[11:8] == 4'h0) & (request_address[1:0] == 2'b00);
  assign channel_page[0] = (request_address[11:8] == 4'h1) & (request_address[1:0] == 2'b00);
  assign channel_page[1] = (request_address[11:8] == 4'h2) & (request_address[1:0] == 2'b00);
  assign listed          = (common_page & (word <= HANDOFF_HIGH)) | ((|channel_page) & (word <= ALIGN_STATE));

  assign access        = (state_q == IDLE) & request_seen & apb_ready;
  assign common_write  = access & request_write & common_page;
  assign channel_write = {2{access & request_write}} & channel_page;
  assign bin_request   = access & ~request_write & (|channel_page) & (word == BIN_ENERGY);
  assign bin_arrived   = |(bin_ready & channel_page);

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= WAIT_REQUEST_LOW;
      acknowledge_q <= 1'b0;
    end else if (!apb_ready) begin
      state_q       <= WAIT_REQUEST_LOW;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_REQUEST_LOW: begin
          if (!request_seen) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (bin_request) begin
            state_q <= WAIT_BIN;
          end else if (access) begin
            acknowledge_q <= 1'b1;
            state_q       <= ACKNOWLEDGE;
          end
        end
        WAIT_BIN: begin
          if (bin_arrived) begin
            acknowledge_q <= 1'b1;
            state_q       <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_q <= 1'b0;
            state_q       <= IDLE;
          end
        end
      endcase
    end
  end

  // response crossing registers
  // Configuration and responses change only on an access, a few cycles in thousands, so each
  // group of registers takes its clock through a gate opened by its load.
  assign response_load = (access & ~bin_request) | ((state_q == WAIT_BIN) & bin_arrived);

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q  <= read_value;
    response_error_q <= ~listed;
  end

  // common registers
  clock_gate u_common_gate (
    .clk         (clk),
    .enable      (common_write),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  always_ff @(posedge common_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_enable_q  <= 1'b0;
      match_threshold_q <= '0;
      match_length_q    <= '0;
      persistence_q     <= '0;
      symbol_shift_q    <= '0;
      loop_config_q     <= '0;
      lock_threshold_q  <= '0;
    end else begin
      case (word)
        CONTROL: begin
          handoff_enable_q <= request_data[0];
        end
        ALIGN_CONFIG: begin
          match_threshold_q <= request_data[12:0];
          match_length_q    <= request_data[21:16];
          persistence_q     <= request_data[25:24];
          symbol_shift_q    <= request_data[31:28];
        end
        LOOP_CONFIG: begin
          loop_config_q <= request_data[19:0];
        end
        LOCK_CONFIG: begin
          lock_threshold_q <= request_data[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q       <= 1'b0;
      message_error_q <= 1'b0;
      sent_q          <= 1'b0;
    end else begin
      if (handoff_refused) begin
        refused_q <= 1'b1;
      end else if (common_write & (word == STATUS) & request_data[0]) begin
        refused_q <= 1'b0;
      end
      if (message_error) begin
        message_error_q <= 1'b1;
      end else if (common_write & (word == STATUS) & request_data[1]) begin
        message_error_q <= 1'b0;
      end
      if (handoff_sent) begin
        sent_q <= 1'b1;
      end else if (common_write & (word == STATUS) & request_data[2]) begin
        sent_q <= 1'b0;
      end
    end
  end

  // channel registers
  // A TRACK_CONTROL write with both start and stop set only stops.
  for (genvar ch = 0; ch < 2; ch++) begin : gen_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        search_start_q[ch] <= 1'b0;
        track_start_q[ch]  <= 1'b0;
        track_stop_q[ch]   <= 1'b0;
      end else begin
        search_start_q[ch] <= channel_write[ch] & (word == SEARCH_CONTROL) & request_data[0];
        track_start_q[ch]  <= channel_write[ch] & (word == TRACK_CONTROL) & request_data[0] & ~request_data[1];
        track_stop_q[ch]   <= channel_write[ch] & (word == TRACK_CONTROL) & request_data[1];
      end
    end

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (channel_write[ch]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[ch])
    );

    always_ff @(posedge channel_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        sweeps_q[ch]      <= '0;
        first_group_q[ch] <= '0;
        group_count_q[ch] <= '0;
        search_freq_q[ch] <= '0;
        prn_g2_q[ch]      <= '0;
        bin_select_q[ch]  <= '0;
        code_seed_q[ch]   <= '0;
      end else begin
        case (word)
          SEARCH_CONTROL: begin
            sweeps_q[ch]      <= request_data[7:4];
            first_group_q[ch] <= request_data[15:8];
            group_count_q[ch] <= request_data[23:16];
          end
          SEARCH_FREQ: begin
            search_freq_q[ch] <= request_data;
          end
          PRN_G2: begin
            prn_g2_q[ch] <= request_data[9:0];
          end
          BIN_SELECT: begin
            bin_select_q[ch] <= request_data[9:0];
          end
          TRACK_CONTROL: begin
            code_seed_q[ch] <= request_data[25:16];
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_read_q[ch] <= 1'b0;
      end else begin
        bin_read_q[ch] <= bin_request & channel_page[ch];
      end
    end
  end

  // read data
  // The search progress reads 0 while no search runs.
  for (genvar ch = 0; ch < 2; ch++) begin : gen_progress
    assign shown_group[ch] = group[ch] & {6{search_busy[ch]}};
    assign shown_sweep[ch] = sweep[ch] & {4{search_busy[ch]}};
  end

  always_comb begin
    read_value = '0;
    if (common_page) begin
      case (word)
        INFO:         read_value = INFO_VALUE;
        CONTROL:      read_value = {31'd0, handoff_enable_q};
        STATUS:       read_value = {29'd0, sent_q, message_error_q, refused_q};
        ALIGN_CONFIG: read_value = {symbol_shift_q, 2'd0, persistence_q, 2'd0, match_length_q, 3'd0, match_threshold_q};
        LOOP_CONFIG:  read_value = {12'd0, loop_config_q};
        LOCK_CONFIG:  read_value = {22'd0, lock_threshold_q};
        MSG_STATUS:   read_value = {13'd0, words_in_progress, 2'd0, next_slot, 1'b0, valid_count};
        HANDOFF_LOW:  read_value = last_word[31:0];
        HANDOFF_HIGH: read_value = {16'd0, last_word[47:32]};
        default:      read_value = '0;
      endcase
    end
    for (int ch = 0; ch < 2; ch++) begin
      if (channel_page[ch]) begin
        case (word)
          CHANNEL_STATUS: read_value = {12'd0, shown_sweep[ch], 2'd0, shown_group[ch], 2'd0, sign[ch], aligned[ch], locked[ch], tracking[ch], search_done[ch], search_busy[ch]};
          SEARCH_CONTROL: read_value = {8'd0, group_count_q[ch], first_group_q[ch], sweeps_q[ch], 4'd0};
          SEARCH_FREQ:    read_value = search_freq_q[ch];
          PRN_G2:         read_value = {22'd0, prn_g2_q[ch]};
          PEAK:           read_value = {22'd0, peak_bin[ch]};
          PEAK_ENERGY:    read_value = peak_energy[ch];
          BIN_SELECT:     read_value = {22'd0, bin_select_q[ch]};
          BIN_ENERGY:     read_value = bin_energy[ch];
          TRACK_CONTROL:  read_value = {6'd0, code_seed_q[ch], 16'd0};
          CARRIER_FREQ:   read_value = carrier_freq[ch];
          CODE_STATE:     read_value = {symbol_index[ch], parity[ch] ^ symbol_phase[ch], fraction[ch], chip[ch]};
          CARRIER_PHASE:  read_value = carrier_phase[ch];
          ALIGN_STATE:    read_value = {3'd0, best_magnitude[ch], 4'd0, matched_offset[ch], 2'd0, matched_slot[ch]};
          default:        read_value = '0;
        endcase
      end
    end
  end

  // fields as used
  // Fields read back as written, and the clamp and the zero rule apply only
  // on the way to the aligners.
  always_comb begin
    used_length = match_length_q;
    if (match_length_q < 6'd8) begin
      used_length = 6'd8;
    end else if (match_length_q > 6'd32) begin
      used_length = 6'd32;
    end
  end

  // outputs
  assign acknowledge     = acknowledge_q;
  assign response_data   = response_data_q;
  assign response_error  = response_error_q;
  assign handoff_enable  = handoff_enable_q;
  assign match_threshold = match_threshold_q;
  assign match_length    = used_length;
  assign persistence     = (persistence_q == 2'd0) ? 2'd1 : persistence_q;
  assign symbol_shift    = symbol_shift_q;
  assign loop_config     = loop_config_q;
  assign lock_threshold  = lock_threshold_q;
  assign search_start    = search_start_q;
  assign sweeps          = sweeps_q;
  assign first_group     = first_group_q;
  assign group_count     = group_count_q;
  assign search_freq     = search_freq_q;
  assign prn_g2          = prn_g2_q;
  assign bin_read        = bin_read_q;
  assign bin_select      = bin_select_q;
  assign track_start     = track_start_q;
  assign track_stop      = track_stop_q;
  assign code_seed       = code_seed_q;

endmodule
