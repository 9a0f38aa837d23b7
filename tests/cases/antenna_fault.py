# A layout that breaks the antenna rule, for the strict antenna check: one 0.13 x 0.5 um gate on
# a Metal1 wire of 100 um2, a ratio of about 1,500. A second gate has the same wire and a diode
# joined on Metal1, and must pass.
#   klayout -b -r tests/cases/antenna_fault.py -rd target=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def shape(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


def gate_with_wire(x, diode):
    shape(1, x, 0.0, x + 0.5, 1.0)
    shape(5, x - 0.2, 0.3, x + 0.7, 0.43)
    shape(5, x + 0.6, 0.3, x + 1.0, 1.5)
    shape(6, x + 0.7, 1.2, x + 0.86, 1.36)
    shape(8, x + 0.6, 1.1, x + 1.0, 251.1)
    if diode:
        shape(1, x + 0.4, 2.0, x + 1.4, 3.0)
        shape(6, x + 0.7, 2.4, x + 0.86, 2.56)


gate_with_wire(0.0, False)
gate_with_wire(10.0, True)
layout.write(target)
