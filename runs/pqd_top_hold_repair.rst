Top hold repair on the balanced tree
====================================

The top was taken through its ECO stage three times, the first and third
from its placement and the second from the first one's detailed route,
each on the same slice, whose final database and views equal those of
release 1.0 byte for byte (SHA-256 of ``6_final.odb``, ``6_final.v``, the
abstract and the three timing views). Each run read eight threads. The
first two ran on working states of the flow that were not committed as
they stood; the third ran the flow of commit ``bcbadb2``, whose scripts the
main line keeps apart from two comments corrected after the run. The RTL
is that of commit ``57ba397``. Every figure through a bank rests on the
bank's typical-only view and is an estimate.

Cause
-----

Release 1.0 carries 3,829 hold buffers in the top, 16.5% of its 23,251
cells. Its tree stage repaired hold on placement estimates, before the
ECO stage balanced the tree on extracted wires, and the buffers it added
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

No run put a hold buffer on the slice boundary.

==============================  ============  =========  =========  =========
Figure                          release 1.0   attempt 1  attempt 2  attempt 3
==============================  ============  =========  =========  =========
hold buffers                    3,829         1,709      1,662      1,280
cells                           23,251        21,136     21,160     20,801
hold buffers, share of cells    16.5%         8.1%       7.9%       6.2%
ECO stage                       5,756 s       3,099 s    2,908 s    2,496 s
detailed route stage            2,255 s       2,483 s    2,483 s    2,079 s
setup after the ECO stage       +18.1 ps      +36.3 ps   +33.2 ps   +33.3 ps
hold after the ECO stage        +7.7 ps       -35.8 ps   -11.6 ps   +3.3 ps
==============================  ============  =========  =========  =========

Release 1.0's setup and hold are signoff's, the others the ECO stage's
own. Attempt 2 reused attempt 1's detailed route.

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

None of the three runs went past its ECO stage: no final database, GDS,
timing views, sign-off run, flat figures, scan or four-state check was
made from them, and their cell area and power were not read. Their setup
and hold figures come from the ECO stage's own extraction, not from
signoff. The swap of port buffers in attempt 2's database was a reading
in a side session, not a run of the flow. Release 1.0's final netlist was
not classed by ``make hold-buffers`` in this work, so its buffers are
given by class only as its tree stage and the earlier records give them.
Every run read eight threads.
