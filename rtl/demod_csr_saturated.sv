// SATURATED register

module demod_csr_saturated
  import demod_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic               rst_half,
  input  logic               rst_half_next,
  input  logic               done_valid,
  input  logic [1:0]         done_slot,
  input  logic [23:0]        done_saturated,
  input  packet_ctx_t [3:0]  ctx_table,
  input  logic               ev_packet_done,

  input  logic               read_accept,
  input  logic [9:0]         read_address,
  input  logic               write_accept,
  input  logic [9:0]         write_address,
  input  logic [31:0]        rdata_next,
  input  logic               rresp_error_next,
  input  logic               bresp_error_next,
  output logic [31:0]        rdata_merged,
  output logic               rresp_error_merged,
  output logic               bresp_error_merged
);

  localparam logic [9:0] ADDR_SATURATED = 10'h008;

  logic [7:0]  done_tag;
  logic [31:0] saturated;
  logic        port_reset;
  logic        saturated_read;
  logic        saturated_write;

  // Take the tag of the packet whose last beat was committed
  always_ff @(posedge clk_core) begin
    if (done_valid)
      done_tag <= ctx_table[done_slot].tag;
  end

  // Load count and tag with the strobe that counts the packet in PACKETS
  always_ff @(posedge clk_core) begin
    if (rst_core)
      saturated <= 32'd0;
    else if (ev_packet_done)
      saturated <= {done_tag, done_saturated};
  end

  // Answer reads and writes of the register
  assign port_reset      = rst_half | rst_half_next;
  assign saturated_read  = read_accept & ~port_reset & (read_address == ADDR_SATURATED);
  assign saturated_write = write_accept & ~port_reset & (write_address == ADDR_SATURATED);

  // Merge the answer ahead of the response registers
  // The register file decodes 0x020 as unmapped, so its read data is 0 and its
  // response SLVERR whenever this answer is given.
  assign rdata_merged       = rdata_next | ({32{saturated_read}} & saturated);
  assign rresp_error_merged = rresp_error_next & ~saturated_read;
  assign bresp_error_merged = bresp_error_next & ~saturated_write;

endmodule
