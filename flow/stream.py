# Run as: klayout -zz -rd in_def=DEF -rd out_gds=OUT -rd lefs="..." -rd cells="..." -rd map=MAP -rd top=TOP -r flow/stream.py
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_lef_pins = True

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The DEF brings empty cells for the kit's standard cells and macros; their
# layouts come from the kit's GDS. Some SRAM subcells are empty there too.
wanted = set(cell.name for cell in layout.each_cell()
             if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"))
found = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    found.update(cell.name for cell in library.each_cell())
    layout.read(path)

missing = sorted(wanted - found)
if missing:
    print("stream: no layout for " + " ".join(missing[:20]))
    sys.exit(1)

# The layer map puts pin shapes on the drawing datatype and on datatype 2,
# the kit's pin purpose, which its DRC and LVS decks read.
layout.write(out_gds)
print("stream: wrote " + out_gds)
