// Cycle model of the kit's sky130_sram_2kbyte_1rw1r_32x512_8 for simulation: inputs are taken on the
// rising edge, and the write and the read happen at the falling edge, as in the kit's view.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [511:0];
  logic        select0_q;
  logic        write0_q;
  logic [3:0]  mask0_q;
  logic [8:0]  address0_q;
  logic [31:0] data0_q;
  logic        select1_q;
  logic [8:0]  address1_q;

  // port 0 inputs
  always_ff @(posedge clk0) begin
    select0_q  <= ~csb0;
    write0_q   <= ~web0;
    mask0_q    <= wmask0;
    address0_q <= addr0;
    data0_q    <= din0;
  end

  // port 0 write and read
  always_ff @(negedge clk0) begin
    if (select0_q && write0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0_q[lane]) begin
          memory[address0_q][lane*8 +: 8] <= data0_q[lane*8 +: 8];
        end
      end
    end
    if (select0_q && !write0_q) begin
      dout0 <= memory[address0_q];
    end
  end

  // port 1
  always_ff @(posedge clk1) begin
    select1_q  <= ~csb1;
    address1_q <= addr1;
  end

  always_ff @(negedge clk1) begin
    if (select1_q) begin
      dout1 <= memory[address1_q];
    end
  end

endmodule
