# Brail-IFU top GDS merge

import glob
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS_DIR"]
slice_gds = os.environ["SLICE_GDS"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + [os.environ["SLICE_LEF"]]

# Read the routed top with the kit's layer map, each LEF by its full path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
print("Reading %s/final.def" % results)
layout.read(os.path.join(results, "final.def"), options)
top = layout.top_cell()

# Empty every master that a LEF defines, so that only real layouts fill them
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

# Read the routed slice into the same layout
# Cells merge by name, so the slice lands in its master and its standard cells and vias fill the ones the top shares.
print("Reading %s" % slice_gds)
layout.read(slice_gds)
if layout.cell("ifu_slice").bbox().empty():
    print("The slice GDS has no ifu_slice cell")
    sys.exit(1)

# Copy the kit's layout into each standard cell that is still empty
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[RL]_*.gds"))):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
missing = []
copied = 0
for cell in list(layout.each_cell()):
    if cell.name not in masters or not cell.bbox().empty():
        continue
    if cell.name.startswith(("fakeram", "fakeregfile")):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)
    copied += 1
if missing:
    print("No layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)
print("Copied %d cell layouts from the kit" % copied)

# Stop on a second top cell, which would mean a slice cell failed to merge
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("Top cells after the merge: %s" % ", ".join(tops))
    sys.exit(1)

layout.write(os.path.join(results, "final.gds"))
print("Wrote %s/final.gds" % results)
