# Ruston-PQD

Ruston-PQD is the product-quantization weight decoder of a datacenter
inference accelerator. It takes 64-bit group records from the HBM fabric on a
512-bit AXI4-Stream, eight a beat, and turns each into a tile of 32 E4M3
weights for the tensor array: four codebook reads, E4M3 scaling with
round-to-nearest-even and saturation, an outlier patch and a programmable
32-by-32 byte permutation. Eight hardened slices (`pqd_slice`) sit in a row
above a shared top (`pqd_top`) in ASAP7, and deliver 256 weights a cycle at
1.125 GHz, the clock of the requirements, and at 1.2 GHz in a faster speed
grade on the same layout. March C- memory BIST on all 32 banks runs through
an IEEE 1149.1 TAP.

![the block, units in colour](runs/pqd_top_units.png)

Release 1.2 is commit `d37ae0d`, the latest declared release. A clean
`make signoff` of that commit reads SIGNOFF PASS for `pqd_slice` and
`pqd_top` at the 1.125 GHz grade of the requirements and for
`pqd_slice-1200` and `pqd_top-1200` at a faster 1.2 GHz grade on the same
layout (run record Release 1.2 build).

Release 1.3 designs spare cells into a new base layout with the function
of release 1.2, and makes revision B from that base in metal only, with 24
tile credits a slice instead of 16 and IDCODE version 2 instead of 1. One
clean `make signoff` of commit `6813820` built the base and revision B of
both levels and signed off all eight variants (run record Release 1.3
candidate build). The base read SIGNOFF PASS at both levels and grades,
and so did revision B of the slice, with its frozen check of the base
layers and its goals of no cell added, removed, resized or moved. Revision
B of the top passed its frozen check and every goal, and failed only
because `signoff/pending` still listed the goal of no added cell as open.
Commit `d74aa4c` removes that row, and revision B of the top, judged again
from it on the same build, reads SIGNOFF PASS at both grades. The build's
`make handoff-signoff` also failed, on a shell variable that commit
`c942291` mends. Release 1.3 is declared once a clean build of one commit
reads SIGNOFF PASS for all eight, which has not run yet. The figures of
the table's release 1.3 columns come from the candidate build, and
`signoff/pending` is empty.

## Releases

The release history (*Ruston-PQD release history*) gives each release's
notes, build and run record.

- Release 1.3 is in progress, with a candidate build of commit `6813820`.
- Release 1.2 is commit `d37ae0d` and adds the 1.2 GHz speed grade on the layout of the 1.125 GHz grade.
- Release 1.1 is commit `cdb87fc` and changes the top's clock plan and hold repair, not the function.
- Release 1.0 is commit `d781328`, the first signed-off build of both levels, at 1.125 GHz.

## Targets and results

The release 1.2 column comes from its release build (run record Release
1.2 build), and the release 1.3 columns from the candidate build of commit
`6813820`, `make -j2 THREADS=8 signoff` on a clean checkout with an empty
build folder, then `make hold-buffers input-hold` on that build (run
record Release 1.3 candidate build). A pair of figures gives the
1.125 GHz grade before the 1.2 GHz grade. Figures that do not depend on
the period stand once, since each revision has one layout for both grades.
The function checks come from `make ci` on clean checkouts of commits
`6813820` and `d74aa4c` ("15 passed, 0 failed" each).

| target | limit | release 1.2 | release 1.3 base | release 1.3 revision B | source |
|---|---|---|---|---|---|
| weights a cycle, power-virus workload | at least 255 | 256 | 256 | 256 | `signoff`, bench, both levels |
| record-to-tile latency | at most 11 cycles | 9 | 9 | 9 | same runs |
| testbench, coverage, mutants | pass | pass at both levels; mutants 100% (30 of 30) at each | same | pass with revision B's bench; mutants 100% | all sign-off runs |
| slice timing, signoff | not negative | setup +33.4 / +8.5 ps (func SS), hold +9.6 ps (FF) | setup +23.9 / +1.6 ps, hold +6.9 ps | setup +23.1 / +0.8 ps, hold +6.9 ps | slice sign-off runs |
| top timing, signoff | not negative | setup +72.4 / +16.9 ps (func SS), +676.6 ps (shift SS); hold +4.0 ps (FF, both modes) | setup +62.4 / +6.8 ps, +656.0 ps; hold +9.2 ps | same as the base | top sign-off runs |
| flat timing across the hierarchy | not negative | func: setup +64.0 / +8.5 ps at SS, hold +4.0 ps at FF (+11.8 ps at SS); shift: setup +676.6 ps, hold +4.0 ps | func: setup +58.5 / +3.0 ps, hold +6.9 ps (+14.4 ps at SS); shift: setup +656.0 ps, hold +6.9 ps | same as the base | `make figures` |
| insertion across the hierarchy at SS | at most 595 ps | 572.8 ps | 567.3 ps | 567.3 ps | `make figures` |
| skew across the hierarchy at SS | at most 100 ps | 80.8 ps (76.3 ps at FF) | 76.7 ps (78.2 ps at FF) | same | `make figures` |
| port registers from their level's mean at SS | 40 ps (signoff 5% of the period) | top 24.6 ps, slice 18.4 ps | top 16.7 ps, slice 22.6 ps | same | `make figures` |
| clock slew at TT | at most 60 ps | slice 57.8 ps, top 52.2 ps | slice 59.7 ps, top 49.4 ps | same | all sign-off runs |
| slew at SS | at most 320 ps | slice 307.9 ps, top 247.0 ps, 0 pins over | slice 284.5 ps, top 259.5 ps, 0 pins over | same | all sign-off runs |
| routing, DRC, LVS | pass | pass at both levels, 0 router violations | same | same | all sign-off runs |
| base layers, pins, pin order, outline against the base | unchanged | | | 0 changes at both levels | revision B's sign-off runs |
| cells added, removed, resized, moved against the base | 0 | | | 0, 0, 0, 0 at both levels | revision B's sign-off runs |
| static IR drop, slice | 0.8% a rail | VDD 0.64 / 0.68%, VSS 0.57 / 0.61% | VDD 0.67 / 0.71%, VSS 0.60 / 0.64% | same | slice sign-off runs |
| static IR drop, top | 1.6% a rail | VDD 1.19 / 1.26%, VSS 1.03 / 1.09% | VDD 1.19 / 1.26%, VSS 1.04 / 1.09% | same | top sign-off runs |
| IR drop across the hierarchy at 1.25 times the power-virus power | 3% | VDD 2.29 / 2.43% | VDD (0.67% + 1.19%) x 1.25 = 2.33%, 2.46% at 1.2 GHz | same | all sign-off runs |
| power, workload at TT | | 219.5 / 231.4 mW, of which 196.9 / 207.4 mW in the slices | 220.8 / 232.8 mW, of which 198.1 / 208.6 mW in the slices | same | top sign-off runs |
| leakage at TT, top and eight slices | | 0.220 mW | 0.222 mW | same | all sign-off runs |
| top cell area | | 3,476.9 um2 | 3,509.8 um2 | same | top sign-off runs |
| slice utilization | 53% | 51.13% | 51.50% | same | `make figures` |
| channels between slices | at most 12 um | 9.94 um | 9.94 um | same | `make figures` |
| SLVT share | at most 32% a level and across the hierarchy | 0% at both levels and across the hierarchy | slice 0%, top 0.01% (2 cells), hierarchy 0.00% | same | `make figures` |
| hold buffers | top 5%, slice 2% | slice 310 of 23,843 (1.3%); top 733 of 20,313 (3.6%) | slice 402 of 24,312 (1.7%); top 797 of 20,625 (3.9%) | same, no cell added | final databases, `make hold-buffers` |
| spare cells | about 1% of each level's cells, within 25 um of any point | | slice 240 in 24 groups (0.99%), farthest point 14.3 um from a group; top 240 (1.16%), 23.9 um | slice: 1 OR2 used, 215 free; top: 1 TIEHI and 1 TIELO used, 214 free; 24 group ties at each level | `make spares`, `make spares-b` |
| scan shift and capture through all 40 chains | pass | SCAN PASS | SCAN PASS | SCAN PASS | `make scan`, `make scan-b` |
| four-state reset check | pass | XCHECK PASS on the final netlists | XCHECK PASS on the final netlists | XCHECK PASS on the final netlists | `make xcheck-netlist`, `make xcheck-netlist-b` |
| March C- on all 32 banks | pass | pass, the bench on the final netlists | same | same | all sign-off runs, gatesim |

The figures through a bank (paths through it, its power and so the IR
drop) rest on the bank's typical-only view and are estimates. The bank's
0.9 mW is the requirements' estimate at 1.125 GHz and stays in both grades'
runs.

## Closed and open

Closed: the interface manual, the specification and the review table; the
reference model; the RTL of both levels at full size, frozen at `57ba397`
but for the IDCODE version field on tie cells that release 1.3's base adds;
the self-checking testbench with coverage and mutants at both levels; both
levels' floorplans, power grids with their hot-spot work, clock trees,
routing and repair after routing; the full sign-off runs of both levels at
both speed grades; the flat figures across the hierarchy at both grades;
the hand-off views (`make handoff handoff-signoff`); the release builds of
releases 1.0, 1.1 and 1.2; the 1.2 GHz grade on the layout of the
1.125 GHz grade; release 1.3's spare plan and spare check, its base and
revision B of both levels from one clean build with the frozen check and
the goals of revision B passing, and revision B's hand-off with the spare
lists and the changed mask layers.

Open:

- The base now gives TREADY a reset stage of its own, so that TREADY is
  low at every edge at which the control behind it is in reset, and times
  `scan_en` in mode `shift` at both levels, with the slice's views carrying
  its arcs. Both levels and both revisions are being built and signed off
  again from that RTL and those constraints. Until then the table's
  release 1.3 figures come from the candidate build, which has neither.

- Release 1.3 is not declared. Its candidate build read SIGNOFF FAIL for
  revision B of the top at both grades on the stale pending row alone
  (see above), and its `make handoff-signoff` failed on a shell variable
  that commit `c942291` mends. No clean build of that commit or a later
  one has run.
- Setup at 1.2 GHz is thin in the slice: +1.6 ps in the base and +0.8 ps
  in revision B, on the record input `rec_valid` into
  `u_issue/head_layout_q`, whose capture clock arrives 53 ps before the
  input delay's reference and whose path holds a 35 ps hold buffer. Flat
  setup at 1.2 GHz is +3.0 ps inside the slices, and the top's +6.8 ps,
  T1 into a clock gate enable of lane queue 1.
- The slice's clock slew at TT reads 59.7 ps of 60 ps on the layout
  table's select registers. The fix stage upsizes a clock driver only over
  88 ps at SS, a limit taken from the ratio of one clock gate's SS and TT
  slews.
- The stream and credit inputs carry 528 of the top's 797 hold buffers,
  since their minimum input delay is 0 at the mean clock arrival, as the
  specification's port budgets give it. Before repair the worst stream
  input reads -30.4 ps of hold at FF and the worst credit input -27.4 ps
  (`make input-hold`). A minimum of 40 ps outside those ports would spare
  all but 3 of them, and 20 ps more every one (integration notes).
- In the slice, revision B's reset net gained the spare OR2's input and
  wire, so registers behind the reset tree's first buffer lost up to
  5.5 ps of setup, keeping over 469 ps. A reset net lower in the tree
  would have left them alone. In the top, endpoints that the patch does
  not reach moved by up to 1.2 ps, and the cause was not traced (run
  record Release 1.3 candidate build).
- The fix stage's setup repair runs behind a global route of its own,
  since a global router callback crashed it without one. Both the fix
  stage and the ECO stage legalize their new cells with code of their own,
  not shared.
- The tap balance gave every strip tap of release 1.1 at least one stage,
  where one stage fewer on each would leave the same spread by the
  chooser's own figures. The chooser tries common arrivals only from the
  latest tap upwards, and trying lower ones would change the balance.
- Signoff's DRC judges a random draw of windows at each level. The kit
  has no antenna rules, so that check has nothing to judge, and no LVS
  deck, so signoff's LVS traces metal and vias to the cells' pins. The
  builds ran at eight threads, and a build at another thread count may
  route differently. `signoff run --release` has not run on release 1.3.

## Use

The test command, as CI runs it (`.ci/run` installs make, python3 and
rsync first):

    make ci THREADS=8

`make ci` runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the check of the
1.2 GHz design files and the bench of both levels at the 1.2 GHz period,
the revision B patch with its signal comparison, design files and top
bench, the slice flow through placement with its floorplan, scan and spare
checks, the four-state reset check, the top's synthesis, and `signoff run
--early` at both levels.

Each level's signoff configuration has two variants. Without `-D` it
judges the 1.125 GHz grade of the requirements, as `pqd_slice` and
`pqd_top`, and with `-D grade=-1200` the 1.2 GHz grade, as `pqd_slice-1200`
and `pqd_top-1200`, each into `build/signoff/NAME`. Revision B's
configurations, `pqd_slice_b` and `pqd_top_b`, take the same variants.

| target | what it builds or runs |
|---|---|
| `make slice-final`, `make top-final` | each level to its final database and GDS, a stage and a database at a time |
| `make slice-views`, `make top-views` | abstract LEF and Liberty at SS, TT and FF, one corner a session |
| `make slice-eco`, `make top-eco` | repair after routing on extracted wires, and the block routed again |
| `make slice-b`, `make top-b` | revision B of each level on the base's final database, its GDS and views |
| `make revision-b-source`, `make revision-b-diff` | the patched copy of the RTL and bench, and the signals in which its changed modules differ from the base's |
| `make spares`, `make spares-b` | the spare check and spare list of each level's final database, base or revision B |
| `make endpoint-slack`, `make mask-layers` | every endpoint's slack of the base against revision B, and the mask layers that revision B changes |
| `make handoff` | revision B's GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, the slice's pin order, the spare lists, the changed mask layers and a manifest, in `build/handoff` (`HANDOFF_REVISION=` hands off the base) |
| `make handoff-signoff` | adds the power-virus activity and the IR maps of both rails at both levels and both grades from the sign-off runs |
| `make signoff` | the base and revision B of both levels, `signoff run` on all eight, the slice's beside the top's flow, then the figures, scan and four-state checks of both revisions, the spare, endpoint and mask layer reports, and `make handoff-signoff` |
| `make grade-designs`, `make check-grade-designs` | write the 1.2 GHz design files from the 1.125 GHz ones, or check that the committed ones are current |
| `make unit-pictures` | the block and slice pictures with their units in colour, into `runs/` |
| `make input-hold` | the top's input hold slack at FF on the balanced tree before repair, and every endpoint below the repair's margin by class, into `build/pqd_top/reports` |
| `make input-hold-tree` | the same on the tree stage's database and placement estimates |
| `make hold-buffers` | each level's hold buffers by class, from its final database |
| `make figures` | flat timing across the hierarchy at both grades, skew and insertion, utilization, channels and SLVT share, into `build/figures` |
| `make scan` | shift through all 40 chains of the final netlists |
| `make xcheck`, `make xcheck-netlist` | the four-state reset check on the RTL and on the final netlists |

A whole `make signoff` of release 1.3's candidate took 4 h 15 min at
eight threads, most of it in the top's detailed route and ECO stage, the
sign-off runs of the top's two revisions, and the scan simulation of each
revision (run record Release 1.3 candidate build). Release 1.2's took
2 h 15 min.
Each level's `logs/runtime.txt` gives the time of every stage.

The project needs the machine's installed tools: the `signoff` command,
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The `signoff`
command is the project's sign-off, and only its SIGNOFF PASS counts as
signed off.
`build/` is a working folder and is never committed.
