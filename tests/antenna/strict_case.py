"""Writes a small GDS for the strict antenna check's own test (make antenna_strict_bad).

Generated at run time; nothing here is committed but this generator. An inverter's input (gate
area 0.2418 um2) is joined through Via1 to a Metal2 plate of about 233 um2, a cumulative ratio near
960 against the rule of 200. With 'good' a kit antenna diode is joined to the same plate through
Via1, so the diode joins the gate on Metal2 and the strict deck must pass it; without, it must
fail on Metal2.

Usage: strict_case.py KIT_CELL_GDS OUT_GDS good|bad
"""
import sys
import klayout.db as db

kit_gds, out_gds, case = sys.argv[1:4]
if case not in ("good", "bad"):
    sys.exit(f"case must be good or bad, not {case}")
layout = db.Layout()
layout.read(kit_gds)
dbu = layout.dbu
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    sys.exit(f"{kit_gds}: sg13g2_inv_1 or sg13g2_antennanp missing")
top = layout.create_cell("strict_case")
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))


def via(x, y):
    top.shapes(via1).insert(box(x - 0.095, y - 0.095, x + 0.095, y + 0.095))


# Input pin A of the inverter is Metal1 0.31..0.625 x 1.52..1.85 (technology LEF).
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
via(0.4675, 1.685)
# Pin A of the diode is Metal1 0.405..1.05 x 0.57..1.16; the diode sits 3 um to the right.
if case == "good":
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(round(3.0 / dbu), 0)))
    via(3.7275, 0.865)
top.shapes(metal2).insert(box(0.2, 0.6, 25.0, 10.0))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out_gds, options)
print(f"{out_gds}: {case} case, top cell strict_case")
