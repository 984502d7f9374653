// Saturated LLR count hold

module demod_llrbuf_saturated (
  input  logic         clk,
  input  logic         demap_sum_valid,
  input  logic [23:0]  demap_saturated,
  input  logic         done_next,
  output logic [23:0]  done_saturated
);

  logic [23:0] held;

  // Hold the count beside the packet sum until the last beat
  always_ff @(posedge clk) begin
    if (demap_sum_valid)
      held <= demap_saturated;
    if (done_next)
      done_saturated <= held;
  end

endmodule
