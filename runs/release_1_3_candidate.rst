Release 1.3 candidate build
===========================

The candidate build is one ``make -j2 THREADS=8 signoff`` of commit
``6813820`` in a clean checkout with an empty build folder, followed by
``make THREADS=8 hold-buffers input-hold`` on the same build. It built the
base and revision B of both levels from the one commit and ran signoff on
all eight variants. ``make signoff`` took 4 h 15 min (15,306 s). For
its first 31 minutes the test command of the README ran beside it at a lower priority,
so the slice's stages ran slower than alone. Every figure of the README's
release 1.3 columns comes from this build.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pqd_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pqd_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice_b-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pqd_top_b (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL pqd_top_b-1200 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Revision B of the top failed one item, and not a figure:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/cells_added: nothing fails under the pending row pqd_top_b:goals:cells_added: remove the row

Its goal of no added cell passed. The base of this build gives each spare
tie output a net of its own, so the netlist comparison no longer takes the
two tie cells that revision B joins for new ones (run record Revision B in
metal only). The row that listed the goal as open was then stale, and
signoff fails a run whose pending row no longer matches a miss. Commit
``d74aa4c`` removes the row and changes nothing else that make or signoff
reads. On the same build folder, both variants of revision B of the top
were then judged again from that commit:

.. code-block:: text

   SIGNOFF PASS pqd_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pqd_top_b-1200: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of these runs equals the build's runs, and their record
checks passed. With them, all eight variants read SIGNOFF PASS on this
build's databases, but not in one ``make signoff``.

The row is not an input of any stage, so a clean build of a later commit
is expected to give the same databases. No such build has run yet, and
release 1.3 is declared only on a commit whose clean build reads SIGNOFF
PASS for all eight variants.

Reproduction
------------

The slice's figures equal, digit for digit, those of an earlier clean build
of the same commit that was stopped during the top's ECO stage when its
machine was shut down. The base of the top reads the same slacks, cell
area and IR drop as the development build, and its power differs by
0.04 mW (run record Base with spare cells). Every record check passed
against the rows of ``runs/signoff.csv`` that the development build wrote,
each figure within 2% of its row (2% of the period for a slack).

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Stage, seconds
     - Slice, base
     - Top, base
     - Slice, release 1.2
     - Top, release 1.2
   * - synthesis
     - 28
     - 9
     - 20
     - 7
   * - floorplan
     - 14
     - 10
     - 12
     - 5
   * - power grid
     - 31
     - 93
     - 25
     - 61
   * - global placement
     - 181
     -
     - 118
     -
   * - placement
     - 54
     - 115
     - 41
     - 70
   * - clock tree
     - 566
     - 841
     - 403
     - 621
   * - global route
     - 85
     - 60
     - 50
     - 45
   * - detailed route
     - 774
     - 2,867
     - 529
     - 1,907
   * - ECO stage
     - 792
     - 2,608
     - 607
     - 1,957
   * - fix stage
     - 190
     - 109
     -
     -
   * - finish
     - 34
     - 3
     - 28
     - 2

The slice's global placement includes scan insertion and, in the base,
the spares, and the top places in one stage. Revision B's metal-only
stage took 59 s for the slice and 76 s for the top. The slice's stages ran beside the test command and the top's early
stages, and the top's detailed route beside the four sign-off runs of the
slice, so every stage ran slower than in release 1.2's build, where each
had more of the machine.

Results
-------

Release 1.2 is its release build (run record Release 1.2 build). Setup
and hold are signoff's, at SS for setup and FF for hold unless named.
Figures joined by a slash follow the list in the row's name (TT / FF,
VDD / VSS). Where the name gives no list, they give the 1.125 GHz grade
before the 1.2 GHz grade, and in the IR rows the second pair is the
1.2 GHz grade's. Setup at TT and FF is at 1.125 GHz.
Power and leakage are at TT on the power-virus workload, and the top's
power holds the eight slices' runs. Flat figures, insertion, skew,
utilization and SLVT share are ``make figures`` on each revision's
sign-off netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Base
     - Revision B
   * - slice setup, func SS
     - +33.4 / +8.5 ps
     - +23.9 / +1.6 ps
     - +23.1 / +0.8 ps
   * - slice setup, func TT / FF
     - +117.0 / +154.3 ps
     - +117.5 / +156.5 ps
     - +117.5 / +156.5 ps
   * - slice setup, shift SS
     - +1,677.9 ps
     - +1,668.3 ps
     - +1,667.5 ps
   * - slice hold, FF / SS / TT
     - +9.6 / +20.6 / +16.1 ps
     - +6.9 / +14.4 / +11.8 ps
     - +6.9 / +14.4 / +11.8 ps
   * - top setup, func SS
     - +72.4 / +16.9 ps
     - +62.4 / +6.8 ps
     - +62.4 / +6.8 ps
   * - top setup, func TT / FF
     - +183.0 / +230.9 ps
     - +178.5 / +231.3 ps
     - +178.5 / +231.3 ps
   * - top setup, shift SS
     - +676.6 ps
     - +656.0 ps
     - +656.0 ps
   * - top hold, FF / SS / TT, both modes
     - +4.0 / +11.8 / +11.5 ps
     - +9.2 / +23.4 / +16.6 ps
     - +9.2 / +23.4 / +16.6 ps
   * - flat setup, func SS
     - +64.0 / +8.5 ps
     - +58.5 / +3.0 ps
     - +58.5 / +3.0 ps
   * - flat setup, shift SS
     - +676.6 ps
     - +656.0 ps
     - +656.0 ps
   * - flat hold, FF / SS
     - +4.0 / +11.8 ps
     - +6.9 / +14.4 ps
     - +6.9 / +14.4 ps
   * - insertion / skew at SS / skew at FF
     - 572.8 / 80.8 / 76.3 ps
     - 567.3 / 76.7 / 78.2 ps
     - 567.3 / 76.7 / 78.2 ps
   * - port registers from the mean at SS, top / slice
     - 24.6 / 18.4 ps
     - 16.7 / 22.6 ps
     - 16.7 / 22.6 ps
   * - spare flops' arrival at SS, earliest / latest
     -
     - 491.1 / 549.9 ps
     - 491.1 / 549.9 ps
   * - clock slew at TT, slice / top
     - 57.8 / 52.2 ps
     - 59.7 / 49.4 ps
     - 59.7 / 49.4 ps
   * - slew at SS, slice / top
     - 307.9 / 247.0 ps
     - 284.5 / 259.5 ps
     - 284.5 / 259.5 ps
   * - cells, slice / top
     - 23,843 / 20,313
     - 24,308 / 20,617
     - 24,308 / 20,617
   * - cell area, slice / top
     - 3,079.6 / 3,476.9 um2
     - 3,122.6 / 3,509.8 um2
     - 3,122.6 / 3,509.8 um2
   * - slice utilization
     - 51.13%
     - 51.50%
     - 51.50%
   * - SLVT cells, slice / top / hierarchy
     - 0 / 0 / 0%
     - 0 / 0.01 / 0.00% (2 cells in the top)
     - same
   * - power, top with slices
     - 219.5 / 231.4 mW
     - 220.8 / 232.8 mW
     - 220.8 / 232.8 mW
   * - power, slice
     - 24.6 / 25.9 mW
     - 24.8 / 26.1 mW
     - 24.8 / 26.1 mW
   * - leakage, top / slice / hierarchy
     - 0.025 / 0.024 / 0.220 mW
     - 0.026 / 0.025 / 0.222 mW
     - 0.026 / 0.025 / 0.222 mW
   * - IR, slice VDD / VSS
     - 0.64 / 0.57%, 0.68 / 0.61%
     - 0.67 / 0.60%, 0.71 / 0.64%
     - 0.67 / 0.60%, 0.71 / 0.64%
   * - IR, top VDD / VSS
     - 1.19 / 1.03%, 1.26 / 1.09%
     - 1.19 / 1.04%, 1.26 / 1.09%
     - 1.19 / 1.04%, 1.26 / 1.09%
   * - IR across the hierarchy at 1.25 times the power, VDD
     - 2.29 / 2.43%
     - 2.33 / 2.46%
     - 2.33 / 2.46%
   * - hold buffers, slice
     - 310 of 23,843 (1.3%)
     - 402 of 24,312 (1.7%)
     - same, no cell added
   * - hold buffers, top
     - 733 of 20,313 (3.6%)
     - 797 of 20,625 (3.9%)
     - same, no cell added
   * - top hold buffers by class: stream / credit / before T1 / scan shift / slice boundary / other
     - 500 / 8 / 0 / 151 / 0 / 74
     - 520 / 8 / 0 / 158 / 0 / 111
     - same
   * - input hold before repair at FF, stream / credit
     - -20.2 / -19.4 ps
     - -30.4 / -27.4 ps
     - same layout below the metal
   * - spare cells, slice
     -
     - 240 in 24 groups, 0.99% of the cells
     - 1 OR2 used, 215 free, 24 group ties
   * - spare cells, top
     -
     - 240 in 24 groups, 1.16% of the cells
     - 1 TIEHI and 1 TIELO used, 214 free, 24 group ties
   * - farthest point from a spare group, slice / top
     -
     - 14.3 / 23.9 um of 25 um
     - same
   * - verdict, slice
     - SIGNOFF PASS
     - SIGNOFF PASS at both grades
     - SIGNOFF PASS at both grades, frozen check and goals passed
   * - verdict, top
     - SIGNOFF PASS
     - SIGNOFF PASS at both grades
     - frozen check and goals passed, stale pending row failed (see above)

Each figure that revision B does not name apart equals the base's to the
digit shown. Revision B moved the slice's worst setup by 0.8 ps, on the
record input ``rec_valid`` into ``u_issue/head_layout_q``, whose register
takes the reset that the patch's OR2 also loads. The top's setup in mode
shift moved by 5 fs. The thinnest margins of the build are the slice's
setup at 1.2 GHz, +1.6 ps in the base and +0.8 ps in revision B on that
input path, the flat setup at 1.2 GHz inside the slices (+3.0 ps), and
the slice's clock slew at TT, 59.7 ps of 60 ps on the layout table's
select registers.

The slice's setup at 1.2 GHz fell from +8.5 ps in release 1.2 to +1.6 ps.
Its worst path is the record input, whose budget is fixed, into a register
whose clock arrives early, and a hold buffer (``u_issue/hold3671``, 35 ps)
stands in the path. The capture clock arrives 53 ps before the clock of
the reference register from which the input delay counts. Flat hold at FF
rose from +4.0 ps to +6.9 ps and skew across the hierarchy fell from
80.8 ps to 76.7 ps. The spare flops sit inside the tree's spread, neither
its earliest nor its latest sink.

The SLVT pass of the top's clock tree stage swapped two cells, both AND3x2
of lane queue 7, where three paths read under 5 ps. Release 1.2 had none.
The share stays at 0.01% of the top's cells against the cap of 32%.

Revision B
----------

The patch stage found the same spares and nets as in the development
build (run record Revision B in metal only):

.. code-block:: text

   spare cells used: spare_01_or2
   nets touched: 4, of which 4 to route
   [INFO FLW-0034] Held 24432 nets as 605901 special shapes, routing 4 touched nets.
   [INFO FLW-0038] All 4 touched nets are connected, with 0 violations.
   spare cells used: spare_00_tiehi spare_01_tielo
   nets touched: 4, of which 2 to route
   [INFO FLW-0034] Held 23179 nets as 390399 special shapes, routing 2 touched nets.
   [INFO FLW-0038] All 2 touched nets are connected, with 0 violations.

The wiring comparison of each spliced DEF with the base's final DEF found
every untouched net equal, 24,458 nets in the slice and 23,203 in the top,
with every component, pin and special net. The spare check passed on the
final databases of both revisions at both levels ("problems: none"), so
the used spares keep their dont_touch mark.
``make endpoint-slack`` timed each level of both revisions alone, in mode
func at 1.125 GHz, and set every endpoint's slack side by side:

.. code-block:: text

   slice SS: 5831 endpoints in both, 0 only in the base, 0 only in the revision
   slice SS: 93 endpoints moved by 0.05 ps or more; worst slack 23.9 ps before (u_issue/head_layout_q$_SDFFE_PP0P_/D), 23.6 ps after (u_issue/head_layout_q$_SDFFE_PP0P_/D)
     u_issue/credit_count_q[3]$_SDFF_PP0_/D                          279.96 ->    239.21 ps (-40.75)
     u_bist/last_s3_q$_SDFF_PP0_/D                                   670.71 ->    665.22 ps (-5.49)
   slice FF: 55 endpoints moved by 0.05 ps or more; worst slack 6.9 ps before (u_bank_2/u_ram/wd_in[63]), 6.9 ps after (u_bank_2/u_ram/wd_in[63])
     u_issue/credit_count_q[3]$_SDFF_PP0_/D                           56.16 ->     32.89 ps (-23.27)
   top SS: 195 endpoints moved by 0.05 ps or more; worst slack 62.4 ps before (u_lane_queue_1/g_entry[0].u_clock_gate.u_icg_clone_3/ENA), 62.4 ps after
     t1_data[15]$_DFF_P_/D                                           142.23 ->    141.06 ps (-1.17)
     u_tap/state[9]$_DFF_PN0_/D                                    11754.33 ->  11753.35 ps (-0.98)
   top FF: 98 endpoints moved by 0.05 ps or more; worst slack 9.2 ps before (u_lane_queue_4/rec_data[28]$_DFF_P_/SI), 9.2 ps after (u_lane_queue_4/rec_data[28]$_DFF_P_/SI)
     t1_data[15]$_DFF_P_/D                                            64.01 ->     64.50 ps (+0.49)

In the slice, the counter's own bit lost 41 ps of setup and 23 ps of hold,
and the registers behind the reset tree lost up to 5.5 ps of setup, as in
the development build.
In the top, endpoints that the patch does not reach moved by up to 1.2 ps
at SS, the T1 stream register ``t1_data[15]`` and the TAP's state
register among them, and the worst setup and hold endpoints did not move.
Their wiring is unchanged, so the cause lies in the extraction around the
two rerouted nets or in the revision B slice's timing views, and it was
not traced further.

``make mask-layers`` compared the GDS of both revisions cell by cell:

.. code-block:: text

   pqd_slice
   cell pqd_slice: 61 instances differ
   19/0 M1 drawing: 10 shapes differ
   20/0 M2 drawing: 85 shapes differ
   21/0 V1 drawing: 10 shapes differ
   25/0 V2 drawing: 41 shapes differ
   30/0 M3 drawing: 81 shapes differ
   35/0 V3 drawing: 8 shapes differ
   40/0 M4 drawing: 16 shapes differ
   45/0 V4 drawing: 2 shapes differ
   50/0 M5 drawing: 3 shapes differ
   pqd_top
   cell pqd_slice: 61 instances differ
   cell pqd_top: 30 instances differ
   19/0 M1 drawing: 16 shapes differ
   20/0 M2 drawing: 112 shapes differ
   21/0 V1 drawing: 16 shapes differ
   25/0 V2 drawing: 53 shapes differ
   30/0 M3 drawing: 113 shapes differ
   35/0 V3 drawing: 16 shapes differ
   40/0 M4 drawing: 31 shapes differ
   45/0 V4 drawing: 4 shapes differ
   50/0 M5 drawing: 11 shapes differ
   55/0 V5 drawing: 2 shapes differ
   60/0 M6 drawing: 3 shapes differ

A re-spin of the top from the base orders M1 to M6 and V1 to V5, and no
base layer, M7 to M9 or their vias. The abstracts of both levels and the
slice's pin order are equal, byte for byte, in the two revisions.

Pictures
--------

Revision B of the block with its units and spare cells in colour, drawn
from this build's final DEFs by ``make unit-pictures`` with revision B's
build folders, is the README's picture (``pqd_top_units.png``), and the
slice's is beside it (``pqd_slice_units.png``). The static drop of VDD in
revision B's 1.125 GHz sign-off runs (``scripts/ir_map.py``), slice and
top:

.. image:: release_1_3_candidate_slice_ir_vdd.png

.. image:: release_1_3_candidate_top_ir_vdd.png

The slice's worst drop has moved from its north-east corner, where
release 1.2's lay, to the permutation network at mid-height, and the
top's stays at its north edge:

.. code-block:: text

   pqd_slice_b drop/VDD 0.66586 % (at most 0.8), 4.66 mV at u_permute/place1779 (18.63, 144.18)
   pqd_slice_b drop/VSS 0.60271 % (at most 0.8), 4.22 mV at u_permute/place1784 (18.414, 144.45)
   pqd_top_b drop/VDD 1.1941 % (at most 1.6), 8.36 mV at output1771 (499.041, 248.13)
   pqd_top_b drop/VSS 1.035 % (at most 1.6), 7.25 mV at output1388 (417.015, 248.4)

The project's own checks
------------------------

.. code-block:: text

   SCAN PASS top build/pqd_top/6_final.v, slice build/pqd_slice/6_final.v
   SCAN PASS top build/pqd_top_b/6_final.v, slice build/pqd_slice_b/6_final.v
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v: no control output of pqd_top unknown after reset
   XCHECK PASS netlist build/pqd_top_b/6_final.v build/pqd_slice_b/6_final.v: no control output of pqd_top unknown after reset
   spare cells: 240 in 24 groups, 0.99% of 24308 standard cells
   reach: 31084 row points, farthest (17.5, 193.5) at 14.3 um from a group (limit 25.0 um)
   spare cells: 240 in 24 groups, 1.16% of 20617 standard cells
   reach: 49920 row points, farthest (520.6, 242.6) at 23.9 um from a group (limit 25.0 um)
   pqd_issue: 1 of 252 compared signals differ
   pqd_tap: 6 of 180 compared signals differ
   signoff: failed: pqd_top_b pqd_top_b-1200  handoff-signoff

``make figures`` passed every item at both revisions. The hand-off step
failed:

.. code-block:: text

   handoff-signoff: no build/signoff/-1200/activity/activity.tcl; run signoff on -1200 first

Its loop wrote each run name as the shell variable ``$level`` followed by
``_b``, which the shell read as a variable ``level_b`` with no value.
``make handoff`` had already written revision B's views, spare lists and
mask layers, with a manifest that names commit ``6813820`` as clean.
Commit ``c942291`` writes the name as ``${level}`` so that the loop finds
revision B's runs. ``make handoff-signoff`` from that commit, on
the same build folder, rebuilt nothing, wrote the power-virus activity and
IR maps of revision B's four runs into the hand-off and passed. Its
manifest names commit ``c942291`` as clean, while every view in it was
built by the flow of commit ``6813820``, which differs from it only in
``signoff/pending`` and in that hand-off step.

Not run or not checked
----------------------

Release 1.3 is not declared on this build, since two of its eight runs
and the hand-off step failed, each on a fault now mended. A clean build of
the commit that mends both has not run. ``signoff run --release`` has not
run on release 1.3. The cause of the top's endpoint moves in revision B
was not traced. The drop with the banks scaled to the 1.2 GHz clock was
not worked out for this build. The build ran at eight threads only.
