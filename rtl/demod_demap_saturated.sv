// Saturated LLR count

module demod_demap_saturated (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             demap_valid,
  input  logic [5:0][5:0]  demap_lower_llr,
  input  logic [5:0][5:0]  demap_upper_llr,
  input  logic             read_valid,
  input  logic             read_close,
  output logic [23:0]      demap_saturated
);

  localparam logic [23:0] COUNT_MAX = 24'hff_ffff;

  logic [3:0]  read_hits;
  logic [3:0]  hits;
  logic [23:0] count;
  logic [24:0] count_next;
  logic [23:0] count_total;

  // Count the LLRs at +31 or -31 in one read
  always_comb begin
    hits = '0;
    for (int j = 0; j < 6; j++) begin
      hits = hits + 4'(demap_lower_llr[j] == 6'sd31 || demap_lower_llr[j] == -6'sd31);
      hits = hits + 4'(demap_upper_llr[j] == 6'sd31 || demap_upper_llr[j] == -6'sd31);
    end
  end

  // Register the hits beside the quality sum's read sum
  always_ff @(posedge clk) begin
    if (rst || flush)
      read_hits <= '0;
    else
      read_hits <= demap_valid ? hits : 4'd0;
  end

  // Accumulate the packet count, saturating
  assign count_next  = 25'(count) + 25'(read_hits);
  assign count_total = count_next[24] ? COUNT_MAX : count_next[23:0];

  always_ff @(posedge clk) begin
    if (rst || flush)
      count <= '0;
    else if (read_valid && read_close)
      count <= '0;
    else if (read_valid)
      count <= count_total;
  end

  // Present the count with the packet's quality sum
  always_ff @(posedge clk) begin
    if (read_valid && read_close)
      demap_saturated <= count_total;
  end

endmodule
