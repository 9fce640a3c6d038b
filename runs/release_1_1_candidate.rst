Release 1.1 candidate build
===========================

The candidate build ran ``make -j2 THREADS=8 signoff`` once on commit
``9623379``, with an empty build folder. That commit carries the top's
hold repair on the balanced tree (run record Top hold repair on the
balanced tree, third run) and the code cleanups made after release 1.0.
The RTL is that of commit ``57ba397``. The build took 2 h 39 min at eight
threads, with make running two jobs at a time. Every figure through a bank
rests on the bank's typical-only view and is an estimate.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pqd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS 40 chains shift, lengths as in the netlist, and all 26461 flops capture their D pins
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v: no control output of pqd_top unknown after reset
   manifest: 34 files, commit 962337993747e02568d0d17530e18f628133b259 (clean), written to build/handoff/manifest.rst
   signoff: failed: pqd_top

The top failed one check, ``record``, which holds the run's main figures
within 2% of those in ``runs/signoff.csv``. The commit still carried the
figures of release 1.0 there, and the top's cell area fell by 3.4%:

.. code-block:: text

   cell_area_um2   fail  3522.8, recorded as 3647.7 (within 73)
   power_mw        pass  220.32, recorded as 222.12 (within 4.44)
   setup_slack_ns  pass  0.033292, recorded as 0.018082 (within 0.0178)
   hold_slack_ns   pass  0.007078, recorded as 0.007699 (within 0.0178)

The record had to be renewed with ``signoff run --record`` after the flow
change, and was not. The top of this build is therefore not signed off,
and release 1.1 is not declared on it. Every other check of both levels
passed, as did every project check after them.

Reproduction
------------

The slice's final database, netlist, abstract and three timing views equal
those of release 1.0 byte for byte (``6_final.odb`` 5bd9d1bfb0b54238,
``6_final.v`` 93fb0643a2f76f69). The top's ECO stage database
(``5_3_eco.odb`` 0e82556a1eae463a, first 16 digits of SHA-256) equals
that of the third hold repair run, which ran the same flow at the same
thread count from the placement on. Its hold buffers, classed by ``make
hold-buffers`` on the final database, are that run's.

Before and after
----------------

Release 1.0's figures come from its release build (run record Release
build). Its final netlist was not classed. Its buffers by class are given
at detailed route, before the ECO stage, from a rebuild of the same flow
that was stopped in its ECO stage, whose tree stage put in the same 2,107
buffers. Its ECO stage added another 1,723, not classed.

=================================  ==========================  ==========================
Figure                             release 1.0                 candidate build
=================================  ==========================  ==========================
top hold buffers                   3,829 of 23,259 (16.5%)     1,280 of 20,801 (6.2%)
  stream inputs                    1,129 at detailed route     485
  credit inputs                    21 at detailed route        8
  before T1                        524 at detailed route       3
  scan shift                       358 at detailed route       693
  slice boundary                   5 at detailed route         0
  other                            69 at detailed route        91
slice hold buffers                 267 of 23,732 (1.1%)        267 of 23,732 (1.1%)
top cell area                      3,647.7 um2                 3,522.8 um2
power at TT, whole block           222.1 mW                    220.3 mW
power outside the slices           24.7 mW                     23.0 mW
top clock tree stage               1,047 s                     887 s
top detailed route                 2,255 s                     2,245 s
top repair after routing           5,756 s                     2,541 s
top signoff run                    2,100 s                     1,646 s
slice signoff run                  785 s                       648 s
whole build                        3 h 50 min                  2 h 39 min
top setup, func SS                 +18.1 ps                    +33.3 ps
top setup, func TT and FF          not kept                    +181.9 ps, +233.3 ps
top setup, shift SS                +674.4 ps                   +675.5 ps
top hold, FF, both modes           +7.7 ps                     +7.1 ps
top hold, SS and TT, both modes    not kept                    +21.7 ps, +16.8 ps
slice setup, func SS               +39.8 ps                    +39.8 ps
slice hold, FF, both modes         +3.2 ps                     +3.2 ps
flat setup, func SS                +18.1 ps                    +33.3 ps
flat hold, FF, both modes          +1.2 ps                     +3.2 ps
slice slew, SS                     316.9 ps of 320 ps          316.9 ps of 320 ps
top slew, SS                       225.7 ps                    234.4 ps
slice clock slew, TT               57.9 ps of 60 ps            57.9 ps of 60 ps
top clock slew, TT                 52.4 ps                     48.9 ps
insertion across the hierarchy     557.9 ps                    563.4 ps
skew across the hierarchy, SS      78.9 ps                     85.9 ps
top port registers from mean, SS   26.7 ps                     13.4 ps
slice port registers from mean     31.1 ps                     31.1 ps
top static drop, VDD and VSS       1.21% (8.50 mV), 1.04%      1.20% (8.37 mV), 1.04%
slice static drop, VDD and VSS     0.70%, 0.63%                0.70%, 0.63%
router violations, both levels     0                           0
=================================  ==========================  ==========================

Power outside the slices is the top's figure less eight times the
slice's 24.67 mW. The flat hold of 3.2 ps now lies inside slice 6, on
``u_layout_table/g_layout[0].layout_q[143]`` into ``select[143]``, the
path that signoff reads at the same 3.2 ps in the slice alone. Paths from
the slices into the top's registers hold by 9.3 ps at SS, from
``rec_idle`` of slice 2 into ``idle_q[2]``, and by 8.3 ps at FF, from
``fail[1]`` of slice 0 into ``fail_q[1]``.

.. code-block:: text

   func  FF  setup    233.3 ps  TNS       0.0 ps  hold      3.2 ps  TNS       0.0 ps  pass  propagated clocks, parasitics from SPEF
   func  FF    slice to top registers     setup    564.7 ps  hold      8.3 ps
   func  FF      hold  u_slice_0/u_bist/fail[1]$_SDFF_PP0_/QN to fail_q[1]$_DFF_P_/D
   func  FF    top inputs to registers    setup    233.3 ps  hold      7.1 ps
   func  FF      hold  s_axis_tdata[209] to t1_data[209]$_DFF_P_/D
   SS  insertion delay                      563.4 ps  at most 595.0 ps pass
   SS  skew                                  85.9 ps  at most 100.0 ps pass
   SS  top port registers from mean          13.4 ps  at most  40.0 ps pass

Failed and not checked
----------------------

The top's ``record`` check failed, as above, so this build signs off the
slice only. The DRC of each signoff run covers a random draw of windows,
and the kit has no antenna rules and no LVS deck, so LVS traced metal and
vias to the cells' pins. The build ran at eight threads only.
