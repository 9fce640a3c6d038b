Ruston-PQD specification
========================

Ruston-PQD decodes product-quantized weight records into 8-bit E4M3 weight
tiles for one tensor-array cluster of a datacenter inference accelerator.
The chip carries sixteen decoders, one beside each cluster. Each decoder
takes 64-bit group records from the HBM fabric on a 512-bit AXI4-Stream,
eight records a beat, and delivers eight tiles of 32 weights a cycle, 256
weights, at 1.125 GHz in ASAP7. Records enter on the south edge, facing the
fabric, and tiles leave on the north edge towards the tensor array.

The block has two levels. ``pqd_top`` receives the stream, decodes in-band
configuration packets, queues one record per slice and cycle, and holds the
TAP, the memory BIST control and the reset synchronizer. Eight copies of the
hardened ``pqd_slice`` (``u_slice_0`` to ``u_slice_7``) sit in a row above
it. Each slice reads four codebook banks, scales 32 weights, applies the
outlier patch and permutes the group into one of four tile layouts. Lane
``k`` of the stream always feeds slice ``k``.

The ports, registers and every rule seen at them are in the interface manual
(*Ruston-PQD interface*). This specification gives what lies behind them.

Levels and units
----------------

The sizes below are estimates, and the first synthesis of each level
counts them. The slice came to 23,145 cells with buffers, below the
planned 26,000, so ``LANES`` stays at 32, the largest value allowed and the
nearest to the estimate. No logic is added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 12

   * - Level
     - Module
     - Contents
     - Cells
   * - slice
     - ``pqd_issue``
     - port register and skid entry, kind decode, credit counter, issue
     - 600
   * - slice
     - ``pqd_bank`` x4
     - ``fakeram_256x64`` instance ``u_ram``, functional and BIST muxes,
       S3 read register behind its own clock gate
     - 1,600
   * - slice
     - ``pqd_scale_lane`` x32
     - S4 and S5 for one weight, E4M3 multiply, round and saturate
     - 10,500
   * - slice
     - ``pqd_scale_lane`` (patch part)
     - position decode and the patch byte mux of each lane
     - 500
   * - slice
     - ``pqd_layout_table``
     - staging, 4 x 32 x 5-bit selects, write decode, read mux into S5
     - 1,500
   * - slice
     - ``pqd_permute``
     - 256 bit-wide 32:1 muxes and select fan-out into the tile register
     - 7,000
   * - slice
     - ``pqd_bist``
     - March C- sequencer and compare for the four banks
     - 800
   * - slice
     - ``pqd_slice``, ``pqd_clock_gate``
     - tile register, clock gates, buffers
     - 3,500
   * - slice
     - total
     - estimate
     - 26,000
   * - slice
     - total
     - first synthesis
     - 23,145 (run record *Slice placement at full size*)
   * - top
     - ``pqd_top``, ``pqd_lane_queue``
     - T1 capture (580 flops), eight lane queues of a head register and
       four entries
     - 6,500
   * - top
     - ``pqd_config_decoder``, ``pqd_status_snapshot``
     - header parser, lane write generation, counters and their snapshot
     - 1,500
   * - top
     - ``pqd_tap``, ``pqd_bist_ctrl``, ``pqd_sync``
     - IEEE 1149.1 state machine, IR, data registers, BIST control,
       handshake synchronizers
     - 1,200
   * - top
     - ``pqd_top``
     - T3 and credit registers (2,056 + 8 flops) in the north strip
     - 3,000
   * - top
     - ``pqd_reset_sync``, ``pqd_clock_gate``
     - reset synchronizer and distribution, clock gates, buffers
     - 2,000
   * - top
     - total of its own
     - estimate
     - 14,000 to 16,000
   * - top
     - total of its own
     - first synthesis
     - 15,145 (run record *Top placement at full size*)

Each SRAM, clock gate and synchronizer sits behind a wrapper
(``pqd_bank``, ``pqd_clock_gate``, ``pqd_sync``). The testbench models the
macro with the project's own ``fakeram_256x64`` model, which writes the word
as given, returns the old word on a read during a write and holds
``rd_out`` while ``ce_in`` is low. The kit's model ORs a write into the old
word, which March C- would report as a failure.

Formats
-------

The record, the configuration header, the meaning of TUSER and TKEEP, and
the payload words are given bit by bit in the interface manual, sections
Record format, Fabric stream, Configuration packets and Malformed beats. The
slice port carries a word as ``rec_kind``, ``rec_addr`` and ``rec_data``
(interface manual, section Slice ports).

The configuration decoder in the spine turns beats into lane writes. It has
the states IDLE, PAYLOAD and DROP, and registers for the opcode, mask,
target, next address and remaining count. A record beat pushes a word of
kind 0 into every lane whose TKEEP is all ones. A header beat pushes
nothing. Payload beat ``n`` pushes into every lane selected by the mask a
word of kind 1 with address ``{target, start + n}``, or of kind 2 with
address ``{4'b0, target, n}``. A mask of 0 is legal, and its payload goes
nowhere. A malformed beat advances ``malformed_count`` and sends the decoder to
DROP until a beat with TLAST, the malformed beat included, has passed. A packet whose last
payload beat is accepted advances ``config_count``. Both counters are 16
bits wide, wrap, and are cleared by the core reset. The push kind and
address are broadcast to the lanes from registers.

E4M3 scaling
------------

Each weight ``w`` is multiplied by the group scale ``s``, both in OCP E4M3
(sign, four exponent bits with bias 7, three mantissa bits). The rules seen
at the port are in the interface manual, section Decode. The arithmetic is
split over S4 and S5 as follows.

An operand with exponent field ``e`` and mantissa field ``m`` has the
4-bit significand ``M = {e != 0, m}`` and the effective exponent
``E = max(e, 1)``. Its value is ``M * 2^(E - 10)``, which covers normal
numbers and subnormals alike. ``e = 15`` with ``m = 7`` is NaN.

S4 forms

* the sign, the XOR of the operands' signs,
* the exponent sum ``X = Ew + Es``, from 2 to 30,
* the exact 8-bit significand product ``P = Mw * Ms``, from 0 to 225,
* a NaN flag (either operand NaN) and a zero flag (``P = 0``).

The exact product is ``P * 2^(X - 20)``. The product of two 4-bit
significands fits in 8 bits, so the result is rounded once.

S5 normalizes, shifts, rounds and saturates.

#. Let ``L`` be the position of the leading one of ``P`` (0 to 7). The
   unbounded biased exponent of the result is ``r = X + L - 13``.
#. Normalize. ``N`` is ``P`` shifted left by ``7 - L``, so that
   ``N[7]`` is the leading one.
#. Subnormal shift. When ``r >= 1`` the exponent field is ``r`` and ``N``
   is used as it is. When ``r <= 0`` the exponent field is 0 and ``N`` is
   shifted right by ``1 - r`` places, with every bit shifted out kept in
   the sticky bit. A shift of 5 or more leaves a guard bit of 0 and rounds
   to zero, so the shifter needs 0 to 4 places and a clamp.
#. Round to nearest, ties to even. The mantissa is bits 6 to 4, the guard
   bit is bit 3, and the sticky bit is the OR of bits 2 to 0 and of the
   bits shifted out. The 7-bit value ``{exponent field, mantissa}`` is
   incremented when the guard bit is set and either the sticky bit or the
   mantissa's least significant bit is set. A carry out of the mantissa
   goes into the exponent field, so the largest subnormal rounds up to the
   smallest normal number, and ``1.111`` rounds up to the next exponent.
#. Saturate. When ``r >= 16``, or the rounded 7-bit value is ``0x7F`` or
   more, the magnitude becomes ``0x7E`` (448). Any exact product of 448 or
   more therefore gives 448.
#. NaN. The NaN flag forces the magnitude to ``0x7F``. It takes priority
   over zero and saturation, so NaN times zero is NaN.
#. Sign. The result is ``{sign, magnitude}``, zero results included, so a
   negative product that rounds to zero gives ``0x80``.

Two checks of the formula are ``1.0 * 1.0`` (``P = 64``, ``L = 6``,
``X = 14``, ``r = 7``, exponent field 7) and the smallest subnormal times
1.0 (``P = 8``, ``X = 8``, ``r = -2``, a right shift of 3, mantissa 1).

Patch and layouts
-----------------

After rounding, S5 replaces weight ``p`` by the patch value when the
record's patch enable is set (``p`` is the patch position). The patch value
passes unscaled and unchanged, whatever its bit pattern.

Each slice holds four layouts of 32 five-bit selects, and output byte ``j``
of a tile is weight ``sel[L][j]`` of the record's layout ``L``. Layout words
reach S5 in lane order with the records, and S5 writes them as follows.

* Word 0 writes stage 0 and so restarts the staging.
* Words 1 and 2 write stages 1 and 2.
* Word 3 commits the layout. ``table[L]`` takes word 3 and stages 2, 1
  and 0 together at the same edge.

The decoder treats a layout packet as malformed unless its start is 0 and
its count exactly 4, so a packet that is accepted always delivers words 0
to 3 in order. A packet cut short leaves its words staged and the
committed layout unchanged, and the next layout packet restarts the staging
with its own word 0. A layout is therefore never half written, and never
mixes the words of two packets.

S5 reads the selects of the record's layout from the table and registers
them for S6. A record that follows a word 3 on its lane reaches S5 at
least one edge after the commit, so it reads the new layout. A record ahead
of it reads the old one. Codebook words are written at S2, the stage where
records read the banks, so a record reads exactly the codewords written
before it on its lane.

Pipeline
--------

Edges are counted from the edge at which TVALID and TREADY are both high
(edge 0). The table gives the registers that each edge loads when the lane
queue and the slice's input buffer are empty and credits are available.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 64

   * - Edge
     - Stage
     - Level and place
     - Work
   * - 0
     - T1
     - top, spine under slice ``k``
     - Lane data and TKEEP are captured every cycle, with no enable. The
       accept flag (TVALID and TREADY), TLAST and TUSER are captured at the
       row centre.
   * - 1
     - T2
     - top, spine
     - The decoder decides on the beat from the central flags and each
       lane's TKEEP flags (all ones, all zeros). The word is pushed into
       lane queue ``k``, or loaded straight into an empty queue's head
       register, which drives ``rec_valid``, ``rec_kind``, ``rec_addr``
       and ``rec_data``.
   * - 2
     - S1
     - slice, south edge
     - The word enters the input buffer (port register and one skid
       entry).
   * - 3
     - S2
     - slice, banks
     - The head of the buffer issues. A record needs a credit, codebook and
       layout words need none, and kind 3 is dropped. The issue logic drives
       the bank pins, and the banks sample them at this edge. A record
       enables all four banks with its index bytes. A codebook word writes
       bank ``addr[9:8]`` at ``addr[7:0]``. The S2 control registers load.
   * - 4
     - S3
     - slice, beside each bank
     - The 256 read bits are registered next to their banks.
   * - 5
     - S4
     - slice, scale lanes
     - Sign, exponent sum, significand product, NaN and zero flags.
   * - 6
     - S5
     - slice, scale lanes
     - Normalize, subnormal shift, round, saturate, NaN, patch. The layout
       selects are registered. A layout word writes staging or commits.
   * - 7
     - S6
     - slice, north band
     - The 32 by 32 byte crossbar loads the tile register (``tile_data``,
       ``tile_valid``).
   * - 8
     - T3
     - top, north strip
     - The top's tile register of lane ``k`` (257 flops, no enable) loads.

The receiver first samples ``tile_valid`` high at edge 9, so the latency is
9 cycles against the bound of 11 (the requirements, section Targets). The
two spare cycles are held for the top's control broadcast to the far
slices and are not spent inside the slice. Record data enters the spine
under its own slice, and only the handshake, the TKEEP flags and the push
controls cross the row, each within one cycle.

The slice has no stall. S1 issues a record only when the credit counter is
above zero, so a record that issues always leaves. S1 issues nothing while
the slice's BIST runs.

The revision B bench's ``+test=config_behind_stall`` holds every receiver,
so that a record waits for a credit at the head of each input buffer while
a codebook, layout or record word waits in the skid entry with a word of
another kind offered behind it. The bench allows twelve runs, so this test
follows ``+test=credit_share`` in that test's run, given as
``+then=config_behind_stall``.

Credits
-------

Each slice has a 5-bit credit counter in ``pqd_issue``. The core reset
loads it with the slice's credit count, which equals the places that the
receiver holds for the slice, and does not clear it. The counter drops by
one when a record issues and rises by one when the slice's registered
``tile_credit`` is high, and both in one cycle leave it unchanged. A credit
passes the top's credit register of lane ``k`` in the north strip and the
slice's port register before it reaches the counter.

The loop from one issue to the issue that reuses its credit is 10 cycles
when the receiver returns a credit from a register loaded at the edge at
which it samples the tile. A record issues at edge 3 and its tile is sampled
at edge 9. The credit is high in the next cycle, passes the top's register
at edge 10 and the slice's at edge 11, the counter rises at edge 12, and a
record can issue on it at edge 13. A receiver that needs one more cycle to
free the place makes the loop 11 cycles. Full rate needs as many credits as
the loop has cycles, so ``C`` credits cover a loop of ``C`` cycles. The
block's part of the loop is 10 cycles in both revisions, which leaves the
receiver ``C - 11`` to ``C - 10`` cycles of its own between sampling a tile
and returning its credit. This is the receiver's share of the loop.

The two revisions of release 1.3 differ here in the credit count alone.
The base keeps the count of releases 1.0 to 1.2, and revision B, a change
of the base in metal only, raises it, which lengthens the receiver's
share.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Revision
     - Credits after a core reset
     - Receiver's share of the loop
   * - base
     - 16
     - 5 to 6 cycles
   * - revision B
     - 24
     - 13 to 14 cycles

A loop of ``C + 1`` cycles, one more than the credits cover, lets the slice
deliver at most ``C`` tiles in every ``C + 1`` cycles. With the stream at
full rate it delivers fewer, because each record that waits for a credit
fills its lane queue and drops TREADY (section Lane queues and TREADY).
With 24 credits and a loop of 25 cycles, the revision B bench's
``+test=credit_share`` prints 1,092 tiles a slice in 1,200 cycles, against
the 1,152 that the credits allow. With the receiver's rules of
the interface manual (section Tile port), the counter never exceeds ``C``,
and 5 bits hold either count.

Lane queues and TREADY
----------------------

Each lane queue holds five words, a head register and four entries, with an
occupancy counter from 0 to 5. Each word is ``{kind[1:0], addr[9:0],
data[63:0]}``. An empty queue, or one whose head leaves on the same edge
with nothing behind it, loads its head register directly, so a word spends
one cycle in T2 at full rate.

TREADY is built from two registers and a gate. Each lane registers ``busy_q``, high
when its occupancy after the edge is 2 or more. The row centre registers
``tready_q``, high when the core is out of reset, no BIST request holds the
stream and no ``busy_q`` is high. ``s_axis_tready`` is ``tready_q`` gated
by the reset synchronizer's second stage (section Resets), which is high
outside a reset. TREADY in the cycle after edge ``e + 1`` thus reflects
the occupancies after edge ``e``.

The threshold of 2 follows from the beats in flight. Let the occupancy of a
lane become 2 at edge ``e``, having been at most 1 at edge ``e - 1``. Its
``busy_q`` rises at ``e``, ``tready_q`` falls at ``e + 1``, and the beats
accepted at edges ``e`` and ``e + 1`` are still pushed, at ``e + 1`` and
``e + 2``. Three beats are in flight past the last occupancy below the
threshold: the one pushed at ``e`` and the two accepted at ``e`` and
``e + 1``. The occupancy peaks at 1 + 3 = 4, and one of the five places
stays spare. That spare place absorbs one more register on the fill-level
path, should the row-long busy wiring need one. A threshold of 3 would use
all five places, and a threshold of 1 would drop TREADY at full rate, where
each occupancy stays at 1.

The occupancy counters, ``busy_q`` and ``tready_q`` take the core reset.
The queue words take none.

Lane count
----------

``pqd_slice`` has the parameter ``LANES``, planned and built at 32. The
requirements accept 16 to 32 scale lanes, and 16 is the one value besides
32 that splits a group into whole passes. At 16, each lane computes weights
``i`` and ``i + 16`` in two passes, S4 and S5 take two cycles a group, and
a slice accepts a record every second cycle. The latency grows by one to
10, against a bound that the requirements raise to 12 for this case, and
the throughput halves to 128 weights a cycle. The block then misses the
eight groups a cycle of the requirements.

Memory BIST
-----------

March C- runs in every slice at once, on its four banks in parallel, one
operation a cycle at core speed, with all-zero and all-one 64-bit words.

=======  ============  ==========  ==========
Element  Order         Operations  Cycles
=======  ============  ==========  ==========
1        up            w0          256
2        up            r0, w1      512
3        up            r1, w0      512
4        down          r0, w1      512
5        down          r1, w0      512
6        up            r0          256
=======  ============  ==========  ==========

The six elements take 2,560 cycles. A read is compared when its data
reaches the S3 register, two cycles after the bank samples the address,
against an expected value that travels with it, and a miscompare sets that
bank's sticky ``bist_fail`` bit. Drain, start distribution, the last
compare and the acknowledge add about 15 cycles, so a run takes about
2,600 cycles (2.3 us). Element 6 leaves every codeword at zero, so the
codebooks must be loaded again after a run. Layouts and staging are kept.

Request and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~

A run is requested by a level. The TAP raises ``req`` in the ``tck`` domain
when MBIST_CTRL is updated with bit 0 set and neither the request nor the
synchronized acknowledge is high. The core raises ``ack`` in the ``clk``
domain when it answers. The TAP loads MBIST_STATUS from the core's result
register at the edge at which it sees its synchronized ``ack`` rise while
``req`` is high, and lowers ``req`` at that edge. The core lowers ``ack``
once it sees ``req`` low. A TAP reset can only lower ``req``, so it never
starts a run.

``pqd_bist_ctrl`` runs the core's side with these states. ``armed`` is low
after a core reset and rises when the synchronized request is seen low, so
only a rise after the core's own reset starts a run.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Action
   * - IDLE
     - A synchronized request with ``armed`` high goes to DRAIN and raises
       ``bist_hold``, which lowers TREADY at the next edge. A synchronized
       request with ``armed`` and ``ack`` low, once the 128-cycle hold-off
       after a core reset has passed, writes the result
       ``{aborted = 1, done = 0, fail = 0}`` and raises ``ack`` one cycle
       later.
   * - DRAIN
     - Counts consecutive cycles in which T1 holds no accepted beat, every
       lane queue is empty and every slice's registered ``rec_idle`` is
       high. At four it goes to START.
   * - START
     - Sends a one-cycle start into the distribution chain.
   * - WAIT
     - Ignores ``bist_done`` while the start and the cleared done bits
       travel, then waits for all eight registered ``bist_done`` bits. It
       writes ``{aborted = 0, done = 1, fail}`` (``fail`` bit ``4s + b``
       for bank ``b`` of slice ``s``) and raises ``ack`` one cycle later,
       when ``bist_hold`` falls.
   * - ACK
     - Lowers ``ack`` when the synchronized request is low and returns to
       IDLE.

The start passes ``start_q`` at the row centre and ``start_q2[k]`` beside
each slice before the slice's port register, so every slice starts on the
same edge. The registers between ``start_q`` and the control's view of
``bist_done`` are ``start_q2``, the slice's port register, the slice's done
register and the top's register of ``bist_done``. The control therefore
ignores ``bist_done`` for four cycles after ``start_q`` rises, so that a
done bit left high by an earlier run is never taken for the new one.

The result register takes no reset. It is written only at the end of a run
or for an abort, one cycle before ``ack`` rises, and is not written again
until the TAP has lowered ``req``. It is the data of a qualified crossing
(see Clock-domain crossings).

A core reset aborts a run or a drain. It puts the control in IDLE with
``armed`` and ``ack`` low. The reset can cut an ``ack`` to a few cycles that
the TAP's synchronizer may still catch, and an abort answer written at once
after the reset could then change the result register at the ``tck`` edge at
which the TAP loads it. A request still high after a core reset is therefore
answered as aborted only after a hold-off of 128 cycles from the end of the
reset. With a reset of the minimum 8 cycles, the abort answer is written
about 136 cycles after the reset cut ``ack``, 113 ns at 1.2 GHz. The TAP
loads MBIST_STATUS two or three ``tck`` edges after its synchronizer first
samples ``ack``, so the load comes before that write as long as three
``tck`` periods are shorter, which holds above about 27 MHz. The lowest
``tck`` is therefore 30 MHz, which leaves 13 ns. If the TAP caught the cut
acknowledge, it has lowered ``req`` by then and no abort is written. A
``tck`` that stops after the synchronizer has caught ``ack`` can put the
load on the write, so ``tck`` must keep running while a request is pending
whenever a core reset can come in that time. A core reset also clears each
slice's run, ``bist_done`` and ``bist_fail``.

Drain
~~~~~

The drain makes sure that every record accepted before the request is
decoded against the codebooks it was sent under, and that no record meets a
BIST access at a bank. ``bist_hold`` lowers ``tready_q`` one edge after it
rises, so one more beat can be accepted at that edge. That beat is in T1,
and the drain condition includes T1 and its captured handshake.

The condition must hold for four consecutive cycles because the slice's
idle status reaches the control late. A word that leaves a lane queue at
edge ``n`` is in S1 after ``n``, the slice's ``rec_idle`` register shows it
one edge later, and the top's register one more edge later. The queue is
empty from ``n``, so the control can see an empty lane with a stale idle
status for at most two cycles, or three if a slice builds ``rec_idle``
from its registered state. Four consecutive cycles exceed that path. A
record that waits in S1 for a credit keeps ``rec_idle`` low and delays the
start until its credit returns.

TAP
---

``pqd_tap`` is an IEEE 1149.1 state machine of 16 states in the ``tck``
domain, cleared asynchronously by ``trst_n``. The IR is 4 bits wide,
captures ``4'b0001`` and resets to IDCODE. The registers and their bits are
given in the interface manual, sections TAP, MBIST_CTRL, MBIST_STATUS and
STATUS. Data registers shift least significant bit first. ``tdo`` leaves a
flop on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

==============  ====  ==============================================================
Register        IR    Source of its captured value
==============  ====  ==============================================================
IDCODE          0001  the parameter of ``pqd_tap``, with the version field (bits 31:28)
                      on four tie cells, ``32'h1505_1001`` in the base and
                      ``32'h2505_1001`` in revision B
MBIST_CTRL      0100  busy, the OR of ``req`` and the synchronized ``ack``
MBIST_STATUS    0101  the TAP's own copy, loaded from the core's result register
STATUS          0110  the core's snapshot when its acknowledge has been seen, else 0
BYPASS          1111  one bit of 0, also selected by every unlisted code
==============  ====  ==============================================================

While STATUS is the current instruction, the TAP registers a snapshot
request ``hold_q``, which rises only once the synchronized snapshot
acknowledge is low, so a late acknowledge of an earlier selection is never
taken for this one. In the ``clk`` domain, ``pqd_status_snapshot`` lets its
32-bit copy follow ``{config_count, malformed_count}`` while the
synchronized request is low and freezes it while it is high. Its
acknowledge ``snap_ack`` is the synchronized request delayed by one cycle,
so it rises only after the copy is frozen. Capture-DR of STATUS loads
``{1, snapshot}`` when ``hold_q`` and the synchronized acknowledge are both
high, and 0 otherwise. The request reaches the core in about 4 ns and the
acknowledge returns over two or three ``tck`` edges, which the four cycles
in Run-Test/Idle of the interface manual cover.

Resets
------

Both resets are active low. The core reset ``rst_n`` is asynchronous at
the pin and synchronous inside, because no ASAP7 scan flop has an
asynchronous reset. Only control state takes it: valid bits, credit and
occupancy counters, ``busy_q`` and ``tready_q``, the decoder's state, the
status counters, the BIST states and the snapshot acknowledge. Datapath
registers, queue words, the layout table and staging take none.

``pqd_reset_sync`` samples ``rst_n`` in two plain flops and gives
``rst_core_n``, which the top's control uses. The distribution then passes
``rst_dist_1`` at the row centre and ``rst_dist_2[k]`` beside slice
``k``'s south edge, which drives the slice's ``rst_n`` port. The slice
registers it once more (``rst_q``) and uses that. The top's T3 register and
credit register of lane ``k`` take ``rst_dist_2[k]``, so they are reset one
stage ahead of their slice.

TREADY falls with the core reset. ``pqd_reset_sync`` also gives its
second stage as ``rst_sync_n``, without the scan bypass, and
``s_axis_tready`` is the AND of ``tready_q`` and ``rst_sync_n``. TREADY therefore
falls at the edge at which ``rst_core_n`` falls, one edge before
``tready_q`` itself clears, and ``rst_core_n`` holds ``tready_q`` low until
the control leaves reset. Whichever edge takes the fall of ``rst_n``,
TREADY is low at every edge at which T1's accept flag, the decoder and the
lane queues are in reset, since all of them follow the one second stage.
T1's accept flag takes ``s_axis_tvalid`` and ``s_axis_tready`` as they
leave the block. The first stage feeds the second stage alone, so no two
registers read a sample that may still be settling. The synchronizer sits
at the row centre beside ``tready_q``, since its second stage drives
TREADY's gate. The slice needs no such clear, since its ``rec_ready``
register reads the slice's ``rst_n``, a synchronous input, and falls one
edge before ``rst_q``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Reset
     - Minimum
     - What it alone does
   * - ``rst_n``
     - 8 ``clk`` cycles
     - TREADY low, every valid bit, lane queue and decoder state cleared,
       credit counters loaded with the credit count (section Credits),
       status counters cleared, a BIST run
       or drain aborted. Codebooks, committed layouts and the TAP are
       unchanged. Staged layout words are not committed.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - TAP in Test-Logic-Reset with IDCODE selected, ``req``, MBIST_STATUS
       and ``hold_q`` cleared. The stream and a running BIST are unchanged.

The minimum of ``rst_n`` follows from its path and from the tile receiver.

#. The synchronizer passes a fall after two edges, or three when its first
   stage goes metastable. ``rst_dist_1``, ``rst_dist_2`` and ``rst_q`` add
   one edge each. T3 is therefore cleared at most six edges after ``rst_n``
   falls, and the slice's registers at most seven.
#. The slice keeps running until its own reset, and a tile that reaches its
   tile register in that time must stop at T3. T3 is reset one stage
   earlier than the slice, which matches the one register between them,
   and this holds only if ``rst_dist_2`` is low for at least two edges.
   ``rst_n`` must therefore be low for at least two cycles.
#. The receiver is reset by the same ``rst_n`` through its own
   synchronizer. It must still be in reset when the last tile of the old
   traffic appears, at most six cycles after ``rst_n`` falls, and return no
   credit for it. Holding ``rst_n`` low for eight cycles leaves two cycles
   beyond that for the receiver's own two-flop synchronizer.

With eight cycles, the top and every slice are also in reset together for
at least four edges, and every credit that arrives after ``rst_n`` falls is
dropped. A credit that passed the top's register before its reset reaches
the counter no later than the counter's first reload, and later credits are
stopped by the top's credit register, which stays in reset until
``rst_dist_2`` rises, four or five cycles after ``rst_n`` rises.

The minimum of ``trst_n`` follows from the TAP's synchronizers. ``trst_n``
clears every TAP register at once, but the synchronizers of ``ack`` and
``snap_ack`` in the ``tck`` domain take no reset. Two ``tck`` cycles with
``tck`` running load them with the core's levels, so no TAP state is
unknown when ``trst_n`` rises. The request that ``trst_n`` lowers reaches
the core through its synchronizer two or three ``clk`` cycles later.

In the first cycles after a reset ends, the ports behave as follows.

* ``s_axis_tready`` rises two to four cycles after ``rst_n`` rises, so a
  beat offered in the first cycle waits and is accepted normally later.
* ``tile_valid`` stays low until a record accepted after the reset arrives.
* ``tile_credit`` is ignored until ``rst_dist_2`` rises. The receiver has
  nothing to return then, since it was reset with the block.
* At the slice, ``rec_ready`` is low for the first two cycles after the
  slice's ``rst_n`` rises, a credit in the first cycle is dropped by the
  port register, and ``bist_start`` in the first cycle is ignored.
  ``bist_done`` and ``bist_fail`` read 0 and ``rec_idle`` reads 1.
* After ``trst_n`` rises, the TAP acts on ``tms`` at the first rising edge
  of ``tck``, and ``tdo`` reads 0.

Clock-domain crossings
----------------------

``clk`` and ``tck`` are asynchronous. Every single-bit crossing passes a
two-flop synchronizer (``pqd_sync``, no reset, off the scan chains), and
every multi-bit crossing is qualified by one.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Signal
     - From, to
     - Scheme
     - Qualified by
   * - ``req`` (BIST request)
     - ``tck``, ``clk``
     - synchronizer
     -
   * - ``ack`` (BIST acknowledge)
     - ``clk``, ``tck``
     - synchronizer
     -
   * - ``hold_q`` (snapshot request)
     - ``tck``, ``clk``
     - synchronizer
     -
   * - ``snap_ack`` (snapshot acknowledge)
     - ``clk``, ``tck``
     - synchronizer
     -
   * - BIST result, 34 bits
     - ``clk``, ``tck``
     - qualified
     - the rise of the synchronized ``ack`` while ``req`` is high
   * - snapshot, 32 bits
     - ``clk``, ``tck``
     - qualified
     - the synchronized ``snap_ack``
   * - ``rst_n``
     - pin, ``clk``
     - reset synchronizer
     - the raw reset reaches only the first stage of ``pqd_reset_sync``,
       which feeds its second stage alone
   * - ``trst_n``
     - pin, ``tck``
     - asynchronous clear
     - released with ``tms`` high, so the TAP stays in Test-Logic-Reset

Each qualified word is written before its acknowledge rises and is not
written again until the request that it answers has fallen, so it is
stable whenever the other domain loads it.

Scan
----

The flow swaps every flop on a scan chain to the ``SDFHx1`` of its
threshold voltage, which has only a QN output, so each stage inverts. A
chain of ``n`` flops passes the shifted pattern inverted when ``n`` is odd,
and the scan flush expects that. Chains are stitched by location after
global placement. Each of the top's chains takes one of eight stretches of
the row, an equal share of the spine's flops from west to east and of the
north strip's back west, so that it meets only the clock clusters of its
stretch. Once the clock tree is built, each chain keeps its flops
and is reordered so that the flops of one clock gate or cluster buffer
follow one another, and a shift path crosses from one clock cluster to
another only once a cluster.

Each slice has four chains and the top eight, 40 in all. Chain ``k`` of
slice ``s`` runs from ``scan_in[4s+k]`` to ``scan_out[4s+k]``, and the
top's chains use bits 32 to 39. ``scan_en`` selects shift. ``scan_mode``
holds every clock gate open and makes ``rst_core_n`` follow ``rst_n``
directly, past the synchronizer. TREADY's gate takes the second stage
itself, so that TREADY changes only at ``clk`` edges in scan mode too. In
the slice,
``scan_en`` reaches every SE pin through three buffers, a branch buffer
for each sixteen leaf buffers and a leaf buffer for each 32 SE pins, both
grouped by location. The top's fanout limit of 24 gives its own SE pins a
tree as well. Mode ``shift`` times both levels' trees at the shift
budget (section Timing budgets). The TAP's registers and every
synchronizer flop stay off the chains, and no chain ends on a synchronizer.

Chains are balanced to within 10% inside each level. The formats fix most
of the flops. The top has about 5,900 (580 in T1, 3,040 in the queues,
2,064 in T3 and the credit registers, and the decoder, status and BIST
control), about 740 a chain. A slice has about 2,400 (layout table 640,
S5 and its selects 416, S4 about 530, S3 256, tile register 257, input
buffer 152, staging 120, and control), about 600 a chain. The top's chains
are thus about a fifth longer than the slice's, and the shift of one
pattern lasts as long as the top's longest chain, about 3.7 us at 200 MHz.

Clock gates
-----------

Clock gates are ``ICGx1`` cells behind ``pqd_clock_gate``
(``CLK`` is ``clk``, ``ENA`` the enable, ``SE`` ``scan_mode``, ``GCLK`` the
gated clock). They sit on the data registers of S3 (one per bank, enabled by
an S2 record or a BIST read), S4, S5 and S6 (enabled by the incoming valid
bit), on the layout table (enabled by a commit) and on the staging registers
(enabled by a layout write). Valid bits and all control state run on the
free clock, so the reset reaches them whatever the enables do. The clock
tree stage clones a gate whose registers fill more than one clock cluster,
one copy a cluster, each with the enable and test enable of the original,
and gives every gate the LVT size that balances its cluster.

Clock plan
----------

``clk`` enters at the south-west corner of the top. A trunk of BUFx16f
buffers about 130 um apart runs east in the spine to the row centre at
x = 261 um. There the centre buffer feeds three roots. The slice root
drives two branch buffers at the middles of the west and east halves of the
row, and each branch drives a BUFx2 right under the clock pin of each of
its four slices, which sit at the middle of each slice's south edge. Every
slice pin is therefore reached through the same six buffers, and at most two
delay buffers that the balance after routing puts between the pin buffer
and the pin. The spine root and the strip feed drive the
same arrangement of branches for the top's own registers. The strip feed
climbs the middle channel, which has no rows, to the strip's root. Trunk,
branch and root nets carry a non-default rule of double spacing at the
minimum width on M4 to M7, since the kit allows no width that is an even
multiple of the minimum.

Both levels hang every register on a clock gate or on a free cluster
buffer, the gate level. A cluster holds at most 20 registers that lie close
together. A gate whose registers fill more than one cluster is cloned, so
that gated and free registers pass the same number of stages by
construction and no delay buffer balances one against the other. In the
slice the gate level hangs on two levels of regional buffers, a centre
buffer halfway up the slice and a root beside the clock pin, five stages
from the pin to every register, and each bank takes a cluster buffer of its
own. In the top each branch feeds taps beside the gates and cluster buffers
of its stretch of the part, at most ten each, so every register of the top
passes a tap and one gate or buffer. The lowest regional buffers or taps
and then the gate level are sized so that their clusters' mean arrivals
meet at SS and at FF at once, since a level balanced at SS alone drifts
apart at FF, where hold is checked.

The top's registers arrive as late as the slices' registers only if the
register taps are delayed by the slice's insertion less their own tree's.
The top's clock tree stage therefore reads the slice's mean insertion at
SS from the slice's slow timing view and puts chains of BUFx2 cells in
front of the spine root and the strip feed until each part's mean arrival
matches the slices' registers within half a buffer. ``tck`` has a small
tree at the west end, built by the tree builder.

These estimates do not hold once the top is routed. Each branch of the
slice trunk is one net over about 115 um, whose far slice pins arrive up to
32 ps after the near ones, and the strip's feed crosses the row on M7,
faster than the M6 wire that the estimate assumes. The top's ECO stage
therefore balances the tree again on the extracted wires before its repair.
It measures the stage delay of the spine's BUFx2 chain, puts whole stages
behind the pin buffers of the early slice pins so that the pins' spread is
least, and lengthens or shortens the head of each part's chain until the
part's mean meets the slices' registers. Within each part it brings the
taps to a common arrival the same way, by whole stages between each tap
and the BUFx2 that the tree stage puts in front of it. Since the pin and tap buffers
are routed from the start, each branch net is measured as it stays, and
the new stages sit on nets a few microns long, which the timer reads
without wires.

Hold is repaired once, in the ECO stage, on the balanced tree. The tree
stage repairs setup only, because on its estimates the T1 registers at the
west end of the spine arrive up to 63 ps after the mean at FF, and the
delay that repair would put in front of them would stay after the balance.
The hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which
stay barred from every other repair and from the clock trees, and a second
repair with buffers takes what the delay cells leave.

The ECO stage repairs on the extraction taken before its full reroute,
and the reroute moves slack by more than its margins on a few long paths,
such as a bank's write data, whose clock arrives late through the bank's
own clock buffer. A fix stage therefore follows at both levels. On the
final extraction it upsizes a clock gate or cluster buffer whose pins read
over 82 ps at SS (over the slice's clusters within 5 ps of the limit of
60 ps at TT, SS reads 1.37 to 1.47 times TT), and repairs setup with a
margin of 2 ps and hold with 5 ps. In the slice it also repairs the slew
of the test nets, which case analysis hides from every other repair. Only the nets that these repairs touch are
routed again, with every other net's wiring held as in a metal-only change
(section Spare cells and metal-only changes). A held net that a new cell's
pin runs into is released for one more pass.

The flow's sessions load both corners, and there the SDC's reference for
the port budgets is one register for both, while sign-off times each corner
in a session of its own with the register nearest that corner's mean
arrival. The top's fix stage therefore reads the extraction for each corner
and sets the hold bounds of the ``clk`` inputs again from the register
nearest the mean arrival at FF, which is sign-off's reference at that
corner.

The stream and credit inputs' minimum delay is 0 at the mean arrival, and
no clock path is common to their external launch and their capture
registers, so OCV alone takes about 29 ps of their hold at FF. Their port
buffers are therefore HB4xp67 delay cells, about 39 ps slower at FF than
a BUFx2 and well inside the 400 ps and 355 ps that the port budgets leave
for setup.

The insertion budget at SS is 270 ps from the port to a slice pin, 230 ps
inside the slice and 95 ps of margin, which keeps insertion under 595 ps.
Skew stays under 100 ps across all registers and bank clock pins. The port
registers of each level (T1, T3 and the credit registers in the top, S1,
the credit port register and the tile register in the slice) lie within
40 ps of their level's mean arrival at SS and at FF, under signoff's 5% of
the period (44 ps). Clock buffers and gates are LVT or SLVT. The plan puts the
trunk on M6 and M7, but the global router takes one layer range for all
clock nets, so the trunk shares M4 to M7 with the top's other clock nets.
RVT buffers would take about 300 to 330 ps for the trunk alone.

The split was measured as follows at SS. The first runs built the slice's
tree with the tree builder alone; the closure runs built both trees by
levels as described above. Flat figures come from the project's flat
timing script on sign-off's netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Measure
     - Top part
     - Slice part
     - Source
   * - Plan
     - 270 ps
     - 230 ps
     - this section
   * - First runs, flat, routed and extracted
     - 329 ps
     - 352 ps
     - run record Flat timing on the sign-off parasitics
   * - Closure runs, slice sign-off, mean register arrival
     -
     - 228 ps
     - run record Slice closure run
   * - Closure runs, top clock tree stage, placement estimates
     - 269 ps
     - 232 ps
     - run record Top closure run
   * - Sign-off runs, slice sign-off, mean register arrival
     -
     - 233 ps
     - run record Slice sign-off run
   * - Sign-off runs after the balance, flat, latest register of a slice
     - 285 ps
     - 268 ps
     - run record Top clock balance run

In the first runs insertion across the hierarchy read 727 ps flat, against
the 595 ps limit. In the final runs it reads 557.9 ps flat and skew across
all registers and bank clock pins 78.9 ps. The top part runs 15 ps over its
plan, since the balance after routing puts a buffer and up to one trim
stage under each slice pin, and the margin absorbs it.

Timing budgets
--------------

Timing closes at SS (0.63 V, 100 C, maximum RC) and FF (minimum RC) in both
modes, with 25 ps of setup and 8 ps of hold uncertainty, 5% OCV derates
early and late on cells and nets, and at most 32% SLVT cells per level. The
banks have only a typical view, so their instances carry a 10% derate, and
every figure across a bank is an estimate. The bank's clock-to-output of
218 ps becomes 240 ps and its 50 ps setup 55 ps. That leaves about 550 ps
for the read data to reach the S3 register beside the bank, and the issue
logic from S1 to the bank pins about 760 ps.

Port delays count from the mean clock arrival at the level's registers.
Their minimums are 0.

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Ports
     - Budget outside
     - Clock
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tuser``
     - input 400 ps
     - ``clk``
   * - ``s_axis_tready``
     - output 445 ps
     - ``clk``
   * - ``tile_data``, ``tile_valid``
     - output 310 ps
     - ``clk``
   * - ``tile_credit``
     - input 355 ps
     - ``clk``
   * - ``tdi``, ``tms``
     - input 8 ns
     - ``tck``
   * - ``tdo``
     - output 8 ns
     - ``tck``
   * - slice ports other than ``clk``
     - 60% of the period (533 ps)
     - ``clk``
   * - scan ports, and functional ports in mode ``shift``
     - 60% of the period (3 ns)
     - ``clk`` at 5 ns

Every input is driven by ``BUFx4_ASAP7_75t_R``. Every output of the top
loads 5.6 fF (a 2 fF pin and 20 um of wire), and every output of the slice
3 fF. The views of the slice are written from an SDC without a driving
cell on ``clk``, one corner a session, and with ``scan_en`` free, so that
they carry the arcs of the slice's ``scan_en`` pin for the top's mode
``shift``. Every top port is registered in the
top and every slice port in the slice, so a partition path runs from flop
to wire to flop, and the slice keeps 40% of the period for its side of it.

Speed grades
------------

The block has two speed grades on one layout. The 1.125 GHz grade of the
requirements is the fabric clock of 9.0 Gb/s HBM3E. The 1.2 GHz grade is
that of 9.6 Gb/s, whose fabric clock is one eighth of the pin rate. Both
levels are synthesized, placed, routed and repaired at 833.333 ps, and
signoff judges the same final databases at both grades, each with its own
SDC of mode ``func``. Mode ``shift``, ``tck``, the uncertainties, the
derates and every limit of the clock plan stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - Grade
     - ``clk`` period
     - SDC of mode ``func``
     - signoff run
   * - 1.125 GHz
     - 888.889 ps
     - ``constraints/pqd_top.func.sdc``, ``constraints/pqd_slice.func.sdc``
     - ``pqd_top``, ``pqd_slice``
   * - 1.2 GHz
     - 833.333 ps
     - ``constraints/pqd_top.func-1200.sdc``,
       ``constraints/pqd_slice.func-1200.sdc``
     - ``pqd_top-1200``, ``pqd_slice-1200`` (``-D grade=-1200``)

The 1.2 GHz files set the period and read the 1.125 GHz files for every
other constraint. The top's port budgets are the same number of
picoseconds at both grades, since the fabric and the tensor array keep
their own delays, so the block's share of each port path shrinks by
55.6 ps. The slice's budgets are 60% of the period at both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Outside
     - Inside, and outside as share of the period, at 1.125 GHz
     - Inside, and outside as share of the period, at 1.2 GHz
   * - stream inputs
     - 400 ps
     - 488.9 ps, 45.0%
     - 433.3 ps, 48.0%
   * - ``s_axis_tready``
     - 445 ps
     - 443.9 ps, 50.1%
     - 388.3 ps, 53.4%
   * - ``tile_data``, ``tile_valid``
     - 310 ps
     - 578.9 ps, 34.9%
     - 523.3 ps, 37.2%
   * - ``tile_credit``
     - 355 ps
     - 533.9 ps, 39.9%
     - 478.3 ps, 42.6%
   * - slice ports other than ``clk``
     - 60%
     - 355.6 ps outside 533.3 ps
     - 333.3 ps outside 500.0 ps

The inside figures are before the 25 ps of setup uncertainty.

Threshold voltage
~~~~~~~~~~~~~~~~~

Logic maps to LVT and RVT, and the resizer never chooses SLVT. A swap pass
runs after each setup repair of the tree stage, the global route and the
ECO stage at both levels. It takes every path under the setup margin of
that repair (5 ps, and 2 ps in the ECO stage), and swaps the path's cells
to their SLVT twins, which have the same footprint and pins, the cells
with the longest delay first, until a fifth of the swapped cells' delay
covers the path's miss. Any unit's data cells may take SLVT. Registers,
clock gates, delay cells, ties and the clock trees keep their flavour, and
so does a cell with a pin whose hold slack lies under 20 ps, so that the
swap does not shorten hold-critical paths. Each level holds at most a
tenth of its cells in SLVT, 2,400 in the slice and 2,000 in the top, which
keeps the share across the hierarchy under a tenth against the 32% limit.
The slice's ECO stage swaps only if the slice held SLVT cells at its global
route, since the top is placed on the abstract written then, and its
implant obstructions follow the flavours the slice holds.

Floorplan
---------

The slice is an upright 1:4 rectangle of about 54 um by 216 um. Its 26,000
cells, with scan flops and after repair, place about 3,400 um2, and its four
banks take 4 x 16.72 x 42.0 = 2,809 um2. At 53% utilization that needs
11,715 um2, and a 1:4 outline of that area is 54.1 um by 216.4 um. The
chosen 54 by 216 um gives 53.2%.

The four banks are stacked flush with the east edge from the south edge up,
bank 0 lowest, in R0 orientation, with their M4 pins facing west into the
logic. A row of space (0.288 um, the next multiple of the 0.048 um M4 pitch
above one row) separates two banks, since the lowest read pin of a bank
lies 24 nm from the M4 blockage of an abutting bank, and the pitch keeps
every bank's pins on the M4 tracks. The stack is 168.9 um tall. Flush with the edge, they leave the slice's routing
west of them and keep the top from routing under them. Each group of eight
scale lanes sits beside its bank. The crossbar and the tile register fill
the 48 um band above the banks across the whole width, under the tile pins.
S1 and the issue logic sit at the south edge, the credit port register at
the north edge.

Slice pins are on M5. ``clk`` is at the middle of the south edge, and the
record port, ``rec_idle``, the BIST pins, ``rst_n`` and the scan pins share
the rest of it. The north edge carries ``tile_data``, ``tile_valid`` and
``tile_credit``, 258 pins in ascending bit order from west to east. The
power pins are the M6 straps. The slice routes on M2 to M6.

The top is about 522 um by 250 um. Eight slices of 54 um with 10 um
channels between them and at both ends take 8 x 54 + 9 x 10 = 522 um,
within the 12 um channel limit. Upward, the 20 um spine, the 216 um slices
and the 6 um north strip leave 8 um for the clearances between them. Slice
``k`` has its origin at (10 + 64k, 24) um. The spine holds T1, the lane
queues and the decoder, each lane under its own slice, with the centre
logic (accept flag, TREADY, reset synchronizer, decoder, BIST start) at
x = 261 um. The reset synchronizer sits there rather than at the west end,
since its second stage gates TREADY. The TAP and the BIST control sit at
its west end. The north strip holds T3 and the credit registers.

.. list-table::
   :header-rows: 1
   :widths: 10 78 12

   * - Edge
     - Top pins
     - Layer
   * - south
     - TDATA and TKEEP of lane ``k`` under slice ``k``. TVALID, TREADY,
       TLAST and TUSER at the row centre. ``clk`` and ``rst_n`` at the
       west end.
     - M5
   * - north
     - ``tile_data``, ``tile_valid`` and ``tile_credit`` of slice ``k``
       directly above it, in the slice's pin order.
     - M5
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_in``,
       ``scan_out``, ``scan_en`` and ``scan_mode``.
     - M4

The top routes signals on M2 to M7. M8 and M9 carry power only.

Power and IR drop
-----------------

The slice's grid has M1 and M2 rails, M5 straps and M6 straps, which are
its power pins. The top's grid has M1 and M2 rails in the spine and the
north strip, an M7 pair every 4 um that drops onto those rails and lands on
the slices' M6 pins, M8 straps every 10 um, and M9 under the bumps. The
first grid had an M7 pair every 8 um, and its drop peaked in the strip's
rails between the via stacks. VDD and VSS bumps alternate on a 50 um
checkerboard with the first bump 25 um from the south and west edges, at
x = 25 + 50i um (i = 0 to 9) and y = 25 + 50j um (j = 0 to 4). The bump at
(25, 25) um is VDD, and a bump is VDD when ``i + j`` is even, 25 bumps a
rail. Each bump is a 16 um pad, and the M9 strap points under it are the
sources.

The requirement of 3% static drop at 1.25 times the power-virus power
(the requirements, section Targets) is 3 / 1.25 = 2.4% at the power-virus
power, since static drop scales with current. signoff judges the drop at
the workload's own power at the typical corner (0.70 V). The drops of the
two levels add, so the slice gets 0.8% (5.6 mV) and the top 1.6%
(11.2 mV). The power-virus run is the testbench's workload, in which every
slice decodes and every bank is read in every cycle.

Each bank counts 0.9 mW, an estimate, since the macro has no characterized
power. The kit's bank Liberty carries a placeholder clock-pin energy of
1.345 pJ a transition (3.0 mW at 1.125 GHz) and 0.13 mW of leakage, so make
writes a run-time copy of the view without its power groups, timing
unchanged, and both levels use it. The slice's sign-off configuration adds
0.9 mW to each bank instance.

The top's IR run counts each slice with its own run's power, which is
signoff's default for a hardened block, and that run contains the four
banks at 0.9 mW each. The top's total power must equal its own power plus
eight times the slice's. The top's locked limits carry no power entry of
their own, so the project checks this sum in its IR record. The first grid
is measured as it is, hot spots are then cleared with straps, vias and
spread clock buffers, and both maps are kept.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the layout carries spare cells, so that a change of the
function after the base layers are fixed can be made in the metal and via
layers alone. The base is the layout with the spares. A revision is a
change of the base in metal only, and revision B is the first (section
Credits and section TAP give what it changes).

Each level holds 24 spare groups of ten cells, 240 cells, which is about
1% of the slice's standard cells and 1.2% of the top's. Two kinds of group
alternate like a checkerboard, so that both kinds lie close to any point.
All spares are LVT, like the logic.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Role
     - Kind a
     - Kind b
   * - ``inv``
     - ``INVx2``
     - ``INVx4``
   * - ``buf``
     - ``BUFx2``
     - ``BUFx4``
   * - ``delay``
     - ``HB1xp67``
     - ``HB4xp67``
   * - two-input gate
     - ``nand2`` ``NAND2x1``, ``nor2`` ``NOR2x1``
     - ``and2`` ``AND2x2``, ``or2`` ``OR2x2``
   * - complex gate
     - ``aoi21`` ``AOI21x1``
     - ``oai21`` ``OAI21x1``
   * - exclusive or
     - ``xor2`` ``XOR2x1``
     - ``xnor2`` ``XNOR2x1``
   * - ``flop``
     - ``DFFHQNx1``
     - ``DFFHQNx1``
   * - tie cell
     - ``tiehi`` ``TIEHIx1``
     - ``tielo`` ``TIELOx1``
   * - ``tie``
     - ``TIELOx1``, holding the group's inputs
     - ``TIELOx1``, holding the group's inputs

A spare is named ``spare_NN_ROLE``, with ``NN`` its group. Every input of a
group is tied low by the group's own ``tie`` cell on the net
``spare_NN_tied``, so its spare tie cells stay free, and every output is
open. A spare tie cell's output is on a net of its own with no load
(``spare_NN_tiehi_H``, ``spare_NN_tielo_L``), because a cell without any
connection is left out of the netlist, and a change that joins it would
then count as an added cell. Logic spares and the tied nets are dont_touch. The spare flop clocks
on ``clk`` and is a sink of the clock tree like any register, behind a
cluster buffer, so that it can become a balanced register. Its data pin is
tied, and it is on no scan chain. A tied data pin has no timing path, so
the top's placement stage leaves the spare flops out of its check of
unconstrained endpoints.

The spares go in after global placement, into the white space, and the
legalizer moves them into the nearest free sites. The slice's outline is
sized from the synthesized cell area before they exist, so the outline and
the pins stay those of release 1.2. The groups follow the data flow:

* In the slice, a grid of 2 by 9 groups covers the logic column beside the
  banks from the issue logic at the south edge up through the scale lanes,
  and a grid of 3 by 2 covers the band of the permutation network and tile
  register above the banks.
* In the top, a pair of groups (one of each kind) sits in the TAP and BIST
  corner, 11 groups lie along the middle of the spine east of it, and 11
  along the north strip.

No point of a row outside the macros may lie more than 25 um from a group's
centre. ``scripts/check_spares.tcl`` checks this on a database, with each
group's cells, its tie, the spare flops' clock pins and the dont_touch
marks, and writes the spare list that the hand-off carries, with each
spare's place and whether it is free or used.

The IDCODE version field (bits 31 to 28) comes from four tie cells, one a
bit, behind the ``pqd_tie`` wrapper in ``pqd_tap``. Synthesis keeps them,
and the top's placement stage keeps them from tie repair under their RTL
names (``u_tap/g_version[k].u_tie``), so that a change moves a bit's load to
a spare tie cell of the other level.

A metal-only change is made with make, from the base's final databases:

#. The RTL and bench change is a patch against ``rtl/`` and ``tb/`` in
   ``eco/``, which stay as they are for the base. ``make revision-b-source``
   applies it to a copy in the build folder, and ``make revision-b-diff``
   elaborates each module of a changed file from both copies and lists the
   signals that differ, which are the registers whose next state changed
   and the logic in front of them.
#. The change of each level is written by hand as a list of spare pins and
   the nets that they join, in ``eco/``, from that list and the base's final
   netlist. Its lines are ``connect SPARE/PIN NET`` (a spare input leaves its
   tied net), ``move PIN SPARE/PIN`` (a design pin leaves its net for the
   spare's output) and ``move-loads NET SPARE/PIN``. A net is named, or given
   as ``@INSTANCE/PIN`` for the net that the pin is on.
#. ``make slice-b top-b`` applies each list to the base's final database,
   and routes the touched nets alone in a scratch session from the patched
   DEF, in which every other net is special wiring of the same shapes. The
   touched nets' new wiring is spliced into the patched DEF, and a
   comparison with the base's DEF fails if any cell, pin, special net or
   untouched net differs. The level's GDS and views follow from that DEF.
#. Each revision has sign-off configurations of its own with the base's
   limits, a frozen check of the base layers, pins, pin order and outline
   against the base's final database, and goals of no added, removed,
   resized or moved cell.

No cell is added, removed, moved, resized or swapped, so the slice's
slow-driver pass and every repair that changes cells stay off. A touched
path that misses setup or hold is fixed with spare buffers or delay cells
and the choice of spare, never with a new cell.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 36 30

   * - Mode
     - ``clk`` period
     - ``tck`` period
     - Held by case analysis
     - Use
   * - func
     - 888.889 ps
     - 20 ns
     - ``scan_en`` and ``scan_mode`` low
     - functional operation and BIST
   * - shift
     - 5 ns
     - 20 ns
     - ``scan_mode`` high
     - scan shift and capture at 200 MHz

RTL freeze
----------

The RTL was frozen at commit ``57ba397``. The first runs of both levels to
GDS and their full sign-off runs called for no change to it, since every
miss they showed lies in the clock trees, the floorplan or the repair. A
later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and is made as an ECO or in a new run of both levels.
Release 1.3's base changes it in two places, each in new runs of the
levels that it touches. It puts the IDCODE version field on tie cells for
metal-only changes (section Spare cells and metal-only changes), and it
gates TREADY with the reset synchronizer's second stage, so that TREADY
is low at every edge at which the control behind it is in reset (section
Resets), which the locked bench checks. A revision's RTL is a patch in ``eco/``, so ``rtl/`` stays the
base's.

The outline that the slice's utilization gives joins the limits at this
point. The slice die is 54 um by 216 um (11,664 um2), which holds the
routed slice at 52.5%, under the 53% of the plan. The top die is 522 um by
250 um (130,500 um2).

Open points
-----------

* The top's tree is balanced on placement estimates of M6 wire. On the
  global route its long branch wires read up to 110 ps slower at FF, the
  strip's west end latest, and hold repair then needs thousands of
  buffers. The taps must be balanced on global-route parasitics.
* Ten slew pins on one select fan-out net of the permutation network stay
  up to 16 ps over the limit after the repair that follows routing.
