import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit lists its front-end layers ahead of M1, except the trench, threshold-voltage, SRAM and
# substrate layers, which follow M9. All of them are base layers.
FRONT_END_AFTER_M9 = {"SDT", "SLVT", "LVT", "SRAMDRC", "SRAMVT", "P_SUB"}
INSTANCE_NAME = 1
SHOWN_FAULTS = 40


def kit_layers(flow_home):
    path = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL layer map {path} is missing")
    names = {}
    base = set()
    metal = set()
    seen_m1 = False
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        pair = (int(source.group(1)), int(source.group(2)))
        names[pair] = " ".join(re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split())
        word = names[pair].split(" ")[0]
        if re.fullmatch(r"[MV][1-9]", word):
            metal.add(pair[0])
            seen_m1 = seen_m1 or word == "M1"
        elif not seen_m1 or word in FRONT_END_AFTER_M9:
            base.add(pair[0])
    if not seen_m1 or not base:
        raise SystemExit(f"FAIL layer map {path} names no M1 or no layer below it")
    return names, base - metal, metal


def layer_name(names, pair):
    if names.get(pair):
        return names[pair]
    if names.get((pair[0], 0)):
        return names[(pair[0], 0)].split(" ")[0] + f" datatype {pair[1]}"
    return "unnamed in the kit's map" if pair in names else "not in the kit's map"


def shape_key(shape):
    if shape.is_box():
        return shape.box
    if shape.is_path():
        return shape.path
    if shape.is_text():
        return shape.text
    return shape.polygon


def difference(first, second):
    return sum(((first - second) + (second - first)).values())


class Side:
    def __init__(self, path, label, metal_layers, fail):
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL {label} {path} is missing")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"FAIL {label} {path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}

        # flat shape counts by layer below the top, from the leaves up
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            counts = collections.Counter()
            for pair, layer in self.layers.items():
                if cell.shapes(layer).size():
                    counts[pair] = cell.shapes(layer).size()
            if index != self.top.cell_index():
                for instance in cell.each_inst():
                    for pair, size in self.flat[instance.cell_index].items():
                        counts[pair] += size * instance.size()
            self.flat[index] = counts

        # A top-level reference is wiring when it carries no instance name and its cell holds
        # metal and via shapes alone. Every other reference is a placed instance.
        self.wiring = collections.Counter()
        self.placed = {}
        self.placements = collections.Counter()
        for instance in self.top.each_inst():
            cell_name = instance.cell.name
            self.placements[cell_name] += instance.size()
            name = instance.property(INSTANCE_NAME) if instance.has_prop_id() else None
            if name is None and all(pair[0] in metal_layers for pair in self.flat[instance.cell_index]):
                self.wiring[(cell_name, str(instance.cplx_trans), instance.size())] += 1
                continue
            label = str(name) if name is not None else f"{cell_name} at {instance.dcplx_trans}"
            if label in self.placed:
                fail(f"instance {label} is placed twice in {path}")
            self.placed[label] = (cell_name, str(instance.cplx_trans), instance.size(), str(instance.dcplx_trans))

        self.total = collections.Counter(self.flat[self.top.cell_index()])
        for cell_name, count in self.placements.items():
            for pair, size in self.flat[self.cells[cell_name].cell_index()].items():
                self.total[pair] += size * count

    def flat_of(self, cell_name):
        return self.flat[self.cells[cell_name].cell_index()]

    def layer_shapes(self, cell, pair):
        if pair not in self.layers:
            return collections.Counter()
        return collections.Counter(shape_key(shape) for shape in cell.shapes(self.layers[pair]).each())

    def definition(self, cell):
        shapes = {pair: self.layer_shapes(cell, pair) for pair in self.layers if cell.shapes(self.layers[pair]).size()}
        children = collections.Counter((instance.cell.name, str(instance.cplx_trans), instance.size()) for instance in cell.each_inst())
        return shapes, children


def main(arguments):
    if len(arguments) != 3:
        print("usage: compare_gds_layers.py BASE.gds NEW.gds REPORT.txt")
        return 2
    base_path, new_path, report_path = arguments
    started = time.time()
    names, base_layers, metal_layers = kit_layers(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    failures = []
    notes = []

    def fail(text):
        failures.append("FAIL " + text)

    base = Side(base_path, "base", metal_layers, fail)
    new = Side(new_path, "new", metal_layers, fail)
    if base.layout.dbu != new.layout.dbu:
        fail(f"database unit {base.layout.dbu} um in base, {new.layout.dbu} um in new")
    if base.top.name != new.top.name:
        fail(f"top cell {base.top.name} in base, {new.top.name} in new")
    differing = collections.Counter()

    def add_flat(flat, times):
        for pair, size in flat.items():
            differing[pair] += size * times

    # placed instances
    moved = added = removed = changed = 0
    for label in sorted(set(base.placed) | set(new.placed)):
        before = base.placed.get(label)
        after = new.placed.get(label)
        if before and after and before[:3] == after[:3]:
            continue
        if before is None:
            added += 1
            fail(f"instance {label} added: {after[0]} at {after[3]}")
        elif after is None:
            removed += 1
            fail(f"instance {label} removed: {before[0]} at {before[3]}")
        elif before[0] != after[0]:
            changed += 1
            fail(f"instance {label} changed cell: {before[0]} in base, {after[0]} in new")
        else:
            moved += 1
            fail(f"instance {label} moved: {before[3]} in base, {after[3]} in new")
        if before:
            add_flat(base.flat_of(before[0]), before[2])
        if after:
            add_flat(new.flat_of(after[0]), after[2])

    # wiring references
    wiring_differing = 0
    for side, extra in ((base, base.wiring - new.wiring), (new, new.wiring - base.wiring)):
        for (cell_name, _, size), count in extra.items():
            add_flat(side.flat_of(cell_name), size * count)
            wiring_differing += count

    # cell definitions
    compared = 0
    cells_differing = 0
    for cell_name in sorted(set(base.cells) | set(new.cells)):
        if cell_name in (base.top.name, new.top.name):
            continue
        if cell_name not in base.cells or cell_name not in new.cells:
            notes.append(f"cell {cell_name} only in {'new' if cell_name in new.cells else 'base'}")
            continue
        compared += 1
        base_shapes, base_children = base.definition(base.cells[cell_name])
        new_shapes, new_children = new.definition(new.cells[cell_name])
        layers = {}
        for pair in set(base_shapes) | set(new_shapes):
            count = difference(base_shapes.get(pair, collections.Counter()), new_shapes.get(pair, collections.Counter()))
            if count:
                layers[pair] = count
        if not layers and base_children == new_children:
            continue
        cells_differing += 1
        times = max(base.placements[cell_name], new.placements[cell_name], 1)
        for pair, count in layers.items():
            differing[pair] += count * times
        text = ", ".join(f"{pair[0]}/{pair[1]} differing shapes {count}" for pair, count in sorted(layers.items()))
        if base_children != new_children:
            text += (", " if text else "") + "child references"
        if all(pair[0] in metal_layers for pair in list(base.flat_of(cell_name)) + list(new.flat_of(cell_name))):
            notes.append(f"via cell {cell_name} differs: {text}")
        else:
            fail(f"cell {cell_name} differs from the base: {text}")

    # top-level shapes
    for pair in set(base.layers) | set(new.layers):
        differing[pair] += difference(base.layer_shapes(base.top, pair), new.layer_shapes(new.top, pair))

    # layers
    rows = []
    changed_layers = []
    for pair in sorted(set(base.layers) | set(new.layers)):
        kind = "base" if pair[0] in base_layers else "metal" if pair[0] in metal_layers else "other"
        name = layer_name(names, pair)
        count = differing.get(pair, 0)
        rows.append(f"{pair[0]:>3}/{pair[1]:<3} {name:<24} {kind:<5} {base.total.get(pair, 0):>10} {new.total.get(pair, 0):>10} {count:>9}"
                    + ("  differs" if count else ""))
        if not count:
            continue
        changed_layers.append(f"{pair[0]}/{pair[1]} {name}")
        if kind == "base":
            fail(f"layer {pair[0]}/{pair[1]} {name} (below M1): differing shapes {count}")
        elif kind == "other":
            fail(f"layer {pair[0]}/{pair[1]} {name} (neither base nor metal): differing shapes {count}")

    seconds = time.time() - started
    summary = (f"compare_gds_layers: {'FAIL' if failures else 'PASS'}, {len(failures)} faults; "
               f"{len(changed_layers)} of {len(rows)} layers differ; instances {len(base.placed)} in base, "
               f"{len(new.placed)} in new, {moved} moved, {added} added, {removed} removed, {changed} changed cell; "
               f"{cells_differing} of {compared} cell definitions differ; {wiring_differing} via references differ; "
               f"{seconds:.0f} s")
    with open(report_path, "w") as report:
        report.write(f"base {base_path}\nnew {new_path}\n\n")
        report.write(f"{'layer':<7} {'name':<24} {'class':<5} {'base':>10} {'new':>10} {'differing':>9}\n")
        report.write("\n".join(rows) + "\n\n")
        report.write("layers that differ: " + ("; ".join(changed_layers) if changed_layers else "none") + "\n")
        for line in notes + failures:
            report.write(line + "\n")
        report.write(summary + "\n")
    for line in failures[:SHOWN_FAULTS]:
        print(line)
    if len(failures) > SHOWN_FAULTS:
        print(f"{len(failures) - SHOWN_FAULTS} more FAIL lines in {report_path}")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
