# Rugao-DEMOD

Rugao-DEMOD is the OFDM demodulator of a 60 GHz 802.11ad combo modem, in ASAP7 at
1.056 GHz. It takes cyclic-prefix-stripped samples from the time-domain front end, two
complex 10-bit samples per clk_core cycle, and delivers sixteen 6-bit LLRs per clk_half
beat to the LDPC decoder. It holds a 512-point radix-2^3 FFT, a symbol buffer, pilot
tracking on clk_qtr, derotation and one-tap equalization, an SQPSK to 64-QAM soft
demapper with DCM combining, and an LLR rate buffer, with nine SRAM macros.

![Layout by unit, R18 final database](runs/units.png)

Status. Release 1.0 is R18, on commit 08a0dc9, tagged v1.0 (RTL frozen at ed5c151): `signoff run
signoff/rugao_demod.toml --release` on R18's build ended SIGNOFF PASS with 31 checks passed and nothing open (frozen, antenna and levels not applicable). R18 is
the clean rebuild of the current RTL: R16 built synthesis to placement from a clean clone
with an empty build folder, R17 rebuilt from the tree on with the chain stitching fixed and
one hold round at 10 ps (4,051 hold buffers in place of R16's 15,635), and R18 runs R17's
routed database through the ECO again with two fixes, then the final stage, the views and
sign-off, 12 threads in every stage ([runs/r18_eco_again.rst](runs/r18_eco_again.rst),
[runs/r17_hold_fix.rst](runs/r17_hold_fix.rst)). The ECO now times the clock gates in
shift mode as sign-off does (R17's sign-off had failed hold in shift mode at FF, -3.7 ps
on six csr inputs, which its shift rounds never saw) and raised them to +10.0 ps with 48
hold buffers; and it hangs the two LLR regfiles' read clocks one tree level nearer the
root, which takes clk_half's skew from 80.8 to 32.9 ps. Nothing stands in signoff/pending.
runs/signoff.csv now comes from one full run: R19's sign-off of release 1.0 on its
clean rebuild (`signoff run --record` inside `make signoff`), which ended "SIGNOFF PASS
rugao_demod: 29 passed; not applicable: lock, frozen, antenna, levels, record" with
every figure equal to R18's (setup +6.136 ps, hold +10.009 ps, 129.76 mW, cell area
19,625 um2, wire 658.8 mm, drop 0.98% and 0.74%). Its lock check found no lock beside
that clone and did not compare; `signoff run --only lock` on the same clone then passed
2 of 2.

Release 1.1 is R21, on commit 4d12c99, tagged v1.1: `signoff run
signoff/rugao_demod_eco1.toml --release` on R21's build ended "SIGNOFF PASS rugao_demod_eco1: 31 passed; not applicable: antenna, levels, faults". It adds the
SATURATED register (count of saturated LLRs of the last completed packet, at 0x020) as a
functional ECO on release 1.0's final database: the RTL, model and bench changes are a
patch in eco/ that `make` applies to a copy, the new modules are synthesized alone and
spliced into the release's database, and `signoff/rugao_demod_eco1.toml` signs it off
with the same limits and a `[frozen]` table (flow/README.rst, Functional ECO 1). One `make
signoff NUM_CORES=12 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` on R21's clone (4d12c99, every
stage reused by content from R19 to R21, so it ran the two sign-offs, `make reports
checks` and `make checks-eco1`) ended "SIGNOFF PASS rugao_demod: 30 passed; not
applicable: frozen, antenna, levels, record" with release 1.0's figures unchanged, and
"SIGNOFF PASS rugao_demod_eco1: 30 passed; not applicable: antenna, levels, faults,
record". The ECO added 1,371 cells (1,291 by the splice: 1,027 from the new modules'
synthesis, 28 inverters, 236 chain-link buffers; 80 by the timing rounds), removed none,
moved 19 release cells (17 leaf buffers of the clock leaves that the TT rounds split, and
two buffers shifted by one site, 0.054 um, whose cause is not read) and resized 3, and rerouted
9,538 nets; its 140 new flops lie on 14 of the 16 chains, now 1,030 to 1,040 flops long.
Setup is +3.2 ps at SS (release 1.0: +6.1), hold +10.0 ps at FF, 130.6 mW, drop 0.98% and
0.74% (R21 record, [runs/r21_release11.rst](runs/r21_release11.rst)). R19
([runs/r19_release11.rst](runs/r19_release11.rst)) and R20
([runs/r20_release11.rst](runs/r20_release11.rst)) found and fixed the splice's faults
(new nets' parasitics dropped by the reader, unbuffered chain links); R21 found why R20's
FF shift round ended with 510 router markers: the release's round script also routes the
nets of every cell within 1 um of a change, whose guides the incremental global route
draws without the routed nets' demand. ECO 1's rounds now run a copy of that script that
routes only the changed nets, and each routed round ended with 0 markers at its first
attempt. R22 ([runs/r22_clean_release11.rst](runs/r22_clean_release11.rst)) then ran one
`make signoff NUM_CORES=12 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` on a fresh clone of
8a64f8d with an empty build folder, on an otherwise idle machine: it rebuilt release 1.0
and ECO 1 and signed off both in 15,835 s (4 h 24 min), ending "SIGNOFF PASS
rugao_demod: 30 passed; not applicable: frozen, antenna, levels, record" and "SIGNOFF
PASS rugao_demod_eco1: 30 passed; not applicable: antenna, levels, faults, record",
with runs/signoff.csv rewritten byte for byte as committed and both final databases
byte for byte equal to R21's.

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
with a record of each. The first measured column is R18, release 1.0 on the current RTL
(ed5c151), from its release sign-off run on 08a0dc9, `make reports` and the project's
checks (`make checks`) on the same final database. The second is R21, release 1.1
(ECO 1 on release 1.0's final database, patched RTL), from ECO 1's sign-off inside one
`make signoff` on 4d12c99 (`--record`), the release run of the same build, and `make
checks-eco1` of that run. The third is R15, the previous signed-off build (RTL 4a26118,
148,660 cells with every register kept).

| Target | Limit | R18 (release 1.0) | R21 (release 1.1) | R15 (previous RTL) | Status |
|---|---|---|---|---|---|
| Symbol latency, first sample to last LLR | at most 880 core cycles, the same for every symbol | 876 for SQPSK, QPSK, 16-QAM and 64-QAM, spread 0 (bench under sign-off; `make reports` latency on R18) | 876 for every modulation, spread 0 (bench under ECO 1's sign-off, patched RTL) | 876, spread 0 | met |
| Sustained 64-QAM throughput | one symbol per 256 cycles, 2,016 LLRs | 256 cycles, 2,016 LLRs (bench, workload) | 256 cycles, 2,016 LLRs (same) | same | met |
| Pilot loop, last pilot read to first corrected bin | at most 12 clk_qtr cycles | 41 core cycles, 11 clk_qtr cycles (`make check-pilot-loop`, R18's `make checks`) | not run on the patched RTL (the patch does not change u_pilot) | same | met |
| Coverage | 90% of lines and branches | 99.4% and 98.7% | 99.4% and 98.6% (patched RTL) | 99.4% and 98.7% | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (survivor 96 is new and cannot be caught, R16 record) | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | met |
| RTL against the final netlist | every compare point | rtl 7 of 7 with no `[[retimed]]` entry; 387 of 50,279 points rest on random runs (counted on the synthesized netlist of ed5c151) | rtl 7 of 7 with no `[[retimed]]` entry; 383 of 50,861 points rest on random runs (release run) | passed with 13 registers under `[[retimed]]`; 430 of 51,040 on random runs | met, not a full proof |
| Final netlist against the synthesized one (equiv), netlist structure | every point; no fighting drivers | equiv 6 of 6, structure 7 of 7 | equiv 6 of 6 against the patched RTL's synthesis, structure 7 of 7 | passed | met |
| Setup, both modes, SS / TT / FF, 5% OCV, 30 ps uncertainty, extracted | 0 ps slack | func +6.1 ps at SS (u_fft stage 3 rotator), +165.7 at TT, +231.7 at FF (`make reports`); shift +751.4 ps or more (the ECO's shift rounds, every endpoint) | func +3.2 ps at SS (u_eq/channel_upper_im[2] to ai_bi_low[10]), +159.9 at TT, +227.3 at FF; shift +751.9, +816.6, +850.3 ps | met everywhere; func clk_core +10.8 ps at SS | met |
| Hold, both modes, SS / TT / FF | 0 ps slack | func +26.2 ps at SS, +16.6 at TT, +10.0 at FF; shift +26.2, +16.6 and +10.0 ps. Hold buffers: 4,051 at the hold stage and 264 in the ECO (R16: 15,635) | func +26.9 ps at SS, +17.2 at TT, +10.0 at FF; shift +25.8, +17.0 and +10.0 ps. The ECO's rounds added 62 hold buffers (58 FF func, 4 FF shift) | met everywhere; worst +2.8 ps at FF | met |
| Slew, capacitance | 320 ps, Liberty limits | no pin over; sign-off's electrical check 13 of 13 passed (worst figures not read out in R18; R17: 223 ps, 13.7 fF) | no pin over; worst 252.7 ps, 13.7 fF (sign-off electrical 13 of 13) | none over; worst 238.0 ps at SS | met |
| Insertion delay at SS, from the clk_core port | clk_core 350 ps, divided clocks 420 ps | clk_core up to 306.3 ps, clk_half 283.2, clk_qtr 282.7 (`make check-clock-tree`, macro clock pins included) | clk_core up to 306.4 ps, clk_half 283.2, clk_qtr 284.6 (`make checks-eco1` clock tree check) | clk_core 262.5 to 330.4 ps; clk_half up to 315.8, clk_qtr up to 310.4 ps | met |
| Skew at SS | 80 ps within each clock and across exchanging clocks | 57.8, 32.9 and 31.2 ps within; 23.6 and 36.8 ps across (same check; R17: clk_half 80.8 ps, before the ECO hung the regfiles' read clocks one level up) | 57.9, 32.8 and 31.5 ps within; 39.2 and 37.7 ps across (same check) | 67.9, 59.3, 39.9 ps; 46.0 and 37.5 ps | met |
| Clock-pin slew at TT | 60 ps | under 55.0 ps at every register clock pin (the ECO's TT rounds; sign-off clocks 16 of 16 passed; R17: 43.5 ps) | 54.9 ps worst, at u_llrbuf_saturated/held[8] (sign-off clocks 16 of 16) | 48.7 ps worst | met |
| Cells | customer estimate 52,000; sign-off limit 104,000, logic up to 1.5 times | 143,133 after synthesis, 132,855 logic cells; 150,055 in the final database | 143,881 after synthesis of the patched RTL, 133,477 logic cells; 151,426 in the final database (1,371 added by the ECO) | 148,660 | over the estimate; within sign-off's limits |
| SLVT share | at most 35% of cells | 1.6% of 150,055 cells (final database) | not measured on release 1.1's database | 1.5% of 171,405 cells | met |
| Starting utilization and outline | 54%, 2:1, long side west to east; die at most 45,721 um2 | 53.8% after scan, core 289.44 x 144.72 um, die 293.76 x 149.04 um = 43,782 um2 | outline and pins unchanged from release 1.0 (frozen: 0 changes); die 43,782 um2 | 53.7%, die 45,720.5 um2 | met |
| Floorplan and scan rules | pins, macros, keep-outs, 16 chains, layers | 64 of 64 checks (CI dry run on 4d6e130) | not run on release 1.1 (its frozen check keeps pins, pin order and outline); scan: 16 chains of 1,030 to 1,040 flops, every bit out (`make checks-eco1`) | 64 of 64 | met |
| Global route overflow, router markers, DRC | 0 | 0 congested gcells; 0 router markers after routing and after each routed ECO round; drc 3 of 3 passed, 0 violations (92,053 markers of the stock rule classes) | 0 router markers after the splice and after each routed round; drc 3 of 3 passed, 0 violations (93,054 markers of the stock rule classes) | 0, 0 | met |
| Four-state runs | no control output unknown after reset | RTL and R18's final netlist: 19 control outputs known from the end of reset, 502 cycles each (`make check-xprop-rtl`, `make check-xprop`) | patched RTL and release 1.1's final netlist: 19 control outputs known from the end of reset, 502 cycles each (`make checks-eco1`) | final netlist: 19 known | met |
| Static IR drop | 2.5% per rail at the workload's power | 0.98% VDD, 0.74% VSS at 129.8 mW (sign-off ir, R18 release run) | 0.98% VDD, 0.74% VSS at 130.6 mW (sign-off ir, R21 record run) | 0.84% VDD, 0.73% VSS at TT | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release run (`signoff run --release`) on 08a0dc9 | SIGNOFF PASS, 31 checks, release run (`signoff run --release`) on 4d12c99; 30 in the record run inside `make signoff` | SIGNOFF PASS, 29 checks | met |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the ECO configuration's lock, design and bench on the patched RTL, the flow through global placement (legalized, without repair), `signoff run --early` on that database, and the floorplan and scan check with its fault demonstration |
| `make place` | ORFS synthesis, then the project's floorplan, power grid, scan and placement stages |
| `make timing-func` | func-mode timing of the placed database, as sign-off times it |
| `make cts`, `make hold`, `make grt`, `make route`, `make eco`, `make final`, `make views` | clock tree, hold repair, global and detailed routing, timing ECO, final database and GDS, hand-off views |
| `make timing-pairs` | func-mode setup at SS and hold at FF of each pair of clocks on the final database, with the worst path of each |
| `make signoff` | every stage of release 1.0 to GDS and the views, the pictures, then ECO 1 on that database, then both `signoff run` configurations side by side with `make reports checks` and `make checks-eco1`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv for both |
| `make eco1` | release 1.1: the patch in eco/ applied to a copy, the new modules synthesized alone, spliced into release 1.0's final database and routed, then the timing ECO, final stage and views under build/flow_eco1 |
| `make checks-eco1`, `make reports-eco1` | four-state runs of the patched RTL and of the ECO's final netlist, scan shift through every chain, clock tree, the counter's unit bench; timing of the new paths, the block's worst paths before and after, clock-pin slew of the leaves with new sinks |
| `make reports` | timing of each mode and corner (slack of each clock pair, worst paths), insertion delay and skew of each clock, and the bench's latency of each modulation, under build/reports |
| `make release-views` | copies the abstract and the timing models from the final folder to views/ for committing |
| `make image-units`, `make image-routed` | the layout by unit (runs/units.png) and the routed wires (runs/routed.png) |
| `make checks` | the project's own checks: clock tree, cells, pilot loop, scan shift, four-state runs of the RTL and of the final netlist, and the timing models' port paths against flat timing (`check-model`); `make checks-faults` shows each failing on a bad input |
| `model/run_selftest.sh`, `model/run_accuracy.sh` | reference model self-test and accuracy study |
| `tests/unit/run_*.sh` | unit benches of the FFT, back end, rate buffer and control units, and of ECO 1's saturated counter (`run_saturated.sh`, on the patched copy) |

`.ci/run` calls `make ci` with an empty HOME: three parts side by side, the sign-off
checks on 8 threads and the flow on 6, and the ECO configuration's lock, design and
bench on the patched RTL. Dry runs with an empty HOME on clean clones, on the otherwise
idle machine, passed in 661 s (00c1a82, after R22) and 690 s (4d82986); CI's own runs of the last two landings passed in
824 s and 567 s. Runs beside a build take longer: 807 s on a clean clone of f161096
beside ECO 1's release sign-off, and 1,742 s on 4d6e130 beside the R16 build (its
parts then: sign-off lock to coverage 549 s, synthesis 814 s, grid 207 s, global
placement 335 s). Synthesis and the grid lie on the critical path.

## Documents

- [Specification](doc/specification.rst), with the schedule and latency derivation
- [Interface specification](doc/interface.rst): ports, registers and every outcome
- [Arithmetic](doc/arithmetic.rst): bit-true definition and the accuracy study
- [Design review](doc/design_review.rst) and [integration notes](doc/integration.rst)
- [Flow](flow/README.rst)

## Open items

Nothing stands in `signoff/pending`. What remains open or is weak:

- One `make signoff` from an empty build folder takes 4 h 24 min (15,835 s) with 12
  threads on this otherwise idle machine (R22): release 1.0 to its views 1 h 54 min
  (detailed route 26 min, timing ECO 47 min), ECO 1 to its views 1 h 44 min (splice 15
  min, five routed rounds of 13 to 16 min each), and 47 min for the ECO's cell
  synthesis, the pictures and both sign-offs side by side with the checks. Peak memory
  is 26.7 GB, in an ECO round, so a second detailed router beside it does not fit. The
  nine hours once given came from runs that shared the machine. ECO 1's release run
  (`signoff run --release`, about an hour) was not repeated on R22's build; its PASS is
  R21's on 4d12c99.
- ECO 1's SS func round met the u_llrbuf push_data family that the splice's load on
  u_ingress/flush's inverter had taken to -13.2 ps at SS (R20) with three resized cells
  (+3.2 ps after routing). The block's worst setup path at SS is now
  u_eq/channel_upper_im[2] to u_eq/u_equalize_upper/ai_bi_low[10], +3.2 ps at sign-off
  (release 1.0: +6.1 ps on an FFT path): the link buffer that the splice put at that
  flop's QN still loads it.
- The splice places each new flop on a leaf with room and a chain with room, so its
  chain neighbours stood 42 um away at the median; 16 leaves then passed 55 ps of
  clock-pin slew at TT and the TT rounds made 18 splits (one leaf twice), moving 17 release leaf buffers
  (R21). The worst clock-pin slew at TT is 54.9 ps, at a new flop
  (u_llrbuf_saturated/held[8]), against the 60 ps limit. A splice that chose links
  nearer the new flops would move fewer.
- ECO 1's rounds run a copy of the round script that routes only the nets a round
  changes (R21); release 1.0's script still routes the nets of every cell within 1 um
  of a change, which R17 needed and which gave R20's FF shift round 510 markers. The two
  copies stay apart until release 1.0's ECO stage changes again. In R20's FF func
  database, pin u_pilot/captured[97]'s SE had no access point for a later detailed
  route although that round had routed clean (DRT-1231 with nothing changed); the
  rounds' retry destroys that net's wires and routes it again, and R21's rounds met no
  such stop. Why the pin lost its access was not found.
- At 64-QAM the bench reaches about 42% saturated LLRs at most (1,691 of 4,032 in its
  packet): one of the three metrics of each 64-QAM point is about 0.154 times the channel
  gain, which a 10-bit input cannot push past 31. "Nearly all saturated" is shown for
  SQPSK, QPSK and 16-QAM (100%) and by the counter's unit bench.

- The tree stage still hangs each macro clock pin from its nearest register leaf; the
  timing ECO corrects a pin that this leaves more than 20 ps late (the two LLR regfiles'
  read clocks in R18). Moving the rule into the tree stage would rebuild every stage from
  the tree on and was not done.
- The ECO stage, flow/signoff_views.tcl and scripts/report_eco1.tcl hold the same code
  that reads the SEQ views without the clock gate's arc condition, and the ECO 1 splice
  repeats the ECO round's code that routes changed nets again. A change to the ECO's
  script makes release 1.0's ECO stage run again, so the copies stay until its next
  change.
- A routed ECO round takes about 35 to 40 minutes with 12 threads however small its change
  (R18's TT func round routed 2 nets in 2,388 s), since the detailed router covers the
  whole block.
- The rtl check leaves 387 of 50,279 compare points to 20,000 random cycles with no
  difference (run on the synthesized netlist of ed5c151). Every one is restructured
  arithmetic: the pilot loop's multiply-accumulate and divider datapath (150 points in
  u_pilot), the partial products of the equalizer's split complex multipliers and the
  rotators' slope products (110 in u_eq), the FFT's twiddle rotators of stages 3 and 6
  and the W8 outputs of stages 2, 5 and 8 (95 in u_fft), the demapper's quality sums and
  metric subtractions (28 in u_demap), and the symbol buffer's read-order table (4 in
  u_symbuf). The R16 record lists them by register.
- Icarus 13 cannot read the RTL itself: it stops on a member select of an array of
  packed structures, which the equalizer and demapper use throughout. The four-state run
  of the RTL therefore simulates the RTL as the synthesis front end elaborates it
  (processes turned into registers and multiplexers, not optimized), which is at least as
  pessimistic about unknowns as the source.
- R16's hold repair placed 15,635 buffers, 10,181 of them on scan inputs at the 20 ps
  margin. Measured on R16, the change from placement to extracted parasitics is under
  4.3 ps for 99% of the scan inputs, so the margin is now 10 ps and the ECO's FF rounds
  repair the rest. R17 placed 4,051 hold buffers and R18's ECO 264 more. Macro inputs take
  2,549 of the 4,051, because the SRAM views ask for a flat 50 ps of hold at every input,
  and they limit a further cut.
- The ECO stage ran all six rounds on R18: three routed (TT func: two macro clock buffers
  moved; FF func: 216 hold buffers, +0.1 to +9.5 ps; FF shift: 48 buffers, -3.7 to +10.0
  ps; 0 markers each), and three had nothing to repair (SS func setup +6.1 ps). The FF
  func round had failed twice in R17 at pins without access point near the new buffers;
  it now routes the nets of every cell within 1 um of a changed one again.
- The block has 2.75 times the customer's estimate of 52,000 cells (143,142 after
  synthesis in R16). In R06's synthesis the FFT is 50,136 cells, the equalizer 39,171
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
- Comments in `flow/settings.tcl` ("short M7 straps") and in both SDC files (scan_en
  load counts of earlier netlists) are out of date. They are inputs of every stage, so
  they are left until the next change that rebuilds from the floorplan anyway.
- CI stays within 20 minutes only on an idle machine: 661 s in the last dry run and 567 s
  in its last run, but 1,742 s (29 minutes) beside a full build (see Running it). The ECO
  configuration's lock, design and bench on the patched RTL took 36 s on 3 threads alone
  (R19).
