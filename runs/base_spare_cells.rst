Base with spare cells
=====================

The base of release 1.3 is release 1.2's function with 24 groups of ten
spare cells at each level and the IDCODE version field on four kept tie
cells (specification, section Spare cells and metal-only changes). This
build started from the main line rebuild's build folder, so make redid the
slice from its floorplan, whose inputs had changed with the shared sort
procedure, and the top from synthesis, on eight threads.

First sign-off of the slice
---------------------------

The spares went in after global placement as planned. The legalizer moved
cells by 0.2 um on average and 1.4 um at most, and the slice's outline and
pins stayed those of release 1.2. The full sign-off runs of the slice then
failed three checks that release 1.2 had passed:

.. code-block:: text

   fail hold/func/FF: -0.010423 ns (at least 0), u_issue/head_data[63]$_DFFE_PP_/QN to u_bank_2/u_ram/wd_in[63]
   fail setup/func/SS: -0.001462 ns (at least 0), rec_valid to u_issue/head_layout_q$_SDFFE_PP0P_/D
   fail slew/func/TT: 69.744 ps (at most 60), u_bank_3/read_data[28]$_DFF_P_/CLK; 34 of 2585 pins over

The setup miss is the 1.2 GHz grade's. All three come from the spares'
small displacement, and none from the spares themselves. The ECO stage
repairs hold on the extraction before its full reroute. It ended 3.2 ps
short of its 12 ps margin on a scan enable pin ("Unable to repair all
hold checks within margin"), and the full reroute that followed moved the
write data of bank 2, whose clock arrives late through the bank's own
clock buffer, to -12.7 ps in the flow's own report. The tree stage sizes
the gate level for arrival alone, and it gave one cloned clock gate of
bank 3's read registers an ICGx1, which drives its 15 pins at 69.7 ps at
TT on the routed wires (release 1.2 had an ICGx2 there).

Fix stage after the reroute
---------------------------

A repair on the final wires must not be followed by another full reroute,
which would move slack again. The fix stage therefore reuses the held
routing of a metal-only change. On the final extraction it upsizes every
clock gate or cluster buffer whose pins read over 88 ps at SS (the ratio
of that gate's 102.6 ps at SS to its 69.7 ps at TT, applied to the 60 ps
limit), repairs setup with a 2 ps margin and hold with 5 ps, legalizes the
new and resized cells alone, and routes only the nets that changed, with
every other net held as special wiring. A held net that runs across a new
cell's pin is released for a second pass. The routed nets are encoded into
the hierarchical database, and its DEF must equal the spliced DEF.

.. code-block:: text

   clock slew: u_bank_3/u_gate_s3.u_icg_clone_2 from ICGx1_ASAP7_75t_L to ICGx2_ASAP7_75t_L, 53.8 ps at its pins, 102.6 ps before
   clock slew: clkbuf_free_7 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 62.4 ps at its pins, 89.9 ps before
   clock slew: clkbuf_level0_8 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, 67.8 ps at its pins, 88.1 ps before
   clock slew: clkbuf_level0_9 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, 74.2 ps at its pins, 96.8 ps before
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 11 hold buffers.
   route fix: 11 cells added, 5 resized, 34 nets touched
   [INFO FLW-0038] All 37 touched nets are connected, with 0 violations.

Three held nets were released for the second pass. The stage took 727 s,
most of it in the two scratch routes. The first tries of the stage are
kept here because they failed: a global router callback crashed the setup
repair (signal 11 in ``addDirtyNet``) until the session ran a global route
of its own, a first limit of 70 ps at SS upsized 39 drivers and, through
a name missing from the size list, downsized two root buffers, and one
release in the same session left the released net without a guide
(DRT-0218). A second run of the stage with its procedures moved into
``flow/route_fix.tcl`` wrote the same slice DEF byte for byte.

In the top the ECO stage left -10.7 ps of hold at FF on the T1 registers
of the stream inputs. The top's fix stage first repaired with the kit's
delay cells alone, which stopped at -1.4 ps on ``t1_keep[21]``, and its
second run added a repair with buffers after it, as the ECO stage does:

.. code-block:: text

   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   worst slack max 6.8
   worst slack min 5.1
   route fix: 38 cells added, 0 resized, 76 nets touched

Results
-------

The full sign-off runs of the base, all on this build's final databases:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Release 1.2
     - Base
     - Release 1.2, 1.2 GHz
     - Base, 1.2 GHz
   * - slice setup, func SS
     - +33.4 ps
     - +34.9 ps
     - +8.5 ps
     - +12.6 ps
   * - slice hold, FF
     - +9.6 ps
     - +6.5 ps
     - same
     - same
   * - slice clock slew, TT
     - 57.8 ps
     - 59.2 ps
     - same
     - same
   * - slice cells, cell area
     - 23,843, 3,079.6 um2
     - 24,294, 3,120.8 um2
     - same
     - same
   * - slice utilization
     - 51.13%
     - 51.49%
     - same
     - same
   * - slice IR drop, worst rail
     - 0.64%
     - 0.65%
     - 0.68%
     - 0.68%
   * - top setup, func SS
     - +72.4 ps
     - +62.4 ps
     - +16.9 ps
     - +6.8 ps
   * - top setup, shift SS
     - +676.6 ps
     - +656.0 ps
     - same
     - same
   * - top hold, FF
     - +4.0 ps
     - +9.2 ps
     - same
     - same
   * - top cells, cell area
     - 20,313, 3,476.9 um2
     - 20,617, 3,509.8 um2
     - same
     - same
   * - top IR drop, worst rail
     - 1.19%
     - 1.19%
     - 1.26%
     - 1.26%
   * - power at TT, top with slices
     - 219.5 mW
     - 220.7 mW
     - 231.4 mW
     - 232.7 mW
   * - verdict, both levels
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The static drop of VDD at the workload's power, from the 1.125 GHz runs
(``scripts/ir_map.py``), slice and top:

.. image:: base_spare_cells_slice_ir_vdd.png

.. image:: base_spare_cells_top_ir_vdd.png

The spares cost each slice 451 cells and 41.2 um2 of cell area with the
hold and fix buffers that came with them, 0.36 points of utilization, and
1.2 mW of the power of the top with its slices. The top's setup at 1.2 GHz fell from
+16.9 ps to +6.8 ps, the thinnest margin of the build.

``make figures`` on the base's sign-off netlists and parasitics:

.. code-block:: text

   func  SS  setup     62.4 ps  TNS       0.0 ps  hold     12.5 ps  TNS       0.0 ps  pass
   func  FF  setup    231.3 ps  TNS       0.0 ps  hold      6.5 ps  TNS       0.0 ps  pass
   func-1200 SS  setup      6.8 ps  TNS       0.0 ps  hold     12.5 ps  TNS       0.0 ps  pass
   SS  insertion delay                      578.7 ps  at most 595.0 ps pass
   SS  skew                                  88.4 ps  at most 100.0 ps pass
   SS    earliest u_slice_5/spare_04_flop
   SS  slice part, largest copy             279.3 ps
   SS  spare flops, earliest                490.2 ps
   SS  spare flops, latest                  559.0 ps
   SS    216 spare flops, earliest u_slice_5/spare_04_flop, latest u_slice_1/spare_18_flop

Flat hold at FF rose from +4.0 ps in release 1.2 to +6.5 ps. Skew across
the hierarchy rose from 80.8 ps to 88.4 ps and insertion from 572.8 ps to
578.7 ps. The earliest sink is now a spare flop, whose cluster buffer
drives few pins, and the slice's own part of the tree grew from 264.4 ps
to 279.3 ps with the fix stage's larger clock gates. Both stay within
their limits, but the spare flops are the tree's earliest sinks, and the
balance does not yet count them apart.

Spare cells
-----------

The spare groups are drawn in magenta, from the final DEFs by
``flow/unit_picture.py``:

.. image:: base_spare_cells_slice.png

.. image:: base_spare_cells_top.png

``scripts/check_spares.tcl`` on the final databases:

.. code-block:: text

   spare cells: 240 in 24 groups, 0.99% of 24294 standard cells
   reach: 31084 row points, farthest (17.5, 193.5) at 14.3 um from a group (limit 25.0 um)
   spare cells: 240 in 24 groups, 1.16% of 20617 standard cells
   reach: 49920 row points, farthest (520.6, 242.6) at 23.9 um from a group (limit 25.0 um)

The check fails on a slice database in which four groups were moved to
the south-west corner and one spare removed:

.. code-block:: text

   problems: 2
     spare_02 has no and2
     the point (34.5, 114.1) lies 29.8 um from the nearest group, over 25.0 um

What was not run
----------------

The scan shift and the four-state check ran on the final netlists of both
revisions, outside make, since make would first have redone the stages
whose scripts changed after this build:

.. code-block:: text

   SCAN PASS top build/pqd_top/6_final.v, slice build/pqd_slice/6_final.v
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v: no control output of pqd_top unknown after reset
   SCAN PASS top build/pqd_top_b/6_final.v, slice build/pqd_slice_b/6_final.v
   XCHECK PASS netlist build/pqd_top_b/6_final.v build/pqd_slice_b/6_final.v: no control output of pqd_top unknown after reset

This is a development build, not a clean one: it started from an earlier
build folder, and the slice's fix stage and the top's from the ECO stage on
were run by hand after their scripts changed. ``make hold-buffers``,
``make input-hold`` and the hand-off were not run on it, and the endpoint
comparison covers the slice alone. The candidate build of release 1.3
repeated the base from a clean checkout, and its figures, not these, stand
in the README (run record Release 1.3 candidate build).
