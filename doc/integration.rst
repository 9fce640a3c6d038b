Ruston-PQD integration notes
============================

Ruston-PQD is the weight decoder placed beside each tensor-array cluster,
sixteen to a chip. It is delivered as one hardened block, ``pqd_top``,
which contains eight copies of the hardened ``pqd_slice``. The block faces
the HBM fabric on its south edge and the tensor array on its north edge.
Its ports and their rules are in the interface manual (*Ruston-PQD
interface*), and its structure, floorplan and budgets in the specification
(*Ruston-PQD specification*). These notes list what the chip must provide
and what it receives.

Revisions
---------

Release 1.3 has two revisions of one layout. The base has the function of
releases 1.0 to 1.2 and carries spare cells. Revision B is made from the
base by a change in metal only. Both keep the outline, pins and pin order
of release 1.2, and every rule of these notes holds for both. They differ
at the ports in the credits of each tile port and in the IDCODE
(interface manual, sections Tile port and TAP).

The chip must build its tile receivers for the revision that it takes.
Revision B overflows a receiver built for the base, since it holds more
credits than that receiver has places. A receiver built for revision B
works with the base, at the base's share of the credit loop.

Taking revision B
~~~~~~~~~~~~~~~~~

A chip that holds the base takes revision B with new metal and via masks
only. Its base layers, the abstracts of both levels, the slice's pin order
and the outline stay as they are, and sign-off checks this on revision B
(its frozen check of the base layers, pins, pin order and outline). The
chip must change these things:

* The tile receivers hold 24 places a slice and keep to the receiver's
  share of the credit loop (specification, section Credits).
* Test programs expect the IDCODE of revision B (interface manual, section
  TAP).
* The chip's GDS takes the block's new stream. The layers that differ are
  listed in the hand-off (``pqd_top/revision_b_mask_layers.txt``), and only
  metal and via layers may appear there.
* Timing is checked again on the new netlists, timing views and parasitics,
  since the touched nets were routed again.

Spare cells
~~~~~~~~~~~

Both levels carry 24 groups of ten spare cells each, spread over their
logic (specification, section Spare cells and metal-only changes). The
hand-off lists every spare of revision B with its place and whether a
change has used it (``pqd_slice_spares.csv``, ``pqd_top_spares.csv``).
Revision B uses one OR2 in each slice and one tie cell of each level in
the top, so every other spare of the mix stays free near every point of
the logic for a later change: an inverted or gated signal, a buffered or
delayed net, a two-input function, a register, or a constant. A change
that needs more logic than a group holds, or a larger drive than the
spares offer, needs new base layers.

Pins and outline
----------------

The top is 522 um wide and 250 um tall, as its LEF states. Its pins are on
the edges that face their partners.

.. list-table::
   :header-rows: 1
   :widths: 10 78 12

   * - Edge
     - Pins
     - Layer
   * - south
     - TDATA and TKEEP of lane ``k`` under slice ``k``, each data bit below
       the slice pin that its lane queue drives and each TKEEP bit below
       the middle of its byte. TVALID, TREADY, TLAST and TUSER in the
       middle channel at the row centre. ``clk`` and ``rst_n`` at the west
       end, ``clk`` about 5 um from the corner and ``rst_n`` just east of
       it.
     - M5
   * - north
     - ``tile_data``, ``tile_valid`` and ``tile_credit`` of slice ``k``
       directly above the slice's own pins, in ascending bit order from
       west to east.
     - M5
   * - west
     - Within the height of the spine, from south to north: ``tck``,
       ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_mode``, ``scan_en``,
       then ``scan_in[n]`` and ``scan_out[n]`` in pairs from ``n`` = 0 to
       39.
     - M4

The top routes signals on M2 to M7 and the slices on M2 to M6. M1 carries
the cells' pins and rails. M8 and M9 carry only the top's power grid, and
the chip must route no signal over the block on them.

Clock
-----

``clk`` enters at the south-west corner at 1.125 GHz, or at 1.2 GHz in
the faster speed grade (specification, section Speed grades). The chip's clock tree
ends at that pin. From the pin on, the clock tree belongs to the block and
is built by the flow's own scripts at both levels from LVT buffers and
clock gates.

In the top, a trunk of two BUFx16f buffers 130 um apart runs east along the
upper edge of the spine to a centre buffer at the row centre, which feeds
three roots. The slice root drives two branch buffers at the middles of the
west and east halves of the row, and each branch drives the clock pins of
its four slices, at the middle of each slice's south edge. Every slice pin
is therefore reached through the same five buffers. The spine root and the
strip feed drive the same arrangement for the top's own registers, a branch
buffer in each half and a tap buffer below or above each slice. The strip
feed climbs the middle channel, which has no rows, to the root of the north
strip. Each tap drives the clock gates and cluster buffers of its stretch
directly, with at most 20 registers to a cluster. The trunk, centre, root
and branch nets are routed on M4 to M7 at minimum width with twice the
minimum spacing, because the kit allows no width that is an even multiple
of the minimum.

Inside each slice the tree starts at a root buffer 2 um north of the clock
pin, which feeds a centre buffer halfway up the slice on one straight wire.
Two levels of regional buffers follow, then the gate level of clock gates,
cluster buffers of at most 20 registers and one buffer for each bank. Every
register and bank clock pin of the slice passes the same number of stages.

The insertion delay is split between a top part, from the ``clk`` pin to
the slice clock pins, and a slice part, from a slice clock pin to the
slice's registers and bank clock pins (specification, section Clock plan).
The top's clock tree stage reads the slice part from the slice's SS timing
view and puts chains of BUFx2 delay cells in front of the spine root and
the strip feed until the top's own registers arrive with the slices'
registers. Every slice pin has a BUFx2 right under it, and every tap of
the top's own registers a BUFx2 in front of it. After routing, the top's
ECO stage balances the tree again on extracted wires, with whole delay
stages behind the buffers of the early pins and taps and at the heads of
the parts' chains, and only then repairs hold. The hierarchy then has one
mean arrival, from which every port budget counts.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Measure
     - Budget at SS
     - Measured at SS
     - Measured at FF
   * - Top part, ``clk`` pin to the slice clock pins, mean
     - 270 ps
     - 296.5 ps
     - 203.0 ps
   * - Slice part, slice clock pin to its latest register, largest copy
     - 
     - 264.4 ps
     - 177.7 ps
   * - Slice part, mean of the slice's registers and bank clock pins
     - 230 ps
     - 235.1 ps
     - 151.5 ps
   * - Top's own registers (spine and north strip), mean arrival
     - equal to the slices' registers
     - 516.6 ps
     - 331.3 ps
   * - Insertion across the hierarchy, latest sink
     - at most 595 ps
     - 572.8 ps
     - 389.9 ps
   * - Skew across all registers and bank clock pins
     - at most 100 ps
     - 80.8 ps
     - 76.3 ps

The top part, the insertion and the skew come from the flat timing of the
hierarchy (``make figures``) on the netlists and parasitics of both levels'
sign-off runs, with the mean of early and late arrival at each pin, in the
release 1.2 build (run record Release 1.2 build). No clock arrival depends
on the period, so they hold at both speed grades. The slice's mean comes
from its own sign-off run. The top part runs 27 ps over its plan, since
every slice pin has a buffer under it and the balance may add stages
behind it. The slice part and the margin absorb it.

The top's Liberty views carry the insertion inside their arcs, so a chip
timed with them needs no separate latency figure. The chip balances its own
registers that face the block against the block's mean register arrival.
Scan shift uses the same pin at 200 MHz.

``tck`` runs at 30 to 50 MHz and is asynchronous to ``clk``. It has a small
tree of its own at the west end. The block holds every crossing between the
two clocks (specification, section Clock-domain crossings). The lower bound
comes from the hold-off after a core reset (specification, section Request
and acknowledge). Whenever a core reset can come while a BIST request is
pending, ``tck`` must keep running until the request is answered.

Port budgets
------------

Every port of the top is registered inside the top, and every slice port
inside the slice. A budget is the time that the other side may take
outside the port. It counts from the mean clock arrival at the level's
registers, not from the ``clk`` pin. Every minimum is 0, so the chip's
side of each path must meet hold on its own when its register is clocked
at the block's mean arrival.

With those minimums the stream and credit inputs carry most of the top's
hold buffers. The top repairs hold once, after its ECO stage has balanced
the tree on extracted wires, with a margin of 12 ps. Before that repair
the worst stream input reads -18.4 ps of hold slack at FF and the worst
credit input -16.1 ps, with the register that signoff takes at FF as the
inputs' reference (``make input-hold`` on the top built from commit
``3098f28``, run record TREADY gated by the second reset stage). A chip
that guarantees 20 ps of minimum delay outside these ports, counted from
the same mean arrival, would leave all but 57 stream inputs and three
credit inputs above that margin without a hold buffer, and 40 ps would
leave every one of them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Ports
     - Mode
     - Clock
     - Budget outside
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tuser``
     - func
     - ``clk``
     - input 400 ps
   * - ``s_axis_tready``
     - func
     - ``clk``
     - output 445 ps
   * - ``tile_data``, ``tile_valid``
     - func
     - ``clk``
     - output 310 ps
   * - ``tile_credit``
     - func
     - ``clk``
     - input 355 ps
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - static, hold only
   * - every port but the TAP's
     - shift
     - ``clk`` at 5 ns
     - 3 ns each way
   * - ``tdi``, ``tms``
     - both
     - ``tck``
     - input 8 ns
   * - ``tdo``
     - both
     - ``tck``
     - output 8 ns, from a falling-edge register
   * - ``rst_n``
     - func
     - none
     - asynchronous, at most one core period from the pin to the reset
       synchronizer inside the block
   * - ``trst_n``
     - both
     - none
     - asynchronous, at most 2 ns from the pin to every TAP register
       inside the block

Every input, ``clk`` and ``tck`` included, is timed with a
``BUFx4_ASAP7_75t_R`` driving it. Every output of the top drives 5.6 fF,
which is a 2 fF receiver pin and 20 um of wire at 0.18 fF/um. In mode
``func``, ``scan_en`` and ``scan_mode`` are held low by case analysis. In
mode ``shift`` only ``scan_mode`` is held high, and ``scan_en`` is timed
like every other port, from the pin to the SE pin of every scan flop in the
top and the slices. ``s_axis_tready`` is a register gated by the core reset
synchronizer's second stage, changes only at rising edges of ``clk`` and
does not depend on ``s_axis_tvalid``.

The budgets are the same at both speed grades, since the fabric and the
tensor array keep their own delays. At 1.2 GHz the block's side of each
port path is 55.6 ps shorter, so ``s_axis_tready`` must leave the block
within 388 ps of the mean arrival, before uncertainty, and the tile outputs
within 523 ps.

The slice's own constraints give every slice port other than ``clk`` 60%
of the period outside in both modes, 533 ps in mode ``func`` at 1.125 GHz
and 500 ps at 1.2 GHz, with the same driving cell and a load of 3 fF. These budgets concern only the top,
which owns the other side of every slice port.

Resets and power-up
-------------------

Both resets are active low, and each may be asserted at any time,
asynchronously. The block synchronizes ``rst_n`` itself, and ``trst_n``
clears the TAP directly.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``clk`` running
   * - ``trst_n``
     - 2 ``tck`` cycles
     - ``tck`` running

The specification, section Resets, derives both lengths. At power-up the
chip applies the following sequence.

#. Hold ``trst_n`` and ``rst_n`` low, with ``clk`` and ``tck`` running and
   ``scan_en`` and ``scan_mode`` low.
#. Release ``trst_n`` after its minimum length, while ``tms`` is high, so
   that the TAP stays in Test-Logic-Reset whatever ``tck`` does at that
   moment. ``trst_n`` must reach its low level before ``rst_n`` is
   released. Without it the BIST request is unknown, and so are TREADY and
   the BIST acknowledge that the core clears only once it sees the request
   low.
#. Release ``rst_n`` after its minimum length. The tile receivers leave
   their reset on the same ``rst_n``. TREADY and ``tile_valid`` then follow
   the interface manual, section Resets.
#. Load every codebook word of the 32 banks and every layout with
   configuration packets before the first record. Codebooks, layouts and
   staging take no reset, so they hold unknown values after power-up.

Either reset may be applied alone later. A core reset leaves the TAP, the
codebooks and the committed layouts as they were. A TAP reset leaves the
stream and a running BIST as they were.

Tile receiver
-------------

Each of the eight tile ports uses credits, and the receiver on the tensor
array's side must follow these rules.

* It has a place for every credit that the block holds for the slice
  after a core reset, 16 in the base and 24 in revision B.
* It returns a credit on ``tile_credit[k]`` only after the tile's place is
  free, one credit per cycle in which the bit is high, and never more
  credits than tiles received.
* It is reset by the same ``rst_n`` as the block. On that reset it empties
  its places and returns no credit for a tile sent before the reset.
  Credits that arrive while ``rst_n`` is low are discarded by the block.
* It samples ``tile_valid`` and ``tile_data`` on the rising edge of
  ``clk``. At full rate every slice delivers a tile in every cycle.

The block sustains full rate when each credit comes back within the
receiver's share of the credit loop, counted from the edge at which its
tile was sampled (specification, section Credits).

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures ``4'b0001`` and selects IDCODE after reset. BYPASS is one bit. The
IDCODE is a parameter of ``pqd_tap``, and its manufacturer field is left at
zero for the chip to set. Its version field tells the base from revision
B. ``tdo`` changes on the falling edge of ``tck`` and reads 0 outside
Shift-IR and Shift-DR. It has no tri-state, so the chip's TAP multiplexer
selects it and supplies the tri-state. The registers are listed in the
interface manual, section TAP.

Memory BIST
-----------

March C- runs on all 32 banks of the block at once, at core speed. It is
requested and read through the TAP as follows.

#. Select MBIST_CTRL (IR ``0100``) and shift a 1 into its single bit. The
   bit shifted out is busy, which must read 0. Update-DR then raises the
   request and clears MBIST_STATUS. A request made while busy is ignored.
#. The block lowers TREADY, waits until every record accepted before the
   request has left the lane queues and the slices' input stages, runs
   March C- and raises TREADY again. The tile receivers must keep returning
   credits during this time, since a record waiting for a credit delays the
   start.
#. Poll MBIST_CTRL by shifting in 0 until the captured busy bit reads 0.
   An update with bit 0 low has no effect.
#. Select MBIST_STATUS (IR ``0101``) and shift out its 34 bits. A passing run
   reads done (bit 32) high, aborted (bit 33) low and every fail bit low.
   Fail bit ``4s + b`` marks bank ``b`` of slice ``s``.
#. Load every codebook again before traffic resumes. The last March element
   leaves every codeword at zero. Layouts are kept.

In the testbench's BIST run, with the stream idle, TREADY stayed low for
2,573 core cycles, about 2.3 us or some 115 ``tck`` periods. Records
waiting in the block at the request lengthen the drain by the time they
take to issue. A core reset during a run aborts it and sets the
aborted bit. A TAP reset during a run lets it finish but clears
MBIST_STATUS and the request, and MBIST_CTRL then reads not busy. A request
made while that run is still going is answered with its result, which
covers all 32 banks, and no second run follows.

Scan
----

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chain ``k`` of slice ``s`` runs from ``scan_in[4s+k]`` to
``scan_out[4s+k]``, and the top's own eight chains use bits 32 to 39.
Every scan flop is an ``SDFHx1`` cell, which has only an inverting
output, so a chain with an odd number of flops delivers its pattern
inverted. Chains are balanced to within 10% inside each level, and the
top's chains are the longest, so they set the length of a shift.

The length of every chain, and whether it inverts, is given by the report
of the scan check on the final netlists (``make scan``). The check traces
each chain from its ``scan_in`` to its ``scan_out`` and shifts and
captures a pattern through all 40. The order of flops on each chain is the
one in the hand-off netlists, and no separate scan description is written.

``scan_en`` selects shift. ``scan_mode`` holds every clock gate open and
makes ``rst_n`` reset the core directly, past its synchronizers, so the
tester drives ``rst_n`` as a synchronous reset in scan mode. Both are held
low in functional mode. The TAP's registers and the synchronizers are not
on the chains. The block is timed in two modes, ``func`` and ``shift``
(specification, section Modes). Mode ``shift`` holds ``scan_mode`` high and
leaves ``scan_en`` free, so it times shift and capture cycles alike at the
shift clock's period. Codebooks, layouts and staging are unknown after
``scan_mode`` has been high, and must be loaded again.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, and no power domains. Each
level's grid is built by script from the layers below.

.. list-table::
   :header-rows: 1
   :widths: 9 9 10 10 30 32

   * - Level
     - Layer
     - Runs
     - Width
     - Pitch
     - Use
   * - slice
     - M1, M2
     - east
     - 0.018 um
     - one rail at each row boundary, 0.54 um apart
     - cell rails
   * - slice
     - M5
     - north
     - 0.12 um
     - a VSS and VDD pair every 5.4 um, 0.072 um apart
     - straps, joined to the banks' M4 supply bars where they cross them
   * - slice
     - M6
     - east
     - 0.288 um
     - a pair every 5.4 um, 0.096 um apart
     - straps across the whole width, the slice's power pins
   * - top
     - M1, M2
     - east
     - 0.018 um
     - one rail at each row boundary, 0.54 um apart
     - cell rails, in the spine and the north strip only
   * - top
     - M7
     - north
     - 0.544 um
     - a pair every 4 um, 1.456 um apart
     - straps that cross the slices and land on their M6 pins, and drop
       to the rails in the spine and the north strip
   * - top
     - M8
     - east
     - 1.6 um
     - a pair every 10 um, 3.4 um apart
     - spreads the bumps' current across the die
   * - top
     - M9
     - north
     - 1.6 um
     - VSS centred at x = 17.5 + 10n um, VDD at x = 22.5 + 10n um
     - bump landing, the top's power pins

The slice joins M1 to M2, M2 to M5 through stacked vias, and M5 to M6. The
top joins M1 to M2, M2 to M7 through stacked vias, each slice's M6 pins to
M7, M7 to M8 and M8 to M9. Vias from M2 to M7 and from M6 to M7 keep
their cuts 0.08 um apart, and vias from M8 to M9 0.114 um apart, as the
kit's layout rules require. The slice's LEF gives VDD and VSS as its M6
straps. The top's LEF gives them as the whole grid, and the bumps land on
its M9 straps.

Bumps
~~~~~

VDD and VSS bumps form a checkerboard over the block. The map is fixed to
the block's origin and is written by the top's bump generator, which feeds
both the grid stage and the sign-off configuration. The grid stage fails
when a pad does not lie over two M9 straps of its own net.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - pitch
     - 50 um in x and y
   * - places
     - x = 25 + 50i um (i = 0 to 9), y = 25 + 50j um (j = 0 to 4), 50 bumps
   * - nets
     - VDD where i + j is even, VSS elsewhere, 25 bumps a rail
   * - pad
     - 16 um wide, centred on its place
   * - feed points in the analysis
     - three points 6 um apart along each of the two M9 straps of the
       bump's net under its pad, six a bump

The block needs the following from the chip.

* A bump of the right net at each place of the map. Each pad also lies
  over two M9 straps of the other net, so its connection must touch only
  the two straps of its own net.
* No wiring of the chip on M8 or M9 inside the block's outline, where the
  block's grid uses both layers.
* The supply held at every bump. The block's static drop budget counts
  from the bumps down to its cells. Drop in the package, in the bumps and
  above them belongs to the chip.

Static drop budget
~~~~~~~~~~~~~~~~~~

The requirements allow 3% of static drop on each rail at 1.25 times the
power-virus power, which is 2.4% at the power-virus power. Sign-off judges
the drop at that power, with the workload's own activity, at the typical
corner. The drops of the two levels add, so the budget is shared out as
follows (specification, section Power and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Level
     - Drop a rail
     - Counted from
   * - slice
     - 0.8%
     - its M6 power pins, all held at the supply, to its cells and banks
   * - top
     - 1.6%
     - the bumps' feed points to the top's cells and to the slices' M6
       pins, where each slice draws its own run's current

The two shares use the whole allowance, so none of it is left for the chip
above the bumps. Only static drop is analysed.

Sixteen decoders on one chip
----------------------------

Each of the sixteen decoders is its own instance of ``pqd_top``, with its
own ports, ``clk`` pin, resets, TAP and scan chains, and nothing inside the
block is shared between them. Each decoder's ``clk`` pin is a leaf of the
chip's tree, and each decoder's ports count from its own mean register
arrival. The sixteen TAPs can be chained through their ``tdi`` and ``tdo``
pins, or selected one at a time by the chip's TAP multiplexer. All sixteen
carry the same IDCODE unless the chip sets it. The power of a BIST run was
not analysed, so running the sixteen decoders' BIST at once is not covered
by the figures.

Each decoder draws its own current from the chip's supply, and under the
power-virus workload its neighbours draw about as much. The block's IR
figures assume the following about the chip.

* Each of the block's bumps is an ideal source at the nominal supply.
  The bump, the package and any metal of the chip above M9 add no
  resistance in the analysis.
* The block is fed through its own bumps alone. Its M8 and M9 carry only
  its own current, and no current enters or leaves them at the edges of
  the outline.
* The current is the block's own at the power-virus workload.

Neighbours are not modelled. Through the package and through any metal of
the chip that joins the decoders' supplies, a neighbour's current adds to
the drop at and above this block's bumps. If the chip connects the block's
M8 or M9 to a shared grid at the outline, a neighbour's current can also
flow through this block's straps and raise its drop inside the outline. The
chip must therefore hold the supply at every bump of every decoder with all
sixteen drawing their power-virus current, within its own budget, and must
keep each decoder's grid fed by its own bumps.

Estimates
---------

These figures rest on estimates and must be read as such.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Estimate
     - Reason
     - Figures that rest on it
   * - bank timing
     - ``fakeram_256x64`` has a typical Liberty view only. Each of its
       arcs and its setup and hold checks carry a 10% derate at every
       corner.
     - every timing figure of a path through a bank, at both levels and
       in the Liberty views
   * - bank power
     - The macro has no characterized power. Both levels use a copy of
       its view without power groups, and the slice's sign-off adds
       0.9 mW to each bank (specification, section Power and IR drop).
     - the power of the slice and of the top, which counts each slice
       with the slice's own run, and the static drop of both levels
   * - parasitics
     - ASAP7 has one extraction rule set, so the SPEF of the three
       corners carry the same parasitics, and corners differ in their
       cells only.
     - every timing figure at SS and FF
   * - slice timing view
     - The top is timed with the slice's Liberty view, which leaves out
       paths inside the slice. Flat timing across the hierarchy is the
       project's own script.
     - the top's own timing figures

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - Levels
     - Notes
   * - GDS
     - top, slice
     - The top's GDS includes the eight slices. The kit has no layout for
       ``fakeram_256x64``, so every bank is an empty cell, and the chip
       merges the macro's layout.
   * - LEF
     - top, slice
     - abstracts with pins, obstructions and power pins (M6 in the slice,
       the whole grid in the top)
   * - Liberty
     - top, slice
     - SS, TT and FF, each written in a session with that corner alone,
       from the constraints of mode ``func`` without driving cells and
       with ``scan_en`` free, so that they carry its arcs for mode
       ``shift``. Their arcs do not depend on the period, so the same
       views serve both speed grades.
   * - SPEF
     - top, slice
     - the parasitics that each Liberty view was written from
   * - netlist
     - top, slice
     - final Verilog netlists after scan insertion
   * - SDC
     - top, slice
     - constraints for the modes ``func`` and ``shift``, with a file of
       mode ``func`` for each speed grade (``*.func.sdc`` at 1.125 GHz,
       ``*.func-1200.sdc`` at 1.2 GHz, which reads the first). They take
       the mean clock arrival from ``/opt/signoff/sdc.tcl``, so they read
       only where that file is installed.
   * - slice pin order
     - slice
     - ``pqd_slice.pins.csv``, see below
   * - manifest
     - both
     - ``manifest.rst``, see below
   * - power-virus activity, IR maps
     - top, slice
     - the workload's activity and the static drop maps of both rails,
       for each speed grade, since the workload runs at the grade's
       period (``pqd_top_*`` and ``pqd_top-1200_*``, and the same for the
       slice)

``make handoff`` writes the views of both levels into ``build/handoff``,
one folder a level. The timing views and their parasitics are written from
the final databases one corner a session. The activity of the power-virus
run and the IR maps come from each level's sign-off run, under
``build/signoff``, and the maps of the first grid are kept with the run
records (*Runs*).

From release 1.3 the hand-off is revision B's (``make handoff``), with each
level's spare list and the top's list of changed mask layers. The base's
views are written by the same targets into the base's build folders, and
``make handoff HANDOFF_REVISION=`` hands off the base instead. The build
of commit ``db71f6c`` wrote revision B's views, which carry the arcs of
``scan_en`` that earlier views lacked (run record TREADY reset and scan
enable timing). The top was then built again with commit ``a8bc6b0``,
and again with commit ``3098f28``, which gates TREADY with the core reset
synchronizer's second stage. Its views and the sign-off results of all
eight variants were written again into the hand-off, whose manifest names
commit ``3098f28``, modified only in the figures that the sign-off runs
recorded, and all eight read SIGNOFF PASS (run record
TREADY gated by the second reset stage). Against the hand-off of commit
``a8bc6b0`` both abstracts are unchanged apart from their dates. The
top's Liberty views differ in every pin's arcs, since the top was laid out
again. Against the
hand-off before that, the top's abstract differs only in the obstruction
layers SLVTN and SLVTP, since the top holds SLVT cells. The slice abstract, the top's abstract and the slice's pin order
keep release 1.2's outline, pins and pin order by the plan, but the
abstracts of release 1.3's builds were compared only with the hand-off
before this run, not with release 1.2's. Release 1.3 is not yet declared, so the hand-off of
release 1.2 is the latest released one. It comes from its release build,
whose manifest names commit ``d37ae0d`` (run record Release 1.2 build).
Against release 1.1, both
abstracts and the slice's pin order are unchanged byte for byte, so a chip
floorplan built on release 1.1 stands. Netlists, timing views, parasitics
and GDS of both levels are new, and the same views serve both speed
grades.

The hand-off of release 1.1 comes from its release build, whose manifest
names commit ``cdb87fc`` as clean (run record Release 1.1 build). Against
release 1.0, the top's abstract and the slice's abstract, netlist and
timing views are unchanged byte for byte, and the slice's GDS and
parasitics differ only in their time stamps, so a chip floorplan built on
release 1.0 stands. The top's netlist, timing views, parasitics and GDS
are new.

Slice abstract and pin order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's LEF is a block of 54 um by 216 um with its signal pins on M5.
The record port, ``rec_idle``, ``clk``, ``rst_n``, the BIST pins and the
scan pins are on the south edge, with ``clk`` at its middle, and the 258
tile pins are on the north edge. VDD and VSS are its M6 straps. The obstructions
cover the whole outline on M1 to M6, so the top routes nothing over a
slice below M7.

``pqd_slice.pins.csv`` is written from the slice's final database. It has
one row a pin and these columns.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``edge``
     - the outline edge nearest the pin's centre: ``south``, ``west``,
       ``north`` or ``east``
   * - ``order``
     - the pin's place along its edge, from 0, west to east on the south
       and north edges and south to north on the west and east edges
   * - ``pin``
     - the port name, with the bit in brackets
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``layer``
     - the metal layer of the pin
   * - ``x_um``, ``y_um``
     - the pin's centre in um from the slice's origin

Rows are grouped by edge in the order south, west, north, east. Each pin is
given by its first shape, so VDD and VSS appear once each, at one end of
one M6 strap, and their full shapes are in the LEF.

Manifest
~~~~~~~~

The last step of ``make handoff`` writes ``manifest.rst`` into
``build/handoff`` with ``scripts/manifest.py``. It lists every file of both
level folders with its size, SHA-256, the make target that built it
(``committed`` for a constraint file copied from the checkout) and the
commit of the checkout, with ``modified`` where tracked files had changes
that were not committed. The script fails, and leaves no manifest, on a
missing or empty hand-off folder, an empty file, or a file whose target it
does not know.
