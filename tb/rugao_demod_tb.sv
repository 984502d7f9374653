// Rugao-DEMOD top-level testbench

module rugao_demod_tb;
  import demod_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FFT_W = 12;

  // Core cycles from an abort to the last beat that may still leave, and to its report
  localparam int FLUSH_WINDOW = 24;
  localparam int REPORT_WINDOW = 40;

  // Core cycles from the clk_qtr edge that samples a request to the one that samples its ack
  // (the ack is high in the fourth clk_qtr cycle after the sampling cycle)
  localparam int ACK_DELAY = 16;

  // Gap offsets from t0 of a data symbol swept across its first LLRs entering the rate buffer
  localparam int GAP_FIRST = 592;
  localparam int GAP_LAST = 608;

  localparam longint NEVER = 64'h7fff_ffff_ffff;

  // Core cycles of rst_half_n offsets swept up to a closing beat
  localparam int CLOSE_SWEEP = 12;

  // Domains for the reset windows
  localparam int CORE = 0;
  localparam int HALF = 1;
  localparam int QTR  = 2;
  localparam int ANY  = 3;

  // Abort causes
  localparam int CAUSE_ABORT = 0;
  localparam int CAUSE_QTR   = 1;
  localparam int CAUSE_CORE  = 2;
  localparam int CAUSE_HALF  = 3;

  // Ports
  logic        clk_core = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_half_n = 1'b1;
  logic        rst_qtr_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        smp_tvalid = 1'b0;
  logic        smp_tuser = 1'b0;
  logic [39:0] smp_tdata = '0;
  logic        smp_phase;
  logic        llr_tvalid;
  logic        llr_tlast;
  logic        llr_tuser;
  logic [95:0] llr_tdata;
  logic        llr_phase;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b1;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b1;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_phase;
  logic        mac_abort_req = 1'b0;
  logic        mac_abort_ack;
  logic        mac_qual_valid;
  logic        mac_qual_aborted;
  logic [31:0] mac_qual_sum;
  logic [7:0]  mac_qual_tag;
  logic        mac_phase;

  rugao_demod dut (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_half_n       (rst_half_n),
    .rst_qtr_n        (rst_qtr_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .smp_tvalid       (smp_tvalid),
    .smp_tuser        (smp_tuser),
    .smp_tdata        (smp_tdata),
    .smp_phase        (smp_phase),
    .llr_tvalid       (llr_tvalid),
    .llr_tlast        (llr_tlast),
    .llr_tuser        (llr_tuser),
    .llr_tdata        (llr_tdata),
    .llr_phase        (llr_phase),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_phase        (csr_phase),
    .mac_abort_req    (mac_abort_req),
    .mac_abort_ack    (mac_abort_ack),
    .mac_qual_valid   (mac_qual_valid),
    .mac_qual_sum     (mac_qual_sum),
    .mac_qual_tag     (mac_qual_tag),
    .mac_qual_aborted (mac_qual_aborted),
    .mac_phase        (mac_phase)
  );

  // Clocks
  real period_ns = 0.947;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  // Count clk_core edges; at a falling edge, cycle is the number of the last rising edge
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Failures
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock phase and reset windows

  longint qtr_ref = -1;

  function automatic bit qtr_edge(input longint e);
    return qtr_ref >= 0 && ((e - qtr_ref) & 3) == 0;
  endfunction

  function automatic bit half_edge(input longint e);
    return qtr_ref >= 0 && ((e - qtr_ref) & 1) == 0;
  endfunction

  function automatic longint next_qtr(input longint e);
    longint edge_value = e;
    while (!qtr_edge(edge_value)) edge_value++;
    return edge_value;
  endfunction

  longint reset_from [3][$];
  longint reset_to [3][$];

  // Margins of the synchronizers: in reset from assert + first, out after release + last
  function automatic int margin_in(input int pin, input int domain);
    if (pin == QTR) return 16;
    if (pin == HALF) return 8;
    return 10;
  endfunction

  function automatic int margin_out(input int pin, input int domain);
    if (pin == QTR) return 20;
    if (pin == HALF) return 10;
    return (domain == CORE) ? 6 : 30;
  endfunction

  // 0 out of reset, 1 in reset, 2 changing
  function automatic int domain_state(input int domain, input longint e);
    int state = 0;
    for (int pin = 0; pin < 3; pin++) begin
      if (domain != ANY && pin != CORE && pin != domain) continue;
      foreach (reset_from[pin][i]) begin
        longint first = reset_from[pin][i];
        longint last = reset_to[pin][i];
        if (e >= first + margin_in(pin, domain) && e <= last) return 1;
        if (e >= first && e <= last + margin_out(pin, domain)) state = 2;
      end
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard state

  packet_c packets [$];
  packet_c entered [$];
  west_item_c west_queue [$];
  longint abort_edge [$];
  int abort_cause [$];
  longint ack_due [$];
  int latency = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int symbol_interval_max = -1;
  // Symbol latency of each modulation, for the summary only
  int modulation_symbols [4] = '{default: 0};
  int modulation_latency_min [4] = '{default: 1 << 30};
  int modulation_latency_max [4] = '{default: -1};
  int llrs_per_symbol = 0;
  int bit_errors = 0;
  int model_bit_errors = 0;
  int reports_complete = 0;
  int reports_aborted = 0;
  int requests = 0;
  bit write_pending = 1'b0;
  bit read_pending = 1'b0;
  logic [31:0] config_value = CONFIG_RESET;
  longint xcheck_from = NEVER;

  // SATURATED as the last packet that completed must have left it
  logic [31:0] saturated_expect = '0;
  int saturated_error = 0;
  bit saturated_no_flush = 1'b0;

  // SATURATED word of a tag and a count
  function automatic logic [31:0] saturated_word(input int tag, input longint count);
    return {8'(tag), 24'(count) ^ 24'(saturated_error)};
  endfunction

  function automatic logic [31:0] packet_saturated(input packet_c p);
    return saturated_word(p.tag, p.expect_saturated);
  endfunction

  function automatic void add_abort(input longint e, input int cause);
    abort_edge.push_back(e);
    abort_cause.push_back(cause);
  endfunction

  // ---------------------------------------------------------------------------
  // Phase strobes, X and reset-state checks

  always @(negedge clk_core) begin : monitor
    longint e;
    int half_state;
    int qtr_state;
    int any_state;
    e = cycle + 1;
    half_state = domain_state(HALF, e);
    qtr_state = domain_state(QTR, e);
    any_state = domain_state(ANY, e);

    // Learn the divider phase after a block reset
    if (qtr_ref < 0 && rst_core_n && mac_phase === 1'b1) begin
      qtr_ref = e;
      $display("cycle %0d: clk_qtr edges found at core edge %0d + 4k", cycle, e);
    end

    if (qtr_ref >= 0) begin
      if (half_state == 0 && (llr_phase !== half_edge(e) || csr_phase !== half_edge(e)))
        fail($sformatf("llr_phase %b csr_phase %b, expected %b", llr_phase, csr_phase, half_edge(e)));
      if (qtr_state == 0 && mac_phase !== qtr_edge(e))
        fail($sformatf("mac_phase %b, expected %b", mac_phase, qtr_edge(e)));
      if (any_state == 0 && smp_phase !== qtr_edge(e))
        fail($sformatf("smp_phase %b, expected %b", smp_phase, qtr_edge(e)));
    end
    if (half_state == 1 && (llr_phase !== 1'b0 || csr_phase !== 1'b0))
      fail("llr_phase or csr_phase high while clk_half is in reset");
    if (qtr_state == 1 && mac_phase !== 1'b0)
      fail("mac_phase high while clk_qtr is in reset");
    if (any_state == 1 && smp_phase !== 1'b0)
      fail("smp_phase high while a domain is in reset");

    // East port and register port quiet in clk_half reset
    if (half_state == 1) begin
      if (llr_tvalid !== 1'b0) fail("llr_tvalid high while clk_half is in reset");
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
        fail("register port ready while clk_half is in reset");
      if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
        fail("register port response while clk_half is in reset");
    end

    // MAC port drives zeros in clk_qtr reset
    if (qtr_state == 1 && {mac_abort_ack, mac_qual_valid, mac_qual_aborted, mac_qual_sum, mac_qual_tag} !== '0)
      fail("MAC port not zero while clk_qtr is in reset");

    // No unknown output once the block reset has acted
    if (cycle >= xcheck_from) begin
      if ($isunknown({smp_phase, llr_tvalid, llr_tlast, llr_tuser, llr_tdata, llr_phase}))
        fail("unknown value on the sample or LLR port");
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid,
                      csr_rdata, csr_rresp, csr_phase}))
        fail("unknown value on the register port");
      if ($isunknown({mac_abort_ack, mac_qual_valid, mac_qual_sum, mac_qual_tag, mac_qual_aborted,
                      mac_phase}))
        fail("unknown value on the MAC port");
    end

    // Nothing may leave before the divider phase shows again after a block reset
    if (qtr_ref < 0 && cycle >= xcheck_from && e >= reset_from[CORE][reset_from[CORE].size() - 1] + 10
        && (llr_tvalid === 1'b1 || csr_bvalid === 1'b1 || csr_rvalid === 1'b1 || mac_qual_valid === 1'b1
            || mac_abort_ack === 1'b1))
      fail("output valid before the clk_half and clk_qtr strobes returned after a block reset");

    // Sample the divided-clock ports before their edges
    if (half_edge(e) && half_state != 1) begin
      if (llr_tvalid === 1'b1) east_beat(e);
      if (csr_bvalid === 1'b1 && !write_pending) fail("write response with no write outstanding");
      if (csr_rvalid === 1'b1 && !read_pending) fail("read response with no read outstanding");
    end
    if (qtr_edge(e) && qtr_state != 1) begin
      if (mac_qual_valid === 1'b1) mac_report(e);
      if (mac_abort_ack === 1'b1) mac_ack(e);
    end
    if (ack_due.size() != 0 && ack_due[0] < e) begin
      fail($sformatf("no mac_abort_ack at edge %0d", ack_due[0]));
      void'(ack_due.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Output edges

  localparam int OUTPUTS = 22;

  function automatic logic [95:0] output_value(input int k);
    case (k)
      0:       return 96'(scan_out);
      1:       return 96'(smp_phase);
      2:       return 96'(llr_tvalid);
      3:       return 96'(llr_tlast);
      4:       return 96'(llr_tuser);
      5:       return llr_tdata;
      6:       return 96'(llr_phase);
      7:       return 96'(csr_awready);
      8:       return 96'(csr_wready);
      9:       return 96'(csr_bvalid);
      10:      return 96'(csr_bresp);
      11:      return 96'(csr_arready);
      12:      return 96'(csr_rvalid);
      13:      return 96'(csr_rdata);
      14:      return 96'(csr_rresp);
      15:      return 96'(csr_phase);
      16:      return 96'(mac_abort_ack);
      17:      return 96'(mac_qual_valid);
      18:      return 96'(mac_qual_sum);
      19:      return 96'(mac_qual_tag);
      20:      return 96'(mac_qual_aborted);
      default: return 96'(mac_phase);
    endcase
  endfunction

  function automatic string output_name(input int k);
    string names [OUTPUTS] = '{"scan_out", "smp_phase", "llr_tvalid", "llr_tlast", "llr_tuser", "llr_tdata",
                               "llr_phase", "csr_awready", "csr_wready", "csr_bvalid", "csr_bresp",
                               "csr_arready", "csr_rvalid", "csr_rdata", "csr_rresp", "csr_phase",
                               "mac_abort_ack", "mac_qual_valid", "mac_qual_sum", "mac_qual_tag",
                               "mac_qual_aborted", "mac_phase"};
    return names[k];
  endfunction

  // Every output comes from a flop of clk_core, clk_half or clk_qtr, and every edge of those
  // clocks is a rising edge of clk_core. Sample inside the high phase and inside the low
  // phase, away from both edges, so zero-delay netlists see the same values as the RTL.
  initial begin : output_edges
    logic [95:0] high_value [OUTPUTS];
    forever begin
      @(posedge clk_core);
      #(0.75 * high_ns);
      for (int k = 0; k < OUTPUTS; k++) high_value[k] = output_value(k);
      @(negedge clk_core);
      #(0.5 * (period_ns - high_ns));
      if (cycle >= xcheck_from)
        for (int k = 0; k < OUTPUTS; k++)
          if (output_value(k) !== high_value[k])
            fail($sformatf("%s changed after a falling edge of clk_core: %0h in the high phase, %0h in the low phase",
                           output_name(k), high_value[k], output_value(k)));
    end
  end

  // ---------------------------------------------------------------------------
  // East port

  // Packets already failed for a beat that overtook their closing beat
  bit order_failed [int];

  // Closing beats that no partly sent codeword owned
  int stray_closes = 0;

  // A block reset after the packet's last beat, which closes nothing
  function automatic bit block_reset_after(input packet_c p);
    foreach (reset_from[CORE][i])
      if (reset_from[CORE][i] > p.beat_edge[p.received - 1]) return 1'b1;
    return 1'b0;
  endfunction

  // A codeword of the packet partly sent and not closed
  function automatic bit close_owed(input packet_c p);
    if (p.closed || p.received == 0 || p.received == p.total_beats()) return 1'b0;
    if (p.received % CODEWORD_BEATS == 0) return 1'b0;
    return !block_reset_after(p);
  endfunction

  task automatic east_beat(input longint e);
    packet_c match;
    int j;

    // Closing beat of a cut codeword
    if (llr_tuser === 1'b1) begin
      foreach (entered[i]) begin
        packet_c p = entered[i];
        if (!p.closed && p.received > 0 && p.received < p.total_beats() && p.received % CODEWORD_BEATS != 0)
          match = p;
      end
      if (match == null) begin
        stray_closes++;
        fail("closing beat while no codeword is partly sent");
        return;
      end
      if (llr_tlast !== 1'b1 || llr_tdata !== '0)
        fail($sformatf("closing beat of %s with tlast %b and data %h", match.describe(), llr_tlast, llr_tdata));
      match.closed = 1'b1;
      match.close_edge = e;
      $display("cycle %0d: closing beat of %s after %0d beats", cycle, match.describe(), match.received);
      return;
    end

    // Learn L from the first beat of the run
    if (latency < 0) begin
      foreach (entered[i])
        if (match == null && entered[i].received == 0 && entered[i].cir_edge >= 0 && !entered[i].reported)
          match = entered[i];
      if (match == null) begin
        fail("LLR beat before any packet entered");
        return;
      end
      latency = int'(e - match.cir_edge - 256 - beat_offset(match.modulation, 0));
      $display("cycle %0d: symbol latency L = %0d core cycles", cycle, latency);
      if (latency % 2 != 0) fail($sformatf("L = %0d is odd", latency));
      match = null;
    end

    // Find the packet whose next beat is due at this edge
    foreach (entered[i]) begin
      packet_c p = entered[i];
      if (match == null && !p.closed && p.cir_edge >= 0 && p.received < p.total_beats()
          && p.beat_time(p.received, latency) == e)
        match = p;
    end
    if (match == null) begin
      fail($sformatf("unexpected LLR beat at edge %0d (tlast %b tuser %b data %h)", e, llr_tlast, llr_tuser, llr_tdata));
      foreach (entered[i])
        if (entered[i].received < entered[i].total_beats() && entered[i].cir_edge >= 0)
          $display("  %s: beat %0d due at edge %0d", entered[i].describe(), entered[i].received,
                   entered[i].beat_time(entered[i].received, latency));
      return;
    end

    // Check that no earlier packet still owes the closing beat of a cut codeword
    // Packets leave in the order in which they entered, so an earlier packet whose codeword
    // is still open when this beat leaves will send no more beats: it was cut.
    foreach (entered[i]) begin
      packet_c p = entered[i];
      if (p == match) break;
      if (close_owed(p) && !order_failed.exists(p.id)) begin
        order_failed[p.id] = 1'b1;
        fail($sformatf("%s beat %0d left at edge %0d before the closing beat of %s, cut after %0d beats",
                       match.describe(), match.received, e, p.describe(), p.received));
      end
    end

    // Compare LLR by LLR
    j = match.received;
    if (llr_tdata !== match.expect_data[j] || llr_tlast !== match.expect_last[j]) begin
      string text = $sformatf("%s beat %0d: tlast %b expected %b; LLR", match.describe(), j,
                              llr_tlast, match.expect_last[j]);
      for (int k = 0; k < 16; k++)
        if (llr_tdata[6 * k +: 6] !== match.expect_data[j][6 * k +: 6])
          text = {text, $sformatf(" [%0d] %0d/%0d", 16 * j + k, $signed(llr_tdata[6 * k +: 6]),
                                  $signed(match.expect_data[j][6 * k +: 6]))};
      fail(text);
    end
    foreach (abort_edge[i])
      if (abort_must_hit(match, i) && e > abort_edge[i] + FLUSH_WINDOW) begin
        fail($sformatf("%s beat %0d left at edge %0d, %0d cycles after the abort at edge %0d that flushed it",
                       match.describe(), j, e, e - abort_edge[i], abort_edge[i]));
        break;
      end
    if (match.check_bits) begin
      int count = match.bit_errors(j, llr_tdata);
      match.dut_bit_errors += count;
      bit_errors += count;
    end
    match.beat_edge.push_back(e);
    match.received++;

    // Symbol latency and spacing
    if (match.received % symbol_beats(match.modulation) == 0) begin
      int n = match.received / symbol_beats(match.modulation) - 1;
      int value = int'(e - match.cir_edge - 256 * (n + 1));
      if (value < latency_min) latency_min = value;
      if (value > latency_max) latency_max = value;
      if (match.modulation inside {[SQPSK:QAM64]}) begin
        modulation_symbols[match.modulation]++;
        if (value < modulation_latency_min[match.modulation]) modulation_latency_min[match.modulation] = value;
        if (value > modulation_latency_max[match.modulation]) modulation_latency_max[match.modulation] = value;
      end
      if (n > 0) begin
        int interval = int'(e - match.beat_edge[match.received - 1 - symbol_beats(match.modulation)]);
        if (interval > symbol_interval_max) symbol_interval_max = interval;
      end
      if (match.modulation == QAM64) llrs_per_symbol = 16 * symbol_beats(match.modulation);
    end
    if (match.received == match.total_beats()) match.last_beat_edge = e;
  endtask

  // ---------------------------------------------------------------------------
  // MAC port

  task automatic mac_report(input longint e);
    packet_c match;
    int index = -1;
    foreach (entered[i])
      if (index < 0 && !entered[i].reported && entered[i].tag == int'(mac_qual_tag)) index = i;
    if (index < 0) begin
      fail($sformatf("quality report for tag %0d that no entered packet is waiting for", mac_qual_tag));
      return;
    end
    match = entered[index];

    // Reports leave in the order of entry; earlier ones may only be lost to a reset
    for (int i = 0; i < index; i++)
      if (!entered[i].reported && !report_may_be_lost(entered[i]))
        fail($sformatf("report of %s before that of %s", match.describe(), entered[i].describe()));
    match.reported = 1'b1;
    match.report_aborted = mac_qual_aborted;
    match.report_sum = mac_qual_sum;
    match.report_edge = e;
    if (mac_qual_aborted) begin
      reports_aborted++;
      if (mac_qual_sum !== '0) fail($sformatf("aborted report of %s with sum %0d", match.describe(), mac_qual_sum));
      $display("cycle %0d: report of %s, aborted after %0d of %0d beats", cycle, match.describe(),
               match.received, match.total_beats());
    end else begin
      reports_complete++;
      saturated_expect = packet_saturated(match);
      if (match.received != match.total_beats())
        fail($sformatf("report of %s after %0d of %0d beats", match.describe(), match.received, match.total_beats()));
      else if (e - match.last_beat_edge > 32)
        fail($sformatf("report of %s %0d cycles after its last beat", match.describe(), e - match.last_beat_edge));
      if (longint'(mac_qual_sum) != match.expect_sum)
        fail($sformatf("report of %s with sum %0d, expected %0d", match.describe(), mac_qual_sum, match.expect_sum));
      $display("cycle %0d: report of %s, sum %0d", cycle, match.describe(), mac_qual_sum);
    end
  endtask

  task automatic mac_ack(input longint e);
    if (ack_due.size() == 0) begin
      fail("mac_abort_ack with no request");
      return;
    end
    if (ack_due[0] != e) fail($sformatf("mac_abort_ack at edge %0d, expected %0d", e, ack_due[0]));
    void'(ack_due.pop_front());
  endtask

  // Request an abort sampled at clk_qtr edge first, count times in a row
  task automatic mac_request_now(input longint first, input int count);
    if (!qtr_edge(first)) fail($sformatf("abort request planned off a clk_qtr edge (%0d)", first));
    if (cycle > first - 4) fail($sformatf("abort request at edge %0d planned too late", first));
    while (cycle < first - 4) @(negedge clk_core);
    mac_abort_req = 1'b1;
    for (int k = 0; k < count; k++) begin
      add_abort(first + 4 * k, CAUSE_ABORT);
      ack_due.push_back(first + 4 * k + ACK_DELAY);
      requests++;
    end
    $display("cycle %0d: abort request sampled at edge %0d (%0d in a row)", cycle, first, count);
    while (cycle < first + 4 * (count - 1)) @(negedge clk_core);
    mac_abort_req = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // West port

  task automatic west_idle();
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
    smp_tdata = '0;
  endtask

  task automatic west_send(input west_item_c item);
    packet_c p = item.packet;
    int length;
    while (item.start_edge >= 0 && cycle + 1 < item.start_edge) begin
      west_idle();
      @(negedge clk_core);
    end
    while (item.wait_phase && smp_phase !== 1'b1) begin
      west_idle();
      @(negedge clk_core);
    end
    if (item.start_edge >= 0 && cycle + 1 != item.start_edge)
      fail($sformatf("header planned at edge %0d sent at %0d", item.start_edge, cycle + 1));

    // Header
    smp_tvalid = 1'b1;
    smp_tuser = 1'b1;
    smp_tdata = item.header;
    p.header_edge = cycle + 1;
    if (p.enters) entered.push_back(p);
    length = (item.burst_length < 0) ? p.beats.size() : item.burst_length;
    if (length == 0) begin
      p.sent = 1'b1;
      return;
    end

    // Wait for a clk_qtr edge, skipping delay_qtr of them
    begin
      int skip = item.delay_qtr;
      forever begin
        @(negedge clk_core);
        if (qtr_edge(cycle + 1)) begin
          if (skip == 0) break;
          skip--;
        end
        west_idle();
      end
      if (item.out_of_phase) begin
        west_idle();
        @(negedge clk_core);
      end
    end

    // Burst
    for (int k = 0; k < length; k++) begin
      if (k == item.gap_at)
        repeat (item.gap_length) begin
          west_idle();
          @(negedge clk_core);
        end
      smp_tvalid = 1'b1;
      smp_tuser = 1'b0;
      smp_tdata = p.beats[k];
      if (k == 0) p.cir_edge = cycle + 1;
      if (k != length - 1) @(negedge clk_core);
    end
    p.sent = 1'b1;
  endtask

  initial begin : west_driver
    west_item_c item;
    forever begin
      @(negedge clk_core);
      if (west_queue.size() == 0) west_idle();
      else begin
        item = west_queue.pop_front();
        west_send(item);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port

  // Step to the falling edge just before the next clk_half edge; csr_phase also marks it
  // because the divider phase is relearnt only some cycles after a block reset
  task automatic before_half();
    do @(negedge clk_core); while (!half_edge(cycle + 1) && csr_phase !== 1'b1);
  endtask

  task automatic after_half();
    before_half();
    @(negedge clk_core);
  endtask

  task automatic at_half();
    if (!half_edge(cycle + 1) && csr_phase !== 1'b1) before_half();
  endtask

  // Finish a write whose valids are already high
  task automatic write_finish(input logic [11:0] address, output logic [1:0] response);
    longint limit = cycle + 200;
    at_half();
    forever begin
      if (csr_awready !== csr_wready) fail($sformatf("awready %b and wready %b differ", csr_awready, csr_wready));
      if (csr_awready === 1'b1 && csr_wready === 1'b1) break;
      if (cycle > limit) begin
        fail($sformatf("write to %h never accepted", address));
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
      before_half();
    end
    @(negedge clk_core);
    write_pending = 1'b1;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    before_half();
    if (csr_bvalid !== 1'b1) fail($sformatf("no write response in the cycle after the write to %h", address));
    response = csr_bresp;
    @(negedge clk_core);
    write_pending = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    after_half();
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    write_finish(address, response);
  endtask

  // Finish a read whose valid is already high
  task automatic read_finish(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint limit = cycle + 200;
    at_half();
    forever begin
      if (csr_arready === 1'b1) break;
      if (cycle > limit) begin
        fail($sformatf("read of %h never accepted", address));
        csr_arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
      before_half();
    end
    @(negedge clk_core);
    read_pending = 1'b1;
    csr_arvalid = 1'b0;
    before_half();
    if (csr_rvalid !== 1'b1) fail($sformatf("no read data in the cycle after the read of %h", address));
    data = csr_rdata;
    response = csr_rresp;
    @(negedge clk_core);
    read_pending = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    after_half();
    csr_arvalid = 1'b1;
    csr_araddr = address;
    read_finish(address, data, response);
  endtask

  // Read that also gives the edge at which the register port accepted it
  task automatic csr_read_edge(input logic [11:0] address, output longint accept_edge,
                               output logic [31:0] data, output logic [1:0] response);
    longint limit;
    after_half();
    csr_arvalid = 1'b1;
    csr_araddr = address;
    limit = cycle + 200;
    at_half();
    while (csr_arready !== 1'b1 && cycle < limit) before_half();
    if (cycle >= limit) fail($sformatf("read of %h never accepted", address));
    accept_edge = cycle + 1;
    @(negedge clk_core);
    read_pending = 1'b1;
    csr_arvalid = 1'b0;
    before_half();
    if (csr_rvalid !== 1'b1) fail($sformatf("no read data in the cycle after the read of %h", address));
    data = csr_rdata;
    response = csr_rresp;
    @(negedge clk_core);
    read_pending = 1'b0;
  endtask

  // Hold a write until it is accepted, leaving its response to the caller
  task automatic await_write();
    longint limit = cycle + 200;
    at_half();
    while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && cycle < limit) before_half();
    if (cycle >= limit) fail("write never accepted");
    @(negedge clk_core);
    write_pending = 1'b1;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
  endtask

  task automatic await_read();
    longint limit = cycle + 200;
    at_half();
    while (csr_arready !== 1'b1 && cycle < limit) before_half();
    if (cycle >= limit) fail("read never accepted");
    @(negedge clk_core);
    read_pending = 1'b1;
    csr_arvalid = 1'b0;
  endtask

  // A read and a write on their own channels, the write presented delay clk_half cycles later
  task automatic csr_pair(input logic [11:0] read_address, input logic [11:0] write_address,
                          input logic [31:0] write_data, input int delay, output longint read_edge,
                          output longint write_edge, output logic [31:0] read_data);
    after_half();
    csr_arvalid = 1'b1;
    csr_araddr = read_address;
    fork
      begin
        at_half();
        while (csr_arready !== 1'b1) before_half();
        read_edge = cycle + 1;
        @(negedge clk_core);
        read_pending = 1'b1;
        csr_arvalid = 1'b0;
        before_half();
        if (csr_rvalid !== 1'b1) fail("no read data in the cycle after the read");
        read_data = csr_rdata;
        @(negedge clk_core);
        read_pending = 1'b0;
      end
      begin
        repeat (delay) after_half();
        csr_awvalid = 1'b1;
        csr_wvalid = 1'b1;
        csr_awaddr = write_address;
        csr_wdata = write_data;
        csr_wstrb = 4'hf;
        at_half();
        while (!(csr_awready === 1'b1 && csr_wready === 1'b1)) before_half();
        write_edge = cycle + 1;
        @(negedge clk_core);
        write_pending = 1'b1;
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        before_half();
        if (csr_bvalid !== 1'b1 || csr_bresp !== 2'b00) fail("no OKAY write response in the cycle after the write");
        @(negedge clk_core);
        write_pending = 1'b0;
      end
    join
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:      return "ID";
      ADDR_CONFIG:  return "CONFIG";
      ADDR_STATUS:  return "STATUS";
      ADDR_PACKETS: return "PACKETS";
      ADDR_DROPPED: return "DROPPED";
      ADDR_ABORTS:  return "ABORTS";
      ADDR_ERRORS:  return "ERRORS";
      ADDR_CLEAR:   return "CLEAR";
      ADDR_SATURATED: return "SATURATED";
      default:      return $sformatf("address %h", address);
    endcase
  endfunction

  task automatic write_register_now(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    csr_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of %s: response %b, expected %b", register_name(address), response, expected));
  endtask

  task automatic check_register_now(input logic [11:0] address, input logic [31:0] expected,
                                    input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    csr_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of %s: response %b, expected %b", register_name(address), response, expected_response));
    if (data !== expected)
      fail($sformatf("read of %s: %h, expected %h", register_name(address), data, expected));
    else
      $display("cycle %0d: %s = %h", cycle, register_name(address), data);
  endtask

  // One agent thread runs the long operations, so each is expanded once
  localparam int COMMAND_CHECK = 0;
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_DRAIN = 2;
  localparam int COMMAND_REQUEST = 3;

  command_c commands [$];

  initial begin : agent
    command_c command;
    forever begin
      @(negedge clk_core);
      while (commands.size() != 0) begin
        command = commands.pop_front();
        case (command.kind)
          COMMAND_CHECK:   check_register_now(command.address, command.data, command.response);
          COMMAND_WRITE:   write_register_now(command.address, command.data, command.strobe, command.response);
          COMMAND_DRAIN:   drain_now();
          default:         mac_request_now(command.first, command.count);
        endcase
        command.done = 1'b1;
      end
    end
  end

  task automatic run_command(input command_c command);
    commands.push_back(command);
    while (!command.done) @(negedge clk_core);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [1:0] expected_response = 2'b00);
    command_c command = new();
    command.kind = COMMAND_CHECK;
    command.address = address;
    command.data = expected;
    command.response = expected_response;
    run_command(command);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf, input logic [1:0] expected = 2'b00);
    command_c command = new();
    command.kind = COMMAND_WRITE;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.response = expected;
    run_command(command);
  endtask

  task automatic drain();
    command_c command = new();
    command.kind = COMMAND_DRAIN;
    run_command(command);
  endtask

  task automatic mac_request(input longint first, input int count);
    command_c command = new();
    command.kind = COMMAND_REQUEST;
    command.first = first;
    command.count = count;
    run_command(command);
  endtask

  task automatic check_saturated();
    check_register(ADDR_SATURATED, saturated_expect);
  endtask

  task automatic set_config(input int cir_shift, input int phase_gain, input int slope_gain,
                            input bit track_enable);
    config_value = config_word(cir_shift, phase_gain, slope_gain, track_enable);
    write_register(ADDR_CONFIG, config_value);
  endtask

  // ---------------------------------------------------------------------------
  // Packets

  int next_id = 0;

  function automatic packet_c make_packet(input int modulation, input int symbols, input int llr_scale,
                                          input channel_c channel, input bit check_bits = 1'b0);
    packet_c p = new(next_id);
    int count;
    next_id++;
    count = p.prepare(modulation, symbols, llr_scale, config_value, channel, check_bits, FFT_W);
    model_bit_errors += count;
    if (count != 0) fail($sformatf("%s: reference model makes %0d bit errors", p.describe(), count));
    if (p.clipped > 8) fail($sformatf("%s: %0d clipped samples", p.describe(), p.clipped));
    packets.push_back(p);
    return p;
  endfunction

  // A packet that is dropped or ignored, with the header given
  function automatic packet_c make_dropped(input logic [39:0] header, input int modulation, input int burst_symbols);
    channel_c channel = new();
    packet_c p = new(next_id);
    next_id++;
    p.modulation = modulation;
    p.symbols = burst_symbols - 1;
    p.tag = int'(header[23:16]);
    p.llr_scale = 1;
    p.transmit(channel);
    p.header = header;
    p.enters = 1'b0;
    packets.push_back(p);
    return p;
  endfunction

  task automatic send(input packet_c p, input longint start_edge = -1, input int delay_qtr = 0,
                      input int burst_length = -1);
    west_item_c item = new();
    item.packet = p;
    item.header = p.header;
    item.start_edge = start_edge;
    item.delay_qtr = delay_qtr;
    item.burst_length = burst_length;
    west_queue.push_back(item);
  endtask

  task automatic send_item(input west_item_c item);
    west_queue.push_back(item);
  endtask

  task automatic wait_edge(input longint e);
    while (cycle < e) @(negedge clk_core);
  endtask

  task automatic wait_cir(input packet_c p);
    longint limit = cycle + 20000;
    while (p.cir_edge < 0 && cycle < limit) @(negedge clk_core);
    if (p.cir_edge < 0) fail($sformatf("%s: burst never started", p.describe()));
  endtask

  task automatic wait_header(input packet_c p);
    longint limit = cycle + 20000;
    while (p.header_edge < 0 && cycle < limit) @(negedge clk_core);
  endtask

  task automatic wait_sent(input packet_c p);
    longint limit = cycle + 200000;
    while (!p.sent && cycle < limit) @(negedge clk_core);
    if (!p.sent) fail($sformatf("%s: never sent", p.describe()));
  endtask

  // Last edge at which anything of a packet can still happen
  function automatic longint packet_end(input packet_c p);
    int value = (latency < 0) ? 880 : latency;
    if (p.cir_edge < 0) return p.header_edge + 2000;
    return p.final_time(value);
  endfunction

  // Wait until every packet sent so far has finished, been reported or been lost
  task automatic drain_now();
    longint limit = cycle + 300000;
    while (west_queue.size() != 0 && cycle < limit) @(negedge clk_core);
    foreach (packets[i]) wait_sent(packets[i]);
    forever begin
      bit done = ack_due.size() == 0;
      foreach (entered[i])
        if (!entered[i].reported && cycle < packet_end(entered[i]) + 60) done = 1'b0;
      if (done) break;
      if (cycle > limit) begin
        fail("drain timed out");
        break;
      end
      @(negedge clk_core);
    end
    repeat (40) @(negedge clk_core);
  endtask

  task automatic wait_beats(input packet_c p, input int count);
    longint limit = cycle + 20000;
    while (p.received < count && cycle < limit) @(negedge clk_core);
    if (p.received < count) fail($sformatf("%s: fewer than %0d beats arrived", p.describe(), count));
  endtask

  function automatic west_item_c first_cycle_item(input packet_c p);
    west_item_c item = new();
    item.packet = p;
    item.header = p.header;
    item.wait_phase = 1'b1;
    return item;
  endfunction

  // ---------------------------------------------------------------------------
  // Outcome of every packet against the aborts of the run

  function automatic bit abort_may_hit(input packet_c p, input int index);
    longint a = abort_edge[index];
    return p.header_edge <= a + FLUSH_WINDOW && packet_end(p) >= a - 2;
  endfunction

  function automatic bit abort_must_hit(input packet_c p, input int index);
    longint a = abort_edge[index];
    return p.header_edge + 16 < a && packet_end(p) > a + FLUSH_WINDOW;
  endfunction

  function automatic bit report_may_be_lost(input packet_c p);
    foreach (abort_edge[i])
      if ((abort_cause[i] == CAUSE_QTR || abort_cause[i] == CAUSE_CORE) && abort_may_hit(p, i)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_outcome(input packet_c p);
    bit may_report_aborted = 1'b0;
    bit may_lose = 1'b0;
    bit must = 1'b0;
    int first = -1;
    int total = p.total_beats();

    if (!p.enters) begin
      if (p.reported) fail($sformatf("%s was dropped but reported", p.describe()));
      return;
    end
    if (p.header_edge < 0) begin
      fail($sformatf("%s was never sent", p.describe()));
      return;
    end
    foreach (abort_edge[i]) begin
      if (abort_may_hit(p, i)) begin
        if (first < 0) first = i;
        if (abort_cause[i] == CAUSE_ABORT || abort_cause[i] == CAUSE_HALF) may_report_aborted = 1'b1;
        else may_lose = 1'b1;
      end
      if (abort_must_hit(p, i)) must = 1'b1;
    end

    // Report
    if (!p.reported) begin
      if (!may_lose) fail($sformatf("%s has no quality report", p.describe()));
    end else if (p.report_aborted) begin
      if (!may_report_aborted) fail($sformatf("%s reported aborted with no abort near it", p.describe()));
      else if (p.received == total) fail($sformatf("%s reported aborted after its last beat", p.describe()));
      else if (p.report_edge > abort_edge[first] + REPORT_WINDOW) begin
        bit in_time = 1'b0;
        foreach (abort_edge[i])
          if (abort_may_hit(p, i) && p.report_edge >= abort_edge[i] && p.report_edge <= abort_edge[i] + REPORT_WINDOW)
            in_time = 1'b1;
        if (!in_time) fail($sformatf("aborted report of %s later than 8 clk_qtr cycles after its abort", p.describe()));
      end
    end else if (must) fail($sformatf("%s completed although an abort had to flush it", p.describe()));

    // Beats cut by the flush
    if (p.received < total && !(p.reported && !p.report_aborted)) begin
      bit cut_in_window = 1'b0;
      bit partly = p.received % CODEWORD_BEATS != 0;
      int cause = CAUSE_ABORT;
      foreach (abort_edge[i]) begin
        longint next_due = (latency < 0) ? NEVER : p.beat_time(p.received, latency);
        bit sent_before = p.received == 0 || p.beat_edge[p.received - 1] <= abort_edge[i] + FLUSH_WINDOW;
        if (!cut_in_window && abort_may_hit(p, i) && next_due >= abort_edge[i] - 2 && sent_before) begin
          cut_in_window = 1'b1;
          cause = abort_cause[i];
        end
      end
      if (first < 0 || !cut_in_window)
        fail($sformatf("%s lost its beats from beat %0d with no abort at that time", p.describe(), p.received));
      else if (cause == CAUSE_CORE) begin
        if (p.closed) fail($sformatf("%s closed by a beat across a block reset", p.describe()));
      end else if (p.closed != partly)
        fail($sformatf("%s cut after %0d beats: closing beat %s", p.describe(), p.received,
                       p.closed ? "sent at a codeword boundary" : "missing"));
    end
    if (p.check_bits && p.dut_bit_errors != 0)
      fail($sformatf("%s: %0d hard-decision errors", p.describe(), p.dut_bit_errors));
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  task automatic reset_pulse(input int pin, input int length);
    longint e = cycle + 1;
    string name;
    reset_from[pin].push_back(e);
    reset_to[pin].push_back(NEVER);
    case (pin)
      CORE: begin
        rst_core_n = 1'b0;
        add_abort(e, CAUSE_CORE);
      end
      HALF: begin
        rst_half_n = 1'b0;
        add_abort(e, CAUSE_HALF);
      end
      default: begin
        rst_qtr_n = 1'b0;
        add_abort(e, CAUSE_QTR);
      end
    endcase
    name = (pin == CORE) ? "rst_core_n" : (pin == HALF) ? "rst_half_n" : "rst_qtr_n";
    $display("cycle %0d: %s asserted for %0d cycles", cycle, name, length);
    if (pin == CORE) begin
      qtr_ref = -1;
      saturated_expect = saturated_word(0, 0);
    end
    repeat (length) @(negedge clk_core);
    case (pin)
      CORE: rst_core_n = 1'b1;
      HALF: rst_half_n = 1'b1;
      default: rst_qtr_n = 1'b1;
    endcase
    reset_to[pin][reset_to[pin].size() - 1] = cycle + 1;
  endtask

  // Step to the falling edge before the first clk_qtr or clk_half edge that a strobe marks again
  task automatic wait_strobe(input int domain);
    longint limit = cycle + 200;
    do @(negedge clk_core);
    while (cycle < limit && !((domain == QTR && mac_phase === 1'b1) || (domain == HALF && csr_phase === 1'b1)
                              || (domain == ANY && smp_phase === 1'b1)));
    if (cycle >= limit) fail("phase strobe never returned after reset");
    else $display("cycle %0d: first strobe after reset", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Channels

  function automatic channel_c mild_channel(input real noise = 0.7);
    channel_c channel = new();
    channel.mild();
    channel.phase = 0.01;
    channel.phase_step = 0.002;
    channel.slope_step = 2.0e-6;
    channel.noise = noise;
    return channel;
  endfunction

  function automatic channel_c harsh_channel(input real noise = 2.0);
    channel_c channel = new();
    channel.harsh();
    channel.phase = -0.02;
    channel.phase_step = 0.004;
    channel.slope_step = -4.0e-6;
    channel.noise = noise;
    return channel;
  endfunction

  // Flat channel 20% above unit gain, so the equalized points lie well past the LLR clamp
  function automatic channel_c strong_channel();
    channel_c channel = new();
    channel.tap_re = '{1.2, 0.0, 0.0, 0.0};
    channel.phase = 0.01;
    channel.phase_step = 0.002;
    channel.slope_step = 2.0e-6;
    channel.noise = 0.7;
    return channel;
  endfunction

  // Fast common phase drift, so the tracked phase passes every quadrant within 40 symbols
  function automatic channel_c drift_channel();
    channel_c channel = mild_channel();
    channel.phase_step = 0.018;
    return channel;
  endfunction

  // Tones of 150 LSB on two data carriers, data at half level
  function automatic channel_c tone_channel();
    channel_c channel = mild_channel();
    channel.tones = 2;
    channel.tone_sc = '{-62, -12, 0, 0};
    channel.data_tone = 150.0;
    channel.data_level = 0.5;
    return channel;
  endfunction

  // Two strong taps, so the CIR gain is large, and data at 5% level
  // A large channel gain with small data keeps the equalized values and their
  // LLRs unsaturated and sensitive to one LSB of the derotated sample.
  function automatic channel_c turned_channel();
    channel_c channel = mild_channel();
    channel.taps = 2;
    channel.delay = '{0, 1, 0, 0};
    channel.tap_re = '{1.15, 1.15, 0.0, 0.0};
    channel.tap_im = '{1.15, 0.9, 0.0, 0.0};
    channel.phase = 0.75;
    channel.phase_step = 0.0;
    channel.slope_step = 0.0;
    channel.data_level = 0.05;
    return channel;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    packet_c p [3];
    for (int i = 0; i < 3; i++) begin
      p[i] = make_packet(QAM64, 10, 1, mild_channel(), 1'b1);
      send(p[i]);
    end
    $display("cycle %0d: three 64-QAM packets of 10 symbols, back to back", cycle);
    drain();
    check_register(ADDR_PACKETS, 3);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_ABORTS, 0);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_ERRORS, 0);
  endtask

  task automatic test_modulation(input int modulation);
    packet_c p [3];
    int symbols = (modulation == SQPSK) ? 2 : 3;

    // Harsh channel at reset configuration
    p[0] = make_packet(modulation, 4, 2, harsh_channel());
    send(p[0]);
    wait_header(p[0]);
    wait_edge(p[0].header_edge + 8);

    // Next packet with other loop gains and cir_shift 2, back to back
    set_config(2, 1, 2, 1'b1);
    p[1] = make_packet(modulation, 2, (modulation == QAM64) ? 1 : 0, mild_channel(), modulation == QAM64);
    send(p[1]);
    wait_header(p[1]);
    wait_edge(p[1].header_edge + 8);

    // Tracking off, cir_shift 4
    set_config(4, 3, 1, 1'b0);
    p[2] = make_packet(modulation, symbols, 3, mild_channel(1.5));
    send(p[2]);
    wait_header(p[2]);
    wait_edge(p[2].header_edge + 8);
    set_config(3, 2, 3, 1'b1);
    drain();
    check_register(ADDR_PACKETS, 3);
    check_register(ADDR_ERRORS, 0);
    check_saturated();

    // Both ends of llr_scale: 15 rounds almost every LLR to zero, 0 saturates most of them
    p[0] = make_packet(modulation, symbols, 15, harsh_channel());
    p[1] = make_packet(modulation, symbols, 0, mild_channel(1.0));
    p[2] = make_packet(modulation, symbols, 1, harsh_channel());
    for (int i = 0; i < 3; i++) send(p[i]);
    drain();
    check_register(ADDR_PACKETS, 6);
    check_saturated();

    // Strong tones at subcarriers -62 and -12 clamp the last FFT stages of every data symbol
    if (modulation == QAM16 || modulation == QAM64) begin
      for (int scale = 0; scale < 3; scale++) begin
        p[scale] = make_packet(modulation, 3, scale, tone_channel());
        send(p[scale]);
      end
      $display("cycle %0d: three packets with clamped tones, llr_scale 0 to 2", cycle);
      drain();
      check_register(ADDR_PACKETS, 9);
      check_saturated();
    end

    // Weak data through a strong channel at a constant phase of 0.75 turn
    if (modulation == QAM16 || modulation == QAM64) begin
      packet_c turned [2];
      for (int i = 0; i < 2; i++) begin
        turned[i] = make_packet(modulation, 20, 0, turned_channel());
        send(turned[i]);
      end
      $display("cycle %0d: two packets of 20 symbols at 0.75 turn through a strong channel", cycle);
      drain();
      check_register(ADDR_PACKETS, 11);
    end

    // Long packet whose phase turns by more than half a turn
    if (modulation == QPSK) begin
      packet_c drifting = make_packet(QPSK, 40, 0, drift_channel());
      $display("cycle %0d: QPSK packet of 40 symbols drifting 0.018 turn per symbol", cycle);
      send(drifting);
      drain();
      check_register(ADDR_PACKETS, 7);
    end

    // Abort between the two data symbols of a codeword; the next packet starts a new codeword
    if (modulation == SQPSK) begin
      packet_c cut = make_packet(SQPSK, 2, 1, mild_channel());
      packet_c next = make_packet(SQPSK, 4, 1, mild_channel());
      send(cut);
      wait_cir(cut);
      if (latency < 0) fail("L unknown for the abort between codeword halves");
      mac_request(next_qtr(cut.cir_edge + 256 + latency - 160), 1);
      wait_edge(cycle + 24);
      send(next);
      drain();
      if (cut.received != 0) fail($sformatf("%s sent %0d beats after its abort", cut.describe(), cut.received));
      if (!next.reported || next.report_aborted) fail("packet after the abort between codeword halves did not complete");
      check_register(ADDR_ABORTS, 1);
    end
  endtask

  task automatic test_aborts();
    packet_c p;
    packet_c q;
    int threshold = 99;
    int before_count = 0;
    longint second [$];
    packet_c sweep [$];

    // Normal packet to fix L
    p = make_packet(QPSK, 2, 1, mild_channel());
    send(p);
    drain();

    // Abort while idle
    mac_request(next_qtr(cycle + 8), 1);
    wait_edge(cycle + 60);

    // Abort near a header: the header moves across the flush cycle, a second abort hits the CIR
    for (int offset = -2; offset <= 13; offset++) begin
      longint a = next_qtr(cycle + 16);
      longint b;
      p = make_packet(QPSK, 1, 1, mild_channel());
      send(p, a + offset);
      mac_request(a, 1);
      b = next_qtr(a + offset + 70);
      mac_request(b, 1);
      second.push_back(b);
      sweep.push_back(p);
      wait_sent(p);
      wait_edge(cycle + 48);
    end
    for (int i = 0; i < sweep.size(); i++) begin
      bit first_hit = sweep[i].reported && sweep[i].report_edge < second[i];
      if (first_hit && threshold != 99) fail($sformatf("header %0d cycles after the abort flushed, an earlier one was not", i - 2));
      if (first_hit) before_count++;
      else if (threshold == 99) threshold = i - 2;
    end
    if (before_count == 0 || threshold == 99) fail("header sweep did not cross the flush cycle");
    else $display("cycle %0d: headers sampled %0d or more cycles after the request sampling edge survive it",
                  cycle, threshold);

    // Abort after a header, before its burst
    p = make_packet(QPSK, 2, 1, mild_channel());
    send(p, -1, 12);
    wait_header(p);
    mac_request(next_qtr(p.header_edge + 8), 1);
    drain();
    if (p.received != 0 || !p.reported || !p.report_aborted)
      fail($sformatf("%s: abort before its burst did not discard it", p.describe()));

    // Abort with two packets in flight, the first one sending
    p = make_packet(QAM64, 2, 2, harsh_channel());
    q = make_packet(QAM64, 4, 2, harsh_channel());
    send(p);
    send(q);
    wait_cir(q);
    mac_request(next_qtr(q.cir_edge + 200), 1);
    drain();

    // Abort in a data symbol while a codeword is leaving
    p = make_packet(QAM16, 3, 1, harsh_channel());
    send(p);
    wait_cir(p);
    mac_request(next_qtr(p.cir_edge + 256 * 3 + 150), 1);
    drain();

    // Two requests in a row
    p = make_packet(QPSK, 4, 1, harsh_channel());
    send(p);
    wait_cir(p);
    mac_request(next_qtr(p.cir_edge + 256 * 3 + 200), 2);
    drain();

    // Abort around the last beat
    for (int offset = -8; offset <= 4; offset += 4) begin
      p = make_packet(QPSK, 1, 1, mild_channel());
      send(p);
      wait_cir(p);
      if (latency < 0) fail("L unknown for the last-beat abort");
      else mac_request(next_qtr(p.final_time(latency) + offset), 1);
      drain();
      check_saturated();
    end

    check_register(ADDR_ABORTS, requests);
    check_register(ADDR_ERRORS, 32'h10);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_PACKETS, reports_complete);
  endtask

  task automatic test_protocol();
    packet_c p;
    packet_c q;
    west_item_c item;
    logic [39:0] bad [5];
    bad[0] = header_word(QPSK, 2, 200, 1) | (40'd1 << 28);
    bad[1] = header_word(QAM16, 2, 201, 1) | (40'd1 << 39);
    bad[2] = header_word(QAM64, 0, 202, 1);
    bad[3] = header_word(SQPSK, 1, 203, 1);
    bad[4] = header_word(SQPSK, 16383, 204, 1);

    // Malformed headers, each with a burst that must be ignored
    foreach (bad[i]) begin
      p = make_dropped(bad[i], QPSK, 2);
      send(p);
    end
    drain();
    check_register(ADDR_DROPPED, 5);
    check_register(ADDR_ERRORS, 32'h01);

    // Shortest valid SQPSK packet
    p = make_packet(SQPSK, 2, 1, harsh_channel());
    send(p);
    drain();

    // Burst one cycle after the clk_qtr edge
    p = make_dropped(header_word(QPSK, 1, 205, 1), QPSK, 2);
    item = new();
    item.packet = p;
    item.header = p.header;
    item.out_of_phase = 1'b1;
    send_item(item);
    drain();
    check_register(ADDR_DROPPED, 6);
    check_register(ADDR_ERRORS, 32'h03);

    // Gap in data symbol 3 while symbol 0 leaves
    p = make_packet(QAM16, 5, 1, harsh_channel());
    item = new();
    item.packet = p;
    item.header = p.header;
    item.gap_at = 256 * 4 + 60;
    send_item(item);
    wait_sent(p);
    add_abort(p.cir_edge + 256 * 4 + 60, CAUSE_ABORT);
    drain();
    check_register(ADDR_ERRORS, 32'h07);

    // Header inside a burst starts the next packet
    p = make_packet(QAM64, 4, 2, harsh_channel());
    q = make_packet(QPSK, 2, 1, mild_channel());
    send(p, -1, 0, 256 * 3 + 20);
    send(q);
    wait_header(q);
    add_abort(q.header_edge, CAUSE_ABORT);
    drain();
    if (!q.reported || q.report_aborted) fail("packet started by a header inside a burst did not complete");
    check_saturated();
    check_register(ADDR_ERRORS, 32'h0f);
    check_register(ADDR_DROPPED, 6);
    check_register(ADDR_ABORTS, 2);
    check_register(ADDR_PACKETS, 2);

    // Sticky flags clear by writing ones
    write_register(ADDR_ERRORS, 32'h0);
    check_register(ADDR_ERRORS, 32'h0f);
    write_register(ADDR_ERRORS, 32'h05);
    check_register(ADDR_ERRORS, 32'h0a);
    write_register(ADDR_ERRORS, 32'hffff_ffff);
    check_register(ADDR_ERRORS, 32'h00);

    // Gap moved one core cycle at a time: a later abort never leaves fewer beats
    begin
      int previous = -1;
      for (int shift = 0; shift < 4; shift++) begin
        p = make_packet(QAM16, 4, 1, harsh_channel());
        item = new();
        item.packet = p;
        item.header = p.header;
        item.gap_at = 256 * 4 + 60 + shift;
        send_item(item);
        wait_sent(p);
        add_abort(p.cir_edge + 256 * 4 + 60 + shift, CAUSE_ABORT);
        drain();
        $display("cycle %0d: gap %0d cycles into the burst left %0d beats", cycle, 256 * 4 + 60 + shift, p.received);
        if (p.received < previous || (previous >= 0 && p.received > previous + 1))
          fail($sformatf("gap one cycle later left %0d beats instead of %0d", p.received, previous));
        previous = p.received;
      end
    end

    // Gap and MAC abort close together while a codeword is partly sent
    for (int shift = 0; shift <= 5; shift++) begin
      longint request;
      p = make_packet(QAM16, 4, 1, harsh_channel());
      item = new();
      item.packet = p;
      item.header = p.header;
      item.gap_at = 256 * 4 + 60 + shift;
      send_item(item);
      wait_cir(p);
      request = next_qtr(p.cir_edge + 256 * 4 + 60);
      add_abort(p.cir_edge + 256 * 4 + 60 + shift, CAUSE_ABORT);
      mac_request(request, 1);
      drain();
      $display("cycle %0d: gap %0d cycles after the request left %0d beats, closing beat %0b", cycle,
               p.cir_edge + 256 * 4 + 60 + shift - request, p.received, p.closed);
    end
    check_register(ADDR_ERRORS, 32'h14);

    // Gap moved one core cycle at a time across the first data pair of symbol 0 at the
    // demapper (t0 + 595) and its LLRs entering the rate buffer: none of them may leave
    for (int offset = GAP_FIRST; offset <= GAP_LAST; offset++) begin
      p = make_packet(QPSK, 3, 1, mild_channel());
      item = new();
      item.packet = p;
      item.header = p.header;
      item.gap_at = 256 + offset;
      send_item(item);
      wait_sent(p);
      add_abort(p.cir_edge + 256 + offset, CAUSE_ABORT);
      drain();
      $display("cycle %0d: gap at t0 + %0d of data symbol 0 left %0d beats", cycle, offset, p.received);
      if (p.received != 0 || p.closed || !p.reported || !p.report_aborted)
        fail($sformatf("%s with a gap at t0 + %0d: %0d beats, closing beat %0b, report %0b aborted %0b; expected no beat and an aborted report",
                       p.describe(), offset, p.received, p.closed, p.reported, p.report_aborted));
    end
    check_register(ADDR_ERRORS, 32'h14);
  endtask

  task automatic test_reset_core();
    packet_c p;
    packet_c q;
    logic [1:0] response;

    // Block reset while a codeword leaves; a write arrives during the reset and waits
    p = make_packet(QAM64, 2, 2, harsh_channel());
    send(p);
    wait_beats(p, 40);
    fork
      reset_pulse(CORE, 20);
      begin
        repeat (8) @(negedge clk_core);
        csr_awvalid = 1'b1;
        csr_wvalid = 1'b1;
        csr_awaddr = ADDR_CONFIG;
        csr_wdata = config_word(3, 2, 5, 1'b1);
        csr_wstrb = 4'hf;
      end
    join

    // First cycle after the reset: a header, and the waiting write completes
    config_value = config_word(3, 2, 5, 1'b1);
    q = make_packet(QAM64, 1, 1, mild_channel(), 1'b1);
    send_item(first_cycle_item(q));
    write_finish(ADDR_CONFIG, response);
    if (response !== 2'b00) fail("write held across the block reset not answered OKAY");
    drain();
    if (!q.reported || q.report_aborted) fail("packet in the first cycle after the block reset did not complete");
    check_register(ADDR_CONFIG, config_word(3, 2, 5, 1'b1));
    check_register(ADDR_PACKETS, 1);
    check_register(ADDR_ABORTS, 0);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_ERRORS, 0);
  endtask

  // Give a packet another tag and predict it again
  function automatic void set_tag(input packet_c p, input int tag);
    p.tag = tag;
    p.header = header_word(p.modulation, p.symbols, tag, p.llr_scale);
    p.predict(FFT_W);
  endfunction

  // Check the closing beat of a codeword cut around the last clk_half reset
  function automatic void check_close_across_reset(input packet_c p, input bit cut_by_reset);
    longint from = reset_from[HALF][reset_from[HALF].size() - 1];
    longint to = reset_to[HALF][reset_to[HALF].size() - 1];
    if (p.received == 0 || p.received % CODEWORD_BEATS == 0)
      fail($sformatf("%s cut after %0d beats, not inside a codeword", p.describe(), p.received));
    else if (!p.closed)
      fail($sformatf("%s cut after %0d beats: no closing beat after rst_half_n", p.describe(), p.received));
    else if (p.close_edge <= to && (cut_by_reset || p.close_edge >= from + margin_in(HALF, HALF)))
      fail($sformatf("closing beat of %s at edge %0d, before clk_half left reset at edge %0d",
                     p.describe(), p.close_edge, to));
    else
      $display("cycle %0d: %s closed at edge %0d, rst_half_n low from edge %0d to %0d", cycle, p.describe(),
               p.close_edge, from, to);
    if (!p.reported || !p.report_aborted) fail($sformatf("%s: no aborted report", p.describe()));
  endfunction

  function automatic void check_complete(input packet_c p);
    if (p.received != p.total_beats() || !p.reported || p.report_aborted)
      fail($sformatf("%s after a cut by rst_half_n did not complete: %0d beats, report %0b aborted %0b",
                     p.describe(), p.received, p.reported, p.report_aborted));
  endfunction

  task automatic test_reset_half();
    packet_c p;
    packet_c ignored;
    packet_c q;
    logic [31:0] data;
    logic [1:0] response;

    // Configuration that the reset must undo
    set_config(2, 1, 2, 1'b0);
    p = make_packet(QAM64, 2, 2, harsh_channel());
    send(p);
    wait_beats(p, 40);

    // Reset clk_half while a codeword leaves; a read arrives during the reset and waits
    fork
      reset_pulse(HALF, 24);
      begin
        repeat (12) @(negedge clk_core);
        csr_arvalid = 1'b1;
        csr_araddr = ADDR_CONFIG;
      end
    join
    config_value = CONFIG_RESET;
    read_finish(ADDR_CONFIG, data, response);
    if (response !== 2'b00 || data !== CONFIG_RESET)
      fail($sformatf("read held across rst_half: response %b data %h, expected reset CONFIG", response, data));
    drain();

    // A header while clk_half is in reset is ignored
    ignored = make_dropped(header_word(QPSK, 1, 210, 1), QPSK, 2);
    fork
      reset_pulse(HALF, 40);
      begin
        repeat (12) @(negedge clk_core);
        send(ignored, -1, 0, 16);
      end
    join

    // Header and a register write in the first cycle after the reset
    q = make_packet(QAM64, 2, 1, mild_channel(), 1'b1);
    send_item(first_cycle_item(q));
    wait_strobe(HALF);
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = ADDR_ERRORS;
    csr_wdata = 32'hffff_ffff;
    csr_wstrb = 4'hf;
    write_finish(ADDR_ERRORS, response);
    if (response !== 2'b00) fail("write in the first cycle after rst_half not answered OKAY");
    drain();
    if (!q.reported || q.report_aborted) fail("packet in the first cycle after rst_half did not complete");
    check_register(ADDR_CONFIG, CONFIG_RESET);
    check_register(ADDR_PACKETS, 1);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_ERRORS, 0);
    if (latency < 0) fail("L unknown for the cuts by rst_half_n");

    // QPSK with DCM cut by rst_half_n after beat 20 of its codeword, then a packet like it
    p = make_packet(QPSK, 1, 0, mild_channel(), 1'b1);
    set_tag(p, 0);
    send(p);
    wait_cir(p);
    wait_edge(p.beat_time(20, latency));
    $display("cycle %0d: %s, rst_half_n after %0d beats", cycle, p.describe(), p.received);
    reset_pulse(HALF, 24);
    q = make_packet(QPSK, 1, 0, mild_channel(), 1'b1);
    set_tag(q, 0);
    send_item(first_cycle_item(q));
    drain();
    check_close_across_reset(p, 1'b1);
    check_complete(q);

    // SQPSK cut by rst_half_n between the two symbols of its codeword
    p = make_packet(SQPSK, 2, 1, mild_channel(), 1'b1);
    send(p);
    wait_cir(p);
    wait_edge(p.beat_time(20, latency) + 80);
    $display("cycle %0d: %s, rst_half_n after %0d beats", cycle, p.describe(), p.received);
    reset_pulse(HALF, 24);
    q = make_packet(SQPSK, 2, 1, mild_channel(), 1'b1);
    send_item(first_cycle_item(q));
    drain();
    if (p.received != symbol_beats(SQPSK))
      fail($sformatf("%s cut after %0d beats, expected between its symbols", p.describe(), p.received));
    check_close_across_reset(p, 1'b1);
    check_complete(q);

    // MAC abort or gap cuts a codeword; rst_half_n follows while its close is owed, issued or leaving
    // Anchor the sweep to the closing beat that the same cut sends without a reset, and start it
    // CLOSE_SWEEP cycles earlier: the rst_half_n synchronizers take several cycles to act, so the
    // first offsets meet the flush itself and the last ones come after the close has left.
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      int close_delay = -1;
      int caught = 0;
      int left = 0;
      if (kind == 0) name = "abort request";
      else name = "gap";
      for (int offset = -1; offset <= CLOSE_SWEEP; offset++) begin
        longint cut;
        west_item_c item = new();
        p = make_packet(QPSK, 4, 1, mild_channel());
        item.packet = p;
        item.header = p.header;
        if (kind == 1) item.gap_at = 256 + latency - 60;
        send_item(item);
        wait_cir(p);
        cut = (kind == 0) ? next_qtr(p.cir_edge + 256 + latency - 60) : p.cir_edge + item.gap_at;
        fork
          if (kind == 0) mac_request(cut, 1);
          else add_abort(cut, CAUSE_ABORT);
          if (offset >= 0) begin
            wait_edge(cut + close_delay - CLOSE_SWEEP + offset - 1);
            $display("cycle %0d: %s, %s at edge %0d, rst_half_n %0d cycles before its closing beat was due",
                     cycle, p.describe(), name, cut, CLOSE_SWEEP - offset);
            reset_pulse(HALF, 24);
          end
        join
        drain();

        // Measure the close of a cut without a reset first
        if (offset < 0) begin
          if (!p.closed) begin
            fail($sformatf("%s cut by the %s after %0d beats: closing beat missing", p.describe(), name, p.received));
            break;
          end
          close_delay = int'(p.close_edge - cut);
          $display("cycle %0d: closing beat %0d cycles after the %s", cycle, close_delay, name);
          continue;
        end
        check_close_across_reset(p, 1'b0);
        if (p.closed && p.close_edge > reset_to[HALF][reset_to[HALF].size() - 1]) caught++;
        else if (p.closed) left++;
      end
      $display("cycle %0d: %s sweep: %0d closes after rst_half_n, %0d before it acted", cycle, name, caught, left);
      if (caught == 0 || left == 0)
        fail($sformatf("rst_half_n sweep after the %s: %0d closes after the reset and %0d before it, expected some of each",
                       name, caught, left));
    end
    check_register(ADDR_ERRORS, 32'h14);

    // rst_half_n swept across the last beat of a codeword: a close only inside the codeword
    begin
      int boundary = 0;
      for (int offset = -10; offset <= 4; offset++) begin
        int strays;
        p = make_packet(QPSK, 2, 1, mild_channel());
        send(p);
        wait_cir(p);
        wait_edge(p.beat_time(CODEWORD_BEATS - 1, latency) + offset);
        strays = stray_closes;
        reset_pulse(HALF, 24);
        drain();
        $display("cycle %0d: %s, rst_half_n at %0d cycles from beat 41: %0d beats, closing beat %0b",
                 cycle, p.describe(), offset + 1, p.received, p.closed || stray_closes != strays);
        if (p.received == CODEWORD_BEATS) begin
          boundary++;
          if (stray_closes != strays)
            fail($sformatf("%s: closing beat after rst_half_n at its codeword boundary", p.describe()));
        end else check_close_across_reset(p, 1'b1);
      end
      if (boundary == 0) fail("rst_half_n never met a codeword boundary");
    end

    // Clean packet after the sweeps
    q = make_packet(QAM16, 1, 1, mild_channel(), 1'b1);
    send(q);
    drain();
    check_complete(q);
    check_register(ADDR_PACKETS, reports_complete);
  endtask

  task automatic test_reset_qtr();
    packet_c p;
    packet_c ignored;
    packet_c q;

    // Reset clk_qtr while a codeword leaves: the report is lost
    p = make_packet(QAM64, 2, 2, harsh_channel());
    send(p);
    wait_beats(p, 40);
    reset_pulse(QTR, 30);
    drain();
    if (p.reported) fail("report of a packet flushed by rst_qtr");
    check_register(ADDR_ABORTS, 1);
    check_register(ADDR_ERRORS, 0);

    // Again with a header and an abort request during the reset, both ignored
    p = make_packet(QPSK, 2, 1, harsh_channel());
    send(p);
    wait_beats(p, 20);
    ignored = make_dropped(header_word(QAM16, 1, 211, 1), QAM16, 2);
    fork
      reset_pulse(QTR, 48);
      begin
        repeat (20) @(negedge clk_core);
        send(ignored, -1, 0, 16);
        while (!qtr_edge(cycle)) @(negedge clk_core);
        mac_abort_req = 1'b1;
        repeat (4) @(negedge clk_core);
        mac_abort_req = 1'b0;
      end
    join

    // Abort request in the first clk_qtr cycle after the reset
    do @(negedge clk_core); while (mac_phase !== 1'b1);
    mac_abort_req = 1'b1;
    add_abort(cycle + 1, CAUSE_ABORT);
    ack_due.push_back(cycle + 1 + ACK_DELAY);
    requests++;
    $display("cycle %0d: abort request in the first clk_qtr cycle after reset", cycle);
    @(negedge clk_core);
    mac_abort_req = 1'b0;
    wait_edge(cycle + 60);

    // Normal packet after both
    q = make_packet(QAM16, 2, 1, mild_channel());
    send(q);
    drain();
    if (!q.reported || q.report_aborted) fail("packet after rst_qtr did not complete");
    if (p.reported) fail("report of a packet flushed by rst_qtr");
    check_register(ADDR_ABORTS, 3);
    check_register(ADDR_ERRORS, 32'h10);
    check_register(ADDR_PACKETS, 1);
  endtask

  task automatic test_csr();
    logic [31:0] data;
    logic [1:0] response;
    packet_c p;
    packet_c q;

    // Reset values
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CONFIG, CONFIG_RESET);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_PACKETS, 0);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_ABORTS, 0);
    check_register(ADDR_ERRORS, 0);
    check_register(ADDR_CLEAR, 0);
    check_register(ADDR_SATURATED, saturated_word(0, 0));

    // CONFIG fields and byte strobes
    write_register(ADDR_CONFIG, 32'hffff_ffff);
    check_register(ADDR_CONFIG, CONFIG_MASK);
    write_register(ADDR_CONFIG, 32'h0, 4'b0001);
    check_register(ADDR_CONFIG, 32'h0001_0700);
    write_register(ADDR_CONFIG, 32'h0000_0200, 4'b0010);
    check_register(ADDR_CONFIG, 32'h0001_0200);
    write_register(ADDR_CONFIG, 32'h0, 4'b0100);
    check_register(ADDR_CONFIG, 32'h0000_0200);
    write_register(ADDR_CONFIG, 32'hffff_ffff, 4'b1000);
    check_register(ADDR_CONFIG, 32'h0000_0200);
    write_register(ADDR_CONFIG, 32'h0000_0055, 4'b0000);
    check_register(ADDR_CONFIG, 32'h0000_0200);
    write_register(ADDR_CONFIG, CONFIG_RESET);
    check_register(ADDR_CONFIG, CONFIG_RESET);

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(ADDR_PACKETS, 32'h1234);
    write_register(ADDR_DROPPED, 32'h1234);
    write_register(ADDR_ABORTS, 32'h1234);
    write_register(ADDR_SATURATED, 32'hffff_ffff);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_PACKETS, 0);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_ABORTS, 0);
    check_register(ADDR_SATURATED, saturated_word(0, 0));

    // Unmapped addresses, from 0x024 up since SATURATED
    check_register(12'h024, 0, 2'b10);
    check_register(12'h100, 0, 2'b10);
    check_register(12'hffc, 0, 2'b10);
    write_register(12'h024, 32'hffff_ffff, 4'hf, 2'b10);
    write_register(12'h804, 32'h0, 4'hf, 2'b10);
    check_register(ADDR_CONFIG, CONFIG_RESET);

    // Read and write of CONFIG accepted in one cycle: the read returns the old value
    begin
      logic [31:0] old_value = CONFIG_RESET;
      bit met = 1'b0;
      for (int delay = 0; delay < 4 && !met; delay++) begin
        logic [31:0] new_value = config_word(delay, 1, 1, 1'b0);
        longint read_edge;
        longint write_edge;
        csr_pair(ADDR_CONFIG, ADDR_CONFIG, new_value, delay, read_edge, write_edge, data);
        if (read_edge == write_edge) begin
          met = 1'b1;
          if (data !== old_value)
            fail($sformatf("read with a write in the same cycle gave %h, expected %h", data, old_value));
          else $display("cycle %0d: read and write met at edge %0d, read gave the old value", cycle, read_edge);
        end else if (data !== (read_edge < write_edge ? old_value : new_value))
          fail($sformatf("read at edge %0d, write at %0d: read gave %h", read_edge, write_edge, data));
        old_value = new_value;
      end
      if (!met) fail("a read and a write of CONFIG were never accepted in the same cycle");
      check_register(ADDR_CONFIG, old_value);
    end

    // Write response held back: a second write waits for it
    csr_bready = 1'b0;
    after_half();
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = ADDR_CONFIG;
    csr_wdata = CONFIG_RESET;
    csr_wstrb = 4'hf;
    await_write();
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_wdata = 32'h0000_0222;
    repeat (4) begin
      before_half();
      if (csr_bvalid !== 1'b1) fail("write response dropped before bready");
      if (csr_awready === 1'b1 && csr_wready === 1'b1) fail("write accepted while a response waits");
    end
    @(negedge clk_core);
    csr_bready = 1'b1;
    before_half();
    if (csr_bvalid !== 1'b1 || csr_bresp !== 2'b00) fail("held write response lost");
    if (csr_awready === 1'b1 && csr_wready === 1'b1) fail("write accepted with its response still waiting");
    @(negedge clk_core);
    write_pending = 1'b0;
    write_finish(ADDR_CONFIG, response);
    check_register(ADDR_CONFIG, 32'h0000_0222);

    // Read data held back: a second read waits for it
    csr_rready = 1'b0;
    after_half();
    csr_arvalid = 1'b1;
    csr_araddr = ADDR_ID;
    await_read();
    csr_arvalid = 1'b1;
    csr_araddr = ADDR_CONFIG;
    repeat (4) begin
      before_half();
      if (csr_rvalid !== 1'b1 || csr_rdata !== ID_VALUE) fail("read data changed before rready");
      if (csr_arready === 1'b1) fail("read accepted while read data waits");
    end
    @(negedge clk_core);
    csr_rready = 1'b1;
    before_half();
    if (csr_rvalid !== 1'b1 || csr_rdata !== ID_VALUE) fail("held read data lost");
    if (csr_arready === 1'b1) fail("read accepted with its data still waiting");
    @(negedge clk_core);
    read_pending = 1'b0;
    read_finish(ADDR_CONFIG, data, response);
    if (data !== 32'h0000_0222) fail($sformatf("second read gave %h, expected 00000222", data));
    write_register(ADDR_CONFIG, CONFIG_RESET);

    // CONFIG is taken at the header: a write during a packet acts on the next one
    set_config(2, 1, 2, 1'b0);
    p = make_packet(QPSK, 3, 1, harsh_channel());
    send(p);
    wait_cir(p);
    check_register(ADDR_STATUS, 1);
    set_config(4, 3, 4, 1'b1);
    q = make_packet(QAM16, 2, 2, harsh_channel());
    send(q);
    drain();
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_PACKETS, 2);
    check_saturated();

    // Counters, sticky flags and CLEAR
    p = make_dropped(header_word(QPSK, 0, 220, 1), QPSK, 1);
    send(p);
    drain();
    mac_request(next_qtr(cycle + 8), 1);
    wait_edge(cycle + 60);
    check_register(ADDR_DROPPED, 1);
    check_register(ADDR_ABORTS, 1);
    check_register(ADDR_ERRORS, 32'h11);
    write_register(ADDR_CLEAR, 32'h0);
    check_register(ADDR_PACKETS, 2);
    write_register(ADDR_CLEAR, 32'h1);
    check_register(ADDR_PACKETS, 0);
    check_register(ADDR_DROPPED, 0);
    check_register(ADDR_ABORTS, 0);
    check_register(ADDR_ERRORS, 32'h11);
    check_register(ADDR_CLEAR, 0);
    check_saturated();
    write_register(ADDR_ERRORS, 32'h11);
    check_register(ADDR_ERRORS, 0);
    write_register(ADDR_CONFIG, CONFIG_RESET);
    config_value = CONFIG_RESET;
  endtask

  // ---------------------------------------------------------------------------
  // SATURATED tests

  localparam int SATURATED_NONE = 0;
  localparam int SATURATED_SOME = 1;
  localparam int SATURATED_MOST = 2;

  // Reads across a completion, each sweep starting one clk_half cycle later
  localparam int LOAD_SWEEPS = 6;

  // Check that the model's count of a packet falls in the class that its stimulus aims at
  // At 64-QAM one of the three metrics of every point is 0.154 g, so no stimulus that keeps
  // the samples inside 10 bits saturates more than about two thirds of its LLRs.
  function automatic void check_saturated_class(input packet_c p, input int class_value);
    longint total = longint'(p.total_beats()) * 16;
    longint count = p.expect_saturated;
    string text = $sformatf("%s, llr_scale %0d: model count %0d of %0d LLRs", p.describe(), p.llr_scale, count, total);
    case (class_value)
      SATURATED_NONE: if (count != 0) fail({text, ", expected none"});
      SATURATED_SOME: if (count == 0 || 10 * count > 9 * total) fail({text, ", expected some"});
      default:
        if ((p.modulation == QAM64) ? 5 * count < 2 * total : 20 * count < 19 * total)
          fail({text, ", expected nearly all"});
    endcase
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // Wait for a packet's report and read SATURATED before the next packet can complete
  task automatic check_after_report(input packet_c p, input packet_c next);
    longint limit = cycle + 20000;
    while (!p.reported && cycle < limit) @(negedge clk_core);
    if (!p.reported || p.report_aborted) begin
      fail($sformatf("%s: no complete report", p.describe()));
      return;
    end
    check_register(ADDR_SATURATED, packet_saturated(p));
    if (next != null && next.last_beat_edge >= 0)
      fail($sformatf("read of SATURATED after %s ended after the last beat of %s", p.describe(), next.describe()));
  endtask

  // Check that a packet was flushed before it could complete
  function automatic void check_flushed(input packet_c p, input bit report_lost);
    if (p.received == p.total_beats())
      fail($sformatf("%s sent all %0d beats although it was flushed", p.describe(), p.received));
    if (report_lost && p.reported)
      fail($sformatf("%s reported although its report was lost with clk_qtr", p.describe()));
    if (!report_lost && !(p.reported && p.report_aborted))
      fail($sformatf("%s: no aborted report", p.describe()));
  endfunction

  task automatic test_saturated();
    packet_c p [12];
    packet_c q;
    logic [31:0] value;
    logic [1:0] response;
    int scales [4][3] = '{'{4, 2, 0}, '{4, 2, 0}, '{3, 1, 0}, '{3, 1, 0}};

    // Reset value
    check_register(ADDR_SATURATED, saturated_word(0, 0));

    // Every modulation with none, some and nearly all LLRs saturated, back to back
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 3; k++) begin
        int i = 3 * m + k;
        int symbols = (m == SQPSK) ? 2 : 1;
        p[i] = make_packet(m, symbols, scales[m][k], (k == SATURATED_MOST) ? strong_channel() : mild_channel());
        check_saturated_class(p[i], k);
        send(p[i]);
      end
    $display("cycle %0d: twelve short packets back to back, SATURATED read after each report", cycle);
    for (int i = 0; i < 12; i++) check_after_report(p[i], (i < 11) ? p[i + 1] : null);
    drain();
    check_register(ADDR_PACKETS, 12);

    // Register access with a nonzero value
    value = packet_saturated(p[11]);
    if (value[23:0] == 0) fail("SATURATED access checks need a nonzero count");
    write_register(ADDR_SATURATED, 32'hffff_ffff);
    check_register(ADDR_SATURATED, value);
    write_register(ADDR_SATURATED, 32'h0, 4'b0101);
    check_register(ADDR_SATURATED, value);
    check_register(ADDR_SATURATED | 12'h003, value);
    check_register(12'h024, 0, 2'b10);
    write_register(12'h024, 32'h0, 4'hf, 2'b10);
    write_register(ADDR_CLEAR, 32'h1);
    check_register(ADDR_PACKETS, 0);
    check_register(ADDR_SATURATED, value);

    // Read and write of SATURATED accepted in one cycle
    begin
      bit met = 1'b0;
      for (int delay = 0; delay < 4 && !met; delay++) begin
        longint read_edge;
        longint write_edge;
        csr_pair(ADDR_SATURATED, ADDR_SATURATED, ~value, delay, read_edge, write_edge, value);
        met = read_edge == write_edge;
        if (value !== packet_saturated(p[11]))
          fail($sformatf("read at edge %0d with a write at %0d gave %h", read_edge, write_edge, value));
      end
      if (!met) fail("a read and a write of SATURATED were never accepted in the same cycle");
      value = packet_saturated(p[11]);
      check_register(ADDR_SATURATED, value);
    end

    // Read SATURATED without pause across each completion; every read is the old or the new word
    begin
      int latest_old = -1000;
      int earliest_new = 1000;
      for (int sweep = 0; sweep < LOAD_SWEEPS; sweep++) begin
        logic [31:0] old_value = saturated_expect;
        logic [31:0] new_value;
        longint final_edge;
        longint accept_edge;
        bit seen_new = 1'b0;
        int reads = 0;
        q = make_packet(QPSK, 1, (sweep % 2 == 0) ? 1 : 2, mild_channel());
        new_value = packet_saturated(q);
        if (new_value[31:24] == old_value[31:24] || new_value[23:0] == old_value[23:0])
          fail($sformatf("%s: tag and count must both differ from the last packet's", q.describe()));
        send(q);
        wait_cir(q);
        final_edge = q.final_time(latency);
        wait_edge(final_edge - 40 + 2 * sweep);
        while (!(q.reported && cycle > q.report_edge + 8) && cycle < final_edge + 200) begin
          int offset;
          csr_read_edge(ADDR_SATURATED, accept_edge, value, response);
          offset = int'(accept_edge - final_edge);
          reads++;
          if (response !== 2'b00) fail($sformatf("read of SATURATED: response %b", response));
          if (value === new_value) begin
            if (!seen_new && offset < earliest_new) earliest_new = offset;
            seen_new = 1'b1;
          end else if (value === old_value) begin
            if (seen_new) fail($sformatf("SATURATED back to the old value at %0d cycles from the last beat", offset));
            if (offset > latest_old) latest_old = offset;
            if (q.reported && accept_edge >= q.report_edge)
              fail($sformatf("SATURATED still old at %0d cycles from the last beat, after the report of %s", offset, q.describe()));
          end else
            fail($sformatf("SATURATED read at %0d cycles from the last beat gave %h, neither the old %h nor the new %h",
                           offset, value, old_value, new_value));

          // Allow the read path a clk_qtr cycle before the last beat
          if (offset < -8 && value === new_value)
            fail($sformatf("SATURATED changed at %0d cycles from the last beat, before %s completed", offset, q.describe()));
        end
        $display("cycle %0d: %0d reads of SATURATED across the completion of %s", cycle, reads, q.describe());
        if (!seen_new) fail($sformatf("SATURATED never took the count of %s", q.describe()));
        drain();
      end
      $display("cycle %0d: SATURATED old up to %0d, new from %0d cycles from the last beat", cycle, latest_old, earliest_new);
      if (earliest_new - latest_old != 2)
        fail("the reads did not meet the load of SATURATED on adjacent clk_half edges");
    end
  endtask

  task automatic test_saturated_flush();
    packet_c p;
    packet_c q;
    logic [31:0] previous;
    int offsets [4] = '{-92, -64, -44, -28};

    // A completed packet to hold
    q = make_packet(QPSK, 1, 2, mild_channel());
    send(q);
    drain();
    check_register(ADDR_SATURATED, packet_saturated(q));

    // The last read of a symbol reaches the demapper at t0 + 762, so a packet's quality sum is
    // final about 100 cycles before its last beat at t0 + L. The flushes below come 92 to 28
    // cycles before the last beat.

    // MAC abort between the final quality sum and the last beat, then a clean packet
    for (int m = 0; m < 4; m++) begin
      longint request;
      previous = saturated_expect;
      p = make_packet(m, (m == SQPSK) ? 2 : 1, 0, strong_channel());
      send(p);
      wait_cir(p);
      request = next_qtr(p.final_time(latency) + offsets[m]);
      $display("cycle %0d: %s, abort at %0d cycles from the last beat", cycle, p.describe(), request - p.final_time(latency));
      if (!saturated_no_flush) mac_request(request, 1);
      drain();
      check_flushed(p, 1'b0);
      check_register(ADDR_SATURATED, previous);
      q = make_packet(m, (m == SQPSK) ? 2 : 1, 2, mild_channel());
      send(q);
      drain();
      check_register(ADDR_SATURATED, packet_saturated(q));
    end

    // clk_half reset alone in the same window
    for (int k = 0; k < 2; k++) begin
      longint from;
      previous = saturated_expect;
      p = make_packet((k == 0) ? QPSK : QAM64, 1, 0, strong_channel());
      send(p);
      wait_cir(p);
      from = p.final_time(latency) + ((k == 0) ? -84 : -40);
      wait_edge(from - 1);
      $display("cycle %0d: %s, rst_half_n at %0d cycles from the last beat", cycle, p.describe(), from - p.final_time(latency));
      if (!saturated_no_flush) reset_pulse(HALF, 24);
      drain();
      check_flushed(p, 1'b0);
      check_register(ADDR_SATURATED, previous);
      q = make_packet(QAM16, 1, 1, mild_channel());
      send(q);
      drain();
      check_register(ADDR_SATURATED, packet_saturated(q));
    end

    // MAC abort and clk_half reset swept across the window one clk_qtr cycle at a time
    for (int k = 0; k < 2; k++) begin
      bit half_reset = k == 1;
      string name = half_reset ? "rst_half_n" : "abort request";
      previous = saturated_expect;
      for (int offset = -92; offset <= -28; offset += 4) begin
        p = make_packet(QPSK, 1, 0, strong_channel());
        send(p);
        wait_cir(p);
        if (!saturated_no_flush) begin
          if (half_reset) begin
            wait_edge(p.final_time(latency) + offset - 1);
            reset_pulse(HALF, 24);
          end else mac_request(p.final_time(latency) + offset, 1);
        end
        drain();
        check_flushed(p, 1'b0);
        check_register(ADDR_SATURATED, previous);
      end
      $display("cycle %0d: %s swept from 92 to 28 cycles before the last beat", cycle, name);
      q = make_packet(QPSK, 1, 3, harsh_channel());
      send(q);
      drain();
      check_register(ADDR_SATURATED, packet_saturated(q));
    end

    // clk_qtr reset alone in the same window: the report is lost, SATURATED stays
    previous = saturated_expect;
    p = make_packet(QAM16, 1, 0, strong_channel());
    send(p);
    wait_cir(p);
    wait_edge(p.final_time(latency) - 61);
    $display("cycle %0d: %s, rst_qtr_n at -60 cycles from the last beat", cycle, p.describe());
    if (!saturated_no_flush) reset_pulse(QTR, 30);
    drain();
    check_flushed(p, 1'b1);
    check_register(ADDR_SATURATED, previous);

    // Abort in the middle of the data reads of a saturated packet, then a clean packet
    // as soon as the abort can no longer flush it
    p = make_packet(QAM64, 3, 0, strong_channel());
    q = make_packet(QAM64, 1, 1, mild_channel());
    send(p);
    wait_cir(p);
    mac_request(next_qtr(p.cir_edge + 256 * 2 + 650), 1);
    wait_edge(cycle + FLUSH_WINDOW);
    send(q);
    drain();
    check_flushed(p, 1'b0);
    check_register(ADDR_SATURATED, packet_saturated(q));

    // A header inside the burst of a saturated packet flushes it in the middle of its reads
    p = make_packet(QAM64, 4, 0, strong_channel());
    q = make_packet(QPSK, 1, 1, mild_channel());
    send(p, -1, 0, 256 * 4 + 190);
    send(q);
    wait_header(q);
    add_abort(q.header_edge, CAUSE_ABORT);
    drain();
    check_flushed(p, 1'b0);
    check_register(ADDR_SATURATED, packet_saturated(q));

    // Block reset while a saturated packet leaves: SATURATED is 0, then the next packet's own count
    p = make_packet(SQPSK, 2, 0, strong_channel());
    send(p);
    wait_beats(p, 30);
    reset_pulse(CORE, 20);
    wait_strobe(ANY);
    repeat (8) @(negedge clk_core);
    check_register(ADDR_SATURATED, saturated_word(0, 0));
    q = make_packet(QAM16, 1, 1, mild_channel());
    send(q);
    drain();
    check_register(ADDR_SATURATED, packet_saturated(q));
    check_register(ADDR_PACKETS, 1);
  endtask

  // Name a modulation in the summary
  function automatic string modulation_label(input int modulation);
    case (modulation)
      SQPSK:   return "SQPSK";
      QPSK:    return "QPSK";
      QAM16:   return "16-QAM";
      default: return "64-QAM";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Run

  initial begin : watchdog
    longint limit = 150000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going at cycle %0d", cycle));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    longint unsigned seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("saturated_error=%d", saturated_error));
    saturated_no_flush = $test$plusargs("saturated_no_flush");
    saturated_expect = saturated_word(0, 0);
    if (saturated_error != 0) $display("expected SATURATED counts perturbed by xor %0h", saturated_error);
    if (saturated_no_flush) $display("flushes in the SATURATED window left out");
    random_seed(seed ^ longint'(test_name.len()) * 64'h1000_0001);
    $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);

    // Block reset
    reset_from[CORE].push_back(0);
    reset_to[CORE].push_back(NEVER);
    rst_core_n = 1'b0;
    repeat (24) @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_to[CORE][0] = cycle + 1;
    xcheck_from = cycle + 40;
    wait_strobe(ANY);
    repeat (8) @(negedge clk_core);
    $display("cycle %0d: out of reset", cycle);

    case (test_name)
      "workload":   test_workload();
      "sqpsk":      test_modulation(SQPSK);
      "qpsk":       test_modulation(QPSK);
      "qam16":      test_modulation(QAM16);
      "qam64":      test_modulation(QAM64);
      "aborts":     test_aborts();
      "protocol":   test_protocol();
      "reset_core": test_reset_core();
      "reset_half": test_reset_half();
      "reset_qtr":  test_reset_qtr();
      "csr":        test_csr();
      "saturated": begin
        test_saturated();
        drain();
        test_saturated_flush();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Outcomes and figures
    drain();
    check_saturated();
    foreach (packets[i]) check_outcome(packets[i]);
    if (ack_due.size() != 0) fail($sformatf("%0d abort requests never acknowledged", ack_due.size()));
    $display("packets %0d, complete reports %0d, aborted reports %0d, hard-decision errors %0d (model %0d)",
             packets.size(), reports_complete, reports_aborted, bit_errors, model_bit_errors);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    // Print the latency of each modulation seen
    foreach (modulation_symbols[m])
      if (modulation_symbols[m] > 0)
        $display("LATENCY %s symbols %0d min %0d max %0d", modulation_label(m), modulation_symbols[m],
                 modulation_latency_min[m], modulation_latency_max[m]);
    if (test_name == "workload") begin
      if (symbol_interval_max < 0 || llrs_per_symbol == 0) fail("workload measured no symbols");
      $display("FIGURE cycles_per_symbol %0d", symbol_interval_max);
      $display("FIGURE llrs_per_symbol %0d", llrs_per_symbol);
    end
    $display("cycle %0d: %0d failures", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
