#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

KIT_LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Failure(Exception):
    pass


def read_layer_table(path):
    if not path.is_file():
        raise Failure(f"no layer table at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"layer table {path} cannot be read: {error}")

    entries = []
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip().split("@")[0]
        numbers = source.split("/")
        if "." not in name or len(numbers) != 2 or not all(part.isdigit() for part in numbers):
            continue
        entries.append((name, (int(numbers[0]), int(numbers[1]))))

    # The kit lists its layers from the substrate up. A layer whose name has an entry before
    # Metal1 is front end (wells, active, poly, implants, Cont), so base. Metal1 up to the last
    # TopMetal2 entry is the metal stack, with the vias and MIM between. Whatever is listed after
    # it (passivation, markers, optional modules) is other, and a difference there fails as
    # well, because a metal-only ECO must not change it.
    stems = [name.split(".")[0] for name, _ in entries]
    if "Metal1" not in stems or "TopMetal2" not in stems:
        raise Failure(f"layer table {path} has no Metal1 to TopMetal2 stack")
    metal_start = stems.index("Metal1")
    metal_end = len(stems) - stems[::-1].index("TopMetal2")
    front_end = set(stems[:metal_start])

    table = {}
    for position, (name, number) in enumerate(entries):
        if number in table:
            continue
        stem = stems[position]
        if stem in front_end:
            kind = "base"
        elif metal_start <= position < metal_end:
            kind = "metal"
        else:
            kind = "other"
        table[number] = (name, kind)
    return table


class Side:
    def __init__(self, path, top_name, label):
        self.label = label
        self.path = path
        if not path.is_file():
            raise Failure(f"{label} {path} does not exist")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise Failure(f"cannot read {label} {path}: {str(error).splitlines()[0]}")

        if top_name is None:
            tops = [cell.name for cell in self.layout.top_cells()]
            if len(tops) != 1:
                raise Failure(f"{label} {path} has {len(tops)} top cells ({', '.join(tops[:5])}), name one with --top")
            top_name = tops[0]
        top = self.layout.cell(top_name)
        if top is None:
            raise Failure(f"{label} {path} has no cell {top_name}")
        if top.parent_cells() != 0:
            raise Failure(f"{label} {path}: {top_name} is placed in another cell, so it is not a top cell")
        self.top = top
        self.top_name = top_name

        self.layers = {index: (info.layer, info.datatype)
                       for index in self.layout.layer_indexes()
                       for info in [self.layout.get_info(index)]}
        self.cells = {self.layout.cell(index).name: self.layout.cell(index)
                      for index in list(top.called_cells()) + [top.cell_index()]}
        self.names = {cell.cell_index(): name for name, cell in self.cells.items()}

        self.instances = {name: self.instance_list(cell) for name, cell in self.cells.items()}
        self.own_counts = {name: Counter({self.layers[index]: cell.shapes(index).size()
                                          for index in self.layers if cell.shapes(index).size()})
                           for name, cell in self.cells.items()}

        self.flat_counts = {}
        for index in self.layout.each_cell_bottom_up():
            name = self.layout.cell(index).name
            if name not in self.cells:
                continue
            counts = Counter(self.own_counts[name])
            for key, copies in self.instances[name].items():
                child = self.flat_counts[key[0]]
                for layer, shapes in child.items():
                    counts[layer] += shapes * copies * array_size(key)
            self.flat_counts[name] = counts

    def instance_list(self, cell):
        instances = Counter()
        for instance in cell.each_inst():
            trans = instance.cplx_trans
            key = (self.names[instance.cell_index], trans.disp.x, trans.disp.y, trans.angle,
                   trans.is_mirror(), trans.mag)
            if instance.is_regular_array():
                key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
            instances[key] += 1
        return instances

    def shapes(self, name, layer):
        found = Counter()
        index = self.layout.find_layer(*layer)
        if index is None:
            return found
        for shape in self.cells[name].shapes(index).each():
            if shape.is_text():
                found[("text", shape.text)] += 1
            elif shape.is_edge():
                found[("edge", shape.edge)] += 1
            elif shape.is_point():
                found[("point", shape.point)] += 1
            elif shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
                found[("polygon", shape.polygon)] += 1
            else:
                raise Failure(f"{self.label}: cell {name} holds a shape of unknown type on {layer[0]}/{layer[1]}")
        return found


def array_size(key):
    return key[10] * key[11] if len(key) > 6 else 1


def difference(before, after):
    return sum(((before - after) + (after - before)).values())


def compare(before, after):
    differing = Counter()
    changes = []

    # placements of each common cell reached through unchanged instances only
    reached = Counter({before.top_name: 1})
    for index in before.layout.each_cell_top_down():
        name = before.layout.cell(index).name
        if not reached[name] or name not in after.cells:
            continue
        copies = reached[name]

        instances_before = before.instances[name]
        instances_after = after.instances[name]
        for key, count in (instances_before & instances_after).items():
            reached[key[0]] += copies * count * array_size(key)
        removed = instances_before - instances_after
        added = instances_after - instances_before
        for side, keys in ((before, removed), (after, added)):
            for key, count in keys.items():
                for layer, shapes in side.flat_counts[key[0]].items():
                    differing[layer] += copies * count * array_size(key) * shapes
        if removed or added:
            masters = Counter()
            for key, count in (removed + added).items():
                masters[key[0]] += count
            common = ", ".join(f"{master} {count}" for master, count in masters.most_common(4))
            changes.append(f"{name}: instances removed {sum(removed.values())}, added {sum(added.values())} "
                           f"(a moved one counts in both), mostly {common}")

        changed_layers = []
        layers = set(before.own_counts[name]) | set(after.own_counts[name])
        for layer in sorted(layers):
            shapes = difference(before.shapes(name, layer), after.shapes(name, layer))
            if shapes:
                differing[layer] += copies * shapes
                changed_layers.append(f"{layer[0]}/{layer[1]}")
        if changed_layers:
            changes.append(f"{name}: own shapes differ on {', '.join(changed_layers)}")

    # a count difference that the walk did not explain still marks the layer
    flat_before = before.flat_counts[before.top_name]
    flat_after = after.flat_counts[after.top_name]
    for layer in set(flat_before) | set(flat_after):
        if flat_before[layer] != flat_after[layer] and not differing[layer]:
            differing[layer] = abs(flat_before[layer] - flat_after[layer])
    return differing, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("report")
    parser.add_argument("--top", help="top cell, by default the single top cell of the GDS before")
    parser.add_argument("--layers", help="kit layer properties, by default the kit's under PDK_ROOT")
    arguments = parser.parse_args()

    start = time.monotonic()
    lines = []
    verdict = None
    try:
        if arguments.layers:
            table_path = Path(arguments.layers)
        elif os.environ.get("PDK_ROOT"):
            table_path = Path(os.environ["PDK_ROOT"]) / KIT_LAYER_TABLE
        else:
            raise Failure("no layer table: PDK_ROOT is not set")
        table = read_layer_table(table_path)
        lines.append(f"layer table: {table_path}, {len(table)} layers")

        before = Side(Path(arguments.before), arguments.top, "GDS before")
        after = Side(Path(arguments.after), before.top_name, "GDS after")
        for side in (before, after):
            placed = sum(sum(side.instances[name].values()) for name in side.cells)
            lines.append(f"{side.label}: {side.path}, top {side.top_name}, {len(side.cells)} cells, "
                         f"{placed} instances")

        used = set()
        for side in (before, after):
            for counts in side.own_counts.values():
                used |= set(counts)
        unknown = sorted(layer for layer in used if layer not in table)

        differing, changes = compare(before, after)
        flat_before = before.flat_counts[before.top_name]
        flat_after = after.flat_counts[after.top_name]

        rows = []
        for layer in sorted(layer for layer in used if differing[layer]):
            name, kind = table.get(layer, ("unknown", "unknown"))
            rows.append((name, f"{layer[0]}/{layer[1]}", kind, flat_before[layer], flat_after[layer], differing[layer]))
        lines.append("")
        lines.append(f"{'layer':<20} {'gds':<8} {'class':<8} {'before':>10} {'after':>10} {'differing':>10}")
        for row in rows:
            lines.append(f"{row[0]:<20} {row[1]:<8} {row[2]:<8} {row[3]:>10} {row[4]:>10} {row[5]:>10}")
        if not rows:
            lines.append("(no layer differs)")
        if changes:
            lines.append("")
            lines.append(f"cells that differ ({len(changes)}):")
            lines.extend(f"  {change}" for change in changes[:40])
            if len(changes) > 40:
                lines.append(f"  ... {len(changes) - 40} more")

        base = [f"{row[0]} {row[1]}" for row in rows if row[2] == "base"]
        other = [f"{row[0]} {row[1]}" for row in rows if row[2] == "other"]
        faults = []
        if base:
            faults.append("base layers differ: " + ", ".join(base))
        if other:
            faults.append("layers outside the metal stack differ: " + ", ".join(other))
        if unknown:
            faults.append("unknown layers: " + ", ".join(f"{layer[0]}/{layer[1]}" for layer in unknown))
        if faults:
            verdict = "eco masks: FAIL, " + "; ".join(faults)
        else:
            verdict = f"eco masks: PASS, {len(rows)} {'layer differs' if len(rows) == 1 else 'layers differ'}, no base layer"
    except Failure as error:
        verdict = f"eco masks: FAIL, {error}"

    lines.append("")
    lines.append(f"compared in {time.monotonic() - start:.1f} s")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict.startswith("eco masks: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
