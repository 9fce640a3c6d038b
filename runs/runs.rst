Runs
====

Timing is at SS in mode ``func`` with OCV and uncertainty, hold at FF.
Figures before the clock tree use ideal clocks, and figures through a bank
are estimates from its typical-only view.

=============  ================  =======  =======  ========  ========  =====  =========  =======  ========================================
Level          Stage reached     WNS ps   TNS ps   Hold ps   Overflow  DRC    Area um2   Hold     Record
                                                                                         buffers
=============  ================  =======  =======  ========  ========  =====  =========  =======  ========================================
``pqd_slice``  placement         +92.5    0        +0.9                       2,949               Slice placement at full size
``pqd_top``    placement         -172.8   -7,561                                                  Top placement at full size, before
``pqd_top``    placement         +1.7     0                                   2,444               Top placement at full size, after
``pqd_slice``  GDS, sign-off     -3.9     -13.3    -9.3      0         3      3,237               Slice to GDS and its first full sign-off
``pqd_top``    GDS, sign-off     -7.5     -11.1    -35.1     0         24                6,356    Top to GDS and its first full sign-off
``pqd_slice``  GDS, sign-off     +50.3    0        +2.9      0         0      3,060      244      Slice closure run
``pqd_top``    GDS, part of      +31.5    0        -1.6      0         48     3,933      7,539    Top closure run
               sign-off
``pqd_slice``  GDS, sign-off     +39.8    0        +3.2      0         0      3,061      267      Slice sign-off run
``pqd_top``    GDS, sign-off     +32.6    0        +2.1      0         0      3,636      3,653    Top sign-off run
``pqd_top``    GDS, sign-off     +18.1    0        +7.7      0         0      3,648      3,829    Top clock balance run
``pqd_slice``  GDS, sign-off     +39.8    0        +3.2      0         0      3,061      267      Release build
``pqd_top``    GDS, sign-off     +18.1    0        +7.7      0         0      3,648      3,829    Release build
``pqd_top``    ECO stage         +36.3             -35.8               0                 1,709    Top hold repair on the balanced tree, 1
``pqd_top``    ECO stage         +33.2             -11.6               0                 1,662    Top hold repair on the balanced tree, 2
``pqd_top``    ECO stage         +33.3             +3.3                0                 1,280    Top hold repair on the balanced tree, 3
``pqd_slice``  GDS, sign-off     +39.8    0        +3.2      0         0      3,061      267      Release 1.1 candidate build
``pqd_top``    GDS, sign-off     +33.3    0        +7.1      0         0      3,523      1,280    Release 1.1 candidate build
``pqd_top``    ECO stage         +31.8             +6.2                0                 722      Top hold repair on the balanced tree, 4
``pqd_top``    GDS, sign-off     +31.8    0        +6.1      0         0      3,473      722      Top hold repair on the balanced tree, 4
``pqd_slice``  GDS, sign-off     +39.8    0        +3.2      0         0      3,061      267      Release 1.1 build
``pqd_top``    GDS, sign-off     +31.8    0        +6.1      0         0      3,473      722      Release 1.1 build
``pqd_slice``  GDS, sign-off     +8.5     0        +9.6      0         0      3,080      310      Release 1.2 candidate build
``pqd_top``    GDS, sign-off     +16.9    0        +4.0      0         0      3,477      733      Release 1.2 candidate build
``pqd_slice``  GDS, sign-off     +8.5     0        +9.6      0         0      3,080      310      Release 1.2 build
``pqd_top``    GDS, sign-off     +16.9    0        +4.0      0         0      3,477      733      Release 1.2 build
``pqd_slice``  GDS, sign-off     +8.5     0        +9.6      0         0      3,080      310      Main line rebuild
``pqd_top``    GDS, sign-off     +16.9    0        +4.0      0         0      3,477      733      Main line rebuild
``pqd_slice``  GDS, sign-off     -1.5     -1.5     -10.4     0         0      3,118               Base with spare cells, first sign-off
``pqd_slice``  GDS, sign-off     +12.6    0        +6.5      0         0      3,121               Base with spare cells
``pqd_top``    GDS, sign-off     +6.8     0        +9.2      0         0      3,510               Base with spare cells
``pqd_slice``  GDS, sign-off     +11.7    0        +6.5      0         0      3,121               Revision B in metal only
``pqd_top``    GDS, sign-off     +6.8     0        +9.2      0         0      3,510               Revision B in metal only
``pqd_slice``  GDS, sign-off     +1.6     0        +6.9      0         0      3,123      402      Release 1.3 candidate build
``pqd_top``    GDS, sign-off     +6.8     0        +9.2      0         0      3,510      797      Release 1.3 candidate build
``pqd_slice``  GDS, sign-off     +0.8     0        +6.9      0         0      3,123      402      Release 1.3 candidate build, revision B
``pqd_top``    GDS, sign-off     +6.8     0        +9.2      0         0      3,510      797      Release 1.3 candidate build, revision B
``pqd_slice``  GDS, part of      +0.6     0        +7.8      0         0      3,098               TREADY reset and scan enable timing,
               sign-off                                                                           commit ``838f3e8``
``pqd_slice``  GDS, sign-off     +0.6     0        +7.8      0         0      3,098      338      TREADY reset and scan enable timing
``pqd_top``    GDS, sign-off     +20.2    0        -0.6      0         0      3,509      736      TREADY reset and scan enable timing
``pqd_slice``  GDS, sign-off     +0.8     0        +7.8      0         0      3,098      338      TREADY reset and scan enable timing,
                                                                                                  revision B
``pqd_top``    GDS, sign-off     +20.2    0        -0.6      0         0      3,509      736      TREADY reset and scan enable timing,
                                                                                                  revision B
``pqd_top``    GDS, sign-off     +20.2    0        +5.0      0         0      3,510      752      Top input hold reference
``pqd_top``    GDS, sign-off     +20.2    0        +5.0      0         0      3,510      752      Top input hold reference, revision B
``pqd_top``    GDS, sign-off     +18.3    0        +5.4      0         0      3,506      701      TREADY from one sample of rst_n
``pqd_top``    GDS, sign-off     +18.3    0        +5.4      0         0      3,506      701      TREADY from one sample of rst_n,
                                                                                                  revision B
``pqd_top``    GDS, sign-off     +12.1    0        +10.4     0         0      3,508      722      TREADY gated by the second reset stage
``pqd_top``    GDS, sign-off     +12.1    0        +10.4     0         0      3,508      722      TREADY gated by the second reset stage,
                                                                                                  revision B
=============  ================  =======  =======  ========  ========  =====  =========  =======  ========================================

Figures of a run to GDS are signoff's, from extracted parasitics and with
propagated clocks. DRC there counts the router's violations, and the area is
the placed cell area with fill left out.

The rows with placement figures after the fix come from commit ``57ba397`` (``make
slice-place slice-views top-place`` at four threads); the top's first row
came from the RTL before that commit, with the decoder's pushes behind the
header checks. The top's area at placement is its own synthesized cell
area. The slice went to GDS with the flow of commit ``b979764``, and the
top with that of commit ``b2918e5``, whose detailed route stops after
twelve iterations.

The slice's closure run used the flow of commit ``f9386a9``, from the
floorplan on, and the top's closure run that of commit ``1b00d71`` on that
slice, judged by a subset of the sign-off checks. Hold buffers are the cells that the resizer's hold repair named, counted
in the final netlist. The first slice run's netlist was not kept, so its
count is missing. The flat timing of the first runs was
read again with the corrected flat script, as recorded in
the run record Flat timing on the sign-off parasitics.

The slice's sign-off run used the flow of commit ``c3d52a1``, and the
top's sign-off run that of commit ``0e31cd1`` on that slice. Both read
SIGNOFF PASS. The top's flat figures then failed on skew across the
hierarchy. The last top run takes the same detailed route through the ECO
stage of commit ``e958418``, which balances the tree on extracted wires.
It reads SIGNOFF PASS, with the slice's run repeated on commit ``15f0f9f``
(same slice inputs), and every flat figure meets its target.

The record Top input hold reads the hold slack of the top's stream and
credit inputs at the tree stage of that run, before repair. It shows what
minimum input delay outside those ports would spare their hold buffers.

The record Release build holds one ``make signoff`` of commit
``d781328`` from an empty build folder, the two rows after the clock
balance run. It rebuilt the final databases of both levels byte for byte
and gave again every figure in the rows of the slice's sign-off run and
the top's clock balance run.

The record Top hold repair on the balanced tree holds the top's runs after
release 1.0, with the flow that repairs hold once on the tree balanced
after routing. Their figures come from the ECO stage's own extraction and
report commands, at SS for setup and at either corner for hold, since
they were not taken to sign-off. Their hold buffers are counted by ``make
hold-buffers``'s script on the ECO stage's database.

The record Release 1.1 candidate build holds one ``make signoff`` of
commit ``9623379`` from an empty build folder, the two rows after the hold
repair runs. The slice read SIGNOFF PASS. The top passed every check but
``record``, since the commit had not renewed the recorded figures after
its cell area fell, and so it is not signed off.

The fourth run of the record Top hold repair on the balanced tree, the
two rows before the release 1.1 build's, stitches the top's chains by
stretches of the row (flow of commit ``47df33e``). Its top went on to GDS
and a full signoff run, which read SIGNOFF PASS and renewed the top's
recorded figures, on the slice of the candidate build. It was not a clean
build.

The record Release 1.1 build holds one ``make signoff`` of commit
``cdb87fc`` from an empty build folder, the two last rows. Both levels
read SIGNOFF PASS, the top's record check compared its figures with those
the fourth run had written, and every database from the top's placement
on equals the fourth run's byte for byte.

The record Release 1.2 candidate build holds the builds of the flow that
closes at the 1.2 GHz grade, the two rows before the release 1.2 build's.
Their setup slack is at 833.3 ps. The first try, of commit ``5b5075e``, stopped after its slice
failed slew. The second, of commit ``089b77c``, reused the first's build
folder and read SIGNOFF PASS at both levels and both grades.

The record Release 1.2 build holds one ``make signoff`` of commit
``d37ae0d`` from an empty build folder, the two rows before the main line
rebuild's, with setup at 833.3 ps. All four runs read SIGNOFF PASS, their
record checks compared the figures of the candidate's second try, and
every database of the slice and of the top from its placement on equals
that try's byte for byte.

The record Main line rebuild holds one ``make signoff`` of commit
``c21b8c2`` from an empty build folder, the two rows after the release 1.2
build's, after the
flat-timing setup was shared and the top's floorplan took its strip
registers in name order. All four runs read SIGNOFF PASS, and every
result equals the release 1.2 build's but the top's floorplan and power
grid databases and the dates inside GDS and SPEF files.

The record Base with spare cells holds the development build of release
1.3's base, the three rows after the main line rebuild's, setup at 833.3 ps:
the slice's first sign-off, which missed hold, setup and clock slew, and
both levels after the fix stage that followed it (flow of commit
``1f99093``). The record Revision B in metal only holds revision B on that
base, the two last rows. Its slice read SIGNOFF PASS, and its top missed
the goal of no added cell by the two spare tie cells that it uses. Neither
is a clean build.

The record Release 1.3 candidate build holds one ``make signoff`` of
commit ``6813820`` from an empty build folder, the four last rows, with
setup at 833.3 ps. It built the base and revision B of both levels. Six
runs read SIGNOFF PASS, and revision B of the top read SIGNOFF FAIL at both
grades on a stale pending row alone, with every figure, the frozen check
and the goals passing. Judged again from commit ``d74aa4c``, which removes
the row, both read SIGNOFF PASS on the same build. The build's hand-off
step failed on a shell variable that commit ``c942291`` mends.

The record TREADY reset and scan enable timing holds the build of commit
``db71f6c``, the rows after the candidate build's, with setup at 833.3 ps.
Its first row is the slice's sign-off on commit ``838f3e8``, whose netlist
checks stopped on a net and a cell of one name and whose ``scan_mode`` net
read 325.5 ps of slew at FF. In the build, every slice variant
read SIGNOFF PASS, and every top variant missed hold at FF by 0.57 ps on
one stream input. It is not a clean build.

The record Top input hold reference holds the two last rows, the top
rebuilt from its fix stage with the flow of commit ``fbd589e`` on the same
slices and ECO stage, with setup at 833.3 ps. All four top variants read
SIGNOFF PASS. It is not a clean build either.

The record TREADY from one sample of rst_n holds the two last rows, the
top built again from synthesis with commit ``a8bc6b0`` on the slices of
the build of commit ``db71f6c``, with setup at 833.3 ps. Each top variant
read SIGNOFF OPEN on the crossing check's reset entry, which
``signoff/pending`` lists with a ``tool:`` reason, and passed every other
check. The four slice variants, run again for the top's new RTL in their
bench, read SIGNOFF PASS with their recorded figures. It is not a clean
build.

The record TREADY gated by the second reset stage holds the two last rows,
the top built again from synthesis with commit ``3098f28`` on the slices of
the build of commit ``db71f6c``, reused by content, with setup at 833.3 ps.
All eight variants read SIGNOFF PASS. It is not a clean build.
