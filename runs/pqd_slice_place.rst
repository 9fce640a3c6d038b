Slice placement at full size
============================

The first full-size run of ``pqd_slice`` went from the RTL through
synthesis, floorplan, power grid, scan insertion, global placement, timing
repair and detailed placement (``make slice-place slice-views``). The figures below were made again at
commit ``57ba397`` and did not change; synthesis counts 23,145 cells and
the four banks. Timing is
read at SS in mode ``func``, with scan flops and clock gates in place, 5%
OCV, the 10% bank derate and 25 ps of setup uncertainty, and with ideal
clocks, since no tree is built yet. Every figure through a bank rests on the
bank's typical-only view and is an estimate.

Decisions
---------

ABC crashed on the first synthesis with ``ABC failed with status B``. ABC
reads the first Liberty file alone before it merges the others, and it
rejects a library of only inverters and buffers, so the merged library had
no inverter and the timing commands crashed. The inverter and buffer view
now comes last. Yosys also caches merged libraries in the shared temporary
folder under a key that ignores the dont-use list, so the cache is kept in
the run's own folder.

The power grid failed ``check_power_grid`` on VSS at the south edge, where
the bottom rail lay on the die edge and PDN-0195 removed its vias to M5. The
rows now keep one row height from the south and north edges, and the banks
stay flush with the die.

With ``scan_en`` and ``scan_mode`` free in the repair SDC, 2,415 scan-enable
endpoints failed at the functional period (WNS -183 ps after repair), which
is a path that mode ``func`` holds constant and mode ``shift`` times at
5 ns. Setup repair at placement therefore reads the functional SDC as
sign-off does, with the test pins held, and the shift paths are left to the
hold repair after the clock tree.

The bank hold check at the fast corner read 45 ps, the kit's 50 ps shrunk by
the early derate. Both bank checks now take 1.10, so the hold time reads
55 ps.

Results
-------

.. code-block:: text

   worst slack max 92.5
   tns max 0.0
   u_issue/skid_data_q[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  840.5  748.0   92.5 (MET)
   scan chains: 641 641 641 638

============================  ==========  ==========  ==========
Figure                        Synthesis   Global      Placed
============================  ==========  ==========  ==========
Cells, taps excluded          23,145      22,318      22,859
Cell area (um2)               2,776       2,915       2,949
Utilization with banks                    49.7%       50.0%
Setup WNS at SS (ps)                      +114.1      +92.5
Setup TNS at SS (ps)                      0           0
Hold WNS at FF, ideal (ps)                -9.3        +0.9
SLVT share                    0%          0%          0%
Run time (s)                  21          109         45
============================  ==========  ==========  ==========

The floorplan took 13 s and the power grid 27 s. The outline is 54 x 216 um,
sized from 2,774 um2 of synthesized cells, 187 um2 of scan growth, a 15%
repair allowance and 2,809 um2 of banks at 53%. The tightest path runs from
``rec_valid`` through the input buffer's accept term to the enables of 76
skid and head registers. The tightest register path carries the S3 group
scale from one register to all 32 lanes (215 ps of buffering) into the
significand product, with 118.7 ps to spare.

``runs/pqd_slice_place.png`` is the placed slice with cells coloured by
module, written by ``make slice-report`` (``flow/pqd_slice/report.tcl``).

Not checked
-----------

No clock tree, routing or extraction was run, so clock skew, insertion delay
and hold at the fast corner are open, as are the shift paths behind clock
gates, which OpenSTA leaves untimed while ``scan_mode`` holds the gates open.
The crossbar spreads from the north band down to about half the height
beside bank 2, where the plan keeps it above the banks.
