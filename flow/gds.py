# ----------------------------------------------------------------------------
# gds.py  GDS stream-out of a level's final DEF, by KLayout
# ----------------------------------------------------------------------------

import glob
import os
import re

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.abspath(os.environ["BUILD_DIR"])
level = os.environ["LEVEL"]

# LEF views, technology first
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(kit, "lef", name + ".lef")
         for name in ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64")]
cell_gds = sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
if level != "wta_port":
    lefs.append(os.path.abspath(os.environ["PARTITION_LEF"]))
    cell_gds.append(os.path.abspath(os.path.join(os.path.dirname(os.environ["PARTITION_LEF"]), "6_final.gds")))

# Run-time copy of the kit's technology file. KLayout resolves its LEF
# paths from the DEF's folder, so they are written relative to build/LEVEL;
# a LEF that is not found drops the signal vias with a warning only.
with open(os.path.join(kit, "KLayout", "asap7.lyt")) as source:
    text = source.read()
relative = [os.path.relpath(lef, build) for lef in lefs]
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join("<lef-files>%s</lef-files>" % lef for lef in relative), text)
technology_file = os.path.join(build, "asap7_stream.lyt")
with open(technology_file, "w") as target:
    target.write(text)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# ----------------------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(level).cell_index()

# Cells from the LEF views are emptied and filled again from the GDS files;
# the vias that KLayout made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(level)
top.copy_tree(layout.cell(level))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
empty_allowed = re.compile(r"fakeram.*")
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if empty_allowed.match(cell.name):
            print("Warning: %s has no layout in the kit and stays empty" % cell.name)
        else:
            print("Error: %s has no layout" % cell.name)
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print("Error: orphan cell %s" % cell.name)
        errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print("Cells %d, via cells %d" % (final.cells(), vias))
if vias == 0:
    print("Error: no via cells, the LEF views were not found")
    errors += 1

if errors:
    raise SystemExit("gds.py: %d errors" % errors)
# No write date in the library and cell headers, so that two builds of one
# commit give the same stream
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(os.path.join(build, "6_final.gds"), save_options)
