"""GDS of a routed level: its DEF with the kit's cell layouts merged in."""

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
build = os.environ["BUILD_DIR"]
block = os.environ["BLOCK"]


def tcl_setting(name, block_dir=os.environ["BLOCK_DIR"]):
    """A plain 'set NAME {a b}' or 'set NAME value' from a level's setup."""
    with open(os.path.join(block_dir, "setup.tcl")) as setup:
        for line in setup:
            found = re.match(rf"set {name} \{{?([^}}]*)\}}?\s*$", line.strip())
            if found:
                return found.group(1).split()
    raise SystemExit(f"gds: no setting {name} in the setup")


vt_file = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
vts = [vt_file[vt] for vt in tcl_setting("vt_order")]
macros = tcl_setting("macros")

# Hardened levels below this one: name and views folder, from the setup. Each brings its
# abstract and the GDS of its own back end.
try:
    pairs = tcl_setting("hardened")
except SystemExit:
    pairs = []
hardened = dict(zip(pairs[0::2], pairs[1::2]))


def macro_lef(macro):
    if macro in hardened:
        return os.path.join(hardened[macro], f"{macro}.lef")
    return os.path.join(platform, "lef", f"{macro}.lef")

# LEF views in the order the layout read them, with absolute paths, so that no via is lost
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + \
    [macro_lef(macro) for macro in macros]
config.read_lef_with_def = False

# Cell layouts come from the kit's GDS. The fakerams ship none, so they stay empty cells
# and the sign-off takes them as black boxes drawn by their LEF pins. A hardened level
# also stays empty here and is filled from its own GDS below.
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

# Hardened levels
# Read into the same layout, a cell that is already there is kept, so the level's own
# copies of the kit cells are dropped and its instances land on the top's cells. The
# level's empty stand-in is a ghost cell, which the read fills.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for macro in hardened:
    layout.read(os.path.join(os.path.dirname(build), macro, "final.gds"), merge)
    if layout.cell(macro) is None or layout.cell(macro).is_empty():
        raise SystemExit(f"gds: {macro} has no layout after its GDS was merged")
top = layout.cell(block)

# Every placed master must have its layout, but for the fakerams, here and below
rams = [macro for macro in macros if macro not in hardened]
for macro in hardened:
    rams += tcl_setting("macros", os.path.join(os.path.dirname(os.environ["BLOCK_DIR"]), macro))
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in rams)
if empty:
    raise SystemExit(f"gds: {len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

# No time stamps, so that the same layout gives the same file and the stamps downstream hold
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(build, "final.gds"), save)
size = os.path.getsize(os.path.join(build, "final.gds")) / 1e6
merged = f", merged: {' '.join(hardened)}" if hardened else ""
print(f"stage gds: {layout.cells()} cells, {size:.1f} MB, macros left empty: {' '.join(rams)}{merged}")
