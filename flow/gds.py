# Run as: klayout -zz -r flow/gds.py -rd def=... -rd out=... -rd lefs="..." -rd gds="..." -rd tech=...
import pya

# Cell layouts, in order: a cell found in an earlier file is kept, so the standard cells inside
# a hardened block's GDS resolve to the library's own.
library = pya.Layout()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    library.read(path, options)

# A macro without an ORIGIN statement has its origin at 0 0 by the LEF rules, but the reader
# then mirrors a flipped instance (FS) about its placement point, which put the south row of
# slices below the die. Such LEFs are read from a copy that states the origin.
import os
import re
import tempfile

copies = tempfile.mkdtemp(prefix="gds_lef_")
lef_paths = []
for path in lefs.split():
    text = open(path).read()
    macros = re.split(r"(?=\n\s*MACRO\s)", text)
    parts = []
    for part in macros:
        if re.match(r"\n\s*MACRO\s", part) and not re.search(r"\n\s*ORIGIN\s", part.split("\n  PIN", 1)[0]):
            part = re.sub(r"(\n\s*MACRO\s+\S+[^\n]*)", r"\1\n  ORIGIN 0 0 ;", part, count=1)
        parts.append(part)
    fixed = "".join(parts)
    if fixed != text:
        path = os.path.join(copies, os.path.basename(path))
        open(path, "w").write(fixed)
    lef_paths.append(path)

technology = pya.Technology()
technology.load(tech)
reader = technology.load_layout_options
config = reader.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layouts = [library]
# Take every macro's geometry from the cell layouts; a macro without one (the SRAM models)
# stays an empty cell and is judged as a black box.
config.macro_resolution_mode = 2
config.produce_fills = True
reader.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], reader)
top = layout.top_cell()

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print("GDS: %d cells, top %s, empty: %s" % (layout.cells(), top.name, " ".join(empty) or "none"))
for name in empty:
    if not name.startswith("fakeram_"):
        raise SystemExit("GDS: cell %s has no layout" % name)
# No time stamps, so that the same layout gives the same bytes, which the top's sign-off
# compares with the GDS that each slice's own run judged.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
