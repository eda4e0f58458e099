// Hot-standby uplink synchronizer, top level
module uplink_sync #(
  parameter int CORRELATORS = 34,
  parameter int SCAN_CHAINS = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   adc_strobe,
  input  logic [7:0]             adc_down_i,
  input  logic [7:0]             adc_down_q,
  input  logic [7:0]             adc_load_i,
  input  logic [7:0]             adc_load_q,
  input  logic [67:0]            bus_in,
  output logic [67:0]            bus_out,
  input  logic                   handoff_strobe,
  output logic                   handoff_valid,
  output logic [47:0]            handoff_state,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   msg_valid,
  output logic                   msg_ready,
  input  logic                   msg_last,
  input  logic [31:0]            msg_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic             core_rst_n;
  logic             apb_rst_n;
  logic             sample_valid_q;

  // front ends
  logic [1:0][7:0]  adc_i;
  logic [1:0][7:0]  adc_q;
  logic [1:0]       decimated_valid;
  logic [1:0][7:0]  decimated_i;
  logic [1:0][7:0]  decimated_q;
  logic [1:0][31:0] carrier_phase;

  // tracking
  logic [1:0]       code_carry;
  logic [1:0][10:0] half_chip;
  logic [1:0]       parity;
  logic [1:0]       epoch;
  logic [1:0][18:0] prompt_i;
  logic [1:0]       epoch_parity;
  logic [1:0][31:0] carrier_freq;
  logic [1:0]       tracking;
  logic [1:0]       locked;
  logic [1:0][9:0]  chip;
  logic [1:0][11:0] fraction;

  // searches
  logic [1:0]       search_busy;
  logic [1:0]       search_done;
  logic [1:0][5:0]  group;
  logic [1:0][3:0]  sweep;
  logic [1:0][9:0]  peak_bin;
  logic [1:0][31:0] peak_energy;
  logic [1:0]       bin_ready;
  logic [1:0][31:0] bin_energy;

  // aligners and message store
  logic [1:0]       store_request;
  logic [1:0][8:0]  store_address;
  logic [1:0]       store_grant;
  logic [1:0]       store_data_valid;
  logic [31:0]      store_data;
  logic [63:0]      slot_valid;
  logic [6:0]       valid_count;
  logic [5:0]       next_slot;
  logic [2:0]       words_in_progress;
  logic             message_error;
  logic [1:0]       aligned;
  logic [1:0]       sign;
  logic [1:0]       symbol_phase;
  logic [1:0][8:0]  symbol_index;
  logic [1:0][5:0]  matched_slot;
  logic [1:0][3:0]  matched_offset;
  logic [1:0][12:0] best_magnitude;

  // handoff
  logic             handoff_refused;
  logic             handoff_sent;
  logic [47:0]      last_word;

  // register fields
  logic             handoff_enable;
  logic [12:0]      match_threshold;
  logic [5:0]       match_length;
  logic [1:0]       persistence;
  logic [3:0]       symbol_shift;
  logic [19:0]      loop_config;
  logic [9:0]       lock_threshold;
  logic [1:0]       search_start;
  logic [1:0][3:0]  sweeps;
  logic [1:0][7:0]  first_group;
  logic [1:0][7:0]  group_count;
  logic [1:0][31:0] search_freq;
  logic [1:0][9:0]  prn_g2;
  logic [1:0]       bin_read;
  logic [1:0][9:0]  bin_select;
  logic [1:0]       track_start;
  logic [1:0]       track_stop;
  logic [1:0][9:0]  code_seed;

  // resets
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // sample strobe port register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= adc_strobe;
    end
  end

  // channels
  assign adc_i[0] = adc_down_i;
  assign adc_q[0] = adc_down_q;
  assign adc_i[1] = adc_load_i;
  assign adc_q[1] = adc_load_q;

  front_end u_front_down (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid_q),
    .adc_i           (adc_i[0]),
    .adc_q           (adc_q[0]),
    .carrier_freq    (carrier_freq[0]),
    .code_carry      (code_carry[0]),
    .decimated_valid (decimated_valid[0]),
    .decimated_i     (decimated_i[0]),
    .decimated_q     (decimated_q[0]),
    .carrier_phase   (carrier_phase[0])
  );

  front_end u_front_load (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid_q),
    .adc_i           (adc_i[1]),
    .adc_q           (adc_q[1]),
    .carrier_freq    (carrier_freq[1]),
    .code_carry      (code_carry[1]),
    .decimated_valid (decimated_valid[1]),
    .decimated_i     (decimated_i[1]),
    .decimated_q     (decimated_q[1]),
    .carrier_phase   (carrier_phase[1])
  );

  code_search #(
    .CORRELATORS (CORRELATORS)
  ) u_search_down (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (decimated_valid[0]),
    .sample_i     (decimated_i[0]),
    .sample_q     (decimated_q[0]),
    .half_chip    (half_chip[0]),
    .start        (search_start[0]),
    .stop         (track_start[0]),
    .sweeps       (sweeps[0]),
    .first_group  (first_group[0]),
    .group_count  (group_count[0]),
    .prn_g2       (prn_g2[0]),
    .busy         (search_busy[0]),
    .done         (search_done[0]),
    .group        (group[0]),
    .sweep        (sweep[0]),
    .peak_bin     (peak_bin[0]),
    .peak_energy  (peak_energy[0]),
    .bin_read     (bin_read[0]),
    .bin_select   (bin_select[0]),
    .bin_ready    (bin_ready[0]),
    .bin_energy   (bin_energy[0])
  );

  code_search #(
    .CORRELATORS (CORRELATORS)
  ) u_search_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (decimated_valid[1]),
    .sample_i     (decimated_i[1]),
    .sample_q     (decimated_q[1]),
    .half_chip    (half_chip[1]),
    .start        (search_start[1]),
    .stop         (track_start[1]),
    .sweeps       (sweeps[1]),
    .first_group  (first_group[1]),
    .group_count  (group_count[1]),
    .prn_g2       (prn_g2[1]),
    .busy         (search_busy[1]),
    .done         (search_done[1]),
    .group        (group[1]),
    .sweep        (sweep[1]),
    .peak_bin     (peak_bin[1]),
    .peak_energy  (peak_energy[1]),
    .bin_read     (bin_read[1]),
    .bin_select   (bin_select[1]),
    .bin_ready    (bin_ready[1]),
    .bin_energy   (bin_energy[1])
  );

  tracking u_track (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid_q),
    .code_carry      (code_carry),
    .decimated_valid (decimated_valid),
    .decimated_i     (decimated_i),
    .decimated_q     (decimated_q),
    .half_chip       (half_chip),
    .parity          (parity),
    .epoch           (epoch),
    .prompt_i        (prompt_i),
    .epoch_parity    (epoch_parity),
    .track_start     (track_start),
    .track_stop      (track_stop),
    .search_start    (search_start),
    .code_seed       (code_seed),
    .search_freq     (search_freq),
    .prn_g2          (prn_g2),
    .loop_config     (loop_config),
    .lock_threshold  (lock_threshold),
    .carrier_freq    (carrier_freq),
    .tracking        (tracking),
    .locked          (locked),
    .chip            (chip),
    .fraction        (fraction),
    .code_rate       ()
  );

  symbol_aligner u_align_down (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tracking         (tracking[0]),
    .track_start      (track_start[0]),
    .epoch            (epoch[0]),
    .prompt_i         (prompt_i[0]),
    .epoch_parity     (epoch_parity[0]),
    .count_parity     (parity[0]),
    .match_length     (match_length),
    .match_threshold  (match_threshold),
    .persistence      (persistence),
    .symbol_shift     (symbol_shift),
    .slot_valid       (slot_valid),
    .store_request    (store_request[0]),
    .store_address    (store_address[0]),
    .store_grant      (store_grant[0]),
    .store_data_valid (store_data_valid[0]),
    .store_data       (store_data),
    .aligned          (aligned[0]),
    .sign             (sign[0]),
    .symbol_phase     (symbol_phase[0]),
    .symbol_index     (symbol_index[0]),
    .matched_slot     (matched_slot[0]),
    .matched_offset   (matched_offset[0]),
    .best_magnitude   (best_magnitude[0])
  );

  symbol_aligner u_align_load (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tracking         (tracking[1]),
    .track_start      (track_start[1]),
    .epoch            (epoch[1]),
    .prompt_i         (prompt_i[1]),
    .epoch_parity     (epoch_parity[1]),
    .count_parity     (parity[1]),
    .match_length     (match_length),
    .match_threshold  (match_threshold),
    .persistence      (persistence),
    .symbol_shift     (symbol_shift),
    .slot_valid       (slot_valid),
    .store_request    (store_request[1]),
    .store_address    (store_address[1]),
    .store_grant      (store_grant[1]),
    .store_data_valid (store_data_valid[1]),
    .store_data       (store_data),
    .aligned          (aligned[1]),
    .sign             (sign[1]),
    .symbol_phase     (symbol_phase[1]),
    .symbol_index     (symbol_index[1]),
    .matched_slot     (matched_slot[1]),
    .matched_offset   (matched_offset[1]),
    .best_magnitude   (best_magnitude[1])
  );

  message_store u_msg_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .msg_valid         (msg_valid),
    .msg_last          (msg_last),
    .msg_data          (msg_data),
    .msg_ready         (msg_ready),
    .read_request      (store_request),
    .read_address      (store_address),
    .read_grant        (store_grant),
    .read_data_valid   (store_data_valid),
    .read_data         (store_data),
    .slot_valid        (slot_valid),
    .valid_count       (valid_count),
    .next_slot         (next_slot),
    .words_in_progress (words_in_progress),
    .message_error     (message_error)
  );

  handoff u_handoff (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .handoff_strobe (handoff_strobe),
    .enable         (handoff_enable),
    .locked         (locked),
    .aligned        (aligned),
    .sign           (sign),
    .symbol_index   (symbol_index),
    .symbol_phase   (symbol_phase),
    .parity         (parity),
    .chip           (chip),
    .fraction       (fraction),
    .carrier_phase  (carrier_phase),
    .handoff_valid  (handoff_valid),
    .handoff_state  (handoff_state),
    .refused        (handoff_refused),
    .sent           (handoff_sent),
    .last_word      (last_word)
  );

  register_bridge #(
    .CORRELATORS (CORRELATORS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .handoff_enable    (handoff_enable),
    .match_threshold   (match_threshold),
    .match_length      (match_length),
    .persistence       (persistence),
    .symbol_shift      (symbol_shift),
    .loop_config       (loop_config),
    .lock_threshold    (lock_threshold),
    .handoff_refused   (handoff_refused),
    .handoff_sent      (handoff_sent),
    .message_error     (message_error),
    .valid_count       (valid_count),
    .next_slot         (next_slot),
    .words_in_progress (words_in_progress),
    .last_word         (last_word),
    .search_start      (search_start),
    .sweeps            (sweeps),
    .first_group       (first_group),
    .group_count       (group_count),
    .search_freq       (search_freq),
    .prn_g2            (prn_g2),
    .bin_read          (bin_read),
    .bin_select        (bin_select),
    .bin_ready         (bin_ready),
    .bin_energy        (bin_energy),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .group             (group),
    .sweep             (sweep),
    .peak_bin          (peak_bin),
    .peak_energy       (peak_energy),
    .track_start       (track_start),
    .track_stop        (track_stop),
    .code_seed         (code_seed),
    .tracking          (tracking),
    .locked            (locked),
    .carrier_freq      (carrier_freq),
    .chip              (chip),
    .fraction          (fraction),
    .parity            (parity),
    .carrier_phase     (carrier_phase),
    .aligned           (aligned),
    .sign              (sign),
    .symbol_phase      (symbol_phase),
    .symbol_index      (symbol_index),
    .matched_slot      (matched_slot),
    .matched_offset    (matched_offset),
    .best_magnitude    (best_magnitude)
  );

  // pass-through bus
  bus_pipe u_bus_pipe (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // Chains are stitched after global placement.
  assign scan_out = '0;

endmodule
