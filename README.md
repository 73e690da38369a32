# Cornflower-FTRK

Cornflower-FTRK is an incremental binary-feature tracker for one camera of a
robot vision processor. It finds FAST-9 corners in the 32 x 32 tiles that a
frame's header marks as changed, describes each corner with a 256-bit BRIEF
descriptor, and matches it by Hamming distance against a table of 256 tracks
within a window predicted from each track's position and velocity. It is one
flat block, `ftrk`, in IHP SG13G2 at 133 MHz on the core clock, with 16 SRAM
macros, built with OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![Routed layout (route-1): line buffers west, front end, matcher column, TS and QC turned in the south-east](runs/final.png)

## Targets and results

The layout figures come from run route-1, built from the sources of commit
0182a91 and judged by `signoff` 1.6d; the scan stitching has been fixed since
(commits 2036c70 and e9919d7) and the layout not yet rebuilt. The other
figures name their run.
`runs/runs.rst` has the run table and a record of each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV | slack at least 0 at 7.5 ns | -1.772 ns (47 endpoints) | route-1 |
| hold, all corners | slack at least 0 | -0.823 ns, SRAM inputs at the slow corner | route-1 |
| fabric clock setup | slack at least 0 at 10 ns | met | route-1 |
| clock skew, insertion delay (own script) | 0.6 ns, 3.0 ns | 2.430 ns, 3.987 ns on clk_core | route-1 |
| macro clock lead (own script) | 0.2 to 0.25 ns ahead | 0.120 ns behind | route-1 |
| outline | 3:2, 53% starting utilization | 2,517.6 x 1,678.3 um core, 53.0% | place-2 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | route-1 |
| global route overflow | 0 before detailed routing | 2,859 | route-1 |
| router violations | 0 | 0 | route-1 |
| antennas | no violation | 364 nets | route-1 |
| slew, capacitance | Liberty limits | 346 and 39 violators | route-1 |
| size | about 33,000 cells, LANES 6 to 10 | 38,249 cells buffers and ties aside, LANES 6 | synth-lanes |
| equivalence, RTL match, gate simulation | pass | pass | route-1 |
| crossings | every crossing listed and of its scheme | pass | route-1 |
| batch hold | at most 280 cycles | 274 | bench, workload |
| band throughput | at least 64 corners a lane | 69.3 | bench, workload |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | mutants-1 |
| coverage | 90% of lines and branches | 98.6%, 95.8% | mutants-1 |
| four-state simulation (own script) | no control output unknown after reset | none unknown | four-state on RTL |
| scan shift (own script) | every chain shifts intact | all 8 chains intact | placed netlist |
| idle power (own script) | at most 15% of full load | 13.1% (estimated parasitics) | clock-tree database |
| DRC | kit deck, no marker | pass (main rules; extra rules left out) | route-1 |
| LVS | every pin on its net | pass | route-1 |
| IR drop, power | 3% per rail | could not run: parasitics naming fault, fixed for the next layout | route-1 |

## Status

Closed: the specification, the reference model, the full RTL at LANES 6, the
self-checking testbench (twelve runs pass on the RTL, the synthesized netlist
and the routed netlist), mutants and coverage in CI, the constraints (the
`sdc`, `constrained` and `exceptions` checks pass on the routed block),
equivalence, crossings, and a first routed layout and GDS of the full design
on its designed floorplan, which passes DRC, LVS, routing, grid and macro
checks.

Open: the design is not signed off. The first routed block misses setup and
hold, its clock tree misses skew and insertion delay, global routing
overflowed over the turned track-state macro, and antennas and electrical
rules were not repaired. `signoff/pending` lists every open item with its
figure and cause, and `runs/route_1.rst` the fixes planned. RTL freeze has not
been declared.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check and gives the only verdict that counts), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases up to date, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | the twelve testbench runs through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis, floorplan and placement into `build/flow/` |
| `make signoff` | every stage to GDS, then `signoff` and the project's own scripts |

`make ci` took 20 minutes on this machine, most of it in placement. `build/`
is a scratch folder and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ftrk_pkg.sv` holds LANES and the field widths |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generated pair table |
| `tests/` | the case generator, generated cases and model tests |
| `constraints/` | the SDC, by mode |
| `flow/` | ORFS configuration and the synthesis, floorplan, pin, grid, scan and routing hooks |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
