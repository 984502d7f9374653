Rugao-DEMOD design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and who saw
only the requirements and the plan. Each of them worked concrete cases through the plan to
break it. The table keeps every fault that was shown with a failing case, the fix that the
plan or the design now carries, and the test or run that covers it. R13 was found while
the FFT was designed, R14 to R16 in a second review of the plan, and E1 to E5 in a review
of the plan for release 1.1's functional ECO. Bench runs are named
by their plusargs (``test=...``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With beat m carrying x[2m] and x[2m+1], the first butterfly waits for beat 128. A
       256-sample reorder memory and 128 more cycles put the last 64-QAM beat at
       t0 + 897 or later, against the bound of 880.
     - Serious
     - Beat c carries x[c] and x[c+256]; the front end holds half a symbol.
     - Every run (the bench and the model use that order); latency figures of
       test=workload
   * - R2
     - Under the standard's carrier grouping at 64-QAM, codeword 0 spans carriers 0 to 37,
       112 to 148 and 224 to 260, so read in (k, k+168) order its first beat is complete
       only near t0 + 712 and the buffer would need 99 words.
     - Serious
     - The data read order depends on the modulation; the CIR is read in the same order;
       the rate buffer writes each LLR at its codeword position with the write mask.
     - test=sqpsk, test=qpsk, test=qam16 and test=qam64, compared LLR by LLR with the model, with the latency figure in each
   * - R3
     - A one-beat header followed by an even burst moves the next header to the other
       clk_half phase, so back-to-back packets were dropped as misaligned, and the clk_qtr
       phase alternated between packets.
     - Serious
     - smp_phase marks clk_qtr edges; the header may come in any cycle and the burst
       starts in a cycle with smp_phase high.
     - test=workload (back-to-back packets, constant latency); test=protocol
       (misaligned burst dropped and counted)
   * - R4
     - With clk_half and clk_qtr stopped during the block reset, their flops were never
       reset, so stale LLR beats and a lost register write followed the release.
     - Serious
     - During rst_core_n the divider gates stay enabled and the phase counter is held, so
       the divided domains take their synchronous resets; they leave reset 16 core cycles
       after the core.
     - test=reset_core (block reset in mid-traffic); the four-state simulation
       (``make check-xprop``)
   * - R5
     - Aborts, mid-packet errors and single-domain resets acted only at the west port, so
       codewords already past the ingress kept leaving, and a clk_half reset left the
       write side of the LLR buffer running.
     - Serious
     - An abort flushes every packet that has entered and whose last beat has not left;
       the rate buffer is told in the same cycle and closes a partly sent codeword; the
       LLR buffer is reset as one unit, and keeps the state of a partly sent codeword on
       the clk_core side, so that a clk_half reset closes it once the domain leaves
       reset.
     - test=aborts; test=protocol; test=reset_half (closing beat after a clk_half reset
       inside a QPSK and between the halves of an SQPSK codeword, after a close owed or
       issued for a MAC abort or a gap, none at a codeword boundary); test=reset_qtr; in
       every run a closing beat must come before any other beat
   * - R6
     - SQPSK with an odd N ends inside a codeword, which shifts every later codeword
       boundary.
     - Serious
     - Odd N with SQPSK is a malformed header; codeword counts restart at each header.
     - test=protocol (N = 1 and N = 16383 dropped, N = 2 accepted); test=sqpsk
   * - R7
     - Clock gates inferred by synthesis tie their test pin low, so a gated register's
       chain breaks in shift mode.
     - Serious
     - Functional clock gates are instantiated through one wrapper with the test enable on
       test_mode; synthesis infers none.
     - Scan shift simulation through every chain (``make check-scan``)
   * - R8
     - The power grid was sized below the power that sign-off counts for the SRAMs.
     - Serious
     - The grid is sized for Liberty power plus the specification's 3 mW per SRAM (5 mW
       for the channel store).
     - Sign-off ir check
   * - R9
     - Band names were swapped.
     - Minor
     - Bin r goes to the upper-band RAM and bin r+256 to the lower-band RAM.
     - test=sqpsk, test=qpsk, test=qam16, test=qam64
   * - R10
     - Odd cycle numbers stood where clk_half edges must be, and the last beat sat two
       cycles early.
     - Minor
     - t0 is a clk_qtr edge; latency counts to the clk_half edge of the last beat; output
       starts at t0 + L - 2(B - 1).
     - Latency figures of every run
   * - R11
     - The symbol bank RAMs crowded the clock entry.
     - Minor
     - Each bank pair faces one shared channel; the clock pins and root cells sit between
       bank 1 and the channel store.
     - Floorplan check in CI
   * - R12
     - FFT_W could be chosen to reach a cell count.
     - Minor
     - No change. FFT_W is a precision choice within 11 to 14, taken only where the model
       shows the accuracy that 64-QAM needs and the multipliers meet 947 ps.
     - Model accuracy study (``model/run_accuracy.sh``)
   * - R13
     - The plan counts two general FFT twiddle multipliers. In a two-path feedforward
       radix-2^3 FFT both paths carry non-trivial twiddles after stages 3 and 6, so each
       of the two rotator stages needs a multiplier on each path.
     - Minor
     - Four general rotators; the area and timing estimates count them.
     - FFT unit bench (``tests/unit/run_fft.sh``); synthesis cell count
   * - R14
     - With 16-QAM's codeword halves filling in parallel, the LLRs of read 88 land in
       symbol word 64, which is word 0's location in the 64-word buffer. Word 0 leaves at
       t0 + L - 166, so a small margin between the two decides whether beat 0 survives.
     - Serious
     - 64-QAM reads each band in bit order, so its binding beat is beat 0, and 16-QAM
       sends codeword 0 from t0 + L - 206 and codeword 1 from t0 + L - 82, which leaves
       both limits tens of cycles apart. Assertions in the rate buffer check every write
       against the beat that it replaces.
     - test=qam16 and test=qam64 with the buffer assertions
   * - R15
     - A packet that starts while only clk_half is in reset would enter with part of the
       pipeline in reset, lose its first LLRs, and leave without an error mark.
     - Serious
     - smp_phase is low while any domain is in reset, and the ingress accepts no header
       then.
     - test=reset_half (a header while rst_half_n is low)
   * - R16
     - An abort between a packet's header and its burst could either deliver the packet or
       report it aborted, and units could disagree.
     - Serious
     - A packet enters when its header is accepted. An abort before its burst discards
       the burst and reports the packet aborted.
     - test=aborts
   * - E1
     - SATURATED loaded with the quality sum (about t0 + 772 for a one-symbol 64-QAM
       packet) would keep the count and tag of a packet that an abort at t0 + 800 then
       flushes before its last beat at t0 + 876.
     - High
     - The count is held beside the quality sum in the rate buffer and SATURATED loads
       with the strobe that counts the packet in PACKETS.
     - test=saturated (MAC aborts and clk_half resets swept from 92 to 28 cycles before
       the last beat, a clk_qtr reset); test=aborts (an abort 8 and 4 cycles before the
       last beat)
   * - E2
     - With the accumulator cleared only at packet end, an aborted packet's hits would
       reach the next packet's count, and the first count after rst_core_n would start
       from an unknown value.
     - High
     - The hit register and the accumulator clear on reset and flush, as the quality sum's
       pipeline does, and the accumulator again at packet end.
     - test=saturated (a clean packet after each flushed, heavily saturated one; the
       first packet after rst_core_n); four-state runs of the RTL and of the final
       netlist; unit bench of the counter
   * - E3
     - The timing rounds route only the nets that they change, so the new nets and clock
       pins would be timed on pin loads alone until sign-off.
     - Medium
     - The splice routes every changed net (incremental global route, then detailed
       route) before the routed database is extracted and the timing rounds run. The new
       cells' and nets' names escape the hierarchy divider, since the parasitics reader
       otherwise dropped the new nets' parasitics (R19). ECO 1's timing rounds route
       again only the nets that they change: with the nets of every neighbouring cell
       as well, R20's FF shift round ended with 510 router markers (R21).
     - ECO record: clock-pin slew of every leaf that gained sinks, setup and hold of the
       new paths from the routed extraction (R21). Applies to ECO 1's layout at v1.1; the
       block is now laid out from the RTL that carries the ECO.
   * - E4
     - Linked to the nearest chain, about 100 new flops clustered in the demapper would
       make one or two chains 1,065 flops or longer.
     - Medium
     - The new flops are spread over at least six chains, at most 10 on a chain of 1,030
       and 22 on the chain of 1,018, each between two flops of its own clock leaf. A
       buffer at the new flop drives the link out of it, and a buffer at the release flop
       drives a link into it that came straight from a QN (R20).
     - Scan shift through every chain of the ECO's final database; chain lengths in the
       ECO record (R21). Applies to ECO 1's layout at v1.1; scan replacement now stitches
       the new flops with the rest.
   * - E5
     - A change derived from a full resynthesis renames demapper cells and remaps the read
       multiplexer, which the release database, with scan flops and hold and repair
       buffers, no longer matches.
     - Medium
     - The new logic is in three modules of its own, synthesized alone with the release's
       settings and spliced at nets found from release register names; the release's
       modules change only by their ports, an OR stage ahead of the read data and
       response registers and the SLVERR decode.
     - ECO sign-off: frozen (pins, pin order and outline kept, no release cell removed,
       moved cells bounded by a goal), equiv against the patched RTL's synthesis, rtl
       against the patched RTL (R21). Applies to ECO 1's layout at v1.1; the RTL now
       carries the three modules, which synthesis flattens with the rest.

Coverage on the current RTL
---------------------------

The RTL last changed at 2f2785e (the LLR buffer's closing beat after a clk_half reset),
after 24991ad carried ECO 1 into it, and the bench at 5cdca73. Run R23 is the new layout
of that RTL, and its sign-off inside ``make signoff`` passed 30 checks.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Rows
     - Run on the current RTL
     - Result
   * - R1, R2, R3, R5, R6, R9, R10, R14, R15, R16, E1, E2
     - The bench under sign-off (R23's sign-off run), every test, and the same tests on
       R23's final netlist (gatesim)
     - 15 of 15 bench items and 24 of 24 gatesim items passed; latency 876 cycles for
       every modulation, spread 0
   * - R4, E2
     - test=reset_core in the bench; the four-state runs of the RTL and of R23's final
       netlist (``make check-xprop-rtl``, ``make check-xprop``)
     - passed; 19 control outputs known from the end of reset
   * - E2
     - Unit bench of the SATURATED counter (``make check-saturated``)
     - passed
   * - R7
     - Scan shift through every chain (``make check-scan``) on R23's final database
     - passed; 16 chains of 1,038 flops, every bit out
   * - R8
     - Sign-off ir check (R23)
     - passed; 1.01% on VDD and 0.74% on VSS at 130.1 mW
   * - R11
     - Floorplan check of the CI dry run on 2e8f82d
     - 64 of 64 checks passed
   * - R12
     - Model accuracy study
     - not run again: the arithmetic and FFT_W did not change
   * - R13
     - FFT unit bench (``tests/unit/run_fft.sh``); synthesis cell count
     - the FFT unit bench was not run again (the FFT's RTL is unchanged since ed5c151);
       143,928 cells and nine macros after synthesis (R23)
