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

Release 1.0 is commit `d781328`. A clean `make signoff` of that commit,
from an empty build folder, reads SIGNOFF PASS for `pqd_slice` and for
`pqd_top` in full runs, both modes at SS, TT and FF, and the project's own
figures across the hierarchy meet every target of the requirements. The
top's hold buffer count stays open (below). The RTL is frozen at commit
`57ba397`. `signoff/pending` holds one row of the project's own, the
top's hold buffer count.

Since release 1.0 the top's flow repairs hold once, in the ECO stage, on
the clock tree balanced on extracted wires, with the kit's delay cells
freed for that repair and delay cells as the stream and credit inputs'
port buffers (run record Top hold repair on the balanced tree). Those
runs were taken through the ECO stage and not signed off, so the figures
below stay those of release 1.0.

## Targets and results

Every figure below comes from the release build (run record Release
build), `make -j2 THREADS=8 signoff` on a clean checkout of commit
`d781328` with an empty build folder. The drops of the first grids, before
the hot-spot work, come from the earlier runs named beside them. A
sign-off run in the source column is that level's `signoff run` in the
release build. The release build reproduced byte for byte the databases of the slice's
sign-off run (slice flow of commit `c3d52a1`, run record Slice sign-off
run) and of the top's clock balance run (flow of commit `e958418`, run
record Top clock balance run), whose records give the same figures. The
function checks come from `make ci` on a clean checkout of commit
`46f2332` ("9 passed, 0 failed"), which differs from the release only in
documents and in the report target `make input-hold`.

| target | limit | measured | source |
|---|---|---|---|
| weights a cycle, power-virus workload | at least 255 | 256 | `signoff`, bench, both levels |
| record-to-tile latency | at most 11 cycles | 9 | same runs |
| testbench, coverage, mutants | pass | pass at both levels; mutants 100% (30 of 30) at each | both sign-off runs |
| slice timing, signoff | not negative | setup +39.8 ps (func SS), hold +3.2 ps (FF) | slice sign-off run |
| top timing, signoff | not negative | setup +18.1 ps (func SS), +674.4 ps (shift SS); hold +7.7 ps (FF, both modes) | top sign-off run |
| flat timing across the hierarchy | not negative | func: setup +18.1 ps at SS, hold +1.2 ps at FF; shift: setup +674.4 ps, hold +1.2 ps | `make figures` |
| insertion across the hierarchy at SS | at most 595 ps | 557.9 ps | `make figures` |
| skew across the hierarchy at SS | at most 100 ps | 78.9 ps (82.1 ps at FF) | `make figures` |
| port registers from their level's mean at SS | 40 ps (signoff 44 ps) | top 26.7 ps, slice 31.1 ps | `make figures` |
| clock slew at TT | at most 60 ps | slice 57.9 ps, top 52.4 ps | both sign-off runs |
| slew at SS | at most 320 ps | slice 316.9 ps, top 225.7 ps, 0 pins over | both sign-off runs |
| routing, DRC, LVS | pass | pass at both levels, 0 router violations | both sign-off runs |
| static IR drop, slice | 0.8% a rail | VDD 0.70%, VSS 0.63%; first grid 0.69% and 0.67% | slice sign-off run, run record Slice to GDS |
| static IR drop, top | 1.6% a rail | VDD 1.21% (8.50 mV), VSS 1.04% (7.28 mV); first grid 1.94% and 1.41% | top sign-off run, run record Top to GDS |
| IR drop across the hierarchy at 1.25 times the power-virus power | 3% | VDD (0.70% + 1.21%) x 1.25 = 2.39% | both sign-off runs |
| power, workload at TT | | 222.1 mW, of which 197.4 mW in the eight slices | top sign-off run |
| slice utilization | 53% | 50.97% | `make figures` |
| channels between slices | at most 12 um | 9.94 um | `make figures` |
| SLVT share | at most 32% | 0% at both levels | `make figures` |
| hold buffers | a few percent of the cells | slice 267 of 23,732 (1.1%); top 3,829 of 23,251 (16.5%, open) | final databases |
| scan shift and capture through all 40 chains | pass | SCAN PASS, every flop judged | `make scan` |
| four-state reset check | pass | XCHECK PASS on the RTL and on the final netlists | `make ci`, `make xcheck-netlist` |
| March C- on all 32 banks | pass | pass, the bench on the final netlists | both sign-off runs, gatesim |

The figures through a bank (paths through it, its power and so the IR
drop) rest on the bank's typical-only view and are estimates.

## Closed and open

Closed: the interface manual, the specification and the review table; the
reference model; the RTL of both levels at full size, frozen; the
self-checking testbench with coverage and mutants at both levels; both
levels' floorplans, power grids with their hot-spot work, clock trees,
routing and repair after routing; both full sign-off runs; the flat
figures across the hierarchy; the hand-off views (`make handoff
handoff-signoff`); the release build of release 1.0.

Open:

- The top carries 3,829 hold buffers, 16.5% of its cells, where a
  production block carries a few percent. Release 1.0 repaired hold at the
  tree stage, against a tree that the ECO stage later balanced, and most
  of its buffers sit on the stream and credit inputs, whose minimum input
  delay is 0 at the mean clock arrival, as the specification's port
  budgets give it. The flow on the main line repairs hold only on the
  balanced tree. Its first two runs brought the count to 1,709 (8.1%) and
  1,662 (7.9%) but ended with hold misses after the final reroute. The
  third, with buffers in front of the taps from the tree stage and delay
  cells as the stream and credit port buffers, ends its ECO stage at
  1,280 of 20,801 cells (6.2%) with +33.3 ps of setup and +3.3 ps of hold
  on its own extraction, in 2,496 s against release 1.0's 5,756 s. That
  stays above the 5% target, and `signoff/pending` lists it: 693 of the
  buffers sit on scan shift paths between clock clusters of the top's
  row-long chains and 485 on stream inputs. None of the three runs went
  to sign-off, so release 1.1 is not declared. A minimum of 80 ps outside
  the stream and credit ports, if the chip guarantees it, would spare the
  inputs' share (integration notes).
- Flat hold at FF keeps 1.2 ps, on `rec_idle` of slice 1 into the top's
  `idle_q[1]`, where signoff with the slice's view reads 7.7 ps.
- Not yet in a release: the code cleanups that release 1.0 left, made on
  the main line. Unloaded cells are removed by one procedure for the tree
  builder and both placement scripts, LEF sizes are read by one module for
  both picture scripts, and the flat timing script classes clock gates in
  the register loop. The wire removal loop of the top's ECO script went with
  the extra reroute it served. The slice's databases and views rebuilt
  with these changes equal release 1.0's byte for byte.

## Release 1.0

Release 1.0 is commit `d781328`. It holds the RTL of both levels, the
testbench and reference model, the flow that takes both levels from the
RTL to GDS and their hand-off views, the constraints of both modes, the
signoff configurations, the project's own checks (flat timing, scan,
four-state reset) and the documents. One `make signoff` of that commit
from an empty build folder gives every figure of the table above but the
first grids' drops (run record Release build). `make handoff
handoff-signoff` builds the hand-off package into `build/handoff`, with a
manifest that names the commit of each file. What stays open is the list
above.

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

A whole `make signoff` takes about four hours at eight threads (3 h 50 min
in the release build), most of it in the top's detailed route and ECO
stage. Each level's `logs/runtime.txt` gives the time of every stage.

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
