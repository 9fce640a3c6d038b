Revision B in metal only
========================

Revision B raises each slice's credits from 16 to 24 and the IDCODE
version from 1 to 2, as a change of the base in metal and via layers only
(specification, sections Credits and Spare cells and metal-only changes).
This run applied it to the base's final databases of the development build
(run record Base with spare cells).

The patch
---------

``make revision-b-diff`` elaborated the two changed modules from the base's
RTL and the patched copy and listed where they differ:

.. code-block:: text

   pqd_issue: 1 of 252 compared signals differ
     credit_count_q[3]
   pqd_tap: 6 of 180 compared signals differ
     dr_capture[28]
     dr_capture[29]
     g_version[0].u_tie.value
     g_version[1].u_tie.value
     version[0]
     version[1]

Bit 3 of the credit counter is the only register whose next state
changes. In the base it is low in reset, so the reset ORed into its
next state gives revision B's, and one spare OR2 makes the change. The
version bits 28 and 29 feed the IDCODE capture alone, so their loads move
to a spare tie-low and a spare tie-high. The patch files name the spares
nearest to their loads: ``spare_01`` at (26, 10) um for the counter at
(25, 22) um and the reset register at (24, 5) um, and the pair in the TAP
and BIST corner for the version bits.

.. code-block:: text

   spare cells used: spare_01_or2
   nets touched: 4, of which 4 to route
   spare cells used: spare_00_tiehi spare_01_tielo
   nets touched: 4, of which 2 to route

The scratch route held 24,418 nets of the slice as 605,946 special shapes
and 23,179 nets of the top as 390,399, and routed the touched nets with
no violation. The comparison with the base's DEF found every component,
pin, special net and untouched net equal, 24,409 nets in the slice and
23,181 in the top. The stage took 43 s for the slice and 54 s for the top,
eight threads.

Results
-------

The sign-off runs of revision B passed the frozen check of the base
layers, pins, pin order and outline against the base's final database and
the goals of no cell added, removed, resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Revision B
     - Run
   * - slice setup, func SS, 1.125 GHz
     - +34.9 ps
     - +33.9 ps
     - ``pqd_slice``, ``pqd_slice_b``
   * - slice setup, func SS, 1.2 GHz
     - +12.6 ps
     - +11.7 ps
     - ``pqd_slice-1200``, ``pqd_slice_b-1200``
   * - slice hold, FF
     - +6.5 ps
     - +6.5 ps
     - both grades
   * - slice IR drop
     - 0.645%
     - 0.645%
     - ``pqd_slice``, ``pqd_slice_b``
   * - slice cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - ``pqd_slice_b``
   * - slice nets rerouted
     -
     - 4
     - ``pqd_slice_b``
   * - verdict, slice
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all four slice runs

In the top, revision B's runs read the same slacks, power and IR drop
as the base's (setup +62.4 ps at 1.125 GHz and +6.8 ps at 1.2 GHz, hold
+9.2 ps at FF, worst IR rail 1.19% and 1.26%), and four nets were routed
again. Both runs failed one goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_added: 2 (at most 0)
   SIGNOFF FAIL pqd_top_b (not signed off): 29 passed; failed: goals

The two cells are the spare tie cells that revision B uses. In the base
they had no connection at all, since a tie cell has no input, so the base's
netlist leaves them out and the comparison takes them for new. The frozen
check of the base layers, which compares cells and places, passed. The
spares now give each tie output a net of its own (specification, section
Spare cells and metal-only changes), and the goal is listed as open until
the next build of the base.

``make figures`` on revision B's sign-off netlists and parasitics gave the
base's flat figures: setup +62.4 ps at SS and +6.8 ps at the 1.2 GHz grade,
hold +6.5 ps at FF, insertion 578.7 ps and skew 88.4 ps. Its first run
failed the annotation check on the two version-bit tie cells, which
revision B leaves driving nets of their own alone, and flat timing now
counts such a driver with the outputs that have no load.

Slack of every endpoint
-----------------------

``scripts/endpoint_slack.tcl`` timed each revision's slice alone on its
sign-off netlist and parasitics, in mode func at 1.125 GHz, and
``scripts/slack_compare.py`` set the two lists side by side:

.. code-block:: text

   slice SS: 5831 endpoints in both, 0 only in the base, 0 only in the revision
   slice SS: 55 endpoints moved by 0.05 ps or more; worst slack 34.8 ps before (u_issue/head_layout_q$_SDFFE_PP0P_/D), 33.8 ps after (u_issue/head_layout_q$_SDFFE_PP0P_/D)
     u_issue/credit_count_q[3]$_SDFF_PP0_/D                          311.18 ->    266.72 ps (-44.46)
     u_bist/done$_SDFF_PP0_/D                                        585.75 ->    579.13 ps (-6.62)
     tile_valid$_SDFF_PN0_/D                                         485.95 ->    479.50 ps (-6.46)
   slice FF: 34 endpoints moved by 0.05 ps or more; worst slack 6.5 ps before (g_full.g_lane[10].u_lane/product_q[6]$_DFF_P_/SI), 6.5 ps after (g_full.g_lane[10].u_lane/product_q[6]$_DFF_P_/SI)
     u_issue/credit_count_q[3]$_SDFF_PP0_/D                           56.18 ->     34.28 ps (-21.90)

The counter's own bit lost 44 ps of setup and 22 ps of hold, and keeps
266.7 ps and 34.3 ps. The other endpoints that moved by more than 1 ps
are fed by the reset register, whose output net ``reset`` is one of the
touched nets. It gained the OR2's input and its wire, and the registers
behind the reset tree's first buffer (``place2211``) lost about 6.5 ps of
setup, keeping over 470 ps. The worst setup endpoint, on the record port,
lost 1.0 ps. Its register takes the reset too, and the cause was not
traced further. Choosing a reset net lower in the tree would have left
the tree's other registers alone.

Mask layers
-----------

``scripts/mask_layers.py`` on the GDS of both revisions, cell by cell:

.. code-block:: text

   pqd_top, with its slices:
   19/0 M1 drawing: 16 shapes differ
   20/0 M2 drawing: 123 shapes differ
   21/0 V1 drawing: 16 shapes differ
   25/0 V2 drawing: 59 shapes differ
   30/0 M3 drawing: 128 shapes differ
   35/0 V3 drawing: 20 shapes differ
   40/0 M4 drawing: 37 shapes differ
   45/0 V4 drawing: 4 shapes differ
   50/0 M5 drawing: 11 shapes differ
   55/0 V5 drawing: 2 shapes differ
   60/0 M6 drawing: 3 shapes differ

A re-spin from the base orders M1 to M6 and V1 to V5. M1 changes only in
the enclosures of the new V1 vias. No base layer, M7 to M9 or their vias
differ.

Faults found and not yet rebuilt
--------------------------------

The spare check on revision B's databases failed: the used spares
``spare_01_or2``, ``spare_00_tiehi`` and ``spare_01_tielo`` had lost their
dont_touch mark, because the patch stage cleared it to join the spare's
output to a new net and did not set it again. ``flow/metal_eco.tcl`` now
keeps it. The mark changes neither the netlist nor the layout, so the
sign-off runs above stand for the geometry, but revision B's databases of
this run carry the fault until the next build.

The frozen check compares the base layers with the base's final database,
and the base of this run is a development build (run record Base with
spare cells). The candidate build of release 1.3 repeated this run from a
clean checkout, with the dont_touch mark kept on the used spares and the
goal of no added cell passing at both levels (run record Release 1.3
candidate build). Its figures supersede those of this record.
