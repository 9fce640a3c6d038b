Top closure run
===============

``pqd_top`` was rebuilt from the floorplan with the flow of commit
``1b00d71`` (``make top-route top-final``), on the closure run's slice. The
stages up to detailed routing read the views of the globally routed slice,
and the ECO stage reads its final views. Sign-off judged the result with
``signoff run signoff/pqd_top.toml --only`` on the groups listed below;
DRC, the bench on the netlists, coverage and mutants were not run on this
database. The RTL is that of commit ``57ba397``.

Changes and what they gave
--------------------------

Wells. The top placed the RVT tap and the slices the LVT tap. The top's
wells check knows a tap only by the masters that the top places, so every
n-well inside the slices read as untapped (3,192). The top now places the
slice's LVT tap; swapping the taps in the first run's database alone read 0
n-wells without a tap.

Grid. The first grid's drop peaked in the strip's M1 and M2 rails between
the via stacks of M7 pairs 8 um apart, 10 to 12 mV along the whole strip
and 13.6 mV at its east end. The M7 pairs now stand every 4 um.

Clock. The tree builder no longer builds the register trees under the taps.
Each part's registers hang on a clock gate or a free cluster buffer
(``flow/clock_tree.tcl``), 208 in the spine and 104 in the strip, on 25 and
16 taps of at most ten drivers, and the taps and gate level are sized to
meet at SS and FF together. ``tck`` gets its own small tree, the trunk
rule is double spacing at the minimum width, and the trunk buffers are
joined to the supplies before they are held, so the supply ECO of the first
run is gone. The tree stage reads the slice pins at 269.0 ps at SS (plan
270 ps), and with the slice's 232.2 ps of insertion the slices' registers
at about 501 ps, on placement estimates.

Hold. The tree was balanced on placement estimates of M6 wire. On the
global route the strip's long branch wires read up to 110 ps slower at FF,
and the stream and credit inputs at the far taps miss hold against a
reference register near the mean:

.. code-block:: text

   clock_strip_west/Y (BUFx16f_ASAP7_75t_L)   52.1   351.0
   clock_strip_tap_0_0/Y (BUFx6f_ASAP7_75t_L)  66.4   417.4
   credit_q[0]$_SDFF_PN0_/CLK                          440.2
   -41.3   slack (VIOLATED)

Hold repair added 2,145 buffers at the tree stage and 5,378 at global
route, more than the first run's 6,356, and it needed the resizer's buffer
limit raised again. Balancing the taps on global-route parasitics is the
next step; it was not tried in this run.

Routing. The detailed router came down to 46 violations by its sixth
iteration and held them. The next pass, the first on stubborn tiles, grew
past 47 GB and was killed by the kernel, so the router stops after the
seventh. All 46 are M3 spacing faults and shorts between signal wires and
VDD or VSS in the spine and the strip, where the rails' via stacks to the
M7 pairs land on M3; the first grid, with half as many stacks, left six.
The clock branch nets now route without a rect-only fault.

Repair after routing. The ECO stage read the slice's final views and the
extracted top at setup +34.4 ps and hold -21.4 ps, found 228 slew
violations on its global-route estimates, added 70 buffers and 18 hold
buffers and routed the top again. Extracted again, it read setup +31.5 ps,
hold +4.2 ps and seven slew pins over.

Results
-------

.. image:: pqd_top_units.png
   :width: 500

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  slack        35 of 37 items passed
         fail hold/shift/FF: -0.001644 ns (at least 0), rst_n to u_status_snapshot/acknowledge$_SDFF_PN0_/D
   FAIL  clocks       14 of 18 items passed
         fail slew/func/TT: 72.655 ps (at most 60), start_q2[7]$_SDFF_PN0_/CLK; 415 of 6079 pins over
   FAIL  routing      4 of 8 items passed
         fail rules/Short/M3: 16 ... VDD and net11214 at 409.293 243.810 um
   FAIL  ir           2 of 3 items passed
   SIGNOFF FAIL pqd_top (not signed off): 3 passed; failed: crossings, macros, routing, ir, lvs, slack, clocks

The verdict lists crossings, ir and parts of slack, clocks, routing and lvs
as failed because rows of the first run's misses stood in
``signoff/pending`` with nothing failing under them any more: the unlisted
crossings, the func setup miss, the missing ``tck`` tree, the T1 port skew,
the wells, the rect-only faults and the VDD drop. Those rows were removed
and the remaining misses given rows of their own. A second run of the
failing groups with the new rows (``--only
macros,electrical,slack,clocks,routing,lvs,levels``) read OPEN for all of
them but routing, whose ``shorts`` item had no row yet in that run. With
that row in place, a run of routing alone reads OPEN.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (signoff)
     - First run (``b2918e5``)
     - This run (``1b00d71``)
     - Limit
   * - setup slack, func SS
     - -7.5 ps
     - +31.5 ps
     - 0
   * - hold slack, worst mode and corner
     - -35.1 ps
     - -1.6 ps (shift FF)
     - 0
   * - port registers from the mean, SS
     - 64 ps
     - 35.5 ps
     - 44 ps
   * - skew of the top's registers
     - 
     - 71.3 ps
     - 100 ps
   * - clock slew, TT
     - 336 ps (``tck``)
     - 72.7 ps
     - 60 ps
   * - slew pins over 320 ps
     - 87 (worst 763 ps)
     - 7 (worst 477 ps)
     - 0
   * - hold buffers
     - 6,356
     - 7,539
     - 
   * - router violations
     - 24
     - 48
     - 0
   * - n-wells without a tap
     - 3,192
     - 0
     - 0
   * - static drop, VDD and VSS
     - 1.94%, 1.41%
     - 1.10%, 0.95%
     - 1.6%
   * - power, workload
     - 240.75 mW
     - 225.03 mW
     - 

The top's power is its own 27.6 mW plus eight slices at 24.67 mW each
(197.4 mW), as the slice's closure run gives. The worst drop is still at
the north strip's east end (499.0, 248.1 um), now 7.69 mV against 13.6 mV;
the maps are
``pqd_top_closure_ir_vdd.png`` and ``pqd_top_closure_ir_vss.png``. With the
slice's 0.70%, the hierarchy's VDD drop is 1.80% at the workload's power,
2.25% at 1.25 times it, under 3%.

.. image:: pqd_top_closure_ir_vdd.png
   :width: 400

Not run or unchecked
--------------------

DRC, the bench on the netlists, coverage, mutants, equivalence, the timing
views and the flat figures of the closure runs were not run on this
database. The top's stages before routing read the slice's abstract from
its global route, which lacks the final slice's SLVT implant obstructions,
so ``macros`` fails on the LEF until the top is rebuilt from the final
abstract. The IR figures are estimates, since the banks' power is the
specification's 0.9 mW each.
