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
tile credits a slice instead of 16 and IDCODE version 2 instead of 1. Its
base also times `scan_en` in mode `shift` at both levels, with a scan
enable tree in the slice, and gates TREADY with the second stage of the
core's reset synchronizer, so that TREADY falls with the core reset and is
low at every edge at which the control behind it is in reset, while the
synchronizer's first stage feeds its second stage alone. The top was built
again from synthesis with commit `3098f28`, on slices whose layouts that
commit does not change, and all eight variants were signed off again (run
record TREADY gated by the second reset stage). All eight read SIGNOFF
PASS, and `signoff/pending` is gone. Release 1.3 is still not declared,
since that build reused the slices' stages from an earlier build folder
and is no clean build of one commit, and `signoff run --release` has not
run.

## Releases

The release history (*Ruston-PQD release history*) gives each release's
notes, build and run record.

- Release 1.3 is in progress, with a candidate build of commit `6813820`, a build of commit `db71f6c`, and its top built again from commits `a8bc6b0` and `3098f28`.
- Release 1.2 is commit `d37ae0d` and adds the 1.2 GHz speed grade on the layout of the 1.125 GHz grade.
- Release 1.1 is commit `cdb87fc` and changes the top's clock plan and hold repair, not the function.
- Release 1.0 is commit `d781328`, the first signed-off build of both levels, at 1.125 GHz.

## Targets and results

The release 1.2 column comes from its release build (run record Release
1.2 build). The release 1.3 columns come from one run of `make -j2
THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record signoff` on commit
`3098f28`, followed by `make hold-buffers input-hold` (run record TREADY
gated by the second reset stage). That run built the top again from
synthesis, reused the slices' stages of the build of commit `db71f6c`,
whose inputs it leaves unchanged, signed off all eight variants and ran
the figures, scan, four-state, spare, endpoint, mask layer and hand-off
checks of both revisions. A pair of figures gives the 1.125 GHz grade
before the 1.2 GHz grade. Figures that do not depend on the period stand
once, since each revision has one layout for both grades. The function
checks come from the sign-off runs of that build and from `make ci` on a
clean checkout of commit `db1f0ac` with an empty HOME ("16 passed, 0
failed", 33 min), which adds the reset skew bench's settling case.

| target | limit | release 1.2 | release 1.3 base | release 1.3 revision B | source |
|---|---|---|---|---|---|
| weights a cycle, power-virus workload | at least 255 | 256 | 256 | 256 | `signoff`, bench, both levels |
| record-to-tile latency | at most 11 cycles | 9 | 9 | 9 | same runs |
| testbench, coverage, mutants | pass | pass at both levels; mutants 100% (30 of 30) at each | same | pass with revision B's bench, whose twelfth run adds `config_behind_stall` after `credit_share`; mutants 100% (30 of 30) at each | all sign-off runs |
| slice timing, signoff | not negative | setup +33.4 / +8.5 ps (func SS), hold +9.6 ps (FF) | setup +22.9 / +0.6 ps, +1,478.0 ps (shift SS); hold +7.8 ps | setup +23.0 / +0.8 ps, +1,478.0 ps; hold +7.8 ps | slice sign-off runs |
| top timing, signoff | not negative | setup +72.4 / +16.9 ps (func SS), +676.6 ps (shift SS); hold +4.0 ps (FF, both modes) | setup +67.7 / +12.1 ps, +660.3 ps; hold +10.4 ps | setup as the base, shift +660.2 ps; hold +10.4 ps | top sign-off runs |
| flat timing across the hierarchy | not negative | func: setup +64.0 / +8.5 ps at SS, hold +4.0 ps at FF (+11.8 ps at SS); shift: setup +676.6 ps, hold +4.0 ps | func: setup +67.7 / +12.1 ps, hold +7.8 ps inside the slices (+19.9 ps at SS); shift: setup +660.3 ps, hold +7.8 ps | same as the base, shift +660.2 ps | `make figures`, `make figures-b` |
| `scan_en` in mode shift, flat, setup at SS and hold at FF | not negative | not timed | top's 5,973 SE pins: setup +825.1 ps, hold +29.1 ps; the slices' 20,488: setup +820.7 ps, hold +148.6 ps | same | `make figures` |
| insertion across the hierarchy at SS | at most 595 ps | 572.8 ps | 556.9 ps | 556.9 ps | `make figures` |
| skew across the hierarchy at SS | at most 100 ps | 80.8 ps (76.3 ps at FF) | 75.1 ps (66.2 ps at FF) | same | `make figures` |
| port registers from their level's mean at SS | 40 ps (signoff 5% of the period) | top 24.6 ps, slice 18.4 ps | top 14.1 ps, slice 23.9 ps | same | `make figures` |
| clock slew at TT | at most 60 ps | slice 57.8 ps, top 52.2 ps | slice 55.3 ps, top 49.5 ps | same | all sign-off runs |
| slew at SS | at most 320 ps | slice 307.9 ps, top 247.0 ps, 0 pins over | slice 307.7 ps, top 235.8 ps, 0 pins over | same | all sign-off runs |
| routing, DRC, LVS | pass | pass at both levels, 0 router violations | same | same | all sign-off runs |
| base layers, pins, pin order, outline against the base | unchanged | | | 0 changes at both levels | revision B's sign-off runs |
| cells added, removed, resized, moved against the base | 0 | | | 0, 0, 0, 0 at both levels | revision B's sign-off runs |
| static IR drop, slice | 0.8% a rail | VDD 0.64 / 0.68%, VSS 0.57 / 0.61% | VDD 0.65 / 0.69%, VSS 0.57 / 0.61% | same | slice sign-off runs |
| static IR drop, top | 1.6% a rail | VDD 1.19 / 1.26%, VSS 1.03 / 1.09% | VDD 1.19 / 1.26%, VSS 1.03 / 1.09% | same | top sign-off runs |
| IR drop across the hierarchy at 1.25 times the power-virus power | 3% | VDD 2.29 / 2.43% | VDD (0.65% + 1.19%) x 1.25 = 2.30%, 2.44% at 1.2 GHz | same | all sign-off runs |
| power, workload at TT | | 219.5 / 231.4 mW, of which 196.9 / 207.4 mW in the slices | 220.4 / 232.4 mW, of which 197.8 / 208.3 mW in the slices | 220.4 / 232.4 mW | top sign-off runs |
| leakage at TT, top and eight slices | | 0.220 mW | 0.222 mW | same | all sign-off runs |
| top cell area | | 3,476.9 um2 | 3,508.0 um2 | same | top sign-off runs |
| slice utilization | 53% | 51.13% | 51.29% | same | `make figures` |
| channels between slices | at most 12 um | 9.94 um | 9.94 um | same | `make figures` |
| SLVT share | at most 32% a level and across the hierarchy | 0% at both levels and across the hierarchy | slice 0%, top 0.01% (2 cells), hierarchy 0.00% | same | `make figures` |
| hold buffers | top 5%, slice 2% | slice 310 of 23,843 (1.3%); top 733 of 20,313 (3.6%) | slice 338 of 24,193 (1.4%); top 722 of 20,595 (3.5%) | same, no cell added | final databases, `make hold-buffers` |
| spare cells | about 1% of each level's cells, within 25 um of any point | | slice 240 in 24 groups (0.99%), farthest point 14.3 um from a group; top 240 (1.17%), 23.9 um | slice: 1 OR2 used, 215 free; top: 1 TIEHI and 1 TIELO used, 214 free; 24 group ties at each level | `make spares`, `make spares-b` |
| scan shift and capture through all 40 chains | pass | SCAN PASS | SCAN PASS | SCAN PASS | `make scan`, `make scan-b` |
| four-state reset check | pass | XCHECK PASS on the final netlists | XCHECK PASS on the final netlists | XCHECK PASS on the final netlists | `make xcheck-netlist`, `make xcheck-netlist-b` |
| clock-domain crossings | pass | pass | pass at both levels, `reset/rst_n` included | same | all sign-off runs |
| TREADY low while T1 is in reset, with `rst_n` sampled one edge late or the first stage settling | pass | | RESET SKEW PASS, 4 cases of 32 resets, on the RTL | RESET SKEW PASS on revision B's patched RTL, run by hand with `--rtl` | `make reset-skew` |
| March C- on all 32 banks | pass | pass, the bench on the final netlists | same | same | all sign-off runs, gatesim |

The figures through a bank (paths through it, its power and so the IR
drop) rest on the bank's typical-only view and are estimates. The bank's
0.9 mW is the requirements' estimate at 1.125 GHz and stays in both grades'
runs.

## Closed and open

Closed: the interface manual, the specification and the review table; the
reference model; the RTL of both levels at full size, frozen at `57ba397`
but for two changes of release 1.3's base, the IDCODE version field on tie
cells and TREADY gated by the core reset synchronizer's second stage;
the self-checking testbench with coverage and mutants at both levels, and
the reset skew bench; both levels' floorplans, power grids with
their hot-spot work, clock trees, routing and repair after routing; the
timing of `scan_en` in mode `shift` at both levels, with the slice's scan
enable tree and its arcs in the slice's views; the full sign-off runs of
both levels at both speed grades, in the base and in revision B, all of
which read SIGNOFF PASS; the flat
figures across the hierarchy at both grades; the hand-off views (`make handoff handoff-signoff`); the
release builds of releases 1.0, 1.1 and 1.2; the 1.2 GHz grade on the
layout of the 1.125 GHz grade; release 1.3's spare plan and spare check,
its base and revision B of both levels from one build with the frozen
check and the goals of revision B passing, and revision B's hand-off with
the spare lists and the changed mask layers.

Open:

- `s_axis_tready` is `tready_q` gated by the reset synchronizer's second
  stage, so the top's TREADY port leaves two registers through an AND
  gate, where the plan has every top port leave a register. Its output
  setup reads +200.9 / +145.3 ps at SS. The synchronizer sits at the row
  centre, where the plan puts it at the west end.
- The reset skew bench runs on the RTL only, in CI on the base and by hand
  on revision B's patched copy, and on no netlist. Its settling case holds
  the first stage one edge late for every reader but the second stage. It
  does not model a first stage that resolves to an unknown level, lateness
  of more than one edge, or scan mode.
- The released testbench accepts TREADY rising as late as the fifth edge
  after `rst_n` rises, one edge later than the interface manual's four
  cycles. The reset skew bench holds it to the fourth.
- The top's ECO stage and both stages of the slice after routing still
  time hold with both corners loaded, the SPEF read once and the SDC's
  reference register chosen for both corners. In the top that read the
  inputs' hold 7.7 ps better than signoff at FF, and the fix stage now
  repairs what it leaves. In the slice the register is the same as
  signoff's at FF and its input hold is +33 ps, so nothing depends on it
  there.
- Release 1.3 is not declared. The build of commit `3098f28` read SIGNOFF
  PASS for all eight variants, but it reused the slices' stages from the
  build folder of commit `db71f6c`'s build and is no clean build of one
  commit.
- Setup at 1.2 GHz is thin in the slice: +0.6 ps in the base and +0.8 ps
  in revision B, on the record input `rec_valid` into
  `u_issue/head_layout_q`, as in the candidate build. Flat setup at
  1.2 GHz is +23.0 ps inside the slices, and the top's +12.1 ps.
- The fix stage upsizes a clock driver of the slice over 82 ps at SS,
  from the SS-to-TT ratios of one layout's clusters (1.37 to 1.47), since
  its session holds no TT view. The slice's clock slew at TT reads
  55.3 ps of 60 ps.
- The place stage names each net of the slice's scan enable tree after
  its buffer, which a Verilog netlist cannot hold, and the fix stage
  renames them. The next change to the place stage should name them
  there.
- The stream and credit inputs carry 516 of the top's 722 hold buffers,
  since their minimum input delay is 0 at the mean clock arrival, as the
  specification's port budgets give it. Before repair the worst stream
  input reads -18.4 ps of hold at FF and the worst credit input -16.1 ps
  (`make input-hold`). A minimum of 20 ps outside those ports would spare
  all but 60 of them, and 40 ps every one (integration notes).
- Revision B's bench runs `+test=config_behind_stall` after
  `+test=credit_share` in one run, since signoff allows twelve runs. The
  base's bench is locked and cannot take it, so on the base only the
  random credit delays of two `decode` seeds put a word in a slice's skid
  entry behind a waiting record.
- In the slice, revision B's reset net gained the spare OR2's input and
  wire, so registers behind the reset tree's first buffer lost up to
  7.0 ps of setup, keeping over 580 ps. A reset net lower in the tree
  would have left them alone. In the top, 77 endpoints moved at SS, all
  by less than 2 ps. The largest, stream inputs of T1 such as
  `t1_data[16]` (-1.97 ps) and `t1_data[15]` (-0.62 ps), are not in the
  patch's cones, and the cause was not traced (`make endpoint-slack`, run
  record TREADY gated by the second reset stage).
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
checks, the four-state reset check, the reset skew bench, the top's
synthesis, and `signoff run --early` at both levels.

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
| `make signoff` | the base and revision B of both levels, `signoff run` on all eight, the slice's beside the top's flow, then the figures, scan and four-state checks of both revisions, the spare, endpoint and mask layer reports and `make handoff-signoff` |
| `make grade-designs`, `make check-grade-designs` | write the 1.2 GHz design files from the 1.125 GHz ones, or check that the committed ones are current |
| `make unit-pictures` | the block and slice pictures with their units in colour, into `runs/` |
| `make input-hold` | the top's input hold slack at FF on the balanced tree before repair, and every endpoint below the repair's margin by class, into `build/pqd_top/reports` |
| `make input-hold-tree` | the same on the tree stage's database and placement estimates |
| `make hold-buffers` | each level's hold buffers by class, from its final database |
| `make figures` | flat timing across the hierarchy at both grades, skew and insertion, utilization, channels and SLVT share, into `build/figures` |
| `make scan` | shift through all 40 chains of the final netlists |
| `make xcheck`, `make xcheck-netlist` | the four-state reset check on the RTL and on the final netlists |
| `make reset-skew` | the top's RTL with the flop that samples `rst_n` for TREADY forced to take each fall or rise one edge late, and with the synchronizer's first stage settling so that every reader but the second stage takes a fall one edge late, TREADY checked at every edge at which T1's accept flag is in reset |

A whole `make signoff` of release 1.3's candidate took 4 h 15 min at
eight threads, most of it in the top's detailed route and ECO stage, the
sign-off runs of the top's two revisions, and the scan simulation of each
revision (run record Release 1.3 candidate build). The run of commit
`3098f28`, which reused the slices' stages, took 4 h 54 min with four
threads for each sign-off run (run record TREADY gated by the second reset
stage). Release 1.2's took 2 h 15 min.
Each level's `logs/runtime.txt` gives the time of every stage.

The project needs the machine's installed tools: the `signoff` command,
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The `signoff`
command is the project's sign-off, and only its SIGNOFF PASS counts as
signed off.
`build/` is a working folder and is never committed.
