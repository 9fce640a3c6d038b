Ruston-PQD interface
====================

This manual gives what is seen at the ports and registers of the two
levels, ``pqd_top`` and ``pqd_slice``. Every rule here is a rule that the
testbench checks. The pipeline behind the ports and its timing are in the
specification (*Ruston-PQD specification*).

Release 1.3 has two revisions of one layout. The base has the function of
releases 1.0 to 1.2, and revision B is a change of the base in metal only.
They differ in two values, the credits of each tile port after a core
reset (section Tile port) and the IDCODE (section TAP). Every other rule
of this manual holds for both.

Clocks and resets
-----------------

Every functional port of both levels is synchronous to the rising edge of
``clk``. The TAP pins are synchronous to ``tck``, which is asynchronous to
``clk``. Scan ports are timed against ``clk`` in scan shift mode.

Top-level ports
---------------

=================  ====  =====  ==========================================================
Port               Dir   Width  Function
=================  ====  =====  ==========================================================
``clk``            in    1      core clock, 1.125 GHz (888.889 ps), or 1.2 GHz (833.333 ps)
``rst_n``          in    1      core reset, active low, asynchronous to ``clk``
``s_axis_tdata``   in    512    fabric stream data, eight 64-bit lanes
``s_axis_tkeep``   in    64     byte qualifiers, bit ``8k+b`` for byte ``b`` of lane ``k``
``s_axis_tvalid``  in    1      beat valid
``s_axis_tready``  out   1      beat accepted when high together with ``s_axis_tvalid``
``s_axis_tlast``   in    1      last beat of a packet
``s_axis_tuser``   in    2      bit 0 marks a configuration beat, bit 1 a header beat
``tile_data``      out   2048   tile of slice ``k`` on bits ``256k+255`` to ``256k``
``tile_valid``     out   8      bit ``k`` marks a tile of slice ``k``
``tile_credit``    in    8      bit ``k`` returns one credit to slice ``k`` per cycle high
``tck``            in    1      TAP clock, 30 to 50 MHz, asynchronous
``tms``            in    1      TAP mode select, sampled on rising ``tck``
``tdi``            in    1      TAP data in, sampled on rising ``tck``
``tdo``            out   1      TAP data out, changes on falling ``tck``
``trst_n``         in    1      TAP reset, active low, asynchronous
``scan_in``        in    40     scan chain inputs
``scan_out``       out   40     scan chain outputs
``scan_en``        in    1      scan shift enable
``scan_mode``      in    1      scan test mode: clock gates open, reset synchronizer bypassed
=================  ====  =====  ==========================================================

Chain ``k`` of slice ``s`` runs from ``scan_in[4s+k]`` to
``scan_out[4s+k]``. The top's own chains use ``scan_in[39:32]`` and
``scan_out[39:32]``. In functional mode ``scan_en`` and ``scan_mode`` are
held low. Codebooks, layouts and staging are unknown after ``scan_mode``
has been high, and must be loaded again. ``tdo`` reads 0 outside the
Shift-IR and Shift-DR states, since the chip's TAP multiplexer supplies the
tri-state.

Slice ports
-----------

The top connects each slice ``u_slice_k`` to lane ``k``. Every slice input
is registered in the slice and every slice output leaves a register.

=================  ====  =====  ==========================================================
Port               Dir   Width  Function
=================  ====  =====  ==========================================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset, active low, from the top's distribution
``rec_valid``      in    1      a word is offered
``rec_ready``      out   1      the slice accepts a word on this cycle
``rec_kind``       in    2      0 record, 1 codebook word, 2 layout word, 3 reserved
``rec_addr``       in    10     codebook ``{bank[1:0], word[7:0]}``, layout ``{4'b0, layout[1:0], word[1:0]}``
``rec_data``       in    64     record or payload word
``rec_idle``       out   1      no word waits in S1 and none is in S2
``tile_data``      out   256    tile, byte ``j`` on bits ``8j+7`` to ``8j``
``tile_valid``     out   1      tile valid
``tile_credit``    in    1      one credit returned per cycle high
``bist_start``     in    1      one-cycle pulse that starts March C- on the four banks
``bist_done``      out   1      set when the run ends, cleared by ``bist_start`` and reset
``bist_fail``      out   4      sticky miscompare of bank ``b``, cleared by start and reset
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
``scan_en``        in    1      scan shift enable
``scan_mode``      in    1      scan test mode
=================  ====  =====  ==========================================================

A word moves on a cycle where ``rec_valid`` and ``rec_ready`` are both high.
``rec_ready`` leaves a register and stays high while the slice's input
buffer has a free place. Kind 3 is never sent by the top and is discarded by
the slice.

Record format
-------------

A record is 64 bits.

=======  ==============================================
Bits     Field
=======  ==============================================
7:0      codeword index of subspace 0 (bank 0)
15:8     codeword index of subspace 1 (bank 1)
23:16    codeword index of subspace 2 (bank 2)
31:24    codeword index of subspace 3 (bank 3)
39:32    group scale, E4M3
44:40    patch position, weight index 0 to 31
52:45    patch value, E4M3
53       patch enable
55:54    tile layout 0 to 3
63:56    reserved, ignored
=======  ==============================================

Lane ``k`` of a beat (``s_axis_tdata[64k+63:64k]``) always goes to slice
``k``. The tiles on ``tile_data`` of slice ``k`` leave in the order in which
lane ``k`` carried its records.

Decode
------

Weight ``i`` of a group (``i`` = 0 to 31) is element ``i mod 8`` of the
codeword that bank ``i div 8`` holds at the record's index for that
subspace. Element ``e`` of a codeword occupies bits ``8e+7`` to ``8e``.

Each weight ``w`` is multiplied by the group scale ``s``. Both are E4M3
(OCP FP8: sign, four exponent bits with bias 7, three mantissa bits,
subnormals at exponent 0, no infinity, NaN as ``S.1111.111``). The exact
product is rounded to the nearest E4M3 value, ties to even, with subnormal
results where the exponent is too small. The sign of the result is the XOR
of the operands' signs, zero results included.

* A product whose rounded magnitude exceeds 448 gives 448 with the
  product's sign (``0x7E`` or ``0xFE``).
* A NaN operand gives NaN with the product's sign (``0x7F`` or ``0xFF``).

When the patch enable is set, weight ``p`` (``p`` the patch position) is
then replaced by the patch value, unscaled. Output byte ``j`` of the tile is
weight ``sel[L][j]``, where ``L`` is the record's layout and ``sel[L]`` holds
the 32 five-bit source indices last committed for that layout. Any mapping
is legal, including repeated sources.

Fabric stream
-------------

A beat moves on a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is a register gated by
the second stage of the core reset synchronizer. Both change only at
rising edges of ``clk``, and neither depends on ``s_axis_tvalid``.

``s_axis_tuser`` selects the kind of beat:

============  =============================================================
TUSER         Beat
============  =============================================================
``2'b00``     record beat
``2'b11``     header beat of a configuration packet
``2'b01``     payload beat of a configuration packet
``2'b10``     malformed
============  =============================================================

Record beats
~~~~~~~~~~~~

A lane whose eight TKEEP bits are all ones carries a record to its slice. A
lane whose TKEEP bits are all zeros carries nothing. TLAST has no meaning on
record beats outside a drop.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one header beat followed by the number of payload
beats that the header gives, the last of which carries TLAST. Lane 0 of the
header beat holds the header:

=======  ==================================================================
Bits     Field
=======  ==================================================================
3:0      opcode: ``4'h1`` codebook words, ``4'h2`` layout words
15:8     slice mask, bit ``k`` selects slice ``k``
17:16    target: the bank (opcode 1) or the layout (opcode 2)
31:24    start address: codebook word address, or 0 for a layout
40:32    word count: 1 to 256 for codebook words, exactly 4 for a layout
63:41    reserved, ignored (as are bits 7:4 and 23:18)
=======  ==================================================================

Payload beat ``n`` (``n`` = 0 to count-1) carries one word in every lane.
Slice ``k``, when selected by the mask, takes the word in lane ``k``:

* Opcode 1 writes codeword ``start + n`` of bank ``target``. Element ``e``
  of the word is weight ``e`` of that codeword.
* Opcode 2 writes layout word ``n`` of layout ``target``. Bits ``5m+4`` to
  ``5m`` of layout word ``n`` hold ``sel[target][8n+m]`` for ``m`` = 0 to 7,
  and bits 63:40 are ignored.

The four layout words of a layout are staged in the slice and are committed
together when word 3 arrives. Word 0 restarts the staging. A layout is
therefore never half written, and a packet that ends early leaves the
committed layout unchanged.

Malformed beats
~~~~~~~~~~~~~~~

A beat is malformed when any of the following holds:

* TUSER is ``2'b10``.
* A record beat has a lane whose TKEEP is neither all ones nor all zeros.
* A record beat arrives while a configuration packet expects payload.
* A payload beat arrives with no header accepted since reset, or after the
  packet's last payload beat.
* A header beat arrives while a configuration packet expects payload.
* A header's lane 0 TKEEP is not all ones, its opcode is neither 1 nor 2,
  its count is 0, a codebook packet's ``start + count`` exceeds 256, a layout
  packet's start is not 0 or its count not 4, or the header carries TLAST.
* A payload beat of a selected slice's lane has TKEEP other than all ones.
* Payload beat ``n`` carries TLAST while ``n`` < count-1, or lacks TLAST at
  ``n`` = count-1.

A malformed beat and every following beat up to and including the next beat
with TLAST are dropped, and the malformed-packet counter advances by one.
When the malformed beat carries TLAST, only that beat is dropped. Words of a
packet that were accepted before the malformed beat keep their effect:
codebook words stay written, and layout words stay staged without a commit.

Queues and TREADY
~~~~~~~~~~~~~~~~~

Each lane has a queue of four entries behind a head register, five words in
all. The occupancy of lane ``k`` counts its head register and its four
entries. ``s_axis_tready`` is high in a cycle only when every lane's occupancy was
at most 1 after the edge two edges before the cycle's end. Three beats that
this count does not yet include can be accepted, so a queue never holds more
than four words and one place stays spare. At full rate each
occupancy stays at 1 and ``s_axis_tready`` stays high.

``s_axis_tready`` is also low while the core is in reset and for the cycles
given in the reset table, and from a BIST request until the run ends.

Tile port
---------

The tile port of slice ``k`` uses credits. After a core reset the block
holds 16 credits for each slice in the base and 24 in revision B. A tile
is sent only when a credit is available, and each tile takes one credit.
Each cycle in which ``tile_credit[k]`` is high returns one credit. The
receiver must have a place for every credit that the block holds after a
core reset, must return each credit only after the tile's place is free,
and must be reset together with the block (see Resets). The latency from
the beat's handshake edge to the edge at which ``tile_valid`` is first
sampled high is 9 cycles when credits are available. At full rate the
block delivers a tile on every slice in every cycle, 256 weights, as long
as the receiver returns each credit within its share of the credit loop
(specification, section Credits).

TAP
---

The TAP is an IEEE 1149.1 state machine with a 4-bit instruction register.
The IR captures ``4'b0001``. After a TAP reset IDCODE is selected.
Test-Logic-Reset reached through ``tms`` selects IDCODE and leaves the
request and MBIST_STATUS as they are.

=========  ===============  =====  ===============================================
IR         Register         Bits   Use
=========  ===============  =====  ===============================================
``0001``   IDCODE           32     identification, by revision in the table below
``0100``   MBIST_CTRL       1      BIST request
``0101``   MBIST_STATUS     34     BIST result
``0110``   STATUS           33     counter snapshot
``1111``   BYPASS           1      bypass; every unlisted code selects it
=========  ===============  =====  ===============================================

The version field of IDCODE tells the two revisions apart.

============  =================  ====================
Revision      IDCODE             Version, bits 31:28
============  =================  ====================
base          ``32'h1505_1001``  1
revision B    ``32'h2505_1001``  2
============  =================  ====================

The value is a parameter of ``pqd_tap``, and its manufacturer field is
left at zero for the chip to set. Registers shift least significant bit
first.

MBIST_CTRL
~~~~~~~~~~

=====  ==========================  =============================================
Bit    Capture                     Update
=====  ==========================  =============================================
0      busy: a request or its      1 requests a BIST run and clears MBIST_STATUS,
       acknowledge is still high   when not busy; otherwise ignored
=====  ==========================  =============================================

The request is a level in the ``tck`` domain that stays high until the core
acknowledges it. The core acknowledges with a level, and MBIST_STATUS is
loaded on the rising edge of the synchronized acknowledge while the request
is high. The request then falls, and the core lowers its acknowledge.
A TAP reset can only lower the request, so it never starts a run.

A run starts only on a request that the core sees rise after its own reset.
A request that is already high when a core reset ends is acknowledged as
aborted 128 cycles after the core leaves reset. A core reset during a run,
or while a request waits for the pipeline to drain, aborts it, and the
request is then acknowledged as aborted. A request made while a run that a
TAP reset left running is still going is answered with that run's result.

MBIST_STATUS
~~~~~~~~~~~~

=======  ===============================================================
Bits     Field
=======  ===============================================================
31:0     fail: bit ``4s+b`` marks a miscompare in bank ``b`` of slice ``s``
32       done: the run completed on all 32 banks
33       aborted: a core reset stopped the run, or preceded its start
=======  ===============================================================

MBIST_STATUS is cleared by a TAP reset and by a new request. Updates have no
effect.

STATUS
~~~~~~

=======  ===============================================================
Bits     Field
=======  ===============================================================
15:0     malformed packets since core reset, modulo 65536
31:16    configuration packets completed since core reset, modulo 65536
32       valid: the snapshot was taken for this selection of STATUS
=======  ===============================================================

While STATUS is the current instruction, the TAP holds a snapshot request
high, and the core freezes a copy of its counters and acknowledges. Capture
loads the copy when the acknowledge has been seen, and all zeros with bit 32
low otherwise. After Update-IR selects STATUS, at least four ``tck`` cycles
in Run-Test/Idle before Capture-DR give a valid snapshot. Selecting another
instruction releases the snapshot, so a later selection of STATUS reads
fresh counts.

BIST
----

A BIST request first lowers ``s_axis_tready``. The start goes to all
slices only when T1, every lane queue, and S1 and S2 of every slice have been
empty for four consecutive cycles, so every record accepted before the
request is decoded against the codebooks that it was sent under. A record
that waits for a credit delays the start. March C-
(w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) then runs on all 32
banks at once with all-zero and all-one words, 2,560 bank cycles. The
codebooks hold all-zero words afterwards and must be loaded again. Layouts
are kept. ``s_axis_tready`` rises again once the acknowledge is sent.

Resets
------

=============  =============  ============================================================
Reset          Minimum        Effect
=============  =============  ============================================================
``rst_n``      8 ``clk``      core alone: TREADY low, every valid bit, queue, decoder state,
               cycles         status counter and BIST run cleared, every credit counter
                              loaded; TAP unchanged
``trst_n``     2 ``tck``      TAP alone: state Test-Logic-Reset, IR IDCODE, request,
               cycles         MBIST_STATUS and snapshot request cleared; stream and a
                              running BIST unchanged
=============  =============  ============================================================

``rst_n`` passes a two-flop synchronizer, so the core sees each of its
edges two or three cycles late. ``s_axis_tready`` is low at every edge at
which the core is in reset. It falls together with the core's reset, at
the second rising edge of ``clk`` after ``rst_n`` falls, or at the third
when the synchronizer's first stage goes metastable. A beat offered at the
edge at which it falls is still taken, so ``s_axis_tready`` is first
sampled low one edge later. It rises at least two and at most four cycles
after ``rst_n`` rises. A beat offered in the first cycle after ``rst_n``
rises therefore waits, and is accepted normally once ``s_axis_tready`` is
high. ``tile_valid`` is low from at most 6 cycles after ``rst_n`` falls
until a record accepted after the reset arrives. Records in flight when
the reset began are lost with their tiles, and so are the beats taken
after ``rst_n`` falls, up to the edge at which ``s_axis_tready`` falls.
Codebook words already written stay written, staged layout words are not
committed, and committed layouts stay.

A core reset loads each credit counter with 16 in the base and 24 in
revision B. The tile receiver must be reset by the same ``rst_n``, empty
its places and return no credit for a tile sent before the reset. Credits
that arrive while ``rst_n`` is low are discarded.

``trst_n`` must be low at power-up, since MBIST_CTRL would otherwise be
unknown. After ``trst_n`` rises the TAP responds on the first rising edge
of ``tck``.

Requests that meet
------------------

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
codebook word and record on one lane, same bank    lane order: the record reads the word written
and address                                        before it, never one written after it
layout words and record on one lane                the record uses the last layout committed before it
                                                   in lane order
configuration and records on different lanes       no order between slices; each slice has its own
                                                   codebooks and layouts
BIST request during traffic                        records accepted before the request are decoded
                                                   and delivered before the start; none after
core reset during a configuration packet           payload beats after the reset are malformed and
                                                   dropped to TLAST; words already written stay
                                                   written; words still queued when the reset acts
                                                   are lost
core reset during a BIST run                       run aborted, reported as aborted; banks hold
                                                   partial March data
TAP reset during a BIST run                        run continues to its end; MBIST_STATUS stays clear
TAP reset and core reset together                  both take effect; no run starts
tile credit and tile issue in one cycle            both counted; the counter never exceeds 16 in the
                                                   base or 24 in revision B
=================================================  ==================================================
