Top input hold reference
========================

This record covers the top's hold miss at FF of the build of commit
``db71f6c`` (run record TREADY reset and scan enable timing), its cause in
the flow, the fix stage that mends it and the top's sign-off runs that
followed, together with a new test of revision B's bench.

Cause
-----

Every top variant of that build missed hold at FF by 0.57 ps on
``s_axis_tuser[1]`` into ``t1_user[1]``, while the top's fix stage had
repaired the same path to +7.1 ps. The path was timed again in a session
like the fix stage's, on the final database with sign-off's SPEF. It read
+7.1 ps with the SPEF read once, and +7.1 ps with the SPEF read for each
corner, although the capture clock then arrived at 361.1 ps, as in
sign-off, instead of 351.9 ps. The launch moved with it, because the input
delay counts from a reference register.

The SDC takes that register from ``at_mean_arrival``, which chooses the
register nearest the mean clock arrival at every corner loaded. Sign-off
times each corner in a session of its own and so takes, at FF, the register
nearest the FF mean. The flow's sessions load both corners and take one
register for both. The two choices on the final top at FF:

.. code-block:: text

   flow, slow and fast loaded:  u_status_snapshot/acknowledge$_SDFF_PN0_/CLK  320.3 ps   input external delay at 320.3
   sign-off, FF alone:          tile_data[442]$_DFF_P_/CLK                     312.6 ps   input external delay at 312.6

Every ``clk`` input's hold was therefore read 7.7 ps better in the flow
than in sign-off. With the fast corner's own reference register, the same
session read the sign-off figure, -0.57 ps on ``t1_user[1]``, and 15 more
endpoints under the fix stage's margin of 5 ps, 14 of them stream inputs.

Fix
---

Commit ``fbd589e`` changes the top's fix stage. It reads the ECO stage's
SPEF for each corner, finds the register nearest the mean arrival at FF on
the extracted wires with the measure of sign-off's SDC procedures, and
sets the minimum delay of every ``clk`` input again from that register,
still 0 as in the SDC. Sign-off reads the committed SDC unchanged. The stage then
repairs hold with its margin of 5 ps as before.

.. code-block:: text

   fast corner reference: tile_data[442]$_DFF_P_/CLK
   worst slack min -9.2
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
       final |       0 |      16 |            0 |    +0.0% |  -4.437 |  -4.437 | t1_data[4]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 16 hold buffers.
       final |       0 |       3 |            0 |    +0.0% |   5.014 |   0.000 | t1_data[20]$_DFF_P_/D
   worst slack min 5.0
   route fix: 19 cells added, 0 resized, 38 nets touched
   [INFO FLW-0038] All 38 touched nets are connected, with 0 violations.

The top was rebuilt from its fix stage, since the stages before it did not
change, and revision B was made again on the new base by the same patch
and metal change.

After the sign-off runs, commit ``26ca231`` moves the choice of register
into ``flow/pqd_top/fast_reference.tcl``, which the fix stage and ``make
input-hold`` both source. The fix stage ran again from it and wrote the
same database, DEF and netlist byte for byte, and its SPEF differed only
in the date line, so no later stage ran again. So did the run from commit
``81a8e2c``, which changes only comments. ``make input-hold``, which
reads the ECO stage's balanced database before repair, had counted the
inputs from the two-corner register as well:

.. code-block:: text

   group    ports  worst    median   needed for 12 ps
   stream     580   -14.4      1.7     26.4     two-corner register, 62 ports under the margin at +20 ps
   stream     580   -15.9      0.3     27.9     register of the FF session, 83 ports under the margin at +20 ps
   credit       8    -9.2     -0.5     21.2     two-corner register
   credit       8    -9.9     -0.4     21.9     register of the FF session

Results
-------

``signoff run`` on all four top variants, each with ``--record``. The base
ran on commit ``ecf0970`` and revision B on commit ``b92dae6``, whose
changes after ``fbd589e`` touch only ``signoff/pending``, revision B's
bench and the documents. Both slice variants of revision B ran again on
commit ``b92dae6`` for the new bench run, and read SIGNOFF PASS at both
grades with the figures of the build of commit ``db71f6c``. The base slice
was not run again, since none of its inputs changed. Worst hold of the
base top at FF, the same in modes ``func`` and ``shift`` and at both
grades:

.. code-block:: text

   hold/func/FF 0.005014 ns (at least 0), s_axis_tdata[20] to t1_data[20]$_DFF_P_/D
   tile_data[442]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.3126
   input external delay                              0.3126

The fix stage's own figure for that endpoint was +5.014 ps as well, so the
flow and sign-off now agree on the top's input hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, 1.125 / 1.2 GHz
     - build of ``db71f6c``
     - this build, base
     - this build, revision B
   * - top setup, func SS
     - +75.8 / +20.2 ps
     - +75.8 / +20.2 ps
     - same
   * - top setup, shift SS
     - +661.6 ps
     - +661.6 ps
     - +661.5 ps
   * - top hold at FF, func and shift
     - -0.57 ps, 1 endpoint
     - +5.0 ps
     - +5.0 ps
   * - top hold at SS / TT
     - +12.5 / +8.0 ps
     - +20.2 / +13.7 ps
     - same
   * - flat hold at FF / SS, func
     - -0.6 / +6.1 ps
     - +5.0 / +6.1 ps
     - same
   * - top cells, cell area
     - 20,577, 3,508.7 um2
     - 20,593, 3,510.3 um2
     - same, 0 cells added, removed, resized or moved
   * - top hold buffers
     - 736 of 20,585 (3.6%)
     - 752 of 20,601 (3.7%)
     - same, no cell added
   * - top hold buffers by class: stream / credit / scan shift / other
     - 482 / 8 / 168 / 78
     - 497 / 8 / 169 / 78
     - same
   * - input hold before repair at FF, stream / credit (``make input-hold``)
     - -14.4 / -9.2 ps
     - -15.9 / -9.9 ps, same layout
     - same layout below the metal
   * - power, top with slices
     - 220.5 / 232.5 mW
     - 220.5 / 232.5 mW
     - 220.5 / 232.5 mW
   * - IR, top VDD / VSS
     - 1.19 / 1.03%, 1.26 / 1.09%
     - 1.19 / 1.03%, 1.26 / 1.09%
     - same
   * - clock slew at TT, top
     - 51.9 ps
     - 51.9 ps
     - same
   * - verdict, top
     - SIGNOFF FAIL at both grades
     - SIGNOFF PASS at both grades
     - SIGNOFF PASS at both grades, frozen check and goals passed

The static drop of VDD in the base top's 1.125 GHz run
(``scripts/ir_map.py``), and the block with its units from this build's
final DEFs (``make unit-pictures``), which is the README's picture:

.. image:: top_input_hold_reference_top_ir_vdd.png

.. image:: pqd_top_units.png

Revision B's bench
------------------

One mutant had survived in revision B's top runs of the earlier build, the
condition ``accept`` inverted where ``skid_kind_q`` loads, in slice 6. With
24 credits no test of the bench put a word in a slice's skid entry while a
word of another kind was offered behind it, which is the only case in
which the skid entry's kind is read wrongly. On the base, the random
credit delays of ``+test=decode +seed=2`` and ``+seed=3`` make such waits
and kill the same mutant.

Commit ``75526a1`` adds ``+test=config_behind_stall`` to revision B's
bench. It holds every receiver, sends 25 records so that the last waits
for a credit at the head of each input buffer, and then offers a codebook,
layout or record word behind a word of another kind, in five cases, with
records that read the rewritten codeword or layout after each. Sign-off
allows twelve bench runs, and revision B's list had twelve, so commit
``b92dae6`` runs the test after ``+test=credit_share`` in that test's run
(``+then=config_behind_stall``). The run passes on revision B and fails on
a copy whose slice 6 loads ``skid_kind_q`` when ``accept`` is low:

.. code-block:: text

   +test=credit_share +then=config_behind_stall  BENCH PASS                                         0.34 s
   +test=credit_share +then=config_behind_stall  BENCH FAIL config_behind_stall: too many errors    0.35 s
   BENCH FAIL config_behind_stall cycle 3312 (2944.368 ns): codebook word in the skid entry, record behind it: slice 6 delivered 27 tiles for 26 records

The twelve runs of the earlier list all pass on that copy. In revision
B's top sign-off runs of this build the mutant is caught by that run, and
the mutants check reads 100% (30 of 30) at both grades.

``make endpoint-slack`` timed each level of both revisions alone at
1.125 GHz, as in the earlier build:

.. code-block:: text

   top SS: 43 endpoints moved by 0.05 ps or more; worst slack 75.8 ps before, 75.8 ps after
     t1_data[27]$_DFF_P_/D                                           124.20 ->    122.41 ps (-1.79)
     u_tap/dr_shift[1]$_DFFE_PP_/D                                   706.73 ->    705.58 ps (-1.15)
   top FF: 1 endpoints moved by 0.05 ps or more; worst slack 4.9 ps before (t1_data[20]$_DFF_P_/D), 4.9 ps after

The inputs' reference register is the same in both revisions, since only
43 endpoints moved and every input endpoint would move with a new one.
The cause of the move on ``t1_data[27]`` was not traced.

The fix stage took 100 s, the finish stage 3 s, and revision B's metal
change of the top 49 s. Each top sign-off run took about 48 minutes, most
of it in DRC, with the two grades of one revision side by side.

What failed or went unchecked
-----------------------------

- The top's ECO stage still repairs hold with both corners loaded, the
  SPEF read once and the two-corner reference register, so on this
  layout it read the ``clk`` inputs' hold 7.7 ps better than sign-off and
  left 19 endpoints under the fix stage's margin. The fix stage repairs
  them. Moving the same reading into the ECO stage would repeat that
  stage's hour and was left for its next change.
- The slice's ECO and fix stages read their SPEF once for both corners
  too. On the slice's final database the register nearest the mean at FF
  is the one that the two-corner session takes,
  ``u_layout_table/committed[60]``, and the slice's worst input hold at
  FF is +33.3 ps, so its sign-off did not depend on it. Its stages were
  not changed, since a change would rebuild the slice and then the top.
- The fix stage's reference register comes from the measure of each
  register's clock arrival in sign-off's SDC procedures, which the SDC
  sources. A later version of those procedures could choose otherwise,
  and the stage prints its choice so that a difference shows.
- ``+test=config_behind_stall`` runs only in revision B's bench, whose
  base file is locked, and only as the second test of a run, where the
  reference model keeps the first test's name in its messages. The test
  does not see the skid entry itself. It sets the condition up from the
  specification's input buffer and checks it by the tile count while the
  receivers are held, and it releases them after a fixed 30 cycles.
- This is not a clean build of one commit from an empty build folder, so
  it cannot declare release 1.3.
