Slice sign-off run
==================

``pqd_slice`` was taken again through its clock tree, global route,
detailed route and repair after routing with the flow of commit
``c3d52a1`` (``make slice-final slice-views``, eight threads), and judged
in full by ``signoff run signoff/pqd_slice.toml -j 6 --record``. The run
reads SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt, levels,
faults and record have nothing to judge. The RTL is that of commit
``57ba397``. Every figure through a bank rests on the bank's typical-only
view and is an estimate.

What changed
------------

The closure run ended with ten slew pins up to 336 ps on one leaf of the
permutation network's select tree, a BUFx5 driving 26 AO22 pins over
60 um. The repair after routing judged slew on a global route, whose wire
estimates read up to a third below the extracted wires on such nets. The
repair stage now works in this order, in one procedure that both levels
share (``flow/eco_route.tcl``).

#. Slew and capacitance are repaired on the extracted wires of the routed
   block, with a margin of a quarter on both limits.
#. Every signal wire is taken off, and the block is routed globally.
#. Slew and capacitance are repaired on the global route, with margins of
   30% and 20%.
#. Setup is repaired on the extracted wires, then hold with ``scan_en``
   and ``scan_mode`` free, so that the checks of both modes are repaired
   at once, with a margin of 12 ps.
#. New and resized cells are legalized, and the block is routed again in
   full.

The clock tree stage was run again, since the level sizing gained a slew
bound that the top uses. The slice passes no bound, and its tree and
global route came out identical, so the slice's early views did not
change. The repair stage now leaves SLVT out, so that the final abstract
equals the abstract of the global route that the top was placed with. The
two files are byte for byte the same.

Three tries led there, each a full repair stage on the same routed block.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Repair stage
     - Slew pins over 320 ps
     - Setup, hold (flow's extraction)
     - Outcome
   * - extracted wires at 15%, hold margin 4 ps
     - 10, up to 329 ps, on a sibling leaf (``u_permute/net1553``)
     - +37.6 ps, -0.5 ps
     - the leaf read under 272 ps before the reroute
   * - as above, with a fanout limit of 16 and a hold margin of 8 ps
     - 0
     - -95.0 ps, -0.8 ps
     - 781 buffers in 403 nets; setup repair judged the split nets on the
       old parasitics, and chains of fanout buffers landed on the layout
       table's select paths. Dropped.
   * - extracted wires at 25%, hold margin 12 ps
     - 0
     - +35.4 ps, +2.5 ps
     - kept

The hold misses after the first two tries were on layout table paths
between gated registers, moved by up to 9 ps when the reroute took the
clock nets up too. The margin of 12 ps covers that. The third try added
115 buffers on the extracted wires, 40 on the global route and 26 hold
buffers, and the detailed route ended at 0 violations.

Results
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_permute/_10612_/A1 0.3169 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pqd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (signoff)
     - Closure run (``f9386a9``)
     - This run (``c3d52a1``)
     - Limit or plan
   * - setup slack, func SS
     - +50.3 ps
     - +39.8 ps
     - 0
   * - hold slack, FF
     - +2.9 ps
     - +3.2 ps
     - 0
   * - mean clock arrival, SS
     - 227.8 ps
     - 233.4 ps
     - 230 ps (plan)
   * - port registers from the mean, SS
     - 28.9 ps
     - 31.1 ps
     - 44 ps (signoff), 40 ps (plan)
   * - clock slew, TT
     - 57.7 ps
     - 57.9 ps
     - 60 ps
   * - slew pins over 320 ps, SS
     - 10
     - 0 (worst 316.9 ps)
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - static drop, VDD and VSS
     - 0.70%, 0.63%
     - 0.70%, 0.63%
     - 0.8%
   * - power, workload
     - 24.67 mW
     - 24.67 mW
     - 
   * - hold buffers
     - 244 of 23,661 cells
     - 267 of 23,732 cells (1.1%)
     - 
   * - SLVT cells
     - 3
     - 0
     - 32%

The worst setup path runs from the S3 payload register into lane 18's
product register, and the worst hold path at FF from the layout table's
staging register into its select register. The worst drop lies at the
north edge under the tile register, 4.89 mV on VDD and 4.41 mV on VSS;
the maps are ``pqd_slice_pass_ir_vdd.png`` and ``pqd_slice_pass_ir_vss.png``.

.. image:: pqd_slice_pass_ir_vdd.png
   :width: 180

The mean clock arrival rose by 5.6 ps, since the full reroute takes the
clock nets up too. The slice's timing view at SS, written from the flow's
extraction, gives 241.9 ps for the registers' mean arrival with the clock
gates left out, where the early view from the global route gives 232.2 ps.
The top's tree was balanced to the early figure.

Unchecked
---------

Hold at FF keeps 3.2 ps, within the 4 to 6 ps by which a block's inner
hold reads worse in flat timing than alone. The flat figures were not run
on this slice yet when this record was written.
