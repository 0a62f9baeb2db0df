import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# layers from the platform's map, lef files given whole since the technology counts them from the def's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [sram + ".lef" for sram in srams]]
# hardened blocks, given as "lef:gds" pairs between spaces; the gds is what is read
block_views = [pair.split(":") for pair in blocks.split()] if "blocks" in globals() else []
# cells stay empty until their own gds is read
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

for gds in ["sg13g2_stdcell.gds"] + [sram + ".gds" for sram in srams]:
    layout.read(os.path.join(platform, "gds", gds))

# A block's gds fills the cell that the def reader made for it (with a warning that its macro is not in
# the lef, which the placement does not need); library and via cells that the block shares with this
# layout are already filled, and are kept as they are.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for lef, gds in block_views:
    layout.read(gds, block_options)

# a placed master that no gds filled would pass as an empty box; the srams' own leaf cells may be empty
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    print("masters without layout: " + " ".join(sorted(empty)[:20]))
    raise SystemExit(1)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# no dates in the stream, so that a rerun writes the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("streamed %s with %d cells" % (out, layout.cells()))
