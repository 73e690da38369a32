#!/usr/bin/env python3
# Standard-cell Liberty revision comparison

import argparse
import fnmatch
import itertools
import os
import re
import sys
import textwrap

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
KIT_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]

FUNCTION_ATTRS = {"function", "next_state", "clocked_on", "clocked_on_also", "clear", "preset",
                  "enable", "enable_also", "data_in", "three_state", "x_function", "when",
                  "state_function"}
CAP_ATTRS = {"capacitance", "rise_capacitance", "fall_capacitance"}
LIMIT_ATTRS = {"max_transition", "max_capacitance", "max_fanout", "min_transition",
               "min_capacitance", "min_fanout", "fanout_load"}
TIMING_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
                 "rise_constraint", "fall_constraint"}
POWER_TABLES = {"rise_power", "fall_power", "power"}

# Elements below this magnitude (library units) carry no relative difference
RELATIVE_FLOOR = 0.001


def resolve(path):
    return path.replace("$FLOW_HOME", FLOW_HOME).replace("$PDK_ROOT", PDK_ROOT)


def log(message):
    print("liberty_diff: " + message, file=sys.stderr, flush=True)


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


SKIP = re.compile(r"(?:\s+|\\\r?\n)*")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.\-]*")
VALUE = re.compile(r'\s*("(?:[^"\\]|\\[\s\S])*"|[^;\n}]*?)\s*(?:;|(?=\n)|(?=}))')
ARGS = re.compile(r'\(((?:"(?:[^"\\]|\\[\s\S])*"|[^()"])*)\)')
ARG_ITEM = re.compile(r'\s*("(?:[^"\\]|\\[\s\S])*"|[^,]*?)\s*(?:,|$)')


def split_args(text):
    text = text.strip()
    if not text:
        return []
    items = []
    position = 0
    while position <= len(text):
        match = ARG_ITEM.match(text, position)
        items.append(match.group(1).strip('"'))
        if match.end() == position or match.end() >= len(text):
            break
        position = match.end()
    return items


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    root = Group("root", [])
    stack = [root]
    position = SKIP.match(text, 0).end()
    while position < len(text):
        if text[position] == "}":
            stack.pop()
            position = SKIP.match(text, position + 1).end()
            continue
        if text[position] == ";":
            position = SKIP.match(text, position + 1).end()
            continue
        match = NAME.match(text, position)
        if not match:
            raise ValueError("%s: cannot read at offset %d: %r" % (path, position, text[position:position + 40]))
        name = match.group(0)
        position = SKIP.match(text, match.end()).end()
        if text[position] == ":":
            value = VALUE.match(text, position + 1)
            stack[-1].attrs[name] = " ".join(value.group(1).strip('"').replace("\\\n", " ").split())
            position = value.end()
        elif text[position] == "(":
            args = ARGS.match(text, position)
            if not args:
                raise ValueError("%s: unbalanced arguments at offset %d" % (path, position))
            items = split_args(args.group(1).replace("\\\n", " "))
            position = SKIP.match(text, args.end()).end()
            if position < len(text) and text[position] == "{":
                group = Group(name, items)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(name, []).append(items)
        else:
            raise ValueError("%s: unexpected %r after %s at offset %d" % (path, text[position], name, position))
        position = SKIP.match(text, position).end()
    if len(stack) != 1:
        raise ValueError("%s: unbalanced braces" % path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("%s: expected one library group, found %d" % (path, len(libraries)))
    return libraries[0]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            take()
            node = ("const", token == "1")
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("var", take())
        else:
            raise ValueError("cannot read function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                node = ("and", node, primary())
            elif token is not None and token not in ("|", "+", "^", ")"):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if index[0] != len(tokens):
        raise ValueError("trailing text in function %r" % text)
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(tree, names):
    return tuple(evaluate(tree, dict(zip(names, bits)))
                 for bits in itertools.product((False, True), repeat=len(names)))


def same_function(old, new):
    old_tree, new_tree = parse_function(old), parse_function(new)
    names = sorted(variables(old_tree) | variables(new_tree))
    return truth_table(old_tree, names) == truth_table(new_tree, names)


def function_key(text):
    if not text:
        return ""
    tree = parse_function(text)
    names = sorted(variables(tree))
    table = truth_table(tree, names)

    # Keep only the inputs that the function depends on
    kept = []
    for position, name in enumerate(names):
        stride = 2 ** (len(names) - 1 - position)
        if any(table[index] != table[index + stride] for index in range(len(table)) if not index & stride):
            kept.append(name)
    fixed = {name: False for name in names}
    bits = []
    for values in itertools.product((False, True), repeat=len(kept)):
        fixed.update(zip(kept, values))
        bits.append("1" if evaluate(tree, fixed) else "0")
    return "%s:%s" % (",".join(kept), "".join(bits))


def sdf_normal(text):
    return re.sub(r"\s+", "", text.replace("&&", "&").replace("||", "|"))


# Comparison

class Difference:
    def __init__(self, category, path, name, old, new, absolute=None, relative=None):
        self.category = category
        self.path = path
        self.name = name
        self.old = old
        self.new = new
        self.absolute = absolute
        self.relative = relative
        self.spread = None


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def numbers(rows):
    values = []
    for row in rows:
        for item in row:
            values.extend(float(part) for part in item.replace(",", " ").split())
    return values


def numeric_change(old_values, new_values):
    absolute = 0.0
    relative = 0.0
    for old, new in zip(old_values, new_values):
        change = abs(new - old)
        absolute = max(absolute, change)
        if abs(old) >= RELATIVE_FLOOR:
            relative = max(relative, change / abs(old))
    return absolute, relative


def group_key(group):
    kind = group.kind
    if kind == "timing":
        return (kind, group.attr("related_pin", ""), group.attr("timing_type", "combinational"),
                function_key(group.attr("when", "")))
    if kind == "internal_power":
        return (kind, group.attr("related_pin", ""), group.attr("related_pg_pin", ""),
                function_key(group.attr("when", "")))
    if kind == "leakage_power":
        return (kind, group.attr("related_pg_pin", ""), function_key(group.attr("when", "")))
    if kind in TIMING_TABLES or kind in POWER_TABLES:
        return (kind,)
    return (kind,) + tuple(group.args)


def label(group):
    if group.kind == "timing":
        text = "timing %s %s" % (group.attr("related_pin", "-"), group.attr("timing_type", "combinational"))
        return text + (" when %s" % group.attr("when") if group.attr("when") else "")
    if group.kind in ("internal_power", "leakage_power"):
        text = group.kind
        if group.attr("related_pin"):
            text += " " + group.attr("related_pin")
        return text + (" when %s" % group.attr("when") if group.attr("when") else "")
    if group.args and group.kind not in TIMING_TABLES and group.kind not in POWER_TABLES:
        return "%s %s" % (group.kind, ",".join(group.args))
    return group.kind


def keyed(groups):
    table = {}
    order = []
    for group in groups:
        key = group_key(group)
        count = 0
        while key + (count,) in table:
            count += 1
        table[key + (count,)] = group
        order.append(key + (count,))
    return table, order


def compare_attr(name, old, new, path, context):
    if old is None or new is None:
        return Difference("attribute", path, name, old, new)
    if old == new:
        return None
    if name in FUNCTION_ATTRS:
        try:
            same = same_function(old, new)
        except ValueError:
            same = False
        return Difference("syntax" if same else "function", path, name, old, new)
    if name == "table" and context == "statetable":
        return Difference("function", path, name, old, new)
    if name == "sdf_cond":
        return Difference("syntax" if sdf_normal(old) == sdf_normal(new) else "attribute", path, name, old, new)
    old_number, new_number = number(old), number(new)
    if old_number is None or new_number is None:
        return Difference("attribute", path, name, old, new)
    absolute, relative = numeric_change([old_number], [new_number])
    if name in CAP_ATTRS and context == "pin":
        category = "pin_cap"
    elif name in LIMIT_ATTRS:
        category = "limit"
    elif name == "area":
        category = "area"
    elif name == "cell_leakage_power":
        category = "leakage"
    elif name == "value" and context == "leakage_power":
        category = "leakage_state"
    else:
        category = "attribute"
    return Difference(category, path, name, old, new, absolute, relative)


def compare_complex(name, old_rows, new_rows, path, context, parent):
    if old_rows is None or new_rows is None:
        return [Difference("attribute", path, name, old_rows, new_rows)]
    if old_rows == new_rows:
        return []
    try:
        old_values, new_values = numbers(old_rows), numbers(new_rows)
    except ValueError:
        return [Difference("attribute", path, name, old_rows, new_rows)]
    if len(old_values) != len(new_values):
        return [Difference("shape", path, name, len(old_values), len(new_values))]
    absolute, relative = numeric_change(old_values, new_values)
    if absolute == 0.0:
        return []
    if name == "values":
        category = {"timing": "timing_table", "internal_power": "power_table"}.get(parent, "table")
    elif name.startswith("index_"):
        category = "index"
    elif name.endswith("capacitance_range"):
        category = "cap_range"
    else:
        category = "attribute"
    return [Difference(category, path, name, old_rows, new_rows, absolute, relative)]


def compare_groups(old, new, path, parent="", skip_cells=False):
    differences = []
    for name in sorted(set(old.attrs) | set(new.attrs)):
        difference = compare_attr(name, old.attrs.get(name), new.attrs.get(name), path, old.kind)
        if difference:
            differences.append(difference)
    for name in sorted(set(old.complex) | set(new.complex)):
        found = compare_complex(name, old.complex.get(name), new.complex.get(name), path, old.kind, parent)
        for item in found:
            if item.category == "cap_range" and number(new.attr(name[:-len("_range")])):
                nominal = number(new.attr(name[:-len("_range")]))
                low, high = numbers(new.complex[name])
                item.spread = (1.0 - low / nominal, high / nominal - 1.0)
        differences += found
    if old.args != new.args:
        table = old.kind in TIMING_TABLES or old.kind in POWER_TABLES
        differences.append(Difference("template" if table else "attribute", path, "group argument",
                                      old.args, new.args))
    old_groups = [group for group in old.groups if not (skip_cells and group.kind == "cell")]
    new_groups = [group for group in new.groups if not (skip_cells and group.kind == "cell")]
    old_table, old_order = keyed(old_groups)
    new_table, new_order = keyed(new_groups)
    for key in old_order + [key for key in new_order if key not in old_table]:
        before, after = old_table.get(key), new_table.get(key)
        inner = "%s/%s" % (path, label(before or after)) if path else label(before or after)
        if before is None or after is None:
            kind = (before or after).kind
            category = {"pin": "pin", "bus": "pin", "timing": "arc"}.get(kind, "group")
            differences.append(Difference(category, inner, kind, "present" if before else "absent",
                                          "present" if after else "absent"))
            continue
        differences += compare_groups(before, after, inner, old.kind)
    return differences


# Cell list

def netlist_masters(path):
    masters = set()
    instance = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}
    defined = set()
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
            elif line.startswith("module "):
                defined.add(line.split()[1].split("(")[0])
    return masters - defined


def footprints(library):
    classes = {}
    for cell in library.groups:
        if cell.kind == "cell":
            classes.setdefault(cell.attr("cell_footprint", cell.args[0]), set()).add(cell.args[0])
    return classes


def footprint_mates(libraries, cells):
    mates = set(cells)
    for library in libraries:
        for members in footprints(library).values():
            if members & cells:
                mates |= members
    return mates


def footprint_changes(old, new):
    old_classes = {frozenset(members) for members in footprints(old).values()}
    new_classes = {frozenset(members) for members in footprints(new).values()}
    merged = [sorted(members) for members in new_classes - old_classes
              if all(part <= members for part in old_classes if part & members)]
    split = [sorted(members) for members in old_classes - new_classes
             if all(part <= members for part in new_classes if part & members)]
    other = len(new_classes - old_classes) - len(merged)
    return sorted(merged), sorted(split), other


# Report

def percent(value):
    if not value:
        return "-"
    return "%.2g%%" % (100.0 * value)


def shown(value):
    if isinstance(value, list):
        return "(" + "; ".join(", ".join(row) for row in value) + ")"
    return "absent" if value is None else str(value)


def header_lines(tag, path, library):
    lines = ["  %s: %s" % (tag, path),
             "    library %s, revision %s, date %s" % (
                 library.args[0], re.sub(r"^\$Revision:\s*|\s*\$$", "", library.attr("revision", "-")),
                 re.sub(r"^\$Date:\s*|\s*\$$", "", library.attr("date", "-"))),
             "    nom_process %s, nom_voltage %s V, nom_temperature %s C" % (
                 library.attr("nom_process", "-"), library.attr("nom_voltage", "-"),
                 library.attr("nom_temperature", "-"))]
    for group in library.groups:
        if group.kind == "operating_conditions":
            lines.append("    operating_conditions %s: process %s, voltage %s V, temperature %s C" % (
                group.args[0], group.attr("process", "-"), group.attr("voltage", "-"),
                group.attr("temperature", "-")))
    return lines


def short_path(path):
    parts = path.split("/")[1:]
    return ", ".join(re.sub(r"^timing ", "from ", re.sub(r"^pin ", "pin ", part)) for part in parts)


def short_pin(path):
    parts = path.split("/")
    return "%s %s" % (parts[0].split()[1], parts[1].split()[1])


def cell_summary(name, differences):
    by = {}
    for difference in differences:
        by.setdefault(difference.category, []).append(difference)
    timing = by.get("timing_table", [])
    worst = max(timing, key=lambda item: item.absolute) if timing else None

    def largest(*categories):
        values = [item.relative for category in categories for item in by.get(category, [])]
        return max(values) if values else None

    kinds = {}
    for item in timing:
        kind = {"cell": "delay", "rise": "transition", "fall": "transition"}.get(
            item.path.rsplit("/", 1)[1].split("_")[0], "constraint")
        if "constraint" in item.path.rsplit("/", 1)[1]:
            kind = "constraint"
        if item.absolute > kinds.get(kind, (0.0, None))[0]:
            kinds[kind] = (item.absolute, item)

    return {
        "name": name,
        "kinds": kinds,
        "structure": len(by.get("pin", [])) + len(by.get("arc", [])) + len(by.get("group", [])),
        "function": len(by.get("function", [])),
        "limit": len(by.get("limit", [])),
        "cap": largest("pin_cap"),
        "area": by["area"][0] if "area" in by else None,
        "leakage": largest("leakage", "leakage_state"),
        "timing_abs": worst.absolute if worst else 0.0,
        "timing_rel": largest("timing_table") or 0.0,
        "worst": short_path(worst.path) if worst else "",
        "power_rel": largest("power_table"),
    }


NOTES = {"syntax": "same function, written differently", "function": "FUNCTION CHANGED",
         "limit": "LIMIT CHANGED", "pin": "PIN SET CHANGED", "arc": "ARC SET CHANGED",
         "group": "GROUP SET CHANGED", "shape": "TABLE SHAPE CHANGED", "cap_range": "",
         "index": "table index values", "template": "table template", "attribute": ""}
TABLE_CATEGORIES = ("timing_table", "power_table", "pin_cap", "leakage", "leakage_state", "area")


def beyond_tables(differences):
    groups = {}
    for difference in differences:
        if difference.category in TABLE_CATEGORIES:
            continue
        if difference.old is None or difference.old == "absent":
            change = "added"
        elif difference.new is None or difference.new == "absent":
            change = "removed"
        else:
            change = "changed"
        groups.setdefault((difference.category, difference.name, change), []).append(difference)
    lines = []
    if any(key[0] == "cap_range" for key in groups):
        lines += ["  OpenSTA loads a pin with the upper bound of its capacitance range in max delay",
                  "  calculation and with the lower bound in min delay calculation."]
    for (category, name, change), items in sorted(groups.items()):
        cells = sorted({item.path.split("/")[0].split()[1] for item in items})
        note = NOTES.get(category, category)
        lines.append("  %s %s on %d items in %d cells%s" % (name, change, len(items), len(cells),
                                                            ", " + note if note else ""))
        if category == "cap_range":
            single = sum(1 for item in items if numbers(item.old)[0] == numbers(item.old)[1])
            spread = sorted((item for item in items if item.spread), key=lambda item: item.spread[1])
            lowest = max(spread, key=lambda item: item.spread[0])
            middle = spread[len(spread) // 2].spread[1]
            lines.append("      old: %d of %d ranges are the single value of the pin's %s" % (
                single, len(items), name[:-len("_range")]))
            lines.append("      new: upper bound median %.1f%%, largest %.1f%% above it (%s)" % (
                100 * middle, 100 * spread[-1].spread[1], short_pin(spread[-1].path)))
            lines.append("           lower bound median %.1f%%, largest %.1f%% below it (%s)" % (
                100 * sorted(item.spread[0] for item in spread)[len(spread) // 2], 100 * lowest.spread[0],
                short_pin(lowest.path)))
            continue
        examples = []
        for item in items:
            example = "%s -> %s" % (shown(item.old), shown(item.new))
            if example not in examples:
                examples.append(example)
        if category in ("function", "limit", "pin", "arc", "group", "shape"):
            for item in items:
                lines.append("      %s: %s -> %s" % (item.path, shown(item.old), shown(item.new)))
            continue
        lines += ["      " + example for example in examples[:3]]
        if len(examples) > 3:
            lines.append("      and %d more" % (len(examples) - 3))
    return lines or ["  none"]


def compare_corner(corner, old_path, new_path, cells, lines):
    log("reading %s" % old_path)
    old = read_liberty(resolve(old_path))
    log("reading %s" % new_path)
    new = read_liberty(resolve(new_path))
    title = "Corner %s" % corner
    lines += ["", title, "-" * len(title), ""]
    lines += header_lines("old", old_path, old)
    lines += header_lines("new", new_path, new)

    # Library level: units, defaults, conditions, templates, wire loads
    library = [item for item in compare_groups(old, new, "", skip_cells=True)
               if item.name not in ("date", "revision")]
    lines += ["", "Library level (units, defaults, operating conditions, table templates, wire loads):"]
    for item in library:
        lines.append("  %s %s: %s -> %s" % (item.path or "library", item.name, shown(item.old), shown(item.new)))
    if not library:
        lines.append("  identical apart from date and revision")
    old_cells = {group.args[0]: group for group in old.groups if group.kind == "cell"}
    new_cells = {group.args[0]: group for group in new.groups if group.kind == "cell"}
    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))
    lines.append("  cells: %d old, %d new, only in old: %s, only in new: %s" % (
        len(old_cells), len(new_cells), ", ".join(only_old) or "none", ", ".join(only_new) or "none"))
    merged, split, other = footprint_changes(old, new)
    if not merged and not split and not other:
        lines.append("  cell_footprint classes: the same cells share a footprint in both")
    for members in merged:
        lines.append("  cell_footprint classes merged in new: %s" % " ".join(members))
    for members in split:
        lines.append("  cell_footprint class SPLIT in new: %s" % " ".join(members))
    if other:
        lines.append("  cell_footprint classes regrouped otherwise: %d" % other)

    # Cells of the design
    summaries = []
    rest = []
    used = []
    for name in sorted(set(old_cells) & set(new_cells)):
        differences = compare_groups(old_cells[name], new_cells[name], "cell " + name)
        if name in cells:
            summaries.append(cell_summary(name, differences))
            used += differences
        else:
            rest.append(cell_summary(name, differences))
    missing = sorted(name for name in cells if name not in old_cells or name not in new_cells)

    lines += ["", "Cells of the design (%d). Counts of pin and arc, function and limit differences;" % len(summaries),
              "largest relative change of pin capacitance, leakage, timing and power tables; largest",
              "absolute timing-table change (ns) and its table. A dash is no change.", "",
              "  %-20s %4s %4s %4s %7s %6s %7s %7s %9s %7s  %s" % (
                  "cell", "arcs", "func", "lim", "pincap", "area", "leak", "power", "timing", "timing",
                  "largest timing change")]
    for item in summaries:
        area = item["area"]
        lines.append("  %-20s %4s %4s %4s %7s %6s %7s %7s %9s %7s  %s" % (
            item["name"], item["structure"] or "-", item["function"] or "-", item["limit"] or "-",
            percent(item["cap"]), "%s>%s" % (area.old, area.new) if area else "-", percent(item["leakage"]),
            percent(item["power_rel"]), "%.4f" % item["timing_abs"] if item["timing_abs"] else "-",
            percent(item["timing_rel"]), item["worst"]))
    if missing:
        lines += ["", "  Not cells of this library, not compared: %s" % ", ".join(missing)]

    changed = [item for item in summaries if item["timing_abs"]]
    lines += ["", "Summary for the cells of the design:",
              "  %d of %d cells have a timing table that changed" % (len(changed), len(summaries))]
    if changed:
        worst = max(changed, key=lambda item: item["timing_abs"])
        relative = max(changed, key=lambda item: item["timing_rel"])
        lines += ["  largest change %.4f ns: %s, %s" % (worst["timing_abs"], worst["name"], worst["worst"]),
                  "  largest relative change %s: %s" % (percent(relative["timing_rel"]), relative["name"])]
    for kind in ("delay", "transition", "constraint"):
        found = [(item["kinds"][kind][0], item["name"], item["kinds"][kind][1]) for item in summaries
                 if kind in item["kinds"]]
        if found:
            value, cell, difference = max(found, key=lambda entry: entry[0])
            lines.append("  largest %s-table change %.4f ns: %s, %s" % (kind, value, cell, short_path(difference.path)))
    for key, text in (("cap", "pin capacitance"), ("leakage", "leakage")):
        values = [item[key] for item in summaries if item[key]]
        lines.append("  %s changed on %d cells, at most %s" % (text, len(values), percent(max(values, default=0))))
    areas = [item for item in summaries if item["area"]]
    lines.append("  area changed on %d cells" % len(areas))

    lines += ["", "Differences beyond table values, cells of the design:"]
    lines += beyond_tables(used)

    # The rest of the library
    lines += ["", "Other cells of the library (%d):" % len(rest)]
    hits = [item for item in rest if item["structure"] or item["function"] or item["limit"]]
    lines.append("  pin, arc, function or limit differences: %s" % (
        ", ".join(item["name"] for item in hits) or "none"))
    changed = [item for item in rest if item["timing_abs"]]
    lines.append("  %d cells have a timing table that changed%s" % (
        len(changed), ": " + ", ".join(item["name"] for item in changed) if changed else ""))
    if changed:
        worst = max(changed, key=lambda item: item["timing_abs"])
        lines.append("  largest change %.4f ns: %s, %s, largest relative change %s" % (
            worst["timing_abs"], worst["name"], worst["worst"], percent(max(item["timing_rel"] for item in changed))))

    return [item for item in used if item.category in ("function", "limit", "pin", "arc", "group", "shape")]


def main():
    parser = argparse.ArgumentParser(description="Compare two revisions of the standard-cell Liberty.")
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist whose masters are compared")
    parser.add_argument("--cells", nargs="*", default=[], help="further cell names or glob patterns")
    parser.add_argument("--footprint-mates", action="store_true",
                        help="add every cell that shares a cell_footprint with a listed cell")
    parser.add_argument("--old-dir", default=PLATFORM_LIB)
    parser.add_argument("--new-dir", default=KIT_LIB)
    parser.add_argument("--corner", action="append", help="corner suffix of the file names (default: slow and fast)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    corners = args.corner or CORNERS

    # Collect the cells
    cells = set()
    for path in args.netlist:
        found = netlist_masters(path)
        log("%s: %d masters" % (path, len(found)))
        cells |= found
    first = [read_liberty(resolve("%s/sg13g2_stdcell_%s.lib" % (folder, corners[0])))
             for folder in (args.old_dir, args.new_dir)]
    names = sorted(cell.args[0] for cell in first[1].groups if cell.kind == "cell")
    for pattern in args.cells:
        matched = fnmatch.filter(names, pattern)
        if not matched:
            raise SystemExit("liberty_diff: no cell matches %s" % pattern)
        cells |= set(matched)
    listed = len(cells)
    if args.footprint_mates:
        cells = footprint_mates(first, cells)
    if not cells:
        raise SystemExit("liberty_diff: no cells given")
    log("%d cells listed, %d with their footprint mates" % (listed, len(cells)))

    words = ["python3", "scripts/liberty_diff.py"] + [
        "'%s'" % item if any(ch in item for ch in "*?[") else item for item in sys.argv[1:]]
    command = textwrap.wrap(" ".join(words), 92, break_long_words=False, break_on_hyphens=False)
    about = ("The cells compared are the masters of the netlists named in the command and the cells "
             "given with --cells%s. Relative changes are taken against the old value, for elements of at "
             "least %g in library units (ns, pF, pW). Functions, when conditions and sdf_cond are compared "
             "by truth table. Arcs are matched by related pin, timing type and the truth table of their "
             "when condition." % (", with every cell that shares a cell_footprint with one of them"
                                  if args.footprint_mates else "", RELATIVE_FLOOR))
    lines = ["Standard-cell Liberty of IHP SG13G2, revision comparison",
             "",
             "Generated by scripts/liberty_diff.py with the command below. Do not edit by hand.",
             ""]
    lines += ["  " + part + (" \\" if index < len(command) - 1 else "") for index, part in enumerate(command)]
    lines += [""] + textwrap.wrap(about, 96)

    breaking = []
    for corner in corners:
        old_path = "%s/sg13g2_stdcell_%s.lib" % (args.old_dir, corner)
        new_path = "%s/sg13g2_stdcell_%s.lib" % (args.new_dir, corner)
        breaking += compare_corner(corner, old_path, new_path, cells, lines)

    lines += ["", "Verdict", "-------", ""]
    if breaking:
        lines.append("%d pin, arc, function, limit or table-shape differences on the cells of the design."
                     % len(breaking))
    else:
        lines.append("No pin, arc, function, limit or table-shape difference on the cells of the design.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("wrote %s, %d pin, arc, function, limit or shape differences" % (args.output, len(breaking)))


if __name__ == "__main__":
    main()
