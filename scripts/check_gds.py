import pya

# FACTS OF THE DATABASE
database = {}
with open(facts) as handle:
    for line in handle:
        key, *values = line.split()
        database[key] = [float(value) for value in values]
width, height = database["die_um"]
instances = int(database["instances"][0])

# READ BACK
misses = []
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print("GDS FAIL: %s" % error)
    raise SystemExit(1)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["mmse_solver"]:
    print("GDS FAIL: top cells %s, not mmse_solver alone" % [cell.name for cell in tops])
    raise SystemExit(1)
top = tops[0]

# OUTLINE AND INSTANCES
# Vias are cells of their own in the stream. The standard cells and SRAMs must match the database's instances.
box = top.dbbox()
if max(abs(box.left), abs(box.bottom), abs(box.width() - width), abs(box.height() - height)) > 1e-3:
    misses.append("outline %s against the die of %.3f x %.3f um" % (box, width, height))
placed = 0
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if "_ASAP7_75t_" in name or name == "fakeram_256x128":
        placed += inst.size() if inst.is_regular_array() else 1
if placed != instances:
    misses.append("%d cells and macros placed, the database has %d" % (placed, instances))

# EMPTY CELLS
# The SRAM's kit view has no layout, so its cell stays empty. No other cell may be.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fakeram_256x128")
if empty:
    misses.append("empty cells: %s" % " ".join(empty[:10]))

for miss in misses:
    print("MISS gds: %s" % miss)
summary = "top mmse_solver, %.1f x %.1f um, %d cells and macros, %d cells in the library" % (
    box.width(), box.height(), placed, layout.cells())
if misses:
    print("GDS FAIL: %s" % summary)
    raise SystemExit(1)
print("GDS PASS: %s" % summary)
