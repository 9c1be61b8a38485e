"""Write a small layout with three gates for the strict antenna check.

Usage: klayout -b -r tests/faults/antenna_case.py -rd out=OUT.gds
   or: python3 tests/faults/antenna_case.py OUT.gds (with the klayout module)

Each gate is 0.2 um x 1.0 um of GatPoly over Activ (0.2 um2), with a contact on
its poly and a Metal1 strip of 0.3 um x 200 um (60 um2, a ratio of 300 at
Metal1, over the technology LEF's 200):

- gate_bare: nothing else on the net. The check must flag it.
- gate_diode: an Activ patch of 1 um2 with a contact on the same Metal1 strip,
  which joins the gate at Metal1. The check must pass it.
- gate_late: the same patch, but joined to the strip only through Via1 and a
  Metal2 bridge, so at Metal1 the gate stands alone. The check must flag it at
  Metal1; the kit's own deck passes it.

The top cell is antenna_case. Layers are the kit's drawing layers by number
(Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0).
"""
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layers = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    def gate(x, diode):
        # Transistor: 2 um of Activ, a 0.2 um poly finger across it
        box(ACTIV, x, 0.0, x + 2.0, 1.0)
        box(GATPOLY, x + 0.9, -0.3, x + 1.1, 2.0)
        box(GATPOLY, x + 0.8, 1.5, x + 1.2, 1.9)
        box(CONT, x + 0.92, 1.62, x + 1.08, 1.78)
        # Metal1 from the poly contact: 0.3 um x 200 um
        box(METAL1, x + 0.85, 1.55, x + 1.15, 201.55)
        if diode is None:
            return
        # Diode: 1 um2 of Activ with a contact, 3 um to the right
        box(ACTIV, x + 3.0, 100.0, x + 4.0, 101.0)
        box(CONT, x + 3.42, 100.42, x + 3.58, 100.58)
        if diode == "metal1":
            box(METAL1, x + 0.85, 100.3, x + 3.7, 100.7)
        else:
            # Metal1 pad on the diode, Via1 on it and on the strip, Metal2 bridge
            box(METAL1, x + 3.2, 100.2, x + 3.8, 100.8)
            box(VIA1, x + 3.405, 100.405, x + 3.595, 100.595)
            box(VIA1, x + 0.905, 100.405, x + 1.095, 100.595)
            box(METAL2, x + 0.8, 100.3, x + 3.7, 100.7)

    gate(0.0, None)
    gate(20.0, "metal1")
    gate(40.0, "metal2")
    layout.write(path)


if "out" in globals():
    main(globals()["out"])
elif __name__ == "__main__":
    main(sys.argv[1])
