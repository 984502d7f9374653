# Rugao-DEMOD

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem, in ASAP7 at
1.056 GHz. It takes cyclic-prefix-stripped samples from the time-domain front end, two
complex 10-bit samples per clk_core cycle, and delivers sixteen 6-bit LLRs per clk_half
beat to the LDPC decoder. It holds a 512-point radix-2^3 FFT, a symbol buffer, pilot
tracking on clk_qtr, derotation and one-tap equalization, an SQPSK to 64-QAM soft
demapper with DCM combining, and an LLR rate buffer, with nine SRAM macros.

![Routed design (run R14)](runs/routed.png)

The design is **not signed off**. The RTL is frozen (see below) and the whole flow runs
from RTL to GDS: synthesis, floorplan, scan, placement, clock tree, hold repair, routing,
the final database, GDS and hand-off views. The latest complete sign-off run is R14's:
setup and hold are met in both modes at SS, TT and FF. The run left rtl failed and
electrical open; rtl passes in a rerun of that check with the registers whose width
synthesis changed listed (see Open items), and electrical stands in `signoff/pending`
with its figure. A
timing ECO stage exists but has not yet finished a detailed route, so it is not in the
chain.

## RTL freeze

The RTL is frozen at commit 4a26118 ("Enable no rate-buffer regfile port in reset"),
the last commit that changed `rtl/` or `design.json`. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit message. The
change in 4a26118 came from a failing test: gate-level runs from all ones stopped on a
read and a write of one rate-buffer word in the first cycle, before reset had acted.

## Targets

Each figure names the run that gave it; the runs are in [runs/runs.rst](runs/runs.rst)
with a record of each. Flow figures from R11 on come from the frozen RTL (144,154 cells
after synthesis) to R13; R14 keeps every RTL register in synthesis (148,660 cells); R06
to R10 used the netlist before the freeze (144,168 cells).

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Symbol latency, first sample to last LLR | at most 880 core cycles, the same for every symbol | 876, spread 0 | met | bench, R14 sign-off |
| Sustained 64-QAM throughput | one symbol per 256 cycles, 2,016 LLRs | 256 cycles, 2,016 LLRs | met | bench, workload run |
| Pilot loop, last pilot read to first corrected bin | at most 12 clk_qtr cycles | 41 core cycles, 11 clk_qtr cycles | met | `make check-pilot-loop`, R14 |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | met | R14 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | met | R14 sign-off |
| Setup, both modes, SS / TT / FF, 5% OCV, 30 ps uncertainty, extracted | 0 ps slack | met everywhere; func clk_core +10.3 ps at SS | met | R14 sign-off |
| clk_half, clk_qtr setup at SS | 1,894 ps, 3,788 ps | +232.3 ps, +267.6 ps | met | R14 sign-off, func |
| Hold, both modes, SS / TT / FF | 0 ps slack | met everywhere; worst +2.0 ps at FF (R13: -5.6 ps) | met | R14 sign-off |
| Slew | 320 ps (Liberty) | 44 pins over at SS, worst 347.1 ps (scan-enable pins behind fanout buffers); none at TT and FF | missed | R14 sign-off |
| Insertion delay at SS, from the clk_core port | clk_core 350 ps, divided clocks 420 ps | clk_core 262.5 to 330.6 ps (with the SRAM clock pins); clk_half up to 315.6, clk_qtr up to 310.4 ps | met | R14, `make check-clock-tree` |
| Skew at SS | 80 ps within each clock and across exchanging clocks | 68.1, 59.5, 39.4 ps within; 47.7 and 36.9 ps across | met | R14, `make check-clock-tree` |
| Clock-pin slew at TT | 60 ps | met, none over 60 ps (56.1 ps worst in the flow's own reading; R13: 68.9 ps on 29 pins); leaves of at most 24 sinks over 25 um | met | R14 sign-off (clocks, 16 of 16) |
| Cells | customer estimate 52,000; sign-off limit 104,000, logic up to 1.5 times | 148,660 after synthesis (144,154 before every register was kept) | over the estimate; within sign-off's 156,000 | R14, `signoff run --only size` |
| SLVT share | at most 35% of cells | 1.5% of 171,361 cells | met | R14 final database, `make check-cells` |
| Starting utilization and outline | 54%, 2:1, long side west to east | 53.7% after scan replacement (53.3% with taps), core 295.92 x 147.96 um, die 300.24 x 152.28 um = 45,720.5 um2 | met | R14, `make check-cells` on the scan database |
| Scan shift on the final database; four-state run on the final netlist | every chain shifts; no control output unknown after reset | 16 chains, 17,258 flops, 0 wrong bits; 19 control outputs known | met | `make checks`, R14 |
| Floorplan and scan rules | pins, macros, keep-outs, 16 chains, layers | 64 of 64 checks | met | `make ci-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 routed, nothing above M7 | met | R14 |
| Global route overflow, router markers | 0 | 0 congested gcells, 0 markers | met | R14 |
| Static IR drop | 2.5% per rail at the workload's power | 0.84% VDD, 0.73% VSS at TT | met | R14 sign-off |
| Sign-off | SIGNOFF PASS | R14 run: SIGNOFF FAIL, 27 checks pass (slack, clocks, routing, drc, lvs among them), rtl failed (passes in a rerun with `[[retimed]]`), electrical open; frozen, antenna, rebuilt, levels and record not applicable | not signed off | R14 sign-off, runs/signoff.csv |

FFT_W is 12. The model's accuracy study gives error-free 64-QAM decisions from FFT_W 12
up, and not at 11; every width gives more cells than the estimate, so 12 also comes
nearest it. The SRAM views exist at the typical corner only, so every timing figure that
involves a macro is an estimate.

## Running it

The project needs the installed tools of this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and the
`signoff` command, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its fault demonstration |
| `make place` | ORFS synthesis, then the project's floorplan, power grid, scan and placement stages |
| `make timing-func` | func-mode timing of the placed database, as sign-off times it |
| `make cts`, `make hold`, `make grt`, `make route`, `make eco`, `make final`, `make views` | clock tree, hold repair, global and detailed routing, timing ECO, final database and GDS, hand-off views |
| `make signoff` | every stage to GDS and the views, the routed picture, `signoff run`, then `make checks` |
| `make checks` | the project's own checks: clock tree, cells, pilot loop, scan shift, four-state run; `make checks-faults` shows each failing on a bad input |
| `model/run_selftest.sh`, `model/run_accuracy.sh` | reference model self-test and accuracy study |
| `tests/unit/run_*.sh` | unit benches of the FFT, back end, rate buffer and control units |

`.ci/run` calls `make ci` with an empty HOME and 4 threads. A run on a clean clone of
commit 7a2baa3 (the R14 flow) passed in 52 minutes on this machine, over twice the 20
minutes aimed at: synthesis, placement of the flat block and the mutant check (10
minutes) take most of it.

## Documents

- [Specification](doc/specification.rst), with the schedule and latency derivation
- [Interface specification](doc/interface.rst): ports, registers and every outcome
- [Arithmetic](doc/arithmetic.rst): bit-true definition and the accuracy study
- [Design review](doc/design_review.rst) and [integration notes](doc/integration.rst)
- [Flow](flow/README.rst)

## Open items

Every sign-off check that is not met stands in `signoff/pending` with its figure; R14 is
the run they come from, and [runs/r14_rebuild.rst](runs/r14_rebuild.rst) gives the
paths behind them.

- Slew at SS: 44 pins over 320 ps in each mode, worst 347.1 ps, on scan-enable nets in
  the pilot unit and the rate buffer's write queues. They are driver-limited: one net of
  32 loads (46 fF) hangs on fanout21577, a BUFx2 that the global route stage's fanout
  repair put in and its slew repair did not size up, so a wider slew margin (35%, R14)
  did not help. The fix is a second repair_design in that stage, or an ECO resize.
- rtl failed in the R14 run: 129 of 16,879 register next states differed only through
  registers without a partner, 40 in the RTL whose width differs in the netlist (top
  bits of the demapper's metrics and distances and of the FFT's stage 1 inputs, which
  synthesis drops, and u_llrbuf.next_base, which it keeps 16 bits wide against the
  RTL reading's 6). Outputs and macro inputs all matched (R13: 2 outputs, 1,378
  registers, 268 macro inputs). With those 40 listed under `[[retimed]]`, a rerun of the
  rtl check alone on the same final database passes (430 of 51,040 compare points rest
  on random cycles); the complete run has not been repeated with that entry.
- The hold stage buffers every port, also the 20 inputs that nothing reads, whose
  buffers then drive nothing; the stage should skip a port without loads.
- The timing ECO (`make eco`) has not finished a detailed route: its clock round passed
  the incremental global route on R13, and the detailed router then reported unvisited
  pins on 18,505 nets that the round had not touched, as in R12. Its sessions now read
  the extracted wires into the timer, which R12's did not.
- The block has 2.9 times the customer's estimate of 52,000 cells (148,660 after
  synthesis in R14, 144,154 before every register was kept). In R06's synthesis the FFT is 50,136 cells, the equalizer 39,171 (27,430 of
  them in its four split complex multipliers), the rate buffer 22,058 (17,132 in the two
  16-entry write queues that 64-QAM's read order needs), the pilot loop 14,645 and the
  demapper 12,027. The flow maps adders to plain gates rather than full-adder cells, for
  delay, which raises the count. Hold repair added 19,962 buffers in R14 (17,277 in R13).
- The flow's own drop estimate after routing, at the STA's default activity and SS, is
  4.95% on VDD and 5.10% on VSS against a 2.5% limit that sign-off judges at the
  workload's power.
- The flow's placement is not timing-driven, because timing-driven placement ran past 65
  minutes at this size (R03).
- Three mutants of the drawn 30 survive, and R05 gives the reasoning by which no port
  sequence reaches them. Two of the 20 control mutants survive (90 and 95); R13 gives
  the reasoning by which neither changes what leaves the ports. The catch of the
  rotator's negation carry depends on the bench's fixed packets.
- The clock mux is a plain conditional in the RTL, which synthesis maps to an AO21 gate
  on the clock path; the tree stage swaps it to SLVT and places it at the clk_core pin.
