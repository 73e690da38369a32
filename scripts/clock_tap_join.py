#!/usr/bin/env python3
# Core clock tap table join

import argparse
import os
import sys

TRUNK_KINDS = ["root", "spine", "hub", "gate", "stand_in", "gate_fan", "segment", "tap", "delay"]
SEGMENT_DRIVERS = {"port", "root", "spine", "hub", "gate", "stand_in", "gate_fan", "segment"}


def fail(message):
    print(f"clock tap join: {message}")
    print("FAIL clock_tap_join")
    sys.exit(1)


def read_table(path):
    header = {}
    rows = {}
    columns = None
    try:
        with open(path) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if line.startswith("# "):
                    key, _, value = line[2:].partition("\t")
                    header[key] = value
                    continue
                fields = line.split("\t")
                if columns is None:
                    columns = fields
                    continue
                if len(fields) != len(columns):
                    fail(f"{path}: line with {len(fields)} fields, {len(columns)} expected: {line}")
                rows[fields[0]] = dict(zip(columns, fields))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return header, rows


def number(row, column):
    value = row[column]
    return None if value == "-" else float(value)


def table(headers, lines):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for index, cells in enumerate([headers] + lines):
        for position, cell in enumerate(cells):
            marker = "   * - " if position == 0 else "     - "
            text.append(marker + (str(cell) if str(cell) else ".."))
    return text


def short(name):
    if name.startswith("clktrunk_"):
        name = name[len("clktrunk_"):]
    if name.endswith("_buf"):
        name = name[:-len("_buf")]
    return "``" + name.replace("\\", "") + "``"


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def signed(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Join clock tap tables into one RST table")
    parser.add_argument("stages", nargs="+", help="label=table.tsv, first stage first")
    parser.add_argument("--kinds", default=",".join(TRUNK_KINDS),
                        help="object kinds to list (default: %(default)s)")
    parser.add_argument("--title", default="Core clock taps by stage")
    parser.add_argument("--out", help="RST file (default: standard output)")
    arguments = parser.parse_args()

    # Read every stage
    stages = []
    for stage in arguments.stages:
        label, separator, path = stage.partition("=")
        if not separator or not label or not path:
            fail(f"give each table as label=path, not {stage}")
        header, rows = read_table(path)
        nets_path = os.path.splitext(path)[0] + "_nets.tsv"
        nets = read_table(nets_path)[1] if os.path.exists(nets_path) else None
        stages.append({"label": label, "path": path, "header": header, "rows": rows, "nets": nets})
        print(f"clock tap join: {label}: {len(rows)} objects from {path}")
    if len(stages) < 2:
        fail("give two stages at least")
    first, last = stages[0], stages[-1]
    kinds = set(arguments.kinds.split(","))

    # Pair the objects present at every stage
    names = [name for name, row in first["rows"].items()
             if row["kind"] in kinds and all(name in stage["rows"] for stage in stages)]
    missing = [name for stage in stages for name, row in stage["rows"].items()
               if row["kind"] in kinds and name not in first["rows"]]
    if not names:
        fail("no object of the chosen kinds is present at every stage")

    # Split each move into the object's own arrival and the leaves below it
    records = []
    for name in names:
        rows = [stage["rows"][name] for stage in stages]
        arrivals = [number(row, "arrival_ns") for row in rows]
        means = [number(row, "mean_ns") for row in rows]
        maxima = [number(row, "max_ns") for row in rows]
        move = None if None in (means[0], means[-1]) else means[-1] - means[0]
        below = None
        if move is not None:
            below = (means[-1] - arrivals[-1]) - (means[0] - arrivals[0])
        records.append((name, rows[-1], arrivals, means, maxima, move, below))
    records.sort(key=lambda record: -abs(record[5]) if record[5] is not None else 0.0)

    text = [arguments.title, "=" * len(arguments.title), ""]
    text.append("Each stage was read by ``scripts/clock_tap_table.tcl`` at the slow corner "
                "(slow_1p08V_125C Liberty, latest rising arrival):")
    text.append("")
    for stage in stages:
        header = stage["header"]
        text.append(f"- {stage['label']}: ``{header.get('odb', '?')}``, parasitics from "
                    f"{header.get('parasitics', '?')}")
    text.append("")

    # Leaves of the whole clock
    root = [stage["rows"].get("clktrunk_root_buf") for stage in stages]
    if all(root):
        lines = []
        for stage, row in zip(stages, root):
            low, mean, high = (number(row, column) for column in ("min_ns", "mean_ns", "max_ns"))
            lines.append([stage["label"], row["sinks"], ns(low), ns(mean), ns(high), ns(high - low)])
        text += table(["Stage", "Leaves", "Earliest (ns)", "Mean (ns)", "Latest (ns)", "Skew (ns)"], lines)
        text.append("")

    # Objects sorted by the move of their leaves' mean
    labels = [stage["label"] for stage in stages]
    headers = (["Object", "Kind", "Leaves"] + [f"Output, {label} (ns)" for label in labels]
               + [f"Leaf mean, {label} (ns)" for label in labels]
               + [f"Latest leaf, {label} (ns)" for label in labels]
               + ["Mean move (ns)", "Own move (ns)", "Move below (ns)"])
    lines = []
    for name, row, arrivals, means, maxima, move, below in records:
        own = arrivals[-1] - arrivals[0]
        lines.append([short(name), row["kind"], row["sinks"]] + [ns(value) for value in arrivals]
                     + [ns(value) for value in means] + [ns(value) for value in maxima]
                     + [signed(move), signed(own), signed(below)])
    text.append(f"Moves run from {first['label']} to {last['label']}. The own move is the "
                "change of the object's output arrival, and the move below is the change of "
                "its leaves' mean less its output, which lies in the tree below it.")
    text.append("")
    text += table(headers, lines)
    text.append("")
    if missing:
        text.append(f"{len(missing)} objects of later stages are not in {first['label']} "
                    "and are left out.")
        text.append("")

    # Routes of the trunk's segment nets
    if all(stage["nets"] for stage in stages):
        net_names = [name for name, row in first["nets"].items()
                     if row["driver_kind"] in SEGMENT_DRIVERS
                     and all(name in stage["nets"] for stage in stages)]
        net_lines = []
        for name in net_names:
            rows = [stage["nets"][name] for stage in stages]
            change = max(float(row["length_um"]) for row in rows) - float(rows[0]["hpwl_um"])
            net_lines.append((abs(change), [short(name), rows[0]["driver_kind"], rows[0]["hpwl_um"]]
                              + [f"{row['length_um']} ({row['route']}) {row['layers_um']}"
                                 if row["route"] != "none" else "-" for row in rows]))
        net_lines.sort(key=lambda entry: -entry[0])
        text.append("Trunk segment nets, by their longest route less their pin box. Lengths are in um "
                    "per layer, from the wire of a routed database or the guides of a globally "
                    "routed one.")
        text.append("")
        text += table(["Net", "Driver", "Pin box (um)"] + labels, [entry[1] for entry in net_lines])
        text.append("")

        # Clock nets whose cells or wires changed between routed stages
        for before, after in zip(stages, stages[1:]):
            common = [name for name in before["nets"] if name in after["nets"]]
            changed_cells = [name for name in common
                             if before["nets"][name]["cells_crc"] != after["nets"][name]["cells_crc"]]
            both_routed = [name for name in common if before["nets"][name]["route"] == "wire"
                           and after["nets"][name]["route"] == "wire"]
            changed_wires = [name for name in both_routed
                             if (before["nets"][name]["layers_um"], before["nets"][name]["vias"])
                             != (after["nets"][name]["layers_um"], after["nets"][name]["vias"])]
            added = [name for name in after["nets"] if name not in before["nets"]]
            removed = [name for name in before["nets"] if name not in after["nets"]]
            text.append(f"From {before['label']} to {after['label']}, {len(common)} clock nets are in "
                        f"both, {len(changed_cells)} changed their cells, {len(changed_wires)} of "
                        f"{len(both_routed)} routed in both changed their wires, {len(added)} were "
                        f"added and {len(removed)} removed.")
            listed = sorted(set(changed_cells + changed_wires + added + removed))[:20]
            if listed:
                text.append("")
                text.append("Changed: " + ", ".join(short(name) for name in listed)
                            + (" and others." if len(listed) == 20 else "."))
            text.append("")

    output = "\n".join(text) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(output)
        print(f"clock tap join: wrote {arguments.out}, {len(records)} objects")
    else:
        sys.stdout.write(output)
    print("PASS clock_tap_join", file=sys.stderr if not arguments.out else sys.stdout)


if __name__ == "__main__":
    main()
