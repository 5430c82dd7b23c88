# ============================================================================
# layout_marked.py   PNG of the derivative's layout with spares and decap marked
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    ("M4.OBS", 0xb0b0b0, 0),
    ("RVTN.OBS", 0xd8e4f0, 0),
    ("LVTN.OBS", 0xf4e0cc, 0),
    ("OUTLINE", 0x404040, 1),
    ("M4.PIN", 0x909090, 0),
]

# A spare cluster is marked by a square of this size around each cell, so
# that it shows at the picture's scale of about 9 pixels a micron. Decap is
# marked by its own outline.
MARK_UM = 1.6
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(def_path):
    """Placed components of a DEF: name to (master, x, y) in DEF units."""
    result = {}
    inside = False
    with open(def_path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    result[name] = (master, int(x), int(y))
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_marked.py DEF LEF_LIST PNG")
    def_path, lef_list, png = sys.argv[1:]

    placed = components(def_path)
    spares = sorted(name for name in placed if name.startswith("spare_"))
    decaps = sorted(name for name, (master, _, _) in placed.items() if master.startswith("DECAP"))
    if not spares or not decaps:
        sys.exit(f"{len(spares)} spare cells and {len(decaps)} decap cells in {def_path}, both expected")

    with open(lef_list, encoding="utf-8") as handle:
        lefs = [os.path.abspath(line.strip()) for line in handle if line.strip()]
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.produce_cell_outlines = True

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    view.max_hier()
    view.clear_layers()

    with open(def_path, encoding="utf-8") as handle:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read()).group(1))
    spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
    decap_layer = layout.layer(db.LayerInfo(1001, 0, "DECAP"))
    half = MARK_UM / 2
    for name in spares:
        master, x, y = placed[name]
        cell = layout.cell(master)
        box = cell.dbbox() if cell else db.DBox(0, 0, 0.3, 0.3)
        centre_x = x / units + box.width() / 2
        centre_y = y / units + box.height() / 2
        top.shapes(spare_layer).insert(db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
    for name in decaps:
        master, x, y = placed[name]
        cell = layout.cell(master)
        box = cell.dbbox() if cell else db.DBox(0, 0, 0.216, 0.27)
        top.shapes(decap_layer).insert(db.DBox(x / units, y / units, x / units + box.width(), y / units + box.height()))

    for name, colour, pattern in LAYERS + [("DECAP", 0x1060d0, 0), ("SPARE", 0xd01010, 0)]:
        found = [info for info in layout.layer_infos() if info.name == name]
        if not found:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{found[0].layer}/{found[0].datatype}@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    view.zoom_fit()
    view.save_image(png, 1800, 1230)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.exit(f"no image written to {png}")
    print(f"layout_marked: {len(spares)} spare cells (red) and {len(decaps)} decap cells (blue) in {png}")


if __name__ == "__main__":
    main()
