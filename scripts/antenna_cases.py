"""Antenna test layouts

Writes two small GDS files for the strict antenna check: an inverter whose
input carries a Metal1 plate of about 150 um2 (ratio near 600 against 200),
and the same with an sg13g2_antennanp joined to the plate on Metal1. Usage:
antenna_cases.py OUT_DIR. Run with the Python that has the klayout module.
"""

import os
import sys

import klayout.db as db

STDCELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)


def build(path, with_diode):
    layout = db.Layout()
    layout.read(STDCELL_GDS)
    top = layout.create_cell("antenna_case")
    metal1 = layout.layer(*METAL1)
    um = lambda value: int(round(value / layout.dbu))
    box = lambda x1, y1, x2, y2: db.Box(um(x1), um(y1), um(x2), um(y2))

    # Place the inverter and its input plate
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.shapes(metal1).insert(box(-60.0, 0.8, -2.0, 3.2))
    top.shapes(metal1).insert(box(-2.0, 1.52, 0.5, 1.85))

    # Join a diode to the plate on Metal1
    if with_diode:
        diode = layout.cell("sg13g2_antennanp")
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(um(-64.0), 0)))
        top.shapes(metal1).insert(box(-63.6, 1.5, -60.0, 1.8))

    # Keep only the cells in use
    keep = {top.cell_index()} | set(top.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    layout.write(path)
    print(f"antenna_cases: wrote {path}")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    build(os.path.join(out, "antenna_bad.gds"), False)
    build(os.path.join(out, "antenna_good.gds"), True)


if __name__ == "__main__":
    main()
