# ----------------------------------------------------------------------
# merge_gds.py  final DEF merged with the cells' GDS
# ----------------------------------------------------------------------

# Run as: klayout -zz -rd def=FILE -rd gds=FILE -rd platform=DIR -r merge_gds.py

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
lef_dir = os.path.join(platform, "lef")
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# Cell layouts
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" in path:
        continue
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF with its LEF
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_32x46.lef")]
config.macro_layouts = cell_layouts
config.read_lef_with_def = False

main = pya.Layout()
main.read(os.path.abspath(def_file if "def_file" in globals() else globals()["def"]), options)

# Every standard cell must come from its GDS. The SRAM models have no
# layout, so their LEF view stands in.
missing = []
for cell in main.each_cell():
    name = cell.name
    if "ASAP7" in name and cell.is_empty():
        missing.append(name)
if missing:
    print("merge_gds: cells without layout: " + ", ".join(sorted(set(missing))[:10]))
    sys.exit(1)

# No time stamps in the header, so that the same DEF always streams to the
# same file and the hand-off set can be checked against the signing run.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
main.write(os.path.abspath(gds), save)
print("merge_gds: wrote " + os.path.abspath(gds))
