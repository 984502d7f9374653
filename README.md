# Rugao-DEMOD

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem, in ASAP7 at
1.056 GHz. It takes cyclic-prefix-stripped samples from the time-domain front end, two
complex 10-bit samples per clk_core cycle, and delivers sixteen 6-bit LLRs per clk_half
beat to the LDPC decoder. It holds a 512-point radix-2^3 FFT, a symbol buffer, pilot
tracking on clk_qtr, derotation and one-tap equalization, an SQPSK to 64-QAM soft
demapper with DCM combining, and an LLR rate buffer, with nine SRAM macros.

![Routed design (run R15)](runs/routed.png)

The R15 build is **signed off**: `signoff run signoff/rugao_demod.toml` on it ended
SIGNOFF PASS, with 29 checks passed, five not applicable and an empty pending list
([runs/r15_slew.rst](runs/r15_slew.rst)). The RTL is frozen (see below) and the whole flow
runs from RTL to GDS: synthesis, floorplan, scan, placement, clock tree, hold repair,
routing, the final database, GDS and hand-off views. Setup and hold are met in both
modes at SS, TT and FF. The rtl check's pass is not a full proof: 430 of 51,040 compare
points rest on random simulation (see Open items). A timing ECO stage exists but has
not yet finished a detailed route, so it is not in the chain; R15 did not need it.

## RTL freeze

The RTL is frozen at commit ed5c151 ("RTL: size registers to their value ranges and
remove dead and duplicate registers"), the last commit that changed `rtl/` or
`design.json`. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The change in ed5c151 came from the rtl
check's report on R15: synthesis dropped top bits of 13 registers that cannot change, so
the check paired them only through a `[[retimed]]` entry whose reason was untrue, and
672 netlist points existed only because synthesis was told to keep every register. The
registers are now sized to the range of their values in the RTL, bits that feed nothing
and registers equal to another are removed, and synthesis keeps no register by force.
The freeze before it was 4a26118 ("Enable no rate-buffer regfile port in reset").

## Targets

Each figure names the run that gave it; the runs are in [runs/runs.rst](runs/runs.rst)
with a record of each. Flow figures from R11 on come from the frozen RTL (144,154 cells
after synthesis) to R13; R14 and R15 keep every RTL register in synthesis (148,660
cells; R15 rebuilt R14 from the hold stage on); R06 to R10 used the netlist before the
freeze (144,168 cells).

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Symbol latency, first sample to last LLR | at most 880 core cycles, the same for every symbol | 876, spread 0 | met | bench, R15 sign-off |
| Sustained 64-QAM throughput | one symbol per 256 cycles, 2,016 LLRs | 256 cycles, 2,016 LLRs | met | bench, workload run |
| Pilot loop, last pilot read to first corrected bin | at most 12 clk_qtr cycles | 41 core cycles, 11 clk_qtr cycles | met | `make check-pilot-loop`, R15 |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | met | R15 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | met | R15 sign-off |
| Setup, both modes, SS / TT / FF, 5% OCV, 30 ps uncertainty, extracted | 0 ps slack | met everywhere; func clk_core +10.8 ps at SS | met | R15 sign-off |
| clk_half, clk_qtr setup at SS | 1,894 ps, 3,788 ps | +225.8 ps, +267.3 ps | met | R15 sign-off, func |
| Hold, both modes, SS / TT / FF | 0 ps slack | met everywhere; worst +2.8 ps at FF | met | R15 sign-off |
| Slew | 320 ps (Liberty) | none over in either mode at SS, TT or FF; worst 238.0 ps at SS (R14: 44 pins over, worst 347.1 ps) | met | R15 sign-off |
| Insertion delay at SS, from the clk_core port | clk_core 350 ps, divided clocks 420 ps | clk_core 262.5 to 330.4 ps (with the SRAM clock pins); clk_half up to 315.8, clk_qtr up to 310.4 ps | met | R15, `make check-clock-tree` |
| Skew at SS | 80 ps within each clock and across exchanging clocks | 67.9, 59.3, 39.9 ps within; 46.0 and 37.5 ps across | met | R15, `make check-clock-tree` |
| Clock-pin slew at TT | 60 ps | met, 48.7 ps worst, 0 of 17,258 pins over 60 ps; leaves of at most 24 sinks over 25 um | met | R15 sign-off (clocks, 16 of 16) |
| Cells | customer estimate 52,000; sign-off limit 104,000, logic up to 1.5 times | 148,660 after synthesis (144,154 before every register was kept) | over the estimate; within sign-off's 156,000 | R15 sign-off (size) |
| SLVT share | at most 35% of cells | 1.5% of 171,405 cells | met | R15 final database, `make check-cells` |
| Starting utilization and outline | 54%, 2:1, long side west to east | 53.7% after scan replacement (53.3% with taps), core 295.92 x 147.96 um, die 300.24 x 152.28 um = 45,720.5 um2 | met | R15 `make checks` on the scan database (R14's, reused) |
| Scan shift on the final database; four-state run on the final netlist | every chain shifts; no control output unknown after reset | 16 chains, 17,258 flops, 0 wrong bits; 19 control outputs known | met | `make checks`, R15 |
| Floorplan and scan rules | pins, macros, keep-outs, 16 chains, layers | 64 of 64 checks | met | `make ci-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 routed, nothing above M7 | met | R15 sign-off (routing) |
| Global route overflow, router markers | 0 | 0 congested gcells, 0 markers | met | R15 |
| Static IR drop | 2.5% per rail at the workload's power | 0.84% VDD, 0.73% VSS at TT | met | R15 sign-off |
| Sign-off | SIGNOFF PASS | R15 run: SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, levels and record not applicable; pending list empty | met | R15 sign-off, runs/signoff.csv |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement (legalized, without repair), `signoff run --early` on that database, and the floorplan and scan check with its fault demonstration |
| `make place` | ORFS synthesis, then the project's floorplan, power grid, scan and placement stages |
| `make timing-func` | func-mode timing of the placed database, as sign-off times it |
| `make cts`, `make hold`, `make grt`, `make route`, `make eco`, `make final`, `make views` | clock tree, hold repair, global and detailed routing, timing ECO, final database and GDS, hand-off views |
| `make timing-pairs` | func-mode setup at SS and hold at FF of each pair of clocks on the final database, with the worst path of each |
| `make signoff` | every stage to GDS and the views, the routed picture, `signoff run`, then `make checks` |
| `make checks` | the project's own checks: clock tree, cells, pilot loop, scan shift, four-state runs of the RTL and of the final netlist; `make checks-faults` shows each failing on a bad input |
| `model/run_selftest.sh`, `model/run_accuracy.sh` | reference model self-test and accuracy study |
| `tests/unit/run_*.sh` | unit benches of the FFT, back end, rate buffer and control units |

`.ci/run` calls `make ci` with an empty HOME: three parts side by side, the sign-off
checks on 8 threads and the flow on 6. A run on a clean clone of commit 4d6e130 passed
in 29 minutes (1,742 s) on this machine, at the lowest priority beside the R16 build on
12 threads, so it is slower than CI alone. Its parts: sign-off lock to coverage 549 s
(mutants 399 s), synthesis 814 s, floorplan 37 s, grid 207 s, scan 33 s, global placement
335 s, then the early sign-off and the floorplan check. Synthesis and the grid lie on the
critical path; CI runs over the 20 minutes aimed at.

## Documents

- [Specification](doc/specification.rst), with the schedule and latency derivation
- [Interface specification](doc/interface.rst): ports, registers and every outcome
- [Arithmetic](doc/arithmetic.rst): bit-true definition and the accuracy study
- [Design review](doc/design_review.rst) and [integration notes](doc/integration.rst)
- [Flow](flow/README.rst)

## Open items

Nothing stands in `signoff/pending`: the R15 run passed every check
([runs/r15_slew.rst](runs/r15_slew.rst)). What remains open or is weak:

- The rtl check passes with 40 registers listed under `[[retimed]]`: synthesis drops top
  bits of the demapper's metrics and distances, of high_a and high_b and of the FFT's
  stage 1 inputs, and keeps u_llrbuf.next_base 16 bits wide against the RTL reading's 6
  (R14 record). With them listed, 430 of 51,040 compare points, the next states behind
  those registers, rest on 64 random runs of 20,000 cycles with no difference; they are
  not proved. The final netlist is proved equal to the synthesized one (equiv: every
  output, register next state and macro input, with scan_en and test_mode at 0).
- Hold is met with little to spare: +2.8 ps at FF on a rate-buffer flop's scan input
  and +3.9 ps on scan_in[8] to u_pilot (R15, `make timing-pairs`).
- The timing ECO (`make eco`) has not finished a detailed route: its clock round passed
  the incremental global route on R13, and the detailed router then reported unvisited
  pins on 18,505 nets that the round had not touched, as in R12. Its sessions now read
  the extracted wires into the timer, which R12's did not. R15 met every target without
  it.
- The block has 2.9 times the customer's estimate of 52,000 cells (148,660 after
  synthesis in R14 and R15, 144,154 before every register was kept). In R06's synthesis
  the FFT is 50,136 cells, the equalizer 39,171 (27,430 of
  them in its four split complex multipliers), the rate buffer 22,058 (17,132 in the two
  16-entry write queues that 64-QAM's read order needs), the pilot loop 14,645 and the
  demapper 12,027. The flow maps adders to plain gates rather than full-adder cells, for
  delay, which raises the count. Hold repair added 19,962 buffers in R14 and R15 (17,277 in R13).
- The flow's own drop estimate after routing, at the STA's default activity and SS, is
  4.73% on VDD and 4.05% on VSS (R15) against a 2.5% limit that sign-off judges at the
  workload's power, where R15 gives 0.84% and 0.73%.
- The flow's placement is not timing-driven, because timing-driven placement ran past 65
  minutes at this size (R03).
- Three mutants of the drawn 30 survive, and R05 gives the reasoning by which no port
  sequence reaches them. Two of the 20 control mutants survive (90 and 95); R13 gives
  the reasoning by which neither changes what leaves the ports. The catch of the
  rotator's negation carry depends on the bench's fixed packets.
- The clock mux is a plain conditional in the RTL, which synthesis maps to an AO21 gate
  on the clock path; the tree stage swaps it to SLVT and places it at the clk_core pin.
