# Generates the bad GDS inputs of the strict antenna check, outside the repository

import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA_SIZE = 0.19


def new_layout(top_name):
    layout = db.Layout()
    layout.read(CELLS)
    top = layout.create_cell(top_name)
    return layout, top


def place(layout, top, cell_name, x, y):
    cell = layout.cell(cell_name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))


def draw(layout, top, layer, left, bottom, right, upper):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, upper))


def via(layout, top, layer, x, y):
    half = VIA_SIZE / 2
    draw(layout, top, layer, x - half, y - half, x + half, y + half)


def gate_wire(layout, top):
    # The inv_1 gate is 0.242 um2, so the 100 um2 of Metal1 gives a ratio of 410
    # and the 150 um2 of Metal2 adds 620, against 200 without a diode.
    place(layout, top, "sg13g2_inv_1", 0, 0)
    draw(layout, top, METAL1, -300, 1.52, 0.625, 1.85)
    via(layout, top, VIA1, -299.75, 1.685)
    draw(layout, top, METAL2, -300, 1.4, -299.5, 301.4)


def write(layout, top, path):
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)
    print(f"wrote {path} (top cell {top.name})")


def no_diode(path):
    layout, top = new_layout("antenna_bad")
    gate_wire(layout, top)
    write(layout, top, path)


def diode_m3(path):
    layout, top = new_layout("antenna_diode_m3")
    gate_wire(layout, top)

    # Only Metal3 joins the diode, so the kit deck credits it on every layer
    # and the strict deck from Metal3 up.
    place(layout, top, "sg13g2_antennanp", 20, 296)
    draw(layout, top, METAL1, 20.38, 298.08, 20.98, 298.68)
    via(layout, top, VIA1, 20.68, 298.38)
    draw(layout, top, METAL2, 20.38, 298.08, 20.98, 298.68)
    via(layout, top, VIA2, 20.68, 298.38)

    # Metal3 bridge
    via(layout, top, VIA2, -299.75, 298.38)
    draw(layout, top, METAL3, -300, 298.08, 20.98, 298.68)
    write(layout, top, path)


def diode_e(path):
    layout, top = new_layout("antenna_diode_e")
    gate_wire(layout, top)

    # The diode is on Metal1 and the plate takes the ratio to 25800, over the
    # 20000 allowed with a diode. The strict deck sets no limit on a net with a
    # credited diode, so only the kit deck flags this case.
    place(layout, top, "sg13g2_antennanp", -10, 0)
    draw(layout, top, METAL1, -320, -10, -299.5, 290)
    write(layout, top, path)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "/var/cache/lsm-antenna-case"
    os.makedirs(out, exist_ok=True)
    no_diode(os.path.join(out, "bad.gds"))
    diode_m3(os.path.join(out, "diode_m3.gds"))
    diode_e(os.path.join(out, "diode_e.gds"))


if __name__ == "__main__":
    main()
