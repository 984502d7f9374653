// SATURATED counter unit testbench

module saturated_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint COUNT_MAX = 64'd16777215;
  localparam int READ_LLRS = 12;

  // Reads of 12 saturated LLRs that stay just below 2^24 - 1
  localparam int FULL_READS = 1398101;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            flush = 1'b0;
  logic            demap_valid = 1'b0;
  logic            demap_close = 1'b0;
  logic [5:0][5:0] demap_lower_llr = '0;
  logic [5:0][5:0] demap_upper_llr = '0;
  logic            read_valid = 1'b0;
  logic            read_close = 1'b0;
  logic [23:0]     demap_saturated;

  demod_demap_saturated dut (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .demap_valid     (demap_valid),
    .demap_lower_llr (demap_lower_llr),
    .demap_upper_llr (demap_upper_llr),
    .read_valid      (read_valid),
    .read_close      (read_close),
    .demap_saturated (demap_saturated)
  );

  always #0.5 clk = ~clk;

  // Read stage, one cycle behind the demapper output
  always @(posedge clk) begin
    read_valid <= demap_valid;
    read_close <= demap_valid && demap_close;
  end

  int errors = 0;
  int checks = 0;
  int count_error = 0;
  bit skip_flush = 1'b0;
  bit skip_reset = 1'b0;
  longint cycle = 0;
  longint expected [$];
  string names [$];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("saturated_tb: FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // Check each packet's count in the cycle after its closing read is accumulated
  logic close_seen = 1'b0;

  always @(posedge clk) close_seen <= read_valid && read_close;

  always @(negedge clk)
    if (close_seen) begin
      if (expected.size() == 0) fail("closing read with no packet expected");
      else begin
        string name;
        logic [23:0] want;
        name = names.pop_front();
        want = 24'(expected.pop_front()) ^ 24'(count_error);
        checks++;
        if (demap_saturated !== want)
          fail($sformatf("%s: demap_saturated %0d, expected %0d", name, demap_saturated, want));
        else
          $display("saturated_tb: cycle %0d: %s closed with count %0d", cycle, name, demap_saturated);
      end
    end

  // ---------------------------------------------------------------------------
  // Demapper side

  function automatic bit saturated_llr(input logic [5:0] llr);
    return llr == 6'd31 || llr == 6'h21;
  endfunction

  // LLR in -31 to 31, at +-31 with the given percentage
  function automatic logic [5:0] random_llr(input int percent);
    if ($urandom_range(99) < percent) return $urandom_range(1) ? 6'd31 : 6'h21;
    return 6'($signed($urandom_range(60)) - 30);
  endfunction

  // Present one read of 12 LLRs for one cycle
  task automatic demap_read(input logic [5:0] llr [READ_LLRS], input bit close);
    @(negedge clk);
    demap_valid = 1'b1;
    demap_close = close;
    for (int j = 0; j < 6; j++) begin
      demap_lower_llr[j] = llr[j];
      demap_upper_llr[j] = llr[6 + j];
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      demap_valid = 1'b0;
      demap_close = 1'b0;
      demap_lower_llr = '0;
      demap_upper_llr = '0;
    end
  endtask

  // Reads with hits ones among 12 saturated LLRs; the rest lie next to the clamp or at -1
  task automatic hit_reads(input int reads, input int hits, input bit close);
    logic [5:0] llr [READ_LLRS];
    logic [5:0] near [4] = '{6'd30, 6'h22, 6'h3f, 6'd0};
    for (int j = 0; j < READ_LLRS; j++) llr[j] = (j < hits) ? ((j % 2) ? 6'h21 : 6'd31) : near[j % 4];
    for (int r = 0; r < reads; r++) begin
      if (r != 0 && r % 262144 == 0) $display("saturated_tb: cycle %0d: %0d reads", cycle, r);
      demap_read(llr, close && r == reads - 1);
    end
  endtask

  // Random reads; returns the hits presented
  task automatic random_reads(input int reads, input int percent, input bit close, output longint hits);
    logic [5:0] llr [READ_LLRS];
    hits = 0;
    for (int r = 0; r < reads; r++) begin
      for (int j = 0; j < READ_LLRS; j++) begin
        llr[j] = random_llr(percent);
        if (saturated_llr(llr[j])) hits++;
      end
      demap_read(llr, close && r == reads - 1);
    end
  endtask

  task automatic expect_count(input string name, input longint count);
    expected.push_back((count > COUNT_MAX) ? COUNT_MAX : count);
    names.push_back(name);
  endtask

  task automatic random_packet(input string name, input int reads, input int percent);
    longint hits;
    random_reads(reads, percent, 1'b1, hits);
    expect_count(name, hits);
  endtask

  task automatic pulse_flush();
    idle(2);
    if (skip_flush) $display("saturated_tb: flush left out");
    else begin
      @(negedge clk);
      flush = 1'b1;
      @(negedge clk);
      flush = 1'b0;
    end
    idle(2);
  endtask

  task automatic pulse_reset();
    idle(2);
    if (skip_reset) $display("saturated_tb: rst left out");
    else begin
      @(negedge clk);
      rst = 1'b1;
      repeat (2) @(negedge clk);
      rst = 1'b0;
    end
    idle(2);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    longint hits;
    void'($value$plusargs("count_error=%d", count_error));
    skip_flush = $test$plusargs("no_flush");
    skip_reset = $test$plusargs("no_reset");
    if (count_error != 0) $display("saturated_tb: expected counts perturbed by xor %0h", count_error);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);

    // Short packets back to back
    $display("saturated_tb: short packets");
    random_packet("packet of 168 reads, 25% saturated", 168, 25);
    random_packet("packet of 100 reads, 60% saturated", 100, 60);
    random_packet("packet of 1 read, 100% saturated", 1, 100);
    random_packet("packet of 56 reads, none saturated", 56, 0);
    hit_reads(40, 0, 1'b1);
    expect_count("packet of values next to the clamp", 0);
    hit_reads(7, 5, 1'b1);
    expect_count("packet of 7 reads of 5 hits", 35);
    idle(3);

    // Reads with gaps between them
    begin
      longint total = 0;
      for (int r = 0; r < 20; r++) begin
        random_reads(1, 50, r == 19, hits);
        total += hits;
        idle(r % 3);
      end
      expect_count("packet of 20 reads with gaps", total);
    end
    idle(3);

    // Flush clears a partial count
    $display("saturated_tb: flush");
    hit_reads(200, 12, 1'b0);
    pulse_flush();
    random_packet("packet after a flush", 50, 20);
    idle(3);

    // rst clears a partial count
    $display("saturated_tb: rst");
    hit_reads(300, 12, 1'b0);
    pulse_reset();
    random_packet("packet after rst", 30, 40);
    idle(3);

    // One below the limit
    $display("saturated_tb: %0d reads of 12 saturated LLRs and one of 2", FULL_READS);
    hit_reads(FULL_READS, 12, 1'b0);
    hit_reads(1, 2, 1'b1);
    expect_count("packet of 2^24 - 2 hits", longint'(FULL_READS) * 12 + 2);
    idle(3);

    // Reach the limit exactly and go on past it
    $display("saturated_tb: %0d reads of 12 saturated LLRs, one of 3, then 100000 of 12", FULL_READS);
    hit_reads(FULL_READS, 12, 1'b0);
    hit_reads(1, 3, 1'b0);
    hit_reads(100000, 12, 1'b1);
    expect_count("packet past the limit", longint'(FULL_READS + 100000) * 12 + 3);
    random_packet("packet after a saturated one", 20, 30);
    idle(3);

    // Flush clears a saturated count
    $display("saturated_tb: flush of a saturated count");
    hit_reads(FULL_READS + 10, 12, 1'b0);
    pulse_flush();
    random_packet("packet after a flush of a saturated count", 40, 30);
    idle(3);

    // rst clears a saturated count
    $display("saturated_tb: rst of a saturated count");
    hit_reads(FULL_READS + 10, 12, 1'b0);
    pulse_reset();
    random_packet("packet after rst of a saturated count", 40, 30);
    idle(4);

    if (expected.size() != 0) fail($sformatf("%0d packets never closed", expected.size()));
    if (checks == 0) fail("no count was checked");
    $display("saturated_tb: %0d counts checked, %0d failures", checks, errors);
    if (errors == 0) $display("saturated_tb: PASS");
    else $display("saturated_tb: FAIL");
    $finish;
  end

endmodule
