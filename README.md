# Cornflower-FTRK

Cornflower-FTRK is an incremental binary-feature tracker for one camera of a
robot vision processor. It finds FAST-9 corners in the 32 x 32 tiles that a
frame's header marks as changed, describes each corner with a 256-bit BRIEF
descriptor, and matches it by Hamming distance against a table of 256 tracks
within a window predicted from each track's position and velocity. It is one
flat block, `ftrk`, in IHP SG13G2 at 133 MHz on the core clock, with 16 SRAM
macros, built with OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![Routed layout (route-2): line buffers west, front end, matcher column, back end with TS and QC against the east edge](runs/final.png)

## Targets and results

The layout figures come from run route-2, built stage by stage by the flow of
commit f3b673c (place-4 floorplan, balanced tree, repair at global route, the
ECO stage) and judged by `signoff` 1.6d in parts run side by side
(`runs/route_2.rst`); the sign-off figures are in `runs/signoff.csv`. The
other figures name their run. `runs/runs.rst` has the run table and a record
of each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV | slack at least 0 at 7.5 ns | -0.628 ns (8 endpoints, window unit) | route-2 |
| hold, all corners | slack at least 0 | -0.022 ns at the fast corner (6 endpoints, SRAM inputs) | route-2 |
| fabric clock setup | slack at least 0 at 10 ns | met | route-2 |
| clock-pin slew | 150 ps at the typical corner | 279.7 ps on 29 of 9,253 pins | route-2 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | 23 slew, 9 capacitance, 7 fanout pins over | route-2 |
| clock skew, insertion delay (own script) | 0.6 ns, 3.0 ns | 0.829 ns, 3.965 ns on clk_core, extracted (0.575, 3.846 ns at the tree step on estimates) | route-2 |
| macro clock lead (own script) | 0.2 to 0.25 ns ahead | 0.156 ns, extracted (0.211 ns at the tree step) | route-2 |
| outline | 3:2, 53% starting utilization | 2,517.6 x 1,678.3 um core, 53.0% at the start, 58.7% routed | place-4, route-2 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | route-2 |
| global route overflow | 0 before detailed routing | 0 | route-2 |
| router violations; routing rules | 0 | 0 from the router; 9,707 min-area misses after the ECO stage dropped the router's patches | route-2 |
| antennas | no violation | none | route-2 |
| size | about 33,000 cells, LANES 6 to 10 | 38,249 cells buffers and ties aside, LANES 6 | synth-lanes |
| equivalence, RTL match, gate simulation, structure | pass | pass | route-2 |
| crossings | every crossing listed and of its scheme | pass | route-2 |
| batch hold | at most 280 cycles | 274 | bench, workload |
| band throughput | at least 64 corners a lane | 69.3 | bench, workload |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | route-2 sign-off |
| coverage | 90% of lines and branches | 98.6%, 95.8% | route-2 sign-off |
| four-state simulation (own script) | no control output unknown after reset | none unknown (28,723 checks) | RTL |
| scan shift (own script) | every chain shifts intact | all 8 chains intact | route-2 netlist |
| idle power (own script) | at most 15% of full load | 13.6% (10.67 of 78.49 mW, typical corner, extracted) | route-2 netlist |
| DRC, LVS | kit deck, every pin on its net | DRC 16 Metal2 markers at SRAM pin edges (clean before the ECO stage); LVS pass | route-2 |
| power, IR drop | from the workload run; 3% per rail | 99.48 mW; 0.10% VDD, 0.12% VSS | route-2 |

## Status

Closed: the specification, the reference model, the full RTL at LANES 6
(frozen for revision A, `doc/verification.rst`), the self-checking testbench
(twelve runs pass on the RTL, the synthesized netlist and the routed netlist),
mutants and coverage in CI, the constraints (`sdc`, `constrained` and
`exceptions` pass on the routed block), equivalence, RTL match, structure,
crossings, placement, macros, grid, power, and a routed layout and GDS of the
full design with no global-route overflow and no antenna violation.

Open: the design is not signed off. Route-2 misses setup by 0.628 ns and hold
by 0.022 ns after one ECO round, its clock-pin slew and some electrical rules,
the routing rules and 16 DRC markers (the ECO stage lost the router's
patches; the stage is mended, the layout not rebuilt; the route before it
passed routing, DRC and LVS), and the project's clock-tree goals.
`make signoff` has not been run whole from a clean checkout: route-2 was
built stage by stage with the same targets and judged in parts. `signoff/pending` lists every open item
with its figure and cause, and `runs/route_2.rst` the causes and what is next.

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
| `make signoff` | every stage to GDS (with the ECO stage), then `signoff` and the project's own scripts |
| `make flow-eco` | the ECO stage alone on the routed database, then finish and GDS |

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
