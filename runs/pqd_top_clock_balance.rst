Top clock balance run
=====================

``pqd_top`` was taken again through its ECO stage with the flow of commit
``e958418`` (``make top-final top-views``, eight threads), from the
detailed route of the top's sign-off run, on the slice of the slice's
sign-off run. It was judged in full by ``signoff run signoff/pqd_top.toml
-j 10 --record``, and the slice again by ``signoff run
signoff/pqd_slice.toml -j 6 --record`` on commit ``15f0f9f``, whose slice
inputs are those of this commit. ``make figures scan xcheck-netlist`` read
the netlists and parasitics of both runs. The RTL is that of commit
``57ba397``. Every figure through a bank rests on the bank's typical-only
view and is an estimate.

Cause
-----

The top's sign-off run passed, but its flat figures read 127.4 ps of skew
across the hierarchy at SS, against 100 ps (run record Top sign-off run).
The slices spread their own registers over 66.7 ps, and the rest came from
the top's tree, which was balanced on placement estimates. On the routed
top each branch net of the slice trunk reached its far slice pins up to
32 ps after its near ones, and the strip ran 23 ps before the top's mean.

Fix
---

The ECO stage now balances the tree on extracted wires before its repair
(``flow/pqd_top/clock_balance.tcl``), in two steps.

#. Every slice pin gets a BUFx2 right under it, so that each branch net
   drives four equal loads. The top is routed again and extracted.
#. The stage delay of the spine's delay chain is measured. Whole BUFx2
   stages go between each pin buffer and its pin, for the least spread of
   the pins, and at the head of the spine's and the strip's chains, until
   each part's mean meets the slice pins' mean plus the slice's insertion
   from its SS view. These nets are a few microns long, so the timer reads
   them as they will be.

The repair and the full reroute of the ECO stage follow as before.

A first try (commit ``15f0f9f``) put stages under the early slice pins
only, computed from the first extraction. The reroute then changed the
branch nets' routes: slice 7, which got no buffer, arrived 17.6 ps earlier
than before, and the pins spread over 43.4 ps instead of the 14.9 ps
expected. That run was stopped before its repair.

.. code-block:: text

   clock balance: a buffer under each of 8 slice pins
   clock balance: stage delay 20.2 ps over the spine's 7 buffers
   clock balance: slice pins spread over 20.3 ps before, 13.5 ps after
   clock balance: spine registers at 511.7 ps against 545.5 ps, +2 stages, now 548.1 ps
   clock balance: strip registers at 473.5 ps against 545.5 ps, +4 stages, now 547.2 ps

After the repair and the final reroute the stage's extraction reads the
slice pins between 297.9 and 310.5 ps, the spine's registers at 541.4 ps
and the strip's at 543.6 ps, all late arrivals at SS.

The same commit corrects the make rule of the ECO stage, which had let the
stage read the slice's views of its global route instead of its final
views.

Results
-------

.. image:: pqd_top_units.png
   :width: 500

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.018082 ns, t1_keep[7]$_DFF_P_/QN to u_lane_queue_1/g_entry[3].u_clock_gate.u_icg_clone_1/ENA
         hold/func/FF: 0.007699 ns, u_slice_1/rec_idle to idle_q[1]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.026678 ns (at most 0.044444), tile_data[1931]$_DFF_P_/CLK at 0.5309, mean 0.5042
         slew/func/TT: 52.435 ps (at most 60), u_lane_queue_4/entry[174]$_DFF_P_/CLK; 0 of 6079 pins over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.2143 % (at most 1.6), 8.5 mV at output1217 (374.355, 248.13)
   SIGNOFF PASS pqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pqd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make figures`` across the hierarchy:

.. code-block:: text

   func  SS  setup     18.1 ps  TNS       0.0 ps  hold     12.6 ps  TNS       0.0 ps  pass
   func  FF  setup    234.2 ps  TNS       0.0 ps  hold      1.2 ps  TNS       0.0 ps  pass
   shift SS  setup    674.4 ps  TNS       0.0 ps  hold     12.6 ps  TNS       0.0 ps  pass
   shift FF  setup    775.5 ps  TNS       0.0 ps  hold      1.2 ps  TNS       0.0 ps  pass
   SS  insertion delay                      557.9 ps  at most 595.0 ps pass
   SS  skew                                  78.9 ps  at most 100.0 ps pass
   SS  top part, mean to slice pins         284.9 ps
   SS  slice part, largest copy             267.5 ps
   SS  top port registers from mean          26.7 ps  at most  40.0 ps pass
   SS  slice port registers from mean        31.1 ps  at most  40.0 ps pass

The flat script first stopped on this database with "the worst slack
18.1 ps lies in no path group": the worst setup path now ends at a clock
gate's enable, and the script grouped only registers and ports. Clock gates
now join their level's registers in the path groups, and the run above is
the one after that change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Sign-off run (``0e31cd1``)
     - This run (``e958418``)
     - Limit
   * - skew across the hierarchy, SS (flat)
     - 127.4 ps
     - 78.9 ps
     - 100 ps
   * - insertion across the hierarchy, SS (flat)
     - 553.4 ps
     - 557.9 ps
     - 595 ps
   * - top port registers from the mean, SS (flat)
     - 41.1 ps
     - 26.7 ps
     - 40 ps
   * - flat setup, func SS
     - +32.6 ps
     - +18.1 ps
     - 0
   * - flat hold, FF
     - -0.8 ps
     - +1.2 ps
     - 0
   * - signoff setup, func SS
     - +32.6 ps
     - +18.1 ps
     - 0
   * - signoff hold, FF
     - +2.1 ps
     - +7.7 ps
     - 0
   * - skew of the top's own registers, SS (signoff)
     - 81.5 ps
     - 54.0 ps
     - 
   * - clock slew, TT
     - 51.9 ps
     - 52.4 ps
     - 60 ps
   * - hold buffers
     - 3,653 of 23,089 cells (15.8%)
     - 3,829 of 23,251 cells (16.5%)
     - 
   * - router violations
     - 0
     - 0
     - 0
   * - static drop, VDD and VSS
     - 1.21%, 1.04%
     - 1.21%, 1.04%
     - 1.6%

The balance added 20 BUFx2 cells: eight pin buffers, six trims under
slice pins and six at the chains' heads. The worst setup path moved to a
clock gate's enable in the lane queues, fed from the T1 register, which
the later spine now reaches with 18.1 ps to spare. The IR maps are
``pqd_top_balance_ir_vdd.png`` and ``pqd_top_balance_ir_vss.png``, with
the same worst points as the sign-off run. The hierarchy's VDD drop stays
at 1.91% at the workload's power and 2.39% at 1.25 times it.

``make scan`` (SCAN PASS, 5,973 top and 2,561 slice scan flops a copy, all
on chains) and ``make xcheck-netlist`` (XCHECK PASS) passed on the final
netlists of this run.

Unchecked and open
------------------

Flat hold at FF keeps 1.2 ps, on ``u_slice_1/u_issue/rec_idle`` into
``idle_q[1]``, where signoff, with the slice's view, reads 7.7 ps. The hold
buffers rose by 176, most of them again on the stream inputs, whose
minimum input delay is 0 at the mean arrival (run record Top sign-off run).
The count stays open. The final reroute moves the long clock nets a little
after the trims were measured, so the pins' spread after it (12.6 ps late
arrival) differs from the 13.5 ps measured before it.
