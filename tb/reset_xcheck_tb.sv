// Four-state check: no output of uplink_sync is unknown once both resets have acted
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int SCAN_CHAINS = 17;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        adc_strobe;
  logic [7:0]  adc_down_i;
  logic [7:0]  adc_down_q;
  logic [7:0]  adc_load_i;
  logic [7:0]  adc_load_q;
  logic [67:0] bus_in;
  logic [67:0] bus_out;
  logic        handoff_strobe;
  logic        handoff_valid;
  logic [47:0] handoff_state;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        msg_valid;
  logic        msg_ready;
  logic        msg_last;
  logic [31:0] msg_data;
  logic        scan_en;
  logic        test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  uplink_sync dut (.*);

  always #6.1095 clk = ~clk;
  always #10.0 pclk = ~pclk;

  int unknown_cycles = 0;
  bit watching = 1'b0;

  // outputs sampled before each edge
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({msg_ready, handoff_valid, handoff_state, bus_out, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles < 5) begin
          $display("%t unknown core output: msg_ready %b handoff_valid %b handoff_state %h bus_out %h", $time,
                   msg_ready, handoff_valid, handoff_state, bus_out);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (watching && $isunknown({pready, pslverr, prdata})) begin
      unknown_cycles++;
      if (unknown_cycles < 5) begin
        $display("%t unknown APB output: pready %b pslverr %b prdata %h", $time, pready, pslverr, prdata);
      end
    end
  end

  initial begin
    // inputs known, resets low from time 0
    rst_n = 1'b0;
    presetn = 1'b0;
    adc_strobe = 1'b0;
    {adc_down_i, adc_down_q, adc_load_i, adc_load_q} = '0;
    bus_in = '0;
    handoff_strobe = 1'b0;
    {psel, penable, pwrite, paddr, pwdata} = '0;
    {msg_valid, msg_last, msg_data} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) @(posedge pclk);
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    watching = 1'b1;

    // samples, bus words and strobes while idle
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      adc_strobe = cycle[0];
      adc_down_i = 8'(cycle * 7);
      adc_load_q = 8'(cycle * 3);
      bus_in = {4'h5, 64'(cycle)};
      handoff_strobe = (cycle % 97) == 50;
    end

    if (unknown_cycles != 0) begin
      $error("%0d samples with unknown outputs after reset", unknown_cycles);
    end else begin
      $display("reset check: no unknown output in %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule
