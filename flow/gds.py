import glob
import os
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top_name = "olbia_fxs"

# LAYER MAP AND VIEWS
# The technology's LEF/DEF layer map gives the GDS layers. The LEF paths are
# given in full, since the technology's own are relative to the DEF.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")] + \
    [os.path.join(platform_dir, "lef", "fakeregfile_128x64.lef")]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
via_prefix = config.via_cellname_prefix or "VIA"
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: no cell %s in %s" % (top_name, def_file))

# CELL LAYOUTS
# Each standard cell that the DEF placed takes its layout from the platform's
# GDS. The slot buffer macros have no layout and go out as empty cells of
# their own name (their LEF is FOREIGN, so the reader draws nothing for them);
# any other cell without a layout stops the merge.
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if len(cell_gds) < 3:
    sys.exit("gds: found %d cell libraries in %s" % (len(cell_gds), platform_dir))

placed = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    placed[cell.name] = cell

replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for name, cell in placed.items():
        if name in replaced or not library.has_cell(name):
            continue
        source = library.cell(name)
        cell.clear()
        cell.copy_tree(source)
        replaced.add(name)

black_boxes = sorted(name for name, cell in placed.items()
                     if name not in replaced and not name.startswith(via_prefix))
vias = sum(1 for name in placed if name not in replaced and name not in black_boxes)
print("gds: %d cell masters from the platform, %d via cells, black boxes: %s"
      % (len(replaced), vias, " ".join(black_boxes) or "none"))
unknown = [name for name in black_boxes if name != "fakeregfile_128x64"]
if unknown:
    sys.exit("gds: cells with no layout: %s" % " ".join(unknown[:20]))

layout.write(gds_file)
print("gds: wrote %s" % gds_file)
