# DEF to GDS merge
#
# Run as: klayout -zz -r scripts/def2gds.py -rd tech=LYT -rd lefs="..." -rd cells="..."
#         -rd def=IN.def -rd gds=OUT.gds -rd top=NAME [-rd black_boxes=REGEX]

import re
import sys
import time

import klayout.db as db

started = time.time()


def say(text):
    print(f"def2gds: {text} ({time.time() - started:.0f} s)", flush=True)


# Take the kit's layer map and reader settings
# The LEF files are given with full paths, because the reader counts relative
# ones from the DEF's folder and drops the vias with only a warning when they
# are not found there.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Leave out the placer's blockages and regions
# The kit's map has no layer for them, so the reader would invent one.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.warn_level = 1

# Read the routed layout
merged = db.Layout()
merged.read(globals()["def"], options)
if not merged.has_cell(top):
    say(f"FAIL: {globals()['def']} has no cell {top}")
    sys.exit(1)
top_index = merged.cell(top).cell_index()
say(f"read {globals()['def']}: {merged.cell(top).child_instances()} instances")

# Empty the LEF views of the masters
# Vias stay as the reader drew them from the technology LEF and the DEF.
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the masters from the cells' GDS
for path in cells.split():
    merged.read(path)
    say(f"merged {path}")

# Keep the top and what it places
layout = db.Layout()
layout.dbu = merged.dbu
layout.create_cell(top).copy_tree(merged.cell(top))

# Check for masters left without layout
allowed = re.compile(globals().get("black_boxes", "") or "$^")
errors = 0
for cell in layout.each_cell():
    if cell.name == top or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and allowed.fullmatch(cell.name):
        say(f"{cell.name} has no GDS and stays a black box")
    elif cell.is_empty():
        say(f"FAIL: {cell.name} has no GDS")
        errors += 1
for cell in layout.top_cells():
    if cell.name != top:
        say(f"FAIL: {cell.name} is placed nowhere")
        errors += 1

# Write without timestamps
# A GDS with dates changes on every run, which would rerun what reads it.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.write_context_info = False
layout.write(gds, save)
say(f"wrote {gds}, dbu {layout.dbu:g} um, {layout.cells()} cells")
sys.exit(1 if errors else 0)
