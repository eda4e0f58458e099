// Port 0 of the 512 x 32 macro with captured read data
module sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [8:0]  address_n;
  logic [8:0]  macro_address;
  logic [31:0] macro_read_data;
  logic        macro_clk;
  logic        capture_clk;
  logic        read_pending_q;
  logic [31:0] rdata_q;

  // address drivers
  // addr0 allows only 40 ps of slew, which a size-16 inverter meets only when
  // it stands at the pin. Each bit gets its own, fed with the complement so
  // that addr0 still carries the true address.
  assign address_n = ~address;

  for (genvar i = 0; i < 9; i++) begin : gen_address
    sky130_fd_sc_hd__inv_16 u_address_inverter (
      .A (address_n[i]),
      .Y (macro_address[i])
    );
  end

  // macro clock
  // The macro charges its full internal power on every clk0 edge, selected or not, so port 0
  // is clocked only in the cycles that present an access. The gate latches the select while
  // the clock is low, so the pulse carries exactly the cycles in which csb0 is low.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // macro, port 1 tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (macro_address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // read capture
  // The macro samples a read at the end of the cycle that presents it and
  // drives dout0 after the next falling edge. The word is caught on the
  // following rising edge, so read_data holds it from the second cycle after
  // the request until the next read. The flops take dout0 with no logic in
  // front because only half a cycle is left for the wire. The wrapper has no
  // reset, so read_pending_q settles at the first edge with select low.
  always_ff @(posedge clk) begin
    read_pending_q <= select & ~write;
  end

  // capture clock, open only after a read
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_q <= macro_read_data;
  end

  assign read_data = rdata_q;

endmodule
