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

The design is **not signed off**. The slice's closure run reads SIGNOFF
OPEN, with ten slew pins of one permutation select net up to 16 ps over
their limit as its only open item. The top was rebuilt with the same flow
and judged on a subset of the checks; its hold repair, its routing and its
flat figures are open. The RTL is frozen at commit `57ba397`. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

The function checks come from `make ci` on a clean checkout of commit
`e42aa48` ("9 passed, 0 failed"). The slice figures come from `make
slice-final slice-views` and `signoff run signoff/pqd_slice.toml --record`
with the flow of commit `f9386a9` (runs/pqd_slice_closure.rst). The top
figures come from `make top-route top-final` with the flow of commit
`1b00d71` on that slice and `signoff run signoff/pqd_top.toml --only`
(runs/pqd_top_closure.rst). Figures across the hierarchy marked "first
runs" were read with the corrected flat script on the first runs' netlists
and parasitics (runs/flat_timing_check.rst).

| target | limit | measured | source |
|---|---|---|---|
| weights a cycle, power-virus workload | at least 255 | 256 | `signoff`, bench, both levels |
| record-to-tile latency | at most 11 cycles | 9 | same run |
| testbench, coverage, mutants | pass | pass; slice mutants 100% (30 of 30), top 100% | slice full run, `make ci` |
| slice setup at SS, routed | not negative | +50.3 ps | runs/pqd_slice_closure.rst |
| slice hold at FF, routed | not negative | +2.9 ps | runs/pqd_slice_closure.rst |
| slice mean clock arrival at SS | 230 ps (plan) | 227.8 ps | runs/pqd_slice_closure.rst |
| slice skew, port registers from the mean | 100 ps, 40 ps | 64.7 ps, 28.9 ps | runs/pqd_slice_closure.rst |
| slice slew | at most 320 ps | 10 pins up to 336 ps (open) | runs/pqd_slice_closure.rst |
| slice routing, DRC, LVS | pass | pass, 0 router violations | runs/pqd_slice_closure.rst |
| static IR drop, slice | 0.8% a rail | VDD 0.70%, VSS 0.63% | runs/pqd_slice_closure.rst |
| top setup at SS, routed, slice by its view | not negative | +31.5 ps | runs/pqd_top_closure.rst |
| top hold, routed, slice by its view | not negative | +2.3 ps (func FF), -1.6 ps (shift FF, 2 endpoints, open) | runs/pqd_top_closure.rst |
| top registers' clock arrival (matched to the slices'), skew, port registers at SS | 595 ps, 100 ps, 40 ps | 459.2 ps, 71.3 ps, 35.5 ps (top's own registers) | runs/pqd_top_closure.rst |
| top clock slew at TT | at most 60 ps | 72.7 ps on 415 pins (open) | runs/pqd_top_closure.rst |
| top hold buffers | a few percent of the cells | 7,539 of 26,992 (open) | runs/pqd_top_closure.rst |
| top routing and LVS | pass | 16 M3 shorts and 32 M3 spacing faults at the rails' via stacks (open); wells pass | runs/pqd_top_closure.rst |
| static IR drop, top | 1.6% a rail | VDD 1.10% (7.69 mV), VSS 0.95% (6.65 mV); first grid 1.94% and 1.41% | runs/pqd_top_closure.rst |
| IR drop across the hierarchy at 1.25 times the power-virus power | 3% | VDD (0.70% + 1.10%) x 1.25 = 2.25% | both closure runs |
| insertion across the hierarchy at SS | at most 595 ps | first runs 727.1 ps flat; closure runs about 501 ps in the top's tree stage (placement estimates) | runs/flat_timing_check.rst, runs/pqd_top_closure.rst |
| skew across the hierarchy at SS | at most 100 ps | first runs 192.3 ps flat; closure runs not measured flat | runs/flat_timing_check.rst |
| slice utilization | 53% | 51.0% | slice full run |
| channels between slices | at most 12 um | 9.94 um | `make figures`, first runs (floorplan unchanged) |
| SLVT share | at most 32% | slice 0.01% (3 cells), top 0% | closure netlists |
| scan shift and capture through all 40 chains | pass | pass on the closure slice with the first run's top, every one of 26,461 flops judged | `tests/scan/run.sh` |
| four-state reset check | pass | pass on the RTL | `make ci` |
| March C- on all 32 banks | pass | pass, the bench on the slice's final netlist | slice full run, gatesim |

## Closed and open

Closed: the interface manual, the specification and the review table; the
reference model; the RTL of both levels at full size (LANES = 32), frozen;
the self-checking testbench with its runs, coverage and mutants at both
levels, with no surviving mutant; the slice's floorplan, clock tree, routing
and repair after routing; the top's wells, trunk supplies, `tck` tree and
trunk wiring rule; the flat timing script, which now reads every wire and
stops on an unannotated one.

Open, with the reason for each (the pending file gives each figure):

- Slice slew: ten pins on one select fan-out net of the permutation
  network, up to 16 ps over 320 ps. The repair after routing works on the
  resizer's wire estimates, and three repairs each left a few such nets over.
- Top hold repair: the top's tree is balanced on placement estimates, and
  its long strip branches read up to 110 ps slower on the global route, so
  hold repair adds about 7,500 buffers. Balancing the taps on global-route
  parasitics is next.
- Top routing: 16 M3 shorts and 32 M3 spacing faults against the rails'
  via stacks in the spine and strip, which LVS sees as shorts too; the
  router stops after its seventh iteration, since the next one ran out of
  memory.
- Top clock slew: 72.7 ps against 60 ps on 415 clock pins at TT, where the
  gate-level sizing made cluster buffers weak to meet the latest cluster.
- Top slew and hold: seven pins of long-wire buffers up to 477 ps, and
  hold -1.6 ps on two `rst_n` endpoints in mode shift at FF.
- The top's stages before routing read the slice's abstract from its global
  route, whose implant obstructions differ from the final abstract's, so
  the top's macro check fails until it is rebuilt from the final abstract.
- The top's full sign-off run, DRC, the bench on its netlists, its timing
  views and the flat figures of the closure runs were not run for this
  landing.
- The figures that rest on the banks' typical-only view (paths through a
  bank, bank power, IR drop) are estimates.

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
| `make figures` | flat timing across the hierarchy, skew and insertion, utilization, channels and SLVT share, into `build/figures` |
| `make scan` | shift through all 40 chains of the final netlists |
| `make xcheck`, `make xcheck-netlist` | the four-state reset check on the RTL and on the final netlists |

A whole `make signoff` takes about three hours at eight threads, most of it
in detailed routing.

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
