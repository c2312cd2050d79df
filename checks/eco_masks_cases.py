#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

TOP = "masks_case"
METAL2 = (10, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
UNKNOWN = (240, 0)
SITE_WIDTH = 480


def own_case(library):
    layout = db.Layout()
    layout.read(str(library))
    top = layout.create_cell(TOP)

    # two rows of kit cells, the second flipped, and a short array of fillers
    masters = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1", "sg13g2_buf_2"]
    row_height = 3780
    for row, orientation in ((0, db.Trans.R0), (1, db.Trans.M0)):
        x = 0
        for name in masters:
            cell = layout.cell(name)
            if cell is None:
                raise SystemExit(f"cases: the kit's cell library has no {name}")
            y = row * row_height if orientation == db.Trans.R0 else 2 * row_height
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(orientation, x, y)))
            x += cell.bbox().width()
    filler = layout.cell("sg13g2_fill_1")
    top.insert(db.CellInstArray(filler.cell_index(), db.Trans(0, 2 * row_height),
                                db.Vector(SITE_WIDTH, 0), db.Vector(0, 0), 6, 1))

    # the top's own routing
    metal2 = layout.layer(*METAL2)
    via1 = layout.layer(19, 0)
    for x in (1000, 3000, 5000):
        top.shapes(metal2).insert(db.Box(x, 0, x + 200, 2 * row_height))
        top.shapes(via1).insert(db.Box(x + 5, 500, x + 195, 690))

    for cell in [cell for cell in layout.top_cells() if cell.name != TOP]:
        layout.prune_cell(cell.cell_index(), -1)
    return layout


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"cases: {path} has {len(tops)} top cells")
    return layout, tops[0]


def add_box(layout, cell, layer):
    centre = cell.bbox().center()
    cell.shapes(layout.layer(*layer)).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 300))


def logic_instance(layout, top):
    activ = layout.find_layer(*ACTIV)
    for instance in top.each_inst():
        if activ is not None and not instance.cell.bbox(activ).empty():
            return instance
    raise SystemExit("cases: no instance in the top holds Activ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--from", dest="source", help="GDS to start from instead of the own case")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if arguments.source:
        layout, _ = read(arguments.source)
    else:
        library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
        layout = own_case(library)
    base = out / "base.gds"
    layout.write(str(base))

    for name, layer in (("metal2", METAL2), ("activ", ACTIV), ("unknown", UNKNOWN)):
        layout, top = read(base)
        add_box(layout, top, layer)
        layout.write(str(out / f"{name}.gds"))

    layout, top = read(base)
    instance = logic_instance(layout, top)
    moved = instance.cell.name
    instance.transform(db.Trans(SITE_WIDTH, 0))
    layout.write(str(out / "moved.gds"))

    # a changed cell definition rather than a shape of the top
    layout, top = read(base)
    master = logic_instance(layout, top).cell
    add_box(layout, master, GATPOLY)
    layout.write(str(out / "gatpoly.gds"))

    layout, top = read(base)
    top.name = top.name + "_renamed"
    layout.write(str(out / "renamed.gds"))

    data = base.read_bytes()
    (out / "truncated.gds").write_bytes(data[:len(data) // 2])
    layout, top = read(base)
    print(f"cases: {out}, top {top.name}, {moved} moved and given a GatPoly shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
