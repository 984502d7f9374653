R15: second slew repair at global route; first SIGNOFF PASS
===========================================================

R14 left electrical open (44 pins over the 320 ps slew limit at SS, driver-limited
behind a BUFx2 from the fanout repair) and rtl failed (registers whose width synthesis
changed, since listed under ``[[retimed]]``). R15 changes two stage scripts and builds
again from the hold stage on R14's tree database; synthesis, floorplan, scan, placement
and tree are R14's (148,660 cells after synthesis). Commit 8c93d44 holds the flow as
run; 12 threads in every stage.

Changes
-------

- Global route stage: ``repair_design -slew_margin 35`` runs twice. The first pass
  inserts fanout buffers (at most 32 loads a net) and does not size them again; the
  second sees them as drivers. In R15 the first pass found 129 slew and 51 fanout
  violations (331 buffers in 121 nets, as in R14) and the second found 67 more slew
  violations, resized 61 cells and inserted 64 buffers in 32 nets. Both run before the
  setup and hold repairs.
- Hold stage: a port with no load is not buffered. 291 ports buffered, 20 unread inputs
  (csr_wdata[17] and up, the low address bits, csr_wstrb[3]) left alone (R14: 311).

Build
-----

Hold (498 s): 6,669 + 13,293 hold buffers, as in R14; every pair of clocks at 14.9 ps
or more at FF on placement parasitics. Global route (1,642 s): 0 congested gcells,
958.2 mm of guides; setup at SS after the repairs -1.5 ps on 8 endpoints, hold at SS
24.1 ps or more. Detailed route (4,733 s, 25.1 GB): 48,784 violations after the first
pass, 0 after the ninth, 0 router markers, 0 antenna violations, 705.1 mm of wire,
1,629,743 vias. Final (894 s) and views (two sessions, one a corner). The final
stage's own report at SS lists no slew, capacitance or fanout violator (R14: 44 slew).
Design area 25,545 um2 with the macros, 58% after routing.

Final stage at SS on extracted parasitics::

  final: clk_core  slow  registers  16005  insertion  262.5 to  309.5 ps, mean  281.6  skew  47.0 ps
  final: clk_half  slow  registers    210  insertion  256.5 to  287.4 ps, mean  275.1  skew  31.0 ps
  final: clk_qtr   slow  registers   1043  insertion  270.5 to  310.4 ps, mean  289.4  skew  39.9 ps

Sign-off
--------

``signoff run signoff/rugao_demod.toml -j 7 --record`` on ``build/flow/final`` (started
on the R15 build before commit 8c93d44 was made; that commit holds exactly the flow and
pending list it read), 2 h 11 min beside ``make checks``: **SIGNOFF PASS**, 29 checks
passed; frozen, antenna, rebuilt, levels and record not applicable. The pending list was
empty. Excerpt of the verdict::

  PASS  rtl          7 of 7 items passed, 2341 s
  PASS  electrical   13 of 13 items passed, 3473 s
  PASS  slack        36 of 36 items passed, 3486 s
  PASS  clocks       16 of 16 items passed, 5805 s
  PASS  ir           2 of 2 items passed, 6994 s
  PASS  routing      5 of 5 items passed, 7771 s
  SIGNOFF PASS rugao_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R15
   * - slack
     - met; setup func clk_core +10.3 ps at SS; hold +2.0 ps at FF
     - met in both modes at SS, TT and FF: setup func clk_core +10.8 ps at SS
       (u_fft stage 3 butterfly to the stage 3 rotator), clk_half group +225.8, clk_qtr
       group +267.3; hold worst +2.8 ps at FF (func and shift), +14.2 at SS, +11.8
       (func) and +9.3 (shift) at TT
   * - electrical
     - 44 pins over 320 ps at SS in each mode, worst 347.1 ps
     - 0 pins over in each mode and corner; worst slew 238.0 ps at SS, 164.6 at TT,
       158.3 at FF; worst load 13.49 fF against 23.04 fF; every port that switches
       buffered
   * - rtl
     - failed: 129 register next states through 40 RTL / 426 netlist registers
       without a partner
     - passed with the ``[[retimed]]`` entry: 187 of 187 outputs, 16,256 of 16,686
       registers and 889 of 889 macro inputs proved; the other 430 of 51,040 compare
       points rest on 64 random runs of 20,000 cycles, 0 differences. Not a full proof
   * - clocks
     - passed; clock-pin slew at TT 56.1 ps in the flow's scratch reading
     - passed, 16 of 16: clock-pin slew at TT 48.7 ps worst, 0 of 17,258 pins over
       60 ps; port-register skew 24.3 ps (clk_core, at most 47.35)
   * - IR drop at TT
     - 0.84% VDD, 0.73% VSS
     - 0.84% VDD, 0.73% VSS (5.9 and 5.1 mV at the rate buffer's upper memory)
   * - DRC, LVS
     - 0 judged markers in 100 of 496 windows; traced clean
     - 0 judged markers in 100 of 496 windows (95,246 in the 17 rule classes that
       stock blocks break too, not judged); traced clean, 0 opens of 172,050 nets,
       0 shorts
   * - mutants, coverage
     - 27 of 30, 18 of 20; 99.4% / 98.7%
     - same: 27 of 30, 18 of 20 control (survivors 10, 17, 25; 90, 95); 99.4% lines,
       98.7% branches

Worst path of each clock pair
-----------------------------

``make timing-pairs`` (``scripts/report_pairs.tcl``): func mode as sign-off reads it
(scan_en held at 0), on the final database and the views' SPEF, one corner a session.
Setup at SS, hold at FF, slack in ps; a port path counts under the clock of its
external delay::

  setup clk_core to clk_core   +10.8  u_fft/g_stage[3].u_stage/u_butterfly/sum_im[6] -> g_twiddle.u_rotator_upper/im_sin_mid[15]
  setup clk_core to clk_half  +225.8  u_ingress/flush -> u_llrbuf/llr_tdata[83]
  setup clk_core to clk_qtr   +269.1  scan_in[7] -> u_pilot/captured[7]
  setup clk_half to clk_core  +343.2  u_clkrst/rst_half -> u_ingress/remaining[11]
  setup clk_half to clk_half  +456.1  csr_rready -> u_csr/csr_rdata[20]
  setup clk_half to clk_qtr  +1679.5  u_csr/csr_awready -> u_mac/queue[2][17]
  setup clk_qtr  to clk_core  +216.2  u_pilot/captured[297] -> scan_out[7]
  setup clk_qtr  to clk_half +1632.5  u_mac/mac_qual_sum[15] -> u_csr/aw_valid_in
  setup clk_qtr  to clk_qtr  +1221.9  u_pilot/sequence_state[3] -> u_pilot/error_held[7]
  hold  clk_core to clk_core    +2.8  u_llrbuf/g_half[0].u_queue/arrival[90] -> g_stream[1].u_combine_first/push_data[20]/SI
  hold  clk_core to clk_half   +17.6  u_csr/errors[3] -> u_csr/csr_rresp[1]
  hold  clk_core to clk_qtr     +3.9  scan_in[8] -> u_pilot/captured[209]
  hold  clk_half to clk_core   +17.5  u_llrbuf/stage_end -> u_llrbuf/done_valid
  hold  clk_half to clk_half   +18.6  u_csr/w_data_in[5] -> u_csr/w_strb_in[0]
  hold  clk_half to clk_qtr    +17.5  u_csr/csr_arready -> u_mac/mac_qual_sum[15]
  hold  clk_qtr  to clk_core   +17.2  u_pilot/weighted[21] -> u_eq/control[7][18]
  hold  clk_qtr  to clk_half   +20.7  u_mac/queue[0][22] -> u_csr/ar_addr_in[6]
  hold  clk_qtr  to clk_qtr    +14.4  u_pilot/u_divide_s/remainder[5] -> remainder[8]

The setup figures at SS agree with sign-off's slack check (clk_core +10.8, clk_half
+225.8 ps); the hold figure at FF with its +2.8 ps. Hold is thin: the worst three
endpoints are scan inputs (SI) of flops, at +2.8 and +3.9 ps.

Own checks
----------

``make checks`` on the final database and netlist (``NUM_CORES=4``, beside the sign-off
run), exit 0: SLVT 1.5% of 171,405 cells; utilization 57.9% after routing; clock tree
from the clk_core port at SS, clk_core 262.5 to 330.4 ps (skew 67.9 ps; 16,012 clock
pins with the SRAMs'), clk_half 256.5 to 315.8 ps (59.3), clk_qtr 270.5 to 310.4 ps
(39.9), 46.0 and 37.5 ps across exchanging pairs; pilot loop 41 core cycles, 11 clk_qtr
cycles; four-state run PASS, 19 control outputs known from the end of reset; scan shift
through all 16 chains (17,258 flops) of the final database PASS, 0 wrong bits.

Open
----

The timing ECO (``make eco``) is still out of the chain: it has not finished a detailed
route (R12, R13), and R15 did not need it.
