// Testbench packets and transmitter

package demod_tb_pkg;

  localparam real PI = 3.14159265358979323846;

  // Modulation codes
  localparam int SQPSK = 0;
  localparam int QPSK  = 1;
  localparam int QAM16 = 2;
  localparam int QAM64 = 3;

  localparam int CODEWORD_BEATS = 42;

  // Register addresses
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONFIG  = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_PACKETS = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_ABORTS  = 12'h014;
  localparam logic [11:0] ADDR_ERRORS  = 12'h018;
  localparam logic [11:0] ADDR_CLEAR   = 12'h01C;
  localparam logic [11:0] ADDR_SATURATED = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h5247_4431;
  localparam logic [31:0] CONFIG_RESET = 32'h0001_0323;
  localparam logic [31:0] CONFIG_MASK  = 32'h0001_0777;

  // Random numbers, xorshift64*, so every simulator sees the same packets
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random_next();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic bit random_bit();
    return random_next() >> 63;
  endfunction

  function automatic real random_uniform();
    return (real'(random_next() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real random_gaussian();
    real u1 = random_uniform();
    real u2 = random_uniform();
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  // Carrier plan
  function automatic bit pilot_carrier(input int sc);
    int magnitude = (sc < 0) ? -sc : sc;
    return magnitude >= 10 && magnitude <= 150 && magnitude % 20 == 10;
  endfunction

  function automatic int data_carrier(input int d);
    int count = 0;
    int first = (d < 168) ? -177 : 2;
    int index = (d < 168) ? d : d - 168;
    for (int sc = first; sc <= first + 175; sc++) begin
      if (pilot_carrier(sc)) continue;
      if (count == index) return sc;
      count++;
    end
    return 0;
  endfunction

  function automatic int pilot_carrier_index(input int index);
    return (index < 8) ? -150 + 20 * index : 10 + 20 * (index - 8);
  endfunction

  function automatic int pilot_sign(input int index);
    int signs [16] = '{-1, 1, -1, 1, 1, -1, -1, -1, -1, -1, 1, 1, 1, -1, 1, 1};
    return signs[index];
  endfunction

  // Pilot polarity p_n of data symbol n
  function automatic int pilot_polarity(input int n);
    logic [6:0] state = 7'h7f;
    logic value = 1'b0;
    for (int m = 0; m <= n; m++) begin
      value = state[6] ^ state[3];
      state = {state[5:0], value};
    end
    return value ? -1 : 1;
  endfunction

  function automatic int symbol_llrs(input int modulation);
    case (modulation)
      SQPSK:   return 336;
      QPSK:    return 672;
      QAM16:   return 1344;
      default: return 2016;
    endcase
  endfunction

  function automatic int symbol_beats(input int modulation);
    return symbol_llrs(modulation) / 16;
  endfunction

  // Offset of beat b of a symbol from t0 + L
  function automatic int beat_offset(input int modulation, input int b);
    if (modulation == QAM16) return (b < 42) ? -206 + 2 * b : -82 + 2 * (b - 42);
    return -2 * (symbol_beats(modulation) - 1) + 2 * b;
  endfunction

  function automatic logic [39:0] header_word(input int modulation, input int symbols,
                                               input int tag, input int llr_scale);
    return {12'd0, 4'(llr_scale), 8'(tag), 14'(symbols), 2'(modulation)};
  endfunction

  function automatic logic [31:0] config_word(input int cir_shift, input int phase_gain,
                                              input int slope_gain, input bit track_enable);
    return {15'd0, track_enable, 5'd0, 3'(slope_gain), 1'b0, 3'(phase_gain), 1'b0, 3'(cir_shift)};
  endfunction

  // Channel and impairments of one packet
  class channel_c;
    int  taps = 1;
    int  delay [4] = '{0, 0, 0, 0};
    real tap_re [4] = '{1.0, 0.0, 0.0, 0.0};
    real tap_im [4] = '{0.0, 0.0, 0.0, 0.0};
    real phase = 0.0;         // turns at data symbol 0
    real phase_step = 0.0;    // turns per symbol
    real slope_step = 0.0;    // turns per subcarrier, added per symbol
    real noise = 0.0;         // rms per real component, in LSB
    real data_level = 1.0;    // data symbol level against the CIR
    int  tones = 0;
    int  tone_sc [4] = '{0, 0, 0, 0};
    real data_tone = 0.0;     // tone amplitude per sample in data symbols, in LSB

    // Set a mild multipath channel
    function void mild();
      taps = 3;
      delay = '{0, 2, 5, 0};
      tap_re = '{0.95, 0.22, -0.08, 0.0};
      tap_im = '{0.0, -0.12, 0.10, 0.0};
    endfunction

    // Set a harsher multipath channel with deeper notches
    function void harsh();
      taps = 4;
      delay = '{0, 3, 9, 17};
      tap_re = '{0.85, 0.35, -0.25, 0.12};
      tap_im = '{0.10, -0.30, 0.15, -0.10};
    endfunction

    function void response(input int sc, output real re, output real im);
      re = 0.0;
      im = 0.0;
      for (int t = 0; t < taps; t++) begin
        real angle = -2.0 * PI * real'(sc * delay[t]) / 512.0;
        re += tap_re[t] * $cos(angle) - tap_im[t] * $sin(angle);
        im += tap_re[t] * $sin(angle) + tap_im[t] * $cos(angle);
      end
    endfunction
  endclass

  // Inverse DFT, radix 2, x[n] = sum over k of X[k] exp(+j 2 pi k n / 512)
  function automatic void inverse_fft(inout real re [512], inout real im [512]);
    int j = 0;
    for (int i = 0; i < 512; i++) begin
      int bit_value;
      if (i < j) begin
        real t;
        t = re[i]; re[i] = re[j]; re[j] = t;
        t = im[i]; im[i] = im[j]; im[j] = t;
      end
      bit_value = 256;
      while (bit_value >= 1 && (j & bit_value) != 0) begin
        j ^= bit_value;
        bit_value >>= 1;
      end
      j |= bit_value;
    end
    for (int size = 2; size <= 512; size *= 2) begin
      int half = size / 2;
      for (int start = 0; start < 512; start += size) begin
        for (int k = 0; k < half; k++) begin
          real angle = 2.0 * PI * real'(k) / real'(size);
          real wr = $cos(angle);
          real wi = $sin(angle);
          int a = start + k;
          int b = a + half;
          real br = re[b] * wr - im[b] * wi;
          real bi = re[b] * wi + im[b] * wr;
          re[b] = re[a] - br;
          im[b] = im[a] - bi;
          re[a] = re[a] + br;
          im[a] = im[a] + bi;
        end
      end
    end
  endfunction

  function automatic logic [9:0] quantize(input real value, inout int clipped);
    longint level = longint'($floor(value + 0.5));
    if (level > 511) begin
      level = 511;
      clipped++;
    end
    if (level < -512) begin
      level = -512;
      clipped++;
    end
    return 10'(level);
  endfunction

  // Symbol level of one bit pattern, unit average power
  function automatic real level16(input bit sign_bit, input bit inner_bit);
    real level = inner_bit ? 1.0 : 3.0;
    return (sign_bit ? level : -level) / $sqrt(10.0);
  endfunction

  function automatic real level64(input bit sign_bit, input bit inner_bit, input bit middle_bit);
    real level = inner_bit ? (middle_bit ? 3.0 : 1.0) : (middle_bit ? 5.0 : 7.0);
    return (sign_bit ? level : -level) / $sqrt(42.0);
  endfunction

  // One packet with its expected outcome and what the monitors saw
  class packet_c;
    int id;
    int modulation;
    int symbols;
    int tag;
    int llr_scale;
    int cir_shift = 3;
    int phase_gain = 2;
    int slope_gain = 3;
    bit track_enable = 1'b1;
    logic [39:0] header;
    logic [39:0] beats [$];
    bit bits [$];
    logic [95:0] expect_data [$];
    bit expect_last [$];
    longint expect_sum;
    longint expect_saturated;
    int clipped;
    real amplitude;

    bit check_bits = 1'b0;
    int dut_bit_errors = 0;

    // West-port plan
    bit enters = 1'b1;
    longint header_edge = -1;
    longint cir_edge = -1;
    bit sent = 1'b0;

    // East-port record
    int received = 0;
    bit closed = 1'b0;
    longint close_edge = -1;
    longint last_beat_edge = -1;
    longint beat_edge [$];

    // MAC record
    bit reported = 1'b0;
    bit report_aborted = 1'b0;
    longint report_sum = 0;
    longint report_edge = -1;

    function new(input int id_value);
      id = id_value;
    endfunction

    function int total_beats();
      return symbols * symbol_beats(modulation);
    endfunction

    // Edge of beat j of this packet for latency L
    function longint beat_time(input int j, input int latency);
      int per_symbol = symbol_beats(modulation);
      int n = j / per_symbol;
      return cir_edge + 256 * (n + 1) + latency + beat_offset(modulation, j % per_symbol);
    endfunction

    function longint final_time(input int latency);
      return beat_time(total_beats() - 1, latency);
    endfunction

    function string describe();
      return $sformatf("packet %0d (tag %0d, modulation %0d, N %0d)", id, tag, modulation, symbols);
    endfunction

    // Place one symbol's bits on the data carriers, unit power per carrier
    function void map_symbol(input int n, ref real carrier_re [336], ref real carrier_im [336]);
      int per_symbol = symbol_llrs(modulation);
      int base = n * per_symbol;
      real r2 = $sqrt(2.0);
      real r10 = $sqrt(10.0);
      for (int i = 0; i < 168; i++) begin
        case (modulation)
          SQPSK: begin
            real dr = (bits[base + 2 * i] ? 1.0 : -1.0) / r2;
            real di = (bits[base + 2 * i + 1] ? 1.0 : -1.0) / r2;
            carrier_re[i] = dr;
            carrier_im[i] = di;
            carrier_re[i + 168] = dr;
            carrier_im[i + 168] = -di;
          end
          QPSK: begin
            real x0r = bits[base + 4 * i] ? 1.0 : -1.0;
            real x0i = bits[base + 4 * i + 1] ? 1.0 : -1.0;
            real x1r = bits[base + 4 * i + 2] ? 1.0 : -1.0;
            real x1i = bits[base + 4 * i + 3] ? 1.0 : -1.0;
            carrier_re[i] = (x0r + 2.0 * x1r) / r10;
            carrier_im[i] = (x0i + 2.0 * x1i) / r10;
            carrier_re[i + 168] = (-2.0 * x0r + x1r) / r10;
            carrier_im[i + 168] = (-2.0 * x0i + x1i) / r10;
          end
          QAM16: begin
            int q = i / 84;
            int m = i % 84;
            for (int upper = 0; upper < 2; upper++) begin
              int p = base + 672 * q + 336 * upper + 4 * m;
              carrier_re[i + 168 * upper] = level16(bits[p], bits[p + 1]);
              carrier_im[i + 168 * upper] = level16(bits[p + 2], bits[p + 3]);
            end
          end
          default: ;
        endcase
      end

      // Map 64-QAM by triples, bits 18k+6m .. 18k+6m+5 on carrier k+112m
      if (modulation == QAM64)
        for (int d = 0; d < 336; d++) begin
          int p = base + 18 * (d % 112) + 6 * (d / 112);
          carrier_re[d] = level64(bits[p], bits[p + 1], bits[p + 2]);
          carrier_im[d] = level64(bits[p + 3], bits[p + 4], bits[p + 5]);
        end
    endfunction

    // Build the burst: CIR then N data symbols through the channel
    function void transmit(input channel_c channel);
      real scale;
      clipped = 0;
      header = header_word(modulation, symbols, tag, llr_scale);
      bits.delete();
      beats.delete();
      for (int p = 0; p < symbols * symbol_llrs(modulation); p++) bits.push_back(random_bit());

      // Keep the CIR's main tap inside 10 bits at small cir_shift
      amplitude = 3400.0;
      scale = 450.0 * (2.0 ** cir_shift);
      if (scale < amplitude) amplitude = scale;

      // CIR, taps scaled by 2^-cir_shift
      begin
        real re [512];
        real im [512];
        for (int n = 0; n < 512; n++) begin
          re[n] = 0.0;
          im[n] = 0.0;
        end
        for (int t = 0; t < channel.taps; t++) begin
          re[channel.delay[t]] += amplitude * channel.tap_re[t] / (2.0 ** cir_shift);
          im[channel.delay[t]] += amplitude * channel.tap_im[t] / (2.0 ** cir_shift);
        end
        pack_symbol(re, im);
      end

      // Data symbols with drift, slope and noise
      for (int n = 0; n < symbols; n++) begin
        real carrier_re [336];
        real carrier_im [336];
        real re [512];
        real im [512];
        real phase = channel.phase + channel.phase_step * n;
        real slope = channel.slope_step * n;
        int polarity = pilot_polarity(n);
        map_symbol(n, carrier_re, carrier_im);
        for (int k = 0; k < 512; k++) begin
          re[k] = 0.0;
          im[k] = 0.0;
        end
        for (int c = 0; c < 352; c++) begin
          int sc;
          real sr, si, hr, hi, yr, yi, angle;
          if (c < 336) begin
            sc = data_carrier(c);
            sr = carrier_re[c];
            si = carrier_im[c];
          end else begin
            sc = pilot_carrier_index(c - 336);
            sr = real'(pilot_sign(c - 336) * polarity);
            si = 0.0;
          end
          channel.response(sc, hr, hi);
          angle = 2.0 * PI * (phase + slope * sc);
          yr = hr * sr - hi * si;
          yi = hr * si + hi * sr;
          if (c < 336) begin
            yr *= channel.data_level;
            yi *= channel.data_level;
          end
          re[(sc + 512) % 512] = (amplitude / 512.0) * (yr * $cos(angle) - yi * $sin(angle));
          im[(sc + 512) % 512] = (amplitude / 512.0) * (yr * $sin(angle) + yi * $cos(angle));
        end
        inverse_fft(re, im);
        add_tones(channel, re, im);
        if (channel.noise > 0.0)
          for (int k = 0; k < 512; k++) begin
            re[k] += channel.noise * random_gaussian();
            im[k] += channel.noise * random_gaussian();
          end
        pack_symbol(re, im);
      end
    endfunction

    // Add the channel's tones to a data symbol
    function void add_tones(input channel_c channel, ref real re [512], ref real im [512]);
      for (int t = 0; t < channel.tones; t++)
        for (int n = 0; n < 512; n++) begin
          real angle = 2.0 * PI * real'(channel.tone_sc[t] * n) / 512.0;
          re[n] += channel.data_tone * $cos(angle);
          im[n] += channel.data_tone * $sin(angle);
        end
    endfunction

    // Beat c carries x[c] and x[c+256]
    function void pack_symbol(ref real re [512], ref real im [512]);
      for (int c = 0; c < 256; c++)
        beats.push_back({quantize(im[c + 256], clipped), quantize(re[c + 256], clipped),
                         quantize(im[c], clipped), quantize(re[c], clipped)});
    endfunction

    // Expected beats, quality sum and saturated count from the reference model
    function void predict(input int width);
      demod_model_pkg::llr_beat_t model_beats [$];
      logic [39:0] burst [$];
      longint sum;
      longint saturated;
      burst = beats;
      demod_model_pkg::model_packet_report(width, header, burst, cir_shift, phase_gain, slope_gain,
                                           track_enable, model_beats, sum, saturated);
      expect_data.delete();
      expect_last.delete();
      foreach (model_beats[j]) begin
        expect_data.push_back(model_beats[j].data);
        expect_last.push_back(model_beats[j].last);
      end
      expect_sum = sum;
      expect_saturated = saturated;
    endfunction

    // Fill the packet and its expectation; returns the model's hard-decision errors
    function int prepare(input int modulation_value, input int symbols_value, input int llr_scale_value,
                         input logic [31:0] config_value, input channel_c channel, input bit check,
                         input int width);
      int count = 0;
      modulation = modulation_value;
      symbols = symbols_value;
      tag = (id * 37 + 5) & 255;
      llr_scale = llr_scale_value;
      cir_shift = int'(config_value[2:0]);
      phase_gain = int'(config_value[6:4]);
      slope_gain = int'(config_value[10:8]);
      track_enable = config_value[16];
      check_bits = check;
      transmit(channel);
      predict(width);
      if (!check) return 0;
      foreach (expect_data[j]) begin
        int beat_errors = bit_errors(j, expect_data[j]);
        count += beat_errors;
        if (beat_errors != 0)
          for (int k = 0; k < 16; k++) begin
            logic signed [5:0] llr = expect_data[j][6 * k +: 6];
            if (llr != 0 && (llr > 0) != bits[16 * j + k])
              $display("  %s position %0d: LLR %0d, bit %0d", describe(), 16 * j + k, llr, bits[16 * j + k]);
          end
      end
      return count;
    endfunction

    // Hard-decision errors of a beat against the transmitted bits; a zero LLR is an erasure
    function int bit_errors(input int j, input logic [95:0] data);
      int errors = 0;
      for (int k = 0; k < 16; k++) begin
        logic signed [5:0] llr = data[6 * k +: 6];
        bit decided = llr > 0;
        if (llr != 0 && decided != bits[16 * j + k]) errors++;
      end
      return errors;
    endfunction
  endclass

  // One west-port transfer: a header and its burst, possibly cut or disturbed
  class west_item_c;
    packet_c packet;
    logic [39:0] header;
    longint start_edge = -1;   // edge that samples the header, -1 at once
    bit wait_phase = 1'b0;     // header in the first cycle that smp_phase marks
    int delay_qtr = 0;         // clk_qtr edges skipped before the burst
    bit out_of_phase = 1'b0;
    int burst_length = -1;     // beats sent, -1 the whole burst
    int gap_at = -1;
    int gap_length = 1;
  endclass

  // Bench operation handed to the agent thread
  class command_c;
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe = 4'hf;
    logic [1:0] response = 2'b00;
    longint first;
    int count;
    bit done = 1'b0;
  endclass

endpackage
