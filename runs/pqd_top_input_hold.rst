Top input hold
==============

``make input-hold`` read the top's tree stage database of the flow of
commit ``e958418`` (``4_1_cts.odb``, before repair), with the slice's
early views and placement estimates, at FF. The script is
``scripts/input_hold.tcl``. It changes no database.

Cause
-----

The top's final netlist holds 3,829 hold buffers, 16.5% of its cells.
2,287 of them sit between the stream input ports and their input buffers
and 561 before the T1 registers. The constraints give every stream and
credit input a minimum input delay of 0 at the registers' mean clock
arrival, as the specification's port budgets do. At the tree stage the T1
registers at the west end of the spine were clocked up to 63 ps after that
mean at FF, so each input had to be delayed by about that much.

.. code-block:: text

   group    ports  worst    median   needed for 10 ps
   stream     580   -61.6    -38.4     71.6
     ports below the margin, by extra minimum input delay:
       + 0 ps   517
       +20 ps   501
       +40 ps   456
       +60 ps    59
       +80 ps     0
   credit       8   -63.6    -54.1     73.6
     ports below the margin, by extra minimum input delay:
       + 0 ps     8
       +20 ps     8
       +40 ps     8
       +60 ps     6
       +80 ps     0

Result
------

A minimum delay of 80 ps outside the stream and credit inputs, guaranteed
by the chip, would leave all 588 ports above the 10 ps margin of the tree
stage's hold repair. The figure is in the integration notes. The design
and its constraints are unchanged, so the hold buffer count stays open.

=====================================  ==========  ==========
Ports below the 10 ps margin at FF     stream      credit
=====================================  ==========  ==========
minimum input delay 0 (as built)       517 of 580  8 of 8
minimum input delay 80 ps              0           0
=====================================  ==========  ==========

Not checked
-----------

The buffers that the later repair on extracted wires added, and the
buffers before T1 that these ports share, were not counted by port. The
balance of the ECO stage later moved the T1 registers to within 26.7 ps of
the mean at SS, so a tree built with the larger minimum from the start
would likely need less. No run was made with the larger minimum.
