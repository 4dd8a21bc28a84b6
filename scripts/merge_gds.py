# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/merge_gds.py -rd layout=IN.def -rd output=OUT.gds
#         -rd top=NAME -rd platform=$FLOW_HOME/platforms/asap7 [-rd lefs="A B"]
# The platform's layer map and cell layouts are read where they lie. Extra
# LEF files (macros of a top level) follow the technology and cell LEFs.
import glob
import os
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


settings = {name: globals().get(name) for name in ("layout", "output", "top", "platform")}
for name, value in settings.items():
    if not value:
        fail(f"missing -rd {name}=...")
def_path, gds_path, top_name, platform_dir = settings.values()
extra_lefs = globals().get("lefs", "").split()

# ============================================================================
# LEF and DEF
# ============================================================================
# The technology file's LEF paths count from the DEF's folder, so the LEFs
# are named here in full, or the streamed vias go missing.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + extra_lefs
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF holds no cell {top_name}")

# ============================================================================
# Cell layouts
# ============================================================================
# Each cell that the LEF drew is emptied and filled again from the kit's
# GDS, so the top keeps its instances of the kit's own cells.
libraries = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not libraries:
    fail(f"no cell GDS under {platform_dir}/gds")

library_cells = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name for index in top.called_cells()}
for name in used & library_cells:
    layout.cell(name).clear()

for path in libraries:
    layout.read(path)

# cells of the libraries that the design does not place
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(index, -1)

empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
if empty:
    fail(f"{len(empty)} placed cells have no layout, such as {empty[0]}")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after the merge")

layout.write(gds_path)
print(f"merge_gds: wrote {gds_path} with {len(used)} cells under {top_name}")
