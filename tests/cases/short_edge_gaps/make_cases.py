#!/usr/bin/env python3
"""Writes the GDS cases of scripts/short_edge_gaps.py with the KLayout module, into the folder given."""

import os
import sys

import klayout.db as db

HERE = sys.argv[1]
os.makedirs(HERE, exist_ok=True)

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M5": (50, 0), "M7": (70, 0)}


def box(cell, layout, layer, left, bottom, right, top):
    """A rectangle in nm."""
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.Box(left * 4, bottom * 4, right * 4, top * 4))


def build(name, faults=()):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")

    # A kit cell whose own M1 pins stand 20 nm apart tip to tip
    kit = layout.create_cell("KIT_CELL")
    box(kit, layout, "M1", 0, 0, 18, 100)
    box(kit, layout, "M1", 0, 120, 18, 220)
    top.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Point(0, 0))))

    # M2 tips 31 nm apart, M1 tip 25 nm from a side, M3 wide tips 27 nm apart
    box(top, layout, "M2", 1000, 0, 1500, 18)
    gap = 27 if "m2_tips" in faults else 31
    box(top, layout, "M2", 1500 + gap, 0, 2000, 18)
    box(top, layout, "M1", 3000, 0, 3018, 500)
    gap = 20 if "m1_tip_side" in faults else 25
    box(top, layout, "M1", 2900, 500 + gap, 3100, 600)
    box(top, layout, "M3", 4000, 0, 4030, 500)
    gap = 25 if "m3_wide_tips" in faults else 27
    box(top, layout, "M3", 4000, 500 + gap, 4030, 1000)

    # M5 line ends 40 nm apart on one track and on the next
    box(top, layout, "M5", 5000, 0, 5024, 500)
    gap = 32 if "m5_tips" in faults else 40
    box(top, layout, "M5", 5000, 500 + gap, 5024, 1000)
    box(top, layout, "M7", 6000, 0, 6032, 500)
    gap = 30 if "m7_next_track" in faults else 40
    box(top, layout, "M7", 6064, 500 + gap, 6096, 1000)

    # M5 line ends two tracks apart need no gap along the track
    box(top, layout, "M5", 7000, 0, 7024, 500)
    box(top, layout, "M5", 7096, 510, 7120, 1000)

    # A via stack's M3 pad, 34 nm high, beside a wire on the next M3 track
    box(top, layout, "M3", 8000, 200, 8090, 234)
    gap = 21 if "m3_pad_side" in faults else 27
    box(top, layout, "M3", 8000 - gap - 18, 0, 8000 - gap, 500)

    # A kit cell's two pins 27 nm apart, and a via whose M1 pad lands on the
    # right pin, centred or standing 9 nm out of it towards the left pin
    pins = layout.create_cell("KIT_PINS")
    box(pins, layout, "M1", 0, 0, 18, 216)
    box(pins, layout, "M1", 45, 0, 63, 216)
    top.insert(db.CellInstArray(pins.cell_index(), db.Trans(db.Point(9000 * 4, 0))))
    via = layout.create_cell("VIA_VIA12")
    box(via, layout, "M1", 0, 0, 18, 22)
    pad_x = 9036 if "m1_pad_out_of_pin" in faults else 9045
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(pad_x * 4, 100 * 4))))

    # An M1 outline that widens in two steps of 2 nm, 18 nm from a wire. The
    # 30 nm edge between the steps has a concave corner, so it is no tip.
    box(top, layout, "M1", 10000, 0, 10018, 100)
    box(top, layout, "M1", 10000, 100, 10020, 130)
    box(top, layout, "M1", 10000, 130, 10022, 300)
    box(top, layout, "M1", 10040, 0, 10058, 300)

    # A routed M1 tip 31 nm from the kit cell's pin tip
    gap = 25 if "m1_tip_to_cell" in faults else 31
    box(top, layout, "M1", 0, 220 + gap, 18, 400)

    layout.write(os.path.join(HERE, name + ".gds"))


build("good")
for fault in ("m2_tips", "m1_tip_side", "m3_wide_tips", "m5_tips", "m7_next_track", "m1_tip_to_cell",
              "m3_pad_side", "m1_pad_out_of_pin"):
    build(fault, (fault,))

empty = db.Layout()
empty.create_cell("TOP")
empty.write(os.path.join(HERE, "empty.gds"))
