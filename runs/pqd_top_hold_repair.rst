Top hold repair on the balanced tree
====================================

The top was taken through its ECO stage four times, the first, third and
fourth from its placement and the second from the first one's detailed
route, each on the same slice, whose final database and views equal those
of release 1.0 byte for byte (SHA-256 of ``6_final.odb``, ``6_final.v``,
the abstract and the three timing views). Each run read eight threads.
The first two ran on working states of the flow that were not committed as
they stood. The third ran the flow of commit ``bcbadb2``, whose scripts
commit ``9623379`` keeps apart from two comments corrected after the run.
The fourth ran the flow of commit ``47df33e``, whose scripts the main
line keeps apart from one comment shortened after the run, and went on to
GDS, the top's views and a full signoff run of the top. The RTL
is that of commit ``57ba397``. Every figure through a bank rests on the
bank's typical-only view and is an estimate.

Cause
-----

Release 1.0 carries 3,829 hold buffers in the top, 16.5% of its 23,259
cells, counted with the eight slices as ``make hold-buffers`` counts
them. Its tree stage repaired hold on placement estimates, before the ECO
stage balanced the tree on extracted wires, and the buffers it added
against the unbalanced tree stayed in. The tree stage's own figures show
it. At that stage the stream inputs missed hold at FF by up to 61.6 ps
(median 38.4 ps) and the resizer put 2,107 buffers into the top.

Attempt 1, hold on the balanced tree
------------------------------------

The flow was changed in three places.

#. The tree stage puts a BUFx2 right under every slice pin, which the ECO
   stage had added and routed in a full extra reroute. The routed tree now
   has them from the start, so the ECO stage balances on the extraction of
   the detailed route and routes once.
#. The tree stage repairs setup only. Hold is repaired once, in the ECO
   stage, after the balance.
#. That repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
   platform's dont-use pattern ``*xp*`` bars. They are freed for the hold
   repair alone and barred again before anything else runs.

``make input-hold`` now reads the ECO stage's database after the balance
and before the repair, with the extracted wires of the detailed route and
the slice's final views. Its second table classes every endpoint below
the repair's 12 ps margin at FF, with the test inputs free as the repair
sees them.

.. code-block:: text

   group    ports  worst    median   needed for 12 ps
   stream     580   -75.2    -44.3     87.2
   credit       8   -74.8    -55.6     86.8
   class            endpoints  worst    median   deficit
   stream inputs          520   -75.2    -46.0     30367
   credit inputs            8   -74.8    -55.6       562
   from T1                436   -11.4      5.8      2665
   scan shift             568   -78.3      8.8      3587
   slice boundary           1    11.5     11.5         0
   other                   38   -13.6      4.9       335

The balance had not helped the stream inputs. The worst one, into
``t1_data[50]`` under slice 0, shows why. Its register's clock arrives
at 351.8 ps at FF on the late path, and the input delay's reference
register, ``t1_data[450]`` under slice 7, at 276.4 ps on the early path.
No clock path is common to the external launch and the capture, so OCV
takes about 29 ps. The rest is skew inside the spine: the west branch
drove its taps through longer wires, and the tap under slice 0 clocked its
registers 33 ps later at FF than the one under slice 7. The ECO stage
balanced the slice pins and each part's mean, not the taps within a part.

The repair added 1,709 hold buffers, 8.1% of 21,136 cells, and the stage
took 3,099 s against 5,756 s. Two endpoints stayed unrepaired,
``t1_keep[20]`` and ``t1_keep[21]``, whose registers sit 14.8 fF of wire
from their input buffers. The resizer takes one cell, here HB4xp67, for
every insertion and added none there. After the reroute they read
-36.5 ps at SS, so the run was not taken to sign-off.

Attempt 2, balanced taps and a buffer pass
------------------------------------------

#. The ECO stage's balance also brings the taps within each part to a
   common arrival. A stage in front of one tap sped up the other taps on
   its branch, whose net then drove less: the first try of this step moved
   the taps by up to 30 ps the wrong way and was stopped at once. So every
   tap first gets a BUFx2 in front of it, as the slice pins do, and whole
   stages then go in front of that buffer.
#. A second hold repair with buffers follows the one with delay cells and
   takes what the delay cells left.

.. code-block:: text

   clock balance: spine taps spread over 29.3 ps before, 13.4 ps after
   clock balance: strip taps spread over 9.3 ps before, 9.3 ps after
   clock balance: spine registers at 529.4 ps against 546.4 ps, +1 stages, now 547.3 ps
   clock balance: strip registers at 486.1 ps against 546.4 ps, +3 stages, now 541.4 ps

The stages in front of the taps were placed on the routed database,
behind buffers that the branch nets had not been routed to. The reroute
that followed moved the spine's registers from 547.3 ps to 585.3 ps at SS
and the strip's from 541.4 ps to 568.8 ps, where attempt 1 had moved them
by 9.0 ps and -3.6 ps. The inputs of T1 under the moved taps lost up to
22.1 ps of hold in the reroute.

.. code-block:: text

   class          endpoints  median 1st pct   worst
   T1 inputs             30    -4.4   -22.1   -22.1
   other               1094    -1.7   -10.1   -20.8
   scan inputs         5210     0.0    -2.8   -13.9
   slice inputs          38    12.4    11.3    11.3

The balance itself worked on the repair's wires. The paths from T1 below
the margin fell from 436 to 96, and the worst stream input from -75.2 ps
to -52.3 ps, but the median stream input stayed at -42.8 ps. The buffer
pass took the four endpoints that the delay cells had left. The top holds
1,662 hold buffers, 7.9% of 21,160 cells, the stage took 2,908 s, and the
final extraction reads -11.6 ps of hold, on ``t1_keep[20]`` and the T1
data of lane 0. The run was not taken to sign-off. The tap buffers move
to the tree stage, as the pin buffers did, so that the branch nets are
routed to them from the start.

The median stream input shows what the balance can't reach. With its T1
register clocked at the reference's arrival, an input still needs the
29 ps that OCV takes, the 8 ps of hold uncertainty and the register's hold
time, less its own wire and port buffer. Swapping the 588 stream and
credit port buffers of this run's balanced database from BUFx2 to
HB4xp67, and reading it again with ``make input-hold``'s script, gave the
figures below.

.. code-block:: text

   port buffers   stream worst  stream median  stream deficit   credit worst
   BUFx2                 -52.3          -42.8        28026 ps          -50.0
   HB4xp67               -16.3           -3.4         8138 ps          -15.4

Attempt 3, delay cells at the stream inputs
-------------------------------------------

Two changes follow from attempt 2.

#. The tree stage puts a BUFx2 in front of every tap, held like the trunk,
   so that the branch nets are routed to them from the start. The ECO
   stage's stages go between a tap's buffer and the tap. A first start of
   the stage put them in front of the held buffer and stopped at once
   (ODB-0370).
#. The placement stage makes the 588 port buffers of the stream and
   credit inputs HB4xp67 delay cells.

At the tree stage, at its 10 ps margin (``make input-hold-tree``), the
stream inputs read a worst slack of -14.2 ps and a median of -0.2 ps,
where attempt 1's tree stage had read -62.9 ps and -41.1 ps.

.. code-block:: text

   class            endpoints  worst    median   deficit
   stream inputs          466   -14.2     -0.2      4794
   credit inputs            8   -27.0    -16.1       226
   from T1                146    -5.0      9.0       405
   scan shift             283   -52.6      6.1      1633
   slice boundary         208     5.2      8.9       278
   other                    9     0.0      5.8        48

The ECO stage's balance brought the taps of the spine from a spread of
28.2 ps to 16.2 ps and those of the strip from 32.8 ps to 15.3 ps at SS.

After the balance and before the repair, ``make input-hold`` read the
inputs at the repair's 12 ps margin as below. The median stream input now
has positive slack, and 142 of the 580 need no delay at all.

.. code-block:: text

   group    ports  worst    median   needed for 12 ps
   stream     580   -14.5      5.9     26.5
   credit       8   -24.7    -14.1     36.7
   class            endpoints  worst    median   deficit
   stream inputs          438   -14.5      3.3      4035
   credit inputs            8   -24.7    -14.1       221
   from T1                348    -8.0      9.6     1376
   scan shift             626   -52.7      8.2     3752
   slice boundary           0
   other                   10    -1.7      4.3       81

The delay cells repaired every endpoint, and the buffer pass found none
left. The reroute moved the spine's registers by 6.7 ps and the strip's
by -5.0 ps at SS, and no endpoint lost more than 9.6 ps of hold. The
final extraction reads +33.3 ps of setup and +3.3 ps of hold, with no
router violation.

.. code-block:: text

   class          endpoints  median 1st pct   worst
   T1 inputs             28    -3.7    -9.6    -9.6
   other                827     0.0    -3.8    -4.7
   scan inputs         5168    -0.0    -2.8    -5.0
   slice inputs          78     6.4    -2.8    -2.8

Results
-------

.. image:: pqd_top_hold_repair.png
   :width: 500

The picture shows the third run's ECO stage database, drawn by
``flow/pqd_top/picture.py`` from a DEF written out of it.

The third run holds 1,280 hold buffers, all HB4xp67, in 20,801 cells
(6.2%), and its ECO stage took 2,496 s. That is the best figure of the
three and stays above the 5% target. Two classes limit it. The scan shift
paths take 693. The top's eight chains each run the length of the row in
a band of the spine and back through the strip, so they cross between
clock clusters 1,516 times, and a hop into a later cluster needs delay.
The stream inputs take 485, about one delay cell for each input that the
port buffer alone does not cover.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 14 8

   * - Hold buffers by class
     - stream inputs
     - credit inputs
     - before T1
     - scan shift
     - other
     - all
   * - attempt 1
     - 519
     - 8
     - 460
     - 624
     - 98
     - 1,709
   * - attempt 2
     - 520
     - 8
     - 476
     - 640
     - 18
     - 1,662
   * - attempt 3
     - 485
     - 8
     - 3
     - 693
     - 91
     - 1,280
   * - attempt 4
     - 472
     - 8
     - 0
     - 152
     - 90
     - 722

No run put a hold buffer on the slice boundary.

==============================  ============  =========  =========  =========  =========
Figure                          release 1.0   attempt 1  attempt 2  attempt 3  attempt 4
==============================  ============  =========  =========  =========  =========
hold buffers                    3,829         1,709      1,662      1,280      722
cells                           23,259        21,136     21,160     20,801     20,278
hold buffers, share of cells    16.5%         8.1%       7.9%       6.2%       3.6%
ECO stage                       5,756 s       3,099 s    2,908 s    2,496 s    2,010 s
detailed route stage            2,255 s       2,483 s    2,483 s    2,079 s    2,282 s
setup after the ECO stage       +18.1 ps      +36.3 ps   +33.2 ps   +33.3 ps   +31.8 ps
hold after the ECO stage        +7.7 ps       -35.8 ps   -11.6 ps   +3.3 ps    +6.2 ps
==============================  ============  =========  =========  =========  =========

Release 1.0's setup and hold are signoff's, the others the ECO stage's
own. Attempt 2 reused attempt 1's detailed route. Attempt 4's detailed
route shared the cores with the candidate build's top route, whose same
route as attempt 3's took 2,245 s there against 2,079 s. Its signoff figures
follow in its own section.

Attempt 4, chains by stretch
----------------------------

Attempt 3 left the scan shift paths as the largest class, limited by
the 1,516 crossings between clock clusters of the row-long bands (Results
above). Each band met 139 to 258 of the top's 312 clusters. A hop between
clusters launches on one tap and captures on another, without the common
clock path of a hop inside a cluster.

Placement now gives chain k the k-th of eight stretches of the row, each
with an equal share of the spine's flops taken from west to east, and
the same share of the strip's. Each chain still holds 746 or 747 flops.
Its port wires run from the west edge to its stretch. Before the run, a
count in a side session, on attempt 3's tree stage database, put the crossings at 355 for
stretches against 1,600 for bands, with 41 to 51 clusters a chain. The
tree stage then read:

.. code-block:: text

   scan chains: 3603 shift paths between clock clusters before reordering, 356 after

At the tree stage, at its 10 ps margin (``make input-hold-tree``), the
scan shift endpoints below the margin fell from attempt 3's 283 to 48, and
their deficit from 1,633 ps to 277 ps.

.. code-block:: text

   class            endpoints  worst    median   deficit
   stream inputs          470   -14.9      0.1      4827
   credit inputs            8   -27.7    -16.1       232
   from T1                 82      3.7      9.2        87
   scan shift              48    -48.9      6.5       277
   slice boundary         236      4.6      8.8       338
   other                    8      0.0      5.8        48

Placement's wire length rose from 154,007 um to 167,957 um, since the
chains are stitched by x alone until the tree stage reorders them, and its
repair added 1,072 buffers against 1,026 for the longer port wires. After
the detailed route the wire length was 186,903 um against 187,251 um, with
no violation. The ECO stage's balance put one stage more into the spine
than in attempt 3 (548.1 ps against 534.1 ps at SS), and before the
repair the stream inputs read worse at the 12 ps margin:

.. code-block:: text

   group    ports  worst    median   needed for 12 ps
   stream     580   -26.1     -2.0     38.1
   credit       8   -24.8    -15.6     36.8
   class            endpoints  worst    median   deficit
   stream inputs          494   -26.1     -4.0      7881
   credit inputs            8   -24.8    -15.6       224
   from T1                222    -6.6     10.2      1067
   scan shift             150    -46.3      9.5       751
   slice boundary           0
   other                    8     -1.8      3.9       79

The delay-cell pass repaired all but eight endpoints, and the buffer pass
took those with nine cells. The reroute moved no endpoint's hold by more
than 8.5 ps.

.. code-block:: text

   class          endpoints  median 1st pct   worst
   T1 inputs             51    -1.6    -8.5    -8.5
   other                911     0.4    -4.3    -5.9
   scan inputs         5722    -0.0    -2.3    -4.1
   slice inputs          43     8.1     3.5     3.5
   strip inputs           1     6.1     6.1     6.1

The top holds 722 hold buffers in 20,278 cells (3.6%), 152 of them on
scan shift paths against 693, and the stream inputs' 472 are now the
largest class. The ECO stage took 2,010 s. Its own extraction reads
+31.8 ps of setup and +6.2 ps of hold.

.. image:: pqd_top_hold_repair_4.png
   :width: 500

The picture shows the fourth run's ECO stage database, drawn by
``flow/pqd_top/picture.py`` from a DEF written out of it.

Attempt 4 to sign-off
---------------------

The fourth run's top went on through the final stage and its three views,
and ``signoff run signoff/pqd_top.toml --record`` judged it in full from
the project's root, beside the slice of the candidate build, whose own run
read SIGNOFF PASS. That slice's database and views are the ones the top
was built against, byte for byte, and its GDS differs only in its time
stamps. The run renewed the top's rows of ``runs/signoff.csv``, so its
record check wrote the figures and compared none.

.. code-block:: text

   SIGNOFF PASS pqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS   0.031823 ns, t1_keep[7]$_DFF_P_/QN to u_lane_queue_0/g_entry[3].u_clock_gate.u_icg/ENA
   hold/func/FF    0.006133 ns, s_axis_tdata[6] to t1_data[6]$_DFF_P_/D
   drop/VDD        1.1917 % (at most 1.6), 8.34 mV at output1706 (487.161, 248.13)
   drop/VSS        1.0331 % (at most 1.6), 7.23 mV at output1388 (417.015, 248.4)

``make figures`` read the netlists and parasitics of both signoff runs,
``make scan`` and ``make xcheck-netlist`` the final netlists, and ``make
hold-buffers`` the final database. The table sets the fourth run beside
the candidate build, whose top is the third run's flow taken to sign-off.

=================================  ==========================  ==========================
Figure                             candidate build             attempt 4
=================================  ==========================  ==========================
top hold buffers                   1,280 of 20,801 (6.2%)      722 of 20,278 (3.6%)
  stream and credit inputs         485 and 8                   472 and 8
  scan shift                       693                         152
  before T1 and other              3 and 91                    0 and 90
top cell area                      3,522.8 um2                 3,473.2 um2
power at TT, whole block           220.3 mW                    220.0 mW
power outside the slices           23.0 mW                     22.6 mW
top repair after routing           2,541 s                     2,010 s
top setup, func SS, TT, FF         +33.3, +181.9, +233.3 ps    +31.8, +190.4, +242.0 ps
top setup, shift SS                +675.5 ps                   +675.7 ps
top hold, SS, TT, FF, both modes   +21.7, +16.8, +7.1 ps       +16.4, +14.2, +6.1 ps
flat setup, func SS                +33.3 ps                    +31.8 ps
flat hold, SS and FF               +9.3, +3.2 ps               +3.9, +3.2 ps
top slew, SS                       234.4 ps                    240.4 ps
top clock slew, TT                 48.9 ps                     48.7 ps
insertion across the hierarchy     563.4 ps                    562.8 ps
skew across the hierarchy, SS, FF  85.9, 81.9 ps               80.8, 73.2 ps
top port registers from mean, SS   13.4 ps                     15.3 ps
top static drop, VDD and VSS       1.20% (8.37 mV), 1.04%      1.19% (8.34 mV), 1.03%
router violations                  0                           0
scan and four-state check          SCAN PASS, XCHECK PASS      SCAN PASS, XCHECK PASS
=================================  ==========================  ==========================

The flat hold at SS moved to the paths from the slices into the top's
registers, 3.9 ps from ``fail[3]`` of slice 5 into ``fail_q[23]``. The
worst flat hold stays at 3.2 ps at FF, inside slice 3 on the same layout
table path as the slice's own run. The IR maps of this run are
``pqd_top_hold_repair_4_ir_vdd.png`` and ``pqd_top_hold_repair_4_ir_vss.png``,
with the same worst points as the candidate build.

.. code-block:: text

   func  SS    slice to top registers     setup    360.9 ps  hold      3.9 ps
   func  SS      hold  u_slice_5/u_bist/fail[3]$_SDFF_PP0_/QN to fail_q[23]$_DFF_P_/D
   func  FF  setup    242.0 ps  TNS       0.0 ps  hold      3.2 ps  TNS       0.0 ps  pass  propagated clocks, parasitics from SPEF
   SS  insertion delay                      562.8 ps  at most 595.0 ps pass
   SS  skew                                  80.8 ps  at most 100.0 ps pass
   SS  top port registers from mean          15.3 ps  at most  40.0 ps pass

Clocking T1 before the mean
---------------------------

The T1 and credit registers could be clocked before the mean, within the
40 ps window of the port registers. The whole hold report at FF answers
against it. The input delays count from the top's own registers' mean, so
moving T1 alone, a tenth of those registers, moves the reference little,
but every path from T1 loses what the inputs gain: at the tree stage 235
of them sat below 10 ps with a median of 6.6 ps, and after the balance of
attempt 1, 436 below 12 ps with a median of 5.8 ps. Moving the whole spine
moves the mean with it, by about two thirds of the shift, since the spine
holds about two thirds of the top's registers. Neither was run.

Hold margin
-----------

The repair's margin of 12 ps covers what the final reroute moves. Attempt
1 wrote each endpoint's slack at FF as the repair left it and again after
the reroute (``5_3_eco.hold_repaired.txt``, ``5_3_eco.hold_routed.txt``,
compared by ``scripts/hold_drift.py``).

.. code-block:: text

   class          endpoints  median 1st pct   worst
   T1 inputs             63    -5.4   -17.9   -17.9
   other                737    -0.2    -4.7   -13.8
   scan inputs         5220     0.0    -2.6   -11.4
   slice inputs         160     9.1     0.3    -4.5

80 of 6,182 endpoints lost more than 4 ps, nearly all at the west end
(T1 of lane 0 and the scan inputs of lane queue 0). The margin stays at
12 ps, since a smaller one would have let those endpoints fail.

Not checked
-----------

None of the first three runs went past its ECO stage as a run of its
own, and their cell area and power were not read there. The third run's
flow went on to sign-off in the run record Release 1.1 candidate build,
whose top ECO stage database equals the third run's byte for byte. The
fourth run's top went to GDS and a full signoff run, on a build folder
that held the slice and the top's earlier stages, not from an empty one,
so no clean ``make signoff`` of commit ``47df33e`` itself was made. The
clean build of commit ``cdb87fc``, whose flow differs from it in one
comment, rebuilt this top byte for byte (run record Release 1.1 build).
The swap of port buffers in attempt 2's database was a reading in a side
session, not a run of the flow. Release 1.0's final netlist was classed
only after these runs, from a rebuild of its ECO stage (run record
Release 1.1 build). Every run used eight threads.
