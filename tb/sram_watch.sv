// Port-0 watch on the SRAM models for the reset run, bound in by make reset-run
module sram_watch #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input logic                    clk0,
  input logic                    csb0,
  input logic                    web0,
  input logic [ADDRESS_BITS-1:0] addr0,
  input logic [DATA_BITS-1:0]    din0
);

  logic [DATA_BITS-1:0]    shadow [2**ADDRESS_BITS];
  realtime                 access_time = -1.0e9;
  logic                    access_write = 1'b0;
  logic [ADDRESS_BITS-1:0] access_address = '0;
  bit                      message_store;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    message_store = contains($sformatf("%m"), "u_msg_store");
  end

  // accesses taken at rising edges
  always @(posedge clk0) begin
    if (csb0 === 1'b0) begin
      if (uplink_sync_tb.rst_n !== 1'b1) begin
        $error("%m: access to word %0d taken at a rising edge while rst_n is low", addr0);
      end
      access_time = $realtime;
      access_write = !web0;
      access_address = addr0;
      if (!web0) begin
        shadow[addr0] = din0;
      end
    end
  end

  // what was in flight when the core reset was asserted
  always @(negedge uplink_sync_tb.rst_n) begin
    if (uplink_sync_tb.test_name != "" && $realtime - access_time < uplink_sync_tb.clk_period_ns) begin
      $display("sram watch: rst_n fell %0.3f ns after a %s of word %0d in %m", $realtime - access_time,
               access_write ? "write" : "read", access_address);
    end
  end

  // The message that the testbench loads after a reset goes into slot 0.
  always @(uplink_sync_tb.stored_messages) begin
    if (message_store) begin
      for (int word = 0; word < 8; word++) begin
        if (shadow[word] !== uplink_sync_tb.stored_message[word]) begin
          $error("%m: word %0d of the message after the reset written as 0x%08h, sent as 0x%08h", word, shadow[word],
                 uplink_sync_tb.stored_message[word]);
        end
      end
      $display("sram watch: message %0d after a reset checked in %m", uplink_sync_tb.stored_messages);
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_watch #(9, 32) u_watch (
  .clk0  (clk0),
  .csb0  (csb0),
  .web0  (web0),
  .addr0 (addr0),
  .din0  (din0)
);

bind sky130_sram_1kbyte_1rw1r_8x1024_8 sram_watch #(10, 8) u_watch (
  .clk0  (clk0),
  .csb0  (csb0),
  .web0  (web0),
  .addr0 (addr0),
  .din0  (din0)
);
