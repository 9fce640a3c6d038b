Flat timing on the sign-off parasitics
======================================

The flat timing of the hierarchy (``scripts/flat_timing.tcl``, run by
``scripts/figures.sh``) reads the top's final netlist with eight copies of the
slice's, each copy's SPEF with ``-path``, and times both modes at SS and FF.
Its clock figures disagreed with sign-off. Sign-off times the top's T1
registers at 546 ps against a mean of 610 ps at SS, and the top's clock tree
stage read 311 ps to the slice pins and 312 ps inside the slice, while the
flat run read its latest sink at 426 ps and 102 ps to the slice pins. Every
figure below comes from the netlists and parasitics that sign-off extracted
from the routed databases of commit ``b979764`` (slice) and commit
``b2918e5`` (top), with the constraints of those commits, one session for each
mode and corner.

Cause
-----

The script read each SPEF with ``read_spef -name flat``. The installed
OpenSTA keeps a named set apart and times it only in a scene that names it,
so the delay calculator saw no wire at all, neither the top's nor the
slices'. The annotation check asked ``report_parasitic_annotation -name flat``,
which looked at the named set and found only the slices' open dummy loads.
The same session without ``-name`` shows what was timed:

.. code-block:: text

   report_parasitic_annotation -name flat   Found 1056 unannotated drivers.
   report_parasitic_annotation              Found 234221 unannotated drivers.
   clock_branch_west_clk wire capacitance   0.0000 fF with -name, 68.1188 fF without
   mean clk arrival over all registers      311.6 ps with -name, 628.9 ps without

One clock path shows it stage by stage. The late arrival at the clock pin of
``t1_data[507]`` at SS in the flat run with the named set, in the flat run
as fixed, and in the top alone with its own SPEF and the slice's Liberty view:

=========================  ===============  ===========  =========
stage output               flat, named set  flat, fixed  top alone
=========================  ===============  ===========  =========
``clock_trunk_1/Y``        19.4 ps          77.6 ps      77.6 ps
``clock_centre/Y``         19.7 ps          77.3 ps      77.3 ps
``clock_spine_east/Y``     20.9 ps          53.3 ps      53.3 ps
``t1_data[507]`` clock     378.6 ps         584.4 ps     584.4 ps
=========================  ===============  ===========  =========

The names were not at fault: with the sets read unnamed, every loaded net of
the top and of each copy is annotated, escaped names such as
``g_full\.g_lane\[1\]\.u_lane/_118_`` included. A second fault sat in the
port delays. The top's SDC counts them from ``at_mean_arrival clk``, which in
the flat session averaged every register of the hierarchy and picked a slice
register (``u_slice_0/g_full.g_lane[13].u_lane/result[0]``) as the
reference, so the stream inputs read a hold of -124.5 ps at SS.

A third fault showed once the wires were in. The kit's ICG holds its clock
arcs under the condition ``ENA + !ENA * SE``, and OpenSTA passes no rising
edge through a gate whose SE is held at 1, so in mode ``shift`` the 21,600
registers behind clock gates had no clock and went untimed.

Fix
---

Every SPEF is read once and without ``-name``. A second read of the top's
SPEF after the constraints dropped the slices' part of the joined port nets
(2,831 partly annotated drivers), so the parasitics are read first and the
constraints after them, before anything is timed. While the top's SDC is
read, the first cells inside each slice on its ``clk`` net are disabled, so
``at_mean_arrival`` averages the top's registers alone, as sign-off does with
the slices as macros. The reference is read back from the written SDC and
must be one register of the top. It is the register sign-off chose at both
corners (``u_lane_queue_2/entry[186]`` at SS, ``u_lane_queue_3/entry[54]`` at
FF), and the flat run finds the top's mean at 609.5 ps at SS and 399.8 ps at
FF, as sign-off does. The slice's port delays have no place in the flat run,
where its ports are inner pins, and its port registers are still measured
against each copy's own mean.

The script now reports the annotation of the top and of each copy and stops
on any driver with no or partial parasitics. It also compares the wire
capacitance that the delay calculator sees with the SPEF files' totals.
Drivers whose output has no net carry no wire and are counted by kind. They
are the 132 clock tree dummy loads of each slice copy (``clkload0`` to
``clkload131``, inverters and buffers whose outputs are open), and the top has
none.

.. code-block:: text

   func  SS  parasitics top        27109 drivers   27109 annotated     0 without parasitics     0 partly     0 with no net  pass
   func  SS  parasitics u_slice_0  25889 drivers   25757 annotated     0 without parasitics     0 partly   132 with no net  pass  20 BUFx4_ASAP7_75t_L, 15 BUFx8_ASAP7_75t_L, ...
   func  SS  wire capacitance timed  309.508 pF  in the SPEF files  309.547 pF  pass

The sequential views are read from session copies without the ICG's
condition, and the session stops when any register clock pin lacks either
edge. Mode ``shift`` now times the registers behind clock gates, which it did
not before, so its slacks cover more paths than the earlier ones. Slack is
also reported by path group, by where a path starts and ends.

Figures
-------

Before is the script as it was, after is the script as fixed, both on the
same inputs.

==================================  ==========  ==========  ==========
figure                              before      after       limit
==================================  ==========  ==========  ==========
insertion delay, SS                 426.4 ps    727.1 ps    595 ps
skew, SS                            183.7 ps    192.3 ps    100 ps
top part, mean to slice pins, SS    102.2 ps    329.4 ps
top part, latest slice pin, SS      102.2 ps    365.8 ps
slice part, mean of copies, SS      220.6 ps    352.2 ps
slice part, largest copy, SS        220.6 ps    361.3 ps
top port registers from mean, SS    43.8 ps     63.6 ps     40 ps
top port registers from mean, FF    23.7 ps     43.2 ps     40 ps
slice port registers from mean, SS  45.4 ps     63.1 ps     40 ps
slice port registers from mean, FF  25.0 ps     30.4 ps     40 ps
insertion delay, FF                 246.0 ps    510.6 ps
skew, FF                            100.8 ps    154.0 ps
setup, ``func`` SS                  127.2 ps    -37.2 ps    0
hold, ``func`` SS                   -124.5 ps   -28.1 ps    0
setup, ``func`` FF                  323.2 ps    217.8 ps    0
hold, ``func`` FF                   -74.8 ps    -19.4 ps    0
setup, ``shift`` SS                 689.6 ps    657.6 ps    0
hold, ``shift`` SS                  -98.8 ps    -35.1 ps    0
setup, ``shift`` FF                 791.0 ps    776.9 ps    0
hold, ``shift`` FF                  -60.5 ps    -24.6 ps    0
==================================  ==========  ==========  ==========

Worst setup and hold by path group after the fix, in ps (setup / hold). No
path runs from a top input straight to a top output.

=========================  ==============  ==============  ==============  ==============
group                      ``func`` SS     ``func`` FF     ``shift`` SS    ``shift`` FF
=========================  ==============  ==============  ==============  ==============
top to slice registers     325.4 / 101.2   631.9 / -5.7    4436.5 / 101.2  4743.0 / -5.7
slice to top registers     340.2 / 27.0    527.6 / 12.3    4451.3 / 27.0   4638.7 / 12.3
top inputs to registers    -37.2 / -28.1   217.8 / -19.4   1766.4 / -35.1  1891.7 / -24.6
registers to top outputs   37.7 / 89.7     235.1 / 43.5    1825.6 / 89.7   1904.1 / 43.5
inside the top             36.0 / 11.3     386.2 / -11.0   657.6 / 11.3    776.9 / -11.0
inside the slices          61.2 / -2.8     389.0 / -16.7   4172.3 / -2.8   4500.1 / -16.7
=========================  ==============  ==============  ==============  ==============

The flat figures now agree with sign-off where both see the same path: the
worst hold at SS is ``s_axis_tkeep[45]`` to ``t1_keep[45]`` at -28.1 ps in
mode ``func`` and ``rst_n`` to the reset synchronizer at -35.1 ps in mode
``shift``, and ``t1_data[507]`` is the farthest top port register at 63.6 ps.
The worst setup at SS is ``scan_in[28]`` to the first scan register of
``u_slice_7`` (-37.2 ps), the path that the top alone ends at the slice pin
at -7.5 ps. The clock across the hierarchy misses its limits by far. The
slice part is 352 ps in the flat run, where the slice alone has its mean at
319 ps, because each branch buffer drives the clock nets of four slices and
the slice pin sees a slow edge (246 ps of slew at ``u_slice_0/clk`` at SS in
the top alone).

Failing input
-------------

A copy of the slice's SS SPEF without net ``*5000``
(``g_full\.g_lane\[1\]\.u_lane/_118_``) stops the session after the
parasitics are read. It was run from the project's root with the other
variables as ``scripts/figures.sh`` sets them:

.. code-block:: text

   MODE=func CORNER=slow TOP_SPEF=build/signoff/pqd_top/parasitics/SS.spef \
     SLICE_SPEF=slice_SS_without_5000.spef ... sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
   FAIL  parasitics fail at 8 of 9 levels, the first u_slice_0 with 1 drivers unannotated and 0 partly, first u_slice_0/g_full.g_lane[1].u_lane/_396_/Y; see .../func_SS.annotation.txt

A copy of the top's SPEF without net ``*12000`` (``u_lane_queue_2/_0457_``)
stops the same way at the top, first ``u_lane_queue_2/rec_addr[5]$_DFF_P_/QN``.
With the ICG's condition left in the views, mode ``shift`` stops with
``FAIL  21600 register clock pins have no clock arrival``.

Not checked
-----------

The typical corner was not run. The 0.039 pF between the timed wire
capacitance and the SPEF totals (0.013%) was not traced to nets. The port
hold rests on the reference register: the session in mode ``shift`` that
still lacked the gated registers averaged the others, picked
``tile_data[566]``, 11.4 ps before the top's mean, and read the stream-input
hold 8.6 ps worse. The session with ideal clocks and no parasitics was run
once in mode ``func`` and reports no clock figures, as before. A slice SPEF
that lacks one of the slice's port nets was not tried.
