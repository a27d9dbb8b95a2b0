"""GDS of a routed level: its DEF with the kit's cell layouts merged in."""

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
build = os.environ["BUILD_DIR"]
block = os.environ["BLOCK"]


def tcl_setting(name):
    """A plain 'set NAME {a b}' or 'set NAME value' from the level's setup."""
    with open(os.path.join(os.environ["BLOCK_DIR"], "setup.tcl")) as setup:
        for line in setup:
            found = re.match(rf"set {name} \{{?([^}}]*)\}}?\s*$", line.strip())
            if found:
                return found.group(1).split()
    raise SystemExit(f"gds: no setting {name} in the setup")


vt_file = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
vts = [vt_file[vt] for vt in tcl_setting("vt_order")]
macros = tcl_setting("macros")

# LEF views in the order the layout read them, with absolute paths, so that no via is lost
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
config.read_lef_with_def = False

# Cell layouts come from the kit's GDS. The fakerams ship none, so they stay empty cells
# and the sign-off takes them as black boxes drawn by their LEF pins.
libraries = []
for vt in vts:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()
if top.name != block:
    raise SystemExit(f"gds: top cell {top.name}, expected {block}")

# Every placed master must have its layout, but for the macros
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in macros)
if empty:
    raise SystemExit(f"gds: {len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

layout.write(os.path.join(build, "final.gds"))
size = os.path.getsize(os.path.join(build, "final.gds")) / 1e6
print(f"stage gds: {layout.cells()} cells, {size:.1f} MB, macros left empty: {' '.join(macros)}")
