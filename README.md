# Rugao-DEMOD

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem, in ASAP7 at
1.056 GHz. It takes cyclic-prefix-stripped samples from the time-domain front end, two
complex 10-bit samples per clk_core cycle, and delivers sixteen 6-bit LLRs per clk_half
beat to the LDPC decoder. It holds a 512-point radix-2^3 FFT, a symbol buffer, pilot
tracking on clk_qtr, derotation and one-tap equalization, an SQPSK to 64-QAM soft
demapper with DCM combining, an LLR rate buffer and the register file with its
SATURATED count, with nine SRAM macros.

![Layout by unit, R23 final database](runs/units.png)

Status. The block is R23, a new run from synthesis of the RTL that carries the SATURATED
register (first added as ECO 1) and the LLR buffer's repair: a clk_half reset that cuts a
codeword now sends its closing beat once the domain leaves reset, and the bench requires
that beat in every run that resets clk_half. One `make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on R23's build
ended "SIGNOFF PASS rugao_demod: 30 passed; not applicable: frozen, antenna, levels,
record", with `make reports checks` passing beside it, and renewed runs/signoff.csv:
setup +5.0 ps at SS, hold +9.3 ps at FF, 130.1 mW, static drop 1.01% and 0.74%
([runs/r23_new_run.rst](runs/r23_new_run.rst)). Release 1.2 is R23 on commit 9110c4b, tagged v1.2: `signoff run signoff/rugao_demod.toml --release` on a clean clone of 9110c4b with R23's build ended "SIGNOFF PASS rugao_demod: 31 passed; not applicable: frozen, antenna, levels" (2,772 s, 12 jobs). R24 rebuilt it from the
committed files: one `make signoff` with `--record` on a clean clone of fc52264 with an
empty build folder ended "SIGNOFF PASS rugao_demod: 30 passed; not applicable: frozen,
antenna, levels, record" in 11,329 s, with a final DEF, netlist, abstract and timing
models equal to R23's and runs/signoff.csv and the pictures unchanged
([runs/r24_clean_rebuild.rst](runs/r24_clean_rebuild.rst)). Nothing stands in
signoff/pending.

Earlier releases, each with its own record: release 1.0 is R18 (commit 08a0dc9, tag v1.0,
SIGNOFF PASS in its release run, [runs/r18_eco_again.rst](runs/r18_eco_again.rst)).
Release 1.1 is R21 (commit 4d12c99, tag v1.1): the SATURATED register as a functional ECO
on release 1.0's final database, SIGNOFF PASS in its release run
([runs/r21_release11.rst](runs/r21_release11.rst)), rebuilt from an empty build folder
by R22 ([runs/r22_clean_release11.rst](runs/r22_clean_release11.rst)). Both releases
lack the closing beat after a clk_half reset. ECO 1's patch, scripts and sign-off
configuration stay in the tree, outside the build and CI, and run at commit 4d12c99
(flow/README.rst, Functional ECO 1).

## RTL freeze

The RTL was frozen at ed5c151 for release 1.0. It has changed twice since, each time for a
stated reason: 24991ad carries ECO 1 (the SATURATED register, release 1.1's patch applied
to rtl/, model/, tb/ and design.json), and 2f2785e repairs the LLR buffer so that a
clk_half reset that cuts a codeword sends its closing beat once the domain leaves reset.
The lock no longer holds the four files and design.json that these commits change. An
RTL change needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets

Each figure names the run that gave it; the runs are in [runs/runs.rst](runs/runs.rst)
with a record of each. The first measured column is R23, the current design, from the
sign-off inside one `make signoff` on commit 2e8f82d's build (`--record`), `make reports`
and the project's checks (`make checks`) beside it, and the CI dry run on 2e8f82d. R24,
one `make signoff` from an empty build folder at fc52264, gave the same final database
and the same sign-off figures and checks. The
second is R21, release 1.1 (ECO 1 on release 1.0's final database), and the third R18,
release 1.0; both lack the closing beat after a clk_half reset.

| Target | Limit | R23 (current) | R21 (release 1.1) | R18 (release 1.0) | Status |
|---|---|---|---|---|---|
| Symbol latency, first sample to last LLR | at most 880 core cycles, the same for every symbol | 876 for SQPSK, QPSK, 16-QAM and 64-QAM, spread 0 (bench under sign-off; `make reports` latency) | 876 for every modulation, spread 0 | 876, spread 0 | met |
| Sustained 64-QAM throughput | one symbol per 256 cycles, 2,016 LLRs | 256 cycles, 2,016 LLRs (bench, workload) | same | same | met |
| Pilot loop, last pilot read to first corrected bin | at most 12 clk_qtr cycles | 41 core cycles, 11 clk_qtr cycles (`make check-pilot-loop`) | not run (u_pilot unchanged) | 11 clk_qtr cycles | met |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | 99.4% and 98.6% | 99.4% and 98.7% | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (survivors 10, 18, 27, 90, 95, 96) | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 | met |
| RTL against the final netlist | every compare point | rtl 7 of 7 with no `[[retimed]]` entry; 375 of 50,861 points rest on random runs (0 differences in 64 runs of 20,000 cycles) | rtl 7 of 7; 383 of 50,861 on random runs | rtl 7 of 7; 387 of 50,279 on random runs | met, not a full proof |
| Final netlist against the synthesized one (equiv), netlist structure | every point; no fighting drivers | equiv 6 of 6, structure 7 of 7 | equiv 6 of 6, structure 7 of 7 | equiv 6 of 6, structure 7 of 7 | met |
| Setup, both modes, SS / TT / FF, 5% OCV, 30 ps uncertainty, extracted | 0 ps slack | func +5.0 ps at SS (u_eq/u_equalize_upper/ai_br[3] to p_im[23]), +166.3 at TT, +230.2 at FF; shift +749.1, +814.6, +848.8 ps | func +3.2 ps at SS, +159.9 at TT, +227.3 at FF | func +6.1 ps at SS | met |
| Hold, both modes, SS / TT / FF | 0 ps slack | func +28.8 ps at SS, +18.1 at TT, +9.3 at FF; shift +21.5, +16.1 and +9.3 ps. Hold buffers: 3,923 at the hold stage, 188 in the ECO (6 TT shift, 129 FF func, 53 FF shift) | func +10.0 ps at FF, shift +10.0 ps | func and shift +10.0 ps at FF | met |
| Slew, capacitance | 320 ps, Liberty limits | no pin over; worst 258.6 ps at SS (u_ingress), 12.9 fF (sign-off electrical 13 of 13) | worst 252.7 ps, 13.7 fF | no pin over | met |
| Insertion delay at SS, from the clk_core port | clk_core 350 ps, divided clocks 420 ps | clk_core up to 312.6 ps, clk_half 278.8, clk_qtr 276.6 (`make check-clock-tree`, with the pin's driver, macro clock pins included) | 306.4, 283.2, 284.6 ps | 306.3, 283.2, 282.7 ps | met |
| Skew at SS | 80 ps within each clock and across exchanging clocks | 56.4, 28.0 and 52.5 ps within; 37.6 and 65.1 ps across, over the exchanging pairs (same check) | 57.9, 32.8, 31.5 ps; 39.2 and 37.7 ps | 57.8, 32.9, 31.2 ps; 23.6 and 36.8 ps | met |
| Clock-pin slew at TT | 60 ps | 45.9 ps worst (sign-off clocks 16 of 16) | 54.9 ps | under 55.0 ps | met |
| Cells | customer estimate 52,000; sign-off limit 104,000, logic up to 1.5 times | 143,928 after synthesis, 133,560 logic cells; 150,706 in the final database | 143,881 after synthesis, 151,426 in the final database | 143,133 after synthesis, 150,055 in the final database | over the estimate; within sign-off's limits |
| SLVT share | at most 35% of cells | 1.5% of 150,706 cells (final database) | not measured | 1.6% | met |
| Starting utilization and outline | 54%, 2:1, long side west to east; die at most 45,721 um2 | 53.3% after scan (`make check-cells`), core 291.60 x 145.80 um, die 295.92 x 150.12 um = 44,424 um2 | die 43,782 um2 (release 1.0's outline) | 53.8%, die 43,782 um2 | met |
| Floorplan and scan rules | pins, macros, keep-outs, 16 chains, layers | 64 of 64 checks (CI dry run on 2e8f82d); 16 chains of 1,038 flops, every bit out (`make check-scan`) | 16 chains of 1,030 to 1,040 flops | 64 of 64 | met |
| Global route overflow, router markers, DRC | 0 | 0 congested gcells; 0 router markers after routing and after each routed ECO round of the second ECO stage; drc 3 of 3 passed, 0 violations (90,089 markers of the stock rule classes) | 0 markers; drc 0 violations | 0; drc 0 violations | met |
| Four-state runs | no control output unknown after reset | RTL and R23's final netlist: 19 control outputs known from the end of reset, 502 cycles each (`make check-xprop-rtl`, `make check-xprop`) | 19 known | 19 known | met |
| Static IR drop | 2.5% per rail at the workload's power | 1.01% VDD (at u_fft stage 2's regfile), 0.74% VSS at 130.1 mW (sign-off ir) | 0.98% and 0.74% at 130.6 mW | 0.98% and 0.74% at 129.8 mW | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release run on 9110c4b (tag v1.2); 30 in the record run inside `make signoff` | SIGNOFF PASS, 31 checks, release run on 4d12c99 | SIGNOFF PASS, 31 checks, release run on 08a0dc9 | met |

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
| `make signoff` | every stage to GDS and the views, the pictures, then `signoff run` beside `make reports checks`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make reports` | timing of each mode and corner (slack of each clock pair, worst paths), insertion delay and skew of each clock, and the bench's latency of each modulation, under build/reports |
| `make release-views` | copies the abstract and the timing models from the final folder to views/ for committing |
| `make image-units`, `make image-routed` | the layout by unit (runs/units.png) and the routed wires (runs/routed.png) |
| `make checks` | the project's own checks: clock tree, cells, pilot loop, the SATURATED counter's unit bench, scan shift, four-state runs of the RTL and of the final netlist, and the timing models' port paths against flat timing (`check-model`); `make checks-faults` shows each failing on a bad input |
| `model/run_selftest.sh`, `model/run_accuracy.sh` | reference model self-test and accuracy study |
| `tests/unit/run_*.sh` | unit benches of the FFT, back end, rate buffer, control units and the SATURATED counter |

`.ci/run` calls `make ci` with an empty HOME: the sign-off checks on 8 threads beside the
flow on 6. A dry run with an empty HOME on a clean clone of 6e72529 passed in 770 s,
niced, beside R24's placement, and one on 2e8f82d in 1,274 s beside R23's sign-off run;
dry runs on the otherwise idle machine took 637 s
(e61430a), 661 s (00c1a82) and 690 s (4d82986), and CI's own runs of the last landings 567 to 922 s. The
mutants take most of it (708 s in the run beside the sign-off), and synthesis and the grid
lie on the flow's critical path.

## Documents

- [Specification](doc/specification.rst), with the schedule and latency derivation
- [Interface specification](doc/interface.rst): ports, registers and every outcome
- [Arithmetic](doc/arithmetic.rst): bit-true definition and the accuracy study
- [Design review](doc/design_review.rst) and [integration notes](doc/integration.rst)
- [Flow](flow/README.rst)

## Open items

Nothing stands in `signoff/pending`. What remains open or is weak:

- R23 itself was not one `make signoff` from an empty build folder (placement was
  stopped once to correct comments, and the ECO stage ran twice); R24 was, and gave the
  same final database. R24 took 2 h 32 min from synthesis to the views and pictures
  (route 28 min, ECO 71 min) and 37 min for the sign-off with `make reports checks`
  beside it, 3 h 9 min in all with 12 threads. Peak memory is about 26.7 GB, in a routed
  ECO round, so a second detailed router beside it does not fit.
- The ECO stage now routes again only the nets that a round changes, with up to four
  attempts in which nets named by a marker or a pin-access failure lose their wires
  (ECO 1's rules, flow/80_eco.tcl). The first R23 ECO stage, with release 1.0's rule of
  routing every net of the cells within 1 um of a change as well, ended its FF func round
  with 169 markers. The rule had been added for R17's pilot capture flops, and the
  retries now stand in for it; R23's rounds did not need a retry.
- A routed ECO round takes 16 to 18 minutes with 12 threads however small its change
  (R23's TT func round routed 8 nets in 1,009 s), since the detailed router covers the
  whole block.
- The tree stage still hangs each macro clock pin from its nearest register leaf, and the
  timing ECO corrects a pin that this leaves more than 20 ps late (the two LLR regfiles'
  read clocks in R18 and in R23). Moving the rule into the tree stage was not done.
- clk_qtr's registers span 203.9 to 256.4 ps at SS and clk_core's 236.1 to 286.6 ps, so
  over every register of both clocks they stand 82.7 ps apart. Over the pairs that
  exchange data, as the limit is written, the clock tree check measures 65.1 ps. The
  earliest clk_qtr register, u_pilot/partial[30], is 18.3 ps ahead of the next: the tree
  builder hung it from a net one level below the clk_qtr root among 12 tree buffers (R23's
  tree and route databases), and the TT ECO round's split of that net kept it there. It
  starts the worst exchanging pair. The tree stage does not move such a register to a
  leaf.
- The bench's boundary check (no closing beat when rst_half_n cuts at a codeword
  boundary) cannot fail on the fault that R23 repaired, which drops closes; it was seen to
  fail on a scratch LLR buffer that closes on every clk_half reset. A block reset after a packet's last beat excuses the packet from the order check
  whenever it comes. The bench prints only its first 40 failures.
- At 64-QAM the bench reaches about 42% saturated LLRs at most (1,691 of 4,032 in its
  packet): one of the three metrics of each 64-QAM point is about 0.154 times the channel
  gain, which a 10-bit input cannot push past 31. "Nearly all saturated" is shown for
  SQPSK, QPSK and 16-QAM (100%) and by the counter's unit bench.
- The rtl check leaves 375 of 50,861 compare points to 64 random runs of 20,000 cycles
  with no difference (R23). They are restructured arithmetic, as in the R16 record: the
  pilot loop's multiply-accumulate and divider, the equalizer's split complex
  multipliers and slope products, the FFT's twiddle rotators and W8 outputs, the
  demapper's quality sums and metric subtractions, and the symbol buffer's read-order
  table.
- Icarus 13 cannot read the RTL itself: it stops on a member select of an array of
  packed structures, which the equalizer and demapper use throughout. The four-state run
  of the RTL therefore simulates the RTL as the synthesis front end elaborates it
  (processes turned into registers and multiplexers, not optimized), which is at least as
  pessimistic about unknowns as the source.
- Hold repair places 3,923 buffers at the hold stage (10 ps margin) and the ECO 188 more
  (R23). Macro inputs take most of them, because the SRAM views ask for a flat 50 ps of
  hold at every input, and they limit a further cut.
- The block has 2.77 times the customer's estimate of 52,000 cells (143,928 after
  synthesis in R23). In R06's synthesis the FFT is 50,136 cells, the equalizer 39,171
  (27,430 of them in its four split complex multipliers), the rate buffer 22,058 (17,132
  in the two 16-entry write queues that 64-QAM's read order needs), the pilot loop 14,645
  and the demapper 12,027. The flow maps adders to plain gates rather than full-adder
  cells, for delay, which raises the count.
- The flow's placement is not timing-driven, because timing-driven placement ran past 65
  minutes at this size (R03).
- Three mutants of the drawn 30 survive, and R05 gives the reasoning by which no port
  sequence reaches them. Three of the 20 control mutants survive: 90 and 95 (R13 gives
  the reasoning) and 96, which the R16 record shows no port sequence can catch. The
  catch of the rotator's negation carry depends on the bench's fixed packets.
- The clock mux is a plain conditional in the RTL, which synthesis maps to an AO21 gate
  on the clock path; the tree stage swaps it to SLVT and places it at the clk_core pin.
- flow/signoff_views.tcl, the ECO stage and ECO 1's scripts hold the same code that reads
  the SEQ views without the clock gate's arc condition, and ECO 1's round script is a
  copy of flow/80_eco.tcl that differs only in comments, kept so that the scripts at
  4d12c99 stay as they ran.
- This checkout came without tags. v1.0 (08a0dc9) and v1.1 (4d12c99) were set again with
  v1.2 (9110c4b); a clone that lacks them finds each release by its commit.
- CI stays within 20 minutes only on an idle machine: 637 s, 661 s and 690 s in dry runs
  on the idle machine, 770 s beside R24's placement, 1,274 s beside R23's sign-off run (see
  Running it).
