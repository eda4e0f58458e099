// Code search of one channel. Each code period, CORRELATORS complex correlators
// integrate one group of adjacent code-phase bins against a replica that one
// code generator shifts through a chip register. At each epoch the sums move to
// holding registers and are dumped one bin a cycle through the energy datapath
// into a four-cycle read-modify-write of the even and odd bin banks. We support
// even CORRELATORS only, because the bank of a bin is then the parity of its
// correlator.
module code_search #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [10:0] half_chip,
  input  logic        start,
  input  logic        stop,
  input  logic [3:0]  sweeps,
  input  logic [7:0]  first_group,
  input  logic [7:0]  group_count,
  input  logic [9:0]  prn_g2,
  output logic        busy,
  output logic        done,
  output logic [5:0]  group,
  output logic [3:0]  sweep,
  output logic [9:0]  peak_bin,
  output logic [31:0] peak_energy,
  input  logic        bin_read,
  input  logic [9:0]  bin_select,
  output logic        bin_ready,
  output logic [31:0] bin_energy
);

  function automatic int trailing_zeros(int value);
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (value[bit_index]) begin
        return bit_index;
      end
    end
    return 0;
  endfunction

  // The first bin of a group is a multiple of CORRELATORS, so its low bits
  // are not stored.
  localparam int BASE_SHIFT = trailing_zeros(CORRELATORS);
  localparam logic [10:BASE_SHIFT] BASE_STEP = (11 - BASE_SHIFT)'(CORRELATORS >> BASE_SHIFT);
  localparam int GROUPS_PER_SWEEP = (1023 + CORRELATORS - 1) / CORRELATORS;
  localparam int CORRELATOR_GROUPS = (CORRELATORS + 7) / 8;
  localparam logic [9:0] GROUP_STEP = 10'(CORRELATORS);
  localparam logic [9:0] REWIND_WRAP = 10'(1023 - CORRELATORS);
  localparam logic [7:0] LAST_GROUP_OF_SWEEP = 8'(GROUPS_PER_SWEEP - 1);
  localparam logic [5:0] LAST_DUMP_STEP = 6'(CORRELATORS - 1);
  localparam logic [10:0] LAST_BIN = 11'd1022;
  localparam logic [10:0] LAST_HALF_CHIP = 11'd2045;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    WAIT_EPOCH,
    RUN,
    FINISH
  } state_t;

  state_t      state_q;
  logic        load_q;
  logic        advance_q;
  logic [9:0]  advance_left_q;
  logic [7:0]  fill_blocks_q;
  logic [10:BASE_SHIFT] base_q;
  logic [10:BASE_SHIFT] first_base_q;
  logic [10:0] base;
  logic [10:BASE_SHIFT] next_base;
  logic [5:0]  group_q;
  logic [5:0]  first_group_q;
  logic [7:0]  groups_left_q;
  logic [7:0]  groups_after_first_q;
  logic [3:0]  sweep_q;
  logic [3:0]  last_sweep_q;
  logic [9:0]  rewind_q;
  logic [9:0]  next_rewind;
  logic        done_q;

  logic        capture;
  logic        move;
  logic        pending_q;
  logic        pending_odd_q;
  logic        pending_last_q;
  logic [7:0]  pending_i_q;
  logic [7:0]  pending_q_q;
  logic        staged_valid_q;
  logic        staged_odd_q;
  logic        staged_last_q;
  logic [7:0]  staged_i_q;
  logic [7:0]  staged_q_q;
  logic        accumulate_valid_q;
  logic        accumulate_last_q;
  logic        group_end;
  logic        epoch_seen;
  logic        transfer_request;
  logic        groups_active;

  logic        generator_chip;
  logic        chip_link [CORRELATOR_GROUPS+1];
  logic [18:0] head_i [CORRELATOR_GROUPS+1];
  logic [18:0] head_q [CORRELATOR_GROUPS+1];
  logic [31:0] energy;

  logic        dump_armed_q;
  logic        dump_accumulate_q;
  logic        dump_peak_q;
  logic        dumping_q;
  logic [5:0]  dump_step_q;
  logic [10:0] dump_bin_q;
  logic        dump_write;
  logic        dump_busy;
  logic        bins_valid_q [1:3];
  logic [9:0]  bins_q [1:3];

  logic        read_now [2];
  logic        write_now [2];
  logic        software_now [2];
  logic        request_select_q [2];
  logic        request_write_q [2];
  logic [8:0]  request_address_q [2];
  logic [31:0] read_data [2];
  logic [31:0] write_data [2];

  logic        written;
  logic [31:0] written_energy;
  logic [9:0]  written_bin;
  logic        peak_found_q;
  logic [9:0]  peak_bin_q;
  logic [31:0] peak_energy_q;

  logic        software_pending_q;
  logic        software_issue;
  logic        software_stage_q [1:3];
  logic        software_bank_q [1:3];
  logic        bin_ready_q;
  logic [31:0] bin_energy_q;
  logic        abort;

  // A start, or a stop while busy, ends the search in progress at once. A
  // stop after the search has finished keeps its peak and done flag.
  assign abort = start | (stop & (state_q != IDLE));

  // sample capture
  // A sample that arrives while the replica still advances between groups
  // waits here until the advance is over. That is at most a few cycles, well
  // inside the 40-cycle gap to the next sample.
  assign capture = sample_valid & (state_q == RUN) & ~abort;
  assign move = pending_q & (advance_left_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= capture | (pending_q & ~move & ~abort);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      pending_i_q    <= sample_i;
      pending_q_q    <= sample_q;
      pending_odd_q  <= half_chip[0];
      pending_last_q <= half_chip == LAST_HALF_CHIP;
    end
  end

  // hand-over to the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid_q     <= 1'b0;
      staged_odd_q       <= 1'b0;
      staged_last_q      <= 1'b0;
      staged_i_q         <= '0;
      staged_q_q         <= '0;
      accumulate_valid_q <= 1'b0;
      accumulate_last_q  <= 1'b0;
    end else begin
      staged_valid_q     <= move;
      staged_odd_q       <= move & pending_odd_q;
      staged_last_q      <= move & pending_last_q;
      staged_i_q         <= move ? pending_i_q : '0;
      staged_q_q         <= move ? pending_q_q : '0;
      accumulate_valid_q <= staged_valid_q;
      accumulate_last_q  <= staged_last_q;
    end
  end

  // epochs
  assign group_end = accumulate_last_q & (state_q == RUN) & ~abort;
  assign epoch_seen = sample_valid & (half_chip == LAST_HALF_CHIP) & (state_q == WAIT_EPOCH) & ~abort;
  assign transfer_request = group_end | epoch_seen;

  // sequencer
  assign base = {base_q, BASE_SHIFT'(0)};
  assign next_base = (base > LAST_BIN) ? base_q : base_q + BASE_STEP;
  assign next_rewind = (rewind_q >= GROUP_STEP) ? rewind_q - GROUP_STEP : rewind_q + REWIND_WRAP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q              <= IDLE;
      load_q               <= 1'b0;
      advance_left_q       <= '0;
      fill_blocks_q        <= '0;
      base_q               <= '0;
      first_base_q         <= '0;
      group_q              <= '0;
      first_group_q        <= '0;
      groups_left_q        <= '0;
      groups_after_first_q <= '0;
      sweep_q              <= '0;
      last_sweep_q         <= '0;
      rewind_q             <= '0;
      done_q               <= 1'b0;
    end else if (start) begin
      state_q              <= FILL;
      load_q               <= 1'b1;
      advance_left_q       <= GROUP_STEP;
      fill_blocks_q        <= first_group;
      base_q               <= '0;
      group_q              <= first_group[5:0];
      first_group_q        <= first_group[5:0];
      groups_left_q        <= (group_count == '0) ? LAST_GROUP_OF_SWEEP : group_count - 8'd1;
      groups_after_first_q <= (group_count == '0) ? LAST_GROUP_OF_SWEEP : group_count - 8'd1;
      sweep_q              <= '0;
      last_sweep_q         <= (sweeps == '0) ? 4'd0 : sweeps - 4'd1;
      rewind_q             <= '0;
      done_q               <= 1'b0;
    end else if (abort) begin
      state_q        <= IDLE;
      load_q         <= 1'b0;
      advance_left_q <= '0;
      group_q        <= '0;
      sweep_q        <= '0;
      done_q         <= 1'b0;
    end else begin
      load_q <= 1'b0;

      if (advance_left_q != '0) begin
        advance_left_q <= advance_left_q - 10'd1;
      end

      case (state_q)
        // One block of CORRELATORS chips fills the chip register for group 0,
        // and each further block moves the replica on by one group.
        FILL: begin
          if (!load_q && advance_left_q == '0) begin
            if (fill_blocks_q == '0) begin
              state_q      <= WAIT_EPOCH;
              first_base_q <= base_q;
            end else begin
              fill_blocks_q  <= fill_blocks_q - 8'd1;
              base_q         <= next_base;
              advance_left_q <= GROUP_STEP;
            end
          end
        end

        WAIT_EPOCH: begin
          if (epoch_seen) begin
            state_q <= RUN;
          end
        end

        RUN: begin
          if (group_end) begin
            if (groups_left_q != '0) begin
              advance_left_q <= GROUP_STEP;
              base_q         <= next_base;
              group_q        <= group_q + 6'd1;
              groups_left_q  <= groups_left_q - 8'd1;
              rewind_q       <= next_rewind;
            end else if (sweep_q != last_sweep_q) begin
              // The rewind takes the replica back to the first group, modulo
              // one code period. After a full sweep it is at most CORRELATORS
              // chips and the next sweep goes on at once. A longer rewind
              // waits for the next epoch.
              advance_left_q <= rewind_q;
              base_q         <= first_base_q;
              group_q        <= first_group_q;
              groups_left_q  <= groups_after_first_q;
              sweep_q        <= sweep_q + 4'd1;
              rewind_q       <= '0;
              if (rewind_q > GROUP_STEP) begin
                state_q <= WAIT_EPOCH;
              end
            end else begin
              state_q <= FINISH;
            end
          end
        end

        FINISH: begin
          if (!dump_busy && !request_write_q[0] && !request_write_q[1]) begin
            state_q <= IDLE;
            group_q <= '0;
            sweep_q <= '0;
            done_q  <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;
  assign done = done_q;
  assign group = group_q;
  assign sweep = sweep_q;

  // replica
  // Each advance moves the generator and the chip register together. The odd
  // half-chip samples advance in their accumulate cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= ~abort & ((advance_left_q != '0) | staged_odd_q);
    end
  end

  code_generator u_code (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load_q),
    .g2_init (prn_g2),
    .advance (advance_q),
    .chip    (generator_chip)
  );

  // correlator groups
  assign groups_active = staged_valid_q | accumulate_valid_q | dumping_q;
  assign chip_link[CORRELATOR_GROUPS] = generator_chip;
  assign head_i[CORRELATOR_GROUPS] = '0;
  assign head_q[CORRELATOR_GROUPS] = '0;

  for (genvar j = 0; j < CORRELATOR_GROUPS; j++) begin : gen_group
    localparam int WIDTH = (CORRELATORS - 8 * j < 8) ? CORRELATORS - 8 * j : 8;

    search_group #(
      .WIDTH (WIDTH)
    ) u_group (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .active           (groups_active),
      .transfer_request (transfer_request),
      .advance          (advance_q),
      .chip_in          (chip_link[j+1]),
      .chip_out         (chip_link[j]),
      .sample_i         (staged_i_q),
      .sample_q         (staged_q_q),
      .shift_in_i       (head_i[j+1]),
      .shift_in_q       (head_q[j+1]),
      .head_i           (head_i[j]),
      .head_q           (head_q[j])
    );
  end

  // energy
  search_energy u_energy (
    .clk    (clk),
    .sum_i  (head_i[0]),
    .sum_q  (head_q[0]),
    .energy (energy)
  );

  // dump
  // Each dump cycle shifts the holding registers by one bin. The bins then
  // pass the read (stage 1), the capture (2) and the add (3) one cycle apart,
  // and the write follows the add.
  assign dump_write = dumping_q & (dump_bin_q <= LAST_BIN);
  assign dump_busy = dump_armed_q | dumping_q | bins_valid_q[1] | bins_valid_q[2] | bins_valid_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_armed_q      <= 1'b0;
      dump_accumulate_q <= 1'b0;
      dump_peak_q       <= 1'b0;
      dumping_q         <= 1'b0;
      dump_step_q       <= '0;
      dump_bin_q        <= '0;
    end else if (abort) begin
      dump_armed_q <= 1'b0;
      dump_peak_q  <= 1'b0;
      dumping_q    <= 1'b0;
    end else if (group_end) begin
      dump_armed_q      <= 1'b1;
      dump_accumulate_q <= sweep_q != '0;
      dump_peak_q       <= sweep_q == last_sweep_q;
      dump_bin_q        <= base;
    end else if (dump_armed_q) begin
      dump_armed_q <= 1'b0;
      dumping_q    <= 1'b1;
      dump_step_q  <= '0;
    end else if (dumping_q) begin
      dump_bin_q  <= dump_bin_q + 11'd1;
      dump_step_q <= dump_step_q + 6'd1;
      if (dump_step_q == LAST_DUMP_STEP) begin
        dumping_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_valid_q[1] <= 1'b0;
      bins_valid_q[2] <= 1'b0;
      bins_valid_q[3] <= 1'b0;
    end else begin
      bins_valid_q[1] <= dump_write & ~abort;
      bins_valid_q[2] <= bins_valid_q[1] & ~abort;
      bins_valid_q[3] <= bins_valid_q[2] & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    bins_q[1] <= dump_bin_q[9:0];
    bins_q[2] <= bins_q[1];
    bins_q[3] <= bins_q[2];
  end

  // bank requests
  // A bank gets a bin every other cycle and writes it three cycles after the
  // read, so reads and writes never meet on port 0. A bin read from software
  // waits until no dump is running.
  assign software_issue = software_pending_q & ~dump_busy;

  for (genvar b = 0; b < 2; b++) begin : gen_request
    assign read_now[b]     = dump_write & dump_accumulate_q & (dump_bin_q[0] == 1'(b));
    assign write_now[b]    = bins_valid_q[3] & (bins_q[3][0] == 1'(b));
    assign software_now[b] = software_issue & (bin_select[0] == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_select_q[b] <= 1'b0;
        request_write_q[b]  <= 1'b0;
      end else begin
        request_select_q[b] <= read_now[b] | write_now[b] | software_now[b];
        request_write_q[b]  <= write_now[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_now[b]) begin
        request_address_q[b] <= bins_q[3][9:1];
      end else if (read_now[b]) begin
        request_address_q[b] <= dump_bin_q[9:1];
      end else begin
        request_address_q[b] <= bin_select[9:1];
      end
    end
  end

  // banks
  sram_512x32 u_bank_even (
    .clk         (clk),
    .test_enable (scan_en),
    .select      (request_select_q[0]),
    .write       (request_write_q[0]),
    .address     (request_address_q[0]),
    .write_data  (write_data[0]),
    .read_data   (read_data[0])
  );

  sram_512x32 u_bank_odd (
    .clk         (clk),
    .test_enable (scan_en),
    .select      (request_select_q[1]),
    .write       (request_write_q[1]),
    .address     (request_address_q[1]),
    .write_data  (write_data[1]),
    .read_data   (read_data[1])
  );

  // write data
  bank_update u_update_even (
    .clk        (clk),
    .accumulate (dump_accumulate_q),
    .read_data  (read_data[0]),
    .energy     (energy),
    .write_data (write_data[0])
  );

  bank_update u_update_odd (
    .clk        (clk),
    .accumulate (dump_accumulate_q),
    .read_data  (read_data[1]),
    .energy     (energy),
    .write_data (write_data[1])
  );

  // peak
  // Bins are written in ascending order, so a strict compare leaves a tie with
  // the lower bin.
  assign written = request_write_q[0] | request_write_q[1];
  assign written_energy = request_write_q[1] ? write_data[1] : write_data[0];
  assign written_bin = request_write_q[1] ? {request_address_q[1], 1'b1} : {request_address_q[0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found_q  <= 1'b0;
      peak_bin_q    <= '0;
      peak_energy_q <= '0;
    end else if (abort) begin
      peak_found_q  <= 1'b0;
      peak_bin_q    <= '0;
      peak_energy_q <= '0;
    end else if (dump_peak_q && written && (!peak_found_q || written_energy > peak_energy_q)) begin
      peak_found_q  <= 1'b1;
      peak_bin_q    <= written_bin;
      peak_energy_q <= written_energy;
    end
  end

  assign peak_bin = peak_bin_q;
  assign peak_energy = peak_energy_q;

  // software bin read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      software_pending_q  <= 1'b0;
      software_stage_q[1] <= 1'b0;
      software_stage_q[2] <= 1'b0;
      software_stage_q[3] <= 1'b0;
      bin_ready_q         <= 1'b0;
    end else begin
      software_pending_q  <= bin_read | (software_pending_q & ~software_issue);
      software_stage_q[1] <= software_issue;
      software_stage_q[2] <= software_stage_q[1];
      software_stage_q[3] <= software_stage_q[2];
      bin_ready_q         <= software_stage_q[3];
    end
  end

  always_ff @(posedge clk) begin
    software_bank_q[1] <= bin_select[0];
    software_bank_q[2] <= software_bank_q[1];
    software_bank_q[3] <= software_bank_q[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_energy_q <= '0;
    end else if (software_stage_q[3]) begin
      bin_energy_q <= software_bank_q[3] ? read_data[1] : read_data[0];
    end
  end

  assign bin_ready = bin_ready_q;
  assign bin_energy = bin_energy_q;

  // A sample may wait for the replica, but never for longer than the gap to
  // the next one. The check waits for a known, released reset, because a
  // four-state start has neither.
  sample_never_overrun : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(capture && pending_q && !move)
  );

endmodule
