#!/usr/bin/env python3
"""Writes the GDS cases of scripts/gds_compare.py with the KLayout module, into the folder given."""

import os
import sys
import time

import klayout.db as db

HERE = sys.argv[1]
os.makedirs(HERE, exist_ok=True)
NAME_PROPERTY = 1


def named(layout, name):
    return layout.properties_id([[NAME_PROPERTY, name]])


def build(cell_order=("INVx1_TEST", "VIA12_TEST"), swap_boxes=False, move_box=0):
    # Editable layouts keep shapes in insertion order, so the writer keeps them too
    layout = db.Layout(True)
    layout.dbu = 0.00025
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    v1 = layout.layer(21, 0)
    label = layout.layer(19, 2)

    cells = {name: layout.create_cell(name) for name in cell_order}
    top = layout.create_cell("TOP_TEST")

    # Leaf cell
    inverter = cells["INVx1_TEST"]
    rails = [db.Box(0, 0, 864, 72), db.Box(0, 1008, 864, 1080)]
    if swap_boxes:
        rails.reverse()
    for rail in rails:
        inverter.shapes(m1).insert(rail)
    inverter.shapes(m1).insert(db.Polygon([db.Point(288, 216), db.Point(360, 216), db.Point(360, 792),
                                           db.Point(576, 792), db.Point(576, 864), db.Point(288, 864)]))
    inverter.shapes(m1).insert(db.Box(648 + move_box, 216, 720 + move_box, 864))
    inverter.shapes(label).insert(db.Text("A", db.Trans(db.Point(324, 540))))
    inverter.shapes(label).insert(db.Text("Y", db.Trans(db.Point(684, 540))))

    # Via cell
    via = cells["VIA12_TEST"]
    via.shapes(m1).insert(db.Box(-36, -36, 36, 36))
    via.shapes(v1).insert(db.Box(-36, -36, 36, 36))
    via.shapes(m2).insert(db.Box(-52, -36, 52, 36))

    # Top cell with named instances and a named wire, as the DEF reader writes them
    for index, x in enumerate((0, 864, 1728)):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(x, 0))),
                   named(layout, f"u_inverter_{index}"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, db.Point(0, 2160))),
               named(layout, "u_inverter_3"))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(684, 540)),
                                db.Vector(864, 0), db.Vector(0, 1080), 3, 2))
    wire = db.Path([db.Point(684, 540), db.Point(2412, 540)], 72, 36, 36)
    top.shapes(m2).insert(wire, named(layout, "net_y"))
    return layout


def write(layout, name):
    layout.write(os.path.join(HERE, name))


def main():
    write(build(), "reference.gds")

    # The writer stamps dates to the second
    time.sleep(1.5)
    write(build(), "rewritten.gds")
    write(build(cell_order=("VIA12_TEST", "INVx1_TEST")), "structure_order.gds")
    write(build(swap_boxes=True), "shape_order.gds")
    write(build(move_box=4), "shape_moved.gds")

    # Cut inside the last structure, in the middle of a record
    with open(os.path.join(HERE, "reference.gds"), "rb") as reference:
        content = reference.read()
    with open(os.path.join(HERE, "truncated.gds"), "wb") as truncated:
        truncated.write(content[:len(content) - 37])


if __name__ == "__main__":
    main()
