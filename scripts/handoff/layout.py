# ----------------------------------------------------------------------------
# layout.py  Read-back of one level's GDS and LEF by KLayout
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

level = os.environ["READBACK_LEVEL"]
folder = os.environ["READBACK_FOLDER"]
work = os.environ["READBACK_WORK"]
band = os.environ.get("READBACK_BAND", "")
tech_lef = os.environ["READBACK_TECH_LEF"]

gds_name = level + ".gds"
lef_name = level + ".lef"

# Cells that the kit ships without layout, as the GDS stage allows them
empty_allowed = re.compile(r"fakeram.*")

# M6 in the kit's GDS layer map, every datatype
m6_layer = 60


def result(status, name, text):
    print("RESULT %s %s %s" % (status, name, text))
    sys.stdout.flush()


def microns(value):
    return "%.3f" % value


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds = None
try:
    gds = db.Layout()
    gds.read(os.path.join(folder, gds_name))
except Exception as error:
    result("FAIL", gds_name, "not read: %s" % str(error).splitlines()[0])
    gds = None

gds_box = None
if gds is not None:
    problems = []
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [level]:
        problems.append("top cells %s, expected %s alone" % (" ".join(tops) or "none", level))
    empty = []
    for cell in gds.each_cell():
        if cell.is_empty() and not empty_allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        problems.append("%d cells without layout (%s)" % (len(empty), " ".join(empty[:5])))
    partitions = 0
    if gds.has_cell(level):
        top = gds.cell(level)
        gds_box = top.dbbox()
        for instance in top.each_inst():
            if instance.cell.name == "wta_port":
                partitions += 1
    if level == "wta_top" and partitions != 8:
        problems.append("%d wta_port instances, expected 8" % partitions)
    if gds_box is None or gds_box.empty():
        problems.append("no layout in %s" % level)
    if problems:
        result("FAIL", gds_name, "; ".join(problems))
    else:
        text = "top cell %s, %s x %s um, %d cells" % (
            level, microns(gds_box.width()), microns(gds_box.height()), gds.cells())
        if level == "wta_top":
            text += ", 8 wta_port layouts"
        result("PASS", gds_name, text)

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# The kit's technology LEF names the cut layers of the view's own vias
lef = None
try:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    options.lefdef_config = config
    lef = db.Layout()
    lef.read(os.path.join(folder, lef_name), options)
except Exception as error:
    result("FAIL", lef_name, "not read: %s" % str(error).splitlines()[0])
    lef = None

if lef is not None:
    problems = []
    macro = lef.cell(level) if lef.has_cell(level) else None
    pins = {}
    outline = None
    if macro is None:
        problems.append("no macro %s" % level)
    else:
        for index in lef.layer_indexes():
            info = lef.get_info(index)
            if info.name == "OUTLINE":
                outline = db.Region(macro.shapes(index)).bbox().to_dtype(lef.dbu)
            if not info.name.endswith(".LABEL"):
                continue
            layer = info.name.split(".")[0]
            for shape in macro.shapes(index).each():
                if shape.is_text():
                    pins.setdefault(shape.text.string, set()).add(layer)
    if macro is not None and not pins:
        problems.append("no pins")
    if outline is None or outline.empty():
        problems.append("no outline")
    for supply in ("VDD", "VSS"):
        if macro is not None and supply not in pins:
            problems.append("no %s pin" % supply)

    # Pin names for the Liberty and netlist sessions
    with open(os.path.join(work, level + ".pins"), "w") as listing:
        for name in sorted(pins):
            listing.write("%s %s\n" % (name, " ".join(sorted(pins[name]))))

    if problems:
        result("FAIL", lef_name, "; ".join(problems))
    else:
        result("PASS", lef_name, "macro %s, %s x %s um, %d pins" % (
            level, microns(outline.width()), microns(outline.height()), len(pins)))

    # ------------------------------------------------------------------------
    # Outline against the GDS
    # ------------------------------------------------------------------------

    name = lef_name + ":outline"
    if gds_box is None or outline is None or outline.empty():
        result("FAIL", name, "not compared, since the GDS or the LEF outline was not read")
    elif abs(outline.width() - gds_box.width()) > 0.001 or abs(outline.height() - gds_box.height()) > 0.001:
        result("FAIL", name, "LEF %s x %s um against the GDS's %s x %s um" % (
            microns(outline.width()), microns(outline.height()),
            microns(gds_box.width()), microns(gds_box.height())))
    else:
        result("PASS", name, "the LEF outline matches the GDS")

    # ------------------------------------------------------------------------
    # Reserved M6 band
    # ------------------------------------------------------------------------

    # The band runs across the whole width between the given fractions of
    # the height. The LEF must obstruct it on M6 and hold no M6 pin there,
    # and the GDS must have no M6 shape inside it.
    if band and level == "wta_port" and macro is not None and outline is not None and not outline.empty():
        low, high = (float(value) for value in band.split())
        band_box = db.DBox(outline.left, outline.bottom + low * outline.height(),
                           outline.right, outline.bottom + high * outline.height())
        band_region = db.Region(band_box.to_itype(lef.dbu))
        band_problems = []
        obstruction = lef.find_layer("M6.OBS")
        covered = db.Region(macro.shapes(obstruction)) if obstruction is not None else db.Region()
        if not (band_region - covered).is_empty():
            band_problems.append("the M6 obstruction leaves part of the band open")
        pin_layer = lef.find_layer("M6.PIN")
        if pin_layer is not None and not (db.Region(macro.shapes(pin_layer)) & band_region).is_empty():
            band_problems.append("an M6 pin lies in the band")
        if gds is not None and gds.has_cell(level):
            drawn = db.Region()
            for index in gds.layer_indexes():
                if gds.get_info(index).layer == m6_layer:
                    drawn += db.Region(gds.cell(level).begin_shapes_rec(index))
            gds_band = db.Region(band_box.to_itype(gds.dbu))
            inside = drawn & gds_band
            if not inside.is_empty():
                band_problems.append("%d M6 shapes of the GDS lie in the band" % inside.count())
        else:
            band_problems.append("the GDS was not read, so its M6 was not checked")
        name = lef_name + ":band"
        if band_problems:
            result("FAIL", name, "; ".join(band_problems))
        else:
            result("PASS", name, "M6 obstructed from %s to %s um, no M6 pin or GDS shape inside" % (
                microns(band_box.bottom), microns(band_box.top)))

    # At the top the band crosses the whole die at the partitions' band,
    # and the chip routes in it: the LEF must leave it open on M6, and
    # neither level may draw M6 inside it
    if band and level == "wta_top" and macro is not None and outline is not None and not outline.empty():
        name = lef_name + ":band"
        low, high = (float(value) for value in band.split())
        rows = set()
        if gds is not None and gds.has_cell(level):
            for instance in gds.cell(level).each_inst():
                if instance.cell.name == "wta_port":
                    box = instance.dbbox()
                    rows.add((round(box.bottom, 3), round(box.height(), 3)))
        if len(rows) != 1:
            result("FAIL", name, "the band was not placed: the partitions of the GDS lie in %d rows" % len(rows))
        else:
            bottom, height = rows.pop()
            band_box = db.DBox(outline.left, bottom + low * height, outline.right, bottom + high * height)
            band_region = db.Region(band_box.to_itype(lef.dbu))
            band_problems = []
            obstruction = lef.find_layer("M6.OBS")
            covered = db.Region(macro.shapes(obstruction)) if obstruction is not None else db.Region()
            if not (covered & band_region).is_empty():
                band_problems.append("the M6 obstruction covers %s um2 of the band" % microns(
                    (covered & band_region).area() * lef.dbu * lef.dbu))
            pin_layer = lef.find_layer("M6.PIN")
            if pin_layer is not None and not (db.Region(macro.shapes(pin_layer)) & band_region).is_empty():
                band_problems.append("an M6 pin lies in the band")
            drawn = db.Region()
            for index in gds.layer_indexes():
                if gds.get_info(index).layer == m6_layer:
                    drawn += db.Region(gds.cell(level).begin_shapes_rec(index))
            inside = drawn & db.Region(band_box.to_itype(gds.dbu))
            if not inside.is_empty():
                band_problems.append("%d M6 shapes of the GDS lie in the band" % inside.count())
            if band_problems:
                result("FAIL", name, "; ".join(band_problems))
            else:
                result("PASS", name, "M6 open from %s to %s um across the die, no M6 pin or GDS shape inside" % (
                    microns(band_box.bottom), microns(band_box.top)))
