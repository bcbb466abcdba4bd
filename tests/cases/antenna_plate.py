# ==============================================================================
#  antenna_plate.py         small layouts for the strict antenna check
# ==============================================================================
#
#   $PYTHON_EXE tests/cases/antenna_plate.py OUT.gds KIND
#
# KIND plate: an sg13g2_inv_1 whose input carries a Metal1 plate of 100 um2
#             (ratio about 414 on the input's gate area of 0.2418 um2);
# KIND diode: the same, with an sg13g2_antennanp joined to the plate on Metal1;
# KIND clean: the inverter alone.
# The cells come from the kit's library GDS; the top cell is named rda_ctb, as
# the check expects.
import os
import sys

import klayout.db as db

out, kind = sys.argv[1], sys.argv[2]
if kind not in ("plate", "diode", "clean"):
    sys.exit(f"antenna_plate: unknown kind {kind}")

library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(library)
top = layout.create_cell("rda_ctb")
metal1 = layout.layer(8, 0)

def place(name, x_um, y_um):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"antenna_plate: no cell {name} in {library}")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x_um, y_um)))

place("sg13g2_inv_1", 0.0, 0.0)
if kind in ("plate", "diode"):
    # Pin A of sg13g2_inv_1 is the Metal1 box 0.31..0.625 x 1.52..1.85.
    top.shapes(metal1).insert(db.DBox(-2.0, 1.60, 0.50, 1.75))
    top.shapes(metal1).insert(db.DBox(-12.0, -3.0, -2.0, 7.0))
if kind == "diode":
    # Pin A of sg13g2_antennanp is the Metal1 box 0.405..1.05 x 0.57..1.16;
    # the diode stands below the plate, clear of the inverter's rails.
    place("sg13g2_antennanp", -8.0, -10.0)
    top.shapes(metal1).insert(db.DBox(-7.5, -9.3, -7.1, -3.0))

# Only the top cell and the cells under it are kept.
keep = set(top.called_cells()) | {top.cell_index()}
for index in [c.cell_index() for c in layout.each_cell()]:
    if index not in keep:
        layout.delete_cell(index)
layout.write(out)
