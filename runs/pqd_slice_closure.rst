Slice closure run
=================

``pqd_slice`` was rebuilt from the floorplan with the flow of commit
``f9386a9`` (``make slice-final slice-views``, eight threads) and judged in
full by ``signoff run signoff/pqd_slice.toml --record``. The run ends
SIGNOFF OPEN: 27 checks pass, and the only open class is electrical, with
10 slew pins up to 16 ps over their limit. The RTL is that of commit
``57ba397``. Every figure through a bank rests on the bank's typical-only
view and is an estimate.

.. image:: pqd_slice_units.png
   :width: 180

The picture (``make unit-pictures``) shows the banks stacked against the
east edge, the scale lanes beside them, the permutation network and layout
table in the north band and the issue logic at the south edge.

Floorplan
---------

The banks now keep a row of space between them. The first try put each bank
on a row edge, 0.39 um above the one below. That moved banks 1 to 3 off the
0.048 um pitch of their M4 pins, and the detailed router stopped after its
first iteration:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) u_bank_1/read_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L D u_bank_1/ram_rdata\[5\]
   [ERROR DRT-0206] checkConnectivity error.

Each bank now starts on the first multiple of the M4 pitch at least one
row above the bank below it, a gap of 0.288 um. The three M4 spacing faults
are gone, and detailed routing ends at 0 violations in 575 s, where the
first run carried its three faults through 64 iterations in 54 minutes.

Clock tree
----------

The first run let the tree builder balance the 241 free registers against
the branches behind 79 clock gates, and it did so with about 90 ps of
delay buffers at the root. The slice's tree is now built by the flow's own
script (``flow/clock_tree.tcl``). Every register hangs on a clock gate or
on a free cluster buffer of at most 20 registers, and a gate whose
registers fill more than one cluster is cloned, 66 clones in all. The 164
gates and cluster buffers hang on 21 regional buffers, those on four more
and a centre buffer, which the root beside the clock pin feeds. The
regional level and then the gate level are sized so that their clusters
meet at SS and FF together. Equivalence passes with the clones, since each
copy takes the enable and test enable of its original.

Once the tree stands, each scan chain keeps its flops and is reordered by
clock cluster, which brought the shift paths between clusters from 1,673
to 268. Hold repair then added 230 buffers at the tree stage and 272 at
global route, and the final netlist holds 244 of them among 23,661 cells
(1.0%).

Repair after routing
--------------------

The new stage ``5_3_eco`` extracts the routed slice, repairs slew,
capacitance, setup and hold, and routes the block again. Three things went
wrong on the way, each fixed in the stage:

* Routing only the changed nets after ``global_route -start_incremental``
  left 540 nets broken (``checkConnectivity break``) and the router
  crashed. The stage now takes all signal wires off, routes the block
  globally and routes it again in full, which takes about 10 minutes.
* The resizer judges slew on its own wire estimates, which read far below
  the extracted wires. On placement estimates with a margin of 20% it left
  19 pins over once the block was routed again, most of them test enable
  pins of the cloned gates, whose nets the case analysis on ``scan_mode``
  had kept from repair. The stage now lifts that case while it repairs and
  works on a global route with a margin of 30%.
* The database was written after extraction, which drops the router's
  patches, and sign-off found 4,855 M2 minimum-area and 3,586 corner
  spacing faults. It is now written before.

Results
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 10 pins over; worst u_permute/_11816_/B2 0.3359 ns (at most 0.32)
   SIGNOFF OPEN pqd_slice (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (signoff)
     - First run (``b979764``)
     - This run (``f9386a9``)
     - Limit or plan
   * - setup slack, func SS
     - -3.9 ps
     - +50.3 ps
     - 0
   * - hold slack, FF
     - -9.3 ps
     - +2.9 ps
     - 0
   * - mean clock arrival, SS
     - 319 ps
     - 227.8 ps
     - 230 ps (plan)
   * - clock skew
     - 110 ps
     - 64.7 ps
     - 100 ps, hierarchy
   * - port registers from the mean
     - 63 ps
     - 28.9 ps
     - 44 ps (signoff), 40 ps (plan)
   * - clock slew
     - 123 ps
     - 57.7 ps
     - 
   * - slew pins over 320 ps, SS
     - 16
     - 10
     - 0
   * - router violations
     - 3
     - 0
     - 0
   * - static drop, VDD and VSS
     - 0.69%, 0.67%
     - 0.70%, 0.63%
     - 0.8%
   * - power, workload
     - 26.71 mW
     - 24.67 mW
     - 
   * - utilization
     - 52.5%
     - 51.0%
     - 53%

The worst setup path runs from ``rec_valid`` into the issue logic's skid
register, and the worst hold path at FF from the S4 patch value into the
layout table. Static drop is measured at the workload's power with the
first slice grid, which met its share in both runs, so the slice's grid
was left as it was. The maps are ``pqd_slice_closure_ir_vdd.png`` and
``pqd_slice_closure_ir_vss.png`` (worst 4.89 mV and 4.41 mV).

.. image:: pqd_slice_closure_ir_vdd.png
   :width: 120

Open
----

The ten slew pins are inputs on one select fan-out net of the permutation
network. Three repairs after routing (20% margin on placement estimates,
then 20% and 30% on a global route) each left a few such nets just over
once the block was routed again, since the resizer never sees the extracted
wires. The row stands in ``signoff/pending``. A slice timing view at TT
also reads three of the pins 2 ps over.
