// Synthetic SBAS signal on both ADC channels, the twin of model/signal_source.py
module signal_source (
  input  logic       clk,
  input  logic       run,
  output logic       adc_strobe,
  output logic [7:0] down_i,
  output logic [7:0] down_q,
  output logic [7:0] load_i,
  output logic [7:0] load_q
);

  localparam int HALF_CHIPS = 2046;
  localparam int SYMBOLS = 500;
  localparam int SLOTS = 64;
  localparam int NOISE_BITS = 16;
  localparam bit [31:0] NOISE_TAPS = 32'h8020_0003;
  localparam int COS_TABLE [32] = '{31, 30, 29, 26, 22, 17, 12, 6, 0, -6, -12, -17, -22, -26, -29, -30,
                                    -31, -30, -29, -26, -22, -17, -12, -6, 0, 6, 12, 17, 22, 26, 29, 30};
  localparam int SIN_TABLE [32] = '{0, 6, 12, 17, 22, 26, 29, 30, 31, 30, 29, 26, 22, 17, 12, 6,
                                    0, -6, -12, -17, -22, -26, -29, -30, -31, -30, -29, -26, -22, -17, -12, -6};

  // Declaration initializers run before any initial block, so the testbench
  // may configure the source at time 0 and a gate-level run's random fill
  // never reaches this state.
  bit [1022:0] chips [2] = '{default: '0};
  bit [249:0] messages [2][SLOTS] = '{default: '{default: '0}};
  bit message_valid [2][SLOTS] = '{default: '{default: 1'b0}};
  bit [10:0] half_chip [2] = '{default: '0};
  bit [31:0] half_chip_phase [2] = '{default: '0};
  bit [31:0] code_step [2] = '{default: 32'h0CCC_CCCD};
  bit [31:0] carrier_accumulator [2] = '{default: '0};
  bit [31:0] carrier_step [2] = '{default: '0};
  int signal_level [2] = '{default: 0};
  int noise_level [2] = '{default: 0};
  bit [31:0] noise_register [2] = '{default: 32'd1};
  int message_index [2] = '{default: 0};
  int message_symbol [2] = '{default: 0};
  int message_period [2] = '{default: 0};
  bit [31:0] turn_sample [2] = '{default: '1};
  bit [31:0] issued = '0;
  bit [31:0] origin = '0;
  bit [31:0] stop_sample = '1;
  bit strobe_q = 1'b0;
  bit [7:0] sample_out [4] = '{default: '0};

  // channel: 0 downlink, 1 load
  // g2_initial: initial G2 state as written to PRN_G2
  // code_chip, code_fraction: code phase at sample 0, in chips and 1/4096 chip
  // code_rate: code NCO word per sample (32'h0CCCCCCD is nominal)
  // carrier_frequency, carrier_phase: 32-bit phase step per sample and phase at sample 0
  // amplitude, noise_amplitude: 0 to 127
  // noise_seed: start of the noise register (0 is taken as 1)
  task automatic configure_channel(input int channel, input bit [9:0] g2_initial, input int code_chip,
                                   input int code_fraction, input bit [31:0] code_rate,
                                   input bit [31:0] carrier_frequency, input bit [31:0] carrier_phase,
                                   input int amplitude, input int noise_amplitude,
                                   input bit [31:0] noise_seed);
    bit [10:1] g1;
    bit [10:1] g2;

    g1 = '1;
    g2 = g2_initial;
    for (int chip = 0; chip < 1023; chip++) begin
      chips[channel][chip] = g1[10] ^ g2[10];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end

    half_chip[channel] = 11'(2 * code_chip + (code_fraction >> 11));
    half_chip_phase[channel] = 32'(code_fraction & 'h7FF) << 21;
    code_step[channel] = code_rate;
    carrier_step[channel] = carrier_frequency;
    carrier_accumulator[channel] = carrier_phase;
    signal_level[channel] = amplitude;
    noise_level[channel] = noise_amplitude;
    noise_register[channel] = noise_seed == 0 ? 32'd1 : noise_seed;
  endtask

  // index: message slot 0 to 63 (a message follows the one in the slot before it)
  // bits: bit j of the message is sent j-th
  task automatic set_message(input int channel, input int index, input bit [249:0] bits);
    messages[channel][index % SLOTS] = bits;
    message_valid[channel][index % SLOTS] = 1'b1;
  endtask

  // The next sample belongs to this message, symbol (0 to 499) and code period within it (0 or 1).
  task automatic start_message(input int channel, input int index, input int symbol, input int period);
    message_index[channel] = index % SLOTS;
    message_symbol[channel] = symbol;
    message_period[channel] = period;
  endtask

  // From this sample number on, the channel's carrier is turned by half a cycle.
  task automatic turn_carrier(input int channel, input bit [31:0] sample);
    turn_sample[channel] = sample;
  endtask

  // Count samples from zero again, as at the release of a core reset. The
  // testbench configures the channels again with it.
  task automatic restart_count();
    origin = issued;
  endtask

  // Issue no sample numbered sample or later until a later stop is set ('1 runs on).
  task automatic stop_at(input bit [31:0] sample);
    stop_sample = sample;
  endtask

  // Samples issued since the start or the last restart, which is also the
  // number of the next sample.
  function automatic bit [31:0] sample_count();
    return issued - origin;
  endfunction

  task automatic wait_count(input bit [31:0] count);
    while (sample_count() < count) begin
      @(posedge clk);
    end
  endtask

  function automatic bit message_bit(input int channel, input int index, input int position);
    int previous;

    previous = (index + SLOTS - 1) % SLOTS;
    if (position >= 0) begin
      return messages[channel][index][position];
    end
    if (message_valid[channel][previous]) begin
      return messages[channel][previous][250 + position];
    end
    return 1'b0;
  endfunction

  // K=7 rate 1/2 code, generators 171 and 133 octal
  function automatic bit encoded_symbol(input int channel, input int index, input int symbol);
    bit [6:0] register_bits;

    for (int age = 0; age < 7; age++) begin
      register_bits[6 - age] = message_bit(channel, index, (symbol >> 1) - age);
    end
    if (symbol % 2 == 1) begin
      return ^(register_bits & 7'o133);
    end
    return ^(register_bits & 7'o171);
  endfunction

  function automatic int saturate(input int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  task automatic next_sample(input int channel, output bit [7:0] in_phase, output bit [7:0] quadrature);
    bit [31:0] phase;
    bit [4:0] table_index;
    bit [15:0] noise_word;
    bit [32:0] code_sum;
    int signed_amplitude;
    int noise_i;
    int noise_q;

    // sample from the current state
    signed_amplitude = signal_level[channel];
    if (chips[channel][10'(half_chip[channel] >> 1)] ^
        encoded_symbol(channel, message_index[channel], message_symbol[channel])) begin
      signed_amplitude = -signed_amplitude;
    end
    phase = carrier_accumulator[channel];
    if (sample_count() >= turn_sample[channel]) begin
      phase = phase + 32'h8000_0000;
    end
    table_index = phase[31:27];

    for (int step = 0; step < NOISE_BITS; step++) begin
      noise_word[step] = noise_register[channel][0];
      noise_register[channel] = noise_register[channel] >> 1;
      if (noise_word[step]) begin
        noise_register[channel] = noise_register[channel] ^ NOISE_TAPS;
      end
    end
    noise_i = (int'($signed(noise_word[7:0])) * noise_level[channel]) >>> 7;
    noise_q = (int'($signed(noise_word[15:8])) * noise_level[channel]) >>> 7;

    in_phase = 8'(saturate(((signed_amplitude * COS_TABLE[table_index]) >>> 5) + noise_i));
    quadrature = 8'(saturate(((signed_amplitude * SIN_TABLE[table_index]) >>> 5) + noise_q));

    // advance code, message and carrier
    code_sum = {1'b0, half_chip_phase[channel]} + {1'b0, code_step[channel]};
    half_chip_phase[channel] = code_sum[31:0];
    if (code_sum[32]) begin
      half_chip[channel] = half_chip[channel] + 1'b1;
    end
    if (half_chip[channel] == 11'(HALF_CHIPS)) begin
      half_chip[channel] = '0;
      message_period[channel] = 1 - message_period[channel];
      if (message_period[channel] == 0) begin
        message_symbol[channel] = message_symbol[channel] + 1;
      end
      if (message_symbol[channel] == SYMBOLS) begin
        message_symbol[channel] = 0;
        message_index[channel] = (message_index[channel] + 1) % SLOTS;
      end
    end
    carrier_accumulator[channel] = carrier_accumulator[channel] + carrier_step[channel];
  endtask

  // One sample every other cycle while running and short of the stop
  always @(posedge clk) begin
    bit [7:0] sample_i [2];
    bit [7:0] sample_q [2];

    if (run && !strobe_q && sample_count() < stop_sample) begin
      for (int channel = 0; channel < 2; channel++) begin
        next_sample(channel, sample_i[channel], sample_q[channel]);
      end
      sample_out <= '{sample_i[0], sample_q[0], sample_i[1], sample_q[1]};
      issued <= issued + 1;
      strobe_q <= 1'b1;
    end else begin
      strobe_q <= 1'b0;
    end
  end

  assign adc_strobe = strobe_q;
  assign down_i = sample_out[0];
  assign down_q = sample_out[1];
  assign load_i = sample_out[2];
  assign load_q = sample_out[3];

endmodule
