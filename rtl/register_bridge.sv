// Register bridge with its APB half on pclk and its register file on clk
module register_bridge #(
  parameter int CORRELATORS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pclk,
  input  logic             apb_rst_n,

  // APB port
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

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

  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  apb_slave u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .core_rst_n      (rst_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  register_file #(
    .CORRELATORS (CORRELATORS)
  ) u_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .apb_rst_n       (apb_rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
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

endmodule
