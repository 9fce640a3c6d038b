Release 1.1 build
=================

The release 1.1 build ran ``make -j2 THREADS=8 signoff`` once on a clean
checkout of commit ``cdb87fc``, with an empty build folder. That commit
carries the top's hold repair on the balanced tree with the scan chains
stitched by stretches of the row (run record Top hold repair on the
balanced tree, fourth run), and the code cleanups made after release 1.0.
The RTL is that of commit ``57ba397``, and the testbench is that of
release 1.0. The build took 2 h 15 min at eight threads, with make
running two jobs at a time, and ended with "signoff: no step failed".
Every figure through a bank rests on the bank's typical-only view and is
an estimate.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS 40 chains shift, lengths as in the netlist, and all 26461 flops capture their D pins
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v: no control output of pqd_top unknown after reset
   manifest: 34 files, commit cdb87fc2afa1fe81ab7690de21e1f9096afb041e (clean), written to build/handoff/manifest.rst
   signoff: no step failed; each level's verdict is the last line of its run

The top's ``record`` check compared the run's main figures with those in
``runs/signoff.csv``, which the fourth run had renewed, and passed.

.. code-block:: text

   cell_area_um2   pass  3473.2, recorded as 3473.2 (within 69.5)
   power_mw        pass  219.97, recorded as 219.97 (within 4.4)
   setup_slack_ns  pass  0.031823, recorded as 0.031823 (within 0.0178)
   hold_slack_ns   pass  0.006133, recorded as 0.006133 (within 0.0178)

After the build, ``signoff run --release`` judged both levels again on the
same build folder, into folders of its own, with the release bars, under
which an open item fails. Both read SIGNOFF PASS with the same checks,
and each ``report.json`` marks the run as a release.

Reproduction
------------

The slice's final database, netlist, abstract and timing views equal
those of release 1.0 byte for byte. The top's databases from placement to
the final one equal those of the fourth run, and so do its netlist,
abstract and timing views. The abstract of the top also equals release
1.0's, since the pins did not move. The GDS and SPEF files differ only in
their time stamps. Each level's ``report.json`` equals that of the fourth
run's sign-off, apart from the RTL simulation time, and the three reports
of ``make figures`` equal that run's byte for byte.

.. code-block:: text

   file                        SHA-256, first 16 digits   equal to
   pqd_slice/6_final.odb       5bd9d1bfb0b54238           release 1.0
   pqd_slice/6_final.v         93fb0643a2f76f69           release 1.0
   pqd_slice/pqd_slice.lef     1baf18be8aa7dfa0           release 1.0
   pqd_slice/pqd_slice_ss.lib  78b0164199f0366b           release 1.0
   pqd_slice/pqd_slice_ff.lib  3f4654ec064de212           release 1.0
   pqd_top/5_2_route.odb       a9a59b3d60078db6           fourth run
   pqd_top/5_3_eco.odb         eec56e482c690de7           fourth run
   pqd_top/6_final.odb         3ee2b39d3bb4f2fd           fourth run
   pqd_top/6_final.v           8256d14bdaf114c9           fourth run
   pqd_top/pqd_top.lef         51be2d86666b80e2           fourth run, release 1.0
   pqd_top/pqd_top_ss.lib      394dfaee6de40028           fourth run
   pqd_top/pqd_top_ff.lib      ba4d1121716bb34c           fourth run

Run times
---------

Each level's ``logs/runtime.txt`` gives the stages. The slice ran its
stages beside the top's synthesis, floorplan and placement.

====================  ==============  ==============  ==============  ==============
Stage                 slice, 1.0      slice, 1.1      top, 1.0        top, 1.1
====================  ==============  ==============  ==============  ==============
synthesis             27 s            21 s            8 s             7 s
floorplan and grid    40 s            36 s            77 s            62 s
placement             166 s           140 s           71 s            61 s
clock tree            498 s           373 s           1,047 s         564 s
global route          74 s            48 s            57 s            42 s
detailed route        650 s           498 s           2,255 s         1,858 s
repair after routing  710 s           597 s           5,756 s         2,068 s
final and views       114 s           100 s           92 s            70 s
signoff run           785 s           610 s           2,100 s         1,564 s
whole build           3 h 50 min                      2 h 15 min
====================  ==============  ==============  ==============  ==============

The slice ran the same flow on the same inputs and gave the same
databases, so its shorter stages are no change of the flow. The top's tree stage is shorter
since it no longer repairs hold, and its repair after routing since it
repairs hold once, with delay cells, on the balanced tree.

Before and after
----------------

Release 1.0's figures come from its release build (run record Release
build), but for its hold buffers by class. Those come from a rebuild of
release 1.0's top, whose ECO stage was run on after this build in a
checkout of commit ``d781328``, from a detailed route of that commit's
flow. Its final netlist equals release 1.0's byte for byte
(``6_final.v`` 5b6289261a632ada), while its final database does not
(3a7c4f02a1326580 against 3ff31f2af7800969), so the classes, which
depend on the netlist alone, are release 1.0's. The script of ``make
hold-buffers`` classed it. Release 1.1's classes come from ``make
hold-buffers`` on this build's final databases. That script counts the
eight slices among the top's cells, and signoff's placed cell count leaves
them out (23,251 and 20,270).

=================================  ==========================  ==========================
Figure                             release 1.0                 release 1.1
=================================  ==========================  ==========================
top hold buffers                   3,829 of 23,259 (16.5%)     722 of 20,278 (3.6%)
  stream inputs                    2,287                       472
  credit inputs                    34                          8
  before T1                        561                         0
  scan shift                       797                         152
  slice boundary                   9                           0
  other                            141                         90
slice hold buffers                 267 of 23,732 (1.1%)        267 of 23,732 (1.1%)
top cells                          23,259                      20,278
top cell area                      3,647.7 um2                 3,473.2 um2
slice cell area                    3,061.2 um2                 3,061.2 um2
power at TT, whole block           222.1 mW                    220.0 mW
power outside the slices           24.7 mW                     22.6 mW
slice power at TT                  24.67 mW                    24.67 mW
top setup, func SS                 +18.1 ps                    +31.8 ps
top setup, func TT and FF          not kept                    +190.4 ps, +242.0 ps
top setup, shift SS                +674.4 ps                   +675.7 ps
top setup, shift TT and FF         not kept                    +741.0 ps, +776.1 ps
top hold, FF, both modes           +7.7 ps                     +6.1 ps
top hold, SS and TT, both modes    not kept                    +16.4 ps, +14.2 ps
slice setup, func SS               +39.8 ps                    +39.8 ps
slice hold, FF, both modes         +3.2 ps                     +3.2 ps
flat setup, func SS                +18.1 ps                    +31.8 ps
flat setup, shift SS               +674.4 ps                   +675.7 ps
flat hold, FF, both modes          +1.2 ps                     +3.2 ps
flat hold, SS                      +12.6 ps                    +3.9 ps
slice slew, SS                     316.9 ps of 320 ps          316.9 ps of 320 ps
top slew, SS                       225.7 ps                    240.4 ps
slice clock slew, TT               57.9 ps of 60 ps            57.9 ps of 60 ps
top clock slew, TT                 52.4 ps                     48.7 ps
insertion across the hierarchy     557.9 ps                    562.8 ps
skew across the hierarchy, SS      78.9 ps                     80.8 ps
skew across the hierarchy, FF      82.1 ps                     73.2 ps
top port registers from mean, SS   26.7 ps                     15.3 ps
slice port registers from mean     31.1 ps                     31.1 ps
top static drop, VDD               1.21% (8.50 mV)             1.19% (8.34 mV)
top static drop, VSS               1.04% (7.28 mV)             1.03% (7.23 mV)
slice static drop, VDD and VSS     0.70% (4.89 mV), 0.63%      0.70% (4.89 mV), 0.63%
                                   (4.41 mV)                   (4.41 mV)
router violations, both levels     0                           0
=================================  ==========================  ==========================

Power outside the slices is the top's figure less eight times the
slice's 24.67 mW. The slice's run of this build reads setup +39.8 ps,
+110.8 ps and +141.1 ps at SS, TT and FF in mode ``func``, +1,691.2 ps at
SS in mode ``shift``, and hold +28.0 ps, +17.5 ps and +3.2 ps at SS, TT
and FF in both modes. Of the four margins that were not to be given away,
the slice's slew at SS and its clock slew at TT are unchanged with the
slice, and flat hold at FF and the top's setup at SS both grew. Flat hold
at SS fell, on a path from a slice's BIST fail flag into the top's
register.

.. code-block:: text

   setup/func/SS   0.031823 ns, t1_keep[7]$_DFF_P_/QN to u_lane_queue_0/g_entry[3].u_clock_gate.u_icg/ENA
   hold/func/FF    0.006133 ns, s_axis_tdata[6] to t1_data[6]$_DFF_P_/D
   slew/func/SS    0 pins over; worst t1_keep[24]$_DFF_P_/D 0.2404 ns (at most 0.32)
   func  SS  setup     31.8 ps  TNS       0.0 ps  hold      3.9 ps  TNS       0.0 ps  pass
   func  SS      hold  u_slice_5/u_bist/fail[3]$_SDFF_PP0_/QN to fail_q[23]$_DFF_P_/D
   func  FF  setup    242.0 ps  TNS       0.0 ps  hold      3.2 ps  TNS       0.0 ps  pass
   func  FF      hold  u_slice_3/u_layout_table/g_layout[0].layout_q[143]$_DFF_P_/QN to u_slice_3/u_layout_table/select[143]$_DFF_P_/D
   SS  insertion delay                      562.8 ps  at most 595.0 ps pass
   SS  skew                                  80.8 ps  at most 100.0 ps pass
   SS  top port registers from mean          15.3 ps  at most  40.0 ps pass
   SS  slice port registers from mean        31.1 ps  at most  40.0 ps pass

``make input-hold`` on this build reads the stream and credit inputs at
FF on the balanced tree before repair as the fourth run did, worst
-26.1 ps and -24.8 ps, with 494 stream and 8 credit ports below the 12 ps
margin.

Pictures
--------

The README's block picture, ``runs/pqd_top_units.png``, was drawn again by
``make unit-pictures`` from this build's final DEFs. The IR maps that
``make handoff-signoff`` drew from this build's sign-off runs equal those
of the fourth run and of the slice's sign-off run byte for byte, so they
are not committed again.

.. image:: pqd_top_hold_repair_4_ir_vdd.png
   :width: 500

.. image:: pqd_top_hold_repair_4_ir_vss.png
   :width: 500

Failed and not checked
----------------------

No check of the build failed. The rebuild of release 1.0's top gave its
final netlist again but not its final database, and where the two
databases differ was not examined. The DRC of each signoff run covers a
random draw of windows, the kit has no antenna rules, and it has no LVS
deck, so LVS traced metal and vias to the cells' pins. The build ran at
eight threads only, and a build at another thread count may route
differently. The stream and credit inputs still carry most of the top's
hold buffers, and flat hold stays thin (table above).
