Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and its fixes were reviewed again in the same way. Each row gives a
failing case, its severity, the fix now in the specification
(*Ruston-PQD specification*), and the testbench run or flow check that
covers it. Testbench runs are named by the plusarg of the top-level bench.
Rows R1 to R11 come from the review of the plan, R12 to R17 from the review
of its fixes, and R18 and R19 were found while the specification was
written. Rows E1 to E5 come from the review of the plan for release 1.3,
its spare cells and revision B in metal only, and each was fixed in that
plan before work on it began. Rows D1 and D2 were found in release 1.3's
base after its candidate build, and were fixed in new runs of the levels
that they touch.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At power-up the S2 valid clears at the first reset edge, so a
       valid-gated S3 clock never opens in reset. S3 valid stays unknown
       and reaches ``tile_valid``, and on silicon a power-up 1 sends a
       tile that no credit paid for.
     - high
     - Valid bits and control run on the free clock. Only data registers
       are gated (section Clock gates).
     - four-state reset simulation, ``+test=resets`` from a random start
       with tiles counted against credits
   * - R2
     - A core reset during March C- leaves the TAP's run bit set, so a new
       run starts after the reset and wipes the codebooks. Without
       ``trst_n`` at power-up MBIST_CTRL and TREADY are unknown. A core
       reset after a run clears the fail bits while the TAP still shows
       done, and a capture reads a false pass.
     - high
     - Level request and acknowledge, a run only on a request seen rising
       after the core's reset, MBIST_STATUS loaded on the acknowledge,
       aborts reported, ``trst_n`` required at power-up (section Memory
       BIST, and R12)
     - ``+test=core_reset``, ``+test=bist``, four-state reset simulation
       with ``trst_n`` low at power-up
   * - R3
     - A BIST request at full rate wipes the codebooks while up to five
       records a slice wait, which then leave as zero tiles, and a record
       in S2 meets the first write at the single bank port.
     - medium
     - The request lowers TREADY and the start waits for the drain
       (section Memory BIST, Drain).
     - ``+test=bist``
   * - R4
     - A core reset in payload beat 10 of 32 makes the decoder take beat 11
       as records, and 176 garbage tiles leave.
     - medium
     - TUSER has a configuration bit and a header bit. A configuration
       beat with no header since reset is malformed and dropped to TLAST
       (section Formats).
     - ``+test=core_reset``, ``+test=malformed``
   * - R5
     - The malformed counter steps from 0x7F to 0x80 while the TAP
       captures it, and the TAP reads 0xFF or 0x00.
     - medium
     - The counters cross as a frozen snapshot under a request and
       acknowledge (section TAP).
     - crossings check with the snapshot as a qualified crossing,
       ``+test=malformed`` reading STATUS during malformed traffic
   * - R6
     - A layout packet ends with TLAST on word 1. Word 0 has already taken
       effect, so later records use 8 new and 24 old selects.
     - low
     - Layout words are staged and committed together (section Patch and
       layouts). Codebook words before a bad beat stay written.
     - ``+test=malformed``
   * - R7
     - With the head register counted as one of four entries, TREADY holds
       full rate at only one threshold, and one more register on the
       fill-level path overflows a queue or halves the throughput.
     - low
     - Four entries behind a separate head register, threshold 2 with one
       place spare (section Lane queues and TREADY).
     - ``+test=workload`` (throughput figure), ``+test=starve``
   * - R8
     - About 505 um of RVT trunk takes 300 to 330 ps at SS and the slice's
       climb about 270 ps, 570 to 600 ps against 595 ps.
     - medium
     - LVT or SLVT clock cells, trunk on M6 and M7 with a non-default rule,
       split 270 ps, 230 ps and 95 ps (section Clock plan).
     - insertion and skew script on each level's first clock tree and on
       the flat hierarchy
   * - R9
     - The kit's bank Liberty gives 1.345 pJ a clock transition, which the
       power analysis turns into 3.0 mW a bank plus 0.13 mW of leakage,
       before the 0.9 mW estimate is added.
     - medium
     - A run-time copy of the view without power groups at both levels,
       0.9 mW added per bank (section Power and IR drop).
     - the slice's power report, each bank at 0.9 mW
   * - R10
     - Port registers must lie within 44 ps of their level's mean arrival.
       T1 spans the spine and T3 sits 220 um up, S1 at the slice's south
       edge and the tile register 190 um north, so a tree that uses its
       100 ps of skew at the extremes fails.
     - medium
     - Port registers within 40 ps of their level's mean arrival at SS and
       FF (section Clock plan).
     - signoff's clocks check at each level
   * - R11
     - A synchronous reset on all of the slice's registers needs about
       165 um2 of reset gates and takes the slice to 54.6%, and the top
       gains about 5,000 cells.
     - medium
     - Only control state takes the reset (section Resets).
     - first synthesis cell count, placed utilization in the floorplan
       check
   * - R12
     - With a toggled request, a TAP reset after an odd number of runs
       turns the request bit from 1 to 0, which the core reads as a new
       toggle, and a run starts with the stream live.
     - high
     - The request is a level held until acknowledged. Only its rise after
       the core's reset starts a run, and a TAP reset can only lower it
       (section Memory BIST, Request and acknowledge).
     - ``+test=tap_reset``, ``+test=bist``
   * - R13
     - A core reset reloads every credit while the receiver still holds tiles
       sent before it, so the receiver is offered more tiles than it has
       places.
     - high
     - The receiver is reset with the core, empties its places and returns
       no credit for earlier tiles. Credits that arrive in reset are
       dropped, and reset loads the counters with the credit count
       (sections Credits and Resets).
     - ``+test=core_reset``, ``+test=resets``
   * - R14
     - The start goes out while an accepted record is still in T1, or while
       the idle status of S1 and S2 is still crossing the slice boundary,
       and the record meets March C- at the banks.
     - medium
     - The drain condition includes T1 and its handshake and must hold for
       four consecutive cycles, longer than the status path (section
       Memory BIST, Drain).
     - ``+test=bist``
   * - R15
     - The top's IR analysis has no stated source for the current of the
       slices and their banks, so its drop could be computed without them.
     - medium
     - Each slice counts with its own run's power, which holds the banks at
       0.9 mW each. The top's total must equal its own power plus eight
       slices' (section Power and IR drop). The top's locked limits have no
       power entry, so this sum is checked in the IR record.
     - the top's IR run and its record
   * - R16
     - A core reset loses a pending BIST request, or clears a result that
       the TAP has not yet loaded, and MBIST_STATUS reads as if no request
       had been made.
     - medium
     - Level request and acknowledge. The TAP loads only on a rising
       acknowledge while its request is high, a request still high and
       unanswered when the core reset ends is answered as aborted, and the
       result register is written only at the end of a run or an abort
       (section Memory BIST, Request and acknowledge).
     - ``+test=core_reset``, ``+test=resets``
   * - R17
     - A layout packet for layout 1 stops after word 1. A later packet for
       layout 2 delivers its words, and a commit on the fourth word
       received mixes both packets into layout 2.
     - medium
     - The commit is on word address 3, word 0 restarts the staging, and a
       layout packet is malformed unless it starts at word 0 with a count
       of exactly 4 (section Patch and layouts).
     - ``+test=malformed``
   * - R18
     - A run ends and ``ack`` rises as ``rst_n`` falls. The reset clears
       ``ack`` a few cycles later, after the TAP's first synchronizer stage
       has caught it. ``rst_n`` stays low for 20 cycles, and about 22 ns
       after ``ack`` rose the core answers the still-high request as
       aborted and rewrites the result register. The TAP loads
       MBIST_STATUS two ``tck`` edges after its first sample, within a
       few ns of that rewrite, so the 34 bits can mix the two results.
     - low
     - A request still high after a core reset is answered as aborted only
       after 128 cycles, longer than the TAP takes to load a cut
       acknowledge and lower its request (section Memory BIST, Request and
       acknowledge).
     - ``+test=resets`` with a core reset in each cycle of the
       acknowledge's transfer, crossings check with the result as a
       qualified crossing
   * - R19
     - Chains balanced to within 10% across all 40 cannot be built. The
       formats fix about 5,900 scan flops in the top, 740 a chain, against
       about 2,400 a slice, 600 a chain.
     - low
     - Chains are balanced within each level, and the shift of a pattern
       lasts as long as the top's longest chain (section Scan).
     - floorplan and scan check in CI, scan shift simulation through every
       chain
   * - E1
     - The locked bench expects 16 receiver places and IDCODE
       ``32'h1505_1001``, so revision B fails its tile and IDCODE checks,
       and a revision B bench in ``tb/`` fails the lock on every run.
     - high
     - ``rtl/`` and ``tb/`` stay the base's. Revision B's RTL and bench
       changes are a patch in ``eco/`` that make applies to a copy, and
       revision B has sign-off configurations of its own with the same
       limits (section Spare cells and metal-only changes).
     - the locked bench on the base, the patched bench on revision B
   * - E2
     - The block uses 10 cycles of the credit loop, so a receiver that
       takes 24 cycles of its own runs at about 24 of every 34 cycles.
     - high
     - The receiver's share is 13 to 14 cycles with 24 credits, up from 5
       to 6, stated once (section Credits).
     - revision B bench, ``+test=credit_share``: the receivers take all of
       their share at full rate, then one cycle more, at which the rate
       falls
   * - E3
     - Flat hold at FF is +4.0 ps. A reroute moves neighbours and clock
       trunks, and a metal-only change may add no cell to mend them.
     - high
     - Only the touched nets are routed, with every other net held as
       special wiring. Spare buffers and delay cells serve the patch's own
       paths (section Spare cells and metal-only changes).
     - wiring comparison of base and revision B, slack of every untouched
       endpoint before and after in the revision B record
   * - E4
     - The slice outline follows the synthesized cell area. About 28 um2
       of spares counted before sizing gives 54.54 by 218.16 um, over the
       11,664 um2 goal, and moves the pins.
     - medium
     - The outline, pins and pin order stay those of release 1.2, and the
       spares go in after global placement.
     - signoff's frozen pins, pin order and outline on revision B, the die
       area goal on the base
   * - E5
     - A spare flop with its clock pin tied off needs unbalanced clock
       wiring in a change, and a dont_touch flop stops the tree builder.
     - medium
     - Spare flops are balanced sinks of the tree with their data tied, and
       are not dont_touch.
     - spare list with the flops' clock nets, clock figures across the
       hierarchy
   * - D1
     - With TVALID high through a core reset, ``tready_q`` took the core
       reset at the same edge as T1's accept flag. TREADY was therefore
       high at the first edge at which T1 and the decoder were in reset,
       and the beat taken there was dropped. A reset stage of TREADY's
       own, sampling ``rst_n`` apart from the core's synchronizer, left
       the same drop whenever the two flops took a fall at different
       edges. A clear of ``tready_q`` from the synchronizer's first stage
       left it whenever that stage was still settling at the next edge and
       its two readers took it differently.
     - high
     - ``s_axis_tready`` is ``tready_q`` gated by the reset
       synchronizer's second stage, and ``tready_q`` takes the core reset.
       TREADY therefore falls at the edge at which the core reset falls,
       one edge ahead of the core's control, and the synchronizer's first
       stage feeds its second stage alone. The synchronizer sits at the
       row centre beside ``tready_q`` (sections Resets and Floorplan).
     - ``+test=core_reset``, ``+test=resets``, ``+test=bist``, the reset
       skew bench (``make reset-skew``), the crossing check of sign-off
   * - D2
     - Both modes held ``scan_en`` by case analysis, so no path from the
       ``scan_en`` pin to an SE pin was timed in either mode, and the
       slice's views carried no arc of its ``scan_en`` pin.
     - medium
     - Mode ``shift`` holds only ``scan_mode``, and ``scan_en`` has the
       shift budget at both levels. The slice's views are written with
       ``scan_en`` free (section Timing budgets).
     - sign-off timing of mode ``shift`` at both levels, the ``scan_en``
       paths of ``make figures``
