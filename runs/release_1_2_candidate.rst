Release 1.2 candidate build
===========================

The candidate builds took both levels through the flow that closes at the
1.2 GHz grade (833.3 ps), and judged the final databases at both grades.
They decided two things before the release build: that no level needs
SLVT at this grade, and that the slice needs a pass against slow drivers
after its ECO stage. The baseline that set the plan is in the run record
1.2 GHz grade baseline.

First try
---------

The first try was ``make -j2 THREADS=8 signoff`` of commit ``5b5075e`` in
a clean checkout with an empty build folder. Synthesis ran at 833.333 ps,
and every stage read the 1.2 GHz SDC. The SLVT pass ran after each setup
repair and found no path under its margin at either level.

.. code-block:: text

   slice 4_cts    WNS 6.806 ps after repair_timing -setup (3 cells resized to another Vt)
   slice 4_cts    slvt swap 4_cts: 0 cells to SLVT, 0 SLVT cells of 25221, cap 2400
   slice 5_1_grt  slvt swap 5_1_grt: 0 cells to SLVT, 0 SLVT cells of 25419, cap 2400
   slice 5_3_eco  worst slack max 12.7 before repair, 8.5 after
   top   4_cts    slvt swap 4_cts: 0 cells to SLVT, 0 SLVT cells of 20671, cap 2000
   top   4_cts    worst slack max 5.1

The slice's final database was timed by ``signoff run --only timing`` at
both grades. Setup passed at both (+33.4 ps at 1.125 GHz, +8.5 ps at
1.2 GHz) and hold read +9.6 ps at FF, but ``electrical`` failed at both
grades on slew at SS.

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_permute/_14059_/B2 0.3214 ns (at most 0.32)

The four pins are B2 inputs of AO22 cells in the permutation network,
loads of one select net, ``u_permute/net1799``, which an RVT ``BUFx6f``
from placement repair drives into about 30 pins. The ECO stage repairs
slew on the extracted wires and on a new global route with margins of 25%
and 30%, and then routes the whole block again, which lifted this net past
the limit after its last repair. Release 1.1 read 316.9 ps on the same
kind of net. The build was stopped during the top's detailed route, since
the slice had to change.

Fix
---

The slice's finish stage now reads the ECO stage's extracted wires and
swaps the RVT driver of every net with a pin within 10% of the 320 ps limit
to its LVT twin (``flow/slow_drivers.tcl``, commit ``089b77c``). The twin
has the same footprint and pins, so no wire moves, and a driver with a pin
under the SLVT pass's hold floor of 20 ps would keep its flavour. The pass
swapped the one driver and its net read 307.9 ps at SS in signoff's
extraction.

.. code-block:: text

   slow drivers: 1 nets within 10% of 320 ps, 1 drivers to LVT

Second try
----------

The second try ran the flow of commit ``089b77c`` in the same checkout and
build folder, with each stage redone where its inputs had changed. That
commit also holds the cleanups of the flow scripts. The slice's ECO stage
ran again because its procedure changed, and came out byte for byte as in
the first try (``5_3_eco.odb`` 6b99f628). The top's tree stage ran again
for the same reason, and its global route's inputs came out unchanged, so
the global route stood and the detailed route ran from it. The sign-off
runs were started by hand with ``--record``, the slice's beside the top's
flow, and ``make figures scan xcheck-netlist handoff-signoff hold-buffers
input-hold`` followed. This was not a clean build, and the release build repeats it
from an empty folder.

All four runs read SIGNOFF PASS and wrote their figures to
``runs/signoff.csv``, so their record checks compared nothing.

.. code-block:: text

   SIGNOFF PASS pqd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No stage of either level swapped a cell to SLVT, since setup repair with
LVT and RVT met the margin at every stage. The top's ECO stage read
+38.7 ps before its repair and +16.9 ps after it, on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 at 833.3 ps (baseline)
     - Candidate at 1.125 GHz
     - Candidate at 1.2 GHz
   * - slice setup, func SS
     - -15.7 ps
     - +33.4 ps
     - +8.5 ps
   * - top setup, func SS
     - -23.7 ps
     - +72.4 ps
     - +16.9 ps
   * - flat setup, func SS
     - -23.7 ps
     - +64.0 ps
     - +8.5 ps
   * - slice slew at SS
     - 316.9 ps
     - 307.9 ps
     - 307.9 ps
   * - SLVT cells, slice and top
     - 0 and 0
     - 0 and 0
     - 0 and 0

The closest paths at 1.2 GHz (``scripts/grade_paths.tcl`` at a threshold
of 25 ps on signoff's netlists and parasitics) are the ones the baseline
named. In the top, 16 endpoints lie under 25 ps, all from T1 into lane
queue 0, the worst at +16.9 ps with 17 cells, a third of the delay in
buffers and 6% in wire. In the slice, 38 endpoints lie under 25 ps, the
worst at +8.5 ps from the S3 scale register into lane 17's product.

.. code-block:: text

   slack depth bufs    cell  buffer    wire   clock  launch  capture         endpoint
    16.9    17    7   620.7   217.8    43.3  -100.2  T1      u_lane_queue_0  u_lane_queue_0/g_entry[1].u_clock_gate.u_icg/ENA

The top's global route had no overflow, with 22% of M2 in use.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              468555        103185           22.02%             0 /  0 /  0
   M3              591769         92875           15.69%             0 /  0 /  0
   Total          2760618        335768           12.16%             0 /  0 /  0

.. figure:: pqd_top_units.png

   The top with its units in colour (``make unit-pictures``). The second
   try's layout is the release build's, and so is its picture.

.. figure:: release_1_2_candidate_top_ir_vdd.png

   The top's VDD drop at the 1.2 GHz grade, 1.26% at its worst.

.. figure:: release_1_2_candidate_slice_ir_vdd.png

   The slice's VDD drop at the 1.2 GHz grade, 0.68% at its worst.

Not run or not checked
----------------------

The first try's top was not taken past its detailed route, and its slice
was judged by the timing checks alone. The second try reused the first
try's build folder, so it is no clean build. ``signoff run --release`` was
not run on either.
