diff --git a/design.json b/design.json
index 705d1e0..943d1e6 100644
--- a/design.json
+++ b/design.json
@@ -5,10 +5,12 @@
     "rtl/demod_clkmux.sv",
     "rtl/demod_clkrst.sv",
     "rtl/demod_csr.sv",
+    "rtl/demod_csr_saturated.sv",
     "rtl/demod_demap.sv",
     "rtl/demod_demap_carrier.sv",
     "rtl/demod_demap_place.sv",
     "rtl/demod_demap_quantize.sv",
+    "rtl/demod_demap_saturated.sv",
     "rtl/demod_eq.sv",
     "rtl/demod_eq_cmul.sv",
     "rtl/demod_eq_rotator.sv",
@@ -28,6 +30,7 @@
     "rtl/demod_llrbuf.sv",
     "rtl/demod_llrbuf_combine.sv",
     "rtl/demod_llrbuf_queue.sv",
+    "rtl/demod_llrbuf_saturated.sv",
     "rtl/demod_llrbuf_split.sv",
     "rtl/demod_mac.sv",
     "rtl/demod_pilot.sv",
@@ -91,7 +94,8 @@
       "+test=reset_core",
       "+test=reset_half",
       "+test=reset_qtr",
-      "+test=csr"
+      "+test=csr",
+      "+test=saturated"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/demod_model_pkg.sv b/model/demod_model_pkg.sv
index 9124bde..bf5d79b 100644
--- a/model/demod_model_pkg.sv
+++ b/model/demod_model_pkg.sv
@@ -21,6 +21,9 @@ package demod_model_pkg;
   localparam int     T64A = 632;
   localparam int     T64B = 316;
 
+  // Largest SATURATED count, 2^24 - 1
+  localparam longint SATURATED_MAX = 64'd16777215;
+
   localparam int CODEWORD_LLRS  = 672;
   localparam int CODEWORD_BEATS = 42;
   localparam int MAX_SYMBOL_LLRS = 2016;
@@ -722,6 +725,18 @@ package demod_model_pkg;
     return sum;
   endfunction
 
+  // Count of LLRs at +31 or -31 in one symbol
+  function automatic longint symbol_saturated(input int modulation, input symbol_llrs_t llrs);
+    longint count = 0;
+    for (int p = 0; p < symbol_llr_count(modulation); p++) if (llrs[p] == 31 || llrs[p] == -31) count++;
+    return count;
+  endfunction
+
+  // Add to a SATURATED count, holding at 2^24 - 1
+  function automatic longint saturated_add(input longint count, input longint hits);
+    return (count + hits > SATURATED_MAX) ? SATURATED_MAX : count + hits;
+  endfunction
+
   // Header fields
   function automatic header_t decode_header(input logic [39:0] word);
     header_t header;
@@ -747,12 +762,23 @@ package demod_model_pkg;
   endfunction
 
   // model_packet: east-port beats and quality sum of a packet
-  // A burst shorter than the header's N gives the beats of its complete symbols only.
   function automatic void model_packet(input int width, input logic [39:0] header_word,
                                        ref logic [39:0] beats [$], input int cir_shift,
                                        input int phase_gain, input int slope_gain,
                                        input bit track_enable, ref llr_beat_t out_beats [$],
                                        output longint quality_sum);
+    longint saturated;
+    model_packet_report(width, header_word, beats, cir_shift, phase_gain, slope_gain, track_enable,
+                        out_beats, quality_sum, saturated);
+  endfunction
+
+  // model_packet_report: east-port beats, quality sum and SATURATED count of a packet
+  // A burst shorter than the header's N gives the beats of its complete symbols only.
+  function automatic void model_packet_report(input int width, input logic [39:0] header_word,
+                                              ref logic [39:0] beats [$], input int cir_shift,
+                                              input int phase_gain, input int slope_gain,
+                                              input bit track_enable, ref llr_beat_t out_beats [$],
+                                              output longint quality_sum, output longint saturated);
     header_t header = decode_header(header_word);
     bins_t x_re, x_im, f_re, f_im;
     channel_t channel;
@@ -760,6 +786,7 @@ package demod_model_pkg;
     symbol_llrs_t llrs;
     out_beats.delete();
     quality_sum = 0;
+    saturated = 0;
 
     unpack_symbol(beats, 0, x_re, x_im);
     model_cir_symbol(width, cir_shift, x_re, x_im, channel);
@@ -772,6 +799,7 @@ package demod_model_pkg;
                         phase_gain, slope_gain, track_enable, state, llrs);
       symbol_beats(header.modulation, n, llrs, out_beats);
       quality_sum += symbol_quality(header.modulation, llrs);
+      saturated = saturated_add(saturated, symbol_saturated(header.modulation, llrs));
     end
     quality_sum &= 64'hffff_ffff;
   endfunction
diff --git a/model/model_selftest.sv b/model/model_selftest.sv
index 7534e99..2e01a3a 100644
--- a/model/model_selftest.sv
+++ b/model/model_selftest.sv
@@ -414,10 +414,11 @@ module model_selftest;
       symbol_bits_t bits [$];
       logic [39:0] beats [$];
       llr_beat_t out [$];
-      longint quality, sum = 0;
+      longint quality, saturated, sum = 0, hits = 0;
       int symbols = 4, wrong = 0, lasts = 0, expected_beats;
       build_packet(modulation, symbols, taps, 12.0, 3, 0.01, 0.002, 0.0, 1.0e-6, bits, beats);
-      model_packet(12, encode_header(modulation, symbols, 7, 0), beats, 3, 2, 3, 1'b1, out, quality);
+      model_packet_report(12, encode_header(modulation, symbols, 7, 0), beats, 3, 2, 3, 1'b1, out,
+                          quality, saturated);
       expected_beats = symbols * symbol_beat_count(modulation);
       check(out.size() == expected_beats, $sformatf("beat count %0d", out.size()));
       foreach (out[b]) begin
@@ -430,15 +431,22 @@ module model_selftest;
         for (int j = 0; j < 16; j++) begin
           logic signed [5:0] llr = out[b].data[6 * j +: 6];
           sum += (llr < 0) ? -llr : llr;
+          if (llr == 31 || llr == -31) hits++;
           if (llr == 0 || (llr > 0) != bits[n][first + j]) wrong++;
         end
       end
       check(lasts == expected_beats / 42, "codeword count");
       check(sum == quality, "quality sum");
+      check(hits == saturated, $sformatf("saturated count %0d, %0d in the beats", saturated, hits));
       check(wrong == 0, $sformatf("packet decisions, modulation %0d, %0d wrong", modulation, wrong));
-      $display("  modulation %0d: %0d beats, %0d codewords, quality %0d, %0d wrong", modulation,
-               out.size(), lasts, quality, wrong);
+      $display("  modulation %0d: %0d beats, %0d codewords, quality %0d, %0d saturated, %0d wrong", modulation,
+               out.size(), lasts, quality, saturated, wrong);
     end
+
+    // Saturated count holds at 2^24 - 1
+    check(saturated_add(SATURATED_MAX - 13, 12) == SATURATED_MAX - 1, "saturated count below the limit");
+    check(saturated_add(SATURATED_MAX - 3, 12) == SATURATED_MAX, "saturated count reaching the limit");
+    check(saturated_add(SATURATED_MAX, 12) == SATURATED_MAX, "saturated count at the limit");
   endtask
 
   // Seed here, because a declaration initializer on a variable used only through ref is dropped by Verilator
diff --git a/rtl/demod_csr.sv b/rtl/demod_csr.sv
index 49f874a..87bdad4 100644
--- a/rtl/demod_csr.sv
+++ b/rtl/demod_csr.sv
@@ -42,12 +42,20 @@ module demod_csr (
   input  logic        ev_header_in_burst,
   input  logic        ev_abort,
   input  logic        ev_mac_abort,
-  input  logic        ev_packet_done
+  input  logic        ev_packet_done,
+
+  // SATURATED answer, merged ahead of the response registers
+  output logic [9:0]  read_address,
+  output logic [9:0]  write_address,
+  output logic [31:0] rdata_next,
+  output logic        rresp_error_next,
+  output logic        bresp_error_next,
+  input  logic [31:0] rdata_merged,
+  input  logic        rresp_error_merged,
+  input  logic        bresp_error_merged
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5247_4431;
-  localparam logic [1:0]  OKAY     = 2'b00;
-  localparam logic [1:0]  SLVERR   = 2'b10;
 
   localparam logic [9:0] ADDR_ID      = 10'h000;
   localparam logic [9:0] ADDR_CONFIG  = 10'h001;
@@ -128,17 +136,28 @@ module demod_csr (
   assign csr_awready = csr_wready;
 
   // Hold responses until taken
+  assign read_address  = ar_addr_in;
+  assign write_address = aw_addr_in;
+
+  always_comb begin
+    bresp_error_next = csr_bresp[1];
+    if (port_reset)
+      bresp_error_next = 1'b0;
+    else if (write_accept)
+      bresp_error_next = !write_mapped;
+    else if (csr_bready)
+      bresp_error_next = 1'b0;
+  end
+
   always_ff @(posedge clk_half) begin
     if (port_reset) begin
       csr_bvalid <= 1'b0;
-      csr_bresp  <= OKAY;
     end else if (write_accept) begin
       csr_bvalid <= 1'b1;
-      csr_bresp  <= write_mapped ? OKAY : SLVERR;
     end else if (csr_bready) begin
       csr_bvalid <= 1'b0;
-      csr_bresp  <= OKAY;
     end
+    csr_bresp <= {bresp_error_merged, 1'b0};
   end
 
   // Select read data
@@ -159,20 +178,31 @@ module demod_csr (
     endcase
   end
 
+  always_comb begin
+    rdata_next       = csr_rdata;
+    rresp_error_next = csr_rresp[1];
+    if (port_reset) begin
+      rdata_next       = 32'd0;
+      rresp_error_next = 1'b0;
+    end else if (read_accept) begin
+      rdata_next       = read_value;
+      rresp_error_next = !read_mapped;
+    end else if (csr_rready) begin
+      rdata_next       = 32'd0;
+      rresp_error_next = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk_half) begin
     if (port_reset) begin
       csr_rvalid <= 1'b0;
-      csr_rdata  <= 32'd0;
-      csr_rresp  <= OKAY;
     end else if (read_accept) begin
       csr_rvalid <= 1'b1;
-      csr_rdata  <= read_value;
-      csr_rresp  <= read_mapped ? OKAY : SLVERR;
     end else if (csr_rready) begin
       csr_rvalid <= 1'b0;
-      csr_rdata  <= 32'd0;
-      csr_rresp  <= OKAY;
     end
+    csr_rdata <= rdata_merged;
+    csr_rresp <= {rresp_error_merged, 1'b0};
   end
 
   // Write configuration
diff --git a/rtl/demod_csr_saturated.sv b/rtl/demod_csr_saturated.sv
new file mode 100644
index 0000000..abc5d84
--- /dev/null
+++ b/rtl/demod_csr_saturated.sv
@@ -0,0 +1,62 @@
+// SATURATED register
+
+module demod_csr_saturated
+  import demod_pkg::*;
+(
+  input  logic               clk_core,
+  input  logic               rst_core,
+  input  logic               rst_half,
+  input  logic               rst_half_next,
+  input  logic               done_valid,
+  input  logic [1:0]         done_slot,
+  input  logic [23:0]        done_saturated,
+  input  packet_ctx_t [3:0]  ctx_table,
+  input  logic               ev_packet_done,
+
+  input  logic               read_accept,
+  input  logic [9:0]         read_address,
+  input  logic               write_accept,
+  input  logic [9:0]         write_address,
+  input  logic [31:0]        rdata_next,
+  input  logic               rresp_error_next,
+  input  logic               bresp_error_next,
+  output logic [31:0]        rdata_merged,
+  output logic               rresp_error_merged,
+  output logic               bresp_error_merged
+);
+
+  localparam logic [9:0] ADDR_SATURATED = 10'h008;
+
+  logic [7:0]  done_tag;
+  logic [31:0] saturated;
+  logic        port_reset;
+  logic        saturated_read;
+  logic        saturated_write;
+
+  // Take the tag of the packet whose last beat was committed
+  always_ff @(posedge clk_core) begin
+    if (done_valid)
+      done_tag <= ctx_table[done_slot].tag;
+  end
+
+  // Load count and tag with the strobe that counts the packet in PACKETS
+  always_ff @(posedge clk_core) begin
+    if (rst_core)
+      saturated <= 32'd0;
+    else if (ev_packet_done)
+      saturated <= {done_tag, done_saturated};
+  end
+
+  // Answer reads and writes of the register
+  assign port_reset      = rst_half | rst_half_next;
+  assign saturated_read  = read_accept & ~port_reset & (read_address == ADDR_SATURATED);
+  assign saturated_write = write_accept & ~port_reset & (write_address == ADDR_SATURATED);
+
+  // Merge the answer ahead of the response registers
+  // The register file decodes 0x020 as unmapped, so its read data is 0 and its
+  // response SLVERR whenever this answer is given.
+  assign rdata_merged       = rdata_next | ({32{saturated_read}} & saturated);
+  assign rresp_error_merged = rresp_error_next & ~saturated_read;
+  assign bresp_error_merged = bresp_error_next & ~saturated_write;
+
+endmodule
diff --git a/rtl/demod_demap.sv b/rtl/demod_demap.sv
index 56801d1..5047bbd 100644
--- a/rtl/demod_demap.sv
+++ b/rtl/demod_demap.sv
@@ -37,7 +37,9 @@ module demod_demap
   output logic [3:0]               demap_upper_slot,
   output logic [2:0]               demap_upper_size,
   output logic                     demap_sum_valid,
-  output logic [31:0]              demap_sum
+  output logic [31:0]              demap_sum,
+  output logic                     demap_read_valid,
+  output logic                     demap_read_close
 );
 
   localparam int Z_W      = FFT_W + 6;
@@ -311,6 +313,8 @@ module demod_demap
   end
 
   assign low_next = 17'(sum_low) + 17'(read_sum);
+  assign demap_read_valid = read_valid;
+  assign demap_read_close = read_close;
 
   // Accumulate the packet quality sum
   always_ff @(posedge clk) begin
diff --git a/rtl/demod_demap_saturated.sv b/rtl/demod_demap_saturated.sv
new file mode 100644
index 0000000..87d81f5
--- /dev/null
+++ b/rtl/demod_demap_saturated.sv
@@ -0,0 +1,59 @@
+// Saturated LLR count
+
+module demod_demap_saturated (
+  input  logic             clk,
+  input  logic             rst,
+  input  logic             flush,
+  input  logic             demap_valid,
+  input  logic [5:0][5:0]  demap_lower_llr,
+  input  logic [5:0][5:0]  demap_upper_llr,
+  input  logic             read_valid,
+  input  logic             read_close,
+  output logic [23:0]      demap_saturated
+);
+
+  localparam logic [23:0] COUNT_MAX = 24'hff_ffff;
+
+  logic [3:0]  read_hits;
+  logic [3:0]  hits;
+  logic [23:0] count;
+  logic [24:0] count_next;
+  logic [23:0] count_total;
+
+  // Count the LLRs at +31 or -31 in one read
+  always_comb begin
+    hits = '0;
+    for (int j = 0; j < 6; j++) begin
+      hits = hits + 4'(demap_lower_llr[j] == 6'sd31 || demap_lower_llr[j] == -6'sd31);
+      hits = hits + 4'(demap_upper_llr[j] == 6'sd31 || demap_upper_llr[j] == -6'sd31);
+    end
+  end
+
+  // Register the hits beside the quality sum's read sum
+  always_ff @(posedge clk) begin
+    if (rst || flush)
+      read_hits <= '0;
+    else
+      read_hits <= demap_valid ? hits : 4'd0;
+  end
+
+  // Accumulate the packet count, saturating
+  assign count_next  = 25'(count) + 25'(read_hits);
+  assign count_total = count_next[24] ? COUNT_MAX : count_next[23:0];
+
+  always_ff @(posedge clk) begin
+    if (rst || flush)
+      count <= '0;
+    else if (read_valid && read_close)
+      count <= '0;
+    else if (read_valid)
+      count <= count_total;
+  end
+
+  // Present the count with the packet's quality sum
+  always_ff @(posedge clk) begin
+    if (read_valid && read_close)
+      demap_saturated <= count_total;
+  end
+
+endmodule
diff --git a/rtl/demod_llrbuf.sv b/rtl/demod_llrbuf.sv
index f26f19a..05cbfa0 100644
--- a/rtl/demod_llrbuf.sv
+++ b/rtl/demod_llrbuf.sv
@@ -40,7 +40,8 @@ module demod_llrbuf
 
   output logic             done_valid,
   output logic [1:0]       done_slot,
-  output logic [31:0]      done_sum
+  output logic [31:0]      done_sum,
+  output logic             done_next
 );
 
   // Number beats modulo the 64 regfile words
@@ -429,6 +430,8 @@ module demod_llrbuf
   end
 
   // Report the packet once its last beat is committed
+  assign done_next = !rst && commit && stage_end;
+
   always_ff @(posedge clk_core) begin
     if (rst)
       done_valid <= 1'b0;
diff --git a/rtl/demod_llrbuf_saturated.sv b/rtl/demod_llrbuf_saturated.sv
new file mode 100644
index 0000000..7efc248
--- /dev/null
+++ b/rtl/demod_llrbuf_saturated.sv
@@ -0,0 +1,21 @@
+// Saturated LLR count hold
+
+module demod_llrbuf_saturated (
+  input  logic         clk,
+  input  logic         demap_sum_valid,
+  input  logic [23:0]  demap_saturated,
+  input  logic         done_next,
+  output logic [23:0]  done_saturated
+);
+
+  logic [23:0] held;
+
+  // Hold the count beside the packet sum until the last beat
+  always_ff @(posedge clk) begin
+    if (demap_sum_valid)
+      held <= demap_saturated;
+    if (done_next)
+      done_saturated <= held;
+  end
+
+endmodule
diff --git a/rtl/rugao_demod.sv b/rtl/rugao_demod.sv
index d29bae2..633e641 100644
--- a/rtl/rugao_demod.sv
+++ b/rtl/rugao_demod.sv
@@ -179,6 +179,21 @@ module rugao_demod
   logic [1:0]  done_slot;
   logic [31:0] done_sum;
 
+  // Saturated LLR count
+  logic        demap_read_valid;
+  logic        demap_read_close;
+  logic [23:0] demap_saturated;
+  logic        done_next;
+  logic [23:0] done_saturated;
+  logic [9:0]  csr_read_address;
+  logic [9:0]  csr_write_address;
+  logic [31:0] csr_rdata_next;
+  logic        csr_rresp_error_next;
+  logic        csr_bresp_error_next;
+  logic [31:0] csr_rdata_merged;
+  logic        csr_rresp_error_merged;
+  logic        csr_bresp_error_merged;
+
   // Scan chains are stitched after placement
   assign scan_out = '0;
 
@@ -388,7 +403,21 @@ module rugao_demod
     .demap_upper_slot   (demap_upper_slot),
     .demap_upper_size   (demap_upper_size),
     .demap_sum_valid    (demap_sum_valid),
-    .demap_sum          (demap_sum)
+    .demap_sum          (demap_sum),
+    .demap_read_valid   (demap_read_valid),
+    .demap_read_close   (demap_read_close)
+  );
+
+  demod_demap_saturated u_demap_saturated (
+    .clk             (clk_root),
+    .rst             (rst_core),
+    .flush           (flush),
+    .demap_valid     (demap_valid),
+    .demap_lower_llr (demap_lower_llr),
+    .demap_upper_llr (demap_upper_llr),
+    .read_valid      (demap_read_valid),
+    .read_close      (demap_read_close),
+    .demap_saturated (demap_saturated)
   );
 
   demod_llrbuf #(
@@ -425,7 +454,16 @@ module rugao_demod
     .llr_phase          (llr_phase),
     .done_valid         (done_valid),
     .done_slot          (done_slot),
-    .done_sum           (done_sum)
+    .done_sum           (done_sum),
+    .done_next          (done_next)
+  );
+
+  demod_llrbuf_saturated u_llrbuf_saturated (
+    .clk             (clk_root),
+    .demap_sum_valid (demap_sum_valid),
+    .demap_saturated (demap_saturated),
+    .done_next       (done_next),
+    .done_saturated  (done_saturated)
   );
 
   demod_csr u_csr (
@@ -464,7 +502,37 @@ module rugao_demod
     .ev_header_in_burst (ev_header_in_burst),
     .ev_abort           (ev_abort),
     .ev_mac_abort       (ev_mac_abort),
-    .ev_packet_done     (ev_packet_done)
+    .ev_packet_done     (ev_packet_done),
+    .read_address       (csr_read_address),
+    .write_address      (csr_write_address),
+    .rdata_next         (csr_rdata_next),
+    .rresp_error_next   (csr_rresp_error_next),
+    .bresp_error_next   (csr_bresp_error_next),
+    .rdata_merged       (csr_rdata_merged),
+    .rresp_error_merged (csr_rresp_error_merged),
+    .bresp_error_merged (csr_bresp_error_merged)
+  );
+
+  demod_csr_saturated u_csr_saturated (
+    .clk_core           (clk_root),
+    .rst_core           (rst_core),
+    .rst_half           (rst_half),
+    .rst_half_next      (rst_half_next),
+    .done_valid         (done_valid),
+    .done_slot          (done_slot),
+    .done_saturated     (done_saturated),
+    .ctx_table          (ctx_table),
+    .ev_packet_done     (ev_packet_done),
+    .read_accept        (csr_arready),
+    .read_address       (csr_read_address),
+    .write_accept       (csr_wready),
+    .write_address      (csr_write_address),
+    .rdata_next         (csr_rdata_next),
+    .rresp_error_next   (csr_rresp_error_next),
+    .bresp_error_next   (csr_bresp_error_next),
+    .rdata_merged       (csr_rdata_merged),
+    .rresp_error_merged (csr_rresp_error_merged),
+    .bresp_error_merged (csr_bresp_error_merged)
   );
 
   demod_mac u_mac (
diff --git a/tb/demod_tb_pkg.sv b/tb/demod_tb_pkg.sv
index c009eed..0b3f106 100644
--- a/tb/demod_tb_pkg.sv
+++ b/tb/demod_tb_pkg.sv
@@ -21,6 +21,7 @@ package demod_tb_pkg;
   localparam logic [11:0] ADDR_ABORTS  = 12'h014;
   localparam logic [11:0] ADDR_ERRORS  = 12'h018;
   localparam logic [11:0] ADDR_CLEAR   = 12'h01C;
+  localparam logic [11:0] ADDR_SATURATED = 12'h020;
 
   localparam logic [31:0] ID_VALUE     = 32'h5247_4431;
   localparam logic [31:0] CONFIG_RESET = 32'h0001_0323;
@@ -242,6 +243,7 @@ package demod_tb_pkg;
     logic [95:0] expect_data [$];
     bit expect_last [$];
     longint expect_sum;
+    longint expect_saturated;
     int clipped;
     real amplitude;
 
@@ -432,14 +434,15 @@ package demod_tb_pkg;
                          quantize(im[c], clipped), quantize(re[c], clipped)});
     endfunction
 
-    // Expected beats and quality sum from the reference model
+    // Expected beats, quality sum and saturated count from the reference model
     function void predict(input int width);
       demod_model_pkg::llr_beat_t model_beats [$];
       logic [39:0] burst [$];
       longint sum;
+      longint saturated;
       burst = beats;
-      demod_model_pkg::model_packet(width, header, burst, cir_shift, phase_gain, slope_gain,
-                                    track_enable, model_beats, sum);
+      demod_model_pkg::model_packet_report(width, header, burst, cir_shift, phase_gain, slope_gain,
+                                           track_enable, model_beats, sum, saturated);
       expect_data.delete();
       expect_last.delete();
       foreach (model_beats[j]) begin
@@ -447,6 +450,7 @@ package demod_tb_pkg;
         expect_last.push_back(model_beats[j].last);
       end
       expect_sum = sum;
+      expect_saturated = saturated;
     endfunction
 
     // Fill the packet and its expectation; returns the model's hard-decision errors
diff --git a/tb/rugao_demod_tb.sv b/tb/rugao_demod_tb.sv
index 91dff27..49049ef 100644
--- a/tb/rugao_demod_tb.sv
+++ b/tb/rugao_demod_tb.sv
@@ -232,6 +232,20 @@ module rugao_demod_tb;
   logic [31:0] config_value = CONFIG_RESET;
   longint xcheck_from = NEVER;
 
+  // SATURATED as the last packet that completed must have left it
+  logic [31:0] saturated_expect = '0;
+  int saturated_error = 0;
+  bit saturated_no_flush = 1'b0;
+
+  // SATURATED word of a tag and a count
+  function automatic logic [31:0] saturated_word(input int tag, input longint count);
+    return {8'(tag), 24'(count) ^ 24'(saturated_error)};
+  endfunction
+
+  function automatic logic [31:0] packet_saturated(input packet_c p);
+    return saturated_word(p.tag, p.expect_saturated);
+  endfunction
+
   function automatic void add_abort(input longint e, input int cause);
     abort_edge.push_back(e);
     abort_cause.push_back(cause);
@@ -509,6 +523,7 @@ module rugao_demod_tb;
                match.received, match.total_beats());
     end else begin
       reports_complete++;
+      saturated_expect = packet_saturated(match);
       if (match.received != match.total_beats())
         fail($sformatf("report of %s after %0d of %0d beats", match.describe(), match.received, match.total_beats()));
       else if (e - match.last_beat_edge > 32)
@@ -713,6 +728,29 @@ module rugao_demod_tb;
     read_finish(address, data, response);
   endtask
 
+  // Read that also gives the edge at which the register port accepted it
+  task automatic csr_read_edge(input logic [11:0] address, output longint accept_edge,
+                               output logic [31:0] data, output logic [1:0] response);
+    longint limit;
+    after_half();
+    csr_arvalid = 1'b1;
+    csr_araddr = address;
+    limit = cycle + 200;
+    at_half();
+    while (csr_arready !== 1'b1 && cycle < limit) before_half();
+    if (cycle >= limit) fail($sformatf("read of %h never accepted", address));
+    accept_edge = cycle + 1;
+    @(negedge clk_core);
+    read_pending = 1'b1;
+    csr_arvalid = 1'b0;
+    before_half();
+    if (csr_rvalid !== 1'b1) fail($sformatf("no read data in the cycle after the read of %h", address));
+    data = csr_rdata;
+    response = csr_rresp;
+    @(negedge clk_core);
+    read_pending = 1'b0;
+  endtask
+
   // Hold a write until it is accepted, leaving its response to the caller
   task automatic await_write();
     longint limit = cycle + 200;
@@ -788,6 +826,7 @@ module rugao_demod_tb;
       ADDR_ABORTS:  return "ABORTS";
       ADDR_ERRORS:  return "ERRORS";
       ADDR_CLEAR:   return "CLEAR";
+      ADDR_SATURATED: return "SATURATED";
       default:      return $sformatf("address %h", address);
     endcase
   endfunction
@@ -878,6 +917,10 @@ module rugao_demod_tb;
     run_command(command);
   endtask
 
+  task automatic check_saturated();
+    check_register(ADDR_SATURATED, saturated_expect);
+  endtask
+
   task automatic set_config(input int cir_shift, input int phase_gain, input int slope_gain,
                             input bit track_enable);
     config_value = config_word(cir_shift, phase_gain, slope_gain, track_enable);
@@ -1102,7 +1145,10 @@ module rugao_demod_tb;
     endcase
     name = (pin == CORE) ? "rst_core_n" : (pin == HALF) ? "rst_half_n" : "rst_qtr_n";
     $display("cycle %0d: %s asserted for %0d cycles", cycle, name, length);
-    if (pin == CORE) qtr_ref = -1;
+    if (pin == CORE) begin
+      qtr_ref = -1;
+      saturated_expect = saturated_word(0, 0);
+    end
     repeat (length) @(negedge clk_core);
     case (pin)
       CORE: rst_core_n = 1'b1;
@@ -1145,6 +1191,17 @@ module rugao_demod_tb;
     return channel;
   endfunction
 
+  // Flat channel 20% above unit gain, so the equalized points lie well past the LLR clamp
+  function automatic channel_c strong_channel();
+    channel_c channel = new();
+    channel.tap_re = '{1.2, 0.0, 0.0, 0.0};
+    channel.phase = 0.01;
+    channel.phase_step = 0.002;
+    channel.slope_step = 2.0e-6;
+    channel.noise = 0.7;
+    return channel;
+  endfunction
+
   // Fast common phase drift, so the tracked phase passes every quadrant within 40 symbols
   function automatic channel_c drift_channel();
     channel_c channel = mild_channel();
@@ -1223,6 +1280,7 @@ module rugao_demod_tb;
     drain();
     check_register(ADDR_PACKETS, 3);
     check_register(ADDR_ERRORS, 0);
+    check_saturated();
 
     // Both ends of llr_scale: 15 rounds almost every LLR to zero, 0 saturates most of them
     p[0] = make_packet(modulation, symbols, 15, harsh_channel());
@@ -1231,6 +1289,7 @@ module rugao_demod_tb;
     for (int i = 0; i < 3; i++) send(p[i]);
     drain();
     check_register(ADDR_PACKETS, 6);
+    check_saturated();
 
     // Strong tones at subcarriers -62 and -12 clamp the last FFT stages of every data symbol
     if (modulation == QAM16 || modulation == QAM64) begin
@@ -1241,6 +1300,7 @@ module rugao_demod_tb;
       $display("cycle %0d: three packets with clamped tones, llr_scale 0 to 2", cycle);
       drain();
       check_register(ADDR_PACKETS, 9);
+      check_saturated();
     end
 
     // Weak data through a strong channel at a constant phase of 0.75 turn
@@ -1362,6 +1422,7 @@ module rugao_demod_tb;
       if (latency < 0) fail("L unknown for the last-beat abort");
       else mac_request(next_qtr(p.final_time(latency) + offset), 1);
       drain();
+      check_saturated();
     end
 
     check_register(ADDR_ABORTS, requests);
@@ -1427,6 +1488,7 @@ module rugao_demod_tb;
     add_abort(q.header_edge, CAUSE_ABORT);
     drain();
     if (!q.reported || q.report_aborted) fail("packet started by a header inside a burst did not complete");
+    check_saturated();
     check_register(ADDR_ERRORS, 32'h0f);
     check_register(ADDR_DROPPED, 6);
     check_register(ADDR_ABORTS, 2);
@@ -1661,6 +1723,7 @@ module rugao_demod_tb;
     check_register(ADDR_ABORTS, 0);
     check_register(ADDR_ERRORS, 0);
     check_register(ADDR_CLEAR, 0);
+    check_register(ADDR_SATURATED, saturated_word(0, 0));
 
     // CONFIG fields and byte strobes
     write_register(ADDR_CONFIG, 32'hffff_ffff);
@@ -1685,16 +1748,18 @@ module rugao_demod_tb;
     write_register(ADDR_PACKETS, 32'h1234);
     write_register(ADDR_DROPPED, 32'h1234);
     write_register(ADDR_ABORTS, 32'h1234);
+    write_register(ADDR_SATURATED, 32'hffff_ffff);
     check_register(ADDR_STATUS, 0);
     check_register(ADDR_PACKETS, 0);
     check_register(ADDR_DROPPED, 0);
     check_register(ADDR_ABORTS, 0);
+    check_register(ADDR_SATURATED, saturated_word(0, 0));
 
-    // Unmapped addresses
-    check_register(12'h020, 0, 2'b10);
+    // Unmapped addresses, from 0x024 up since SATURATED
+    check_register(12'h024, 0, 2'b10);
     check_register(12'h100, 0, 2'b10);
     check_register(12'hffc, 0, 2'b10);
-    write_register(12'h020, 32'hffff_ffff, 4'hf, 2'b10);
+    write_register(12'h024, 32'hffff_ffff, 4'hf, 2'b10);
     write_register(12'h804, 32'h0, 4'hf, 2'b10);
     check_register(ADDR_CONFIG, CONFIG_RESET);
 
@@ -1783,6 +1848,7 @@ module rugao_demod_tb;
     drain();
     check_register(ADDR_STATUS, 0);
     check_register(ADDR_PACKETS, 2);
+    check_saturated();
 
     // Counters, sticky flags and CLEAR
     p = make_dropped(header_word(QPSK, 0, 220, 1), QPSK, 1);
@@ -1801,12 +1867,300 @@ module rugao_demod_tb;
     check_register(ADDR_ABORTS, 0);
     check_register(ADDR_ERRORS, 32'h11);
     check_register(ADDR_CLEAR, 0);
+    check_saturated();
     write_register(ADDR_ERRORS, 32'h11);
     check_register(ADDR_ERRORS, 0);
     write_register(ADDR_CONFIG, CONFIG_RESET);
     config_value = CONFIG_RESET;
   endtask
 
+  // ---------------------------------------------------------------------------
+  // SATURATED tests
+
+  localparam int SATURATED_NONE = 0;
+  localparam int SATURATED_SOME = 1;
+  localparam int SATURATED_MOST = 2;
+
+  // Reads across a completion, each sweep starting one clk_half cycle later
+  localparam int LOAD_SWEEPS = 6;
+
+  // Check that the model's count of a packet falls in the class that its stimulus aims at
+  // At 64-QAM one of the three metrics of every point is 0.154 g, so no stimulus that keeps
+  // the samples inside 10 bits saturates more than about two thirds of its LLRs.
+  function automatic void check_saturated_class(input packet_c p, input int class_value);
+    longint total = longint'(p.total_beats()) * 16;
+    longint count = p.expect_saturated;
+    string text = $sformatf("%s, llr_scale %0d: model count %0d of %0d LLRs", p.describe(), p.llr_scale, count, total);
+    case (class_value)
+      SATURATED_NONE: if (count != 0) fail({text, ", expected none"});
+      SATURATED_SOME: if (count == 0 || 10 * count > 9 * total) fail({text, ", expected some"});
+      default:
+        if ((p.modulation == QAM64) ? 5 * count < 2 * total : 20 * count < 19 * total)
+          fail({text, ", expected nearly all"});
+    endcase
+    $display("cycle %0d: %s", cycle, text);
+  endfunction
+
+  // Wait for a packet's report and read SATURATED before the next packet can complete
+  task automatic check_after_report(input packet_c p, input packet_c next);
+    longint limit = cycle + 20000;
+    while (!p.reported && cycle < limit) @(negedge clk_core);
+    if (!p.reported || p.report_aborted) begin
+      fail($sformatf("%s: no complete report", p.describe()));
+      return;
+    end
+    check_register(ADDR_SATURATED, packet_saturated(p));
+    if (next != null && next.last_beat_edge >= 0)
+      fail($sformatf("read of SATURATED after %s ended after the last beat of %s", p.describe(), next.describe()));
+  endtask
+
+  // Check that a packet was flushed before it could complete
+  function automatic void check_flushed(input packet_c p, input bit report_lost);
+    if (p.received == p.total_beats())
+      fail($sformatf("%s sent all %0d beats although it was flushed", p.describe(), p.received));
+    if (report_lost && p.reported)
+      fail($sformatf("%s reported although its report was lost with clk_qtr", p.describe()));
+    if (!report_lost && !(p.reported && p.report_aborted))
+      fail($sformatf("%s: no aborted report", p.describe()));
+  endfunction
+
+  task automatic test_saturated();
+    packet_c p [12];
+    packet_c q;
+    logic [31:0] value;
+    logic [1:0] response;
+    int scales [4][3] = '{'{4, 2, 0}, '{4, 2, 0}, '{3, 1, 0}, '{3, 1, 0}};
+
+    // Reset value
+    check_register(ADDR_SATURATED, saturated_word(0, 0));
+
+    // Every modulation with none, some and nearly all LLRs saturated, back to back
+    for (int m = 0; m < 4; m++)
+      for (int k = 0; k < 3; k++) begin
+        int i = 3 * m + k;
+        int symbols = (m == SQPSK) ? 2 : 1;
+        p[i] = make_packet(m, symbols, scales[m][k], (k == SATURATED_MOST) ? strong_channel() : mild_channel());
+        check_saturated_class(p[i], k);
+        send(p[i]);
+      end
+    $display("cycle %0d: twelve short packets back to back, SATURATED read after each report", cycle);
+    for (int i = 0; i < 12; i++) check_after_report(p[i], (i < 11) ? p[i + 1] : null);
+    drain();
+    check_register(ADDR_PACKETS, 12);
+
+    // Register access with a nonzero value
+    value = packet_saturated(p[11]);
+    if (value[23:0] == 0) fail("SATURATED access checks need a nonzero count");
+    write_register(ADDR_SATURATED, 32'hffff_ffff);
+    check_register(ADDR_SATURATED, value);
+    write_register(ADDR_SATURATED, 32'h0, 4'b0101);
+    check_register(ADDR_SATURATED, value);
+    check_register(ADDR_SATURATED | 12'h003, value);
+    check_register(12'h024, 0, 2'b10);
+    write_register(12'h024, 32'h0, 4'hf, 2'b10);
+    write_register(ADDR_CLEAR, 32'h1);
+    check_register(ADDR_PACKETS, 0);
+    check_register(ADDR_SATURATED, value);
+
+    // Read and write of SATURATED accepted in one cycle
+    begin
+      bit met = 1'b0;
+      for (int delay = 0; delay < 4 && !met; delay++) begin
+        longint read_edge;
+        longint write_edge;
+        csr_pair(ADDR_SATURATED, ADDR_SATURATED, ~value, delay, read_edge, write_edge, value);
+        met = read_edge == write_edge;
+        if (value !== packet_saturated(p[11]))
+          fail($sformatf("read at edge %0d with a write at %0d gave %h", read_edge, write_edge, value));
+      end
+      if (!met) fail("a read and a write of SATURATED were never accepted in the same cycle");
+      value = packet_saturated(p[11]);
+      check_register(ADDR_SATURATED, value);
+    end
+
+    // Read SATURATED without pause across each completion; every read is the old or the new word
+    begin
+      int latest_old = -1000;
+      int earliest_new = 1000;
+      for (int sweep = 0; sweep < LOAD_SWEEPS; sweep++) begin
+        logic [31:0] old_value = saturated_expect;
+        logic [31:0] new_value;
+        longint final_edge;
+        longint accept_edge;
+        bit seen_new = 1'b0;
+        int reads = 0;
+        q = make_packet(QPSK, 1, (sweep % 2 == 0) ? 1 : 2, mild_channel());
+        new_value = packet_saturated(q);
+        if (new_value[31:24] == old_value[31:24] || new_value[23:0] == old_value[23:0])
+          fail($sformatf("%s: tag and count must both differ from the last packet's", q.describe()));
+        send(q);
+        wait_cir(q);
+        final_edge = q.final_time(latency);
+        wait_edge(final_edge - 40 + 2 * sweep);
+        while (!(q.reported && cycle > q.report_edge + 8) && cycle < final_edge + 200) begin
+          int offset;
+          csr_read_edge(ADDR_SATURATED, accept_edge, value, response);
+          offset = int'(accept_edge - final_edge);
+          reads++;
+          if (response !== 2'b00) fail($sformatf("read of SATURATED: response %b", response));
+          if (value === new_value) begin
+            if (!seen_new && offset < earliest_new) earliest_new = offset;
+            seen_new = 1'b1;
+          end else if (value === old_value) begin
+            if (seen_new) fail($sformatf("SATURATED back to the old value at %0d cycles from the last beat", offset));
+            if (offset > latest_old) latest_old = offset;
+            if (q.reported && accept_edge >= q.report_edge)
+              fail($sformatf("SATURATED still old at %0d cycles from the last beat, after the report of %s", offset, q.describe()));
+          end else
+            fail($sformatf("SATURATED read at %0d cycles from the last beat gave %h, neither the old %h nor the new %h",
+                           offset, value, old_value, new_value));
+
+          // Allow the read path a clk_qtr cycle before the last beat
+          if (offset < -8 && value === new_value)
+            fail($sformatf("SATURATED changed at %0d cycles from the last beat, before %s completed", offset, q.describe()));
+        end
+        $display("cycle %0d: %0d reads of SATURATED across the completion of %s", cycle, reads, q.describe());
+        if (!seen_new) fail($sformatf("SATURATED never took the count of %s", q.describe()));
+        drain();
+      end
+      $display("cycle %0d: SATURATED old up to %0d, new from %0d cycles from the last beat", cycle, latest_old, earliest_new);
+      if (earliest_new - latest_old != 2)
+        fail("the reads did not meet the load of SATURATED on adjacent clk_half edges");
+    end
+  endtask
+
+  task automatic test_saturated_flush();
+    packet_c p;
+    packet_c q;
+    logic [31:0] previous;
+    int offsets [4] = '{-92, -64, -44, -28};
+
+    // A completed packet to hold
+    q = make_packet(QPSK, 1, 2, mild_channel());
+    send(q);
+    drain();
+    check_register(ADDR_SATURATED, packet_saturated(q));
+
+    // The last read of a symbol reaches the demapper at t0 + 762, so a packet's quality sum is
+    // final about 100 cycles before its last beat at t0 + L. The flushes below come 92 to 28
+    // cycles before the last beat.
+
+    // MAC abort between the final quality sum and the last beat, then a clean packet
+    for (int m = 0; m < 4; m++) begin
+      longint request;
+      previous = saturated_expect;
+      p = make_packet(m, (m == SQPSK) ? 2 : 1, 0, strong_channel());
+      send(p);
+      wait_cir(p);
+      request = next_qtr(p.final_time(latency) + offsets[m]);
+      $display("cycle %0d: %s, abort at %0d cycles from the last beat", cycle, p.describe(), request - p.final_time(latency));
+      if (!saturated_no_flush) mac_request(request, 1);
+      drain();
+      check_flushed(p, 1'b0);
+      check_register(ADDR_SATURATED, previous);
+      q = make_packet(m, (m == SQPSK) ? 2 : 1, 2, mild_channel());
+      send(q);
+      drain();
+      check_register(ADDR_SATURATED, packet_saturated(q));
+    end
+
+    // clk_half reset alone in the same window
+    for (int k = 0; k < 2; k++) begin
+      longint from;
+      previous = saturated_expect;
+      p = make_packet((k == 0) ? QPSK : QAM64, 1, 0, strong_channel());
+      send(p);
+      wait_cir(p);
+      from = p.final_time(latency) + ((k == 0) ? -84 : -40);
+      wait_edge(from - 1);
+      $display("cycle %0d: %s, rst_half_n at %0d cycles from the last beat", cycle, p.describe(), from - p.final_time(latency));
+      if (!saturated_no_flush) reset_pulse(HALF, 16);
+      drain();
+      check_flushed(p, 1'b0);
+      check_register(ADDR_SATURATED, previous);
+      q = make_packet(QAM16, 1, 1, mild_channel());
+      send(q);
+      drain();
+      check_register(ADDR_SATURATED, packet_saturated(q));
+    end
+
+    // MAC abort and clk_half reset swept across the window one clk_qtr cycle at a time
+    for (int k = 0; k < 2; k++) begin
+      bit half_reset = k == 1;
+      string name = half_reset ? "rst_half_n" : "abort request";
+      previous = saturated_expect;
+      for (int offset = -92; offset <= -28; offset += 4) begin
+        p = make_packet(QPSK, 1, 0, strong_channel());
+        send(p);
+        wait_cir(p);
+        if (!saturated_no_flush) begin
+          if (half_reset) begin
+            wait_edge(p.final_time(latency) + offset - 1);
+            reset_pulse(HALF, 16);
+          end else mac_request(p.final_time(latency) + offset, 1);
+        end
+        drain();
+        check_flushed(p, 1'b0);
+        check_register(ADDR_SATURATED, previous);
+      end
+      $display("cycle %0d: %s swept from 92 to 28 cycles before the last beat", cycle, name);
+      q = make_packet(QPSK, 1, 3, harsh_channel());
+      send(q);
+      drain();
+      check_register(ADDR_SATURATED, packet_saturated(q));
+    end
+
+    // clk_qtr reset alone in the same window: the report is lost, SATURATED stays
+    previous = saturated_expect;
+    p = make_packet(QAM16, 1, 0, strong_channel());
+    send(p);
+    wait_cir(p);
+    wait_edge(p.final_time(latency) - 61);
+    $display("cycle %0d: %s, rst_qtr_n at -60 cycles from the last beat", cycle, p.describe());
+    if (!saturated_no_flush) reset_pulse(QTR, 30);
+    drain();
+    check_flushed(p, 1'b1);
+    check_register(ADDR_SATURATED, previous);
+
+    // Abort in the middle of the data reads of a saturated packet, then a clean packet
+    // as soon as the abort can no longer flush it
+    p = make_packet(QAM64, 3, 0, strong_channel());
+    q = make_packet(QAM64, 1, 1, mild_channel());
+    send(p);
+    wait_cir(p);
+    mac_request(next_qtr(p.cir_edge + 256 * 2 + 650), 1);
+    wait_edge(cycle + FLUSH_WINDOW);
+    send(q);
+    drain();
+    check_flushed(p, 1'b0);
+    check_register(ADDR_SATURATED, packet_saturated(q));
+
+    // A header inside the burst of a saturated packet flushes it in the middle of its reads
+    p = make_packet(QAM64, 4, 0, strong_channel());
+    q = make_packet(QPSK, 1, 1, mild_channel());
+    send(p, -1, 0, 256 * 4 + 190);
+    send(q);
+    wait_header(q);
+    add_abort(q.header_edge, CAUSE_ABORT);
+    drain();
+    check_flushed(p, 1'b0);
+    check_register(ADDR_SATURATED, packet_saturated(q));
+
+    // Block reset while a saturated packet leaves: SATURATED is 0, then the next packet's own count
+    p = make_packet(SQPSK, 2, 0, strong_channel());
+    send(p);
+    wait_beats(p, 30);
+    reset_pulse(CORE, 20);
+    wait_strobe(ANY);
+    repeat (8) @(negedge clk_core);
+    check_register(ADDR_SATURATED, saturated_word(0, 0));
+    q = make_packet(QAM16, 1, 1, mild_channel());
+    send(q);
+    drain();
+    check_register(ADDR_SATURATED, packet_saturated(q));
+    check_register(ADDR_PACKETS, 1);
+  endtask
+
   // Name a modulation in the summary
   function automatic string modulation_label(input int modulation);
     case (modulation)
@@ -1833,6 +2187,11 @@ module rugao_demod_tb;
     longint unsigned seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("saturated_error=%d", saturated_error));
+    saturated_no_flush = $test$plusargs("saturated_no_flush");
+    saturated_expect = saturated_word(0, 0);
+    if (saturated_error != 0) $display("expected SATURATED counts perturbed by xor %0h", saturated_error);
+    if (saturated_no_flush) $display("flushes in the SATURATED window left out");
     random_seed(seed ^ longint'(test_name.len()) * 64'h1000_0001);
     $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);
 
@@ -1860,11 +2219,17 @@ module rugao_demod_tb;
       "reset_half": test_reset_half();
       "reset_qtr":  test_reset_qtr();
       "csr":        test_csr();
+      "saturated": begin
+        test_saturated();
+        drain();
+        test_saturated_flush();
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
     // Outcomes and figures
     drain();
+    check_saturated();
     foreach (packets[i]) check_outcome(packets[i]);
     if (ack_due.size() != 0) fail($sformatf("%0d abort requests never acknowledged", ack_due.size()));
     $display("packets %0d, complete reports %0d, aborted reports %0d, hard-decision errors %0d (model %0d)",
