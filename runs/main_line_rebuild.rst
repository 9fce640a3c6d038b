Main line rebuild
=================

Three changes followed release 1.2 on the main line. None of them is
meant to change a layout, and a clean build of the main line checks that.

- The sessions of flat timing and of the grade path listing shared about
  25 lines of setup, copied from one script to the other. That setup now
  stands once, in ``scripts/sta_session.tcl``: the stop procedure, the file
  checks, the corner libraries taken from the flow's platform script, the
  parasitic read with its stray-entry check, the constraint read with the
  slices' clock entries cut, and the bank derates from the slice's
  constraints and the files they source.
- The top's floorplan script sorted the north strip's registers, and the
  unloaded-net sweep its nets' inputs, by object handle. A handle's text
  holds its address, so the order could change from one run to the next.
  Two builds of the same flow wrote their strip group's members in
  different orders (run record Release 1.2 build). Both now sort by name.
- ``scripts/gds_compare.py`` compares two GDS files record by record and
  passes when only the dates in BGNLIB and BGNSTR differ.

Scripts against release 1.2
---------------------------

Both versions of the two scripts ran on the release 1.2 build's sign-off
netlists and parasitics, one thread a session: flat timing in mode func
at SS and FF, in mode func of the 1.2 GHz grade at SS and in mode shift
at SS, and the grade path listing of the slice, the top and the flat
hierarchy below 25 ps at the 1.2 GHz grade. Every report, written SDC and
log came out byte for byte as before, the session times in the logs
aside.

A later commit gave the clock figures of flat timing the same procedure
for a slice's first clock cells that the constraint read uses, in place
of a copy of its loop. On the clean build below, its flat session in
mode func at SS and the flat grade path listing gave the same reports,
written SDC and clock figures as the build's own ``make figures`` and as
the comparison above.

Each shared check stops its session with exit status 1 on a bad input:
a slice SPEF that does not exist, the top's SPEF given for the slice, an
SDC that names a port the netlist lacks, the top's SDC given as the
slice's in a flat session (no bank derate), and an SDC that sources a
missing file.

.. code-block:: text

   FAIL  SLICE_SPEF: no file at 'build/signoff/pqd_slice/parasitics/missing.spef'
   FAIL  135387 entries of build/signoff/pqd_top/parasitics/SS.spef name nothing in the netlists, first: Warning 1650: build/signoff/pqd_top/parasitics/SS.spef line 95149, net _0000_ not found.
   FAIL  /tmp/bad.sdc names objects that the netlist lacks: Warning 366: bad.sdc line 2, port 'nothing_here' not found.
   FAIL  constraints/pqd_top.func.sdc and the files it sources set no bank derate
   FAIL  constraints sourced by /tmp/bad2.sdc: no file at 'constraints/missing.sdc'

The GDS comparison fails on two different layouts and on a file cut short.

.. code-block:: text

   FAIL  record 0x06 at byte 90 of /var/cache/ruston-pqd/rel12_build/pqd_slice/6_final.gds differs from /var/cache/ruston-pqd/rel12_build/pqd_top/6_final.gds
   FAIL  /tmp/cut.gds: record of 14 bytes at byte 999996 does not fit

Timing views
------------

The flow writes each level's timing views in one session a corner, from
an SDC without driving cells, so that a view holds only its own corner's
delays and no driving cell is counted into its arcs. In the release 1.2
build, the slice's clock-to-output at the smallest load reads 340.9 to
450.5 ps in the SS view, 253.7 to 322.7 ps at TT and 203.3 to 252.2 ps at
FF, over its 268 clock-to-output arcs.

Clean build
-----------

``make -j2 THREADS=8 signoff`` ran once on a clean checkout of commit
``c21b8c2`` with an empty build folder, followed by ``make hold-buffers
input-hold``. It took 2 h 18 min (8,253 s), against 2 h 15 min for the
release 1.2 build. All four sign-off runs read SIGNOFF PASS, each record
check compared its figures with the recorded ones, and every figure of
each ``report.json`` equals the release 1.2 build's but the RTL
simulation's run time.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pqd_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   manifest: 46 files, commit c21b8c201e832cd0c9891c67c739c6c369b86b3c (clean), written to build/handoff/manifest.rst
   signoff: no step failed; each run's verdict is the last line of its log

Against the release 1.2 build, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Against release 1.2
   * - slice databases, floorplan to final, and netlists
     - equal
   * - top databases, placement to final, and final netlist
     - equal
   * - top floorplan and power grid databases
     - differ, the strip group's members now in name order
   * - abstracts, timing views, slice pin order
     - equal
   * - GDS files
     - equal but the BGNLIB and BGNSTR dates (``scripts/gds_compare.py``)
   * - SPEF files
     - equal but the date line
   * - ``make figures`` reports, flat timing with the shared setup
     - equal
   * - ``make hold-buffers`` and ``make input-hold`` reports
     - equal

The top's floorplan stage, run a second time from the same inputs into a
folder of its own, wrote the same database byte for byte. Since the
layout is that of release 1.2, its pictures and IR maps in the run record
Release 1.2 build stand for this build. The flat figures read as there.

.. code-block:: text

   func  SS  setup     64.0 ps  TNS       0.0 ps  hold     11.8 ps  TNS       0.0 ps  pass  propagated clocks, parasitics from SPEF
   func  FF  setup    230.9 ps  TNS       0.0 ps  hold      4.0 ps  TNS       0.0 ps  pass  propagated clocks, parasitics from SPEF
   func-1200 SS  setup      8.5 ps  TNS       0.0 ps  hold     11.8 ps  TNS       0.0 ps  pass  propagated clocks, parasitics from SPEF
   SS  insertion delay                      572.8 ps  at most 595.0 ps pass
   SS  skew                                  80.8 ps  at most 100.0 ps pass

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, seconds
     - Top, release 1.2 build
     - Top, this build
   * - clock tree
     - 621
     - 533
   * - detailed route
     - 1,907
     - 1,984
   * - ECO stage
     - 1,957
     - 2,100

Not run or not checked
----------------------

``signoff run --release`` was not run on this build. Floorplan
determinism was checked by one repeat of the top's floorplan stage, not by
a second build. The build ran at eight threads only.
