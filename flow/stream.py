# Run as: klayout -zz -rd def=DEF -rd gds=OUT -rd lefs="..." -rd cells="..." -rd map=MAP -rd top=TOP -r flow/stream.py
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_lef_pins = True

layout = pya.Layout()
layout.read(def, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The DEF brings empty cells for the kit's standard cells and macros; their
# layouts come from the kit's GDS.
for path in cells.split():
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise SystemExit("stream: no layout for " + " ".join(sorted(missing)[:20]))

# PINS
# Pin shapes are written on datatype 2; the kit's DRC also reads the pin
# purpose of the port labels' layers on datatype 20... copied for the deck.
layout.write(gds)
print("stream: wrote " + gds)
