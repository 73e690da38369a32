#!/usr/bin/env python3
"""Clock-to-output table of the timing models"""

import argparse
import pathlib
import re
import sys

CORNERS = [("Slow (ns)", "ftrk_slow_1p08V_125C.lib"),
           ("Typical (ns)", "ftrk_typ_1p20V_25C.lib"),
           ("Fast (ns)", "ftrk_fast_1p32V_m40C.lib")]
GROUPS = [("``pix_tready``", r"pix_tready$"),
          ("``cfg_tready``", r"cfg_tready$"),
          ("``trk_tdata``, ``trk_tlast``, ``trk_tvalid``", r"trk_t(data|last|valid)"),
          ("``scan_out``", r"scan_out")]


def clock_to_output(path):
    """Largest first value of each output's edge-triggered delay tables"""
    longest = {}
    pin = None
    output = edge = False
    table = ""
    for line in path.read_text().splitlines():
        if m := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, output = m.group(1), False
        elif re.match(r"\s*direction : output;", line):
            output = True
        elif re.match(r"\s*timing\(\)", line):
            edge, table = False, ""
        elif re.match(r"\s*timing_type : (rising_edge|falling_edge);", line):
            edge = True
        elif m := re.match(r"\s*(\w+)\(\w+\) \{", line):
            table = m.group(1)
        elif m := re.match(r'\s*values\("([^"]+)"\);', line):
            if output and edge and table in ("cell_rise", "cell_fall"):
                first = float(m.group(1).split(",")[0])
                longest[pin] = max(longest.get(pin, 0.0), first)
    return longest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of one revision's views")
    parser.add_argument("--run", required=True, help="run name for the note")
    args = parser.parse_args()
    folder = pathlib.Path(args.views)
    print(f"views_table: reading {folder}", file=sys.stderr)

    # Read every corner's model
    corners = []
    for _, name in CORNERS:
        path = folder / name
        if not path.is_file():
            sys.exit(f"views_table: missing {path}")
        arcs = clock_to_output(path)
        if not arcs:
            sys.exit(f"views_table: no clock-to-output table in {path}")
        corners.append(arcs)

    # Group the outputs
    rows = []
    for label, pattern in GROUPS:
        values = []
        for arcs in corners:
            found = [value for pin, value in arcs.items() if re.match(pattern, pin)]
            if not found:
                sys.exit(f"views_table: no output matches {pattern}")
            values.append(max(found))
        rows.append((label, values))

    # Write the table
    print(f".. Written by scripts/views_table.py from the views of run {args.run}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Outputs")
    for header, _ in CORNERS:
        print(f"     - {header}")
    for label, values in rows:
        print(f"   * - {label}")
        for value in values:
            print(f"     - {value:.3f}")


if __name__ == "__main__":
    main()
