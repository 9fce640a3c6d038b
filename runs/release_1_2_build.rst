Release 1.2 build
=================

The release build is one ``make -j2 THREADS=8 signoff`` of commit
``d37ae0d`` in a clean checkout with an empty build folder, followed by
``make hold-buffers input-hold`` on the same build. ``make signoff`` took
2 h 15 min. Every figure of the README's release 1.2 columns comes from
this build.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pqd_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS top build/pqd_top/6_final.v, slice build/pqd_slice/6_final.v
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v: no control output of pqd_top unknown after reset
   signoff: no step failed; each run's verdict is the last line of its log

Each record check compared the run's figures with those that the second
candidate try wrote (run record Release 1.2 candidate build). Every
database of the slice, and every database of the top from its placement
on, equals the second try's byte for byte, and so do both final netlists,
both abstracts and the timing views. Against release 1.1, both abstracts
and the slice's pin order are unchanged byte for byte.

The top's floorplan and power grid databases differ from the second
try's. Written out as DEF, they differ only in the order of the north
strip group's members, which the floorplan script sorted by object
handle, and so by address, while the members themselves are the same.
Both builds' placement databases are equal. The main line now
sorts them by name (run record Main line rebuild). Both GDS files have
the same size as the second try's, and ``scripts/gds_compare.py`` finds
every record equal but the dates of writing in the BGNLIB and BGNSTR
records (93 in the slice's file, 120 in the top's).

.. code-block:: text

   pass  4441523 records, equal but for the dates in 93 BGNLIB and BGNSTR records
   pass  8084525 records, equal but for the dates in 120 BGNLIB and BGNSTR records

The flow closes both levels at 833.3 ps. Its SLVT pass ran after each
setup repair of both levels and swapped no cell, so neither level holds an
SLVT cell and the plan's cap of a tenth of the cells was not reached. The
slice's slow-driver pass swapped one RVT driver to LVT.

Before and after
----------------

Release 1.1 is its release build (run record Release 1.1 build). Setup
and hold are signoff's, at SS for setup and FF for hold unless named.
Power and leakage are at TT on the power-virus workload, and the top's
power holds the eight slices' runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2 at 1.125 GHz
     - Release 1.2 at 1.2 GHz
   * - slice setup, func SS / TT / FF
     - +39.8 ps / not kept / not kept
     - +33.4 / +117.0 / +154.3 ps
     - +8.5 / +94.8 / +132.1 ps
   * - slice setup, shift SS
     - not kept
     - +1,677.9 ps
     - same
   * - slice hold, FF / SS / TT
     - +3.2 ps / not kept / not kept
     - +9.6 / +20.6 / +16.1 ps
     - same
   * - top setup, func SS / TT / FF
     - +31.8 / +190.4 / +242.0 ps
     - +72.4 / +183.0 / +230.9 ps
     - +16.9 / +127.5 / +175.4 ps
   * - top setup, shift SS
     - +675.7 ps
     - +676.6 ps
     - same
   * - top hold, FF / SS / TT (both modes)
     - +6.1 / +16.4 / +14.2 ps
     - +4.0 / +11.8 / +11.5 ps
     - same
   * - flat setup, func SS
     - +31.8 ps
     - +64.0 ps
     - +8.5 ps
   * - flat hold, FF / SS
     - +3.2 / +3.9 ps
     - +4.0 / +11.8 ps
     - same
   * - SLVT cells, slice / top / hierarchy
     - 0 / 0 / 0%
     - 0 / 0 / 0%
     - same
   * - cells, slice / top
     - 23,732 / 20,278
     - 23,843 / 20,313
     - same
   * - cell area, slice / top
     - 3,061.2 / 3,473.2 um2
     - 3,079.6 / 3,476.9 um2
     - same
   * - power, top with slices / slice
     - 220.0 / 24.7 mW
     - 219.5 / 24.6 mW
     - 231.4 / 25.9 mW
   * - leakage, top / slice / hierarchy
     - 0.025 / 0.025 / 0.228 mW
     - 0.025 / 0.024 / 0.220 mW
     - same
   * - IR, slice VDD / VSS
     - 0.70 / 0.63%
     - 0.64 / 0.57%
     - 0.68 / 0.61%
   * - IR, top VDD / VSS
     - 1.19 / 1.03%
     - 1.19 / 1.03%
     - 1.26 / 1.09%
   * - IR across the hierarchy at 1.25x, VDD
     - 2.36%
     - 2.29%
     - 2.43%
   * - hold buffers, slice
     - 267 (1.1%)
     - 310 of 23,843 (1.3%)
     - same
   * - hold buffers, top
     - 722 (3.6%)
     - 733 of 20,313 (3.6%)
     - same
   * - top hold buffers by class: stream / credit / before T1 / scan shift / slice boundary / other
     - 472 / 8 / 0 / 152 / 0 / 90
     - 500 / 8 / 0 / 151 / 0 / 74
     - same
   * - slice slew at SS
     - 316.9 of 320 ps
     - 307.9 ps
     - same
   * - clock slew at TT, slice / top
     - 57.9 / 48.7 of 60 ps
     - 57.8 / 52.2 ps
     - same
   * - insertion / skew SS / skew FF
     - 562.8 / 80.8 / 73.2 ps
     - 572.8 / 80.8 / 76.3 ps
     - same
   * - port registers from the mean at SS, top / slice
     - 15.3 / 31.1 ps
     - 24.6 / 18.4 ps
     - same
   * - input hold before repair at FF, stream / credit
     - -26.1 / -24.8 ps
     - -20.2 / -19.4 ps
     - same

The slice's hold buffers by class are 104 on scan shift paths, 142 at the
slice boundary and 64 others.

IR at the 1.2 GHz grade
-----------------------

Each grade's power-virus run is the bench's workload at that grade's
period, so the drop rises with the clock: the slice's VDD from 0.64% to
0.68% of its 0.8% share, and the top's from 1.19% to 1.26% of 1.6%. No
hot-spot work was needed, and the grid is that of release 1.1. The worst
drop of each rail lies at the same point as in release 1.1, at the
slice's north-east corner and at the top's north edge.

.. code-block:: text

   pqd_slice-1200 drop/VDD 0.68443 % (at most 0.8), 4.79 mV at output2480 (53.379, 215.46)
   pqd_slice-1200 drop/VSS 0.606 % (at most 0.8), 4.24 mV at output2480 (53.379, 215.73)
   pqd_top-1200 drop/VDD 1.2601 % (at most 1.6), 8.82 mV at output1706 (487.161, 248.13)
   pqd_top-1200 drop/VSS 1.0913 % (at most 1.6), 7.64 mV at output1388 (417.015, 248.4)

The bank's 0.9 mW is the requirements' estimate at 1.125 GHz and stays in
both grades' runs. Scaled to the clock, 0.96 mW a bank adds 0.24 mW to a
slice of 25.9 mW and 1.92 mW to the top's 231.4 mW. Since static drop
scales with current, that takes the slice's VDD drop to about 0.69% and the
top's to about 1.27%, and the drop across the hierarchy at 1.25 times the
power to about 2.45%, against 3%. This scaling is an estimate, not a
signoff run.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage, seconds
     - Slice, release 1.1
     - Slice, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - synthesis
     - 21
     - 20
     - 7
     - 7
   * - floorplan
     - 11
     - 12
     - 6
     - 5
   * - power grid
     - 25
     - 25
     - 56
     - 61
   * - global placement
     - 98
     - 118
     - 
     - 
   * - placement
     - 42
     - 41
     - 61
     - 70
   * - clock tree
     - 373
     - 403
     - 564
     - 621
   * - global route
     - 48
     - 50
     - 42
     - 45
   * - detailed route
     - 498
     - 529
     - 1,858
     - 1,907
   * - ECO stage
     - 597
     - 607
     - 2,068
     - 1,957
   * - finish
     - 16
     - 28
     - 2
     - 2

The slice's global placement includes scan insertion, and the top places in
one stage. The slice's finish stage now times the extracted wires for the
slow-driver pass. The slice's two sign-off runs ran beside the top's flow,
and the top's two side by side after it (the slice's
runs took about 860 s each and the top's about 1,890 s, against 1,564 s for
release 1.1's one top run).

Release runs
------------

After the build, ``signoff run --release`` judged all four variants again
on the same build folder, each into a folder of its own
(``build/signoff_release/NAME``), the slice's two side by side and then
the top's, at seven threads each. Each read SIGNOFF PASS with the same
checks as the build's run, and each ``report.json`` marks the run as a
release. Every figure equals the build's run but the RTL simulation's run
time.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pqd_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not checked
----------------------

The hierarchy's drop with the banks scaled to the clock is the estimate
above. The build ran at eight threads only.
