Release build
=============

The release build ran ``make -j2 THREADS=8 signoff`` once on a fresh
clone of commit ``d781328``, with an empty build folder. It took both
levels from the RTL to GDS, wrote their hand-off views, judged each level
in full with ``signoff run``, and then ran ``make figures``, ``make scan``,
``make xcheck-netlist`` and ``make handoff-signoff``. The make target
ended with "signoff: no step failed". The RTL is that of commit
``57ba397``. Every figure through a bank rests on the bank's typical-only
view and is an estimate.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS 40 chains shift, lengths as in the netlist, and all 26461 flops capture their D pins
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v: no control output of pqd_top unknown after reset
   signoff: no step failed; each level's verdict is the last line of its run

Reproduction
------------

The build rebuilt every database that the README's earlier figures came
from, byte for byte. The final databases, netlists, timing views and
abstracts of both levels have the same SHA-256 as those of the slice's
sign-off run and the top's clock balance run. The GDS files differ only in
the time stamps of their library and structure headers. Each level's
``report.json`` from ``signoff run`` equals that of the earlier run on the
same databases, apart from run times, the folder names and the GDS hash.

.. code-block:: text

   file                        SHA-256, first 16 digits   earlier run
   pqd_slice/6_final.odb       5bd9d1bfb0b54238           same
   pqd_slice/6_final.v         93fb0643a2f76f69           same
   pqd_slice/pqd_slice.lef     1baf18be8aa7dfa0           same
   pqd_slice/pqd_slice_ss.lib  78b0164199f0366b           same
   pqd_slice/pqd_slice_ff.lib  3f4654ec064de212           same
   pqd_top/6_final.odb         3ff31f2af7800969           same
   pqd_top/6_final.v           5b6289261a632ada           same
   pqd_top/pqd_top.lef         51be2d86666b80e2           same
   pqd_top/pqd_top_ss.lib      2785ed05721747bd           same
   pqd_top/pqd_top_ff.lib      fa0782381576b166           same

Run times
---------

The whole build took 3 h 50 min at eight threads, with make running two
jobs at a time. Each level's ``logs/runtime.txt`` gives the stages.

====================  =============  ===========
Stage                 ``pqd_slice``  ``pqd_top``
====================  =============  ===========
synthesis             27 s           8 s
floorplan and grid    40 s           77 s
placement             166 s          71 s
clock tree            498 s          1,047 s
global route          74 s           57 s
detailed route        650 s          2,255 s
repair after routing  710 s          5,756 s
final and views       114 s          92 s
signoff run           785 s          2,100 s
====================  =============  ===========

Figures
-------

Every figure of the README's target table was read again from this build
and matches, apart from the drops of the first grids, which come from the
runs before the hot-spot work. These are the ones that signoff and ``make figures`` print.

.. code-block:: text

   pqd_slice  figures: ... cell_area_um2=3061.2 ... power_mw=24.669 ... setup_slack_ns=0.039819 hold_slack_ns=0.003185 ...
   pqd_top    figures: ... cell_area_um2=3647.7 ... power_mw=222.12 ... setup_slack_ns=0.018082 hold_slack_ns=0.007699 ...
   func  SS  setup     18.1 ps  TNS       0.0 ps  hold     12.6 ps  TNS       0.0 ps  pass
   SS  insertion delay                      557.9 ps  at most 595.0 ps pass
   SS  skew                                  78.9 ps  at most 100.0 ps pass
   SS  top port registers from mean          26.7 ps  at most  40.0 ps pass
   SS  slice port registers from mean        31.1 ps  at most  40.0 ps pass
   slice  utilization        50.97 %   at most  53.00 %   pass
   top    channel_widest      9.94 um  at most  12.00 um  pass
   ir_map: VDD worst 4.89 mV, build/handoff/pqd_slice/pqd_slice_ir_VDD.png
   ir_map: VSS worst 4.41 mV, build/handoff/pqd_slice/pqd_slice_ir_VSS.png
   ir_map: VDD worst 8.50 mV, build/handoff/pqd_top/pqd_top_ir_VDD.png
   ir_map: VSS worst 7.28 mV, build/handoff/pqd_top/pqd_top_ir_VSS.png

The flat timing, clock tree and floorplan reports of ``make figures`` equal
those of the earlier runs byte for byte. The hand-off folder holds 34
files, and its manifest names commit ``d781328`` as clean. The block's
picture in the README and the IR maps of the run record Top clock balance
run were drawn from the same databases, so they were not drawn again.

Not checked
-----------

The DRC of each signoff run covers a random draw of windows (36 of the
slice's 132 and 265 of the top's 1,325), and the kit has no antenna rules and no LVS deck, so LVS
traced metal and vias to the cells' pins. The build ran at eight threads.
A build at another thread count was not made, and its detailed routes may
differ.
