"""Bad and good inputs for the strict antenna check (scripts/antenna_strict.py).

Run in KLayout's Python: writes, into the folder given by -rd out=DIR, bad.gds,
one sg13g2_inv_1 whose input carries a Metal1 plate of about 790 um2 (a ratio
of about 3,150 on its 0.24 um2 gate, with no diode), and good.gds, the same
inverter with only its own wiring. The cell is read from the kit at run time.
"""
import os
import klayout.db as db

out = os.environ.get("ANTENNA_TEST_DIR") or globals().get("out")
if not out:
    raise SystemExit("antenna_bad_gds: no output folder")
source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for name, plate in (("bad", True), ("good", False)):
    layout = db.Layout()
    layout.read(source)
    top = layout.create_cell(f"antenna_{name}")
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    if plate:
        metal1 = layout.layer(8, 0)
        # A strip onto the input pin (0.31 to 0.625 by 1.52 to 1.85 um) and a plate to its west
        top.shapes(metal1).insert(db.Box(-40000, 1520, 500, 1850))
        top.shapes(metal1).insert(db.Box(-40000, -10000, -2000, 10000))
    layout.write(os.path.join(out, f"{name}.gds"), db.SaveLayoutOptions())
