# Rugao-DEMOD

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem, in ASAP7 at
1.056 GHz. It takes cyclic-prefix-stripped samples from the time-domain front end, two
complex 10-bit samples per clk_core cycle, and delivers sixteen 6-bit LLRs per clk_half
beat to the LDPC decoder. It holds a 512-point radix-2^3 FFT, a symbol buffer, pilot
tracking on clk_qtr, derotation and one-tap equalization, an SQPSK to 64-QAM soft
demapper with DCM combining, and an LLR rate buffer, with nine SRAM macros.

![Routed design (run R12)](runs/routed.png)

The design is **not signed off**. The RTL is frozen (see below) and the whole flow runs
from RTL to GDS: synthesis, floorplan, scan, placement, clock tree, hold repair, routing,
a timing ECO, the final database, GDS and hand-off views. The first full sign-off run on
it is R12; every check that fails there stands in `signoff/pending` with its figure.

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
| Symbol latency, first sample to last LLR | at most 880 core cycles, the same for every symbol | 876, spread 0 | met | bench, `signoff run --only bench` |
| Sustained 64-QAM throughput | one symbol per 256 cycles, 2,016 LLRs | 256 cycles, 2,016 LLRs | met | bench, workload run |
| Pilot loop, last pilot read to first corrected bin | at most 12 clk_qtr cycles | 41 core cycles, 11 clk_qtr cycles | met | `make check-pilot-loop` |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | met | `signoff run --only coverage` on the frozen RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | met | `signoff run --only mutants` on the frozen RTL |
| Setup, both modes, SS / TT / FF, 5% OCV, 30 ps uncertainty, extracted | 0 ps slack | met everywhere; func clk_core +7.5 ps at SS | met | R12 sign-off |
| clk_half, clk_qtr setup at SS | 1,894 ps, 3,788 ps | +288.2 ps, +291.3 ps | met | R11 |
| Hold, both modes, SS / TT / FF | 0 ps slack | worst -8.9 ps (shift, SS); 1 to 4 of 34,729 endpoints per mode and corner | missed | R12 sign-off |
| Slew | 320 ps (Liberty) | 85 / 77 / 106 pins over at SS / TT / FF, worst 621 ps | missed | R12 sign-off |
| Insertion delay at SS, from the clk_core port | clk_core 350 ps, divided clocks 420 ps | clk_core 255.8 to 294.1 ps; clk_half up to 272.5, clk_qtr up to 289.5 ps | met | R11, extracted |
| Skew at SS | 80 ps within each clock and across exchanging clocks | 38.3, 35.5, 31.6 ps within; 57.0 and 38.3 ps across | met | R11, extracted |
| Clock-pin slew at TT | 60 ps | 68.8 ps worst, 33 of 17,045 pins over, on three leaf nets (extracted) | missed | R12 sign-off, complete run |
| Cells | customer estimate 52,000; sign-off limit 104,000, logic up to 1.5 times | 144,154 after synthesis | over the estimate; within sign-off's 156,000 | `signoff run --only size` |
| SLVT share | at most 35% of cells | 0.2% after placement | met | R11 placement |
| Starting utilization and outline | 54%, 2:1, long side west to east | 54.4% after scan replacement, core 291.60 x 145.80 um, die 295.92 x 150.12 um | met | R06, R11 |
| Scan shift on the final database; four-state run on the final netlist | every chain shifts; no control output unknown after reset | 16 chains, 17,045 flops, 0 wrong bits; 19 control outputs known | met | `make checks`, R12 |
| Floorplan and scan rules | pins, macros, keep-outs, 16 chains, layers | 64 of 64 checks | met | `make ci-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 routed, nothing above M7 | met | R11 |
| Global route overflow, router markers | 0 | 0 overflow (19.2% usage), 0 markers | met | R11 |
| Static IR drop | 2.5% per rail at the workload's power | 1.00% VDD, 0.74% VSS at TT | met | R12 sign-off |
| Sign-off | SIGNOFF PASS | R12, complete run: 16 checks pass; rtl, slack, clocks and electrical open; the other failures were stale pending rows, now removed | not signed off | `signoff run`, runs/signoff.csv |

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

Every sign-off check that is not met stands in `signoff/pending` with its figure; R12 is
the run they come from.

- The block has 2.8 times the customer's estimate of 52,000 cells (144,154 after
  synthesis). In R06's synthesis the FFT is 50,136 cells, the equalizer 39,171 (27,430 of
  them in its four split complex multipliers), the rate buffer 22,058 (17,132 in the two
  16-entry write queues that 64-QAM's read order needs), the pilot loop 14,645 and the
  demapper 12,027. The flow maps adders to plain gates rather than full-adder cells, for
  delay, which raises the count.
- The timing ECO on the routed database (`make eco`) failed in its first run: after the
  incremental global route the detailed router left 19,869 pins unvisited, so the final
  database is the routed one without it, with the hold misses at FF and the slew misses
  at SS that R11 lists. The ECO stands apart from the chain until it is mended.
- The flow's own drop estimate after routing, at the STA's default activity and SS, is
  4.94% on VDD and 5.09% on VSS against a 2.5% limit that sign-off judges at the
  workload's power.
- The flow's placement is not timing-driven, because timing-driven placement ran past 65
  minutes at this size (R03).
- Three mutants of the drawn 30 survive, and R05 gives the reasoning by which no port
  sequence reaches them; four of the 20 control mutants survive (90, 95, 111 and 112).
  Survivor 111 inverts the clock mux's output: the bench judges what the outputs carry,
  not on which clock edge they change, so a clock inverted at the root goes unseen. The
  catch of the rotator's negation carry depends on the bench's fixed packets.
- The clock mux is a plain conditional in the RTL, which synthesis maps to an AO21 gate
  on the clock path; the tree stage swaps it to SLVT and places it at the clk_core pin.
