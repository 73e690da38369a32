# Cornflower-FTRK

Cornflower-FTRK is an incremental binary-feature tracker for one camera of a
robot vision processor. It finds FAST-9 corners in the 32 x 32 tiles that a
frame's header marks as changed, describes each corner with a 256-bit BRIEF
descriptor, and matches it by Hamming distance against a table of 256 tracks
within a window predicted from each track's position and velocity. It is one
flat block, `ftrk`, in IHP SG13G2 at 133 MHz on the core clock, with 16 SRAM
macros, built with OpenROAD-flow-scripts and the Tcl hooks in `flow/`. Two
revisions are delivered: revision A, and revision B, made by ECO on routed A,
which moves the track-record port to the north edge and tightens two port
budgets.

| Revision A (run closing-4) | Revision B (run closing-4) |
|---|---|
| ![Revision A: line buffers west, front end, matcher column, back end with TS and QC against the east edge](runs/layout_a.png) | ![Revision B: the same layout with the track-record pins on the north edge](runs/layout_b.png) |

![Revision A's placement from closing-4: cells by unit, the SRAMs, and the core clock trunk with its coarse gates and taps](runs/placement_a.png)

## Release 1.2

Release 1.2 is the commit whose message begins "Release 1.2". Its layouts
come from run closing-4, one `make signoff` from a clean checkout of commit
51dede2, which holds the same RTL, constraints and flow (later commits
change documents, records, one comment and the pending list). After that
run, the sign-off figures were recorded from the same build
(`signoff run --record`) and committed (8dc54e2), and `signoff` was run
again on the same build: both configurations give **SIGNOFF PASS**, `ftrk`
with 30 checks passed and `ftrk_revb` with 31, and `signoff run --release`
on the same build passes for both. The project's own checks are listed in
the table; the clock tree report fails on the SRAM lead (0.193 ns against a
floor of 0.20 ns), which is the one open item, so the project's own targets
are not all met.

In closing-4's own `make signoff`, both configurations failed only on
`record`, because the figures had moved (cell area -4.9%, setup +0.098
against -0.283 ns), and on the pending rows of items that then passed (four
in A, three in B); the pending list was not brought up to date before that
run.

## Runs behind the figures

- **closing-4**: one `make signoff` in a clean clone of 51dede2, with
  `build/` a link to an empty folder under `/var/cache`, 8 flow threads,
  GDS of both revisions within 90 minutes and the whole target in about two
  hours (`runs/closing_4.rst`). Then `signoff run --record` and
  `signoff run` on that build at commit 8dc54e2.
- **func-4, ck1 to ck3, pf1, eco-5**: the runs that decided the changes
  (`runs/closing_4_dev.rst`, `runs/closing_4.rst`).
- **closing-1 to closing-3**: releases 1.0 and 1.1 (`runs/closing_1.rst` to
  `runs/closing_3.rst`).

`runs/runs.rst` has the run table; `runs/signoff.csv` has the recorded
sign-off figures, renewed from closing-4's build.

## Targets and results

All figures are from closing-4 (commit 51dede2, signed off at 8dc54e2)
unless the row says otherwise.

| target | limit | revision A | revision B |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +0.098 ns (`position_column[0]` to `window[486]`) | +0.098 ns |
| hold, every corner | slack at least 0 | +0.049 ns at the fast corner | +0.049 ns |
| pixel input / track output budget | A 3.0 / 4.0 ns, B 3.75 / 5.5 ns | met | met |
| clock-pin slew | 150 ps at the typical corner | met (46.9 ps) | met (46.9 ps) |
| port skew at port registers | 0.5 ns | 0.156 ns (clk_core), 0.272 ns (clk_fabric) | 0.276 ns |
| slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | met (worst slew 2.465 ns against 2.507, capacitance 287.2 fF against 300, fanout 6) | met |
| antennas | no violation | met | met |
| clock skew, insertion (own script, slow extraction) | 0.6 ns, 3.0 ns | clk_core 0.600 ns, 2.662 ns (global route 0.526 and 2.473, tree step 0.503 and 2.371); clk_fabric 0.512 ns, 2.148 ns | clock tree frozen from A |
| SRAM clock lead (own script) | 0.20 to 0.25 ns ahead | **0.193 ns, missed** (0.244 ns at global route) | frozen from A |
| outline | 3:2, 53% starting utilization, die 4.273 to 4.360 mm2 | 2,537.76 x 1,701.00 um die (4.3167 mm2), 58.9% at the end | same |
| routing layers, overflow | Metal1 to Metal5, none before detailed routing | met, no overflow; clock nets on Metal4 and Metal5 | met |
| DRC, LVS | kit deck, every pin on its net | DRC pass, LVS pass | DRC pass, LVS pass |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | pass |
| frozen parts of revision B | clock tree, macros, grid, outline, other pins | | pass (the record pins and their port buffers excepted by name, with reason) |
| ECO disturbance (own script) | at most 4% of A's instances | | 107 added or moved of 62,358 (0.17%) |
| power, IR drop | from the workload run; 3% per rail | 98.36 mW; 0.14% drop (1.68 mV) | 98.37 mW; 0.14% drop |
| idle power (own script) | at most 15% of full load | 8.6% (6.64 of 77.41 mW, typical corner, extracted) | 8.6% (6.65 of 77.42 mW) |
| size | about 33,000 cells, LANES 6 to 10 | 38,181 logic cells, 9,276 registers, LANES 6 | same netlist |
| batch hold, band throughput | at most 280 cycles, at least 64 corners a lane | 274 cycles, 69.3 | same RTL |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | same RTL |
| coverage | 90% of lines and branches | 98.96%, 96.30% | same RTL |
| four-state simulation (own script) | no control output unknown after reset | none unknown (28,723 checks) | same RTL |
| scan shift (own script) | every chain shifts intact | all 8 chains intact | all 8 chains intact |
| floorplan (own script) | pins, macros, grid, layers, scan chains as planned | every item (`scan_en` reaches 9,415 of 9,415 test enables) | not run on B |
| ECO electrical report (own script) | no slew, capacitance or fanout over its limit | pass after the second round (0, 0, 0) | |

## Status

Closed: both revisions give SIGNOFF PASS on closing-4's build, with
`--release` too, and every project check passes but the SRAM lead. Since
release 1.1: the record word's selects come from registers decoded a cycle
ahead (the specification's "Pipeline" section gives the reason), the core
clock trunk follows routable paths and is balanced on a global route made in
the tree step, clock nets route on Metal4 and Metal5, the ECO runs a second
round that sizes up what the first round's reroute left, the electrical
report counts fanout as `signoff` does, tied SRAM inputs get tie cells
beside their pins, the clock tree report reads no missing object, and a
placement picture shows the units and the trunk.

Open, in `signoff/pending`: the clock tree report's SRAM lead, 0.193 ns against the specification's 0.20 to 0.25 ns on the extracted final database (it read 0.244 ns at global route). Skew and insertion pass there, at 0.600 and 2.662 ns.

Known weaknesses, not failing any check: the ECO's first round still changes
about 3,000 nets, most of them for hold repair at a 0.1 ns margin, and its
reroute took setup from -0.277 to -1.415 ns before the second round's sizing
brought it to +0.098 ns; the trunk's wide rule is still not kept through
routing; the taps still move by up to 0.29 ns between global route and
extraction, and global route read clk_core skew 0.526 ns, over the 0.5 ns
wanted before a whole run (the run went ahead); the hub's branch legs step
east into the macro column, not away from it (specification, "Routable
branches").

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
| `make flow-final` | every stage of revision A to GDS, with the ECO stage |
| `make revb` | revision B by ECO on revision A's final database, into `build/revb/` |
| `make signoff` | both revisions to GDS, `signoff` on both, and the project's own checks |
| `make views` | hand-off views of both revisions into `build/views/` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order) |
| `make own-checks` | views, idle power of both revisions, four-state and scan simulations, clock tree report (slow and typical corners), floorplan check and the ECO disturbance record (into `build/records/`, or `OWN_RECORD` with `OWN_RUN` set to the run's name) |
| `make pictures` | the layout pictures and revision A's placement picture in `runs/` |

`make ci` (through `.ci/run`, with an empty HOME) took about 11 minutes on this machine in a clean clone of commit 09e3d51, and passed.
`make signoff` took about two hours (closing-4), and each `signoff run` on its
build about a quarter of an hour. `build/` is a scratch
folder and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ftrk_pkg.sv` holds LANES and the field widths |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generated pair table |
| `tests/` | the case generator, generated cases and model tests |
| `constraints/` | the SDC, by mode and revision |
| `flow/` | ORFS configuration, the synthesis, floorplan, pin, grid, scan, clock trunk, routing and ECO hooks, and revision B's ECO and pin order |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
