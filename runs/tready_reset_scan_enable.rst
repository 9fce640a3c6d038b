TREADY reset and scan enable timing
===================================

This record covers two changes to release 1.3's base, made in a new run of
both levels, and the build that then ran signoff on the base and revision
B of both levels at both grades.

TREADY at a core reset
----------------------

The locked testbench checks that ``s_axis_tready`` is low from the second
rising edge after ``rst_n`` falls. On the RTL of the candidate build,
``tready_q`` took the core reset at the same edge as T1's accept flag, so
TREADY was still high at the first edge at which T1 and the decoder were
in reset, and a beat taken there was dropped. ``signoff run --only bench``
on the top with the locked bench and that RTL:

.. code-block:: text

   FAIL  bench        12 of 15 items passed, 201 s
           fail run/test=core_reset: BENCH FAIL core_reset cycle 771 (685.419 ns): s_axis_tready high in core reset ...
           fail run/test=resets: BENCH FAIL resets cycle 166 (147.574 ns): s_axis_tready high in core reset ...
           fail run/test=bist: BENCH FAIL bist cycle 5489 (4879.721 ns): s_axis_tready high in core reset ...

Commit ``cc2beeb`` gives TREADY a reset stage of its own,
``pqd_port_reset_sync``, a plain flop that samples ``rst_n`` beside
``tready_q`` at the row centre. ``tready_q`` is its second stage and is
cleared at the edge at which ``rst_core_n`` falls (specification, section
Resets). The top's bench then passed all 15 runs, revision B's patched
bench all 16, and coverage and mutants passed (100%, 30 of 30). The
crossing check reads the new stage as a second reset synchronizer whose
second stage is gated by the core reset, the BIST hold and the lane queues'
busy flags. Listed without those three as ``gated_by``, it fails on the
placed top:

.. code-block:: text

   fail reset/rst_n: rst_n to u_port_reset_sync.first_stage: logic between stage 1
   (u_port_reset_sync.first_stage) and s_axis_tready takes u_bist_ctrl.hold,
   u_lane_queue_0.busy, u_lane_queue_1.busy and 6 more (a clear or an enable goes under gated_by)

The slice needed no change, since its ``rec_ready`` register reads the
slice's ``rst_n`` port directly and falls one edge before the slice's
reset register ``rst_q``. The placed top holds the stage 16 um from
``tready_q``, inside the decoder's region at the row centre.

scan_en in mode shift
---------------------

Both modes held ``scan_en`` by case analysis, so no path from the
``scan_en`` pin to an SE pin was timed, and the slice's views carried no
arc of its ``scan_en`` pin. The same commit holds only ``scan_mode`` in mode
``shift`` at both levels, gives ``scan_en`` the shift budget of 3 ns, and
writes the views of both levels with ``scan_en`` free.

The first slice built with these constraints showed why the SE
distribution had never been timed. ``repair_design`` had strung the
slice's 2,592 SE pins along one chain of 21 ``BUFx24`` load buffers, and
the slice alone met setup in mode shift by 35.7 ps at SS:

.. code-block:: text

     4    9.8   28.7   45.5 3294.3 v input2291/Y (BUFx8_ASAP7_75t_R)
    36   43.2   42.3   56.9 3351.2 v load_slew2631/Y (BUFx24_ASAP7_75t_R)
    37   48.4   35.2   90.4 3441.6 v load_slew2628/Y (BUFx24_ASAP7_75t_R)
   ...
    48   56.3   48.0   89.3 5103.7 v wire2590/Y (BUFx24_ASAP7_75t_R)
                77.9   20.0 5123.7 v tile_valid$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
                              35.7   slack (MET)

The slice's views then gave ``scan_en`` a setup arc of 1,688 to 1,798 ps,
and the top's placed database, timed in mode shift with ideal clocks,
missed setup into every slice's ``scan_en`` pin, by up to 435.8 ps at
``u_slice_7``. Commit ``14ae86d`` builds the slice's scan enable as a tree
at placement: a leaf buffer for each 32 SE pins and a branch buffer for
each 16 leaves, both grouped by location, 6 branch and 81 leaf buffers in
all. On the same global placement the tree reaches every SE pin in 383 ps
at SS, and the view's setup arc fell to 171 ps.

Two more fixes followed from the slice's first sign-off runs on the tree.
Commit ``838f3e8`` lowers the fix stage's clock slew limit from 88 ps to
82 ps at SS, since the new placement left ``clkbuf_free_13``'s cluster at
61.7 ps at TT against the limit of 60 ps, with 84.8 ps at SS. Commit
``db71f6c`` gives each tree net a name of its own, since the place stage
had named it after its buffer and yosys stopped on the final netlist in
every netlist check, and it repairs the slew of the test nets on the
extracted wires, with ``scan_en`` and ``scan_mode`` freed. One
``scan_mode`` net in the permutation network had read 325.5 ps at FF on the
SE pins of 13 clock gates, against 320 ps, and one buffer split it.

Build
-----

The build ran in one checkout of commit ``db71f6c`` at eight threads, with
``SIGNOFF_FLAGS=--record``, since the timed endpoints of every run grew
with the ``scan_en`` paths (the slice's from 11,662 to 14,223) and no
earlier row of ``runs/signoff.csv`` could hold. It is not a clean build.
The slice's stages up to global placement come from the first attempt in
the same build folder, and its stages from placement and from the fix
stage on were redone as each commit above changed them, each stage again
only when the content of its inputs changed. The top's stages up to
detailed routing come from the run on the slice of commit ``14ae86d``,
whose early views the later slices left unchanged, and its ECO stage on
was redone on the final slice. The last ``make -j2 THREADS=8 signoff`` ran
once the slice was final, and ``make hold-buffers input-hold`` followed on
the same build.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pqd_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL pqd_top-1200 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_slice_b-1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check has nothing to compare in a run that writes its figures.
Both grades of the top failed one hold endpoint at FF, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.000567 ns (at least 0), s_axis_tuser[1] to t1_user[1]$_DFF_P_/D; 1 of 12879 endpoints miss, by 0.000567 ns in all
   fail hold/shift/FF: -0.000567 ns (at least 0), s_axis_tuser[1] to t1_user[1]$_DFF_P_/D; 1 of 18860 endpoints miss, by 0.000567 ns in all

The top's fix stage had repaired hold to +7.1 ps on its own extraction of
the routed top, and on that extraction this path reads +7.1 ps, with the
register's clock at 351.9 ps at FF. The flat figures, on signoff's
extraction, put that clock at 361.1 ps. Each side reads one extraction for
every corner, and the two extractions differ, which was not traced
further. The repair's margin of 5 ps does not cover the difference.
``signoff/pending`` lists the endpoint, and the flat figures show the same
path at -0.6 ps.

Results
-------

The candidate build is commit ``6813820``'s (run record Release 1.3
candidate build). Setup and hold are signoff's, at SS for setup and FF for
hold unless named. Where a row's name gives no list, a pair gives the
1.125 GHz grade before the 1.2 GHz grade. Flat figures, insertion, skew,
port registers, utilization and SLVT share are ``make figures`` on the
base's sign-off netlists and parasitics. Revision B's column names only
what differs from this build's base.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Candidate base
     - Base
     - Revision B
   * - slice setup, func SS
     - +23.9 / +1.6 ps
     - +22.9 / +0.6 ps
     - +23.0 / +0.8 ps
   * - slice setup, shift SS
     - +1,668.3 ps, no ``scan_en`` path
     - +1,478.0 ps, ``scan_en`` to an SE pin
     - same
   * - slice hold, FF / SS / TT
     - +6.9 / +14.4 / +11.8 ps
     - +7.8 / +24.2 / +17.0 ps
     - same
   * - top setup, func SS
     - +62.4 / +6.8 ps
     - +75.8 / +20.2 ps
     - same
   * - top setup, shift SS
     - +656.0 ps
     - +661.6 ps
     - same
   * - top hold, FF / SS / TT, both modes
     - +9.2 / +23.4 / +16.6 ps
     - -0.6 / +12.5 / +8.0 ps
     - same
   * - flat setup, func SS
     - +58.5 / +3.0 ps
     - +75.8 / +20.2 ps, inside the slices +78.5 / +23.0 ps
     - same
   * - flat hold, func FF / SS
     - +6.9 / +14.4 ps
     - -0.6 / +6.1 ps
     - same
   * - flat ``scan_en`` to the top's 5,973 SE pins, shift
     -
     - setup +829.9 ps at SS, hold +42.0 ps at FF
     - same
   * - flat ``scan_en`` to the slices' 20,488 SE pins, shift
     -
     - setup +741.4 ps at SS, hold +191.8 ps at FF
     - same
   * - insertion / skew at SS / skew at FF
     - 567.3 / 76.7 / 78.2 ps
     - 564.8 / 68.2 / 66.3 ps
     - same
   * - port registers from the mean at SS, top / slice
     - 16.7 / 22.6 ps
     - 30.9 / 23.9 ps
     - same
   * - clock slew at TT, slice / top
     - 59.7 / 49.4 ps
     - 55.3 / 51.9 ps
     - same
   * - slew at SS, slice / top
     - 284.5 / 259.5 ps
     - 307.7 / 238.8 ps
     - same
   * - cells, slice / top
     - 24,308 / 20,617
     - 24,189 / 20,577
     - same
   * - cell area, slice / top
     - 3,122.6 / 3,509.8 um2
     - 3,097.6 / 3,508.7 um2
     - same
   * - slice utilization
     - 51.50%
     - 51.29%
     - same
   * - power, top with slices
     - 220.8 / 232.8 mW
     - 220.5 / 232.5 mW
     - 220.5 / 232.5 mW
   * - leakage, top / slice / hierarchy
     - 0.026 / 0.025 / 0.222 mW
     - 0.026 / 0.025 / 0.222 mW
     - same
   * - IR, slice VDD / VSS
     - 0.67 / 0.60%, 0.71 / 0.64%
     - 0.65 / 0.57%, 0.69 / 0.61%
     - same
   * - IR, top VDD / VSS
     - 1.19 / 1.04%, 1.26 / 1.09%
     - 1.19 / 1.03%, 1.26 / 1.09%
     - same
   * - IR across the hierarchy at 1.25 times the power, VDD
     - 2.33 / 2.46%
     - 2.30 / 2.44%
     - same
   * - verdict, slice
     - SIGNOFF PASS at both grades
     - SIGNOFF PASS at both grades
     - SIGNOFF PASS at both grades, frozen check and goals passed
   * - verdict, top
     - SIGNOFF PASS at both grades
     - SIGNOFF FAIL at both grades, one hold endpoint
     - SIGNOFF FAIL at both grades on the same endpoint, frozen check and goals passed
   * - revision B against the base: layers, pins, pin order, outline
     -
     -
     - 0 changes at both levels
   * - revision B against the base: cells added, removed, resized, moved
     -
     -
     - 0, 0, 0, 0 at both levels, 4 nets rerouted at each
   * - hold buffers, slice
     - 402 of 24,312 (1.7%)
     - 338 of 24,193 (1.4%)
     - same, no cell added
   * - hold buffers, top
     - 797 of 20,625 (3.9%)
     - 736 of 20,585 (3.6%)
     - same, no cell added
   * - top hold buffers by class: stream / credit / scan shift / other
     - 520 / 8 / 158 / 111
     - 482 / 8 / 168 / 78
     - same
   * - input hold before repair at FF, stream / credit
     - -30.4 / -27.4 ps
     - -14.4 / -9.2 ps
     - same layout below the metal
   * - spare cells, slice / top
     - 240 (0.99%) / 240 (1.16%)
     - 240 (0.99%) / 240 (1.17%)
     - slice 1 OR2 used, 215 free; top 1 TIEHI and 1 TIELO used, 214 free
   * - farthest point from a spare group, slice / top
     - 14.3 / 23.9 um of 25 um
     - 14.3 / 23.9 um
     - same

The slice's setup at 1.2 GHz fell from +1.6 ps to +0.6 ps, on the record
input ``rec_valid`` into ``u_issue/head_layout_q`` as in the candidate
build, and revision B reads +0.8 ps there. The top's setup rose by 13.4 ps
at both grades, and its cell area moved by 1.1 um2. The slice has 119
cells fewer, with 64 hold buffers fewer and the scan enable tree's 87
buffers in place of the chain's 21. The top has no SLVT cell, where the
candidate had two. Its worst stream input before hold repair improved by
16 ps, and its stream inputs hold 38 hold buffers fewer.

The slice's worst setup path in mode shift is now a ``scan_en`` path, from
its sign-off run at SS:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_full.g_lane[30].u_lane/result[0]$_DFF_P_
                              3.0000    3.2497 v input external delay
     2   14.4998    0.0648    0.0450    3.2960 v input2291/Y (BUFx3_ASAP7_75t_R)
     3   24.5750    0.0331    0.0686    3.3646 v wire2571/Y (BUFx12f_ASAP7_75t_R)
     3   27.7493    0.0304    0.0811    3.4458 v wire2570/Y (BUFx12f_ASAP7_75t_R)
    16   28.3931    0.0405    0.1056    3.5514 v scan_enable_branch_4/Y (BUFx12f_ASAP7_75t_R)
    32   43.7241    0.0923    0.0781    3.6295 v scan_enable_leaf_65/Y (BUFx6f_ASAP7_75t_R)
                    0.0981    0.0130    3.6425 v g_full.g_lane[30].u_lane/result[0]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
                                        1.4780   slack (MET)

``make figures`` lists the ``scan_en`` paths of mode ``shift`` across the
hierarchy, on the sign-off netlists and parasitics of both levels:

.. code-block:: text

   shift SS  scan_en to the top     5973 SE pins  setup    829.9 ps at tile_data[1504]$_DFF_P_/SE  hold    111.1 ps at u_lane_queue_0/write_pointer[1]$_SDFFE_PN0P_/SE
   shift SS  scan_en to the slices 20488 SE pins  setup    741.4 ps at u_slice_7/g_full.g_lane[30].u_lane/result[0]$_DFF_P_/SE  hold    410.7 ps at u_slice_1/u_bank_0/read_data[12]$_DFF_P_/SE
   shift FF  scan_en to the top     5973 SE pins  setup   1317.2 ps at tile_data[1504]$_DFF_P_/SE  hold     42.0 ps at u_lane_queue_0/write_pointer[1]$_SDFFE_PN0P_/SE
   shift FF  scan_en to the slices 20488 SE pins  setup   1250.6 ps at u_slice_7/g_full.g_lane[30].u_lane/result[0]$_DFF_P_/SE  hold    191.8 ps at u_slice_1/u_bank_0/read_data[12]$_DFF_P_/SE

The same session with the constraints of mode ``shift`` from before commit
``cc2beeb``, which held ``scan_en`` at 1, stops as it should:

.. code-block:: text

   FAIL  scan_en has no setup path to the top's scan flops in mode shift

Revision B's patch used the same spares as in the candidate build, and
the wiring comparison and the spare check passed at both levels. ``make
endpoint-slack`` timed each level of both revisions alone at 1.125 GHz:

.. code-block:: text

   slice SS: 51 endpoints moved by 0.05 ps or more; worst slack 22.9 ps before (u_issue/head_layout_q$_SDFFE_PP0P_/D), 23.0 ps after
     u_issue/credit_count_q[3]$_SDFF_PP0_/D                          240.58 ->    200.13 ps (-40.45)
     u_bist/done$_SDFF_PP0_/D                                        588.37 ->    581.33 ps (-7.04)
   slice FF: 27 endpoints moved by 0.05 ps or more; worst slack 7.8 ps before (u_bank_0/u_ram/wd_in[15]), 7.8 ps after
     u_issue/credit_count_q[3]$_SDFF_PP0_/D                           56.30 ->     36.43 ps (-19.87)
   top SS: 43 endpoints moved by 0.05 ps or more; worst slack 75.8 ps before, 75.8 ps after
     t1_data[27]$_DFF_P_/D                                           124.20 ->    122.41 ps (-1.79)
     u_tap/dr_shift[1]$_DFFE_PP_/D                                   706.73 ->    705.58 ps (-1.15)
   top FF: 1 endpoints moved by 0.05 ps or more; worst slack -0.7 ps before (t1_user[1]$_DFF_P_/D), -0.7 ps after

As in the candidate build, the registers behind the slice's reset tree
lose setup to the spare OR2's load, here up to 7.0 ps, and untouched
endpoints of the top move by up to 1.8 ps for a cause that was not
traced. ``make mask-layers`` found metal and via layers M1 to M5 and V1 to
V4 changed at both levels. In the candidate build the top's patch also
reached M6 and V5.

The static drop of VDD in revision B's 1.125 GHz sign-off runs
(``scripts/ir_map.py``), slice and top, and the base's units from this
build's final DEFs (``make unit-pictures``), which is the README's picture:

.. image:: tready_reset_scan_enable_slice_ir_vdd.png

.. image:: tready_reset_scan_enable_top_ir_vdd.png

.. image:: pqd_top_units.png

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, seconds
     - Slice
     - Top
   * - synthesis, floorplan, power grid
     - 33, 18, 37
     - 11, 11, 113
   * - global placement, placement
     - 201, 56
     - 131
   * - clock tree, global route
     - 680, 102
     - 959, 74
   * - detailed route
     - 851
     - 2,975
   * - ECO stage
     - 999
     - 3,478
   * - fix stage, finish
     - 273, 36
     - 104, 4

The slice's stages ran beside the top's and beside sign-off runs of
earlier slices, and the top's ECO stage beside the slice's four sign-off
runs, so no stage ran alone.

What failed or went unchecked
-----------------------------

- The top misses hold at FF by 0.57 ps on one endpoint in every variant,
  which ``signoff/pending`` lists, and the flat figures show it.
- One mutant survived in both runs of revision B's top, ``accept``
  inverted as the condition of an ``if`` in ``pqd_issue`` that loads
  ``skid_kind_q``, and the check passed at its percentage. No test was
  added for it.
- The difference between the flow's and signoff's extraction of the top's
  clock wires was not traced.
- The slice's views and abstracts of this build were not compared with
  the candidate build's, whose build folder no longer exists.
- The build is not a clean build of one commit from an empty folder, so
  it cannot declare release 1.3.
