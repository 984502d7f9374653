Rugao-DEMOD interface specification
===================================

This document gives everything that is seen at the ports of ``rugao_demod``: the ports,
the protocols, the register map, and the outcome wherever two requests can meet on one
address or resource. You can verify the block from it without reading the RTL.

Ports
-----

Every output is driven straight from a flip-flop next to its port, and every input is
sampled first by a flip-flop of its clock. A port on a divided clock has a phase strobe,
a clk_core output that is high in the core cycle that ends on a rising edge of that
clock.

.. list-table:: Clock, reset and test ports (south edge)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk_core
     - in
     - 1
     - Core clock, 1.056 GHz
   * - scan_clk
     - in
     - 1
     - Scan shift clock, 100 MHz, used while test_mode is high
   * - rst_core_n
     - in
     - 1
     - Block reset, active low, asynchronous at the pin
   * - rst_half_n
     - in
     - 1
     - clk_half domain reset, active low, asynchronous at the pin
   * - rst_qtr_n
     - in
     - 1
     - clk_qtr domain reset, active low, asynchronous at the pin
   * - test_mode
     - in
     - 1
     - Selects scan_clk and holds the clock gates' test enables
   * - scan_en
     - in
     - 1
     - Scan shift enable
   * - scan_in
     - in
     - 16
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - Scan chain outputs

.. list-table:: Sample input (west edge, clk_core)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - smp_tvalid
     - in
     - 1
     - Beat valid; no backpressure
   * - smp_tuser
     - in
     - 1
     - Header flag
   * - smp_tdata
     - in
     - 40
     - Header word, or two complex 10-bit samples
   * - smp_phase
     - out
     - 1
     - High in the core cycle that ends on a clk_qtr edge; low while any domain is in reset

.. list-table:: LLR output (east edge, clk_half)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - llr_tvalid
     - out
     - 1
     - Beat valid; no backpressure
   * - llr_tdata
     - out
     - 96
     - Sixteen 6-bit LLRs; LLR j in bits 6j+5 to 6j
   * - llr_tlast
     - out
     - 1
     - Last beat of a codeword
   * - llr_tuser
     - out
     - 1
     - Closing beat of a codeword cut by an abort (with llr_tlast)
   * - llr_phase
     - out
     - 1
     - clk_core output, high in the core cycle that ends on a clk_half edge; low while the
       clk_half domain is in reset, a block reset included

.. list-table:: Register port (north edge, clk_half)
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready
     - in
     - 1
   * - csr_awaddr, csr_araddr
     - in
     - 12
   * - csr_wdata
     - in
     - 32
   * - csr_wstrb
     - in
     - 4
   * - csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid
     - out
     - 1
   * - csr_bresp, csr_rresp
     - out
     - 2
   * - csr_rdata
     - out
     - 32
   * - csr_phase
     - out
     - 1 (clk_core, high in the core cycle that ends on a clk_half edge; low while the clk_half
       domain is in reset, a block reset included)

.. list-table:: MAC port (north edge, clk_qtr)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - mac_abort_req
     - in
     - 1
     - Abort request; each clk_qtr cycle in which it is high is one request
   * - mac_abort_ack
     - out
     - 1
     - High for one clk_qtr cycle, 4 clk_qtr cycles after the cycle that sampled the request
   * - mac_qual_valid
     - out
     - 1
     - Quality report valid for one clk_qtr cycle
   * - mac_qual_sum
     - out
     - 32
     - Sum of the magnitudes of the packet's LLRs
   * - mac_qual_tag
     - out
     - 8
     - Packet tag from the header
   * - mac_qual_aborted
     - out
     - 1
     - The packet was flushed; the sum is then zero
   * - mac_phase
     - out
     - 1
     - clk_core output, high in the core cycle that ends on a clk_qtr edge; low while the
       clk_qtr domain is in reset, a block reset included

.. list-table:: Timing budgets (outside delay, from the mean clock arrival at the port registers)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - smp_*
     - clk_core
     - 380 ps
     -
   * - llr_*
     - clk_half
     -
     - 950 ps
   * - csr_*
     - clk_half
     - 1,040 ps
     - 1,040 ps
   * - mac_*
     - clk_qtr
     - 1,700 ps
     - 1,700 ps
   * - smp_phase, llr_phase, csr_phase, mac_phase
     - clk_core
     -
     - 380 ps

Sample input
------------

A packet is one header beat (smp_tvalid and smp_tuser high) followed by one burst of
(1 + N) x 256 beats with smp_tuser low, in consecutive cycles. The burst may follow the
header after zero or more idle cycles, and its first beat must be sampled in a cycle in
which smp_phase was high. The next header may come in any cycle after the burst.

.. list-table:: Header word (smp_tdata)
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - modulation
     - 0 SQPSK, 1 QPSK with DCM, 2 16-QAM, 3 64-QAM
   * - 15:2
     - N, data symbols
     - 1 to 16383; even for SQPSK
   * - 23:16
     - tag
     - returned in the quality report
   * - 27:24
     - llr_scale
     - right shift of the LLR metric, 0 to 15
   * - 39:28
     - reserved
     - must be 0

.. list-table:: Sample beat (smp_tdata), beat c of a symbol
   :header-rows: 1

   * - Bits
     - Content
   * - 9:0
     - real part of x[c], signed
   * - 19:10
     - imaginary part of x[c], signed
   * - 29:20
     - real part of x[c+256], signed
   * - 39:30
     - imaginary part of x[c+256], signed

The first symbol of the burst is the CIR h[n], in the same beat order, scaled by
2^-cir_shift relative to the channel that the data symbols see (see CONFIG). The front end
holds half a symbol before it sends beat 0.

.. list-table:: Outcomes at the west port
   :header-rows: 1

   * - Case
     - Outcome
   * - Reserved bits set, N = 0, or odd N with SQPSK
     - The header is dropped; DROPPED counts it and ERRORS bit 0 is set. Its burst, and any
       beats that do not follow an accepted header, are ignored.
   * - First burst beat in a cycle in which smp_phase was low
     - The packet is dropped as a malformed one is: DROPPED counts it, ERRORS bit 1 is
       set, and it gets no quality report.
   * - smp_tvalid low inside a burst
     - Protocol-error abort; ERRORS bit 2 is set.
   * - A header inside a burst
     - Protocol-error abort; ERRORS bit 3 is set. The header then starts a new packet,
       subject to the checks above.
   * - A header while any domain is in reset
     - Ignored and not counted, with its burst.
   * - An abort in the cycle of a header
     - The abort flushes the packets that entered before that cycle. The header is
       accepted and its packet proceeds.
   * - An abort after a header and before its burst
     - The packet has entered, so it is flushed: its burst is discarded and its quality
       report leaves with mac_qual_aborted high.
   * - The cycle of a MAC abort
     - A MAC request sampled at a clk_qtr edge acts at the next clk_qtr edge. It flushes
       the packets whose header was sampled before that edge, and a header sampled at it or
       later proceeds.
   * - Beats after a gap
     - The gap ends the burst. Beats after it are ignored, and a header starts a new
       packet.
   * - Beats after an abort
     - Beats are ignored until the next header, so nothing inside the discarded burst is an
       error, and a header starts a new packet.

LLR output
----------

The east port sends the LLRs of each data symbol in codeword order, at most one beat per
clk_half cycle. Beat b of a codeword carries codeword positions 16b to 16b + 15, and
beat 41 has llr_tlast high. SQPSK fills a codeword with two data symbols.

Sign convention: a positive LLR means that the bit is more likely 1. LLRs saturate at
-31 and +31, so -32 never occurs.

Latency
~~~~~~~

The symbol latency counts from the clk_core edge that samples beat 0 of a data symbol at
the west port (t0) to the clk_half edge that transfers that symbol's last beat. It is the
same constant L for every symbol, every modulation and every packet. A symbol of B beats
sends beat b at t0 + L - 2(B - 1) + 2b, except 16-QAM, which sends codeword 0 at
t0 + L - 206 + 2b and codeword 1 at t0 + L - 82 + 2b (b = 0 to 41). The value of L is in
the specification's schedule.

.. list-table:: Outcomes at the east port
   :header-rows: 1

   * - Case
     - Outcome
   * - Abort while a codeword is partly sent
     - One more beat with llr_tlast and llr_tuser high and llr_tdata zero; nothing else of
       the flushed packets leaves.
   * - Abort while no codeword is partly sent
     - Nothing of the flushed packets leaves.
   * - Abort in the cycle in which a packet's last beat leaves
     - That packet is complete; its report is a normal one.
   * - rst_half_n low
     - llr_tvalid is low from the cycle the domain is in reset until it leaves reset. If
       a codeword was partly sent, its closing beat follows once the domain has left
       reset.

The closing beat is transferred 8 or 9 core cycles after the edge that samples a gap or a
header inside a burst, 12 core cycles after the clk_qtr edge that samples a MAC request,
and 6 core cycles after the clk_half domain leaves reset. It comes before any other beat.

Register port
-------------

The register file is an AXI4-Lite slave on clk_half with 12-bit byte addresses and 32-bit
data. It samples every input in a register first, so it answers a valid two clk_half
cycles after it rises, and a master must hold each valid until its ready, as AXI
requires. Once csr_awvalid and csr_wvalid have both been high and no write response is
waiting, csr_awready and csr_wready are high together for one cycle, and the write takes
effect at that edge. A write to CLEAR or ERRORS acts on the counters and flags at the
clk_half edge after the one that accepts it, so a read accepted at that edge still
returns the old value. csr_bvalid follows in the next cycle and holds until csr_bready.
Reads work the same way with csr_arready, and csr_rvalid holds until csr_rready. A write
or read that waits for its previous response is accepted at the second clk_half edge
after the edge at which that response is taken.
csr_wstrb applies per byte to writable fields. Address bits 11 to 2 select a register in
0x000 to 0x020, and the two low bits are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52474431
   * - 0x004
     - CONFIG
     - RW
     - [2:0] cir_shift (reset 3), [6:4] phase_gain (reset 2), [10:8] slope_gain
       (reset 3), [16] track_enable (reset 1); other bits read 0
   * - 0x008
     - STATUS
     - RO
     - [0] busy, a packet is in flight
   * - 0x00C
     - PACKETS
     - RO
     - packets completed, 32 bits, wraps
   * - 0x010
     - DROPPED
     - RO
     - headers dropped, 16 bits, saturates
   * - 0x014
     - ABORTS
     - RO
     - aborts of any cause, 16 bits, saturates
   * - 0x018
     - ERRORS
     - RW1C
     - sticky flags: [0] malformed header, [1] burst out of phase, [2] gap in a burst,
       [3] header inside a burst, [4] MAC abort
   * - 0x01C
     - CLEAR
     - WO
     - writing 1 to bit 0 clears PACKETS, DROPPED and ABORTS; reads 0
   * - 0x020
     - SATURATED
     - RO
     - [23:0] the number of LLRs equal to +31 or -31 in the last packet that completed
       without a flush, saturating at 2^24 - 1; [31:24] that packet's tag; reset 0

CONFIG fields are sampled into a packet's context when its header is accepted, so a write
takes effect from the next packet. SATURATED counts exactly the LLRs that enter the
packet's quality sum: every LLR sent at the east port for that packet, and no padding.
It is loaded in the clk_core cycle in which the packet completes, the cycle in which
PACKETS counts it, so it holds the packet's count and tag before the packet's quality
report leaves the MAC port.
A packet that is flushed (MAC abort, a reset of clk_half or clk_qtr alone, a header inside
a burst) never loads it, even when the flush comes after the packet's quality sum is
final and before its last beat. Count and tag are loaded in one clk_core cycle and a read
samples them on one clk_half edge, so a read never returns a mixture of two packets.

A dropped header or a protocol error changes its counter and ERRORS bit two core cycles
after the edge that samples it at the west port. A MAC request changes ABORTS and ERRORS
bit 4 six core cycles after the clk_qtr edge that samples it. A packet's last beat
changes PACKETS and SATURATED at the clk_half edge that transfers it. STATUS.busy rises
one core cycle after a header is accepted and falls one core cycle before that edge, or
with ABORTS when the packet is flushed. A read returns the value that a register held
before the clk_half edge that accepts the read, so a change made at that edge shows in
the next read. At
most 16,383 x 2,016 = 33,028,128 LLRs make a packet, so the count saturates only on
packets of more than about 8,300 64-QAM symbols with nearly every LLR saturated. cir_shift states how much smaller the CIR is than the
data symbols' channel. phase_gain and slope_gain are the right shifts of the pilot loop's
integrators, and track_enable turns pilot tracking on.

.. list-table:: Outcomes at the register port
   :header-rows: 1

   * - Case
     - Outcome
   * - Unmapped address (anything but 0x000 to 0x020)
     - Response SLVERR (2'b10); a read returns 0 and a write changes nothing.
   * - Write to a read-only register (SATURATED included)
     - Response OKAY; nothing changes.
   * - Read of SATURATED
     - Response OKAY, with the count and tag of the last packet that completed without a
       flush, or 0 if none has completed since rst_core_n.
   * - Read of SATURATED in the cycle in which a packet completes
     - The read returns either the old or the new value whole, never a mixture: the
       register is loaded at one clk_core edge and sampled at one clk_half edge.
   * - Abort or a reset of clk_half or clk_qtr alone between a packet's final quality sum
       and its last beat
     - SATURATED keeps its value; the flushed packet never loads it.
   * - rst_core_n low
     - SATURATED returns to 0.
   * - rst_half_n low alone, or a write to CLEAR
     - SATURATED keeps its value; the register port is closed during the reset as for every
       register.
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value from before the write.
   * - A clear and an event that changes the counter at the clk_half edge at which the
       clear acts
     - The clear wins; the event is not counted.
   * - A write that clears an ERRORS bit and an error that sets it at the clk_half edge at
       which the clear acts
     - The clear wins.
   * - A header and a CONFIG write
     - A header sampled at the west port at or after the edge at which a CONFIG write takes
       effect uses the new value.
   * - rst_half_n low
     - csr_awready, csr_wready and csr_arready are low and no response is given; CONFIG
       returns to its reset value. The counters and ERRORS count in the clk_core domain
       and reset only with rst_core_n.
   * - ABORTS and resets
     - Abort causes that meet in one core cycle count as one abort. Apart from that, every
       MAC request counts as an abort, and a reset of clk_half or clk_qtr alone counts only
       if a packet was in flight.

MAC port
--------

Each clk_qtr cycle in which mac_abort_req is high is one abort request. mac_abort_ack
answers each one by being high in the fourth clk_qtr cycle after the request's cycle, so
the edge that samples the acknowledgement comes 16 core cycles after the edge that
sampled the request. Requests in consecutive cycles get acknowledgements in consecutive
cycles.

A quality report (mac_qual_valid high for one clk_qtr cycle) leaves for every packet that
has entered, except one dropped because its burst started out of phase: within 8 clk_qtr cycles after its last LLR beat, or within 8 clk_qtr cycles
of the abort that flushed it. Reports leave in the order in which the packets entered, at
most one per clk_qtr cycle. The sum cannot overflow: 16,383 symbols of 2,016 LLRs of
magnitude 31 stay below 2^32.

While rst_qtr_n is low, the MAC port drives zeros and takes no requests. A reset of
clk_qtr alone loses every report that has not left when it acts, of completed packets
too.
