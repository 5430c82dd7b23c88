# ============================================================================
# metal_rules_near.py   Block with metal at and inside the kit's rules
# ============================================================================
#
# Usage: metal_rules_near.py CELL_GDS OUT_GDS near|at
#
# Draws one kit cell and routed metal beside it. With "at", every gap and
# width stands exactly at the rule, which the check must pass; with "near",
# the same drawing breaks M2.S.2, M2.S.4, M3.S.3 and M5.W.3.

import sys

import klayout.db as db

if len(sys.argv) != 4 or sys.argv[3] not in ("near", "at"):
    sys.exit("usage: metal_rules_near.py CELL_GDS OUT_GDS near|at")
cell_gds, out_path, mode = sys.argv[1:]
near = mode == "near"

layout = db.Layout()
layout.read(cell_gds)
scale = round(0.001 / layout.dbu)
inverter = layout.cell("INVx1_ASAP7_75t_R")
if inverter is None:
    sys.exit(f"metal_rules_near: no INVx1_ASAP7_75t_R in {cell_gds}")

top = layout.create_cell("metal_rules_near")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))


def box(layer, x0, y0, x1, y1, cell=top):
    cell.shapes(layout.layer(layer, 0)).insert(
        db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))


# A via cell as the router writes it, placed twice
via = layout.create_cell("VIA_M2_M3_test")
box(20, -14, -9, 14, 9, via)
box(25, -9, -9, 9, 9, via)
box(30, -9, -14, 9, 14, via)
for x in (2000, 6000):
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(x * scale, 3000 * scale)))

# M2 tip to side, 25 nm
box(20, 1000, 1000, 2000, 1018)
box(20, 2000 + (20 if near else 25), 900, 2018 + (20 if near else 25), 1100)

# M2 tip to tip, both 18 nm wide, 31 nm
box(20, 1000, 2000, 2000, 2018)
box(20, 2000 + (26 if near else 31), 2000, 3000, 2018)

# M3 tip to tip, both 30 nm wide, 27 nm
box(30, 5000, 1000, 5030, 2000)
box(30, 5000, 2000 + (24 if near else 27), 5030, 3000)

# M1 beside the cell, M4, M6 and M7 at their own widths
box(19, 8000, 0, 8018, 1000)
box(40, 8000, 2000, 12000, 2024)
box(60, 8000, 3000, 12000, 3032)
box(70, 13000, 0, 13032, 4000)

# M5 at 48 nm or 72 nm wide, over 481 nm long, which the flow's deck reads
# only at pieces shorter than that
box(50, 9000, 0, 9000 + (48 if near else 72), 10000)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
output.write(out_path)
print(f"metal_rules_near: wrote {out_path} ({mode})")
