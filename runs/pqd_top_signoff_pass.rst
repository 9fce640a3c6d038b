Top sign-off run
================

``pqd_top`` was taken again from its clock tree with the flow of commit
``0e31cd1`` (``make top-final top-views``, eight threads), on the slice of
the slice's sign-off run, and judged in full by ``signoff run
signoff/pqd_top.toml -j 10 --record``. The run reads SIGNOFF PASS: 29
checks pass, and frozen, antenna, rebuilt, faults and record have nothing to
judge. The RTL is that of commit ``57ba397``. Every figure through a bank
rests on the bank's typical-only view and is an estimate.

The project's flat figures on the same netlists and parasitics (``make
figures``) then failed on skew across the hierarchy and on one hold path,
so this database was not kept as the final one. The clock balance that
followed is recorded in the run record Top clock balance run.

What changed
------------

Routing. The closure run's 48 router faults were M3 shorts and spacing
faults between signal wires and the rails, where the via stacks from the
M1 and M2 rails to the M7 pairs every 4 um landed on M3 in the spine and
the strip. The stacks now hold two columns of cuts, which leaves the M3
tracks beside them free. The detailed route ended at 0 violations.

Clock slew. The gate-level sizing took the weakest cluster buffer that met
the latest cluster, and 415 clock pins read up to 72.7 ps at TT. The sizing
now rejects any size that leaves a pin over 70 ps at SS, since SS slews run
about 1.3 times those at TT. The worst clock slew at TT is 51.9 ps.

Hold at global route. The global-route estimate read the strip's clock up
to 110 ps later at FF than extraction does, and the hold repair of that
stage added 5,378 buffers for misses that the routed top does not have.
That repair is gone. Hold is repaired after the tree on placement
estimates, and after routing on extracted wires.

Repair after routing. The stage now follows the order of the slice's
sign-off run (run record Slice sign-off run). Slew and capacitance are
repaired on the extracted wires, the top is routed globally without its
old wires and repaired again, and setup and then hold, with the test inputs
free, are repaired on the extracted wires. The seven slew pins of long-wire
buffers and the two ``rst_n`` hold misses in mode shift are gone.

Crossings of the slice row. The 27 nets between the spine and the strip
cross the row in the channels. In two tries of the repair stage the
resizer put repeaters on them inside the channels, where no row lies, and
global routing stopped with GRT-0116. The channels and the row's two edge
gaps now carry routing obstructions on M2 to M6, and the crossing nets a
non-default rule of 0.16 um on M7 and a hold on their drivers, so that
they cross on one wide wire with no repeater.

The repair stage of this run read the slice's views of its global route,
not its final views as its comment says: the make rule set the final views
in front of the stage's own settings, which then won. The slice's final
abstract equals that of its global route byte for byte, and sign-off read
the final views. The make rule was corrected for the next run.

Results
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.032621 ns, t1_data[24]$_DFF_P_/QN to u_config_decoder/malformed_count[8]$_SDFFE_PN0P_/D
         hold/func/FF: 0.00211 ns, u_slice_0/bist_fail[1] to fail_q[1]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.041065 ns (at most 0.044444), tile_data[1405]$_DFF_P_/CLK at 0.4261, mean 0.4671
         slew/func/TT: 51.914 ps (at most 60), u_lane_queue_4/entry[174]$_DFF_P_/CLK; 0 of 6079 pins over
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.2143 % (at most 1.6), 8.5 mV at output1217 (374.355, 248.13)
         drop/VSS: 1.0397 % (at most 1.6), 7.28 mV at output1388 (417.015, 248.4)
   SIGNOFF PASS pqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (signoff)
     - Closure run (``1b00d71``)
     - This run (``0e31cd1``)
     - Limit
   * - setup slack, func SS
     - +31.5 ps
     - +32.6 ps
     - 0
   * - hold slack, worst mode and corner
     - -1.6 ps (shift FF)
     - +2.1 ps (FF)
     - 0
   * - port registers from the mean, SS
     - 35.5 ps
     - 41.1 ps
     - 44 ps
   * - clock slew, TT
     - 72.7 ps
     - 51.9 ps
     - 60 ps
   * - slew pins over 320 ps
     - 7 (worst 477 ps)
     - 0 (worst 238.5 ps)
     - 0
   * - router violations
     - 48
     - 0
     - 0
   * - hold buffers
     - 7,539 of 26,992 cells
     - 3,653 of 23,089 cells (15.8%)
     -
   * - static drop, VDD and VSS
     - 1.10%, 0.95%
     - 1.21%, 1.04%
     - 1.6%
   * - power, workload
     - 225.03 mW
     - 221.97 mW
     -

The worst drop moved to the output buffers of the tile ports at the strip's
north edge, 8.50 mV on VDD. With the slice's 0.70%, the hierarchy's VDD
drop is 1.91% at the workload's power and 2.39% at 1.25 times it, under
3%. The maps are ``pqd_top_pass_ir_vdd.png`` and
``pqd_top_pass_ir_vss.png``.

Flat figures
------------

``make figures`` read sign-off's netlists and SPEF of both levels, with
every net annotated.

.. code-block:: text

   func  FF  setup    242.6 ps  TNS       0.0 ps  hold     -0.8 ps  TNS      -0.8 ps  FAIL
   func  FF      hold  u_slice_0/u_bist/fail[1]$_SDFF_PP0_/QN to fail_q[1]$_DFF_P_/D
   SS  insertion delay                      553.4 ps  at most 595.0 ps pass
   SS  skew                                 127.4 ps  at most 100.0 ps FAIL
   SS    earliest tile_data[1405]$_DFF_P_
   SS    latest u_slice_7/g_full.g_lane[29].u_lane/exponent_q[2]$_DFF_P_
   SS  top port registers from mean          41.1 ps  at most  40.0 ps FAIL

The registers' arrivals at SS, read from the same session, show the
cause. Each slice spreads its own registers over 66.7 ps, but the slices'
means run from 472.2 ps (slice 2) to 515.5 ps (slice 7), and the strip's
2,048 tile registers sit at 444.4 ps on average, 23 ps before the top's
mean. Each branch of the slice trunk is one net that reaches its four slice
pins over about 115 um, and the far pins arrive up to 32 ps after the near
ones, with a slower edge. The strip's feed crosses the row on M7, which the
tree stage's M6 estimate reads as slower than it is.

Hold buffers
------------

Of the 3,653 hold buffers, 2,177 sit between the stream input ports and
their input buffers, and 540 more in front of the T1 registers' data pins.
Another 30 sit on ``tile_credit`` and 51 on ``scan_in``. The stream
inputs have a minimum input delay of 0 at the mean clock arrival, so every
T1 register clocked after the mean, with 5% OCV against its data and 8 ps
of hold uncertainty, needs delay in front of it at FF. Most of the rest sit on shift paths into the scan
inputs of the lane queues and the strip. The count stays open.

Unchecked
---------

The flat figures failed as above. ``make scan`` and ``make
xcheck-netlist`` passed on the netlists of this run, which were then
replaced.
