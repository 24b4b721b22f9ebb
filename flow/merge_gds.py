# ============================================================================
# merge_gds.py                Final DEF streamed with the cells' own layouts
# ============================================================================

import os
import sys

import pya


# klayout ends a script with status 0 whatever it raises, so a fault ends
# the process itself.
def stop(text):
    print(text, file=sys.stderr, flush=True)
    os._exit(1)


level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
final = os.path.join(level_dir, "final")
def_file = os.path.join(final, level + ".def")
if "MERGE_DEF" in os.environ:
    def_file = os.environ["MERGE_DEF"]
gds_file = os.environ.get("MERGE_GDS", os.path.join(final, level + ".gds"))

# ---------------------------------------------------------------- views
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist"]
if level == "frydek_stm":
    srams.append("RM_IHPSG13_1P_256x32_c2_bm_bist")

lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]

# The slice goes first, so that its copies of the standard cells stand in
# for the kit's, which are the same.
layouts = []
if level == "frydek_stm":
    slice_dir = os.environ["SLICE_DIR"]
    lef_files.append(os.path.join(slice_dir, "stm_slice.lef"))
    layouts.append(os.path.join(slice_dir, "stm_slice.gds"))
layouts.append(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
layouts += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]

for path in lef_files + layouts + [def_file]:
    if not os.path.isfile(path):
        stop(f"missing input {path}")

# ---------------------------------------------------------------- DEF
# Every cell of the DEF starts empty, and only the layouts fill it.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != level:
    stop(f"{def_file} gives no single top cell named {level}")

# ---------------------------------------------------------------- layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in layouts:
    layout.read(path, merge)
    print(f"merged {path}")

# Each cell that the DEF places must have come with a layout. Some of the
# SRAM's own subcells are empty in the kit.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    stop(f"cells without a layout: {' '.join(sorted(empty))}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"wrote {gds_file} with {len(list(top.called_cells()))} cells")
sys.stdout.flush()
os._exit(0)
