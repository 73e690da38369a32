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

| Revision A (run closing-14) | Revision B (run closing-14) |
|---|---|
| ![Revision A: line buffers west, front end, matcher column, back end with TS and QC against the east edge](runs/layout_a.png) | ![Revision B: the same layout with the track-record pins on the north edge](runs/layout_b.png) |

![Revision A's placement from closing-14: cells by unit, the SRAMs, and the core clock trunk with its coarse gates and taps](runs/placement_a.png)

## Release 1.7: closing-14

Release 1.7 is the commit whose message begins "Release 1.7". Every live
SRAM input, and every input that an SRAM drives, has an `sg13g2_antennanp`
beside it (specification, "SRAM pins"; `flow/macro_diodes.tcl`). `make
antenna-a`, `antenna-b`, `antenna-a1` and `antenna-b1` run the kit's
antenna deck on each final GDS with a driver or diode counted only from
the metal that joins it; a ratio over 200 is listed and one over 220
fails. `make diodes-a` and the like check each final database for a
missing diode. Sign-off's antenna check does not count an SRAM's own
metal on a net across the SRAM's edge, so the strict deck stands in for
it there (`signoff/pending`, row `sram_edge_antenna`).

The layouts are run closing-14's build (`runs/closing_14.rst`): one `make
signoff` in a clone at ec24884 (8 flow threads), whose synthesis,
placement and tree step ran at 794688e with the same inputs, then `signoff
run --record` and `--release` for A and B. At ec24884 the steppings'
metal ECO stopped before routing with the tap net `net26221` at 370 fF
against 300. A1 and B1 were then built in the same clone at fe1182f
(`make a1-eco`, `make b1-eco`, 4 threads), whose metal ECO moves the ends
of a net over the capacitance limit and ends its scratch route after the
16th iteration (run dev-a1u), and recorded and released there.

| target | limit | revision A (closing-14) | revision B (closing-14) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release` (29 checks passed) | **SIGNOFF PASS** with `--release` (30 checks passed) |
| strict antenna check (own) | no ratio over 200 (up to 220 may stand) | pass: one net at 200.4 on Metal3, into the scan flop `u_back.u_matcher.g_quarter[1].broadcast_q[30]`, stands; none over 220 | pass: the same net, 200.4 |
| SRAM diodes (own) | a diode within 60 um of each live SRAM input, 40 um of each input an SRAM drives | pass: 2,445 pins, farthest 49.8 and 34.4 um, 2,454 diodes in all | pass: 2,494 diodes |
| setup, slow corner | at least 0; target +0.15 ns | +0.098 ns; **target missed** (closing-13 +0.073) | +0.098 ns |
| hold, every corner | at least 0 | +0.048 ns | +0.048 ns |
| routing, DRC, LVS, antenna, parasitics | pass | pass | pass |
| frozen parts of B | pass | | pass |
| own clock tree report, idle power, views, four-state, scan flush, floorplan, block check, tie round trip, slow nets | pass | pass: idle 9.6%, clk_core skew 0.580 ns and insertion 2.916 ns (limits 0.6 and 3.0), mean SRAM lead 0.217 ns (window 0.20 to 0.25) | pass: idle 9.6% (four-state runs once, on the shared RTL, with A) |
| power | from the workload run | 101.01 mW | 101.01 mW |
| size | about 33,000 cells | 49,346 cells at synthesis (sign-off's count), cell area 1.278 mm2 | same netlist |
| steppings A1, B1 | built and signed off | **SIGNOFF PASS** with `--release` (built at fe1182f on closing-14's A); setup +0.097 ns, hold +0.048 ns; strict antenna check and SRAM diode check pass; own checks pass, idle 11.8% | **SIGNOFF PASS** with `--release` (on closing-14's B); setup +0.097 ns, hold +0.048 ns; strict antenna check and SRAM diode check pass; own checks pass, idle 11.8% |

## Release 1.6: closing-13

Release 1.6 was the signed-off release until closing-14; this section is
kept as it was written for it, and its layouts carry antenna faults at
the SRAM edges: five SRAM address nets at 225 to 255 against 200 under
the strict antenna check (`runs/closing_14.rst`).

Release 1.6 is the commit whose message begins "Release 1.6". Its layouts
are run closing-13's build (`runs/closing_13.rst`): one `make signoff` in
a clean clone of commit cac60e6 (8 flow threads, from 03:31 UTC on
2026-12-25), then `signoff run --record` and `--release` for A and B on
that build. Later commits change documents, records and the steppings'
metal-only ECO (the port rule of 04ccf2d), which neither revision uses.
The RTL is release 1.5's.

Closing-13 builds one change of the clock tree step (specification, "Clock
tree"; review row Z3). An SRAM alone in its region now keeps a tap of its
own where no tap of its gate lies within 300 um. Before, it joined the
nearest tap at any distance, and in closing-12 the queue SRAMs `u_q0` and
`u_q1` hung on a tap 0.9 mm away, left the tree step late and kept the mean
SRAM clock lead at 0.151 ns. Run t46 showed the change at the tree step and
global route on closing-12's placement.

| target | limit | revision A (closing-13) | revision B (closing-13) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release` (29 checks passed) | **SIGNOFF PASS** with `--release` (30 checks passed) |
| setup, slow corner | at least 0; target +0.15 ns | +0.073 ns; **target missed** (closing-12 +0.353) | +0.073 ns |
| hold, every corner | at least 0 | +0.034 ns | +0.034 ns |
| routing, DRC, LVS, antenna, parasitics | pass | pass | pass |
| frozen parts of B | pass | | pass |
| clk_core skew, insertion (own report, slow) | 0.6 ns, 3.0 ns | 0.573 ns, 2.866 ns | 0.573 ns, 2.866 ns |
| mean SRAM clock lead (own report, slow) | 0.20 to 0.25 ns | **0.210 ns, passes** (closing-12 0.151) | 0.210 ns |
| idle power (own script) | at most 15% of full load | 9.6% | 9.6% |
| views, four-state, scan flush, floorplan, block check, tie round trip, slow nets | pass | pass | pass (four-state runs once, on the shared RTL, with A) |
| power | from the workload run | 100.97 mW | 100.97 mW |
| size | about 33,000 cells | 49,346 cells at synthesis (sign-off's count) | same netlist |
| steppings A1, B1 | built and signed off | **SIGNOFF PASS** with `--release` in run dev-a1t (`make a1` on closing-13's A with the port rule of 04ccf2d); setup +0.072 ns, hold +0.035 ns; own checks pass, idle 11.8% | **SIGNOFF PASS** with `--release` in dev-a1t (`make b1` on closing-13's B); own checks pass, idle 11.8% |

Closing-13's own A1 and B1 stopped after routing on 5 shorts of the tie
net `spare_7_5_lo` against keep obstructions: the new branch's port lay
inside a kept pin's obstruction. Run dev-a1t (`runs/dev_a1t.rst`) kept the
port off those boxes (commit 04ccf2d), built A1 and B1 with `make a1` and
`make b1` on closing-13's A and B, and recorded and released them. No
`make signoff` has built the steppings with that rule yet. The steppings'
idle share rises 2.2 points over A and B, over the 2.0-point allowance of
the spare choice, though under the 15% limit.

## Release 1.5: closing-12

Release 1.5 (commit 8ee1ff6) laid out the mended fabric resets
(specification, "Resets and crossings"; review rows Y1 and Y2) in run
closing-12 (`runs/closing_12.rst`): `make signoff` of fbe19d5, with A's
tie wiring written again and B built at b021ed3 (review rows Z1 and Z2).
A and B gave SIGNOFF PASS with `--release` at setup +0.353 ns and hold
+0.036 ns. The own clock tree report failed on the mean SRAM lead (0.151
ns), which closing-13 mends. `make races` shows both reset faults on the
RTL of d71a9f1 and passes on the mended RTL (run races-1), and sign-off's
function checks pass with the batch sweep as an extra bench (func-5).

## Release 1.3

Release 1.3 was the signed-off release until closing-12; this section is
kept as it was written for it.

Release 1.3 is the commit whose message begins "Release 1.3". Its layouts
come from run closing-5, one `make signoff` from a clean checkout of commit
6e33e07, which holds the same RTL, constraints and flow (later commits
change documents, records, revision B's frozen-check exception, the ECO's
copy of its start's extraction and a path report, none of which changes
the layout). After that run, the sign-off figures were recorded from the
same build (`signoff run --record`) and committed (2545f65), and
`signoff` was run again on the same build: both configurations give **SIGNOFF PASS**, `ftrk`
with 30 checks passed and `ftrk_revb` with 31, and `signoff run --release`
on the same build passes for both. Every project check passes, the SRAM
clock lead included.

Release 1.3's revision A was built again from its commit on 2026-12-22
(`make flow-final`, for the cost comparison in `runs/dev_s3.rst`); it
was not signed off again.

Release 1.2 (commit 09e3d51, run closing-4) is still buildable from its
commit; its one open item, the SRAM clock lead, passes in closing-5.

In closing-5's own `make signoff`, revision A failed only on `record`, since
one recorded figure had moved (2,286 excepted endpoints against 2,310), and
revision B on `record` and on `frozen`. The timing-driven placer had
replaced `trk_tlast`'s port buffer with its own `place23427`, which the
flow's port-buffer naming does not rename, so revision B's move of it, as
of every record port buffer, was an unlisted change. The frozen check's
exception named that buffer, with the reason (commit 2545f65). Since commit
9fd9f77 the port-buffer naming also renames a port net's sole buffer that the
placer put in, and the exception names no placer instance (revision B's
frozen check passed so in dev-s2).

## Release 1.4 bases: missed after six attempts (runs closing-11 and closing-9)

This section and the two after it were written before closing-12, whose
build the sections above describe.

Release 1.4 was to be revisions A and B with spare pins kept clear of base
wiring under routing obstructions, the spare ties' own wiring drawn and
fixed at the tree step, and the data slew limit of 0.75 ns held from
placement to sign-off (specification, sections "Kept pins", "Margins before
routing" and "Metal-only steppings"; design review rows V1 to V7, W1 to W5
and X1 to X5). **Its bases closed as missed after six closing runs. Release
1.3 stays current, and it stays buildable from its commit (6e33e07, run
closing-5).**

Run closing-11 (one `make signoff` in a clean clone of commit fe91dad,
`runs/closing_11.rst`), the last attempt, stopped in revision A's
global-route stage: its hold repair put in 869 buffers, over 700 of them on
two SRAM input pins whose slack did not move (0.063 and 0.058 ns against the
0.1 ns margin), and the incremental route then ended with congestion
(GRT-0116). No level was built to the end or signed off, and no `--record`
or `--release` was run. On a copy of closing-11's tree-step database the
same stage with the platform's Liberty (revision 0.1.3) put in 244 hold
buffers and routed (run g13), so commit 90b0299 returns the flow to 0.1.3,
with the reason in the specification ("Clocks and modes"). No closing run
has built 90b0299; the figures of this section come from the runs that
they name, and closing-11's code is that of fe91dad.

Each target of the bases, with its best figure, its run and its cause:

| target | limit | best figure | run | cause of the miss |
|---|---|---|---|---|
| sign-off of A and B | SIGNOFF PASS with the release bars | not reached; A judged SIGNOFF FAIL in closing-9 (routing, drc, lvs) | closing-11, closing-9 | closing-11 stopped at global route (above); closing-9's tie wiring, fixed since |
| sign-off `routing` of A alone | pass | **PASS**, 6 of 6 | dev-13c | no closing run reached it |
| sign-off `drc` and `lvs` of A alone | pass | every rule and item passes (M2.b 170 in closing-9) | dev-13 | no closing run reached it |
| routing-check entries of other nets against the kept-pin obstructions | 0 | 0 (192 of a tie in the pin's own cell, listed) | dev-13 | |
| block check, 0.21 um Metal2 from free pins | pass | pass; fails as it must on a wire 0.15 um beside a pin | dev-13c | |
| floorplan check at the tree step and on the final database | pass | pass | dev-13c | |
| tie wiring through hold and release | same shapes, no crash | three cycles with `design_is_routed`, extraction and DEF read-back: 279 nets the same; the check stops on a broken wire | dev-14 | closing-10's crash: a Via2 written on a Metal1 path, fixed in 1d28904 |
| A's setup after the base ECO (extracted) | at least +0.15 ns (goal 0.03) | +0.078 ns (dev-13 +0.079; closing-9 +0.288); g13's ECO start on closing-11's placement with Liberty 0.1.3 reads +0.291 ns | dev-14, g13 | one net routed 1,190 um round by the global-route stage's antenna repair (`runs/dev_setup.rst`); a repair after it stopped on DPL-0033 in dev-15 |
| A's hold after the base ECO (extracted) | at least 0 | +0.026 ns | dev-14 | |
| ECO electrical report after each round | no pin over its limit | fails: `fanout30608` 1.39 ns after round 1, 0.78 ns after round 2 | dev-14 | a fanout split sized for no wire, and round 2 sizes with no margin |
| clk_core skew, clock tree report | at most 0.6 ns | 0.541 ns | dev-w4 | |
| mean SRAM lead, clock tree report | 0.20 to 0.25 ns | 0.172 ns, **fails** | dev-w4 | late SRAMs that a pad cannot help; the margins measured on dev-14 left one SRAM late at closing-11's tree step, but on g13's extraction of that placement 8 SRAMs were late |
| A1's pins over the slew limit before routing | 0 | 2 over 0.75 ns, 18 over the 0.6 ns target (closing-9 44); A1 stops | dev-w2 | spare buffers too far from the configuration unit's drivers |
| revision B | SIGNOFF PASS | built on dev-13's A, ECO +0.359 ns setup, +0.016 ns hold; not judged | dev-13 | no final A in closing-10 or closing-11 |

What this attempt changed, each with the run that showed it:

- The tie release walks each special wire as a chain from either end and
  writes canonical paths, which removes closing-10's crash, and every ECO
  checks each tie wire and its round trip and stops with the net's name
  (`make ties-round-trip`, `make ties-round-trip-bad`; dev-14).
- The two standard-cell Liberty revisions are compared for the cells the
  design uses (`doc/liberty_0.1.3_0.1.4.txt`, written by
  `scripts/liberty_diff.py`). Closing-11 read the kit's revision 0.1.4, the
  one that sign-off reads, from synthesis on, and stopped at global route;
  the flow keeps 0.1.3, and the specification ("Clocks and modes") gives
  the reason and the measured difference.
- The tree step sets each SRAM early by its measured estimate error, and a
  late SRAM takes the tree net that brings it nearest its point
  (specification, "Clock tree"; dev-14's errors, closing-11's tree step).
- `make signoff` names each level that was not built, and A's and B's own
  checks run the tie round trip.

Closing-9 (one `make signoff` in a clean clone of commit fb6c587,
`runs/closing_9.rst`), the last closing run that finished A, gave:

| target | limit | revision A (closing-9) |
|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 25 passed, failed `routing`, `drc`, `lvs`, `record` open |
| setup, slow corner | at least 0; target +0.15 ns | +0.2882 ns, met (closing-8 +0.009 ns) |
| hold, fast corner | at least 0 | +0.0410 ns |
| data nets over 0.75 ns (`make slow-nets`) | none | none (closing-8: 216) |
| `electrical`, `antenna`, `slack`, `ir`, `equiv`, `rtl` | pass | pass |
| routing, DRC, LVS | pass | **fail**: 42 net shorts between tie wiring and other nets, 22 LVS shorts, 170 Metal2 spacing misses, and routing-rule entries of tie wiring against the kept-pin obstructions |
| base ECO goal | at least 0.03 ns on its extraction | +0.288 ns after round 2 (round 1 -0.117 ns) |
| free spares clear of other nets' wiring (block check) | every one | every one, pass |
| floorplan check (kept pins, obstructions) | pass | pass: 2,605 kept pins, 5,210 obstructions |
| clock tree report | clk_core skew at most 0.6 ns | **fail**: 0.736 ns (SRAM leaves at 2.144 ns, registers to 2.880 ns); not traced |
| idle power | at most 15% of full load | 8.9% |
| four-state simulation, scan flush, views | pass | pass |

Revision B was not built: its ECO stopped with RSZ-3006 on `trk_tready`'s
port net under the new slew limit. Commit aeeabf4 sizes input port buffers
first; B then builds on run dev-10's A (the same A) and passes every
sign-off check but `routing`, `drc` and `lvs` (A's tie wiring), with
`record` open, setup
+0.2882 ns and hold +0.0410 ns (`runs/dev_10.rst`; not a closing run). A1 stopped before routing
on 44 pins over the slew limit in its timing check; B1 was not built. The
steppings are not signed off.

The causes of closing-9's routing, DRC and LVS failures and their fixes are
in `runs/dev_11.rst` and `runs/dev_13.rst`. Figures in this section come
from the runs that they name. Closing-10 (57e96a9, `runs/closing_10.rst`)
crashed in A's base ECO round 2, and closing-9's first attempt (6d7e984)
stopped in its base ECO; closing-6 to closing-8 are described below.

## Before closing-9: spare cells, steppings A1 and B1 (not signed off)

The commits after release 1.3 add spare islands to both bases, hang the
spare flip-flops on spare clock gates that are closed in the base, and make
the ALL_TILES change (register 0x07 DETECT_MODE) as two metal-only
steppings, A1 on revision A and B1 on revision B. The specification
(sections "Spare cells", "Spare clock gates", "Column-select broadcast" and
"Metal-only steppings"), the interface and review rows S1 to S5, T1 to T3
and U1 to U4 describe them. This state is **not signed off**, and release
1.3 stays the current release.

Run closing-7 (one `make signoff` of commit 652b5c7, `runs/closing_7.rst`)
gave the following. Run closing-8 (commit 3a6b1f7) repeated it with the
broadcast buffers on the supplies, and A then signs off but `record`.
Figures come from closing-7 unless they name another run:

- Revision A: SIGNOFF FAIL, 26 checks passed, failed `grid` and `ir`,
  `record` open. The 61 buffers of the new column-select broadcast trees
  were left off the supply nets (set `dont_touch` before `global_connect`).
  Commit 3a6b1f7 fixes that. Setup +0.009 ns, hold +0.042 ns, DRC and LVS
  pass.
- Revision B: as A, and `slack` fails by 2.5 ps (-0.0025 ns) on the path
  from the track-state read register to the commit decision, which A
  passes by 9 ps.
- A1 and B1: not built. The ECO stopped in the spare choice, finding every
  fabric spare flip-flop blocked on closing-7's bases. The same ECO code
  (commit 3fde877) builds A1 and B1 on closing-6's bases, where sign-off's
  timing, electrical, antenna, equivalence and RTL checks pass (run eco-4:
  setup +0.029 ns, hold +0.038 ns, 9,280 of 9,280 registers proved).
- Own checks of A and B: every one passes (idle power 9.0% of full load on
  both, clock spreads 0.585 ns on clk_core and 0.495 ns on clk_fabric, SRAM
  lead 0.219 ns, floorplan check on each revision's own pin edges, scan
  flush, four-state simulation, ECO disturbance 0.169%).

What the third attempt changed, each with the run that showed it:

- The steppings' equivalence miss of closing-6 was a pairing miss of the
  staged ALL_TILES bit (no reset in the RTL, a reset on its spare), not a
  function difference (`runs/closing_7_equiv.rst`). The patch now codes
  DETECT_MODE as a set bit and a clear bit of the written kind, both reset
  by the fabric reset, and `make a1-take-reset` races a fabric reset
  against the take with each bit forced clear first (fails on the old
  patch, passes on the new).
- The ECO chooses spares by timing trials on the start's extraction,
  counts the idle cost of the gates it opens, splits fanouts over 8, joins
  taps on wiring that reaches the driver on Metal1 to Metal3, routes again
  with a Metal2 ring where a gate breaks an antenna ratio, and stops before
  and after routing on a slack, limit or antenna miss
  (`make a1-timing-stop` shows the stop on closing-6's distance choice,
  -3.975 ns).
- Islands are planned on both revisions' record port buffers, and the
  floorplan check reads each revision's own pin edges (`make
  spares-clock-bad` shows it failing on an island stripped to one clock).
  Reset tree cells count as no clock's logic (dev-7's reset buffer at the
  south edge, 560 um from a fabric spare, failed the check before).
- The column select is built as planned buffer trees after global
  placement (`runs/closing_7_broadcast.rst`). The old worst path gained
  about 2 ns, and the worst path is now the track-state read to the commit
  decision, +0.009 ns in closing-7 and +0.191 ns in the development run
  closing-7-broadcast. The target of +0.15 ns is missed. `make slow-nets`
  lists the data nets over 0.75 ns (215 in dev-7, 133 of them from the
  timing-driven placer's buffers).
- The base ECO repeats its round until setup reads 0.03 ns on its own
  extraction (up to three rounds; dev-8) and lifts early fabric registers
  behind a buffer (dev-7's fabric spread of 0.601 ns against 0.6 before).

`signoff/pending` lists each open item.

## Runs behind the figures

- **closing-14**: one `make signoff` in a clone under `/var/cache`, `build/`
  a link to an empty folder there, 8 flow threads, on 2026-12-26: synthesis
  to the tree step at 794688e (from 08:31 UTC), global and detailed route
  at 3191b51, the base ECO, revision B, their sign-off and own checks at
  ec24884 (the ECO's earlier attempts at 3191b51 and 4d41893 are in the run
  record); then `signoff run --record` and `--release` for A and B, and
  A1 and B1 with `make a1-eco` and `make b1-eco` at fe1182f in the same
  clone (`runs/closing_14.rst`).
- **dev-a1u**: A1's and B1's metal ECO changes for closing-14's bases,
  built on closing-14's first A and on its B in a clone of their own
  (development run, `runs/dev_a1u.rst`).
- **closing-13**: one `make signoff` in a clean clone of cac60e6, `build/`
  a link to an empty folder under `/var/cache`, 8 flow threads, from 03:31
  to 06:08 UTC on 2026-12-25; then `signoff run --record` and `--release`
  for A and B on that build (`runs/closing_13.rst`). A first build of the
  same A and B code (58f977c) was lost with its machine; it gave the same
  figures.
- **dev-a1t**: A1 and B1 with the port rule of 04ccf2d, `make a1` and
  `make b1` on closing-13's A and B (4 threads), then `signoff run
  --record` and `--release` for each, and `make own-checks-a1` and
  `own-checks-b1` (`runs/dev_a1t.rst`).
- **t48**: closing-13's base ECO with its setup repair at a 0.2 ns margin,
  stopped in round 1 (`runs/dev_t48.rst`).
- **t46**, **t47**: the tree step and global route with far SRAMs on taps of
  their own, and a larger SRAM margin through the base ECO (rejected)
  (`runs/dev_t46.rst`, `runs/dev_t47.rst`).
- **dev-a1s**: A1's spare choice beside the configuration unit, on
  closing-12's A (development run, `runs/dev_a1s.rst`).
- **closing-12**: one `make signoff` in a clean clone of fbe19d5, `build/`
  a link to an empty folder under `/var/cache`, 8 flow threads, from 17:38
  UTC on 2026-12-24, to the end of A's ECO (19:30); then in the same clone
  at b021ed3 `make flow-ties-rewrite`, `make revb`, `signoff run` for A and
  B, `--record` for both and `--release` (`runs/closing_12.rst`).
- **races-1**, **func-5**: the fabric reset benches on the old and the
  mended RTL, and sign-off's function checks (`runs/races_1.rst`).

- **closing-11**: one `make signoff` in a clean clone of fe91dad, `build/`
  a link to an empty folder under `/var/cache`, 8 flow threads, from 05:34
  UTC on 2026-12-24; stopped in A's global-route stage at 06:56
  (`runs/closing_11.rst`).
- **g13**: the global-route stage alone on a copy of closing-11's tree-step
  database with the platform's Liberty (`runs/closing_11.rst`).
- **dev-14**: closing-10's flow (0447107) built again, with the new tie
  release from the detailed route on: the crash traced, the SRAM lead
  errors, round 1's slew miss (`runs/dev_14.rst`).
- **dev-setup**: closing-9's A rebuilt exactly and compared with dev-14
  endpoint by endpoint (development run, `runs/dev_setup.rst`).
- **dev-15**: dev-14's placement with Liberty 0.1.4 through the tree step
  with SRAM margins and a trial repair after the global-route stage's
  antenna repair (`runs/dev_15.rst`).
- **closing-10**: one `make signoff` in a clean clone of 57e96a9; crashed in
  A's base ECO round 2 (`runs/closing_10.rst`).
- **dev-13**, **dev-w4**, **dev-w2**: the tie, obstruction and block-check
  fixes, the per-SRAM pad rule and A1's slew rule (`runs/dev_13.rst`,
  `runs/dev_w4.rst`, `runs/dev_w2.rst`).
- **closing-9**: one `make signoff` in a clean clone of fb6c587, `build/`
  a link to an empty folder under `/var/cache`, 8 flow threads, 13:25 to
  15:11 UTC (`runs/closing_9.rst`). Its first attempt (6d7e984) stopped in
  the base ECO on an unrouted tie net.
- **dev-10**: revision A of closing-9's first attempt built again, the
  base ECO's stop traced and fixed, and revision B's ECO with the port
  buffer fix (`runs/dev_10.rst`).
- **dev-11**: closing-9's A routed again from its global-route database
  with the tie nets held as special wiring (`runs/dev_11.rst`).
- **dev-9**: the data slew limit alone on closing-8's tree step, through
  the base ECO and sign-off's timing and electrical checks
  (`runs/dev_9.rst`).
- **dev-slew-1**, **dev-eco6**: the placer's buffers removed (rejected),
  and the metal-only ECO's obstruction removal, block check and wire error
  (development runs, `runs/dev_slew.rst`, `runs/dev_eco6.rst`).
- **closing-8**: one `make signoff` in a clean clone of 3a6b1f7, as
  closing-7 with the broadcast buffers on the supplies
  (`runs/closing_8.rst`).
- **closing-7**: one `make signoff` in a clean clone of 652b5c7, `build/`
  a link to an empty folder under `/var/cache`, 8 flow threads
  (`runs/closing_7.rst`). Both bases fail on the broadcast buffers'
  supplies, and the steppings stop in the spare choice.
- **dev-8**: a third base ECO round on a copy of closing-7's A, and
  revision B on it (`runs/dev_8.rst`).
- **dev-7**: the bases with broadcast trees and islands for both revisions,
  which decided the reset rule, the ECO rounds and the fabric lift
  (`runs/dev_7.rst`).
- **closing-7-broadcast**: the broadcast traced and built as trees
  (development run, `runs/closing_7_broadcast.rst`).
- **dev-obst**: closing-8's flow again from the tree step with the spare
  pins kept clear under obstructions and the tie nets drawn as fixed
  wiring (development run, `runs/dev_obst.rst`).
- **dev-e5**: the blocked fabric spares traced, and A1 built on closing-7's
  A (development run, `runs/dev_e5.rst`).
- **eco-4**: the ECO of 3fde877 on closing-6's A and B, with sign-off of
  timing, electrical, antenna, equivalence and RTL on both (development runs,
  figures in `signoff/pending` and the specification, "Metal-only ECO").
- **closing-6**: one `make signoff` in a clean clone of a9e5bf3, `build/`
  a link to an empty folder under `/var/cache`, 8 flow threads
  (`runs/closing_6.rst`). Its steppings were not built.
- **dev-s3**: revisions A and B with closed spare gates and their
  sign-off, the spare branches judged at the tree step and global route,
  and the cost split against release 1.3 rebuilt from f2e46b9
  (`runs/dev_s3.rst`, `runs/spares_dev_s3.png`).
- **dev-e1**: the metal-only ECO traced and made to route clean
  (`runs/dev_e1.rst`).
- **dev-s2**: revisions A and B with spares, their sign-off, and the first
  metal-only ECO on both (`runs/dev_s2.rst`).
- **closing-5**: one `make signoff` in a clean clone of 6e33e07, with
  `build/` a link to an empty folder under `/var/cache`, 8 flow threads,
  revision A's GDS after 54 minutes and the whole target in about two hours
  (`runs/closing_5.rst`). Then `signoff run --record`, `signoff run` and
  `signoff run --release` on that build.
- **buf-a, buf-b, dev-1 to dev-3**: the runs that decided the changes, and
  the correlation measured on closing-4 (`runs/closing_5_dev.rst`).
- **closing-1 to closing-4**: releases 1.0 to 1.2 (`runs/closing_1.rst` to
  `runs/closing_4.rst`).

`runs/runs.rst` has the run table; `runs/signoff.csv` has the recorded
sign-off figures, renewed from closing-5's build.

## Targets and results of release 1.3

All figures are from closing-5 (commit 6e33e07) unless the row says
otherwise.

| target | limit | revision A | revision B |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +0.176 ns (matcher `broadcast_q[32]` to a slice's `group_count_q[13]`) | +0.176 ns |
| hold, every corner | slack at least 0 | +0.039 ns at the fast corner (`candidate_descriptor[21]` to Q0 `A_DIN[21]`) | +0.039 ns |
| pixel input / track output budget | A 3.0 / 4.0 ns, B 3.75 / 5.5 ns | met | met |
| clock-pin slew | 150 ps at the typical corner | met (45.2 ps) | met (45.2 ps) |
| port skew at port registers | 0.5 ns | 0.184 ns (clk_core), 0.259 ns (clk_fabric) | 0.182 ns (clk_core), 0.262 ns (clk_fabric) |
| slew, capacitance, fanout, port buffers | Liberty limits, SRAM pin limits, fanout 8 | met (closest: SRAM `A_ADDR[4]` slew 0.466 against 0.595 ns, SRAM `A_DOUT[30]` 51.7 against 64 fF, fanout 5) | met |
| antennas | no violation | met | met |
| clock skew, insertion (own script, slow extraction) | 0.6 ns, 3.0 ns | clk_core 0.528 ns, 2.647 ns (global route 0.649 and 2.709, ECO start 0.545 and 2.609); clk_fabric 0.547 ns, 2.116 ns | clock tree frozen from A |
| SRAM clock lead (own script) | 0.20 to 0.25 ns ahead, mean of the 16 SRAMs | 0.238 ns, met (global route 0.278, ECO start 0.242); SRAMs spread over 0.209 ns, against 0.15 aimed at (closing-4: 0.193 ns and 0.438) | frozen from A |
| estimate against extraction, setup | ECO start within 0.15 ns of global route | +0.248 against +0.194 ns (closing-4: +0.269 against -0.277) | |
| estimate against extraction, hold | ECO start within 0.1 ns of global route | +0.098 against +0.003 ns (closing-4: +0.033 against -0.224) | |
| ECO size | round 1 changes at most 500 nets and its reroute costs at most 0.1 ns of setup | 123 nets, +0.194 to +0.176 ns (closing-4: 3,028 nets, -0.277 to -1.415 ns) | |
| clock taps against extraction | every clk_core tap within 0.1 ns, global route to extraction | **missed**: -0.134 to +0.081 ns, six of 52 taps over 0.1 ns (closing-4: +0.04 to +0.29) | |
| outline | 3:2, 53% starting utilization, die 4.273 to 4.360 mm2 | 2,537.76 x 1,701.00 um die (4.3167 mm2), 59.0% at the end | same |
| routing layers, overflow | Metal1 to Metal5, none before detailed routing | met, no overflow; clock nets on Metal4 and Metal5 | met |
| DRC, LVS | kit deck, every pin on its net | DRC pass, LVS pass | DRC pass, LVS pass |
| equivalence, RTL match, gate simulation, structure, crossings | pass | pass | pass |
| frozen parts of revision B | clock tree, macros, grid, outline, other pins | | pass (the record pins and their port buffers excepted by name, with reason; `place23427` is `trk_tlast`'s port buffer in this build) |
| ECO disturbance (own script) | at most 4% of A's instances | | 116 added or moved of 63,249 (0.18%) |
| power, IR drop | from the workload run; 3% per rail | 98.12 mW; 0.17% drop (1.98 mV) | 98.12 mW; 0.17% drop |
| idle power (own script) | at most 15% of full load | 8.4% (6.49 of 77.17 mW, typical corner, extracted) | 8.4% (6.49 of 77.18 mW) |
| size | about 33,000 cells, LANES 6 to 10 | 38,181 logic cells, 9,276 registers, LANES 6 | same netlist |
| batch hold, band throughput | at most 280 cycles, at least 64 corners a lane | 274 cycles, 69.3 | same RTL |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | same RTL |
| coverage | 90% of lines and branches | 98.96%, 96.30% | same RTL |
| four-state simulation (own script) | no control output unknown after reset | none unknown (28,723 checks) | same RTL |
| scan shift (own script) | every chain shifts intact | all 8 chains intact | all 8 chains intact |
| floorplan (own script) | pins, macros, grid, layers, scan chains as planned | every item (`scan_en` reaches 9,415 of 9,415 test enables) | not run on B |
| ECO electrical report (own script) | no slew, capacitance or fanout over its limit | pass after the second round (0, 0, 0) | |

## Status

Figures of this section come from run closing-14 (`runs/closing_14.rst`):
A and B from the build of ec24884, recorded in the commit of release 1.7,
and A1 and B1 from the same clone at fe1182f.

Closed: the antenna faults at the SRAM edges. Every live SRAM input and every input
that an SRAM drives has a diode beside it, and the strict antenna check
passes on A and B with no ratio over 220 and none of closing-13's five
SRAM address nets showing. Revisions A and B give **SIGNOFF PASS** with
`--release` (release 1.7), and every own check of A and B passes, the
mean SRAM clock lead (0.217 ns) included. Steppings A1 and B1, built on
closing-14's A and B with the metal ECO of fe1182f, give **SIGNOFF PASS**
with `--release`, pass the strict antenna check, and their own checks pass.

Open, each in `signoff/pending` with its figure and run: sign-off's own
antenna check cannot see nets across an SRAM's edge, so the strict
antenna check stands in for it (row `sram_edge_antenna`, a 'tool:' row);
A's and B's setup target (+0.098 ns against +0.15); the base ECO's round 1
still ends with three SRAM pins over their slew limit, and this time round
3 was needed to clear them; A1 and B1 were built by `make a1-eco` and
`make b1-eco` in closing-14's clone, not by its `make signoff`, whose own
A1 and B1 stopped before routing at ec24884; their idle share rises 2.2
points against the spare choice's 2.0-point allowance. Releases 1.6 (closing-13, commit
211cb0f) and 1.5 (closing-12, commit 8ee1ff6) remain buildable from their
commits, with their antenna faults at the SRAM edges.

Known weaknesses, not failing any check: one net of A and B reads an
antenna ratio of 200.4 on Metal3 in the strict check, over the limit of
200 and under the 220 that may stand, into the scan flop
`u_back.u_matcher.g_quarter[1].broadcast_q[30]` (the input was not
traced); clk_core skew is 0.580 ns against 0.6 (closing-13 0.573); seven
SRAMs lead by less than 0.20 ns on their own though the mean passes;
along the busiest SRAM edges a diode lies up to 49.8 um from its pin, and
one register input's diode 34.4 um from it, since the halo and full rows
leave no nearer site; the steppings' scratch route now ends after its
16th iteration, which was tried on closing-14's bases only, and A1's tap
net `net26221` carries 288.7 fF extracted against the limit of 300 (run
dev-a1u).

### Status of release 1.3 and the runs after it

Closed: both revisions give SIGNOFF PASS on closing-5's build, with
`--release` too, and every project check passes, the SRAM lead included.
Since release 1.2: every estimating stage uses per-layer values fitted to
the extraction with sign-off's corner scale (`flow/layer_rc.tcl`, written
by `scripts/rc_correlation.py`; specification, "Parasitic estimates"); hold
is repaired to 0.1 ns before routing and 0.05 ns in the ECO; placement
repairs data nets to a 0.75 ns slew; the lead step sets each SRAM on its
own with pad buffers, and the ECO pads the earliest SRAMs once more on its
extraction; the buffers of a tap's fine-gate overflow are delayed like
taps; the clock tree report lists each SRAM's lead against the registers'
mean and its own tap; `make rc-correlation` and `make worst-paths` report
the estimates and the worst paths at global route.

Open after closing-7 (`runs/closing_7.rst`, commit 652b5c7), none of
which touches release 1.3:

- Both bases failed `grid` and `ir` on the broadcast buffers' supply pins.
  The fix of 3a6b1f7 holds: in run closing-8 (one `make signoff` of that
  commit, `runs/closing_8.rst`) revision A gives SIGNOFF OPEN with 28
  checks passed and only `record` open, and every own check of A and B
  passes. B still fails `slack` by 2.5 ps there.
- Revision B misses setup by 2.5 ps on the track-state read path, which A
  meets by 9 ps. B's ECO may not touch A's logic, so B keeps only A's
  margin. Since ee4bcc4 A's base ECO repeats its round until setup reads
  0.03 ns. A third round on a copy of closing-7's A (run dev-8,
  `runs/dev_8.rst`) sized one driver and gave +0.091 ns on A and +0.079 ns
  on B at sign-off (`timing` group only).
- The steppings stopped in the spare choice on closing-7's bases: a Metal3
  wire over the fabric spare gates' tie-high pins blocked every fabric spare
  flip-flop (`runs/dev_e5.rst`). With a shared tie-high (run dev-e5) A1
  builds on closing-7's A and passes sign-off's timing (+0.0068 ns),
  equivalence, RTL and antenna checks, but one tapped base driver carries
  321.2 fF against 300 fF. On closing-6's bases A1 and B1 pass all five
  (eco-4). Their own checks and idle power are unmeasured. A routing
  blockage over the spare gates' pins in the bases would remove the cause.
- A's setup target of +0.15 ns is missed (+0.009 ns).
- No `--record` or `--release` has run on the spare-carrying bases.

Open, from closing-5 (`runs/closing_5.rst`):

- The clk_core taps do not all agree within 0.1 ns between global route and
  extraction: -0.134 to +0.081 ns, six of 52 taps more than 0.1 ns early.
  The long trunk segments' extracted capacitance depends on their
  neighbours, which no per-layer value predicts.
- The SRAMs spread over 0.209 ns on the final database, against the 0.15 ns
  aimed at.
- At global route the clk_core skew read 0.649 ns and the SRAM lead 0.278
  ns, over their limits; the extraction and the ECO's two SRAM pads brought
  them to 0.528 and 0.238 ns.

Known weaknesses, not failing any check: the placer's fanout tree of the
column select is still the worst path at global route (`position_column[1]`
to `window[487]`, +0.248 ns through eight `buf_1` and `buf_2`), although
sign-off's worst path lies elsewhere;
the short nets' capacitance is still overestimated by about half at global
route; the trunk's wide rule is still not kept through routing; the hub's
branch legs step east into the macro column (specification, "Routable
branches").

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check and gives the only verdict that counts), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases up to date, `signoff` on lock, design, bench, coverage and mutants, the fabric reset benches, the patch's model tests, cases and testbench, the flow through global placement, `signoff --early` on the placed database, the floorplan check, and the strict antenna check's own cases |
| `make bench` | the twelve testbench runs through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis, floorplan and placement into `build/flow/` |
| `make flow-final` | every stage of revision A to GDS, with the ECO stage |
| `make revb` | revision B by ECO on revision A's final database, into `build/revb/` |
| `make signoff` | both revisions and both steppings to GDS, `signoff` on all four, and the project's own checks |
| `make a1`, `make b1` | stepping A1 or B1 by metal-only ECO on revision A's or B's final database, into `build/a1/` or `build/b1/` (A1 stopped before routing on closing-9's A; builds on closing-6's bases) |
| `make a1-precheck-stop` | shows the ECO's held-layer precheck stopping on a bad input |
| `make a1-timing-stop` | shows the ECO's timing estimate stopping on the spare choice by distance alone |
| `make races` (`make batch-reset`, `make take-race`) | the fabric reset benches: a fabric reset swept over a batch's record steps, and a configuration take raced by a fabric reset with a field's flip-flops split over the edge (`RACE_SRC` runs them on another tree's RTL) |
| `make a1-take-reset` | races a fabric reset against the core's take of DETECT_MODE, with each written bit forced clear first |
| `make a1-function`, `make a1-ci` | the patched testbench, coverage and mutants, and the patch's share of CI |
| `make spares-bad` | shows the floorplan check failing on a placed database with one spare island removed |
| `make spares-clock-bad` | shows the floorplan check failing on a copy with an island near a record port stripped to one clock |
| `make spares-keep-bad` | shows the floorplan check failing on a copy of the tree step's database with one kept spare pin's Metal2 obstruction shifted 2 um |
| `make ties-round-trip` | takes a routed database's tie wiring (`TIE_CYCLES_ODB`, default A's final) through three hold and release cycles, each with the round-trip check, `design_is_routed` and an extraction, then reads it back from DEF with the same geometry |
| `make ties-round-trip-bad` | shows the round-trip check stopping on a copy with a Via2 written on one tie net's first Via1 |
| `make spare-cover` | lists the kept spare pins under other nets' Metal2 or Metal3 on a routed database (`SPARE_COVER_ODB`) |
| `make blocks-check-a`, `make blocks-check-b` | the metal-only ECO's block check alone on A's or B's final database: fails if a free spare's pin lies under another net's wiring |
| `make blocks-check-bad` | shows the block check failing on a copy with a Metal2 wire planted across a spare pin |
| `make island-picture` | one spare island of A on Metal1 to Metal3 with its obstructions (`ISLAND`, `ISLAND_PNG`) |
| `make slow-nets-b` | `make slow-nets` on revision B's database and extraction |
| `make slow-nets` | lists the data nets over 0.75 ns at the slow corner on sign-off's extraction, with the step that made each driver |
| `make views` | hand-off views of both revisions into `build/views/` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order) |
| `make own-checks` | views, idle power of both revisions, four-state and scan simulations, clock tree report (slow and typical corners), floorplan check, the ECO disturbance record (into `build/records/`, or `OWN_RECORD` with `OWN_RUN` set to the run's name), the SRAM diode check and the strict antenna check, for A, B, A1 and B1 |
| `make rc-correlation` | global-route estimates against the ECO start's extraction, by class of net and by endpoint, with a fit of the layer values (`build/corr/report.rst`; `--fit-tcl` of `scripts/rc_correlation.py` writes `flow/layer_rc.tcl`) |
| `make worst-paths` | the 20 worst setup paths at global route with the buffers on them |
| `make pictures` | the layout pictures and revision A's placement picture in `runs/` |
| `make antenna-a` (`-b`, `-a1`, `-b1`) | the strict antenna check of a final GDS: the kit's antenna deck with a driver or diode counted only from the metal that joins it, run from a copy made at run time in `build/antenna/`; fails on a ratio over 220 or any other antenna marker, and lists ratios from 200 to 220 (about 20 minutes on 4 threads) |
| `make antenna-cases` | shows the strict antenna check failing on a small layout with a Metal1 plate on an inverter's input and passing with a diode joined to the plate (part of `make ci`) |
| `make diodes-a` (`-b`, `-a1`, `-b1`), `make diodes-bad` | checks that every live SRAM input and every input that an SRAM drives has a diode within reach on a final database; `diodes-bad` shows it failing on the tree step's database |

`make ci` (through `.ci/run`, with an empty HOME) passed in a clean clone
of commit b146470 (release 1.7) in 14.7 minutes, and of ec24884 in 15.6
minutes beside closing-14's base ECO. It passed at cac60e6 (release 1.6)
in 17 minutes and at 8ee1ff6 (release 1.5) in 20.8 minutes. `make signoff`
took 2.6 hours in closing-13, and each `signoff run` on its build about 20
minutes. The strict antenna check takes about 20 minutes a layout on 4
threads. `build/` is a scratch
folder and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ftrk_pkg.sv` holds LANES and the field widths |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generated pair table |
| `tests/` | the case generator, generated cases and model tests |
| `constraints/` | the SDC, by mode and revision |
| `flow/` | ORFS configuration, the fitted layer values, the synthesis, floorplan, pin, grid, scan, placement, clock trunk, routing and ECO hooks, and revision B's ECO and pin order |
| `scripts/` | generators, the correlation and path reports, and the project's own checks |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
