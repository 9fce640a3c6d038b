Ruston-PQD release history
==========================

A release of Ruston-PQD is one commit of this repository whose clean
``make signoff``, from an empty build folder, reads SIGNOFF PASS at both
levels and passes the project's own checks. Its run record gives the
build's verdicts and figures, and its hand-off package names the commit in
its manifest. Releases 1.0 to 1.2 share the RTL of commit ``57ba397``, the
testbench and every limit of the requirements.

=======  ===========  =================  ======================  ===========================
Release  Commit       Speed grades       Clean ``make signoff``  Run record
=======  ===========  =================  ======================  ===========================
1.3      candidate    1.125 and 1.2 GHz  4 h 15 min              Release 1.3 candidate build
         ``6813820``
1.2      ``d37ae0d``  1.125 and 1.2 GHz  2 h 15 min              Release 1.2 build
1.1      ``cdb87fc``  1.125 GHz          2 h 15 min              Release 1.1 build
1.0      ``d781328``  1.125 GHz          3 h 50 min              Release build
=======  ===========  =================  ======================  ===========================

Every build ran at eight threads with make running two jobs at a time.
Every figure through a bank rests on the bank's typical-only view and is an
estimate.

Release 1.3
-----------

Release 1.3 is in progress. It has two revisions of one layout. The base
designs spare cells into the layout of release 1.2's function and puts the
IDCODE version field on tie cells that a metal change can set to the other
level. Revision B is a change of the base in metal only, on those spare
cells. It differs from the base in two values. Each slice holds 24 tile
credits after a core reset instead of 16, and IDCODE reads version 2
instead of 1 (interface manual, sections Tile port and TAP). The ports, pin
order, outline, record format, latency, throughput, March C-, scan and
every target at both speed grades stay those of release 1.2.

One clean ``make signoff`` of commit ``6813820`` built the base and
revision B of both levels and signed off all eight variants (run record
Release 1.3 candidate build). The base read SIGNOFF PASS at both levels
and grades, and so did revision B of the slice. Revision B of the top
passed the frozen check of the base layers, pins, pin order and outline
and its goals of no cell added, removed, resized or moved, and failed only
on a row of ``signoff/pending`` that still listed the goal of no added
cell, which a development build had missed (run records Base with spare
cells and Revision B in metal only). Commit ``d74aa4c`` removes the row,
and from it both variants of revision B of the top read SIGNOFF PASS on
the same build. The build's hand-off step failed on a shell variable,
which commit ``c942291`` mends.

The base then took two changes in a new run of both levels. TREADY has a
reset stage of its own, so that it is low at every edge at which the
control behind it is in reset, which the locked testbench now checks, and
``scan_en`` is timed in mode ``shift`` at both levels, with a scan enable
tree in the slice and its arcs in the slice's views. One build of commit
``db71f6c`` signed off all eight variants again (run record TREADY reset
and scan enable timing). Every slice variant read SIGNOFF PASS, and every
top variant missed hold at FF by 0.57 ps on one stream input. The flow's
sessions, with both corners loaded, had counted the inputs' hold from
another reference register than sign-off's session at FF. The top's fix
stage of commit ``fbd589e`` takes sign-off's register at FF, and the top
rebuilt from that stage read SIGNOFF PASS in all four variants on the
slices of the same build (run record Top input hold reference). Revision
B's bench gained a test that puts a word of each kind in a slice's skid
entry behind a waiting record.

TREADY's reset stage sampled ``rst_n`` apart from the core's synchronizer,
so the two could take a fall at different edges and leave TREADY high at
the first edge at which the core was in reset. From commit ``a8bc6b0``
TREADY's clear comes from the core synchronizer's first stage, which sits
at the row centre, and the top was built again from synthesis on the same
slices (run record TREADY from one sample of rst_n). The slice variants
read SIGNOFF PASS again. Every top variant reads SIGNOFF OPEN on one item
of the crossing check, whose reset scheme cannot take a first stage that
feeds two registers, and ``make reset-sample`` checks that structure in
its place. Release 1.3 is declared once one clean build of one commit
reads SIGNOFF PASS for all eight variants.

That structure let two registers read one sample that may still be
settling, so a fall could reach the core reset an edge before TREADY. From
commit ``3098f28`` the first stage feeds the second stage alone,
``tready_q`` takes the core reset, and TREADY is ``tready_q`` gated by the
second stage, so it still falls at the second edge after ``rst_n`` falls.
The top was built again from synthesis, and all eight variants read
SIGNOFF PASS, the crossing check included (run record TREADY gated by the
second reset stage). ``make reset-sample`` and the pending row are gone.
The build reused the slices' stages of an earlier build folder, so it does
not declare the release.

Against release 1.2 the base holds 465 more cells in each slice and 304
more in the top, with the spares and the repair that came with them. The
slice's setup at 1.2 GHz falls from +8.5 ps to +1.6 ps, on the record
input into the issue logic, and revision B takes it to +0.8 ps. Flat hold
at FF rises from +4.0 ps to +6.9 ps and skew across the hierarchy falls
from 80.8 ps to 76.7 ps. The drop across the hierarchy at 1.25 times the
power-virus power reads 2.33% on VDD at 1.125 GHz and 2.46% at 1.2 GHz,
against 3%. Revision B re-routes four nets in each slice and two in the
top, and a re-spin from the base orders only metal and via masks.

The work on release 1.3 also brought a fix stage after the full reroute at
both levels, whose held routing is that of the metal-only change. The main
line that release 1.3 starts from shares the setup of its flat timing
scripts and sorts the top's north strip registers by name. A clean
``make signoff`` of commit ``c21b8c2`` read SIGNOFF PASS for all four
sign-off variants of release 1.2 and gave every result of its release
build again, byte for byte but for the top's floorplan and power grid
databases and the dates inside GDS and SPEF files (run record Main line
rebuild).

Release 1.2
-----------

Release 1.2 is commit ``d37ae0d``. It adds the 1.2 GHz speed grade, the
fabric clock of 9.6 Gb/s HBM3E, on one layout that signs off at both
grades. The RTL, the testbench, the ports, the port budgets in ps and every
limit of the requirements are those of release 1.1. Both levels are
synthesized and closed at 833.3 ps, and signoff judges the final databases
with each grade's SDC of mode ``func`` (specification, section Speed
grades).

A scripted SLVT pass stands after every setup repair, capped at a tenth of
each level's cells, and it swapped no cell, so neither level holds an SLVT
cell. The slice's finish stage swaps an RVT driver to its LVT twin where
the ECO stage's reroute brings a net within 10% of the slew limit. In the
first candidate try the slice failed slew at SS at 321.4 ps on one select
net of the permutation network, and with that pass the net reads 307.9 ps
(run record Release 1.2 candidate build).

The release build read SIGNOFF PASS for ``pqd_slice``, ``pqd_top``,
``pqd_slice-1200`` and ``pqd_top-1200``, and ``signoff run --release`` on
that build read SIGNOFF PASS for all four (run record Release 1.2 build).
At 1.2 GHz setup reads +8.5 ps in the slice, +16.9 ps in the top and
+8.5 ps flat across the hierarchy, and the drop across the hierarchy at
1.25 times the power-virus power reads 2.43% on VDD against 3%, in the same
record. Both abstracts and the slice's pin order equal release 1.1's byte
for byte. The hand-off carries both grades' SDC, power-virus activity and
IR maps, and its Liberty views serve both grades.

Release 1.1
-----------

Release 1.1 is commit ``cdb87fc``. It changes the top's clock plan and
flow, not the function. The RTL, the testbench, the port budgets and every
limit are those of release 1.0, and so are the slice's database and views
and the top's abstract, byte for byte. The top repairs hold once, after its
ECO stage has balanced the tree on extracted wires, with the kit's delay
cells freed for that repair alone. Its port registers sit closer to the
mean arrival, and its scan chains are stitched by stretches of the row.

Against release 1.0, the top's hold buffers fall from 3,829 of 23,259 cells
(16.5%) to 722 of 20,278 (3.6%), its cell area from 3,647.7 um2 to
3,473.2 um2 and the block's power at TT from 222.1 mW to 220.0 mW. The
top's setup at SS grows from +18.1 ps to +31.8 ps and flat hold at FF from
+1.2 ps to +3.2 ps. Flat hold at SS falls from +12.6 ps to +3.9 ps and
stays positive. These figures and every stage's run time are in the run
record Release 1.1 build.

The release build read SIGNOFF PASS at both levels, and
``signoff run --release`` on that build read SIGNOFF PASS at both (run
record Release 1.1 build). ``make handoff handoff-signoff`` builds its
hand-off package into ``build/handoff``, whose manifest names the commit.
It signs off at the 1.125 GHz grade alone.

Release 1.0
-----------

Release 1.0 is commit ``d781328``. It holds the RTL of both levels, the
testbench and reference model, the flow that takes both levels from the RTL
to GDS and their hand-off views, the constraints of both modes, the signoff
configurations, the project's own checks (flat timing, scan, four-state
reset) and the documents. Its release build read SIGNOFF PASS at both
levels and rebuilt the final databases of the slice's sign-off run and the
top's clock balance run byte for byte (run record Release build).
``make handoff handoff-signoff`` builds the hand-off package into
``build/handoff``, with a manifest that names the commit of each file.

Release 1.0 left the top's hold buffer count open, at 3,829 buffers or
16.5% of the top's cells against a target of 5%, as the run record Release
1.1 build gives it from release 1.0's build. Release 1.1 closes it.