# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/merge_gds.py -rd layout=IN.def -rd output=OUT.gds
#         -rd top=NAME -rd platform=$FLOW_HOME/platforms/asap7 [-rd lefs="A B"]
#         [-rd macros="A.gds B.gds"] [-rd black_boxes="NAME ..."]
# The platform's layer map and cell layouts are read where they lie. Extra
# LEF files (macros of a top level) follow the technology and cell LEFs.
# Each macro GDS replaces the placed cell of its top cell's name. A black
# box is a macro without any layout, left as an empty cell of its name.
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
macro_files = globals().get("macros", "").split()
black_boxes = set(globals().get("black_boxes", "").split())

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
libraries = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not libraries:
    fail(f"no cell GDS under {platform_dir}/gds")

library_cells = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# Each macro's own layout goes into its placed cell. Its instances of the
# kit's cells point at the top's, which are filled from the kit's GDS below.
# Its other cells (the vias of its routing) are copied under names of their
# own, so that they never merge with the top's cells of the same name.
placed = {layout.cell(index).name for index in top.called_cells()}


def copy_cell(macro, source, target, prefix, copies):
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = macro.cell(instance.cell_index)
        if child.name in library_cells:
            mapped = layout.cell(child.name) or layout.create_cell(child.name)
        elif child.cell_index() in copies:
            mapped = layout.cell(copies[child.cell_index()])
        else:
            mapped = layout.create_cell(f"{prefix}_{child.name}")
            copies[child.cell_index()] = mapped.cell_index()
            copy_cell(macro, child, mapped, prefix, copies)
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)


for path in macro_files:
    macro = db.Layout()
    macro.read(path)
    if len(macro.top_cells()) != 1:
        fail(f"{path} holds {len(macro.top_cells())} top cells")
    source = macro.top_cell()
    if source.name not in placed:
        fail(f"{path}: the design places no cell {source.name}")
    target = layout.cell(source.name)
    target.clear()
    copy_cell(macro, source, target, source.name, {})
    print(f"merge_gds: {source.name} from {path}")

# Each cell that the LEF drew is emptied and filled again from the kit's
# GDS, so the top keeps its instances of the kit's own cells.
used = {layout.cell(index).name for index in top.called_cells()}
for name in used & library_cells:
    layout.cell(name).clear()

for path in libraries:
    layout.read(path)

# cells of the libraries that the design does not place
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(index, -1)

empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
               and layout.cell(index).name not in black_boxes)
if empty:
    fail(f"{len(empty)} placed cells have no layout, such as {empty[0]}")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after the merge")

layout.write(gds_path)
print(f"merge_gds: wrote {gds_path} with {len(used)} cells under {top_name}")
