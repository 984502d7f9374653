# Rugao-DEMOD

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem, in ASAP7 at
1.056 GHz. It takes cyclic-prefix-stripped samples from the time-domain front end, two
complex 10-bit samples per clk_core cycle, and delivers sixteen 6-bit LLRs per clk_half
beat to the LDPC decoder. It holds a 512-point radix-2^3 FFT, a symbol buffer, pilot
tracking on clk_qtr, derotation and one-tap equalization, an SQPSK to 64-QAM soft
demapper with DCM combining, and an LLR rate buffer, with nine SRAM macros.

![Routed design (run R13)](runs/routed.png)

The design is **not signed off**. The RTL is frozen (see below) and the whole flow runs
from RTL to GDS: synthesis, floorplan, scan, placement, clock tree, hold repair, routing,
the final database, GDS and hand-off views. The latest complete sign-off run is R13's;
every check that fails there stands in `signoff/pending` with its figure. A timing ECO
stage exists but has not yet finished a detailed route, so it is not in the chain.

## RTL freeze

The RTL is frozen at commit 4a26118 ("Enable no rate-buffer regfile port in reset"),
the last commit that changed `rtl/` or `design.json`. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit message. The
change in 4a26118 came from a failing test: gate-level runs from all ones stopped on a
read and a write of one rate-buffer word in the first cycle, before reset had acted.

## Targets

Each figure names the run that gave it; the runs are in [runs/runs.rst](runs/runs.rst)
with a record of each. Flow figures from R11 on come from the frozen RTL (144,154 cells
after synthesis); R06 to R10 used the netlist before the freeze (144,168 cells).

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Symbol latency, first sample to last LLR | at most 880 core cycles, the same for every symbol | 876, spread 0 | met | bench, R13 sign-off |
| Sustained 64-QAM throughput | one symbol per 256 cycles, 2,016 LLRs | 256 cycles, 2,016 LLRs | met | bench, workload run |
| Pilot loop, last pilot read to first corrected bin | at most 12 clk_qtr cycles | 41 core cycles, 11 clk_qtr cycles | met | `make check-pilot-loop`, R13 |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | met | R13 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | met | R13 sign-off |
| Setup, both modes, SS / TT / FF, 5% OCV, 30 ps uncertainty, extracted | 0 ps slack | met everywhere; func clk_core +8.8 ps at SS | met | R13 sign-off |
| clk_half, clk_qtr setup at SS | 1,894 ps, 3,788 ps | +278.2 ps, +292.5 ps | met | R13 sign-off, func |
| Hold, both modes, SS / TT / FF | 0 ps slack | met at SS and TT; -5.6 ps at FF on 2 of 34,729 endpoints (the rate buffer's regfile read enables) | missed | R13 sign-off |
| Slew | 320 ps (Liberty) | 44 pins over at SS, worst 336.2 ps (scan-enable pins); none at TT and FF | missed | R13 sign-off |
| Insertion delay at SS, from the clk_core port | clk_core 350 ps, divided clocks 420 ps | clk_core 255.1 to 309.8 ps; clk_half up to 299.4, clk_qtr up to 290.4 ps | met | R13, `make check-clock-tree` |
| Skew at SS | 80 ps within each clock and across exchanging clocks | 54.7, 64.4, 30.3 ps within; 48.1 and 31.9 ps across | met | R13, `make check-clock-tree` |
| Clock-pin slew at TT | 60 ps | 68.9 ps worst, 29 of 17,045 pins over, on leaf nets of 30 sinks | missed | R13 sign-off |
| Cells | customer estimate 52,000; sign-off limit 104,000, logic up to 1.5 times | 144,154 after synthesis | over the estimate; within sign-off's 156,000 | `signoff run --only size` |
| SLVT share | at most 35% of cells | 0.6% of 163,460 cells | met | R13 final database, `make check-cells` |
| Starting utilization and outline | 54%, 2:1, long side west to east | 54.0% after scan replacement, core 291.60 x 145.80 um, die 295.92 x 150.12 um | met | R13, `make check-cells` on the scan database |
| Scan shift on the final database; four-state run on the final netlist | every chain shifts; no control output unknown after reset | 16 chains, 17,045 flops, 0 wrong bits; 19 control outputs known | met | `make checks`, R13 |
| Floorplan and scan rules | pins, macros, keep-outs, 16 chains, layers | 64 of 64 checks | met | `make ci-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 routed, nothing above M7 | met | R13 |
| Global route overflow, router markers | 0 | 0 congested gcells, 0 markers | met | R13 |
| Static IR drop | 2.5% per rail at the workload's power | 1.00% VDD, 0.74% VSS at TT | met | R13 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; rtl, slack, clocks and electrical open, each in `signoff/pending` | not signed off | R13 sign-off, runs/signoff.csv |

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

`.ci/run` calls `make ci` with an empty HOME and 4 threads. A run on a clean clone took
60 minutes on this machine, three times the 20 minutes aimed at: synthesis (12 minutes),
placement of the flat block (26 minutes) and the mutant check (11 minutes) take most of
it. Its placement gave the same figures as the 8-thread run R06.

## Documents

- [Specification](doc/specification.rst), with the schedule and latency derivation
- [Interface specification](doc/interface.rst): ports, registers and every outcome
- [Arithmetic](doc/arithmetic.rst): bit-true definition and the accuracy study
- [Design review](doc/design_review.rst) and [integration notes](doc/integration.rst)
- [Flow](flow/README.rst)

## Open items

Every sign-off check that is not met stands in `signoff/pending` with its figure; R13 is
the run they come from, and [runs/r13_hold_slew.rst](runs/r13_hold_slew.rst) gives the
paths behind them.

- Hold at FF misses by 5.6 ps where one AND gate drives the read enables of both rate
  buffer regfiles, whose typical-only views ask 50 ps of hold.
- 44 pins, 39 of them scan-enable pins in the pilot unit and the equalizer, see up to 336.2 ps of slew at
  SS, and two data inputs (smp_tuser, smp_tvalid) meet an AND gate with no buffer. The
  hold stage buffers only the scan ports so far.
- Clock-pin slew at TT reaches 68.9 ps on leaves of 30 sinks spread over up to 33 um;
  smaller leaf clusters in the tree stage, or the ECO's clock round, are the fixes.
- The rtl check cannot pair 614 RTL and 838 netlist registers, because synthesis packs
  pairs of words of the FFT's delay lines and merges registers of equal value, so it
  never reaches its random runs. The fix is in synthesis and needs a full build.
- The timing ECO (`make eco`) has not finished a detailed route: its clock round passed
  the incremental global route on R13, and the detailed router then reported unvisited
  pins on 18,505 nets that the round had not touched, as in R12. Its sessions now read
  the extracted wires into the timer, which R12's did not.
- The block has 2.8 times the customer's estimate of 52,000 cells (144,154 after
  synthesis). In R06's synthesis the FFT is 50,136 cells, the equalizer 39,171 (27,430 of
  them in its four split complex multipliers), the rate buffer 22,058 (17,132 in the two
  16-entry write queues that 64-QAM's read order needs), the pilot loop 14,645 and the
  demapper 12,027. The flow maps adders to plain gates rather than full-adder cells, for
  delay, which raises the count. Hold repair added 17,277 buffers in R13.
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
