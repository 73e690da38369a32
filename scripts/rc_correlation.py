#!/usr/bin/env python3
"""Parasitics correlation tables, global route against extraction."""

import argparse
import csv
import math
import os
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LENGTH_BINS = [(0, 20), (20, 100), (100, 300), (300, math.inf)]
SCALE = {"slow": 1.12, "fast": 0.88}
# Pin access wires reach into an SRAM's outline by a fraction of a micron, so
# a net runs over a macro only from this length on
OVER_MACRO_UM = 5.0


def log(message):
    print(f"rc_correlation: {message}", flush=True)


def fail(message):
    print(f"rc_correlation: FAIL {message}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
    return path


def clean(name):
    return name.replace("\\", "")


# Read total capacitance (fF) and summed resistance (ohm) per net
def read_spef(path):
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    cap_scale = res_scale = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    _, name, total = line.split()[:3]
                    net = clean(names.get(name, name))
                    nets[net] = [float(total) * cap_scale, 0.0]
                    section = None
                elif word in ("*CAP", "*CONN"):
                    section = word
                elif word == "*RES":
                    section = "*RES"
                elif word == "*END":
                    section = net = None
                elif word == "*C_UNIT":
                    parts = line.split()
                    cap_scale = float(parts[1]) * units[parts[2].upper()]
                elif word == "*R_UNIT":
                    parts = line.split()
                    res_scale = float(parts[1]) * units[parts[2].upper()]
                elif section is None and net is None and re.match(r"^\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
            elif section == "*RES" and net is not None:
                parts = line.split()
                if len(parts) >= 4:
                    nets[net][1] += float(parts[3]) * res_scale
    log(f"{len(nets)} nets read from {path}")
    return nets


def read_csv(path):
    with open(need(path)) as stream:
        return list(csv.DictReader(stream))


def read_grt_lengths(path):
    lengths = {}
    with open(need(path)) as stream:
        for line in stream:
            parts = line.split()
            if len(parts) >= 3 and parts[0] == "grt:":
                lengths[clean(parts[1])] = float(parts[2])
    return lengths


def percentile(values, fraction):
    return float(np.percentile(values, fraction * 100)) if len(values) else float("nan")


def stats(values):
    values = [v for v in values if v is not None and math.isfinite(v)]
    if not values:
        return "n/a"
    return (f"{percentile(values, 0.5):.2f} "
            f"({percentile(values, 0.1):.2f}-{percentile(values, 0.9):.2f})")


def ratio(numerator, denominator):
    if numerator is None or denominator is None or denominator <= 0:
        return None
    return numerator / denominator


def rst_table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


# Group the macros into columns of overlapping x ranges
def macro_columns(macros):
    boxes = sorted((float(m["xmin_um"]), float(m["ymin_um"]), float(m["xmax_um"]),
                    float(m["ymax_um"])) for m in macros)
    columns = []
    for x0, y0, x1, y1 in boxes:
        if columns and x0 < columns[-1][2]:
            column = columns[-1]
            columns[-1] = [column[0], min(column[1], y0), max(column[2], x1), max(column[3], y1)]
        else:
            columns.append([x0, y0, x1, y1])
    return columns


def classify(net, columns):
    if net["is_clock"] == "1":
        return "clock"
    if net["macro_um"] >= OVER_MACRO_UM:
        return "macro crossing"
    x0, y0 = float(net["pin_xmin_um"]), float(net["pin_ymin_um"])
    x1, y1 = float(net["pin_xmax_um"]), float(net["pin_ymax_um"])
    for cx0, cy0, cx1, cy1 in columns:
        if x0 < cx0 and x1 > cx1 and y0 < cy1 and y1 > cy0:
            return "macro crossing"
    if net["sram_pin"] == "1":
        return "SRAM pin"
    for low, high in LENGTH_BINS:
        if low <= net["routed_um"] < high:
            return f"signal {low}-{high} um" if high < math.inf else f"signal >{low} um"
    return "signal"


CLASS_ORDER = ["clock", "macro crossing", "SRAM pin"] + [
    f"signal {lo}-{hi} um" if hi < math.inf else f"signal >{lo} um" for lo, hi in LENGTH_BINS]


# Non-negative least squares (Lawson and Hanson)
def nnls(matrix, target, iterations=200):
    rows, cols = matrix.shape
    passive = np.zeros(cols, dtype=bool)
    solution = np.zeros(cols)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max(initial=-1) <= 1e-12 * np.abs(gradient).max():
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(cols)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            negative = passive & (trial <= 0)
            step = np.min(solution[negative] / (solution[negative] - trial[negative]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit(nets, columns_of, value_of, names):
    matrix = np.array([columns_of(n) for n in nets])
    target = np.array([value_of(n) for n in nets])
    keep = matrix.std(axis=0) > 0
    coefficients = np.zeros(matrix.shape[1])
    coefficients[keep] = nnls(matrix[:, keep], target)
    residual = target - matrix @ coefficients
    total = ((target - target.mean()) ** 2).sum()
    r_squared = 1.0 - (residual ** 2).sum() / total if total > 0 else float("nan")
    relative = residual / np.maximum(target, 1e-9)
    return {
        "values": dict(zip(names, coefficients)),
        "r2": r_squared,
        "count": len(nets),
        "residual_p10": percentile(relative, 0.1),
        "residual_p90": percentile(relative, 0.9),
        "rms": float(np.sqrt((residual ** 2).mean())),
    }


def read_platform_rc(path):
    layers = {}
    wires = {}
    with open(need(path)) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e3)
            match = re.match(r"set_wire_rc -(\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wires[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e3)
    return layers, wires


def load_nets(args):
    estimate = {clean(n["net"]): n for n in read_csv(os.path.join(args.out, f"{args.estimate}_nets.csv"))}
    extract = read_csv(os.path.join(args.out, f"{args.extract}_nets.csv"))
    grt = read_grt_lengths(os.path.join(args.out, f"{args.estimate}_grt_length.txt"))
    for net in extract:
        net["name"] = clean(net["net"])
        net["routed_um"] = float(net["routed_um"])
        net["vias"] = float(net["vias"])
        net["macro_um"] = sum(float(net.get(f"{layer}_macro_um", 0)) for layer in LAYERS)
        net["grt_um"] = grt.get(net["name"])
        net["pins"] = int(net["fanout"]) + 1
        net["in_estimate"] = net["name"] in estimate
    return extract


def endpoint_table(args, tag):
    rows = read_csv(os.path.join(args.out, f"{tag}_endpoints.csv"))
    table = {}
    for row in rows:
        table[row["endpoint"]] = tuple(float(row[k]) if row[k] else None
                                       for k in ("setup_slow_ns", "hold_fast_ns"))
    return table


def endpoint_shift(estimate, extract):
    shifts = {"setup": [], "hold": []}
    for name, (setup, hold) in extract.items():
        if name not in estimate:
            continue
        before_setup, before_hold = estimate[name]
        if setup is not None and before_setup is not None:
            shifts["setup"].append((setup - before_setup, name, before_setup, setup))
        if hold is not None and before_hold is not None:
            shifts["hold"].append((hold - before_hold, name, before_hold, hold))
    return shifts


def worst(table, index):
    values = [v[index] for v in table.values() if v[index] is not None]
    return min(values) if values else float("nan")


def routed_layer_cap(net, platform):
    return SCALE["slow"] * sum(platform[layer][1] * (float(net[f"{layer}_open_um"])
                                                    + float(net[f"{layer}_macro_um"]))
                               for layer in LAYERS[1:5])


def metal5_share(net):
    return ratio(float(net["Metal5_open_um"]) + float(net["Metal5_macro_um"]), net["routed_um"])


def class_rows(nets, extract_slow, estimate_slow, platform=None):
    groups = {name: [] for name in CLASS_ORDER}
    for net in nets:
        groups.setdefault(net["class"], []).append(net)
    rows = []
    for name in CLASS_ORDER:
        members = [n for n in groups.get(name, []) if n["name"] in extract_slow and n["name"] in estimate_slow]
        caps = [ratio(extract_slow[n["name"]][0], estimate_slow[n["name"]][0]) for n in members]
        resistances = [ratio(extract_slow[n["name"]][1], estimate_slow[n["name"]][1]) for n in members]
        lengths = [ratio(n["routed_um"], n["grt_um"]) for n in members]
        extracted = [extract_slow[n["name"]][0] for n in members]
        row = [name, len(members), stats(caps), stats(resistances), stats(lengths),
               f"{percentile(extracted, 0.5):.1f}" if extracted else "n/a"]
        if platform:
            routed = [routed_layer_cap(n, platform) for n in members]
            row.append(stats([ratio(r, estimate_slow[n["name"]][0]) for r, n in zip(routed, members)]))
            row.append(stats([ratio(extract_slow[n["name"]][0], r) for r, n in zip(routed, members)]))
            row.append(stats([metal5_share(n) for n in members]))
        rows.append(row)
    return rows


def write_fit_tcl(path, cap_fit, res_fit, platform, mix, run):
    lines = [
        "# Layer RC fitted on extraction",
        f"# Generated by scripts/rc_correlation.py (--fit-tcl) from run {run}.",
        "# Fit again with the generator rather than editing this file.",
        "#",
        f"# Fitted on {run}: nominal OpenRCX extraction at the ECO start of",
        "# 5_3_fillcell.odb against each net's routed length per layer, open area",
        "# only. The slow and fast corners scale capacitance by 1.12 and 0.88 as",
        "# sign-off derives them. Resistance is not scaled. Units are kohm/um and",
        "# pF/um. Layers the fit left at zero keep the platform's value.",
    ]
    chosen = {}
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
        res = res_fit["values"].get(f"{layer} open", 0.0) or platform[layer][0]
        cap = cap_fit["values"].get(f"{layer} open", 0.0) or platform[layer][1]
        chosen[layer] = (res, cap)
    via = res_fit["values"].get("via", 0.0)
    if via > 0:
        lines.append("")
        lines.append("# One resistance for every cut from Metal1 to Metal5")
        for cut in ("Via1", "Via2", "Via3", "Via4"):
            lines.append(f"set_layer_rc -via {cut} -resistance {via / 1e3:.5E}")
    lines.append("")
    lines.append("# Scale capacitance for each corner of the session")
    lines.append("# A session without the flow's corners gets the slow corner's values.")
    lines.append("proc layer_rc_apply {corner_args scale} {")
    for layer, (res, cap) in chosen.items():
        lines.append(f"  set_layer_rc -layer {layer} -resistance {res / 1e3:.5E} "
                     f"-capacitance [expr {{{cap / 1e3:.5E} * $scale}}] {{*}}$corner_args")
    for kind, weights in mix.items():
        res = sum(w * chosen[layer][0] for layer, w in weights.items())
        cap = sum(w * chosen[layer][1] for layer, w in weights.items())
        lines.append(f"  set_wire_rc -{kind} -resistance {res / 1e3:.5E} "
                     f"-capacitance [expr {{{cap / 1e3:.5E} * $scale}}] {{*}}$corner_args")
    lines.append("}")
    lines.append("")
    scales = " ".join(f"{corner} {scale}" for corner, scale in SCALE.items())
    lines.append("proc layer_rc_load {} {")
    lines.append("  set applied 0")
    lines.append(f"  foreach {{corner scale}} {{{scales}}} {{")
    lines.append("    if {[sta::find_scene $corner] ne \"NULL\"} {")
    lines.append("      layer_rc_apply [list -corner $corner] $scale")
    lines.append("      incr applied")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {!$applied} {")
    lines.append(f"    layer_rc_apply {{}} {SCALE['slow']}")
    lines.append("  }")
    lines.append("}")
    lines.append("layer_rc_load")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    log(f"fitted RC written to {path}")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the Tcl phases' CSV and SPEF files")
    parser.add_argument("--results", required=True, help="results folder with the ECO start's SPEF files")
    parser.add_argument("--spef-prefix", default="5_4_eco_start", help="name of the ECO start's nominal SPEF, without .spef")
    parser.add_argument("--estimate", default="estimate", help="tag of the baseline estimate")
    parser.add_argument("--extract", default="extract", help="tag of the extraction")
    parser.add_argument("--variants", default="", help="comma-separated tags of re-estimates")
    parser.add_argument("--platform-rc", default="/opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl")
    parser.add_argument("--run", default="closing-4", help="run name for the headers")
    parser.add_argument("--fit-tcl", help="write the fitted layer RC here")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    nets = load_nets(args)
    macros = read_csv(os.path.join(args.out, f"{args.extract}_macros.csv"))
    columns = macro_columns(macros)
    for net in nets:
        net["class"] = classify(net, columns)
    extract_slow = read_spef(os.path.join(args.results, f"{args.spef_prefix}_slow.spef"))
    nominal = read_spef(os.path.join(args.results, f"{args.spef_prefix}.spef"))
    estimate_slow = read_spef(os.path.join(args.out, f"{args.estimate}_slow.spef"))
    platform, platform_wire = read_platform_rc(args.platform_rc)
    report = []

    def section(title, text=""):
        report.extend([title, "-" * len(title), "", text, ""] if text else [title, "-" * len(title), ""])

    report.append(f"RC correlation, {args.run}")
    report.append("=" * len(report[-1]))
    report.append("")
    report.append(
        f"Estimate: {args.estimate} (5_1_grt.odb, estimate_parasitics -global_routing). "
        f"Extraction: {args.spef_prefix}_slow.spef and {args.spef_prefix}_fast.spef on 5_3_fillcell.odb. "
        f"Ratios are extracted slow over estimated slow; medians with the 10th to 90th "
        f"percentile in parentheses.")
    report.append("")
    report.append(
        "A net crosses a macro column when its routed wire runs over a macro, or when its "
        "pin bounding box spans a column's x range while overlapping its y range. Columns "
        f"are macros merged by overlapping x range ({len(columns)} columns: " +
        ", ".join(f"{c[0]:.0f}-{c[2]:.0f} um" for c in columns) + "). Classes are taken "
        "in table order, so a clock net over a macro counts as clock.")
    report.append("")

    # Net classes
    rows = class_rows(nets, extract_slow, estimate_slow, platform)
    text = rst_table(["class", "nets", "cap ratio", "res ratio", "routed/grt length",
                      "extracted fF", "routed/estimate", "extracted/routed", "Metal5 share"], rows)
    text += ("\n\nThe cap ratio splits into two factors. Routed/estimate is the platform's layer "
             "capacitance x1.12 on each net's routed length per layer, over the estimate, and so "
             "holds the global route's geometry and the corner scale. Extracted/routed is the "
             "extraction over that same figure, and so holds the layer capacitance alone. "
             "Metal5 share is the fraction of a net's routed length on Metal5.")
    section("Net classes", text)
    missing = sum(1 for n in nets if n["name"] not in estimate_slow or n["name"] not in extract_slow)
    report.append(f"{missing} nets are missing from one of the SPEF files and left out.")
    report.append("")

    # Endpoints
    estimate_ends = endpoint_table(args, args.estimate)
    extract_ends = endpoint_table(args, args.extract)
    shifts = endpoint_shift(estimate_ends, extract_ends)
    lines = []
    for kind in ("setup", "hold"):
        values = [s[0] for s in shifts[kind]]
        low = math.floor(min(values) / 0.05) * 0.05
        high = math.ceil(max(values) / 0.05) * 0.05
        edges = np.arange(low, high + 0.05, 0.05)
        counts, _ = np.histogram(values, bins=edges)
        histogram = [[f"{edges[i]:+.2f} .. {edges[i + 1]:+.2f}", count]
                     for i, count in enumerate(counts) if count]
        lines.append(f"{kind.capitalize()} ({'slow' if kind == 'setup' else 'fast'}), "
                     f"{len(values)} endpoints, median shift {percentile(values, 0.5):+.3f} ns, "
                     f"worst {worst(estimate_ends, 0 if kind == 'setup' else 1):+.3f} ns at global "
                     f"route against {worst(extract_ends, 0 if kind == 'setup' else 1):+.3f} ns "
                     f"extracted.")
        lines.append("")
        lines.append(rst_table(["shift (ns)", "endpoints"], histogram))
        lines.append("")
        movers = sorted(shifts[kind])[:20]
        lines.append(rst_table(["endpoint", "global route", "extracted", "shift"],
                               [[m[1], f"{m[2]:+.3f}", f"{m[3]:+.3f}", f"{m[0]:+.3f}"] for m in movers]))
        lines.append("")
    section("Endpoint slack, extracted minus global route", "\n".join(lines))

    # Per-layer fits on the nominal extraction
    routed = [n for n in nets if n["name"] in nominal and n["routed_um"] > 0]
    cap_names = [f"{layer} open" for layer in LAYERS[:5]] + ["Metal5 macro", "via", "pin"]

    def cap_columns(net):
        values = [float(net[f"{layer}_open_um"]) for layer in LAYERS[:5]]
        values.append(float(net["Metal5_macro_um"]))
        values.extend([net["vias"], net["pins"]])
        return values

    res_names = [f"{layer} open" for layer in LAYERS[:5]] + ["via"]

    def res_columns(net):
        return [float(net[f"{layer}_open_um"]) + float(net[f"{layer}_macro_um"])
                for layer in LAYERS[:5]] + [net["vias"]]

    cap_fit = fit(routed, cap_columns, lambda n: nominal[n["name"]][0], cap_names)
    res_fit = fit(routed, res_columns, lambda n: nominal[n["name"]][1], res_names)
    res_fit["values"] = {name: value for name, value in res_fit["values"].items()}

    # Single-layer nets as a check on the regression
    single = {}
    for layer in LAYERS[1:5]:
        for side in ("open", "macro"):
            members = []
            for net in routed:
                length = float(net[f"{layer}_{side}_um"])
                if length >= 20 and length >= 0.8 * net["routed_um"]:
                    members.append(net)
            if members:
                caps = [(nominal[n["name"]][0] - cap_fit["values"]["pin"] * n["pins"]
                         - cap_fit["values"]["via"] * n["vias"]) / n["routed_um"] for n in members]
                single[(layer, side)] = (len(members), percentile(caps, 0.5))

    rows = []
    for layer in LAYERS[1:5]:
        for side in ("open", "macro"):
            key = f"{layer} {side}"
            if side == "macro" and key not in cap_fit["values"]:
                continue
            cap = cap_fit["values"].get(key, 0.0)
            res = res_fit["values"].get(f"{layer} open", 0.0)
            count, median = single.get((layer, side), (0, float("nan")))
            rows.append([key, f"{cap * 1e3 / 1e3:.4f}", f"{platform[layer][1]:.4f}",
                         f"{count}", f"{median:.4f}" if count else "n/a",
                         f"{res:.3f}", f"{platform[layer][0]:.3f}"])
    text = rst_table(["layer", "fit fF/um", "setRC fF/um", "single-layer nets", "their median fF/um",
                      "fit ohm/um", "setRC ohm/um"], rows)
    text += (f"\n\nCapacitance fit over {cap_fit['count']} routed nets: R^2 {cap_fit['r2']:.3f}, "
             f"RMS residual {cap_fit['rms']:.2f} fF, relative residual 10th-90th percentile "
             f"{cap_fit['residual_p10']:+.2f} to {cap_fit['residual_p90']:+.2f}. Also fitted: "
             f"{cap_fit['values']['via']:.3f} fF per via, {cap_fit['values']['pin']:.3f} fF per pin, "
             f"Metal1 {cap_fit['values']['Metal1 open']:.4f} fF/um.\n"
             f"Resistance fit over {res_fit['count']} routed nets: R^2 {res_fit['r2']:.3f}, "
             f"RMS residual {res_fit['rms']:.1f} ohm, relative residual 10th-90th percentile "
             f"{res_fit['residual_p10']:+.2f} to {res_fit['residual_p90']:+.2f}, "
             f"{res_fit['values']['via']:.2f} ohm per via, "
             f"Metal1 {res_fit['values']['Metal1 open']:.3f} ohm/um.\n"
             "Single-layer nets have at least 80% and 20 um of their routed length on the layer "
             "and side; their capacitance per length has the fitted via and pin terms taken off.")
    section(f"Per-layer RC of the nominal extraction ({args.spef_prefix}.spef)", text)

    # Layer mix for set_wire_rc
    mix = {}
    for kind, members in (("signal", [n for n in routed if n["is_clock"] != "1"]),
                          ("clock", [n for n in routed if n["is_clock"] == "1"])):
        totals = {layer: sum(float(n[f"{layer}_open_um"]) + float(n[f"{layer}_macro_um"])
                             for n in members) for layer in LAYERS[1:5]}
        whole = sum(totals.values()) or 1.0
        mix[kind] = {layer: value / whole for layer, value in totals.items()}
    # Clock nets are meant for Metal4 and Metal5 only, so their wire RC mixes those two
    clock_upper = mix["clock"]["Metal4"] + mix["clock"]["Metal5"]
    wire_mix = {"signal": mix["signal"],
                "clock": {layer: (mix["clock"][layer] / clock_upper if layer in ("Metal4", "Metal5") else 0.0)
                          for layer in mix["clock"]}}
    metal5_total = sum(float(n["Metal5_open_um"]) + float(n["Metal5_macro_um"]) for n in routed)
    metal5_macro = sum(float(n["Metal5_macro_um"]) for n in routed)
    blend = metal5_macro / metal5_total if metal5_total else 0.0
    report.append("Routed layer mix (Metal2 to Metal5): " + "; ".join(
        f"{kind} " + ", ".join(f"{layer} {share:.0%}" for layer, share in weights.items())
        for kind, weights in mix.items()) + f". Metal5 over macros: {blend:.1%} of Metal5 length.")
    report.append("")
    over_macro = sum(1 for n in routed if float(n["Metal5_macro_um"]) >= OVER_MACRO_UM)
    report.append(f"{over_macro} nets run at least {OVER_MACRO_UM:.0f} um over a macro on Metal5, so "
                  "the over-macro Metal5 value rests on too few nets to use in an estimate.")
    report.append("")
    if args.fit_tcl:
        write_fit_tcl(args.fit_tcl, cap_fit, res_fit, platform, wire_mix, args.run)

    # Attribution runs
    variants = [v for v in args.variants.split(",") if v]
    if variants:
        rows = []
        shift_rows = []
        corner_rows = []
        critical_setup = [name for name, _ in sorted(
            ((n, v[0]) for n, v in extract_ends.items() if v[0] is not None), key=lambda x: x[1])[:100]]
        critical_hold = [name for name, _ in sorted(
            ((n, v[1]) for n, v in extract_ends.items() if v[1] is not None), key=lambda x: x[1])[:100]]
        for tag in [args.estimate] + variants:
            variant_slow = read_spef(os.path.join(args.out, f"{tag}_slow.spef"))
            variant_fast = read_spef(os.path.join(args.out, f"{tag}_fast.spef"))
            corner = [ratio(variant_slow[n][0], variant_fast[n][0]) for n in variant_slow if n in variant_fast]
            corner_rows.append([tag, stats(corner)])
            medians = [row[2].split()[0] for row in class_rows(nets, extract_slow, variant_slow)]
            rows.append([tag] + medians)
            ends = endpoint_table(args, tag)
            moved = endpoint_shift(ends, extract_ends)
            setup = [s[0] for s in moved["setup"]]
            hold = [s[0] for s in moved["hold"]]
            critical = [extract_ends[n][0] - ends[n][0] for n in critical_setup if n in ends and ends[n][0] is not None]
            critical_min = [extract_ends[n][1] - ends[n][1] for n in critical_hold if n in ends and ends[n][1] is not None]
            shift_rows.append([tag, f"{worst(ends, 0):+.3f}", f"{percentile(setup, 0.5):+.3f}",
                               f"{percentile(critical, 0.5):+.3f}", f"{min(setup):+.3f}",
                               f"{worst(ends, 1):+.3f}", f"{percentile(hold, 0.5):+.3f}",
                               f"{percentile(critical_min, 0.5):+.3f}", f"{min(hold):+.3f}"])
        text = rst_table(["estimate"] + CLASS_ORDER, rows)
        text += "\n\nMedian cap ratio (extracted slow over estimated slow) per class.\n\n"
        text += rst_table(["estimate", "worst setup", "median setup shift", "critical setup shift",
                           "worst setup shift", "worst hold", "median hold shift",
                           "critical hold shift", "worst hold shift"], shift_rows)
        text += ("\n\nCritical shifts are medians over the extraction's 100 worst endpoints. "
                 "The corner check below is each estimate's net capacitance at slow over fast "
                 "(1.27 where the corner scale is applied, 1.00 where it is not).\n\n")
        text += rst_table(["estimate", "slow/fast cap"], corner_rows)
        text += (f"\n\nShifts are extracted minus estimated slack per endpoint. The extraction "
                 f"reads worst setup {worst(extract_ends, 0):+.3f} ns (slow) and worst hold "
                 f"{worst(extract_ends, 1):+.3f} ns (fast).")
        section("Attribution", text)

    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    log(f"report written to {args.report}")


if __name__ == "__main__":
    main()
