TREADY gated by the second reset stage
======================================

This record covers the change that gates TREADY with the reset
synchronizer's second stage, the new run of the top that it needed, and
the sign-off runs of all eight variants that followed.

Cause
-----

From commit ``a8bc6b0`` the synchronizer's first stage cleared
``tready_q`` and also fed its second stage, so two registers read one
sample of ``rst_n``. A fall that lands in the first stage's setup and hold
window can leave that stage still settling at the next edge, after about a
cycle less the short path to either register. The second stage can then
take the fall while ``tready_q``'s clear does not. ``rst_core_n`` falls at
edge 2, and ``tready_q`` falls only at edge 3, the first edge at which T1's
accept flag, the decoder and the lane queues are in reset. The beat taken
at edge 3 is dropped. Sign-off's crossing check excludes that structure,
since its reset scheme takes only a chain whose first stage feeds the next
flop and nothing else, and every top variant read SIGNOFF OPEN on it.

The reset skew bench gains a case for it. On each fall of ``rst_n`` the
case holds the first stage high for one more edge, so every register that
reads it takes the fall one edge late, and forces the second stage to fall
at edge 2 as it does unforced. No reader is named, so the case holds for
any structure. On the RTL of commit ``6fc8171`` it fails in every reset,
and the other three cases pass:

.. code-block:: text

   settling: ERROR: reset 1, edge 2 after the fall: s_axis_tready 1 after the second rising edge since rst_n fell, at 32.893 ns
   settling: ERROR: reset 1, edge 3 after the fall: s_axis_tready 1 while T1's accept flag is held in reset (rst_core_n 0, first stage 0, second stage 0, tready stage 0, t1_accept 1), at 33.338 ns
   settling: ERROR: reset 1, edge 3 after the fall: beat accepted (s_axis_tvalid 1, s_axis_tready 1) while the decoder (rst_n 0) or lane queues (rst_n 00000000) are in reset, at 33.338 ns
   settling: RESET SKEW FAIL first stage settling at the fall: 96 errors in 32 resets
   RESET SKEW FAIL RTL in build/reset_skew_case/old_rtl, TREADY stage dut.u_reset_sync.first_stage: 1 of 4 cases failed

Fix
---

Commit ``3098f28`` gives ``pqd_reset_sync`` the outputs ``rst_core_n``,
with the scan bypass, and ``rst_sync_n``, the second stage itself.
``tready_q`` takes the core reset alone, and ``s_axis_tready`` is
``tready_q`` and ``rst_sync_n``. TREADY falls at the edge at which the
core reset falls, the second after ``rst_n`` falls, or the third when the
first stage goes metastable, one edge before ``tready_q`` itself clears.
The first stage feeds the second stage alone. TREADY's gate takes the
second stage rather than the bypassed reset, so TREADY changes only at
``clk`` edges in scan mode too. T1's accept flag takes ``s_axis_tvalid``
and ``s_axis_tready`` as they leave the block. The crossing entry of
``rst_n`` drops its ``gated_by`` list, the constraints of both modes still
bound ``rst_n`` into the first stage alone, and the synchronizer stays at
the row centre, now because its second stage drives TREADY's gate. The
pending row and ``make reset-sample``, which stood in for it, are gone.

The bench passes on the new RTL in all four cases, and on revision B's
patched copy of it:

.. code-block:: text

   settling: RESET SKEW PASS first stage settling at the fall: 32 resets, 0 errors
   RESET SKEW PASS RTL in rtl, TREADY stage dut.u_reset_sync.first_stage: 4 cases of 32 resets
   RESET SKEW PASS RTL in build/revision_b/rtl, TREADY stage dut.u_reset_sync.first_stage: 4 cases of 32 resets

With ``s_axis_tready`` driven by ``tready_q`` alone in a copy of the new
RTL, all four cases fail (96, 64, 96 and 96 errors in 32 resets).

Build
-----

The build ran ``make -j2 THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record signoff`` on a checkout of commit ``3098f28``, in
the build folder of the earlier runs. The slices' stages were reused, since
their inputs are byte for byte those of the build of commit ``db71f6c``,
and the top was built again from synthesis. Detailed routing ended with 0
violations. The ECO stage balanced the tree on extracted wires and
repaired hold, and the fix stage then found nothing under its margin, with
sign-off's register at FF as the inputs' reference:

.. code-block:: text

   fast corner reference: tile_data[681]$_DFF_P_/CLK
   route fix: 0 cells added, 0 resized, 0 nets touched

Revision B's top was made again on the new base by the same patch and
metal change. Its wiring comparison passed, and it uses the same two spare
ties:

.. code-block:: text

   spare cells used: spare_00_tiehi spare_01_tielo
   [INFO FLW-0038] All 2 touched nets are connected, with 0 violations.
   wiring_compare: PASS

Every variant was signed off again, the slices because their bench runs
the top's RTL.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_slice_b-1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_top_b-1200: 30 passed; not applicable: antenna, rebuilt, faults, record

The crossing check now takes the reset entry on every top variant, and
the slices' figures equal the rows of the earlier build:

.. code-block:: text

   crossings:reset/rst_n pass 1 crossings
   slack:setup/func/SS pass 0.067666 ns (at least 0), s_axis_tdata[23] to t1_data[23]$_DFF_P_/D
   slack:hold/func/FF pass 0.010383 ns (at least 0), s_axis_tkeep[37] to t1_keep[37]$_DFF_P_/D
   slack:output_setup/func/SS pass 0.20089 ns (at least 0), u_reset_sync/rst_sync_n$_DFF_P_/QN to s_axis_tready
   slack:setup/shift/SS pass 0.66025 ns (at least 0), u_status_snapshot/snapshot[31]$_DFFE_PN_/QN to u_tap/dr_shift[31]$_DFFE_PP_/D

Synthesis names the second stage ``u_reset_sync/rst_sync_n`` after its
output. TREADY's path now passes the AND gate and starts at that stage.
The coverage and mutant items of the top's runs:

.. code-block:: text

   coverage:lines pass 99.259 % (at least 90), 536 of 540 covered
   coverage:branches pass 99.209 % (at least 90), 251 of 253 covered
   mutants:all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants:control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Results
-------

Setup is at SS and hold at FF unless named, and a pair gives the
1.125 GHz grade before the 1.2 GHz grade. Flat figures, insertion, skew,
port registers and SLVT share are ``make figures`` on the base's sign-off
netlists and parasitics, and ``make figures-b`` on revision B's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top of the run record TREADY from one sample of rst_n
     - this build, base
     - this build, revision B
   * - top setup, func SS
     - +73.8 / +18.3 ps
     - +67.7 / +12.1 ps, ``s_axis_tdata[23]`` to ``t1_data[23]``
     - same
   * - top setup, shift SS
     - +666.1 ps
     - +660.3 ps
     - +660.2 ps
   * - top hold at FF / SS / TT, both modes
     - +5.4 / +25.0 / +17.1 ps
     - +10.4 / +27.4 / +18.5 ps
     - same
   * - ``s_axis_tready`` output, setup at SS
     - +234.6 / +179.1 ps
     - +200.9 / +145.3 ps
     - same
   * - flat setup, func SS
     - +73.8 / +18.2 ps
     - +67.7 / +12.1 ps, inside the slices +78.5 / +23.0 ps
     - +67.7 / +12.1 ps, inside the slices +78.5 / +22.9 ps
   * - flat hold at FF / SS, func
     - +5.4 / +23.1 ps
     - +7.8 / +19.9 ps
     - same
   * - flat ``scan_en`` to the top's 5,973 SE pins, shift
     - setup +910.0 ps, hold +22.6 ps
     - setup +825.1 ps, hold +29.1 ps
     - same
   * - insertion / skew at SS / skew at FF
     - 561.8 / 75.4 / 71.1 ps
     - 556.9 / 75.1 / 66.2 ps
     - same
   * - top port registers from the mean at SS
     - 13.9 ps
     - 14.1 ps
     - same
   * - clock slew at TT, top
     - 49.3 ps
     - 49.5 ps
     - same
   * - slew at SS, top
     - 245.3 ps
     - 235.8 ps
     - same
   * - top cells, cell area
     - 20,556, 3,505.8 um2
     - 20,587, 3,508.0 um2
     - same, 0 cells added, removed, resized or moved
   * - SLVT cells in the top
     - 10 (0.05%)
     - 2 (0.01%)
     - same
   * - top hold buffers: stream / credit / scan shift / other
     - 701 of 20,564: 470 / 8 / 148 / 75
     - 722 of 20,595: 508 / 8 / 161 / 45
     - same, no cell added
   * - input hold before repair at FF, stream / credit
     - -18.8 / -15.0 ps
     - -18.4 / -16.1 ps
     - same layout below the metal
   * - spare cells, top
     - 240 (1.17%), 23.9 um
     - 240 (1.17%), 23.9 um
     - 1 TIEHI and 1 TIELO used, 214 free
   * - power, top with slices
     - 220.5 / 232.5 mW
     - 220.4 / 232.4 mW
     - same
   * - IR, top VDD / VSS
     - 1.19 / 1.03%, 1.26 / 1.09%
     - 1.19 / 1.03%, 1.26 / 1.09%
     - same
   * - verdict, top
     - SIGNOFF OPEN at both grades, crossings
     - SIGNOFF PASS at both grades
     - SIGNOFF PASS at both grades, frozen check and goals passed

TREADY's output path lost 33.7 ps with the AND gate and the new
placement, and keeps 145.3 ps at 1.2 GHz. Setup at SS fell by 6.1 ps and now ends on a stream input into
T1, where the earlier run's worst path ran from T1 into lane 0's busy flag.
Revision B's metal change moved 77 endpoints of the top at SS, all by
less than 2 ps. The largest are stream inputs of T1, ``t1_data[16]`` by
-1.97 ps and ``t1_data[15]`` by -0.62 ps, which the patch does not reach,
and the cause was not traced (``make endpoint-slack``). Revision B's top
holds every figure of the base in the table to the shown precision.

Flat hold at FF is now set inside the slices, by the slice's bank write
data path at +7.8 ps, the figure of the slice's own runs. Paths from the
slices into the top read +15.7 ps at FF, and the top's own worst, a stream
input, +10.4 ps.

The static drop of VDD in the base top's 1.125 GHz run
(``scripts/ir_map.py``), and the block with its units from this build's
final DEFs (``make unit-pictures``), which is the README's picture:

.. image:: tready_second_stage_gate_top_ir_vdd.png

.. image:: pqd_top_units.png

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Top stage
     - Seconds
   * - synthesis, floorplan, power grid
     - 7, 6, 61
   * - placement, clock tree, global route
     - 105, 845, 70
   * - detailed route, ECO stage
     - 2,104, 2,353
   * - fix stage, finish, views
     - 62, 4, 107
   * - revision B's synthesis, metal change, views
     - 8, 70, 111

The top's stages ran beside the slices' sign-off runs, and a CI run of
commit ``5df82a3`` ran beside the ECO stage, revision B's top and the
start of the top's sign-off runs, so no stage ran alone. Each sign-off run
had four threads, where the earlier builds gave seven, and the two grades
of one design ran side by side. The top's pair took 71 minutes and
revision B's pair 79, and the whole ``make signoff`` 4 h 54 min, with 74 s more for ``make hold-buffers input-hold``.

What failed or went unchecked
-----------------------------

- The reset skew bench runs on the RTL only, not on a netlist. It ran on
  revision B's patched RTL by hand, outside CI. Its settling case does not
  model a first stage that resolves to an unknown level, lateness of more
  than one edge, or scan mode.
- TREADY now leaves two registers through an AND gate, where the plan has
  every top port leave a register, and the synchronizer stays at the row
  centre, where the plan puts it at the west end.
- The released testbench accepts TREADY rising as late as the fifth edge
  after ``rst_n`` rises, one edge later than the interface manual's four
  cycles. The reset skew bench holds it to the fourth.
- The build reused the slices' stages from the build folder of commit
  ``db71f6c``'s build, so it is not a clean build of one commit and cannot
  declare release 1.3.
