"""Layouts for the abstract read-back tests, made under KLayout's Python:
make_abstract_gds.py CLEAN.gds CORRIDOR_METAL.gds"""

import sys

import klayout.db as db


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lsm_top")

    def draw(number, datatype, *box):
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))

    # TopMetal2 supply straps, drawing and pin
    for box in [(7.68, 32.5, 52.8, 37.5), (7.68, 12.5, 52.8, 17.5), (7.68, 22.5, 52.8, 27.5), (7.68, 2.5, 52.8, 7.5)]:
        draw(134, 0, *box)
        draw(134, 2, *box)

    # Edge pins on Metal3 and Metal5, with the wires that leave them
    for number, pin, wire in [(30, (0, 20.48, 0.72, 20.68), (0.72, 20.48, 5, 20.68)),
                              (30, (59.76, 19.64, 60.48, 19.84), (55, 19.64, 59.76, 19.84)),
                              (67, (0, 20.06, 0.72, 20.26), (0.72, 20.06, 5, 20.26)),
                              (67, (0, 20.9, 0.72, 21.1), None)]:
        draw(number, 0, *pin)
        draw(number, 2, *pin)
        if wire:
            draw(number, 0, *wire)

    # Metal4 under the obstruction, and TopMetal1 inside
    draw(50, 0, 4.8, 19.5, 5.0, 22)
    draw(126, 0, 10, 5, 50, 35)
    for item in extra:
        draw(*item)
    layout.write(path)


write(sys.argv[1], [])

# TopMetal2 in the corridor at the west end of the VSS strap at y = 15 um
write(sys.argv[2], [(134, 0, 1, 13, 4, 17)])
