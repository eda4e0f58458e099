// Self-checking top-level testbench of uplink_sync
`timescale 1ns / 1ps

module uplink_sync_tb;

  localparam int CORRELATORS = 34;
  localparam int GROUPS = (1023 + CORRELATORS - 1) / CORRELATORS;
  localparam int PERIOD_CYCLES = 81840;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_MINIMUM_NS = 8 * PCLK_PERIOD_NS;

  // common registers
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ALIGN_CONFIG = 12'h00C;
  localparam logic [11:0] LOOP_CONFIG = 12'h010;
  localparam logic [11:0] LOCK_CONFIG = 12'h014;
  localparam logic [11:0] MSG_STATUS = 12'h018;
  localparam logic [11:0] HANDOFF_LOW = 12'h01C;
  localparam logic [11:0] HANDOFF_HIGH = 12'h020;

  // channel registers, offsets from the channel base
  localparam logic [11:0] CHANNEL_STATUS = 12'h00;
  localparam logic [11:0] SEARCH_CONTROL = 12'h04;
  localparam logic [11:0] SEARCH_FREQ = 12'h08;
  localparam logic [11:0] PRN_G2 = 12'h0C;
  localparam logic [11:0] PEAK = 12'h10;
  localparam logic [11:0] PEAK_ENERGY = 12'h14;
  localparam logic [11:0] BIN_SELECT = 12'h18;
  localparam logic [11:0] BIN_ENERGY = 12'h1C;
  localparam logic [11:0] TRACK_CONTROL = 12'h20;
  localparam logic [11:0] CARRIER_FREQ = 12'h24;
  localparam logic [11:0] CODE_STATE = 12'h28;
  localparam logic [11:0] CARRIER_PHASE = 12'h2C;
  localparam logic [11:0] ALIGN_STATE = 12'h30;

  localparam int DOWN = 0;
  localparam int LOAD = 1;

  localparam logic [31:0] INFO_VALUE = {16'h5553, 8'(GROUPS), 8'(CORRELATORS)};

  // STATUS bits
  localparam int HANDOFF_REFUSED = 0;
  localparam int MESSAGE_ERROR = 1;
  localparam int HANDOFF_SENT = 2;

  // channel STATUS bits
  localparam int SEARCH_BUSY = 0;
  localparam int SEARCH_DONE = 1;
  localparam int TRACKING = 2;
  localparam int LOCKED = 3;
  localparam int ALIGNED = 4;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real  clk_period_ns = 12.219;
  realtime clk_negedge_time = -1.0;

  // DUT ports
  logic        adc_strobe;
  logic        source_run = 1'b0;
  logic [7:0]  adc_down_i;
  logic [7:0]  adc_down_q;
  logic [7:0]  adc_load_i;
  logic [7:0]  adc_load_q;
  logic [67:0] bus_in = 68'd0;
  logic [67:0] bus_out;
  logic        handoff_strobe = 1'b0;
  logic        handoff_valid;
  logic [47:0] handoff_state;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        msg_valid = 1'b0;
  logic        msg_ready;
  logic        msg_last = 1'b0;
  logic [31:0] msg_data = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  uplink_sync dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_strobe     (adc_strobe),
    .adc_down_i     (adc_down_i),
    .adc_down_q     (adc_down_q),
    .adc_load_i     (adc_load_i),
    .adc_load_q     (adc_load_q),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .handoff_strobe (handoff_strobe),
    .handoff_valid  (handoff_valid),
    .handoff_state  (handoff_state),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready),
    .msg_last       (msg_last),
    .msg_data       (msg_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // signal source
  signal_source source (
    .clk        (clk),
    .run        (source_run),
    .adc_strobe (adc_strobe),
    .down_i     (adc_down_i),
    .down_q     (adc_down_q),
    .load_i     (adc_load_i),
    .load_q     (adc_load_q)
  );

  // bench state
  string   test_name;
  string   second_test;
  int      failures = 0;
  longint  cycle = 0;
  longint  pclk_cycle = 0;
  longint  cycle_limit = 0;
  bit      checks_armed = 1'b0;
  bit      bus_traffic = 1'b1;
  longint  core_reset_count = 0;
  longint  core_quiet_cycles = 0;
  longint  apb_reset_count = 0;

  function automatic void fail(input string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    failures++;
  endfunction

  function automatic void check_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
    end
  endfunction

  function automatic logic [11:0] channel_register(input int channel, input logic [11:0] offset);
    return (channel == DOWN ? 12'h100 : 12'h200) + offset;
  endfunction

  function automatic string channel_name(input int channel);
    return channel == DOWN ? "down" : "load";
  endfunction

  task automatic finish_bench();
    $display("cycles run: %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in %s", failures, test_name);
      $error("%0d check(s) failed", failures);
    end
    $finish;
  endtask

  // clocks
  // pclk starts at an odd offset so that its edges walk across the clk cycle.
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
        if (!clk) begin
          clk_negedge_time = $realtime;
        end
      end
      begin
        #3.7;
        forever begin
          #(PCLK_PERIOD_NS / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  // reset bookkeeping
  always @(negedge rst_n) begin
    core_reset_count++;
  end

  always @(negedge presetn) begin
    apb_reset_count++;
  end

  // The pin monitors judge a reset only from the falling edge after the one
  // at which it was seen, since the bench may assert it at that very edge.
  logic core_held;
  logic apb_held;
  logic rst_n_last = 1'b0;
  logic presetn_last = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      core_quiet_cycles <= 0;
    end else if (core_quiet_cycles < 64'd1_000_000_000) begin
      core_quiet_cycles <= core_quiet_cycles + 1;
    end
    rst_n_last <= rst_n;
  end

  always @(negedge pclk) begin
    presetn_last <= presetn;
  end

  assign core_held = !rst_n && !rst_n_last;
  assign apb_held = !presetn && !presetn_last;

  //--------------------------------------------------------------------------
  // Pin monitors
  //--------------------------------------------------------------------------

  // Outputs are sampled and inputs driven at the falling edge, half a cycle
  // away from the rising edge, so zero-delay gate netlists race nothing. A
  // value seen or driven at the falling edge of cycle n is the one that
  // rising edge n + 1 takes. Keeping every bench event on a clock edge also
  // keeps the number of simulator time steps per cycle low.

  // bus pipe
  // A probe follows one driven word to bus_out for the latency figure.
  logic [67:0] bus_history [0:1] = '{68'd0, 68'd0};
  longint      bus_compares = 0;
  bit          bus_probe_request = 1'b0;
  logic [67:0] bus_probe_word = 68'd0;
  longint      bus_probe_cycle = -1;
  longint      bus_probe_latency = -1;

  always @(negedge clk) begin
    if (checks_armed) begin
      if (core_held) begin
        if (bus_out !== 68'd0) begin
          fail($sformatf("bus_out 0x%0h while rst_n is low", bus_out));
        end
      end else if (rst_n && core_quiet_cycles > 5) begin
        if (bus_out !== bus_history[1]) begin
          fail($sformatf("bus_out 0x%0h, expected bus_in of two cycles before, 0x%0h", bus_out, bus_history[1]));
        end
        bus_compares++;
      end else if (rst_n && bus_out !== 68'd0 && bus_out !== bus_history[1]) begin
        fail($sformatf("bus_out 0x%0h after reset, expected 0 or 0x%0h", bus_out, bus_history[1]));
      end
    end
    if (bus_probe_cycle >= 0 && bus_probe_latency < 0 && bus_out === bus_probe_word) begin
      bus_probe_latency = cycle - bus_probe_cycle;
    end
    if (bus_traffic) begin
      bus_in = {4'($urandom), $urandom, $urandom};
    end
    if (bus_probe_request && bus_probe_cycle < 0) begin
      bus_probe_word = bus_in;
      bus_probe_cycle = cycle;
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = bus_in;
  end

  // message port
  longint words_accepted = 0;

  always @(negedge clk) begin
    if (checks_armed) begin
      if (core_held && msg_ready !== 1'b0) begin
        fail("msg_ready high while rst_n is low");
      end
      if (rst_n && core_quiet_cycles > 5 && msg_ready !== 1'b1) begin
        fail("msg_ready low while the core is out of reset");
      end
    end
    if (msg_valid && msg_ready === 1'b1) begin
      words_accepted++;
    end
  end

  // handoff port
  // A valid pulse must follow a strobe sampled 1 to 5 edges before it. The
  // strobe seen at falling edge n is taken at rising edge n + 1, so bits 2 to
  // 6 of the history hold the strobes that are 1 to 5 edges old.
  logic [7:0]  strobe_history = 8'd0;
  logic        valid_previous = 1'b0;
  longint      valid_count = 0;
  logic [47:0] valid_word = 48'd0;
  logic [47:0] state_shadow = 48'd0;

  always @(negedge clk) begin
    strobe_history = {strobe_history[6:0], handoff_strobe};
    if (checks_armed) begin
      if (handoff_valid !== 1'b0 && handoff_valid !== 1'b1) begin
        fail("handoff_valid unknown");
      end
      if (core_held && handoff_valid !== 1'b0) begin
        fail("handoff_valid high while rst_n is low");
      end
      if (!rst_n) begin
        if (core_held && handoff_state !== 48'd0) begin
          fail($sformatf("handoff_state 0x%012h while rst_n is low", handoff_state));
        end
        state_shadow = 48'd0;
      end else if (handoff_valid !== 1'b1 && handoff_state !== state_shadow) begin
        fail($sformatf("handoff_state moved to 0x%012h without handoff_valid", handoff_state));
        state_shadow = handoff_state;
      end
      if (handoff_valid === 1'b1) begin
        if (valid_previous) begin
          fail("handoff_valid high for more than one cycle");
        end
        if (strobe_history[6:2] == 5'd0) begin
          fail("handoff_valid without a strobe in the five cycles before");
        end
        valid_count++;
        valid_word = handoff_state;
        state_shadow = handoff_state;
      end
    end
    valid_previous = handoff_valid === 1'b1;
  end

  // APB port
  realtime pclk_edge_time = 0.0;

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
  end

  always @(negedge pclk) begin
    if (checks_armed && apb_held && pready !== 1'b0) begin
      fail("pready high while presetn is low");
    end
  end

  always @(pready or pslverr) begin
    if (checks_armed && presetn && $realtime != pclk_edge_time) begin
      fail("pready or pslverr changed between pclk edges");
    end
  end

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Resets are held for eight cycles of the slower clock, the minimum that
  // the specification allows.
  task automatic assert_resets(input bit core, input bit apb);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_master_reset();
    end
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic release_apb();
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_pulse(input bit core, input bit apb);
    @(negedge clk);
    assert_resets(core, apb);
    #(RESET_MINIMUM_NS);
    fork
      if (core) release_core();
      if (apb) release_apb();
    join
  endtask

  // Ends at a falling edge of clk. Long waits sleep instead of counting
  // edges, which costs far less simulation time and may end a cycle early.
  task automatic wait_clk(input longint count);
    if (count > 16) begin
      #((count - 2) * clk_period_ns);
      @(negedge clk);
    end else begin
      repeat (count) @(negedge clk);
    end
  endtask

  // Moves to a falling edge of clk unless the caller is already at one.
  task automatic at_clk_negedge();
    if ($realtime != clk_negedge_time) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_core_ready();
    wait_clk(8);
  endtask

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  // The master sits in the presetn domain unless apb_hold_through_reset is
  // set, in which case it keeps presenting its access through an APB reset.
  bit      apb_hold_through_reset = 1'b0;
  bit      apb_busy = 1'b0;
  longint  apb_last_pclk_cycles = 0;
  realtime apb_ready_time = 0.0;
  int      apb_limit_pclk = 16;

  task automatic apb_master_reset();
    if (!apb_hold_through_reset) begin
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic apb_lock();
    while (apb_busy) begin
      @(negedge pclk);
    end
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  // One transfer. completed is 0 when the master dropped it for its own reset.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic completed);
    longint start_cycle;
    longint apb_resets;
    bit held;
    string direction;

    direction = write ? "write" : "read";
    completed = 1'b0;
    read_data = 32'd0;
    error = 1'b0;
    if (!apb_hold_through_reset) begin
      while (!presetn) begin
        @(negedge pclk);
      end
    end
    apb_resets = apb_reset_count;

    // setup phase
    @(negedge pclk);
    if (!apb_hold_through_reset && apb_reset_count != apb_resets) begin
      return;
    end
    held = !presetn;
    start_cycle = pclk_cycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;

    // access phase
    @(negedge pclk);
    if (!apb_hold_through_reset && apb_reset_count != apb_resets) begin
      return;
    end
    penable = 1'b1;
    for (int waits = 0; waits < 400; waits++) begin
      if (pready === 1'b1) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
        apb_ready_time = pclk_edge_time;
        break;
      end
      if (apb_hold_through_reset) begin
        @(negedge pclk);
      end else begin
        @(negedge pclk or negedge presetn);
        if (apb_reset_count != apb_resets) begin
          return;
        end
      end
    end
    if (!completed) begin
      fail($sformatf("APB %s at 0x%03h got no pready", direction, address));
    end

    // the transfer ends at the next rising edge
    @(negedge pclk);
    apb_last_pclk_cycles = pclk_cycle - start_cycle;
    if (!held && apb_reset_count == apb_resets && apb_last_pclk_cycles > apb_limit_pclk) begin
      fail($sformatf("APB %s at 0x%03h took %0d pclk cycles", direction, address, apb_last_pclk_cycles));
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = $urandom;
    paddr = $urandom;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic completed;
    apb_lock();
    apb_transfer(write, address, data, read_data, error, completed);
    apb_unlock();
    if (!completed) begin
      fail($sformatf("APB access at 0x%03h cut short", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write 0x%08h to 0x%03h ended with pslverr", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic reg_expect(input string name, input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, data, expected, mask));
    end
  endtask

  //--------------------------------------------------------------------------
  // Message port driver
  //--------------------------------------------------------------------------

  // The driver sits in the rst_n domain: a core reset during a message drops
  // it. Words are driven at falling edges of clk.
  longint messages_after_reset = 0;
  bit     message_loader_run = 1'b0;
  bit     message_loader_idle = 1'b1;
  int     message_gap_limit = 3;
  bit     message_long_gaps = 1'b1;

  task automatic message_word(input logic [31:0] data, input logic last, input longint resets,
                              output bit taken);
    taken = 1'b0;
    at_clk_negedge();
    if (core_reset_count != resets) begin
      return;
    end
    msg_valid = 1'b1;
    msg_data = data;
    msg_last = last;
    for (int waits = 0; waits < 4000; waits++) begin
      taken = msg_ready === 1'b1;
      @(negedge clk);
      if (core_reset_count != resets) begin
        taken = 1'b0;
        break;
      end
      if (taken) begin
        break;
      end
    end
    if (!taken && core_reset_count == resets) begin
      fail("message word not taken in 4000 cycles");
    end
    msg_valid = 1'b0;
    msg_data = $urandom;
    msg_last = $urandom;
  endtask

  task automatic message_gap();
    int gap;
    gap = message_gap_limit > 0 ? $urandom_range(message_gap_limit) : 0;
    if (message_long_gaps && message_gap_limit > 0 && $urandom_range(15) == 0) begin
      gap += $urandom_range(40);
    end
    repeat (gap) begin
      @(negedge clk);
    end
  endtask

  // Sends word_count words with msg_last on word last_word (counting from 1).
  // complete is 0 when a core reset cut the message short.
  task automatic message_send(input logic [31:0] words [8], input int word_count, input int last_word,
                              output bit complete);
    longint resets;
    bit taken;
    resets = core_reset_count;
    complete = 1'b0;
    for (int i = 0; i < word_count; i++) begin
      message_word(i < 8 ? words[i] : $urandom, i + 1 == last_word, resets, taken);
      if (!taken) begin
        return;
      end
      if (i + 1 < word_count) begin
        message_gap();
      end
    end
    complete = 1'b1;
  endtask

  function automatic void random_message(output logic [31:0] words [8]);
    for (int i = 0; i < 8; i++) begin
      words[i] = $urandom;
    end
    words[7][31:26] = 6'd0;
  endfunction

  task automatic message_loader();
    logic [31:0] words [8];
    bit complete;
    message_loader_idle = 1'b0;
    while (message_loader_run) begin
      random_message(words);
      message_send(words, 8, 8, complete);
      if (complete) begin
        messages_after_reset++;
        message_gap();
      end
    end
    message_loader_idle = 1'b1;
  endtask

  always @(negedge rst_n) begin
    messages_after_reset = 0;
  end

  task automatic stop_message_loader();
    message_loader_run = 1'b0;
    while (!message_loader_idle) begin
      @(negedge clk);
    end
  endtask

  //--------------------------------------------------------------------------
  // Handoff strobe driver
  //--------------------------------------------------------------------------

  longint strobe_edge = 0;

  // One-cycle strobe. strobe_edge is the rising edge that samples it.
  task automatic pulse_strobe();
    at_clk_negedge();
    handoff_strobe = 1'b1;
    strobe_edge = cycle + 1;
    @(negedge clk);
    handoff_strobe = 1'b0;
  endtask

  // Strobe and wait for the word. latency is -1 when none came in 12 cycles.
  task automatic strobe_for_word(output int latency, output logic [47:0] word);
    longint count_before;
    count_before = valid_count;
    latency = -1;
    word = 48'd0;
    pulse_strobe();
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      if (handoff_valid === 1'b1 && latency < 0) begin
        latency = int'(cycle - strobe_edge);
        word = handoff_state;
      end
    end
    if (valid_count != count_before + (latency >= 0 ? 1 : 0)) begin
      fail($sformatf("%0d handoff_valid pulses after one strobe", valid_count - count_before));
    end
  endtask

  // A strobe that must be refused: no word, and handoff_refused is set.
  task automatic strobe_expect_refused(input string moment);
    longint count_before;
    logic [31:0] status;
    count_before = valid_count;
    reg_write(STATUS, 32'h1 << HANDOFF_REFUSED);
    pulse_strobe();
    wait_clk(12);
    if (valid_count != count_before) begin
      fail($sformatf("strobe %s gave a handoff word", moment));
    end
    reg_read(STATUS, status);
    if (!status[HANDOFF_REFUSED]) begin
      fail($sformatf("strobe %s did not set handoff_refused", moment));
    end
  endtask

  //--------------------------------------------------------------------------
  // Register map
  //--------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    string       name;
    logic [31:0] reset_value;
    logic [31:0] reset_mask;
    logic [31:0] write_mask;
    logic [31:0] command_mask;
    logic [31:0] stable_mask;
  } register_entry;

  register_entry register_map[$];

  function automatic void add_register(input logic [11:0] address, input string name,
                                       input logic [31:0] reset_value, input logic [31:0] reset_mask,
                                       input logic [31:0] write_mask, input logic [31:0] command_mask,
                                       input logic [31:0] stable_mask);
    register_entry entry;
    entry.address = address;
    entry.name = name;
    entry.reset_value = reset_value;
    entry.reset_mask = reset_mask;
    entry.write_mask = write_mask;
    entry.command_mask = command_mask;
    entry.stable_mask = stable_mask;
    register_map.push_back(entry);
  endfunction

  // CODE_STATE and CARRIER_PHASE run with the NCOs and CARRIER_FREQ follows
  // SEARCH_FREQ, so they are left out of the stability masks. Bank words have
  // no reset, so BIN_ENERGY has no reset value.
  function automatic void build_register_map();
    add_register(INFO, "INFO", INFO_VALUE, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF);
    add_register(CONTROL, "CONTROL", 32'h0, 32'hFFFF_FFFF, 32'h1, 32'h0, 32'hFFFF_FFFF);
    add_register(STATUS, "STATUS", 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF);
    add_register(ALIGN_CONFIG, "ALIGN_CONFIG", 32'h0, 32'hFFFF_FFFF, 32'hF33F_1FFF, 32'h0, 32'hFFFF_FFFF);
    add_register(LOOP_CONFIG, "LOOP_CONFIG", 32'h0, 32'hFFFF_FFFF, 32'h000F_FFFF, 32'h0, 32'hFFFF_FFFF);
    add_register(LOCK_CONFIG, "LOCK_CONFIG", 32'h0, 32'hFFFF_FFFF, 32'h0000_03FF, 32'h0, 32'hFFFF_FFFF);
    add_register(MSG_STATUS, "MSG_STATUS", 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF);
    add_register(HANDOFF_LOW, "HANDOFF_LOW", 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF);
    add_register(HANDOFF_HIGH, "HANDOFF_HIGH", 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      string prefix;
      prefix = channel == DOWN ? "down " : "load ";
      add_register(channel_register(channel, CHANNEL_STATUS), {prefix, "STATUS"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0, 32'h0, 32'hFFFF_FFFF);
      add_register(channel_register(channel, SEARCH_CONTROL), {prefix, "SEARCH_CONTROL"}, 32'h0, 32'hFFFF_FFFF,
                   32'h00FF_FFF0, 32'h1, 32'hFFFF_FFFF);
      add_register(channel_register(channel, SEARCH_FREQ), {prefix, "SEARCH_FREQ"}, 32'h0, 32'hFFFF_FFFF,
                   32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF);
      add_register(channel_register(channel, PRN_G2), {prefix, "PRN_G2"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0000_03FF, 32'h0, 32'hFFFF_FFFF);
      add_register(channel_register(channel, PEAK), {prefix, "PEAK"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0, 32'h0, 32'hFFFF_FFFF);
      add_register(channel_register(channel, PEAK_ENERGY), {prefix, "PEAK_ENERGY"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0, 32'h0, 32'hFFFF_FFFF);
      add_register(channel_register(channel, BIN_SELECT), {prefix, "BIN_SELECT"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0000_03FF, 32'h0, 32'hFFFF_FFFF);
      add_register(channel_register(channel, BIN_ENERGY), {prefix, "BIN_ENERGY"}, 32'h0, 32'h0,
                   32'h0, 32'h0, 32'h0);
      add_register(channel_register(channel, TRACK_CONTROL), {prefix, "TRACK_CONTROL"}, 32'h0, 32'hFFFF_FFFF,
                   32'h03FF_0000, 32'h3, 32'hFFFF_FFFF);
      add_register(channel_register(channel, CARRIER_FREQ), {prefix, "CARRIER_FREQ"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0, 32'h0, 32'h0);
      add_register(channel_register(channel, CODE_STATE), {prefix, "CODE_STATE"}, 32'h0, 32'h0,
                   32'h0, 32'h0, 32'h0);
      add_register(channel_register(channel, CARRIER_PHASE), {prefix, "CARRIER_PHASE"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0, 32'h0, 32'h0);
      add_register(channel_register(channel, ALIGN_STATE), {prefix, "ALIGN_STATE"}, 32'h0, 32'hFFFF_FFFF,
                   32'h0, 32'h0, 32'hFFFF_FFFF);
    end
  endfunction

  logic [31:0] snapshot [$];

  task automatic take_snapshot();
    logic [31:0] data;
    snapshot.delete();
    foreach (register_map[i]) begin
      reg_read(register_map[i].address, data);
      snapshot.push_back(data);
    end
  endtask

  task automatic compare_snapshot(input string after);
    logic [31:0] data;
    foreach (register_map[i]) begin
      reg_read(register_map[i].address, data);
      if (((data ^ snapshot[i]) & register_map[i].stable_mask) != 32'd0) begin
        fail($sformatf("%s changed from 0x%08h to 0x%08h after %s", register_map[i].name, snapshot[i], data, after));
      end
    end
  endtask

  task automatic check_reset_values(input string when);
    logic [31:0] data;
    foreach (register_map[i]) begin
      if (register_map[i].reset_mask != 32'd0) begin
        reg_read(register_map[i].address, data);
        if (((data ^ register_map[i].reset_value) & register_map[i].reset_mask) != 32'd0) begin
          fail($sformatf("%s reads 0x%08h %s, reset value 0x%08h", register_map[i].name, data, when,
                         register_map[i].reset_value));
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Search and tracking tasks
  //--------------------------------------------------------------------------

  function automatic logic [31:0] search_control(input int sweeps, input int first_group, input int group_count,
                                                 input bit start);
    return {8'd0, 8'(group_count), 8'(first_group), 4'(sweeps), 3'd0, start};
  endfunction

  // SEARCH_CONTROL of the last start on each channel
  logic [31:0] search_setting [2] = '{32'd0, 32'd0};

  task automatic start_search(input int channel, input int sweeps, input int first_group, input int group_count);
    search_setting[channel] = search_control(sweeps, first_group, group_count, 1'b1);
    reg_write(channel_register(channel, SEARCH_CONTROL), search_setting[channel]);
  endtask

  // STATUS reads of a running search: search_done and search_busy are never
  // set together, and the first read without search_busy must show
  // search_done, with the group and sweep fields back at 0. Once the last
  // group of the last sweep is under way the caller reads back to back, so
  // the fall of search_busy and the rise of search_done meet in one read.
  typedef struct {
    int  last_group;
    int  last_sweep;
    bit  seen_busy;
    bit  closing;
    bit  ended;
  } search_watch;

  function automatic search_watch watch_search(input int channel);
    search_watch watch;
    int groups;
    groups = int'(search_setting[channel][23:16]);
    groups = groups == 0 || groups > GROUPS ? GROUPS : groups;
    watch.last_group = int'(search_setting[channel][15:8]) + groups - 1;
    watch.last_sweep = search_setting[channel][7:4] == 4'd0 ? 0 : int'(search_setting[channel][7:4]) - 1;
    watch.seen_busy = 1'b0;
    watch.closing = 1'b0;
    watch.ended = 1'b0;
    return watch;
  endfunction

  function automatic void judge_search_status(input int channel, input logic [31:0] status, inout search_watch watch);
    string name;
    name = channel_name(channel);
    if (status[SEARCH_BUSY] && status[SEARCH_DONE]) begin
      fail($sformatf("%s STATUS 0x%08h has search_busy and search_done together", name, status));
    end
    if (status[SEARCH_BUSY]) begin
      watch.seen_busy = 1'b1;
      if (int'(status[13:8]) == (watch.last_group & 6'h3F) && int'(status[19:16]) == watch.last_sweep) begin
        watch.closing = 1'b1;
      end
    end else if (!watch.ended) begin
      watch.ended = 1'b1;
      if (!status[SEARCH_DONE]) begin
        fail($sformatf("%s search_busy fell without search_done (STATUS 0x%08h)", name, status));
      end
      if (status[19:8] != 12'd0) begin
        fail($sformatf("%s STATUS 0x%08h shows a group or sweep after the search", name, status));
      end
      if (watch.seen_busy && !watch.closing) begin
        fail($sformatf("%s search ended before its last group %0d of sweep %0d", name, watch.last_group,
                       watch.last_sweep));
      end
    end
  endfunction

  task automatic wait_search_done(input int channel, input longint limit_cycles);
    logic [31:0] status;
    longint start;
    search_watch watch;

    watch = watch_search(channel);
    start = cycle;
    forever begin
      reg_read(channel_register(channel, CHANNEL_STATUS), status);
      judge_search_status(channel, status, watch);
      if (watch.ended) begin
        break;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s search not done after %0d cycles (STATUS 0x%08h)", channel_name(channel), limit_cycles,
                       status));
        break;
      end
      if (!watch.closing) begin
        wait_clk(200);
      end
    end
  endtask

  // core cycles from the request seen to the acknowledge
  localparam int PLAIN_READ_CYCLES = 1;
  localparam int BIN_READ_CYCLES = 7;
  localparam int DUMP_CYCLES = 38;
  localparam int BIN_READ_LIMIT_PCLK = 34;

  int bridge_pclk_least = 1000;
  int bridge_pclk_most = 0;

  // Each timed read starts on an idle bridge, and a thread follows the
  // clocks through the handshake. The request rises at the second pclk edge
  // of the access and the core half sees it two clk edges later. A register
  // that answers in n core cycles raises the acknowledge n clk edges after
  // that, and the APB half raises pready at the third pclk edge after the
  // acknowledge. pready must rise at an edge that some n from least to most
  // gives.
  task automatic timed_read(input string name, input logic [11:0] address, input int least, input int most,
                            output logic [31:0] data);
    realtime request_time;
    realtime acknowledge_times [$];
    realtime earliest;
    realtime latest;

    repeat (8) @(negedge pclk);
    acknowledge_times.delete();
    fork
      reg_read(address, data);
      begin
        wait (psel === 1'b1);
        repeat (2) @(posedge pclk);
        request_time = $realtime;
        repeat (2) @(posedge clk);
        repeat (most) begin
          @(posedge clk);
          acknowledge_times.push_back($realtime);
        end
      end
    join
    earliest = ready_edge(request_time, acknowledge_times[least - 1]);
    latest = ready_edge(request_time, acknowledge_times[most - 1]);
    if (apb_ready_time < earliest - 0.001 || apb_ready_time > latest + 0.001) begin
      if (least == most) begin
        fail($sformatf("%s: pready at %0.3f ns, expected %0.3f ns from %0d core cycles", name, apb_ready_time,
                       earliest, least));
      end else begin
        fail($sformatf("%s: pready at %0.3f ns, expected %0.3f to %0.3f ns from %0d to %0d core cycles", name,
                       apb_ready_time, earliest, latest, least, most));
      end
    end
    if (least == BIN_READ_CYCLES) begin
      bridge_pclk_least = apb_last_pclk_cycles < bridge_pclk_least ? int'(apb_last_pclk_cycles) : bridge_pclk_least;
      bridge_pclk_most = apb_last_pclk_cycles > bridge_pclk_most ? int'(apb_last_pclk_cycles) : bridge_pclk_most;
    end
  endtask

  // Third pclk edge after the acknowledge, counted on the request edge's grid.
  function automatic realtime ready_edge(input realtime request_time, input realtime acknowledge_time);
    return request_time + PCLK_PERIOD_NS * ($floor((acknowledge_time - request_time) / PCLK_PERIOD_NS) + 3);
  endfunction

  task automatic read_bin(input int channel, input int bin, output logic [31:0] energy);
    reg_write(channel_register(channel, BIN_SELECT), 32'(bin));
    reg_read(channel_register(channel, BIN_ENERGY), energy);
  endtask

  // PEAK and PEAK_ENERGY must name the largest bank word of the window, the
  // lower bin on a tie.
  task automatic check_peak_against_bins(input int channel, input int first_group, input int group_count);
    logic [31:0] peak;
    logic [31:0] peak_energy;
    logic [31:0] energy;
    logic [31:0] best_energy;
    int best_bin;
    int bin;
    best_energy = 32'd0;
    best_bin = -1;
    reg_read(channel_register(channel, PEAK), peak);
    reg_read(channel_register(channel, PEAK_ENERGY), peak_energy);
    for (int group = 0; group < group_count; group++) begin
      for (int k = 0; k < CORRELATORS; k++) begin
        // groups past the last one write nothing
        bin = (first_group + group) * CORRELATORS + k;
        if (bin <= 1022) begin
          read_bin(channel, bin, energy);
          if (best_bin < 0 || energy > best_energy || (energy == best_energy && bin < best_bin)) begin
            best_energy = energy;
            best_bin = bin;
          end
        end
      end
    end
    check_equal($sformatf("%s PEAK", channel_name(channel)), 64'(peak[9:0]), 64'(best_bin));
    check_equal($sformatf("%s PEAK_ENERGY", channel_name(channel)), 64'(peak_energy), 64'(best_energy));
  endtask

  //--------------------------------------------------------------------------
  // Background APB traffic
  //--------------------------------------------------------------------------

  // Reads INFO and writes and reads back LOOP_CONFIG while resets come and go.
  // The expected LOOP_CONFIG is one value, or two while a transfer that a reset
  // cut short may or may not have landed.
  bit          apb_traffic_run = 1'b0;
  bit          apb_traffic_idle = 1'b1;
  logic [31:0] loop_shadow = 32'd0;
  logic [31:0] loop_shadow_other = 32'd0;
  bit          loop_shadow_open = 1'b0;
  longint      apb_traffic_accesses = 0;

  always @(negedge rst_n) begin
    loop_shadow = 32'd0;
    loop_shadow_open = 1'b0;
  end

  // True when the core has been in reset long enough for the APB half to
  // know, which takes its two-flop synchronizer and a margin.
  function automatic bit core_reset_known(input real since);
    return !rst_n && ($realtime - since) > 4 * PCLK_PERIOD_NS;
  endfunction

  real core_reset_time = 0.0;

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
  end

  task automatic traffic_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error, output logic completed,
                                output bit clean, output bit in_reset, output bit core_reset_during);
    longint core_resets;
    longint apb_resets;
    core_resets = core_reset_count;
    apb_resets = apb_reset_count;
    clean = rst_n && presetn && core_quiet_cycles > 16;
    in_reset = core_reset_known(core_reset_time);
    apb_lock();
    apb_transfer(write, address, data, read_data, error, completed);
    apb_unlock();
    clean = clean && core_resets == core_reset_count && apb_resets == apb_reset_count;
    in_reset = in_reset && core_resets == core_reset_count && !rst_n;
    core_reset_during = core_resets != core_reset_count;
    apb_traffic_accesses++;
  endtask

  task automatic judge_response(input string what, input logic error, input logic completed,
                                input logic [31:0] read_data, input bit clean, input bit in_reset);
    if (!completed) begin
      return;
    end
    if (clean && error) begin
      fail($sformatf("%s ended with pslverr with both resets long released", what));
    end
    if (in_reset && !error) begin
      fail($sformatf("%s ended without pslverr while the core was in reset", what));
    end
    if (error && read_data !== 32'd0) begin
      fail($sformatf("%s ended with pslverr and prdata 0x%08h", what, read_data));
    end
  endtask

  task automatic apb_traffic();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] earlier;
    logic error;
    logic completed;
    bit clean;
    bit in_reset;
    bit reset_during;
    int step;
    apb_traffic_idle = 1'b0;
    step = 0;
    while (apb_traffic_run) begin
      case (step)
        0: begin
          traffic_access(1'b0, INFO, 32'd0, data, error, completed, clean, in_reset, reset_during);
          judge_response("INFO read", error, completed, data, clean, in_reset);
          if (completed && !error && data !== INFO_VALUE) begin
            fail($sformatf("INFO read 0x%08h without pslverr", data));
          end
        end
        1: begin
          value = $urandom & 32'h000F_FFFF;
          traffic_access(1'b1, LOOP_CONFIG, value, data, error, completed, clean, in_reset, reset_during);
          judge_response("LOOP_CONFIG write", error, completed, data, clean, in_reset);
          if (!reset_during) begin
            if (!completed) begin
              loop_shadow_other = value;
              loop_shadow_open = 1'b1;
            end else if (!error) begin
              loop_shadow = value;
              loop_shadow_open = 1'b0;
            end
          end
        end
        default: begin
          earlier = loop_shadow;
          traffic_access(1'b0, LOOP_CONFIG, 32'd0, data, error, completed, clean, in_reset, reset_during);
          judge_response("LOOP_CONFIG read", error, completed, data, clean, in_reset);
          if (completed && !error) begin
            if (data === loop_shadow || data === earlier || (loop_shadow_open && data === loop_shadow_other)) begin
              if (!reset_during) begin
                loop_shadow = data;
                loop_shadow_open = 1'b0;
              end
            end else begin
              fail($sformatf("LOOP_CONFIG read 0x%08h, expected 0x%08h%s", data, loop_shadow,
                             loop_shadow_open ? $sformatf(" or 0x%08h", loop_shadow_other) : ""));
            end
          end
        end
      endcase
      step = (step + 1) % 3;
    end
    apb_traffic_idle = 1'b1;
  endtask

  task automatic stop_apb_traffic();
    apb_traffic_run = 1'b0;
    while (!apb_traffic_idle) begin
      @(negedge pclk);
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // registers: map, reset values, W1C, unlisted addresses, core reset
  localparam logic [9:0] SEARCH_G2 = 10'h28E;
  localparam int DOWN_CODE_PHASE = 180;
  // The load channel's window runs from the last group past the end of the
  // sweep, so its signal sits in the last group's few written bins.
  localparam int LOAD_CODE_PHASE = 1021;

  task automatic expect_peak_near(input int channel, input int code_phase);
    logic [31:0] peak;
    reg_read(channel_register(channel, PEAK), peak);
    if (int'(peak[9:0]) < code_phase - 1 || int'(peak[9:0]) > code_phase + 1) begin
      fail($sformatf("%s PEAK at bin %0d for a signal at code phase %0d", channel_name(channel), peak[9:0],
                     code_phase));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] patterns [5];
    logic error;
    logic [11:0] unlisted [$];
    bit previous_set;
    bit seen_set;
    bit seen_clear;

    cycle_limit = 900_000;

    // A strong signal at a known code phase on each channel lets the searches
    // below be judged without the model. The load phase lies in group 0, which
    // its window reaches only by wrapping past the last group.
    source.configure_channel(DOWN, SEARCH_G2, DOWN_CODE_PHASE, 0, 32'h0CCC_CCCD, 32'd0, 32'd0, 20, 30, 32'h2F1D);
    source.configure_channel(LOAD, SEARCH_G2, LOAD_CODE_PHASE, 0, 32'h0CCC_CCCD, 32'd0, 32'd0, 20, 30, 32'h51C4);
    source_run = 1'b1;

    // reset values
    check_reset_values("after reset");

    // read back every writable field
    foreach (register_map[i]) begin
      if (register_map[i].write_mask != 32'd0) begin
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h0000_0000;
        patterns[2] = 32'hA5A5_A5A5;
        patterns[3] = 32'h5A5A_5A5A;
        patterns[4] = $urandom;
        foreach (patterns[p]) begin
          value = patterns[p] & ~register_map[i].command_mask;
          reg_write(register_map[i].address, value);
          reg_expect(register_map[i].name, register_map[i].address, value & register_map[i].write_mask,
                     32'hFFFF_FFFF);
        end
      end
    end

    // a distinct value in every writable register shows any aliasing
    foreach (register_map[i]) begin
      if (register_map[i].write_mask != 32'd0) begin
        value = {register_map[i].address, register_map[i].address, 8'h3C} & ~register_map[i].command_mask;
        reg_write(register_map[i].address, value);
      end
    end
    foreach (register_map[i]) begin
      if (register_map[i].write_mask != 32'd0) begin
        value = {register_map[i].address, register_map[i].address, 8'h3C} & ~register_map[i].command_mask;
        reg_expect(register_map[i].name, register_map[i].address, value & register_map[i].write_mask,
                   32'hFFFF_FFFF);
      end
    end

    // the frequency word in use follows SEARCH_FREQ while idle
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      reg_read(channel_register(channel, SEARCH_FREQ), value);
      reg_expect($sformatf("%s CARRIER_FREQ", channel_name(channel)), channel_register(channel, CARRIER_FREQ),
                 value, 32'hFFFF_FFFF);
    end

    // read-only registers ignore writes
    take_snapshot();
    foreach (register_map[i]) begin
      if (register_map[i].write_mask == 32'd0 && register_map[i].address != STATUS) begin
        reg_write(register_map[i].address, 32'hFFFF_FFFF);
      end
    end
    compare_snapshot("writes to read-only registers");

    // unlisted addresses
    unlisted = '{12'h024, 12'h028, 12'h0FC, 12'h134, 12'h1FC, 12'h234, 12'h300, 12'h400, 12'h800, 12'hFFC};
    take_snapshot();
    foreach (unlisted[i]) begin
      apb_access(1'b0, unlisted[i], 32'd0, data, error);
      if (error !== 1'b1 || data !== 32'd0) begin
        fail($sformatf("read of unlisted 0x%03h gave pslverr %b, prdata 0x%08h", unlisted[i], error, data));
      end
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1) begin
        fail($sformatf("write to unlisted 0x%03h ended without pslverr", unlisted[i]));
      end
    end
    compare_snapshot("accesses to unlisted addresses");

    // BIN_ENERGY reads take exactly 6 more core cycles than other reads
    // while no dump runs. The pclk phase walks across the clk cycle from one
    // access to the next.
    for (int i = 0; i < 24; i++) begin
      timed_read("INFO read", INFO, PLAIN_READ_CYCLES, PLAIN_READ_CYCLES, data);
      check_equal("INFO", 64'(data), 64'(INFO_VALUE));
      reg_write(channel_register(i % 2, BIN_SELECT), 32'($urandom_range(1023)));
      timed_read($sformatf("%s BIN_ENERGY read with no search", channel_name(i % 2)),
                 channel_register(i % 2, BIN_ENERGY), BIN_READ_CYCLES, BIN_READ_CYCLES, data);
    end
    $display("BIN_ENERGY reads with no search took %0d to %0d pclk cycles", bridge_pclk_least, bridge_pclk_most);

    // start and stop bits read as 0
    reg_write(channel_register(DOWN, SEARCH_FREQ), 32'h0);
    reg_write(channel_register(LOAD, SEARCH_FREQ), 32'h0);
    reg_write(channel_register(DOWN, PRN_G2), 32'(SEARCH_G2));
    reg_write(channel_register(LOAD, PRN_G2), 32'(SEARCH_G2));
    start_search(DOWN, 1, 5, 1);
    reg_expect("down SEARCH_CONTROL after start", channel_register(DOWN, SEARCH_CONTROL),
               search_control(1, 5, 1, 1'b0), 32'hFFFF_FFFF);
    reg_expect("down STATUS after start", channel_register(DOWN, CHANNEL_STATUS), 32'h1 << SEARCH_BUSY,
               (32'h1 << SEARCH_BUSY) | (32'h1 << SEARCH_DONE));
    start_search(LOAD, 1, GROUPS - 1, 2);

    // BIN_ENERGY reads wait for a free bank cycle while the search runs,
    // some of them across the dump that follows an epoch
    apb_limit_pclk = BIN_READ_LIMIT_PCLK;
    for (int i = 0; i < 8; i++) begin
      reg_write(channel_register(LOAD, BIN_SELECT), 32'($urandom_range(1022)));
      timed_read("load BIN_ENERGY read during a search", channel_register(LOAD, BIN_ENERGY), BIN_READ_CYCLES,
                 BIN_READ_CYCLES + DUMP_CYCLES, data);
      wait_clk(2000);
    end

    // Reads back to back until the group in progress moves on, so that one
    // of them meets the dump at the epoch
    reg_read(channel_register(LOAD, CHANNEL_STATUS), status);
    bridge_pclk_most = 0;
    for (int i = 0; i < 2500; i++) begin
      timed_read("load BIN_ENERGY read across an epoch", channel_register(LOAD, BIN_ENERGY), BIN_READ_CYCLES,
                 BIN_READ_CYCLES + DUMP_CYCLES, data);
      reg_read(channel_register(LOAD, CHANNEL_STATUS), data);
      if (data[13:8] != status[13:8] || !data[SEARCH_BUSY]) begin
        break;
      end
    end
    $display("BIN_ENERGY reads across an epoch took up to %0d pclk cycles", bridge_pclk_most);
    apb_limit_pclk = 16;

    wait_search_done(DOWN, 3 * PERIOD_CYCLES);
    reg_expect("down STATUS when done", channel_register(DOWN, CHANNEL_STATUS),
               32'h1 << SEARCH_DONE, 32'h000F_3F3F);
    check_peak_against_bins(DOWN, 5, 1);
    expect_peak_near(DOWN, DOWN_CODE_PHASE);
    wait_search_done(LOAD, 4 * PERIOD_CYCLES);
    check_peak_against_bins(LOAD, GROUPS - 1, 2);
    expect_peak_near(LOAD, LOAD_CODE_PHASE);

    // a tracking start stops a search, which ends without search_done
    start_search(DOWN, 1, 0, 0);
    reg_expect("down STATUS after a search start", channel_register(DOWN, CHANNEL_STATUS), 32'h1 << SEARCH_BUSY,
               (32'h1 << SEARCH_BUSY) | (32'h1 << SEARCH_DONE));
    reg_write(channel_register(DOWN, TRACK_CONTROL), {6'd0, 10'd100, 14'd0, 2'b01});
    reg_expect("down TRACK_CONTROL after start", channel_register(DOWN, TRACK_CONTROL), {6'd0, 10'd100, 16'd0},
               32'hFFFF_FFFF);
    wait_clk(20);
    reg_expect("down STATUS tracking", channel_register(DOWN, CHANNEL_STATUS), 32'h1 << TRACKING,
               (32'h1 << TRACKING) | (32'h1 << SEARCH_BUSY) | (32'h1 << SEARCH_DONE));
    reg_write(channel_register(DOWN, TRACK_CONTROL), {6'd0, 10'd100, 14'd0, 2'b10});
    wait_clk(20);
    reg_expect("down STATUS after stop", channel_register(DOWN, CHANNEL_STATUS), 32'h0,
               (32'h1 << TRACKING) | (32'h1 << LOCKED) | (32'h1 << ALIGNED));

    // W1C bits
    pulse_strobe();
    send_bad_message(5);
    wait_clk(10);
    reg_expect("STATUS with two bits set", STATUS, (32'h1 << HANDOFF_REFUSED) | (32'h1 << MESSAGE_ERROR),
               32'hFFFF_FFFF);
    reg_write(STATUS, 32'h0);
    reg_expect("STATUS after writing 0", STATUS, (32'h1 << HANDOFF_REFUSED) | (32'h1 << MESSAGE_ERROR),
               32'hFFFF_FFFF);
    reg_write(STATUS, 32'h1 << MESSAGE_ERROR);
    reg_expect("STATUS after clearing message_error", STATUS, 32'h1 << HANDOFF_REFUSED, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'h1 << HANDOFF_REFUSED);
    reg_expect("STATUS after clearing handoff_refused", STATUS, 32'h0, 32'hFFFF_FFFF);

    // A refused strobe is moved across the clearing write. The bit must read
    // 0 only for strobes taken before the write, and 1 from some offset on.
    previous_set = 1'b0;
    seen_set = 1'b0;
    seen_clear = 1'b0;
    for (int offset = 0; offset < 24; offset++) begin
      pulse_strobe();
      fork
        reg_write(STATUS, 32'h1 << HANDOFF_REFUSED);
        begin
          wait (psel === 1'b1);
          wait_clk(offset);
          pulse_strobe();
        end
      join
      wait_clk(8);
      reg_read(STATUS, status);
      if (previous_set && !status[HANDOFF_REFUSED]) begin
        fail($sformatf("handoff_refused lost for a strobe %0d cycles into its clearing write", offset));
      end
      previous_set = status[HANDOFF_REFUSED];
      seen_set |= status[HANDOFF_REFUSED];
      seen_clear |= !status[HANDOFF_REFUSED];
    end
    if (!seen_set || !seen_clear) begin
      fail("handoff_refused did not go from cleared to set as the strobe moved across its clearing write");
    end

    // APB while the core is in reset
    reg_write(CONTROL, 32'h1);
    reg_write(LOCK_CONFIG, 32'h155);
    @(negedge clk);
    rst_n = 1'b0;
    #(5 * PCLK_PERIOD_NS);
    apb_access(1'b0, INFO, 32'd0, data, error);
    if (error !== 1'b1 || data !== 32'd0) begin
      fail($sformatf("INFO read in core reset gave pslverr %b, prdata 0x%08h", error, data));
    end
    apb_access(1'b1, CONTROL, 32'h0, data, error);
    if (error !== 1'b1) begin
      fail("CONTROL write in core reset ended without pslverr");
    end
    apb_access(1'b1, channel_register(LOAD, SEARCH_FREQ), 32'h1234_5678, data, error);
    if (error !== 1'b1) begin
      fail("SEARCH_FREQ write in core reset ended without pslverr");
    end
    apb_access(1'b0, LOCK_CONFIG, 32'd0, data, error);
    if (error !== 1'b1 || data !== 32'd0) begin
      fail($sformatf("LOCK_CONFIG read in core reset gave pslverr %b, prdata 0x%08h", error, data));
    end
    release_core();
    wait_core_ready();
    check_reset_values("after a core reset");
  endtask

  task automatic send_bad_message(input int last_word);
    logic [31:0] words [8];
    bit complete;
    random_message(words);
    message_send(words, last_word, last_word, complete);
    if (!complete) begin
      fail("short message not taken");
    end
  endtask

  // messages: ring of 64 slots, MSG_STATUS, wrong message lengths
  bit slot_valid [64];
  int next_slot;

  function automatic int valid_slots();
    int count;
    count = 0;
    foreach (slot_valid[i]) begin
      count += slot_valid[i] ? 1 : 0;
    end
    return count;
  endfunction

  task automatic expect_msg_status(input string when, input int words);
    logic [31:0] data;
    reg_read(MSG_STATUS, data);
    check_equal($sformatf("MSG_STATUS valid slots %s", when), 64'(data[6:0]), 64'(valid_slots()));
    check_equal($sformatf("MSG_STATUS next slot %s", when), 64'(data[13:8]), 64'(next_slot));
    check_equal($sformatf("MSG_STATUS words %s", when), 64'(data[18:16]), 64'(words));
  endtask

  // Sends one message word by word. A message whose msg_last is not on the
  // eighth word leaves its slot invalid and sets message_error.
  task automatic load_message(input int word_count, input int last_word, input bit check_words);
    logic [31:0] words [8];
    bit taken;
    longint resets;
    int slot;
    resets = core_reset_count;
    slot = next_slot;
    random_message(words);
    for (int i = 0; i < word_count; i++) begin
      message_word(i < 8 ? words[i] : $urandom, i + 1 == last_word, resets, taken);
      if (!taken) begin
        fail("message word not taken");
        return;
      end
      if (i == 0) begin
        slot_valid[slot] = 1'b0;
      end
      if (check_words && i + 1 < word_count && i < 7) begin
        expect_msg_status($sformatf("after word %0d", i + 1), i + 1);
      end else if (i + 1 < word_count) begin
        message_gap();
      end
    end
    // The slot pointer moves on only with a complete message, so a dropped
    // message leaves its slot to the next one.
    if (word_count == 8 && last_word == 8) begin
      slot_valid[slot] = 1'b1;
      next_slot = (slot + 1) % 64;
    end
    wait_clk(4);
  endtask

  task automatic run_messages();
    cycle_limit = 400_000;
    source_run = 1'b1;
    foreach (slot_valid[i]) begin
      slot_valid[i] = 1'b0;
    end
    next_slot = 0;
    expect_msg_status("after reset", 0);

    // fill the ring and go round it, oldest slot replaced first
    message_gap_limit = 4;
    for (int m = 0; m < 70; m++) begin
      load_message(8, 8, m % 9 == 0 || m >= 64);
      expect_msg_status($sformatf("after message %0d", m), 0);
    end

    // msg_last early, late and on the first word
    reg_expect("STATUS before bad messages", STATUS, 32'h0, 32'h1 << MESSAGE_ERROR);
    load_message(5, 5, 1'b1);
    expect_msg_status("after a five-word message", 0);
    reg_expect("STATUS after a five-word message", STATUS, 32'h1 << MESSAGE_ERROR, 32'h1 << MESSAGE_ERROR);
    reg_write(STATUS, 32'h1 << MESSAGE_ERROR);
    reg_expect("STATUS after clearing message_error", STATUS, 32'h0, 32'h1 << MESSAGE_ERROR);
    load_message(11, 11, 1'b0);
    expect_msg_status("after an eleven-word message", 0);
    reg_expect("STATUS after an eleven-word message", STATUS, 32'h1 << MESSAGE_ERROR, 32'h1 << MESSAGE_ERROR);
    reg_write(STATUS, 32'h1 << MESSAGE_ERROR);
    load_message(1, 1, 1'b0);
    expect_msg_status("after a one-word message", 0);
    reg_expect("STATUS after a one-word message", STATUS, 32'h1 << MESSAGE_ERROR, 32'h1 << MESSAGE_ERROR);
    reg_write(STATUS, 32'h1 << MESSAGE_ERROR);

    // back to normal, with long gaps
    message_gap_limit = 30;
    for (int m = 0; m < 4; m++) begin
      load_message(8, 8, 1'b0);
      expect_msg_status($sformatf("after good message %0d", m), 0);
    end
    reg_expect("STATUS after good messages", STATUS, 32'h0, 32'h1 << MESSAGE_ERROR);

    // back to back, no gaps
    message_gap_limit = 0;
    for (int m = 0; m < 66; m++) begin
      load_message(8, 8, 1'b0);
    end
    expect_msg_status("after 66 messages back to back", 0);
    message_gap_limit = 3;
  endtask

  // Strobe held from the release of rst_n into the first cycle after it.
  task automatic strobe_at_release();
    handoff_strobe = 1'b1;
    @(negedge clk);
    handoff_strobe = 1'b0;
  endtask

  // reset_core: rst_n alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] code_state;
    logic info_error;
    logic control_error;
    longint valid_before;
    longint words_before;
    longint release_cycle;

    cycle_limit = 400_000;
    source_run = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      reg_write(CONTROL, 32'h1);
      reg_write(channel_register(DOWN, SEARCH_FREQ), 32'h0123_4567);
      reg_write(channel_register(LOAD, SEARCH_FREQ), 32'h0765_4321);
      start_search(DOWN, 1, trial % GROUPS, 2);
      valid_before = valid_count;

      message_loader_run = 1'b1;
      apb_traffic_run = 1'b1;
      fork
        message_loader();
        apb_traffic();
      join_none
      wait_clk($urandom_range(150, 600));
      if (trial % 2 == 1) begin
        pulse_strobe();
      end

      // assert at an arbitrary point of the cycle
      #($urandom_range(0, int'(clk_period_ns) - 2));
      rst_n = 1'b0;
      words_before = words_accepted;
      pulse_strobe();
      stop_apb_traffic();
      #(RESET_MINIMUM_NS);
      if (words_accepted != words_before) begin
        fail("message words accepted while rst_n was low");
      end

      // an access on every port in the first cycle after the release
      release_cycle = 0;
      info_error = 1'b0;
      control_error = 1'b0;
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
          release_cycle = cycle;
          strobe_at_release();
        end
        begin
          wait (rst_n === 1'b1);
          apb_access(1'b0, INFO, 32'd0, data, info_error);
          if (info_error ? data !== 32'd0 : data !== INFO_VALUE) begin
            fail($sformatf("INFO read just after the core reset gave pslverr %b, prdata 0x%08h", info_error, data));
          end
          apb_access(1'b1, CONTROL, 32'h1, data, control_error);
        end
      join
      reg_read(channel_register(DOWN, CODE_STATE), code_state);
      if (code_state[9:0] > (cycle - release_cycle) / 80 + 2) begin
        fail($sformatf("down chip %0d only %0d cycles after the core reset", code_state[9:0], cycle - release_cycle));
      end

      wait_clk(300);
      stop_message_loader();
      if (valid_count != valid_before) begin
        fail("handoff word sent around a core reset without lock");
      end

      // state after the reset
      reg_expect("CONTROL after a write just after the core reset", CONTROL, control_error ? 32'h0 : 32'h1,
                 32'hFFFF_FFFF);
      reg_expect("LOOP_CONFIG after the core reset", LOOP_CONFIG, 32'h0, 32'hFFFF_FFFF);
      reg_expect("down SEARCH_FREQ after the core reset", channel_register(DOWN, SEARCH_FREQ), 32'h0, 32'hFFFF_FFFF);
      reg_expect("down STATUS after the core reset", channel_register(DOWN, CHANNEL_STATUS), 32'h0, 32'h0000_003F);
      reg_expect("down CARRIER_PHASE after the core reset", channel_register(DOWN, CARRIER_PHASE), 32'h0,
                 32'hFFFF_FFFF);
      reg_expect("STATUS after the core reset", STATUS, 32'h0, 32'h1 << MESSAGE_ERROR);
      reg_read(MSG_STATUS, data);
      check_equal("MSG_STATUS valid slots after the core reset", 64'(data[6:0]),
                  64'(messages_after_reset > 64 ? 64 : messages_after_reset));
      check_equal("MSG_STATUS next slot after the core reset", 64'(data[13:8]), 64'(messages_after_reset % 64));
      check_equal("MSG_STATUS words after the core reset", 64'(data[18:16]), 64'd0);
      $display("core reset trial %0d: %0d APB accesses and %0d words so far", trial, apb_traffic_accesses,
               words_accepted);
    end

    first_samples_after_reset();
  endtask

  // The core takes its first sample at the third clk edge after rst_n rises,
  // so a strobe at the second edge must be ignored. The release is placed
  // once with and once without a strobe at that edge, and both must leave the
  // same CODE_STATE after the same number of counted samples.
  task automatic first_samples_after_reset();
    localparam int COUNTED = 600;
    logic [31:0] code_state [2][2];
    bit [31:0] first;

    for (int phase = 0; phase < 2; phase++) begin
      source.stop_at('1);
      source_run = 1'b1;
      at_clk_negedge();
      rst_n = 1'b0;
      #(RESET_MINIMUM_NS);
      @(negedge clk);
      if (adc_strobe == 1'(phase)) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      @(negedge clk);
      check_equal("strobe at the edge that ends the core reset", 64'(adc_strobe), 64'(phase));
      first = source.sample_count();
      source.stop_at(first + COUNTED);
      wait_clk(2 * COUNTED + 100);
      check_equal("samples issued after the core reset", 64'(source.sample_count() - first), 64'(COUNTED));
      for (int channel = DOWN; channel <= LOAD; channel++) begin
        reg_read(channel_register(channel, CODE_STATE), code_state[phase][channel]);
      end
    end
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      check_equal($sformatf("%s CODE_STATE after %0d samples from either release phase", channel_name(channel),
                            COUNTED), 64'(code_state[1][channel]), 64'(code_state[0][channel]));
    end
    source.stop_at('1);
  endtask

  // reset_apb: presetn alone in mid-traffic
  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    logic completed;
    longint words_before;
    longint loaded_before;
    logic [31:0] frequency;

    cycle_limit = 600_000;
    source_run = 1'b1;
    message_long_gaps = 1'b0;
    frequency = 32'h0246_8ACE;
    reg_write(CONTROL, 32'h1);
    reg_write(LOCK_CONFIG, 32'h2AA);
    reg_write(channel_register(DOWN, SEARCH_FREQ), frequency);
    start_search(DOWN, 1, 7, 1);

    for (int trial = 0; trial < 6; trial++) begin
      message_loader_run = 1'b1;
      apb_traffic_run = 1'b1;
      fork
        message_loader();
        apb_traffic();
      join_none
      wait_clk($urandom_range(150, 600));

      #($urandom_range(0, int'(clk_period_ns) - 2));
      assert_resets(1'b0, 1'b1);
      words_before = words_accepted;
      stop_apb_traffic();

      // an access presented during the APB reset waits for its end
      apb_hold_through_reset = 1'b1;
      fork
        begin
          #(RESET_MINIMUM_NS);
          release_apb();
        end
        begin
          apb_lock();
          apb_transfer(1'b0, LOOP_CONFIG, 32'd0, data, error, completed);
          apb_unlock();
          if (!completed || error) begin
            fail($sformatf("read presented during the APB reset ended with completed %b, pslverr %b", completed, error));
          end else if (!(data === loop_shadow || (loop_shadow_open && data === loop_shadow_other))) begin
            fail($sformatf("LOOP_CONFIG read 0x%08h across the APB reset, expected 0x%08h", data, loop_shadow));
          end else begin
            loop_shadow = data;
            loop_shadow_open = 1'b0;
          end
        end
      join
      apb_hold_through_reset = 1'b0;
      if (words_accepted == words_before) begin
        fail("no message word accepted while presetn was low");
      end

      // an access in the first cycle after a second APB reset
      value = $urandom & 32'h000F_FFFF;
      @(negedge pclk);
      assert_resets(1'b0, 1'b1);
      #(RESET_MINIMUM_NS);
      release_apb();
      apb_access(1'b1, LOOP_CONFIG, value, data, error);
      if (error) begin
        fail("write in the first cycle after the APB reset ended with pslverr");
      end
      loop_shadow = value;
      loop_shadow_open = 1'b0;
      reg_expect("LOOP_CONFIG after the APB reset", LOOP_CONFIG, value, 32'hFFFF_FFFF);

      // the core did not see the APB reset
      stop_message_loader();
      reg_expect("CONTROL across the APB reset", CONTROL, 32'h1, 32'hFFFF_FFFF);
      reg_expect("LOCK_CONFIG across the APB reset", LOCK_CONFIG, 32'h2AA, 32'hFFFF_FFFF);
      reg_expect("down SEARCH_FREQ across the APB reset", channel_register(DOWN, SEARCH_FREQ), frequency,
                 32'hFFFF_FFFF);
      reg_read(channel_register(DOWN, CHANNEL_STATUS), status);
      if (!status[SEARCH_BUSY] && !status[SEARCH_DONE]) begin
        fail("the down search stopped across an APB reset");
      end
      reg_read(MSG_STATUS, data);
      loaded_before = messages_after_reset;
      check_equal("MSG_STATUS valid slots across the APB reset", 64'(data[6:0]),
                  64'(loaded_before > 64 ? 64 : loaded_before));
      check_equal("MSG_STATUS next slot across the APB reset", 64'(data[13:8]), 64'(loaded_before % 64));
      $display("APB reset trial %0d: %0d APB accesses and %0d words so far", trial, apb_traffic_accesses,
               words_accepted);
    end
  endtask

  // reset_both: minimum-length resets at every cycle of one transfer
  typedef enum int {
    CORE_ALONE,
    APB_ALONE,
    APB_ALONE_HELD,
    BOTH,
    BOTH_HELD
  } reset_mode_t;

  function automatic string mode_name(input reset_mode_t mode);
    case (mode)
      CORE_ALONE:     return "rst_n alone";
      APB_ALONE:      return "presetn alone";
      APB_ALONE_HELD: return "presetn alone, access held";
      BOTH:           return "both resets";
      default:        return "both resets, access held";
    endcase
  endfunction

  task automatic reset_during_transfer(input reset_mode_t mode, input int offset);
    bit core;
    bit apb;
    core = mode == CORE_ALONE || mode == BOTH || mode == BOTH_HELD;
    apb = mode != CORE_ALONE;
    wait (psel === 1'b1);
    if (mode == APB_ALONE || mode == APB_ALONE_HELD) begin
      repeat (offset) @(negedge pclk);
    end else begin
      repeat (offset) @(negedge clk);
    end
    assert_resets(core, apb);
    #(RESET_MINIMUM_NS);
    fork
      if (core) release_core();
      if (apb) release_apb();
    join
  endtask

  // One write or read with a reset asserted offset cycles after psel rises.
  task automatic reset_trial(input reset_mode_t mode, input bit write, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] after;
    logic error;
    logic completed;
    logic [11:0] address;
    string what;
    bit held;

    address = channel_register(LOAD, SEARCH_FREQ);
    old_value = $urandom;
    new_value = ~old_value;
    what = $sformatf("%s with %s at cycle %0d", write ? "write" : "read", mode_name(mode), offset);
    if (write) begin
      reg_write(address, old_value);
    end
    held = mode == APB_ALONE_HELD || mode == BOTH_HELD;
    apb_hold_through_reset = held;
    fork
      begin
        apb_lock();
        apb_transfer(write, write ? address : INFO, new_value, data, error, completed);
        apb_unlock();
      end
      reset_during_transfer(mode, offset);
    join
    apb_hold_through_reset = 1'b0;
    wait_core_ready();

    if ((mode == CORE_ALONE || held) && !completed) begin
      fail($sformatf("%s: transfer never ended", what));
    end
    if (completed && error && data !== 32'd0) begin
      fail($sformatf("%s: pslverr with prdata 0x%08h", what, data));
    end
    if (!write && completed && !error && data !== INFO_VALUE) begin
      fail($sformatf("%s: INFO read 0x%08h without pslverr", what, data));
    end
    if (write) begin
      reg_read(address, after);
      if (mode == APB_ALONE || mode == APB_ALONE_HELD) begin
        if (completed && !error && after !== new_value) begin
          fail($sformatf("%s: ended without pslverr but the register holds 0x%08h", what, after));
        end else if (completed && error && after !== old_value) begin
          fail($sformatf("%s: ended with pslverr but the register holds 0x%08h", what, after));
        end else if (after !== old_value && after !== new_value) begin
          fail($sformatf("%s: register holds 0x%08h, neither 0x%08h nor 0x%08h", what, after, old_value, new_value));
        end
      end else if (held) begin
        if (completed && error && after !== 32'd0) begin
          fail($sformatf("%s: ended with pslverr but the register holds 0x%08h", what, after));
        end else if (after !== 32'd0 && after !== new_value) begin
          fail($sformatf("%s: register holds 0x%08h, neither 0 nor 0x%08h", what, after, new_value));
        end
      end else if (after !== 32'd0) begin
        fail($sformatf("%s: register holds 0x%08h after the core reset", what, after));
      end
    end
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic error;
    logic completed;
    real start_time;
    int transfer_pclk;
    int transfer_clk;

    cycle_limit = 300_000;
    source_run = 1'b1;

    // from the start state, with traffic on every port and no reset yet
    fork
      begin
        apb_lock();
        apb_transfer(1'b1, CONTROL, 32'h1, data, error, completed);
        apb_unlock();
      end
    join_none
    repeat (12) begin
      @(negedge clk);
      msg_valid = $urandom;
      msg_last = $urandom;
      msg_data = $urandom;
      handoff_strobe = $urandom;
    end
    msg_valid = 1'b0;
    handoff_strobe = 1'b0;
    reset_pulse(1'b1, 1'b1);
    wait_core_ready();
    wait (apb_busy === 1'b0);
    checks_armed = 1'b1;
    check_reset_values("after both resets from the start state");
    reg_expect("MSG_STATUS after both resets", MSG_STATUS, 32'h0, 32'hFFFF_FFFF);

    // length of one write through the bridge
    start_time = $realtime;
    reg_write(channel_register(LOAD, SEARCH_FREQ), 32'h1);
    transfer_pclk = int'(apb_last_pclk_cycles);
    transfer_clk = int'(($realtime - start_time) / clk_period_ns);
    $display("one APB write takes %0d pclk cycles, about %0d clk cycles", transfer_pclk, transfer_clk);

    for (int offset = 0; offset <= transfer_clk + 2; offset++) begin
      reset_trial(CORE_ALONE, 1'b1, offset);
      reset_trial(CORE_ALONE, 1'b0, offset);
      reset_trial(BOTH, 1'b1, offset);
      reset_trial(BOTH_HELD, 1'b0, offset);
      reset_trial(BOTH_HELD, 1'b1, offset);
    end
    for (int offset = 0; offset <= transfer_pclk + 2; offset++) begin
      reset_trial(APB_ALONE, 1'b1, offset);
      reset_trial(APB_ALONE_HELD, 1'b1, offset);
      reset_trial(APB_ALONE_HELD, 1'b0, offset);
    end

    // everything still works
    reg_expect("INFO after the reset trials", INFO, INFO_VALUE, 32'hFFFF_FFFF);
    send_bad_message(8);
    reg_expect("MSG_STATUS after one message", MSG_STATUS, 32'h0000_0101, 32'hFFFF_FFFF);
  endtask

  //--------------------------------------------------------------------------
  // Scenario player
  //--------------------------------------------------------------------------

  // The scenario files come from the reference model. Each event is carried
  // out with the source stopped at the event's sample, so register accesses
  // take no samples and the model's sample count holds exactly. A strobe is
  // the exception and comes while the source runs.
  localparam int CASE_WORDS = 4096;
  localparam logic [31:0] CASE_FORMAT = 32'h5553_0001;
  localparam int EVENT_WRITE = 1;
  localparam int EVENT_LOAD = 2;
  localparam int EVENT_SOURCE = 3;
  localparam int EVENT_MESSAGE = 4;
  localparam int EVENT_START = 5;
  localparam int EVENT_TURN = 6;
  localparam int EVENT_SEARCH_CHECK = 7;
  localparam int EVENT_STATE_CHECK = 8;
  localparam int EVENT_STROBE = 9;
  localparam int EVENT_END = 10;
  localparam int EVENT_DROP = 11;
  localparam int EVENT_BURST = 12;
  localparam longint CODE_MODULUS = 64'd500 * 2 * 1023 * 4096;

  logic [31:0] case_words [CASE_WORDS];
  int          case_events;
  int          case_first_event;
  longint      case_cycle_base = 0;
  int          handoff_latency = -1;
  longint      search_start_cycle = -1;

  task automatic load_case(input string name);
    foreach (case_words[i]) begin
      case_words[i] = 32'd0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0] !== CASE_FORMAT) begin
      fail($sformatf("tests/cases/%s.hex is missing or has format 0x%08h", name, case_words[0]));
      finish_bench();
    end
    case_events = int'(case_words[1]);
    case_first_event = int'(case_words[2]);
    cycle_limit = case_cycle_base + 2 * longint'(case_words[3]) + 600_000;
    $display("scenario %s: %0d events up to sample %0d", name, case_events, case_words[3]);
  endtask

  function automatic logic [31:0] event_word(input int number, input int field);
    return case_words[case_first_event + 8 * number + field];
  endfunction

  // Runs the source until sample_count() reaches sample. The last samples
  // are counted edge by edge so that the caller acts in the right cycle.
  task automatic source_to(input longint sample);
    longint remaining;
    source_run = 1'b1;
    while (longint'(source.sample_count()) < sample) begin
      remaining = sample - longint'(source.sample_count());
      if (remaining > 24) begin
        wait_clk(2 * remaining - 32);
      end else begin
        @(negedge clk);
      end
    end
    if (longint'(source.sample_count()) != sample) begin
      fail($sformatf("source at sample %0d, wanted %0d", source.sample_count(), sample));
    end
  endtask

  function automatic longint next_stop(input int number);
    for (int later = number + 1; later < case_events; later++) begin
      if (event_word(later, 0) != EVENT_STROBE) begin
        return longint'(event_word(later, 1));
      end
    end
    return longint'(32'hFFFF_FFFF);
  endfunction

  function automatic logic [249:0] record_message(input int address);
    logic [255:0] words;
    for (int word = 0; word < 8; word++) begin
      words[32 * word +: 32] = case_words[address + word];
    end
    return words[249:0];
  endfunction

  function automatic longint code_count(input logic [47:0] word);
    return ((longint'(word[47:39]) * 2 + longint'(word[38])) * 1023 + longint'(word[37:28])) * 4096
           + longint'(word[27:16]);
  endfunction

  function automatic longint code_difference(input logic [47:0] word, input logic [47:0] expected);
    longint difference;
    difference = (code_count(word) - code_count(expected)) % CODE_MODULUS;
    if (difference < 0) begin
      difference += CODE_MODULUS;
    end
    return difference > CODE_MODULUS / 2 ? difference - CODE_MODULUS : difference;
  endfunction

  function automatic int carrier_difference(input logic [47:0] word, input logic [47:0] expected);
    logic [15:0] difference;
    difference = word[15:0] - expected[15:0];
    return int'($signed(difference));
  endfunction

  task automatic play_load(input int record);
    logic [31:0] words [8];
    bit complete;
    for (int i = 0; i < 8; i++) begin
      words[i] = case_words[record + i];
    end
    message_send(words, 8, 8, complete);
    if (!complete) begin
      fail("scenario message not loaded");
    end
  endtask

  // The record holds the words, then the valid slot count and the next slot
  // that MSG_STATUS must show once the message is dropped.
  task automatic play_drop(input int last_word, input int record, input string label);
    logic [31:0] words [8];
    logic [31:0] data;
    bit complete;
    for (int i = 0; i < 8; i++) begin
      words[i] = case_words[record + i];
    end
    message_send(words, last_word, last_word, complete);
    if (!complete) begin
      fail($sformatf("%s: dropped message not taken", label));
    end
    wait_clk(4);
    reg_read(STATUS, data);
    if (!data[MESSAGE_ERROR]) begin
      fail($sformatf("%s: message_error clear after msg_last on word %0d", label, last_word));
    end
    reg_read(MSG_STATUS, data);
    check_equal($sformatf("%s: MSG_STATUS valid slots", label), 64'(data[6:0]), 64'(case_words[record + 8]));
    check_equal($sformatf("%s: MSG_STATUS next slot", label), 64'(data[13:8]), 64'(case_words[record + 9]));
    check_equal($sformatf("%s: MSG_STATUS words", label), 64'(data[18:16]), 64'd0);
    reg_write(STATUS, 32'h1 << MESSAGE_ERROR);
  endtask

  // Messages that end on word last_word, back to back while the source runs
  // up to sample last, keep the store's port busy. The record holds the
  // valid slot count and the next slot that MSG_STATUS must show after it.
  task automatic play_burst(input int number, input longint last, input int last_word, input int record,
                            input string label);
    logic [31:0] words [8];
    logic [31:0] data;
    longint messages;
    longint first_cycle;
    bit complete;
    int gap_limit;

    gap_limit = message_gap_limit;
    message_gap_limit = 0;
    messages = 0;
    first_cycle = cycle;
    source.stop_at(32'(next_stop(number)));
    source_run = 1'b1;
    while (longint'(source.sample_count()) < last) begin
      random_message(words);
      message_send(words, last_word, last_word, complete);
      if (!complete) begin
        fail($sformatf("%s: message %0d of the burst not taken", label, messages));
        break;
      end
      messages++;
    end
    message_gap_limit = gap_limit;
    if (cycle - first_cycle > messages * last_word + 2) begin
      fail($sformatf("%s: %0d words in %0d cycles, so the port had free cycles", label, messages * last_word,
                     cycle - first_cycle));
    end
    wait_clk(4);
    reg_read(STATUS, data);
    if (!data[MESSAGE_ERROR]) begin
      fail($sformatf("%s: message_error clear after the burst", label));
    end
    reg_read(MSG_STATUS, data);
    check_equal($sformatf("%s: MSG_STATUS valid slots", label), 64'(data[6:0]), 64'(case_words[record]));
    check_equal($sformatf("%s: MSG_STATUS next slot", label), 64'(data[13:8]), 64'(case_words[record + 1]));
    check_equal($sformatf("%s: MSG_STATUS words", label), 64'(data[18:16]), 64'd0);
    reg_write(STATUS, 32'h1 << MESSAGE_ERROR);
    $display("%s: %0d messages of %0d words back to back", label, messages, last_word);
  endtask

  task automatic play_search_check(input int channel, input int record, input string label);
    logic [31:0] data;
    int bin_count;
    int first_bin;
    int bin;
    int wrong;

    wait_search_done(channel, 4 * PERIOD_CYCLES);
    reg_expect($sformatf("%s %s STATUS", label, channel_name(channel)), channel_register(channel, CHANNEL_STATUS),
               32'h1 << SEARCH_DONE, (32'h1 << SEARCH_DONE) | (32'h1 << SEARCH_BUSY));
    reg_expect($sformatf("%s %s PEAK", label, channel_name(channel)), channel_register(channel, PEAK),
               case_words[record + 2], 32'hFFFF_FFFF);
    reg_expect($sformatf("%s %s PEAK_ENERGY", label, channel_name(channel)), channel_register(channel, PEAK_ENERGY),
               case_words[record + 3], 32'hFFFF_FFFF);
    bin_count = int'(case_words[record]);
    first_bin = int'(case_words[record + 1]);
    wrong = 0;
    for (int k = 0; k < bin_count; k++) begin
      bin = (first_bin + k) % 1023;
      read_bin(channel, bin, data);
      if (data !== case_words[record + 4 + k]) begin
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("%s %s bin %0d: bank word %0d, model %0d", label, channel_name(channel), bin, data,
                         case_words[record + 4 + k]));
        end
      end
    end
    if (wrong > 8) begin
      fail($sformatf("%s %s: %0d of %0d bank words differ from the model", label, channel_name(channel), wrong,
                     bin_count));
    end
  endtask

  task automatic play_state_check(input int channel, input int record, input string label);
    reg_expect($sformatf("%s %s STATUS", label, channel_name(channel)), channel_register(channel, CHANNEL_STATUS),
               case_words[record + 1], case_words[record]);
    reg_expect($sformatf("%s %s ALIGN_STATE", label, channel_name(channel)), channel_register(channel, ALIGN_STATE),
               case_words[record + 3], case_words[record + 2]);
    reg_expect($sformatf("%s %s CODE_STATE", label, channel_name(channel)), channel_register(channel, CODE_STATE),
               case_words[record + 5], case_words[record + 4]);
  endtask

  // The strobe must already be lined up with its sample, so the status flags
  // are read and cleared after it rather than before.
  task automatic play_strobe(input int record, input string label);
    logic [47:0] expected;
    logic [47:0] word;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint code_error;
    int carrier_error;
    int latency;

    expected = {case_words[record + 1][15:0], case_words[record + 2]};
    strobe_for_word(latency, word);
    reg_read(STATUS, status);
    if (case_words[record] == 32'd0) begin
      if (latency >= 0) begin
        fail($sformatf("%s: strobe gave word 0x%012h where it must be refused", label, word));
      end
      if (!status[HANDOFF_REFUSED]) begin
        fail($sformatf("%s: refused strobe left handoff_refused clear", label));
      end
    end else if (latency < 0) begin
      fail($sformatf("%s: strobe gave no word within 12 cycles", label));
    end else begin
      if (latency > 5) begin
        fail($sformatf("%s: handoff_valid came %0d cycles after the strobe", label, latency));
      end
      handoff_latency = latency > handoff_latency ? latency : handoff_latency;
      code_error = code_difference(word, expected);
      carrier_error = carrier_difference(word, expected);
      $display("%s: word 0x%012h, model 0x%012h, code off by %0d, carrier off by %0d", label, word, expected,
               code_error, carrier_error);
      if (code_error > longint'(case_words[record + 3]) || -code_error > longint'(case_words[record + 3])) begin
        fail($sformatf("%s: code fields of 0x%012h are %0d off 0x%012h", label, word, code_error, expected));
      end
      if (carrier_error > int'(case_words[record + 4]) || -carrier_error > int'(case_words[record + 4])) begin
        fail($sformatf("%s: carrier field of 0x%012h is %0d off 0x%012h", label, word, carrier_error, expected));
      end
      if (!status[HANDOFF_SENT] || status[HANDOFF_REFUSED]) begin
        fail($sformatf("%s: STATUS 0x%08h after a sent word", label, status));
      end
      reg_read(HANDOFF_LOW, low);
      reg_read(HANDOFF_HIGH, high);
      check_equal($sformatf("%s: HANDOFF_HIGH and HANDOFF_LOW", label), {high, low}, {16'd0, word});
    end
    reg_write(STATUS, (32'h1 << HANDOFF_REFUSED) | (32'h1 << HANDOFF_SENT));
  endtask

  task automatic play_case(input string name);
    int kind;
    int channel;
    longint sample;
    int record;
    string label;

    load_case(name);
    for (int number = 0; number < case_events; number++) begin
      kind = int'(event_word(number, 0));
      sample = longint'(event_word(number, 1));
      channel = int'(event_word(number, 2));
      record = int'(event_word(number, 7));
      label = $sformatf("%s at sample %0d", name, sample);
      if (kind == EVENT_STROBE) begin
        source.stop_at(32'(next_stop(number)));
      end else begin
        source.stop_at(32'(sample));
      end
      source_to(sample);
      case (kind)
        EVENT_WRITE: begin
          reg_write(12'(event_word(number, 3)), event_word(number, 4));
          for (int written = DOWN; written <= LOAD; written++) begin
            if (event_word(number, 3) == 32'(channel_register(written, SEARCH_CONTROL)) && event_word(number, 4)[0]) begin
              search_setting[written] = event_word(number, 4);
            end
          end
          if (event_word(number, 3) == 32'(channel_register(DOWN, SEARCH_CONTROL))) begin
            search_start_cycle = cycle;
          end
        end
        EVENT_LOAD: play_load(record);
        EVENT_DROP: play_drop(int'(event_word(number, 3)), record, label);
        EVENT_BURST: play_burst(number, longint'(event_word(number, 3)), int'(event_word(number, 4)), record, label);
        EVENT_SOURCE: begin
          source.configure_channel(channel, case_words[record][9:0], int'(case_words[record + 1]),
                                   int'(case_words[record + 2]), case_words[record + 3], case_words[record + 4],
                                   case_words[record + 5], int'(case_words[record + 6]),
                                   int'(case_words[record + 7]), case_words[record + 8]);
        end
        EVENT_MESSAGE: source.set_message(channel, int'(event_word(number, 3)), record_message(record));
        EVENT_START: source.start_message(channel, int'(event_word(number, 3)), int'(event_word(number, 4)),
                                          int'(event_word(number, 5)));
        EVENT_TURN: source.turn_carrier(channel, event_word(number, 3));
        EVENT_SEARCH_CHECK: play_search_check(channel, record, label);
        EVENT_STATE_CHECK: play_state_check(channel, record, label);
        EVENT_STROBE: play_strobe(record, label);
        EVENT_END: ;
        default: fail($sformatf("%s: unknown event kind %0d", label, kind));
      endcase
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs on model scenarios
  //--------------------------------------------------------------------------

  // Bus latency in cycles, from the cycle in which a word is on bus_in to
  // the cycle in which it is on bus_out.
  task automatic measure_bus_latency(output int latency);
    bus_probe_cycle = -1;
    bus_probe_latency = -1;
    bus_probe_request = 1'b1;
    wait_clk(10);
    bus_probe_request = 1'b0;
    latency = int'(bus_probe_latency);
  endtask

  // Search time per Doppler bin from the group in progress: the first group
  // runs for one period before the group field moves on, so the time from
  // that move to search_done plus one measured period is the whole search.
  task automatic time_search(input int channel, output real milliseconds);
    logic [31:0] status;
    longint first_move;
    longint second_move;
    longint done;
    longint last_poll;
    search_watch watch;

    first_move = -1;
    second_move = -1;
    done = -1;
    last_poll = cycle;
    wait (search_start_cycle >= 0);
    watch = watch_search(channel);
    while (done < 0 && cycle - search_start_cycle < 40 * PERIOD_CYCLES) begin
      reg_read(channel_register(channel, CHANNEL_STATUS), status);
      judge_search_status(channel, status, watch);
      if (first_move < 0 && status[13:8] == 6'd1) begin
        first_move = (cycle + last_poll) / 2;
      end
      if (second_move < 0 && status[13:8] == 6'd2) begin
        second_move = (cycle + last_poll) / 2;
      end
      if (status[SEARCH_DONE]) begin
        done = (cycle + last_poll) / 2;
      end
      last_poll = cycle;
      if (!watch.closing) begin
        wait_clk(100);
      end
    end
    if (first_move < 0 || second_move < 0 || done < 0) begin
      fail($sformatf("%s search progress not seen (groups 1 and 2 at %0d and %0d, done at %0d)",
                     channel_name(channel), first_move, second_move, done));
      milliseconds = 0.0;
    end else begin
      milliseconds = real'(done - first_move + second_move - first_move) / PERIOD_CYCLES;
    end
  endtask

  task automatic run_workload();
    real milliseconds;
    int latency;

    fork
      play_case("workload");
      time_search(DOWN, milliseconds);
    join
    $display("FIGURE search_ms_per_bin %0.3f", milliseconds);

    if (handoff_latency < 0) begin
      fail("no handoff word in the workload");
    end
    $display("FIGURE handoff_cycles %0d", handoff_latency);

    measure_bus_latency(latency);
    check_equal("bus latency in cycles", 64'(latency), 64'd2);
    $display("FIGURE bus_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_doppler();
    play_case("doppler");
  endtask

  // Strobes at awkward moments, on channels that are locked and aligned and
  // see no samples, so every word sent must equal the first one.
  task automatic strobe_cases();
    logic [47:0] first_word;
    logic [47:0] word;
    logic [31:0] status;
    longint count_before;
    int latency;
    int hold;

    // plain strobe
    strobe_for_word(latency, first_word);
    if (latency < 0) begin
      fail("strobe on locked and aligned channels gave no word");
      return;
    end
    reg_expect("STATUS after a sent word", STATUS, 32'h1 << HANDOFF_SENT, 32'h7);
    reg_write(STATUS, 32'h7);

    // two strobes back to back: the second comes while the word is formed
    count_before = valid_count;
    at_clk_negedge();
    handoff_strobe = 1'b1;
    repeat (2) @(negedge clk);
    handoff_strobe = 1'b0;
    wait_clk(12);
    check_equal("words after two strobes back to back", 64'(valid_count - count_before), 64'd1);
    check_equal("word after two strobes back to back", 64'(valid_word), 64'(first_word));
    reg_expect("STATUS after two strobes back to back", STATUS, 32'h1 << HANDOFF_SENT, 32'h7);
    reg_write(STATUS, 32'h7);

    // A held strobe counts again once each word has left. Over 2L + 3
    // cycles that gives three words, whether or not the strobe at the edge
    // that raises handoff_valid is taken.
    hold = 2 * latency + 3;
    count_before = valid_count;
    at_clk_negedge();
    handoff_strobe = 1'b1;
    repeat (hold) @(negedge clk);
    handoff_strobe = 1'b0;
    wait_clk(12);
    check_equal($sformatf("words from a strobe held %0d cycles", hold), 64'(valid_count - count_before), 64'd3);
    check_equal("last word from a held strobe", 64'(valid_word), 64'(first_word));
    reg_write(STATUS, 32'h7);

    // handoff disabled
    reg_write(CONTROL, 32'h0);
    strobe_expect_refused("with handoff disabled");
    reg_write(CONTROL, 32'h1);
    strobe_for_word(latency, word);
    check_equal("word after handoff is enabled again", 64'(word), 64'(first_word));
    reg_write(STATUS, 32'h7);

    // during a search, which ends tracking on its channel
    start_search(LOAD, 1, 0, 1);
    strobe_expect_refused("during a search");
    reg_expect("load STATUS during a search", channel_register(LOAD, CHANNEL_STATUS), 32'h1 << SEARCH_BUSY,
               (32'h1 << SEARCH_BUSY) | (32'h1 << TRACKING) | (32'h1 << LOCKED) | (32'h1 << ALIGNED));

    // during the core reset and in the first cycle after it
    count_before = valid_count;
    at_clk_negedge();
    rst_n = 1'b0;
    wait_clk(4);
    pulse_strobe();
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    strobe_at_release();
    wait_clk(12);
    check_equal("words from strobes around a core reset", 64'(valid_count - count_before), 64'd0);
    reg_read(STATUS, status);
    if (status[HANDOFF_REFUSED]) begin
      fail("a strobe during the core reset set handoff_refused");
    end
    strobe_expect_refused("after a core reset");
  endtask

  task automatic run_costas();
    play_case("costas");
    strobe_cases();
  endtask

  // Bin 1023 has a bank word that no search may write, whatever it holds.
  task automatic run_wrap();
    logic [31:0] untouched [2];
    logic [31:0] after;
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      read_bin(channel, 1023, untouched[channel]);
    end
    play_case("wrap");
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      read_bin(channel, 1023, after);
      check_equal($sformatf("%s bank word of bin 1023 after the searches", channel_name(channel)), 64'(after),
                  64'(untouched[channel]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Core reset during bank and message store accesses
  //--------------------------------------------------------------------------

  // reset_during_access: rst_n alone in the dump of a later sweep, with bank
  // reads and writes in flight, and in a message load, asserted in each half
  // of the clk cycle while the APB half goes on. The word addressed in the
  // cycle of the assertion is undefined, so each check of the memories below
  // lets that one word hold anything. From each release the source starts
  // again from sample 0, as the model's does from reset, and the search of the
  // scenario must then give the model's words exactly.
  localparam int ACCESS_FIRST_GROUP = 2;
  localparam int ACCESS_START = 1000;

  // Falling clk edges from the one after the last sample of a period to the
  // reset, which then falls in the middle of that period's dump
  localparam int DUMP_RESET_EDGES = 32;

  logic [31:0] access_words [2][2 * CORRELATORS];
  logic [31:0] stored_message [8];
  longint      stored_messages = 0;

  // First sample of a code period at the nominal code rate (0x0CCC_CCCD),
  // counted from the release
  function automatic longint access_epoch(input int period);
    return ((64'd2046 * period << 32) + 64'h0CCC_CCCC) / 64'h0CCC_CCCD;
  endfunction

  // The case's source channels, as they stand at sample 0
  task automatic start_case_sources();
    int record;
    source.restart_count();
    source.stop_at(32'd0);
    for (int number = 0; number < case_events; number++) begin
      if (event_word(number, 0) == EVENT_SOURCE) begin
        record = int'(event_word(number, 7));
        source.configure_channel(int'(event_word(number, 2)), case_words[record][9:0], int'(case_words[record + 1]),
                                 int'(case_words[record + 2]), case_words[record + 3], case_words[record + 4],
                                 case_words[record + 5], int'(case_words[record + 6]),
                                 int'(case_words[record + 7]), case_words[record + 8]);
      end
    end
  endtask

  // The model's bank words of the window, from the case's search checks
  task automatic take_case_words();
    int record;
    int channel;
    for (int number = 0; number < case_events; number++) begin
      if (event_word(number, 0) == EVENT_SEARCH_CHECK) begin
        channel = int'(event_word(number, 2));
        record = int'(event_word(number, 7));
        check_equal("window of the case", {case_words[record], case_words[record + 1]},
                    {32'(2 * CORRELATORS), 32'(ACCESS_FIRST_GROUP * CORRELATORS)});
        for (int k = 0; k < 2 * CORRELATORS; k++) begin
          access_words[channel][k] = case_words[record + 4 + k];
        end
      end
    end
  endtask

  // The case's writes at its start sample, with the window's sweeps and group
  // count changed
  task automatic start_access_search(input int sweeps, input int groups);
    logic [11:0] address;
    logic [31:0] value;
    source.stop_at(32'(ACCESS_START));
    source_to(ACCESS_START);
    for (int number = 0; number < case_events; number++) begin
      if (event_word(number, 0) == EVENT_WRITE && event_word(number, 1) == 32'(ACCESS_START)) begin
        address = 12'(event_word(number, 3));
        value = event_word(number, 4);
        for (int channel = DOWN; channel <= LOAD; channel++) begin
          if (address == channel_register(channel, SEARCH_CONTROL)) begin
            value = search_control(sweeps, ACCESS_FIRST_GROUP, groups, 1'b1);
            search_setting[channel] = value;
          end
        end
        reg_write(address, value);
      end
    end
  endtask

  // Asserts rst_n 1 to 5 ns into the high half of the next cycle, or into
  // the low half of this one, from a falling edge of clk.
  task automatic assert_core_reset(input bit high_half);
    if (high_half) begin
      @(posedge clk);
    end
    #(real'($urandom_range(1000, 5000)) / 1000.0);
    rst_n = 1'b0;
  endtask

  // The reset is held for its minimum length with the APB traffic going on,
  // which stops before the release, so every register keeps its reset value.
  // The source starts again from sample 0 at the release.
  task automatic hold_and_release(input string when);
    logic [31:0] data;
    #(RESET_MINIMUM_NS);
    stop_apb_traffic();
    @(negedge clk);
    rst_n = 1'b1;
    start_case_sources();
    wait_core_ready();
    check_reset_values(when);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      reg_expect($sformatf("%s CODE_STATE %s, before any sample", channel_name(channel), when),
                 channel_register(channel, CODE_STATE), 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  // Runs the source to the end of a period and resets the core in that
  // period's dump.
  task automatic reset_in_dump(input int period, input bit high_half);
    longint last;
    last = access_epoch(period);
    source.stop_at(32'(last - 400));
    source_to(last - 400);
    apb_traffic_run = 1'b1;
    fork
      apb_traffic();
    join_none
    source.stop_at(32'(last));
    source_to(last);
    repeat (DUMP_RESET_EDGES) @(negedge clk);
    assert_core_reset(high_half);
  endtask

  // Bins of the first group after a reset in its dump. A word the dump wrote
  // holds the model's word plus that sweep's energy, and the others still
  // hold the model's word. The written words come first in bin order, and the
  // reset must have fallen among them. On the downlink, whose source has no
  // noise, every sweep adds the same energy, so a written word is exactly
  // twice the model's.
  task automatic check_dump_words(input string when, input int channel, input bit exact);
    logic [31:0] data;
    logic [31:0] model_word;
    bit written [CORRELATORS];
    bit kept [CORRELATORS];
    int misfits;
    int best_misfits;
    int best_split;
    string name;

    name = channel_name(channel);
    for (int k = 0; k < CORRELATORS; k++) begin
      read_bin(channel, ACCESS_FIRST_GROUP * CORRELATORS + k, data);
      model_word = access_words[channel][k];
      kept[k] = data === model_word;
      written[k] = exact ? data === model_word + model_word : data !== model_word;
    end
    best_misfits = CORRELATORS + 1;
    best_split = 0;
    for (int split = 0; split <= CORRELATORS; split++) begin
      misfits = 0;
      for (int k = 0; k < CORRELATORS; k++) begin
        misfits += (k < split ? !written[k] : !kept[k]) ? 1 : 0;
      end
      if (misfits < best_misfits) begin
        best_misfits = misfits;
        best_split = split;
      end
    end
    $display("%s %s: the dump had written %0d of %0d bins, %0d word(s) off the pattern", when, name, best_split,
             CORRELATORS, best_misfits);
    if (best_misfits > 1) begin
      fail($sformatf("%s %s: %0d bank words are neither the written nor the kept value", when, name, best_misfits));
    end
    if (best_split < 2 || best_split > CORRELATORS - 2) begin
      fail($sformatf("%s %s: the reset did not fall in the dump (%0d of %0d bins written)", when, name, best_split,
                     CORRELATORS));
    end
  endtask

  // Bins of the second group, which the interrupted sweep had not reached
  task automatic check_untouched_words(input string when, input int channel);
    logic [31:0] data;
    int bin;
    for (int k = CORRELATORS; k < 2 * CORRELATORS; k++) begin
      bin = ACCESS_FIRST_GROUP * CORRELATORS + k;
      read_bin(channel, bin, data);
      check_equal($sformatf("%s %s bin %0d", when, channel_name(channel), bin), 64'(data),
                  64'(access_words[channel][k]));
    end
  endtask

  // Five words back to back, the reset as the fourth is written, and a whole
  // message after the release
  task automatic reset_in_message(input bit high_half);
    logic [31:0] words [8];
    logic [31:0] data;
    bit complete;
    string when;

    when = $sformatf("after a core reset in a message load, %s half", high_half ? "high" : "low");
    apb_traffic_run = 1'b1;
    fork
      apb_traffic();
    join_none
    random_message(words);
    wait_clk(20);
    at_clk_negedge();
    for (int i = 0; i < 5; i++) begin
      if (msg_ready !== 1'b1) begin
        fail("msg_ready low before the reset in a message load");
      end
      msg_valid = 1'b1;
      msg_data = words[i];
      msg_last = 1'b0;
      if (i < 4) begin
        @(negedge clk);
      end
    end

    // The rising edge after this falling edge takes the write of the fourth
    // word, so a reset in the high half comes after it and one in the low
    // half before it.
    assert_core_reset(high_half);
    msg_valid = 1'b0;
    msg_data = $urandom;
    msg_last = $urandom;
    hold_and_release(when);

    random_message(stored_message);
    message_send(stored_message, 8, 8, complete);
    wait_clk(4);
    if (!complete) begin
      fail($sformatf("message %s not taken", when));
    end
    stored_messages++;
    reg_expect($sformatf("MSG_STATUS with one message %s", when), MSG_STATUS, 32'h0000_0101, 32'hFFFF_FFFF);
    reg_expect($sformatf("STATUS with one message %s", when), STATUS, 32'h0, 32'h1 << MESSAGE_ERROR);
  endtask

  task automatic run_reset_during_access();
    case_cycle_base = cycle;
    load_case("reset_during_access");
    cycle_limit = cycle + 1_200_000;
    take_case_words();

    // a reset of its own first, so that the timebase and the source start
    // together even after another test
    @(negedge clk);
    rst_n = 1'b0;
    hold_and_release("after the run's first core reset");

    // one group over two sweeps, reset in the low half of a cycle of the
    // second dump
    start_access_search(2, 1);
    reset_in_dump(3, 1'b0);
    hold_and_release("after a core reset in a dump, low half");
    check_dump_words("after a core reset in a dump, low half", DOWN, 1'b1);
    check_dump_words("after a core reset in a dump, low half", LOAD, 1'b0);

    // both groups over two sweeps, reset in the high half of a cycle of the
    // first group's second dump, after its rising edge took a read and a write
    start_access_search(2, 2);
    reset_in_dump(5, 1'b1);
    hold_and_release("after a core reset in a dump, high half");
    check_dump_words("after a core reset in a dump, high half", DOWN, 1'b1);
    check_dump_words("after a core reset in a dump, high half", LOAD, 1'b0);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      check_untouched_words("after a core reset in a dump, high half", channel);
    end

    // one sweep over both groups from the release, against the model
    case_cycle_base = cycle;
    play_case("reset_during_access");

    reset_in_message(1'b1);
    reset_in_message(1'b0);
  endtask

  //--------------------------------------------------------------------------
  // Channel count across the carry that starts a symbol
  //--------------------------------------------------------------------------

  // code_state: both channels track a silent input, so every correlator sum
  // is 0, the code rate stays at its nominal word and the code NCO holds the
  // sample count times that word. Before each read the strobe is held ahead
  // of the sample whose carry ends a symbol, and the read is placed in one
  // core cycle from CARRY_FIRST to CARRY_LAST relative to that carry, with
  // one carry for each read. Cycle 0 is the edge after the one that samples
  // the strobe, the first at which the code NCO can take the sample. A read
  // may return the old or the new count, but never a mix, and never the old
  // count at a later cycle than the new one.
  localparam logic [31:0] NOMINAL_RATE = 32'h0CCC_CCCD;
  localparam int HALF_CHIPS = 2046;
  localparam int CARRY_FIRST = -9;
  localparam int CARRY_LAST = 10;
  localparam int CARRY_READS = CARRY_LAST - CARRY_FIRST + 1;
  localparam int READ_NONE = 0;
  localparam int READ_BEFORE = 1;
  localparam int READ_AFTER = 2;
  localparam int READ_OTHER = 3;

  realtime clk_rise_time = 0.0;
  realtime clk_rise_step = 0.0;
  int      carry_outcome [2][CARRY_READS];

  always @(posedge clk) begin
    clk_rise_step = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // Count to stop the source at, so that its next sample makes the code
  // NCO's carry number carries after count.
  function automatic longint carry_sample(input longint count, input longint carries);
    longint total;
    total = ((count * longint'(NOMINAL_RATE)) >> 32) + carries;
    return ((total << 32) + longint'(NOMINAL_RATE) - 1) / longint'(NOMINAL_RATE) - 1;
  endfunction

  // code_phase[31:21] after count samples
  function automatic logic [10:0] phase_fraction(input longint count);
    return 11'((count * longint'(NOMINAL_RATE)) >> 21);
  endfunction

  function automatic logic [31:0] code_word(input int symbol, input int period, input int half_chip,
                                            input logic [10:0] phase);
    return {9'(symbol), 1'(period), 1'(half_chip), phase, 10'(half_chip >> 1)};
  endfunction

  function automatic string code_fields(input logic [31:0] word);
    return $sformatf("symbol %0d, period %0d, chip %0d, fraction %0d", word[31:23], word[22], word[9:0],
                     word[21:10]);
  endfunction

  // Core cycle of a read whose setup phase begins at the falling pclk edge
  // setup_time, as timed_read() counts it, or -1 when the request edge comes
  // too close to a clk edge to tell. Called at a falling clk edge.
  function automatic longint read_edge(input realtime setup_time);
    real position;
    longint rises;
    position = (setup_time + 1.5 * PCLK_PERIOD_NS - clk_rise_time) / clk_rise_step;
    rises = longint'($floor(position));
    if (position - rises < 0.05 || position - rises > 0.95) begin
      return -1;
    end
    return cycle + rises + 3;
  endfunction

  // Reads CODE_STATE in core cycle offset from the carry of sample stop,
  // which the source holds back until then. placed is the cycle that the
  // strobe and the request show.
  task automatic placed_code_read(input int channel, input int offset, input longint stop,
                                  output logic [31:0] data, output int placed);
    longint read_cycle;
    longint release_cycle;
    longint strobe_seen;
    longint read_seen;
    realtime setup_time;

    // First setup edge that leaves time to release the sample. An access
    // right after another waits for the previous handshake, so the placed
    // read starts on an idle bridge.
    repeat (8) @(negedge pclk);
    at_clk_negedge();
    setup_time = pclk_edge_time + PCLK_PERIOD_NS / 2.0;
    read_cycle = -1;
    while (read_cycle < 0) begin
      if (setup_time > $realtime + PCLK_PERIOD_NS / 2.0) begin
        read_cycle = read_edge(setup_time);
        release_cycle = read_cycle - offset - 3;
        if (read_cycle >= 0 && release_cycle < cycle) begin
          read_cycle = -1;
        end
      end
      if (read_cycle < 0) begin
        setup_time += PCLK_PERIOD_NS;
      end
    end

    // placed read, sample release and the edges seen
    strobe_seen = -1;
    read_seen = -1;
    fork
      begin
        while (cycle < release_cycle) begin
          @(negedge clk);
        end
        source.stop_at(32'(stop + 1));
      end
      begin
        #(setup_time - PCLK_PERIOD_NS / 4.0 - $realtime);
        reg_read(channel_register(channel, CODE_STATE), data);
      end
      begin
        @(posedge clk iff adc_strobe === 1'b1);
        strobe_seen = cycle + 1;
      end
      begin
        wait (psel === 1'b1);
        repeat (2) @(posedge pclk);
        repeat (3) @(posedge clk);
        read_seen = cycle + 1;
      end
    join
    placed = int'(read_seen - strobe_seen - 1);
  endtask

  task automatic read_across_carry(input int channel, input int offset);
    logic [31:0] state;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    longint stop;
    int half_chip;
    int symbol;
    int placed;
    string name;
    string side;

    name = channel_name(channel);

    // stop ahead of the sample that ends the symbol
    reg_read(channel_register(channel, CODE_STATE), state);
    half_chip = 2 * int'(state[9:0]) + int'(state[21]);
    stop = carry_sample(longint'(source.sample_count()), (state[22] ? 1 : 2) * HALF_CHIPS - half_chip);
    source.stop_at(32'(stop));
    source_to(stop);
    symbol = int'(state[31:23]);
    old_word = code_word(symbol, 1, HALF_CHIPS - 1, phase_fraction(stop));
    new_word = code_word((symbol + 1) % 500, 0, 0, phase_fraction(stop + 1));
    reg_read(channel_register(channel, CODE_STATE), state);
    if (state !== old_word) begin
      fail($sformatf("%s CODE_STATE 0x%08h (%s) with the strobe held before the carry, expected 0x%08h (%s)",
                     name, state, code_fields(state), old_word, code_fields(old_word)));
      return;
    end

    placed_code_read(channel, offset, stop, data, placed);

    // settled count after the carry
    wait_clk(40);
    reg_read(channel_register(channel, CODE_STATE), state);
    if (state !== new_word) begin
      fail($sformatf("%s CODE_STATE 0x%08h (%s) after the carry, expected 0x%08h (%s)", name, state,
                     code_fields(state), new_word, code_fields(new_word)));
    end

    if (placed != offset) begin
      fail($sformatf("%s CODE_STATE read placed %0d cycles from the carry instead of %0d", name, placed, offset));
      return;
    end
    if (data === old_word) begin
      carry_outcome[channel][offset - CARRY_FIRST] = READ_BEFORE;
      side = "before the carry";
    end else if (data === new_word) begin
      carry_outcome[channel][offset - CARRY_FIRST] = READ_AFTER;
      side = "after the carry";
    end else begin
      carry_outcome[channel][offset - CARRY_FIRST] = READ_OTHER;
      side = "neither";
      fail($sformatf("%s CODE_STATE read %0d cycles from the carry gave 0x%08h (%s), not 0x%08h (%s) or 0x%08h (%s)",
                     name, offset, data, code_fields(data), old_word, code_fields(old_word), new_word,
                     code_fields(new_word)));
    end
    $display("%s CODE_STATE %0d cycles from the carry: 0x%08h (%s), %s", name, offset, data, code_fields(data), side);
  endtask

  // A core reset of its own starts the code NCOs with the source's count,
  // also when the run follows another one.
  task automatic reset_code_count();
    source.stop_at(source.sample_count());
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    @(negedge clk);
    rst_n = 1'b1;
    source.restart_count();
    source.stop_at(32'd0);
  endtask

  function automatic int lead_chips(input int channel);
    return channel == DOWN ? 2 : 6;
  endfunction

  // tracking start lead_chips() chips past the count
  task automatic start_tracking_ahead(input int channel, output int seed);
    logic [31:0] state;
    int chip;

    reg_read(channel_register(channel, CODE_STATE), state);
    chip = (int'(state[9:0]) + lead_chips(channel)) % 1023;
    seed = (1023 - chip) % 1023;
    reg_write(channel_register(channel, TRACK_CONTROL), {6'd0, 10'(seed), 14'd0, 2'b01});
  endtask

  task automatic run_code_state();
    logic [31:0] state;
    int seed;
    int last_before;
    int first_after;
    string name;

    cycle_limit = cycle + 25 * 2 * PERIOD_CYCLES;
    foreach (carry_outcome[channel, index]) begin
      carry_outcome[channel][index] = READ_NONE;
    end

    reset_code_count();
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      source.configure_channel(channel, SEARCH_G2, 0, 0, NOMINAL_RATE, 32'd0, 32'd0, 0, 0, 32'd1);
    end
    wait_core_ready();

    // A threshold that no pass can reach keeps the symbol index counting.
    reg_write(ALIGN_CONFIG, 32'h0000_1FFF);

    // tracking starts 2 chips on for down and 6 for load
    source_run = 1'b1;
    source.stop_at(32'd400);
    source_to(400);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      start_tracking_ahead(channel, seed);
    end

    // two soft symbols on each channel
    source.stop_at(32'(carry_sample(400, 4 * HALF_CHIPS + 24)));
    source_to(carry_sample(400, 4 * HALF_CHIPS + 24));
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      reg_read(channel_register(channel, CODE_STATE), state);
      if (state[31:22] != {9'd2, 1'b0}) begin
        fail($sformatf("%s CODE_STATE 0x%08h (%s) two symbols after the tracking start", channel_name(channel),
                       state, code_fields(state)));
      end
    end

    // one read per carry, the load channel's symbol ending 8 carries after the downlink's
    for (int offset = CARRY_FIRST; offset <= CARRY_LAST; offset++) begin
      for (int channel = DOWN; channel <= LOAD; channel++) begin
        read_across_carry(channel, offset);
      end
    end

    // both sides seen, in order
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      name = channel_name(channel);
      last_before = CARRY_FIRST - 1;
      first_after = CARRY_LAST + 1;
      for (int offset = CARRY_FIRST; offset <= CARRY_LAST; offset++) begin
        case (carry_outcome[channel][offset - CARRY_FIRST])
          READ_NONE: fail($sformatf("%s CODE_STATE not read %0d cycles from the carry", name, offset));
          READ_BEFORE: last_before = offset;
          READ_AFTER: first_after = offset < first_after ? offset : first_after;
          default: ;
        endcase
      end
      if (last_before < CARRY_FIRST || first_after > CARRY_LAST) begin
        fail($sformatf("%s CODE_STATE reads from cycle %0d to %0d did not see both sides of the carry", name,
                       CARRY_FIRST, CARRY_LAST));
      end else if (last_before > first_after) begin
        fail($sformatf("%s CODE_STATE read the old count at cycle %0d, after the new one at cycle %0d", name,
                       last_before, first_after));
      end else begin
        $display("%s CODE_STATE: old count read up to cycle %0d, new count from cycle %0d", name, last_before,
                 first_after);
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Channel count across an epoch that moves the symbol phase
  //--------------------------------------------------------------------------

  // code_state_phase: with persistence 2, each channel tracks a clean signal
  // whose symbols start on the second tracked period, of parity 1. The
  // carrier turns half a cycle at that period's first sample, so the epoch
  // of the next period confirms the transition, moves the symbol phase to 1
  // and ends a symbol at once. Each read takes a core reset and a tracking
  // start of its own, and is placed as in code_state, from PHASE_FIRST to
  // PHASE_LAST cycles from the carry that ends the confirming period. A read
  // may return the old count, the count after the carry under the old phase
  // or the new count with the next symbol, in that order. The new period
  // with the old symbol is a mix of two moments.
  localparam int PHASE_FIRST = -1;
  localparam int PHASE_LAST = 12;
  localparam int PHASE_READS = PHASE_LAST - PHASE_FIRST + 1;
  localparam longint TRACK_SAMPLE = 400;
  localparam int PHASE_AMPLITUDE = 16;
  localparam logic [31:0] PHASE_ALIGN_CONFIG = 32'h0200_1FFF;
  localparam int READ_OLD_PHASE = 4;
  localparam int PHASE_KINDS [3] = '{READ_BEFORE, READ_OLD_PHASE, READ_AFTER};
  localparam string PHASE_KIND_NAMES [3] = '{"the old count", "the old phase", "the new count"};

  int phase_outcome [2][PHASE_READS];

  // The seed that start_tracking_ahead() writes at TRACK_SAMPLE, which is
  // also the signal's code phase at sample 0 that lines the replica up with it.
  function automatic int ahead_seed(input int channel);
    int chip;
    chip = int'(((TRACK_SAMPLE * longint'(NOMINAL_RATE)) >> 32) % HALF_CHIPS) / 2 + lead_chips(channel);
    return (1023 - chip % 1023) % 1023;
  endfunction

  task automatic read_across_phase_move(input int channel, input int offset);
    logic [31:0] state;
    logic [31:0] old_word;
    logic [31:0] old_phase_word;
    logic [31:0] new_word;
    logic [31:0] mixed_word;
    logic [31:0] data;
    longint stop;
    int half_chip;
    int symbol;
    int placed;
    int outcome;
    string name;
    string side;
    string expected;

    name = channel_name(channel);

    // stop ahead of the sample that ends the confirming period
    reg_read(channel_register(channel, CODE_STATE), state);
    half_chip = 2 * int'(state[9:0]) + int'(state[21]);
    stop = carry_sample(longint'(source.sample_count()), longint'(HALF_CHIPS - half_chip));
    source.stop_at(32'(stop));
    source_to(stop);
    symbol = int'(state[31:23]);
    old_word = code_word(symbol, 0, HALF_CHIPS - 1, phase_fraction(stop));
    old_phase_word = code_word(symbol, 1, 0, phase_fraction(stop + 1));
    new_word = code_word((symbol + 1) % 500, 0, 0, phase_fraction(stop + 1));
    mixed_word = code_word(symbol, 0, 0, phase_fraction(stop + 1));
    reg_read(channel_register(channel, CODE_STATE), state);
    if (state !== old_word) begin
      fail($sformatf("%s CODE_STATE 0x%08h (%s) with the strobe held before the carry, expected 0x%08h (%s)",
                     name, state, code_fields(state), old_word, code_fields(old_word)));
      return;
    end

    placed_code_read(channel, offset, stop, data, placed);

    // The period after the carry has parity 1, so period 0 there shows the
    // moved phase.
    wait_clk(40);
    reg_read(channel_register(channel, CODE_STATE), state);
    if (state !== new_word) begin
      fail($sformatf("%s CODE_STATE 0x%08h (%s) after the epoch, expected 0x%08h (%s) from symbol phase 1", name,
                     state, code_fields(state), new_word, code_fields(new_word)));
    end

    if (placed != offset) begin
      fail($sformatf("%s CODE_STATE read placed %0d cycles from the carry instead of %0d", name, placed, offset));
      return;
    end
    if (data === old_word) begin
      outcome = READ_BEFORE;
      side = "before the carry";
    end else if (data === old_phase_word) begin
      outcome = READ_OLD_PHASE;
      side = "old symbol phase";
    end else if (data === new_word) begin
      outcome = READ_AFTER;
      side = "new symbol phase";
    end else begin
      outcome = READ_OTHER;
      side = "neither";
      if (data === mixed_word) begin
        fail($sformatf("%s CODE_STATE read %0d cycles from the carry: 0x%08h (%s), the new period with the old symbol",
                       name, offset, data, code_fields(data)));
      end else begin
        expected = $sformatf("0x%08h (%s), 0x%08h (%s) or 0x%08h (%s)", old_word, code_fields(old_word),
                             old_phase_word, code_fields(old_phase_word), new_word, code_fields(new_word));
        fail($sformatf("%s CODE_STATE read %0d cycles from the carry: 0x%08h (%s), not %s", name, offset, data,
                       code_fields(data), expected));
      end
    end
    phase_outcome[channel][offset - PHASE_FIRST] = outcome;
    $display("%s CODE_STATE %0d cycles from the carry: 0x%08h (%s), %s", name, offset, data, code_fields(data), side);
  endtask

  task automatic start_phase_move(input int offset);
    logic [31:0] state;
    longint stop;
    int seed;

    reset_code_count();
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      source.configure_channel(channel, SEARCH_G2, ahead_seed(channel), 0, NOMINAL_RATE, 32'd0, 32'd0,
                               PHASE_AMPLITUDE, 0, 32'd1);
      source.turn_carrier(channel, 32'(carry_sample(TRACK_SAMPLE, 2 * lead_chips(channel) + HALF_CHIPS) + 1));
    end
    wait_core_ready();
    reg_write(ALIGN_CONFIG, PHASE_ALIGN_CONFIG);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      reg_write(channel_register(channel, PRN_G2), 32'(SEARCH_G2));
    end

    source_run = 1'b1;
    source.stop_at(32'(TRACK_SAMPLE));
    source_to(TRACK_SAMPLE);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      start_tracking_ahead(channel, seed);
      if (seed != ahead_seed(channel)) begin
        fail($sformatf("%s tracking seed %0d, but the signal was laid out for %0d", channel_name(channel), seed,
                       ahead_seed(channel)));
      end
    end

    // one symbol ended and the phase still 0 in the third tracked period
    stop = carry_sample(TRACK_SAMPLE, 2 * HALF_CHIPS + 24);
    source.stop_at(32'(stop));
    source_to(stop);
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      reg_read(channel_register(channel, CODE_STATE), state);
      if (state[31:22] != {9'd1, 1'b0}) begin
        fail($sformatf("%s CODE_STATE 0x%08h (%s) in the third tracked period, expected symbol 1, period 0",
                       channel_name(channel), state, code_fields(state)));
      end
    end

    for (int channel = DOWN; channel <= LOAD; channel++) begin
      read_across_phase_move(channel, offset);
    end
  endtask

  task automatic run_code_state_phase();
    int first_seen [3];
    int last_seen [3];
    bit in_order;
    string name;

    cycle_limit = cycle + (PHASE_READS + 1) * 4 * PERIOD_CYCLES;
    foreach (phase_outcome[channel, index]) begin
      phase_outcome[channel][index] = READ_NONE;
    end

    for (int offset = PHASE_FIRST; offset <= PHASE_LAST; offset++) begin
      start_phase_move(offset);
    end

    // all three words seen, in order
    for (int channel = DOWN; channel <= LOAD; channel++) begin
      name = channel_name(channel);
      for (int kind = 0; kind < 3; kind++) begin
        first_seen[kind] = PHASE_LAST + 1;
        last_seen[kind] = PHASE_FIRST - 1;
      end
      for (int offset = PHASE_FIRST; offset <= PHASE_LAST; offset++) begin
        if (phase_outcome[channel][offset - PHASE_FIRST] == READ_NONE) begin
          fail($sformatf("%s CODE_STATE not read %0d cycles from the carry", name, offset));
        end
        for (int kind = 0; kind < 3; kind++) begin
          if (phase_outcome[channel][offset - PHASE_FIRST] == PHASE_KINDS[kind]) begin
            first_seen[kind] = offset < first_seen[kind] ? offset : first_seen[kind];
            last_seen[kind] = offset;
          end
        end
      end
      in_order = 1'b1;
      for (int kind = 0; kind < 3; kind++) begin
        if (first_seen[kind] > PHASE_LAST) begin
          fail($sformatf("%s CODE_STATE reads from cycle %0d to %0d never gave %s", name, PHASE_FIRST, PHASE_LAST,
                         PHASE_KIND_NAMES[kind]));
          in_order = 1'b0;
        end
        for (int later = kind + 1; later < 3; later++) begin
          if (last_seen[kind] > first_seen[later]) begin
            fail($sformatf("%s CODE_STATE read %s at cycle %0d, after %s at cycle %0d", name,
                           PHASE_KIND_NAMES[kind], last_seen[kind], PHASE_KIND_NAMES[later], first_seen[later]));
            in_order = 1'b0;
          end
        end
      end
      if (in_order) begin
        $display("%s CODE_STATE: old count up to cycle %0d, old phase from cycle %0d to %0d, new count from cycle %0d",
                 name, last_seen[0], first_seen[1], last_seen[1], first_seen[2]);
      end
    end
  endtask

  task automatic run_review2();
    play_case("review2");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    build_register_map();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);

    // The random start state run leaves both resets released at time zero.
    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_MINIMUM_NS);
      fork
        release_core();
        release_apb();
      join
      wait_core_ready();
      checks_armed = 1'b1;
    end

    case (test_name)
      "workload":   run_workload();
      "doppler":    run_doppler();
      "costas":     run_costas();
      "wrap":       run_wrap();
      "messages":   run_messages();
      "registers":  run_registers();
      "reset_core": run_reset_core();
      "reset_during_access": run_reset_during_access();
      "code_state": run_code_state();
      "code_state_phase": run_code_state_phase();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "review2":    run_review2();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // A second test in the same run, for a revision whose bench already has
    // the twelve runs that sign-off allows
    if ($value$plusargs("then=%s", second_test)) begin
      test_name = {test_name, " then ", second_test};
      if (second_test == "reset_during_access") begin
        run_reset_during_access();
      end else if (second_test == "code_state") begin
        run_code_state();
      end else if (second_test == "code_state_phase") begin
        run_code_state_phase();
      end else begin
        fail($sformatf("unknown test %s", second_test));
      end
    end

    if (checks_armed && bus_compares == 0) begin
      fail("the bus pipe was never compared");
    end
    finish_bench();
  end

endmodule
