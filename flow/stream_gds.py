import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]

# LAYOUT FROM DEF
# The LEF files are given by absolute path, because the platform's .lyt looks
# for them beside the DEF and silently drops the signal vias when they are
# missing.
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += os.environ["ADDITIONAL_LEFS"].split()

technology = pya.Technology.create_technology("gfec_stream")
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL VIEWS
# Every cell but the top and the vias is emptied and then read again from the
# kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + os.environ["ADDITIONAL_GDS"].split()
for gds in gds_files:
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# The kit's SRAM views hold bit-cell placeholders that have no shapes.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# SEAL RING
# The seal ring runs along the die edge, inside the design's own top cell.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("[ERROR] the SG13_dev PCell library is not loaded; run KLayout with -n sg13g2")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
with open(def_file) as text:
    header = text.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header).groups()]
die = pya.DBox(*[value / units for value in corners]).to_itype(final.dbu)
width = die.width() * final.dbu - 2 * edge
height = die.height() * final.dbu - 2 * edge
seal = final.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
final_top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))

save = pya.SaveLayoutOptions()
save.write_context_info = False
final.write(gds_file, save)
print(f"[INFO] wrote {gds_file}, die {die.width() * final.dbu:.2f} x {die.height() * final.dbu:.2f} um")
