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

| Revision A (run closing-3) | Revision B (run closing-3) |
|---|---|
| ![Revision A: line buffers west, front end, matcher column, back end with TS and QC against the east edge](runs/layout_a.png) | ![Revision B: the same layout with the track-record pins on the north edge](runs/layout_b.png) |

## Release 1.1

Release 1.1 is the commit whose message begins "Release 1.1". Its figures
come from run closing-3, one `make signoff` from a clean checkout of commit
ba2e335, which holds the same RTL, constraints and flow. It is **not signed
off**. On revision A, `signoff` gives SIGNOFF FAIL on five checks: `slack`
(setup -0.283 ns on 5 endpoints, hold -0.017 ns on 1), `electrical` (21
slews and 1 capacitance on nets that the ECO stage routed again), `antenna`
(one tied-off SRAM BIST input at a ratio of 203 against 200), `clocks` (port
skew 0.615 ns against 0.5 on 2 port registers) and `record` (the figures
moved with the design, see below). Revision B gives SIGNOFF FAIL on
`slack`, `electrical` and `clocks` with the same figures, and on `record`;
its `frozen`, `equiv`, `rtl`, `antenna`, DRC and LVS checks pass.
Every other check passes, DRC and LVS among them, as do the clock-pin slew,
SRAM pin and scan port buffer items that release 1.0 missed.

Release 1.0 (commit 14a1c7c, run closing-2) reached setup -0.030 ns, a
better figure than closing-3, but from an ECO run on closing-1's routed
database rather than a whole run.

## Runs behind the figures

- **closing-3**: one `make signoff` in a clean clone of ba2e335, with
  `build/` a link to an empty folder under `/var/cache`, 8 flow threads,
  about three hours (`runs/closing_3.rst`). Three earlier attempts were
  stopped before detailed routing, for the reasons given there.
- **func-3, base, clk-0 to clk-8, eco-2, grt-ndr-0 and -1, eco-base-1 and
  -2**: the runs that decided the changes (`runs/closing_3_dev.rst`).
- **closing-1, closing-2, closing-2b**: the runs behind release 1.0
  (`runs/closing_1.rst`, `runs/closing_2.rst`, `runs/eco_revb.rst`).

`runs/runs.rst` has the run table; `runs/signoff.csv` has the recorded
sign-off figures, renewed from closing-3 after the run (so closing-3's own
`record` check compared against release 1.0's figures).

## Targets and results

All figures are from closing-3 (commit ba2e335) unless the row says
otherwise.

| target | limit | revision A | revision B |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | -0.283 ns on 5 of 19,808 endpoints | -0.283 ns on the same 5 endpoints |
| hold, every corner | slack at least 0 | -0.017 ns on 1 endpoint at the fast corner | -0.018 ns on the same endpoint |
| pixel input / track output budget | A 3.0 / 4.0 ns, B 3.75 / 5.5 ns | met | met (record output +2.143 ns at the slow corner) |
| clock-pin slew | 150 ps at the typical corner | met (64.2 ps) | met (64.2 ps) |
| port skew at port registers | 0.5 ns | 0.615 ns on 2 of 25 registers | 0.613 ns on the same 2 registers |
| slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | 21 slews (worst 3.621 ns against 2.507), 1 capacitance (339.9 fF against 300); SRAM pins, SRAM output loads, fanout and port buffers met | the same 21 slews and 1 capacitance as A; no record cell among them |
| antennas | no violation | 1 net (ratio 203.22 against 200, QC `A_BIST_DIN[46]`) | met (B's reroute of the record nets cleared A's one net) |
| clock skew, insertion (own script) | 0.6 ns, 3.0 ns | clk_core 1.247 ns, 3.270 ns (at the tree step 0.485 and 2.723); clk_fabric 0.510 ns, 2.087 ns | clock tree frozen from A |
| SRAM clock lead (own script) | 0.20 to 0.25 ns ahead | 0.230 ns | frozen from A |
| outline | 3:2, 53% starting utilization, die 4.273 to 4.360 mm2 | 2,537.76 x 1,701.00 um die (4.3167 mm2), 60.4% at the end | same |
| routing layers, overflow | Metal1 to Metal5, none before detailed routing | met, no overflow | met |
| DRC, LVS | kit deck, every pin on its net | DRC pass, LVS pass | DRC pass, LVS pass |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | pass |
| frozen parts of revision B | clock tree, macros, grid, outline, other pins | | pass, 0 changes (the record pins and their port buffers excepted by name, with reason) |
| ECO disturbance (own script) | at most 4% of A's instances | | 125 added or moved of 67,869 (0.18%) |
| power, IR drop | from the workload run; 3% per rail | 100.85 mW; 0.15% drop (1.75 mV) | 100.85 mW; 0.15% drop |
| idle power (own script) | at most 15% of full load | 7.9% (6.30 of 79.91 mW, typical corner, extracted) | 7.9% (6.30 of 79.91 mW) |
| size | about 33,000 cells, LANES 6 to 10 | 40,058 logic cells, 9,266 registers, LANES 6 | same netlist |
| batch hold, band throughput | at most 280 cycles, at least 64 corners a lane | 274 cycles, 69.3 | same RTL |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | same RTL |
| coverage | 90% of lines and branches | 98.9%, 96.25% | same RTL |
| four-state simulation (own script) | no control output unknown after reset | none unknown (28,723 checks) | same RTL |
| scan shift (own script) | every chain shifts intact | all 8 chains intact | all 8 chains intact |
| floorplan (own script) | pins, macros, grid, layers, scan chains as planned | every item but one: `scan_en` reaches 9,401 of 9,402 test enables (the ungated branch's gate has its test enable tied low) | not run on B |

## Status

Closed: the specification, the reference model, the RTL at LANES 6 (frozen,
with one recorded change since, `doc/verification.rst`), the self-checking
testbench, mutants and coverage in CI, the constraints by mode with the
revision chosen by one variable, the scripted floorplan, grid, scan and clock
trunk, revision B by a committed ECO script, the hand-off views of both
revisions, and one whole `make signoff` from a clean checkout that rebuilds
both revisions to GDS (closing-3). Since release 1.0: the write lane in four
copies, the clock tree's groups split at 512 registers, the tied-high gate on
the ungated branch and far groups kept on their own taps (clock-pin slew met),
SRAM input delay beside each pin and SRAM outputs buffered (SRAM pin items
met), scan port buffers beside their pins, port buffers named after their
ports, and records written with checkout-relative paths under the run's own
name.

Open, each in `signoff/pending` with its figure and cause: setup and hold on
the routed design, the slews and the capacitance that the ECO stage's
rerouting leaves, one antenna, port skew on two port registers, and three of
the project's own checks: the clock tree report (clk_core skew 1.247 ns and
insertion 3.270 ns on the routed database, against 0.485 and 2.723 ns at the
tree step), the floorplan check (one test enable not on `scan_en`, joined
after the release in commit 2de414c and checked only at the tree step) and
the ECO stage's electrical report. The
ECO stage's own electrical report fails on closing-3 and stops the stage,
as intended; the flow then still finishes the database so that `signoff`
can judge it, and `make signoff` exits 2. Its fanout count includes antenna
diodes, which `signoff` does not count (closing-3: 11 such drivers, all
passing in `signoff`). The trunk is routed at the default width, against
the specification's plan, because the kept rule cost timing at global route
(grt-ndr-1). Global route reached -0.01 ns after hold repair, short of the
+0.1 ns wanted before detailed routing.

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
| `make pictures` | the layout pictures in `runs/` |

`make ci` took about 20 minutes on this machine (clean clone of commit ba2e335, with closing-3 sharing it), and passed.
`make signoff` took about three hours (closing-3). `build/` is a scratch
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
