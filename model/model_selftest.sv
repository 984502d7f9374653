// Reference model self-test

module model_selftest;
  import demod_model_pkg::*;
  import demod_stimulus_pkg::*;

  int failures = 0;
  longint unsigned seed;

  // Record one check
  function automatic void check(input bit ok, input string name);
    if (!ok) begin
      failures++;
      $display("FAIL %s", name);
    end
  endfunction

  // SQNR of the model FFT against the double-precision DFT, in dB
  function automatic real fft_sqnr(input int width, input bins_t x_re, input bins_t x_im);
    bins_t f_re, f_im;
    rspectrum_t x, y;
    real scale = 2.0 ** ((width < 15) ? width - 15 : 0);
    real signal = 0.0, error = 0.0;
    fft512(width, x_re, x_im, f_re, f_im);
    for (int n = 0; n < 512; n++) begin
      x.re[n] = real'(x_re[n]);
      x.im[n] = real'(x_im[n]);
    end
    forward_dft(x, y);
    for (int k = 0; k < 512; k++) begin
      real dr = real'(f_re[k]) - scale * y.re[k];
      real di = real'(f_im[k]) - scale * y.im[k];
      signal += (scale * y.re[k]) ** 2 + (scale * y.im[k]) ** 2;
      error += dr * dr + di * di;
    end
    return 10.0 * $log10(signal / (error + 1e-30));
  endfunction

  // OFDM-like random symbol at a back-off
  function automatic void random_symbol(input int modulation, input real backoff_db,
                                        output bins_t re, output bins_t im);
    symbol_bits_t bits;
    rspectrum_t x, flat, y;
    for (int p = 0; p < 2016; p++) bits[p] = random_bit(seed);
    map_symbol(modulation, bits, 1, x);
    for (int k = 0; k < 512; k++) begin
      flat.re[k] = 1.0;
      flat.im[k] = 0.0;
    end
    data_samples(x, flat, backoff_alpha(backoff_db), 0.0, 0.0, 0.0, seed, y);
    void'(quantize10(y, re, im));
  endfunction

  // Constants
  task automatic test_constants();
    $display("constants");
    check(KC == round_constant(2.0 ** 40 / (2.0 * PI)), "Kc");
    check(KS == round_constant(2.0 ** 48 / (2.0 * PI)), "Ks");
    check(T16 == round_constant(1024.0 * 2.0 / $sqrt(10.0)), "T16");
    check(T64A == round_constant(1024.0 * 4.0 / $sqrt(42.0)), "T64a");
    check(T64B == round_constant(1024.0 * 2.0 / $sqrt(42.0)), "T64b");
    for (int width = 11; width <= 14; width++) begin
      longint c, s;
      twiddle_coefficient(width, 1, 8, c, s);
      $display("  W8 coefficient at W=%0d: (%0d, %0d)", width, c, s);
    end
  endtask

  // FFT against the DFT
  task automatic test_fft();
    bins_t re, im;
    real sqnr;
    $display("fft");
    for (int trial = 0; trial < 4; trial++) begin
      random_symbol(MOD_QAM64, 12.0, re, im);
      begin
        bins_t wide_re, wide_im;
        foreach (re[n]) begin
          wide_re[n] = re[n] <<< 10;
          wide_im[n] = im[n] <<< 10;
        end
        sqnr = fft_sqnr(30, wide_re, wide_im);
        if (trial == 0) $display("  W=30, input shifted up 10 bits: SQNR %.1f dB", sqnr);
        check(sqnr > 100.0, $sformatf("FFT structure W=30 SQNR %.1f dB", sqnr));
      end
      for (int width = 11; width <= 14; width++) begin
        sqnr = fft_sqnr(width, re, im);
        if (trial == 0) $display("  W=%0d SQNR %.1f dB (12 dB back-off)", width, sqnr);
        check(sqnr > 6.0 * width - 42.0, $sformatf("FFT W=%0d SQNR %.1f dB", width, sqnr));
      end
    end

    // Single tone per bin for the bin order
    for (int k = 0; k < 512; k += 37) begin
      bins_t f_re, f_im;
      for (int n = 0; n < 512; n++) begin
        re[n] = round_constant(400.0 * $cos(2.0 * PI * k * n / 512.0));
        im[n] = round_constant(400.0 * $sin(2.0 * PI * k * n / 512.0));
      end
      fft512(20, re, im, f_re, f_im);
      check(f_re[k] > 204000 && f_re[k] < 205600, $sformatf("tone at bin %0d gives %0d", k, f_re[k]));
    end
  endtask

  // CIR FFT with m fewer scaled stages, and the channel gain it gives
  task automatic test_cir_fft();
    taps_t taps;
    rspectrum_t response, ideal, dft;
    $display("cir fft");
    taps.count = 3;
    taps.delay = '{0, 3, 9, 0, 0, 0, 0, 0};
    taps.re = '{0.55, 0.25, -0.12, 0.0, 0.0, 0.0, 0.0, 0.0};
    taps.im = '{0.55, -0.15, 0.08, 0.0, 0.0, 0.0, 0.0, 0.0};
    channel_response(taps, response);
    for (int band_limited = 0; band_limited < 2; band_limited++)
      for (int cir_shift = 3; cir_shift <= 7; cir_shift += 2) begin
        bins_t re, im, f_re, f_im, d_re, d_im;
        rspectrum_t quantized;
        int clipped = 0;
        cir_samples(response, backoff_alpha(12.0), cir_shift, band_limited[0], ideal);
        check(quantize10(ideal, re, im) == 0, "CIR fits 10 bits");
        foreach (re[n]) begin
          quantized.re[n] = real'(re[n]);
          quantized.im[n] = real'(im[n]);
        end
        forward_dft(quantized, dft);
        for (int width = 11; width <= 14; width++) begin
          int m = cir_unscaled_stages(width, cir_shift);
          real scale = 2.0 ** (width - 15 + m);
          real signal = 0.0, error = 0.0, g_error = 0.0, g_sum = 0.0, data_error = 0.0;
          real sqnr, data_sqnr;
          string kind = band_limited ? "band-limited" : "tap";
          channel_t channel;
          fft512_stages(width, 15 - width - m, 1'b0, re, im, f_re, f_im, clipped);
          check(clipped == 0, $sformatf("CIR FFT W=%0d cir_shift %0d saturates %0d values", width, cir_shift, clipped));
          model_cir_symbol(width, cir_shift, re, im, channel);
          fft512_cir(width, 0, re, im, d_re, d_im);
          fft512(width, re, im, f_re, f_im);
          check(d_re == f_re && d_im == f_im, "CIR FFT at cir_shift 0 equals the data FFT");
          for (int d = 0; d < 336; d++) begin
            int k = subcarrier_bin(data_subcarrier(d));
            real hr = scale * dft.re[k], hi = scale * dft.im[k];
            real g = (hr * hr + hi * hi) * (2.0 ** (cir_shift - 2 * m - (width - 4)));
            signal += hr * hr + hi * hi;
            error += (real'(channel.hr[k]) - hr) ** 2 + (real'(channel.hi[k]) - hi) ** 2;
            data_error += (real'(f_re[k]) - hr / 2.0 ** m) ** 2 + (real'(f_im[k]) - hi / 2.0 ** m) ** 2;
            g_sum += g;
            g_error += (real'(channel.gain[k]) - g) ** 2;
          end
          sqnr = 10.0 * $log10(signal / error);
          data_sqnr = 10.0 * $log10(signal / 2.0 ** (2 * m) / data_error);
          if (width == 12 || width == 14)
            $display("  %s CIR, cir_shift %0d, W=%0d: m %0d, H SQNR %.1f dB (%.1f dB with all stages scaled), g SQNR %.1f dB, mean g %.0f",
                     kind, cir_shift, width, m, sqnr, data_sqnr,
                     10.0 * $log10(g_sum * g_sum / 336.0 / g_error), g_sum / 336.0);
          check(sqnr > data_sqnr + 4.0 * m, $sformatf("CIR FFT W=%0d cir_shift %0d SQNR %.1f dB", width, cir_shift, sqnr));
        end
      end
  endtask

  // Rotation identity and accuracy
  task automatic test_rotation();
    int worst = 0;
    $display("rotation");
    for (int trial = 0; trial < 2000; trial++) begin
      longint re = longint'(random_next(seed) % 16384) - 8192;
      longint im = longint'(random_next(seed) % 16384) - 8192;
      longint theta = longint'(random_next(seed) % 65536);
      longint re_out, im_out;
      real angle;
      rotate(re, im, rotation_angle(0, 0, int'(random_next(seed) % 355) - 177), re_out, im_out);
      check(re_out == re && im_out == im, "identity at phase 0");
      rotate(re, im, theta, re_out, im_out);
      angle = 2.0 * PI * real'(((theta + 32) >> 6) % 1024) / 1024.0;
      begin
        real er = real'(re) * $cos(angle) + real'(im) * $sin(angle) - real'(re_out);
        real ei = real'(im) * $cos(angle) - real'(re) * $sin(angle) - real'(im_out);
        int e = int'($ceil(((er < 0) ? -er : er) > ((ei < 0) ? -ei : ei) ? ((er < 0) ? -er : er) : ((ei < 0) ? -ei : ei)));
        if (e > worst) worst = e;
      end
    end
    $display("  largest rotation error against the table angle: %0d LSB", worst);
    check(worst <= 6, "rotation error");
    check(rotation_angle(100, 1 << 12, -10) == wrap16(100 - 160), "rotation angle slope");
  endtask

  // Hard decisions on noiseless constellations
  task automatic test_demapper();
    $display("demapper");
    for (int modulation = 0; modulation < 4; modulation++) begin
      int wrong = 0, zeros = 0;
      for (int trial = 0; trial < 20; trial++) begin
        symbol_bits_t bits;
        rspectrum_t x;
        longint gain [336];
        for (int p = 0; p < 2016; p++) bits[p] = random_bit(seed);
        map_symbol(modulation, bits, 1, x);
        for (int d = 0; d < 336; d++) gain[d] = 100 + longint'(random_next(seed) % 20000);
        if (modulation <= MOD_QPSK)
          for (int d = 168; d < 336; d++) gain[d] = gain[d - 168];
        for (int i = 0; i < 168; i++) begin
          int dl = read_lower_carrier(modulation, i);
          int du = read_upper_carrier(modulation, i);
          int kl = subcarrier_bin(data_subcarrier(dl));
          int ku = subcarrier_bin(data_subcarrier(du));
          longint llr [12];
          int position [12];
          int count = demap_read(modulation, 0, i,
                                 round_constant(gain[dl] * x.re[kl]), round_constant(gain[dl] * x.im[kl]),
                                 round_constant(gain[du] * x.re[ku]), round_constant(gain[du] * x.im[ku]),
                                 gain[dl], gain[du], llr, position);
          for (int j = 0; j < count; j++) begin
            if (llr[j] == 0) zeros++;
            else if ((llr[j] > 0) != bits[position[j]]) wrong++;
          end
        end
      end
      $display("  modulation %0d: %0d wrong, %0d zero", modulation, wrong, zeros);
      check(wrong == 0 && zeros == 0, $sformatf("hard decisions modulation %0d", modulation));
    end
  endtask

  // DCM and SQPSK combining against double-precision values
  task automatic test_combining();
    int worst = 0;
    $display("combining");
    for (int trial = 0; trial < 200; trial++) begin
      symbol_bits_t bits;
      rspectrum_t x;
      longint g = 500 + longint'(random_next(seed) % 5000);
      for (int p = 0; p < 2016; p++) bits[p] = random_bit(seed);
      for (int modulation = 0; modulation < 2; modulation++) begin
        int i = int'(random_next(seed) % 168);
        int kl = subcarrier_bin(data_subcarrier(i));
        int ku = subcarrier_bin(data_subcarrier(i + 168));
        longint llr [12];
        int position [12];
        int count;
        map_symbol(modulation, bits, 1, x);
        count = demap_read(modulation, 9, i,
                           round_constant(g * x.re[kl]), round_constant(g * x.im[kl]),
                           round_constant(g * x.re[ku]), round_constant(g * x.im[ku]), g, g, llr, position);
        for (int j = 0; j < count; j++) begin
          // Expect 2 g s for SQPSK and sqrt(5) g x for DCM
          real ideal = ((modulation == MOD_SQPSK) ? 2.0 : $sqrt(5.0)) * real'(g) / $sqrt(2.0)
                       * (bits[position[j]] ? 1.0 : -1.0);
          longint expect_llr = llr_quantize(round_constant(ideal), 9);
          int e = int'(llr[j] - expect_llr);
          if (e < 0) e = -e;
          if (e > worst) worst = e;
        end
      end
    end
    $display("  largest combining error at llr_scale 9: %0d", worst);
    check(worst <= 1, "combining");

    // Unsaturated metric check with a large scale
    begin
      longint llr [12];
      int position [12];
      void'(demap_read(MOD_QPSK, 6, 5, 300, -200, -700, 100, 0, 0, llr, position));
      check(llr[0] == llr_quantize(300 + 1400, 6) && llr[1] == llr_quantize(-200 - 200, 6) &&
            llr[2] == llr_quantize(600 - 700, 6) && llr[3] == llr_quantize(-400 + 100, 6), "DCM formula");
      check(position[0] == 20 && position[3] == 23, "DCM positions");
      void'(demap_read(MOD_SQPSK, 5, 7, 300, -200, -700, 100, 0, 0, llr, position));
      check(llr[0] == llr_quantize(-400, 5) && llr[1] == llr_quantize(-300, 5), "SQPSK formula");
      check(position[0] == 14 && position[1] == 15, "SQPSK positions");
    end
  endtask

  // Read order and codeword coverage
  task automatic test_tables();
    $display("tables");
    check(data_subcarrier(0) == -177 && data_subcarrier(167) == -2, "lower data carriers");
    check(data_subcarrier(168) == 2 && data_subcarrier(335) == 177, "upper data carriers");
    for (int d = 0; d < 335; d++) begin
      check(!is_pilot_subcarrier(data_subcarrier(d)), "data carrier is no pilot");
      if (d != 167) check(data_subcarrier(d + 1) > data_subcarrier(d), "data carriers ascend");
    end
    check(subcarrier_bank_address(-1) == 255 && subcarrier_upper_band(-1) == 0, "lower band address");
    check(subcarrier_bank_address(177) == 177 && subcarrier_upper_band(177) == 1, "upper band address");

    for (int modulation = 0; modulation < 4; modulation++) begin
      int lower_seen [336], upper_seen [336];
      int stream_seen [2016];
      int codeword_seen [3][672];
      int streams = (modulation == MOD_SQPSK) ? 2 : 1;
      int last_lower = -1, last_upper = -1;
      foreach (lower_seen[d]) begin
        lower_seen[d] = 0;
        upper_seen[d] = 0;
      end
      foreach (codeword_seen[q, p]) codeword_seen[q][p] = 0;
      for (int i = 0; i < 168; i++) begin
        int dl = read_lower_carrier(modulation, i);
        int du = read_upper_carrier(modulation, i);
        if (dl >= 0 && dl < 168) lower_seen[dl]++;
        if (du >= 168 && du < 336) upper_seen[du]++;
        if (modulation == MOD_QAM64) begin
          int first_lower = llr_stream_position(modulation, i, 1'b0, 0);
          int first_upper = llr_stream_position(modulation, i, 1'b1, 0);
          check(first_lower > last_lower && first_upper > last_upper, "64-QAM read order sorted");
          last_lower = first_lower;
          last_upper = first_upper;
        end
      end
      for (int d = 0; d < 168; d++)
        check(lower_seen[d] == 1 && upper_seen[d + 168] == 1,
              $sformatf("read order permutation, modulation %0d carrier %0d", modulation, d));

      for (int n = 0; n < streams; n++) begin
        foreach (stream_seen[p]) stream_seen[p] = 0;
        for (int i = 0; i < 168; i++) begin
          longint llr [12];
          int position [12];
          int count = demap_read(modulation, 0, i, 0, 0, 0, 0, 0, 0, llr, position);
          for (int j = 0; j < count; j++) begin
            int p = position[j];
            int q = symbol_first_codeword(modulation, n) + p / 672;
            stream_seen[p]++;
            codeword_seen[q][codeword_position(modulation, n, p)]++;
          end
        end
        for (int p = 0; p < symbol_llr_count(modulation); p++)
          check(stream_seen[p] == 1, $sformatf("stream position %0d, modulation %0d", p, modulation));
      end
      for (int q = 0; q < (modulation == MOD_SQPSK ? 1 : symbol_llr_count(modulation) / 672); q++)
        for (int p = 0; p < 672; p++)
          check(codeword_seen[q][p] == 1, $sformatf("codeword %0d position %0d, modulation %0d", q, p, modulation));
      $display("  modulation %0d: read order and codeword positions checked", modulation);
    end
  endtask

  // Build a packet's port beats from bits, channel and impairments
  task automatic build_packet(input int modulation, input int symbols, input taps_t taps,
                              input real backoff_db, input int cir_shift, input real phase0,
                              input real phase_step, input real slope0, input real slope_step,
                              output symbol_bits_t bits [$], ref logic [39:0] beats [$]);
    rspectrum_t response, x, y;
    bins_t re, im;
    real alpha = backoff_alpha(backoff_db);
    beats.delete();
    bits.delete();
    channel_response(taps, response);
    cir_samples(response, alpha, cir_shift, 1'b0, y);
    void'(quantize10(y, re, im));
    pack_symbol(re, im, beats);
    for (int n = 0; n < symbols; n++) begin
      symbol_bits_t b;
      for (int p = 0; p < 2016; p++) b[p] = random_bit(seed);
      bits.push_back(b);
      map_symbol(modulation, b, pilot_polarity(n), x);
      data_samples(x, response, alpha, phase0 + phase_step * n, slope0 + slope_step * n, 0.0, seed, y);
      void'(quantize10(y, re, im));
      pack_symbol(re, im, beats);
    end
  endtask

  // Pilot loop on a constant phase drift and slope drift
  task automatic test_pilot_loop();
    taps_t taps;
    symbol_bits_t bits [$];
    logic [39:0] beats [$];
    bins_t x_re, x_im, f_re, f_im;
    channel_t channel;
    loop_state_t state;
    symbol_llrs_t llrs;
    int wrong = 0, worst_phase = 0, worst_slope = 0;
    real phase0 = 0.03, phase_step = 0.004, slope0 = 2.0e-4, slope_step = 2.0e-6;
    $display("pilot loop");
    taps.count = 1;
    taps.delay[0] = 0;
    taps.re[0] = 0.6;
    taps.im[0] = 0.5;
    build_packet(MOD_QPSK, 80, taps, 12.0, 3, phase0, phase_step, slope0, slope_step, bits, beats);
    unpack_symbol(beats, 0, x_re, x_im);
    model_cir_symbol(12, 3, x_re, x_im, channel);
    state = loop_reset();
    for (int n = 0; n < 80; n++) begin
      longint phase_true = round_constant(65536.0 * (phase0 + phase_step * n));
      longint slope_true = round_constant(16777216.0 * (slope0 + slope_step * n));
      longint phase_diff, slope_diff;
      unpack_symbol(beats, n + 1, x_re, x_im);
      fft512(12, x_re, x_im, f_re, f_im);
      model_data_symbol(12, MOD_QPSK, 0, channel, f_re, f_im, 2, 3, 1'b1, state, llrs);
      for (int p = 0; p < 672; p++) if (llrs[p] == 0 || (llrs[p] > 0) != bits[n][p]) wrong++;
      phase_diff = (state.phi_pred - wrap16(phase_true + round_constant(65536.0 * phase_step)) + 32768) & 16'hffff;
      phase_diff = phase_diff - 32768;
      slope_diff = state.sigma_pred - (slope_true + round_constant(16777216.0 * slope_step));
      if (n >= 40) begin
        if ((phase_diff < 0 ? -phase_diff : phase_diff) > worst_phase) worst_phase = int'(phase_diff < 0 ? -phase_diff : phase_diff);
        if ((slope_diff < 0 ? -slope_diff : slope_diff) > worst_slope) worst_slope = int'(slope_diff < 0 ? -slope_diff : slope_diff);
      end
      if (n % 20 == 0 || n == 79)
        $display("  symbol %0d: phi_data %0d, sigma_data %0d, prediction error %0d, %0d", n,
                 state.phi_data, state.sigma_data, phase_diff, slope_diff);
    end
    $display("  symbols 40..79: largest prediction error %0d / 65536 turn, %0d / 2^24 turn per subcarrier",
             worst_phase, worst_slope);
    check(worst_phase <= 200, "phase prediction converges");
    check(worst_slope <= 400, "slope prediction converges");
    check(wrong == 0, $sformatf("QPSK decisions under drift, %0d wrong", wrong));
  endtask

  // Packet function at every modulation
  task automatic test_packets();
    taps_t taps;
    $display("packets");
    taps.count = 3;
    taps.delay = '{0, 3, 9, 0, 0, 0, 0, 0};
    taps.re = '{0.55, 0.25, -0.12, 0.0, 0.0, 0.0, 0.0, 0.0};
    taps.im = '{0.55, -0.15, 0.08, 0.0, 0.0, 0.0, 0.0, 0.0};
    for (int modulation = 0; modulation < 4; modulation++) begin
      symbol_bits_t bits [$];
      logic [39:0] beats [$];
      llr_beat_t out [$];
      longint quality, saturated, sum = 0, hits = 0;
      int symbols = 4, wrong = 0, lasts = 0, expected_beats;
      build_packet(modulation, symbols, taps, 12.0, 3, 0.01, 0.002, 0.0, 1.0e-6, bits, beats);
      model_packet_report(12, encode_header(modulation, symbols, 7, 0), beats, 3, 2, 3, 1'b1, out,
                          quality, saturated);
      expected_beats = symbols * symbol_beat_count(modulation);
      check(out.size() == expected_beats, $sformatf("beat count %0d", out.size()));
      foreach (out[b]) begin
        int n = out[b].symbol;
        int first = 16 * (b % symbol_beat_count(modulation));
        if (out[b].last) begin
          lasts++;
          check((b + 1) % 42 == 0, "tlast on beat 41 of a codeword");
        end
        for (int j = 0; j < 16; j++) begin
          logic signed [5:0] llr = out[b].data[6 * j +: 6];
          sum += (llr < 0) ? -llr : llr;
          if (llr == 31 || llr == -31) hits++;
          if (llr == 0 || (llr > 0) != bits[n][first + j]) wrong++;
        end
      end
      check(lasts == expected_beats / 42, "codeword count");
      check(sum == quality, "quality sum");
      check(hits == saturated, $sformatf("saturated count %0d, %0d in the beats", saturated, hits));
      check(wrong == 0, $sformatf("packet decisions, modulation %0d, %0d wrong", modulation, wrong));
      $display("  modulation %0d: %0d beats, %0d codewords, quality %0d, %0d saturated, %0d wrong", modulation,
               out.size(), lasts, quality, saturated, wrong);
    end

    // Saturated count holds at 2^24 - 1
    check(saturated_add(SATURATED_MAX - 13, 12) == SATURATED_MAX - 1, "saturated count below the limit");
    check(saturated_add(SATURATED_MAX - 3, 12) == SATURATED_MAX, "saturated count reaching the limit");
    check(saturated_add(SATURATED_MAX, 12) == SATURATED_MAX, "saturated count at the limit");
  endtask

  // Seed here, because a declaration initializer on a variable used only through ref is dropped by Verilator
  initial begin
    seed = 64'h1234_5678_9abc_def1;
    test_constants();
    test_tables();
    test_fft();
    test_cir_fft();
    test_rotation();
    test_demapper();
    test_combining();
    test_pilot_loop();
    test_packets();
    if (failures == 0) $display("model self-test PASSED");
    else $fatal(1, "model self-test FAILED, %0d checks", failures);
    $finish;
  end

endmodule
