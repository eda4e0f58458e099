// Runs tb/signal_source.sv on one vector file and prints what check_source.py compares
module source_check_tb;

  localparam int WORDS = 4096;
  localparam int SOURCE = 3;
  localparam int MESSAGE = 4;
  localparam int START = 5;
  localparam int TURN = 6;
  localparam int LEVEL = 13;

  logic clk = 1'b0;
  logic run = 1'b0;
  logic adc_strobe;
  logic [7:0] down_i;
  logic [7:0] down_q;
  logic [7:0] load_i;
  logic [7:0] load_q;
  logic [31:0] vectors [WORDS];
  bit [31:0] checksum [4] = '{default: '0};
  bit [31:0] last_sample;
  bit [31:0] window;
  string path;

  signal_source u_source (.*);

  always #5 clk = ~clk;

  function automatic bit [249:0] message_bits(input int address);
    bit [255:0] words;

    for (int word = 0; word < 8; word++) begin
      words[32 * word +: 32] = vectors[address + word];
    end
    return words[249:0];
  endfunction

  // Checksum weights repeat every 65,521 samples so that numpy can form the same sum.
  always @(posedge clk) begin
    bit [31:0] weight;
    bit [31:0] number;

    if (adc_strobe) begin
      number = u_source.sample_count() - 1;
      weight = number % 65521 + 1;
      checksum[0] <= checksum[0] + weight * 32'($signed(down_i));
      checksum[1] <= checksum[1] + weight * 32'($signed(down_q));
      checksum[2] <= checksum[2] + weight * 32'($signed(load_i));
      checksum[3] <= checksum[3] + weight * 32'($signed(load_q));
      if (number < window || number + window >= last_sample) begin
        $display("SAMPLE %0d %0d %0d %0d %0d", number, $signed(down_i), $signed(down_q), $signed(load_i),
                 $signed(load_q));
      end
    end
  end

  initial begin
    int events;
    int first;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 2000;
    end
    $readmemh(path, vectors);
    events = vectors[1];
    first = vectors[2];
    last_sample = vectors[3];

    for (int number = 0; number < events; number++) begin
      int base;
      int channel;

      base = first + 8 * number;
      channel = vectors[base + 2];
      u_source.stop_at(vectors[base + 1]);
      run = 1'b1;
      u_source.wait_count(vectors[base + 1]);
      case (vectors[base])
        SOURCE: begin
          int record;

          record = vectors[base + 7];
          u_source.configure_channel(channel, vectors[record][9:0], vectors[record + 1], vectors[record + 2],
                                     vectors[record + 3], vectors[record + 4], vectors[record + 5],
                                     vectors[record + 6], vectors[record + 7], vectors[record + 8]);
        end
        MESSAGE: u_source.set_message(channel, vectors[base + 3], message_bits(vectors[base + 7]));
        START: u_source.start_message(channel, vectors[base + 3], vectors[base + 4], vectors[base + 5]);
        TURN: u_source.turn_carrier(channel, vectors[base + 3]);
        LEVEL: u_source.signal_level[channel] = int'(vectors[base + 3]);
        default: ;
      endcase
    end

    u_source.stop_at(last_sample);
    u_source.wait_count(last_sample);
    repeat (4) @(posedge clk);
    $display("CHECKSUM %0d %0d %0d %0d %0d", last_sample, checksum[0], checksum[1], checksum[2], checksum[3]);
    $finish;
  end

endmodule
