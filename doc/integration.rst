Rugao-DEMOD integration notes
=============================

``rugao_demod`` is one flat ASAP7 block with nine SRAM macros, clocked at 1.056 GHz. You
place it in the modem as a hard macro, with its pins on all four edges and its supply pins
on M9. These notes give what the block expects from the chip around it and what it does
not do itself. The ports and protocols are in the *Rugao-DEMOD
interface specification*, and the design is in the *Rugao-DEMOD specification*.

Hand-off views
--------------

The block is delivered as an abstract and three timing models, which ``make views``
builds from the final database and ``make release-views`` copies into ``views``.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - Content
   * - Abstract
     - ``views/rugao_demod.lef``
     - Outline, pins, obstructions
   * - Timing models
     - ``views/rugao_demod_slow.lib``, ``views/rugao_demod_typical.lib``,
       ``views/rugao_demod_fast.lib``
     - Port arcs at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), functional mode
   * - Netlist, parasitics, constraints, layout
     - ``build/flow/final/views`` and ``build/flow/final``
     - Kept in the build, for flat timing of the chip

The timing models are written in functional mode, one corner a session, without the
block's input drive and port delays. ``make check-model`` times their port paths with
the port budgets below and compares them with flat timing of the final database. On R23
the models' setup slack lay within 44 ps of flat timing at SS (29 ps at FF), and their
hold slack was 4 to 39 ps better than flat at every corner, because a model holds no
on-chip variation inside the block. Keep that much hold margin at the block's ports, or
time the block flat from its netlist and parasitics.

Outline and pins
----------------

The die is 295.92 x 150.12 um (44,424 um^2), and its core sits 2.16 um inside the die edge
on every side. The outline is sized from the netlist at 54% utilization, so it changes
when the netlist does, and sign-off holds it to 45,721 um^2 at most. The ring between the
core and the die edge holds only the pins.

Every interface has its own edge. The west port faces the front end and the east port
faces the LDPC decoder, because the units lie in data-flow order from west to east.

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span (um from the die origin)
   * - smp_*
     - west
     - M4
     - 43
     - anywhere along the edge
   * - llr_*
     - east
     - M4
     - 100
     - anywhere along the edge
   * - csr_*, mac_*
     - north
     - M5
     - 152
     - x from 153.77 to 236.47
   * - clk_core, scan_clk, rst_core_n, rst_half_n, rst_qtr_n, test_mode, scan_en
     - south
     - M5
     - 7
     - x from 156.53 to 167.55
   * - scan_in, scan_out
     - south
     - M5
     - 32
     - x from 139.99 to 184.09

The pins are placed with the design, so their order inside each span follows the logic
behind them and not the bit order. Adjacent pins can be two routing tracks apart, so bring
each wire in on the pin's own layer. The positions of every pin are in the section Pin
tables.

Routing layers and keep-out
---------------------------

The block routes its signals on M2 to M7 and its clock tree on M4 to M7. M8 and M9 carry
only its supply mesh.

.. list-table:: Layers inside the block
   :header-rows: 1

   * - Layer
     - Use
   * - M1
     - Cell pins and supply rails
   * - M2
     - Signals and supply rails
   * - M3
     - Signals
   * - M4
     - Signals, clock, west and east pins, SRAM supply bars
   * - M5, M6
     - Signals, clock, supply straps every 2.7 um, and on M5 the north and south pins
   * - M7
     - Signals, clock, supply straps under the M9 straps
   * - M8
     - Supply mesh
   * - M9
     - Supply mesh and supply pins

The abstract is written with every occupied layer bloated, so it obstructs M1 to M9 over
the whole core. You cannot route over the block on any layer, and you must route around
it. The 2.16 um ring outside the core is free apart from the pins.

The block needs no halo outside its outline for its own sake. Its rows end in its own
endcaps at the core edge, and its taps keep every cell within the kit's tap distance.
Leave room in front of each edge for the wires into the pins, on M4 at the west and east
edges and on M5 at the north and south edges.

Power
-----

The block has one supply pair, VDD and VSS, with no power switch. Its supply pins are the
M9 straps of its own mesh, which run north to south over the full core height. At this
outline there are 27 of each, 1.6 um wide. VSS comes first, centred 4.86 um from the die's
west edge, each VDD strap lies 3.2 um east of a VSS strap, and both repeat every 10.8 um.
Connect your grid to every strap on M9, for example with M9 straps of your own on the same
x positions. The drop figures below assume that every strap is fed.

.. list-table:: Grid inside the block (offsets from the core edge)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - west to east, on the rows
     - 0.018
     -
     - 0.27 (every row edge)
     -
   * - M5
     - north to south
     - 0.12
     - 0.072
     - 2.7
     - 0.3
   * - M6
     - west to east
     - 0.288
     - 0.096
     - 2.7
     - 0.513
   * - M7
     - north to south
     - 0.544
     - 1.6
     - 10.8
     - 2.7
   * - M8
     - west to east
     - 1.6
     - 1.6
     - 10.8
     - 2.7
   * - M9 (pins)
     - north to south
     - 1.6
     - 1.6
     - 10.8
     - 2.7

M7 lies under each M9 strap and joins M6 to the M8 and M9 mesh, because M6 and M8 both run
west to east. Over each SRAM, M5 straps at half the pitch (1.35 um) join the macro's M4
supply bars to the M6 straps.

Static IR drop is bounded at 2.5% of the supply inside the block, from its M9 pins to any
cell. The drop of your grid down to those pins comes on top of that share, so your grid
may use what is left of the chip's budget. Each SRAM is counted at 3 mW on top of its
Liberty power, and the channel store at 5 mW.

.. list-table:: IR-drop share
   :header-rows: 1

   * - Figure
     - Value
   * - Static drop limit inside the block
     - 2.5% of the supply
   * - SRAM allowance on top of the Liberty power
     - 29 mW (eight macros at 3 mW, the channel store at 5 mW)
   * - Power at the workload's activity, with the allowance (R23 sign-off)
     - 130.1 mW
   * - Worst static drop at TT, VDD and VSS (R23 sign-off)
     - 1.01% and 0.74%, both at an SRAM

The drop depends far more on where the switching is than on the total power, so the
figures below give the activity that each assumes. Sign-off's figure, at the workload's
activity from the bench, is the one the limit applies to. The flow's final stage prints
a second figure at the slow corner with OpenSTA's default activity, which is a
pessimistic estimate for floorplanning and not the block's drop in use.

.. list-table:: Static drop and the activity it assumes
   :header-rows: 1

   * - Figure
     - Corner and activity
     - Power
     - VDD, VSS
   * - Sign-off ir (the limit's figure, R23)
     - TT, the workload's activity (bench run test=workload)
     - 130.1 mW
     - 1.01%, 0.74%
   * - Flow, final stage (R23)
     - SS at 0.63 V, OpenSTA's default activity
     - not printed
     - 4.57%, 4.32%
   * - ``scripts/report_ir_activity.tcl`` on R23's final database
     - TT, OpenSTA's default activity
     - 322.5 mW
     - 6.48%, 6.15%
   * - The same
     - TT, every data net at 0.05, 0.4, 1, 2 and 4 transitions per cycle
     - 70.4, 139.2, 257.1, 453.6 and 846.8 mW
     - 0.99%, 1.01%, 1.05%, 1.60% and 3.14% on VDD; 0.79%, 0.81%, 0.83%, 1.32% and
       2.60% on VSS

OpenSTA's default activity toggles every input in 10% of cycles and propagates it through
the logic, where the arithmetic raises it well above any register's rate. On R23's
database, as on R19's, its worst point lies in the pilot loop's multiply-accumulate, which
in use works for a few cycles a symbol. With every data net at one rate, the drop stays
near the SRAMs' share (about 1%, worst at the LLR buffer's memory) up to 1 transition per
cycle, and the block reaches the 2.5% limit on VDD between 2 and 4 transitions per cycle
on every net (about 3.2 and 680 mW by linear interpolation), which glitch-free logic
cannot switch; at 4 the worst point is at the register port's buffers on the north edge.
A hot spot of concentrated activity can reach the limit sooner, as the default activity
shows.

Clocks
------

clk_core enters on the south edge, on M5. The block divides it itself, so no divided
clock crosses its boundary, and every phase strobe is a clk_core output. Just inside the
pin, a clock mux selects clk_core or scan_clk by test_mode, and two integrated clock
gates at the mux output make clk_half and clk_qtr. Those two clocks exist only inside the
block.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mode
   * - clk_core
     - 947 ps (1.056 GHz)
     - pin clk_core, south edge
     - func
   * - clk_half
     - 1,894 ps
     - gate inside the block, every second clk_core pulse
     - func
   * - clk_qtr
     - 3,788 ps
     - gate inside the block, every fourth clk_core pulse
     - func
   * - scan_clk
     - 10 ns (100 MHz)
     - pin scan_clk, south edge
     - shift

Every rising edge of clk_half and clk_qtr is a rising edge of clk_core. If a neighbour runs
on a divided clock of its own, it must be edge-aligned with the block's (its rising edges
on the cycles that the phase strobes mark outside resets) for the port budgets to hold.

The tree is built from the clk_core pin. The mux, both gates and the root buffer sit just
inside the south edge, and one tree balanced from the mux output serves all three
functional clocks, with the gates as sinks of the clk_core tree. The SRAM clock pins hang
on the nearest register leaf of their clock, each through a buffer of its own; the timing
ECO hangs a pin that arrives more than 20 ps after its clock's latest register one level
nearer the root (the two LLR regfiles' read clocks in R18 and in R23, where they came 25.9
and 23.4 ps late at TT). The block
is timed with 30 ps of setup and 8 ps of hold uncertainty on every clock, so your
clock's jitter at the pin must fit within those figures.

.. list-table:: Insertion delay and skew from the clock pin, R23 final database with its extraction (each corner in a session of its own)
   :header-rows: 1

   * - Clock
     - Figure
     - SS
     - FF
     - Limit
   * - clk_core
     - Insertion delay, shortest to longest
     - 236.1 to 286.6 ps
     - 157.1 to 203.3 ps
     - 350 ps
   * - clk_core
     - Mean arrival at the registers
     - 256.5 ps
     - 173.8 ps
     -
   * - clk_core
     - Skew
     - 50.6 ps
     - 46.2 ps
     - 80 ps
   * - clk_half
     - Insertion delay, shortest to longest
     - 230.6 to 258.6 ps
     - 149.2 to 175.3 ps
     - 420 ps
   * - clk_half
     - Mean arrival at the registers
     - 253.5 ps
     - 170.5 ps
     -
   * - clk_half
     - Skew, alone and over both clocks
     - 28.0 ps, 56.0 ps
     - 26.1 ps, 54.2 ps
     - 80 ps
   * - clk_qtr
     - Insertion delay, shortest to longest
     - 203.9 to 256.4 ps
     - 130.6 to 174.2 ps
     - 420 ps
   * - clk_qtr
     - Mean arrival at the registers
     - 234.3 ps
     - 151.5 ps
     -
   * - clk_qtr
     - Skew, alone and over both clocks
     - 52.5 ps, 82.7 ps
     - 43.6 ps, 72.8 ps
     - 80 ps

The limit on skew across two clocks applies to the pairs of registers that exchange
data. Over those pairs the skew at SS is 37.6 ps between clk_core and clk_half and 65.1
ps between clk_core and clk_qtr (``make check-clock-tree``, with the pin's driver). Over
every register of both clocks, as in the table, clk_qtr's earliest register and
clk_core's latest stand 82.7 ps apart. That register is u_pilot/partial[30], alone 18.3
ps ahead of every other clk_qtr register: the tree builder hung it from
clknet_2_3_0_clk_qtr, a net one level below the clk_qtr root that otherwise drives 12
tree buffers, and the timing ECO's TT round later split that net, leaving the register
on the copy clkbuf_2_3_0_clk_qtr_split. It starts the worst exchanging pair, to
u_csr_saturated/saturated[23] (65.1 ps). clk_core's latest registers are in the FFT's
stage-6 rotator.

The figures are taken from the pin itself, without the BUFx4 driver that the block's
SDC assumes there, which adds about 19 ps. The views stage writes them for each corner (``clock_tree_slow.rpt``,
``clock_tree_typical.rpt`` and ``clock_tree_fast.rpt`` in the final folder), and ``make
reports`` writes them with the driver under ``build/reports``. The tree stage's estimate on
placement parasitics, with the driver, was about 35 ps higher at SS in R16 and R17.

Balance your tree so that the clock reaches the neighbours' port registers together with
the mean arrival at the block's registers. In practice, give the block's clk_core pin the
mean clk_core arrival of the table as its insertion delay when you build your tree.

The clock mux is plain logic, not a glitch-free switch. Change test_mode only while
clk_core and scan_clk are both stopped low, or the root can see a runt pulse.

Port budgets
------------

Every input is sampled first by a flip-flop next to its pin, and every output is driven
straight from one, so no port path passes a macro (see the *Rugao-DEMOD interface
specification*, section Ports). Each budget is an outside delay, counted from the mean
clock arrival at the block's port registers. An input budget is the time your launch and
wire may take, and an output budget is the time your wire and capture need before the next
edge. The block keeps the rest of the period, less its 30 ps of setup uncertainty.

.. list-table:: Functional mode (test_mode and scan_en held at 0)
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Share of the period
     - Left inside (ps)
   * - smp_tvalid, smp_tuser, smp_tdata
     - in
     - clk_core
     - 380
     - 0
     - 40%
     - 567
   * - smp_phase, llr_phase, csr_phase, mac_phase
     - out
     - clk_core
     - 380
     - 0
     - 40%
     - 567
   * - llr_tvalid, llr_tdata, llr_tlast, llr_tuser
     - out
     - clk_half
     - 950
     - 0
     - 50%
     - 944
   * - csr_* inputs
     - in
     - clk_half
     - 1,040
     - 0
     - 55%
     - 854
   * - csr_* outputs
     - out
     - clk_half
     - 1,040
     - 0
     - 55%
     - 854
   * - mac_abort_req
     - in
     - clk_qtr
     - 1,700
     - 0
     - 45%
     - 2,088
   * - mac_* outputs
     - out
     - clk_qtr
     - 1,700
     - 0
     - 45%
     - 2,088
   * - scan_in (idle)
     - in
     - clk_core
     - 470
     - 0
     - 50%
     - 477
   * - scan_out (idle)
     - out
     - clk_core
     - 470
     - 0
     - 50%
     - 477

.. list-table:: Shift mode (test_mode and scan_en held at 1)
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Share of the period
   * - scan_in, smp_*, csr_* and mac_* inputs
     - in
     - scan_clk
     - 4,000
     - 0
     - 40%
   * - scan_out, phase strobes, llr_*, csr_* and mac_* outputs
     - out
     - scan_clk
     - 4,000
     - 0
     - 40%

In shift mode the tester drives and strobes every port at 40% of the scan period. In
functional mode scan_in still reaches the first flop of its chain and scan_out still
follows the last, so both get half a core period outside the block instead of being left
untimed.

The minimum of 0 ps means that the block's hold checks assume your registers are clocked
together with its own. Any skew between them must be covered on your side. The reset pins
have no budget of their own. The block bounds the wire from each reset pin to the first
stage of its synchronizer at 947 ps in both modes, with no hold check, so you may drive
the resets from any clock. test_mode and scan_en are held constant in each mode and are
not timed.

Every input is timed driven by a BUFx4_ASAP7_75t_R, and every output loaded with
10 fF, about 50 um of wire and one buffer input. Drive the inputs at least that strongly
and keep the outputs' loads within 10 fF, or time the ports flat. csr_bresp[0] and
csr_rresp[0] are constant 0, and the register inputs that the block never reads (see the
*Rugao-DEMOD interface specification*, section Register port) have no load, so no timing
arc.

When you time the chip with the models, two things need care. Every arc of a model is
referenced to clk_core, because the divided clocks are removed before the model is
written. Create clk_half and clk_qtr as generated clocks on the block's clk_core pin
(edges 1, 2, 5 and 1, 2, 9 of clk_core, added to clk_core), so that each port path
launches and captures on the clock of its registers. The models also do not hold the mean
clock arrival that the budgets count from. When you constrain against the block's pins,
add the mean arrival of the port's clock (see the section Clocks) to both limits of an
input's outside delay, and subtract it from both limits of an output's. The reset bound
becomes 947 ps less the mean arrival of the synchronizer's clock. A model holds no on-chip
variation inside the block and no reconvergence credit, so its port slack can differ from
flat timing of the chip. The block's own check accepts up to 50 ps of difference.

Resets
------

Every functional domain has its own active-low reset pin, asynchronous at the pin and
synchronized by two flops of its own clock. No flop has an asynchronous reset, so each
reset takes effect only on edges of its clock. Keep clk_core running while any reset is
low. Drive every reset from a glitch-free source, because a glitch that a synchronizer
samples resets its domain.

At power-up, hold all three resets low with clk_core running, test_mode low and scan_en
low. Release rst_core_n first, or together with the domain resets. While rst_core_n is
low, both divider gates stay enabled, so clk_half and clk_qtr run at the core rate and
their domains take their resets too. Send no header before smp_phase has risen, because
smp_phase is low while any domain is in reset, and a header in that time is ignored.
Write CONFIG before the first header, since each header samples it.

.. list-table:: Reset timing
   :header-rows: 1

   * - Reset
     - Synchronizer clock
     - Domain leaves reset
     - Shortest pulse verified
   * - rst_core_n
     - clk_core
     - 2 or 3 clk_core edges after the pin rises. The clk_half and clk_qtr domains
       follow 16 clk_core cycles later, on a clk_qtr edge.
     - 20 clk_core cycles
   * - rst_half_n
     - clk_half
     - 3 or 4 clk_half edges after the pin rises
     - 24 clk_core cycles
   * - rst_qtr_n
     - clk_qtr
     - 3 or 4 clk_qtr edges after the pin rises
     - 30 clk_core cycles

Whether the first edge after the rise counts depends on where the rise falls in the
cycle. Hold each reset low for at least the verified pulse. Assert rst_half_n or
rst_qtr_n alone only to recover a stuck domain, since each one flushes the packets in
flight.

Front end
---------

The front end must send each symbol in the feedforward order of the interface
specification, x[c] with x[c+256] in beat c, so it holds half a symbol before it sends
beat 0. It must start every burst in a cycle in which smp_phase was high. smp_phase repeats every
four core cycles, so a registered front end starts a burst four cycles after a cycle in
which it saw smp_phase high.

The CIR is the first symbol of every burst. The block takes it as the channel's response
scaled by 2^-cir_shift, so that a channel of useful amplitude fits 10 bits. Set cir_shift
in CONFIG to the scaling that the front end's channel estimator applies. The pilot values
that the block expects are the fixed pilot sequence multiplied by a per-symbol polarity,
both given in the *Rugao-DEMOD arithmetic*, section Pilot tracking. Confirm them against
the transmitter of the modem.

LDPC decoder
------------

The east port has no backpressure, so the decoder must take one beat per clk_half cycle.
LLRs are in codeword order, positive for a likely 1. The bit order inside a 16-QAM carrier
pair and a 64-QAM carrier triple is the block's own (see the *Rugao-DEMOD arithmetic*,
section Bit positions), and the decoder's deinterleaver must use the same order. A
codeword that ends with llr_tuser high was cut by an abort and must be discarded.

MAC
---

mac_abort_req is sampled on clk_qtr. The MAC gets one acknowledgement for each request and
one quality report for every packet that entered, except one dropped because its burst
started out of phase, in the order of the packets, including each packet that an abort
flushed. A reset of clk_qtr alone loses every report that has not left when it acts,
of completed packets too.

Scan
----

Every flop is an ASAP7 scan flop, stitched into 16 chains from scan_in[i] to scan_out[i].
Set test_mode high to select scan_clk at the clock root and hold both divider gates open,
so that every flop is clocked by scan_clk. Then scan_en high shifts the chains, at up to
100 MHz. Sign-off times two modes only, functional and shift. Capture, with test_mode high
and scan_en low, is not timed on its own.

The chains are stitched by placement and again along the clock tree's leaves, so their
lengths and order are in the implementation's reports, not in the RTL. The chains are
equal to within one flop, and the last one takes the rest. The scan flop has only an
inverted output, so each flop inverts the bit that it passes on, and a chain's polarity
follows from its length. Take it from the final netlist when you write patterns. No
chain ends on a synchronizer's first stage.

Each of the 16 chains holds 1,038 flops, 16,608 in all (R23).

scan_en drives every flop through a buffer tree of its own. Because it is held constant
in both signed-off modes, its delay is not part of sign-off. Change it only while scan_clk
is stopped, or allow the tree's delay before the next scan_clk edge.

Estimated figures
-----------------

The SRAM and regfile views exist at the typical corner only. The SS and FF analyses read
the typical view and derate it by 10% instead of the 5% of the cells. The following
figures are therefore estimates:

- setup and hold slack of every path into or out of the nine macros at SS and FF,
  including the hold of about 50 ps that the macros' pins need,
- the static IR drop and the power counted for it, because each SRAM's power is an
  allowance on top of its Liberty figure.

The port budgets and the timing models' port arcs do not depend on the macro views,
because no port path passes a macro. See the *Implementation flow*, section Caveats.

Pin tables
----------

The tables below are generated by ``python3 scripts/lef_pins.py views/rugao_demod.lef``
from the abstract of R23's final database, which is committed with the timing models. The pins are placed in the placement
stage and do not move after it. Positions are pin centres in um from the die origin, x
along the north and south edges and y along the west and east edges. A bus whose bits
are evenly spaced in bit order takes one row, with the first named bit at the first
position. The power pins are the straps of the section Power.

.. Generated by scripts/lef_pins.py from views/rugao_demod.lef

.. table:: Outline

   ===========  ==========  ===========  ==========
   Macro        Width (um)  Height (um)  Area (um2)
   ===========  ==========  ===========  ==========
   rugao_demod  295.920     150.120      44423.5
   ===========  ==========  ===========  ==========

.. table:: North side, x of each pin centre

   =================  =========  =====  ==================  ==========
   Pin                Direction  Layer  Position (um)       Pitch (um)
   =================  =========  =====  ==================  ==========
   csr_bready         input      M5     154.956
   csr_araddr[2]      input      M5     155.052
   csr_bvalid         output     M5     155.148
   csr_bresp[1:0]     output     M5     155.244 to 166.956  11.712
   csr_araddr[5]      input      M5     155.340
   csr_araddr[6]      input      M5     155.436
   csr_araddr[7]      input      M5     155.532
   csr_awaddr[5]      input      M5     155.628
   csr_rvalid         output     M5     155.724
   csr_araddr[9]      input      M5     155.820
   csr_awaddr[9]      input      M5     155.916
   csr_araddr[8]      input      M5     156.012
   csr_awaddr[8]      input      M5     156.108
   csr_araddr[4]      input      M5     156.204
   csr_awaddr[10]     input      M5     156.300
   csr_arvalid        input      M5     156.396
   csr_awvalid        input      M5     156.492
   csr_awaddr[11]     input      M5     156.588
   csr_araddr[11]     input      M5     156.684
   csr_awready        output     M5     156.780
   csr_arready        output     M5     156.876
   csr_rready         input      M5     156.972
   csr_wdata[0]       input      M5     157.068
   csr_awaddr[2]      input      M5     157.164
   csr_araddr[10]     input      M5     157.260
   csr_awaddr[7]      input      M5     157.356
   csr_awaddr[6]      input      M5     157.452
   csr_rresp[1:0]     output     M5     157.548 to 166.668  9.120
   csr_rdata[16]      output     M5     157.644
   csr_rdata[29]      output     M5     157.740
   csr_awaddr[3]      input      M5     157.836
   csr_awaddr[4]      input      M5     157.932
   csr_wdata[1]       input      M5     158.028
   csr_wdata[16]      input      M5     158.124
   csr_rdata[30]      output     M5     158.220
   csr_rdata[24]      output     M5     158.316
   csr_wdata[2]       input      M5     158.412
   csr_wdata[10]      input      M5     158.508
   csr_araddr[3]      input      M5     158.604
   csr_phase          output     M5     158.700
   csr_rdata[28]      output     M5     158.796
   csr_rdata[0]       output     M5     158.892
   csr_rdata[17]      output     M5     158.988
   csr_rdata[15]      output     M5     159.084
   csr_rdata[31]      output     M5     159.180
   csr_rdata[23]      output     M5     159.276
   csr_rdata[25]      output     M5     159.372
   csr_rdata[22]      output     M5     159.468
   csr_rdata[1]       output     M5     159.564
   csr_rdata[5]       output     M5     159.660
   csr_rdata[19]      output     M5     159.756
   csr_rdata[12]      output     M5     159.852
   csr_rdata[27]      output     M5     159.948
   csr_rdata[26]      output     M5     160.044
   csr_rdata[10]      output     M5     160.140
   csr_rdata[2]       output     M5     160.236
   csr_rdata[21]      output     M5     160.332
   csr_rdata[9]       output     M5     160.428
   csr_rdata[13]      output     M5     160.524
   csr_rdata[4]       output     M5     160.620
   csr_rdata[18]      output     M5     160.716
   csr_rdata[14]      output     M5     160.812
   csr_rdata[20]      output     M5     160.908
   csr_rdata[7]       output     M5     161.004
   csr_rdata[8]       output     M5     161.100
   csr_rdata[3]       output     M5     161.196
   csr_rdata[6]       output     M5     161.292
   csr_rdata[11]      output     M5     161.388
   csr_wdata[4]       input      M5     161.484
   csr_wdata[5]       input      M5     161.580
   csr_wdata[6]       input      M5     161.676
   csr_wdata[8]       input      M5     161.772
   csr_wdata[9]       input      M5     161.868
   csr_wready         output     M5     161.964
   csr_wstrb[0]       input      M5     162.060
   csr_wstrb[1]       input      M5     162.156
   csr_wstrb[2]       input      M5     162.252
   csr_wvalid         input      M5     162.348
   mac_abort_ack      output     M5     162.444
   mac_abort_req      input      M5     162.540
   mac_phase          output     M5     162.636
   mac_qual_aborted   output     M5     162.732
   mac_qual_sum[0]    output     M5     162.828
   mac_qual_sum[10]   output     M5     162.924
   mac_qual_sum[11]   output     M5     163.020
   mac_qual_sum[12]   output     M5     163.116
   mac_qual_sum[13]   output     M5     163.212
   mac_qual_sum[14]   output     M5     163.308
   mac_qual_sum[15]   output     M5     163.404
   mac_qual_sum[16]   output     M5     163.500
   mac_qual_sum[17]   output     M5     163.596
   mac_qual_sum[18]   output     M5     163.692
   mac_qual_sum[19]   output     M5     163.788
   mac_qual_sum[1]    output     M5     163.884
   mac_qual_sum[20]   output     M5     163.980
   mac_qual_sum[21]   output     M5     164.076
   mac_qual_sum[22]   output     M5     164.172
   mac_qual_sum[23]   output     M5     164.268
   mac_qual_sum[24]   output     M5     164.364
   mac_qual_sum[25]   output     M5     164.460
   mac_qual_sum[26]   output     M5     164.556
   mac_qual_sum[27]   output     M5     164.652
   mac_qual_sum[28]   output     M5     164.748
   mac_qual_sum[29]   output     M5     164.844
   mac_qual_sum[2]    output     M5     164.940
   mac_qual_sum[30]   output     M5     165.036
   mac_qual_sum[31]   output     M5     165.132
   mac_qual_sum[3]    output     M5     165.228
   mac_qual_sum[4]    output     M5     165.324
   mac_qual_sum[5]    output     M5     165.420
   mac_qual_sum[6]    output     M5     165.516
   mac_qual_sum[7]    output     M5     165.612
   mac_qual_sum[8]    output     M5     165.708
   mac_qual_sum[9]    output     M5     165.804
   mac_qual_tag[0:7]  output     M5     165.900 to 166.572  0.096
   csr_wdata[3]       input      M5     166.764
   mac_qual_valid     output     M5     166.860
   csr_wstrb[3]       input      M5     235.788
   csr_wdata[7]       input      M5     235.884
   csr_wdata[31]      input      M5     235.980
   csr_wdata[30]      input      M5     236.076
   csr_wdata[29]      input      M5     236.172
   csr_wdata[28]      input      M5     236.268
   csr_wdata[27]      input      M5     236.364
   csr_wdata[26]      input      M5     236.460
   csr_wdata[25]      input      M5     236.556
   csr_wdata[24]      input      M5     236.652
   csr_wdata[23]      input      M5     236.748
   csr_wdata[22]      input      M5     236.844
   csr_wdata[21]      input      M5     236.940
   csr_wdata[20]      input      M5     237.036
   csr_wdata[19]      input      M5     237.132
   csr_wdata[18]      input      M5     237.228
   csr_wdata[17]      input      M5     237.324
   csr_wdata[15]      input      M5     237.420
   csr_wdata[14]      input      M5     237.516
   csr_wdata[13]      input      M5     237.612
   csr_wdata[12]      input      M5     237.708
   csr_wdata[11]      input      M5     237.804
   csr_awaddr[1]      input      M5     237.900
   csr_awaddr[0]      input      M5     237.996
   csr_araddr[1]      input      M5     238.092
   csr_araddr[0]      input      M5     238.188
   =================  =========  =====  ==================  ==========

.. table:: South side, x of each pin centre

   ============  =========  =====  =============  ==========
   Pin           Direction  Layer  Position (um)  Pitch (um)
   ============  =========  =====  =============  ==========
   scan_out[6]   output     M5     141.036
   scan_out[15]  output     M5     141.132
   scan_out[8]   output     M5     141.228
   scan_out[1]   output     M5     141.324
   scan_out[13]  output     M5     141.420
   scan_out[4]   output     M5     141.516
   scan_out[7]   output     M5     141.612
   scan_out[3]   output     M5     141.708
   scan_out[11]  output     M5     141.804
   scan_out[10]  output     M5     141.900
   scan_out[12]  output     M5     141.996
   scan_out[5]   output     M5     142.092
   scan_out[9]   output     M5     142.188
   scan_out[14]  output     M5     142.284
   scan_out[2]   output     M5     142.380
   scan_out[0]   output     M5     142.476
   scan_in[0]    input      M5     142.572
   scan_in[10]   input      M5     142.668
   scan_in[11]   input      M5     142.764
   scan_in[12]   input      M5     142.860
   scan_in[13]   input      M5     142.956
   scan_in[14]   input      M5     143.052
   scan_in[15]   input      M5     143.148
   scan_in[1]    input      M5     143.244
   scan_in[2]    input      M5     143.340
   scan_in[3]    input      M5     143.436
   scan_in[4]    input      M5     143.532
   scan_in[5]    input      M5     143.628
   scan_in[6]    input      M5     143.724
   scan_in[7]    input      M5     143.820
   scan_in[8]    input      M5     143.916
   scan_in[9]    input      M5     144.012
   rst_qtr_n     input      M5     157.740
   rst_half_n    input      M5     157.836
   rst_core_n    input      M5     157.932
   scan_en       input      M5     158.028
   clk_core      input      M5     164.652
   scan_clk      input      M5     164.748
   test_mode     input      M5     164.844
   ============  =========  =====  =============  ==========

.. table:: East side, y of each pin centre

   =============  =========  =====  =============  ==========
   Pin            Direction  Layer  Position (um)  Pitch (um)
   =============  =========  =====  =============  ==========
   llr_phase      output     M4     99.084
   llr_tlast      output     M4     102.156
   llr_tuser      output     M4     102.252
   llr_tvalid     output     M4     102.444
   llr_tdata[11]  output     M4     112.524
   llr_tdata[37]  output     M4     112.620
   llr_tdata[21]  output     M4     112.716
   llr_tdata[55]  output     M4     112.812
   llr_tdata[28]  output     M4     112.908
   llr_tdata[43]  output     M4     113.004
   llr_tdata[38]  output     M4     113.100
   llr_tdata[23]  output     M4     113.196
   llr_tdata[22]  output     M4     113.292
   llr_tdata[24]  output     M4     113.388
   llr_tdata[26]  output     M4     113.484
   llr_tdata[41]  output     M4     113.580
   llr_tdata[25]  output     M4     113.676
   llr_tdata[27]  output     M4     113.772
   llr_tdata[52]  output     M4     113.868
   llr_tdata[29]  output     M4     113.964
   llr_tdata[58]  output     M4     114.060
   llr_tdata[32]  output     M4     114.156
   llr_tdata[40]  output     M4     114.252
   llr_tdata[88]  output     M4     114.348
   llr_tdata[86]  output     M4     114.444
   llr_tdata[91]  output     M4     114.540
   llr_tdata[36]  output     M4     114.636
   llr_tdata[89]  output     M4     114.732
   llr_tdata[67]  output     M4     114.828
   llr_tdata[59]  output     M4     114.924
   llr_tdata[31]  output     M4     115.020
   llr_tdata[39]  output     M4     115.116
   llr_tdata[30]  output     M4     115.212
   llr_tdata[94]  output     M4     115.308
   llr_tdata[53]  output     M4     115.404
   llr_tdata[9]   output     M4     115.500
   llr_tdata[63]  output     M4     115.596
   llr_tdata[75]  output     M4     115.692
   llr_tdata[33]  output     M4     115.788
   llr_tdata[83]  output     M4     115.884
   llr_tdata[62]  output     M4     115.980
   llr_tdata[15]  output     M4     116.076
   llr_tdata[61]  output     M4     116.172
   llr_tdata[20]  output     M4     116.268
   llr_tdata[78]  output     M4     116.364
   llr_tdata[42]  output     M4     116.460
   llr_tdata[18]  output     M4     116.556
   llr_tdata[56]  output     M4     116.652
   llr_tdata[49]  output     M4     116.748
   llr_tdata[95]  output     M4     116.844
   llr_tdata[54]  output     M4     116.940
   llr_tdata[35]  output     M4     117.036
   llr_tdata[44]  output     M4     117.132
   llr_tdata[68]  output     M4     117.228
   llr_tdata[65]  output     M4     117.324
   llr_tdata[64]  output     M4     117.420
   llr_tdata[12]  output     M4     117.516
   llr_tdata[48]  output     M4     117.612
   llr_tdata[46]  output     M4     117.708
   llr_tdata[34]  output     M4     117.804
   llr_tdata[90]  output     M4     117.900
   llr_tdata[3]   output     M4     117.996
   llr_tdata[6]   output     M4     118.092
   llr_tdata[93]  output     M4     118.188
   llr_tdata[14]  output     M4     118.284
   llr_tdata[51]  output     M4     118.380
   llr_tdata[74]  output     M4     118.476
   llr_tdata[82]  output     M4     118.572
   llr_tdata[17]  output     M4     118.668
   llr_tdata[50]  output     M4     118.764
   llr_tdata[47]  output     M4     118.860
   llr_tdata[70]  output     M4     118.956
   llr_tdata[77]  output     M4     119.052
   llr_tdata[85]  output     M4     119.148
   llr_tdata[76]  output     M4     119.244
   llr_tdata[73]  output     M4     119.340
   llr_tdata[80]  output     M4     119.436
   llr_tdata[5]   output     M4     119.532
   llr_tdata[2]   output     M4     119.628
   llr_tdata[81]  output     M4     119.724
   llr_tdata[16]  output     M4     119.820
   llr_tdata[7]   output     M4     119.916
   llr_tdata[79]  output     M4     120.012
   llr_tdata[72]  output     M4     120.108
   llr_tdata[13]  output     M4     120.204
   llr_tdata[1]   output     M4     120.300
   llr_tdata[87]  output     M4     120.396
   llr_tdata[8]   output     M4     120.492
   llr_tdata[19]  output     M4     120.588
   llr_tdata[92]  output     M4     120.684
   llr_tdata[84]  output     M4     120.780
   llr_tdata[66]  output     M4     120.876
   llr_tdata[71]  output     M4     120.972
   llr_tdata[69]  output     M4     121.068
   llr_tdata[45]  output     M4     121.164
   llr_tdata[60]  output     M4     121.260
   llr_tdata[57]  output     M4     121.356
   llr_tdata[4]   output     M4     121.452
   llr_tdata[10]  output     M4     121.548
   llr_tdata[0]   output     M4     121.644
   =============  =========  =====  =============  ==========

.. table:: West side, y of each pin centre

   =============  =========  =====  =============  ==========
   Pin            Direction  Layer  Position (um)  Pitch (um)
   =============  =========  =====  =============  ==========
   smp_tdata[24]  input      M4     102.444
   smp_tdata[26]  input      M4     103.788
   smp_tdata[25]  input      M4     105.036
   smp_tdata[9]   input      M4     105.132
   smp_tdata[12]  input      M4     105.228
   smp_tdata[6]   input      M4     105.324
   smp_tdata[14]  input      M4     105.900
   smp_tdata[11]  input      M4     108.204
   smp_tdata[0]   input      M4     108.492
   smp_tdata[7]   input      M4     108.588
   smp_tdata[10]  input      M4     108.684
   smp_tdata[27]  input      M4     108.780
   smp_tdata[8]   input      M4     108.972
   smp_tdata[5]   input      M4     109.356
   smp_tdata[1]   input      M4     109.836
   smp_tdata[23]  input      M4     110.028
   smp_tdata[15]  input      M4     110.892
   smp_tdata[13]  input      M4     111.468
   smp_tdata[4]   input      M4     112.620
   smp_tdata[3]   input      M4     113.388
   smp_tdata[2]   input      M4     113.676
   smp_tdata[28]  input      M4     113.772
   smp_tdata[29]  input      M4     115.212
   smp_tdata[30]  input      M4     115.788
   smp_tdata[31]  input      M4     115.884
   smp_phase      output     M4     117.228
   smp_tdata[22]  input      M4     117.708
   smp_tdata[21]  input      M4     118.188
   smp_tuser      input      M4     118.380
   smp_tvalid     input      M4     118.764
   smp_tdata[16]  input      M4     118.860
   smp_tdata[17]  input      M4     119.436
   smp_tdata[20]  input      M4     120.204
   smp_tdata[19]  input      M4     120.684
   smp_tdata[32]  input      M4     120.876
   smp_tdata[18]  input      M4     121.260
   smp_tdata[34]  input      M4     123.276
   smp_tdata[33]  input      M4     123.756
   smp_tdata[35]  input      M4     124.140
   smp_tdata[36]  input      M4     124.236
   smp_tdata[39]  input      M4     124.428
   smp_tdata[38]  input      M4     124.716
   smp_tdata[37]  input      M4     125.388
   =============  =========  =====  =============  ==========

.. table:: Power pins

   ===  ======  =====  ======  ===========  ==========  ==========  ====================================
   Pin  Use     Layer  Shapes  Direction    Width (um)  Pitch (um)  Extent (um)
   ===  ======  =====  ======  ===========  ==========  ==========  ====================================
   VDD  power   M9     27      north-south  1.600       10.800      (7.260, 2.151) to (289.660, 147.969)
   VSS  ground  M9     27      north-south  1.600       10.800      (4.060, 2.151) to (286.460, 147.969)
   ===  ======  =====  ======  ===========  ==========  ==========  ====================================

.. table:: Obstructions

   =====  ======
   Layer  Shapes
   =====  ======
   LVTN   1
   LVTP   1
   M1     1
   M2     1
   M3     1
   M4     1
   M5     1
   M6     1
   M7     1
   M8     1
   M9     1
   RVTN   1
   RVTP   1
   SLVTN  1
   SLVTP  1
   =====  ======
