"""Strict antenna check of a GDS

Runs the kit's antenna deck with a driver or diode counted only from the
metal that joins it to the gate, which the deck as shipped counts on every
layer once any metal joins it. A gate whose cumulative metal ratio (Ant.b)
is over 220 fails, as does any marker of the other antenna rules; a ratio
from 200 to 220 is listed and stands, as the sign-off command's notes for
this kit allow for the stricter copy. Writes strict.drc, antenna.lyrdb,
antenna.log and antenna.txt into OUT.

Usage: antenna_strict.py GDS TOP OUT [--threads N]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDS_UP_TO = 220.0
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def write_deck(path):
    decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    text = subprocess.run(
        ["sed", "-e", 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; '
         's/area(#{var})/area(d) > 0.16 ? 0 : &/',
         "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|", source],
        check=True, capture_output=True, text=True).stdout
    # Each edit must have taken, or the deck is the shipped one
    for needle in ("put('has_diode', 0)", '{ "d" => diode, var =>',
                   "area(d) > 0.16 ? 0 : area(#{var})", f"script_dir = '{decks}'"):
        if needle not in text:
            sys.exit(f"antenna_strict: FAIL: the deck edit did not take ({needle})")
    with open(path, "w") as out:
        out.write(text)


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if not category or polygon is None:
            sys.exit(f"antenna_strict: FAIL: unreadable marker in {path}: {category} {values[:2]}")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        properties = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
        ratio = None
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if match:
            name = CUMULATIVE.get(match.group(1))
            if name is None or name not in properties:
                sys.exit(f"antenna_strict: FAIL: marker {category} at ({x:.2f}, {y:.2f}) has no {name}")
            ratio = float(properties[name])
        markers.append((category, x, y, ratio))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"antenna_strict: FAIL: no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    for stale in (report, os.path.join(args.out, "antenna.txt")):
        if os.path.exists(stale):
            os.remove(stale)
    write_deck(deck)

    # Run the deck
    print(f"antenna_strict: {args.gds} ({args.top}), {args.threads} threads", flush=True)
    with open(log, "w") as out:
        done = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
             "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
             "-rd", f"threads={args.threads}"],
            stdout=out, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(report):
        sys.exit(f"antenna_strict: FAIL: klayout ended with {done.returncode}, see {log}")

    # Judge the markers, the worst layer of each gate once
    gates = {}
    other = []
    for category, x, y, ratio in read_markers(report):
        if ratio is None:
            other.append((category, x, y))
            continue
        key = (round(x, 3), round(y, 3))
        if key not in gates or ratio > gates[key][1]:
            gates[key] = (category.split("_", 1)[1], ratio)
    failing = sorted(((r, k, l) for k, (l, r) in gates.items() if r > STANDS_UP_TO), reverse=True)
    standing = sorted(((r, k, l) for k, (l, r) in gates.items() if r <= STANDS_UP_TO), reverse=True)

    lines = [f"strict antenna check of {args.gds} (top {args.top})",
             f"gates over the ratio limit of {LIMIT:g}: {len(gates)}, "
             f"over {STANDS_UP_TO:g}: {len(failing)}; markers of other antenna rules: {len(other)}"]
    for label, rows in (("fails", failing), ("stands", standing)):
        for ratio, (x, y), layer in rows:
            lines.append(f"{label}  gate at ({x:.2f}, {y:.2f}) um  {ratio:.1f} on {layer}")
    for category, x, y in other:
        lines.append(f"fails  {category} at ({x:.2f}, {y:.2f}) um")
    verdict = "FAIL" if failing or other else "PASS"
    lines.append(f"antenna_strict: {verdict}")
    with open(os.path.join(args.out, "antenna.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if len(lines) > 40:
        print(f"... {len(lines) - 40} more lines in {os.path.join(args.out, 'antenna.txt')}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
