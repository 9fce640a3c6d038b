TREADY from one sample of rst_n
===============================

This record covers the change that takes TREADY's clear and the core
reset from one sample of ``rst_n``, the new run of the top that it needed,
and the sign-off runs of all eight variants that followed.

Cause
-----

The base of release 1.3 cleared ``tready_q`` from a reset stage of its
own, ``u_port_reset_sync/first_stage``, which sampled ``rst_n`` at the row
centre apart from the core's synchronizer at the west end. TREADY was low
at every edge at which T1's accept flag, the decoder and the lane queues
were in reset only while both flops took each fall of ``rst_n`` at the
same ``clk`` edge. Nothing bound the difference between the two paths
from the pin, and a metastable sample in either flop could settle on
either side. Where the port's stage took the fall one edge after the
core's, TREADY was still high at the first edge at which the core's
control was in reset, and the beat taken there was dropped.

A bench of its own (``tests/reset``, ``make reset-skew``) forces the flop
that samples ``rst_n`` for TREADY to take each fall, or each rise, one
edge late, and checks TREADY at every edge at which T1's accept flag is in
reset, over 32 resets at random phases in mid-traffic. On the RTL of
commit ``d01a4f7``, with the port's stage forced, the late fall fails in
every reset:

.. code-block:: text

   fall_late: ERROR: reset 1, edge 3 after the fall: s_axis_tready 1 while T1's accept flag is held in reset (rst_core_n 0, rst_port_n 0, tready stage 0, t1_accept 1), at 33.338 ns
   fall_late: ERROR: reset 1, edge 3 after the fall: beat accepted (s_axis_tvalid 1, s_axis_tready 1) while the decoder (rst_n 0) or lane queues (rst_n 00000000) are in reset, at 33.338 ns
   fall_late: RESET SKEW FAIL fall sampled one edge late: 64 errors in 32 resets
   RESET SKEW FAIL RTL in /tmp/pqd_rtl_d01a4f7/rtl, TREADY stage dut.u_port_reset_sync.first_stage: 1 of 3 cases failed

Fix
---

Commit ``a8bc6b0`` removes ``pqd_port_reset_sync``. ``pqd_reset_sync``
gives its first stage as ``rst_port_n`` beside ``rst_core_n``, and
``tready_q`` is cleared by either. One flop now samples ``rst_n``, so a
fall taken one edge late delays TREADY and the core reset together, and
TREADY still falls at the second edge after ``rst_n`` falls, as the
released testbench requires. The synchronizer moves from the west end to
the decoder's region at the row centre, beside ``tready_q``, so that the
first stage keeps most of the cycle to settle before both registers read
it. The SDC of both modes bounds ``rst_n`` into that one stage, and the
crossing entry names it alone.

The same bench passes on the new RTL in all three cases, and the top's
functional checks pass with it (``signoff run --only
lock,design,bench,coverage,mutants``, items shortened):

.. code-block:: text

   RESET SKEW PASS RTL in rtl, TREADY stage dut.u_reset_sync.first_stage: 3 cases of 32 resets
   PASS  coverage     3 of 3 items passed, 154 s
           pass lines: 99.261 % (at least 90), 537 of 541 covered
           pass branches: 99.216 % (at least 90), 253 of 255 covered
   PASS  mutants      2 of 2 items passed, 428 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Sign-off's reset scheme takes only a chain whose first stage feeds one
flip-flop, and its ``stages`` key must be 2 or more, so it cannot take a
first stage that feeds both the second stage and ``tready_q``. On the
placed top of this change, and then with ``stages = 1`` in a trial copy of
the configuration:

.. code-block:: text

   fail reset/rst_n: rst_n to u_reset_sync.first_stage: stage 1 of 2 (u_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds s_axis_tready, u_reset_sync.second_stage
   error run: [[crossing]] reset/rst_n: stages is 2 or more, and the modes are func, shift

TREADY must fall at the second edge, and from the same sample as the core
reset, so no structure meets both that and the scheme. ``signoff/pending``
lists the item with a ``tool:`` reason, and ``make reset-sample`` stands in.
It times the final netlist in mode ``func`` and requires that ``rst_n``
reach exactly one register, the first stage, and the first stage exactly
two, its second stage and ``tready_q`` (named ``s_axis_tready`` after
synthesis). It fails on the final netlist of commit ``d01a4f7``:

.. code-block:: text

   FAIL  rst_n reaches u_port_reset_sync/first_stage$_DFF_P_, u_reset_sync/first_stage$_DFF_P_
         not allowed: u_port_reset_sync/first_stage$_DFF_P_
   FAIL  u_reset_sync/first_stage reaches u_reset_sync/second_stage$_DFF_P_
         not exactly once: s_axis_tready*
   RESET SAMPLE FAIL /var/cache/ruston-pqd/old_top/6_final.odb: 2 of 2 checks failed

The two copies named in these lines are the RTL and the final database of
that commit's build, taken outside the build folder before the new run.

Build
-----

The top was built again from synthesis in the build folder of commit
``db71f6c``'s build, at eight threads, on that build's slices, whose
layouts and views this change leaves as they were. The synthesized netlist
was written again from commit ``a8bc6b0``, which changes only a comment
after the run began, and was byte for byte the one that the run used, so
no stage after it ran again. Revision B's top was made again on the new
base by the same patch and metal change. Its wiring comparison passed, and
it uses the same two spare ties.

.. code-block:: text

   route fix: 9 cells added, 0 resized, 18 nets touched
   [INFO FLW-0038] All 19 touched nets are connected, with 0 violations.
   metal_eco_wires: wiring of 19 touched nets encoded
   spare cells used: spare_00_tiehi spare_01_tielo
   wiring_compare: PASS

Every variant was signed off again, the slices because their bench runs
the top's RTL. The first runs of ``pqd_top`` and of both grades of
``pqd_top_b`` failed the ``levels`` check besides the open crossing item,
since the slice report
that each reads came from a run on a copy of ``rtl/pqd_top.sv`` from before
the comment change:

.. code-block:: text

   fail pqd_slice: build/signoff/pqd_slice/report.json says PASS, but changed since: rtl/pqd_top.sv
   fail pqd_slice: build/signoff/pqd_slice_b/report.json says PASS, but changed since: build/revision_b/rtl/pqd_top.sv

The runs of ``pqd_slice`` and of both grades of ``pqd_slice_b``, and then
those three top runs, were repeated on the same layouts. The run of
``pqd_top-1200`` stands from the first round.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pqd_top (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pqd_top-1200 (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice_b-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN pqd_top_b (not signed off): 29 passed; open: crossings; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN pqd_top_b-1200 (not signed off): 29 passed; open: crossings; not applicable: antenna, rebuilt, faults, record

Each top variant fails one item of the crossing check, which
``signoff/pending`` lists, and passes every other item and check. The
slices' record checks compared their figures with the rows of the build of
commit ``db71f6c`` and passed, and the top runs wrote new rows. ``make
reset-sample`` on the final databases of both revisions:

.. code-block:: text

   pass  rst_n reaches u_reset_sync/first_stage$_DFF_P_
   pass  u_reset_sync/first_stage reaches s_axis_tready$_SDFF_PP0_, u_reset_sync/second_stage$_DFF_P_
   RESET SAMPLE PASS build/pqd_top/6_final.odb: rst_n is sampled once, and the sample feeds only the second stage and tready_q
   RESET SAMPLE PASS build/pqd_top_b/6_final.odb: rst_n is sampled once, and the sample feeds only the second stage and tready_q

The worst hold path at FF of every top variant is a stream input, against
the register that sign-off takes at FF, which the fix stage now also found
(``fast corner reference: u_lane_queue_1/entry[92]$_DFF_P_/CLK``):

.. code-block:: text

   hold/func/FF 0.005418 ns (at least 0), s_axis_tdata[405] to t1_data[405]$_DFF_P_/D
   setup/func/SS 0.073814 ns (at least 0), t1_keep[34]$_DFF_P_/QN to u_lane_queue_0/busy$_SDFF_PN0_/D
   output_setup/func/SS 0.23461 ns (at least 0), s_axis_tready$_SDFF_PP0_/QN to s_axis_tready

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
     - top of the run record Top input hold reference
     - this build, base
     - this build, revision B
   * - top setup, func SS
     - +75.8 / +20.2 ps
     - +73.8 / +18.3 ps, ``t1_keep[34]`` to ``u_lane_queue_0/busy``
     - +73.8 / +18.3 ps, the same path
   * - top setup, shift SS
     - +661.6 ps
     - +666.1 ps
     - +663.7 ps
   * - top hold at FF / SS / TT, both modes
     - +5.0 / +20.2 / +13.7 ps
     - +5.4 / +25.0 / +17.1 ps
     - same
   * - ``s_axis_tready`` output, setup at SS
     -
     - +234.6 / +179.1 ps
     - same
   * - flat setup, func SS
     - +75.8 / +20.2 ps
     - +73.8 / +18.2 ps, inside the slices +78.5 / +23.0 ps
     - +73.8 / +18.2 ps, inside the slices +78.5 / +22.9 ps
   * - flat hold at FF / SS, func
     - +5.0 / +6.1 ps
     - +5.4 / +23.1 ps
     - +5.4 / +23.2 ps
   * - flat ``scan_en`` to the top's 5,973 SE pins, shift
     - setup +829.9 ps, hold +42.0 ps
     - setup +910.0 ps, hold +22.6 ps
     - same
   * - insertion / skew at SS / skew at FF
     - 564.8 / 68.2 / 66.3 ps
     - 561.8 / 75.4 / 71.1 ps
     - same
   * - top port registers from the mean at SS
     - 30.9 ps
     - 13.9 ps
     - same
   * - clock slew at TT, top
     - 51.9 ps
     - 49.3 ps
     - same
   * - slew at SS, top
     - 238.8 ps
     - 245.3 ps
     - same
   * - top cells, cell area
     - 20,593, 3,510.3 um2
     - 20,556, 3,505.8 um2
     - same, 0 cells added, removed, resized or moved
   * - SLVT cells in the top
     - 0
     - 10 (0.05%)
     - same
   * - top hold buffers: stream / credit / scan shift / other
     - 752 of 20,601: 497 / 8 / 169 / 78
     - 701 of 20,564: 470 / 8 / 148 / 75
     - same, no cell added
   * - input hold before repair at FF, stream / credit
     - -15.9 / -9.9 ps
     - -18.8 / -15.0 ps
     - same layout below the metal
   * - power, top with slices
     - 220.5 / 232.5 mW
     - 220.5 / 232.5 mW
     - 220.5 / 232.5 mW
   * - IR, top VDD / VSS
     - 1.19 / 1.03%, 1.26 / 1.09%
     - 1.19 / 1.03%, 1.26 / 1.09%
     - same
   * - spare cells, top
     - 240 (1.17%), farthest point 23.9 um
     - 240 (1.17%), 23.9 um
     - 1 TIEHI and 1 TIELO used, 214 free
   * - verdict, top
     - SIGNOFF PASS at both grades
     - SIGNOFF OPEN at both grades, crossings
     - SIGNOFF OPEN at both grades, crossings; frozen check and goals passed

The top has 37 cells fewer than before, with 51 hold buffers fewer, and
setup at SS fell by 2.0 ps on a path from T1 into lane 0's busy flag. The
fix stage found 9 hold endpoints under its margin and added 9 cells. The
top now holds 10 SLVT cells from the swap at global route, where the
earlier run held none, so its abstract gains the obstruction layers SLVTN
and SLVTP and is otherwise unchanged. Revision B's metal change moved 37
endpoints at SS, the TAP's ``dr_shift[31]`` by 2.4 ps and ``t1_data[46]``
by 0.5 ps among them (``make endpoint-slack``).

The static drop of VDD in the base top's 1.125 GHz run
(``scripts/ir_map.py``), and the block with its units from this build's
final DEFs (``make unit-pictures``), which is the README's picture:

.. image:: tready_one_reset_sample_top_ir_vdd.png

.. image:: pqd_top_units.png

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Top stage
     - Seconds
   * - synthesis, floorplan, power grid
     - 7, 7, 61
   * - placement, clock tree, global route
     - 73, 657, 59
   * - detailed route, ECO stage
     - 2,128, 2,457
   * - fix stage, finish, views
     - 405, 3, 81

The top's stages ran beside the slices' sign-off runs, and no stage ran
alone.

What failed or went unchecked
-----------------------------

- Every top variant reads SIGNOFF OPEN on ``crossings:reset/rst_n``, so
  the top is not signed off. ``make reset-sample`` stands in for that item
  only.
- Neither the reset skew bench nor ``make reset-sample`` simulates the two
  registers behind the first stage reading it while it still settles. A
  fall can then reach ``rst_core_n`` an edge before TREADY, with the
  probability of a first stage still unresolved after about one cycle.
- The reset skew bench runs on the RTL only, not on a netlist, and not on
  revision B's RTL, whose reset logic is the base's.
- The released testbench accepts TREADY rising as late as the fifth edge after
  ``rst_n`` rises, one edge later than the interface manual's four
  cycles. The reset skew bench holds it to the fourth.
- The first sign-off runs of ``pqd_top`` and both grades of ``pqd_top_b``
  failed ``levels`` on slice reports from before a comment change, and
  were repeated after the slice runs.
- The build is not a clean build of one commit from an empty folder, so it
  cannot declare release 1.3.
