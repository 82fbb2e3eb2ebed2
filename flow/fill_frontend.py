import sys
import time

import pya

start = time.time()
threads = int(globals().get("threads", 2))

layout = pya.Layout()
layout.read(input_file)
design = globals().get("design", layout.top_cell().name)
top = layout.cell(design)
if top is None:
    print(f"[ERROR] no cell {design} in {input_file}")
    sys.exit(1)


def micron(value):
    return int(round(value / layout.dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# FILL AREA
# The kit fills only inside the seal ring, and so do we. Fill also keeps the
# seal ring's own Activ spacing (Seal.b, 4.9 um) from every seal ring shape.
seal = pya.Region(top.begin_shapes_rec(layer(39))).merged()
inside = seal.holes()
if inside.is_empty():
    print("[ERROR] no seal ring (EdgeSeal) in the top cell")
    sys.exit(1)
free = inside - seal.sized(micron(4.9))

# Every instance that holds a layer below Metal1 or a pad opening is kept out
# by its whole outline, since no fill may lie over a cell. Via and metal fill
# cells hold metal and cut layers only and stay open.
metal_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63}
keep_cells = {}
outlines = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in keep_cells:
        numbers = {layout.get_info(index).layer for index in layout.layer_indexes()
                   if not cell.bbox_per_layer(index).empty()}
        keep_cells[cell.cell_index()] = 39 not in numbers and bool(numbers - metal_layers)
    if keep_cells[cell.cell_index()]:
        outlines.insert(instance.bbox())
free -= outlines
print(f"[INFO] {len(outlines)} cell outlines kept out, {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 open")

# KEEP-OUT BY RULE
# Drawn shapes are read only near the open area, so that the SRAM arrays and
# the standard-cell rows are never flattened.
search = free.sized(micron(3.0))
processor = pya.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = threads
processor.tile_size(200.0, 200.0)
processor.tile_border(3.0, 3.0)
processor.input("free", free)
drawn = {
    "activ": (1, 0), "activ_nofill": (1, 23), "poly": (5, 0), "poly_nofill": (5, 23),
    "cont": (6, 0), "nsd_block": (7, 21), "psd": (14, 0), "trans": (26, 0),
    "salblock": (28, 0), "nwell": (31, 0), "nbulay": (32, 0), "pwell_block": (46, 21),
}
for name, (number, datatype) in drawn.items():
    shapes = pya.RecursiveShapeIterator(layout, top, layer(number, datatype), search)
    processor.input(name, shapes)

rules = {
    "afil_c": 1.1,   # Activ:filler to Cont, GatPoly
    "afil_c1": 0.42, # Activ:filler to Activ
    "afil_d": 1.0,   # Activ:filler to NWell, nBuLay edges
    "afil_e": 1.0,   # Activ:filler to TRANS
    "afil_i": 1.5,   # Activ:filler to PWell:block
    "gfil_d": 1.1,   # GatPoly:filler to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
    "gfil_e": 1.1,   # GatPoly:filler to NWell, nBuLay edges
    "gfil_f": 1.1,   # GatPoly:filler to TRANS
}
for name, value in rules.items():
    processor.var(name, micron(value))

allowed = pya.Region()
processor.output("allowed", allowed)
processor.queue("""
  var wells = nwell + nbulay;
  var activ_keep = activ.sized(afil_c1) + (cont + poly).sized(afil_c) + trans.sized(afil_e)
                 + (wells.sized(afil_d) - wells.sized(-afil_d)) + pwell_block.sized(afil_i) + activ_nofill;
  var poly_keep = (activ + poly + cont + psd + nsd_block + salblock).sized(gfil_d) + trans.sized(gfil_f)
                + (wells.sized(gfil_e) - wells.sized(-gfil_e)) + pwell_block.sized(afil_i) + poly_nofill;
  _output(allowed, free - activ_keep - poly_keep);
""")
processor.execute("front-end keep-out")
allowed.merge()

# FILL CELL
# An Activ square with a GatPoly bar across it, on a 5 um grid. The bar is
# 2.6 um wide where the kit's is 1.4 um, because the kit's bar leaves the die
# at about 15.3% GatPoly against the 15% minimum (GFil.g). Its ends stand
# 0.3 um past the square (GFil.j) and 1.0 um short of the next bar (GFil.c).
# Both shapes go down together or not at all, so no bar ends on a square.
fill = layout.create_cell("ActGatP_FILL_CELL")
fill.shapes(layer(1, 22)).insert(pya.Box(micron(0.8), 0, micron(4.2), micron(3.4)))
fill.shapes(layer(5, 22)).insert(pya.Box(micron(0.5), micron(0.4), micron(4.5), micron(3.0)))
footprint = fill.bbox()
row_step = pya.Vector(micron(5.0), 0)
column_step = pya.Vector(0, micron(5.0))

# A fixed origin puts every cell on one grid, so cells from neighbouring
# polygons keep the pattern's spacing, and all corners stay on the 5 nm grid.
top.fill_region(allowed, fill.cell_index(), footprint, row_step, column_step, pya.Point(0, 0))

count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == fill.cell_index())
activ_area = count * 3.4 * 3.4 / 1e6
poly_area = count * 4.0 * 2.6 / 1e6
print(f"[INFO] {count} fill cells, Activ:filler {activ_area:.3f} mm2, GatPoly:filler {poly_area:.3f} mm2")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
print(f"[INFO] wrote {output_file} in {time.time() - start:.0f} s")
