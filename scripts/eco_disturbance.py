# Revision B disturbance count
#
# Run under OpenROAD's Python:
#   openroad -python -no_splash -exit scripts/eco_disturbance.py [options]

import argparse
import json
import math
import os
import re
import sys

import odb

FILL_TYPE = "CORE_SPACER"
ODB_MAGIC = b"EHTABDAN"
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
TIMING_LINE = re.compile(r"^eco_revb: (revision [AB] layout), (.+?) (-?\d+\.\d+) ns \((\d+) paths, (\d+) failing\)$")
DESIGN_LINE = re.compile(r"^eco_revb: (revision [AB] layout), design setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns$")
COUNT_LINES = ("eco_revb: cells ", "eco_revb: nets with new wires ", "eco_revb: antenna ")


class Failure(Exception):
    pass


def read_cells(path):
    if not os.path.isfile(path):
        raise Failure(f"no database at {path}")
    # Check the header first, since read_db aborts the process on a bad file
    with open(path, "rb") as file:
        if file.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise Failure(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == FILL_TYPE:
            fill += 1
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (x / dbu, y / dbu, inst.getOrient(), master.getName())
    if not cells:
        raise Failure(f"{path} has no cells")
    return cells, fill


def compare(start, final):
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    moved = []
    resized = []
    for name in sorted(set(start) & set(final)):
        x0, y0, orient0, master0 = start[name]
        x1, y1, orient1, master1 = final[name]
        if (x0, y0, orient0) != (x1, y1, orient1):
            moved.append((name, math.hypot(x1 - x0, y1 - y0), (x0, y0), (x1, y1)))
        if master0 != master1:
            resized.append((name, master0, master1))
    return added, removed, moved, resized


def read_eco_log(path):
    timing = {}
    design = {}
    counts = []
    if not path:
        return timing, design, counts
    if not os.path.isfile(path):
        raise Failure(f"no ECO log at {path}")
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    if "eco_revb: done" not in lines:
        raise Failure(f"{path} does not end with the ECO done")
    for line in lines:
        match = TIMING_LINE.match(line)
        if match:
            stage, group, slack, paths, failing = match.groups()
            timing[(stage, group)] = (float(slack), int(paths), int(failing))
            continue
        match = DESIGN_LINE.match(line)
        if match:
            design[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        if line.startswith(COUNT_LINES):
            counts.append(line)
    for stage in ("revision A layout", "revision B layout"):
        if stage not in design:
            raise Failure(f"{path} has no timing for the {stage}")
    return timing, design, counts


def read_report(path, names):
    if not path or not os.path.isfile(path):
        return None
    with open(path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    return {
        "verdict": report.get("verdict", "none"),
        "figures": {name: figures.get(name) for name in names},
    }


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_record(path, args, start_count, start_fill, final_fill, added, removed, moved,
                 resized, limit_count, timing, design, counts, frozen, sta):
    run = args.run
    lines = ["Revision B by ECO", "=================", "",
             f"This record is written by ``scripts/eco_disturbance.py`` from run {run}: the",
             "ECO log, the start and final databases, and the sign-off reports named",
             "below. Edit the generator, not this file.", ""]

    lines += ["Cause", "-----", "",
              "Revision B moves the track-record bus (trk_tdata, trk_tlast, trk_tvalid,",
              "trk_tready) from the gap between the turned macros on the east edge to the",
              "north edge, between the matcher column and the queue-coordinate macro. It",
              "raises the pixel input budget from 3.0 to 3.75 ns and the track-record",
              "output budget from 4.0 to 5.5 ns. The routed revision A is changed by ECO",
              "with its clock tree, macros, grid, outline and every other pin held.", ""]

    lines += ["What moved", "----------", ""]
    if moved:
        distances = sorted(distance for _, distance, _, _ in moved)
        lines += [f"{len(moved)} cells moved in run {run}, from {distances[0]:.1f} to "
                  f"{distances[-1]:.1f} um (median {distances[len(distances) // 2]:.1f} um). "
                  "Each record port buffer, and the diode on trk_tready, now stands beside its "
                  "new pin, so that every port keeps its own buffer at the pin and the long "
                  "wire lies on the net into the record logic.", ""]
        rows = [[name, f"({x0:.2f}, {y0:.2f})", f"({x1:.2f}, {y1:.2f})", f"{distance:.1f}"]
                for name, distance, (x0, y0), (x1, y1) in moved[:args.listed]]
        lines += table(["Cell", "Revision A (um)", "Revision B (um)", "Move (um)"], rows)
        if len(moved) > args.listed:
            lines += [f"The table lists the first {args.listed} of {len(moved)} by name.", ""]
    else:
        lines += [f"No cell moved in run {run}.", ""]
    lines += [f"Added in run {run}: {len(added)} cells"
              + (f" ({', '.join(added[:8])}{', ...' if len(added) > 8 else ''})" if added else "")
              + f". Resized: {len(resized)}. Removed: {len(removed)}.", ""]

    lines += ["Disturbance", "-----------", ""]
    share = 100.0 * (len(added) + len(moved)) / start_count
    lines += [f"Cells count without fill (revision A {start_fill:,} fill cells, revision B "
              f"{final_fill:,}). The specification's limit is {args.limit:g}% of A's cells "
              "added or moved.", ""]
    rows = [["Cells in revision A", f"{start_count:,}"],
            ["Added", f"{len(added):,}"],
            ["Moved", f"{len(moved):,}"],
            ["Added or moved", f"{len(added) + len(moved):,} ({share:.2f}%)"],
            [f"Limit ({args.limit:g}%)", f"{limit_count:,}"],
            ["Verdict", "within the limit" if len(added) + len(moved) <= limit_count
             else "over the limit"],
            ["Resized", f"{len(resized):,}"],
            ["Removed", f"{len(removed):,}"]]
    lines += table(["Figure", f"Run {run}"], rows)
    if frozen:
        rows = [[name, "not reported" if value is None else f"{value:g}"]
                for name, value in frozen["figures"].items()]
        lines += [f"The sign-off's frozen check, run {args.frozen_run} "
                  f"(verdict {frozen['verdict']}):", ""]
        lines += table(["Figure", "signoff"], rows)
    else:
        lines += ["The sign-off's frozen figures were not available to this run, so they are "
                  "not compared here.", ""]
    if counts:
        lines += ["The ECO's own counts:", "", ".. code-block:: text", ""]
        lines += [f"   {line}" for line in counts] + [""]

    lines += ["Timing", "------", ""]
    lines += [f"Worst slack of each port group in run {run}, from the ECO log, at the slow "
              "corner for setup and the fast corner for hold, with revision B's constraints "
              "on both layouts. Revision A's layout is timed on its own extraction; B's on "
              "the extraction made after the ECO, before the flow's finish.", ""]
    groups = sorted({group for _, group in timing})
    rows = []
    for group in groups:
        row = [group]
        for stage in ("revision A layout", "revision B layout"):
            value = timing.get((stage, group))
            row.append("not timed" if value is None else
                       f"{value[0]:+.3f} ({value[2]} of {value[1]} failing)")
        rows.append(row)
    rows.append(["whole design, setup"] + [f"{design[stage][0]:+.3f}" for stage in
                                          ("revision A layout", "revision B layout")])
    rows.append(["whole design, hold"] + [f"{design[stage][1]:+.3f}" for stage in
                                         ("revision A layout", "revision B layout")])
    lines += table(["Paths", "Revision A layout (ns)", "Revision B layout (ns)"], rows)
    if sta:
        rows = [[name, "not reported" if value is None else f"{value:g}"]
                for name, value in sta["figures"].items()]
        lines += [f"The sign-off's timing group, run {args.timing_run} "
                  f"(verdict {sta['verdict']}):", ""]
        lines += table(["Figure", "signoff"], rows)
    else:
        lines += ["The sign-off's timing report was not available to this run.", ""]

    lines += ["Not checked here", "----------------", "",
              "This record counts cells and quotes timing. Layout, decks, equivalence and "
              "the rest of the sign-off are judged by the sign-off runs that the run table "
              "names.", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    work = os.environ.get("REVB_WORK", "build/revb")
    results = os.path.join(work, "results/ihp-sg13g2/ftrk/base")
    parser = argparse.ArgumentParser(description="count revision B's changes against A")
    parser.add_argument("--start", default=os.path.join(work, "a/6_final.odb"))
    parser.add_argument("--final", default=os.path.join(results, "6_final.odb"))
    parser.add_argument("--eco-log", default=os.path.join(work, "logs/ihp-sg13g2/ftrk/base/5_4_eco_revb.log"))
    parser.add_argument("--frozen", default="build/signoff/ftrk_revb/report.json")
    parser.add_argument("--timing", default="build/signoff/ftrk_revb/report.json")
    parser.add_argument("--frozen-run", default="ftrk_revb")
    parser.add_argument("--timing-run", default="ftrk_revb")
    parser.add_argument("--limit", type=float, default=4.0, help="percent of A's cells")
    parser.add_argument("--run", default="revb-1")
    parser.add_argument("--record", default="runs/eco_revb.rst")
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--listed", type=int, default=80)
    args = parser.parse_args(sys.argv[1:])

    print(f"eco_disturbance: reading {args.start}")
    start, start_fill = read_cells(args.start)
    print(f"eco_disturbance: reading {args.final}")
    final, final_fill = read_cells(args.final)
    added, removed, moved, resized = compare(start, final)
    limit_count = int(math.floor(args.limit / 100.0 * len(start)))
    changed = len(added) + len(moved)
    print(f"eco_disturbance: {len(start)} cells in A, {len(final)} in B (fill aside)")
    print(f"eco_disturbance: added {len(added)}, moved {len(moved)}, resized {len(resized)}, "
          f"removed {len(removed)}")
    print(f"eco_disturbance: added or moved {changed} = {100.0 * changed / len(start):.3f}%, "
          f"limit {args.limit:g}% = {limit_count}")

    timing, design, counts = read_eco_log(args.eco_log)
    frozen = read_report(args.frozen, FROZEN_FIGURES)
    sta = read_report(args.timing, ["setup_slack_ns", "hold_slack_ns", "setup_slack_func_slow_ns",
                                    "port_skew_ns"])
    if frozen:
        for name, value in frozen["figures"].items():
            print(f"eco_disturbance: signoff {name} {value}")
        if frozen["figures"]["cells_added"] is None and frozen["figures"]["cells_moved"] is None:
            raise Failure(f"{args.frozen} has no frozen figures")
    else:
        print(f"eco_disturbance: no signoff report at {args.frozen}")

    if not args.no_record:
        write_record(args.record, args, len(start), start_fill, final_fill, added, removed,
                     moved, resized, limit_count, timing, design, counts, frozen, sta)
        print(f"eco_disturbance: wrote {args.record}")

    if changed > limit_count:
        raise Failure(f"{changed} cells added or moved, over the limit of {limit_count}")
    print("eco_disturbance: pass")


try:
    main()
except Failure as failure:
    print(f"eco_disturbance: FAIL {failure}")
    sys.exit(1)
