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

| Revision A (run closing-2) | Revision B (run closing-2b) |
|---|---|
| ![Revision A: line buffers west, front end, matcher column, back end with TS and QC against the east edge](runs/layout_a.png) | ![Revision B: the same layout with the track-record pins on the north edge](runs/layout_b.png) |

## Release 1.0

Release 1.0 is commit 14a1c7c. It is **not signed off**. Both revisions miss setup by 0.030 ns
on two SRAM data inputs at the slow corner, the clock-pin slew limit on nine
pixel input registers, and electrical limits on SRAM pins and five scan
inputs, as the table and `signoff/pending` give. Every other check that
`signoff` judges passes on both, except `record`, whose rows were written
after the runs. The release goes on from the best routed database,
closing-2, and revision B is made from it.

## Runs behind the figures

- **closing-1**: one `make signoff` in a clean checkout, with `build/` a link
  to an empty folder under `/var/cache`, started at commit 4f0a038 (moved to
  8a72592, which changes only revision B's scripts and records, before the B
  stage). It rebuilt every stage of both revisions to GDS and ran `signoff`
  on both. Verdict SIGNOFF FAIL: the clock trunk named its buffers after
  their nets, which stopped every netlist check, and the ECO stage's full
  reroute cost 0.9 ns of setup (`runs/closing_1.rst`).
- **closing-2**: the ECO stage of commit 231f971 (nets renamed apart from
  their cells, start extracted in a session of its own, only changed nets
  routed again) on closing-1's routed database, then finish and GDS, and a
  whole `signoff run` of revision A (`runs/closing_2.rst`).
- **closing-2b**: revision B built by `make revb` from closing-2's A and
  judged by a whole `signoff run` of its configuration
  (`runs/eco_revb.rst`).

`runs/runs.rst` has the run table and a record of each run that decided
something; `runs/signoff.csv` has the recorded sign-off figures.

## Targets and results

| target | limit | revision A | revision B | run |
|---|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | -0.030 ns on 2 of 19,789 endpoints (TD2 data inputs) | -0.030 ns on the same 2 endpoints | closing-2, closing-2b |
| hold, every corner | slack at least 0 | met (+0.046 ns at the fast corner) | met (+0.047 ns) | closing-2, closing-2b |
| pixel input / track output budget | A 3.0 / 4.0 ns, B 3.75 / 5.5 ns | met | met (record output +2.197 ns, pixel input +1.863 ns) | closing-2, closing-2b |
| clock-pin slew | 150 ps at the typical corner | 185.9 ps on 9 of 9,253 pins (pixel input registers) | 185.9 ps on the same 9 pins | closing-2, closing-2b |
| slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | 9 SRAM address slews (0.822 ns against 0.595), 2 SRAM output loads (86.7 fF against 64), 5 scan inputs without a port buffer | the same pins as A; no record cell among them | closing-2, closing-2b |
| clock skew, insertion (own script) | 0.6 ns, 3.0 ns | clk_core 0.648 ns, 2.727 ns; clk_fabric 0.482 ns, 2.107 ns | clock tree frozen from A | closing-2 |
| SRAM clock lead (own script) | 0.20 to 0.25 ns ahead | 0.194 ns | frozen from A | closing-2 |
| outline | 3:2, 53% starting utilization, die 4.273 to 4.360 mm2 | 2,537.76 x 1,701.00 um die (4.3167 mm2), 53.0% at the start | same | closing-2 |
| routing layers, overflow | Metal1 to Metal5, none before detailed routing | met, no overflow | met | closing-1, closing-2b |
| routing rules, antennas | no violation | pass, no antenna violation | pass, no antenna violation | closing-2, closing-2b |
| DRC, LVS | kit deck, every pin on its net | DRC pass, LVS pass | DRC pass, LVS pass | closing-2, closing-2b |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | pass (equiv and rtl in B's own run) | closing-2, closing-2b |
| frozen parts of revision B | clock tree, macros, grid, outline, other pins | | pass (the 67 record pins and port buffers excepted, with reason) | closing-2b |
| ECO disturbance | at most 4% of A's instances | | 130 added or moved of 63,285 (0.21%) | closing-2b |
| power, IR drop | from the workload run; 3% per rail | 93.05 mW; 0.12% drop (1.47 mV) | 93.05 mW; 0.12% drop | closing-2, closing-2b |
| idle power (own script) | at most 15% of full load | 7.4% (5.35 of 71.99 mW, typical corner, extracted) | 7.4% (5.35 of 71.99 mW) | closing-2, closing-2b |
| size | about 33,000 cells, LANES 6 to 10 | 38,249 cells buffers and ties aside, LANES 6 | same netlist | synth-lanes |
| batch hold, band throughput | at most 280 cycles, at least 64 corners a lane | 274 cycles, 69.3 | same RTL | bench, workload |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | same RTL | closing-2 |
| coverage | 90% of lines and branches | 98.9%, 96.3% | same RTL | closing-2 |
| four-state simulation (own script) | no control output unknown after reset | none unknown (28,723 checks) | same RTL | RTL |
| scan shift (own script) | every chain shifts intact | all 8 chains intact | all 8 chains intact | closing-2, closing-2b |

## Status

Closed: the specification, the reference model, the RTL at LANES 6 (frozen,
`doc/verification.rst`), the self-checking testbench, mutants and coverage in
CI, the constraints by mode with the revision chosen by one variable, the
scripted floorplan, grid, scan and clock trunk, revision B by a committed ECO
script with its frozen parts proved (`frozen`, `equiv`, `rtl` pass) and its
disturbance recorded (0.21% against 4%), the hand-off views of both
revisions, and a whole `make signoff` from a clean checkout that rebuilds
both revisions to GDS (closing-1). On closing-2 and closing-2b, every
sign-off check passes but `slack`, `clocks`, `electrical` and `record`.

Open, each in `signoff/pending` with its figure and cause: setup by 0.030 ns
on two SRAM data inputs, clock-pin slew on nine pixel input registers (185.9
ps against 150), SRAM address slew and output load, five scan inputs without
a port buffer, and the project's skew and SRAM-lead goals (0.648 ns against
0.6, 0.194 ns against 0.20). closing-1 was the whole run from a clean
checkout, and its verdict was SIGNOFF FAIL on faults since mended (netlist
names, the ECO's full reroute); closing-2, whose figures are above, is that
run's routed database through the mended ECO stage, not a second whole run.
`runs/signoff.csv` holds revision A's figures from closing-2 and revision B's
from closing-2b, written after those runs, so both runs' `record` check
compared against older or missing rows.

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
| `make own-checks` | views, idle power of both revisions, four-state and scan simulations, clock tree report, floorplan check and the ECO disturbance record |
| `make pictures` | the layout pictures in `runs/` |

`make ci` took about 22 minutes on this machine (clean clone of commit 54e13df, other runs sharing it), and passed.
`make signoff` took about 3.5 hours (closing-1). `build/` is a scratch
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
