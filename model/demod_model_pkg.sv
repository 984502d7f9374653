// Rugao-DEMOD reference model

package demod_model_pkg;

  // CONFIG reset values
  localparam int CIR_SHIFT_RESET    = 3;
  localparam int PHASE_GAIN_RESET   = 2;
  localparam int SLOPE_GAIN_RESET   = 3;
  localparam bit TRACK_ENABLE_RESET = 1'b1;

  // Modulation codes
  localparam int MOD_SQPSK = 0;
  localparam int MOD_QPSK  = 1;
  localparam int MOD_QAM16 = 2;
  localparam int MOD_QAM64 = 3;

  // Pilot loop and demapper constants
  localparam longint KC   = 64'd174992710548;
  localparam longint KS   = 64'd44798133900177;
  localparam int     T16  = 648;
  localparam int     T64A = 632;
  localparam int     T64B = 316;

  // Largest SATURATED count, 2^24 - 1
  localparam longint SATURATED_MAX = 64'd16777215;

  localparam int CODEWORD_LLRS  = 672;
  localparam int CODEWORD_BEATS = 42;
  localparam int MAX_SYMBOL_LLRS = 2016;

  localparam real PI = 3.14159265358979323846;

  typedef longint bins_t [512];
  typedef longint symbol_llrs_t [MAX_SYMBOL_LLRS];

  typedef struct {
    bins_t re;
    bins_t im;
  } spectrum_t;

  // Channel values per bin and loop reciprocals from the CIR
  typedef struct {
    int     cir_shift;
    bins_t  hr;
    bins_t  hi;
    bins_t  gain;
    longint dc;
    longint ds;
    longint rc;
    longint rs;
  } channel_t;

  // Pilot loop state and the last symbol's results
  typedef struct packed {
    longint phi_pred;
    longint sigma_pred;
    longint omega;
    longint nu;
    longint lfsr;
    longint polarity;
    longint sc_sum;
    longint ss_sum;
    longint phi_err;
    longint sigma_err;
    longint phi_data;
    longint sigma_data;
  } loop_state_t;

  // One east-port beat with its origin
  typedef struct packed {
    int          symbol;
    int          codeword;
    logic        last;
    logic        user;
    logic [95:0] data;
  } llr_beat_t;

  typedef struct packed {
    int modulation;
    int symbols;
    int tag;
    int llr_scale;
    int reserved;
  } header_t;

  // ---------------------------------------------------------------------------
  // Integer helpers

  // sat_B
  function automatic longint saturate(input longint value, input int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // sat_B, counting clipped values
  function automatic longint saturate_count(input longint value, input int bits, inout int clipped);
    longint result = saturate(value, bits);
    if (result != value) clipped++;
    return result;
  endfunction

  // Wide saturation for the loop products
  function automatic longint saturate_wide(input logic signed [127:0] value, input int bits);
    logic signed [127:0] high = (128'sd1 <<< (bits - 1)) - 1;
    logic signed [127:0] low  = -(128'sd1 <<< (bits - 1));
    if (value > high) return longint'(high);
    if (value < low) return longint'(low);
    return longint'(value);
  endfunction

  // Constant rounding floor(x + 0.5)
  function automatic longint round_constant(input real x);
    return longint'($floor(x + 0.5));
  endfunction

  function automatic int bitrev9(input int q);
    int r = 0;
    for (int b = 0; b < 9; b++) r |= ((q >> b) & 1) << (8 - b);
    return r;
  endfunction

  function automatic longint wrap16(input longint value);
    return value & 64'hffff;
  endfunction

  // ---------------------------------------------------------------------------
  // Carrier tables

  function automatic bit is_pilot_subcarrier(input int sc);
    int magnitude = (sc < 0) ? -sc : sc;
    return (magnitude >= 10) && (magnitude <= 150) && (magnitude % 20 == 10);
  endfunction

  // Data carrier index to subcarrier
  function automatic int data_subcarrier(input int d);
    int count = -1;
    int first = (d < 168) ? -177 : 2;
    int target = (d < 168) ? d : d - 168;
    for (int sc = first; sc <= first + 175; sc++) begin
      if (!is_pilot_subcarrier(sc)) count++;
      if (count == target) return sc;
    end
    return 0;
  endfunction

  // Subcarrier to FFT bin
  function automatic int subcarrier_bin(input int sc);
    return (sc + 512) % 512;
  endfunction

  // Subcarrier to band RAM (1 upper, 0 lower) and address
  function automatic bit subcarrier_upper_band(input int sc);
    return sc >= 0;
  endfunction

  function automatic int subcarrier_bank_address(input int sc);
    return (sc >= 0) ? sc : sc + 256;
  endfunction

  // Pilot subcarrier, ascending index 0..15
  function automatic int pilot_subcarrier(input int index);
    return (index < 8) ? -150 + 20 * index : 10 + 20 * (index - 8);
  endfunction

  // Pilot value P, ascending index 0..15
  function automatic int pilot_value(input int index);
    int values [16] = '{-1, 1, -1, 1, 1, -1, -1, -1, -1, -1, 1, 1, 1, -1, 1, 1};
    return values[index];
  endfunction

  // Pilot pair j subcarriers
  function automatic int pilot_pair_lower(input int j);
    return -150 + 20 * j;
  endfunction

  function automatic int pilot_pair_upper(input int j);
    return 10 + 20 * j;
  endfunction

  // Read order, lower data carrier of read i
  function automatic int read_lower_carrier(input int modulation, input int i);
    if (modulation != MOD_QAM64) return i;
    if (i >= 112) return 56 + (i - 112);
    return (i % 2 == 0) ? i / 2 : 112 + i / 2;
  endfunction

  // Read order, upper data carrier of read i
  function automatic int read_upper_carrier(input int modulation, input int i);
    int j;
    if (modulation != MOD_QAM64) return i + 168;
    if (i < 56) return 224 + i;
    j = i - 56;
    return (j % 2 == 0) ? 168 + j / 2 : 280 + j / 2;
  endfunction

  // Symbol bank word of one FFT bin
  function automatic logic [31:0] bank_word(input longint re, input longint im);
    return {16'(im), 16'(re)};
  endfunction

  // Channel store address
  function automatic int channel_address_pilot(input int j);
    return j;
  endfunction

  function automatic int channel_address_read(input int i);
    return 8 + i;
  endfunction

  // LLRs per data symbol
  function automatic int symbol_llr_count(input int modulation);
    case (modulation)
      MOD_SQPSK: return 336;
      MOD_QPSK:  return 672;
      MOD_QAM16: return 1344;
      default:   return 2016;
    endcase
  endfunction

  function automatic int symbol_beat_count(input int modulation);
    return symbol_llr_count(modulation) / 16;
  endfunction

  // Symbol-stream position of LLR j of read i (lower carrier first for 16/64-QAM)
  function automatic int llr_stream_position(input int modulation, input int i, input bit upper, input int j);
    int carrier, k, m;
    case (modulation)
      MOD_SQPSK: return 2 * i + j;
      MOD_QPSK:  return 4 * i + j;
      MOD_QAM16: return 672 * (i / 84) + (upper ? 336 : 0) + 4 * (i % 84) + j;
      default: begin
        carrier = upper ? read_upper_carrier(modulation, i) : read_lower_carrier(modulation, i);
        m = carrier / 112;
        k = carrier % 112;
        return 18 * k + 6 * m + j;
      end
    endcase
  endfunction

  // First codeword of data symbol n
  function automatic int symbol_first_codeword(input int modulation, input int n);
    case (modulation)
      MOD_SQPSK: return n / 2;
      MOD_QPSK:  return n;
      MOD_QAM16: return 2 * n;
      default:   return 3 * n;
    endcase
  endfunction

  // Codeword position of a symbol-stream position of data symbol n
  function automatic int codeword_position(input int modulation, input int n, input int position);
    if (modulation == MOD_SQPSK) return 336 * (n % 2) + position;
    return position % CODEWORD_LLRS;
  endfunction

  // ---------------------------------------------------------------------------
  // FFT (512 points, radix-2^3 DIF)

  // Twiddle coefficient for exp(-j 2 pi e / M)
  function automatic void twiddle_coefficient(input int width, input int e, input int size,
                                              output longint c, output longint s);
    real theta = -2.0 * PI * e / size;
    real scale = 2.0 ** (width - 1);
    c = round_constant(scale * $cos(theta));
    s = round_constant(scale * $sin(theta));
  endfunction

  // Multiply by -j
  function automatic void multiply_minus_j(input int width, inout longint re, inout longint im,
                                           inout int clipped);
    longint a = re;
    re = im;
    im = saturate_count(-a, width, clipped);
  endfunction

  // Multiply by a coefficient
  function automatic void multiply_coefficient(input int width, input longint c, input longint s,
                                               inout longint re, inout longint im, inout int clipped);
    longint half = 64'sd1 <<< (width - 2);
    longint a = re;
    longint b = im;
    re = saturate_count((a * c - b * s + half) >>> (width - 1), width, clipped);
    im = saturate_count((a * s + b * c + half) >>> (width - 1), width, clipped);
  endfunction

  // Scaled stages the CIR symbol skips, m = min(15 - W, cir_shift)
  // Widths above 15 have no scaled stage, so m is held at 0 there.
  function automatic int cir_unscaled_stages(input int width, input int cir_shift);
    if (width >= 15) return 0;
    return ((15 - width) < cir_shift) ? 15 - width : cir_shift;
  endfunction

  // fft512: natural-order bins of a data symbol (15 - W scaled stages)
  function automatic void fft512(input int width, input bins_t in_re, input bins_t in_im,
                                 output bins_t out_re, output bins_t out_im);
    fft512_scaled(width, 15 - width, in_re, in_im, out_re, out_im);
  endfunction

  // fft512_cir: natural-order bins of the CIR symbol (15 - W - m scaled stages)
  function automatic void fft512_cir(input int width, input int cir_shift, input bins_t in_re,
                                     input bins_t in_im, output bins_t out_re, output bins_t out_im);
    fft512_scaled(width, 15 - width - cir_unscaled_stages(width, cir_shift), in_re, in_im, out_re, out_im);
  endfunction

  // fft512_scaled: only stages 1..scaled_stages halve, later stages saturate
  function automatic void fft512_scaled(input int width, input int scaled_stages, input bins_t in_re,
                                        input bins_t in_im, output bins_t out_re, output bins_t out_im);
    int clipped;
    fft512_stages(width, scaled_stages, 1'b0, in_re, in_im, out_re, out_im, clipped);
  endfunction

  // Scaled-stage rounding, (x + 1) >>> 1 or round half to even
  function automatic longint halve(input longint value, input bit half_even);
    if (half_even) return (value + ((value >>> 1) & 1)) >>> 1;
    return (value + 1) >>> 1;
  endfunction

  // FFT with a chosen rounding and a count of saturated values
  // Half-even rounding is for studies only, the design rounds (x + 1) >>> 1.
  function automatic void fft512_stages(input int width, input int scaled_stages, input bit half_even,
                                        input bins_t in_re, input bins_t in_im,
                                        output bins_t out_re, output bins_t out_im,
                                        output int clipped);
    bins_t re = in_re;
    bins_t im = in_im;
    clipped = 0;
    for (int stage = 1; stage <= 9; stage++) begin
      int span = 1 << (9 - stage);
      int group = (stage - 1) / 3;
      int b1 = 8 - 3 * group;
      int b2 = 7 - 3 * group;
      int b3 = 6 - 3 * group;

      // Butterflies
      for (int q = 0; q < 512; q++) begin
        if ((q % (2 * span)) < span) begin
          longint sum_re = re[q] + re[q + span];
          longint sum_im = im[q] + im[q + span];
          longint dif_re = re[q] - re[q + span];
          longint dif_im = im[q] - im[q + span];
          if (stage <= scaled_stages) begin
            sum_re = halve(sum_re, half_even);
            sum_im = halve(sum_im, half_even);
            dif_re = halve(dif_re, half_even);
            dif_im = halve(dif_im, half_even);
          end else begin
            sum_re = saturate_count(sum_re, width, clipped);
            sum_im = saturate_count(sum_im, width, clipped);
            dif_re = saturate_count(dif_re, width, clipped);
            dif_im = saturate_count(dif_im, width, clipped);
          end
          re[q] = sum_re;
          im[q] = sum_im;
          re[q + span] = dif_re;
          im[q + span] = dif_im;
        end
      end

      // Rotations
      for (int q = 0; q < 512; q++) begin
        int q1 = (q >> b1) & 1;
        int q2 = (q >> b2) & 1;
        int q3 = (q >> b3) & 1;
        longint c, s;
        case (stage - 3 * group)
          1: if (q1 == 1 && q2 == 1) multiply_minus_j(width, re[q], im[q], clipped);
          2: begin
            int e8 = q3 * (q1 + 2 * q2);
            if (e8 == 2) multiply_minus_j(width, re[q], im[q], clipped);
            else if (e8 != 0) begin
              twiddle_coefficient(width, e8, 8, c, s);
              multiply_coefficient(width, c, s, re[q], im[q], clipped);
            end
          end
          default: if (group < 2) begin
            int e = (q % (1 << (6 - 3 * group))) * (q1 + 2 * q2 + 4 * q3);
            if (e != 0) begin
              twiddle_coefficient(width, e, 512 >> (3 * group), c, s);
              multiply_coefficient(width, c, s, re[q], im[q], clipped);
            end
          end
        endcase
      end
    end

    // Bit-reversed to natural order
    for (int q = 0; q < 512; q++) begin
      out_re[bitrev9(q)] = re[q];
      out_im[bitrev9(q)] = im[q];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Rotation

  // Rotation angle of a carrier, 2^16 per turn
  function automatic longint rotation_angle(input longint phi, input longint sigma, input int sc);
    return wrap16(phi + ((longint'(sc) * sigma + 128) >>> 8));
  endfunction

  // Rotator table entry for u (1024 per turn)
  function automatic void rotation_coefficient(input int u, output longint c, output longint s);
    c = round_constant(2048.0 * $cos(2.0 * PI * u / 1024.0));
    s = round_constant(2048.0 * $sin(2.0 * PI * u / 1024.0));
  endfunction

  // Derotate by theta
  function automatic void rotate(input longint re, input longint im, input longint theta,
                                 output longint re_out, output longint im_out);
    int u = int'(((theta + 32) >> 6) % 1024);
    longint c, s;
    rotation_coefficient(u, c, s);
    re_out = (re * c + im * s + 1024) >>> 11;
    im_out = (im * c - re * s + 1024) >>> 11;
  endfunction

  // ---------------------------------------------------------------------------
  // Equalization

  // Equalizer shift k = W - 4 + m
  function automatic int equalizer_shift(input int width, input int cir_shift);
    return width - 4 + cir_unscaled_stages(width, cir_shift);
  endfunction

  // g from the CIR bin, held in W+10 bits
  function automatic longint channel_gain(input int width, input longint hr, input longint hi,
                                          input int cir_shift);
    int shift = equalizer_shift(width, cir_shift);
    int boost = cir_shift - cir_unscaled_stages(width, cir_shift);
    longint power = hr * hr + hi * hi;
    longint g = ((power <<< boost) + (64'sd1 <<< (shift - 1))) >>> shift;
    return g & ((64'sd1 <<< (width + 10)) - 1);
  endfunction

  // z = conj(H) x', rounded to W+6 bits
  function automatic void equalize(input int width, input longint hr, input longint hi,
                                   input longint re, input longint im, input int cir_shift,
                                   output longint zr, output longint zi);
    int shift = equalizer_shift(width, cir_shift);
    longint half = 64'sd1 <<< (shift - 1);
    zr = (hr * re + hi * im + half) >>> shift;
    zi = (hr * im - hi * re + half) >>> shift;
  endfunction

  // ---------------------------------------------------------------------------
  // Demapping

  // Threshold (g T + 512) >>> 10
  function automatic longint demap_threshold(input longint g, input int t);
    return (g * t + 512) >>> 10;
  endfunction

  // LLR scaling and 6-bit saturation
  function automatic longint llr_quantize(input longint metric, input int llr_scale);
    longint v = (llr_scale == 0) ? metric : (metric + (64'sd1 <<< (llr_scale - 1))) >>> llr_scale;
    if (v > 31) return 31;
    if (v < -31) return -31;
    return v;
  endfunction

  // Metrics of one carrier, 16-QAM (4) or 64-QAM (6)
  function automatic int demap_carrier(input int modulation, input longint zr, input longint zi,
                                       input longint g, output longint metric [6]);
    longint v [2];
    v[0] = zr;
    v[1] = zi;
    if (modulation == MOD_QAM16) begin
      longint t16 = demap_threshold(g, T16);
      for (int c = 0; c < 2; c++) begin
        longint magnitude = (v[c] < 0) ? -v[c] : v[c];
        metric[2 * c]     = v[c];
        metric[2 * c + 1] = t16 - magnitude;
      end
      metric[4] = 0;
      metric[5] = 0;
      return 4;
    end else begin
      longint ta = demap_threshold(g, T64A);
      longint tb = demap_threshold(g, T64B);
      for (int c = 0; c < 2; c++) begin
        longint magnitude = (v[c] < 0) ? -v[c] : v[c];
        longint distance = (magnitude - ta < 0) ? ta - magnitude : magnitude - ta;
        metric[3 * c]     = v[c];
        metric[3 * c + 1] = ta - magnitude;
        metric[3 * c + 2] = tb - distance;
      end
      return 6;
    end
  endfunction

  // demap_read: LLRs of read i and their symbol-stream positions
  function automatic int demap_read(input int modulation, input int llr_scale, input int i,
                                    input longint zl_re, input longint zl_im,
                                    input longint zu_re, input longint zu_im,
                                    input longint gl, input longint gu,
                                    output longint llr [12], output int position [12]);
    longint metric [12];
    longint lower [6], upper [6];
    int count = 0;
    case (modulation)
      MOD_SQPSK: begin
        metric[0] = zl_re + zu_re;
        metric[1] = zl_im - zu_im;
        count = 2;
        for (int j = 0; j < 2; j++) position[j] = llr_stream_position(modulation, i, 1'b0, j);
      end
      MOD_QPSK: begin
        metric[0] = zl_re - 2 * zu_re;
        metric[1] = zl_im - 2 * zu_im;
        metric[2] = 2 * zl_re + zu_re;
        metric[3] = 2 * zl_im + zu_im;
        count = 4;
        for (int j = 0; j < 4; j++) position[j] = llr_stream_position(modulation, i, 1'b0, j);
      end
      default: begin
        int per_carrier = demap_carrier(modulation, zl_re, zl_im, gl, lower);
        void'(demap_carrier(modulation, zu_re, zu_im, gu, upper));
        for (int j = 0; j < per_carrier; j++) begin
          metric[j] = lower[j];
          metric[per_carrier + j] = upper[j];
          position[j] = llr_stream_position(modulation, i, 1'b0, j);
          position[per_carrier + j] = llr_stream_position(modulation, i, 1'b1, j);
        end
        count = 2 * per_carrier;
      end
    endcase
    for (int j = 0; j < 12; j++) begin
      llr[j] = (j < count) ? llr_quantize(metric[j], llr_scale) : 0;
      if (j >= count) position[j] = -1;
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Pilot tracking

  // Loop reciprocals Rc, Rs
  function automatic void pilot_reciprocals(input longint dc, input longint ds,
                                            output longint rc, output longint rs);
    rc = (dc != 0) ? KC / dc : 0;
    rs = (ds != 0) ? KS / ds : 0;
  endfunction

  // Loop state at the CIR
  function automatic loop_state_t loop_reset();
    loop_state_t state = '0;
    state.lfsr = 7'h7f;
    return state;
  endfunction

  // Pilot polarity for the next data symbol
  function automatic void pilot_polarity_step(inout loop_state_t state);
    longint bit_value = ((state.lfsr >> 6) ^ (state.lfsr >> 3)) & 1;
    state.lfsr = ((state.lfsr << 1) | bit_value) & 7'h7f;
    state.polarity = bit_value ? -1 : 1;
  endfunction

  // Phase and slope errors from the pilot sums
  function automatic void pilot_error(input longint sc_sum, input longint ss_sum,
                                      input longint rc, input longint rs, input bit track_enable,
                                      output longint phi_err, output longint sigma_err);
    logic signed [127:0] product_c = 128'(sc_sum) * 128'(rc);
    logic signed [127:0] product_s = 128'(ss_sum) * 128'(rs);
    phi_err   = saturate_wide((product_c + (128'sd1 <<< 23)) >>> 24, 16);
    sigma_err = saturate_wide((product_s + (128'sd1 <<< 23)) >>> 24, 20);
    if (!track_enable) begin
      phi_err = 0;
      sigma_err = 0;
    end
  endfunction

  // Loop update after the pilot errors are known
  function automatic void loop_update(inout loop_state_t state, input longint phi_err,
                                      input longint sigma_err, input int phase_gain,
                                      input int slope_gain);
    state.phi_err    = phi_err;
    state.sigma_err  = sigma_err;
    state.phi_data   = wrap16(state.phi_pred + phi_err);
    state.sigma_data = saturate(state.sigma_pred + sigma_err, 20);
    state.omega      = wrap16(state.omega + (phi_err >>> phase_gain));
    state.nu         = saturate(state.nu + (sigma_err >>> slope_gain), 20);
    state.phi_pred   = wrap16(state.phi_data + state.omega);
    state.sigma_pred = saturate(state.sigma_data + state.nu, 20);
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol level

  // Samples of symbol m (0 = CIR) from port beats
  function automatic void unpack_symbol(ref logic [39:0] beats [$], input int m,
                                        output bins_t re, output bins_t im);
    for (int c = 0; c < 256; c++) begin
      logic [39:0] beat = beats[256 * m + c];
      re[c]       = longint'($signed(beat[9:0]));
      im[c]       = longint'($signed(beat[19:10]));
      re[c + 256] = longint'($signed(beat[29:20]));
      im[c + 256] = longint'($signed(beat[39:30]));
    end
  endfunction

  // Channel from the CIR's FFT output (fft512_cir)
  function automatic void model_cir(input int width, input int cir_shift, input bins_t fft_re,
                                    input bins_t fft_im, output channel_t channel);
    channel.cir_shift = cir_shift;
    channel.dc = 0;
    channel.ds = 0;
    for (int k = 0; k < 512; k++) begin
      channel.hr[k] = fft_re[k];
      channel.hi[k] = fft_im[k];
      channel.gain[k] = channel_gain(width, fft_re[k], fft_im[k], cir_shift);
    end
    for (int index = 0; index < 16; index++) begin
      int sc = pilot_subcarrier(index);
      channel.dc += channel.gain[subcarrier_bin(sc)];
      channel.ds += longint'(sc * sc) * channel.gain[subcarrier_bin(sc)];
    end
    pilot_reciprocals(channel.dc, channel.ds, channel.rc, channel.rs);
  endfunction

  // model_cir_symbol: channel from the CIR's samples
  function automatic void model_cir_symbol(input int width, input int cir_shift, input bins_t x_re,
                                           input bins_t x_im, output channel_t channel);
    bins_t f_re, f_im;
    fft512_cir(width, cir_shift, x_re, x_im, f_re, f_im);
    model_cir(width, cir_shift, f_re, f_im, channel);
  endfunction

  // Derotated and equalized carrier
  function automatic void carrier_z(input int width, input channel_t channel, input bins_t fft_re,
                                    input bins_t fft_im, input int sc, input longint phi,
                                    input longint sigma, output longint zr, output longint zi);
    int k = subcarrier_bin(sc);
    longint re, im;
    rotate(fft_re[k], fft_im[k], rotation_angle(phi, sigma, sc), re, im);
    equalize(width, channel.hr[k], channel.hi[k], re, im, channel.cir_shift, zr, zi);
  endfunction

  // Pilot measurement and loop update of one data symbol
  function automatic void model_pilots(input int width, input channel_t channel, input bins_t fft_re,
                                       input bins_t fft_im, input int phase_gain,
                                       input int slope_gain, input bit track_enable,
                                       inout loop_state_t state);
    longint phi_err, sigma_err;
    pilot_polarity_step(state);
    state.sc_sum = 0;
    state.ss_sum = 0;
    for (int index = 0; index < 16; index++) begin
      int sc = pilot_subcarrier(index);
      longint zr, zi, e;
      carrier_z(width, channel, fft_re, fft_im, sc, state.phi_pred, state.sigma_pred, zr, zi);
      e = pilot_value(index) * state.polarity * zi;
      state.sc_sum += e;
      state.ss_sum += sc * e;
    end
    pilot_error(state.sc_sum, state.ss_sum, channel.rc, channel.rs, track_enable, phi_err, sigma_err);
    loop_update(state, phi_err, sigma_err, phase_gain, slope_gain);
  endfunction

  // model_data_symbol: LLRs of one data symbol by symbol-stream position
  function automatic void model_data_symbol(input int width, input int modulation,
                                            input int llr_scale, input channel_t channel,
                                            input bins_t fft_re, input bins_t fft_im,
                                            input int phase_gain, input int slope_gain,
                                            input bit track_enable, inout loop_state_t state,
                                            output symbol_llrs_t llrs);
    model_pilots(width, channel, fft_re, fft_im, phase_gain, slope_gain, track_enable, state);
    for (int p = 0; p < MAX_SYMBOL_LLRS; p++) llrs[p] = 0;
    for (int i = 0; i < 168; i++) begin
      int sc_lower = data_subcarrier(read_lower_carrier(modulation, i));
      int sc_upper = data_subcarrier(read_upper_carrier(modulation, i));
      longint zl_re, zl_im, zu_re, zu_im;
      longint llr [12];
      int position [12];
      int count;
      carrier_z(width, channel, fft_re, fft_im, sc_lower, state.phi_data, state.sigma_data, zl_re, zl_im);
      carrier_z(width, channel, fft_re, fft_im, sc_upper, state.phi_data, state.sigma_data, zu_re, zu_im);
      count = demap_read(modulation, llr_scale, i, zl_re, zl_im, zu_re, zu_im,
                         channel.gain[subcarrier_bin(sc_lower)],
                         channel.gain[subcarrier_bin(sc_upper)], llr, position);
      for (int j = 0; j < count; j++) llrs[position[j]] = llr[j];
    end
  endfunction

  // Pack 16 LLRs into a 96-bit beat
  function automatic logic [95:0] pack_llrs(input symbol_llrs_t llrs, input int first);
    logic [95:0] data = '0;
    for (int j = 0; j < 16; j++) data[6 * j +: 6] = 6'(llrs[first + j]);
    return data;
  endfunction

  // symbol_beats: east-port beats of data symbol n, in sending order
  function automatic void symbol_beats(input int modulation, input int n, input symbol_llrs_t llrs,
                                       ref llr_beat_t beats [$]);
    int first = symbol_first_codeword(modulation, n);
    for (int b = 0; b < symbol_beat_count(modulation); b++) begin
      llr_beat_t beat;
      int cw_beat = codeword_position(modulation, n, 16 * b) / 16;
      beat.symbol   = n;
      beat.codeword = first + (16 * b) / CODEWORD_LLRS;
      beat.last     = (cw_beat == CODEWORD_BEATS - 1);
      beat.user     = 1'b0;
      beat.data     = pack_llrs(llrs, 16 * b);
      beats.push_back(beat);
    end
  endfunction

  // Beat that closes a codeword cut by a flush
  function automatic llr_beat_t closing_beat();
    llr_beat_t beat;
    beat.symbol   = -1;
    beat.codeword = -1;
    beat.last     = 1'b1;
    beat.user     = 1'b1;
    beat.data     = '0;
    return beat;
  endfunction

  // Sum of LLR magnitudes of one symbol
  function automatic longint symbol_quality(input int modulation, input symbol_llrs_t llrs);
    longint sum = 0;
    for (int p = 0; p < symbol_llr_count(modulation); p++) sum += (llrs[p] < 0) ? -llrs[p] : llrs[p];
    return sum;
  endfunction

  // Count of LLRs at +31 or -31 in one symbol
  function automatic longint symbol_saturated(input int modulation, input symbol_llrs_t llrs);
    longint count = 0;
    for (int p = 0; p < symbol_llr_count(modulation); p++) if (llrs[p] == 31 || llrs[p] == -31) count++;
    return count;
  endfunction

  // Add to a SATURATED count, holding at 2^24 - 1
  function automatic longint saturated_add(input longint count, input longint hits);
    return (count + hits > SATURATED_MAX) ? SATURATED_MAX : count + hits;
  endfunction

  // Header fields
  function automatic header_t decode_header(input logic [39:0] word);
    header_t header;
    header.modulation = int'(word[1:0]);
    header.symbols    = int'(word[15:2]);
    header.tag        = int'(word[23:16]);
    header.llr_scale  = int'(word[27:24]);
    header.reserved   = int'(word[39:28]);
    return header;
  endfunction

  function automatic logic [39:0] encode_header(input int modulation, input int symbols,
                                                input int tag, input int llr_scale);
    return {12'd0, 4'(llr_scale), 8'(tag), 14'(symbols), 2'(modulation)};
  endfunction

  // Header validity as the ingress checks it
  function automatic bit header_valid(input logic [39:0] word);
    header_t header = decode_header(word);
    if (header.reserved != 0 || header.symbols == 0) return 1'b0;
    if (header.modulation == MOD_SQPSK && header.symbols % 2 != 0) return 1'b0;
    return 1'b1;
  endfunction

  // model_packet: east-port beats and quality sum of a packet
  function automatic void model_packet(input int width, input logic [39:0] header_word,
                                       ref logic [39:0] beats [$], input int cir_shift,
                                       input int phase_gain, input int slope_gain,
                                       input bit track_enable, ref llr_beat_t out_beats [$],
                                       output longint quality_sum);
    longint saturated;
    model_packet_report(width, header_word, beats, cir_shift, phase_gain, slope_gain, track_enable,
                        out_beats, quality_sum, saturated);
  endfunction

  // model_packet_report: east-port beats, quality sum and SATURATED count of a packet
  // A burst shorter than the header's N gives the beats of its complete symbols only.
  function automatic void model_packet_report(input int width, input logic [39:0] header_word,
                                              ref logic [39:0] beats [$], input int cir_shift,
                                              input int phase_gain, input int slope_gain,
                                              input bit track_enable, ref llr_beat_t out_beats [$],
                                              output longint quality_sum, output longint saturated);
    header_t header = decode_header(header_word);
    bins_t x_re, x_im, f_re, f_im;
    channel_t channel;
    loop_state_t state;
    symbol_llrs_t llrs;
    out_beats.delete();
    quality_sum = 0;
    saturated = 0;

    unpack_symbol(beats, 0, x_re, x_im);
    model_cir_symbol(width, cir_shift, x_re, x_im, channel);
    state = loop_reset();

    for (int n = 0; n < header.symbols && 256 * (n + 2) <= beats.size(); n++) begin
      unpack_symbol(beats, n + 1, x_re, x_im);
      fft512(width, x_re, x_im, f_re, f_im);
      model_data_symbol(width, header.modulation, header.llr_scale, channel, f_re, f_im,
                        phase_gain, slope_gain, track_enable, state, llrs);
      symbol_beats(header.modulation, n, llrs, out_beats);
      quality_sum += symbol_quality(header.modulation, llrs);
      saturated = saturated_add(saturated, symbol_saturated(header.modulation, llrs));
    end
    quality_sum &= 64'hffff_ffff;
  endfunction

endpackage
