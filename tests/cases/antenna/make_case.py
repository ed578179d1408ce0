# ============================================================================
# make_case.py
# Antenna test layouts for the strict antenna check
# ============================================================================

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, top):
    # Contact or via cut with its landing pads, from Metal1 up to top
    box(cell, layout, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top >= 2:
        box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top >= 3:
        box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate(cell, layout, x, y):
    # NMOS gate of 0.13 x 1.0 um, its poly led to a contact on field oxide
    box(cell, layout, ACTIV, x - 0.5, y, x + 0.5, y + 1.0)
    box(cell, layout, GATPOLY, x - 0.065, y - 0.2, x + 0.065, y + 1.8)
    box(cell, layout, GATPOLY, x - 0.2, y + 1.5, x + 0.2, y + 1.9)
    box(cell, layout, CONT, x - 0.08, y + 1.62, x + 0.08, y + 1.78)
    return x, y + 1.7


def diode(cell, layout, x, y):
    # Diffusion of 1 x 1 um with one contact
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)


def antenna_net(cell, layout, x, y, joined_at):
    # Gate with 40 um2 of Metal2, ratio about 300. joined_at names the
    # layer that joins a diode to the net: 0 for none, 1 for Metal1 and 3
    # for Metal3, which the kit's deck counts and the strict one does not.
    gate_x, gate_y = gate(cell, layout, x, y)
    via_stack(cell, layout, gate_x, gate_y, 2)
    box(cell, layout, METAL2, gate_x - 0.1, gate_y, gate_x + 0.1, gate_y + 200.0)
    if joined_at == 1:
        diode(cell, layout, gate_x + 3.0, gate_y)
        via_stack(cell, layout, gate_x + 3.0, gate_y, 1)
        box(cell, layout, METAL1, gate_x, gate_y - 0.1, gate_x + 3.0, gate_y + 0.1)
    elif joined_at == 3:
        diode(cell, layout, gate_x + 3.0, gate_y + 200.0)
        via_stack(cell, layout, gate_x + 3.0, gate_y + 200.0, 3)
        via_stack(cell, layout, gate_x, gate_y + 200.0, 3)
        box(cell, layout, METAL3, gate_x, gate_y + 199.9, gate_x + 3.0, gate_y + 200.1)


def main():
    kind = sys.argv[1]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    if kind == "bad":
        antenna_net(cell, layout, 0.0, 0.0, 0)
        antenna_net(cell, layout, 20.0, 0.0, 3)
    else:
        antenna_net(cell, layout, 0.0, 0.0, 1)
    layout.write(sys.argv[2])


main()
