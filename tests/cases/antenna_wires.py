#!/usr/bin/env python3
# =============================================================================
# antenna_wires.py : small GDS of inverter gates on long Metal1 wires
# =============================================================================
"""usage: antenna_wires.py pass|fault OUTPUT.gds

Each row holds a receiving sg13g2_inv_1 whose input A is loaded with a
Metal1 wire sized for a given antenna ratio (wire area over gate area). The
pass layout has a short wire and one at 210, inside the 10% allowance over
the limit of 200. The fault layout adds a wire at 300 that reaches its
driver only through Metal2, which the kit's own deck counts as protected.
"""

import os
import sys

import klayout.db as db

TOP = "antenna_wires"
CELL = "sg13g2_inv_1"
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
GATPOLY = (5, 0)
ACTIV = (1, 0)
WIRE_WIDTH = 0.3
ROW_PITCH = 12.0
RECEIVER_X = 260.0

# Name, target ratio, and whether a driver joins the wire over Metal2
ROWS = {
    "pass": [("short", 20.0, False), ("allowed", 210.0, False)],
    "fault": [("short", 20.0, False), ("allowed", 210.0, False), ("upper_driver", 300.0, True)],
}


def um(value):
    return int(round(value * 1000))


def region_of(layout, cell, layer):
    return db.Region(cell.begin_shapes_rec(layout.layer(*layer)))


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ROWS:
        sys.exit(__doc__)
    kind, target = sys.argv[1], sys.argv[2]

    # Kit inverter
    library = db.Layout()
    library.read(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(TOP)
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(library.cell(CELL))
    width = inverter.bbox().width()

    gate = (region_of(layout, inverter, GATPOLY) & region_of(layout, inverter, ACTIV)).area() * 1e-6
    labels = [shape for shape in inverter.shapes(layout.layer(*METAL1_TEXT)).each() if shape.is_text()]
    pin_a = next(text.text.position() for text in labels if text.text.string == "A")
    pin_y = next(text.text.position() for text in labels if text.text.string == "Y")
    pin_box = next(shape.bbox() for shape in inverter.shapes(layout.layer(*METAL1)).each()
                   if shape.bbox().contains(pin_a) and shape.bbox().height() < 1000)
    metal1 = top.shapes(layout.layer(*METAL1))
    via1 = top.shapes(layout.layer(*VIA1))
    metal2 = top.shapes(layout.layer(*METAL2))

    # Wires run west from the pin, clear of the cell's own Metal1
    for row, (name, ratio, upper_driver) in enumerate(ROWS[kind]):
        y = um(row * ROW_PITCH)
        receiver_x = um(RECEIVER_X)
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(receiver_x, y)))
        pin = pin_box.moved(receiver_x, y)

        # Wire area outside the pin, so that pin and wire give the ratio
        wire_length = (ratio * gate - pin.area() * 1e-6) / WIRE_WIDTH
        wire_bottom = pin.bottom
        wire_top = wire_bottom + um(WIRE_WIDTH)
        metal1.insert(db.Box(pin.left - um(wire_length), wire_bottom, pin.left, wire_top))
        top.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text(name, pin.left - um(1.0), (wire_bottom + wire_top) // 2))

        # Driver to the east, joined to the wire over Metal2 only
        if upper_driver:
            driver_x = receiver_x + width + um(2.0)
            top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(driver_x, y)))
            output_x = pin_y.x + driver_x
            joint_x = pin.left - um(0.5)
            for x in (output_x, joint_x):
                via1.insert(db.Box(x - um(0.095), wire_bottom + um(0.055), x + um(0.095), wire_bottom + um(0.245)))
            metal2.insert(db.Box(joint_x - um(0.15), wire_bottom - um(0.05), output_x + um(0.15), wire_top + um(0.05)))
        print(f"antenna_wires: {name}: gate {gate:.4f} um2, Metal1 ratio {ratio:.1f}"
              + (", driver over Metal2" if upper_driver else ""))

    layout.write(target)


if __name__ == "__main__":
    main()
