// Up to eight search correlators behind one clock gate, with their replica chips
module search_group #(
  parameter int WIDTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        transfer_request,
  input  logic        advance,
  input  logic        chip_in,
  output logic        chip_out,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [18:0] shift_in_i,
  input  logic [18:0] shift_in_q,
  output logic [18:0] head_i,
  output logic [18:0] head_q
);

  logic             transfer_q;
  logic             gated_clk;
  logic [7:0]       sample_i_q;
  logic [7:0]       sample_q_q;
  logic [WIDTH-1:0] chip_q;
  logic [18:0]      hold_i [WIDTH+1];
  logic [18:0]      hold_q [WIDTH+1];

  // transfer, local copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
    end else begin
      transfer_q <= transfer_request;
    end
  end

  // clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (active | transfer_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sample, local copy
  // The copy is zero outside the one cycle that accumulates it, because the
  // gate also opens for the transfer and the dump.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i_q <= '0;
      sample_q_q <= '0;
    end else begin
      sample_i_q <= sample_i;
      sample_q_q <= sample_q;
    end
  end

  // replica chips
  always_ff @(posedge clk) begin
    if (advance) begin
      chip_q <= {chip_in, chip_q[WIDTH-1:1]};
    end
  end

  assign chip_out = chip_q[0];

  // correlators
  assign hold_i[WIDTH] = shift_in_i;
  assign hold_q[WIDTH] = shift_in_q;

  for (genvar k = 0; k < WIDTH; k++) begin : gen_correlator
    search_correlator u_correlator (
      .clk        (gated_clk),
      .chip       (chip_q[k]),
      .transfer   (transfer_q),
      .sample_i   (sample_i_q),
      .sample_q   (sample_q_q),
      .shift_in_i (hold_i[k+1]),
      .shift_in_q (hold_q[k+1]),
      .hold_i     (hold_i[k]),
      .hold_q     (hold_q[k])
    );
  end

  assign head_i = hold_i[0];
  assign head_q = hold_q[0];

endmodule
