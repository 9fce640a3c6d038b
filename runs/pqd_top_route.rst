Top to GDS and its first full sign-off
======================================

``pqd_top`` went from its floorplan on the routed slice's views through
placement, the clock tree, global and detailed routing, fill and GDS
(``make top-final``), and ``signoff run signoff/pqd_top.toml --record``
judged the result in full. The slice views are those of the
run record Slice to GDS and its first full sign-off. The RTL is that of commit ``57ba397``.

.. image:: pqd_top_route.png
   :width: 600

Clock tree
----------

The first tree let the tree builder take the whole clock net from the
south-west pin, with the slices' clock pins on a trunk and H-tree of the
project's own. The trunk of BUFx12 cells every 70 um and three H-tree levels
reached the slice pins at 407 ps, and the top's registers, on a tree rooted
at the pin, at 614 ps. Hold repair at FF then found 7,160 endpoints and
stopped with ``RSZ-0060 Max buffer count reached``. The tree builder had
strung the north strip's 2,064 registers on a chain of wire buffers, so
their arrivals spread from 377 to 1,156 ps.

.. code-block:: text

   GROUP free strip      2064 min  377.4 mean  779.5 max 1156.1
   GROUP free spine       875 min  482.1 mean  500.5 max  552.7
   GROUP gated spine     3040 min  490.9 mean  520.5 max  547.7

The tree that stands now has a trunk of BUFx16f cells 130 um apart and one
branch level, a branch buffer at the middle of each half of the row driving
four slice pins. The top's registers join a tap buffer below or above their
slice, fed by a spine root and a strip feed at the centre, and the tree
builder balances only the tap nets and the clock gates' nets. Ten and six
BUFx2 delay cells in front of the spine root and the strip feed bring both
parts within 14 ps of the slices' registers.

.. code-block:: text

   slice clock pins, mean arrival at SS:  310.6 ps
   slice insertion from its view:        312.4 ps
   spine registers, mean arrival at SS:   635.6 ps
   strip registers, mean arrival at SS:   636.9 ps
   delay buffers: slices 0 spine 10 strip 6

The means now match, but hold repair still found 5,361 endpoints at FF,
most of them scan shift paths between free and gated registers, whose
arrivals differ by up to 60 ps at FF. The repair now may add buffers up to
half the design's count, and added 5,444 after the tree and 1,260 more after
global routing. The insertion is 311 ps in the top and 312 ps in the slice,
623 ps in all at SS on placement estimates, against the plan's 270 and
230 ps and the limit of 595 ps.

Routing
-------

Global routing had no overflow, and no layer was fuller than 10%.
Detailed routing reached 65 violations by its sixth iteration, rect-only
faults on M4 and M5 and spacing faults on M3, and went on at about three
minutes an iteration with little change. The run was stopped, and the
router now ends after twelve iterations.

Sign-off
--------

The full run ends in ``SIGNOFF FAIL``. Bench, gate-level simulation,
coverage, mutants, equivalence, power, placement, size and the timing
constraints pass. These fail, each listed in the pending file:

.. code-block:: text

   FAIL  grid         pins: 26 supply pins are on no net of their kind: clock_trunk_0/VDD, clock_trunk_0/VSS, ...
   ERROR ir           the current of clock_trunk_0, clock_trunk_1, clock_centre and 10 more cannot be counted
   FAIL  crossings    unlisted/func: 129 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 87 pins over; worst wire3191/A 0.763 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.007525 ns, scan_in[28] to u_slice_7/scan_in[0]; 2 of 12764 endpoints miss
                      hold/func/SS: -0.028141 ns, s_axis_tkeep[45] to t1_keep[45]$_DFF_P_/D; 5 of 12759 endpoints miss
                      hold/shift/SS: -0.035143 ns, rst_n to u_reset_sync/first_stage$_DFF_P_/D; 6 of 12760 endpoints miss
   FAIL  clocks       tree/func: tck: drives 99 registers with no tree between
                      port_skew/func/SS/clk: 0.063594 ns (at most 0.044444), t1_data[507]$_DFF_P_/CLK at 0.5459, mean 0.6095
   FAIL  lvs          wells: 3192 n-wells reach no tap (fill every row)
   FAIL  drc          M4.W.3: 42, M5.W.3: 26 (width an even multiple of the minimum), M4.AUX.3: 2, M5.AUX.3: 10 (bends)
   FAIL  levels       pqd_slice: build/signoff/pqd_slice/report.json says FAIL
   FAIL  routing      Metal_Spacing/M3: 6; Rect_Only/M4: 3 and Rect_Only/M5: 15, on clock_spine_west_clk and clock_spine_east_clk

The supply pins are those of the trunk, branch and root buffers, which the
clock tree stage holds dont_touch before its last ``global_connect``, so
that command passes them over. Their rails abut the rows' rails, so only
the database lacks the connection, and the IR analysis stopped on it. The
scripted ECO stage ``flow/pqd_top/eco.tcl`` joins the 26 pins on the final
database (``make top-eco``), and the top's configuration now reads
``6_eco.odb``. The crossings had no entries in the configuration, which now
lists them from the specification's section Clock-domain crossings. The
rect-only faults all lie on the branch nets whose non-default rule doubles
the wire width. ``tck`` was left out of the clock tree stage. The wells
fault lies inside the slice row at y = 132.3 um and is not explained yet,
since the slice alone passes the same check.

The project's own checks on the final netlists give the following
(``make figures scan xcheck-netlist``).

.. code-block:: text

   SS  insertion delay                      426.4 ps  at most 595.0 ps pass
   SS  skew                                 183.7 ps  at most 100.0 ps FAIL
   SS  top port registers from mean          43.8 ps  at most  40.0 ps FAIL
   SS  slice port registers from mean        45.4 ps  at most  40.0 ps FAIL
   func  SS  setup    127.2 ps  TNS       0.0 ps  hold   -124.5 ps  TNS  -86266.1 ps  FAIL
   func  FF  setup    323.2 ps  TNS       0.0 ps  hold    -74.8 ps  TNS -105097.6 ps  FAIL
   top    channel_widest      9.94 um  at most  12.00 um  pass
   slice  utilization        52.48 %   at most  53.00 %   pass
   SCAN PASS 40 chains shift and capture, lengths as in the netlist
   XCHECK PASS netlist build/pqd_top/6_final.v build/pqd_slice/6_final.v

The flat run puts the worst hold on the stream inputs into T1, because it
counts their input delay from the mean over every register of the
hierarchy, which lies before T1's clock. It reads 102 ps from the pin to
the slice pins, where the top's tree stage read 311 ps, and that
difference is not explained yet.

============================  ===============  ===============
Figure                        Placed           Routed
============================  ===============  ===============
Setup WNS at SS (ps)          +1.7 (ideal)     -7.5
Hold WNS (ps)                                  -35.1 (shift, SS)
Own cells, taps aside         15,145 (synth)   26,473
Hold buffers                                   6,704
Channel width                 9.94 um          9.94 um
Router violations                              24
============================  ===============  ===============

Static drop
-----------

``signoff run signoff/pqd_top.toml --only grid,power,ir`` on the ECO
database passes the grid and power checks and reads these drops at the
workload's power, 240.75 mW in all, of which eight slices count 26.71 mW
each from their own run and the top's own cells the remaining 27.1 mW. The
sum is the top's own power plus eight times the slice's, as the
specification requires.

.. code-block:: text

   fail drop/VDD: 1.9417 % (at most 1.6), 13.6 mV at output1770 (498.717, 248.13)
   pass drop/VSS: 1.414 % (at most 1.6), 9.9 mV at output2234 (22.923, 248.4)

The worst VDD drop lies in the north strip at its east end, under the T3
registers, and the VSS worst at its west end. Both rails drop most along
the strip, which the M7 straps reach only over the length of the slices.
This is the first grid, before any hot-spot work.

.. image:: pqd_top_route_ir_vdd.png
   :width: 400

Not checked
-----------

The signoff DRC ran on a random draw of windows, and LVS traced metal and
vias only. The IR maps show the top's own cells, since each slice counts as
a block at its pins.
