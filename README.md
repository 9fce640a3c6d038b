# Ruston-PQD

Ruston-PQD is the product-quantization weight decoder of a datacenter
inference accelerator. It takes 64-bit group records from the HBM fabric on a
512-bit AXI4-Stream, eight a beat, and turns each into a tile of 32 E4M3
weights for the tensor array: four codebook reads, E4M3 scaling with
round-to-nearest-even and saturation, an outlier patch and a programmable
32-by-32 byte permutation. Eight hardened slices (`pqd_slice`) sit in a row
above a shared top (`pqd_top`) in ASAP7 at 1.125 GHz, and deliver 256 weights
a cycle. March C- memory BIST on all 32 banks runs through an IEEE 1149.1 TAP.

![top level after placement](runs/pqd_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size. Clock trees, routing, the power-grid analysis and the full
`signoff` runs are still to come.

## Targets and results

All figures below come from commit `57ba397`: the function checks from
`make ci` on a clean checkout, the placement figures from `make slice-place
slice-views top-place` (runs/runs.rst and its records).

| target | limit | measured | source |
|---|---|---|---|
| weights a cycle, power-virus workload | at least 255 | 256 | `signoff --only bench`, pqd_top |
| record-to-tile latency | at most 11 cycles | 9 | same run |
| testbench, coverage, mutants | pass | pass at both levels | `signoff --only lock,design,bench,coverage,mutants` |
| slice cells after synthesis | about 26,000 planned | 23,145 and 4 banks (LVT, buffers in) | runs/pqd_slice_place.rst |
| slice setup at SS, placed | worst slack at least -44 ps | +92.5 ps | runs/pqd_slice_place.rst |
| slice hold at FF, placed | not negative | +0.9 ps | runs/pqd_slice_place.rst |
| slice utilization | 53% | 50.0% after placement | runs/pqd_slice_place.rst |
| SLVT share | at most 32% | 0% (slice) | runs/pqd_slice_place.rst |
| top setup at SS, placed on the slice views | worst slack at least -44 ps | +1.7 ps | runs/pqd_top_place.rst |
| top cells of its own after synthesis | about 16,000 planned | 15,145 | runs/pqd_top_place.rst |
| channels between slices | at most 12 um | 9.936 um | runs/pqd_top_place.rst |
| skew, insertion delay | 100 ps, 595 ps | open: no clock tree yet | |
| setup and hold, both modes, both corners, routed | met | open | |
| static IR drop | slice 0.8%, top 1.6% | open | |
| March C- and scan shift on the final netlist | pass | open | |

## Closed and open

Closed: the interface manual, the specification and the review table; the
reference model; the RTL of both levels at full size (LANES = 32); the
self-checking testbench with its ten runs; coverage and mutants at both
levels; the four-state reset check on the RTL; synthesis and placement of
both levels with scan chains stitched.

Open, with the reason for each:

- Clock trees, routing, finishing, GDS and the hand-off views other than
  the placed slice's abstract and timing models: not yet built.
- The full `signoff` runs of both levels, IR drop, skew and insertion, flat
  timing and the scan shift simulation: they need the routed databases.
- Mutants that survived the draw while the bars were met: a skid-buffer
  accept condition in `pqd_issue`, a kind bit of a lane-queue entry, one
  bit of the BIST compare, the clock gates' test enable, the BIST's reset
  and first-element condition, and a bank chip enable forced high. Each
  needs a sharper test; the bench cannot inject a bank fault from the
  ports, so the compare bit needs another route.
- The top's placement leaves 47 slew violations, eight of them at the
  slices' `scan_en` pins, which the slice's placement-stage view loads with
  3.1 pF; the slice needs a buffer tree on `scan_en` behind its pin.
- The top's setup margin of 1.7 ps leaves nothing for clock skew; the
  decoder's header checks are the next path to shorten.
- The top's IR analysis must count the slices' own power and the banks'
  0.9 mW each; the locked top limits carry no power entry of their own, so
  the IR record will show the sum.
- The four-state check at RTL cannot see a valid bit behind a gated clock
  (Icarus takes a change from 0 to X as an edge); it must run on the final
  netlist as well.
- The bench does not check the MBIST fail bits' mapping, the counter wrap at
  65,536, LANES = 16 or scan.

## Use

The test command, as CI runs it:

    make ci

`make ci` runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through
global placement with its floorplan and scan check, the four-state reset
check, the top's synthesis, and `signoff run --early` at both levels. Other
targets: `make slice-place`, `make slice-views`, `make top-synth`,
`make top-place`.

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
| tests/ | product table (generated), four-state reset check |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, a stage a script |
| signoff/ | signoff configurations and the locked limits |
| scripts/ | CI runner and the floorplan and scan check |
| doc/ | specification, interface manual, integration notes, review |
| runs/ | run table and run records |
