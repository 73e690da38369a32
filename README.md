# Cornflower-FTRK

Cornflower-FTRK is an incremental binary-feature tracker for one camera of a
robot vision processor. It finds FAST-9 corners in the 32 x 32 tiles that a
frame's header marks as changed, describes each corner with a 256-bit BRIEF
descriptor, and matches it by Hamming distance against a table of 256 tracks
within a window predicted from each track's position and velocity. It is one
flat block, `ftrk`, in IHP SG13G2 at 133 MHz on the core clock, with 16 SRAM
macros, built with OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![Placed design, line buffers west, front end, matcher column, back end east](runs/placed.png)

## Targets and results

Figures come from commit 33e6d8c and the runs named; `runs/runs.rst` has the
run table and a record of each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 7.5 ns | placed setup slack +0.144 ns, slow corner, ideal clocks | place-2 |
| fabric clock | 10 ns | placed setup slack +2.621 ns | place-2 |
| outline | 3:2, 53% starting utilization | 2,517.6 x 1,678.3 um core, 53.0% | place-2 |
| size | about 33,000 cells, LANES 6 to 10 | 38,249 cells buffers and ties aside, LANES 6 | synth-lanes |
| batch hold | at most 280 cycles | 274 | bench, workload |
| band throughput | at least 64 corners a lane | 69.3 | bench, workload |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | mutants-1 |
| coverage | 90% lines and branches | 98.6%, 95.8% | mutants-1 |
| global route | no overflow | 5,751 | place-2 |
| routing, DRC, LVS, IR drop, power, skew | | not run yet | |

## Status

Closed: the specification, the reference model, the full RTL at LANES 6,
the self-checking testbench (twelve runs pass on the RTL and on the
synthesized netlist), mutants and coverage, the constraints (`signoff --early`
passes on the placed database) and the flow through placement on the designed
floorplan.

Open: global-route overflow, clock tree, routing, GDS and the full sign-off.
The design is not signed off. `signoff/pending` lists each open item with its
figure.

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

`build/` is a scratch folder and is never committed.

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
