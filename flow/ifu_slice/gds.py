# Slice GDS merge

import glob
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[RL]_*.gds")))

# Read the DEF with the kit's layer map, naming every LEF by its full path
# A LEF path in the technology file counts from the DEF's folder, and vias go missing without a warning that stops anything.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
print("Reading %s/final.def" % results)
layout.read(os.path.join(results, "final.def"), options)
top = layout.top_cell()

# Name the masters that the LEFs define, so that vias and the top are left alone
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

# Replace each standard cell by its layout from the kit, and leave the SRAMs empty.
# The kit has no layout of these SRAMs, so they stay black boxes whose pins come from their LEF.
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    cell.clear()
    if cell.name.startswith(("fakeram", "fakeregfile")):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1
if missing:
    print("No layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)
print("Copied %d cell layouts from the kit" % replaced)

layout.write(os.path.join(results, "final.gds"))
print("Wrote %s/final.gds" % results)
