#!/usr/bin/env python3
"""Compare the hand-off views of an earlier release with the ones just built.

usage: compare_views.py [--base-label TEXT] BASE_FOLDER NEW_FOLDER REPORT.txt ARCS.tsv PINS.tsv

The outline, pins, ports and clocks must be equal, and every difference there is a FAIL line and
exit status 1. Timing, capacitance, the rest of the SDC and the scan chains are reported.
"""
import argparse
import difflib
import os
import re
import sys

REQUIRED = ["are_slice.lef", "are_slice.sdc", "are_slice_SS.lib", "are_slice_TT.lib", "are_slice_FF.lib"]
VIEW_PATTERN = re.compile(r"^are_slice(\.lef|\.scan_chains\.txt|(_\w+)?\.sdc|_\w+\.lib)$")
GROUPS = ["s_axis_*", "m_axis_*", "ring_*", "scan_*", "other"]
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
TOP_ARCS = 10
TOP_PINS = 5
DIFF_LINES = 30
LINE_WIDTH = 150


class ViewError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a number")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def short(line):
    line = line.rstrip("\n")
    if len(line) > LINE_WIDTH:
        return line[:LINE_WIDTH] + f" ... ({len(line)} characters)"
    return line


def port_group(pin):
    for group in GROUPS[:-1]:
        if pin.startswith(group[:-1]):
            return group
    return "other"


# lef

def read_lef(path):
    text = open(path).read()
    name = os.path.basename(path)
    tokens = [(match.group(), match.start()) for match in re.finditer(r"#[^\n]*|;|[^\s;]+", text)
              if not match.group().startswith("#")]
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        return f"{name} line {line_of(text, offset)}"

    def take(count):
        nonlocal position
        words = [token for token, _ in tokens[position:position + count]]
        position += count
        return words

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position][0] != ";":
            words.append(tokens[position][0])
            position += 1
        if position >= len(tokens):
            raise ViewError(f"{where()}: {' '.join(words[:3])} has no closing semicolon")
        position += 1
        return words

    def shapes(block, label):
        layer = None
        while position < len(tokens):
            if tokens[position][0] == "END":
                take(1)
                return
            location = where()
            words = statement()
            head = words[0] if words else ""
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise ViewError(f"{location}: RECT needs four coordinates")
                x1, y1, x2, y2 = (round(number(value, location) * database) for value in values)
                block.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif head in ("POLYGON", "VIA", "WIDTH", "CLASS"):
                block.append((layer, head, tuple(words[1:])))
            else:
                raise ViewError(f"{location}: {head} is not understood in {label}")
        raise ViewError(f"{name}: {label} is not closed")

    def pin_block(pin_name):
        pin = {"DIRECTION": None, "USE": None, "other": [], "shapes": []}
        while position < len(tokens):
            head = tokens[position][0]
            location = where()
            if head == "END":
                words = take(2)
                if words[1:] != [pin_name]:
                    raise ViewError(f"{location}: END {' '.join(words[1:])} closes PIN {pin_name}")
                return pin
            if head == "PORT":
                take(1)
                shapes(pin["shapes"], f"a PORT of {pin_name}")
                continue
            words = statement()
            if head in ("DIRECTION", "USE"):
                pin[head] = " ".join(words[1:])
            elif head in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                          "GROUNDSENSITIVITY") or head.startswith("ANTENNA"):
                pin["other"].append(" ".join(words))
            else:
                raise ViewError(f"{location}: {head} is not understood in PIN {pin_name}")
        raise ViewError(f"{name}: PIN {pin_name} is not closed")

    def macro_block(macro_name):
        macro = {"name": macro_name, "outline": {}, "pins": {}, "obs": [], "other": []}
        while position < len(tokens):
            head = tokens[position][0]
            location = where()
            if head == "END":
                words = take(2)
                if words[1:] != [macro_name]:
                    raise ViewError(f"{location}: END {' '.join(words[1:])} closes MACRO {macro_name}")
                return macro
            if head == "PIN":
                pin_name = take(2)[1]
                if pin_name in macro["pins"]:
                    raise ViewError(f"{location}: pin {pin_name} is defined twice")
                macro["pins"][pin_name] = pin_block(pin_name)
                continue
            if head == "OBS":
                take(1)
                shapes(macro["obs"], "OBS")
                continue
            words = statement()
            if head in ("CLASS", "SYMMETRY", "FOREIGN", "SITE"):
                macro["outline"][head] = " ".join(words[1:])
            elif head == "ORIGIN" and len(words) == 3:
                macro["outline"][head] = " ".join(f"{number(word, location):g}" for word in words[1:])
            elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["outline"][head] = f"{number(words[1], location):g} BY {number(words[3], location):g}"
            elif head == "PROPERTY":
                macro["other"].append(" ".join(words))
            else:
                raise ViewError(f"{location}: {head} is not understood in MACRO {macro_name}")
        raise ViewError(f"{name}: MACRO {macro_name} is not closed")

    database = 1000
    macros = []
    closed = False
    while position < len(tokens):
        head = tokens[position][0]
        location = where()
        if closed:
            raise ViewError(f"{location}: {head} follows END LIBRARY")
        if head == "UNITS":
            take(1)
            while position < len(tokens) and tokens[position][0] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    database = int(number(words[2], where()))
                else:
                    raise ViewError(f"{where()}: {' '.join(words[:2])} is not understood in UNITS")
            if take(2) != ["END", "UNITS"]:
                raise ViewError(f"{location}: UNITS is not closed")
        elif head == "MACRO":
            macros.append(macro_block(take(2)[1]))
        elif head == "END":
            if take(2) != ["END", "LIBRARY"]:
                raise ViewError(f"{location}: END outside a block")
            closed = True
        else:
            words = statement()
            if head not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                raise ViewError(f"{location}: {head} is not understood at the top level")
    if len(macros) != 1:
        raise ViewError(f"{name}: {len(macros)} macros, one expected")
    macro = macros[0]
    macro["database"] = database
    return macro


def shapes_text(shapes, database):
    parts = []
    for layer, kind, values in sorted(shapes):
        if kind == "RECT":
            parts.append(f"{layer} ({' '.join(f'{value / database:g}' for value in values)})")
        else:
            parts.append(f"{layer} {kind} ({' '.join(values)})")
    return ", ".join(parts) or "none"


def compare_lef(base, new, out):
    fails = []
    if base["database"] != new["database"]:
        fails.append(f"FAIL lef units: DATABASE MICRONS {base['database']} in base, {new['database']} in new")
    outline = []
    for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
        old_value = base["outline"].get(key, "absent")
        new_value = new["outline"].get(key, "absent")
        outline.append(f"{key} {old_value}")
        if old_value != new_value:
            fails.append(f"FAIL lef outline {key}: {old_value} in base, {new_value} in new")
    for key in ("FOREIGN", "SITE"):
        if base["outline"].get(key) != new["outline"].get(key):
            out.note(f"lef {key}: {base['outline'].get(key, 'absent')} in base, {new['outline'].get(key, 'absent')} in new")
    if base["name"] != new["name"]:
        fails.append(f"FAIL lef macro name: {base['name']} in base, {new['name']} in new")

    base_pins = base["pins"]
    new_pins = new["pins"]
    for name in sorted(set(base_pins) - set(new_pins)):
        fails.append(f"FAIL lef pin {name}: only in base")
    for name in sorted(set(new_pins) - set(base_pins)):
        fails.append(f"FAIL lef pin {name}: only in new")
    others = 0
    for name in sorted(set(base_pins) & set(new_pins)):
        old_pin = base_pins[name]
        new_pin = new_pins[name]
        for key in ("DIRECTION", "USE"):
            if old_pin[key] != new_pin[key]:
                fails.append(f"FAIL lef pin {name} {key.lower()}: {old_pin[key]} in base, {new_pin[key]} in new")
        old_layers = sorted({shape[0] for shape in old_pin["shapes"]})
        new_layers = sorted({shape[0] for shape in new_pin["shapes"]})
        if old_layers != new_layers:
            fails.append(f"FAIL lef pin {name} layer: {' '.join(old_layers)} in base, {' '.join(new_layers)} in new")
        elif sorted(old_pin["shapes"]) != sorted(new_pin["shapes"]):
            fails.append(f"FAIL lef pin {name} shapes: {shapes_text(old_pin['shapes'], base['database'])} in base, "
                         f"{shapes_text(new_pin['shapes'], new['database'])} in new")
        if old_pin["other"] != new_pin["other"]:
            others += 1
    if others:
        out.note(f"lef: {others} pins differ in other attributes (antenna, shape)")
    if sorted(base["obs"]) != sorted(new["obs"]):
        out.note(f"lef obstructions differ: {len(base['obs'])} shapes in base, {len(new['obs'])} in new")
    supplies = sum(1 for pin in new_pins.values() if pin["USE"] in ("POWER", "GROUND"))
    out.equal("lef outline", f"lef outline {', '.join(outline)}", not any(line.startswith("FAIL lef outline") for line in fails))
    out.equal(f"lef {len(base_pins)} pins", f"lef {len(base_pins)} pins ({supplies} supply): name, direction, use, layer and rectangles",
              not any(line.startswith("FAIL lef pin") for line in fails))
    return fails


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups", "offset")

    def __init__(self, kind, args, offset):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []
        self.offset = offset

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def read_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    tokens = [(match.group(), match.start()) for match in LIBERTY_TOKEN.finditer(text)
              if not match.group().startswith("/*")]
    name = os.path.basename(path)

    def fail(index, message):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{name} line {line_of(text, offset)}: {message}")

    def arguments(index):
        values = []
        current = []
        while index < len(tokens) and tokens[index][0] != ")":
            token = tokens[index][0]
            if token == ",":
                values.append(" ".join(current))
                current = []
            elif token in "{}(;:" and len(token) == 1:
                fail(index, f"'{token}' inside an argument list")
            else:
                current.append(unquote(token))
            index += 1
        if index >= len(tokens):
            fail(index, "argument list is not closed")
        if current or values:
            values.append(" ".join(current))
        return values, index + 1

    def body(group, index):
        while True:
            if index >= len(tokens):
                fail(index, f"group {group.kind} is not closed")
            token, offset = tokens[index]
            if token == "}":
                return index + 1
            if token == ";":
                index += 1
                continue
            if index + 1 >= len(tokens):
                fail(index, f"'{token}' ends the file")
            following = tokens[index + 1][0]
            if following == ":":
                if index + 2 >= len(tokens):
                    fail(index, f"attribute {token} has no value")
                if token in group.attributes:
                    fail(index, f"attribute {token} is given twice in {group.kind}")
                group.attributes[token] = unquote(tokens[index + 2][0])
                index += 3
            elif following == "(":
                args, index = arguments(index + 2)
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(token, args, offset)
                    group.groups.append(child)
                    index = body(child, index + 1)
                else:
                    group.complex.setdefault(token, []).append(args)
            else:
                fail(index, f"'{token}' is neither an attribute nor a group")

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise ViewError(f"{name}: does not begin with a library group")
    args, index = arguments(2)
    if index >= len(tokens) or tokens[index][0] != "{":
        fail(index, "library group has no body")
    library = Group("library", args, 0)
    index = body(library, index + 1)
    if index != len(tokens):
        fail(index, "text follows the library group")
    return library, text


def axis(values, where):
    numbers = []
    for value in values:
        numbers.extend(number(item, where) for item in value.replace(",", " ").split())
    return numbers


def read_table(group, templates, where):
    template = group.args[0] if group.args else "scalar"
    axes = []
    for index in (1, 2, 3):
        key = f"index_{index}"
        if key in group.complex:
            axes.append(axis(group.complex[key][0], where))
        elif template != "scalar" and template in templates and key in templates[template]:
            axes.append(templates[template][key])
    if "values" not in group.complex:
        raise ViewError(f"{where}: {group.kind} has no values")
    rows = [axis([row], where) for row in group.complex["values"][0]]
    if len(axes) > 2:
        raise ViewError(f"{where}: {group.kind} has {len(axes)} axes, at most two are compared")
    if not axes:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ViewError(f"{where}: scalar {group.kind} holds {sum(len(row) for row in rows)} values")
        return (), rows[0]
    if len(axes) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != len(axes[0]):
            raise ViewError(f"{where}: {group.kind} has {len(flat)} values for {len(axes[0])} indices")
        return (tuple(axes[0]),), flat
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise ViewError(f"{where}: {group.kind} values do not match its {len(axes[0])} by {len(axes[1])} indices")
    return (tuple(axes[0]), tuple(axes[1])), [value for row in rows for value in row]


def liberty_view(path):
    library, text = read_liberty(path)
    name = os.path.basename(path)
    templates = {}
    for template in library.find("lu_table_template"):
        where = f"{name} line {line_of(text, template.offset)}"
        templates[template.args[0]] = {key: axis(values[0], where) for key, values in template.complex.items()
                                       if key.startswith("index_")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{name}: {len(cells)} cells, one expected")
    cell = cells[0]
    if "area" not in cell.attributes:
        raise ViewError(f"{name}: cell {cell.args[0]} has no area")
    view = {"cell": cell.args[0], "area": number(cell.attributes["area"], name), "area_text": cell.attributes["area"],
            "pins": {}, "arcs": {}}

    def add_pin(group, bus):
        pin = group.args[0]
        direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        if direction is None:
            raise ViewError(f"{name} line {line_of(text, group.offset)}: pin {pin} has no direction")
        capacitance = group.attributes.get("capacitance")
        view["pins"][pin] = {"direction": direction, "capacitance": number(capacitance, name) if capacitance else None}
        for timing in group.find("timing"):
            where = f"{name} line {line_of(text, timing.offset)}"
            key = (pin, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""))
            while key in view["arcs"]:
                key = key[:4] + (key[4] + "+",)
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    tables[table.kind] = read_table(table, templates, where)
            view["arcs"][key] = tables

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            view["pins"][group.args[0]] = {"direction": direction, "capacitance": None, "bus": True}
            for member in group.find("pin"):
                add_pin(member, group)
    return view


def interpolate(axes, values, point):
    if len(axes) == 1:
        return interpolate_line(axes[0], values, point[0])
    width = len(axes[1])
    column = [interpolate_line(axes[1], values[row * width:(row + 1) * width], point[1]) for row in range(len(axes[0]))]
    return interpolate_line(axes[0], column, point[0])


def interpolate_line(index, values, x):
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= x <= high:
            share = 0.0 if high == low else (x - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return None


def compare_table(old, new):
    old_axes, old_values = old
    new_axes, new_values = new
    if old_axes == new_axes:
        points = [index_point(old_axes, position) for position in range(len(old_values))]
        return "equal", [(point, base, now) for point, base, now in zip(points, old_values, new_values)], 0
    if len(old_axes) != len(new_axes):
        return "shape", [], len(old_values)
    # new table interpolated at the base's indices, and points outside its range left out
    compared = []
    skipped = 0
    for position, base in enumerate(old_values):
        point = index_point(old_axes, position)
        now = interpolate(new_axes, new_values, point)
        if now is None:
            skipped += 1
        else:
            compared.append((point, base, now))
    return "interpolated", compared, skipped


def index_point(axes, position):
    if not axes:
        return ()
    if len(axes) == 1:
        return (axes[0][position],)
    width = len(axes[1])
    return (axes[0][position // width], axes[1][position % width])


def arc_text(key):
    pin, related, kind, sense, when = key
    parts = [f"{related or '-'} -> {pin}", kind]
    if sense:
        parts.append(sense)
    if when:
        parts.append(f"when {when}")
    return " ".join(parts)


def point_text(table, point):
    if not point:
        return table
    return f"{table}[{','.join(f'{value:g}' for value in point)}]"


def check_liberty(corner, base, new, out):
    fails = []
    # the cell area is the sum of the block's cells, so a new netlist changes it
    if base["area"] != new["area"]:
        out.note(f"lib {corner} area: {base['area_text']} in base, {new['area_text']} in new (um2)")
    for pin in sorted(set(base["pins"]) - set(new["pins"])):
        fails.append(f"FAIL lib {corner} pin {pin}: only in base")
    for pin in sorted(set(new["pins"]) - set(base["pins"])):
        fails.append(f"FAIL lib {corner} pin {pin}: only in new")
    for pin in sorted(set(base["pins"]) & set(new["pins"])):
        if base["pins"][pin]["direction"] != new["pins"][pin]["direction"]:
            fails.append(f"FAIL lib {corner} pin {pin} direction: {base['pins'][pin]['direction']} in base, "
                         f"{new['pins'][pin]['direction']} in new")
    out.equal(f"lib {corner} pins", f"lib {corner} {len(base['pins'])} pins and buses with their direction",
              not any(" pin " in line for line in fails))
    out.fail(fails)


def compare_liberty(corner, base, new, out, arcs_file, pins_file):
    common_pins = sorted(set(base["pins"]) & set(new["pins"]))

    # capacitance
    changes = []
    capacitances = 0
    for pin in common_pins:
        old_cap = base["pins"][pin]["capacitance"]
        new_cap = new["pins"][pin]["capacitance"]
        if base["pins"][pin].get("bus"):
            continue
        capacitances += 1
        pins_file.append(f"{corner}\t{pin}\t{fmt(old_cap)}\t{fmt(new_cap)}\t"
                         f"{fmt(new_cap - old_cap) if old_cap is not None and new_cap is not None else '-'}")
        if old_cap != new_cap:
            change = (new_cap or 0.0) - (old_cap or 0.0)
            changes.append((abs(change), change, pin, old_cap, new_cap))
    changes.sort(reverse=True)

    # timing arcs
    old_arcs = base["arcs"]
    new_arcs = new["arcs"]
    only_base = sorted(set(old_arcs) - set(new_arcs))
    only_new = sorted(set(new_arcs) - set(old_arcs))
    groups = {group: {"arcs": 0, "changed": 0, "delay": [], "transition": [], "constraint": []} for group in GROUPS}
    largest = []
    axes_notes = {"interpolated": 0, "shape": 0, "skipped": 0}
    for key in only_base:
        arcs_file.append(arc_row(corner, key, "base only", "-", None))
    for key in only_new:
        arcs_file.append(arc_row(corner, key, "new only", "-", None))
    for key in sorted(set(old_arcs) & set(new_arcs)):
        group = groups[port_group(key[0])]
        group["arcs"] += 1
        worst = None
        axes_state = "equal"
        tables_missing = sorted(set(old_arcs[key]) ^ set(new_arcs[key]))
        for table in TABLES:
            if table not in old_arcs[key] or table not in new_arcs[key]:
                continue
            state, compared, skipped = compare_table(old_arcs[key][table], new_arcs[key][table])
            if state != "equal":
                axes_state = state
                axes_notes[state] += 1
                axes_notes["skipped"] += skipped
            kind = "delay" if table.startswith("cell") else table.split("_")[1]
            for point, old_value, new_value in compared:
                difference = new_value - old_value
                group[kind].append(difference)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, table, point, old_value, new_value)
        changed = bool(tables_missing) or axes_state != "equal" or (worst is not None and round(worst[0], 5) != 0)
        if changed:
            group["changed"] += 1
        if worst is not None:
            largest.append((abs(worst[0]), key, worst))
        status = "tables " + " ".join(tables_missing) if tables_missing else axes_state
        arcs_file.append(arc_row(corner, key, "both", status, worst))
    largest.sort(key=lambda item: (-item[0], item[1]))

    total = len(set(old_arcs) & set(new_arcs))
    changed = sum(group["changed"] for group in groups.values())
    out.section(f"liberty {corner}: {total} arcs in both, {changed} changed, {len(only_base)} only in base, "
                f"{len(only_new)} only in new (new - base, ps)")
    if axes_notes["interpolated"] or axes_notes["shape"]:
        out.line(f"  {axes_notes['interpolated']} tables have other indices than the base, so the new table was "
                 f"interpolated linearly at the base's indices ({axes_notes['skipped']} points outside its range left out)")
        if axes_notes["shape"]:
            out.line(f"  {axes_notes['shape']} tables changed their number of axes and were not compared")
    else:
        out.line("  every table has the base's indices and was compared value by value")
    for key in only_base[:3]:
        out.line(f"  only in base: {arc_text(key)}")
    for key in only_new[:3]:
        out.line(f"  only in new: {arc_text(key)}")
    out.line(f"  {'group':10} {'arcs':>5} {'changed':>8}   {'delay':>17}   {'transition':>17}   {'constraint':>17}")
    for name in GROUPS:
        group = groups[name]
        if not group["arcs"]:
            continue
        spans = "   ".join(span(group[kind]) for kind in ("delay", "transition", "constraint"))
        out.line(f"  {name:10} {group['arcs']:5d} {group['changed']:8d}   {spans}")
    out.line(f"  largest {TOP_ARCS} arcs:")
    for _, key, (difference, table, point, old_value, new_value) in largest[:TOP_ARCS]:
        out.line(f"    {difference:+9.3f}  {arc_text(key)}  {point_text(table, point)}  {old_value:.3f} -> {new_value:.3f}")
    if changes:
        out.line(f"  capacitance: {len(changes)} of {capacitances} pins changed (fF), largest:")
        for _, change, pin, old_cap, new_cap in changes[:TOP_PINS]:
            out.line(f"    {change:+9.4f}  {pin}  {fmt(old_cap)} -> {fmt(new_cap)}")
    else:
        out.line("  capacitance: no pin changed")
    moved = largest and round(largest[0][2][0], 3) != 0
    out.summary(f"liberty {corner}: {changed} of {total} arcs changed, largest "
                + (f"{largest[0][2][0]:+.3f} ps ({arc_text(largest[0][1])} {largest[0][2][1]})" if moved else "0.000 ps")
                + f", {len(only_base)} arcs only in base, {len(only_new)} only in new, {len(changes)} capacitances changed")


def span(values):
    if not values:
        return f"{'-':>17}"
    low = round(min(values), 3) + 0.0
    high = round(max(values), 3) + 0.0
    return f"{low:+8.3f}..{high:+7.3f}"


def fmt(value):
    return "-" if value is None else f"{value:.4f}"


def arc_row(corner, key, presence, axes_state, worst):
    pin, related, kind, sense, when = key
    fields = [corner, port_group(pin), pin, related or "-", kind, sense or "-", when or "-", presence, axes_state]
    if worst is None:
        fields += ["-"] * 5
    else:
        difference, table, point, old_value, new_value = worst
        fields += [f"{difference:+.5f}", table, ",".join(f"{value:g}" for value in point) or "-",
                   f"{old_value:.5f}", f"{new_value:.5f}"]
    return "\t".join(fields)


# sdc

def tcl_words(text):
    """Split Tcl text into commands of words, keeping braces and brackets as written."""
    commands = []
    words = []
    word = []
    index = 0
    length = len(text)
    line = 1
    command_line = line

    def end_word():
        if word:
            words.append("".join(word))
            word.clear()

    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length and text[index + 1] == "\n":
            end_word()
            index += 2
            line += 1
            continue
        if char in " \t\r":
            end_word()
            index += 1
            continue
        if char in "\n;":
            end_word()
            if words:
                commands.append((command_line, words))
                words = []
            if char == "\n":
                line += 1
            index += 1
            command_line = line
            continue
        if char == "#" and not words and not word:
            while index < length and text[index] != "\n":
                index += 1
            continue
        if char in "{[\"":
            stop = index
            depth = 0
            pair = {"{": "}", "[": "]"}.get(char)
            while stop < length:
                here = text[stop]
                if here == "\\":
                    stop += 2
                    continue
                if char == '"':
                    if here == '"' and stop > index:
                        break
                elif here == char:
                    depth += 1
                elif here == pair:
                    depth -= 1
                    if depth == 0:
                        break
                stop += 1
            if stop >= length:
                raise ViewError(f"line {line}: {char} is not closed")
            piece = text[index:stop + 1]
            line += piece.count("\n")
            word.append(piece)
            index = stop + 1
            continue
        word.append(char)
        index += 1
    end_word()
    if words:
        commands.append((command_line, words))
    return commands


def strip_braces(word):
    if len(word) >= 2 and ((word[0] == "{" and word[-1] == "}") or (word[0] == '"' and word[-1] == '"')):
        return word[1:-1]
    return word


def ports_of(word):
    """Port names and patterns referenced by get_ports, all_inputs or all_outputs in one word."""
    found = set()
    if not (word.startswith("[") and word.endswith("]")):
        return found
    for _, words in tcl_words(word[1:-1]):
        if words[0] == "get_ports":
            skip = False
            for argument in words[1:]:
                if skip:
                    skip = False
                elif argument in ("-filter", "-of_objects"):
                    skip = True
                elif argument.startswith("-"):
                    continue
                elif argument.startswith("["):
                    found |= ports_of(argument)
                else:
                    found.update(strip_braces(argument).split())
        elif words[0] in ("all_inputs", "all_outputs"):
            found.add(f"[{' '.join(words)}]")
        else:
            for argument in words[1:]:
                found |= ports_of(argument)
    return found


def sources_of(word):
    if word.startswith("[") and word.endswith("]"):
        inner = tcl_words(word[1:-1])
        if inner and inner[0][1][0] == "get_ports":
            return sorted(ports_of(word))
        return [word]
    return sorted(strip_braces(word).split())


def read_sdc(path):
    text = open(path).read()
    name = os.path.basename(path)
    try:
        commands = tcl_words(text)
    except ViewError as error:
        raise ViewError(f"{name} {error}")
    ports = set()
    clocks = {}
    for line, words in commands:
        where = f"{name} line {line}"
        for word in words[1:]:
            ports |= ports_of(word)
        if words[0] == "create_clock":
            options = {}
            sources = []
            position = 1
            while position < len(words):
                word = words[position]
                if word in ("-name", "-period", "-waveform", "-comment"):
                    if position + 1 >= len(words):
                        raise ViewError(f"{where}: {word} has no value")
                    options[word] = words[position + 1]
                    position += 2
                    continue
                if word == "-add":
                    options[word] = "yes"
                elif word.startswith("-"):
                    raise ViewError(f"{where}: create_clock option {word} is not understood")
                else:
                    sources.extend(sources_of(word))
                position += 1
            if "-period" not in options:
                raise ViewError(f"{where}: create_clock has no period")
            period = number(options["-period"], where)
            clock = options.get("-name", sources[0] if sources else "")
            if "-waveform" in options:
                waveform = [number(value, where) for value in strip_braces(options["-waveform"]).split()]
            else:
                waveform = [0.0, period / 2]
            if clock in clocks:
                raise ViewError(f"{where}: clock {clock} is created twice")
            clocks[clock] = {"kind": "create_clock", "period": f"{period:g}",
                             "waveform": " ".join(f"{value:g}" for value in waveform),
                             "sources": " ".join(sources) or "virtual", "add": options.get("-add", "no")}
        elif words[0] == "create_generated_clock":
            options = {}
            sources = []
            position = 1
            flags = ("-invert", "-add", "-combinational")
            while position < len(words):
                word = words[position]
                if word in flags:
                    options[word] = "yes"
                    position += 1
                elif word.startswith("-"):
                    if position + 1 >= len(words):
                        raise ViewError(f"{where}: {word} has no value")
                    options[word] = " ".join(sources_of(words[position + 1])) \
                        if word == "-source" else strip_braces(words[position + 1])
                    position += 2
                else:
                    sources.extend(sources_of(word))
                    position += 1
            clock = options.pop("-name", sources[0] if sources else "")
            record = {"kind": "create_generated_clock", "sources": " ".join(sources)}
            record.update({option[1:]: value for option, value in options.items()})
            clocks[clock] = record
    return {"ports": ports, "clocks": clocks, "lines": text.splitlines()}


def compare_sdc(mode, base, new, out):
    fails = []
    for clock in sorted(set(base["clocks"]) - set(new["clocks"])):
        fails.append(f"FAIL sdc {mode} clock {clock}: only in base")
    for clock in sorted(set(new["clocks"]) - set(base["clocks"])):
        fails.append(f"FAIL sdc {mode} clock {clock}: only in new")
    for clock in sorted(set(base["clocks"]) & set(new["clocks"])):
        old_clock = base["clocks"][clock]
        new_clock = new["clocks"][clock]
        for key in sorted(set(old_clock) | set(new_clock)):
            if old_clock.get(key) != new_clock.get(key):
                fails.append(f"FAIL sdc {mode} clock {clock} {key}: {old_clock.get(key, 'absent')} in base, "
                             f"{new_clock.get(key, 'absent')} in new")
    for port in sorted(base["ports"] - new["ports"]):
        fails.append(f"FAIL sdc {mode} port {port}: referenced only in base")
    for port in sorted(new["ports"] - base["ports"]):
        fails.append(f"FAIL sdc {mode} port {port}: referenced only in new")
    clocks = "; ".join(f"{name} {record.get('period', '')} {{{record.get('waveform', '')}}} {record['sources']}"
                       for name, record in sorted(base["clocks"].items()))
    out.equal(f"sdc {mode} clocks", f"sdc {mode} clocks: {clocks}", not any(" clock " in line for line in fails))
    out.equal(f"sdc {mode} ports", f"sdc {mode} {len(base['ports'])} port names and patterns referenced",
              not any(" port " in line for line in fails))
    return fails


def sdc_diff(mode, base, new, name, out):
    # comment lines apart, so that the excerpt shows commands
    counts = {}
    for kind, keep in (("command", lambda line: not line.lstrip().startswith("#")),
                       ("comment", lambda line: line.lstrip().startswith("#"))):
        diff = list(difflib.unified_diff([line for line in base["lines"] if keep(line)],
                                         [line for line in new["lines"] if keep(line)],
                                         f"base/{name}", f"new/{name}", n=0, lineterm=""))
        removed = sum(1 for line in diff if line.startswith("-") and not line.startswith("---"))
        added = sum(1 for line in diff if line.startswith("+") and not line.startswith("+++"))
        counts[kind] = (removed, added, diff)
    removed, added, diff = counts["command"]
    comments = counts["comment"]
    out.line(f"  {mode}: {removed} removed and {added} added command lines, "
             f"{comments[0]} removed and {comments[1]} added comment lines")
    for line in diff[:DIFF_LINES]:
        out.line("    " + short(line))
    if len(diff) > DIFF_LINES:
        out.line(f"    ... {len(diff) - DIFF_LINES} more lines of diff -u")
    if diff or comments[2]:
        out.summary(f"sdc {mode}: {removed} removed and {added} added command lines, "
                    f"{comments[0]} removed and {comments[1]} added comment lines")
    else:
        out.summary(f"sdc {mode}: no other difference")


# scan chains

def read_chains(path):
    name = os.path.basename(path)
    chains = {}
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{name} line {line_number}"
        if not words:
            continue
        if words[0] == "chain" and len(words) == 8 and words[2::2] == ["flops", "lockups", "parity"]:
            chain = int(number(words[1], where))
            chains[chain] = {"flops": int(words[3]), "lockups": int(words[5]), "parity": int(words[7]),
                             "elements": []}
        elif len(words) == 5 and words[2] in ("flop", "lockup"):
            chain = int(number(words[0], where))
            if chain not in chains:
                raise ViewError(f"{where}: chain {chain} has no header")
            chains[chain]["elements"].append((words[2], words[3], words[4]))
        else:
            raise ViewError(f"{where}: line is not understood")
    if not chains:
        raise ViewError(f"{name}: no chain")
    for chain, record in chains.items():
        flops = sum(1 for element in record["elements"] if element[0] == "flop")
        lockups = len(record["elements"]) - flops
        if (flops, lockups) != (record["flops"], record["lockups"]):
            raise ViewError(f"{name}: chain {chain} lists {flops} flops and {lockups} lockups, "
                            f"its header {record['flops']} and {record['lockups']}")
    return chains


def compare_chains(base, new, out):
    out.section("scan chains (base / new)")
    out.line(f"  {'chain':>5}  {'flops':>11}  {'lockups':>7}  {'parity':>6}  order")
    parity_changes = []
    for chain in sorted(set(base) | set(new)):
        old_chain = base.get(chain)
        new_chain = new.get(chain)
        if old_chain is None or new_chain is None:
            side = "base" if new_chain is None else "new"
            record = old_chain or new_chain
            out.line(f"  {chain:5d}  only in {side}: {record['flops']} flops, {record['lockups']} lockups, "
                     f"parity {record['parity']}")
            continue
        old_order = [element[2] for element in old_chain["elements"] if element[0] == "flop"]
        new_order = [element[2] for element in new_chain["elements"] if element[0] == "flop"]
        if old_order == new_order:
            order = "same"
        else:
            moved = sum(1 for old_name, new_name in zip(old_order, new_order) if old_name != new_name)
            moved += abs(len(old_order) - len(new_order))
            order = f"{moved} positions differ"
        mark = " *" if old_chain["parity"] != new_chain["parity"] else ""
        out.line(f"  {chain:5d}  {old_chain['flops']:5d}/{new_chain['flops']:<5d}  "
                 f"{old_chain['lockups']:3d}/{new_chain['lockups']:<3d}  {old_chain['parity']:3d}/{new_chain['parity']:<2d}  "
                 f"{order}{mark}")
        if mark:
            parity_changes.append(chain)
    total_old = sum(record["flops"] for record in base.values())
    total_new = sum(record["flops"] for record in new.values())
    out.line(f"  total  {total_old}/{total_new} flops")
    if parity_changes:
        out.line(f"  * output polarity changes: scan_out of chains {' '.join(map(str, parity_changes))} "
                 "now shows the other value of the bit shifted in")
    same = base == new
    out.summary(f"scan chains: {len(base)}/{len(new)} chains, {total_old}/{total_new} flops, "
                + ("identical" if same else f"changed, output polarity changed on {len(parity_changes)} chains"))


# report

class Report:
    def __init__(self):
        self.lines = []
        self.summaries = []
        self.fails = []
        self.checks = []

    def line(self, text=""):
        self.lines.append(text)

    def section(self, title):
        self.lines.append("")
        self.lines.append(title)

    def equal(self, label, text, passed):
        self.checks.append((label, passed))
        self.lines.append(f"  {'equal' if passed else 'DIFFERENT'}  {text}")

    def note(self, text):
        self.lines.append(f"  note  {text}")

    def summary(self, text):
        self.summaries.append(text)

    def fail(self, lines):
        self.fails.extend(lines)
        for text in lines:
            self.lines.append(text)


def view_files(folder):
    if not os.path.isdir(folder):
        return None
    return {name for name in os.listdir(folder) if VIEW_PATTERN.match(name)}


def main():
    parser = argparse.ArgumentParser(description="compare the hand-off views of two releases")
    parser.add_argument("--base-label", default="base")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("report")
    parser.add_argument("arcs")
    parser.add_argument("pins")
    args = parser.parse_args()

    out = Report()
    arcs_rows = ["corner\tgroup\tpin\trelated_pin\ttiming_type\ttiming_sense\twhen\tarc\taxes\t"
                 "largest_ps\ttable\tindex\tbase\tnew"]
    pins_rows = ["corner\tpin\tbase_fF\tnew_fF\tchange_fF"]
    out.line(f"base {args.base_label}: {args.base}")
    out.line(f"new: {args.new}")

    base_files = view_files(args.base)
    new_files = view_files(args.new)
    if base_files is None or new_files is None:
        missing = args.base if base_files is None else args.new
        out.fail([f"FAIL views: folder {missing} does not exist"])
        base_files = base_files or set()
        new_files = new_files or set()

    # views on each side
    out.section("views")
    for name in sorted(base_files | new_files):
        if name in base_files and name in new_files:
            out.line(f"  {name:32} both")
        else:
            side = "base" if name in base_files else "new"
            out.line(f"  {name:32} only in {side}, not compared")
            out.summary(f"{name}: only in {side}, not compared")
    for name in REQUIRED:
        for side, files in (("base", base_files), ("new", new_files)):
            if name not in files:
                out.fail([f"FAIL views: {name} is missing from {side}, so its equal checks cannot run"])
    for name in sorted(base_files - new_files):
        if name.endswith(".sdc") and name not in REQUIRED:
            out.fail([f"FAIL views: {name} is missing from new, so the clocks of its mode cannot be compared"])
    both = base_files & new_files

    def load(reader, name):
        views = []
        for side, folder in (("base", args.base), ("new", args.new)):
            try:
                views.append(reader(os.path.join(folder, name)))
            except (ViewError, OSError, ValueError) as error:
                out.fail([f"FAIL read {side} {name}: {error}"])
                return None
        return views

    out.section("equal checks")
    if "are_slice.lef" in both:
        lefs = load(read_lef, "are_slice.lef")
        if lefs:
            out.fail(compare_lef(lefs[0], lefs[1], out))
    sdc_names = sorted(name for name in both if name.endswith(".sdc"))
    sdcs = {}
    for name in sdc_names:
        mode = "func" if name == "are_slice.sdc" else name[len("are_slice_"):-len(".sdc")]
        loaded = load(read_sdc, name)
        if loaded:
            sdcs[mode] = (name, loaded)
            out.fail(compare_sdc(mode, loaded[0], loaded[1], out))
    libraries = {}
    for name in sorted(name for name in both if name.endswith(".lib")):
        corner = name[len("are_slice_"):-len(".lib")]
        loaded = load(liberty_view, name)
        if loaded:
            libraries[corner] = loaded

    order = {"SS": 0, "TT": 1, "FF": 2}
    corners = sorted(libraries, key=lambda corner: (order.get(corner.split("_")[0], 3), corner))
    for corner in corners:
        check_liberty(corner, *libraries[corner], out)
    for corner in corners:
        compare_liberty(corner, *libraries[corner], out, arcs_rows, pins_rows)

    if sdcs:
        out.section("sdc, other differences (diff -u excerpt)")
        for mode, (name, (base, new)) in sdcs.items():
            sdc_diff(mode, base, new, name, out)

    if "are_slice.scan_chains.txt" in both:
        chains = load(read_chains, "are_slice.scan_chains.txt")
        if chains:
            compare_chains(chains[0], chains[1], out)

    # summary first, so that it can be quoted alone
    verdict = (f"compare-release: failed, {len(out.fails)} FAIL {'line' if len(out.fails) == 1 else 'lines'}"
               if out.fails else "compare-release: passed, the outline, pins, ports and clocks are equal")
    head = [verdict]
    for title, state in (("equal", True), ("different", False)):
        labels = [label for label, passed in out.checks if passed == state]
        if labels:
            head.append(f"  {title}: {', '.join(labels)}")
    head += [f"  {text}" for text in out.summaries]
    head += [f"  every arc: {args.arcs}", f"  every pin's capacitance: {args.pins}", ""]
    head += out.fails[:20]
    if len(out.fails) > 20:
        head.append(f"... {len(out.fails) - 20} more FAIL lines below")
    text = "\n".join(head + ([""] if out.fails else []) + out.lines + ["", verdict]) + "\n"

    for path, content in ((args.report, text), (args.arcs, "\n".join(arcs_rows) + "\n"),
                          (args.pins, "\n".join(pins_rows) + "\n")):
        with open(path, "w") as handle:
            handle.write(content)
    sys.stdout.write(text)
    return 1 if out.fails else 0


if __name__ == "__main__":
    sys.exit(main())
