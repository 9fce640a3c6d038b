Top placement at full size
==========================

The first full-size runs of ``pqd_top`` went from the top's synthesis, with
the eight slices as black boxes, through floorplan, power grid, scan
stitching, global placement, timing repair and detailed placement
(``make top-place``), on the placed slice's abstract and its SS timing
view. Timing is read at SS in mode ``func`` with 5% OCV and 25 ps of setup
uncertainty, and with ideal clocks. The slice's view comes from its
placement with ideal clocks, so every figure across a slice boundary is an
estimate until the slice has its tree.

Cause and fix
-------------

The first run on the real slice views missed setup by 172.8 ps, with 7.6 ns
of total negative slack. The worst path started at the T1 header bits and
passed about 23 logic levels of the configuration decoder's header checks
(the start-plus-count range test alone took about 620 ps), then ran to
``push[7]``, 130 ps of wire east to lane 7 and 190 ps of queue logic to
``rec_valid``, ``busy`` and the occupancy. The pushes don't depend on the
header checks, since a record beat is never a header beat, but the decoder's
single ``case`` made synthesis chain them. The pushes are now decoded in a
block of their own (``pqd_config_decoder``), and the same flow then closes.

The flow also holds the configuration decoder at the row centre during
global placement, since the placer had drawn it west at a cost of about
100 ps, and keeps the TAP, BIST control and reset synchronizer at the west
end and the T3 and credit registers in the north strip. The regions are
removed before repair, so that buffers can go anywhere.

.. code-block:: text

   worst setup slack at SS: -172.8 ps     (decoder pushes behind the header checks)
   worst setup slack at SS: 1.7 ps        (pushes decoded apart)

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Top cells, taps and slices aside   19,056          18,999
Spine utilization                  22.0%           21.9%
North strip utilization            32.8%           32.8%
Setup WNS at SS (ps)               -172.8          +1.7
Setup TNS at SS (ps)               -7,561          0
=================================  ==============  ==============

The top's own logic synthesized to 15,145 cells (2,444 um2) at commit
``57ba397``, whose run gives the figures after the fix.

The floorplan places the slices at a pitch of 63.936 um, which leaves
channels of 9.936 um, under the specification's 12 um. Every tile pin lies
directly above its slice pin. The power grid connects both nets, and each
of the 50 bumps lies over two M9 straps of its own net. The eight top chains
hold 746 or 747 flops each.

``runs/pqd_top_place.png`` is the placed top.

Not checked
-----------

The margin of 1.7 ps leaves nothing for the clock tree's skew. The header
checks into ``push_kind`` and lane 7's ``rec_valid`` are the next paths to
shorten, by computing the header checks one stage earlier. The slice's view
gives 3.1 pF on ``scan_en`` and 96 fF on ``scan_mode``, which leaves 8 slew
violations at the slices' ``scan_en`` pins that the top can't repair; 43
slew violations remain in all at placement. No clock tree, hold at FF,
routing or DRC deck on the M6 to M9 vias was run.
