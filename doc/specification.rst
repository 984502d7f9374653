Rugao-DEMOD specification
=========================

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem. It takes
cyclic-prefix-stripped samples from the time-domain front end, two complex samples per
clk_core cycle, and delivers 6-bit log-likelihood ratios (LLRs) to the LDPC decoder,
sixteen per beat. It is one flat block, ``rugao_demod``, in ASAP7 at 1.056 GHz, with nine
SRAM macros.

The control follows the data-driven style of the Airblue reference design (*Airblue: A
System for Cross-Layer Wireless Protocol Development*, sections 4.2 and 6.4). Per-packet
settings enter as a header beat ahead of the samples, and an abort flushes the pipeline
the same way, so no unit needs to know another unit's latency. Unlike Airblue, the
pipeline runs a fixed schedule, because the symbol latency must be identical for every
symbol.

The ports, the register map and every outcome that a verification engineer needs are in
the *Rugao-DEMOD interface specification*. The bit-true arithmetic is in the *Rugao-DEMOD
arithmetic* document, which the reference model implements.

Data flow
---------

A packet at the west port is one header beat followed by one contiguous burst of
(1 + N) x 256 beats. The first 256 beats carry the channel impulse response (CIR) that
the front end measured on the channel estimation field, and the rest carry N data
symbols. Beat c of each symbol carries x[c] and x[c+256], the pair that the first
butterfly of a feedforward FFT takes, so the block needs no input reorder memory. The
front end therefore holds half a symbol before it sends beat 0.

The FFT turns the CIR into the channel response H, and the equalizer stores conj(H) and
|H|^2 per carrier pair. Each data symbol is transformed, its 16 pilots are read and
measured, and its 336 data carriers are read two per cycle, derotated, equalized and
demapped. The LLR rate buffer puts every LLR at its codeword position and sends the
codewords at the east port on clk_half.

Equalization does not divide. The equalizer forms z = conj(H) x and the demapper scales
its decision thresholds by |H|^2, so one complex multiplier per carrier is enough.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock
     - Function
   * - Ingress
     - demod_ingress
     - u_ingress
     - clk_core
     - West port, header checks, burst and phase checks, packet contexts, abort
   * - FFT
     - demod_fft
     - u_fft
     - clk_core
     - 512 points, radix-2^3, two-path feedforward, decimation in frequency
   * - Symbol buffer
     - demod_symbuf
     - u_symbuf
     - clk_core
     - Two banks of two band RAMs, pilot reads, data reads in the modulation's order
   * - Pilot tracking
     - demod_pilot
     - u_pilot
     - clk_qtr
     - Common phase and slope from 16 pilots, second-order loop per packet
   * - Equalizer
     - demod_eq
     - u_eq
     - clk_core
     - Two rotators, two conj(H) multipliers, channel store and its fill
   * - Demapper
     - demod_demap
     - u_demap
     - clk_core
     - SQPSK, QPSK with DCM, 16-QAM and 64-QAM max-log LLRs, quality sum
   * - LLR rate buffer
     - demod_llrbuf
     - u_llrbuf
     - clk_core write, clk_half read
     - Codeword placement, east port, TLAST every 672 LLRs
   * - Register file
     - demod_csr
     - u_csr
     - clk_half
     - AXI4-Lite slave, configuration and status
   * - MAC port
     - demod_mac
     - u_mac
     - clk_qtr
     - Abort request and acknowledge, quality reports
   * - Clocks and resets
     - demod_clkrst
     - u_clkrst
     - clk_core
     - Scan clock mux, divider gates, reset synchronizers

Carriers
--------

The FFT has 512 bins. Subcarrier sc (from -256 to 255) is bin sc mod 512. The block uses
336 data carriers and 16 pilots between -177 and 177, with the pilots at +-10, +-30, ...,
+-150 and the three carriers around DC unused. Data carrier index d runs from 0 to 335.
Indices 0 to 167 are the lower-band data carriers in ascending order (-177 to -2 without
pilots), and indices 168 to 335 the upper-band ones (2 to 177 without pilots).

The upper-band RAM of a bank holds bins 0 to 255 at address sc, and the lower-band RAM
holds bins 256 to 511 at address sc + 256, so every read pair takes one carrier from each
RAM.

Bits and carriers
-----------------

A codeword holds 672 LLRs. The number of codewords per symbol follows from the
modulation.

.. list-table:: Modulations
   :header-rows: 1

   * - Modulation
     - Code
     - LLRs per symbol
     - Beats per symbol
     - Codewords per symbol
   * - SQPSK
     - 0
     - 336
     - 21
     - 1/2
   * - QPSK with DCM
     - 1
     - 672
     - 42
     - 1
   * - 16-QAM
     - 2
     - 1344
     - 84
     - 2
   * - 64-QAM
     - 3
     - 2016
     - 126
     - 3

The block groups carriers as the OFDM modulation mapping of IEEE 802.11ad does. SQPSK and
QPSK use the carrier pair (k, k+168). SQPSK sends one QPSK point and its conjugate, and
QPSK spreads two QPSK points over the pair with the dual-carrier modulation matrix
(1/sqrt(5)) [[1, 2], [-2, 1]]. 16-QAM also uses the pair (k, k+168), and 64-QAM uses the
triple (k, k+112, k+224). The order of the bits inside a group is the block's own and is
given in the arithmetic document. The LDPC decoder's deinterleaver must use the same order
(see the integration notes).

Read order
~~~~~~~~~~

Each symbol is read after its last bin has been written. The reader first reads the 8
pilot pairs (lower -150 + 20j with upper 10 + 20j), then waits a fixed gap, then makes
168 data reads, each of one lower-band and one upper-band carrier. For SQPSK, QPSK and
16-QAM, read i takes carriers i and i + 168. For 64-QAM, each band's carriers are read in
the order of the first symbol-stream bit that they carry, so LLRs become complete in
codeword order (design review R2). The CIR is read in the same order without the gap, so
that each channel store word holds the two carriers that are read together.

Codeword positions
~~~~~~~~~~~~~~~~~~

The demapper gives each LLR its codeword position and the rate buffer writes it there
with the regfile's write mask. 16-QAM sends both halves of each codeword in parallel: read
i carries positions 4m to 4m+3 of codeword i div 84 on its lower carrier and positions
336 + 4m to 336 + 4m + 3 on its upper carrier, with m = i mod 84.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mode
   * - clk_core
     - 947 ps (1.056 GHz)
     - port clk_core, south edge
     - func
   * - clk_half
     - 1,894 ps
     - clock gate in u_clkrst, enabled every second cycle
     - func
   * - clk_qtr
     - 3,788 ps
     - clock gate in u_clkrst, enabled every fourth cycle
     - func
   * - scan_clk
     - 10 ns
     - port scan_clk
     - shift

clk_core passes a clock mux, whose select is test_mode, to the clock root. clk_half and
clk_qtr are made by two integrated clock gates at the mux output, enabled by a 2-bit
phase counter, so every rising edge of a divided clock coincides with a rising edge of
clk_core. Every path among the three functional clocks is timed. A path from a slower
clock into clk_core gets one core period, so each crossing is registered directly on both
sides.

The mux and both gates are placed at the clk_core pin, just inside the south edge, and the
tree is built from the mux output. The tree builder takes the two gates as sinks of the
clk_core tree, each with the insertion delay of its own subtree, so one tree balanced from
the root serves all three clocks. The SRAM clock pins are taken off their nets while the
tree is built, because the builder would otherwise give the macros a tree of their own and
clock them well ahead of their flops. Each pin is then hung on the nearest register leaf
of its clock, through a separate buffer placed beside the pin.

In R16 an SLVT BUFx16f beside the mux drives the trunk, which splits into two branches.
The register branch of clk_core has eight levels of buffers and ends in 639 leaf buffers
of up to 24 registers. The gate branch has two levels, and below each gate three more
levels end in 11 leaf buffers for clk_half and 46 for clk_qtr. Eleven SRAM clock pins hang
on clk_core leaves, and the two read clocks of the rate buffer on one clk_half leaf.

.. list-table:: Clock tree at the cts stage, slow corner, before repair (R16)
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion delay from the clk_core pin
     - Skew
   * - clk_core
     - 15,224
     - 289.3 to 323.9 ps
     - 34.6 ps
   * - clk_half
     - 201
     - 272.3 to 292.8 ps
     - 20.5 ps
   * - clk_qtr
     - 1,043
     - 279.8 to 309.7 ps
     - 29.9 ps

Across clk_core and a divided clock the skew is 51.7 ps with clk_half and 44.1 ps with
clk_qtr (R16).

Every functional domain has its own active-low reset port, asynchronous at the pin and
synchronized by two flops of its own clock. No flop has an asynchronous reset, because no
ASAP7 scan flop has one.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Resets
     - Effect on traffic
   * - rst_core_n
     - the whole block
     - While it is low, the phase counter is held at zero and both divider gates are
       enabled, so clk_half and clk_qtr run at the core rate and every divided-domain flop
       takes its synchronous reset. The divided domains leave reset 16 core cycles after
       the core does (design review R4).
   * - rst_half_n
     - register file, LLR rate buffer (both sides)
     - Flushes every packet in flight, as an abort does. A codeword that was partly sent
       is closed once the domain leaves reset. The register file returns to its reset
       values.
   * - rst_qtr_n
     - pilot tracking, MAC port
     - Flushes every packet in flight. Every quality report that has not left is lost with
       the rest of the domain, of completed packets too.

No port accepts a transfer while the logic behind it is in reset. While any domain is in
reset, smp_phase is low and the ingress accepts no header, so a packet can never start
with part of the pipeline in reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - test_mode = 0, scan_en = 0
     - clk_core, clk_half, clk_qtr
   * - shift
     - test_mode = 1, scan_en = 1
     - scan_clk
   * - flow (placement to routing)
     - test_mode = 0, scan_en free
     - clk_core, clk_half, clk_qtr

In shift mode the divider gates' test enables are held by test_mode and every flop is
clocked by scan_clk. Functional clock gates are instantiated in the RTL through one
wrapper around the ASAP7 ICG cell, so synthesis infers none (design review R7).

Sign-off times func and shift. The flow's stages from placement to detailed routing time
a third view, which is func with scan_en left free and without an outside delay. Repair
then buffers the scan enable's net to every flop (16,468 in R16) and fixes hold on the
shift paths, which sign-off times in both modes. scan_en changes only between shift and
capture, while scan_clk runs at 10 ns, so the clock tree, hold and global route stages
also read ``flow/constraints/rugao_demod_flow.sdc``. It gives every path from scan_en four
periods of the capturing clock and moves its hold check back to the launching edge. The
timing ECO, the final stage and the hand-off views use the sign-off modes only.

Packets, abort and errors
-------------------------

The header beat carries the modulation, the number of data symbols N, a tag returned in
the quality report and an LLR scale. Its format is in the interface specification. A
header may come in any cycle after the previous burst. The burst follows after zero or
more idle cycles and must start in a cycle in which smp_phase was high. Every burst is a
multiple of 256 beats, so every symbol of every packet then starts on a clk_qtr edge
(design review R3). The CONFIG register is sampled into the packet's context at its
header, so a register write takes effect at the next packet.

A packet has entered once its header is accepted. A header is dropped, and counted, when
its reserved bits are not zero, when N is zero, or when N is odd with SQPSK, because an
SQPSK symbol holds half a codeword (design review R6). A packet whose burst starts out of
phase is dropped the same way, without a quality report.

An abort flushes every packet that has entered and whose last beat has not left the east
port (design review R5). It is raised by mac_abort_req, by a protocol error in mid-packet
(a gap in a burst, or a header inside a burst, which then starts a new packet), and by a
reset of clk_half or clk_qtr alone. The ingress discards the rest of the current burst,
including a burst that has not started yet, and every unit drops the state of the flushed
packets. The rate buffer is told in the same cycle, so the beats of flushed packets that
are already past the demapper never leave. A partly sent codeword is closed by one beat
with llr_tlast and llr_tuser high. Each flushed packet's quality report leaves with
mac_qual_aborted high and a sum of zero.

Packet contexts
~~~~~~~~~~~~~~~

At most four packets can be in the pipeline at once, because the shortest packet (a CIR
and one data symbol) occupies 513 input cycles and a symbol leaves the block within 880
cycles of its first beat. The ingress therefore keeps four context slots. A slot is
written at its packet's header and freed when the packet's last beat leaves or when the
packet is flushed. Every symbol carries its slot number through the pipeline, and each unit
reads the settings it needs from the slot.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Clocks
   * - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - FFT first commutator, both 128-deep delays in one word
     - clk_core
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - FFT second commutator, both 64-deep delays
     - clk_core
   * - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - Symbol banks 0 and 1, upper-band and lower-band RAM each, 16-bit I and Q per bin
     - clk_core
   * - fakeram_256x128
     - 1
     - 16.72 x 84.0
     - Channel store, one word per read pair (8 pilot pairs and 168 data pairs)
     - clk_core
   * - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - LLR rate buffer, side by side as one 128-bit word (96 bits used), 64 words
     - write clk_core, read clk_half

The commutators of 32 samples and less use flip-flops. The regfiles never read and write
one address in the same cycle. The project's own simulation models flag it if they do, and
they replace the platform's regfile models, whose ports do not match the macros.

Schedule and latency
--------------------

Every symbol of every packet passes the same cycles relative to its t0, the clk_core
edge at which the port register samples beat 0. t0 is also a clk_half and a clk_qtr edge,
because every burst starts in a cycle that smp_phase marks and every symbol is 256 beats
long. The table gives the cycle at which each event is registered, for a data symbol.

.. list-table:: Schedule of a data symbol
   :header-rows: 1

   * - Event
     - Cycle
   * - Beat 0 sampled at the west port
     - t0
   * - First beat at the FFT input (ING_LAT = 1)
     - t0 + 1
   * - First bin pair out of the FFT (FFT_LAT = 282)
     - t0 + 283
   * - Last bin pair written to the bank
     - t0 + 539
   * - Pilot pair reads
     - t0 + 540 to t0 + 547
   * - Data reads
     - t0 + 579 to t0 + 746
   * - First corrected data bin (pilot loop, 41 cycles)
     - t0 + 588
   * - First equalized data pair at the demapper
     - t0 + 595
   * - First 64-QAM LLR beat transferred
     - t0 + 626
   * - Last LLR beat transferred
     - t0 + 876 = t0 + L

The symbol latency L is 876 core cycles, against the bound of 880, for every modulation.
The FFT's 282 cycles are its commutators' 255 cycles of delay and 27 pipeline registers.
The pilot loop takes 41 core cycles from the last pilot read to the first corrected data
bin, which is within 11 clk_qtr cycles against the bound of 12. The data reads start 32
cycles after the last pilot read so that the first data bin meets the loop's new phase
and slope in the rotators. The equalizer takes 16 cycles from a bank read to its output,
9 of them in the rotators, because each complex product is split over three cycles to
meet 947 ps.

The bank that symbol n was written to is read until t0 + 746 and rewritten by symbol n+2
from t0 + 796. The CIR is read without a gap (176 reads from t0 + 540) and its channel
values are written by t0 + 732, 64 cycles before the first data symbol's pilots are read.

Rate buffer
~~~~~~~~~~~

The rate buffer sends beat b of a symbol of B beats at t0 + L - 2(B - 1) + 2b. 16-QAM is
the exception: codeword 0 leaves from t0 + L - 206 and codeword 1 from t0 + L - 82,
because its two codeword halves are written in parallel and word 64 of a symbol shares a
location with word 0 (design review R14). With Delta = L - 595, each word is complete
Delta - 268 cycles before it is read at 64-QAM and Delta - 264 cycles at 16-QAM, and it
is rewritten 320 - Delta and 309 - Delta cycles after its read. L = 876 gives Delta = 281,
so no word is read early or overwritten, with at least 13 cycles of margin at every
modulation. The smallest legal L is therefore 864 (L is even), and the buffer's 64 words are the
binding limit only at 64-QAM and 16-QAM. Assertions in the rate buffer check both
conditions on every word in simulation.

At 64-QAM a read's two carriers land in different buffer words, so the writes arrive at
about 2.3 words per cycle while the two regfiles take two. Two 16-entry write queues
absorb the difference.

Saturated LLR count
~~~~~~~~~~~~~~~~~~~

The block counts, for each packet, the LLRs that sit at +31 or -31, so that you can
tell a packet with strong LLRs from one whose llr_scale was too small. The count is read
in the SATURATED register (interface specification, register port). It covers exactly
the LLRs of the quality sum, and it follows the sum through the pipeline:

.. list-table:: Saturated count of a packet
   :header-rows: 1

   * - Step
     - Cycle, relative to the quality sum
   * - Hits of one read (0 to 12) registered
     - with the read's group sums
   * - Hits accumulated, saturating at 2^24 - 1
     - with the read sum
   * - Count of the packet final
     - with the final quality sum (about 100 cycles before the last beat)
   * - Count held in the rate buffer
     - with the held quality sum
   * - Count taken at the last beat
     - with the packet's report to the ingress
   * - SATURATED loaded, with the packet's tag
     - the cycle in which PACKETS counts the packet

The hit pipeline and the accumulator are cleared by reset and by a flush, as the quality
sum is, and the accumulator again at packet end. A packet flushed at any time before its
last beat never loads SATURATED, because the load is tied to the strobe that counts a
completed packet (design review E1). The new logic sits in three modules of its own beside
the demapper, the rate buffer and the register file; the release's units change only by
their ports, an OR stage before the read data register and the SLVERR decode (design
review E5).

Floorplan
---------

The core is sized from the netlist as it will be after scan replacement, with every flop
counted at the area of its scan flop, so that cells and macros fill 54% of the core. The
outline is 2:1 with the long side west to east. Taps are inserted after the core is sized,
so they are not counted. The width is rounded up to 2.16 um (40 sites) and the height to
1.08 um (four rows), and the die adds 2.16 um on every side for the pins.

In R16 the netlist at FFT_W 12 has 143,142 instances (143,133 cells and the nine macros),
16,468 of them flops. The cells take 17,561 um^2 before scan and 18,761.7 um^2 after, and
the macros 3,792.1 um^2. Their 22,553.8 um^2 at 54% ask for 41,766 um^2, so the core is
289.44 x 144.72 um (41,887.8 um^2) and the die 293.76 x 149.04 um. Cells and macros then
fill 53.8% of the core, and with the 6,292 taps and end caps 54.3% after scan replacement
(R16).

The units lie in data-flow order from west to east, so the FFT's 48-bit output and the
96-bit LLR bus stay short. The plan's x positions, drawn for a 210 um core, are scaled to
the real width and rounded to the site grid, but macro sizes and channels are not scaled.

.. list-table:: Macros (lower-left corner, um from the die origin, R16)
   :header-rows: 1

   * - Macro
     - Instance
     - Place
     - Orientation
   * - fakeregfile_128x64
     - FFT first commutator
     - (29.700, 113.280), north edge
     - MY
   * - fakeregfile_64x64
     - FFT second commutator
     - (64.206, 118.848), north edge
     - R0
   * - fakeram7_256x32, two
     - symbol bank 0, lower and upper band
     - (109.674, 104.880) and (128.034, 104.880), north edge
     - MY and R0
   * - fakeram7_256x32, two
     - symbol bank 1, lower and upper band
     - (109.674, 2.160) and (128.034, 2.160), south edge
     - MY and R0
   * - fakeram_256x128
     - channel store
     - (195.102, 2.160), south edge
     - R0
   * - fakeregfile_64x64, two
     - LLR rate buffer
     - (243.378, 118.848) and (261.738, 118.848), north edge
     - MY and R0

Every macro's pins are on its west edge in R0, so each pair is mirrored to face its
partner. The two RAMs of each symbol bank and the two regfiles of the rate buffer face
one shared 10 um channel per pair, which a soft blockage keeps for hold buffers. The FFT
commutators keep their scaled plan positions and face each other across 26.146 um (R16).
That gap gets no blockage, because the floorplan keeps only channels of up to 15 um.

Macros sit on the north or south core edge so that the rows beside them keep their taps.
A north macro is rounded down to the 48 nm grid of macro placement, so the three 64x64
regfiles end at 146.848 um, 0.032 um below the core's top edge (R16). That strip is far
narrower than a row, so no row is left beside them without a tap.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place (um of the 210 um plan)
   * - smp_*
     - west, M4
     - spread
   * - llr_*
     - east, M4
     - spread
   * - csr_*, mac_*
     - north, M5
     - 110 to 170
   * - clk_core, scan_clk, resets, test_mode, scan_en
     - south, M5
     - 112 to 120, between symbol bank 1 and the channel store
   * - scan_in, scan_out
     - south, M5
     - 100 to 132

The grid has M1 and M2 rails, M5 and M6 straps every 2.7 um, and an M8 and M9 mesh every
10.8 um whose M9 straps are the supply pins. M7 straps at the mesh pitch join M6 to M8,
and they run the full height of the core (R16). The grid is sized for Liberty power plus
3 mW per SRAM (5 mW for the channel store), as sign-off counts it (design review R8).

Scan and threshold voltages
---------------------------

Every flop becomes an ASAP7 scan flop (SDFH, whose output is inverted) and is stitched
into 16 chains from scan_in[i] to scan_out[i]. The chains are stitched by location at
placement and again along the clock leaves once the tree is built, so that neighbours on
a chain share a leaf and their skew does not become a hold miss. At placement fifteen
chains hold 1,030 flops and the last one 1,018 (R16). No chain ends on a synchronizer's
first stage. Synthesis maps to LVT first and RVT second; SLVT cells enter only through
timing repair, and the placement stage fails if they pass 35% of the cells. At placement
they are 0.6% of the cells (R16).

Verification
------------

The reference model comes before the RTL and defines the arithmetic bit for bit. The
top-level testbench is written from this specification, independently of the RTL, and
compares every east-port beat with the model. Its runs are listed in the design review
table with the findings that each covers, and it checks SATURATED after every packet.
Unit benches check the FFT,
the back end, the rate buffer and the control units against the model's functions.

The project's own checks cover what the sign-off command does not measure: insertion
delay and skew, SLVT share and outline, the pilot loop latency in simulation, a scan
shift through every chain of a placed netlist, and a four-state run of the synthesized
netlist in which no control output is unknown after reset. Each has a make target that
shows it failing on a bad input.
