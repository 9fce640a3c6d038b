# Ruston-PQD

Ruston-PQD is the product-quantization weight decoder of a datacenter
inference accelerator. It takes 64-bit group records from the HBM fabric on a
512-bit AXI4-Stream, eight a beat, and turns each into a tile of 32 E4M3
weights for the tensor array: four codebook reads, E4M3 scaling with
round-to-nearest-even and saturation, an outlier patch and a programmable
32-by-32 byte permutation. Eight hardened slices (`pqd_slice`) sit in a row
above a shared top (`pqd_top`) in ASAP7 at 1.125 GHz, and deliver 256 weights
a cycle. March C- memory BIST on all 32 banks runs through an IEEE 1149.1 TAP.

![the block, units in colour](runs/pqd_top_units.png)

Release 1.1 is commit `cdb87fc`. A clean `make signoff` of that commit,
from an empty build folder, reads SIGNOFF PASS for `pqd_slice` and for
`pqd_top` in full runs, both modes at SS, TT and FF, and the project's own
figures across the hierarchy meet every target of the requirements (run
record Release 1.1 build). Signoff's release bars, applied to that build
with `signoff run --release`, read SIGNOFF PASS at both levels too. The
RTL is frozen at commit `57ba397`. `signoff/pending` is empty.

Release 1.0 is commit `d781328`. Its clean `make signoff` also reads
SIGNOFF PASS at both levels, and its figures meet every target but the
top's hold buffer count (run record Release build).

## Targets and results

The release 1.1 column comes from its release build (run record Release
1.1 build), `make -j2 THREADS=8 signoff` on a clean checkout of commit
`cdb87fc` with an empty build folder, and `make hold-buffers` on that
build. The release 1.0 column comes from its release build (run record
Release build), the same target on a clean checkout of commit `d781328`.
The drops of the first grids, before the hot-spot work, come from the
earlier runs named in the source column. The function checks come from
`make ci` on a clean checkout of commit `65b49f3` ("9 passed, 0 failed"),
whose flow, RTL, testbench and checks equal release 1.1's, and which
differs from the main line only in its documents.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| weights a cycle, power-virus workload | at least 255 | 256 | 256 | `signoff`, bench, both levels |
| record-to-tile latency | at most 11 cycles | 9 | 9 | same runs |
| testbench, coverage, mutants | pass | pass at both levels; mutants 100% (30 of 30) at each | same | both sign-off runs |
| slice timing, signoff | not negative | setup +39.8 ps (func SS), hold +3.2 ps (FF) | same | slice sign-off run |
| top timing, signoff | not negative | setup +18.1 ps (func SS), +674.4 ps (shift SS); hold +7.7 ps (FF, both modes) | setup +31.8 ps (func SS), +675.7 ps (shift SS); hold +6.1 ps (FF, both modes) | top sign-off run |
| flat timing across the hierarchy | not negative | func: setup +18.1 ps at SS, hold +1.2 ps at FF; shift: setup +674.4 ps, hold +1.2 ps | func: setup +31.8 ps at SS, hold +3.2 ps at FF; shift: setup +675.7 ps, hold +3.2 ps | `make figures` |
| insertion across the hierarchy at SS | at most 595 ps | 557.9 ps | 562.8 ps | `make figures` |
| skew across the hierarchy at SS | at most 100 ps | 78.9 ps (82.1 ps at FF) | 80.8 ps (73.2 ps at FF) | `make figures` |
| port registers from their level's mean at SS | 40 ps (signoff 44 ps) | top 26.7 ps, slice 31.1 ps | top 15.3 ps, slice 31.1 ps | `make figures` |
| clock slew at TT | at most 60 ps | slice 57.9 ps, top 52.4 ps | slice 57.9 ps, top 48.7 ps | both sign-off runs |
| slew at SS | at most 320 ps | slice 316.9 ps, top 225.7 ps, 0 pins over | slice 316.9 ps, top 240.4 ps, 0 pins over | both sign-off runs |
| routing, DRC, LVS | pass | pass at both levels, 0 router violations | same | both sign-off runs |
| static IR drop, slice | 0.8% a rail | VDD 0.70%, VSS 0.63%; first grid 0.69% and 0.67% | VDD 0.70%, VSS 0.63% | slice sign-off run, run record Slice to GDS |
| static IR drop, top | 1.6% a rail | VDD 1.21% (8.50 mV), VSS 1.04% (7.28 mV); first grid 1.94% and 1.41% | VDD 1.19% (8.34 mV), VSS 1.03% (7.23 mV) | top sign-off run, run record Top to GDS |
| IR drop across the hierarchy at 1.25 times the power-virus power | 3% | VDD (0.70% + 1.21%) x 1.25 = 2.39% | VDD (0.70% + 1.19%) x 1.25 = 2.36% | both sign-off runs |
| power, workload at TT | | 222.1 mW, of which 197.4 mW in the eight slices | 220.0 mW, of which 197.4 mW in the eight slices | top sign-off run |
| top cell area | | 3,647.7 um2 | 3,473.2 um2 | top sign-off run |
| slice utilization | 53% | 50.97% | 50.97% | `make figures` |
| channels between slices | at most 12 um | 9.94 um | 9.94 um | `make figures` |
| SLVT share | at most 32% | 0% at both levels | 0% at both levels | `make figures` |
| hold buffers | a few percent of the cells | slice 267 of 23,732 (1.1%); top 3,829 of 23,259 (16.5%) | slice 267 of 23,732 (1.1%); top 722 of 20,278 (3.6%) | final databases, `make hold-buffers` |
| scan shift and capture through all 40 chains | pass | SCAN PASS, every flop judged | SCAN PASS | `make scan` |
| four-state reset check | pass | XCHECK PASS on the RTL and on the final netlists | XCHECK PASS on the final netlists | `make ci`, `make xcheck-netlist` |
| March C- on all 32 banks | pass | pass, the bench on the final netlists | same | both sign-off runs, gatesim |

The figures through a bank (paths through it, its power and so the IR
drop) rest on the bank's typical-only view and are estimates.

## Closed and open

Closed: the interface manual, the specification and the review table; the
reference model; the RTL of both levels at full size, frozen; the
self-checking testbench with coverage and mutants at both levels; both
levels' floorplans, power grids with their hot-spot work, clock trees,
routing and repair after routing; both full sign-off runs; the flat
figures across the hierarchy; the hand-off views (`make handoff
handoff-signoff`); the release builds of release 1.0 and release 1.1;
the top's hold repair on the balanced tree, with scan chains by stretch,
at 3.6% of the top's cells; the repeats that release 1.1 left in the flow
and report scripts, removed after it. The top's tree stage and the hold
reports read byte for byte as in release 1.1's build, and the ECO stages,
which were not run again, are given the same commands. The hold drift
report's classes T1 inputs, scan inputs and slice inputs are now before
T1, scan shift and slice boundary, the names of the other hold reports.

Open:

- The stream and credit inputs carry 480 of the top's 722 hold buffers,
  since their minimum input delay is 0 at the mean clock arrival, as the
  specification's port budgets give it. A minimum of 40 ps outside those
  ports, if the chip guarantees it, would spare them (integration notes).
- Flat hold at FF is 3.2 ps, inside a slice on a layout table path that
  the slice's own run reads the same. Paths from the slices into the top's
  registers hold by 3.9 ps at SS.
- The tap balance gave every strip tap of release 1.1 at least one stage,
  where one stage fewer on each would leave the same spread by the
  chooser's own figures. The chooser tries common arrivals only from the
  latest tap upwards, and trying lower ones would change release 1.1's
  balance.
- Signoff's DRC judges a random draw of windows at each level. The kit
  has no antenna rules, so that check has nothing to judge, and no LVS
  deck, so signoff's LVS traces metal and vias to the cells' pins. Both
  release builds ran at eight threads, and a build at another thread count
  may route differently.

## Release 1.1

Release 1.1 is commit `cdb87fc`. It changes the top's clock plan and flow,
not the function: the RTL, the testbench, the port budgets and every
limit are those of release 1.0, and so are the slice's database and views
and the top's abstract, byte for byte. The top repairs hold once, after its ECO stage
has balanced the tree on extracted wires, with the kit's delay cells
freed for that repair alone. Its port registers sit closer to the mean
arrival, and its scan chains are stitched by stretches of the row. The
top's hold buffers, cell area and power fall, and its setup and the flat
hold at FF grow, as the table's two columns show. Flat hold at SS falls
from +12.6 ps to +3.9 ps, still positive. The run record Release
1.1 build gives every stage's run time against release 1.0. One `make
signoff` of the commit from an empty build folder gives every figure of
the table's release 1.1 column, and `make handoff handoff-signoff` builds
its hand-off package into `build/handoff`, whose manifest names the
commit. What stays open is the list above.

## Release 1.0

Release 1.0 is commit `d781328`. It holds the RTL of both levels, the
testbench and reference model, the flow that takes both levels from the
RTL to GDS and their hand-off views, the constraints of both modes, the
signoff configurations, the project's own checks (flat timing, scan,
four-state reset) and the documents. One `make signoff` of that commit
from an empty build folder gives every figure of the table's release 1.0
column but the first grids' drops (run record Release build). `make handoff
handoff-signoff` builds the hand-off package into `build/handoff`, with a
manifest that names the commit of each file. Beyond the list above, it
left the top's hold buffer count open, which release 1.1 closes.

## Use

The test command, as CI runs it:

    make ci

`make ci` runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through
global placement with its floorplan and scan check, the four-state reset
check, the top's synthesis, and `signoff run --early` at both levels.

| target | what it builds or runs |
|---|---|
| `make slice-final`, `make top-final` | each level to its final database and GDS, a stage and a database at a time |
| `make slice-views`, `make top-views` | abstract LEF and Liberty at SS, TT and FF, one corner a session |
| `make slice-eco`, `make top-eco` | repair after routing on extracted wires, and the block routed again |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, the slice's pin order and a manifest, in `build/handoff` |
| `make handoff-signoff` | adds the power-virus activity and the IR maps of both rails at both levels from the sign-off runs |
| `make signoff` | everything above, `signoff run` on both levels, then `make figures scan xcheck-netlist handoff-signoff` |
| `make unit-pictures` | the block and slice pictures with their units in colour, into `runs/` |
| `make input-hold` | the top's input hold slack at FF on the balanced tree before repair, and every endpoint below the repair's margin by class, into `build/pqd_top/reports` |
| `make input-hold-tree` | the same on the tree stage's database and placement estimates |
| `make hold-buffers` | each level's hold buffers by class, from its final database |
| `make figures` | flat timing across the hierarchy, skew and insertion, utilization, channels and SLVT share, into `build/figures` |
| `make scan` | shift through all 40 chains of the final netlists |
| `make xcheck`, `make xcheck-netlist` | the four-state reset check on the RTL and on the final netlists |

A whole `make signoff` takes under three hours at eight threads (2 h 15 min
in the release 1.1 build, against 3 h 50 min for release 1.0),
most of it in the top's detailed route, ECO stage and signoff run. Each
level's `logs/runtime.txt` gives the time of every stage.

The project needs the machine's installed tools: the `signoff` command
(the sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` is a working folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the bank model |
| model/ | the reference model and the generator of tests/cases |
| tests/ | product table (generated), four-state reset check, scan shift simulation |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, a stage a script |
| signoff/ | signoff configurations and the locked limits |
| scripts/ | CI runner, floorplan and scan check, hierarchy figures, IR map drawing |
| doc/ | specification, interface manual, integration notes, review |
| runs/ | run table and run records |
