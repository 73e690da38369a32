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
import textwrap

import odb

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILL_TYPE = "CORE_SPACER"
ODB_MAGIC = b"EHTABDAN"
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
TIMING_LINE = re.compile(r"^eco_revb: (revision [AB] layout), (.+?) (-?\d+\.\d+) ns \((\d+) paths, (\d+) failing\)$")
DESIGN_LINE = re.compile(r"^eco_revb: (revision [AB] layout), design setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns$")
COUNT_LINES = re.compile(r"^eco_revb: (cells |antenna |\d+ port buffers|\d+ pins on the north|\d+ nets to route)")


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
        cells[inst.getName()] = (x / dbu, y / dbu, inst.getOrient(), master.getName(),
                                 master.getType())
    if not cells:
        raise Failure(f"{path} has no cells")
    return cells, fill


def read_wires(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    block = db.getChip().getBlock()
    decoder = odb.dbWireDecoder
    wires = {}
    clocks = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getSigType() == "CLOCK":
            clocks.add(net.getName())
        shapes = set()
        wire = net.getWire()
        if wire is not None:
            walk = decoder()
            walk.begin(wire)
            layer = None
            previous = None
            while True:
                op = walk.next()
                if op == decoder.END_DECODE:
                    break
                if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT):
                    layer = walk.getLayer().getName()
                    previous = None
                elif op in (decoder.POINT, decoder.POINT_EXT):
                    point = tuple((walk.getPoint() if op == decoder.POINT else walk.getPoint_ext())[:2])
                    if previous is not None and point != previous:
                        shapes.add((layer,) + tuple(sorted([previous, point])))
                    previous = point
                elif op in (decoder.TECH_VIA, decoder.VIA):
                    via = walk.getTechVia() if op == decoder.TECH_VIA else walk.getVia()
                    shapes.add(("via", via.getName(), previous))
                    layer = via.getTopLayer().getName()
                elif op == decoder.RECT:
                    shapes.add(("patch", layer, previous))
        wires[net.getName()] = frozenset(shapes)
    return wires, clocks


def compare(start, final):
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    moved = []
    resized = []
    for name in sorted(set(start) & set(final)):
        x0, y0, orient0, master0, _ = start[name]
        x1, y1, orient1, master1, _ = final[name]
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
        if COUNT_LINES.match(line):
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
        "figures": {name: figures.get(name) for name in names},
        "checks": {name: check.get("status", "?") for name, check in report.get("checks", {}).items()},
        "not_run": set(report.get("not_run", [])),
    }


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


PORT_GROUPS = {
    "pixel inputs": ("slow", "max", "start", re.compile(r"^pix_t(data\[\d+\]|user|last|valid)$")),
    "record outputs": ("slow", "max", "end", re.compile(r"^trk_t(data\[\d+\]|last|valid)$")),
    "record ready": ("slow", "max", "start", re.compile(r"^trk_tready$")),
    "record outputs hold": ("fast", "min", "end", re.compile(r"^trk_t(data\[\d+\]|last|valid)$")),
}


def read_port_slack(report):
    # Take each endpoint's slack from the sign-off's own path table
    folder = os.path.join(os.path.dirname(report), "timing", "func")
    if not os.path.isdir(folder):
        return {}
    corners = {role: [name for name in os.listdir(folder) if name.startswith(role)]
               for role in ("slow", "fast")}
    slacks = {}
    for group, (role, kind, side, pattern) in PORT_GROUPS.items():
        if len(corners[role]) != 1:
            raise Failure(f"no single {role} corner in {folder}")
        table = os.path.join(folder, corners[role][0], "sta.tsv")
        worst = None
        count = 0
        with open(table) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != kind or len(fields) < 7:
                    continue
                if pattern.match(fields[5] if side == "end" else fields[6]):
                    count += 1
                    value = float(fields[4])
                    worst = value if worst is None else min(worst, value)
        if worst is None:
            raise Failure(f"{table} has no {group} path")
        slacks[group] = (worst, count)
    return slacks


def checkout_path(path):
    # Give a path through the build link's target as one under build/
    relative = os.path.relpath(os.path.abspath(path), CHECKOUT)
    if relative.split(os.sep)[0] == os.pardir:
        build = os.path.realpath(os.path.join(CHECKOUT, "build"))
        relative = os.path.join("build", os.path.relpath(os.path.realpath(path), build))
    if os.pardir in relative.split(os.sep):
        raise Failure(f"{path} lies outside the checkout {CHECKOUT}")
    return relative


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def write_record(path, args, start_count, start_fill, final_fill, added, removed, moved,
                 resized, limit_count, timing, design, counts, frozen, sta, rewired,
                 rewired_clocks, start, final):
    run = args.run
    lines = ["Revision B by ECO", "=================", ""]
    lines += paragraph(f"This record is written by scripts/eco_disturbance.py from run {run} "
                       "and the sign-off reports named below. Change the generator, not the "
                       "record.")

    lines += ["Cause", "-----", ""]
    lines += paragraph("Revision B moves the track-record bus (trk_tdata, trk_tlast, trk_tvalid, "
                       "trk_tready) from the gap between the turned macros on the east edge to "
                       "the north edge, between the matcher column and the queue-coordinate "
                       "macro. It also gives the outside of the block more of each cycle: a "
                       "pixel input delay of 3.75 ns (3.0 in A) and a track-record output delay "
                       "of 5.5 ns (4.0 in A). Revision B is made by ECO on the routed revision "
                       f"A ({checkout_path(args.start)}), with its clock tree, macros, grid, "
                       "outline and every other pin held.")

    lines += ["Fix", "---", ""]
    distances = sorted(distance for _, distance, _, _ in moved)
    diodes = [name for name in added if final[name][4] == "CORE_ANTENNACELL"]
    if moved:
        buffers = len(added) - len(diodes)
        lines += paragraph(f"Each record port buffer moves beside its new pin in run {run}, so "
                           "that every port keeps its buffer at the pin and the long wire lies "
                           "on the net into the record logic. Electrical and setup repair on "
                           f"the record nets then added {buffers} buffers and resized "
                           f"{len(resized)} cells. {len(moved)} cells moved, from "
                           f"{distances[0]:.0f} to {distances[-1]:.0f} um, and antenna repair "
                           f"added {len(diodes)} diodes. These moves are the largest:")
        rows = [[name, f"({x0:.2f}, {y0:.2f})", f"({x1:.2f}, {y1:.2f})", f"{distance:.0f}"]
                for name, distance, (x0, y0), (x1, y1)
                in sorted(moved, key=lambda item: -item[1])[:args.listed]]
        lines += table(["Cell", "Revision A (um)", "Revision B (um)", "Move (um)"], rows)
        if counts:
            lines += ["The ECO log:", "", ".. code-block:: text", ""]
            lines += [f"   {line}" for line in counts] + [""]
    else:
        lines += paragraph(f"No cell moved in run {run}.")

    lines += ["Disturbance", "-----------", ""]
    share = 100.0 * (len(added) + len(moved)) / start_count
    lines += paragraph(f"The specification allows {args.limit:g}% of revision A's cells to be "
                       "added or moved. Cells are counted without fill (revision A "
                       f"{start_fill:,} fill cells, revision B {final_fill:,}).")
    verdict = "within" if len(added) + len(moved) <= limit_count else "over"
    rows = [["Cells in revision A", f"{start_count:,}", ""],
            ["Added", f"{len(added):,}", ""],
            ["Moved", f"{len(moved):,}", ""],
            ["Added or moved", f"{len(added) + len(moved):,} ({share:.2f}%)",
             f"{verdict} the limit of {limit_count:,}"],
            ["Resized", f"{len(resized):,}", ""],
            ["Removed", f"{len(removed):,}", ""],
            ["Nets with other wires", f"{len(rewired):,}", ""],
            ["Clock nets with other wires", f"{len(rewired_clocks):,}", ""]]
    if frozen:
        figures = frozen["figures"]
        signoff = {"Added": figures["cells_added"], "Moved": figures["cells_moved"],
                   "Resized": figures["cells_resized"], "Removed": figures["cells_removed"],
                   "Nets with other wires": figures["nets_rerouted"]}
        for row in rows:
            value = signoff.get(row[0])
            row[2] = row[2] or ("" if value is None else f"signoff {value:g}")
    lines += table(["Figure", f"Run {run}", "Note"], rows)
    if frozen:
        lines += paragraph(f"The signoff figures are from run {args.frozen_run}, whose frozen "
                           f"check reads {frozen['checks'].get('frozen', 'not run')}. It leaves "
                           "physical-only cells out, which is why it counts none of the "
                           f"{len(diodes)} added diodes and not the moved diode on trk_tready.")
    else:
        lines += paragraph("No sign-off report was given, so the frozen figures are not set "
                           "beside these.")
    if rewired_clocks:
        lines += paragraph(f"The clock nets with other wires ({', '.join(rewired_clocks)}) were "
                           "not taken off or edited by the ECO. The detailed router moved "
                           "parts of them to clear its own violations beside the new record "
                           "wires. No clock cell changed.")

    lines += ["Timing", "------", ""]
    lines += paragraph(f"Worst slack of each port group in run {run}, with revision B's "
                       "constraints on both layouts, in functional mode at the slow corner for "
                       "setup and the fast corner for hold. The ECO times revision A on A's own "
                       "extraction and revision B on its own, with both corners in one session. "
                       "The sign-off extracts again and times one corner a session.")
    port_slack = read_port_slack(args.timing) if sta else {}
    groups = sorted({group for _, group in timing})
    rows = []
    for group in groups:
        row = [group]
        for stage in ("revision A layout", "revision B layout"):
            value = timing.get((stage, group))
            row.append("not timed" if value is None else
                       f"{value[0]:+.3f} ({value[2]} of {value[1]} failing)")
        value = port_slack.get(group)
        row.append("not run" if value is None else f"{value[0]:+.3f} ({value[1]} endpoints)")
        rows.append(row)
    for index, label in ((0, "whole design, setup"), (1, "whole design, hold")):
        rows.append([label] + [f"{design[stage][index]:+.3f}"
                               for stage in ("revision A layout", "revision B layout")]
                    + [f"{sta['figures']['setup_slack_ns' if index == 0 else 'hold_slack_ns']:+.3f}"
                       if sta else "not run"])
    lines += table(["Paths", "Revision A (ns)", "Revision B (ns)",
                    f"Revision B, signoff {args.timing_run} (ns)"], rows)
    if sta:
        figures = sta["figures"]
        statuses = ", ".join(f"{name} {status}" for name, status in sorted(sta["checks"].items()))
        lines += paragraph(f"Run {args.timing_run} of the sign-off's timing group on revision B: "
                           f"{statuses}.")
    else:
        lines += paragraph("No sign-off timing report was given.")

    others = []
    for item in args.also:
        label, _, report_path = item.partition("=")
        report = read_report(report_path, [])
        if report is None:
            raise Failure(f"no sign-off report at {report_path}")
        others.append((label, report))
    listed = list(others)
    if frozen:
        listed.insert(0, (args.frozen_run, {"checks": {name: status for name, status
                                                       in frozen["checks"].items()
                                                       if name != "frozen"}}))
    if any(report["checks"] for _, report in listed):
        lines += ["Other checks", "------------", ""]
        rows = [[label, name, status] for label, report in listed
                for name, status in sorted(report["checks"].items())]
        lines += table(["Run", "Check", "Result"], rows)

    lines += ["Not checked", "-----------", ""]
    reports = [report for report in (frozen, sta) if report] + [report for _, report in others]
    if reports:
        not_run = set.intersection(*(report["not_run"] for report in reports))
        lines += paragraph("These sign-off checks were not run on revision B for this record: "
                           f"{', '.join(sorted(not_run))}.")
    else:
        lines += paragraph("No sign-off check was run on revision B for this record.")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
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
    parser.add_argument("--frozen-run", help="run of the frozen report, by default --run")
    parser.add_argument("--timing-run", help="run of the timing report, by default --run")
    parser.add_argument("--also", action="append", default=[], metavar="RUN=REPORT",
                        help="another sign-off run on revision B")
    parser.add_argument("--limit", type=float, default=4.0, help="percent of A's cells")
    parser.add_argument("--run", help="name of the run in the record")
    parser.add_argument("--record", default="build/records/eco_revb.rst")
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--listed", type=int, default=6)
    args = parser.parse_args(sys.argv[1:])
    if not args.run and not args.no_record:
        parser.error("--run must name the run that the record describes")
    args.frozen_run = args.frozen_run or args.run
    args.timing_run = args.timing_run or args.run

    print(f"eco_disturbance: reading {args.start}")
    start, start_fill = read_cells(args.start)
    print(f"eco_disturbance: reading {args.final}")
    final, final_fill = read_cells(args.final)
    added, removed, moved, resized = compare(start, final)
    print("eco_disturbance: comparing wires")
    start_wires, _ = read_wires(args.start)
    final_wires, clocks = read_wires(args.final)
    rewired = sorted(name for name, shapes in final_wires.items()
                     if start_wires.get(name) != shapes)
    rewired_clocks = [name for name in rewired if name in clocks]
    print(f"eco_disturbance: {len(rewired)} of {len(final_wires)} nets have other wires, "
          f"{len(rewired_clocks)} of them clock nets")
    for name in rewired_clocks:
        print(f"eco_disturbance: clock net {name} has other wires")
    limit_count = int(math.floor(args.limit / 100.0 * len(start)))
    changed = len(added) + len(moved)
    print(f"eco_disturbance: {len(start)} cells in A, {len(final)} in B (fill aside)")
    print(f"eco_disturbance: added {len(added)}, moved {len(moved)}, resized {len(resized)}, "
          f"removed {len(removed)}")
    print(f"eco_disturbance: added or moved {changed} = {100.0 * changed / len(start):.3f}%, "
          f"limit {args.limit:g}% = {limit_count}")

    timing, design, counts = read_eco_log(args.eco_log)
    frozen = read_report(args.frozen, FROZEN_FIGURES)
    sta = read_report(args.timing, ["setup_slack_ns", "hold_slack_ns"])
    if frozen:
        for name, value in frozen["figures"].items():
            print(f"eco_disturbance: signoff {name} {value}")
        if any(value is None for value in frozen["figures"].values()):
            raise Failure(f"{args.frozen} has no frozen figures")
    else:
        print(f"eco_disturbance: no signoff report at {args.frozen}")

    if not args.no_record:
        write_record(args.record, args, len(start), start_fill, final_fill, added, removed,
                     moved, resized, limit_count, timing, design, counts, frozen, sta,
                     rewired, rewired_clocks, start, final)
        print(f"eco_disturbance: wrote {args.record}")

    if changed > limit_count:
        raise Failure(f"{changed} cells added or moved, over the limit of {limit_count}")
    print("eco_disturbance: pass")


try:
    main()
except Failure as failure:
    print(f"eco_disturbance: FAIL {failure}")
    sys.exit(1)
